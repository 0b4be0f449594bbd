SKP cases of the ECO in the sign-off bench
==========================================

The ECO's SKP cases now run in ``cobh_rtm_tb``, the bench that sign-off judges, with
the design standing once as ``dut``. A partner block model in ``peer_block_model.sv``
stands for the other block of the x16 direction. It reads the stream that reaches the
block's lane 0, a set time ahead of or behind the block, finds eligible sets by the gap
and flush rules, marks them on the partner's ``peer_in`` port and records the edit that
it makes on each set. As leader it matches each eligible read with the block's mark
within M cycles and commits at the later of the match and 16 cycles after its read. As
follower it takes the block's commits before its threshold row and drops the others.

The model's read time is the block's latency from lane 0's pins to the row read plus the
offset. The latency is measured on each set that leaves lane 0 (departure less arrival
less the row-read-to-pin time of the 16 credits), so the offset holds while the fill
moves. Each case prints the offset that it got, as the mean distance of the two blocks'
marks (``FIGURE partner_offset_cycles``).

Cases
-----

You run a case alone with ``+test=NAME``, add ``+offset_ns=X`` to move the partner
(positive behind the block), and ``+skp_trace`` to print its reads, matches and commits.
``+test=skp_cases`` runs them all in sequence, with a reset of the block between cases
and a line per case, and passes only if each one passes. It takes the sign-off entry
that ``skp_peer`` had, so the list stays at twelve.

