# NPD: noise-predictive RFI suppressor

NPD removes coloured noise and radio-frequency interference from the FFE output
of a dual-port 10GBASE-T receiver. In each of the eight pairs a lane predicts
the noise from past noise with a 28-tap predictor, subtracts the prediction
and slices the result with a modulo PAM16 slicer that follows the link's
Tomlinson-Harashima precoding, one symbol per 800 MHz clock. A shared 400 MHz
block-LMS engine takes a 1,024-sample noise snapshot of one pair at a time into
that pair's SRAM, correlates it and writes leaky coefficient updates back. The block is
SystemVerilog in ASAP7, synthesised with OpenROAD-flow-scripts and laid out by
our own Tcl stages. Eight hardened `npd_lane` instances sit in one row of a 6:1
strip above a band with the SRAMs, the lane links and the engine.

Release 1.2 (commit 9c3e479) is the current release. Main carries the work
towards release 1.3, which adds spare cells, a known start of the coefficient
store's turn counter and margin on the `clk_adp` insertion delay (NPD block
specification, Release 1.3). Each release's changes, figures, weaknesses, run
records and rebuild commands are in the [release notes](doc/release_notes.rst).

![release 1.2's top, run top-r12-release-1](runs/images/top_r12_release_1.png)

## Towards release 1.3

Main holds release 1.3's specification and its review (NPD design review,
Review of release 1.3, T1 to T23), the store turn's restart with its proofs
and the four-state check to every pair's second COMMIT, spare groups in
both levels with their check in CI and in `make signoff`, the clock
report's tree slew, and the flow's fixes for what release 1.3's first whole
run missed. It also fixes two crossing faults that every release up to 1.2
has (release notes, Release 1.2, Weaknesses): each port's release request
falls only once the engine has acknowledged it, or at once while the port sees
the engine in reset (the port then waits up to 24 cycles before it asks
again, so that no stale acknowledge is taken as a grant), and
the register file takes no skip and reads ROUNDS as 0 while it sees the
engine's reset, so an engine reset alone sets no STATUS.SKIP bit and shows no
ROUNDS value that the count never held. The LPI control's unit bench and the
status crossing's bench fail on bad copies of the RTL that carry each fault
(`lpi-fails`, `status-cross-fails`). The top's ECO mends, once, each net
of the top's own clock trees whose slew at SS is above its tree's target,
by moving a root buffer next to its root mux or sizing up a buffer. Main's
layouts are those of run [top-r13-5](runs/top-r13-5.rst) (84e01c9): both
levels from an empty build to the top's detailed route, then the top from
the ECO on in a copy of that build, so a development run. The lane is
SIGNOFF PASS and the top SIGNOFF OPEN on `wells` alone, with `record`
passing against top-r13-4's figures. Two of the project's own checks fail
on that top and are open: `clock-report` (the `clk_b` tree's slew at TT)
and `four-state-top` (two gradient registers of the engine's update stay
unknown in the four-state simulation, where their two-valued input is 0;
run top-r13-4, The four-state failure).

The release run of 1.3 has not been made. Its first attempt, at 78721e1
from an empty build in a clean clone, stopped in the top's ECO (T23, fixed
at b918b53); the same build, brought to b918b53 and resumed from the ECO,
is the development run [top-r13-2](runs/top-r13-2.rst). Its figures, from
before the crossing fixes, and those of top-r13-4 and top-r13-5 are below.

