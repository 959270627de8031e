=================================
Metal-only change of release 1.4
=================================

Release 1.4 adds STATUS bit 18, SWAP_DONE, and moves the ID revision from
0x01 to 0x02, on the released layout of release 1.3, built from its spare
cells with a change to the metal and via layers alone. The RTL, testbench and
four-state testbench change is the patch ``eco/swap_done.patch``; ``rtl/`` and
the layout scripts stay those of release 1.3, so ``make layout`` rebuilds the
released database, and ``tools/eco.mk`` makes the change on it (integration
notes, section Metal-only changes).

The change
==========

The bridge gets one register, ``swap_done``, on core_clk with the core reset.
It is set where the address generator's new ``fill_page_change`` is true,
which is the cycle at whose end ``fill_page`` (ACTIVE_PAGE) takes a new
value, and cleared by a STATUS write with bit 18 at 1, the set winning.
STATUS bit 18 reads it, and the ID constant's revision byte is 0x02. The
address generator computes the value that ``fill_page`` loads as a net of
its own (``fill_page_load``), with the same function as before, so that the
change could cut at the data input of the ``fill_page`` register. That
register stands 844 um from the centre of the changed registers, beyond the
600 um within
which the flow cuts logic nets, so the patch builds the load value again from
the lead slot bits, ``grant_page`` and ``fill_page``.

The first RTL set the bit where ``fill_page_next`` differs from
``fill_page``. The review before the first layout run of the reviewed RTL
found that at the first reload of the lead counter after a lock the two can
differ six cycles before ACTIVE_PAGE changes (design review, section Review
of the metal-only change, M1), and the RTL was changed to the load value.
The flow of the change had been written on a copy of the first RTL, so the
layout runs of the Attempts table below before run 10 rest on it.

Tests and their first runs
==========================

.. list-table::
   :header-rows: 1

   * - Test
     - First failing run
     - On the changed RTL
   * - ``swap_done`` (SWAP_DONE set, read, kept by a write of 0, cleared by
       a write of 1, kept by a clear in the swap's cycle, not set by a
       refused swap, cleared by a core reset, kept by an APB reset; ID
       0x47530208)
     - release 1.3 RTL: 12 errors, the first ``ID reads 47530108``, then
       ``SWAP_DONE reads 0 after a swap taken before the lock, expected 1``;
       the checks that expect 0 were each seen to fail on a copy of the
       changed RTL with one fault (eco/README.rst)
     - pass
   * - ``swap_done_lock`` (a lock in each of the 12 lead slot phases, a swap
       taken before the first reload, STATUS read back to back across it)
     - first changed RTL: 8 errors, all in lock phase 1, the first ``STATUS
       00040006 decoded 401 cycles after the lock: SWAP_DONE 1 with
       ACTIVE_PAGE 0 and SWAP_PENDING 1``; release 1.3 RTL: 979 errors
     - pass
   * - four-state check, ID at revision 0x02
     - --
     - XCHECK PASS on the changed RTL and netlist

The patched bench passed all 12 entries (``make -C eco bench``), and
``make -C eco bench_release_1_3`` saw ``swap_done`` fail on the release 1.3
RTL.

Finding the change's cones
==========================

``scripts/eco_cones.py`` compared the netlist of the changed RTL, synthesized
with the release's script, with the routed netlist of release 1.3 on 4,096
random patterns and, for the registers that ``eco/swap_done.toml`` names, by
SAT. One register was added (``u_config_bridge.swap_done``), three changed
(``answer_rdata[8]``, ``[9]`` and ``[18]``), and no other register, output,
macro pin or clock gate enable differed. The new next state of
``answer_rdata[18]`` and ``[9]`` proved equal to the old data net or-ed with
one net of the new cone, so their old logic stays in use; ``answer_rdata[8]``
took its whole cone. Walking back through the new netlist and cutting at
nets of the release proved equal by truth table or SAT left 13 cells of the
new netlist and 23 cut nets. Synthesis remapped the cut logic onto the spare
masters alone (21 cells).

Spares, nets and wire
=====================

