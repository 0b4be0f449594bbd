Cobh-RTM specification
======================

Cobh-RTM carries one direction of eight lanes of a PCIe 5.0 retimer, from the
receive PHY to the transmit PHY, at 2.5 to 32 GT/s. It is built in ASAP7 for
1.125 GHz at the slow corner (SS, 0.63 V, 100 C). An x16 retimer uses four of
these blocks, two for each direction. The ports, word formats and registers
are given in "Cobh-RTM interfaces", which you should read alongside this
page.

Data flow
---------

Each lane is a hardened partition, ``rtm_lane``, placed eight times
(``u_lane0`` to ``u_lane7``, left to right). On its own ``rx_clk`` a lane
aligns the PHY words to symbols or blocks, decodes or descrambles them, tags
each 32-bit word with an 8-bit tag and writes it into a receive FIFO that
crosses into ``core_clk``.

The top, ``cobh_rtm``, pops the receive FIFOs of all active lanes together, so
that each 320-bit row of the lane-aligned buffer holds the next word of every
lane. Rows are read back when every active lane holds a transmit credit. Each
lane's slot goes back into its partition, where SKP ordered sets are edited
and the word crosses into ``tx_clk`` through a transmit FIFO. The transmit
path scrambles or encodes the words and gears them out to the PHY.

The link sequencer in the top drains, idles, relocks and refills the lanes
through rate changes. It makes every SKP decision for all lanes at once, so
every lane edits the same SKP ordered set.

Lane partition
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - Receive capture
     - rx
     - Registers ``rx_data`` in the south rows.
   * - Bit aligner
     - rx
     - At 8b/10b it finds COM at any bit offset, locks after a second COM at
       the same phase and gears 10-bit symbols into words. At 128b/130b it
       locks on one EIEOS, or on 8 valid headers in a row at one offset, and
       moves its block boundary to every EIEOS. The words of a block that an
       EIEOS cuts short are dropped, so the lane forwards whole blocks only
       and stays level with the other lanes. A block whose words have all
       been taken when the EIEOS arrives is forwarded, and of a SKP ordered
       set cut after more than three words only the last three are dropped.
       It follows SKP ordered sets of
       8 to 24 symbols by ending the block at the word that starts with
       SKP_END. Both barrel shifters are two registered stages.
   * - 8b/10b decode
     - rx
     - Four symbol decoders with running disparity and code errors.
   * - Descrambler and detect
     - rx
     - The lane's LFSR, ordered-set kinds, the data rate field of TS1/TS2,
       EIOS and EIEOS.
   * - Receive FIFO
     - rx to core
     - ``FIFO_DEPTH`` x 40 bits, armed at a lane alignment marker. The
       aligner passes no word while it is unlocked, but the FIFO stays
       armed, so a lane that locks again writes on without the words that
       its line lost and is out of step with the other lanes until the next
       flush (see "Lost line").
   * - Core side
     - core
     - Boundary flops, pop, SKP editor, transmit FIFO write, credits and
       status.
   * - Transmit FIFO
     - core to tx
     - ``FIFO_DEPTH`` x 40 bits.
   * - Scrambler, encoder, gearbox
     - tx
     - The same LFSR rules, four 8b/10b encoders, the gearbox to 32-bit PHY
       words and ``tx_idle``. The stream ends at an IDLE marker, or where
       the FIFO runs empty after an EIOS.

The aligner loses lock after 4 code or disparity errors within 16 symbols at
8b/10b, or after 4 invalid headers within 16 blocks at 128b/130b. While
locked at 8b/10b, two COMs in a row at one phase off the symbol grid also drop
lock, and the aligner hunts again, because TS1 and TS2 decode without errors
at any shift. The receive
pipeline is 6 ``rx_clk`` cycles from pin to FIFO write, and the transmit
pipeline 4 ``tx_clk`` cycles from FIFO read to pin.

At 8b/10b the words are framed on the COM that the aligner locks on, but a
SKP edit upstream, or a lock on SKP ordered sets in data, can leave every
TS1 and TS2 COM in symbol 1 to 3, where it can never be a marker. While the
lane's receive FIFO is not armed, the aligner therefore moves its word
boundary to every COM on its symbol grid that is not already in symbol 0.
The move drops or repeats up to three symbols, and the decoder learns the
running disparity again from the moved word. Nothing is written before the
marker, so no forwarded word is affected. Once the FIFO has armed, the word
boundary stays where it is until lock is lost.

The comma search reports the first COM of each 32-bit ``rx_clk`` word. A SKP
ordered set of two or three symbols can put the next set's COM in the same
search word, 20 or 30 bits behind its own. The aligner then takes the word
that holds both COMs as usual, and in the next cycle it takes a word that
starts at the second COM. This word starts up to 12 bits before the oldest
window word, so the aligner keeps the upper 16 bits of the word before it.
In the cycle of that move the search reports the next 32 bits. When a COM
there falls in symbol 2 or 3 of the moved word, the aligner takes a word that
starts at that COM instead, and it moves to a second COM in those 32 bits in
the cycle after. A run of short SKP ordered sets back to back is followed in
this way until the TS1 or TS2 behind it starts a word.

Scrambling
~~~~~~~~~~

The 128b/130b LFSR uses G(X) = X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1 in
Galois form. State bit *i* is the coefficient of X^i, and one step multiplies
the state by X modulo G(X). The key bit for a line bit is state bit 22 before
the step, so from state 1 the state after 23 steps is 0x210125. Symbols are
scrambled least significant bit first, eight steps a symbol.

The LFSR is loaded with the lane's seed (lane number modulo 8) at reset, after
the last symbol of every EIEOS, and on the transmit side when the transmitter
leaves idle. The descrambler takes the EIEOS kind from the aligner's search
rather than from symbol 0, and the transmit side reseeds on the kind that the
block carries. The LFSR advances 8 bits for every symbol of every block except
a SKP ordered set. Data-block symbols are scrambled, and of the ordered sets
only symbols 1 to 15 of TS1 and TS2. The sync header is neither scrambled nor
counted. The transmit and receive LFSRs see the same symbols, because SKP
symbols never advance them, so the forwarded bits are unchanged.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - Lane-aligned buffer (``u_buffer``)
     - buffer gate
     - Five ``sram_64x64`` wrappers form 64 rows of 320 bits. SRAM *j* holds
       row bits 64j+63 to 64j, and lane *k* holds bits 40k+39 to 40k. At
       8b/10b a COM or SKP symbol that a line error changed on some of the
       active lanes is repaired as the row is read (see "SKP").
   * - Lane boundary (eight)
     - lane gate
     - The top's flops next to each lane, the pop counter and the lane's
       credit counter.
   * - Link sequencer (``u_sequencer``)
     - core_clk
     - States, active mask, gate enables, SKP decisions, ``phy_rate``.
   * - Peer handshake (``u_peer``)
     - core_clk
     - ``peer_out`` and the three ``peer_in`` ports, registered.
   * - Register port (``u_regs``)
     - reg_clk and core_clk
     - Four-phase port on ``reg_clk``, registers on the ungated ``core_clk``.
   * - Clock gates
     - core_clk
     - Nine ``clock_gate`` wrappers (eight lanes and the buffer), each
       enabled by one top flop that resets to 1.

A row is written in the cycle in which the popped words of all active lanes
arrive. Pops are issued to all active lanes in the same cycle, when every
active lane's ``rx_level`` less its pops in flight is above 0 and the buffer
has room. A row is read when every active lane holds a credit, the sequencer
allows reads and the buffer holds a row whose SKP flags have been queued (see
"Set starts"). A row can therefore be read from the second cycle after the
one in which it is written, where release 1.1 read it from the first. An
inactive lane's slot is written with valid = 0 and its credits are ignored.
The top holds a lane outside the active mask flushed, so its transmitter is in
electrical idle until the lane rejoins the mask at the next RELOCK. The
macro's Liberty is typical only, so timing through it is derated by 10%, and
power figures that rest on it are estimates.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional period
     - Shift period
     - Setup / hold uncertainty
   * - ``core_clk``
     - chip PLL, north edge
     - 0.888889 ns
     - 10 ns
     - 30 / 10 ps
   * - ``rx_clk_0`` .. ``rx_clk_7``
     - PHY recovered clock
     - 1.0 ns (12.8 ns at 2.5 GT/s)
     - 10 ns
     - 30 / 10 ps
   * - ``tx_clk_0`` .. ``tx_clk_7``
     - PHY transmit clock
     - 1.0 ns
     - 10 ns
     - 30 / 10 ps
   * - ``reg_clk``
     - management controller
     - 10 ns
     - 10 ns
     - 300 / 10 ps

There are two modes. ``func`` is timed at 32 GT/s, and lower rates only slow
``rx_clk`` and ``tx_clk``. In ``shift``, ``scan_en`` and ``test_mode`` are 1
and every clock runs at 10 ns. All clocks are asynchronous to each other.
Every crossing goes flop to flop through ``sync_bit`` or a Gray pointer, and is
bounded by ``set_max_delay -ignore_clock_latency`` of the smaller period with
``set_false_path -hold``. The peer handshake is synchronous, because the four
blocks share ``core_clk``.

Resets
------

Each domain has one asynchronous, active-low reset (``core_rst_n``,
``reg_rst_n``, ``rx_rst_n_<i>``, ``tx_rst_n_<i>``) and its own ``reset_sync``,
which asserts at once and releases after two edges. Flops take a synchronous
reset from it, because the kit has no scan flop with an asynchronous reset.
``test_mode`` holds every synchronizer output released. What a reset of each
domain alone does is given in "Cobh-RTM interfaces", section "Resets".

Crossing FIFO reset
~~~~~~~~~~~~~~~~~~~

A pointer reset on one side alone would show the far side a Gray pointer that
jumps by several bits (01101 to 00000 reads as 26 words), so each FIFO resets
both sides together. Each side runs this protocol on its own clock:

#. The side enters reset while its own reset is asserted (on the core side
   also while ``lane_flush`` is held) or while it sees, through a
   synchronizer, that the far side is in reset.
#. In reset it clears its pointer on a clock edge and sets a *cleared* flop.
   The flop is itself cleared when the reset begins, so it reports a clear
   made during this reset only.
#. It leaves reset when its own reset is released, the far side's *cleared*
   flag has arrived through a synchronizer, and the far side is no longer in
   reset.

Until it leaves reset a side is empty and not ready: it accepts no word,
offers none and counts no credit. A stopped far clock never sets *cleared*, so
the side stays not ready, and the sequencer sees it as ``status[2]`` or
``status[3]`` = 0. When both sides are released together, each sees the other
cleared and out of reset, so neither waits for the other.

Receive overflow
~~~~~~~~~~~~~~~~

A receive word that finds the FIFO full is dropped, and the lane shows it as
``status[8]`` (rx_overflow). The event crosses from ``rx_clk`` into
``core_clk`` as a toggle, which merges events less than 6 ``rx_clk`` cycles
apart. A merged event can therefore leave up to 5 cycles after its word was
lost, which is 64 ns at 2.5 GT/s.

An overflow counts only in the FIFO epoch in which it happened. An epoch
begins when both sides leave reset and ends at the next flush or reset, which
discards the words in the FIFO and clears ``status[8]``. Two rules keep each
event inside its epoch:

* On ``rx_clk``, a merged event that has not yet left is dropped as soon as
  the write side is not ready.
* On ``core_clk``, the event waits one cycle after its synchronizer and is
  ignored while the read side is not ready.

Without them, lanes that waited in RELOCK for a late lane showed rx_overflow
after the re-flush although nothing was lost. The flush ends within a few
core cycles, because the read side goes down at once, but at 2.5 GT/s the
write side goes on dropping words for about three ``rx_clk`` cycles before it
sees the flush, and the late events arrived after the sticky bit was cleared.

The reset handshake guarantees that no event of an old epoch reaches the next
one. The last event of an epoch leaves on the ``rx_clk`` edge on which the
write side stops being ready, or earlier. The read side is ready again only
after three crossings: the write side's HOLD into ``core_clk``, the read
side's CLEARED into ``rx_clk`` and the write side's RELEASED into
``core_clk``, each through two synchronizer stages and a step of the phase.
That is at least 7 ``core_clk`` edges and 3 ``rx_clk`` edges. The event needs
one crossing, the edge detect and the one-cycle wait, at most 5 ``core_clk``
edges, so it is always ignored, at any ratio of the two clocks. The wait
also covers a flip made on the very edge on which the write side enters
reset, which crosses alongside that HOLD and would otherwise arrive up to one
cycle before it.

Power-up can leave one side of a FIFO in RELEASED and the other in CLEARED,
and a reset never steps a phase backwards. A side whose reset ends in
RELEASED starts a second round only if it has seen the far side leave
CLEARED during the reset. Otherwise the round under way clears both pointers
after the reset, and a second round would take the ready bit away again just
after it first rose, which the sequencer would take for a lane-domain reset
and relock the block one RELOCK timeout later.

The EIOS and the transmit underrun follow the same two rules. Only an EIOS
that the receive FIFO writes is an event, because one that arrives before
the marker ends no forwarded stream, and after a restart it would end the
new stream before it started. The underrun toggle is dropped on ``tx_clk``
once the transmit FIFO's read side is not ready, and the core side ignores
the event while the write side is not ready, so the underrun of a stream
that a flush cut does not show in the next epoch.

The line events (realigned, TS, symbol error and the rate request) do not
belong to the words of the FIFO, and an EIEOS move just after a flush must
still show. They count from the end of a flush, even before the FIFO is
ready again. They are ignored only while the receive FIFO is not ready
outside a flush, because a receive reset returns every toggle to 0, and the
flip would otherwise read as an event. A reset that finds the FIFO ready
makes the flip on the ``rx_clk`` edge on which the write side enters reset,
so with the one-cycle wait the flip arrives after the read side has seen that
reset. A receive reset that comes while the FIFO is still coming out of a
flush can show its flips.

A real overflow is still reported. A fresh FIFO is empty, so the first
overflow of an epoch comes at least ``FIFO_DEPTH`` writes (18 or more) after
the write side becomes ready. By then the toggle has been quiet for longer
than the 6 ``rx_clk`` cycles in which events merge, so that overflow leaves at
once and only the events merged behind it can be dropped. It is lost only if the epoch ends within a few cycles,
and then the flush clears ``status[8]`` as it always did. An overflow before
the first ``rx_pop`` after a flush is held back until that pop, because an
early lane that overflows in RELOCK is flushed again before any word is
forwarded.

Link sequencer
--------------

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Rows written
     - Rows read
     - SKP decisions
     - Gates
   * - FORWARD
     - 0
     - yes
     - yes
     - after the third credit window of FORWARD
     - open
   * - DRAIN
     - 1
     - no
     - yes
     - no
     - open
   * - IDLE
     - 2
     - no
     - no
     - no
     - closed, a lane's reopens when its ``rx_idle`` falls
   * - RATE_CHANGE
     - 3
     - no
     - no
     - no
     - open
   * - RELOCK
     - 4
     - no
     - no
     - no
     - open
   * - REFILL
     - 5
     - yes
     - no
     - no
     - open

