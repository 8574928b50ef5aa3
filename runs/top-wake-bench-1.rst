Top bench for the wake marker, first pass
=========================================

The bench change of release 1.1 is ``eco/wake/bench.patch``, which ``make
wake-source`` applies to the copy of the released bench beside the RTL patch.
It connects ``dec_a_wake`` and ``dec_b_wake``, judges both pins in every cycle
of every run, and adds a twelfth run, ``test=wake``, for the cases of the Wake
marker table in the interface specification (LPI, Wake marker). The checks
were written from that page and the block specification, not from the RTL
patch.

The watcher finds symbol 0 from what the bench drives and sees. As before, a
cycle in which none of a port's four lanes changes its outputs, while the port
may be gated, is taken as one without a lane edge. The first lane edge after
such a cycle, once the LPI state has left QUIET, is a wake. It must be S3, two
edges after the first edge that sampled the new state, and the sample taken at
it is symbol 0. The marker must be 1 in exactly the cycle in which the bench's
lane pipeline puts that symbol on the pins and 0 in every other cycle, and a
later wake replaces a symbol 0 that has not come out. The bench counts the
edges that sample each port reset low. From the fourth the marker must be 0
and the pending symbol 0 is dropped, and no wake is taken until four edges
after the reset rises. The interface gives no edge count for the end of a
port reset, so the four edges are the bench's own allowance. Nothing is judged
before the fourth edge of the power-up reset, and a reset change that falls on
a clock edge leaves the next five cycles unjudged, because that edge may take
either level.

The interface counts S1 from the first edge that samples a state other than
QUIET after the lane clocks have stopped. When a single cycle of QUIET closes
the gates (engine domain in reset), they miss only the edge after the first one
that samples the new state, so the lanes stop after S1 and not before it. The
bench still takes S1 as the first edge that samples the new state, and in every
wake that ran the first lane edge was then S3.

``test=wake`` holds ``rst_adp_n`` first, so that the gates close within 16
cycles of QUIET. QUIET again from S2 to S7 gives wakes of one to six lane edges
on both ports. The wake of three lane edges must show one marker cycle, and
the pins must then hold symbol 0's samples (the lanes keep the zero set in
this run, so each soft sample is its own sample). Each wake cut after one or
two lane edges is followed by a second wake that must show one marker, at its
own symbol 0. One cycle of QUIET is placed at S2 to S6 of a wake, and
``rst_a_n`` and ``rst_b_n`` are each asserted with their first edge from the
one before S1 to S5, where the first three give no marker and the last three
one. With the
engine running, QUIETs of one to three cycles must end before the gates close
and give no marker, one-cycle QUIETs fall in the marker's delay, and both
ports wake together four times with one reset each asserted in the delay
(``rst_a_n`` or ``rst_b_n`` from S2, ``rst_adp_n`` or ``hresetn`` two cycles
after S1). Every run prints the marker cycles it saw and those due, and
``test=wake`` also checks the count of each case against the table. Up to the
port resets every symbol is checked exactly against the zero set.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released bench (b160049)
     - With the patch (9643147)
   * - bench runs, all pass
     - 11
     - 12
   * - simulation time of all runs (``rtl_simulation_s``)
     - 35.5 s
     - 32.6 s, and 40.5 s at a load average of 16 to 18
   * - ``test=wake`` CPU time
     - 
     - 0.048 s
   * - marker cycles judged due and seen
     - not judged
     - 99 on port A, 36 on port B, in 106 and 43 wakes
   * - coverage, lines and branches
     - 98.505% and 97.758%
     - 98.505% and 97.758%
   * - ``mutants`` check time
     - 551 s
     - 470 s
   * - mutants, all modules
     - 29 of 30
     - 29 of 30
   * - mutants, control logic
     - 18 of 20 (1 proved equivalent)
     - 18 of 20 (1 proved equivalent)

