NPD block specification
=======================

The NPD block removes coloured noise and radio-frequency interference from the
FFE output of a dual-port 10GBASE-T receiver. Each of the eight pairs has a lane
that subtracts a prediction of its noise, formed from past noise by a
``TAPS``-tap predictor, and slices the corrected sample with a modulo PAM16
slicer that follows the Tomlinson-Harashima precoding of the link. A shared
block-LMS engine takes a 1,024-sample noise snapshot of one pair at a time into
that pair's SRAM, correlates it and writes leaky coefficient updates back to the
lane. The block is written in SystemVerilog and implemented in ASAP7.

The ports and registers are specified in the interface specification
(doc/interface.rst). This page gives the arithmetic, the schedules, the resets,
the floorplan and the clock plan.

Levels and clocks
-----------------

``npd_lane`` is hardened once and placed eight times (``u_lane_a0`` to
``u_lane_a3`` on port A, ``u_lane_b0`` to ``u_lane_b3`` on port B).
``npd_top`` holds the lanes, the eight snapshot SRAMs, the lane links, the
engine, the read bus, the AHB-Lite slave, the register file, the LPI
controller and the clock root.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
     - Reset
   * - ``clk_a``
     - 1.25 ns
     - port A lanes, their links and port A's LPI control
     - ``rst_a_n``
   * - ``clk_b``
     - 1.25 ns
     - port B, mirrored
     - ``rst_b_n``
   * - ``clk_adp``
     - 2.5 ns
     - engine, SRAM read side, read bus, engine gate control
     - ``rst_adp_n``
   * - ``hclk``
     - 5 ns
     - AHB-Lite slave and register file
     - ``hresetn``
   * - ``scan_clk``
     - 10 ns
     - every scanned register, in shift mode only
     - none

The five clocks are asynchronous to each other. The lane has one clock port,
``clk``, and no crossing. Every crossing is at the top, in the lane links, in
the engine's synchronisers and in the register file.

TAPS is a parameter of ``npd_lane`` and ``npd_top`` with one default. It is
never overridden at instantiation. We set it from the first synthesis so that
the placed lane comes nearest 23,000 cells (see Sizing below).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - FFE sample ``y``
     - 10
     - two's complement, LSB = 1/32 of a PAM16 unit, range -16 to +16 units
   * - decision index ``d``
     - 4
     - unsigned, 0 to 15, level ``L(d) = 64*d - 480`` sample LSBs (-15 to +15 units)
   * - corrected soft sample ``z``
     - 10
     - same as the sample
   * - wrapped noise ``e``
     - 10
     - two's complement, sample LSBs
   * - noise ``n``
     - 8
     - ``e`` saturated to -128 to +127 (about 4 units each way)
   * - lane coefficient ``c``
     - 12
     - two's complement, value ``c/1024``, range -2 to +2
   * - store coefficient ``w``
     - 16
     - two's complement, value ``w/16384``, lane coefficient ``c = w[15:4]``
   * - correlation ``r``
     - 26
     - two's complement, exact sum of products of ``n``
   * - normalised correlation ``rho``
     - 16
     - ``r`` shifted right by 9 (arithmetic), then saturated
   * - gradient ``G``
     - 40
     - two's complement, exact

Because the precoder folds the transmit signal into 32 units, every quantity
that lives in sample LSBs is taken modulo 2^10, and the lane's arithmetic wraps
for free in 10-bit two's complement.

Lane
----

Operation
~~~~~~~~~

We number symbols by the clock cycle in which their sample sits in the input
register: the sample ``y[t]`` is on the ``sample`` pins in cycle ``t-1``, is
captured at the edge that starts cycle ``t``, and its decision and soft sample
are on the ``decision`` and ``soft_sample`` pins in cycle ``t+2``. The lane therefore
has three registers from pin to pin (input, decision, output) against the limit
of five symbol clocks.

For each symbol the lane computes

.. code-block:: text

   P[t] = c1 * e[t-1] + sum(i = 2 .. TAPS) ci * h[t-i]          (exact, kept modulo 2^20)
   V[t] = (1024 * y[t] - P[t] + 512) mod 2^20
   z[t] = V[t][19:10]                                             (soft output)
   d[t] = {~z[t][9], z[t][8:6]}                                   (decision output)
   e[t] = (y[t] - L(d[t])) mod 2^10                               (wrapped noise)
   n[t] = saturate(e[t], -128, 127)
   h[t] = f[t] ? 0 : n[t]                                         (history)

Tap one takes the wrapped 10-bit noise and every other tap the history, the
saturated 8-bit noise. In normal operation the two agree. ``f[t]`` is
the ``flush`` pin, captured with ``y[t]`` in the lane's input register. While
it is high the symbol's noise enters the history as zero, but the snapshot
still takes ``n[t]``, and tap one, which has no history, still takes
``e[t-1]``. The prediction is rounded to the sample LSB by the constant 512,
and the slicer is the bit select above, since adding 512 to ``z`` maps the
sixteen decision regions onto its top four bits.

Example: with all coefficients zero, ``z[t] = y[t]``. A sample of +9.4 units
(301) gives ``d = 12``, level +9 (288), and noise +13 LSBs.

Tap one and tap two
~~~~~~~~~~~~~~~~~~~

Only tap one closes in one cycle. Its product is split as

.. code-block:: text

   c1 * e[t-1] = c1 * y[t-1] - c1 * L(d[t-1]) - 1024 * c1 * j[t-1]

where ``j`` is +1, 0 or -1 as the subtraction ``y - L(d)`` wraps above +511,
stays in range or wraps below -512. The first term is a product of registered
values formed in cycle ``t-1``. The second is a 16-entry table of ``c1`` times
each level, selected by the decision register in cycle ``t``. The third is
``c1`` shifted by ten places, selected by a wrap flag that is precomputed for
each of the sixteen levels in cycle ``t-1`` and picked by the decision register
alongside the table. The loop in cycle ``t`` is then a table select, a
carry-save add of the prepared terms, a 20-bit carry-propagate add and the
slicer's bit select.

Tap two has no spare cycle either. Its term ``c2 * h[t-2]`` is formed in cycle
``t-1`` from the registered decision ``d[t-2]`` and the delayed sample: a
subtract, the saturation, the flush gate, a multiply and an add into the
registered sum of taps three onwards. The flush is delayed beside the sample,
so the gate is driven by a register and costs one gate level. Taps three
onwards use registered copies of the fresh history in transposed form, and tap
``i`` may take up to ``i-3`` pipeline stages.

Coefficient sets
~~~~~~~~~~~~~~~~

The lane holds a shadow set and an active set. WRITE loads one tap of the
shadow set. When tap one is written the lane also builds the shadow side of the
tap-one table, so the table is ready before the next command is accepted.
COMMIT copies the whole shadow set, table included, into the active set.

A commit must not mix two sets inside one product. The rule is that every noise
sample is multiplied by one coefficient set in all of its taps. If COMMIT is
presented (``cmd_valid`` high) in cycle ``c``, the noise samples ``e[k]`` and
``n[k]`` with ``k <= c`` keep the old set in every tap, and those with
``k >= c+1`` take the new set in every tap. So the term of tap ``i`` in symbol
``t`` uses the new coefficient from symbol ``t = c+1+i`` on. Each term switches
on its own symbol.

.. list-table::
   :header-rows: 1

   * - Term of symbol ``t``
     - Formed in cycle
     - First symbol with the new set
   * - ``c1 * y[t-1]``
     - ``t-1``
     - ``c+2``
   * - ``c1 * L(d[t-1])`` and the wrap term
     - ``t``
     - ``c+2``
   * - ``c2 * n[t-2]``
     - ``t-1``
     - ``c+3``
   * - ``ci * n[t-i]``, ``i >= 3``
     - from ``t-i+2``
     - ``c+1+i``

The lane keeps a flag, set by a WRITE to tap one and cleared by a lane reset
and by COMMIT. A COMMIT while the flag is clear is acknowledged and copies
nothing. The engine always writes tap one first, so a lane reset in the middle
of an update leaves the active set as it was, and a half-written shadow set is
never activated.

A lane reset clears both sets, the tables and the flag, so the lane runs
uncorrected until the engine's next visit. Decisions and soft samples are
defined from the 32nd cycle after ``rst`` falls, once the predictor's partial
sums have been flushed by zero coefficients. The reset also gives the loop
through the slicer and the predictor a known start (see Resets).

Snapshot writer
~~~~~~~~~~~~~~~

