=================
Integration notes
=================

You place ``grooming_switch`` as one hard block. Release 1.6 is laid out
anew from its RTL, which mends two faults of the function of release 1.5
(Release History, section Release 1.6), so the block keeps the outline, the
macros and the edge and layer of every pin, but 212 of the 281 pins stand
at other places along their edges than in release 1.5, and you must take
the abstract and every other view of release 1.6 together. After ``make layout``, ``make
views`` builds everything that chip integration takes from the routed
database into ``build/views`` and checks it.

Views
=====

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner
     - Rests on
   * - ``grooming_switch.gds``
     - layout
     - --
     - the routed DEF merged with the kit's cell and SRAM layouts
   * - ``grooming_switch.lef``
     - abstract
     - --
     - the routed database, with the obstructions cut at the notch
   * - ``grooming_switch_ss_100C_1v60.lib``
     - timing view, functional mode
     - ss_100C_1v60
     - the slow cell Liberty, the SRAM's typical view, the slow parasitics
   * - ``grooming_switch_tt_025C_1v80.lib``
     - timing view, functional mode
     - tt_025C_1v80
     - the typical cell Liberty, the SRAM's typical view, the typical
       parasitics
   * - ``grooming_switch_ff_n40C_1v95.lib``
     - timing view, functional mode
     - ff_n40C_1v95
     - the fast cell Liberty, the SRAM's typical view, the fast parasitics
   * - ``grooming_switch_ss_100C_1v60.spef``,
       ``grooming_switch_tt_025C_1v80.spef``,
       ``grooming_switch_ff_n40C_1v95.spef``
     - parasitics
     - one each
     - the layout's extraction of the corner, as sign-off extracts: the
       PDK's OpenRCX rules for the maximum, nominal and minimum corner
       (``rules.openrcx.sky130A.{max,nom,min}.calibre``) and the sky130A cut
       resistances of the layout settings
   * - ``grooming_switch.v``, ``grooming_switch_pg.v``
     - routed netlist, without and with supply pins
     - --
     - the routed database, without fill, decap and tap cells
   * - ``grooming_switch_func.sdc``, ``grooming_switch_shift.sdc``
     - constraints of each mode
     - all three
     - the block's constraints, with the port budgets tied to one register
       of the routed clock tree
   * - ``clock_arrival_func.rpt``, ``clock_arrival_shift.rpt``
     - clock arrival at the registers
     - all three
     - the netlist, the three SPEF files and the constraints above

Each timing view is written in a session of its own with one corner loaded,
because with several corners loaded the fast view takes the slow corner's
delays. The views are written from the functional constraints without their
``set_driving_cell`` lines, so that an arc holds the block's own delay and no
driver of the constraints. They carry the block's clock tree in their arcs.
The 5% derates of the constraints widen their setup and hold checks at the
inputs, and their clock-to-output arcs carry no derate.

No port path passes through an SRAM macro, so the timing views do not depend
on the macros' timing view. Paths inside the block that do, timed with the
netlist, the SPEF and the SDC, rest on the macros' typical view, which stands
in at every corner with a 10% derate. Those figures are estimates.

The two SDC files read on their own. Each is the mode's constraints with the
shared file inlined, the clocks propagated and the mean clock arrival, which
the source constraints take from a helper of the sign-off tool, fixed to the
clock pin of the register that lies nearest the mean at all three corners. Read a file with
the routed netlist and the SPEF of the corner that you time.

``make views`` ends with ``scripts/check_views.py``, which must print ``VIEWS
CHECK PASS``. It reads the abstract in OpenROAD and finds no warning, no pin
and no obstruction in the notch on any layer, every signal pin on its edge and
the rest of the outline obstructed on every routing layer. It reads each SDC
alone in OpenSTA with the netlist and each corner's Liberty without a warning,
and finds no sourced file, no installed file and no helper call in it. It
also checks that the netlists hold no fill or tap cells, that only
``grooming_switch_pg.v`` connects supplies, and that the longest arc of the
timing views and the net capacitance of the SPEF files fall from the slow to
the fast corner. ``make check_views_bad`` runs the same check on the abstract
before its notch is cut and on ``constraints/func.sdc``, and passes only when
the check fails on the notch and on the installed file.

Outline and pins
================

