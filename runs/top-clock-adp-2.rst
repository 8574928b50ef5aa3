Top, the clk_adp trunk on wide M6 and the links' ungated clock pins
====================================================================

Release 1.2's final top has ``clk_adp`` insertion of 347.9 ps at SS against
350, and its worst clock pin takes 57.8 ps of slew at TT against
sign-off's bar of 60. This run moves the engine trunk onto M6 at five times
the minimum width with fewer buffer stages, and gives each link's ungated
registers a stronger buffer. It was built at commit 24dc19d in a copy of
release 1.2's build (run :doc:`top-r12-release-1`): release 1.2's
``3_place.odb`` went through the tree stage (``make
build/npd_top/4_cts.odb TOP_ROUTE_THREADS=4``), then ``shift_clock``,
``balance`` and ``global_route``. The clock report's new slew rows were
first run on the same copy's final top, which is release 1.2's, for their
baseline. Figures rest on the lane's Liberty view and the SRAM's
typical-only view, so they are estimates.

Where release 1.2's 347.9 ps went
---------------------------------

``make clock-stages`` on the copy of release 1.2's final top (its
``6_final.odb`` and ``6_final.spef``) at SS. The latest sink is a read bus
register in the cluster's column 1, behind the westmost trunk stop.

.. code-block:: text

   latest sink u_read_bus/stage_data[85]$_DFF_P_/CLK: 347.9 ps
   driver                                  cell                  in_ps  load_ps stage_ps net_um
   clk_adp                                 port                    0.0      2.5      2.5    1.6
   u_clock_root/u_clk_adp_mux/u_mux        AO22x2_ASAP7_75t_SL     2.5     39.2     36.7   14.1
   u_engine_gate/u_icg                     ICGx2_ASAP7_75t_SL     39.2     62.9     23.7    6.2
   clk_adp_drive                           BUFx16f_ASAP7_75t_SL   62.9    115.7     52.8  208.9
   clk_adp_trunk_2                         BUFx16f_ASAP7_75t_SL  115.7    168.7     53.0  164.7
   clk_adp_trunk_1                         BUFx16f_ASAP7_75t_SL  168.7    225.6     56.9  127.3
   clk_adp_trunk_0                         BUFx16f_ASAP7_75t_SL  225.6    274.8     49.2  127.4
   clk_adp_tap_0_column_1                  BUFx12f_ASAP7_75t_SL  274.8    295.8     21.0    2.4
   clkbuf_0_clk_adp_tap_0_column_1_net     BUFx12f_ASAP7_75t_SL  295.8    324.0     28.2   37.4
   clkbuf_3_0_0_clk_adp_tap_0_column_1_net BUFx12f_ASAP7_75t_SL  324.0    347.9     23.9   29.2

The pin, the root mux and the gate take 62.9 ps, the four trunk stages from
the drive buffer to the column tap 211.9 ps over 336 um (0.63 ps/um), and
the column's tap and tree 73.1 ps. The trunk's nets carried the rule of
double spacing, but the router had put them on M4 and M5 at the minimum
width (the drive buffer's net 123.0 um on M4 and 84.6 um on M5; the next
two 146.4 and 106.9 um on M4). The tree stage estimates every clock wire as
M6, so the stage saw 333.4 ps and the trunk came out later on the routed
top. The drive buffer's net also carried five store row gates and the
engine's east tap.

The flow's per-um figures (``setRC.tcl``, and the global router's estimate
for a wider wire, which scales the resistance by the width and keeps the
capacitance):

.. list-table::
   :header-rows: 1

   * - Wire
     - Resistance (ohm/um)
     - Capacitance (fF/um)
   * - M4 at 0.024 um (release 1.2's trunk)
     - 20.3
     - 0.189
   * - M6 at 0.032 um
     - 11.9
     - 0.176
   * - M6 at 0.16 um (the new rule)
     - 2.4
     - 0.176

Width 0.16 um is one of the widths that the kit allows on M6 and M7 (0.032,
0.16, 0.288 and up). Double width broke its rules in the third whole run.

The change
----------

``flow/npd_top/cts.tcl``: a trunk is now one wire from its drive buffer to
its westmost stop, with a repeater every 200 um or less, and the stops'
taps hang on that wire. ``clk_adp``'s trunk has the drive buffer, one
repeater at about x = 510 um and the cluster stop's buffer, three stages in
place of four. The rule ``clock_trunk`` keeps double spacing on M4 to M7
and gives M6 and M7 a width of 0.16 um. The register gates and the
engine's east tap moved off the trunk's wire onto feed buffers beside the
drive buffer and the repeater. The tree stage estimates the trunk nets at
the rule's width, since the placement estimate has one clock wire for
every net. ``flow/npd_top/trunk_routes.tcl`` (``route_with_trunks``),
used by ``balance`` and ``global_route``, routes the design once with the
clock layers at M6-M7 and once as before, and the trunk nets keep the
first route. The ungated trunk is built the same way.

The sizes came from scratch sessions on release 1.2's tree stage database
with the trunk rebuilt and its nets estimated at the rule's width, at SS
on placement estimates:

.. list-table::
   :header-rows: 1

   * - Trunk
     - Column tap input (ps)
     - Slew at the trunk's far end (ps)
   * - release 1.2 (four BUFx16f stages, M6 estimate)
     - 260.3
     - 62.3
   * - one span on wide M6
     - 182.0
     - 106.3
   * - two spans on wide M6
     - 201.9
     - 62.1
   * - two spans, BUFx24
     - 208.0
     - 56.1

One span is 20 ps faster, but its 106 ps of slew at SS would exceed release
1.2's worst ``clk_adp`` tree pin (90.8 ps), so the trunk has a repeater
every 200 um. A BUFx24 was 6 ps slower than a BUFx16f on both spans.

The links' ungated clock pins
-----------------------------

Release 1.2's worst clock pins at TT are the ungated registers of the
links (each link's reset synchroniser and the register that opens its
gate): on ``clk_a`` link a3's reset synchroniser at 57.8 ps (sign-off's
``slew/func/TT`` names the same pin), and on ``clk_b`` link b1's at
54.4 ps. Each link's tap drove them through one BUFx2, the smallest delay
buffer, placed beside the tap, and link a3's four registers lay up to
37 um west of it on a 47.8 um leaf net, mostly on M2 (46 ohm/um). The tree
stage now drives them with a BUFx4 at their centroid, and the branch's
delay chain stands in front of it.

