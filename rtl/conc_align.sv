// Bunch alignment and read scheduling
// Every word of an enabled chip gets a 12-bit bunch count from its tag: the first
// word after a reset or resync takes the first count with that tag at or above the
// read pointer, a chip in step takes its count plus one, and any other word the
// count nearest the leader with the same low four bits. A three-phase slot counter
// gives phase 0 to the aligned read, which is decided in phase 1, sent to the SRAM
// ports in phase 2 and handed on with the read data at edge 1. The read pointer
// only ever advances by reads, so the counts that an opening skips are read with
// every chip ready and the frames stay consecutive. After a reset the ports first
// write the empty word to every address, and no read is decided then.
module conc_align (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic [7:0]       word_valid,
    input  logic [7:0][3:0]  word_tag,
    input  logic [7:0]       framing_error,
    input  logic [7:0][11:0] written_count,
    input  logic [7:0]       written_epoch,

    input  logic [7:0]       chip_enable,
    input  logic [7:0]       chip_enable_next,
    input  logic [7:0]       read_depth,
    input  logic             resync,

    output logic [7:0]       store,
    output logic [7:0][11:0] store_count,
    output logic [7:0]       store_epoch,
    output logic             read_turn,
    output logic             read_request,
    output logic [7:0]       read_address,
    output logic             clear_write,
    output logic             clearing,

    output logic             read_valid,
    output logic [11:0]      read_count,
    output logic [7:0]       chip_used,

    output logic [7:0]       error_inc,
    output logic [7:0]       late_inc,
    output logic [7:0]       lost_flags
);

    // Modular order of counts, valid while they lie within 2048 of each other
    function automatic logic at_least(input logic [11:0] a, input logic [11:0] b);
        logic [11:0] difference;
        difference = a - b;
        return difference < 12'h800;
    endfunction

    logic [2:0]       phase;
    logic [7:0]       clear_address;
    logic             started;
    logic [7:0]       placed;
    logic [7:0]       lost;
    logic [7:0]       epoch;
    logic [7:0]       held;
    logic [7:0][11:0] placed_count;
    logic [7:0][11:0] next_count;
    logic [7:0][11:0] first_count;
    logic [11:0]      leader;
    logic [11:0]      read_pointer;
    logic [11:0]      read_position;
    logic [7:0]       used_at_read;
    logic [7:0]       first_passed;

    logic [7:0]       waiting;
    logic [7:0]       opening;
    logic [7:0]       in_step;
    logic [7:0]       matched;
    logic [7:0]       place;
    logic [7:0]       from_unplaced;
    logic [7:0]       realigned;
    logic [7:0]       reached;
    logic [7:0][11:0] nearest;
    logic [7:0][11:0] count;
    logic [3:0]       opening_tag;
    logic [11:0]      opening_count;
    logic [7:0]       pointer_up;
    logic [7:0]       leader_up;
    logic [7:0]       leader_down;

    logic [7:0]       candidate;
    logic [7:0]       candidate_next;
    logic [7:0][7:0]  wins;
    logic [7:0]       highest;
    logic [11:0]      leader_max;

    logic [7:0]       written_reached;
    logic [7:0]       first_reached;
    logic [7:0]       ready;
    logic [7:0]       usable;
    logic [11:0]      lead;
    logic             depth_reached;
    logic [3:0]       gap_left;
    logic [3:0]       opening_gap;
    logic             in_gap;
    logic             read_now;
    logic [7:0]       new_loss;
    logic             position_clk;
    logic             clear_clk;
    logic             result_clk;

    // Slot counter, one-hot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 3'b001;
        end else begin
            phase <= {phase[1:0], phase[2]};
        end
    end

    assign read_turn = phase[2];

    // SRAM clear after reset
    // The ports leave reset with the write of address 0 already on the macro pins,
    // so the counter starts at 1 and the last port load is address 255. The
    // clearing flag falls one edge later, when that last write reaches the SRAMs.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_write <= 1'b1;
            clearing    <= 1'b1;
        end else begin
            clear_write <= clear_write && (clear_address != 8'hFF);
            clearing    <= clear_write;
        end
    end

    conc_clock_gate u_clear_gate (
        .clk       (clk),
        .enable    (clear_write),
        .scan_en   (scan_en),
        .gated_clk (clear_clk)
    );

    always_ff @(posedge clear_clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_address <= 8'd1;
        end else begin
            clear_address <= clear_address + 8'd1;
        end
    end

    // Placement
    // With no enabled chip placed and in step, the next word opens the count again,
    // so streams that all stopped together restart without a resync.
    // Before the first placement only the lowest-numbered waiting word is placed,
    // so that the others see its count as the leader one cycle later. The
    // receivers drop the words of a disabled chip, and a held word is dropped here.
    assign waiting = word_valid | held;
    assign opening = started ? 8'b0 : (waiting & (~waiting + 8'd1));
    assign in_step = placed & ~lost;
    assign leader_up = leader[11:4] + 8'd1;
    assign leader_down = leader[11:4] - 8'd1;

    // Opening count
    // This is the first count with the opening tag at or above the read pointer.
    // Each chip also forms it from its own tag, to keep the opening tag multiplexer
    // off the path to the next count.
    assign pointer_up = read_pointer[11:4] + 8'd1;

    always_comb begin
        opening_tag = 4'd0;
        for (int k = 0; k < 8; k++) begin
            if (opening[k]) begin
                opening_tag = word_tag[k];
            end
        end
    end

    always_comb begin
        if (opening_tag < read_pointer[3:0]) begin
            opening_count = {pointer_up, opening_tag};
        end else begin
            opening_count = {read_pointer[11:4], opening_tag};
        end
    end

    // Count of each waiting word
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            logic [3:0] step;
            logic       ahead;

            step = word_tag[k] - leader[3:0];
            ahead = step < 4'd8;
            if (ahead && (word_tag[k] < leader[3:0])) begin
                nearest[k] = {leader_up, word_tag[k]};
            end else if (!ahead && (word_tag[k] > leader[3:0])) begin
                nearest[k] = {leader_down, word_tag[k]};
            end else begin
                nearest[k] = {leader[11:4], word_tag[k]};
            end

            matched[k] = word_tag[k] == next_count[k][3:0];
            if (opening[k] && (word_tag[k] < read_pointer[3:0])) begin
                count[k] = {pointer_up, word_tag[k]};
            end else if (opening[k]) begin
                count[k] = {read_pointer[11:4], word_tag[k]};
            end else if (in_step[k] && matched[k]) begin
                count[k] = next_count[k];
            end else begin
                count[k] = nearest[k];
            end

            place[k] = opening[k] || (started && waiting[k]);
            from_unplaced[k] = opening[k] || (started && waiting[k] && !in_step[k]);
            realigned[k] = started && waiting[k] && in_step[k] && !matched[k];
            reached[k] = at_least(count[k], read_pointer);
        end
    end

    // Leader
    // Every count is compared with every other at once, the lower chip number
    // winning a tie, so the maximum of eight counts is one comparator deep. The
    // leader register takes the enables that hold after the edge, so that a read
    // decided just after a chip_enable write ignores the chips that it disabled.
    // It loads at every edge that leaves started high. Where started is low, no
    // chip enabled after the edge was placed and not lost before it, and the
    // register holds no leader.
    assign candidate = chip_enable & placed & ~lost;
    assign candidate_next = chip_enable_next & placed & ~lost;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
                if (j > i) begin
                    wins[i][j] = at_least(placed_count[i], placed_count[j]);
                end else if (j < i) begin
                    wins[i][j] = !at_least(placed_count[j], placed_count[i]);
                end else begin
                    wins[i][j] = 1'b1;
                end
            end
            highest[i] = candidate_next[i] && ((wins[i] | ~candidate_next) == 8'hFF);
        end
    end

    always_comb begin
        leader_max = '0;
        for (int i = 0; i < 8; i++) begin
            leader_max = leader_max | ({12{highest[i]}} & placed_count[i]);
        end
    end

    // Read decision
    // There is a leader only while started is high (after a resync edge no chip
    // is placed, so that no read is issued there either).
    assign lead = leader - read_pointer;
    assign depth_reached = started && !lead[11] && (lead[10:0] >= {3'd0, read_depth});

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            written_reached[k] = (written_epoch[k] == epoch[k]) && at_least(written_count[k], read_pointer);
            first_reached[k] = first_passed[k] || at_least(read_pointer, first_count[k]);
        end
    end

    // Hold the result once the read pointer has reached the first count, as the
    // modular comparison turns over 2048 bunches later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_passed <= '0;
        end else begin
            first_passed <= first_reached & ~from_unplaced;
        end
    end

    // Counts below an opening count are read with every chip ready.
    assign in_gap = |gap_left;
    assign ready = ~chip_enable | lost | (placed & (written_reached | ~first_reached)) | {8{in_gap}};
    assign usable = chip_enable & placed & ~lost & first_reached & written_reached;
    // Reads need one enabled chip in step, so that they stop while every chip is
    // lost or disabled instead of running ahead with empty frames.
    assign read_now = phase[1] && !clearing && (|candidate) && ((&ready) || depth_reached);
    assign new_loss = {8{read_now}} & chip_enable & ~ready;

    // Chip state
    // A disabled chip is unplaced and not lost, so its next word after it is
    // enabled again is a first word.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            placed <= '0;
            lost   <= '0;
        end else if (resync) begin
            placed <= '0;
            lost   <= '0;
        end else begin
            placed <= (place | (placed & ~new_loss)) & chip_enable;
            lost   <= (new_loss | (lost & ~(from_unplaced & reached))) & chip_enable;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
        end else begin
            held <= started ? 8'b0 : (waiting & ~opening & chip_enable);
        end
    end

    // Count registers
    // Each chip's first count and its placed and next counts sit behind gates
    // of their own. Their reset pins set them, so the gates stay closed during
    // reset.
    for (genvar k = 0; k < 8; k++) begin : g_count
        logic first_clk;
        logic place_clk;

        conc_clock_gate u_first_gate (
            .clk       (clk),
            .enable    (from_unplaced[k]),
            .scan_en   (scan_en),
            .gated_clk (first_clk)
        );

        always_ff @(posedge first_clk or negedge rst_n) begin
            if (!rst_n) begin
                epoch[k]       <= 1'b0;
                first_count[k] <= '0;
            end else begin
                epoch[k]       <= !epoch[k];
                first_count[k] <= count[k];
            end
        end

        conc_clock_gate u_place_gate (
            .clk       (clk),
            .enable    (place[k]),
            .scan_en   (scan_en),
            .gated_clk (place_clk)
        );

        always_ff @(posedge place_clk or negedge rst_n) begin
            if (!rst_n) begin
                placed_count[k] <= '0;
                next_count[k]   <= '0;
            end else begin
                placed_count[k] <= count[k];
                next_count[k]   <= count[k] + 12'd1;
            end
        end
    end

    assign store_count = placed_count;
    assign store_epoch = epoch;

    // Reference counts
    // An opening that meets a read counts its gap from the advanced pointer.
    assign opening_gap = opening_tag - read_pointer[3:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started      <= 1'b0;
            leader       <= '0;
            read_pointer <= '0;
            gap_left     <= '0;
        end else begin
            started <= !resync && ((|opening) || (|candidate_next));
            if (|opening) begin
                leader   <= opening_count;
                gap_left <= (opening_gap == 4'd0) ? 4'd0 : opening_gap - {3'd0, read_now};
            end else begin
                if (|candidate_next) begin
                    leader <= leader_max;
                end
                if (read_now && in_gap) begin
                    gap_left <= gap_left - 4'd1;
                end
            end
            if (read_now) begin
                read_pointer <= read_pointer + 12'd1;
            end
        end
    end

    // Read issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_request <= 1'b0;
        end else if (phase[1]) begin
            read_request <= read_now;
        end
    end

    conc_clock_gate u_position_gate (
        .clk       (clk),
        .enable    (read_now),
        .scan_en   (scan_en),
        .gated_clk (position_clk)
    );

    always_ff @(posedge position_clk) begin
        read_position <= read_pointer;
        used_at_read  <= usable;
    end

    // The clear borrows the read address bus, so the ports need no second address input.
    assign read_address = clear_write ? clear_address : read_position[7:0];

    // Read results, aligned with the read registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= phase[1] && read_request;
        end
    end

    conc_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (phase[1] && read_request),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
        read_count <= read_position;
        chip_used  <= used_at_read;
    end

    // Event pulses
    // The lost flag of a chip that was just disabled clears one cycle late, so the
    // late pulse is masked with the enable as well.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store     <= '0;
            error_inc <= '0;
            late_inc  <= '0;
        end else begin
            store     <= place;
            error_inc <= realigned | framing_error;
            late_inc  <= {8{read_now}} & (lost | new_loss) & chip_enable;
        end
    end

    assign lost_flags = lost;

    // A word and a broken run of one chip never end in the same cycle, so one
    // pulse per chip is enough for the error counter.
    assert property (@(posedge clk) disable iff (!rst_n) !(|(realigned & framing_error)));

endmodule
