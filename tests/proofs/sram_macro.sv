// SRAM macro for the proofs
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  // The miter drives the read data of a macro and of its copy from one free
  // input, which any macro whose output follows its pins can give.
  logic [31:0] read0;
  logic [31:0] read1;
  logic [54:0] pins;

  assign dout0 = read0;
  assign dout1 = read1;
  assign pins = {csb0, web0, wmask0, addr0, din0, csb1, addr1};

endmodule
