=============================
Grooming Switch Specification
=============================

Design
======

``grooming_switch`` is the STS-96 cross-connect of the add-drop grooming
chip. It takes eight STS-12 ingress ports and gives eight STS-12 egress ports.
Each egress STS-1 can carry an ingress STS-1, be a member of an STS-3c or
STS-12c that moves as a unit, be unequipped, or be VT-groomed. A VT-groomed
STS-1 takes each of its 28 VT1.5s from any VT1.5 of any ingress STS-1. Every
byte leaves exactly 432 core_clk cycles after the frame position in which it
entered.

Each clock, the eight ingress bytes of one time slot are written as one 64-bit
word into a ring buffer of 1,024 words. The egress ports read the ring through
two maps. The STS map moves whole time slots, and the VT map moves single
VT1.5 bytes into the STS-1s that are set for VT grooming. Both maps have an
active and a standby page. You write the standby pages over APB3 and request a
swap, which the hardware checks and then applies at an egress frame boundary.

The block is flat and is built on the sky130hd library of the sky130A PDK with
ten ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros (256 words of 32 bits, one
read/write port and one read port). core_clk runs at 77.76 MHz (12.86 ns),
the STS-12 byte rate, and apb_clk at 50 MHz. The parameter ``VT_CAPACITY``
(legal 8 to 16) is the number of egress STS-1s that can be VT-groomed at
once. It was fixed after the first synthesis at the value whose cell count is
nearest the size estimate of 37,000 cells, which is 8 (see the run record VT
capacity).

Ports, registers and every behaviour seen at them are given in the Grooming
Switch Interface Specification.

Frame reference
===============

All eight ingress ports carry the same frame alignment. Inside the design and
its testbench every index starts at 0. Transport columns and rows in SONET
terms start at 1.

The time base follows the markers of port 0 alone. The markers of the other
ports are only compared with it, so a port whose framer sends no markers is
flagged as misaligned while the other seven run normally, and its bytes are
still switched as they arrive, at the positions of the port 0 frame. Port 0
must carry markers for the block to lock after a reset. Once locked, missing
port 0 markers are bridged by the flywheel, and only a port 0 marker at the
wrong position realigns all ports.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clocks
     - Index
   * - time slot
     - 1
     - s, 0 to 11
   * - byte cycle (one column)
     - 12
     - c, 0 to 89 (transport column c + 1)
   * - row
     - 1,080
     - r, 0 to 8 (row r + 1)
   * - frame
     - 9,720
     - f, 0 to 3 within the multiframe
   * - VT multiframe
     - 38,880
     - q = ((f * 9 + r) * 90 + c) * 12 + s, 0 to 38,879

The line side delivers each SPE with J1 in row 1, column 4, so SPE column j
is transport column j + 3. Column indices 0 to 2 carry transport overhead,
index 3 the path overhead, and indices 32 and 61 the fixed stuff columns.
VT1.5 (group g, member m), with g from 0 to 6 and m from 0 to 3, has the
position pos = g + 7m (0 to 27) and carries byte k (0 to 2) of each row in
column index 4 + pos + 29k. The VT columns are therefore indices 4 to 31, 33
to 60 and 62 to 89, and indices 0 to 3, 32 and 61 are the non-VT columns.
Every column, overhead included, is switched as data.

Time slots
----------

The design, the register map and the testbench name an STS-1 by its port and
time slot, never by its standard number. Time slot s of an STS-12 carries the
standard STS-1 number below.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Time slot
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - STS-1 number
     - 1
     - 4
     - 7
     - 10
     - 2
     - 5
     - 8
     - 11
     - 3
     - 6
     - 9
     - 12

STS-3c number k (0 to 3) occupies time slots k, k + 4 and k + 8 of one port.
An STS-12c occupies all twelve time slots of one port.

Latency
-------

The egress frame is the ingress frame delayed by 432 cycles (36 byte cycles),
and every byte keeps its row. A byte moves to its new time slot, and a VT1.5
byte also moves to its new column. The latency of a connection is the egress
pin cycle of a byte less its ingress pin cycle, less the difference of its
offsets from the row marker on the two sides, 12 (c_out - c_in) + (s_out -
s_in). It is 432 for every byte of every STS-1, STS-3c, STS-12c and VT1.5
connection. The cycle-exact statement is in the Grooming Switch Interface
Specification, section Latency.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Contents
   * - ingress
     - ``u_ingress``
     - pin registers, marker check per port, 64-bit write word
   * - time base
     - ``u_time_base``
     - ingress position, egress position 432 cycles later, lead counter,
       lock and realignment
   * - ring buffer
     - ``u_ring_buffer``
     - four ``ring_bank`` instances of two macros each, write path, read
       registers, lane selects
   * - STS map
     - ``u_sts_map``
     - flop array of 2 pages of 96 entries, page check, swap
   * - VT map
     - ``u_vt_map``
     - one macro per page (``u_page0``, ``u_page1``), lookup port, APB port
   * - address generator
     - ``u_address_generator``
     - coarse selects from the STS map, fine requests from the VT map
   * - read scheduler
     - ``u_read_scheduler``
     - fine request store, grants to free bank ports, missed requests
   * - byte crossbar
     - ``u_byte_crossbar``
     - coarse word bus and fine byte buses toward the egress side
   * - reorder buffers
     - ``g_port[0..7].u_reorder``
     - two halves of 12 bytes per egress port
   * - configuration
     - ``u_apb_interface``, ``u_config_bridge``
     - APB3 slave on apb_clk, registers on core_clk
   * - resets
     - ``u_core_reset``, ``u_apb_reset``
     - two-flop reset synchronizers