| Item | Target | First whole run (lane-r13-1, top-r13-1) | top-r13-2 (b918b53, resumed from the ECO) | top-r13-4 (5caa1b1) | top-r13-5 (84e01c9, main's layout) |
|---|---|---|---|---|---|
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, 5.77 mW | SIGNOFF PASS, 28 passed with the `lock` item, 5.77 mW; `--release` passes | SIGNOFF PASS, 28 passed with the `lock` item, 5.77 mW | SIGNOFF PASS, 28 passed with the `lock` item (lane built at 443e002, the same lane) |
| top sign-off | PASS, or OPEN on the tool's `wells` row alone | SIGNOFF FAIL, 25 passed: M6 spacing at the wide trunk, clock slew at the LPI control's `clk_adp` spares, 8 slew pins in the store, shift hold at FF on two inputs (-9.0 ps); open: `wells` | SIGNOFF OPEN, 29 passed, open: `wells` alone (1,016 again); setup +118.45 ps, hold +10.0 ps | SIGNOFF FAIL in `make signoff`, 28 passed: `record` alone (setup +211.3 ps against release 1.2's +107.7); open: `wells` (1,016 again); with the figures recorded from it, SIGNOFF OPEN on `wells` alone; `gatesim` passes (r5 included) | SIGNOFF OPEN, 29 passed, open: `wells` alone (1,016 again); `record` passes against top-r13-4's figures; setup +194.2 ps, hold +14.5 ps |
| top power at TT | at most 100 mW | 79.06 mW (estimate; release 1.2: 78.2) | 79.17 mW (estimate) | 79.19 mW (estimate) | 79.20 mW (estimate) |
| spare cells | about 1% of each level, in every region | lane 216 of 21,121 cells (12 groups), top 540 beside 41,888 synthesised (30 groups) | the same groups; the floorplan and scan check passes on both final databases | the same groups; the floorplan and scan check passes on the final top | the same groups; the floorplan and scan check passes on the final top |
| `clk_adp` insertion at SS | at most 335 ps | 331.4 ps (estimate), skew 83.9 ps against 80 | 312.6 ps (estimate), skew 32.3 ps | 326.6 ps (estimate), skew 34.7 ps | 326.9 ps (estimate) |
| clock pins at TT | at most 55 ps | 76.7 ps at the LPI's `clk_adp` spares; links 34.6 and 42.0 ps (release 1.2: 57.8) | 45.2 ps (`clk_adp`) | 45.0 ps (`clk_adp`) | 45.3 ps (`clk_adp`) |
| each tree's slew at SS and TT | not above release 1.2's | `clk_a` 84.5 ps at SS against 82.6, `clk_adp` 110.4 and 107.8 ps against 90.8 and 87.7 | `clk_b` 64.4 ps at TT against 63.6, at a trunk net whose west half lost its M6 route, so `clock-report` fails; every other tree under its figure | `hclk` 106.3 ps at SS and 72.9 at TT against 103.7 and 71.2, `clk_b` 69.5 ps at TT against 63.6, so `clock-report` fails; every other tree under its figure | `hclk` 68.5 and 47.2 ps (the root buffer moved next to its mux); `clk_b` 70.4 ps at TT against 63.6 at the same pin, whose 79 um wire sets its slew, so `clock-report` fails; every other tree under its figure |
| four-state, no deposit | every pair's second COMMIT | passes on the final netlists (31,251 `clk_adp` cycles); fails on release 1.2's turn | passes on the final netlists with no deposit: 31,251 `clk_adp` cycles (lane b3's second COMMIT at 31,108), 296,763 samples, none unknown; fails on release 1.2's turn | fails: `gradient[32]` and `[33]` of the engine's update stay unknown from the start (their D is `q & ~q` of their own output, 0 in two-valued logic), so the store's heads and then both ports' decisions are unknown; fails on release 1.2's turn too | fails on the same groups as top-r13-4 (the update's logic is that netlist's); fails on release 1.2's turn too |
| idle power at TT | at most 15% | 3.37% (estimate) | 3.52% (estimate): quiet 1.671 mW over workload 47.505 mW | 3.49% (estimate): quiet 1.660 mW over workload 47.536 mW | 3.50% (estimate): quiet 1.666 mW over workload 47.549 mW |

## Targets and results

The design is **not signed off**, since the top is open on the tool's LVS
`wells` row. The figures come from the release run
[top-r12-release-1](runs/top-r12-release-1.rst), whose layouts and figures
equal those of run [top-r12-signoff-2](runs/top-r12-signoff-2.rst). Timing is
at the slow corner in functional mode unless named. The top's figures rest on
the lane's Liberty view and the SRAM's typical-only view, and its IR drop and
power on the assumed 3 mW per SRAM, so they are estimates where marked.

| Target | Limit or goal | Release 1.2 (9c3e479, top-r12-release-1) |
|---|---|---|
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 passed, none failed, open: LVS `wells` (the tool fault: 1,016 again); `--release` fails on that row alone |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed; `--release` passes |
| top power at TT, sign-off's figure | at most 100 mW (release 1.2's goal) | 78.2 mW (estimate: the SRAMs' 24 mW are the specification's assumption and their views typical only) |
| lane power at TT, sign-off's figure | at most 7.2 mW (release 1.2's goal) | 5.69 mW: clock 0.47, sequential 1.17, combinational 4.04 |
| wake marker | one marker at each wake's symbol 0, none elsewhere | every marker due seen in every bench run, 0 misses (up to 60 in one run) |
| throughput, sample to decision | 1 symbol per clock, at most 5 clocks | 1.0, 3 |
| top setup | not negative | +107.7 ps; +74.8 ps flat (the lane's own path) |
| top hold at SS and FF | not negative | +30.0 ps (func SS), +12.3 ps (func FF), +19.3 and +12.3 ps (shift); flat +29.3 ps (SS), +11.2 ps (FF) |
| insertion delay | 600 ps clk_a/clk_b, 350 ps clk_adp/hclk | 448.3, 477.7, 347.9 (estimate), 182.1 ps |
| skew | 100 ps symbol, 80 ps top-only | 27.7, 36.8, 61.1 (estimate), 8.9 ps |
| a port's four lane clock pins | within 30 ps | 2.6 ps (A), 11.8 ps (B) |
| gate enables at SS and FF | not negative | all 74 (9 regional, 25 local at the top, 5 in each lane): worst +223.2 ps setup, +98.9 ps hold |
| static IR drop | 2% share of 3% at the top | 0.70% worst rail (estimate) |
| idle power at TT | at most 15% of full load | 3.35% (estimate): quiet 1.556 mW over workload 46.492 mW |
| SLVT share | at most 32% | 0.32% |
| LMS round | `512*TAPS + 128` = 14,464 cycles | 14,446 |
| clock pin slew at TT | at most 60 ps | 57.8 ps |
| routing, DRC | no violation | 0 routing violations; no DRC marker beyond a stock block's (164 of 816 windows) |
| top pins and outline | release 1.1's | all 337 pins equal in name, use, direction, layer and box (`pin-positions`); 678.78 x 113.13 um, 10.8 um channels |
| cells | top about 33,000 own | 42,056 synthesised (the still store, design review P5) |
| locked benches | every run passes | every run on the RTL and both netlists; coverage and mutants within their bars |

## Open items

Each is listed in `signoff/pending`:

- LVS `wells` at the top, a tool fault. The item takes the lane as checked by
  its own run, yet counts the 1,016 n-wells inside the lane macros as
  untapped, although each holds a lane tap cell and the lane alone passes the
  item. The reason starts with 'tool:', and the own check `well-taps` (none
  untapped in any GDS) stands in for it.
- Design review S6: a large tone that grew after convergence locks into wrong
  decisions after a wake, which the specification leaves as it is.

Two of the project's own checks fail on main's layout (run top-r13-5) and
are open; sign-off's items do not cover them, so they are not in
`signoff/pending`:

- `clock-report`: the `clk_b` tree's slew is 70.4 ps at TT (release 1.2:
  63.6) at the first delay buffer in front of the write gate of pair b1's
  snapshot SRAM. Its net runs 79 um from the feed buffer beside lane b1's
  clock, and the wire sets the slew: the ECO's larger feed buffer left it
  at 73.4 ps at SS (73.0 before). A repeater on that net, or the delay
  chain placed toward the feed, is left for the next layout. The `hclk`
  row, which failed on top-r13-4, passes (68.5 ps at SS).
- `four-state-top`: in this netlist the D input of the engine update's
  `gradient[32]` and `gradient[33]` is a reconvergent function of the
  register's own output (`q & ~q`), 0 in two-valued logic but unknown in
  the four-state simulation, so those bits never become known and the
  unknown reaches the store and both ports' decisions. Sign-off's
  two-valued gate-level simulation passes on the same netlist. The check
  stays as it is.

## Tools

`signoff` (the machine's sign-off command) is required: only SIGNOFF PASS from
it counts as signed off. The build also needs OpenROAD-flow-scripts with the
ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with its slang
frontend, SymbiYosys with Yices, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and GNU make.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the proofs and unit benches below, the lane's flow through global
placement with its gates (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies), the floorplan and scan target
check and its bad inputs, the top's synthesis and `signoff run --early` on
each level. The gate proofs run beside the other steps. On clean clones of 443e002
and 84e01c9 it passed 11 steps in 24 and 21 minutes (beside run top-r13-5's stages); on one of
d52e123 it passed 11 steps in 30 minutes (niced beside a diagnostic
simulation), on one of 5caa1b1 in 32 minutes (CI's own run), and on one of
2a323ed in 47 minutes, at lower priority beside the tree stage of
run top-r13-3 (22 to 24 minutes on clean clones of 78721e1 and
b918b53 beside the runs of top-r13-2).

| Command | What it runs, each with bad copies it must reject |
|---|---|
| `make proofs-lane` | gated sequencer and snapshot writer against release 1.1's units (committed copies), each lane gate passing an edge only for its own enable term, reset or `scan_en`; the top's surviving mutant in the lane's `copy_step_two` changes no output |
| `make proofs-top` | snapshot SRAM wrapper and correlation unit against release 1.1's units, the coefficient store against release 1.2's (a committed copy), and the engine's valid-bit argument for the store turn's restart (about 16 minutes in all) |
| `make -C tb/unit all lpi-fails top-gates-fails status-cross-fails` | top units' benches with the LPI control's seven bad copies (among them the release withdrawn before its acknowledge, kept through an engine reset, or raised again without the wait); the top's gate bench (every top gate's clock against its enable and the block's `test_mode`); the engine's bench at four `TAPS`; the status crossing at an engine reset, each bit with its own delay, with the register file that takes the reset's clear as its bad copy |

`make signoff` rebuilds both levels from the checkout to GDS, runs `signoff`
whole on each level (both modes) and runs the own checks on the final layouts,
each also once on a bad input that it must reject. It fails where any of them
misses, and while `signoff` leaves an item open. Results are in
`build/signoff_run/`. The own checks are `scan-shift-lane`, `scan-shift-top`,
`four-state-lane`, `four-state-top` (to every pair's second COMMIT with no
deposit), `flat-timing`, `clock-report` (with each tree's worst slew against
release 1.2's), `slvt-share`, `lane-utilisation`, `idle-power`, `well-taps`,
`pin-positions` and the floorplan and scan check on both final databases
(`check-floorplan-lane-final`, `check-floorplan-top-final`, with the spare
groups), each with a `-fails` target. The SDCs set no clock-path slew limit,
so no clock slew script is needed, and `signoff` itself judges the clock pin
slew at TT. `make spare-table` and `make spare-images` write the page of
spare groups and their pictures from the final databases.

The stages run from `synth-lane` to `gds-lane` in `build/npd_lane/` and from
`synth-top` to `gds-top` in `build/npd_top/`. Each saves a database and reruns
only when the content of its inputs changes. `build/` may be a link to a
folder elsewhere. The release notes list release 1.2's stages, pictures and
own checks and its run time.

## Hand-off

`make handoff` gathers both levels' views from their final routed databases
(`build/npd_lane` and `build/npd_top`, or `HANDOFF_LANE_DIR` and
`HANDOFF_TOP_DIR`) into `build/handoff/` in about 3 minutes: GDS (the top's
with the lanes merged), LEF abstracts, Liberty at SS, TT and FF, netlists with
and without fill and tap cells, SPEF, and both modes' SDCs as sign-off reads
them. The top's LEF and Liberty are written by `flow/handoff/top_views.tcl`,
one corner per session, and the lane's are those of `abstract-lane`. The
manifest names each file's target, script, corner, source and commit. The
target stops on a missing input or a writer's error and rebuilds no level.

Those SDCs source the sign-off tool's port budget procedures, which a chip
flow can't read. `make plain-sdc`, run after `make handoff`, adds one SDC per
level, mode and corner (`npd_top_func_slow.sdc` and so on, by
`flow/handoff/plain_sdc.tcl`), listed in the manifest. Every port budget in
them is a plain delay that includes the clock arrival sign-off counts it from,
and a sourced SDC is written in line, so they need nothing outside the folder.
`make plain-sdc-check` times each in OpenSTA with the hand-off netlist, SPEF
and Liberty. It fails where a port's or endpoint's worst slack, or the worst
setup or hold, differs by more than 1 ps from a session set up as sign-off's,
where that session differs from sign-off's report, or where a table is missing
or unparsed. `make plain-sdc-check-fails` must see it fail on a lane SDC whose
decision budget is 10 ps longer. The targets take `PLAIN_SDC_TOP_DIR`,
`PLAIN_SDC_LANE_DIR`, `PLAIN_SDC_HANDOFF`, `PLAIN_SDC_SIGNOFF` and
`PLAIN_SDC_OUT` (defaults under `build/`), and each mode's SDC files, read in
order, in `PLAIN_SDC_TOP_FUNC`, `PLAIN_SDC_TOP_SHIFT`, `PLAIN_SDC_LANE_FUNC`
and `PLAIN_SDC_LANE_SHIFT`. A mode whose own file sources the func SDC and
adds delays needs only that file.

The generated pages that the integration notes (NPD integration notes) refer
to, Clock report, Idle power and Pin positions, are committed with their
generators. `make clock-report-doc`, `make idle-power-doc` and `make
pin-table` rewrite them from the final run, with `DOC_RUN=NAME
DOC_RUN_COMMIT=COMMIT` for the run whose databases they read.

## Layout

| Path | Contents |
|---|---|
| `rtl/lane`, `rtl/top`, `rtl/common` | RTL, one module per file |
| `tb/` | lane and top testbenches, SRAM model; `tb/unit/` unit benches |
| `model/` | reference model and its self-test |
| `tests/` | vector generators, generated cases, CI and sign-off scripts, mutant proofs |
| `constraints/` | SDC by level and mode; `handoff/` each release's hand-off SDCs |
| `flow/` | synthesis settings and physical stages by level; `handoff/` the hand-off |
| `checks/` | own sign-off checks |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes, release notes, generated pages |
| `runs/` | run table and records |
