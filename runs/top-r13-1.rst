Top of release 1.3, first whole run
===================================

.. image:: images/top_r13_1.png

.. image:: images/top_r13_1_spares.png

This is the first run of release 1.3's top: the restarted store turn in the
RTL, 30 spare groups placed at the end of global placement, and the
``clk_adp`` trunk as one wire on M6 at 0.16 um with a repeater every 200 um
(commit 5e743f4 for every stage from the tree on, 3a7b14e's placement,
which 5e743f4 keeps). It ran on the lane of run :doc:`lane-r13-1` in a
build that held release 1.2's top, so the content stamps reran every top
stage from synthesis (``make synth-top``, ``place-top``, then ``make
gds-top image-top-route`` at eight threads, 2 h 43 min from the tree stage
to the picture). ``make signoff`` at 937d047, whose stage inputs are
5e743f4's, then ran sign-off on both levels and the own checks. The first
picture is the routed top, the second the spare groups (green) in their
regions.

It is a development run, not the release run. It decided three things for
the next run, each below: the wide trunk's resistance is not what the
extraction reads, the LPI control's ``clk_adp`` spare flops need to move,
and the ECO leaves eight slew misses in the store.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - floorplan, grid, scan, global placement with spares, detailed placement
     - 4.0
   * - tree
     - 46.1
   * - shift clock, balance, global route (0 overflow), shift legs and hold
     - 17.1
   * - detailed route (0 violations)
     - 43.6
   * - ECO (extraction, func, shift and route) and its figures
     - 37.8
   * - power recovery (Vt swaps), shift figures, final, GDS
     - 11.2

``clk_adp`` by stage
--------------------

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - Release 1.2 (top-r12-release-1)
     - This run
   * - tree stage, insertion and spread
     - 333.5, 43.3 ps
     - 291.0, 77.0 ps
   * - global route
     - 389.7, 72.8 ps
     - 304.6, 51.1 ps
   * - final, extracted (clock report)
     - 347.9 ps, skew 61.1 ps
     - 331.4 ps, skew 83.9 ps

The final insertion is 18.6 ps under the cap, but the skew misses the 80 ps
limit at SS, TT and FF (83.9, 82.4 and 82.7 ps). ``make clock-stages`` on
the final database:

.. code-block:: text

   latest sink u_read_bus/stage_data[21]$_DFF_P_/CLK: 331.4 ps
   u_clock_root/u_clk_adp_mux/u_mux   AO22x2_ASAP7_75t_SL     2.5   55.2   52.7   45.7
   u_engine_gate/u_icg                ICGx2_ASAP7_75t_SL     55.2   86.9   31.7    7.0
   clk_adp_drive                      BUFx16f_ASAP7_75t_SL   86.9  141.5   54.6  168.7
   clk_adp_repeater_1                 BUFx16f_ASAP7_75t_SL  141.5  208.1   66.6  210.6
   clk_adp_trunk_0                    BUFx16f_ASAP7_75t_SL  208.1  262.3   54.2  128.1
   ...
   earliest sink u_engine/u_store/g_row[1].words[166]$_DFFE_PP_/CLK: 247.5 ps

The trunk from the drive buffer to the column tap takes 175.4 ps against
release 1.2's 211.9, but the stages before it grew: the root mux drives
45.7 um where it drove 14.1 (the ungated trunk's drive buffer now hangs on
it), 52.7 ps against 36.7, and the gate drives two BUFx16f, 31.7 ps against
23.7.

The cause of the skew is the wire's resistance. The tree stage and global
route estimate the trunk nets at the rule's width, 2.4 ohm/um on M6, but
the flow's extraction reads them at the minimum width: the net of
``clk_adp_repeater_1`` has 2,909 ohm over 210.6 um in ``6_final.spef``
(13.8 ohm/um with its vias), against 11.9 ohm/um for M6 at 0.032 um. The
kit's extraction rules know one width on M6, and sign-off extracts with the
same rules. So the cluster's branch comes about 27 ps later than the
balance stage planned, while the store rows, which hang on a feed buffer
beside the drive buffer and not on the trunk, arrive as planned (247.5 ps),
and the spread opens to 83.9 ps. The same extraction puts the trunk's far
end at 107.8 ps of slew at TT (``clk_adp_trunk_0/A``), so the ``clk_adp``
tree's worst slew, 110.4 ps at SS, exceeds release 1.2's 90.8.

For the next run the tree stage and global route must estimate the trunk
at the resistance that the extraction gives, so that the balance stage
aims at the real arrivals, and the spans must be short enough for the
slew at minimum-width resistance. A trial of that (minimum width, double
spacing, a repeater every 110 um) on release 1.2's placement read 331.4 ps
at the tree stage and 356.8 ps at global route (run record
:doc:`top-clock-adp-2`), so the stages before the trunk (the root mux's
load and the gate's two buffers) have to give back the 24 ps they took as
well.

Clock report
------------

``make clock-report`` on the final database (all six sessions):

.. code-block:: text

   FAIL: clk_adp skew (ps), func SS: 83.9, above the limit of 80
   FAIL: clk_a tree slew (ps), func SS: 84.5, above the limit of 82.6
   FAIL: clk_adp tree slew (ps), func SS: 110.4, above the limit of 90.8
   FAIL: clk_adp skew (ps), func TT: 82.4, above the limit of 80
   FAIL: clk_adp tree slew (ps), func TT: 107.8, above the limit of 87.7
   FAIL: clk_adp clock pin slew (ps), func TT: 76.7, above the limit of 55
   FAIL: clk_adp skew (ps), func FF: 82.7, above the limit of 80
   (and the same tree and pin slew rows in shift)

The ``clk_adp`` clock pins at 76.7 ps are the LPI control's four spare
flops on the ungated ``clk_adp`` (``spare_lpi_2_flop*``). The LPI control's
own ``clk_adp`` registers stand in the engine region, by the gate, so these
spares in the LPI region's box took a tap of their own at the far end of
the ungated trunk. The LPI region's spare flops belong on ``clk_a`` and
``clk_b`` only, and the engine's four ungated spares by the gate already
serve the LPI control's ``clk_adp`` registers. The links' ungated clock
pins, release 1.2's worst (57.8 ps), read 34.6 ps (``clk_a``) and 42.0 ps
(``clk_b``) at TT with their BUFx4. ``clk_a``'s tree reads 84.5 ps at SS
against release 1.2's 82.6, at link a1's gate output and the pins it
drives (``u_link_a1/u_gate/u_icg/GCLK``, ``clk_a_gate_1/A``), which
hold 4 spare flops more than in release 1.2; that branch was not changed
otherwise, and was not traced further.
