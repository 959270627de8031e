==============================================
Mutant survivors and the macro collision check
==============================================

The RTL change of commit c2b070a (the APB side ends an access in flight at a
core reset) moved the sign-off's draw of mutants. On a clean clone of c2b070a
the mutants check of the test command caught 25 of the 30 mutants drawn over
all modules, one short of its bar of 26, and 20 of 20 in control logic. The
five survivors, as the sign-off command names them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it does to the outputs
   * - 3
     - ``rtl/sram_256x32.sv``: ``capture0`` of the high half of bank 0 also
       loads on a write
     - None found. The byte read on a write cycle reaches ``fine0`` with its
       valid bit at 0, and the reorder buffers take a fine byte only when that
       bit is 1. Read from the RTL, not proved.
   * - 11
     - ``rtl/address_generator.sv``: bit 9 of the lookup word inverted in
       ``vt_entry[11:8] <= 4'd11``
     - None. A 4-bit value is above 11 exactly when its two upper bits are 1,
       so inverting bit 1 changes no result.
   * - 15
     - ``rtl/clock_gate.sv``: the clock of the gate of STS page 0, port 0,
       inverted
     - The entries of that page and port take a write half a cycle early. No
       run sees it: writes land only on the standby page while no check reads
       it, and a register read of the entry comes many cycles after the write.
   * - 16
     - ``rtl/vt_map.sv``: port 1 of VT page 0 reads on every lookup, also while
       page 1 is active
     - The extra reads reach no output. They can meet a register write to the
       same word of the standby page in the same cycle.
   * - 29
     - ``rtl/sts_map.sv``: ``check_slot`` set to 0 in every idle cycle
     - None. In the idle state no held entry is judged, and every check starts
       from slot 0.

Three of them (11 and 29 by the reasoning above, 3 as read from the RTL) change
no output, so no test can catch them. The sign-off's own proof did not decide
them within its time-out. A trial of the mutants check alone with the
configuration's time-out multiplier (``patience``) raised from 2 to 8 left the
same five survivors, so the configuration keeps 2.

Better test
===========

Mutant 16 changes what the VT macro of page 0 is asked to do: port 1 reads
words of the standby page while register writes land on them through port 0.
The macro defines no data for a port 1 read of the word that port 0 writes in
the same cycle. The macro model in ``tb/models`` now stops a run with an error
when the design asks for one. The check starts on the first edge on which the
model sees both ports deselected, as reset leaves them. A first version that
checked from time 0 stopped every run at 13 ns, on the pins before reset had
acted; that version was not committed. The scan shift simulation turns the
check off with ``+sram_collisions_allowed``, because shifting puts arbitrary
values on the macro pins (the scan guide says so).

Runs on the work tree of commit 9c1066b with the change uncommitted and the
local layout of that commit:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench`` (twelve runs)
     - 16 of 16 items passed
   * - ``signoff run signoff/grooming_switch.toml --only gatesim``
     - 24 of 24 items passed, synthesized and final netlists
   * - ``signoff run signoff/grooming_switch.toml --only mutants``
     - 26 of 30 caught (1 other proved equivalent), 20 of 20 in control
       logic. Mutant 16 is caught by ``vt_reset``: "port 1 reads word 30
       while port 0 writes it" at 371.23 us.
   * - ``make xcheck xcheck_mutant``
     - ``XCHECK PASS`` on the RTL, the synthesized and the placed netlist, and
       the expected failure of the reset mutant
   * - ``make scan_shift scan_shift_broken``
     - ``SCAN PASS`` for all eight chains, and the expected failure of chain 3

A run of the mutated bench of the trial with mutant 16 switched on also
stopped in ``rotation`` on a read of word 107 of page 0 while it was written;
with no mutant on, all twelve runs passed.

Still open
==========

