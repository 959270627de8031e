===========
Release 1.5
===========

Release 1.5 is an all-layer revision of release 1.4. Its RTL holds the
function of release 1.4, ID included (0x47530208 at VT_CAPACITY 8), with the
change of release 1.4 folded into ``rtl/`` and ``tb/``, and it is laid out
anew with an H-tree for the upper levels of core_clk, a scripted trunk from
each reset synchronizer to its tree, and less cell area. The outline, the
macros, the spare cells and the edge of every pin are those of release 1.4.
The testbench is the locked one of release 1.4 and was not edited.

Fold of release 1.4
===================

The patch of release 1.4 was applied to ``rtl/``, ``tb/``, ``design.json``
and the four-state testbench (commit ce9615c). The lock check then passed,
and copying the locked files over the tree changed nothing. The bench,
mutants and coverage run on the RTL in the tree, and ``make signoff`` lays
out that RTL. Release 1.4 is rebuilt from its commit.

The SWAP_DONE register is now an ordinary ``sdfrtp_1`` on a core_clk chain.
The scan shift simulation of the routed netlist passed through all eight
chains (chains 0 to 6 of 1,167 or 1,168 flip-flops, 8,172 in all against
8,171 in release 1.4, and chain 7 of 138), which closes remark M3 of the
design review.

Clock tree
==========

Design
------

Above the gates and region buffers, core_clk now runs in an H-tree over the
band between the ring bank rows (y 484 to 1459 um), computed by
``flow/clock_tree.tcl`` from the floorplan. The root stands at the centre of
the band, at (1450, 972) um, and drives two cells 244 um above and below it.
Each cell stands at the centre of its rectangle and drives the centres of its
two halves, split three times along the band, so its 16 end nodes stand at
y 727 and 1215 um in columns 361 um wide. All are ``clkinv_16``. One
``clkinv_16`` beside the core_clk pin drives the root 1.65 mm away, so the
tree keeps nine stages and an even number of inverters to every register.
The nets of the trunk and of H-tree levels 0 to 3 take the doubled spacing
on met3 and met4. The tree check holds the node-to-load distances of each
level within 30 um of each other (10.6 um at worst on the routed layout).
``doc/clock_upper_levels.png`` (``make clock_picture``) draws the trunk and
the H-tree in orange, its cells in red, the end nodes' nets in green and the
gates and region buffers in blue over the macros.

Below the end nodes each gate or region buffer, with its branches and
leaves, forms a group whose registers see nearly the same clock. The groups
differed by up to 0.9 ns, so each gate and region buffer is sized so that
the mean clock at its leaves comes nearest the middle group's arrival at the
largest size, first on the placement estimate and again on the extraction of
the routes, and a group still early at the smallest size has its branches
made ``clkinv_4`` or ``clkinv_2``. A leaf may span 450 um (250 um before),
which gave 448 leaves in place of 592 and lighter gates.

Stages
------

Each stage, as ``make clock_levels`` gives it on the routed layout at ss
with the extraction at ss: the cells, their wire (total and longest, um), the
load of one cell (pF), the cell delay (ns) and the earliest and latest
arrival at the cells' outputs (ns). Release 1.4 is its released database
(the change on release 1.3), release 1.5 the routed layout of commit
7211843, whose final DEF equals that of the sign-off run below.

