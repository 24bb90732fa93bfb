// Three-flop level synchronizer with a synchronous clear
module conc_sync3 #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;

    // The clear reaches only the second and third stages, so nothing stands in
    // front of the first one. Callers clear only while the source sits at its
    // reset value, which the first stage then holds as well.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= '0;
        end else begin
            stage1 <= async_in;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2   <= '0;
            sync_out <= '0;
        end else if (clear) begin
            stage2   <= '0;
            sync_out <= '0;
        end else begin
            stage2   <= stage1;
            sync_out <= stage2;
        end
    end

endmodule
