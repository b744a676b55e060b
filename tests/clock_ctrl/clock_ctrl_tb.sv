// Capture bursts of both clock controllers on the scan netlist
`timescale 1ns/1ps

module clock_ctrl_tb;

  `include "scan_chains.svh"

  localparam real TEST_PERIOD = 50.0;
  localparam real HCLK_PERIOD = 20.0;
  localparam real TOLERANCE = 0.002;

  // scan_en stays low for this many dec_clk cycles, well over the 8 fast cycles needed
  localparam int CAPTURE_CYCLES = 24;
  localparam int RUN_CYCLES = 40;

  logic        smp_clk = 1'b0;
  logic        dec_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        test_clk = 1'b0;
  logic        smp_rst_n = 1'b1;
  logic        dec_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // controller outputs, ahead of the clock trees
  wire smp_out = dut.\u_smp_ctrl.u_out_gate .X;
  wire dec_out = dut.\u_dec_ctrl.u_out_gate .X;

  // Fast clock periods, 80 MHz grade unless +smp_period_ns or +dec_period_ns
  // gives another. They are set before any process starts, so the first
  // half period is already the grade's.
  function automatic real period_of(string name, real default_ns);
    real period;
    period = default_ns;
    void'($value$plusargs({name, "=%f"}, period));
    return period;
  endfunction

  real smp_period = period_of("smp_period_ns", 12.5);
  real dec_period = period_of("dec_period_ns", 13.333);

  // fast clocks, smp started with an offset so the two never line up
  initial begin
    #3.1;
    forever #(smp_period / 2) smp_clk = ~smp_clk;
  end
  always #(dec_period / 2) dec_clk = ~dec_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL %s (at %0t)", message, $time);
  endtask

  // edges of each controller output and of its fast clock
  realtime smp_rise [$];
  realtime smp_fall [$];
  realtime dec_rise [$];
  realtime dec_fall [$];
  realtime smp_clk_rise [$];
  realtime dec_clk_rise [$];
  int      test_clk_rises = 0;
  bit      recording = 1'b0;

  always @(posedge smp_out) if (recording) smp_rise.push_back($realtime);
  always @(negedge smp_out) if (recording) smp_fall.push_back($realtime);
  always @(posedge dec_out) if (recording) dec_rise.push_back($realtime);
  always @(negedge dec_out) if (recording) dec_fall.push_back($realtime);
  always @(posedge smp_clk) if (recording) smp_clk_rise.push_back($realtime);
  always @(posedge dec_clk) if (recording) dec_clk_rise.push_back($realtime);
  always @(posedge test_clk) if (recording) test_clk_rises++;

  // outputs never unknown once the run is under way
  bit watch_unknown = 1'b0;
  always @(smp_out or dec_out) begin
    if (watch_unknown && $isunknown({smp_out, dec_out})) begin
      fail($sformatf("controller output unknown: smp %b, dec %b", smp_out, dec_out));
    end
  end

  function automatic void start_recording();
    smp_rise.delete();
    smp_fall.delete();
    dec_rise.delete();
    dec_fall.delete();
    smp_clk_rise.delete();
    dec_clk_rise.delete();
    test_clk_rises = 0;
    recording = 1'b1;
  endfunction

  function automatic bit near(realtime a, realtime b);
    return (a > b ? a - b : b - a) < TOLERANCE;
  endfunction

  // index of the fast rising edge at a time, counted from 1 after scan_en fell
  function automatic int edge_index(realtime when, realtime edges [$]);
    foreach (edges[i]) begin
      if (near(edges[i], when)) begin
        return i + 1;
      end
    end
    return 0;
  endfunction

  // One test_clk cycle of shift, with scan_in set while test_clk is low.
  task automatic shift_cycle(logic [7:0] data);
    scan_in = data;
    #(TEST_PERIOD / 2) test_clk = 1'b1;
    #(TEST_PERIOD / 2) test_clk = 1'b0;
  endtask

  // Shift the BURST flops at the head of their chain to {dec, smp}.
  task automatic load_burst(logic [1:0] smp_count, logic [1:0] dec_count);
    logic [3:0] burst;
    int depth;
    burst = {dec_count, smp_count};
    depth = 0;
    foreach (BURST_POSITION[bit_index]) begin
      if (BURST_POSITION[bit_index] + 1 > depth) begin
        depth = BURST_POSITION[bit_index] + 1;
      end
    end
    for (int cycle = 0; cycle < depth; cycle++) begin
      logic value;
      value = 1'b0;
      foreach (BURST_POSITION[bit_index]) begin
        if (BURST_POSITION[bit_index] == depth - 1 - cycle) begin
          value = burst[bit_index];
        end
      end
      shift_cycle(8'(value) << BURST_PORT_IN);
    end
  endtask

  // Pulses of one controller in the capture window.
  task automatic check_burst(string domain, int expected, realtime fall_time, realtime period,
                             realtime rise [$], realtime fall [$], realtime clock [$]);
    if (rise.size() != expected || fall.size() != expected) begin
      fail($sformatf("%s: %0d rising and %0d falling edges in capture, expected %0d pulses",
                     domain, rise.size(), fall.size(), expected));
      return;
    end
    for (int pulse = 0; pulse < expected; pulse++) begin
      int index;
      index = edge_index(rise[pulse], clock);
      if (index == 0) begin
        fail($sformatf("%s: pulse %0d rises at %0t, not on a fast clock edge", domain, pulse, rise[pulse]));
      end
      if (!near(fall[pulse] - rise[pulse], period / 2)) begin
        fail($sformatf("%s: pulse %0d is %0t ns high, fast clock half period %0t",
                       domain, pulse, fall[pulse] - rise[pulse], period / 2));
      end
      if (pulse == 0 && (index < 6 || index > 7)) begin
        fail($sformatf("%s: first pulse on fast edge %0d after scan_en fell, expected 6 or 7", domain, index));
      end
      if (pulse > 0 && !near(rise[pulse] - rise[pulse - 1], period)) begin
        fail($sformatf("%s: pulses %0t ns apart, fast clock period %0t",
                       domain, rise[pulse] - rise[pulse - 1], period));
      end
    end
  endtask

  // shift, capture, shift in one domain with the other held at 0
  task automatic capture_case(string domain, int count, int misprogram, int number);
    logic [1:0] programmed;
    int smp_expected;
    int dec_expected;
    realtime fall_time;
    programmed = 2'(count) ^ 2'(misprogram);
    smp_expected = domain == "smp" ? (count == 3 ? 2 : count) : 0;
    dec_expected = domain == "dec" ? (count == 3 ? 2 : count) : 0;

    // shift the counts in
    scan_en = 1'b1;
    if (domain == "smp") begin
      load_burst(programmed, 2'd0);
    end else begin
      load_burst(2'd0, programmed);
    end

    // capture: test_clk stays low, scan_en falls at a phase that moves each case
    #(TEST_PERIOD / 2 + 1.7 * number);
    start_recording();
    scan_en = 1'b0;
    fall_time = $realtime;
    #(CAPTURE_CYCLES * dec_period);
    recording = 1'b0;
    check_burst("smp", smp_expected, fall_time, smp_period, smp_rise, smp_fall, smp_clk_rise);
    check_burst("dec", dec_expected, fall_time, dec_period, dec_rise, dec_fall, dec_clk_rise);
    $display("%s count %0d: smp %0d pulses (%s), dec %0d pulses (%s)", domain, count,
             smp_rise.size(), pulse_times(smp_rise), dec_rise.size(), pulse_times(dec_rise));

    // shift again: both outputs follow test_clk, and the counts held through capture
    scan_en = 1'b1;
    #(TEST_PERIOD / 2);
    start_recording();
    for (int cycle = 0; cycle < CHAIN_LENGTH[BURST_CHAIN]; cycle++) begin
      foreach (BURST_POSITION[bit_index]) begin
        if (BURST_POSITION[bit_index] == CHAIN_LENGTH[BURST_CHAIN] - 1 - cycle) begin
          logic expected_bit;
          expected_bit = domain == "smp" ? (bit_index < 2 ? programmed[bit_index] : 1'b0)
                                         : (bit_index >= 2 ? programmed[bit_index - 2] : 1'b0);
          if (scan_out[BURST_PORT_OUT] !== expected_bit) begin
            fail($sformatf("burst[%0d] shifted out as %b after capture, loaded %b",
                           bit_index, scan_out[BURST_PORT_OUT], expected_bit));
          end
        end
      end
      shift_cycle(8'd0);
    end
    recording = 1'b0;
    if (smp_rise.size() != test_clk_rises || dec_rise.size() != test_clk_rises) begin
      fail($sformatf("shift after capture: %0d test_clk pulses, smp output %0d, dec output %0d",
                     test_clk_rises, smp_rise.size(), dec_rise.size()));
    end
  endtask

  function automatic string pulse_times(realtime rise [$]);
    string text;
    text = "";
    foreach (rise[i]) begin
      text = {text, i == 0 ? "" : " ", $sformatf("%0.3f", rise[i])};
    end
    return text == "" ? "none" : {"at ", text, " ns"};
  endfunction

  // func from whatever state the controller cells hold, test_clk static
  task automatic func_start(logic test_level);
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_clk = test_level;
    // the first low phase loads each fast gate
    @(posedge smp_clk);
    @(posedge dec_clk);
    @(negedge smp_clk);
    @(negedge dec_clk);
    watch_unknown = 1'b1;
    start_recording();
    fork
      repeat (RUN_CYCLES) begin
        @(posedge smp_clk);
        #(smp_period / 4);
        if (smp_out !== 1'b1) fail($sformatf("func: smp output %b while smp_clk is high", smp_out));
        #(smp_period / 2);
        if (smp_out !== 1'b0) fail($sformatf("func: smp output %b while smp_clk is low", smp_out));
      end
      repeat (RUN_CYCLES) begin
        @(posedge dec_clk);
        #(dec_period / 4);
        if (dec_out !== 1'b1) fail($sformatf("func: dec output %b while dec_clk is high", dec_out));
        #(dec_period / 2);
        if (dec_out !== 1'b0) fail($sformatf("func: dec output %b while dec_clk is low", dec_out));
      end
    join
    recording = 1'b0;
    if (smp_rise.size() != smp_clk_rise.size() || dec_rise.size() != dec_clk_rise.size()) begin
      fail($sformatf("func: smp %0d pulses for %0d smp_clk edges, dec %0d for %0d dec_clk edges",
                     smp_rise.size(), smp_clk_rise.size(), dec_rise.size(), dec_clk_rise.size()));
    end
    $display("func start, test_clk held %b: smp output passed %0d of %0d edges, dec %0d of %0d",
             test_level, smp_rise.size(), smp_clk_rise.size(), dec_rise.size(), dec_clk_rise.size());
  endtask

  initial $timeformat(-9, 3, " ns", 0);

  initial begin
    int test_level;
    int misprogram;
    int cases;
    $display("fast clocks: smp_clk %0.3f ns, dec_clk %0.3f ns", smp_period, dec_period);
    if ($value$plusargs("func_start=%d", test_level)) begin
      func_start(logic'(test_level));
      if (errors == 0) begin
        $display("CLOCK_CTRL PASS: func start with test_clk held %0d, both fast clocks pass", test_level);
      end else begin
        $display("CLOCK_CTRL FAIL: func start with test_clk held %0d, %0d errors", test_level, errors);
        $error("netlist check failed");
      end
      $finish;
    end

    // Programming the domain under test with its count XOR this value shows the check failing.
    if (!$value$plusargs("misprogram=%d", misprogram)) begin
      misprogram = 0;
    end

    // flush every chain with zeros
    #(TEST_PERIOD);
    repeat (MAX_LENGTH) shift_cycle(8'd0);
    watch_unknown = 1'b1;

    cases = 0;
    for (int domain_index = 0; domain_index < 2; domain_index++) begin
      for (int count = 0; count < 4; count++) begin
        capture_case(domain_index == 0 ? "smp" : "dec", count, misprogram, cases);
        cases++;
      end
    end

    if (errors == 0) begin
      $display("CLOCK_CTRL PASS: %0d shift-capture-shift cases, exact burst at full rate, idle domain silent",
               cases);
    end else begin
      $display("CLOCK_CTRL FAIL: %0d errors in %0d cases", errors, cases);
      $error("netlist check failed");
    end
    $finish;
  end

endmodule
