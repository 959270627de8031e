===========
Release 1.0
===========

A release is ``make signoff`` from a clean clone of the release commit, a
comparison of every figure of the README with the run's report, and
``signoff run signoff/grooming_switch.toml --release`` in the same clone.
The clones lay in the project's parent folder, so the lock check compared the
project's copies with the locked files. ``build`` was linked to an empty
folder and HOME set to an empty folder.

First attempt, commit 5554cd5
=============================

``make signoff`` gave SIGNOFF PASS in 62 minutes. The final DEF was
byte-identical to that of the sign-off run of commit 0824e01.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 322 s
   PASS  mutants      2 of 2 items passed, 938 s
   PASS  rtl          6 of 6 items passed, 1250 s
   PASS  lvs          10 of 10 items passed, 1739 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS grooming_switch: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the run equalled that of the run of 0824e01 except the
simulator's run time (6.0 s against 6.1 s), and the record
check found all 22 recorded figures within 2%. The project's own checks
printed ``FLOORPLAN CHECK PASS``, ``XCHECK PASS`` three times, ``SCAN PASS``
and the two expected failures.

The comparison of the README with the report and the logs found:

.. list-table::
   :header-rows: 1

   * - README of 5554cd5
     - Report or log
     - Outcome
   * - utilization at freeze 45.96%
     - floorplan check: 45.52% at freeze, 47.35% as placed
     - stale, from a floorplan before the rows were cleared from the notch;
       corrected
   * - shift setup at ss: layout report +9.144 ns against sign-off's
       +9.508 ns, difference not traced
     - sign-off's slack item +9.508 ns, its figure
       ``setup_slack_shift_ss_100C_1v60_ns`` +9.147 ns
     - the layout report agrees with the figure; the note is rewritten
   * - 47,493 final cells against 38,222 synthesized, the latter counting
       the macros
     - final DEF: 47,493 cells, taps, fill and the 10 macros aside; sign-off
       size: 38,212 synthesized
     - same 24.3%; the row now gives the counts on one basis
   * - every other figure of the targets table and the open list
     - slack, clocks, size, goals, ir, power, drc, lvs, mutants, coverage,
       the bench figures, the scan chain list and the routing stage's log
     - equal at the README's precision

The ``--release`` run of this attempt was started and stopped after the
comparison, so it gave no verdict. The release moved to the commit that
corrects the README.
