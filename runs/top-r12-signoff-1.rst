Top, release 1.2: first whole run on the new lane (to detailed route)
=====================================================================

``make gds-top image-top-route`` at 844be4c (the flow and RTL of f749ee2
with the region fix below), in ``build/`` of the main checkout, at four
threads up to placement and eight from the tree on. The lane's stages were
not run here: its build folder of run :doc:`lane-r12-3` was copied into
``build/npd_lane``, and make found every lane stage up to date, because the
lane's RTL, scripts and constraints are the same files. The lane's sign-off
then ran again in this build (SIGNOFF PASS, 28 passed). This record was
written while the run was in its ECO stages, after detailed routing: no
figure of the ECO, power recovery or final stages is in it, and no sign-off
of the top was run.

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

Detailed route
--------------

Detailed routing took 47 minutes and ended with 0 violations and no antenna
violation. The ECO stage's extraction of the routed database read setup
+92.1 ps and hold +28.3 ps at SS and +7.6 ps at FF in ``func``, before any
repair. We ran the clock report on that database (its netlist written by
``write_verilog`` from ``5_route.odb``, and the ECO's extraction
``reports/5_4_eco_routed.spef``) with the final lane, outside ``make
signoff``:

.. code-block:: text

   clk_adp insertion (ps)      344.2    247.0   (func SS, func FF)   <= 350
   clk_adp skew (ps)            56.7     59.4                        <= 80
   clk_a insertion (ps)        454.0    264.9                        <= 600
   clk_a skew (ps)             149.5 *   93.4                        <= 100
   clk_b skew (ps)             153.8 *   93.8                        <= 100
   clk_a, clk_b spread of 4 lane pins (ps)   8.3, 9.4                <= 30
   worst setup slack of the 74 gate enables (ps)   347.6   741.1     >= 0
   worst hold slack of the 74 gate enables (ps)    128.4    54.1     >= 0
   FAIL: clk_a skew (ps), func SS: 149.5, above the limit of 100
   FAIL: clk_b skew (ps), func SS: 153.8, above the limit of 100

``clk_adp`` meets its caps once routed (344.2 ps), 5.8 ps under 350, with
the SRAM read gates in place of the pin buffers. The symbol clocks do not:
their skew counts every register of the domain flat, the lanes' included,
and the lane of release 1.2 spreads its own flops over 178.7 to 234.1 ps
(55 ps, against 36 ps in release 1.1) with its local gates, while the top's
tree still balances its own registers to the lane clock pins as before. The
fix belongs in both levels: a lane tree whose gated and free flops arrive
together, and the top's balance target taken from the lane's new views. The
74 gate enables (9 regional, 25 local at the top and 5 in each of the eight
lanes) all meet setup and hold at SS and FF in both modes.

A scratch copy of this run's placed top, with the tree script of aabbe07
(each register gate fed by a buffer of its own), went through the tree stage
and global route at four threads beside it: ``clk_adp`` read 325.8 ps at the
tree stage and 377.1 ps at global route (73.3 and 85.7 ps of spread at SS
and FF), 10 ps less insertion than this run at global route. It was not
routed.

Not run or not finished
-----------------------

The ECO and power recovery stages, fill and GDS had not finished when this
was written, so there is no sign-off of the top, no top power figure and no
own check on the final top. The clock report above is on the routed database
before the ECO, read outside ``make signoff``.