Survivors 3, 11, 15 and 29 stay, within the bar of four. Mutant 15 is a real
difference in timing that no test of the access rules can reach. The
collision check covers only a read and a write of one word on the two ports
in one cycle. On a write cycle the model keeps the port 0 output at the last
word read, where the macro's output is not defined; mutant 3 would not show
through a model that changed it either, because that byte reaches no output.

Gated clock check
=================

Survivor 15 inverts the clock at the CLK pin of one
``sky130_fd_sc_hd__sdlclkp_1`` cell, that of the gate of STS page 0, port 0.
The gated clock then rises with the falling edge of core_clk, and the entries
of that page and port take a write half a cycle early. ``tb/gated_clock_check.sv``
is bound into every cell of that type and fails the run with ``$error`` when a
gated clock rises while the testbench's core_clk is low. It compares with
core_clk and not with the cell's own pin, because the mutant turns the pin and
the gated clock around together. It is bound into the cell and not into
``clock_gate``, because the sign-off simulates the mutants on the flattened
design, where the wrapper is gone.

The sign-off does not allow the design's testbench to reach inside the
design, and its design check counts a ``bind`` in a testbench file of
``design.json`` as doing so. The check therefore runs as a second bench, the
new ``[[extra_bench]]`` entry of ``signoff/grooming_switch.toml``, with
``swap``, ``registers`` and ``workload``. That bench counts for the coverage
and mutants checks but not at a release, where survivor 15 stays.

A copy of ``rtl/`` whose ``sts_map.sv`` gives the gate of page 0, port 0
``!clock`` was run with ``tb/run_bench.py --rtl`` and
``--add tb/gated_clock_check.sv``. ``swap`` fails at 50.784 us, on the first
write to that page and port::

   [50784000] %Error: gated_clock_check.sv:12: Assertion failed in
   grooming_switch_tb.dut.u_sts_map.g_page[0].g_port[0].u_gate.u_cell.u_rise_check:
   ... gated clock rose while core_clk was low

``registers`` fails the same way at 305.785 us, and ``apb_reset``, which
never writes that page and port, passes. In the simulator ``swap`` prints the
error four times and exits with status 1, but its last line is still
``BENCH PASS``, because ``$error`` does not stop a run there.

Runs on the work tree of commit f310453 with the change uncommitted:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tb/run_bench.py --add tb/gated_clock_check.sv`` (twelve runs)
     - 12 of 12 runs passed
   * - ``swap`` in the simulator, with the check
     - ``BENCH PASS``, no error
   * - ``signoff run signoff/grooming_switch.toml --only lock,design,bench``
     - lock 2 of 2, design 14 of 14 and bench 16 of 16 items passed
   * - ``signoff run signoff/grooming_switch.toml --only mutants``
     - 27 of 30 caught (1 other proved equivalent), 20 of 20 in control
       logic. Mutant 15 is caught by ``grooming_switch_tb.test=swap`` of
       the second bench, with the error above at 50.784 us. The design's own
       bench alone catches 26 of 30 (86.7%).
   * - ``signoff run signoff/grooming_switch.toml --only coverage``
     - 3 of 3 items passed, lines 99.1% and branches 97.4%, as by the
       design's own bench alone

Before and after, for the draw over all modules:

.. list-table::
   :header-rows: 1

   * - Mutants check
     - Caught
     - Survivors
   * - Commit 9c1066b, design's bench
     - 26 of 30
     - 3, 11, 15, 29
   * - Commit f310453 with the second bench
     - 27 of 30
     - 3, 11, 29

No other mutant changed its verdict, and mutant 16 is still caught by
``vt_reset``. The netlist simulations were not run again, because they run
only the design's own bench, which is unchanged.

Register clock gates
====================

