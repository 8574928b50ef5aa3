Lane sign-off, first whole run
==============================

``signoff run signoff/npd_lane.toml -j 8`` on the lane rebuilt by ``make
gds-lane`` after the scan-stitch fix below. The lane is the hardened partition
at TAPS = 28, routed on M1 to M5.

The first whole run, on the lane of :doc:`lane-route-1`, failed ``structure``
with 8 fighting drivers:

.. code-block:: text

   fail drivers: 8 nets with drivers that can fight not listed under [[allow]]
   what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

Synthesis had put a buffer between the tie cell and each ``scan_out`` port. The
stitch removed only a tie cell directly on the port, so the old net kept its
buffer under the port's own name, and the written netlist joined it to the new
chain output. The stitch now removes the whole dead cone behind the port. The
rebuilt lane then passed every check, and a run with ``--record`` wrote
``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        9 of 9 items passed
   PASS  coverage     3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  crossings    2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  corners      11 of 11 items passed
   PASS  equiv        5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       10 of 10 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   PASS  gatesim      12 of 12 items passed
   PASS  rtl          5 of 5 items passed
   PASS  power        3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed
   SIGNOFF PASS npd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / TT / FF
     - +74.8 / +251.6 / +303.3 ps
   * - hold slack, SS / TT / FF
     - +30.1 / +15.5 / +8.5 ps
   * - shift mode, setup at SS / hold at FF
     - +5,464.8 / +8.5 ps
   * - clock latency / skew / clock-pin slew
     - 151 ps / 11.2 ps / 13.3 ps
   * - port skew
     - 5.7 ps
   * - placed cells / utilisation
     - 20,031 / 59.9%
   * - power on the lane workload
     - 7.97 mW
   * - static IR drop
     - 0.079% (0.55 mV) against the lane's 1% share

The lane's own scripts of the sign-off plan (scan shift simulation, four-state
simulation, flat timing with the top) have not been written yet, and the
top's views are still written from the placed lane, not from this routed one.
