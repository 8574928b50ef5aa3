Top, release 1.2's clock gates: the tree stage and global route
===============================================================

Stage runs in ``build/npd_top`` at aabbe07 from the tree stage to global
route, at four threads, on the placement of top-r12-gates-1, with each
register gate fed by a buffer of its own beside its trunk net's driver.
This is the last run before detailed routing, and its databases
(``4_cts.odb`` to ``5_1_grt.odb``) are kept. The figures are set against
release 1.0's databases at the same stages, built at eight threads, which
went on to meet every clock limit once routed and extracted.

Results
-------

The feed buffers took the register gates' load off the trunk, and the
latest ``clk_adp`` tap at the tree stage came at 328.9 ps, against 358.5 ps
in top-r12-gates-3. At the tree stage ``clk_adp`` has 323.1 ps of
insertion and 42.4 ps of spread on placement estimates, and every limit is
met there (stage summary).

At global route the clock report (``make clock-report-stage``, the top's
netlist and SPEF written with the router's estimates, the lane routed) was
run on this run's database and on release 1.0's. Both miss the same two
limits by about the same margins:

.. code-block:: text

   clock report, global-route estimates    this run           release 1.0
   clk_adp insertion, SS / FF              371.5 * / 267.7    369.1 * / 265.6
   clk_adp skew, SS / FF                   73.1 / 84.5 *      73.5 / 85.8 *
   clk_a, clk_b skew, SS                   86.2, 99.4         87.9, 86.9
   lane pin spread A, B, SS                3.8, 9.7           3.9, 3.7
   worst enable setup, SS (34 / 9 gates)   +591.1             +844.6
   worst enable hold, FF (34 / 9 gates)    +81.5              +117.9

Release 1.0's ``clk_adp`` came to 338.8 ps of insertion and 70.7 ps of skew
on its routed, extracted top, so this run stands where release 1.0 stood
before routing, 2.4 ps later in insertion and 1.3 ps tighter in skew at FF.
The latest ``clk_adp`` sink is a read bus register in the cluster's west
column (``u_read_bus/stage_data[50]``), behind four trunk hops of 55.8 to
62.5 ps on the router's estimates. The first two are still 7.8 and 4.1 ps
slower than release 1.0's, with the feed buffers on them, and the SRAM read
pins, behind their gates, are no longer the latest. ``clk_b``'s earliest sink is the LPI
control's ``wake_line_b[0]`` on the port's side branch, which the balance
stage took one delay buffer off, and its skew stands 0.6 ps under the limit
on these estimates.

Every gate enable meets setup and hold at SS and FF in func, and has
positive slack in shift, where it is reported and not judged. The
tightest are the write gate of ``u_ram_a0`` in setup (+591.1 ps at SS) and
the read gate of ``u_ram_b3`` in hold (+81.5 ps at FF), and the nine
regional gates have +846.8 and +115.8 ps, near release 1.1's routed
+843.6 and +116.3 ps. The top's
pins, the supply pins among them, equal release 1.1's on this run's global
route database (``make pin-positions``, 337 pins).

.. image:: images/top_r12_gates_4.png
   :alt: the engine's east end at the tree stage, the nine register gates and, beside the drive buffer and stop 2's buffer, their feed buffers

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - top-r12-gates-3, tree / global route
     - This run, tree / global route
     - Limit
   * - ``clk_adp`` insertion (stage summary)
     - 329.3 / **382.1** ps
     - 323.1 / **373.5** ps
     - 350 ps
   * - ``clk_adp`` spread (stage summary), SS and FF
     - 37.3, 44.6 / 60.1, 77.7 ps
     - 42.4, 49.2 / 73.0, **84.2** ps
     - 80 ps
   * - ``clk_adp`` insertion and skew (clock report)
     - not run / **380.0**, 60.6 ps
     - not run / **371.5**, 73.1 ps
     - 350, 80 ps
   * - ``hclk`` insertion, spread
     - 196.4, 4.3 / 204.5, 6.0 ps
     - 196.4, 4.3 / 204.4, 6.0 ps
     - 350, 80 ps
   * - ``clk_a``, ``clk_b`` insertion (clock report)
     - not run / 432.7, 434.3 ps
     - not run / 432.7, 433.5 ps
     - 600 ps
   * - worst gate enable setup, SS and FF
     - +613.1, +863.4 / +617.3, +875.1 ps
     - +613.1, +863.4 / +595.7, +852.3 ps
     - 0
   * - worst gate enable hold, SS and FF
     - +185.7, +95.7 / +186.6, +76.7 ps
     - +177.5, +90.7 / +168.5, +82.9 ps
     - 0
   * - setup, hold at SS and FF
     - +142.4, +24.8, +9.1 / +147.8, +32.0, +14.6 ps
     - +142.4, +24.8, +8.8 / +96.5, +28.9, +14.8 ps
     - 0

The stage summaries' insertion and spread count the lane macros' clock
pins, and the clock report the flops inside the lanes, so the two differ
for the symbol clocks. Every figure rests on parasitic estimates, and the
SRAM's on its typical view.

Not checked
-----------

No detailed route, extraction or sign-off was run, so whether ``clk_adp``
falls under 350 ps and 80 ps once routed, as release 1.0's did, is not
known. The clock report can't judge the tree stage, because placement
estimates leave the clock nets out of the SPEF, so the stage summary stands
there. The worst setup path at global route (+96.5 ps) runs from
``u_link_b3/idle`` to its ``gate_open`` in ``clk_b``, 51 ps less than in
top-r12-gates-3 on the same placement; it was not followed. The first
global route overflowed in the same 36 gcells near the cluster's west end.
The tree stage took 40 minutes, about 30 of them for the parasitic
estimates between delay buffers.
