=======================================
Grooming Switch Interface Specification
=======================================

Ports
=====

The top level is ``grooming_switch`` with one parameter, ``VT_CAPACITY``
(default 8, legal 8 to 16). Frame positions, time slots and VT positions are
those of the Grooming Switch Specification, section Frame reference.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - 77.76 MHz (12.86 ns)
   * - ``core_rst_n``
     - in
     - 1
     -
     - asserted asynchronously, released through a two-flop synchronizer
   * - ``ing_data``
     - in
     - 64
     - core_clk
     - ingress byte of port p in bits 8p+7:8p
   * - ``ing_row``
     - in
     - 8
     - core_clk
     - row marker, bit p for port p
   * - ``ing_spe``
     - in
     - 8
     - core_clk
     - SPE marker
   * - ``ing_mfr``
     - in
     - 8
     - core_clk
     - multiframe marker
   * - ``egr_data``
     - out
     - 64
     - core_clk
     - egress byte of port p in bits 8p+7:8p, registered
   * - ``egr_row``
     - out
     - 8
     - core_clk
     - row marker, registered
   * - ``egr_spe``
     - out
     - 8
     - core_clk
     - SPE marker, registered
   * - ``egr_mfr``
     - out
     - 8
     - core_clk
     - multiframe marker, registered
   * - ``apb_clk``
     - in
     - 1
     -
     - 50 MHz, asynchronous to core_clk
   * - ``apb_rst_n``
     - in
     - 1
     -
     - asserted asynchronously, released through a two-flop synchronizer
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - read data, registered
   * - ``apb_pready``
     - out
     - 1
     - apb_clk
     - registered
   * - ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - registered
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional mode, test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - 0 in functional mode, 1 bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, unread in the RTL
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, 0 whenever ``scan_mode`` is 0

In functional simulation you hold scan_en, scan_mode and scan_in at 0. The
scan chains exist only in the netlist after layout.

Latency
=======

Cycle n is the core_clk cycle that ends with rising edge n. A byte that is on
``ing_data`` in cycle n, sampled at edge n, from column c_in and slot s_in is
on ``egr_data`` in cycle

  n + 432 + 12 (c_out - c_in) + (s_out - s_in)

where c_out and s_out are its egress column and slot. The egress output
register loads it at the edge that ends the cycle before. A testbench that
drives a byte in cycle n and finds it on egress in cycle m therefore measures
m - n - 12 (c_out - c_in) - (s_out - s_in) = 432 for every connection.

While egress is valid, the egress position in cycle m is the ingress position
of cycle m - 432.

Frame markers
=============

Ingress
-------

Each port carries the same marker pattern. The value expected at ingress
position (f, r, c, s) is:

.. list-table::
   :header-rows: 1

   * - Marker
     - High at
   * - ``ing_row[p]``
     - c = 0 and s = 0 (the first byte of every row)
   * - ``ing_spe[p]``
     - c of 3 or more, every slot (transport columns 4 to 90)
   * - ``ing_mfr[p]``
     - q = 0, together with ``ing_row[p]``

Egress
------

``egr_row``, ``egr_spe`` and ``egr_mfr`` follow the same pattern, generated
from the egress position and identical on all eight ports. ``egr_data`` of an
unequipped STS-1 is 0 while its markers run as usual.

Lock, realignment and flywheel
------------------------------

The frame reference is port 0. After reset the time base is in SEARCH, in
which nothing is output. The ring is written in every state.

.. list-table::
   :header-rows: 1

   * - State
     - Event in cycle n
     - Outcome
   * - SEARCH
     - ``ing_row[0]`` and ``ing_mfr[0]`` high
     - Cycle n is position q = 0 and the time base enters LOCKED.
   * - LOCKED
     - every cycle
     - The position advances by one, modulo 38,880.
   * - LOCKED
     - ``ing_row[0]`` high at a position other than c = 0, s = 0, or
       ``ing_mfr[0]`` high at a position other than q = 0
     - Misplacement. The time base returns to SEARCH and REALIGNED is set.
       If that marker has both ``ing_row[0]`` and ``ing_mfr[0]`` high, cycle
       n is q = 0 and the time base is LOCKED again in the same cycle.
   * - LOCKED
     - a marker of port 0 missing where it is expected
     - Flywheel. The position runs on and only MISALIGNED[0] is set.

If the locking marker is on the pins in cycle n, EGRESS_VALID reads 1 from
cycle n + 431, and cycle n + 432 is the first egress cycle with data, which
carries egress position q = 0 (``egr_row`` and ``egr_mfr`` high). Before
that, and whenever the time base is not locked, all ``egr_*`` outputs are 0.
After a misplacement on the pins in cycle n they are 0 from cycle n + 3, and
after a new lock egress returns 432 cycles after that lock.

Misaligned ports
----------------

