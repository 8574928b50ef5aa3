Top, placement density under the links
=======================================

Stage runs in ``build/npd_top`` at 00104b7 and 9b9defc, from global placement
to global route, to find why the first whole run's detailed route did not
converge (:doc:`top-signoff-1`).

Cause
-----

The router's 17,711 violations of that run sat in two places: 7,264 in the
host region's corner (x 650 to 678 um, y 100 to 113 um) and most of the rest
in a strip across the engine's band at y 25 to 30 um, under the links of b0 to
b3. We counted standard-cell area in 10 x 5 um bins of the placed database,
and both places were full:

.. code-block:: text

   bin (x, y um)   fill    cells      (3_place of the first whole run)
   590,25          99.8%   398
   550,25          98.7%   310
   460,25          98.1%   274
   650,105         89.4%   413

The global placer takes a region as its bounding box. The engine's box runs
from the band's floor to the host region, so the placer spread about 3,000
engine cells over the link strip (y 33.9 to 41.3 um), where the engine may
not stand. Legalisation then pushed them down into the rows under the strip.
The link and host cells, which sit global placement out, were pulled to the
nearest point of their boxes, so the host's cells stacked along its edge. The
global router did not see either, because its layer adjustment was 0.05.

Fix
---

- A placement blockage covers the part of the engine's bounding box above its
  band during global placement.
- Link and host cells are mapped into their boxes by an affine map of the
  placer's positions, so they keep their spread.
- The engine's target density is its fill plus 20 points, at least 0.55 (0.56
  here, from 0.60).
- Global route uses the kit's adjustment of 0.25, keeps the engine trunk's
  wide rule, and repairs FF hold with a 15 ps margin.

A larger host region (50 rows) and a rule that joined new buffers to the
nearest region were tried as well. With either, detailed placement failed on
a link cell (DPL-0017) or did not finish in 20 minutes, so both were taken
out again.

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - 00104b7
   * - engine, fullest 10 x 5 um bin after placement
     - 99.8%
     - 68.1%
   * - host, fullest bin after placement
     - 89.4%
     - 88.3%
   * - global route overflow, edges (adjustment)
     - 1 gcell (0.05)
     - 506 edges in 157 gcells (0.25)

Later fixes
-----------

The tree stage at 00104b7 put one clk_adp flop of the ungated branch
(``u_lpi/u_hclk_rst_sync/q``, at x 116 um) on a leaf buffer whose other sink,
the engine gate's enable register, stands at x 673 um. The flop's clock came
316 ps after its leaf buffer: 752.8 ps at SS after the tree, against 443 to
535 ps for the other 6,145 clk_adp pins. With clusters limited to 50 um
(9b9defc) the arrival stayed at 752.8 ps. In 559d0a1 the enable register
takes a buffer of its own beside the root, and the tree stage then gives
clk_adp 522.2 ps of insertion and 43.5 ps of spread at SS (94.7 ps at FF).

The whole run of 9b9defc (:doc:`top-signoff-2`) left 2,190 of its 3,818
router violations in the host's corner. In 20d8b45 the host region takes three
times its cells' area (50 rows), starts at the lane row's end, and its cells
are spread in even columns in the placer's order. Its fullest bin after
placement falls from 88.3% to below 68% (the engine's fullest is 72.6%).

That placement was taken on to global route in a scratch folder, together
with a trial buffer spacing of 60 um for the tree builder, which is not
committed. Global route then overflowed in 617 gcells (110 in
:doc:`top-signoff-2`), setup at SS fell to -99.1 ps, and clk_adp still
arrived up to 785.0 ps with 283.5 ps of spread. The ungated clk_adp tree's
first level is one unbuffered wire across the band, which read 131 ps on
placement estimates and 877 ps on global-route estimates in the build of
559d0a1, and the buffer spacing did not change that. So 20d8b45 is not yet
shown to route better, and the ungated tree needs its own trunk.
