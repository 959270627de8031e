// Ring bank miter
module ring_bank_miter (
  input logic        reset_n,
  input logic        write_enable,
  input logic [7:0]  write_row,
  input logic [63:0] write_word,
  input logic        port0_read,
  input logic        port0_coarse,
  input logic [7:0]  port0_row,
  input logic [10:0] port0_tag,
  input logic        port1_read,
  input logic [7:0]  port1_row,
  input logic [10:0] port1_tag,
  input logic [31:0] low_read0,
  input logic [31:0] low_read1,
  input logic [31:0] high_read0,
  input logic [31:0] high_read1
);

  logic clock;
  logic test_enable;

  // Hold scan_en low, as the sign-off does. With it high every gate opens, but
  // the scan flops of the netlist then shift and load no data.
  assign test_enable = 1'b0;

  proof_clock u_clock (
    .clock (clock)
  );

  // original and mutated bank on the same inputs
  logic [16:0] fine0 [2];
  logic [16:0] fine1 [2];
  logic        coarse_valid [2];
  logic [3:0]  coarse_slot [2];
  logic [63:0] coarse_word [2];

  ring_bank original (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_word   (write_word),
    .port0_read   (port0_read),
    .port0_coarse (port0_coarse),
    .port0_row    (port0_row),
    .port0_tag    (port0_tag),
    .port1_read   (port1_read),
    .port1_row    (port1_row),
    .port1_tag    (port1_tag),
    .fine0        (fine0[0]),
    .fine1        (fine1[0]),
    .coarse_valid (coarse_valid[0]),
    .coarse_slot  (coarse_slot[0]),
    .coarse_word  (coarse_word[0])
  );

  ring_bank_mutant mutant (
    .clock        (clock),
    .reset_n      (reset_n),
    .test_enable  (test_enable),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_word   (write_word),
    .port0_read   (port0_read),
    .port0_coarse (port0_coarse),
    .port0_row    (port0_row),
    .port0_tag    (port0_tag),
    .port1_read   (port1_read),
    .port1_row    (port1_row),
    .port1_tag    (port1_tag),
    .fine0        (fine0[1]),
    .fine1        (fine1[1]),
    .coarse_valid (coarse_valid[1]),
    .coarse_slot  (coarse_slot[1]),
    .coarse_word  (coarse_word[1])
  );

  // give each macro and its copy the same read data
  assign original.u_lo.u_sram.read0 = low_read0;
  assign original.u_lo.u_sram.read1 = low_read1;
  assign original.u_hi.u_sram.read0 = high_read0;
  assign original.u_hi.u_sram.read1 = high_read1;
  assign mutant.u_lo.u_sram.read0 = low_read0;
  assign mutant.u_lo.u_sram.read1 = low_read1;
  assign mutant.u_hi.u_sram.read0 = high_read0;
  assign mutant.u_hi.u_sram.read1 = high_read1;

  // Compare the macro pins, the read data registers that the mutation leaves
  // alone, and the outputs. The reorder buffers take a fine byte only with its
  // valid bit (bit 16) set, so the byte of a fine bus with that bit clear is
  // not compared.
  always_comb begin
    assert (mutant.u_lo.u_sram.pins == original.u_lo.u_sram.pins);
    assert (mutant.u_lo.port0_rdata == original.u_lo.port0_rdata);
    assert (mutant.u_lo.port1_rdata == original.u_lo.port1_rdata);
    assert (mutant.u_hi.port1_rdata == original.u_hi.port1_rdata);
    assert (mutant.u_hi.u_sram.pins == original.u_hi.u_sram.pins);
    assert (fine0[1][16:8] == fine0[0][16:8]);
    assert (!fine0[0][16] || (fine0[1][7:0] == fine0[0][7:0]));
    assert (fine1[1] == fine1[0]);
    assert (coarse_valid[1] == coarse_valid[0]);
    assert (coarse_slot[1] == coarse_slot[0]);
    assert (coarse_word[1] == coarse_word[0]);
  end

endmodule
