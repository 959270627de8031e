==================
Release 1.4 change
==================

Release 1.4 is release 1.3 with one more status bit. STATUS bit 18,
SWAP_DONE, is set in the cycle in which a requested swap takes effect, and
ID reads revision 0x02 (Grooming Switch Interface Specification, sections
STATUS and Revision history). The change is to be made on the released
layout with spare cells and metal alone, so the RTL change is kept to one
register and the gates in front of it.

Release 1.3 is rebuilt from ``rtl/`` and from the scripts, so they stay as
released. The RTL and testbench change is kept in ``swap_done.patch``, a
unified diff against the tree, and it is applied to a copy.

What the patch holds
====================

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/address_generator.sv``
     - ``fill_page`` loads ``fill_page_load`` every cycle, which is
       ``grant_page`` in lead slot 4 and ``fill_page`` otherwise, as before;
       new output ``fill_page_change``, true where ``fill_page_load`` differs
       from ``fill_page``
   * - ``rtl/config_bridge.sv``
     - New input ``active_page_change``, register ``swap_done`` on core_clk
       with the core reset, STATUS bit 18, ID revision byte 0x02
   * - ``rtl/grooming_switch.sv``
     - ``fill_page_change`` of the address generator drives
       ``active_page_change``
   * - ``tb/grooming_switch_tb.sv``
     - Test ``swap_done``, ID checks at revision 0x02, SWAP_DONE left out of
       the STATUS checks of the other tests
   * - ``tb/README.rst``
     - Row for ``swap_done``
   * - ``tests/xcheck/xcheck_tb.sv``
     - ID check of the four-state reset check at revision 0x02
   * - ``design.json``
     - ``swap_done`` joined to the ``swap`` run, which keeps the bench at
       twelve runs

ACTIVE_PAGE is ``fill_page`` of the address generator, which loads
``grant_page`` in lead slot 4. ``fill_page_change`` compares the value that
``fill_page`` loads with the one it holds, so it is true in the cycle at whose
end ACTIVE_PAGE changes and in no other. Written so, the value that it loads
is a net that the released netlist already has (the data input of the
``fill_page`` register), and the spare logic needs only to compare it with the
register's output. SWAP_DONE is set from it, and a clearing write in
the same cycle leaves it set. A refused swap never changes ``fill_page``, so
it never sets the bit. A first version set the bit where ``fill_page_next``
differs from ``fill_page``; at the first reload of the lead counter after a
lock, which can jump from slot 3 to slot 10, the two differ six cycles before
ACTIVE_PAGE changes (design review, section Review of the metal-only
change).

Applying it
===========

The targets in ``eco/Makefile`` work on a copy in ``build/release_1_4``:

.. list-table::
   :header-rows: 1

   * - Target
     - Effect
   * - ``make -C eco tree``
     - copies the committed tree (``git archive HEAD``), checks the patch with
       ``patch -p1 --dry-run`` and applies it
   * - ``make -C eco bench``
     - runs every run of the patched ``design.json`` on the patched RTL
   * - ``make -C eco bench_release_1_3``
     - runs ``swap_done`` on the release 1.3 RTL in ``rtl/`` and passes only
       when it fails on SWAP_DONE
   * - ``make -C eco xcheck``
     - runs the four-state reset check on the patched RTL
   * - ``make -C eco patch``
     - writes ``swap_done.patch`` again from the copy

``bench``, ``bench_release_1_3`` and ``xcheck`` make the copy when it is
missing and use it as it stands otherwise. ``tree`` always starts again from
the committed tree. To change the patch, you edit the files in the copy and
run ``make -C eco patch``.

You can also apply it by hand to any copy of the tree:

.. code-block:: sh

   patch -p1 --dry-run < eco/swap_done.patch
   patch -p1 < eco/swap_done.patch
   python3 tb/run_bench.py

The testbench hunks are small and local (a task block after ``follow_swap``,
one line each in ``expect_status``, the budget and the dispatch, and the ID
constants), so that the patch still applies after other changes to the
testbench. Check it with ``--dry-run`` after every such change.

The swap_done test
==================

