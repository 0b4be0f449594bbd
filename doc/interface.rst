Cobh-RTM interfaces
===================

Cobh-RTM carries one direction of eight PCIe lanes. The top, ``cobh_rtm``,
holds eight lane partitions (``rtm_lane``, instances ``u_lane0`` to
``u_lane7``), the lane-aligned buffer, the link sequencer, the peer handshake
and the register port. This page gives what you see at the ports of both
levels and in the registers, and what happens wherever two requests meet.
The behaviour behind it is in the specification.

Every port on ``core_clk``, ``reg_clk``, ``rx_clk`` or ``tx_clk`` is sampled
or launched on the rising edge. A *cycle* of a clock is the time between two
of its rising edges, and cycle *t* starts at edge *t*. Flops take their
reset synchronously, so an output takes its reset value on the first edge of
its clock after the domain's reset is asserted, not at the assertion. It then
holds that value until the logic first changes the port after release. The
exception is ``tx_idle_<i>`` and ``tx_data_<i>``, which go to 1 and 0 as soon
as ``tx_rst_n_<i>`` is asserted, also while ``tx_clk_<i>`` is stopped.

Encodings
---------

Rate codes
~~~~~~~~~~

``rate`` in the partition and ``phy_rate_<i>`` at the top use one code.

.. list-table::
   :header-rows: 1

   * - Code
     - Rate
     - Encoding
   * - 0
     - 2.5 GT/s (reset value)
     - 8b/10b
   * - 1
     - 5.0 GT/s
     - 8b/10b
   * - 2
     - 8.0 GT/s
     - 128b/130b
   * - 3
     - 16.0 GT/s
     - 128b/130b
   * - 4
     - 32.0 GT/s
     - 128b/130b
   * - 5 to 7
     - reserved, taken as 32.0 GT/s
     - 128b/130b

Line bit order
~~~~~~~~~~~~~~

A PHY word (``rx_data``, ``tx_data``) carries 32 line bits, bit 0 first on the
wire. At 8b/10b each symbol goes out as its 10-bit code, bit *a* first. At
128b/130b each block starts with its 2-bit sync header, ``hdr[0]`` first, and
each of its 16 symbols follows least significant bit first. A header of
``2'b10`` marks a data block and ``2'b01`` an ordered-set block. Any other
header is invalid.

Lane word and tag
~~~~~~~~~~~~~~~~~

Inside the block a lane word is 40 bits, ``{tag[7:0], data[31:0]}``. It holds
four symbols, and symbol *n* is ``data[8n+7:8n]``, symbol 0 first in time.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Tag bits
     - Name
     - Meaning
   * - 39
     - 7
     - valid
     - The slot holds a word.
   * - 38:36
     - 6:4
     - kind
     - 0 DATA, 1 SKP, 2 EIOS, 3 EIEOS, 4 TS1, 5 TS2, 6 OTHER_OS (FTS, SDS and
       any other ordered set), 7 IDLE marker.
   * - 35:32
     - 3:0
     - K flags (8b/10b)
     - Bit *n* is 1 when symbol *n* is a control symbol.
   * - 35
     - 3
     - block start (128b/130b)
     - First word of a 130-bit block.
   * - 34
     - 2
     - (128b/130b)
     - Always 0.
   * - 33:32
     - 1:0
     - sync header (128b/130b)
     - The header of the block, repeated on all four of its words.

At 128b/130b every word of an ordered-set block carries the kind of that
block, and the words of a data block carry DATA. A block with an invalid
header carries SKP when its first word is four SKP symbols (0xAA), EIOS when
it is four EIOS symbols (0x66), and DATA otherwise. At 8b/10b a word in which
an EIOS starts carries kind EIOS. Any other word that holds the COM of an
ordered set carries the kind of the first set that starts in it, and every
other word carries DATA. Ordered sets that do not start on a word boundary
are normal at 8b/10b, because a SKP edit upstream shifts the symbols that
follow it.

The receive side takes an EIOS with one symbol broken, so that one line error
never hides the end of a stream. At 8b/10b each COM of a word starts an EIOS
when IDL follows it in at least two of the next three symbols. Three IDL
behind a symbol that is neither COM nor IDL are also an EIOS whose COM was
broken, in any symbol of any word, unless an EIOS already starts at an
earlier COM of the same word. That symbol is written as a COM (K28.5). An
8b/10b EIOS ends in the word of its COM when that COM is symbol 0 and the only
COM of the word, and in the next word otherwise. The receive FIFO writes up
to that word, and the SKP editor and the top's drain take it as the last
word of the EIOS.

At 128b/130b an ordered-set block whose symbols 1 to 3 are EIOS symbols
(0x66) is an EIOS when its symbol 0 is none of the other identifiers (TS1,
TS2, SKP or 00h). A block is an EIEOS only when its sync header and its first
seven symbols match the EIEOS of the rate. Any other ordered-set block whose
symbol 0 is 00h carries OTHER_OS, and only an EIEOS reseeds the descrambler.

The IDLE marker is a word with valid = 1, kind = 7 and every other bit 0. The
top writes it in place of a lane's slot, and it tells the transmit path to
finish the stream and raise ``tx_idle``. It never appears on ``rx_word``.

A SKP ordered set is counted once, at its set start (see "SKP commands"): at
128b/130b on its block-start word, and at 8b/10b on a SKP symbol after any
other symbol, whatever kind its word carries. A set that shares its word with
an EIOS, or follows another set in the same word, is therefore counted too.

Top level: ``cobh_rtm``
-----------------------

