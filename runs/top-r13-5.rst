Clock tree slew mended in the top's ECO: run top-r13-5
=======================================================

.. image:: images/top_r13_5_final.png

This run implements main at 84e01c9, whose only change to the flow since
run top-r13-4 is a step in the top ECO's first session
(``flow/npd_top/eco_func.tcl``, "Clock tree slew held under release 1.2's
figures"). It aims at the two tree slew figures that failed the clock
report on top-r13-4: the ``hclk`` root buffer's input and the first delay
buffer in front of pair b1's write gate on ``clk_b``.

How it was run
--------------

1. ``make signoff`` at 443e002 in a clean clone with ``build/`` a link to
   a new, empty folder, started at 23:25 at ``nice``, with the Makefile's
   defaults (``THREADS`` 4, the top's stages from the tree on at eight
   threads). It built the lane to GDS and its views, ran the lane's
   sign-off and own checks, and took the top from synthesis through
   detailed routing and the ECO's extraction. It was stopped at 03:07 in
   the ECO's router, since the top's later stages at 443e002 repeat run
   top-r13-4 and the next stages were to run with the change.
2. A copy of that build in a clean clone of 84e01c9: ``make gds-top
   image-top-route`` reran the top from the ECO's first session on (the
   content stamps kept every earlier stage, whose inputs 84e01c9 leaves
   unchanged), 02:37 to 03:34.
3. The top's half of ``tests/run_signoff.sh`` on that build (a scratch
   copy of the script without the lane's steps, not committed): the top's
   sign-off with ``-j 8`` and every top own check with its bad input,
   from 03:35. The lane's sign-off and checks are those of step 1; the
   lane's inputs are the same at 443e002 and 84e01c9.

So this is not a ``make signoff`` at 84e01c9 from an empty build; the
stages it reran and those it kept are named above.

Lane
----

Synthesis to GDS and views in 51.6 minutes. The final DEF is byte for byte
that of runs top-r13-2 to top-r13-4 (SHA-256 ca9b0d69851c...).
``signoff run signoff/npd_lane.toml -j 4``: SIGNOFF PASS, 28 passed, the
``lock`` item included. Every own check of the lane and its bad inputs
passed (``scan-shift-lane``, ``four-state-lane``, ``lane-utilisation``,
``check-floorplan-lane-final``, ``scan-shift-fails``, ``four-state-fails``,
``lane-utilisation-fails``, ``slvt-share-fails``,
``check-floorplan-fails``).

Top up to detailed routing
--------------------------

