Hand-off views and generated pages from the databases of top-signoff-5
======================================================================

The new targets ``handoff``, ``clock-report-doc``, ``idle-power-doc`` and
``pin-table`` ran on 25 December on copies of the final databases of
:doc:`top-signoff-5` (``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``
of both levels, the lane's views and its abstract stamp), with the scripts of
the commits named below. Nothing in these runs changes the layout, so the
figures are those of top-signoff-5 at 3c916c5.

Hand-off
--------

``make handoff`` at e125bfd wrote 24 files and the manifest into
``build/handoff`` in 2 min 10 s. The three top Liberty sessions took 36 to
45 s each and 2.0 GB at most. The manifest's notes read:

.. code-block:: text

   * npd_top.gds merges the routed lane (npd_lane, 8 placements). The kit ships no layout of fakeregfile_128x64, so its 8 placements are empty cells.
   * npd_top_*.lib: No port path of this view starts or ends at the typical-only SRAM view (fakeregfile_128x64).
   * npd_top.v holds 654013 fill and tap cells and 0 decap cells, and npd_top_without_physical.v holds 0 of either.

The flow inserts no decap cells, so the netlists without physical cells
differ from the routed ones by fill and tap cells only. The top's LEF and
Liberty were read back in ``openroad``: the LEF gives a 678.78 x 113.13 um
block with 335 pins, and every signal pin of the LEF is a pin of the Liberty
cell at all three corners.

The target stopped on each of two bad inputs and left the last folder in
place:

.. code-block:: text

   $ make handoff HANDOFF_TOP_DIR=build/no_such_top
   handoff FAIL: missing input build/no_such_top/6_final.odb
   ...
   handoff FAIL: missing input build/no_such_top/6_final.gds
   make: *** [flow/handoff/handoff.mk:35: handoff] Error 1

   $ make handoff HANDOFF_LANE_DIR=build/checks/handoff-fails/stale_lane
   handoff FAIL: the lane views in build/checks/handoff-fails/stale_lane/views were not written from build/checks/handoff-fails/stale_lane/6_final.spef

The second copy of the lane had one empty line appended to its SPEF, so its
hash no longer matched the abstract stamp. ``gds_contents.py`` failed once on
the lane's GDS given as the top (``top cells ['npd_lane'], not npd_top``), and
``pin_table.py`` failed on a DEF with one PINS line changed and on a missing
DEF.

Clock report
------------

The clock report now runs four sessions (func and shift at SS and FF)
instead of two. ``make clock-report-doc`` at 010fbef took 7 min 24 s with one
session at a time and 3.9 GB, and wrote the page Clock report. The func
figures equal those of top-signoff-5, and the same six limits are missed.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Before (func only)
     - After, func
     - After, shift
   * - clk_adp insertion
     - 594.5
     - 594.5
     - 860.3
   * - clk_adp skew
     - 160.7
     - 160.7 (estimate, an SRAM clock pin is the earliest)
     - 160.7
   * - clk_a spread of 4 lane pins
     - 16.2
     - 16.2
     - 16.2
   * - worst gate enable setup
     - 887.2
     - 887.2
     - 9031.0 (not judged)
   * - trunk taps reported
     - none (gates only)
     - 14
     - 14

``make clock-report-fails`` passed at 2612d39 in 15 min 18 s. The spread limit
of -1 failed in func, and the cut clock periods took the enable setup of
``u_lane_a0`` to -141.6 ps.

Idle power and pins
-------------------

``make idle-power`` took 21 min 30 s and 5.9 GB from the databases, and gave
2.54% (estimate), as in top-signoff-5. ``make idle-power-doc`` and
``make pin-table`` then took under 2 s each.

Not checked
-----------

The hand-off GDS was not run through the DRC or LVS decks, which
``signoff`` runs on the same file. The top's Liberty was not compared
against flat timing, and the top's LEF was not placed in a test chip. The
SRAM check of the top's Liberty covers port paths only, since the model holds
no internal path.