The lane ports repeat for *i* = 0 to 7. Lane *i* is served by ``u_lane<i>``,
placed *i*-th from the left along the south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Reset value
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     -
     - Core clock, 1.125 GHz.
   * - ``core_rst_n``
     - 1
     - in
     - async
     -
     - Core domain reset, active low.
   * - ``reg_clk``
     - 1
     - in
     -
     -
     - Register port clock, 100 MHz.
   * - ``reg_rst_n``
     - 1
     - in
     - async
     -
     - Register port reset, active low.
   * - ``mgmt_req``
     - 1
     - in
     - reg_clk
     -
     - Request, four-phase.
   * - ``mgmt_write``
     - 1
     - in
     - reg_clk
     -
     - 1 for a write, 0 for a read.
   * - ``mgmt_addr``
     - 12
     - in
     - reg_clk
     -
     - Byte address. Bits 1:0 are ignored.
   * - ``mgmt_wdata``
     - 32
     - in
     - reg_clk
     -
     - Write data.
   * - ``mgmt_ack``
     - 1
     - out
     - reg_clk
     - 0
     - Acknowledge, four-phase.
   * - ``mgmt_rdata``
     - 32
     - out
     - reg_clk
     - 0
     - Read data, valid while ``mgmt_ack`` is 1 after a read, 0 otherwise.
   * - ``peer_out``
     - 8
     - out
     - core_clk
     - 0x00
     - This block's handshake word to the other three blocks.
   * - ``peer_in_0`` .. ``peer_in_2``
     - 8 each
     - in
     - core_clk
     -
     - The other three blocks' handshake words.
   * - ``rx_clk_<i>``
     - 1
     - in
     -
     -
     - Recovered word clock of lane *i*, 1.0 ns at 32 GT/s and slower at
       lower rates. It may stop only while ``rx_idle_<i>`` is 1, and after
       an EIOS only once it has given at least 11 more rising edges after
       the one that samples the last bit of the EIOS. The receive path
       needs them to write the last word of the EIOS into the receive FIFO
       and to send its status event into ``core_clk``.
   * - ``rx_rst_n_<i>``
     - 1
     - in
     - async
     -
     - Receive domain reset of lane *i*, active low.
   * - ``rx_data_<i>``
     - 32
     - in
     - rx_clk_<i>
     -
     - Receive line bits, bit 0 first.
   * - ``rx_idle_<i>``
     - 1
     - in
     - async
     -
     - Electrical idle detected on lane *i*. Synchronized in the top on the
       ungated ``core_clk``.
   * - ``tx_clk_<i>``
     - 1
     - in
     -
     -
     - Transmit word clock of lane *i*. It may stop only after the drain,
       while STATE reads IDLE or RATE_CHANGE and ``tx_idle_<i>`` is 1, and
       it must run again by the time ``rx_idle_<i>`` falls. RELOCK resets
       the transmit FIFO through its handshake, which needs ``tx_clk_<i>``,
       so a PHY that waits for ``tx_idle_<i>`` to fall before it restarts
       the clock keeps the block in RELOCK.
   * - ``tx_rst_n_<i>``
     - 1
     - in
     - async
     -
     - Transmit domain reset of lane *i*, active low.
   * - ``tx_data_<i>``
     - 32
     - out
     - tx_clk_<i>
     - 0
     - Transmit line bits, bit 0 first.
   * - ``tx_idle_<i>``
     - 1
     - out
     - tx_clk_<i>
     - 1
     - The transmitter is in electrical idle.
   * - ``phy_rate_<i>``
     - 3
     - out
     - static
     - 0
     - Rate code for the PHY of lane *i*, from a ``core_clk`` flop. It
       changes only as described under "Rate change".
   * - ``scan_en``
     - 1
     - in
     -
     -
     - Scan shift enable. 0 in functional mode.
   * - ``test_mode``
     - 1
     - in
     -
     -
     - Holds every reset synchronizer released and enables the clock gates.
       0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - 26 each
     - in, out
     - per chain
     -
     - Scan chains. Lane *i* owns bits 3i (rx), 3i+1 (core) and 3i+2 (tx).
       Bit 24 is the top's core chain and bit 25 its reg chain.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Input delay, min to max
     - Output delay, min to max
   * - ``rx_data_<i>``
     - ``rx_clk_<i>`` at the pin
     - 0.04 to 0.35 ns
     -
   * - ``tx_data_<i>``, ``tx_idle_<i>``
     - ``tx_clk_<i>`` at the pin
     -
     - -0.02 to 0.40 ns
   * - ``peer_in_*``, ``peer_out``
     - ``core_clk`` at the flops
     - 0.0 to 0.45 ns
     - 0.0 to 0.45 ns
   * - ``mgmt_*``
     - ``reg_clk``
     - 0.0 to 5.0 ns
     - 0.0 to 5.0 ns

``rx_idle_<i>`` is asynchronous, and ``phy_rate_<i>`` is static. Neither is
timed against a clock. Inputs are driven by ``BUFx2_ASAP7_75t_R``
(``BUFx4_ASAP7_75t_R`` on clocks), and outputs drive 4 fF.

Lane partition: ``rtm_lane``
----------------------------

The partition has one parameter, ``FIFO_DEPTH``, the depth of both crossing
FIFOs. It is even and 18 to 24, the range that is verified. Every ``core_clk`` port is a flop inside the partition, so an
input takes effect one cycle after the top drives it, and an output changes
one cycle after the event behind it. ``core_clk`` is the lane's gated clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Reset value
     - Meaning
   * - ``rx_clk``, ``rx_rst_n``
     - 1
     - in
     -
     -
     - Receive clock and its asynchronous reset.
   * - ``rx_data``
     - 32
     - in
     - rx_clk
     -
     - Receive line bits.
   * - ``tx_clk``, ``tx_rst_n``
     - 1
     - in
     -
     -
     - Transmit clock and its asynchronous reset.
   * - ``tx_data``
     - 32
     - out
     - tx_clk
     - 0
     - Transmit line bits.
   * - ``tx_idle``
     - 1
     - out
     - tx_clk
     - 1
     - Transmitter in electrical idle.
   * - ``core_clk``, ``core_rst_n``
     - 1
     - in
     -
     -
     - Gated core clock of the lane and the core reset.
   * - ``rx_word``
     - 40
     - out
     - core
     - 0
     - Popped receive word. Valid (bit 39) only in the cycle that answers a
       pop.
   * - ``rx_level``
     - 5
     - out
     - core
     - 0
     - Words in the receive FIFO as seen from the core side. 0 while that
       side is not ready.
   * - ``rx_pop``
     - 1
     - in
     - core
     -
     - Pop one word.
   * - ``tx_word``
     - 40
     - in
     - core
     -
     - Lane word from the buffer row, or the IDLE marker.
   * - ``tx_valid``
     - 1
     - in
     - core
     -
     - ``tx_word`` and ``skp_cmd`` are present.
   * - ``tx_credit``
     - 1
     - out
     - core
     - 0
     - One transmit credit returned. At most one pulse a cycle.
   * - ``skp_cmd``
     - 3
     - in
     - core
     -
     - ``{count bit, add, remove}``, sampled with ``tx_valid``.
   * - ``rate``
     - 3
     - in
     - core
     -
     - Rate code. Changes only while the lane is idle or flushed.
   * - ``lane_number``
     - 4
     - in
     - core
     -
     - Lane number in the link. Its value modulo 8 selects the scrambler
       seed. Changes only while the lane is flushed. The top drives *i*, or
       *i* + 8 with ``CONTROL.lane_half``, into ``u_lane<i>``, so lane *i*
       of the block must carry link lane *i* (or *i* + 8). Lane reversal by
       the ports is not supported, because every reversed lane would
       descramble the data rate field of TS1 and TS2 at 128b/130b with
       another lane's seed and report a wrong requested rate.
   * - ``lane_flush``
     - 1
     - in
     - core
     -
     - Hold both crossing FIFOs, the SKP editor and the credit counter in
       reset, and clear the sticky status bits.
   * - ``status``
     - 16
     - out
     - core
     - 0x0010
     - Lane status, below. Its reset value shows ``tx_idle`` = 1.
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     -
     -
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - 3 each
     - in, out
     - per chain
     - 0
     - Chains 0 (rx), 1 (core) and 2 (tx). The RTL drives ``scan_out`` to 0,
       and the chains are stitched in the layout.

Lane status
~~~~~~~~~~~

