Hand-off folder of release 1.1 from the trial ECO database
==========================================================

The new target ``make handoff-1.1`` ran at cd7d2a2 on the trial ECO on
release 1.0's database (``build/npd_top_wake/6_final.odb``, SHA-256
cf6f703f29d2, with its DEF, netlist, SPEF and GDS) and on release 1.0's lane
(``build/npd_lane/6_final.odb``, cc15aaf75436, with its views and abstract
stamp). Every OpenROAD and ``sta`` session ran with four threads, one at a
time. The commands were:

.. code-block:: text

   make handoff-1.1 HANDOFF_1_1_TOP_RELEASE="the trial ECO on release 1.0's database"
   make handoff-1.1-check HANDOFF_1_1_WITHOUT_REPORT=npd_top
   make handoff-1.1-check-fails HANDOFF_1_1_WITHOUT_REPORT=npd_top

They took 8 min 21 s, 3 min 11 s and 30 s. Sign-off has not run on the ECO
yet, so ``build/signoff/npd_top_wake/report.json`` was not there and the top
was compared with the sign-off-style session alone (see below).

Folder
------

``build/handoff_1.1`` holds 38 files and the manifest, which ends with
``handoff PASS: 38 files in build/handoff_1.1``. Compared with release 1.0's
folder there are 14 more files: the 12 plain SDCs, ``npd_top_wake_func.sdc``
and the generated ``npd_top_wake_func_flat.sdc``. Every lane file and the
release's ``npd_top_func.sdc`` and ``npd_top_shift.sdc`` have the hashes of
the manifest of release 1.0's folder. The lane's plain SDCs written again from
the lane database equal those in ``constraints/handoff/1.0`` byte for byte.
Every other top file differs from release 1.0's. The three top Liberty sessions took
39 to 43 s and 1.9 GB at most. The notes begin:

.. code-block:: text

   * Release 1.1 adds the outputs dec_a_wake and dec_b_wake (NPD interface, Wake marker) by a functional ECO on release 1.0's routed top. The top's layout, netlists, parasitics, views and plain SDCs come from the ECO's database build/npd_top_wake/6_final.odb and the files written with it. The lane's files are release 1.0's.
   * npd_top.gds merges the routed lane (npd_lane, 8 placements). The kit ships no layout of fakeregfile_128x64, so its 8 placements are empty cells.
   * npd_top.lef and npd_top_*.lib have the two new output pins, each on M5 at the north edge and with one arc from its port's clock (dec_a_wake from clk_a, dec_b_wake from clk_b). logs/pin_views.txt gives their shapes and delays.

``npd_top.v`` holds 668,457 fill and tap cells, 162 fewer than release 1.0's,
because the ECO's cells took filler space.

New pins
--------

The LEF is 678.78 x 113.13 um with 337 pins. A ``diff`` against release 1.0's
LEF shows the two new PIN blocks and no other change. Both pins lie on the
north edge, just west of ``lpi_a_state[0]`` (326.736 um), 0.144 um apart
like their neighbours.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Rectangle (um)
     - Size (um)
   * - ``dec_b_wake``
     - M5
     - 326.448 113.046 326.472 113.13
     - 0.024 x 0.084
   * - ``dec_a_wake``
     - M5
     - 326.592 113.046 326.616 113.13
     - 0.024 x 0.084

Each Liberty view has one ``rising_edge`` arc from ``clk_a`` to
``dec_a_wake`` and one from ``clk_b`` to ``dec_b_wake``. The values below
are read at the SDC's 5 fF load, in ps. They include the clock insertion to
the marker register, and they rest on the lane's Liberty views and the SRAM's
typical-only view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Arc, corner
     - Rise
     - Fall
     - Rise transition
     - Fall transition
   * - clk_a to dec_a_wake, SS
     - 489.48
     - 486.35
     - 33.94
     - 26.52
   * - clk_b to dec_b_wake, SS
     - 485.20
     - 481.45
     - 33.87
     - 26.42
   * - clk_a to dec_a_wake, TT
     - 357.78
     - 356.31
     - 22.14
     - 18.49
   * - clk_b to dec_b_wake, TT
     - 360.12
     - 358.54
     - 22.11
     - 18.45
   * - clk_a to dec_a_wake, FF
     - 282.53
     - 282.02
     - 16.06
     - 14.15
   * - clk_b to dec_b_wake, FF
     - 288.49
     - 287.99
     - 16.03
     - 14.11

