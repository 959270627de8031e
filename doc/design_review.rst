=============================
Grooming Switch Design Review
=============================

The plan was reviewed before any design work, by reviewers who had no part in
it and worked from the requirements and the plan alone. Each finding is backed
by a case that fails on the plan as it then stood. Every finding was fixed in
the plan, and the Grooming Switch Specification describes the fixed design.
The last column names the testbench run or the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With VT sources spread over all banks, ports left free early in a
       window took requests of the next window. Their bytes landed in the
       half that drains 12 cycles too soon, so VT1.5 latency read 420 and
       transport columns 32, 61 and 90 carried stale bytes without a miss
       being counted.
     - serious
     - Every request and fine byte carries its window parity. The next
       window's requests go into a second set and are never granted early.
       Leftovers are counted as missed at the end of the window.
     - ``latency`` (VT sources in every bank and position, missed counter
       read back as 0)
   * - R2
     - At ``VT_CAPACITY`` 16 with every source in slots 0, 4 and 8, one grant
       per bank and cycle serves 12 requests a window, so 4 of 16 miss in
       every VT byte cycle.
     - serious
     - Port 1 takes the lowest-index current request of the bank and a free
       port 0 the next one, in the same one-cycle loop.
     - ``same_bank``
   * - R3
     - With a read pipeline of 3 or 4 cycles, the coarse word of ingress
       slot 11 arrived after egress slot 0 had drained, so slot 11 to slot 0
       sent a stale byte. The last same-bank fine request failed the same
       way.
     - serious
     - The read window ends P cycles before its half drains, with the same P
       (now 6) for coarse and fine reads.
     - ``latency`` (slot-reversing STS map), ``same_bank`` (last request to
       egress slot 0)
   * - R4
     - A checked standby page stayed writable until the frame boundary. Three
       more same-bank VT entries reusing indices 0 to 2 gave 19 requests a
       window against 18 slots and duplicate indices on the live page.
     - serious
     - From the swap request until the swap is taken or refused, writes to
       both standby pages get PSLVERR and STATUS shows the swap as pending.
     - ``swap``
   * - R5
     - The check passed a VT index of 15 at ``VT_CAPACITY`` 12, which is
       never fetched or aliases another entry. A VT entry with slot 14 read
       another STS-1, and group 7 member 3 reached column 91.
     - serious
     - The check requires every index below ``VT_CAPACITY`` and every source
       slot up to 11. A VT entry with slot above 11 or g + 7m above 27 is
       invalid and sends zero bytes.
     - ``refused``
   * - R6
     - A core reset just after the core served a write gave PSLVERR for a
       done write or repeated it, depending on phase. An APB reset during a
       request cleared the held address and data, so the core wrote reset
       values, possibly a swap.
     - serious
     - The held address, data and direction have no reset and load only at
       launch. A request is launched only with the acknowledge low and the
       core ready, else PSLVERR at once. A request in flight at a core reset
       waits and is served after the release.
     - ``core_reset``, ``apb_reset``
   * - R7
     - In shift mode the pin register of scan_en was itself on a chain, so
       from the second shift clock the scan enable followed the chain data.
       scan_mode toggled the reset bypass the same way.
     - serious
     - Clock, reset, scan_en and scan_mode pins have no pin register.
       scan_en and scan_mode reach their loads through buffer trees only.
     - scan shift simulation through every chain
   * - R8
     - One input register and three read stages gave a write to coarse read
       distance of 416, a multiple of 4, so every coarse read hit the bank
       being written.
     - minor
     - The stage counts and window phase give a distance of 414.
     - RTL assertion, active in every run, that the coarse read never uses
       the bank port that writes in the same clock
   * - R9
     - Time slots carry standard STS-1 numbers in interleaved order, so
       software written from standard numbers would set the wrong slot.
     - minor
     - The plan, the register map and the testbench use time slots, and the
       specification gives the table once.
     - time-slot table of the specification, connections of every run given
       in time slots
   * - R10
     - A write address taken from the multiframe counter jumps from 991 to
       0, and reads computed on the egress side are 32 words off for about
       767 cycles after each wrap.
     - minor
     - The write address is a free-running 10-bit counter, and every read
       address is computed from it.
     - ``latency`` (row, frame and multiframe boundaries), ``workload``
   * - R11
     - The Liberty limits macro address and mask pins to 0.04 ns. One net to
       both macros of a bank is over 520 um, and even the strongest inverter
       gives about 0.07 ns at the slow corner.
     - minor
     - Each macro has its own address and control registers with a strong
       driver beside each pin. The limit is listed as a macro pin limit held
       to the SDC maximum transition, and wmask0 is tied high.
     - sign-off electrical check at every corner
   * - R12
     - The outline estimate left out about 0.05 mm\ :sup:`2` of taps, which
       put utilization at about 47% instead of 46%.
     - minor
     - Taps count in the utilization, and the outline is set from the
       synthesized netlist at RTL freeze.
     - the project's floorplan check of utilization over the core less the
       notch
   * - R13
     - The plan checked setup only at the slow corner and hold only at the
       fast one, although sign-off times every mode at both corners.
     - minor
     - Setup and hold are checked and repaired at both corners in every
       mode.
     - sign-off slack in every mode at both corners
   * - R14
     - The lane-select tags (lane, port, slot, valid) must be delayed two
       cycles to meet their read data, 176 flip-flops that the estimate
       lacked.
     - minor
     - The size estimate includes them, 8,100 flip-flops in all.
     - cell and flip-flop count at the first synthesis

