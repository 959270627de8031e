// Two-stage synchronizer
module synchronizer (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_first <= data_in;
      stage_last <= stage_first;
    end
  end

  assign data_out = stage_last;

endmodule
