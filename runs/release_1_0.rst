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

Release, commit 1338e1b
=======================

``make signoff`` from a clean clone of 1338e1b gave SIGNOFF PASS in 62
minutes, 30 checks passed with lock and record, and the final DEF was again
byte-identical. Every figure equalled that of the first attempt except the
simulator's run time (5.8 s).

Every figure of the README's targets table, open list and decisions was then
compared with the report and the logs of this run, before the release run
started:

.. list-table::
   :header-rows: 1

   * - README
     - Report or log of this run
   * - setup +2.117 ns (func, ss), +9.508 ns (shift, ss); hold +0.082,
       +0.160, +0.383 ns (ff, tt, ss)
     - slack: 2.1165, 9.5078, 0.081936, 0.16025, 0.38343 ns
   * - shift figure +9.147 ns, layout report +9.144 ns
     - ``setup_slack_shift_ss_100C_1v60_ns`` 9.14747; layout report 9.144
   * - port skew 0.159 ns; crossings bounded to 12.86 ns
     - clocks: 0.15878 ns; ``max_delays_ns`` 12.86
   * - 8 and 8 bytes a clock, latency 432 four times, 0 bytes lost
     - bench figures 8, 8, 432, 432, 432, 432, 0
   * - 38,212 synthesized, 44,959 placed, 47,493 final
     - ``synth_cells`` 38212; placed DEF 44,959 cells besides 42,756 taps
       and 10 macros; ``placed_cells`` 47493
   * - die 5,626,510 um2, 2,901.22 x 1,939.36 um; notch 580.52 x 647.36 um
     - goals 5.6265e+06 at most 5.6265e+06; ``die_width_um`` 2901.22,
       ``die_height_um`` 1939.36; floorplan check
   * - utilization 45.52% at freeze, 47.35% as placed; cell area 538,421 um2
     - floorplan check; ``cell_area_um2`` 538421.39
   * - 0 tracks of overflow
     - routing stage: "Global routes: 0 tracks of overflow on 0 gcell edges"
   * - IR drop 0.054% and 0.053%
     - ir: 0.053889% on VPWR, 0.053111% on VGND
   * - 131.23 mW, macros 80.0 mW
     - ``power_mw`` 131.227, ``macro_power_mw`` 79.974
   * - 0 DRC markers, LVS clean
     - drc 3 of 3, ``drc_violations`` 0; lvs 10 of 10
   * - mutants 26 of 30 and 20 of 20; 99.1% and 97.4%
     - mutants and coverage items: 86.667%, 100%, 99.055%, 97.378%
   * - survivors 3, 11, 15, 29
     - the mutants check's notes
   * - worst macro-pin slew 0.317 ns at ss
     - electrical: 0.3172 ns
   * - 7 chains of 1,167 or 1,168 flip-flops, 138 on apb_clk
     - ``chains.txt``: six of 1,167, one of 1,168, one of 138
   * - hold +0.082 ns at ff in the open list
     - as above

No difference was found.

The release run
---------------

``signoff run signoff/grooming_switch.toml --release --out
build/signoff/release_1_0b`` in the same clone, with ``signoff/pending``
empty, gave SIGNOFF PASS in 41 minutes (2,448 s), and its report marks the
run as a release:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 273 s
   PASS  mutants      2 of 2 items passed, 690 s
   PASS  rtl          6 of 6 items passed, 885 s
   PASS  lvs          10 of 10 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 2437 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS grooming_switch: 30 passed; not applicable: frozen, rebuilt, levels, faults

It read the same final DEF (SHA-256 845ea968...) and gave every figure of the
``make signoff`` run above except the simulator's run time (4.9 s against
5.8 s).

Two earlier release runs in this clone gave no release:

- A command that emptied the build folder for ``make signoff`` also started
  ``signoff run --release`` at the same time, with the default output
  folder. It ran on a build that was being removed, gave SIGNOFF FAIL with
  errors in design, bench and later checks, and left its logs in
  ``build/signoff/release``. Its verdict says nothing about the design.
- The run with ``--out build/signoff/release_1_0``, after ``make signoff``
  had passed, had passed every check up to lvs when the machine's session
  ended before drc finished, so it gave no verdict.

The release run above was therefore given an output folder of its own,
``build/signoff/release_1_0b``.
