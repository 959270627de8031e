Release 1.4: STATUS bit 18 SWAP_DONE and ID revision 0x02.
Written by make -C eco patch from a patched copy of the tree.

diff --git a/design.json b/design.json
index ae10ceb..b36e610 100644
--- a/design.json
+++ b/design.json
@@ -40,7 +40,7 @@
       "+test=workload",
       "+test=latency",
       "+test=same_bank",
-      "+test=swap",
+      "+test=swap,swap_done,swap_done_lock",
       "+test=refused,concatenation",
       "+test=core_reset,core_reset_race",
       "+test=apb_reset",
diff --git a/rtl/address_generator.sv b/rtl/address_generator.sv
index ae941ef..fdb5b29 100644
--- a/rtl/address_generator.sv
+++ b/rtl/address_generator.sv
@@ -32,6 +32,7 @@ module address_generator
   output logic        fill_vt_column,
   output logic        fill_page,
   output logic        fill_page_next,
+  output logic        fill_page_change,
   output logic        fill_start
 );
 
@@ -101,6 +102,8 @@ module address_generator
     end
   end
 
+  logic        fill_page_load;
+
   // pass the window on to the grant and fill stages
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
@@ -121,12 +124,17 @@ module address_generator
       if (lead_slot == 4'd4) begin
         fill_parity <= grant_parity;
         fill_vt_column <= grant_vt_column;
-        fill_page <= grant_page;
       end
+      fill_page <= fill_page_load;
     end
   end
 
   assign fill_start = (lead_slot == 4'd5);
+
+  // the fill page takes a new value at the next edge
+  assign fill_page_load = (lead_slot == 4'd4) ? grant_page : fill_page;
+  assign fill_page_change = fill_page_load != fill_page;
+
   // the page that the fill stage uses in the next cycle
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
diff --git a/rtl/config_bridge.sv b/rtl/config_bridge.sv
index 8ba7b97..813d253 100644
--- a/rtl/config_bridge.sv
+++ b/rtl/config_bridge.sv
@@ -30,6 +30,7 @@ module config_bridge
   output logic        swap_request,
   input  logic        live_page,
   input  logic        active_page,
+  input  logic        active_page_change,
   input  logic        swap_pending,
   input  logic [2:0]  check_result,
   input  logic [6:0]  check_entry,
@@ -41,7 +42,7 @@ module config_bridge
   input  logic [4:0]  missed_count
 );
 
-  localparam logic [31:0] IDENTITY = {16'h4753, 8'h01, 8'(VT_CAPACITY)};
+  localparam logic [31:0] IDENTITY = {16'h4753, 8'h02, 8'(VT_CAPACITY)};
 
   typedef enum logic [2:0] {
     BRIDGE_IDLE,
@@ -70,6 +71,7 @@ module config_bridge
   logic [7:0]  misaligned_sticky;
   logic        missed_sticky;
   logic        realigned_sticky;
+  logic        swap_done;
   logic [31:0] missed_total;
   logic [16:0] missed_low_sum;
   logic        missed_carry;
@@ -125,7 +127,7 @@ module config_bridge
   assign vt_access_address = access_address[7:0];
   assign vt_access_wdata = access_wdata;
 
-  assign status = {1'b0, check_entry, 6'd0, realigned_sticky, missed_sticky, misaligned_sticky, 1'b0, check_result, egress_running, locked, swap_pending, active_page};
+  assign status = {1'b0, check_entry, 5'd0, swap_done, realigned_sticky, missed_sticky, misaligned_sticky, 1'b0, check_result, egress_running, locked, swap_pending, active_page};
 
   // serve one access a handshake
   always_ff @(posedge clock or negedge reset_n) begin
@@ -229,6 +231,7 @@ module config_bridge
       misaligned_sticky <= '0;
       missed_sticky <= 1'b0;
       realigned_sticky <= 1'b0;
+      swap_done <= 1'b0;
       missed_total <= '0;
       missed_carry <= 1'b0;
     end else begin
@@ -236,10 +239,12 @@ module config_bridge
         misaligned_sticky <= misaligned | (misaligned_sticky & ~access_wdata[15:8]);
         missed_sticky <= (missed_valid && (missed_count != '0)) || (missed_sticky && !access_wdata[16]);
         realigned_sticky <= realigned || (realigned_sticky && !access_wdata[17]);
+        swap_done <= active_page_change || (swap_done && !access_wdata[18]);
       end else begin
         misaligned_sticky <= misaligned_sticky | misaligned;
         missed_sticky <= missed_sticky || (missed_valid && (missed_count != '0));
         realigned_sticky <= realigned_sticky || realigned;
+        swap_done <= swap_done || active_page_change;
       end
       missed_carry <= 1'b0;
       if (missed_clear) begin
diff --git a/rtl/grooming_switch.sv b/rtl/grooming_switch.sv
index de91ea4..c7ccec2 100644
--- a/rtl/grooming_switch.sv
+++ b/rtl/grooming_switch.sv
@@ -135,6 +135,7 @@ module grooming_switch
   logic        fill_vt_column;
   logic        fill_page;
   logic        fill_page_next;
+  logic        fill_page_change;
   logic        fill_start;
 
   // swap one cycle before the first window of a frame is latched
@@ -244,6 +245,7 @@ module grooming_switch
     .fill_vt_column (fill_vt_column),
     .fill_page      (fill_page),
     .fill_page_next (fill_page_next),
+    .fill_page_change (fill_page_change),
     .fill_start     (fill_start)
   );
 
@@ -418,6 +420,7 @@ module grooming_switch
     .swap_request      (swap_request),
     .live_page         (live_page),
     .active_page       (fill_page),
+    .active_page_change (fill_page_change),
     .swap_pending      (swap_pending),
     .check_result      (check_result),
     .check_entry       (check_entry),
diff --git a/tb/README.rst b/tb/README.rst
index dcf48f6..4f15069 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -89,6 +89,26 @@ Runs
        exactly at the egress frame boundary, in both directions. A refused
        check while traffic runs leaves the switch alone.
      -
+   * - ``swap_done``
+     - SWAP_DONE is set by a swap before the lock and by each swap at a frame
+       boundary, and stays clear after a refused check. Writes of 0, and of 1
+       to every other bit, leave it set, and a write of 1 to bit 18 clears
+       it. STATUS is read on the core_clk edge that takes a swap and on the
+       next one, which fixes that edge from the pins, and a clearing write is
+       decoded on each of the two edges: on the first the bit stays set, on
+       the second it clears. An APB reset keeps it with MISALIGNED, and a core
+       reset with a checked swap waiting for the frame boundary clears it for
+       good. Bits 23:19 read 0, and ID reads 0x47530208 at ``VT_CAPACITY`` 8.
+     -
+   * - ``swap_done_lock``
+     - A swap checked between the lock and the first reload of the lead
+       counter, 398 cycles later, with the lock in each of the 12 lead slots
+       and a core reset before each try. STATUS is read back to back from
+       before the reload until egress runs on the new page. No read may show
+       SWAP_DONE without the new ACTIVE_PAGE, or SWAP_PENDING with it, and in
+       each lock phase the reads must pin the change of all three to one
+       core_clk edge. The run prints that edge for each phase.
+     -
    * - ``refused``
      - Page checks that fail for each result code, including the first failure
        of two, a page that passes only because its faulty entries are ignored,
diff --git a/tb/grooming_switch_tb.sv b/tb/grooming_switch_tb.sv
index f38f109..1dbf6f3 100644
--- a/tb/grooming_switch_tb.sv
+++ b/tb/grooming_switch_tb.sv
@@ -588,6 +588,8 @@ module grooming_switch_tb;
     logic [31:0] mask = 32'hFFFFFFFF;
     if (!misaligned_known) mask[15:8] = 8'h00;
     if (expected_result == 0) mask[30:24] = 7'h00;
+    // Only swap_done follows SWAP_DONE, so other tests leave it unjudged.
+    mask[18] = 1'b0;
     expect_register(STATUS_ADDRESS, expected, mask);
   endtask
 
@@ -638,7 +640,7 @@ module grooming_switch_tb;
   task automatic check_identity();
     logic [31:0] data;
     apb_read(ID_ADDRESS, data);
-    if (data[31:8] != 24'h475301) fail($sformatf("ID reads %h", data));
+    if (data[31:8] != 24'h475302) fail($sformatf("ID reads %h", data));
     if (int'(data[7:0]) != case_capacity) begin
       fail($sformatf("the cases were made for VT_CAPACITY %0d but ID gives %0d: run python3 model/make_cases.py --vt-capacity %0d",
                      case_capacity, data[7:0], data[7:0]));
@@ -1042,6 +1044,309 @@ module grooming_switch_tb;
     expect_status(new_page, 1'b1, 1'b1);
   endtask
 
+  // Bench cycle whose core_clk rising edge takes a swap, counted from the egress frame boundary. The swap_done test
+  // reads STATUS on this edge and on the next to confirm it from the pins.
+  localparam int SWAP_EDGE = -14;
+
+  // compare a STATUS word with its expected value, SWAP_DONE and bits 23:19 on their own
+  function automatic void judge_status(logic [31:0] data, logic [31:0] expected, string when);
+    logic [31:0] mask = misaligned_known ? 32'hFF03FFFF : 32'hFF0300FF;
+    if (data[18] != expected[18]) fail($sformatf("SWAP_DONE reads %0d %s, expected %0d", data[18], when, expected[18]));
+    if (data[23:19] != 5'd0) fail($sformatf("STATUS bits 23:19 read %h %s, expected 0", data[23:19], when));
+    if ((data & mask) != (expected & mask)) fail($sformatf("STATUS reads %h %s, expected %h", data, when, expected));
+    $display("%s: STATUS %h %s", test, data, when);
+  endfunction
+
+  task automatic expect_swap_done(input bit done, input bit active, input bit locked, input bit valid, input string when);
+    logic [31:0] data;
+    apb_read(STATUS_ADDRESS, data);
+    judge_status(data, status_word(active, 1'b0, locked, valid, expected_result, expected_misaligned, 1'b0, expected_realigned,
+                                   expected_entry) | {13'd0, done, 18'd0}, when);
+  endtask
+
+  // Run one access that the core decodes on the core_clk rising edge of the given bench cycle. The request leaves on
+  // the apb_clk edge after the setup phase, crosses on the next core_clk edge and is decoded four edges later, so
+  // apb_clk is moved by whole nanoseconds until one of its edges falls in the core_clk period that ends five edges
+  // before the decode edge.
+  task automatic access_decoded_in(input longint decode_cycle, input bit write, input logic [31:0] data,
+                                   output logic [31:0] read_data);
+    realtime decode_time;
+    realtime first_launch;
+    realtime last_launch;
+    realtime launch;
+    string kind = write ? "write" : "read";
+    bit error;
+    int waits;
+
+    @(posedge core_clk);
+    decode_time = $realtime + real'(decode_cycle - cycle) * period_ns;
+    first_launch = decode_time - 5.0 * period_ns + 1.0;
+    last_launch = decode_time - 4.0 * period_ns - 1.0;
+    if (first_launch - $realtime < 6.0 * APB_PERIOD) fail($sformatf("bench reached cycle %0d too late to aim an access", decode_cycle));
+
+    // move apb_clk so that a rising edge falls between the two
+    launch = apb_origin + APB_PERIOD * $ceil((first_launch - apb_origin) / APB_PERIOD);
+    if (launch > last_launch) begin
+      apb_shift_ns = $ceil(first_launch - (launch - APB_PERIOD));
+      repeat (2) @(posedge apb_clk);
+      launch = apb_origin + APB_PERIOD * $ceil((first_launch - apb_origin) / APB_PERIOD);
+    end
+    if (launch > last_launch) fail($sformatf("bench found no apb_clk edge to launch an access decoded in cycle %0d", decode_cycle));
+
+    access_with_setup_at(launch - APB_PERIOD, write, STATUS_ADDRESS, data, read_data, error, waits);
+    judge_access(write, STATUS_ADDRESS, read_data, error, waits, 1'b0);
+    $display("%s: STATUS %s launched %0.2f ns after a core_clk edge, to be decoded in cycle %0d", test, kind,
+             launch - (decode_time - 5.0 * period_ns), decode_cycle);
+  endtask
+
+  // Request a swap for the next egress frame boundary and run one STATUS access decoded offset cycles after the
+  // cycle whose edge takes it.
+  task automatic swap_with_access(input int table_slot, input int offset, input bit write, input logic [31:0] data,
+                                  output logic [31:0] read_data);
+    longint boundary;
+    if (egress_position() % FRAME_CYCLES > FRAME_CYCLES - 1500) wait_cycle(cycle + FRAME_CYCLES - egress_position() % FRAME_CYCLES + 100);
+    boundary = cycle + FRAME_CYCLES - egress_position() % FRAME_CYCLES;
+    $display("%s: requesting a swap in cycle %0d, egress frame boundary due in cycle %0d", test, cycle, boundary);
+    apb_write(CONTROL_ADDRESS, 32'h1);
+    swap_table = table_slot;
+    swap_armed = 1'b1;
+    expected_result = 0;
+    expected_entry = 0;
+    wait_cycle(boundary + SWAP_EDGE - 30);
+    access_decoded_in(boundary + SWAP_EDGE + offset, write, data, read_data);
+    wait_cycle(boundary + 24);
+    if (swap_cycle != boundary) fail($sformatf("bench switched tables in cycle %0d, boundary %0d", swap_cycle, boundary));
+  endtask
+
+  task automatic run_swap_done();
+    logic [11:0] entry_address;
+    logic [31:0] entry_data;
+    logic [31:0] data;
+    longint boundary;
+    realtime edge_b0;
+
+    load_table("swap_first", 0);
+    load_table("swap_second", 1);
+
+    // a swap taken before the lock, then W1C
+    run_registers("swap_first");
+    apb_read(ID_ADDRESS, data);
+    if (data != {24'h475302, 8'(case_capacity)}) fail($sformatf("ID reads %h, expected %h", data, {24'h475302, 8'(case_capacity)}));
+    $display("%s: ID %h", test, data);
+    expect_swap_done(1'b1, 1'b1, 1'b0, 1'b0, "after a swap taken before the lock");
+    clear_sticky(32'h00040000);
+    expect_swap_done(1'b0, 1'b1, 1'b0, 1'b0, "after writing 1 to bit 18");
+    run_registers("swap_second");
+    start_stream(1'b0);
+    wait_cycle(lock_cycle + LATENCY + 100);
+    expect_swap_done(1'b0, 1'b1, 1'b1, 1'b1, "with egress running");
+
+    // read on the edge that takes the swap, then writes of 0 and of other bits
+    swap_with_access(1, 0, 1'b0, 32'h0, data);
+    judge_status(data, status_word(1'b1, 1'b1, 1'b1, 1'b1, 0, expected_misaligned, 1'b0, expected_realigned, 0),
+                 "read on the edge that takes the swap");
+    expect_swap_done(1'b1, 1'b0, 1'b1, 1'b1, "after a swap at the frame boundary");
+    clear_sticky(32'h00000000);
+    expect_swap_done(1'b1, 1'b0, 1'b1, 1'b1, "after writing 0 to STATUS");
+    clear_sticky(32'hFFFBFFFF);
+    expect_swap_done(1'b1, 1'b0, 1'b1, 1'b1, "after writing 1 to every bit but 18");
+    clear_sticky(32'h00040000);
+    expect_swap_done(1'b0, 1'b0, 1'b1, 1'b1, "after writing 1 to bit 18");
+
+    // read on the edge after the swap
+    swap_with_access(0, 1, 1'b0, 32'h0, data);
+    judge_status(data, status_word(1'b1, 1'b0, 1'b1, 1'b1, 0, expected_misaligned, 1'b0, expected_realigned, 0) | 32'h00040000,
+                 "read on the edge after the swap");
+    clear_sticky(32'h00040000);
+
+    // clearing write decoded on the edge after the swap
+    swap_with_access(1, 1, 1'b1, 32'h00040000, data);
+    expect_swap_done(1'b0, 1'b0, 1'b1, 1'b1, "after a clearing write on the edge after the swap");
+
+    // a refused check while traffic runs
+    first_write("swap_first", STS_PAGE1, entry_address, entry_data);
+    apb_write(entry_address, 32'h00000007);
+    swap_and_check(1, (int'(entry_address) - int'(STS_PAGE1)) / 4);
+    expect_swap_done(1'b0, 1'b0, 1'b1, 1'b1, "after a refused swap");
+    apb_write(entry_address, entry_data);
+
+    // clearing write decoded on the edge that takes the swap
+    swap_with_access(0, 0, 1'b1, 32'h00040000, data);
+    expect_swap_done(1'b1, 1'b1, 1'b1, 1'b1, "after a clearing write on the edge that takes the swap");
+
+    // APB reset with MISALIGNED[5] set as well
+    spe_glitch_mask = 8'h20;
+    wait_cycle(cycle + 20);
+    pulse_apb_reset(edge_b0);
+    while ($realtime < edge_b0 + APB_PERIOD * real'(SETTLE_EDGE)) @(posedge apb_clk);
+    expect_swap_done(1'b1, 1'b1, 1'b1, 1'b1, "after an APB reset");
+    clear_sticky(32'h0000FF00);
+    expect_swap_done(1'b1, 1'b1, 1'b1, 1'b1, "after clearing MISALIGNED");
+
+    // core reset with a swap pending, its check passed so that it waits for the frame boundary
+    if (egress_position() % FRAME_CYCLES > FRAME_CYCLES - 1500) wait_cycle(cycle + FRAME_CYCLES - egress_position() % FRAME_CYCLES + 100);
+    boundary = cycle + FRAME_CYCLES - egress_position() % FRAME_CYCLES;
+    apb_write(CONTROL_ADDRESS, 32'h1);
+    wait_cycle(cycle + 200);
+    apb_read(STATUS_ADDRESS, data);
+    judge_status(data, status_word(1'b1, 1'b1, 1'b1, 1'b1, 0, expected_misaligned, 1'b0, expected_realigned, 0) | 32'h00040000,
+                 "with a swap pending");
+    $display("%s: core reset with a swap pending in cycle %0d, egress frame boundary due in cycle %0d", test, cycle, boundary);
+    @(posedge core_clk);
+    #3 core_rst_n = 1'b0;
+    jump_request = 1000;
+    repeat (20) @(posedge core_clk);
+    #4 core_rst_n = 1'b1;
+    wait_core_ready();
+    expect_swap_done(1'b0, 1'b0, 1'b0, 1'b0, "after the core reset");
+    wait_cycle(boundary + 200);
+    expect_swap_done(1'b0, 1'b0, 1'b0, 1'b0, "after the frame boundary of the dropped swap");
+    expect_register(MISSED_COUNT_ADDRESS, 32'h0);
+  endtask
+
+  // Bench cycle of the count-th core_clk rising edge after the given time
+  function automatic longint core_edge_after(realtime when, int count);
+    longint last_edge = core_clk ? cycle : cycle - 1;
+    return last_edge + longint'($floor((when - core_rise) / period_ns)) + count;
+  endfunction
+
+  // Return the apb_clk edge that launches an access decoded on the edge of the given bench cycle, after moving
+  // apb_clk by whole nanoseconds where none of its edges falls in the core_clk period that the launch needs.
+  task automatic aim_launch(input longint decode_cycle, output realtime launch);
+    realtime first_launch;
+    realtime last_launch;
+
+    @(posedge core_clk);
+    first_launch = $realtime + real'(decode_cycle - cycle - 5) * period_ns + 1.0;
+    last_launch = first_launch + period_ns - 2.0;
+    if (first_launch - $realtime < 6.0 * APB_PERIOD) fail($sformatf("bench reached cycle %0d too late to aim an access", decode_cycle));
+    launch = apb_origin + APB_PERIOD * $ceil((first_launch - apb_origin) / APB_PERIOD);
+    if (launch > last_launch) begin
+      apb_shift_ns = $ceil(first_launch - (launch - APB_PERIOD));
+      repeat (2) @(posedge apb_clk);
+      launch = apb_origin + APB_PERIOD * $ceil((first_launch - apb_origin) / APB_PERIOD);
+    end
+    if (launch > last_launch) fail($sformatf("bench found no apb_clk edge to launch an access decoded in cycle %0d", decode_cycle));
+  endtask
+
+  // Until its first reload, at the end of the cycle 398 cycles after the lock, the lead counter runs on from the core
+  // reset and a checked swap is taken at once. Where that cycle is lead slot 3 and live_page flipped in the 12 cycles
+  // before the last but one load of window_page, fill_page_next takes the new page at the reload, six cycles before
+  // fill_page does. Every lock phase runs after a core reset of its own, with the swap decoded 278 cycles after the
+  // lock, in the middle of those 12 cycles, and with the first of the back-to-back STATUS reads moved by one cycle
+  // in each step. Steps past READ_STEPS aim the first read at the edge after the last read of page 0, until the
+  // change is pinned to one edge.
+  task automatic run_swap_done_lock();
+    localparam int LOCK_PHASES = 12;
+    localparam int READ_STEPS = 20;
+    localparam int EXTRA_STEPS = 4;
+    localparam int LOCK_AFTER = 264;
+    localparam int SWAP_DECODE = 278;
+    localparam int READ_FIRST = 360;
+    localparam int READ_LAST = 460;
+    localparam int EARLY_FIRST = 401;
+    localparam int EARLY_LAST = 406;
+    longint released;
+    longint target;
+    longint decode;
+    longint first_read;
+    longint last_old;
+    longint first_new;
+    realtime launch;
+    logic [31:0] data;
+    logic [31:0] expected;
+    bit error;
+    int waits;
+    int early_reads;
+    int train_reads;
+    int reads = 0;
+
+    load_registers("vt_reset");
+    load_table("vt_reset", 1);
+
+    for (int phase = 0; phase < LOCK_PHASES; phase++) begin
+      early_reads = 0;
+      last_old = -1;
+      first_new = READ_LAST + 100;
+      for (int step = 0; step < READ_STEPS || (first_new > last_old + 1 && step < READ_STEPS + EXTRA_STEPS); step++) begin
+        // core reset with the stream stopped
+        @(posedge core_clk);
+        #3 core_rst_n = 1'b0;
+        stream_on = 1'b0;
+        active_table = 0;
+        repeat (4) @(posedge core_clk);
+        #4 core_rst_n = 1'b1;
+        released = cycle;
+        wait_core_ready();
+
+        // Lock on the port 0 markers. The core leaves reset on the second edge after the release, so its cycle 0 is
+        // bench cycle released + 2 and the lock falls in lead slot phase.
+        target = released + 2 + LOCK_AFTER + phase;
+        if (cycle >= target - 1) fail($sformatf("bench reached cycle %0d too late to lock in cycle %0d", cycle, target));
+        wait_cycle(target - 1);
+        start_request = 1'b1;
+        while (lock_cycle < 0) @(posedge core_clk);
+        if (lock_cycle != target) fail($sformatf("time base locked in cycle %0d, expected %0d", lock_cycle, target));
+
+        // load page 1 and swap to it
+        for (int index = 0; register_ops[index][47:44] != OP_END; index++) begin
+          if (register_ops[index][47:44] == OP_WRITE) apb_write(register_ops[index][43:32], register_ops[index][31:0]);
+        end
+        aim_launch(lock_cycle + SWAP_DECODE, launch);
+        access_with_setup_at(launch - APB_PERIOD, 1'b1, CONTROL_ADDRESS, 32'h1, data, error, waits);
+        judge_access(1'b1, CONTROL_ADDRESS, data, error, waits, 1'b0);
+        active_table = 1;
+
+        // STATUS back to back from before the reload until egress runs on page 1
+        first_read = step < READ_STEPS ? READ_FIRST + step : last_old + 1;
+        if (step >= READ_STEPS) $display("%s: L mod 12 = %0d: first read aimed at %0d cycles after the lock, the next edge after page 0 was read", test, phase, first_read);
+        aim_launch(lock_cycle + first_read, launch);
+        while ($realtime < launch - 1.75 * APB_PERIOD) @(negedge apb_clk);
+        if ($realtime > launch - 1.25 * APB_PERIOD) fail($sformatf("bench missed the setup phase that ends at %0.3f ns", launch - APB_PERIOD));
+        apb_setup(1'b0, STATUS_ADDRESS, 32'h0);
+        train_reads = 0;
+        forever begin
+          @(posedge apb_clk);
+          decode = core_edge_after($realtime + APB_PERIOD, 5) - lock_cycle;
+          if (train_reads == 0 && decode != first_read) fail($sformatf("bench aimed a read at %0d cycles after the lock, decoded at %0d", first_read, decode));
+          apb_complete(data, error, waits, 1'b1);
+          judge_access(1'b0, STATUS_ADDRESS, data, error, waits, 1'b0);
+          reads++;
+          train_reads++;
+          if (decode >= EARLY_FIRST && decode <= EARLY_LAST) early_reads++;
+
+          if (data[18] != data[0] || data[1] == data[0]) begin
+            fail($sformatf("STATUS %h decoded %0d cycles after the lock: SWAP_DONE %0d with ACTIVE_PAGE %0d and SWAP_PENDING %0d",
+                           data, decode, data[18], data[0], data[1]));
+          end
+          expected = status_word(1'b0, 1'b0, 1'b1, decode >= LATENCY - 1, 0, 8'h00, 1'b0, 1'b0, 0);
+          if ((data & 32'hFFFBFFFC) != expected) begin
+            fail($sformatf("STATUS %h decoded %0d cycles after the lock, expected %h outside bits 18, 1 and 0", data, decode, expected));
+          end
+          if (!data[0] && decode > last_old) last_old = decode;
+          if (data[0] && decode < first_new) first_new = decode;
+
+          if (decode >= READ_LAST) break;
+          apb_setup(1'b0, STATUS_ADDRESS, 32'h0);
+        end
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+      end
+
+      // The reads of all steps must meet on the edge at which page, SWAP_PENDING and SWAP_DONE change.
+      if (first_new != last_old + 1) fail($sformatf("the reads left the swap between %0d and %0d cycles after the lock", last_old, first_new));
+      if (early_reads == 0) fail($sformatf("no read decoded %0d to %0d cycles after the lock", EARLY_FIRST, EARLY_LAST));
+      $display("%s: L mod 12 = %0d in cycle %0d: page 1 and SWAP_DONE read from %0d cycles after the lock, page 0 without it up to %0d, %0d reads in %0d to %0d",
+               test, (lock_cycle - released - 2) % 12, cycle, first_new, last_old, early_reads, EARLY_FIRST, EARLY_LAST);
+    end
+
+    // one egress row on page 1, then the usual final reads
+    wait_cycle(lock_cycle + LATENCY + ROW_CYCLES);
+    $display("%s: %0d STATUS reads around the swap, %0d egress bytes checked", test, reads, bytes_checked);
+    expect_swap_done(1'b1, 1'b1, 1'b1, 1'b1, "after one egress row on page 1");
+    expect_register(MISSED_COUNT_ADDRESS, 32'h0);
+  endtask
+
   task automatic run_refused();
     logic [31:0] data;
     load_table("refused", 0);
@@ -1053,7 +1358,7 @@ module grooming_switch_tb;
     apb_read(STS_PAGE0 + 12'h0B0, data, 1'b1);
     apb_write(STS_PAGE1 + 12'h03C, 32'h1, 1'b1);
     apb_write(ID_ADDRESS, 32'h0, 1'b1);
-    expect_register(ID_ADDRESS, {24'h475301, 8'(case_capacity)});
+    expect_register(ID_ADDRESS, {24'h475302, 8'(case_capacity)});
     expect_register(CONTROL_ADDRESS, 32'h0);
     apb_write(STS_PAGE1 + 12'h004, 32'h00000101, 1'b1);
 
@@ -1108,7 +1413,7 @@ module grooming_switch_tb;
     apb_write(STATUS_ADDRESS, 32'hFFFFFFFF);
     expect_status(1'b0, 1'b0, 1'b0);
     expect_register(MISSED_COUNT_ADDRESS, 32'h0);
-    expect_register(ID_ADDRESS, {24'h475301, 8'(case_capacity)});
+    expect_register(ID_ADDRESS, {24'h475302, 8'(case_capacity)});
   endtask
 
   // twelve page pairs, one an egress frame, alternating between the pages
@@ -1436,7 +1741,7 @@ module grooming_switch_tb;
     foreach (phase_hits[bin]) phase_hits[bin] = 0;
     random_state = 32'h6C8E9CF5;
     apb_read(ID_ADDRESS, identity);
-    if (identity[31:8] != 24'h475301) fail($sformatf("ID reads %h", identity));
+    if (identity[31:8] != 24'h475302) fail($sformatf("ID reads %h", identity));
     @(negedge apb_clk);
     for (int group = 0; group < GROUPS; group++) begin
       apb_shift_ns = real'(group);
@@ -1907,6 +2212,8 @@ module grooming_switch_tb;
     case (name)
       "latency": return 60000;
       "swap": return 32000;
+      "swap_done": return 70000;
+      "swap_done_lock": return 240000;
       "registers": return 80000;
       "rotation": return 160000;
       "vt_reset": return 60000;
@@ -1957,6 +2264,8 @@ module grooming_switch_tb;
         "latency": run_latency();
         "same_bank": run_same_bank();
         "swap": run_swap();
+        "swap_done": run_swap_done();
+        "swap_done_lock": run_swap_done_lock();
         "refused": run_refused();
         "core_reset": run_core_reset();
         "apb_reset": run_apb_reset();
diff --git a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
index a095c61..3f46f9a 100644
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -264,7 +264,7 @@ module xcheck_tb;
     // read a few registers
     phase = "reads";
     apb_read(12'h000, rdata);
-    if (rdata[31:8] !== 24'h475301) fail($sformatf("ID reads %h", rdata));
+    if (rdata[31:8] !== 24'h475302) fail($sformatf("ID reads %h", rdata));
     apb_read(12'h008, rdata);
     if (rdata[3:2] !== 2'b11) fail("STATUS shows no lock or no valid egress after the idle phase");
     apb_read(12'h00C, rdata);
