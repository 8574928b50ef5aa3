Top bench for the wake marker, wakes in QUIET
=============================================

The interface specification (LPI, Wake marker) now counts a wake from E0, an
edge outside reset at which the port's gate enables load 1 after they have
held 0, whatever the LPI state. We changed the watcher in
``eco/wake/bench.patch`` to match. Every restart of a port's lane edges after
a stop, outside the port's reset, is now a wake, and its symbol 0 must be
marked by the table's rows. The S3 check (first lane edge two edges after S1)
is kept for wakes that follow an exit from QUIET. A restart with no exit from
QUIET since the stop has no S1, so it is only noted and counted. The other
checks are as in :doc:`top-wake-bench-1`. The one restart in QUIET that the
first pass saw, in ``test=r5`` at edge 49487, is now a wake of one lane edge
with no marker, and the next wake is marked at its own symbol 0.

``test=r5`` now ends with a case on the engine domain's reset, first written
to the table's row as it then read. Both ports go to QUIET with ``rst_adp_n`` held low, so the reset grants
the release, and ``rst_adp_n`` is then released. It is asserted again over the
release that the engine has now acknowledged, and released once more. After
each change the bench waits 64 cycles and then until the port has been frozen
for 24, and it counts the wakes, the lane edges and the marker cycles. On a
release the interface then gave a lapse of at least five ``clk_a`` cycles, so a
wake in QUIET of five lane edges or more with one marker was required. On an
assertion a reopening depended on whether the acknowledge fell first, so none
or one was accepted, with the marker by the rows. The lanes keep the store's
set (``ADAPT_EN`` is 0), and every symbol through the reopenings, their flush
and the final wake is checked exactly, with more than one wake's flush of
symbols required.

First result
------------

``test=r5`` fails, and the other eleven runs pass. Neither port's gates reopen
when ``rst_adp_n`` is released:

.. code-block:: text

   [236950.000 ns] r5 rst_adp_n in QUIET, released: port A, 0 wakes, 0 lane edges, 0 marker cycles
   [236950.000 ns] ERROR r5 rst_adp_n in QUIET, released: port A gates passed 0 lane edges, expected a wake of 5 or more
   [237051.250 ns] r5 rst_adp_n in QUIET, asserted: port A, 0 wakes, 0 lane edges, 0 marker cycles
   [237619.049 ns] ERROR r5 rst_adp_n in QUIET: pair 0 checked on 32 flushed symbols, no more than the last wake's own

We traced the LPI control's port A signals on a scratch copy of the patched
RTL with a print added. ``engine_rst`` falls at 236886.9 ns and the port's
synchroniser output at 236889.4 ns, and the acknowledge is back on the port
side at 236891.9 ns. The reset's grant (``engine_rst_seen_a[2]``) only ends at
236893.1 ns, because the three-stage line after the synchroniser holds it.
The acknowledge therefore returns before the grant from the reset ends, and
``gate_en_a`` never rises. The engine acknowledges on its first edge out of
reset, so from the RTL this holds at any clock phase. On assertion the grant
from the reset came in at 236803.1 ns and the acknowledge fell at 236804.4 ns,
so that change did not reopen either.

The bench followed the interface here, and the design did not. The marker
itself followed the gates in every run. The interface has since been corrected
(see the next section), and the check follows it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (:doc:`top-wake-bench-1`)
     - This bench (aac73e5)
   * - bench runs that pass
     - 12 of 12
     - 11 of 12 (``test=r5`` fails)
   * - simulation time of all runs (``rtl_simulation_s``)
     - 32.6 s
     - 30.5 s
   * - marker cycles seen and due, port A
     - 99 in 106 wakes
     - 100 in 108 wakes, 1 of them in QUIET
   * - marker cycles seen and due, port B
     - 36 in 43 wakes
     - 37 in 44 wakes, none in QUIET
   * - coverage
     - 98.505% and 97.758%
     - not measured, the check stops on ``test=r5``
   * - mutants
     - 29 of 30 and 18 of 20
     - not drawn, the check stops on ``test=r5``

