Lane sign-off with the loop's reset
===================================

``make gds-lane abstract-lane ROUTE_THREADS=4`` rebuilt the lane from
synthesis at 6c6321f in an empty ``build/`` in 19 minutes, 12 of them in the
router. Synthesis to placement and the views ran on four threads. The scripts
of the tree, global route, route and final stages set eight threads
themselves (``cts.tcl``: eight from there to the GDS), so those ran on eight,
as in the lead's runs, whatever ``ROUTE_THREADS`` says.
``signoff run signoff/npd_lane.toml -j 4 --record`` then judged the new GDS in
both modes. The RTL changed after the freeze because the project's four-state
check failed at both levels (``checks/README.md``, Four-state reset).

Cause
-----

From unknown registers, the lane of run top-signoff-5 held ``decision`` and
``soft_sample`` unknown in every cycle that the check samples, while every
control output was known:

.. code-block:: text

   decision        rst+32      32      64  decision soft_sample
     decision unknown in 32 samples, first at 42.500 ns (xxxx)
     soft_sample unknown in 32 samples, first at 42.500 ns (xxxxxxxxxx)

The RTL in Icarus gave the same. The decision copies, the noise history, the
Booth-coded noise copies, the partial sums of taps four to 28 and the
prepared sum carry no reset, and they form one loop: the decision sets the
noise, the noise the digits, the digits the sums, and the sums the next
decision. In four-state logic a Booth row of a zero coefficient is unknown
whenever its digit's sign is, and the tap-one table is read with an unknown
select, although in both cases every choice gives the same value. So the loop
stays unknown however long the zero coefficients run. The partial sums
explain why a reset of the decision copies alone cannot help: an unknown sum
of tap ``i`` reaches the prepared sum ``i - 3`` cycles after ``rst`` falls and
makes the loop unknown again.

Fix
---

The lane's ``rst`` now reaches the slicer and the predictor. While it is high

- the predictor's flush register is set, so the history takes zero noise;
- the seven Booth-coded noise copies take the code of zero noise (84 bits);
- the partial sums of tap four and of the odd taps five to 27 are cleared
  (13 registers, 260 bits);
- the slicer's three table selects are cleared (12 bits).

That is 357 of the lane's 1,987 flops. A sum left without reset, each even
tap from six to 28, is formed in the second reset cycle from a cleared sum and
a reset noise copy, so it is known when ``rst`` falls, and so is the prepared
sum. The wrap select, the noise decision, the decision copies' output
registers and the prepared sum then take known values in the first cycle
after ``rst`` falls. In Icarus on the RTL every one of these is known from
that cycle, and the output pins from the next. A sum without reset is known
after two reset cycles only if the sum above it and its noise copy are reset,
so reset sums cannot be fewer than every other tap, with tap four among them,
since the prepared sum reads it. Trials in Icarus with any one of the four
groups left out (or with the noise decision reset in place of the flush
register) stay unknown in every sample.

Two choices follow from the timing of the last routed lane at SS, where the
prepared sum (the end of the tap-two path) was the worst endpoint at
+126.6 ps and the partial sums came next (+127.1 ps and up), while the table
selects had +303.0 ps and the noise copies +405.4 ps. The prepared sum is not
reset (the noise copy behind tap three is reset instead), and of the two
patterns of every other tap, the one with tap four and the odd taps leaves the
tap with the least slack (tap 20, +127.1 ps) without a reset. The tap-one
loop was not tight in that lane, and its table selects take the only reset
on it.

Every value the reset sets is the one that the cleared coefficients would
leave, so nothing changes from the 32nd cycle after ``rst`` falls, where the
block specification defines the outputs (doc/plan.rst, Resets).

Results
-------

.. code-block:: text

   PASS  bench        9 of 9 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 103 s
   PASS  slack        30 of 30 items passed, 202 s
   PASS  clocks       10 of 10 items passed, 270 s
   PASS  gatesim      12 of 12 items passed, 336 s
   PASS  ir           2 of 2 items passed, 350 s
   PASS  mutants      2 of 2 items passed, 513 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS npd_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

``lock`` is not applicable here because the clone has no ``../shared/lock``,
which is the one check fewer than in :doc:`lane-signoff-2`. The worst setup
path is now a sum without reset, ``digit_copy[1]`` to tap six's sum
(``g_tap[5].chain_in[18]``) at +122.5 ps. The worst hold is the output hold of
``snap_wdata[9]`` at FF (+7.7 ps) as before, and the worst register hold
+9.2 ps at FF.

.. code-block:: text

   four-state-lane: PASS, 104 samples of 3 groups, none unknown, 11 s
   four-state-top: PASS, 124 samples of 4 groups, none unknown, 248 s
   four-state-fails: PASS, the check failed on a control flop with no reset and on a missing netlist

The top check ran on the top netlist of run top-signoff-5
(``FOUR_STATE_TOP_NETLIST=/var/cache/npd/sclone5_build/npd_top/6_final.v``)
with this lane's ``build/npd_lane/6_final.v``. ``scan-shift-lane`` passes
(8 chains of 248 to 249 flops), ``lane-utilisation`` passes (57.92% placed,
59.94% routed, target 58% within 2 points), and ``well_taps.py`` on the lane's
GDS finds 127 n-wells, 764 taps and none untapped.

.. list-table::
   :header-rows: 1

   * - Figure
     - before (lane of top-signoff-5 at 3c916c5; sign-off figures from :doc:`lane-signoff-2`)
     - this run (6c6321f)
   * - setup slack, sign-off worst (func SS)
     - +126.6 ps
     - +122.5 ps
   * - hold slack, sign-off worst (FF)
     - +8.9 ps
     - +7.7 ps
   * - setup and hold at SS, flow report
     - +126.6 ps, +29.6 ps
     - +122.5 ps, +30.6 ps
   * - setup and hold at FF, flow report
     - +312.6 ps, +8.6 ps
     - +308.3 ps, +7.7 ps
   * - cells synthesised
     - 21,137
     - 21,685
   * - cells routed (fillers and taps aside)
     - 19,875
     - 20,407
   * - cell area, synthesised
     - 2,679.2 um2
     - 2,726.2 um2
   * - cell area, routed
     - 2,772.6 um2
     - 2,819.0 um2
   * - placed utilisation (lane-utilisation)
     - 56.95% (1380e8a)
     - 57.92%
   * - power on the workload
     - 7.95 mW
     - 8.05 mW
   * - static IR drop, worst rail
     - 0.095% (VSS)
     - 0.098% (VSS)
   * - port register skew at SS
     - 5.7 ps
     - 6.6 ps
   * - clock pin slew at TT
     - 13.7 ps
     - 13.6 ps

The reset costs 548 cells and 47.0 um2 at synthesis (1.7%), 42 um2 of them in
the predictor. The setup loss of 4.1 ps lies on a path without a reset and is
within the placement noise of a rebuilt netlist. The lane's outline and pins
are unchanged (70.74 um square, die area 5,004.1 um2 against 5,004.2).
The views in ``build/npd_lane/views/`` are written from this routed lane, and
``runs/signoff.csv`` holds this run's figures.

Not run
-------

The top was not rebuilt or signed off on this lane's views, so no top figure
here includes the reset; the top's four-state run used the routed top of
top-signoff-5 with this lane's netlist. ``make ci`` and ``make signoff`` were
not run whole. Of the lane's parts of the own checks, ``flat-timing``,
``clock-report``, ``idle-power``, ``slvt-share`` and ``well-taps`` at the top
need the top's databases and were not run; ``scan-shift-top`` was not run
either.