Synthesis gave 41,819 cells and 7,656.4 um2, as in top-r13-4. Minutes from
``logs/*.time``: tree 48.9, shift clock 4.7, balance 2.3, global route 3.4,
shift legs 5.3, shift hold 3.8, detailed route 53.9 (0 violations), ECO
extraction 0.6.

ECO with the clock slew step
----------------------------

The step times each net of the top's own trees on the routed extraction at
SS (``logs/eco_func.log``). Its targets at SS are clk_a 74, clk_b 60,
clk_adp 84 and hclk 98 ps. It mended five nets:

.. code-block:: text

    u_ram_a0_u_sram_wclk_hop_2_net at 74.3 ps against 74.0: u_ram_a0_u_sram_wclk_hop_2 from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
    clk_b_trunk_net at 70.2 ps against 60.0: clk_b_trunk from BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    u_ram_b1_u_sram_wclk_feed_net at 73.0 ps against 60.0: u_ram_b1_u_sram_wclk_feed from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
    u_ram_b2_u_sram_wclk_feed_net at 62.7 ps against 60.0: u_ram_b2_u_sram_wclk_feed from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
    hclk_root at 105.0 ps against 98.0: clkbuf_0_hclk_root moves next to u_clock_root/u_hclk_mux/u_mux
    clock_slew_cells_mended 5
    clock_slew_nets_left 0

``reports/5_4_eco_report.txt``:

.. code-block:: text

                                     functional      shift
    cells added                             219        277
    cells resized                             6          0
    cells removed                             7          0
    nets changed                            370        548
    nets routed again                       916
    router violations                         0

    mode   check corner     before      after
    func   setup slow        193.3      210.1
    func   hold  fast          8.9       14.5
    shift  hold  slow         -7.4       32.2
    shift  hold  fast        -21.9       12.4
    func   slew  pins           75          0

The shift session added 277 hold buffers (192 in top-r13-4); its hold at FF
before the repair read -21.9 ps (-1.3 ps in step 1's ECO at 443e002, which
has no clock slew step). The earlier ``clk_b`` from the larger trunk buffer
is the likely cause; it was not traced. Minutes: first session 5.7, second
session and router 41.1 (no DRT-1231 retry; beside step 1's router until
03:07), report 1.2, power recovery 6.9 and its shift session 1.9, final
2.0. Power recovery swapped 1,945 cells and ended at setup +197.8 ps at SS
and hold +14.5 ps at FF on its estimates.

Sign-off
--------

``signoff run signoff/npd_top.toml -j 8`` (52 minutes, beside the own
checks): SIGNOFF OPEN, 29 passed, open: ``lvs`` on the tool's ``wells``
row alone (1,016 n-wells inside the lanes again; tried again at 1.6d on
this top), and ``record`` 25 of 25 against the figures of top-r13-4 in
``runs/signoff.csv``. Its figures: setup +194.2 ps, hold +14.5 ps, power
79.204 mW (estimate), 41,803 synthesised cells, cell area 6,989.2 um2,
wire 5.5634e5 um, 29,064 timed endpoints. ``runs/signoff.csv`` keeps
top-r13-4's figures; this run was not recorded into it.

Own checks
----------

The top's half of the sign-off script reported 25 of 28 steps passed;
the three that failed are the top's sign-off (OPEN counts as a miss
there), ``four-state-top`` and ``clock-report``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result in this run
   * - ``scan-shift-top``
     - pass (355 s)
   * - ``flat-timing`` and its bad input
     - pass: func SS setup +74.5 ps (the lane's own path), func FF hold
       +7.4 ps; the top with the lanes' views reads setup +198.1 ps and FF
       hold +14.5 ps
   * - ``idle-power`` and its bad input
     - pass: quiet 1.666 mW over workload 47.549 mW, 3.50% (estimate)
   * - ``clock-report``
     - **fails** on the ``clk_b`` tree slew at TT alone (below); its bad
       inputs failed, so ``clock-report-fails`` passes
   * - ``four-state-top``
     - **fails**: the stores' heads and both ports' decisions and soft
       samples unknown (2,227 s), the same groups as in top-r13-4; the
       netlist's update logic is that of top-r13-4, and the cause was not
       traced again in this run. Its bad input failed, so
       ``four-state-top-fails`` passes
   * - ``slvt-share``, ``well-taps``, ``pin-positions``,
       ``check-floorplan-top-final`` and the bad inputs of the last three
     - pass; ``well-taps`` finds 0 of 1,552 n-wells untapped

The clock report
----------------

From ``build/checks/clock_report/summary.txt``:

.. list-table::
   :header-rows: 1

   * - Row
     - Limit
     - top-r13-4
     - This run
   * - ``hclk`` tree slew, SS / TT
     - 103.7 / 71.2 ps
     - 106.3 / 72.9 ps (fails)
     - 68.5 / 47.2 ps
   * - ``clk_b`` tree slew, SS / TT
     - 83.6 / 63.6 ps
     - 69.5 ps at TT (fails)
     - 73.4 / 70.4 ps (fails at TT)
   * - ``clk_a`` tree slew, SS / TT
     - 82.6 / 76.9 ps
     - under both
     - 72.1 / 68.9 ps
   * - ``clk_adp`` tree slew, SS / TT
     - 90.8 / 87.7 ps
     - under both
     - 69.5 / 67.8 ps
   * - clock pins at TT, ``clk_a`` / ``clk_b`` / ``clk_adp`` / ``hclk``
     - 55 ps
     - 37.1 / 39.8 / 45.0 / 14.0 ps
     - 37.1 / 39.8 / 45.3 / 14.0 ps
   * - insertion at SS, ``clk_a`` / ``clk_b`` / ``clk_adp`` / ``hclk``
     - 600 / 600 / 350 / 350 ps
     -
     - 427.3 / 449.3 / 326.9 / 170.9 ps

The ``hclk`` row passes: with its root buffer beside the mux, the mux
drives a short wire and the buffer the 77 um to the tree. The ``clk_b``
row still fails at the same pin, ``u_ram_b1_u_write_gate_u_icg_delay_0/A``
(70.4 ps at TT, 73.4 at SS). Its net runs from the feed buffer at
x = 444.2 um, beside lane b1's clock, to the delay buffer at 365.3 um, 79
um mostly on M4 and M2 (``6_final.def``), and its slew is the wire's: the
feed's larger size took it from 73.0 to 73.4 ps at SS, and the ratio of TT
to SS at the pin is 0.96. A repeater on that net, or the delay chain
moved toward the feed, is left for the next layout.

The figures come from a run of ``make clock-report`` with its own output
folder (``build/checks/clock_report_early``), started beside the sign-off
to read the result early; the step of the sign-off script wrote the same
check to ``build/checks/clock_report``.
