`timescale 1ns/1ps

// Cycles from the aligned SRAM read to the stub frame at the outputs
module latency_tb;

  localparam real PERIOD_NS = 7.2727;
  localparam real BX_PERIOD_NS = 25.0;
  localparam int CHIPS = 8;
  localparam int CLEAR_EDGES = 258;
  localparam int BUNCHES = 120;
  localparam int MIN_MEASURED = 100;

  int latency_limit = 9;

  logic              clk = 1'b0;
  logic              bx_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              bx_rst_n = 1'b0;
  logic [CHIPS-1:0]  stream_valid = '0;
  logic [31:0]       stream_data [CHIPS];
  logic [7:0]        downlink_data = 8'h00;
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

  // Macro pins
  logic [CHIPS-1:0]      macro_enable;
  logic [CHIPS-1:0]      macro_write;
  logic [CHIPS-1:0][7:0] macro_address;

  for (genvar k = 0; k < CHIPS; k++) begin : g_probe
    assign macro_enable[k] = dut.g_chip[k].u_port.u_sram.u_macro.A_MEN;
    assign macro_write[k] = dut.g_chip[k].u_port.u_sram.u_macro.A_WEN;
    assign macro_address[k] = dut.g_chip[k].u_port.u_sram.u_macro.A_ADDR;
  end

  // Clocks
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(BX_PERIOD_NS / 2.0) bx_clk = ~bx_clk;
  end

  int edge_count = 0;
  always @(posedge clk)
    edge_count++;

  // Streams
  // Only chip 0 reports a stub, whose address names the bunch, so that each
  // stub frame can be traced back to its read.
  localparam int NEVER = 1 << 30;

  int start_edge = NEVER;
  int bunch = 0;
  int beat = 0;

  function automatic logic [7:0] bunch_address(int number);
    return 8'(2 * (number % 126));
  endfunction

  function automatic logic [63:0] chip_word(int chip, int number);
    logic [11:0] stub;
    stub = chip == 0 ? {4'd1, bunch_address(number)} : 12'h0FF;
    return {4'(number), 24'd0, 12'h0FF, 12'h0FF, stub};
  endfunction

  always @(negedge clk) begin
    logic [63:0] word;
    for (int k = 0; k < CHIPS; k++) begin
      word = chip_word(k, bunch);
      stream_valid[k] = edge_count + 1 >= start_edge && bunch < BUNCHES && beat != 2;
      stream_data[k] = beat == 0 ? word[31:0] : word[63:32];
    end
    if (edge_count + 1 >= start_edge) begin
      beat = (beat + 1) % 3;
      if (beat == 0)
        bunch++;
    end
  end

  // Replies among the frames
  bit [7:0] byte_queue [$];

  always @(negedge bx_clk)
    downlink_data = byte_queue.size() > 0 ? byte_queue.pop_front() : 8'h00;

  // Reads and frames
  // Pins seen at a falling edge are sampled by the macros at the next rising edge.
  int read_edges [$];
  int read_addresses [$];
  int latencies [$];
  int failures = 0;

  task automatic fail(string message);
    if (failures < 10)
      $display("LATENCY FAIL: %s", message);
    failures++;
  endtask

  always @(negedge clk) begin
    int read_edge;
    int address;
    int latency;
    if (rst_n) begin
      if (macro_enable == '1 && macro_write == '0) begin
        if (macro_address != {CHIPS{macro_address[0]}})
          fail($sformatf("edge %0d reads different addresses: %h", edge_count + 1, macro_address));
        read_edges.push_back(edge_count + 1);
        read_addresses.push_back(int'(macro_address[0]));
      end else if ((macro_enable & ~macro_write) != '0) begin
        fail($sformatf("edge %0d reads only some macros: enable %b write %b",
                       edge_count + 1, macro_enable, macro_write));
      end

      if (frame_valid && frame_data[63:60] != 4'hF) begin
        if (read_edges.size() == 0) begin
          fail($sformatf("stub frame %h after edge %0d without a read", frame_data, edge_count));
        end else begin
          read_edge = read_edges.pop_front();
          address = read_addresses.pop_front();
          latency = edge_count - read_edge;
          latencies.push_back(latency);
          if (frame_data[62:60] != 3'd1 || frame_data[14:4] != {3'd0, bunch_address(address)})
            fail($sformatf("stub frame %h after edge %0d does not hold the stub of address %0d",
                           frame_data, edge_count, address));
          if (latency > latency_limit)
            fail($sformatf("read at edge %0d left after edge %0d, %0d cycles", read_edge, edge_count, latency));
        end
      end
    end
  end

  initial begin
    int longest;
    int shortest;
    void'($value$plusargs("limit=%d", latency_limit));
    foreach (stream_data[k])
      stream_data[k] = '0;

    // Resets, then the clear of the SRAMs
    repeat (4) @(negedge clk);
    bx_rst_n = 1'b1;
    rst_n = 1'b1;
    start_edge = edge_count + 1 + CLEAR_EDGES + 1;

    wait (edge_count >= start_edge + 60);
    for (int i = 0; i < 12; i++)
      byte_queue.push_back(i % 2 == 0 ? 8'h80 : 8'h84);

    wait (bunch >= BUNCHES);
    repeat (80) @(negedge clk);

    // Result
    if (read_edges.size() != 0)
      fail($sformatf("%0d reads gave no stub frame", read_edges.size()));
    if (latencies.size() < MIN_MEASURED)
      fail($sformatf("only %0d reads measured", latencies.size()));
    longest = 0;
    shortest = NEVER;
    foreach (latencies[i]) begin
      longest = latencies[i] > longest ? latencies[i] : longest;
      shortest = latencies[i] < shortest ? latencies[i] : shortest;
    end
    $display("%0d reads, latency %0d to %0d cycles, limit %0d", latencies.size(), shortest, longest, latency_limit);
    $display("FIGURE latency_cycles %0d", longest);
    if (failures == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL: %0d failures", failures);
      $error("LATENCY FAIL");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("LATENCY FAIL: watchdog");
    $error("LATENCY FAIL");
    $finish;
  end

endmodule
