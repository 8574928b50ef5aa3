Top, second whole sign-off run
==============================

``make signoff`` on a clean clone of 00104b7 with ``build/`` empty, started
at 14:19. At 14:38, while the top was in its power grid stage and before its
tree stage, the clone was moved forward to 9b9defc, whose only change is the
tree builder's 50 um cluster limit in ``cts.tcl``. Every later stage ran from
that commit, and the earlier stages' inputs are the same in both commits, so
the run stands for 9b9defc. The lane took 16 minutes to GDS and gave SIGNOFF
PASS again (28 checks, figures equal to ``runs/signoff.csv``). The top took
73 minutes to GDS: 21 in global route and its hold repair, 33 in
detailed route.

The placement fix of :doc:`top-place-2` took the detailed router from 33,476
and 17,711 violations after its two rounds to 14,893 and 3,818. The synthesis
hook, the bus inputs' entry and the crossing's full name cleared ``rtl``,
``structure`` and ``crossings``. They fail only on their stale pending rows,
which are removed.

.. code-block:: text

   OPEN  drc          3 of 15 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        32 of 36 items passed
   OPEN  lvs          5 of 7 items passed
   OPEN  clocks       12 of 16 items passed
   OPEN  routing      4 of 39 items passed
   FAIL  rtl          7 of 8 items passed  (stale row npd_top:rtl)
   FAIL  structure    7 of 8 items passed  (stale row npd_top:structure)
   FAIL  crossings    16 of 17 items passed  (stale row npd_top:crossings)
   SIGNOFF FAIL npd_top (not signed off): 20 passed; failed: rtl, structure,
   crossings; open: routing, drc, lvs, slack, clocks, electrical, record

Passed: lock, size, equiv, design, bench, coverage, placement, grid,
parasitics, corners, macros, power (123.8 mW on the workload), constrained,
exceptions, sdc, gatesim, ir, levels and goals. signoff's worst setup slack is
+180.2 ps. Its DRC (about 35 minutes of the run) finds the router's misses
again, most of them in the host corner: for example 162 M4 spacing and 38 V4
spacing errors.

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-1
     - top-signoff-2
   * - setup, worst mode and corner
     - +303.1 ps
     - +180.2 ps (+126.6 ps in flat timing, inside the lane)
   * - hold, func FF
     - -21.3 ps, 78 endpoints
     - -9.9 ps, 19 endpoints (scan-in paths)
   * - hold, shift SS / TT / FF
     - -222.6 ps at SS
     - -15.9 / -26.5 / -52.7 ps
   * - slew
     - 3.5 ns, ``test_mode`` unbuffered
     - 1.54 ns at ``u_lpi/engine_gate_en/SE``, 251 pins at SS
   * - clock pin slew at TT
     - 168.8 ps, 38 pins
     - 1,196.5 ps at ``u_lpi/u_hclk_rst_sync/q``, 69 pins
   * - port skew
     - passed
     - clk_b 64.9 ps at TT against 62.5
   * - router violations
     - 17,711
     - 3,818 (2,190 in the host corner)
   * - LVS
     - shorts and opens
     - 110 shorts, 1,016 n-wells without a tap in lanes b2 and b3
   * - rtl, structure, crossings
     - fail
     - pass

The own checks on the final layouts: ``scan-shift-top``, ``slvt-share`` and
``idle-power`` pass. Idle power is 1.629 mW against 68.934 mW under load, or
2.36%, an estimate (1,024 pins without activity, SRAM on its typical view). ``flat-timing`` fails on the hold figures above (func SS setup +126.6 ps,
hold +30.5 ps). ``clock-report`` fails on clk_adp's insertion (907.3 ps at SS)
and skew (442.4 ps), and on the skew of clk_a (122.4 ps) and clk_b
(136.5 ps). The lane pin spread is 24.8 and 21.9 ps against 30, and every gate
enable has positive slack. ``four-state-lane`` and ``four-state-top`` fail as
listed (decisions stay unknown). Every ``-fails`` target passes, that is, each
check rejects its bad inputs. ``make signoff`` ends with 15 steps passed and 5
failed: clock-report, flat-timing, four-state-lane, four-state-top and the
top's sign-off.

Causes and what came after
--------------------------

- The 1,196.5 ps clock slew is the flop that the tree builder hung on a leaf
  560 um away (:doc:`top-place-2`). 559d0a1 drives the gate's enable register
  from its own buffer, and the tree stage then gives clk_adp 522.2 ps of
  insertion and 43.5 ps of spread at SS. At global route the same build still
  reads 759.1 ps and 264.2 ps, because the ungated tree's first level is one
  unbuffered wire across the band (877 ps on global-route estimates).
- Most router violations sit in the host corner. 20d8b45 gives the host
  region 50 rows and spreads its cells evenly, which takes its fullest bin
  from 88% to below 68% at placement, but global route then overflowed in
  617 gcells (:doc:`top-place-2`). Not routed.
- The scan and test enables reach the engine's gate at the east end on long
  unbuffered wires (1.5 ns). Their port buffers need repeaters.
- Shift hold is repaired at placement only, and the route moves it by up to
  -53 ps at FF. Func FF hold misses only on scan-in paths.
- The n-wells without a tap lie inside lanes b2 and b3 in the merged GDS,
  while the lane's own LVS passes. The cause was not looked into.
