Gate bench of the top, and the gate proofs shut out of test
===========================================================

Sign-off's draw of mutants at the top in :doc:`top-r12-signoff-2` keeps
mutant 21 alive: the engine gate's test enable (pin SE of
``u_engine_gate.u_icg``) held at 1. The gate then passes every edge of
``clk_adp`` to the engine, which changes no output of the block and only
costs power, so no bench that reads the block's outputs can fail it. The
top's gate proofs (``make proofs-top``) had the same gap for release 1.2's
gates: they showed each gate passing every edge while its reset or
``test_mode`` is high, and that its registers agree with release 1.1's
ungated ones, but a gate held open passed them.

Two changes close it for the top's gates:

- The top's gate proofs now also show that each gate passes an edge out of
  reset and test only when its own enable term is high (the store's row
  gates, the SRAM wrappers' write and read gates, the correlation unit's
  buffer gate), with bad copies whose test enable is held at 1 and bad
  copies opened by a wider term (b970f0f).
- A gate bench of the top, ``npd_top_gates_tb`` in ``tb/unit`` (``make
  top-gates``, 618506f), runs ``npd_top`` from its RTL with the kit cells'
  unit-bench models and watches all 34 of the top's gates in place: the
  engine gate, the eight link gates, the sixteen SRAM port gates, the eight
  store row gates and the buffer gate. Each watcher latches the gate's
  enable net and the block's ``test_mode`` pin in the clock's low phase and
  checks after every rising edge that the gated clock is high exactly when
  that value is 1. It reads the block's pin and not the gate's own test
  input, so a test enable held at 1 fails. The run asserts and releases
  every reset, idles with adaptation off, resets the engine, takes both
  ports through SLEEP to QUIET and back, and ends in scan mode; a gate that
  never closed out of test or never passed an edge in test fails, so no
  check is empty. ``top-gates-fails`` builds four bad copies (the engine
  gate's test enable held at 1, which is mutant 21, and the same for the
  row gates, the link gates and the SRAM read gates) and passes only when
  the bench fails each on the gate that it changes.

The bench compares a gate with its own enable net, so it does not see a
fault in the enable logic itself; the LPI control's unit bench and the gate
proofs check that. The lane's gates are not watched: the lane's proofs
show that each gate passes the edges its registers need, and not that it
stays shut otherwise.

Result
------

At 618506f, ``make top-gates top-gates-fails`` in ``tb/unit`` took 38 s
with the builds. The engine-side gates (buffer, rows, SRAM read) take the
engine's gated clock, so they see edges only while the engine gate is open.

.. code-block:: text

   GATE u_engine_gate: 2472 closed edges, 76 open, 80 in test, 0 errors
   GATE u_engine.u_corr.u_buffer_gate: 15 closed edges, 61 open, 80 in test, 0 errors
   GATE u_engine.u_store.g_row[0].u_row_gate: 15 closed edges, 61 open, 80 in test, 0 errors
   (rows 1 to 7 the same)
   GATE u_link_a0.u_gate: 1590 closed edges, 3506 open, 80 in test, 0 errors
   GATE u_ram_a0.u_write_gate: 3409 closed edges, 97 open, 80 in test, 0 errors
   GATE u_ram_a0.u_read_gate: 15 closed edges, 61 open, 80 in test, 0 errors
   (the other seven lanes the same, write gates 3,408 to 3,410 closed edges)
   BENCH PASS

   engine_test_open:
   ERROR u_engine_gate: gated clock 1 after an edge with enable or test_mode 0 latched
   BENCH FAIL: 1 gates
   row_test_open:
   ERROR u_engine.u_store.g_row[0].u_row_gate: gated clock 1 after an edge with enable or test_mode 0 latched
   link_test_open:
   ERROR u_link_a0.u_gate: gated clock 1 after an edge with enable or test_mode 0 latched
   read_test_open:
   ERROR u_ram_a0.u_read_gate: gated clock 1 after an edge with enable or test_mode 0 latched
   top-gates-fails PASS: the bench failed all four bad copies

``make proofs-top`` at b970f0f took 3 min: every proof passed and every
bad copy failed, the new ones on the new assertions (for example
``row_open_in_test: FAIL ... assertion engine_store_miter.sv:143: assert
(!still.g_row[r].row_clk)``, ``write_open_in_test`` and
``read_open_for_writes`` on the SRAM wrapper's, ``buffer_open_in_test``
and ``buffer_open_in_sums`` on the correlation unit's).

Both land after release 1.2's commit and change no RTL, constraint or
flow script; sign-off's draw is unchanged and still reports mutant 21 as
surviving its own bench.

The lane's gate proofs
----------------------

The lane's proofs (``make proofs-lane``) had the same gap. Their miters
now latch each gate's enable net or ``scan_en`` in the clock's low phase
and assert that the gated clock stays low when that was 0 (the sequencer's
four gates, the snapshot writer's word gate), with two new bad copies whose
scan enable is held at 1. They check the scan enable's wiring and not the
width of the enable terms: a gate opened by too wide a term passes them.
``tests/proofs/lane_gates.sh`` took 44 s:

.. code-block:: text

   coef_shadow: PASS (wanted PASS)
   coef_shadow_last_build_step: FAIL (wanted FAIL)
   coef_shadow_table_on_taps_step: FAIL (wanted FAIL)
   coef_shadow_taps_shut_in_reset: FAIL (wanted FAIL)
   coef_shadow_open_in_scan: FAIL (wanted FAIL)   assertion coef_shadow_gates_miter.sv:131, step 1
   snapshot_writer: PASS (wanted PASS)
   snapshot_writer_first_byte: FAIL (wanted FAIL)
   snapshot_writer_shut_in_reset: FAIL (wanted FAIL)
   snapshot_writer_open_in_scan: FAIL (wanted FAIL)   assertion snapshot_writer_gates_miter.sv:97, step 1
   snapshot_writer_no_reset_term: PASS (wanted PASS)