Kit cells and macros are instantiated only inside the wrappers
``sram_256x32``, ``clock_gate``, ``synchronizer`` and
``reset_synchronizer``.

Ring buffer
===========

The write address wa is a free-running 10-bit counter. It is reset to 0 and
advances every cycle, whether the time base is locked or not. Word wa holds
the eight bytes of one time slot, with ingress port p in byte lane p. The bank
is wa[1:0] and the row within the bank is wa[9:2]. Each bank is a pair of
macros that share their addresses, ``u_lo`` with lanes 0 to 3 and ``u_hi``
with lanes 4 to 7. Because a byte cycle is 12 words, a multiple of 4, the bank
of a source byte depends only on its time slot modulo 4.

Every read address is computed from wa and never from the frame counters,
because a row, a frame and a multiframe are not multiples of 1,024 words.

A byte on ``ing_data`` in cycle n is in the pin register in cycle n + 1 with
address wa(n + 1). The macro input registers load at the end of cycle n + 1
and the macro captures the write at the end of cycle n + 2.

Coarse reads
------------

Coarse reads serve every byte that the STS map moves. For one egress byte
cycle they read the twelve words of the ingress byte cycle 36 byte cycles
earlier, one word a clock and whole. Each word serves every egress byte whose
source slot it holds, so a word is read once however many egress bytes need
it.

In every macro capture cycle the coarse read lies 414 words behind the write.
Since 414 modulo 4 is 2, the coarse read always uses bank b_w + 2 (modulo 4),
where b_w is the bank being written. A distance that is a multiple of 4 would
put every coarse read on the bank being written.

Fine reads
----------

Fine reads serve the VT columns of VT-groomed STS-1s, one byte per request.
In every capture cycle a fine read lies between 79 and 749 words behind the
write. The word has therefore been written before it is read, and it is read
long before it is overwritten 1,024 cycles after its write. The two ports of
one macro never address the same row in one clock.

Bank port schedule
------------------

.. list-table::
   :header-rows: 1

   * - Bank in a capture cycle
     - Port 0
     - Port 1
   * - b_w
     - write
     - fine read
   * - b_w + 2
     - coarse read
     - fine read
   * - b_w + 1 and b_w + 3
     - fine read
     - fine read

Over one byte cycle each bank has 24 port slots, of which 3 carry writes, 3
carry coarse reads and 18 are left for fine reads.

Read pipeline
=============

A read takes P = 6 cycles from its grant decision to its reorder entry, and P
is the same for coarse and fine reads. For a grant decided in cycle g:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - g
     - grant decision in the read scheduler
   * - g + 1
     - grant register
   * - g + 2
     - macro input register, captured by the macro at the end of the cycle
   * - g + 3
     - macro read, data valid after the falling edge
   * - g + 4
     - read register beside the macro
   * - g + 5
     - lane select and bus register, reorder entry written at the end of the
       cycle

Let m0 be the egress pin cycle that carries time slot 0 of an egress byte
cycle. Its read window W is the 12 grant cycles w0 to w0 + 11, with
w0 = m0 - 18. The requests of W are formed during w0 - 12 to w0 - 1. The
reorder half is filled at the ends of cycles m0 - 13 to m0 - 2 and drains into
the egress output register in cycles m0 - 1 to m0 + 10, so a byte granted in
the last cycle of W is written one cycle before time slot 0 drains.

The time base drives this schedule from a lead counter that holds the egress
position of pin cycle c + 30 in cycle c. The address generator reads the next
column at lead slot 10, latches its window at lead slot 11 and reads the VT
map from lead slot 0. The grant window starts one byte cycle later at lead
slot 0. Fill cycles are lead slots 5 to 11 and 0 to 4, and drain cycles follow
one byte cycle later. After a lock the lead counter starts at lead slot 10 of
the last byte cycle of a multiframe, so that the first window is latched from
its own column.

Ring addresses of a window
--------------------------

Let base_W = wa(w0) - 413 (modulo 1,024), the address of ingress time slot 0
of the ingress byte cycle 36 byte cycles earlier. In grant cycle w0 + k the
coarse read takes word base_W + k whole and tags it with slot k.

A fine request for a byte from ingress slot s_in at VT position pos_in, sent
to egress VT position pos_out, reads address
base_W - 12 (pos_out - pos_in) + s_in in bank (base_W + s_in)[1:0].

Fine request scheduling
=======================

The address generator reads the active VT map page at most
NW = ceil(VT_CAPACITY / 2) words a byte cycle, two entries a word, one word a
cycle from lead slot 0. Each word reaches its read register three cycles
later, is decoded in one register stage, and gives its two requests in the
next cycle, so the last of eight words is stored by the end of lead slot 11.
Every request of window W is thus formed during the window before it. A
request holds bank, row, lane, egress port and egress time slot, and takes
the parity of its window when it is granted.

