============
Layout gates
============

The routing and finishing stages each stop on a check of their own. Both were
run once on a bad input, from scratch copies of the flow scripts on the
databases of commit 46e00d9. The copies were not committed.

Finishing stage
===============

Detailed routing was cut to one iteration, and the post-route repair hook was
left out. The first trial stopped in extraction (RCX-0577, 1,592 faults of
the layout), after the final database had been written, because the check
stood at the end of the stage and did not count wiring faults. The check now
stands right after the count, before anything is saved, and includes the
wiring faults. On the same input it stopped the stage with no final database
written:

.. code-block:: text

   Router violations 1849, antenna violations 679, wiring faults 6
   Error: finish.tcl, 54 detailed route left 1849 router and 679 antenna violations, 6 wiring faults

On the real layout the moved check changes nothing: the rebuilt final DEF is
byte-identical to the one that passed sign-off.

Routing stage
=============

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - every layer derated to 0.9
     - passed, with 423,966 tracks of overflow against the derated capacity,
       because the routability check routes against the real tracks
   * - met2 to met4 blocked over 1,000 x 600 um of the middle band
     - failed in global routing (GRT-0116, global routing finished with
       congestion), before the routability check
   * - signal layers cut to met1 to met3
     - failed at once, because the macro pins lie on met4 (GRT-0029)

Those trials ran before the stage checked the derated overflow. The routing
stage now brings the global routes up to date after the antenna repair and
the spreading of crowded cells, and stops on any overflow against the derated
capacity before anything is saved (``tools/route_checks.tcl``). It was seen
to fail on the placement of this flow routed with the earlier derating of
met1 and met2 (0.45 and 0.35), which left 7 tracks:

.. code-block:: text

   Global routes: 7 tracks of overflow on 7 gcell edges
   Error: route.tcl, 108 global routes overflow the derated capacity by 7 tracks

Over the trials of the run record Floorplan and placement it stopped the last
run in 54 trial folders, with 1 to 9,074 tracks. On the layout of this flow it passes with 0 tracks.
The routability check behind it has now been seen to fail on its own, once.

The bad input was the clock tree database of the signed-off release 1.1
layout with met1 blocked over two strips of the middle band, (1400, 1030) to
(1800, 1090) um and (1400, 1230) to (1800, 1290) um, with 2,224 cells under
them. The pins of those cells can't be reached without met1, but the global
router only loses the met1 tracks in the strips and leads its wires round
them or over them on met3. The routing stage ran on it from scratch copies of
``flow/route.tcl`` and ``tools/route_checks.tcl`` of commit f310453, on four
threads in place of eight. Five rounds of spreading cleared the overflow, so
the overflow check passed, and the routability check stopped the stage before
anything was saved:

.. code-block:: text

   Global routes: 0 tracks of overflow on 0 gcell edges
   Error: route.tcl, 108 global routes leave places that detailed routing can't fill

A first detailed routing of the check's copy left 14,637 violations among
48,045 nets, 5.4 a net where they lay. Its report lists 576 crowded areas,
and the five worst lie in the north strip, the worst at (1711.1, 1214.9) to
(1766.6, 1268.6) um with 1,292 violations on 103 nets.

The check ran a first detailed routing of its copy only on the crowded
inputs, and it failed at 5.4 violations a net and passed at 3.9 and below.
The other trials on the same database either left overflow or stayed under
that figure. Where the overflow check stopped the stage, the routability
figure comes from a copy of the checks that ran the routability check first.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Overflow check
     - Routability check
   * - cells of a 400 um square moved to 45% of their distance from its centre
     - failed, 5 tracks after five spreading rounds
     - passed, 0.8 violations a net
   * - the same, with every layer adjustment at 0
     - passed, 0 tracks
     - passed, 0.8 violations a net
   * - met1 blocked over 400 x 200 um of the middle band
     - failed, 1 track after five spreading rounds
     - failed, 28.2 violations a net
   * - met1 blocked over nine squares of 100 um
     - failed, 3 tracks after five spreading rounds
     - passed as crowded, 3.9 violations a net
   * - met1 blocked over fifteen squares of 70 um
     - passed, 0 tracks
     - passed as crowded, 3.0 violations a net
   * - met1 blocked over the two strips above
     - passed, 0 tracks
     - failed, 5.4 violations a net

Blocking li1 as well over the fifteen squares left every figure unchanged.
Full detailed routing of the bad input was not run, because the stage stops
before the global routes are saved, and the trial was not repeated on eight
threads.

The bad input rests on one placement. On the placement of release 1.2
(designed clock and reset trees and spare cells), the same two strips left
1 track of overflow after spreading, so the overflow check stopped the stage
first. Strips of 50 um, strips moved 100 um west, three strips of 40 um and
two strips of 50 um further east either left 1 track or passed both checks.
The bad input is therefore kept as this record and not as a make target.

Final timing
============

The final stage times each mode at each corner on OpenROAD's extraction and
stops on any setup or hold miss or limit violation. Its hold repair was seen
to act on a trial layout with 0.059 ns of hold against a margin raised to
0.1 ns for the trial (run record Extraction and timing at each corner). The
stop was seen to fail on the routed layout of commit 46e00d9 timed with a copy
of the functional constraints whose core_clk period was cut to 10 ns:

.. code-block:: text

   Slack of func at ss: setup WNS -1.308 TNS -572.861, hold WNS 0.217 TNS 0.000
   Error: report.tcl, 56 final layout misses in func at ss: setup -1.308, hold 0.217, 0 limit violations

With the real constraints every layout that reached it met its figures.
