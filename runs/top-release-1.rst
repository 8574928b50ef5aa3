Release 1.0: record, release bars and hand-off views
===================================================

Runs of 25 December on the databases of :doc:`top-signoff-8` (commit
227ac9c), in a clean checkout whose ``build/`` was that run's.

Hand-off views
--------------

``make handoff`` at 227ac9c wrote 24 files and the manifest into
``build/handoff`` in about 7 minutes, beside the sign-off runs below. The
manifest's notes read:

.. code-block:: text

   * npd_top.gds merges the routed lane (npd_lane, 8 placements). The kit ships no layout of fakeregfile_128x64, so its 8 placements are empty cells.
   * npd_top_*.lib: No port path of this view starts or ends at the typical-only SRAM view (fakeregfile_128x64).
   * The SRAM has a typical view only, which every corner reads under the SDC's derate of 10%. npd_top_*.lib also rests on the lane's Liberty views.
   * npd_top.v holds 668619 fill and tap cells and 0 decap cells, and npd_top_without_physical.v holds 0 of either.
   * npd_lane.v holds 68324 fill and tap cells and 0 decap cells, and npd_lane_without_physical.v holds 0 of either.
   * The kit has one set of extraction rules, so each level has one SPEF, which the flow and sign-off read at every corner.
   * The SDC files are those that sign-off reads. They source the sign-off's port budget procedures (at_mean_arrival), which a chip flow must provide.

None of these files is committed; ``make handoff`` rebuilds them from the
final databases.

Generated pages
---------------

Clock report, Idle power and Pin positions were written again from the
databases of top-signoff-8 by ``make clock-report-doc``, ``make
idle-power-doc`` and ``make pin-table`` at 227ac9c. The pin page now gives
31 M9 straps a rail, 21.6 um apart; no signal pin moved.

Sign-off record
---------------

``signoff run signoff/npd_top.toml --record`` at 227ac9c wrote the top's
20 figures into ``runs/signoff.csv`` (committed in de4892a): setup
+267.9 ps, hold +5.5 ps, 125.4 mW, 5,741.0 um2 of cells. That run's own
verdict was SIGNOFF FAIL on ``record`` alone (the file had no row for the
top when it started), with 27 checks passed and ``lvs`` open. The command
refuses ``--record`` together with ``--release`` ("CI and releases compare
figures with the record; write it in a run of your own"), so the record has
a run of its own.

Release bars
------------

``signoff run --release`` at de4892a (which adds the record and takes the
record row off the pending list; its design and flow files are those of
227ac9c), with the specification's lock beside the checkout, so that the
``lock`` item compared it:

.. code-block:: text

   SIGNOFF PASS npd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL npd_top (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

The lane passes the release bars. The top fails them on one item: under
``--release`` an open item fails, and the LVS item ``wells`` stays open as
a fault of the tool (it counts the 1,016 n-wells inside the eight lane
macros as untapped; the project's ``well-taps`` finds every n-well of the
merged GDS tapped, 0 untapped in top-signoff-8). Every other check of the
top passes, ``lock`` and ``record`` among them: each of the 20 recorded
figures equals the record.

So release 1.0 (227ac9c) is not signed off at the top. What is open is
listed in ``signoff/pending``: the tool's ``wells`` row, and the design
review's S6 and S8, which are limits of the design that the specification
leaves as they are.
