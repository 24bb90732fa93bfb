// Stub pipeline from the read registers to the frame output. The seven
// boundary finders and the chip stub decode start at the same edge, the
// duplicate filter marks the surviving stubs, and four group selectors and a
// final selector pick the four stubs of the frame. Stage valid flags and the
// bunch marker run beside the gated data banks on the free-running clock.
module conc_stub_pipe #(
    parameter int BOUNDARY_STUBS = 2
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 read_valid,
    input  logic [11:0]          read_count,
    input  logic [7:0]           chip_used,
    input  logic [7:0][63:0]     read_words,
    input  logic [2:0]           window,
    input  logic [3:0]           bend_threshold,
    input  logic [6:0][3:0]      offsets,
    input  logic                 reply_valid,
    input  logic [63:0]          reply_frame,
    output logic                 reply_taken,
    output logic                 frame_valid,
    output logic [63:0]          frame_data,
    output logic                 overflow_valid,
    output logic [5:0]           overflow_amount
);

    // Stage flags
    logic cluster_valid;
    logic search_valid;
    logic filter_valid;
    logic group_valid;
    logic transit_valid;
    logic final_valid;
    logic cluster_marker;
    logic search_marker;
    logic filter_marker;
    logic group_marker;
    logic transit_marker;
    logic final_marker;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cluster_valid <= 1'b0;
            search_valid <= 1'b0;
            filter_valid <= 1'b0;
            group_valid <= 1'b0;
            transit_valid <= 1'b0;
            final_valid <= 1'b0;
            cluster_marker <= 1'b0;
            search_marker <= 1'b0;
            filter_marker <= 1'b0;
            group_marker <= 1'b0;
            transit_marker <= 1'b0;
            final_marker <= 1'b0;
        end else begin
            cluster_valid <= read_valid;
            search_valid <= cluster_valid;
            filter_valid <= search_valid;
            group_valid <= filter_valid;
            transit_valid <= group_valid;
            final_valid <= transit_valid;
            cluster_marker <= (read_count[3:0] == 4'd0);
            search_marker <= cluster_marker;
            filter_marker <= search_marker;
            group_marker <= filter_marker;
            transit_marker <= group_marker;
            final_marker <= transit_marker;
        end
    end

    // Stored count check
    logic [7:0] word_used;

    for (genvar k = 0; k < 8; k++) begin : g_used
        assign word_used[k] = chip_used[k] & (read_words[k][63:60] == read_count[11:8]);
    end

    // Chip stubs and duplicate filter
    logic [7:0][35:0]               word_stubs;
    logic [6:0]                     seed_across;
    logic [6:0]                     lower_part;
    logic [6:0][1:0]                lower_start;
    logic [6:0]                     upper_part;
    logic [6:0][1:0]                upper_end;
    logic [7:0][2:0]                chip_stub_valid;
    logic [7:0][2:0]                chip_stub_class;
    logic [7:0][2:0][7:0]           chip_stub_address;
    logic [7:0][2:0][3:0]           chip_stub_bend;
    logic [6:0][BOUNDARY_STUBS-1:0] boundary_class;
    logic [6:0][BOUNDARY_STUBS-1:0] boundary_kept;
    logic [6:0][BOUNDARY_STUBS-1:0] finder_valid;

    for (genvar k = 0; k < 8; k++) begin : g_word
        assign word_stubs[k] = read_words[k][35:0];
    end

    // Boundary finders
    logic [6:0][BOUNDARY_STUBS-1:0]      boundary_valid;
    logic [6:0][BOUNDARY_STUBS-1:0]      boundary_upper;
    logic [6:0][BOUNDARY_STUBS-1:0][7:0] boundary_address;
    logic [6:0][BOUNDARY_STUBS-1:0][3:0] boundary_bend;

    for (genvar b = 0; b < 7; b++) begin : g_finder
        conc_boundary_finder #(
            .BOUNDARY_STUBS (BOUNDARY_STUBS)
        ) u_finder (
            .clk           (clk),
            .scan_en       (scan_en),
            .read_valid    (read_valid),
            .cluster_valid (cluster_valid),
            .lower_seed    (read_words[b][47:42] & {6{word_used[b]}}),
            .lower_corr    (read_words[b][59:54] & {6{word_used[b]}}),
            .upper_seed    (read_words[b+1][41:36] & {6{word_used[b+1]}}),
            .upper_corr    (read_words[b+1][53:48] & {6{word_used[b+1]}}),
            .window        (window),
            .offset        (offsets[b]),
            .stub_valid    (boundary_valid[b]),
            .stub_upper    (boundary_upper[b]),
            .stub_address  (boundary_address[b]),
            .stub_bend     (boundary_bend[b]),
            .seed_across   (seed_across[b]),
            .lower_part    (lower_part[b]),
            .lower_start   (lower_start[b]),
            .upper_part    (upper_part[b]),
            .upper_end     (upper_end[b])
        );
    end

    conc_duplicate_filter #(
        .BOUNDARY_STUBS (BOUNDARY_STUBS)
    ) u_filter (
        .clk               (clk),
        .scan_en           (scan_en),
        .read_valid        (read_valid),
        .search_valid      (search_valid),
        .word_used         (word_used),
        .word_stubs        (word_stubs),
        .seed_across       (seed_across),
        .lower_part        (lower_part),
        .lower_start       (lower_start),
        .upper_part        (upper_part),
        .upper_end         (upper_end),
        .offsets           (offsets),
        .bend_threshold    (bend_threshold),
        .boundary_valid    (boundary_valid),
        .boundary_upper    (boundary_upper),
        .boundary_address  (boundary_address),
        .boundary_bend     (boundary_bend),
        .chip_stub_valid   (chip_stub_valid),
        .chip_stub_class   (chip_stub_class),
        .chip_stub_address (chip_stub_address),
        .chip_stub_bend    (chip_stub_bend),
        .boundary_class    (boundary_class),
        .boundary_kept     (boundary_kept)
    );

    assign finder_valid = boundary_valid & boundary_kept;

    // Group selection
    // The finder stubs come straight from the finder banks, which hold them
    // until the group stage because reads are at least three cycles apart.
    localparam int SLOT_BITS = $clog2(6 + BOUNDARY_STUBS);

    logic [3:0][3:0]                pick_valid;
    logic [3:0][3:0][SLOT_BITS+3:0] pick_key;
    logic [3:0][3:0][7:0]           pick_address;
    logic [3:0][3:0][3:0]           pick_bend;
    logic [3:0][3:0]                survivors;

    for (genvar g = 0; g < 3; g++) begin : g_group
        conc_group_select #(
            .BOUNDARY_STUBS (BOUNDARY_STUBS),
            .GROUP          (g),
            .FINDERS        (2),
            .SLOT_BITS      (SLOT_BITS)
        ) u_group (
            .clk            (clk),
            .scan_en        (scan_en),
            .filter_valid   (filter_valid),
            .chip_valid     (chip_stub_valid[2*g+1:2*g]),
            .chip_class     (chip_stub_class[2*g+1:2*g]),
            .chip_address   (chip_stub_address[2*g+1:2*g]),
            .chip_bend      (chip_stub_bend[2*g+1:2*g]),
            .finder_valid   (finder_valid[2*g+1:2*g]),
            .finder_class   (boundary_class[2*g+1:2*g]),
            .finder_upper   (boundary_upper[2*g+1:2*g]),
            .finder_address (boundary_address[2*g+1:2*g]),
            .finder_bend    (boundary_bend[2*g+1:2*g]),
            .pick_valid     (pick_valid[g]),
            .pick_key       (pick_key[g]),
            .pick_address   (pick_address[g]),
            .pick_bend      (pick_bend[g]),
            .survivors      (survivors[g])
        );
    end

    conc_group_select #(
        .BOUNDARY_STUBS (BOUNDARY_STUBS),
        .GROUP          (3),
        .FINDERS        (1),
        .SLOT_BITS      (SLOT_BITS)
    ) u_last_group (
        .clk            (clk),
        .scan_en        (scan_en),
        .filter_valid   (filter_valid),
        .chip_valid     (chip_stub_valid[7:6]),
        .chip_class     (chip_stub_class[7:6]),
        .chip_address   (chip_stub_address[7:6]),
        .chip_bend      (chip_stub_bend[7:6]),
        .finder_valid   (finder_valid[6]),
        .finder_class   (boundary_class[6]),
        .finder_upper   (boundary_upper[6]),
        .finder_address (boundary_address[6]),
        .finder_bend    (boundary_bend[6]),
        .pick_valid     (pick_valid[3]),
        .pick_key       (pick_key[3]),
        .pick_address   (pick_address[3]),
        .pick_bend      (pick_bend[3]),
        .survivors      (survivors[3])
    );

    // Final selection
    logic [3:0][14:0] stub;
    logic [2:0]       stub_count;

    conc_final_select #(
        .SLOT_BITS (SLOT_BITS)
    ) u_final (
        .clk             (clk),
        .scan_en         (scan_en),
        .group_valid     (group_valid),
        .transit_valid   (transit_valid),
        .pick_valid      (pick_valid),
        .pick_key        (pick_key),
        .pick_address    (pick_address),
        .pick_bend       (pick_bend),
        .survivors       (survivors),
        .stub            (stub),
        .stub_count      (stub_count),
        .overflow_amount (overflow_amount)
    );

    assign overflow_valid = final_valid;

    // Frame output
    conc_frame_output u_output (
        .clk         (clk),
        .rst_n       (rst_n),
        .stub_valid  (final_valid),
        .marker      (final_marker),
        .stub_count  (stub_count),
        .stub        (stub),
        .reply_valid (reply_valid),
        .reply_frame (reply_frame),
        .reply_taken (reply_taken),
        .frame_valid (frame_valid),
        .frame_data  (frame_data)
    );

endmodule
