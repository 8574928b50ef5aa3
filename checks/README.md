# Gate-level checks

These are the project's own simulations of the routed netlists. They stand
beside the sign-off, which does not trace scan chains or start a netlist from
unknown values.

## Scan shift

`make scan-shift-lane` and `make scan-shift-top` first trace every chain in the
netlist. A chain starts at its `scan_in` port and follows the net through
buffers and inverters to the next SI pin, lockup latch D pin or lane
`scan_in` pin, until it reaches the `scan_out` port of the same index. At the
top a lane's chain is traced inside the lane's own netlist and counted into
the top chain that holds it. The trace fails on a chain that ends, forks,
loops or leaves at the wrong port, on a scan flop whose SE is not driven from
`scan_en`, and on a scan flop that sits on no chain or on two.

The bench then holds the level in shift mode, as the shift constraints do
(`scan_en` high at both levels, `test_mode` high and clocks from `scan_clk` at
the top), and drives all chains together with a flush of zeros, one walking
one and a random stretch as long as the longest chain, then zeros again.
Inputs are changed a quarter period after the rising edge and `scan_out` is
sampled a quarter period before it. Each chain must show the walking one after
exactly the number of cycles that the trace gives, and every later cycle must
match the input delayed by that number, inverted when the chain holds an odd
number of inversions. Every SDFH link inverts, because the cell has only QN.
Finally the cycles of all chains must add up to the scan flops of the netlist.

| Level | Simulator | Cell models | Registers at start |
|---|---|---|---|
| lane | Icarus | the kit's Verilog models, renamed and wrapped per threshold flavour | unknown |
| top | Verilator | the kit's typical Liberty read by Yosys, and our own clock gate model | random |

The top is too slow in Icarus (a trial run managed 4,600 of its 8,300 cycles
in six minutes), so it takes Verilator, whose build is most of its four
minutes. Either simulator can
be chosen for either level with `SCAN_LANE_SIMULATOR` and `SCAN_TOP_SIMULATOR`.

The kit's flop and latch models switch with no delay, so in Icarus a flop at
the end of a longer clock buffer chain could take its neighbour's new value.
The wrappers therefore delay every flop and latch output by 10 ps, while
buffers, clock muxes and clock gates keep zero delay. The lane also passes
without the delay, so no such race has been seen in this design.

## Four-state reset

`make four-state-lane` and `make four-state-top` run Icarus with the kit's
models and every register unknown. No value is deposited on any register.
The clocks run at their functional periods, every input is known (samples
are random), and each reset is held for exactly its minimum length from the
block specification. The lane's `rst` is held for the two cycles that the
specification promises every register. The signals below are sampled at
every falling edge of their clock, from the cycle given, and none may be
unknown.

| Level | Signals | From |
|---|---|---|
| lane | `cmd_done`, `snap_ready`, `snap_wen`, `snap_waddr` | `rst` falls |
| lane | `decision`, `soft_sample` | the 32nd cycle after `rst` falls |
| top | `ahb_hreadyout`, `ahb_hresp` | `hresetn` rises |
| top | `dec_a_*`, `dec_b_*` | the 36th cycle after `rst_a_n` or `rst_b_n` rises |
| top | the store's valid bits (net `valid`), and `u_engine/head` of each row whose valid bit is set | the 8th `clk_adp` cycle after `hresetn` rises |
| both | `scan_out` | after a flush of zeros as long as the longest chain, in shift mode |

The lane's run ends 64 cycles after its reset. The top's run writes
CTRL.ADAPT_EN over AHB four `hclk` cycles after `hresetn` rises and goes on
until every lane has taken its second COMMIT, then 256 `clk_a` cycles more.
At TAPS = 28 that is about 31,100 `clk_adp` cycles, so the decisions are
checked under coefficients from two rounds and the store's heads while the
update of every pair reads a valid row. The run fails if some lane has not
taken two COMMITs 40,000 `clk_adp` cycles after `hresetn`, or if no row
became valid or no update read a valid row. The summary gives each lane's COMMIT cycles, the first
cycle with a valid row (its transfer reads it) and the first update that
reads a valid row, which at TAPS = 28 is pair 0's second, about 16,800
`clk_adp` cycles after `hresetn`.

