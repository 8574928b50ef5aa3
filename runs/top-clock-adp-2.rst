Top, the clk_adp trunk on M6 and the links' ungated clock pins
===============================================================

Release 1.2's final top has ``clk_adp`` insertion of 347.9 ps at SS against
350, and its worst clock pin takes 57.8 ps of slew at TT against
sign-off's bar of 60. This run puts the engine trunk on M6 with its register
gates moved off the trunk's wire, and gives each link's ungated registers a
stronger buffer. Both builds below are copies of release 1.2's build (run
:doc:`top-r12-release-1`), from its ``3_place.odb``, with ``make
build/npd_top/4_cts.odb TOP_ROUTE_THREADS=4`` and then ``shift_clock``,
``balance`` and ``global_route``:

- build A at commit 24dc19d, with the trunk at 0.16 um on M6 (five times
  the minimum width) and two spans, went on to detailed routing, and the
  routed top was extracted (stage ``eco_extract``);
- build B at commit 128d2ca keeps the minimum width with double spacing and
  a repeater every 110 um, after build A's extraction showed that the kit's
  rules do not credit the width. It reached global route. Commit 128d2ca was
  a trial in a scratch checkout and is not on main: main keeps build A's
  trunk, which run :doc:`top-r13-1` took to GDS.

The clock report's new slew rows were first run on the copy's final top,
which is release 1.2's, for their baseline. Figures rest on the lane's
Liberty view and the SRAM's typical-only view, so they are estimates.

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
width (the drive buffer's net 123.0 um on M4 and 84.6 um on M5, the next
two 146.4 and 106.9 um on M4). The tree stage estimates every clock wire as
M6, so it saw 333.4 ps, and the trunk came out later on the routed top. The
drive buffer's net also carried five store row gates and the engine's east
tap.

What M6 gives per um
--------------------

.. list-table::
   :header-rows: 1

   * - Wire
     - Flow's estimate (ohm/um, fF/um)
     - Extracted on build A's routed top
   * - M4 at 0.024 um (release 1.2's trunk)
     - 20.3, 0.189
     - not read
   * - M6 at 0.032 um
     - 11.9, 0.176
     - not read
   * - M6 at 0.16 um with double spacing
     - 2.4, 0.176 (the global router's estimate scales the resistance by
       the width and keeps the capacitance)
     - 11.9 ohm/um on a 66.9 um M6 run (796.4 ohm); the repeater's whole
       net 2,894 ohm and 25.3 fF over 209.9 um

The router did route build A's trunk at 0.16 um (its DEF gives the M6 and
M7 segments an extension of 80 nm, half that width), but the extraction
rules (``rcx_patterns.rules``) hold one width for M6, 0.032 um, and the
extraction read the wide wire at that width's resistance. Sign-off extracts
afresh with the kit's one set of rules as well. The width therefore buys
nothing in these figures, and build B keeps the minimum width.

The change
----------

``flow/npd_top/cts.tcl`` builds a trunk as one wire from its drive buffer
to its westmost stop, with repeaters, and the stops' taps hang on that
wire. The register gates and the engine's east tap hang on feed buffers
beside the drive buffer and each repeater, on the same input, in place of
the trunk's own nets. The cluster stop keeps its buffer for the column taps
and the SRAM read clocks. ``flow/npd_top/trunk_routes.tcl``
(``route_with_trunks``), used by ``balance`` and ``global_route``, routes
the design once with the clock layers at M6-M7 and once as before, and the
nets with the rule ``clock_trunk`` keep the first route. The ungated trunk
is built the same way.

.. list-table::
   :header-rows: 1

   * - Build
     - Trunk wire
     - Stages, drive to cluster stop
     - Tree stage estimate of the trunk
   * - release 1.2
     - double spacing, routed on M4
     - four BUFx16f, one at each stop
     - M6 at the minimum width
   * - A (24dc19d)
     - M6 at 0.16 um, double spacing
     - drive and one repeater, every 200 um or less
     - M6 at a fifth of the minimum width's resistance
   * - B (128d2ca)
     - M6 at the minimum width, double spacing
     - drive and two repeaters, every 110 um or less
     - M6 at the minimum width

