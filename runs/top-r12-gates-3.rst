Top, release 1.2's clock gates: sound balance, loaded trunk
===========================================================

Stage runs in ``build/npd_top`` at d872902 from the tree stage to global
route, at four threads, on the placement of top-r12-gates-1. Row 7's net
was held out of the test enable repair, and the balance rounds estimated
parasitics after every delay buffer. The run decided the register gates'
feed buffers.

Cause
-----

The tree builder now took all 448 sinks of every row's net, the two
balance rounds agreed within 4 ps (a mean of 300.4 and then 304.3 ps), and
``clk_adp`` came to 329.3 ps of insertion and 37.3 ps of spread at the tree
stage, against 318.3 and 41.4 ps in release 1.0's databases. The stage took
37 minutes, 29 of them more than before, for the estimates.

At global route the insertion rose to 382.1 ps, 11 ps more than release
1.0's 371.1 ps at the same stage. The latest sinks were the read bus
columns at the trunk's far end, and ``make clock-stages`` showed the trunk
itself slower:

.. code-block:: text

   clk_adp, 5_1_grt, global-route parasitics, SS     this run   release 1.0
   clk_adp_drive to clk_adp_trunk_2                   61.2 ps    48.0 ps
   clk_adp_trunk_2 to clk_adp_trunk_1                 61.8 ps    54.9 ps
   clk_adp_trunk_1 to clk_adp_trunk_0                 62.8 ps    62.1 ps

Six row gates hang on the drive net and two rows and the correlation gate
on stop 2's net, each with its ``ICGx8DC`` clock pin (5.9 fF) and a wire of
up to 70 um to its registers' centroid, where release 1.0 had one tap
buffer at each stop.

Fix
---

Each register gate is fed by a buffer of its own (``BUFx12f``, SLVT like
the rest of the engine's clock) beside the driver of its trunk net, as an
SRAM gate is, so the trunk nets carry one short pin for each gate.

.. image:: images/top_r12_gates_3.png
   :alt: the engine's east end at the tree stage, the nine register gates in green and rulers of 25 to 54 um from the drive buffer and stop 2's buffer to the gates they feed

The clock report (``make clock-report-stage`` on the global route's
database, the top's netlist and SPEF written with global-route estimates)
judged every limit but ``clk_adp``'s insertion:

.. code-block:: text

   clk_adp insertion (ps)       380.0 *   274.1      (func SS, func FF)
   clk_adp skew (ps)             60.6      78.4
   clk_b skew (ps)               97.8      64.9
   clk_b spread of 4 lane pins   13.1      12.8
   worst setup slack of the 25 local gate enables     612.7    872.9
   worst hold slack of the 25 local gate enables      183.2     75.3
   worst hold slack of the 9 regional gate enables    236.2    115.8

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - Tree stage
     - Global route
     - Limit
   * - ``clk_adp`` insertion and spread
     - 329.3, 37.3 ps
     - **382.1**, 60.1 ps
     - 350, 80 ps
   * - ``clk_adp`` at FF
     - 225.3, 44.6 ps
     - 275.2, 77.7 ps
     -
   * - ``hclk`` insertion and spread
     - 196.4, 4.3 ps
     - 204.5, 6.0 ps
     - 350, 80 ps
   * - ``clk_a``, ``clk_b`` spread
     - 79.5, 76.7 ps
     - 88.2, 90.0 ps
     - 100 ps
   * - lane clock pins, A and B
     - 3.2, 2.2 ps
     - 3.8, 13.1 ps
     - 30 ps
   * - worst gate enable setup, SS and FF
     - +613.1, +863.4 ps
     - +617.3, +875.1 ps
     - 0
   * - worst gate enable hold, SS and FF
     - +185.7, +95.7 ps
     - +186.6, +76.7 ps
     - 0
   * - setup, hold at SS and FF
     - +142.4, +24.8, +9.1 ps
     - +147.8, +32.0, +14.6 ps
     - 0

The table's figures are the stage summaries'. Both they and the clock
report rest on parasitic estimates. Release 1.0's ``clk_adp`` fell from
371.1 ps at global route to 338.8 ps on the routed, extracted top.

Not checked
-----------

Port B's lane clock pins spread over 13.1 ps at global route, against 3.4
ps in top-r12-gates-1; the cause was not looked for. The first global
route overflowed in the same 36 gcells. ``clk_b``'s skew of 97.8 ps in the
clock report is within 2.2 ps of its limit on these estimates.