In LOCKED, if any of ``ing_row[p]``, ``ing_spe[p]`` and ``ing_mfr[p]``
differs from the value expected at the current ingress position, the sticky
bit MISALIGNED[p] is set. Port 0 is included. The data of a misaligned port
is switched as it arrives, at the positions of the port 0 frame. No marker is
checked in SEARCH.

Registers
=========

The registers are reached over APB3 with 32-bit word accesses at byte
addresses. ``apb_paddr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
   * - 0x000
     - ID
     - RO
     - {16'h4753, 8'h02, 8'(VT_CAPACITY)}, 0x47530208 at 8
   * - 0x004
     - CONTROL
     - WO, reads 0
     - 0
   * - 0x008
     - STATUS
     - RO, W1C on the sticky bits
     - 0
   * - 0x00C
     - MISSED_COUNT
     - RO, any write clears it
     - 0
   * - 0x010 to 0x3FC
     - unmapped
     -
     -
   * - 0x400 + 4 (16p + s)
     - STS page 0 entry (p, s), s 0 to 11
     - RW
     - 0 (unequipped)
   * - 0x600 + 4 (16p + s)
     - STS page 1 entry (p, s), s 0 to 11
     - RW
     - 0 (unequipped)
   * - 0x800 + 4w
     - VT page 0 word w, w 0 to 255
     - RW
     - 0, written by the core after a core reset
   * - 0xC00 + 4w
     - VT page 1 word w, w 0 to 255
     - RW
     - 0, written by the core after a core reset

STS entries with s from 12 to 15 are unmapped. The VT map words are macro
contents. After a core reset the core writes 0 to every word of both VT pages
before it accepts an access (see Resets), so a VT entry that has not been
written since is invalid. An APB reset leaves them unchanged.

ID
--

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:16
     - code
     - 0x4753
   * - 15:8
     - revision
     - 0x02, see Revision history
   * - 7:0
     - capacity
     - ``VT_CAPACITY``

CONTROL
-------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - SWAP
     - Write 1 to request a page swap. Writing 0 has no effect.

STATUS
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Access
     - Description
   * - 0
     - ACTIVE_PAGE
     - RO
     - page that is active in both maps
   * - 1
     - SWAP_PENDING
     - RO
     - a swap has been requested and is not yet taken or refused
   * - 2
     - LOCKED
     - RO
     - the time base is locked
   * - 3
     - EGRESS_VALID
     - RO
     - egress carries data
   * - 6:4
     - CHECK_RESULT
     - RO
     - result of the last page check, see Page check results; 0 while a
       check runs
   * - 15:8
     - MISALIGNED[7:0]
     - W1C
     - sticky, bit p for port p
   * - 16
     - MISSED
     - W1C
     - sticky, a fine request has missed its window
   * - 17
     - REALIGNED
     - W1C
     - sticky, a misplaced port 0 marker has reset the time base
   * - 18
     - SWAP_DONE
     - W1C
     - sticky, a requested swap has taken effect
   * - 30:24
     - CHECK_ENTRY
     - RO
     - 16p + s of the first failing entry, valid when CHECK_RESULT is not
       0; 0 while a check runs

Bits 7, 23:19 and 31 read 0. A write to STATUS clears each sticky bit written
with 1 and leaves every other bit as it is.

After an event on the pins in cycle n, LOCKED reads its new value from cycle
n + 2, and MISALIGNED and REALIGNED from cycle n + 3; EGRESS_VALID reads 1
from cycle n + 431 after the locking marker, one cycle before the first
egress byte, and SWAP_DONE changes with ACTIVE_PAGE.

SWAP_DONE is set in the cycle in which ACTIVE_PAGE changes, so it is set by
every swap that is taken, at a frame boundary or straight after the check when
the time base is not locked. A refused swap does not set it. A core reset
clears it like the other sticky bits, and a swap that was pending at the reset
never sets it.

MISSED_COUNT
------------

MISSED_COUNT counts fine requests that were dropped at the end of their read
window, one for each request, and saturates at 2\ :sup:`32` - 1. Each dropped
request also sets MISSED and sends its byte as 0. With any map that passes the
page check the count stays at 0.

Map entries
===========

STS entry
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 2:0
     - type
     - 0 unequipped, 1 STS-1, 2 STS-3c head, 3 STS-12c, 4 VT-groomed, 5 to 7
       illegal
   * - 6:4
     - source port
     - 0 to 7
   * - 11:8
     - source slot
     - 0 to 11, 0 to 3 for an STS-3c head, not used by STS-12c
   * - 19:16
     - VT index v
     - below ``VT_CAPACITY``, VT-groomed only

Other bits read 0 and are ignored on write. How an entry is resolved into a
source, including STS-3c and STS-12c members, is given in the Grooming Switch
Specification, section Resolution. An STS-12c in slot 0 takes slots 0 to 11
of its source port, whatever its source slot field holds. Entries behind an
STS-3c head or an STS-12c are ignored by the page check and by the lookups,
whatever they hold.

VT word and entry
-----------------

Entry v of egress VT position pos (pos = g + 7m of the egress VT1.5) lies in
word pos * NW + v / 2, with NW = ceil(VT_CAPACITY / 2). An even v uses bits
15:0 and an odd v bits 31:16. Words from 28 NW to 255 are stored but never
looked up.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 15
     - valid
   * - 14:12
     - source port
   * - 11:8
     - source slot
   * - 4:3
     - source member m
   * - 2:0
     - source group g

Bits 7:5 are stored and ignored. An entry is invalid when valid is 0, the
source slot is above 11, g is above 6 or g + 7m is above 27. An invalid entry
sends zero bytes and makes no read request.

Page check results
------------------

The check reads the standby STS page in the order given in the Grooming
Switch Specification, section Page check and swap, and reports the first
failing entry. When one entry fails more than one test, the lowest code is
reported.

.. list-table::
   :header-rows: 1

   * - CHECK_RESULT
     - Meaning
   * - 0
     - passed, or no check since reset
   * - 1
     - illegal type (5 to 7, an STS-3c head in slot 4 or above, or STS-12c in
       a slot other than 0)
   * - 2
     - STS-3c head whose source slot is above 3
   * - 3
     - STS-1 or VT-groomed entry whose source slot is above 11
   * - 4
     - VT index not below ``VT_CAPACITY``
   * - 5
     - VT index used a second time

Access rules
============

Reads of any map page are allowed at any time. The accesses below end with
PSLVERR and have no effect, and a refused read returns 0.

.. list-table::
   :header-rows: 1

   * - Access
     - When
   * - any access to 0x010 to 0x3FC or to an STS entry with s of 12 or more
     - always
   * - write to ID
     - always
   * - write to a word of the active page of either map
     - always
   * - write to a word of either page of either map
     - while SWAP_PENDING is 1
   * - write to CONTROL with SWAP = 1
     - while SWAP_PENDING is 1
   * - any access
     - inside a reset window given under Resets

The APB inputs and outputs are registered. An access that the APB side does
not launch (inside a reset window, or while the acknowledge of an earlier
access is still high) ends with PSLVERR after one wait state, or, when it is
first seen in its access phase after an APB reset, it ends on edge B3 (see
APB reset). Every other
access crosses to core_clk and back, and takes 12 to 15 apb_clk cycles with
its setup phase, also when the core refuses it by the access rules above. ``apb_pready`` rises only after the handshake has fully ended,
so the next access never finds the previous one still in flight.

Page swap
=========

To change a connection:

1. Read STATUS and wait until SWAP_PENDING is 0. ACTIVE_PAGE names the active
   page a, and the standby page is 1 - a in both maps.
2. Write the standby STS page and the standby VT page.
3. Write CONTROL with SWAP = 1. SWAP_PENDING reads 1 from then on.
4. Poll STATUS until SWAP_PENDING is 0. If CHECK_RESULT is 0, ACTIVE_PAGE has
   flipped and the new pages are live. Otherwise the pages were not taken,
   CHECK_RESULT gives the reason and CHECK_ENTRY the entry, and ACTIVE_PAGE is
   unchanged.

SWAP_DONE can stand in for the comparison in step 4. Clear it before step 3,
and once SWAP_PENDING is 0 it reads 1 only if the new pages were taken.

The check takes about 100 cycles. If it fails, SWAP_PENDING clears when it
ends. If it passes while egress is valid, both maps switch at an egress frame
boundary, and the first byte of that egress frame (r = 0, c = 0 and s = 0 on
the egress side, in any frame) is the first byte switched with the new pages.
A passing check is taken at the first egress frame boundary whose first byte
is on ``egr_data`` at least 33 cycles after the check ends. ACTIVE_PAGE flips
and SWAP_PENDING clears in one cycle, after the old pages have left the
pipeline and before that byte is on ``egr_data``. If it passes while the time
base is not locked, the swap is taken as soon as the check ends. After a
locking marker on the pins in cycle n, a check that ends by edge n + 398 is
also taken at once, and one that ends later than edge n + 399 waits for the
boundary at the end of the first egress frame. A swap that waits for a
boundary is taken at once when a misplaced port 0 marker resets the time
base, also when port 0 locks again in the same cycle. A swap
that is taken at once reaches ACTIVE_PAGE, and sets SWAP_DONE, 18 to 29
cycles after its check ends.

Resets
======

The core_clk side and the APB side exchange each access through a request and
acknowledge. The APB side launches a request only when it sees the
acknowledge low and the core ready.

Core reset
----------

While ``core_rst_n`` is low the ingress takes nothing and every ``egr_*``
output is 0. The core registers take the reset values of the register map,
the time base is in SEARCH and page 0 is active. The APB side is not reset.

.. list-table::
   :header-rows: 1

   * - APB access
     - Outcome
   * - setup phase that ends on the first apb_clk rising edge after
       ``core_rst_n`` asserts, or earlier
     - launched, so treated as in flight (below)
   * - setup phase that ends on a later edge, up to and including edge A1
     - PSLVERR, no effect
   * - setup phase that ends on edge A2 or later (the first allowed cycle)
     - carried out on the reset state
   * - launched before the assertion (in flight), its acknowledge seen by
       the APB side before the core shows itself not ready
     - answered as usual (OKAY, or PSLVERR if refused before the reset).
       A write that the core carried out is undone by the reset.
   * - launched before the assertion (in flight), any other
     - PSLVERR, at the latest on the fifth apb_clk rising edge after the
       assertion (the sixth in silicon, where the synchronizer can take one
       cycle more). The request is withdrawn while the core is in reset or
       clearing the VT pages, so the core never carries it out on the reset
       state. A write that it carried out just before the reset is undone by
       the reset.

Edges A1 and A2 are counted from the release. The core leaves reset on the
second core_clk rising edge after ``core_rst_n`` rises (C2), and the ingress
takes its first word and markers on edge C3. It then writes 0
to all 256 words of both VT pages, one word a cycle, and flags itself ready on
C259. A1 is the first apb_clk rising edge after C259 and A2 the next one. These counts hold in simulation, where no synchronizer goes metastable. In
silicon the synchronizers can add one apb_clk cycle to the start and the end of
the refusal window.

An access in flight at a core reset therefore has no effect after the reset,
whichever answer it gets. Which of the two rows applies depends on the phase
of the reset against the acknowledge, and the order is free: you must treat
either answer as "not done" and repeat the access once the core is ready.

APB reset
---------

While ``apb_rst_n`` is low, and until its synchronizer releases the APB side
on the second apb_clk rising edge after ``apb_rst_n`` rises, the APB side is
idle with ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` at 0, and no
access is answered. Switching goes on with the active pages and every core
register keeps its value.

.. list-table::
   :header-rows: 1

   * - APB access
     - Outcome
   * - launched at least 2 apb_clk cycles before ``apb_rst_n`` asserts
     - The core carries it out with the held address and data. The answer is
       dropped.
   * - launched less than 2 apb_clk cycles before the assertion
     - The order is free. The core either carries it out or never sees it.
   * - setup phase while the APB side is in reset, with ``apb_psel`` still
       high when it is released
     - The first transfer seen after the release is answered in its access
       phase, with PSLVERR and no effect.
   * - setup phase that ends on edge B1 to B14
     - PSLVERR, no effect
   * - setup phase that ends on edge B15 or later
     - carried out

B0 is the apb_clk rising edge on which the synchronizer releases the APB side,
and B1 to B15 are the edges that follow it. The window covers the core's
service of a request that the reset withdrew, which can end well after the
release, so that its acknowledge never completes a new access. The
Grooming Switch Specification, section Clock domains and resets, derives its
length.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write to a standby page while a swap is pending
     - PSLVERR, no effect. The checked page is the one that goes live.
   * - APB write to an active page
     - PSLVERR, no effect, at any time.
   * - SWAP written while a swap is pending
     - PSLVERR, no effect. The pending swap goes on.
   * - SWAP written after SWAP_PENDING has cleared
     - A new check starts on the page that is now standby.
   * - APB read of the active VT page during lookups
     - Both served. Lookups use port 1 and APB port 0 of that macro.
   * - two egress STS-1s with one source word
     - One coarse read serves both, and both get their bytes.
   * - two fine requests for one word
     - Each takes its own port slot. Both are served within the budget.
   * - a fine and a coarse read of one word in one cycle
     - Both served, on the two ports of the bank.
   * - a read and the write in one bank
     - The write always has port 0 of its bank. The coarse read never falls
       in that bank, and fine reads there use port 1.
   * - a VT entry that is invalid
     - Zero bytes in that VT1.5, no read request.
   * - a fine request left at the end of its window
     - Dropped and its byte sent as 0. MISSED_COUNT counts it and MISSED is
       set.
   * - write to MISSED_COUNT in the cycle of an increment
     - The order is free.
   * - W1C of a sticky STATUS bit in the cycle that sets it again
     - The bit stays set, so no event is lost.
   * - APB accesses around a reset
     - as given under Resets

Revision history
================

The revision is ID bits 15:8.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - Change
   * - 0x01
     - 1.3
     - STATUS has no SWAP_DONE, and bits 23:18 read 0.
   * - 0x02
     - 1.4
     - STATUS bit 18 is SWAP_DONE. Release 1.4 is a metal-only change of
       release 1.3 that builds this bit from spare cells.
