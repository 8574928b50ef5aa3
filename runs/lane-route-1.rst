Lane clock tree, routing and GDS, first pass
============================================

The placed lane (TAPS = 28, 70.74 um square) was taken from
``build/npd_lane/3_place.odb`` through the new stages, each on 8 threads:
``make -f Makefile -f flow/npd_lane/route.mk gds-lane image-lane-route``
(the Makefile includes the fragment, so ``make gds-lane image-lane-route`` does the same). The
clock tree, both repairs and every report load SS and FF together, in
functional mode. Timing after the final stage uses parasitics extracted by
OpenRCX with the kit's one set of rules, read once for each corner.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree (estimate)
     - Global route (estimate)
     - Final (extracted)
   * - setup WNS at SS
     - +67.5 ps
     - +49.9 ps
     - +61.3 ps
   * - setup TNS at SS
     - 0
     - 0
     - 0
   * - hold WNS at SS
     - +30.0 ps
     - +30.9 ps
     - +30.6 ps
   * - setup WNS at FF
     - +296.3 ps
     - +296.5 ps
     - +313.3 ps
   * - hold WNS at FF
     - +9.9 ps
     - +10.2 ps
     - +8.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock insertion at SS (min to max)
     - 133.9 to 169.2 ps, skew 35.3 ps
   * - clock insertion at FF (min to max)
     - 76.3 to 98.4 ps, skew 22.1 ps
   * - clock tree
     - 295 buffers (BUFx4 to BUFx12, LVT), four levels from ``clk`` to every flop
   * - repair buffers
     - 36 input and 96 output port buffers, 30 on ``scan_en``, 240 for hold (233 after the tree, 7 at global route)
   * - global route overflow
     - 0 on every layer, 20.1% of the M2 to M5 resource used (M2 34.9%, M3 35.0%, M4 3.1%, M5 2.3%)
   * - global route wire length
     - 93,934 um
   * - detailed route violations
     - 0 after 7 iterations (5,191 after the first)
   * - antenna check
     - 0 nets, 0 pins (the kit has no antenna rules)
   * - cells, fill and taps left out
     - 20,047 (19,349 at placement)
   * - cell area, utilisation
     - 2,794.4 um2, 60% of the core with taps
   * - max slew, capacitance and fanout at SS
     - no violation, worst slew 238.8 ps against 320 ps
   * - GDS
     - every LEF cell found in the kit's GDS, no orphan cell

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Run time
     - Peak memory
   * - clock tree and repair
     - ``cts.tcl``
     - 57 s
     - 1.1 GB
   * - global route and repair
     - ``global_route.tcl``
     - 29 s
     - 1.1 GB
   * - detailed route and antenna check
     - ``route.tcl``
     - 7 min 49 s
     - 7.2 GB
   * - fill, final views, extraction
     - ``final.tcl``
     - 47 s
     - 1.4 GB
   * - GDS stream-out
     - klayout with ``def2stream.py``
     - 6 s
     - 0.5 GB

The tree was estimated with M5's resistance and routed on M4 and M5. Its
insertion stays well under the lane's 300 ps share of the ``clk_a`` budget,
and the skew is about a third of the 100 ps allowed in a symbol domain. The
worst setup path at SS is the reset fan-out from the ``rst`` port into the
coefficient tables, not the tap-one loop:

.. code-block:: text

   Startpoint: rst (input port clocked by clk)
   Endpoint: u_coef_shadow/shadow_table[62]$_SDFFE_PP0P_
                         400.0  566.3 ^ input external delay
                               1269.7   data arrival time
                               1331.1   data required time
                                 61.3   slack (MET)

Scan enable and port buffers
----------------------------

The first pass of these stages (before the table above) routed clean but left
``scan_en`` unbuffered. Its port drove all 1,985 scan enables directly, and the
final report read a 40 ns slew at every SE pin against the 320 ps limit. The
functional SDC holds ``scan_en`` at 0 by case analysis, so no functional path
shows it. The placement stage runs no ``buffer_ports``, and its
``repair_design`` left the port's net alone. No other port had a buffer either.

