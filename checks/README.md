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
models and every register unknown. The clocks run at their functional periods,
every input is known (samples are random), and each reset is held for exactly
its minimum length from the block specification. The lane's `rst` is held for
the two cycles that the specification promises every register. The outputs
below are sampled at every falling edge of their clock, from the cycle given.

| Level | Outputs | From |
|---|---|---|
| lane | `cmd_done`, `snap_ready`, `snap_wen`, `snap_waddr` | `rst` falls |
| lane | `decision`, `soft_sample` | the 32nd cycle after `rst` falls |
| top | `ahb_hreadyout`, `ahb_hresp` | `hresetn` rises |
| top | `dec_a_*`, `dec_b_*` | the 36th cycle after `rst_a_n` or `rst_b_n` rises |
| both | `scan_out` | after a flush of zeros as long as the longest chain, in shift mode |

`snap_wdata` and `ahb_hrdata` are data and are left out, since they are
defined only with `snap_wen` high or in a read data phase. The bench stops on
any output that is neither checked nor left out, so a new port must be placed
in one of the two lists.

## Bad inputs

`make scan-shift-fails` moves the SI pin of a flop in the middle of lane chain
3 onto the scan input of the flop before it, and `make four-state-fails` ties
the D pin of the flop behind the lane's `cmd_done` to its own QN, so that it
has no reset. Each target passes only when its check fails on that copy for
that reason, and fails on a netlist that does not exist.

## Running

The netlists are `build/npd_lane/6_final.v` and `build/npd_top/6_final.v`,
and can be changed with `SCAN_LANE_NETLIST`, `SCAN_TOP_NETLIST`,
`FOUR_STATE_LANE_NETLIST` and `FOUR_STATE_TOP_NETLIST`. `make
netlist-top-placed` writes the placed top's netlist to
`build/checks/netlists/npd_top_3_place.v`. Each target writes
`build/checks/NAME/summary.txt` with the chains, lengths, results and run time,
and prints one result line. A missing netlist, a simulator error, a time-out
or a log line that is not understood ends in FAIL.

## Open results

The four-state check fails on the decisions and soft samples at both levels.
On the routed lane and the placed top they stay unknown in every cycle
sampled, while every other output checked is known. The decision register,
the slicer's table select, the noise history and the predictor's Booth digit
copies and partial sums carry no reset, and from an unknown start the loop
through them never settles in four-state simulation. A Booth row of a zero
coefficient is unknown whenever its digit is, and the tap-one table is read
with an unknown decision, although in both cases every choice gives the same
value. The RTL shows the same in Icarus, and holding `flush` high for 32
cycles after reset does not change it, at RTL or in the netlist. A two-state
simulation, and the hardware, are not affected, because with zero
coefficients the prediction is zero whatever the history.
