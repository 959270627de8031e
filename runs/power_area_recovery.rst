=======================
Power and area recovery
=======================

The grooming switch draws 131.75 mW at the workload in sign-off (tt corner),
and 50 mW of that is the listed power of the ten SRAM macros, which no layout
change moves. This record finds where the remaining 81.75 mW goes, and which
part of it the layout or the RTL adds without need.

Measurement on release 1.2
==========================

Every figure in this section comes from one run: the sign-off of release 1.2,
made with ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
71c0cf5 (release 1.2 is commit 6f90a38, with the same design inputs). The
breakdown script reads that run's layout stages, its per-instance power table
at the workload, its activity and its fast-corner timing tables. You can
repeat it from the top of that clone, whose build folder holds the run, with::

   B=build
   S=$B/signoff/grooming_switch
   python3 scripts/power_breakdown.py \
     --instances $S/power/instances.tsv --clocks $S/power/clocks.log --report $S/report.json \
     --limits signoff/grooming_switch.limits.toml --activity $S/activity/activity.tcl \
     --sta-func $S/timing/func/ff_n40C_1v95/sta.tsv --sta-shift $S/timing/shift/ff_n40C_1v95/sta.tsv \
     --synthesized $B/flow/synth/grooming_switch.v \
     --stage floorplan=$B/layout/1_floorplan.def --stage place=$B/layout/3_place.def \
     --stage cts=$B/layout/4_cts.def --stage route=$B/layout/5_1_grt.def \
     --stage finish=$B/layout/6_final.def \
     --lef $B/kit/platform/lef/sky130_fd_sc_hd_merged.lef \
     --lef $B/kit/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
     --liberty $B/kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
     --liberty $B/kit/sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
     --json power_breakdown.json

It ran in 14 s on one thread. All powers below are at the tt corner in mW.

Power by group
--------------

The clock network is the set of cells that sign-off counts as clock (every
cell with a clock on an output pin): the tree inverters and buffers and the
34 clock gates. Registers leave out the 102 spare flops, which are counted
with the spare cells.

========================= ======= ========== ==========
Group                     Cells   Area (um2) Power (mW)
========================= ======= ========== ==========
Clock network                 849     20,314     14.905
Registers                   8,308    260,176     18.730
Combinational logic        37,906    257,411     17.824
Macros (instance power)        10  1,907,126     29.971
Macros (listed power)          --         --     50.000
Spare and tie cells           769      7,013      0.314
Fill, tap and diode cells 286,454  2,649,854      0.001
Total                     334,296  5,101,893    131.745
========================= ======= ========== ==========

Mapped back to sign-off's groups (spare flops to sequential, spare gates, ties,
fill, taps and diodes to combinational), the sums match the report to the
fifth decimal place:

====================== ======== =========== ==========
Figure of the report   Sum (mW) Report (mW) Difference
====================== ======== =========== ==========
clock_power_mw          14.9052     14.9052   +0.00000
sequential_power_mw     19.0443     19.0443   +0.00000
combinational_power_mw  17.8244     17.8244   +0.00000
macro_power_mw          79.9714     79.9714   -0.00000
power_mw               131.7454    131.7454   +0.00000
====================== ======== =========== ==========

Most of the clock power is in the lower levels of the tree:

============================== ===== ==========
Clock level                    Cells Power (mW)
============================== ===== ==========
Leaves (clock_leaf)              606      6.783
Branches (clock_branch)          158      4.477
Region buffers (clock_region)     21      1.850
Upper levels, roots and trunks    30      1.509
Clock gates                       34      0.285
============================== ===== ==========

Power by unit
-------------

Registers and macros are placed in a unit by their names. Combinational cells
from synthesis and the cells added by the layout carry no unit in their names,
so each was placed by its connections, in this order:

#. A cell whose fan-in starts only at the banks' coarse output registers and
   whose output cone reaches only the reorder buffers is crossbar logic (747
   cells). The crossbar keeps no names after synthesis.
#. Otherwise, a cell whose output cone (traced up to registers, macros, tree
   cells and output ports) reaches one unit belongs to that unit (36,022
   cells).
