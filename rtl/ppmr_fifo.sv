// Metric FIFO from the smp domain to the dec domain
//
// Four 100-bit records in flops are written by smp and read by dec, with Gray
// pointers crossing through synchronizers. A record pushed while the FIFO is
// full, or while the dec side is held, is dropped and counted. A reset of
// either domain clears both sides through their own synchronized holds, so
// the running side never sees an asynchronous change.
module ppmr_fifo (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        dec_clk,
  input  logic        dec_rst_n,
  input  logic        fifo_rst_n,
  input  logic        scan_en,

  input  logic        rec_push,
  input  logic [99:0] rec_data,
  output logic [15:0] drop_count,

  output logic        pop_valid,
  output logic [99:0] pop_data,
  input  logic        pop_ready
);

  localparam int DEPTH = 4;

  logic             smp_block;
  logic [2:0]       write_bin;
  logic [2:0]       write_bin_next;
  logic [2:0]       write_gray;
  logic [2:0]       read_gray_sync;
  logic [2:0]       read_gray_smp;
  logic             full;
  logic             push;
  logic             drop;
  logic [DEPTH-1:0] entry_clk;
  logic [99:0]      entry [DEPTH];

  logic             dec_block;
  logic [2:0]       read_bin;
  logic [2:0]       read_bin_next;
  logic [2:0]       read_gray;
  logic [2:0]       write_gray_sync;
  logic [2:0]       write_gray_dec;
  logic             empty;
  logic             load;
  logic             output_clk;

  // write side
  ppmr_fifo_hold u_smp_hold (
    .clk        (smp_clk),
    .rst_n      (smp_rst_n),
    .fifo_rst_n (fifo_rst_n),
    .block      (smp_block)
  );

  // A reset of the other side moves its pointer at once. The extra stage
  // here makes sure that our hold has blocked us before we see that move.
  ppmr_sync #(.WIDTH(3)) u_read_pointer_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      read_gray_smp <= 3'd0;
    end else begin
      read_gray_smp <= read_gray_sync;
    end
  end

  assign full = write_gray == {~read_gray_smp[2:1], read_gray_smp[0]};
  assign push = rec_push & ~smp_block & ~full;
  assign drop = rec_push & ~push;

  assign write_bin_next = write_bin + 3'd1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_bin  <= 3'd0;
      write_gray <= 3'd0;
    end else if (smp_block) begin
      write_bin  <= 3'd0;
      write_gray <= 3'd0;
    end else if (push) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      drop_count <= 16'd0;
    end else if (drop && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // record storage
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    ppmr_clock_gate u_entry_gate (
      .clk         (smp_clk),
      .enable      (push & (write_bin[1:0] == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [99:0] record;

    always_ff @(posedge entry_clk[k]) begin
      record <= rec_data;
    end

    assign entry[k] = record;
  end

  // read side
  ppmr_fifo_hold u_dec_hold (
    .clk        (dec_clk),
    .rst_n      (dec_rst_n),
    .fifo_rst_n (fifo_rst_n),
    .block      (dec_block)
  );

  ppmr_sync #(.WIDTH(3)) u_write_pointer_sync (
    .clk   (dec_clk),
    .rst_n (dec_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      write_gray_dec <= 3'd0;
    end else begin
      write_gray_dec <= write_gray_sync;
    end
  end

  assign empty = read_gray == write_gray_dec;
  assign load  = ~dec_block & ~empty & (~pop_valid | pop_ready);

  assign read_bin_next = read_bin + 3'd1;

  always_ff @(posedge dec_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      read_bin  <= 3'd0;
      read_gray <= 3'd0;
      pop_valid <= 1'b0;
    end else if (dec_block) begin
      read_bin  <= 3'd0;
      read_gray <= 3'd0;
      pop_valid <= 1'b0;
    end else if (load) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      pop_valid <= 1'b1;
    end else if (pop_ready) begin
      pop_valid <= 1'b0;
    end
  end

  // The entry is read across the crossing. It was written at least three dec
  // edges before its write pointer reached this side, so it is stable here.
  ppmr_clock_gate u_output_gate (
    .clk         (dec_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge dec_rst_n) begin
    if (!dec_rst_n) begin
      pop_data <= '0;
    end else begin
      pop_data <= entry[read_bin[1:0]];
    end
  end

endmodule
