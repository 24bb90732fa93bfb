// Configuration registers, counters and the reply register. Each request from
// the packet decoder is carried out in its own cycle: a read or a write
// checks its address and value, a cut counts a packet error, and every one
// loads the reply register, which holds the reply until the frame output
// takes it. Configuration sits behind one clock gate opened by accepted writes.
module conc_config (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            request_read,
    input  logic            request_write,
    input  logic            request_cut,
    input  logic [5:0]      request_address,
    input  logic [7:0]      request_data,
    output logic            reply_ready,
    output logic            reply_valid,
    output logic [63:0]     reply_frame,
    input  logic            reply_taken,
    output logic [7:0]      chip_enable,
    output logic [7:0]      chip_enable_next,
    output logic [7:0]      read_depth,
    output logic [2:0]      window,
    output logic [3:0]      bend_threshold,
    output logic [6:0][3:0] offsets,
    output logic            resync,
    input  logic [7:0]      error_inc,
    input  logic [7:0]      late_inc,
    input  logic [7:0]      lost_flags,
    input  logic            overflow_valid,
    input  logic [5:0]      overflow_amount
);

    localparam logic [5:0] IDENTITY_ADDRESS       = 6'h00;
    localparam logic [5:0] CONTROL_ADDRESS        = 6'h01;
    localparam logic [5:0] CHIP_ENABLE_ADDRESS    = 6'h02;
    localparam logic [5:0] READ_DEPTH_ADDRESS     = 6'h03;
    localparam logic [5:0] WINDOW_ADDRESS         = 6'h04;
    localparam logic [5:0] BEND_THRESHOLD_ADDRESS = 6'h05;
    localparam logic [5:0] OVERFLOW_ADDRESS       = 6'h10;
    localparam logic [5:0] LOST_FLAGS_ADDRESS     = 6'h11;
    localparam logic [5:0] PACKET_ERRORS_ADDRESS  = 6'h12;
    localparam logic [7:0] IDENTITY_VALUE         = 8'hC5;

    localparam logic [1:0] KIND_READ    = 2'd0;
    localparam logic [1:0] KIND_WRITTEN = 2'd1;
    localparam logic [1:0] KIND_REFUSED = 2'd2;
    localparam logic [1:0] KIND_CUT     = 2'd3;

    logic [2:0]      index;
    logic            offset_select;
    logic            error_select;
    logic            late_select;
    logic            readable;
    logic [7:0]      offset_value;
    logic [7:0]      read_value;
    logic            writable;
    logic            write_done;
    logic            control_write;
    logic            config_write;
    logic            config_clock_enable;
    logic            clear_counters;
    logic            config_clk;
    logic            overflow_clk;
    logic            packet_clk;
    logic            reply_clk;
    logic [7:0]      overflow_count;
    logic [8:0]      overflow_sum;
    logic [7:0]      packet_errors;
    logic [7:0][7:0] error_count;
    logic [7:0][7:0] late_count;
    logic [1:0]      reply_kind;
    logic [5:0]      reply_address;
    logic [7:0]      reply_data;

    // Address groups
    assign index = request_address[2:0];
    assign offset_select = request_address[5:3] == 3'b001 && index != 3'd7;
    assign error_select = request_address[5:3] == 3'b011;
    assign late_select = request_address[5:3] == 3'b100;

    // Read value
    always_comb begin
        offset_value = 8'h00;
        for (int b = 0; b < 7; b++) begin
            if (index == 3'(b)) begin
                offset_value = {{4{offsets[b][3]}}, offsets[b]};
            end
        end
    end

    always_comb begin
        readable = 1'b1;
        read_value = 8'h00;
        case (request_address)
            IDENTITY_ADDRESS:       read_value = IDENTITY_VALUE;
            CHIP_ENABLE_ADDRESS:    read_value = chip_enable;
            READ_DEPTH_ADDRESS:     read_value = read_depth;
            WINDOW_ADDRESS:         read_value = {5'd0, window};
            BEND_THRESHOLD_ADDRESS: read_value = {4'd0, bend_threshold};
            OVERFLOW_ADDRESS:       read_value = overflow_count;
            LOST_FLAGS_ADDRESS:     read_value = lost_flags;
            PACKET_ERRORS_ADDRESS:  read_value = packet_errors;
            default: begin
                if (offset_select) begin
                    read_value = offset_value;
                end else if (error_select) begin
                    read_value = error_count[index];
                end else if (late_select) begin
                    read_value = late_count[index];
                end else begin
                    readable = 1'b0;
                end
            end
        endcase
    end

    // Write check
    always_comb begin
        case (request_address)
            CONTROL_ADDRESS:        writable = request_data[7:2] == 6'd0;
            CHIP_ENABLE_ADDRESS:    writable = 1'b1;
            READ_DEPTH_ADDRESS:     writable = request_data != 8'd0;
            WINDOW_ADDRESS:         writable = request_data[7:3] == 5'd0;
            BEND_THRESHOLD_ADDRESS: writable = request_data[7:4] == 4'd0;
            default:                writable = offset_select && request_data[7:3] inside {5'b00000, 5'b11111};
        endcase
    end

    assign write_done = request_write & writable;
    assign control_write = write_done & (request_address == CONTROL_ADDRESS);
    assign config_write = write_done & (request_address != CONTROL_ADDRESS);
    assign clear_counters = control_write & request_data[1];

    // Configuration. Every register behind the gate has a reset pin, which
    // acts on its level with the clock stopped, so the gate stays closed
    // during reset.
    assign config_clock_enable = config_write;

    conc_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (config_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_enable    <= 8'hFF;
            read_depth     <= 8'd16;
            window         <= 3'd2;
            bend_threshold <= 4'd4;
            offsets        <= '0;
        end else begin
            if (request_address == CHIP_ENABLE_ADDRESS) begin
                chip_enable <= request_data;
            end
            if (request_address == READ_DEPTH_ADDRESS) begin
                read_depth <= request_data;
            end
            if (request_address == WINDOW_ADDRESS) begin
                window <= request_data[2:0];
            end
            if (request_address == BEND_THRESHOLD_ADDRESS) begin
                bend_threshold <= request_data[3:0];
            end
            for (int b = 0; b < 7; b++) begin
                if (offset_select && index == 3'(b)) begin
                    offsets[b] <= request_data[3:0];
                end
            end
        end
    end

    // The value that chip_enable holds after this edge, for the leader register
    // in the alignment, which loads at the same write edge.
    assign chip_enable_next = (config_write && request_address == CHIP_ENABLE_ADDRESS) ? request_data : chip_enable;

    // Resync pulse
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resync <= 1'b0;
        end else begin
            resync <= control_write & request_data[0];
        end
    end

    // Counters, where a clear beats an increment in the same cycle
    assign overflow_sum = {1'b0, overflow_count} + {3'd0, overflow_amount};

    // Each counter sits behind a gate that opens on a clear or an increment.
    // Reset acts on the registers' reset pins, with the gate closed.
    conc_clock_gate u_overflow_gate (
        .clk       (clk),
        .enable    (clear_counters || overflow_valid),
        .scan_en   (scan_en),
        .gated_clk (overflow_clk)
    );

    always_ff @(posedge overflow_clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_count <= 8'd0;
        end else if (clear_counters) begin
            overflow_count <= 8'd0;
        end else begin
            overflow_count <= overflow_sum[8] ? 8'hFF : overflow_sum[7:0];
        end
    end

    conc_clock_gate u_packet_gate (
        .clk       (clk),
        .enable    (clear_counters || request_cut),
        .scan_en   (scan_en),
        .gated_clk (packet_clk)
    );

    always_ff @(posedge packet_clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_errors <= 8'd0;
        end else if (clear_counters) begin
            packet_errors <= 8'd0;
        end else if (packet_errors != 8'hFF) begin
            packet_errors <= packet_errors + 8'd1;
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_chip_counter
        logic error_clk;
        logic late_clk;

        conc_clock_gate u_error_gate (
            .clk       (clk),
            .enable    (clear_counters || error_inc[k]),
            .scan_en   (scan_en),
            .gated_clk (error_clk)
        );

        always_ff @(posedge error_clk or negedge rst_n) begin
            if (!rst_n) begin
                error_count[k] <= 8'd0;
            end else if (clear_counters) begin
                error_count[k] <= 8'd0;
            end else if (error_count[k] != 8'hFF) begin
                error_count[k] <= error_count[k] + 8'd1;
            end
        end

        conc_clock_gate u_late_gate (
            .clk       (clk),
            .enable    (clear_counters || late_inc[k]),
            .scan_en   (scan_en),
            .gated_clk (late_clk)
        );

        always_ff @(posedge late_clk or negedge rst_n) begin
            if (!rst_n) begin
                late_count[k] <= 8'd0;
            end else if (clear_counters) begin
                late_count[k] <= 8'd0;
            end else if (late_count[k] != 8'hFF) begin
                late_count[k] <= late_count[k] + 8'd1;
            end
        end
    end

    // Reply register
    assign reply_ready = ~reply_valid | reply_taken;

    conc_clock_gate u_reply_gate (
        .clk       (clk),
        .enable    (request_read || request_write || request_cut || reply_taken),
        .scan_en   (scan_en),
        .gated_clk (reply_clk)
    );

    always_ff @(posedge reply_clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_valid   <= 1'b0;
            reply_kind    <= KIND_READ;
            reply_address <= 6'd0;
            reply_data    <= 8'd0;
        end else if (request_read) begin
            reply_valid   <= 1'b1;
            reply_kind    <= readable ? KIND_READ : KIND_REFUSED;
            reply_address <= request_address;
            reply_data    <= read_value;
        end else if (request_write) begin
            reply_valid   <= 1'b1;
            reply_kind    <= writable ? KIND_WRITTEN : KIND_REFUSED;
            reply_address <= request_address;
            reply_data    <= request_data;
        end else if (request_cut) begin
            reply_valid   <= 1'b1;
            reply_kind    <= KIND_CUT;
            reply_address <= request_address;
            reply_data    <= 8'd0;
        end else if (reply_taken) begin
            reply_valid <= 1'b0;
        end
    end

    assign reply_frame = {4'hF, reply_kind, reply_address, reply_data, 44'd0};

    // Stub frames leave at most one in three cycles, so a reply waits at most
    // one cycle and the register is free again before the next request.
    assert property (@(posedge clk) disable iff (!rst_n) !(request_read | request_write | request_cut) || reply_ready);

endmodule
