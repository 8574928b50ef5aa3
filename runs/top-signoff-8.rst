Top sign-off, eighth whole run: the release run
===============================================

``make signoff`` (``SIGNOFF_CORES=8``) at 227ac9c, started at 13:51 on
25 December in a clean clone whose ``build/`` held copies of the lane and
top stage folders of :doc:`top-signoff-7` (45ad7ea, built from an empty
``build/``). Every stage reruns only when the content of its inputs
changes, and 227ac9c changed one flow file, ``flow/npd_top/eco.tcl`` (the
ECO's shift session repairs hold with a 15 ps margin in place of 5), and
the pending list. So make took the lane, the top up to the ECO's first
session and the ECO's extraction from top-signoff-7 unchanged, and redid
the ECO's second session, its report, the final stage, the GDS, both
levels' ``signoff`` and every own check. The top's figures rest on the
lane's Liberty views and the SRAM's typical-only view, so they are
estimates.

The lane gave SIGNOFF PASS (27 checks). The top gave **SIGNOFF OPEN** with
27 checks passed and none failed; open: ``lvs`` (the tool's ``wells`` row)
and ``record`` (no row yet in ``runs/signoff.csv``).

.. image:: images/top_route_8.png
   :alt: routed top of run top-signoff-8, supply grid with M9 every 21.6 um, clock nets, macros and regions

The ECO's shift session
-----------------------

With the 15 ps margin, the session found 380 endpoints under it (shift
hold at SS was -27.5 ps after the first route, as in top-signoff-7, and many
FF paths of the scan chains lay between 6 and 15 ps) and added 361 hold
buffers. The router then rerouted 722 nets and rewired 35 others in its
first try, with 0 violations, in 28 minutes at 17.2 GB. The stage's
report:

.. code-block:: text

   mode   check corner     before      after
   func   hold  slow         26.9       31.3
   func   hold  fast          8.9       13.0
   shift  hold  slow        -27.5        5.2
   shift  hold  fast          6.0       14.9
   func   slew  pins            5          0

Sign-off's figures
------------------

.. code-block:: text

   setup/func/SS    +0.268 ns   u_regs/win_pair[0] QN to u_engine/win_data[11] D
   hold, worst      +0.0055 ns  shift at SS
   hold/func/FF     +0.0149 ns
   hold/shift/FF    +0.0116 ns
   ir               1.26% VDD at u_ram_a3/u_sram, 1.63% VSS at clk_adp_trunk_0 (at most 2)
   drc              0 markers beyond the 18 rules that stock blocks break
   electrical       0 pins over slew or capacitance, both modes, SS, TT and FF
   clocks           clock pin slew 49.8 ps at TT (at most 60), port skew within limits
   routing          0 router violations
   lvs wells        1,016 n-wells inside the lanes counted untapped (tool row, open)
   power            125.4 mW at TT (workload), 64.1% utilisation, 38,224 placed cells

Own checks
----------

Flat timing passed in every mode and corner: func setup +122.5 ps at SS
(the lane's own worst path), hold +30.6 ps at SS and +9.2 ps at FF (func),
+8.7 ps at FF (shift). The clock report met every limit:

.. code-block:: text

   clk_a   insertion 401.6 ps (<= 600), skew 94.5 ps (<= 100), lane pins within 9.4 ps
   clk_b   insertion 412.6 ps (<= 600), skew 91.0 ps (<= 100), lane pins within 7.6 ps
   clk_adp insertion 338.7 ps (<= 350, estimate), skew 70.7 ps (<= 80)
   hclk    insertion 204.3 ps (<= 350), skew 7.1 ps (<= 80)
   gate enables: worst setup +843.6 ps at SS, worst hold +116.3 ps at FF

Idle power: 1.77 mW of standard cells with both ports quiet against
70.52 mW at full load at TT, 2.51% against 15% (an estimate: 99.86% of the
pins annotated, SRAM power from the typical view).

.. code-block:: text

   lane_gds (up to date), lane_signoff, top_gds            PASS
   scan-shift-lane, scan-shift-top, scan-shift-fails       PASS
   four-state-lane, four-state-top, four-state-fails       PASS
   flat-timing, flat-timing-fails                          PASS
   clock-report, clock-report-fails                        PASS
   slvt-share, slvt-share-fails                            PASS  (0.31% of the whole block)
   lane-utilisation, lane-utilisation-fails                PASS
   well-taps, well-taps-fails                              PASS
   idle-power, idle-power-fails                            PASS  (2.51%)
   top_signoff                                             FAIL  (SIGNOFF OPEN: lvs wells, record)

``make signoff`` ended at 15:36 with 21 steps passed and 1 failed, 1 h 45
min after it started; the top's stages from the ECO's second session to the
GDS took 31 minutes, its ``signoff`` 35 minutes and the lane's 7 minutes,
beside the record and release runs of :doc:`top-release-1` from 14:33 on.

The ``record`` item is cleared by the record run of :doc:`top-release-1`,
and the ``lvs`` item stays open as a fault of the tool: no layout check of
the top fails. Not tried: a whole ``make signoff`` of 227ac9c from an empty
``build/``; the stages that make kept are those of top-signoff-7, built
from the same inputs at a fixed thread count.
