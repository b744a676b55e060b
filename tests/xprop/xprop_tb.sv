// Four-state run of the netlist from an unknown start through reset and traffic
`timescale 1ns/1ps

module xprop_tb;

  localparam real SMP_PERIOD = 12.5;
  localparam real DEC_PERIOD = 13.333;
  localparam real HCLK_PERIOD = 20.0;
  localparam real TEST_PERIOD = 50.0;

  // A frame is offered only once 256 records are written, so the run goes a little past one frame.
  localparam int SYMBOLS = 264;
  localparam int SLOTS_PER_SYMBOL = 20;

  logic        smp_clk = 1'b0;
  logic        dec_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        test_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        dec_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic [95:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic        sample_start = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [95:0] met_metrics;
  wire  [3:0]  met_decision;
  wire         met_last;
  wire         met_valid;
  logic        met_ready = 1'b0;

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
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_start (sample_start),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .met_metrics  (met_metrics),
    .met_decision (met_decision),
    .met_last     (met_last),
    .met_valid    (met_valid),
    .met_ready    (met_ready)
  );

  `include "xprop_probes.svh"

  always #(SMP_PERIOD / 2) smp_clk = ~smp_clk;
  initial begin
    #2.9;
    forever #(DEC_PERIOD / 2) dec_clk = ~dec_clk;
  end
  initial begin
    #5.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end
  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  // unknown outputs, the first of each with a snapshot of the unknown state
  bit    checking = 1'b0;
  int    unknown_count [string];
  int    snapshots = 0;

  function automatic string bits(logic [127:0] value, int width);
    string text;
    text = $sformatf("%b", value);
    return text.substr(128 - width, 127);
  endfunction

  task automatic expect_known(string name, logic [127:0] value, int width);
    logic [127:0] mask;
    mask = (128'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        $display("FAIL %s is %s at %0t", name, bits(value, width), $time);
        if (snapshots < 4) begin
          snapshots++;
          $display("XFOUND %s %0t", name, $time);
          report_x_state();
        end
      end
      unknown_count[name]++;
    end
  endtask

  always @(negedge hclk) begin
    if (checking) begin
      expect_known("hreadyout", 128'(hreadyout), 1);
      expect_known("hresp", 128'(hresp), 1);
      expect_known("hrdata", 128'(hrdata), 32);
      expect_known("scan_out", 128'(scan_out), 8);
    end
  end

  int records = 0;
  int frames = 0;

  always @(negedge dec_clk) begin
    if (checking) begin
      expect_known("met_valid", 128'(met_valid), 1);
      expect_known("met_last", 128'(met_last), 1);
      expect_known("scan_out", 128'(scan_out), 8);
      if (met_valid === 1'b1) begin
        expect_known("met_decision", 128'(met_decision), 4);
        expect_known("met_metrics", 128'(met_metrics), 96);
      end
    end
  end

  always @(posedge dec_clk) begin
    if (checking && met_valid === 1'b1 && met_ready === 1'b1) begin
      records++;
      if (met_last === 1'b1) begin
        frames++;
      end
    end
  end

  // AHB-Lite transfer, address phase then data phase
  task automatic ahb(logic write, logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
  endtask

  // One symbol: 16 data slots with the pulse in one of them, then 4 guard slots.
  task automatic send_symbol(int pulse);
    for (int slot = 0; slot < SLOTS_PER_SYMBOL; slot++) begin
      @(posedge smp_clk);
      #1;
      sample_valid = 1'b1;
      sample_start = slot == 0;
      for (int lane = 0; lane < 8; lane++) begin
        logic [5:0] in_phase;
        logic [5:0] quadrature;
        in_phase = slot == pulse ? 6'd24 : 6'($urandom_range(0, 6)) - 6'd3;
        quadrature = slot == pulse ? 6'd8 : 6'($urandom_range(0, 6)) - 6'd3;
        sample_data[12 * lane +: 12] = {quadrature, in_phase};
      end
    end
  endtask

  initial $timeformat(-9, 3, " ns", 0);

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // resets asserted from time 0 with every clock running
    #(10 * HCLK_PERIOD);
    checking = 1'b1;

    // releases: smp and dec at any time, hresetn just after an hclk edge
    #3.7 smp_rst_n = 1'b1;
    #11.1 dec_rst_n = 1'b1;
    @(posedge hclk);
    #1 hresetn = 1'b1;

    fork
      begin
        repeat (4) @(posedge dec_clk);
        forever begin
          @(posedge dec_clk);
          #1 met_ready = $urandom_range(0, 3) != 0;
        end
      end
    join_none

    fork
      begin
        ahb(1'b0, 12'h000, 32'd0);
        ahb(1'b1, 12'h010, 32'h0000_0050);
        ahb(1'b1, 12'h008, 32'h0000_0120);
        ahb(1'b0, 12'h020, 32'd0);
        ahb(1'b0, 12'h01C, 32'd0);
        ahb(1'b0, 12'h024, 32'd0);
      end
      begin
        repeat (8) @(posedge smp_clk);
        for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
          send_symbol(symbol % 16);
        end
        @(posedge smp_clk);
        #1 sample_valid = 1'b0;
      end
    join

    // drain part of the first frame
    repeat (400) @(posedge dec_clk);
    checking = 1'b0;

    $display("run: %0d symbols sent, %0d records and %0d frame ends taken at the metric link", SYMBOLS, records,
             frames);
    if (records == 0) begin
      $display("FAIL no record left the metric link, so the metrics were never checked");
      unknown_count["no record"] = 1;
    end
    if (unknown_count.size() == 0) begin
      $display("XPROP PASS: no unknown control output after reset, metrics known on all %0d records", records);
    end else begin
      string names;
      names = "";
      foreach (unknown_count[name]) begin
        names = {names, names == "" ? "" : ", ", name};
      end
      $display("XPROP FAIL: unknown after reset on %s", names);
      $error("netlist check failed");
    end
    $finish;
  end

endmodule
