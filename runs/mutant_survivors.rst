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