The block is 2,901.22 x 1,939.36 um with a notch of 580.52 x 647.36 um at its
north-east corner (x from 2,320.70 um, y from 1,292.00 um), a keep-out for the
line interface's clock-synthesis PLL. Nothing of the block lies in the notch.

The sky130 technology LEF defines no OVERLAP layer, and OpenROAD drops every
obstruction of a macro that names an unknown layer (ODB-0176). The abstract
therefore has no OVERLAP outline. Its ``SIZE`` is the bounding box, and the
notch is the part of it without any pin or obstruction on any layer. Outside
the notch, nwell, pwell and li1 to met5 are obstructed over the whole block,
except for the openings in front of the supply straps (see Power). A tool that takes
the block's footprint from its size sees the notch as occupied, so place the
PLL there yourself and fix it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``ing_data``, ``ing_row``, ``ing_spe``, ``ing_mfr``, ``core_clk``,
       ``core_rst_n``
   * - east, below the notch
     - ``egr_data``, ``egr_row``, ``egr_spe``, ``egr_mfr``
   * - south
     - APB, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``

Signal pins are on met3 at the west and east edges and on met2 at the south
edge. Signals use met1 to met4 inside the block.

Power
=====

The supplies VPWR and VGND are the block's met5 straps, 35 of each, 4.8 um
wide at a pitch of 54.4 um, which run east to west. They start 5.06 um inside the west edge. Below the notch (23 of
VPWR, 24 of VGND) they end about 5.06 um inside the east edge, and above it
they end 1.6 um short of the notch. sky130 has no metal above met5, so the
chip grid can join the straps only at their ends, on met5: at the west edge
for all of them and at the east edge for those below the notch. The abstract
leaves met5 open between each strap end and the outline for these joins.

Fed at the strap ends only, as the chip must feed it, the block drops 0.530%
of the supply on VPWR and 0.460% on VGND at 120.73 mW, at the typical corner
with every macro at its Liberty power plus the listed 5 mW. Every grid
segment and via then stays within the technology LEF's average-current limit
at 90 C; the worst, a VGND via4 at the west strap ends (27.07, 1664.64 um),
carries 5.16 mA, 69% of its limit (``make ir_strap_ends`` on the layout of
release 1.6, whose final DEF is that of its sign-off run; run record Grid
fed at the strap ends for the method). Sign-off, which feeds every strap
over its whole length, measured 0.051%. The block and the chip grid share
the limit of 3% of the supply, because their drops add, so with strap-end
feeding the block uses 18% of that
limit and the chip grid may use the rest, up to 2.47% of the supply at the
strap ends. Join every strap end, west and east, with a ring or straps on
met5 at least as wide as the straps; a strap left unjoined at its west end
takes its current through its neighbours and was not analyzed.

Metal fill and the density rules are left to the chip. The block holds no
metal fill, and its DRC ran without the density rules, so run the fill and
the density checks over the block's area at chip level.

Clocks and timing
=================

core_clk runs at 77.76 MHz (12.86 ns) and apb_clk at 50 MHz (20 ns),
asynchronous to it. In shift mode both run at 25 MHz (40 ns). Every port
belongs to one clock domain, and the block synchronizes only the APB handshake
and the resets inside. Drive every other input from logic on its clock, and
read every output with logic on its clock.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, functional mode
     - Budget, shift mode
   * - ``ing_data``, ``ing_row``, ``ing_spe``, ``ing_mfr``
     - core_clk
     - input 5.8 ns
     - input 20 ns
   * - ``egr_data``, ``egr_row``, ``egr_spe``, ``egr_mfr``
     - core_clk
     - output 6.4 ns
     - output 20 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - apb_clk
     - input 8.0 ns
     - input 20 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - apb_clk
     - output 8.0 ns
     - output 20 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - core_clk
     - 6.43 ns each way
     - 20 ns each way
   * - ``scan_in[7]``, ``scan_out[7]``
     - apb_clk
     - 10.0 ns each way
     - 20 ns each way
   * - ``core_rst_n``
     - core_clk
     - asynchronous, at most 12.86 ns to its synchronizer
     - input 20 ns
   * - ``apb_rst_n``
     - apb_clk
     - asynchronous, at most 12.86 ns to its synchronizer
     - input 20 ns
   * - ``scan_en``, ``scan_mode``
     - --
     - held at 0
     - held at 1

