Hand-off SDCs with plain port delays for release 1.0
====================================================

The SDCs in the hand-off folder of release 1.0 source the sign-off tool's
``sdc.tcl`` and take every port budget from its ``at_mean_arrival``, so a chip
flow can't read them as handed over. After the clock tree that procedure
returns ``-clock CLK -reference_pin PIN``, where PIN is the clock pin of the
register nearest the domain's mean arrival in that session. OpenSTA then starts
an input from the late arrival at PIN in a setup check and from its early
arrival in a hold check. It takes the required time at an output from the same
side (late for setup, early for hold) and removes no common clock pessimism
against the launching register. A reference pin therefore amounts to a plain
delay on the clock: the input's ``-max`` plus the late arrival, its ``-min``
plus the early arrival, and an output's values less the same two arrivals.
Sign-off times one corner per session, so the register and its arrivals
differ by corner and each level, mode and corner gets a file of its own.

The generator ``flow/handoff/plain_sdc.tcl`` sets up an ``openroad`` session as
sign-off's timing session does, sources the SDCs of the mode, records each port
delay with the SDC line that set it, reads the reference arrivals once the
session is complete, and writes the SDC again with those lines as plain
delays. Each ``at_mean_arrival`` line becomes a comment that names the register
and its two arrivals. The same session writes sign-off's slack table. The check
``flow/handoff/plain_sdc_check.tcl`` reads each written SDC in ``sta`` with the
hand-off netlist without physical cells, the SPEF, the lane's Liberty views
from the hand-off folder and the kit's views, and
``flow/handoff/plain_sdc_compare.py`` compares worst setup and hold, every
port's worst slack and every endpoint's worst slack, and sign-off's worst
slacks against ``report.json``, with 1 ps allowed.

The commands ran at 26eb77b (the scripts of bc3d6ba) on the released databases:

.. code-block:: text

   make plain-sdc PLAIN_SDC_TOP_DIR=/var/cache/npd/sclone8_build/npd_top \
     PLAIN_SDC_LANE_DIR=/var/cache/npd/sclone8_build/npd_lane \
     PLAIN_SDC_HANDOFF=/var/cache/npd/sclone8_build/handoff \
     PLAIN_SDC_SIGNOFF=/var/cache/npd/sclone8_build/signoff \
     PLAIN_SDC_OUT=constraints/handoff/1.0 PLAIN_SDC_RELEASE="release 1.0"
   make plain-sdc-check       (same variables, without PLAIN_SDC_RELEASE)
   make plain-sdc-check-fails (same variables)

``plain-sdc`` took 5 min 41 s for 12 sessions (the top's 38 to 47 s each and
1.4 GB at most) and wrote the same 12 files as commit 26eb77b, byte for byte.
``plain-sdc-check`` took 2 min 35 s (the top's ``sta`` sessions 17 s and
0.74 GB each) and ended with ``plain-sdc-check PASS: 12 runs within 1.0 ps``.
The register that sign-off takes as the mean is a different one at each
corner, for example ``u_link_a2/u_reset_sync/stage_1$_DFF_P_/CLK`` for
``clk_a`` at SS (311.88 ps late, 268.49 ps early) and
``u_link_a3/cmd_ack$_SDFF_PP0_/CLK`` at FF (182.11 ps, 154.99 ps).

Results
-------

Slacks are in ps. "Report" is sign-off's figure in ``report.json`` of the
release, "sign-off" the session set up as sign-off's with the original SDC and
the hand-off SPEF (the same extraction as sign-off's, apart from the path
divider), and "hand-off" the ``sta`` session with the written SDC. The last
two columns give the largest shift of any port's or endpoint's worst slack
from sign-off's session to the hand-off session.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup: report, sign-off, hand-off
     - Hold: report, sign-off, hand-off
     - Worst port shift
     - Worst endpoint shift
   * - top, func, SS
     - 267.91, 267.91, 267.91
     - 31.25, 31.25, 31.25
     - -0.005
     - -0.005
   * - top, func, TT
     - 403.60, 403.60, 403.60
     - 22.80, 22.80, 22.80
     - +0.004
     - +0.004
   * - top, func, FF
     - 462.32, 462.32, 462.32
     - 14.93, 14.93, 14.93
     - +0.005
     - +0.005
   * - top, shift, SS
     - 995.81, 995.81, 995.81
     - 5.52, 5.52, 5.52
     - +0.004
     - -0.004
   * - top, shift, TT
     - 1062.67, 1062.67, 1062.67
     - 13.64, 13.64, 13.64
     - +0.003
     - -0.006
   * - top, shift, FF
     - 1096.11, 1096.11, 1096.11
     - 11.61, 11.61, 11.61
     - +0.005
     - +0.005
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

Each top run compares 666 port entries (setup and hold) and about 28,800
endpoint entries, and each lane run 276 and 8,140. Sign-off's session meets
the report to within 0.001 ps everywhere, and the hand-off session meets sign-off's to within
0.007 ps, which is the rounding of the written delays to 0.01 ps. The top's
figures rest on the lane's Liberty views and the SRAM's typical-only view, so
they are estimates, as in the release.

The bad input is the lane's func SDC at SS with the ``$decisions`` maximum
raised by 10 ps (545.53 to 555.53). ``plain-sdc-check-fails`` saw the check
fail with ``plain-sdc-check FAIL: 1 of 1 runs differ by more than 1.0 ps`` on
28 entries, the setup slack of the 14 decision and soft sample ports as ports
and as endpoints, each 10.00 ps short (for example ``port setup decision[0]:
sign-off 379.1179, hand-off 369.1216``). The compare script also stopped with
exit code 2 on a missing table, on a table without its closing line and on an
unparsed slack, each given by hand once.

Probes
------

A copy of the top's func SDC that sources ``constraints/npd_top_func.sdc`` and
then sets two more output delays from ``$port_a`` (standing in for release
1.1's ``npd_top_wake_func.sdc``, whose ports the 1.0 database lacks) was
written with ``PLAIN_SDC_TOP_FUNC`` set to it. The sourced file was written in
line, the two delays came out as plain numbers, and the check passed at SS.
The file itself was not committed.

The top's sessions read the kit's sequential views with the ``when`` condition
removed from the 10 CLK to GCLK fall arcs of the clock gates in each file, as
sign-off reads them (``plain-sdc-liberty`` writes these copies, and they were
byte for byte sign-off's copies of the release). With the kit's views as
shipped, the func run at SS still passes, but the shift run at SS differs in
28,150 entries, and hold endpoints such as ``dec_a_decision[0]`` are no longer
timed. A chip flow must read the clock gate views as sign-off does.

Not run
-------

No chip-level tool other than OpenSTA read the files. The ``-reference_pin``
form was not tried in a chip flow, since plain numbers time the same. Release
1.1's ECO database and its wake SDC were not at hand, so the two new ports were
not generated. The hand-off session reports 7 unannotated drivers at the top (the unread
inputs ``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` and four driver pins in
``u_ahb``). Sign-off's session reads the same SPEF, and these drivers were not
looked at further.
