============================
Sign-off of the closed layout
============================

The sixth whole sign-off run was ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit 0824e01, with ``build`` linked to an empty folder and
HOME set to an empty folder. It rebuilt the technology setup, synthesis and
the layout to GDS, ran the floorplan check, the four-state reset check and
the scan shift simulation on the routed netlist, and then the sign-off
command. It gave SIGNOFF PASS in 56 minutes, 50 of them in the sign-off
command. The clone lay outside the project's parent folder, so the lock check
had no locked files to compare and was not applicable; the release run
compares them. The final DEF was byte-identical to the one built in the
working tree from the scripts of commit c2b070a, and so was the routed
picture. The GDS files differ, which was not looked into further than the
DEF.

.. code-block:: text

   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        16 of 16 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 370 s
   PASS  electrical   19 of 19 items passed, 466 s
   PASS  slack        48 of 48 items passed, 472 s
   PASS  gatesim      24 of 24 items passed, 644 s
   PASS  clocks       16 of 16 items passed, 772 s
   PASS  routing      6 of 6 items passed, 790 s
   PASS  power        4 of 4 items passed, 866 s
   PASS  mutants      2 of 2 items passed, 876 s
   PASS  ir           2 of 2 items passed, 973 s
   PASS  rtl          6 of 6 items passed, 1174 s
   PASS  lvs          10 of 10 items passed, 1629 s
   PASS  drc          3 of 3 items passed, 2978 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grooming_switch: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The project's own checks printed ``FLOORPLAN CHECK PASS``, ``XCHECK PASS`` on
the RTL, the synthesized and the routed netlist, ``SCAN PASS`` for all eight
chains of the routed netlist, and the expected failures of the reset mutant
and of the broken chain. The layout's final timing report, on OpenROAD's
extraction at each corner, gave the same worst slacks as sign-off in the
functional mode (setup +2.115 ns at ss, hold +0.082 ns at ff, setup +4.362 ns
and hold +0.160 ns at tt). In shift mode at ss its setup slack was +9.144 ns;
sign-off's slack item gave +9.508 ns and its recorded figure
``setup_slack_shift_ss_100C_1v60_ns`` +9.147 ns. Which paths the item leaves
out was not traced.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth run (46e00d9)
     - This run (0824e01)
   * - setup slack, func, ss_100C_1v60 (ns)
     - +1.553
     - +2.117
   * - setup slack, shift, ss_100C_1v60 (ns)
     - +8.875
     - +9.508
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.062
     - +0.082
   * - hold slack, ss_100C_1v60 (ns)
     - +0.218
     - +0.383
   * - port skew, core_clk at ss (ns)
     - 0.399
     - 0.159
   * - cells, synthesized (sign-off's count)
     - 39,899
     - 38,212
   * - cells, final layout, taps and fill not counted (flow's count)
     - 67,252 placed
     - 44,959 placed, 47,493 final
   * - cell area (um2)
     - 658,836
     - 538,421
   * - routed wire length (m)
     - 4.08
     - 5.06
   * - global-route overflow against the derated capacity (tracks)
     - about 800
     - 0
   * - power at the workload (mW)
     - 133.56
     - 131.23
   * - static IR drop, VPWR and VGND
     - 0.054%, 0.054%
     - 0.054%, 0.053%
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - lines and branches covered
     - 99.0% and 97.4%
     - 99.1% and 97.4%

The wire is 24% longer. The placement density fell from 0.6 to 0.32 to clear
the overflow, which spreads the logic over the middle band, and the egress
output registers now stand beside their pins at the east edge (run record
Floorplan and placement). Power fell by 2.3 mW with about 20,000 fewer cells.

Open
====

The four mutants that survive are explained in the run record Mutant
survivors and the macro collision check. Timing and power through the SRAM
macros rest on their typical-only view and listed power (5 mW a macro, 50 mW
of the 131.23 mW, besides the 30.0 mW that the Liberty gives), so those
figures are estimates. DRC ran without the density rules, and no metal fill is
drawn.
