Top, scan clock legs, slew repair and clock leaves in scratch
=============================================================

Scratch stage runs of 24 and 25 December, outside ``make``, from the
placement of :doc:`top-signoff-3` (``3_place.odb`` of 1ca10f2, the lane views
of the same run), with the stage scripts of the commits named below. Timing
here is on global-route parasitics (``estimate_parasitics -global_routing``),
not on extraction, so every figure is an estimate. They decided the changes
of 75090d7, b8c46fb and 3c916c5.

Why the sample inputs lost setup
--------------------------------

In :doc:`top-signoff-3` flat func setup failed at SS by 68.5 ps on
``ffe_a_sample`` into ``u_lane_a3`` through 17 hold buffers. Read again on
that run's sign-off parasitics (``openroad`` sessions of our own, the
sign-off's libraries, SPEF and SDC), the same path kept hold slack in every
mode: +104.3 ps in shift at FF, +356.4 ps in shift at SS, +210.4 ps in func
at FF. The buffers were therefore more than any final corner needed. The
shift SDC counts the port budgets from the mean register arrival, which
the engine's 6,146 flops set. At FF that reference flop was clocked at
336.0 ps, and the lane's ``clk`` pin at 436.9 ps, behind seven trunk
buffers of the scan clock's clk_a leg from the east end (about 40 ps each
at FF on routed wires). At the tree stage, on placement estimates, the
legs had been balanced to 2 ps at SS. So the shift hold repairs met a clk_a
leg over 100 ps later against the mean than planned at FF and filled the sample inputs with
buffers at 11.5 ps each, which cost 28 ps each at SS in func.

Shift legs on global-route parasitics (75090d7)
-----------------------------------------------

The legs' means of the port path ends (lane pins plus the lane's own
tree), from ``reports/5_2_shift_legs_summary.txt``:

.. code-block:: text

   leg       delay buffers   SS (ps)   FF (ps)      delay buffers   SS (ps)   FF (ps)
             before                                  after
   clk_a          0          773.7     503.6             0          741.8     475.6
   clk_b          5          748.0     459.9             6          759.1     462.9
   clk_adp        4          685.2     400.9             9          778.4     452.0
   hclk          23          665.4     371.0            29          788.5     437.4

The legs can't meet at both corners: clk_a's leg is mostly wire and the
others mostly delay buffers, so each is set to the smallest larger miss of
the two. The first round moved clk_a's own leg by 30 ps, because the trunk
nets that carry the other legs' taps were routed again; a change that
gains less than 4 ps is not made, after the legs swung by one buffer each
way in three rounds. The hold repair in the same session stopped with
EST-0104 after the incremental routes, so it became a stage of its own.

Worst shift input hold at FF before the repair went from -106.2 ps (clk_a)
to -12.7 ps; the repair then took 277 buffers, against 567 in the shift
hold stage of :doc:`top-signoff-3` on top of the tree stage's, and every
domain's input hold ended between +16.0 and +24.8 ps at FF. The sample
inputs into ``u_lane_a3`` kept 385.1 ps of func setup at SS, against
45.2 ps in :doc:`top-signoff-3`.

Slew at global route (75090d7)
------------------------------

``repair_design`` at global route, with the test inputs' case analysis
lifted, found 141 slew violations (margin 15%) and inserted 254 buffers; 9
pins stayed over the Liberty limit at SS or FF, against 187 at SS at
sign-off in :doc:`top-signoff-3`. The clk_b root mux's select inverter had
stood 264 um from its mux (0.807 ns at A2); each select inverter now goes
on the row above its mux.

Clock pin slew at TT
--------------------

Counted on global-route parasitics with the kit's TT views and the lane's
typical view (a session of our own; sign-off counts on extraction):

.. code-block:: text

   tree stage                                              pins over 60 ps   worst (ps)
   leaves of 20 sinks within 50 um, SRAM buffer by trunk        73            214.1 (u_ram_a0 rclk)
   leaves of 14 sinks within 35 um, SRAM buffer at pin          29             90.2

