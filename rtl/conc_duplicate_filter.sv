// Chip stub decode and duplicate filter. Chip stubs are decoded from the used
// words at the cluster stage, and those whose seed cluster touches a chip
// edge are dropped there. At the filter stage a chip stub is also dropped
// when a finder next to its chip reports the same chip and address, and
// every surviving stub gets its bend class. The stub fields themselves stay
// in the decode bank and the finder banks until the group stage.
module conc_duplicate_filter #(
    parameter int BOUNDARY_STUBS = 2
) (
    input  logic                                clk,
    input  logic                                scan_en,
    input  logic                                read_valid,
    input  logic                                search_valid,
    input  logic [7:0]                          word_used,
    input  logic [7:0][35:0]                    word_stubs,
    input  logic [7:0]                          seed_strip0,
    input  logic [7:0]                          seed_strip126,
    input  logic [3:0]                          bend_threshold,
    input  logic [6:0][BOUNDARY_STUBS-1:0]      boundary_valid,
    input  logic [6:0][BOUNDARY_STUBS-1:0]      boundary_upper,
    input  logic [6:0][BOUNDARY_STUBS-1:0][7:0] boundary_address,
    input  logic [6:0][BOUNDARY_STUBS-1:0][3:0] boundary_bend,
    output logic [7:0][2:0]                     chip_stub_valid,
    output logic [7:0][2:0]                     chip_stub_class,
    output logic [7:0][2:0][7:0]                chip_stub_address,
    output logic [7:0][2:0][3:0]                chip_stub_bend,
    output logic [6:0][BOUNDARY_STUBS-1:0]      boundary_class
);

    function automatic logic bend_class(input logic [3:0] bend, input logic [3:0] threshold);
        logic [3:0] magnitude;
        magnitude = bend[3] ? 4'(-bend) : bend;
        return magnitude >= threshold;
    endfunction

    // Stage clocks
    logic decode_clk;
    logic filter_clk;

    conc_clock_gate u_decode_gate (
        .clk       (clk),
        .enable    (read_valid),
        .scan_en   (scan_en),
        .gated_clk (decode_clk)
    );

    conc_clock_gate u_filter_gate (
        .clk       (clk),
        .enable    (search_valid),
        .scan_en   (scan_en),
        .gated_clk (filter_clk)
    );

    // Chip stub decode and edge clusters
    logic [7:0][2:0]      decode_valid;
    logic [7:0][2:0][7:0] decode_address;
    logic [7:0][2:0][3:0] decode_bend;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            for (int j = 0; j < 3; j++) begin
                decode_address[k][j] = word_stubs[k][12*j +: 8];
                decode_bend[k][j] = word_stubs[k][12*j+8 +: 4];
                decode_valid[k][j] = word_used[k] & (decode_address[k][j] <= 8'd253);
                if (k <= 6 && seed_strip126[k] && decode_address[k][j] >= 8'd250 && decode_address[k][j] <= 8'd252) begin
                    decode_valid[k][j] = 1'b0;
                end
                if (k >= 1 && seed_strip0[k] && decode_address[k][j] <= 8'd2) begin
                    decode_valid[k][j] = 1'b0;
                end
            end
        end
    end

    // Decode bank
    // Reads are at least three cycles apart, so this bank still holds its
    // bunch when the group stage loads, and the fields are not copied along.
    logic [7:0][2:0] decoded_valid;

    always_ff @(posedge decode_clk) begin
        decoded_valid <= decode_valid;
        chip_stub_address <= decode_address;
        chip_stub_bend <= decode_bend;
    end

    // Chip stubs that a finder also reports
    logic [7:0][2:0] duplicate;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            for (int j = 0; j < 3; j++) begin
                duplicate[k][j] = 1'b0;
                for (int i = 0; i < BOUNDARY_STUBS; i++) begin
                    if (k >= 1 && boundary_valid[k-1][i] && boundary_upper[k-1][i] && boundary_address[k-1][i] == chip_stub_address[k][j]) begin
                        duplicate[k][j] = 1'b1;
                    end
                    if (k <= 6 && boundary_valid[k][i] && !boundary_upper[k][i] && boundary_address[k][i] == chip_stub_address[k][j]) begin
                        duplicate[k][j] = 1'b1;
                    end
                end
            end
        end
    end

    // Filter stage register
    always_ff @(posedge filter_clk) begin
        for (int k = 0; k < 8; k++) begin
            for (int j = 0; j < 3; j++) begin
                chip_stub_valid[k][j] <= decoded_valid[k][j] & ~duplicate[k][j];
                chip_stub_class[k][j] <= bend_class(chip_stub_bend[k][j], bend_threshold);
            end
        end

        for (int b = 0; b < 7; b++) begin
            for (int i = 0; i < BOUNDARY_STUBS; i++) begin
                boundary_class[b][i] <= bend_class(boundary_bend[b][i], bend_threshold);
            end
        end
    end

endmodule