A budget is the time that the logic outside the block takes. An input may
arrive at its pin up to its budget after the clock edge, and an output must
reach the logic outside its budget ahead of the next edge. Both count from the
edge as it arrives on average at the block's registers, which is the edge at
the clock pin plus the mean insertion delay below. The least budget of every
port is 0 ns, which the hold checks rest on. The constraints drive each input
with a ``sky130_fd_sc_hd__buf_4`` and load each output with 20 fF.

The insertion delay and port skew below were measured by ``make views`` on the
routed database of release 1.6, with the SPEF files of the views. The
sign-off run gave the same figures for core_clk at ss in its clocks check
(3.242 ns and 0.197 ns for core_clk at
ss_100C_1v60). The port skew is the largest distance of a register on a port
path from the mean. It must stay within 0.5 ns on core_clk and 0.6 ns on
apb_clk, the sign-off rule for a block with macros (3% of the period, at
least 0.5 ns).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion delay
     - Port skew
   * - core_clk
     - ss_100C_1v60
     - 3.241 ns
     - 0.196 ns
   * - core_clk
     - tt_025C_1v80
     - 1.848 ns
     - 0.112 ns
   * - core_clk
     - ff_n40C_1v95
     - 1.252 ns
     - 0.079 ns
   * - apb_clk
     - ss_100C_1v60
     - 1.215 ns
     - 0.193 ns
   * - apb_clk
     - tt_025C_1v80
     - 0.715 ns
     - 0.121 ns
   * - apb_clk
     - ff_n40C_1v95
     - 0.499 ns
     - 0.085 ns

The table gives the functional mode. Shift mode, whose port paths include the
scan ports and every flop with a reset, has the same insertion delays and a
core_clk port skew of up to 0.363 ns at ss against its limit of 1.2 ns
(``clock_arrival_shift.rpt``). The register that each SDC names lies within
3 ps of the mean of either clock at every corner.

Resets
======

Both resets are asserted asynchronously and released through two-flop
synchronizers inside the block, ``core_rst_n`` on core_clk and ``apb_rst_n``
on apb_clk. In functional mode only its synchronizer reads each reset pin, so
a reset may come from any domain and be released at any time. Its path to the
synchronizer is bounded to 12.86 ns and has no hold check. In shift mode
(``scan_mode`` at 1) the synchronizers are bypassed and the reset pins reach
the flip-flops directly, so during test drive ``core_rst_n`` from core_clk
and ``apb_rst_n`` from apb_clk, within their 20 ns budgets.

After ``core_rst_n`` is released, the block clears both VT map pages and
refuses APB accesses with PSLVERR for about 3.4 us, and after ``apb_rst_n`` it
refuses them for 15 apb_clk cycles. Boot software must allow for both, or
retry a refused access. The exact windows are given in the Grooming Switch
Interface Specification, section Resets.

Test
====

``scan_en`` and ``scan_mode`` are 0 in functional mode, and ``scan_out`` is
then 0. In shift mode both are 1, both clocks run at 25 MHz, and eight chains
are open from ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 6 on core_clk
(1,167 or 1,168 flip-flops each) and chain 7 on apb_clk (138). Every chain ends
on a flip-flop with a reset.

The SWAP_DONE register (STATUS bit 18) is an ordinary scan flip-flop on one
of the core_clk chains. In release 1.4 it was a spare flip-flop on no chain.

Metal-only changes
==================

The block holds 34 groups of spare cells (inverters, NAND, NOR, AND-OR and
OR-AND gates, 2:1 multiplexers, buffers and flip-flops with reset) spread
over its logic, as the Grooming Switch Specification describes in section
Spare cells. A logic change found after the base layers of release 1.6 are
made can be built from them with a change to the metal and via layers alone.
The guide Metal-only changes in ``eco/`` gives the files that a change
brings, the make targets in their order and the change's sign-off.

A change is made on the database of release 1.6 with the flow that made
release 1.4. ``make layout`` rebuilds that database from ``rtl/`` and the
layout scripts of the release, so they stay as released while the change is
made. The change's RTL and testbench are a patch in ``eco/`` that make
applies to a copy under ``build/eco/source``, and its settings name the
changed registers, the spare masters and the held layers. The change starts
only from a final DEF whose SHA-256 is the one that the settings give, which
is that of release 1.6's final DEF (``a1627fbd8fe7...``). The steps are:

