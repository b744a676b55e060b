// Status register loads and status reads of the bench, for the record
`timescale 1ns / 1ps

module status_probe;

  realtime taken;

  initial
    taken = 0.0;

  always @(posedge ppmr_rx_tb.dut.u_regs.snapshot_clk)
    taken = $realtime;

  always @(posedge ppmr_rx_tb.dut.u_regs.hclk) begin
    if (ppmr_rx_tb.dut.u_regs.hresetn && !ppmr_rx_tb.dut.u_regs.smp_in_reset
        && ppmr_rx_tb.dut.u_regs.status_capture)
      $display("%0t: status register loads the snapshot of %0t: LOCK %0d, FREQ_WORD %0d", $realtime, taken,
               ppmr_rx_tb.dut.u_regs.snapshot_lock, ppmr_rx_tb.dut.u_regs.snapshot_freq_word);
    #1;
    if (ppmr_rx_tb.dut.u_regs.read_select[8])
      $display("%0t: STATUS read 0x%08h, data phase from %0t", $realtime, ppmr_rx_tb.hrdata, $realtime - 1.0);
    if (ppmr_rx_tb.dut.u_regs.read_select[9])
      $display("%0t: FREQ_WORD read 0x%08h, data phase from %0t", $realtime, ppmr_rx_tb.hrdata, $realtime - 1.0);
  end

endmodule
