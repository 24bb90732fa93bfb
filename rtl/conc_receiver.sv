// Stream receiver of one chip
// Beats are registered at the pins and paired into a word: the first valid beat
// after an idle cycle is the low half and the next one completes the word. A run
// of one beat, or of three or more, raises one framing error when the run ends.
// No beat is taken while the SRAMs are cleared after a reset, and a disabled
// chip's words and framing errors are dropped at the output.
module conc_receiver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        clearing,
    input  logic        enable,
    input  logic        stream_valid,
    input  logic [31:0] stream_data,
    output logic        word_valid,
    output logic [63:0] word,
    output logic        framing_error
);

    typedef enum logic [2:0] {
        IDLE,
        ONE_BEAT,
        TWO_BEATS,
        LONG_RUN,
        BLOCKED
    } run_state_t;

    logic        pin_idle;
    logic [31:0] pin_low;
    logic [31:0] pin_high;
    run_state_t  run_state;
    logic        low_load;
    logic        high_load;
    logic        word_load;
    logic        low_clk;
    logic        high_clk;
    logic        word_clk;

    // Pin registers
    // The pin keeps the inverse of valid, so its reset value reads as a beat and
    // the receiver stays blocked until valid has been seen low once. The clear
    // holds the pin at that value, so valid counts only from the edge after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_idle <= 1'b0;
        end else begin
            pin_idle <= !stream_valid && !clearing;
        end
    end

    // Each half of a word has pin registers of its own, so that each loads
    // once a word. A valid beat after an idle edge is a first beat, and one
    // after a first beat is a second beat. Other beats are not kept.
    assign low_load = stream_valid && pin_idle;
    assign high_load = stream_valid && !pin_idle && (run_state == IDLE);

    conc_clock_gate u_pin_low_gate (
        .clk       (clk),
        .enable    (low_load),
        .scan_en   (scan_en),
        .gated_clk (low_clk)
    );

    always_ff @(posedge low_clk) begin
        pin_low <= stream_data;
    end

    conc_clock_gate u_pin_high_gate (
        .clk       (clk),
        .enable    (high_load),
        .scan_en   (scan_en),
        .gated_clk (high_clk)
    );

    always_ff @(posedge high_clk) begin
        pin_high <= stream_data;
    end

    // Run tracking
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_state <= BLOCKED;
        end else if (pin_idle) begin
            run_state <= IDLE;
        end else begin
            case (run_state)
                IDLE:      run_state <= ONE_BEAT;
                ONE_BEAT:  run_state <= TWO_BEATS;
                TWO_BEATS: run_state <= LONG_RUN;
                default:   run_state <= run_state;
            endcase
        end
    end

    assign word_load = !pin_idle && (run_state == ONE_BEAT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid    <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            word_valid    <= word_load && enable;
            framing_error <= pin_idle && enable && ((run_state == ONE_BEAT) || (run_state == LONG_RUN));
        end
    end

    // Word assembly
    conc_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (word_load),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word <= {pin_high, pin_low};
    end

    // A word takes the first two beats of its run, sampled at the two edges
    // before its own.
    assert property (@(posedge clk) disable iff (!rst_n) word_load |-> pin_high == $past(stream_data) && pin_low == $past(stream_data, 2));

endmodule