SNAPSHOT presented in cycle ``c`` clears ``snap_ready`` and starts a capture of
the 1,024 noise samples ``n[c+1]`` to ``n[c+1024]``. Sample ``s[m] = n[c+1+m]``
goes into word ``m/8``, bits ``8*(m mod 8)+7`` to ``8*(m mod 8)``, so word ``w``
holds eight consecutive samples, the oldest in the low byte. Each word is
written once, in order, with one ``snap_wen`` cycle. ``snap_ready`` rises in the
cycle after word 127 is presented and stays high until the next SNAPSHOT or a
lane reset. A SNAPSHOT during a capture restarts it from word 0.

Engine
------

Arithmetic
~~~~~~~~~~

For pair ``k`` the engine reads the snapshot ``s[0]`` to ``s[1023]`` and
computes, for lags ``j = 0`` to ``TAPS``,

.. code-block:: text

   r(j)   = sum(m = j .. 1023) s[m] * s[m-j]
   rho(j) = saturate(r(j) >>> 9, -32768, 32767)

It then updates the taps in order ``j = 1`` to ``TAPS``. Each tap's gradient
uses the values already updated for the taps below it, so the update needs no
second copy of the set:

.. code-block:: text

   G(j) = (rho(j) << 14) - sum(i = 1 .. TAPS) w(i) * rho(|i-j|)
   w(j) = saturate(w(j) - leak(w(j)) + (G(j) >>> mu), -32768, 32767)
   leak(w) = (LEAK = 0) ? 0 : (w >>> LEAK)

``mu`` is STEP.MU_A for pairs 0 to 3 and STEP.MU_B for pairs 4 to 7. A tap whose
enable bit is clear is written as zero and takes no part in any gradient. A pair
whose valid bit is clear is read as all zeros, and its update sets the bit. The
fixed point is the Wiener solution ``R w = rho``, which the leak pulls towards
zero by about ``2^-LEAK`` per update.

Example: a constant noise of +8 LSBs gives ``r(j) = 64 * (1024 - j)``, so
``rho(0) = 128`` and ``rho(1) = 127``.

Schedule
~~~~~~~~

The 16 multiply-accumulates work as two lags by eight samples. One pass reads
the 128 words of the snapshot once and accumulates ``r(2p+1)`` and ``r(2p+2)``
for pass ``p``, so each tap costs 64 cycles and a pair takes
``64 * TAPS`` cycles (rounded up to a whole pass when TAPS is odd). A history of
the last 32 samples supplies ``s[m-j]`` across word boundaries, and samples
before ``s[0]`` are zero. Lag 0 comes from one squarer-accumulator that takes
sample ``p`` of each word in pass ``p``, for ``p = 0`` to 7.

The passes of pair ``k`` fill correlation buffer one. At the end of the pair
the buffers swap, and the serial 16-bit multiply-accumulate computes pair
``k``'s gradients and updates (``TAPS*TAPS`` products and ``TAPS`` updates,
about 600 cycles at 24 taps) from buffer two while pair ``k+1`` is correlated.
Pair ``k``'s coefficients are then sent (WRITE for taps 1 to ``TAPS``, tap one
first, then COMMIT). Pair ``k+1``'s SNAPSHOT is sent when pair ``k``'s
correlation starts, so its capture (512 ``clk_adp`` cycles) ends well before it
is needed.

.. list-table::
   :header-rows: 1

   * - Slot
     - SRAM read
     - Serial MAC
     - Commands
   * - ``k``
     - pair ``k``, ``64*TAPS`` cycles
     - update of pair ``k-1``
     - SNAPSHOT to ``k+1``, then WRITE and COMMIT to ``k-1``

A slot lasts ``64*TAPS`` cycles plus a fill of at most 16 cycles, so a round
of eight pairs takes at most ``512*TAPS + 128`` cycles (12,416 at 24 taps).
Pairs are taken in the order a0, a1, a2, a3, b0, b1, b2, b3 (pair indices 0
to 7). A pair is skipped for the round when its port is released, when a
command to it times out, or when its snapshot is not ready 2,048 cycles after
the SNAPSHOT was acknowledged. A skip sets the pair's bit in STATUS.SKIP.

The tap-enable word, the step sizes and the leak are captured once per pair,
when its correlation starts, through the configuration handshake with the
register file. A change therefore takes effect at the next pair boundary.

Coefficient store
~~~~~~~~~~~~~~~~~

The store holds ``8 x TAPS`` words of 16 bits and one valid bit per pair. The
valid bits are cleared by ``hresetn`` and by CTRL.CLEAR, not by ``rst_adp_n``,
so a reset of the engine alone keeps the trained coefficients and the live lanes
are not driven back towards zero.

A clear is latched on the ungated ``clk_adp``. While it is pending it holds the
engine's gate open, cancels any update and coefficient transfer in progress, and
then clears the valid bits. An update that was cancelled writes nothing back.

Command crossing
~~~~~~~~~~~~~~~~

The engine drives one command bundle (op, tap and coefficient, 19 bits) to all
eight links, and each lane has its own request and acknowledge, four-phase with
level signals. The engine raises a request with the bundle held. The link
synchronises it on the lane's clock, captures the bundle on the rising edge of
the synchronised request, pulses ``cmd_valid`` and raises the acknowledge on
``cmd_done``. It lowers the acknowledge when it sees the request low. The
engine synchronises the acknowledge, drops the request, and starts its next
request to that lane only once the acknowledge is low again. The bundle is
stable from request to acknowledge, so the crossing is qualified by the
request's synchroniser.

The engine waits at most 64 ``clk_adp`` cycles for each acknowledge and for its
fall. When it drops a request that was not acknowledged (a time-out or a
release), it holds the bundle and raises no other request for a guard time of 8
cycles (20 ns), longer than the slowest link's synchroniser and capture (three
``clk_a`` cycles, 3.75 ns), and it treats the command as possibly executed.
Because tap one is always written first and a COMMIT needs the lane's flag, a
command that was half-received never activates a partial set.

LPI and clock gating
~~~~~~~~~~~~~~~~~~~~

The decoder reports each port's LPI state. QUIET (``2'b10``) asks for the port's
lane clocks to stop, and every other state asks for them to run. When a port
enters QUIET its LPI control raises a release request to the engine. The engine
finishes or abandons the current command to that port's lanes, then
acknowledges. While the engine domain is in reset the port takes its release as
granted, since the engine sends nothing then. The port's four gates close only
when the release is granted and all four links are idle: each link has seen its
request low for the synchroniser's depth, has finished any command and has its
acknowledge low. On any other state the gates reopen at once. The release is
a four-phase handshake: the request is raised only once the last acknowledge
has fallen and falls only once it has been acknowledged, so an acknowledge is
never taken as the grant of a later request, and the engine sees the port
again after the request falls. An engine reset clears the acknowledge and the
engine takes no request in it, so while the port sees the engine domain in
reset a request on any state but QUIET falls at once, and the engine never
leaves its reset to find an active port released. The engine can leave the
reset before the port sees it and acknowledge the withdrawn request; that
acknowledge rises and falls again at the port within 19 ns of the withdrawal,
so after a withdrawal in a reset the port raises no request for 24 of its
cycles (30 ns), unless it still sees the engine in reset 14 cycles after the
withdrawal: the engine then leaves the reset with the withdrawal seen. A port
can therefore reopen its gates at the reset's end, until the engine
acknowledges its new request, when it leaves QUIET less than 19 cycles before
the engine domain leaves its reset and returns to QUIET, and also when it
returns to QUIET less than 5 cycles before or after the engine domain leaves
its reset, since the reset's grant ends before a request raised then can be
acknowledged (NPD interface specification, Wake marker). A snapshot cut by a quiet period is discarded
and taken again.

A lane keeps its noise history and partial sums while its clock is stopped,
and they no longer match the noise when it restarts. On a strong-tone pair,
with large coefficients, that stale prediction can start a run of wrong
decisions that feeds itself through the history. On the edge that opens a
port's gates after a quiet period, its LPI control therefore raises the
port's ``flush`` and holds it for ``FLUSH_CYCLES`` = 32 cycles. The control
keeps its own copy of the links' gate enable registers, so it sees the gates
open on the same edge as the links, and each lane samples the flush high on
its first ``FLUSH_CYCLES`` edges. Coefficients, the commit flag, the snapshot
writer and the outputs carry on as usual, and a lane still takes one sample
per clock. A new wake restarts the count, so a wake cut short by another quiet
period is flushed again in full. A port reset needs no flush, because it
clears both coefficient sets and the zero coefficients drop the stale history
from every product.

