// 512 x 32 SRAM macro, one read/write port and one read port
module ppmr_sram (
  input  logic        clk,
  input  logic        scan_shift,
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [3:0]  p0_wmask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_enable,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // Chip selects are held off in scan shift so that shifting never writes
  // the array. Read data is valid only from the falling edge after the read
  // to the next rising edge, so the user captures it at that rising edge.
  logic p0_select_n;
  logic p1_select_n;

  assign p0_select_n = ~(p0_enable & ~scan_shift);
  assign p1_select_n = ~(p1_enable & ~scan_shift);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (p0_select_n),
    .web0   (~p0_write),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk),
    .csb1   (p1_select_n),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