The spares were placed by a weighted wire measure, and the two nets of the
patch that ran over 300 um got a spare buffer each. No spare was left out for
an unreachable pin.

.. list-table::
   :header-rows: 1

   * - Group
     - Masters used
   * - ``spare_ingress_4``
     - 2 a21oi_2, 2 inv_2, 2 nand2_2, 1 nor2_2
   * - ``spare_middle_2``
     - 2 a21oi_2, 1 inv_2, 3 nand2_2, 1 o21ai_2, 1 dfrtp_1 (SWAP_DONE)
   * - ``spare_middle_3``
     - 1 buf_4, 1 inv_2, 2 nand2_2, 2 nor2_2
   * - ``spare_egress_1``
     - 1 buf_4, 1 nand2_2, 1 o21ai_2

24 spare cells were used (21 gates, 2 buffers and the flip-flop), and 656 of
680 stay free and tied. 24 nets were created, 7 nets that lost a pin (the LO
nets of the four groups, the HI net of group middle 2 and the old data nets
of ``answer_rdata[9]`` and ``[18]``) were routed again whole, 21 nets of the
release that only gained a pin were extended with their wiring kept, and the
old data net of ``answer_rdata[8]`` was taken off with its driver left open.
SWAP_DONE's reset is ``reset_leaf_13_net``, and its clock the spare
flip-flop's own leaf. The changed nets held 5.31 mm of wire before and
10.60 mm after (met1 2.56, met2 4.58, met3 3.17, met4 0.29 mm).

Attempts
========

Each row is a whole run of the change on the rebuilt release in the work
tree (``make eco_layout eco_report``), judged by the layout's own timing
report at ss.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Spares
     - Setup at ss (ns)
     - Slew and load misses at ss
   * - 1
     - whole cones cut, spares from the groups nearest the change
     - 26
     - -0.929
     - 15
   * - 2
     - logic nets over 250 um from the change not cut; each spare at the
       mean of its pins
     - 30
     - +0.297
     - 18
   * - 3
     - old data net joined with one term; near, strong and lightly loaded
       nets preferred
     - 17
     - +1.257
     - 4
   * - 4
     - spares placed by the weighted wire measure from two starts
     - 17
     - +1.257
     - 0
   * - 5
     - as 4, with no net on met4 cut
     - 22
     - +1.018
     - 3
   * - 6
     - reviewed RTL (``fill_page_change`` from the lead slot and pages)
     - 22
     - +1.256
     - 4
   * - 7
     - as 6, with a spare buffer on long nets, also on the release's nets
     - 32
     - +1.256
     - 10
   * - 8
     - reviewed RTL with the load value as a net (too far to be cut); logic
       nets to 600 um cut; buffers on the patch's own nets only
     - 24
     - +1.256
     - 0
   * - 9
     - as 8, routed without a global route
     - 24
     - +1.257
     - 0
   * - 10
     - as 9, with no net on met4 cut and the router's top layer at met3
     - 29
     - +1.249
     - 11

In runs 1 to 8 a global route came first, and it planned long nets that only
gained a pin afresh on met1 to met3, so they lost their met4 pieces (29
shapes on five nets in run 4). Run 9, the change as committed, keeps them:
the router, without a global route, loaded their wiring and added the
branches. Its only met4 difference is the
wiring of one new net, the 713 um net from the buffer in group middle 3,
which the router took up to met4 although the changed nets are held to met1
to met3 where it can. Holding met4 as well (runs 5 and 10) cut more logic and
far register outputs into the patch, which broke the slew limit, so met4 is
not held.

The change's own paths
======================

``make eco_paths`` times the worst setup and hold path to the data pin of
each changed register and of SWAP_DONE, and from SWAP_DONE, in each mode at
each corner, and fails below +1.0 ns of setup at ss or +0.05 ns of hold at ff.
In ``func``:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at ss (ns)
     - Hold at ff (ns)
   * - to ``answer_rdata[18]``
     - +3.843
     - +0.309
   * - to ``answer_rdata[8]``
     - +3.398
     - +0.425
   * - to ``answer_rdata[9]``
     - +1.928
     - +0.432
   * - to SWAP_DONE (``spare_middle_2_dfrtp_2``)
     - +5.315
     - +0.340
   * - from SWAP_DONE
     - +10.088
     - +0.340