The request store has a next set and a current set of ``VT_CAPACITY``
entries each. The entry index is the VT index v of the egress STS-1. The
address generator writes the next set. At the end of each window the current
set is emptied and the next set moves into it, together with any request
written in that cycle. In every cycle of W, port 1 of each bank takes the
lowest-index current request of that bank, and port 0, when neither the write
nor the coarse read uses it, takes the next one. The grant and the store update
close in one cycle. Requests of the next window are never granted, because
they are not in the current set. Requests left at the end of W are counted as
missed and dropped, and their bytes are sent as zero.

Every fine byte carries its window parity on the bus, and a reorder entry
takes it only when the parity matches its filling half. This keeps a byte
read early out of the half that is draining.

Worst case
----------

A window holds at most one fine request per VT-groomed STS-1, which is
``VT_CAPACITY`` and never more than 16.
If every VT source lies in one bank, that bank offers 12 slots on port 1 and 6
on port 0 (the write and the coarse read take the other 6), 18 in all. All
requests are stored before the window starts, so 16 requests meet 18 slots
and none misses, provided that both ports are granted in every cycle in which
both are free. A scheduler that granted one request a bank a cycle would reach
only 12. The missed-request counter therefore stays at 0 for every map that
passes the page check.

Byte crossbar and reorder buffers
=================================

The eight 64-bit bank read words are too wide to cross the macro field on four
signal layers, so the crossbar is split at the banks. Beside each bank port a
lane select picks the byte that a fine read was for and sends it east with its
egress port, time slot, window parity and valid bit, 17 bits a port. The
coarse word goes east whole, 64 bits with its slot tag. About 200 wires cross
the field instead of 512.

Each reorder buffer has two halves of 12 bytes. Every entry of the filling half
takes its byte from the coarse bus, in the lane and slot of its resolved STS
map entry, or from the fine bus that carries its port, time slot and parity.
The draining half feeds the egress output register in slot order.

Maps
====

The STS map is a flop array of 2 pages of 96 entries because every egress port
reads it every cycle. The VT map has one macro per page. The active VT page is
read on port 1 for lookups and on port 0 for APB reads. The standby page is
written and read on port 0. The macros power up with unknown contents, and a
stale word could hold an entry that looks valid and sends the bytes of another
connection. For that reason a core reset clears both VT pages through port 0,
and an entry that software has not written since is invalid.

An STS entry holds a type (unequipped, STS-1, STS-3c head, STS-12c,
VT-groomed), a source port and time slot, and a VT index v for a VT-groomed
STS-1. A VT entry holds a valid bit, a source port and time slot, and the
group and member of the source VT1.5. Entry v of egress VT position pos lies
in word pos * NW + v / 2 of the page, in the low half for even v. The bit
fields are given in the Grooming Switch Interface Specification, section Map
entries.

Resolution
----------

Egress STS-1 (p, s) is resolved in this order:

1. If entry (p, 0) is STS-12c, the source is (port of entry (p, 0), s), read
   coarse. Entries (p, 1) to (p, 11) are ignored, and so is the source slot
   field of entry (p, 0).
2. Otherwise, if entry (p, s mod 4) is an STS-3c head, the source is (port of
   the head, slot of the head + s - s mod 4), read coarse. Entries (p, s) with
   s of 4 or more behind such a head are ignored. The head's source slot must
   be 3 or less, so that its members come from slots 4 and 8 further on of
   the same port.
3. Otherwise entry (p, s) applies. Unequipped sends zero bytes, STS-1 reads
   (port, slot) coarse, and VT-groomed selects VT index v.

A VT-groomed STS-1 takes its non-VT columns coarse from the port and slot of
its STS entry. In VT column 4 + pos_out + 29k it takes the byte of the source
port and slot of its VT entry, in column 4 + pos_in + 29k of the same row,
where pos_in = g + 7m of that entry. An invalid VT entry sends zero bytes and
makes no request.

Page check and swap
-------------------

A swap request starts the check of the standby STS page. It reads one entry a
cycle, p from 0 to 7 and s from 0 to 11, skips ignored entries and stops at the
first failure. An ignored entry is neither checked nor looked up, whatever it
holds, so a stale VT-groomed entry behind a concatenation makes no request and
takes no VT index. The check takes about 100 cycles. VT pages are not checked
because an invalid VT entry can only send zero bytes.

When the check passes and egress is running, both maps switch at the first
egress frame boundary whose first byte leaves at least 33 cycles after the
check ends. The switch is timed through the pipeline so that the
first byte of that egress frame (row 1, column 1) is the first byte switched
with the new pages. When the time base is not locked, the switch is taken as
soon as the check passes. A page that fails is not taken. The status fields
and the access rules around a swap are given in the Grooming Switch Interface
Specification, section Page swap.

Clock domains and resets
========================

core_clk carries all switching logic and every register of the register map.
apb_clk (50 MHz, asynchronous to core_clk) carries only the APB slave. Each
access crosses as a four-phase request and acknowledge through two-flop
synchronizers. The address, write data and direction that go with it are held
in registers that have no reset and load only when a request is launched, so
a reset of the APB side cannot change them under a request that the core is
serving. In the same way the answer on the core side, read data and error,
has no reset. It loads only on core_clk edges while the acknowledge is low
(when an access is decoded and, for a VT access, again as the acknowledge
rises) and is held while the acknowledge is high, so a core reset cannot
change it while the APB side may still see that acknowledge through its
synchronizer and load the answer. The APB side launches a request only when
its synchronized acknowledge is low and its synchronized core-ready flag is
high. Otherwise it answers PSLVERR without sending anything.

