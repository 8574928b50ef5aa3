Top, release 1.2: first whole run on the new lane (to global route)
===================================================================

``make gds-top image-top-route`` at 844be4c (the flow and RTL of f749ee2
with the region fix below), in ``build/`` of the main checkout, at four
threads up to placement and eight from the tree on. The lane's stages were
not run here: its build folder of run :doc:`lane-r12-3` was copied into
``build/npd_lane``, and make found every lane stage up to date, because the
lane's RTL, scripts and constraints are the same files. The lane's sign-off
then ran again in this build (SIGNOFF PASS, 28 passed). This record was
written while the run was in detailed routing: no figure after global route
is in it, and no sign-off of the top was run.

Synthesis of the gated RTL gives 42,072 cells and 7,691 um2 for the top's
own logic, against 33,234 cells and 6,660 um2 for release 1.1 (run
release-rebuild-1). The still store's load and head multiplexers are most of
the difference (design review P5).

.. image:: images/top_r12_signoff_1.png
   :alt: the top at global route: lanes, SRAM cluster and regions, the SRAM port gates and the store and correlation gates highlighted

The picture is drawn by ``runs/images/top_r12_area.tcl`` from this run's
``5_1_grt.odb``, with the SRAM gates in the first colour and the store's row
gates and the correlation gate in the second.

Placement failed first
----------------------

.. code-block:: text

   [INFO RSZ-0038] Inserted 1830 buffers in 643 nets.
   detailed placement: 1317 new cells joined the region they stand in
   [ERROR DPL-0017] cannot place instance wire598.

With the new lane's views the repair put 204 more buffers than with release
1.1's (run :doc:`top-r12-gates-4`). One of them, ``wire598``, stood at
(409.969, 39.879) um in lane b1's halo, where there are no rows, and was
given to the nearest region, ``link_b1``, whose box is 410.024 to 479.556 by
33.910 to 39.310 um. The region is 9% full. A scratch session showed the
legaliser leaving the cell unplaced at the stage's displacement and at ten
times it. The fix in 844be4c moves such a cell inside its region's box before
legalisation, and placement then passed.

Tree stage and global route
---------------------------

.. list-table:: Stage summaries (placement and global-route estimates)
   :header-rows: 1

   * - Figure, SS unless named
     - Tree stage
     - Global route
     - Limit
   * - ``clk_adp`` insertion and spread
     - 333.5, 43.3 ps
     - **387.2**, 72.6 ps
     - 350, 80 ps
   * - ``clk_adp`` spread at FF
     - 50.8 ps
     - **82.1** ps
     - 80 ps
   * - ``hclk`` insertion and spread
     - 197.3, 5.0 ps
     - 208.2, 9.7 ps
     - 350, 80 ps
   * - ``clk_a``, ``clk_b`` insertion
     - 341.7, 340.7 ps
     - 367.4, 354.3 ps
     - 600 ps
   * - ``clk_a``, ``clk_b`` spread
     - 76.5, 75.9 ps
     - 84.4, 82.0 ps
     - 100 ps
   * - a port's lane clock pins, A and B
     - 1.5, 2.3 ps
     - 2.4, 10.9 ps
     - 30 ps
   * - worst of the 34 gate enables, setup at SS and FF
     - +515.3, +839.5 ps
     - +501.4, +835.4 ps
     - 0
   * - worst of the 34 gate enables, hold at SS and FF
     - +235.5, +109.8 ps
     - +232.0, +112.0 ps
     - 0
   * - setup at SS, hold at SS and FF
     - +146.0, +26.3, +8.6 ps
     - +120.3, +36.8, +14.9 ps
     - 0
   * - global route overflow
     -
     - 0
     - 0

The tree stage took 37 minutes and global route 6. ``clk_adp`` meets its
caps at the tree stage, as the plan asks. At global route it reads 387.2 ps,
5 ps more than :doc:`top-r12-gates-3` with the same tree script and release
1.1's lane views. Release 1.0's top fell from 371.1 ps at global route to
338.8 ps once routed and extracted, so this run may end near the cap. The
register gates' own feed buffers of :doc:`top-r12-gates-4` (373.5 ps at
global route) are not in this run, so that main's scripts rebuild it.

Not run or not finished
-----------------------

Detailed routing, the ECO and power recovery stages, fill and GDS had not
finished when this was written, so there is no routed clock report, no
sign-off of the top, no top power figure and no own check on the final top.
