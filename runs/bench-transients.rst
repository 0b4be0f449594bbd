Pause steps and latency transients
==================================

Release 1.0 listed three testbench weaknesses: pause steps that stop ``rx_clk`` while
``rx_idle`` is 0, a latency right after a bring-up that had not been measured on the
released RTL, and the two transients at opposite 300 ppm limits that the specification
derives but no run held. These runs took the testbench to the released RTL, which is
unchanged. The bench was built with ``make bench-build`` (25 minutes on 3 threads) and
run with ``make bench``, ``make bench-misses`` and ``make bench-long``. The twelve
sign-off runs pass in 34.5 s together, with the released figures (``latency_ns`` 36.53,
``latency_skew_ns`` 38.31, ``lane_gbps`` 31.972, ``core_words_per_cycle`` 1.0000).

Pause steps
-----------

The interface lets the PHY stop ``rx_clk_<i>`` only while ``rx_idle_<i>`` is 1. Four
steps stopped it with ``rx_idle`` at 0: the two pauses of ``rx_clk_7`` in ``lane_skew``
(24 ns and 16 ns), the 34-word stop of ``rx_clk_0`` in ``resets`` and the stop of
``rx_clk_3`` at the end of ``full_rate``. A new check on every run reports such a stop.
On the released steps it failed four times::

   20985.0 ns ERROR rx_clk_7 stopped while rx_idle_7 is 0
   22505.0 ns ERROR rx_clk_7 stopped while rx_idle_7 is 0
   17216.0 ns ERROR rx_clk_0 stopped while rx_idle_0 is 0
    6125.0 ns ERROR rx_clk_3 stopped while rx_idle_3 is 0

Each step was written to stop the pops. A row needs a word from every active lane, so
with one receive clock stopped the other lanes' receive FIFOs fill and drop words, which
must show as ``status[8]`` and ERRORS.rx_overflow on exactly those lanes, once per epoch,
while the buffer, filled to 56 rows, rides out the pause without an underrun. The
``full_rate`` stop runs every transmit FIFO empty instead. None of this needs
``rx_idle`` at 0. The sequencer leaves FORWARD only when every active lane shows EIOS or
``rx_idle``, so one lane's ``rx_idle`` changes nothing there, and the lane itself never
sees ``rx_idle``.

The PHY model now raises ``rx_idle`` on the lane before the clock stops and lowers it
with the first word after the restart. In ``lane_skew`` it rises before the register
access that precedes each pause, so the clock stops on the same edge as before, and the
two pauses drop exactly the words they dropped before:

=======================================  ==================================  ==================================
``lane_skew``                            Released steps                      Steps behind ``rx_idle_7``
=======================================  ==================================  ==================================
Fill before the first pause              56 rows                             56 rows
Words dropped, lanes 0 to 7, 24 ns       16 16 15 15 14 14 13 0              16 16 15 15 14 14 13 0
ERRORS.rx_overflow, ``status[8]``        7F, lanes 0 to 6                    7F, lanes 0 to 6
Words dropped, lanes 0 to 7, 16 ns       18 18 18 18 18 18 18 0              18 18 18 18 18 18 18 0
ERRORS after the second overflow         00, ``status[8]`` held              00, ``status[8]`` held
Underrun, buffer overflow                none                                none
Result                                   pass                                pass
=======================================  ==================================  ==================================

Apart from the new messages, the logs of ``lane_skew``, ``resets`` and ``full_rate`` are
line for line those of the released bench, so the same checks pass on the same events
(in ``resets`` ERRORS.rx_overflow FE with rx_overflow on lanes 1 to 7, in ``full_rate``
underrun on all eight lanes). A first version that stopped the clock on the very edge on
which the PHY model drives ``rx_idle`` was caught by the new check in ``full_rate``, so
the steps wait until ``rx_idle`` reads 1.

Latency after a bring-up
------------------------

The latency runs settle the fill with a SKP ordered set every other block before they
measure. ``latency_start`` does not. It brings the link up at eight start phases, with
2.5 ns of lane skew (the supported skew, lanes 0 and 1 earliest), the transmitter
300 ppm slow and a SKP ordered set every 370 blocks, the PCIe interval at 128b/130b.
It follows lane 0 interval by interval and brings the link up again at the worst phase
until a whole interval stays within 40 ns::

   after a bring-up phase 0/8 interval 0: fill 15 at its start, lane 0 latency 48.48 ns, 0 added, 0 removed
   after a bring-up phase 0/8 interval 1: fill 15 at its start, lane 0 latency 49.93 ns, 1 added, 0 removed
   after a bring-up phase 0/8 interval 2: fill 17 at its start, lane 0 latency 49.95 ns, 1 added, 1 removed
   after a bring-up phase 0/8 interval 3: fill 17 at its start, lane 0 latency 49.40 ns, 1 added, 2 removed
   worst latency after a bring-up 49.95 ns at phase 0/8, above 40 ns for 27.98 us (19 SKP intervals)
   FIGURE latency_start_ns 49.95