#. Otherwise, a cell whose fan-in cone starts in one unit belongs to it (431
   cells).
#. The rest stay unattributed: 55 cells with 0.007 mW.

"Added" counts every cell that is not in the synthesized netlist. The clock
tree holds all 849 clock network cells, the clock gates included.

========================== ========= ===== =========== ===== ===== ====== ========= ========
Unit                       Registers mW    Synthesized mW    Added mW     Macros mW Total mW
========================== ========= ===== =========== ===== ===== ====== ========= ========
Ring buffer                    1,648 7.440         505 0.313 1,751  4.535    23.985   36.273
Clock tree                        --    --          34 0.285   815 14.620        --   14.905
Reorder buffers                1,600 3.375      16,011 3.077 2,369  2.952        --    9.404
VT map                           237 0.863          85 0.004   356  0.085     5.986    6.938
Crossbar                          --    --         297 1.108   450  3.866        --    4.974
STS map                        3,739 3.858       9,562 0.000 1,483  0.013        --    3.871
Read scheduler                   515 1.132       2,141 0.415   254  0.261        --    1.809
Ingress                          106 0.476          64 0.037   282  0.762        --    1.274
APB interface and bridge         264 0.785         463 0.004   356  0.002        --    0.791
Address generator                118 0.479         317 0.067    69  0.080        --    0.625
Spare cells                       --    --          --    --   714  0.314        --    0.314
Time base                         53 0.222         210 0.044    21  0.029        --    0.296
Egress registers                  24 0.088           9 0.000    97  0.147        --    0.235
Scan enable and mode trees        --    --          --    --   442  0.016        --    0.016
Reset synchronizers                4 0.012          --    --     9  0.000        --    0.012
Reset tree                        --    --           2 0.000   301  0.000        --    0.000
Unattributed                      --    --          35 0.007    20  0.000        --    0.007
========================== ========= ===== =========== ===== ===== ====== ========= ========

The listed 50 mW of the macros (5 mW each, 40 mW in the ring buffer and 10 mW
in the VT map) is not in the table. The reset and scan enable trees draw no
power at the workload, because reset and scan_en hold still during it.

Cells added by the layout
-------------------------

A cell is placed in the first stage whose DEF holds it and the synthesized
netlist does not. Its cause comes from its name, checked against the stage
that added it: the placer's inverters (``rebuffer``) at placement and the
setup repair's buffers (also ``rebuffer``) on the global routes, ``load_slew``
for slew, ``max_cap`` for capacitance, ``hold``, ``input`` and ``output`` for
the ports, ``antbuf``, ``antload`` and ``ANTENNA`` diodes for antennas,
``remap`` for logic the setup repair rebuilt, and tie cells by their master.
No cell is named for fanout (``fanout`` or ``split``), and no added cell was
left without a cause. The hold repair after detailed routing added nothing
(its log reads "No hold repair needed").