No hold repair was needed, so no spare buffer or wire stands for hold.

Masks
=====

``make eco_masks`` compared the GDS of release 1.3 and of the change layer
by layer with KLayout (about 9 minutes):

.. code-block:: text

   mcon      67/44  differs       155 shapes        2.708 um2
   met1      68/20  differs      1480 shapes      123.759 um2
   via       68/44  differs       191 shapes        4.298 um2
   met2      69/20  differs      1150 shapes      463.338 um2
   via2      69/44  differs       116 shapes        4.640 um2
   met3      70/20  differs       454 shapes      510.838 um2
   via3      70/44  differs        16 shapes        0.640 um2
   met4      71/20  differs        26 shapes       11.978 um2
   Layers that differ: mcon, met1, via, met2, via2, met3, via3, met4
   Held layers: via4, met5; lowest layer that may differ: mcon
   MASKS PASS

Every other layer, li1 and all below it, via4, met5 and the pin, label and
marker layers, is the same.

Checks of the flow
==================

Each check that the flow of the change adds was seen to fail once on a bad
input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - registers that change (``scripts/eco_cones.py``)
     - settings without ``free_outputs``, on a first version of the script
       that also counted the spare flip-flops as registers
     - ``ERROR: the change's settings expect the registers ... to change,
       and nothing else``
   * - released DEF (``sha256sum --check`` in ``tools/eco.mk``)
     - a wrong SHA-256
     - ``build/layout/6_final.def: FAILED``
   * - splice of the routes (``scripts/eco_wires.py``)
     - a violation report with a short on a changed net
     - ``ERROR: violations on changed nets: ['Short']``
   * - change's own paths (the rule's awk in ``tools/eco.mk``)
     - the tables with 0.928 ns of setup at ss and 0.040 ns of hold at ff
     - ``setup miss`` and ``hold miss``, exit 1
   * - masks (``scripts/compare_masks.py``)
     - met4 named as held, on the layout of run 1
     - ``MASKS FAIL: met4``

The splice of the routes refused a violation report that named a changed
net in a short. The routing
session leaves about 7,200 violations among the fixed shapes of the held
nets, none on a changed net; the check of the spliced layout counted no
router, antenna or wiring fault. eqcheck proved the changed routed netlist
equal to the changed RTL (EQUIVALENT, exit 0, 57 s).

