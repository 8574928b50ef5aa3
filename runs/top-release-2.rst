Release 1.1: release bars, hand-off and pages
=============================================

Runs of 25 and 26 December in the build of :doc:`top-signoff-wake-1`, after
its ``make signoff-1.1`` at 5376641. The checkout was then brought to the
commits named below, which change only documents, records and the page
targets.

Release bars
------------

``signoff run signoff/npd_top_wake.toml --release -j 5`` with its own
output folder:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 468 s
   SIGNOFF FAIL npd_top_wake (not signed off): 30 passed; failed: lvs; not applicable: antenna, rebuilt, faults

As for release 1.0 (:doc:`top-release-1`), the release bars fail the open
tool row, ``lvs`` on its ``wells`` item, and nothing else.

Release 1.0's top in the same checkout
--------------------------------------

``signoff run signoff/npd_top.toml -j 5`` at 5376641, alone with the lane's
report in place (the first two tries are in :doc:`top-signoff-wake-1`):

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 417 s
   SIGNOFF OPEN npd_top (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults

So release 1.0 still builds and signs off as it did from the checkout that
carries release 1.1.

Hand-off of release 1.1
-----------------------

``make handoff-1.1`` wrote 38 files into ``build/handoff_1.1`` in 14
minutes. ``flow/handoff/pin_views.py`` found the two new pins in the LEF and
one arc for each in every Liberty view:

.. code-block:: text

   dec_a_wake: M5 326.592 113.046 326.616 113.13 (0.024 x 0.084 um, edge north)
   dec_b_wake: M5 326.448 113.046 326.472 113.13 (0.024 x 0.084 um, edge north)
   SS dec_a_wake: clk_a rising_edge, at 5 fF: cell_rise 491.09, cell_fall 488.17 ps
   SS dec_b_wake: clk_b rising_edge, at 5 fF: cell_rise 485.71, cell_fall 482.02 ps
   FF dec_a_wake: clk_a rising_edge, at 5 fF: cell_rise 283.67, cell_fall 283.14 ps
   FF dec_b_wake: clk_b rising_edge, at 5 fF: cell_rise 288.74, cell_fall 288.25 ps

``make handoff-1.1-check`` read each plain SDC into OpenSTA with the hand-off
netlist, SPEF and Liberty, and compared it with sign-off's report of this run
and with a session set up as sign-off's (slack in ps, the worst shift of any
port or endpoint in the last two columns):

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - setup (report, sign-off session, hand-off)
     - hold (the same)
     - port, endpoint
   * - top func SS
     - 267.91, 267.91, 267.91
     - 31.25, 31.25, 31.25
     - -0.0048, -0.0048
   * - top func FF
     - 462.74, 462.74, 462.74
     - 14.91, 14.91, 14.91
     - -0.0047, -0.0047
   * - top shift SS
     - 995.91, 995.91, 995.91
     - 5.55, 5.55, 5.54
     - +0.0034, +0.0036
   * - top shift FF
     - 1096.16, 1096.16, 1096.16
     - 11.08, 11.08, 11.07
     - -0.0045, +0.0045
   * - lane func SS
     - 122.49, 122.49, 122.49
     - 30.55, 30.55, 30.55
     - +0.0038, +0.0038
   * - lane func FF
     - 308.31, 308.31, 308.32
     - 7.67, 7.67, 7.68
     - -0.0035, +0.0035

The TT rows and the lane's shift rows are as close. All 12 runs passed within
1 ps, and ``make handoff-1.1-check-fails`` saw the check fail on
``dec_a_wake`` alone, 10 ps short as port and endpoint, and on the lane's
bad input. The top's plain SDCs of release 1.1 are committed in
``constraints/handoff/1.1``; the lane's equal release 1.0's byte for byte.

Pages
-----

``make docs-wake DOC_RUN=top-signoff-wake-1 DOC_RUN_COMMIT=5376641`` wrote
the Clock report, Idle power and Pin positions pages from the ECO's
databases. Idle power reads 2.52% (1.78 mW quiet against 70.53 mW, an
estimate), against 2.51% in release 1.0.

Not run: DRC or LVS on the hand-off GDS apart from sign-off's on the
database's own GDS, and a flat timing comparison of the top's Liberty view.
