Release 1.3: the release run at 78721e1 stopped in the ECO, resumed at b918b53
==============================================================================

.. image:: images/top_r13_2.png

.. image:: images/top_r13_2_spares.png

This was meant as release 1.3's release run: one ``make signoff`` at
78721e1 from an empty ``build/`` (a link to a new, empty folder) in a clean
clone with the specification's folder beside it, with the Makefile's
defaults (``THREADS`` 4, the top's stages from the tree on at eight
threads). Nothing landed in the clone while it ran. It started at 07:43.

The lane ran to GDS in 57 minutes and gave SIGNOFF PASS with 28 checks
passed, the ``lock`` item included, and every own check of the lane and its
bad inputs passed. ``signoff run signoff/npd_lane.toml --release -j 4``
passed too. The lane's final DEF is byte for byte that of the clone of
6c8244f in the last session (SHA-256 ca9b0d69851c...), and its figures
equal those of run :doc:`lane-r13-1`.

The top ran through detailed routing (0 violations, 55.5 minutes at eight
threads) and stopped in the ECO's first session at 11:06:

.. code-block:: text

   eco: clk_adp_balance_target_ps 295.4
   eco: clk_adp_delay_buffers_added 0
   eco: clk_adp_delay_buffers_taken_off 8
   [WARNING STA-1650] .../reports/5_4_eco_routed.spef line 3108241, net u_engine_u_store_g_row_5_u_row_gate_u_icg_delay_3 not found.
   [WARNING STA-1648] .../reports/5_4_eco_routed.spef line 3110828, instance clk_adp_engine_delay_7:Y not found.
   ...
   make[1]: *** [flow/npd_top/route.mk:40: build/npd_top/5_4_1_eco_func.odb] Error 1

The ECO's ``clk_adp`` balance (T19) took eight delay buffers off and read
the routed extraction again, whose entries for those buffers and their
output nets no longer match the database. read_spef warns of each (162
lines), and the stage's check, which fails a stage on any warning that an
object is not found, stopped it, as it must. On the copy of run
top-r13-1's routed top where the balance was tried, it only added buffers,
so the case was not met there. The last session's development top took
eight buffers off in the same stage and was then thought stopped by hand;
its stage summary was complete but its database missing, as after this
stop, so it most likely stopped the same way (its log was overwritten in
this session, so that was not confirmed).

