// Four-state reset check
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 12.86;
  localparam real APB_PERIOD = 20.0;
  localparam int SETTLE_CYCLES = 0;
  localparam int IDLE_CYCLES = 3000;
  localparam int READ_CYCLES = 500;
  localparam int CONNECTED_CYCLES = 1500;
  localparam int REPORT_CYCLES = 500;
  localparam int REPORT_LIMIT = 10;
  localparam int POSITIONS = 38880;
  localparam int SEARCH_CYCLES = 150;

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic [63:0] ing_data = '0;
  logic [7:0]  ing_row = '0;
  logic [7:0]  ing_spe = '0;
  logic [7:0]  ing_mfr = '0;
  logic [63:0] egr_data;
  logic [7:0]  egr_row;
  logic [7:0]  egr_spe;
  logic [7:0]  egr_mfr;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  grooming_switch dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ing_data    (ing_data),
    .ing_row     (ing_row),
    .ing_spe     (ing_spe),
    .ing_mfr     (ing_mfr),
    .egr_data    (egr_data),
    .egr_row     (egr_row),
    .egr_spe     (egr_spe),
    .egr_mfr     (egr_mfr),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  // apb_clk starts on an odd offset so that its edges never meet those of core_clk.
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.217;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // bench state
  string   phase = "reset";
  bit      checking = 1'b0;
  bit      streaming = 1'b0;
  longint  core_cycle = 0;
  longint  sampled_bits = 0;
  longint  unknown_bits = 0;
  string   first_unknown = "";
  longint  unknown_by_port [string];
  bit [63:0] unknown_mask [string];
  int      errors = 0;
  int      egress_rows = 0;
  longint  first_egress_row = -1;
  int      nonzero_bytes = 0;

  // start ahead of the multiframe marker, so that the time base searches first
  int      position = POSITIONS - SEARCH_CYCLES;

  function automatic void fail(input string message);
    errors++;
    $display("xcheck: ERROR at %0.2f ns: %s", $realtime, message);
  endfunction

  // judge one output
  function automatic void judge(input string name, input logic [63:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      sampled_bits++;
      if ($isunknown(value[bit_index])) begin
        unknown_bits++;
        unknown_by_port[name]++;
        unknown_mask[name][bit_index] = 1'b1;
        if (unknown_bits == 1) begin
          first_unknown = $sformatf("%s[%0d] at %0.2f ns", name, bit_index, $realtime);
        end
        if (unknown_bits <= REPORT_LIMIT) begin
          $display("xcheck: unknown at %0.2f ns (%s): %s[%0d] = %b", $realtime, phase, name, bit_index,
                   value[bit_index]);
        end
      end
    end
  endfunction

  // sample on the falling edges
  always @(negedge core_clk) begin
    if (checking) begin
      judge("egr_data", egr_data, 64);
      judge("egr_row", 64'(egr_row), 8);
      judge("egr_spe", 64'(egr_spe), 8);
      judge("egr_mfr", 64'(egr_mfr), 8);
      judge("scan_out", 64'(scan_out), 8);
      if (egr_row[0] === 1'b1) begin
        egress_rows++;
        if (first_egress_row < 0) first_egress_row = core_cycle;
      end
      for (int port = 0; port < 8; port++) begin
        if (egr_data[port*8 +: 8] !== 8'h00 && !$isunknown(egr_data[port*8 +: 8])) nonzero_bytes++;
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      judge("apb_prdata", 64'(apb_prdata), 32);
      judge("apb_pready", 64'(apb_pready), 1);
      judge("apb_pslverr", 64'(apb_pslverr), 1);
      judge("scan_out", 64'(scan_out), 8);
    end
  end

  // count cycles and report
  always @(posedge core_clk) begin
    if (checking) begin
      core_cycle++;
      if (core_cycle % REPORT_CYCLES == 0) begin
        $display("xcheck: cycle %0d (%s), %0d egress rows, %0d of %0d output bits unknown", core_cycle, phase,
                 egress_rows, unknown_bits, sampled_bits);
      end
    end
  end

  // drive framed ingress on all ports
  always @(negedge core_clk) begin
    if (streaming) begin
      int slot;
      int column;
      int row;
      int frame;
      slot = position % 12;
      column = (position / 12) % 90;
      row = (position / 1080) % 9;
      frame = position / 9720;
      for (int port = 0; port < 8; port++) begin
        ing_row[port] = (column == 0) && (slot == 0);
        ing_spe[port] = column >= 3;
        ing_mfr[port] = (column == 0) && (slot == 0) && (row == 0) && (frame == 0);
        ing_data[port*8 +: 8] = 8'(position * 7 + port * 31 + 1);
      end
      position = (position + 1) % POSITIONS;
    end
  end

  // start the SRAMs unknown
  bind sky130_sram_1kbyte_1rw1r_32x256_8 xcheck_sram_unknown u_unknown ();

  // APB master, driven on falling edges
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 100) begin
      @(negedge apb_clk);
      waits++;
    end
    if (waits == 100) fail($sformatf("APB access to %h not answered", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit quiet = 1'b0);
    bit error;
    apb_access(1'b0, address, 32'h0, rdata, error);
    if (!quiet) $display("xcheck: read %h = %h%s", address, rdata, error ? " (PSLVERR)" : "");
    if (error) fail($sformatf("read of %h refused", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error) fail($sformatf("write of %h to %h refused", wdata, address));
  endtask

  // fill page 1 with STS-1 connections from the next port
  task automatic connect_page();
    for (int port = 0; port < 8; port++) begin
      for (int slot = 0; slot < 12; slot++) begin
        apb_write(12'h600 + 12'(4 * (16 * port + slot)), {20'h0, 4'(slot), 1'b0, 3'((port + 1) % 8), 4'h1});
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // test sequence
  initial begin
    logic [31:0] rdata;

    // assert both resets before the first clock edge
    // The reset pins start at x and fall at 1 ns, so that the reset synchronizers see a real
    // falling edge. With the pins at 0 from time 0 the first clock edge would find an unknown
    // internal reset and take the functional branch, which hides a missing reset.
    #1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    $display("xcheck: resets asserted, SRAM contents unknown");

    // release both domains with the clocks running
    repeat (6) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    streaming = 1'b1;
    $display("xcheck: both resets released at %0.2f ns, outputs checked from core cycle %0d on", $realtime,
             SETTLE_CYCLES);
    wait_cycles(SETTLE_CYCLES);
    checking = 1'b1;

    // idle APB with framed traffic
    phase = "idle";
    wait_cycles(IDLE_CYCLES);

    // read a few registers
    phase = "reads";
    apb_read(12'h000, rdata);
    if (rdata[31:8] !== 24'h475302) fail($sformatf("ID reads %h", rdata));
    apb_read(12'h008, rdata);
    if (rdata[3:2] !== 2'b11) fail("STATUS shows no lock or no valid egress after the idle phase");
    apb_read(12'h00C, rdata);
    apb_read(12'h400, rdata);
    wait_cycles(READ_CYCLES);

    // route bytes through the ring
    // The swap waits for the next egress frame boundary, up to 9,720 cycles away.
    phase = "swap";
    connect_page();
    apb_write(12'h004, 32'h1);
    do begin
      wait_cycles(200);
      apb_read(12'h008, rdata, 1'b1);
    end while (rdata[0] !== 1'b1 && core_cycle < 30000);
    if (rdata[0] !== 1'b1) fail("page 1 never became active");
    $display("xcheck: page 1 active at cycle %0d, STATUS %h", core_cycle, rdata);
    phase = "connected";
    wait_cycles(CONNECTED_CYCLES);
    if (nonzero_bytes == 0) fail("no egress byte carried data after the swap");

    // probe the cleared VT pages
    // Both pages started unknown, and the clear after the core reset must have made every
    // word known. This read is outside the judged window.
    checking = 1'b0;
    phase = "probe";
    apb_read(12'h800, rdata);
    if (rdata !== 32'h0) fail($sformatf("VT page 0 word 0 reads %h after the clear, expected 0", rdata));
    apb_read(12'hFFC, rdata);
    if (rdata !== 32'h0) fail($sformatf("VT page 1 word 255 reads %h after the clear, expected 0", rdata));

    // verdict
    if (egress_rows == 0) fail("no egress row marker seen");
    $display("xcheck: %0d core cycles, first egress row at cycle %0d, %0d egress rows, %0d nonzero egress bytes",
             core_cycle, first_egress_row, egress_rows, nonzero_bytes);
    foreach (unknown_by_port[name]) begin
      string bits;
      bits = "";
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        if (unknown_mask[name][bit_index]) bits = {bits, $sformatf(" %0d", bit_index)};
      end
      $display("xcheck: %s unknown in %0d samples, bits%s", name, unknown_by_port[name], bits);
    end
    if (unknown_bits > 0) fail($sformatf("%0d output bits unknown, the first %s", unknown_bits, first_unknown));
    if (errors == 0) begin
      $display("XCHECK PASS: %0d output bits sampled from core cycle %0d after reset, none unknown", sampled_bits,
               SETTLE_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d errors, %0d of %0d output bits unknown", errors, unknown_bits, sampled_bits);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule

// SRAM contents unknown at start
// The macro model clears its array and output registers at time 0, which would hide an
// unknown read. They are set to x again before the first clock edge.
module xcheck_sram_unknown;

  initial begin
    #1;
    for (int word = 0; word < 256; word++) begin
      sky130_sram_1kbyte_1rw1r_32x256_8.mem[word] = 'x;
    end
    sky130_sram_1kbyte_1rw1r_32x256_8.dout0_reg = 'x;
    sky130_sram_1kbyte_1rw1r_32x256_8.dout1_reg = 'x;

    // confirm the unknown start before the first clock edge
    #0.5;
    if (!$isunknown(sky130_sram_1kbyte_1rw1r_32x256_8.mem[0]) || !$isunknown(sky130_sram_1kbyte_1rw1r_32x256_8.mem[255])) begin
      xcheck_tb.fail("an SRAM array is known after it was set to x, so the unknown start is not in force");
    end
  end

endmodule
