// Segment sums, slot energy and the running maximum of a symbol
//
// Each slot is cut into SEGMENTS segments whose derotated samples are summed
// coherently (E3). The squared magnitudes of the segment sums (E4) are added
// into the slot energy (E5), and the running maximum over the 16 data slots
// keeps the first slot that holds it (E6). symbol_done marks the edge at
// which the maximum of slot 15 is final.
module ppmr_slot_energy #(
  parameter int SEGMENTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [175:0] derotated_data,
  input  logic         derotated_valid,
  input  logic [3:0]   derotated_slot,
  output logic [95:0]  segment_sums,
  output logic [15:0]  slot_energy,
  output logic         energy_valid,
  output logic [3:0]   energy_slot,
  output logic [15:0]  max_energy,
  output logic [3:0]   max_slot,
  output logic         symbol_done
);

  localparam int LANES = 8 / SEGMENTS;
  localparam int SUM_SHIFT = $clog2(LANES) - 1;

  logic signed [13:0] sum_i [SEGMENTS];
  logic signed [13:0] sum_q [SEGMENTS];
  logic signed [11:0] segment_i [SEGMENTS];
  logic signed [11:0] segment_q [SEGMENTS];
  logic        [23:0] square_sum [SEGMENTS];
  logic        [13:0] segment_energy [SEGMENTS];
  logic        [15:0] energy_sum;
  logic               valid_e3;
  logic        [3:0]  slot_e3;
  logic               valid_e4;
  logic        [3:0]  slot_e4;

  // coherent segment sums
  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      sum_i[segment] = '0;
      sum_q[segment] = '0;
      for (int lane = segment * LANES; lane < (segment + 1) * LANES; lane++) begin
        sum_i[segment] += 14'($signed(derotated_data[22*lane +: 11]));
        sum_q[segment] += 14'($signed(derotated_data[22*lane+11 +: 11]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      segment_i[segment] <= sum_i[segment][SUM_SHIFT +: 12];
      segment_q[segment] <= sum_q[segment][SUM_SHIFT +: 12];
    end
  end

  // slot buffer word, unused segments written as zero
  always_comb begin
    segment_sums = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      segment_sums[24*segment +: 12] = segment_i[segment];
      segment_sums[24*segment+12 +: 12] = segment_q[segment];
    end
  end

  // squared magnitudes
  always_comb begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      square_sum[segment] = 24'(segment_i[segment] * segment_i[segment]) + 24'(segment_q[segment] * segment_q[segment]);
    end
  end

  // every segment sum is within +-1440, so each energy fits 14 bits
  always_ff @(posedge clk) begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      segment_energy[segment] <= square_sum[segment][21:8];
    end
  end

  // slot energy
  always_comb begin
    energy_sum = '0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      energy_sum += 16'(segment_energy[segment]);
    end
  end

  always_ff @(posedge clk) begin
    slot_energy <= energy_sum;
  end

  // slot tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e3 <= 1'b0;
      slot_e3 <= '0;
      valid_e4 <= 1'b0;
      slot_e4 <= '0;
      energy_valid <= 1'b0;
      energy_slot <= '0;
    end else begin
      valid_e3 <= derotated_valid;
      slot_e3 <= derotated_slot;
      valid_e4 <= valid_e3;
      slot_e4 <= slot_e3;
      energy_valid <= valid_e4;
      energy_slot <= slot_e4;
    end
  end

  // running maximum, first slot wins a tie
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_energy <= '0;
      max_slot <= '0;
      symbol_done <= 1'b0;
    end else begin
      symbol_done <= energy_valid && energy_slot == 4'd15;
      if (energy_valid && (energy_slot == 4'd0 || slot_energy > max_energy)) begin
        max_energy <= slot_energy;
        max_slot <= energy_slot;
      end
    end
  end

endmodule