The test runs on the ``swap_first`` and ``swap_second`` cases with traffic and
checks the whole STATUS word after every step. Bits 23:19 are judged on their
own in each read.

.. list-table::
   :header-rows: 1

   * - Step
     - SWAP_DONE
   * - swap taken before the lock
     - 1
   * - write of 1 to bit 18
     - 0
   * - read decoded on the edge that takes a swap at the frame boundary
     - 0, with SWAP_PENDING 1 and the old page
   * - read after that swap
     - 1
   * - writes of 0 and of 1 to every bit but 18
     - 1
   * - write of 1 to bit 18
     - 0
   * - read decoded on the edge after the edge that takes a swap
     - 1, with the new page
   * - clearing write decoded on the edge after the edge that takes a swap
     - 0
   * - refused swap while traffic runs
     - 0
   * - clearing write decoded on the edge that takes a swap
     - 1
   * - APB reset, with MISALIGNED[5] set
     - 1, with MISALIGNED[5]
   * - swap checked and waiting for the frame boundary, then a core reset
     - 1 before the reset, 0 after it and after the frame boundary that
       would have taken the swap

The testbench never reaches inside the design, so the swap edge is found from
the pins. ACTIVE_PAGE changes on the core_clk edge of the bench cycle 14
cycles before the egress frame boundary (``SWAP_EDGE``). The two reads fix
that edge: the read decoded on it still shows the old page, and the read
decoded on the next edge shows the new one. An access is decoded on the fifth
core_clk edge after its launch edge, the apb_clk edge after its setup phase,
so the test moves apb_clk by whole nanoseconds until a launch edge falls in
the core_clk period that it needs. The two clearing writes are aimed in the
same way, one cycle apart, and only a bit whose set wins over the clear
passes both.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``make -C eco bench``
     - patched
     - 12 of 12 runs passed, 7.2 s of simulation in all, 1.22 s for
       ``swap,swap_done``
   * - ``make -C eco bench_release_1_3``
     - release 1.3
     - ``swap_done`` failed with 12 errors, the first ``ID reads 47530108``,
       then ``SWAP_DONE reads 0 after a swap taken before the lock, expected
       1`` and every other check that expects 1
   * - ``make -C eco xcheck``
     - patched
     - XCHECK PASS, with ID 0x47530208 and STATUS 0x0004000D after the swap
   * - ``swap_done`` alone, RTL copies with one fault each
     - see below
     - every copy fails ``swap_done``

Each check of ``swap_done`` that expects SWAP_DONE to be 0 also holds on the
release 1.3 RTL, where the bit always reads 0, and that RTL cannot show
whether a clearing write meets the swap edge. These checks were seen to fail
on copies of the patched RTL with one fault each, each run with ``python3
tb/run_bench.py --rtl DIR --only swap_done`` in the patched copy of the tree:

.. list-table::
   :header-rows: 1

   * - Fault
     - First failing check
   * - clear wins over set
     - SWAP_DONE reads 0 after a clearing write on the edge that takes the
       swap, expected 1
   * - write of 1 to bit 18 ignored
     - SWAP_DONE reads 1 after writing 1 to bit 18, expected 0
   * - set by the swap request instead of by the swap
     - SWAP_DONE reads 1 read on the edge that takes the swap, expected 0,
       and after a refused swap
   * - no core reset on ``swap_done``
     - SWAP_DONE reads 1 after the core reset, expected 0
   * - SWAP_DONE on bit 19
     - SWAP_DONE reads 0 and STATUS bits 23:19 read 01 after a swap taken
       before the lock
   * - pending swap kept through the core reset
     - SWAP_DONE reads 1 after the core reset, expected 0, because the
       swap is taken as soon as the reset ends

Not covered
===========

Only ``swap_done`` judges SWAP_DONE. The other tests take swaps without
following the bit, so their STATUS checks leave bit 18 out. The four-state
check ran on the patched RTL only. The netlist and placed runs of it, the
scan shift simulation, the layout change and its sign-off need the metal-only
netlist, which this patch does not make (integration notes, section
Metal-only changes).