Both resets are asserted asynchronously and released through a two-flop
reset synchronizer in their own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``core_rst_n``
     - The time base returns to SEARCH and egress outputs are held at zero.
       STS map entries of both pages become unequipped, page 0 becomes active
       and status and counters clear. The write address restarts at 0. After
       the release the core writes 0 to all 256 words of both VT pages, which
       takes 256 cycles, and only then flags itself ready. The ring macros
       keep their contents. The APB side is not touched, and new accesses are
       refused until the core is ready again.
   * - ``apb_rst_n``
     - The APB side returns to idle. Switching goes on with the active pages,
       and the core registers keep their values. A request that the core has
       already taken is carried out and its answer is dropped. For 15 apb_clk
       cycles after the release every access is refused, because the core can
       still be serving a request that the reset withdrew.

The refusal window after an APB reset is sized from the longest core service.
A VT map read holds the core for at most 13 core_clk cycles (167 ns) from the
request edge to the fall of its acknowledge, counting the request synchronizer,
a one-cycle wait on the missed count and the macro read. The acknowledge
synchronizer adds up to three apb_clk cycles (60 ns), so the acknowledge of a
withdrawn request is low on the APB side at most 227 ns after the request rose.
The APB side is released at least 20 ns after the reset asserted, and its
first new request rises on the sixteenth apb_clk edge after the release
(320 ns), which leaves at least 113 ns in hand. The count is fixed, so it
holds for core_clk at 77.76 MHz and apb_clk at 50 MHz or slower. A faster
apb_clk, a slower core_clk or a longer core service needs a longer window.

The Grooming Switch Interface Specification, section Resets, gives the access
windows in cycles.

Clock and reset distribution
============================

The clock trees are built by the layout flow from the placed design
(``flow/clock_tree.tcl``), level by level from the registers up. The script
finds the register and macro clock pins on each clock net and the clock gates
by query, groups the pins by location, and places each new cell at the centre
of the pins that it drives. Every register of a tree sees the same number of
stages.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Drives
   * - trunk (core_clk)
     - ``clkinv_16``
     - the root of the H-tree, 1.65 mm away
   * - H-tree levels 0 to 3 (core_clk)
     - ``clkinv_16``
     - the two cells at the centres of its rectangle's halves
   * - H-tree level 4 (core_clk)
     - ``clkinv_16``
     - the gates and region buffers of its column
   * - trunk, root and upper level (apb_clk)
     - ``clkinv_16``
     - up to six cells of the level below
   * - region, or clock gate
     - ``buf_1`` to ``buf_16``, or ``sdlclkp_1`` to ``sdlclkp_4``, sized
       to the group's arrival
     - up to four branches of its column, or the branches of the gate
   * - branch
     - ``clkinv_16``, or ``clkinv_8`` below a clock gate
     - up to four leaves
   * - leaf
     - ``clkinv_8``, or ``clkinv_16`` for a slow edge
     - up to 24 register or macro clock pins within 450 um

At the slow corner a ``clkinv_16`` that drives 0.23 pF switches in 0.22 ns,
while a ``clkbuf_16`` takes 0.41 ns for 0.18 pF, so the trees are built of
inverters. A leaf drives 24 clock pins of about 2.4 fF each and up to 450 um
of wire at about 0.15 fF/um, about 0.15 pF in all. A leaf is a ``clkinv_8``,
whose input takes 0.022 pF against the 0.041 pF of a ``clkinv_16``. Where
the registers of a leaf would see more than 0.16 ns of slew at the slow
corner, as estimated from the placement, the leaf is made a ``clkinv_16``,
so that every register stays within the 150 ps that sign-off allows at the
typical corner. About two leaves in three take the larger cell. A span of
250 um gave about 630 leaves, and a gate whose registers spread over 600 um
then drove five branches and took 0.72 ns at the slow corner.

A clock gate cannot invert, so the gates stand at the level of the region
buffers, which do not invert either, and the branches and leaves below both
invert once each. The trunk takes an extra stage where needed, so that the
number of inverters from the pin to every gate and region buffer is even.
Each of the 67 gates is built as a ``sdlclkp_4``, the largest gate cell of the
library and the only cell above the leaves that is weaker than a ``clkinv_8``,
and the sizing below may make it smaller. Its branches stand beside it at the
centre of its leaves, so the gate drives only their inputs and the branches
drive the long wires to the leaves. The branches of a gate are ``clkinv_8``,
whose input takes half the load of a ``clkinv_16``. With four ``clkinv_16``
branches a gate took 0.78 ns at the slow corner, and its registers saw the
clock last. The registers behind a gate are spread over up to 700 um, because
they are placed with the logic that reads them.

The macro clock pins are grouped with the registers near them like any other
clock pin. The read data registers of each macro port sit behind their own
gate at the level of the region buffers, so a macro and its read registers
share the upper levels of the tree and not their lower ones. The macro gives
its read data after the falling edge, so the half-cycle read keeps more than
2.5 ns of setup slack at the slow corner with the difference that this
leaves, and it is not among the paths that set the worst slack (run record
Power and area recovery).

