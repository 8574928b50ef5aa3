Top, router rounds and the host corner
======================================

Scratch runs of 24 December: the detailed router given more rounds on the
global route of :doc:`top-signoff-2` (9b9defc), and the layout of 20d8b45
with the new tree stage (1ca10f2 before its floorplan change) taken to global
route and the new shift hold stage. Both ran outside ``make`` with eight
threads, from the databases of those runs.

Router rounds
-------------

The route stage of :doc:`top-signoff-2` stopped after two rounds with 3,818
violations. Run again from the same global route with rounds 0 to 12, the
router converged slowly but steadily, at about 6 minutes a round after the
first two (16 minutes each). The whole run took 121 minutes.

.. code-block:: text

   round   0      1     2     3     4     5     6     7     8     9    10    11   12
   left  14893  3818  3102  1739  1579  1529  1348  1344  1299  1276  1212  1074  974

Of the 974 left, 953 lie in the host region's corner, within x 654 to 661 um
and y 101 to 108 um, mostly end-of-line keep-out and shorts on M2 to M4
between the register file's own nets (``cfg_data``, ``reg_wdata``,
``reg_addr``). The other 21 are spread over the band, three at most in any
25 x 10 um bin. In the picture of that layout the host's cells stand packed
into the west half of their box (x 644 to 661 um), which is where the affine
map of :doc:`top-place-2` put them, and the east half is nearly empty. The
stage now runs ten rounds, and the host's cells are spread evenly over their
box.

Host region of 20d8b45
----------------------

20d8b45 gave the host region 50 rows from the lane row's end. With the tree
stage of this session, global route then overflowed on 1,048 edges in 616
gcells (488 edges in 117 gcells at 559d0a1), all in the engine's band under
b0 and b1 and over the SRAMs' edges, where only M6 crosses an SRAM. Setup at
SS fell to -148.2 ps on a loop from ``u_link_b3/idle`` through the LPI
control, which the placer had put under port A's lanes, back to
``u_link_b3/gate_open`` (about 800 ps of wire and repeaters). Neither comes
from the host's cells, but the larger box changed the whole global
placement. The host region is back at twice its cells' area (40 rows), and
its cells keep the even spread. With that, the host's fullest 10 x 5 um bin
after detailed placement is below 61% and the engine's is 68.8%.

Routability-driven global placement was tried on the same layout. The
placer's own estimate saw 0.82 of capacity in its most congested 0.5% of
tiles and inflated no cell, so it was taken out again.

Tree stage and shift hold
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - 559d0a1
     - this session, layout of 20d8b45
   * - clk_adp insertion and spread, tree stage
     - 522.2 ps, 43.5 ps
     - 565.6 ps, 56.8 ps
   * - clk_adp insertion and spread, global route
     - 759.1 ps, 264.2 ps
     - 740.6 ps, 216.4 ps
   * - clk_b spread, global route
     - 201.2 ps
     - 193.0 ps
   * - func hold at FF after the global-route repair
     - -70.4 ps
     - -74.0 ps (``u_lpi/u_release_sync_b/meta`` SI)
   * - shift hold at SS and FF, global route
     - not repaired
     - -19.9 and -85.8 ps, then +32.1 and +6.8 ps with 441 buffers

The ungated clk_adp sinks now hang on a trunk of their own with taps at the
two western stops (4 and 14 sinks), which at the tree stage arrive at 479.8
and 484.8 ps against the gated registers' 488.7 ps. At global route the
engine's own tree still spreads by over 200 ps, so the trees drift apart
between the placement estimates that balance them and the router's. The
engine gate's test enable now hangs on the ``test_mode`` port buffer's own
net (7 loads within 35 um), where it had been left on a 420 um branch.

A hold margin of 30 ps at global route took 9,298 endpoints into the repair,
against 1,341 at 15 ps, so the margin stays at 15 ps.

Not done: the trees are not balanced again on the router's parasitics, and
hold is not repaired on the routed database.

.. figure:: images/top_host_corner_2.png

   The host corner of :doc:`top-signoff-2` after its two router rounds
   (x 638 to 678.8 um, y 96 to 113.1 um). The register file's cells fill the
   west half of the box. Drawn by ``runs/images/top_host_corner.tcl``.
