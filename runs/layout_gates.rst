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

The stage fails on a layout that can't be routed, but the routability check
itself has not been seen to fail, since global routing stops first on every
bad input tried. The derated overflow is not a gate, so a routing that passes
can still hold overflow against the derated capacity (800 tracks on the
signed-off layout).
