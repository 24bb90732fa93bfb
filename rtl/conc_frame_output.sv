// Frame output register: a stub frame, else a waiting reply, else zero
module conc_frame_output (
    input  logic             clk,
    input  logic             rst_n,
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

    // Reply waits while a stub frame is due
    assign reply_taken = reply_valid & ~stub_valid;

    // Output register
    // The valid flag and the 64 data flip-flops are never gated: they load a
    // stub frame, a reply or zero at every edge of the free clock, so that
    // their clock arrives with the tree's mean and the outputs change only
    // on a clock edge (design review, R5).
    always_ff @(posedge clk or negedge rst_n) begin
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
