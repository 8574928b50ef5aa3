NPD release notes
=================

Every release of NPD implements both levels, ``npd_lane`` and ``npd_top``, to
GDS from one commit. Release 1.3 is in progress on main. It adds spare cells
for metal-only ECOs in both levels, a known start of the coefficient store's
turn counter (NPD design review, Review of release 1.2: power recovery, P4)
and margin on the ``clk_adp`` insertion delay, at release 1.2's function,
speed, power goals, outline and pins (NPD block specification, Release 1.3).
Its notes will be added here when it is released.

Each release is rebuilt from its own commit, in a clean clone with an empty
``build/`` (a link to a folder elsewhere serves), with the installed tools.
Main no longer holds release 1.1's ECO stages: the marker's RTL and bench
change is part of ``rtl/`` and ``tb/``, and main implements both levels again.

Timing figures are at the slow corner in functional mode unless named. The
top's figures rest on the lane's Liberty view and the SRAM's typical-only
view, and its IR drop and power on the assumed 3 mW per SRAM, so they are
estimates where marked. The limits in the tables are those of release 1.2.

Release 1.2
-----------

Release 1.2 is commit 9c3e479. It recovers power by clock gates and a
coefficient store that stands still, at release 1.1's function, speed,
outline and pins (NPD block specification, Release 1.2: power recovery). Its RTL and benches are release 1.1's
with the wake marker's patch folded in, and both levels are implemented
again from them. The design is **not signed off**: the top is open on the
tool's LVS ``wells`` row, as releases 1.0 and 1.1 were.

What changed
~~~~~~~~~~~~

The review of release 1.2 raised P1 to P10 (NPD design review, Review of
release 1.2: power recovery). The RTL adds 34 clock gates and the still coefficient store. Each
changed unit has a proof against release 1.1's unit, with bad copies that the
proof must reject (``make proofs-lane``, ``make proofs-top``).

The top balances its own registers on ``clk_a`` and ``clk_b`` to the middle
of the lanes' flop arrivals, which the lane's stage ``clock_arrivals`` writes.
In the first whole run, balanced to the link registers as before, the routed
top's skew was 149.5 and 153.8 ps against 100 (run top-r12-signoff-1). The
top's power recovery keeps only Vt swaps, since resizing lost the wires of
2,713 nets and its router stopped with DRT-1231.

Since release 1.2 the lane has clock gates, so the plain SDC check's lane
sessions read the same edited sequential views as the top's. With the kit's
views they left the gated flops untimed in ``shift`` (run top-r12-signoff-2,
where ``make handoff``, ``make plain-sdc`` and ``make plain-sdc-check`` then
passed on that run's build as a trial).

The release run
~~~~~~~~~~~~~~~

The release run, top-r12-release-1, is one ``make signoff`` at 9c3e479 from
an empty ``build/``, with every stage of both levels run in it, then ``signoff
run --release`` on both levels, the hand-off and the generated pages, all at
9c3e479 in a clean checkout. Its final layouts are byte for byte those of run
top-r12-signoff-2, and so is its picture.

.. figure:: ../runs/images/top_r12_release_1.png
   :alt: release 1.2's top in its release run top-r12-release-1

   Release 1.2's top in its release run top-r12-release-1 (the same layout as
   top-r12-signoff-2): the eight lanes, the link regions under them and the
   SRAM cluster. The symbol clocks' delay chains are in the first colour, the
   lane, SRAM and register gates in the second.

In the release run the lane gives SIGNOFF PASS with 28 checks passed, and
``--release`` passes it too. The top gives SIGNOFF OPEN with 29 checks passed
and only the tool's LVS ``wells`` row open, and ``--release`` fails it on that
row alone. The ``wells`` row was tried again on release 1.2's top in runs
top-r12-signoff-2 and top-r12-release-1, with the same 1,016 n-wells counted
untapped. ``make signoff`` reported 22 steps passed and 2 failed: the top's
sign-off, which it counts as a miss while an item is open, and
``clock-report-fails``, whose recipe misjudged a check that had failed on both
bad inputs for the planted reasons (a SIGPIPE race, fixed at 2d71bb0 after the
release; the run record has the logs). Every other own check passed on the
final layouts and failed on its bad input. The top's power at TT, sign-off's
figure over the workload, fell from 125.4 to 78.2 mW against the goal of 100,
and the lane's from 8.05 to 5.69 mW against 7.2.

