// The locked bench and the gating monitor side by side
`timescale 1ns/1ps

module sram_gating_top;

  ppmr_rx_tb bench ();

  sram_gating_monitor monitor ();

endmodule
