// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int APB_CHAIN = 7;
  localparam int MARGIN = 100;
  localparam int REPORT_CYCLES = 200;
  localparam int REPORT_LIMIT = 10;

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [63:0] egr_data;
  logic [7:0]  egr_row;
  logic [7:0]  egr_spe;
  logic [7:0]  egr_mfr;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Scan enable and the reset bypass are held on, with both reset pins released.
  grooming_switch dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .ing_data    (64'h0),
    .ing_row     (8'h0),
    .ing_spe     (8'h0),
    .ing_mfr     (8'h0),
    .egr_data    (egr_data),
    .egr_row     (egr_row),
    .egr_spe     (egr_spe),
    .egr_mfr     (egr_mfr),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int chain_length [CHAINS];
  bit chain_inverted [CHAINS];
  bit pattern [CHAINS][];
  bit chain_failed [CHAINS];
  int errors = 0;
  int reported = 0;

  // pseudo-random bits, one PRBS-23 per chain and pass
  function automatic void make_pattern(input int chain, input int pass, input int length);
    logic [22:0] state;
    state = 23'h5A5A5 ^ (23'(chain + 1) * 23'h1F3D7) ^ (23'(pass) * 23'h2C81);
    pattern[chain] = new[length];
    for (int index = 0; index < length; index++) begin
      pattern[chain][index] = state[22];
      state = {state[21:0], state[22] ^ state[17]};
    end
  endfunction

  function automatic void note(input string message);
    reported++;
    if (reported <= REPORT_LIMIT) $display("scan: %s", message);
  endfunction

  // one shift pass
  // scan_in changes while both clocks are low, each enabled clock rises at half the period,
  // and scan_out is sampled before the next change. After n rising edges scan_out of a
  // moving chain of length L shows bit n - L of its pattern. A chain on a stopped clock
  // must hold its scan_out.
  task automatic shift(input string name, input int pass, input bit core_on, input bit apb_on);
    bit   moving [CHAINS];
    logic held [CHAINS];
    int   compared [CHAINS];
    int   wrong [CHAINS];
    int   unknown [CHAINS];
    int   cycles;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      moving[chain] = (chain == APB_CHAIN) ? apb_on : core_on;
      if (moving[chain] && chain_length[chain] + MARGIN > cycles) cycles = chain_length[chain] + MARGIN;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain, pass, cycles);
      held[chain] = scan_out[chain];
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end
    $display("scan: pass %0d (%s), %0d shift cycles", pass, name, cycles);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        value = scan_out[chain];
        if (moving[chain] && cycle >= chain_length[chain]) begin
          bit expected;
          expected = pattern[chain][cycle - chain_length[chain]] ^ chain_inverted[chain];
          compared[chain]++;
          if ($isunknown(value)) begin
            unknown[chain]++;
            note($sformatf("pass %0d chain %0d cycle %0d: scan_out = %b, expected %b", pass, chain, cycle, value,
                           expected));
          end else if (value !== expected) begin
            wrong[chain]++;
            note($sformatf("pass %0d chain %0d cycle %0d: scan_out = %b, expected %b", pass, chain, cycle, value,
                           expected));
          end
        end else if (!moving[chain] && value !== held[chain]) begin
          wrong[chain]++;
          note($sformatf("pass %0d chain %0d cycle %0d: scan_out moved to %b on a stopped clock", pass, chain,
                         cycle, value));
        end
      end
      if (cycle == cycles) break;
      if (cycle % REPORT_CYCLES == 0 && cycle > 0) begin
        $display("scan: pass %0d cycle %0d of %0d, %0d bits wrong or unknown so far", pass, cycle, cycles, reported);
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = moving[chain] ? pattern[chain][cycle] : 1'b0;
      end
      #(SHIFT_PERIOD / 2.0);
      core_clk = core_on;
      apb_clk = apb_on;
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b0;
      apb_clk = 1'b0;
    end

    // judge the pass
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (moving[chain]) begin
        $display("scan: pass %0d chain %0d: %0d flops, %0d bits compared, %0d wrong, %0d unknown", pass, chain,
                 chain_length[chain], compared[chain], wrong[chain], unknown[chain]);
      end else begin
        $display("scan: pass %0d chain %0d: clock stopped, scan_out %s", pass, chain,
                 wrong[chain] == 0 ? "held" : "moved");
      end
      if (wrong[chain] > 0 || unknown[chain] > 0 || (moving[chain] && compared[chain] < MARGIN)) begin
        errors++;
        chain_failed[chain] = 1'b1;
        $display("scan: pass %0d failed on chain %0d", pass, chain);
      end
    end
  endtask

  initial begin
    string failed;

    // read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) ||
          chain_length[chain] <= 0) begin
        $display("scan: ERROR no length given for chain %0d", chain);
        errors++;
        chain_length[chain] = 1;
      end
      inverted = 0;
      void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted));
      chain_inverted[chain] = inverted != 0;
      $display("scan: chain %0d, %0d flops%s", chain, chain_length[chain], chain_inverted[chain] ? ", inverted" : "");
    end

    // shift with both clocks, then each clock alone
    // The passes with one clock show that every flop of chains 0 to 6 is on core_clk and
    // every flop of chain 7 on apb_clk.
    shift("both clocks", 1, 1'b1, 1'b1);
    shift("core_clk alone", 2, 1'b1, 1'b0);
    shift("apb_clk alone", 3, 1'b0, 1'b1);

    // verdict
    failed = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_failed[chain]) failed = {failed, $sformatf(" %0d", chain)};
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains in 3 passes, each pattern seen at scan_out after exactly its chain length",
               CHAINS);
    end else begin
      $display("SCAN FAIL: %0d errors, chains in error:%s", errors, failed == "" ? " none" : failed);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