The run took 4 h 37 min from an empty ``build/`` with the defaults: the lane
45 minutes to GDS, the top 3 h 5 min (tree 51 minutes, detailed route 40, ECO
58 with one retry of its router), and the top's sign-off 46 minutes beside the
own checks, which run in three groups side by side.

Figures
~~~~~~~

Power before and after is sign-off's figure at TT, by unit in run
top-r12-signoff-2. The SRAM figures rest on the typical-only view and the
specification's assumed 3 mW each, so they and the totals are estimates.

.. list-table:: Power at TT (mW)
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
   * - eight lanes, each at its own run's figure
     - 64.40 (8.05 each)
     - 45.54 (5.692 each)
   * - eight SRAMs: assumed 24.00, views and wrapper cells
     - 50.54
     - 26.12
   * - the top's clock tree
     - 3.90
     - 2.25
   * - the coefficient store
     - 2.81
     - 0.57
   * - the rest of the top's cells
     - 3.77
     - 3.73
   * - total
     - 125.4
     - 78.2

The other figures come from the release run top-r12-release-1, whose layouts
and figures equal those of run top-r12-signoff-2.

.. list-table:: Release 1.2 (9c3e479, top-r12-release-1)
   :header-rows: 1

   * - Target
     - Limit or goal
     - Result
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN: 29 passed, none failed, open: LVS ``wells`` (the tool
       fault: 1,016 again); ``--release`` fails on that row alone
   * - lane sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 passed; ``--release`` passes
   * - top power at TT, sign-off's figure
     - at most 100 mW (release 1.2's goal)
     - 78.2 mW (estimate: the SRAMs' 24 mW are the specification's assumption
       and their views typical only)
   * - lane power at TT, sign-off's figure
     - at most 7.2 mW (release 1.2's goal)
     - 5.69 mW: clock 0.47, sequential 1.17, combinational 4.04
   * - wake marker
     - one marker at each wake's symbol 0, none elsewhere
     - every marker due seen in every bench run, 0 misses (up to 60 in one
       run)
   * - throughput, sample to decision
     - 1 symbol per clock, at most 5 clocks
     - 1.0, 3
   * - top setup
     - not negative
     - +107.7 ps; +74.8 ps flat (the lane's own path)
   * - top hold at SS and FF
     - not negative
     - +30.0 ps (func SS), +12.3 ps (func FF), +19.3 and +12.3 ps (shift);
       flat +29.3 ps (SS), +11.2 ps (FF)
   * - insertion delay
     - 600 ps ``clk_a``/``clk_b``, 350 ps ``clk_adp``/``hclk``
     - 448.3, 477.7, 347.9 (estimate), 182.1 ps
   * - skew
     - 100 ps symbol, 80 ps top-only
     - 27.7, 36.8, 61.1 (estimate), 8.9 ps
   * - a port's four lane clock pins
     - within 30 ps
     - 2.6 ps (A), 11.8 ps (B)
   * - gate enables at SS and FF
     - not negative
     - all 74 (9 regional, 25 local at the top, 5 in each lane): worst
       +223.2 ps setup, +98.9 ps hold
   * - static IR drop
     - 2% share of 3% at the top
     - 0.70% worst rail (estimate)
   * - idle power at TT
     - at most 15% of full load
     - 3.35% (estimate): quiet 1.556 mW over workload 46.492 mW
   * - SLVT share
     - at most 32%
     - 0.32%
   * - LMS round
     - ``512*TAPS + 128`` = 14,464 cycles
     - 14,446
   * - clock pin slew at TT
     - at most 60 ps
     - 57.8 ps
   * - routing, DRC
     - no violation
     - 0 routing violations; no DRC marker beyond a stock block's (164 of
       816 windows)
   * - top pins and outline
     - release 1.1's
     - all 337 pins equal in name, use, direction, layer and box
       (``pin-positions``); 678.78 x 113.13 um, 10.8 um channels
   * - cells
     - top about 33,000 own
     - 42,056 synthesised (the still store, design review P5)
   * - locked benches
     - every run passes
     - every run on the RTL and both netlists; coverage and mutants within
       their bars

Weaknesses
~~~~~~~~~~

- The lane's flops take the clock about 55 ps later after its pin than in
  release 1.1, and spread over 24 to 25 ps at each edge against 11 to 15 (run
  top-r12-signoff-2 reads both lanes again; the 55 and 36 ps that earlier
  records gave mixed early and late arrivals). Its setup slack fell from
  +122.5 to +74.8 ps. The top now delays its own symbol-clock registers by
  about 130 ps to meet them, with 3 to 14 delay buffers on each of 26
  branches.
- ``clk_adp`` insertion is 347.9 ps against 350 on the final top (an
  estimate, its latest sinks the SRAM read pins), 2.1 ps of margin. The clock
  pin slew at TT is 57.8 ps against 60.
- The top's power recovery keeps only Vt swaps (2,601 cells) and drops the
  1,333 resizes it finds, because resizing on the routed top lost the wires of
  every changed cell's nets and its router stopped with DRT-1231. The lane's
  stage still resizes. So the top has no stage that downsizes cells after
  routing, as the lane has. The recovery saves 0.2% of OpenSTA's estimate of
  the top's own power, and the power goal is met by the gates and the still
  store.
- The table and taps groups of the lane's commit gates keep hold multiplexers
  that functional mode does not need (145 um2), because the proofs leave
  ``scan_en`` free (run lane-gates-1).
- The lane's proofs read release 1.1's units from commit 5376641 with ``git
  show``, so they fail in a clone without that commit.
- Two crossing faults of every release up to 1.2, fixed on main (NPD
  block specification, LPI and clock gating). A port's release request fell
  on any state other than
  QUIET before the engine had acknowledged it, so a short excursion out of
  QUIET (ACTIVE for 2 samples, QUIET for 8, SLEEP for 2) could let the
  acknowledge of the withdrawn request grant the next one and reopen the
  gates in QUIET, with a wake marker. And the register file took the engine
  reset's clear of the skip toggles as skips (STATUS.SKIP set with no skip)
  and could take the clear of the Gray-coded round count at different edges
  (ROUNDS reading a count the engine never held for an ``hclk`` cycle).
  Neither loses data: only whole coefficient sets reach the lanes.
- The top's own logic grew from 33,234 to 42,056 cells, mostly the still
  store's multiplexers (design review P5), and its wire length from 401,084
  to 545,488 um.
- Sign-off's draw of mutants at the top keeps three alive (all three in logic
  older than release 1.2), each of which changes no output of the block: the
  engine gate's test enable held at 1 (21), the engine gate's enable held open
  by ``busy`` (99), and the lane's ``copy_step_two`` after reset (101). The
  LPI unit bench's ``lpi-fails`` fails 99 as a bad copy, ``make proofs-lane``
  shows that 101 changes no output, and, after the release commit, the gate
  bench ``make -C tb/unit top-gates`` fails 21 as a bad copy
  (``top-gates-fails``, run top-gates-bench-1).
- Release 1.2's gate proofs, at its commit, show that each gate passes every
  edge its registers need, but not that it stays shut otherwise, so a gate
  held open passed them. Since the commits after the release, the top's proofs
  check that each gate passes an edge only for its own enable term, reset or
  test, and the lane's that each gate passes an edge only for its enable net
  or ``scan_en``. A lane gate opened by too wide an enable term would still
  pass the lane's (run top-gates-bench-1).
- In the release run, ``clock-report-fails`` was reported failed by its recipe
  although the check failed on both bad inputs for the planted reasons. The
  recipe piped ``grep`` into ``head`` under ``pipefail``, and ``grep`` took
  SIGPIPE (run top-r12-release-1). The fix (2d71bb0) is after the release
  commit, so ``make signoff`` at 9c3e479 can report this step failed again by
  chance.
- The release run ran in the main checkout while later commits that change no
  file the run reads landed on main. The release bars, hand-off and pages ran
  in a clean checkout of 9c3e479.

Run records
~~~~~~~~~~~

- `top-r12-release-1 <../runs/top-r12-release-1.rst>`__, the release run,
  release bars, hand-off and pages
- `top-r12-signoff-2 <../runs/top-r12-signoff-2.rst>`__, the same layouts,
  power by unit and the hand-off trial
- `top-r12-signoff-1 <../runs/top-r12-signoff-1.rst>`__, the first whole run
  on the new lane and its skew miss
- `power-baseline-1 <../runs/power-baseline-1.rst>`__, release 1.1's power by
  unit and group
- `lane-r12-1 <../runs/lane-r12-1.rst>`__,
  `lane-r12-2 <../runs/lane-r12-2.rst>`__,
  `lane-r12-3 <../runs/lane-r12-3.rst>`__ and
  `lane-gates-1 <../runs/lane-gates-1.rst>`__, the lane with its clock gates
- `top-r12-base-1 <../runs/top-r12-base-1.rst>`__ and
  `top-r12-gates-1 <../runs/top-r12-gates-1.rst>`__ to
  `top-r12-gates-4 <../runs/top-r12-gates-4.rst>`__, the top's gates to
  global route
- `top-gates-bench-1 <../runs/top-gates-bench-1.rst>`__, after the release
  commit: the top's gate bench and the gate proofs shut out of test

Rebuilding
~~~~~~~~~~

From the clone's root at 9c3e479:

#. ``make signoff`` (about 4 h 40 min; its ``clock-report-fails`` step can be
   reported failed by the recipe's SIGPIPE race, fixed at 2d71bb0, so read its
   log)