At the top each random sample is held for 32 cycles. With a new sample
every cycle the eight lanes' datapaths toggle throughout, and a trial ran
about ten times slower (0.66 s of wall time a `clk_adp` cycle over its first
thousand cycles, against 0.07 s over the whole run below). The turn of the
coefficient store has no reset, so its heads become known only through the
store clear that follows `hresetn`, which restarts the turn.

`snap_wdata` and `ahb_hrdata` are data and are left out, since they are
defined only with `snap_wen` high or in a read data phase. The bench stops on
any output that is neither checked nor left out, so a new port must be placed
in one of the two lists.

The top's check has not yet run on a routed top with the turn's restart. On
the top of commit c513b8c through synthesis, floorplan, power grid and scan
(no clock tree), with release 1.2's routed lane, it passed in 35 minutes
(reset run 2,051 s, shift run 145 s): 296,763 samples, none unknown, the
first valid row at `clk_adp` cycle 3,210 after `hresetn`, the first update
of a valid row at 16,785 and lane b3's second COMMIT at 31,108. On release
1.2's routed top (9c3e479), whose turn no clear restarts, it failed in 17
minutes with the heads of all eight rows unknown from the cycle each row
became valid (row 0 at 8,062.5 ns) and each port's decisions unknown from
its first lane's first COMMIT.

## Idle power

`make idle-power` compares the standard-cell power at TT of the routed design
with both ports in LPI against its power under full load, and passes when the
ratio is at most 15%. The RTL bench runs the `quiet` and `workload` tests
first, and `power_windows.tcl` takes the bench's own quiet window and one
engine slot of the workload run. The netlists of both levels are written from
their final databases without fillers, taps and end caps, simulated together
in Verilator with zero delay, and dumped over each window by
`power_dump.sv`. `power.tcl` then reads both netlists into sta, so every lane
copy sits under the top, and reports power on the activity of the dump. The
eight SRAM macros are reported but left out of the standard-cell figure.

Each lane copy takes the lane's SPEF under its instance, and the top takes
its own. A net that crosses a lane pin has its wire split over the two files,
because the top's SPEF stops at the lane pin and the lane's starts at the port.
sta keeps a single parasitic network for such a net, named as its top-level
net, so reading the two files as they are keeps only one side. On the first
routed top this left 1,053 drivers with loads outside their parasitics: 285
top drivers without the wire inside the lane and 768 lane drivers without the
wire at the top. `power.tcl` therefore joins the two parts of every such net
at the lane pin into one D_NET under the top net's name, and reads the file of
these (`quiet.stitched.spef` and `workload.stitched.spef`) last. Inner nodes
of the lane part are renumbered into the top net, and lane names take the
instance path with their flattened `/` escaped.

The parasitics must then cover every load of every driver. A driver whose net
has no load has no wire either, because the router leaves a one-pin net alone,
so these are counted in the summary and nothing more. On the first routed top
there are seven: the ports `ahb_haddr[1:0]` and `ahb_htrans[0]`, and the four
buffers of `ahb_hwdata[31:28]` in `u_ahb`. Any other driver without
parasitics, a driver with a load outside them, a warning from `read_spef`, a
SPEF line that is not understood, or a lane pin without a net in either file
stops the check.

| Result | Figure on the first routed top |
|---|---|
| quiet, standard cells | 1.626 mW |
| workload, standard cells | 69.071 mW |
| idle over full load | 2.35% |
| SRAM macros, quiet and workload | 2.158 mW and 26.852 mW |
| run time, from the databases | 23 minutes, 15 of them for the Verilator build |

The figure is marked as an estimate, because 1,024 of the 694,974 pins take no
activity from the dump: the 512 SRAM pins and 512 pins of AO22 and AO221
cells. `make idle-power-fails` runs the check on three bad inputs: a quiet
window 5 µs earlier, while the ports are still busy, an empty dump, and a top
SPEF without every 100th net that has no lane pin (365 of 37,554 nets). It
passes only when the check fails on each, and on the last for the missing
parasitics. The databases are `build/npd_lane/6_final.{odb,spef}` and
`build/npd_top/6_final.{odb,spef}`, and can be changed with `CHECK_LANE_DIR`
and `CHECK_TOP_DIR`, or with `CHECK_LANE_ODB`, `CHECK_LANE_SPEF`,
`CHECK_TOP_ODB` and `CHECK_TOP_SPEF`. The results go to
`build/checks/idle-power`, or below `CHECKS_DIR`.