The flush does not drop the stale noise sooner, since that noise leaves tap
``k`` at symbol ``k`` either way. What it changes is what follows it. A
decision made wrong by the stale prediction enters the history as zero, so it
can't feed the next predictions, and by symbol 32 the history holds zeros in
place of noise formed from wrong decisions. The lane then goes on as it would
after a lane reset with its coefficients kept. The count of 32 is above
``TAPS - 1`` for every TAPS of the allowed range. A tone too large to be
decided from a zero prediction stays a limit (interface, LPI).

Each flush register is on the port's ungated clock, like the gate enable
registers, and drives the four lanes' ``flush`` pins as an ordinary
same-domain path with no exception. The lane gives the pin the sample pins'
budget of 650 ps, since the pin feeds only the input register.

The engine's own gate is open while the engine domain is in reset, while any
release request differs from its acknowledgement, while any command, snapshot
wait, configuration or window handshake is not at rest, while a store clear is
pending, and while a round is due (CTRL.ADAPT_EN set and some port not
released). It closes only when the engine is idle and every port is either
active with adaptation off or released. A disable (ADAPT_EN cleared) takes
effect at the next pair boundary. The pair whose correlation started with
ADAPT_EN set is still updated and sent, and the engine resumes with the next
pair in order when ADAPT_EN is set again. A disabled engine still answers
releases, because a pending release opens its gate.

Every gate's enable register sits beside the gate on an ungated branch that
arrives with the rest of its domain, so it is balanced like any other register.
The enable path loses only the tree below the gate (about 330 ps on ``clk_a``)
against the gate's own early clock. Gate enables are timed with no exception.

Wake marker
^^^^^^^^^^^

Release 1.1 adds a marker per port (``dec_a_wake``, ``dec_b_wake``) that is
high in the cycle in which the port's symbol 0 after a wake is on the decision
pins (interface, Wake marker). It is four registers per port in the LPI
control, on the port's ungated clock, and reads only two registers of the
control itself: ``gate_open_a``, the copy of the links' gate enables, and the
port's reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Next value (port not in reset)
   * - ``wake_open_a``
     - ``gate_open_a``, one edge late
   * - ``wake_line_a[1:0]``
     - ``01`` at the first lane edge of a wake (``gate_open_a`` high,
       ``wake_open_a`` low), ``{wake_line_a[0], 0}`` at each later lane edge,
       held at the other edges
   * - ``wake_a``
     - ``gate_open_a & wake_open_a & wake_line_a[1]``, at every edge

A lane edge is an edge at which ``gate_open_a`` is high, since the gates pass
exactly those edges. The first lane edge of a wake takes symbol 0 into the
lanes and loads the token into ``wake_line_a``, over whatever a wake cut short
left there. Two more lane edges carry symbol 0 to the output registers, and
the second of them moves the token out of the line into ``wake_a``. Because
``wake_a`` loads at every edge, it is one cycle wide even when the gates close
right after symbol 0 leaves the pins, and a token left in the line by a wake
cut short never fires. The port's reset sets ``wake_open_a`` and clears the
line and the marker, so the gates that the reset reopens make no wake. All
four registers are reset by the port's reset, and the marker is defined from
then on.

A gate-open edge that no LPI state change caused is a wake too, with flush
and marker (interface, Wake marker). There are two causes. An engine reset
asserted while a port's gates are closed on the engine's acknowledge: the
acknowledge can fall before the port sees the engine in reset, and the gates
reopen until the reset's own grant takes over. And a port that leaves QUIET
and returns to it, or only returns to it, close to the end of an engine
reset, in the cases that LPI and clock gating gives: the gates reopen at the
reset's end until the engine acknowledges the new request. At the end of
any other engine reset the gates stay closed.

The plan first had the token loaded at the edge that opens the gates, from
the gate enable itself. That enable is a gate of the port's LPI state, its
release grant and the four links' idle flags, which come from registers spread
over 300 um of the band. A copy of that cone in an ECO would have put new
gates and wires at every link. Loading the token one edge later, at the first
lane edge, gives the same marker in every case, and its whole cone stays in
the LPI control's region.

The marker register drives the pin through a port buffer, like every other
output. The two pins stand on the north edge just west of the LPI state pins,
over the channel between lanes a3 and b0. Their wires run from
the LPI region east along the top of the band and north through that channel
on M6 and M7, about 130 um each. The output delay of 560 ps and the 40 ps
of setup uncertainty leave 650 ps of the cycle, and at SS a register, the
buffer and that wire take roughly 200 to 350 ps of it.

Resets
------

Every reset asserts and releases through ``npd_reset_sync``: two plain flops on
the domain's running (ungated) clock, followed by a register whose output is an
ordinary synchronous reset, timed to every register it reaches. There is no
asynchronous assertion inside the block, so a reset edge that misses some
registers' setup is not possible. Datapath registers that are overwritten before
use carry no reset. The engine's command bundle registers are never reset, so a
reset of the engine alone can end a request early but cannot change its data
while a lane may be sampling it. In shift mode the synchronisers' outputs are
held released by ``test_mode``.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it leaves
     - Minimum length
   * - ``rst_a_n``
     - port A's lanes (both coefficient sets, flags, snapshot state, and the
       start of the slicer and predictor loop, below), their links and port
       A's LPI control; opens port A's gates first
     - the SRAM contents, the engine and its store
     - 8 ``clk_a`` cycles
   * - ``rst_b_n``
     - port B, mirrored
     - as above
     - 8 ``clk_b`` cycles
   * - ``rst_adp_n``
     - the engine's sequencer, accumulators, handshakes and status; opens the
       engine's gate first
     - the coefficient store and its valid bits, the command bundle
     - 8 ``clk_adp`` cycles and 4 ``hclk`` cycles
   * - ``hresetn``
     - the AHB slave and the register file; clears the store's valid bits
     - everything in the other domains
     - 8 ``hclk`` cycles

The lane's ``rst``, from its link's reset register, also starts the loop
through the slicer and the predictor from known values. Without this the
four-state check (``make four-state-lane`` and ``four-state-top``,
checks/README.md) failed at both levels: from unknown registers the decisions
and soft samples stayed unknown in every cycle, because a zero coefficient
times an unknown history digit, and the tap-one table read with an unknown
decision, are unknown in four-state logic although every choice gives the
same value. While ``rst`` is high the lane

- sets the predictor's flush register, so the history takes zero noise, as
  under the ``flush`` pin;
- loads every Booth-coded copy of the fresh noise with the code of zero noise;
- clears the partial sums of tap four and of every odd tap (13 of the 25
  registers of taps four to 28);
- clears the slicer's three table selects.

Each even tap's partial sum from six up is then formed in the second reset
cycle from a cleared sum and a reset noise copy, so it is known when ``rst``
falls, and so is the prepared sum. The prepared sum, at the end of the tap-two
path, the wrap select, the noise decision and the output registers carry no
reset: they take a known decision in the first cycle after ``rst`` falls, and
the output pins are known from the second. A partial sum left without reset is
known after two reset cycles only if the sum above it and its noise copy are
reset, so no smaller set of whole registers does it for a reset of two cycles.
Every value these registers take is the one that the cleared coefficients would
leave anyway, so no output from the 32nd cycle after ``rst`` falls changes.

The lengths cover the synchroniser (two cycles), the reset register, the gate
reopening (enable register and gate latch, two cycles) and at least two cycles
of reset at every register, with margin. ``rst_adp_n`` also reaches ``clk_a``,
``clk_b`` (release taken as granted) and ``hclk`` (window accesses end in
ERROR) through two-flop synchronisers, so it must be seen for at least 4
``hclk`` cycles. A reset must be asserted at power-up for at least its minimum
length.

Floorplan
---------