Build A's spans came from scratch sessions on release 1.2's tree stage
database with the trunk rebuilt, at SS on placement estimates with the
trunk at a fifth of the resistance: the column tap's input came at
260.3 ps with release 1.2's trunk, 182.0 ps on one span (106.3 ps of slew
at its end, above release 1.2's worst ``clk_adp`` tree pin of 90.8) and
201.9 ps on two (62.1 ps). A BUFx24 was 6 ps slower than a BUFx16f on two
spans. At the minimum width two spans gave 122.2 ps of slew, so build B
keeps release 1.2's spacing of 110 um.

The links' ungated clock pins
-----------------------------

Release 1.2's worst clock pins at TT are the ungated registers of the
links (each link's reset synchroniser and the register that opens its
gate): on ``clk_a`` link a3's reset synchroniser at 57.8 ps (sign-off's
``slew/func/TT`` names the same pin), and on ``clk_b`` link b1's at
54.4 ps. Each link's tap drove them through one BUFx2, the smallest delay
buffer, placed beside the tap, and link a3's registers lay up to 37 um
west of it on a 47.8 um leaf net, mostly on M2 (46 ohm/um). The tree stage
now drives them with a BUFx4 at their centroid, with the branch's delay
chain in front of it (commit 24dc19d, in both builds).

Before and after
----------------