The figures come from ``signoff run signoff/npd_top_wake.toml`` with ``--only
lock,design,bench``, ``--only coverage`` and ``--only mutants``, each at ``-j
4`` with its own ``--out`` folder, at the two commits. The released bench was
run from a clone of b160049. The second bench time is from ``--only
lock,design,bench`` again after a commit that changed comments of the patch
only, and that run noted ``the runs took 40 s in all; over 40 s makes gatesim
and mutants slow``. The simulation times follow the machine's load, which other
runs shared, and ``test=wake`` takes 0.05 to 0.13 s of them. The marker counts
are the sums of the runs' ``wake markers`` lines. The ``mutants`` check of the
patched bench gave:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 470 s
     pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
     pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
     note: survivor 20 (all): ../build/npd_top_wake/source/rtl/top/npd_snapshot_ram.sv:15: u_lane_a3.u_coef_shadow.clk inverted at pin wclk of u_ram_a3.u_sram
     note: survivor 99 (control): ../build/npd_top_wake/source/rtl/top/npd_lpi_ctrl.sv:305: u_engine.busy stuck at 1 in 'engine_gate_en <= engine_rst', in the logic of u_lpi.engine_gate_en
     note: survivor 100 (control): ../build/npd_top_wake/source/rtl/lane/npd_coef_shadow.sv:137: the value after 'if (rst) begin' stuck at 1, in the logic of u_lane_b0.u_coef_shadow.copy_step_two

The released bench leaves the same three survivors on the same draw. They are
release 1.0's, with the reasons given in :doc:`top-mutants-2`, and none of
them changes a port. The draw holds no mutant of the marker registers, so the
bench was also run on seven wrong copies of the patched LPI control, made by
hand in a scratch folder outside the repository, each changing port A only.
All twelve runs were run on each copy, and none of the copies was
committed.

.. list-table::
   :header-rows: 1

   * - Wrong copy
     - Runs that fail
     - First error in ``test=wake``
   * - marker one edge late (three-stage line)
     - ``wake``, ``quiet``, ``r5``, ``r8``, ``clear``
     - ``port A: marker 0 at symbol 0 (symbol 430) of the wake with S1 at edge 428``
   * - line not cleared at a wake, so an older token shifts on
     - ``wake``, ``r5``
     - ``port A: marker 1 after edge 431, outside symbol 0 of a wake (last S1 at edge 428)``,
       the symbol 0 of a wake cut after one lane edge
   * - marker loaded only at lane edges, so held while the gates are closed
     - ``wake``
     - ``port A: marker 1 after edge 537, outside symbol 0 of a wake (last S1 at edge 532)``,
       after the wake of three lane edges
   * - the reset clears ``wake_open_a``, so the gates that it reopens make a wake
     - all twelve
     - ``port A: marker 1 after edge 84, outside symbol 0 of a wake (last S1 at edge 0)``
   * - ``wake_open_a`` stuck at 0
     - ``wake``, ``quiet``, ``r5``, ``r8``, ``clear``
     - ``port A: marker 0 at symbol 0 (symbol 430) of the wake with S1 at edge 428``
   * - the reset leaves the line as it was
     - ``wake``, ``reset_min``
     - ``port A: marker 1 after edge 965, outside symbol 0 of a wake (last S1 at edge 949)``,
       after ``rst_a_n`` from S1
   * - marker without the ``wake_open_a`` term
     - ``wake``
     - ``port A: marker 1 after edge 496, outside symbol 0 of a wake (last S1 at edge 494)``,
       the symbol 0 of a wake cut after two lane edges

The watcher notes one thing that it does not count as a wake. In ``test=r5``
(``S3 quiet in the transfer to a1, then rst_adp_n``) port A's lanes run for one
edge at edge 49487, about 12 ns after ``rst_adp_n`` falls, while the LPI state
stays QUIET, and then stop again. The released bench took this as a wake too.
The interface does not say that stopped lanes stay stopped through QUIET, so no
check fails. A single lane edge leaves no marker, but an opening of three lane
edges or more in QUIET would be no wake by the interface, and the bench would
then expect no marker.

Gate-level simulation (``gatesim``) of the patched bench was not run, because
this checkout has no synthesised netlist of the ECO (``make wake-synth`` was
not run). The lane bench, the unit benches (the LPI control's among them, which
the patched copy does not carry) and the rest of ``make ci`` were not run. No
other ``--seed`` draw of mutants was tried.