Above the gates and region buffers, core_clk runs in an H-tree over the
band between the two rows of ring bank macros (y 484 to 1459 um), where no
macro stands in the way of its cells. The root stands at the centre of the
band and drives two cells 244 um above and below it. Each cell of the tree
stands at the centre of its rectangle and drives the cells at the centres of
the two halves, split three times along the band, so the two loads of a cell
are equally far from it, and every cell of a level drives the same length of
wire. The 16 cells of the last level stand at y 727 and 1215 um in columns
361 um wide, and each drives the gates and region buffers of its column,
above or below the middle of the core. The free registers' branches are
grouped into region buffers within each column. The trunk is one
``clkinv_16`` beside the core_clk pin on the west edge, which drives the root
1.65 mm away, so the tree has nine stages to every register and an even
number of inverters. The nets of the trunk and the H-tree are routed on met3
and met4 with twice the normal spacing (rule ``clock_trunk``). Every other
clock net above the leaves is routed on met3 and met4 with the normal rule.
apb_clk has its own tree of leaves, an upper level of up to six loads and a
root, fed from its pin on the south edge, because its registers are few and
spread over about 1 mm. The trees and the gates are marked so that no later
repair changes them.

The H-tree evens out the clock only down to its last level. Below it, a gate
or region buffer with its branches and leaves forms a group whose registers
see nearly the same clock, but the groups differ by up to 0.9 ns, because a
gate with 168 registers drives several branches while a region buffer with
one branch runs light. Each gate and region buffer is therefore given the
size (``sdlclkp_1`` to ``sdlclkp_4``, or ``buf_1`` to ``buf_16``) that brings
the mean clock at its leaves nearest the middle group's arrival at the
largest size, and a group that is still more than 50 ps early at the smallest
size has its branches made ``clkinv_4`` or ``clkinv_2``. The clock tree
stage sizes them on the placement estimate, and the repair on the extracted
routes sizes them again on the extraction (run record Release 1.5, Clock
tree).

The aim for the mean insertion delay at the slow corner is 2.5 ns, and the
layout does not reach it. The trunk and the H-tree take about 2.1 ns at the
slow corner before the last level, and the four stages below it take 0.1 to
0.75 ns each. The run record Release 1.5 gives the figures of each stage.

The resets of both domains, after their synchronizers and bypass muxes, and
the scan_en and scan_mode pins reach their loads through balanced buffer
trees that the flow builds on the first placement (``flow/reset_trees.tcl``),
before the timing-driven placement and every repair, and are marked so that
the repairs leave them as built. A leaf ``buf_8`` drives up to 64 reset, set
or scan enable pins within 600 um, each upper ``buf_16`` drives up to six
buffers, and the root, whose net spans the whole tree, drives at most two,
one at the centre of each half. The timing-driven placement moves the leaves with their loads, and
the levels above the leaves are then moved to the centre of the buffers that
they drive. The wire from each synchronizer's bypass mux to the root of its
tree is then built as a chain of ``buf_16`` on the straight line, one beside
the mux and then one each 600 um at most, and the chain is marked like the
tree, so no repair adds a buffer on a reset or scan enable tree net.

Modes and constraints
=====================

.. list-table::
   :header-rows: 1

   * - Mode
     - core_clk
     - apb_clk
     - Static inputs
   * - ``func``
     - 12.86 ns
     - 20 ns
     - scan_en = 0, scan_mode = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - scan_en = 1, scan_mode = 1

Timing is signed off in both modes at the corners ss_100C_1v60 (slow, maximum
RC), ff_n40C_1v95 (fast, minimum RC) and tt_025C_1v80 (typical). Setup and
hold are checked and repaired at the slow and at the fast corner in every
mode, with 5% OCV, a setup uncertainty of 0.39 ns and a hold uncertainty of
0.05 ns. The macros have a typical view only and carry a 10% derate, so every
figure that rests on their timing is an estimate.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``ing_*``
     - func
     - 5.8 ns
     -
   * - ``egr_*``
     - func
     -
     - 6.4 ns
   * - ``apb_*``
     - func
     - 8 ns
     - 8 ns
   * - all others, and every port in shift
     - both
     - half the clock period
     - half the clock period

Port delays count from the mean clock arrival at the registers. Inputs are
driven by ``sky130_fd_sc_hd__buf_4`` and outputs drive 20 fF. Every data and
APB port has a register beside its pin. Clock and reset pins have no pin
register. scan_en and scan_mode go from the pin through buffer trees only,
because a scan flop on them would shift chain data into the scan enable and
the reset bypass.

Each macro read gets half a cycle. The macro gives its data after the falling
edge, and the read register beside it takes them at the next rising edge.

The Liberty view limits the slew on the macro address and mask pins to
0.04 ns, which no cell in the library meets. The limit is listed as a macro
pin limit and is held to the maximum transition of the SDC instead. To keep
the slew low, each macro has its own address and control registers beside its
pins with a strong driver on each pin, and wmask0 is tied high because every
write is a whole word.

Test structures
===============

