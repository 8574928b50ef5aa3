Lane with local clock gates, power recovery and sign-off
========================================================

``make gds-lane abstract-lane image-lane-route`` continued the build of
:doc:`lane-r12-1` at a2f319f on four threads: the route stage's database
was kept, and the power recovery stage, fill, GDS, views and picture ran
again. ``signoff run signoff/npd_lane.toml -j 4 --out build/lane_signoff``
then judged the lane whole in both modes. The recovery stage took 20
minutes, 14 of them in the router.

Power recovery
--------------

With the guard that reverts changes under 65 ps of setup, the stage
passed its own bounds:

.. code-block:: text

   Power recovery on the routed lane, keeping 50 ps of setup at SS (recovery stops at 65 ps) and 10 ps of hold at SS and FF
                                     before        after
   setup WNS at SS                        94.5         74.8  ps
   hold WNS at SS                         25.7         26.8  ps
   setup WNS at FF                       304.1        291.8  ps
   hold WNS at FF                          6.3         10.1  ps
   power at TT, total                  66.9094      66.5199  mW
   cells_swapped 2166
   cells_resized 18
   cells_reverted 199
   nets_routed_again 30
   router_violations 0

Most changes are flops going from LVT to RVT (1,892 of 1,987). The TT
figure is OpenSTA's vectorless estimate, so only its change counts, 0.6%.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 75 s
           fail slew/func/SS: 279 pins over; worst u_coef_shadow/_08938_/B 0.4471 ns (at most 0.32), u_coef_shadow/_07958_/B 0.4471 ns (at most 0.32)
           fail slew/shift/SS: 279 pins over; worst u_coef_shadow/_08938_/B 0.4471 ns (at most 0.32), u_coef_shadow/_07958_/B 0.4471 ns (at most 0.32)
   FAIL  record       14 of 16 items passed, 0 s
           fail power_mw: 5.6919, recorded as 8.0501 (within 0.161)
           fail setup_slack_ns: 0.074798, recorded as 0.12249 (within 0.025)
   SIGNOFF FAIL npd_lane (not signed off): 25 passed; failed: electrical, record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Every other check passed, the bench, coverage, mutants, equivalence,
clocks, IR and DRC among them. The 279 pins all hang on one net,
``u_coef_shadow/net336``, with 105 loads. Its driver ``place337`` was a
BUFx6f in the routed lane and a BUFx2 after recovery: the resizer's power
recovery ignores slew limits, and the flow's own final report showed the
same pins (``reports/6_electrical.rpt``), which nothing stopped on. The
stage now also reverts every changed cell whose output net has a pin over
the kit's 320 ps, and it fails if recovery leaves more pins over a slew or
capacitance limit than it found. In a trial session on the same routed
lane that reverted three more resizes and left no pin over its limit at
+74.9 ps. That change goes into run :doc:`lane-r12-3`.

The record check compares with the figures that release 1.1's lane
recorded in ``runs/signoff.csv``. Power is the point of the release, and
setup at SS is 47.7 ps lower (see below), so both items fail by design of
the change. They pass only once the release's figures are recorded with
``--record``, which this run did not do.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - release 1.1 (lane-signoff-3)
     - this run
   * - power on the workload
     - 8.05 mW
     - 5.69 mW
   * - internal, switching, leakage
     - 5.19, 2.84, 0.011 mW
     - 3.25, 2.43, 0.006 mW
   * - clock, sequential, combinational
     - 1.65, 2.37, 4.03 mW
     - 0.47, 1.17, 4.04 mW
   * - setup slack, func SS
     - +122.5 ps
     - +74.8 ps
   * - hold slack, SS and FF (both modes)
     - +30.6, +7.7 ps
     - +26.8, +10.1 ps
   * - clock latency at SS, mean (sign-off)
     - 152.9 ps
     - 205.6 ps
   * - clock skew, port register skew
     - 12.9, 6.6 ps
     - 24.6, 13.1 ps
   * - clock pin slew at TT
     - 13.6 ps
     - 27.6 ps
   * - cells routed, area
     - 20,407, 2,819.0 um2
     - 20,890, 2,837.9 um2
   * - utilisation (sign-off, taps in)
     - 60.4%
     - 60.8%
   * - static IR drop, worst rail
     - 0.098%
     - 0.081%

The power falls by 2.36 mW (29%), 1.18 mW of it in the clock tree and
1.20 mW in the flops, and meets the lane's 7.2 mW. Combinational power is
unchanged, so the share that recovery took cannot be told from this run.
Setup lost 28.0 ps between the routed lanes of the two releases before
recovery (+122.5 against +94.5 ps), near the 26.1 ps that the global route
stage showed in :doc:`lane-r12-1`, and recovery spent 19.7 ps more. The
worst path runs from ``u_predictor/digit_copy[58]`` to tap 18's sum
(``g_tap[18].chain_in[18]``), on ungated flops, whose tree the builder
delays to meet the gated branches.

.. image:: images/lane_r12_2.png
   :width: 600

The routed lane, drawn by ``make image-lane-route``
(``flow/npd_lane/route_image.tcl``).

Not run
-------

``lane-utilisation`` passed on this lane (placed 57.96%, routed 60.34%,
target 58% within 2 points); no other own check was run. The top was not
built on this lane's views, and the top's recovery stage was not run here.
No signoff run with ``--record`` was made, and neither the recovery stage's
share of the power nor a lane without it was measured by sign-off.
