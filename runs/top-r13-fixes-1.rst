Top: the fixes for run top-r13-1's misses, tried on its databases
================================================================

Run :doc:`top-r13-1` left four sign-off misses besides the tool's
``wells`` row (M6 spacing at the wide trunk, clock slew at the LPI
control's ``clk_adp`` spares, 8 store slew pins after the ECO, shift hold
at FF on two inputs) and three clock report misses (``clk_adp`` skew and
tree slew, ``clk_a`` tree slew). This record gives the scratch sessions
that traced the causes and tried the fixes on that run's own databases
(its build, at 5e743f4's stages), before the next whole run. Each session
ran one stage script of the commit named, in a scratch folder, at three or
four threads, beside other runs. None of these is a whole run: the trunk
itself and the lane gates were changed in the tree stage, which these
sessions did not rerun, so their figures come from the next whole run.
Figures rest on the lane's Liberty view and the SRAM's typical-only view,
so they are estimates.

Shift hold at FF: the SDC's port budgets (T21)
----------------------------------------------

Sign-off found ``lpi_b_state[1]`` to ``u_lpi/state_b[1]`` 9.0 ps short of
hold in shift at FF, where the ECO's shift session had repaired shift hold
to +13.8 ps. The shift SDC measures every input from the register nearest
the mean clock arrival (the sign-off tool's ``at_mean_arrival``), and it
chooses that register when the SDC is read. The flow read the SDC first
and held the gates' SE pins at 0 after it, so at that moment every
register behind a gate passed no rising edge in OpenSTA and was left out
of the mean. One-corner sessions at FF on the final top and its SPEF:

.. list-table::
   :header-rows: 1

   * - Order
     - Register chosen, arrival at FF
     - Slack of the path
   * - SDC, then SE held (the flow's, 5e743f4)
     - ``spare_lpi_2_flop0/CLK``, 469.0 ps
     - +28.7 ps
   * - SE held and parasitics read, then SDC (a61253d)
     - ``u_engine/u_update/rho[27]$_DFFE_PP_/CLK``, 431.3 ps
     - -8.97 ps
   * - sign-off
     - ``u_engine/u_update/rho[27]$_DFFE_PP_/CLK``
     - -8.965 ps

With both corners loaded, as the flow's sessions have them, the new order
chose ``rho[232]`` and read -8.25 ps. The stages now hold the SE pins and
estimate the parasitics before they read the shift SDC, and the ECO's
shift sessions read the extraction first. The shift hold stage of a61253d
ran on the run's ``5_2_shift_legs.odb``: 366 hold buffers (268 in run
top-r13-1), shift hold at FF +11.2 ps after repair on global-route
estimates, ``clk_adp`` inputs +19.8 ps.

``clk_adp`` balance on the routed extraction (T19)
--------------------------------------------------

On the run's routed top (``5_route.odb`` and its extraction) the
``clk_adp`` registers spread from 247.5 ps (a store row) to 331.3 ps (a
read bus register in the cluster), 83.9 ps against 80. The ECO's first
session now measures each ``clk_adp`` branch there and delays it towards
the latest branch that has no delay buffers less 15 ps. The first form
(565c719: 14 ps a buffer, rounded) added 50 buffers for a target of
315.1 ps; after the ECO's two sessions, routing and power recovery the
spread was 35.2 ps, but the latest register was a store row at 340.6 ps,
past 335. On that database a delay buffer took 16.0 to 17.3 ps on the
extraction (``u_engine/u_store/g_row[1]``: 251.7 ps with one buffer,
335.6 ps with six), and one in front of an SRAM gate 28 ps. The second form
(6c8244f) counts 16.5 ps a buffer, adds only the buffers that fit under
the target and leaves the SRAM gates' branches alone: 32 buffers for the
same target.

The second form's chain on the same routed top (the ECO's first session,
its shift session and router, then the power recovery stage of a61253d),
measured on the power stage's extraction at SS:

.. list-table::
   :header-rows: 1

   * - ``clk_adp`` registers at SS
     - Routed top of run top-r13-1
     - First form (565c719)
     - Second form (6c8244f)
   * - latest
     - 331.3 ps, read bus, cluster column
     - 340.6 ps, store row 1
     - 331.2 ps, read bus, cluster column
   * - earliest
     - 247.5 ps, store row 1
     - 305.4 ps, correlation buffer
     - 294.2 ps, store row 2
   * - spread
     - 83.9 ps
     - 35.2 ps
     - 37.0 ps
   * - delay buffers added by the ECO
     - none
     - 50
     - 32

The ECO's router routed 627 nets with no violation, and the flow's shift
hold after it read +8.3 ps at SS and +5.1 ps at FF (the SDC now read in
sign-off's order).

Store slew after the ECO (T22)
------------------------------

With the first session's slew margin raised from 5 to 15 ps, the ECO's
routing still left 5 store pins over 320 ps, up to 349.8 ps
(``u_engine/u_store/_19190_/B1``): a BUFx3 in RVT drives 10 loads over
75 by 55 um with 38.95 fF of wire. On the routed top that net had a
BUFx2 in LVT and 41.9 fF of wire; the ECO's first session, judging the
net on its placement estimate, made the driver a BUFx3 in RVT, and its
router routed the net again. The
power recovery stage (a61253d) now swaps the driver of every net with a
pin within 5 ps of the limit to the next faster Vt of its own footprint
before the recovery, on the ECO's extraction, which needs no wire: on the
first form's ECO database it swapped 2 drivers (one more had no faster
Vt), and the stage's report read 5 pins over the limit before and 0 after.

On the second form's ECO database the router had taken the same net
further (46.5 fF of wire), and 10 pins were over, up to 414.1 ps. The Vt
swaps (that BUFx3 to LVT and then SLVT) left 5 over, so the swaps alone
do not hold. A last round of the ECO after its router was tried next (a
script ``eco_slew.tcl`` at 0fb4165, dropped again at the next commit): it
took the driver of each such net, if a buffer or an inverter, to the next
drive of its kind at least twice its own in the same Vt, and routed the
nets on its pins again. On a copy of that database it took
``u_engine/u_store/_16694_`` from BUFx3 to BUFx6f (the other driver
within 5 ps of the limit, a TIEHIx1 driving 64 write-mask pins of
``u_ram_a2``, is no buffer and stayed). Its router started from 82
violations over the whole top, needed 37 minutes at four threads and
ended with none, but after it 64 pins were over the limit: the tie net's
64 SRAM pins at up to 674.8 ps, where they had been within 5 ps of the
limit. So the round was dropped. The ECO's first session had chosen the
weaker Vt for that driver on the net's placement estimate (BUFx2 in LVT
to BUFx3 in RVT), so its slew repair now takes no RVT cell (3b56bdd;
hold repair still may). The same chain of the ECO and the power recovery
stage on the same routed top with that bar: the first session resized 5
cells (7 before), the router left 3 store pins over, up to 322.2 ps
(``u_engine/u_store/_17645_/A2``), and the power recovery's Vt swaps (2
drivers, one more without a faster Vt) left 0; its report read setup
+95.4 ps at SS and hold +14.4 ps at FF after the recovery.

