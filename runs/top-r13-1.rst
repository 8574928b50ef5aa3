Top of release 1.3, first whole run
===================================

.. image:: images/top_r13_1.png

.. image:: images/top_r13_1_spares.png

This is the first run of release 1.3's top: the restarted store turn in the
RTL, 30 spare groups placed at the end of global placement, and the
``clk_adp`` trunk as one wire on M6 at 0.16 um with a repeater every 200 um
(commit 5e743f4 for every stage from the tree on, 3a7b14e's placement,
which 5e743f4 keeps). It ran on the lane of run :doc:`lane-r13-1` in a
build that held release 1.2's top, so the content stamps reran every top
stage from synthesis (``make synth-top``, ``place-top``, then ``make
gds-top image-top-route`` at eight threads, 2 h 43 min from the tree stage
to the picture). ``make signoff`` at 937d047, whose stage inputs are
5e743f4's, then ran sign-off on both levels and the own checks. The first
picture is the routed top, the second the spare groups (green) in their
regions.

It is a development run, not the release run. It decided three things for
the next run, each below: the wide trunk's resistance is not what the
extraction reads, the LPI control's ``clk_adp`` spare flops need to move,
and the ECO leaves eight slew misses in the store.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - floorplan, grid, scan, global placement with spares, detailed placement
     - 4.0
   * - tree
     - 46.1
   * - shift clock, balance, global route (0 overflow), shift legs and hold
     - 17.1
   * - detailed route (0 violations)
     - 43.6
   * - ECO (extraction, func, shift and route) and its figures
     - 37.8
   * - power recovery (Vt swaps), shift figures, final, GDS
     - 11.2

``clk_adp`` by stage
--------------------

.. list-table::
   :header-rows: 1

   * - Stage, SS
     - Release 1.2 (top-r12-release-1)
     - This run
   * - tree stage, insertion and spread
     - 333.5, 43.3 ps
     - 291.0, 77.0 ps
   * - global route
     - 389.7, 72.8 ps
     - 304.6, 51.1 ps
   * - final, extracted (clock report)
     - 347.9 ps, skew 61.1 ps
     - 331.4 ps, skew 83.9 ps

The final insertion is 18.6 ps under the cap, but the skew misses the 80 ps
limit at SS, TT and FF (83.9, 82.4 and 82.7 ps). ``make clock-stages`` on
the final database:

.. code-block:: text

   latest sink u_read_bus/stage_data[21]$_DFF_P_/CLK: 331.4 ps
   u_clock_root/u_clk_adp_mux/u_mux   AO22x2_ASAP7_75t_SL     2.5   55.2   52.7   45.7
   u_engine_gate/u_icg                ICGx2_ASAP7_75t_SL     55.2   86.9   31.7    7.0
   clk_adp_drive                      BUFx16f_ASAP7_75t_SL   86.9  141.5   54.6  168.7
   clk_adp_repeater_1                 BUFx16f_ASAP7_75t_SL  141.5  208.1   66.6  210.6
   clk_adp_trunk_0                    BUFx16f_ASAP7_75t_SL  208.1  262.3   54.2  128.1
   ...
   earliest sink u_engine/u_store/g_row[1].words[166]$_DFFE_PP_/CLK: 247.5 ps

The trunk from the drive buffer to the column tap takes 175.4 ps against
release 1.2's 211.9, but the stages before it grew: the root mux drives
45.7 um where it drove 14.1 (the ungated trunk's drive buffer now hangs on
it), 52.7 ps against 36.7, and the gate drives two BUFx16f, 31.7 ps against
23.7.

The cause of the skew is the wire's resistance. The tree stage and global
route estimate the trunk nets at the rule's width, 2.4 ohm/um on M6, but
the flow's extraction reads them at the minimum width: the net of
``clk_adp_repeater_1`` has 2,909 ohm over 210.6 um in ``6_final.spef``
(13.8 ohm/um with its vias), against 11.9 ohm/um for M6 at 0.032 um. The
kit's extraction rules know one width on M6, and sign-off extracts with the
same rules. So the cluster's branch comes about 27 ps later than the
balance stage planned, while the store rows, which hang on a feed buffer
beside the drive buffer and not on the trunk, arrive as planned (247.5 ps),
and the spread opens to 83.9 ps. The same extraction puts the trunk's far
end at 107.8 ps of slew at TT (``clk_adp_trunk_0/A``), so the ``clk_adp``
tree's worst slew, 110.4 ps at SS, exceeds release 1.2's 90.8.

