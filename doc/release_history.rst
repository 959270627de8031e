===============
Release history
===============

The grooming switch has been released seven times on the same outline and
macros. Releases 1.0 to 1.3, 1.5 and 1.6 were each laid out anew from the
RTL, and release 1.4 is a metal-only change of release 1.3. A release is named by its
commit. The tags ``v1.0`` to ``v1.3`` stand beside the release commits
in the repository where the releases were made, and a clone carries none.

Every release was made in the same way. ``make signoff`` ran from a clean
clone in the project's parent folder, so that the lock check compared the
project's copies with the locked files. Every figure of the README was then
compared with that run's report and logs, and ``signoff run --release`` ran in
the same clone, at or brought to the release commit, with ``signoff/pending``
empty. ``make views`` in the same clone built the hand-off views.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Setup, func, ss (ns)
     - Hold, ff (ns)
     - Power at the workload (mW)
     - Cell area as routed (um2)
     - Final cells
     - core_clk mean insertion, ss (ns)
     - core_clk skew, ss (ns)
   * - 1.0
     - 1338e1b
     - +2.117
     - +0.082
     - 131.23
     - 538,421
     - 47,493
     - 3.343
     - --
   * - 1.1
     - 439767b
     - +2.039
     - +0.075
     - 130.86
     - 539,037
     - 47,420
     - 3.457
     - 0.380
   * - 1.2
     - 6f90a38
     - +1.492
     - +0.096
     - 131.75
     - 545,224
     - 47,956
     - 3.144
     - 0.889
   * - 1.3
     - 14d6bf5
     - +1.259
     - +0.076
     - 121.58
     - 533,188
     - 47,403
     - 3.217
     - 0.708
   * - 1.4
     - 94fc4ba
     - +1.259
     - +0.076
     - 121.60
     - 533,188
     - 47,403
     - 3.217
     - 0.708
   * - 1.5
     - c4e71e7
     - +1.481
     - +0.055
     - 120.04
     - 524,721
     - 46,734
     - 3.214
     - 0.707
   * - 1.6
     - 310cf98
     - +1.612
     - +0.054
     - 120.73
     - 525,314
     - 47,036
     - 3.242
     - 0.668

Each row comes from the sign-off run of its release, named in the section of
that release below. The insertion delay and skew of releases 1.1 and 1.2 come
from the same runs as the run record Clock and reset distribution, section
Figures, gives them. The insertion delay of release 1.0 is the figure that
the run record Grid fed at the strap ends, section Result, gives for the
layout of commit 1338e1b, and no skew over all registers was recorded for it.
Final cells leave out taps, fill and the macros.

Release 1.0
===========

Release 1.0 is commit 1338e1b. It lays out the full-size RTL, frozen at
commit 6b4d238 and changed before the release at commit a761857, which clears
the VT pages after a core reset and refuses APB accesses for 15 cycles after
an APB reset, and at commit c2b070a, which ends an access in flight at a core
reset. Its clock trees come from the layout tool's tree builder, its met5
straps are 3.2 um wide, and it holds no spare cells.

A first attempt on commit 5554cd5 gave SIGNOFF PASS in ``make signoff``. The
comparison then found a stale utilization figure and a wrong note on the
shift slack in the README, so the release moved to commit 1338e1b, which
corrects them. ``make signoff`` from a clean clone of 1338e1b gave SIGNOFF
PASS in 62 minutes with 30 checks passed, and the release run gave SIGNOFF
PASS in 41 minutes with the same final DEF (run record Release 1.0, sections
First attempt, commit 5554cd5 and Release, commit 1338e1b).

Release 1.1
===========

Release 1.1 is commit 439767b. It widens the met5 straps from 3.2 um to
4.8 um at the same pitch (commit c9783dc) and is otherwise the design of
release 1.0.

The chip can join the straps only at their ends, because sky130 has no metal
above met5. Fed there alone, the grid of release 1.0 drove one via4 onto an
SRAM ring bar at 5.153 mA against its limit of 4.980 mA (103.5%). With the
wider straps such a via holds three cuts, and the worst via4 carried
5.312 mA of 7.470 mA (71.1%), with a drop of 0.549% on VPWR and 0.479% on
VGND (``make ir_strap_ends`` on the layouts of commits 1338e1b and 33e3dd3,
run record Grid fed at the strap ends, sections Release 1.0 layout and
Result). No signal routes on met5, but the placement changed with the grid
and every layout figure moved. The cause was not traced.

