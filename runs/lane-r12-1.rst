Lane with local clock gates, first build
========================================

``make synth-lane``, ``place-lane``, ``cts-lane``, ``route-lane`` and then
``power-lane`` built the lane of release 1.2 at ee7d2c1 (the RTL with its
five local gates) and the flow changes after it, in an empty
``build/npd_lane`` on four threads. Detailed routing took 17 minutes. The
run decided two things: how the tree is built through the gates, and that
the power recovery stage needs a guard of its own on the setup margin.

The gates
---------

Synthesis kept the five gates as ``ICGx1_ASAP7_75t_R`` cells. Placement
moves each to the centroid of the registers that it drives and gives it the
LVT master, as every other tree cell has:

.. code-block:: text

   5 clock gates open on scan_en
   Clock gate u_coef_shadow/u_one_gate/u_icg: 12 registers, centroid at 31.79, 31.73 um
   Clock gate u_coef_shadow/u_shadow_gate/u_icg: 591 registers, centroid at 26.47, 42.29 um
   Clock gate u_coef_shadow/u_table_gate/u_icg: 271 registers, centroid at 14.84, 54.85 um
   Clock gate u_coef_shadow/u_taps_gate/u_icg: 312 registers, centroid at 37.62, 32.82 um
   Clock gate u_snapshot_writer/u_word_gate/u_icg: 64 registers, centroid at 22.79, 4.00 um

That is 1,250 of the lane's 1,987 flops. The eight chains hold 248 to 249
flops as before, gated flops among them. The picture shows the routed lane
with each gate and its tree in one colour (one gate green at the centre,
shadow set yellow, tap-one table cyan, taps three onwards magenta, word
register red near the snapshot pins). Only the word register and the table
form compact groups. The shadow and tap registers spread over most of the
lane, beside the predictor taps they feed, so their trees span nearly the
whole core.

.. image:: images/lane_r12_1.png
   :width: 700

Picture drawn by ``runs/images/lane_r12_gates.tcl`` from this run's
``build/npd_lane/5_route.odb``.

The tree
--------

The tree builder found seven clock nets: ``clk`` feeding the five gates as
macro sinks, the 737 ungated flops, and one net behind each gate. With its
own settings the gates' feed took two buffers, the shadow tree four levels,
and the ungated flops were delayed to match, so at SS on placement
parasitics the lane's flops saw 214.5 to 268.6 ps against 159.9 to
197.5 ps in release 1.1. The worst branch was clock pin, two buffers, the
gate (21 ps), then four BUFx12 and BUFx8 stages of about 34 ps each.

The tree is now built with the five gates in one macro cluster and leaf
clusters of up to 20 flops within 50 um, the clustering that release 1.1's
tree had picked for itself. The shadow tree lost a level and the latest flop
came 13 ps earlier (195.7 to 255.4 ps). The gates' feed still takes two
buffers, because the builder splits even five sinks once.

After routing, with the routed extraction at SS:

.. code-block:: text

   u_coef_shadow/u_shadow_gate   591 flops  216.4 to 230.6 ps, gate CLK at 90.4 ps
   u_coef_shadow/u_taps_gate     312 flops  217.0 to 225.1 ps
   u_coef_shadow/u_table_gate    271 flops  209.2 to 218.2 ps
   u_coef_shadow/u_one_gate       12 flops  233.7 to 234.1 ps, gate CLK at 160.6 ps
   u_snapshot_writer/u_word_gate  64 flops  218.1 to 221.4 ps
   ungated                       737 flops  212.5 to 228.3 ps
   latency 178.7 to 234.1 ps, skew 55.3 ps (release 1.1: 135.7 to 171.7, 36.0)

So the lane's insertion is 62 ps above release 1.1's. A gated flop sees the
gate's feed (about 60 ps from the pin), the gate and a tree of three levels
over most of the core, where release 1.1 had a single tree of four levels.
With the gates at the centroids of such spread groups, a lower figure would
need gates cloned at the leaves or a feed built by hand, neither of which
was tried.

Power recovery
--------------

The recovery stage first ran ``repair_timing -recover_power 100`` with a
setup margin of 50 ps. On the routed lane it swapped 2,353 cells to RVT
(1,982 of them flops) and resized 30, routed the 60 nets of the resized
cells again without a violation in 13.5 minutes, and then stopped on its
own bound:

.. code-block:: text

   setup WNS at SS    94.5   43.6  ps
   hold WNS at FF      6.3   13.7  ps
   Error: power_recovery.tcl, 112 power recovery left setup at slow 43.6 ps, below 50.0 ps

Giving the resizer a margin of 65 ps changed nothing: the same cells
changed and the same 43.6 ps came out. In a session that stopped after the
resizer, its result read 47.3 ps before any rerouting. The worst path ran
from ``u_input/sample_q[9]`` through ``u_input/_11_``, an inverter with 24
loads that the resizer had taken from INVx3 (LVT) to INVx1 (RVT), at a slew
of 322 ps. The resizer's power recovery therefore does not hold the margin
that it is given. The stage now returns every changed cell on a pin with
less setup slack than 65 ps to its old master, until none is left, and only
then legalises and routes. In the same trial session that reverted 199
cells and left 2,166 swaps and 18 resizes at +74.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (lane build of top-signoff-wake-1)
     - this run
   * - cells synthesised, area
     - 21,685, 2,726.2 um2
     - 21,698, 2,727.3 um2
   * - placed cells, utilisation
     - 19,700, 58.4%
     - 19,715, 58.4%
   * - setup at placement (SS, ideal clocks)
     - +139.2 ps
     - +129.1 ps
   * - tree stage setup SS, hold FF
     - +125.6, +9.5 ps
     - +111.2, +8.9 ps
   * - global route setup SS, hold FF
     - +84.2, +10.2 ps
     - +58.1, +9.8 ps
   * - routed setup SS, hold SS, hold FF
     - +122.5, +30.6, +7.7 ps (final)
     - +94.5, +25.7, +6.3 ps (before recovery)
   * - clock latency at SS, routed
     - 135.7 to 171.7 ps
     - 178.7 to 234.1 ps
   * - routing violations
     - 0
     - 0

Not run
-------

No final database, GDS, views or sign-off came out of this run, since the
recovery stage stopped both times. Its route stage's database is the one
that run :doc:`lane-r12-2` continues from.
