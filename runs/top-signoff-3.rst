Top, third whole sign-off run
=============================

``make signoff`` on a clean clone of 1ca10f2 with ``build/`` empty, started at
19:01. The lane took 17 minutes to GDS and gave SIGNOFF PASS again (28
checks). The top took 89 minutes to GDS: 20 in global route and its hold
repair, 2 in the new shift hold stage and 48 in the ten router rounds.

What changed since :doc:`top-signoff-2`: the host's cells spread evenly over
their 40-row box, the ungated clk_adp trunk, the test enable trees built after
the gates move, shift hold repaired on global-route parasitics, and ten router
rounds (:doc:`top-route-2`).

Routing
-------

.. code-block:: text

   round   0      1     2     3    4   5   6   7   8   9
   left  12819  1769  1022  100  69  61  60  60  51  51

The host corner no longer holds any violation. All 51 left are ``Rect Only``
on M5, on the clk_adp trunk's nets with the double-width rule
(``clk_adp_drive_net`` at 567.41, 16.86 um, and the trunk stops). The DRC
deck's four new rules are the same wires: M4.W.3 (16), M5.AUX.3 (20), M5.W.3
(5) and M6.W.3 (4), where a width of twice the minimum is not allowed and M5
may not bend. The wide rule of the trunk is therefore illegal in ASAP7 as it
stands. Run again in scratch from this run's global route with the trunk
on double spacing alone, the router left 12,642, 1,597, 960, 6 and 0
violations after rounds 0 to 4 (38 minutes), and cts.tcl now gives the
trunk that rule. A whole run with it is still to come. Global route
overflowed on 493 edges in 111 gcells.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   FAIL  slack        36 of 37 items passed  (stale row npd_top:slack only)
   OPEN  clocks       14 of 16 items passed
   FAIL  lvs          6 of 8 items passed    (stale row npd_top:lvs:shorts, and wells)
   OPEN  routing      5 of 6 items passed
   OPEN  drc          3 of 7 items passed
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL npd_top (not signed off): 22 passed; failed: lvs, slack;
   open: routing, drc, clocks, electrical, record

Setup and hold pass in every mode and corner (+42.4 ps setup at SS, +8.1 ps
hold at FF), so the slack row is removed. LVS has no short any more, and its
only miss is the ``wells`` item, which counts all 1,016 n-wells inside the
lanes (a 'tool:' row, with ``well-taps`` standing in). Power on the workload
is 124.03 mW, and the top's cells cover 5,656.3 um2.

The slew misses are the clk_b root mux's select leg
(``u_clock_root/u_clk_b_mux/u_mux/A2``, 0.807 ns at SS against 0.32) and
scan-in nets into the engine (``u_engine/u_corr/samples[315]`` SI, 0.49 ns),
187 pins at SS. The clock pin slew at TT reaches 152.7 ps at
``u_engine/u_corr/samples[312]`` (91 of 6,677 pins over 60 ps).

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-2
     - top-signoff-3
   * - router violations
     - 3,818 (2,190 in the host corner)
     - 51 (``Rect Only`` on the trunk's wide wires)
   * - setup, worst mode and corner (sign-off)
     - +180.2 ps
     - +42.4 ps
   * - hold, func FF / shift FF
     - -9.9 / -52.7 ps
     - +8.1 / +8.1 ps
   * - slew over the limit, SS
     - 251 pins, 1.54 ns at the engine gate's enables
     - 187 pins, 0.807 ns at the clk_b mux's select
   * - clk_adp insertion and skew, SS
     - 907.3 and 442.4 ps
     - 638.0 and 140.5 ps
   * - clk_a and clk_b skew, SS
     - 122.4 and 136.5 ps
     - 106.7 and 97.0 ps
   * - LVS
     - 110 shorts, wells
     - wells only
   * - flat func SS setup
     - +126.6 ps
     - -68.5 ps (38 endpoints)

Own checks
----------

``flat-timing`` fails on func SS setup in the flat session (-68.5 ps at
``u_lane_a3/u_input/sample_q[7]`` from ``ffe_a_sample[37]``), while the top
with the lanes' views gives +45.7 ps. That path carries 17 hold buffers of
the shift repairs (about 480 ps), because in shift the functional inputs keep
a minimum delay of 0 against a clock that reaches the lanes' registers
several hundred ps late. Every hold figure in the flat sessions is positive (func FF
+8.1 ps, shift SS +28.0 ps, shift FF +8.1 ps). ``clock-report`` fails on
clk_a's skew (106.7 ps) and on clk_adp's insertion (638.0 and 442.8 ps at SS
and FF, limit 350) and skew (140.5 and 165.4 ps, limit 80). The lane pin
spreads are 21.2 and 13.0 ps, and every gate enable has positive slack.
``four-state-top`` and ``four-state-lane`` fail as listed.
``idle-power`` passes at 2.56% (quiet 1.768 mW over 69.132 mW under load), an
estimate, because 1,024 pins take no activity and the SRAM has a typical view
only. ``well-taps`` finds 0 of 1,684 n-wells untapped in the top's GDS.
``scan-shift-top`` and ``slvt-share`` pass, and every ``-fails`` target
passes, that is, each check rejects its bad inputs. ``make signoff`` ended at
21:54 with 17 steps passed and 5 failed: clock-report, flat-timing,
four-state-lane, four-state-top and the top's sign-off.

.. figure:: images/top_route_3.png

   The routed top of this run.

Not done: a whole run with the trunk's new rule, the slew of the clk_b mux's select and of
the scan-in nets, and the flat setup loss from the shift hold buffers. The
balance stage of efb287c, which came after this run, is not part of it.
