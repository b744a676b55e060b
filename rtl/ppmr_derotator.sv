// Eight derotator lanes driven by one NCO
//
// The phase accumulator advances by eight times the frequency word on every
// valid slot, and lane k is rotated by the accumulator plus k times the
// frequency.
// The phase index of a slot is registered at the same edge as its samples
// (E0), so the table lookup (E1) and the complex multiply (E2) follow in
// step with the data. A frequency word from the tracker is loaded when
// freq_load is high and is first used by the slot captured one edge later.
module ppmr_derotator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic [95:0]  slot_data,
  input  logic         slot_valid,
  input  logic [3:0]   slot_index,
  input  logic         freq_load,
  input  logic [15:0]  freq_word,
  output logic         freq_loaded,
  output logic [175:0] derotated_data,
  output logic         derotated_valid,
  output logic [3:0]   derotated_slot
);

  logic [15:0] frequency;
  logic [15:0] phase_base;
  logic [7:0]  lane_phase [8];
  logic [7:0]  phase_index [8];
  logic        valid_e1;
  logic [3:0]  slot_e1;

  // frequency register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
      freq_loaded <= 1'b0;
    end else begin
      freq_loaded <= freq_load;
      if (freq_load) begin
        frequency <= freq_word;
      end
    end
  end

  // The accumulator steps on the valid flag at the pin because the phase of a
  // slot is registered together with its samples.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_base <= '0;
    end else if (sample_valid) begin
      phase_base <= phase_base + {frequency[12:0], 3'b000};
    end
  end

  // lane phases
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_phase[lane] = 8'((phase_base + 16'(lane) * frequency) >> 8);
    end
  end

  always_ff @(posedge clk) begin
    phase_index <= lane_phase;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    ppmr_derotator_lane u_lane (
      .clk         (clk),
      .phase       (phase_index[lane]),
      .sample_i    (slot_data[12*lane +: 6]),
      .sample_q    (slot_data[12*lane+6 +: 6]),
      .derotated_i (derotated_data[22*lane +: 11]),
      .derotated_q (derotated_data[22*lane+11 +: 11])
    );
  end

  // slot tags for E1 and E2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e1 <= 1'b0;
      slot_e1 <= '0;
      derotated_valid <= 1'b0;
      derotated_slot <= '0;
    end else begin
      valid_e1 <= slot_valid;
      slot_e1 <= slot_index;
      derotated_valid <= valid_e1;
      derotated_slot <= slot_e1;
    end
  end

endmodule
