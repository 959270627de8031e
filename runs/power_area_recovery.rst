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
