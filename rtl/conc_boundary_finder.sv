// Boundary finder for chips b and b+1. The first stage turns the twelve edge
// positions of each layer into one-hot cluster centres, marks each owned seed
// cluster that has a correlation centre in its window, and shifts the
// correlation centres by the offset. The second stage takes the bend to the
// nearest correlation centre of every marked seed and packs the marked seeds
// into the output slots by rank, the edge cluster first and then the others
// by rising centre.
module conc_boundary_finder #(
    parameter int BOUNDARY_STUBS = 2
) (
    input  logic                           clk,
    input  logic                           scan_en,
    input  logic                           read_valid,
    input  logic                           cluster_valid,
    input  logic [5:0]                     lower_seed,
    input  logic [5:0]                     lower_corr,
    input  logic [5:0]                     upper_seed,
    input  logic [5:0]                     upper_corr,
    input  logic [2:0]                     window,
    input  logic [3:0]                     offset,
    output logic [BOUNDARY_STUBS-1:0]      stub_valid,
    output logic [BOUNDARY_STUBS-1:0]      stub_upper,
    output logic [BOUNDARY_STUBS-1:0][7:0] stub_address,
    output logic [BOUNDARY_STUBS-1:0][3:0] stub_bend
);

    // Stage clocks
    logic cluster_clk;
    logic search_clk;

    conc_clock_gate u_cluster_gate (
        .clk       (clk),
        .enable    (read_valid),
        .scan_en   (scan_en),
        .gated_clk (cluster_clk)
    );

    conc_clock_gate u_search_gate (
        .clk       (clk),
        .enable    (cluster_valid),
        .scan_en   (scan_en),
        .gated_clk (search_clk)
    );

    // Cluster centres
    logic [11:0] seed_view;
    logic [11:0] corr_view;
    logic [20:2] seed_centre;
    logic [20:2] corr_centre;

    assign seed_view = {upper_seed, lower_seed};
    assign corr_view = {upper_corr, lower_corr};

    conc_cluster_centre u_seed_centre (
        .view   (seed_view),
        .centre (seed_centre)
    );

    conc_cluster_centre u_corr_centre (
        .view   (corr_view),
        .centre (corr_centre)
    );

    // Offset and window decode
    // Both registers are decoded to one-hot and thermometer form, which keeps
    // adders out of the ownership and reach tests.
    logic [15:0] offset_is;
    logic [7:0]  window_covers;

    always_comb begin
        for (int o = -8; o <= 7; o++) begin
            offset_is[o + 8] = offset == 4'(o);
        end
        for (int m = 0; m < 8; m++) begin
            window_covers[m] = window >= 3'(m);
        end
    end

    function automatic logic covered(input logic [7:0] covers, input int need);
        if (need <= 0) begin
            return 1'b1;
        end
        if (need > 7) begin
            return 1'b0;
        end
        return covers[need];
    endfunction

    // Centre distances inside the window
    // Bit e + 18 is set when a correlation centre e half-strips above a seed
    // centre is within the window of the offset.
    logic [36:0] in_reach;

    always_comb begin
        for (int e = -18; e <= 18; e++) begin
            in_reach[e + 18] = 1'b0;
            for (int o = -8; o <= 7; o++) begin
                in_reach[e + 18] = in_reach[e + 18] | (offset_is[o + 8] & covered(window_covers, (e > o) ? e - o : o - e));
            end
        end
    end

    // Ownership of clusters inside a chip
    logic [20:2] reaches_edge;

    always_comb begin
        reaches_edge = '0;
        for (int h = 2; h <= 8; h++) begin
            for (int o = -8; o <= 7; o++) begin
                reaches_edge[h] = reaches_edge[h] | (offset_is[o + 8] & covered(window_covers, 11 - h - o));
            end
        end
        for (int h = 14; h <= 20; h++) begin
            for (int o = -8; o <= 7; o++) begin
                reaches_edge[h] = reaches_edge[h] | (offset_is[o + 8] & covered(window_covers, h + o - 11));
            end
        end
    end

    // Seeds with a correlation centre in reach
    logic [20:2] matched;

    always_comb begin
        for (int h = 2; h <= 20; h++) begin
            matched[h] = 1'b0;
            for (int x = 2; x <= 20; x++) begin
                matched[h] = matched[h] | (corr_centre[x] & in_reach[x - h + 18]);
            end
        end
    end

    // Owned and matched seed clusters
    // A centre of 8 or 14 is either a single strip inside a chip or a
    // three-strip cluster over the edge, told apart by the strip next to it.
    logic [14:8] edge_next;
    logic [20:2] side_next;

    always_comb begin
        for (int h = 8; h <= 14; h++) begin
            edge_next[h] = seed_centre[h] & matched[h];
        end
        edge_next[8] = edge_next[8] & seed_view[5];
        edge_next[14] = edge_next[14] & seed_view[6];

        side_next = '0;
        for (int h = 2; h <= 8; h++) begin
            side_next[h] = seed_centre[h] & matched[h] & reaches_edge[h];
        end
        side_next[8] = side_next[8] & ~seed_view[5];
        for (int h = 14; h <= 20; h++) begin
            side_next[h] = seed_centre[h] & matched[h] & reaches_edge[h];
        end
        side_next[14] = side_next[14] & ~seed_view[6];
    end

    // Offset shift of the correlation centres
    // Bit h + 5 of the shifted vector holds the correlation centre at h plus
    // the offset, so a seed at h finds its candidate at bend d in bit h + 5 + d.
    logic [47:0] corr_padded;
    logic [3:0]  shift;
    logic [32:0] aligned_next;

    assign corr_padded = {14'd0, corr_centre, 15'd0};
    assign shift = {~offset[3], offset[2:0]};
    assign aligned_next = 33'(corr_padded >> shift);

    // Cluster stage register
    logic [14:8] edge_hit;
    logic [20:2] side_hit;
    logic [32:0] corr_aligned;

    always_ff @(posedge cluster_clk) begin
        edge_hit <= edge_next;
        side_hit <= side_next;
        corr_aligned <= aligned_next;
    end

    // Bend to the nearest correlation centre
    // A marked seed has a centre inside the window, so the nearest one within
    // seven half-strips is always inside it too.
    logic [20:2][3:0] bend;

    for (genvar h = 2; h <= 20; h++) begin : g_search
        logic [7:0] below;
        logic [7:0] above;
        logic [7:0] hit;
        logic [7:0] nearest;
        logic       closer;

        always_comb begin
            for (int m = 0; m < 8; m++) begin
                below[m] = corr_aligned[h + 5 - m];
                above[m] = corr_aligned[h + 5 + m];
            end
            hit = below | above;

            closer = 1'b0;
            for (int m = 0; m < 8; m++) begin
                nearest[m] = hit[m] & ~closer;
                closer = closer | hit[m];
            end

            bend[h] = 4'd0;
            for (int m = 1; m < 8; m++) begin
                bend[h] = bend[h] | (nearest[m] ? (below[m] ? 4'(-m) : 4'(m)) : 4'd0);
            end
        end
    end

    // Ranks of the matched owned clusters
    // Positions 1 to 4 and 7 to 10 each hold at most two complete clusters,
    // so one bit of earlier matches per side is enough. Ranks are kept as
    // thermometers (bit k: at least k stubs go ahead) to stay free of adders.
    logic [20:2]      side_earlier;
    logic [20:2][3:0] ahead;
    logic [3:1]       lower_ahead;
    logic             edge_any;
    logic             lower_any;
    logic             lower_two;

    always_comb begin
        edge_any = |edge_hit;

        side_earlier = '0;
        for (int h = 3; h <= 8; h++) begin
            side_earlier[h] = side_earlier[h-1] | side_hit[h-1];
        end
        for (int h = 15; h <= 20; h++) begin
            side_earlier[h] = side_earlier[h-1] | side_hit[h-1];
        end

        lower_any = |side_hit[8:2];
        lower_two = |(side_hit[8:2] & side_earlier[8:2]);
        lower_ahead[1] = edge_any | lower_any;
        lower_ahead[2] = (edge_any & lower_any) | lower_two;
        lower_ahead[3] = edge_any & lower_two;

        ahead = '0;
        for (int h = 2; h <= 20; h++) begin
            ahead[h][0] = 1'b1;
        end
        for (int h = 2; h <= 8; h++) begin
            ahead[h][1] = edge_any | side_earlier[h];
            ahead[h][2] = edge_any & side_earlier[h];
        end
        for (int h = 14; h <= 20; h++) begin
            ahead[h][1] = lower_ahead[1] | side_earlier[h];
            ahead[h][2] = lower_ahead[2] | (lower_ahead[1] & side_earlier[h]);
            ahead[h][3] = lower_ahead[3] | (lower_ahead[2] & side_earlier[h]);
        end
    end

    // Output slots
    logic [BOUNDARY_STUBS-1:0][20:2] choose;
    logic [BOUNDARY_STUBS-1:0]       slot_valid;
    logic [BOUNDARY_STUBS-1:0]       slot_upper;
    logic [BOUNDARY_STUBS-1:0][7:0]  slot_address;
    logic [BOUNDARY_STUBS-1:0][3:0]  slot_bend;

    always_comb begin
        for (int i = 0; i < BOUNDARY_STUBS; i++) begin
            for (int h = 2; h <= 20; h++) begin
                choose[i][h] = side_hit[h] & ahead[h][i] & ~ahead[h][i + 1];
            end
            if (i == 0) begin
                choose[i][14:8] = choose[i][14:8] | edge_hit;
            end

            slot_valid[i] = |choose[i];
            slot_upper[i] = |choose[i][20:12];
            slot_address[i] = 8'd0;
            slot_bend[i] = 4'd0;
            for (int h = 2; h <= 20; h++) begin
                slot_address[i] = slot_address[i] | ({8{choose[i][h]}} & ((h <= 11) ? 8'(h + 242) : 8'(h - 12)));
                slot_bend[i] = slot_bend[i] | ({4{choose[i][h]}} & bend[h]);
            end
        end
    end

    // Search stage register
    always_ff @(posedge search_clk) begin
        stub_valid <= slot_valid;
        stub_upper <= slot_upper;
        stub_address <= slot_address;
        stub_bend <= slot_bend;
    end

endmodule