The figures come from ``signoff run signoff/npd_top_wake.toml`` with ``--only
lock,design,bench``, ``--only coverage`` and ``--only mutants``, each at ``-j
4`` with its own ``--out`` folder, after ``make wake-source``. Lock and design
pass. Coverage stopped with ``run test=r5 of npd_top_tb does not pass``, and
mutants with ``with no mutant on, run test=r5 of npd_top_tb does not pass``.

Wrong copies
------------

Each copy was made by hand from the patched RTL in a scratch folder outside the
repository and changes port A only. All twelve runs were run on each with the
bench of 0a9337d, which differs from aac73e5 in the counts line only, and none
of the copies was committed.

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs that fail
     - Port A in the new case
   * - the marker's line is not loaded when the gates reopen with the state
       in QUIET
     - ``r5``
     - as on the design, 0 lane edges on each release, so the marker is not
       reached
   * - the grant from the reset ends when the port sees the engine out of
       reset, and the acknowledge is delayed by four cycles
     - ``r5``, by port B only
     - two wakes in QUIET of 6 lane edges, one marker each, flush exact
   * - both changes
     - ``r5``, ``quiet``
     - ``port A: marker 0 at symbol 0 (symbol 178653) of the wake in QUIET``

On the design the new case cannot show a marker that ignores reopenings in
QUIET, since no reopening of three lane edges happens. The second copy is
made to lapse as the interface gives, and there the case passes for port A
and fails once the marker ignores the reopening. The first run of that copy
also showed a fault in our own check. It then waited only 8 cycles before it
looked for the stop, while the change reaches the port about ten cycles
later, so it reported 0 wakes while the watcher saw one. The wait is now 64
cycles.

The case after the correction
-----------------------------

The interface specification (LPI, Wake marker) now gives two rows for the
engine domain's reset. When ``rst_adp_n`` is released while a port's gates are
closed on the reset's grant, the gates stay closed and there is no marker,
because the port holds the reset's grant for three cycles after it sees the
engine out of reset. When ``rst_adp_n`` is asserted while the gates are closed
on the engine's acknowledge, the acknowledge can fall up to three ``clk_a``
cycles before the port sees the engine in reset. The gates then reopen for that
time, and the reopening is a wake with its flush whose marker follows the other
rows.

