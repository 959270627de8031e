===================
Sign-off electrical
===================

The fourth whole sign-off run, ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of commit 33b1eaa (the RTL of a761857, layout scripts unchanged),
failed on two checks.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 471 s
         fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew30261/A
         0.5561 ns (at most 0.5), u_address_generator.decoded_index[1][0]$_DFF_P_/D
         0.5232 ns (at most 0.5)
   ERROR lvs          4 of 5 items passed, 1110 s
         error run: magic exited with -11: Switching to BOX tool.
   SIGNOFF FAIL grooming_switch (not signed off): 27 passed; failed: lvs, electrical

The LVS error came from the way the run was started. It ran with HOME unset,
and the layout extractor crashes at start-up without HOME (exit 139 with HOME
unset, 0 with HOME set to an empty folder, on a script that only quits). The
next run was started with HOME set to an empty folder, as CI does. Every
other check passed, drc included.

Cause
=====

Both pins sit on one net. Synthesis leaves a single tie cell for each
constant, and the constant-one tie drove a flip-flop input 900 um away and a
buffer 1,250 um away, with 0.354 pF of wire. The flow's own report showed no
violation, because the platform's extraction rules read less than the kit's
maximum-corner rules that sign-off uses.

Two trials with a margin on the slew and load repair after the tree and on
the global routes did not cure it. Each was judged by the sign-off groups
electrical and slack alone.

.. list-table::
   :header-rows: 1

   * - Trial
     - Pins over 0.5 ns at ss
     - Worst
   * - no margin (fourth whole run)
     - 2
     - 0.556 ns, tie net
   * - 20% margin
     - 2
     - 0.533 ns, a net that detoured 250 um in detailed routing, 0.458 ns in
       the flow's extraction
   * - 30% margin
     - 7
     - 0.740 ns, tie net, with 4,376 repair buffers against 1,722 at 20%

The margin moves which nets come near the limit, but the final slews depend
on detailed routing, which the repairs before it can't see.

Fix
===

Placement gives every constant load its own tie cell (``repair_tie_fanout``
with a separation, so that later repairs keep them apart), which adds 55 tie
cells. The finishing stage extracts with the kit's maximum-corner rules and
the PDK's cut resistances, the same as sign-off, and runs the router's
post-route repair on that extraction (``tools/post_route.tcl``). On the
layout of commit 46e00d9 the repair found 10 slew violations after detailed
routing and cleared them in two rounds with 15 buffers. The margins of the
trials were taken out again.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 267 s
   PASS  slack        48 of 48 items passed, 268 s
   figures: period_ns=12.86 setup_slack_ns=1.5532 hold_slack_ns=0.062245

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth whole run (33b1eaa)
     - After the fix (46e00d9)
   * - slew pins over the limit
     - 2
     - 0
   * - setup slack, func, ss (ns)
     - +1.555
     - +1.553
   * - hold slack, ff (ns)
     - +0.077
     - +0.062
   * - router violations
     - 0
     - 0

Not checked
===========

The fix was judged on the electrical and slack groups. The whole sign-off of
its layout is the next run. The flow's extraction now uses the maximum-corner
rules for every corner, so the flow's own hold figures at ff are computed
with more capacitance than sign-off's fast-corner extraction.