The die is a strip of aspect 6:1 between the FFE block to the south and the
LDPC decoder to the north. The lane row fills the top of the strip, and a
band along the south edge holds the links, the SRAMs, the engine and the
clock trunks. The outline was fixed at RTL freeze from the placed lane's
cell area and is a goal of both levels' sign-off.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - lane
     - 70.74 x 70.74 um (262 rows), all ``R0``, port A west, port B east
     - 2,701 um2 of placed cells at 58% on a square, on the 0.27 um row grid
   * - lane core
     - 68.58 um square (4,703 um2), 1.08 um margins
     - utilisation is counted on the core, 57.4% placed
   * - channel between lanes
     - 10.8 um, no standard cells
     - room for the M6 and M7 crossing wires, at most 12 um
   * - south band
     - 40.23 um (149 rows)
     - the SRAM (33.6 um) with its 2 um halo, and the links above the engine
   * - lane row
     - 8 x 70.74 + 7 x 10.8 = 641.52 um
     - eight lanes and seven channels
   * - east column
     - 35.1 um
     - what the 6:1 aspect leaves east of the lane row
   * - die
     - 678.78 x 113.13 um (76,790 um2)
     - 113.13 = 40.23 + 70.74 + margins, and 6 x 113.13
   * - SRAM cluster
     - eight SRAMs in four pairs from x = 289.3 to 408.0 um, a0 to b3 from west
       to east, the first of each pair ``MY`` and the second ``R0``
     - each SRAM is 8.36 x 33.6 um with its pins on one edge and a 2 um halo.
       A pair's pins face a 12.96 um column between them, and neighbouring
       pairs stand back to back
   * - read bus
     - stage ``n`` in the column of pair ``n`` (rows of 8.96 um)
     - the stage takes its pair's 128 read data wires at its own column, so
       only the 64-bit chain crosses an SRAM
   * - links
     - 20 rows at the top of the band under each lane's clock pin
     - a3's takes its slot west of the cluster (41.6 um wide), b1's its slot
       east of it (69.5 um), and b0's the 9 rows between the SRAMs' halo and
       its lane
   * - LPI control
     - the band west of the cluster, 20 um wide
     - at the strip's centre, between the two ports' links
   * - engine region
     - the band from x = 410.0 um to the lane row's end below the links, and
       the east column below the host region (11,151 um2)
     - holds the engine, its reset synchroniser and every other ``clk_adp``
       register outside the host and the read bus
   * - host region
     - the top 40 rows of the east column
     - AHB slave, register file and the ``hclk`` reset synchroniser at twice
       their cell area

The first cut put each SRAM at the west side of its own lane's slot, so the
``clk_adp`` trunk had to reach about 675 um west from its pin. Its routed
insertion was 574 to 907 ps at SS in the five whole runs top-signoff-1 to
top-signoff-5 against 350 ps. Run top-clock-adp-1 traced the latest and
earliest sinks and found 153 ps in the root mux, the gate and the drive
buffer, 75 to 95 ps a trunk hop of 163 um, and a branch delayed by nine
buffers to meet the far taps. The SRAMs therefore stand together across the
strip's centre, and every ``clk_adp`` sink lies within about 380 um of the
pin. The westmost one is SRAM a0's read clock at x = 297.7 um.

Where the cluster stands is a trade between the engine's room and the reach
of its clock. Starting at the west edge of lane b0's slot, with all eight
SRAMs turned east, left the engine 10,622 um2 at a minimum density of 59%
at global placement, where the first cut had routed the engine at about 60%
of its rows under lanes b2 and b3 only with 15,282 overflows (run
top-route-1). The same layout overflowed on 549 gcells at the cluster's
east end, because the 512 read data wires crossed the SRAMs on M6 to reach
the read bus in the engine's region. The cluster therefore starts 40 um
further west, its pairs face columns that hold the read bus stages, and the
engine's region grows to 11,151 um2 (run top-cluster-1).

The write side moves instead. Each lane's gated clock and its 72 snapshot
wires (``snap_wen``, ``snap_waddr``, ``snap_wdata``) run along the band to its
SRAM, at most about 260 um from lane a0. The write clock starts at the
lane's gate, with a repeater every 100 um or less, and is balanced into its
port's tree with the lane flops. A snapshot word is written once every eight
symbols, but the path is timed at the full 1.25 ns. Setup has about 700 ps
to spare at SS. Hold at FF is the binding side, because the SLVT write
branch and the lane's own tree scale differently between corners, so the
short write paths (lanes a3, b0 and b1) take hold buffers.

The SRAM's supply is a set of M4 bars across its width. Each SRAM has its
own M5 straps at a pitch of 2.16 um, tied to those bars and to the core
grid's M6, which runs at 5.4 um over the whole strip. The eight SRAMs at
3 mW each draw 34 to 38 mA within about 120 um, and the top's 2% share of
the drop is 14 mV at 0.7 V. The sign-off's static analysis gives the figure.
With M8 straps 21.6 um apart and M9 straps 43.2 um apart for each rail, it
read 2.56% (VDD) and 2.63% (VSS) at the cluster in run top-signoff-6: an
SRAM's current crossed up to 21.6 um of M8 to the nearest M9 strap, and M8
and M9 have about 0.4 ohm a square. No signal is routed above M7, so the grid
now has M8 at 10.8 um and M9 at 21.6 um for each rail. On that run's routed
database with the grid built again, the same analysis read 1.26% and 1.36%
(run top-ir-1, an estimate), and sign-off read 1.26% and 1.63% in the
release run top-signoff-8 (an estimate, with the SRAMs' power assumed).

The 64 write mask pins of each SRAM are held high by one tie cell in its
column. The snapshot always writes whole words.

Pins by edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - ``ffe_a_sample`` and ``ffe_b_sample`` bits under their lanes; ``clk_a``
       and ``rst_a_n`` at the centre of port A, ``clk_b`` and ``rst_b_n`` at the
       centre of port B
   * - north
     - ``dec_*`` bits over their lanes; ``lpi_a_state`` and ``lpi_b_state`` by
       the centre, with ``dec_a_wake`` and ``dec_b_wake`` (release 1.1) just
       west of them
   * - east
     - AHB-Lite, ``hclk``, ``hresetn``, ``clk_adp``, ``rst_adp_n``, ``scan_clk``,
       ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``

Inside the lane, samples, flush, clock, reset, command and snapshot pins are on
the south edge and decisions on the north edge. Lanes route on M1 to M5 with their
supply straps and pins on M5. The top routes signals up to M7 and crosses the
lanes on M6 and M7 only. M8 and M9 carry the top's supply, with M6 and M7 straps
down to the lanes' M5 pins.

Clock plan
----------

``clk_a`` enters at the centre of port A and runs a buffered trunk on M6 along
the band, balanced as a two-level H (pin to two branch points to four taps), so
that the four lane clock pins arrive within 30 ps. The regional gate of each
lane sits at its tap, with its enable register beside it on an ungated branch.
The gate's output drives the lane's clock pin and the link's gated registers
through one buffer each, and the SRAM's write clock through a branch of its
own that runs east along the band with a repeater every 100 um or less. The
write branches are SLVT. The port's LPI registers at the strip's centre
take a side trunk from the root with a strong buffer every 100 um or less.
Every branch of the port's own registers (the link's gated and ungated
registers, the LPI branch and the SRAM write branches) is delayed to the
middle of the lanes' flop arrivals: the mean arrival at the port's four lane
clock pins plus the middle of the range in which the lane's flops take the
clock after its pin, which the lane's stage ``clock_arrivals`` writes from
its routed database at SS. The skew limit counts the lanes' flops with the
top's registers, and in release 1.2 the lane's local gates put its flops
188 to 213 ps after its pin (release 1.1: about 135 to 160), so the top's
registers, balanced to the link's gated registers as in release 1.1, came
90 to 150 ps early (design review P10). ``clk_b`` is mirrored. ``hclk`` is
local to the east column. SRAM clock pins hang on the register trees, not on
a macro tree.

``clk_adp`` enters on the east edge at the band and passes its root mux and
the engine's gate, both at the pin. The tree stage swaps the gate to the
two-drive SLVT ICG. One buffer behind the gate drives the trunk west along
the band to the SRAM cluster. The trunk is one wire on M6 at 0.16 um, five
times the minimum width, with a repeater every 200 um or less (one, at
about x = 510 um). The tree stage places its stops from the centre of the SRAMs'
read clock pins towards the gate, at most 110 um apart (three stops, at
x = 348.7, 455.8 and 563.0 um). Each stop has a tap on the trunk's wire for
the engine registers nearest it. The stop at the cluster has a buffer of its
own, which drives a tap for each column of the cluster's read bus stages and
the buffers of the SRAM read clocks, one at each pin. The tree builder drives
only what lies below the taps. The register gates and the engine registers
east of the last stop hang on feed buffers beside the drive buffer and the
repeater, so that their branches stay off the trunk's wire. The ungated
sinks (the gate's enable register, the LPI control's synchronisers and the
reset synchroniser) take a trunk of their own beside it, built the same way.
Every branch is delayed to the mean arrival of the gated registers, at the
tree stage and again on global-route parasitics, because the taps near the
gate and the ungated branch would otherwise arrive 60 to 240 ps early.
Every clock cell on the ``clk_adp`` path is SLVT, about 530 cells.

