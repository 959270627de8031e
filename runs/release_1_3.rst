===========
Release 1.3
===========

Release 1.3 recovers power and area on the function, outline, pins, macros,
spare cells and limits of release 1.2, with the testbench locked. The
registers that keep their value most cycles sit behind clock gates, and setup
is repaired on the failing paths alone (run record Power and area recovery).
It is made as the earlier releases were: a whole sign-off from a clean clone,
a comparison of every figure of the README with that run's report and logs,
and ``signoff run signoff/grooming_switch.toml --release`` in the same clone.
The clone lies in the project's parent folder, so the lock check compares the
project's copies with the locked files, the testbench included, and
``build`` is linked to an empty folder.

Sign-off run, commit 041eb0b
============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 041eb0b, with
HOME unset, rebuilt the technology setup, synthesis and the layout to GDS,
ran the project's floorplan, tree, four-state and scan checks on the routed
netlist, and ended in SIGNOFF FAIL: 28 checks passed, and lvs could not run,
because Magic stopped on a segmentation fault a few seconds after it started
(``magic exited with -11``). Run by hand on the same GDS, Magic crashed the
same way with HOME unset and ran with HOME set to an empty folder. The same
command was then run again in the same clone with HOME set to an empty
folder. The layout stages found their inputs unchanged and were not redone,
and the sign-off gave SIGNOFF PASS in 68 minutes, 29 checks passed with lock
(drc took 67 minutes beside a CI run). The record check wrote
``runs/signoff.csv``, and was not compared, as it is with the flag. The final
DEF (SHA-256 6a36369b...) is byte-identical to that of the work tree whose
partial sign-off, strap-end analysis and views the records and the
integration notes give.

.. code-block:: text

   FLOORPLAN CHECK PASS
   TREE CHECK PASS
   XCHECK PASS: 1468674 output bits sampled from core cycle 0 after reset, none unknown
   SCAN PASS: 8 chains in 3 passes, each pattern seen at scan_out after exactly its chain length
   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1235 s
   PASS  lvs          10 of 10 items passed, 2234 s
   PASS  drc          3 of 3 items passed, 4004 s
   SIGNOFF PASS grooming_switch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure of the README's targets table, open list and decisions was
compared with the report and the logs of this run:

.. list-table::
   :header-rows: 1

   * - README
     - Report or log of this run
   * - setup +1.259 ns (func, ss), +10.286 ns (shift, ss); hold +0.076,
       +0.156, +0.352 ns (ff, tt, ss)
     - slack: 1.258509, 10.286, 0.075827, 0.15622, 0.35203 ns
   * - recovery +4.927 ns at ss in func; removal +0.299 ns in func and
       +0.156 ns in shift at ff
     - slack items: 4.9266, 0.29933, 0.15609 ns
   * - port skew 0.279 ns in func at ss; crossings bounded to 12.86 ns
     - clocks: 0.2787 ns; ``max_delays_ns`` 12.86
   * - core_clk insertion 3.217 ns at ss, 9 stages, 128 ps of slew at tt;
       skew 0.708 ns
     - ``clock_latency_ns`` 3.21727; tree check "stages at the clock pins
       9: 8287"; clocks: 127.82 ps; ``clock_skew_ns`` 0.70804
   * - 8 and 8 bytes a clock, latency 432 four times, 0 bytes lost
     - bench figures 8, 8, 432, 432, 432, 432, 0
   * - 38,205 synthesized, 45,391 placed, 47,403 final
     - ``synth_cells`` 38205; placed DEF 45,391 cells besides 42,756 taps
       and 10 macros; ``placed_cells`` 47403
   * - die 5,626,510 um2, 2,901.22 x 1,939.36 um
     - ``die_area_um2`` 5626510.02, ``die_width_um`` 2901.22,
       ``die_height_um`` 1939.36
   * - utilization 45.40% of the frozen outline, 47.41% as placed; cell area
       533,188 um2
     - floorplan check; ``cell_area_um2`` 533187.62
   * - 0 tracks of overflow
     - routing stage: "Global routes: 0 tracks of overflow on 0 gcell edges"
   * - drop 0.051% and 0.050% with every strap fed
     - ir: 0.0505% on VPWR, 0.049667% on VGND
   * - 121.58 mW, macros 79.98 mW; outside the macros 41.61 mW, of which
       clock network 11.44, registers 12.41, combinational cells 17.75
     - ``power_mw`` 121.582, ``macro_power_mw`` 79.977,
       ``clock_power_mw`` 11.443, ``sequential_power_mw`` 12.414,
       ``combinational_power_mw`` 17.747
   * - routed wire 5.02 m
     - ``wire_length_um`` 5024380.6
   * - macro input slew at most 0.375 ns at ss
     - electrical: 0.3745 ns at ``addr0[5]`` of the bank 3 low SRAM
   * - 0 DRC markers, LVS clean
     - drc 3 of 3, ``drc_violations`` 0; lvs 10 of 10
   * - mutants 26 of 30 and 20 of 20, survivors 3, 5, 12 and 28; 99.1% and
       97.3%
     - mutants and coverage items: 86.7%, 100%; 99.06% and 97.34%

The strap-end drop and grid current (0.535% and 0.464%, worst via4 at 70%)
and the insertion delay and port skew of the integration notes at each
corner come from ``make ir_strap_ends`` and ``make views`` in the work tree
with the same DEF. The views check printed ``VIEWS CHECK PASS`` there.

Release run, commit 14d6bf5
===========================

Commit 14d6bf5 carries the README, the records, the integration notes, the
routed picture and ``runs/signoff.csv`` of the run above, and changes no
design input: the commits since 041eb0b touch documents and
``runs/signoff.csv`` only. The clone of the sign-off run was brought to
14d6bf5, and with ``signoff/pending`` empty and HOME set to an empty folder,
``signoff run signoff/grooming_switch.toml --release`` gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 897 s
   PASS  lvs          10 of 10 items passed, 1857 s
   PASS  drc          3 of 3 items passed, 3373 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS grooming_switch: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 57 minutes and compared the 24 recorded figures with
``runs/signoff.csv``, which it found equal. ``make views`` in the same clone
then built every hand-off view from the same routed database and printed
``VIEWS CHECK PASS``; its clock arrival reports equal those of the work tree
that the integration notes give. The tag ``v1.3`` stands beside 14d6bf5 in
the repository where the release was made; a clone carries no tags, so the
release is named by its commit.

``.ci/run`` on a clean clone of 14d6bf5, with HOME unset, passed in
21.2 minutes.
