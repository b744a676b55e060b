// Metric buffer: two frames of 256 records in four SRAM macros
//
// Port 0 writes records from the FIFO into the frame that is filling. A frame
// is released for reading when its 256th word is written, and becomes free
// again when its 256th word has been read, so the writer only ever fills a
// free frame and the reader only reads a full one. Port 1 reads are issued
// against credits for the capture register, the link's output register and
// its two-entry skid buffer, because read data cannot wait at the macro.
module ppmr_metric_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_shift,

  input  logic        fifo_valid,
  input  logic [99:0] fifo_data,
  output logic        fifo_ready,

  output logic        word_valid,
  output logic [95:0] word_metrics,
  output logic [3:0]  word_decision,
  output logic        word_last,
  input  logic        word_ready,
  input  logic        word_taken
);

  localparam int CREDITS = 4;

  logic         write_frame;
  logic [7:0]   write_index;
  logic         read_frame;
  logic [7:0]   read_index;
  logic [1:0]   frame_full;
  logic [2:0]   credits;
  logic         write;
  logic         issue;
  logic         write_done;
  logic         read_done;
  logic         read_issued;
  logic         last_issued;
  logic [127:0] write_word;
  logic [127:0] read_word;
  logic [27:0]  unused_spare;
  logic         capture_clk;

  // frame fill
  assign fifo_ready = ~frame_full[write_frame];
  assign write      = fifo_valid & fifo_ready;
  assign write_done = write & (write_index == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_frame <= 1'b0;
      write_index <= 8'd0;
    end else if (write) begin
      write_index <= write_index + 8'd1;
      if (write_done) begin
        write_frame <= ~write_frame;
      end
    end
  end

  // frame read
  assign issue     = frame_full[read_frame] & (credits != 3'd0);
  assign read_done = issue & (read_index == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_frame  <= 1'b0;
      read_index  <= 8'd0;
      read_issued <= 1'b0;
      last_issued <= 1'b0;
    end else begin
      if (issue) begin
        read_index <= read_index + 8'd1;
        if (read_done) begin
          read_frame <= ~read_frame;
        end
      end
      read_issued <= issue;
      last_issued <= read_done;
    end
  end

  // The writer fills only a free frame and the reader reads only a full one,
  // so the set and the clear below never meet on the same frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_full <= 2'b00;
    end else begin
      for (int f = 0; f < 2; f++) begin
        if (write_done && write_frame == 1'(f)) begin
          frame_full[f] <= 1'b1;
        end else if (read_done && read_frame == 1'(f)) begin
          frame_full[f] <= 1'b0;
        end
      end
    end
  end

  // read credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'(CREDITS);
    end else begin
      credits <= credits - {2'd0, issue} + {2'd0, word_taken};
    end
  end

  // macros
  assign write_word = {28'd0, fifo_data};

  for (genvar k = 0; k < 4; k++) begin : g_sram
    logic [31:0] unused_read;

    ppmr_sram u_sram (
      .clk        (clk),
      .scan_shift (scan_shift),
      .p0_enable  (write),
      .p0_write   (1'b1),
      .p0_wmask   (4'hF),
      .p0_addr    ({write_frame, write_index}),
      .p0_wdata   (write_word[32*k +: 32]),
      .p0_rdata   (unused_read),
      .p1_enable  (issue),
      .p1_addr    ({read_frame, read_index}),
      .p1_rdata   (read_word[32*k +: 32])
    );
  end

  // spare bits are written as zero and never read
  assign unused_spare = read_word[127:100];

  // Capture register at the macros. Read data is valid from the falling edge
  // after the read to the next rising edge, where it is taken here. Credits
  // guarantee that the previous word has moved on by then.
  ppmr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_metrics  <= '0;
      word_decision <= '0;
      word_last     <= 1'b0;
    end else begin
      word_metrics  <= read_word[95:0];
      word_decision <= read_word[99:96];
      word_last     <= last_issued;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_issued | (word_valid & ~word_ready);
    end
  end

endmodule
