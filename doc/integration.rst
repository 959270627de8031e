=================
Integration notes
=================

You place ``grooming_switch`` as one hard block. ``make views`` writes what
chip integration takes into ``build/views``: the GDS, the abstract LEF, a
timing view for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the
routed netlist, its extracted parasitics and the constraints of both modes.

Outline and pins
================

The block is 2,901.22 x 1,939.36 um with a notch of 580.52 x 647.36 um at
its north-east corner, a keep-out on every layer for the line interface's
clock-synthesis PLL. Nothing of the block lies in the notch.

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

Signals use met1 to met4 and the power grid met4 and met5. The supplies
VPWR and VGND are 35 met5 straps each across the block, which you join from
above. Fed over all of them, the block's static drop was 0.05% on each rail
at 133 mW (second sign-off run, layout of commit 63b5390, typical corner, macros at
their listed estimate). The block and the chip grid share the limit of 3% of
the supply, because their drops add, so the chip grid may use what the block
leaves, and the block's own figure grows where fewer straps are fed.

Clocks and timing
=================

core_clk runs at 77.76 MHz (12.86 ns) and apb_clk at 50 MHz, asynchronous to
it. The port budgets are ingress inputs 5.8 ns, egress outputs 6.4 ns and APB
8 ns in and out, counted from the mean clock arrival at the block's
registers, with a ``sky130_fd_sc_hd__buf_4`` driving each input and 20 fF on
each output. The block's clock tree is about 4 ns deep at ss_100C_1v60, and
the timing views carry it in their arcs. The macros have a typical timing
view only, so every figure through a macro is an estimate with a 10% derate.

Test
====

``scan_en`` and ``scan_mode`` are 0 in functional mode. In shift mode both
are 1, both clocks run at 25 MHz, and eight chains are open from
``scan_in[k]`` to ``scan_out[k]``: chains 0 to 6 on core_clk (1,167 or 1,168
flip-flops each) and chain 7 on apb_clk (138). Every chain ends on a flip-flop
with a reset, so ``scan_out`` is known from reset on in functional mode.

Resets
======

Both resets are asserted asynchronously and released through synchronizers
inside the block. After ``core_rst_n`` is released, the block clears both VT
map pages and refuses APB accesses with PSLVERR for about 3.4 us, and after
``apb_rst_n`` it refuses them for 15 apb_clk cycles. Boot software must
allow for both, or retry a refused access. The exact windows are given in the
Grooming Switch Interface Specification, section Resets.

Frame reference
===============

The block locks to the row and multiframe markers of ingress port 0 alone.
The framer of port 0 must deliver markers whenever the block is to carry
traffic, also while its line is down, because after a core reset the block
stays silent until port 0 shows a multiframe marker. The markers of the
other ports are only compared with it.
