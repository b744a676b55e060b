// SRAM clock pins against their port selects and domain clocks
`timescale 1ns/1ps

`include "sram_gating_setup.svh"

// One macro clock pin. Netlist cells have no delays, so a flop fed by the
// same edge can move csb in the very time step of the edge: the select is
// therefore taken as it stood before that time step, which is what the
// macro registers.
module sram_gating_pin #(
  parameter int    INDEX = 0,
  parameter string NAME = "",
  parameter string DOMAIN = "",
  parameter string GATE = ""
) (
  input wire pin,
  input wire select_n,
  input wire domain,
  input wire window,
  input wire test_mode
);

  int edges = 0;
  int selected = 0;
  int unselected = 0;
  int unknown_select = 0;
  int unknown_pin = 0;
  int off_edge = 0;
  int domain_edges = 0;
  int domain_selected = 0;
  int matched = 0;
  int missing = 0;
  int select_low = 0;
  int test_edges = 0;
  int test_domain_edges = 0;

  // select before the current time step
  realtime select_change = -1.0;
  logic select_settled = 1'bx;
  logic select_now = 1'bx;

  always @(select_n) begin
    if ($realtime != select_change) begin
      select_settled = select_now;
    end
    select_now = select_n;
    select_change = $realtime;
    if (window && select_n !== 1'b1) begin
      select_low++;
    end
  end

  function automatic logic select_at_edge();
    return $realtime == select_change ? select_settled : select_now;
  endfunction

  // pin edges
  realtime pin_edge_time = -1.0;
  realtime domain_edge_time = -1.0;

  always @(pin) begin
    if (window && $isunknown(pin)) begin
      unknown_pin++;
    end
  end

  // The order of the pin and domain edges within a time step is free, so
  // each side looks at the other 1 ps later.
  always @(posedge pin) begin
    if (window && pin === 1'b1) begin
      logic select;
      realtime edge_time;
      edge_time = $realtime;
      select = select_at_edge();
      edges++;
      pin_edge_time = edge_time;
      if (select === 1'b0) begin
        selected++;
      end else if (select === 1'b1) begin
        unselected++;
      end else begin
        unknown_select++;
      end
      if (test_mode) begin
        test_edges++;
      end
      #0.001;
      if (domain_edge_time != edge_time) begin
        off_edge++;
      end
    end
  end

  always @(posedge domain) begin
    if (window && domain === 1'b1) begin
      logic expected;
      realtime edge_time;
      edge_time = $realtime;
      expected = select_at_edge() === 1'b0;
      domain_edges++;
      domain_edge_time = edge_time;
      if (expected) begin
        domain_selected++;
      end
      if (test_mode) begin
        test_domain_edges++;
      end
      #0.001;
      if (pin_edge_time == edge_time) begin
        matched++;
      end else if (expected) begin
        missing++;
        if (missing <= 5) begin
          $display("GATING_MISSING %s at %0.3f ns: csb low at the domain edge, no edge at the pin", NAME, edge_time);
        end
      end
    end
  end

  final begin
    string counts;
    counts = $sformatf("edges=%0d selected=%0d unselected=%0d unknown_select=%0d unknown_pin=%0d off_edge=%0d",
                       edges, selected, unselected, unknown_select, unknown_pin, off_edge);
    counts = {counts, $sformatf(" domain_edges=%0d domain_selected=%0d matched=%0d missing=%0d",
                                domain_edges, domain_selected, matched, missing)};
    counts = {counts, $sformatf(" select_low=%0d test_edges=%0d test_domain_edges=%0d",
                                select_low, test_edges, test_domain_edges)};
    $display("GATING_PIN %0d %s domain=%s gate=%s %s", INDEX, NAME, DOMAIN, GATE, counts);
  end

endmodule

// Reaches the netlist through GATING_DUT. The windows say when each domain
// is judged: out of reset for the bench runs, the shift phase for the shift run.
module sram_gating_monitor;

  wire smp_domain = `GATING_DUT.\u_smp_ctrl.u_out_gate .X;
  wire dec_domain = `GATING_DUT.\u_dec_ctrl.u_out_gate .X;
  wire smp_window = `GATING_SMP_WINDOW;
  wire dec_window = `GATING_DEC_WINDOW;
  wire test_mode = `GATING_DUT.test_mode;

  `include "sram_gating_pins.svh"

  final begin
    $display("GATING_END at %0.3f ns", $realtime);
  end

endmodule