Both trunks take double spacing on M4 to M7 besides their width on M6 and
M7, and the global stages route them on M6 and M7. At the minimum width M6
has about 12 ohm/um and M4 20, and at 0.16 um M6 has about 2.4 ohm/um with
about the same capacitance (0.18 fF/um) in the flow's estimates. In release
1.2 the router took the trunk to M4 at the minimum width, and its four
buffer stages from the drive buffer to the cluster's column taps took
212 ps at SS on the final top of run top-r12-release-1, about 0.63 ps/um
(run top-clock-adp-2).

The ``clk_adp`` budget at SS, per stage, comes from run top-clock-adp-1,
scaled for SLVT where the cell changed:

.. list-table::
   :header-rows: 1

   * - Stage
     - First cut (routed, top-signoff-5)
     - Plan
   * - root mux
     - 55 ps (RVT)
     - 45 ps (SLVT)
   * - gate
     - 48 ps (one-drive RVT)
     - 35 ps (two-drive SLVT)
   * - drive buffer and its wire
     - 48 to 51 ps
     - 40 ps
   * - trunk to the farthest tap
     - 4 hops, 75 to 95 ps each
     - 3 hops of 96 um, about 40 ps each
   * - tap, tree and leaf
     - 65 ps (SRAM) to 230 ps (engine)
     - 60 ps (SRAM feed and pin buffer) to 130 ps (three levels)
   * - balancing delay
     - 188 ps on the engine branch
     - to the mean of the gated registers, 40 to 240 ps on the early taps and
       the ungated branch
   * - insertion
     - 594.5 ps
     - about 300 to 340 ps, against 350. Run top-signoff-6 measured 338.0 ps
       at SS and 243.1 ps at FF, with 68.5 ps of skew, and the release run
       top-signoff-8 338.7 ps and 241.0 ps, with 70.7 ps

.. list-table::
   :header-rows: 1

   * - Budget
     - Plan
     - Limit
   * - ``clk_a``, ``clk_b`` insertion
     - trunk 150 to 250 ps, gate and its buffer about 110 ps, lane tree under
       240 ps
     - 600 ps
   * - ``clk_adp`` insertion
     - about 300 to 340 ps at SS (estimate, see above)
     - 350 ps
   * - ``hclk`` insertion
     - local tree, under 200 ps
     - 350 ps
   * - skew
     - 100 ps per symbol domain, 80 ps for ``clk_adp`` and ``hclk``
     - same
   * - lane clock pins of one port
     - two-level H
     - 30 ps
   * - tap-one loop at SS
     - about 400 ps of logic, 40 ps uncertainty, 5% OCV, flop overhead
     - 1,250 ps
   * - gate enable setup at SS
     - about 750 ps of slack on ``clk_a``
     - not negative, no exception
   * - SLVT share
     - the tap-one loop, repair, and the ``clk_adp`` and write clock cells
       (about 0.3% of cells)
     - 32% of cells
   * - static IR drop
     - 1% inside the lane, 2% at the top, 3 mW per SRAM
     - 3% per rail
   * - idle power
     - both ports quiet, standard-cell power at TT
     - 15% of full load

Scan
----

Every flop but the reset synchronisers' first two stages and the unused
spare flops of release 1.3 (Release 1.3, Spare cells) is scanned. Chains
never cross clock trees. The lane has eight chains (``scan_in[7:0]``,
``scan_out[7:0]``). At the top, lane chain ``i`` of a0 to a3 and the port A
links form top chain ``i`` of port A, and likewise for port B. The top has 20
chains: 8 on ``clk_a``, 8 on ``clk_b``, 3 on ``clk_adp`` and 1 on ``hclk``. In
shift mode every clock comes from ``scan_clk`` through the root muxes, every
clock gate is open through its test enable, and the reset synchronisers are
held released. A lockup latch is placed where a chain must change tree.
The chains are stitched by location through the band, so the LPI control's
``clk_a`` and ``clk_b`` registers sit on chains of their port like the links.
Release 1.1 stitches each port's four marker registers into the chain of
``gate_open_a`` (``gate_open_b``), just ahead of it, so that chain grows by
four and no chain changes tree. These are chains 6 (``clk_a``, 1,012 flops)
and 8 (``clk_b``, 1,014 flops) in run top-signoff-wake-1.

Sizing
------

The first synthesis sets TAPS, within 16 to 28, to bring the placed lane
nearest 23,000 cells. Nothing is padded or cut to reach a size.

The first synthesis placed 17,039 lane cells at 24 taps and about 575 more per
tap, so no value in the range reaches 23,000. TAPS is therefore 28, the top of
the range. The first plan counted about 17,000 cells for the top's own logic,
but that left out the coefficient store and the correlation buffers, which
synthesis builds from flip-flops. The plan now counts the measured sizes, and
the limits follow them.

.. list-table::
   :header-rows: 1

   * - Level
     - Measured
     - First estimate
   * - lane at TAPS = 28
     - 20,407 cells routed, 532 more since the loop's reset (see Resets)
     - 23,000
   * - top's own logic
     - about 33,000 cells synthesised
     - 17,000
   * - top's own logic, routed
     - 38,949 cells in run top-signoff-6, 38,224 in the release run
       top-signoff-8
     - 
   * - whole block
     - about 198,500 cells placed with the first lane, 202,205 routed in run
       top-signoff-6 and 201,480 in the release run top-signoff-8 (eight
       lanes and the top)
     - about 201,000

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``npd_clock_root``
     - all
     - one ``npd_clock_mux`` per clock pin, selecting ``scan_clk`` when
       ``test_mode`` is 1
   * - ``npd_lane_link`` x8
     - lane's port clock, ungated and gated
     - lane reset synchroniser, gate enable register and regional gate
       (ungated side), request synchroniser, bundle capture, ``cmd_valid``
       strobe, acknowledge and idle flag (gated side)
   * - ``npd_snapshot_ram`` x8
     - write on the lane's gated clock, read on the engine's gated clock
     - wrapper of ``fakeregfile_128x64``, write mask tied on
   * - ``npd_read_bus``
     - engine's gated clock
     - SRAM read enables and address out, 64-bit read data back with a valid
       bit, one registered stage per two SRAMs
   * - ``npd_engine``
     - engine's gated clock
     - pair sequencer, 16 correlation MACs, lag-0 squarer, two correlation
       buffers, serial update MAC, coefficient store, command sender,
       acknowledge and ``snap_ready`` synchronisers, configuration and window
       handshakes, status
   * - ``npd_lpi_ctrl``
     - ``clk_a``, ``clk_b``, ungated ``clk_adp``
     - per-port LPI decode and release handshake, lane gate enables, wake
       flush registers, the wake markers (release 1.1), the synchronisers of
       every request that must wake the engine, the pending clear, and the
       engine's gate enable register
   * - ``npd_ahb_slave``
     - ``hclk``
     - AHB-Lite protocol, wait states and the two-cycle ERROR response
   * - ``npd_regs``
     - ``hclk``
     - registers, configuration hold register, window request, status
       synchronisers

Each kit cell that the RTL names is behind a wrapper: ``npd_clock_gate``
(``ICGx1``, test enable tied to ``test_mode``), ``npd_clock_mux``, ``npd_sync``
(two flops), ``npd_reset_sync`` and ``npd_snapshot_ram``.

The read bus returns a word with a valid bit, so the engine does not need to
know how many stages lie between it and the pair's SRAM. Because only one SRAM
is read at a time, the stages never carry two words for one cycle.

Release 1.1 ECO
---------------

