`timescale 1ns/1ps

module conc_tb;

  import conc_model::*;
  import conc_strips::*;
  import conc_check::*;

  // Must follow the design's default, since the bench never overrides it
  localparam int BOUNDARY_STUBS = 2;

  real period_ns = 7.2727;
  real bx_period_ns = 25.0;
  string test_name = "workload";
  int seed = 1;
  int watchdog_cycles = 20000;

  bit clk = 0;
  bit bx_clk = 0;
  logic rst_n = 1'b0;
  logic bx_rst_n = 1'b0;

  logic        stream_valid [CHIPS];
  logic [31:0] stream_data [CHIPS];
  int          stream_bunch [CHIPS];
  bit          stream_tag_ok [CHIPS];
  logic [7:0]  downlink_data = 8'h00;
  logic        test_mode = 1'b0;
  logic        frame_valid;
  logic [63:0] frame_data;
  logic [8:0]  scan_out;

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
    .test_mode     (test_mode),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  conc_traffic traffic;
  conc_scoreboard board;
  int cycle = 0;
  int bx_cycle = 0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(bx_period_ns / 2.0) bx_clk = ~bx_clk;
  end

  // Sampling edges
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (board != null)
      board.clock_edge(cycle, $realtime, rst_n, stream_valid, stream_data, stream_bunch, stream_tag_ok);
  end

  always @(posedge bx_clk) begin
    bx_cycle = bx_cycle + 1;
    if (board != null)
      board.bunch_edge(bx_cycle, $realtime, cycle, rst_n, bx_rst_n, downlink_data);
  end

  // Drive and output checks, away from the sampling edges
  always @(negedge clk) begin
    beat_t beat;
    if (traffic != null)
      for (int k = 0; k < CHIPS; k++) begin
        beat = traffic.next_beat(k);
        stream_valid[k] = beat.valid;
        stream_data[k] = beat.valid ? beat.data : traffic.idle_data();
        stream_bunch[k] = beat.bunch;
        stream_tag_ok[k] = beat.tag_ok;
      end
    if (board != null)
      board.check_outputs(frame_valid, frame_data, $realtime);
  end

  always @(negedge bx_clk)
    if (traffic != null)
      downlink_data = traffic.next_byte(bx_cycle);

  // ------------------------------------------------------------------
  // Stimulus helpers

  task automatic wait_cycles(int count);
    int target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  task automatic wait_bx_cycles(int count);
    int target;
    target = bx_cycle + count;
    wait (bx_cycle >= target);
  endtask

  task automatic run_slots(int count);
    for (int s = 0; s < count; s++) begin
      traffic.push_slots();
      while (traffic.longest_queue() > traffic.slot_cycles)
        @(posedge clk);
    end
  endtask

  // Reads run one every three cycles, so a backlog can outlast the last word
  task automatic stop_chips();
    traffic.set_running(0);
    while (traffic.longest_queue() > 0)
      @(posedge clk);
    wait_cycles(2 * WRITE_LATEST + 20);
    while (cycle - board.last_stub_cycle < 30)
      @(posedge clk);
    board.check_drained();
  endtask

  task automatic resume_chips();
    traffic.set_running(1);
  endtask

  task automatic wait_bytes_sent();
    while (traffic.byte_queue.size() > 0)
      @(posedge bx_clk);
  endtask

  task automatic wait_downlink();
    wait_bytes_sent();
    wait_bx_cycles(2);
    while (board.replies.size() > 0)
      @(posedge clk);
    wait_cycles(2 * WRITE_LATEST + 16);
    while (board.deferred.size() > 0)
      @(posedge clk);
  endtask

  task automatic configure(int address, bit [7:0] value);
    traffic.send_write(address, value);
    wait_downlink();
  endtask

  task automatic read_registers(int first, int last);
    for (int a = first; a <= last; a++)
      traffic.send_read(a);
    wait_downlink();
  endtask

  task automatic read_counters();
    traffic.send_read(REG_OVERFLOW);
    traffic.send_read(REG_LOST_FLAGS);
    traffic.send_read(REG_PACKET_ERRORS);
    for (int k = 0; k < CHIPS; k++) begin
      traffic.send_read(REG_ERROR_COUNT + k);
      traffic.send_read(REG_LATE_COUNT + k);
    end
    wait_downlink();
  endtask

  task automatic after_edge(real fraction);
    int start;
    start = cycle;
    wait (cycle > start);
    #(fraction * period_ns);
  endtask

  task automatic assert_core_reset(real fraction);
    after_edge(fraction);
    board.model_core_reset();
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset(real fraction);
    after_edge(fraction);
    rst_n = 1'b1;
    while (board.core_e1 < 0)
      @(posedge clk);
  endtask

  // In test mode the reset port bypasses the synchronizer, so a pulse that
  // falls between two edges still clears the core
  task automatic pulse_core_reset_in_test_mode();
    after_edge(0.3);
    board.model_core_reset();
    rst_n = 1'b0;
    #(0.2 * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic assert_bunch_reset();
    board.model_bunch_reset($realtime);
    bx_rst_n = 1'b0;
  endtask

  // Just after a falling bx_clk edge, so the next byte queued lands on B2
  task automatic release_bunch_reset();
    @(negedge bx_clk);
    #1;
    bx_rst_n = 1'b1;
  endtask

  // At E258 the chips' queues restart, so their first entries are sampled at E259
  task automatic align_at_e259(int first [CHIPS], int phase [CHIPS], int early_chip);
    while (cycle < board.core_e1 + 257)
      @(posedge clk);
    traffic.align(first, phase, early_chip);
  endtask

  task automatic power_on();
    for (int k = 0; k < CHIPS; k++) begin
      stream_valid[k] = 1'b0;
      stream_data[k] = 32'd0;
      stream_bunch[k] = -1;
      stream_tag_ok[k] = 0;
    end
    rst_n = 1'b0;
    bx_rst_n = 1'b0;
    wait_cycles(6);
    release_bunch_reset();
    release_core_reset(0.45);
    wait_cycles(CLEAR_CYCLES + 6);
  endtask

  // ------------------------------------------------------------------
  // Tests

  int lag [CHIPS];
  int phase [CHIPS];
  int first [CHIPS];

  // Sustained workload, one word per chip every three cycles
  task automatic test_workload();
    int frames_before;
    int first_index;
    int last_index;
    traffic.tracks_low = 0;
    traffic.tracks_high = 6;
    traffic.noise_high = 2;
    traffic.edge_percent = 15;
    traffic.set_lags(3, lag, phase);
    traffic.start_chips(1000 + traffic.pick(1, 15), lag, phase, 1);
    fork
      run_slots(640);
      begin
        for (int i = 0; i < 4; i++) begin
          wait_cycles(420);
          traffic.send_read(REG_IDENTITY);
          traffic.send_read(REG_OVERFLOW);
          traffic.send_read(REG_WINDOW);
        end
      end
    join
    frames_before = board.stub_frame_cycles.size();
    stop_chips();
    wait_downlink();
    first_index = 40;
    last_index = frames_before - 10;
    if (last_index - first_index < 400) begin
      board.fail($sformatf("workload gave only %0d stub frames", frames_before));
    end else begin
      $display("FIGURE workload_cycles %0d",
               board.stub_frame_cycles[last_index] - board.stub_frame_cycles[first_index]);
      $display("FIGURE workload_bunches %0d", last_index - first_index);
    end
    read_counters();
  endtask

  // Core reset alone, in traffic; the first beat is taken at E260
  task automatic test_reset_core();
    int sample_bx;
    traffic.tracks_high = 5;
    traffic.set_lags(3, lag, phase);
    traffic.start_chips(1009, lag, phase, 1);
    run_slots(40);

    // Reset in the middle of a write packet; after it, B2 is not taken, B3 is,
    // and the packet's tail is ignored
    fork
      run_slots(130);
      begin
        wait_cycles(30);
        traffic.byte_queue.push_back({2'b11, 6'(REG_WINDOW)});
        traffic.byte_queue.push_back(8'h40);
        wait_bytes_sent();
        wait_bx_cycles(1);
        assert_core_reset(0.3);
        wait_cycles(3);
        @(negedge bx_clk);
        #1;
        rst_n = 1'b1;
        traffic.byte_queue.push_back({2'b10, 6'(REG_READ_DEPTH)});
        traffic.byte_queue.push_back({2'b10, 6'(REG_WINDOW)});
        traffic.byte_queue.push_back(8'h45);
        traffic.byte_queue.push_back({2'b10, 6'(REG_PACKET_ERRORS)});
        while (board.core_e1 < 0)
          @(posedge clk);
        for (int k = 0; k < CHIPS; k++)
          first[k] = 1110 - lag[k];
        align_at_e259(first, phase, -1);
      end
    join
    wait_downlink();
    read_counters();

    // Valid low at E259 and the first beat at E260; a run that started at
    // E259 is not taken
    for (int i = 0; i < 3; i++) begin
      traffic.set_lags(i == 2 ? 6 : 4, lag, phase);
      fork
        run_slots(140);
        begin
          wait_cycles(20 + i);
          assert_core_reset(0.3 + 0.25 * i);
          wait_cycles(2 + i);
          release_core_reset(0.6);
          for (int k = 0; k < CHIPS; k++) begin
            first[k] = 1200 + 100 * i + 16 - lag[k];
            if (k == 0) begin
              first[k] = 1200 + 100 * i + 17;
              phase[k] = 0;
            end else if (phase[k] == 0) begin
              phase[k] = 1;
            end
          end
          align_at_e259(first, phase, i == 0 ? 1 : -1);
        end
      join
    end

    // Case C1: after the reset the lagging chip's word comes first (chip 3,
    // bunch 1695, tag 15), the leading chip's five bunches later (chip 2,
    // bunch 1700, tag 4), and the leading chip loses bunch 1702
    fork
      run_slots(150);
      begin
        wait_cycles(40);
        assert_core_reset(0.6);
        wait_cycles(4);
        release_core_reset(0.1);
        for (int k = 0; k < CHIPS; k++) begin
          first[k] = (k == 2 || k >= 4) ? 1700 : 1695;
          phase[k] = k == 3 ? 0 : 1 + k % 2;
        end
        traffic.action[traffic.action_key(2, 1702)] = ACT_SKIP;
        align_at_e259(first, phase, -1);
      end
    join

    // Case C5: frames for every bunch after a reset, empty ones across marked counts
    for (int b = 1790; b < 1830; b++)
      if (b % 16 >= 12 || b % 16 <= 3)
        traffic.empty_bunch[b] = 1;
    fork
      run_slots(120);
      begin
        wait_cycles(30);
        assert_core_reset(0.7);
        wait_cycles(5);
        release_core_reset(0.3);
        traffic.set_lags(2, lag, phase);
        for (int k = 0; k < CHIPS; k++)
          first[k] = 1789 - lag[k];
        align_at_e259(first, phase, -1);
      end
    join
    stop_chips();
    read_counters();

    // Reset pulses in test mode, in traffic at each phase of the reads as
    // counted from a stub frame: no frame may follow. Each is followed by a
    // functional reset, which lets the chips start again.
    for (int i = 0; i < 3; i++) begin
      test_mode = 1'b1;
      resume_chips();
      fork
        run_slots(110);
        begin
          wait_cycles(40);
          do
            @(negedge clk);
          while (frame_valid !== 1'b1 || frame_data[63:60] === 4'hF);
          wait_cycles(i);
          pulse_core_reset_in_test_mode();
          wait_cycles(20);
          test_mode = 1'b0;
          assert_core_reset(0.5);
          wait_cycles(3);
          release_core_reset(0.4);
          traffic.set_lags(2, lag, phase);
          for (int k = 0; k < CHIPS; k++)
            first[k] = 1900 + 40 * i - lag[k];
          align_at_e259(first, phase, -1);
        end
      join
    end
    stop_chips();

    // Test-mode pulses one cycle later each time after a read marker that
    // cuts a write, so that one falls while the read waits behind the cut's
    // reply: no reply may follow. Each packet starts on a multiple of 16
    // bunch cycles, where the two clocks return to the same phase, so that
    // the sweep keeps its step.
    for (int i = 0; i < 12; i++) begin
      test_mode = 1'b1;
      while (bx_cycle % 16 != 0)
        @(posedge bx_clk);
      traffic.byte_queue.push_back({2'b11, 6'(REG_WINDOW)});
      traffic.byte_queue.push_back(8'h40);
      traffic.send_read(REG_IDENTITY);
      wait_bytes_sent();
      sample_bx = traffic.last_pop_bx + 1;
      wait (bx_cycle >= sample_bx);
      wait_cycles(3 + i);
      pulse_core_reset_in_test_mode();
      wait_cycles(40);
    end
    test_mode = 1'b0;
    wait_cycles(3);
    assert_core_reset(0.5);
    wait_cycles(3);
    release_core_reset(0.4);
    wait_cycles(CLEAR_CYCLES + 6);
    read_counters();
  endtask

  // Bunch reset alone, in traffic
  task automatic test_reset_bunch();
    bit [7:0] new_value;
    int sample_bx;
    traffic.tracks_high = 4;
    traffic.set_lags(3, lag, phase);
    traffic.start_chips(2001, lag, phase, 1);
    fork
      run_slots(760);
      begin
        wait_cycles(60);

        // Reset cutting each byte of a write packet; the tail must be ignored
        for (int position = 0; position < 3; position++) begin
          new_value = 8'(3 + position);
          for (int b = 0; b < position; b++)
            traffic.byte_queue.push_back(b == 0 ? {2'b11, 6'(REG_WINDOW)} : {4'b0100, new_value[7:4]});
          wait_bytes_sent();
          wait_bx_cycles(1);
          #(5.0);
          assert_bunch_reset();
          wait_bx_cycles(2);
          release_bunch_reset();
          traffic.byte_queue.push_back({2'b10, 6'(REG_IDENTITY)});
          traffic.byte_queue.push_back({2'b10, 6'(REG_WINDOW)});
          for (int b = position + 1; b < 3; b++)
            traffic.byte_queue.push_back(b == 1 ? {4'b0100, new_value[7:4]} : {4'b0100, new_value[3:0]});
          traffic.send_read(REG_PACKET_ERRORS);
          wait_downlink();
        end

        // Case C4: reset after the last byte of a read_depth write, from 5 to
        // 95 ns after it; the register holds the whole old or new value
        for (int i = 0; i < 16; i++) begin
          new_value = board.config_value[REG_READ_DEPTH] == 8'h55 ? 8'hAA : 8'h55;
          traffic.send_write(REG_READ_DEPTH, new_value);
          wait_bytes_sent();
          sample_bx = traffic.last_pop_bx + 1;
          wait (bx_cycle >= sample_bx);
          #(5.0 + 6.0 * i);
          assert_bunch_reset();
          wait_bx_cycles(2);
          release_bunch_reset();
          wait_bx_cycles(2);
          traffic.send_read(REG_READ_DEPTH);
          wait_downlink();
        end

        // Cut packet's tail after release, with the first byte taken at B3
        traffic.byte_queue.push_back({2'b11, 6'(REG_BEND_THRESHOLD)});
        traffic.byte_queue.push_back(8'h40);
        wait_bytes_sent();
        wait_bx_cycles(1);
        #(2.0);
        assert_bunch_reset();
        wait_bx_cycles(3);
        release_bunch_reset();
        traffic.byte_queue.push_back({2'b10, 6'(REG_CHIP_ENABLE)});
        traffic.byte_queue.push_back({2'b10, 6'(REG_BEND_THRESHOLD)});
        traffic.byte_queue.push_back(8'h47);
        traffic.byte_queue.push_back(8'h41);
        traffic.send_read(REG_PACKET_ERRORS);
        wait_downlink();
        read_registers(REG_IDENTITY, REG_OFFSET + 6);
      end
    join
    stop_chips();
    read_counters();
  endtask

  // Dead, late and returning chips, a lost word, and the late counter's limit
  task automatic test_lost();
    traffic.tracks_high = 3;
    traffic.noise_high = 1;
    for (int k = 0; k < CHIPS; k++) begin
      lag[k] = 0;
      phase[k] = k == 0 ? 0 : traffic.pick(0, 2);
    end
    traffic.start_chips(1, lag, phase, 1);
    run_slots(40);

    // Chip 5 stops for more than 600 bunches
    traffic.running[5] = 0;
    run_slots(60);
    traffic.send_read(REG_LOST_FLAGS);
    traffic.send_read(REG_LATE_COUNT + 5);

    // Chip 6 falls six bunches behind with read_depth 3, then jumps two ahead
    stop_chips();
    configure(REG_READ_DEPTH, 8'd3);
    resume_chips();
    traffic.running[5] = 0;
    traffic.hold_slots[6] = 6;
    run_slots(60);
    traffic.send_read(REG_LOST_FLAGS);
    traffic.send_read(REG_LATE_COUNT + 6);
    run_slots(20);
    traffic.next_bunch[6] = traffic.next_bunch[0] + 2;
    run_slots(20);
    traffic.send_read(REG_LOST_FLAGS);

    // Chip 6 stops while the others go on until the leader is exactly
    // read_depth + 1 ahead of its last word: the reads must go on without it
    traffic.running[6] = 0;
    run_slots(6);
    stop_chips();
    configure(REG_READ_DEPTH, 8'd16);

    // Case C2: chip 2 loses its word of bunch 301, and address 45 still
    // holds the word of bunch 45
    resume_chips();
    traffic.running[5] = 0;
    traffic.next_bunch[6] = traffic.next_bunch[0] + 2;
    traffic.action[traffic.action_key(2, 301)] = ACT_SKIP;
    run_slots(480);
    stop_chips();
    read_counters();

    // Chip 5 returns alone, with the very bunch the next read wants, then the
    // others follow
    traffic.next_bunch[5] = traffic.next_bunch[0];
    traffic.running[5] = 1;
    run_slots(1);
    stop_chips();
    resume_chips();
    run_slots(40);
    stop_chips();
    read_counters();
  endtask

  // Wrong tags, broken runs, a masked chip, a far-ahead chip and resync
  task automatic test_tags();
    int base;
    traffic.tracks_high = 3;
    for (int k = 0; k < CHIPS; k++) begin
      lag[k] = k == 7 ? -5 : traffic.pick(0, 1);
      phase[k] = traffic.pick(0, 2);
    end
    traffic.start_chips(3, lag, phase, 1);
    run_slots(30);

    // Masked chip: its words and errors are ignored and frames go on without it
    stop_chips();
    configure(REG_CHIP_ENABLE, 8'hEF);
    resume_chips();
    traffic.action[traffic.action_key(4, traffic.next_bunch[4] + 5)] = ACT_SINGLE;
    run_slots(20);
    traffic.running[4] = 0;
    run_slots(30);
    traffic.running[4] = 1;
    traffic.next_bunch[4] = traffic.next_bunch[3];
    run_slots(20);
    stop_chips();
    configure(REG_CHIP_ENABLE, 8'hFF);
    read_counters();
    resume_chips();

    // The far-ahead chip falls back to the others without a gap
    traffic.hold_slots[7] = 5;
    run_slots(40);

    // Wrong tags ahead and behind, and runs of one, three and four beats
    base = traffic.next_bunch[0];
    traffic.action[traffic.action_key(1, base + 10)] = ACT_TAG + 8 + 3;
    traffic.action[traffic.action_key(0, base + 10)] = ACT_TAG + 8 + 2;
    traffic.action[traffic.action_key(3, base + 20)] = ACT_TAG + 8 - 5;
    traffic.action[traffic.action_key(2, base + 30)] = ACT_SINGLE;
    traffic.action[traffic.action_key(6, base + 40)] = ACT_TRIPLE;
    traffic.action[traffic.action_key(5, base + 50)] = ACT_QUAD;
    traffic.action[traffic.action_key(7, base + 60)] = ACT_SKIP;
    traffic.action[traffic.action_key(4, base + 70)] = ACT_TAG + 8 + 1;
    run_slots(90);
    stop_chips();
    read_counters();

    // Error counter limit from single beats
    for (int i = 0; i < 260; i++) begin
      traffic.push_beat(0, 1'b1, 32'h1234_5678, -1, 1'b0);
      traffic.push_idle(0, 1);
    end
    while (traffic.longest_queue() > 0)
      @(posedge clk);
    wait_cycles(20);
    read_counters();
    configure(REG_CONTROL, 8'h02);
    read_counters();

    // Resync, then traffic from other bunches
    configure(REG_CONTROL, 8'h01);
    traffic.set_lags(4, lag, phase);
    traffic.start_chips(traffic.next_bunch[0] + 40 + traffic.pick(0, 15), lag, phase, 0);
    run_slots(60);
    stop_chips();
    read_counters();
  endtask

  // Boundary cases against the whole-module search
  task automatic test_boundary();
    int made;
    int crowd_offsets [3] = '{0, 4, -4};
    for (int k = 0; k < CHIPS; k++) begin
      lag[k] = 0;
      phase[k] = k % 3;
    end

    // Window 2; the finders' offset is 1 and the chips' 0
    for (int b = 0; b < BOUNDARIES; b++)
      traffic.send_write(REG_OFFSET + b, 8'd1);
    wait_downlink();
    made = traffic.boundary_sweep(5001, 2, 0, 1, 0);
    traffic.start_chips(5001, lag, phase, 1);
    run_slots(made + 4);
    stop_chips();

    // Window 5; the finders' offset is -1 and the chips' 2
    traffic.send_write(REG_WINDOW, 8'd5);
    for (int b = 0; b < BOUNDARIES; b++)
      traffic.send_write(REG_OFFSET + b, 8'hFF);
    wait_downlink();
    traffic.chip_window = 5;
    for (int k = 0; k < CHIPS; k++)
      traffic.chip_offset[k] = 2;
    made = traffic.boundary_sweep(traffic.next_bunch[0], 5, 2, -1, 1);
    resume_chips();
    run_slots(made + 4);
    stop_chips();

    // Case C3: window 5, three owned clusters at 3|4 for two finder slots;
    // the finders' offset is 1, so the bend shows that chip 4 reports its own
    for (int b = 0; b < BOUNDARIES; b++)
      traffic.send_write(REG_OFFSET + b, 8'd1);
    wait_downlink();
    for (int k = 0; k < CHIPS; k++)
      traffic.chip_offset[k] = 0;
    traffic.case_finder_slots(traffic.next_bunch[0]);
    made = 1 + traffic.boundary_sweep(traffic.next_bunch[0] + 1, 5, 0, 1, 2);
    resume_chips();
    run_slots(made + 4);
    stop_chips();

    // Case C6: window 7, correlation clusters past the finder's sixth strip
    traffic.send_write(REG_WINDOW, 8'd7);
    for (int b = 0; b < BOUNDARIES; b++)
      traffic.send_write(REG_OFFSET + b, 8'd0);
    wait_downlink();
    traffic.chip_window = 7;
    for (int v = 0; v < 4; v++)
      traffic.case_beyond_view(traffic.next_bunch[0] + v, v);
    resume_chips();
    run_slots(8);
    stop_chips();

    // Bend classes: at each odd threshold the chip stubs have bend -threshold,
    // the smallest magnitude that is not below it, and then chip 7's are
    // straight, so that a class error moves a stub ahead in either bunch
    for (int t = 1; t <= 7; t += 2) begin
      configure(REG_BEND_THRESHOLD, 8'(t));
      traffic.case_bend_class(traffic.next_bunch[0], -t, -1);
      traffic.case_bend_class(traffic.next_bunch[0] + 1, -t, 7);
      resume_chips();
      run_slots(6);
      stop_chips();
    end

    // Owned seeds without a partner, the finders' offset +4 and then -4 so
    // that the window reaches the edge from every centre
    for (int pass = 0; pass < 2; pass++) begin
      for (int b = 0; b < BOUNDARIES; b++)
        traffic.send_write(REG_OFFSET + b, pass == 0 ? 8'h04 : 8'hFC);
      wait_downlink();
      made = traffic.lone_seed_sweep(traffic.next_bunch[0], pass == 0 ? 4 : -4);
      resume_chips();
      run_slots(made + 4);
      stop_chips();
    end

    // Every partner distance that the window allows
    for (int b = 0; b < BOUNDARIES; b++)
      traffic.send_write(REG_OFFSET + b, 8'd0);
    wait_downlink();
    made = traffic.partner_sweep(traffic.next_bunch[0]);
    resume_chips();
    run_slots(made + 4);
    stop_chips();

    // Crowded views with the finders' offset 0, +4 and -4 and the chips' 1,
    // so that a finder stub never looks like the chip stub it replaces
    for (int k = 0; k < CHIPS; k++)
      traffic.chip_offset[k] = 1;
    foreach (crowd_offsets[pass]) begin
      for (int b = 0; b < BOUNDARIES; b++)
        traffic.send_write(REG_OFFSET + b, 8'(crowd_offsets[pass]));
      wait_downlink();
      made = traffic.crowded_sweep(traffic.next_bunch[0]);
      resume_chips();
      run_slots(made + 4);
      stop_chips();
    end

    // Dense bunches: flat best four, overflow and its limit
    traffic.send_write(REG_WINDOW, 8'd3);
    for (int b = 0; b < BOUNDARIES; b++)
      traffic.send_write(REG_OFFSET + b, 8'(traffic.pick(-2, 2)));
    wait_downlink();
    traffic.chip_window = 3;
    for (int k = 0; k < CHIPS; k++)
      traffic.chip_offset[k] = traffic.pick(-2, 2);
    traffic.tracks_low = 10;
    traffic.tracks_high = 24;
    traffic.edge_percent = 50;
    traffic.noise_high = 3;
    traffic.bend_spread = 4;
    for (int t = 0; t < 3; t++) begin
      configure(REG_BEND_THRESHOLD, t == 0 ? 8'd0 : (t == 1 ? 8'd15 : 8'd3));
      resume_chips();
      traffic.hold_slots[traffic.pick(0, 7)] = 1;
      run_slots(25);
      stop_chips();
      read_counters();
    end
  endtask

  // Every register, refused writes, cut and malformed packets, replies among frames
  task automatic test_packets();
    traffic.tracks_high = 4;
    traffic.set_lags(3, lag, phase);
    traffic.start_chips(7001, lag, phase, 1);
    fork
      run_slots(800);
      begin
        wait_cycles(40);
        for (int a = 0; a < 64; a++)
          traffic.send_read(a);
        wait_downlink();

        // Writes that bunches in flight may see either way
        traffic.send_write(REG_WINDOW, 8'd0);
        traffic.send_write(REG_WINDOW, 8'd7);
        traffic.send_write(REG_BEND_THRESHOLD, 8'd0);
        traffic.send_write(REG_BEND_THRESHOLD, 8'd15);
        for (int b = 0; b < BOUNDARIES; b++)
          traffic.send_write(REG_OFFSET + b, b % 2 == 1 ? 8'h07 : 8'hF8);
        traffic.send_write(REG_CONTROL, 8'h00);
        read_registers(REG_IDENTITY, REG_OFFSET + 6);
        traffic.send_write(REG_WINDOW, 8'd2);
        traffic.send_write(REG_BEND_THRESHOLD, 8'd4);
        for (int b = 0; b < BOUNDARIES; b++)
          traffic.send_write(REG_OFFSET + b, 8'h00);

        // Refused writes
        traffic.send_write(REG_IDENTITY, 8'h12);
        traffic.send_write(REG_OVERFLOW, 8'h01);
        traffic.send_write(REG_LOST_FLAGS, 8'h01);
        traffic.send_write(REG_PACKET_ERRORS, 8'h01);
        traffic.send_write(REG_ERROR_COUNT + 3, 8'h01);
        traffic.send_write(REG_LATE_COUNT + 7, 8'h01);
        traffic.send_write('h06, 8'h01);
        traffic.send_write('h07, 8'h01);
        traffic.send_write('h0F, 8'h01);
        traffic.send_write('h13, 8'h01);
        traffic.send_write('h17, 8'h01);
        traffic.send_write('h28, 8'h01);
        traffic.send_write('h3F, 8'h01);
        traffic.send_write(REG_READ_DEPTH, 8'h00);
        traffic.send_write(REG_WINDOW, 8'h08);
        traffic.send_write(REG_WINDOW, 8'hFF);
        traffic.send_write(REG_BEND_THRESHOLD, 8'h10);
        traffic.send_write(REG_OFFSET, 8'h08);
        traffic.send_write(REG_OFFSET + 3, 8'h7F);
        traffic.send_write(REG_OFFSET + 6, 8'h80);
        traffic.send_write(REG_OFFSET + 2, 8'hF7);
        traffic.send_write(REG_CONTROL, 8'h04);
        traffic.send_write(REG_CONTROL, 8'h80);
        read_registers(REG_IDENTITY, REG_OFFSET + 6);

        // Cut and malformed packets
        traffic.byte_queue.push_back({2'b11, 6'(REG_WINDOW)});
        traffic.byte_queue.push_back(8'h00);
        traffic.byte_queue.push_back({2'b11, 6'(REG_WINDOW)});
        traffic.byte_queue.push_back(8'h43);
        traffic.byte_queue.push_back(8'h00);
        traffic.byte_queue.push_back({2'b11, 6'(REG_BEND_THRESHOLD)});
        traffic.byte_queue.push_back(8'h2A);
        traffic.byte_queue.push_back({2'b11, 6'(REG_BEND_THRESHOLD)});
        traffic.byte_queue.push_back(8'h40);
        traffic.byte_queue.push_back(8'h7F);
        traffic.byte_queue.push_back({2'b11, 6'(REG_OFFSET + 1)});
        traffic.byte_queue.push_back({2'b10, 6'(REG_IDENTITY)});
        traffic.byte_queue.push_back({2'b11, 6'(REG_OFFSET + 2)});
        traffic.byte_queue.push_back(8'h40);
        traffic.byte_queue.push_back({2'b11, 6'(REG_WINDOW)});
        traffic.byte_queue.push_back(8'h40);
        traffic.byte_queue.push_back(8'h43);
        traffic.byte_queue.push_back(8'h45);
        traffic.byte_queue.push_back(8'h33);
        traffic.byte_queue.push_back(8'h01);
        traffic.byte_queue.push_back(8'h50);
        traffic.byte_queue.push_back(8'hBF);
        traffic.byte_queue.push_back(8'h4F);
        traffic.byte_queue.push_back({2'b11, 6'(REG_WINDOW)});
        traffic.byte_queue.push_back(8'h4F);
        traffic.byte_queue.push_back(8'h80);
        traffic.send_read(REG_PACKET_ERRORS);
        wait_downlink();
        read_registers(REG_WINDOW, REG_BEND_THRESHOLD);
        configure(REG_WINDOW, 8'd2);

        // Packet error limit: each marker cuts the one before
        for (int i = 0; i < 262; i++)
          traffic.byte_queue.push_back({2'b11, 6'(REG_OFFSET + i % 7)});
        traffic.byte_queue.push_back(8'h00);
        traffic.send_read(REG_PACKET_ERRORS);
        wait_downlink();
      end
    join
    stop_chips();

    // Registers that change the read decision, with the chips quiet
    configure(REG_CHIP_ENABLE, 8'hA5);
    configure(REG_READ_DEPTH, 8'd1);
    configure(REG_READ_DEPTH, 8'd255);
    read_registers(REG_CHIP_ENABLE, REG_READ_DEPTH);
    resume_chips();
    run_slots(40);
    stop_chips();
    configure(REG_CHIP_ENABLE, 8'hFF);
    configure(REG_READ_DEPTH, 8'd16);
    configure(REG_CONTROL, 8'h02);
    read_counters();
  endtask

  // Random configuration, densities and latencies
  task automatic test_random();
    int window;
    traffic.idle_noise = 1;
    traffic.slot_cycles = traffic.pick(3, 4);
    traffic.set_lags(4, lag, phase);
    for (int round = 0; round < 2; round++) begin
      window = traffic.pick(0, 7);
      traffic.chip_window = window;
      traffic.send_write(REG_WINDOW, 8'(window));
      traffic.send_write(REG_BEND_THRESHOLD, 8'(traffic.pick(0, 15)));
      for (int b = 0; b < BOUNDARIES; b++)
        traffic.send_write(REG_OFFSET + b, 8'(traffic.pick(-4, 4)));
      wait_downlink();
      for (int k = 0; k < CHIPS; k++)
        traffic.chip_offset[k] = traffic.pick(-3, 3);
      traffic.tracks_low = traffic.pick(0, 4);
      traffic.tracks_high = traffic.tracks_low + traffic.pick(2, 14);
      traffic.edge_percent = traffic.pick(10, 70);
      traffic.wide_percent = traffic.pick(0, 15);
      traffic.noise_high = traffic.pick(0, 4);
      traffic.bend_spread = traffic.pick(1, 5);
      if (round == 0) begin
        traffic.start_chips(8001 + traffic.pick(0, 15), lag, phase, 1);
      end else begin
        resume_chips();
        for (int k = 0; k < CHIPS; k++)
          traffic.hold_slots[k] = traffic.pick(0, 2);
      end
      fork
        run_slots(220);
        begin
          wait_cycles(300);
          traffic.send_read(REG_OVERFLOW);
          traffic.send_read(REG_LOST_FLAGS);
          traffic.send_read(REG_ERROR_COUNT + traffic.pick(0, 7));
        end
      join
      stop_chips();
      read_counters();
    end
  endtask

  // ------------------------------------------------------------------
  // Run

  task automatic finish_run();
    stop_chips();
    wait_downlink();
    wait_cycles(40);
    board.final_checks(test_name);
    if (board.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", board.failures);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    wait_cycles(watchdog_cycles);
    $display("BENCH FAIL: watchdog, test %s still running after %0d cycles", test_name, watchdog_cycles);
    $error("BENCH FAIL");
    $finish;
  end

  initial begin
    longint unsigned mixed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    mixed = 64'(seed) * 64'd1_000_003;
    for (int i = 0; i < test_name.len(); i++)
      mixed = mixed * 64'd31 + 64'(test_name[i]);
    traffic = new(mixed);
    board = new(traffic, BOUNDARY_STUBS, period_ns);
    power_on();
    case (test_name)
      "workload":    test_workload();
      "reset_core":  test_reset_core();
      "reset_bunch": test_reset_bunch();
      "lost":        test_lost();
      "tags":        test_tags();
      "boundary":    test_boundary();
      "packets":     test_packets();
      "random":      test_random();
      default:       board.fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
