=================
Rebank capacities
=================

The requirements accept VT_CAPACITY from 8 to 16, and the design is laid out
at 8. At 8 the same-bank map puts 8 fine requests into one bank, so the case
that the rebank depends on, 16 requests in one bank in one window, was never
reached. ``make rebank`` builds the testbench with Verilator at VT_CAPACITY 12
and 16 and runs ``latency`` and ``same_bank`` on the RTL at each capacity. It
was run on a clean clone of commit 3ceca2d, whose RTL is that of a761857,
with an empty HOME, and the whole target took 7 minutes 51 seconds with four
compile jobs. Every figure below was printed by that run.

No run failed at 12 or 16, and no RTL was changed.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - VT_CAPACITY 12
     - VT_CAPACITY 16
   * - latency, STS-1, STS-3c, STS-12c, VT1.5 (clocks)
     - 432, 432, 432, 432
     - 432, 432, 432, 432
   * - VT1.5 bytes measured in ``latency``
     - 37,315
     - 49,754
   * - egress bytes checked in ``latency``, wrong
     - 320,216, 0
     - 320,216, 0
   * - most requests in one bank in one window, ``same_bank``
     - 12
     - 16
   * - egress bytes checked in ``same_bank``, lost
     - 17,808, 0
     - 17,808, 0
   * - MISSED_COUNT at the end of ``same_bank``
     - 0
     - 0
   * - clocks with fine reads on both ports of one bank, ``same_bank``
     - 684
     - 855

The same-bank map puts every VT source in time slots 0, 4 and 8, so every
request of a window falls into one bank. The monitor counted the requests of
each bank as each window started, and the largest count equals the capacity.
At 16 the 12 port 1 slots of a window cannot serve the 16 requests alone, and
both ports of the bank carried fine reads in 855 clocks.

.. code-block:: text

   test=same_bank,bank_requests=16,dual_grants PASS  cpu   0.14 s  wall   0.16 s
                                    same_bank_lost_bytes 0
                                    bank_requests_max 16
                                    dual_grant_clocks 855
   figure same_bank_lost_bytes: expected 0, printed 0  PASS
   5 of 5 figures as expected

Cases at 16
===========

``make_cases.py --vt-capacity 16`` stopped at the refused page ``VT index
15``, whose check passes at 16 because the 4-bit index field holds no value
out of range. The two range steps of the refused and registers cases are now
made only below 16. The cases at 8 that this gives are identical to those in
``tests/cases`` (``diff -r``).

The first build of the target set the parameter through a parameter of the
testbench. The sign-off's design check failed it (``fail bench/parameters:
1 overrides of the design's parameters``), and hierarchical ``defparam`` is
not supported by Verilator, so ``run_bench.py --param`` now compiles a copy
of the testbench with the override on ``dut``. The testbench in
``design.json`` instantiates the design as before.

Checks on bad inputs
====================

Each new check was seen to fail. The single-port scheduler is a copy of the
work tree in ``build/rebank/single_port`` in which ``port0_free`` is held at
0, so that port 0 takes no fine read. In that copy the testbench reports up
to 1,000 errors instead of 20, so that the register reads at the end are
shown. The copy was not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bad input
     - Outcome
   * - single-port scheduler, VT_CAPACITY 16
     - ``latency`` passes, because no bank gets more than 5 requests.
       ``same_bank`` fails: ``same_bank_lost_bytes 673``, ``register 00c
       reads 000002a4, expected 00000000`` (676 missed requests),
       STATUS with the missed bit set, ``dual_grant_clocks 0`` and ``ERROR:
       bank port monitor: no clock had fine reads on both ports of one
       bank``. The target's figure check fails on
       ``same_bank_lost_bytes``.
   * - expected latency 431 for VT1.5 (``--expect latency_vt15_clocks=431``)
     - ``figure latency_vt15_clocks: expected 431, printed 432  FAIL``
   * - ``latency`` with ``+bank_requests=16 +dual_grants``, a map that does
       not reach the worst case
     - ``ERROR: bank port monitor: at most 5 requests in one bank in one
       window, expected 16``
   * - expected figure that no run prints (``same_bank`` alone with the
       latency figures expected)
     - ``figure latency_vt15_clocks: expected 432, printed by no run  FAIL``
   * - case folder that does not exist
     - ``ERROR: cycle 287: case file
       /var/cache/grooming_build/rebank/no_such_folder/same_bank_table.hex
       is missing``
   * - cases made for 12 in the build at 16
     - ``ERROR: cycle 308: the cases were made for VT_CAPACITY 12 but ID
       gives 16``

Before the testbench checked for its case files, a run from a missing folder
still failed, but only on a STATUS read, because the simulator only warns
about a missing memory file.

At 8
====

The testbench changed, so the sign-off runs were repeated at 8 on the same
work tree: ``python3 tb/run_bench.py --build build/rebank/vt8`` passed 12 of
12 runs with the figures of the sign-off, ``signoff run
signoff/grooming_switch.toml --only design,bench`` passed both groups (16 of
16 bench items), and ``make model_test`` passed its 9 tests.

Not run
=======

* Neither capacity was synthesized for this record or laid out, and no
  netlist at 12 or 16 was simulated. The cell counts at both are in the run
  record VT capacity.
* Mutants and coverage were not run at 12 or 16.
* The other ten sign-off runs were run once at each capacity on the builds
  of the target, outside it, and all passed. They are not part of
  ``make rebank``.
* The monitor watches the scheduler's registered grants, not the macro pins.
  The bytes of both ports are checked at egress by the testbench.
