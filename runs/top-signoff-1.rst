Top, first whole sign-off run
=============================

``make signoff`` on a clean checkout of 1380e8a, with ``build/`` empty. The
lane was built from synthesis to GDS and gave SIGNOFF PASS (28 checks, its
figures equal to ``runs/signoff.csv``). The top's detailed route did not
converge (33,476, 17,711, 16,370 and about 15,400 violations after its first
four rounds, 10 to 25 minutes each), so the run was stopped in the route stage
and started again in the same checkout with the route stage of f1be425 (rounds
0 and 1 only) and the pending list of e1fca5a. Every earlier stage was reused
by its content stamp. The GDS was then deleted by the stage's own log check,
which took the expected note on the SRAM's empty cell for a LEF fault; it was
streamed again by hand with that line let through (fixed in 55209c4), and
``signoff`` read that GDS. This build predates the scan clock stage and the
``test_mode`` buffers (:doc:`top-shift-clock-1`).

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
   FAIL  structure    5 of 6 items passed
   FAIL  crossings    14 of 16 items passed
   OPEN  electrical   7 of 13 items passed
   OPEN  slack        28 of 36 items passed
   FAIL  clocks       14 of 16 items passed
   FAIL  routing      4 of 41 items passed
   SIGNOFF FAIL npd_top (not signed off): 20 passed; failed: rtl, structure,
   crossings, routing, drc, lvs, clocks; open: slack, electrical, record

Passed: lock, size, equiv, design, bench, placement, coverage, grid,
parasitics, corners, power (123.8 mW on the workload), macros, constrained,
sdc, exceptions, gatesim, ir, mutants, levels and goals.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - setup, worst mode and corner
     - +303.1 ps
     -
   * - hold, func FF
     - -21.3 ps, 78 endpoints
     - no repair after global route
   * - hold, shift SS
     - -222.6 ps, 112 endpoints
     - no scan clock balancing in this build
   * - slew
     - 3.5 ns at ``u_link_a0/u_gate/u_icg/SE``
     - ``test_mode`` unbuffered
   * - clock pin slew at TT
     - 168.8 ps against 60 ps, 38 pins
     - read-bus stage registers at the far end of ``clk_adp``
   * - routing
     - 17,711 router violations (7,617 end-of-line keep-out, 4,765 shorts)
     - router stopped after two rounds
   * - rtl
     - 76 of 6,688 registers differ
     - not diagnosed
   * - structure
     - 7 unread AHB inputs
     - need [[allow]] entries
   * - crossings
     - ``cmd_req`` into each link
     - the entry's name does not match the netlist's

The own checks, on the same layouts: scan shift passed at both levels (top:
20 chains, 4 minutes), four-state failed at both levels on the decisions
only, lane utilisation 56.95% placed passed, SLVT 0% passed, flat timing and
the clock report failed, and idle power could not run on the routed top. The
clock report gave lane clock pin spreads of 3.7 and 12.9 ps at SS, clk_a and
clk_b insertion 376.2 and 403.4 ps, clk_adp insertion 636.3 ps against 350 ps,
skews of 103.0, 110.7 and 84.9 ps for clk_a, clk_b and clk_adp at SS, and
every gate enable positive (setup at least +907 ps, hold at least +108 ps).
Every failing item is in ``signoff/pending``.
