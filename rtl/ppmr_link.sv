// Metric link: output register and two-entry skid buffer
//
// The output register drives met_* directly and, with the two skid entries
// behind it, forms a three-word queue. A word from the metric buffer is taken
// whenever the last skid entry is free; the read credits upstream make sure
// that no word ever arrives when it is not.
module ppmr_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [95:0] word_metrics,
  input  logic [3:0]  word_decision,
  input  logic        word_last,
  output logic        word_ready,
  output logic        word_taken,

  output logic [95:0] met_metrics,
  output logic [3:0]  met_decision,
  output logic        met_last,
  output logic        met_valid,
  input  logic        met_ready
);

  logic [100:0] word;
  logic [100:0] skid_0;
  logic [100:0] skid_1;
  logic         skid_0_valid;
  logic         skid_1_valid;
  logic         leave;
  logic         enter;
  logic         output_load;
  logic         skid_0_load;
  logic         skid_1_load;
  logic         output_clk;
  logic         skid_0_clk;
  logic         skid_1_clk;

  assign word = {word_last, word_decision, word_metrics};

  assign word_ready = ~skid_1_valid;
  assign leave      = met_valid & met_ready;
  assign enter      = word_valid & word_ready;
  assign word_taken = leave;

  // queue state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      met_valid    <= 1'b0;
      skid_0_valid <= 1'b0;
      skid_1_valid <= 1'b0;
    end else if (leave) begin
      met_valid    <= skid_0_valid | enter;
      skid_0_valid <= skid_1_valid | (skid_0_valid & enter);
      skid_1_valid <= 1'b0;
    end else begin
      met_valid    <= met_valid | enter;
      skid_0_valid <= skid_0_valid | (met_valid & enter);
      skid_1_valid <= skid_1_valid | (skid_0_valid & enter);
    end
  end

  // output register
  assign output_load = leave | ~met_valid;

  ppmr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      {met_last, met_decision, met_metrics} <= '0;
    end else if (skid_0_valid) begin
      {met_last, met_decision, met_metrics} <= skid_0;
    end else begin
      {met_last, met_decision, met_metrics} <= word;
    end
  end

  // skid entries
  assign skid_0_load = leave ? skid_0_valid : ~skid_0_valid;
  assign skid_1_load = ~leave & ~skid_1_valid;

  ppmr_clock_gate u_skid_0_gate (
    .clk         (clk),
    .enable      (skid_0_load),
    .test_enable (scan_en),
    .gated_clk   (skid_0_clk)
  );

  always_ff @(posedge skid_0_clk) begin
    if (skid_1_valid) begin
      skid_0 <= skid_1;
    end else begin
      skid_0 <= word;
    end
  end

  ppmr_clock_gate u_skid_1_gate (
    .clk         (clk),
    .enable      (skid_1_load),
    .test_enable (scan_en),
    .gated_clk   (skid_1_clk)
  );

  always_ff @(posedge skid_1_clk) begin
    skid_1 <= word;
  end

endmodule