Sticky bits are set by the event and cleared only by ``lane_flush`` or a
reset of the domain that holds them. A receive or transmit reset of a lane
whose FIFOs are ready sets none of them. An EIOS, an overflow or an underrun
counts only in the epoch of its crossing FIFO, so it is never shown while
the core side of that FIFO is not ready. The other events count from the end
of a flush, but not while a receive reset holds the receive FIFO (see
"Cobh-RTM specification", section "Receive overflow").

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - locked
     - The bit aligner is locked.
   * - 1
     - eios
     - The receive FIFO has written an EIOS since the last flush (sticky).
       An EIOS that arrives before the FIFO has armed is not shown.
   * - 2
     - rx_ready
     - Core side of the receive FIFO is out of reset and ready.
   * - 3
     - tx_ready
     - Core side of the transmit FIFO is out of reset and ready.
   * - 4
     - tx_idle
     - ``tx_idle``, synchronized into ``core_clk``.
   * - 7:5
     - requested_rate
     - Highest rate whose bit is set in the data rate identifier of the last
       TS1 or TS2 with the speed change bit set, as a rate code. The current
       rate if there was none since the last flush.
   * - 8
     - rx_overflow
     - A word found the receive FIFO full and was dropped (sticky). An
       overflow counts only until the next flush or reset of the FIFO, and
       it is shown only from the first ``rx_pop`` after a flush, because a
       lane that arms before the others can overflow while it waits, and the
       sequencer then flushes it again. See "Cobh-RTM specification",
       section "Receive overflow".
   * - 9
     - tx_underrun
     - The transmit FIFO ran empty while the transmitter was not idle
       (sticky).
   * - 10
     - symbol_error
     - A code, disparity or sync header error (sticky). Errors count while
       the aligner is locked, also on the idle line after an EIOS until the
       aligner loses lock. At 8b/10b every entry to electrical idle
       therefore sets the bit. At 128b/130b it is set when noise on the idle
       line gives 8 valid headers in a row and a false lock, and after an
       EIOS whose sync header or symbol 0 was broken, because the aligner
       drops lock at once only behind a whole EIOS. The bit shows errors of
       the link only from the flush in RELOCK until the lane's EIOS (bit 1).
   * - 11
     - ts_seen
     - A TS1 or TS2 was received (sticky).
   * - 12
     - armed
     - The receive FIFO found its alignment marker and is writing. It stays
       1 after the EIOS that ends the writes. It falls at a flush or reset
       of the FIFO once the write side has seen it, a few cycles of both
       clocks after it begins and before bit 2 rises again.
   * - 13
     - skp_count
     - The count bit after the last word written to the transmit FIFO (see
       "SKP commands").
   * - 14
     - skp_pending
     - A SKP command is held and not yet used.
   * - 15
     - eieos_relock
     - The aligner moved its block boundary to an EIEOS (sticky).

At 128b/130b bits 11 and 7:5 count only a TS1 or TS2 received after an EIEOS
since the aligner last locked. A lock on sync headers can sit at a wrong bit
offset, and the descrambler is in step only after an EIEOS, so a TS1 decoded
before it is not trusted. Training sends an EIEOS after every 32 TS1 or TS2,
so these bits wait for at most one EIEOS interval. An EIOS sets bit 1
whenever the lane is locked, because a stream that relocked on sync headers in
L0 sees no EIEOS before its EIOS.

Receive side
~~~~~~~~~~~~

The PHY delivers one ``rx_data`` word on every ``rx_clk`` edge. The partition
never stalls it. After the aligner locks, the receive FIFO stays unarmed
until the next lane alignment marker:

* at 128b/130b, the first block after an EIEOS;
* at 8b/10b, the first word whose symbol 0 is the COM of the first TS1 or
  TS2 after a SKP ordered set.

Data symbols may lie between that SKP ordered set and the TS1 or TS2, and
the TS1 or TS2 may start in the same word as the SKP ordered set. Any other
ordered set between them cancels the marker until the next SKP ordered set.
Until the FIFO arms, the aligner moves its word boundary to every COM on its
symbol grid that is not in symbol 0, also to a COM behind a SKP ordered set
in the same word, so a TS1 or TS2 that a SKP edit has shifted off the word
boundary still gives a marker. A word that holds the COM of a set past
symbol 0 is therefore followed by a word that starts with that COM. In a run
of SKP ordered sets of two or three symbols back to back, that word can
instead start with the COM of the next set of the run, and the TS1 or TS2
after the run still starts a word at every bit alignment. If the next word
starts with neither, the marker is cancelled until the next SKP ordered set,
so that a lane never arms on a later TS1 than the others.
Two TS1 at 5 GT/s are only
36 core cycles apart, and gearing 40-bit symbol words out of 32-bit ``rx_clk``
words moves the arming cycle by up to one ``rx_clk`` period, so lanes that
armed one TS1 apart could pass the skew check. Ports send SKP ordered sets on
every lane at once, also while training, so two markers are at least a TS1
and a SKP ordered set apart (the first TS1 after data and the TS1 behind the
next SKP ordered set, 20 symbols with a set of three SKP), and in training a
whole SKP interval apart. SKP, EIOS, FTS and EIEOS are not markers at 8b/10b.

The lane keeps its record of the last SKP ordered set through a flush, so a
SKP ordered set received before a flush, with no other ordered set after it,
makes the first TS1 or TS2 after the flush a marker.

From that word on, every valid word is written, up to and including the last
word of an EIOS. The FIFO then writes nothing more until the next flush.
``status[12]`` rises with the first write (see "Lane status" for its fall).

The pop timing is fixed. When the top drives ``rx_pop`` = 1 in cycle *t*, the
partition samples it at edge *t*\ +1, and ``rx_word`` carries the head word in
cycle *t*\ +2. A pop of an empty FIFO returns a word with valid = 0. The read
pointer moves at edge *t*\ +2, and ``rx_level`` shows the lower count from
cycle *t*\ +3. A new write reaches ``rx_level`` after the write pointer's
two-stage synchronizer and the level flop, so you should count the pops that
you issued in the last three cycles before trusting ``rx_level``.

Transmit side
~~~~~~~~~~~~~

When ``tx_valid`` = 1, the partition takes ``tx_word`` and ``skp_cmd``. A word
with valid = 1 goes through the SKP editor into the transmit FIFO. A word with
valid = 0 is dropped, and its credit is returned at once. An IDLE marker is
written like any other word.

``tx_credit`` pulses once for each credit owed to the top. Owed credits are:

* one for each word that the transmit path reads from the transmit FIFO;
* one at once for each word that a SKP removal saves;
* minus one for each word that a SKP insertion adds.

At 8b/10b edits are made by the symbol. The partition keeps a net count *e*
of symbols removed minus symbols added since the last flush, and the credit
adjustment is ``floor(e/4)``. An insertion withholds a credit when it takes
*e* to -1, -5, -9 and so on, and a removal returns one when it takes *e* to 4,
8, 12 and so on. As a result, the credits held by the top, the words on
their way from the top to the partition, the words held in the partition (a
partial word of one to three symbols counts as one) and the credits owed or
on their way back add up to 16. At full rate three words are on their way
forward, so a check that leaves them out reads 13.

At 128b/130b the credit change of a SKP edit follows the FIFO write of the
edited set by two core cycles. For those two cycles the sum is 17 after an
insertion and 15 after a removal.

The top starts every lane at 16 credits and spends one for each
``tx_valid``. The transmit FIFO can hold one word more than the credits,
because a SKP insertion at 128b/130b writes two words for the one credit of
the SKP_END word, so the transmit FIFO needs a ``FIFO_DEPTH`` of at least 17.

SKP commands
~~~~~~~~~~~~

