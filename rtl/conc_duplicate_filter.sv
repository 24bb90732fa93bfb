// Chip stub decode and duplicate filter. Chip stubs are decoded from the used
// words at the cluster stage. At the filter stage those that the chip saw cut
// at an edge are dropped: the seed continues on the next chip, or the partner
// is the chip's part of a correlation run across the edge, as the finder of
// that edge reports the runs. Where a finder reports the same chip and
// address, the stub with the nearer partner stays, the chip's on a tie of
// equal or lower centre. Every surviving stub gets its bend class. The stub
// fields themselves stay in the decode bank and the finder banks until the
// group stage.
module conc_duplicate_filter #(
    parameter int BOUNDARY_STUBS = 2
) (
    input  logic                                clk,
    input  logic                                scan_en,
    input  logic                                read_valid,
    input  logic                                search_valid,
    input  logic [7:0]                          word_used,
    input  logic [7:0][35:0]                    word_stubs,
    input  logic [6:0]                          seed_across,
    input  logic [6:0]                          lower_part,
    input  logic [6:0][1:0]                     lower_start,
    input  logic [6:0]                          upper_part,
    input  logic [6:0][1:0]                     upper_end,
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

    // Chip stub decode
    logic [7:0][2:0]      decode_valid;
    logic [7:0][2:0][7:0] decode_address;
    logic [7:0][2:0][3:0] decode_bend;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            for (int j = 0; j < 3; j++) begin
                decode_address[k][j] = word_stubs[k][12*j +: 8];
                decode_bend[k][j] = word_stubs[k][12*j+8 +: 4];
                decode_valid[k][j] = word_used[k] & (decode_address[k][j] <= 8'd253);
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

    // Chip stubs seen cut
    // A stub's partner is the part across edge b when address + bend equals
    // that part's centre less the offset, p + 126 on chip b for a part from
    // strip p and q on chip b+1 for a part up to strip q. Only stubs within 16
    // half-strips of an edge can have their partner there, so the sums use
    // the five low address bits.
    logic [6:0][6:0] lower_target;
    logic [6:0][6:0] upper_target;
    logic [7:0][2:0] chip_valid;

    always_comb begin
        for (int b = 0; b < 7; b++) begin
            lower_target[b] = 7'd26 + {5'd0, lower_start[b]} - {{3{offsets[b][3]}}, offsets[b]};
            upper_target[b] = {5'd0, upper_end[b]} - {{3{offsets[b][3]}}, offsets[b]};
        end

        for (int k = 0; k < 8; k++) begin
            for (int j = 0; j < 3; j++) begin
                logic       cut;
                logic [6:0] partner;

                partner = {2'd0, chip_stub_address[k][j][4:0]} + {{3{chip_stub_bend[k][j][3]}}, chip_stub_bend[k][j]};
                cut = 1'b0;
                if (k <= 6) begin
                    cut = cut | (seed_across[k] && chip_stub_address[k][j] >= 8'd250 && chip_stub_address[k][j] <= 8'd252)
                              | (lower_part[k] && chip_stub_address[k][j][7:5] == 3'b111 && partner == lower_target[k]);
                end
                if (k >= 1) begin
                    cut = cut | (seed_across[k-1] && chip_stub_address[k][j] <= 8'd2)
                              | (upper_part[k-1] && chip_stub_address[k][j][7:5] == 3'b000
                                 && partner == upper_target[k-1]);
                end
                chip_valid[k][j] = decoded_valid[k][j] & ~cut;
            end
        end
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
                    if (k >= 1 && chip_valid[k][j] && boundary_valid[k-1][i] && boundary_upper[k-1][i]
                            && boundary_address[k-1][i] == chip_stub_address[k][j]) begin
                        pair[k][j][0][i] = 1'b1;
                        finder_rank = finder_rank | partner_rank(boundary_bend[k-1][i]);
                    end
                    if (k <= 6 && chip_valid[k][j] && boundary_valid[k][i] && !boundary_upper[k][i]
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
                chip_stub_valid[k][j] <= chip_valid[k][j] & ~chip_drop[k][j];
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