========= =========================== ===== ========== ==========
Stage     Cause                       Cells Area (um2) Power (mW)
========= =========================== ===== ========== ==========
Placement Slew                        2,779     17,577      6.056
Placement Setup (placer's inverters)  2,886     14,073      5.431
Placement Capacitance                   372      1,727      0.343
Placement Spare cells                   714      6,807      0.314
Placement Reset and scan enable trees   706     12,139      0.000
Placement Tie                            55        206      0.000
Placement Scan-out gates                  8         51      0.000
CTS       Clock tree                    815     19,549     14.620
CTS       Ports                         271      1,330      0.348
CTS       Hold                          154        967      0.054
CTS       Slew and capacitance           18         85      0.009
Route     Slew                          382      2,017      0.180
Route     Setup (repair)                180        950      0.125
Route     Antenna                       253      1,808      0.124
Route     Hold                          263      1,065      0.055
Route     Setup (logic rebuilt)          18        106      0.015
Route     Capacitance                    19         76      0.009
Finish    Antenna diodes                 20         50      0.000
========= =========================== ===== ========== ==========

Fill and tap cells (286,330 of them) are left out. Besides these, the layout
resized or remapped 11,393 synthesized cells and removed 169.

The repair and placement cells on data nets (the slew, capacitance, setup,
hold, port, antenna and tie rows) draw 12.75 mW, and 89 % of that is in three
units:

=============== ===== ===== =========== ============== ==========
Unit            Cells Slew  Capacitance Setup (placer) All causes
=============== ===== ===== =========== ============== ==========
Ring buffer     1,751 1.324       0.296          2.774      4.535
Crossbar          450 2.952       0.001          0.790      3.866
Reorder buffers 2,369 1.620       0.025          1.252      2.952
Ingress           282 0.189       0.000          0.324      0.762
=============== ===== ===== =========== ============== ==========

Each added buffer or inverter was traced back through other added repeaters
to the first driver that is not one. Grouped by that root, the trees are
mostly small (3,336 of the 4,569 trees are a single cell), and their power
sits on a few kinds of root:

=============== ================= ===== ===== ==========
Unit            Root driver       Trees Cells Power (mW)
=============== ================= ===== ===== ==========
Crossbar        Synthesized logic   147   430      3.846
Ingress         Register             84   429      2.807
Reorder buffers Synthesized logic 1,585 2,066      2.683
Ring buffer     Register            448   768      1.470
Ring buffer     Macro output        300   465      0.498
Ring buffer     Synthesized logic   116   217      0.461
=============== ================= ===== ===== ==========

The trees with the most power all hang on crossbar outputs:

======= ======= ======== ===== ========== ========== =======================
Root    Net     Unit     Cells Area (um2) Power (mW) Causes
======= ======= ======== ===== ========== ========== =======================
_38942_ _09037_ crossbar    13        101      0.142 setup repair 11, slew 2
_38951_ _09046_ crossbar     7         60      0.076 placer 5, slew 2
_39517_ _09612_ crossbar     6         61      0.069 placer 1, slew 5
_39575_ _09670_ crossbar     5         66      0.069 placer 1, slew 4
_39411_ _09506_ crossbar     6         61      0.068 placer 1, slew 5
_39343_ _09438_ crossbar     5         66      0.068 placer 1, slew 4
_39622_ _09717_ crossbar     6         64      0.065 slew 6
_39329_ _09424_ crossbar     6         49      0.065 placer 1, slew 5
_39287_ _09382_ crossbar     6         68      0.065 placer 1, slew 5
_38975_ _09070_ crossbar     5         48      0.064 placer 1, slew 4
_39505_ _09600_ crossbar     4         60      0.063 slew 4
_39626_ _09721_ crossbar     4         56      0.063 slew 4
_39455_ _09550_ crossbar     4         60      0.062 slew 4
_39635_ _09730_ crossbar     5         46      0.062 placer 1, slew 4
_39566_ _09661_ crossbar     4         49      0.058 slew 4
_39509_ _09604_ crossbar     4         44      0.058 slew 4
_39278_ _09373_ crossbar     4         50      0.057 slew 4
_39420_ _09515_ crossbar     6         36      0.057 placer 3, slew 3
_39333_ _09428_ crossbar     3         45      0.056 slew 3
_39281_ _09376_ crossbar     3         45      0.056 slew 3
======= ======= ======== ===== ========== ========== =======================

Hold buffers
------------

The 417 hold buffers (154 from the clock tree step, 263 from the repair on the
global routes) take 2,032 um2 and 0.109 mW. From each, the netlist was walked
forward to the register pins it feeds and back to the registers or ports that
launch its path. The skew is the capture register's clock latency minus the
launch register's, both at ff from sign-off's timing tables (the shift mode
where the capture pin is a scan input, func otherwise). Where a buffer serves
more than one register pair, the pair with the largest skew is taken.

================== =======
Skew (ns)          Buffers
================== =======
Below 0.0                0
0.0 to 0.1              52
0.1 to 0.2             199
0.2 to 0.3               8
No launch register     158
================== =======

Every one of the 259 buffers between two registers sits on a path whose
capture clock arrives later than its launch clock, and 225 of them serve
exactly one register pair, so their skew is exact. 199 of the 259 are on scan
paths (captured at SCD in the shift mode) and 60 on functional paths. Of the
158 without a launch register, 115 start at an input port and 43 reach no
register or port within the walk. The captures of these 158 are data pins for
108 of them, and reset pins or macro data and address pins for the rest.

=============== =============== ======= ==============
Launch unit     Capture unit    Buffers Mean skew (ns)
=============== =============== ======= ==============
Ring buffer     Ring buffer          67         +0.100
Reorder buffers Reorder buffers      60         +0.121
STS map         STS map              47         +0.135
Reorder buffers STS map              34         +0.168
Reorder buffers Ring buffer          21         +0.131
Read scheduler  Ring buffer           6         +0.158
Ring buffer     STS map               6         +0.169
Ingress         Ingress               6         +0.048
Other pairs                          12         +0.135
=============== =============== ======= ==============

Registers that hold their value on a free-running clock
-------------------------------------------------------

A register group is an RTL register name with its trailing indices stripped,
so that an array forms one group. A register counts as ungated when its clock
can be traced from its clock pin back to core_clk without passing a clock
gate (sky130_fd_sc_hd__sdlclkp); 4,560 of the core_clk registers are gated.
The toggle rate is the Q pin's density divided by 77.76 MHz (transitions per
cycle), and the relative density is half of it (the Q density over the
clock's own 155.52 M transitions per second). A group is
listed when its bits toggle in fewer than 10 % of cycles on average. The leaf
clock column gives each register's share of the power of the leaf inverter
that drives it, in proportion to its clock pin capacitance from Liberty over
all the pin capacitance on that leaf net, so the wire is shared the same way.

"Held by" tells how a register keeps its value: an enable flop
(sky130_fd_sc_hd__sedfxtp), a gate whose input takes the register's own Q
(the AND-OR cell named), or no feedback at all, where the register is loaded
every cycle with a value that does not change.

116 groups with 2,078 bits qualify. They draw 7.688 mW in the registers and
2.996 mW of leaf clock power. The 25 groups with the most register power are:

=============================================== ==== ================ ================= ============== =============== =======================
Register group                                  Bits Relative density Toggles per cycle Registers (mW) Leaf clock (mW) Held by
=============================================== ==== ================ ================= ============== =============== =======================
u_sts_map.source_slot                            384           0.0000            0.0000          1.410           0.584 no feedback
u_sts_map.source_port                            288           0.0000            0.0000          1.057           0.461 no feedback
u_sts_map.source_kind                            192           0.0000            0.0000          0.705           0.283 no feedback
u_sts_map.inverse_set_slot                        64           0.0000            0.0000          0.235           0.086 a22o from Q 55, none 9
u_sts_map.inverse_set_port                        48           0.0000            0.0000          0.176           0.065 a22o from Q
u_read_scheduler.port1_tag                        44           0.0482            0.0965          0.152           0.046 no feedback
u_ring_buffer.g_bank[0].u_bank.u_hi.port1_rdata   32           0.0360            0.0720          0.133           0.042 enable flop
u_ring_buffer.g_bank[0].u_bank.u_lo.port1_rdata   32           0.0359            0.0719          0.133           0.039 enable flop
u_ring_buffer.g_bank[2].u_bank.u_lo.port1_rdata   32           0.0277            0.0553          0.131           0.035 enable flop
u_ring_buffer.g_bank[2].u_bank.u_hi.port1_rdata   32           0.0276            0.0551          0.131           0.034 enable flop
u_ring_buffer.g_bank[3].u_bank.u_lo.port1_rdata   32           0.0244            0.0488          0.131           0.042 enable flop
u_ring_buffer.g_bank[1].u_bank.u_lo.port1_rdata   32           0.0234            0.0467          0.130           0.040 enable flop
u_ring_buffer.g_bank[1].u_bank.u_hi.port1_rdata   32           0.0235            0.0471          0.130           0.041 enable flop
u_ring_buffer.g_bank[3].u_bank.u_hi.port1_rdata   32           0.0245            0.0490          0.130           0.044 enable flop
u_config_bridge.access_wdata                      32           0.0000            0.0000          0.123           0.043 enable flop
u_vt_map.g_page[1].u_page.port0_rdata             32           0.0000            0.0000          0.123           0.033 enable flop
u_vt_map.g_page[0].u_page.port0_rdata             32           0.0000            0.0000          0.122           0.033 enable flop
u_config_bridge.missed_total                      32           0.0000            0.0000          0.117           0.045 gate from Q 14, none 18
u_config_bridge.answer_rdata                      32           0.0000            0.0000          0.117           0.043 no feedback
u_ring_buffer.g_bank[1].u_bank.port1_tag_delay    33           0.0467            0.0934          0.115           0.040 no feedback
u_read_scheduler.port1_row                        32           0.0449            0.0897          0.114           0.040 no feedback
u_ring_buffer.g_bank[2].u_bank.port1_tag_delay    33           0.0485            0.0970          0.113           0.032 no feedback
u_ring_buffer.g_bank[3].u_bank.port1_tag_delay    33           0.0422            0.0843          0.112           0.036 no feedback
u_ring_buffer.g_bank[0].u_bank.port0_tag_delay    33           0.0384            0.0768          0.112           0.034 no feedback
u_vt_map.g_page[0].u_page.port1_rdata             26           0.0000            0.0000          0.100           0.037 enable flop
=============================================== ==== ================ ================= ============== =============== =======================

No group in the list is held by a mux2 from its own Q. The enable flops
keep their value without a mux, but their clock pins still draw power every
cycle.

Largest avoidable consumers
---------------------------

The repair and placement buffers on data nets are the largest: 12.75 mW,
nearly all of it slew repair at placement (6.06 mW) and the placer's
inverters (5.43 mW). They gather on the crossbar's merged word, which fans
out to all eight reorder buffers (3.87 mW), on the ingress registers that
drive the ring buffer's write data (2.81 mW), and on the ring buffer's own
registers and macro outputs. The second is the set of core_clk registers that
hold their value on an ungated clock, 7.69 mW in the registers and 3.00 mW of
their leaf clock share. The STS map's resolved source fields alone (864 bits
of source_slot, source_port and source_kind) take 3.17 mW plus 1.33 mW of
leaf clock, although their Q never toggles at the workload, because they are
loaded every cycle from the slot entries without an enable or a clock gate.
The third is the clock tree above the leaves: the branches, region buffers
and upper levels draw 7.84 mW for the 606 leaves, of which the clock tree
step made 252 clkinv_16. The hold buffers are not among them, at 0.11 mW and
2,032 um2.

