===============
Core reset race
===============

An APB access is in flight at a core reset when it was launched before
``core_rst_n`` asserts. The Grooming Switch Interface Specification, section
Resets, used to keep such an access waiting through the reset and the clear
of the VT pages, after which the core carried it out on the reset state. It
now answers the access as usual when the APB side saw its acknowledge before
the core showed itself not ready, and otherwise refuses it with PSLVERR by the
fifth apb_clk rising edge after the assertion. Either way the access has no
effect after the reset.

RTL change
==========

The state of the APB side that waits for the acknowledge also watches the
synchronized core-ready flag. When the flag falls before the acknowledge is
seen, the request is withdrawn and the access ends with PSLVERR and read data
0, after the usual wait for the acknowledge to be low. The acknowledge is
tested first, so an acknowledge that arrives in the cycle in which the flag
falls gets the usual answer. The flag falls only in a core reset and stays low
until C259, so the request is gone long before the core could take it again.

Test
====

``core_reset_race`` resets the core under a write, 0.5 to 149.5 ns after its
setup phase ended in 1 ns steps, then once more from 50.5 to 109.5 ns, 210
resets in all. The write is in turn to a standby STS entry, to a page 0 entry
after a swap to page 1, or SWAP. The testbench guide (Grooming switch
testbench, section Runs) lists what each reset is checked against. The run
shares its entry with ``core_reset``, so the sign-off still has twelve runs.

The test was run on the work tree of commit 2e139e9, with the RTL change and
the testbench uncommitted. The old RTL is a copy of the RTL with the change
reverted, which is the RTL of 2e139e9, in ``build/core_reset_race/old_rtl``.
``tb/run_bench.py`` takes it through its new ``--rtl`` option:

.. code-block:: text

   python3 tb/run_bench.py --build build/core_reset_race/old --rtl build/core_reset_race/old_rtl \
       --only core_reset --only core_reset_race
   python3 tb/run_bench.py --build build/core_reset_race/new

Results
=======

Both columns come from the run ``test=core_reset,core_reset_race`` of these
two commands. The three figures in a cell are for the standby write, the
page 0 write and SWAP. A late answer is one that came after the core was ready
again, or a PSLVERR after the fifth edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old RTL
     - New RTL
   * - answered as usual, OKAY before the core was ready again
     - 28, 28, 29
     - 29, 29, 30
   * - refused by the fifth apb_clk edge after the assertion
     - 0, 0, 0
     - 41, 41, 40 (all on edge 5)
   * - first delay answered as usual (ns)
     - 80.5, 81.5, 82.5
     - 80.5, 81.5, 82.5
   * - last delay refused (ns)
     - --
     - 96.5, 97.5, 94.5
   * - late answers
     - 125
     - 0
   * - effects after the reset
     - 207
     - 0
   * - ``apb_pready`` outside an access phase
     - 0
     - 0
   * - faults of the whole run, verdict
     - 343, BENCH FAIL
     - 0, BENCH PASS
   * - CPU time of the run (s)
     - 1.34
     - 1.12

On the old RTL no write was refused. Each of the 125 writes that were not
answered as usual was carried out again after the clear and answered late, in
the lines shown 176 to 178 apb_clk edges after the assertion. These lines show
the three failures of the case:

.. code-block:: text

   ERROR: cycle 15081: standby write, core reset 0.5 ns after the setup phase for 1 cycles, phase 1.5 ns:
          75c reads 00000001 after the core reset, expected 00000000
   ERROR: cycle 15538: page 0 write, core reset 1.5 ns after the setup phase for 2 cycles, phase 1.5 ns:
          PSLVERR on apb_clk edge 177 after the core reset, expected by edge 5
   ERROR: cycle 15885: SWAP, core reset 2.5 ns after the setup phase for 3 cycles, phase 1.5 ns:
          008 reads 00000002 after the core reset, expected 00000000
   ERROR: cycle 15905: SWAP, core reset 2.5 ns after the setup phase for 3 cycles, phase 1.5 ns:
          write to standby page 1 refused after the core reset
   ERROR: cycle 16025: SWAP, core reset 2.5 ns after the setup phase for 3 cycles, phase 1.5 ns:
          008 reads 00000001 after the core reset, expected 00000000