.. list-table:: Release 1.4
   :header-rows: 1

   * - Stage
     - Cells
     - Wire
     - Load
     - Delay
     - Arrival
   * - trunk
     - 3 ``clkinv_16``
     - 708, 839, 1,221
     - 0.150 to 0.300
     - 0.227 to 0.352
     - 0.380, 0.648, 1.033
   * - roots
     - 2
     - 2,838 (1,569)
     - 0.366 to 0.416
     - 0.433 to 0.464
     - 1.496 to 1.519
   * - upper 1
     - 6
     - 5,681 (1,229)
     - 0.278 to 0.381
     - 0.408 to 0.502
     - 1.927 to 2.051
   * - upper 2
     - 21
     - 15,119 (1,524)
     - 0.052 to 0.287
     - 0.208 to 0.417
     - 2.171 to 2.489
   * - gates, regions
     - 67 gates, 14 ``buf_16``
     - 10,442 (1,282)
     - 0.022 to 0.364
     - 0.398 to 0.669
     - 2.586 to 3.061
   * - branches
     - 174
     - 52,619 (1,079)
     - 0.050 to 0.300
     - 0.156 to 0.504
     - 2.812 to 3.448
   * - leaves
     - 592
     - 133,850 (518)
     - 0.002 to 0.140
     - 0.085 to 0.308
     - 2.956 to 3.686
   * - registers
     - 8,287 pins
     -
     -
     -
     - 2.957 to 3.700, mean 3.378

.. list-table:: Release 1.5
   :header-rows: 1

   * - Stage
     - Cells
     - Wire
     - Load
     - Delay
     - Arrival
   * - trunk
     - 1 ``clkinv_16``
     - 1,654
     - 0.308
     - 0.314
     - 0.466
   * - H-tree 0 (root)
     - 1
     - 492
     - 0.186
     - 0.331
     - 0.881
   * - H-tree 1
     - 2
     - 2,943 (1,474)
     - 0.377 to 0.383
     - 0.406 to 0.413
     - 1.297 to 1.304
   * - H-tree 2
     - 4
     - 2,917 (734)
     - 0.209 to 0.236
     - 0.365 to 0.392
     - 1.694 to 1.729
   * - H-tree 3
     - 8
     - 2,840 (369)
     - 0.135 to 0.155
     - 0.243 to 0.262
     - 1.959 to 2.005
   * - H-tree 4 (end nodes)
     - 16
     - 15,654 (1,633)
     - 0.063 to 0.314
     - 0.153 to 0.322
     - 2.117 to 2.320
   * - gates, regions
     - 67 gates (40 ``sdlclkp_4``, 13 ``_2``, 14 ``_1``), 16 buffers
       (``buf_1`` to ``buf_16``)
     - 5,673 (746)
     - 0.007 to 0.280
     - 0.222 to 0.581
     - 2.449 to 2.884
   * - branches
     - 135
     - 43,216 (1,132)
     - 0.049 to 0.327
     - 0.198 to 0.512
     - 2.846 to 3.348
   * - leaves
     - 448 (306 ``clkinv_16``)
     - 134,465 (758)
     - 0.002 to 0.196
     - 0.096 to 0.369
     - 2.993 to 3.715
   * - registers
     - 8,288 pins
     -
     -
     -
     - 2.994 to 3.737, mean 3.374

The H-tree delivers the clock to its 16 end nodes within 46 ps of each other
(1.959 to 2.005 ns at the outputs of level 3), where the upper levels of
release 1.4 spread it over 0.32 ns (2.171 to 2.489 ns). The spread at the
registers is 0.743 ns on this reading against 0.743 ns for release 1.4, and
the mean 3.374 against 3.378 ns. What is left of the spread lies below the
end nodes: a gate whose 168 registers spread over 600 um drives three to
five branches and takes up to 0.58 ns, where the lightest groups take half
of that even at the smallest sizes.

Attempts
--------