Every flip-flop but the spare flip-flops is a scan flop on one of eight
chains (``scan_in[7:0]``, ``scan_out[7:0]``). In release 1.4 the SWAP_DONE
register is one of the spare flip-flops, so it stands on no chain. Chains 0 to 6 hold the core_clk
domain and are balanced by location. Chain 7 holds the apb_clk domain alone.
No chain ends on the first stage of a synchronizer, to keep that stage off
the port paths. The chains are
stitched in the layout, so the RTL leaves scan_in unread and ties scan_out
low. In the layout every chain ends on a flip-flop with a reset, and an AND
gate with scan_mode drives each scan_out, so scan_out is 0 in functional mode
although a chain end may hold SRAM read data that is unknown until its word
is written.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the ``clock_gate``
wrapper, with scan_en on the test enable (SCE) so that every gated clock runs
during shift. They gate the STS map pages, the reorder halves and the fine
request sets, and the registers listed below, which keep their value in most
cycles and were measured at about 3.7 uW each on the free-running clock against
0.2 uW behind a gate (run record Power and area recovery).

.. list-table::
   :header-rows: 1

   * - Registers
     - Gate enable
   * - ``port0_rdata``, ``port1_rdata`` of each SRAM wrapper
     - ``capture0``, ``capture1``, the registered read flags
   * - ``coarse_word`` of each ring bank
     - ``port0_coarse_delay[2]``
   * - ``source_kind``, ``source_port``, ``source_slot`` of the STS map, one
       gate for the part of each egress port
     - a change of ``fill_page_next``
   * - the inverse tables of the STS map
     - the two conditions under which they are written

The resolved source table is a function of the map entries of the page
``fill_page_next`` names. A map write is refused unless it goes to the page
that is not live while no swap is pending, and ``fill_page_next`` then names
the live page, so a write never changes the entries that the table reads. The
table can therefore differ from its held value only when ``fill_page_next``
moves, and its gate opens in exactly those cycles. An assertion in the STS map
stops a simulation on a write to the page that ``fill_page_next`` names.
After a core reset the entries and the table are both zero, which is the
table of an unequipped map. In scan_mode the reset synchronizers are bypassed, so the reset
pins control the flip-flops directly.

Floorplan
=========

The outline is set from the synthesized netlist at RTL freeze and never grows.
The figures below are the pre-synthesis estimate. At RTL freeze the same
derivation on the frozen netlist (451,000 um\ :sup:`2` of standard cells,
taps at 1.6% of the free rows) gave a core of 2,891.10 x 1,928.48 um (6,285
sites by 709 rows) and a die of 2,901.22 x 1,939.36 um, with a notch of
580.52 x 647.36 um. The layout keeps that outline and prints the derivation
of the netlist that it reads beside it.

Utilization counts standard cells, taps and macros over the core area less the
notch, with a starting figure of 46%. The estimate is about 0.45 mm\ :sup:`2`
of cells, about 0.05 mm\ :sup:`2` of taps and 1.91 mm\ :sup:`2` of macros (ten
macros of 479.78 x 397.5 um), 2.41 mm\ :sup:`2` in all.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - core less notch, 2.41 / 0.46
     - 5.23 mm\ :sup:`2`
   * - core, since the notch is 1/15 of it
     - 5.61 mm\ :sup:`2`
   * - core at 3:2, long in x
     - 2.90 x 1.93 mm
   * - notch at the north-east corner
     - 580 x 644 um

The outline is long along the data flow, which runs west to east. The notch
is a keep-out on all layers for the clock-synthesis PLL of the line interface,
with no cells, wires or grid in it. The rows also stop 40 um short of its west
and south edges. The keep-out cuts the routing capacity of the gcells along
its edges, and cells placed against it overflowed them with wires that turn
round its inner corner.

::

  north +--------------------------------------------+---------+
        | port 1 read registers and lane selects     |   PLL   |
        | [lo2] [hi2]   [lo3] [hi3]   reorder buffers|  notch  |
        |                                            +---------+
  west  | VT map 0  VT map 1   address generator,    reorder  |  east
        | write bus   scheduler, STS map, crossbar   and egress|
        | [lo0] [hi0]   [lo1] [hi1]   port 0 north   | paths    |
        | port 1 read registers and lane selects, APB|          |
  south +--------------------------------------------+----------+
          APB and test pins

The logic takes the middle band and the channels. The reorder buffers stand
in the north part of the band beside the crossbar, whose two broadcast buses
(the coarse word and the fine bytes, about 200 wires) and the STS map's 864
source fields they read, and they reach east under the notch toward their
pins. They are not held in the east region below the notch. Their inputs are
hundreds of wires wide and their outputs eight bits a port, so region
constraints that held them there (with or without the STS map) drew all of
those wires across the band: wire length rose by a third and global routing
overflowed many times more (run record Floorplan and placement). The egress
output registers therefore stand with the reorder buffers, and their outputs
cross the east region to the pins. The egress budget of 6.4 ns leaves about
6 ns for that path after the clock insertion delay.

Macros
------

