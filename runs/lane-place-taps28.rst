Lane placement at TAPS = 28
===========================

``make abstract-lane`` from a clean build folder, 4 threads, slow corner,
functional mode, ideal clocks, placement parasitics. The outline is the
70.74 um square that gives 58% utilisation for the placed cell area.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis
     - 21,287 (2,696.7 um2, 21.5% in sequential cells)
   * - cells after placement
     - 19,349 (2,700.8 um2)
   * - utilisation
     - 57.9%
   * - setup WNS / TNS
     - +100.9 ps / 0
   * - worst hold
     - -4.8 ps, input ports with a 0 ps minimum delay (no hold repair yet)
   * - SLVT share
     - 0%
   * - scan
     - 8 chains on ``clk``
   * - run time
     - 4 min 27 s to the views

The worst setup path runs from the slicer's decision register through the
tap-two and chain logic into ``u_predictor/prepared_sum[15]`` (about 846 ps of
data path), not through the tap-one loop, which has more margin. The trial's
target of placed timing within about 62 ps of the 1.25 ns period is met with
100.9 ps to spare.

.. code-block:: text

   Startpoint: u_slicer/noise_decision[2]$_DFF_P_
   Endpoint: u_predictor/prepared_sum[15]$_DFF_P_
   worst slack max 100.9

Not checked here: clock tree skew, hold with a built tree, routing and
extraction. The views written from this database have an ideal, unbuffered
``clk`` (830 fF of pin capacitance), so the top's clock figures built on them
are estimates until the views come from the routed lane.

.. image:: images/lane_place_taps28.png
   :width: 400
