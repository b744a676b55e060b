// Slot buffer: segment sums of the last 25 symbols in three macros
//
// Port 0 writes each data slot's segment sums at word symbol * 16 + slot,
// with the symbol counting 0 to 24. When the running maximum of a symbol is
// final, port 1 reads its pulse slot, and the word is captured at the next
// rising edge in a register next to the macros. Guard slots are not written.
module ppmr_slot_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_shift,
  input  logic        derotated_valid,
  input  logic [3:0]  derotated_slot,
  input  logic [95:0] segment_sums,
  input  logic        symbol_done,
  input  logic [3:0]  max_slot,
  output logic [95:0] pulse_sums,
  output logic        pulse_valid
);

  logic        write_clk;
  logic        capture_clk;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [4:0]  write_symbol;
  logic [4:0]  read_symbol;
  logic [8:0]  read_address;
  logic        read_pending;
  logic [95:0] read_data;

  // write address, one word per data slot
  ppmr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (derotated_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_symbol <= '0;
      read_symbol <= '0;
    end else begin
      write_address <= {write_symbol, derotated_slot};
      if (derotated_slot == 4'd15) begin
        read_symbol <= write_symbol;
        write_symbol <= (write_symbol == 5'd24) ? 5'd0 : write_symbol + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_pending <= 1'b0;
      pulse_valid <= 1'b0;
    end else begin
      write_enable <= derotated_valid;
      read_pending <= symbol_done;
      pulse_valid <= read_pending;
    end
  end

  // pulse slot of the symbol just decided
  assign read_address = {read_symbol, max_slot};

  ppmr_sram u_sram_0 (
    .clk        (clk),
    .scan_shift (scan_shift),
    .p0_enable  (write_enable),
    .p0_write   (write_enable),
    .p0_wmask   (4'hf),
    .p0_addr    (write_address),
    .p0_wdata   (segment_sums[31:0]),
    .p0_rdata   (),
    .p1_enable  (symbol_done),
    .p1_addr    (read_address),
    .p1_rdata   (read_data[31:0])
  );

  ppmr_sram u_sram_1 (
    .clk        (clk),
    .scan_shift (scan_shift),
    .p0_enable  (write_enable),
    .p0_write   (write_enable),
    .p0_wmask   (4'hf),
    .p0_addr    (write_address),
    .p0_wdata   (segment_sums[63:32]),
    .p0_rdata   (),
    .p1_enable  (symbol_done),
    .p1_addr    (read_address),
    .p1_rdata   (read_data[63:32])
  );

  ppmr_sram u_sram_2 (
    .clk        (clk),
    .scan_shift (scan_shift),
    .p0_enable  (write_enable),
    .p0_write   (write_enable),
    .p0_wmask   (4'hf),
    .p0_addr    (write_address),
    .p0_wdata   (segment_sums[95:64]),
    .p0_rdata   (),
    .p1_enable  (symbol_done),
    .p1_addr    (read_address),
    .p1_rdata   (read_data[95:64])
  );

  // Read data is valid only from the falling edge to the next rising edge,
  // so this register must sit at the macro pins.
  ppmr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    pulse_sums <= read_data;
  end

endmodule
