# NPD: noise-predictive RFI suppressor

NPD removes coloured noise and radio-frequency interference from the FFE output
of a dual-port 10GBASE-T receiver. Each of the eight pairs has a lane that
predicts its noise from past noise with a 28-tap predictor, subtracts the
prediction and slices the result with a modulo PAM16 slicer that follows the
link's Tomlinson-Harashima precoding, one symbol per 800 MHz clock. A shared
block-LMS engine at 400 MHz takes a 1,024-sample noise snapshot of one pair at a
time into that pair's SRAM, correlates it and writes leaky coefficient updates
back. The block is SystemVerilog, implemented in ASAP7 with OpenROAD-flow-scripts
for synthesis and our own Tcl stages after it. Eight hardened `npd_lane`
instances sit in one row of a 6:1 strip above a band that holds the SRAMs, the
lane links and the engine.

![placed top](runs/images/top_place_1.png)

The design is **not signed off**. The lane partition gives SIGNOFF PASS on its
own ([lane-signoff-1](runs/lane-signoff-1.rst), commit 98974ef); the top is
placed, and its clock trees, routing and whole `signoff` run come next (see
Status).

## Targets and results

Timing figures are at the slow corner in functional mode. Placement figures
use ideal clocks and placement parasitics, and the top's rest on the placed
lane's abstract and the SRAM's typical-only view, so they are estimates.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| throughput | 1 symbol per clock | 1.0 | top bench `test=workload` | 5c8c49a |
| sample pin to decision pin | at most 5 clocks | 3 | lane and top benches | 5c8c49a |
| LMS round | `512*TAPS + 128` = 14,464 cycles | 14,446 | top bench `test=workload` | 5c8c49a |
| lane setup at placement | within about 62 ps of 1.25 ns | +100.9 ps slack | [lane-place-taps28](runs/lane-place-taps28.rst) | 0d5e36c |
| top setup at placement | not negative | +302.7 ps worst (`clk_b`), estimate | [top-place-1](runs/top-place-1.rst) | 0365144 |
| lane partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | [lane-signoff-1](runs/lane-signoff-1.rst) | 98974ef |
| lane static IR drop | 1% share of 3% | 0.079% | [lane-signoff-1](runs/lane-signoff-1.rst) | 98974ef |
| lane setup and hold, routed and extracted | not negative | setup +61.3 ps at SS, hold +30.6 ps at SS and +8.3 ps at FF | [lane-route-1](runs/lane-route-1.rst) | a3a7f61 |
| lane clock tree | skew within 100 ps | insertion 134 to 169 ps at SS, skew 35 ps | [lane-route-1](runs/lane-route-1.rst) | a3a7f61 |
| top hold at SS and FF | not negative | not yet checked (no top tree) | | |
| lane cells | about 23,000 | 19,349 placed at TAPS = 28 | [lane-place-taps28](runs/lane-place-taps28.rst) | 0d5e36c |
| top's own cells | about 17,000 | 33,240 synthesised, macros included | [top-place-1](runs/top-place-1.rst) | 0365144 |
| lane utilisation | 58% | 57.9% in 70.74 x 70.74 um | [lane-place-taps28](runs/lane-place-taps28.rst) | 0d5e36c |
| channels between lanes | at most 12 um | 10.8 um | [top-place-1](runs/top-place-1.rst) | 0365144 |
| strip aspect | 6:1 | 678.8 x 113.1 um | [top-place-1](runs/top-place-1.rst) | 0365144 |
| SLVT share | at most 32% | 0% in the lane at placement | [lane-place-taps28](runs/lane-place-taps28.rst) | 0d5e36c |
| insertion delay, skew, lane clock pin spread, gate enable slack | 600/350 ps, 100/80 ps, 30 ps, not negative | not built yet | | |
| idle power at TT | at most 15% of full load | not measured yet | | |
| static IR drop | 3% per rail | not measured yet | | |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the bit-exact reference model
(`model/`), the full RTL, the lane and top testbenches (all runs pass, coverage and
mutants at their bars at both levels; the top's mutants are 29 of 30 and 16 of
20 caught), constraints
for `func` and `shift` at both levels, synthesis, and both levels' floorplan,
power grid, scan and placement.

Open, each listed in `signoff/pending` with its figure:

- a lane keeps its stale noise history over an LPI quiet period, and a pair with
  a strong tone can lose decisions after a wake until a lane reset (review S5);
- the lane comes to 19,349 cells against about 23,000 planned even at the
  largest TAPS, and the top's own logic to about twice its 17,000;
- the top's clock trees, routing and GDS, the clock report, idle power, IR drop
  and the top's whole `signoff` run; the lane's views are still written from
  its placed database, and the project's own sign-off scripts (scan shift
  simulation, four-state simulation, flat timing) are not written yet.

## Tools

`signoff` (the machine's sign-off command) is required: only SIGNOFF PASS from
it counts as signed off. The build also needs OpenROAD-flow-scripts with the
ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with its slang
frontend, OpenROAD, OpenSTA, Verilator, Python 3 and GNU make.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, `signoff run --only lock,design,bench,mutants` on the lane and
`--only lock,design,bench,mutants` on the top, the lane's flow through global placement
with its gates (unconstrained endpoints, constraints that match nothing,
illegal macros, unconnected supplies), the floorplan and scan target check and
its bad inputs, the top's synthesis, and `signoff run --early` on each level.

| Target | Result |
|---|---|
| `synth-lane`, `floorplan-lane`, `pdn-lane`, `scan-lane`, `gpl-lane`, `stitch-lane`, `place-lane` | lane stages, each saving a database in `build/npd_lane/` |
| `cts-lane`, `grt-lane`, `route-lane`, `final-lane`, `gds-lane`, `image-lane-route` | lane clock tree, routing, final database and GDS |
| `abstract-lane` | lane LEF and Liberty (one corner per session) in `build/npd_lane/views/` |
| `synth-top`, `floorplan-top`, `pdn-top`, `scan-top`, `gpl-top`, `place-top`, `report-top` | top stages in `build/npd_top/` |
| `image-lane`, `image-top` | layout pictures |
| `check-floorplan-lane`, `check-floorplan-top`, `bad-inputs` | floorplan and scan target check, and its failure on bad inputs |

Every stage reruns only when the content of its inputs changes. `build/` may be
a link to a folder elsewhere.

## Layout

| Path | Contents |
|---|---|
| `rtl/lane`, `rtl/top`, `rtl/common` | RTL, one module per file |
| `tb/` | lane and top testbenches, SRAM model; `tb/unit/` unit benches |
| `model/` | reference model and its self-test |
| `tests/` | vector generators, generated cases, CI script |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and physical stages by level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
