Top, release 1.2: the symbol clocks balanced to the lanes' flops
=================================================================

``make gds-top image-top-route`` (``TOP_ROUTE_THREADS`` 8, placement at
four threads) at 0311488 in ``build/`` of the main checkout, with the ECO, power recovery and final stages' scripts of fd13d1b (each edited and committed before its stage started, so the run's flow is fd13d1b's), the build folder
of :doc:`top-r12-signoff-1`. The lane's stages were found up to date
(the same files as in :doc:`lane-r12-3`); the lane's new stage
``clock_arrivals`` ran here. The top was synthesised again in this build,
because an override of ``THREADS`` changed the synthesis stamp, and every
top stage from the floorplan on ran again.

What changed since :doc:`top-r12-signoff-1`
-------------------------------------------

Three changes, each from a reading of the first run:

- **The symbol clocks' balance target.** In the first run the routed top's
  ``clk_a`` and ``clk_b`` skew was 149.5 and 153.8 ps against 100. The
  skew counts the lanes' flops with the top's registers, and the tree
  balanced the top's registers on ``clk_a`` and ``clk_b`` to the mean of
  the link's gated registers, which take the clock beside the lane clock
  pins. The lane's flops take it 188 to 213 ps after its pin at SS in
  release 1.2, against about 135 to 160 ps in release 1.1, so the top's
  registers came 90 to 150 ps before them. The lane now writes its flops'
  arrival range after its clock pin from its routed database and
  extraction at SS (``flow/npd_lane/clock_arrivals.tcl``, stage
  ``views/npd_lane_clock_slow.txt``), and the tree and balance stages
  delay every symbol-clock branch (the link's gated and ungated registers,
  the LPI branch and the SRAM write gates) to the mean lane pin arrival
  plus the middle of that range.
- **Two long scan-output wires.** The first run's ECO left
  ``output2098/A`` and ``output2103/A`` (``scan_out[2]`` and ``[7]``) at
  353.5 and 347.7 ps of slew against 320: each a BUFx16f driving one port
  buffer 171 um away, which repair_design judged by its placement estimate.
  The ECO's first session now gives such a two-pin net a repeater of the
  driver's kind at its middle. On a copy of the first run's routed top the
  session then left no pin over the limit (it had left two).
- **Tree stage time.** A branch's delay buffers now go in all at once but
  the last, once the first one's delay is measured.

The lane's spread, read again
-----------------------------

