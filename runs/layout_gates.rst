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
The routability check behind it has still not been seen to fail on its own.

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