Second review
=============

A second review of the plan, made later from the requirements and the plan
alone, worked the cases below through it. All five held for the plan as
written. Each now has a testbench run, which was also run on the design as it
stood before the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan refuses an access while the synchronized acknowledge is high
       but does not say when the previous access ends. If ``apb_pready``
       rose as soon as the acknowledge was seen, a back-to-back write could
       find the old acknowledge still high at some clock phases and be
       refused.
     - serious
     - None needed in the design, which already raises ``apb_pready`` only
       after the acknowledge has fallen again. The interface specification
       states it.
     - ``back_to_back``
   * - S2
     - The VT pages are macros, which no reset clears. After power-up a VT
       entry that software never wrote holds random bits, looks valid about
       a third of the time, and sends another connection's bytes in place
       of zeros.
     - serious
     - A core reset writes 0 to every word of both VT pages before the core
       flags itself ready, and the refusal window after the core reset
       grows by 256 cycles.
     - ``vt_reset``
   * - S3
     - An APB reset withdraws a request that the core may already have
       taken. The APB side then sees the acknowledge low, launches a new
       read, and completes it with the old read's data once the old
       acknowledge arrives.
     - serious
     - Every access in the first 14 apb_clk cycles after the APB side is
       released is refused, which covers the longest core service.
     - ``apb_reset_race``
   * - S4
     - The plan's page check passes an STS-3c head with a source slot above
       3, whose last member would come from a slot that does not exist, and
       leaves open what an STS-12c source slot or an old entry behind a
       concatenation does.
     - moderate
     - None needed in the design, which already refuses a head with a
       source slot above 3 (result 2), takes an STS-12c from slots 0 to 11
       whatever its source slot field holds, and ignores entries behind a
       concatenation in the check and the lookups. The specification now
       states the last two.
     - ``concatenation``, ``refused``
   * - S5
     - One time base serves all eight ports, but the plan does not say whose
       markers it follows. With port 3's markers missing, a rule that needs
       every port to agree would never lock.
     - moderate
     - None needed in the design, whose time base already follows port 0
       alone. Other ports are only compared and flagged in MISALIGNED, and
       their bytes are switched as they arrive. The specification and the
       integration notes state it.
     - ``silent_port``, ``markers``