#. ``signoff run signoff/npd_lane.toml --release`` and ``signoff run
   signoff/npd_top.toml --release``, each with its own ``--out``
#. ``make handoff``, then ``make plain-sdc plain-sdc-check`` after the top's
   sign-off report is written
#. each of ``make pin-table``, ``make clock-report-doc`` and ``make
   idle-power-doc`` with ``DOC_RUN=NAME DOC_RUN_COMMIT=9c3e479``, from a clean
   tree, restoring the page after each

Results are in ``build/signoff_run/`` and ``build/handoff/``.
``signoff run signoff/npd_top.toml --release`` applies the release bars at
this commit.

The build has these stage targets at 9c3e479. Each saves a database and
reruns only when the content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Stage targets
     - Result
   * - ``synth-lane`` to ``place-lane``, ``cts-lane``, ``grt-lane``,
       ``route-lane``, ``power-lane``, ``final-lane``, ``gds-lane``
     - lane stages, each saving a database in ``build/npd_lane/`` (the power
       recovery stage between routing and fill, with its report in
       ``reports/5_5_power_report.txt``)
   * - ``abstract-lane``
     - lane LEF and Liberty, one corner per session, from the routed lane
   * - ``synth-top`` to ``place-top``, ``cts-top``, ``grt-top``,
       ``route-top``, ``eco-top``, ``final-top``, ``gds-top``
     - top stages in ``build/npd_top/`` (the scan clock and balance stages run
       between ``cts-top`` and ``grt-top``, the shift legs and shift hold
       stages, which balance the scan clock's legs again and then repair shift
       hold, between ``grt-top`` and ``route-top``, and the ECO stages, which
       repair slew, capacitance and hold in both modes on the routed top's
       extraction and route the changed nets again, between ``route-top`` and
       ``final-top``, with their report in ``reports/5_4_eco_report.txt``;
       ``power-top`` then runs the power recovery stage on the ECO's database
       and its shift figures, with the report in
       ``reports/5_5_power_report.txt``)
   * - ``image-lane``, ``image-lane-route``, ``image-top``,
       ``image-top-route``
     - layout pictures
   * - ``check-floorplan-lane``, ``check-floorplan-top``, ``bad-inputs``
     - floorplan and scan target check, and its failure on bad inputs

