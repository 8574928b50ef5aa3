Top, fifth whole sign-off run
=============================

``make signoff`` on a clean clone of 3c916c5 with ``build/`` empty, started at
01:04 on 25 December, eight threads (the make pinned to cores 7 to 14 while
the fourth run finished beside it). The lane took 19 minutes to GDS and gave
SIGNOFF PASS (27 checks passed, the rest not applicable). The top took 92
minutes to GDS: 27 in global route and its repairs, 4 in the new shift legs
stage, 2 in shift hold and 37 in the router. Two earlier starts of this run,
at 75090d7 and b8c46fb, were stopped in their first half hour, when the
scratch runs of :doc:`top-scratch-legs` found the SRAM buffers' wires on the
trunk and the ungated trunk's missing rule.

What changed since :doc:`top-signoff-4`: the scan clock's legs balanced again
on global-route parasitics in a stage of their own, the tree stage's shift
hold repair dropped, slew repair at global route, the root muxes' select
inverters beside their muxes, leaf clusters of 14 sinks within 35 um on
BUFx12f, two buffers for each SRAM clock pin, and the ungated clk_adp trunk
on the engine trunk's spacing rule (75090d7, b8c46fb, 3c916c5).

Routing
-------

.. code-block:: text

   round   0      1     2    3   4  5  6
   left  12198  1748  1086   21   1  1  0

The router ended clean again, and the DRC deck found no rule beyond a stock
block's. The first global route left 91 gcells over capacity, each by one
track (461 edges in all), which the detailed router resolved.

.. image:: images/top_route_5.png
   :width: 100%

Sign-off
--------

.. code-block:: text

   FAIL  grid         6 of 7 items passed
   OPEN  electrical   11 of 13 items passed
   FAIL  slack        34 of 36 items passed
   OPEN  clocks       14 of 16 items passed
   ERROR ir           0 of 1 items passed
   OPEN  lvs          6 of 7 items passed   (wells, a 'tool:' row)
   FAIL  routing      6 of 7 items passed   (stale row only)
   FAIL  drc          3 of 4 items passed   (stale row only)
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL npd_top (not signed off): 20 passed; failed: grid, routing,
   ir, drc, slack; open: lvs, clocks, electrical, record

- Setup +94.7 ps at SS (+42.9 before). Hold passes at FF (+6.1 ps) and TT
  (+8.0 ps) and misses at SS by 6.3 ps on 2 endpoints, a scan stitch from a
  flop under clk_adp's trunk tap 2 (``u_engine/u_store/rows[2][391]``) to one
  on the engine branch (``rows[2][150]`` SI). The trunk's stops come out
  faster after extraction than global route estimates them (the rule's
  spacing is not in the estimate), so the taps' flops launch early against
  the engine's.
- Slew: 4 pins over 320 ps at SS, none at TT or FF (137, 34 and 57 before),
  worst ``u_engine/u_sender/_381_/A1`` at 0.378 ns. The root muxes' selects
  are clear.
- Clock pin slew at TT: 6 of 6,677 pins over 60 ps, worst 88.7 ps at
  ``u_engine/u_corr/pair_even[52]`` (51 pins and 143.1 ps before).
- ``grid`` and ``ir``: the 13 delay buffers that the shift legs stage added
  reached sign-off with their VDD and VSS pins on no net (26 pins), and
  ``ir`` could not count their current. The stage set them dont_touch before
  its ``global_connect``, which passes over dont_touch cells without a
  message (seen in a session on this run's ``6_final.odb``: the pins stayed
  unconnected with dont_touch set and were connected once it was lifted).
  The stage now connects the cells first and stops if any cell of the scan
  clock line has no supply; that is not yet in a whole run. On a copy of
  this run's ``6_final.odb`` with ``global_connect`` run again once the
  cells' dont_touch was lifted, ``signoff run --only grid,ir`` (a partial
  run, not a sign-off) passed both: 7 of 7 grid items, and a static drop of
  1.37% on VDD and 1.44% on VSS against 2%, an estimate, since the SRAMs'
  power is only what their Liberty states. The shift legs stage of the
  fixed script, run in scratch on a global route of 3c916c5's layout, left
  no cell of the line without a supply.
- LVS ``wells`` still counts the 1,016 n-wells inside the lanes as untapped
  with signoff 1.6d.
- Power on the workload 125.09 mW; the top's cells cover 5,820.8 um2 (39,451
  placed).

Own checks
----------

- ``flat-timing``: flat func setup at SS +94.9 ps (-66.4 before): the sample
  inputs into the lanes keep their setup now that the shift legs are
  balanced on the router's parasitics. It fails on flat hold at SS, -6.3 ps
  in both modes, the same stitch as sign-off's; every FF figure passes.
- ``clock-report``: clk_adp insertion 594.5 ps at SS and 389.7 ps at FF
  (against 350), clk_adp skew 160.7 / 107.4 ps (against 80), clk_a skew
  102.1 ps and clk_b skew 111.3 ps at SS (against 100); lane pin spreads 16.2
  and 12.1 ps at SS; every gate enable positive.
- ``four-state-lane`` and ``four-state-top`` fail as before (decisions
  unknown, control outputs known).
- ``idle-power``: 2.54% of full load (estimate, partial annotation).
- ``well-taps``: 0 of 1,684 n-wells untapped.
- ``scan-shift-lane``, ``scan-shift-top``, ``lane-utilisation``,
  ``slvt-share`` and every ``-fails`` step passed. The tally: 17 steps
  passed, 5 failed (``clock-report``, ``flat-timing``, ``four-state-lane``,
  ``four-state-top`` and the top's sign-off).