The eight data macros stand in two rows of four, with the two macros of each
bank side by side. Both rows face port 0 toward the middle band, so that the
write bus and the coarse reads stay in one channel. In its unflipped
orientation a macro has the data pins of port 0 on its south edge and those of
port 1 on its north edge, so the north row is placed unflipped and the south
row is mirrored about the x axis. Port 1 of each row faces an outer channel, where
its read registers and lane selects are placed. The two VT map macros stand in
the middle band at the west side, 20 um from the edge of the core, beside the
address generator. Both are unflipped, so that the side pins of the lookup
port face east toward the address generator and the nine side pins of the
register port (csb0, web0, addr0[7:1]) face west. The 20 um channel takes the
wires to the nine pins of the west macro. Placed in the middle of the band the
map macros split the write and coarse-read channel in two, and global routing
overflowed by 6,921 tracks against about 330 with them at the west edge.
Macros keep at least 40 um between one another for pin access and routing.
The layout uses 60 um inside a bank and 120 um between banks, and places each
macro's top edge 0.8 um above a multiple of 6.9 um, where the router reaches
the macro pins. A ring of soft placement blockage 40 um wide surrounds every
macro. The macros block met1 to met3, so the gcells along their edges keep few
tracks, and these carry the wires to the macro pins.

A row of four macros with 40 um gaps is 2,039 um long. The north row must end
at least 100 um west of the notch, that is at x = 2,220 um or less, which
leaves about 180 um for the west column and for wider gaps between banks. The
fine bytes of the north channel reach the middle band through those gaps.
Three macro heights take 1,193 um of the 1,933 um core height, and the
remaining 740 um is shared by the four channels, with the larger share going
to the outer ones.

Placement
---------

The logic takes about 0.5 mm\ :sup:`2` of cells and about 6.4 m of routed wire.
Placement aims at a density of 0.32, which spreads the logic over about
1.6 mm\ :sup:`2`, and its routability pass keeps the demand at 0.8 of the
derated capacity, because the clock tree and the repairs add wires after
placement. The router keeps 20% of the met1 and met2 tracks free for pin
access and 10% of met3 and met4 for the grid's via stacks. The STS map
registers carry two sites of padding on either side, because they hold the
densest horizontal wiring of the die and a flip-flop blocks two met1 tracks
over most of its width. After the antenna repair the cells of any gcell that
still overflows get more room and are legalized again. Global routing must
end with no overflow against the derated capacity, or the routing stage
stops.

Spare cells
-----------

The layout holds unused cells, so that a logic fix found after the base
layers are made can be done as a metal-only change. The spares stand in 34
groups of 21 cells, 714 cells and about 6,800 um\ :sup:`2` in all, which is
1.5% of the cells of the block. Every group holds the same cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied to
   * - ``sky130_fd_sc_hd__inv_2``
     - 3
     - LO
   * - ``sky130_fd_sc_hd__nand2_2``
     - 3
     - LO
   * - ``sky130_fd_sc_hd__nor2_2``
     - 3
     - LO
   * - ``sky130_fd_sc_hd__a21oi_2``
     - 2
     - LO
   * - ``sky130_fd_sc_hd__o21ai_2``
     - 2
     - LO
   * - ``sky130_fd_sc_hd__mux2_2``
     - 2
     - LO, so that A0 is selected
   * - ``sky130_fd_sc_hd__buf_4``
     - 2
     - LO
   * - ``sky130_fd_sc_hd__dfrtp_1``
     - 3
     - D to LO, RESET_B to HI, CLK to the region's clock
   * - ``sky130_fd_sc_hd__conb_1``
     - 1
     - the group's tie cell

Every output is left open. The spare flip-flops have a reset and no scan
input, so they stand on no chain and leave the chain lengths as they are.
Their clock pins are joined to core_clk, or to apb_clk in the APB region,
before the clock tree is built, so the tree gives each of them a leaf like
any other register.

The groups are spread over the logic that a fix is likely to touch. Each
region is found from the placed instances, and its groups stand at the
centres of k-means clusters of those instances, each moved onto the nearest
instance of its cluster.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Instances that the region is found from
     - Clock of the spare flip-flops
   * - ingress
     - 8
     - ``u_ingress`` and the write registers of the ring buffer at the banks
       (``wdata0``, ``write0_n``)
     - core_clk
   * - middle
     - 10
     - address generator, read scheduler, STS map, time base and
       configuration bridge
     - core_clk
   * - crossbar
     - 6
     - the logic ahead of the data pins of the reorder registers, back to
       the previous registers
     - core_clk
   * - egress
     - 8
     - reorder buffers and egress output registers
     - core_clk
   * - APB
     - 2
     - ``u_apb_interface`` and its reset synchronizer
     - apb_clk

The crossbar keeps no instance names after synthesis, which is why it is
found through the registers that it feeds. The ingress groups follow the
write registers to all four banks, so six of the eight stand at the edges of
the middle band and two at the west side.

The spares are placed right after the tie cells are separated and before
the first repair. Each cell takes the nearest free sites to its group's
centre. The spares keep out of the 40 um halo ring round every macro, the
channels inside the macro pairs, the notch and its 40 um clearance, and the
60 um east strip that holds the egress output registers and the ends of the
egress pin stretches. They are fixed in place, and the gates, buffers, tie
cells and tie nets are marked dont_touch, so the repairs neither move, size
nor remove them. The flip-flops are not marked, because the clock tree
script reconnects their clock pins, which the database refuses on a marked
instance. They are fixed all the same, and in the layout runs with the
spares no step after placement changed them. The sign-off needs no entry
for the spares: its structure, equivalence and RTL checks pass with them.