The clock gates of commit 095f19f moved the draw again. The mutants check on
a work tree of that commit, with the testbench locked, caught 26 of the 30
mutants drawn over all modules (3 others proved equivalent) with the design's
own bench alone, at its bar, and 20 of 20 in control logic. The second bench
caught no more. An earlier version of the change, with one gate for the whole
source table, caught 28 of 30.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it does to the outputs
   * - 3
     - ``rtl/sram_256x32.sv``: ``capture0`` of the high half of bank 0 also
       loads on a write
     - None found, as before. With the read data behind a gate, it opens the
       gate on a write too.
   * - 5
     - ``rtl/clock_gate.sv``: the test enable of one source table gate stuck
       at 1
     - None. The gate then passes every clock edge, and the registers load
       every cycle the value that they hold, so only power changes.
   * - 12
     - ``rtl/address_generator.sv``: bit 9 of the lookup word inverted in
       ``vt_entry[11:8] <= 4'd11``
     - None, as mutant 11 before.
   * - 28
     - ``rtl/sts_map.sv``: ``check_slot`` set to 0 in every idle cycle
     - None, as mutant 29 before. The sign-off proof decided it as
       equivalent on the earlier version of the change and not within its
       time-out on this one.

The testbench is locked in this release, so no test was added. Mutant 5 is
of the kind that the design review found for every new enable (G2): an
enable stuck at 1 costs power and changes no output.

Survivors of release 1.3
========================

The mutants check of the release 1.3 run left four survivors of the draw over
all modules, with the testbench locked. With the testbench open again, each
got a test where a test can tell it apart from the design, and a proof where
none can. The draw depends on the RTL alone, which is unchanged, so the
numbers below are those of the release run.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Difference
     - Answer
   * - 3
     - ``rtl/sram_256x32.sv``: ``capture0`` of the high half of bank 0 also
       loads on a write, and opens its clock gate then
     - none at the outputs
     - proof on ``ring_bank`` (``make proof_capture``)
   * - 5
     - ``rtl/clock_gate.sv``: SCE of the source table gate of egress port 5
       in the STS map stuck at 1
     - none at the outputs, but a gated clock rises with its enable and
       scan_en low
     - the gated clock check of the second bench
   * - 12
     - ``rtl/address_generator.sv``: bit 1 of the source slot of half 0
       (``lookup_data[9]``) inverted in ``vt_entry[11:8] <= 4'd11``
     - none
     - proof on ``address_generator`` (``make proof_valid_slot``)
   * - 28
     - ``rtl/sts_map.sv``: ``check_slot`` set to 0 in every idle cycle
     - none at the outputs
     - proof on ``sts_map`` (``make proof_check_slot``)

The proofs, their models and the way to run them are described in Mutant
equivalence proofs, in ``tests/proofs``. The flow's equivalence checker compares a netlist
with the reference of synthesis and refused the RTL copies as its golden, so
the proofs use Yosys and SymbiYosys.

Mutant 5
--------

The mutant holds SCE of one ``sky130_fd_sc_hd__sdlclkp_1`` high, that of
``u_sts_map.g_source[5].u_gate``. The gate then passes every edge, and the
source table of egress port 5 reloads in every cycle the entries that it
already holds. The cell latches GATE or SCE while its clock is low, and its
gated clock rises with the clock only if the latch holds 1.

``tb/gated_clock_check.sv`` now keeps a latch of its own, open while the
testbench's core_clk is low, of the cell's GATE pin or the testbench's
scan_en. When the gated clock rises and that latch holds 0, the run fails.
The check reads scan_en and not the SCE pin, because the mutant changes the
pin itself, as it reads core_clk and not the CLK pin for the first check.
Both latches close on the rising edge, so the check compares the value that
the cell used.

