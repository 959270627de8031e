===========
Release 1.2
===========

Release 1.2 carries the clock trees, reset trees and scan enable trees built
by script, and 34 groups of spare cells (run record Clock and reset
distribution), on the frozen RTL and outline of release 1.1. It is made as the
earlier releases were: a whole sign-off from a clean clone, a comparison of
every figure of the README with that run's report and logs, and ``signoff run
signoff/grooming_switch.toml --release`` in the same clone. The clone lies in
the project's parent folder, so the lock check compares the project's copies
with the locked files. ``build`` is linked to an empty folder and HOME set to
an empty folder.

Sign-off run, commit 71c0cf5
============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 71c0cf5 rebuilt
the technology setup, synthesis and the layout to GDS, ran the project's
floorplan, tree, four-state and scan checks on the routed netlist, and gave
SIGNOFF PASS in 52 minutes, 29 checks passed with lock. The record check
wrote ``runs/signoff.csv`` and was not compared, as it is with the flag. The
final DEF (SHA-256 1ac1f8fe...) is byte-identical to that of the work tree
whose sign-off partial runs, strap-end analysis and views the records and
the integration notes give.

.. code-block:: text

   FLOORPLAN CHECK PASS
   TREE CHECK PASS
   XCHECK PASS: 1468674 output bits sampled from core cycle 0 after reset, none unknown
   SCAN PASS: 8 chains in 3 passes, each pattern seen at scan_out after exactly its chain length
   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       16 of 16 items passed, 652 s
   PASS  mutants      2 of 2 items passed, 889 s
   PASS  lvs          10 of 10 items passed, 1474 s
   PASS  drc          3 of 3 items passed, 2707 s
   SIGNOFF PASS grooming_switch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure of the README's targets table, open list and decisions was
compared with the report and the logs of this run:

.. list-table::
   :header-rows: 1

   * - README
     - Report or log of this run
   * - setup +1.492 ns (func, ss), +9.811 ns (shift, ss); hold +0.096,
       +0.192, +0.357 ns (ff, tt, ss)
     - slack: 1.491966, 9.811242, 0.095718, 0.191706, 0.356547 ns
   * - recovery +5.358 ns at ss in func; removal +0.397 ns in func and
       +0.127 ns in shift at ff
     - timing reports: 5.357556, 0.396845, 0.127311 ns
   * - port skew 0.344 ns in func at ss; crossings bounded to 12.86 ns
     - clocks: 0.34407 ns; ``max_delays_ns`` 12.86
   * - core_clk insertion 3.144 ns at ss, 9 stages, 109 ps of slew at tt
     - ``clock_latency_ns`` 3.14407; tree check "stages at the clock pins
       9: 8286"; clocks: 108.75 ps
   * - 8 and 8 bytes a clock, latency 432 four times, 0 bytes lost
     - bench figures 8, 8, 432, 432, 432, 432, 0
   * - 38,212 synthesized, 45,594 placed, 47,956 final
     - ``synth_cells`` 38212; placed DEF 45,594 cells besides 42,756 taps
       and 10 macros; ``placed_cells`` 47956
   * - die 5,626,510 um2, 2,901.22 x 1,939.36 um
     - ``die_area_um2`` 5626510.02, ``die_width_um`` 2901.22,
       ``die_height_um`` 1939.36
   * - utilization 45.52% at freeze, 47.55% as placed; cell area 545,224 um2
     - floorplan check; ``cell_area_um2`` 545224.16
   * - 0 tracks of overflow
     - routing stage: "Global routes: 0 tracks of overflow on 0 gcell edges"
   * - drop 0.051% and 0.050% with every strap fed
     - ir: 0.0505% on VPWR, 0.049667% on VGND
   * - 131.75 mW, macros 80.0 mW, clock nets 14.9 mW
     - ``power_mw`` 131.745, ``macro_power_mw`` 79.971,
       ``clock_power_mw`` 14.905
   * - 0 DRC markers, LVS clean
     - drc 3 of 3, ``drc_violations`` 0; lvs 10 of 10
   * - mutants 27 of 30 and 20 of 20, 26 of 30 by the design's bench alone;
       99.1% and 97.4%
     - mutants and coverage items: 90%, 100%, 86.7% by the design's own
       bench; 99.055%, 97.378%
   * - worst macro-pin slew 0.371 ns at ss
     - electrical: 0.3713 ns
   * - 7 chains of 1,167 or 1,168 flip-flops, 138 on apb_clk
     - ``chains.txt``: six of 1,167, one of 1,168, one of 138
   * - wire 5.04 m
     - ``wire_length_um`` 5038959.27

The strap-end figures (0.549%, 0.479%, worst via4 at 71%) and the views'
insertion delays come from ``make ir_strap_ends`` and ``make views`` in the
work tree on the same final DEF; neither was repeated in this clone before
the comparison.

Release run
===========

The clone was then brought to commit 6f90a38, which adds the README, the
integration notes, the records and ``runs/signoff.csv`` of the run above to
71c0cf5 and changes no design input. ``signoff run
signoff/grooming_switch.toml --release --out build/signoff/release_1_2`` in
that clone, with ``signoff/pending`` empty, gave SIGNOFF PASS in 52 minutes
(3,103 s; CI ran on the machine at the same time), and its report marks the
run as a release:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 210 s
   PASS  coverage     3 of 3 items passed, 430 s
   PASS  mutants      2 of 2 items passed, 848 s
   PASS  lvs          10 of 10 items passed, 1663 s
   PASS  drc          3 of 3 items passed, 3091 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS grooming_switch: 30 passed; not applicable: frozen, rebuilt, levels, faults

It read the same final DEF and gave every figure of the run above. At a
release only the design's own bench counts for mutants and coverage, so
mutant 15 survives there (26 of 30 caught, at least 85% needed) and the
second bench does not count.

``make views`` in the same clone built every hand-off view and printed
``VIEWS CHECK PASS`` in 4 minutes, with the insertion delays and port skews
of the integration notes. ``.ci/run`` on a clean clone of 6f90a38, with HOME
unset, passed in 22.0 minutes during the release run.
