// Frame output register: a stub frame, else a waiting reply, else zero
module conc_frame_output (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             stub_valid,
    input  logic             marker,
    input  logic [2:0]       stub_count,
    input  logic [3:0][14:0] stub,
    input  logic             reply_valid,
    input  logic [63:0]      reply_frame,
    output logic             reply_taken,
    output logic             frame_valid,
    output logic [63:0]      frame_data
);

    logic output_load;
    logic output_clk;

    // Reply waits while a stub frame is due
    assign reply_taken = reply_valid & ~stub_valid;

    // Output register
    // It loads zero in the cycle after each frame, so its gate stays open
    // while a frame is due or still on the outputs. Once both are zero it
    // only holds. The gate is also open during reset.
    assign output_load = stub_valid || reply_valid || frame_valid || !rst_n;

    conc_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (output_load),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
            frame_data <= 64'd0;
        end else if (stub_valid) begin
            frame_valid <= 1'b1;
            frame_data <= {marker, stub_count, stub[3], stub[2], stub[1], stub[0]};
        end else if (reply_valid) begin
            frame_valid <= 1'b1;
            frame_data <= reply_frame;
        end else begin
            frame_valid <= 1'b0;
            frame_data <= 64'd0;
        end
    end

endmodule
