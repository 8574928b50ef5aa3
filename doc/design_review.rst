NPD design review
=================

The plan was checked against the requirements by working concrete cases
through it. Cases R1 to R11 and S1 to S4 failed on the plan as first written,
and the plan was changed before the RTL. S5 was found later by the top
testbench. Its fix adds a lane port, so the changed plan was reviewed again in
the same way, and the cases of that review are S6 to S8. The last column names the bench run, script or
layout run that covers the case. Bench runs are named by their plusargs
(``npd_lane_tb`` and ``npd_top_tb``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tap two had no pipeline cycle. The noise of symbol ``n-2`` leaves its
       copy register at the start of cycle ``n``, so a quarter-rate tone
       (``c1 = 0``, ``c2 = -1``) came out 3 dB worse instead of removed.
     - high
     - Tap two is formed in the cycle before from the registered decision.
       Only taps three onwards use the noise copies, with up to ``i-3``
       stages.
     - lane ``test=r1``
   * - R2
     - The link's acknowledge was a toggle in one place and four-phase in
       another. A toggle stays high, the engine times out and skips every
       lane from then on.
     - high
     - Four-phase with level request and acknowledge.
     - top ``test=workload`` (every pair updated in every round)
   * - R3
     - Lags 0 to 24 on 16 MACs gave about 13,700 cycles a round against
       12,288.
     - high
     - The MACs compute lags 1 to TAPS, lag 0 comes from a squarer, and the
       update runs on a serial MAC during the next pair.
     - top ``test=workload`` (``FIGURE round_cycles`` against
       ``512*TAPS + 128``)
   * - R4
     - A commit switched the tap-one table and ``c1`` on one edge, so one
       symbol carried ``(c1new - c1old)`` times the decision level (4.5
       units off for a first commit of ``c1 = 0.5`` on level +9).
     - high
     - The table is built on the shadow side, and each term switches on its
       own symbol so that every noise sample meets one set.
     - lane ``test=r4``
   * - R5
     - The engine's gate could close with a release unanswered, so no lane
       gate closed and idle power stayed near full load.
     - high
     - The engine's gate stays open while a release differs from its
       acknowledgement or any handshake is not at rest. In engine reset a
       release is taken as granted.
     - top ``test=r5``, ``test=quiet`` and the idle-power figure
   * - R6
     - A window read while ``rst_adp_n`` was held drove ``hreadyout`` low for
       ever, and after ``hresetn`` alone a read could take a stale answer.
     - high
     - ERROR on engine reset or after 64 ``hclk`` cycles, and a sequence bit
       on every request.
     - top ``test=r6``
   * - R7
     - ``rst_adp_n`` cleared the store, so within one round every converged
       lane was pulled towards zero.
     - high
     - The store and its valid bits are cleared only by ``hresetn`` and
       CTRL.CLEAR.
     - top ``test=r7``
   * - R8
     - An abandoned request left the shared bundle unprotected, so a link
       that caught the short request captured the next lane's bundle.
     - medium
     - After any unacknowledged drop the engine holds the bundle and raises
       no request for an 8-cycle guard time.
     - top ``test=r8``
   * - R9
     - Disabled taps kept their old values in the gradient, 5 to 7 dB worse
       on a single tone.
     - medium
     - A disabled tap is zero in the store, the gradient and the lane, and
       the enables are latched per pair.
     - top ``test=r9``
   * - R10
     - Enable registers on the raw trunk tap arrived about 330 ps early,
       against a 100 ps skew limit.
     - medium
     - Each enable register sits beside its gate on an ungated branch that is
       balanced with the domain.
     - clock report on the routed top (not built yet)
   * - R11
     - The coefficient and correlation stores alone filled the band east of
       the lane row.
     - medium
     - A 40 um band, and the engine's region under lanes b2 and b3 plus the
       east column.
     - first placed top, utilisation per region
   * - S1
     - A reset that asserts asynchronously but is used as a synchronous
       reset can miss setup at some registers. With the engine writing pair 3,
       tap 12, some address bits clear while the write enable stays, and the
       store takes pair 3's word into pair 1.
     - high
     - Every reset asserts and releases through plain flops on the running
       clock and is timed as an ordinary synchronous signal.
     - reset timing in ``signoff`` (slack), top ``test=r7`` and
       ``test=reset_min``
   * - S2
     - A lane reset shorter than the engine's time-out, in the middle of an
       update, left taps 1 to 12 at zero and 13 to 24 trained, and COMMIT
       activated that set.
     - high
     - A lane flag, set by the WRITE of tap one (always sent first) and
       cleared by reset and COMMIT. COMMIT with the flag clear copies nothing.
     - lane ``test=commands``, top ``test=reset_min``
   * - S3
     - A port's gates could close while a link's synchroniser held a request
       that the link had not captured, and the link ran a wrong command on
       wake.
     - high
     - A port's gates close only once all four links have seen their request
       low for the synchroniser's depth, finished any command and lowered
       their acknowledge.
     - top ``test=r5``
   * - S4
     - A store clear was lost while the engine was gated, and undone by an
       update that was running.
     - high
     - A pending clear is latched on ungated ``clk_adp``, opens the engine's
       gate, and cancels any update or transfer in progress.
     - top ``test=clear``
   * - S5
     - After an LPI quiet period a lane resumes with the noise history and
       partial sums from before its clock stopped. On a pair with a strong
       tone the stale history can start a run of wrong decisions that feeds
       itself through the predictor until a lane reset (seen on pair 5 in 12
       of 31 wakes in the top bench).
     - high
     - A lane input ``flush`` makes the noise enter the history as zero. The
       LPI control raises it when the gates open and holds it for 32 cycles,
       so a wrong decision made from the stale history is not fed back. The
       coefficients stay.
     - top ``test=r5`` (every pair's decisions after each wake, and every
       lane exact through four wakes per port, one cut short in its flush),
       lane ``test=workload`` (four wakes of a strong-tone set),
       ``test=commands`` and ``test=snapshot``
   * - S6
     - On a pair whose tone grew after the predictor converged, beyond half a
       level spacing (an fs/4 tone of 40 LSB with ``c2 = -1024``), the zero
       history after the flush decides every even symbol wrong, and the error
       sustains itself. Without the flush the lane recovers only when the quiet
       period is a multiple of the tone's period.
     - medium
     - None in the RTL. The flush restarts the lane as a lane reset with the
       coefficients kept would, and such a tone can't be acquired from a zero
       history either. The limit is stated in the interface's LPI section. A
       wake that re-acquires from known symbols would need its own review.
     - model ``test_wake_tone_limit``; listed in signoff/pending
   * - S7
     - Tap one is not flushed, so the first symbol after a wake is predicted
       from the last noise before the stop. With ``c1`` of 0.5 or more a
       single wrong decision can sustain itself through tap one.
     - low
     - None. That holds for any wrong decision, not only after a wake, and tap
       one uses stale noise for symbol 0 only. Zeroing it would add a gate to
       the tap-one loop.
     - reasoning only
   * - S8
     - The interface gives the restart as within 4 cycles of a non-QUIET state
       and no pin marks the first symbol after a wake, so a verifier can't
       place symbol 0 from the ports alone.
     - low
     - Open in release 1.0, where the top testbench finds the restart from the
       lane outputs, which can't tell a repeated output from a stopped clock.
       Closed in release 1.1 by the wake markers (review of release 1.1
       below).
     - release 1.1: ``npd_top_tb`` ``test=wake`` and the marker watcher in
       every run

The S5 review also worked these cases, which held: a quiet period shorter than
the flush or a second QUIET inside it (the next wake reloads the whole count),
a one-cycle quiet period, the edge alignment of the flush with the first lane
edge, a wake with a command in flight (the gates close only with the links
idle), a COMMIT during the flush, a port reset or ``rst_adp_n`` during the
flush, a snapshot during the flush (it takes true noise), TAPS from 16 to 28
against the count of 32, the flush gate off the tap-one loop, hold on the flush
wire, and scan shift with ``test_mode``. Its point that the flush wire's budget
is not derived is left to the top's timing runs, and its point that the LPI
control's flops are not scanned does not hold, since the top's scan stage stops
on any flop outside a chain.

Review of the clustered floorplan
---------------------------------

The SRAMs moved from each lane's slot into one cluster by the engine, so
the floorplan and the clock plan were reviewed again in the same way, by
working cases from the requirements and the changed plan only. F1 and F2
were raised with the change, C1 to C10 came from the review, and the
cluster's density and IR drop were left to runs. Run top-cluster-1 holds
the placement and global-route attempts, and top-signoff-6 the whole run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The engine reads SRAM 0 about 340 um from the ``clk_adp`` pin. With
       the first cut's routed stage delays (274 to 295 ps from the root mux
       to the leaf) and eight 25 fF read clocks at the far end, the new path
       came to 434 to 455 ps against 350.
     - high
     - Run top-clock-adp-1 traced where the time went. The trunk is placed
       by script as three SLVT stops about 100 um apart, the root mux, gate
       and trunk are SLVT, and the tree builder drives only what lies below
       the taps.
     - clock report at the tree stage and at global route (top-cluster-1),
       then ``clock-report`` of top-signoff-6
   * - F2
     - 2,701 um2 on the whole 70.74 um lane reads as 54%, not 58%.
     - low
     - Utilisation is counted on the lane's core (68.58 um square, 4,703 um2,
       57.4% placed). The plan's Floorplan gives the core beside the outline.
     - ``lane-utilisation``
   * - C1
     - The engine's region was planned at 59% minimum density, the density
       at which the first cut failed to route, while it also carried the
       read data and the b1 to b3 write wires.
     - high
     - The cluster starts 40 um further west, so the region grows from
       10,622 to 11,151 um2 (53% at global placement), and the read bus
       leaves it for the columns of the cluster (C4).
     - global placement and global route of top-cluster-1
   * - C2
     - ``clk_adp`` skew came to 81 ps at SS with 5% OCV, because the taps
       near the gate and the ungated branch arrive early and no balancing was
       planned.
     - medium
     - Every tap, the ungated branches and the SRAM read clocks are delayed
       to the mean of the gated registers at the tree stage and again on
       global-route parasitics, with SLVT delay buffers.
     - ``clock-report`` of top-signoff-6
   * - C3
     - The ``clk_a`` and ``clk_b`` budget gave the gate 30 ps, but the
       one-drive ICG with the write branch as a third load takes about
       83 ps at SS, and the buffer behind it was not counted.
     - medium
     - The write branch and the lane's drive buffer are the gate's only two
       loads, and the budget counts the gate and its buffer. Insertion is
       measured against 600 ps.
     - ``clock-report`` of top-signoff-6
   * - C4
     - Over the SRAMs only M6 runs east and west, and a cut over SRAM b3
       needed 625 to 698 tracks of 813, with the read bus in the engine's
       region taking all 512 read data wires across the cluster.
     - medium
     - Pairs of SRAMs face columns that hold their read bus stages, so only
       the 64-bit chain crosses an SRAM. The first layout's 549 overflowing
       gcells at the cluster's east end were the failing case.
     - congestion at global route (top-cluster-1), routing of top-signoff-6
   * - C5
     - The SLVT write branches and the lane's own tree scale differently, so
       the write clock balanced at SS is 16 to 38 ps late at FF, and the short
       write paths (a3, b0, b1) fail hold by 13 to 19 ps before repair.
     - medium
     - Hold is repaired at FF with the SRAM's 50 ps hold need, and the write
       branches are balanced on global-route parasitics.
     - hold at FF in top-signoff-6 (``timing``, ``flat-timing``)
   * - C6
     - The plan gave no IR budget for eight SRAMs together and described no
       grid over them that reaches their M4 supply bars.
     - medium
     - Each SRAM has its own M5 straps at 2.16 um tied to its bars and to the
       core grid's M6. The plan states the current and the share. Run
       top-signoff-6 read 2.56% and 2.63% against the 2% share, so M8 and M9
       now stand at 10.8 and 21.6 um for each rail (45ad7ea, estimate of
       1.26% and 1.36% in run top-ir-1).
     - ``ir`` of top-signoff-6 (miss), top-ir-1 (estimate), ``ir`` of
       top-signoff-7
   * - C7
     - The first ``clk_adp`` stop, the ``clk_b`` west branch point and b0's tap
       fell on SRAMs or in their halos.
     - low
     - Legalisation moves them into the rows above the cluster or the
       columns. The spread of a port's four lane clock pins is measured.
     - ``clock-report`` of top-signoff-6
   * - C8
     - A tie cell for each of the 512 write mask pins would crowd the SRAM
       pin gaps.
     - low
     - Each SRAM's 64 mask pins share one tie cell.
     - ``routing`` of top-signoff-6
   * - C9
     - In shift, a ``clk_adp`` chain step from an early ungated flop to a
       gated engine flop failed hold by about 170 ps with C2 left in.
     - low
     - The ungated branches are balanced (C2), the scan legs again on
       global-route parasitics, and shift hold has a stage of its own.
     - shift hold in top-signoff-6
   * - C10
     - The LPI control had no place, the SLVT row still named only the loop,
       the gate was described as two-drive while the wrapper is ICGx1, and
       the read clocks' tap was in effect a macro tree.
     - low
     - The LPI control has a region at the strip's centre. The tree stage
       swaps the engine's gate to the two-drive SLVT ICG. The plan's SLVT
       row counts the clock cells. The read clocks hang on the first stop's
       net like the registers, balanced to them.
     - ``slvt-share`` and ``clock-report`` of top-signoff-6

