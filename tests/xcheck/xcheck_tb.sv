`timescale 1ns/1ps

// Four-state check of the outputs after each reset
module xcheck_tb;

  localparam real PERIOD_NS = 7.2727;
  localparam real BX_PERIOD_NS = 25.0;
  localparam int CHIPS = 8;
  localparam int CLEAR_EDGES = 258;

  logic              clk = 1'b0;
  logic              bx_clk = 1'b0;
  logic              rst_n = 1'bx;
  logic              bx_rst_n = 1'bx;
  logic [CHIPS-1:0]  stream_valid = 'x;
  logic [31:0]       stream_data [CHIPS];
  logic [7:0]        downlink_data = 'x;
  logic              frame_valid;
  logic [63:0]       frame_data;
  logic [8:0]        scan_out;

  conc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream0_valid (stream_valid[0]),
    .stream1_valid (stream_valid[1]),
    .stream2_valid (stream_valid[2]),
    .stream3_valid (stream_valid[3]),
    .stream4_valid (stream_valid[4]),
    .stream5_valid (stream_valid[5]),
    .stream6_valid (stream_valid[6]),
    .stream7_valid (stream_valid[7]),
    .stream0_data  (stream_data[0]),
    .stream1_data  (stream_data[1]),
    .stream2_data  (stream_data[2]),
    .stream3_data  (stream_data[3]),
    .stream4_data  (stream_data[4]),
    .stream5_data  (stream_data[5]),
    .stream6_data  (stream_data[6]),
    .stream7_data  (stream_data[7]),
    .bx_clk        (bx_clk),
    .bx_rst_n      (bx_rst_n),
    .downlink_data (downlink_data),
    .frame_valid   (frame_valid),
    .frame_data    (frame_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(BX_PERIOD_NS / 2.0) bx_clk = ~bx_clk;
  end

  // Edge counts
  int edge_count = 0;
  int bx_edge_count = 0;

  always @(posedge clk)
    edge_count++;

  always @(posedge bx_clk)
    bx_edge_count++;

  // Streams
  // Unknown until the edge at which the receivers first look at valid, low at
  // that edge, then one word per chip every three cycles, all on one bunch.
  localparam int NEVER = 1 << 30;

  int stream_known_edge = NEVER;
  int stream_start_edge = NEVER;
  int bunch = 0;
  int beat = 0;

  function automatic logic [63:0] chip_word(int chip, int number);
    logic [7:0] address;
    address = 8'(2 * ((number * 5 + chip * 11) % 126));
    return {4'(number), 6'd0, 6'd0, 6'd0, 6'd0, 12'h0FF, 12'h0FF, 4'(chip % 3), address};
  endfunction

  always @(negedge clk) begin
    int sample_edge;
    logic [63:0] word;
    sample_edge = edge_count + 1;
    for (int k = 0; k < CHIPS; k++) begin
      word = chip_word(k, bunch);
      if (sample_edge < stream_known_edge) begin
        stream_valid[k] = 1'bx;
        stream_data[k] = 'x;
      end else if (sample_edge < stream_start_edge || beat == 2) begin
        stream_valid[k] = 1'b0;
        stream_data[k] = 'x;
      end else begin
        stream_valid[k] = 1'b1;
        stream_data[k] = beat == 0 ? word[31:0] : word[63:32];
      end
    end
    if (sample_edge >= stream_start_edge) begin
      beat = (beat + 1) % 3;
      if (beat == 0)
        bunch++;
    end
  end

  // Downlink
  int downlink_known_edge = NEVER;
  bit [7:0] byte_queue [$];

  always @(negedge bx_clk)
    if (bx_edge_count + 1 < downlink_known_edge)
      downlink_data = 'x;
    else if (byte_queue.size() > 0)
      downlink_data = byte_queue.pop_front();
    else
      downlink_data = 8'h00;

  task automatic send_packets();
    byte_queue.push_back(8'h80);
    byte_queue.push_back(8'hC4);
    byte_queue.push_back(8'h40);
    byte_queue.push_back(8'h43);
    byte_queue.push_back(8'h84);
    byte_queue.push_back(8'h91);
  endtask

  // Output check
  bit checking = 0;
  int unknown_cycles = 0;
  int stub_frames = 0;
  int reply_frames = 0;

  // In a netlist with scan_en low, a chain's last flip-flop holds functional
  // data, and a data register without reset stays unknown until first
  // written, so +skip_scan_out leaves the scan outputs out there.
  bit skip_scan_out;
  initial skip_scan_out = $test$plusargs("skip_scan_out");

  always @(negedge clk)
    if (checking) begin
      if ($isunknown({frame_valid, frame_data}) || (!skip_scan_out && $isunknown(scan_out))) begin
        if (unknown_cycles < 10)
          $display("XCHECK FAIL: at %0.1f ns frame_valid %b frame_data %h scan_out %b",
                   $realtime, frame_valid, frame_data, scan_out);
        unknown_cycles++;
      end else if (frame_valid) begin
        if (frame_data[63:60] == 4'hF)
          reply_frames++;
        else
          stub_frames++;
      end
    end

  // Resets
  // Inputs of a port stay unknown while its logic may still ignore them: the
  // streams up to edge E258 and the downlink up to edge B2.
  task automatic assert_core_reset();
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    stream_known_edge = NEVER;
    stream_start_edge = NEVER;
    downlink_known_edge = NEVER;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    stream_known_edge = edge_count + 1 + CLEAR_EDGES;
    stream_start_edge = stream_known_edge + 1;
    beat = 0;
    downlink_known_edge = bx_edge_count + 3;
  endtask

  task automatic assert_bunch_reset();
    @(negedge bx_clk);
    #2;
    bx_rst_n = 1'b0;
    downlink_known_edge = NEVER;
  endtask

  task automatic release_bunch_reset();
    @(negedge bx_clk);
    #1;
    bx_rst_n = 1'b1;
    downlink_known_edge = bx_edge_count + 3;
  endtask

  task automatic expect_activity(string phase);
    if (stub_frames < 20 || reply_frames < 3) begin
      $display("XCHECK FAIL: after %s only %0d stub frames and %0d replies", phase, stub_frames, reply_frames);
      unknown_cycles++;
    end
    $display("after %s: %0d stub frames, %0d replies, %0d unknown cycles so far",
             phase, stub_frames, reply_frames, unknown_cycles);
    stub_frames = 0;
    reply_frames = 0;
  endtask

  initial begin
    foreach (stream_data[k])
      stream_data[k] = 'x;

    // Power-up, core reset alone
    // The design's assertions are disabled only by a known reset, so they are
    // held off while the reset pins are still unknown.
    $assertoff(0, dut);
    repeat (4) @(negedge clk);
    bx_rst_n = 1'b1;
    assert_core_reset();
    $asserton(0, dut);
    @(posedge clk);
    @(negedge clk);
    checking = 1;
    repeat (6) @(negedge clk);
    release_core_reset();
    send_packets();
    repeat (400) @(negedge clk);
    send_packets();
    repeat (100) @(negedge clk);
    expect_activity("the first core reset");

    // Bunch reset alone, in a write packet and in traffic
    byte_queue.push_back(8'hC5);
    byte_queue.push_back(8'h40);
    wait (byte_queue.size() == 0);
    assert_bunch_reset();
    repeat (3) @(negedge bx_clk);
    release_bunch_reset();
    send_packets();
    repeat (500) @(negedge clk);
    expect_activity("the bunch reset");

    // Core reset in traffic
    assert_core_reset();
    repeat (5) @(negedge clk);
    release_core_reset();
    send_packets();
    repeat (500) @(negedge clk);
    expect_activity("the second core reset");

    if (unknown_cycles == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d cycles with unknown outputs or too little activity", unknown_cycles);
      $error("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #30us;
    $display("XCHECK FAIL: watchdog");
    $error("XCHECK FAIL");
    $finish;
  end

endmodule
