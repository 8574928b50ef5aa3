Top sign-off, sixth whole run: the SRAM cluster
===============================================

``make signoff`` (``SIGNOFF_CORES=8``) on a clean clone of ced351f, started
at 07:57 on 25 December, with an empty ``build/``. It is the first whole run
of the clustered floorplan: the eight SRAMs in four pairs across the strip's
centre with the read bus stages in the columns between them, the LPI control
at the centre, every ``clk_adp`` register in the engine's region, and a
three-stop SLVT ``clk_adp`` trunk (run top-cluster-1 holds the attempts that
led to it). The lane was rebuilt with its loop reset (6c6321f). The top's
figures rest on the lane's Liberty views and the SRAM's typical-only view,
so they are estimates.

The lane gave SIGNOFF PASS. The top gave SIGNOFF FAIL with 22 checks passed.

.. image:: images/top_route_6.png
   :alt: routed top of run top-signoff-6, supply grid, clock nets, macros and regions

What passed that had failed
---------------------------

- ``slack``: every timing item passes in both modes at SS, TT and FF. The
  check itself fails only because the pending row for the hold miss of
  top-signoff-5 had nothing left under it. The row is removed.

  .. code-block:: text

     setup/func/SS   0.10248 ns, lpi_b_state[0] to u_lpi/state_b[0]$_SDFF_PP0_/D
     hold/func/SS    0.022699 ns, u_engine/u_store/rows[5][17] QN to rows[0][422] SI
     hold/func/FF    0.009213 ns, u_engine/u_store/rows[4][287] QN to rows[4][303] D
     hold/shift/FF   0.004237 ns, u_link_b3/cmd_ack QN to ...

- ``grid``: every supply pin is on its net, so the shift legs stage's fix of
  00e9932 holds in a whole run.
- ``clk_adp``: insertion 338.0 ps at SS and 243.1 ps at FF against 350, skew
  68.5 ps against 80 (594.5 ps and 160.7 ps in top-signoff-5), in the own
  clock report. The clustered floorplan met its aim.
- ``four-state-top`` and ``four-state-lane`` pass with the lane's loop
  reset.
- The first global route left no gcell over capacity (91 in top-signoff-5),
  and the router ended with 0 violations in 31.5 minutes.

What is still open
------------------

- ``drc``: rule M5.W.3 at 2 markers, (525.71, 41.31) and (525.71, 41.69) um,
  an M5 horizontal wire of an even multiple of the minimum width where the
  top reaches lane b2's clock pin. The router left it. Stock blocks have
  none.
- ``ir``: 2.56% on VDD and 2.63% on VSS against the top's 2% share, worst at
  SRAM a3. The eight SRAMs at 3 mW each now stand within 120 um, as design
  review case C6 warned, and the grid over them is the grid of the whole
  strip. An estimate, since the SRAM's power is assumed.
- ``electrical``: 6 pins over the slew limit at SS (4 in top-signoff-5),
  worst 0.353 ns at ``u_engine/skip_toggle[1]`` SI. The ECO stage, landed
  after this run's commit, repairs slew on the extracted top.
- ``clocks``: 1 pin of 6,677 over 60 ps of clock slew at TT (6 in
  top-signoff-5), 76.5 ps at ``u_hclk_reset_sync/stage_1``. The hclk reset
  synchroniser stood in the engine's band, 60 to 110 um from the hclk tree.
- Clock report: skew at SS of ``clk_a`` 101.6 ps and ``clk_b`` 118.2 ps
  against 100, and of ``hclk`` 97.6 ps (86.6 ps at FF) against 80. The LPI
  control's registers at the strip's centre came late on their ports' side
  branches, and the hclk tree followed its reset synchroniser. 32fdb3f,
  after this run, fixes both causes, and a scratch run of it to global route
  gave ``clk_b`` and ``hclk`` spreads of 82.4 and 5.4 ps (top-cluster-1).
- ``lvs`` wells: the tool's count of the lanes' n-wells, as before.
- ``record``: no figures recorded while the top fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-5 (3c916c5)
     - top-signoff-6 (ced351f)
   * - setup at SS, func (ps)
     - +94.7
     - +102.5
   * - hold at SS / FF, worst of both modes (ps)
     - -6.3 / +5.1
     - +22.7 / +4.2
   * - slew pins over at SS
     - 4
     - 6
   * - clock pins over 60 ps at TT
     - 6
     - 1
   * - ``clk_adp`` insertion, skew at SS (ps)
     - 594.5, 160.7
     - 338.0, 68.5
   * - ``clk_a``, ``clk_b``, ``hclk`` skew at SS (ps)
     - 102.1, 111.3, 12.1
     - 101.6, 118.2, 97.6
   * - static IR drop, VDD / VSS
     - no figure
     - 2.56% / 2.63%
   * - gcells over capacity at the first global route
     - 91
     - 0
   * - router violations
     - 0
     - 0
   * - DRC rules beyond a stock block's
     - none
     - M5.W.3 (2 markers)
   * - power at TT (workload)
     - 125.09 mW
     - 125.7 mW
   * - top's cell area, routed cells
     - 5,820.8 um2, 39,451
     - 5,805.6 um2, 38,949

Own checks
----------

``make signoff`` took 2 h 11 min (lane 12 min, the top to GDS 54 min with
the router at 31.5 min and 16.7 GB, the top's ``signoff`` 33 min) and ended
with 17 steps passed and 5 failed:

.. code-block:: text

   lane_gds, lane_signoff, top_gds                         PASS
   scan-shift-lane, scan-shift-top                          PASS
   four-state-lane, four-state-top, four-state-fails        PASS
   flat-timing, flat-timing-fails                           PASS
   clock-report                                             FAIL  (skews above)
   clock-report-fails                                       PASS
   slvt-share, slvt-share-fails                             PASS
   lane-utilisation, lane-utilisation-fails                 PASS
   well-taps, well-taps-fails                               PASS  (1,552 n-wells, 0 untapped)
   idle-power, idle-power-fails                             FAIL
   scan-shift-fails                                         FAIL
   top_signoff                                              FAIL

Flat timing passed in every mode and corner: func setup +30.0 ps at SS
(+103.2 ps with the lanes as their views), hold +22.7 ps at SS and +9.2 ps
at FF, shift hold +3.9 ps at FF.

``scan-shift-fails`` failed on its own expectation, not on the check: the
check did fail on the broken chain, with a trace fault (chain 3 forks), but
the target also looked for a shift mismatch, and with the lane's loop reset
the moved pin makes chain 3 skip one flop, which still shifts cleanly.
7f48f5a accepts either reason. It has not run in a whole run since.

``idle-power`` and ``idle-power-fails`` stopped in the power session, where
OpenSTA's ``read_vcd`` gave ``Error: stoll`` on the quiet window's dump, so
this run has no idle figure. The gate-level dump itself completed. Reading
truncated copies of the dump narrowed the stop to lines 1,547,463 to
1,576,829 of 1,856,580, inside the value dump at the window's start
(5,933.4 ns), where a lane's ``snap_wdata`` and an SRAM's ``wmask_in`` take
64-bit values of all ones. A copy with every vector of 64 bits split into
single bits stopped the same way, and the dump of top-signoff-5, with the
same kinds of values, read cleanly, so the cause was not found. The top
bench's ``test=quiet`` changed since top-signoff-5 (brief wakes of port A,
run top-mutants-2), while the idle window itself did not.

Not run on this database: the ECO stage, which was landed after ced351f (it
ran afterwards on a copy of this run's routed top, see :doc:`top-eco-1`),
and the hand-off views.
