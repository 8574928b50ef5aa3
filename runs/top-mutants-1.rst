Top mutants, first pass
=======================

``signoff run signoff/npd_top.toml --only mutants -j 4`` on the top bench as
first written caught 25 of 30 mutants over all modules (bar 26) and 12 of 20 in
control logic (bar 14). The survivors sat in the lanes' predictor and slicer
(only soft samples of some pairs were compared bit for bit), the read bus
(SRAM data bits that constant noise never set), the commit copy steps and flag,
and the snapshot restart.

We added a random-sample probe that compares every lane's soft samples with the
store's set, a commit switch check on pairs 1, 3 and 5, and a constant-noise
round that sets and then clears every SRAM bit. The next run caught 29 of 30
and 16 of 20 (531 s).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it stays
   * - 99, engine gate enable stuck open
     - only power changes; nothing is visible at the ports
   * - 100, ``copy_step_two`` forced during reset
     - acts only in the first cycle after reset, when both sets are zero
   * - 20, lane a3's SRAM write clock inverted
     - the same word is written half a cycle earlier, and the engine reads only
       after ``snap_ready``; no RTL read sees it
   * - 103, sender IDLE match stuck
     - needs a snapshot request during a transfer, which the schedule does not
       produce; this is reasoning, not a proof
   * - 95, ``snap_finish`` constant in LOAD
     - needs a release or time-out in the single LOAD cycle of a command; no
       port stimulus was found that hits it, so it is an open survivor