For the next run the tree stage and global route must estimate the trunk
at the resistance that the extraction gives, so that the balance stage
aims at the real arrivals, and the spans must be short enough for the
slew at minimum-width resistance. A trial of that (minimum width, double
spacing, a repeater every 110 um) on release 1.2's placement read 331.4 ps
at the tree stage and 356.8 ps at global route (run record
:doc:`top-clock-adp-2`), so the stages before the trunk (the root mux's
load and the gate's two buffers) have to give back the 24 ps they took as
well.

Clock report
------------

``make clock-report`` on the final database (all six sessions):

.. code-block:: text

   FAIL: clk_adp skew (ps), func SS: 83.9, above the limit of 80
   FAIL: clk_a tree slew (ps), func SS: 84.5, above the limit of 82.6
   FAIL: clk_adp tree slew (ps), func SS: 110.4, above the limit of 90.8
   FAIL: clk_adp skew (ps), func TT: 82.4, above the limit of 80
   FAIL: clk_adp tree slew (ps), func TT: 107.8, above the limit of 87.7
   FAIL: clk_adp clock pin slew (ps), func TT: 76.7, above the limit of 55
   FAIL: clk_adp skew (ps), func FF: 82.7, above the limit of 80
   (and the same tree and pin slew rows in shift)

The ``clk_adp`` clock pins at 76.7 ps are the LPI control's four spare
flops on the ungated ``clk_adp`` (``spare_lpi_2_flop*``). The LPI control's
own ``clk_adp`` registers stand in the engine region, by the gate, so these
spares in the LPI region's box took a tap of their own at the far end of
the ungated trunk. The LPI region's spare flops belong on ``clk_a`` and
``clk_b`` only, and the engine's four ungated spares by the gate already
serve the LPI control's ``clk_adp`` registers. The links' ungated clock
pins, release 1.2's worst (57.8 ps), read 34.6 ps (``clk_a``) and 42.0 ps
(``clk_b``) at TT with their BUFx4. ``clk_a``'s tree reads 84.5 ps at SS
against release 1.2's 82.6, at link a1's gate output and the pins it
drives (``u_link_a1/u_gate/u_icg/GCLK``, ``clk_a_gate_1/A``), which
hold 4 spare flops more than in release 1.2; that branch was not changed
otherwise, and was not traced further.

Sign-off
--------

``signoff run signoff/npd_top.toml -j 8`` inside ``make signoff`` (49
minutes):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 8 pins over; worst u_engine/u_store/_17339_/B 0.3264 ns (at most 0.32), ...
   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -0.008965 ns (at least 0), lpi_b_state[1] to u_lpi/state_b[1]$_SDFF_PP0_/D; 2 of 14326 endpoints miss
   OPEN  lvs          6 of 7 items passed
           fail wells: 1016 n-wells reach no tap ... [open: tool: ...]
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 76.705 ps (at most 60), spare_lpi_2_flop0/CLK; 4 of 6810 pins over
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M6: 9 in .../routing/violations.txt: clk_adp_drive_net and u_engine/u_store/_14023_ at 649.668 17.008 um, ...
   PASS  mutants      2 of 2 items passed (survivors 21, 99 and 101, as in release 1.2)
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       25 of 25 items passed
   figures: ... cell_area_um2=6933.8 wire_length_um=5.5026e+05 power_mw=79.055
            setup_slack_ns=0.097706 hold_slack_ns=-0.008965 ...
   SIGNOFF FAIL npd_top (not signed off): 25 passed; failed: routing, slack, clocks, electrical; open: lvs

Four misses besides the tool's ``wells`` row, so the top is not signed off
in this run:

- ``routing``: the router reported 0 violations, but sign-off's checker
  finds nine M6 spacing markers between the wide trunk nets
  (``clk_adp_drive_net``, ``clk_adp_repeater_1_net``,
  ``clk_adp_ungated_drive_net``) and their neighbours. The technology
  LEF's spacing table asks 0.072 um beside an M6 wire wider than 0.033 um,
  and the rule gave double spacing, 0.064 um. Together with T19 this makes the wide wire the wrong choice:
  the next run keeps M6 at the minimum width with double spacing.
- ``clocks``: the LPI control's ``clk_adp`` spare flops (T20).
- ``electrical``: eight pins in the store's head multiplexers (the turn
  decode's loads) take up to 6.4 ps over the 320 ps slew limit after the
  ECO's routing (``reports/5_4_eco_report.txt``: 50 pins over on the
  routed top, 0 after repair, 8 after the ECO's own routing; release 1.2
  ended at 0). The ECO's second repair round splits two-pin nets only, and
  these nets have several loads.
- ``slack``: hold in shift at FF on two input ports (``lpi_b_state[1]``
  and ``[0]``), -9.0 ps. The flat timing check fails the same paths and
  ``scan_in[16]`` to the read bus's first chain flop (flat -19.4 ps in
  shift at FF). Not traced in this session.

The lane's sign-off in the same run: SIGNOFF PASS, 28 passed (as in
:doc:`lane-r13-1`).

Own checks
----------

``make signoff`` ended with 23 of its 28 steps passed. The five that failed
are the top's sign-off, ``clock-report``, ``flat-timing``, and
``idle-power`` with its bad inputs, whose failure was the netlist writer's
(below).