Review of release 1.1: the wake marker
--------------------------------------

Release 1.1 adds ``dec_a_wake`` and ``dec_b_wake`` as a functional ECO on
release 1.0's routed top. The plan's change was read against the rest of
the plan first (W1 to W4, fixed before the RTL patch). The changed
specification was then worked case by case, edge by edge, from the
requirements, the plan and the interface page alone (W5 to W12). The
interface and the plan were changed before the bench patch was written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With the marker register as the last stage of a line that moves only
       on lane edges, a wake whose gates close on its third lane edge (the
       engine in reset, so the release counts as granted at once) holds the
       marker high through the whole quiet period.
     - medium
     - The marker register loads at every ungated edge, high only when a
       lane edge moves the token out of the line.
     - ``npd_top_tb`` ``test=wake`` (engine in reset, a wake of exactly three
       lane edges, then QUIET)
   * - W2
     - A wake cut short after two lane edges leaves a token in the line, which
       fires at the next wake's first lane edge, two symbols early.
     - medium
     - The first lane edge of a wake loads the token over the whole line.
     - ``npd_top_tb`` ``test=wake`` (wakes of one and of two lane edges, each
       followed by a second wake)
   * - W3
     - The router moves neighbouring nets and clock trunks, and a 10 um
       detour on the ``clk_adp`` branch to the SRAM read clocks costs about
       24 ps against 11 ps of insertion margin.
     - medium
     - The changed nets are routed in a scratch session in which every other
       net is a set of fixed shapes, and the clock report's limits are
       targets of the ECO. A released net whose wires cross a new cell is
       routed again with the changed nets, and a clock net there stops the
       stage.
     - ``frozen`` and ``clock-report`` on the ECO's database
   * - W4
     - New flops left off the chains break the rule that every flop but the
       reset synchronisers' is scanned.
     - low
     - The marker registers are scan flops stitched into the chain of the
       ``gate_open`` register of their port.
     - ``scan-shift`` and the floorplan and scan target check on the ECO's
       netlist
   * - W5
     - When the enables load 0 on the same edge that registers the end of
       QUIET, the count from the first non-QUIET edge puts the marker a cycle
       late, and the QUIET row gives no marker at all.
     - medium
     - The interface counts from E0, the edge at which the enables load 1
       after holding 0, and the QUIET row reads "before the gate enables
       load 0".
     - the marker watcher of ``npd_top_tb``, in every run, and ``test=wake``
   * - W6
     - When ``rst_adp_n`` is released while a port's gates are closed on a
       grant from the reset, the grant was taken to lapse for at least five
       ``clk_a`` cycles before the engine's acknowledge returns, so that the
       gates reopen and a marker follows with ``lpi_a_state`` still QUIET.
     - medium
     - The bench case written for it showed that the design does not reopen
       there: the engine acknowledges on its first edge out of reset, and the
       port holds the reset's grant for three cycles after it sees the engine
       out of reset, which outlasts the crossing. On assertion the
       acknowledge can fall first, and the gates can reopen for a few edges.
       The interface states both outcomes, and the ECO leaves release 1.0's
       grant logic as it is.
     - ``npd_top_tb`` ``test=r5`` (both ports released, ``rst_adp_n``
       asserted and released)
   * - W7
     - The Scan section built each port's chains from the lanes and links
       only, so the marker registers were on no named chain.
     - medium
     - The Scan section says that the chains are stitched by location, so
       the LPI control's registers are on their port's chains, and where the
       marker registers join.
     - ``scan-shift`` on the ECO's netlist
   * - W8
     - Read literally, the rule that the ``dec_*`` pins hold their values
       while the clocks are stopped would hold the marker high through a quiet
       period.
     - low
     - The rule now names the decision and soft pins, and the Wake marker
       section says that the marker is on the ungated clock.
     - ``npd_top_tb`` ``test=wake``
   * - W9
     - "Shifted up by one at every other lane edge" can be read as every
       second edge, which gives a two-cycle marker.
     - low
     - The plan gives the next value of the line as ``{wake_line_a[0], 0}``
       at each later lane edge.
     - ``npd_top_tb`` ``test=wake``
   * - W10
     - The Wake marker table said "as above" under a row whose outcome is 0,
       repeated the 16-cycle figure and claimed that only the latest wake is
       marked, which is false after a three-edge wake and a one-cycle gap.
     - low
     - Each outcome is given once in the table, and a wake cut short says
       where its symbol 0 appears.
     - ``npd_top_tb`` ``test=wake`` (three lane edges and a one-cycle gap)
   * - W11
     - "560 ps after the mean clock arrival" reads as a clock-to-output limit.
     - low
     - The interface gives it as an output delay, as for the other decoder
       outputs.
     - ``slack`` of the ECO's sign-off
   * - W12
     - From a random power-up state the marker can be high for three cycles
       before any reset.
     - low
     - The marker is defined from the fourth edge of a port reset.
     - ``four-state`` on the ECO's netlist

