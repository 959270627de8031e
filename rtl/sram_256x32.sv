// SRAM wrapper
module sram_256x32 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_wdata,
  output logic [31:0] port0_rdata,
  input  logic        port1_enable,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_rdata
);

  logic        select0_n;
  logic        write0_n;
  logic [7:0]  address0;
  logic [31:0] wdata0;
  logic        select1_n;
  logic [7:0]  address1;
  logic        capture0;
  logic        capture1;
  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        capture0_clock;
  logic        capture1_clock;

  // register the pins beside the macro
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      select0_n <= 1'b1;
      write0_n <= 1'b1;
      select1_n <= 1'b1;
    end else begin
      select0_n <= !port0_enable;
      write0_n <= !port0_write;
      select1_n <= !port1_enable;
    end
  end

  always_ff @(posedge clock) begin
    address0 <= port0_address;
    wdata0 <= port0_wdata;
    address1 <= port1_address;
  end

  // capture read data one cycle after the macro takes the address
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture0 <= 1'b0;
      capture1 <= 1'b0;
    end else begin
      capture0 <= !select0_n && write0_n;
      capture1 <= !select1_n;
    end
  end

  // Gate the read data registers with their capture flags. They load in
  // few cycles, and free-running they took a sixth of the register power.
  clock_gate u_capture0_gate (
    .clock       (clock),
    .enable      (capture0),
    .test_enable (test_enable),
    .gated_clock (capture0_clock)
  );

  clock_gate u_capture1_gate (
    .clock       (clock),
    .enable      (capture1),
    .test_enable (test_enable),
    .gated_clock (capture1_clock)
  );

  always_ff @(posedge capture0_clock) begin
    port0_rdata <= dout0;
  end

  always_ff @(posedge capture1_clock) begin
    port1_rdata <= dout1;
  end

  // every write is a whole word, so wmask0 is tied high
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clock),
    .csb0   (select0_n),
    .web0   (write0_n),
    .wmask0 (4'hf),
    .addr0  (address0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clock),
    .csb1   (select1_n),
    .addr1  (address1),
    .dout1  (dout1)
  );

endmodule
