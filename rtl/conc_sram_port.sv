// SRAM port of one chip
// The single port is shared by slot phase. The port registers load the aligned
// read for phase 0 and the placed word of the write register for phases 1 and 2.
// After a reset they write the empty word to every address instead, in all phases.
// The macro is driven only from these registers, and its output goes straight
// into the read registers, which load at the edge after the one that reads.
module conc_sram_port (
    input  logic        clk,
    // The assertion at the end is disabled through rst_n, which lint takes for a
    // synchronous reset.
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        scan_en,

    input  logic        read_turn,
    input  logic        read_request,
    input  logic [7:0]  read_address,
    input  logic        clear_write,
    input  logic        clearing,

    input  logic        store,
    input  logic [11:0] store_count,
    input  logic        store_epoch,
    input  logic [59:0] word,

    output logic [11:0] written_count,
    output logic        written_epoch,
    output logic [63:0] read_word
);

    localparam logic [63:0] EMPTY_WORD = 64'h0000_0000_FF0F_F0FF;

    logic        store_clk;
    logic [63:0] buffer_data;
    logic [7:0]  buffer_address;
    logic        buffer_epoch;
    logic        pending;

    logic        port_enable;
    logic        port_write;
    logic [7:0]  port_address;
    logic        address_load;
    logic        address_clk;
    logic        written_clk;
    logic [63:0] sram_data;

    logic        read_capture;
    logic        capture_clk;

    // Write register
    // The stored word carries count bits [11:8] in place of its tag. The clear
    // flag is set throughout reset, so the empty word is loaded at the edges that
    // the reset synchronizer still holds in reset, in time for the first clear write.
    conc_clock_gate u_store_gate (
        .clk       (clk),
        .enable    (store || clear_write),
        .scan_en   (scan_en),
        .gated_clk (store_clk)
    );

    always_ff @(posedge store_clk) begin
        if (clear_write) begin
            buffer_data <= EMPTY_WORD;
        end else begin
            buffer_data <= {store_count[11:8], word};
        end
        buffer_address <= store_count[7:0];
        buffer_epoch   <= store_epoch;
    end

    // A word that arrives in front of the read slot waits one cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            pending <= read_turn && (store || pending);
        end
    end

    // Port registers
    // Their reset state is the clear write of address 0, because the first clear
    // write is sampled at the first edge after the core leaves reset. The SRAM
    // therefore writes address 0 at every edge while the core is in reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable <= 1'b1;
            port_write  <= 1'b1;
        end else if (clear_write) begin
            port_enable <= 1'b1;
            port_write  <= 1'b1;
        end else if (read_turn) begin
            port_enable <= read_request;
            port_write  <= 1'b0;
        end else begin
            port_enable <= store || pending;
            port_write  <= store || pending;
        end
    end

    // The address loads only for a cycle in which the macro is enabled, so
    // the gate opens with the next value of port_enable.
    assign address_load = clear_write || (read_turn ? read_request : (store || pending));

    conc_clock_gate u_address_gate (
        .clk       (clk),
        .enable    (address_load),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            port_address <= 8'd0;
        end else if (read_turn || clear_write) begin
            port_address <= read_address;
        end else if (store) begin
            port_address <= store_count[7:0];
        end else begin
            port_address <= buffer_address;
        end
    end

    conc_sram u_sram (
        .clk        (clk),
        .enable     (port_enable),
        .write      (port_write),
        .address    (port_address),
        .write_data (buffer_data),
        .read_data  (sram_data)
    );

    // Written count
    // Clear writes carry no count, so they leave it at its reset value.
    conc_clock_gate u_written_gate (
        .clk       (clk),
        .enable    (port_write && !clearing),
        .scan_en   (scan_en),
        .gated_clk (written_clk)
    );

    always_ff @(posedge written_clk or negedge rst_n) begin
        if (!rst_n) begin
            written_count <= '0;
            written_epoch <= 1'b0;
        end else begin
            written_count <= {buffer_data[63:60], buffer_address};
            written_epoch <= buffer_epoch;
        end
    end

    // Read registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_capture <= 1'b0;
        end else begin
            read_capture <= port_enable && !port_write;
        end
    end

    conc_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (read_capture),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        read_word <= sram_data;
    end

    // A second word never arrives while one still waits for its slot.
    assert property (@(posedge clk) disable iff (!rst_n) !(store && pending));

endmodule