The attempts were judged at the clock tree stage, with the placement
estimate, which reads the tree later and wider than the routes do. The first
group ran on the placement of the folded RTL with the flow of release 1.4,
the second on the placement of release 1.5 (reset leaves of 64 pins, a macro
ring of 40 um, density 0.32).

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ns)
     - Spread (ns)
     - Kept
   * - tree of release 1.4
     - 3.564
     - 1.189
     - --
   * - H-tree, regions per column, branches within 500 um
     - 3.547
     - 1.347
     - no
   * - as above, every stage below the H-tree sized toward one arrival
     - 3.932
     - 1.361
     - no, weak cells on light loads slow the edges of the stage below
   * - end nodes split in groups of four at their loads' centres, gate
       branches ``clkinv_16``
     - 3.702
     - 1.772
     - no, the level above the end nodes carried unequal loads
   * - end nodes split, leaves and gate branches sized by load, regions
       sized toward the gates
     - 3.687
     - 1.399
     - no
   * - H-tree above the lower levels of release 1.4
     - 3.546
     - 1.107
     - yes
   * - (release 1.5 placement) tree of release 1.4
     - 3.564
     - 1.082
     - --
   * - H-tree above the lower levels of release 1.4
     - 3.541
     - 1.219
     - --
   * - as above, gates and region buffers sized toward the middle group
     - 3.569
     - 1.061
     - yes
   * - as above, and ``buf_1``, ``buf_2`` allowed
     - 3.569
     - 0.914
     - yes
   * - as above, gate branches over 0.15 pF made ``clkinv_16``
     - 3.612
     - 1.150
     - no, the gates grew slower
   * - as above, end nodes split at the rectangle centre (four or six loads)
     - 3.544
     - 0.935
     - no
   * - gate branches of two or three leaves
     - 3.635, 3.576
     - 1.226, 0.959
     - no
   * - leaves within 350 or 450 um
     - 3.551, 3.563
     - 0.783, 0.767
     - 450 um
   * - as above, early groups' branches made smaller
     - 3.530
     - 0.650
     - yes
   * - tree of release 1.4 with its gates and regions sized the same way
     - 3.602
     - 0.886
     - --

On the same placement the H-tree alone gave a wider spread than the tree of
release 1.4 (1.219 against 1.082 ns), and the sizing of the groups below it
took the spread down. With the sizing, the tree of release 1.4 gave 0.886 ns,
so the H-tree gains little on its own at this placement. Its gain is in the
upper levels, whose spread it removes, and in the clock power below.

Reset trunk
===========

Each reset synchronizer now drives the root of its tree through a chain of
``buf_16`` built on the straight line after placement (one beside the
bypass mux, then one each 600 um at most), kept from the repairs like the
tree. The core reset takes three over 1,487 um, the APB reset one over 34 um.
The tree check fails a tree fed through a buffer that is not its trunk and a
buffer in a tree that is not a tree cell. Reset and scan enable leaves now
take up to 64 pins within 600 um (32 within 400 um before). Two scan enable
leaves missed the 1.5 ns slew limit at ss on the extracted routes by up to
0.25 ns and are made ``buf_12`` in the routed edit.

.. list-table::
   :header-rows: 1

   * - Core reset at ss
     - Release 1.4
     - Release 1.5
   * - cells from the bypass mux to the reset pins
     - 312 (9 of them repair buffers before the root)
     - 168 (3 of them the trunk)
   * - delay from the mux output to the 6,237 reset and set pins
     - 5.045 to 5.963 ns
     - 2.855 to 4.298 ns
   * - worst recovery slack, func, ss (sign-off)
     - +4.925 ns
     - +6.422 ns

Routing
=======

The first layouts of the folded RTL overflowed the derated capacity of the
global routes by 1 to 9 tracks, each time in the gcells at the north-east
corner of the east macro of the lower ring bank row (x 2180 to 2228, y 476
to 511 um) and once at the south-east corner of the east VT macro. Some 430
STS map registers stand below that bank row east of it, and their wires turn
down past the corner. A soft blockage over that corner region pushed those
registers into the band, which then overflowed by 44 to 84 tracks, and a
macro edge 1.5 um above the gcell line in place of 0.8 um did not help (2 and
9 tracks). The ring of soft blockage round every macro is now 40 um wide (20
before). At 30 um one track overflowed, at 50 um five; at 40 um no gcell
overflows, on this placement and on the final flow's.

Cell area
=========