``skp_cmd`` is ``{count bit, add, remove}``. The top presents each decision
with exactly one ``tx_valid``. With every word that carries no decision it
drives ``skp_cmd[1:0]`` = 11 and its count of the sets before that word in
``skp_cmd[2]``. The partition latches a command when ``tx_valid`` = 1 and
``skp_cmd[1:0]`` is 01 or 10, and holds it until it is used or a newer command
replaces it. The value 00 is ignored.

The partition keeps a count bit, the parity of the SKP sets before the next
word. A flush clears it, and every set start in a word written to the transmit
FIFO toggles it. When a word comes with ``skp_cmd[1:0]`` = 11 and
``skp_cmd[2]`` differs from the count bit, and it also differed at the last
such word, where the count bit was left as it was, the partition first sets
its count bit to ``skp_cmd[2]``. It therefore counts the sets that the top
counted, also when a line error that the top does not repair hides a set from
this lane or makes it see one more. A set starts at 128b/130b on the
block-start word of a block of kind SKP, and at 8b/10b on a SKP symbol whose
previous symbol is not a SKP. The previous symbol of symbol 0 is symbol 3 of
the last word, and none after a flush or an IDLE marker.

A held command applies to the next SKP ordered set whose first word is written
to the transmit FIFO while the command is held, and whose count bit equals
``skp_cmd[2]``. The count bit of a set is the count bit before its start. The
command is used by that one set, whether or not the set can take the edit.

.. list-table::
   :header-rows: 1

   * - Encoding
     - Remove
     - Add
   * - 128b/130b
     - Drops the word after the block-start word, when that word is four
       SKP symbols (0xAA). The set must have 12 or more symbols.
     - Writes one more word of four SKP symbols (0xAA), with the block's tag
       and block start = 0. The set must have 20 or fewer symbols. Because
       every such word is the same, the editor writes it just before the
       SKP_END word, once the length is known.
   * - 8b/10b
     - Drops one SKP symbol. The set must have 2 or more SKP symbols from
       its start.
     - Inserts one SKP symbol after the first. The set must have 4 or fewer
       SKP symbols from its start.

At 8b/10b the editor repacks symbols into four-symbol words. When an IDLE
marker arrives with one to three symbols waiting, the editor fills that word
with IDL symbols (K28.3) before it writes the marker. It fills the word in
the same way in the first cycle that brings no word after the last word of
an EIOS (see "Lane word and tag"), because no word follows the EIOS before
the marker, and the marker then finds nothing to fill. The pad symbols count
as added symbols in *e*, which leaves the credit adjustment unchanged. The
marker itself carries no symbols.

Transmit stream and ``tx_idle``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tx_idle`` comes from a ``tx_clk`` flop. While it is 1, ``tx_data`` is 0.

* ``tx_idle`` is 1 after reset, and while the transmit FIFO's transmit side is
  not ready (a reset of either domain, or a flush).
* When the first word after idle reaches the transmit path, the stream starts
  once two more words wait behind it in the transmit FIFO, or after 8
  ``tx_clk`` cycles at most. ``tx_idle`` then falls one to four ``tx_clk``
  cycles before the cycle whose ``tx_data`` carries the first bit of that
  word. The first bit is ``tx_data[0]``, because the
  gearbox restarts its bit phase when it leaves idle. The 8b/10b encoders
  restart at negative running disparity, and the 128b/130b scrambler restarts
  at the lane's seed.
* When the transmit path reads an IDLE marker, the last bit of the word before
  it is the last stream bit. Bits above it in that ``tx_data`` word are 0.
  ``tx_idle`` rises in the next cycle.
* When the transmit FIFO runs empty after the last symbol of an EIOS (the
  fourth word of its block at 128b/130b) or, at 8b/10b, anywhere after the
  second IDL symbol of an EIOS, the stream ends there as at an IDLE marker,
  and ``tx_idle`` rises in the next cycle. An EIOS with one symbol broken,
  which the receive side still takes (see "Lane word and tag"), therefore
  ends the stream too. A lane that has sent its EIOS is therefore idle while
  the drain waits for a lane whose EIOS was lost, and the marker then finds
  it idle.
* When the transmit FIFO runs empty at any other point while ``tx_idle`` is
  0, the missing bits are sent as 0 and ``status[9]`` is set.

The transmit stream is the receive stream with only the SKP edits above.
At 8b/10b it is the same symbol sequence, re-encoded with the transmitter's
own running disparity, with two exceptions. An EIOS whose COM was broken goes
out with a whole COM. A symbol that the top repairs is sent as the COM or SKP
that won it, by the rules of "Cobh-RTM specification", section "SKP". With
three or more active lanes a COM or SKP broken by a line error on one lane is
sent whole. With two, a broken SKP is sent whole, and so is a COM that the
error turned into a SKP, but a COM turned into another symbol is sent as
received. A SKP that a line error makes in data is sent on its own
lane only, and one made in the symbol right after a set's COM or last SKP is
sent on both lanes, in place of the symbol that followed the set. No symbol
is repaired in a row that found the top's queue of repaired rows full. At
128b/130b the blocks are the same, rescrambled with the same LFSR rules, so
the forwarded bits are unchanged apart from SKP blocks.

Flush
~~~~~

``lane_flush`` is registered on entry. From the cycle after it is sampled 1
until it is sampled 0:

* both crossing FIFOs are held in reset on both sides, through the same
  handshake as a domain reset, so ``status[2]`` and ``status[3]`` are 0;
* ``rx_pop`` and ``tx_valid`` are ignored, and ``rx_word`` is not valid;
* the SKP editor, its held command, the count bit and the owed credits are
  cleared, and the sticky status bits clear;
* ``tx_idle`` rises once the transmit side has seen the reset.

After the flush, the receive FIFO arms at the next marker. The aligner, the
decoder and the scrambler state are not touched, so a locked lane stays
locked.

Crossing FIFO reset
~~~~~~~~~~~~~~~~~~~

Each FIFO side is in reset while its own domain reset is asserted (on the core
side also while flushed) or while the far side is in reset, as seen through a
synchronizer. While in reset, a side clears its pointer on its own clock edge.
It leaves reset and becomes ready only when its own reset is released and,
through a synchronizer, it has seen the far side clear its pointer on a clock
edge during this reset and then leave reset. Until then it is empty and not
ready: a write side accepts no word, a read side offers none, and no credit is
counted. If the far clock is stopped, the side stays not ready.

Top to top: peer handshake
--------------------------

The four blocks of an x16 retimer share ``core_clk``. ``peer_out`` leaves from
flops, and each ``peer_in_*`` is registered on entry, so a bit that a block
sets in cycle *t* is seen by the sequencer of another block in cycle *t*\ +1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 7
     - skp_mark
     - 1 for one cycle when the block reads an eligible SKP set in FORWARD
       or DRAIN (specification, section "SKP").
   * - 6:5
     - skp_commit
     - A commit of a paired leader, ``{add, remove}``, for one cycle for
       each decision, or the relock code 11 of a paired block (below).
       Otherwise 00, and a block alone always drives 00.
   * - 4
     - relock_done
     - 1 while the sequencer is in REFILL or FORWARD. A paired leader reads
       its partner's for ERRORS.skp_unmatched.
   * - 3
     - drain_done
     - 1 while the sequencer is in IDLE or in a RATE_CHANGE entered from
       IDLE. 0 in the RATE_CHANGE of a rate hunt.
   * - 2:0
     - target_rate
     - The target rate while drain_done is 1, the current rate otherwise.

