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
     - Tests ``swap_done`` and ``swap_done_lock``, ID checks at revision
       0x02, SWAP_DONE left out of the STATUS checks of the other tests
   * - ``tb/README.rst``
     - Rows for ``swap_done`` and ``swap_done_lock``
   * - ``tests/xcheck/xcheck_tb.sv``
     - ID check of the four-state reset check at revision 0x02
   * - ``design.json``
     - ``swap_done`` and ``swap_done_lock`` joined to the ``swap`` run, which
       keeps the bench at twelve runs

ACTIVE_PAGE is ``fill_page`` of the address generator, which loads
``grant_page`` in lead slot 4. ``fill_page_change`` compares the value that
``fill_page`` loads with the one it holds, so it is true in the cycle at whose
end ACTIVE_PAGE changes and in no other. Written so, the value that it loads
is a net that the released netlist already has (the data input of the
``fill_page`` register), and the spare logic needs only to compare it with the
register's output. SWAP_DONE is set from it, and a clearing write in
the same cycle leaves it set. A refused swap never changes ``fill_page``, so
it never sets the bit. A first version set the bit where ``fill_page_next``
differs from ``fill_page``. At the first reload of the lead counter after a
lock, which can jump from slot 3 to slot 10, the two differ six cycles before
ACTIVE_PAGE changes, as the design review found (Grooming Switch Design
Review, section Review of the metal-only change) and as the
``swap_done_lock`` test below shows.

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

The testbench hunks are small and local (a block of tasks after
``follow_swap``, one line in ``expect_status``, one line for each test in the
budget and in the dispatch, and the ID constants), so that the patch still
applies after other changes to the testbench. Check it with ``--dry-run``
after every such change.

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

The swap_done_lock test
=======================

After a lock the lead counter runs on from the core reset until its first
reload, at the end of cycle R = L + 398, where L is the lock cycle. Until then
a swap that passes its check is taken at once. ``live_page`` flips, and the
new page passes through ``window_page`` and ``grant_page``, which load in lead
slot 11, to ``fill_page``, which loads in lead slot 4. The reload makes the
counter jump to slot 10. R is lead slot 3 when the lock falls in lead slot 1
(L mod 12 = 1, with L counted in core cycles from the first cycle out of
reset). If ``live_page`` then flips on one of the edges that end cycles R-28
to R-17, the cycles run as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Lead slot
     - Event
   * - R-16
     - 11
     - ``window_page`` loads the new page
   * - R-4
     - 11
     - ``grant_page`` loads the new page
   * - R
     - 3
     - the lead counter reloads, ``fill_page_next`` loads the new page
   * - R+1
     - 10
     - ``fill_page_next`` differs from ``fill_page``, and the first version
       sets SWAP_DONE at the end of this cycle
   * - R+2
     - 11
     - ``fill_page_next`` holds the old page again
   * - R+7
     - 4
     - ``fill_page`` loads the new page, ``fill_page_change`` is true

Under the first version a STATUS read decoded in R+2 to R+7 showed SWAP_DONE 1
with SWAP_PENDING 1 and the old ACTIVE_PAGE. These cycles were checked in a
simulation that printed the signals of the time base, the STS map and the
address generator. That probe reaches inside the design, so it is not part of
the testbench.

The test drives the block from its pins alone. Each try starts with a core
reset. The ingress stream is started so that the port 0 markers lock the time
base 264 + p cycles after the first core cycle out of reset, for each lock
phase p from 0 to 11, and page 1 is written from the ``vt_reset`` case. The
CONTROL write that requests the swap is decoded 278 cycles after the lock, so
that ``live_page`` flips at the end of R-23, in the middle of the 12 edges.
STATUS is then read with no idle cycle between accesses, one read every 19 or
20 cycles, from 360 + s to 460 cycles after the lock. The first 20 tries of a
phase take s from 0 to 19, one read period. Where their reads leave the change
between two edges that are not adjacent, up to four more tries aim the first
read at the edge after the last read of the old page. Accesses are aimed as in
``swap_done``, and the test works out the decode edge of every read from the
apb_clk and core_clk edges. It counts a read by the bench cycle of the edge
that decodes it, so a read decoded n cycles after the lock samples STATUS in
cycle L + n - 1, and the reads decoded 401 to 406 cycles after the lock sample
R+2 to R+7.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - each read
     - SWAP_DONE differs from ACTIVE_PAGE, or SWAP_PENDING equals it
   * - each read
     - any other bit differs from LOCKED 1, EGRESS_VALID 1 from 431 cycles
       after the lock on, and 0 elsewhere
   * - each lock phase
     - the last read of the old page and the first read of the new page are
       not on adjacent edges
   * - each lock phase
     - no read is decoded in R+2 to R+7, 401 to 406 cycles after the lock
   * - each try
     - the lock or the first read falls on another cycle than aimed
   * - egress
     - a byte differs from the ``vt_reset`` table, from the first egress byte
       on and in one row at the end

