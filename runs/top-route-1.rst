Top, first clock tree and global route
======================================

The first pass of the top's clock stage (``flow/npd_top/cts.tcl``) and global
route (``flow/npd_top/global_route.tcl``), on the frozen RTL with the wake
flush and the lane views written from the routed lane. Figures are at the
placement or global-route estimate, with the lane as its Liberty view and the
SRAM on its typical-only view, so they are estimates.

Clock tree
----------

Each symbol clock runs from its pin to two branch buffers and four taps, and
the regional gate sits at each tap. The ungated branches (link enable
registers, the LPI control and the engine's ungated registers) and each SRAM
clock pin get delay chains up to their domain's gated mean. The first versions
showed where the time went:

.. code-block:: text

   cts v1: lane clk pins clk_a 363-377 (spread 14), clk_b 331-365 (spread 34)
           clk_adp far SRAM rclk 751 ps; AO22 root mux driving a long wire (102 ps)
   cts v5: lane clk pins clk_a 254.6-255.2, clk_b 250.4-251.0 at SS
           clk_adp insertion 654 at SS, hclk 187, spread 20

A buffer right after the root mux, trunk cells fixed after legalisation, a
buffer after each lane gate and equal short tap nets brought a port's four
lane clock pins to within 1 ps. ``clk_adp`` stays far over its 350 ps: the
trunk is about 600 um long, and the engine's registers are delayed to the far
taps' arrival to keep its skew under 80 ps.

Global route
------------

With the engine's region under lanes b2 and b3 only, global route did not
converge:

.. list-table::
   :header-rows: 1

   * - Layer adjustment
     - Overflow after the last round
   * - 0.25 (two rounds)
     - 15,282, 95% of it at x 550 to 630 um, y 0 to 20 um
   * - 0.10 (two rounds)
     - 2,647
   * - 0.05 (five rounds)
     - 13,471, once the router had dropped the clock nets' wide rules one by
       one

The placed density in 20 x 10 um bins of that part of the band was 90 to 99%.
The engine's 30,000 cells had only the band under b2 and b3 and the east
column, while the band under a0 to b1 held nothing but the links and SRAMs.
Padding the engine's cells for legalisation crashed the legaliser
(``dpl::PlacementDRC::checkPadding``). The detailed router started on the
congested database left 52,153 violations at 40% of its first round.

The floorplan now gives the engine the band under b0 to b3 below the links.
On that placement, global route at 0.05 ended with no overflow:

.. code-block:: text

   Total          7769710        640211            8.24%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 439248 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine under b2, b3
     - Engine under b0 to b3
   * - overflow
     - 13,471
     - 0
   * - setup WNS at SS / FF after repair
     - -40.3 / +275 ps (before repair)
     - +278.2 / +421.0 ps
   * - hold WNS at SS / FF after repair
     - -87.7 / -49.1 ps (before repair)
     - +14.3 / +5.4 ps
   * - ``clk_adp`` insertion at SS
     - 866 ps
     - 645 ps
   * - lane clock pin spread at SS, port A / B
     - 6 / 33 ps
     - 0.7 / 18.9 ps

A trial detailed route on that database left 34,466 violations after the
first round (20 minutes, 16 GB at eight threads) and was stopped in the second
round to free the machine for the sign-off build. The route stage now stops
after six rounds and records what is left.

Open
----

- ``clk_adp`` insertion is 645 ps against 350 ps.
- The clock nets' wide rules are taken off before global route, because the
  router drops them one at a time and restarts its rounds for each. The plan's
  wide rule for the ``clk_adp`` trunk is therefore not built.
- The port B lane clock pins spread to 18.9 ps after global route (under the
  30 ps limit), against 0.6 ps at the tree.