LPI spare flops (T20)
---------------------

The global placement stage of a61253d on the run's ``2_scan.odb`` gave
the LPI region 6 spare flops on each of ``clk_a`` and ``clk_b`` and none
on ``clk_adp``, the engine 32 on its gated ``clk_adp`` and 4 on the
ungated one, and the floorplan and scan check (``flow/check_floorplan.tcl``
at the top level) passed on the detailed placement of that stage.

Balance stage
-------------

The balance stage of a61253d on the run's ``4_1_shift.odb`` set the
``clk_adp`` target to 277.5 ps, the latest branch without delay buffers
(the cluster's column 0 at 297.5 ps) less 20, where the gated registers'
mean gave less, and added buffers to the store rows, the engine's tap and
the ungated taps.

A development top with the fixes
--------------------------------

The main checkout's build, which held run top-r13-1's top and the lane
of run lane-r13-1, ran ``make gds-top image-top-route
TOP_ROUTE_THREADS=4`` from a61253d's stages (the ECO's scripts as they
stood when it reached them), every top stage again since ``load.tcl``
changed. Its figures so far, at SS on the flow's estimates:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``clk_adp`` insertion, spread
     - Run top-r13-1
   * - tree stage (placement estimates, trunk at the extraction's figures)
     - 306.2 ps, 56.6 ps
     - 291.0 ps, 77.0 ps
   * - global route (the layer's figures for M6)
     - 331.0 ps, 36.1 ps
     - 304.6 ps, 51.1 ps

Each span of the trunk took 107 to 111 um of M6 at global route, with
up to 26 um of M7 at the buffers. The lane clock pins of each port were
within 3.0 ps of each other at the tree stage, with the lane gates on
ICGx2. Setup at global route +209.4 ps, hold +28.8 ps (SS) and +14.0 ps
(FF). The tree stage took 69.6 minutes at four threads beside the other
runs.

Detailed routing ended with no violation (106 minutes at four threads
beside the other runs). On the routed top, extracted by the ECO's first
stage, ``clk_adp`` read at SS (the same probe as above, on
``5_route.odb`` and ``5_4_eco_routed.spef``):

.. code-block:: text

   probe clk_adp: latest 320.2 (u_engine/u_store/g_row[7].words[331]$_DFFE_PP_/CLK)
                  earliest 283.5 (u_engine/u_corr/samples[55]$_SDFF_PP0_/CLK) spread 36.8

So the new trunk and root came out 11.2 ps faster than the global route's
estimate (331.0 ps), and the balance's lag held the spread. The ECO's
first session set its target at 295.4 ps (the latest branch without
delay buffers, a cluster column, at 310.4 ps, less 15) and took one delay
buffer off each of eight branches that had come out above it (six store
rows, the engine's tap and tap 2), adding none. Setup on the routed top
+170.0 ps at SS, hold +28.2 ps (SS) and +8.9 ps (FF); 44 pins over the
slew limit before the ECO's repair (50 in run top-r13-1). The run was
in the ECO's later sessions when this record was written, and was
stopped there at the end of the session: its final top, sign-off and the
clock report on it are not known.

The tool's ``wells`` row again
------------------------------

``signoff run signoff/npd_top.toml --only lvs`` (signoff 1.6d) on run
top-r13-1's final top: the ``wells`` item again counted 1,016 n-wells
inside the eight lane macros as untapped, the fault that the pending row
describes, and gave SIGNOFF PARTIAL with ``lvs`` open on that row.

Release runs started and stopped
--------------------------------

Three release runs of 1.3 were started in this session, each as ``make
signoff`` from an empty ``build/`` in a clean clone, and each was stopped
by hand; none is a release run of 1.3:

- at 565c719, stopped in the top's tree stage, once these sessions had
  shown that the lane gates' slew and the store's slew after the ECO were
  still open (fixed at a61253d);
- at a61253d, stopped in the lane's stages, once the ECO's balance was
  seen to overshoot (fixed at 6c8244f);
- at 6c8244f, stopped in the top's tree stage, once the second ECO copy (above)
  had shown the store's slew after the ECO still open (10 pins, 5
  after the Vt swaps) and the session's time left no room for the run's
  end. Its lane reached GDS in 57 minutes and gave
  SIGNOFF PASS with 27 items (5.77 mW, setup +74.5 ps, hold +7.4 ps, as
  in run :doc:`lane-r13-1`); the ``lock`` item was not applicable there,
  because the clone had no specification folder beside it. Its top's tree
  stage, at 8 threads, gave the same ``clk_adp`` target as the top below
  at 4 threads (290.8 ps, the latest tap at 310.8 ps).

Not run here
------------

The tree stage with the minimum-width trunk, the lane gates' ICGx2 and
the root mux's two loads; routing of any of these changes; sign-off. Those
are the next whole run's.
