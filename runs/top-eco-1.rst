Top, ECO stage on the routed database
=====================================

Runs of 25 December on a copy of the routed database of
:doc:`top-signoff-5` (``5_route.odb`` of 3c916c5, with that run's lane views
and synthesis files), in a build folder of our own. Every OpenROAD session
ran with four threads, beside other work on the machine, and only one
session that holds the top's router data ran at a time. There were three
runs. The third used the scripts of c3d1e07, started by ``make`` through the
wiring of a958369 (``make TOP_ROUTE_THREADS=4 -o build/npd_top/5_route.odb
eco-top``), and the first two ran the earlier forms described below. The database still carries that run's 13 delay buffers without
supply pins, so ``global_connect`` passes over them (ODB-0383) here too.

How the stage works
-------------------

The ECO sits between the router and the final stage. It runs as four
``make`` stages, with one more OpenROAD session for each router try:

.. list-table::
   :header-rows: 1

   * - Stage
     - Reads
     - Does
     - Writes
   * - ``eco_extract``
     - ``5_route.odb``
     - extraction with the kit's rules, as in the final stage
     - ``reports/5_4_eco_routed.spef``
   * - ``eco_func``
     - ``5_route.odb``, that SPEF
     - func figures, ``repair_design`` (slew and capacitance, 5% margins,
       test inputs' case analysis lifted), ``repair_timing -hold`` (5 ps
       margin), legalisation, wires off the changed nets
     - ``5_4_1_eco_func.odb``
   * - ``eco``
     - ``5_4_1_eco_func.odb``, the same SPEF
     - shift figures and shift hold repair as above, then one router
       session for each try (``eco_route.tcl``), which routes, writes the
       database, extracts again and gives the shift figures after it
     - ``5_4_2_eco_shift.odb``, ``5_4_eco.odb``, ``reports/5_4_eco.spef``
   * - ``eco_report``
     - ``5_4_eco.odb``, its SPEF
     - func figures after routing, the report
     - ``reports/5_4_eco_report.txt``

In each repair session the global router follows the edits from
``global_route -start_incremental`` before the first repair to
``-end_incremental`` after legalisation, so every changed net gets new
guides. The layout is listed before the repairs: each cell's master and
place, and each signal net's pins. After legalisation a net counts as
changed if it is new, if its pins differ from the list, or if one of its
cells is new or resized, and only those nets lose their wires. Unchanged
cells are locked for ``detailed_placement`` and get their status back after
it, and a session stops if one of them moved anyway.

Each mode has a session of its own because an SDC can't be taken out of a
session. We tried two other ways, and neither works. ``read_sdc -mode
shift`` after the functional SDC crashed OpenROAD (signal 11 in
``Sdc::makeClkPinMappings``). ``sta::clear_sta`` followed by the shift SDC
stopped at the sign-off helper's refusal to set a reference-pin input delay
twice, a guard against a crash in OpenSTA.

Why the earlier tries failed
----------------------------

Both tries in :doc:`top-scratch-legs` extracted parasitics in the session
that then routed. Extraction rewrites the database's wires. On
``5_route.odb`` the signal wires held 4,451,423 entries before
``extract_parasitics`` and 1,982,120 after it, which is why the final stage
writes its database ahead of extraction. The router then starts from wires
without the patches. In our first run the functional session wrote its
database after extracting, and the router session read that database. It
counted 648,361 violations at 30% of its first round and 1,038,646 at 60%
(12 min 48 s). That is the same figure as the second scratch try, so we
stopped it there. A test session without extraction, on the same database
with one buffer inserted and its two nets unwired, counted 1 violation at
30%. So the stage now extracts in a session that writes no database, and
the router session writes ``5_4_eco.odb`` before it extracts.