The fix, b918b53, lists the buffers that the balance takes off and their
output nets in ``reports/5_4_eco_gone.txt``. The sessions that read the
routed extraction again (the ECO's first and second) count read_spef's
warnings for those names and leave them out of the log, and print every
other line, so the stage's check still sees any other miss. Tried on the
routed lane with one buffer taken off: with its names given, 334 warnings
counted and none printed; without them, all 334 printed.

With no time left in the session for a second run from empty (about 4 h
30 min to the end of sign-off), the clone was brought to b918b53 and
``make signoff`` ran again in the same build. The content stamps kept every
stage before the ECO (their inputs are the same at both commits) and reran
the ECO's extraction, its sessions and everything after them. So this is a
development run of the whole flow, not the release run: its build was not
empty at b918b53.

The first picture is the routed top, the second the spare groups (green)
in their regions, both from this run's final database.

Stages
------

Minutes at eight threads from the tree on (``logs/*.time``), the stages
before the ECO from the run at 78721e1, the rest from the resumed run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - lane, synthesis to GDS and views (four threads)
     - 56.6
   * - top floorplan, grid, scan, global placement with spares, detailed placement
     - 4.1
   * - tree
     - 53.1
   * - shift clock, balance, global route (0 overflow), shift legs and hold
     - 20.2
   * - detailed route (0 violations)
     - 55.5
   * - ECO: extraction, functional session, shift session and router (two
       tries stopped by DRT-1231, the third routed with 0 violations)
     - 59.2
   * - power recovery (Vt swaps), shift figures, final, GDS
     - 13.2
   * - top sign-off (``-j 8``, beside the own checks)
     - 55.1

``clk_adp`` by stage
--------------------

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - Release 1.2 (top-r12-release-1)
     - top-r13-1
     - This run
   * - tree stage, insertion and spread
     - 333.5, 43.3 ps
     - 291.0, 77.0 ps
     - 306.2, 56.6 ps
   * - global route
     - 389.7, 72.8 ps
     - 304.6, 51.1 ps
     - 331.0, 36.1 ps
   * - the ECO's balance on the routed extraction
     - (none)
     - (none)
     - target 295.4 ps: 8 delay buffers taken off on eight branches
       (the store's rows 0, 2, 3, 4, 5 and 7, ``clk_adp_tap_2`` and
       ``clk_adp_engine``), none added
   * - final, extracted (clock report)
     - 347.9 ps, skew 61.1 ps
     - 331.4 ps, skew 83.9 ps
     - 312.6 ps, skew 32.3 ps (estimate)

ECO and power recovery
----------------------

``reports/5_4_eco_report.txt``:

.. code-block:: text

                                    functional      shift
   cells added                             175        171
   cells resized                             5          0
   cells removed                             8          0
   nets routed again                       632
   other nets rewired                       99
   router violations                         0

   mode   check corner     before      after
   func   setup slow        170.0      171.0
   func   hold  slow         28.2       33.0
   func   setup fast        421.9      412.3
   func   hold  fast          8.9       15.0
   shift  hold  slow         11.4       14.2
   shift  hold  fast        -11.3       10.0
   func   slew  pins           44          3
   shift  slew  pins            0          3

The ECO left three store pins over the slew limit on its own extraction,
as on the copy of run top-r13-1's routed top (T22). The power recovery's
Vt swaps took them to 0 (``reports/5_5_power_report.txt``: pins over the
slew limit 3 before, 0 after; 1,924 cells swapped, setup at SS 171.0 to
118.4 ps, hold unchanged), and sign-off's ``electrical`` item passed
(below). T22 is closed by this run.

The shift hold at FF read -11.3 ps before the ECO's shift session and
+10.0 ps after it, and sign-off's shift hold at FF passes: the ports' budgets
now count from sign-off's reference register (T21).

Sign-off
--------

``signoff run signoff/npd_top.toml -j 8`` inside ``make signoff`` (55
minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  lvs          6 of 7 items passed
           fail wells: 1016 n-wells reach no tap (fill every row): 607.242,76.68 um, ... and 1011 more [open: tool: ...]
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed (survivors 21, 99 and 101, as in release 1.2)
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       25 of 25 items passed
   figures: ... synth_cells=41872 die_area_um2=76790 cell_area_um2=6991.1 wire_length_um=5.5509e+05
            power_mw=79.169 period_ns=1.25 setup_slack_ns=0.11845 hold_slack_ns=0.010028
            timed_endpoints=29024 exceptions=29 ...
   SIGNOFF OPEN npd_top (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults

The top is open on the tool's LVS ``wells`` row alone, with 1,016 n-wells
again (tried again at signoff 1.6d), and every other item passes: the four
misses of run top-r13-1 (M6 spacing at the trunk, the LPI spares' clock
slew, the store's slew pins, shift hold at FF) are gone. The lane's sign-off
in the same build: SIGNOFF PASS, 28 passed, the ``lock`` item included.

Clock report
------------

``make clock-report`` in ``make signoff`` (all six sessions, flat top):

.. list-table::
   :header-rows: 1

   * - Figure, func
     - Limit
     - Release 1.2 (top-r12-release-1)
     - top-r13-1
     - This run
   * - ``clk_adp`` insertion, SS
     - 335 ps (release 1.3)
     - 347.9 ps
     - 331.4 ps
     - 312.6 ps (estimate)
   * - ``clk_adp`` skew, SS / TT / FF
     - 80 ps
     - 61.1 ps at SS
     - 83.9 / 82.4 / 82.7 ps
     - 32.3 / 37.6 / 44.8 ps
   * - clock pin slew at TT, worst of all trees
     - 55 ps
     - 57.8 ps (``clk_a``)
     - 76.7 ps (``clk_adp``)
     - 45.2 ps (``clk_adp``); ``clk_a`` 33.2, ``clk_b`` 40.0, ``hclk`` 13.7
   * - ``clk_a`` tree slew, SS / TT
     - release 1.2's: 82.6 / 76.9 ps
     - 82.6 / 76.9 ps
     - 84.5 ps at SS
     - 66.2 / 62.5 ps
   * - ``clk_b`` tree slew, SS / TT
     - release 1.2's: 83.6 / 63.6 ps
     - 83.6 / 63.6 ps
     - 
     - 70.6 / **64.4** ps
   * - ``clk_adp`` tree slew, SS / TT
     - release 1.2's: 90.8 / 87.7 ps
     - 90.8 / 87.7 ps
     - 110.4 / 107.8 ps
     - 61.2 / 58.3 ps
   * - ``hclk`` tree slew, SS / TT
     - release 1.2's: 103.7 / 71.2 ps
     - 103.7 / 71.2 ps
     - 
     - 103.2 / 70.7 ps
   * - insertion ``clk_a`` / ``clk_b`` / ``hclk``, SS
     - 600 / 600 / 350 ps
     - 448.3 / 477.7 / 182.1 ps
     - 
     - 430.8 / 451.5 / 183.3 ps

The ``clk_adp`` insertion is 22.4 ps under the release's 335 ps and 37.4 ps
under the specification's 350, and the clock pins are at most 45.2 ps at TT,
so both of release 1.3's clock targets are met (the SRAM view is typical
only, so the ``clk_adp`` figures are estimates). The report still fails, on
one row in both modes:

.. code-block:: text

   FAIL: clk_b tree slew (ps), func TT: 64.4, above the limit of 63.6
   FAIL: clk_b tree slew (ps), shift TT: 64.4, above the limit of 63.6

The pin is ``clk_b_branch_west/A``, a load of ``clk_b_trunk_net``, which the
BUFx16f ``clk_b_trunk`` at x = 485 um drives to the branch buffers 75 um to
the west and 81 um to the east. The net's cells stand where they stood in
release 1.2 (within 0.6 um), and its east half runs on M6 in both. Its west
half ran on M4 for 63 um and on M6 for 12 um in release 1.2; here it runs
on M4 for about 75 um with two M5 jogs and more vias, and no M6. The
``clk_adp`` trunk, new in release 1.3, runs on M6 with double spacing in the
same band, which is the likely reason the router left M6 there; that was
not shown. At SS the same tree reads 70.6 ps against 83.6, at TT 0.8 ps
over. A session at TT on the top alone (lane and SRAM views, the final
SPEF) read the same 64.4 ps at this pin.

Own checks
----------

``make signoff`` at b918b53 in this build ended with 26 of its 28 steps
passed. The two that failed are the top's sign-off, which ``make signoff``
counts as a miss while an item is open, and ``clock-report`` (above).

.. list-table::
   :header-rows: 1

   * - Check
     - Result in this run
   * - ``scan-shift-top``
     - pass (383 s): 20 chains of 249 to 2,062 flops, 22,562 cycles
   * - ``four-state-top``
     - pass on the final netlists of both levels with no deposit (62 min):
       31,251 ``clk_adp`` cycles, until every lane had taken its second
       COMMIT (lane b3's at cycle 31,108 after ``hresetn``), 296,763
       samples of heads, valid bits, decisions, soft samples, markers and
       control outputs, none unknown
   * - ``four-state-top-fails``
     - pass: the check failed on the netlist with release 1.2's turn
   * - ``flat-timing`` and its bad input
     - pass: func SS setup +74.5 ps (the lane's own path), hold +31.5 ps;
       func FF hold +7.4 ps; shift SS hold +31.5 ps, shift FF hold +7.4 ps
       (inside the lanes)
   * - ``clock-report``
     - fail: ``clk_b`` tree slew at TT, 64.4 ps against release 1.2's 63.6,
       in func and shift (above)
   * - ``clock-report-fails``
     - pass: the report failed on each of its bad inputs
   * - ``idle-power`` and its bad inputs
     - pass: quiet 1.671 mW over workload 47.505 mW, 3.52% (estimate;
       release 1.2: 3.35%, top-r13-1: 3.37%), limit 15%
   * - ``check-floorplan-top-final``
     - pass: 540 spare cells in 11 regions, every group's mix, ties,
       ``dont_touch``, spread and spare flops per clock as the target names;
       24 reset synchroniser stages and the 120 unused spare flops the only
       flops on no chain
   * - ``slvt-share``, ``well-taps``, ``pin-positions`` and their bad inputs
     - pass: SLVT 0.32% of 216,928 cells; 1,552 n-wells, 0 untapped; all
       337 top pins equal release 1.1's table
   * - lane checks and their bad inputs
     - pass (``scan-shift-lane``, ``four-state-lane``, ``lane-utilisation``,
       ``check-floorplan-lane-final``, ``scan-shift-fails``,
       ``four-state-fails``, ``lane-utilisation-fails``,
       ``slvt-share-fails``, ``check-floorplan-fails``)

``make handoff`` in the same build passed (24 files), and ``make plain-sdc
plain-sdc-check`` after it passed: each level, mode and corner's
self-contained SDC timed within 0.006 ps of a session set up as sign-off's
(12 runs, for example the top in func at SS: setup +118.45 ps, hold
+33.00 ps, 670 ports and 28,911 endpoints). As the build was not empty at
b918b53, this is not release 1.3's hand-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, SS, func unless named)
     - Release 1.2 (top-r12-release-1)
     - top-r13-1
     - This run
   * - verdict
     - OPEN on ``wells``, 29 passed
     - FAIL, 25 passed
     - OPEN on ``wells``, 29 passed
   * - top cells, synthesised
     - 42,056
     - 41,888, and 540 spares
     - 41,872, and 540 spares
   * - cell area
     - 6,863.8 um2
     - 6,933.8 um2
     - 6,991.1 um2
   * - wire length
     - 545,488 um
     - 550,260 um
     - 555,090 um
   * - power at TT on the workload
     - 78.20 mW
     - 79.06 mW
     - 79.17 mW (estimate)
   * - setup slack
     - +107.7 ps
     - +97.7 ps
     - +118.45 ps
   * - hold slack, worst of both modes
     - +12.3 ps
     - -9.0 ps (shift FF)
     - +10.0 ps

What this run decides
---------------------

- T19 to T23 hold on a whole run: the trunk, the LPI spares, the shift
  SDC's order, the store's slew after the ECO and the balance's stale
  extraction entries. Every target of release 1.3 is met but one row of the
  clock report.
- The ``clk_b`` tree slew at TT (0.8 ps over release 1.2's figure) needs a
  fix in the flow before the release run (below).
- This run is not the release run: its build was not empty at b918b53. The
  release run of 1.3 is still to be made, from an empty build in a clean
  clone of the release commit.

The ``clk_b`` trunk net, traced
-------------------------------

Sessions at one corner on the top alone (the kit's views, the lane's and
the SRAM's, the final SPEF; ``clk_b_branch_west/A`` read 64.4 ps at TT
there as in the clock report), on this run's final top and on release
1.2's (run top-r12-release-1):

.. list-table::
   :header-rows: 1

   * - ``clk_b_trunk_net``, TT
     - Release 1.2
     - This run
     - Scratch copy, net rerouted
   * - slew at ``clk_b_trunk/A`` (the driver's input)
     - 33.5 ps
     - 33.9 ps
     - 
   * - slew at ``clk_b_branch_west/A``
     - 60.9 ps
     - 64.4 ps
     - 63.8 ps
   * - the net's capacitance in the SPEF
     - 30.5 fF
     - 29.3 fF
     - 29.2 fF
   * - the net's resistance, sum of its SPEF segments
     - 2,544 ohm
     - 2,859 ohm
     - 2,830 ohm

So the rise at the west branch comes from the wire's resistance (12% more,
with the west half on M4 and more vias), not from its load, and release
1.2's limit of 63.6 ps was set elsewhere in that tree. The scratch copy took
this run's power-recovered database, took the wires off ``clk_a_trunk_net``
and ``clk_b_trunk_net``, routed them again with the clock layers at M6-M7
(incremental global route, then detailed route: 0 violations) and extracted
it: 63.8 ps, still over the limit, and the resistance barely moved, so the
incremental router did not put the west half back on M6. A second trial, in a scratch clone that was not committed, added
``clk_a_trunk_net`` and ``clk_b_trunk_net`` to the nets whose route the
two-pass trunk routing (``route_with_trunks``, which gives the ``clk_adp``
trunk M6 and M7) takes from its M6-M7 pass, and ran the balance and global
route stages again from this run's ``4_1_shift.odb``:

.. code-block:: text

   balance:      trunk net clk_b_trunk_net on ... M6 161.3 um, M7 4.6 um
   global route: trunk net clk_b_trunk_net on ... M4 140.2 um, M5 6.8 um, M6 25.1 um, M7 1.1 um
   global route: trunk net clk_a_trunk_net on ... M6 169.3 um, M7 6.3 um
   lane_clock_clk_b_slow_ps 249.9 to 257.4, spread 7.5   (this run: 244.5 to 258.4, spread 14.0)

So in the global route stage the M6-M7 pass left ``clk_b``'s trunk on M4
again while it took ``clk_a``'s to M6, and the change does not yet do what
it is for; it was not landed. Not tried: finding why the global route
stage's M6-M7 pass differs from the balance stage's there, or a buffer of
its own for each half of the trunk. Either changes the tree's or the
router's stages, so it needs a whole run before it goes into a release run.
