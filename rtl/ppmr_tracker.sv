// Frequency tracker: discriminator, loop filter and lock detector
//
// The pulse slot's segment sums arrive from the slot buffer (E9). We form
// the cross product of each pair of adjacent segments (E10), sum and
// saturate them into the error e (E11), update the integrator and the lock
// count (E12) and compute the frequency word (E13), which freq_load hands to
// the derotators for every decided symbol. A load-frequency request restarts
// the loop at FREQ_INIT and wins over an update at the same edge.
module ppmr_tracker #(
  parameter int SEGMENTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [95:0] pulse_sums,
  input  logic        pulse_valid,
  input  logic        cfg_track_en,
  input  logic [15:0] cfg_freq_init,
  input  logic [3:0]  cfg_kp_shift,
  input  logic [3:0]  cfg_ki_shift,
  input  logic [11:0] cfg_lock_thresh,
  input  logic        cfg_load_freq,
  output logic        freq_load,
  output logic [15:0] freq_word,
  output logic        lock
);

  localparam int PAIRS = SEGMENTS - 1;

  logic               sums_clk;
  logic               product_clk;
  logic        [95:0] sums;
  logic signed [11:0] sum_i [SEGMENTS];
  logic signed [11:0] sum_q [SEGMENTS];
  logic signed [23:0] forward_product [PAIRS];
  logic signed [23:0] backward_product [PAIRS];
  logic signed [26:0] cross_sum;
  logic               cross_in_range;
  logic signed [11:0] error_next;
  logic signed [11:0] error;
  logic        [11:0] error_magnitude;
  logic signed [19:0] error_scaled;
  logic signed [19:0] integral_step;
  logic signed [19:0] proportional_next;
  logic signed [24:0] integral_sum;
  logic signed [23:0] integral_next;
  logic signed [23:0] integral;
  logic signed [19:0] proportional;
  logic        [15:0] frequency_next;
  logic        [3:0]  lock_count;
  logic               valid_e9;
  logic               valid_e10;
  logic               valid_e11;
  logic               valid_e12;
  logic               update_e12;

  // pulse slot segment sums
  ppmr_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (pulse_valid),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    sums <= pulse_sums;
  end

  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      sum_i[segment] = sums[24*segment +: 12];
      sum_q[segment] = sums[24*segment+12 +: 12];
    end
  end

  // cross products
  ppmr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid_e9),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      forward_product[pair] <= sum_q[pair+1] * sum_i[pair];
      backward_product[pair] <= sum_i[pair+1] * sum_q[pair];
    end
  end

  // discriminator sum, shifted and saturated to 12 bits
  always_comb begin
    cross_sum = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      cross_sum += 27'(forward_product[pair]) - 27'(backward_product[pair]);
    end
  end

  assign cross_in_range = cross_sum[26:21] == {6{cross_sum[21]}};
  assign error_next = cross_in_range ? cross_sum[21:10] : {cross_sum[26], {11{~cross_sum[26]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (valid_e10) begin
      error <= error_next;
    end
  end

  // loop filter terms
  assign error_scaled = {error, 8'd0};
  assign integral_step = error_scaled >>> cfg_ki_shift;
  assign proportional_next = error_scaled >>> cfg_kp_shift;
  assign integral_sum = 25'(integral) + 25'(integral_step);
  assign integral_next = (integral_sum[24] != integral_sum[23]) ? {integral_sum[24], {23{~integral_sum[24]}}} : integral_sum[23:0];
  assign error_magnitude = error[11] ? 12'(-error) : error;

  // A load at the integrator edge discards that symbol's update, so the
  // frequency word at the next edge cannot mix the old and new loop state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      proportional <= '0;
      lock_count <= '0;
      update_e12 <= 1'b0;
    end else if (cfg_load_freq) begin
      integral <= '0;
      lock_count <= '0;
      update_e12 <= 1'b0;
    end else if (valid_e11) begin
      update_e12 <= cfg_track_en;
      if (cfg_track_en) begin
        integral <= integral_next;
        proportional <= proportional_next;
      end
      if (error_magnitude >= cfg_lock_thresh) begin
        lock_count <= '0;
      end else if (!lock_count[3]) begin
        lock_count <= lock_count + 4'd1;
      end
    end
  end

  assign lock = lock_count[3];

  // Adding FREQ_INIT shifted up by 8 to I + p at 24 bits gives
  // FREQ_INIT + ((I + p) >>> 8) modulo 2^16 with a single adder.
  assign frequency_next = 16'((24'(integral) + 24'(proportional) + {cfg_freq_init, 8'd0}) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_word <= '0;
      freq_load <= 1'b0;
    end else begin
      freq_load <= cfg_load_freq || valid_e12;
      if (cfg_load_freq) begin
        freq_word <= cfg_freq_init;
      end else if (valid_e12 && update_e12) begin
        freq_word <= frequency_next;
      end
    end
  end

  // stage valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e9 <= 1'b0;
      valid_e10 <= 1'b0;
      valid_e11 <= 1'b0;
      valid_e12 <= 1'b0;
    end else begin
      valid_e9 <= pulse_valid;
      valid_e10 <= valid_e9;
      valid_e11 <= valid_e10;
      valid_e12 <= valid_e11;
    end
  end

endmodule
