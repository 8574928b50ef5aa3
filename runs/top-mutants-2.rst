Top mutants, second pass
========================

We started from ``signoff run signoff/npd_top.toml --only mutants -j 4`` at
2a28d62, which caught 29 of 30 mutants over all modules and 17 of 20 in control
logic (556 s). The survivors were 20, 99, 100 and 103. Mutant 95, still a
survivor in :doc:`top-mutants-1`, was already caught there by ``test=r8``,
through the release after a SNAPSHOT that came in with the wake flush. Its
change is the match constant of the sender's LOAD state in the ``snap_finish``
logic, so the LOAD branch acts in IDLE instead. A release in the LOAD cycle
then finishes one cycle late, which the sequencer does not notice, while a
sender that waits in IDLE after a SNAPSHOT to a port that is then released
pulses ``snap_finish`` in every cycle. The first record only looked at the
LOAD half.

Mutant 103 holds the sender's IDLE match at 1 in the logic of ``lane``. A
snapshot request that arrives while a WRITE is in flight then moves ``lane``
to the snapshot's pair, and the sender waits for the wrong acknowledge. The
schedule never sends a SNAPSHOT during a transfer, but ADAPT_EN can cause one.
We added ``test=resume`` for this. ADAPT_EN is cleared during a pair's
correlation, so the engine stops once that pair is updated. It is set again
while the pair's coefficients are sent, which starts the next pair and its
SNAPSHOT to the pair after. The run makes twelve trials, 131 ns apart plus a
random 0 to 60 ns, and then needs a round with no skip, every pair valid and
every lane equal to the store. Against mutant 103 it fails in its third
trial (pair 3 not updated within two slots), and SKIP and the lane check fail
after it. A probe in a scratch copy of the bench, which was not committed,
showed the request arriving in a WRITE's request or acknowledge wait in 3 of
the 12 trials at seed 1, and in 2 to 5 trials at seeds 2 to 4.

We also added brief wakes to ``test=quiet`` so that the LOAD cycle of
mutant 95 is reached. After the idle window port B stays quiet and port A
wakes for 3 to 60 cycles at a time. Every wake lets the engine start a pair
of port A, and each is one cycle longer than the one before, so the QUIETs
meet the SNAPSHOTs at many points, the request cycle among them. The lanes
must stop within 256 cycles of each QUIET, and once both ports are awake a
whole round must pass with no skip and every pair valid. The scratch probe
saw a release in the SNAPSHOT's LOAD cycle 8 times at seeds 1 and 2. This
reaches the sequencer's failed-snapshot branch, which no run had reached
before, and ``test=quiet`` now catches 95 first (VALID ``11111100`` after the
whole round).

Mutant 100 sets the lane sequencer's ``copy_step_two`` in reset. We prove it
changes no output with ``tests/proofs/copy_step_two.sh``, a k-induction in
SymbiYosys with Yices at depth 4, which took 20 s. The proof compares the
sequencer with a copy that carries the mutation, both starting from zeros as
the mutants check assumes. Its invariant lets the two differ only in
``copy_step_two``, in the cycle after reset, when the shadow taps equal the
active ones. A bad copy, whose third copy step follows every COMMIT, is
rejected, because the bounded check shows ``active_coef`` differing at step 4.
``make ci`` now runs both. The ``mutants`` check still lists 100 as a
survivor, because its own proof did not show it equivalent.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2a28d62
     - a31b3e8
   * - mutants, all modules
     - 29 of 30
     - 29 of 30
   * - mutants, control logic
     - 17 of 20 (1 proved equivalent)
     - 18 of 20 (1 proved equivalent)
   * - mutants check time at ``-j 4``
     - 556 s
     - 534 s
   * - coverage, lines and branches
     - 98.07% and 97.21%
     - 98.45% and 97.67%
   * - bench runs
     - 10
     - 11, 35.1 to 38.8 s of wall time together at load averages of 10 to 13

The check's survivors at a31b3e8:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 534 s
     note: survivor 20 (all): rtl/top/npd_snapshot_ram.sv:15: u_lane_a3.u_coef_shadow.clk inverted at pin wclk of u_ram_a3.u_sram
     note: survivor 99 (control): rtl/top/npd_lpi_ctrl.sv:260: u_engine.busy stuck at 1 in 'engine_gate_en <= engine_rst', in the logic of u_lpi.engine_gate_en
     note: survivor 100 (control): rtl/lane/npd_coef_shadow.sv:137: the value after 'if (rst) begin' stuck at 1, in the logic of u_lane_b0.u_coef_shadow.copy_step_two

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it stays
   * - 20, lane a3's SRAM write clock inverted
     - Each word is written on the falling edge, half a cycle before the
       rising edge would write the same word. The engine reads a pair's SRAM
       only after ``snap_ready`` and never while it is written, so no read can
       see this. That is reasoning, and no proof was tried.
   * - 99, engine gate enable stuck open
     - Only power changes. The gate is closed only when the engine is idle,
       and every request that needs the engine opens it first, so extra edges
       find nothing to do. That is also reasoning, and no proof was tried.
       Such a proof would need the whole engine, its gate and its
       synchronisers.
   * - 100, ``copy_step_two`` set during reset
     - Proved to change no output (above). The ``mutants`` check does not
       read our proof, so the count does not change.

Figures come from the ``signoff`` runs ``--only mutants`` and ``--only
coverage`` at 2a28d62, ``--only mutants`` and ``--only design,bench,coverage``
at a31b3e8, and from ``tests/proofs/copy_step_two.sh``. CI's command for the
top, ``--only lock,design,bench,coverage,mutants`` (at ``-j 4``), gave SIGNOFF
PARTIAL at 0e48541 with the same three survivors in 620 s, and ``lock`` was
N/A because this checkout has no lock file. The bench runs now come close to
the 40 s that ``signoff`` asks of them together. The proof step was run on its
own. The lane's function checks and the rest of ``make ci`` were not run,
since nothing they read has changed. Gate-level simulation (``gatesim``) of
the new runs was not done, because it needs the synthesised and final
netlists, which this checkout had not built.
