Top, release 1.2's clock gates: first tree and global route
===========================================================

Stage runs in ``build/npd_top`` at 509c04e from the floorplan to global
route, at four threads, with the lane of release 1.1 copied in. The RTL is
that of 2ccdb40, which adds 25 gates behind the nine regional ones: a write
and a read gate in front of each SRAM's clock pins, one gate for each of
the coefficient store's eight rows (448 flops each) and one for correlation
buffer one (464 flops). Synthesis gave 42,072 cells (33,234 before the
gates). The pins are release 1.1's (``make pin-positions`` passed on the
floorplan), and the floorplan's macros and regions equal release 1.0's.

The tree stage found the gates by their masters, put each SRAM gate
(``ICGx8DC_ASAP7_75t_SL``) beside its pin in place of the pin's buffer, and
put each register gate at the centroid of its flops on the nearest engine
trunk net, with a tree of its own below it. This decided the change of
3cae75a.

Cause
-----

Every limit but ``clk_adp``'s skew was met at the tree stage, but the
store's rows came far too early. Six of the eight row gates stand in the
engine's east end and hang on the trunk's drive net, and a tree of 448
flops is two levels shallower than the east tap of 3,152 flops that took
the rows in release 1.0, which the stage delayed to within 40 ps of the
latest tap. Balanced only to the mean, the rows set that mean themselves
(232.0 ps at SS in the first round), and the read bus columns at the
trunk's far end stayed about 100 ps after them. ``make clock-stages`` at the
tree stage:

.. code-block:: text

   clk_adp, 4_cts, placement parasitics, SS
   latest   u_engine/u_store/turn[0] (engine tap, 10 delay buffers)     329.5 ps
   earliest u_engine/u_store/g_row[7].words[59]                         231.8 ps
   row gates at their clock pin                                        161.1 to 203.6 ps
   read gates at their clock pin                                       278.4 to 284.8 ps

At global route the columns came to 382.2 ps and row 7's flops to
249.3 ps, 132.9 ps apart.

Fix
---

The register gates are delayed first, once, with the engine's tap, to
within 40 ps of the latest tap's mean, and then balanced in both rounds
with every other branch (3cae75a).

.. image:: images/top_r12_gates_1.png
   :alt: the SRAM band and the engine's band at the tree stage with the gates in green: sixteen SRAM gates at the SRAM pins in the cluster's columns, six row gates in the east end and the east column, two rows and the correlation gate further west, and the trunk's buffers

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - Tree stage
     - Global route
     - Limit
   * - ``clk_adp`` insertion and spread
     - 329.5, **97.7** ps
     - **382.2**, **132.9** ps
     - 350, 80 ps
   * - ``clk_adp`` at FF
     - 225.2, 79.3 ps
     - 275.4, **114.7** ps
     -
   * - ``hclk`` insertion and spread
     - 196.4, 4.3 ps
     - 204.3, 5.8 ps
     - 350, 80 ps
   * - ``clk_a`` and ``clk_b`` insertion
     - 341.8, 340.2 ps
     - 368.7, 353.4 ps
     - 600 ps
   * - ``clk_a`` and ``clk_b`` spread
     - 79.5, 76.7 ps
     - 88.2, 80.4 ps
     - 100 ps
   * - a port's four lane clock pins (A, B)
     - 3.2, 2.2 ps
     - 4.0, 3.4 ps
     - 30 ps
   * - worst gate enable setup, SS and FF (of 34)
     - +613.1, +863.4 ps
     - +617.2, +875.0 ps
     - 0
   * - worst gate enable hold, SS and FF (of 34)
     - +157.0, +78.4 ps
     - +174.6, +71.3 ps
     - 0
   * - setup, hold at SS and FF
     - +142.4, +24.8, +8.5 ps
     - +140.1, +32.2, +14.8 ps
     - 0

Figures are the stage summaries' (``reports/4_cts_summary.txt`` and
``5_1_grt_summary.txt``): insertion is the latest register clock pin and
spread the latest minus the earliest, both on the stage's parasitic
estimates, so all are estimates.

Not checked
-----------

The first global route overflowed in 36 gcells near the cluster's west
end, as in top-r12-base-1. The tree builder reported only 30 sinks of row
7's 448 (CTS-0011), which was found in the next run. The clock report was
not run on this build.