``make signoff`` from a clean clone of 439767b gave SIGNOFF PASS in 55 minutes
with 30 checks passed, and the release run gave SIGNOFF PASS in 57 minutes
(run record Release 1.1).

Release 1.2
===========

Release 1.2 is commit 6f90a38, on the frozen RTL and outline of release 1.1.
It builds both clock trees, the reset trees and the scan enable and scan mode
trees by script, and it places 714 spare cells in 34 groups for later
metal-only changes (Grooming Switch Specification, sections Clock and reset
distribution and Spare cells).

The core_clk tree became an inverter tree of nine stages to every register,
with 815 cells against the 1,378 of the tree builder. Its mean insertion
delay at ss fell from 3.457 ns to 3.144 ns, and its skew over all registers
rose from 0.380 ns to 0.889 ns. The core reset reached its farthest pin
6.03 ns after its synchronizer at ss, against 7.37 ns through the buffer
chain of release 1.1 (run record Clock and reset distribution, sections Reset
trees and Figures).

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 71c0cf5
gave SIGNOFF PASS in 52 minutes with 29 checks passed. The release run on
6f90a38, which adds only documents and ``runs/signoff.csv`` to 71c0cf5, gave
SIGNOFF PASS in 52 minutes with 30 checks passed (run record Release 1.2).

Release 1.3
===========

Release 1.3 is commit 14d6bf5. It recovers power and area on the function,
outline, pins, macros, spare cells and limits of release 1.2. The SRAM read
data, the ring banks' coarse words and the STS map's source and inverse
tables sit behind clock gates (commit 095f19f, reviewed before its first
layout in the Grooming Switch Design Review, section Review of the register
clock gates). Setup is repaired on the failing paths alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Target
   * - power outside the macros (mW)
     - 51.77
     - 41.61
     - 46.6 or less, met
   * - clock network (mW)
     - 14.91
     - 11.44
     - 13.0 or less, met
   * - cell area as routed, spare cells included (um2)
     - 545,224
     - 533,188
     - 518,000 or less, not met
   * - core_clk skew over all registers, ss (ns)
     - 0.889
     - 0.708
     - 0.5 or less, not met
   * - core_clk mean insertion delay, ss (ns)
     - 3.144
     - 3.217
     - no worse than 3.144, not met

The figures are those of the sign-off runs from clean clones of commits
71c0cf5 and 041eb0b (run record Power and area recovery, section Before and
after). The skew and insertion delay were not met because the upper levels
of the tree leave the latest cells of the west half 0.33 ns behind the
earliest of the east half. Sizing the early cells down raised the mean as
much as it lowered the spread, and a span limit on the clusters added a
level. The cell area was not met because placement's slew repair and the
placer's inverters add area on long data nets, and taking out the placer's
inverter pairs, letting the placer leave the netlist alone and a denser
placement gained at most 2,345 um2 (run record Power and area recovery,
sections Clock tree and Buffers and inverters of placement).

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 041eb0b
first ran with HOME unset and ended in SIGNOFF FAIL, because Magic stopped
on a segmentation fault as it started and the lvs check could not run. Run
again in the same clone with HOME set to an empty folder, it gave SIGNOFF
PASS in 68 minutes with 29 checks passed. The release run on 14d6bf5 gave
SIGNOFF PASS in 57 minutes with 30 checks passed (run record Release 1.3).

Release 1.4
===========

