// Four-entry downlink FIFO from bx_clk into clk. The write side stores one byte
// per enabled bx_clk edge and steps a 2-bit Gray pointer, which reaches clk
// through a three-stage synchronizer. The read side takes one byte per cycle
// while the synchronized pointer differs from its own. There is no full flag,
// because each byte is read within six clk cycles of its write, long before its
// entry is written again 100 ns later.
module conc_async_fifo (
    input  logic       write_clk,
    input  logic       write_rst_n,
    input  logic       write_enable,
    input  logic [7:0] write_data,
    input  logic       read_clk,
    input  logic       read_rst_n,
    input  logic       read_clear,
    output logic       read_valid,
    output logic [7:0] read_data
);

    logic [3:0][7:0] entries;
    logic [1:0]      write_gray;
    logic [1:0]      write_index;
    logic [1:0]      write_gray_sync;
    logic [1:0]      read_gray;
    logic [1:0]      read_index;
    logic            filled;

    // Write side
    assign write_index = {write_gray[1], write_gray[1] ^ write_gray[0]};

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_gray <= 2'b00;
        end else if (write_enable) begin
            write_gray <= {write_gray[0], ~write_gray[1]};
        end
    end

    // The entries have no reset. After a bunch reset the read side goes on
    // taking bytes written before it until its own clear arrives, and those
    // must still be the bytes that were sent.
    always_ff @(posedge write_clk) begin
        if (write_enable) begin
            entries[write_index] <= write_data;
        end
    end

    // Write pointer crossing
    conc_sync3 #(
        .WIDTH (2)
    ) u_write_pointer_sync (
        .clk      (read_clk),
        .rst_n    (read_rst_n),
        .clear    (read_clear),
        .async_in (write_gray),
        .sync_out (write_gray_sync)
    );

    // Read side
    assign filled = write_gray_sync != read_gray;
    assign read_index = {read_gray[1], read_gray[1] ^ read_gray[0]};

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_gray  <= 2'b00;
            read_valid <= 1'b0;
        end else if (read_clear) begin
            read_gray  <= 2'b00;
            read_valid <= 1'b0;
        end else begin
            read_valid <= filled;
            if (filled) begin
                read_gray <= {read_gray[0], ~read_gray[1]};
            end
        end
    end

    always_ff @(posedge read_clk) begin
        if (filled) begin
            read_data <= entries[read_index];
        end
    end

endmodule
