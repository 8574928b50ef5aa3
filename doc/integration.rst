NPD integration notes
=====================

These notes are for the chip team that places ``npd_top``. The block is a
hardened strip of 678.78 x 113.13 um that sits between the FFE block to the
south and the LDPC decoder to the north. Eight hardened lanes stand in one row
along its north side, port A (``u_lane_a0`` to ``u_lane_a3``) to the west and
port B (``u_lane_b0`` to ``u_lane_b3``) to the east. Below them a band holds the
eight snapshot SRAMs, the lane links, the clock trunks and the adaptation
engine, and the east end holds the AHB-Lite slave and the register file. The
block specification (NPD block specification, Floorplan) derives these sizes.

Changes in release 1.3
----------------------

Release 1.3 adds spare cells for metal-only ECOs, gives the coefficient
store's turn counter a known start and takes margin on the ``clk_adp``
insertion delay (NPD block specification, Release 1.3: spare cells, a
known store turn and clock margin). The function, the pins, the outline,
the lane slots, the SRAM cluster and the supply grid are release 1.2's.
Both levels are implemented again, so every view is new.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
   * - spare cells
     - groups of 18 cells (two INVx1, two BUFx2, NAND2x1, NOR2x1, AND2x2,
       OR2x2, AOI22x1, OAI22x1, XOR2x2, AO22x1 as a 2:1 multiplexer, four
       SDFHx1 and a TIEHIx1 and TIELOx1 of the group's own, all LVT): 12 in
       each lane and 30 at the top (15 in the link regions, three each in
       the LPI and host regions, nine in the engine). They are named
       ``spare_<region>_<group>_<kind>``, and the page Spare cells, written
       from the final databases by ``make spare-table``, gives every group's
       region, position and cells
   * - spare flops
     - each hangs on the clock that its region's registers use, at the same
       point of the tree, as a balanced sink: the lane's ``clk``, a link's
       gated lane clock and its port's ungated clock, the LPI control's
       ungated ``clk_a`` and ``clk_b``, the engine's gated
       ``clk_adp`` and, beside the gate, its ungated ``clk_adp``, and
       ``hclk``. They are on no scan chain, their D, SI and SE are tied low
       and their QN is open
   * - a metal-only ECO
     - cuts a spare's tie wires and routes its inputs and outputs on the
       final database, so that only wires and vias change and every cell
       and fill cell stays where it is. Its own sign-off configuration keeps
       ``base_layers`` in ``[frozen]``. Every spare but the flops is
       ``dont_touch``. A spare flop that is used joins the chain that runs
       nearest it, which is a wire change too
   * - four-state simulation
     - the coefficient store's turn counter restarts with the phase at
       every store clear, and a clear follows every ``hresetn``, so the
       turn is known from the first reset on and a four-state simulation of
       the top needs no deposit
   * - ``clk_adp`` trunk
     - the trunk from the east pin to the SRAM cluster is one wire on M6 at
       the minimum width with double spacing (rule ``clock_trunk``) and a
       repeater every 120 um or less, four stages from the drive buffer to
       the cluster stop as in release 1.2, but on M6 where release 1.2's ran
       on M4 and M5. The root mux drives only the engine's gate (an ICGx4)
       and one buffer for the ungated branches. Every ``clk_adp`` branch is
       balanced again on the routed top's extraction in the ECO. The links'
       ungated registers, whose clock pins were the block's worst at TT in
       release 1.2, are driven by a BUFx4 at their centroid
   * - cells
     - the spares add 216 cells to each lane and 540 to the top, beside the
       function's cells

Changes in release 1.2
----------------------

Release 1.2 recovers power by clock gates and a coefficient store that
stands still (NPD block specification, Release 1.2: power recovery). The
function, the pins, the outline, the lane slots, the SRAM cluster and the
supply grid are release 1.1's, and both levels are implemented again from
the new RTL, so every view is new. Release 1.2 is commit 9c3e479; its
hand-off (GDS, LEF and Liberty of both levels, netlists, SPEF, the SDCs
and the self-contained SDCs, the manifest) is written by ``make handoff``
and ``make plain-sdc`` from the final databases of its release run,
top-r12-release-1, in which the self-contained SDCs timed each level and
mode at SS, TT and FF within 0.005 ps of sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
   * - pins
     - none added, moved or removed, at either level. The pin positions check
       compares every top pin with release 1.1's table and fails on any
       difference
   * - new clock gates
     - 16 SRAM port gates in the snapshot wrappers (``u_ram_*/u_write_gate``
       and ``u_read_gate``), eight row gates in the coefficient store and one
       gate on correlation buffer one at the top, and five gates inside each
       lane (the shadow set, the three commit groups and the snapshot word).
       Each is an ICG that is open in reset and in ``shift``
   * - their timing
     - every gate's enable is timed against the gate's own clock pin at SS
       and FF in both modes, with no exception. The clock report lists each
       gate with its enable slack (page Clock report); in run
       top-r12-release-1 the worst of all 74 gates, the nine regional ones
       included, is +223.2 ps setup and +98.9 ps hold. The self-contained
       SDCs time the gates' enables as sign-off does, since their sessions
       read the gates without the kit's ``when`` condition on the test
       enable
   * - symbol clock trees
     - the lane's flops take the clock about 55 ps later after its clock pin
       than in release 1.1 (188 to 213 ps at SS, late arrival, from the
       earliest cell on the pin's net), and the top's own registers on
       ``clk_a`` and ``clk_b`` are now delayed to the middle of that range,
       about 130 ps later than in release 1.1, so that each port's
       registers, the lanes' included, arrive together. The port budgets
       count from the new mean arrivals (page Clock report)
   * - four-state simulation
     - the coefficient store's turn counter has no start state, so a
       four-state simulation of this release's netlists must deposit a
       value between 0 and 27 on its five flops (``u_engine/u_store/turn``)
       before the first round. Release 1.3 removes the need
   * - power views
     - the Liberty views of both levels are written from the final
       databases, so they carry the gated clocks' power. Sign-off's figure
       at TT over the workload is 5.69 mW per lane (release 1.1: 8.05) and
       78.2 mW for the top (125.4), an estimate, since it adds the
       specification's assumed 3 mW to each SRAM on top of its typical-only
       view, so 24 mW of the top's figure is fixed. The idle ratio is 3.35%
       (quiet 1.556 mW over 46.492 mW of standard-cell power, page Idle
       power)
   * - port budgets
     - the mean clock arrivals that the budgets count from are the new
       trees', so the plain SDCs of release 1.2 must not be mixed with
       earlier ones

Changes in release 1.1
----------------------

Release 1.1 adds one output per port, ``dec_a_wake`` and ``dec_b_wake``,
which is 1 in the cycle in which the port's first symbol after a wake is on
its decision and soft pins (NPD interface specification, Wake marker). It was
made as an ECO on release 1.0's routed top, so everything else the chip team
took from release 1.0 stands, and the lane is release 1.0's unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - new pins
     - ``dec_a_wake`` at x = 326.604 um and ``dec_b_wake`` at x = 326.460 um
       on M5 at the north edge, just west of ``lpi_a_state[0]``, each with a
       port buffer (``BUFx2_ASAP7_75t_L``) in the LPI region
   * - their timing
     - output delay 560 ps in ``func`` and 3 ns in ``shift``, from the mean
       arrival of the port's clock, as for the decision pins. Clock to output
       (rising) in the top's Liberty views at 5 fF: 491.1 ps (``dec_a_wake``)
       and 485.7 ps (``dec_b_wake``) at SS, 283.7 and 288.7 ps at FF (run
       top-release-2, an estimate). Their setup slack at SS is +392.3 and
       +421.4 ps on the ECO's own extraction (run top-signoff-wake-1)
   * - what the ECO touched
     - 34 cells added in the LPI control's region (the markers' eight scan
       flops, 24 gates and the two port buffers), no cell of release 1.0
       moved, resized or removed, 81 nets routed again (the 34 new nets, 9
       released nets that take a new pin, and 38 released nets whose wires
       crossed a new cell or came too close to a new wire)
   * - what it left as it was
     - the outline, every other pin and the pin order apart from the two
       new pins, the lanes, the SRAMs, every other cell's place, the supply
       straps on M8 and M9 and every clock net but the two LPI leaves that
       take the new flops, as sign-off's ``[frozen]`` check compares with
       release 1.0's final database
   * - scan
     - chains 6 (``clk_a``) and 8 (``clk_b``) are four flops longer, 1,012 and
       1,014; the other chains are as in release 1.0
   * - port budgets
     - the register nearest the mean clock arrival, which the budgets count
       from, is another one, so port A's input delays at SS moved by about
       6 ps; the plain SDCs of release 1.1 must not be mixed with release
       1.0's
   * - views
     - ``make handoff-1.1`` writes them into ``build/handoff_1.1``; the lane's
       files are release 1.0's

Pins and their positions
------------------------

Every signal pin sits on the die edge, and no pin is on the west edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - south
     - M5
     - ``ffe_a_sample`` and ``ffe_b_sample`` bits under their lanes,
       ``clk_a`` and ``rst_a_n`` at the centre of port A, ``clk_b`` and
       ``rst_b_n`` at the centre of port B
   * - north
     - M5
     - ``dec_a_*`` and ``dec_b_*`` bits over their lanes, ``lpi_a_state`` and
       ``lpi_b_state`` by the centre
   * - east
     - M4
     - AHB-Lite, ``hclk``, ``hresetn``, ``clk_adp``, ``rst_adp_n``,
       ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``

The position of every pin and of every supply strap is given in the page Pin
positions, which ``make pin-table`` writes from the final DEF. Bits of a bus are
not always in index order along the edge, because the pin placer orders the
bits within their region by wire length. For example ``ffe_a_sample[3]`` stands between bits 0 and 1, so
the chip's wiring should be taken from that page and not from the bit index.

The ports and their meaning are specified in the interface specification (NPD
interface specification, Top ports).

Clocks
------

The five clocks are asynchronous to each other, and every crossing between
them lies inside the block. The chip needs no relation between them, and no
path between two of them leaves the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Domain
     - Insertion limit
     - Skew limit
   * - ``clk_a``
     - south, centre of port A
     - 1.25 ns
     - port A lanes, links and LPI control
     - 600 ps
     - 100 ps
   * - ``clk_b``
     - south, centre of port B
     - 1.25 ns
     - port B, mirrored
     - 600 ps
     - 100 ps
   * - ``clk_adp``
     - east
     - 2.5 ns
     - engine, SRAM read side, read bus
     - 350 ps
     - 80 ps
   * - ``hclk``
     - east
     - 5 ns
     - AHB-Lite slave and register file
     - 350 ps
     - 80 ps
   * - ``scan_clk``
     - east
     - 10 ns
     - every scanned register, in shift only
     - none
     - none

Each clock pin drives a root mux (``npd_clock_root``) that selects
``scan_clk`` when ``test_mode`` is 1. ``clk_a`` runs a two-level H trunk along
the band to four taps, one under each lane of the port, and each tap drives the
lane's regional clock gate. The gated clock also runs along the band to the
lane's SRAM write clock. ``clk_b`` is mirrored. ``clk_adp`` enters at the east
end, passes the engine's gate and runs a trunk west along the band to the
SRAM cluster at the strip's centre (x = 289 to 408 um), which holds every
``clk_adp`` sink within about 380 um of the pin. The trunk is one wide wire
on M6 with one repeater and taps at three stops. ``hclk`` is local
to the east end. The SRAM clock pins hang on the register trees.

The arrivals at every trunk tap, gate and lane clock pin, the insertion delay,
the skew and the mean register arrival of each domain, at SS and FF in both
modes, are in the page Clock report, which ``make clock-report-doc`` writes
from the routed top. The chip's clock plan should take the insertion delays
from there.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean register arrival of its clock inside the
block, as the sign-off defines it, and not from the clock pin. The mean register
arrival of each domain is a row of the Clock report (Insertion, skew and lane
pin spread). An input budget of 500 ps therefore means that the sample may
reach its pin up to 500 ps after the clock edge reaches the block's registers
on average. An output budget of 560 ps leaves the receiver 560 ps of the cycle,
so the block drives the pin within 650 ps of that edge (1,250 ps less 560 ps
and the setup uncertainty of 40 ps). Every input is timed as driven by a
``BUFx2_ASAP7_75t_R`` and every output into 5 fF.

The plain hand-off SDCs hold that mean arrival in their numbers. Sign-off
counts each budget from the clock pin of the register nearest the mean, and
OpenSTA takes that register's late arrival for setup and its early arrival
for hold, at inputs and outputs alike. A plain input delay therefore adds the
arrival to the budget, and a plain output delay subtracts it. In the
functional top at SS in run handoff-sdc-1, for example, ``clk_a`` reaches that register
(``u_link_a2/u_reset_sync/stage_1$_DFF_P_/CLK``) at 311.88 ps late and
268.49 ps early, so the 500 ps budget of ``ffe_a_sample`` is written as
``-max 811.88`` and ``-min 268.49``, and the 560 ps budget of the decisions as
``-max 248.12`` and ``-min -268.49``. A comment above each group of delays
names the register and its arrivals. The arrivals differ by corner, so each
corner has a file of its own, and a new layout needs new files.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``ffe_a_sample``, ``ffe_b_sample``
     - ``clk_a``, ``clk_b``
     - 500 ps, 0 ps
     -
   * - ``lpi_a_state``, ``lpi_b_state``
     - ``clk_a``, ``clk_b``
     - 600 ps, 0 ps
     -
   * - ``dec_a_*``, ``dec_b_*``
     - ``clk_a``, ``clk_b``
     -
     - 560 ps, 0 ps
   * - AHB-Lite inputs and outputs
     - ``hclk``
     - 2500 ps, 0 ps
     - 2500 ps, 0 ps
   * - ``rst_a_n``, ``rst_b_n``, ``rst_adp_n``, ``hresetn``
     - none
     - at most 1250 ps from the pin to the first synchroniser stage, no hold
       check
     -
   * - ``scan_in``, ``scan_out``
     - none
     - held by the tester, bounded to 1250 ps
     - bounded to 1250 ps
   * - ``test_mode``, ``scan_en``
     - static
     - held at 0
     -

In shift the budgets count from the mean arrival of ``scan_clk`` over every
register of the block, because one clock then reaches all four domains.

.. list-table:: Shift mode (``shift``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``scan_in``, ``ffe_*``, ``lpi_*`` and the AHB-Lite inputs
     - ``scan_clk``
     - 3000 ps, 0 ps
     -
   * - every output
     - ``scan_clk``
     -
     - 3000 ps, 0 ps
   * - the four resets
     - none
     - at most 1250 ps, no hold check
     -
   * - ``test_mode``, ``scan_en``
     - static
     - held at 1
     -

In shift the functional clock pins are not used, since every root mux selects
``scan_clk``.

The decoder can take the four lanes of a port as one word. The decision and
soft sample of pair ``p`` are ``dec_a_decision[4p+3:4p]`` and
``dec_a_soft[10p+9:10p]``, so a port gives 56 bits in each ``clk_a`` cycle.
Their four lanes are clocked from taps of one H trunk, and the block
specification limits the spread of a port's four lane clock pins to 30 ps
(NPD block specification, Clock plan). Every bit of the word meets the same
output budget against the mean register arrival of the whole domain, so the
decoder captures the 56 bits on one edge with no deskew per lane. A sample
taken in cycle ``t`` has its decision on the pins three cycles later, and a
lane takes one sample in every cycle.

Resets
------

Every reset pin is asynchronous at the pin and reaches only the first stage of
its own ``npd_reset_sync``, which asserts and releases the domain's reset
synchronously on the domain's running clock. Each reset must be held for at
least its minimum length, at power-up too.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it leaves
   * - ``rst_a_n``
     - 8 ``clk_a`` cycles
     - port A's lanes (both coefficient sets, flags, snapshot state), their
       links and port A's LPI control, and it opens port A's gates first
     - the SRAM contents, the engine and its store
   * - ``rst_b_n``
     - 8 ``clk_b`` cycles
     - port B, mirrored
     - as for ``rst_a_n``
   * - ``rst_adp_n``
     - 8 ``clk_adp`` cycles and 4 ``hclk`` cycles
     - the engine's sequencer, accumulators, handshakes and status, and it
       opens the engine's gate first
     - the coefficient store and its valid bits, the command bundle
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - the AHB slave and the register file, and it clears the store's valid
       bits
     - everything in the other domains

A port reset alone leaves that port's lanes uncorrected until the engine's next
visit, and the other port runs on. Decisions are defined from the 32nd cycle
after a lane leaves reset. ``rst_adp_n`` alone stops adaptation but keeps the
trained coefficients, so the live lanes are not pulled towards zero. While the
engine is in reset the ports take their releases as granted, and window reads
end in ERROR. ``hresetn`` alone returns every register but ROUNDS to its reset value, so
ADAPT_EN is cleared and adaptation stops at the next pair boundary, and it
clears the store's valid bits, so each pair's next update starts from zero
coefficients. The slave
serves its first transfer with the address phase on the fourth ``hclk`` edge
after ``hresetn`` rises (NPD interface specification, Outcomes where requests
meet).

LPI
---

The decoder drives ``lpi_a_state`` and ``lpi_b_state`` (``00`` active, ``01``
sleep, ``10`` quiet, ``11`` wake), which the block registers on the port's
clock. A port in QUIET stops its lanes' clocks as follows.

1. QUIET arrives and the port's LPI control raises a release request to the
   engine.
2. The engine finishes or abandons its command to that port's lanes, skips
   their pairs for the round and acknowledges. With the engine in reset the
   release is taken as granted.
3. Once the release is granted and all four links are idle, the port's four
   regional gates close. This is at most 256 ``clk_a`` cycles after QUIET with
   the engine running, and at most 16 with the engine in reset.
4. While the gates are closed the ``dec_*`` pins hold their last values.
   Decisions during a quiet period carry no data (NPD interface
   specification, LPI).
5. On any other state the gates reopen within 4 cycles, and the LPI control
   holds the four lanes' ``flush`` for 32 cycles so that decisions made from
   the stale history are not fed back. The release request falls once the
   engine has acknowledged it, or at once with the engine in reset (the port
   then asks for no release for up to 24 cycles); the engine sees the port again
   after that, and a snapshot cut by the quiet period is taken again.

The idle-power limit is 15% of full load with both ports quiet, for the
standard cells at TT. The page Idle power gives the figure of the routed
block. What a verifier sees on each pair after a wake is listed in the
interface specification (NPD interface specification, LPI).

Register programming
--------------------

The registers are 32-bit words on the AHB-Lite slave, which takes 32-bit
accesses only (NPD interface specification, Registers). After reset the engine
is idle with adaptation off, the store is empty and every lane runs with zero
coefficients, so decisions are plain PAM16 slicing of the samples.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Reset value
     - Use at start-up
   * - ``0x000``
     - CTRL
     - ADAPT_EN 0
     - set ADAPT_EN to start adaptation, write CLEAR to empty the store
   * - ``0x004``
     - STEP
     - MU_A 18, MU_B 18
     - step size of port A's and port B's pairs
   * - ``0x008``
     - LEAK
     - 0 (no leak)
     - leak shift
   * - ``0x00C``
     - TAP_EN
     - all 28 taps
     - taps in use
   * - ``0x010``
     - STATUS
     - 0
     - SKIP per pair, VALID per pair, ENGINE_RESET, RELEASED_A and RELEASED_B
   * - ``0x014``
     - ROUNDS
     - 0
     - completed rounds since ``rst_adp_n``
   * - ``0x018``
     - INFO
     - TAPS
     - reads 28

A typical start is the following.

1. Hold all four resets for their minimum lengths and release them.
2. Read INFO, which gives 28, and wait until STATUS.ENGINE_RESET reads 0.
3. Write STEP, LEAK and TAP_EN if the defaults do not suit the link.
4. Write CTRL with ADAPT_EN set. The engine then visits pairs a0 to b3 in
   turn, takes a 1,024-sample snapshot of each and sends it new coefficients.
   A round takes at most ``512*TAPS + 128`` = 14,464 ``clk_adp`` cycles
   (36.2 us at 400 MHz).
5. Follow ROUNDS, STATUS.VALID and STATUS.SKIP. A pair is skipped for a round
   when its port is released, a command to it times out or its snapshot is
   late. The COEF window (``0x400`` to ``0x7FC``) reads the store, and a read
   takes about 12 ``hclk`` cycles.

STEP, LEAK and TAP_EN are captured when a pair's correlation starts, so a write
takes effect at the next pair. Clearing ADAPT_EN also stops at the next pair
boundary: the pair whose correlation started with ADAPT_EN set is still
updated and sent, and the engine resumes with the next pair in order when
ADAPT_EN is set again. A disabled engine still answers releases. CTRL.CLEAR
empties the store and cancels any update in progress.

Scan
----

Every flop except the first two stages of each reset synchroniser is scanned,
in 20 chains that never cross a clock tree. Chains 0 to 7 are on ``clk_a``, 8
to 15 on ``clk_b``, 16 to 18 on ``clk_adp`` and 19 on ``hclk``, and top chain
``i`` of a port runs through lane chain ``i`` of its four lanes and the port's
links.

``test_mode`` is static. At 1 it puts ``scan_clk`` on all four clock roots,
opens every clock gate through its test enable and holds the reset
synchronisers released. ``scan_en`` is the shift enable, timed against
``scan_clk``. The kit's scan flop (SDFH) has only an inverting output, so every
link of a chain inverts and a chain can shift its pattern out inverted. The
length and polarity of each chain in the routed netlist are given by the
project's scan shift check (``make scan-shift-top``), which traces every chain
and shifts patterns through all of them.

Supplies
--------

The block has one supply, VDD and VSS, at 0.7 V at TT (0.63 V at SS and 0.77 V
at FF in the kit's views). Each rail is a pin of 31 straps on M9, 1.6 um wide
and 21.6 um apart, across the whole height of the die, and M8 straps, 1.6 um
wide and 10.8 um apart for each rail, lie under them. M6 and M7 straps reach down to the lanes' M5 straps. The positions are in
the page Pin positions (Supply straps). The chip grid should join every strap
of both rails along its length, because the static IR figure of the top feeds
each rail over all its straps.

The static drop of 3% per rail is shared out as 1% inside the lane and 2% at
the top, and each SRAM is taken to draw 3 mW. The lane has 0.098% in run
lane-signoff-3 and top-signoff-8. The top has 1.26% on VDD (at SRAM a3) and
1.63% on VSS (at the ``clk_adp`` trunk beside the SRAM cluster) in run
top-signoff-8, within its share.
Both are estimates.

Views
-----

``make handoff`` writes every view into ``build/handoff`` from the final routed
databases of both levels, with a manifest that names the target, script,
corner and source of each file and the commit it was built at.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corners
   * - layout
     - ``npd_top.gds`` (lanes merged, SRAM cells empty), ``npd_lane.gds``,
       ``npd_top.def``, ``npd_lane.def``
     -
   * - abstract
     - ``npd_top.lef`` (signal pins on M4 and M5, supply pins on M9,
       obstructions on M1 to M9), ``npd_lane.lef`` (pins on M5, obstructions
       on M1 to M5)
     -
   * - timing
     - ``npd_top_{slow,typ,fast}.lib``, ``npd_lane_{slow,typ,fast}.lib``
     - SS, TT and FF, one corner per session
   * - netlist
     - ``npd_top.v`` and ``npd_lane.v`` with fill and tap cells,
       ``*_without_physical.v`` without them
     -
   * - parasitics
     - ``npd_top.spef``, ``npd_lane.spef``
     - the kit's one extraction corner
   * - constraints
     - ``npd_top_{func,shift}_{slow,typ,fast}.sdc`` and
       ``npd_lane_{func,shift}_{slow,typ,fast}.sdc`` with plain port delays
     - SS, TT and FF, one file per corner
   * - sign-off constraints
     - ``npd_top_func.sdc``, ``npd_top_shift.sdc``, ``npd_lane_func.sdc``,
       ``npd_lane_shift.sdc``
     - as sign-off reads them

The timing views are written from the routed databases with their SPEF and a
copy of the functional SDC without ``set_driving_cell``, because the timing
model would otherwise count the driver's delay into every arc. The top's view
takes each lane as its Liberty view of the same corner. No port path of the
top's view starts or ends at an SRAM in the databases of run top-signoff-8, and
the manifest says so again for each build. The kit ships no layout of ``fakeregfile_128x64``, so its eight
cells in the GDS are empty and the chip must merge the SRAM's own layout.

The SDCs named by level, mode and corner are the ones to read in a chip flow.
They need nothing outside the folder, and ``make plain-sdc`` writes them into
it after ``make handoff`` from the same databases (see Port budgets for what
their numbers are). The SDCs named by level and mode alone are those that
sign-off reads. They source the sign-off tool's port budget procedures
(``at_mean_arrival``), so they read only where that tool is installed. The
files of release 1.0 are committed under ``constraints/handoff/1.0``.

Read with the hand-off netlist without physical cells, the SPEF and the
Liberty views, the plain SDCs give every port's and every endpoint's worst
slack within 0.007 ps of sign-off's at SS, TT and FF in both modes (run
handoff-sdc-1). Two things must match sign-off's timing session for that,
because they are not SDC commands. The timer must use on-chip variation with
recovery, removal and clock gating checks enabled. It must also read the
kit's clock gate views (``ICGx*``) with the ``when`` condition removed from
their CLK to GCLK fall arc, as sign-off does (``make plain-sdc-liberty``
writes such copies of the kit's sequential views into ``build/plain_sdc``).
With the views as shipped, 28,150 slack entries of the top's shift mode at SS
differ from sign-off's in run handoff-sdc-1, and some hold endpoints are not
timed at all.

Estimates
---------

These figures and views are estimates:

- every timing figure that passes an SRAM, because the SRAM has only a
  typical view, which every corner reads under a derate of 10%
- the SRAM power of 3 mW each in the IR analysis, and the SRAMs' own power in
  the idle-power figure
- the idle-power ratio, because a few pins take no activity from the
  simulation (Idle power)
- the top's IR drop, which assumes 3 mW for each SRAM
- any timing of the top that reads the lanes as their Liberty views in place
  of their netlists, the top's own Liberty views among them

Known limits
------------

The block is not signed off. Release 1.2's release run (top-r12-release-1,
commit 9c3e479) gives the lane SIGNOFF PASS and the top SIGNOFF OPEN: no
check of the top fails, and one item stays open, on the project's pending
list. Release 1.0's release run (top-signoff-8, commit 227ac9c) left the
same item open, and also the sign-off record, which run top-release-1 then
wrote.

.. list-table::
   :header-rows: 1

   * - Item
     - State in run top-r12-release-1
   * - LVS wells
     - a fault of the sign-off tool, which counts the 1,016 n-wells inside
       the lanes as untapped. The project's own well tap check finds every
       n-well of the merged GDS tapped (0 of 1,552 untapped at the top, 0 of
       127 in the lane).

One limit of the design itself comes from the design review (NPD design
review, case S6). A tone larger than half a level spacing that grew after the
predictor converged can leave a pair's decisions wrong after a wake, as after a
reset, and the block does not re-acquire such a pair from known symbols. The
second, S8 (no pin marked the first symbol after a wake), is closed since
release 1.1 by ``dec_a_wake`` and ``dec_b_wake`` (Changes in release 1.1).
