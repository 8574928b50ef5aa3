First placed top
================

``make place-top report-top`` on the top's synthesis at TAPS = 28 and the
views of the placed lane, 4 threads, slow corner, functional mode, ideal clocks
and placement parasitics. The lane is an abstract, so every top figure that
crosses it is an estimate, and the SRAM has only a typical view.

Floorplan
---------

The lane abstract is 70.74 um square, not the 64.8 um first cut, so the strip
grew with it. With 10.8 um channels the lane row is 641.5 um, the band 40.2 um,
and the 6:1 aspect gives a die of 678.8 x 113.1 um. That leaves an east column
of 35.1 um against the plan's 46. Each SRAM is upright (``MY``, pins facing the
lane's clock pin) at the west of its lane's slot, flush with the south core
edge. Channels hold no rows at all. Power is on M8 and M9 with M6 and M7 straps
down to the lanes' M5 pins, and ``check_power_grid`` passes on both nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Endpoints
   * - ``clk_a``
     - +352.3
     - 0
     - 749
   * - ``clk_b``
     - +302.7
     - 0
     - 749
   * - ``clk_adp``
     - +927.9
     - 0
     - 12,312
   * - ``hclk``
     - +1,685.0
     - 0
     - 494

.. list-table::
   :header-rows: 1

   * - Area
     - Rows (um2)
     - Cells (um2)
     - Use
   * - engine region (band under b2 and b3 and the east column)
     - 7,640
     - 4,432
     - 58.0%
   * - band, all of it
     - 20,953
     - 3,750
     - 17.9%
   * - east column
     - 3,745
     - 1,307
     - 34.9%
   * - host region (AHB slave and registers)
     - 357
     - 169
     - 47.3%
   * - link regions
     - 316 each
     - 19 to 30
     - 6 to 10%

The engine region holds its 4,432 um2 at 58%, which answers design review R11:
the stores fit once the engine has the band under lanes b2 and b3.

Synthesis gives 33,240 cells (6,648 um2, 29% in sequential cells) including the
16 macros, against the 17,000 planned for the top's own logic. The engine is
most of it: correlation about 14,100 cells, coefficient store 7,600 and update
6,200. The 16 correlation multipliers with 26-bit accumulators and the 3,584
store flops that TAPS = 28 needs are the cause. The count stays under the
34,000 in the locked limits, and we record the overrun here rather than cut
function. The 20 scan chains hold 5,985 scan flops, with the reset
synchronisers' first two stages left out and no lockup latch needed.

Global placement is wirelength-driven only, because the timing- and
routability-driven modes diverged (GPL-0307) with the eight small link regions.
Legalisation moved cells up to 113 um, and wirelength grew 27% there. The
unconstrained-endpoint gate first failed on 32 endpoints, all reset
synchroniser first stages and ``scan_in`` paths whose only timing is their
``set_max_delay`` bound. The gate now fails only on an endpoint that has no
timed path at all, and finds none.

The same figures came out of ``make place-top report-top`` in a fresh clone
with an empty build folder (6 min 44 s, lane stages included), so the placed
top rebuilds exactly at 4 threads.

Not checked: clock trees, hold, routing, IR drop and power. The M6 to M7 via
cut pitch has not been through DRC.

.. image:: images/top_place_1.png
   :width: 700