What was not measured
---------------------

* The activity comes from a simulation without cell delays, so glitch power
  is left out, as sign-off notes.
* The macros' instance power is what their Liberty gives for the workload
  activity. Nothing here splits it into reads, writes and clock.
* Unit attribution by connectivity is a rule, not a fact of the design. The
  crossbar rule depends on the names of the banks' coarse registers, and
  logic shared by several units goes to the unit of its fan-in.
* For a hold buffer that serves several register pairs, the skew shown is
  that of the worst pair for hold, so it leans towards a later capture clock.
  For the 225 buffers that serve one pair it is exact.
* The leaf clock share is allotted by pin capacitance. The share of the
  branch and upper levels of the tree is not allotted to register groups.
* How much of the clock tree above the leaves a layout change can save was
  not measured.

Fixes
=====

The fixes went at the causes that the measurement named, in the order of
their size, and each was judged at the clock tree stage with
``make power_estimate`` (``scripts/estimate_power.tcl``), which gives the
groups above for any stage from the activity of an earlier sign-off run. It
read 52.15 mW outside the macros on the clock tree stage of release 1.2,
against 51.77 mW in sign-off, and it reads nets that a change adds, such as
the outputs of new clock gates, at the activity propagated to them, which
for a gated clock is that of the free clock. A layout that looked closed was
then routed and given a partial sign-off (slack, clocks, power). Every
layout was built at full size on four threads, and each repeats exactly.

