// Quarter-wave sine and cosine table, 8-bit phase index
module ppmr_sincos (
  input  logic [7:0] phase,
  output logic [7:0] sine,
  output logic [7:0] cosine
);

  logic [5:0] sine_address;
  logic [5:0] cosine_address;
  logic [6:0] sine_magnitude;
  logic [6:0] cosine_magnitude;
  logic       sine_negative;
  logic       cosine_negative;

  // quadrant folding
  assign sine_address = phase[6] ? ~phase[5:0] : phase[5:0];
  assign cosine_address = ~sine_address;
  assign sine_negative = phase[7];
  assign cosine_negative = phase[7] ^ phase[6];

  ppmr_sincos_table u_sine_table (
    .address   (sine_address),
    .magnitude (sine_magnitude)
  );

  ppmr_sincos_table u_cosine_table (
    .address   (cosine_address),
    .magnitude (cosine_magnitude)
  );

  assign sine = sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  assign cosine = cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};

endmodule
