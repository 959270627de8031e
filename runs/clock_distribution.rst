============================
Clock and reset distribution
============================

Up to release 1.1 the clock trees came from the router's own tree builder
with a skew bound of 0.3 ns and no rule for clock nets. Sign-off's setup
report at ss showed the launch path of core_clk to ``u_core_reset.stage_last``
passing 14 stages, with an ``inv_1`` at the fourth and a ``buf_2`` and a
``clkbuf_2`` at the ninth and tenth, which pad the early branches to the late
ones. The tree held 1,347 buffers with 210 mm of wire, and the clock nets
took 13.7 mW of the 51 mW outside the macros. The core reset reached its
6,235 pins through a serial chain of 24 ``load_slew`` buffers that the
electrical repair had left, and arrived at the far flops 7.4 ns after it left
its synchronizer.

Release 1.2 builds both clock trees, the reset trees and the scan enable and
scan mode trees by script, as the specification's section Clock and reset
distribution describes. This record gives the attempts that led there and
the figures before and after.

Clock tree attempts
===================

Each attempt was built on the placement of release 1.1 in a scratch session
of the clock tree stage, and timed with parasitics estimated from the
placement at ss in ``func``. The latency is the mean over every tenth
register, and the setup slack is that before any repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean latency (ns)
     - Spread (ns)
     - Setup slack (ns)
     - Cells
   * - tree builder, skew bound 0.3 ns (release 1.1)
     - 3.363
     - 3.295 to 3.427
     - -0.259
     - 1,378
   * - clkbuf_8 leaves of 24 pins, clkbuf_16 branches, regions and upper
       levels of four, gates at the region level
     - 4.347
     - 3.711 to 5.016
     - -1.313
     - about 500
   * - tree builder limited to clkbuf_8 and clkbuf_16
     - 4.004
     - 3.849 to 4.077
     - -0.594
     - 1,078
   * - clkinv_16 levels, each gate driving one clkinv_16 beside it
     - 3.378
     - 3.029 to 3.858
     - -0.814
     - 519

At ss a ``clkbuf_16`` switches no faster than 0.19 ns even unloaded, and
0.41 ns with 0.18 pF, while a ``clkinv_16`` takes 0.22 ns with 0.23 pF. A
tree of clock buffers therefore lost about 0.2 ns at every stage, and the
tree builder, limited to strong buffers, lost 0.6 ns against its own tree
of mixed cells. The inverter tree matched the tree builder's mean latency
with a third of the cells. After the stage's repairs it gave 2.636 ns of
setup slack against 2.406 ns for the tree builder, the same hold slack at ff
(0.050 against 0.052 ns) and an estimated clock power of 11.8 mW against
12.0 mW.

Its spread of 0.8 ns came from the west of the core, where the registers
took the clock up to 0.4 ns late, because the single root stood at the centre
of the registers, 1.2 mm east of the west macros. The tree was then split at
the middle of the core. The west half's root hangs from the trunk cell of the
right phase whose tap brings the mean arrival of the west registers nearest
that of the east ones (0.018 ns apart on the layout of this release, with
parasitics estimated from the placement), and the
trunk ends at the east half's root.

Sign-off's clocks check on the first routed inverter tree failed on slew at
the typical corner: 118 of 8,410 clock pins above 150 ps, worst 193 ps at
``u_apb_interface.fresh``. The apb_clk root drove all 13 of its leaves, and a
gate's single inverter drove up to 10 leaves spread over 700 um, which left
slow edges at the leaves' inputs. Leaves now take 24 pins within 250 um, each
gate drives branches that stand beside it, and apb_clk has upper levels of
four. The next routed layout passed the check with 111 ps at worst.

Leaf cells
==========

The clkinv_16 leaves passed every check, but the clock nets took 16.95 mW at
the workload against 13.73 mW for the tree builder's tree, because some 600
leaf inputs of 0.041 pF each switch every cycle. A ``clkinv_8`` takes
0.022 pF. The routed layouts below were timed by sign-off's slack, clocks and
power checks on the work tree, with everything else as in this release.

