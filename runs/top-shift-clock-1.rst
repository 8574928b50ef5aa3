Top, scan clock balanced for shift
==================================

In shift mode ``test_mode`` puts ``scan_clk`` on all four clock roots, and
every port budget counts from the mean arrival of ``scan_clk`` at the top's
registers. The first tree left the scan clock as the repair had buffered it.
It enters at the east end, and the ``clk_a`` root sits at the centre of port
A, about 500 um away. Flat timing of the first tree (``make flat-timing``) read:

.. code-block:: text

   shift hold  SS  -480.8 ps   ffe_a_sample -> port A lanes
   shift hold  FF  -351.0 ps

The domains' port registers arrived 376.5 ps apart at SS (means of 792, 552,
553 and 236 ps for ``clk_a``, ``clk_b``, ``clk_adp`` and ``hclk``), while a port
path is only 50 to 150 ps long.

``flow/npd_top/shift_clock.tcl`` now runs between the tree and global route.
It removes the repair's buffers on ``scan_clk`` and builds a line of BUFx16f
along the band to the ``clk_a`` mux, with a drive buffer beside each root
mux's scan leg and BUFx2 delay buffers in front of it (none for ``clk_a``, 6
for ``clk_b``, 5 for ``clk_adp``, 23 for ``hclk``), balanced on the arrival at the
registers and lane pins where a shift-mode port path starts or ends. Every new
cell goes to a free site, so the functional layout does not move.

Balancing alone left three input-hold misses. The ``scan_in`` paths to the
heads of the ``clk_adp`` chains carry 37 ps of data delay, and the 5% derates
over about 660 ps of clock path that the launch and capture don't share cost
more than that. The stage therefore repairs hold once with the shift
constraints loaded. Its buffers first landed by the east pins inside the host
region's fence, where the legaliser found no site for ten of them
(``DPL-0036``). Each new buffer is now moved onto the cell that it drives
before legalisation.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - First tree
     - Balanced
     - Balanced and repaired
   * - spread of the domains' port-end means, SS
     - 376.5
     - 4.8
     - 5.4
   * - shift hold WNS, SS
     - -443.4
     - -71.7
     - +9.7
   * - shift hold WNS, FF
     - -328.0
     - -37.8
     - +9.7
   * - shift setup WNS, SS
     - +1102.5
     - +1059.7
     - +1058.3
   * - functional setup / hold WNS at SS, at the stage
     - +294.6 / +11.4
     - +294.5 / +11.4
     - not read

Figures are from placement parasitics with the lane's Liberty view, so they
are estimates. The build of this run also buffers ``test_mode``, which had
reached every root mux, gate test enable and reset bypass unbuffered with a
slew of up to 4.3 ns.

Global route on this build, before any repair at that stage:

.. code-block:: text

   setup_wns_slow_ps 310.5
   hold_wns_slow_ps 6.4
   hold_wns_fast_ps -8.5
   hold_tns_fast_ps -9.8
   clock_clk_adp_slow_ps insertion 529.7, spread 75.1 over 6146 pins
   lane_clock_clk_a_slow_ps 249.5 to 253.1, spread 3.7
   lane_clock_clk_b_slow_ps 252.5 to 255.5, spread 3.0
   overflow_gcells 1

Not done: this build was not routed in detail, so its shift figures have not
been through extraction or ``signoff``. The first whole top run
(:doc:`top-signoff-1`) was built before this stage.
