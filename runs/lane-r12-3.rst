Lane with local clock gates, sign-off with the slew guard
=========================================================

``make gds-lane abstract-lane image-lane-route`` ran the power recovery
stage of 651211e on the routed lane of :doc:`lane-r12-1` (its route stage's
database was kept), then fill, GDS, views and picture, on four threads.
``signoff run signoff/npd_lane.toml -j 4 --out build/lane_signoff`` judged
the result whole in both modes. The one change from :doc:`lane-r12-2` is
that a recovered cell driving a pin over the kit's slew limit goes back to
its old master, and that the stage fails on more slew or capacitance
violations than it found.

Power recovery
--------------

.. code-block:: text

   Power recovery on the routed lane, keeping 50 ps of setup at SS (recovery stops at 65 ps) and 10 ps of hold at SS and FF
                                        before        after
   setup WNS at SS                        94.5         74.8  ps
   hold WNS at SS                         25.7         26.8  ps
   setup WNS at FF                       304.1        291.8  ps
   hold WNS at FF                          6.3         10.1  ps
   pins over the slew limit                  0            0  pins
   pins over the capacitance limit            0            0  pins
   power at TT, total                  66.9094      66.5196  mW
   cells_swapped 2166
   cells_resized 15
   cells_reverted 202
   nets_routed_again 27
   router_violations 0

The three resizes of large buffers that had caused the slew misses are no
longer among the changes. The stage took 21 minutes, most of it in the
router for 27 nets.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 124 s
   PASS  slack        30 of 30 items passed, 124 s
   PASS  clocks       10 of 10 items passed, 180 s
   PASS  power        3 of 3 items passed, 206 s
   FAIL  record       14 of 16 items passed, 0 s
           fail power_mw: 5.6919, recorded as 8.0501 (within 0.161)
           fail setup_slack_ns: 0.074798, recorded as 0.12249 (within 0.025)
   SIGNOFF FAIL npd_lane (not signed off): 26 passed; failed: record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Every check but ``record`` passes. ``record`` compares with release 1.1's
lane in ``runs/signoff.csv``, and the two figures it names are the ones
that release 1.2 changes on purpose (power) or at a known cost (setup, see
:doc:`lane-r12-2`). The item clears once the new figures are recorded with
``signoff run signoff/npd_lane.toml --record``, which was not run here,
since recording them is the release's decision.

Own checks on this lane: ``lane-utilisation`` passes (placed 57.96%, routed
60.34%, target 58% within 2 points), and ``scan-shift-lane`` passes (eight
chains of 248 to 249 flops shifted through the gate-level netlist in Icarus,
every local gate open through ``scan_en``). The lane has no SLVT cell.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - release 1.1 (lane-signoff-3)
     - this run
   * - verdict
     - SIGNOFF PASS, 26 passed
     - SIGNOFF FAIL, 26 passed, failed: record
   * - power on the workload
     - 8.05 mW
     - 5.69 mW
   * - clock, sequential, combinational
     - 1.65, 2.37, 4.03 mW
     - 0.47, 1.17, 4.04 mW
   * - setup slack, func SS
     - +122.5 ps
     - +74.8 ps
   * - hold slack, SS and FF (both modes)
     - +30.6, +7.7 ps
     - +26.8, +10.1 ps
   * - clock latency at SS, flow report (min to max)
     - 135.7 to 171.7 ps
     - 178.8 to 234.4 ps
   * - clock latency at SS, mean (sign-off)
     - 152.9 ps
     - 205.6 ps
   * - clock skew, port register skew
     - 12.9, 6.6 ps
     - 24.6, 13.1 ps
   * - clock pin slew at TT
     - 13.6 ps
     - 27.6 ps
   * - pins over a slew limit
     - 0
     - 0 (279 in lane-r12-2)
   * - cells routed, area
     - 20,407, 2,819.0 um2
     - 20,890, 2,838.1 um2
   * - utilisation, placed and routed (lane-utilisation)
     - 57.92%, 59.94%
     - 57.96%, 60.34%
   * - static IR drop, worst rail
     - 0.098%
     - 0.081%

The lane meets its power target of 7.2 mW with 1.5 mW to spare, and its
setup, hold, SLVT and utilisation targets. Its clock insertion is 53 ps
(mean) to 63 ps (latest flop) above release 1.1's, which the top must
absorb when it balances the lane's clock pins. Run :doc:`lane-r12-1` gives
the cause. The views in ``build/npd_lane/views/`` carry this insertion.

.. image:: images/lane_r12_3.png
   :width: 600

The routed lane, drawn by ``make image-lane-route``
(``flow/npd_lane/route_image.tcl``).

Not run
-------

No run with ``--record``, and no top built on these views, so neither the
top's balance of the new insertion nor its flat timing with this lane was
seen. The other own checks (``four-state-lane``, ``slvt-share``,
``flat-timing``, ``clock-report``, ``idle-power``, ``well-taps``) were not
run on this lane. The share of the power saved by the recovery stage alone
was not measured by sign-off: its vectorless TT estimate fell by 0.6%.
