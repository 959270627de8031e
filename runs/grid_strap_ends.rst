==========================
Grid fed at the strap ends
==========================

Sign-off's ir check feeds each supply over its block pins, which are the 35
met5 straps of each rail along their whole length. sky130 has no metal above
met5, so the chip can join those straps only at their ends: at the west edge
for all of them and at the east edge for those below the notch. That case had
not been analyzed.

``make ir_strap_ends`` writes a configuration that includes the sign-off
configuration and gives ``power.sources`` one point on each strap end that
reaches the west or east edge, half a strap width inside the end (58 points
on VPWR, 59 on VGND). It runs the sign-off command's power and ir checks with
it, and then ``scripts/grid_current.py``, which compares the current of every
segment and via of the drop analysis with the technology LEF's
``DCCURRENTDENSITY AVERAGE`` (Tj of 90 C). Wire widths come from the DEF's
supply wires and the SRAM LEF's ring bars, cut counts from the DEF's via
definitions.

Release 1.0 layout
==================

On the layout of release 1.0 (commit 1338e1b, final DEF SHA-256 845ea968...,
scripts of commit 4b32263) the strap-end drop stayed well inside the limit,
but the current check failed on one via:

.. code-block:: text

   drop/VPWR  0.69017 % (at most 3), 12.4 mV at u_ring_buffer.g_bank[3].u_bank.u_hi.u_sram (1944.19, 1658.15)
   drop/VGND  0.60628 % (at most 3), 10.9 mV at u_ring_buffer.g_bank[3].u_bank.u_hi.u_sram (1944.19, 1658.15)
   VPWR   via4     3.976      4.980   0.798  (30.47, 277.44), via5_6_1740_3200_2_1_1600_1600, 2 cuts
   VGND   via4     5.153      4.980   1.035  (27.07, 1664.64), via5_6_1740_3200_2_1_1600_1600, 2 cuts
   OVER   VGND   via4   5.153 mA, limit 4.980 mA (3.5% over) at (27.07, 1664.64), via5_6_1740_3200_2_1_1600_1600, 2 cuts
   GRID CURRENT FAIL: 1 segments over their limit

The via joins a VGND strap to the west ring bar of
``u_ring_buffer.g_bank[2].u_bank.u_lo.u_sram``, 22 um from the strap's west
end. A ring bar is 1.74 um wide, so a via4 on it holds one 0.8 um cut across
it, and the 3.2 um strap allowed two along it. The same check on the release
run's own analysis, with every strap fed, passed with the worst via4 at 32% of
its limit (1.611 mA).

While the check was written it failed twice on faults of its own, which were
fixed before the figures above: without the SRAM ring bars it took the bars
for minimum-width met4 and reported 21 met4 segments over their limit, and
with a via search of 2 um it left 303 of the solver's via segments unmatched
and failed on them.

Fix
===

Commit c9783dc widens the met5 straps from 3.2 um to 4.8 um at the same
pitch, so that each via4 onto a ring bar holds three cuts (7.47 mA). No
signal routes on met5, but the placement changed with the grid all the same,
so every layout figure moved; the cause of that was not traced.

The floorplan check then reported 23 grid shapes in the notch. It extended
special wires half their width past their end points, as DEF does for
regular wires only; the GDS shows every strap above the notch ending at
x = 2319.10 um, 1.6 um short of the notch at 2320.70 um. Commit 33e3dd3 ends
special wires flush in the check and adds a mutant that moves one strap end
1 um into the notch, which the check catches (14 of 14 mutants caught).

Result
======

``make signoff SIGNOFF_FLAGS=--record`` on commit 33e3dd3, in a work tree
whose build held the layout of that commit, gave SIGNOFF PASS in 51 minutes
(29 passed; the record check writes and does not compare). The project's own
checks passed on the routed netlist. ``make ir_strap_ends`` on the same
layout:

.. code-block:: text

   drop/VPWR  0.54928 % (at most 3), 9.89 mV at u_ring_buffer.g_bank[3].u_bank.u_hi.u_sram (1944.19, 1658.15)
   drop/VGND  0.47872 % (at most 3), 8.62 mV at u_ring_buffer.g_bank[3].u_bank.u_hi.u_sram (1944.19, 1658.15)
   VPWR   via4     4.054      7.470   0.543  (30.47, 277.44), via5_6_1740_4800_3_1_1600_1600, 3 cuts
   VGND   via4     5.312      7.470   0.711  (27.07, 1664.64), via5_6_1740_4800_3_1_1600_1600, 3 cuts
   GRID CURRENT PASS: 0 segments over their limit

``make grid_current_signoff`` on the sign-off run's own analysis passed with
the worst via4 at 23% of its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (1338e1b)
     - 4.8 um straps (33e3dd3)
   * - strap-end drop, VPWR and VGND
     - 0.690%, 0.606%
     - 0.549%, 0.479%
   * - worst via4 current, strap ends
     - 5.153 mA of 4.980 (103.5%)
     - 5.312 mA of 7.470 (71.1%)
   * - sign-off drop, every strap fed
     - 0.054%, 0.053%
     - 0.051%, 0.050%
   * - setup slack, func, ss (ns)
     - +2.117
     - +2.039
   * - setup slack, shift, ss (ns)
     - +9.508 (item), +9.147 (figure)
     - +9.636 (item and figure)
   * - hold slack at ff, tt, ss (ns)
     - +0.082, +0.160, +0.383
     - +0.075, +0.155, +0.338
   * - core_clk insertion delay and port skew, func, ss (ns)
     - 3.343, 0.159
     - 3.457, 0.250
   * - cells placed, final
     - 44,959, 47,493
     - 45,018, 47,420
   * - wire length (m)
     - 5.06
     - 5.04
   * - global-route overflow
     - 0
     - 0
   * - power at the workload (mW)
     - 131.23
     - 130.86
   * - worst macro-pin slew at ss (ns)
     - 0.317
     - 0.298
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

What was not checked: the current limits are average (DC) limits at a
junction temperature of 90 C; the RMS and peak limits of the LEF were not
compared. The macros draw what their Liberty view gives plus the listed 5 mW
each, about 8 mW a macro, which is above the specification's estimate of
5 mW a data macro and 2 mW a map macro, so the via currents are estimates on
the high side. The feed points are single points on each strap end, while a
chip ring would join the whole strap width. The check matches a via of the
solver to the nearest via of the DEF within 3 um.