The tree stage's figures are its summary after repair
(``reports/4_cts_summary.txt``) on placement estimates, the global route's
are ``reports/5_1_grt_summary.txt``, and the flat figures come from the
clock report: at global route on the router's estimates (``make
clock-report-stage``), and on the routed top on the netlist of
``5_route.odb`` with the extraction of stage ``eco_extract``, run on both
builds and on release 1.2's own databases. Release 1.2's routed top reads
within 0.6 ps of its final top on every ``clk_adp`` figure here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Build A (24dc19d)
     - Build B (128d2ca)
   * - tree stage, ``clk_adp`` insertion and spread at SS
     - 333.5 ps, 43.3 ps
     - 270.7 ps, 67.2 ps
     - 331.4 ps, 60.2 ps
   * - global route, ``clk_adp`` insertion and spread at SS
     - 389.7 ps, 72.8 ps
     - 291.6 ps, 50.4 ps
     - 356.8 ps, 68.9 ps
   * - global route, trunk nets' layer
     - M4 and M5
     - M6, up to 53.0 um of M7 a net
     - M6, up to 31.4 um of M7 a net
   * - global route, setup at SS, hold at SS and FF
     - +110.5, +28.5, +14.6 ps
     - +136.7, +38.3, +15.0 ps
     - +137.2, +25.1, +14.8 ps
   * - routed and extracted, flat, ``clk_adp`` insertion at SS
     - 347.3 ps (final top 347.9)
     - 328.7 ps
     - not run
   * - routed and extracted, flat, ``clk_adp`` skew at SS
     - 60.6 ps (final 61.1)
     - **95.5 ps** against 80
     - not run
   * - routed and extracted, flat, ``clk_adp`` tree slew at SS
     - 90.3 ps (final 90.8)
     - **117.7 ps** (the trunk's repeater input)
     - not run
   * - routed and extracted, flat, worst clock pin at TT
     - 58.0 ps ``clk_a``, 54.5 ps ``clk_b`` (final 57.8, 54.4)
     - 30.4 ps ``clk_a``, 35.3 ps ``clk_b``, 41.0 ps ``clk_adp``
     - not run
   * - detailed route
     - 0 violations
     - 0 violations (71.6 min at four threads)
     - not run

Build A's routed ``clk_adp`` stages at SS, the same latest sink as release
1.2's:

.. code-block:: text

   clk_adp_drive                           BUFx16f_ASAP7_75t_SL   70.6    133.0     62.4  197.9
   clk_adp_repeater_1                      BUFx16f_ASAP7_75t_SL  133.0    202.2     69.2  209.9
   clk_adp_trunk_0                         BUFx16f_ASAP7_75t_SL  202.2    255.4     53.2  127.0

From the drive buffer to the column tap took 184.8 ps, against 141.9 ps on
the router's estimates and 211.9 ps in release 1.2. The trunk's far taps
therefore came about 40 ps later than the tree and balance stages had
balanced them, and ``clk_adp``'s skew rose to 95.5 ps. The 160 um spans at
the minimum width's resistance also gave the repeater's input 117.7 ps of
slew at SS. Build B estimates the trunk as it is extracted.

Build B estimates its trunk as the extraction reads it, so its tree stage
sees little of the gain: 331.4 ps against release 1.2's 333.5, the latest
sinks being the cluster's column taps, whose registers arrive at 326.7 to
331.0 ps on average as in release 1.2. Its gain lies in the routing, where release 1.2's trunk went to M4
(global route 356.8 against 389.7 ps, with every trunk net on M6). Whether
its final top meets 335 ps is not known.

Build A's tree stage spread of 67.2 ps is the engine's east tap (the five
``u_engine/u_store/turn`` registers) at 203.5 ps against the gated
registers' mean of 240.3. The tree stage delays that tap once, before its
rounds, and in this run it came out 28 ps earlier by the end of the stage.
The balance stage gave it three more buffers, and at global route the
spread was 50.4 ps.

Slew limits on build A's routed top
-----------------------------------

On build A's routed top the tree slews are above release 1.2's limits at SS
on ``clk_a`` (82.9 against 82.6 ps), ``clk_b`` (84.6 against 83.6, and 66.9
against 63.6 at TT), ``clk_adp`` (117.7 against 90.8) and ``hclk`` (117.1
against 103.7, at ``clkbuf_0_hclk_root/A``). The ``hclk`` root net is
routed as in release 1.2 (79.6 um, mostly M5), but it extracted at 10.97 fF
against 9.41, which points at coupling to a new wire beside it near the
east edge; that was not traced further. Release 1.2's own routed top reads
83.8 ps on ``clk_b`` at SS against its final 83.6, so a limit set at the
final top's figure leaves no room for the difference between the routed
and the final top.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - tree stage, four threads, build A
     - 46.5 min (2,790.8 s; release 1.2's at eight threads: 51.4 min)
   * - ``shift_clock``, ``balance``, ``global_route``, build A
     - 3.7, 2.7 and 3.9 min
   * - detailed route, build A
     - 71.6 min
   * - tree stage to global route, build B
     - 69.8 min (tree stage 56.8 min; ``shift_clock``, ``balance`` and
       ``global_route`` 5.0, 3.2 and 4.9 min)
   * - clock report, six sessions
     - 4.3 to 5.4 min
   * - ``make clock-report-fails``
     - 17.3 min, three bad inputs, each failing for its planted reason
   * - ``make clock-report-doc`` on release 1.2's final top
     - about 5 min

The machine was shared with other long runs throughout.

Not run or not holding
----------------------

- Neither build reached the final top: build A's flow was stopped in its
  ECO stage so that build B could take the build folder, and build B was
  not routed. The
  insertion against 335 ps, the skew, the tree slews and the clock pins on
  the final top are therefore open, and build B's routed figures are not
  known.
- Build A misses ``clk_adp``'s skew limit (95.5 against 80 ps) and the tree
  slew limits of all four trees on its routed top. Its insertion, 328.7 ps,
  meets 335.
- The clock pin fix held on build A's routed top (30.4 and 35.3 ps at TT
  against 58.0 and 54.5 in release 1.2's routed top).
- The wide rule's benefit is not seen by the kit's extraction rules, so it
  was dropped rather than checked on silicon-like parasitics.
