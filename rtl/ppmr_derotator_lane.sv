// One derotator lane: table lookup at E1, complex multiply at E2
module ppmr_derotator_lane (
  input  logic               clk,
  input  logic        [7:0]  phase,
  input  logic signed [5:0]  sample_i,
  input  logic signed [5:0]  sample_q,
  output logic signed [10:0] derotated_i,
  output logic signed [10:0] derotated_q
);

  logic signed [7:0]  sine;
  logic signed [7:0]  cosine;
  logic signed [7:0]  sine_q;
  logic signed [7:0]  cosine_q;
  logic signed [5:0]  delayed_i;
  logic signed [5:0]  delayed_q;
  logic signed [13:0] product_i;
  logic signed [13:0] product_q;

  ppmr_sincos u_sincos (
    .phase  (phase),
    .sine   (sine),
    .cosine (cosine)
  );

  // table output and sample delay
  always_ff @(posedge clk) begin
    sine_q <= sine;
    cosine_q <= cosine;
    delayed_i <= sample_i;
    delayed_q <= sample_q;
  end

  // multiply by exp(-j theta)
  assign product_i = 14'(delayed_i * cosine_q) + 14'(delayed_q * sine_q);
  assign product_q = 14'(delayed_q * cosine_q) - 14'(delayed_i * sine_q);

  // The sums stay within +-5767, so 14 bits hold them exactly.
  always_ff @(posedge clk) begin
    derotated_i <= 11'(product_i >>> 3);
    derotated_q <= 11'(product_q >>> 3);
  end

endmodule