Review of the later changes
===========================

Four changes made after the review, and the floorplan changes that came with
the layout's closure, were reviewed together from the requirements and the
specification: VT_CAPACITY 8, the VT map macros at the west edge (now both
unflipped), the clear of the VT pages after a core reset, the 15-cycle
refusal window after an APB reset, and the placement, pin, constraint and
extraction changes of the closure (run record Floorplan and placement). The
review worked cases through them and found the faults below. The reset
windows of the two reset changes, the area taken by the new clearances and
the port budgets held.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The routing stage now stops on any overflow of the derated capacity,
       and every trial of the new floorplan then stopped there, with 16 to 174
       tracks of overflow at the notch corner and in the STS map.
     - serious
     - Fixed at the causes that the trials found: the egress pins spread
       along the east edge, rows clear of the notch, a soft ring round the
       macros, the STS map registers padded, the placer's buffers taken out,
       crowded cells spread after the antenna repair, the map macro's east
       edge on a gcell boundary, and met1 and met2 derated by the pin access
       that the routed layout measured (0.2) in place of 0.45 and 0.35. With
       the earlier derating the best of seven placements kept 4 tracks.
     - the routing stage's overflow check, run records Floorplan and
       placement and Layout gates
   * - L2
     - A core reset that asserts after the core has carried out an access but
       before the APB side has seen its acknowledge (a window of up to one
       apb_clk cycle) left the request high, and the core served it again on
       the reset state: a standby write came back after the reset, a legal
       write got PSLVERR and a SWAP left page 1 active.
     - serious
     - The APB side ends a waiting access with PSLVERR once its synchronized
       core-ready flag falls, and withdraws the request while the core is in
       reset. An access in flight at a core reset has no effect after the
       reset, and the interface specification gives its two answers.
     - ``core_reset_race`` (run record Core reset race)
   * - L3
     - With the constraints' slew limit at 1.5 ns, sign-off holds the SRAM
       inputs to 1.5 ns only, three times the 0.5 ns of the macro's view, and
       the written reason of the macro-pin exception still said 0.5 ns.
     - moderate
     - The flow's run-time copy of the macro view holds every data and
       control input to 0.5 ns, and the final timing report of the layout
       stops on any limit violation, those pins included. The reason is
       rewritten. The clock pins are held by sign-off's clock-slew check.
     - final timing report of the layout (limits at every mode and corner)
   * - L4
     - The egress output registers stood up to 1.8 mm from their pins,
       against the rule that every data port has a register beside its pin,
       and the specification still placed the reorder buffers and the STS
       map in the east region, which the layout no longer does.
     - moderate
     - Each egress port's eleven output registers are held within 60 um of
       the east edge beside its pins. The specification's floorplan section
       now describes the reorder buffers beside the crossbar and gives the
       reason.
     - floorplan check (egress registers, with a failing mutant)
   * - L5
     - The rule that set VT_CAPACITY (the value whose cell count is nearest
       the estimate of 37,000 cells) can only return 8, because every value
       synthesized above the estimate, which was made at 12. A map with 12
       VT-groomed STS-1s fails the page check.
     - moderate
     - None in the design. 8 lies in the accepted range of 8 to 16, and the
       RTL meets both rebank results at 12 and 16 (run record Rebank
       capacities). Laying out 12 would cost about 1,500 cells and no limit
       rules it out, so the choice is listed as open in the README for the
       owner.
     - ``make rebank`` at 12 and 16
   * - L6
     - The review table, the README and a settings comment no longer matched
       the changes (missing rows, a byte-identical claim, 5 m of wire
       against 6.3 m routed).
     - minor
     - Texts updated.
     - this table, the README
   * - L7
     - No check held the orientation of the VT map macros.
     - minor
     - The floorplan check expects both unflipped.
     - floorplan check, with a failing mutant
   * - L8
     - The stated reason for unflipping the east VT macro (less overflow)
       was not borne out by a like-for-like pair of trials, which lay within
       the placement's spread from one seed to the next.
     - minor
     - The reason is now the data flow alone: the lookup port's side pins
       face the address generator. No overflow gain is claimed.
     - floorplan check

