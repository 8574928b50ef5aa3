Release 1.1 run: the wake marker ECO from the release's build
==============================================================

The release run of 1.1. A clean clone of 7190526 with an empty ``build/``
ran release 1.0's ``make signoff`` from 20:03 on 25 December (eight threads
for the top's tree and route, four elsewhere). That clone was then brought to
5376641, whose release 1.0 stage inputs (RTL, bench, constraints, flow
scripts) are byte for byte those of 7190526, and ran ``make signoff-1.1``
from 22:49 with ``SIGNOFF_CORES=6``. Make's content stamps kept release 1.0's
lane and top stages (``lane_gds`` took 0 s and ``top_gds`` 2 s) and built the
rest: the lane's sign-off again, the patched copy, its synthesis, the ECO
stages to GDS, the ECO's sign-off and the own checks on its layout.

Release 1.0 in the same build
-----------------------------

``make signoff`` at 7190526 took 2 h 44 min and passed 21 of its 22 steps.
The lane gave SIGNOFF PASS (28 passed). The top's sign-off was stopped by the
kernel's out-of-memory killer six minutes in, while a trial sign-off and two
gate-level builds ran beside it::

    tests/run_signoff.sh: line 30: 23837 Killed  "$@" > "$log" 2>&1

Its first run again, at 5376641, ran beside the lane's sign-off of
``make signoff-1.1``, which empties ``build/signoff/npd_lane`` while it runs,
so ``power``, ``ir`` and ``levels`` found no lane report and the run gave
SIGNOFF FAIL with every other check passing (setup +267.9 ps, hold +5.5 ps).
The second, alone with the lane report in place, is in :doc:`top-release-2`.
Every own check of release 1.0 passed with its bad input, as in
:doc:`top-signoff-8`.

The ECO
-------

The stages repeated the third trial of :doc:`top-wake-eco-1` exactly: the
same 32 cone cells, the same two route rounds, and the same picture of the
area, byte for byte::

    cones: 4 changed modules, 8 new registers, 32 cells to copy, 2 new port bits
    route_round: 33 violations in the box, 7 held nets released for the next round
    route_round: 26 violations in the box, 0 held nets released for the next round
    route: clean after round 2, 81 nets routed

``wake_gds`` took 15 minutes, synthesis and the two scratch routes most of
it. ``make signoff-1.1`` took 1 h 14 min in all and ended::

    === wake_checks: PASS (3550 s)
    failed: wake_signoff
    5 passed, 1 failed

The one failed step is the ECO's sign-off, whose verdict is OPEN, which the
script counts as a miss.

Sign-off of the ECO's top
-------------------------

``signoff run signoff/npd_top_wake.toml -j 6`` took 35 minutes::

    SIGNOFF OPEN npd_top_wake (not signed off): 30 passed; open: lvs; not applicable: antenna, rebuilt, faults

The only open item is the tool's LVS ``wells`` row (1,016 n-wells inside the
lanes), listed in signoff/pending with ``well-taps`` standing in. ``record``
passed 25 of 25 against the figures of the trial, and ``goals`` 5 of 5,
among them the marker bench's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top-signoff-8)
     - Release 1.1
   * - ``[frozen]``
     -
     - 10 of 10: 34 cells added, 0 moved, resized or removed, 81 nets
       routed again
   * - setup, worst
     - +267.9 ps
     - +267.9 ps
   * - hold, worst (shift SS), func FF, shift FF
     - +5.5, +14.9, +11.6 ps
     - +5.5, +14.9, +11.1 ps
   * - ``dec_a_wake``, ``dec_b_wake`` setup at SS
     -
     - +392.3, +421.4 ps (the finish stage's extraction)
   * - static IR drop, worst rail
     - 1.63% (estimate)
     - 1.63% (estimate)
   * - power at the workload
     - 125.4 mW
     - 125.41 mW (estimate)
   * - clock pin slew at TT
     - 49.8 ps
     - 49.8 ps
   * - markers seen, due, missed (bench)
     -
     - 137, 137, 0 over the 12 runs; 60 in the run with the most
   * - mutants
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20, no mutant drawn in the marker

Own checks on the ECO's layout
------------------------------

``make wake-own-checks`` (tests/run_wake_checks.sh) ran beside the sign-off
and passed all 16 of its steps, each check and each bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
   * - scan shift
     - 20 chains, 22,557 scan flops, every chain shifts cleanly; chain 6
       (``clk_a``) holds 1,012 flops and chain 8 (``clk_b``) 1,014
   * - four-state
     - no control output unknown after reset; ``dec_a_wake`` and
       ``dec_b_wake`` 86 samples each
   * - flat timing
     - func SS setup +122.5, hold +30.6; func FF hold +9.2; shift SS hold
       +14.0; shift FF hold +8.7 ps
   * - clock report
     - insertion 401.6, 412.6, 338.8, 204.3 ps; skew 94.5, 91.0, 70.7,
       7.1 ps; lane pin spread 9.4 and 7.6 ps; gate enables at least
       +843.6 ps setup and +116.3 ps hold
   * - SLVT share
     - 0.31% of 201,514 cells (1.64% of the top's own 38,258)
   * - well taps
     - 1,552 n-wells, 9,933 taps, 0 untapped
   * - floorplan and scan targets
     - 39 items passed on the ECO's database
   * - idle power
     - 2.52% at TT (1.78 mW quiet against 70.53 mW, an estimate); release 1.0
       2.51%

Every check also failed on each of its bad inputs. ``clk_adp`` insertion
reads 338.8 ps against release 1.0's 338.7, with 11.2 ps left under 350; the
clock nets of ``clk_adp`` were held, so the 0.1 ps is the coupling of the
rerouted nets nearby.

Not run here: a single run of ``make signoff-1.1`` from an empty ``build/``
at 5376641. Release 1.0's stages in this build came from an empty ``build/``
at 7190526 and are the same by content, which the stamps show, but the run
was not made whole.