Before and after
----------------

The tree stage's figures are its log's summary after repair
(``reports/4_cts_summary.txt``), on placement estimates; the global
route's are ``reports/5_1_grt_summary.txt`` and, for the flat top, the
clock report on the router's estimates (``make clock-report-stage``), run
on both builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This run
   * - tree stage, ``clk_adp`` insertion and spread at SS
     - 333.5 ps, 43.3 ps (333.4 and 42.7 before repair)
     - 270.7 ps, 67.2 ps (271.0 and 67.2 before repair)
   * - tree stage, at FF
     - 229.7 ps, 50.8 ps
     - 174.7 ps, 46.8 ps
   * - tree stage, gated registers' mean at SS
     - 305.1 ps
     - 240.3 ps
   * - global route, ``clk_adp`` insertion and spread at SS
     - 389.7 ps, 72.8 ps
     - 291.6 ps, 50.4 ps
   * - global route, drive buffer to column tap output
     - 246.0 ps, four stages
     - 141.9 ps, three stages
   * - global route, flat clock report, ``clk_adp`` insertion and skew
     - 387.6 ps, 73.1 ps
     - 289.7 ps, 50.7 ps
   * - global route, flat, worst clock pin at TT
     - 56.2 ps (``clk_a``), 58.3 ps (``clk_b``)
     - 29.7 ps (``clk_a``), 34.2 ps (``clk_b``)
   * - global route, flat, ``clk_adp`` tree slew at SS and TT
     - 126.0 ps, 122.2 ps
     - 67.7 ps, 61.1 ps
   * - global route, trunk nets' layers
     - M4 and M5
     - M6, with up to 53.0 um of M7 a net
   * - global route, setup and hold at SS, hold at FF
     - +110.5 ps, +28.5 ps, +14.6 ps
     - +136.7 ps, +38.3 ps, +15.0 ps
   * - final top, ``clk_adp`` insertion at SS
     - 347.9 ps
     - not run
   * - final top, worst clock pin at TT
     - 57.8 ps
     - not run

The tree stage's spread grew because the engine's east tap (the five
``u_engine/u_store/turn`` registers) arrived at 203.5 ps against the
gated registers' 240.3. The tree stage delays that tap once, before the
rounds, to 40 ps under the latest tap, and in this run it came out 28 ps
earlier by the end of the stage. The balance stage, which takes it with
the other branches, gave it three more buffers, and at global route the
spread is 50.4 ps. The latest sinks are still the cluster's column taps
and tap 1 (943 registers), whose trees take about 70 ps below the tap.

Global route put every trunk net on M6 (``global route: trunk net
clk_adp_drive_net on ... M6 169.9 um, M7 41.0 um``), and the router kept
the rule on all four (no GRT-0273).

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - tree stage, four threads
     - 46.5 min (2,790.8 s; release 1.2's at eight threads: 51.4 min)
   * - ``shift_clock``, ``balance``, ``global_route``
     - 3.7, 2.7 and 3.9 min
   * - clock report, six sessions
     - 4.3 min at three sessions side by side
   * - ``make clock-report-fails``
     - 17.3 min, three bad inputs
   * - ``make clock-report-stage``
     - about 6 min

The machine was shared with other long runs throughout.

Not run or not holding
----------------------

- The routed and final top: not run to this record's writing, so the
  insertion against 335 ps on the final top, the tree slews against their
  release 1.2 limits and the clock pins against 55 ps are still open.
- On the router's estimates the tree slews of ``clk_a``, ``clk_b`` and
  ``hclk`` are above their limits, which are release 1.2's final figures.
  Release 1.2's own global route reads the same or within 0.9 ps (worst
  pins are the SRAM write hops and ``hclk``'s tree, which this change does
  not touch), so those rows are no judgement of the change. ``clk_b`` at TT
  reads 59.7 ps against release 1.2's 58.8 ps there, and its final limit
  is 63.6.
- The capacitance of the wide wire: the flow's extraction rules give M6
  only at its minimum width, and the estimates keep that capacitance, so
  the trunk's final figures may read later than the estimates.
- Detailed routing of the wide M6 trunk: not checked here.
