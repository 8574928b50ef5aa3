Runs
====

One row per run that decided something. Timing is at the slow corner in
functional mode. Figures at placement use ideal clocks and placement
parasitics, and figures at the top rest on the placed lane's abstract and the
SRAM's typical-only view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`lane-place-taps24`
     - acf44a7
     - lane detailed placement
     - +156.9
     - 0
     - -8.5
     - not routed
     - not routed
     - 2,378 synthesised
   * - :doc:`lane-place-taps28`
     - 0d5e36c
     - lane detailed placement, views
     - +100.9
     - 0
     - -4.8
     - not routed
     - not routed
     - 2,701 placed, die 70.74 x 70.74
   * - :doc:`top-place-1`
     - 0365144
     - top detailed placement
     - +302.7 (clk_b)
     - 0
     - not checked
     - not routed
     - not routed
     - 6,648 synthesised, die 678.8 x 113.1
   * - :doc:`top-mutants-1`
     - 7643c45
     - top bench mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`lane-route-1`
     - a3a7f61
     - lane routed, GDS
     - +61.3 (SS)
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 2,794 placed
   * - :doc:`lane-signoff-1`
     - 98974ef
     - lane SIGNOFF PASS
     - +74.8 (SS)
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 2,794 placed, die 70.74 x 70.74
   * - :doc:`lane-signoff-2`
     - 9495dd1
     - lane SIGNOFF PASS, frozen RTL
     - +126.6 (SS)
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 2,773 placed, die 70.74 x 70.74
   * - :doc:`top-route-1`
     - 94af335
     - top global route, estimate
     - +278.2 (SS)
     - 0
     - +5.4 (FF)
     - 0 (was 13,471)
     - 34,466 after the first round of a trial
     - die 678.78 x 113.13
   * - :doc:`top-shift-clock-1`
     - 319f4a2
     - top global route with the scan clock stage, estimate
     - +310.5 (SS)
     - 0
     - -8.5 (FF)
     - 1 gcell
     - not routed
     - die 678.78 x 113.13
   * - :doc:`top-signoff-1`
     - 1380e8a, f1be425
     - top routed, GDS, SIGNOFF FAIL
     - +303.1
     - 0
     - -21.3 (FF func), -222.6 (SS shift)
     - 0
     - 17,711 router violations
     - 5,415 cells, die 678.78 x 113.13
   * - :doc:`top-place-2`
     - 00104b7, 9b9defc
     - top global route
     - +129.3
     - 0
     - +9.9 (FF func)
     - 466 edges
     - not routed
     - engine's fullest bin 68.1%
   * - :doc:`top-signoff-2`
     - 9b9defc
     - top routed, GDS, not signed off
     - +126.6
     - 0
     - -9.9 (FF func), -52.7 (FF shift)
     - 110 gcells
     - 3,818 router violations
     - die 678.78 x 113.13
   * - :doc:`top-route-2`
     - 9b9defc, 1ca10f2
     - top detailed route (13 rounds), global route and shift hold
     - -148.2 (20d8b45 layout)
     - -363.4
     - -74.0 (FF func), +6.8 (FF shift)
     - 1,048 edges (20d8b45 layout)
     - 974 router violations, 953 in the host corner
     - host's fullest bin below 61%
   * - :doc:`top-signoff-3`
     - 1ca10f2
     - top routed, GDS, not signed off
     - +42.4 (-68.5 flat)
     - 0 (-1,459.6 flat)
     - +8.1 (FF func and shift)
     - 111 gcells
     - 51 router violations
     - 5,656.3 cells, die 678.78 x 113.13
   * - :doc:`top-signoff-4`
     - 2622e40
     - top routed, GDS, not signed off
     - +42.9 (-66.4 flat)
     - 0 (-1,363.2 flat)
     - -14.4 (FF func and shift), -10.8 (SS)
     - 100 gcells
     - 0 router violations, no DRC rule beyond a stock block's
     - 5,650.0 cells, die 678.78 x 113.13
   * - :doc:`top-scratch-legs`
     - 75090d7, b8c46fb, 3c916c5
     - top global route, shift legs and shift hold (scratch)
     - +36.0 (global route)
     - 0
     - +6.0 (FF shift), -12.3 (FF func, global route)
     - not counted
     - not routed
     - 29 to 43 clock pins over 60 ps at TT (estimate)
   * - :doc:`top-signoff-5`
     - 3c916c5
     - top routed, GDS, not signed off
     - +94.7 (+94.9 flat)
     - 0
     - -6.3 (SS func and shift), +6.1 (FF)
     - 91 gcells
     - 0 router violations, no DRC rule beyond a stock block's
     - 5,820.8 cells, die 678.78 x 113.13
   * - :doc:`lane-signoff-3`
     - 6c6321f
     - lane SIGNOFF PASS, loop reset for the four-state check
     - +122.5 (SS)
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 2,819 placed, die 70.74 x 70.74
   * - :doc:`top-clock-adp-1`
     - 3c916c5 (read with this commit's ``clock-stages``)
     - clk_adp stages on the routed top of top-signoff-5
     - not timed
     - not timed
     - not timed
     - not counted
     - not routed here
     - insertion 594.5 ps at SS, 153 ps before the trunk (estimate)
   * - :doc:`top-mutants-2`
     - a31b3e8
     - top bench mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`top-handoff-1`
     - 3c916c5 (read with the hand-off and page targets of 2612d39 to e125bfd)
     - hand-off views and generated pages from the databases of top-signoff-5
     - not timed
     - not timed
     - not timed
     - not counted
     - not run
     - idle power 2.54% at TT (estimate), 6 clock limits missed in func
   * - :doc:`top-eco-1`
     - c3d1e07, a958369
     - ECO on the routed top of top-signoff-5 (copy), final stage
     - +94.7
     - 0
     - +5.6 (SS func and shift), +5.1 (FF shift)
     - not counted
     - 0 router violations (27 nets routed again), routing check passes
     - 5,822.4 cells, 13 buffers added
   * - :doc:`top-cluster-1`
     - 4b97811 to db7960e
     - top tree and global route, SRAM cluster (scratch)
     - +213.7 (global route)
     - 0
     - +24.0 (SS), +9.6 (FF), global route
     - 0 gcells
     - not routed
     - clk_adp 368.5 ps at SS on the router's estimates (estimate)
   * - :doc:`top-signoff-6`
     - ced351f
     - top routed, GDS, not signed off (SRAM cluster)
     - +102.5 (+30.0 flat)
     - 0
     - +22.7 (SS), +4.2 (FF shift)
     - 0 gcells
     - 0 router violations, M5.W.3 at 2 markers
     - 5,805.6 cells, die 678.78 x 113.13
   * - :doc:`top-ir-1`
     - ced351f (database), 45ad7ea (grid chosen)
     - static drop on the routed top of top-signoff-6, grid built again (scratch)
     - not timed
     - not timed
     - not timed
     - not counted
     - not run
     - drop 2.56% -> 1.26% (VDD), 1.36% (VSS) (estimate)
   * - :doc:`top-signoff-7`
     - 45ad7ea
     - top routed, GDS, not signed off (grid over the SRAM cluster)
     - +268.0 (+122.5 flat)
     - 0
     - -2.5 (shift SS, 1 endpoint), +8.9 (FF)
     - 0 gcells
     - 0 router violations, no DRC marker beyond a stock block's
     - 5,716.3 cells, IR 1.26% / 1.63% (estimate)
   * - :doc:`top-signoff-8`
     - 227ac9c
     - top routed, GDS, SIGNOFF OPEN (no check failed; LVS wells tool row, record); release run
     - +267.9 (+122.5 flat)
     - 0
     - +5.5 (shift SS), +11.6 (shift FF), +14.9 (func FF)
     - 0 gcells (top-signoff-7)
     - 0 router violations, no DRC marker beyond a stock block's
     - 5,741.0 cells, IR 1.26% / 1.63% (estimate)
   * - :doc:`top-release-1`
     - 227ac9c, de4892a
     - sign-off record, release bars, hand-off views and pages from top-signoff-8's databases
     - as top-signoff-8
     - 0
     - as top-signoff-8
     - not counted
     - not run again
     - 24 hand-off files
   * - :doc:`handoff-sdc-1`
     - 26eb77b (scripts of bc3d6ba), on the databases of release 1.0
     - hand-off SDCs with plain port delays, timed in OpenSTA against sign-off's setup
     - +267.9, within 0.007 ps of sign-off
     - 0
     - +31.3, within 0.007 ps of sign-off
     - not counted
     - not run
     - 12 SDC files, every port and endpoint within 1 ps
   * - :doc:`top-wake-bench-1`
     - 9643147
     - release 1.1 top bench (wake marker ECO): bench, coverage, mutants
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 12 bench runs pass; coverage 98.5% / 97.8%; mutants 29 of 30, 18 of 20
   * - :doc:`top-wake-bench-2`
     - aac73e5, then 0c13bba
     - release 1.1 top bench, wakes in QUIET and the engine reset case
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - at aac73e5 11 of 12 bench runs passed (test=r5 failed: no reopening on rst_adp_n release, against the interface then); after the interface's correction, at 0c13bba, 12 of 12 pass, coverage 98.5% / 97.8%, mutants 29 of 30 and 18 of 20, 137 markers seen of 137 due
   * - :doc:`top-wake-checks-1`
     - be8d983 (scripts), on the trial ECO on release 1.0's database
     - own checks of release 1.0 on the wake ECO's routed top and GDS
     - +122.5 flat
     - 0
     - +14.0 (flat shift SS), +8.6 (flat shift FF)
     - not counted
     - not run
     - 38,258 top cells (34 added), idle power not run (bench patch missing)
   * - :doc:`top-handoff-2`
     - cd7d2a2, on the trial ECO on release 1.0's database
     - release 1.1 hand-off folder, plain SDCs timed in OpenSTA against sign-off's session (no sign-off report of the ECO yet)
     - +267.9, within 0.005 ps of sign-off's session (estimate)
     - 0
     - +31.3, within 0.005 ps of sign-off's session (estimate)
     - not counted
     - not run
     - 38 hand-off files, dec_a_wake and dec_b_wake on M5 at the north edge
   * - :doc:`top-wake-eco-1`
     - 417124d to ed89399, on a copy of release 1.0's databases
     - release 1.1 ECO trials to GDS; sign-off of the third: 29 passed, only the tool's LVS wells row failed
     - +267.9
     - 0
     - +5.5 (shift SS)
     - not counted (scratch routes)
     - 0 routing violations; DRC 164 windows, nothing beyond a stock block's
     - 34 cells added, 81 nets routed again, IR 1.63% (estimate)
   * - :doc:`top-signoff-wake-1`
     - 7190526 (release 1.0's stages, from an empty ``build/``), 5376641 (``make signoff-1.1``)
     - release 1.1: ECO to GDS, SIGNOFF OPEN (30 passed; open: the tool's LVS wells row), own checks 16 of 16
     - +267.9 (+122.5 flat)
     - 0
     - +5.5 (shift SS), +14.9 (func FF), +11.1 (shift FF)
     - not counted (scratch routes)
     - 0 routing violations, no DRC marker beyond a stock block's
     - 34 cells added, 81 nets routed again, IR 1.63% (estimate), idle 2.52% (estimate)
   * - :doc:`top-release-2`
     - 5376641 and the document commits after it
     - release bars of 1.1 (30 passed, only the tool's wells row failed), release 1.0's top again (SIGNOFF OPEN, 29 passed), hand-off 1.1 and pages
     - as top-signoff-wake-1
     - 0
     - as top-signoff-wake-1
     - not counted
     - not run again
     - 38 hand-off files, plain SDCs within 0.005 ps of sign-off
   * - :doc:`lpi-reopen-bench-1`
     - 525a997, cec7942
     - LPI control unit bench, gates reopening on rst_adp_n asserted
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 6 reopenings of 3, 2 and 1 lane edges on both ports as due, 10 markers seen of 10 due; lpi-fails fails both bad copies; top design and bench pass (137 markers seen of 137 due), test=r5 still makes no reopening
   * - :doc:`release-rebuild-1`
     - 227ac9c, 5376641
     - first stage of each release from a clean clone (synthesis, and release 1.1's patch and patched synthesis)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - lane 21,685 cells, 2,726.15 um2 at both; patched top 33,234 cells, 6,660.40 um2; netlists equal release 1.1's
   * - :doc:`power-baseline-1`
     - 52612e4 (script), on the tables of top-signoff-wake-1 (5376641)
     - release 1.1's power at TT by unit and group, from sign-off and from the idle power check's windows per instance
     - not timed
     - not timed
     - not timed
     - not counted
     - not run
     - top 125.41 mW (estimate) with lanes 64.40, SRAMs 50.54 (24.00 of it added as assumed) and own cells 10.47, lane 8.05 mW with predictor 4.58, clock tree 1.65 and coefficient sets 1.26
   * - :doc:`lane-gates-1`
     - ee7d2c1 to 79e0085
     - lane clock gates: proofs against release 1.1's units, lane and top function checks, lane synthesis, lane flow to scan stitching
     - not run (enables +479.7 with ideal clocks)
     - not run
     - not run (enables +49.8 with ideal clocks)
     - not routed
     - not routed
     - 2,727 synthesised (+1.2), 58.4% at global placement
   * - :doc:`lane-r12-1`
     - ee7d2c1 to 5832c0c
     - lane of release 1.2 with five local gates, routed; the power recovery stage stopped on its own setup bound twice
     - +94.5 (routed, before recovery)
     - 0
     - +25.7 (SS), +6.3 (FF)
     - not counted
     - 0 routing violations
     - 2,727.3 synthesised, 58.4% placed, clock latency 178.7 to 234.1 ps at SS
   * - :doc:`lane-r12-2`
     - a2f319f
     - lane of release 1.2 to GDS and views, SIGNOFF FAIL (25 passed; failed: electrical, record)
     - +74.8
     - 0
     - +26.8 (SS), +10.1 (FF)
     - not counted
     - 0 routing violations, no DRC marker beyond a stock block's
     - 2,837.9 routed, power 5.69 mW (release 1.1: 8.05), 279 pins over the slew limit
   * - :doc:`lane-r12-3`
     - 651211e
     - lane of release 1.2 to GDS and views, SIGNOFF FAIL (26 passed; failed: record, against release 1.1's recorded power and setup)
     - +74.8
     - 0
     - +26.8 (SS), +10.1 (FF)
     - not counted
     - 0 routing violations, no DRC marker beyond a stock block's
     - 2,838.1 routed, power 5.69 mW (release 1.1: 8.05), clock latency 178.8 to 234.4 ps at SS
   * - :doc:`top-r12-base-1`
     - b212765 scripts, f264dc8 RTL
     - top global route, four threads
     - +152.0
     - 0
     - +30.8 (SS), +14.4 (FF)
     - 36 gcells (first pass)
     - not routed
     - ``clk_adp`` and ``hclk`` root muxes 35 um from their pins: 457.5 and 254.6 ps at global route (estimate)
   * - :doc:`top-r12-gates-1`
     - 509c04e
     - top global route with release 1.2's gates, four threads
     - +140.1
     - 0
     - +32.2 (SS), +14.8 (FF)
     - 36 gcells (first pass)
     - not routed
     - 42,072 synthesised; ``clk_adp`` 382.2 ps, spread 132.9 ps at global route (estimate)
   * - :doc:`top-r12-gates-2`
     - 3cae75a
     - top global route with release 1.2's gates, four threads
     - +113.7
     - 0
     - +28.3 (SS), +13.3 (FF)
     - 36 gcells (first pass)
     - not routed
     - ``clk_adp`` 399.5 ps, spread 83.0 ps at global route (estimate)
   * - :doc:`top-r12-gates-3`
     - d872902
     - top global route with release 1.2's gates, four threads
     - +147.8
     - 0
     - +32.0 (SS), +14.6 (FF)
     - 36 gcells (first pass)
     - not routed
     - ``clk_adp`` 329.3 ps, spread 37.3 ps at the tree stage; 382.1 ps, 60.1 ps at global route (estimate)
   * - :doc:`top-r12-gates-4`
     - aabbe07
     - top global route with release 1.2's gates, four threads (databases kept)
     - +96.5
     - 0
     - +28.9 (SS), +14.8 (FF)
     - 36 gcells (first pass)
     - not routed
     - ``clk_adp`` 323.1 ps, spread 42.4 ps at the tree stage; clock report at global route 371.5 ps, skew 84.5 ps at FF, as release 1.0's 369.1 and 85.8 ps there (estimate)
   * - :doc:`top-r12-signoff-1`
     - 844be4c
     - release 1.2's top on the new lane to detailed route (whole run in progress)
     - +92.1 (routed)
     - 0
     - +7.6 (FF, routed)
     - 0
     - 0 routing violations
     - top 42,072 cells, 7,691 um2 synthesised; clk_adp 333.5 ps at the tree stage, 387.2 ps at global route, 344.2 ps routed; clk_a and clk_b skew 149.5 and 153.8 ps routed against 100
   * - :doc:`top-r12-signoff-2`
     - fd13d1b
     - release 1.2's top to GDS and sign-off: SIGNOFF OPEN on the tool's LVS wells row alone, 28 passed
     - +107.7
     - 0
     - +12.3 (FF)
     - 0
     - 0 routing violations, no DRC marker beyond a stock block's
     - 6,864 um2 placed; power 78.2 mW (estimate) against 125.4; clk_a and clk_b skew 27.7 and 36.8 ps, clk_adp 347.9 ps
   * - :doc:`top-gates-bench-1`
     - b970f0f, 618506f
     - gate bench of the top (34 gates in place) and the top's gate proofs shut out of test
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - bench passes; fails all four bad copies, mutant 21 among them; every proof passes and every new bad copy fails
   * - :doc:`top-r12-release-1`
     - 9c3e479
     - release 1.2's release run: both levels from an empty build to GDS, sign-off (lane SIGNOFF PASS, top SIGNOFF OPEN on the tool's wells row alone, 29 passed), release bars, hand-off and pages
     - +107.7
     - 0
     - +12.3 (FF)
     - 0
     - 0 routing violations, no DRC marker beyond a stock block's
     - layouts byte for byte those of top-r12-signoff-2; power 78.2 mW (estimate), lane 5.69 mW; plain SDCs within 0.005 ps of sign-off; make signoff 22 of 24 steps (top OPEN, and clock-report-fails misjudged by its recipe, fixed at 2d71bb0)
   * - :doc:`lane-r13-1`
     - b21f45c
     - release 1.3's lane with 12 spare groups, to GDS and sign-off: SIGNOFF PASS, 28 passed
     - +74.5
     - 0
     - +7.4 (FF)
     - 0
     - 0 routing violations, no DRC marker beyond a stock block's
     - 2,872 um2, 21,121 cells of which 216 spares; power 5.77 mW against 5.69 in release 1.2; farthest cell 14.2 um from a group
   * - :doc:`top-clock-adp-2`
     - 24dc19d (A), 128d2ca (B, a trial not on main)
     - A: top routed and extracted; B: top global route; both on release 1.2's placement
     - +137.2 (B, global route)
     - 0
     - +14.8 (FF, B)
     - 0
     - A: 0 routing violations
     - clk_adp at SS: A 328.7 ps routed and extracted, skew 95.5 ps against 80; B 331.4 ps at the tree stage and 356.8 ps at global route (release 1.2 333.5 and 389.7); worst clock pin at TT 35.3 ps on A's routed top (release 1.2 58.0)
   * - :doc:`top-r13-1`
     - 5e743f4
     - release 1.3's first whole top: spares, restarted turn, wide M6 clk_adp trunk, to GDS and sign-off
     - +97.7
     - 0
     - +11.1 (FF); -9.0 in shift at FF on two input ports
     - 0
     - 0 routing violations from the router; 9 M6 spacing markers at the wide trunk in sign-off
     - clk_adp 331.4 ps, skew 83.9 ps against 80; 8 slew misses in the store; LPI clk_adp spares at 76.7 ps clock slew at TT; idle 3.37%
   * - :doc:`top-r13-fixes-1`
     - 565c719 to 0fb4165 (its slew round dropped after it)
     - stage scripts on copies of top-r13-1's databases; a development top with the fixes to global route and beyond
     - +209.4 (development top, global route)
     - 0
     - +14.0 (FF, development top, global route); shift hold at FF as sign-off reads it (-8.97 ps against sign-off's -8.965 on top-r13-1)
     - 0
     - not judged
     - clk_adp on a copy of top-r13-1's routed top after the ECO's balance: 331.2 ps, spread 37.0 ps (from 83.9); development top at global route: 331.0 ps, spread 36.1 ps; store slew after the ECO on the copy: with the repair barred from RVT, 3 pins (322.2 ps), 0 after Vt swaps; a resize round tried and dropped (64 pins after it)
   * - :doc:`top-r13-2`
     - 78721e1 to the detailed route, b918b53 from the ECO (resumed in the same build)
     - both levels to GDS and sign-off in a clean clone; meant as the release run, stopped in the ECO (T23) and resumed after the fix, so a development run
     - +118.45
     - 0
     - +10.0 (both modes)
     - 0
     - 0 routing violations; sign-off's routing and drc pass
     - top SIGNOFF OPEN on `wells` alone (29 passed), lane SIGNOFF PASS; clk_adp 312.6 ps, skew 32.3 ps; clock pins at most 45.2 ps at TT; clock report fails on clk_b tree slew at TT, 64.4 ps against 63.6; power 79.17 mW; idle 3.52%
   * - :doc:`top-r13-3`
     - aa62390 for the lane, 2a323ed for the top (the crossing fixes), in one build
     - both levels to GDS and sign-off in a clean clone; stopped in the ECO's shift session with its session and resumed there in the next, so a development run
     - +216.4
     - 0
     - +5.5 (both modes)
     - 0
     - 0 routing violations; sign-off's routing and drc pass
     - top SIGNOFF FAIL: gatesim r5 (611d140's handshake kept a request through an engine reset; fixed at 9522283 and 5e8a38f) and record (setup 108.6 ps over release 1.2's figure); open: wells; lane SIGNOFF PASS; clock report passes (clk_b tree slew 60.9 ps at TT); clk_adp 332.2 ps; power 79.00 mW; idle 3.46%
   * - :doc:`top-r13-4`
     - 5caa1b1 (the design of 5e8a38f)
     - both levels to GDS and sign-off in a clean clone from an empty build (make signoff, 4 h 35 min)
     - +211.3
     - 0
     - +12.1
     - 0
     - 0 routing violations; sign-off's routing and drc pass
     - lane SIGNOFF PASS; top SIGNOFF FAIL on record alone (setup 103.6 ps over release 1.2's figure), then SIGNOFF OPEN on wells alone with its figures recorded; gatesim passes (r5 included); clock-report fails (hclk tree slew 106.3 ps at SS against 103.7, clk_b 69.5 ps at TT against 63.6); four-state-top fails (gradient[32] and [33] of the update: D is q & ~q of the register's own output); power 79.19 mW; idle 3.49%
   * - :doc:`top-r13-5`
     - 84e01c9 (the ECO's clock slew step)
     - both levels from an empty build at 443e002 to the top's detailed route, then the top from the ECO's first session on at 84e01c9 in a copy of that build, and the top's sign-off and own checks (a development run)
     - +194.2
     - 0
     - +14.5
     - 0
     - 0 routing violations; sign-off's routing and drc pass
     - lane SIGNOFF PASS; top SIGNOFF OPEN on wells alone, record 25 of 25; clock-report fails on clk_b alone (70.4 ps at TT against 63.6, a 79 um wire), hclk passes (68.5 / 47.2 ps at SS / TT); four-state-top fails as in top-r13-4; power 79.20 mW; idle 3.50%
