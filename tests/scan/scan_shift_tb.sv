// Scan shift through every chain of the scan netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real TEST_PERIOD = 50.0;
  localparam real SMP_PERIOD = 12.5;
  localparam real DEC_PERIOD = 13.333;
  localparam real HCLK_PERIOD = 20.0;

  // alternating fill, walking one, then all ones
  localparam int ALTERNATING_END = MAX_LENGTH + 8;
  localparam int WALK_START = ALTERNATING_END + 16;
  localparam int ONES_START = WALK_START + 4 * CHAINS + MAX_LENGTH + 8;
  localparam int SHIFT_CYCLES = ONES_START + MAX_LENGTH + 8;

  logic        smp_clk = 1'b0;
  logic        dec_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        test_clk = 1'b0;
  logic        smp_rst_n = 1'b1;
  logic        dec_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [95:0] met_metrics;
  wire  [3:0]  met_decision;
  wire         met_last;
  wire         met_valid;

  ppmr_rx dut (
    .smp_clk      (smp_clk),
    .dec_clk      (dec_clk),
    .hclk         (hclk),
    .test_clk     (test_clk),
    .smp_rst_n    (smp_rst_n),
    .dec_rst_n    (dec_rst_n),
    .hresetn      (hresetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .sample_data  (96'd0),
    .sample_valid (1'b0),
    .sample_start (1'b0),
    .hsel         (1'b0),
    .haddr        (12'd0),
    .htrans       (2'd0),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .met_metrics  (met_metrics),
    .met_decision (met_decision),
    .met_last     (met_last),
    .met_valid    (met_valid),
    .met_ready    (1'b0)
  );

  // The fast clocks run throughout: the controllers must keep them out in shift.
  always #(SMP_PERIOD / 2) smp_clk = ~smp_clk;
  always #(DEC_PERIOD / 2) dec_clk = ~dec_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  int errors = 0;

  function automatic logic pattern(int chain, int cycle);
    if (cycle < ALTERNATING_END) begin
      return logic'((cycle + chain) % 2);
    end
    if (cycle < ONES_START) begin
      return cycle == WALK_START + 4 * chain;
    end
    return 1'b1;
  endfunction

  task automatic expect_gated(string when);
    for (int port = 0; port < 8; port++) begin
      if (scan_out[port] !== 1'b0) begin
        errors++;
        if (errors <= 20) begin
          $display("FAIL %s: scan_out[%0d] is %b with scan_en 0 at %0t", when, port, scan_out[port], $time);
        end
      end
    end
  endtask

  initial $timeformat(-9, 3, " ns", 0);

  initial begin
    int first_bad [CHAINS];
    int bad [CHAINS];

    // scan_en low: every scan_out low from the first instant, in both modes
    #1;
    expect_gated("capture mode, start");
    test_mode = 1'b0;
    #(10 * SMP_PERIOD);
    expect_gated("func mode, start");
    test_mode = 1'b1;
    #(10 * SMP_PERIOD);
    expect_gated("capture mode, fast clocks running");

    // shift: scan_out is sampled and scan_in set while test_clk is low
    scan_en = 1'b1;
    #(TEST_PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_bad[chain] = -1;
      bad[chain] = 0;
    end
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern(chain, cycle - CHAIN_LENGTH[chain]);
          if (scan_out[CHAIN_OUT[chain]] !== expected) begin
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
              $display("FAIL chain %0d: scan_out[%0d] is %b at shift %0d, expected %b (bit shifted in at %0d)",
                       chain, CHAIN_OUT[chain], scan_out[CHAIN_OUT[chain]], cycle, expected,
                       cycle - CHAIN_LENGTH[chain]);
            end
            bad[chain]++;
          end
        end
        scan_in[CHAIN_IN[chain]] = pattern(chain, cycle);
      end
      #(TEST_PERIOD / 2) test_clk = 1'b1;
      #(TEST_PERIOD / 2) test_clk = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (bad[chain] != 0) begin
        errors++;
        $display("FAIL chain %0d (%s, %0d flops): %0d of %0d cycles wrong", chain, CHAIN_DOMAIN[chain],
                 CHAIN_LENGTH[chain], bad[chain], SHIFT_CYCLES - CHAIN_LENGTH[chain]);
      end else begin
        $display("chain %0d (%s, %0d flops): pattern back after exactly %0d shifts", chain, CHAIN_DOMAIN[chain],
                 CHAIN_LENGTH[chain], CHAIN_LENGTH[chain]);
      end
    end

    // Every chain ends full of ones, so scan_en low must hide them.
    for (int port = 0; port < 8; port++) begin
      if (scan_out[port] !== 1'b1) begin
        errors++;
        $display("FAIL scan_out[%0d] is %b with the chain full of ones", port, scan_out[port]);
      end
    end
    scan_en = 1'b0;
    #1;
    expect_gated("after shift");
    repeat (4) begin
      #(TEST_PERIOD / 2) test_clk = 1'b1;
      expect_gated("capture on test_clk");
      #(TEST_PERIOD / 2) test_clk = 1'b0;
      expect_gated("capture on test_clk");
    end

    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shifts, each scan_out gave the pattern back after its chain length",
               CHAINS, SHIFT_CYCLES);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("netlist check failed");
    end
    $finish;
  end

endmodule
