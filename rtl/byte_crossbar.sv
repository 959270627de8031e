// Byte crossbar
module byte_crossbar (
  input  logic [3:0]   bank_coarse_valid,
  input  logic [15:0]  bank_coarse_slot,
  input  logic [255:0] bank_coarse_word,
  output logic         coarse_valid,
  output logic [3:0]   coarse_slot,
  output logic [63:0]  coarse_word
);

  // merge the banks' coarse words, one valid a cycle
  always_comb begin
    coarse_valid = 1'b0;
    coarse_slot = '0;
    coarse_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_coarse_valid[bank]) begin
        coarse_valid = 1'b1;
        coarse_slot = coarse_slot | bank_coarse_slot[bank*4 +: 4];
        coarse_word = coarse_word | bank_coarse_word[bank*64 +: 64];
      end
    end
  end

endmodule
