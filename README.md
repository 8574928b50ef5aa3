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

![routed top of run top-signoff-6: supply grid, clock nets, the eight lanes and the SRAM cluster at the strip's centre](runs/images/top_route_6.png)

The design is **not signed off**. The latest whole run,
[top-signoff-6](runs/top-signoff-6.rst) (`make signoff` from a clean checkout
of ced351f), gives SIGNOFF PASS for the lane and SIGNOFF FAIL for the top
with 22 checks passed. It is the first run of the clustered floorplan, in
which the eight SRAMs stand together at the strip's centre so that `clk_adp`
meets its 350 ps insertion cap (338.0 ps at SS). Its timing passes in every
mode and corner. What it leaves open is listed under Status and in
`signoff/pending`. Commits after ced351f add the ECO stage and two clock tree
fixes that no whole run has used yet.

## RTL freeze

The RTL is frozen at commit 9495dd1, which added the lane's wake flush (design
review S5). Later RTL changes need a reason from a report, a review or a
failing test. The one since is 6c6321f, which gives the lane's loop
registers a known start on reset, because the four-state check failed. At the freeze the placed lane holds 2,701 um2 of cells, which at
58% utilisation gives a 70.74 um square. With 10.8 um channels, a 40.23 um band
and 1.08 um margins, the strip is 113.13 um high and, at 6:1, 678.78 um wide.
These outlines are goals in each level's locked limits
(`die_area_um2`).

## Targets and results

Timing figures are at the slow corner in functional mode unless named. The
top's figures rest on the lane's Liberty view and the SRAM's typical-only
view, so they are estimates where marked.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| throughput | 1 symbol per clock | 1.0 | top bench `test=workload` | 9495dd1 |
| sample pin to decision pin | at most 5 clocks | 3 | lane and top benches | 9495dd1 |
| LMS round | `512*TAPS + 128` = 14,464 cycles | 14,446 | top bench `test=workload` | 9495dd1 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | [top-signoff-6](runs/top-signoff-6.rst) (lane part), [lane-signoff-3](runs/lane-signoff-3.rst) | ced351f |
| lane setup and hold | not negative | +122.5 ps, +7.7 ps | [top-signoff-6](runs/top-signoff-6.rst) (lane part) | ced351f |
| lane static IR drop | 1% share of 3% | 0.098% | [lane-signoff-3](runs/lane-signoff-3.rst) | 6c6321f |
| top sign-off | SIGNOFF PASS | not signed off: DRC (2 markers of M5.W.3), IR (2.56% and 2.63%), slew (6 pins), clock pin slew (1 pin), LVS wells (tool), record | [top-signoff-6](runs/top-signoff-6.rst) | ced351f |
| top setup | not negative | +102.5 ps in `signoff`, +30.0 ps flat (func SS) | [top-signoff-6](runs/top-signoff-6.rst), `flat-timing` | ced351f |
| top hold at SS and FF | not negative | +22.7 ps at SS, +4.2 ps at FF (shift), +9.2 ps (func) | [top-signoff-6](runs/top-signoff-6.rst), `flat-timing` | ced351f |
| top static IR drop | 2% share of 3% | 2.56% (VDD) and 2.63% (VSS) at SRAM a3 (miss, estimate) | [top-signoff-6](runs/top-signoff-6.rst) | ced351f |
| insertion delay | 600 ps clk_a/clk_b, 350 ps clk_adp/hclk | 398.3, 422.4, 338.0, 277.8 ps at SS | [top-signoff-6](runs/top-signoff-6.rst), `clock-report` | ced351f |
| skew | 100 ps symbol, 80 ps top-only | 101.6 (miss), 118.2 (miss), 68.5, 97.6 ps (miss) at SS | [top-signoff-6](runs/top-signoff-6.rst), `clock-report` | ced351f |
| a port's four lane clock pins | within 30 ps | 4.0 ps (A), 18.5 ps (B) | [top-signoff-6](runs/top-signoff-6.rst), `clock-report` | ced351f |
| gate enables at SS and FF | not negative | every one positive, worst +851.8 ps setup and +108.2 ps hold | [top-signoff-6](runs/top-signoff-6.rst), `clock-report` | ced351f |
| routing | no violation | 0 router violations, 0 gcells over capacity at global route; DRC rule M5.W.3 at 2 markers | [top-signoff-6](runs/top-signoff-6.rst) | ced351f |
| idle power at TT | at most 15% of full load | no figure: the check stopped reading the quiet window's activity; 2.54% in top-signoff-5 (estimate) | [top-signoff-6](runs/top-signoff-6.rst), `idle-power` | ced351f |
| SLVT share | at most 32% | 0.31% of the whole block (1.61% of the top's own cells) | [top-signoff-6](runs/top-signoff-6.rst), `slvt-share` | ced351f |
| lane utilisation | 58% | 57.92% placed, 59.94% routed | `lane-utilisation`, [lane-signoff-3](runs/lane-signoff-3.rst) | 6c6321f |
| lane cells | about 23,000 | 20,407 at TAPS = 28 | [lane-signoff-3](runs/lane-signoff-3.rst) | 6c6321f |
| top's own cells | about 33,000 | 32,963 synthesised, 38,949 routed (202,205 in the whole block) | [top-signoff-6](runs/top-signoff-6.rst) | ced351f |
| channels, strip | at most 12 um, 6:1 | 10.8 um, 678.78 x 113.13 um | [top-signoff-6](runs/top-signoff-6.rst) | ced351f |


## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review (`doc/design_review.rst`, with later reviews of the wake flush and of
the clustered floorplan), the bit-exact model, the RTL, both testbenches
(every run passes; coverage 100%/100% of lane lines and branches and
98.5%/97.7% at the top; mutants 30/30 and 20/20 in the lane, 29/30 and 18/20
at the top, with survivor 100 proved to change no output, run
top-mutants-2), constraints for `func` and `shift` at both levels, the lane
from synthesis to GDS with SIGNOFF PASS, and the top from synthesis to GDS.
In run top-signoff-6 the top's timing passes in both modes at SS, TT and FF,
its supply grid is whole, `clk_adp` meets its insertion and skew limits,
global route leaves no gcell over capacity, the router ends with no
violation, and the four-state, scan shift, flat timing and well tap checks
pass at both levels.

