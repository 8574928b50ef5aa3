Top, the SRAM cluster at placement, the tree and global route
=============================================================

Stage runs of 25 December outside ``make``, in scratch folders, with the
stage scripts of the commits named below, the lane views of lane-signoff-3
and the top netlist of that synthesis. Each stage ran at 8 threads from
the tree on, as in ``make``. Figures at the tree stage
are on placement estimates and at global route on the router's, so every
one is an estimate. They decided the floorplan and clock changes of
4b97811, 40d5d14 and the commit of this record.

First cut: all eight SRAMs turned east
--------------------------------------

The first try (4b97811) stood the eight SRAMs side by side from the west
edge of lane b0's slot (x = 329.3 to 424.1 um), all ``MY``, with the read
bus in the engine's region east of them. The engine's region shrank to
10,622 um2 and its minimum density at global placement rose to 59% (37% in
the first cut). At the tree stage ``clk_adp`` came to 325.8 ps of insertion
at SS and 219.3 ps at FF with a spread of 70.3 ps over its 6,146 pins,
against 553.1 ps at the same stage of top-signoff-5.

Three faults showed:

- Global route overflowed on 549 gcells (4,424 edges, 2,345 of them on M4
  and 1,317 on M6), every one at x = 400 to 440 um, where the 512 read data
  wires crossed the SRAMs on M6 to the read bus east of the cluster
  (``ram_rdata`` in 3,263 of the congestion report's sources).
- Setup at the tree stage was +7.1 ps on a loop from lane b3's link through
  the LPI control and back, because the placer had put the LPI control's
  port B half under lane a0 (x = 64 to 233 um), 545 um from the link.
- The far write clocks came up to 118 ps after their port's registers with
  LVT buffers behind the lane's drive buffer (u_ram_a0 at 432.5 ps against a
  mean of 314.4 ps). Starting them at the gate's output in SLVT brought
  that to 65 ps.

The global route was stopped in its hold repair (1,443 endpoints).

.. image:: images/top_cluster_1_first.png
   :alt: placement density of the first cut, all eight SRAMs turned east

Timing-driven global placement on the new regions
-------------------------------------------------

``global_placement -timing_driven`` on the same floorplan ran through both
timing-driven passes without diverging (the first cut's GPL-0307), but then
stopped with ``ODB-0359 Attempt to change the origin of COVER instance``
with an empty instance name. The design has no COVER cell, so the fault is
the tool's, and global placement stays wirelength-driven.

Second cut: SRAM pairs facing read bus columns
----------------------------------------------

The second try (40d5d14 and d61ad52) put the SRAMs in four pairs whose pins
face a 12.96 um column between them, each column for its pair's read bus
stage, and started the cluster 40 um further west (x = 289.3 to 408.0 um).
Lane a3's link takes its slot west of the cluster, b0's the 9 rows above
it, and the LPI control a region of its own at the strip's centre. The
engine's region grew to 11,151 um2, and its minimum density at global
placement fell to 53%.

Legalisation then failed three times, each on cells that had no free row
outside the regions within reach:

- 53 repeaters that repair had put over lane b3 (target density 0.80), and
  48 at 0.72. Legalisation keeps cells out of regions they are not in, and
  the band under b3 is all link and engine region. Such cells now join the
  region whose box is nearest. With that, detailed placement moved no cell
  further than 47.4 um (mean 0.4 um), against 148.6 um in the first cut.
- The engine gate's enable register at the tree stage, because its chain
  of two wire buffers ran off the core's east edge. The chain now runs west
  there.
- One hold buffer at the tree stage, with each read bus stage a region of
  its own. With the read bus left free instead, global placement put its
  stages up to 180 um west of their columns, and the first global route
  overflowed on 832 gcells (2,918 edges), every one over SRAM a0 at
  x = 289 to 297 um, on the read data wires and a0's write wires.

At the tree stage the second cut gave +266.9 ps of setup at SS (+7.1 ps in
the first) and +8.2 ps of hold at FF. ``clk_adp`` came to 400.4 ps of
insertion at SS with a spread of 55.3 ps, because the read bus stages hung
on one tap's tree across the whole cluster (clkbuf stages of up to 146 ps
on placement estimates), 70 ps after the read clocks. A tap for each column
(the commit of this record) brought that to 375.0 ps and 30.4 ps, and
262.4 ps at FF.

Third cut: the read bus in its columns
--------------------------------------

.. image:: images/top_cluster_1_third.png
   :alt: placement density of the third cut, the SRAM pairs with the read bus in their columns

In the third try (0390c60 to db7960e) each read bus stage is a region only
for global placement, which spreads it over its pair's column, and the
regions go right after, so the columns' rows stay free for the SRAM inputs'
hold buffers and the tree's cells. The hold buffer that legalisation could
not place in the second cut stood beside the ``ahb_hwrite`` pin, outside the
core, where repair had put it. Such a cell now joins the nearest region as
well.

