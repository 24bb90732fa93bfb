// Downlink pin register and FIFO write request, in bx_clk
module conc_downlink_capture (
    input  logic       bx_clk,
    input  logic       bunch_rst_n,
    input  logic [7:0] downlink_data,
    output logic       write_enable,
    output logic [7:0] write_data
);

    // Pin register
    always_ff @(posedge bx_clk) begin
        write_data <= downlink_data;
    end

    // The flag rises at the first edge after the reset releases, so the byte
    // sampled at that same edge is the first one written.
    always_ff @(posedge bx_clk or negedge bunch_rst_n) begin
        if (!bunch_rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= 1'b1;
        end
    end

endmodule
