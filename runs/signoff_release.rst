===========================
Sign-off from a clean clone
===========================

The fifth whole sign-off run was ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit 46e00d9, with ``build`` linked to an empty folder and
HOME set to an empty folder. It rebuilt the technology setup, synthesis and
the layout to GDS, ran the floorplan check, the four-state reset check and
the scan shift simulation on the routed netlist, and then the sign-off
command. It gave SIGNOFF PASS in 78 minutes, 54 of them in the sign-off
command. The final DEF was byte-identical to the one built in the working
tree from the same scripts.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 379 s
   PASS  electrical   19 of 19 items passed, 386 s
   PASS  slack        48 of 48 items passed, 394 s
   PASS  coverage     3 of 3 items passed, 453 s
   PASS  gatesim      24 of 24 items passed, 549 s
   PASS  power        4 of 4 items passed, 759 s
   PASS  ir           2 of 2 items passed, 887 s
   PASS  mutants      2 of 2 items passed, 887 s
   PASS  rtl          6 of 6 items passed, 1167 s
   PASS  lvs          10 of 10 items passed, 1681 s
   PASS  drc          3 of 3 items passed, 3240 s
   SIGNOFF PASS grooming_switch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable because the run wrote its figures to
``runs/signoff.csv`` with ``--record``, since the RTL and the layout scripts
had changed. The project's own checks printed ``FLOORPLAN CHECK PASS``,
``XCHECK PASS`` on the RTL, the synthesized and the placed netlist, ``SCAN
PASS`` for all eight chains, and the expected failures of the reset mutant
and of the broken chain.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (aebee30)
     - This run (46e00d9)
   * - setup slack, func, ss_100C_1v60 (ns)
     - +1.459
     - +1.553
   * - setup slack, shift, ss_100C_1v60 (ns)
     - +9.458
     - +8.875
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.048
     - +0.062
   * - port skew (ns)
     - 0.269
     - 0.399
   * - cells, synthesized and placed
     - 39,664 and 67,214
     - 39,899 and 67,252
   * - power at the workload (mW)
     - 134.61
     - 133.56
   * - static IR drop
     - 0.054%
     - 0.054%
   * - testbench runs
     - 10
     - 12, holding 15 tests
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - lines and branches covered
     - 99.0% and 97.3%
     - 99.0% and 97.4%

Open
====

The four mutants that survive are the same four as in the third run, each
explained in the run record Sign-off pass: the port-0 read register of a ring
macro that also loads on writes, bit 1 of the slot in the check against 11
(equivalent), page-0 reads of the VT map while page 1 is live, and an STS map
write port clocked on the inverted clock. Timing and power through the SRAM
macros rest on their typical-only view and listed power, so those figures are
estimates. DRC ran without the density rules, and no metal fill is drawn.