Release 1.4 is commit 94fc4ba, a metal-only change of release 1.3. It adds
STATUS bit 18 (SWAP_DONE), set in the cycle in which a swap takes effect, and
moves the ID revision from 0x01 to 0x02 (Grooming Switch Interface
Specification, sections STATUS and Revision history). The change was built
from 24 spare cells of release 1.3 (21 gates, 2 buffers and one flip-flop in
the groups ingress 4, middle 2, middle 3 and egress 1) by rewiring on the
released database. No cell was added, moved, resized or removed, fill and
taps included, and li1 and every layer below it, via4 and met5 are those of
release 1.3. The layers mcon to met4 differ, met4 in 26 shapes of one new
net. The change's own paths kept +1.928 ns of setup at ss and +0.309 ns of
hold at ff at worst (run record Metal-only change of release 1.4, sections
Spares, nets and wire, The change's own paths and Masks).

The first RTL of the change set the bit six cycles early at the first reload
of the lead counter after a lock. The review of the change found this, and
the RTL was changed to set the bit from the value that ACTIVE_PAGE loads
(Grooming Switch Design Review, section Review of the metal-only change,
M1).

The change's RTL and testbench were kept as a patch applied to a copy of the
tree, so that ``rtl/`` and the layout scripts stayed those of release 1.3 and
``make layout`` rebuilt its database. ``make signoff SIGNOFF_FLAGS=--record``
from a clean clone of commit df02660 rebuilt the final DEF of release 1.3 byte
for byte, made the change on it and gave SIGNOFF PASS in 87 minutes, with 30
checks passed and the frozen check finding no change in the base layers,
pins, pin order, outline, clock tree, via4 and met5. The release run on
94fc4ba gave SIGNOFF PASS in 71 minutes with 31 checks passed, and it is
recorded in commit 26966fe. A clean clone of 26966fe then repeated it with
``make signoff SIGNOFF_FLAGS=--release`` and sign-off version 1.6d, in 43
minutes with the same figures, and that run is recorded in commit 74f8b57
(run record Metal-only change of release 1.4, sections Sign-off run, commit
df02660, Release run, commit 94fc4ba and Release run repeated, commit
26966fe).

The tree no longer holds the patch, so release 1.4 is rebuilt from its own
commit. Check out 94fc4ba and run ``make signoff`` there with HOME set. It
rebuilds release 1.3, whose final DEF has the SHA-256 ``6a36369bf7a9...``,
and makes the change, whose DEF has the SHA-256 ``ba97950c4e90...``.

Release 1.4 keeps the layout of release 1.3, so the three targets that
release 1.3 missed stay missed. It also leaves these points open:

- The SWAP_DONE register is a spare flip-flop, which has no scan input, so no
  chain loads or observes it. A capture that selects a STATUS read loads an
  unknown into bit 18 of the answer register, and a tester must mask that bit
  or add a functional pattern (Grooming Switch Design Review, section Review
  of the metal-only change, M3).
- The masks from mcon to met4 must be made anew.
- The test ``swap_done_lock`` takes one swap time in each lock phase, and its
  aim at the window rests on a probe run that is not kept.
- The fault coverage of the new logic by the scan chains was not measured.

Lasting decisions
=================

The decisions below stand for the releases that follow.

Size ceiling
   The bar on the synthesized cell count is the specification's (section
   Size estimate). The RTL of release 1.4 synthesized to 38,380 cells and that
   of release 1.3 to 38,205 (sign-off run of release 1.4 from a clean clone
   of commit df02660).

Routing derates
   Global routing derates met1 and met2 by 0.2 and met3 and met4 by 0.1. The
   earlier 0.45 and 0.35 on met1 and met2 had been set for detailed-routing
   speed and were never derived from pin access. In the routed layout of
   commit 46e00d9 segments of 2 um or less took at most 18% of the met1 and
   19% of the met2 tracks in 999 of 1,000 gcells, so 0.2 covers the measured need, and
   it is the platform's own figure (run record Floorplan and placement,
   section Overflow).

Timing derates
   Cells and nets carry 5% on-chip variation, with a setup uncertainty of
   0.39 ns and a hold uncertainty of 0.05 ns. The SRAM macros have a typical
   timing view only, which stands in at every corner with a 10% derate, so
   every figure through a macro is an estimate (Grooming Switch
   Specification, section Modes and constraints). Macro power is taken from
   their Liberty view plus the listed 5 mW a macro, so it is an estimate as
   well.

Slew limits
   The constraints hold every net to 1.5 ns, the limit of the standard
   cells' Liberty. The SRAM's view asks 0.04 ns on its address and mask
   pins, which no cell of the library meets. Sign-off holds those pins to
   the 1.5 ns of the constraints, and the layout flow holds every data and
   control input of the macros to the 0.5 ns of their view and stops on a
   miss. The worst macro input slew was 0.375 ns at ss in the sign-off run of
   release 1.3. Clock edges at the registers must stay within 150 ps at tt.

VT_CAPACITY 8
   VT_CAPACITY is 8, in the accepted range of 8 to 16. Laying out 12 would
   cost about 1,500 cells, and no limit rules it out, so the choice stays
   open (Grooming Switch Design Review, section Review of the later changes,
   L5). At 8 no legal map can make a fine request miss, so the missed-request
   count is not incremented in any run of the laid-out design, and the worst
   case of 16 requests in one bank was run on the RTL at VT_CAPACITY 16 only
   (Rebank note).

