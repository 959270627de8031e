// Reset synchronizer
module reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_last;

  // assert at once, release on the second edge
  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last <= stage_first;
    end
  end

  // hand the reset pin straight to the flops during scan
  assign reset_out_n = scan_mode ? reset_in_n : stage_last;

endmodule
