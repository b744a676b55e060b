// Coherent 16-ary PPM receive datapath
module ppmr_rx #(
  parameter int SEGMENTS = 4
) (
  // clocks and resets
  input  logic        smp_clk,
  input  logic        dec_clk,
  input  logic        hclk,
  input  logic        test_clk,
  input  logic        smp_rst_n,
  input  logic        dec_rst_n,
  input  logic        hresetn,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // sample bus
  input  logic [95:0] sample_data,
  input  logic        sample_valid,
  input  logic        sample_start,

  // register port
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // metric link
  output logic [95:0] met_metrics,
  output logic [3:0]  met_decision,
  output logic        met_last,
  output logic        met_valid,
  input  logic        met_ready
);

  // clocks
  logic smp_clk_gen;
  logic dec_clk_gen;
  logic hclk_int;
  logic [1:0] burst_smp;
  logic [1:0] burst_dec;

  // resets
  logic smp_rst_n_sync;
  logic dec_rst_n_sync;
  logic fifo_rst_n;
  logic scan_shift;

  // configuration and status
  logic        cfg_track_en;
  logic [15:0] cfg_freq_init;
  logic [3:0]  cfg_kp_shift;
  logic [3:0]  cfg_ki_shift;
  logic [7:0]  cfg_metric_scale;
  logic [11:0] cfg_lock_thresh;
  logic        cfg_load_freq;
  logic        sts_lock;
  logic [15:0] sts_freq_word;
  logic [15:0] sts_drop_count;

  // smp datapath
  logic [95:0]  slot_data;
  logic         slot_valid;
  logic [3:0]   slot_index;
  logic         slot_last;
  logic         freq_load;
  logic [15:0]  freq_word;
  logic         freq_loaded;
  logic [175:0] derotated_data;
  logic         derotated_valid;
  logic [3:0]   derotated_slot;
  logic [95:0]  segment_sums;
  logic [15:0]  slot_energy;
  logic         energy_valid;
  logic [3:0]   energy_slot;
  logic [15:0]  max_energy;
  logic [3:0]   max_slot;
  logic         symbol_done;
  logic [95:0]  pulse_sums;
  logic         pulse_valid;
  logic         rec_push;
  logic [99:0]  rec_data;

  // dec datapath
  logic        pop_valid;
  logic [99:0] pop_data;
  logic        pop_ready;
  logic        word_valid;
  logic [95:0] word_metrics;
  logic [3:0]  word_decision;
  logic        word_last;
  logic        word_ready;
  logic        word_taken;

  // Chains are stitched after placement, so the outputs stay low here.
  assign scan_out = '0;

  assign scan_shift = test_mode & scan_en;

  // clock controllers and hclk test multiplexer
  ppmr_clock_ctrl u_smp_ctrl (
    .fast_clk    (smp_clk),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pulse_count (burst_smp),
    .clk_out     (smp_clk_gen)
  );

  ppmr_clock_ctrl u_dec_ctrl (
    .fast_clk    (dec_clk),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pulse_count (burst_dec),
    .clk_out     (dec_clk_gen)
  );

  ppmr_clock_mux u_hclk_mux (
    .clk       (hclk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_int)
  );

  // reset synchronizers
  ppmr_reset_sync u_smp_reset_sync (
    .clk        (smp_clk_gen),
    .rst_n      (smp_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (smp_rst_n_sync)
  );

  ppmr_reset_sync u_dec_reset_sync (
    .clk        (dec_clk_gen),
    .rst_n      (dec_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (dec_rst_n_sync)
  );

  assign fifo_rst_n = smp_rst_n & dec_rst_n;

  // smp datapath
  ppmr_sample_in u_sample_in (
    .clk          (smp_clk_gen),
    .rst_n        (smp_rst_n_sync),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_start (sample_start),
    .slot_data    (slot_data),
    .slot_valid   (slot_valid),
    .slot_index   (slot_index),
    .slot_last    (slot_last)
  );

  ppmr_derotator u_derotator (
    .clk             (smp_clk_gen),
    .rst_n           (smp_rst_n_sync),
    .sample_valid    (sample_valid),
    .slot_data       (slot_data),
    .slot_valid      (slot_valid),
    .slot_index      (slot_index),
    .freq_load       (freq_load),
    .freq_word       (freq_word),
    .freq_loaded     (freq_loaded),
    .derotated_data  (derotated_data),
    .derotated_valid (derotated_valid),
    .derotated_slot  (derotated_slot)
  );

  ppmr_slot_energy #(.SEGMENTS(SEGMENTS)) u_slot_energy (
    .clk             (smp_clk_gen),
    .rst_n           (smp_rst_n_sync),
    .derotated_data  (derotated_data),
    .derotated_valid (derotated_valid),
    .derotated_slot  (derotated_slot),
    .segment_sums    (segment_sums),
    .slot_energy     (slot_energy),
    .energy_valid    (energy_valid),
    .energy_slot     (energy_slot),
    .max_energy      (max_energy),
    .max_slot        (max_slot),
    .symbol_done     (symbol_done)
  );

  ppmr_decision u_decision (
    .clk              (smp_clk_gen),
    .rst_n            (smp_rst_n_sync),
    .scan_en          (scan_en),
    .slot_energy      (slot_energy),
    .energy_valid     (energy_valid),
    .energy_slot      (energy_slot),
    .max_energy       (max_energy),
    .max_slot         (max_slot),
    .symbol_done      (symbol_done),
    .cfg_metric_scale (cfg_metric_scale),
    .rec_push         (rec_push),
    .rec_data         (rec_data)
  );

  ppmr_slot_buffer u_slot_buffer (
    .clk             (smp_clk_gen),
    .rst_n           (smp_rst_n_sync),
    .scan_en         (scan_en),
    .scan_shift      (scan_shift),
    .derotated_valid (derotated_valid),
    .derotated_slot  (derotated_slot),
    .segment_sums    (segment_sums),
    .symbol_done     (symbol_done),
    .max_slot        (max_slot),
    .pulse_sums      (pulse_sums),
    .pulse_valid     (pulse_valid)
  );

  ppmr_tracker #(.SEGMENTS(SEGMENTS)) u_tracker (
    .clk             (smp_clk_gen),
    .rst_n           (smp_rst_n_sync),
    .scan_en         (scan_en),
    .pulse_sums      (pulse_sums),
    .pulse_valid     (pulse_valid),
    .cfg_track_en    (cfg_track_en),
    .cfg_freq_init   (cfg_freq_init),
    .cfg_kp_shift    (cfg_kp_shift),
    .cfg_ki_shift    (cfg_ki_shift),
    .cfg_lock_thresh (cfg_lock_thresh),
    .cfg_load_freq   (cfg_load_freq),
    .freq_load       (freq_load),
    .freq_word       (freq_word),
    .lock            (sts_lock)
  );

  assign sts_freq_word = freq_word;

  // smp to dec
  ppmr_fifo u_fifo (
    .smp_clk    (smp_clk_gen),
    .smp_rst_n  (smp_rst_n_sync),
    .dec_clk    (dec_clk_gen),
    .dec_rst_n  (dec_rst_n_sync),
    .fifo_rst_n (fifo_rst_n),
    .scan_en    (scan_en),
    .rec_push   (rec_push),
    .rec_data   (rec_data),
    .drop_count (sts_drop_count),
    .pop_valid  (pop_valid),
    .pop_data   (pop_data),
    .pop_ready  (pop_ready)
  );

  // dec datapath
  ppmr_metric_buffer u_metric_buffer (
    .clk           (dec_clk_gen),
    .rst_n         (dec_rst_n_sync),
    .scan_en       (scan_en),
    .scan_shift    (scan_shift),
    .fifo_valid    (pop_valid),
    .fifo_data     (pop_data),
    .fifo_ready    (pop_ready),
    .word_valid    (word_valid),
    .word_metrics  (word_metrics),
    .word_decision (word_decision),
    .word_last     (word_last),
    .word_ready    (word_ready),
    .word_taken    (word_taken)
  );

  ppmr_link u_link (
    .clk           (dec_clk_gen),
    .rst_n         (dec_rst_n_sync),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_metrics  (word_metrics),
    .word_decision (word_decision),
    .word_last     (word_last),
    .word_ready    (word_ready),
    .word_taken    (word_taken),
    .met_metrics   (met_metrics),
    .met_decision  (met_decision),
    .met_last      (met_last),
    .met_valid     (met_valid),
    .met_ready     (met_ready)
  );

  // registers
  ppmr_regs u_regs (
    .hclk             (hclk_int),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .burst_smp        (burst_smp),
    .burst_dec        (burst_dec),
    .smp_clk          (smp_clk_gen),
    .smp_rst_n        (smp_rst_n_sync),
    .cfg_track_en     (cfg_track_en),
    .cfg_freq_init    (cfg_freq_init),
    .cfg_kp_shift     (cfg_kp_shift),
    .cfg_ki_shift     (cfg_ki_shift),
    .cfg_metric_scale (cfg_metric_scale),
    .cfg_lock_thresh  (cfg_lock_thresh),
    .cfg_load_freq    (cfg_load_freq),
    .sts_lock         (sts_lock),
    .sts_freq_word    (sts_freq_word),
    .sts_drop_count   (sts_drop_count)
  );

  // Frequency loop bound. The derotators load the word computed from a
  // symbol 14 edges after its slot 15 is registered, which leaves five edges
  // of the 19 that the loop may take.
  // The check waits 14 edges after reset, because $past before that reaches
  // state that the reset has not cleared. Only the assertion reads this
  // count, so synthesis removes it.
  logic [3:0] loop_check_age;

  always_ff @(posedge smp_clk_gen or negedge smp_rst_n_sync) begin
    if (!smp_rst_n_sync) begin
      loop_check_age <= 4'd0;
    end else if (loop_check_age != 4'd14) begin
      loop_check_age <= loop_check_age + 4'd1;
    end
  end

  /* verilator lint_off TICKCOUNT */
  /* verilator lint_off SYNCASYNCNET */
  property loop_latency;
    @(posedge smp_clk_gen) disable iff (!smp_rst_n_sync || test_mode)
      (loop_check_age == 4'd14) && $past(slot_last, 14) |-> freq_loaded;
  endproperty

  assert_loop_latency : assert property (loop_latency)
    else $error("frequency register not loaded 14 edges after slot 15");
  /* verilator lint_on SYNCASYNCNET */
  /* verilator lint_on TICKCOUNT */

endmodule
