===================
Second review cases
===================

A second review of the plan described five cases in which the design could
misbehave. Each case got a testbench test, which was run on the RTL of commit
706e73c (the signed-off design) and then on the RTL of commit a761857. Two
cases failed on the old RTL and were fixed there. The other three passed, and
each of their tests was seen to fail on a copy of the old RTL with the fault
of the case put in by hand. The copies were not committed.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - Test
     - RTL of 706e73c, first error
     - RTL of a761857
     - Fault put into a copy of 706e73c
   * - ``back_to_back``
     - pass
     - pass, 240 accesses, 12 to 15 apb_clk cycles each, all 13 phase bins
     - ``apb_pready`` raised as soon as the acknowledge is seen: fail,
       ``APB read of 000: PSLVERR 1, expected 0``
   * - ``vt_reset``
     - fail, ``VT page 0 word 0 reads c8d3d537 after the core reset,
       expected 0``. All 512 words kept their values over each reset, and
       445 egress bytes came from stale VT entries.
     - pass, 68,808 egress bytes checked, 0 wrong
     - not needed
   * - ``apb_reset_race``
     - fail, ``iteration 0 (B0, reset 10.50 ns after the launch edge for
       5.75 ns): OKAY read returned the withdrawn read's data``. Checks that
       hold for any correct design failed in 6 of 84 iterations: 4 reads
       returned the withdrawn read's data, and 2 writes were answered OKAY
       and never carried out.
     - pass, 84 iterations, no stale answer or lost write
     - not needed
   * - ``concatenation``
     - pass
     - pass
     - check that does not skip ignored entries: fail, ``CHECK_RESULT 5,
       expected 0``. STS-12c source taken from its slot field: fail on the
       first egress byte of that port.
   * - ``silent_port``
     - pass
     - pass
     - lock on the AND of all ports' markers: fail, the egress never shows
       a row marker

Fixes
=====

VT pages after a core reset (``vt_reset``). The VT pages are macros, so a core
reset left them as they were, and after power-up they hold random values. An
entry that software never wrote could look valid and send another
connection's bytes. The core now writes 0 to all 256 words of both pages
after the release of its reset and flags itself ready only then, on core_clk
edge C259 instead of C3. The four-state reset check was changed with it: it
now reads the first and last VT words as 0 at the end, and confirms that every
macro starts unknown. On the old RTL it fails with ``VT page 0 word 0 reads
xxxxxxxx after the clear, expected 0``, and with the unknown start turned off
it fails with ``an SRAM array is known after it was set to x``.

Withdrawn requests after an APB reset (``apb_reset_race``). The APB reset
clears the request, but the core can already have sampled it and will serve
it. The old rule launched a new access as soon as the acknowledge read low,
which it still did before the old acknowledge had risen. The APB side now
refuses every access whose setup phase ends on the first 14 apb_clk edges
after its release. The Grooming Switch Specification, section Clock domains
and resets, derives the length.

Measured windows
================

.. list-table::
   :header-rows: 1

   * - Reset
     - Refused
     - Carried out
   * - core
     - setup phase on E2 up to A1, with A1 0.66 ns and 15.90 ns after C259
     - setup phase on E1 (answered after C259), and on A2 with A1 5.50 ns
       and 17.44 ns after C259
   * - APB
     - setup phase on B0 to B14, 4 times each (on the old RTL, up to B4)
     - setup phase on B15 to B20, 4 times each

Layout of the fixed RTL
=======================

The RTL of a761857 synthesized to 39,909 cells (39,664 before) and ran
through the unchanged layout scripts. Detailed routing ended with 0
violations and no antenna violation.

.. code-block:: text

     scene     setup WNS   setup TNS  hold WNS    hold TNS
     func_ss       1.498       0.000     0.323       0.000
     func_ff       4.769       0.000     0.081       0.000
     shift_ss      9.573       0.000     0.199       0.000
     shift_ff     12.014       0.000     0.081       0.000

The project's own checks passed on it: the four-state reset check on the RTL,
the synthesized and the placed netlist, the scan shift of all eight chains,
the floorplan check and its mutants, the supply check on its failing input,
and the equivalence of the synthesized and the placed netlist with the RTL.

Open
====

* The refusal window after an APB reset is a fixed count of 15 apb_clk
  cycles. It holds for the specified clocks and for the present core
  service, and must be made longer if either changes.
* ``vt_reset`` fills the VT pages over APB, because the sign-off forbids the
  testbench to reach inside the design, and the macro model starts from zero.
  Random contents at power-up are covered only by the four-state check, in
  which the macros start unknown.
* ``apb_reset_race`` withdraws only VT map reads, with the reset asserted 10.5
  to 38 ns after the launch. A withdrawn write is tested once, in
  ``apb_reset``.
* An access in flight across a core reset now waits about 3.4 us for its
  answer. An APB master with a shorter time-out would abort it.
