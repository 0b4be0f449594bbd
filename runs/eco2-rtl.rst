RTL of release 1.2
==================

Release 1.2's RTL is ``eco/release-1.2/60-sequencer.patch`` and
``65-finder-stage.patch``, applied after release 1.1's patches. The runs below used
release 1.1's testbench and then release 1.2's (run record "Testbench runs of release
1.2"), built with the project's flags.

REFILL end and the first decision
---------------------------------

In release 1.1, REFILL popped until the rows popped or written reached the watermark
plus 16, with no reads. Forwarding then read 16 rows before the first credit came back,
and rows kept arriving at 0.875 a cycle through the loop, so the fill settled at 14 to
15 rows, 11 above the watermark. The credit window was not restarted on FORWARD, and its
count still held the 16 credits of the flush. The first decision saw the fill alone and
was an add, which also raised the next remove level by the hysteresis. Trace of
``latency_start``, third REFILL, phase 0 (time, core cycle, cycles into FORWARD, state,
read, read pointer, lane 0 credits, then reserved, fill, spare credits, unused credits,
credits known, words held, want_remove, want_add, removed, added)::

   3192.4 ns core 3595 F0  0 0  0 16 | 20 18 16 16 1 18 0 1 5 2
   3195.0 ns core 3598 F3  0 1  2 14 | 20 18 16 16 1 18 0 1 5 3
   3218.1 ns core 3624 F29  0 1 28  1 | 19 15  2  2 1 29 1 0 5 3
   3237.6 ns core 3646 F51  0 1 48  1 | 19 15  1  0 1 31 1 0 5 3

REFILL now stops at the watermark plus 16 less the rows that arrive while the first
credit goes round the loop: 11 at 32 GT/s, 6 at 16, 3 at 8, 1 at 5 and 0 at 2.5 GT/s.
The 32 GT/s value is one below the 12.6 words of the loop in use. The first credit does
not wait in the counter, so it is spendable 11 core cycles after the first read (9.6
rows), plus one row for the slowest lane's credit. With 12, the words held settled at
the target or a row below it, the first decision was an add at some phases, and
``latency_refill`` reached 40.56 ns at phase 4 of 8.

The sequencer restarts its 16-cycle credit windows on entry to FORWARD, and the fill
rule decides only after the third window has ended. The first window's low is taken
while the credits are still being spent, and until the pops have taken what the receive
FIFOs gained during REFILL the reads outpace the returning credits for about 40 cycles.
Forwarding now starts as follows (same run and columns)::

   3153.3 ns core 3551 F0  0 0  0 16 |  9  7 16 16 0  7 0 0 6 0
   3154.2 ns core 3552 F1  0 1  0 16 |  9  8 16 16 0  8 0 0 6 0
   3167.5 ns core 3567 F16  0 1 15  3 |  9  5  4  5 0 16 0 0 6 0
   3181.7 ns core 3583 F32  0 1 31  1 |  9  5  1  2 0 19 0 0 6 0
   3195.9 ns core 3599 F48  0 1 45  2 |  9  6  1  0 1 22 0 0 6 0
   3196.8 ns core 3600 F49  0 1 46  1 |  9  5  0  0 1 21 1 0 6 0
   3198.6 ns core 3602 F51  0 1 48  1 |  9  5  1  0 1 21 1 0 7 0

The fill settles at 5 rows, the watermark plus one, with 21 to 22 words held, and the
first decision is a remove at every phase of both runs.

===========================================  ======================  =================
Figure                                       1.1                     1.2
===========================================  ======================  =================
Fill at the first SKP interval,              14 to 15 rows           4 to 6 rows
``latency_start``
First decision after REFILL                  add                     remove
``latency_start``, worst of 8 phases         49.95 ns, 27.98 us      38.48 ns, never
                                             above 40 ns             above
``latency_refill``, worst of 8 phases        50.88 ns, 166.63 us     38.95 ns, never
                                             above 40 ns             above
``workload`` latency_ns                      36.46                   36.20
``lane_skew`` latency_skew_ns                38.31                   38.24
``workload`` lane_gbps                       31.980                  31.997
``full_rate`` core_words_per_cycle           1.0000                  0.9996
===========================================  ======================  =================

``core_words_per_cycle`` reads 0.9996 because the stream starts 20 ns earlier and the
run's 2,000 ns window falls differently on the line's block pattern. With the window
moved by -20 ns, release 1.1 also gives 0.9996 and release 1.2 gives 1.0000. The run's
limit is 0.999.

Relock code and ERRORS bit 26
-----------------------------

A paired block (a follower, or a leader with ``skp_paired`` = 1) that takes a lane
reset in REFILL or FORWARD, or relocks on its partner's code, drives 11 on
``peer_out[6:5]`` for as long as it stays in RELOCK. A paired block in REFILL or FORWARD
relocks on the rise of the partner's code, taken against a register that samples the
code in every state and is reset by ``rst_n`` only, as the protocol model requires. A
lane reset in DRAIN sends no code, because a partner still in FORWARD would drop the
end of its stream. In the pair trace of ``pair_flush`` the follower's lane reset came at
5,266.7 ns, the code on its ``peer_out`` at 5,268.5 ns, the rise at the leader at
5,269.4 ns and the leader in RELOCK at 5,270.3 ns, and neither block relocked again.

ERRORS bit 26 (skp_unmatched) is set when a paired leader gives up an eligible set whose
match window ran out, while the partner shows relock_done and has marked at least once
since the leader's last flush. Without the last condition a normal bring-up sets it,
because the partner can still be refilling or read the set as its first after its flush.

Set-start finder a stage earlier
--------------------------------

The finder paths
~~~~~~~~~~~~~~~~

Release 1.1 met the slow corner by 20.7 ps in sign-off and 2.3 ps in the flat
timing. Every core_clk path within 60 ps of the worst ran through the SKP set
finder or the sequencer's match window:

* ``reference_lane`` selects the reference lane's 40 bits of the macro output,
  whose compares set ``row_parity`` and the gone flags in the same cycle.
* The same select picks the 40-bit word entering from the boundary flops ahead
  of the write-side compares (``staged_com``, ``staged_skp``).
* The rate's net runs through the write-side finder, the empty-queue bypass and
  the queue pop into ``command_going`` and ``found_read``.
* The rate's net runs through the match window and the commit into
  ``last_edit`` and ``waiting_edit``.

::

  u_buffer.row_parity$_SDFF_PP0_/D      1190.1 1187.8    2.3 (MET)
  u_buffer.staged_com[0]$_DFF_P_/D      1199.6 1194.4    5.2 (MET)
  u_buffer.command_going$_SDFF_PP0_/D   1180.5 1171.6    8.8 (MET)
  u_sequencer.last_edit[0]$_SDFFE_PP0P_/D 1195.3 1181.1 14.1 (MET)

Fix
~~~

Only the reference lane's compares are taken in the cycle of the read, into
flops beside the macros. The starts, the gone flags and ``row_parity`` are
formed from these flops in the next cycle, which is the cycle in which release
1.1 showed its flag flops, so the sequencer is unchanged. ``row_parity``, the
count bit of the lane command, is the registered parity of the starts before
the row in the flops, exclusive-ORed with the starts of that row.

Every lane's entering word is compared where it arrives, and the reference
lane's 13 flag bits are picked instead of its 40-bit word. The finder's queue
has no bypass: a row is read only once its flags are queued, a cycle after its
write (``ready_rows``). The buffer takes the encoding from a flop of its own,
and the sequencer holds the match window in a flop, because the rate changes
only while the buffer is idle.

Cycles that moved
~~~~~~~~~~~~~~~~~

No cycle moves on the read side. The count bit, the gone flags, the marks,
the commits and the peer latency of 2 cycles are those of release 1.1, so the
inequalities of "Two blocks of an x16 link" hold as before. A row written into
a buffer that holds no other row is read a cycle later than in release 1.1.
The later read can move a later sample of the fill rule, and with it the set
of a later decision; both blocks of a pair still edit the same sets.

Results
~~~~~~~

Synthesis used the project's script at the slow corner. The slacks below are
OpenSTA's on the synthesized netlists, with ideal clocks and no wires. These
netlists have no buffers, so the high-fanout nets (``read_pointer``,
``read_enable``) dominate their worst paths, and the figures do not predict the
layout.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - 1.1
     - 1.1 with the change
     - 1.1 with the REFILL change
     - Both changes
   * - ``row_parity`` or its register
     - 258.7
     - 373.2
     - 264.7
     - 407.3
   * - Read-side compare flops
     - none
     - 290.8
     - none
     - 278.3
   * - Write-side compare flops
     - 79.2
     - 334.0
     - 316.8
     - 332.1
   * - Queue pop (``command_going``, ``found_read``)
     - -272.3
     - -54.8
     - -176.0
     - -161.5
   * - Decision (``last_edit``, ``waiting_edit``)
     - 207.8
     - 200.3
     - 199.7
     - 259.6
   * - Lane command count bit
     - 489.3
     - 292.3
     - 442.9
     - 311.3
   * - Worst core_clk slack
     - -366.0
     - -62.5
     - -176.0
     - -161.5
   * - Cells, registers
     - 6,463, 1,583
     - 6,461, 1,608
     - 6,568, 1,601
     - 6,595, 1,626

The routed timing of release 1.1 bounds the new paths. These are estimates
until the ECO flow places the change:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1, flat (ps)
     - Estimate with the change (ps)
   * - Macro and select to the read-side compare flops
     - compares done at 1,020 of 1,190
     - +130 to +170
   * - Compare flops to the lane command count bit
     - ``row_parity`` to ``skp_cmd[2]`` +231.5
     - about +80
   * - Compare flops to ``sent`` and ``outstanding``
     - flag flops to ``sent_count`` +263.0
     - about +110
   * - Queue pop without the bypass
     - queue to ``found_read`` +129.7
     - about +130
   * - Match window flop to ``last_edit``
     - ``read_age`` to ``last_edit`` +98.0
     - about +98
   * - ``reserved`` to ``credits`` (unchanged)
     - +51.8
     - +51.8

The testbench's sign-off and pair runs of release 1.1 all pass on the change
applied to release 1.1, with the figures of release 1.1. With the REFILL change
as well, skp_cases and pair_flush fail as they do with the REFILL change alone.
The runs of release 1.2 all pass. No layout of the change has been timed yet.