.. list-table::
   :header-rows: 1

   * - ``[6:5]``
     - Meaning
     - Driven by
   * - 00
     - nothing
     - any block at any other time
   * - 01
     - commit, remove
     - a paired leader, for one cycle
   * - 10
     - commit, add
     - a paired leader, for one cycle
   * - 11
     - relock code
     - a paired block, while it relocks with its partner

SKP leader and follower
~~~~~~~~~~~~~~~~~~~~~~~

One block of each direction is the SKP leader and its partner is the
follower. You set them up as follows, before the link trains:

.. list-table::
   :header-rows: 1

   * - Block
     - ``skp_leader``
     - ``skp_paired``
     - ``partner``
   * - Leader of an x16 link
     - 1
     - 1
     - the ``peer_in`` port that carries the follower
   * - Follower of an x16 link
     - 0
     - ignored
     - the ``peer_in`` port that carries the leader
   * - Block alone
     - 1
     - 0
     - ignored

Both blocks mark every eligible SKP set that they read. The leader decides
from the words that it holds, only on an eligible set that its partner has
marked within the match window, and drives the decision on
``peer_out[6:5]``. Both blocks then edit the next eligible set with the same
sign (see the specification, section "SKP", for the window and the eligible
sets). The follower never decides from its own fill. A commit that the
follower cannot place before its next threshold row is dropped and sets
ERRORS.skp_late. Sets that are not eligible (back-to-back sets, sets held
together behind a long packet, the first set after a flush) are not edited in
a pair. The rule holds while the two streams are within the supported offset
of the specification's table. A leader that gives up an eligible set because
its partner sent no mark for it, while the partner shows relock_done and has
marked a set since the leader's last flush, sets ERRORS.skp_unmatched (see
"Register map").

A block alone decides in any cycle and sends the count bit of the next row,
so its lanes edit the next set of that parity that they can take, whether
eligible or not. At 8b/10b, after a row that starts a set in symbol 0, that is
the set after next.

Relock code
~~~~~~~~~~~

The value 11 on ``peer_out[6:5]`` is the relock code. With it, a block of an
x16 link that relocks through a lane-domain reset in REFILL or FORWARD makes
its partner relock too, so that both refill together (specification,
section "Relock of one block"). Only a paired block sends or obeys the code:
a follower (``skp_leader`` = 0) or a leader with ``skp_paired`` = 1.

* A paired block sends the code for as long as it stays in RELOCK, when it
  entered RELOCK from REFILL or FORWARD through a lane-domain reset, the
  relock of a lane that lost its line, or its partner's code. The rate
  changes of a rate hunt count as RELOCK here. The sequencer drives the
  code, and it leaves through the ``peer_out`` flop with the other bits, so
  it rises in the cycle in which relock_done falls and falls in the cycle in
  which relock_done rises again. A further lane-domain reset in RELOCK
  leaves the code as it was. A relock from IDLE, a relock after a
  lane-domain reset in DRAIN or RATE_CHANGE and the relock after a core
  reset send no code unless the block rejoins its partner (next bullet), and
  a block alone never sends it.
* A paired block rejoins its partner when the ``peer_in`` port that
  ``CONTROL.partner`` names shows relock_done = 1 in either of two cycles of
  RELOCK, and still shows it when every active lane has armed within the
  allowed spread:

  * the last cycle of the block's flush wait (the cycle before its ready
    wait), or
  * the cycle in which the sequencer sees the first active lane's
    ``status[12]`` rise in the ready or arm wait, if the port has then
    shown relock_done = 1 without a break for the match window M of the
    rate or more (specification, section "Two blocks of an x16 link").

  The block then does not enter REFILL. STATE keeps reading 4, and RELOCK
  starts again at its lock wait with the active mask unchanged.
  ``peer_out[6:5]`` shows 00 in the second cycle after the decision and 11
  from the third until the block leaves RELOCK, whether the block sent the
  code before or not, so the partner sees a rise and relocks (next bullet). The lock wait then lasts until that port shows
  relock_done = 0, or until RELOCK_TIMEOUT. A block that was sending the
  code already rejoins only if that port has shown relock_done = 0 since the
  code rose.
* A paired block obeys the code when the ``peer_in`` port that
  ``CONTROL.partner`` names shows 11 in a cycle after any other value in the
  cycle before, and the block is in REFILL or FORWARD. When the code first
  appears on that port in cycle *t*, the block's own ``peer_out`` shows
  relock_done = 1 in cycle *t*\ +2 (it was in REFILL or FORWARD when it saw
  the change), and relock_done = 0 with the code from cycle *t*\ +3. The
  block enters RELOCK exactly as for a lane-domain reset (see "Resets").
  The partner's answer therefore reaches the sequencer of the block that
  relocked first in its sixth cycle of RELOCK at the earliest. RELOCK lasts
  17 core cycles at least, so that block never relocks on the answer.
* A block in RELOCK, IDLE, RATE_CHANGE or DRAIN ignores the code, and so
  does a block alone. A code that is still on when the block leaves RELOCK
  is no change, so the block does not relock again.
* The code is not a commit. A follower takes no edit from it and does not
  set ERRORS.skp_late, and a leader never commits in RELOCK.

Rate change
~~~~~~~~~~~

At IDLE entry the block latches its target rate, the lowest requested rate
(``status[7:5]``) of its active lanes, or ``CONTROL.rate_override`` when
``rate_override_en`` is set. While every ``peer_in_*`` shows drain_done = 1,
the block takes the lowest target rate that they show in place of its own
when that is lower. It moves from IDLE to RATE_CHANGE when its target rate differs from the
current rate and every ``peer_in_*`` shows drain_done = 1 with that same
target rate. The four blocks therefore change to the lowest target that any
of them latched, which is the highest rate that both ports advertise. The
sequencer acts in cycle *t*\ +2 on what the ``peer_in_*`` ports show in cycle
*t*, and it compares them with its target of that cycle, so it can change
rate or take a lower target in its first cycle of IDLE. Each block decides on
its own, so the order in which the four blocks change is free. A block whose
peers never all show drain_done, such as a block of an x8 link whose other
blocks see only electrical idle, makes no change from IDLE.

A falling ``rx_idle_<i>`` of any lane, recorded from DRAIN on, takes the
block from IDLE to RELOCK at its current rate, also when its peers agree on a
change in the same cycle. If the link has left electrical idle at another
rate, RELOCK then finds that rate (see "Rate hunt").

``phy_rate_<i>`` and the lanes' ``rate`` change only in RATE_CHANGE, one
cycle after the sequencer enters it. RATE_CHANGE is entered from IDLE only
while every active lane reports ``tx_idle`` = 1, and from RELOCK only in a
rate hunt, while the buffer sends no word, and the lanes are then held
flushed. All
nine clock gates are open during RATE_CHANGE, so every lane takes the new
``rate``. A lane outside the active mask is idle too, because the buffer
sends it no word (see "Resets"). The one exception is a core reset, which
returns ``phy_rate_<i>`` to 0 at once. The PHY must treat ``core_rst_n`` as a
link reset.

