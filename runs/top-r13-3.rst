The crossing fixes implemented: both levels from main at 2a323ed (not finished)
===============================================================================

.. image:: images/top_r13_3_placed.png

.. image:: images/top_r13_3_routed.png

This run implements main with the fixes of 611d140: each port's release
request falls only once the engine has acknowledged it, and the register
file takes no skip and reads ROUNDS as 0 while it sees the engine's reset.
Both changes are in the top's own units (``npd_lpi_ctrl``, ``npd_regs``), so
the lane is unchanged and the top is implemented again from its synthesis.
The pictures are the placed top of this run and its detailed route
(``5_route.odb``, drawn by ``flow/npd_top/route_image.tcl`` with that
database named in place of the final one; supply and clock nets, trunks
highlighted).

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

The run did not reach the top's sign-off in this session. The top's
detailed routing ended at 05:21 with 0 violations, the ECO's extraction and
its functional session at 05:28, and the ECO's shift session and router
were running when the session ended, which stops the run there. The build
keeps every finished stage, so ``make signoff`` in the same clone resumes
at the ECO's shift session.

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
       extraction 0.8 and functional session 6.1; the rest not finished in
       the session
     - 20.2 (legs and hold with the three above), 55.5, 59.2, 13.2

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
estimates. The shift session and the router come next.

``clk_adp`` reads 21.7 ps later at global route than in run top-r13-2; the
ECO's balance on the routed extraction sets its final figure (295.4 ps
target in top-r13-2), so the margin to 335 ps is judged on the final top.

At global route, ``clk_a_trunk_net`` runs on M4 for 165.9 um and
``clk_b_trunk_net`` on M4 for 90.6 um and on M6 for 70.7 um (the guides in
``5_1_grt.odb``). The ``clk_b`` tree slew at TT failed the clock report in
run top-r13-2 (64.4 ps against release 1.2's 63.6); the preview above reads
the trunk's far pins lower in this run, but the report's worst pin is over
the whole tree and is judged on the final top.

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