For comparison, ``dec_a_decision[0]`` reads 554.55 ps rise at SS in the
same way, because its path runs through a lane. The arcs of release 1.0's
pins moved by 1.01 ps at most at SS and 0.74 ps at FF (the rise table of
``scan_out[8]`` from ``clk_b``). This was read by a script that compared
every ``cell_rise`` table of the two releases' views at SS and FF. TT was
not compared.
``pin_views.py`` failed as it must on release 1.0's folder (``dec_a_wake has
no shape``, ``is not a pin``) and on an arc asked for from the wrong clock.

Plain SDCs
----------

The released ``plain_sdc.tcl`` (cf61c2c) stopped on the wake SDC with ``220
delays set from lines that were not rewritten``, because it did not follow
the wake SDC's ``source [file join [file dirname [info script]] ...]``
line. From ee77d90 that line is written in line, so the top's func files
hold release 1.0's constraints and then the four wake delays, for example at
SS:

.. code-block:: text

   # clk_a arrives at u_link_a2/lane_cmd_coef[2]$_DFFE_PP_/CLK at 317.99 ps late and 267.45 ps early at SS, included in its delays below
   set_output_delay -clock clk_a -max 242.01 [get_ports dec_a_wake]
   set_output_delay -clock clk_a -min -267.45 [get_ports dec_a_wake]

The register that sign-off takes as the mean is a different one from release
1.0's at every corner and in both modes, because the ECO added registers to
the port clocks. Port A's budgets at SS therefore moved by 6.11 ps late
(311.88 to 317.99 ps) and 1.04 ps early. Every other move is 0.91 ps or less.
The chip team must take the 1.1 files as a whole and not mix them with 1.0's.

The table gives slacks in ps. "Report" is sign-off's ``report.json``, "sign-off"
the session set up as sign-off's with the SDCs that sign-off reads, and
"hand-off" the ``sta`` session with the folder's plain SDC, netlist, SPEF and
Liberty. The shift columns are the largest change of any port's or
endpoint's worst slack from the sign-off session to the hand-off session.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup: report, sign-off, hand-off
     - Hold: report, sign-off, hand-off
     - Worst port shift
     - Worst endpoint shift
   * - top, func, SS
     - not read, 267.91, 267.91
     - not read, 31.25, 31.25
     - -0.005
     - -0.005
   * - top, func, TT
     - not read, 404.09, 404.09
     - not read, 22.80, 22.80
     - +0.004
     - +0.004
   * - top, func, FF
     - not read, 462.73, 462.74
     - not read, 14.94, 14.94
     - -0.005
     - -0.005
   * - top, shift, SS
     - not read, 995.89, 995.89
     - not read, 5.59, 5.58
     - +0.004
     - +0.004
   * - top, shift, TT
     - not read, 1062.72, 1062.72
     - not read, 13.67, 13.68
     - +0.002
     - +0.006
   * - top, shift, FF
     - not read, 1096.14, 1096.14
     - not read, 11.07, 11.08
     - -0.005
     - -0.005
   * - lane, func, SS
     - 122.49, 122.49, 122.49
     - 30.55, 30.55, 30.55
     - +0.004
     - +0.004
   * - lane, func, TT
     - 276.43, 276.43, 276.43
     - 16.76, 16.76, 16.76
     - -0.003
     - -0.003
   * - lane, func, FF
     - 308.31, 308.31, 308.32
     - 7.67, 7.67, 7.68
     - -0.004
     - +0.004
   * - lane, shift, SS
     - 5536.38, 5536.38, 5536.38
     - 30.55, 30.55, 30.55
     - -0.004
     - -0.005
   * - lane, shift, TT
     - 5723.32, 5723.32, 5723.33
     - 16.76, 16.76, 16.76
     - +0.003
     - -0.004
   * - lane, shift, FF
     - 5826.54, 5826.54, 5826.54
     - 7.67, 7.67, 7.68
     - +0.004
     - +0.004

