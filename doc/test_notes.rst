Cobh-RTM test notes
===================

Cobh-RTM has full scan. Every flop outside the reset synchronizers is an ASAP7
``SDFH`` scan flop, stitched into 26 chains that never leave a partition or a
clock domain. Each lane partition owns three chains and the top owns two, so a
lane can be tested with its own three chains while the rest of the block
shifts alongside it.

Ports and modes
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift
     - Capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``core_rst_n``, ``reg_rst_n``, ``rx_rst_n_<i>``, ``tx_rst_n_<i>``
     - as the system drives them
     - 1
     - 1
   * - ``core_clk``, ``reg_clk``, ``rx_clk_<i>``, ``tx_clk_<i>``
     - functional rates
     - 100 MHz
     - 100 MHz
   * - ``scan_in[25:0]``, ``scan_out[25:0]``
     - unused
     - one chain each
     - unused

``test_mode`` holds every ``reset_sync`` output released, so the flops take no
reset while you shift or capture, and the reset synchronizer flops themselves
stay out of the chains. In the layouts of releases 1.0 to 1.2 the data
synchronizer flops stay out as well, 106 in each lane and 20 in the top
(868 in all), so patterns cannot load or observe them. The scan check counts
scan cells only and does not see them. Keep the reset pins deasserted all the same. A reset
asserted during test still clears the synchronizer flops, and the domain then
stays in reset for two edges after ``test_mode`` falls.

``scan_en`` drives the test input of the nine regional clock gates, so every
region is clocked during shift. During capture each gate follows its enable
flop (``gate_enable[i]`` in the sequencer), which is itself a scan flop of
chain 24. A pattern that loads 0 into an enable flop therefore stops the
capture clock of that region, and your pattern generator must model the gates
as clock gates rather than as free-running clocks.

Shift runs at 100 MHz (10 ns) on every clock. The chains never cross clocks,
so the clocks need no phase relation between them while they shift. Paths
between two clocks are timed only as bounded crossings, so a capture must not
rely on data launched by one clock and captured by another in the same
capture cycle. The shift mode is timed at 10 ns at the slow and fast corners,
with each scan input and output given half its chain's period outside, as
"Timing budgets", section "Scan ports", describes.

Chains
------

Lane *i* owns chains 3\ *i* (``rx_clk_<i>``), 3\ *i*\ +1 (``core_clk``
through the lane's gate) and 3\ *i*\ +2 (``tx_clk_<i>``). Chain 24 is the top's
``core_clk`` chain and chain 25 its ``reg_clk`` chain. Flops are stitched by
position after the first global placement, in bands of 20 rows that run away
from the scan ports on one half of the level and back on the other.

The ASAP7 scan flop has only an inverted output (QN), so each flop inverts the
data that it passes on. A bit shifted in at ``scan_in`` reaches flop *k* of a
chain, counted from the scan input, inverted *k* - 1 times, and a chain with an
odd number of flops delivers its bits inverted at ``scan_out``. Your chain
definition must state this inversion at every flop, or every other flop will
be loaded with the wrong value.

The tables below come from the final netlists of the named runs. A lockup
latch is a ``DLL`` cell in the chain. It is counted apart from the flops and
does not invert. A branch change is a step of chain 24 from a flop on one
regional gate to a flop on another gate or on the ungated clock. At such a
step the shift hold check rests on the balance of the two branches, so the
chain should carry a lockup latch there.

.. include:: tables/scan_chains.rst

Checks
------

``make check-scan-rtm_lane`` and ``make check-scan-cobh_rtm`` shift a pattern
through every chain of the final netlists in the simulator, with
``test_mode`` and ``scan_en`` at 1 and all clocks at 10 ns, and compare what
leaves each scan output with what went in, inversions included. Both checks
passed on the netlists of run ``clean-2`` (layouts ``lane-10`` and ``top-18``), and
``make check-scan-bad`` shows the check failing on a lane netlist with one
chain cut. The tables above are rewritten by ``make tables``.

Not done yet: no test patterns have been generated, so there is no fault
coverage figure. Capture has not been simulated, and the block has no
at-speed test mode.

Lane bench
----------

The top-level testbench judges the lanes only at the top's pins, and some
rules of "Cobh-RTM interfaces", section "Lane partition", are never
exercised through the sequencer. The lane bench, ``rtm_lane_tb``, places
one ``rtm_lane`` as its design and drives every partition port itself.
``make lane-bench`` builds it and runs the first five runs below, and the
sign-off configuration of ``rtm_lane`` lists it as an extra bench, so its
runs count for the lane's coverage and mutant checks (not at a release,
where only the top-level testbench counts). Each of them simulates under
1 us. The last six runs come with release 1.3 and run with the others by
``make lane-bench-eco5``. They loop over relocks, cases or bit offsets and
simulate up to 350 us, which takes under a second.