The wake marker is delivered as a functional ECO on release 1.0's final
routed top. The released RTL, testbench, constraints and flow scripts stay
as they are, so ``make signoff`` still builds release 1.0 and the lane keeps
its release 1.0 database, views and sign-off. The change itself is a patch,
and every step after it is a script on the released database.

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - patch
     - copies the RTL, the testbench, the func SDC and the synthesis hooks to
       ``build/npd_top_wake/source`` and applies ``eco/wake/*.patch``
   * - synthesis
     - runs the top's synthesis on the copy with release 1.0's settings
   * - cones
     - compares the two hierarchical netlists module by module, and traces
       each new register and new port back through the changed modules'
       gates to registers, unchanged modules and input ports, which exist in
       the released database under the same names. Buffers are passed
       through. Gate and net names of a changed module are not stable between
       two synthesis runs, so every gate of a cone is copied under a new name
   * - edit
     - removes the fill, creates the cones' cells (registers as their scan
       twins, under their own names), the two ports with their pins and port
       buffers, and the scan links, places every new cell on a register it
       reads, in that register's region, and legalises with every other cell
       locked. The wires of every net whose pins changed are taken off
   * - scratch route
     - writes the design as DEF with every unchanged net moved to the special
       nets as fixed shapes (segments, vias and patches), routes the changed
       nets alone in a scratch session, and reads their wires back
   * - finish
     - writes those wires into the edited database net by net, places the
       fill, and writes the final database, DEF, netlist, SPEF and GDS
   * - sign-off
     - ``signoff/npd_top_wake.toml``, with the locked limits, a ``[frozen]``
       table against release 1.0's final database and the project's own
       checks on the new layout

The router never sees the held nets as nets, so it can neither reroute nor
rip them, and the clock trunks and the ``clk_adp`` branch to the SRAMs keep
their wires exactly. The nets that are routed again are the new ones and the
released nets that gain a pin: the two LPI clock leaves that take the new
registers, the two ``gate_open`` outputs, the two port resets, the scan enable
branch and the two chain links that the new registers are stitched into.

Synthesis of the patched copy maps two unchanged modules (the register file
and the correlation unit) to other gates than release 1.0's did, so the cone
tracer counts them as changed. No cone reaches them, their released gates
stay in the database, and the sign-off's equivalence check compares the final
netlist with the new synthesis register by register.

Release 1.2: power recovery
---------------------------

Release 1.1 reads 125.4 mW at TT in sign-off's power check over the top
bench's workload, and the lane 8.05 mW over its own. Most of it is spent on
registers and SRAM ports whose contents do not change in the cycle. Release
1.2 stops those clocks with clock gates and lets the coefficient store stand
still, at release 1.1's function, speed, outline and pins. The wake
marker's RTL is part of ``rtl/`` now, and release 1.1's ECO stages are
retired: ``make signoff`` implements both levels again from the new RTL with
the same stages, and the new chains take the marker's registers like any
other flop.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The table gives release 1.1's figures by unit from sign-off's power tables
of run top-signoff-wake-1, summed by ``checks/power_units.py`` (run record
power-baseline-1). SRAM figures rest on the kit's typical-only view and are
estimates.

.. list-table:: Release 1.1 at TT, sign-off's power, mW
   :header-rows: 1

   * - Level
     - Unit
     - Power
     - What runs it
   * - top
     - eight lanes
     - 64.40
     - each lane at its own run's 8.05
   * - top
     - eight SRAMs, view
     - 26.54
     - 1.345 pJ on every edge of ``wclk`` and ``rclk``, accessed or not
   * - top
     - eight SRAMs, assumed
     - 24.00
     - the specification's 3 mW per SRAM, which sign-off adds to the view
   * - top
     - engine store
     - 2.81
     - 3,584 flops that load a new value on every ``clk_adp`` cycle
   * - top
     - clock tree, correlation, rest
     - 7.66
     -
   * - lane
     - predictor
     - 4.58
     - the taps' arithmetic, every symbol
   * - lane
     - clock tree
     - 1.65
     -
   * - lane
     - coefficient sets
     - 1.26
     - 1,199 flops clocked every symbol, loaded once a round
   * - lane
     - rest
     - 0.56
     -

The assumed 24 mW does not change with any design change, so the top's
100 mW goal leaves 76 mW for the lanes and the top's own netlist with its
SRAM views. With every lane at its 7.2 mW goal (57.6 mW), the top's own
netlist and SRAM views must fall from 37.0 to at most 18.4 mW. Only the
SRAM clocks are that large, so the SRAM port gates carry the top's goal and
the coefficient set gates the lane's.

Clock gates
~~~~~~~~~~~

Every new gate is an ICG behind a wrapper (``npd_clock_gate`` at the top,
``npd_lane_clock_gate`` in the lane, whose test enable is the lane's
``scan_en`` since the lane has no ``test_mode``). Each is open while its
domain's reset is asserted, because the registers reset synchronously and a
bank clears only on an edge that reaches it, and each is open in ``shift``.
Where a gate serves one word of a set, the word keeps its hold multiplexer,
so an enable that opens on more edges than the loads changes nothing.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Registers behind it
     - Enable
   * - ``u_ram_*/u_write_gate``
     - the lane's gated clock
     - the SRAM's write port
     - ``snap_wen`` (a lane output register) or the lane's reset
   * - ``u_ram_*/u_read_gate``
     - the engine's gated ``clk_adp``
     - the SRAM's read port
     - that SRAM's read enable from the engine, or the engine's reset
   * - ``u_engine/u_store/g_row[r].u_row_gate``, eight
     - the engine's gated ``clk_adp``
     - row ``r``, ``TAPS`` words of 16 bits (448 flops)
     - a store write to row ``r``, or the engine's reset
   * - ``u_engine/u_corr/u_buffer_gate``
     - the engine's gated ``clk_adp``
     - buffer one, the ``TAPS + 1`` normalised lags (464 flops)
     - ``pass_end`` (a register), or the engine's reset
   * - ``u_coef_shadow/u_shadow_gate``
     - the lane's ``clk``
     - the shadow taps, the shadow table and its build sum (591 flops)
     - ``cmd_valid`` with a WRITE on ``cmd_op``, the table build, or ``rst``
   * - ``u_coef_shadow/u_one_gate``
     - the lane's ``clk``
     - ``c1`` of the sample half (12 flops)
     - ``cmd_valid`` with a COMMIT and the commit flag, or ``rst``
   * - ``u_coef_shadow/u_table_gate``
     - the lane's ``clk``
     - the tap-one table, the wrap values and ``c2`` (272 flops)
     - the first copy step (a register), or ``rst``
   * - ``u_coef_shadow/u_taps_gate``
     - the lane's ``clk``
     - taps three onwards (312 flops at ``TAPS`` = 28)
     - the second copy step (a register), or ``rst``
   * - ``u_snapshot_writer/u_word_gate``
     - the lane's ``clk``
     - the snapshot word (64 flops)
     - a capture in progress (a register), or ``rst``

The SRAM model writes only with its strobe high and holds its read data
while the read enable is low, so a gated edge loses nothing. The three
commit gates keep COMMIT's switch symbols (Coefficient sets): each group
still loads on its own step, and only the edges between loads are removed.
The lane gates take the command pins without the sequencer's busy flag, so
they open on a few more edges than the loads, and the hold multiplexers keep
the sets.

Every enable but the store's is a register output or one or two gate levels
from registers and input pins. A row gate's enable is the update unit's
write strobe decoded with the row, about 14 cells deep, against the 2.5 ns
``clk_adp`` period (+1,707 ps at SS on the synthesised netlist with ideal
clocks, an estimate). The gate sees its clock before its registers do, by the
tree below it (about 100 ps in the lane), so an enable path has the period
less that and the input budget. The lane's command pins arrive 400 ps into
the 1,250 ps cycle, which leaves more than 600 ps at SS. Every gate meets
enable setup and hold at SS and FF against its own early clock, with no
exception, and the clock report lists all of them with the nine regional
gates.

The gates stand at the centroid of the registers they drive, and the SRAM
gates beside each SRAM's clock pins, where the flow put a clock buffer
before. ``clk_adp`` had 11 ps of insertion margin in release 1.1 with the
SRAM read pins the latest sinks, so each read gate takes the place of that
buffer stage rather than adding one.

Coefficient store
~~~~~~~~~~~~~~~~~

The store's rows no longer rotate. Each row's ``TAPS`` words stay in place,
and a turn counter that runs from 0 to ``TAPS - 1`` on every ``clk_adp``
cycle of the engine's gated clock, beside the phase counter, selects the
word at each row's head through a ``TAPS``-to-1 multiplexer. Both counters
stand still while the engine's gate is closed, as the rotating rows did. A write replaces the word at the head of its row. The heads are
then those of a rotating store cycle for cycle. The phase counter is kept as
it was, and a clear restarts it. The turn counter has no reset and a clear
does not restart it, because a rotating store's rows kept turning through
both. A turn of 28 to 31 after power-up, which a rotating store has no
counterpart for, wraps to 0 on the next edge, long before the first write.
In a four-state simulation the turn stayed unknown, and so did every head,
so in release 1.2 such a simulation had to deposit a value on the turn
counter. Release 1.3 restarts the turn at every clear (Release 1.3, Store
turn). A proof on the unit compares it with release 1.1's store at ``phase``
and ``head``, cycle by cycle, from any state that corresponds and through
resets and clears (Proofs).

