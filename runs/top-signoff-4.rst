Top, fourth whole sign-off run
==============================

``make signoff`` on a clean clone of 2622e40 with ``build/`` empty, started at
23:15 on 24 December, eight threads. The lane took 16 minutes to GDS and gave
SIGNOFF PASS again. The top took 83 minutes to GDS: 19 in global route and
its hold repair, 2 in the shift hold stage, 3 in the new balance stage and 39
in the router. The own checks ended at about 02:10.

What changed since :doc:`top-signoff-3`: the balance stage on global-route
parasitics (efb287c) and the clk_adp trunk on double spacing alone, without
double width (2622e40).

Routing and DRC
---------------

.. code-block:: text

   round   0      1     2    3   4  5  6
   left  12843  1675  974   20   2  2  0

The router ended clean after seven rounds, and the DRC deck found no rule
beyond a stock block's (the four width and bend rules of the double-width
trunk are gone). Both pending rows failed only because nothing was left
under them, so they are removed. Global route overflowed in 100 gcells
before the router's own repair.

.. image:: images/top_route_4.png
   :width: 100%

Sign-off
--------

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   FAIL  slack        30 of 36 items passed
   OPEN  lvs          6 of 7 items passed   (wells, a 'tool:' row)
   OPEN  clocks       14 of 16 items passed
   FAIL  routing      6 of 7 items passed   (stale row only)
   FAIL  drc          3 of 4 items passed   (stale row only)
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL npd_top (not signed off): 22 passed; failed: routing, drc, slack;
   open: lvs, clocks, electrical, record

Setup passes everywhere (+42.9 ps at SS). Hold misses in both modes: -14.4 ps
at FF on 10 endpoints, the scan stitches from ``u_read_bus`` into the LPI
synchronisers on the ungated clk_adp trunk; -10.8 ps at SS on 4 endpoints and
-5.1 ps at TT on 3, scan stitches inside the engine between a trunk tap's
flops and the engine branch's. The same stitch into the LPI had +35.3 ps at
global route; between the two the engine trunk's stops (double spacing) came
out 28 ps faster at FF after extraction than estimated, the ungated trunk's
(no rule) as estimated. Global-route estimates leave the rule's spacing out
(:doc:`top-scratch-legs`).

Slew: 137 pins over 320 ps at SS (187 before), worst still the clk_b root
mux's select at 0.5625 ns, 34 at TT and 57 at FF. Clock pin slew at TT:
143.1 ps, 51 of 6,677 pins over 60 ps (91 before). LVS ``wells`` still
counts the 1,016 n-wells inside the lanes as untapped with signoff 1.6d.
Power on the workload is 124.04 mW; the top's cells cover 5,650.0 um2
(38,505 placed).

Own checks
----------

15 steps passed, 5 failed (``clock-report``, ``flat-timing``,
``four-state-lane``, ``four-state-top`` and the top's sign-off).

- ``flat-timing``: flat func setup -66.4 ps at SS on the sample inputs into
  ``u_lane_a3`` (+42.9 ps with the lanes' views), as in :doc:`top-signoff-3`;
  flat hold -10.8 ps at SS and -14.4 ps at FF, the same paths as sign-off's.
- ``clock-report``: clk_adp insertion 574.0 ps at SS and 389.4 ps at FF
  (against 350; 638.0 and 442.8 before), clk_adp skew 129.4 / 118.7 ps
  (against 80; 140.5 and 165.4 before), clk_a skew 101.0 ps and clk_b skew
  142.3 ps at SS (against 100; 106.7 and 97.0 before). Lane pin spreads 16.1
  and 22.8 ps at SS; every gate enable positive.
- ``idle-power``: 2.55% of full load (estimate, partial annotation).
- ``well-taps``, ``slvt-share``, ``scan-shift-lane``, ``scan-shift-top``,
  ``lane-utilisation`` and every ``-fails`` step pass.

Diagnosis and next
------------------

The run settles the router and the deck: the spacing rule alone routes clean.
Hold, flat setup into the lanes, slew and clock pin slew are taken up by
75090d7, b8c46fb and 3c916c5 (:doc:`top-scratch-legs`), in the fifth run.