.. list-table::
   :header-rows: 1

   * - Run
     - Rate
     - What is checked
   * - ``rx_reset``
     - 2.5 GT/s
     - ``rx_rst_n`` is asserted on a ready receive FIFO and released 1 ns
       after an ``rx_clk`` edge, once the core side has cleared and waits,
       not flushed. ``status[2]`` must rise within 6 core cycles of the
       fourth ``rx_clk`` edge. Two edges release the reset synchronizer, the
       third clears the write pointer and the fourth takes the write side
       out of reset. The core side then needs its synchronizer, one step of
       its phase and the status flop.
   * - ``tx_start``
     - 2.5 GT/s
     - A lone data word, and its IDLE marker three ``tx_clk`` cycles later,
       must start within 20 ``tx_clk`` cycles of the marker (8 of waiting,
       the crossing, the head register and the gearbox) and take two
       ``tx_data`` words. The marker is held back because a marker written
       right behind the word still counts in the FIFO level when the word
       is loaded, and the stream would then start without waiting. Four
       words and a marker (160 bits) must take exactly five ``tx_data``
       words, with ``tx_idle`` rising right after them.
   * - ``idle_line``
     - 8 GT/s
     - ``status[0]`` stays 0 for 600 ns on an all-zero line, which has no
       valid sync header and no EIEOS. An EIEOS then locks the aligner.
   * - ``header_hunt``
     - 8 GT/s
     - The aligner locks on an EIEOS and loses lock on four invalid sync
       headers. Seven valid headers and an invalid one follow, and then 40
       data blocks whose payload is all ones, so that no other offset gives
       a valid header. ``status[0]`` must stay 0 for 600 ns, because lock
       needs eight valid headers in a row at one offset.
   * - ``eieos_flush``
     - 8 GT/s
     - Two EIEOS in a row each follow a slip of a few bits, so each moves
       the block boundary, the second about four ``rx_clk`` words after the
       first. ``lane_flush`` is pulsed as soon as ``status[15]`` shows the
       first move. The flush must clear the bit, and the second move, which
       comes after the flush, must set it again.
   * - ``eieos_after_relock``
     - 16 GT/s
     - TS1 training with the speed change bit 0 and an EIEOS after every 32
       TS1. In each of 400 relocks ``rx_rst_n`` is pulsed at a random point
       of the EIEOS interval, the line restarts at a random bit offset, and
       ``lane_flush`` is pulsed 8 core cycles after ``status[0]`` rises, as
       RELOCK does. From the flush until the next relock ``status[7:5]``
       must read the current rate, because no TS1 asked for another. The
       aligner often locks on eight valid headers before the EIEOS, also at
       a wrong offset, and then decodes blocks with a descrambler that is
       not yet in step. At the end, TS1 with the speed change bit and rates
       up to 8 GT/s must give rate 2.
   * - ``zero_block``
     - 8 GT/s
     - After a flush of a locked lane the line stops, in eight cases one bit
       into the header of an ordered-set block and in four at a random bit
       of a data block. It restarts after 128 to 327 idle (zero) bits at
       another offset, with an EIEOS and scrambled data blocks. The first
       word written must be the first word of the block after that EIEOS,
       and the next seven words must follow it. A block of header 01 and
       zero symbols at the old boundary is not an EIEOS.
   * - ``eios_broken_idle``
     - 2.5 GT/s
     - An EIOS whose first, second or third IDL symbol has a code error,
       with its COM in each of the four symbols of a word, after a marker.
       A receiver takes an EIOS from its COM and two of its three IDL
       symbols (PCIe Base), so the word with the COM must carry kind EIOS,
       ``status[1]`` must be set, and nothing may be written after the word
       that holds the last IDL, although data symbols and TS1 follow.
   * - ``eios_broken_idle_stream`` (release 1.3)
     - 2.5 and 5 GT/s
     - Three data words are sent, then an EIOS word whose first, second or
       third IDL arrives as a data symbol, and then nothing. The transmitter
       must end its stream after that word, so exactly 5 ``tx_data`` words
       are sent, ``tx_idle`` must rise and ``status[9]`` must stay 0.
   * - ``skp_run_marker``
     - 2.5 and 5 GT/s
     - For each of 32 bit offsets of the line against ``rx_data`` the
       receive side is reset, locks on TS1 and is flushed. SKP slots then
       follow every fourth TS1, each a run of short sets back to back (SKP
       symbols per set 1,2,2, then 1,1, 1,2, 2,1, 2,2, 1,1,1 and 2,1,2,1).
       The first word written must be the TS1 right after the first slot,
       with its COM in symbol 0.
   * - ``status_epoch`` (release 1.3)
     - 8 GT/s
     - With the receive FIFO armed and popped, a TS1 with the speed change
       bit and rate 32 GT/s, an EIEOS that moves the block boundary, an
       invalid sync header and an EIOS arrive, once each in a first pass
       and twice each in a second. Each pass then flushes and asserts
       ``rx_rst_n`` alone for 20 ns, with the line at zeros from then on.
       Then a lone data word runs the transmit FIFO empty four times, for
       underruns of different lengths, each followed by a flush, a second
       flush and ``tx_rst_n`` alone for four ``tx_clk`` cycles. From three
       cycles after each flush and from each reset, bits 1 and 8 to 11 and
       15 of ``status`` must stay 0 for 600 ns (800 ns after ``rx_rst_n``)
       and ``status[7:5]`` must read the current rate. The passes leave
       each event's crossing toggle in either state when the reset comes.

