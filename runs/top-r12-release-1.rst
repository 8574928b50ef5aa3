Release 1.2: the release run, release bars, hand-off and pages
===============================================================

.. image:: images/top_r12_release_1.png

Release 1.2 is commit 9c3e479. This is its release run: one ``make
signoff`` at 9c3e479 from an empty ``build/`` (a link to a new, empty
folder), with the Makefile's defaults (``THREADS`` 4, the top's routing at
eight threads, sign-off at eight cores). No stage was taken from another
build: both levels ran from synthesis to GDS in this folder. The run
started at 13:22 and ended at 17:59 (4 h 37 min).

The run ran in the main checkout. While it ran, commits b970f0f to 2d71bb0
landed on main; they change the gate proofs, the unit benches, the CI
script, the README, run records and, last, the own checks' bad-input
recipe in ``checks/timing.mk``. None of those files is read by a flow
stage, sign-off or ``tests/run_signoff.sh``, and the recipe changed at
17:57, after the last own check had started (the top's sign-off, which
does not read it, was still running). Every file that the run read was
therefore 9c3e479's. The release bars, the hand-off and the pages below
ran in a second, clean checkout of 9c3e479 (a git worktree beside the main
checkout, its ``build/`` a link to the same folder), so each says commit
9c3e479 with a clean tree.

``make signoff``
----------------

.. code-block:: text

   === lane_gds: PASS (2723 s)          make gds-lane abstract-lane image-lane-route
   === lane_signoff: PASS (442 s)       SIGNOFF PASS npd_lane: 28 passed
   scan-shift-lane, four-state-lane, lane-utilisation and their -fails: PASS
   slvt-share-fails: PASS
   === top_gds: PASS (11079 s)          make gds-top image-top-route
   === top_signoff: FAIL (2788 s)       SIGNOFF OPEN npd_top (not signed off): 29 passed; open: lvs
   scan-shift-top, four-state-top, flat-timing, clock-report, slvt-share, idle-power,
   well-taps, pin-positions: PASS
   flat-timing-fails, idle-power-fails, well-taps-fails, pin-positions-fails: PASS
   === clock-report-fails: FAIL (605 s)
   failed: clock-report-fails
   failed: top_signoff
   22 passed, 2 failed

Two steps failed:

- ``top_signoff``: ``make signoff`` counts SIGNOFF OPEN as a miss, since
  only SIGNOFF PASS is signed off. The top is open on the tool's LVS
  ``wells`` row alone (``signoff/pending``), as releases 1.0 and 1.1 were.
- ``clock-report-fails``: a fault in the recipe, not in the check or the
  design. The check failed on both bad inputs, each for the reason planted
  (its log: ``FAIL: clk_a spread of 4 lane pins (ps), func SS: 2.6, above
  the limit of -1`` on the first; ``FAIL: local gate
  u_engine/u_corr/u_buffer_gate/u_icg enable setup slack (ps), func SS:
  -550.7, below the limit of 0`` and 147 more such lines on the second). The
  recipe then judged the second log by ``grep ... | head -3 | grep .`` under
  ``pipefail``: with 148 matching lines, ``head`` closed the pipe after
  three and ``grep`` took SIGPIPE, so the pipeline failed and the recipe
  printed "failed on short_period, but not for the reason planted". Run on
  the same log, the old form exited 141 in 3 of 5 tries. In
  top-r12-signoff-2 the same recipe happened to pass. Commit 2d71bb0 lets
  ``grep -m 3`` stop at the third match instead; ``make
  clock-report-fails`` at 2d71bb0 on this build then passed (below). The
  fix is after the release commit, so ``make signoff`` at 9c3e479 can fail
  this step again by chance.

The same layouts as top-r12-signoff-2
-------------------------------------

The final DEFs of both levels are byte for byte those of
:doc:`top-r12-signoff-2` (SHA-256 622e77f26080... for the top, 73a5b1f1c23b...
for the lane), and so is the layout picture, ``npd_top_routed.png``
(``cmp``); it is committed again as ``runs/images/top_r12_release_1.png``. The tree stage's insertion and spread lines, the flat timing table and the
clock report's summary equal that run's line for line (their file dates
aside), and sign-off's ``record``
check compared every recorded figure and passed (25 of 25 at the top, 16 of
16 at the lane).

Sign-off in the run
-------------------