The repairs also hand wires from one net to another. ``insert_buffer`` after
the port ``ahb_hwdata[0]`` left the port net without a wire and gave its old
wire to the buffer's new output net. On an inner net (``u_engine/_0004_``)
the old net kept its wire and the new one had none. A list of the nets on
new or resized cells, with wires looked up after the repair, therefore
misses wires, as the second scratch try saw ("no wire to take off"). The
stage compares pin lists instead. The first scratch try's crash on
``ahb_hwdata[0]`` was not rerun, since its script is gone. Its session also
extracted before the router, and we put the crash down to that without
proof.

Stale parasitics between sessions
---------------------------------

The shift session reads the routed SPEF, in which the nets that the
functional session changed are stale (STA-1651 names the pins that left
them, 46 lines) or missing. A net with no entry has no parasitics at all.
In our first run, which extracted the changed database instead, shift hold
read -28.1 ps at SS (``u_engine/u_store/rows[0][248]`` D behind the
unwired ``u_engine/u_store/_0204_``), while ``repair_timing``, which
estimates such nets itself, found nothing to repair. With those nets
estimated after the SPEF is read (``est::estimate_parasitic_net``, then
``sta::delays_invalid``) the same figure is +5.6 ps. Every session now does
that.

Pin access in the router
------------------------

In the second run the router stopped 40% into its first round (about
11 minutes after it started) with::

   [ERROR DRT-1231] Pin u_engine/u_store/rows\[6\]\[440\]$_DFF_P_/SE does not have access point

That pin is on ``net1930``, a scan enable leaf of 60 pins that no session
changed, and no new cell lies within 3 um of the flop. The pin access
figures were those of the whole route (0 pins without access point in
both). The tool traps list the same stop and its cure, which is to take
that net's wires off too and route again. A second ``detailed_route`` in
the same session would start from the router's data of the failed try, so
each try now runs in a session of its own. The ``eco`` session lists the
stopping pins' nets from the router's output and starts the next try, up to
three. In the third run the first try stopped on the same pin, and the second
one started with ``net1930`` unwired (27 nets to route).

Result
------

The third run, with the scripts as committed, ended with 0 router
violations and wrote ``5_4_eco.odb``. From ``reports/5_4_eco_report.txt``:

.. code-block:: text

                                    functional      shift
   cells added                              13          0
   cells resized                             2          0
   nets changed                             26          0
   wires taken off                          13          0
   nets routed again                        27
   other nets rewired                       11
   router violations                         0

The functional session found 8 slew violations with its 5% margin,
inserted 8 buffers and resized 2 cells. Its hold repair inserted 5 buffers
for 5 endpoints inside the 5 ps margin, the worst being the stitch into
``u_engine/u_store/rows[2][150]`` SI at -6.259 ps. Legalisation moved one new
cell by at most 2.7 um. The shift session found no endpoint inside its
margin and changed nothing. The 13 new nets had no wires, and the other 13
changed nets lost theirs. With ``net1930`` from the first try, 27 nets were
routed again. The router kept the other nets' wires apart from 11, whose
wire data changed in size, and it left these violations after each round:

.. code-block:: text

   round   0    1   2  3
   left   157  12   7  0

The rounds took 17 min 53 s, 16 min 19 s, 16 s and 18 s, so an ECO on this
top costs about two whole rounds of the router, not a few minutes. The
``eco`` stage took 54 minutes in all (3,229 s, 19.0 GB peak in the router's
session), 11 minutes of it in the first try. The other stages took 32 s,
147 s and 45 s, and the final stage on ``5_4_eco.odb`` took 75 s.

Slack in ps and pins over the limits, from the stage's own extraction (the
kit's rules, as in the final stage):

.. list-table::
   :header-rows: 1

   * - Mode
     - Figure
     - SS before
     - SS after
     - FF before
     - FF after
   * - func
     - setup
     - +94.7
     - +94.7
     - +444.4
     - +444.4
   * - func
     - hold
     - -6.3
     - +5.6
     - +6.1
     - +6.1
   * - shift
     - setup
     - +934.4
     - +934.4
     - +1,038.7
     - +1,038.7
   * - shift
     - hold
     - +5.6
     - +5.6
     - +5.1
     - +5.1
   * - func
     - slew pins (both corners)
     - 4
     - 0
     - 
     - 
   * - func
     - capacitance pins (both corners)
     - 0
     - 0
     - 
     - 