Review of the clock, reset and spare cell changes
=================================================

The designed clock trees, the reset and scan enable trees and the spare cells
were reviewed from the requirements and the specification before the layout
that is signed off. The review worked the macro read half-cycle, the clock
gates in shift mode, hold at the fast corner, recovery and removal, and the
spare cells through a layout built with an earlier version of the trees, and
timed it at all three corners. It found the faults below. The inverter count
at every clock pin, the gate enable timing, pulse width, hold at ff, the port
skew at every corner, the spare cells' ties and loads, and the scan enable
tree held.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At the typical corner 119 register clock pins, a macro clock pin and a
       gate clock pin had more than the 150 ps of slew that sign-off allows
       (193 ps at ``u_apb_interface.fresh``). The apb_clk root drove all 13
       leaves, each gate drove all its leaves through one inverter, and the
       flow checked slew only against the 1.5 ns limit at ss and ff.
     - serious
     - Leaves take 24 pins within 250 um and are sized for their slew.
       Each gate drives branches that stand beside it, and apb_clk has an
       upper level, so above the leaves no cell of core_clk drives more than
       four cells and none of apb_clk more than six. The sign-off's clocks
       check gave 109 ps at worst on the layout of this release.
     - sign-off clocks check (slew at tt)
   * - C2
     - The repairs buffered the nets between the reset tree's cells, 12 nets
       in placement and 24 at routing, so the core reset flops saw 4 to 28
       buffers, and the placer pulled the root 1.9 mm from the cells it
       drives.
     - moderate
     - The tree nets are marked as well as the cells, and the levels above
       the leaves are moved to the centre of the buffers they drive after
       the timing-driven placement. Every reset pin of the core now sees 4
       buffers.
     - tree check (``make check_trees``, with failing mutants)
   * - C3
     - Only 4 of the 20 macro clock pins shared a leaf with one of their read
       registers, against the specification's claim that they all did. The
       half-cycle read held with 2.99 ns of setup slack at ss and the macro
       address hold with 0.138 ns at ff.
     - minor
     - The specification now says that the macro pins are grouped by place
       like any other clock pin and gives the slack.
     - sign-off slack check
   * - C4
     - The integration notes and the README gave the insertion delay and
       port skew of the stock tree.
     - minor
     - Updated from the sign-off run of this release.
     - integration notes, README
   * - C5
     - The notes on metal-only changes did not say that the spares are
       marked dont_touch, that the spare flops sit on free leaves while most
       core registers are gated, or that a spare flop is on no scan chain.
     - minor
     - All three are stated in the integration notes.
     - integration notes

Review of the register clock gates
==================================