.. code-block:: text

   npd_lane:
   figures: ... synth_cells=21698 cell_area_um2=2838.1 wire_length_um=67211 power_mw=5.6919
            setup_slack_ns=0.074798 hold_slack_ns=0.010098 timed_endpoints=8150 ...
   SIGNOFF PASS npd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   npd_top:
   OPEN  lvs          6 of 7 items passed
           fail wells: 1016 n-wells reach no tap (fill every row) ... [open: tool: ...]
   PASS  mutants      2 of 2 items passed
           note: survivor 21 (all): ... stuck at 1 at pin SE of u_engine_gate.u_icg
           note: survivor 99 (control): rtl/top/npd_lpi_ctrl.sv:305: u_engine.busy stuck at 1 ...
           note: survivor 101 (control): rtl/lane/npd_coef_shadow.sv:188: ... copy_step_two
   PASS  goals        6 of 6 items passed
   PASS  record       25 of 25 items passed
   figures: ... synth_cells=42056 die_area_um2=76790 cell_area_um2=6863.8 wire_length_um=5.4549e+05
            power_mw=78.203 period_ns=1.25 setup_slack_ns=0.10773 hold_slack_ns=0.012339
            timed_endpoints=29024 exceptions=29 excepted_endpoints=728 ...
   SIGNOFF OPEN npd_top (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults

The three surviving mutants change no output of the block. 99 fails the
LPI control's unit bench as a bad copy, 101 is shown by ``make
proofs-lane`` to change no output, and 21 fails the top's gate bench as a
bad copy since 618506f, after the release commit (:doc:`top-gates-bench-1`).

Release bars
------------

``signoff run signoff/npd_lane.toml --release -j 4`` and ``signoff run
signoff/npd_top.toml --release -j 5``, each with its own output folder, in
the clean checkout of 9c3e479 (the top's took 64 minutes, beside the
run's own top sign-off for its first half):

.. code-block:: text

   npd_lane:
   PASS  lock         3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS npd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   npd_top:
   PASS  lock         3 of 3 items passed
   PASS  slack        36 of 36 items passed
   FAIL  lvs          6 of 7 items passed
           fail wells: 1016 n-wells reach no tap (fill every row): 607.242,76.68 um, ... and 1011 more [open: tool: ...]
   PASS  goals        6 of 6 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF FAIL npd_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

As for releases 1.0 and 1.1, the release bars fail the open tool row,
``lvs`` on its ``wells`` item, and nothing else.

The own checks' bad-input recipe after its fix
----------------------------------------------

``make clock-report-fails`` at 2d71bb0 in this build:

.. code-block:: text

   FAIL: clk_a spread of 4 lane pins (ps), func SS: 2.6, above the limit of -1
   FAIL: clk_b spread of 4 lane pins (ps), func SS: 11.8, above the limit of -1
   FAIL: clk_a spread of 4 lane pins (ps), func FF: 3.4, above the limit of -1
   FAIL: local gate u_engine/u_corr/u_buffer_gate/u_icg enable setup slack (ps), func SS: -550.7, below the limit of 0
   FAIL: local gate u_engine/u_store/g_row[0].u_row_gate/u_icg enable setup slack (ps), func SS: -1382.7, below the limit of 0
   FAIL: local gate u_engine/u_store/g_row[1].u_row_gate/u_icg enable setup slack (ps), func SS: -1135.8, below the limit of 0
   the clock report failed on every bad input, as it must

Hand-off of release 1.2
-----------------------

``make handoff`` in the clean checkout of 9c3e479 wrote 24 files into
``build/handoff`` from the final databases of this run: GDS, DEF,
netlists with and without physical cells, SPEF and the SDCs of both
levels, the lane's LEF and Liberty at SS, TT and FF as the top reads them,
and the top's LEF and Liberty at SS, TT and FF written from its routed
database and SPEF. The manifest's head:

.. code-block:: text

   Written by ``make handoff`` (flow/handoff/manifest.py) at commit 9c3e479. The tree was clean.
   * lane database: build/npd_lane/6_final.odb ..., SHA-256 6196a93ce128
   * top database: build/npd_top/6_final.odb ..., SHA-256 60f502b684ce
   npd_top.gds   gds-top   flow/npd_top/route.mk (def2stream.py)   build/npd_top/6_final.gds   1161564feb72
   npd_lane.gds  gds-lane  flow/npd_lane/route.mk (def2stream.py)  build/npd_lane/6_final.gds  6afa113bf690
   handoff PASS: 24 files in build/handoff

``make plain-sdc plain-sdc-check`` then wrote the self-contained SDCs (each
mode and corner of both levels) and timed each level with them against
sign-off's report. The first try of ``plain-sdc-check`` stopped because
the top's sign-off report of this build was not yet written (it ran while
the run's top sign-off was running); run again after it:

.. code-block:: text

   level    mode   corner  setup report  sign-off  hand-off  hold report  sign-off  hand-off  ends   result
   npd_top  func   SS      107.73        107.73    107.73    30.04        30.04     30.04     28911  PASS
   npd_top  func   TT      336.70        336.69    336.69    23.13        23.14     23.14     28911  PASS
   npd_top  func   FF      406.66        406.66    406.67    12.34        12.34     12.34     28911  PASS
   npd_top  shift  SS      991.19        991.19    991.19    19.32        19.32     19.31     29000  PASS
   npd_top  shift  TT      1057.64       1057.64   1057.64   22.30        22.30     22.30     29000  PASS
   npd_top  shift  FF      1095.46       1095.46   1095.46   12.34        12.34     12.34     29000  PASS
   npd_lane func   SS      74.80         74.80     74.80     26.79        26.79     26.79     8150   PASS
   npd_lane func   TT      247.70        247.70    247.70    17.14        17.14     17.14     8150   PASS
   npd_lane func   FF      288.24        288.24    288.24    10.10        10.10     10.10     8150   PASS
   npd_lane shift  SS      5481.82       5481.81   5481.81   26.79        26.79     26.79     8150   PASS
   npd_lane shift  TT      5672.34       5672.34   5672.33   17.14        17.14     17.14     8150   PASS
   npd_lane shift  FF      5783.50       5783.50   5783.50   10.10        10.10     10.10     8150   PASS
   plain-sdc-check PASS: 12 runs within 1.0 ps

The hand-off folder is a build result and is not committed; ``make
handoff`` and ``make plain-sdc`` write it again from the final databases.

Pages
-----

Each page was written in the clean checkout of 9c3e479 by its own target
with ``DOC_RUN=top-r12-release-1 DOC_RUN_COMMIT=9c3e479``, one at a time,
and the checkout's page restored after each was copied out, so that each
says the tree was clean: Pin positions (``make pin-table``), Clock report
(``make clock-report-doc``) and Idle power (``make idle-power-doc``). They
are committed after the release commit.

.. code-block:: text

   pin-table PASS: 335 signal pins and 2 rails from build/npd_top/6_final.def into doc/integration_pins.rst
   clock-report-doc PASS: wrote doc/clock_report.rst from 4 sessions, 0 limits missed
   idle-power-doc PASS: wrote doc/idle_power.rst, 3.35%

Each page's head says that it was written at commit 9c3e479 with the tree
clean. The pin page changed only in its head: every pin stands as in
release 1.1. The clock report now lists all 74 gates, each with its
enable's setup and hold slack at SS and FF in both modes.

Figures
-------

Timing at SS in ``func`` unless named. The SRAM figures rest on the
typical-only view and the specification's assumed 3 mW per SRAM, so the
top's power, IR drop and ``clk_adp`` figures are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - This run
     - Release 1.1
   * - top power at TT, sign-off's figure
     - at most 100 mW (release 1.2's goal)
     - 78.2 mW (estimate)
     - 125.4 mW
   * - lane power at TT, sign-off's figure
     - at most 7.2 mW (release 1.2's goal)
     - 5.69 mW
     - 8.05 mW
   * - top setup; hold at SS and FF
     - not negative
     - +107.7 ps; +30.0, +12.3 ps (shift: +19.3, +12.3 ps)
     - +267.9 ps; +5.5 (shift SS), +14.9 ps
   * - flat setup; hold at SS and FF
     - not negative
     - +74.8 ps (the lane's own path); +29.3, +11.2 ps
     - +122.5 ps; +30.6, +8.7 ps
   * - insertion ``clk_a``, ``clk_b``, ``clk_adp``, ``hclk``
     - 600, 600, 350, 350 ps
     - 448.3, 477.7, 347.9 (estimate), 182.1 ps
     - 401.6, 412.6, 338.8, 204.3 ps
   * - skew, the same clocks
     - 100, 100, 80, 80 ps
     - 27.7, 36.8, 61.1 (estimate), 8.9 ps
     - 94.5, 91.0, 70.7, 7.1 ps
   * - a port's four lane clock pins
     - within 30 ps
     - 2.6 ps (A), 11.8 ps (B)
     - 9.4, 7.6 ps
   * - gate enables at SS and FF, both modes
     - not negative
     - all 74: worst +223.2 ps setup, +98.9 ps hold
     - the nine regional gates: +843.6, +116.3 ps
   * - idle power at TT
     - at most 15% of full load
     - 3.35% (estimate): 1.556 mW over 46.492 mW
     - 2.52%
   * - static IR drop
     - 2% share of 3%
     - 0.70% worst rail (estimate)
     - 1.63%
   * - SLVT share
     - at most 32%
     - 0.32%
     - 0.31%
   * - clock pin slew at TT
     - at most 60 ps
     - 57.8 ps
     - 49.8 ps
   * - top pins and outline
     - release 1.1's
     - all 337 pins equal (``pin-positions``); 678.78 x 113.13 um
     - 
   * - well taps
     - every n-well tapped
     - lane 0 of 127 untapped; top 0 of 1,552 (``well-taps``)
     - 0 untapped

Stage times
-----------

The lane from synthesis to its GDS, views and picture: 45 min. The top at
eight threads (placement at four): synthesis to detailed placement about
50 min, clock tree 51, scan clock, balance, global route, shift legs and
shift hold 21, detailed route 40, ECO 58 (its router stopped with DRT-1231
in the first try and routed in the second, as in top-r12-signoff-2), power
recovery 6, power shift and final 3; 3 h 5 min in all. The top's sign-off
took 46 min beside the own checks, the longest of which was
``idle-power`` (23 min).

Not run
-------

No second release run was made after the recipe's fix. Releases 1.0 and
1.1 were not built again in this session (see :doc:`release-rebuild-1`).
