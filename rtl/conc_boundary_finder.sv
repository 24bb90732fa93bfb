// Boundary finder for chips b and b+1. The first stage turns the twelve edge
// positions of each layer into one-hot cluster centres, marks each owned seed
// cluster that has a correlation centre in its window, and shifts the
// correlation centres by the offset. The second stage takes the bend to the
// nearest correlation centre of every marked seed and packs the marked seeds
// into the output slots by rank, the seed across the edge first and then the
// others by rising centre.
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
    output logic [BOUNDARY_STUBS-1:0][3:0] stub_bend,
    output logic                           seed_across,
    output logic                           lower_part,
    output logic [1:0]                     lower_start,
    output logic                           upper_part,
    output logic [1:0]                     upper_end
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
    // A seed is owned when its window reaches the other chip, whose nearest
    // centre is 12 (10 from chip b+1), or, with a correlation run across the
    // edge, the centre of the part of it that its own chip can see, from 8
    // (positions 3 to 5) on chip b and up to 14 (positions 6 to 8) on chip b+1.
    logic        corr_cross;
    logic [20:2] reaches_other;
    logic [20:2] reaches_part;
    logic [20:2] reaches_edge;

    assign corr_cross = corr_view[5] & corr_view[6];

    always_comb begin
        reaches_other = '0;
        reaches_part = '0;
        for (int h = 2; h <= 10; h++) begin
            for (int o = -8; o <= 7; o++) begin
                reaches_other[h] = reaches_other[h] | (offset_is[o + 8] & covered(window_covers, 12 - h - o));
                reaches_part[h] = reaches_part[h] | (offset_is[o + 8] & covered(window_covers, 8 - h - o));
            end
        end
        for (int h = 12; h <= 20; h++) begin
            for (int o = -8; o <= 7; o++) begin
                reaches_other[h] = reaches_other[h] | (offset_is[o + 8] & covered(window_covers, h + o - 10));
                reaches_part[h] = reaches_part[h] | (offset_is[o + 8] & covered(window_covers, h + o - 14));
            end
        end
        reaches_edge = reaches_other | (reaches_part & {19{corr_cross}});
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
    // Only a seed across the edge covers positions 5 and 6 together, and its
    // centre is 10, 11 or 12. A centre of 10 or 12 without that is a single
    // strip at the edge, which its chip sees whole.
    logic        seed_cross;
    logic [12:10] edge_next;
    logic [20:2]  side_next;

    assign seed_cross = seed_view[5] & seed_view[6];

    always_comb begin
        for (int h = 10; h <= 12; h++) begin
            edge_next[h] = seed_centre[h] & matched[h] & seed_cross;
        end

        side_next = '0;
        for (int h = 2; h <= 10; h++) begin
            side_next[h] = seed_centre[h] & matched[h] & reaches_edge[h];
        end
        for (int h = 12; h <= 20; h++) begin
            side_next[h] = seed_centre[h] & matched[h] & reaches_edge[h];
        end
        side_next[10] = side_next[10] & ~seed_cross;
        side_next[12] = side_next[12] & ~seed_cross;
    end

    // Runs across the edge
    // The duplicate filter drops the chip stubs that these runs cut. A
    // correlation run across the edge has on chip b the part from strip
    // 124 + lower_start to 126 and on chip b+1 the part from strip 0 to
    // upper_end, each a cluster to its chip only up to three strips wide.
    logic       lower_part_next;
    logic [1:0] lower_start_next;
    logic       upper_part_next;
    logic [1:0] upper_end_next;

    always_comb begin
        lower_part_next = corr_cross;
        if (!corr_view[4]) begin
            lower_start_next = 2'd2;
        end else if (!corr_view[3]) begin
            lower_start_next = 2'd1;
        end else begin
            lower_start_next = 2'd0;
            lower_part_next = corr_cross & ~corr_view[2];
        end

        upper_part_next = corr_cross;
        if (!corr_view[7]) begin
            upper_end_next = 2'd0;
        end else if (!corr_view[8]) begin
            upper_end_next = 2'd1;
        end else begin
            upper_end_next = 2'd2;
            upper_part_next = corr_cross & ~corr_view[9];
        end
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
    logic [12:10] edge_hit;
    logic [20:2]  side_hit;
    logic [32:0]  corr_aligned;

    always_ff @(posedge cluster_clk) begin
        edge_hit <= edge_next;
        side_hit <= side_next;
        corr_aligned <= aligned_next;
        seed_across <= seed_cross;
        lower_part <= lower_part_next;
        lower_start <= lower_start_next;
        upper_part <= upper_part_next;
        upper_end <= upper_end_next;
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
    // Ranks are thermometers (bit k: at least k stubs go ahead), the seed
    // across the edge first and then the side seeds by rising centre. Centres
    // of two complete clusters lie at least four apart, so a seed at h has its
    // earlier side seeds at h-4 or below, and each side holds at most three.
    function automatic logic [3:0] thermometer_sum(input logic [3:0] a, input logic [3:0] b);
        logic [3:0] sum;
        for (int k = 0; k < 4; k++) begin
            sum[k] = 1'b0;
            for (int i = 0; i <= k; i++) begin
                sum[k] = sum[k] | (a[i] & b[k - i]);
            end
        end
        return sum;
    endfunction

    logic             edge_any;
    logic [3:0]       edge_count;
    logic [3:0]       lower_count;
    logic [20:2][3:0] ahead;

    assign edge_any = |edge_hit;
    assign edge_count = {2'b00, edge_any, 1'b1};

    always_comb begin
        logic earlier;

        lower_count[0] = 1'b1;
        lower_count[1] = |side_hit[10:2];
        lower_count[2] = 1'b0;
        for (int h = 6; h <= 10; h++) begin
            earlier = 1'b0;
            for (int e = 2; e <= h - 4; e++) begin
                earlier = earlier | side_hit[e];
            end
            lower_count[2] = lower_count[2] | (side_hit[h] & earlier);
        end
        lower_count[3] = side_hit[2] & side_hit[6] & side_hit[10];

        ahead = '0;
        for (int h = 2; h <= 10; h++) begin
            earlier = 1'b0;
            for (int e = 2; e <= h - 4; e++) begin
                earlier = earlier | side_hit[e];
            end
            ahead[h] = thermometer_sum(edge_count, {1'b0, (h == 10) && side_hit[2] && side_hit[6], earlier, 1'b1});
        end
        for (int h = 12; h <= 20; h++) begin
            earlier = 1'b0;
            for (int e = 12; e <= h - 4; e++) begin
                earlier = earlier | side_hit[e];
            end
            ahead[h] = thermometer_sum(thermometer_sum(edge_count, lower_count),
                                       {1'b0, (h == 20) && side_hit[12] && side_hit[16], earlier, 1'b1});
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
                choose[i][12:10] = choose[i][12:10] | edge_hit;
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