Designed clock trees
   The clock trees are built by script, not by the layout tool's tree
   builder, which release 1.1 used. The tree builder padded the early
   branches with weak cells (an ``inv_1`` at the fourth of 14 stages), and
   limited to strong buffers it lost 0.6 ns of latency, because a
   ``clkbuf_16`` switches no faster than 0.19 ns at ss even unloaded. The
   first inverter tree matched the tree builder's mean latency with a third
   of its cells and kept more setup slack after the repairs. The tree
   builder's tree kept the lower skew and 1.2 mW less clock power, and the
   designed tree was kept for its better hold at ff (run record Clock and
   reset distribution, sections Clock tree attempts and Figures). Release
   1.5 replaces the nine-stage tree of releases 1.2 to 1.4.

Setup repair
   Setup is repaired on the failing paths alone, and on the global routes it
   is repaired to 1 ns, the setup that a release keeps for later metal-only
   changes. Repairing the whole design once any path failed resized 7,146
   cells for a miss of 12 ps (run record Power and area recovery, section
   Setup repair of the whole design).

Reorder buffers
   The reorder buffers stand beside the crossbar. Held in the east region
   below the notch, they drew hundreds of wires across the middle band. The
   egress output registers are held within 60 um of their pins instead (run
   record Floorplan and placement, section Rejected).

Held layers of a metal-only change
   A metal-only change keeps the masks of every layer below mcon and of via4
   and met5. met4 is not held. In the runs of release 1.4's change that held
   met4 as well, more logic and far register outputs were cut into the patch
   and the slew limit broke (run record Metal-only change of release 1.4,
   section Attempts).

Metal fill
   The block holds no metal density fill, and its DRC runs without the
   density rules, so fill and the density checks are left to the chip
   (integration notes, section Power).

HOME for sign-off
   ``make signoff`` needs HOME set, to an empty folder if need be. With HOME
   unset, Magic stops on a segmentation fault as it starts and the lvs check
   cannot run (run record Release 1.3, section Sign-off run, commit 041eb0b).

Release 1.5
===========

Release 1.5 is an all-layer revision of release 1.4, with the metal-only
change of release 1.4 folded into the RTL and testbench, so its function and
ID are those of release 1.4. It is laid out anew on the outline, macros and
spare cells of release 1.4. core_clk runs in an H-tree above its gates and
region buffers, which are sized so that their registers see one arrival,
each reset synchronizer feeds its tree through a scripted trunk, the reset
and scan enable leaves take up to 64 pins, and the SWAP_DONE register is on
a scan chain. The skew (0.707 ns), the mean insertion delay (3.214 ns) and
the cell area (524,721 um2) stay short of their targets of 0.5 ns, 3.144 ns
and 518,000 um2, while setup rose to +1.481 ns and the power outside the
macros fell to 40.06 mW. The pins keep their edges but not their places
along them. The run record Release 1.5 gives its design and its sign-off,
and it is commit c4e71e7.

Release 1.6
===========

Release 1.6 mends two faults of the function of release 1.5 and is laid out
anew from the mended RTL on the outline, macros and spare cells of release
1.5. A port 0 multiframe marker at q = 0 without its row marker realigned
all ports and lost a multiframe of egress; it now runs on the flywheel. A
core reset cleared the answer registers of the configuration bridge while
the APB side could still load them, so a refused access could end OKAY and
an ID read return 0; they now have no reset. Each fault has a test that
fails on the RTL of release 1.5. ID stays 0x47530208. The root of each reset
and scan tree now drives at most two buffers, because the scan enable root
of the first layout missed the slew limit. Setup rose to +1.612 ns and the
skew fell to 0.668 ns, while the mean insertion delay (3.242 ns) and the
cell area (525,314 um2) stay short of their targets. 212 of the 281 pins
moved along their edges. ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of commit b6bc4d2 gave SIGNOFF PASS in 33 minutes with 29 checks
passed, and the table's row comes from that run. The release run on
310cf98, which adds only documents and ``runs/signoff.csv`` to b6bc4d2, gave
SIGNOFF PASS in 28 minutes with 30 checks passed. Release 1.6 is commit
310cf98. The run record Release 1.6 gives the faults, their tests, the
layout and its sign-off.