.. list-table::
   :header-rows: 1

   * - From
     - To
     - When
   * - reset
     - RELOCK
     - ``core_rst_n`` released. All lanes active, rate 0.
   * - RELOCK
     - REFILL
     - Every active lane locked, flushed, ready and armed within the allowed
       skew, unless a paired block rejoins its partner (see "Relock of one
       block").
   * - REFILL
     - FORWARD
     - The rows written or popped reach the watermark plus 16 less the loop
       rows of the rate (WATERMARK, reset value 4 rows, and LOOP_ROWS in the
       table below), or every active lane reports EIOS.
   * - FORWARD
     - DRAIN
     - Every active lane reports EIOS (``status[1]``) or has its synchronized
       ``rx_idle`` = 1.
   * - DRAIN
     - IDLE
     - Buffer empty, IDLE marker sent, every active lane holds 16 or more
       credits and reports ``tx_idle``.
   * - IDLE
     - RATE_CHANGE
     - No lane's ``rx_idle`` has fallen since DRAIN began, the target rate
       differs from the current rate, and every peer shows drain_done with
       the same target rate.
   * - RATE_CHANGE
     - IDLE
     - In a change from IDLE, 16 core cycles after ``phy_rate`` and
       ``rate`` took the target.
   * - IDLE
     - RELOCK
     - Some lane's ``rx_idle`` has fallen since DRAIN began. The rate stays
       as it is.
   * - RELOCK
     - RATE_CHANGE
     - A lock or arm wait ends at its timeout with no active lane locked or
       armed, after an electrical idle and on a line that was active through
       the wait (a step of a rate hunt, see "Rate hunt").
   * - RATE_CHANGE
     - RELOCK
     - 127 core cycles after a hunt step took its rate.
   * - any
     - RELOCK
     - ``status[2]`` or ``status[3]`` of an active lane falls outside a flush
       (a lane-domain reset). Everything is flushed first.
   * - REFILL, FORWARD
     - RELOCK
     - A lane that lost its line is locked again and reports a TS1 or TS2
       (see "Lost line"). Everything is flushed first, as for a lane-domain
       reset.
   * - REFILL, FORWARD
     - RELOCK
     - In a paired block, the partner's peer word shows the relock code,
       which it did not show in the cycle before (see "Relock of one
       block"). Everything is flushed first, as for a lane-domain reset.

RELOCK has three waits, each bounded by RELOCK_TIMEOUT (reset value 0x10000
core cycles, about 58 us) from its start:

#. Every active lane reports locked. ``lane_flush`` is held through this
   wait. Lanes still unlocked at the timeout leave the active mask. After a
   lane-domain reset in DRAIN or RATE_CHANGE the wait also lasts until some
   lane's ``rx_idle`` has fallen since DRAIN began. The lanes can still be
   locked on the stream that is ending, and a flush before its EIOS would
   let them arm on a marker of that stream and drain again at once.
#. All eight lanes are flushed (``lane_flush`` for at least 4 cycles and until
   every lane shows both ready bits 0), the buffer is emptied, credits are
   reloaded to 16 and the set-start parity and any decision are cleared
   (SKP_COUNT keeps its value). Then every active lane must show both ready
   bits 1. At the timeout the lanes that are not ready leave the mask, and
   the others are flushed again, because they may have armed and overflowed
   their receive FIFOs while they waited.
#. Every active lane arms (``status[12]``). The sequencer notes the cycle in
   which each lane's bit rises. When all have armed, it compares the first
   and last. If they differ by more than the allowed skew, it flushes again
   and repeats this wait. The allowed spread is 4 core cycles at 32 GT/s, 8
   at 16 GT/s, 12 at 8 GT/s and 32 at 8b/10b (see "Lane skew"). At the
   timeout the lanes that have not armed leave the mask, and the others are
   flushed again, because their receive FIFOs have overflowed while they
   waited.

If the mask becomes empty, RELOCK starts over with all lanes, or moves to
another rate when the conditions of a rate hunt hold. The re-flush is not
limited, so a link whose lanes arm on different markers every time stays
in RELOCK, which STATE shows. The allowed skew at 8b/10b covers one
``rx_clk`` period of gearing jitter at 2.5 GT/s (14.4 core cycles) with the
line skew. It cannot separate two TS1 at 5 GT/s, which are only 36 core
cycles apart before that jitter, so at 8b/10b only the first TS1 or TS2 after
a SKP ordered set is a marker.

The EIOS of an L0s entry takes the sequencer through DRAIN and IDLE, and the
exit through RELOCK, so the lanes need a marker in the exit. L0s is not
supported at 8b/10b, and you must keep it disabled on links through this
block at 2.5 and 5 GT/s. An 8b/10b exit sends only FTS ordered sets, one SKP
ordered set and data, so no lane finds a marker, and the ports leave L0s
through Recovery, whose TS1s arm the lanes.

At 128b/130b the lanes lock on the first EIEOS of the exit and RELOCK
flushes them after that, so they arm on the block after the next EIEOS and
forward nothing before it. The exit repeats the EIEOS after every 32 FTS and
after the last FTS. At 16 and 32 GT/s L0s therefore works only with an N_FTS
of 33 or more, and the receiving port gets 32 FTS fewer than it asked for. At
8 GT/s the flush can end while the first EIEOS is still in the receive path
of some lanes, which then arm on it, and RELOCK flushes again once the others
have armed on the EIEOS after the 32nd FTS, about 550 ns later. The stream
then starts after the EIEOS that follows the 32nd FTS or the 64th, so at
8 GT/s L0s works only with an N_FTS of 65 or more, and the receiving port gets
up to 64 FTS fewer. Each port must therefore ask for at least 32 FTS more than
its receiver needs, or 64 more if the link can run L0s at 8 GT/s. With a
smaller N_FTS the forwarded stream can hold no FTS. It then starts at the SDS
(at 32 GT/s, where each EIEOS comes twice, at the second EIEOS before it), or
at 8 GT/s only at the ports' Recovery, and the ports leave L0s through
Recovery. RELOCK must end within the first 32 FTS (130 ns at 32 GT/s, against
17 core cycles at least for RELOCK itself), so
``rx_idle`` must fall early in the exit. No run of the testbench covers an
L0s exit.

In DRAIN the sequencer keeps popping until the last word of the EIOS of the
lowest active lane is in the buffer, because the PHY can raise ``rx_idle``
before the EIOS has crossed the receive path. At 8b/10b that is the word of
the EIOS's COM or the word after it, by the rule of "Cobh-RTM interfaces",
section "Lane word and tag". Without an EIOS, pops stop once
no row has been written for 16 core cycles at 128b/130b or 48 at 8b/10b. It
then reads out the remaining rows and writes the IDLE marker into every
active lane's next slot, which costs one credit like a word. It waits for all
credits back as well as ``tx_idle``, so that a ``tx_idle`` reported before the
stream started cannot end the drain early. A lane may hold more than 16
credits at that point, because credits follow its SKP edits. Drain
completion is reported to the peers as drain_done.

REFILL counts the rows popped as well as those written, and it stops popping
as soon as that count reaches its target, so that pops in flight do not carry
the fill past it. FORWARD follows within three cycles, so the receive FIFOs
gain at most three words while pops pause. An EIOS on every active lane ends
REFILL early, because the fill would otherwise stay short and the link would
never drain.

The target of REFILL, its promise, is the watermark plus 16 less LOOP_ROWS.
FORWARD reads one row for each credit, so 16 rows leave in its first 16
cycles, and no credit comes back until the first word has gone round the
credit loop. The rows that arrive in that time refill the buffer, so the
promise leaves them out. The promise is formed from WATERMARK and the rate
into a register, so REFILL follows a change of either a cycle late.

At 32 GT/s LOOP_ROWS comes from the credit loop trace (see "Latency and
credits"). The first credit that returns does not wait in the counter,
because the reads are not yet held back by credits, so it can be spent 11
core cycles after the first read, sooner than the loop in use. In that time
9.6 rows arrive at 0.875 rows a cycle, and one more row covers the wait for
the slowest lane's credit, which gives 11. With 12 the words held settled at
the target or a row below it, the first decision was an add at some phases,
and ``latency_refill`` reached 40.56 ns at one phase.
Below 32 GT/s LOOP_ROWS is the number of rows that arrive in the 12.8 ns of
the loop in use at 32 GT/s, at the word rate of the lanes, rounded down. The
``tx_clk`` cycles of the loop are longer there, so more rows arrive than the
table counts and forwarding starts a few rows higher. The first decisions
remove them, and the latency is limited only at 32 GT/s. The reserved rate
codes 5 to 7 take 0.

.. list-table::
   :header-rows: 1

   * - Rate
     - Words per ns
     - Rows that arrive in the loop
     - LOOP_ROWS
     - Promise at the reset watermark
   * - 32 GT/s
     - 0.985
     - 9.6 in 11 core cycles, plus 1
     - 11
     - 9 rows
   * - 16 GT/s
     - 0.492
     - 6.3 in 12.8 ns
     - 6
     - 14 rows
   * - 8 GT/s
     - 0.246
     - 3.2 in 12.8 ns
     - 3
     - 17 rows
   * - 5 GT/s
     - 0.125
     - 1.6 in 12.8 ns
     - 1
     - 19 rows
   * - 2.5 GT/s
     - 0.0625
     - 0.8 in 12.8 ns
     - 0
     - 20 rows

At 32 GT/s the fill settles about a row above the watermark, at 5 rows with
21 to 22 words held in the trace in "Decisions", inside the band that the
SKP decisions hold (see "Watermark"). Release 1.1 filled to the watermark
plus 16 at every rate, so at 32 GT/s it started forwarding 11 to 14 rows
above the watermark.

In IDLE the nine gates close. The sequencer watches ``rx_idle_<i>`` through
its own synchronizers on the ungated clock, because the lanes' status is
frozen behind their closed gates. A lane's gate reopens when its ``rx_idle``
falls, and the buffer gate when any lane's does. The PHY must raise
``rx_idle`` after EIOS for the link to leave IDLE.

The target rate is latched at IDLE entry, and the four blocks settle on the
lowest of their targets before any of them changes rate (see "Cobh-RTM
interfaces", section "Rate change"). Each block sees only its own
direction's training sets, so the two directions can latch different rates,
and a line error in a rate identifier can lower one block's target. The
peers' words are registered as a flag that all show drain_done, a flag that all
show one target, and the lowest of their targets. Only the compare with the
block's own target is made in the cycle of use, because that target changes
at IDLE entry and whenever a lower one is taken. A compare with the target
of the cycle before would let a block change rate on the target that it held
before IDLE (T2 in "Rate handshake model").

Because a falling ``rx_idle`` takes the block from IDLE to RELOCK at its
current rate, the link can then run at a rate other than the block's. It runs
at the old rate when a speed change failed after the block made it, and at
the new rate when the ports changed rate and the block did not, as on an x8
link whose other blocks never drained.

Rate hunt
~~~~~~~~~

A port whose speed change fails returns to the old rate, and to 2.5 GT/s if
that fails too, so the link can leave electrical idle at a rate other than
the one that the blocks agreed. RELOCK then finds no lane at its rate and
hunts, in the order and under the conditions of "Cobh-RTM interfaces",
section "Rate hunt". The design follows from these cases:

* The arm wait can start a step as well as the lock wait. Noise can lock a
  128b/130b aligner by chance (8 valid headers), and lanes locked on a false
  boundary at a wrong rate never arm.
* A step needs an electrical idle since the last REFILL or FORWARD, because
  the rate changes only across electrical idle. A restart after a
  lane-domain reset in FORWARD waits for the ports to retrain at the same
  rate and never hunts.
* A wait in which the whole line was idle ends the hunt and clears the rates
  tried, because the ports may have gone back into electrical idle and left
  it at a rate already tried. An idle that starts in the RATE_CHANGE of a
  hunt counts for the wait that follows (T4).
* The rates tried are kept in a mask of five bits. An order with no record of
  them keeps returning to the rate before the last change and to 2.5 GT/s.
  From 2.5 GT/s after a change from 5 GT/s, with the link at 8 GT/s, it would
  alternate between 5 and 2.5 GT/s.
* A hunt's RATE_CHANGE holds ``lane_flush``, so the transmitters stay idle
  and events that the lanes decoded at the wrong rate are cleared. It shows
  no drain_done, so that no block in IDLE takes a rate that one block is
  trying (T3).
* A lane's lock falls up to about 90 core cycles after its rate changes at
  2.5 GT/s, because the rate crosses into ``rx_clk`` at 78 MHz, the aligner
  restarts on it and the lock crosses back. A hunt's RATE_CHANGE therefore
  lasts 128 cycles, until the 7-bit ``state_count`` reaches 127, so that the
  lock wait that follows never passes on a lock taken at the rate before.
  The 17 cycles of a change from IDLE are too short for this.

The hunt adds 14 flops: the mask, the rate before the last change, the next
rate of the hunt, and flags for a hunt, for an idle since forwarding and for
an idle in the wait. It reuses the relock timer, the rate register and
RATE_CHANGE.

Lost line
~~~~~~~~~

A lane whose line is lost for a moment in REFILL or FORWARD (the PHY delivers
zeros or noise) loses lock and writes nothing, while every row needs a word of
every active lane. Once its line is whole again the lane locks in place and
writes on without the words of the gap, so it can never be level with the
other lanes again without a flush.

The sequencer marks an active lane that is unlocked (``status[0]`` = 0) in
REFILL or FORWARD while it shows neither EIOS (``status[1]``) nor ``rx_idle``.
Once the mark has stood for 8 core cycles at 128b/130b or 48 at 8b/10b, the
lane leaves the active mask, so rows are written without it and the other
lanes' streams go on whole. At 32 GT/s rows pause for up to 7 core cycles
and the other receive FIFOs rise to 12 words at most, so no lane overflows or
runs empty. The last active lane never leaves, so the mask is never
empty, and an EIOS or ``rx_idle`` on the lane before it leaves clears the
mark. The wait keeps a lane whose EIOS is on its way. An EIOS with one symbol
broken by a line error, and one that shares its receive word with a SKP
ordered set, still sets ``status[1]`` (see "Cobh-RTM interfaces", section
"Lane word and tag"), so such a lane ends its stream at its EIOS and is never
taken for a lost line. At 8b/10b the aligner drops lock on the code
errors behind an EIOS up to one receive word before the EIOS reaches
``status[1]`` (16 core cycles at 2.5 GT/s), or two symbols earlier still (9
core cycles) when the COM's error and a disparity error behind it count
toward the four. At 128b/130b the EIOS arrives up to four cycles ahead of the
lock's fall, which the synchronizers can swap by a cycle.

The lane is then held flushed while it stays unlocked, like every unlocked
lane outside the mask, and also while its ``status[11]`` still shows a TS1 or
TS2 from before the loss. Its words in the buffer and in its transmit FIFO are
dropped, and its transmitter goes to electrical idle at once (``tx_idle`` =
1, ``tx_data`` = 0), without an EIOS. Its receive FIFO writes nothing and its
sticky status bits stay clear, but ``status[0]`` follows the aligner. ERRORS
shows only the lane's symbol errors.

Once the lane locks again the top releases its flush, so that it reports
what it receives, and it stays out of the mask. The buffer sends no word to a
lane outside the mask, so its transmitter stays in electrical idle. A lost line sends the ports into Recovery, whose TS1 and TS2 at
the same rate (with an EIEOS every 32 at 128b/130b) reach every lane. When
the lost lane, locked again, reports a TS1 or TS2 (``status[11]``), the
block restarts as for a lane-domain reset. It flushes every lane, empties the
buffer, enters RELOCK with all lanes active, and refills from the next
markers, and a paired block sends the relock code. The restart falls inside
the ports' retraining, which repeats its training sets, so the other lanes'
data before it is forwarded whole, and all lanes are level again before the
ports return to L0. A lane that locks again before its mark has taken it out
of the mask stays marked, leaves the mask at the end of the wait, and is
flushed there, because its ``status[11]`` can still hold the training before
FORWARD. It then restarts the block in the same way at its first TS1 or TS2.
The sequencer takes ``status[11]`` of a lost lane only after it has read 0
since the mark, so a stale bit never restarts the block in the middle of
data.

A lane that never locks again stays out of the mask until the next RELOCK,
usually after the next electrical idle, where the first wait's timeout leaves
it out again. A line that carries noise can lock the aligner by chance
(8 valid headers at 128b/130b), and that lock restarts the block once more
before RELOCK leaves the lane out.

Rate handshake model
~~~~~~~~~~~~~~~~~~~~

The rate handshake between the blocks (drain_done and target_rate on the peer
word) and the rate hunt are checked by a Murphi model, ``model/rate_peer.m``,
which the sources carry from release 1.3 on.
``make model MODEL_SOURCE=build/eco5/src/model/rate_peer.m`` runs its
configurations into a folder of their own, with the same rules as the peer
SKP model (see "Peer SKP model"): a configuration that passes runs on four
threads and one that must fail on one thread, each for five minutes at most.

The model holds the sequencers of two, three or four blocks and the link that
the ports drive. Every step is one core cycle, and all sequencers step
together.

* Each sequencer has FORWARD (with REFILL), DRAIN, IDLE, RATE_CHANGE and
  RELOCK, its rate, the rate before its last change from IDLE, its target,
  the rates tried and its wait timer. Three rates stand for the five.
* Each peer word goes through a shift register of 4 cycles, from the cycle in
  which a block's state changes to the cycle in which another sequencer acts
  on it: the ``peer_out`` flop, the ``peer_in`` flop, the peers' summary
  registers and the state register.
* Each block's requested rate at IDLE entry is free, which covers the two
  directions' different highest rates and a line error in a rate identifier.
* The link leaves electrical idle at any rate, and each block's receivers see
  it go idle and wake in their own cycle. The link stays active until every
  carrying block has seen it and no block has shown drain_done for longer
  than the peer latency, because training takes microseconds, and it stays
  idle for a cycle at least. It enters electrical idle once or twice.
* Lanes at the link's rate lock and arm within a wait of a line that was
  active through the whole wait. With false locks, lanes at a wrong rate can
  lock and then never arm.
* In an x8 link, one block sees only electrical idle.

The model checks the following, and fails on the first violation.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - One rate for every electrical idle
     - The blocks that change rate from IDLE in one electrical idle all change
       to the same rate (ghost state).
   * - No change against a peer
     - A block enters RATE_CHANGE from IDLE only while every peer, as it sees
       it, shows drain_done with the block's target.
   * - No unexpected message
     - A block in IDLE that sees drain_done from a block in the RATE_CHANGE of
       a hunt fails. Only ``rate-hunt-drained`` sends one.
   * - IDLE ends
     - A block whose line is active leaves IDLE within the peer latency, the
       rate change and two cycles.
   * - The hunt finds the rate
     - A hunt step with every rate tried fails, because the link stays at one
       rate while it is active.
   * - Forwarding rate
     - A block forwards only at the link's rate.
   * - No deadlock
     - The model checker's deadlock check, and every block that carries the
       link can always forward at its rate again (a liveness property).

The model found that a hunt needs its record of the rates tried, and that the
record must clear whenever the line is idle, also in the RATE_CHANGE of a
hunt. A line that wakes takes the block to RELOCK ahead of an agreement in
the same cycle. The model assumes that the link stays active for longer than
the peer latency, because the peer words of an earlier electrical idle could
otherwise still be on their way when a block drains again.

The table gives one run of each configuration with rumur 2025.02.02-1.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Blocks and link
     - States
     - Time
     - Result
   * - ``rate-x16``
     - Three blocks carry the link, one electrical idle, liveness
     - 1,545,264
     - 84 s
     - Passes
   * - ``rate-x8``
     - Two of three blocks carry the link, two electrical idles, liveness
     - 2,929,944
     - 86 s
     - Passes
   * - ``rate-retrain``
     - Two blocks, two electrical idles, liveness
     - 1,740,795
     - 40 s
     - Passes
   * - ``rate-false-lock``
     - As ``rate-retrain``, with false locks at a wrong rate
     - 4,943,178
     - 121 s
     - Passes
   * - ``rate-four``
     - Four blocks, one electrical idle, no liveness check
     - 21,116,517
     - 161 s
     - Passes
   * - ``rate-release``
     - As ``rate-x16`` with release 1.2's rule, no liveness check
     - 1,287,833
     - 19 s
     - Fails as it must (T1)
   * - ``rate-stale``
     - As ``rate-x16``, the peers compared with the target of the cycle
       before, no liveness check
     - 85,852
     - 1 s
     - Fails as it must (T2)
   * - ``rate-hunt-drained``
     - As ``rate-x16``, a hunt's RATE_CHANGE showing drain_done, no liveness
       check
     - 1,144,089
     - 21 s
     - Fails as it must (T3)
   * - ``rate-quiet``
     - As ``rate-retrain``, a hunt step on a line active only at the end of
       its wait, no liveness check
     - 490,768
     - 4 s
     - Fails as it must (T4)

The model leaves out the SKP exchange, the relock code and the rejoin of a
block that arms after its partner has refilled (see "Peer SKP model" and
"Relock of one block"), lane-domain and core resets, ``rate_override``, the
lanes' lock time within a wait, and the lock that a lane keeps for a while
after its rate changes, from which the 128 cycles of a hunt's RATE_CHANGE
follow. It also leaves out the flag of an electrical idle since forwarding,
because every RELOCK in the model follows one. Three rates stand for five,
because the order of a hunt and its mask do not depend on their number. The
runs with three or four carrying blocks have one electrical idle, and
``rate-four`` has no liveness check, which took more than five minutes with
four blocks.

Counterexamples of the rate model
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

T1, release 1.2's rule. Three blocks forward at 2.5 GT/s and the link enters
electrical idle. One block drains with a higher target while the others are
still draining, and the link leaves electrical idle at 2.5 GT/s. The block
waits in IDLE with its line active. The testbench covers the rule with
``rate_change_fails``, ``rate_lowest_common``, ``rate_narrow_link`` and
``rate_field_error`` (see "Verification").

T2, a compare with the target of the cycle before. Two blocks drain with
target 2.5 GT/s, the current rate, and the third with a higher one. The
third changes rate because its compare still holds the target before IDLE,
while its peers show 2.5 GT/s. The first part of ``idle_peer_target``
covers it.

T3, a hunt that shows drain_done. Three blocks drain with target 2.5 GT/s,
and the link leaves electrical idle at a higher rate. One block's line wakes
first, and it relocks at 2.5 GT/s and hunts to the higher rate while the
others are still in IDLE. They see its drain_done, and a hunt to a rate below
their target would make them take that rate without a wake.

T4, a hunt that ignores an idle line. Two blocks. One hunts from 2.5 GT/s to
a higher rate, the link goes back into electrical idle during the hunt and
leaves it at 2.5 GT/s, and the block, still holding 2.5 GT/s as tried, hunts
past every rate.

The testbench has no run for T3 and T4.

SKP
---

A block makes its SKP edits in its lanes, one SKP ordered set at a time, and
the top tells the lanes which set to edit. Every lane counts the set starts in
the words that the top sends it and keeps their parity, its count bit. The top
counts the set starts of one lane in the same way and sends its count bit with
every row. A row with an edit carries a command, the count bit and the edit,
and each lane applies the command to the first later set start whose parity
equals the count bit. A row without an edit carries the count bit alone.
Because all lanes of a block receive the same rows and the same command on the
same cycle, they edit the same set, and every SKP set has the same length on
the eight lanes of a block.

At 8b/10b every active lane carries its COM and SKP symbols in the same
places, because the ports send ordered sets on all lanes at once and the lanes
are level in the buffer. A COM or SKP that a line error changed on some of the
active lanes is therefore repaired in the top. In the cycle after a row is
written, the buffer counts for each symbol the valid words of the active lanes
(the voting lanes) that hold COM there and those that hold SKP there. A
symbol is repaired to COM or SKP by these rules:

* COM wins when more than half of the voting lanes hold it, or when exactly
  half hold it and all the others hold SKP. With the lane's decoder one
  flipped line bit can turn a COM into a SKP (the last bit of K28.5
  0011111010 gives K28.0 with a disparity error), but never a SKP into a
  COM.
* SKP wins when more than half of the voting lanes hold it, or when exactly
  half hold it, none holds COM, and every voting lane held COM or SKP in the
  symbol before. For symbol 0 that is symbol 3 of the last row written, kept
  in one flop, which the buffer's clear in a flush and an IDLE marker
  reset.

Every other valid word of the row gets the winning symbol, with its K flag, as
the row is read. The lanes and the top's count then see the same SKP ordered
sets, so a set with its COM or any SKP broken on one lane, the reference lane
included, is edited alike on every lane. The forwarded symbol is the winner,
not the damaged one, and the word's kind stays as the lane found it.

One line error on a link of two active lanes splits a symbol evenly, and the
rules decide such a split toward the set. A SKP that a line error makes in
data has a data symbol before it, so it is not copied and stays on its own
lane, which then counts one set more (below). A SKP that a line error makes
in the symbol right after a set's COM or last SKP is copied to the other
lane, where the symbol that it replaces is lost too (for example the first
IDL of an EIOS, a field of a TS1 or a data symbol). Both lanes then carry the
same set, one SKP longer, so the set lengths and the edits stay equal.

Rows that need a repair wait in a queue of two entries until they are read.
Every written row is copied into the free entry, and only a row that needs a
repair keeps it, so the wide OR of the repair masks drives the write pointer
alone. The repair leaves these cases as received:

* COM against a symbol other than SKP in an even split. The COM starts no set
  (see "Set starts"), so the lanes still edit the set alike, but the damaged
  COM is forwarded as it came.
* Splits that two or more line errors in one symbol leave without a winner,
  for example 2 SKP, 1 COM and 1 other symbol on four active lanes.
* A row that finds the queue full.

The write side still finds eligible sets and threshold rows in the reference
lane's symbols as received (see "Set starts").

A line error can still hide a set from a lane or make it see one more where
no repair is made (128b/130b, a split that the rules leave, a SKP made in
data, or a row that found the queue full), and the lane's count bit then
differs from the top's. The lane takes the top's count bit once the two have
differed at two rows without an edit in a row, so every later command names
the same set in every lane. It does not take it at the first such row,
because a line error in the COM or the first SKP of a set can move the start
across a word boundary, and the lane then counts the set a row before or
after the top.

At 128b/130b a line error in a SKP ordered set leaves the set in place. A
block with an invalid sync header whose first word is four SKP symbols (0xAA)
is taken as a SKP ordered set. The LFSR skips it, as it skips every SKP
ordered set, and the lane reports the header as a symbol error. The aligner
frames a block with an invalid header as 16 symbols, so a SKP ordered set of
another length with an invalid header costs the lane its block boundary. At
8b/10b a set starts on a SKP after any other symbol (see "Set starts").
Where no repair is made, a COM received in error therefore leaves the start
where it was, but a set that the error leaves with no SKP symbol, or with too
few for the edit, is not edited on the damaged lane, which then stays a
symbol apart from the others until the next flush.

Set starts
~~~~~~~~~~

The top counts the set starts of the reference lane (the lowest active lane)
in the rows it reads, by the lanes' own rules and after the repair of COM and
SKP symbols (see "SKP"), so that the parity it holds for a row is the parity
that every lane holds when that row reaches it.

* At 128b/130b a set starts on a word with the block-start tag and the SKP
  kind. A command that comes with that word applies to it.
* At 8b/10b a set starts on a SKP symbol whose previous symbol is not a SKP,
  which in an error-free stream is its COM. The previous symbol of symbol 0
  is symbol 3 of the last word. A flush and an IDLE marker clear that last
  symbol, so a SKP in symbol 0 of the first word after them starts no set. A
  word can hold two starts (COM SKP COM SKP, two sets of one SKP each), of
  opposite parity. A command that comes with a word applies to starts in
  symbols 1 to 3 of that word, but not to a start in symbol 0, which only a
  command sent before the word can take.

The top finds set starts in two places. On the read side it counts the
starts of the rows that leave the macros. On the write side it finds
eligible sets and threshold rows (see "Two blocks of an x16 link") as rows
are written, and queues the address of each such row until it is read. Both
finders work from registered compares of the reference lane's symbols,
because a compare on the macro output, or on a word selected from across the
top, leaves too little of the cycle for the logic after it.

* On the read side the reference lane's compares are registered in flops
  beside the macros in the cycle in which the row leaves them. The repair
  marks of the reference lane are registered beside them in the same cycle,
  from the queue of repaired rows, so the starts are found in the repaired
  symbols without a longer path. The starts, the parity and the flags that
  tell the sequencer what the row held are formed from those flops in the
  next cycle, which is the cycle in which release 1.1 showed them from its
  flag flops. The sequencer therefore learns what a row held in the cycle
  after the row went to the lanes, as before.
* The count bit that goes to the lanes with every row is the parity of the
  starts in the rows before it. It is formed from flops, as the registered
  parity XOR the flip of the row in the stage, so no compare on a row just
  read lies on the way to the lanes.
* On the write side the flags of a row are queued in the cycle after its
  write, and the row is not read before then, so a read is compared with
  queued addresses only. A row written into an empty buffer is therefore
  read a cycle later than in release 1.1. At the watermark the buffer holds
  older rows, so the latency does not change. While the buffer is empty,
  every row waits the extra cycle, which costs a cycle of latency and about
  0.9 words of the transmit FIFO spare (see "Watermark").

The write side finds eligible sets and threshold rows in the reference lane's
symbols as received. A line error there can move a threshold row or an
eligible start by a symbol, or hide one eligible set, which the partner then
marks alone and which is left unmatched.

The read side moves no flag, count bit, mark or commit by a cycle. Only the
write side adds one, for a row written into an empty buffer. That later read
can move a later sample of the fill rule, and with it the set that a later
decision names, but both blocks of a pair still edit the same sets, because
a follower places commits by its eligible and threshold rows, which the write
side gives at the read as before.
Release 1.1 formed the starts and the parity in the cycle in which the row
left the macros, a path that met the slow corner by 20.7 ps in sign-off and
2.3 ps in flat timing (design review, row E3).

Release 1.0 counted one start for each row whose tag named a SKP set, so a
word with two starts left its count one set out of step with the lanes and
the block's edits stopped until the next flush (design review, row P6).

Decisions
~~~~~~~~~

The leader (``CONTROL.skp_leader`` = 1) decides only in FORWARD. It decides
on the words held: the rows in the buffer plus the credits in use, which are
the words on their way to the transmitters or already in their FIFOs. A credit
waits a cycle in the top even when rows are read as fast as credits return,
so the credits in use are 16 less the fewest credits that any active lane
held over the last whole window of 16 core cycles. The target is the
watermark plus 16.

* *Remove* when the words held exceed the target, or the target plus the
  hysteresis (WATERMARK[11:8], reset value 2 rows) when the last decision
  was an add.
* *Add* when the words held fall below the target, or the target less the
  hysteresis when the last decision was a remove.

The first decision after a flush has no hysteresis. The hysteresis applies
only when the direction reverses. The fill is not held at the watermark,
because a decision comes once an SKP interval and the words held lag the
fill by the credit windows, so even a steady difference between ``rx_clk``
and ``tx_clk`` moves it through the band. "Latency and credits" gives how
high it goes. At 32 GT/s every credit is in
use and the rule holds the fill itself at the watermark. At lower rates the
credit loop needs fewer words, and the spare credits fill the transmit FIFOs
instead of the buffer. Deciding on the fill alone would then see an empty
buffer and add on every set until the transmit FIFOs held 16 words.

The credits in use are taken over windows of 16 core cycles, which restart
when FORWARD begins. Until the first window has ended the unused credits
read 16, so the words held count the fill alone. The leader makes no
decision until the third window has ended, 48 cycles into FORWARD, because
the first two windows still find spare credits that the stream will use.
The low of the first window is taken while the 16 credits are being spent.
After it, the reads outpace the returning credits for about 40 cycles, until
the pops have taken the words that the receive FIFOs gained during REFILL.
In every 32 GT/s bring-up of ``latency_start`` the words held read 16 and 19
after the first two windows and 20 to 22 after the third, against a target
of 20, so a decision after the first or second window would add while the
fill is at or above the watermark. The first decision after REFILL was a
remove at every phase of ``latency_start`` and ``latency_refill``.

The trace below is lane 0 in one bring-up of ``latency_start`` at the reset
watermark, with a promise of 9 rows. The unused credits change in the cycle
after a window ends, and the wish to remove is registered a cycle after the
words held that raise it.

.. list-table::
   :header-rows: 1

   * - Cycle of FORWARD
     - Rows read
     - Lane 0 credits
     - Fill, rows
     - Unused credits
     - Words held
     - Wish
   * - 0
     - 0
     - 16
     - 7
     - 16
     - 7
     - none
   * - 16
     - 15
     - 3
     - 5
     - 5
     - 16
     - none
   * - 32
     - 31
     - 1
     - 5
     - 2
     - 19
     - none
   * - 48
     - 45
     - 2
     - 6
     - 0
     - 22
     - none
   * - 49
     - 46
     - 1
     - 5
     - 0
     - 21
     - remove

A paired leader decides 16 cycles or more after it reads an eligible set,
which lies at least G after the first set read after the flush, so for a
pair the three windows have always ended. Release 1.1 decided from the first
cycle of FORWARD, when the words held counted the fill alone, so its first
decision after REFILL was an add, although the fill stood far above the
watermark.

A block alone (``CONTROL.skp_paired`` = 0, the reset value) decides in any
cycle with no decision outstanding and sends the command with the next row
that it reads. The count bit is the parity of the sets read before that row,
which the top forms from flops (see "Set starts"). The lanes apply the
command to the first start of that parity that they can take. At 8b/10b a
row that starts a set in symbol 0 therefore moves the edit to the set after
next. The decision is done when the top reads the set that the lanes take.

Two blocks of an x16 link
~~~~~~~~~~~~~~~~~~~~~~~~~

The two blocks of one direction must edit the same SKP sets with the same
sign, although their streams reach their read points at different times. One
is the leader (``CONTROL.skp_leader`` = 1, ``CONTROL.skp_paired`` = 1) and
the other the follower (``CONTROL.skp_leader`` = 0), and each names the
other's ``peer_in`` port in ``CONTROL.partner``. They edit only *eligible*
sets, which both can name without a common count.

* The gap of a set start is the number of symbols (8b/10b) or words
  (128b/130b) from the previous set start. It does not depend on where the
  word boundaries fall, so both blocks see the same gaps.
* A set is eligible when the block has read the previous set since its last
  flush and the gap is at least G, which is 256 symbols at 8b/10b and 64 words
  at 128b/130b. The first set after a flush is never eligible.
* The threshold row is the row that holds the symbol or word G-1 after the
  last set start, with no set start at or before that symbol in the row. A
  start exactly G-1 after the last one is not eligible, and the count starts
  again from it. The next set start after the threshold row is eligible, and
  it lies after that symbol, so a command that comes with the threshold row
  applies to it.

Each block pulses ``peer_out[7]`` (mark) for one cycle when it reads an
eligible set in FORWARD or DRAIN. The leader, in FORWARD, matches each
eligible set that it reads with a mark of its partner that arrived at most M
core cycles before that read or arrives at most M cycles after it. M is 24
cycles at 32 GT/s, 48 at 16 GT/s, 96 at 8 GT/s and 160 at 8b/10b. Once a set
is matched, and at least 16 cycles after its read, so that the credit of an
edit on that set has come back, the leader decides. An edit goes out on
``peer_out[6:5]`` (commit) for one cycle, and both blocks then send the
command to their lanes with their own threshold rows, so that both edit the
next eligible set. A set that is not matched is not decided on, because the
partner has not read it (it is flushing, refilling or has restarted its
stream). The leader also makes no decision when its threshold row has passed
before the match. When the window of a set closes without a mark while the
partner's peer word shows relock_done, and the partner has marked a set since
the leader's own last flush, the partner is forwarding but its stream lies
outside the window. The leader then sets ERRORS.skp_unmatched (the exact
rule is in "Cobh-RTM interfaces", section "Register map"). The earlier mark
keeps the bit clear through a bring-up or a relock. The partner shows
relock_done already in REFILL, and when it armed on a later marker than the
leader, with a SKP set between the two markers, the leader's first eligible
set is the partner's first set after its flush, which the partner does not
mark.

The follower never decides from its own fill. A commit that arrives after the
follower has read an eligible set since its last flush, and before the
threshold row that follows that set, is sent to its lanes with that threshold
row. Any other commit is dropped and sets ERRORS.skp_late.

The rule holds while the follower's stream is within M less the peer latency
of the leader's, ahead or behind. The peer latency is 2 core cycles in each
direction. A mark leaves on ``peer_out`` in the cycle after its row goes to
the lanes and reaches the partner's match logic one cycle later, and a
commit reaches the follower's sequencer two cycles after it is made. The
finder stage of release 1.2 does not delay the mark, because eligible rows
are queued on the write side before they are read (see "Set starts"). The
offset table and the inequalities below take 3 cycles, as the Murphi model
does (see "Peer SKP model"). A mark that left a cycle later would make the
peer latency 3 cycles, which they already cover.

Eligible sets are at least G apart in the stream, and their reads stay more
than 2M apart even when the buffer gives up a few rows between them, so each
eligible set matches at most the partner's mark of the same set. The leader
commits only after the follower has read that set, so the commit arrives
before the follower's next threshold row, because G-1 symbols or words take
longer to read than M plus 16 cycles plus the peer latency. The offset that
the design supports is the largest lane skew that can pass the arming check
(see "Lane skew") plus 4 rows of fill difference between the blocks. The 4
rows hold because the two blocks refill together. At a bring-up both leave
IDLE on the same exit from electrical idle, a block that relocks through a
lane-domain reset takes its partner along, and a block whose lanes arm after
its partner has refilled relocks again with it (see "Relock of one block").
Both then refill to the same promise. Their fills started up to 3 rows apart
after a joint bring-up in ``pair_ahead``, inside the 4 rows (see
"Watermark").

.. list-table::
   :header-rows: 1

   * - Rate
     - Supported offset
     - M less 3 cycles of peer latency
     - Shortest read time of G
   * - 32 GT/s
     - 6.3 + 4.0 = 10.3 ns
     - 21 cycles, 18.7 ns
     - 64 cycles, 56.9 ns
   * - 16 GT/s
     - 10.9 + 8.0 = 18.9 ns
     - 45 cycles, 40.0 ns
     - 126 cycles, 112 ns
   * - 8 GT/s
     - 16.4 + 16.0 = 32.4 ns
     - 93 cycles, 82.7 ns
     - 252 cycles, 224 ns
   * - 5 GT/s
     - 36.6 + 32.0 = 68.6 ns
     - 157 cycles, 140 ns
     - 504 cycles, 448 ns
   * - 2.5 GT/s
     - 43.0 + 64.0 = 107 ns
     - 157 cycles, 140 ns
     - 1,008 cycles, 896 ns

The shortest read time takes the reads of G as one row a cycle at 32 GT/s and
as 8 rows short of the arrival time at the other rates. The inequalities
of the scheme hold at a peer latency of 3 cycles, with the offset taken in
whole core cycles:

.. list-table::
   :header-rows: 1

   * - Rate
     - Offset plus latency is at most M
     - M plus offset plus latency is less than the shortest read time of G
     - Offset plus 16 plus latency is less than the shortest read time of
       G-1 symbols or words
   * - 32 GT/s
     - 12 + 3 = 15 <= 24
     - 39 < 64
     - 31 < 63
   * - 16 GT/s
     - 22 + 3 = 25 <= 48
     - 73 < 126
     - 41 < 124
   * - 8 GT/s
     - 37 + 3 = 40 <= 96
     - 136 < 252
     - 56 < 248
   * - 5 GT/s
     - 78 + 3 = 81 <= 160
     - 241 < 504
     - 97 < 502
   * - 2.5 GT/s
     - 121 + 3 = 124 <= 160
     - 284 < 1,008
     - 140 < 1,004

The first keeps the partner's mark of the same set inside the window, the
second lets a kept mark leave the window before the next eligible set, and
the third brings a commit to a follower that is ahead before its threshold
row.

Sets that are not eligible are never edited in a pair. These are SKP sets sent
back to back, sets held together behind a long packet, and the first set after
a flush. A scheduled SKP ordered set comes every 1,180 to 1,538 symbols at
8b/10b and every 370 to 375 blocks at 128b/130b, so regular sets are always
eligible.

In release 1.0 the leader named the set by its count bit alone. A follower
ahead of the leader edited two sets later, one behind by more than the peer
latency lost the older of two decisions on consecutive sets, and a flush of
one block alone or two sets back to back put the blocks' counts out of step
(design review, row L2).

A lane edits words at 128b/130b and symbols at 8b/10b. Every edit keeps the
set within its legal length.

.. list-table::
   :header-rows: 1

   * - Encoding
     - Remove
     - Add
     - Legal lengths
   * - 128b/130b
     - one word of four 0xAA
     - one word of four 0xAA
     - 8 to 24 symbols
   * - 8b/10b
     - one SKP symbol
     - one SKP symbol
     - 1 to 5 SKP after COM

Credits follow the rows. A removed word returns its credit at once, and an
added word withholds one, so the top never sees more free space than there is.
At 8b/10b, where edits are single symbols, the lane counts net removed symbols
*e* and adjusts credits by ``floor(e/4)``. The sum of the top's credits, the
words and credits in flight between top and lane, the owed credits and the
words held in the lane (a partial word counted as one) stays 16.

At 128b/130b the credit adjustment of an edit reaches the owed count two core
cycles after the FIFO write, because the word is written in the cycle of its
edit and the adjustment passes two more flops. For those two cycles the sum
is one high after an add and one low after a remove. The transmit FIFO never
holds more than the credits plus one word. The reference model checks the sum
cycle by cycle across random edits, with this window.

Relock of one block
~~~~~~~~~~~~~~~~~~~

When one block of a pair relocks through a lane-domain reset, the relock
code on the peer word (``peer_out[6:5]`` = 11) makes its partner relock too,
so that both refill together.

* A paired block (a leader with ``CONTROL.skp_paired`` = 1, or a follower)
  sends the code for as long as it stays in RELOCK, when it entered RELOCK
  through a lane-domain reset in REFILL or FORWARD, or through its partner's
  code. It goes on sending it through the rate changes of a rate hunt. A
  restart on a lane that lost its line (see "Lost line") counts as a
  lane-domain reset here and in "Peer SKP model". A further lane-domain
  reset inside RELOCK leaves the code as it was.
* A paired block in REFILL or FORWARD obeys the code when its partner's word
  (``CONTROL.partner``) shows it after any other value in the cycle before.
  It enters RELOCK exactly as for a lane-domain reset, so it flushes every
  lane and empties the buffer, and it sends the code in turn.
* A block in RELOCK, IDLE, RATE_CHANGE or DRAIN ignores the code. Only a
  change to 11 counts, so a block that leaves RELOCK while its partner still
  sends the code does not relock again.
* A relock from IDLE, a relock after a lane-domain reset in DRAIN or
  RATE_CHANGE, and the relock after a core reset send no code unless the
  block rejoins its partner (below). A block alone (``CONTROL.skp_leader`` =
  1, ``CONTROL.skp_paired`` = 0) neither sends nor obeys it.
* The code is not a commit. A follower that sees it makes no edit and does
  not set ERRORS.skp_late.

A lane-domain reset in DRAIN sends no code, because a partner that is still
in FORWARD would drop the end of its stream, its EIOS. Both blocks restart
from IDLE after a drain anyway.

The two blocks leave IDLE and hunt for the link's rate each on its own. One
block can relock at a rate that its partner did not take and hunt, lose a
wait to lanes locked on a false boundary at a wrong rate, run a lock wait to
its timeout, or see its line wake after its partner has armed. After a
receive-domain reset the reset lane must lock again, while the partner's
lanes stay locked through the partner's relock. In each case the partner can
arm on an earlier marker, refill first and forward. A paired block therefore
looks for its partner's relock_done at two points of RELOCK:

* in the last cycle of its flush wait (the flush that opens the second wait
  of RELOCK), and
* in the cycle in which the first of its active lanes arms in the ready or
  arm wait, where relock_done counts only when it has shown for the match
  window M or more (see "Two blocks of an x16 link").

If either check finds the partner ahead, and the partner still shows
relock_done once all the block's active lanes have armed within the allowed
spread, the block does not enter REFILL. It starts RELOCK again at the lock
wait with its active mask, drives no code for one cycle and then sends the
code until it leaves RELOCK, so the partner sees it rise also when the block
was sending it already. The partner relocks on the rise as above. The
block's lock wait lasts until the partner's word shows relock_done = 0. Both
flushes then start in the same cycle, and the partner is still in RELOCK when
the block's flush ends, so the two refill together. A block that already
sends the code rejoins only after its partner's word has shown relock_done =
0 since the code rose, so a partner that never relocks costs one rejoin at
most. The block keeps its mask because a lane that never locks would
otherwise cost it the lock timeout again and bring it back to the same case.

A receive-domain reset of one lane in a pair costs one rejoin, because the
reset lane's block arms a marker after its partner (see "Rejoin checks"). At
32 GT/s the partner forwards about 150 core cycles of training before it
relocks, and both blocks refill one EIEOS interval later.

A commit can cross the code. When a follower takes a lane-domain reset in
cycle *f* and its leader commits in cycles *f* - 1 to *f* + 3, the commit
reaches the follower in RELOCK and sets ERRORS.skp_late, as that bit's
definition says. The leader can still commit in the cycle in which it sees
the code rise, because it leaves FORWARD only at the next edge. The set that
the commit named is the one that a flush costs (see "Peer SKP model"), so you
can ignore skp_late in the interval of a relock of the pair (design review,
row E11).

The sequencer drives the code as an output of its own, in every cycle of a
RELOCK that sends it, and the peer handshake registers it into
``peer_out[6:5]`` in place of the commit field. It therefore leaves from the
same flop as the other peer bits, and never meets a commit, which needs
FORWARD. The rise of the partner's code is taken against a register that
samples the partner's ``peer_in[6:5]`` in every cycle and every state and is
reset by the core reset alone. The partner's answer reaches the block's
sequencer in the sixth cycle of its RELOCK at the earliest, and RELOCK takes
17 cycles at least, so a block never takes that answer for a new code (see
"Peer SKP model").

Both blocks then refill to the same promise, as after a joint bring-up, so
their fills start as close together as they do then (see "Watermark"). The
cycles at the ports are given in "Cobh-RTM interfaces", section "Relock
code". A core reset sends no code, so you must reset the two blocks of a
direction together.

Without the code, a block that relocks alone restarts near the watermark,
at 4 to 6 rows in ``latency_start``, while its partner stays wherever it was
in its band (see "Watermark"). The follower copies every edit of the leader
and never trims its own fill, so the difference between the two fills stays
until the next electrical idle. For example, a follower that relocks while
the leader stands near the top of its band, at 8 rows, restarts at 4 rows,
4 rows below the leader. It copies each remove that brings the leader's fill
down, and when the leader reaches the bottom of its band, -0.8 rows, the
follower is at -4.8 rows, far beyond the spare of the transmit FIFOs, so its
lanes underrun. With the opposite sign the follower keeps the extra rows,
each of which adds about 1 ns of latency, and its stream lies further from
the leader's than the 4 rows of fill difference that the offset table
allows. Release 1.1 had no code, and a block that relocked alone restarted
far above the watermark (design review, row E1).

Rejoin checks
^^^^^^^^^^^^^

The flush-end check alone misses a partner that arms shortly before the
flush ends. The partner's relock_done reaches the block's sequencer 4 cycles
after the partner's last lane arms at the earliest: one cycle into the
all-armed flag, one into REFILL and two of peer latency. At 128b/130b a lane
restarted by a receive-domain reset locks on the EIEOS just before the
partner's marker, so its block's flush always ends in that gap, after the
marker has passed its lanes but before the partner's REFILL is visible. A
wake can fall into the gap by chance.

The check at the first arm tells the markers apart by time. Let X be the
largest spread, in core cycles, over which the sixteen lanes of a pair can
arm on one marker as seen by the sequencers: the largest skew that can pass
the arming check (see "Lane skew"), one ``rx_clk`` period of gearing and one
cycle of synchronizer, rounded up. Let I be the usual time between two
markers, 33 blocks at 128b/130b (an EIEOS and 32 TS1 of training) and a SKP
interval at 8b/10b (1,180 symbols or more). Let D be any further wait of the
partner's sequencer between its last lane's arm and REFILL, a few cycles at
most.

* On the same marker the check never fires. The block's first lane arms at
  most X cycles after the partner's last lane, so the partner's relock_done
  has shown for at most X - 4 cycles, which is less than M at every rate.
* On an earlier marker the check always fires. When the partner arms on one
  marker and the block on the next, the block's first lane arms at least
  I - X cycles after the partner's last lane, and relock_done has shown for
  at least I - X - 4 - D cycles. That is M or more for any D up to the last
  column below.

.. list-table::
   :header-rows: 1

   * - Rate
     - Largest skew that can pass
     - X
     - X - 4
     - M
     - I
     - Largest D
   * - 32 GT/s
     - 6.3 ns
     - 10
     - 6
     - 24
     - 150.8 (134 ns)
     - 112
   * - 16 GT/s
     - 10.9 ns
     - 16
     - 12
     - 48
     - 301.7 (268 ns)
     - 233
   * - 8 GT/s
     - 16.4 ns
     - 24
     - 20
     - 96
     - 603.3 (536 ns)
     - 479
   * - 5 GT/s
     - 36.6 ns
     - 50
     - 46
     - 160
     - 2,655 (2.36 us)
     - 2,441
   * - 2.5 GT/s
     - 43.0 ns
     - 64
     - 60
     - 160
     - 5,310 (4.72 us)
     - 5,082

Three cases remain:

* When a rejoin's two flushes end on either side of a marker, the later
  block's first arm finds the same window and it rejoins again. The flushes
  of that second rejoin end within about 30 cycles of the marker just taken,
  far from the next one, so it does not repeat.
* When it is the partner that arms on the later marker, the partner makes
  the same check at its own first arm.
* The flush-end check still catches markers that are too close together for
  the check at the first arm, when it sees them. At worst it costs one rejoin
  that was not needed, and that rejoin cannot repeat, because the partner is
  in RELOCK at the next flush end.

Markers closer together than about M + X + 4 + D cycles cannot be told apart
by time, so the two blocks can still arm one marker apart when the partner
takes the first of two such markers and the block the second. These are the
doubled EIEOS at 32 GT/s (one block apart), the last EIEOS of an L0s exit,
and at 8b/10b the first TS1 after data and the TS1 behind the next SKP
ordered set, 20 symbols apart with a set of three SKP. ``pair_rx_reset_8b10b`` meets the last case
in 1 of its 16 relocks, a listed miss (see "Verification").

Peer SKP model
~~~~~~~~~~~~~~

The exchange of marks, commits and the relock code between the SKP leader and
its follower is checked by a Murphi model, ``model/skp_peer.m``, before its
RTL is written. Release 1.2 changes the model through its own patch, so
``make model`` runs the patched copy, and
``make model MODEL_SOURCE=model/skp_peer.m`` runs release 1.1's model with
its own configurations only. The target is kept out of CI. It needs the
``rumur`` package, compiles each verifier with ``cc -O2 -mcx16`` and fails
on an error, on a cover statement that is never reached and on a run of more
than five minutes.

The model holds the two blocks of one direction, the stream that both of them
read, and the peer links between them. Every step is one core cycle.

* A row arrives every second cycle. At 8b/10b it holds 0, 1 or 2 set starts
  at any symbol, at 128b/130b 0 or 1, with sets at least two symbols (or two
  words) apart. The gap from one set to the next is free, so sets come back
  to back within a row or across a row boundary, in close groups such as
  after a long packet that delayed them, or at the regular interval. The
  8b/10b runs leave out some gaps, as given below.
* Each block reads at most one row a cycle and holds at most one unread row,
  so reads stall and catch up freely. The rows reach one block up to two rows
  after the other (skew), in either direction.
* Each top counts set starts and symbols as its lanes do, and finds eligible
  sets and threshold rows in its own stream. The eight lanes of a block get
  the same rows and commands, so one lane editor stands for them. It follows
  the rule of ``lane_skp_editor`` exactly, including the start at symbol 0 of
  an 8b/10b word, which only a command held before that word can take. The
  model has no line errors, so the count bit that rows without an edit carry
  always equals the lanes' own and is left out.
* A block acts on a row in the cycle in which it reads it. Each peer link is
  a shift register of 3 cycles from that cycle to the one in which the
  partner's sequencer acts on the mark or commit. Counted the same way, from
  one sequencer to the other, the RTL takes 2 cycles (see "Two blocks of an
  x16 link"). The model's 3 cycles cover the RTL, because every inequality
  below tightens with the latency, and the 128b/130b runs pass at 2 cycles
  with the same or wider margins.
* The leader's fill rule is replaced by a free choice of add, remove or
  nothing at every commit point.
* A relock of one block alone (a lane-domain reset) clears its top and
  lanes, and drops its unread rows and the rows that reach it until it arms
  again. It then refills and forwards. The model calls this a flush. Without
  the relock code the partner is left as it is.

The relock runs add the relock code and the fill difference between the
blocks.

* The code travels to the partner on a link of 3 cycles in each direction,
  like a mark. A block sends it from the first cycle of its relock until it
  arms, when the relock came from a lane-domain reset or from the partner's
  code. A block in REFILL or FORWARD that sees the code rise relocks at the
  end of that cycle, exactly as for a lane-domain reset, and sends the code
  in turn. A block that is relocking ignores it.
* A block stays in RELOCK for at least 8 cycles and in REFILL for at least
  one. The RTL's RELOCK takes 17 cycles at least.
* The fill difference is the follower's fill less the leader's, in rows at
  32 GT/s (ghost state). Two blocks that both refill end at most 1 row apart,
  which is the difference that the band in "Watermark" allows. A block that
  relocks while its partner forwards restarts at 4 to 7 rows in the model,
  which covers the 4 to 6 rows that ``latency_start`` measured, while the
  partner can be anywhere in its band (0 to 8 rows). The model takes the
  extremes that the table below gives.
* The block with the higher fill reads later. For each 4 rows of difference
  beyond the first row, it holds one more row of the model's stream, up to
  2 rows, because one row of the model's fill stands for the 4 rows of fill
  in the offset table.

.. list-table::
   :header-rows: 1

   * - Block that relocks alone
     - Its fill
     - Partner's fill
     - Fill difference, rows
     - Hold, model rows
   * - Follower
     - 7
     - 0
     - +7
     - 2, follower
   * - Follower
     - 4
     - 8
     - -4
     - 1, leader
   * - Leader
     - 4
     - 8 plus 1
     - +5
     - 1, follower
   * - Leader
     - 7
     - 0 less 1
     - -8
     - 2, leader

The sizes are scaled down so that every inequality that the scheme relies on
holds with a small margin, as in the design. The row period of 2 cycles lets
a block catch up twice as fast as at 32 GT/s, which shortens the read time of
an interval and makes the model stricter than the design. The relock runs
hold up to 2 rows more offset, so they take M = 12 cycles. That fills the
window with the offset of a pair after a joint refill in about the same
ratio as at 32 GT/s (8 of 12 cycles, against 15 of 24), and with the offset
of a block that relocked alone to the last cycle. G grows to 13 rows to keep
the second inequality.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 32 GT/s
     - 5 GT/s
     - Model
     - Model, relock runs
   * - Row period, core cycles
     - 1.125
     - 9
     - 2
     - 2
   * - Eligible gap G
     - 64 words
     - 256 symbols (64 rows)
     - 12 rows (48 symbols, 12 words)
     - 13 rows (13 words)
   * - Match window M, cycles
     - 24
     - 160
     - 9
     - 12
   * - Commit delay K, cycles
     - 16
     - 16
     - 3
     - 3
   * - Peer latency, cycles
     - 2, taken as 3
     - 2, taken as 3
     - 3
     - 3
   * - Largest offset between the two blocks' reads, cycles
     - 12 (6.3 ns of skew and 4 rows of fill), 16 after a relock alone
       (7 rows of fill)
     - 78 (36.6 ns and 4 rows)
     - 5 (2 rows of skew and 1 row of fill)
     - 9 (2 rows of skew, 2 rows of hold and 1 row of fill)

The design columns use the offsets, latency and read times of the tables in
"Two blocks of an x16 link".

.. list-table::
   :header-rows: 1

   * - Inequality
     - Why
     - 32 GT/s
     - 32 GT/s, relock alone
     - 5 GT/s
     - Model
     - Model, relock runs
   * - Offset plus latency is at most M
     - The mark of the same set lands in the window
     - 15 <= 24
     - 19 <= 24
     - 81 <= 160
     - 8 <= 9
     - 12 <= 12
   * - Shortest read time of G is more than M plus offset plus latency
     - A mark that the leader keeps from a set that was not eligible for it
       is gone before its next eligible set
     - 64 > 39
     - 64 > 43
     - 504 > 241
     - 23 > 17
     - 25 > 24
   * - Offset plus K plus latency is less than the shortest read time of G - 1
       symbols
     - A commit reaches a follower that is ahead before its threshold row
     - 31 < 63
     - 35 < 63
     - 97 < 502
     - 11 < 21
     - 15 < 23

The model checks the following, and fails on the first violation.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Both blocks edit the same sets with the same sign
     - Each set start carries the edit that each block made to it (ghost
       state). When the second block passes it, the two must be equal.
   * - Only eligible sets are edited
     - A lane edit of a set that its top did not find eligible fails, and
       so does an eligible set passed by lanes that owe a decision.
   * - No decision is lost or made twice
     - A command sent to lanes that still hold one fails, as do a commit
       that reaches a follower that holds one and a leader that commits with
       one outstanding.
   * - No unexpected message
     - A commit that the follower cannot place (the skp_late path) fails
       unless a flush explains it. A commit and the relock code on the
       leader's word in one cycle fail, so the follower never has to tell
       them apart.
   * - Marks match their own set
     - Each mark carries its row (ghost state). A match with the mark of
       another set fails, and so does a set that both blocks marked but the
       leader left unmatched.
   * - The follower's fill stays in its band
     - While both blocks forward, a fill difference of more than 1 row
       either way fails (relock runs with the band check).
   * - No relock loop
     - Each code carries whether its sender relocked on its partner's code
       (ghost state). A block in REFILL or FORWARD that sees such a code rise
       fails, because it would relock on the answer to its own code.
   * - No deadlock
     - The model checker's deadlock check, a held command that can always
       still reach its threshold row, and a leader that can always commit
       again (a liveness property). With the code, both blocks can always
       reach FORWARD together again (a second liveness property).

The table gives one run of ``make model`` with rumur 2025.02.02-1. A
configuration that passes runs on 4 threads, and one that must fail runs on
one thread, so that it stops at the same first error every time. With 4
threads, twelve runs of ``release-behind`` in release 1.1 stopped at three
different errors. The times are those of the verifiers. The whole target
took 13.5 minutes, with the patches, generation and compilation.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Stream and flushes
     - States
     - Time
     - Result
   * - ``scheme-8b10b-groups``
     - 8b/10b, gaps up to 25 symbols or from G - 8, no flush
     - 1,433,478
     - 162 s
     - Passes
   * - ``scheme-8b10b-flush``
     - 8b/10b, gaps from G - 8, one flush of either block, liveness
     - 390,035
     - 180 s
     - Passes
   * - ``scheme-128b130b``
     - 128b/130b, every gap, up to two flushes, liveness
     - 264,918
     - 16 s
     - Passes
   * - ``scheme-flush-strict``
     - As ``scheme-128b130b``, with the set that a flush costs taken as an error
     - 109,401
     - 4 s
     - Fails as it must (F1)
   * - ``margin-window``
     - As ``scheme-128b130b`` without flushes, M = 7
     - 2,547
     - below 1 s
     - Fails as it must
   * - ``margin-gap``
     - As ``scheme-128b130b``, G = 8 rows
     - 130,751
     - 5 s
     - Fails as it must
   * - ``release-ahead``
     - Release 1.0 rule, follower 2 rows ahead
     - 622
     - below 1 s
     - Fails as it must (R1)
   * - ``release-behind``
     - Release 1.0 rule, follower 3 rows behind
     - 520
     - below 1 s
     - Fails as it must (R2)
   * - ``release-flush``
     - Release 1.0 rule at 128b/130b, one flush
     - 17,499
     - 1 s
     - Fails as it must (R3)
   * - ``release-symbol0``
     - Release 1.0 rule at 8b/10b, follower 3 rows behind, decisions late in the interval
     - 183,014
     - 48 s
     - Fails as it must (R4)
   * - ``relock-alone``
     - Relock runs, one block relocks alone, no code, band check
     - 1,638
     - below 1 s
     - Fails as it must (F3)
   * - ``relock-offset``
     - As ``relock-alone`` without the band check, liveness
     - 707,729
     - 43 s
     - Passes
   * - ``relock-window``
     - As ``relock-offset``, M = 11
     - 176,117
     - 6 s
     - Fails as it must
   * - ``relock-code``
     - Relock runs, relock code, up to two lane-domain resets of either
       block, band check, both liveness properties
     - 1,070,680
     - 80 s
     - Passes
   * - ``relock-short``
     - As ``relock-code`` with one reset, RELOCK one cycle shorter than the
       code's round trip
     - 3,667
     - below 1 s
     - Fails as it must (F4)
   * - ``relock-level``
     - As ``relock-code`` with one reset, relocking on the code's level
     - 4,828
     - below 1 s
     - Fails as it must (F4)
   * - ``relock-stretch``
     - As ``relock-code``, the code held one cycle into REFILL
     - 547,430
     - 22 s
     - Fails as it must (F5)

The relock runs are at 128b/130b with every gap between sets.
``relock-code`` and ``relock-stretch`` allow two lane-domain resets, and the
others one.

The scheme holds within the supported offset. Both blocks edit exactly the
same sets with the same sign, every match is with the follower's mark of the
same set, no decision is lost, replaced or late, and the leader can always
commit again. The skp_late path is reached only after a flush.

A flush of one block alone can leave one set edited in one block only: the
set named by the decision that is outstanding at the flush. The flush clears
the lane editors of the flushed block and the command that they hold, and no
peer bit can withdraw the command that the partner's lanes hold. The two
blocks agree again from the next eligible set that both have read, so the
model checks this as the defined outcome and fails on any other difference.
The first counterexample below (F1) shows it.

Without the relock code, a block that relocks alone leaves the fills of the
two blocks further apart than the band allows (F3). The follower copies
every edit of the leader, so the difference stays until the next electrical
idle. The offset that it adds to the reads stays inside the match window in
``relock-offset``, with no cycle to spare (``relock-window``), where the
design keeps 5 cycles at 32 GT/s. The window leaves room for a fill
difference of 12 rows at 32 GT/s, 14 at 16 GT/s, 16 at 8 GT/s and 12 at
5 GT/s, but only 6 at 2.5 GT/s, where a row takes 18 cycles. This is M less
the largest skew that passes the arming check and 3 cycles of latency. At
32 GT/s the band is what fails, and the window holds.

With the code, every relock of one block ends with both blocks relocked and
refilled, so their fills are again within a row. Both blocks can always
reach FORWARD together again, they edit the same sets after they both
forward, and the only set edited in one block alone is that of F1. The first
relock flushes its block, and the partner's lanes can edit the outstanding
set in the few cycles before the code reaches it. The code is never taken as
a commit.

The leader can drop an eligible set unmatched while the follower shows
relock_done, after a relock with or without the code, which a cover
statement reaches. Either the follower is still in REFILL, or the set is its
first after its flush and not eligible for it. ERRORS.skp_unmatched
therefore also waits for a mark of the partner since the leader's own last
flush (see "Two blocks of an x16 link"). The model has no ERRORS register
and does not hold that condition.

The model found no case in which a commit reaches a follower in the cycle of
its threshold row within the supported offset, but it had to fix these
details of the scheme, which the RTL must follow:

* A commit is placed only if the follower had read an eligible set and not
  its threshold row before the cycle of the commit, and the row read in that
  cycle is not the threshold row. Otherwise the commit is late. A commit
  that is seen in the cycle of a threshold row that also holds the next
  eligible start would else be taken for the set after it.
* The leader likewise commits only while its own threshold row is still
  ahead, and a commit in the cycle of that row is dropped.
* The threshold row counts from the last set start, eligible or not, so a
  close set after an eligible one moves it later.
* A mark that arrives in the cycle of the leader's eligible set counts as
  early. The leader keeps one mark until a newer one replaces it or it
  leaves the window, and a match leaves it in place. The window is M cycles
  on each side, bounds included.
* The held command goes to the lanes with the threshold row, never earlier,
  with the row parity as its count bit.
* A block relocks on a rise of the code only: 11 in this cycle and any other
  value in the cycle before. The value of the cycle before comes from a
  register that samples the partner's ``peer_out[6:5]`` in every cycle and
  every state and is cleared by the core reset alone. A register that is
  cleared during RELOCK makes the block see the partner's answer as a new
  rise (F4).
* A block stays in RELOCK for at least the code's round trip, 6 cycles in
  the RTL from the cycle in which it enters RELOCK to the cycle in which it
  sees its partner's answer, both included.
* A block sends the code in the cycles in which it is in RELOCK and no
  others, so the code falls in the first cycle of REFILL (F5).
* A rise of the code acts on the same flops as a lane-domain reset, in the
  same cycle, so that the block reads no row after the cycle in which it saw
  the rise.

Counterexamples
^^^^^^^^^^^^^^^

Each of these becomes a run of the testbench. The offsets are in rows of the
stream at the rate named, and the model's cycles are given for reference.

F1, a flush of one block alone (release 1.1). At 128b/130b, sets at the
regular interval, and the follower 2 rows behind the leader by skew. The
leader matches set N with the follower's mark and commits an add, which the
follower holds for its threshold row. The leader adds a word to set N+1.
Before the follower reads set N+1 it is flushed alone (a reset of one of its
lanes' ``rx_rst_n``), relocks on an EIEOS ahead of set N+1 and refills, and
reads set N+1 as the first set after its flush, so it adds nothing. The
model finds the same with the roles swapped, where a follower 2 rows ahead
adds to set N+1 and the leader is flushed before it reads that set. You
check that exactly one set differs, that skp_late stays 0, and that the next
decision after both blocks have read an eligible set edits the same set in
both. In release 1.2 the flushed block's code takes its partner into RELOCK
a few cycles later, and the set can still differ if the partner reads it in
those cycles.

F2, a commit that reaches a flushed follower. As F1, but the follower is
flushed between its mark of set N and the arrival of the commit. You check
that skp_late is set, that the follower edits nothing, and that the leader
edits set N+1 alone.

F3, a relock of one block alone without the code (release 1.1). At 32 GT/s,
sets at the regular interval, ``rx_clk`` 300 ppm slow and ``tx_clk`` 300 ppm
fast. The fill of both blocks falls by 0.9 words an interval, and the leader
adds whenever its words held cross the add level, so both fills stay near
that level, 1 to 2 rows. Just before an add, a reset of one of the leader's
lanes' ``rx_rst_n`` relocks the leader alone. It refills to its promise and
forwards 2 to 5 rows above the follower. Its first decisions remove, and the
follower copies each remove, so when the leader is back at the bottom of its
band the follower is 2 to 5 rows below it and its transmit FIFOs underrun.
The model's trace relocks the follower at the watermark while the leader
forwards at 8 rows, a difference of -4 rows. The other extremes are +7 rows
with the follower relocked and +5 and -8 rows with the leader relocked. With
the opposite sign the follower keeps the extra rows and about 1 ns of
latency for each. On release 1.2 you check that the leader sends the code
while it is in RELOCK, that the follower enters RELOCK in the cycles that
the interface gives, that both blocks refill, that no lane underruns and
that both edit the same sets afterwards.

F4, the answer to the code reaches the block that relocked first. At
128b/130b, a reset of one of the leader's lanes' ``rx_rst_n`` relocks the
leader. The follower sees the code rise and relocks, and it sends the code
while it is in RELOCK. The leader's lanes arm first, so the leader leaves
RELOCK while the follower's code is still 11. A block that relocks on the
level of the code, or on a rise against a register that was cleared during
RELOCK, takes that code for a new one and relocks again, and each relock of
one block then starts the other (``relock-level``). ``relock-short`` shows
the same when the leader leaves RELOCK before the answer reaches it, which
the RTL's 17 cycles of RELOCK rule out. On the bench you reset a lane of the
leader, and you hold one of the follower's lanes in reset (``rx_rst_n``) for
a few microseconds after the follower enters RELOCK, so that the leader
forwards before the follower arms. You check that each block enters RELOCK
exactly once and that both forward with the same edits afterwards. The same
run with the roles swapped resets a lane of the follower.

F5, a second lane-domain reset in the first cycle of REFILL. As F4, but when
the follower leaves RELOCK, a reset of another of its lanes comes in its
first cycle of REFILL, while the leader already forwards. The follower's
code falls for that one cycle and rises again, so the leader relocks a
second time. A code held one cycle longer hides the second relock, and the
follower restarts alone, as in F3 (``relock-stretch``). On the bench you
reset another follower lane as soon as the follower's ``peer_out[4]`` rises,
so that the reset reaches its sequencer in the first cycles of REFILL. You
check that the follower's ``peer_out[6:5]`` leaves 11 in the cycle in which
``peer_out[4]`` rises, that the leader enters RELOCK again and that both
blocks refill.

R1, release 1.0, follower ahead. Sets at the regular interval at 32 GT/s,
the follower level with the leader or ahead of it by up to the supported
offset. The leader's decision goes out with the row that holds set N, and
the leader edits N. The decision reaches the follower after it has read N,
so the follower edits N+2 (model, 4 cycles ahead).

R2, release 1.0, follower behind. Sets at the regular interval, the
follower behind by more than the peer latency (model, 6 cycles; the
``skp_peer_runs`` run, 30 cycles). The leader decides on set N and, right
after reading it, on set N+1. The second decision reaches the follower while
its lanes still hold the first, which is replaced and lost.

R3, release 1.0, flush of the leader alone. At 128b/130b, the follower
behind by 3 rows. The leader reads one set and is flushed, which clears its
count. After both blocks have read the next sets, the leader's count bit is
the opposite of the follower's, so each later decision names a different
set in the follower.

R4, release 1.0, a set that starts at symbol 0. At 8b/10b, a set whose COM
is in symbol 3 of a word, for example the second of two sets sent back to
back across a word boundary, and the follower behind by more than the peer
latency (model, 6 cycles). The leader's decision goes out with the word that
holds the start at symbol 0, which a command arriving with that word cannot
take, so the leader's lanes edit the next set of that parity, N+2. The
follower places its copy on an earlier word and edits N.

The margins of the model were found by shrinking M and G. The model passes
with M down to 8 cycles, the offset plus the latency, and fails at 7
(``margin-window``), where the mark of a follower that is behind arrives
after the leader's window has closed. It passes with G down to 9 rows, where
the shortest read time of G (17 cycles) equals M plus the largest offset and
the latency. At 8 rows (``margin-gap``) the follower is 2 rows behind, and
its mark of set N reaches the leader 7 cycles after the leader read N, in
time to match. The match leaves the mark in place, and the leader reads its
next eligible set 8 cycles later, while the mark is still in the window, so
that set matches the mark of N. At 7 and 6 rows the same error comes first.
A mark that has matched is therefore bounded like the mark of a set that
was not eligible for the leader, and the second inequality above is the
limit on G. In the relock runs a follower that relocked alone 7 rows above
the leader, and is 2 rows behind by skew, sends its mark after a window of
11 cycles has closed (``relock-window``). A RELOCK of 7 cycles in the
model's terms, one less than the round trip of the code, lets the answer
reach a block in REFILL (``relock-short``).

The model leaves out DRAIN, IDLE and rate changes, a flush of both blocks
from IDLE, the fill rule and the credit loop, skew between the lanes of one
block, and the depth of the lane command pipeline, because rows and
commands pass it together. To the partner, the rejoin of a block that arms
after the partner has refilled is a relock of one block alone with the code,
which the model covers. The rejoining block has no stream, marks or decision
of its own at that point. Without DRAIN it also leaves out the rule that a
lane-domain reset in DRAIN sends no code. At 128b/130b it generates every
gap between sets, with up to two flushes. At 8b/10b the run without flushes
leaves out gaps of 26 to G - 9 symbols (6.5 to 10 rows), and the run with
one flush keeps sets at least G - 8 symbols apart, because either run would
otherwise take five minutes or more. Those gaps behave like close sets, and
the 128b/130b run covers them against the same timing. The relock runs are
at 128b/130b only, and the code does not depend on the encoding. They model
the fill difference, not the fills. The row of difference after a joint
refill and the restart at 4 to 7 rows are inputs, and whether that row fits
the spare of the transmit FIFOs is left to "Watermark". The bench found 2 to
3 rows after a joint bring-up, which the model does not hold (see
"Watermark"). Nor do the relock runs hold the drift of a block that forwards
while its partner waits in RELOCK, when no set can be matched. The relock's
waits and timeouts are reduced to its shortest time, and a lane-domain reset
inside RELOCK, which only lengthens it, is left out.

Latency and credits
-------------------

The figures are at 32 GT/s, with ``rx_clk`` and ``tx_clk`` at 1.0 ns. A lane
moves 128/130 x 32 = 31.5 Gb/s of payload, 0.985 words/ns, which is 0.875
words per core cycle. Synchronizers are taken at 2.5 cycles of their clock.

The credit loop runs from the row read that spends a credit to the cycle in
which the top can spend it again. The stages below are counted from the RTL,
at the worst phase of the PHY clocks against ``core_clk``, and each one is
seen in the trace of the run record "Credit loop trace".

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - ns
   * - Read decision, macro output register, top flop, lane flop with the
       SKP edit, FIFO write
     - 4 core
     - 3.6
   * - Write pointer through two ``tx_clk`` synchronizer flops, read into
       the transmit head register
     - 2 to 3 tx
     - 3.0
   * - Read pointer through two ``core_clk`` synchronizer flops,
       ``tx_credit`` flop
     - 2 to 3 core
     - 2.7
   * - Top flop, credit counter
     - 2 core
     - 1.8
   * - Loop at the worst phase
     - 9 core, 3 tx
     - 11.0
   * - Returned credit held in the counter at 32 GT/s
     - about 2 core
     - 1.8
   * - Loop in use at the worst phase
     - 11 core, 3 tx
     - 12.8
   * - Wait for the slowest lane's credit
     - up to 1 word
     - 1.0

From the row read decision to the first cycle that can spend the returned
credit, the trace counts 11 core cycles (9.8 ns). Two of them pass while the
word and its pointer are on ``tx_clk``, which the table counts as the tx
cycles. At 32 GT/s a returned credit also waits in the counter before a read
spends it, because a credit waits a cycle in the top even when rows are read
as fast as credits return, and reads wait for rows and for the other lanes'
credits. In the ``workload`` run lane 0's counter held 1.1 credits on
average. The latency of that run fits a credit that becomes usable 6.5 core
cycles after the transmit FIFO read, where the stages give 4.5, and the table
takes the difference as the wait. The credits and the watermark are sized on
the loop in use.

The credits must cover the loop at the highest word rate, which is one word
a core cycle in the ``full_rate`` run. There the stages take 12.0 words at
the worst phase (``tx_clk`` at 0.8755 ns) and 13.0 with the slowest lane's
credit, and in the traced run lane 0's counter kept 4 of its 16 credits
unused. The ``full_rate`` run passed at all 32 phases with 15 credits. Each
lane starts with 16 (TX_CREDITS), which also covers the loop in use at
32 GT/s with the spare given below. The ``full_rate`` run measures only that
every word is accepted. Its PHY clocks are 14 % above the rated 1.0 GHz, and
it sends no SKP ordered sets and allows gaps in the transmitted streams. The
forwarded stream, SKP edits included, is specified and checked whole up to
the rated PHY clocks, 1.0 ns with 300 ppm.

Each stage has a function:

* The read decision gathers the credits of all eight lanes across the top,
  and the macro takes its address on a clock edge.
* The top flop and the lane flop are the boundary flops on either side of
  the partition port, in both directions. They keep every port path within
  one lane's width of the 384 um top.
* At 128b/130b the SKP editor keeps, drops or doubles whole words, so the
  edit is made in the cycle of the FIFO write. At 8b/10b the edit, place and
  pack stages stay, because the loop does not limit the word rate there.
* The two synchronizers cross between ``core_clk`` and ``tx_clk``.
* The credit counter holds the credits for the read decision. Taking the
  decision from the top flops directly would put a path across the top
  from every lane to the macros and back.

Rows are read as soon as every active lane holds a credit, so at 32 GT/s all
16 credits are in use and the words that the loop does not need wait in the
transmit FIFO. A word is therefore read 16 words (16.2 ns) before the read
that its returned credit pays for, and that credit becomes usable 6.5 core
cycles (5.8 ns) after the transmit path reads the word. The time from row read
to transmit FIFO read is the difference, 10.4 ns, whatever the length of the
read path and whatever the FIFO holds. At 0.985 words/ns the loop in use with
the slowest lane needs 13.6 words, so each transmit FIFO holds a spare of 2.4
words at the worst phase.

The latency of a block runs from the ``rx_clk`` edge that samples the
``rx_data`` word holding the first bit of its sync header to the ``tx_clk``
edge that launches the ``tx_data`` word holding that bit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - ns
   * - Receive pipeline, pin to FIFO write
     - 6 rx
     - 6.0
   * - Write pointer sync, ``rx_level`` flop, top flop, pop, top ``rx_pop``
       flop, lane pop flop
     - 7.5 core
     - 6.7
   * - Lane ``rx_word`` flop, top flop and row write
     - 2 core
     - 1.8
   * - 4 rows at the watermark, 0.875 rows a cycle
     - 4.6 core
     - 4.1
   * - Row read to transmit FIFO read, set by the 16 credits
     -
     - 10.4
   * - Transmit pipeline, FIFO read to pin
     - 4 tx
     - 4.0
   * - Total at the watermark
     -
     - 33.0
   * - Worst phase of the PHY clocks
     - 1 core
     - 0.9
   * - Line skew of 2.5 ns, for the earliest lane
     -
     - 2.5
   * - Highest latency at the watermark, earliest lane (the requirement's
       limit is 40 ns)
     -
     - 36.4
   * - Fill at the top of the band in the ``workload`` run, 3 rows above the
       watermark
     - 3 rows
     - 3.1
   * - Highest latency of the earliest lane in the band
     -
     - 39.5

After a bring-up the fill settles inside the band, and it leaves the band for
a time only after a reversal of the clock difference. The runs below follow
the earliest lane at 2.5 ns of skew, interval by interval, with a SKP ordered
set every 370 blocks, and report the worst of eight start phases. Each prints
the highest latency as ``FIGURE <run>_ns`` and the time above 40 ns as
``FIGURE <run>_above_us``. The figures of release 1.2 come from its own
testbench on its RTL (``make bench-eco2-signoff``, and the binary of that
build with ``+test=latency_reversal``).

.. list-table::
   :header-rows: 1

   * - Run
     - Clocks
     - Release 1.1
     - Release 1.2
   * - ``latency_start``, after a bring-up
     - ``tx_clk`` 300 ppm slow
     - 49.95 ns, 27.98 us above 40 ns
     - 38.48 ns, never above 40 ns
   * - ``latency_refill``, after a bring-up
     - ``rx_clk`` 300 ppm fast, ``tx_clk`` 300 ppm slow
     - 50.88 ns, 166.63 us above 40 ns
     - 38.95 ns, never above 40 ns
   * - ``latency_reversal``, after the leader's adds
     - from ``rx_clk`` slow and ``tx_clk`` fast to the opposite limits
     - 39.72 ns, never above 40 ns
     - 40.62 ns, 4.01 us above 40 ns, at four of eight phases (a miss)

REFILL stops short of the target by the rows that arrive during the credit
loop (see "Link sequencer"). Over the first SKP interval of
``latency_start`` the fill stood at 4 to 6 rows, where release 1.1 stood at
14 to 15. The first decision comes after the third credit window of FORWARD
and was a remove at every phase. With ``rx_clk`` 300 ppm fast
(``latency_refill``) the drift adds 0.9 words an interval and each remove
takes one, so the fill stays in the band.

Release 1.1 promised the watermark plus one row for each credit, as if the
transmitters drained the 16 credited rows as they were read. The first word
reached the transmit path about 8 ns after the first read, and rows kept
arriving at 0.875 a cycle meanwhile, so the fill stood at 15 to 18 rows, 11
to 14 above the watermark. Its first decision was an add, because the words
held counted the fill alone in the first cycles of FORWARD. The latency
stayed above 40 ns until the removals had taken the excess out, one word an
interval less the drift (run record "Pause steps and latency transients").

After a reversal the fill peaks up to 5 rows above the watermark (STATE.fill
reads 9) and then falls by only 0.1 row an interval at opposite limits,
because each remove is offset by 0.9 words of drift. The requirement limits the latency at the watermark,
where it is 36.4 ns.

The total at the watermark holds for the latest lane. An earlier lane waits
for the latest one before its receive FIFO is popped, which adds the line
skew. The receive side is at its minimum for boundary flops on both sides of
the partition port.

The fill moves within the hysteresis band, and that is where the measured
latency exceeds the total at the watermark. In the ``workload`` run the fill
is 3 rows most of the time and reaches 7, the watermark plus the hysteresis
plus one row. Each row above the watermark adds 1.02 ns, so the highest
latency is the total plus the worst phase plus 3 rows. With 15 credits the
same sum gives 36.0 ns against the 35.6 ns measured.

The testbench measures the latency against the phase of the PHY clocks. The
figures below are the highest of 32 runs in which the PHY clocks start k/32
of a core period later (k = 0 to 31), measured with 15 credits in a copy of
the testbench. With 16 credits the testbench's own sweep, eight start phases
and the long load windows, gave the figures with 16 credits in runs
``clean-1`` and ``clean-2``, which have the same RTL. The run with no lane
skew was not repeated with 16 credits. The last column is release 1.2,
measured as above. In the same testbench release 1.1's RTL gave 36.46 ns in
``workload``, and ``lane_gbps`` rose from 31.980 to 31.997.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane skew
     - 15 credits, 32 phases
     - 16 credits, 8 phases
     - Release 1.2, 8 phases
   * - ``workload`` with the skew set to 0
     - 0 ns
     - 35.6 ns
     - not run
     - not run
   * - ``workload``
     - 0.875 ns
     - 36.4 ns
     - 36.53 ns
     - 36.20 ns
   * - ``lane_skew``
     - 2.5 ns
     - 37.6 ns
     - 38.31 ns
     - 38.24 ns

Watermark
~~~~~~~~~

The watermark is the fill that the SKP decisions hold at 32 GT/s, where
every credit is in use. It must cover what moves the fill between reads and
between SKP decisions, and no more, because each row adds about 1.0 ns of
latency.

.. list-table::
   :header-rows: 1

   * - Cause
     - Rows
   * - Rows are written on 8 of 9 core cycles and read at the pace of the
       transmit clocks, so the fill moves by a row within the pattern.
     - 1
   * - One SKP edit moves the fill by a row when its set is read.
     - 1
   * - SKP ordered sets come every 370 to 375 blocks at 128b/130b, 1,500
       words. Over one interval, receive and transmit clocks at opposite
       +-300 ppm limits move the fill by 0.9 words.
     - 1
   * - A read waits for the credit of the slowest lane, which can come up
       to one word later than the others.
     - 1
   * - Watermark (WATERMARK reset value)
     - 4

The hysteresis is 2 rows. It must exceed the row of pattern noise in the
words held, so that noise cannot reverse a decision.

The lowest fill comes after a reversal, because a decision names a set that
is read up to one SKP interval later. Take ``rx_clk`` 300 ppm slow and
``tx_clk`` 300 ppm fast. After REFILL the first decision has no hysteresis,
and with the fill above the watermark it is a remove. The fill then falls,
and the next add is decided only when the words held fall below the target
less the hysteresis. A block alone decides in the cycle in which the words
held cross that level. A paired leader decides only once after each eligible
set that it reads, so its decision can come an interval after the crossing
and its named set an interval after that.

.. list-table::
   :header-rows: 1

   * - Point
     - Fill, rows
   * - Words held cross the add level, the watermark less the hysteresis
       less the pattern row
     - 1
   * - A block alone reads the named set, up to one interval later
     - 0.1
   * - Both blocks of a pair read the named set, up to two intervals later
     - -0.8

REFILL stops popping once the watermark plus 16 less LOOP_ROWS is promised,
and the words that arrive in the three cycles until FORWARD wait in the
receive FIFOs. The two blocks of a direction refill to the same promise,
after a bring-up and, through the relock code, after a relock of either one
(see "Relock of one block"). A follower never trims its own fill, so the
difference with which the two fills start stays until the next electrical
idle. The band takes that difference as one row, so the follower's lowest
point can be a row below the leader's, -1.8 rows.

Below zero the buffer runs empty and reads stop until rows arrive, so the
transmit FIFOs pay out the missing words from their spare. That spare is the
16 credits less the loop in use at the worst phase (12.6 words) less the
slowest lane's word, 2.4 words. While the buffer is empty, every row also
waits the cycle of the write-side finder stage before it can be read (see
"Set starts"), which takes 0.9 words of the spare and leaves 1.5. That covers
the 0.8 words of a pair with 0.7 left, while a block alone stays 0.1 row
above empty. A follower a word below its leader needs 1.8 words, 0.3 more
than are left, so at the end of a reversal at opposite 300 ppm limits, at
the worst phase and with the slowest lane's credit last, its lanes can run
short by part of a word. Release 1.1 read a row in the cycle after its write
and kept 0.6 words in that case. No run holds it.

The difference of one row is an open point. After a joint bring-up at
32 GT/s the fills of the two blocks started 2 to 3 rows apart in
``pair_ahead``, where 128 cycles into FORWARD the leader held 3 to 4 rows
and the follower 5 to 6. The protocol model takes one row as well (see "Peer SKP
model"). In that run the follower stood above the leader, which keeps it
clear of the spare but adds about 1 ns of latency for each row. A follower 2
to 3 rows below its leader would reach -2.8 to -3.8 rows at the end of a
reversal, beyond the spare. The cause of the difference, and whether the
follower can start below the leader, have not been established. The runs
``pair_lead_relock`` and ``pair_follow_relock`` report the lowest fill of
each block.

The highest fill comes after the other reversal. After an add the remove
level is the target plus the hysteresis, 6 rows, and a crossing at a peak of
the row pattern and the edit up to one interval later take the fill of a
block alone to 7.9 rows at the start of an interval, 3.9 above the
watermark, and 40.4 ns for the earliest lane at the worst phase. Between
interval starts the row pattern adds up to a row, so STATE.fill can read 9. A
pair can decide an interval later, which takes its fill to 8.8 rows, 4.8
above the watermark, and 41.3 ns for the earliest lane at the worst phase.
After a reversal the latency therefore misses the pass mark of 40 ns for
``latency_reversal_ns``, by up to 1.3 ns. The ``latency_reversal`` run, a
block alone, reads 8 rows at the start of an interval and 40.62 ns, above
40 ns for up to 4.01 us at four of its eight start phases (``make
bench-eco5-misses``). No run holds a pair through a reversal, and a follower
that starts above its leader, as in ``pair_ahead``, adds its extra rows to
that figure. The requirement's limit holds at the watermark, where the
latency is 36.4 ns. After REFILL the fill settles about a row above the
watermark, below the top of the band.

A pop goes only when the rows held or popped numbered 62 or fewer in the
cycle before, so the buffer holds 63 rows, or 64 when pops come on
consecutive cycles, and no row ever finds it full. This limits the
watermark in two ways. REFILL's promise, the watermark plus 16 less
LOOP_ROWS, must be 63 rows or fewer, or REFILL can stop short of it for
good, which gives at most 47 at 2.5 GT/s, 48 at 5 GT/s, 50 at 8 GT/s, 53 at
16 GT/s and 58 at 32 GT/s. At 32 GT/s up to 4 pops are on their way, so the
fill must stay at 58 rows or below for no pop to wait. The highest fill of
the band is the watermark plus the hysteresis plus 3.8 rows (the pattern
row, two intervals of drift and a follower a row above its leader), so the
watermark plus the hysteresis must be 54 or less, which is a watermark of 52
at the reset hysteresis. Above it, words wait in the receive FIFOs at the
top of the band, where the room beyond the largest skew that can pass is
0.7 words at depth 18. Below 32 GT/s fewer pops are on their way, and the
limit of the promise is the lower one.

``FIFO_DEPTH`` sets the depth of both crossing FIFOs. The transmit FIFO must
hold every credited word while the transmit path reads none, plus the second
word that a 128b/130b insertion writes for one credit, so it needs at least
17.

The receive FIFO needs more. Its latest lane reaches 8 words at 32 GT/s. Its
writer sees the read pointer about 3.5 ``rx_clk`` cycles late and so counts
about 3 more, 11 in all. The earliest lane also holds the line skew in words,
so the room for skew is ``FIFO_DEPTH`` - 11 words. Up to 6.3 ns of skew can
pass the arming check (see "Lane skew"), so the receive FIFO needs at least
18. The room is about 7 ns at depth 18 and 13 ns at depth 24. Larger skew
overflows the earliest lane (``status[8]``).

The Gray-coded pointers run over 2 x ``FIFO_DEPTH`` positions, which is even
for any depth. ``FIFO_DEPTH`` is kept even, at 18 to 24, only to limit the
sizes that are verified. It is set once after the first synthesis to bring
``rtm_lane`` nearest 24,000 placed cells.

Lane skew
~~~~~~~~~

The skew between lanes that the design supports, measured at the
``rx_data`` ports, is given below. At 32 GT/s it is 2.5 ns, and the
budgeted latency of the earliest lane at that skew, 36.4 ns at the worst
phase and the watermark, stays inside the limit of 40 ns, and so does the
39.5 ns at the top of the band that the runs show. At 8 and
16 GT/s the latency is not limited, and the
windows are sized for 6 ns and 5 ns of skew. At 8b/10b the window is 32 core
cycles for both rates.

.. list-table::
   :header-rows: 1

   * - Rate
     - Supported skew
     - Allowed arming spread
     - Largest skew that can pass
   * - 32 GT/s
     - 2.5 ns
     - 4 core cycles
     - 6.3 ns
   * - 16 GT/s
     - 5 ns
     - 8 core cycles
     - 10.9 ns
   * - 8 GT/s
     - 6 ns
     - 12 core cycles
     - 16.4 ns
   * - 5 GT/s
     - 22 ns
     - 32 core cycles
     - 36.6 ns
   * - 2.5 GT/s
     - 15.6 ns
     - 32 core cycles
     - 43.0 ns

Gearing the marker out of 32-bit words moves a lane's arming cycle by up to
one ``rx_clk`` period, and the synchronizer into ``core_clk`` adds one cycle.
The allowed spread is therefore the supported skew plus one ``rx_clk``
period, rounded up to whole core cycles. A lane with more skew can still pass
at a favourable word phase, and the last column gives the largest skew that
can pass the check, (spread + 2) core cycles plus one ``rx_clk`` period. At
32 GT/s that is 6.3 ns, inside the 7 ns of room at depth 18, so no skew that
passes can overflow a receive FIFO. Skew above the supported value that
passes adds its excess to the latency of the earliest lane. Skew that never
passes keeps the link in RELOCK, where STATE shows it.

Floorplan
---------

Partitions sit in lane order along the south edge beside the PHY, and the
SRAMs and top logic along the north edge. The outline is sized from the
expected routed area, not the synthesized one, because the scan swap, the
clock tree, hold and repair buffers add about 15%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Lane cells, synthesized
     - 24,000 x 0.15 um2 = 3,600 um2
   * - Routed cell area, +15%
     - 4,140 um2
   * - Outline at 62%
     - 6,680 um2, 51.7 x 129 um at 2.5:1
   * - Outline used
     - 53 x 132 um (7,000 um2, 59% on the estimate)
   * - Die width
     - 8 x 53 + 7 x 6 um channels = 466 um
   * - Die height
     - 3 um south strip + 132 + 34 um north strip = 169, about 170 um

The outline is rounded up to leave room for the estimate, and it is set again
from the first synthesis so that the routed partition lands at 62%. Channels
are 6 um (the limit is 10 um).

The built partition is smaller than the plan, because it has about 17,200
cells rather than 24,000. Its core is 746 sites by 373 rows (40.28 x
100.71 um, 2.5:1) inside a 42.23 x 102.87 um outline, set from the first
routed partition so that the routed cells and taps fill 62% of it. The die is
384.1 x 144.5 um, with channels of 5.96 to 6.01 um.

The cell counts planned at RTL freeze are 35,000 for the lane and 22,000 for
the top, twice the measured sizes. With every unit at full function and
``FIFO_DEPTH`` at 24, the block places about 148,000 cells, not the 205,000
of the first estimate, so the plan follows the measured design rather than
that estimate.

The north strip is 34 um tall. Each ``fakeregfile_64x64`` is 8.36 x 28 um, is
placed flush with the north core edge in orientation R0 or MY with its pins
facing the logic, and leaves 6 um of rows below it for the lane boundary
flops. SRAM *j* sits above the lanes whose slots it holds (lanes 0 and 1,
1 to 3, 3 and 4, 4 to 6, 6 and 7). That would put SRAM 2 on the die centre,
so it is moved right to sit above lane 4, and the middle of the strip keeps
the ``core_clk`` pin, the nine gates with their enable flops, the sequencer,
the register port and the peer logic. The top's 13,000 cells (about 2,240 um2
routed) fit easily in the rest of the strip. The south strip holds each lane's
PHY port buffers right under its partition.

Partitions route M1 to M5 with supply on M5 straps. The top routes signals to
M7, with the clock trunk on M6 and M7 and ``rx_idle`` and ``phy_rate`` over the
partitions, and carries supply on M6 to M9 from the bump positions given as
``power.sources``. Static IR drop is limited to 3% a rail, shared as 1.0%
(6.3 mV) inside a partition and 2.0% (12.6 mV) at the top, because the two
drops add. Each SRAM is taken at 3 mW.

The top's mesh has M6 straps of 0.576 um every 5.4 um, M7 straps of 1.088 um
every 10.8 um, and M8 and M9 straps of 2 um (the kit's widest) every 10.8 um
for each rail. Each SRAM gets M5 straps of its own every 0.96 um, joined to
its M4 supply pins and to M6, because the top's M5 straps cross an SRAM only
once or twice. The bumps are taken on a 40 um checkerboard, VDD and VSS
alternating.

Clock plan
----------

The ``core_clk`` pin is at the middle of the north edge. A trunk on M6 and M7,
at double width and spacing, runs to a cluster of the nine gates and their
enable flops just south of the pin. From each lane gate a matched branch on M6
and M7 runs to that lane's ``core_clk`` pin on its north edge. The buffer
gate feeds the five SRAMs and the buffer registers. The sequencer, register
port, peer logic and ``rx_idle`` synchronizers are on the ungated clock.

.. list-table::
   :header-rows: 1

   * - Segment
     - Plan
     - Limit
   * - Pin to gate
     - 80 ps
     - 150 ps
   * - Gate to lane pin, matched across lanes
     - 150 ps
     -
   * - Lane pin to lane sinks
     - 200 ps
     -
   * - Insertion, every ``core_clk`` sink
     - 430 ps
     - 600 ps
   * - ``core_clk`` skew, top and partitions together
     - 60 ps
     - 100 ps
   * - ``rx_clk``, ``tx_clk`` insertion
     - 200 ps
     - 350 ps
   * - ``rx_clk``, ``tx_clk`` skew
     - 40 ps
     - 80 ps

As built, a trunk buffer between the pin and the gate row drives the nine
gates and a buffer for the ungated registers. The lane gates sit in lane
order on either side of the buffer gate, each with its enable flop in the row
under it. Each lane branch has three buffers, two on the run across the strip
and one at the lane's ``core_clk`` pin, and delay buffers in front of the last
one match the branches to the latest lane within half a stage. Each SRAM gets
a branch of two buffers of its own, because the tree builder would put the
SRAMs on a macro tree clocked well ahead of the registers. The tree builder
then builds only the register trees, and delay buffers bring each region to
the time at which the lanes' own registers are clocked: the arrival at the
lane pin plus the partition's latency from its own run. Gates are clocked 33
to 34 ps after the pin, every ``core_clk`` sink within 351 ps, with 61 ps of
skew over top and partitions together (run ``top-14``).

A gate enable leaves its flop at full latency and meets a gate clocked about
350 ps earlier, so the enable flops sit beside the gates with only buffers
between. ``rx_data`` is budgeted against the pin, so the receive capture flops
need hold delay about equal to the ``rx_clk`` insertion, and the rx tree is
kept short. Top flops are balanced to the partition sinks by the latency in
the partition's timing view, and flat timing of the whole design is the
measure of skew.

The boundary between top and partition on ``core_clk`` starts at 55% of the
period outside and 45% inside, following the percentage method of
"Hierarchical input delay budgets" (section two, on where the values come
from), and is then set from the routed top. The PHY and peer budgets are
system-synchronous input and output delays as in "I/O timing constraint
budgets" (section two, on sharing the interface period).

Scan
----

Chains stay within a partition and one clock domain: three per lane (rx, core,
tx) and two in the top (core, reg), 26 in all. Flops are swapped to ``SDFH``
cells after the floorplan and stitched by location after the first global
placement. The ASAP7 scan flop has only QN, so chains invert, and the shift
test allows for it. The reset synchronizer flops stay out of the chains, and
the gates' test pins take ``scan_en``.

The scan swap keeps every flop named ``sync_q`` plain. Up to release 1.2 the
data synchronizers (``sync_bit``: FIFO pointers and phases, event toggles,
levels, rate and lane number) used that name too, so 868 of their flops stay
out of the chains in the released layouts, 106 in each lane and 20 in the
top, and the logic that feeds them cannot be observed through a chain.
Release 1.3 names their stages ``stage_q``, so that only the reset
synchronizers stay plain. A chain must not end on a first stage, whose output
would then reach ``scan_out`` beside the second stage, so the lane's edit
stage after routing (``eco/lane_edits.tcl``) swaps such a stage with the flop
before it in the chain.

Verification
------------

The Python reference model in ``model/`` implements the 8b/10b code, the
LFSR, block and ordered-set framing, the lane's transfer function with its SKP
edits, the credit loop, the sequencer and the register map. Its own tests run
with ``python3 -m pytest -q tests/test_model.py``. The tests of release 1.2
run with ``python3 -m pytest -q tests/test_sequencer.py``. They apply the
model's patches to a copy of the model and step its sequencer cycle by
cycle:

.. list-table::
   :header-rows: 1

   * - Behaviour
     - What the tests check
   * - Set starts and count bit
     - Starts at both encodings, two starts in one word, a start in symbol
       0, and the last symbol cleared by a marker or a flush. The count bit
       names the set that the lanes edit, and a decision is done when its
       set is read.
   * - Eligible sets and threshold rows
     - The rows that the finder flags follow the definition at every rate.
   * - Marks, window and commits
     - The bounds of the match window, a commit 16 cycles after the read and
       only on a wish of the fill rule, a match that keeps the mark, and no
       commit after the threshold row. The follower places a commit between
       its eligible set and threshold row, drops a late one with
       ERRORS.skp_late, and takes no commit from the relock code. A pair
       edits the same sets.
   * - End of REFILL
     - LOOP_ROWS of every rate code, pops that stop when the rows popped or
       written reach the promise, a WATERMARK write that reaches the
       promise a cycle late, and an EIOS on every lane that ends REFILL
       early.
   * - First decision
     - No decision before the third credit window of FORWARD has ended,
       whatever the length of REFILL, no add at or above the watermark,
       a remove as the first decision with the fill above the watermark,
       and a fill between the watermark and 3 rows above it at the first
       decision at every rate.
   * - Relock code
     - A paired block sends it for the whole of RELOCK after a lane-domain
       reset in REFILL or FORWARD, keeps it as it was through a second reset
       in RELOCK, and sends none after a reset in DRAIN, a relock from IDLE
       or when alone. It obeys a rise to 11 in REFILL and FORWARD only,
       ignores a code held from before, and the two blocks relock once each.
   * - ERRORS.skp_unmatched
     - Set only by a paired leader whose window closes without a mark while
       the partner shows relock_done and has marked since the leader's last
       flush, at the port cycles that the interface gives. Never set by a
       follower or after a flush that ends the window, and cleared by a
       write of 1.

The top-level testbench checks the block against the model. Transmit streams
are compared with SKP sets set aside, and SKP edits are checked on their own:
the same on every lane, at most one per set, and every set within its legal
length. Each run prints its figures as ``FIGURE name value``.

.. list-table::
   :header-rows: 1

   * - Run
     - Conditions
     - What it checks
   * - ``workload``
     - 32 GT/s, ``rx_clk`` 1.0 ns, ``tx_clk`` 1.0003 ns, sustained traffic
     - Streams match, ``lane_gbps``, ``latency_ns``, activity for power
   * - ``full_rate``
     - ``rx_clk`` 0.8752 ns, ``tx_clk`` 0.8755 ns, no SKP ordered sets
     - ``core_words_per_cycle`` only, with gaps allowed in the streams
   * - ``skew_tx_fast``
     - Lane *k* delayed k x 125 ps, ``tx_clk`` 300 ppm fast, 50 us
     - No underrun or overflow, SKP adds, fill back within the band
   * - ``skew_tx_slow``
     - The same with ``tx_clk`` 300 ppm slow
     - SKP removes, fill back within the band
   * - ``skp_peer``
     - Lane skew, a follower block model, decisions across the SKP interval
     - Every lane edits the named set, or the next set of its parity when
       the decision arrives as that set is read, never both
   * - ``skp_peer_runs``
     - This block as follower, six decisions on consecutive sets from a
       leader model 30 core cycles ahead of this block and six from one 30
       cycles behind. It fails on release 1.0 (review row L2), which runs it
       by ``make bench-misses``; release 1.1 runs it in sign-off as a case
       of ``skp_cases``
     - Each decision edits exactly the set that it names, on every lane,
       and none is lost
   * - ``skp_cases`` (release 1.1)
     - The sixteen SKP cases in turn, with a reset of the block between
       them, against a partner block model a set time ahead or behind:
       ``skp_peer``, ``skp_peer_runs``, ``skp_8b10b_double`` (review row
       P6), follower and leader with the partner ahead and behind, sets back
       to back at 5 GT/s, sets 17 to 70 words apart, a flush of this block,
       of the partner and of the leader alone, a relock a marker later, and
       the model's counterexamples F1, F2, R3 and R4. Each case alone is
       ``+test=NAME`` (run record "SKP cases of the ECO in the sign-off
       bench")
     - The block's lanes edit exactly the sets that the partner edits, with
       the same sign, and only eligible sets, but for the one set that a
       flush with a decision outstanding may leave edited in one block;
       ERRORS.skp_late as the case needs; a leader commits only to a set
       that both blocks marked, 16 cycles or more after its own mark, its
       fill stays between 1 and 9 rows and no lane underruns
   * - ``skp_unmatched``
     - This block alone, as a follower and as a paired leader, against a
       partner block model that marks every set 40 cycles after this block
       (outside the window of 24) or stops marking, and shows relock_done
       or not. A block alone also gets the relock code.
     - ERRORS.skp_unmatched is set only in a paired leader whose partner
       shows relock_done and has marked since the leader's flush, no
       decision is made on an unmatched set, a write of 0 leaves the bit
       and a write of 1 clears it, and a block alone does not relock on the
       code
   * - ``pair_ahead``, ``pair_behind``, ``pair_back_to_back``,
       ``pair_spacing``, ``pair_flush`` (release 1.1)
     - Two blocks, leader and follower, on the same PHY clocks in the pair
       bench ``cobh_rtm_pair_tb``: the follower 6.3 ns ahead, or 10 ns
       behind with a drift that removes on every set, sets back to back at
       5 GT/s, sets 20 to 68 words apart, and one lane of one block reset in
       mid-traffic
     - Both blocks edit the same sets with the same sign on every lane, only
       eligible sets, with SKP_COUNT agreeing with the transmitters, a least
       number of edits, and edits on consecutive sets where the run asks
   * - ``pair_relock`` (release 1.1)
     - Two blocks in the pair bench at 5 GT/s. The link goes through
       electrical idle and trains again, with the follower's receivers
       reporting idle until the first marker has passed
     - The follower rejoins its partner, both blocks send the relock code
       once, and both forward the link from the same marker (the same step
       and the same first SKP set). Both blocks then edit the same sets with
       the same sign on every lane, and ERRORS.skp_unmatched stays 0
   * - ``pair_lead_relock``, ``pair_follow_relock``
     - Two blocks in the pair bench at 32 GT/s, a lane-domain reset of one
       lane of the leader, or of the follower, in mid-traffic, then 30 SKP
       intervals at opposite 300 ppm limits (the receivers slow after a
       relock of the leader, fast after one of the follower)
     - Each block sends the relock code exactly once, the partner relocks
       on the same training, no lane of either block underruns, the latency
       from the first word after the reset stays at 40 ns or less, both edit
       the same sets with the same sign after the relock, and
       ERRORS.skp_late and ERRORS.skp_unmatched stay 0. The run reports the
       lowest fill of each block and their mean difference
   * - ``pair_wake_leader_first``, ``pair_wake_follower_first`` (release 1.4)
     - Two blocks in the pair bench at 32 GT/s with RELOCK_TIMEOUT 0x2000.
       The ports ask for 16 GT/s and enter electrical idle while the other
       direction's blocks hold back drain_done, then leave it at 16 GT/s.
       The other direction's blocks show drain_done with target 16 GT/s
       from cycle x on, and ``rx_idle`` of the leader's lanes, or of the
       follower's, falls in cycle x + d and the partner's 3 ns later, for
       d from -6 to 6. They fail on release 1.3 (design review, row E12)
     - Each wake leaves all sixteen lanes forwarding from the same marker,
       the two blocks start within the supported offset at 16 GT/s, and no
       traffic error is set in the 1.5 us that follow
   * - ``pair_rx_reset_follower``, ``pair_rx_reset_leader`` (release 1.5)
     - Two blocks in the pair bench at 32 GT/s, the reset block's stream
       4 ns behind its partner's and ``tx_clk`` 3,000 ppm slow. Ten times,
       ``rx_rst_n`` of one lane of the follower, or of the leader, is held
       for three ``rx_clk`` cycles in FORWARD, at four phases of the clock
       and on lanes 4, 7, 2, 5, 0, 3, 6, 1, 4 and 7. The ports retrain with
       an EIEOS before every 32 TS1, the first after 0 to 29 TS1. They fail
       on release 1.4
     - After each reset all sixteen lanes forward from the same marker.
       Through the 1 us of traffic that follows, every SKP set carries the
       same edit on all sixteen lanes, no traffic error is set, both blocks
       stay in FORWARD and no lane starts a new stream
   * - ``pair_rx_reset_8b10b`` (release 1.5)
     - The same at 2.5 GT/s in sixteen relocks, alternately in the leader
       and the follower, with the follower 6 ns behind and ``tx_clk``
       3,000 ppm fast. The ports retrain with a SKP ordered set after every
       35 TS1, the first after 0 to 34 TS1, so the first TS1 after data is a
       marker too. It fails on release 1.5 in 1 of the 16 relocks, where the
       markers of the two blocks are a TS1 and a SKP ordered set apart (see
       "Rejoin checks"), and is a listed miss
     - As ``pair_rx_reset_follower``, with 3 us of traffic
   * - ``pair_wake_rate_sweep`` (release 1.5)
     - Two blocks in the pair bench with RELOCK_TIMEOUT 0x2000, the
       follower's stream 8 ns behind the leader's. Forty times, both blocks
       wait in IDLE at 32 GT/s with target 16 GT/s while the line leaves
       electrical idle at 16 GT/s with ``rx_idle`` held. The other
       direction's blocks then show drain_done, both blocks change rate in
       IDLE, and ``rx_idle`` of all sixteen lanes falls 40 + 8p core cycles
       after the next EIEOS on lane 0, for p from 0 to 39, which spans more
       than an EIEOS interval. It fails on release 1.4
     - Each wake leaves all sixteen lanes forwarding from the same marker,
       and through the 600 ns of traffic that follows every SKP set carries
       the same edit on all sixteen lanes and no traffic error is set
   * - ``idle_rate``
     - EIOS and ``rx_idle`` entry, clocks stopped, rate changes both ways at
       every rate
     - Whole EIOS sent before ``tx_idle``, first word after its fall,
       ``phy_rate`` only while idle, TS rate field, power ratio
   * - ``relock_errors``
     - EIEOS relock, symbol and header errors, lanes locking at different
       times, SKP sets of 8 to 24 symbols, an all-zero line in RELOCK
     - Alignment marker and re-flush, status and ERRORS bits, no lock
       without a valid header or EIEOS
   * - ``no_relock``
     - Lane 5 locks 1 us after the timeout with ``tx_clk_5`` stopped
     - Fill below 64, other lanes match
   * - ``resets``
     - Each of ``core_rst_n``, ``reg_rst_n``, ``rx_rst_n_3``, ``tx_rst_n_3``
       alone in mid-traffic, an access in the first cycle after each release
     - No stale word, restart, register port answers
   * - ``registers``
     - Every register, RW1C against a hardware set
     - Reset values, access types
   * - ``rate_8b10b``
     - 2.5 and 5 GT/s with SKP edits
     - Symbol streams, credits at symbol edits
   * - ``lane_skew``
     - 2.5 ns and 7.5 ns of lane skew at 32 GT/s, ``rx_clk_7`` stopped for
       24 ns and 16 ns behind ``rx_idle_7``, lane 5 missing a SKP ordered set
       at 2.5 GT/s. After the second pause lane 7 runs 40 ns behind, and the
       link goes idle and retrains. The streams between that pause and the
       EIOS are not compared
     - Forwarding inside the arming window and re-flush beyond it,
       ``latency_skew_ns``, dropped words, ``status[8]`` and
       ERRORS.rx_overflow. After the retrain every lane starts at the same
       step within the training skew, the flush has cleared ``status[8]``
       on all eight lanes, no traffic error is set and no word is dropped
   * - ``skp_line_error_5``, ``skp_line_error_8``, ``skp_line_error_32``
     - A block alone at 5, 8 or 32 GT/s, SKP ordered sets 1,364 symbols or
       370 blocks apart, ``rx_clk`` 300 ppm fast and ``tx_clk`` 300 ppm
       slow, then the opposite with the watermark raised 3 rows over the
       fill, so that most sets are edited. On a fresh stream each time, one
       line bit of one lane's SKP ordered set is flipped, in the COM or the
       first SKP symbol at 8b/10b and in the sync header at 128b/130b. It
       fails on release 1.2
     - Every later set takes the same edit on all eight lanes, at least half
       of them an edit, and leaves all lanes within three transmit words.
       Every lane sends each set at the same stream offset from lane 0 (lane
       1 where lane 0 is damaged) as before the damaged set. Only that lane
       reports symbol_error, every lane stays locked, no FIFO overflows or
       runs empty and the streams match
   * - ``skp_lengths_rx_fast``, ``skp_lengths_rx_slow`` (release 1.4)
     - A block alone at 5 GT/s with ``rx_clk`` 300 ppm fast and ``tx_clk``
       300 ppm slow, or the opposite with the watermark raised 3 rows over
       the fill, SKP ordered sets 1,364 symbols apart. The rx fast cases
       whose other sets carry 5 SKP symbols lower the watermark 3 rows under
       the fill. Twenty cases, each on a fresh stream: one line bit flipped
       in the COM or in one SKP symbol of a set of 1 to 5 SKP symbols, on one
       lane (lane 0 in nine of them), with the sets starting at each symbol
       of the word and the other sets carrying 2 to 5 SKP symbols. It fails
       on release 1.3
     - The damaged set and every later set take the same edit on all eight
       lanes, or none, and every lane keeps its stream offset from the
       reference lane through the damaged set. Only that lane reports
       symbol_error, every lane stays locked and no FIFO overflows or runs
       empty
   * - ``skp_line_error_x2_slow`` (release 1.5)
     - A block alone on an x2 link, lanes 0 and 1, with lanes 2 to 7 in
       electrical idle for good and RELOCK_TIMEOUT 0x2000, at 5 GT/s with
       ``rx_clk`` 300 ppm slow and ``tx_clk`` 300 ppm fast, so that sets are
       added. The twenty cases of ``skp_lengths_rx_slow`` follow one another
       on one stream, in turn on lane 0 and lane 1, each set two symbols
       further into its word, with the other sets carrying 3 SKP symbols.
       Then an x4 link on lanes 0 to 3 takes two cases with one symbol
       broken on two lanes. It fails on release 1.4
     - The damaged set and the two after it take the same edit on every
       active lane, at least one of the two an edit, and every lane keeps
       its stream offset from the lowest lane that the error leaves whole.
       Only the damaged lanes report symbol_error, the active lanes stay
       locked and in the mask, and no FIFO overflows or runs empty. A
       failing case is followed by an electrical idle and a retrain
   * - ``skp_line_error_x2_fast`` (release 1.5)
     - The same with ``rx_clk`` 300 ppm fast and ``tx_clk`` 300 ppm slow, so
       that sets are removed, and three cases of its own first: the first
       SKP of two broken on lane 0, the second of two on lane 1 and the
       third of five on lane 1, each set one symbol into its word. It fails
       on release 1.5 in 1 of its 25 cases (4 SKP, the first broken on lane
       0), where the lanes stay in step but neither of the next two sets
       takes an edit, and is a listed miss. The fill sits at the target
       there, where several sets in a row can go unedited, so the run's
       demand for an edit is stricter than the fill rule. A variant of the
       run that refills to the watermark plus 4, so that every set takes a
       remove, passed all 25 cases; it is not part of the testbench
     - As ``skp_line_error_x2_slow``
   * - ``lane_lost_5``, ``lane_lost_32``
     - L0 data at 5 or 32 GT/s with ``tx_clk`` 300 ppm slow. Lane 2 (5 GT/s)
       or lane 5 (32 GT/s) receives zeros for 40 or 98 words and then its
       line is whole again. The ports then retrain at the same rate without
       electrical idle, 2 us of TS1 with EIEOS at 128b/130b and 1 us of TS2,
       and return to data. It fails on release 1.2
     - LANE_LOCK reads the lane unlocked. While it is lost the other seven
       streams match and no overflow or underrun is set on them. After the
       retrain the lost lane's stream is found again from a training set
       and matches, every SKP set leaves all eight lanes within three
       transmit words with the same edits, no traffic error is set and all
       lanes are active in FORWARD
   * - ``rate_change_fails`` (release 1.3)
     - 2.5 GT/s with RELOCK_TIMEOUT at 2000. The ports ask for 8 GT/s,
       leave electrical idle at 8 GT/s with TS1, send EIOS and leave
       electrical idle again at 2.5 GT/s. In the rate runs the PHY model's
       clocks follow ``phy_rate``, and while the line runs at another rate
       it delivers noise. It fails on release 1.2 and passes on release 1.3
     - The block forwards at 8 GT/s and then hunts back to 2.5 GT/s
   * - ``rate_lowest_common`` (release 1.3)
     - This direction's TS1s advertise up to 32 GT/s. The partner
       (``peer_in_0``) shows the same target as this block, the other
       direction's blocks show 16 GT/s at most, and the ports leave
       electrical idle at 16 GT/s. It fails on release 1.2 and passes on
       release 1.3
     - The block takes the lowest common target and forwards at 16 GT/s
   * - ``rate_narrow_link`` (release 1.3)
     - An x8 link on this block's lanes. The partner and the other
       direction's follower (``peer_in_0`` and ``peer_in_2``) show neither
       drain_done nor relock_done. The ports ask for 8 GT/s and leave
       electrical idle at 2.5 GT/s. It fails on release 1.2 and passes on
       release 1.3
     - The block leaves IDLE on the falling ``rx_idle`` and forwards at 2.5 GT/s
   * - ``rate_field_error`` (release 1.3)
     - At 8 GT/s the ports ask for 32 GT/s, and one line bit clears the
       32 GT/s bit of the rate identifier in lane 5's last TS1. The ports
       leave electrical idle at 32 GT/s. It fails on release 1.2 and passes
       on release 1.3
     - Lane 5 requests 16 GT/s, and the block hunts from there to 32 GT/s
   * - ``power_on_relock``
     - Power-on with every clock running and every reset asserted for
       100 ns. RELOCK_TIMEOUT is written to 0x1000 at once, and TS1 at
       2.5 GT/s arrive on lanes 0 to 6 while lane 7 stays in electrical
       idle. ``make bench-eco5-power-on`` builds the bench with random
       initial values and runs it for seeds 1 to 30. It fails on release
       1.2 in 5 of the 30 power-on states
     - Lane 7 is out of the active mask in every read of STATE that starts
       between 64 cycles and two timeouts after the lock timeout, and in no
       read that ends before it. The block then forwards on seven lanes
   * - ``latency_start``
     - 2.5 ns of lane skew, ``tx_clk`` 300 ppm slow, a SKP ordered set every
       370 blocks, a bring-up at each of eight start phases. Release 1.1
       failed it and ran it by ``make bench-misses``. It is a sign-off run
       from release 1.2
     - ``latency_start_ns`` of the earliest lane over the first SKP
       intervals, and ``latency_start_above_us``, its time above 40 ns at
       the worst phase
   * - ``latency_refill``
     - The same with ``rx_clk`` 300 ppm fast and ``tx_clk`` 300 ppm slow, a
       sign-off run from release 1.2
     - ``latency_refill_ns`` and ``latency_refill_above_us``
   * - ``latency_reversal``
     - The same clocks, swapped until the leader adds and swapped back, at
       eight start phases. It takes about 200 us of simulated time, so it is
       run by ``make bench-long`` and not in sign-off
     - ``latency_reversal_ns`` from the reversal on
   * - ``idle_peer_target`` (release 1.3)
     - A block alone at 2.5 GT/s. First, every ``peer_in_*`` shows 0x08
       (drain_done, target 0) while the lanes ask for each of the rates 1
       to 4 in turn and send EIOS, and the line then wakes at 2.5 GT/s.
       Second, the peers show no drain_done at first and then all show
       drain_done with the lanes' target R
     - In the first part the block stays in IDLE at ``phy_rate`` 0, takes
       target 0, and relocks at rate 0 and forwards when the line wakes. In
       the second part it waits at rate 0 and then changes to R
   * - ``drain_reset`` (release 1.3)
     - 8 and 32 GT/s, TS1 asking for a rate change, then EIOS. ``tx_rst_n``
       of one lane is pulsed 0, 6, 12, 20 or 24 core cycles after
       relock_done falls in DRAIN, with every ``rx_idle`` raised as the EIOS
       reaches the PHY, and 20 cycles after it with the PHY model's own
       ``rx_idle``. The ports then train again at the old rate
     - The block relocks, refills and forwards the retrained stream, which
       matches the model, and STATE reads FORWARD 1 us after the streams
       start
   * - ``forward_reset`` (release 1.3)
     - The same, with ``tx_rst_n`` of one lane pulsed in FORWARD, 0 or 200
       ns before the EIOS is sent
     - As ``drain_reset``
   * - ``eios_lost_lane`` (release 1.3)
     - L0 at 2.5, 5, 8 and 32 GT/s, then EIOS and electrical idle. Lane 0's
       EIOS has one line bit flipped in symbol 0 (its COM at 8b/10b), and
       ``rx_idle_0`` rises 300 ns later
     - Lanes 1 to 7 end their streams with their whole EIOS and raise
       ``tx_idle`` with less than a word of zeros after it, ERRORS shows no
       underrun on them, and the next training forwards on all eight lanes
   * - ``eios_broken_lane`` (release 1.4)
     - L0 at 2.5, 5, 8, 16 and 32 GT/s, then EIOS and electrical idle, after
       data and after TS1 that ask for the next rate. Lane 0's EIOS has one
       line bit flipped in symbol 0 (its COM at 8b/10b), and every
       ``rx_idle`` rises 1 us after the line goes idle at 8b/10b and 300 ns
       after at 128b/130b. It fails on release 1.3
     - Every lane forwards its stream up to and including its EIOS, lane 0's
       with the flipped bit at 128b/130b and any code in place of the broken
       COM at 8b/10b, and raises ``tx_idle`` with less than a word of zeros
       after it. ERRORS shows no overflow or underrun
   * - ``eios_broken_early_idle`` (release 1.4)
     - 32 GT/s, with the EIOS broken in the same way on lanes 0, 3 and 6 and
       ``rx_idle`` rising 5 ns, 35 ns, and 5 to 35 ns spread over the lanes
       both ways after the line goes idle. It fails on release 1.3
     - As ``eios_broken_lane``
   * - ``eios_behind_skp_2g5``, ``eios_behind_skp_5g`` (release 1.5)
     - L0 at 2.5 or 5 GT/s. Each stream ends with data, two TS1, a SKP
       ordered set of 1 to 5 SKP symbols and the EIOS, with the set's COM in
       each of the four symbols of its receive word. Each of these twenty
       cases runs four times: the EIOS whole, or with its COM or one IDL
       broken on most lanes, every lane taking each symbol in turn, and
       every ``rx_idle`` rising 1 us or 5 ns after the line goes idle. The
       ports then train again at the same rate. They fail on release 1.4
     - Every lane forwards its stream up to and including its EIOS, shows
       the EIOS in ``status[1]``, stays in the active mask and raises
       ``tx_idle`` with less than a word of zeros after it. ERRORS shows no
       overflow or underrun
   * - ``rate_hunt_drain_done`` (release 1.3)
     - 2.5 GT/s with RELOCK_TIMEOUT at 2000. The ports ask for 8 GT/s, one
       peer shows no drain_done so the block stays at 2.5 GT/s, and the
       ports leave electrical idle at 8 GT/s (counterexample T3)
     - Through every cycle of each hunt RATE_CHANGE ``peer_out`` shows no
       drain_done and the rate before the step. The hunt steps to 5 and
       then 8 GT/s, and the block forwards at 8 GT/s
   * - ``rate_hunt_idle_line`` (release 1.3)
     - The same, but after the step to 5 GT/s the whole line is idle for
       200 ns inside the lock wait and comes back at 2.5 GT/s
       (counterexample T4)
     - That wait ends with no step, the next step goes to 2.5 GT/s and the
       block forwards there
   * - ``lane_relock_in_wait`` (release 1.3)
     - L0 data at 2.5 GT/s (lane 2) and at 5 GT/s (lane 6). The lane
       receives one word of zeros, which takes its lock, and then four SKP
       ordered sets back to back, which lock it again inside the 48-cycle
       wait. After 4 us of data the ports retrain at the same rate. It fails
       on release 1.2 and on release 1.3 without patch 185
     - STATE reads FORWARD through the 4 us, the other seven streams match
       with no overflow or underrun, and the lost lane's transmitter goes
       idle. After the retrain every lane starts a new stream, SKP sets
       leave all eight lanes within three transmit words with the same
       edits, and all lanes are active in FORWARD

In every rate run the block must also read FORWARD in STATE with
``phy_rate`` at the ports' rate once the streams start, every lane must start
at the same step with the streams as sent, and no overflow or underrun may be
set in the 1.5 us that follow. Each exit from electrical idle gives a
``<case>_forward_ns`` figure.

The runs marked release 1.3, 1.4 or 1.5 are not yet in the sign-off list.
``make bench-eco5`` runs those of the single-block testbench, and ``make
bench-pair5`` the pair runs. The two listed misses run apart, by ``make
bench-eco5-misses`` (``skp_line_error_x2_fast``, with ``latency_reversal``)
and ``make bench-pair5-misses`` (``pair_rx_reset_8b10b``).

On release 1.2 the SKP runs of release 1.1 (``skp_cases`` and the pair runs)
also check that the finder stage leaves every decision on the set that it
names. In ``pair_flush`` the lane-domain reset of one block now takes the
other into RELOCK through the relock code, so both blocks refill. In the
``skp_relock`` case the follower arms a marker after the leader, and
ERRORS.skp_unmatched must stay 0, because the follower has made no mark
since the leader's relock. Every run but
``skp_unmatched`` ends with that bit at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Definition
     - Pass
   * - ``lane_gbps``
     - ``workload``
     - Lowest over the lanes of transmit bits per ns that match the model,
       over the window after the fill settles
     - 31.9 or more
   * - ``latency_ns``
     - ``workload``
     - Highest receive-word-to-transmit-word latency at the watermark
     - 40 or less
   * - ``core_words_per_cycle``
     - ``full_rate``
     - Lowest over the lanes of words accepted per core cycle, in a window in
       which every lane offers one word each core cycle
     - 0.999 or more
   * - ``latency_skew_ns``
     - ``lane_skew``
     - ``latency_ns`` with 2.5 ns of skew, the supported skew at 32 GT/s
     - 40 or less
   * - ``latency_start_ns``, ``latency_refill_ns``, ``latency_reversal_ns``
     - the runs of the same names
     - Highest latency of the earliest lane, at 2.5 ns of skew and the worst
       of eight start phases, over whole SKP intervals from the bring-up or
       the reversal
     - 40 or less
   * - ``latency_start_above_us``, ``latency_refill_above_us``,
       ``latency_reversal_above_us``
     - the runs of the same names
     - Time in us in which that latency is above 40 ns
     - 0
   * - ``<case>_forward_ns``
     - the rate runs, one figure for each exit from electrical idle
     - Time from the ports leaving electrical idle to the start of the
       forwarded stream on every lane. The bound is the usual relock time
       and six relock timeouts, because a block may try rates first
     - 14,667 or less (4 us and six timeouts of 2000 cycles)
   * - ``power_on_mask_cycles``
     - ``power_on_relock``
     - Start of the read of STATE from which lane 7 stays out of the active
       mask, in core cycles from the lock timeout
     - 64 or less

The testbench also runs at the smallest and largest ``FIFO_DEPTH``. Every run
checks that the PHY stops ``rx_clk_<i>`` only while ``rx_idle_<i>`` is 1. A
second bench, ``rtm_lane_tb``, drives the ports of one lane partition
directly, for the partition's own rules that the sequencer never exercises
(see "Cobh-RTM test notes", section "Lane bench"). The
project's own checks are the scan shift through every chain, a four-state
reset simulation in which no control output is unknown, flat timing across
the hierarchy, the clock report, the idle-to-full-load power ratio (15% at
most), the Vt mix (SLVT on 25% of cells at most), partition utilization and
channel widths.