The cell area as routed is 524,721 um2, spares included, against 533,188 um2
in release 1.4 and the target of 518,000 um2. The added cells of the routed
layouts, by group (``scripts/added_cells.py``, and the names the layout gives
each kind of added cell):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4 (um2)
     - Release 1.5 (um2)
     - What was done
   * - cells of synthesis, as scan flops and sized
     - 458,575
     - 458,483
     - nothing; synthesis with the area goal gave the same netlist
   * - repair buffers for slew and load (``load_slew*``, ``max_cap*``)
     - 20,038
     - 21,260
     - density 0.38 in place of 0.32
   * - the placer's inverters (``rebuffer*``)
     - 13,467
     - 13,230
     - as above
   * - clock trees
     - 18,506
     - 15,637
     - the H-tree, leaves within 450 um, gates and regions sized
   * - reset and scan enable trees
     - 12,522
     - 7,042
     - leaves of up to 64 pins within 600 um
   * - spare cells
     - 6,807
     - 6,807
     - kept, 714 in 34 groups
   * - hold buffers, port buffers, diodes, ties
     - 3,273
     - 2,262
     - none
   * - all
     - 533,188
     - 524,721
     -

The repair buffers and the placer's inverters serve long data nets of a
placement at 45% utilization. By the kind of cell that drives the net
(``scripts/added_cells.py`` on the placed layouts, which also count the
reset and scan enable tree cells):

.. list-table::
   :header-rows: 1

   * - Driver of the net
     - Release 1.4 (cells)
     - Release 1.5 (cells)
   * - register outputs (``sdfxtp``, ``sdfrtp``, ``sedfxtp``)
     - 1,446
     - 1,766
   * - SRAM outputs
     - 504
     - 637
   * - inverters of synthesis
     - 1,201
     - 964
   * - pins (scan enable and inputs)
     - 448
     - 249
   * - 2:1 multiplexers (the reset bypass mux among them)
     - 309
     - 171

The register outputs are mostly the ring banks' coarse words and the STS
map's entries, which every reorder buffer and egress port reads across the
band, and the SRAM outputs run to the reorder buffers. Three attempts on the
area:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Effect
     - Kept
   * - reset and scan enable leaves of up to 64 pins within 600 um
     - 5,600 um2 less in those trees (397 cells against 729)
     - yes
   * - placement density 0.38 in place of 0.32 (0.42 gave the same)
     - 2,400 um2 less at the global route stage, setup +1.26 ns there
     - yes
   * - timing-driven global placement left out, so the placer adds no
       inverters
     - 800 um2 less at the global route stage, but setup fell to +0.12 ns
     - no
   * - spare setup slack given to area in placement and repair
     - no change in area, 2 tracks of overflow
     - no
   * - synthesis for area
     - the same netlist as before
     - no

No RTL change was made. A designed distribution of the words that the
reorder buffers read from the ring banks, or a pipeline register on them,
would be the next attempt; neither was tried.

Sign-off run
============

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
7211843 in the project's parent folder, so that the lock check compared the
locked testbench, with HOME set to an empty folder and ``build`` linked to an
empty folder, rebuilt the technology setup, synthesis and the layout to GDS,
ran the project's checks on the routed netlist and gave SIGNOFF PASS in 36
minutes, 29 checks passed with lock, the die-area goal met (goals 12 of 12).
Its final DEF (SHA-256 2e6575fa...) equals that of the work tree whose stage
reports, views and pictures the records give. The record check wrote
``runs/signoff.csv``.

.. code-block:: text

   FLOORPLAN CHECK PASS
   TREE CHECK PASS
   XCHECK PASS: 1468674 output bits sampled from core cycle 0 after reset, none unknown
   SCAN PASS: 8 chains in 3 passes, each pattern seen at scan_out after exactly its chain length
   PASS  clocks       ... slew/func/tt_025C_1v80: 149.73 ps (at most 150)
   PASS  mutants      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 1 set aside)
   SIGNOFF PASS grooming_switch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutants check redraws its set on the new RTL. Survivors 3 and 12 are
