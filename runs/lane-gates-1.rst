Lane clock gates
================

The lane's coefficient sets and the snapshot word register now run on five
local clock gates behind the lane's regional gate (commit ee7d2c1). Each gate
is an ``npd_lane_clock_gate``, which is the kit's ``ICGx1_ASAP7_75t_R`` with
its test enable on ``scan_en``. Every gate is open while ``rst`` is asserted,
because the registers behind it reset synchronously. Every register keeps its
hold multiplexer, so each unit stays release 1.1's cycle for cycle with every
input free, ``scan_en`` included. The control registers (busy, steps,
counters) stay on ``clk``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Flops (RTL, netlist)
     - Enable
   * - ``u_coef_shadow.u_shadow_gate``
     - ``shadow_coef``, ``build_sum``, ``shadow_table``
     - 591, 591
     - ``(cmd_valid & (cmd_op == OP_WRITE)) | building | rst``
   * - ``u_coef_shadow.u_one_gate``
     - ``active_one``
     - 12, 12
     - ``(cmd_valid & (cmd_op == OP_COMMIT) & commit_flag) | rst``
   * - ``u_coef_shadow.u_table_gate``
     - ``active_table``, ``active_wrap_up``, ``active_wrap_down``, c2
     - 272, 271
     - ``copy_step_one | rst``
   * - ``u_coef_shadow.u_taps_gate``
     - ``active_coef[3]`` to ``active_coef[28]``
     - 312, 312
     - ``copy_step_two | rst``
   * - ``u_snapshot_writer.u_word_gate``
     - ``snap_wdata``
     - 64, 64
     - ``capturing | rst``

Synthesis merges bit 0 of ``active_wrap_down`` with bit 0 of
``active_wrap_up``, as it did before, so 1,250 of the lane's 1,987 flops are
behind a gate and 737 stay on ``clk``. The shadow and c1 enables leave out
``busy`` and open on a few more edges than the loads. The c2 register moved
into ``active_two``, because Verilator warns (MULTIDRIVEN) when one array is
written from blocks on two clocks.

Proofs
------

``make proofs-lane`` took 62 s at 79e0085. ``tests/proofs/lane_gates.sh``
reads release 1.1's ``npd_coef_shadow`` and ``npd_snapshot_writer`` from
5376641 and proves each gated unit equal to its ungated one at every output
in every step. It uses k-induction (SymbiYosys, Yices, depth 4) with the
clock free (multiclock), so the gate is the latch model in
``tb/unit/ICGx1_ASAP7_75t_R.sv``. Both copies start from equal, otherwise
arbitrary register values, and ``rst``, ``scan_en`` and the other inputs are
free. The invariant is that all registers are equal.

.. code-block:: text

   coef_shadow: PASS (wanted PASS)                       19 s
   coef_shadow_last_build_step: FAIL (wanted FAIL)       11 s, active_table differs
   coef_shadow_table_on_taps_step: FAIL (wanted FAIL)     1 s, active_wrap_up differs
   coef_shadow_taps_shut_in_reset: FAIL (wanted FAIL)     1 s, active_coef differs
   snapshot_writer: PASS (wanted PASS)                  < 1 s
   snapshot_writer_first_byte: FAIL (wanted FAIL)       < 1 s, snap_wdata differs
   snapshot_writer_shut_in_reset: FAIL (wanted FAIL)    < 1 s, snap_wdata differs
   snapshot_writer_no_reset_term: PASS (wanted PASS)    < 1 s
   copy_step_two set by reset: PASS                        23 s
   bad copy, third step on every COMMIT: FAIL               1 s

The bad copies are checked by a bounded run of 24 steps against the output
assertions alone. A word gate shut only by dropping its ``rst`` term does not
fail. ``snap_wdata`` has no reset and loads only while ``capturing``, so that
copy is proved equal instead (the last lane row), and the bad copy gates the
word register off during reset. ``tests/proofs/copy_step_two.sh`` needed the
new structure, since ``npd_coef_shadow`` has a ``scan_en`` port and holds
gate instances. Its miter connects ``scan_en``, it reads the gate model, and
it runs with the clock free at twice its old depth, because a step is now
half a clock period.

Function checks
---------------

``signoff run signoff/npd_lane.toml --only lock,design,bench,coverage,mutants
-j 4`` passes at cb5100c. The lock check was not applicable in this clone,
and no locked file was changed. Release 1.1's column comes from the same
command at f264dc8, whose ``rtl/lane`` is 5376641's.

