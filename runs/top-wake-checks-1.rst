Own checks on the wake ECO's trial layout
=========================================

We ran release 1.0's own checks on the layout of the wake marker ECO of
release 1.1. The database is the trial ECO on release 1.0's database:
``build/npd_top_wake/6_final.{odb,def,v,spef,gds}``, a copy of the result of
a trial run of ``wake-edit`` to ``wake-gds`` on the released top, with 34
cells added, 43 nets changed and 0 nets left unrouted (its
``7_1_edit_summary.txt`` and ``7_3_finish_summary.txt``). The lane is release
1.0's (``build/npd_lane``). The command was

.. code-block:: text

   make wake-own-checks WAKE_RELEASED_TOP_DIR=/var/cache/npd/sclone8_build/npd_top

with the files that be8d983 then committed (one grep aside, see Bad
inputs), on 25 December from 21:02 to 21:38. It ended
with ``14 passed, 2 failed``. Both idle power targets failed, as expected
until the bench patch is in (see Idle power). The figures of release 1.0 in
the tables are those of its own checks in run :doc:`top-signoff-8`. The top's
timing rests on the lane's Liberty views and the SRAM's typical-only view, so
those figures are estimates, as in the release.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Trial ECO
     - Release 1.0
     - Result
   * - scan shift (``scan-shift-wake``)
     - 20 chains, 22,557 scan flops, every chain shifts its traced length
     - 22,549 scan flops
     - PASS
   * - four-state (``four-state-wake``)
     - 296 samples in 6 groups, none unknown (``wake_a`` and ``wake_b`` 86
       samples each from the end of the port's reset)
     - 124 samples in 4 groups
     - PASS
   * - flat timing (``flat-timing-wake``)
     - func SS setup +122.5 ps, hold +30.6 ps; func FF hold +9.2 ps; shift
       SS hold +14.0 ps, shift FF hold +8.6 ps
     - +122.5, +30.6, +9.2, +30.6, +8.7 ps
     - PASS
   * - clock report (``clock-report-wake``)
     - every figure as in release 1.0
     - see the row before
     - PASS
   * - SLVT share (``slvt-share-wake``)
     - 0.31% of 201,514 cells, 1.64% of the top's own 38,258
     - 0.31% of 201,480, 1.64% of 38,224
     - PASS
   * - well taps (``well-taps-wake``)
     - 1,552 n-wells, 9,933 taps, 0 untapped
     - the same
     - PASS
   * - idle power (``idle-power-wake``)
     - not measured, the gate build stops on ``PINMISSING``
     - 2.51%
     - FAIL
   * - floorplan and scan targets (``check-floorplan-wake``)
     - 335 signal pins on their edges, markers present, routing up to M7
       and supply up to M9, 20 chains, 6,661 scan flops on them
     - 333 pins, 6,653 scan flops (release 1.0's routed top read by the
       same level)
     - PASS

The eight new flops sit on chains 6 (``clk_a``) and 8 (``clk_b``), which
grow from 1,008 to 1,012 and from 1,010 to 1,014 flops. Every other chain
keeps its length. The clock report of the ECO is line for line that of
release 1.0. Insertion is 401.6, 412.6, 338.7 (estimate) and 204.3 ps at SS
against 600/600/350/350 ps, skew 94.5, 91.0, 70.7 and 7.1 ps against
100/100/80/80 ps, the lane pins of each port lie within 9.4 ps (A) and
7.6 ps (B) against 30 ps, and the worst gate enable has +843.6 ps of setup
at SS and +116.3 ps of hold at FF.

Flat timing reads ``npd_top_wake_func.sdc`` in func, and the number of
unconstrained endpoints stays at 32 in func and 12 in shift, as in release
1.0, so both markers are timed in both modes. The worst setup and hold of each
session moved by less than 1 ps, except shift hold at SS (and, among the
figures that are reported and not judged, the paths into and out of the
lanes in shift at SS, which moved by up to 51 ps). There the worst path is now
``ahb_hwdata[5]`` to ``u_regs/skip[5]`` at +14.0 ps in the flat view (the
release's worst was +30.6 ps, inside a lane), with its input delay counted
from ``u_adp_reset_sync/stage_2`` at 650.0 ps, the register that the port
budget takes as the mean in this session. We did not look into which
register the released session took.

Bad inputs
----------

Every ``-fails`` target ran the released bad inputs again with the ECO's
files, and those of the ECO beside them. Each check failed on each of them
for the reason planted.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input of the ECO
     - Failure
   * - ``scan-shift-wake-fails``
     - SI of ``u_lpi/wake_line_a[1]`` moved onto the scan input of
       ``wake_line_a[0]``
     - chain 6 forks after ``u_lpi/wake_a``, 1,004 traced against 1,011
       measured cycles, 6,266 mismatches
   * - ``four-state-wake-fails``
     - the ECO's netlist under the released ``top`` setting
     - ``outputs neither checked nor left out: dec_a_wake, dec_b_wake``
   * - 
     - D of ``u_lpi/wake_a`` tied to its own QN
     - ``dec_a_wake unknown in 86 samples``
   * - ``flat-timing-wake-fails``
     - marker budget raised from 560 to 1,100 ps
     - func SS setup -68.6 ps, worst path ``u_lpi/wake_a`` to
       ``dec_a_wake``, so the marker's own slack is +471.4 ps at 560 ps
   * - ``clock-report-wake-fails``
     - the released ones (spread limit -1 ps, periods cut to 200 ps)
     - spread 9.4 ps above -1 ps, gate enable setup down to -406.4 ps
   * - ``slvt-share-wake-fails``
     - the released ones under the ECO's top
     - 81.33% SLVT with the swapped lane, missing database
   * - ``well-taps-wake-fails``
     - the ECO's GDS without the 3,199 tap cells whose origin lies below
       y = 35 µm
     - 1,570 n-wells, 4,102 taps, 886 untapped
   * - ``check-floorplan-wake-fails``
     - top settings with M8 and 18 chains
     - ``settings`` on both
   * - 
     - ``dec_a_wake`` moved to the south edge
     - ``pin-sides``, ``dec_a_wake is on 'south', planned 'north'``
   * - 
     - the ``dec_b_wake`` net routed on M8
     - ``routing-layers``, ``dec_b_wake is routed on M8``
   * - 
     - release 1.0's routed top
     - ``required-pins``, ``missing: dec_a_wake dec_b_wake``, and nothing
       else

The released bad inputs failed as in release 1.0: the broken lane chain 3
and the lane's ``cmd_done`` without reset, the missing netlists, the short
periods (flat setup -3,237.7 ps), the lane SPEF without one net (8 drivers
without parasitics), the missing top SPEF, the swapped lane, and the lane
GDS without taps or with its upper taps only.

The floorplan check's bad input with the high wire was added after the
whole run (commit 9c6967b) and ran once through
``check-floorplan-wake-fails`` with the other three, all four failing as
planted. The whole run began before be8d983 was committed, with a
``four-state-wake-fails`` whose last grep also took the table header into
its summary. That grep was narrowed during the run, and the target was run
again at be8d983 with the same verdict.

The floorplan check on a routed database
----------------------------------------

The first ``check-floorplan-wake`` stopped at its routing layers with
``invalid command name "odb::getWireLayers"``. The check had read only placed
databases before, whose nets have no wires, so that line had never run. It
now decodes each routed wire with ``dbWireDecoder`` for its layers, which
took about 6 s for the ECO's 39,698 routed nets in a trial session. The released levels still
pass on their own databases with it (the lane's ``3_stitch.odb``, and release
1.0's ``3_place.odb`` at the top).

Idle power
----------

``designs/npd_top_wake.json`` names the patched copy of the sources and the
bench in ``build/npd_top_wake/source``. This checkout has no bench patch
yet (``eco/wake`` holds ``rtl.patch`` only), so the copy holds release 1.0's
bench, which leaves the two new pins open. The cell models and both
netlists were written from the ECO's databases, and the gate build then
stopped as expected:

.. code-block:: text

   %Error-PINMISSING: build/npd_top_wake/source/tb/npd_top_tb.sv:74:11: Instance has missing pin: 'dec_a_wake'
   %Error-PINMISSING: build/npd_top_wake/source/tb/npd_top_tb.sv:74:11: Instance has missing pin: 'dec_b_wake'

``idle-power-wake-fails`` stops at the same build. The RTL runs that choose
the windows did run on their own (``make
build/checks/wake/idle-power/windows.txt`` with the same variables) and gave
the release's windows, quiet 5,933.4 to 9,933.4 ns and workload 130,505.9 to
135,025.9 ns. The ratio itself, its bad inputs and the stitched parasitics
were not run. They need the bench patch.

Not run
-------

The lane-only checks (``scan-shift-lane``, ``four-state-lane``,
``lane-utilisation``) were not run, since the ECO leaves the lane as it is in
release 1.0. The released bad inputs of the lane did run inside the ``-fails``
targets. ``signoff`` was not run here. The released targets were not run
again. Their commands were compared with ``make -n`` against the commit
before these changes and are unchanged.
