// Input register and symbol framing
//
// Every valid slot is registered at the pins (E0). sample_start opens a
// symbol at data slot 0, the next 15 valid slots are data slots 1 to 15, and
// later slots are guard slots until the next sample_start. A sample_start
// before slot 15 restarts the count, so the unfinished symbol is never
// decided. slot_last marks the edge at which slot 15 is taken.
module ppmr_sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] sample_data,
  input  logic        sample_valid,
  input  logic        sample_start,
  output logic [95:0] slot_data,
  output logic        slot_valid,
  output logic [3:0]  slot_index,
  output logic        slot_last
);

  // next data slot, 16 while between symbols
  logic [4:0] next_slot;

  always_ff @(posedge clk) begin
    slot_data <= sample_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= 5'd16;
      slot_valid <= 1'b0;
      slot_index <= '0;
      slot_last <= 1'b0;
    end else if (!sample_valid) begin
      slot_valid <= 1'b0;
      slot_last <= 1'b0;
    end else if (sample_start) begin
      next_slot <= 5'd1;
      slot_valid <= 1'b1;
      slot_index <= 4'd0;
      slot_last <= 1'b0;
    end else begin
      next_slot <= next_slot[4] ? next_slot : next_slot + 5'd1;
      slot_valid <= !next_slot[4];
      slot_index <= next_slot[3:0];
      slot_last <= next_slot == 5'd15;
    end
  end

endmodule