A copy of ``rtl/`` whose ``sts_map.sv`` gives that gate
``.test_enable ((port == 5) ? 1'b1 : test_enable)`` was run with
``tb/run_bench.py --rtl`` and ``--add tb/gated_clock_check.sv``. ``swap``,
``registers`` and ``workload`` fail at the first rising edge of core_clk::

   [6000] %Error: gated_clock_check.sv:32: Assertion failed in
   grooming_switch_tb.dut.u_sts_map.g_source[5].u_gate.u_cell.u_gate_check:
   ... gated clock rose while its enable and scan_en were low

On the RTL as it is, all twelve runs pass with the check added, and ``swap``,
``registers`` and ``workload`` also pass from all ones
(``+verilator+rand+reset+1``, as the mutants check runs) and from a random
start (``+verilator+rand+reset+2``).

Mutant 3
--------

Each half of a ring bank captures the read data of port 0 in the cycle after
the macro takes the address. The mutant also captures on a write cycle, when
the macro gives no defined data on port 0 (the model keeps the last word
read). That word goes two ways:

* into ``fine0``, whose valid bit is then 0, because the bank's delay line
  carries ``port0_read && !write_enable``. The reorder buffers take a fine
  byte only with that bit set.
* into the coarse word, whose gate opens only in the cycle after a coarse
  read has been captured. Both the design and the mutant have loaded the read
  data by then.

So no output differs, whatever the macro gives on a write cycle. A stricter
model that gave X or a marker value on port 0 during a write would make no
run fail with this mutant, so the model is left as it is. The proof takes the
read data of every macro as a free value in every step, shared by the macro
and its copy, which covers any such value. It compares the macro pins, the
read data registers of the low half and of port 1, ``fine1``, the coarse
valid, slot and word, ``fine0`` with its valid bit and tag, and its byte while
the valid bit is set. scan_en is held at 0, because with it high every gate
opens and the coarse word would load the stale word, which the netlist never
does: there the scan flops shift instead.

Mutant 12
---------

``x <= 11`` is false for a 4-bit ``x`` exactly from 12 to 15, where bits 3
and 2 are both 1, so inverting bit 1 changes no result. The proof pairs every
register and output of ``address_generator`` with its copy by name and proves
each next value equal, 187 points in all, among them ``decoded_valid`` over
every value of the field.

Mutant 28
---------

``check_slot`` is read only to form ``held_slot``, ``held_last`` and the three
entries read for the check, and all of them count only while ``held_valid``
is 1. ``held_valid`` follows ``reading`` by a cycle, and ``reading`` is 0 in
every idle cycle, so ``held_valid`` is 0 there and in the first cycle of a
check. A check starts from the idle state with ``check_slot`` at 0 in both,
set by the request in the design and in every idle cycle in the mutant. The
invariant of the proof says so:

.. list-table::
   :header-rows: 1

   * - Invariant
     - Holds because
   * - both copies hold the same pages, inverse tables, ``swap_state``,
       ``check_port``, ``reading``, ``held_valid`` and ``held_port``
     - the mutation writes ``check_slot`` alone
   * - ``check_slot`` equal outside the idle state
     - both copies start a check from 0 and step it alike
   * - ``held_slot``, ``held_last``, ``checked``, ``checked_first`` and
       ``checked_head`` equal while ``held_valid`` is 1
     - ``held_valid`` is 1 only after a cycle of ``reading``, in which the
       check is running
   * - ``reading`` or ``held_valid`` only while checking, and ``swap_state``
       never 3
     - the state machine sets them on entering the check and clears them on
       leaving it

Runs
----

In a work tree of the commits named:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``tb/run_bench.py --add tb/gated_clock_check.sv`` (twelve runs)
     - 1c401d3 with the check of 5d8e8ee
     - 12 of 12 runs passed, build 224 s
   * - the same with the SCE copy, ``swap``, ``registers``, ``workload``
     - 1c401d3 with the check of 5d8e8ee
     - 0 of 3 passed, each on the error above at the first edge
   * - ``signoff run signoff/grooming_switch.toml --only mutants``
     - 5d8e8ee
     - 27 of 30 caught (3 others proved equivalent), 20 of 20 in control
       logic, 519 s; 86.7% by the design's own bench alone
   * - ``signoff run signoff/grooming_switch.toml --only lock,design,bench``
     - 5d8e8ee
     - lock not applicable (no lock to compare with from this work tree),
       design 14 of 14 and bench 16 of 16 items passed, 250 s
   * - ``signoff run signoff/grooming_switch.toml --only coverage``
     - 3395a6b
     - 3 of 3 items passed, lines 99.1% and branches 97.3%, as by the
       design's own bench alone, 287 s
   * - ``make proofs``
     - 4e46eb7
     - ``proof_capture`` PASS in 1 s, ``proof_check_slot`` PASS in 746 s
       (induction closed over four steps), ``proof_valid_slot`` proved in
       under 1 s
   * - ``make proofs_broken``
     - 4e46eb7
     - each failed as expected: the coarse word at step 7; the invariant on
       ``reading`` at step 1 and, over the outputs alone, ``check_result``
       and ``swap_pending`` at step 5 (152 s and 192 s); ``decoded_valid[0]``
       unproved

Both make targets together took 1,100 s. The lines of ``mutants.csv`` of
the mutants check for the four mutants::

   3,all,survived,,"rtl/sram_256x32.sv:54: u_ring_buffer.g_bank[0].u_bank.u_hi.write0_n stuck at 1 in '!select0_n && write0_n', ..."
   5,all,caught,grooming_switch_tb.test=workload,rtl/clock_gate.sv:9: ... test_enable stuck at 1 at pin SCE of u_sts_map.g_source[5].u_gate.u_cell
   12,all,survived,,"rtl/address_generator.sv:183: u_address_generator.lookup_data[9] inverted in 'vt_entry[11:8] <= 4'd11', ..."
   28,all,survived,,"rtl/sts_map.sv:274: u_config_bridge.swap_request stuck at 1 as the condition of 'if (swap_request) begin', ..."

Mutant 5 is caught by ``workload`` of the second bench, with the error above
at the first edge. No other mutant changed its verdict.

.. list-table::
   :header-rows: 1

   * - Mutants check
     - Caught
     - Survivors
     - Survivors proved on their modules
   * - Release 1.3, testbench locked
     - 26 of 30
     - 3, 5, 12, 28
     - none
   * - Commit 5d8e8ee, extended gated clock check
     - 27 of 30
     - 3, 12, 28
     - 3, 12, 28

Still open
----------

* The sign-off still lists 3, 12 and 28 as survivors, because its own proof
  of the whole design does not decide them within its time-out. The project's
  proofs do not change its verdicts.
* At a release only the design's own bench counts, which catches 26 of 30,
  exactly the bar. Mutant 5 is caught by the second bench alone.
* The proofs are made on one module each. That the module's outputs are
  enough rests on a reading of the RTL: for mutant 3 that the reorder buffers
  read a fine byte only with its valid bit set; for 12 and 28 every output of
  the module is compared.
* The proofs rest on their models: the clock gate cell written from its
  Liberty state table, the macro reduced to free read data, scan_en held at
  0 in the ring bank proof, and the RTL's concurrent assertions left out.
* The proofs run outside CI and the sign-off. The STS map proof takes about
  12 minutes, most of it in one induction step.
* The netlist simulations were not run again, because they run the design's
  own bench alone, which is unchanged.

Release 1.4
===========

The RTL of release 1.4 is the patched copy of the metal-only change, whose
bridge and address generator differ from release 1.3. The mutants check of
its sign-off run (clean clone of df02660, configuration
``signoff/grooming_switch_eco.toml``) drew the same 30 mutants over all
modules with the same verdicts: 27 of 30 caught (3 others proved equivalent),
26 of 30 by the design's own bench, mutant 5 by the second bench, and 3, 12
and 28 surviving, each on the line that the table above names, with 20 of 20
in control logic. Of the modules that ``tests/proofs`` proves, only the
address generator is in the patch. Its proof of mutant 12 was run by hand on
the patched copy (``tests/proofs/mutate.py valid_slot_bit1 --rtl
build/eco/source/rtl`` and the rule's Yosys script): it passed, and the same
run with bit 2 inverted failed on ``decoded_valid``. The proofs of mutants 3
and 28 read ``ring_bank`` and ``sts_map``, which the patch leaves as they
are.
