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

Clean run ``clean-1``
---------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone with an empty build folder at
commit 50a396a, from 19:28 to about 21:20 on 15 cores, with a CI trial beside it for the
first 18 minutes. Both levels were laid out again from synthesis and came out as
``lane-9`` and ``top-17``, and the committed views equalled the rebuilt ones.

::

    SIGNOFF PASS rtm_lane: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS cobh_rtm: 29 passed; not applicable: lock, frozen, antenna, faults, record
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    N/A   lock         there is no ../shared/lock, so nothing was compared

``lock`` had nothing to compare in the clone, and the limits files were compared in the
working tree before the run (PASS, 2 of 2 items, in the layout group runs). The longest
checks at the top were DRC (2,901 s) and mutants (3,064 s).

=============================  ================  ================
Figure                         ``rtm_lane``      ``cobh_rtm``
=============================  ================  ================
Setup, func, slow              +91.3 ps          +63.9 ps
Hold, func, fast               +10.6 ps          +10.1 ps
Hold, shift, fast              +10.6 ps          +10.4 ps
IR drop, worst rail            0.13 %            1.57 %
Power, typical                 7.97 mW           113.7 mW
Coverage, lines and branches   98.6 %, 98.0 %    97.6 %, 97.4 %
Mutants, all and control       28/30, 16/20      27/30, 16/20
Placed cells                   17,750            10,943
=============================  ================  ================

The worst paths of each group, from the sign-off reports:

::

    rtm_lane setup/func/SS   +0.092781 ns  u_rx_fifo.g_pointer_sync[5].u_wr_to_rd.sync_q[1] to u_rx_fifo.rd_level[4]
    rtm_lane output_setup/func/SS +0.091277 ns  u_tx_reset.sync_q[1] to tx_idle
    rtm_lane hold/func/FF    +0.01059 ns   u_rx_path.u_aligner.rate_q[1] to u_rx_path.u_aligner.rate_q[2]/SI
    cobh_rtm output_setup/func/SS +0.063906 ns  u_lane2/scan_out[2] to scan_out[8]
    cobh_rtm setup/func/SS   +0.0714 ns    peer_in_0[1] to u_peer.peer_0[1]
    cobh_rtm hold/func/FF    +0.010128 ns  mgmt_wdata[2] to u_port.request_data[2]
    cobh_rtm hold/shift/FF   +0.010366 ns  u_sequencer.active[3] to u_sequencer.active[1]/SI

The project's own checks followed. Floorplan, scan shift through all 26 chains, the
four-state reset run, flat timing (func setup +75.9 ps slow, hold +10.5 ps fast; shift hold
+10.8 ps fast) and the clock report (``core_clk`` 361.3 ps insertion, 68.8 ps skew) passed.
Two failed:

- ``check-vt-util``: lane utilization 63.2 % against the window of 61 to 63 %. The latency
  change added 33 um2 of cells (2,501.7 to 2,535.0 um2) in the outline frozen at
  42.228 x 102.87 um, whose die-area goal of 4,350 um2 leaves no room to widen the core.
  SLVT is 1.3 % of the block.
- ``check-idle-power``: the gate-level bench did not build, because its cell models,
  written from Liberty, skipped plain latches, and the top now holds nine lockup latches.
  The model writer now writes them (commit 3a56d79), and the check, run again on the
  same build, passed: standard cells at idle draw 1.17 % of full load (0.96 of 82.03 mW).

Mutants
-------

The top's mutant score rose from 24 to 27 of 30 (16 of 20 in control logic). The resets run
now asserts a receive reset inside a core reset and then fills the receive FIFOs until they
overflow, which catches an inverted bit of the write side's reset pointer. The lane_skew
pause catches an inverted read pointer bit on the write side, and the phase sweep's drains
catch an inverted reset value of the buffer's EIOS count. The survivors of run ``clean-1``
and the reason that no port shows them:

======================================================  =====================================================
Survivor                                                Reason
======================================================  =====================================================
Top: lane 5 gearbox ``marker_done`` stuck at 0          The IDLE marker reaches the gearbox only after at
                                                        least one word, so the idle condition never meets it.
Top: SRAM 4 write clock inverted                        Every write moves half a cycle with the same enable,
                                                        address and data, and no read hits the row being
                                                        written. A timing fault, judged by timing sign-off.
Top: lane 2 scrambler advance at 8b/10b                 The scrambler output is unused at 8b/10b, and every
                                                        stream there ends in a seed reload.
Top (control): lane 1 receive FIFO read phase,          Only the number of cycles until READY changes, which
lane 5 transmit FIFO CLEARED step, lane 4 transmit      the specification does not fix.
FIFO pending bit
Top (control): lane 5 ``start_at_32_q`` reset value     Read only with an EIEOS found, which the same reset
                                                        clears.
Lane: ``start_wait`` with ``fifo_ready`` stuck at 1     Not analysed in this session.
Lane: overflow toggle fires without its quiet time      The core clock is faster than every ``rx_clk``, so it
                                                        sees toggles closer than six cycles too.
Lane (control): four survivors in the FIFO reset        Not analysed in this session.
handshake, the aligner's header count, the gearbox
and a toggle's reset
======================================================  =====================================================

No new test was written for the lane's survivors in this session. Both levels pass both
bars of the mutant check.
