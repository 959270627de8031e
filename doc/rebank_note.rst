===========
Rebank note
===========

The memory release withdraws the 512x32 macro. The grooming switch was
planned on five of them: two data banks of two macros each and one macro for
the VT map. It now uses ten ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros and
keeps the 432-clock latency and the 12-clock byte cycle.

What changed
============

.. list-table::
   :header-rows: 1

   * - Part
     - 512x32 plan
     - 256x32 release
   * - ring of 1,024 words of 64 bits
     - 2 banks of 2 macros, 512 rows
     - 4 banks of 2 macros, 256 rows, bank = address[1:0]
   * - bank ports a byte cycle
     - 2 banks x 24 port slots
     - 4 banks x 24 port slots: 3 writes, 3 coarse reads and 18 fine reads each
   * - VT map
     - one macro, both pages
     - one macro a page, lookups on port 1, register access on port 0
   * - read of a macro
     - half a cycle, registered at once
     - unchanged
   * - latency and byte cycle
     - 432 clocks, 12 clocks
     - unchanged

The write address runs free, and every read address is computed from it.
Consecutive words go to consecutive banks, so each bank is written every
fourth clock and the bank of a source byte depends on its time slot modulo 4
alone. A coarse read trails the write by 414 words, which is no multiple of
4, so it never meets the write's bank. The technology setup removes the
withdrawn macro from its run-time copy of the kit and fails if any view of it
is left.

Results
=======

Both results of the requirements are met by the testbench on the RTL and, in
the whole sign-off run, on the synthesized and routed netlists (sign-off
check gatesim, three random starts and one of all ones). The rows at the
laid-out VT_CAPACITY of 8 come from the sign-off run of commit 33e3dd3 (run
record Grid fed at the strap ends): its bench check gave the figures, and its
gatesim check passed every run on both netlists. The sign-off runs of
commit 0824e01, on the layout of release 1.0, and of commit 71c0cf5, on the
layout of release 1.2, gave the same figures.

The rows at VT_CAPACITY 12 and 16 are RTL runs at that capacity, made by
``make rebank`` on commit 3ceca2d. Neither capacity was laid out, and no
netlist at either was simulated.

.. list-table::
   :header-rows: 1

   * - Result
     - Required
     - Measured
     - Testbench run
   * - latency of STS-1 connections
     - 432 clocks
     - 432
     - ``latency``
   * - latency of STS-3c connections
     - 432 clocks
     - 432
     - ``latency``
   * - latency of STS-12c connections
     - 432 clocks
     - 432
     - ``latency``
   * - latency of VT1.5 connections
     - 432 clocks
     - 432
     - ``latency``
   * - full load, every VT source in one bank
     - no byte lost
     - 0 bytes lost, MISSED_COUNT reads 0
     - ``same_bank``
   * - throughput
     - 8 bytes in and 8 out a clock
     - 8.000 and 8.000
     - ``workload``
   * - latency of STS-1, STS-3c, STS-12c and VT1.5 connections,
       VT_CAPACITY 12, RTL only, not laid out
     - 432 clocks
     - 432, 432, 432, 432
     - ``latency`` of ``make rebank`` on 3ceca2d
   * - full load, every VT source in one bank, VT_CAPACITY 12, RTL only,
       not laid out
     - no byte lost
     - 12 requests in one bank a window, 0 bytes lost, MISSED_COUNT reads 0
     - ``same_bank`` of ``make rebank`` on 3ceca2d
   * - latency of STS-1, STS-3c, STS-12c and VT1.5 connections,
       VT_CAPACITY 16, RTL only, not laid out
     - 432 clocks
     - 432, 432, 432, 432
     - ``latency`` of ``make rebank`` on 3ceca2d
   * - full load, every VT source in one bank, VT_CAPACITY 16, RTL only,
       not laid out
     - no byte lost
     - 16 requests in one bank a window, 0 bytes lost, MISSED_COUNT reads
       0, both ports of one bank granted fine reads in 855 clocks
     - ``same_bank`` of ``make rebank`` on 3ceca2d

Latency is measured on tagged payload bytes as egress pin cycle less ingress
pin cycle less the difference of their offsets from the row marker, and a
run prints a figure only when every connection of its type agrees. The
latency run crosses row, frame and multiframe boundaries, uses a slot-reversing
STS map and has VT sources in every bank and every VT position. The same-bank
run puts every VT source in time slots 0, 4 and 8 at the full VT_CAPACITY of
its build and maps the last request of a window to egress time slot 0.

At VT_CAPACITY 8 a bank sees at most 8 fine requests a byte cycle against its
18 fine port slots, so no request can miss. The worst case of the plan, 16
requests in one bank, is served by granting both ports of a bank whenever
both are free. ``make rebank`` runs that case on the RTL at VT_CAPACITY 16,
with a monitor bound into the read scheduler. In the same-bank run one bank
received 16 requests in a window, both of its ports carried fine reads in
the same clock, and no request was missed. A copy of the scheduler that
grants no fine read on port 0 missed 676 requests and lost 673 bytes in the
same run, as the 12 slots of port 1 predict (run record Rebank capacities).
At 8 the same-bank map does not reach this case, and the laid-out design
has not been simulated with it.
