===========
Release 1.6
===========

Release 1.6 mends two faults of the function of release 1.5 and lays the
block out anew from the mended RTL. ID stays 0x47530208 at VT_CAPACITY 8.
The outline, the macros, the spare cells and the edge of every pin are
those of release 1.5. The same release takes the size bar of 55,500
synthesized cells (Grooming Switch Specification, section Size estimate) and
corrects the Grooming Switch Interface Specification in the places given in
section Interface specification below.

Multiframe marker at q = 0 without its row marker
=================================================

The interface specification (section Frame markers, Lock, realignment and
flywheel) calls a port 0 marker misplaced when ``ing_row[0]`` is high away
from c = 0, s = 0 or ``ing_mfr[0]`` is high away from q = 0, and a marker
missing where it is expected is bridged by the flywheel. A multiframe marker
at q = 0 whose row marker is missing is a missing row marker. The time base
counted every multiframe marker that came without its row marker as
misplaced, wherever the position was::

    assign misplaced = locked && (lock_now ? (position != '0) : ((row_marker && !at_row_start) || mfr_marker));

so a row marker missing at q = 0 returned the time base to SEARCH, set
REALIGNED and cleared LOCKED, and every egress output was 0 until 432 cycles
after the next multiframe marker, a whole multiframe on all eight ports. The
term is now ``(mfr_marker && !at_origin)`` (commit f39c9cd), and no other
marker term had the same form: the port check compares each marker with
its expected value, and the lock needs both markers.

The test ``origin_row`` swaps in the map of the ``traffic`` case, waits for
egress to be valid and then drops the port 0 row marker once at q = 0,
leaving the multiframe marker. The testbench's own time base already took
the case as a missing marker, so it judges every egress byte and marker as
usual. The test reads STATUS 20 cycles after the drop (LOCKED and
EGRESS_VALID set, MISALIGNED 0x01 alone, REALIGNED clear), clears
MISALIGNED[0], reads STATUS every 4,000 cycles and runs until 432 cycles
after the next multiframe marker plus 200.

.. list-table::
   :header-rows: 1

   * - Run of ``origin_row``
     - RTL before the mend
     - Mended RTL
   * - egress bytes judged
     - 629,976
     - 629,976
   * - faults, verdict
     - 276,246, BENCH FAIL
     - 0, BENCH PASS
   * - egress cycles judged after the drop
     - 40,276
     - 40,276

The first faults on the RTL before the mend were in cycle 41,293, at egress
position q 38451 (frame 3, row 8, column 54, slot 3): ``egress markers at q
38451: expected row 0 spe 1 mfr 0, seen row 00 spe 00 mfr 00``, followed by
the zero bytes of every port. Both runs are ``python3 tb/run_bench.py --run
+test=origin_row`` at VT_CAPACITY 8, the first with ``--rtl`` naming a copy
of the RTL of commit fa0ab25.

Core reset under an answer
==========================

The interface specification (section Resets, Core reset) answers an access
in flight as usual when the APB side sees its acknowledge before the core
shows itself not ready, so a refused access ends with PSLVERR whichever row
applies, and a read that ends OKAY carries its data. The configuration
bridge cleared ``answer_rdata`` and ``answer_error`` in the core reset
together with ``acknowledge``. The APB side, waiting for the acknowledge,
still saw it high through its two-flop synchronizer for up to two apb_clk
edges after the reset had cleared it, and then loaded ``prdata`` and its
error from the cleared registers: a refused access ended OKAY, and an ID
read returned 0. The answer registers now have no reset and load only in
the cycle in which the acknowledge rises, in a block of their own; the
handshake state keeps its reset (commit f39c9cd). The same fault made the
qualified crossing of the answer registers in the sign-off configuration
and the comment on the core_clk to apb_clk bound in the constraints untrue
under a core reset, since a reset changed the registers at any time against
apb_clk. Both now say that the registers have no reset and change only on a
core_clk edge.

The test ``core_reset_answers`` resets the core under an unmapped read
(0x33C), an ID read, a write to ID and a write to the active STS page, in
turn, 0.5 to 315.5 ns after the setup phase ended in steps of 5 ns (a
quarter apb_clk cycle), 64 steps a kind, with the setup phase at one of
three phases of core_clk and the reset held for 1 to 4 core_clk cycles. An
access answered before the reset must get its usual answer, one in flight
must follow the rows of the reset rules, the three refused kinds must end
with PSLVERR in every case, a refused read must return 0 and an ID read
that ends OKAY must return 0x47530208.

.. list-table::
   :header-rows: 1

   * - Run of ``core_reset_answers``, per kind: answered before the reset,
       in flight OKAY, in flight PSLVERR
     - RTL before the mend
     - Mended RTL
   * - unmapped read
     - 17, 8, 39
     - 17, 0, 47
   * - ID read
     - 18, 28, 18
     - 18, 28, 18
   * - write to ID
     - 17, 9, 38
     - 17, 0, 47
   * - write to the active page
     - 17, 7, 40
     - 17, 0, 47
   * - wrong answers, verdict
     - 31, BENCH FAIL
     - 0, BENCH PASS

On the RTL before the mend 24 refused accesses ended OKAY. The 16 of them
among the 20 faults that the testbench prints ended on apb_clk edge 4 after
the assertion, with resets 80.5 to 110.5 ns after the setup phase. 7 of the
28 ID reads that ended OKAY returned 0
(``ID read, core reset 85.5 ns after the setup phase for 3 cycles, phase 1.5
ns: read 00000000, expected 47530208``). The figures are the printed counts
of the two runs named in the section above.

The run record Core reset race gains a note: its sweep reset the core only
under writes that were legal before the reset, which end OKAY either way, so
it could not show this fault.

Bench, mutants and coverage
===========================

The two tests join the runs ``core_reset,core_reset_race`` and
``markers,silent_port``, so the sign-off still has twelve runs. On the
mended RTL ``python3 tb/run_bench.py`` passed 12 of 12 runs in 5.0 s of
simulation, ``make bench`` passed lock, design and bench, and the sign-off
run below found mutants 28 of 30 (27 of 30 by the design's own bench,
survivors 3 and 12 with 5 caught by the gated clock bench), lines 99.1% and
branches 97.4%. The uncovered lines and branches are the carry and
saturation of the missed count and the decode's wait on that carry in
``config_bridge``, and one branch each in ``reorder_buffer``,
``reset_synchronizer`` (scan_mode) and ``sts_map`` (a default state).

Interface specification
=======================

Commit aa6c93a corrects the page swap boundary (r = 0, c = 0 and s = 0 of
any egress frame, not q = 0), gives the lead that a passing check needs (33
cycles before the boundary's first byte is on ``egr_data``) and the case of
a waiting swap at a misplacement, ends the transfer first seen in its access
phase after an APB reset on edge B3, gives edge C3 as the first ingress
sample after a core reset, gives CHECK_RESULT and CHECK_ENTRY as 0 while a
check runs, and gives the cycles of the STATUS bits after a pin event. The
figures were read off the RTL and then run in a probe bench that is not
kept, on the mended RTL at VT_CAPACITY 8, which printed:

.. code-block:: text

   PROBE ingress: first row marker taken on edge C3
   PROBE LOCKED reads 1 from cycle n+2
   PROBE EGRESS_VALID reads 1 from cycle n+431
   PROBE first egress byte (row and mfr) in cycle n+432
   PROBE MISALIGNED[3] reads 1 from cycle m+3
   PROBE LOCKED reads 0 from cycle k+2 after a misplaced row marker
   PROBE REALIGNED reads 1 from cycle k+3
   PROBE swap: check ends on edge n+398, live page flips on edge n+399
   PROBE swap: check ends on edge n+399, live page flips on edge n+400
   PROBE swap: check ends on edge n+400, live page flips on edge n+10120
   PROBE waiting swap (armed on edge n+1097), misplaced marker in cycle k = n+2009: live page flips on edge k+2, locked 0
   PROBE waiting swap (armed on edge n+1097), misplaced marker with relock in cycle k = n+2009: live page flips on edge k+2, locked 1
   PROBE APB: transfer in its access phase at the release ends on edge B3, PSLVERR 1

The probe read the status word, the swap state and the live page inside the
design, and started each page check by forcing the swap request for one
cycle; checks that ended from n+347 to n+398 were all taken on the next
edge and those from n+400 to n+427 all on n+10120. No test of the
testbench checks these cycles.

Layout
======

A new layout
------------

The change is made as a new layout of all layers. The answer registers
change from flip-flops with a reset to flip-flops without one, which the
metal-only flow of ``eco/`` cannot express (it rebuilds next-state logic
from spare cells and compares next states), and a new layout keeps ``make
signoff`` one command from the committed RTL. The cost is that the layout
differs from release 1.5 everywhere, pins included (section Pins).

First run
---------

The first run on the mended RTL (work tree of commit aa6c93a with the flow
of release 1.5) stopped in the repairs on the extracted routes. The scan
enable root, a ``buf_16`` at the die's centre driving six level-2 ``buf_16``
spread over the die, had 4,545 um of routed wire (3,908 um in release 1.5)
and gave 1.65 ns of slew at ss at ``scan_en_level2_409/A`` against 1.5 ns;
the edit sizes a tree cell over the limit one step up, and the root had no
larger size, so the script stopped on a dictionary error. Release 1.5's
root had passed on a margin that the new placement took away.

The tree builder now adds a level under the root when more than two
buffers would hang on it, sized from the groups actually built, so each
root drives one ``buf_16`` at the centre of each half of its tree
(``RESET_TREE_ROOT_LOADS``, commit b6bc4d2). The core reset and scan enable
trees gain a level 3 of two cells, scan_mode a level 1 of two, and the APB
reset tree, whose root drives two leaves, is unchanged. On the routed
layout the scan enable root's net is 1,686 um and the longest upper net of
the trees, a scan enable level-3 net, 2,289 um. The run then reached GDS
with one scan enable leaf made ``buf_12`` in the routed edit, no misses in
the final report, setup +1.612 ns at ss and hold +0.054 ns at ff.

Pins
----

212 of the 281 pins stand at other places along their edges than in
release 1.5 (comparing the final DEFs of the two layouts, release 1.5's
rebuilt from commit fa0ab25 with the SHA-256 ``2e6575fa...`` that its record
gives). Every pin keeps its edge and layer, and the outline is the same.

Sign-off run
============

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
b6bc4d2 in the project's parent folder, with ``build`` linked to an empty
folder and HOME set to an empty folder. The layout, the floorplan check,
the tree check and its 9 mutants, the four-state checks (RTL, synthesized,
placed and routed netlists, and the mutant that must fail) and the scan
shift simulation of the routed netlist (8 chains in 3 passes, and the
broken netlist failing on chain 3 alone) passed, and the sign-off gave
SIGNOFF PASS with 29 checks passed in 33 minutes. The final DEF has the
SHA-256 ``a1627fbd8fe7...``, the same as that of the work tree's build.

.. code-block:: text

   PASS  size         2 of 2 items passed, 9 s
   PASS  slack        48 of 48 items passed, 404 s
   PASS  clocks       16 of 16 items passed, 646 s
   PASS  mutants      2 of 2 items passed, 812 s
   PASS  lvs          10 of 10 items passed, 1040 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grooming_switch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The size check counted 38,250 cells (buffers and ties aside) against the
bar of 55,500; synthesis gave 38,489 cells.

Release run, commit 310cf98
===========================

The same clone, brought to 310cf98, whose commits after b6bc4d2 change
documents and ``runs/signoff.csv``, ran ``signoff run
signoff/grooming_switch.toml --release`` with ``signoff/pending`` empty:
SIGNOFF PASS, 30 checks passed with lock and record (24 of 24 figures as
recorded), in 28 minutes, on the same final DEF. Every figure equals that of
the sign-off run but the mutants figure and the bench's CPU time. At a
release the mutants check counts the design's own bench alone, and its draw
kept mutant 28 (``swap_request`` stuck at 1 in the logic of
``check_slot``), which the sign-off run had set aside by its rule: 26 of 30
(86.7%, at least 85), survivors 3, 5, 12 and 28. ``make proofs`` on the RTL
of this release proved mutants 3, 12 and 28 change no output of their
modules, and ``make proofs_broken`` saw each proof fail on its broken copy.
``make views`` in the same clone printed ``VIEWS CHECK PASS``, with core_clk
at 3.241 ns mean and 0.196 ns of port skew at ss
(``build/views/clock_arrival_func.rpt``).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 664 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS grooming_switch: 30 passed; not applicable: frozen, rebuilt, levels, faults

Before and after
================

Release 1.5 is its sign-off run (run record Release 1.5), release 1.6 the
run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - setup, func, ss (ns)
     - +1.481
     - +1.612
   * - setup, shift, ss (ns)
     - +9.636
     - +9.711
   * - hold, ff (ns)
     - +0.055
     - +0.054
   * - recovery, func, ss (ns)
     - +6.422
     - +6.190
   * - removal, shift, ff (ns)
     - +0.095
     - +0.146
   * - core_clk skew over all registers, ss (ns)
     - 0.707
     - 0.668
   * - core_clk mean insertion, ss (ns)
     - 3.214
     - 3.242
   * - core_clk port skew, func, ss (ns)
     - 0.259
     - 0.197
   * - apb_clk port skew, func, ss (ns)
     - 0.194
     - 0.193
   * - clock slew, tt (ps)
     - 149.7
     - 142.3
   * - cells after synthesis
     - 38,380
     - 38,489
   * - cells after placement
     - 45,107
     - 45,408
   * - cells in the final layout
     - 46,734
     - 47,036
   * - cell area as routed (um2)
     - 524,721
     - 525,314
   * - wire length (m)
     - 5.016
     - 5.080
   * - power at the workload (mW)
     - 120.04
     - 120.73
   * - outside the macros: clock, registers, combinational (mW)
     - 9.98, 12.46, 17.63
     - 10.54, 12.46, 17.76
   * - static IR drop, every strap fed (%)
     - 0.051
     - 0.051

Cells and area count no taps, fill or macros, and the spare cells are
included. The placement counts come from ``3_place.def`` of each layout.

Grid fed at the strap ends
==========================

``make ir_strap_ends`` on the layout of this run (the work tree's build,
whose final DEF is the same): 0.530% on VPWR and 0.460% on VGND at
120.73 mW, and the worst via4, on VGND at the west strap ends
(27.07, 1664.64 um), carries 5.161 mA of its 7.470 mA limit (69%);
``GRID CURRENT PASS``.

What was not done
=================

* ``origin_row`` and ``core_reset_answers`` ran at VT_CAPACITY 8 only; the
  rebank runs at 12 and 16 take the latency and same-bank tests alone.
* The reset race is simulated, where no synchronizer goes metastable.
* The skew target of 0.5 ns, the insertion target of 3.144 ns and the cell
  area target of 518,000 um2 of release 1.5 stay missed.
* No metal-only change was tried.
