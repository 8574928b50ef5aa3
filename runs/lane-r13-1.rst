Lane of release 1.3 with its spare cells
========================================

.. image:: images/lane_r13_1_spares.png

The lane's RTL is release 1.2's. What changes is the global placement stage,
which now ends by placing twelve spare groups (Release 1.3, Spare cells), and
scan stitching, which leaves their flops out. ``make gds-lane abstract-lane
image-lane-route`` ran at b21f45c on four threads in a build that held
release 1.2's lane (run top-r12-release-1), so the content stamps kept
synthesis, floorplan, power grid and scan swap and reran global placement
and everything after it (42 minutes). ``signoff run signoff/npd_lane.toml
-j 4`` then judged the final lane whole. The picture shows the groups
(green) over the placed cells of the final database.

Spares
------

.. code-block:: text

   Spare cells: 12 groups, 216 cells
   PASS chained-flops: 2035 registers (2035 scan flops): 0 reset synchroniser stages and 48 unused spare flops on no chain, 0 others
   PASS spare-groups-lane: 12 groups of 216 cells, target at least 12 groups
   PASS spare-mix-lane: 0 faults in mix, Vt, ties, dont_touch, open outputs and placement
   PASS spare-spread-lane: farthest cell 14.2 um from a group (u_slicer/_1651_), limit 20 um
   INFO spare-flops-lane: 48 on clk, beside 737 registers of the region

These lines are ``make check-floorplan-lane-final`` on the final database,
so every spare survived timing repair, the tree, routing and power
recovery (which leaves the spare flops at LVT). Detailed placement moved no
spare more than 1.4 um in the placement trial at the same commit.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS npd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   figures: ... synth_cells=21698 cell_area_um2=2872 wire_length_um=67615 power_mw=5.7653
            setup_slack_ns=0.074544 hold_slack_ns=0.00736 ...

``scan-shift-lane`` (8 chains of 248 to 249 flops), ``four-state-lane``,
``lane-utilisation`` (placed 58.65%, routed 61.07%), ``check-floorplan-lane-final``
and the bad inputs ``scan-shift-fails``, ``four-state-fails``,
``lane-utilisation-fails`` and ``slvt-share-fails`` passed on this lane.
``slvt-share-fails`` failed first: its bad input swaps every cell to SLVT,
and odb refused to change a ``dont_touch`` spare (ODB-0368). The swap now
leaves ``dont_touch`` cells alone (ed363fd), and the check still fails on the
swapped copy (lane 99.2% SLVT).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - release 1.2 (top-r12-release-1)
     - this run
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - cells in the final database (final stage)
     - 20,890
     - 21,121 (216 spares)
   * - cell area
     - 2,838.1 um2
     - 2,872.0 um2
   * - power on the workload
     - 5.692 mW
     - 5.765 mW
   * - setup slack, func SS
     - +74.8 ps
     - +74.5 ps
   * - hold slack, worst
     - +10.1 ps
     - +7.4 ps
   * - flops' arrival after the clock pin at SS (``clock_arrivals``)
     - 187.7 to 212.8 ps, mean 199.8
     - 187.1 to 212.4 ps, mean 199.5
   * - wire length
     - 67,211 um
     - 67,615 um

The spares cost 0.073 mW (1.3%) of the lane's power, against the goal of
7.2 mW, and 34 um2. The worst hold slack fell by 2.7 ps, at FF. Not run here:
the lane's figures were not recorded in ``runs/signoff.csv`` (``record``
passed against release 1.2's within its tolerances).