The fill starts at 15 to 18 rows, 11 to 14 above the watermark, and falls by about half a
row each interval, one removal less the drift. The first edit is an add, although the
fill is far above the watermark. REFILL promises the watermark plus one row for each
credit, on the assumption that the transmitters drain the 16 credited rows as they are
read. They do not. In the credit loop trace (run record "Credit loop trace") the first
row is read at 2600.6 ns and the transmit path takes the first word only at 2608.4 ns,
while rows keep arriving at 0.875 a cycle. The unused credits also start at 16 after the
flush, so for the first 16 cycles of FORWARD the words held count the fill alone, which
is below the target while the credited rows leave, and the first decision is an add.
The excess is the same size as on the RTL before the latency change (50 to 52 ns for
about 12 intervals there).

Opposite 300 ppm limits
-----------------------

``latency_refill`` repeats the bring-up with ``rx_clk`` 300 ppm fast and ``tx_clk``
300 ppm slow. The drift adds 0.9 words an interval against the one word that each
removal takes, so the excess after REFILL comes down by 0.1 row an interval::

   after REFILL phase 0/8 interval 2: fill 18 at its start, lane 0 latency 50.88 ns, 1 added, 1 removed
   after REFILL phase 0/8 again interval 1: fill 17 at its start, lane 0 latency 50.46 ns, 1 added, 1 removed
   after REFILL phase 0/8 again interval 110: fill 6 at its start, lane 0 latency 40.01 ns, 1 added, 110 removed
   after REFILL phase 0/8 again interval 111: fill 6 at its start, lane 0 latency 39.91 ns, 1 added, 111 removed
   worst latency after REFILL 50.88 ns at phase 0/8, above 40 ns for 166.63 us (111 SKP intervals)
   FIGURE latency_refill_ns 50.88

``latency_reversal`` brings the link up with the receiver slow, waits for the leader's
second add, then turns the receiver fast, so the next remove is decided only at the
watermark plus the hysteresis. The fill had fallen to 1 row, 3 below the watermark,
without an underrun, and the latency window is open from the reversal on::

   slow phase 0/8 interval 9: fill 1 at its start, lane 0 latency 0.00 ns, 2 added, 7 removed
   slow phase 0/8 interval 10: fill 1 at its start, lane 0 latency 0.00 ns, 3 added, 7 removed
   reversal phase 0/8 interval 0: fill 3 at its start, lane 0 latency 35.88 ns, 4 added, 7 removed
   reversal phase 0/8 interval 2: fill 5 at its start, lane 0 latency 39.68 ns, 6 added, 7 removed
   reversal phase 0/8 interval 3: fill 7 at its start, lane 0 latency 39.72 ns, 6 added, 8 removed
   reversal phase 0/8 interval 5: fill 7 at its start, lane 0 latency 39.53 ns, 6 added, 10 removed
   worst latency after a reversal 39.72 ns at phase 0/8, above 40 ns for 0.00 us (0 SKP intervals)
   FIGURE latency_reversal_ns 39.72

=================================  ======================  =====================================
Case, earliest lane, worst phase   Specification before    Measured
=================================  ======================  =====================================
After a bring-up, tx 300 ppm slow  not measured            49.95 ns, above 40 ns for 28.0 us
After REFILL, opposite limits      41.4 ns (derived)       50.88 ns, above 40 ns for 166.6 us
After a reversal                   40.4 ns (derived)       39.72 ns, never above 40 ns
=================================  ======================  =====================================

The reversal stays inside the limit. The leader still adds on the first sets after the
swap, because the fill is below the target. The fill then peaks at 7 rows, 3 above the
watermark, and falls by only 0.1 row an interval, not within one interval as the
specification had it, because every decision after the first remove is a remove against
0.9 words of drift. The two REFILL cases miss the limit by about 10 ns because of the
fill at the start of FORWARD. The fix is in the RTL (REFILL's target, and the first
decision after it), which is frozen, so ``latency_start`` and ``latency_refill`` are
listed misses in ``BENCH_MISSES`` (``make bench-misses``). ``latency_reversal`` passes,
but sign-off takes twelve runs at most in about 40 seconds together, and the twelve
runs there already take that, so it runs in ``BENCH_LONG`` (``make bench-long``). Its
wall time is 43 s, and the two misses take 30 s and 48 s.

Not checked: the SKP interval is 370 blocks only. Lane 0 is the earliest lane and is the
only one followed. The ppm reversal moves every PHY clock onto a new edge grid, a phase
step of less than one period, where a real PHY would slew. Neither the sign-off command
nor its mutants were run on the changed testbench, so the mutant that the ``lane_skew``
pause catches (run record "Closure: latency, receive overflow and scan lockups") was not
checked again, although the pause stops the clock on the same edges. The runs were not
repeated in the four-state simulator.
