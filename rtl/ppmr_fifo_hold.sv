// Keeps one side of the metric FIFO cleared around a reset of either domain
//
// A reset of either domain clears the catch flop at once. Its release is
// synchronized into this side, which is then held blocked and cleared for at
// least MIN_CYCLES of its own clock, so that the other side has cleared its
// pointer before we look at it again, even after a very short reset pulse.
module ppmr_fifo_hold #(
  parameter int MIN_CYCLES = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic fifo_rst_n,
  output logic block
);

  logic       caught;
  logic       released;
  logic       hold;
  logic [3:0] count;

  // catch flop, cleared by either reset pin
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      caught <= 1'b0;
    end else begin
      caught <= 1'b1;
    end
  end

  ppmr_sync u_release_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (caught),
    .q     (released)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold  <= 1'b1;
      count <= 4'd0;
    end else if (!released) begin
      hold  <= 1'b1;
      count <= 4'd0;
    end else if (hold) begin
      if (count >= 4'(MIN_CYCLES - 1)) begin
        hold <= 1'b0;
      end
      count <= count + 4'd1;
    end
  end

  assign block = hold | ~released;

endmodule
