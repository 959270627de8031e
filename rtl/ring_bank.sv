// Ring bank
module ring_bank (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_word,
  input  logic        port0_read,
  input  logic        port0_coarse,
  input  logic [7:0]  port0_row,
  input  logic [10:0] port0_tag,
  input  logic        port1_read,
  input  logic [7:0]  port1_row,
  input  logic [10:0] port1_tag,
  output logic [16:0] fine0,
  output logic [16:0] fine1,
  output logic        coarse_valid,
  output logic [3:0]  coarse_slot,
  output logic [63:0] coarse_word
);

  logic        port0_enable;
  logic [7:0]  port0_address;
  logic [31:0] low0_data;
  logic [31:0] high0_data;
  logic [31:0] low1_data;
  logic [31:0] high1_data;
  logic [2:0]  port0_fine_delay;
  logic [2:0]  port0_coarse_delay;
  logic [2:0]  port1_fine_delay;
  logic [10:0] port0_tag_delay [3];
  logic [10:0] port1_tag_delay [3];
  logic        coarse_clock;

  // share port 0 between the write and the reads
  assign port0_enable = write_enable || port0_read || port0_coarse;
  assign port0_address = write_enable ? write_row : port0_row;

  sram_256x32 u_lo (
    .clock         (clock),
    .reset_n       (reset_n),
    .test_enable   (test_enable),
    .port0_enable  (port0_enable),
    .port0_write   (write_enable),
    .port0_address (port0_address),
    .port0_wdata   (write_word[31:0]),
    .port0_rdata   (low0_data),
    .port1_enable  (port1_read),
    .port1_address (port1_row),
    .port1_rdata   (low1_data)
  );

  sram_256x32 u_hi (
    .clock         (clock),
    .reset_n       (reset_n),
    .test_enable   (test_enable),
    .port0_enable  (port0_enable),
    .port0_write   (write_enable),
    .port0_address (port0_address),
    .port0_wdata   (write_word[63:32]),
    .port0_rdata   (high0_data),
    .port1_enable  (port1_read),
    .port1_address (port1_row),
    .port1_rdata   (high1_data)
  );

  // carry the tags to the read data
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port0_fine_delay <= '0;
      port0_coarse_delay <= '0;
      port1_fine_delay <= '0;
    end else begin
      port0_fine_delay <= {port0_fine_delay[1:0], port0_read && !write_enable};
      port0_coarse_delay <= {port0_coarse_delay[1:0], port0_coarse && !write_enable};
      port1_fine_delay <= {port1_fine_delay[1:0], port1_read};
    end
  end

  always_ff @(posedge clock) begin
    port0_tag_delay[0] <= port0_tag;
    port0_tag_delay[1] <= port0_tag_delay[0];
    port0_tag_delay[2] <= port0_tag_delay[1];
    port1_tag_delay[0] <= port1_tag;
    port1_tag_delay[1] <= port1_tag_delay[0];
    port1_tag_delay[2] <= port1_tag_delay[1];
  end

  // select the lane of each fine read
  function automatic logic [7:0] lane_byte(input logic [2:0] lane, input logic [31:0] low, input logic [31:0] high);
    logic [63:0] word;
    word = {high, low};
    return word[lane*8 +: 8];
  endfunction

  // register the buses beside the bank
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fine0 <= '0;
      fine1 <= '0;
      coarse_valid <= 1'b0;
      coarse_slot <= '0;
    end else begin
      fine0 <= {port0_fine_delay[2], port0_tag_delay[2][7:0], lane_byte(port0_tag_delay[2][10:8], low0_data, high0_data)};
      fine1 <= {port1_fine_delay[2], port1_tag_delay[2][7:0], lane_byte(port1_tag_delay[2][10:8], low1_data, high1_data)};
      coarse_valid <= port0_coarse_delay[2];
      coarse_slot <= port0_tag_delay[2][4:1];
    end
  end

  clock_gate u_coarse_gate (
    .clock       (clock),
    .enable      (port0_coarse_delay[2]),
    .test_enable (test_enable),
    .gated_clock (coarse_clock)
  );

  always_ff @(posedge coarse_clock) begin
    coarse_word <= {high0_data, low0_data};
  end

  // the write owns port 0 of its bank
  property write_alone;
    @(posedge clock) disable iff (!reset_n) write_enable |-> !(port0_read || port0_coarse);
  endproperty
  assert property (write_alone);

endmodule