Sign-off run, commit df02660
============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of df02660 in the
project's parent folder, with HOME set to an empty folder and ``build``
linked to an empty folder, took 87 minutes. It rebuilt the technology setup,
synthesis and the layout of release 1.3, whose final DEF has the SHA-256 of
release 1.3 (``6a36369bf7a9...``, which the change's rule checks), made the
change (its DEF, ``ba97950c4e90...``, equals that of the work tree), ran the
project's checks and gave SIGNOFF PASS:

.. code-block:: text

   FLOORPLAN CHECK PASS
   TREE CHECK PASS
   XCHECK PASS: 1468674 output bits sampled from core cycle 0 after reset, none unknown
   SCAN PASS: 8 chains in 3 passes, each pattern seen at scan_out after exactly its chain length
   MASKS PASS
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 675 s
   PASS  equiv        6 of 6 items passed, 388 s
   PASS  rtl          6 of 6 items passed, 1932 s
   PASS  lvs          10 of 10 items passed, 2317 s
   PASS  drc          3 of 3 items passed, 3995 s
   SIGNOFF PASS grooming_switch_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes in base_layers, pins, pin order, outline,
clock tree, via4 and met5, and gave cells_added, cells_removed,
cells_resized and cells_moved 0 and nets_rerouted 53. The record check wrote
the rows of ``grooming_switch_eco`` to ``runs/signoff.csv``.

Before and after
================

Release 1.3 is its own sign-off run (run record Release 1.3); release 1.4
is the run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup, func, ss (ns)
     - +1.258509
     - +1.258505
   * - setup, shift, ss (ns)
     - +10.286
     - +10.270
   * - hold at ff, tt, ss (ns)
     - +0.075827, +0.156223, +0.352030
     - +0.075829, +0.156531, +0.352903
   * - recovery func ss, removal func ff and shift ff (ns)
     - +4.9266, +0.29933, +0.15609
     - +4.9253, +0.29844, +0.1557
   * - power, total and outside the macros (mW)
     - 121.582, 41.605
     - 121.598, 41.622
   * - clock network, registers, combinational (mW)
     - 11.443, 12.414, 17.747
     - 11.447, 12.415, 17.760
   * - cell area (um2), placed cells
     - 533,188, 47,403
     - 533,188, 47,403
   * - wire (um), vias
     - 5,024,381, 522,379
     - 5,029,659, 522,635
   * - wire capacitance at ss (pF)
     - 933.61
     - 935.00
   * - core_clk insertion at ss, skew, port skew (ns)
     - 3.2173, 0.7080, 0.3068
     - 3.2175, 0.7081, 0.3068
   * - clock slew at tt (ps)
     - 127.82
     - 127.82
   * - drop VPWR (%)
     - 0.0505
     - 0.0505
   * - synthesized cells, registers
     - 38,205, 8,309
     - 38,380, 8,310
   * - timed endpoints
     - 47,374
     - 47,378
   * - mutants (design's bench, all), coverage lines and branches (%)
     - 86.7, 99.06, 97.34
     - 86.7, 99.06, 97.36
   * - DRC, LVS
     - 0, clean
     - 0, clean

Not checked
===========

The fault coverage of the new logic by the scan chains was not measured: no
chain reaches the SWAP_DONE register (design review M3). ``swap_done_lock``
runs one swap time in each lock phase, and its aim at the window rests on a
probe run that is not kept. The masks were compared as layers of the merged
GDS, not as mask data. No density fill is drawn, as in release 1.3.

Release run, commit 94fc4ba
===========================

Commit 94fc4ba carries the README, this record, the integration notes' clock
table, the picture of the changed layout and ``runs/signoff.csv``. Against
df02660 it changes documents, ``runs/signoff.csv`` and the rule that draws the
picture only. The clone of the sign-off run, brought to 94fc4ba, ran
``signoff run signoff/grooming_switch_eco.toml --release`` with HOME set to an
empty folder and ``signoff/pending`` empty:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 816 s
   PASS  mutants      2 of 2 items passed, 1223 s
   PASS  drc          3 of 3 items passed, 4232 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS grooming_switch_eco: 31 passed; not applicable: rebuilt, levels, faults

It took 71 minutes, with the same figures as the sign-off run (setup
+1.258505 ns, hold +0.075829 ns, 121.598 mW, 533,188 um2, skew 0.708 ns), and
mutants at 86.7% by the design's own bench, which binds at a release.
``make views`` in the same clone built every hand-off view from the changed
database in 7.7 minutes and printed ``VIEWS CHECK PASS``; its clock arrivals
equal those of the integration notes. ``.ci/run`` on a clean clone of
df02660 with HOME unset passed in 32.7 minutes while the sign-off run shared
the machine.

Release run repeated, commit 26966fe
====================================

A clean clone of 26966fe in the project's parent folder, with HOME set to an
empty folder and ``build`` linked to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` with the installed sign-off command at version 1.6d,
in 43 minutes. It rebuilt release 1.3's final DEF (``build/layout/6_final.def:
OK`` against ``6a36369bf7a9...``), made the change (DEF ``ba97950c4e90...``, as
in the sign-off run), passed the change's own paths, MASKS PASS, eqcheck's
EQUIVALENT and the project's floorplan, tree, four-state and scan checks on
the changed netlist, and gave:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 343 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS grooming_switch_eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of the sign-off run above (setup +1.258505 ns, hold
+0.075829 ns, 121.598 mW, 533,188 um2, skew 0.708 ns, mutants 86.7%).
``make views`` in the same clone printed ``VIEWS CHECK PASS``; each corner's
timing view is written in a session of its own. ``.ci/run`` on a clean clone
of 26966fe with HOME unset passed in 19.9 minutes.
