Closure: latency, receive overflow and scan lockups
===================================================

These runs closed the two faults that kept the first full pass from sign-off (review rows
V3 and V5), added lockup latches to the top's ``core_clk`` chain and rebuilt both levels.
Layout ran with 8 threads from ``make gds-rtm_lane views-rtm_lane``, ``make gds-cobh_rtm``
and ``make handoff``, and the sign-off groups below ran with ``signoff run --only``, each
with its own output folder.

False receive overflow
----------------------

At 2.5 GT/s, when lane 5 missed a SKP ordered set, the seven lanes that waited for it read
ERRORS 0xdf after the re-flush although no word was lost. The flush ends a few core cycles
after it starts, because the read side of the receive FIFO goes down at once, while at
78 MHz the write side went on dropping words for several ``rx_clk`` cycles and its event
toggle sent merged events up to five cycles late. Those crossed after the flush had
cleared the sticky bit. An overflow now counts only in the FIFO epoch in which it happened
(commit 7e9c285, specification section "Receive overflow"). The testbench checks the flag
on every lane after the re-flush, and sets it for real by stopping one lane's ``rx_clk``.

Latency at the watermark
------------------------

The testbench now brings the link up at eight start phases of the PHY clocks against
``core_clk`` and reports the worst latency. At 128b/130b the SKP edit moved into the
transmit FIFO write cycle, which takes one core cycle out of the credit loop, and the
watermark is 4 rows, derived in the specification from what the buffer must absorb. A
change with 15 credits was reviewed by a reviewer who had no part in it (rows L1 to L8),
and the credit count went back to 16, which leaves the transmit FIFO the spare that the
worst reversal of SKP decisions needs.

=====================================  ================  ====================  ==========
RTL                                    ``latency_ns``    ``latency_skew_ns``   Runs
=====================================  ================  ====================  ==========
Before (16 credits, watermark 8)       40.49, FAIL       42.18, FAIL           11 of 12
15 credits, watermark 4                35.51             37.19                 12 of 12
16 credits, watermark 4 (7fbc3f6)      36.53             38.31                 12 of 12
=====================================  ================  ====================  ==========

The first two rows come from the new testbench in a working copy, the last from the
sign-off bench check. ``lane_gbps`` reads 31.972 and ``core_words_per_cycle`` 1.000 in the
last. With 16 credits ``skew_tx_fast`` failed the testbench's own check that every lane
reaches its training lead-in together (a PHY model check, lane 0 two words late), as
``full_rate`` had with 15; both now start their 32 GT/s training eight words further ahead.

Right after a bring-up the fill is above the watermark until SKP removals settle it, and on
the RTL before the change the latency then read 50 to 52 ns for about 12 SKP intervals.
The latency runs settle the fill with a SKP ordered set every other block for 500 ns before
each window. This start was not measured again on the changed RTL.

Layout
------

==========  ===========  ==========================================================  ===========================
Run         Commit       What changed                                                Result
==========  ===========  ==========================================================  ===========================
``lane-8``  7e9c285      receive overflow by FIFO epoch                              flow: setup +95.3 ps,
                                                                                      hold +10.1 ps
``lane-9``  c136841      SKP edit in the FIFO write cycle; rebuilt at 7fbc3f6        flow: setup +87.5 ps,
                         with identical results                                      hold +10.9 ps; sign-off
                                                                                      layout and timing groups
                                                                                      pass (23 checks)
``top-16``  7e9c285      lane-8 views, functional constraints split into view.sdc    flow: setup +94.4 ps,
                                                                                      hold +9.6 ps
``top-17``  7fbc3f6      16 credits, watermark 4, lockup latches in the              flow: setup +62.4 ps,
                         ``core_clk`` chain                                          hold +10.7 ps
==========  ===========  ==========================================================  ===========================

The lockup latches (``DLLx1_ASAP7_75t_R``, one at each of the nine changes of gated branch
in the top's ``core_clk`` chain) did not move the worst shift hold, which was never at a
branch crossing: sign-off read +10.8 ps at the fast corner before and +9.8 ps after in a
trial build, and the chain's worst crossing hold went from 29.0 ps without a latch to
24.8 ps into a latch.