A leaf BUFx12f of 20 sinks had 14.9 ps of slew at its output and 64.1 ps at
a flop 18.8 ps of wire away, so the cluster's size on the die, not the
driver, sets the slew. The remaining 29 pins sit on four nets of the small
trees under clk_adp's taps 0 to 2 and one ungated tap.

With one buffer at the SRAM pin, the long wires from the trunk to the
SRAMs hung on the clk_adp trunk's nets, and its stops took 113.3, 121.1 and
102.5 ps at FF, against about 65 before. Each SRAM clock pin now has one
buffer beside the trunk that drives the wire and one at the pin (b8c46fb);
the trunk nets again carry only their stops.

Trunk rule and final hold (3c916c5)
-----------------------------------

In the fourth whole run (2622e40), whose final timing in the flow showed
func hold of -14.4 ps at FF, the failing paths are the scan stitches from
``u_read_bus`` into the LPI synchronisers. At global route the same path
had +35.3 ps. Between the two, the engine trunk's stops (double spacing)
became 28 ps faster at FF while the ungated trunk's (no rule) stayed as
estimated: 69.3 and 62.8 ps at global route, 57.8 and 45.3 ps after
extraction. Global-route estimates leave the rule's spacing out, so the
ungated trunk now takes the same rule and both are estimated alike.

Hold repair at global route with the new leaves
-----------------------------------------------

From the tree stage of 3c916c5 on (leaves of 14 sinks within 35 um), the
functional hold repair at global route found 1,855 endpoints inside its
15 ps margin, as before (1,372 in the fourth whole run), but inserted only
27 buffers and stopped with RSZ-0064, leaving -12.3 ps at FF on a scan
stitch between ``u_read_bus`` flops under clk_adp taps 1 and 0. Run again
alone with ``-verbose``, the repair fixed the worst stitch down to -33.7 ps
against its margin on ``u_read_bus/read_last[3]`` SI, then added and took
back buffers round after round with the total held at -120.6 ps: the
repair rolls back passes that don't improve the worst endpoint, so the
endpoints behind it are not repaired. With the leaves of 75090d7's first
form (20 sinks within 50 um) the same stage inserted 1,474 buffers and met
its margin. Why that one stitch can't be repaired was not found in this
session; the fifth whole run carries the stall.

Tried and left out: clk_adp branches to the latest
--------------------------------------------------

The balance stage sets each clk_adp branch to the mean of the gated
registers, which the engine's 4,985 flops set, so the far trunk taps stay
late. In scratch from the tree stage of 3c916c5, every clk_adp branch was
set instead to the latest one's arrival with its delay buffers taken out
(679.5 ps at SS, tap 0's). The hold repair at global route then met its
margin (1,802 buffers, none left within 15 ps at FF), but clk_adp's
insertion at SS rose from 686.1 to 790.7 ps, its spread at SS from 176.9 to
198.7 ps (at FF it fell from 176.9 to 112.9 ps), setup at SS fell from
+93.5 to +24.7 ps, and func hold at SS ended at -12.5 ps after the
incremental routes. The stage was left as it is.

Tried and left out: an ECO stage on the routed database
-------------------------------------------------------

A stage between the router and the final stage was written to repair on
extracted parasitics (``extract_parasitics`` with the kit's rules,
``read_spef`` for each corner), then lock the unchanged cells around
``detailed_placement``, take the wires off every net of a new or resized
cell, and run ``global_route -start_incremental`` / ``-end_incremental`` and
``detailed_route``. Two tries, both in scratch:

- On the routed database of :doc:`top-signoff-3`, ``repair_design`` found 89
  slew violations (190 pins over before) and inserted 118 buffers; the
  router stopped after 18 minutes with ``checkConnectivity break, net
  ahb_hwdata[0]`` and a segmentation fault.
- On the routed database of :doc:`top-signoff-5`, ``repair_timing -hold
  -hold_margin 5`` inserted 5 buffers on 10 nets, but none of those nets
  had a wire to take off (``getWire`` gave none after the repair), and the
  router read all 437,054 guides and reported 1,038,859 violations at 60%
  of its first round, which is a full route over the old wires. It was
  stopped there.

So the stage as written is no ECO, and it stays out of the flow. An ECO
needs the changed nets' old wires found before the repair edits them, or
the router held to those nets.