Open, each listed in `signoff/pending` with its figure (run top-signoff-6 at
ced351f):

- DRC rule M5.W.3 at 2 markers where the top's wire reaches lane b2's clock
  pin;
- static IR drop of 2.56% (VDD) and 2.63% (VSS) against the top's 2% share,
  at the SRAM cluster, whose eight SRAMs now stand within 120 um (an
  estimate, since the SRAMs' 3 mW is assumed);
- slew on 6 pins at SS, which the ECO stage landed after ced351f repairs;
- clock pin slew at TT on 1 pin (76.5 ps against 60) and the skews of
  `clk_a` (101.6 ps), `clk_b` (118.2 ps) and `hclk` (97.6 ps), whose causes
  (the LPI control's side branches and the hclk reset synchroniser's place)
  32fdb3f fixes, checked so far at global route only (run top-cluster-1);
- the idle-power check, which stopped reading the quiet window's activity
  (`Error: stoll` from OpenSTA's `read_vcd`), so there is no idle figure
  from this run; the cause was not found;
- the `scan-shift-fails` target, which looked only for a shift mismatch
  while the broken chain showed as a trace fault; 7f48f5a accepts both;
- LVS `wells` at the top, a fault of the tool's (see Building and testing);
- the `record` row, which a passing run clears;
- the design review's S6 (a large tone after a wake) and S8 (no pin marks the
  first symbol after a wake).

## Tools

`signoff` (the machine's sign-off command) is required: only SIGNOFF PASS from
it counts as signed off. The build also needs OpenROAD-flow-scripts with the
ASAP7 platform (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with its slang
frontend, SymbiYosys with Yices, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and GNU make.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the proof that the top's surviving mutant in the lane's `copy_step_two`
changes no output (`tests/proofs/copy_step_two.sh`, with a bad copy that it
must reject), the lane's flow through global placement with its gates
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the floorplan and scan target check and its bad inputs,
the top's synthesis, and `signoff run --early` on each level. It takes about
14 minutes.

`make signoff` rebuilds both levels from the checkout to GDS, runs `signoff`
whole on each level (both modes), and runs the project's own checks on the
final layouts, each of which also runs once on a bad input that it must
reject. It fails where any of them misses. It took 2 h 11 min on eight
threads in run top-signoff-6, and the ECO stages added after that run take
about 50 minutes more; results are in
`build/signoff_run/`.

| Own check | Target | What it does |
|---|---|---|
| scan shift | `scan-shift-lane`, `scan-shift-top` | traces every chain in the routed netlist and shifts patterns through all of them in a gate-level simulation |
| four-state | `four-state-lane`, `four-state-top` | Icarus from all-unknown registers, resets at their minimum length; no control output may stay unknown |
| flat timing | `flat-timing` | OpenSTA on both routed netlists with each lane copy's SPEF, `func` and `shift` at SS and FF |
| clock report | `clock-report` | trunk tap, gate and lane clock pin arrivals, insertion and skew per domain, the nine gate enables' setup and hold, at SS and FF in func and shift |
| SLVT share | `slvt-share` | cells by threshold flavour over both levels |
| lane utilisation | `lane-utilisation` | placed and routed cell area over the lane's core |
| idle power | `idle-power` | standard-cell power at TT from gate-level activity of the top bench's quiet and workload windows |
| well taps | `well-taps` | every merged n-well of the lane's and the top's GDS holds an n-tap of a tap cell |

At the top, `signoff`'s LVS item `wells` counts every n-well inside the lane
macros as untapped, although it takes the lane as checked by its own run and
each of those n-wells holds a lane tap cell. That item stays open in
`signoff/pending` with a reason starting 'tool:', and `well-taps` stands in
for it.

The SDCs set no clock-path slew limit, so no clock slew script is needed; the
clock pin slew at TT is judged by `signoff` itself. Each check has a `-fails`
target that runs it on a bad input.

| Stage targets | Result |
|---|---|
| `synth-lane` to `place-lane`, `cts-lane`, `grt-lane`, `route-lane`, `final-lane`, `gds-lane` | lane stages, each saving a database in `build/npd_lane/` |
| `abstract-lane` | lane LEF and Liberty, one corner per session, from the routed lane |
| `synth-top` to `place-top`, `cts-top`, `grt-top`, `route-top`, `eco-top`, `final-top`, `gds-top` | top stages in `build/npd_top/` (the scan clock and balance stages run between `cts-top` and `grt-top`, the shift legs and shift hold stages, which balance the scan clock's legs again and then repair shift hold, between `grt-top` and `route-top`, and the ECO stages, which repair slew, capacitance and hold in both modes on the routed top's extraction and route the changed nets again, between `route-top` and `final-top`, with their report in `reports/5_4_eco_report.txt`) |
| `image-lane`, `image-lane-route`, `image-top`, `image-top-route` | layout pictures |
| `check-floorplan-lane`, `check-floorplan-top`, `bad-inputs` | floorplan and scan target check, and its failure on bad inputs |

Every stage reruns only when the content of its inputs changes. `build/` may be
a link to a folder elsewhere.

## Hand-off

`make handoff` gathers the views of both levels from their final routed
databases into `build/handoff/`: the GDS (the top's with the lanes merged),
LEF abstracts, Liberty at SS, TT and FF, netlists with and without fill and
tap cells, SPEF, and the SDCs of both modes as sign-off reads them. The top's
LEF and Liberty are written by `flow/handoff/top_views.tcl`, one corner per
session, and the lane's are those of `abstract-lane`. The manifest in the
folder names each file's target, script, corner and source, and the commit.
The target stops on a missing input or a writer's error, and rebuilds no
level. It takes about 3 minutes on `build/npd_lane` and `build/npd_top`, which
`HANDOFF_LANE_DIR` and `HANDOFF_TOP_DIR` can change.

The integration notes (NPD integration notes) refer to three generated pages,
Clock report, Idle power and Pin positions. They are committed with their
generators and rewritten from the final run by `make clock-report-doc`,
`make idle-power-doc` and `make pin-table`, each with
`DOC_RUN=NAME DOC_RUN_COMMIT=COMMIT` for the run whose databases it reads.

## Layout

| Path | Contents |
|---|---|
| `rtl/lane`, `rtl/top`, `rtl/common` | RTL, one module per file |
| `tb/` | lane and top testbenches, SRAM model; `tb/unit/` unit benches |
| `model/` | reference model and its self-test |
| `tests/` | vector generators, generated cases, CI and sign-off scripts, mutant proofs |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and physical stages by level |
| `checks/` | the project's own sign-off checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes and their generated pages |
| `runs/` | run table and records |
