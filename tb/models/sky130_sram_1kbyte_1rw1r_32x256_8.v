// SRAM macro behavioural model
module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout         vccd1,
  inout         vssd1,
`endif
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  reg [31:0] mem [0:255];
  reg        csb0_reg = 1'b1;
  reg        web0_reg = 1'b1;
  reg [3:0]  wmask0_reg = 4'h0;
  reg [7:0]  addr0_reg = 8'h00;
  reg [31:0] din0_reg = 32'h0;
  reg        csb1_reg = 1'b1;
  reg [7:0]  addr1_reg = 8'h00;
  reg [31:0] dout0_reg = 32'h0;
  reg [31:0] dout1_reg = 32'h0;
  integer    word;

  assign dout0 = dout0_reg;
  assign dout1 = dout1_reg;

  // start from zeros so that no unknown leaves the macro
  initial begin
    for (word = 0; word < 256; word = word + 1) begin
      mem[word] = 32'h0;
    end
  end

  // capture inputs on the rising edge
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // write and read after the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0]) mem[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1]) mem[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
    end
    if (!csb0_reg && web0_reg) begin
      dout0_reg <= mem[addr0_reg];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1_reg <= mem[addr1_reg];
    end
  end

  // This model defines no data for a port 1 read of the word that port 0
  // writes in the same cycle: the design must never ask for one, and the run
  // stops if it does. The check starts once both ports have been seen
  // deselected on one edge, as reset leaves them, because the pins mean
  // nothing before reset has acted. +sram_collisions_allowed switches it off
  // for the scan shift simulation, in which shifting loads arbitrary values
  // into the registers at the macro pins.
  reg collision_check = 1'b0;
  reg collisions_allowed = 1'b0;

  initial begin
    collisions_allowed = $test$plusargs("sram_collisions_allowed");
  end

  always @(posedge clk0) begin
    if (csb0 && csb1 && !collisions_allowed) begin
      collision_check <= 1'b1;
    end
  end

  always @(negedge clk0) begin
    if (collision_check && !csb0_reg && !web0_reg && !csb1_reg && (addr0_reg == addr1_reg)) begin
      $error("%m: port 1 reads word %0d while port 0 writes it", addr1_reg);
    end
  end

endmodule