## Well taps

`make well-taps` checks that every n-well of the merged GDS holds an n-tap,
first on the lane and then on the top. `well_taps.py` flattens the top cell,
merges the n-well (layer 1/0) and takes as a tap every piece of active (11/0)
under N-select (12/0) inside the n-well. That shape is the n-tap of the kit's
tap cells (`TAPCELL_ASAP7_75t_L`, `_R` and `_SL`). The logic cells and fillers
draw N-select only over their p-type half, so they add no taps, and a tap that
is found outside a tap cell fails the check because it could hide an open well.
The figures are split by lane copy, found by the bounding box of its instance,
and the top's own area, and up to ten untapped wells are listed by their
bounding boxes in µm.

At the top this check stands in for the `wells` item of the sign-off's LVS
group, which is left open as a pending row with a `tool:` reason. On the GDS
of run top-signoff-2 that item reports 1,016 n-wells that reach no tap. This is
eight times 127, and every well it names lies inside a lane copy (607.242,76.68
µm at the top is 35.37,35.37 µm in the lane). The sign-off treats the lane as a
macro that is traced to its pins and not checked inside, and the same item
passes on the lane alone. Our check finds a tap in each of the 127 n-wells of
every lane copy.

| Area, GDS of run top-signoff-2 | N-wells | Taps | Untapped |
|---|---|---|---|
| lane GDS | 127 | 764 | 0 |
| each lane copy at the top (`u_lane_a0` to `u_lane_b3`) | 127 | 764 | 0 |
| top outside the lanes | 668 | 4,083 | 0 |
| whole top | 1,684 | 10,195 | 0 |

No tap was found outside a tap cell. The top takes about 50 s and 1.8 GB, the
lane 3 s.

The check asks only for one tap in every well. It does not measure the
distance from a device to its nearest tap, and it does not trace the taps to
VDD, so neither is covered at the top while the `wells` item is open.