Rate hunt
~~~~~~~~~

RELOCK finds the rate at which the link has left electrical idle when it
differs from the block's own, as after a speed change that failed, after a
change that the block did not make, or after a line error in a requested
rate. A lock wait or arm wait of RELOCK that ends at its timeout with no
active lane locked or armed starts a hunt step when both of these hold:

* all eight ``rx_idle_<i>`` were 1 together in some cycle since the core
  reset or since the block was last in REFILL or FORWARD, and
* some ``rx_idle_<i>`` was 0 in every cycle since RELOCK began, or since the
  last hunt step or restart of RELOCK.

Otherwise RELOCK starts over at the same rate with all lanes active, and the
rates tried are forgotten. A ready wait that times out never starts a step.

A step goes through RATE_CHANGE to the next rate and starts RELOCK again with
all lanes active. The next rate is the rate that the block had before its
last change from IDLE, then 2.5 GT/s, then the lowest rate not yet tried in
this hunt. The current rate counts as tried. Once every rate has been tried,
the step keeps the current rate and the hunt starts again.

During the RATE_CHANGE of a hunt ``lane_flush`` is held, so every transmitter
stays idle and a lane-domain reset is not seen. All nine gates are open,
drain_done is 0 and ``peer_out[2:0]`` shows the current rate, so no block in
IDLE takes the rate that is being tried. A paired block that sends the relock
code goes on sending it. STATE reads 3. The state lasts 128 core cycles, and
RELOCK starts 127 cycles after ``phy_rate_<i>`` took the new rate.

Each step follows one full wait at a wrong rate, which lasts RELOCK_TIMEOUT
plus 3 cycles, or two when some lanes lock on a false boundary and then never
arm. RELOCK therefore starts at the link's rate after four steps at most,
which take the times below. The flushes between the waits add a few hundred
cycles, and a wait in which the line was idle in some cycle is no step and
adds its own length.

.. list-table::
   :header-rows: 1

   * - RELOCK_TIMEOUT
     - Four steps
     - Four steps with false locks
   * - 0x10000 (reset value, 58.3 us)
     - 262,668 cycles, 0.23 ms
     - 524,824 cycles, 0.47 ms
   * - 0xFFFFF (largest value, 0.93 ms)
     - 4,194,824 cycles, 3.7 ms
     - 8,389,136 cycles, 7.5 ms

Both fit in the 24 ms that a port spends in Recovery.RcvrLock at one rate.

Register port
-------------

Protocol
~~~~~~~~

The port is a four-phase handshake on ``reg_clk``:

#. You raise ``mgmt_req`` with ``mgmt_write``, ``mgmt_addr`` and, on a write,
   ``mgmt_wdata``. Hold all four steady until you sample ``mgmt_ack`` = 1.
#. The block raises ``mgmt_ack`` within eight ``reg_clk`` cycles of the edge
   that first samples ``mgmt_req`` = 1, when the core domain is out of
   reset. A write has taken effect before
   ``mgmt_ack`` rises. On a read, ``mgmt_rdata`` holds the value from that
   edge until ``mgmt_ack`` falls, and it is 0 at every other time.
#. You drop ``mgmt_req``.
#. The block drops ``mgmt_ack`` within two ``reg_clk`` cycles of sampling
   ``mgmt_req`` = 0. You may raise the next request once you have sampled
   ``mgmt_ack`` = 0.

The block starts an access whenever it samples ``mgmt_req`` = 1 while it is
idle and ``mgmt_ack`` = 0, including on the first edge after ``reg_rst_n`` is
released. Only a request toggle and a done toggle cross between ``reg_clk``
and ``core_clk``. The registers live in the core domain on the ungated clock.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide at 4-byte aligned byte addresses. Unmapped
addresses and unlisted fields read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
   * - 0x000
     - ID
     - RO
     - 0x52544D01
   * - 0x004
     - CONTROL
     - RW
     - 0x00000001
   * - 0x008
     - WATERMARK
     - RW
     - 0x00000204
   * - 0x00C
     - RELOCK_TIMEOUT
     - RW
     - 0x00010000
   * - 0x010
     - STATE
     - RO
     - 0x00FF0004
   * - 0x014
     - LANE_LOCK
     - RO
     - 0x00FF0000
   * - 0x018
     - SKP_COUNT
     - RO
     - 0x00000000
   * - 0x01C
     - ERRORS
     - RW1C
     - 0x00000000
   * - 0x020 + 4i
     - LANE_STATUS_i, *i* = 0 to 7
     - RO
     - 0x00000010

The reset values of STATE, LANE_LOCK and LANE_STATUS_i are those read in the
first cycles after ``core_rst_n`` is released, with every ``rx_idle_<i>`` at 0.
Every transmitter is idle after a core reset, so the tx_idle bits read 1.
LANE_LOCK reads 0x00FFFF00 while the PHY holds every ``rx_idle_<i>`` at 1. These
registers follow the hardware from then on.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Reset
     - Meaning
   * - CONTROL
     - 0
     - skp_leader
     - 1
     - This block decides SKP edits. At 0 it is a follower, which takes the
       edits of its partner and sends and obeys the relock code.
   * - CONTROL
     - 2:1
     - partner
     - 0
     - Index of the ``peer_in`` port that carries the other block of the
       direction, for a follower and for a paired leader.
   * - CONTROL
     - 3
     - lane_half
     - 0
     - Lane numbers are 8 to 15 instead of 0 to 7. Applied at the next flush.
   * - CONTROL
     - 4
     - rate_override_en
     - 0
     - Use ``rate_override`` as the target rate in place of the lanes'
       requested rate.
   * - CONTROL
     - 7:5
     - rate_override
     - 0
     - Target rate code when ``rate_override_en`` is 1.
   * - CONTROL
     - 8
     - skp_paired
     - 0
     - A leader decides only on eligible SKP sets that its partner has
       marked, sends each decision on ``peer_out[6:5]``, sends and obeys
       the relock code and sets ERRORS.skp_unmatched. Ignored by a
       follower.
   * - WATERMARK
     - 5:0
     - watermark
     - 4
     - Rows held beyond the 16 credits. SKP decisions hold the rows plus the
       credits in use at the watermark plus 16, which keeps the fill at the
       watermark when every credit is in use. REFILL fills to that level
       less the rows that arrive during the credit loop (specification,
       section "Link sequencer"), so that forwarding settles near it. The
       reset value is the smallest fill that covers the row pattern, one
       SKP edit, the drift between decisions and the wait for the slowest
       lane's credit at 32 GT/s. A larger value adds about 1 ns of latency
       for each row. REFILL's promise must be 63 rows or fewer, which
       limits the value to 47 at 2.5 GT/s, 48 at 5 GT/s, 50 at 8 GT/s, 53
       at 16 GT/s and 58 at 32 GT/s, and at 32 GT/s the value plus the
       hysteresis must be 54 or less, so that the receive FIFOs do not
       overflow (specification, section "Watermark"). Every link trains at
       2.5 GT/s, so the legal range is 4 to 47. A larger value keeps the
       block in REFILL.
   * - WATERMARK
     - 11:8
     - hysteresis
     - 2
     - Distance in rows from that level at which a SKP decision reverses its
       direction.
   * - RELOCK_TIMEOUT
     - 19:0
     - timeout
     - 0x10000
     - Core cycles that RELOCK waits for a lane to lock and then to arm,
       also before a step of a rate hunt.
   * - STATE
     - 2:0
     - state
     - 4
     - 0 FORWARD, 1 DRAIN, 2 IDLE, 3 RATE_CHANGE (also a step of a rate
       hunt), 4 RELOCK, 5 REFILL.
   * - STATE
     - 10:8
     - rate
     - 0
     - Current rate code.
   * - STATE
     - 23:16
     - active
     - 0xFF
     - Active lane mask.
   * - STATE
     - 30:24
     - fill
     - 0
     - Buffer fill in rows, 0 to 64.
   * - LANE_LOCK
     - 7:0
     - locked
     - 0
     - ``status[0]`` of each lane.
   * - LANE_LOCK
     - 15:8
     - rx_idle
     - 0
     - ``rx_idle_<i>`` after its synchronizer. It reads 1 while the PHY holds
       ``rx_idle_<i>``, reset included.
   * - LANE_LOCK
     - 23:16
     - tx_idle
     - 0xFF
     - ``status[4]`` of each lane.
   * - SKP_COUNT
     - 15:0
     - removed
     - 0
     - Remove decisions sent to this block's lanes, wrapping.
   * - SKP_COUNT
     - 31:16
     - added
     - 0
     - Add decisions sent to this block's lanes, wrapping.
   * - ERRORS
     - 7:0
     - rx_overflow
     - 0
     - Set when ``status[8]`` of lane *i* rises.
   * - ERRORS
     - 15:8
     - tx_underrun
     - 0
     - Set when ``status[9]`` of lane *i* rises.
   * - ERRORS
     - 23:16
     - symbol_error
     - 0
     - Set when ``status[10]`` of lane *i* rises, also after an EIOS (see
       "Lane status").
   * - ERRORS
     - 24
     - buffer_overflow
     - 0
     - A row was written while the buffer held 64 rows. Pops stop once 64
       rows are held or popped, so the bit stays 0 in operation.
   * - ERRORS
     - 25
     - skp_late
     - 0
     - A follower dropped a commit of its partner, because it came after the
       follower's threshold row or before it had read an eligible set since
       its last flush.
   * - ERRORS
     - 26
     - skp_unmatched
     - 0
     - A paired leader gave up an eligible set that no mark of its partner
       matched, while the partner showed relock_done and had marked a set
       since the leader's last flush. The cycles are given below.
   * - LANE_STATUS_i
     - 15:0
     - status
     - 0x0010
     - ``status`` of lane *i*, as last captured by the top. It holds its value
       while the lane's clock gate is closed.

