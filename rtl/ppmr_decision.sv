// Hard decision and soft metrics of a symbol
//
// Each data slot's energy is stored in its own bank entry as it arrives.
// When the maximum of slot 15 is final we take its leading-zero count and
// reciprocal, then read the bank one slot per cycle, normalize, scale and
// saturate each metric into a shift register, and push the record with
// metric 15. Slot k of the next symbol lands in the bank no earlier than the
// cycle after slot k is read, so one bank is enough.
module ppmr_decision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] slot_energy,
  input  logic        energy_valid,
  input  logic [3:0]  energy_slot,
  input  logic [15:0] max_energy,
  input  logic [3:0]  max_slot,
  input  logic        symbol_done,
  input  logic [7:0]  cfg_metric_scale,
  output logic        rec_push,
  output logic [99:0] rec_data
);

  logic [15:0] bank [16];
  logic [3:0]  shift_count;
  logic [4:0]  mantissa;
  logic [6:0]  reciprocal;
  logic        scale_load;
  logic [7:0]  symbol_scale;
  logic        max_zero;
  logic [3:0]  norm_shift;
  logic [6:0]  norm_reciprocal;
  logic [3:0]  symbol_decision;
  logic [14:0] metric_gain;
  logic        read_active;
  logic [3:0]  read_slot;
  logic [3:0]  read_index;
  logic        read_valid;
  logic [15:0] read_energy;
  logic        read_energy_valid;
  logic        read_energy_last;
  logic [7:0]  energy_fraction;
  logic        fraction_valid;
  logic        fraction_last;
  logic [8:0]  metric_product;
  logic        product_valid;
  logic        product_last;
  logic [5:0]  metric;
  logic [95:0] metrics;
  logic [3:0]  record_decision;

  // energy bank, one clock gate per slot
  for (genvar slot = 0; slot < 16; slot++) begin : g_bank
    logic        bank_clk;
    logic [15:0] energy;

    ppmr_clock_gate u_gate (
      .clk         (clk),
      .enable      (energy_valid && energy_slot == 4'(slot)),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      energy <= slot_energy;
    end

    assign bank[slot] = energy;
  end

  // leading zeros of the maximum
  always_comb begin
    shift_count = 4'd15;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (max_energy[bit_index]) begin
        shift_count = 4'(15 - bit_index);
      end
    end
  end

  // top bit after normalizing is always 1
  assign mantissa = 5'((max_energy << shift_count) >> 10);

  // floor(4096 / (m + 1)) for m = 32 .. 63
  always_comb begin
    case (mantissa)
      5'd0: reciprocal = 7'd124;
      5'd1: reciprocal = 7'd120;
      5'd2: reciprocal = 7'd117;
      5'd3: reciprocal = 7'd113;
      5'd4: reciprocal = 7'd110;
      5'd5: reciprocal = 7'd107;
      5'd6: reciprocal = 7'd105;
      5'd7: reciprocal = 7'd102;
      5'd8: reciprocal = 7'd99;
      5'd9: reciprocal = 7'd97;
      5'd10: reciprocal = 7'd95;
      5'd11: reciprocal = 7'd93;
      5'd12: reciprocal = 7'd91;
      5'd13: reciprocal = 7'd89;
      5'd14: reciprocal = 7'd87;
      5'd15: reciprocal = 7'd85;
      5'd16: reciprocal = 7'd83;
      5'd17: reciprocal = 7'd81;
      5'd18: reciprocal = 7'd80;
      5'd19: reciprocal = 7'd78;
      5'd20: reciprocal = 7'd77;
      5'd21: reciprocal = 7'd75;
      5'd22: reciprocal = 7'd74;
      5'd23: reciprocal = 7'd73;
      5'd24: reciprocal = 7'd71;
      5'd25: reciprocal = 7'd70;
      5'd26: reciprocal = 7'd69;
      5'd27: reciprocal = 7'd68;
      5'd28: reciprocal = 7'd67;
      5'd29: reciprocal = 7'd66;
      5'd30: reciprocal = 7'd65;
      5'd31: reciprocal = 7'd64;
    endcase
  end

  // scale taken with the decision of slot 15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_scale <= '0;
    end else if (energy_valid && energy_slot == 4'd15) begin
      symbol_scale <= cfg_metric_scale;
    end
  end

  // per-symbol normalization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_zero <= 1'b1;
      norm_shift <= '0;
      norm_reciprocal <= '0;
      symbol_decision <= '0;
      scale_load <= 1'b0;
    end else begin
      scale_load <= symbol_done;
      if (symbol_done) begin
        max_zero <= max_energy == 16'd0;
        norm_shift <= shift_count;
        norm_reciprocal <= reciprocal;
        symbol_decision <= max_slot;
      end
    end
  end

  // A zero maximum gives a zero gain, so every metric of that symbol is 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_gain <= '0;
    end else if (scale_load) begin
      metric_gain <= max_zero ? 15'd0 : 15'(norm_reciprocal * symbol_scale);
    end
  end

  // bank read sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_slot <= '0;
    end else if (symbol_done) begin
      read_active <= 1'b1;
      read_slot <= 4'd1;
    end else if (read_active) begin
      read_active <= read_slot != 4'd15;
      read_slot <= read_slot + 4'd1;
    end
  end

  assign read_index = symbol_done ? 4'd0 : read_slot;
  assign read_valid = symbol_done || read_active;

  // metric pipeline: read, normalize, multiply
  always_ff @(posedge clk) begin
    read_energy <= bank[read_index];
    energy_fraction <= 8'((read_energy << norm_shift) >> 8);
    metric_product <= 9'((23'(energy_fraction) * 23'(metric_gain)) >> 14);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_energy_valid <= 1'b0;
      read_energy_last <= 1'b0;
      fraction_valid <= 1'b0;
      fraction_last <= 1'b0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
    end else begin
      read_energy_valid <= read_valid;
      read_energy_last <= read_valid && read_index == 4'd15;
      fraction_valid <= read_energy_valid;
      fraction_last <= read_energy_last;
      product_valid <= fraction_valid;
      product_last <= fraction_last;
    end
  end

  // saturate to 6 bits
  assign metric = (metric_product[8:6] != 3'd0) ? 6'd63 : metric_product[5:0];

  // Metric 0 enters first and ends at the bottom of the record. The decision
  // is copied on the last read, before the next symbol can overwrite it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metrics <= '0;
      record_decision <= '0;
      rec_push <= 1'b0;
    end else begin
      rec_push <= product_last;
      if (product_valid) begin
        metrics <= {metric, metrics[95:6]};
      end
      if (read_energy_last) begin
        record_decision <= symbol_decision;
      end
    end
  end

  assign rec_data = {record_decision, metrics};

endmodule
