=======================
Floorplan and placement
=======================

The layout of commit 46e00d9 passed sign-off, but placement added 25,013 cells
to the 39,899 of synthesis, global routing ended with 800 tracks of overflow
against the derated capacity, and the east region below the notch held almost
no logic. These trials looked for the causes, each judged at placement or
global route, on the outline of the RTL freeze. Trials ran at three to six threads
with the placer's default seed unless a seed is named.

Added cells by cause
====================

``scripts/added_cells.py`` traces every cell that placement added back to the
first driver that synthesis wrote, and gives the length of the net it drives,
the strength of that driver and the step that named it. For the limit that a
cell serves it takes the cell out alone, joins its loads to its driver and
reads the driver's slew from the slow-corner Liberty table at the joined pin
load and the half-perimeter wire. That is an estimate, not a timing run.

.. list-table::
   :header-rows: 1

   * - Added at placement
     - Layout of 46e00d9
     - Layout of c2b070a
   * - cells added, ties and scan gates included
     - 25,013
     - 6,910
   * - named by the placer's timing-driven passes, after the take-out
     - 23,455
     - 3,463
   * - named by the repair after placement
     - 1,495
     - 3,384
   * - driver's slew between 0.5 and 1.5 ns without the cell
     - 6,528
     - 0 (limit now 1.5 ns)
   * - driver's slew above 1.5 ns without the cell
     - 4
     - 55
   * - driver's capacitance limit
     - 225
     - 2,108
   * - driver a port or a macro, no table read
     - 298
     - 413
   * - no limit at the final places (setup, or planned on rough places)
     - 17,895
     - 4,271
   * - nets of the added cells up to 50 um, 50 to 200 um, longer
     - 10,762, 10,057, 4,131
     - 949, 1,836, 4,062

Two causes carried most of the cells.

* The constraints held every net to 0.5 ns, a limit meant for the SRAM's
  address and mask pins. Weak inverting gates such as a221oi_1 and o22ai_1
  reach 0.5 ns at the slow corner on 25 um of wire, so about 6,500 cells
  only kept them under that limit. The standard cells' own Liberty allows
  1.5 ns. The constraints now give 1.5 ns, and the flow's run-time copy of
  the macro view holds every macro input to 0.5 ns.
* The timing-driven placement buffers nets in two passes while the cells are
  still spreading, at density overflows of 0.3 and 0.18. Most of those
  buffers broke no limit at the final places: 10,764 drivers had exactly one
  buffer, most on a net under 50 um. The flow now takes the placer's buffers
  out after placement, and the repair buffers again what the final places
  need (5,193 taken out and 3,384 put back in this run).

The largest trees that remain are those of the resets, scan_en and the STS
map's broadcast, and the macros' data outputs.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells at placement, taps out
     - Setup at placement (ns)
     - Overflow at placement (tracks)
   * - layout of 46e00d9
     - 63,971
     - +1.745
     - 612
   * - placer's buffering off (earlier record Placement buffers)
     - 52,213
     - +0.727
     - 8,810
   * - slew limit 1.5 ns, density 0.6
     - 45,357
     - +2.247
     - 4,224
   * - slew limit 1.5 ns, density 0.32, the floorplan and placement below
     - 44,959
     - -0.031 before the clock tree, +2.423 after it
     - 0 after the spreading

Density 0.6 packed the smaller netlist tighter and overflowed, so the density
and the congestion work below came with it. The placed design now holds
44,959 cells and the final layout 47,493, taps and fill not counted, 24.3%
over the 38,222 cells of synthesis, against the aim of 25%.

Overflow
========

Over the trials the overflow moved by tens of tracks from one seed to the
next, so each change below was kept only where it held over several draws.

.. list-table::
   :header-rows: 1

   * - Change, added to those above it
     - Overflow at the end of global routing (tracks)
     - Where it sat
   * - density 0.32 (seeds 1, 2, 3)
     - 190, 384, 368 at placement
     - middle band
   * - routability pass at 0.8 of the derated capacity
     - 72, 92
     - notch corner, STS map
   * - egress pins, one eighth of the east edge a port
     - 52
     - notch corner: the pin placer had packed all 88 against it
   * - rows 20, then 40 um clear of the notch
     - 37, 33; then 43, 41
     - STS map, map macro corners
   * - 20 um soft ring round every macro
     - 16
     - STS map
   * - STS map registers padded by two sites
     - 32 (with a 10 um ring)
     - STS map
   * - placer's buffers taken out (seeds 1, 2, 3)
     - 13, 35, 35
     - STS map
   * - cells of overflowing gcells spread after the antenna repair (seven seeds)
     - 4 to 18
     - STS map at the met4 straps, map macro corner
   * - met1 and met2 derated by 0.2 in place of 0.45 and 0.35
     - 1, 1
     - east end of the map macros
   * - east map macro's east edge on a gcell boundary
     - 0
     -

The last overflow sat in gcells where a flip-flop's met1 obstructions, the
via stacks of a met4 strap or half a macro cut the tracks, under the STS
map's broadcast and read wiring and the wires that pass the east end of the
map macros. The derating of met1 and met2 had been 0.45 and 0.35, a setting
taken for detailed-routing speed and never derived from pin access. In the
routed layout of commit 46e00d9, segments of 2 um or less took at most 18% of
the met1 and 19% of the met2 tracks in 999 of 1,000 gcells, and 28% in the
single worst gcell (``scripts/pin_access.py``). The derating is now 0.2 on
both, the measured need and the platform's own figure; met3 and met4 keep
0.1. With the earlier derating the best of seven placements kept 4 tracks of
overflow. Detailed routing took 14 s and ended with no violation.

Rejected
========

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - reorder buffers held in the east region below the notch
     - cells piled at the region's west edge, wire length +32%, overflow in
       7,102 gcells against 574, setup +1.265 ns against +1.745
   * - reorder buffers and STS map held there
     - wire length 7.44 m against 3.49 m, 40,492 cells added, overflow in
       20,000 gcells, setup +0.081 ns
   * - STS map in a compact box of the middle band
     - setup -0.7 to -3.8 ns at placement, and global routing stopped: 5,669
       nets had to cross the box's edge over 5,059 tracks
   * - map macros stacked at the west edge
     - 1,342 tracks of overflow, setup -0.62 ns
   * - met4 straps twice as far apart
     - 27 and 11 tracks, no better
   * - density capped at 20 or 25% in the STS map's area
     - 1,317 and 2,795 tracks
   * - timing-driven placement off
     - 19 and 21 tracks, setup -1.6 to -2.0 ns at placement
   * - one site of padding on every cell
     - 69 tracks at placement

The reorder buffers read the crossbar's two broadcast buses and 108 fields of
the STS map a port, and they write eight bits a port. Held far from the
crossbar they drew hundreds of wires across the band, so they stay beside
it. The egress output registers are held within 60 um of their pins instead,
and the east region takes what the placer pulls toward the spread pins:
reorder logic reaches x = 2,650 um.

Not checked
===========

Power at the workload is given for the layout of this run by the sign-off run
only, and was not measured for the trials. The added-cell classes rest on the
table estimate above. Hold was read at the route stage of each trial, not
after detailed routing.