The clock tree stage now buffers every port first (BUFx2), puts a BUFx4 at the
``scan_en`` pin by ``insert_buffer``, and lifts the case analysis for one
``repair_design``, which built a 30-buffer tree to the enables. With the port
buffers in, the reset fan-out came out 13 ps short at global route (TNS
-571.7 ps over 64 endpoints), so the global route stage repairs setup and hold
once more on routed parasitics and reroutes only the changed nets. One Vt swap
and seven hold buffers closed it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - With port buffers and routed repair
   * - setup WNS at SS, final
     - +58.7 ps
     - +61.3 ps
   * - hold WNS at FF, final
     - +5.8 ps
     - +8.3 ps
   * - worst slew at an SE pin
     - 40,156 ps
     - 237 ps
   * - slew violations
     - 1,986
     - 0
   * - cells
     - 19,961
     - 20,047
   * - detailed route violations
     - 0
     - 0 after 7 iterations (5,191 after the first)

Workarounds
-----------

The tree builder stopped with CTS-0118 (no layout found for its balancing
load, INVx4 RVT) whenever both corners were loaded, also when restricted to the
LVT library. The tree is therefore built with ``-dont_use_dummy_load``, which
leaves balancing to the buffer levels alone. Fill is FILLER and FILLERxp5 in
all three flavours, because each flavour's rows need their own (DPL-0050).
Decap cells are not placed at all, since those added after routing can break
spacing to the wires. Reading the FF libraries warns (STA-1111) that a few
arcs of the RVT XOR, XNOR and HAxp5 cells in the FF view have no twin in the SS
view. What that does to those cells' timing at FF has not been looked into.

Sign-off on the routed lane
---------------------------

``signoff run signoff/npd_lane.toml --only`` was run on the final database for
the timing group and for routing, placement, grid, antenna and macros. Every
item of those checks passed. Each check still ends in FAIL, but only because
its pending row (no routed lane yet) now covers nothing and must be removed.
The tool's figures, in both modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow
   * - setup slack, func, SS
     - +65.3 ps
     - +61.3 ps
   * - hold slack, func, FF
     - +8.6 ps
     - +8.3 ps
   * - setup slack, shift, SS
     - +5,455 ps
     - not timed
   * - mean clock arrival at SS
     - 150.8 ps
     - 133.9 to 169.2 ps
   * - clock skew, port skew
     - 12.3 ps, 6.3 ps
     - 35.3 ps (full spread at SS)
   * - clock slew at TT
     - 13.3 ps
     - not reported
   * - routed wire length
     - 64,591 um
     - 93,934 um (global route)

The ``drc`` and ``lvs`` checks were run the same way and passed every item
under the same stale rows. The DRC deck ran on 36 of the die's 64 windows, and
13,384 markers fell in the 10 rules that stock blocks break too, which the tool
does not judge. The kit has no LVS deck, so the GDS's metal and vias were traced
to the cells' pins without device extraction.

Stage gates
-----------

The detailed route stage stops when the router leaves any violation, and the
GDS rule stops on an error from the merge or on a warning that a LEF or via was
not found. Each was seen to fail once on a bad input. Detailed routing cut to
one iteration left 491 violations and the stage stopped. Streaming with
only the LVT cell layouts gave 50 errors for the missing RVT and SLVT cells,
and a layer setup pointing at missing LEFs gave 189,156 via warnings with a
zero exit code from KLayout. The grep caught both.

Not checked
-----------

Hold at FF is positive but under the 10 ps margin that the repair aims for
(8.3 ps in the flow, 8.6 ps at sign-off), so the room left for a lane inside
the top is about 2 ps smaller than intended. The shift mode was not repaired in
the flow, and the DRC deck saw only a sample of the die's windows. Power, IR drop and the
gate-level checks were not run. The views for the top still come from the
placed lane.

The picture below is drawn by ``flow/npd_lane/route_image.tcl``
(``image-lane-route``) and copied from the build folder. It shows M2 to M5
without fill.

.. image:: images/lane_route_1.png
   :width: 600