The review also worked these cases, which held: a normal wake, wakes cut
short after one and two lane edges, a wake of three lane edges closed right
after it, back-to-back wakes, a one-cycle closure after two lane edges, a
QUIET that never closes the gates, the engine domain in reset, a port reset at
every point of the marker's delay and across a wake, scan shift and
``test_mode``, both ports together, the marker's cone inside the LPI region,
the pins and the channel between lanes a3 and b0, and the output budget (650
ps left of the cycle against about 200 to 350 ps of path). It did not check
the ECO's method, which the documents it read did not describe, the marker's
clock arrival against the 30 ps spread of the lane clock pins, or hold at the
decoder, for which no minimum output delay is given.

Review of release 1.2: power recovery
-------------------------------------

The plan's power section was read against the requirements and the rest of
the plan before the RTL was written (P1 to P3). The section as written was
then reviewed again from the requirements and the plan alone, case by case
(P4 to P9). Each fix is in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - One gate for the whole shadow set without its per-word hold
       multiplexers loads ``cmd_coef`` into all 28 words on every WRITE, so
       after a round every tap holds c28. One gate for the whole active set
       switches c1's sample half and the tap-one table on one edge, and the
       symbol that straddles it is off by up to 15 times the change in c1.
     - high
     - The shadow set keeps its hold multiplexers under one gate, and the
       active set has one gate for each of COMMIT's switch groups.
     - the proof of ``npd_coef_shadow`` against release 1.1's unit
       (``make proofs-lane``); the locked lane and top benches
   * - P2
     - The registers reset synchronously, so a bank whose gate opens only on
       its loads keeps its old or unknown contents through a lane reset, and
       the lane runs with them until the next COMMIT.
     - high
     - Every new gate is open while its domain's reset is asserted.
     - the unit proofs, which run through resets, and their bad copies with
       a gate shut during reset; the locked reset cases; the four-state check
   * - P3
     - Sign-off's 125.4 mW and the idle check's 70.5 mW of standard cells
       and 26.9 mW of SRAM come from different methods, so neither the
       targets nor the idle allowance was defined.
     - medium
     - The targets are on sign-off's figure, and the idle ratio stays the
       idle check's quiet over its own full load.
     - run records power-baseline-1 and the release 1.2 runs, each figure
       named by its method and run
   * - P4
     - The still store's turn counter has no reset. In a four-state
       simulation it stays unknown, every head reads unknown, and once a
       pair's valid bit is set its coefficients and then the lane's
       decisions are unknown, about 14,500 ``clk_adp`` cycles after reset.
     - high
     - None to the RTL. A restart of the turn on a clear or a reset would
       move the heads against release 1.1's store, whose rows kept turning
       through both. The plan and the integration notes state that a
       four-state simulation must deposit a value on the turn counter. Sign-off's
       gate-level runs start from random and all-one states, and the project's
       four-state check ends long before a round.
     - the store's proof against release 1.1's from any corresponding
       state; a listed weakness of release 1.2
   * - P5
     - The still store needs a load multiplexer on each of its 3,584 words
       and a 28-to-1 head multiplexer on each of its 128 bits, about 6,000
       cells and 0.5 to 0.6k um2 in the engine region, which the plan did
       not count.
     - medium
     - The cells and the engine region's density are taken from the top's
       synthesis and placement: the store grew from 7,641 to 16,240 cells
       and the top's own logic from 33,234 to 42,072 cells (6,660 to
       7,691 um2), and the engine region was 50% full after the placement
       stage's repair (run top-r12-signoff-1). One gate per word instead of the
       load multiplexers would save about 8,600 cells (a scratch synthesis)
       at 224 gates on ``clk_adp``.
     - the top's synthesis and placement runs of release 1.2
   * - P6
     - Folding the wake marker into the RTL leaves release 1.1's ECO stages
       applying their patch a second time, with a ``[frozen]`` table against
       a database that no target builds.
     - medium
     - The patch is part of ``rtl/`` and ``tb/``, the ECO's stages and
       configuration leave main, and each release is rebuilt from its own
       commit.
     - CI on main; run record release-rebuild-1
   * - P7
     - A turn counter on the ungated ``clk_adp`` would advance while the
       engine's gate is closed and the phase stands still, so the next
       round's heads would be those of other taps.
     - medium
     - The turn counter runs on the engine's gated clock beside the phase
       counter.
     - the top bench's workload and quiet runs (rounds after the engine's
       gate has closed)
   * - P8
     - The snapshot word gate would lose the last byte of word 127 if its
       enable ended with the last sample presented rather than with the
       last load.
     - low
     - The enable is the writer's capture register, which is high through
       the cycle of the last load.
     - the proof of ``npd_snapshot_writer`` against release 1.1's unit
   * - P9
     - The plan gave pass ends and read time for 24 taps (12 passes, a
       tenth of the time), against 14 passes and 1,792 of 14,464 cycles at
       ``TAPS`` = 28.
     - low
     - Figures corrected.
     - the plan
   * - P10
     - Found by the first whole run, not by either review: the lane's local
       gates make its flops take the clock about 55 ps later after its pin
       (188 to 213 ps at SS), while the top's tree still balanced its own
       ``clk_a`` and ``clk_b`` registers to the link registers beside the
       lane pins. The routed top's symbol-clock skew, which counts the
       lanes' flops, was 149.5 and 153.8 ps against 100.
     - high
     - The lane writes its flops' arrival range after its clock pin from
       its routed database, and the top's tree and balance stages delay
       every symbol-clock branch to the lane pins' mean arrival plus the
       middle of that range.
     - the clock report on the final top of run top-r12-signoff-2 (27.7
       and 36.8 ps)