The clock gates added to the SRAM read data registers, the ring banks'
coarse words and the STS map's source and inverse tables were reviewed from
the requirements and the specification before their first layout. The review
worked an enable at a page swap, at a core reset and in the first cycle after
its release, scan shift and capture with scan_en on the gates, the macro read
half-cycle, every way a map entry can change, and stuck-at faults on each new
enable, which it ran through the testbench. It found no serious fault in the
RTL, and warned of the layout risk that the first layout showed (G5). The
page swap, the reset cases, shift and capture, the read half-cycle (the macro's
dout changes after the falling edge, so a later gated capture edge only adds
setup) and the inverse table enables held.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The source table's gate also opened in the cycle after any map write.
       A write is refused unless it goes to the page that is not live while
       no swap is pending, and ``fill_page_next`` then names the live page,
       so that term never changed the table, and no test saw it stuck at 0.
     - minor
     - The term is removed, and an assertion in the STS map stops a
       simulation on a write to the page that ``fill_page_next`` names.
     - the assertion, in every testbench run
   * - G2
     - Each new enable stuck at 1 loads its registers every cycle with the
       value that they would hold anyway, so no test of the locked testbench
       sees it. The mutants check counts such a mutant as a survivor when it
       draws one and cannot prove it.
     - minor
     - None in the RTL, because keeping the enable inside each gated process
       would keep the enable flops. The mutants check on the changed RTL
       caught 26 of 30 with the design's testbench alone, at its bar.
       Survivor 3, a write flag stuck at 1 in the logic of ``capture0``, and
       survivor 5, a gate's test enable stuck at 1, are of this kind.
     - sign-off mutants check; run record Mutant survivors
   * - G3
     - The SRAM port 0 read data and the coarse words load in about a
       quarter to a third of the traffic cycles at the workload (counted in
       the testbench), not in under a tenth, so the first estimate of the
       saving was too high for them.
     - minor
     - The saving is taken from the sign-off power of the layout with the
       gates (run record Power and area recovery).
     - sign-off power
   * - G4
     - The specification said that the gates cover only the STS map pages,
       the reorder halves and the fine request sets, and that a macro and its
       read registers share the upper levels of the tree with 2.99 ns of
       half-cycle slack. The read registers now sit behind gates at the
       region level.
     - minor
     - The specification lists the gated registers, and the slack is taken
       from the sign-off run of the layout with the gates.
     - sign-off slack check
   * - G5
     - All 864 source table registers sat behind one gate, while they are
       placed with the eight reorder buffers that read them, so the
       branches at that gate drove long wires. The first layout with the
       change gave the gate 1.45 ns of delay at ss and its registers 2.4 ns
       of skew against the rest of the tree in the clock tree estimate.
     - serious
     - The source table is split by egress port, with a gate for each part,
       so each gate drives the 108 registers beside one reorder buffer.
     - sign-off clocks check (skew and slew)

Review of the metal-only change
===============================

The change of release 1.4 (STATUS bit 18, SWAP_DONE, and ID revision 0x02)
was reviewed from the requirements, the interface specification and the RTL
diff before the first layout run of the reviewed RTL. The review worked a
swap at the frame boundary with a clearing write decoded in the same cycle,
one cycle before and one after, a refused swap and a swap request while one
is pending, a core reset with a swap pending, an APB reset alone in
mid-traffic with an access right after it, scan shift and capture, the read
path of STATUS and ID, the crossing of the answer to apb_clk, and the
comparison of ``fill_page_next`` with ``fill_page`` at every lead slot. It
found no serious fault. The cases other than M1 held.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The first RTL set SWAP_DONE where ``fill_page_next`` differs from
       ``fill_page``. At the first reload of the lead counter after a lock,
       which jumps from slot 3 to slot 10, ``fill_page_next`` takes the new
       page six cycles before ``fill_page`` when the lock falls on slot 1
       and the swap is taken 17 to 28 cycles before the reload, so a STATUS
       read showed SWAP_DONE with the old page and the swap still pending.
     - minor
     - The address generator gives the value that ``fill_page`` loads and
       its difference from ``fill_page``, and SWAP_DONE is set from that.
     - testbench ``swap_done_lock``, which failed on the first RTL with 8
       errors in that lock phase and passes on the fixed one
   * - M2
     - The interface specification did not say when a swap is taken in the
       cycles after a lock and before egress is valid: before the first
       reload of the lead counter it is taken at once, after it at the next
       frame boundary, and ACTIVE_PAGE and SWAP_DONE follow the swap by 18
       to 29 cycles.
     - minor
     - The interface specification, section Page swap, now says so.
     - testbench ``swap_done_lock`` (before the reload); after the reload
       not run
   * - M3
     - The SWAP_DONE register is a spare flip-flop with no scan input, so
       the chains neither load nor observe it, and a capture that selects a
       STATUS read loads an unknown into bit 18 of the answer register.
     - remark
     - None in the RTL, since a spare flip-flop has no scan twin. The
       integration notes, section Test, say that the register is on no
       chain; a tester must mask that bit or add a functional pattern.
     - scan shift simulation of the changed netlist (the chains are those of
       release 1.3)
   * - M4
     - The floorplan check fails on any spare that drives a load, which
       every spare that the change uses does.
     - remark
     - The floorplan check runs on the placement of release 1.3, which the
       change does not alter; the change's own checks cover the rewired
       spares.
     - ``make signoff`` (the floorplan check on the base placement)

