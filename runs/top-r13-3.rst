The crossing fixes implemented: both levels from main at 2a323ed
=================================================================

.. image:: images/top_r13_3_final.png

.. image:: images/top_r13_3_placed.png

.. image:: images/top_r13_3_routed.png

This run implements main with the fixes of 611d140: each port's release
request falls only once the engine has acknowledged it, and the register
file takes no skip and reads ROUNDS as 0 while it sees the engine's reset.
Both changes are in the top's own units (``npd_lpi_ctrl``, ``npd_regs``), so
the lane is unchanged and the top is implemented again from its synthesis.
The pictures are the final top of this run (``flow/npd_top/route_image.tcl``;
supply and clock nets, trunks highlighted), its placed top, and its detailed
route before the ECO (``5_route.odb``, drawn by the same script with that
database named in place of the final one).

The run is a clean clone with the specification's folder beside it and
``build/`` a link to a new, empty folder, with the Makefile's defaults
(``THREADS`` 4, the top's stages from the tree on at eight threads). The
lane was started from the empty build at aa62390 while the fixes were
written (its inputs are the same at 2a323ed: the fixes change ``rtl/top``,
documents, unit benches and the top's sign-off configuration). The clone was
then brought to 2a323ed (611d140 and the documents-only 2a323ed on top) and
``make synth-top`` and, once the lane's views stood, ``make signoff`` ran in
the same build. The content stamps kept the lane's stages. So it is a
development run, not a release run.

The top's detailed routing ended with 0 violations, and the ECO's extraction
and functional session ran, in the session that started the run; the ECO's
shift session and router were running when that session ended, which
stopped the run there. In the next session ``make signoff`` ran again in the
same clone and build (06:03 to 08:50): the content stamps kept every
finished stage, the ECO ran from its shift session, and both levels went
through sign-off and the own checks.

The outcome: the lane is SIGNOFF PASS again, and the top is SIGNOFF FAIL on
two checks besides the tool's ``wells`` row. ``gatesim`` fails the locked
top bench's case r5 on both netlists in three of its four initial states,
which is a fault of 611d140's handshake change (below; fixed on main at
9522283), and ``record`` fails because the setup slack, +216.4 ps, is more
than 25 ps from release 1.2's figure in ``runs/signoff.csv``. Every other
check and own check passes, the clock report included.

Stages
------

Minutes from the logs (``logs/*.time`` for the top):

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - top-r13-2
   * - lane, synthesis to GDS and views (four threads)
     - 98 (detailed route 39, power recovery 47)
     - 56.6
   * - top synthesis (beside the lane)
     - 3
     - 
   * - top floorplan, grid, scan, global placement with spares, detailed
       placement
     - 12.2
     - 4.1
   * - tree
     - 99.0
     - 53.1
   * - shift clock, balance, global route (0 overflow)
     - 17.0
     - 
   * - shift legs and hold, detailed route, ECO, power recovery, final
     - 7.8 and 5.1; detailed route 83.6 (0 violations); the ECO's
       extraction 0.8, functional session 6.1, shift session and router
       61.3 (in the next session), report 1.9; power recovery 11.7 and its
       shift session 2.6; final 2.5
     - 20.2 (legs and hold with the three above), 55.5, 59.2, 13.2
   * - top sign-off; four-state check (beside it)
     - 72.9; 66.9
     - 55; 62

The tree stage ran while CI ran on a clean clone of 2a323ed at lower
priority (``nice -n 10``), and the lane's power recovery beside the
function sign-off's mutants, the top's proofs and unit benches on the
checkout; the stages run at fixed thread counts, so their results do not
depend on that, only their times.

Lane
----

``signoff run signoff/npd_lane.toml -j 4`` in ``make signoff``: SIGNOFF PASS,
28 passed, the ``lock`` item included (19 minutes). Power 5.7653 mW, setup
+74.5 ps, hold +7.36 ps, as in run top-r13-2, and the lane's final DEF is
byte for byte that run's (SHA-256 ca9b0d69851c...). Every own check of the
lane and its bad input passed (``scan-shift-lane``, ``four-state-lane``,
``lane-utilisation``, ``check-floorplan-lane-final``, ``scan-shift-fails``,
``four-state-fails``, ``lane-utilisation-fails``, ``slvt-share-fails``,
``check-floorplan-fails``).

Top up to detailed routing
--------------------------

Synthesis gave 41,561 cells and 7,649.4 um2 (Yosys's count, spares not yet
placed). From the stage summaries, SS and FF in functional mode on the
stage's estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - tree stage
     - global route
     - top-r13-2 at global route
   * - setup, SS / FF
     - +202.5 / +451.8 ps
     - +224.6 / +451.1 ps
     - 
   * - hold, SS / FF
     - +25.0 / +9.1 ps
     - +24.5 / +13.6 ps
     - 
   * - ``clk_adp`` insertion and spread, SS
     - 306.2, 58.7 ps
     - 352.7, 38.2 ps
     - 331.0, 36.1 ps
   * - ``clk_a`` / ``clk_b`` insertion, SS
     - 440.8 / 437.8 ps
     - 464.8 / 460.9 ps
     - 
   * - lane clock pins' spread, ``clk_a`` / ``clk_b``, SS
     - 
     - 5.7 / 8.6 ps
     - 
   * - overflow
     - 
     - 0 gcells
     - 0 gcells

Detailed routing (``reports/5_route_summary.txt``, ``logs/route.log``):
0 router violations, 0 antenna violations, 542,604 um of wire (top-r13-2:
0 violations).

A one-corner TT session on ``5_route.odb`` with the ECO's routed
extraction (``reports/5_4_eco_routed.spef``; the kit's TT views, the lane's
TT view and the SRAM's; the functional SDC) read these slews at the symbol
trunks' far pins. It is a preview on the routed database before the ECO,
not the clock report, which is judged on the final top:

.. list-table::
   :header-rows: 1

   * - Pin, TT, rise / fall
     - This run, routed, before the ECO
     - top-r13-2, final
   * - ``clk_b_trunk/A`` (the trunk's driver)
     - 33.3 / 29.6 ps
     - 33.9 ps
   * - ``clk_b_branch_west/A``
     - 50.9 / 49.1 ps
     - 64.4 ps
   * - ``clk_b_branch_east/A``
     - 56.9 / 55.2 ps
     - 
   * - ``clk_a_branch_west/A``, ``clk_a_branch_east/A``
     - 32.3, 40.7 ps (rise)
     - 

In that extraction ``clk_b_trunk_net`` has 28.4 fF and 2,747 ohm summed
over its segments (top-r13-2's final: 29.3 fF, 2,859 ohm), and
``clk_a_trunk_net`` 16.3 fF and 3,206 ohm.

The ECO's functional session on the routed extraction
(``logs/eco_func.log``): setup +205.6 ps at SS and hold +26.6 / +10.5 ps
at SS / FF before its repairs; the ``clk_adp`` balance took its target at
316.1 ps and took 3 delay buffers off (the store's rows 2 and 3 and
``clk_adp_engine``), and read_spef's 76 warnings for those cells and nets
were counted and left out as T23's fix does (``spef_entries_of_cells_taken_off``);
46 pins over the slew limit before its repairs and 0 after, on its
estimates; 135 cells added, 3 removed, hold at FF +5.9 ps after it, on its
estimates.

``clk_adp`` reads 21.7 ps later at global route than in run top-r13-2; the
ECO's balance on the routed extraction sets its final figure (295.4 ps
target in top-r13-2), so the margin to 335 ps is judged on the final top.

At global route, ``clk_a_trunk_net`` runs on M4 for 165.9 um and
``clk_b_trunk_net`` on M4 for 90.6 um and on M6 for 70.7 um (the guides in
``5_1_grt.odb``). The ``clk_b`` tree slew at TT failed the clock report in
run top-r13-2 (64.4 ps against release 1.2's 63.6); the preview above reads
the trunk's far pins lower in this run, but the report's worst pin is over
the whole tree and is judged on the final top.

ECO and power recovery
----------------------

``reports/5_4_eco_report.txt``:

.. code-block:: text

                                    functional      shift
   cells added                             135        187
   cells resized                             0          0
   cells removed                             3          0
   nets changed                            217        371
   wires taken off                          79        184
   nets routed again                       588
   other nets rewired                       81
   router violations                         0

   mode   check corner     before      after
   func   setup slow        205.6      231.3
   func   hold  slow         26.6       33.6
   func   setup fast        434.9      436.4
   func   hold  fast         10.5       14.8
   shift  hold  slow          8.6       21.5
   shift  hold  fast         -9.5        0.6
   func   slew  pins           46          0

The power recovery (``reports/5_5_power_report.txt``) swapped 2,262 cells
by Vt; setup at SS went from +231.3 to +212.8 ps, hold was unchanged, and
0 pins were over the slew limit before and after. It stops where a swap
would take setup under its 50 ps margin, which here left more slack than in
run top-r13-2 (+118.4 ps after 1,924 swaps).

Sign-off
--------

``signoff run signoff/npd_top.toml -j 8`` inside ``make signoff`` (73
minutes; ``build/signoff_run/top.signoff``):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  crossings    16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        19 of 19 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  lvs          6 of 7 items passed
           fail wells: 1016 n-wells reach no tap (fill every row): 607.242,76.68 um, ... and 1011 more [open: tool: ...]
   PASS  clocks       16 of 16 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=r5: fails from seed2, seed3, ones: BENCH FAIL pair 2 symbol 114796: decision 14, sent 13 (3 errors)
           fail final/test=r5: fails from seed2, seed3, ones: BENCH FAIL pair 2 symbol 114796: decision 14, sent 13 (3 errors)
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed (survivors 21, 99 and 101, as in release 1.2)
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   FAIL  record       24 of 25 items passed
           fail setup_slack_ns: 0.21637, recorded as 0.10773 (within 0.025)
   figures: synth_cells=41545 cell_area_um2=6938.2 wire_length_um=5.4347e+05 power_mw=78.995
            setup_slack_ns=0.21637 hold_slack_ns=0.005482 timed_endpoints=29024 exceptions=29 ...
   SIGNOFF FAIL npd_top (not signed off): 27 passed; failed: gatesim, record; open: lvs; not applicable: frozen, antenna, rebuilt, faults

The ``wells`` row gave 1,016 n-wells again at signoff 1.6d, and the own
check ``well-taps`` found 0 of 1,552 n-wells untapped in this run's GDS.
``record`` compares with ``runs/signoff.csv``, which holds release 1.2's
figures (+107.7 ps); this run's setup slack is 108.6 ps larger. The lane's
sign-off in the same ``make signoff``: SIGNOFF PASS, 28 passed, the
``lock`` item included (13 minutes).

The r5 failure, traced
----------------------

The failure is in the RTL, not the layout. The sign-off's RTL bench
(``build/signoff/npd_top/bench/obj/bench``, the same Verilator build)
run by hand on r5 with ``+verilator+rand+reset+2`` and seeds 1 to 60 failed
in 32 of the 60, always with the same three errors on pair 2 at symbols
114,796 to 114,798, 11 ns after port B's quiet period in the ADAPT_EN=0
part of r5. The same bench built from main at aa62390 (before the fixes)
failed in 0 of 60. Built with each file of 611d140 alone, the failure
followed the LPI control (``npd_lpi_ctrl``), not the register file. The
bench's own item in sign-off runs r5 only from the zero initial state, which
passes; the initial state moves the port's wake by one edge, and in about
half of them the run fails.

With monitors on the release handshake in a scratch copy, the first
difference between the two RTLs is in r5's case "S3 quiet in the transfer
to a1, then rst_adp_n": port A is released and quiet, the engine is reset,
and port A leaves QUIET while the engine is still in reset. Before the fix
its request fell at once (61,966 ns). With 611d140 it stayed up, since the
engine's reset had cleared the acknowledge that the request now waits for,
until the engine, out of reset, acknowledged it at 62,094 ns and the request
fell at 62,104 ns. For those cycles the engine found the active port
released and held back its first round, which started 60 ns later than
before. The snapshots, and so the coefficient sets, differed from there on,
and with the sets that followed, pair 2 made three wrong decisions after
port A's wake in the ADAPT_EN=0 cases.

The fix, 9522283, withdraws a request outside QUIET at once while the port
sees the engine in reset, as release 1.2 did, and keeps the four-phase rule
otherwise. Withdrawing at once opens a window at the reset's end: an engine
that has left its reset before the port sees it can acknowledge the
withdrawn request, and a new QUIET took that acknowledge as its grant and
reopened when it fell (52 such reopenings in 156 trials of the LPI unit
bench with the withdrawal but without a wait). So after a withdrawal in a
reset the port raises no request for 24 cycles, longer than that
acknowledge takes to rise and fall (19 ns). On the RTL bench at 9522283, r5
passed at all 60 seeds, and every case of the top bench passed at seeds 1 to
6 and with all ones.

That fixed wait left the gates of a port that left QUIET and came back
inside an engine reset reopening at the reset's end when the reset ended
within 28 cycles of the withdrawal (the unit bench's sweep; about 6 cycles
at aa62390). 5e8a38f ends the wait early once the port has still seen the
engine in reset 14 cycles after the withdrawal, since the engine's
synchroniser has then seen the withdrawal before the engine leaves the
reset; the window is 18 cycles, and the interface's wake-marker table
states it. The top bench on 5e8a38f passed as above (r5 at 60 seeds, every
case at seeds 1 to 6 and all ones). The layout of 5e8a38f is run
top-r13-4.

Clock report
------------

``make clock-report`` in ``make signoff`` (flat top, all six sessions):
PASS. Func, SS / TT / FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - This run
     - top-r13-2
   * - ``clk_adp`` insertion, SS
     - 335 ps (release 1.3)
     - 332.2 ps (estimate)
     - 312.6 ps
   * - ``clk_adp`` skew, SS / TT / FF
     - 80 ps
     - 31.5 / 44.6 / 55.6 ps
     - 32.3 / 37.6 / 44.8 ps
   * - clock pin slew at TT, worst of all trees
     - 55 ps
     - 39.8 ps (``clk_adp``); ``clk_a`` 38.0, ``clk_b`` 37.0, ``hclk`` 14.6
     - 45.2 ps (``clk_adp``)
   * - ``clk_a`` tree slew, SS / TT
     - 82.6 / 76.9 ps (release 1.2's)
     - 70.5 / 67.4 ps
     - 66.2 / 62.5 ps
   * - ``clk_b`` tree slew, SS / TT
     - 83.6 / 63.6 ps (release 1.2's)
     - 63.9 / 60.9 ps
     - 70.6 / 64.4 ps
   * - ``clk_adp`` tree slew, SS / TT
     - 90.8 / 87.7 ps (release 1.2's)
     - 75.5 / 73.9 ps
     - 61.2 / 58.3 ps
   * - ``hclk`` tree slew, SS / TT
     - 103.7 / 71.2 ps (release 1.2's)
     - 99.5 / 68.3 ps
     - 103.2 / 70.7 ps
   * - insertion ``clk_a`` / ``clk_b`` / ``hclk``, SS
     - 600 / 600 / 350 ps
     - 425.7 / 443.4 / 181.9 ps
     - 430.8 / 451.5 / 183.3 ps
   * - skew ``clk_a`` / ``clk_b``, SS
     - 100 ps
     - 36.4 / 35.3 ps
     - 

The ``clk_b`` tree slew at TT, the row that failed in run top-r13-2, reads
60.9 ps against release 1.2's 63.6 in both modes. The ``clk_adp`` insertion
at SS, 332.2 ps, is 2.8 ps under release 1.3's 335 ps (the SRAM view is
typical only, so the ``clk_adp`` figures are estimates).

Own checks
----------

``make signoff`` ended with 27 of its 28 steps passed; the one that failed
is the top's sign-off (above).

.. list-table::
   :header-rows: 1

   * - Check
     - Result in this run
   * - ``scan-shift-top``
     - pass (358 s): 20 chains of 249 to 2,062 flops, 22,562 cycles
   * - ``four-state-top`` and its bad input
     - pass on the final netlists of both levels with no deposit (67 min):
       296,763 samples of 7 groups, none unknown; the bad input (release
       1.2's turn) failed
   * - ``flat-timing`` and its bad input
     - pass: func SS setup +74.5 ps (the lane's own path), hold +31.5 ps;
       func FF hold +7.4 ps; shift SS hold +31.5 ps, shift FF hold +7.4 ps
       (inside the lanes; the top with the lanes' views reads +6.8 ps)
   * - ``clock-report`` and ``clock-report-fails``
     - pass (above); the report failed on each of its bad inputs
   * - ``idle-power`` and its bad inputs
     - pass: quiet 1.635 mW over workload 47.322 mW, 3.46% (estimate),
       limit 15%
   * - ``check-floorplan-top-final``
     - pass: 540 spare cells in 11 regions; 6,810 registers, 24 reset
       synchroniser stages and 120 unused spare flops the only ones on no
       chain
   * - ``slvt-share``, ``well-taps``, ``pin-positions`` and their bad inputs
     - pass: SLVT 0.32% of 216,241 cells; 1,552 n-wells, 0 untapped; all
       top pins equal release 1.1's table
   * - lane checks and their bad inputs
     - pass (as listed under Lane)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, SS, func unless named)
     - Release 1.2 (top-r12-release-1)
     - top-r13-2
     - This run
   * - verdict
     - OPEN on ``wells``, 29 passed
     - OPEN on ``wells``, 29 passed
     - FAIL on ``gatesim`` (r5) and ``record``, 27 passed
   * - top cells, synthesised
     - 42,056
     - 41,872, and 540 spares
     - 41,545, and 540 spares
   * - cell area
     - 6,863.8 um2
     - 6,991.1 um2
     - 6,938.2 um2
   * - wire length
     - 545,488 um
     - 555,090 um
     - 543,470 um
   * - power at TT on the workload
     - 78.20 mW
     - 79.17 mW (estimate)
     - 79.00 mW (estimate)
   * - setup slack
     - +107.7 ps
     - +118.45 ps
     - +216.4 ps
   * - hold slack, worst of both modes
     - +12.3 ps
     - +10.0 ps
     - +5.5 ps

What this run decides
---------------------

- 611d140's handshake change fails the locked top bench at gate level
  (r5), so this layout is not a candidate for release; the fix is 9522283
  with 5e8a38f, and its layout is run top-r13-4.
- The flow as it stands at 2a323ed gives a top whose clock report passes,
  the ``clk_b`` tree slew included, with no change to the flow since run
  top-r13-2. The ``clk_b`` trunk net read 2,747 ohm in the ECO's extraction
  against 2,859 in run top-r13-2's final SPEF; its route after detailed
  routing was not traced, so why it differs is not known, and the symbol
  trunks' routing (tried above) is still the fix that would hold it.
- The ``clk_adp`` insertion at SS came 2.8 ps under release 1.3's 335 ps
  here, against 22.4 ps in run top-r13-2, so that margin is thin.

The symbol trunks through the two-pass trunk routing, tried
-------------------------------------------------------------

On two scratch copies of this run's ``4_2_balance.odb``, the global route
stage ran at four threads with ``route_with_trunks`` taking
``clk_a_trunk_net`` and ``clk_b_trunk_net`` besides the nets with the rule
``clock_trunk`` (a by-name list in a scratch clone; not landed), one copy also
with the symbol trunks' buffers set FIRM before the repair's legalisation.
Both gave the same result:

.. list-table::
   :header-rows: 1

   * - At the end of the global route stage
     - This run's flow
     - Symbol trunks in the two-pass routing
   * - ``clk_a_trunk_net`` guides
     - M4 165.9 um
     - M6 168.7 um, M7 6.3 um
   * - ``clk_b_trunk_net`` guides
     - M4 90.6 um, M6 70.7 um
     - M6 163.6 um, M7 11.4 um
   * - ``clk_a`` / ``clk_b`` insertion, SS
     - 464.8 / 460.9 ps
     - 458.0 / 461.8 ps
   * - lane clock pins' spread, ``clk_a`` / ``clk_b``, SS
     - 5.7 / 8.6 ps
     - 4.6 / 3.9 ps
   * - setup, SS / FF; hold, SS / FF
     - +224.6 / +451.1; +24.5 / +13.6 ps
     - +224.6 / +453.2; +24.5 / +13.6 ps

A third copy, from this run's ``4_1_shift.odb``, ran the balance stage and
then the global route stage with the same change (four threads), so that
the balance measured the trunks as routed on M6:

.. list-table::
   :header-rows: 1

   * - At the end of the global route stage
     - This run's flow
     - Balance and global route with the change
   * - trunk guides, ``clk_a`` / ``clk_b``
     - M4 165.9 um / M4 90.6 um, M6 70.7 um
     - M6 168.7 um / M6 162.4 um, M7 8.6 um
   * - ``clk_adp`` insertion and spread, SS
     - 352.7, 38.2 ps
     - 342.0, 34.0 ps
   * - ``clk_a`` / ``clk_b`` insertion, SS
     - 464.8 / 460.9 ps
     - 458.0 / 456.5 ps
   * - lane clock pins' spread, ``clk_a`` / ``clk_b``, SS
     - 5.7 / 8.6 ps
     - 4.4 / 3.9 ps
   * - setup, SS / FF; hold, SS / FF
     - +224.6 / +451.1; +24.5 / +13.6 ps
     - +207.5 / +452.9; +33.0 / +13.8 ps
   * - overflow
     - 0 gcells
     - 0 gcells

The buffers on both trunks were already FIRM in this run, so the repair's
legalisation does not make the trunk nets dirty, and the trunks kept M6
through the stage's incremental routes. This differs from the trial of run
top-r13-2, whose global route stage put ``clk_b``'s trunk back on M4; that
trial's scripts were on the machine of that session and were not kept, so
the cause of the difference was not found. The slew at the far pins was not
read after detailed routing or at TT: the third copy's shift stages and
detailed routing were started at four threads, and the routing was stopped
in its first pass after 35 minutes, so that it would not slow this run's
own detailed routing. The change is left for the work towards release 1.3
and is not in this run.

CI
--

``bash .ci/run`` on a clean clone of 2a323ed with an empty ``HOME``:
11 of 11 steps passed in 47 minutes, beside this run's tree stage and at
lower priority.