The second review could not decide from the plan alone the SRAM gates'
delay against ``clk_adp``'s 11 ps of insertion margin and 9 ps of skew
margin, the lane gates' effect on ``clk_a`` and ``clk_b`` insertion, and hold
at FF between the read bus's last stage and the read gates. These are
measured by the tree stage and the clock report of release 1.2's runs. On
the final top of run top-r12-signoff-2: ``clk_adp`` insertion 347.9 ps and
skew 61.1 ps at SS (estimates, with the SRAM read pins the latest sinks),
``clk_a`` and ``clk_b`` insertion 448.3 and 477.7 ps, and func hold at FF
+12.3 ps at the top (+11.2 ps flat).

It also worked these cases, which held: the power tables and the goal's
arithmetic (76, 57.6, 37.0 and 18.4 mW), the flop counts behind each gate,
COMMIT's switch symbols against the three commit gates' enables, each
domain's reset alone, mid-update and at its minimum length, clears, the
still store's write and read timing, the table build, a snapshot restart,
shift mode through ``test_mode`` and ``scan_en``, enable setup at SS on the
lane's command pins (about 620 ps) and on the SRAM write gate (about 650 ps),
the 30 ps window of a port's lane clock pins, idle power, the lane's area and
static IR drop.

Review of release 1.3: spare cells, the store turn and clock margin
-------------------------------------------------------------------