Quiet registers on the free clock
---------------------------------

The SRAM wrappers' read data registers, the ring banks' coarse words, the
STS map's resolved source table and its inverse tables now sit behind clock
gates (commit 095f19f; specification, section Test structures). 884 enable
flops became plain scan flops, and synthesis gave 38,205 cells and
6,118 um2 less area. The change was reviewed before its first layout (design
review, section Review of the register clock gates). The first layout put all
864 source table registers behind one gate, which gave them 1.45 ns of gate
delay and 2.4 ns of skew in the clock tree estimate (G5), so the table has a
gate for each egress port's part. The locked testbench passed, coverage
stayed at 99.1% of lines and 97.3% of branches, and the mutants check caught
26 of 30 at its bar (run record Mutant survivors, section Register clock
gates).

The registers now draw 12.41 mW against 19.04 mW, and the clock network
11.44 mW against 14.91 mW, because the leaves and branches behind a closed
gate do not switch. The STS map's registers fell from 3.86 to 0.22 mW and
the ring buffer's from 7.44 to 4.86 mW. The counts of the review (G3) hold:
the SRAM port 0 read data and the coarse words load in a quarter to a third
of the traffic cycles, so their gates save less than those of the source
table.

Setup repair of the whole design
--------------------------------

The first routed layout with the gates had 546,582 um2 of cells, 1,358 um2
more than release 1.2, although synthesis gave 6,118 um2 less. Its clock
tree stage missed the setup margin by 12 ps on one path, and
the repair then sized every cell of the design together: 7,146 cells, 5,949
of them up. The flow now runs setup repair through a hook
(``tools/setup_repair.tcl``) that changes the failing paths alone, and on the
global routes it repairs to 1 ns, the setup that the release keeps for later
metal-only changes. The clock tree stage then resized 3 cells, the cell area
as routed fell from 546,582 to 533,188 um2, and setup at ss came to +1.258 ns.

