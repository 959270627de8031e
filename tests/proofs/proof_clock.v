// Proof clock
module proof_clock (
  output reg clock
);

  // toggle on every solver step, so that each step is one clock phase
  initial clock = 1'b0;

  always @($global_clock) begin
    clock <= !clock;
  end

endmodule
