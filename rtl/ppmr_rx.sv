// Coherent 16-ary PPM receive datapath
module ppmr_rx (
  // clocks and resets
  input  logic        smp_clk,
  input  logic        dec_clk,
  input  logic        hclk,
  input  logic        test_clk,
  input  logic        smp_rst_n,
  input  logic        dec_rst_n,
  input  logic        hresetn,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // sample bus
  input  logic [95:0] sample_data,
  input  logic        sample_valid,
  input  logic        sample_start,

  // register port
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // metric link
  output logic [95:0] met_metrics,
  output logic [3:0]  met_decision,
  output logic        met_last,
  output logic        met_valid,
  input  logic        met_ready
);

endmodule