The specification's own review of release 1.3 found T1 to T5 before the
plan's section was written, and the section carries each fix. The section
as written was then reviewed from the requirements and the plan alone,
case by case (T6 to T18), and the plan was changed where the table says.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A trunk of fewer, stronger stages has longer spans, so the slew at
       the trunk buffers' inputs rises, and no target saw those pins: the
       55 ps target and sign-off's 60 ps bar stand on clock pins only.
     - medium
     - The clock report gives each tree's worst slew over every pin at SS
       and TT in both modes, with release 1.2's figures as limits, and the
       clock pins stay at most 55 ps at TT.
     - the clock report on release 1.3's final top, and its bad input with
       a 1 ps tree limit (``clock-report-fails``)
   * - T2
     - Every first update of a round reads its row as zeros through the
       clear valid bit, so a four-state check that stops at the first
       COMMITs passes release 1.2 with no deposit and cannot show P4 fixed.
     - medium
     - The top's four-state check runs past the second COMMIT of every
       pair and fails if a store head is unknown while a valid row is read.
     - ``four-state-top`` and its bad input on release 1.2's store
   * - T3
     - Spare flops behind a regional gate cannot rebuild the marker in the
       LPI control, whose registers are ungated, and unscannable spares
       would leave a used spare outside the chains. The scan rule "spares
       are the only flops outside the chains" was already false, since the
       reset synchronisers' flops stay out.
     - medium
     - Spare flops are scan flops with D, SI and SE tied, on every clock
       that the region's registers use, at the same point of the tree. The
       scan check lets the reset synchronisers' flops and the unused spares,
       and nothing else, stay outside the chains.
     - the floorplan and scan check, per region and clock, and its bad
       input with one group removed
   * - T4
     - The ``clk_adp`` trunk to the SRAM cluster is a horizontal wire of
       about 330 um, and M7 is vertical in the kit, so a wide M7 trunk would
       run against the layer's direction for its whole length.
     - medium
     - The trunk runs on M6 under a wider rule, with M7 for short hops at
       the buffers only.
     - the tree stage's and the clock report's ``clk_adp`` insertion on
       release 1.3's runs
   * - T5
     - CI runs the floorplan check on the database of global placement, and
       the plan placed the spares after it, so the check would count none.
     - medium
     - The spare groups are placed as the last step of the global
       placement stage.
     - CI's floorplan and scan check with its bad input
   * - T6
     - The section took the ``clk_adp`` margin on the trunk without naming
       the sinks that set release 1.2's 347.9 ps or the stage delays on
       their path, and no stage figure added up to 335 ps. If the latest
       sinks hang behind the last stop, or the balancing pads the saving
       back, a faster trunk moves nothing.
     - high
     - Release 1.2's final top was traced: the latest sink is a read bus
       register behind the westmost stop, and the trunk from the drive
       buffer to the column tap takes 211.9 of the 347.9 ps. The plan
       gives the budget per stage and the balancing target, which falls
       with the trunk.
     - run top-clock-adp-2 (``make clock-stages`` on release 1.2's final
       top); the tree stage and the clock report on release 1.3's top
   * - T7
     - The trunk is about 329 um from the drive buffer to the cluster, not
       215, and release 1.2 already double-spaces it, so the wider rule does
       not lower coupling. Two hops of 165 um raise the wire's own RC by
       about a fifth, against the section's own slew limit.
     - medium
     - Length and figures corrected. The trunk is one wire at 0.16 um on
       M6 with a repeater every 200 um or less, chosen over one span whose
       far-end slew (106 ps at SS) would exceed release 1.2's tree figure.
       The stops and their taps stay.
     - run top-clock-adp-2; the clock report's tree slew on release 1.3's
       final top
   * - T8
     - A faster hop to the cluster moves the read bus registers' launch
       earlier against the engine registers on the stops east of it, and
       the saving at FF differs from SS, so hold on those paths falls.
     - low
     - The plan names the paths. Sign-off's hold at SS and FF and the flat
       timing check judge them.
     - sign-off's ``slack`` and ``flat-timing`` on release 1.3's final top
   * - T9
     - The 55 ps clock-pin target had no change behind it and named no
       pin, and the trunk change touches trunk buffers only.
     - medium
     - Release 1.2's worst clock pins at TT are the links' ungated
       registers, driven over up to 48 um of M2 by a BUFx2 beside the tap.
       A BUFx4 at their centroid drives them now. The limits from release
       1.2's final top are written into the plan, and SRAM pin figures are
       marked as estimates.
     - the clock report on release 1.3's final top
   * - T10
     - The section said a pair whose valid bit is clear reads its whole
       row as zeros through its first update, which contradicts the
       Arithmetic, where each tap's gradient uses the updated values of the
       taps below it (a worked case with constant noise gives 508 against
       255 for tap two).
     - medium
     - The text was wrong, not the RTL: while the bit is clear, the update
       reads a word as zero only until the running update has written it.
       The plan now says so.
     - the locked top bench's comparison with the model; the engine's
       valid-bit proof (``make proofs-top``)
   * - T11
     - The restart was not tied to the valid bits' clear on one edge, so a
       window read waiting for its tap across the restart, or an engine
       reset between restart and clear, could read a moved word.
     - medium
     - The clear's one-cycle start pulse restarts both counters and clears
       the valid bits on one edge, the window takes its word and the valid
       bit on one edge, and ``rst_adp_n`` restarts neither counter.
     - the engine's valid-bit proof, which covers the window, with its
       bad copies (a window that reads a row that is not valid, release
       1.2's turn); the store's proof against release 1.2's store
   * - T12
     - The four-state check's length of about 30,500 cycles sat on its own
       margin once the first snapshot and the configuration at the start
       are counted.
     - low
     - The check runs until the second COMMIT is acknowledged on all eight
       links, with a bound that fails if it is not reached.
     - ``four-state-top`` and its bad input
   * - T13
     - A grid over the engine region's bounding box puts six of nine
       groups on the lanes and none in the east column, so cells end up
       about 48 um from a group.
     - medium
     - Each region's grid is taken over its boxes one rectangle at a
       time, and the check measures the farthest cell from a group.
     - the floorplan and scan check (engine: farthest cell 25.3 um on the
       placed top, limit 30)
   * - T14
     - Engine groups that take the ungated ``clk_adp`` in turn would put a
       spare flop on it at every grid point, each needing a branch of its
       own, delayed to the gated registers, on the tree whose margin the
       release recovers.
     - low
     - The engine's four ungated spare flops are in the group nearest the
       ungated registers, and the rest take the gated clock.
     - the floorplan and scan check's flops per clock
   * - T15
     - "In turn" restarted per group would give the LPI control six flops
       on ``clk_a`` and three on ``clk_b`` and ``clk_adp``, too few to
       rebuild port B's marker.
     - low
     - The LPI control's three groups give four flops on each clock, and
       the check counts them against that. The first whole run then showed
       the ``clk_adp`` ones misplaced (T20), so the plan now gives the LPI
       region six each on ``clk_a`` and ``clk_b``.
     - the floorplan and scan check's flops per clock
   * - T16
     - A link's group had flops on the gated lane clock only, so its
       ungated registers had no spare on their clock, and the read bus
       stages in the cluster's columns had no group within 44 um.
     - low
     - A link's spare flops are half on its gated lane clock and half on
       the port's ungated clock, and the tree stage hangs the ungated ones
       on the link's own ungated buffer. The read bus gets no group, and
       the plan states the reach that a fix there accepts.
     - the floorplan and scan check's flops per clock; the clock report
   * - T17
     - LVT spares were not explained against a plan that named RVT and
       SLVT only, and they raise leakage.
     - low
     - The plan gives the reason (LVT is the Vt that synthesis maps every
       flop, clock buffer and tie to) and the spares' power.
     - the floorplan and scan check's Vt; sign-off's power on release
       1.3's levels
   * - T18
     - Cell counts and the 347.9 and 57.8 ps figures named no run.
     - low
     - Each figure now names its run.
     - the plan

   * - T19
     - Found by the first whole run, not by either review: the tree stage
       and global route estimated the wide M6 trunk at 2.4 ohm/um, but the
       extraction, the flow's and sign-off's, reads it at M6's minimum-width
       resistance (13.8 ohm/um with vias), because the kit's rules know one
       width. The balance stage aimed at arrivals about 27 ps too early on
       the cluster's branch, so the final ``clk_adp`` skew was 83.9 ps
       against 80, and a 210 um span took 107.8 ps of slew at TT against
       release 1.2's 87.7.
     - high
     - The wide wire also breaks the technology LEF's spacing table
       (0.072 um beside an M6 wire wider than 0.033 um, against the rule's
       0.064). Fixed in the flow at 565c719 and a61253d: the trunk is back at M6's
       minimum width with double spacing, in three spans of about 107 um;
       the tree stage estimates its nets at the extraction's 13.8 ohm/um and
       0.120 fF/um; the root mux drives only the gate and one buffer for
       the ungated branches, and the gate is an ICGx4; every ``clk_adp``
       branch is delayed to at least the latest undelayed branch less
       20 ps at the tree and balance stages, and to at most one delay
       buffer under that branch less 15 ps in the ECO's first session on
       the routed top's extraction.
     - run top-r13-1 (the clock report on its final top); on a copy of its
       routed top the ECO's balance took the spread from 83.9 to 37.0 ps
       at 331.2 ps, and a development top with the new trunk read 320.2 ps
       with a spread of 36.8 ps on its routed extraction before its ECO
       (run top-r13-fixes-1); the next whole run (the clock report and
       sign-off's skew)
   * - T20
     - Found by the first whole run: the LPI control's four spare flops on
       ``clk_adp`` stand in the LPI region's box, but its own ``clk_adp``
       registers stand in the engine region beside the gate, so the spares
       took a tap of their own at the far end of the ungated trunk and
       76.7 ps of clock slew at TT against 55.
     - medium
     - The LPI region's spare flops go on ``clk_a`` and ``clk_b`` only, six
       each; the engine's four ungated spares beside the gate serve the LPI
       control's ``clk_adp`` registers. Run top-r13-1's global placement
       stage and check still gave the LPI region four on each of its three
       clocks; both follow the plan from 565c719 (six on each of ``clk_a``
       and ``clk_b``, and the check's target), and the check passed on a
       placed top of that stage in a scratch build.
     - run top-r13-1's clock report; the floorplan and scan check's flops
       per clock on the next whole run's final top
   * - T21
     - Found by tracing run top-r13-1's shift hold miss at FF
       (``lpi_b_state[1]`` to ``u_lpi/state_b[1]``, -9.0 ps in sign-off,
       +13.8 ps in the flow): the flow read the shift SDC before holding
       the gates' SE pins at 0, so when the SDC's port budgets chose the
       register nearest the mean clock arrival, every register behind a
       gate was unclocked for the timer and left out of the mean. The
       flow's inputs then counted from a register 37.7 ps later at FF than
       sign-off's (``spare_lpi_2_flop0`` against
       ``u_engine/u_update/rho[27]``), and its shift hold repair missed
       these paths. The flat timing check's -19.4 ps (``scan_in[16]``) is
       the same cause.
     - high
     - The top's stages hold the SE pins and estimate the parasitics before
       they read the shift SDC, and the ECO's shift sessions read the
       extraction first. A scratch session in that order on run
       top-r13-1's final top chose sign-off's register and read -8.97 ps
       on the path, against sign-off's -8.965.
     - sign-off's shift hold and the flat timing check on the next whole
       run's final top
   * - T22
     - Run top-r13-1's ECO left eight store pins up to 6.4 ps over the
       320 ps slew limit after its own routing, on nets of several loads
       that its second repair round, which splits two-pin nets, does not
       take.
     - medium
     - The ECO's first session repairs slew with a margin of 15 ps in place
       of 5. That alone did not hold on a copy of run top-r13-1's routed
       top: the session resized a driver on its placement estimate, and
       routed again its net read up to 414 ps (run top-r13-fixes-1). So
       the power recovery stage first swaps the driver of every net within
       5 ps of the limit to a faster Vt of its footprint (a61253d); on the
       first copy that took 5 pins over to 0, on the second (up to 414 ps)
       only to 5. A last round that resized such a driver after the ECO's
       router and routed again was tried and dropped: on that copy its
       router took a tie net of 64 SRAM pins a longer way, and 64 pins were
       over after it. The ECO's first session had chosen a weaker Vt
       (BUFx2 in LVT to BUFx3 in RVT) on the placement estimate, so its
       slew repair now takes no RVT cell (3b56bdd); on the same copy the
       ECO then left 3 pins up to 322.2 ps and the Vt swaps 0. In run
       top-r13-2 the ECO left 3 pins over on its own extraction, the Vt
       swaps took them to 0 and sign-off's electrical item passed on the
       final top.
     - sign-off's electrical item on the next whole run's final top
   * - T23
     - Found by release 1.3's first release run (78721e1): the ECO's
       ``clk_adp`` balance took eight delay buffers off and read the routed
       extraction again, whose entries for those buffers and their output
       nets no longer match the database; read_spef warned of each (162
       lines), and the stage's check for objects that are not found
       stopped the ECO, so the run ended without a final top. On the copy
       where the balance was tried it only added buffers.
     - high
     - The first session lists the buffers it takes off and their output
       nets in ``reports/5_4_eco_gone.txt``; the sessions that read the
       routed extraction again count read_spef's warnings for those names
       and leave them out of the log, and print every other line, so the
       check still sees any other miss (b918b53). On the routed lane with
       one buffer taken off: 334 warnings counted and none printed with
       the names given, all 334 printed without them.
     - run top-r13-2 (the same build resumed at b918b53: the ECO's first
       session counted 162, its second 162, and the ECO ran through);
       the release run of 1.3

The review also worked these cases, which held: the group mix of 18 cells,
the marker rebuilt from three groups (six inverters, one buffer, two NAND2,
three NOR2, two AND2, three OR2 and two AO22), the lane's 12 groups at
22.9 by 17.1 um and 14.3 um from the farthest cell, 1% of the top's cells,
the lane's area with the spares (about 0.6 points of utilisation), the
335 ps target, a slot and a round at ``TAPS`` = 28, the layers' directions,
an engine reset alone, ``hresetn``'s length against the clear's path, the
four-state check failing on release 1.2's store without the deposit, the
store's proof against release 1.2's through a clear, the spares' power at
full load and in quiet, spare flops with tied inputs, and the scan rule.