those that the project's proofs cover; mutant 28 of release 1.4 was set
aside by the check's rule, and mutant 5 (a gate's test enable stuck at 1)
was caught by the gated clock bench, so the design's own bench caught 27 of
30 (90.0%), the figure that binds at a release.

Release run, commit c4e71e7
===========================

The same clone, brought to c4e71e7, whose commits after 7211843 change
documents, ``runs/signoff.csv``, the tools README and the rule and script
that draw the clock picture, ran ``signoff run signoff/grooming_switch.toml
--release`` with ``signoff/pending`` empty: SIGNOFF PASS, 30 checks passed
with lock and record (24 of 24 figures as recorded), in 30 minutes. Every
figure equals that of the sign-off run but the mutants figure, which at a
release counts the design's own bench alone: 27 of 30 (90.0%), with
survivors 3, 5 and 12. ``make views`` in the same clone built every hand-off
view and printed ``VIEWS CHECK PASS``, with core_clk at 3.213 ns mean and
0.258 ns of port skew at ss (``build/views/clock_arrival_func.rpt``).

.. code-block:: text

   PASS  mutants      90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS grooming_switch: 30 passed; not applicable: frozen, rebuilt, levels, faults

Before and after
================

Release 1.4 is the sign-off run of its change (run record Metal-only change
of release 1.4), release 1.5 the sign-off run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup, func, ss (ns)
     - +1.259
     - +1.481
   * - setup, shift, ss (ns)
     - +10.111
     - +9.636
   * - hold, ff (ns)
     - +0.076
     - +0.055
   * - recovery, func, ss (ns)
     - +4.925
     - +6.422
   * - core_clk skew, ss (ns)
     - 0.708
     - 0.707
   * - core_clk mean insertion, ss (ns)
     - 3.217
     - 3.214
   * - core_clk port skew, func, ss (ns)
     - 0.279
     - 0.259
   * - clock slew, tt (ps)
     - 127.8
     - 149.7
   * - cell area as routed (um2)
     - 533,188
     - 524,721
   * - cells after synthesis
     - 38,380 (38,205 laid out)
     - 38,380
   * - cells after placement
     - 45,391
     - 45,107
   * - cells in the final layout
     - 47,403
     - 46,734
   * - spare cells
     - 714 (24 used by the change)
     - 714
   * - wire (m)
     - 5.030
     - 5.016
   * - power at the workload (mW)
     - 121.60
     - 120.04
   * - outside the macros (mW)
     - 41.62
     - 40.06
   * - clock network (mW)
     - 11.45
     - 9.98
   * - registers (mW)
     - 12.42
     - 12.46
   * - combinational cells (mW)
     - 17.76
     - 17.63
   * - scan chains
     - 7 of 1,167 or 1,168 and 1 of 138, SWAP_DONE on none
     - 7 of 1,167 or 1,168 and 1 of 138, SWAP_DONE on one
   * - DRC markers
     - 0
     - 0

Grid fed at the strap ends
==========================

``make ir_strap_ends`` on the work tree's layout, whose final DEF is that of
the sign-off run, gave a drop of 0.526% on VPWR and 0.456% on VGND with the
grid fed at its strap ends only (0.535% and 0.464% on release 1.3), and
``GRID CURRENT PASS``: the worst segment is a VGND via4 at the west strap
ends (27.07, 1664.64 um), 5.13 mA against its limit of 7.47 mA.

What was not done
=================

* The skew target of 0.5 ns and the insertion target of 3.144 ns are not
  reached, nor the cell area target of 518,000 um2 (section Before and
  after).
* The pins keep their edges, but 219 of the 281 stand at other places along
  them than in release 1.4, because the pin placer ran on the changed
  netlist and floorplan. ``core_clk`` keeps its place.
* The trunk and the H-tree are placed and sized by script and routed by the
  router under the ``clock_trunk`` rule; their wires are not drawn by
  script.