Two checks of the top-level testbench cover similar ground at the pins. In
every run the PHY model fails a transmit stream that leaves a whole word of
zeros after its last bit when ``tx_idle`` rises, because ``tx_idle`` rises
in the cycle after the word that holds that bit. In ``relock_errors`` the
line is held at zeros for 2 us at 32 GT/s while the sequencer waits in
RELOCK, and LANE_LOCK must read no lane locked in any of its 23 reads.

Mutants
-------

The mutant check of ``rtm_lane`` in run ``clean-2`` left six survivors in
its draw, numbered as in its ``mutants.csv``. Each was applied by hand to a
copy of the lane RTL, as the sign-off describes it, and the lane bench was
run on that copy. The table gives the first error of the run that now
fails. Every run passes on the released RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 14, all
     - ``start_wait`` of the transmit path held at 0
     - ``tx_start``: ``a lone word and an IDLE marker did not start within
       20 tx_clk cycles`` (9 cycles on the released RTL)
   * - 17, all
     - Overflow toggle flips on every dropped word
     - Not caught, see below
   * - 90, control
     - Write side of the receive FIFO keeps its pending reset through HOLD
     - ``rx_reset``: ``status[2] rose 15.82 ns after the fourth rx_clk
       edge, limit 5.33 ns`` (3.39 ns on the released RTL)
   * - 94, control
     - The lock state takes an invalid eighth header as valid when seven
       valid ones came before it
     - ``header_hunt``: ``locked on seven valid sync headers and an invalid
       one``
   * - 95, control
     - An extra cycle with ``tx_idle`` = 0 after a stream that ends on a
       word boundary
     - ``tx_start``: ``a 160-bit stream took 6 tx_data words, expected 5``,
       and the end-of-stream check of the top-level testbench in seven
       runs, for example ``workload``: ``lane 0: 32 bits of zeros after
       the last stream bit when tx_idle rose``
   * - 97, control
     - A second EIEOS move within 6 ``rx_clk`` cycles of the first is lost
     - ``eieos_flush``: ``status[15] clear after an EIEOS that moved the
       block boundary after the flush``

The sign-off's own mutant check, run on these benches with the draw of
the release, confirms every verdict of the table.

.. list-table::
   :header-rows: 1

   * - Draw
     - Release 1.0 (``clean-2``)
     - Both benches
     - Top-level testbench alone
   * - All, 30 mutants
     - 28
     - 29
     - 28
   * - Control, 20 mutants
     - 16
     - 20
     - 17

Mutant 95 is the only one of them that the top-level testbench catches,
so it is the only one that counts at a release. In the top's operation a
transmit stream starts with at least two words behind its first, an active
lane stays flushed after a receive reset until it has locked again,
``status[15]`` is cleared only by the flushes of RELOCK, and a lane that
loses lock hunts on scrambled data, where seven valid headers and then an
invalid one at the right offset are not arranged. The top-level runs pass
with mutants 14, 90, 94 and 97.

Mutant 17 removes the quiet wait from the overflow toggle of the receive
side (``u_rx_events.u_overflow``), so the toggle flips on every dropped
word instead of at most once in 6 ``rx_clk`` cycles. The flips reach the
ports only through the sticky ``status[8]`` and, from it,
ERRORS.rx_overflow:

* The first overflow of a FIFO epoch flips the toggle at once in both
  designs. The quiet counter is loaded only by a flip and runs out 6
  ``rx_clk`` cycles later, and a fresh FIFO takes ``FIFO_DEPTH`` writes (18
  or more) before a word can find it full.
* Every later flip of the epoch finds ``status[8]`` already set. At the end
  of an epoch the mutant sends its flips earlier than the released RTL,
  never later, and neither design flips while its write side is not ready.
  The argument of "Cobh-RTM specification", section "Receive overflow",
  therefore holds for the mutant too, and every flip of an old epoch
  arrives while the read side is not ready.
* A flip is lost in the crossing only when the next one follows within one
  ``core_clk`` period. ``rx_clk`` is at most 1.0003 GHz and ``core_clk``
  1.125 GHz, so every value of the toggle is sampled.

The argument does not cover one case. In IDLE the lane's gate is closed,
and a lane that keeps writing its receive FIFO after the pops have stopped
(``rx_idle`` without an EIOS while data still arrives) can overflow behind
the closed gate. When the gate reopens, the core side sees a change only if
the number of flips is odd, and the RELOCK flush follows within a few
cycles. The outcome then depends on that parity in both designs, so no
check from the specification can tell them apart. The mutant is not shown
equivalent and stays a survivor.

The outputs of ``u_lane0`` were also recorded in a copy of the top-level
testbench and compared between the released lane and mutant 17 in every
sign-off run. They were identical, also in ``lane_skew``, where lane 0
overflows, and in ``full_rate``, whose ``rx_clk`` is faster than
``core_clk``.