An ERRORS bit is set on the rise of the lane's sticky bit. That bit clears
only at a flush, so a second error on the same lane before the next flush
does not set ERRORS again. LANE_STATUS_i shows the lane's own bits.

ERRORS.skp_unmatched is set only by a paired leader (``skp_leader`` = 1,
``skp_paired`` = 1). When it reads an eligible set in cycle *t* - 2, its
mark leaves on ``peer_out[7]`` in cycle *t*. A mark on the ``peer_in`` port
that ``CONTROL.partner`` names in any cycle from *t* - M - 2 to *t* + M - 2
matches the set, where M is the match window of the rate (specification,
section "Two blocks of an x16 link"). If none comes, the leader gives up
the set in cycle *t* + M - 1. The bit is set at the end of that cycle when
both of these hold:

* bit 4 (relock_done) of the same ``peer_in`` port was 1 in cycle
  *t* + M - 2.
* that port showed a mark (bit 7) in some cycle from *u* - 1 to
  *t* - M - 3, where *u* is the cycle in which the leader's own
  ``peer_out[4]`` last rose, at the end of its last RELOCK.

It reads 1 from the next core cycle until you write 1 to bit 26. A flush
before cycle *t* + M - 1 ends the window without setting the bit, and so
does a read of the set's threshold row or of the next eligible set within M
cycles of the set's own read. Nothing else sets it.

The bit shows a partner that forwards a stream outside the match window, in
which case it is set again at the next eligible set after you clear it. The
earlier mark keeps it clear after a bring-up or a relock. The partner shows
relock_done already in REFILL, and when it armed on a later marker than the
leader, with a SKP set between the two markers, the leader's first eligible
set is the partner's first set after its flush, which the partner does not
mark.

SKP_COUNT counts each decision once when the block sends it to its lanes,
whether the leader made it or the follower took it from its partner. A
decision whose set could not take the edit is still counted, because the top
cannot see that.

Resets
------

Each clock domain has one asynchronous, active-low reset, synchronized in that
domain (asserted at once, released after two edges). Every port behind a
domain in reset takes no transfer: inputs are ignored and outputs hold their
reset values.

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - What you see
   * - ``core_rst_n``
     - Every ``core_clk`` flop resets: registers to their reset values,
       sequencer, buffer (emptied), credits (16 a lane), gate enables (1, so
       every region is clocked through release), ``peer_out`` (0) and
       ``phy_rate_<i>`` (0). Both crossing FIFOs of every lane reset on both
       sides through the handshake, so every ``tx_idle_<i>`` rises and
       ``tx_data_<i>`` is 0. The receive paths keep their lock. Rows in the
       buffer are lost. After release the sequencer starts in RELOCK with all
       lanes active at rate 0. A register request waits, as below.
   * - ``reg_rst_n``
     - The ``reg_clk`` side of the register port resets: ``mgmt_ack`` and
       ``mgmt_rdata`` are 0 and requests are ignored. The registers and the
       link are not affected. A request in flight is not acknowledged. Its
       access is either complete or not made at all, never partly made, and
       you should issue it again.
   * - ``rx_rst_n_<i>``
     - The receive path of lane *i* resets (the aligner loses lock) and both
       sides of its receive FIFO reset through the handshake. ``status[0]``
       and ``status[12]`` read 0 from the third ``core_clk`` edge after the
       assertion, also while ``rx_clk_<i>`` is stopped. The sequencer sees
       ``status[2]`` fall and restarts the whole block, as below.
   * - ``tx_rst_n_<i>``
     - The transmit path of lane *i* resets, ``tx_idle_<i>`` = 1 and
       ``tx_data_<i>`` = 0, and both sides of its transmit FIFO reset
       through the handshake. The sequencer sees ``status[3]`` fall and
       restarts the whole block, as below.

A lane-domain reset restarts the block. When ``status[2]`` or ``status[3]`` of
any active lane falls outside a flush, the sequencer leaves whatever state it
is in and flushes every lane, empties the buffer, reloads every lane's credits
to 16 and clears its set-start parity and any outstanding decision. SKP_COUNT
keeps its value. Every transmitter goes idle through the flush. The sequencer
then enters RELOCK with all lanes active at the current rate, and refills. The
receive FIFOs arm only at a lane alignment marker, an EIEOS at 128b/130b or the
first TS1 or TS2 after a SKP ordered set at 8b/10b, so the link must retrain
(the ports send these in Recovery) before traffic flows again. Data and SKP
ordered sets alone never restart it.

