// Clock controller for one fast domain
//
// The output is the OR of two gated clocks: a latch gate on test_clk, open
// only while scan_en is high and cleared at once by test_mode low, and a latch
// gate on the fast clock, open throughout func. In capture a small counter,
// cleared while scan_en is high, waits for the synchronized fall of scan_en
// and for the test_clk side to be closed, then opens the fast gate for exactly
// pulse_count cycles.
module ppmr_clock_ctrl (
  input  logic       fast_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] pulse_count,
  output logic       clk_out
);

  logic       test_open;
  logic       test_branch;
  logic       capture_rst_n;
  logic       capture_start;
  logic [2:0] step;
  logic       two_pulses;
  logic       any_pulse;
  logic       burst_open;
  logic       fast_open;
  logic       fast_branch;

  // test_clk side
  sky130_fd_sc_hd__dlrtn_4 u_test_latch (
    .D       (scan_en),
    .GATE_N  (test_clk),
    .RESET_B (test_mode),
    .Q       (test_open)
  );

  sky130_fd_sc_hd__and2_4 u_test_gate (
    .A (test_clk),
    .B (test_open),
    .X (test_branch)
  );

  // capture sequencer, held cleared outside capture
  assign capture_rst_n = test_mode & ~scan_en;

  ppmr_sync u_start_sync (
    .clk   (fast_clk),
    .rst_n (capture_rst_n),
    .d     (~test_open),
    .q     (capture_start)
  );

  // A count of 3 gives two pulses.
  assign two_pulses = pulse_count[1];
  assign any_pulse  = pulse_count[1] | pulse_count[0];

  // The first pulse is held back two cycles after the synchronizer so that
  // the slow scan_en net has settled at every scan flop before the launch.
  always_ff @(posedge fast_clk or negedge capture_rst_n) begin
    if (!capture_rst_n) begin
      step       <= 3'd0;
      burst_open <= 1'b0;
    end else begin
      if (capture_start && step != 3'd7) begin
        step <= step + 3'd1;
      end
      burst_open <= capture_start & ((step == 3'd2 & any_pulse) | (step == 3'd3 & two_pulses));
    end
  end

  // fast side
  assign fast_open = ~test_mode | burst_open;

  sky130_fd_sc_hd__dlclkp_4 u_fast_gate (
    .CLK  (fast_clk),
    .GATE (fast_open),
    .GCLK (fast_branch)
  );

  // generated clock source
  sky130_fd_sc_hd__or2_4 u_out_gate (
    .A (fast_branch),
    .B (test_branch),
    .X (clk_out)
  );

endmodule
