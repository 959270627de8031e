===========
Release 1.1
===========

Release 1.1 carries the met5 straps of 4.8 um (run record Grid fed at the
strap ends) and is otherwise the design of release 1.0. It is made as release
1.0 was: ``make signoff`` from a clean clone of the release commit, a
comparison of every figure of the README with that run's report and logs,
and ``signoff run signoff/grooming_switch.toml --release`` in the same clone.
The clone lies in the project's parent folder, so the lock check compares the
project's copies with the locked files. ``build`` is linked to an empty
folder and HOME set to an empty folder.

Sign-off run, commit 439767b
============================

``make signoff`` from a clean clone of 439767b rebuilt the technology setup,
synthesis and the layout to GDS, ran the project's checks on the routed
netlist, and gave SIGNOFF PASS in 55 minutes, 30 checks passed with lock and
record. The final DEF (SHA-256 96cc498c...) was byte-identical to that of the
work-tree run of commit 33e3dd3 whose figures the README gives, and every
item of the report equalled that run's, apart from file paths, the lock and
record items, and the simulator's run time (6.4 s against 5.0 s).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          10 of 10 items passed, 1602 s
   PASS  drc          3 of 3 items passed, 2943 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS grooming_switch: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make views`` in the same clone built every hand-off view and printed
``VIEWS CHECK PASS`` in 5 minutes, with the insertion delays and port skews of
the integration notes.

Every figure of the README's targets table, open list and decisions was
compared with the report and the logs of this run before the release run
started:

.. list-table::
   :header-rows: 1

   * - README
     - Report or log of this run
   * - setup +2.039 ns (func, ss), +9.636 ns (shift, ss); hold +0.075,
       +0.155, +0.338 ns (ff, tt, ss)
     - slack: 2.039178, 9.63578, 0.075162, 0.15496, 0.338269 ns
   * - port skew 0.250 ns in func at ss; crossings bounded to 12.86 ns
     - clocks: 0.25028 ns; ``max_delays_ns`` 12.86
   * - 8 and 8 bytes a clock, latency 432 four times, 0 bytes lost
     - bench figures 8, 8, 432, 432, 432, 432, 0
   * - 38,212 synthesized, 45,018 placed, 47,420 final
     - ``synth_cells`` 38212; placed DEF 45,018 cells besides 42,756 taps
       and 10 macros; ``placed_cells`` 47420
   * - die 5,626,510 um2, 2,901.22 x 1,939.36 um
     - ``die_area_um2`` 5626510.02, ``die_width_um`` 2901.22,
       ``die_height_um`` 1939.36
   * - utilization 45.52% at freeze, 47.35% as placed; cell area 539,037 um2
     - floorplan check; ``cell_area_um2`` 539036.98
   * - 0 tracks of overflow
     - routing stage: "Global routes: 0 tracks of overflow on 0 gcell edges"
   * - drop 0.051% and 0.050% with every strap fed
     - ir: 0.0505% on VPWR, 0.049667% on VGND
   * - 130.86 mW, macros 80.0 mW
     - ``power_mw`` 130.863, ``macro_power_mw`` 79.974
   * - 0 DRC markers, LVS clean
     - drc 3 of 3, ``drc_violations`` 0; lvs 10 of 10
   * - mutants 26 of 30 and 20 of 20; 99.1% and 97.4%
     - mutants and coverage items: 86.667%, 100%, 99.055%, 97.378%
   * - worst macro-pin slew 0.298 ns at ss
     - electrical: 0.298 ns
   * - 7 chains of 1,167 or 1,168 flip-flops, 138 on apb_clk
     - ``chains.txt``: six of 1,167, one of 1,168, one of 138
   * - wire 5.04 m
     - ``wire_length_um`` 5039450.81

The strap-end figures of the README (0.549%, 0.479%, worst via4 at 71%) come
from ``make ir_strap_ends`` on commit 33e3dd3, whose final DEF is the same
file; that analysis was not repeated in this clone. No difference was found.

Release run
===========

``signoff run signoff/grooming_switch.toml --release --out
build/signoff/release_1_1`` in the same clone, with ``signoff/pending``
empty, gave SIGNOFF PASS in 57 minutes (3,391 s; CI ran on the machine at the
same time), and its report marks the run as a release:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 428 s
   PASS  mutants      2 of 2 items passed, 919 s
   PASS  rtl          6 of 6 items passed, 1145 s
   PASS  lvs          10 of 10 items passed, 1792 s
   PASS  drc          3 of 3 items passed, 3374 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS grooming_switch: 30 passed; not applicable: frozen, rebuilt, levels, faults

It read the same final DEF (SHA-256 96cc498c...) and gave every figure of the
``make signoff`` run above except the simulator's run time (6.0 s against
6.4 s). ``.ci/run`` on a clean clone of 439767b, with HOME unset, passed in
22.1 minutes during this run.
