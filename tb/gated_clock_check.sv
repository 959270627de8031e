// Gated clock check
module gated_clock_check (
  input logic gated_clock,
  input logic core_clock
);

  // Compare with the bench's core_clk rather than the pin of the cell, because a
  // clock inverted on its way into the cell turns both around together. A gate
  // that rises with the falling edge lets its flops take writes half a cycle early.
  always @(posedge gated_clock) begin
    if ($time > 0 && core_clock === 1'b0) begin
      $error("%m: gated clock rose while core_clk was low");
    end
  end

endmodule

// Bound into the cell, because the cell is what is left of each clock_gate
// wrapper once the design is flattened.
bind sky130_fd_sc_hd__sdlclkp_1 gated_clock_check u_rise_check (
  .gated_clock (GCLK),
  .core_clock  (grooming_switch_tb.core_clk)
);
