// VT map
module vt_map (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        lookup_enable,
  input  logic        lookup_page,
  input  logic [7:0]  lookup_address,
  output logic [31:0] lookup_data,
  input  logic        access_enable,
  input  logic        access_write,
  input  logic        access_page,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        cleared
);

  logic [31:0] page_lookup_data [2];
  logic [31:0] page_access_data [2];
  logic [2:0]  lookup_page_delay;
  logic [2:0]  access_page_delay;
  logic        clearing;
  logic [7:0]  clear_address;
  logic        port0_write;
  logic [7:0]  port0_address;
  logic [31:0] port0_wdata;

  // Write zero to every word of both pages after reset, because the macros
  // power up with unknown contents and a stale word can hold a valid entry.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      clearing <= (clear_address != 8'd255);
    end
  end

  assign cleared = !clearing;
  assign port0_write = clearing || access_write;
  assign port0_address = clearing ? clear_address : access_address;
  assign port0_wdata = clearing ? 32'd0 : access_wdata;

  // one macro a page: lookups on port 1, register accesses on port 0
  for (genvar page = 0; page < 2; page++) begin : g_page
    sram_256x32 u_page (
      .clock         (clock),
      .reset_n       (reset_n),
      .test_enable   (test_enable),
      .port0_enable  (clearing || (access_enable && (access_page == page))),
      .port0_write   (port0_write),
      .port0_address (port0_address),
      .port0_wdata   (port0_wdata),
      .port0_rdata   (page_access_data[page]),
      .port1_enable  (lookup_enable && (lookup_page == page)),
      .port1_address (lookup_address),
      .port1_rdata   (page_lookup_data[page])
    );
  end

  // follow the page to the read data
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lookup_page_delay <= '0;
      access_page_delay <= '0;
    end else begin
      lookup_page_delay <= {lookup_page_delay[1:0], lookup_page};
      access_page_delay <= {access_page_delay[1:0], access_page};
    end
  end

  assign lookup_data = page_lookup_data[lookup_page_delay[2]];
  assign access_rdata = page_access_data[access_page_delay[2]];

endmodule
