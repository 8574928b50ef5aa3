Top, release 1.2's clock gates: the rows delayed first
======================================================

Stage runs in ``build/npd_top`` at 3cae75a from the tree stage to global
route, at four threads, on the placement of top-r12-gates-1. The register
gates were delayed first to within 40 ps of the latest ``clk_adp`` tap.
The run decided the two changes of the tree stage in the commit of this
record.

Cause
-----

``clk_adp``'s spread fell from 97.7 to 67.1 ps at the tree stage, but its
insertion rose from 329.5 to 363.7 ps. Two faults showed in the stage's
log and in ``make clock-stages``.

Row 7's net was buffered before it had a tree. The repair that builds the
test enable trees runs with the test inputs' case analysis lifted, and it
took row 7's gated net for a signal net: four BUFx16f (``max_cap1915`` to
``max_cap1918``) each took about 105 of its flops for capacitance. The tree
builder then saw 30 sinks on that net (CTS-0011) and built its tree to them
and to the four buffers, so the row's latest flop came last of all:

.. code-block:: text

   clk_adp, 4_cts, placement parasitics, SS
   u_engine/u_store/g_row[7].u_row_gate/u_icg    ICGx8DC   225.9 to 245.4 ps
   clkbuf_1_0__f_u_engine/u_store/g_row[7].row_clk         262.4 to 277.4 ps
   max_cap1918                                   BUFx16f   277.4 to 308.6 ps
   max_cap1915                                   BUFx16f   308.6 to 363.7 ps  (flop 16 um away)

The balance rounds measured their own changes on stale parasitics. A net
whose pins change keeps no estimate until the next
``estimate_parasitics``, which ran only at the end of each round. The
first round left ``clk_adp``'s registers at a mean of 290.2 ps, and the
second found them at 341.3 ps, 51 ps later, with the read gates and the
columns, which had taken six and three delay buffers in the first round,
the furthest out. The delay buffers of the four branches looked at (two
read gates, a column tap and row 3) stood within 2 um of their gate or tap
after legalisation, so the step was not the placer's.

Fix
---

- The register gates' nets are held (``setDoNotTouch``) through the repair
  of the test enable trees and released for the tree builder.
- Parasitics are estimated again after every delay buffer added or taken
  out, and the stage prints the latest tap's arrival that the register
  gates are delayed against.

.. image:: images/top_r12_gates_2.png
   :alt: row 7's 448 flops in light blue around its gate and the four max_cap buffers in green, in the engine's band at x 600 to 630 um

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - top-r12-gates-1, tree / global route
     - This run, tree / global route
     - Limit
   * - ``clk_adp`` insertion
     - 329.5 / **382.2** ps
     - **363.7** / **399.5** ps
     - 350 ps
   * - ``clk_adp`` spread
     - **97.7** / **132.9** ps
     - 67.1 / **83.0** ps
     - 80 ps
   * - ``clk_adp`` at FF, insertion and spread
     - 225.2, 79.3 / 275.4, 114.7 ps
     - 243.7, 58.9 / 273.9, 73.2 ps
     -
   * - ``hclk`` insertion and spread
     - 196.4, 4.3 / 204.3, 5.8 ps
     - 196.4, 4.3 / 204.5, 6.1 ps
     - 350, 80 ps
   * - ``clk_a``, ``clk_b`` spread
     - 79.5, 76.7 / 88.2, 80.4 ps
     - 79.5, 76.7 / 88.2, 89.1 ps
     - 100 ps
   * - lane clock pins, A and B
     - 3.2, 2.2 / 4.0, 3.4 ps
     - 3.2, 2.2 / 3.8, 12.0 ps
     - 30 ps
   * - worst gate enable setup, SS and FF
     - +613.1, +863.4 / +617.2, +875.0 ps
     - +613.1, +863.4 / +617.4, +875.6 ps
     - 0
   * - worst gate enable hold, SS and FF
     - +157.0, +78.4 / +174.6, +71.3 ps
     - +174.8, +90.1 / +182.6, +80.1 ps
     - 0
   * - setup at SS
     - +142.4 / +140.1 ps
     - +142.4 / +113.7 ps
     - 0

All figures are the stage summaries' and rest on parasitic estimates.

Not checked
-----------

The global route's first pass overflowed in the same 36 gcells as before.
Why the repair took row 7's net alone for a signal net was not found; the
other seven rows and the correlation gate's net had every sink in their
trees. The clock report was not run on this build.
