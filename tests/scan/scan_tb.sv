`timescale 1ns/1ps

// Shift test of the stitched scan chains
module scan_tb;

  import scan_chains::*;

  localparam real PERIOD_NS = 40.0;
  localparam int EXTRA_SHIFTS = 96;

  logic        clk = 1'b0;
  logic        bx_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bx_rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        frame_valid;
  logic [63:0] frame_data;

  conc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .stream0_valid (1'b0),
    .stream1_valid (1'b0),
    .stream2_valid (1'b0),
    .stream3_valid (1'b0),
    .stream4_valid (1'b0),
    .stream5_valid (1'b0),
    .stream6_valid (1'b0),
    .stream7_valid (1'b0),
    .stream0_data  (32'd0),
    .stream1_data  (32'd0),
    .stream2_data  (32'd0),
    .stream3_data  (32'd0),
    .stream4_data  (32'd0),
    .stream5_data  (32'd0),
    .stream6_data  (32'd0),
    .stream7_data  (32'd0),
    .bx_clk        (bx_clk),
    .bx_rst_n      (bx_rst_n),
    .downlink_data (8'd0),
    .frame_valid   (frame_valid),
    .frame_data    (frame_data),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  wire [FLOP_COUNT-1:0] chain_state;

  scan_chain_state probes (.state(chain_state));

  localparam int SHIFTS = LONGEST_CHAIN + EXTRA_SHIFTS;

  // Both clocks together
  // Each chain stays in its own domain, so the two clocks may share their edges here.
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) bx_clk = ~bx_clk;

  bit sent [CHAIN_COUNT][SHIFTS + 1];
  int failures = 0;
  int mismatches [CHAIN_COUNT];

  task automatic report(int chain, string message);
    if (mismatches[chain] < 5)
      $display("SCAN FAIL: chain %0d: %s", chain, message);
    mismatches[chain]++;
    failures++;
  endtask

  initial begin
    bit [31:0] lfsr [CHAIN_COUNT];
    int length;
    int expected;

    // Reset through the ports
    // In test mode the reset ports bypass the synchronizers, so the flip-flops
    // see rst_n and bx_rst_n directly.
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    bx_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Shift
    // Bit j enters every chain before edge j and leaves after edge j + length - 1.
    foreach (lfsr[c])
      lfsr[c] = 32'hACE1_0000 + 32'(c * 7919 + 1);
    for (int j = 1; j <= SHIFTS; j++) begin
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        sent[c][j] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
      @(negedge clk);
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        length = CHAIN_LENGTH[c];
        if (j >= length) begin
          expected = sent[c][j - length + 1];
          if (scan_out[c] !== 1'(expected))
            report(c, $sformatf("after edge %0d scan_out is %b, bit %0d (%0b) was due",
                                j, scan_out[c], j - length + 1, expected));
        end
      end
    end

    // Contents in chain order
    // Position 0 is next to scan_in and holds the last bit shifted in.
    for (int c = 0; c < CHAIN_COUNT; c++)
      for (int i = 0; i < CHAIN_LENGTH[c]; i++)
        if (chain_state[CHAIN_START[c] + i] !== 1'(sent[c][SHIFTS - i]))
          report(c, $sformatf("position %0d (line %0d of the chain list) holds %b, %0b expected",
                              i, CHAIN_START[c] + c + i + 2, chain_state[CHAIN_START[c] + i], sent[c][SHIFTS - i]));

    for (int c = 0; c < CHAIN_COUNT; c++)
      $display("chain %0d: %0d flip-flops, %0d bits out, %0d mismatches",
               c, CHAIN_LENGTH[c], SHIFTS - CHAIN_LENGTH[c] + 1, mismatches[c]);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d mismatches", failures);
      $error("SCAN FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * (SHIFTS + 50));
    $display("SCAN FAIL: watchdog");
    $error("SCAN FAIL");
    $finish;
  end

endmodule
