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
  // High from power-up until power-on drives them low
  logic rst_n = 1'b1;
  logic bx_rst_n = 1'b1;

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
  real clk_edge_time = 0.0;
  real clk_step = 7.2727;
  real bx_edge_time = 0.0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > 1)
      clk_step = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
    if (board != null)
      board.clock_edge(cycle, $realtime, rst_n, stream_valid, stream_data, stream_bunch, stream_tag_ok);
    log_word_edges();
  end

  always @(posedge bx_clk) begin
    bx_cycle = bx_cycle + 1;
    bx_edge_time = $realtime;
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

  // Edge at which each word completes, by chip and bunch
  int word_edge [int];
  int beat_run [CHIPS];

  function automatic void log_word_edges();
    if (traffic == null)
      return;
    for (int k = 0; k < CHIPS; k++) begin
      beat_run[k] = stream_valid[k] === 1'b1 ? beat_run[k] + 1 : 0;
      if (beat_run[k] == 2 && stream_bunch[k] >= 0)
        word_edge[traffic.action_key(k, stream_bunch[k])] = cycle;
    end
  endfunction

  function automatic int edge_of_word(int chip, int bunch);
    int key;
    key = traffic.action_key(chip, bunch);
    return word_edge.exists(key) ? word_edge[key] : 1 << 30;
  endfunction

  // Stub frames with the edge that loaded them
  typedef struct {
    int edge_index;
    bit [63:0] data;
  } frame_t;

  frame_t frame_log [$];

  always @(negedge clk)
    if (frame_valid === 1'b1 && frame_data[63:60] !== 4'hF)
      frame_log.push_back('{edge_index: cycle, data: frame_data});

  function automatic int frame_at(int edge_index);
    for (int i = frame_log.size() - 1; i >= 0 && frame_log[i].edge_index >= edge_index; i--)
      if (frame_log[i].edge_index == edge_index)
        return i;
    return -1;
  endfunction

  // Bunch modulo 64 of a chip's stub in a frame of the numbered scene, -1 when absent
  function automatic int stub_bunch(bit [63:0] frame, int chip);
    for (int i = 0; i < frame[62:60]; i++)
      if (frame[15 * i + 12 +: 3] == chip)
        return numbered_bunch(chip, int'(frame[15 * i + 4 +: 8]));
    return -1;
  endfunction

  // Full bunch number from its value modulo 64, the one nearest to a known bunch
  function automatic int nearest_bunch(int low_bits, int near);
    int step;
    step = ((low_bits - near) % NUMBERED_RANGE + NUMBERED_RANGE) % NUMBERED_RANGE;
    if (step >= NUMBERED_RANGE / 2)
      step -= NUMBERED_RANGE;
    return near + step;
  endfunction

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

  // Slots at the bunch rate, 55 core cycles for every 16 bunch crossings,
  // until bunches_done is set
  int bunch_slot = 0;
  bit bunches_done = 0;

  task automatic run_bunches();
    bunches_done = 0;
    while (!bunches_done) begin
      traffic.slot_cycles = 55 * (bunch_slot + 1) / 16 - 55 * bunch_slot / 16;
      bunch_slot++;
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

  // Power-up: both reset ports high until both synchronizers have released,
  // after two bunch clock edges, and then low. Every reset pin thus sees a
  // falling edge, in a two-state simulator too, whose registers start at
  // random values: the reset pins act on their level, and a register behind
  // a closed clock gate takes its reset value only from that edge. The
  // scoreboard starts after it, so that it sees the reset low from its
  // first edge.
  task automatic power_up();
    // The design's assertions judge unknown state until the reset falls
    $assertoff(0, dut);
    for (int k = 0; k < CHIPS; k++) begin
      stream_valid[k] = 1'b0;
      stream_data[k] = 32'd0;
      stream_bunch[k] = -1;
      stream_tag_ok[k] = 0;
    end
    repeat (2) @(posedge bx_clk);
    #1;
    rst_n = 1'b0;
    bx_rst_n = 1'b0;
    #1;
    $asserton(0, dut);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    bx_rst_n = 1'b0;
    wait_cycles(6);
    release_bunch_reset();
    release_core_reset(0.45);
    wait_cycles(CLEAR_CYCLES + 6);
  endtask

  // Writes that meet words in flight
  // A reply that waits behind a stub frame leaves its write edge uncertain by
  // one cycle. Such a write is therefore sent so that its edge falls in a
  // read decision cycle, where the reply never waits. The write edge follows
  // the bx_clk edge after the last byte's by a fixed number of clk edges,
  // which a first write measures while no frame is due. The two clocks drift
  // against each other, so the prediction is made afresh for every write and
  // skips bx_clk edges that lie within half a nanosecond of a clk edge.
  int crossing_edges = -1;

  function automatic int crossing_edge(output real margin);
    real crossing;
    int steps;
    crossing = bx_edge_time + 4 * bx_period_ns;
    steps = int'($ceil((crossing - clk_edge_time) / clk_step));
    margin = clk_edge_time + steps * clk_step - crossing;
    return cycle + steps;
  endfunction

  task automatic measure_crossing();
    real margin;
    int first_edge;
    wait_bytes_sent();
    do begin
      @(posedge bx_clk);
      #1;
      first_edge = crossing_edge(margin);
    end while (margin < 0.5 || margin > clk_step - 0.5);
    traffic.send_write(REG_CONTROL, 8'h00);
    wait_downlink();
    crossing_edges = board.last_write_edge - first_edge;
  endtask

  task automatic aim_write(output int write_edge);
    real margin;
    int slot;
    wait_bytes_sent();
    slot = (board.last_stub_cycle + 1) % 3;
    do begin
      @(posedge bx_clk);
      #1;
      write_edge = crossing_edge(margin) + crossing_edges;
    end while (margin < 0.5 || margin > clk_step - 0.5 || write_edge % 3 != slot);
  endtask

  // Called straight after aim_write, within the same bx_clk cycle
  task automatic send_aimed_write(int address, bit [7:0] value, int write_edge);
    traffic.send_write(address, value);
    wait (cycle >= write_edge + 3);
    if (board.last_write_edge != write_edge)
      board.fail($sformatf("bench: write to %02h acted at edge %0d, expected %0d", address, board.last_write_edge,
                           write_edge));
  endtask

  task automatic send_timed_write(int address, bit [7:0] value, output int write_edge);
    aim_write(write_edge);
    send_aimed_write(address, value, write_edge);
  endtask

  function automatic bit stub_frame_at(int n);
    for (int i = board.stub_frame_cycles.size() - 1; i >= 0; i--) begin
      if (board.stub_frame_cycles[i] == n)
        return 1;
      if (board.stub_frame_cycles[i] < n)
        return 0;
    end
    return 0;
  endfunction

  // Reads whose address is sampled at W and W+3, with frames after W+8 and W+11
  task automatic check_reads_around(string name, int write_edge, bit read_before);
    wait (cycle >= write_edge + 12);
    if (stub_frame_at(write_edge + 8) != read_before)
      board.fail($sformatf("%s: the frame after edge %0d is %s", name, write_edge + 8,
                           read_before ? "missing" : "there, from a read that was not due"));
    if (!stub_frame_at(write_edge + 11))
      board.fail($sformatf("%s: no frame after edge %0d from the read sampled at W+3", name, write_edge + 11));
  endtask

  // Bunch of a chip's word that completes at an edge, from the beats queued
  // ahead of it; -1 when it completes no word there
  function automatic int bunch_at_edge(int chip, int edge_index);
    int first_sample;
    int word_edge;
    first_sample = cycle + ($realtime - clk_edge_time > clk_step / 2.0 ? 2 : 1);
    word_edge = first_sample + traffic.beat_queue[chip].size() + 1;
    if (edge_index < word_edge || (edge_index - word_edge) % traffic.slot_cycles != 0)
      return -1;
    return traffic.next_bunch[chip] + (edge_index - word_edge) / traffic.slot_cycles;
  endfunction

  // The write must meet words, and broken runs where the case sends them,
  // completing just before its edge and at it
  task automatic check_words_met(string name, bit with_runs);
    control_change_t change;
    if (board.change_log.size() == 0) begin
      board.fail($sformatf("bench: %s left no change", name));
      return;
    end
    change = board.change_log[board.change_log.size() - 1];
    $display("BENCH NOTE %s: write edge %0d, words of chips %08b at W-1 and %08b at W, broken runs %08b and %08b",
             name, change.write_edge, change.chips_before, change.chips_after, change.runs_before, change.runs_after);
    if (change.chips_before == 0 || change.chips_after == 0)
      board.fail($sformatf("bench: %s met no word at W-1 or none at W", name));
    if (with_runs && (change.runs_before == 0 || change.runs_after == 0))
      board.fail($sformatf("bench: %s met no broken run at W-1 or none at W", name));
  endtask

  // Words of some chips that complete at W-1 and W get a wrong tag, and the
  // slots of others that would complete there carry a single beat instead
  task automatic mark_edges(int write_edge, bit [7:0] wrong_tag, bit [7:0] single_beat);
    int bunch;
    for (int k = 0; k < CHIPS; k++)
      for (int e = write_edge - 1; e <= write_edge; e++) begin
        bunch = bunch_at_edge(k, e);
        if (bunch >= 0 && wrong_tag[k])
          traffic.action[traffic.action_key(k, bunch)] = ACT_TAG + 8 + 3;
        if (bunch >= 0 && single_beat[k])
          traffic.action[traffic.action_key(k, bunch)] = ACT_SINGLE;
      end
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

    // Window 2; the finders and the chips use offset 1, as the boundary rule
    // needs (interface specification, Boundary finders)
    for (int b = 0; b < BOUNDARIES; b++)
      traffic.send_write(REG_OFFSET + b, 8'd1);
    wait_downlink();
    for (int k = 0; k < CHIPS; k++)
      traffic.chip_offset[k] = 1;
    made = traffic.boundary_sweep(5001, 2, 1, 1, 0);
    traffic.start_chips(5001, lag, phase, 1);
    run_slots(made + 4);
    stop_chips();

    // Window 5, offset -1
    traffic.send_write(REG_WINDOW, 8'd5);
    for (int b = 0; b < BOUNDARIES; b++)
      traffic.send_write(REG_OFFSET + b, 8'hFF);
    wait_downlink();
    traffic.chip_window = 5;
    for (int k = 0; k < CHIPS; k++)
      traffic.chip_offset[k] = -1;
    made = traffic.boundary_sweep(traffic.next_bunch[0], 5, -1, -1, 1);
    resume_chips();
    run_slots(made + 4);
    stop_chips();

    // Case C3: window 5, three owned clusters at 3|4 for two finder slots,
    // offset 1
    for (int b = 0; b < BOUNDARIES; b++)
      traffic.send_write(REG_OFFSET + b, 8'd1);
    wait_downlink();
    for (int k = 0; k < CHIPS; k++)
      traffic.chip_offset[k] = 1;
    traffic.case_finder_slots(traffic.next_bunch[0]);
    made = 1 + traffic.boundary_sweep(traffic.next_bunch[0] + 1, 5, 1, 1, 2);
    resume_chips();
    run_slots(made + 4);
    stop_chips();

    // Case C6: window 7, correlation clusters past the finder's sixth strip
    traffic.send_write(REG_WINDOW, 8'd7);
    for (int b = 0; b < BOUNDARIES; b++)
      traffic.send_write(REG_OFFSET + b, 8'd0);
    wait_downlink();
    traffic.chip_window = 7;
    for (int k = 0; k < CHIPS; k++)
      traffic.chip_offset[k] = 0;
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

  // Stub frames as they leave, for checks made without the model
  bit keep_stub_frames = 0;
  bit [63:0] kept_stub_frames [$];

  always @(negedge clk)
    if (keep_stub_frames && frame_valid === 1'b1 && frame_data[63:60] !== 4'hF)
      kept_stub_frames.push_back(frame_data);

  function automatic string stub_text(int chip, int address, int bend);
    return chip < 0 ? "no stub" : $sformatf("[%0d, %0d, %0d]", chip, address, bend);
  endfunction

  // The chip words and the whole-module search must give the scene's own
  // stubs, or the scene is not the one that the frames are judged on
  function automatic void check_edge_scene(string name, int bunch, int chip_stub [3], int module_stub [3]);
    bit [511:0] words;
    bit [11:0] stub;
    int stubs;
    string found;
    stubs = 0;
    found = "no stub";
    words = traffic.bunch_words(bunch);
    for (int k = 0; k < CHIPS; k++)
      for (int slot = 0; slot < 3; slot++) begin
        stub = words[64 * k + 12 * slot +: 12];
        if (stub[7:0] <= 8'd253) begin
          stubs++;
          found = stub_text(k, int'(stub[7:0]), int'($signed(stub[11:8])));
        end
      end
    if (stubs != 1 || found != stub_text(chip_stub[0], chip_stub[1], chip_stub[2]))
      board.fail($sformatf("bench: scene %s gives %0d chip stubs, the last %s, where the chip's own stub is %s",
                           name, stubs, found, stub_text(chip_stub[0], chip_stub[1], chip_stub[2])));

    found = "no stub";
    if (traffic.truth[bunch].size() > 0)
      found = stub_text(traffic.truth[bunch][0].chip, traffic.truth[bunch][0].address,
                        traffic.truth[bunch][0].bend);
    if (traffic.truth[bunch].size() > 1 || found != stub_text(module_stub[0], module_stub[1], module_stub[2]))
      board.fail($sformatf("bench: scene %s has %0d module stubs, the first %s, where it should hold %s", name,
                           traffic.truth[bunch].size(), found,
                           stub_text(module_stub[0], module_stub[1], module_stub[2])));
  endfunction

  // Stubs at chip edges, each scene in a few bunches with the offsets 0 and
  // its own window. The frames are judged against the whole-module search
  // by the scoreboard and once more here, slot by slot, without the model.
  task automatic test_edge_stubs();
    localparam int SCENES = 7;
    localparam int REPEATS = 3;

    // Window, chip's own stub and module stub, as [chip, address, bend]
    string name [SCENES] = '{"a", "a'", "b", "c", "c'", "d", "d'"};
    int window [SCENES] = '{5, 5, 5, 7, 6, 6, 7};
    int chip_stub [SCENES][3] = '{'{3, 5, -4}, '{0, 247, 4}, '{6, 248, 4}, '{2, 250, -7}, '{5, 2, 6},
                                  '{6, 248, -5}, '{7, 3, 6}};
    int module_stub [SCENES][3] = '{'{3, 5, -5}, '{0, 247, 5}, '{-1, 0, 0}, '{2, 250, -7}, '{5, 2, 6},
                                    '{6, 248, -5}, '{7, 3, 6}};
    int base;
    int judged;
    int wrong;
    bit [63:0] frame;
    string text;
    string held;
    string expected;
    for (int k = 0; k < CHIPS; k++) begin
      lag[k] = 0;
      phase[k] = k % 3;
    end

    for (int s = 0; s < SCENES; s++) begin
      configure(REG_WINDOW, 8'(window[s]));
      traffic.chip_window = window[s];
      if (s == 0)
        traffic.start_chips(5001, lag, phase, 1);
      else
        resume_chips();

      // Scene
      base = traffic.next_bunch[0];
      for (int i = 0; i < REPEATS; i++)
        traffic.case_chip_edges(base + i, s, window[s]);
      check_edge_scene(name[s], base, chip_stub[s], module_stub[s]);

      // Run
      judged = board.truth_frames;
      kept_stub_frames.delete();
      keep_stub_frames = 1;
      run_slots(REPEATS);
      stop_chips();
      keep_stub_frames = 0;
      judged = board.truth_frames - judged;

      // Every bunch judged against the module
      if (judged != REPEATS)
        board.fail($sformatf("edge_stubs: %0d of the %0d bunches of scene %s judged against the module", judged,
                             REPEATS, name[s]));

      // Frames against the scene's stub. After the reset the counts below the
      // first word's count are read first, and leading frames without a stub
      // are skipped.
      while (kept_stub_frames.size() > REPEATS && kept_stub_frames[0][62:60] == 3'd0)
        void'(kept_stub_frames.pop_front());
      if (kept_stub_frames.size() != REPEATS) begin
        board.fail($sformatf("edge_stubs: scene %s gave %0d stub frames for %0d bunches", name[s],
                             kept_stub_frames.size(), REPEATS));
        continue;
      end
      expected = stub_text(module_stub[s][0], module_stub[s][1], module_stub[s][2]);
      wrong = 0;
      foreach (kept_stub_frames[i]) begin
        frame = kept_stub_frames[i];
        text = frame[62:60] == 3'd0 ? "no stub"
             : stub_text(int'(frame[14:12]), int'(frame[11:4]), int'($signed(frame[3:0])));
        if (frame[62:60] > 3'd1)
          text = $sformatf("%0d stubs, the first %s", frame[62:60], text);
        if (text != expected) begin
          if (wrong == 0)
            held = text;
          wrong++;
        end
      end
      if (wrong > 0)
        board.fail($sformatf("edge_stubs: scene %s, %0d of %0d stub frames from bunch %0d on: the first holds %s, %s",
                             name[s], wrong, REPEATS, base, held, {"it should hold ", expected}));
    end
  endtask

  // Random scenes at the chip edges against the whole-module search, with
  // every offset 0. The scenes reach the scoreboard without a truth list, so
  // it checks the frames against the model alone. A frame that differs from
  // the module must fit one of the cases that the six edge strips cannot
  // decide, or the test fails:
  //   (i) a chip stub whose partner was cut, and within the window a cluster
  //       that the finder cannot see whole
  //   (ii) a chip stub whose partner was cut, and its seed not complete in the view
  //   (iii) a window that reaches past the view
  //   (iv) more matched owned seeds at one boundary than finder slots
  //   (v) a chip that reports three other stubs
  //   (vi) a seed or correlation run across the edge wider than three strips
  localparam int EDGE_GROUPS = 10;
  localparam int EDGE_GROUP_BUNCHES = 40;
  localparam int EDGE_CASES = 6;
  localparam int EDGE_PRINT_LIMIT = 12;

  true_stub_t edge_truth [int][$];
  int edge_window [int];
  int edge_judged = 0;
  int edge_matches = 0;
  int edge_crowded = 0;
  int edge_untied = 0;
  int edge_outside = 0;
  int edge_first_case [EDGE_CASES + 1];
  int edge_any_case [EDGE_CASES + 1];
  int edge_scenes_with [EDGE_CASES + 1];

  // Up to four seed clusters within eight strips of chip edges, most of them
  // at one boundary, each with a partner drawn around the window and some
  // with a rival, or a packed view. All draws come before the layers are
  // filled.
  function automatic void edge_scene(int bunch, int window);
    int seeds;
    int focus;
    int boundary;
    int width;
    int centre;
    int partners;
    int clusters;
    int position;
    bit apart;
    int first [16];
    int widths [16];
    bit is_seed [16];
    layer_t seed_layer;
    layer_t corr_layer;
    true_stub_t list [$];

    seeds = traffic.pick(1, 4);
    focus = traffic.pick(0, BOUNDARIES - 1);
    clusters = 0;

    // Packed view: three or four narrow seeds one or two strips apart across
    // one edge, each with a nearby partner, to fill the finder's slots
    if (traffic.pick(0, 99) < 25) begin
      seeds = traffic.pick(3, 4);
      position = STRIPS * (focus + 1) + traffic.pick(-7, -4);
      for (int i = 0; i < seeds; i++) begin
        width = traffic.pick(1, 2);
        first[clusters] = position;
        widths[clusters] = width;
        is_seed[clusters] = 1;
        centre = 2 * position + width - 1 + (traffic.pick(0, 99) < 60 ? 0 : traffic.pick(-window, window));
        clusters++;
        width = traffic.pick(1, 2);
        first[clusters] = (centre - width + 1 + 1024) / 2 - 512;
        widths[clusters] = width;
        is_seed[clusters] = 0;
        clusters++;
        position += widths[clusters - 2] + traffic.pick(1, 2);
      end
      seeds = 0;
    end

    for (int i = 0; i < seeds; i++) begin
      // Seeds mostly one strip or more apart, so that few merge
      for (int attempt = 0; attempt < 4; attempt++) begin
        boundary = traffic.pick(0, 99) < 75 ? focus : traffic.pick(0, BOUNDARIES - 1);
        width = traffic.pick(0, 99) < 6 ? 4 : traffic.pick(1, 3);
        first[clusters] = STRIPS * (boundary + 1) + (traffic.pick(0, 99) < 30 ? traffic.pick(-width, 0)
                                                                              : traffic.pick(-7, 6));
        apart = 1;
        for (int j = 0; j < clusters; j++)
          if (is_seed[j] && first[clusters] <= first[j] + widths[j] && first[j] <= first[clusters] + width)
            apart = 0;
        if (apart || traffic.pick(0, 99) < 10)
          break;
      end
      widths[clusters] = width;
      is_seed[clusters] = 1;
      centre = 2 * first[clusters] + width - 1;
      clusters++;

      // Partner and rival
      partners = traffic.pick(0, 99) < 35 ? 2 : 1;
      for (int p = 0; p < partners; p++) begin
        width = traffic.pick(0, 99) < 6 ? 4 : traffic.pick(1, 3);
        first[clusters] = (centre + traffic.pick(-window - 2, window + 2) - width + 1 + 1024) / 2 - 512;
        widths[clusters] = width;
        is_seed[clusters] = 0;
        clusters++;
      end
    end

    // Stray correlation cluster
    if (traffic.pick(0, 99) < 40) begin
      width = traffic.pick(1, 4);
      first[clusters] = STRIPS * traffic.pick(1, BOUNDARIES) + traffic.pick(-9, 8);
      widths[clusters] = width;
      is_seed[clusters] = 0;
      clusters++;
    end

    seed_layer = '0;
    corr_layer = '0;
    for (int i = 0; i < clusters; i++)
      if (is_seed[i])
        add_cluster(seed_layer, first[i], widths[i]);
      else
        add_cluster(corr_layer, first[i], widths[i]);
    traffic.directed_seed[bunch] = seed_layer;
    traffic.directed_corr[bunch] = corr_layer;
    module_stubs(seed_layer, corr_layer, window, 0, 0, list);
    edge_truth[bunch] = list;
    edge_window[bunch] = window;
  endfunction

  // Runs as chip:first-last, with both chips for a run across an edge
  function automatic string edge_layer_text(layer_t layer);
    cluster_t runs [$];
    string text;
    strip_runs(layer, 0, MODULE_STRIPS - 1, runs);
    text = "";
    foreach (runs[i]) begin
      if (runs[i].first == runs[i].last)
        text = {text, $sformatf(" %0d:%0d", runs[i].first / STRIPS, runs[i].first % STRIPS)};
      else if (runs[i].first / STRIPS == runs[i].last / STRIPS)
        text = {text, $sformatf(" %0d:%0d-%0d", runs[i].first / STRIPS, runs[i].first % STRIPS,
                                runs[i].last % STRIPS)};
      else
        text = {text, $sformatf(" %0d:%0d-%0d:%0d", runs[i].first / STRIPS, runs[i].first % STRIPS,
                                runs[i].last / STRIPS, runs[i].last % STRIPS)};
    end
    return text == "" ? " none" : text;
  endfunction

  function automatic string edge_stubs_text(true_stub_t list [$]);
    string text;
    text = "";
    foreach (list[i])
      text = {text, " ", stub_text(list[i].chip, list[i].address, list[i].bend)};
    return text == "" ? " none" : text;
  endfunction

  // First positions of finder b's matched owned seed clusters, in output order
  function automatic void finder_order(int view, int window, layer_t seed_layer, layer_t corr_layer,
                                       ref int order [$]);
    bit [11:0] seed_view;
    bit [11:0] corr_view;
    cluster_t seeds [$];
    cluster_t corrs [$];
    int h;
    bit crossing;
    bit owned;
    bit matched;
    order.delete();
    for (int p = 0; p < 12; p++) begin
      seed_view[p] = seed_layer[view + p];
      corr_view[p] = corr_layer[view + p];
    end
    complete_clusters(seed_view, seeds);
    complete_clusters(corr_view, corrs);
    foreach (seeds[i]) begin
      h = seeds[i].first + seeds[i].last;
      crossing = seeds[i].first <= 5 && seeds[i].last >= 6;
      owned = crossing
           || (seeds[i].last <= 5 && (h + window >= 12 || (corr_view[5] && corr_view[6] && h + window >= 8)))
           || (seeds[i].first >= 6 && (h - window <= 10 || (corr_view[5] && corr_view[6] && h - window <= 14)));
      matched = 0;
      foreach (corrs[j])
        if (magnitude(corrs[j].first + corrs[j].last - h) <= window)
          matched = 1;
      if (!owned || !matched)
        continue;
      if (crossing)
        order.push_front(seeds[i].first);
      else
        order.push_back(seeds[i].first);
    end
  endfunction

  // Partner at a module half-strip that is a chip's own part of a
  // correlation run across the edge; upper is set for the finder's upper chip
  function automatic bit partner_cut(int boundary, bit upper, int partner, cluster_t corrs [$]);
    int edge_strip;
    int piece_first;
    int piece_last;
    edge_strip = STRIPS * (boundary + 1);
    foreach (corrs[j])
      if (corrs[j].first < edge_strip && corrs[j].last >= edge_strip) begin
        piece_first = upper ? edge_strip : corrs[j].first;
        piece_last = upper ? corrs[j].last : edge_strip - 1;
        if (piece_last - piece_first < 3 && piece_first + piece_last == partner)
          return 1;
      end
    return 0;
  endfunction

  // Cases at one boundary for a seed of at most three strips, bits 1 to 6;
  // upper is set when the seed's chip is the finder's upper chip
  function automatic bit [EDGE_CASES:0] boundary_cases(int boundary, bit upper, cluster_t seed, int centre,
                                                       int window, layer_t seed_layer, layer_t corr_layer,
                                                       cluster_t corrs [$], bit [63:0] word);
    int edge_strip;
    int view;
    int h;
    int hc;
    int order [$];
    bit complete;
    bit crossing;
    bit cut;
    bit [EDGE_CASES:0] cases;

    edge_strip = STRIPS * (boundary + 1);
    view = edge_strip - 6;
    h = centre - 2 * view;
    complete = seed.first - view >= 1 && seed.last - view <= 10;
    crossing = seed.first < edge_strip && seed.last >= edge_strip;
    cases = '0;

    // Chip stub paired with its own chip's part of a correlation run across the edge
    cut = 0;
    for (int s = 0; s < 3; s++)
      if (!crossing && int'(word[12 * s +: 8]) == centre % (2 * STRIPS))
        cut |= partner_cut(boundary, upper, centre + signed4(word[12 * s + 8 +: 4]), corrs);

    // (i) a cluster that the finder cannot see whole lies within the window
    if (cut && complete)
      foreach (corrs[j]) begin
        hc = corrs[j].first + corrs[j].last;
        if (corrs[j].last - corrs[j].first < 3 && magnitude(hc - centre) <= window
            && (corrs[j].first <= view || corrs[j].last >= view + 11))
          cases[1] = 1;
      end

    // (ii) seed not complete in the view
    if (cut && !complete)
      cases[2] = 1;

    // (iii) window past the view
    if (complete && !crossing && ((seed.last - view <= 5 && h + window >= 20)
                                  || (seed.first - view >= 6 && h - window <= 2)))
      cases[3] = 1;

    // (iv) no finder slot
    finder_order(view, window, seed_layer, corr_layer, order);
    foreach (order[n])
      if (complete && order[n] == seed.first - view && n >= BOUNDARY_STUBS)
        cases[4] = 1;

    // (vi) correlation run across the edge wider than three strips, within reach
    foreach (corrs[j])
      if (corrs[j].first < edge_strip && corrs[j].last >= edge_strip && corrs[j].last - corrs[j].first >= 3
          && 2 * corrs[j].first <= centre + window && 2 * corrs[j].last >= centre - window)
        cases[6] = 1;
    return cases;
  endfunction

  // Cases that may explain a difference at the seed centred on a module
  // half-strip, bits 1 to 6, none when no case applies
  function automatic bit [EDGE_CASES:0] edge_cases(int bunch, int centre);
    layer_t seed_layer;
    layer_t corr_layer;
    cluster_t seeds [$];
    cluster_t corrs [$];
    cluster_t seed;
    bit [511:0] words;
    bit [63:0] word;
    bit found;
    bit reported;
    int stubs;
    int chip;
    int window;
    bit [EDGE_CASES:0] cases;

    seed_layer = traffic.directed_seed[bunch];
    corr_layer = traffic.directed_corr[bunch];
    window = edge_window[bunch];
    strip_runs(seed_layer, 0, MODULE_STRIPS - 1, seeds);
    strip_runs(corr_layer, 0, MODULE_STRIPS - 1, corrs);
    cases = '0;

    found = 0;
    foreach (seeds[i])
      if (seeds[i].first + seeds[i].last == centre && seeds[i].last - seeds[i].first < 3) begin
        seed = seeds[i];
        found = 1;
      end

    // (vi) a chip's part of a seed run across an edge wider than three strips
    if (!found) begin
      foreach (seeds[i])
        if (2 * seeds[i].first <= centre && centre <= 2 * seeds[i].last && seeds[i].last - seeds[i].first >= 3
            && seeds[i].first / STRIPS != seeds[i].last / STRIPS)
          cases[6] = 1;
      return cases;
    end

    // (v) the seed's chip reports three other stubs
    chip = centre / (2 * STRIPS);
    words = traffic.bunch_words(bunch);
    word = words[64 * chip +: 64];
    stubs = 0;
    reported = 0;
    for (int s = 0; s < 3; s++) begin
      stubs += word[12 * s +: 8] <= 8'd253;
      reported |= int'(word[12 * s +: 8]) == centre % (2 * STRIPS);
    end
    if (stubs == 3 && !reported && seed.first / STRIPS == seed.last / STRIPS)
      cases[5] = 1;

    for (int b = chip - 1; b <= chip; b++)
      if (b >= 0 && b < BOUNDARIES)
        cases |= boundary_cases(b, b == chip - 1, seed, centre, window, seed_layer, corr_layer, corrs, word);
    return cases;
  endfunction

  // Conditions of the named cases that a scene holds, whether or not its
  // frame differs: bit 1 a chip stub with a cut partner, bit 2 the same with
  // its seed not complete in the view, bit 4 a finder with more matched owned
  // seeds than slots, bit 5 a chip with three stubs, bit 6 a run across an
  // edge wider than three strips
  function automatic bit [EDGE_CASES:0] edge_conditions(int bunch);
    layer_t seed_layer;
    layer_t corr_layer;
    cluster_t seeds [$];
    cluster_t corrs [$];
    bit [511:0] words;
    bit [63:0] word;
    int order [$];
    int centre;
    int stubs;
    int view;
    bit [EDGE_CASES:0] conditions;

    seed_layer = traffic.directed_seed[bunch];
    corr_layer = traffic.directed_corr[bunch];
    strip_runs(seed_layer, 0, MODULE_STRIPS - 1, seeds);
    strip_runs(corr_layer, 0, MODULE_STRIPS - 1, corrs);
    words = traffic.bunch_words(bunch);
    conditions = '0;

    for (int k = 0; k < CHIPS; k++) begin
      word = words[64 * k +: 64];
      stubs = 0;
      for (int s = 0; s < 3; s++) begin
        if (word[12 * s +: 8] > 8'd253)
          continue;
        stubs++;
        centre = 2 * STRIPS * k + int'(word[12 * s +: 8]);
        for (int b = k - 1; b <= k; b++) begin
          if (b < 0 || b >= BOUNDARIES
              || !partner_cut(b, b == k - 1, centre + signed4(word[12 * s + 8 +: 4]), corrs))
            continue;
          conditions[1] = 1;
          view = STRIPS * (b + 1) - 6;
          foreach (seeds[i])
            if (seeds[i].first + seeds[i].last == centre && (seeds[i].first <= view || seeds[i].last >= view + 11))
              conditions[2] = 1;
        end
      end
      conditions[5] |= stubs == 3;
    end

    for (int b = 0; b < BOUNDARIES; b++) begin
      finder_order(STRIPS * (b + 1) - 6, edge_window[bunch], seed_layer, corr_layer, order);
      conditions[4] |= order.size() > BOUNDARY_STUBS;
    end

    foreach (seeds[i])
      conditions[6] |= seeds[i].last - seeds[i].first >= 3 && seeds[i].first / STRIPS != seeds[i].last / STRIPS;
    foreach (corrs[i])
      conditions[6] |= corrs[i].last - corrs[i].first >= 3 && corrs[i].first / STRIPS != corrs[i].last / STRIPS;
    return conditions;
  endfunction

  // One frame against the model and the module
  function automatic void judge_edge_bunch(int bunch, bit [63:0] frame);
    bit [511:0] flat;
    bit [63:0] words [CHIPS];
    bit used [CHIPS];
    stub_config_t settings;
    stub_t survivors [$];
    bit [63:0] expected;
    true_stub_t truth [$];
    true_stub_t shown [$];
    true_stub_t differing [$];
    true_stub_t stub;
    bit taken [$];
    bit found;
    bit outside;
    bit [EDGE_CASES:0] cases;
    bit [EDGE_CASES:0] stub_cases;
    bit [EDGE_CASES:0] conditions;
    string names;
    string chip_stubs;

    // Frame tied to its bunch through the model, mark included
    flat = traffic.bunch_words(bunch);
    for (int k = 0; k < CHIPS; k++) begin
      words[k] = flat[64 * k +: 64];
      used[k] = 1;
    end
    settings.window = edge_window[bunch];
    settings.bend_threshold = int'(board.config_value[REG_BEND_THRESHOLD]);
    for (int b = 0; b < BOUNDARIES; b++)
      settings.offset[b] = 0;
    settings.boundary_stubs = BOUNDARY_STUBS;
    expected = stub_frame(words, used, 12'(bunch), settings, survivors);
    if (frame !== expected) begin
      edge_untied++;
      board.fail($sformatf("edge_random: frame %016h for bunch %0d, where the model gives %016h", frame, bunch,
                           expected));
      return;
    end
    if (survivors.size() > FRAME_STUBS) begin
      edge_crowded++;
      return;
    end
    edge_judged++;
    conditions = edge_conditions(bunch);
    for (int c = 1; c <= EDGE_CASES; c++)
      edge_scenes_with[c] += conditions[c];

    // Stubs in one list and not in the other
    truth = edge_truth[bunch];
    for (int i = 0; i < frame[62:60]; i++) begin
      stub.chip = int'(frame[15 * i + 12 +: 3]);
      stub.address = int'(frame[15 * i + 4 +: 8]);
      stub.bend = signed4(frame[15 * i +: 4]);
      stub.finder_bend = stub.bend;
      shown.push_back(stub);
      taken.push_back(0);
    end
    foreach (truth[t]) begin
      found = 0;
      foreach (shown[i])
        if (!found && !taken[i] && shown[i].chip == truth[t].chip && shown[i].address == truth[t].address
            && shown[i].bend == truth[t].bend) begin
          taken[i] = 1;
          found = 1;
        end
      if (!found)
        differing.push_back(truth[t]);
    end
    foreach (shown[i])
      if (!taken[i])
        differing.push_back(shown[i]);
    if (differing.size() == 0) begin
      edge_matches++;
      return;
    end

    // Cases
    cases = '0;
    outside = 0;
    foreach (differing[i]) begin
      stub_cases = edge_cases(bunch, 2 * STRIPS * differing[i].chip + differing[i].address);
      cases |= stub_cases;
      outside |= stub_cases == 0;
    end
    if (outside)
      edge_outside++;
    else
      for (int c = 1; c <= EDGE_CASES; c++)
        if (cases[c]) begin
          edge_first_case[c]++;
          break;
        end
    for (int c = 1; c <= EDGE_CASES; c++)
      edge_any_case[c] += cases[c];
    if (!outside)
      return;

    names = "";
    for (int c = 1; c <= EDGE_CASES; c++)
      if (cases[c])
        names = {names, $sformatf(" %0d", c)};
    chip_stubs = "";
    for (int k = 0; k < CHIPS; k++)
      for (int s = 0; s < 3; s++)
        if (words[k][12 * s +: 8] <= 8'd253)
          chip_stubs = {chip_stubs, " ", stub_text(k, int'(words[k][12 * s +: 8]),
                                                   signed4(words[k][12 * s + 8 +: 4]))};
    board.fail($sformatf("edge_random: bunch %0d differs from the module outside the named cases", bunch));
    if (edge_outside <= EDGE_PRINT_LIMIT) begin
      $display("  window %0d, seed layer%s", edge_window[bunch], edge_layer_text(traffic.directed_seed[bunch]));
      $display("  correlation layer%s", edge_layer_text(traffic.directed_corr[bunch]));
      $display("  module%s", edge_stubs_text(truth));
      $display("  frame%s", edge_stubs_text(shown));
      $display("  chip stubs%s; cases of the other differing stubs:%s", chip_stubs == "" ? " none" : chip_stubs,
               names == "" ? " none" : names);
    end
  endfunction

  task automatic test_edge_random();
    int window;
    int base;
    for (int k = 0; k < CHIPS; k++) begin
      lag[k] = 0;
      phase[k] = k % 3;
    end
    for (int c = 0; c <= EDGE_CASES; c++) begin
      edge_first_case[c] = 0;
      edge_any_case[c] = 0;
      edge_scenes_with[c] = 0;
    end

    // Empty bunches take the reads that follow the reset
    for (int b = 5001; b < 5040; b++)
      traffic.empty_bunch[b] = 1;
    traffic.start_chips(5001, lag, phase, 1);
    run_slots(8);
    stop_chips();

    for (int group = 0; group < EDGE_GROUPS; group++) begin
      window = traffic.pick(2, 7);
      configure(REG_WINDOW, 8'(window));
      traffic.chip_window = window;
      base = traffic.next_bunch[0];
      for (int i = 0; i < EDGE_GROUP_BUNCHES; i++)
        edge_scene(base + i, window);

      kept_stub_frames.delete();
      keep_stub_frames = 1;
      resume_chips();
      run_slots(EDGE_GROUP_BUNCHES);
      stop_chips();
      keep_stub_frames = 0;
      if (kept_stub_frames.size() != EDGE_GROUP_BUNCHES) begin
        board.fail($sformatf("edge_random: %0d stub frames for the %0d bunches from %0d", kept_stub_frames.size(),
                             EDGE_GROUP_BUNCHES, base));
        continue;
      end
      foreach (kept_stub_frames[i])
        judge_edge_bunch(base + i, kept_stub_frames[i]);
    end

    $display("BENCH NOTE edge_random: %0d bunches judged, %0d as on the module, %0d differ: (i) %0d, (ii) %0d, (iii) %0d, (iv) %0d, (v) %0d, (vi) %0d, outside the cases %0d",
             edge_judged, edge_matches, edge_judged - edge_matches, edge_first_case[1], edge_first_case[2],
             edge_first_case[3], edge_first_case[4], edge_first_case[5], edge_first_case[6], edge_outside);
    $display("BENCH NOTE edge_random: differing bunches where each case applies: (i) %0d, (ii) %0d, (iii) %0d, (iv) %0d, (v) %0d, (vi) %0d; %0d bunches with over four survivors not judged, %0d frames unlike the model",
             edge_any_case[1], edge_any_case[2], edge_any_case[3], edge_any_case[4], edge_any_case[5],
             edge_any_case[6], edge_crowded, edge_untied);
    $display("BENCH NOTE edge_random: judged scenes with a cut partner %0d, the same with its seed not complete in the view %0d, a finder with more matched seeds than slots %0d, a chip with three stubs %0d, a run across an edge wider than three strips %0d",
             edge_scenes_with[1], edge_scenes_with[2], edge_scenes_with[4], edge_scenes_with[5],
             edge_scenes_with[6]);
    if (edge_judged < 200)
      board.fail($sformatf("edge_random: only %0d bunches judged against the module", edge_judged));
  endtask

  // Directed bunches from the next one on, each judged against the module
  task automatic run_directed(string name, int made);
    int judged;
    judged = board.truth_frames;
    resume_chips();
    run_slots(made + 4);
    stop_chips();
    judged = board.truth_frames - judged;
    if (judged != made)
      board.fail($sformatf("%s: %0d of %0d directed bunches judged against the module", name, judged, made));
  endtask

  // Finders at every offset, with the chips at the same one and window 3:
  // chip stubs seen cut that the finder's stub replaces, and full finder
  // slots that a seed the finder does not own must leave alone. Then, with
  // the chips' offset one above the finders' 0, which seeds a finder owns
  // beside a correlation run across the edge, at windows 2 and 5.
  task automatic test_edge_offsets();
    int made;
    int base;
    for (int k = 0; k < CHIPS; k++) begin
      lag[k] = 0;
      phase[k] = k % 3;
    end

    // Cut chip stubs and full slots
    traffic.send_write(REG_WINDOW, 8'd3);
    traffic.chip_window = 3;
    base = 5001;
    for (int offset = -8; offset <= 7; offset++) begin
      for (int b = 0; b < BOUNDARIES; b++)
        traffic.send_write(REG_OFFSET + b, 8'(offset));
      wait_downlink();
      for (int k = 0; k < CHIPS; k++)
        traffic.chip_offset[k] = offset;
      made = traffic.cut_sweep(base, 3, offset);
      made += traffic.slot_sweep(base + made, 3, offset);
      if (offset == -8)
        traffic.start_chips(base, lag, phase, 1);
      run_directed($sformatf("edge_offsets, offset %0d", offset), made);
      base = traffic.next_bunch[0];
    end

    // Ownership
    for (int b = 0; b < BOUNDARIES; b++)
      traffic.send_write(REG_OFFSET + b, 8'd0);
    for (int k = 0; k < CHIPS; k++)
      traffic.chip_offset[k] = 1;
    for (int window = 2; window <= 5; window += 3) begin
      configure(REG_WINDOW, 8'(window));
      traffic.chip_window = window;
      made = traffic.owner_sweep(traffic.next_bunch[0], window);
      run_directed($sformatf("edge_offsets, ownership at window %0d", window), made);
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

  // Resync, read_depth and chip_enable written while words are in the
  // receivers, on their way to the SRAMs and in the stub pipeline
  task automatic test_inflight();
    int write_edge;
    for (int k = 0; k < CHIPS; k++)
      lag[k] = traffic.pick(0, 2);
    phase = '{0, 1, 0, 2, 1, 2, 0, 1};
    for (int b = 3990; b < 4800; b++)
      traffic.case_stub_per_chip(b);
    measure_crossing();
    configure(REG_READ_DEPTH, 8'd255);
    traffic.start_chips(4001, lag, phase, 1);
    run_slots(30);

    // Case D1: chip 2 stops and the reads wait for it. Lowering read_depth
    // forces the read decided in the write's cycle, and not the one before
    // it, and the backlog then stays behind the other chips.
    traffic.running[2] = 0;
    fork
      run_slots(90);
      begin
        wait_cycles(60);
        send_timed_write(REG_READ_DEPTH, 8'd8, write_edge);
        check_reads_around("D1", write_edge, 0);
      end
    join

    // Case D2: resync amid that backlog. The read decided in the resync's
    // cycle still leaves, a word completing at W-1 is the chip's last before
    // the resync, and one completing at W, placed in the first cycle after
    // the resync acts, opens the count again at or above the read pointer.
    fork
      run_slots(90);
      begin
        send_timed_write(REG_CONTROL, 8'h01, write_edge);
        check_words_met("D2", 0);
        check_reads_around("D2", write_edge, 1);
      end
    join

    // Case D3: chips 0, 1 and 3 and chips 5 to 7 are disabled while their
    // words are in flight and the reads run on the backlog. Each group has a
    // chip in every completion phase. The words of chips 0, 1 and 3 that
    // complete at W-1 and W carry a wrong tag, chips 5 to 7 send a single
    // beat in those slots, and only what ends before W may count as an error.
    fork
      run_slots(60);
      begin
        aim_write(write_edge);
        mark_edges(write_edge, 8'h0B, 8'hE0);
        send_aimed_write(REG_CHIP_ENABLE, 8'h14, write_edge);
        check_words_met("D3", 1);
        check_reads_around("D3", write_edge, 1);
      end
    join

    // Chip 2 returns with chip 4's bunch, then the backlog drains
    traffic.next_bunch[2] = traffic.next_bunch[4] - lag[4] + lag[2];
    traffic.running[2] = 1;
    run_slots(20);
    stop_chips();
    read_counters();

    // Case D4: the six chips are enabled again while they send. A word that
    // completes before the write edge is dropped and the chip's next word is
    // a first word, and a single beat counts only from W on.
    resume_chips();
    for (int k = 0; k < CHIPS; k++)
      traffic.push_idle(k, phase[k]);
    run_slots(20);
    fork
      run_slots(60);
      begin
        aim_write(write_edge);
        mark_edges(write_edge, 8'h00, 8'hE0);
        send_aimed_write(REG_CHIP_ENABLE, 8'hFF, write_edge);
        check_words_met("D4", 1);
      end
    join
    stop_chips();
    read_counters();
  endtask

  // Case P1: a reset pulse in test mode between two edges, then functional
  // traffic without a further reset. The pulse clears the core, so every SRAM
  // address must hold the empty word, and the read of count 0x100, which
  // finds a gap of chip 1 at address 0, must not return chip 1's last word
  // from before the pulse. Chip 1 ends that earlier pass at a count with the
  // same bits [11:8].
  task automatic test_pulse_clear();
    int skip;
    for (int k = 0; k < CHIPS; k++) begin
      lag[k] = 0;
      phase[k] = k % 3;
    end
    for (int b = 6000; b < 6700; b++)
      traffic.case_stub_per_chip(b);
    traffic.start_chips(6001, lag, phase, 1);
    run_slots(290);
    stop_chips();
    if (board.chips[1].placed_count[11:8] != 4'd1)
      board.fail($sformatf("bench: chip 1 ended at count %0d, not in the pass that P1 needs",
                           board.chips[1].placed_count));

    test_mode = 1'b1;
    pulse_core_reset_in_test_mode();
    board.model_reset_pulse(cycle + 1);
    wait_cycles(4);
    test_mode = 1'b0;
    wait_cycles(CLEAR_CYCLES + 10);

    // After the reset the first word takes its tag as count
    traffic.start_chips(6301, lag, phase, 1);
    skip = 256 + 16 * (traffic.next_bunch[0] / 16);
    traffic.action[traffic.action_key(1, skip)] = ACT_SKIP;
    run_slots(skip - traffic.next_bunch[0] + 20);
    stop_chips();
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

  // Write packets cut by read markers while a stub frame leaves every third
  // cycle. The bytes drift against the frames, so some cuts find the output
  // register taken by a frame, and their read must wait for the cut's reply.
  task automatic cut_reads_among_frames();
    int read_address [8] = '{REG_IDENTITY, REG_CHIP_ENABLE, REG_READ_DEPTH, REG_WINDOW, REG_BEND_THRESHOLD,
                             REG_OFFSET + 3, REG_PACKET_ERRORS, REG_CONTROL};
    int cuts = 0;
    int cuts_after_frame = 0;
    bit sent = 0;
    bit frame_before = 0;
    traffic.tracks_high = 4;
    traffic.set_lags(2, lag, phase);
    traffic.start_chips(9001, lag, phase, 1);
    run_slots(30);
    fork
      run_slots(120);
      begin
        for (int i = 0; i < 32; i++) begin
          traffic.byte_queue.push_back({2'b11, 6'(i % 2 == 0 ? REG_WINDOW : REG_OFFSET + i % 7)});
          if (i % 3 == 2)
            traffic.byte_queue.push_back({4'b0100, 4'(i)});
          traffic.send_read(read_address[i % 8]);
        end
        wait_downlink();
        sent = 1;
      end

      // Cut replies after a frame
      while (!sent) begin
        @(negedge clk);
        if (frame_valid === 1'b1 && frame_data[63:58] === {4'hF, 2'd3}) begin
          cuts++;
          cuts_after_frame += frame_before;
        end
        frame_before = frame_valid === 1'b1 && frame_data[63:60] !== 4'hF;
      end
    join
    $display("BENCH NOTE cut replies: %0d, %0d of them straight after a stub frame", cuts, cuts_after_frame);
    if (cuts_after_frame == 0)
      board.fail("bench: no cut reply followed a stub frame");
    read_counters();
  endtask

  // Core reset in traffic, then a restart at count 0 with chip 5 behind.
  // Chip 5 was placed before the reset, and after it its first word is of
  // the bunch before the read pointer (tag 15, count 4095). It then has no
  // written count, so the read of count 0 must wait for its next word, and
  // a count written before the reset must not stand in for one.
  task automatic restart_at_zero();
    fork
      run_slots(150);
      begin
        wait_cycles(30);
        assert_core_reset(0.4);
        wait_cycles(4);
        release_core_reset(0.6);
        for (int k = 0; k < CHIPS; k++) begin
          first[k] = k == 5 ? 9599 : 9600;
          phase[k] = k % 3;
        end
        align_at_e259(first, phase, -1);

        // Chip 5 late and paused
        traffic.hold_slots[5] = 3;
        while (traffic.next_bunch[5] != 9600)
          @(negedge clk);
        traffic.hold_slots[5] = 3;
      end
    join
    traffic.send_read(REG_LOST_FLAGS);
    traffic.send_read(REG_LATE_COUNT + 5);
    wait_downlink();

    // Loss at read_depth 4
    stop_chips();
    configure(REG_READ_DEPTH, 8'd4);
    resume_chips();
    run_slots(30);
    traffic.send_read(REG_LOST_FLAGS);
    traffic.send_read(REG_LATE_COUNT + 5);
    wait_downlink();
    stop_chips();
    read_counters();
  endtask

  task automatic test_cut_restart();
    cut_reads_among_frames();
    restart_at_zero();
  endtask

  // Read after a chip_enable write that leaves chip 0 the only chip that can lead
  // Chips 1 to 3 run three bunches ahead of chip 0 at read_depth 3, so the
  // reads are forced at chip 0's words, and chip 0 is lost and placed again
  // over and over. The write of 0x31 keeps chip 0, disables chips 1 to 3 and
  // enables the silent chips 4 and 5. Each trial shifts the streams by one
  // cycle against the downlink and waits a different time, so that chip 0's
  // word of the bunch to be read falls at every distance from the write edge.
  int read_trials = 0;
  int read_rejoined = 0;
  int read_in_step = 0;
  int read_early = 0;
  int read_missing = 0;

  // A trial is judged when chip 0 is placed and not lost for the first read
  // decided with the new value, at count r. That holds when the read sampled
  // at W used chip 0's word of r-1, or when chip 0 was lost then and its word
  // of r completed at W-3 or W-2, after that read and before W.
  task automatic judge_enable_read(int write_edge, int near);
    int prior_frame;
    int next_frame;
    int bunch;
    int low_bits;
    int word;
    int lead_word;
    int sample;
    bit in_step;
    bit rejoined;
    read_trials++;
    prior_frame = frame_at(write_edge + 8);
    if (prior_frame < 0)
      return;
    low_bits = stub_bunch(frame_log[prior_frame].data, 1);
    if (low_bits < 0)
      return;
    for (int k = 2; k <= 3; k++)
      if (stub_bunch(frame_log[prior_frame].data, k) != low_bits)
        return;
    bunch = nearest_bunch(low_bits, near) + 1;
    word = edge_of_word(0, bunch);
    in_step = stub_bunch(frame_log[prior_frame].data, 0) == low_bits;
    rejoined = stub_bunch(frame_log[prior_frame].data, 0) < 0 && word >= write_edge - 3 && word <= write_edge - 2;
    if (!in_step && !rejoined)
      return;
    read_in_step += in_step;
    read_rejoined += rejoined;

    // Chips 4 and 5 are not ready, so the read of r waits until chip 0 is
    // read_depth ahead, and chip 0's word of r is in its SRAM by then
    next_frame = prior_frame + 1;
    if (next_frame >= frame_log.size()) begin
      board.fail($sformatf("enable_read: no stub frame followed the write at edge %0d", write_edge));
      return;
    end
    sample = frame_log[next_frame].edge_index - 8;
    lead_word = edge_of_word(0, bunch + 3);
    $display("BENCH NOTE enable_read: write edge %0d, chip 0 %s at bunch %0d with its word at W%0d, next read sampled at W+%0d",
             write_edge, in_step ? "in step" : "placed again", bunch, word - write_edge, sample - write_edge);
    if (sample <= lead_word) begin
      read_early++;
      board.fail($sformatf("enable_read: the read after the write at edge %0d is sampled at W+%0d, before chip 0's word of bunch %0d completed at W+%0d",
                           write_edge, sample - write_edge, bunch + 3, lead_word - write_edge));
    end
    if (stub_bunch(frame_log[next_frame].data, 0) != bunch % NUMBERED_RANGE) begin
      read_missing++;
      board.fail($sformatf("enable_read: the frame after edge %0d lacks chip 0's stub of bunch %0d: %016h",
                           frame_log[next_frame].edge_index, bunch, frame_log[next_frame].data));
    end
  endtask

  task automatic test_enable_read();
    int write_edge;
    int near;
    for (int k = 0; k < CHIPS; k++) begin
      lag[k] = k == 0 ? 3 : 0;
      phase[k] = k == 0 ? 1 : 0;
    end
    for (int b = 9980; b < 11200; b++)
      traffic.case_numbered_stub(b);
    measure_crossing();
    configure(REG_READ_DEPTH, 8'd3);
    configure(REG_CHIP_ENABLE, 8'h0F);
    traffic.start_chips(10001, lag, phase, 1);
    for (int k = 4; k < CHIPS; k++)
      traffic.running[k] = 0;
    fork
      run_bunches();
      begin
        wait_cycles(60);

        // Trials
        for (int trial = 0; trial < 40; trial++) begin
          for (int k = 0; k < CHIPS; k++)
            traffic.push_idle(k, 1);
          wait_cycles(20 + 7 * trial % 17);
          send_timed_write(REG_CHIP_ENABLE, 8'h31, write_edge);
          near = traffic.next_bunch[1];
          wait_cycles(60);
          judge_enable_read(write_edge, near);
          send_timed_write(REG_CHIP_ENABLE, 8'h0F, write_edge);
        end
        bunches_done = 1;
      end
    join
    $display("BENCH NOTE enable_read: %0d trials, chip 0 placed again at r in %0d and in step in %0d; the next read was early in %0d and lacked chip 0's word in %0d",
             read_trials, read_rejoined, read_in_step, read_early, read_missing);
    if (read_rejoined < 4)
      board.fail($sformatf("bench: chip 0 was placed again at r just before the write in only %0d of %0d trials",
                           read_rejoined, read_trials));
    read_counters();
  endtask

  // Read after a chip_enable write that leaves no chip of the new value in step
  // Chips 1 and 6 lead, and chips 0 and 5 run two bunches behind them, two
  // cycles earlier in the slot, at read_depth 1. Every read is forced by the
  // leaders, finds chips 0 and 5 not ready and makes them lost, and their next
  // word, placed at the read pointer, clears the flag again. Chips 2, 3, 4 and
  // 7 are silent, and chips 3, 4 and 7 are lost. The write of 0x35 keeps chips
  // 0, 4 and 5, enables chip 2 and disables the leaders. A trial is judged
  // when chips 0 and 5 were lost for the read sampled at W, of bunch r - 1,
  // and their words of r completed at W-2, so that they are placed at W. Every
  // chip of the new value was then lost or unplaced after W-1, so the read
  // decided at W+1 has no leader, and chip 2 is never ready: the read of r
  // waits until chip 0 or 5 is placed at r + 1, and holds both chips' words.
  // Each trial shifts the streams by one cycle against the downlink. In the
  // trials where chip 1's word of r + 1 completed at W-4 or earlier, the
  // leader under the old value was already r + 1 at W-1, so a read sampled at
  // W+3 would have been forced by the chips that the write disabled.
  int lost_trials = 0;
  int lost_judged = 0;
  int lost_stale = 0;
  int lost_early = 0;
  int lost_missing = 0;

  task automatic judge_enable_lost(int write_edge, int near);
    int prior_frame;
    int next_frame;
    int low_bits;
    int bunch;
    int lead_word;
    int sample;
    bit stale;
    lost_trials++;
    prior_frame = frame_at(write_edge + 8);
    if (prior_frame < 0)
      return;
    low_bits = stub_bunch(frame_log[prior_frame].data, 1);
    if (low_bits < 0 || stub_bunch(frame_log[prior_frame].data, 6) != low_bits)
      return;
    if (stub_bunch(frame_log[prior_frame].data, 0) >= 0 || stub_bunch(frame_log[prior_frame].data, 5) >= 0)
      return;
    bunch = nearest_bunch(low_bits, near) + 1;
    if (edge_of_word(0, bunch) != write_edge - 2 || edge_of_word(5, bunch) != write_edge - 2)
      return;
    lost_judged++;
    // The leader under the old value was r + 1 at W-1
    stale = edge_of_word(1, bunch + 1) <= write_edge - 4;
    lost_stale += stale;

    next_frame = prior_frame + 1;
    if (next_frame >= frame_log.size()) begin
      board.fail($sformatf("enable_lost: no stub frame followed the write at edge %0d", write_edge));
      return;
    end
    // The word of r + 1 that makes chip 0 or 5 lead is placed at C+2 and seen
    // by a read decision two edges later, whose address is sampled two edges
    // after that
    sample = frame_log[next_frame].edge_index - 8;
    lead_word = edge_of_word(0, bunch + 1);
    if (edge_of_word(5, bunch + 1) < lead_word)
      lead_word = edge_of_word(5, bunch + 1);
    $display("BENCH NOTE enable_lost: write edge %0d, chips 0 and 5 placed again at bunch %0d at W, chip 1's word of %0d at W%0d, next read sampled at W+%0d",
             write_edge, bunch, bunch + 1, edge_of_word(1, bunch + 1) - write_edge, sample - write_edge);
    if (sample < lead_word + 6) begin
      lost_early++;
      board.fail($sformatf("enable_lost: the read after the write at edge %0d is sampled at W+%0d, before chips 0 and 5 lead (their first word of bunch %0d completed at W+%0d)",
                           write_edge, sample - write_edge, bunch + 1, lead_word - write_edge));
    end
    if (stub_bunch(frame_log[next_frame].data, 0) != bunch % NUMBERED_RANGE ||
        stub_bunch(frame_log[next_frame].data, 5) != bunch % NUMBERED_RANGE) begin
      lost_missing++;
      board.fail($sformatf("enable_lost: the frame after edge %0d lacks chip 0's or chip 5's stub of bunch %0d: %016h",
                           frame_log[next_frame].edge_index, bunch, frame_log[next_frame].data));
    end
  endtask

  task automatic test_enable_lost();
    int write_edge;
    int near;
    for (int k = 0; k < CHIPS; k++) begin
      lag[k] = k == 0 || k == 5 ? 2 : 0;
      phase[k] = k == 0 || k == 5 ? 0 : 2;
    end
    for (int b = 9980; b < 14400; b++)
      traffic.case_numbered_stub(b);
    measure_crossing();
    configure(REG_READ_DEPTH, 8'd1);
    configure(REG_CHIP_ENABLE, 8'hFB);
    traffic.start_chips(10001, lag, phase, 1);
    for (int k = 0; k < CHIPS; k++)
      traffic.running[k] = k == 0 || k == 1 || k == 5 || k == 6;
    fork
      run_bunches();
      begin
        wait_cycles(60);

        // Trials
        for (int trial = 0; trial < 80; trial++) begin
          for (int k = 0; k < CHIPS; k++)
            traffic.push_idle(k, 1);
          wait_cycles(20 + 7 * trial % 17);
          send_timed_write(REG_CHIP_ENABLE, 8'h35, write_edge);
          near = traffic.next_bunch[1];
          wait_cycles(60);
          judge_enable_lost(write_edge, near);
          send_timed_write(REG_CHIP_ENABLE, 8'hFB, write_edge);
        end
        bunches_done = 1;
      end
    join
    $display("BENCH NOTE enable_lost: %0d trials, %0d judged, %0d of them with a kept leader ahead; the next read was early in %0d and lacked a word in %0d",
             lost_trials, lost_judged, lost_stale, lost_early, lost_missing);
    if (lost_stale < 3)
      board.fail($sformatf("bench: chips 0 and 5 were placed again at W with a kept leader ahead in only %0d of %0d trials",
                           lost_stale, lost_trials));
    read_counters();
  endtask

  // Frame numbers across resyncs and reopenings
  // A receiver numbers the stub frames from each marked frame, and every stub
  // must belong to the bunch that its frame's number gives. The count of a
  // first word agrees with its bunch only in the tag bits, so each stub is
  // judged on the low four bits of its frame's number.
  bit number_frames = 0;
  int frames_since_mark = -1;
  int closed_segments = 0;
  int numbered_stubs = 0;
  int misnumbered_frames = 0;
  bit segment_faulty = 0;
  int mark_bunch = -1;

  always @(negedge clk)
    if (number_frames && frame_valid === 1'b1 && frame_data[63:60] !== 4'hF)
      number_frame(frame_data);

  function automatic void number_frame(bit [63:0] frame);
    int chip;
    int bunch;
    int wrong_chip;
    int wrong_bunch;
    if (frame[63]) begin
      if (frames_since_mark >= 0) begin
        closed_segments++;
        if (frames_since_mark != 15)
          board.fail($sformatf("frame_numbers: marked frame after edge %0d follows the last marked frame by %0d stub frames, not 16",
                               cycle, frames_since_mark + 1));
      end
      frames_since_mark = 0;
      segment_faulty = 0;
      mark_bunch = -1;
    end else if (frames_since_mark >= 0) begin
      frames_since_mark++;
      if (frames_since_mark == 16)
        board.fail($sformatf("frame_numbers: stub frame after edge %0d is the 16th after a marked frame and is not marked",
                             cycle));
    end
    if (frames_since_mark < 0)
      return;

    wrong_chip = -1;
    wrong_bunch = -1;
    for (int i = 0; i < frame[62:60]; i++) begin
      chip = int'(frame[15 * i + 12 +: 3]);
      bunch = numbered_bunch(chip, int'(frame[15 * i + 4 +: 8]));
      numbered_stubs++;
      if (bunch < 0) begin
        board.fail($sformatf("frame_numbers: stub frame after edge %0d holds a stub that the scene never made: %016h",
                             cycle, frame));
        continue;
      end
      if (frames_since_mark == 0 && mark_bunch < 0)
        mark_bunch = bunch;
      if (bunch % 16 != frames_since_mark % 16 && wrong_chip < 0) begin
        wrong_chip = chip;
        wrong_bunch = bunch;
      end
    end
    if (wrong_chip < 0)
      return;

    // One report for each run of marked frames
    misnumbered_frames++;
    if (!segment_faulty && mark_bunch >= 0)
      board.fail($sformatf("frame_numbers: stub frame after edge %0d is numbered bunch %0d from the marked frame of bunch %0d, but holds chip %0d's stub of bunch %0d (bunches modulo 64): %016h",
                           cycle, (mark_bunch + frames_since_mark) % NUMBERED_RANGE, mark_bunch, wrong_chip,
                           wrong_bunch, frame));
    else if (!segment_faulty)
      board.fail($sformatf("frame_numbers: stub frame after edge %0d is number %0d after a marked frame, but holds chip %0d's stub of bunch %0d (modulo 64): %016h",
                           cycle, frames_since_mark, wrong_chip, wrong_bunch, frame));
    segment_faulty = 1;
  endfunction

  // Eight chips send every bunch crossing, chip k delayed by k bunches, with
  // the default configuration. Resyncs come at different points of the
  // 16-bunch cycle, and each reopening keeps every chip disabled longer.
  task automatic test_frame_numbers();
    int write_edge;
    int close_edge;
    int events;
    int segments;
    for (int k = 0; k < CHIPS; k++) begin
      lag[k] = k;
      phase[k] = 2 * k % 3;
    end
    for (int b = 11980; b < 13400; b++)
      traffic.case_numbered_stub(b);
    measure_crossing();
    number_frames = 1;
    traffic.start_chips(12001, lag, phase, 1);
    events = 0;
    fork
      run_bunches();
      begin
        wait_cycles(160);

        // Resyncs
        for (int i = 0; i < 4; i++) begin
          segments = closed_segments;
          send_timed_write(REG_CONTROL, 8'h01, write_edge);
          events++;
          wait_cycles(110 + 13 * i);
          if (closed_segments == segments)
            board.fail($sformatf("bench: no run of marked frames closed after the resync at edge %0d", write_edge));
        end

        // Reopenings
        for (int i = 0; i < 4; i++) begin
          segments = closed_segments;
          send_timed_write(REG_CHIP_ENABLE, 8'h00, close_edge);
          wait_cycles(12 * i);
          send_timed_write(REG_CHIP_ENABLE, 8'hFF, write_edge);
          $display("BENCH NOTE frame_numbers: every chip disabled from edge %0d to %0d", close_edge, write_edge);
          events++;
          wait_cycles(110 + 17 * i);
          if (closed_segments == segments)
            board.fail($sformatf("bench: no run of marked frames closed after the reopening at edge %0d", write_edge));
        end
        bunches_done = 1;
      end
    join
    stop_chips();
    number_frames = 0;
    $display("BENCH NOTE frame_numbers: %0d resyncs and reopenings, %0d closed runs of marked frames, %0d stubs numbered, %0d frames misnumbered",
             events, closed_segments, numbered_stubs, misnumbered_frames);
    if (closed_segments < 8 || numbered_stubs == 0)
      board.fail($sformatf("bench: only %0d runs from one marked frame to the next, with %0d stubs, were numbered",
                           closed_segments, numbered_stubs));
    if (misnumbered_frames > 0)
      board.fail($sformatf("frame_numbers: %0d stub frames hold stubs of another bunch than their number", misnumbered_frames));
    read_counters();
  endtask

  // ------------------------------------------------------------------
  // Run

  // Tests of one run
  // A run can name several tests, separated by commas. Each starts from power
  // up with its own traffic and scoreboard, as in a run of its own.
  string part_name;
  int earlier_failures = 0;

  task automatic finish_part();
    stop_chips();
    wait_downlink();
    wait_cycles(40);
    board.final_checks(part_name);
    earlier_failures += board.failures;
  endtask

  task automatic finish_run();
    finish_part();
    if (earlier_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", earlier_failures);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic start_part(string name);
    longint unsigned mixed;
    part_name = name;
    mixed = 64'(seed) * 64'd1_000_003;
    for (int i = 0; i < name.len(); i++)
      mixed = mixed * 64'd31 + 64'(name[i]);
    word_edge.delete();
    frame_log.delete();
    traffic = new(mixed);
    power_up();
    board = new(traffic, BOUNDARY_STUBS, period_ns);
    power_on();
  endtask

  task automatic run_part(string name);
    case (name)
      "workload":      test_workload();
      "reset_core":    test_reset_core();
      "reset_bunch":   test_reset_bunch();
      "lost":          test_lost();
      "tags":          test_tags();
      "boundary":      test_boundary();
      "edge_stubs":    test_edge_stubs();
      "edge_random":   test_edge_random();
      "edge_offsets":  test_edge_offsets();
      "packets":       test_packets();
      "inflight":      test_inflight();
      "pulse_clear":   test_pulse_clear();
      "random":        test_random();
      "cut_restart":   test_cut_restart();
      "enable_read":   test_enable_read();
      "enable_lost":   test_enable_lost();
      "frame_numbers": test_frame_numbers();
      default:         board.fail($sformatf("no test named %s", name));
    endcase
  endtask

  initial begin
    wait_cycles(watchdog_cycles);
    $display("BENCH FAIL: watchdog, test %s still running after %0d cycles", test_name, watchdog_cycles);
    $error("BENCH FAIL");
    $finish;
  end

  initial begin
    string names [$];
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    foreach (names[n]) begin
      if (n > 0)
        finish_part();
      start_part(names[n]);
      run_part(names[n]);
    end
    finish_run();
  end

endmodule
