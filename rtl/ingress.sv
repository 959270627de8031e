// Ingress registers
module ingress
  import grooming_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic [63:0] ing_data,
  input  logic [7:0]  ing_row,
  input  logic [7:0]  ing_spe,
  input  logic [7:0]  ing_mfr,
  input  logic        locked,
  input  logic        expected_row,
  input  logic        expected_spe,
  input  logic        expected_mfr,
  output logic [63:0] write_word,
  output logic [9:0]  write_address,
  output logic        row_marker,
  output logic        mfr_marker,
  output logic [7:0]  misaligned
);

  logic [7:0] row_q;
  logic [7:0] spe_q;
  logic [7:0] mfr_q;

  // register the pins
  always_ff @(posedge clock) begin
    write_word <= ing_data;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_q <= '0;
      spe_q <= '0;
      mfr_q <= '0;
    end else begin
      row_q <= ing_row;
      spe_q <= ing_spe;
      mfr_q <= ing_mfr;
    end
  end

  // count ring words
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 10'd1;
    end
  end

  assign row_marker = row_q[0];
  assign mfr_marker = mfr_q[0];

  // compare every port with the time base
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      misaligned <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        misaligned[port] <= locked && ((row_q[port] != expected_row) || (spe_q[port] != expected_spe) || (mfr_q[port] != expected_mfr));
      end
    end
  end

endmodule