The cells are named ``spare_<region>_<group>_<cell>_<n>``, with
``spare_<region>_<group>_tie`` for the tie cell and
``spare_<region>_<group>_lo`` and ``_hi`` for its nets. The floorplan check
counts the groups and cells of every region, and fails on a spare that is
not fixed, stands in a halo, a blockage or a cleared channel, lies more than
50 um from every instance of its region, has an input off its tie cell, has
a flip-flop clocked from the wrong pin, drives a load or is a scan flop. It
checks the placement of release 1.3, which release 1.4 keeps.

Release 1.4 takes 24 of the spares, in the groups ingress 4, middle 2,
middle 3 and egress 1, for SWAP_DONE and the new read values of STATUS and
ID (integration notes, section Metal-only changes). The other 656 gates,
buffers and flip-flops stay tied as above.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``ing_*``, ``core_clk``, ``core_rst_n``
   * - east, below the notch
     - ``egr_*``, each egress port in its own eighth of the edge, port 0
       lowest, 40 um clear of the core's south edge and of the notch
   * - south
     - ``apb_*``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``

Left to the pin placer, the 88 egress pins packed against the notch, and
their wires overflowed the gcells at its corner.

Layers
------

Signals route on met1 to met4. The power grid uses met1 rails, met4 straps
1.6 um wide at a pitch of 54.28 um, and met5 straps 4.8 um wide at a pitch of
54.4 um. The met5 straps cross the macros to reach their met4 rings. The
supply nets are VPWR and VGND.

Power
=====

At the testbench's workload the block draws 121.58 mW at the typical corner
in sign-off, of which the ten macros take 79.98 mW (29.98 mW from their
Liberty view and the listed 50 mW). The rest is split as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - clock network (tree cells and clock gates)
     - 11.44
   * - registers, spare flops included
     - 12.41
   * - combinational cells, repair buffers included
     - 17.75
   * - total outside the macros
     - 41.61

Most registers that keep their value at the workload sit behind clock gates
(section Test structures lists the gates). A register on the free-running
clock draws about 3.7 uW at the workload even when it holds its value, and
one behind a closed gate about 0.2 uW. The largest remaining consumers are
the buffers and inverters that placement and its repair put on long data
nets (about 11.7 mW, in the ring buffer, on the crossbar's coarse words,
which every reorder buffer reads, and in the reorder buffers), and the leaves
and branches of the clock tree (about 8 mW). The figures come from the sign-off
run of release 1.3 (run record Power and area recovery).

Power grid and IR drop
======================

The static IR drop limit is 3% of the supply on each of VPWR and VGND. The
power estimate is 5 mW for each data macro and 2 mW for each map macro, 44 mW
of macros in all. The sign-off configuration charges 5 mW to every instance
of the macro on top of what its Liberty view gives, which covers the map
macros with margin. The estimate rests on the typical view of the macros and
stays an estimate until a workload power run replaces it.

sky130 has no metal above met5, so the chip can join the block's met5 straps
only at their ends. The drop is therefore judged twice: by sign-off with the
grid fed over every strap, and by ``make ir_strap_ends`` with the grid fed only
at the strap ends that reach the west or east edge. The second run also
compares the current of every grid segment and via with the average-current
limit of the technology LEF (Tj of 90 C). That comparison sets the met5 strap
width. Each via4 onto a macro ring bar, which is 1.74 um wide, holds one cut
across it, so the strap width sets the cuts along it: 3.2 um gives two cuts
(4.98 mA), 4.8 um gives three (7.47 mA). A ring via of the west SRAM column,
next to the west strap ends, carries 5.15 mA with two cuts and 5.31 mA with
three (run record Grid fed at the strap ends).

Size estimate
=============

This is the estimate at ``VT_CAPACITY`` 12, made before the first synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Cells
   * - ingress and time base
     - 400
     - 1,500
   * - ring buffer (read registers, lane selects and their tags, write path)
     - 900
     - 3,200
   * - STS map
     - 2,700
     - 6,500
   * - VT map and address generator
     - 600
     - 4,000
   * - read scheduler
     - 1,400
     - 5,000
   * - reorder buffers and crossbar
     - 1,700
     - 10,000
   * - APB, bridge, status
     - 400
     - 1,500
   * - buffers, clock tree, repair
     -
     - 5,300
   * - total
     - 8,100
     - 37,000

The estimate is a planning figure. The sign-off bar is 1.5 times the
estimate: the synthesized netlist may hold at most 55,500 cells. The cell
count after synthesis is compared with the estimate of 37,000 in the size
row of the README, and a count under the bar but far above the estimate
calls for a look at the RTL, not for a new bar.

Rebank onto 256x32 macros
=========================

The memory release withdraws the 512x32 macro. The earlier plan had two data
banks of two 512x32 macros each and one 512x32 macro that held both VT map
pages, five macros in all. The design now uses ten 256x32 macros:

* The ring keeps its 1,024 words of 64 bits, now in four banks of two macros
  selected by wa[1:0].
* The coarse read distance is 414 so that it never falls on the bank being
  written.
* Each VT map page has its own macro, so APB writes to the standby page
  never share a macro with the lookups.
* The macro area grows to 1.91 mm\ :sup:`2` and the data macros stand in two
  rows of four.

The flow removes the withdrawn shape from its run-time copy of the technology
setup, so it cannot be picked by mistake. The 432-cycle latency and the
12-cycle byte cycle are product-fixed and are kept. They still fit because the
ring depth is unchanged, the longest stay in the ring is 749 words, and the
six-cycle read pipeline fits between the read window and the drain.