Review of the release 1.5 layout plan
=====================================

The plan of release 1.5 (an H-tree for the upper levels of core_clk, a
scripted trunk from each reset synchronizer to the root of its tree, and the
cell area attempts) was reviewed from the requirements, the specification and
the plan. The review was under way while the first clock tree stage trials of
the H-tree ran, so those trials came before its findings; every layout that
was routed and kept came after them. The review worked the farthest and
nearest register of each half of the core, a gate with 168 registers against
one with 3, scan shift at 25 MHz across the columns of the tree, hold at ff on
the shortest leaves and a core reset released in mid-traffic, with delays from
the slow and fast cell views and lumped loads. It found two serious faults,
both of them targets that the plan would miss, and three minor ones. The
H-tree geometry, the stage count and parity and the reset trunk held.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The spread of core_clk arrival lies mostly below the H-tree. A gate
       with 168 registers over 700 um takes 0.53 ns, its ``clkinv_8``
       branch 0.47 ns and the leaf 0.28 ns at ss, while a gate with 3
       registers takes 0.67 ns and a region buffer with light loads about
       0.25 ns. End nodes of the H-tree carry from 0.04 to 0.34 pF. The
       review put the earliest register at about 2.4 ns and the latest at
       3.3 ns, 0.65 ns at sign-off against the 0.5 ns target.
     - serious
     - Each gate and region buffer is sized so that the mean clock at its
       leaves comes nearest the middle group's, on the placement estimate
       and again on the extraction of the routes, and a group that is still
       early at the smallest size has its branches made smaller. Leaves may
       span 450 um, which takes branches off the large gates. Sizing every
       stage toward one arrival, splitting the end nodes and larger gate
       branches were tried and widened the spread (run record Release 1.5,
       Clock tree). The skew target is not reached and is listed.
     - per-level report of the tree (``make clock_levels``); sign-off
       clocks
   * - R2
     - The plan's area figures leave about 14,000 um2 with no source: the
       reset leaves of 64 pins save at most about 6,100 um2, the new tree
       saves nothing, and the pool large enough is the 33,717 um2 of
       placement repair buffers and placer inverters.
     - serious
     - Three attempts are recorded with their figures (run record Release
       1.5, Cell area), and the area target is listed as missed.
     - sign-off placement (cell area); added-cell table at placement
   * - R3
     - The straight trunk from the core_clk pin to the root and the straight
       reset trunk cross the VT macros, which no signal wire crosses, so the
       router takes them round the macros and their wire is longer than
       planned.
     - minor
     - None in the plan. The routed lengths are in the per-level report of
       the routed layout.
     - ``make clock_levels`` on the routed layout
   * - R4
     - Every H-tree level below the root lies on the rows at y 727 and
       1215 um, so three doubly spaced clock nets share one gcell row in
       the busy middle band.
     - minor
     - None; the global route of the layout has no overflow against the
       derated capacity there.
     - routing stage of the layout (overflow check)
   * - R5
     - Chains stitched by placement cross the column boundaries of the tree
       many times, and in shift at ff a hop between columns can see up to
       0.35 ns of skew and need hold buffers.
     - minor
     - None; hold repair covers it, and the hold buffer count is recorded.
     - sign-off hold in shift at ff; hold buffers in the run record