The func figures before are those of the routed database and agree with
:doc:`top-signoff-5` (+94.7, -6.3 and +6.1 ps, 4 slew pins). The shift
figures before already include the functional session's 13 buffers, whose
nets were estimated. On the untouched database :doc:`top-signoff-5` gave
-6.3 ps of shift hold at SS on the same stitch. The final stage's own report
on the database after fill gives the same func figures (+94.7, +5.6, +444.4
and +6.1 ps) for 39,464 cells on 5,822.4 um2 (39,451 and 5,820.8 before).

Checks of the stage
-------------------

The stage stops on any error. Its own guards were each seen to stop a
session on a bad input: a copy of ``5_4_2_eco_shift.odb`` with the guides
of ``link_idle[1]`` taken off stopped the router's session before routing
("has neither wires nor guides"), and a summary without its
``router_violations`` line stopped the report ("no figure"). The pin access
retry ran for real in the third run. The guard against a locked cell that
moved, and the stop on router violations left, were not seen to fail.

Sign-off on the result
----------------------

``make final-top`` then made ``6_final.odb`` from ``5_4_eco.odb``, and
``signoff run signoff/npd_top.toml --only timing,electrical,routing -j 4``
ran on it from a scratch clone of a958369 whose ``build/`` is our build
folder (a partial run, not a sign-off):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed   (stale row only)
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        36 of 37 items passed   (stale row only)
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  sdc          26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   SIGNOFF FAIL npd_top (not signed off): 6 passed; failed: slack, electrical; open: clocks

Setup and hold pass in both modes at every corner: hold +5.6 ps at SS,
+14.3 ps at TT, +6.1 ps (func) and +5.1 ps (shift) at FF, and setup
+94.7 ps at SS. Slew and capacitance pass at every corner, and the routing
check counts 0 router violations, no opens and no shorts. ``slack`` and
``electrical`` fail only because nothing fails any more under their pending
rows, which name :doc:`top-signoff-5`. The rows stay until a whole run
shows the same, since this is a partial run on a copy of an older layout.
``clocks`` still misses the clock pin slew at TT (88.7 ps on
``u_engine/u_corr/pair_even[52]``, 6 pins), which the stage does not
repair.

What was not checked
--------------------

- No whole ``make signoff`` ran with the stage, so DRC, LVS, grid, IR,
  power and the own checks (``flat-timing``, ``clock-report``, scan shift)
  were not run on this result. The 13 delay buffers without supply stay as
  they were in the copied database.
- The stage reads the lane's slow and fast views only. Hold at TT was seen
  only in the partial sign-off run above.
- "Other nets rewired" counts wires whose data changed in size, so it is a
  lower bound.
- The layout of the lead's next whole run will differ. No instance name or
  place of this database is in the scripts, but that run is the first test
  of the stage on another layout.
- The first scratch try's crash was not reproduced.

On the routed top of top-signoff-6
----------------------------------

The same stages (a958369) then ran by ``make TOP_ROUTE_THREADS=4
-o build/npd_top/5_route.odb eco-top final-top`` on a copy of the routed
database of :doc:`top-signoff-6` (ced351f, the clustered floorplan), in a
scratch clone of 86c69d1, followed by ``signoff run signoff/npd_top.toml
--only timing,electrical,routing``. The ECO took 50 minutes and its first
router try routed clean.

.. code-block:: text

                                    functional      shift
   cells added                               4          2
   nets changed                              6          4
   nets routed again                        10
   router violations                         0

   func   slew  pins            6          0
   shift  hold  fast        -13.2        6.4

The shift figure before the repair includes the functional session's new
cells on placement estimates. The partial sign-off run on the result passed
every timing and slew item and ``routing``; ``slack`` and ``electrical``
failed only on their pending rows, which had nothing left under them. It did
not run DRC, LVS, IR, power or the project's own checks on this result, so
the stage is still not part of a whole run.