`make well-taps-fails` runs the check on three bad inputs, and passes only when
it fails on each for the expected reason. The first is a lane copy from which
`well_taps.py --drop-taps` has removed all 764 tap cells, which fails on having
no tap at all (129 n-wells, since the tap cells' own n-well joins some strips).
The second keeps only the 388 tap cells whose origin lies at or above
y = 35 µm, and fails with 63 of its 128 n-wells untapped. The third is a GDS
that does not exist. The GDS files are `build/npd_lane/6_final.gds` and
`build/npd_top/6_final.gds`, set by `CHECK_LANE_DIR` and `CHECK_TOP_DIR` or by
`WELL_LANE_GDS` and `WELL_TOP_GDS`, and are never rebuilt by the check. The
results go to `build/checks/well-taps` and `build/checks/well-taps-fails`, or
below `CHECKS_DIR`.

## Power by unit

`make power-units` sums an instance power table by unit and by group and
writes both as RST list-tables, whose first line names the script and the
table they came from. The table is sign-off's `power/instances.tsv` or one of
the same columns (`instance`, `cell`, `internal_w`, `switching_w`,
`leakage_w`, `total_w`). `POWER_UNITS_LEVEL` is `top` (default) or `lane`,
`POWER_UNITS_SIGNOFF` the sign-off folder (`build/signoff`), and
`POWER_UNITS_TABLE`, `POWER_UNITS_REPORT` and `POWER_UNITS_OUT` can be set
on their own.

A unit is found from the instance's name: the RTL instance for logic, the
flow's names for clock buffers and gates (`clkbuf_*`, `clk_a_*`,
`u_ram_a0_u_sram_wclk*`, the link and engine gates), and the repair step's
names for port, hold and repair buffers. A name that matches no unit is
counted in the row `other` and printed, never dropped. Macros are the cells
that are not ASAP7 standard cells, the clock group holds the clock tree (the
lanes' too, in a flat top), and the flops and latches outside it are the
sequential group.

At the top sign-off counts each lane with its own run's `power_mw` and adds
the locked limits' `power.macro_mw` to each SRAM, and so does the script
(`--block npd_lane=REPORT`, `--limits`), in the column `Added`. The sums of
internal, switching and leakage power, the macros and the total must then
equal the report's figures within 0.01%, or the script fails. The report's
sequential, combinational and clock figures come from sta's clock network and
are compared, not judged. The script also fails on a missing column, a line
that is cut short or can't be read, and a row whose parts do not add up to
its total.

`make power-instances` writes the same table for one window of the idle power
check (`POWER_INSTANCES_WINDOW`, `workload` or `quiet`). It runs the check's
`power.tcl` again through `checks/power_instances.tcl` on the check's
netlists and activity dump in `POWER_INSTANCES_IDLE`, and writes
`POWER_INSTANCES_DIR/WINDOW.tsv` beside the check's own result file. The
script then takes that result with `--result` in place of a report, and
`--under 'u_lane_*'` gives the lane's units as the mean of its eight copies.

`make power-units-fails` runs the script on three copies of the table: one
without its leakage column, one cut in the middle of a line, and one without
its first 10,000 instances, whose sums miss the report's. It passes only when
each fails for that reason.
## Pin positions

Release 1.2 keeps every top pin of release 1.1. `make pin-positions` reads
the top database in `PIN_ODB` (default `build/npd_top/6_final.odb`) and
compares each pin's name, use, direction, layer and box, in database units,
with the table `checks/pin_positions_1.1.txt`. Equal boxes give the same
order along each edge too. The check fails on a pin that differs, is missing
or is not in the table, and on a different die. The table is generated by
`make pin-positions-table` from release 1.1's final top, which `make
signoff-1.1` at 5376641 writes to `build/npd_top_wake` (`PIN_RELEASE_ODB`).

A database before the power grid has no supply pins. With `PIN_SUPPLIES=0`
the check then leaves VDD and VSS out and says so, and without it the check
fails on them.

`make pin-positions-fails` moves `dec_a_wake` one M5 track (48 nm) west in a
copy of `PIN_ODB` and passes only when the check fails on that pin alone, and
on a database that does not exist. Release 1.0's final top fails the check on
the two marker pins alone, with every other pin and both grids equal.

## Clock gates in the clock report

The clock report (`make clock-report`, `checks/clock_report.tcl`) finds
every gate by its master (`ICG*`) and sorts it by where its clock comes
from. A regional gate takes its clock from a clock root, as the eight lane
gates and the engine's gate do. A local gate takes it from another gate's
output: release 1.2 has one in front of each SRAM clock pin and one for
each store row and for the correlation buffers. Each gate gets a row with
its clock arrival and rows with its enable's setup and hold slack, in func
and shift at SS and FF, and the worst of each kind is given for the
regional gates, the local gates and all of them. A regional gate is named
after its lane, and a local gate in front of an SRAM after that SRAM's
pin (`local gate u_ram_a0/u_sram/rclk`). The limits and the `-fails`
target are as before. The page of `make clock-report-doc` puts the
regional and local gates in tables of their own and leaves the local
tables out for a design without local gates.

Each domain also gets two slew rows in every session. The tree's slew is
the worst rising or falling slew over every pin that the walk from its root
mux reaches: the mux's clock inputs and output, every buffer, inverter
and gate pin, the lanes' own trees and every register and SRAM clock pin.
At SS and TT, in func and in shift, it may not exceed release 1.2's figure
for that tree (`CLOCK_TREE_SLEW_LIMITS`, from the clock report on the
final top of run top-r12-release-1). The clock pin slew is the worst over
the top's own register and SRAM clock pins, the lanes' flops left out as
sign-off leaves them out, and at TT it may not exceed 55 ps
(`CLOCK_PIN_SLEW_LIMIT`). Each session writes the ten worst pins of each
kind to `slews.txt`. For these rows the sessions run at TT as well.

| Tree | func and shift SS | func and shift TT |
|---|---|---|
| `clk_a` | 82.6 | 76.9 |
| `clk_b` | 83.6 | 63.6 |
| `clk_adp` | 90.8 | 87.7 |
| `hclk` | 103.7 | 71.2 |

On release 1.2's final top the clock pins' worst slew at TT is 57.8 ps
(`clk_a`, link a3's reset synchroniser, as sign-off reads it), 54.4 ps on
`clk_b`, 41.4 ps on `clk_adp` and 14.1 ps on `hclk`, so the report fails
there on `clk_a`. `make clock-report-fails` sets a tree slew limit of 1 ps
on `clk_adp` at SS as a third bad input.

`make clock-stages` lists every gate of its clock after the latest and
earliest sink, with its arrival at the gate's clock pin and output and the
sinks behind it up to the next gate.

Before detailed routing, `make clock-report-stage` writes the top's
netlist and a SPEF of the global router's estimates from a stage database
(`CLOCK_STAGE_ODB`, default `build/npd_top/5_1_grt.odb`) and runs the
clock report on them with the routed lane. Its figures are estimates. The
tree stage can't be judged this way, because placement estimates leave the
clock nets out of the SPEF, and the report then fails on 824 drivers
without parasitics. There the stage summary (`reports/4_cts_summary.txt`)
gives each clock's insertion and spread and every gate enable's worst
setup and hold slack.

## Bad inputs

`make scan-shift-fails` moves the SI pin of a flop in the middle of lane chain
3 onto the scan input of the flop before it, and `make four-state-fails` ties
the D pin of the flop behind the lane's `cmd_done` to its own QN, so that it
has no reset. Each target passes only when its check fails on that copy for
that reason, and fails on a netlist that does not exist. The broken chain
shows either as a shift mismatch or as a trace fault (a chain that forks),
depending on which flops the move joins. With the lane's loop reset the
moved pin made chain 3 skip one flop, which still shifts cleanly, so only
the trace caught it, and the target had been looking for a mismatch alone.

`make four-state-top-fails` gives the top's turn counter release 1.2's
behaviour, in which a clear does not restart the turn. `four_state.py
release-turn` finds the five flops `u_engine/u_store/turn[0..4]`, adds 20
kit gates that count the turn up from the flops' QN outputs and wrap it to 0
from 27 up (TAPS = 28) with no term for the clear, and moves each flop's D
pin onto them. Nothing else changes, and the gates that drove D before stay
unloaded. The turn then keeps its unknown start, and the target passes only
when the check fails with the head of a valid row unknown. On the
scan-stage top named above it passed in 19 minutes, with the same unknown
heads as release 1.2's routed top. In `make signoff` it runs beside
`four-state-top`, since each takes about half an hour.

## Running

The netlists are `build/npd_lane/6_final.v` and `build/npd_top/6_final.v`,
and can be changed with `SCAN_LANE_NETLIST`, `SCAN_TOP_NETLIST`,
`FOUR_STATE_LANE_NETLIST` and `FOUR_STATE_TOP_NETLIST`. The top's four-state
simulation has a time-out of `FOUR_STATE_TOP_TIMEOUT` seconds (10,800), the
others 900. `make netlist-top-placed` writes the placed top's netlist to
`build/checks/netlists/npd_top_3_place.v`. Each target writes
`build/checks/NAME/summary.txt` with the chains, lengths, results and run time,
and prints one result line. A missing netlist, a simulator error, a time-out
or a log line that is not understood ends in FAIL.

## Release 1.1's ECO

Release 1.1 ran these checks on its ECO's layout through `checks/wake.mk` at
its own commit (5376641). On main the marker is part of the top, so the top's
targets check it: four-state samples `dec_a_wake` and `dec_b_wake` from the
end of their port's reset, and the floorplan check requires both pins.

## Open results

None. The four-state check used to fail on the decisions and soft samples at
both levels: the loop through the slicer and the predictor carried no reset,
and from an unknown start it never settled in four-state logic, since a Booth
row of a zero coefficient is unknown whenever its digit is and the tap-one
table was read with an unknown select. Since commit 6c6321f the lane's `rst`
sets the history flush register, loads the noise copies with the code of zero
noise, and clears the partial sums of tap four and of the odd taps and the
slicer's table selects (block specification, Resets). On the routed lane of
run lane-signoff-3, alone and under the routed top of run top-signoff-5,
every output checked is known in every sample
([lane-signoff-3](../runs/lane-signoff-3.rst)).