``make signoff`` runs the project's own checks on the final layouts. Each
check has a ``-fails`` target that runs it on a bad input.

.. list-table::
   :header-rows: 1

   * - Own check
     - Target
     - What it does
   * - scan shift
     - ``scan-shift-lane``, ``scan-shift-top``
     - traces every chain in the routed netlist and shifts patterns through
       all of them in a gate-level simulation
   * - four-state
     - ``four-state-lane``, ``four-state-top``
     - Icarus from all-unknown registers, resets at their minimum length; no
       control output may stay unknown
   * - flat timing
     - ``flat-timing``
     - OpenSTA on both routed netlists with each lane copy's SPEF, ``func``
       and ``shift`` at SS and FF
   * - clock report
     - ``clock-report``
     - trunk tap, gate and lane clock pin arrivals, insertion and skew per
       domain, every gate enable's setup and hold (regional and local gates),
       at SS and FF in func and shift
   * - SLVT share
     - ``slvt-share``
     - cells by threshold flavour over both levels
   * - lane utilisation
     - ``lane-utilisation``
     - placed and routed cell area over the lane's core
   * - idle power
     - ``idle-power``
     - standard-cell power at TT from gate-level activity of the top bench's
       quiet and workload windows
   * - well taps
     - ``well-taps``
     - every merged n-well of the lane's and the top's GDS holds an n-tap of a
       tap cell
   * - pin positions
     - ``pin-positions``
     - every top pin's name, use, direction, layer and box against release
       1.1's pin table