In a paired block a lane-domain reset in REFILL or FORWARD also sends the
relock code, which restarts the partner in the same way (see "Relock
code"). After a receive-domain reset the partner's lanes, which stay locked,
arm a marker before the reset lane's block, so each such reset in a pair
also costs one rejoin (specification, section "Relock of one block"). A
reset in DRAIN sends no code, because a partner still in FORWARD would drop
the end of its stream, its EIOS, and both blocks restart from IDLE after a
drain anyway. A core reset sends no code, because ``peer_out``
is 0 while it is asserted, so you must assert ``core_rst_n`` of the two
blocks of an x16 link together.

A lane outside the active mask carries no traffic, so its resets do not
restart the block, and it rejoins at the next RELOCK. Until then the top
holds it flushed while it is unlocked, so its sticky status bits stay
clear, and its transmitter stays in electrical idle, because the buffer
sends it no word. In IDLE the lane gates are closed and the lanes'
status is not updated, so a lane-domain reset there is cleared by the flush
in RELOCK.

A lane that loses lock in REFILL or FORWARD without an EIOS or ``rx_idle``
has lost words. After a short wait it leaves the active mask, unless it is
the last active lane, and its transmitter goes to electrical idle at once,
without an EIOS. Once it is locked again and reports a TS1 or TS2 of the
ports' retraining, the block restarts as for a lane-domain reset, relock
code included, and the link must retrain as above.
The wait and the rest of the rule are given in "Cobh-RTM specification",
section "Lost line".

A reset of a ``rx_clk`` or ``tx_clk`` domain must be held for at least two
edges of that clock and two edges of ``core_clk``. The handshake then
completes as soon as both clocks run.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A register write and a hardware set of the same ERRORS bit in one
       core cycle
     - The set wins and the bit reads 1.
   * - A write to CONTROL, WATERMARK or RELOCK_TIMEOUT while the sequencer
       uses the field
     - The new value is used from the next core cycle, except that
       ``lane_half`` is applied at the next flush, the target rate is latched
       at IDLE entry, REFILL's promise takes a new watermark a cycle later,
       and ``skp_leader``, ``skp_paired`` and ``partner`` apply from the next
       decision. You should change these three only while the link is
       idle.
   * - A register request while ``core_rst_n`` is asserted, or one already
       waiting when it is asserted
     - The request waits, ``mgmt_ack`` stays 0, and it is carried out once on
       the registers after the core domain leaves reset (a write lands on
       the reset values), then acknowledged. A request already acknowledged
       before the reset is not repeated, and its write is lost to the reset.
   * - A register request in the first ``reg_clk`` cycle after ``reg_rst_n``
       or ``core_rst_n`` is released
     - Carried out as usual. After a core reset it may wait a few cycles
       longer for the core side.
   * - A SKP decision and DRAIN
     - No decision is made outside FORWARD. A decision outstanding at DRAIN
       entry is applied if its SKP set is read during the drain, and
       otherwise it is discarded by the flush in RELOCK.
   * - A new SKP decision while one is outstanding
     - The leader never makes one. At a follower, the newer decision
       replaces the older one.
   * - SKP decisions of two peers
     - Only the leader's decision is applied. Two blocks that are both set as
       leaders each apply their own, and their sets may then differ.
   * - A lane-domain reset and the partner's relock code in one cycle
     - The block enters RELOCK once. A paired block in REFILL or FORWARD
       sends the code.
   * - The partner's relock code while the block is in RELOCK, IDLE,
       RATE_CHANGE or DRAIN
     - Ignored. When the block leaves that state the code is no change, so
       the block does not relock.
   * - Lane-domain resets of both blocks of a pair in the same cycle
     - Each block relocks and sends the code, and each ignores the other's,
       because it is in RELOCK.
   * - The partner's relock_done = 1 in the last cycle of a paired block's
       flush wait
     - The block rejoins once its lanes have armed, if the partner still
       shows relock_done (see "Relock code").
   * - The partner's relock_done = 1 for the match window or more in the
       cycle in which a paired block's first active lane arms
     - The block rejoins once its lanes have armed, if the partner still
       shows relock_done.
   * - The partner's relock_done rises after a paired block's flush wait
       has ended, less than the match window before the block's first
       active lane arms
     - Taken as the same marker. The block enters REFILL without the code.
   * - The partner's relock_done = 0 in the cycle in which a paired
       block's lanes have all armed, after either check found it
     - The block enters REFILL without the code.
   * - A lane-domain reset in the cycle in which a paired block's lanes have
       all armed and it would rejoin
     - The block restarts RELOCK for the reset with all lanes active and
       makes no rejoin in that cycle. It sends the code only if it was
       sending it before, and in the restarted RELOCK it rejoins if either
       check finds the partner's relock_done again.
   * - A flush and a pop in flight
     - Pops sampled while the flush is held are ignored. A pop issued up to
       two cycles before the flush can still return a word on ``rx_word``.
       The top discards every ``rx_word`` from the cycle it raises
       ``lane_flush`` until two cycles after it lowers it, and it empties the
       buffer.
   * - A flush and a ``tx_valid`` in flight
     - The word is dropped and the top reloads its credits to 16.
   * - A lane-domain reset during DRAIN or RATE_CHANGE
     - The drain is abandoned without an IDLE marker, drain_done falls, and
       the block restarts as under "Resets" without the relock code. A reset
       in RATE_CHANGE leaves the new rate in place. The first wait of RELOCK
       also lasts until some lane's ``rx_idle`` has fallen since DRAIN
       began, as the exit from IDLE does, because the lanes can still be
       locked on the stream that is ending. In the RATE_CHANGE of a rate
       hunt the lanes are held flushed, so the reset is not seen there, and
       the flush in RELOCK clears the lane like the others.
   * - A lane-domain reset during RELOCK, after its flush
     - RELOCK starts again from its first wait, and a rate hunt keeps the
       rates that it has tried. A paired block that was sending the relock
       code goes on sending it, and one that was not sends none unless it
       rejoins its partner (see "Relock code").
   * - An EIOS and the loss of lock on the same lane in REFILL or FORWARD
     - The EIOS ends the lane's stream as usual if ``status[1]`` rises
       before the wait after the fall of ``status[0]`` has passed (see
       "Resets"). Otherwise the lane has lost its line.
   * - A lane-domain reset during IDLE
     - The lane's status is frozen behind its closed gate, so the sequencer
       sees nothing until it leaves IDLE. The flush in RELOCK then clears the
       lane like the others.
   * - ``rx_idle_<i>`` and an EIOS on the same lane
     - Either one counts as that lane's EIOS, once.
   * - ``rx_idle_<i>`` falling during DRAIN, or during a RATE_CHANGE
       entered from IDLE
     - Recorded. The sequencer leaves IDLE for RELOCK in its first cycle
       there, at the current rate, which after a RATE_CHANGE is the new one.
   * - ``rx_idle_<i>`` falling in IDLE, in the cycle in which every peer
       shows drain_done with the block's target rate
     - The block enters RELOCK at its current rate and makes no rate change.
   * - The link leaves electrical idle at a rate other than the block's
     - RELOCK finds no lane at the block's rate, and the block hunts for the
       link's rate (see "Rate hunt").
   * - A pop of an empty receive FIFO
     - Returns a word with valid = 0.
   * - A receive word that finds the FIFO full
     - Dropped, and ``status[8]`` is set.
