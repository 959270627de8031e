// Grooming switch testbench
`timescale 1ns/1ps

module grooming_switch_tb;

  localparam int PORTS = 8;
  localparam int SLOTS = 12;
  localparam int ROW_CYCLES = 1080;
  localparam int FRAME_CYCLES = 9720;
  localparam int MULTIFRAME_CYCLES = 38880;
  localparam int LATENCY = 432;
  localparam int CLASSES = 29;
  localparam int TABLE_SIZE = PORTS * SLOTS * CLASSES;
  localparam int HISTORY = 4096;
  localparam int REPORTED_ERRORS = 20;
  localparam int ROTATION_STEPS = 12;
  localparam int VT_WORDS = 256;
  localparam int PHASE_BINS = 13;

  // The core clears both VT pages after its reset and is ready on core_clk edge C259 after the release. The APB
  // side carries out no access whose setup phase ends before apb_clk edge B15 after its own release.
  localparam int READY_EDGE = 259;
  localparam int SETTLE_EDGE = 15;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] MISSED_COUNT_ADDRESS = 12'h00C;
  localparam logic [11:0] STS_PAGE0 = 12'h400;
  localparam logic [11:0] STS_PAGE1 = 12'h600;
  localparam logic [11:0] VT_PAGE0 = 12'h800;
  localparam logic [11:0] VT_PAGE1 = 12'hC00;

  localparam int KIND_STS1 = 1;
  localparam int KIND_STS3C = 2;
  localparam int KIND_STS12C = 3;
  localparam int KIND_VT15 = 4;
  localparam int KIND_VT_FIXED = 5;

  // case file opcodes
  localparam logic [3:0] OP_END = 4'h0;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_SWAP = 4'h5;
  localparam logic [3:0] OP_CAPACITY = 4'h7;

  // design ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [63:0] ing_data = '0;
  logic [7:0]  ing_row = '0;
  logic [7:0]  ing_spe = '0;
  logic [7:0]  ing_mfr = '0;
  logic [63:0] egr_data;
  logic [7:0]  egr_row;
  logic [7:0]  egr_spe;
  logic [7:0]  egr_mfr;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b1;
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
  real period_ns = 12.86;
  string test = "workload";
  string run_name = "workload";
  string case_folder = "tests/cases";

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.86;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The odd start puts apb_clk edges on 1 ps steps that core_clk edges at 6.43 ns never hit. Rising edges are at
  // apb_origin + 20k ns. A shift lengthens one low phase by whole nanoseconds, which keeps that property.
  localparam real APB_FIRST_RISE = 17.313;
  localparam real APB_PERIOD = 20.0;

  real     apb_shift_ns = 0.0;
  realtime apb_origin = APB_FIRST_RISE;
  realtime core_rise = 0;

  initial begin
    #(APB_FIRST_RISE - APB_PERIOD / 2.0);
    forever begin
      #(APB_PERIOD / 2.0) apb_clk = 1'b1;
      #(APB_PERIOD / 2.0) apb_clk = 1'b0;
      if (apb_shift_ns > 0.0) begin
        #(apb_shift_ns);
        apb_origin += apb_shift_ns;
        apb_shift_ns = 0.0;
      end
    end
  end

  always @(posedge core_clk) core_rise = $realtime;
  always @(posedge apb_clk) apb_edges++;

  // bench state
  longint cycle = 0;
  bit     judging = 1'b0;
  int     errors = 0;
  longint bytes_checked = 0;
  longint bytes_wrong = 0;

  logic [15:0] source_table [0:2*TABLE_SIZE-1];
  logic [47:0] register_ops [0:1023];
  int          case_capacity = 0;
  int          active_table = 0;

  logic [63:0] history_data [0:HISTORY-1];
  int          history_q [0:HISTORY-1];
  longint      history_cycle [0:HISTORY-1];
  longint      byte_cycle_start [0:255];

  // stream driver
  bit     stream_on = 1'b0;
  int     stream_q = 0;
  int     byte_count = 0;
  bit     tag_payload = 1'b0;
  bit     start_request = 1'b0;
  int     jump_request = -1;
  logic [7:0] spe_glitch_mask = '0;
  logic [7:0] silent_ports = '0;
  bit     drop_row0_request = 1'b0;
  longint dropped_row0_cycle = -1;
  bit     drop_origin_row_request = 1'b0;
  longint dropped_origin_row_cycle = -1;
  longint jump_cycle = -1;

  // expected time base
  bit      tb_locked = 1'b0;
  int      tb_position = 0;
  int      reset_quiet = 0;
  longint  lock_cycle = -1;
  longint  grace_lock = -1;
  longint  grace_end = -1;
  logic [7:0] expected_misaligned = '0;
  bit      misaligned_known = 1'b1;
  bit      expected_realigned = 1'b0;
  int      expected_result = 0;
  int      expected_entry = 0;

  // reset timing
  realtime core_released = 0;
  realtime answered_at = 0;
  longint  apb_edges = 0;
  longint  answered_edge = 0;
  longint  asserted_edge = 0;
  bit      watch_answers = 1'b0;
  int      stray_answers = 0;

  // register images
  logic [31:0] sts_image [0:2*PORTS*SLOTS-1];

  // fixed-seed word source, so that a run repeats exactly on any simulator
  logic [31:0] random_state = 32'h2545F491;

  // page swap timing
  bit     swap_armed = 1'b0;
  int     swap_table = 1;
  longint swap_cycle = -1;

  // measurements
  longint window_start = -1;
  longint window_end = -1;
  longint window_ingress_bytes = 0;
  longint window_egress_bytes = 0;
  int     latency_min [1:5];
  int     latency_max [1:5];
  longint latency_count [1:5];

  // verdict
  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTED_ERRORS) $display("ERROR: cycle %0d: %s", cycle, message);
    if (errors == REPORTED_ERRORS) $display("ERROR: further errors are counted but not shown");
  endfunction

  function automatic void finish_run();
    if (errors == 0) $display("%s: %0d egress bytes checked, no error", test, bytes_checked);
    else $display("%s: %0d egress bytes checked, %0d faults", test, bytes_checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // frame arithmetic
  function automatic void marker_levels(input int q, output bit row, output bit spe, output bit mfr);
    int column = (q / SLOTS) % 90;
    int slot = q % SLOTS;
    row = column == 0 && slot == 0;
    spe = column >= 3;
    mfr = q == 0;
  endfunction

  function automatic int column_class(input int column, output int k);
    k = 0;
    if (column >= 4 && column <= 31) begin
      k = 0;
      return column - 4 + 1;
    end
    if (column >= 33 && column <= 60) begin
      k = 1;
      return column - 33 + 1;
    end
    if (column >= 62 && column <= 89) begin
      k = 2;
      return column - 62 + 1;
    end
    return 0;
  endfunction

  // stream driver, time base model and egress check, one pass a cycle
  always @(negedge core_clk) begin
    cycle = cycle + 1;
    drive_ingress();
    track_time_base();
    check_egress();
    if (cycle % 5000 == 0) begin
      $display("%s: cycle %0d, %0d egress bytes checked, %0d faults", test, cycle, bytes_checked, errors);
    end
  end

  function automatic void drive_ingress();
    logic [63:0] data = '0;
    logic [7:0] row = '0;
    logic [7:0] spe = '0;
    logic [7:0] mfr = '0;
    bit row_level;
    bit spe_level;
    bit mfr_level;
    int index = int'(cycle % HISTORY);

    if (start_request) begin
      stream_on = 1'b1;
      stream_q = 0;
      start_request = 1'b0;
    end
    if (jump_request >= 0) begin
      stream_q = jump_request;
      jump_request = -1;
      jump_cycle = cycle;
    end

    if (stream_on) begin
      marker_levels(stream_q, row_level, spe_level, mfr_level);
      row = {8{row_level}};
      spe = {8{spe_level}};
      mfr = {8{mfr_level}};
      if (stream_q % SLOTS == 0) begin
        byte_count = byte_count + 1;
        byte_cycle_start[byte_count & 255] = cycle;
      end
      // A tagged byte holds its byte cycle count plus an odd multiple of its port and slot, so its value gives back its ingress cycle.
      for (int port = 0; port < PORTS; port++) begin
        if (tag_payload) data[8*port +: 8] = 8'(byte_count + 83 * (port * SLOTS + stream_q % SLOTS));
        else data[8*port +: 8] = 8'($urandom);
      end
      spe ^= spe_glitch_mask;
      spe_glitch_mask = '0;
      if (drop_row0_request && row_level) begin
        row[0] = 1'b0;
        drop_row0_request = 1'b0;
        dropped_row0_cycle = cycle;
      end
      if (drop_origin_row_request && row_level && mfr_level) begin
        row[0] = 1'b0;
        drop_origin_row_request = 1'b0;
        dropped_origin_row_cycle = cycle;
      end
      row &= ~silent_ports;
      spe &= ~silent_ports;
      mfr &= ~silent_ports;
    end

    ing_data = data;
    ing_row = row;
    ing_spe = spe;
    ing_mfr = mfr;
    history_data[index] = data;
    history_q[index] = stream_on ? stream_q : -1;
    history_cycle[index] = cycle;
    if (stream_on) stream_q = (stream_q + 1) % MULTIFRAME_CYCLES;
  endfunction

  function automatic void lock_at(longint at);
    tb_locked = 1'b1;
    tb_position = 0;
    lock_cycle = at;
  endfunction

  function automatic void track_time_base();
    bit row_level;
    bit spe_level;
    bit mfr_level;
    bit misplaced;

    if (!core_rst_n) begin
      tb_locked = 1'b0;
      lock_cycle = -1;
      grace_lock = -1;
      reset_quiet = 3;
      expected_misaligned = '0;
      misaligned_known = 1'b1;
      expected_realigned = 1'b0;
      expected_result = 0;
      expected_entry = 0;
      return;
    end
    if (reset_quiet > 0) begin
      reset_quiet--;
      return;
    end
    if (!tb_locked) begin
      if (ing_row[0] && ing_mfr[0]) lock_at(cycle);
      return;
    end

    tb_position = (tb_position + 1) % MULTIFRAME_CYCLES;
    marker_levels(tb_position, row_level, spe_level, mfr_level);
    misplaced = (ing_row[0] && !row_level) || (ing_mfr[0] && !mfr_level);
    for (int port = 0; port < PORTS; port++) begin
      if ({ing_row[port], ing_spe[port], ing_mfr[port]} != {row_level, spe_level, mfr_level}) expected_misaligned[port] = 1'b1;
    end
    if (misplaced) begin
      // Whether MISALIGNED takes the old or the new position in this cycle is open, so it is not judged until cleared.
      misaligned_known = 1'b0;
      expected_realigned = 1'b1;
      grace_lock = lock_cycle;
      grace_end = cycle + 3;
      tb_locked = 1'b0;
      lock_cycle = -1;
      if (ing_row[0] && ing_mfr[0]) lock_at(cycle);
      if (tb_locked) $display("%s: misplaced port 0 marker in cycle %0d, locked again", test, cycle);
      else $display("%s: misplaced port 0 marker in cycle %0d", test, cycle);
    end
  endfunction

  // expected source of one egress byte
  function automatic bit expected_source(input int port, input int slot, input int column,
                                         output int source_port, output int source_slot, output int source_column,
                                         output int kind);
    int k;
    int column_index = column_class(column, k);
    logic [15:0] entry = source_table[active_table * TABLE_SIZE + (port * SLOTS + slot) * CLASSES + column_index];
    source_port = int'(entry[14:12]);
    source_slot = int'(entry[11:8]);
    kind = int'(entry[7:5]);
    source_column = (column_index == 0 || kind != KIND_VT15) ? column : 4 + int'(entry[4:0]) + 29 * k;
    return entry[15];
  endfunction

  function automatic void check_egress();
    bit expect_data = lock_cycle >= 0 && cycle >= lock_cycle + LATENCY;
    bit in_grace = !expect_data && grace_lock >= 0 && cycle < grace_end && cycle >= grace_lock + LATENCY;
    longint use_lock;
    int q;
    int column;
    int slot;
    bit row_level;
    bit spe_level;
    bit mfr_level;
    logic [63:0] expected = '0;
    bit all_zero;
    bit source_valid [PORTS];
    int source_kind [PORTS];
    int source_column [PORTS];
    int source_slot [PORTS];
    int source_port [PORTS];

    all_zero = egr_data == '0 && egr_row == '0 && egr_spe == '0 && egr_mfr == '0;
    if (!judging) return;
    if (!expect_data && !in_grace) begin
      if (!all_zero) fail($sformatf("egress must be 0, seen data %h row %h spe %h mfr %h", egr_data, egr_row, egr_spe, egr_mfr));
      return;
    end

    use_lock = expect_data ? lock_cycle : grace_lock;
    q = int'((cycle - LATENCY - use_lock) % MULTIFRAME_CYCLES);
    column = (q / SLOTS) % 90;
    slot = q % SLOTS;
    marker_levels(q, row_level, spe_level, mfr_level);

    if (expect_data && swap_armed && q % FRAME_CYCLES == 0) begin
      active_table = swap_table;
      swap_armed = 1'b0;
      swap_cycle = cycle;
      $display("%s: egress frame boundary in cycle %0d, new pages from here", test, cycle);
    end

    // look up each source byte in the ingress history
    for (int port = 0; port < PORTS; port++) begin
      longint source_cycle;
      int source_q;
      int index;
      source_valid[port] = expected_source(port, slot, column, source_port[port], source_slot[port], source_column[port], source_kind[port]);
      if (!source_valid[port]) continue;
      source_cycle = cycle - LATENCY - (12 * (column - source_column[port]) + (slot - source_slot[port]));
      source_q = q - 12 * (column - source_column[port]) - (slot - source_slot[port]);
      index = int'(source_cycle % HISTORY);
      if (history_cycle[index] != source_cycle || history_q[index] != source_q) begin
        fail($sformatf("bench history holds no ingress byte for egress port %0d slot %0d column %0d", port, slot, column));
        source_valid[port] = 1'b0;
        continue;
      end
      expected[8*port +: 8] = history_data[index][8*source_port[port] +: 8];
    end

    if (in_grace && all_zero) return;

    if (egr_row != {8{row_level}} || egr_spe != {8{spe_level}} || egr_mfr != {8{mfr_level}}) begin
      fail($sformatf("egress markers at q %0d: expected row %0d spe %0d mfr %0d, seen row %h spe %h mfr %h",
                     q, row_level, spe_level, mfr_level, egr_row, egr_spe, egr_mfr));
    end
    for (int port = 0; port < PORTS; port++) begin
      logic [7:0] seen = egr_data[8*port +: 8];
      bytes_checked++;
      if (seen != expected[8*port +: 8]) begin
        bytes_wrong++;
        fail($sformatf("egress port %0d slot %0d column %0d (q %0d): expected %h from %s, seen %h", port, slot, column, q,
                       expected[8*port +: 8],
                       source_valid[port] ? $sformatf("port %0d slot %0d column %0d", source_port[port], source_slot[port], source_column[port]) : "no source",
                       seen));
      end else if (cycle >= window_start && cycle < window_end && source_valid[port]) begin
        window_egress_bytes++;
      end
      if (tag_payload && source_valid[port]) measure_latency(port, slot, column, source_port[port], source_slot[port], source_kind[port], seen);
    end
    if (cycle >= window_start && cycle < window_end && tb_locked) window_ingress_bytes += PORTS;
  endfunction

  // recover the ingress cycle of a tagged byte from its value
  function automatic void measure_latency(int port, int slot, int column, int source_port, int source_slot, int kind, logic [7:0] seen);
    int tag = (int'(seen) - 83 * (source_port * SLOTS + source_slot)) & 255;
    longint ingress_cycle = byte_cycle_start[tag] + source_slot;
    int index = int'(ingress_cycle % HISTORY);
    int ingress_column;
    int latency;
    if (byte_cycle_start[tag] < 0 || history_cycle[index] != ingress_cycle || history_q[index] < 0) begin
      latency = -1;
    end else begin
      ingress_column = (history_q[index] / SLOTS) % 90;
      latency = int'(cycle - ingress_cycle) - 12 * (column - ingress_column) - (slot - source_slot);
    end
    if (latency_count[kind] == 0 || latency < latency_min[kind]) latency_min[kind] = latency;
    if (latency_count[kind] == 0 || latency > latency_max[kind]) latency_max[kind] = latency;
    latency_count[kind]++;
  endfunction

  // APB master, driven on falling edges
  task automatic apb_setup(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
  endtask

  // Return on the falling edge after the completing edge. waits is -1 for an access that was never answered. With
  // hold_select, apb_psel stays high so that the next setup phase can follow at once.
  task automatic apb_complete(output logic [31:0] read_data, output bit error, output int waits, input bit hold_select = 1'b0);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready) begin
      @(negedge apb_clk);
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %h not answered after 200 wait states", apb_paddr));
        waits = -1;
        break;
      end
    end
    answered_at = $realtime;
    answered_edge = apb_edges + 1;
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    if (hold_select) return;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // flag apb_pready outside an access phase
  always @(negedge apb_clk) begin
    if (watch_answers && apb_pready && !(apb_psel && apb_penable)) begin
      stray_answers++;
      fail("apb_pready high with no access in its access phase");
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits);
    @(negedge apb_clk);
    apb_setup(write, address, data);
    apb_complete(read_data, error, waits);
  endtask

  // An access that is never launched is refused after one wait state; the access rules are judged in the core.
  function automatic void judge_access(bit write, logic [11:0] address, logic [31:0] read_data, bit error, int waits, bit expect_error,
                                       bit unlaunched = 1'b0);
    string what = $sformatf("APB %s %h", write ? "write to" : "read of", address);
    if (waits < 0) return;
    if (error != expect_error) fail($sformatf("%s: PSLVERR %0d, expected %0d", what, error, expect_error));
    if (error && unlaunched && waits != 1) fail($sformatf("%s: refused after %0d wait states, expected 1", what, waits));
    if (error && !write && read_data != 0) fail($sformatf("%s: refused read returned %h", what, read_data));
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit error;
    int waits;
    apb_transfer(1'b1, address, data, read_data, error, waits);
    judge_access(1'b1, address, read_data, error, waits, expect_error);
    if (!expect_error) note_sts_write(address, data);
  endtask

  // follow the STS pages through every accepted write
  function automatic void note_sts_write(logic [11:0] address, logic [31:0] data);
    if (address[11:10] != 2'b01 || address[5:2] > 4'd11) return;
    sts_image[(address[9] ? PORTS * SLOTS : 0) + int'(address[8:6]) * SLOTS + int'(address[5:2])] = data & 32'h000F0F77;
  endfunction

  // The core reset sets every STS entry to unequipped.
  always @(negedge core_rst_n) begin
    for (int index = 0; index < 2 * PORTS * SLOTS; index++) sts_image[index] = '0;
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, data, error, waits);
    judge_access(1'b0, address, data, error, waits, expect_error);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // status fields
  function automatic logic [31:0] status_word(bit active, bit pending, bit locked, bit valid, int result, logic [7:0] misaligned,
                                              bit missed, bit realigned, int entry);
    return {1'b0, 7'(entry), 6'b0, realigned, missed, misaligned, 1'b0, 3'(result), valid, locked, pending, active};
  endfunction

  task automatic expect_status(input bit active, input bit locked, input bit valid);
    logic [31:0] expected = status_word(active, 1'b0, locked, valid, expected_result, expected_misaligned, 1'b0, expected_realigned,
                                        expected_entry);
    logic [31:0] mask = 32'hFFFFFFFF;
    if (!misaligned_known) mask[15:8] = 8'h00;
    if (expected_result == 0) mask[30:24] = 7'h00;
    // Only swap_done follows SWAP_DONE, so other tests leave it unjudged.
    mask[18] = 1'b0;
    expect_register(STATUS_ADDRESS, expected, mask);
  endtask

  task automatic clear_sticky(input logic [31:0] bits);
    apb_write(STATUS_ADDRESS, bits);
    expected_misaligned &= ~bits[15:8];
    if (bits[17]) expected_realigned = 1'b0;
    if (bits[15:8] == 8'hFF) misaligned_known = 1'b1;
  endtask

  // cycles
  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge core_clk);
  endtask

  function automatic int egress_position();
    return int'((cycle - LATENCY - lock_cycle) % MULTIFRAME_CYCLES);
  endfunction

  // cases
  // The simulator only warns about a missing memory file, so check for it first.
  task automatic require_file(input string file);
    int handle = $fopen(file, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", file));
      finish_run();
    end else begin
      $fclose(handle);
    end
  endtask

  task automatic load_table(input string name, input int slot);
    string file = {case_folder, "/", name, "_table.hex"};
    require_file(file);
    for (int index = 0; index < TABLE_SIZE; index++) source_table[slot * TABLE_SIZE + index] = '0;
    $readmemh(file, source_table, slot * TABLE_SIZE, slot * TABLE_SIZE + TABLE_SIZE - 1);
    $display("%s: loaded %s into table %0d", test, file, slot);
  endtask

  task automatic load_registers(input string name);
    string file = {case_folder, "/", name, "_regs.hex"};
    require_file(file);
    for (int index = 0; index < 1024; index++) register_ops[index] = '0;
    $readmemh(file, register_ops);
    $display("%s: loaded %s", test, file);
  endtask

  task automatic check_identity();
    logic [31:0] data;
    apb_read(ID_ADDRESS, data);
    if (data[31:8] != 24'h475302) fail($sformatf("ID reads %h", data));
    if (int'(data[7:0]) != case_capacity) begin
      fail($sformatf("the cases were made for VT_CAPACITY %0d but ID gives %0d: run python3 model/make_cases.py --vt-capacity %0d",
                     case_capacity, data[7:0], data[7:0]));
      finish_run();
    end
  endtask

  task automatic swap_and_check(input int result, input int entry);
    logic [31:0] data;
    int polls = 0;
    bit active_before;
    apb_read(STATUS_ADDRESS, data);
    active_before = data[0];
    if (data[1]) fail("a swap is already pending");
    apb_write(CONTROL_ADDRESS, 32'h1);
    do begin
      apb_read(STATUS_ADDRESS, data);
      polls++;
    end while (data[1] && polls < 100);
    if (data[1]) fail("SWAP_PENDING never cleared");
    if (int'(data[6:4]) != result) fail($sformatf("CHECK_RESULT %0d, expected %0d", data[6:4], result));
    if (result != 0 && int'(data[30:24]) != entry) fail($sformatf("CHECK_ENTRY %0d, expected %0d", data[30:24], entry));
    if (data[0] != (result == 0 ? !active_before : active_before)) fail($sformatf("ACTIVE_PAGE %0d after a check with result %0d", data[0], result));
    expected_result = result;
    expected_entry = entry;
    $display("%s: swap request checked, result %0d entry %0d, active page %0d", test, data[6:4], data[30:24], data[0]);
  endtask

  task automatic run_registers(input string name);
    int writes = 0;
    load_registers(name);
    for (int index = 0; index < 1024; index++) begin
      logic [3:0] op = register_ops[index][47:44];
      logic [11:0] address = register_ops[index][43:32];
      logic [31:0] data = register_ops[index][31:0];
      if (op == OP_END) break;
      case (op)
        OP_CAPACITY: begin
          case_capacity = int'(data);
          check_identity();
        end
        OP_WRITE: begin
          apb_write(address, data);
          writes++;
        end
        OP_SWAP: swap_and_check(int'(data[2:0]), int'(data[14:8]));
        default: fail($sformatf("unknown opcode %h in %s", op, name));
      endcase
    end
    $display("%s: %0d register writes of %s done in cycle %0d", test, writes, name, cycle);
  endtask

  // first write of a case to the given address range, as (address, data)
  task automatic first_write(input string name, input logic [11:0] base, output logic [11:0] address, output logic [31:0] data);
    load_registers(name);
    address = '0;
    data = '0;
    for (int index = 0; index < 1024; index++) begin
      if (register_ops[index][47:44] == OP_END) break;
      if (register_ops[index][47:44] == OP_WRITE && (register_ops[index][43:32] & (base[11] ? 12'hC00 : 12'hE00)) == base) begin
        address = register_ops[index][43:32];
        data = register_ops[index][31:0];
        return;
      end
    end
    fail($sformatf("%s has no write at %h", name, base));
  endtask

  // Pulse both resets twice before judging any output. A flop whose asynchronous reset input starts low sees no
  // edge in simulation, so a gated flop would keep its start value until the synchronizer output has risen and fallen.
  task automatic power_on_reset();
    #1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    #2;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    #2;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    judging = 1'b1;
    repeat (4) @(posedge apb_clk);
    #3 apb_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    #2 core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // Call in the cycle of the core reset release. Returns after edge A1, so that the next setup phase ends on A2.
  task automatic wait_core_ready();
    repeat (READY_EDGE) @(posedge core_clk);
    @(posedge apb_clk);
  endtask

  // core reset of a few cycles, released 4 ns after a core_clk edge
  task automatic pulse_core_reset();
    @(posedge core_clk);
    #3 core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    #4 core_rst_n = 1'b1;
    core_released = $realtime;
    wait_core_ready();
  endtask

  // Release core_rst_n 4 ns after the given number of core_clk edges, wait for A1 and return the apb_clk edge count
  // there.
  task automatic hold_core_reset(input int cycles, output longint ready_edge);
    repeat (cycles) @(posedge core_clk);
    #4 core_rst_n = 1'b1;
    core_released = $realtime;
    wait_core_ready();
    ready_edge = apb_edges;
  endtask

  // An access in flight at a core reset is either answered as usual, before the core is ready again, or refused by
  // the fifth apb_clk rising edge after the assertion. usual_error is the answer that the access gets without a reset.
  function automatic bit judge_in_flight(string what, bit error, int waits, bit usual_error, longint ready_edge);
    longint edge_number = answered_edge - asserted_edge;
    if (waits < 0) return 1'b0;
    if (edge_number <= 0) begin
      fail($sformatf("%s was answered before the core reset, so it was not in flight", what));
      return 1'b0;
    end
    if (error && !usual_error && edge_number > 5) begin
      fail($sformatf("%s: PSLVERR on apb_clk edge %0d after the core reset, expected by edge 5", what, edge_number));
      return 1'b0;
    end
    if (answered_edge > ready_edge) begin
      if (error) fail($sformatf("%s: PSLVERR on apb_clk edge %0d after the core reset, after the core was ready again", what, edge_number));
      else fail($sformatf("%s: OKAY on apb_clk edge %0d after the core reset, after the core was ready again", what, edge_number));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Take both sides through reset with the stream stopped, so that the next test of a run starts as from power-on.
  // The core reset goes first, so that no egress byte is judged against the stopped stream.
  task automatic restart_bench();
    $display("%s: done in cycle %0d", test, cycle);
    @(posedge core_clk);
    #3 core_rst_n = 1'b0;
    stream_on = 1'b0;
    tag_payload = 1'b0;
    silent_ports = '0;
    jump_cycle = -1;
    dropped_row0_cycle = -1;
    dropped_origin_row_cycle = -1;
    active_table = 0;
    swap_armed = 1'b0;
    power_on_reset();
  endtask

  // Release core_rst_n 4 ns after a core_clk edge, at a phase where edge A1 follows C259 by gap_min to gap_max ns,
  // and return the time of A1. Keeping the gap away from 0 and 20 ns avoids coincident edges at the boundary.
  task automatic release_core_reset(input real gap_min, input real gap_max, output realtime edge_a1);
    realtime ready;
    forever begin
      @(posedge core_clk);
      ready = $realtime + real'(READY_EDGE) * period_ns;
      edge_a1 = apb_origin + APB_PERIOD * $ceil((ready - apb_origin) / APB_PERIOD);
      if (edge_a1 - ready > gap_min && edge_a1 - ready < gap_max) break;
    end
    #4 core_rst_n = 1'b1;
    core_released = $realtime;
    $display("%s: core reset released in cycle %0d, A1 follows C259 by %0.2f ns", test, cycle, edge_a1 - ready);
  endtask

  // Assert apb_rst_n for a few cycles, release it 5 ns after an apb_clk edge and return the time of edge B0.
  task automatic pulse_apb_reset(output realtime edge_b0);
    @(posedge apb_clk);
    #5 apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    #5 apb_rst_n = 1'b1;
    edge_b0 = $realtime - 5.0 + 2.0 * APB_PERIOD;
  endtask

  // assert core_rst_n 3 ns after an apb_clk edge and return the time of the next edge (E1)
  task automatic assert_core_reset(output realtime edge_e1);
    @(posedge apb_clk);
    #3 core_rst_n = 1'b0;
    asserted_edge = apb_edges;
    edge_e1 = $realtime + APB_PERIOD - 3.0;
  endtask

  // run one access whose setup phase ends on the apb_clk rising edge at the given time
  task automatic access_with_setup_at(input realtime setup_end, input bit write, input logic [11:0] address, input logic [31:0] data,
                                      output logic [31:0] read_data, output bit error, output int waits);
    while ($realtime < setup_end - 0.75 * APB_PERIOD) @(negedge apb_clk);
    if ($realtime > setup_end - 0.25 * APB_PERIOD) fail($sformatf("bench missed the setup phase that ends at %0.3f ns", setup_end));
    apb_setup(write, address, data);
    apb_complete(read_data, error, waits);
  endtask

  task automatic start_stream(input bit tag_bytes);
    tag_payload = tag_bytes;
    start_request = 1'b1;
    while (lock_cycle < 0) @(posedge core_clk);
    $display("%s: ingress stream started, locked in cycle %0d", test, lock_cycle);
  endtask

  function automatic void arm_window(longint start, longint length);
    window_start = start;
    window_end = start + length;
  endfunction

  task automatic final_checks(input bit active);
    expect_status(active, 1'b1, 1'b1);
    expect_register(MISSED_COUNT_ADDRESS, 32'h0);
  endtask

  // read back every entry of both STS pages
  task automatic check_sts_pages();
    int wrong = 0;
    for (int page = 0; page < 2; page++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          logic [11:0] address = (page == 1 ? STS_PAGE1 : STS_PAGE0) + 12'(4 * (16 * port + slot));
          logic [31:0] data;
          apb_read(address, data);
          if (data != sts_image[page * PORTS * SLOTS + port * SLOTS + slot]) begin
            wrong++;
            fail($sformatf("STS page %0d entry (%0d, %0d) reads %h, expected %h", page, port, slot, data,
                           sts_image[page * PORTS * SLOTS + port * SLOTS + slot]));
          end
        end
      end
    end
    $display("%s: both STS pages read back in cycle %0d, %0d entries wrong", test, cycle, wrong);
  endtask

  // A distinct 14-bit value for every entry, shown in the register map's fields.
  function automatic logic [31:0] sts_pattern(int page, int port, int slot, bit inverted);
    logic [13:0] bits = 14'((96 * page + 16 * port + slot) * 157) ^ 14'h1555;
    if (inverted) bits = ~bits;
    return {12'h000, bits[13:10], 4'h0, bits[9:6], 1'b0, bits[5:3], 1'b0, bits[2:0]};
  endfunction

  // write every entry of one STS page, with the unused bits set when inverted
  task automatic fill_sts_page(input int page, input bit inverted, input bit clear = 1'b0);
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [11:0] address = (page == 1 ? STS_PAGE1 : STS_PAGE0) + 12'(4 * (16 * port + slot));
        logic [31:0] data = clear ? 32'h0 : sts_pattern(page, port, slot, inverted) | (inverted ? 32'hFFF0F088 : 32'h0);
        apb_write(address, data);
      end
    end
    if (clear) $display("%s: STS page %0d cleared in cycle %0d", test, page, cycle);
    else $display("%s: STS page %0d filled with the %s pattern in cycle %0d", test, page, inverted ? "inverted" : "plain", cycle);
  endtask

  // write VT words whose addresses walk every address bit, then read them back
  task automatic check_vt_words(input int page);
    int words [12] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 170, 85};
    logic [11:0] base = page == 1 ? VT_PAGE1 : VT_PAGE0;
    for (int index = 0; index < 12; index++) begin
      apb_write(base + 12'(4 * words[index]), {8'(page), 8'(words[index]), 8'(~words[index]), 8'(index * 17)});
    end
    for (int index = 0; index < 12; index++) begin
      expect_register(base + 12'(4 * words[index]), {8'(page), 8'(words[index]), 8'(~words[index]), 8'(index * 17)});
    end
    $display("%s: VT page %0d words read back in cycle %0d", test, page, cycle);
  endtask

  // runs
  task automatic run_workload();
    longint steady;
    load_table("workload", 0);
    run_registers("workload");
    start_stream(1'b0);
    steady = lock_cycle + LATENCY + 36;
    arm_window(steady, 4 * ROW_CYCLES);
    wait_cycle(window_end);
    final_checks(1'b1);
    $display("FIGURE ingress_bytes_per_clock %0.3f", real'(window_ingress_bytes) / real'(window_end - window_start));
    $display("FIGURE egress_bytes_per_clock %0.3f", real'(window_egress_bytes) / real'(window_end - window_start));
    $display("FIGURE steady_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(window_end) * period_ns);
  endtask

  task automatic run_latency();
    string names [1:4] = '{"sts1", "sts3c", "sts12c", "vt15"};
    load_table("latency", 0);
    run_registers("latency");
    start_stream(1'b1);
    // run through a multiframe boundary on the egress side and one row past it
    wait_cycle(lock_cycle + LATENCY + MULTIFRAME_CYCLES + ROW_CYCLES + 24);
    final_checks(1'b1);
    for (int kind = 1; kind <= 4; kind++) begin
      if (latency_count[kind] == 0) fail($sformatf("no %s byte was measured", names[kind]));
      else if (latency_min[kind] != latency_max[kind]) begin
        fail($sformatf("%s latency varies from %0d to %0d over %0d bytes", names[kind], latency_min[kind], latency_max[kind], latency_count[kind]));
      end else begin
        $display("%s: %0d %s bytes measured", test, latency_count[kind], names[kind]);
        $display("FIGURE latency_%s_clocks %0d", names[kind], latency_min[kind]);
      end
    end
  endtask

  task automatic run_same_bank();
    load_table("same_bank", 0);
    run_registers("same_bank");
    start_stream(1'b0);
    wait_cycle(lock_cycle + LATENCY + 2 * ROW_CYCLES + 24);
    final_checks(1'b1);
    $display("FIGURE same_bank_lost_bytes %0d", bytes_wrong);
  endtask

  task automatic run_swap();
    logic [11:0] active_address;
    logic [31:0] active_data;
    logic [11:0] sts_address;
    logic [31:0] sts_data;
    logic [11:0] vt_address;
    logic [31:0] vt_data;
    logic [31:0] data;
    logic [31:0] saved_word;
    longint boundary;
    int position;

    load_table("swap_first", 0);
    load_table("swap_second", 1);
    run_registers("swap_first");
    start_stream(1'b0);
    wait_cycle(lock_cycle + LATENCY + 100);

    // refuse writes to the active pages
    first_write("swap_first", STS_PAGE1, active_address, active_data);
    apb_write(active_address, active_data ^ 32'h00000111, 1'b1);
    expect_register(active_address, active_data);
    apb_read(VT_PAGE1 + 12'h010, saved_word);
    apb_write(VT_PAGE1 + 12'h010, ~saved_word, 1'b1);
    expect_register(VT_PAGE1 + 12'h010, saved_word);

    // load the standby pages
    run_registers("swap_second");
    first_write("swap_second", STS_PAGE0, sts_address, sts_data);
    first_write("swap_second", VT_PAGE0, vt_address, vt_data);
    expect_register(sts_address, sts_data);
    expect_register(vt_address, vt_data);

    // request the swap about 2,000 cycles ahead of an egress frame boundary
    position = egress_position();
    if (position % FRAME_CYCLES > FRAME_CYCLES - 2000) fail("the standby pages were loaded too late for the next frame boundary");
    wait_cycle(cycle + (FRAME_CYCLES - 2000 - position % FRAME_CYCLES));
    boundary = cycle + FRAME_CYCLES - egress_position() % FRAME_CYCLES;
    $display("%s: requesting the swap in cycle %0d, egress frame boundary due in cycle %0d", test, cycle, boundary);
    apb_write(CONTROL_ADDRESS, 32'h1);
    swap_table = 1;
    swap_armed = 1'b1;
    expect_register(STATUS_ADDRESS, 32'h00000003, 32'h00000003);

    // every map write and a second request are refused while the swap is pending
    apb_write(sts_address, sts_data ^ 32'h00000010, 1'b1);
    apb_write(vt_address, ~vt_data, 1'b1);
    apb_write(active_address, 32'h0, 1'b1);
    apb_write(VT_PAGE1 + 12'h010, ~saved_word, 1'b1);
    apb_write(CONTROL_ADDRESS, 32'h1, 1'b1);
    apb_write(CONTROL_ADDRESS, 32'h0);
    expect_register(sts_address, sts_data);
    expect_register(vt_address, vt_data);
    expect_register(active_address, active_data);
    expect_register(STATUS_ADDRESS, 32'h00000003, 32'h00000073);

    follow_swap(boundary, 1'b0);

    // the old page is standby now, so it takes writes and a refused check leaves the switch alone
    apb_write(active_address, 32'h00000007);
    swap_and_check(1, (int'(active_address) - int'(STS_PAGE1)) / 4);
    apb_write(active_address, active_data);
    wait_cycle(boundary + ROW_CYCLES + 24);
    expect_status(1'b0, 1'b1, 1'b1);

    // swap back at the following frame boundary
    boundary = cycle + FRAME_CYCLES - egress_position() % FRAME_CYCLES;
    $display("%s: requesting the swap back in cycle %0d, egress frame boundary due in cycle %0d", test, cycle, boundary);
    apb_write(CONTROL_ADDRESS, 32'h1);
    swap_table = 0;
    swap_armed = 1'b1;
    expected_result = 0;
    follow_swap(boundary, 1'b1);
    wait_cycle(boundary + ROW_CYCLES + 24);
    final_checks(1'b1);
  endtask

  // follow STATUS across the frame boundary that takes a pending swap
  task automatic follow_swap(input longint boundary, input bit new_page);
    logic [31:0] data;
    forever begin
      longint issued = cycle;
      apb_read(STATUS_ADDRESS, data);
      if (data[1] != (data[0] != new_page)) fail($sformatf("STATUS %h: ACTIVE_PAGE and SWAP_PENDING must change together", data));
      if (!data[1] && cycle < boundary - 60) fail($sformatf("swap taken in cycle %0d, before the frame boundary in cycle %0d", cycle, boundary));
      if (data[1] && issued > boundary) fail($sformatf("swap still pending in cycle %0d, after the frame boundary", issued));
      if (!data[1]) break;
      if (cycle > boundary + 200) break;
      if (cycle < boundary - 300) wait_cycle(boundary - 300);
    end
    if (swap_cycle != boundary) fail($sformatf("bench switched tables in cycle %0d, boundary %0d", swap_cycle, boundary));
    expect_status(new_page, 1'b1, 1'b1);
  endtask

  // Bench cycle whose core_clk rising edge takes a swap, counted from the egress frame boundary. The swap_done test
  // reads STATUS on this edge and on the next to confirm it from the pins.
  localparam int SWAP_EDGE = -14;

  // compare a STATUS word with its expected value, SWAP_DONE and bits 23:19 on their own
  function automatic void judge_status(logic [31:0] data, logic [31:0] expected, string when);
    logic [31:0] mask = misaligned_known ? 32'hFF03FFFF : 32'hFF0300FF;
    if (data[18] != expected[18]) fail($sformatf("SWAP_DONE reads %0d %s, expected %0d", data[18], when, expected[18]));
    if (data[23:19] != 5'd0) fail($sformatf("STATUS bits 23:19 read %h %s, expected 0", data[23:19], when));
    if ((data & mask) != (expected & mask)) fail($sformatf("STATUS reads %h %s, expected %h", data, when, expected));
    $display("%s: STATUS %h %s", test, data, when);
  endfunction

  task automatic expect_swap_done(input bit done, input bit active, input bit locked, input bit valid, input string when);
    logic [31:0] data;
    apb_read(STATUS_ADDRESS, data);
    judge_status(data, status_word(active, 1'b0, locked, valid, expected_result, expected_misaligned, 1'b0, expected_realigned,
                                   expected_entry) | {13'd0, done, 18'd0}, when);
  endtask

  // Run one access that the core decodes on the core_clk rising edge of the given bench cycle. The request leaves on
  // the apb_clk edge after the setup phase, crosses on the next core_clk edge and is decoded four edges later, so
  // apb_clk is moved by whole nanoseconds until one of its edges falls in the core_clk period that ends five edges
  // before the decode edge.
  task automatic access_decoded_in(input longint decode_cycle, input bit write, input logic [31:0] data,
                                   output logic [31:0] read_data);
    realtime decode_time;
    realtime first_launch;
    realtime last_launch;
    realtime launch;
    string kind = write ? "write" : "read";
    bit error;
    int waits;

    @(posedge core_clk);
    decode_time = $realtime + real'(decode_cycle - cycle) * period_ns;
    first_launch = decode_time - 5.0 * period_ns + 1.0;
    last_launch = decode_time - 4.0 * period_ns - 1.0;
    if (first_launch - $realtime < 6.0 * APB_PERIOD) fail($sformatf("bench reached cycle %0d too late to aim an access", decode_cycle));

    // move apb_clk so that a rising edge falls between the two
    launch = apb_origin + APB_PERIOD * $ceil((first_launch - apb_origin) / APB_PERIOD);
    if (launch > last_launch) begin
      apb_shift_ns = $ceil(first_launch - (launch - APB_PERIOD));
      repeat (2) @(posedge apb_clk);
      launch = apb_origin + APB_PERIOD * $ceil((first_launch - apb_origin) / APB_PERIOD);
    end
    if (launch > last_launch) fail($sformatf("bench found no apb_clk edge to launch an access decoded in cycle %0d", decode_cycle));

    access_with_setup_at(launch - APB_PERIOD, write, STATUS_ADDRESS, data, read_data, error, waits);
    judge_access(write, STATUS_ADDRESS, read_data, error, waits, 1'b0);
    $display("%s: STATUS %s launched %0.2f ns after a core_clk edge, to be decoded in cycle %0d", test, kind,
             launch - (decode_time - 5.0 * period_ns), decode_cycle);
  endtask

  // Request a swap for the next egress frame boundary and run one STATUS access decoded offset cycles after the
  // cycle whose edge takes it.
  task automatic swap_with_access(input int table_slot, input int offset, input bit write, input logic [31:0] data,
                                  output logic [31:0] read_data);
    longint boundary;
    if (egress_position() % FRAME_CYCLES > FRAME_CYCLES - 1500) wait_cycle(cycle + FRAME_CYCLES - egress_position() % FRAME_CYCLES + 100);
    boundary = cycle + FRAME_CYCLES - egress_position() % FRAME_CYCLES;
    $display("%s: requesting a swap in cycle %0d, egress frame boundary due in cycle %0d", test, cycle, boundary);
    apb_write(CONTROL_ADDRESS, 32'h1);
    swap_table = table_slot;
    swap_armed = 1'b1;
    expected_result = 0;
    expected_entry = 0;
    wait_cycle(boundary + SWAP_EDGE - 30);
    access_decoded_in(boundary + SWAP_EDGE + offset, write, data, read_data);
    wait_cycle(boundary + 24);
    if (swap_cycle != boundary) fail($sformatf("bench switched tables in cycle %0d, boundary %0d", swap_cycle, boundary));
  endtask

  task automatic run_swap_done();
    logic [11:0] entry_address;
    logic [31:0] entry_data;
    logic [31:0] data;
    longint boundary;
    realtime edge_b0;

    load_table("swap_first", 0);
    load_table("swap_second", 1);

    // a swap taken before the lock, then W1C
    run_registers("swap_first");
    apb_read(ID_ADDRESS, data);
    if (data != {24'h475302, 8'(case_capacity)}) fail($sformatf("ID reads %h, expected %h", data, {24'h475302, 8'(case_capacity)}));
    $display("%s: ID %h", test, data);
    expect_swap_done(1'b1, 1'b1, 1'b0, 1'b0, "after a swap taken before the lock");
    clear_sticky(32'h00040000);
    expect_swap_done(1'b0, 1'b1, 1'b0, 1'b0, "after writing 1 to bit 18");
    run_registers("swap_second");
    start_stream(1'b0);
    wait_cycle(lock_cycle + LATENCY + 100);
    expect_swap_done(1'b0, 1'b1, 1'b1, 1'b1, "with egress running");

    // read on the edge that takes the swap, then writes of 0 and of other bits
    swap_with_access(1, 0, 1'b0, 32'h0, data);
    judge_status(data, status_word(1'b1, 1'b1, 1'b1, 1'b1, 0, expected_misaligned, 1'b0, expected_realigned, 0),
                 "read on the edge that takes the swap");
    expect_swap_done(1'b1, 1'b0, 1'b1, 1'b1, "after a swap at the frame boundary");
    clear_sticky(32'h00000000);
    expect_swap_done(1'b1, 1'b0, 1'b1, 1'b1, "after writing 0 to STATUS");
    clear_sticky(32'hFFFBFFFF);
    expect_swap_done(1'b1, 1'b0, 1'b1, 1'b1, "after writing 1 to every bit but 18");
    clear_sticky(32'h00040000);
    expect_swap_done(1'b0, 1'b0, 1'b1, 1'b1, "after writing 1 to bit 18");

    // read on the edge after the swap
    swap_with_access(0, 1, 1'b0, 32'h0, data);
    judge_status(data, status_word(1'b1, 1'b0, 1'b1, 1'b1, 0, expected_misaligned, 1'b0, expected_realigned, 0) | 32'h00040000,
                 "read on the edge after the swap");
    clear_sticky(32'h00040000);

    // clearing write decoded on the edge after the swap
    swap_with_access(1, 1, 1'b1, 32'h00040000, data);
    expect_swap_done(1'b0, 1'b0, 1'b1, 1'b1, "after a clearing write on the edge after the swap");

    // a refused check while traffic runs
    first_write("swap_first", STS_PAGE1, entry_address, entry_data);
    apb_write(entry_address, 32'h00000007);
    swap_and_check(1, (int'(entry_address) - int'(STS_PAGE1)) / 4);
    expect_swap_done(1'b0, 1'b0, 1'b1, 1'b1, "after a refused swap");
    apb_write(entry_address, entry_data);

    // clearing write decoded on the edge that takes the swap
    swap_with_access(0, 0, 1'b1, 32'h00040000, data);
    expect_swap_done(1'b1, 1'b1, 1'b1, 1'b1, "after a clearing write on the edge that takes the swap");

    // APB reset with MISALIGNED[5] set as well
    spe_glitch_mask = 8'h20;
    wait_cycle(cycle + 20);
    pulse_apb_reset(edge_b0);
    while ($realtime < edge_b0 + APB_PERIOD * real'(SETTLE_EDGE)) @(posedge apb_clk);
    expect_swap_done(1'b1, 1'b1, 1'b1, 1'b1, "after an APB reset");
    clear_sticky(32'h0000FF00);
    expect_swap_done(1'b1, 1'b1, 1'b1, 1'b1, "after clearing MISALIGNED");

    // core reset with a swap pending, its check passed so that it waits for the frame boundary
    if (egress_position() % FRAME_CYCLES > FRAME_CYCLES - 1500) wait_cycle(cycle + FRAME_CYCLES - egress_position() % FRAME_CYCLES + 100);
    boundary = cycle + FRAME_CYCLES - egress_position() % FRAME_CYCLES;
    apb_write(CONTROL_ADDRESS, 32'h1);
    wait_cycle(cycle + 200);
    apb_read(STATUS_ADDRESS, data);
    judge_status(data, status_word(1'b1, 1'b1, 1'b1, 1'b1, 0, expected_misaligned, 1'b0, expected_realigned, 0) | 32'h00040000,
                 "with a swap pending");
    $display("%s: core reset with a swap pending in cycle %0d, egress frame boundary due in cycle %0d", test, cycle, boundary);
    @(posedge core_clk);
    #3 core_rst_n = 1'b0;
    jump_request = 1000;
    repeat (20) @(posedge core_clk);
    #4 core_rst_n = 1'b1;
    wait_core_ready();
    expect_swap_done(1'b0, 1'b0, 1'b0, 1'b0, "after the core reset");
    wait_cycle(boundary + 200);
    expect_swap_done(1'b0, 1'b0, 1'b0, 1'b0, "after the frame boundary of the dropped swap");
    expect_register(MISSED_COUNT_ADDRESS, 32'h0);
  endtask

  // Bench cycle of the count-th core_clk rising edge after the given time
  function automatic longint core_edge_after(realtime when, int count);
    longint last_edge = core_clk ? cycle : cycle - 1;
    return last_edge + longint'($floor((when - core_rise) / period_ns)) + count;
  endfunction

  // Return the apb_clk edge that launches an access decoded on the edge of the given bench cycle, after moving
  // apb_clk by whole nanoseconds where none of its edges falls in the core_clk period that the launch needs.
  task automatic aim_launch(input longint decode_cycle, output realtime launch);
    realtime first_launch;
    realtime last_launch;

    @(posedge core_clk);
    first_launch = $realtime + real'(decode_cycle - cycle - 5) * period_ns + 1.0;
    last_launch = first_launch + period_ns - 2.0;
    if (first_launch - $realtime < 6.0 * APB_PERIOD) fail($sformatf("bench reached cycle %0d too late to aim an access", decode_cycle));
    launch = apb_origin + APB_PERIOD * $ceil((first_launch - apb_origin) / APB_PERIOD);
    if (launch > last_launch) begin
      apb_shift_ns = $ceil(first_launch - (launch - APB_PERIOD));
      repeat (2) @(posedge apb_clk);
      launch = apb_origin + APB_PERIOD * $ceil((first_launch - apb_origin) / APB_PERIOD);
    end
    if (launch > last_launch) fail($sformatf("bench found no apb_clk edge to launch an access decoded in cycle %0d", decode_cycle));
  endtask

  // Until its first reload, at the end of the cycle 398 cycles after the lock, the lead counter runs on from the core
  // reset and a checked swap is taken at once. Where that cycle is lead slot 3 and live_page flipped in the 12 cycles
  // before the last but one load of window_page, fill_page_next takes the new page at the reload, six cycles before
  // fill_page does. Every lock phase runs after a core reset of its own, with the swap decoded 278 cycles after the
  // lock, in the middle of those 12 cycles, and with the first of the back-to-back STATUS reads moved by one cycle
  // in each step. Steps past READ_STEPS aim the first read at the edge after the last read of page 0, until the
  // change is pinned to one edge.
  task automatic run_swap_done_lock();
    localparam int LOCK_PHASES = 12;
    localparam int READ_STEPS = 20;
    localparam int EXTRA_STEPS = 4;
    localparam int LOCK_AFTER = 264;
    localparam int SWAP_DECODE = 278;
    localparam int READ_FIRST = 360;
    localparam int READ_LAST = 460;
    localparam int EARLY_FIRST = 401;
    localparam int EARLY_LAST = 406;
    longint released;
    longint target;
    longint decode;
    longint first_read;
    longint last_old;
    longint first_new;
    realtime launch;
    logic [31:0] data;
    logic [31:0] expected;
    bit error;
    int waits;
    int early_reads;
    int train_reads;
    int reads = 0;

    load_registers("vt_reset");
    load_table("vt_reset", 1);

    for (int phase = 0; phase < LOCK_PHASES; phase++) begin
      early_reads = 0;
      last_old = -1;
      first_new = READ_LAST + 100;
      for (int step = 0; step < READ_STEPS || (first_new > last_old + 1 && step < READ_STEPS + EXTRA_STEPS); step++) begin
        // core reset with the stream stopped
        @(posedge core_clk);
        #3 core_rst_n = 1'b0;
        stream_on = 1'b0;
        active_table = 0;
        repeat (4) @(posedge core_clk);
        #4 core_rst_n = 1'b1;
        released = cycle;
        wait_core_ready();

        // Lock on the port 0 markers. The core leaves reset on the second edge after the release, so its cycle 0 is
        // bench cycle released + 2 and the lock falls in lead slot phase.
        target = released + 2 + LOCK_AFTER + phase;
        if (cycle >= target - 1) fail($sformatf("bench reached cycle %0d too late to lock in cycle %0d", cycle, target));
        wait_cycle(target - 1);
        start_request = 1'b1;
        while (lock_cycle < 0) @(posedge core_clk);
        if (lock_cycle != target) fail($sformatf("time base locked in cycle %0d, expected %0d", lock_cycle, target));

        // load page 1 and swap to it
        for (int index = 0; register_ops[index][47:44] != OP_END; index++) begin
          if (register_ops[index][47:44] == OP_WRITE) apb_write(register_ops[index][43:32], register_ops[index][31:0]);
        end
        aim_launch(lock_cycle + SWAP_DECODE, launch);
        access_with_setup_at(launch - APB_PERIOD, 1'b1, CONTROL_ADDRESS, 32'h1, data, error, waits);
        judge_access(1'b1, CONTROL_ADDRESS, data, error, waits, 1'b0);
        active_table = 1;

        // STATUS back to back from before the reload until egress runs on page 1
        first_read = step < READ_STEPS ? READ_FIRST + step : last_old + 1;
        if (step >= READ_STEPS) $display("%s: L mod 12 = %0d: first read aimed at %0d cycles after the lock, the next edge after page 0 was read", test, phase, first_read);
        aim_launch(lock_cycle + first_read, launch);
        while ($realtime < launch - 1.75 * APB_PERIOD) @(negedge apb_clk);
        if ($realtime > launch - 1.25 * APB_PERIOD) fail($sformatf("bench missed the setup phase that ends at %0.3f ns", launch - APB_PERIOD));
        apb_setup(1'b0, STATUS_ADDRESS, 32'h0);
        train_reads = 0;
        forever begin
          @(posedge apb_clk);
          decode = core_edge_after($realtime + APB_PERIOD, 5) - lock_cycle;
          if (train_reads == 0 && decode != first_read) fail($sformatf("bench aimed a read at %0d cycles after the lock, decoded at %0d", first_read, decode));
          apb_complete(data, error, waits, 1'b1);
          judge_access(1'b0, STATUS_ADDRESS, data, error, waits, 1'b0);
          reads++;
          train_reads++;
          if (decode >= EARLY_FIRST && decode <= EARLY_LAST) early_reads++;

          if (data[18] != data[0] || data[1] == data[0]) begin
            fail($sformatf("STATUS %h decoded %0d cycles after the lock: SWAP_DONE %0d with ACTIVE_PAGE %0d and SWAP_PENDING %0d",
                           data, decode, data[18], data[0], data[1]));
          end
          expected = status_word(1'b0, 1'b0, 1'b1, decode >= LATENCY - 1, 0, 8'h00, 1'b0, 1'b0, 0);
          if ((data & 32'hFFFBFFFC) != expected) begin
            fail($sformatf("STATUS %h decoded %0d cycles after the lock, expected %h outside bits 18, 1 and 0", data, decode, expected));
          end
          if (!data[0] && decode > last_old) last_old = decode;
          if (data[0] && decode < first_new) first_new = decode;

          if (decode >= READ_LAST) break;
          apb_setup(1'b0, STATUS_ADDRESS, 32'h0);
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end

      // The reads of all steps must meet on the edge at which page, SWAP_PENDING and SWAP_DONE change.
      if (first_new != last_old + 1) fail($sformatf("the reads left the swap between %0d and %0d cycles after the lock", last_old, first_new));
      if (early_reads == 0) fail($sformatf("no read decoded %0d to %0d cycles after the lock", EARLY_FIRST, EARLY_LAST));
      $display("%s: L mod 12 = %0d in cycle %0d: page 1 and SWAP_DONE read from %0d cycles after the lock, page 0 without it up to %0d, %0d reads in %0d to %0d",
               test, (lock_cycle - released - 2) % 12, cycle, first_new, last_old, early_reads, EARLY_FIRST, EARLY_LAST);
    end

    // one egress row on page 1, then the usual final reads
    wait_cycle(lock_cycle + LATENCY + ROW_CYCLES);
    $display("%s: %0d STATUS reads around the swap, %0d egress bytes checked", test, reads, bytes_checked);
    expect_swap_done(1'b1, 1'b1, 1'b1, 1'b1, "after one egress row on page 1");
    expect_register(MISSED_COUNT_ADDRESS, 32'h0);
  endtask

  task automatic run_refused();
    logic [31:0] data;
    load_table("refused", 0);
    run_registers("refused");

    // unmapped addresses, ID and the active page
    apb_read(12'h010, data, 1'b1);
    apb_write(12'h3FC, 32'h1, 1'b1);
    apb_read(STS_PAGE0 + 12'h0B0, data, 1'b1);
    apb_write(STS_PAGE1 + 12'h03C, 32'h1, 1'b1);
    apb_write(ID_ADDRESS, 32'h0, 1'b1);
    expect_register(ID_ADDRESS, {24'h475302, 8'(case_capacity)});
    expect_register(CONTROL_ADDRESS, 32'h0);
    apb_write(STS_PAGE1 + 12'h004, 32'h00000101, 1'b1);

    // unused entry bits read 0, VT words keep every bit
    apb_write(STS_PAGE0 + 12'h004, 32'hFFFFFFFF);
    expect_register(STS_PAGE0 + 12'h004, 32'h000F0F77);
    apb_write(STS_PAGE0 + 12'h004, 32'h0);
    apb_write(VT_PAGE0 + 12'h3FC, 32'hDEADBEEF);
    expect_register(VT_PAGE0 + 12'h3FC, 32'hDEADBEEF);

    start_stream(1'b0);
    wait_cycle(lock_cycle + LATENCY + ROW_CYCLES + 24);
    apb_write(MISSED_COUNT_ADDRESS, 32'h0);
    final_checks(1'b1);
  endtask

  task automatic run_register_map();
    logic [31:0] saved_data;

    // reset values
    expect_status(1'b0, 1'b0, 1'b0);
    expect_register(MISSED_COUNT_ADDRESS, 32'h0);
    expect_register(CONTROL_ADDRESS, 32'h0);
    check_sts_pages();

    // both patterns on page 1 while page 0 is active
    fill_sts_page(1, 1'b0);
    check_sts_pages();
    fill_sts_page(1, 1'b1);
    apb_write(STS_PAGE1 + 12'h0F0, 32'h00000001, 1'b1);
    apb_read(STS_PAGE1 + 12'h1FC, saved_data, 1'b1);
    check_sts_pages();
    fill_sts_page(1, 1'b0, 1'b1);
    check_vt_words(1);

    // swap to page 1, then both patterns on page 0
    run_registers("registers_first");
    fill_sts_page(0, 1'b0);
    check_sts_pages();
    fill_sts_page(0, 1'b1);
    check_sts_pages();
    fill_sts_page(0, 1'b0, 1'b1);
    check_vt_words(0);

    // refused checks on page 0, and VT indices met in both orders on both pages
    run_registers("registers_second");
    check_sts_pages();

    // writes that change nothing
    apb_write(MISSED_COUNT_ADDRESS, 32'hFFFFFFFF);
    apb_write(CONTROL_ADDRESS, 32'hFFFFFFFE);
    apb_write(STATUS_ADDRESS, 32'hFFFFFFFF);
    expect_status(1'b0, 1'b0, 1'b0);
    expect_register(MISSED_COUNT_ADDRESS, 32'h0);
    expect_register(ID_ADDRESS, {24'h475302, 8'(case_capacity)});
  endtask

  // twelve page pairs, one an egress frame, alternating between the pages
  task automatic run_rotation();
    load_table("rotation_0", 0);
    run_registers("rotation_0");
    start_stream(1'b0);
    wait_cycle(lock_cycle + LATENCY + 200);
    for (int step = 1; step < ROTATION_STEPS; step++) begin
      string name = $sformatf("rotation_%0d", step);
      load_table(name, step % 2);
      run_registers(name);
      swap_at_next_frame(step % 2, step % 2 == 0);
      wait_cycle(cycle + 200);
    end
    wait_cycle(cycle + ROW_CYCLES);
    final_checks((ROTATION_STEPS - 1) % 2 == 0);
  endtask

  // request a swap early enough in the egress frame and follow it to the boundary
  task automatic swap_at_next_frame(input int table_slot, input bit new_page);
    longint boundary;
    if (egress_position() % FRAME_CYCLES > FRAME_CYCLES - 1500) wait_cycle(cycle + FRAME_CYCLES - egress_position() % FRAME_CYCLES + 100);
    boundary = cycle + FRAME_CYCLES - egress_position() % FRAME_CYCLES;
    $display("%s: requesting a swap to page %0d in cycle %0d, egress frame boundary due in cycle %0d", test, new_page, cycle, boundary);
    apb_write(CONTROL_ADDRESS, 32'h1);
    swap_table = table_slot;
    swap_armed = 1'b1;
    follow_swap(boundary, new_page);
  endtask

  // read every step-th word of both VT pages and expect 0
  task automatic check_vt_clear(input int step);
    int wrong = 0;
    int read = 0;
    for (int page = 0; page < 2; page++) begin
      for (int word = 0; word < VT_WORDS; word += step) begin
        logic [11:0] address = (page == 1 ? VT_PAGE1 : VT_PAGE0) + 12'(4 * word);
        logic [31:0] data;
        apb_read(address, data);
        read++;
        if (data != 0) begin
          wrong++;
          fail($sformatf("VT page %0d word %0d reads %h after the core reset, expected 0", page, word, data));
        end
      end
    end
    $display("%s: %0d VT words of both pages read back in cycle %0d, %0d not clear", test, read, cycle, wrong);
  endtask

  task automatic run_core_reset();
    logic [11:0] free_address;
    logic [11:0] entry_address = STS_PAGE1 + 12'h004;
    logic [11:0] other_address = STS_PAGE1 + 12'h008;
    logic [11:0] vt_address = VT_PAGE1 + 12'h020;
    logic [11:0] vt_flight_address = VT_PAGE1 + 12'h3F0;
    logic [11:0] taken_address;
    logic [31:0] taken_data;
    logic [11:0] vt_taken_address;
    logic [31:0] vt_taken_data;
    logic [31:0] data;
    logic [31:0] read_data;
    bit error;
    int waits;
    realtime reset_edge;
    longint ready_edge;

    load_table("traffic", 0);
    run_registers("traffic");
    start_stream(1'b0);
    wait_cycle(lock_cycle + LATENCY + 600);
    first_write("traffic", STS_PAGE1, taken_address, taken_data);
    first_write("traffic", VT_PAGE1, vt_taken_address, vt_taken_data);

    // find an unequipped entry of the active page
    free_address = STS_PAGE1 + 12'h1EC;
    forever begin
      apb_read(free_address, data);
      if (data == 0) break;
      free_address -= 12'h004;
    end

    // Reset just after a write to the active page was launched. Page 1 is standby after the reset, so a write
    // carried out on the reset state would be taken there.
    $display("%s: core reset with an access in flight in cycle %0d", test, cycle);
    @(negedge apb_clk);
    apb_setup(1'b1, free_address, 32'h00000201);
    fork
      apb_complete(read_data, error, waits);
      begin
        @(posedge apb_clk);
        #5 core_rst_n = 1'b0;
        asserted_edge = apb_edges;
        hold_core_reset(30, ready_edge);
      end
    join
    judge_access(1'b1, free_address, read_data, error, waits, 1'b1);
    void'(judge_in_flight("the write in flight", error, waits, 1'b1, ready_edge));
    $display("%s: write in flight answered on apb_clk edge %0d after the core reset, PSLVERR %0d", test, answered_edge - asserted_edge,
             error);
    expect_status(1'b0, 1'b0, 1'b0);
    expect_register(free_address, 32'h0);
    expect_register(taken_address, 32'h0);
    check_sts_pages();

    // the reset clears the VT words that the map had loaded, and all others
    expect_register(vt_taken_address, 32'h0);
    check_vt_clear(17);

    // a setup phase that ends on E1 is launched, so it is in flight and writes nothing after the clear
    apb_write(vt_address, 32'hA5A50F0F);
    $display("%s: core reset with a setup phase on its first edge in cycle %0d", test, cycle);
    assert_core_reset(reset_edge);
    fork
      access_with_setup_at(reset_edge, 1'b1, vt_flight_address, 32'h5A5AF0F0, read_data, error, waits);
      hold_core_reset(30, ready_edge);
    join
    void'(judge_in_flight("the VT write launched on E1", error, waits, 1'b0, ready_edge));
    expect_register(vt_flight_address, 32'h0);
    expect_register(vt_address, 32'h0);

    // the same for an STS write
    assert_core_reset(reset_edge);
    fork
      access_with_setup_at(reset_edge, 1'b1, entry_address, 32'h00000302, read_data, error, waits);
      hold_core_reset(30, ready_edge);
    join
    void'(judge_in_flight("the STS write launched on E1", error, waits, 1'b0, ready_edge));
    expect_register(entry_address, 32'h0);
    expect_register(free_address, 32'h0);
    expect_register(vt_flight_address, 32'h0);

    // refuse a read ending its setup on E2, then a write ending it on A1 with A1 late after C259
    $display("%s: core reset with refused accesses on E2 and on a late A1 in cycle %0d", test, cycle);
    assert_core_reset(reset_edge);
    access_with_setup_at(reset_edge + APB_PERIOD, 1'b0, ID_ADDRESS, 32'h0, read_data, error, waits);
    judge_access(1'b0, ID_ADDRESS, read_data, error, waits, 1'b1, 1'b1);
    repeat (20) @(posedge core_clk);
    release_core_reset(13.5, 19.5, reset_edge);
    access_with_setup_at(reset_edge, 1'b1, vt_address, 32'h0F0FA5A5, read_data, error, waits);
    judge_access(1'b1, vt_address, read_data, error, waits, 1'b1, 1'b1);
    expect_register(vt_address, 32'h0);
    expect_register(entry_address, 32'h0);

    // refuse a write ending its setup on A1 just after C259
    $display("%s: core reset with a refused access on an early A1 in cycle %0d", test, cycle);
    assert_core_reset(reset_edge);
    repeat (20) @(posedge core_clk);
    release_core_reset(0.5, 6.0, reset_edge);
    access_with_setup_at(reset_edge, 1'b1, entry_address, 32'h00000403, read_data, error, waits);
    judge_access(1'b1, entry_address, read_data, error, waits, 1'b1, 1'b1);
    expect_register(entry_address, 32'h0);

    // carry out writes ending their setup on A2, with A1 just after C259 and late after it
    $display("%s: core reset with an access on A2 after an early A1 in cycle %0d", test, cycle);
    assert_core_reset(reset_edge);
    repeat (20) @(posedge core_clk);
    release_core_reset(0.5, 6.0, reset_edge);
    access_with_setup_at(reset_edge + APB_PERIOD, 1'b1, entry_address, 32'h00000504, read_data, error, waits);
    judge_access(1'b1, entry_address, read_data, error, waits, 1'b0);
    expect_register(entry_address, 32'h00000504);

    $display("%s: core reset with an access on A2 after a late A1 in cycle %0d", test, cycle);
    assert_core_reset(reset_edge);
    repeat (20) @(posedge core_clk);
    release_core_reset(13.5, 19.5, reset_edge);
    access_with_setup_at(reset_edge + APB_PERIOD, 1'b1, other_address, 32'h00000605, read_data, error, waits);
    judge_access(1'b1, other_address, read_data, error, waits, 1'b0);
    expect_register(other_address, 32'h00000605);
    expect_register(entry_address, 32'h0);
    apb_write(other_address, 32'h0);
    expect_status(1'b0, 1'b0, 1'b0);

    // reload the map and lock again
    run_registers("traffic");
    jump_request = 0;
    while (lock_cycle < 0) @(posedge core_clk);
    $display("%s: locked again in cycle %0d", test, lock_cycle);
    wait_cycle(lock_cycle + LATENCY + ROW_CYCLES + 24);
    final_checks(1'b1);
  endtask

  task automatic run_apb_reset();
    logic [11:0] address = STS_PAGE0 + 4 * (16 * 3 + 5);
    int probes [3] = '{1, SETTLE_EDGE - 1, SETTLE_EDGE};
    logic [31:0] read_data;
    bit error;
    int waits;
    realtime edge_b0;

    load_table("traffic", 0);
    run_registers("traffic");
    start_stream(1'b0);
    wait_cycle(lock_cycle + LATENCY + 300);

    // reset the APB side two cycles after a write was launched
    $display("%s: APB reset with a write in flight in cycle %0d", test, cycle);
    @(negedge apb_clk);
    apb_setup(1'b1, address, 32'h00000A31);
    @(negedge apb_clk);
    apb_penable = 1'b1;
    repeat (2) @(posedge apb_clk);
    #5 apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (10) begin
      @(negedge apb_clk);
      if (apb_pready || apb_pslverr || apb_prdata != 0) fail("APB outputs must be 0 during the APB reset");
    end

    // A read presented in the first cycle after the release is first seen in its access phase, inside the settle
    // window, so it is refused.
    #2 apb_rst_n = 1'b1;
    apb_setup(1'b0, address, 32'h0);
    apb_complete(read_data, error, waits);
    judge_access(1'b0, address, read_data, error, waits, 1'b1);
    $display("%s: read presented in the first cycle after the release: %s after %0d wait states", test, error ? "PSLVERR" : "OKAY", waits);

    // one reset for each probed edge at the end of the settle window
    foreach (probes[index]) begin
      pulse_apb_reset(edge_b0);
      access_with_setup_at(edge_b0 + APB_PERIOD * real'(probes[index]), 1'b0, address, 32'h0, read_data, error, waits);
      judge_access(1'b0, address, read_data, error, waits, probes[index] < SETTLE_EDGE, 1'b1);
      if (waits >= 0 && !error && read_data != 32'h00000A31) fail($sformatf("the write in flight across the APB reset left %h", read_data));
      $display("%s: setup phase on B%0d: %s", test, probes[index], error ? "PSLVERR" : "OKAY");
    end

    expect_status(1'b1, 1'b1, 1'b1);
    apb_write(address, 32'h0);
    wait_cycle(cycle + ROW_CYCLES);
    final_checks(1'b1);
  endtask

  task automatic run_markers();
    longint realign;
    load_table("traffic", 0);
    run_registers("traffic");
    start_stream(1'b0);
    wait_cycle(lock_cycle + LATENCY + 200);
    expect_status(1'b1, 1'b1, 1'b1);

    // a glitch on port 5 and a missing port 0 row marker
    spe_glitch_mask = 8'h20;
    wait_cycle(cycle + 20);
    expect_status(1'b1, 1'b1, 1'b1);
    if (expected_misaligned != 8'h20) fail("bench did not misalign port 5");
    drop_row0_request = 1'b1;
    while (dropped_row0_cycle < 0) @(posedge core_clk);
    wait_cycle(cycle + 20);
    if (expected_misaligned != 8'h21 || expected_realigned) fail("bench did not drop one port 0 row marker");
    expect_status(1'b1, 1'b1, 1'b1);
    clear_sticky(32'h00000100);
    expect_status(1'b1, 1'b1, 1'b1);
    clear_sticky(32'h0000FF00);
    expect_status(1'b1, 1'b1, 1'b1);

    // glitch every port, write zeros, then clear alternate bits
    spe_glitch_mask = 8'hFF;
    wait_cycle(cycle + 20);
    if (expected_misaligned != 8'hFF) fail("bench did not misalign every port");
    expect_status(1'b1, 1'b1, 1'b1);
    clear_sticky(32'h00000000);
    expect_status(1'b1, 1'b1, 1'b1);
    clear_sticky(32'h00005500);
    expect_status(1'b1, 1'b1, 1'b1);
    clear_sticky(32'h0000AA00);
    expect_status(1'b1, 1'b1, 1'b1);

    // a row marker in mid row sends the time base back to SEARCH until the next multiframe
    while (tb_position % ROW_CYCLES < 100 || tb_position % ROW_CYCLES > 900) @(posedge core_clk);
    jump_request = MULTIFRAME_CYCLES - 2 * ROW_CYCLES;
    while (jump_cycle < 0) @(posedge core_clk);
    realign = jump_cycle;
    wait_cycle(realign + 40);
    if (!expected_realigned || tb_locked) fail("bench did not misplace the port 0 row marker");
    expect_status(1'b1, 1'b0, 1'b0);
    while (lock_cycle < 0) @(posedge core_clk);
    $display("%s: locked again in cycle %0d", test, lock_cycle);
    wait_cycle(lock_cycle + LATENCY + 200);
    expect_status(1'b1, 1'b1, 1'b1);
    clear_sticky(32'h0000FF00);
    expect_status(1'b1, 1'b1, 1'b1);
    clear_sticky(32'h00020000);
    expect_status(1'b1, 1'b1, 1'b1);

    // a row and multiframe marker in mid row locks again at once
    while (tb_position % ROW_CYCLES < 100 || tb_position % ROW_CYCLES > 900) @(posedge core_clk);
    jump_cycle = -1;
    jump_request = 0;
    while (jump_cycle < 0) @(posedge core_clk);
    realign = jump_cycle;
    wait_cycle(realign + 40);
    if (lock_cycle != realign) fail("bench did not lock again on the misplaced multiframe marker");
    expect_status(1'b1, 1'b1, 1'b0);
    wait_cycle(realign + LATENCY + ROW_CYCLES + 24);
    expect_status(1'b1, 1'b1, 1'b1);
    expect_register(MISSED_COUNT_ADDRESS, 32'h0);
  endtask

  // A multiframe marker of port 0 at q = 0 without its row marker is a missing row marker, so the time base runs on:
  // LOCKED and EGRESS_VALID stay 1, only MISALIGNED[0] is set and REALIGNED stays 0. Every egress byte is judged
  // through the next multiframe marker and the egress frame that it starts, and STATUS is read every 4,000 cycles.
  task automatic run_origin_row();
    longint dropped;
    longint checked_before;
    longint judged_cycles;
    load_table("traffic", 0);
    run_registers("traffic");
    start_stream(1'b0);
    wait_cycle(lock_cycle + LATENCY + 200);
    expect_status(1'b1, 1'b1, 1'b1);

    drop_origin_row_request = 1'b1;
    while (dropped_origin_row_cycle < 0) @(posedge core_clk);
    dropped = dropped_origin_row_cycle;
    checked_before = bytes_checked;
    $display("%s: port 0 row marker dropped at q 0 in cycle %0d", test, dropped);
    wait_cycle(dropped + 20);
    if (expected_misaligned != 8'h01 || expected_realigned || !tb_locked || lock_cycle >= dropped) begin
      fail("bench did not drop the port 0 row marker alone at q 0");
    end
    expect_status(1'b1, 1'b1, 1'b1);
    clear_sticky(32'h00000100);
    expect_status(1'b1, 1'b1, 1'b1);
    while (cycle < dropped + MULTIFRAME_CYCLES + LATENCY + 200) begin
      wait_cycle(cycle + 4000);
      expect_status(1'b1, 1'b1, 1'b1);
    end
    judged_cycles = (bytes_checked - checked_before) / PORTS;
    $display("%s: %0d egress cycles judged after the dropped marker", test, judged_cycles);
    if (judged_cycles < longint'(MULTIFRAME_CYCLES + LATENCY)) fail("egress was not judged through the next multiframe");
    expect_register(MISSED_COUNT_ADDRESS, 32'h0);
  endtask

  // phase of an apb_clk rising edge after the last core_clk rising edge, in 1 ns bins
  function automatic int phase_bin();
    return int'($floor($realtime - core_rise)) % PHASE_BINS;
  endfunction

  function automatic int bins_hit(int hits [PHASE_BINS]);
    int count = 0;
    foreach (hits[bin]) count += hits[bin] > 0;
    return count;
  endfunction

  // Accesses chained with no idle cycle, so that every setup phase follows the previous apb_pready at once. The
  // apb_clk phase moves by 0 to 19 ns between groups, on top of the drift between the two clocks.
  task automatic run_back_to_back();
    localparam int GROUPS = 20;
    localparam int GROUP_ACCESSES = 12;
    logic [31:0] vt_image [VT_WORDS];
    int written_words [VT_WORDS];
    int written_count = 0;
    int phase_hits [PHASE_BINS];
    int shortest = 1000;
    int longest = 0;
    int accesses = 0;
    logic [31:0] identity;

    foreach (phase_hits[bin]) phase_hits[bin] = 0;
    random_state = 32'h6C8E9CF5;
    apb_read(ID_ADDRESS, identity);
    if (identity[31:8] != 24'h475302) fail($sformatf("ID reads %h", identity));
    @(negedge apb_clk);
    for (int group = 0; group < GROUPS; group++) begin
      apb_shift_ns = real'(group);
      for (int step = 0; step < GROUP_ACCESSES; step++) begin
        logic [31:0] choice = random_word();
        logic [31:0] value = random_word();
        bit write = 1'b0;
        logic [11:0] address;
        logic [31:0] expected = '0;
        logic [31:0] read_data;
        bit error;
        int waits;
        int word;
        int entry;

        // pick a write or a read of a standby page, or a register read
        if (choice[7:0] < 56) begin
          entry = int'(choice[15:8]) % (PORTS * SLOTS);
          write = 1'b1;
          address = STS_PAGE1 + 12'(4 * (16 * (entry / SLOTS) + entry % SLOTS));
        end else if (choice[7:0] < 112 || written_count == 0) begin
          word = int'(choice[15:8]);
          write = 1'b1;
          address = VT_PAGE1 + 12'(4 * word);
        end else if (choice[7:0] < 160) begin
          entry = int'(choice[15:8]) % (PORTS * SLOTS);
          address = STS_PAGE1 + 12'(4 * (16 * (entry / SLOTS) + entry % SLOTS));
          expected = sts_image[PORTS * SLOTS + entry];
        end else if (choice[7:0] < 216) begin
          word = written_words[int'(choice[15:8]) % written_count];
          address = VT_PAGE1 + 12'(4 * word);
          expected = vt_image[word];
        end else begin
          case (choice[9:8])
            2'd0: begin
              address = ID_ADDRESS;
              expected = identity;
            end
            2'd1: address = CONTROL_ADDRESS;
            2'd2: address = STATUS_ADDRESS;
            default: address = MISSED_COUNT_ADDRESS;
          endcase
        end

        apb_setup(write, address, value);
        @(posedge apb_clk);
        phase_hits[phase_bin()]++;
        apb_complete(read_data, error, waits, 1'b1);
        accesses++;
        judge_access(write, address, read_data, error, waits, 1'b0);
        if (waits >= 0) begin
          shortest = waits + 2 < shortest ? waits + 2 : shortest;
          longest = waits + 2 > longest ? waits + 2 : longest;
        end
        if (write && !error && address[11]) begin
          vt_image[int'(address[9:2])] = value;
          if (written_count < VT_WORDS) written_words[written_count++] = int'(address[9:2]);
        end else if (write && !error) begin
          note_sts_write(address, value);
        end else if (!write && read_data != expected) begin
          fail($sformatf("back-to-back read of %h returned %h, expected %h", address, read_data, expected));
        end
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    $display("%s: %0d accesses with no idle cycle, %0d to %0d apb_clk cycles each", test, accesses, shortest, longest);
    $display("%s: setup phases ended in %0d of %0d 1 ns phase bins after a core_clk edge", test, bins_hit(phase_hits), PHASE_BINS);
    if (bins_hit(phase_hits) != PHASE_BINS) fail("the setup phases did not meet every phase of core_clk");
    expect_status(1'b0, 1'b0, 1'b0);
    expect_register(MISSED_COUNT_ADDRESS, 32'h0);
  endtask

  // fill a whole VT page with stale words whose entries are all valid
  task automatic fill_vt_page(input int page);
    for (int word = 0; word < VT_WORDS; word++) begin
      apb_write((page == 1 ? VT_PAGE1 : VT_PAGE0) + 12'(4 * word), random_word() | 32'h80008000);
    end
    $display("%s: VT page %0d filled with stale entries in cycle %0d", test, page, cycle);
  endtask

  // Stale VT entries before a core reset, at start-up without traffic and again in mid run. Only position 0 of the
  // VT-groomed STS-1 is written after each reset, so any other VT byte that is not 0 comes from a stale entry.
  task automatic run_vt_reset();
    random_state = 32'h3C6EF372;
    fill_vt_page(1);
    swap_and_check(0, 0);
    fill_vt_page(0);
    pulse_core_reset();
    expect_status(1'b0, 1'b0, 1'b0);
    check_vt_clear(1);

    load_table("vt_reset", 0);
    run_registers("vt_reset");
    start_stream(1'b0);
    wait_cycle(lock_cycle + LATENCY + ROW_CYCLES + 24);
    expect_status(1'b1, 1'b1, 1'b1);
    $display("%s: %0d egress bytes checked after the start-up reset, %0d wrong", test, bytes_checked, bytes_wrong);

    // stale entries on standby page 0, which is active after the reset
    fill_vt_page(0);
    $display("%s: core reset in mid run in cycle %0d", test, cycle);
    @(posedge core_clk);
    #3 core_rst_n = 1'b0;
    jump_request = 1000;
    repeat (20) @(posedge core_clk);
    #4 core_rst_n = 1'b1;
    wait_core_ready();
    expect_status(1'b0, 1'b0, 1'b0);
    check_vt_clear(1);

    // the same connections through page 1 and then page 0
    run_registers("vt_reset");
    run_registers("vt_reset_again");
    jump_request = 0;
    while (lock_cycle < 0) @(posedge core_clk);
    $display("%s: locked again in cycle %0d", test, lock_cycle);
    wait_cycle(lock_cycle + LATENCY + ROW_CYCLES + 24);
    $display("%s: %0d egress bytes checked in all, %0d wrong", test, bytes_checked, bytes_wrong);
    final_checks(1'b0);
  endtask

  // An APB reset under a VT map read, then one access at each edge from B0 to B20 after the release. The sweep
  // runs four times, with the reset asserted 10.5 to 38 ns after the launch edge and held for 5.75 to 15.75 ns, and
  // with apb_clk moved against core_clk before each iteration. Assertion and release stay at least 0.5 ns and
  // 1.25 ns away from apb_clk edges, so that the bench and the synchronizer agree on B0.
  task automatic run_apb_reset_race();
    localparam int LAST_EDGE = 20;
    localparam int ROUNDS = 4;
    logic [11:0] withdrawn_address = VT_PAGE1 + 12'h044;
    logic [11:0] asked_address = VT_PAGE1 + 12'h320;
    logic [11:0] written_address = VT_PAGE1 + 12'h168;
    logic [31:0] withdrawn_value = 32'hC3A50F11;
    logic [31:0] asked_value = 32'h3C5AF022;
    logic [31:0] written_value = 32'h0;
    int refused_at [LAST_EDGE + 1];
    int carried_at [LAST_EDGE + 1];
    int phase_hits [PHASE_BINS];
    int stale = 0;
    int lost = 0;
    int changed = 0;
    int window = 0;
    int iterations = 0;

    foreach (refused_at[setup_edge]) begin
      refused_at[setup_edge] = 0;
      carried_at[setup_edge] = 0;
    end
    foreach (phase_hits[bin]) phase_hits[bin] = 0;
    apb_write(withdrawn_address, withdrawn_value);
    apb_write(asked_address, asked_value);
    apb_write(written_address, written_value);

    for (int round = 0; round < ROUNDS; round++) begin
      for (int setup_edge = 0; setup_edge <= LAST_EDGE; setup_edge++) begin
        real delay = 10.5 + 7.5 * real'(round) + 2.5 * real'(setup_edge % 3);
        real hold = 5.75 + 5.0 * real'((setup_edge / 3) % 3);
        int shift = (7 * iterations) % 20;
        bit write = (setup_edge + round) % 2 == 1;
        logic [31:0] value = 32'hA0000000 | 32'(iterations);
        logic [11:0] address = write ? written_address : asked_address;
        string where = $sformatf("iteration %0d (B%0d, reset %0.2f ns after the launch edge for %0.2f ns, apb_clk moved %0d ns)",
                                 iterations, setup_edge, delay, hold, shift);
        logic [31:0] read_data;
        logic [31:0] data;
        bit error;
        int waits;
        realtime edge_b0;

        // move apb_clk against core_clk while the bus is idle
        apb_shift_ns = real'(shift);
        repeat (2) @(posedge apb_clk);

        // launch a read of the withdrawn word and reset the APB side under it
        @(negedge apb_clk);
        apb_setup(1'b0, withdrawn_address, 32'h0);
        @(negedge apb_clk);
        apb_penable = 1'b1;
        @(posedge apb_clk);
        phase_hits[phase_bin()]++;
        #(delay) apb_rst_n = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        #(hold) apb_rst_n = 1'b1;
        @(posedge apb_clk);
        edge_b0 = $realtime + APB_PERIOD;

        access_with_setup_at(edge_b0 + APB_PERIOD * real'(setup_edge), write, address, value, read_data, error, waits);
        if (waits < 0) continue;
        if (error) refused_at[setup_edge]++;
        else carried_at[setup_edge]++;

        // rules that any correct design meets
        if (!write && !error && read_data == withdrawn_value) begin
          stale++;
          $display("%s: %s: the read of %h returned the withdrawn read's data %h", test, where, asked_address, read_data);
          fail($sformatf("%s: OKAY read returned the withdrawn read's data", where));
        end else if (!write && !error && read_data != asked_value) begin
          fail($sformatf("%s: OKAY read of %h returned %h, expected %h", where, asked_address, read_data, asked_value));
        end
        if (!write && error && read_data != 0) fail($sformatf("%s: refused read returned %h", where, read_data));

        // the settle window
        if (error != (setup_edge < SETTLE_EDGE)) begin
          window++;
          fail($sformatf("%s: PSLVERR %0d, expected %0d for a setup phase on B%0d", where, error, setup_edge < SETTLE_EDGE, setup_edge));
        end

        // read the written word back after the window
        while ($realtime < edge_b0 + APB_PERIOD * real'(SETTLE_EDGE)) @(posedge apb_clk);
        apb_read(written_address, data);
        if (write && !error && data != value) begin
          lost++;
          $display("%s: %s: the OKAY write left %h, expected %h", test, where, data, value);
          fail($sformatf("%s: OKAY write has no effect", where));
        end else if (!(write && !error) && data != written_value) begin
          changed++;
          $display("%s: %s: the word changed to %h with no write carried out", test, where, data);
          fail($sformatf("%s: word changed to %h without an OKAY write", where, data));
        end
        written_value = data;
        iterations++;
      end
    end

    for (int setup_edge = 0; setup_edge <= LAST_EDGE; setup_edge++) begin
      $display("%s: setup phase on B%0d: %0d refused, %0d carried out", test, setup_edge, refused_at[setup_edge], carried_at[setup_edge]);
    end
    $display("%s: launch edges met %0d of %0d 1 ns phase bins after a core_clk edge", test, bins_hit(phase_hits), PHASE_BINS);
    $display("%s: %0d iterations: %0d stale answers, %0d lost writes, %0d changes without a write, %0d outside the settle window",
             test, iterations, stale, lost, changed, window);
    if (iterations != ROUNDS * (LAST_EDGE + 1)) fail($sformatf("only %0d of %0d iterations were answered", iterations, ROUNDS * (LAST_EDGE + 1)));
    if (bins_hit(phase_hits) != PHASE_BINS) fail("the launch edges did not meet every phase of core_clk");
    expect_register(withdrawn_address, withdrawn_value);
    expect_register(asked_address, asked_value);
    expect_status(1'b0, 1'b0, 1'b0);
    expect_register(MISSED_COUNT_ADDRESS, 32'h0);
  endtask

  // Return on the apb_clk falling edge before a rising edge that comes phase - 0.75 to phase + 0.75 ns after a core_clk
  // rising edge. The two clocks drift by 7.14 ns an apb_clk cycle, so no window is more than nine edges away.
  task automatic wait_apb_phase(input real phase);
    forever begin
      real offset;
      @(negedge apb_clk);
      offset = $realtime + APB_PERIOD / 2.0 - core_rise;
      offset -= period_ns * $floor(offset / period_ns);
      if (offset >= phase - 0.75 && offset < phase + 0.75) return;
    end
  endtask

  // read a word after a core reset and count a wrong value or a refusal
  task automatic expect_after_reset(input string where, input logic [11:0] address, input logic [31:0] expected, inout int faults);
    logic [31:0] data;
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, data, error, waits);
    if (waits >= 0 && !error && data == expected) return;
    faults++;
    if (error) fail($sformatf("%s: %h refused after the core reset, expected to read %h", where, address, expected));
    else fail($sformatf("%s: %h reads %h after the core reset, expected %h", where, address, data, expected));
  endtask

  // Core resets under a write in flight, asserted 0.5 to 149.5 ns after its setup phase ended, in 1 ns steps, and
  // held for 1 to 4 core_clk cycles. The writes take turns: a standby STS entry, a page 0 entry after a swap to
  // page 1, and SWAP. The setup phase ends at one of three phases of core_clk, which moves on after every turn.
  // A reset that comes after the core has carried out the write, but before the APB side has seen the
  // acknowledge, gets the write refused, and the reset must undo it. That window ends where the answers change
  // from refused to OKAY, so a second round repeats 50.5 to 109.5 ns with the turns moved on by one and three
  // other phases, and the change must fall inside it.
  task automatic run_core_reset_race();
    localparam int STEPS = 150;
    localparam int DENSE_FIRST = 50;
    localparam int DENSE_STEPS = 60;
    localparam int KINDS = 3;
    localparam int PHASES = 3;
    real phases [2][PHASES] = '{'{1.5, 5.5, 9.5}, '{3.5, 7.5, 11.5}};
    string names [KINDS] = '{"standby write", "page 0 write", "SWAP"};
    logic [11:0] standby_address = STS_PAGE1 + 12'(4 * (16 * 5 + 7));
    logic [11:0] page0_address = STS_PAGE0 + 12'(4 * (16 * 2 + 9));
    logic [11:0] probe_address = STS_PAGE1 + 12'(4 * (16 * 6 + 3));
    int answered [KINDS];
    int refused [KINDS];
    int latest_edge [KINDS];
    real last_refused [KINDS];
    real first_answered [KINDS];
    int wrong_answers = 0;
    int effects = 0;

    foreach (answered[kind]) begin
      answered[kind] = 0;
      refused[kind] = 0;
      latest_edge[kind] = 0;
      last_refused[kind] = -1.0;
      first_answered[kind] = 1000.0;
    end
    watch_answers = 1'b1;

    for (int iteration = 0; iteration < STEPS + DENSE_STEPS; iteration++) begin
      int round = iteration < STEPS ? 0 : 1;
      int step = round == 0 ? iteration : DENSE_FIRST + iteration - STEPS;
      int kind = (step + round) % KINDS;
      real phase = phases[round][(step / KINDS) % PHASES];
      real delay = 0.5 + real'(step);
      int hold = 1 + iteration % 4;
      logic [31:0] value = {12'h000, 4'(step), 4'h0, 4'(step % SLOTS), 1'b0, 3'(step / KINDS), 1'b0, 3'd1};
      logic [11:0] address = kind == 0 ? standby_address : kind == 1 ? page0_address : CONTROL_ADDRESS;
      logic [31:0] data = kind == 2 ? 32'h1 : value;
      string where = $sformatf("%s, core reset %0.1f ns after the setup phase for %0d cycles, phase %0.1f ns", names[kind], delay,
                               hold, phase);
      logic [31:0] read_data;
      logic [31:0] status;
      bit error;
      int waits;
      int polls = 0;
      longint ready_edge;
      longint edge_number;

      // make page 0 standby
      if (kind == 1) begin
        apb_write(CONTROL_ADDRESS, 32'h1);
        do begin
          apb_read(STATUS_ADDRESS, status);
          polls++;
        end while (status[1] && polls < 20);
        if (status[6:0] != 7'h01) fail($sformatf("%s: STATUS %h after the swap to page 1", where, status));
      end

      // launch the write and reset the core under it
      wait_apb_phase(phase);
      apb_setup(1'b1, address, data);
      fork
        apb_complete(read_data, error, waits);
        begin
          @(posedge apb_clk);
          #(delay) core_rst_n = 1'b0;
          asserted_edge = apb_edges;
          hold_core_reset(hold, ready_edge);
        end
      join

      // count the row that the answer took
      edge_number = answered_edge - asserted_edge;
      if (!judge_in_flight(where, error, waits, 1'b0, ready_edge)) begin
        wrong_answers++;
      end else if (error) begin
        refused[kind]++;
        last_refused[kind] = delay > last_refused[kind] ? delay : last_refused[kind];
        if (edge_number > latest_edge[kind]) latest_edge[kind] = int'(edge_number);
      end else begin
        answered[kind]++;
        first_answered[kind] = delay < first_answered[kind] ? delay : first_answered[kind];
      end

      // nothing of the write is left, and nothing follows it
      case (kind)
        0: begin
          expect_after_reset(where, standby_address, 32'h0, effects);
          expect_after_reset(where, standby_address, 32'h0, effects);
        end
        1: begin
          expect_after_reset(where, STATUS_ADDRESS, 32'h0, effects);
          expect_after_reset(where, page0_address, 32'h0, effects);
        end
        default: begin
          expect_after_reset(where, STATUS_ADDRESS, 32'h0, effects);
          apb_transfer(1'b1, probe_address, value, read_data, error, waits);
          if (waits < 0 || error) begin
            effects++;
            fail($sformatf("%s: write to standby page 1 refused after the core reset", where));
          end

          // a swap taken on the reset state would have passed its page check by now
          wait_cycle(cycle + 100);
          expect_after_reset(where, STATUS_ADDRESS, 32'h0, effects);
        end
      endcase
      if (iteration % 30 == 29) begin
        $display("%s: round %0d up to %0.1f ns after the setup phase done in cycle %0d, %0d wrong answers, %0d effects after the reset",
                 test, round, delay, cycle, wrong_answers, effects);
      end
    end
    watch_answers = 1'b0;

    // the change from refused to OKAY must lie inside the second round
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("%s: %s: %0d answered as usual from %0.1f ns, %0d refused by apb_clk edge %0d up to %0.1f ns", test, names[kind],
               answered[kind], first_answered[kind], refused[kind], latest_edge[kind], last_refused[kind]);
      if (answered[kind] == 0 || refused[kind] == 0) begin
        fail($sformatf("the %s sweep did not see both answers", names[kind]));
      end else if (first_answered[kind] < real'(DENSE_FIRST) || last_refused[kind] > real'(DENSE_FIRST + DENSE_STEPS)) begin
        fail($sformatf("the %s answers change outside the second round", names[kind]));
      end
    end
    $display("%s: %0d resets: %0d writes answered as usual, %0d refused by the reset", test, STEPS + DENSE_STEPS,
             answered[0] + answered[1] + answered[2], refused[0] + refused[1] + refused[2]);
    $display("%s: %0d wrong answers, %0d effects after the reset, %0d answers with no access", test, wrong_answers, effects,
             stray_answers);
    expect_status(1'b0, 1'b0, 1'b0);
    expect_register(MISSED_COUNT_ADDRESS, 32'h0);
  endtask

  // Core resets under accesses whose answer does not depend on the reset: an unmapped read (0x33C), a write to ID
  // and a write to the active STS page are refused whatever the reset does, and an ID read that ends OKAY carries
  // the identity. The reset is asserted 0.5 to 315.5 ns after the setup phase ended, in quarter apb_clk cycles,
  // from before the core takes the access to after the access has ended, and held for 1 to 4 core_clk cycles.
  // The four kinds take turns, and the setup phase ends at one of three phases of core_clk, which moves on after
  // every turn.
  task automatic run_core_reset_answers();
    localparam int STEPS = 64;
    localparam int KINDS = 4;
    localparam int PHASES = 3;
    real phases [PHASES] = '{1.5, 5.5, 9.5};
    string names [KINDS] = '{"unmapped read", "ID read", "ID write", "active page write"};
    logic [11:0] addresses [KINDS] = '{12'h33C, ID_ADDRESS, ID_ADDRESS, STS_PAGE0 + 12'(4 * (16 * 3 + 5))};
    bit writes [KINDS] = '{1'b0, 1'b0, 1'b1, 1'b1};
    bit usual_errors [KINDS] = '{1'b1, 1'b0, 1'b1, 1'b1};
    logic [31:0] identity;
    int answered_after [KINDS];
    int answered_in_flight [KINDS];
    int refused_in_flight [KINDS];
    int wrong_answers = 0;
    int effects = 0;

    // the capacity that the cases were made for gives the identity
    load_registers("traffic");
    for (int index = 0; index < 1024 && register_ops[index][47:44] != OP_END; index++) begin
      if (register_ops[index][47:44] == OP_CAPACITY) case_capacity = int'(register_ops[index][31:0]);
    end
    identity = {24'h475302, 8'(case_capacity)};
    check_identity();

    foreach (answered_after[kind]) begin
      answered_after[kind] = 0;
      answered_in_flight[kind] = 0;
      refused_in_flight[kind] = 0;
    end
    watch_answers = 1'b1;

    for (int iteration = 0; iteration < KINDS * STEPS; iteration++) begin
      int kind = iteration % KINDS;
      int step = iteration / KINDS;
      real phase = phases[iteration % PHASES];
      real delay = 0.5 + real'(step) * APB_PERIOD / 4.0;
      int hold = 1 + (iteration / 2) % 4;
      logic [31:0] data = writes[kind] ? {12'h000, 4'(step), 4'h0, 4'(step % SLOTS), 1'b0, 3'(step / 8), 1'b0, 3'd1} : 32'h0;
      string where = $sformatf("%s, core reset %0.1f ns after the setup phase for %0d cycles, phase %0.1f ns", names[kind],
                               delay, hold, phase);
      logic [31:0] read_data;
      bit error;
      int waits;
      longint ready_edge;
      bit wrong;

      // launch the access and reset the core under it
      wait_apb_phase(phase);
      apb_setup(writes[kind], addresses[kind], data);
      fork
        apb_complete(read_data, error, waits);
        begin
          @(posedge apb_clk);
          #(delay) core_rst_n = 1'b0;
          asserted_edge = apb_edges;
          hold_core_reset(hold, ready_edge);
        end
      join

      // an access answered before the reset gets its usual answer, one in flight a row of the reset rules, and
      // either answer is the usual one for a refused access
      wrong = 1'b0;
      if (waits < 0) begin
        wrong = 1'b1;
      end else if (answered_edge <= asserted_edge) begin
        answered_after[kind]++;
        if (error != usual_errors[kind]) begin
          fail($sformatf("%s: PSLVERR %0d before the core reset", where, error));
          wrong = 1'b1;
        end
      end else if (!judge_in_flight(where, error, waits, usual_errors[kind], ready_edge)) begin
        wrong = 1'b1;
      end else if (error) begin
        refused_in_flight[kind]++;
      end else begin
        answered_in_flight[kind]++;
        if (usual_errors[kind]) begin
          fail($sformatf("%s: OKAY on apb_clk edge %0d after the core reset, expected PSLVERR", where,
                         answered_edge - asserted_edge));
          wrong = 1'b1;
        end
      end
      if (waits >= 0 && !writes[kind]) begin
        if (error && read_data != 32'h0) begin
          fail($sformatf("%s: refused read returned %h", where, read_data));
          wrong = 1'b1;
        end else if (!error && !usual_errors[kind] && read_data != identity) begin
          fail($sformatf("%s: read %h, expected %h", where, read_data, identity));
          wrong = 1'b1;
        end
      end
      if (wrong) wrong_answers++;

      // the core answers as usual after the reset
      expect_after_reset(where, ID_ADDRESS, identity, effects);
      expect_after_reset(where, addresses[3], 32'h0, effects);
      if (iteration % 32 == 31) begin
        $display("%s: up to %0.1f ns after the setup phase done in cycle %0d, %0d wrong answers, %0d faults after the reset",
                 test, delay, cycle, wrong_answers, effects);
      end
    end
    watch_answers = 1'b0;

    for (int kind = 0; kind < KINDS; kind++) begin
      $display("%s: %s: %0d answered before the reset, %0d in flight answered as usual, %0d in flight refused", test, names[kind],
               answered_after[kind], answered_in_flight[kind], refused_in_flight[kind]);
      if (answered_after[kind] == 0 || refused_in_flight[kind] == 0 || (!usual_errors[kind] && answered_in_flight[kind] == 0)) begin
        fail($sformatf("the %s sweep did not reach every row", names[kind]));
      end
    end
    $display("%s: %0d resets, %0d wrong answers, %0d faults after the reset, %0d answers with no access", test,
             KINDS * STEPS, wrong_answers, effects, stray_answers);
    expect_status(1'b0, 1'b0, 1'b0);
  endtask

  // Refused STS-3c and STS-12c pages, then a page whose STS-12c has a source slot field and whose ignored member
  // entries reuse live VT indices, with traffic.
  task automatic run_concatenation();
    load_table("concatenation", 0);
    run_registers("concatenation");
    start_stream(1'b0);
    wait_cycle(lock_cycle + LATENCY + ROW_CYCLES + 24);
    final_checks(1'b1);
  endtask

  // Port 3 without markers through a core reset, then port 0 without markers for three rows.
  task automatic run_silent_port();
    load_table("silent_port", 0);
    run_registers("silent_port");
    silent_ports = 8'h08;
    start_stream(1'b0);
    wait_cycle(lock_cycle + LATENCY + 200);
    if (expected_misaligned != 8'h08) fail("bench did not misalign port 3");
    expect_status(1'b1, 1'b1, 1'b1);

    // core reset with port 3 silent; the stream moves away from its multiframe marker until the map is loaded
    $display("%s: core reset with port 3 silent in cycle %0d", test, cycle);
    @(posedge core_clk);
    #3 core_rst_n = 1'b0;
    jump_request = 1000;
    repeat (20) @(posedge core_clk);
    #4 core_rst_n = 1'b1;
    wait_core_ready();
    expect_status(1'b0, 1'b0, 1'b0);
    run_registers("silent_port");
    jump_request = 0;
    while (lock_cycle < 0) @(posedge core_clk);
    $display("%s: locked again in cycle %0d", test, lock_cycle);
    wait_cycle(lock_cycle + LATENCY + ROW_CYCLES + 24);
    if (expected_misaligned != 8'h08 || expected_realigned) fail("bench expects another status than port 3 alone");
    expect_status(1'b1, 1'b1, 1'b1);

    // all ports back, sticky bits cleared, then port 0 silent
    silent_ports = '0;
    wait_cycle(cycle + 20);
    clear_sticky(32'h0002FF00);
    expect_status(1'b1, 1'b1, 1'b1);
    $display("%s: port 0 silent from cycle %0d", test, cycle);
    silent_ports = 8'h01;
    wait_cycle(cycle + 3 * ROW_CYCLES);
    silent_ports = '0;
    $display("%s: port 0 markers back in cycle %0d", test, cycle);
    wait_cycle(cycle + ROW_CYCLES);
    if (expected_misaligned != 8'h01 || expected_realigned || !tb_locked) fail("bench expects another status than port 0 alone");
    final_checks(1'b1);
  endtask

  // watchdog, in cycles of the planned run
  task automatic watchdog(input longint cycles);
    fork
      begin
        repeat (cycles) @(posedge core_clk);
        fail($sformatf("watchdog: no verdict after %0d cycles", cycles));
        finish_run();
      end
    join_none
  endtask

  function automatic longint budget(string name);
    case (name)
      "latency": return 60000;
      "swap": return 32000;
      "swap_done": return 70000;
      "swap_done_lock": return 240000;
      "registers": return 80000;
      "rotation": return 160000;
      "vt_reset": return 60000;
      "apb_reset_race": return 30000;
      "core_reset_race": return 110000;
      "core_reset_answers": return 100000;
      "origin_row": return 100000;
      "silent_port": return 24000;
      default: return 16000;
    endcase
  endfunction

  // main
  string tests [$];
  int name_start = 0;
  longint planned = 0;

  initial begin
    for (int index = 0; index < HISTORY; index++) begin
      history_data[index] = '0;
      history_q[index] = -1;
      history_cycle[index] = -1;
    end
    for (int index = 0; index < 256; index++) byte_cycle_start[index] = -1;
    for (int kind = 1; kind <= 5; kind++) begin
      latency_min[kind] = 0;
      latency_max[kind] = 0;
      latency_count[kind] = 0;
    end
    void'($value$plusargs("test=%s", run_name));
    void'($value$plusargs("cases=%s", case_folder));
    $display("%s: starting, core_clk period %0.3f ns", run_name, period_ns);

    // A run holds one test or several, separated by commas, each started as from power-on.
    for (int position = 0; position <= run_name.len(); position++) begin
      if (position == run_name.len() || run_name[position] == ",") begin
        tests.push_back(run_name.substr(name_start, position - 1));
        name_start = position + 1;
      end
    end
    foreach (tests[index]) planned += budget(tests[index]);
    watchdog(planned);

    power_on_reset();
    foreach (tests[index]) begin
      if (index > 0) restart_bench();
      test = tests[index];
      case (test)
        "workload": run_workload();
        "latency": run_latency();
        "same_bank": run_same_bank();
        "swap": run_swap();
        "swap_done": run_swap_done();
        "swap_done_lock": run_swap_done_lock();
        "refused": run_refused();
        "core_reset": run_core_reset();
        "apb_reset": run_apb_reset();
        "markers": run_markers();
        "registers": run_register_map();
        "rotation": run_rotation();
        "back_to_back": run_back_to_back();
        "vt_reset": run_vt_reset();
        "apb_reset_race": run_apb_reset_race();
        "core_reset_race": run_core_reset_race();
        "core_reset_answers": run_core_reset_answers();
        "origin_row": run_origin_row();
        "concatenation": run_concatenation();
        "silent_port": run_silent_port();
        default: fail($sformatf("unknown test %s", test));
      endcase
    end
    test = run_name;
    finish_run();
  end

endmodule
