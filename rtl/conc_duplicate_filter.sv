// Chip stub decode and duplicate filter. Chip stubs are decoded from the used
// words at the cluster stage, where those that the chip saw cut at an edge
// are dropped: the seed continues on the next chip, or the partner is the
// chip's part of a correlation run across the edge. At the filter stage, where
// a finder reports the same chip and address, the stub with the nearer partner
// stays, the chip's on a tie of equal or lower centre. Every surviving stub
// gets its bend class. The stub fields themselves stay in the decode bank and
// the finder banks until the group stage.
module conc_duplicate_filter #(
    parameter int BOUNDARY_STUBS = 2
) (
    input  logic                                clk,
    input  logic                                scan_en,
    input  logic                                read_valid,
    input  logic                                search_valid,
    input  logic [7:0]                          word_used,
    input  logic [7:0][35:0]                    word_stubs,
    input  logic [7:0][9:0]                     edge_strips,
    input  logic [6:0][3:0]                     offsets,
    input  logic [3:0]                          bend_threshold,
    input  logic [6:0][BOUNDARY_STUBS-1:0]      boundary_valid,
    input  logic [6:0][BOUNDARY_STUBS-1:0]      boundary_upper,
    input  logic [6:0][BOUNDARY_STUBS-1:0][7:0] boundary_address,
    input  logic [6:0][BOUNDARY_STUBS-1:0][3:0] boundary_bend,
    output logic [7:0][2:0]                     chip_stub_valid,
    output logic [7:0][2:0]                     chip_stub_class,
    output logic [7:0][2:0][7:0]                chip_stub_address,
    output logic [7:0][2:0][3:0]                chip_stub_bend,
    output logic [6:0][BOUNDARY_STUBS-1:0]      boundary_class,
    output logic [6:0][BOUNDARY_STUBS-1:0]      boundary_kept
);

    function automatic logic bend_class(input logic [3:0] bend, input logic [3:0] threshold);
        logic [3:0] magnitude;
        magnitude = bend[3] ? 4'(-bend) : bend;
        return magnitude >= threshold;
    endfunction

    // Order of partners by distance, the lower centre first on a tie: twice the
    // bend's magnitude, plus one for a partner above the seed
    function automatic logic [4:0] partner_rank(input logic [3:0] bend);
        logic [3:0] distance;
        distance = bend[3] ? 4'(-bend) : bend;
        return {distance, 1'b0} + {4'd0, !bend[3] && bend != 4'd0};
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

    // Edges seen cut
    // Bit 0 of edge_strips is seed strip 0, bit 1 seed strip 126, bits 2 to
    // 5 correlation strips 0 to 3 and bits 6 to 9 correlation strips 123 to
    // 126. The part of a correlation run across edge b on chip b is strips p
    // to 126, on chip b+1 strips 0 to q, and its centre in that chip's
    // half-strips is p + 126 or q. A part wider than three strips is no
    // cluster to the chip.
    logic [7:0]      seed_first;
    logic [7:0]      seed_last;
    logic [7:0][3:0] corr_first;
    logic [7:0][3:0] corr_last;
    logic [6:0]      seed_across;
    logic [6:0]      corr_across;
    logic [6:0]      lower_part;
    logic [6:0][4:0] lower_centre;
    logic [6:0]      upper_part;
    logic [6:0][4:0] upper_centre;
    logic [6:0][6:0] lower_target;
    logic [6:0][6:0] upper_target;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            seed_first[k] = word_used[k] & edge_strips[k][0];
            seed_last[k] = word_used[k] & edge_strips[k][1];
            corr_first[k] = {4{word_used[k]}} & edge_strips[k][5:2];
            corr_last[k] = {4{word_used[k]}} & edge_strips[k][9:6];
        end
        for (int b = 0; b < 7; b++) begin
            seed_across[b] = seed_last[b] & seed_first[b+1];
            corr_across[b] = corr_last[b][3] & corr_first[b+1][0];

            lower_part[b] = corr_across[b];
            if (!corr_last[b][2]) begin
                lower_centre[b] = 5'(252);
            end else if (!corr_last[b][1]) begin
                lower_centre[b] = 5'(251);
            end else begin
                lower_centre[b] = 5'(250);
                lower_part[b] = corr_across[b] & ~corr_last[b][0];
            end

            upper_part[b] = corr_across[b];
            if (!corr_first[b+1][1]) begin
                upper_centre[b] = 5'd0;
            end else if (!corr_first[b+1][2]) begin
                upper_centre[b] = 5'd1;
            end else begin
                upper_centre[b] = 5'd2;
                upper_part[b] = corr_across[b] & ~corr_first[b+1][3];
            end

            lower_target[b] = {2'd0, lower_centre[b]} - {{3{offsets[b][3]}}, offsets[b]};
            upper_target[b] = {2'd0, upper_centre[b]} - {{3{offsets[b][3]}}, offsets[b]};
        end
    end

    // Chip stub decode
    // A stub's partner is the part across edge b when address + bend equals
    // that part's centre less the offset. Only stubs within 16 half-strips of
    // an edge can have their partner there, so the sums use the five low
    // address bits.
    logic [7:0][2:0]      decode_valid;
    logic [7:0][2:0][7:0] decode_address;
    logic [7:0][2:0][3:0] decode_bend;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            for (int j = 0; j < 3; j++) begin
                logic       cut;
                logic [6:0] partner;

                decode_address[k][j] = word_stubs[k][12*j +: 8];
                decode_bend[k][j] = word_stubs[k][12*j+8 +: 4];
                partner = {2'd0, decode_address[k][j][4:0]} + {{3{decode_bend[k][j][3]}}, decode_bend[k][j]};
                cut = 1'b0;
                if (k <= 6) begin
                    cut = cut | (seed_across[k] && decode_address[k][j] >= 8'd250 && decode_address[k][j] <= 8'd252)
                              | (lower_part[k] && decode_address[k][j][7:5] == 3'b111 && partner == lower_target[k]);
                end
                if (k >= 1) begin
                    cut = cut | (seed_across[k-1] && decode_address[k][j] <= 8'd2)
                              | (upper_part[k-1] && decode_address[k][j][7:5] == 3'b000
                                 && partner == upper_target[k-1]);
                end
                decode_valid[k][j] = word_used[k] & (decode_address[k][j] <= 8'd253) & ~cut;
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

    // Pairs of a chip stub and a finder stub
    // A chip stub can share its address with one finder stub at most, because
    // finder k-1 labels chip k's addresses 0 to 8 and finder k 244 to 253, so
    // each chip stub needs one bend comparison.
    logic [7:0][2:0]                chip_wins;
    logic [7:0][2:0]                chip_drop;
    logic [6:0][BOUNDARY_STUBS-1:0] finder_drop;
    logic [7:0][2:0][1:0][BOUNDARY_STUBS-1:0] pair;

    always_comb begin
        chip_drop = '0;
        finder_drop = '0;
        pair = '0;
        for (int k = 0; k < 8; k++) begin
            for (int j = 0; j < 3; j++) begin
                logic       paired;
                logic [4:0] finder_rank;

                paired = 1'b0;
                finder_rank = 5'd0;
                for (int i = 0; i < BOUNDARY_STUBS; i++) begin
                    if (k >= 1 && decoded_valid[k][j] && boundary_valid[k-1][i] && boundary_upper[k-1][i]
                            && boundary_address[k-1][i] == chip_stub_address[k][j]) begin
                        pair[k][j][0][i] = 1'b1;
                        finder_rank = finder_rank | partner_rank(boundary_bend[k-1][i]);
                    end
                    if (k <= 6 && decoded_valid[k][j] && boundary_valid[k][i] && !boundary_upper[k][i]
                            && boundary_address[k][i] == chip_stub_address[k][j]) begin
                        pair[k][j][1][i] = 1'b1;
                        finder_rank = finder_rank | partner_rank(boundary_bend[k][i]);
                    end
                end
                paired = |pair[k][j];

                chip_wins[k][j] = paired && partner_rank(chip_stub_bend[k][j]) <= finder_rank;
                chip_drop[k][j] = paired && !chip_wins[k][j];
                for (int i = 0; i < BOUNDARY_STUBS; i++) begin
                    if (k >= 1 && pair[k][j][0][i] && chip_wins[k][j]) begin
                        finder_drop[k-1][i] = 1'b1;
                    end
                    if (k <= 6 && pair[k][j][1][i] && chip_wins[k][j]) begin
                        finder_drop[k][i] = 1'b1;
                    end
                end
            end
        end
    end

    // Filter stage register
    always_ff @(posedge filter_clk) begin
        for (int k = 0; k < 8; k++) begin
            for (int j = 0; j < 3; j++) begin
                chip_stub_valid[k][j] <= decoded_valid[k][j] & ~chip_drop[k][j];
                chip_stub_class[k][j] <= bend_class(chip_stub_bend[k][j], bend_threshold);
            end
        end

        for (int b = 0; b < 7; b++) begin
            for (int i = 0; i < BOUNDARY_STUBS; i++) begin
                boundary_class[b][i] <= bend_class(boundary_bend[b][i], bend_threshold);
                boundary_kept[b][i] <= ~finder_drop[b][i];
            end
        end
    end

endmodule
