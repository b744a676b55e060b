// Scan shift with the fast clocks running: every SRAM clock pin follows test_clk
`timescale 1ns/1ps

module sram_gating_shift_tb;

  localparam real TEST_PERIOD = 50.0;
  localparam real SMP_PERIOD = 12.5;
  localparam real DEC_PERIOD = 13.333;
  localparam real HCLK_PERIOD = 20.0;
  localparam int SHIFT_CYCLES = 400;

  logic        smp_clk = 1'b0;
  logic        dec_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        test_clk = 1'b0;
  logic        smp_rst_n = 1'b1;
  logic        dec_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        test_mode = 1'b0;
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

  // high while the monitor counts
  logic        shifting = 1'b0;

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
    .met_ready    (1'b1)
  );

  sram_gating_monitor monitor ();

  // The fast clocks run throughout, so the controllers must pick test_clk in shift.
  initial begin
    #3.1;
    forever #(SMP_PERIOD / 2) smp_clk = ~smp_clk;
  end
  always #(DEC_PERIOD / 2) dec_clk = ~dec_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  task automatic shift_cycle();
    scan_in = 8'($urandom);
    #(TEST_PERIOD / 2) test_clk = 1'b1;
    #(TEST_PERIOD / 2) test_clk = 1'b0;
  endtask

  initial $timeformat(-9, 3, " ns", 0);

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // reset, then a few functional cycles
    #1;
    smp_rst_n = 1'b0;
    dec_rst_n = 1'b0;
    hresetn = 1'b0;
    #100;
    smp_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    hresetn = 1'b1;
    #(20 * DEC_PERIOD);

    // Shift random data through whatever chains the netlist has, after a
    // few cycles in which the controllers change over to test_clk.
    void'($urandom(seed));
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) shift_cycle();
    shifting = 1'b1;
    repeat (SHIFT_CYCLES) shift_cycle();
    #(TEST_PERIOD / 4);
    shifting = 1'b0;
    scan_en = 1'b0;
    #(TEST_PERIOD);
    $display("SHIFT_RUN DONE: %0d test_clk cycles with scan_en high, fast clocks running", SHIFT_CYCLES);
    $finish;
  end

endmodule