.. list-table::
   :header-rows: 1

   * - Figure
     - f264dc8 (release 1.1's lane)
     - cb5100c (gated)
   * - bench runs
     - 6 of 6
     - 6 of 6
   * - coverage, lines
     - 100% (202 of 202)
     - 100% (202 of 202)
   * - coverage, branches
     - 100% (68 of 68)
     - 97.059% (66 of 68)
   * - mutants, all modules
     - 30 of 30 (1 proved equivalent)
     - 30 of 30 (3 proved equivalent, 1 set aside)
   * - mutants, control logic
     - 20 of 20
     - 20 of 20 (2 proved equivalent)

The two branches that are no longer reached are the hold arms of the table and
tap groups (``npd_coef_shadow.sv`` lines 216 and 230). Their enables are
exactly their copy steps and ``rst``, so the hold arm is taken only while
``scan_en`` opens the gates, which no bench does. For the same reason the
check set aside 15 drawn mutants as scan mode only and drew others. Mutant 15,
bit 4 of the table group's hold arm stuck at 0, is listed as set aside.

No mutant survived. The drawn mutants in the new logic are 4, 27, 91 and 109:
``scan_en`` inverted at an ICG's SE pin, and the WRITE decode, the COMMIT
decode and the word gate's ``rst`` term each stuck at 1. The check proved all
four equivalent, since each only opens a gate more often. In three scratch
draws (``--seed 1`` to ``3``, not recorded) every mutant in the new logic was
caught or proved equivalent, and the survivors were in release 1.1's logic
(``taken``, ``capture``, ``build_count``). Scratch copies with one
enable changed each, run on the locked benches alone, showed the following.
The benches fail with ``rst`` dropped from the shadow, c1, table or taps
enable (``test=reset``), and with ``building`` dropped from the shadow enable
(five runs). They pass with ``rst`` dropped from the word enable, which is the
change that ``snapshot_writer_no_reset_term`` proves equal.

``signoff run signoff/npd_top.toml --only lock,design,bench,coverage,mutants
-j 4`` also passes at cb5100c, with 29 of 30 and 18 of 20 as at f264dc8. The
three survivors are the same mutants as at f264dc8, under other numbers: the
lane clock at the SRAM's ``wclk``, ``engine_gate_en`` and ``copy_step_two``.
Its branch coverage is 97.085% (433 of 446), with the hold arms of c1, the
table and the taps among the misses. Without those three it would be 436 of
446, the 97.758% that :doc:`top-wake-bench-2` reported. The top's coverage at
f264dc8 was not run here.

Synthesis
---------

``make synth-lane`` at cb5100c, and at 5376641 for release 1.1, four threads
each. The last row is a scratch synthesis of cb5100c without the hold arms
of the table and tap groups, which was not committed.

.. list-table::
   :header-rows: 1

   * - Unit
     - 5376641 cells
     - 5376641 um2
     - cb5100c cells
     - cb5100c um2
   * - ``npd_lane``
     - 21,685
     - 2,726.154
     - 21,698
     - 2,727.320
   * - ``u_coef_shadow`` with its four gates
     - 6,627
     - 789.872
     - 6,644
     - 790.309
   * - ``u_snapshot_writer`` with its gate
     - 379
     - 49.105
     - 380
     - 49.193
   * - ``u_slicer`` (RTL unchanged)
     - 933
     - 100.106
     - 923
     - 99.436
   * - ``npd_lane``, table and tap hold arms removed
     -
     -
     - 19,884
     - 2,582.001

The five gates take 1.312 um2 (0.262 um2 each), and the lane grows by
1.166 um2 (0.04%) and 13 cells. The slicer's count moved by 10 cells with no
change to its RTL, so differences of that size are noise in synthesis. The
kept hold multiplexers of the table and tap groups cost 1,814 cells and
145.3 um2 (5.3% of the lane) against the scratch copy, although their gates
already hold those registers in functional mode. They stay because the
proofs hold ``scan_en`` free. Dropping them would need the proofs to hold
``scan_en`` low, as the mutants check does.

In ``make flow-ci`` the gated lane places 2,971.4 um2 at global placement
against 2,970.1 um2 at f264dc8. The utilisation is 58.4% of the free core at
both commits, within the 70.74 um outline. ``flow/npd_lane/scan_stitch.tcl``
now also takes a flop clocked through an ICG on ``clk`` (cb5100c). Without
that change it stopped on the first gated flop. The eight chains hold the
same 1,987 flops. ``signoff run --early`` on the stitched lane passes
(constrained, sdc, exceptions, placement). With ideal clocks at that stage,
OpenSTA at SS gives the gate enables +479.7 ps of setup slack at worst
(``u_table_gate``, from ``rst`` through the placed reset buffers) and
+49.8 ps of hold.

Not run
-------

The lane's flow after scan stitching (clock tree, routing, views), sign-off
beyond the function checks and the early run, gatesim, and the power figure
were not run. The gates' insertion delay and the enables' slack against the
gates' real early clock are therefore unknown, and so is the power saved. The
changed stitch check has not been seen to fail on a flop outside ``clk``'s
tree.