Buffers and inverters of placement
----------------------------------

Placement's repair buffers and the placer's inverters stay the largest
avoidable consumer, 11.7 mW on 5,525 cells after the fixes above. Three
attempts did not pay:

* The placer left the netlist alone (``-keep_resize_below_overflow 0``). The
  repair then added 4,708 buffers in 3,719 nets against 3,158 buffers and
  2,869 inverters, and in the power estimate of the routed layout of the old
  RTL the cells added by the layout drew 14.73 mW against 12.68 mW.
* The placer's inverter pairs were taken out after placement, as its buffers
  are (1,714 inverters). On the routed layout with the gates this saved
  0.36 mW and 2,345 um2, and the skew grew from 0.708 to 0.766 ns in a
  partial sign-off, within the spread that a new placement brings.
* A denser placement (0.42 against 0.32) shortened the wire by 2% and took
  285 buffers and 293 inverters out at placement, and left 3 tracks of
  overflow in the placement's routing estimate against 1 at 0.32.

Power recovery on the global routes (``repair_timing -recover_power``, with
1.2 ns of setup kept) resized no cell. A designed tree for the coarse words
that every reorder buffer reads was not tried.

Clock tree
----------

A gate's branches are now ``clkinv_8``. With four ``clkinv_16`` branches a
gate took 0.78 ns at ss and its registers saw the clock last. In the clock
tree estimate this brought the latest gated registers 0.15 ns earlier. The
attempts below on skew and insertion delay were judged at the clock tree
stage, with the spread and mean of every core_clk register's arrival in the
placement estimate, which reads them later and wider than sign-off does (the
layout kept has 3.461 and 0.858 ns there against 3.217 and 0.708 ns in
sign-off):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Mean (ns)
     - Spread (ns)
     - Kept
   * - release 1.2, the tree without gates on the new registers
     - 3.459
     - 0.922
     - --
   * - the gates and ``clkinv_8`` branches below them, the layout kept
     - 3.461
     - 0.858
     - yes
   * - early cells of the upper level and of the regions made smaller until
       within 0.1 ns of the latest (old RTL)
     - 3.577
     - 0.811
     - no, the mean grows as much as the spread falls
   * - every level sized toward the median arrival, up and down
     - 3.589
     - 0.720
     - no, as above
   * - each gate sized by its branches (``sdlclkp_1``, ``_2``, ``_4``)
     - 3.554
     - 0.741
     - no, as above, and its routes overflowed by 1 track
   * - clusters of the first upper level held within 500 um
     - 3.778
     - 0.912
     - no, a third upper level

