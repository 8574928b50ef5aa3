Top sign-off, seventh whole run: the grid over the SRAM cluster
===============================================================

``make signoff`` (``SIGNOFF_CORES=8``) on a clean clone of 45ad7ea, started
at 11:06 on 25 December with an empty ``build/``. Beside
:doc:`top-signoff-6` it adds the ECO stages (a958369), the hclk reset
synchroniser in the host region and the ports' LPI side trunks (32fdb3f),
the wider target of ``scan-shift-fails`` (7f48f5a), and 45ad7ea's grid
(M8 at 10.8 um and M9 at 21.6 um for each rail, chosen in
:doc:`top-ir-1`), the lane's clock pin one track wide, and the power dumps
without real variables. The top's figures rest on the lane's Liberty views
and the SRAM's typical-only view, so they are estimates.

From 11:38 to 12:10 a scratch run of the top's tree stages (at four
threads, on a copy of this run's placed top) shared the machine with it, so
its times are longer than top-signoff-6's.

The lane gave SIGNOFF PASS (27 checks). The top gave SIGNOFF FAIL with 22
checks passed, and one real miss: shift hold at SS by 2.5 ps on one
endpoint. The other failed checks failed only on pending rows that had
nothing left under them.

.. image:: images/top_route_7.png
   :alt: routed top of run top-signoff-7, supply grid with M9 at 21.6 um, clock nets, macros and regions

What passed that had failed
---------------------------

- ``ir``: 1.26% on VDD (at ``u_ram_a3/u_sram``) and 1.63% on VSS (at
  ``clk_adp_trunk_0``) against the 2% share, over 31 M9 pin shapes a rail
  (2.56% and 2.63% in top-signoff-6). The SRAMs' 3 mW is assumed, so this
  is an estimate.
- ``drc``: 0 markers beyond the 18 rules that stock blocks break too
  (M5.W.3 at lane b2's clock pin in top-signoff-6). The deck ran on 164 of
  816 windows, as in every run.
- ``electrical``: 0 pins over the slew or capacitance limit in either mode
  at any corner (6 at SS in top-signoff-6). The ECO stage repaired 5 slew
  pins in func.
- ``clocks``: clock pin slew at TT at most 49.8 ps against 60 (76.5 ps at
  the hclk reset synchroniser in top-signoff-6), port skew within its limit
  for every clock.
- Clock report (own check): every limit met. At SS in func:

  .. code-block:: text

     clk_a   insertion 401.6 ps (<= 600), skew 94.5 ps (<= 100), lane pins within 9.4 ps
     clk_b   insertion 412.6 ps (<= 600), skew 91.0 ps (<= 100), lane pins within 7.6 ps
     clk_adp insertion 338.6 ps (<= 350), skew 70.7 ps (<= 80)
     hclk    insertion 203.8 ps (<= 350), skew  7.1 ps (<= 80)

- ``idle-power``: the quiet window now reads (the dump's real variables,
  whose value changes OpenSTA's ``read_vcd`` took for time stamps, are
  left out): standard cells 1.77 mW quiet against 70.49 mW at full load at
  TT, 2.51% against 15%, with 715,298 of 716,322 pins annotated (an
  estimate on the typical-only SRAM view).
- ``scan-shift-fails`` passes with 7f48f5a's wider expectation.

What is still open
------------------

- ``slack``: shift hold at SS, -2.5 ps on one of 14,275 endpoints:

  .. code-block:: text

     hold/shift/SS  -0.002476 ns, ahb_hwdata[5] to u_regs/skip[5]$_SDFF_PP0_/D; 1 of 14275 endpoints miss
     hold/shift/TT   0.008721 ns, the same path
     hold/func/FF    0.00886 ns, u_link_a3/req_prev QN to u_lpi/u_ack_sync_a/meta SI

  The ECO's shift session found 36 endpoints under its 5 ps margin at SS
  after routing (worst -27.5 ps), added 23 hold buffers and reached
  +5.8 ps on the placement estimates of their new nets. Once those nets
  were routed, this endpoint read -3.0 ps in the stage's own report and
  -2.5 ps in sign-off. 227ac9c gives the shift session a 15 ps margin.
- ``lvs`` wells: the tool's count of the lanes' n-wells, 1,016 again at
  signoff 1.6d (tried again in this run); ``well-taps`` finds 0 of 1,552
  n-wells untapped in this run's GDS.
- ``record``: no figures recorded while the top fails.
- Pending rows with nothing left under them (``ir``, ``drc``,
  ``electrical``, ``clocks`` and ``clock_report``): removed in 227ac9c.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-6 (ced351f)
     - top-signoff-7 (45ad7ea)
   * - setup at SS, func (ps)
     - +102.5
     - +268.0
   * - hold at SS / FF, worst of both modes (ps)
     - +22.7 / +4.2
     - -2.5 (shift) / +8.9
   * - slew pins over at SS
     - 6
     - 0
   * - clock pins over 60 ps at TT
     - 1
     - 0
   * - ``clk_adp`` insertion, skew at SS (ps)
     - 338.0, 68.5
     - 338.6, 70.7
   * - ``clk_a``, ``clk_b``, ``hclk`` skew at SS (ps)
     - 101.6, 118.2, 97.6
     - 94.5, 91.0, 7.1
   * - static IR drop, VDD / VSS
     - 2.56% / 2.63%
     - 1.26% / 1.63%
   * - gcells over capacity at the first global route
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - DRC rules beyond a stock block's
     - M5.W.3 (2 markers)
     - none
   * - power at TT (workload)
     - 125.7 mW
     - 125.4 mW
   * - idle power at TT, share of full load
     - no figure
     - 2.51%
   * - top's cell area, placed cells
     - 5,805.6 um2, 38,949
     - 5,716.3 um2, 37,886

Own checks and times
--------------------

The lane took 21 min to GDS and views and its ``signoff`` 9.6 min. The top
took 98 min to GDS (global route 10 min, the router 35 min at 16.9 GB, the
ECO stages 30 min, of which the ECO's router session 26 min at 17.1 GB), and
its ``signoff`` 31.5 min. Flat timing passed in every mode and corner: func
setup +122.5 ps at SS (the lane's own worst path), hold +26.9 ps at SS and
+8.5 ps at FF.

.. code-block:: text

   lane_gds, lane_signoff, top_gds                         PASS
   scan-shift-lane, scan-shift-top, scan-shift-fails       PASS
   four-state-lane, four-state-top, four-state-fails       PASS
   flat-timing, flat-timing-fails                          PASS
   clock-report, clock-report-fails                        PASS
   slvt-share, slvt-share-fails                            PASS
   lane-utilisation, lane-utilisation-fails                PASS
   well-taps, well-taps-fails                              PASS  (1,552 n-wells, 0 untapped)
   idle-power, idle-power-fails                            PASS  (2.51%)
   top_signoff                                             FAIL  (shift hold -2.5 ps, rows above)

``make signoff`` ended at 14:13 with 21 steps passed and 1 failed, 3 h 7 min
after it started.
