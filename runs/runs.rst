====
Runs
====

One row for each run that decided something. Slack is the worst setup slack
on core_clk in ``func`` at ss_100C_1v60. A dash means that the stage did not
measure the figure. Each row names the commit of the RTL and scripts that it
ran on, and the record that explains it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth-1
     - 4470648
     - synthesis, VT_CAPACITY 12
     - -2.688 (ideal clocks)
     - -480.5
     - --
     - --
     - --
     - 40,063
     - 2,324,631
     - First synthesis
   * - synth-2
     - 73f57aa
     - synthesis, VT_CAPACITY 12
     - +0.385 (ideal clocks)
     - 0
     - --
     - --
     - --
     - 45,795
     - 2,345,226
     - First synthesis
   * - synth-vt8 to synth-vt16
     - 52e5db1
     - synthesis, VT_CAPACITY 8, 10, 12, 16
     - --
     - --
     - --
     - --
     - --
     - 39,818 to 43,919
     - 2,338,827 to 2,376,594
     - VT capacity
   * - layout-1
     - 412a8a1
     - detailed route, GDS
     - +1.598 (flow, extracted)
     - 0
     - +0.058 at ff
     - 859 (derated, routable)
     - 0 router violations
     - 66,882 placed
     - 47.0% of core
     - First layout pass
   * - signoff-partial-1
     - 412a8a1
     - sign-off groups on the routed DEF
     - +1.704
     - 0
     - +0.044 at ff
     - --
     - 0 router violations
     - 66,882 placed
     - 47.03%
     - First layout pass
   * - signoff-1
     - 412a8a1
     - whole sign-off, FAIL on drc only
     - +1.704
     - 0
     - +0.044
     - --
     - 6 DRC markers
     - 39,664 synthesized
     - 5,626,500 die
     - First whole sign-off
   * - signoff-3
     - aebee30
     - whole sign-off, SIGNOFF PASS
     - +1.459
     - 0
     - +0.048
     - --
     - 0
     - 39,664 synthesized, 67,214 placed
     - 5,626,510 die
     - Sign-off pass
   * - layout-3
     - a761857
     - detailed route, GDS
     - +1.498 (flow, extracted)
     - 0
     - +0.081 at ff
     - 765 (derated, routable)
     - 0 router violations
     - 39,909 synthesized, 63,971 placed without taps
     - 47% of core
     - Second review cases
   * - place-trial
     - a761857
     - placement, without the placer's buffering
     - +0.727 (placement)
     - 0
     - --
     - 8,810 (derated)
     - --
     - 52,213 placed without taps
     - 45% of core
     - Placement buffers
   * - signoff-4
     - 33b1eaa
     - whole sign-off from a clean clone, FAIL on electrical (and lvs, run
       without HOME)
     - +1.555
     - 0
     - +0.077
     - --
     - 0
     - 39,899 synthesized
     - 5,626,500 die
     - Sign-off electrical
   * - margin-20, margin-30
     - working tree on a761857
     - detailed route, sign-off electrical and slack
     - --
     - 0
     - --
     - --
     - 0 router violations
     - --
     - --
     - Sign-off electrical
   * - layout-6
     - 46e00d9
     - detailed route with post-route repair, sign-off electrical and slack
     - +1.553
     - 0
     - +0.062
     - --
     - 0 router violations
     - --
     - --
     - Sign-off electrical
   * - signoff-5
     - 46e00d9
     - make signoff from a clean clone, SIGNOFF PASS
     - +1.553
     - 0
     - +0.062
     - --
     - 0
     - 39,899 synthesized, 67,252 placed
     - 5,626,510 die
     - Sign-off from a clean clone
   * - gates
     - 46e00d9 (scratch copies)
     - finishing and routing stages on bad inputs
     - --
     - --
     - --
     - 423,966 (derated, 0.9 on every layer)
     - 1,849 router violations (one iteration)
     - --
     - --
     - Layout gates
   * - trials-placement
     - 2e139e9 to 2590098 (scratch copies)
     - placement to global route, 85 trial folders of floorplan and placement
     - +2.247 to -3.796 (placement)
     - --
     - --
     - 0 to 20,000 gcells (derated)
     - --
     - 43,414 to 79,422 placed
     - --
     - Floorplan and placement
   * - rc-compare
     - 46e00d9 layout
     - extraction and timing of one routed layout, flow against sign-off
     - 1.346 (flow) / 1.552 (OpenRCX)
     - 0
     - +0.062 (one session a mode and corner)
     - --
     - --
     - --
     - --
     - Extraction and timing at each corner
   * - layout-7
     - 2590098 (work tree of c2b070a)
     - make layout to GDS and final timing at every mode and corner
     - +2.115
     - 0
     - +0.082 (ff, after 78 hold buffers)
     - 0 (derated)
     - 0 router violations
     - 38,222 synthesized, 47,493 final
     - --
     - Floorplan and placement
   * - core-reset-race
     - c2b070a
     - testbench on the RTL before and after the fix
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - Core reset race
   * - rebank
     - 3ceca2d
     - make rebank, RTL at VT_CAPACITY 12 and 16
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - Rebank capacities
   * - mutants-collision
     - 9c1066b, work tree
     - bench, gate simulation and mutants with the macro collision check
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - Mutant survivors and the macro collision check
   * - signoff-6
     - 0824e01
     - make signoff from a clean clone, SIGNOFF PASS, figures recorded
     - +2.117
     - 0
     - +0.082
     - 0 (derated)
     - 0
     - 38,212 synthesized, 47,493 final
     - 5,626,510 die
     - Sign-off of the closed layout
   * - release-1
     - 5554cd5
     - make signoff from a clean clone, SIGNOFF PASS with lock and record;
       release run stopped after the README comparison
     - +2.117
     - 0
     - +0.082
     - 0 (derated)
     - 0
     - 38,212 synthesized, 47,493 final
     - 5,626,510 die
     - Release 1.0
   * - release-2
     - 1338e1b
     - make signoff from a clean clone, SIGNOFF PASS with lock and record,
       README figures compared with no difference; then signoff --release in
       the same clone, SIGNOFF PASS with nothing pending
     - +2.117
     - 0
     - +0.082
     - 0 (derated)
     - 0
     - 38,212 synthesized, 47,493 final
     - 5,626,510 die
     - Release 1.0
   * - ir-ends-1
     - 4b32263
     - power and ir fed at the strap ends on the release 1.0 layout, and the
       grid current check: one via4 3.5% over its limit
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - Grid fed at the strap ends
   * - signoff-7
     - 33e3dd3
     - met5 straps 4.8 um; make signoff with record in a work tree, SIGNOFF
       PASS; strap-end run and grid current check pass
     - +2.039
     - 0
     - +0.075
     - 0 (derated)
     - 0
     - 38,212 synthesized, 47,420 final
     - 5,626,510 die
     - Grid fed at the strap ends
   * - release-1.1
     - 439767b
     - make signoff from a clean clone, SIGNOFF PASS with lock and record,
       README figures compared with no difference; then signoff --release in
       the same clone, SIGNOFF PASS with nothing pending
     - +2.039
     - 0
     - +0.075
     - 0 (derated)
     - 0
     - 38,212 synthesized, 47,420 final
     - 5,626,510 die
     - Release 1.1
   * - tree-1
     - work tree after f310453
     - first designed clock tree (clkinv_16 levels), routed; sign-off's
       clocks check failed on slew at tt (193 ps, 118 of 8,410 pins over
       150 ps)
     - +1.868
     - 0
     - +0.072
     - 0 (derated)
     - --
     - --
     - --
     - Clock and reset distribution
   * - signoff-8
     - 8ffe82f
     - clock, reset and scan enable trees by script, spare cells; make
       signoff with record from a clean clone, SIGNOFF PASS, 29 passed;
       clock power 16.95 mW
     - +1.424
     - 0
     - +0.052
     - 0 (derated)
     - 0
     - 38,212 synthesized, 47,917 final
     - 5,626,510 die
     - Clock and reset distribution
   * - leaves-1 to leaves-3
     - work tree after 8ffe82f
     - clock leaves clkinv_8 of 24 pins (slew 158 ps at tt, fails), of 20
       pins (skew 1.25 ns), and sized by slew; sign-off slack, clocks and
       power checks
     - +1.423 to +1.707
     - 0
     - +0.058 to +0.096
     - 0 (derated)
     - --
     - --
     - --
     - Clock and reset distribution
   * - signoff-9
     - 71c0cf5
     - leaves sized by slew; make signoff with record from a clean clone,
       SIGNOFF PASS, 29 passed with lock
     - +1.492
     - 0
     - +0.096
     - 0 (derated)
     - 0
     - 38,212 synthesized, 47,956 final
     - 5,626,510 die
     - Release 1.2
   * - release-1.2
     - 6f90a38
     - signoff --release in the clone of the signoff-9 run, brought to
       6f90a38, SIGNOFF PASS with nothing pending; make views, VIEWS CHECK
       PASS
     - +1.492
     - 0
     - +0.096
     - 0 (derated)
     - 0
     - 38,212 synthesized, 47,956 final
     - 5,626,510 die
     - Release 1.2
   * - gates-1
     - 21dad5f
     - register clock gates, one gate for each egress port's source table;
       layout to GDS and partial sign-off (slack, clocks, power,
       placement): 42.27 mW outside the macros, skew 0.736 ns
     - +2.285
     - 0
     - +0.089
     - 0 (derated)
     - --
     - 38,205 synthesized, 47,129 final
     - 546,582 cells
     - Power and area recovery
   * - repair-1
     - e02f990
     - setup repair of the failing paths alone; layout to GDS and partial
       sign-off (slack, clocks, power): 41.61 mW outside the macros, skew
       0.708 ns
     - +1.259
     - 0
     - +0.076
     - 0 (derated)
     - --
     - 38,205 synthesized, 47,403 final
     - 533,188 cells
     - Power and area recovery
   * - signoff-10
     - 041eb0b
     - make signoff with record from a clean clone, HOME unset: SIGNOFF
       FAIL, lvs could not run (Magic crashed without HOME), 28 passed
     - +1.259
     - 0
     - +0.076
     - 0 (derated)
     - 0
     - 38,205 synthesized, 47,403 final
     - 533,188 cells
     - Release 1.3
   * - signoff-11
     - 041eb0b
     - the same command again in the clone of signoff-10 with HOME set to an
       empty folder, layout stages up to date: SIGNOFF PASS, 29 passed with
       lock
     - +1.259
     - 0
     - +0.076
     - 0 (derated)
     - 0
     - 38,205 synthesized, 47,403 final
     - 533,188 cells
     - Release 1.3
   * - release-1.3
     - 14d6bf5
     - signoff --release in the clone of the signoff-11 run, brought to
       14d6bf5, SIGNOFF PASS with nothing pending, 30 passed; make views,
       VIEWS CHECK PASS
     - +1.259
     - 0
     - +0.076
     - 0 (derated)
     - 0
     - 38,205 synthesized, 47,403 final
     - 533,188 cells
     - Release 1.3
   * - mutants-gate-enable
     - 5d8e8ee
     - mutants check with the extended gated clock check: 27 of 30 caught,
       survivors 3, 12 and 28; bench 16 of 16
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - Mutant survivors and the macro collision check
   * - mutant-proofs
     - 4e46eb7
     - make proofs: mutants 3, 12 and 28 proved on their modules; make
       proofs_broken: each proof fails on its broken copy
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - Mutant survivors and the macro collision check
   * - eco-1 to eco-10
     - b6a7ec5 to e682d14
     - metal-only change on the rebuilt release 1.3 in the work tree, ten
       runs of the rewiring and routing (Attempts table); the last, as
       committed: 24 spares, no router, antenna or wiring fault, no slew or
       load miss
     - +1.257 (layout report)
     - 0
     - +0.076
     - --
     - 0
     - 47,403 final, 24 spares rewired
     - --
     - Metal-only change of release 1.4
   * - eco-masks
     - aa091da
     - GDS of the change against release 1.3, layer by layer: mcon to met4
       differ, li1 and below, via4 and met5 the same; MASKS PASS
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - Metal-only change of release 1.4
   * - eco-bench-mutants
     - aa091da
     - bench, 16 of 16, and mutants on the patched copy: 26 of 30 by the
       design's bench (27 with the gated clock bench), survivors 3, 12
       and 28, 20 of 20 in control logic
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - Metal-only change of release 1.4
   * - signoff-12
     - df02660
     - make signoff SIGNOFF_FLAGS=--record from a clean clone: release 1.3
       rebuilt byte for byte, the metal-only change on it, the project's
       checks on the changed netlist, SIGNOFF PASS with lock and frozen, 30
       passed, 87 minutes
     - +1.259
     - 0
     - +0.076
     - 0 (derated)
     - 0
     - 38,380 synthesized, 47,403 final
     - 533,188 cells
     - Metal-only change of release 1.4
   * - release-1.4
     - 94fc4ba
     - signoff --release on the change's configuration in the clone of the
       signoff-12 run, brought to 94fc4ba, SIGNOFF PASS with nothing
       pending, 31 passed; make views, VIEWS CHECK PASS
     - +1.259
     - 0
     - +0.076
     - 0 (derated)
     - 0
     - 38,380 synthesized, 47,403 final
     - 533,188 cells
     - Metal-only change of release 1.4
   * - htree-1
     - 36d10f5
     - clock tree stage of the folded RTL with the H-tree above the lower
       levels of release 1.4: registers 3.546 ns mean, 1.107 ns spread in the
       placement estimate (1.189 for the tree of release 1.4)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - Release 1.5
   * - ring-40
     - 36d10f5
     - global route with the macro ring at 40 um: no overflow, where 20, 30 and
       50 um overflowed by 1 to 9 tracks at one macro corner
     - +1.260 (global routes)
     - 0
     - --
     - 0 (derated)
     - --
     - --
     - --
     - Release 1.5
   * - heads-1
     - 7211843
     - layout to GDS in the work tree, gates and region buffers sized to one
       arrival: registers 2.994 to 3.737 ns at ss on the extraction
     - +1.480
     - 0
     - +0.055
     - 0 (derated)
     - 0
     - 38,380 synthesized, 46,734 final
     - 524,721 cells
     - Release 1.5
   * - signoff-13
     - 7211843
     - make signoff with record from a clean clone, HOME set to an empty
       folder: SIGNOFF PASS, 29 passed with lock, 36 minutes
     - +1.481
     - 0
     - +0.055
     - 0 (derated)
     - 0
     - 38,380 synthesized, 46,734 final
     - 524,721 cells
     - Release 1.5
   * - release-1.5
     - c4e71e7
     - signoff --release in the clone of the signoff-13 run, brought to
       c4e71e7, SIGNOFF PASS with nothing pending, 30 passed; make views,
       VIEWS CHECK PASS
     - +1.481
     - 0
     - +0.055
     - 0 (derated)
     - 0
     - 38,380 synthesized, 46,734 final
     - 524,721 cells
     - Release 1.5
   * - fix-layout-1
     - aa6c93a
     - layout of the mended RTL in the work tree: stopped in the repairs on
       the extracted routes, the scan enable root (buf_16) at 1.65 ns of
       slew at ss with no larger size
     - +1.507 (flow, extracted)
     - 0
     - +0.075
     - 0 (derated)
     - --
     - --
     - --
     - Release 1.6
   * - fix-layout-2
     - b6bc4d2
     - layout to GDS in the work tree, the root of each reset and scan tree
       driving at most two buffers
     - +1.612
     - 0
     - +0.054
     - 0 (derated)
     - 0
     - 38,489 synthesized, 47,036 final
     - 525,314 cells
     - Release 1.6
   * - signoff-14
     - b6bc4d2
     - make signoff with record from a clean clone, HOME set to an empty
       folder: SIGNOFF PASS, 29 passed with lock, 33 minutes
     - +1.612
     - 0
     - +0.054
     - 0 (derated)
     - 0
     - 38,489 synthesized, 47,036 final
     - 525,314 cells
     - Release 1.6
   * - release-1.6
     - 310cf98
     - signoff --release in the clone of the signoff-14 run, brought to
       310cf98, SIGNOFF PASS with nothing pending, 30 passed; make views,
       VIEWS CHECK PASS
     - +1.612
     - 0
     - +0.054
     - 0 (derated)
     - 0
     - 38,489 synthesized, 47,036 final
     - 525,314 cells
     - Release 1.6
