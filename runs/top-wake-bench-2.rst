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

``test=r5`` now ends with the case of the table's row on the engine domain's
reset. Both ports go to QUIET with ``rst_adp_n`` held low, so the reset grants
the release, and ``rst_adp_n`` is then released. It is asserted again over the
release that the engine has now acknowledged, and released once more. After
each change the bench waits 64 cycles and then until the port has been frozen
for 24, and it counts the wakes, the lane edges and the marker cycles. On a
release the interface gives a lapse of at least five ``clk_a`` cycles, so a
wake in QUIET of five lane edges or more with one marker is required. On an
assertion a reopening depends on whether the acknowledge falls first, so none
or one is accepted, with the marker by the rows. The lanes keep the store's
set (``ADAPT_EN`` is 0), and every symbol through the reopenings, their flush
and the final wake is checked exactly, with more than one wake's flush of
symbols required.

Result
------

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

The bench follows the interface here, and the design does not. Either the
interface's lapse of at least five cycles is wrong for this RTL, or the RTL
must be changed. The check stays as it is, and the case is open until the
specification or the design is changed. The marker itself follows the gates
in every run.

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

Not run
-------

A copy that drops the flush of a reopening in QUIET was not tried, so the
flush check has been seen to pass (on the second copy) but not to fail.
Gate-level simulation, the lane bench, the unit benches and the rest of ``make
ci`` were not run. Coverage and mutants give no figures until ``test=r5``
passes.