Release 1.1
-----------

Release 1.1 is commit 5376641. It adds the wake markers ``dec_a_wake`` and
``dec_b_wake``, which close design review S8, as a functional ECO on release
1.0's routed top: the RTL and bench change is a patch in ``eco/wake/``, and
every step after it is a script on the released database (NPD block
specification, Release 1.1 ECO; NPD design review, Review of release 1.1: the
wake marker). The release was built at its own commit. The design is **not
signed off**.

What changed
~~~~~~~~~~~~

Release 1.1's RTL change was the patch ``eco/wake/rtl.patch`` at its own
commit, and main holds it in ``rtl/``. The specification's lock now holds
release 1.1's block-level benches and the cases they read, not ``rtl/``.
Release 1.1's patched copy is no longer part of ``make ci``, since its patches
are in ``rtl/`` and ``tb/``.

The top of release 1.1 gives SIGNOFF OPEN with every check passed but the
tool's LVS ``wells`` row, as release 1.0's top did, and the lane is release
1.0's with its SIGNOFF PASS. ``signoff run --release`` on the ECO's
configuration passes 30 checks and fails only ``lvs``, since the release bars
fail the open tool row. The release run is top-signoff-wake-1, and
top-release-2 holds the release bars, release 1.0's top run through sign-off
again from the same checkout (SIGNOFF OPEN on the same row), and the
hand-off.

Figures
~~~~~~~

The figures come from run top-signoff-wake-1 (``make signoff-1.1`` at
5376641) unless another run is named. Release 1.1's power by unit is the
first column of release 1.2's power table.

