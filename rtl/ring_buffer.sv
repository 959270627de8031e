// Ring buffer
module ring_buffer
  import grooming_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic [9:0]   write_address,
  input  logic [63:0]  write_word,
  input  logic [3:0]   port0_read,
  input  logic [3:0]   port0_coarse,
  input  logic [31:0]  port0_row,
  input  logic [43:0]  port0_tag,
  input  logic [3:0]   port1_read,
  input  logic [31:0]  port1_row,
  input  logic [43:0]  port1_tag,
  output logic [135:0] fine_bus,
  output logic [3:0]   coarse_valid,
  output logic [15:0]  coarse_slot,
  output logic [255:0] coarse_word
);

  // bank = address[1:0], row = address[9:2]
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ring_bank u_bank (
      .clock        (clock),
      .reset_n      (reset_n),
      .test_enable  (test_enable),
      .write_enable (write_address[1:0] == bank),
      .write_row    (write_address[9:2]),
      .write_word   (write_word),
      .port0_read   (port0_read[bank]),
      .port0_coarse (port0_coarse[bank]),
      .port0_row    (port0_row[bank*8 +: 8]),
      .port0_tag    (port0_tag[bank*11 +: 11]),
      .port1_read   (port1_read[bank]),
      .port1_row    (port1_row[bank*8 +: 8]),
      .port1_tag    (port1_tag[bank*11 +: 11]),
      .fine0        (fine_bus[bank*34 +: 17]),
      .fine1        (fine_bus[bank*34+17 +: 17]),
      .coarse_valid (coarse_valid[bank]),
      .coarse_slot  (coarse_slot[bank*4 +: 4]),
      .coarse_word  (coarse_word[bank*64 +: 64])
    );
  end

endmodule