.. list-table::
   :header-rows: 1

   * - At the tree stage, SS unless named
     - top-signoff-5
     - first cut
     - second cut, tap per column
     - third cut
   * - ``clk_adp`` insertion (ps)
     - 553.1
     - 325.8
     - 375.0
     - 316.1
   * - ``clk_adp`` insertion at FF (ps)
     - 346.1
     - 219.3
     - 262.4
     - 218.6
   * - ``clk_adp`` spread over its pins (ps)
     - 72.7
     - 70.3
     - 30.4
     - 38.5
   * - ``clk_a`` and ``clk_b`` insertion (ps)
     - 314.0, 314.9
     - 341.0, 364.8
     - 341.3, 341.4
     - 341.0, 338.1
   * - lane clock pin spread, A and B (ps)
     - 0.6, 0.6
     - 0.5, 0.6
     - 2.0, 1.9
     - 1.9, 1.9
   * - setup, hold at SS (ps)
     - +154.4, +13.4
     - +7.1, +20.8
     - +266.9, +25.6
     - +257.5, +27.3
   * - hold at FF (ps)
     - +4.2
     - +8.2
     - +8.2
     - +8.5

The spreads here are over the top's register pins, the SRAM clock pins and
the lane clock pins, on placement estimates, so they leave out the lanes'
own trees; the clock report of a whole run counts those.

At global route
---------------

The third cut's first global route left no gcell over capacity (91 gcells
and 461 edges in top-signoff-5, 549 gcells in the first cut, 832 in the
second):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4              932266        142687           15.31%             0 /  0 /  0
   M6              906604         74353            8.20%             0 /  0 /  0
   Total          6195711        714124           11.53%             0 /  0 /  0

After the stage's repairs (53 slew buffers, 1,563 hold buffers on 1,551
endpoints, no RSZ-0064 stall) it reported, on the router's parasitics:

.. list-table::
   :header-rows: 1

   * - At global route
     - top-signoff-5
     - third cut
   * - setup at SS, FF (ps)
     - +93.5, +402.1
     - +213.7, +464.4
   * - hold at SS, FF (ps)
     - +16.9, -12.3
     - +24.0, +9.6
   * - ``clk_adp`` insertion at SS, FF (ps)
     - 686.1, 478.5
     - 368.5, 266.4
   * - ``clk_adp`` spread at SS (ps)
     - 176.9
     - 70.4
   * - ``clk_a`` insertion, spread at SS (ps)
     - 340.0, 86.7
     - 364.3, 85.2
   * - ``clk_b`` insertion, spread at SS (ps)
     - 393.5, 111.3
     - 434.6, 157.8
   * - ``hclk`` insertion, spread at SS (ps)
     - 200.7, 9.6
     - 298.9, 99.6
   * - lane clock pin spread, A and B (ps)
     - 16.8, 8.7
     - 2.8, 5.2
   * - gcells over capacity
     - 91
     - 0

So the cluster met its main aims at global route: no overflow and
``clk_adp`` about half its former insertion, but 18.5 ps over the 350 ps cap
on the router's estimates, which leave the trunk rule's wider spacing out
(extraction made the rule's nets about 20 to 30 ps faster in the earlier
runs). Two symbol-domain results got worse, and the whole run
(top-signoff-6) was started on this state without a fix for them:

- ``clk_b``'s latest register is the LPI control's ``flush_count_b`` at the
  strip's centre, 200 um from the port's root, on a side branch that the
  balance stage can delay but not speed up.
- ``hclk``'s tree root stood 60 um west of its mux, and one level reached
  the host region's corner through 113 ps of wire: an ``hclk`` register now
  sits away from the host region.

Not run at this stage: the sign-off's own clock report, extraction, and the
write paths at FF.

After the whole run was started
-------------------------------

Both symbol-domain faults were fixed in 32fdb3f and checked in a fourth
scratch run from floorplan to global route at 4 threads: the ``hclk`` reset
synchroniser joins the host region, and each port's LPI side branch gets a
trunk with a strong buffer every 100 um. They are not in top-signoff-6.

.. list-table::
   :header-rows: 1

   * - At global route, SS
     - third cut
     - with 32fdb3f
   * - ``hclk`` insertion, spread (ps)
     - 298.9, 99.6
     - 202.9, 5.4
   * - ``clk_b`` insertion, spread (ps)
     - 434.6, 157.8
     - 362.8, 82.4
   * - ``clk_a`` insertion, spread (ps)
     - 364.3, 85.2
     - 365.0, 84.7
   * - ``clk_adp`` insertion, spread (ps)
     - 368.5, 70.4
     - 371.1, 73.6
   * - setup, hold at SS; hold at FF (ps)
     - +213.7, +24.0; +9.6
     - +252.1, +30.3; +14.1
   * - gcells over capacity
     - 0
     - 0