We changed ``test=r5`` to match, and the rest of the case is as before. After
each release, the bench waits until the engine is out of reset and then 128
cycles on each port. Over that whole window the port must show no lane edge,
no wake (so no flush is loaded) and no marker cycle. After the assertion a
port may make one wake in QUIET of at most three lane edges. Its flush must be
loaded, and it must show one marker cycle if it passed exactly three lane
edges and none with fewer. A longer reopening fails. At the final wake every
lane must match the store's set exactly, and each pair must have been checked
on exactly 32 flushed symbols (the final wake's) plus one for each lane edge of
its port's reopening. Every other check of the bench is kept.

Every run now ends with three figures for both ports together, which sign-off
reports as ``bench_wake_markers_seen``, ``bench_wake_markers_due`` and
``bench_wake_marker_misses``, with ``bench_min_`` and ``bench_max_`` over the
runs. A miss is a cycle in which the watcher finds the marker wrong (due and
not 1, or 1 and not due), plus the difference for every case whose marker
count differs from the table. A wrong marker can therefore be counted twice.
The figures are printed when the bench finishes for any reason, an error limit
among them.

On the design neither port reopens at either change:

.. code-block:: text

   [237051.492 ns] r5 rst_adp_n in QUIET, released: port A, 0 lane edges, 0 wakes, 0 flushes, 0 marker cycles
   [237142.500 ns] r5 rst_adp_n in QUIET, asserted: port A, 0 wakes, 0 lane edges, 0 marker cycles
   [237402.500 ns] r5 rst_adp_n in QUIET, released again: port A, 0 lane edges, 0 wakes, 0 flushes, 0 marker cycles
   [237799.067 ns] r5 rst_adp_n in QUIET: all eight lanes exact, 398 and 379 symbols, 32 and 32 flushed

Port B gives the same counts. The acceptance of a reopening of one to three
lane edges on the assertion, and its marker, were therefore not exercised on
the design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the correction (aac73e5)
     - Corrected case (0c13bba)
   * - bench runs that pass
     - 11 of 12
     - 12 of 12
   * - simulation time of all runs (``rtl_simulation_s``)
     - 30.5 s
     - 31.6 s
   * - marker cycles seen and due, port A
     - 100 in 108 wakes
     - 100 in 108 wakes, 1 of them in QUIET
   * - marker cycles seen and due, port B
     - 37 in 44 wakes
     - 37 in 44 wakes, none in QUIET
   * - ``FIGURE`` lines of ``test=wake``, seen, due and misses
     - not printed
     - 47, 47 and 0
   * - ``bench_max_wake_markers_seen`` and ``_due`` (``test=quiet``)
     - not printed
     - 60 and 60
   * - ``bench_max_wake_marker_misses``
     - not printed
     - 0
   * - coverage, lines and branches
     - not measured
     - 98.505% and 97.758%
   * - mutants, all modules and control logic
     - not drawn
     - 29 of 30 and 18 of 20 (1 proved equivalent)

The figures come from ``signoff run signoff/npd_top_wake.toml`` with ``--only
lock,design,bench``, ``--only coverage`` and ``--only mutants``, each at ``-j
4`` with its own ``--out`` folder, after ``make wake-source`` at 0c13bba.
Lock passed with 1 of 1 items, design with 14 of 14 and bench with 19 of 19.
Coverage passed with 3 of 3 items (1054 of 1070 lines, 436 of 446 branches).
Mutants passed with 2 of 2 items in 438 s and left the three survivors of
:doc:`top-wake-bench-1` (20, 99 and 100), none of them in the marker's
registers or the new case.
The marker counts are the sums of the runs' ``wake markers`` lines, and the
``FIGURE`` sums of the twelve runs are 137 seen, 137 due and 0 misses. The
plain ``bench_wake_markers_seen`` of the report (0) is one run's value, so the
maximum is the figure to read.

Wrong copies after the correction
---------------------------------

Two copies of the patched RTL were made by hand in a scratch folder outside the
repository, each changing port A only. All twelve runs were run on each with
``--only bench`` at 0c13bba, and none of the copies was committed.

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs that fail
     - First error
   * - the reset's grant ends when the port sees the engine out of reset
       (``engine_rst_a`` in place of ``engine_rst_seen_a[2]``), so the gates
       reopen on a release
     - ``r5``
     - ``r5 rst_adp_n in QUIET, released: port A gates reopened for 2 lane
       edges, the interface keeps them closed``
   * - marker one edge late (three-stage line)
     - ``wake``, ``quiet``, ``r5``, ``r8``, ``clear``
     - ``port A: marker 0 at symbol 0 (symbol 430) of the wake with S1 at edge
       428``

On the first copy both releases fail and the flush count fails with them
(``pair 0 checked on 36 flushed symbols, the last wake and the reopening give
32``), since the two reopenings of two lane edges each were flushed. On the
second copy the five failing runs print ``wake_marker_misses`` of 20, 20, 20,
6 and 4 (``test=wake``, ``quiet``, ``r5``, ``r8`` and ``clear``), and the
passing runs 0. Three of those runs stopped at the bench's limit of 20 errors,
so their misses are a lower bound. Sign-off's report for that copy gives
``bench_max_wake_marker_misses`` 0, because its figures come from the passing
runs only. The runs' own lines are the figure to read when the bench fails.

Not run
-------

No copy makes the gates reopen on an assertion, so a reopening of one to three
lane edges has not been seen to pass, nor one of four or more to fail, and the
flush of a reopening on an assertion has been seen neither to pass nor to
fail. The release check and the flush count were seen to fail on the first
copy above. Gate-level simulation, the lane bench, the unit benches and the
rest of ``make ci`` were not run. No other ``--seed`` draw of mutants was
tried. The runs index row for this record was not updated.
