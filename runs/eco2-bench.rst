Testbench runs of release 1.2
=============================

Release 1.2 changes three things that the bench can see: REFILL ends at the watermark
and the first SKP decision waits for a whole credit window, a paired block that relocks
after a lane-domain reset takes its partner with it through the relock code
(``peer_out[6:5]`` = 11), and a paired leader reports an eligible set that it gives up
unmatched in ERRORS.skp_unmatched (bit 26). The bench patch ``80-bench.patch`` adds the
runs for these, moves ``latency_start`` and ``latency_refill`` into the sign-off list,
and changes the runs of release 1.1 whose expected outcome the relock code changes. The
run lists are in ``tb/eco2_runs.mk`` (``make bench-eco2``, ``bench-eco2-signoff`` and
``bench-pair2``).

New and moved runs
------------------

``latency_start`` and ``latency_refill`` now follow each of the eight bring-ups from its
first forwarded word until the SKP interval after the first remove has ended, and at
least two intervals. They no longer repeat the worst phase until the latency falls back,
because on release 1.2 it never rises above the limit. Seven of the eight phases take
two intervals, so a run simulates about 31 us. They also print the first edit after REFILL, which is a remove
at every phase.

``pair_lead_relock`` and ``pair_follow_relock`` reset one receive lane of one block at
32 GT/s with a SKP ordered set every 370 blocks, after both fills have been brought into
the band, and then hold the pair for 30 SKP intervals at opposite 300 ppm limits (the
receivers slow and the transmitters fast after the leader's reset, the other way after
the follower's). They check that the other block relocks on the same training, that each
block sends the relock code once, that every SKP ordered set leaves all sixteen lanes
with one length, that neither block underruns, overflows or sets skp_late or
skp_unmatched, and that every lane stays at 40 ns or less from the reset on. They sample
both fills every 100 ns and print the lowest sample, the lowest mean over one SKP
interval and the mean difference between the blocks.

``skp_unmatched`` is a case of ``skp_cases``. The partner block model shows relock_done
and never matches a set. The bit must stay 0 while this block is alone (which must also
ignore the partner's relock code), while it is a follower, while the partner shows
relock_done = 0 and while the partner has made no mark since this block's flush. It must
be set once the partner marks each set 40 cycles late, outside the window of 24, must
stay set after a write of 0, clear on a write of 1, and be set again when a partner that
has marked stops marking. Every run and every case of the single-block bench now ends
with ERRORS.skp_unmatched = 0, and the pair bench counts bit 26 among the errors that it
reads after every run.

Changed runs
------------

A lane-domain reset of one paired block now relocks both, so these runs expect both to
relock and to lose the decision that each held. The partner block model relocks on the
block's code and sends the code itself when it is reset alone.

==========================  ==========================================================
Run                         Change
==========================  ==========================================================
``skp_flush_block``         the leader model must relock on this block's code
``skp_flush_partner``       the follower model's reset sends the code, and this block
                            must enter RELOCK and retrain with it
``skp_flush_held``          both blocks lose the held add, the set that it named is
                            only shown, and every other set must match
``skp_commit_flushed``      skp_late is expected only when the leader model committed
                            before the code reached it (on release 1.2 it relocks
                            first), and neither block edits the next set
``skp_flush_leader``        the leader model's reset sends the code, and this block
                            relocks with it
``skp_relock``              the follower model resumes at the set that this block
                            marks first, so that the case holds at every arming phase,
                            and the case checks that a relock from IDLE sends no code
                            and leaves skp_unmatched at 0
``pair_flush``              both blocks must restart their streams after each reset
``pair_relock``             no block may send the relock code
==========================  ==========================================================

Three faults of the bench were found on release 1.2 and fixed. In ``skp_peer`` the
leader part counted its commits before it stopped the follower model's marks, so a
commit of a set matched in between was taken for a commit without a mark. The partner
model started at the next set to be sent, which this block could already have read, and
showed relock_done before its first read, so ``skp_lead_ahead`` and ``skp_lead_behind``
set skp_unmatched on that set. And ``check_partner`` took a later lane whose stream a
flush had cut before a set for a lane that had not edited it.

Results
-------

Release 1.1 is ``build/eco/src/rtl``. The tables below are for that RTL with
``60-sequencer.patch``. Both benches were built with the project's flags and -j 4, and
the runs were made with ``make bench-eco2``, ``bench-eco2-signoff`` and ``bench-pair2``.
With ``65-finder-stage.patch`` as well, which is release 1.2, every run of the three
lists passes again (sign-off list 103 s, pair list 61 s, three lists side by side) with
the same figures, but for ``pair_lead_relock``, whose follower has a lowest interval mean
of 1.88 rows and holds 0.15 rows more than the leader, and ``pair_ahead``, with 9 edits
on consecutive sets instead of 12.

The sign-off list of release 1.2 has twelve entries. Two runs that share a setting
share one entry, with a reset of the block between them (``+test=A,B``):

====================================  ======  =========  ====================================
Entry                                 1.2     Wall [#]_  Figures on release 1.2
====================================  ======  =========  ====================================
``workload``                          pass    6.8 s      lane_gbps 31.997, latency_ns 36.20
``full_rate``                         pass    4.3 s      core_words_per_cycle 0.9996
``skew_tx_fast,skew_tx_slow``         pass    37.1 s
``idle_rate``                         pass    5.4 s
``relock_errors``                     pass    3.9 s
``no_relock``                         pass    2.5 s
``resets``                            pass    2.3 s
``registers``                         pass    0.6 s
``rate_8b10b``                        pass    2.5 s
``lane_skew``                         pass    7.7 s      latency_skew_ns 38.24
``skp_cases`` (17 cases)              pass    28.7 s
``latency_start,latency_refill``      pass    25.4 s     latency_start_ns 38.48,
                                                         latency_refill_ns 38.95
====================================  ======  =========  ====================================

.. [#] One run at a time on a shared machine with other jobs, 127 s for the list. The
   same list took 106 s in a quieter period. The twelve entries of release 1.1 took
   73.6 s. The two latency runs take about 22 s of the increase.

The new and changed runs on both releases:

======================  =================================================  ====  =======
Run                     Release 1.1, first error                           1.2   Wall
======================  =================================================  ====  =======
latency_start           latency 49.95 ns is above 40 (phase 0/8)           pass  12.7 s
latency_refill          latency 50.88 ns is above 40 (phase 0/8)           pass  13.2 s
skp_unmatched           ERRORS.skp_unmatched reads 0, expected 1, with     pass  2.4 s
                        marks 40 cycles late
skp_flush_block         no relock code from this block, so the partner     pass  1.9 s
                        did not relock with it
skp_flush_partner       sequencer state 0 after 500 ns, expected 4         pass  1.4 s
skp_flush_held          no relock code from this block                     pass  1.5 s
skp_commit_flushed      no relock code from this block                     pass  1.1 s
skp_flush_leader        sequencer state 0 after 500 ns, expected 4         pass  1.1 s
skp_relock              passes                                             pass  2.2 s
skp_peer                passes                                             pass  7.0 s
pair_flush              transmit streams of blocks 11 did not start        pass  4.8 s
                        within 10000 ns
pair_relock             passes                                             pass  3.2 s
pair_lead_relock        the follower did not relock with the leader, and   pass  23.8 s
                        its lanes underran 8.1 us after the reset
pair_follow_relock      the leader did not relock with the follower, and   pass  27.3 s
                        lane 8 reached 50.06 ns
======================  =================================================  ====  =======

The other pair runs pass on both releases. The pair list took 77.4 s on release 1.2.

Highest latency of lane 0 (2.5 ns of lane skew) at each start phase::

   phase              0      1      2      3      4      5      6      7
   latency_start 1.1  49.95  48.92  47.89  48.87  48.85  49.82  49.79  49.78
   latency_start 1.2  38.48  38.46  38.43  37.40  36.38  38.35  38.32  38.30
   latency_refill 1.1 50.88  49.83  48.77  49.72  49.67  50.61  50.57  50.53
   latency_refill 1.2 38.95  38.91  38.85  37.79  36.75  38.69  38.63  38.59

On release 1.2 the first edit after REFILL is a remove at every phase, and the fill
stands at 4 to 6 rows at the start of the first interval. On release 1.1 it is an add,
with the fill at 14 or 15 rows.

The relock runs, each held for 30 SKP intervals from the reset:

==========================  ==================  ==================  ==================
Figure                      pair_lead_relock    pair_follow_relock  pair_follow_relock
                            on 1.2              on 1.2              on 1.1
==========================  ==================  ==================  ==================
Highest latency, leader     36.14 ns            38.68 ns            39.30 ns
Highest latency, follower   37.15 ns            39.43 ns            50.06 ns
Lowest fill, leader         1 row               4 rows              4 rows
Lowest fill, follower       1 row               5 rows              15 rows
Lowest interval mean,       1.50 rows           5.25 rows           15.25 rows
follower
Leader less follower, mean  -0.24 rows          -0.74 rows          -10.22 rows
==========================  ==================  ==================  ==================

The follower's lowest fill after REFILL, at the low side of the band (receivers slow,
transmitters fast), is 1 row in single reads of STATE and 1.5 rows as the mean of an
interval, 0.24 rows above the leader, with no underrun. The specification's -1.8 rows
(review row T4) assumed a word of difference between the two REFILLs. On release 1.1
after a relock of the leader alone, the follower copied two of the leader's removes and
its lanes underran 8.1 us (5.4 SKP intervals) after the reset, as review row E1 has it.
After a relock of the follower alone it stayed 10.2 rows above the leader and at 50 ns
for all 30 intervals.

Each new check was also seen to fail on a copy of the 1.2 RTL with three faults put in:
a block alone that sends and obeys the relock code, skp_unmatched set without
relock_done, and a relock from IDLE that sends the code. ``skp_unmatched`` failed on
the lane restart of a block alone and on the bit with the partner not relocked,
``resets`` and ``skp_unmatched`` on the code from a block alone, ``skp_relock`` and
``pair_relock`` on the code from an IDLE relock.

Not checked
-----------

The cycle in which skp_unmatched is set is not checked, because the register port cannot
see single core cycles. No run resets a lane of a paired block in DRAIN. The lowest fill
is read from STATE and cannot show a fill below 0.