The first egress byte is put on the pins on the edge 431 cycles after the
lock, so the EGRESS_VALID check ties the worked-out decode edges to the
egress pins.

To run the test on the first version, you apply its patch to the commit that
replaced it and give that RTL to the patched testbench:

.. code-block:: sh

   mkdir build/first_version
   git archive 0d19ed0 | tar -x -C build/first_version
   git show 846396f:eco/swap_done.patch | patch -d build/first_version -p1
   cd build/release_1_4
   python3 tb/run_bench.py --build ../tb_first --rtl ../first_version/rtl \
       --only swap_done_lock

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - patched, in ``make -C eco bench``
     - ``swap,swap_done,swap_done_lock`` passed in 3.53 s of CPU time, with
       1,491 STATUS reads in ``swap_done_lock``
   * - first version
     - ``swap_done_lock`` failed with 8 errors, all in lock phase 1, the first
       ``STATUS 00040006 decoded 401 cycles after the lock: SWAP_DONE 1 with
       ACTIVE_PAGE 0 and SWAP_PENDING 1``, the others in reads decoded 401,
       404, 405 and 406 cycles after the lock
   * - release 1.3, with the build of ``bench_release_1_3`` and
       ``--no-build``
     - ``swap_done_lock`` failed with 979 errors, the first ``STATUS 00000005
       decoded 418 cycles after the lock: SWAP_DONE 0 with ACTIVE_PAGE 1 and
       SWAP_PENDING 0``, and every later read of the new page

The passing run pins the change of ACTIVE_PAGE, SWAP_PENDING and SWAP_DONE in
each lock phase to these edges:

.. list-table::
   :header-rows: 1

   * - Lock phase
     - Last read of the old page
     - First read of the new page
   * - 0, 1 and 8 to 11
     - 406
     - 407
   * - 2
     - 399
     - 400
   * - 3
     - 398
     - 399
   * - 4
     - 397
     - 398
   * - 5
     - 396
     - 397
   * - 6
     - 395
     - 396
   * - 7
     - 394
     - 395

The figures are cycles after the lock.

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``make -C eco bench``
     - patched
     - 12 of 12 runs passed, 8.9 s of simulation in all, 3.53 s for
       ``swap,swap_done,swap_done_lock``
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

Only ``swap_done`` and ``swap_done_lock`` judge SWAP_DONE. The other tests
take swaps without following the bit, so their STATUS checks leave bit 18
out. ``make -C eco xcheck`` runs the four-state check on the patched RTL
only; ``make signoff`` runs it on the changed RTL and on the netlist of the
metal-only change, with the scan shift simulation, and signs the change off
(integration notes, section Metal-only changes; run record Metal-only change
of release 1.4).

``swap_done_lock`` has these limits:

* Each lock phase is run with one swap time, 278 cycles after the lock. The
  ends of the 12 edges and a swap checked between R and the first egress frame
  boundary are not run.
* That the swap flips ``live_page`` among those 12 edges was seen only in the
  probe run, because no pin shows ``live_page``. A change to the length of the
  page check or to the reload position can move the swap out of the window
  while the test still passes, so the aim must be checked again after such a
  change.
* A lock that follows a misplaced port 0 marker, with no core reset, clears
  ``lead_running`` until the next reload in the same way. That case is not
  run.
* Tries after the 20th of a phase start reading after R.
* ``bench_release_1_3`` runs ``swap_done`` alone, so the release 1.3 run
  above is made by hand.
