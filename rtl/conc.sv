// Thrapston-CONC boundary stub concentrator
module conc #(
    parameter int BOUNDARY_STUBS = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        stream0_valid,
    input  logic        stream1_valid,
    input  logic        stream2_valid,
    input  logic        stream3_valid,
    input  logic        stream4_valid,
    input  logic        stream5_valid,
    input  logic        stream6_valid,
    input  logic        stream7_valid,
    input  logic [31:0] stream0_data,
    input  logic [31:0] stream1_data,
    input  logic [31:0] stream2_data,
    input  logic [31:0] stream3_data,
    input  logic [31:0] stream4_data,
    input  logic [31:0] stream5_data,
    input  logic [31:0] stream6_data,
    input  logic [31:0] stream7_data,
    input  logic        bx_clk,
    input  logic        bx_rst_n,
    input  logic [7:0]  downlink_data,
    output logic        frame_valid,
    output logic [63:0] frame_data,
    input  logic        scan_en,
    input  logic        test_mode,
    // Scan chains are stitched in layout, so scan_in has no load here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]  scan_out
);

    logic             core_rst_n;

    logic [7:0]       stream_valid;
    logic [7:0][31:0] stream_data;

    logic [7:0]       word_valid;
    logic [7:0][63:0] word;
    logic [7:0][3:0]  word_tag;
    logic [7:0]       framing_error;

    logic [7:0]       store;
    logic [7:0][11:0] store_count;
    logic [7:0]       store_epoch;
    logic [7:0][11:0] written_count;
    logic [7:0]       written_epoch;
    logic             read_turn;
    logic             read_request;
    logic [7:0]       read_address;
    logic             clear_write;
    logic             clearing;

    logic             read_valid;
    logic [11:0]      read_count;
    logic [7:0]       chip_used;
    logic [7:0][63:0] read_words;

    logic [7:0]       chip_enable;
    logic [7:0]       chip_enable_next;
    logic [7:0]       read_depth;
    logic [2:0]       window;
    logic [3:0]       bend_threshold;
    logic [6:0][3:0]  offsets;
    logic             resync;
    logic [7:0]       error_inc;
    logic [7:0]       late_inc;
    logic [7:0]       lost_flags;
    logic             overflow_valid;
    logic [5:0]       overflow_amount;
    logic             reply_valid;
    logic [63:0]      reply_frame;
    logic             reply_taken;

    // Core reset
    conc_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n)
    );

    // Stream ports
    assign stream_valid = {stream7_valid, stream6_valid, stream5_valid, stream4_valid,
                           stream3_valid, stream2_valid, stream1_valid, stream0_valid};
    assign stream_data = {stream7_data, stream6_data, stream5_data, stream4_data,
                          stream3_data, stream2_data, stream1_data, stream0_data};

    // Receivers and memories, one per chip
    for (genvar k = 0; k < 8; k++) begin : g_chip
        conc_receiver u_receiver (
            .clk           (clk),
            .rst_n         (core_rst_n),
            .scan_en       (scan_en),
            .clearing      (clearing),
            .enable        (chip_enable[k]),
            .stream_valid  (stream_valid[k]),
            .stream_data   (stream_data[k]),
            .word_valid    (word_valid[k]),
            .word          (word[k]),
            .framing_error (framing_error[k])
        );

        assign word_tag[k] = word[k][63:60];

        conc_sram_port u_port (
            .clk           (clk),
            .rst_n         (core_rst_n),
            .scan_en       (scan_en),
            .read_turn     (read_turn),
            .read_request  (read_request),
            .read_address  (read_address),
            .clear_write   (clear_write),
            .clearing      (clearing),
            .store         (store[k]),
            .store_count   (store_count[k]),
            .store_epoch   (store_epoch[k]),
            .word          (word[k][59:0]),
            .written_count (written_count[k]),
            .written_epoch (written_epoch[k]),
            .read_word     (read_words[k])
        );
    end

    // Alignment and read scheduling
    conc_align u_align (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .word_valid    (word_valid),
        .word_tag      (word_tag),
        .framing_error (framing_error),
        .written_count (written_count),
        .written_epoch (written_epoch),
        .chip_enable   (chip_enable),
        .chip_enable_next (chip_enable_next),
        .read_depth    (read_depth),
        .resync        (resync),
        .store         (store),
        .store_count   (store_count),
        .store_epoch   (store_epoch),
        .read_turn     (read_turn),
        .read_request  (read_request),
        .read_address  (read_address),
        .clear_write   (clear_write),
        .clearing      (clearing),
        .read_valid    (read_valid),
        .read_count    (read_count),
        .chip_used     (chip_used),
        .error_inc     (error_inc),
        .late_inc      (late_inc),
        .lost_flags    (lost_flags)
    );

    // Stub pipeline
    conc_stub_pipe #(
        .BOUNDARY_STUBS (BOUNDARY_STUBS)
    ) u_stub_pipe (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .read_valid      (read_valid),
        .read_count      (read_count),
        .chip_used       (chip_used),
        .read_words      (read_words),
        .window          (window),
        .bend_threshold  (bend_threshold),
        .offsets         (offsets),
        .reply_valid     (reply_valid),
        .reply_frame     (reply_frame),
        .reply_taken     (reply_taken),
        .frame_valid     (frame_valid),
        .frame_data      (frame_data),
        .overflow_valid  (overflow_valid),
        .overflow_amount (overflow_amount)
    );

    // Downlink and configuration
    conc_control u_control (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .rst_n           (rst_n),
        .bx_clk          (bx_clk),
        .bx_rst_n        (bx_rst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .downlink_data   (downlink_data),
        .chip_enable     (chip_enable),
        .chip_enable_next (chip_enable_next),
        .read_depth      (read_depth),
        .window          (window),
        .bend_threshold  (bend_threshold),
        .offsets         (offsets),
        .resync          (resync),
        .error_inc       (error_inc),
        .late_inc        (late_inc),
        .lost_flags      (lost_flags),
        .overflow_valid  (overflow_valid),
        .overflow_amount (overflow_amount),
        .reply_valid     (reply_valid),
        .reply_frame     (reply_frame),
        .reply_taken     (reply_taken)
    );

    assign scan_out = '0;

endmodule
