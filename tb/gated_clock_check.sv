// Gated clock check
module gated_clock_check (
  input logic gated_clock,
  input logic gate_enable,
  input logic core_clock,
  input logic scan_enable
);

  // Compare with the bench's core_clk rather than the pin of the cell, because a
  // clock inverted on its way into the cell turns both around together. A gate
  // that rises with the falling edge lets its flops take writes half a cycle early.
  always @(posedge gated_clock) begin
    if ($time > 0 && core_clock === 1'b0) begin
      $error("%m: gated clock rose while core_clk was low");
    end
  end

  // Latch GATE and the bench's scan_en while core_clk is low, as the cell latches
  // GATE and SCE. The bench's scan_en stands in for SCE, because a test enable
  // stuck at 1 on its way into the cell opens the gate on every edge.
  logic enable_latched;

  always_latch begin
    if (!core_clock) begin
      enable_latched = gate_enable || scan_enable;
    end
  end

  // a closed gate passes no edge
  always @(posedge gated_clock) begin
    if ($time > 0 && enable_latched === 1'b0) begin
      $error("%m: gated clock rose while its enable and scan_en were low");
    end
  end

endmodule

// Bound into the cell, because the cell is what is left of each clock_gate
// wrapper once the design is flattened.
bind sky130_fd_sc_hd__sdlclkp_1 gated_clock_check u_gate_check (
  .gated_clock (GCLK),
  .gate_enable (GATE),
  .core_clock  (grooming_switch_tb.core_clk),
  .scan_enable (grooming_switch_tb.scan_en)
);
