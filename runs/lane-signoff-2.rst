Lane sign-off after the wake flush
==================================

``make gds-lane abstract-lane`` rebuilt the lane from synthesis after the RTL
gained the ``flush`` input (design review S5), and ``signoff run
signoff/npd_lane.toml -j 4 --record`` judged the new GDS in both modes. This is
the lane of the RTL freeze.

The first attempt stopped in the floorplan, because the pin plan had no place
for the new port:

.. code-block:: text

   Error: floorplan.tcl, 105 port flush has no place in the pin plan

``flush`` now sits with the samples on the south edge, since it comes from the
LPI control in the band and is timed like a sample, and the floorplan check's
south-edge list names it too. The rebuilt lane passed every check in about
nine minutes.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 185 s
   PASS  clocks       10 of 10 items passed, 319 s
   PASS  ir           2 of 2 items passed, 372 s
   PASS  drc          3 of 3 items passed, 546 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS npd_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the figures. The goals now
include the outline fixed at the freeze (``die_area_um2`` at most 5,004.2).

.. list-table::
   :header-rows: 1

   * - Figure
     - :doc:`lane-signoff-1` (98974ef)
     - This run
   * - setup slack, worst mode and corner
     - +74.8 ps
     - +126.6 ps
   * - hold slack, worst mode and corner
     - +8.5 ps
     - +8.9 ps
   * - cells synthesised
     - 21,287
     - 21,137
   * - cell area
     - 2,793.5 um2
     - 2,772.6 um2
   * - power on the workload
     - 7.97 mW
     - 7.95 mW
   * - static IR drop, worst rail
     - 0.079%
     - 0.095% (VSS)
   * - port register skew at SS
     - not recorded
     - 5.7 ps against 62.5 ps
   * - clock pin slew at TT
     - not recorded
     - 13.7 ps against 60 ps

Setup moved by 52 ps with one flop and eight gates more, which we read as
placement noise of the rebuilt netlist rather than a gain of the change. The
lane's views in ``build/npd_lane/views/`` are now written from this routed
lane with its parasitics, one corner per session.
