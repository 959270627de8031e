=================
Placement buffers
=================

The placed netlist holds about 24,000 more cells than the synthesized one.
This run looked for where they come from, on the floorplan of commit a761857.

Where the cells are
===================

A script traced every buffer and inverter that placement added back to the
first driver that synthesis wrote. Of the 63,971 placed cells (tap cells not
counted), 23,455 are buffers and inverters named by the timing-driven global
placement, which sizes and buffers the design twice while it spreads it. The
later repair of slew and load added 1,466 more. Most added cells sit alone on
a net: 10,764 drivers got exactly one buffer, on nets of 20 loads or fewer.
The largest trees hang on the STS map outputs (the slot entries and the
resolved source fields, one tree of 352 buffers over 2,660 loads), scan_en
(946), the ingress write word (562) and the APB write data (395).

Trial without the placer's buffering
====================================

The placement script was run once more with
``-keep_resize_below_overflow 0`` on the timing-driven global placement, which
leaves the netlist alone during placement. Everything else was unchanged.

.. list-table::
   :header-rows: 1

   * - Figure, after placement
     - Stock (a761857)
     - Without placer buffering
   * - placed cells, taps not counted
     - 63,971
     - 52,213
   * - buffers added by the slew and load repair
     - 1,400
     - 12,256
   * - slew and capacitance violations found by that repair
     - 1,054 and 23
     - 6,728 and 1,376
   * - worst setup slack at ss (ns)
     - +1.745
     - +0.727
   * - global route congestion, derated tracks
     - 623
     - 8,810
   * - global route wire length (um)
     - 5,438,784
     - 5,992,955

About half of the missing buffers come back in the later repair of slew and
load limits, and the placement is worse to route and slower: congestion rose
fourteen times, the wire length by 10%, and slack fell by 1 ns. The stock
setting stays. The added cells serve slew, load and timing on a die whose size
the ten macros and the notch set, with the logic at about 15% of the core.
The trial stopped after placement and was not routed, and why the placer's
buffering gives the shorter wires was not looked into.