The standby entry was written again, the page 0 write met page 0 active and
was refused late, and SWAP started a page check that made page 1 active. The
343 faults are 8 of ``core_reset``, 125 late answers, 207 effects and 3 for
the sweep, which saw no refusal. The old RTL answered as usual like the new
one, from 80.5 ns on at the earliest.

``core_reset`` failed on the new RTL before its change, because it expected
the old behaviour: ``ERROR: cycle 3514: APB write to 7e8: PSLVERR 1, expected
0``, followed by refused reads, since the answer now comes during the clear.
Its write in flight and its writes on E1 are now judged by the new rows. On
the old RTL it fails on them (``the write in flight: OKAY on apb_clk edge 195
after the core reset, after the core was ready again``, ``register ff0 reads
5a5af0f0, expected 00000000``).

Checks on bad inputs
====================

Each check of the test was seen to fail. The copies below were made in
``build/core_reset_race`` and not committed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bad input
     - Outcome
   * - old RTL
     - late answers and effects after the reset, as above, and the sweep
       check, with no write refused
   * - ``apb_pready`` left high after an answer
     - ``ERROR: cycle 299: apb_pready high with no access in its access
       phase``, 42,648 times
   * - request passed through two synchronizers in series
     - answers change at 100.5 to 119.5 ns, and ``the standby write answers
       change outside the second round``, also for the other two writes. No
       other fault.
   * - testbench copy with the first round stretched to 399.5 ns
     - ``SWAP, core reset 221.5 ns after the setup phase for 2 cycles, phase
       5.5 ns was answered before the core reset, so it was not in flight``,
       171 times from 221.5 ns on. The resets from 149.5 to 221.5 ns passed.

Bench and sign-off
==================

``python3 tb/run_bench.py --build build/core_reset_race/new`` passed 12 of 12
runs. With the build done, two repeats with four runs at a time took 5.3 and
5.4 s of CPU time, and the testbench of 2e139e9 took 4.0 to 4.7 s on the same
RTL, with its ``core_reset`` failing as described above. ``core_reset_race`` alone took 0.70 to 1.03 s in three repeats, about
85,000 core_clk cycles. CPU times of single runs varied by up to 0.8 s between
repeats on this machine. ``signoff run signoff/grooming_switch.toml --only
lock,design,bench --out build/core_reset_race/signoff_bench`` passed lock,
design and bench (16 of 16 items).

The counts are printed as log lines and not as ``FIGURE`` lines. With
``FIGURE`` lines, the sign-off's record check failed (``2 figures are not in
runs/signoff.csv``), and the counts move by one or two with the start of a
run, because a setup phase meets its chosen phase of core_clk only within
0.75 ns.

Not checked
===========

* Only writes were reset in flight, and no VT map write. A read in flight and
  the VT writes on E1 remain with ``core_reset``.
* The pins cannot show whether a refused write had been carried out before
  the reset. By the RTL, the core carries out the write about 72 to 85 ns
  after the end of its setup phase, and the APB side samples the acknowledge
  on the next apb_clk edge, 80 or 100 ns after it. The resets between the two
  fall inside the refused delays above, but which resets they were is not
  counted.
* An answer as usual is only held to come before the core is ready again,
  because the specification gives it no bound.
* The latest refusal came on edge 5, the bound itself. The counts hold in
  simulation, where no synchronizer goes metastable.
* Mutants, coverage, the gate-level runs and the rest of the sign-off were not
  run.

Later finding
=============

The sweep reset the core only under writes that were legal before the
reset, and those end OKAY whichever row applies, so it could not show a
fault that a later test found: the core reset also cleared the answer
registers, which the APB side could still load for up to two apb_clk edges
after the acknowledge fell. A refused access whose acknowledge arrived as
the core-ready flag fell then ended OKAY, and an ID read returned 0. The
sentence above on an acknowledge that arrives in the cycle in which the flag
falls held for the handshake only, not for the answer. The run record
Release 1.6 gives the fault, the test ``core_reset_answers`` and the mend.