The check ended with:

.. code-block:: text

   plain-sdc-check PASS: 12 runs within 1.0 ps
   plain-sdc-check NOT RUN: 6 runs of npd_top against sign-off's report (build/signoff/npd_top_wake/report.json), compared with sign-off's session alone

Each top run compares 670 port entries, 4 more than in release 1.0, and
28,841 (func) or 28,930 (shift) endpoint entries. The largest endpoint shift,
+0.0063 ps at ``u_engine/u_corr/rho[212]$_DFFE_PP_/D`` in shift at TT, was
+0.0027 ps in an earlier run of the same target on the same files. The
tables therefore vary by a few thousandths of a ps from session to session.
The wake ports' slacks in func mode, the same in both sessions to 0.01 ps,
were as follows (estimates):

.. list-table::
   :header-rows: 1

   * - Corner
     - dec_a_wake setup, hold
     - dec_b_wake setup, hold
   * - SS
     - 402.11, 204.03
     - 423.78, 185.04
   * - TT
     - 469.24, 145.91
     - 483.19, 137.01
   * - FF
     - 512.35, 114.16
     - 518.44, 108.09

The ECO's own final session reports 394.0 and 421.9 ps setup at SS for the
two ports. That difference from the sign-off-style session was not looked
into.

Bad inputs
----------

``handoff-1.1-check-fails`` passed. Release 1.0's bad lane input (the
``$decisions`` maximum at SS raised from 545.53 to 555.53 ps in the 1.1
folder's copy) failed on the same 28 entries as in :doc:`handoff-sdc-1`, each
10.00 ps short. The top's func SDC at SS with the ``dec_a_wake`` maximum
raised from 242.01 to 252.01 ps failed on exactly two entries:

.. code-block:: text

   differs: npd_top func SS: end setup dec_a_wake: sign-off 402.1092, hand-off 392.1133 (-10.00 ps)
   differs: npd_top func SS: port setup dec_a_wake: sign-off 402.1092, hand-off 392.1133 (-10.00 ps)

The compare script stopped with exit code 2 when the top's report was missing
and ``HANDOFF_1_1_WITHOUT_REPORT`` was not given. It also stopped when a level
was marked as without a report while its report was there.
``make handoff-1.1`` stopped on a missing top folder (``handoff-1.1 FAIL:
missing input build/no_such_top/6_final.odb`` and the four other files) and
on a wake SDC without the source line (``handoff-1.1 FAIL:
constraints/npd_top_func.sdc has no single source line of npd_top_func.sdc``).

Not run
-------

Sign-off has not run on the ECO, so none of the top's figures was compared
with a sign-off report, and the six top rows above are a comparison with the
sign-off-style session only. Once ``build/signoff/npd_top_wake/report.json``
is there, ``make handoff-1.1-check`` without ``HANDOFF_1_1_WITHOUT_REPORT``
must be run again. The database is the trial ECO, not a release, so the top's
plain SDCs were not committed under ``constraints/handoff``. The hand-off GDS
was not run through the DRC or LVS decks, and the LEF was not placed in a
test chip. The top's Liberty was not compared against flat timing. The lane
stamp check of ``handoff-1.1`` was not tried on a stale lane, because its
commands are those of ``handoff``, which :doc:`top-handoff-1` tried. The
output pin capacitance that ``write_timing_model`` gives ``dec_a_wake``
(22.4 fF at SS) was not looked into.
