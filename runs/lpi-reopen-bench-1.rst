LPI control unit bench, gates reopening on rst_adp_n
====================================================

When ``rst_adp_n`` is asserted while a port is released in QUIET, the
engine's acknowledge can fall up to three port cycles before the port sees
the engine in reset, and the port's gates reopen for that time (NPD interface
specification, Wake marker). The top bench's ``test=r5`` has a check for this,
but in :doc:`top-wake-bench-2` no run made such a reopening, so the check was
seen neither to pass nor to fail. We added a case to the LPI control's unit
bench that drives ``npd_lpi_ctrl`` into that state directly.

The case takes ``release_ack`` over from the bench's engine model, so it can
place the acknowledge's fall against ``engine_rst`` to one port cycle. With
the port in QUIET and released, ``engine_rst`` rises just after a port edge
and the acknowledge falls 0, 1, 2 or 3 edges later (the lag). Through the
two-flop synchronisers the port sees the acknowledge fall after edge lag + 2,
and the reset's three-stage line grants the release after edge 5. The gate
enables are therefore high for 3 - lag cycles, and the gates should pass 3,
2, 1 and 0 lane edges. The engine's reset is then released with the engine
acknowledging on its first edge out of it, and last the port wakes from
QUIET. Each port is run on its own clock.

The expected flush and marker come from the gate enables alone. A watcher
follows the links' enable registers, takes an edge at which they load 1 after
holding 0 as a wake's E0 and each later edge while they hold 1 as a lane edge.
Flush is due at a wake's first 32 lane edges, and the marker in the cycle after
its third lane edge and in no other. The watcher compares ``wake_a`` and
``wake_b`` in every cycle of the case, which the bench before this left
unconnected. For port A the lane edges are also counted on lane a0's clock
from the link. Every phase prints its counts and fails on a reopening of
another length, a wrong flush or a marker that differs. The bench's own lane
a0 and port B flush checks stay on through the case.

Result
------

``make lpi`` in ``tb/unit`` at cec7942 took 8.7 s with the build. Port B
gives the same lines as port A.

.. code-block:: text

   port A, acknowledge lag 0, asserted: wakes 1 of 1 due, lane edges 3, flushed 3, markers 1 seen of 1 due
   port A, acknowledge lag 0, released: wakes 0 of 0 due, lane edges 0, flushed 0, markers 0 seen of 0 due
   port A, acknowledge lag 0, wake: wakes 1 of 1 due, lane edges 61, flushed 32, markers 1 seen of 1 due
   port A, acknowledge lag 1, asserted: wakes 1 of 1 due, lane edges 2, flushed 2, markers 0 seen of 0 due
   port A, acknowledge lag 2, asserted: wakes 1 of 1 due, lane edges 1, flushed 1, markers 0 seen of 0 due
   port A, acknowledge lag 3, asserted: wakes 0 of 0 due, lane edges 0, flushed 0, markers 0 seen of 0 due
   note: 146 wakes of lane a0 and 10 of port B with their flush checked
   note: engine reset reopenings 6 seen, 6 due, with 12 lane edges seen, 12 due
   note: markers in the reopenings 2 seen, 2 due; in every watched cycle 10 seen, 10 due
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench of f264dc8
     - This bench (cec7942)
   * - reopenings on ``rst_adp_n`` asserted
     - none driven
     - 6 seen of 6 due, of 3, 2 and 1 lane edges on each port
   * - trials with no reopening due (lag 3)
     - none
     - 2, no lane edge seen
   * - marker cycles checked
     - none, the marker pins are open
     - 10 seen of 10 due, 2 of them after a reopening of three lane edges
   * - wakes with the flush checked, lane a0 and port B
     - 139 and 3
     - 146 and 10
   * - simulated time
     - 23 us
     - 26 us

Wrong copies
------------

``make lpi-fails`` writes two copies of the LPI control into
``build/unit/lpi_fails`` with ``sed``, each with one fault in port A's marker,
builds the bench on each and passes only when the bench fails each copy with
the error that its fault must give. It took 17.2 s and printed
``lpi-fails PASS: the bench failed both bad copies of the LPI control``.

.. list-table::
   :header-rows: 1

   * - Copy
     - Errors
   * - the token is not loaded when the gates reopen in QUIET
       (``& ~quiet_a`` on the load)
     - ``port A marker 0 with 1 due, 3 lane edges into the wake``, then
       ``port A, acknowledge lag 0, asserted: 0 markers seen, 1 due``
   * - the marker is not held off once the gates have closed
       (``gate_open_a`` left out of ``wake_a``)
     - ``port A marker 1 with 0 due, 2 lane edges into the wake``, then
       ``port A, acknowledge lag 1, asserted: 1 markers seen, 0 due``

Each copy fails in one trial only, the reopening of three lane edges or of
two, and both end with ``BENCH FAIL``. The bench of f264dc8 passes both copies.

The unit bench targets used to pass whatever the bench found, because
Verilator's ``$finish`` exits with 0. ``regs``, ``link`` and ``lpi`` now pass
only on a ``BENCH PASS`` line with no ``BENCH FAIL``, and ``lpi-fails`` uses
the same test. ``make regs link`` passes.

Top bench
---------

``signoff run signoff/npd_top.toml --only design,bench -j 4 --out
build/top_bench`` at cec7942 gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        19 of 19 items passed, 44 s
   [237141.501 ns] r5 rst_adp_n in QUIET, asserted: port B, 0 wakes, 0 lane edges, 0 marker cycles
   [237142.500 ns] r5 rst_adp_n in QUIET, asserted: port A, 0 wakes, 0 lane edges, 0 marker cycles

The twelve runs' ``FIGURE`` lines add up to 137 markers seen, 137 due and 0
misses, as in :doc:`top-wake-bench-2`. Neither the RTL nor the top bench was
changed.

Not run and open
----------------

The top bench's own check of a reopening is still not exercised, since
``test=r5`` makes none. From reading the RTL (not simulated), ``test=r5``
asserts ``rst_adp_n`` with both ports released, when nothing keeps the
engine's gate open. The engine's acknowledge then falls at the second
``clk_adp`` edge after ``engine_rst`` rises, about four port cycles, which is
later than the reset's grant. A reopening at the top needs the engine's clock
running at the assertion, and even then the acknowledge falls a ``clk_adp``
edge after ``engine_rst``, which leaves at most one lane edge.

The case drives both inputs just after a port edge in zero-delay simulation,
so each synchroniser takes its input on a known edge. It does not sweep the
phase between the two inputs, model a metastable capture or drive an
acknowledge that falls before ``engine_rst``. The watcher is on during this
case only, not through the bench's other wakes, port resets or test mode.
Port B has no link in the bench, so its lane edges come from ``gate_en_b``
alone.

The unit benches are not part of ``make ci``, so the case and ``lpi-fails``
run only when called. Lock, coverage, mutants, gate-level simulation, the
lane bench and ``make ci`` were not run. The engine's unit bench has no make
target and was not run.