.. list-table:: Release 1.1 (5376641, top-signoff-wake-1)
   :header-rows: 1

   * - Target
     - Limit or goal
     - Result
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN: 30 passed, none failed, open: LVS ``wells`` (a tool fault)
   * - lane sign-off
     - SIGNOFF PASS
     - release 1.0's lane: SIGNOFF PASS, 28 passed
   * - top power at TT, sign-off's figure
     - at most 100 mW (release 1.2's goal)
     - 125.4 mW (estimate)
   * - lane power at TT, sign-off's figure
     - at most 7.2 mW (release 1.2's goal)
     - 8.05 mW: clock 1.65, sequential 2.37, combinational 4.03
   * - wake marker
     - one marker at each wake's symbol 0, none elsewhere
     - 137 markers seen of 137 due over the 12 bench runs, 0 misses
   * - marker outputs
     - 560 ps output delay
     - setup +392.3 ps (``dec_a_wake``) and +421.4 ps (``dec_b_wake``) at SS
   * - ECO's footprint
     - what ``[frozen]`` names, with named exceptions
     - 34 cells added, 0 moved, resized or removed; 81 nets routed again;
       outline, lanes, SRAMs, other pins, M8 and M9 unchanged
   * - throughput, sample to decision
     - 1 symbol per clock, at most 5 clocks
     - 1.0, 3
   * - top setup
     - not negative
     - +267.9 ps; +122.5 ps flat
   * - top hold at SS and FF
     - not negative
     - +5.5 ps (shift SS), +14.9 ps (func FF), +11.1 ps (shift FF); flat
       +30.6, +8.7 ps
   * - insertion delay
     - 600 ps ``clk_a``/``clk_b``, 350 ps ``clk_adp``/``hclk``
     - 401.6, 412.6, 338.8 (estimate), 204.3 ps
   * - skew
     - 100 ps symbol, 80 ps top-only
     - 94.5, 91.0, 70.7, 7.1 ps
   * - a port's four lane clock pins
     - within 30 ps
     - 9.4 ps (A), 7.6 ps (B)
   * - gate enables at SS and FF
     - not negative
     - the nine regional gates: +843.6 ps, +116.3 ps
   * - static IR drop
     - 2% share of 3% at the top
     - 1.63% worst rail (estimate)
   * - idle power at TT
     - at most 15% of full load
     - 2.52% (estimate)
   * - SLVT share
     - at most 32%
     - 0.31%
   * - LMS round
     - ``512*TAPS + 128`` = 14,464 cycles
     - 14,446
   * - clock pin slew at TT
     - at most 60 ps
     - 49.8 ps
   * - routing, DRC
     - no violation
     - 0 routing violations, no DRC marker beyond a stock block's
   * - cells
     - top about 33,000 own
     - 33,218 synthesised, 38,258 routed
   * - locked benches
     - every run passes
     - every run on the RTL and both netlists; coverage and mutants within
       their bars

Weaknesses
~~~~~~~~~~

Each is written up in its run record.

- The release run's ``build/`` started empty at 7190526 with release 1.0's
  ``make signoff``, and ``make signoff-1.1`` then ran at 5376641 in that
  build. Release 1.0's stage inputs are byte for byte the same at both
  commits, so make's content stamps kept those stages and built the ECO and
  everything after it. No single run from an empty ``build/`` at 5376641 was
  made.
- 38 released nets were routed again besides the 43 that the change touches,
  because their wires crossed a new cell or broke a corner spacing rule with a
  new wire. No clock net but the two LPI leaves that take the new flops was
  among them.
- The top bench's check of a gate reopening when ``rst_adp_n`` is asserted has
  not been seen to pass or fail on such a reopening, because the design never
  made one in the top's runs. The LPI control's unit bench now makes
  reopenings of one to three lane edges and checks their flush and marker,
  and fails on two bad copies (run lpi-reopen-bench-1). At the top at most one
  lane edge can reopen, by reading of the RTL.

Run records
~~~~~~~~~~~

- `top-signoff-wake-1 <../runs/top-signoff-wake-1.rst>`__, the release run
- `top-release-2 <../runs/top-release-2.rst>`__, the release bars, release
  1.0's top through sign-off again, the hand-off and pages
- `top-wake-eco-1 <../runs/top-wake-eco-1.rst>`__,
  `top-wake-bench-1 <../runs/top-wake-bench-1.rst>`__,
  `top-wake-bench-2 <../runs/top-wake-bench-2.rst>`__,
  `top-wake-checks-1 <../runs/top-wake-checks-1.rst>`__ and
  `top-handoff-2 <../runs/top-handoff-2.rst>`__, the ECO on a copy of release
  1.0's database
- `lpi-reopen-bench-1 <../runs/lpi-reopen-bench-1.rst>`__, gates reopening on
  ``rst_adp_n``
- `release-rebuild-1 <../runs/release-rebuild-1.rst>`__, the first stage
  rebuilt from 5376641

Rebuilding
~~~~~~~~~~

From the clone's root at 5376641:

#. ``make signoff-1.1`` (release 1.0's levels, then the ECO: ``wake-source
   wake-synth wake-gds wake-image``, its sign-off and own checks)
#. ``make handoff-1.1 handoff-1.1-check``
#. ``make docs-wake DOC_RUN=NAME DOC_RUN_COMMIT=5376641``

Results are in ``build/signoff_wake_run/`` and ``build/handoff_1.1/``.
``signoff run signoff/npd_top_wake.toml --release`` applies the release bars
at this commit. The hand-off folder of release 1.1 is written at its own
commit, and its plain SDCs are kept in ``constraints/handoff/1.1``. The first
stage was run again from a clean clone at 2026-12-26 with the tools installed
then (run release-rebuild-1).

Release 1.0
-----------

Release 1.0 is commit 227ac9c. It closed the specification, the design
review, the bit-exact model, the RTL, both testbenches, constraints for
``func`` and ``shift`` at both levels, the lane with SIGNOFF PASS, and the top
to GDS with every check but the tool's ``wells`` row passing (run
top-signoff-8). The design is **not signed off**.

What it holds
~~~~~~~~~~~~~

The RTL is frozen at commit 9495dd1, which added the lane's wake flush
(design review S5). Later RTL changes need a reason from a report, a review or
a failing test. Release 1.0 has one, 6c6321f, which gives the lane's loop
registers a known start on reset, because the four-state check failed.

At the freeze the placed lane holds 2,701 um2 of cells, which at 58%
utilisation gives a 70.74 um square. With 10.8 um channels, a 40.23 um band
and 1.08 um margins, the strip is 113.13 um high and, at 6:1, 678.78 um wide.
These outlines are goals in each level's locked limits (``die_area_um2``).

Figures
~~~~~~~

The figures come from run top-signoff-8 at 227ac9c unless another run is
named.