==========================  =========  ======  ============  ==================================
Case                        Block      Rate    Partner,      What differs from a plain run
                                               cycles [#]_
==========================  =========  ======  ============  ==================================
``skp_follow_ahead``        follower   32      +9.3          decisions on every eligible set
``skp_follow_behind``       follower   32      -8.7          the same, follower behind
``skp_lead_ahead``          leader     32      -9.0          transmit clocks 5,000 ppm fast,
                                                             then slow, fill watched
``skp_lead_behind``         leader     32      +9.1          the same, follower behind
``skp_back_to_back``        follower   5       -28.9         every third set doubled, as COM
                                                             SKP COM SKP or two sets of three
``skp_spacing``             follower   32      -6.6          gaps of 68, 17, 63, 64, 68, 44,
                                                             70, 60 and 66 words
``skp_flush_block``         follower   32      +5.9          receive reset of lane 3, the
                                                             partner reads on
``skp_flush_partner``       leader     32      -1.2          the partner flushes with a held
                                                             decision and marks nothing for
                                                             1 us (F1, roles swapped)
``skp_relock``              leader     5       +33.0         idle and retraining, the partner
                                                             reads again a set later
``skp_flush_held``          follower   32      -2.0          reset of lane 3 with an add held
                                                             (F1)
``skp_commit_flushed``      follower   32      +11.6         reset of lane 3 between the mark
                                                             and the commit (F2)
``skp_flush_leader``        follower   32      -3.0          the leader model flushes alone
                                                             (R3)
``skp_symbol0``             follower   5       -6.0          every set starts in symbol 0 of
                                                             a word (R4)
==========================  =========  ======  ============  ==================================

.. [#] Mean offset of the partner's marks from the block's, positive behind, measured on
   the ECO's RTL. The supported offset is 11.6 cycles at 32 GT/s and 77 at 5 GT/s.

Each case checks that the block's eight lanes edit exactly the sets that the partner
edits, with its sign, and only sets that are eligible for the block. A flush with a
decision outstanding may leave that one set edited in one block only, and the case then
checks that exactly that set differs. Follower cases check that ERRORS.skp_late stays 0,
except ``skp_commit_flushed``, which needs it set. Leader cases check that every commit
follows a mark of the block by 16 cycles or more and answers a set that the partner
marked, that the follower model dropped none, that the fill stays between 1 and 9 rows,
and that no lane underruns. Counterexamples R1 and R2 of the peer SKP model are the
``skp_follow_ahead`` and ``skp_follow_behind`` cases and ``skp_peer_runs``.

Results
-------

The runs used private builds at ``-O0`` of the release RTL (rtl/ of d1f9931) and of the
ECO's RTL (release rtl/ with ``10-skp-set-count.patch`` and ``20-skp-peer.patch``), three
runs at a time on a loaded machine, so the wall times are high.

====================  =======================================================  ====  =========  ======
Run                   Release 1.0, first error                                 ECO   Simulated  Wall
====================  =======================================================  ====  =========  ======
skp_peer              no SKP mark on peer_out[7] within 2000 ns                pass  17 us      12.8 s
skp_peer_runs         no SKP mark on peer_out[7] within 2000 ns                pass  5 us       2.5 s
skp_8b10b_double      no SKP edit in the 6 sets after the word with sets 13    pass  12 us      3.7 s
                      and 14
skp_follow_ahead      0 SKP edits, at least 8 expected (this block's marks 0)  pass  4 us       2.4 s
skp_follow_behind     0 SKP edits, at least 8 expected (this block's marks 0)  pass  4 us       1.8 s
skp_lead_ahead        commit 01 on a set that the partner did not mark (last   pass  6 us       4.7 s
                      mark of this block 0 cycles before)
skp_lead_behind       the same                                                 pass  6 us       3.7 s
skp_back_to_back      0 SKP edits, at least 5 expected                         pass  10 us      2.7 s
skp_spacing           0 SKP edits, at least 6 expected                         pass  5 us       2.2 s
skp_flush_block       0 SKP edits, at least 8 expected                         pass  7 us       3.6 s
skp_flush_partner     commit 01 on a set that the partner did not mark         pass  6 us       3.6 s
skp_relock            commit 01 on a set that the partner did not mark         pass  12 us      2.9 s
skp_flush_held        the leader model made no commit in 1 us                  pass  5 us       2.7 s
skp_commit_flushed    this block made no mark in 1 us                          pass  5 us       2.6 s
skp_flush_leader      0 SKP edits, at least 7 expected                         pass  5 us       2.5 s
skp_symbol0           0 SKP edits, at least 5 expected                         pass  10 us      2.2 s
skp_cases             no SKP mark on peer_out[7] within 2000 ns (first case)   pass  120 us     54.7 s
registers             register 0x004 reads 000000ff, expected 000001ff         pass  8 us       1.6 s
====================  =======================================================  ====  =========  ======

The other ten release runs pass on both RTLs with the patched bench, and the figures on
the ECO's RTL are those of release 1.0 (latency_ns 36.53, latency_skew_ns 38.31,
lane_gbps 31.972, core_words_per_cycle 1.0000).

The release block marks no set, so every follower case fails on the missing marks
before any edit is compared. The pair bench (``make bench-pair``) shows the release's
faults end to end, with two blocks that edit different sets.

One process a run
-----------------

The first sign-off build of this bench did not finish: Verilator copies a task's code into
every place that calls it and makes each process one C++ function, and with every run
called from the main process that function had 352,931 lines. At ``-O1``, as sign-off
builds it, one file was still compiling after 35 minutes, where the release bench's
largest function (167,645 lines) took 3.5 minutes. Coverage, power and the gate-level
runs build the same bench, so the ECO's sign-off would have taken hours. The bench patch
now gives each run a process of its own, which waits for the run's number that
``run_named`` sets. The largest function is then a lane's, as in the release bench, and
the whole build takes 244 s (Verilator 41 s, C++ at 4 jobs the rest) on a loaded machine.

The runs were repeated with the sign-off build and flags, one build on the ECO's RTL and
one on the release RTL (rtl/ of d1f9931), every run with ``+verilator+seed+1``. On the
ECO's RTL all twelve sign-off runs pass, ``skp_cases`` with 0 of 16 cases failed in
120.4 us (16.4 s of CPU). On the release RTL ``registers``, ``skp_cases`` and each of the
16 SKP cases alone fail with the first errors of the table above.

Open points
-----------

``skp_cases`` simulates 120 us, about a third of it in link bring-ups, and with the
eleven release runs the sign-off list runs past the 40 s that the bench check asks for.
The partner model takes the block's pin-to-read latency from the sets that leave lane 0,
which lags the block by one set, and the row-read-to-pin time at 8b/10b is an estimate,
so the offsets at 5 GT/s come out 5 to 15 cycles from the values asked for.