What it saves
~~~~~~~~~~~~~

These are plan estimates from release 1.1's tables. The runs of release 1.2
give the figures.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1 (mW)
     - Estimate (mW)
     - Why
   * - SRAM views, eight
     - 26.54
     - about 2
     - writes only while a snapshot is captured, reads only while the engine
       works on the pair (1,792 of 14,464 cycles a round)
   * - engine store
     - 2.81
     - about 0.5
     - the rows are clocked only when written, and the multiplexers change
       once a cycle
   * - correlation buffer one (buffer two, in the update unit, loads at
       each pair's start and is not gated)
     - about 0.3
     - under 0.1
     - loaded on 14 pass ends a pair at ``TAPS`` = 28
   * - a lane's coefficient sets and snapshot word
     - 1.38
     - about 0.2
     - loaded on WRITE, COMMIT and capture cycles only
   * - top, sign-off's figure
     - 125.4
     - about 90
     - lanes at about 6.9 mW each

Idle power stays the idle check's quiet figure over its own full load.
Nothing here lowers the quiet figure (1.78 mW in release 1.1), so the ratio
rises as the full load falls. With the full load's standard cells at 60 mW
the allowance is 9 mW, far above the quiet figure.

Proofs
~~~~~~

Each changed unit has a proof on SymbiYosys against release 1.1's ungated
unit, cycle by cycle at the unit's outputs, from any state and through its
resets: the snapshot SRAM wrapper with the SRAM's model, the coefficient
store, the correlation unit, the lane's sequencer with its coefficient sets
and the snapshot writer. The ICG is modelled as a latch that is open while
the clock is low. Each proof is also run on bad copies (an enable that
misses one load, a gate shut during reset), which it must reject.
``make proofs-top`` and ``make proofs-lane`` run them.

Release 1.3: spare cells, a known store turn and clock margin
-------------------------------------------------------------

Release 1.2 meets every target and its own power goals, but it is not yet a
base-layer hand-off. It has no spare cells, so any later fix needs new base
layers. The coefficient store's turn counter has no start state, so a
chip-level four-state simulation must deposit a value on it. And ``clk_adp``
insertion (347.9 ps against 350 at SS) and the clock-pin slew at TT (57.8 ps
against sign-off's 60) leave margins of 2 ps that a small change in the tree
or a better SRAM view would take. Release 1.3 puts these right at release
1.2's function, speed, power goals, outline, lane slots, SRAM cluster,
supply grid and pins, and implements both levels again with release 1.2's
stages. The lock keeps release 1.1's block-level benches and their cases.

Spare cells
~~~~~~~~~~~

A late fix is usually a few gates and a flop or two. We put groups of
spare cells into every region of both levels so that such a fix can be made
in metal alone: only wires and vias change, and every cell and fill cell
stays where it is. Every group has the same mix. Its cells are the kinds
that release 1.1's marker ECO and the flow's own repairs used, at the drive
strengths that both levels' cells mostly use in release 1.2's final
databases, in LVT, the Vt that synthesis maps every flop, clock buffer and
tie to and that any later ECO would take first:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx1``
     - 2
     - inversion, and the select of the multiplexer
   * - ``BUFx2``
     - 2
     - repeaters, port and slew fixes
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 1 each
     - two-input logic, and wider gates built from them
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or and or-and terms (an input pair tied gives AOI21, OAI21)
   * - ``XOR2x2``
     - 1
     - parity and compare
   * - ``AO22x1``
     - 1
     - the 2:1 multiplexer, with one of the inverters on its select, because
       the kit has no multiplexer cell
   * - ``SDFHx1``
     - 4
     - scan flip-flops, D, SI and SE tied low
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the group's own ties
   * - group
     - 18
     -

Every input of a spare is tied to its own group's tie cells and every
output is left open. Every spare but the flops is ``dont_touch``, so timing
repair, power recovery and the ECO stages never resize, swap or remove
them. The flops are left free because the tree builder stops on a
``dont_touch`` sink, and power recovery skips them by name.

Release 1.1's marker needed, for one port, four flops on the port's
ungated clock, thirteen gates and one output buffer: five inverters, two
NOR2, one each of NAND2, AND2, OR3, OR4, OA21 and AO21 (run top-wake-eco-1).
Built from the mix, OR4 takes three OR2, OR3 a NOR2, an inverter and a
NAND2, OA21 an AND2 and an AO22 (``(a & c) | (b & c)``), and AO21 one AO22.
That is six inverters, one buffer, two NAND2, three NOR2, two AND2, three
OR2 and two AO22, which three groups hold. So the LPI, host and engine
regions each get at least three groups, and at least four spare flops on
every clock that the region's own registers use.

Spare flops take the clock at the point of the tree where the region's own
registers take it, so that an ECO that uses one changes no clock net. Each
is a sink of its tree like any other register, balanced with the region's
registers.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Spare flops
   * - lane
     - 12, on a 3 by 4 grid over the core
     - 48 on the lane's ``clk`` (behind the regional gate at the top)
   * - link ``a0`` to ``b3``
     - 2 each (1 in ``a3``, whose region stops at the SRAM cluster)
     - half on the link's gated lane clock and half on its ungated port
       clock (reset synchroniser and gate enable register)
   * - LPI control
     - 3
     - 6 each on the ungated ``clk_a`` and ``clk_b``. Its ``clk_adp``
       registers stand in the engine region beside the gate, where the
       engine's ungated spare flops serve them
   * - host
     - 3
     - 12 on ``hclk``
   * - engine
     - 9, on a grid over each of its two boxes (the band and the east
       column)
     - 4 on the ungated ``clk_adp`` of the clear latch, in the group nearest
       the gate, and the rest on the engine's gated ``clk_adp``

The engine's ungated flops stay in one group beside the gate and the
ungated registers, because a spare flop on the ungated ``clk_adp`` elsewhere
in the band would need a branch of its own, delayed to the gated
registers, on the tree whose margin this release recovers. The read bus
stages in the SRAM cluster's columns get no group of their own. A fix
there takes a group of the LPI or engine region, 45 to 80 um away, and
pays a repeater.

An unused spare flop is in no chain, since a chain through it would change
when the flop is used. The scan rule becomes: every flop is on a chain but
the reset synchronisers' first two stages and the unused spare flops.

About 1% of each level's cells are spares. The lane has 21,698 synthesised
cells (run top-r12-release-1), so it gets 12 groups (216 cells). The grid
points are 22.9 um apart in x and 17.1 um in y, so no cell is more than
about 15 um from a group against the aim of 20. The top has 42,056
synthesised cells (the same run), so 1% is about 23 groups. The regions'
shapes ask for more: a grid point reaches 26 um, which keeps every cell
within 30 um of a group once detailed placement has moved them, and a link
region is a lane wide (70.7 um), so it takes two. That gives 30 groups (540
cells, 1.3%): 15 in the links, three each in the LPI and host regions and
nine in the engine. Each region's grid is derived from its boxes, found by
query and taken one rectangle at a time, because the engine region is
L-shaped and a grid over its bounding box would put groups on the lanes and
none in the east column.

The groups are created and placed by script as the last step of the global
placement stage of each level, each group's cells in a small cluster at its
grid point and added to its region's group, so that CI's placed database
holds them and detailed placement legalises them with the rest. Spares need
no entry in sign-off. Their leakage and the spare flops' clock pins are in
every power figure: about 0.5 mW at full load and a few uW in quiet
(estimates from release 1.1's flop power), against the 100 mW goal and the
idle allowance.

The floorplan and scan check counts, per region, the groups, each group's
mix and Vt, the spread, the ties, ``dont_touch`` and the spare flops per
clock (traced to the clock port), and holds the scan rule above. It runs in
CI on the lane's placed database and in ``make signoff`` on both levels'
final databases, and it fails on a copy of the lane's placed database with
one group removed. The integration notes carry a generated table of the
groups (region, position, cells) from the final database.

A metal-only ECO uses a group by cutting its tie wires and routing its
inputs and outputs. It runs on the final database under its own sign-off
configuration, whose ``[frozen]`` table keeps ``base_layers``, so any
change to a cell, a fill cell or a base layer fails it.

Store turn
~~~~~~~~~~

A store clear now restarts the turn counter with the phase counter, on the
edge at which the clear clears every pair's valid bit (the clear's start
pulse drives all three). The restart moves which word of a row sits at its
head, so it is safe only if no moved word is read as a coefficient
afterwards. That holds for this reason:

- While a pair's valid bit is clear, the update unit reads a tap's word as
  zero until the running update has written it: taps below the sweep read
  the store, which holds their new values, and the rest read zero.
  Disabled taps always read zero. This is the Arithmetic's order, so the
  first update after a clear gives the same coefficients as before.
- The first update after the clear writes every word of the pair's row,
  disabled taps included (with zero), before it sets the valid bit at its
  end.
- The coefficient window takes its word and the valid bit on one edge, and
  returns zero while the bit is clear, so a window read that waits for its
  tap across the clear returns zero.
- ``rst_adp_n`` restarts neither counter and neither drops nor splits a
  clear: the start pulse is one cycle and does all three.

So the first read of any word after a clear is of a value written after
it, at the position that the new turn gives it.

A clear follows every ``hresetn``, so the turn is known from the first
reset on, and a four-state simulation needs no deposit. The first read of
a valid row through the turn is the coefficient transfer after pair 0's
first update. Pair 0's second update is the first to read a valid row in
the arithmetic, about one round (14,464 cycles at ``TAPS`` = 28) after its
first, and pair 7's second COMMIT comes after about 30,500 ``clk_adp``
cycles, the snapshot and configuration at the start included. The top's
four-state check therefore runs until the second COMMIT has been
acknowledged on all eight links, with a bound that fails if that is not
reached. It fails if a store head is unknown while a valid row is read or if
a decision or soft sample is unknown, and it must fail on release 1.2's
store without the deposit. The store's proof compares it with release
1.2's store: equal heads for every pair whose valid bit is set, through
resets and clears.

``clk_adp`` trunk
~~~~~~~~~~~~~~~~~

``clk_adp`` must come in at least 15 ps under 350 ps at SS on the final
top, that is at most 335 ps, with the SRAM read pins still on the
typical-only view, so the figure stays an estimate.

Release 1.2's 347.9 ps is set by a read bus register in the SRAM cluster's
column 1, behind the westmost trunk stop (run top-clock-adp-2, from the
final database at SS). The pin, the root mux and the engine's gate take
62.9 ps, the four trunk stages from the drive buffer at the east pin to the
column tap 211.9 ps over 336 um, and the column's tap and tree 73.1 ps. So
the trunk is where the time goes. Its nets had the rule of double spacing,
but the router put them on M4 and M5 at the minimum width (20.3 ohm/um on
M4), while the tree stage estimated them on M6, so the routed trunk came
out about 15 ps later than the tree stage's figure.

The trunk is one wire from the drive buffer to the cluster stop on M6, the
horizontal layer above the lanes' M5, under the rule ``clock_trunk``:
double spacing on M4 to M7 at the minimum width. The register gates and
the engine's east tap hang on feed buffers beside the drive buffer and
each repeater, so the trunk's own net carries only the trunk and the
stops' taps. M7 is vertical in the kit, so it serves only the short hops at
the buffers. Global route takes the trunk nets from a route with the clock
layers at M6 and M7. The SRAM branches and the pin stay where they are.

The first whole run of release 1.3 (run top-r13-1) had the wire at 0.16 um
and two spans of 160 um. The flow's extraction, and sign-off's, which uses
the same rules, read the wide wire at M6's minimum-width resistance
(13.8 ohm/um with its vias on the repeater's 210.6 um net, 0.120 fF/um),
because the kit's rules know one width on M6. The estimates at 2.4 ohm/um
put the cluster's branch about 27 ps early at the balance stage, so the
final skew was 83.9 ps against 80, the far end of a span took 107.8 ps of
slew at TT, and the wide wire's spacing broke the technology LEF's table
(0.072 um beside an M6 wire wider than 0.033 um). Its final insertion was
331.4 ps. So the trunk now has:

- the minimum width, whose spacing the LEF's table allows, and double
  spacing for less coupling;
- three spans of about 107 um (a repeater every 120 um or less) from the
  drive buffer near x = 670 um through repeaters near x = 563 and 456 um to
  the cluster stop at x = 348.7 um, so that the far end's slew stays under
  release 1.2's ``clk_adp`` tree figure;
- estimates at the extraction's figures: the tree stage times the trunk
  nets at 13.8 ohm/um and 0.120 fF/um (run top-r13-1's extraction) where
  the layer gives 11.9 and 0.176;
- the 24 ps that run top-r13-1 added ahead of the trunk taken back: the
  root mux drives only the gate and one buffer beside it, which feeds every
  ungated branch (the mux drove 45.7 um and took 52.7 ps there, 36.7 ps in
  release 1.2), and the gate is an ICGx4, with the same clock pin load as
  the ICGx2 and more drive for the drive buffer and its feed (31.7 ps on
  ICGx2 there, 23.7 in release 1.2).

Balance. The gated registers' mean is mostly the store's rows by the
trunk's east end, and a branch at the far end can't be made earlier, so
balanced to that mean the cluster's columns stayed 80 ps or more after the
rows. The tree and balance stages now delay each ``clk_adp`` branch to at
least the latest branch without delay buffers less 20 ps, and the ECO's
first session, on the routed top's extraction, brings every ``clk_adp``
register branch to at most one delay buffer (about 16.5 ps) under that
latest branch less 15 ps, adding or taking off delay buffers, and never
past it. The insertion is still the latest
branch, the cluster's column taps; the skew is that lag and the spread
inside the branches.

Tree slew. The same session times each net of the top's own trees on the
routed extraction at SS against a target per tree (clk_a 74, clk_b 60,
clk_adp 84 and hclk 98 ps, below release 1.2's figures at SS and TT) and
mends each net over it once: a root mux's single load, the tree's root
buffer, moves next to the mux, and a buffer takes the next size of its
kind. A net whose slew is the wire's, such as a long feed to a delay
chain, keeps it; that needs a repeater or another place in the layout.

.. list-table:: ``clk_adp`` budget at SS
   :header-rows: 1

   * - Stage
     - Release 1.2, final top
     - Run top-r13-1, final top
     - Release 1.3, plan
   * - pin, root mux and gate
     - 62.9 ps
     - 86.9 ps
     - about 65 ps
   * - drive buffer to the column tap's input
     - 211.9 ps, four stages on M4 and M5
     - 175.4 ps, three stages on M6
     - about 180 ps, four stages on M6
   * - column tap and its tree
     - 73.1 ps
     - 69.1 ps
     - about 70 ps
   * - insertion
     - 347.9 ps
     - 331.4 ps, skew 83.9 ps
     - about 315 ps against 335, skew under 80 ps

The trunk's change moves the read bus registers and SRAM read pins on the
cluster stop earlier than the engine registers on the stops east of it by
a few picoseconds more than before. Their paths to the engine are the
ones that could lose hold, at FF above all, since wire delay shrinks less
than cell delay there. Sign-off's hold at SS and FF and the flat timing
check judge them on the final top.

Clock slew
~~~~~~~~~~

Sign-off's bar is 60 ps at TT on clock pins, and the SDCs set no
clock-path slew limit. The final top holds at most 55 ps on clock pins at
TT. Release 1.2's worst clock pins at TT are the links' ungated registers
(link a3's reset synchroniser at 57.8 ps, link b1's at 54.4 ps), which one
BUFx2 beside the link's tap drove over up to 48 um of M2. A BUFx4 at their
centroid drives them now, with the branch's delay chain in front of it.

Longer trunk spans raise the slew at the trunk buffers' own inputs, which
the clock-pin bar does not see, so the clock report gives the worst slew
over every pin of each clock tree (root mux, buffers, inverters, gates,
muxes, the lanes' trees and clock pins) at SS and TT in both modes. A tree
may not exceed release 1.2's figure there, from its final top at SS and TT:
82.6 and 76.9 ps on ``clk_a``, 83.6 and 63.6 ps on ``clk_b``, 90.8 and
87.7 ps on ``clk_adp``, 103.7 and 71.2 ps on ``hclk`` (run top-clock-adp-2,
on a copy of run top-r12-release-1's final top). Pins on the SRAMs rest on
their typical-only view, so their figures are estimates. The lane's own
clock pins are the lane's sign-off, which holds them to 60 ps at TT.