.. list-table:: Release 1.0 (227ac9c, top-signoff-8)
   :header-rows: 1

   * - Target
     - Limit or goal
     - Result
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN: 27 passed, open: LVS ``wells``, ``record``
       (top-signoff-8); again at 5376641: 29 passed, open: LVS ``wells``
       (top-release-2)
   * - lane sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - top power at TT, sign-off's figure
     - at most 100 mW (release 1.2's goal)
     - 125.4 mW (estimate)
   * - lane power at TT, sign-off's figure
     - at most 7.2 mW (release 1.2's goal)
     - 8.05 mW: clock 1.65, sequential 2.37, combinational 4.03
   * - wake marker
     - one marker at each wake's symbol 0, none elsewhere
     - no marker (design review S8)
   * - throughput, sample to decision
     - 1 symbol per clock, at most 5 clocks
     - 1.0, 3
   * - top setup
     - not negative
     - +267.9 ps; +122.5 ps flat
   * - top hold at SS and FF
     - not negative
     - +5.5 ps (shift SS), +14.9 ps (func FF), +11.6 ps (shift FF); flat
       +30.6, +8.7 ps
   * - insertion delay
     - 600 ps ``clk_a``/``clk_b``, 350 ps ``clk_adp``/``hclk``
     - 401.6, 412.6, 338.7, 204.3 ps
   * - skew
     - 100 ps symbol, 80 ps top-only
     - 94.5, 91.0, 70.7, 7.1 ps
   * - a port's four lane clock pins
     - within 30 ps
     - 9.4 ps (A), 7.6 ps (B)
   * - gate enables at SS and FF
     - not negative
     - the nine regional gates: +843.6 ps, +116.3 ps
   * - static IR drop
     - 2% share of 3% at the top
     - 1.26% (VDD), 1.63% (VSS)
   * - idle power at TT
     - at most 15% of full load
     - 2.51%
   * - SLVT share
     - at most 32%
     - 0.31%
   * - LMS round
     - ``512*TAPS + 128`` = 14,464 cycles
     - 14,446
   * - clock pin slew at TT
     - at most 60 ps
     - 49.8 ps
   * - routing, DRC
     - no violation
     - 0 routing violations, no DRC marker beyond a stock block's
   * - cells
     - top about 33,000 own
     - 32,963 synthesised, 38,224 routed
   * - locked benches
     - every run passes
     - every run on the RTL and both netlists; coverage and mutants within
       their bars

Weaknesses
~~~~~~~~~~

- The top is open on the tool's LVS ``wells`` row, and in run top-signoff-8
  also on ``record``. Run top-release-2, at 5376641, left only ``wells``
  open.
- The block has no wake marker (design review S8), which release 1.1 adds.

Run records
~~~~~~~~~~~

- `top-signoff-8 <../runs/top-signoff-8.rst>`__, the release run
- `top-release-1 <../runs/top-release-1.rst>`__, the record, release bars and
  hand-off views
- `top-signoff-7 <../runs/top-signoff-7.rst>`__, the whole build from an empty
  ``build/``
- `lane-signoff-2 <../runs/lane-signoff-2.rst>`__ and
  `lane-signoff-3 <../runs/lane-signoff-3.rst>`__, the lane after the wake
  flush and with the loop's reset
- `handoff-sdc-1 <../runs/handoff-sdc-1.rst>`__, the plain SDCs
- `release-rebuild-1 <../runs/release-rebuild-1.rst>`__, the first stage
  rebuilt from 227ac9c

Rebuilding
~~~~~~~~~~

From the clone's root at 227ac9c:

#. ``make signoff``
#. ``make handoff`` and ``make plain-sdc``
#. ``make clock-report-doc idle-power-doc pin-table DOC_RUN=NAME
   DOC_RUN_COMMIT=227ac9c``

Results are in ``build/signoff_run/`` and ``build/handoff/``. ``signoff run
signoff/npd_top.toml --release`` applies the release bars at this commit.
From an empty ``build/``, ``make signoff`` took 3 h 7 min on eight threads in
run top-signoff-7 (with a scratch run of four threads beside it for half an
hour). The plain SDCs of release 1.0 are in ``constraints/handoff/1.0``. In
run handoff-sdc-1 they took 6 minutes to write and 3 to check, and every
slack came within 0.007 ps of sign-off's at SS, TT and FF in both modes. The
first stage was run again from a clean clone at 2026-12-26 with the tools
installed then (run release-rebuild-1).
