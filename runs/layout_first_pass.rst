=================
First layout pass
=================

The frozen RTL (commit 6b4d238, 39,664 cells and 8,295 flip-flops after
synthesis) was laid out from floorplan to GDS with ``make layout`` at 8
threads. Each stage took under two minutes. The figures are the flow's own,
per scene (mode and corner), in ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - func ss setup / hold
     - func ff setup / hold
     - shift ss setup / hold
     - shift ff setup / hold
     - Overflow (tracks)
   * - placement (estimated wires, ideal clocks)
     - +1.301 / --
     - --
     - --
     - --
     - 699
   * - clock tree, before repair
     - +1.019 / -0.151
     - +4.731 / -0.099
     - +10.315 / -0.394
     - +12.096 / -0.135
     -
   * - clock tree, after repair
     - +1.019 / +0.270
     - +4.731 / +0.062
     - +8.349 / +0.270
     - +12.096 / +0.062
     -
   * - global route, after repair
     - +1.341 / +0.305
     - +4.683 / +0.063
     - +7.028 / +0.305
     - +12.099 / +0.063
     - 859 on derated capacity
   * - detailed route, extracted
     - +1.598 / +0.224
     - +4.701 / +0.058
     - +7.702 / +0.224
     - +12.104 / +0.058
     - --

Detailed routing went from 3,592 violations in its first pass to 0, and the
antenna check found 0 net and 0 pin violations after 97 diodes, 59 repeaters
and the router's own jumpers.

Decisions
=========

The VT map macros first stood in the middle of the middle band, as the plan
drew them. They cut the channel that carries the write bus and the coarse
reads in two, and global routing overflowed by 6,921 tracks. With both map
macros at the west side of the band it overflowed by about 330.

Flush with the core edge, the west column of macros (lo0, lo2 and page 0 of
the VT map) has nine port-0 pins each (csb0, web0, addr0[7:1]) on met3 on its
west side, and their wires shared the 5 um margin of the die:

.. code-block:: text

   met3 usage 16 against a capacity of 14 beside page 0 of the VT map

A 20 um channel between that column and the core edge gave every pin access,
and detailed routing then ended with no violation. The derated global-route
overflow rose from 66 to about 700 tracks with the channel, and the cause was
not found. The router's own track check (``GRT-9041``: the tightest area asks
for 108% of what detailed routing fills with ease, 0% of the die over 100%)
was taken as the gate for detailed routing instead of zero overflow, and
detailed routing proved it right on this layout.

The first partial sign-off failed electrical with 851 pins over the 0.5 ns
slew limit at ss, all in the scan_en tree (worst 0.92 ns). Both scan inputs
are held by case analysis, so repair saw no slew on those nets. The flow now
lifts that case analysis for repair and for its limit report, and electrical
passed 19 of 19.

Five scan chains ended on SRAM read registers, so scan_out stayed unknown in
functional mode and the four-state check failed on the placed netlist. The
stitch now ends every chain on a flop with a reset.

Partial sign-off
================

``signoff run signoff/grooming_switch.toml --only
slack,electrical,clocks,placement,macros,grid,routing,antenna`` passed all
eight groups on this layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func at ss / tt / ff
     - 1.704 / 4.208 / 4.742 ns
   * - setup slack, shift at ss
     - 7.726 ns
   * - hold slack at ff / tt / ss
     - 0.044 / 0.115 / 0.227 ns
   * - clock skew, port skew
     - 0.545, 0.378 ns
   * - clock slew at typical
     - 123 ps
   * - utilization
     - 47.03%
   * - placed cells
     - 66,882
   * - router violations
     - 0

Open
====

- Placement repair raised the buffers from 2,980 to 26,729, so the layout
  holds 66,882 cells against some 40,000 after synthesis. The cause has not
  been read from the repair log yet.
- The east region below the notch holds almost no logic, so the egress pins
  are about 500 um from their registers. Timing still meets.
- Hold at the fast corner is 0.044 ns.
- pdngen leaves 26 vias out (PDN-0110) where met5 straps only partly cover a
  macro halo. The grid check passes.
- The routability gate of the routing stage and the violation gate of the
  finishing stage have not been seen to fail on a bad input.
- No metal density fill is drawn, only fill and decap cells.