The tree keeps nine stages to every register. What spreads the arrivals is
the wire of the upper levels: the upper levels of the west half drive cells
up to 950 um apart, and the latest cells of its first upper level deliver the
clock 0.33 ns after the earliest of the east half. Sizing can only slow the
early branches, which moves the mean up by as much as the spread comes down,
and a span limit on the clusters adds a level. Meeting both the skew and the
insertion delay aims needs a tree whose upper levels balance their wire, which
was not built.

Before and after
================

Release 1.2 is its sign-off run from a clean clone of 71c0cf5, release 1.3
the sign-off run ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of 041eb0b (run record Release 1.3). The breakdown of release 1.3 is the
script above on that layout and on the partial sign-off of a work tree whose
final DEF is byte-identical to it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Target
   * - power outside the macros (mW)
     - 51.77
     - 41.61
     - 46.6 or less, met
   * - clock network (mW)
     - 14.91
     - 11.44
     - 13.0 or less, met
   * - registers, spare flops included (mW)
     - 19.04
     - 12.41
     - --
   * - combinational cells (mW)
     - 17.82
     - 17.75
     - --
   * - macros, 50 mW listed included (mW)
     - 79.97
     - 79.98
     - --
   * - total at the workload (mW)
     - 131.75
     - 121.58
     - --
   * - cell area as routed, spare cells included (um2)
     - 545,224
     - 533,188
     - 518,000 or less, not met
   * - core_clk skew over all registers, ss (ns)
     - 0.889
     - 0.708
     - 0.5 or less, not met
   * - core_clk mean insertion delay, ss (ns)
     - 3.144
     - 3.217
     - no worse than 3.144, not met
   * - core_clk port skew, func, ss (ns)
     - 0.344
     - 0.279
     - 0.5 or less, met
   * - clock slew at the registers, tt (ps)
     - 109
     - 128
     - 150 or less
   * - hold buffers
     - 417
     - 280
     - --
   * - cells: synthesized, placed, final
     - 38,212, 45,594, 47,956
     - 38,205, 45,391, 47,403
     - --
   * - utilization at freeze, as placed
     - 45.52%, 47.55%
     - 45.40%, 47.41%
     - --
   * - routed wire (m)
     - 5.04
     - 5.02
     - --
   * - setup, func, ss (ns)
     - +1.492
     - +1.259
     - +1.0 or more, met
   * - hold, ff (ns)
     - +0.096
     - +0.076
     - +0.05 or more, met
   * - recovery, func, ss; removal, func and shift, ff (ns)
     - +5.358; +0.397, +0.127
     - +4.927; +0.299, +0.156
     - positive, met

Power by unit, in mW with the macros' instance power and without the listed
50 mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 1.3
   * - ring buffer (8 macros 23.99)
     - 36.27
     - 33.15
   * - clock tree and gates
     - 14.91
     - 11.44
   * - reorder buffers
     - 9.40
     - 9.93
   * - VT map (2 macros 5.99)
     - 6.94
     - 6.50
   * - crossbar
     - 4.97
     - 4.64
   * - STS map
     - 3.87
     - 0.23
   * - read scheduler
     - 1.81
     - 1.80
   * - ingress
     - 1.27
     - 1.55
   * - APB interface and bridge
     - 0.79
     - 0.79
   * - address generator
     - 0.63
     - 0.62
   * - time base, egress registers, spare cells, scan trees
     - 0.86
     - 0.92

The reorder buffers and the ingress drew 0.5 and 0.3 mW more, on the repair
buffers of a placement that moved with the new gates. The hold repair added
280 buffers against 417.

What is open
============

* The skew and insertion delay aims are not met (section Clock tree). The
  best layout by skew of the attempts is the one kept, 0.708 ns at 3.217 ns.
* The cell area aim is not met. The registers (251,243 um2) and the logic of
  synthesis (204,297 um2) make 455,540 um2 of the 533,188 um2, and the
  attempts on the buffers of placement gained at most 2,345 um2.
* The placement's buffers and inverters, 11.7 mW, stay the largest
  avoidable consumer; a designed tree for the coarse words was not tried.
* The power estimate of a layout stage reads a gated clock's subtree at the
  activity of the free clock when the gate is new, so it overstated the
  clock power of the layout with the gates by about 3 mW.