#. Synthesize the patched RTL with the synthesis script of the release.
#. Compare the new netlist with the released one register by register, on
   random values and, for each register that the settings name, by SAT, and
   stop on any other difference (``scripts/eco_cones.py``).
#. Walk back from each changed register through the new netlist until a net
   of the released netlist is proven equal (by truth table or SAT), and keep
   the old data net where the new next state is it joined with one term.
   Logic nets more than 600 um from the change are not taken, so that no
   spare gate hangs on a far net.
#. Remap the cut logic onto the spare masters alone in synthesis, with every
   other cell of the library barred.
#. Place the remapped cells on free spares by a weighted wire measure that
   keeps long nets on strong drivers, an added register on a free spare
   flip-flop on the same clock, and a free spare buffer on each net of the
   patch that runs beyond 300 um and its driver's reach
   (``scripts/eco_spares.py``).
#. Rewire the spares and the changed registers on the released database,
   lifting dont_touch only on what is rewired and setting it again after
   (``flow/eco_edit.tcl``). Nets that lose a pin lose their wiring, and nets
   that only gain a pin keep it for the router to extend.
#. Route the changed nets in detail, without a global route, in a session in
   which every other net is a special net with its wiring fixed, and splice
   the new routes into the edited DEF (``scripts/eco_wires.py``,
   ``flow/eco_route.tcl``). The router mends antennas with metal alone.
#. Check placement, rules, antennas and wiring, extract, time every mode and
   corner, list the change's own paths (``flow/eco_paths.tcl``), merge the
   GDS and compare it with the release layer by layer
   (``scripts/compare_masks.py``), and prove the changed netlist equal to the
   patched RTL.

No cell is added, moved or resized, fill and taps included, and the spares
that the change does not use keep their tie connections. A spare cell with
a pin that the fixed wiring shuts in is left out and the spares are chosen
again. The spare flip-flops take their clock from the tree like any other
register, so a register built from one loads every cycle and holds its
value through spare logic. One that stands for a gated register needs such
a load enable in spare gates. The spare flip-flops are not scan flops, so a
register built from one is on no scan chain.

The change is signed off with a configuration of its own, which includes
the same locked limits, points at the patched design and the changed layout,
and adds a ``[frozen]`` table with the rebuilt release as its start. The
table keeps the base layers, pins, pin order, outline and clock tree of the
release and the layers via4 and met5. ``base_layers`` holds every cell, fill
included, with the same master in the same place, so the masks below mcon
are reused. ``make views VIEW_SOURCE=build/eco/layout/7_eco ECO_NAME=NAME``
then builds the hand-off views from the changed database.

New wiring is held to met1 to met3 where the router can, and nets that only
gain a pin keep their wiring, met4 included. met4 is not held.

Release 1.4 was a metal-only change of release 1.3. It added STATUS bit 18
(SWAP_DONE) and moved the ID revision to 0x02 with 24 spare cells. The
router took one long new net of that change up to met4, so met4 and via3
differed from release 1.3 while via4 and met5 did not. Holding met4 as well
was tried there and broke the slew limit (run record Metal-only change of
release 1.4, which gives the layers that differ). Releases 1.5 and 1.6
carry that change in their RTL and are laid out anew.

Frame reference
===============

The block locks to the row and multiframe markers of ingress port 0 alone.
The framer of port 0 must deliver markers whenever the block is to carry
traffic, also while its line is down, because after a core reset the block
stays silent until port 0 shows a multiframe marker. Once locked, a port 0
marker that is missing, the row marker at q = 0 included, is bridged by the
flywheel, and only a port 0 marker at a wrong position realigns all ports
(Grooming Switch Interface Specification, section Lock, realignment and
flywheel). The markers of the other ports are only compared with it.

What was not checked
====================

The timing views have not been compared with flat timing of the block at a
chip top. The drop with the grid joined at the strap ends only has not been
analyzed. ``make views`` copies the GDS of the layout and does not run DRC or
LVS on it again. Those ran in sign-off.
