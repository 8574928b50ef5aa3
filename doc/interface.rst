NPD interface specification
===========================

This page gives every port of ``npd_top`` and ``npd_lane``, the registers, the
internal handshakes that a port can observe, and the outcome wherever two
requests meet on one address or resource. Arithmetic and schedules are in the
block specification (doc/plan.rst). All times are in cycles of the clock named.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_a``, ``clk_b``
     - in
     - 1
     - 
     - port symbol clocks, 800 MHz
   * - ``clk_adp``
     - in
     - 1
     - 
     - engine clock, 400 MHz
   * - ``hclk``
     - in
     - 1
     - 
     - AHB-Lite clock, 200 MHz
   * - ``scan_clk``
     - in
     - 1
     - 
     - scan shift clock, 100 MHz, used only when ``test_mode`` is 1
   * - ``rst_a_n``, ``rst_b_n``, ``rst_adp_n``, ``hresetn``
     - in
     - 1
     - async
     - active-low resets of the four domains
   * - ``ffe_a_sample``, ``ffe_b_sample``
     - in
     - 40
     - ``clk_a``, ``clk_b``
     - FFE samples, pair ``p`` in bits ``10p+9`` to ``10p``
   * - ``dec_a_decision``, ``dec_b_decision``
     - out
     - 16
     - ``clk_a``, ``clk_b``
     - decision index of pair ``p`` in bits ``4p+3`` to ``4p``
   * - ``dec_a_soft``, ``dec_b_soft``
     - out
     - 40
     - ``clk_a``, ``clk_b``
     - corrected soft sample of pair ``p`` in bits ``10p+9`` to ``10p``
   * - ``lpi_a_state``, ``lpi_b_state``
     - in
     - 2
     - ``clk_a``, ``clk_b``
     - LPI state from the decoder: ``00`` active, ``01`` sleep, ``10`` quiet,
       ``11`` wake
   * - ``dec_a_wake``, ``dec_b_wake``
     - out
     - 1
     - ``clk_a``, ``clk_b``
     - wake marker, 1 in the one cycle in which the port's first symbol after
       a wake is on its ``dec_*`` pins (release 1.1, see Wake marker)
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - 
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 
     - ``hclk``
     - AHB-Lite slave outputs, ``ahb_hresp`` 1 for ERROR
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` for every clock, opens every gate and holds the
       reset synchronisers released
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - 20
     - ``scan_clk``
     - chains 0 to 7 on ``clk_a``, 8 to 15 on ``clk_b``, 16 to 18 on
       ``clk_adp``, 19 on ``hclk``

Pair indices 0 to 3 are lanes a0 to a3 and 4 to 7 are lanes b0 to b3. A sample
is captured at the rising clock edge that ends the cycle in which it is on the
pins, and its decision and soft sample are on the ``dec_*`` pins three cycles
later (``FIGURE decision_latency_cycles`` = 3). The lanes take one sample per
clock on every cycle, with no stall.

Lane ports
----------

Every lane port is synchronous to ``clk``. Outputs are driven from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - lane clock, from the lane's regional gate
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, from the link
   * - ``sample``
     - in
     - 10
     - FFE sample
   * - ``flush``
     - in
     - 1
     - wake flush from the LPI control, captured with the sample; the sample
       taken with it high enters the predictor's history as zero noise
   * - ``decision``
     - out
     - 4
     - decision index
   * - ``soft_sample``
     - out
     - 10
     - corrected soft sample (``soft`` alone is a SystemVerilog keyword)
   * - ``cmd_valid``
     - in
     - 1
     - one-cycle command strobe
   * - ``cmd_op``
     - in
     - 2
     - ``01`` SNAPSHOT, ``10`` WRITE, ``11`` COMMIT, ``00`` no operation
   * - ``cmd_tap``
     - in
     - 5
     - tap number 1 to TAPS, for WRITE
   * - ``cmd_coef``
     - in
     - 12
     - coefficient, for WRITE
   * - ``cmd_done``
     - out
     - 1
     - one-cycle pulse when a command has taken effect
   * - ``snap_ready``
     - out
     - 1
     - the SRAM holds a complete snapshot taken since the last SNAPSHOT
   * - ``snap_wen``
     - out
     - 1
     - SRAM write enable
   * - ``snap_waddr``
     - out
     - 7
     - SRAM word address; 0 after reset, and between writes it holds the
       address of the last word written
   * - ``snap_wdata``
     - out
     - 64
     - SRAM write data
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 
     - scan; the chains are stitched after synthesis, and ``scan_out`` is
       tied low in the RTL

Lane commands
~~~~~~~~~~~~~

A command is presented by one cycle of ``cmd_valid`` with ``cmd_op``,
``cmd_tap`` and ``cmd_coef``. The lane answers every command with exactly one
``cmd_done`` pulse, 1 to 24 cycles after ``cmd_valid``.

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
     - ``cmd_done``
   * - WRITE, tap 1
     - shadow ``c1``, builds the shadow tap-one table, sets the flag
     - after the table is built
   * - WRITE, tap 2 to TAPS
     - shadow ``ci``
     - after the write
   * - WRITE, tap 0 or above TAPS
     - none
     - as for a write
   * - COMMIT, flag set
     - copies the shadow set into the active set, as the block specification's
       switch rule gives, and clears the flag
     - after the last tap has switched
   * - COMMIT, flag clear
     - none
     - as for a commit
   * - SNAPSHOT
     - clears ``snap_ready`` and starts a capture
     - once the first sample has been taken
   * - no operation
     - none
     - 1 cycle after

A ``cmd_valid`` while a command is still in progress (before its ``cmd_done``)
is ignored and gets no ``cmd_done``. The link never does this. While ``rst`` is
high the lane ignores ``cmd_valid`` and drives ``cmd_done``, ``snap_ready`` and
``snap_wen`` low.

Registers
---------

The slave takes 32-bit accesses (``ahb_hsize`` = ``010``) only. Any other size
gets a two-cycle ERROR response and has no effect. Reads of unmapped addresses
return 0 and writes to them are ignored, both with OKAY. Address bits 1 and 0
are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - ``0x000``
     - CTRL
     - RW
     - ``[0]`` ADAPT_EN (0); ``[1]`` CLEAR, write 1 to clear the coefficient
       store, reads 1 while a clear written here is pending (0). The clear
       that follows ``hresetn`` shows only in STATUS.VALID
   * - ``0x004``
     - STEP
     - RW
     - ``[4:0]`` MU_A (18); ``[12:8]`` MU_B (18)
   * - ``0x008``
     - LEAK
     - RW
     - ``[4:0]`` LEAK (0, no leak)
   * - ``0x00C``
     - TAP_EN
     - RW
     - ``[TAPS-1:0]``, bit ``i-1`` enables tap ``i`` (all ones); higher bits
       read 0
   * - ``0x010``
     - STATUS
     - RO, W1C
     - ``[7:0]`` SKIP, sticky per pair, set only by a skip, cleared by writing
       1 and by ``hresetn`` (0); ``[15:8]`` VALID, the store's valid bits;
       ``[16]`` ENGINE_RESET, the engine domain is in reset; ``[17]``
       RELEASED_A and ``[18]`` RELEASED_B, 1 while the engine acknowledges the
       port's release, 0 while the engine domain is in reset
   * - ``0x014``
     - ROUNDS
     - RO
     - ``[15:0]`` completed rounds since ``rst_adp_n``, modulo 2^16; 0 while
       the engine domain is in reset; ``hresetn`` leaves it
   * - ``0x018``
     - INFO
     - RO
     - ``[4:0]`` TAPS
   * - ``0x400`` to ``0x7FC``
     - COEF window
     - RO
     - pair ``haddr[9:7]``, tap ``haddr[6:2] + 1``: ``[15:0]`` the store word
       as the engine would use it (0 for a tap that the TAP_EN last captured
       by the engine disables (every tap is enabled from ``rst_adp_n`` until
       the next capture), or for an invalid pair), sign-extended to
       ``[31:16]``; taps above TAPS read 0 without a crossing, with OKAY after one
       wait state, also while the engine domain is in reset

Status bits from the engine domain (VALID, SKIP, RELEASED, ROUNDS) reach
``hclk`` through synchronisers, and ROUNDS is carried in Gray code, so a read
can lag the engine by up to four ``hclk`` cycles. Bits that the table does not
list read 0. Writes to them, to read-only fields and to the COEF window are
ignored with OKAY. Every transfer has no wait state except a window read and
the ERROR response. A read returns every earlier write, including one in the
transfer just before it.

Coefficient window
~~~~~~~~~~~~~~~~~~

A read of the window holds ``ahb_hreadyout`` low while the request crosses to
``clk_adp``, the engine reads the store and the answer crosses back. The request
is a four-phase handshake with a sequence bit that toggles on every window
access. The slave raises a request only when the answer of the previous one has
fallen, and takes an answer only when its sequence bit matches, so an answer
from before a reset is never taken for the next access. A read of a tap up to
TAPS ends with an ERROR response when the engine domain is in reset
(STATUS.ENGINE_RESET) at the start of the access or becomes so during it, or
when no answer has arrived after 64 ``hclk`` cycles. A normal answer takes about 12 ``hclk`` cycles.

Configuration capture
~~~~~~~~~~~~~~~~~~~~~

When a pair's correlation starts, the engine raises a configuration request.
The register file, at the ``hclk`` edge at which it sees the request, copies
ADAPT_EN, STEP, LEAK and TAP_EN into a hold register and raises the
acknowledge. The engine takes the hold register once it sees the acknowledge.
The hold register is stable from the acknowledge until the request falls.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AHB write to STEP, LEAK, TAP_EN or CTRL during the engine's
       configuration capture
     - The engine takes the values held at the ``hclk`` edge at which the hold
       register is loaded. A write whose register update falls on that same
       edge is not taken, and takes effect at the next pair. A pair never uses
       a mix of old and new fields.
   * - window read of a pair during its update
     - The answer is the 16-bit word that the store held at one ``clk_adp``
       edge during the access, so either the old or the new value of that tap,
       never a mix of bits. Which one is free.
   * - window read of a pair whose coefficients are being sent
     - as above; the store does not change while its values are sent
   * - SNAPSHOT while that pair's SRAM is being read
     - does not happen: the engine sends SNAPSHOT to pair ``k`` only after it
       has finished reading pair ``k``'s SRAM in the previous round. A lane
       reset during a read leaves the SRAM as it was, and the engine finishes
       the correlation on the captured data.
   * - COMMIT with writes pending
     - The link sends one command at a time, and the lane ignores a strobe
       while a command is in progress. A COMMIT therefore copies the shadow set
       as left by every WRITE that was acknowledged before it. A COMMIT after a
       lane reset and before a new WRITE to tap one copies nothing.
   * - release of a port during a command to one of its lanes
     - The engine abandons the command (drops the request), holds the bundle
       for the guard time, skips that pair for the round and then
       acknowledges the release. The lane may or may not have executed the
       command. The port's gates close only once all four links are idle.
   * - release during a snapshot capture
     - The snapshot is abandoned. The pair is skipped and its snapshot is taken
       again when the port is active.
   * - time-out racing a late acknowledge
     - If the acknowledge is seen in the same cycle as the time-out expires,
       the time-out wins: the command is treated as possibly executed, the
       guard time runs, and the pair is skipped. The link still lowers its
       acknowledge when it sees the request low, and the engine waits for that
       before the next request to that lane.
   * - CTRL.CLEAR or ``hresetn`` during an update
     - The update is cancelled and writes nothing; any coefficient transfer in
       progress is abandoned as for a release; then the valid bits clear.
   * - CTRL.CLEAR or ``hresetn`` with the engine gated
     - The pending clear opens the engine's gate, and the valid bits clear
       within 16 ``clk_adp`` cycles of the synchronised request.
   * - ``rst_adp_n`` during a window read
     - ERROR response, as above.
   * - any port while its domain is in reset
     - The port accepts nothing. Lanes ignore samples for the purpose of state
       and commands; the links neither capture nor acknowledge; the AHB slave
       holds ``ahb_hreadyout`` high, ignores transfers and returns OKAY with
       read data 0 until its reset synchroniser releases. The synchroniser's
       two flops and its output register release the slave on the third
       ``hclk`` edge after ``hresetn`` rises, so the first transfer served has
       its address phase on the fourth edge.
   * - first access after a reset ends
     - A transfer whose address phase is in the first cycle after the slave's
       reset synchroniser releases is served normally. A lane command in the
       first cycle after ``rst`` falls is served normally.

LPI
---

``lpi_a_state`` and ``lpi_b_state`` are registered on their port's clock. The
port asks for a release on QUIET (``10``) and, on any other state, withdraws it
once the engine has acknowledged it, or at once while it sees the engine
domain in reset. After a withdrawal in an engine reset it asks again 24
``clk_a`` cycles later, or as soon as it has still seen the engine domain in
reset 14 cycles after the withdrawal.
The lane clocks of a port stop at most 256 ``clk_a`` cycles after QUIET
arrives when the engine is running (a command time-out and the guard time
bound it), and at most 16 cycles after it when the engine domain is in reset,
provided the port's links are idle. They restart within 4
cycles of any other state. Decisions during a quiet period carry no data.
While the lane clocks run, they still follow the arithmetic, and the decision
and soft pins hold their last values while the clocks are stopped.

A lane whose clock stops keeps its noise history and partial sums, and on a
strong-tone pair a prediction from that stale history can start a run of
wrong decisions that feeds itself through the predictor. The port's LPI
control therefore raises the four lanes' ``flush`` on the edge that opens
the gates after a quiet period and holds it for ``FLUSH_CYCLES`` cycles (block
specification, LPI and clock gating), so every lane samples it high on its
first ``FLUSH_CYCLES`` edges after the wake. A wake that is cut
short by a new quiet period gets a whole flush again at the next wake. A port
reset reopens the gates with no flush, since it clears the coefficients.

Counting the first symbol taken after the wake as symbol 0, a verifier sees
the following on each pair (``TAPS`` is at most 28, below ``FLUSH_CYCLES``).

.. list-table::
   :header-rows: 1

   * - Symbols
     - On the ``dec_*`` pins
   * - the two taken just before the clocks stopped
     - in the first two cycles after the restart, computed as if there had
       been no stop
   * - 0 to TAPS-1
     - predicted in part from noise taken before the quiet period, so some
       decisions can be wrong on a strong-tone pair. Their own noise enters
       taps two onwards as zero, so such an error is not fed back.
   * - TAPS to ``FLUSH_CYCLES - 1``
     - taps two onwards hold only zeros, so only tap one predicts. Their own
       noise still enters as zero.
   * - ``FLUSH_CYCLES`` onwards
     - noise enters the history as taken. From ``FLUSH_CYCLES + TAPS - 1`` on,
       every tap holds noise taken after the flush.

Every output follows the block specification's arithmetic bit for bit, with
the flushed symbols' noise taken as zero.

After the flush the lane restarts from a zero history with its coefficients
kept, which is how it starts after a lane reset once the coefficients are
loaded. It recovers where the pair's noise can be decided from a zero
prediction. A tone larger than half a level spacing (32 LSB at the slicer) is
beyond that, and its decisions can stay wrong after a wake as after a reset.
For example, take an fs/4 tone that grew after the predictor had converged
to ``c2 = -1024``. At 20 LSB and a quiet period of two symbols, the stale
history gives 150 wrong decisions in the 300 symbols from symbol 100 on, and
the flush gives none. At 40 LSB the flush leaves every even symbol wrong, and
without it the lane does as badly or worse unless the quiet period is a
multiple of four symbols.

Wake marker
~~~~~~~~~~~

From release 1.1 each port has a marker pin, so that the decoder can place
symbol 0 without inferring it from the decisions. ``dec_a_wake`` is 1 in
exactly the ``clk_a`` cycle in which the four pairs of port A first carry
symbol 0 on ``dec_a_decision`` and ``dec_a_soft``, and 0 in every other
cycle. Port B is the same on ``clk_b``. The marker is driven from a register
on the port's ungated clock, so unlike the decision and soft pins it does not
hold its value while the lane clocks are stopped.

We count the port's clock edges from E0, an edge outside reset at which the
port's gate enables load 1 after they have held 0. The gates pass every edge
after E0 while the enables stay 1, and these are the lane edges. The lanes
take symbol 0 at E1, the first lane edge, so symbol 0 is the sample that is
on ``ffe_a_sample`` in the cycle that ends at E1. Its decision and soft sample
reach the pins at the third lane edge. With the gates open throughout, that
is E3, and ``dec_a_wake`` is 1 from E3 to E4. In normal operation E0 is the
second edge that samples ``lpi_a_state`` other than QUIET, because the first
one registers the state. When the enables load 0 on the same edge that
registers the end of QUIET, E0 is the next edge.

.. list-table::
   :header-rows: 1

   * - Case
     - ``dec_a_wake``
   * - wake, gates open for at least three lane edges
     - 1 in the cycle after the third lane edge (E3 to E4), once. If the gates
       close right after that edge, the marker is still one cycle wide, and the
       decision and soft pins then hold symbol 0 through the quiet period.
   * - wake cut short, gates closed again after one or two lane edges
     - 0. Symbol 0 has not reached the pins, and it appears there unmarked at
       the first or second lane edge of the next wake. That wake's own symbol 0
       is marked in the cycle after its third lane edge, so a port never shows
       two markers for one wake.
   * - QUIET that ends before the gate enables load 0
     - 0, since the lanes never stopped and there is no wake
   * - ``rst_adp_n`` asserted while the port's gates are closed on the
       engine's acknowledge
     - The acknowledge can fall up to three ``clk_a`` cycles before the port
       sees the engine in reset, whose own grant then takes over. The gates
       reopen for that time, which is a wake with its flush although
       ``lpi_a_state`` is still QUIET, and the rows above give the marker (one
       if the gates pass three lane edges). The decoder qualifies the marker
       with its own LPI state.
   * - ``rst_adp_n`` released while the port's gates are closed on the grant
       of the engine's reset
     - 0, and the gates stay closed. The engine acknowledges on its first edge
       out of reset, and the port holds the reset's grant for three cycles
       after it sees the engine out of reset, which outlasts the
       acknowledge's crossing. The next row is the exception.
   * - ``lpi_a_state`` leaves QUIET less than 19 ``clk_a`` cycles before the
       engine domain leaves its reset and returns to it, or returns to QUIET
       less than 5 cycles before or after the engine domain leaves its reset
     - The reset's grant ends before the engine has acknowledged a new
       request: one withdrawn in the reset waits (LPI), and one raised at
       the return to QUIET cannot be acknowledged in time. The gates then
       reopen until the engine acknowledges, which is a wake with its flush
       although ``lpi_a_state`` is QUIET, and the rows above give the marker.
   * - port reset (``rst_a_n`` low)
     - A marker loaded at one of the first three edges that sample
       ``rst_a_n`` low still appears. From the fourth such edge until the
       reset ends, the marker and its delay line are held at 0. The reset
       reopens the gates, but that is no wake, so no marker follows the
       reset's end until the next wake's third lane edge.
   * - before the port's first reset, and after ``test_mode`` has been 1
     - not defined until the fourth edge of a port reset. In shift the
       marker's registers are on the scan chains and the pin follows the
       chain's data.

A wake of one or two lane edges with the engine domain in reset is possible,
because a release then counts as granted at once. Every case above holds
there too. The marker's output delay is 560 ps in ``func`` and 3 ns in
``shift``, referred to the mean arrival of the port's clock, as for the
decision and soft pins.