The first run's record and the README gave the lane's insertion as 178.7
to 234.1 ps (55 ps) against 135.7 to 171.7 ps (36 ps) in release 1.1.
Those ranges run from the earliest early arrival to the latest late one,
so they hold the 5% derate both ways. Read one edge at a time from the
routed lanes at SS (``all_registers -clock_pins`` in OpenSTA, with each
lane's own SPEF), the lane's flops spread as follows:

.. code-block:: text

                        early arrival (ps)     late arrival (ps)
   release 1.1 lane     135.7 to 146.8 (11.1)  157.1 to 171.7 (14.6)
   release 1.2 lane     178.8 to 202.9 (24.1)  209.3 to 234.4 (25.1)

The local gates add about 10 ps of spread at each edge and about 55 ps of
insertion. The skew miss came from the top's balance target, not from the
lane's spread, so the lane was not changed.

Tree stage and global route
---------------------------

.. list-table:: Stage summaries (placement and global-route estimates; the
   symbol clocks' skew from the flat clock report on the global-route
   database, ``make clock-report-stage``)
   :header-rows: 1

   * - Figure, SS unless named
     - :doc:`top-r12-signoff-1`, global route
     - This run, tree stage
     - This run, global route
     - Limit
   * - ``clk_a``, ``clk_b`` skew, flat (late arrival)
     - not read at this stage (149.5, 153.8 ps routed)
     -
     - **28.3, 39.0** ps (FF 19.1, 27.7)
     - 100 ps
   * - ``clk_a``, ``clk_b`` insertion, flat
     - (454.0, 476.2 ps routed)
     -
     - 487.9, 485.1 ps
     - 600 ps
   * - the top's symbol-clock registers' mean arrival
     - about 335 ps (the link's gated registers, the old target)
     - 472.3, 472.0 ps latest (top sinks)
     - 438.0, 430.8 ps mean over every register, lanes' flops included
     -
   * - a port's lane clock pins, A and B
     - 2.4, 10.9 ps
     - 1.5, 2.3 ps
     - 2.5, 12.0 ps
     - 30 ps
   * - ``clk_adp`` insertion and spread
     - 387.2, 72.6 ps
     - 333.5, 43.3 ps
     - 389.7, 72.8 ps (flat: 387.6 ps, FF skew 84.7 ps)
     - 350, 80 ps
   * - setup at SS, hold at SS and FF
     - +120.3, +36.8, +14.9 ps
     - +146.0, +25.0, +8.6 ps
     - +110.5, +28.5, +14.6 ps
     - 0
   * - worst gate enable, setup and hold at SS
     - +501.4, +232.0 ps
     -
     - +569.5, +218.7 ps (34 top gates); flat, all 74: +230.1, +203.4 ps
     - 0
   * - global route overflow
     - 0
     -
     - 0
     - 0

The tree stage put 3 to 14 delay buffers in front of each of the 26
symbol-clock branches (the link's gated and ungated registers, the LPI
branches and the SRAM write gates), and
took 48 minutes (37 in the first run). ``clk_adp`` reads as it did in the first run at
global route (387.6 ps flat against 387.2), which routed at 344.2 ps.

The flat clock report on the routed database
--------------------------------------------

As in the first run, ``make clock-report`` was run on the routed database
before the ECO (its netlist written by ``write_verilog`` from
``5_route.odb``, and the ECO stage's extraction
``reports/5_4_eco_routed.spef``), outside the sign-off steps. It passed:

.. code-block:: text

                                      func SS   func FF
   clk_a skew (ps)                       27.7      23.4      <= 100   (first run: 149.5, 93.4)
   clk_b skew (ps)                       36.8      29.1      <= 100   (first run: 153.8, 93.8)
   clk_a, clk_b insertion (ps)     448.3, 477.7             <= 600
   clk_a, clk_b spread of 4 lane pins (ps)   2.6, 11.7      <= 30
   clk_adp insertion (ps)               347.3     250.6      <= 350   (first run: 344.2)
   clk_adp skew (ps)                     60.6      63.9      <= 80
   hclk insertion, skew (ps)     182.1, 9.0
   worst setup, hold slack of the 74 gate enables (ps)  214.5, 203.5 (SS); 667.6, 98.9 (FF)
   PASS

Detailed route, ECO, power recovery and final
---------------------------------------------

Detailed routing took 41 minutes and ended with no violation. The ECO's
first session found 12 pins over the slew limit on the routed extraction,
repaired them with 18 buffers and two mid-wire repeaters (the two scan
outputs again), and left none. The ECO's router stopped with DRT-1231 in
its first try, listed the net, and its second try routed 283 nets with no
violation (55 minutes for the stage).

.. code-block:: text

   mode   check corner     routed   after the ECO
   func   setup slow        124.2      124.4
   func   hold  slow         26.7       29.9
   func   setup fast        414.3      414.7
   func   hold  fast          9.9       12.3
   shift  hold  slow          4.5       22.4
   shift  hold  fast         -3.9       12.3
   func   slew  pins           12          0

The power recovery stage, now Vt swaps only in two sessions, took 7
minutes:

.. code-block:: text

   Power recovery on the routed top by Vt swaps only, keeping 50 ps of setup at SS (recovery stops at 65 ps) and 5 ps of hold at SS and FF (func)
                                        before        after
   setup WNS at SS                       124.4        107.7  ps
   hold WNS at SS                         29.9         30.0  ps
   setup WNS at FF                       414.7        410.4  ps
   hold WNS at FF                         12.3         12.3  ps
   pins over the slew limit                  0            0  pins
   power at TT, total                  39.7917      39.6998  mW
     leakage                            1.0988       1.0968  mW
   cells_swapped 2601
   cells_reverted 28
   resized_not_kept 1333
   nets_routed_again 0

The power figure is OpenSTA's vectorless estimate of the top's own cells
at TT (the lane views carry no power); recovery lowers it by 0.2%. Shift
after recovery: setup +991.2 ps, hold +22.1 ps at SS and +12.3 ps at FF.
Fill and the final database took 2 minutes, the GDS 15 seconds.

Stage times at eight threads (placement at four): floorplan to detailed
placement 4 minutes, tree 48, scan clock, balance, global route, shift legs
and shift hold 18, detailed route 41, ECO 57, power recovery 7, power shift
and final 3.

Own checks on the final layouts
-------------------------------

Run by hand in this build as ``make signoff`` runs them, in three groups
beside sign-off (``tests/run_signoff.sh`` itself was not run):

.. code-block:: text

   scan-shift-top: PASS, 20 chains of 249 to 2062 flops, 22562 cycles in all
   four-state-top: PASS, 296 samples of 6 groups, none unknown
   flat-timing: PASS (func SS setup +74.8 ps, the lane's own path; hold +29.3 ps at SS, +11.2 ps at FF)
   clock-report: PASS (below)
   slvt-share: PASS: SLVT 0.32% of 214315 cells (lane 0.00%, top 1.45%), limit 32%
   idle-power: PASS: quiet 1.556 mW over workload 46.492 mW = 3.35% (estimate), limit 15%
   well-taps: PASS: 127 n-wells, 764 taps, 0 untapped (lane); 1552 n-wells, 9933 taps, 0 untapped (top)
   pin-positions: PASS: 337 pins of build/npd_top/6_final.odb equal checks/pin_positions_1.1.txt in name, use, direction, layer and box
   scan-shift-lane, four-state-lane, lane-utilisation (placed 57.96%, routed 60.34%): PASS
   every -fails target (scan-shift, four-state, flat-timing, clock-report, idle-power,
   well-taps, pin-positions, lane-utilisation, slvt-share): PASS, each check failed on its bad input

The clock report on the final database (``make clock-report``, flat, each
lane with its own SPEF):

.. code-block:: text

                                      func SS   func FF   limit
   clk_a insertion, skew (ps)      448.3, 27.7   260.5, 23.4   600, 100
   clk_b insertion, skew (ps)      477.7, 36.8   280.6, 28.9   600, 100
   clk_a, clk_b lane pin spread (ps)   2.6, 11.8                 30
   clk_adp insertion, skew (ps)    347.9, 61.1   251.2, 64.4   350, 80   (estimates: the SRAM read pins)
   hclk insertion, skew (ps)       182.1, 8.9     99.7, 7.9    350, 80
   worst setup, hold of the 74 gate enables (ps)  223.2, 203.5 (SS); 671.9, 98.9 (FF)

The idle ratio rose from 2.52% to 3.35%: the quiet figure is about the
same (1.56 against 1.78 mW), and the workload's standard-cell power fell
from about 70 to 46.5 mW, as the plan said it would (Release 1.2: power
recovery, What it saves).

Sign-off
--------

``signoff run signoff/npd_top.toml -j 8 --record`` on the final top, with
the lane's report of this build folder (SIGNOFF PASS, 28 passed, from
:doc:`top-r12-signoff-1`):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  lvs          6 of 7 items passed
           fail wells: 1016 n-wells reach no tap (fill every row): 607.242,76.68 um, 525.69,76.68 um, ... and 1011 more [open: tool: ...]
   PASS  power        6 of 6 items passed
           note: each npd_lane counts with the 5.692 mW of its own run
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 164 of the die's 816 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 21 (all): rtl/common/npd_clock_gate.sv:10: u_engine.u_store.g_row[0].u_row_gate.test_mode stuck at 1 at pin SE of u_engine_gate.u_icg
           note: survivor 99 (control): rtl/top/npd_lpi_ctrl.sv:305: u_engine.busy stuck at 1 in 'engine_gate_en <= engine_rst', in the logic of u_lpi.engine_gate_en
           note: survivor 101 (control): rtl/lane/npd_coef_shadow.sv:188: the value after 'if (rst) begin' stuck at 1, in the logic of u_lane_b0.u_coef_shadow.copy_step_two
   PASS  goals        6 of 6 items passed
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=42056 cell_area_um2=6863.8 wire_length_um=5.4549e+05 power_mw=78.203 setup_slack_ns=0.10773 hold_slack_ns=0.012339 timed_endpoints=29024 ...
   SIGNOFF OPEN npd_top (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

The run took 48 minutes beside the own checks (the DRC windows and the
mutants last). Its figures are recorded in ``runs/signoff.csv``, so the
release run's ``record`` check compares with them. The LVS ``wells`` item,
a ``tool:`` row in ``signoff/pending``, was tried again on this top and
gave the same 1,016 n-wells inside the lanes; ``well-taps`` finds none
untapped in this GDS.

Of the three surviving mutants, none is in logic that release 1.2 added.
Survivor 101 is the lane's ``copy_step_two`` after reset, which ``make
proofs-lane`` shows changes no output. Survivor 99 holds the engine gate's
enable open whenever ``busy`` would: at the top only power changes, and the
LPI control's unit bench now fails a copy with that fault (``make -C
tb/unit lpi-fails``, third bad copy: ``engine gate 1 with nothing to do``).
Survivor 21 holds the engine gate's test enable at 1, which also changes
only power; no unit bench or proof covers it.

Power
-----

.. list-table:: Sign-off's power at TT over the workload, mW (the SRAM
   figures rest on the typical-only view and the specification's assumed
   3 mW each, so they and the total are estimates)
   :header-rows: 1

   * - Group
     - Release 1.1 (top-signoff-wake-1)
     - This run
   * - eight lanes, each at its own run's figure
     - 64.40 (8.05 each)
     - 45.54 (5.692 each)
   * - eight SRAMs, the specification's assumed 3 mW each
     - 24.00
     - 24.00
   * - eight SRAMs, view
     - 26.54
     - 2.05
   * - the top's own cells: clock, sequential, combinational
     - 7.66 with the store (2.81)
     - 6.62: 2.38, 1.62, 2.62
   * - total
     - 125.4
     - **78.2** (goal 100)

The macro figure of sign-off (71.59 mW) holds the lanes, the SRAMs' views
and the assumed 24 mW; the SRAM view figure here is that total less the
lanes and the assumption. By unit, from sign-off's instance table of this run and of release 1.1's
(run :doc:`power-baseline-1`), both read by ``checks/power_units.py``
(``make power-units``; the script now lets a cell's internal power be
negative, as Liberty's tables may, since one AND2x2 in this run's table
reads -3.9e-17 W, and fails on any other negative figure as before):

.. list-table:: Sign-off's power at TT by unit, mW
   :header-rows: 1

   * - Unit
     - Release 1.1
     - This run
   * - lanes (each at its own run's figure)
     - 64.40
     - 45.54
   * - SRAMs, with the assumed 24 mW and their wrappers' cells (estimate)
     - 50.54
     - 26.12
   * - clock tree
     - 3.90
     - 2.25
   * - engine store
     - 2.81
     - 0.57
   * - correlation
     - 1.92
     - 1.78
   * - update
     - 0.51
     - 0.52
   * - links, read bus, register file, LPI control, engine control and the rest
     - 1.34 (the total less the rows above)
     - 1.43 (the same)
   * - total
     - 125.41
     - 78.20

88 cells fall in no unit of the script's list: the delay buffers of the
symbol clocks and the ECO's two repeaters, 0.10 mW together.

Hand-off targets on this build
------------------------------

``make handoff`` then ``make plain-sdc plain-sdc-check`` ran on this build
as a trial of the release's steps; the folder is not release 1.2's
hand-off. ``make handoff`` passed (24 files). The first
``plain-sdc-check`` failed on the lane in ``shift``:

.. code-block:: text

   npd_lane  shift  SS  setup 5481.82 (report)  5481.34 (session)  hold 26.79 (report)  37.21 (session)  ends 2698  FAIL
   plain-sdc-check FAIL: 3 of 12 runs differ by more than 1.0 ps

The check's session reads the kit's sequential views for the lane, whose
clock gate arcs pass no edge while the test enable is held at 1, so with
``scan_en`` at 1 it left the flops behind the lane's five new gates untimed
(2,698 endpoints against 8,150 in ``func``). Sign-off reads the gates
without that condition, as the top's sessions already did. With the lane's
sessions reading the same edited copies (``flow/handoff/plain_sdc_common.tcl``),
the plain SDCs were written again and every one of the 12 runs came within
0.005 ps of sign-off's report:

.. code-block:: text

   npd_lane  shift  SS  5481.82  5481.81  5481.81  26.79  26.79  26.79  ends 8150  PASS
   npd_lane  shift  TT  5672.34  5672.34  5672.33  17.14  17.14  17.14  ends 8150  PASS
   npd_lane  shift  FF  5783.50  5783.50  5783.50  10.10  10.10  10.10  ends 8150  PASS
   plain-sdc-check PASS: 12 runs within 1.0 ps

Not run
-------

``make signoff`` itself was not run: the stages ran by ``make gds-top
image-top-route`` and the sign-off and own checks by hand, in this build
folder, whose lane came from another build with the same stage inputs. The
hand-off of release 1.2 and the generated pages were not written from this
run (the hand-off targets ran only as the trial above). No release run
from an empty ``build/`` was made.