.. list-table::
   :header-rows: 1

   * - Leaves
     - Mean insertion, ss (ns)
     - Skew, ss (ns)
     - Port skew, func, ss (ns)
     - Slew, tt (ps)
     - Clock power (mW)
     - Setup, ss (ns)
     - Hold, ff (ns)
   * - tree builder (release 1.1)
     - 3.457
     - 0.380
     - 0.250
     - 107
     - 13.73
     - +2.039
     - +0.075
   * - clkinv_16, 24 pins within 250 um
     - 3.215
     - 0.826
     - 0.286
     - 111
     - 16.95
     - +1.424
     - +0.052
   * - clkinv_8, 24 pins within 250 um
     - 3.169
     - 0.887
     - 0.310
     - 158, 72 pins over 150
     - 14.04
     - +1.423
     - +0.096
   * - clkinv_8, 20 pins within 200 um
     - 3.335
     - 1.249
     - 0.488
     - 124
     - 15.17
     - +1.707
     - +0.058
   * - clkinv_8, made clkinv_16 above 0.16 ns at ss (release 1.2)
     - 3.144
     - 0.889
     - 0.344
     - 109
     - 14.91
     - +1.492
     - +0.096

Smaller leaves kept the edges sharp but took more leaves, branches and wire,
so they saved less power and spread the arrivals further. Each leaf now
starts as a ``clkinv_8`` and is made a ``clkinv_16`` where its registers see
more than 0.16 ns of slew at ss with the parasitics estimated from the
placement; 252 of 606 leaves took the larger cell. apb_clk's upper level now
takes six loads, which left it four stages in place of six and cut its mean
insertion at ss from 1.63 to 1.41 ns.

Reset trees
===========

The first reset trees were built on the first placement and left unmarked.
The placement's repair took them out and rebuilt the core reset as a chain
of 30 buffers, and recovery at ss fell to 1.58 ns. With the tree cells marked
the repairs buffered the nets between them instead (12 nets in placement, 24
at routing), so the core reset flops saw 4 to 28 buffers. With the nets
marked too, the timing-driven placement left the root near its driver and
1.9 mm from the cells it drives, and the final report stopped on 1.83 ns of
slew at their inputs. The levels above the leaves are now moved to the centre
of the buffers they drive after the timing-driven placement. Every core reset
pin sees 4 buffers, every APB reset pin 2, every scan enable pin 7 and every
scan mode load 3 (``make check_trees``).

The core reset now takes 6.03 ns at ss from the synchronizer's output to
the farthest reset pin, against 7.37 ns through the chain of release 1.1.
Of that, 2.58 ns lie between the synchronizer and the root: the bypass mux
stands at the synchronizer near the west edge, the wire from it to the root
is not part of the tree, and the repair put nine buffers on it. The tree
itself takes 3.45 ns (root 0.90 ns, second level 1.36 ns, first level 0.53
ns, leaf 0.60 ns at ss), because its upper nets reach across the core with
up to 0.83 pF. A trunk built by script from the mux to the root, as for
scan_en, was not tried. Recovery and removal hold with more margin than
before in every mode and corner but removal in shift, which fell by 26 ps at
ss and 7 ps at ff:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - Release 1.1 (ns)
     - Release 1.2 (ns)
   * - recovery
     - func
     - ss
     - +4.254
     - +5.358
   * - recovery
     - func
     - ff
     - +9.481
     - +9.907
   * - recovery
     - shift
     - ss
     - +10.180
     - +11.578
   * - removal
     - func
     - ss
     - +0.568
     - +1.176
   * - removal
     - func
     - ff
     - +0.184
     - +0.397
   * - removal
     - shift
     - ss
     - +0.383
     - +0.357
   * - removal
     - shift
     - ff
     - +0.134
     - +0.127

Figures
=======

The figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean
clone of commit 71c0cf5 (release 1.2) and on the clean clone of commit
439767b (release 1.1), both SIGNOFF PASS. The skew is the spread of the
clock arrival over every register clock pin, from the sign-off's timing
reports, and the tree cells and levels come from the clock tree stage and
the tree check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - core_clk mean insertion delay, ss / tt / ff (ns)
     - 3.457 / 1.933 / 1.283
     - 3.144 / 1.802 / 1.233
   * - core_clk skew over all registers, ss / tt / ff (ns)
     - 0.380 / 0.192 / 0.136
     - 0.889 / 0.456 / 0.305
   * - core_clk port skew in func, ss / tt / ff (ns)
     - 0.250 / 0.127 / 0.089
     - 0.344 / 0.181 / 0.124
   * - apb_clk mean insertion delay, ss / tt / ff (ns)
     - 1.034 / 0.597 / 0.407
     - 1.412 / 0.828 / 0.573
   * - apb_clk port skew in func, ss (ns)
     - 0.025
     - 0.126
   * - worst clock slew at a register, tt (ps)
     - 107
     - 109
   * - core_clk stages from the pin to a register
     - 13 to 16
     - 9 at every register
   * - clock tree cells (gates not counted)
     - 1,378
     - 815
   * - weakest cell above the leaves
     - ``inv_1``
     - ``sdlclkp_4`` (the gates); otherwise ``clkinv_16``
   * - clock power at the workload (mW)
     - 13.73
     - 14.91
   * - total power at the workload (mW)
     - 130.86
     - 131.75
   * - cells, synthesized / placed / final
     - 38,212 / 45,018 / 47,420
     - 38,212 / 45,594 / 47,956, spares included
   * - utilization as placed
     - 47.35%
     - 47.55%
   * - cell area as routed (um2)
     - 539,037
     - 545,224
   * - routed wire (m)
     - 5.04
     - 5.04
   * - setup slack, func, ss (ns)
     - +2.039
     - +1.492
   * - hold slack, ff / tt / ss (ns)
     - +0.075 / +0.155 / +0.338
     - +0.096 / +0.192 / +0.357
   * - recovery slack, func, ss (ns)
     - +4.254
     - +5.358
   * - removal slack, func, ff (ns)
     - +0.184
     - +0.397

The tree has a shorter insertion delay at every corner, sharp edges, no
cell weaker than a ``clkinv_16`` above the leaves apart from the gates, and
41% fewer cells. The tree builder's tree stays better on three figures. Its
skew is less than half, because it pads the early branches with weak cells,
which the designed tree does not do. Its clock power is 1.2 mW lower,
because its 1,378 cells are small, while 252 of the designed tree's leaves
must be ``clkinv_16`` to keep the edges at the registers within 150 ps at tt.
Its apb_clk insertion is 0.4 ns shorter, because the designed apb_clk tree
gives its 144 spread registers four stages.

The setup slack fell from 2.04 to 1.49 ns, but not through the clock. The
worst path now runs from ``u_address_generator.window_base[1]`` through the
scheduler's adder chain into ``u_read_scheduler.next_request[5][17]``. Its
capture register takes the clock 0.26 ns after its launch register, so the
skew helps it, and the same path had 2.76 ns in release 1.1, so the loss
lies in its data path, which the placement changed along with the reset
trees and the spare cells. Hold at ff is better than before, so the designed tree is
kept.

Aim not reached
===============

The mean insertion delay at ss stays above the aim of 2.5 ns. core_clk
enters at the west edge, and the three trunk stages and the west root take
about 1.3 ns before the first upper level. Below that every register sees an
upper level, a region buffer or a clock gate, a branch and a leaf, and at ss
these take 0.35 to 0.55 ns each, because their nets carry 0.1 to 0.5 pF
across the 2.9 x 1.9 mm core. A shorter tree would need fewer levels, that is
larger loads on each stage, which slows every stage as much as it saves.
The clock pin stays on the west edge with the ingress pins, as the
specification's pin table gives it.