.. list-table::
   :header-rows: 1

   * - Check
     - Result in this run
   * - ``scan-shift-top``
     - pass (342 s), the 120 unused spare flops outside the chains
   * - ``four-state-top-fails``
     - pass: the check failed on the netlist whose turn has release 1.2's
       behaviour (1,760 s)
   * - ``four-state-top``
     - pass on the final netlists of both levels with no deposit (49 min):
       31,251 ``clk_adp`` cycles, until every lane had taken its second
       COMMIT (lane b3's at cycle 31,108 after ``hresetn``), 296,763
       samples of heads, valid bits, decisions, soft samples and control
       outputs, none unknown. The store turn's known start (design review
       P4) is shown on the routed top
   * - ``flat-timing``
     - fail: shift hold at FF -19.4 ps (above); every func session passes
   * - ``flat-timing-fails``
     - pass
   * - ``clock-report``
     - fail, 11 limits (above), run beside ``make signoff`` in a folder of
       its own
   * - ``idle-power``
     - failed in ``make signoff`` at the gate build: the netlist writer left
       the spares' open outputs out, and the simulator's missing-pin error
       stopped it. With each open spare output on a net of its own
       (checks/power_netlist.tcl), run again on the same databases: pass,
       quiet 1.596 mW over workload 47.380 mW, 3.37% (estimate; release
       1.2: 3.35%)
   * - ``idle-power-fails``
     - run again after that fix: pass, the check failed on all three bad
       inputs
   * - lane checks and their bad inputs
     - pass (``scan-shift-lane``, ``four-state-lane``, ``lane-utilisation``,
       ``check-floorplan-lane-final``, ``scan-shift-fails``,
       ``four-state-fails``, ``lane-utilisation-fails``,
       ``slvt-share-fails``, ``check-floorplan-fails``)
   * - ``clock-report-fails``
     - pass (1,157 s): the report failed on each of its three bad inputs
   * - ``check-floorplan-top-final``
     - pass on the final top: 540 spare cells in 11 regions, every group's
       mix, ties, ``dont_touch``, spread and spare flops per clock as the
       target names, 24 reset synchroniser stages and the 120 unused spare
       flops the only flops on no chain
   * - ``slvt-share``, ``well-taps``, ``pin-positions`` and their bad inputs
     - pass: SLVT 0.30% of 216,318 cells; 1,552 n-wells, 0 untapped; all
       337 top pins equal release 1.1's table in name, use, direction,
       layer and box
   * - lane checks and their bad inputs
     - pass (``scan-shift-lane``, ``four-state-lane``, ``lane-utilisation``,
       ``check-floorplan-lane-final``, ``scan-shift-fails``,
       ``four-state-fails``, ``lane-utilisation-fails``,
       ``slvt-share-fails``, ``check-floorplan-fails``)
   * - ``clock-report-fails``
     - pass (1,157 s): the report failed on each of its three bad inputs
   * - ``slvt-share``, ``well-taps``, ``pin-positions``,
       ``check-floorplan-top-final`` and their bad inputs
     - had not run when this record was written (they follow
       ``four-state-top`` in ``make signoff``). The floorplan and scan check
       passed on the placed top (every region's groups, mix, spread and
       spare flops per clock), and ``make spare-table`` found all 30 groups
       with their 540 cells in the final database

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS, func unless named)
     - Release 1.2 (top-r12-release-1)
     - This run
   * - top cells, synthesised
     - 42,056
     - 41,888, and 540 spares placed at global placement
   * - setup, top's own session
     - +107.7 ps
     - +97.7 ps
   * - hold at FF, top's own session
     - +12.3 ps
     - +11.1 ps
   * - ``clk_adp`` insertion, skew (clock report)
     - 347.9, 61.1 ps (estimate)
     - 331.4, 83.9 ps (estimate)
   * - ``clk_a``, ``clk_b`` insertion
     - 448.3, 477.7 ps
     - 462.3, 481.9 ps
   * - ``clk_a``, ``clk_b`` skew
     - 27.7, 36.8 ps
     - 37.3, 47.0 ps
   * - a port's four lane clock pins
     - 2.6 ps (A), 11.8 ps (B)
     - 11.7 ps (A), 21.8 ps (B)
   * - worst clock pin at TT
     - 57.8 ps (``clk_a``, link a3)
     - 76.7 ps (``clk_adp``, LPI spares); 34.6 ps ``clk_a``, 42.0 ps ``clk_b``
   * - ``clk_adp`` tree slew at SS
     - 90.8 ps
     - 110.4 ps (the trunk's far end)
   * - sign-off's power at TT
     - 78.2 mW (estimate)
     - 79.06 mW (estimate)
   * - idle power
     - 3.35% (estimate)
     - 3.37% (estimate)
   * - pins over the slew limit after the ECO
     - 0
     - 8

Sign-off's power at TT over the workload is 79.06 mW against the goal of
100 (release 1.2: 78.2; an estimate, on the SRAMs' typical-only view and
the assumed 3 mW each), so the spares and the other changes cost about
0.9 mW at the top, 0.6 of it in the eight lanes.

Not done in this run: the hand-off, the plain SDCs and the generated pages
(only the spare page was written, from these final databases); power by
unit.
