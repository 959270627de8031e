=============
Sign-off pass
=============

The third whole run of ``signoff run signoff/grooming_switch.toml --record``,
on the layout of commit aebee30, gave SIGNOFF PASS in 61 minutes at
``-j 12``. The second run, on the layout with the GDS fix alone, was stopped
in its DRC step when the scan_out gates changed the layout, so it gave no
verdict.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  mutants      2 of 2 items passed, 851 s
   PASS  gatesim      20 of 20 items passed, 482 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  rtl          6 of 6 items passed, 1260 s
   PASS  crossings    7 of 7 items passed, 143 s
   PASS  slack        48 of 48 items passed, 358 s
   PASS  clocks       16 of 16 items passed, 634 s
   PASS  electrical   19 of 19 items passed, 351 s
   PASS  ir           2 of 2 items passed, 829 s
   PASS  routing      6 of 6 items passed, 821 s
   PASS  lvs          10 of 10 items passed, 1926 s
   PASS  drc          3 of 3 items passed, 3650 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS grooming_switch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable because the run wrote its figures to
``runs/signoff.csv`` with ``--record``, which was needed since the scan_out
gates moved the placement. The project's own checks passed on the same routed
netlist: the four-state reset check, the scan shift through all eight chains,
and the floorplan check.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (412a8a1)
     - This run (aebee30)
   * - verdict
     - FAIL, drc (6 markers in the notch)
     - PASS
   * - setup slack, worst (func, ss_100C_1v60)
     - 1.704 ns
     - 1.459 ns
   * - hold slack, worst (ff_n40C_1v95)
     - 0.044 ns
     - 0.048 ns
   * - setup slack, shift at ss_100C_1v60
     - --
     - 9.458 ns
   * - clock skew, port skew
     - 0.545, 0.378 ns
     - 0.405, 0.269 ns
   * - clock latency, core_clk at ss_100C_1v60
     - --
     - 3.415 ns
   * - static IR drop, each rail
     - passed
     - 0.054% (0.97 mV)
   * - power at the workload
     - 133.23 mW
     - 134.61 mW (macros 80.0 mW)
   * - placed cells
     - 66,882
     - 67,214
   * - wire length
     - 4,080,300 um
     - 4,117,423 um
   * - DRC markers
     - 6
     - 0

Notes and limits
================

- Paths through the macros rest on their typical timing view with a 10%
  derate, and macro power on the listed 5 mW a macro, so those slacks, the
  power and the IR drop are estimates.
- The IR drop is fed over all 35 met5 straps of each rail, as the block pins;
  the chip grid's own drop is not in it.
- Four of the 30 mutants drawn over all modules survive (26 caught, the bar
  is 85%), none of the 20 in control logic. No input of the testbench reaches
  them, for these reasons:

  .. list-table::
     :header-rows: 1

     * - Mutant
       - Why no output changes
     * - 3, ``sram_256x32``: the upper macro's port-0 read register of bank 0
         also loads on write cycles
       - the bus register takes the previous read on the same edge, and
         nothing else reads that register
     * - 11, ``address_generator``: bit 1 of the slot inverted in the
         check ``slot <= 11``
       - for a 4-bit slot the check depends on bits 3 and 2 alone, so the
         mutant is equivalent; the prover did not decide it in time
     * - 14, ``vt_map``: the page-0 macro reads on every lookup
       - while page 1 is live those reads are never selected, because the
         lookup data follows the delayed lookup page
     * - 16, ``clock_gate``: one STS map write port clocked on the inverted
         clock
       - a write lands half a cycle early on a standby page that nothing reads
         in the next cycle

- The missed-request count and its status bit are never incremented in any
  run: at VT_CAPACITY 8 a bank has at least 12 port-1 slots a window for at
  most 8 requests, so no legal page makes a request miss.
- Coverage leaves seven points unreached (99.0% of lines, 97.3% of branches):
  the missed count's carry path, the scan_mode arm of the reset synchronizer
  (functional runs hold scan_mode at 0), the default arm of the swap state
  machine, and one arm of a reorder half that is clocked only when it is
  taken.
- DRC ran the kit's deck without the density rules, which the configuration
  does not ask for, and no metal fill is drawn.
- The SRAM macros are black boxes for DRC and LVS.
