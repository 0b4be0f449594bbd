Cobh-RTM design review
======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan (rows R1 to R12), and a second reading of the plan
gave rows S1 to S6. Rows C1 and C2 are changes to the architecture that were
found while the specification was written and the testbench was run. A
review of C1 and C2 by a reviewer who had no part in them gave rows V1 to V6.
A review of the latency change by a reviewer who had no part in it gave rows
L1 to L8. Two changes of the SKP decision and the peer handshake were tried for
row L2 and reviewed in the same way. The review of the first gave rows P1 to
P7 and that of the second rows T1 to T7. Neither change is in the design, so
the rows that only concern them are closed by its withdrawal. The third
change, the release 1.1 ECO (eligible sets, marks and commits, and the set
count of row P6), was model-checked before its RTL was written and reviewed
by a reviewer who had the requirements, the specification, the change and the
model. That review gave rows E1 to E8. Release 1.2, a second ECO for rows E1
and E6, the latency after REFILL and the slow-corner margin, was reviewed in the
same way and gave rows E9 to E11; the reviewer built the pair bench on the
patched sources and ran ``pair_lead_relock`` (37.15 ns, lowest fill 1 row in
each block) and ``pair_follow_relock`` (39.43 ns), and a reversal probe in a
scratch copy of the pair bench, and worked the other cases cycle by cycle from
the RTL. Release 1.3, which mends the lane's receive side, the lost line,
the sequencer's events, the SKP count bit, the FIFO's power-on round and the
scan of the data synchronizers, and adds the rate rule, was reviewed by a
reviewer who had the requirements, the specification, the interface, the
patches with the rate rule's documents and the testbench, and gave rows E12
to E15. On the patched sources with the rate rule the reviewer ran the
release's thirteen new runs of the top-level testbench, the ten runs of the
partition testbench and the twelve entries of the sign-off list, and worked
the other cases cycle by cycle from the RTL. Only ``idle_peer_target``
failed (row E15). The pair bench was not run, and the rate rule is in no
layout yet, so its timing is unchecked. Each row gives the failing case, its
severity, the fix that the specification now carries and the run or check
that covers it. Run names are those of the
top-level testbench, given in the specification under "Verification".

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With lane *k* delayed k x 125 ps some lane delivered on every core
       cycle, so a row was written every cycle and the fill never fell. With
       ``tx_clk`` 300 ppm fast no SKP add was decided, and the transmit FIFOs
       ran dry in about 50 us.
     - high
     - A row is written only when every active lane offers a word, and those
       FIFOs are popped together after deskew at a marker.
     - ``skew_tx_fast``, ``skew_tx_slow``
   * - R2
     - A decision sent on one cycle edited SKP set *n* on late lanes and
       *n*\ +1 on early ones, and the follower block applied it two cycles
       later.
     - high
     - Lane-aligned rows give every lane the same row and decision. The
       decision carries the count bit of its set, across blocks too.
     - ``skp_peer``
   * - R3
     - ``tx_idle`` from a ``core_clk`` flop reached the PHY 7 to 17 ns before
       the last EIOS bit and at a random ``tx_clk`` phase. ``phy_rate`` had
       the same fault.
     - high
     - The IDLE marker travels in the tag. ``tx_idle`` comes from a
       ``tx_clk`` flop after the last bit, and ``phy_rate`` changes only
       while every ``tx_idle`` is held.
     - ``idle_rate``, sign-off timing of ``tx_idle_*`` against ``tx_clk``
   * - R4
     - Resetting one domain cleared one FIFO pointer. The far side read Gray
       01101 to 00000 as 26 words and sent stale data.
     - high
     - Both sides of a crossing FIFO reset together and stay empty and not
       ready until both are released.
     - ``resets``
   * - R5
     - A lane that missed relock locked later, filled its transmit FIFO with
       ``tx_clk`` stopped, stopped every read and overflowed the buffer in
       about 50 ns.
     - high
     - An active mask. A lane outside it is not waited for, its slot is
       written not valid and its credits are ignored.
     - ``no_relock``
   * - R6
     - The descrambler was held over every ordered set, so every TS1/TS2
       data rate field decoded wrong at 128b/130b and rate changes failed.
     - high
     - Both LFSRs advance over every block except SKP and reload after EIEOS.
       TS1/TS2 symbols 1 to 15 are descrambled.
     - ``idle_rate``, model test of the TS rate field
   * - R7
     - The register port's 5.0 ns budget landed on ``core_clk`` flops, about
       -4.2 ns on the inputs and -4.1 ns on ``mgmt_rdata``.
     - high
     - ``mgmt_*`` are captured and driven by ``reg_clk`` flops. Only the
       request and done toggles cross.
     - Sign-off timing of ``mgmt_*``, ``registers``
   * - R8
     - In idle the sequencer heard of a wake-up only through lane status
       behind the lane gates, so it either never woke or left about 770 flops
       a lane clocking.
     - high
     - ``rx_idle_<i>`` has its own synchronizers on the ungated clock. All
       gates close once drained, and a lane's reopens when its ``rx_idle``
       falls.
     - ``idle_rate`` with the idle-to-full-load power ratio
   * - R9
     - Reading whenever a transmit FIFO had room kept it full. The credit loop
       starved it at depth 8, and at depth 24 the latency was about 43 ns.
     - medium
     - Per-lane credits in the top, independent of depth. The specification
       sets the count from the recomputed loop (row C1).
     - ``workload`` (``latency_ns``), runs at the smallest and largest depth
   * - R10
     - ``lane_gbps`` at 1.0 ns cannot show that the core takes a word every
       cycle, and an unplanned SKP removal breaks a plain stream comparison.
     - medium
     - ``core_words_per_cycle`` from a full-rate run. Streams are compared
       with SKP set aside, after the fill settles.
     - ``full_rate``, ``workload``
   * - R11
     - An outline sized at 62% of the synthesized area reaches about 65%
       after the scan swap and 70 to 80% routed.
     - medium
     - The outline is sized from the routed estimate, about 53 x 132 um a
       lane, die about 466 x 170 um.
     - Floorplan check after the scan swap, utilization script on the
       routed partition
   * - R12
     - SRAM 2 at the middle of the strip sat on the ``core_clk`` pin, the gate
       cluster and the sequencer, leaving 6 um of rows.
     - medium
     - SRAM 2 sits above lane 4, off the middle.
     - Floorplan check (macro positions, keep-outs), layout picture
   * - S1
     - A SKP edit changed the words in a transmit FIFO without changing the
       credits, so the top over- or under-counted free space by one word for
       each edit.
     - high
     - A removed word returns its credit at once and an added one withholds a
       credit. At 8b/10b the adjustment is ``floor(e/4)`` of net removed
       symbols.
     - ``skew_tx_fast``, ``skew_tx_slow``, ``rate_8b10b``, model test of
       credit conservation
   * - S2
     - Lanes that locked at different times started writing at different
       markers, so each row mixed words of different times.
     - high
     - Once every active lane is locked, all lanes are flushed and arm at the
       next marker. A spread of first words beyond the allowed skew causes a
       re-flush.
     - ``relock_errors``, model test of the re-flush
   * - S3
     - A link that went to electrical idle without a readable EIOS never
       entered DRAIN and never raised ``tx_idle``.
     - high
     - Synchronized ``rx_idle`` on an active lane counts as its EIOS. The
       IDLE marker alone raises ``tx_idle``.
     - ``idle_rate``, model test of ``rx_idle`` as EIOS
   * - S4
     - An aligner that took every 128b/130b block as 130 bits lost framing
       after a SKP set of other than 16 symbols.
     - high
     - A SKP block ends at the word that starts with SKP_END, so sets of 8 to
       24 symbols are followed.
     - ``relock_errors``, model test of SKP lengths
   * - S5
     - A FIFO side released while the far clock was stopped took its stale
       pointer as valid when that clock started.
     - high
     - A side leaves reset only after it has seen, through a synchronizer,
       the far side clear its pointer on a clock edge during this reset.
     - ``resets``, ``idle_rate`` (clocks stopped)
   * - S6
     - A lane-domain reset left the other lanes, the buffer and the credits
       as they were, so the lane restarted out of step with its row slot.
     - high
     - Any lane-domain reset makes the sequencer idle all lanes, flush the
       buffer and crossing FIFOs, reload all credits and restart through
       relock and refill.
     - ``resets``, model test of the restart
   * - C1
     - The credit loop, counted stage by stage with every boundary registered
       on both sides and 2.5-cycle synchronizers, is about 14.6 ns. Twelve
       credits then carry about 0.82 words/ns against the 0.985 needed at
       32 GT/s.
     - high
     - 16 credits a lane. ``FIFO_DEPTH`` is 18 to 24, because the transmit
       FIFO holds the credits plus the extra word of a 128b/130b insertion.
     - ``workload`` (``lane_gbps``), model test of credit conservation
   * - C2
     - At 5 GT/s two TS1 are 36 core cycles apart, and gearing 40-bit words out
       of 32-bit ``rx_clk`` words moves the arming cycle by up to one
       ``rx_clk``, so lanes that armed on neighbouring TS1s passed the skew
       check and were forwarded one ordered set apart.
     - high
     - At 8b/10b only the first TS1 or TS2 after a SKP ordered set is a
       marker, so markers are a whole SKP interval apart.
     - ``rate_8b10b``, ``idle_rate``, ``resets``
   * - V1
     - At 8b/10b the aligner kept the word grid of its lock, and a marker
       needs the TS1 or TS2 COM in symbol 0. After a SKP ordered set of COM
       and two SKP upstream every TS1 COM sat in symbol 3, no lane armed, and
       RELOCK timed out and started over for good. A lane that relocked on
       SKP ordered sets in data missed the marker in 3 of 4 cases.
     - high
     - Until its receive FIFO arms, the aligner moves its word boundary to
       every COM on its symbol grid that is not in symbol 0, and the decoder
       learns the running disparity again from the moved word. A COM
       behind a SKP ordered set in the same word is moved to in the next
       cycle. A word that holds a set past symbol 0 must be followed by
       the moved word, or the marker is cancelled.
     - Partition unit testbench (``tests/units/rtm_lane``), all 32 markers
       with SKP ordered sets of 2 to 6 symbols and after a lock in data
   * - V2
     - At 32 GT/s the writer of the earliest lane's receive FIFO counts
       about 11 words plus the skew, so words were dropped from 7 ns of skew
       at depth 18 and 13 ns at depth 24. The 128b/130b skew check admitted
       16 core cycles (14.2 ns), and the lane then forwarded out of step.
     - high at depth 18, medium at 24
     - The allowed arming spread is the supported skew plus one ``rx_clk``
       period, 4 core cycles at 32 GT/s, 8 at 16 GT/s and 12 at 8 GT/s. The
       largest skew that can pass at 32 GT/s is 6.3 ns, inside the room at
       depth 18.
     - ``lane_skew`` (2.5 ns passes, 7.5 ns is flushed again without a row
       written)
   * - V3
     - The latency of the earliest lane at the watermark is 37.0 ns by the
       budget plus the line skew, and 38.33 ns was measured at 0.875 ns, so
       40 ns held only below about 2.5 ns of skew, which the plan did not
       bound.
     - medium
     - The specification gives the supported skew, 2.5 ns at 32 GT/s, set
       by the latency limit at the reset watermark, and the skew window
       follows it (row V2).
     - The latency change and rows L1 to L8. ``workload`` and ``lane_skew``
       run at eight start phases of the PHY clocks and assert 40 ns.
   * - V4
     - An 8b/10b L0s exit sends FTS ordered sets, one SKP ordered set and
       data, with no TS1 or TS2, so after the EIOS of the entry no lane armed
       and the ports fell into Recovery.
     - medium
     - None in the RTL. L0s is not supported at 8b/10b and must stay
       disabled on links through the block, as the specification states.
     - None, a stated restriction
   * - V5
     - A lane that missed a SKP ordered set armed one SKP interval after the
       others, whose receive FIFOs overflowed in the wait and set
       ERRORS.rx_overflow, although the re-flush lost no word.
     - low
     - ``status[8]`` shows an overflow only from the first ``rx_pop`` after a
       flush. An overflow before that pop that no flush follows still shows
       at the pop.
     - The receive-overflow change. ``lane_skew`` asserts the flag both
       ways (lane 5 misses a SKP ordered set at 2.5 GT/s, and words are
       dropped at 7.5 ns of skew).
   * - V6
     - The specification said that the Gray pointers need an even depth.
       They span 2 x ``FIFO_DEPTH`` positions, which is even for any depth.
     - low
     - The sentence is corrected. The depth stays even, at 18 to 24, only to
       limit the sizes that are verified.
     - ``bench-depths`` at 18 and 24
   * - L1
     - With ``rx_clk`` 300 ppm slow and ``tx_clk`` 300 ppm fast, a first
       remove after REFILL leaves the add to be decided at 1 row, and its
       set is read up to one SKP interval later at 0.1 row. A follower that
       is ahead edits two sets later, and its buffer runs 0.8 word short.
     - medium
     - The watermark stays at 4 rows and the hysteresis at 2. The
       derivation adds the time from decision to edit and the transmit FIFO
       spare at the worst phase, 16 less 12.6 less 1 = 2.4 words, which
       covers the 0.8 word.
     - ``skp_peer`` (follower), ``skew_tx_fast`` and ``full_rate``
       (underrun)
   * - L2
     - When the follower's stream is ahead the leader edits SKP set N and
       the follower N+2, so the two sets differ in length between the
       blocks. A newer decision replaces one that the follower still holds,
       and the older edit is lost, leaving its fill one row off each time.
     - high, in the design before the latency change
     - Fixed in release 1.1 by an ECO, after two changes were withdrawn
       (P and T rows). The blocks edit only eligible sets, which each names
       from its own stream, the leader decides only on a set that its
       partner has marked, and both edit the next eligible set (rows E1 to
       E8). A flush of one block alone can still leave one set edited in one
       block only, which the specification gives as the outcome.
     - Release 1.0 fails ``skp_peer_runs`` (a follower 30 core cycles behind
       lost five of six decisions). The ECO's testbench runs of each L2
       case and of the model's counterexamples, and ``make model``
   * - L3
     - With 15 credits the loop at one word a core cycle is 15.0 words with
       the slowest lane's credit, which leaves almost no margin. With 14
       the ``full_rate`` run underran. The loop table gave 13.9 words.
     - high
     - 16 credits. The loop table is counted from the RTL, with the 2 core
       cycles that the testbench shows beyond the stages and the slowest
       lane's word. The budget gains 1.0 ns, 39.5 ns for the earliest lane
       at 2.5 ns of skew and the worst phase.
     - ``full_rate`` (underrun), ``workload`` and ``lane_skew`` at eight
       start phases of the PHY clocks, 40 ns asserted
   * - L4
     - At 128b/130b an edited word is written at once, but its credit
       change follows two core cycles later, so the credit sum is one high
       after an add and one low after a remove for two cycles. The model
       applied both in the same cycle.
     - low
     - None in the RTL. The specification states the window and that the
       transmit FIFO never holds more than the credits plus one word. The
       model carries the same two-cycle lag.
     - Model tests of the credit sum cycle by cycle and of the edit window
   * - L5
     - The credit sum in the interface left out the words on their way from
       the top to the lane, so a check written from it read 12 at full rate.
     - low
     - The sum includes them, and the interface gives the count that a
       check without them reads.
     - Model test of the credit sum cycle by cycle
   * - L6
     - The measured latency above the budget was put down to words in the
       transmit FIFO, but with the credits fixed the time from row read to
       transmit FIFO read does not depend on them. The fill band explains
       it: the budget plus 0.9 ns of phase plus 3 rows gives 36.0 ns against
       35.6 ns measured.
     - low
     - The specification gives the highest latency as the budget plus the
       worst phase plus the fill at the top of the band.
     - ``workload`` and ``lane_skew`` at eight start phases of the PHY
       clocks, 40 ns asserted
   * - L7
     - At 78 MHz the reset handshake does not take longer than 5
       ``rx_clk`` cycles. The core side finishes within one 12.8 ns period,
       and the write side can be ready again about 3 ``rx_clk`` edges later.
     - low
     - The reason is replaced. A fresh receive FIFO needs at least
       ``FIFO_DEPTH`` writes before it can overflow, which is longer than
       the 6 cycles in which events merge.
     - ``lane_skew`` (``status[8]`` and ERRORS.rx_overflow both ways)
   * - L8
     - The specification said that any depth from 16 works, but at depth
       16 the receive FIFO has 5 ns of room for skew, less than the 6.3 ns
       that can pass the arming check.
     - low
     - The transmit FIFO needs at least 17 with 16 credits and the receive
       FIFO at least 18.
     - ``bench-depths`` at 18 and 24, ``lane_skew``
   * - P1
     - At 8b/10b two SKP ordered sets sent back to back lie in adjacent
       rows. A decision taken on the first rides on the second set's row,
       so the leader edits the second set and a follower two sets later.
     - high
     - Fixed in release 1.1: sets sent back to back are not eligible, and
       a pair edits only eligible sets.
     - ECO testbench, back-to-back case
   * - P2
     - A flush of one block alone restarts its count of sets, so the
       leader's count bit can name a different set at the follower until
       the next electrical idle.
     - high, in the design before the change
     - Fixed in release 1.1: the first set after a flush is not eligible,
       and the leader decides only on a set that its partner has marked.
     - ECO testbench, flush case
   * - P3
     - Sampling the levels only on a set's first row can meet the peak of
       the row pattern every time.
     - medium
     - Closed with the change. The design samples every cycle.
     - None
   * - P4
     - At opposite 300 ppm limits after a reversal the fill rises above
       the 3 rows of the latency table's band, which came from the
       ``workload`` run.
     - medium, in the design before the change
     - The latency table gives the requirement's figure at the watermark
       and the transients above it (see T5).
     - ``workload`` and ``lane_skew`` (40 ns at every phase)
   * - P5
     - The interface's account of the follower's hold and latency did not
       match the change.
     - low
     - Closed with the change.
     - None
   * - P6
     - A word that holds two set starts at 8b/10b (COM SKP COM SKP, two
       sets of one SKP each) is counted twice by the lanes and once by the
       top, so every later command names a set that the lanes pass by and
       the block's edits stop until the next flush.
     - high, in the design before the change
     - Fixed in release 1.1: the top counts set starts in the reference
       lane by the lane editor's rules.
     - ``skp_8b10b_double`` fails on release 1.0 and passes on the ECO
   * - P7
     - The model test of the change did not model a follower.
     - low
     - Closed with the change.
     - None
   * - T1
     - SKP sets held behind a long packet at 8b/10b can come 17 to 64 rows
       before the next, so a follower that infers the leader's set from
       the distance to its own last set edits a different set.
     - high
     - Closed with the change. It shows that any rule of distance fails,
       and leads to the proposal in L2.
     - None
   * - T2
     - When one block relocks a marker later, the first decision after the
       flush reaches the follower before it has read the set, or while it
       is still in REFILL, and the follower edits a later set or none.
     - high
     - Fixed in release 1.1: the leader decides only on a set that its
       partner has marked, so both have read it.
     - ECO testbench, relock case
   * - T3
     - A level crossed before a decision is seen again until the edit
       lands, so one crossing gave two edits and a lowest fill of -1.8
       rows.
     - medium
     - Closed with the change. The design decides once and waits for the
       named set.
     - None
   * - T4
     - A follower never trims its own fill, and REFILL can leave the two
       blocks a word apart, so the follower's lowest fill is a word below
       the leader's.
     - medium, in the design before the change
     - The specification gives the follower's lowest fill, -1.8 rows,
       which leaves 0.6 words of the transmit FIFO spare.
     - None, figure
   * - T5
     - REFILL can end up to 3 words above the target, so the first
       forwarding fill lies above the highest fill that the specification
       stated.
     - medium, in the design before the change
     - The specification counts the REFILL gain in the highest fill and in
       the latency transient.
     - None, figure
   * - T6
     - The change's set count lagged the row by a cycle, so an edit could
       ride on a row whose set the lanes would not take.
     - medium
     - Closed with the change.
     - None
   * - T7
     - The change's stated follower limits did not match its constants.
     - low
     - Closed with the change.
     - None
   * - E1
     - One block relocks alone at 32 GT/s. It starts forwarding 11 to 14
       rows above the watermark while the other block stays near it. If the
       leader relocked, the follower copies each remove that brings the
       leader's fill down and runs out of words after about 7 of them, so its
       lanes underrun. If the follower relocked, it keeps its excess until
       the next electrical idle, its lanes run at about 50 ns, and with the
       skew that can pass the arming check its stream can fall outside the
       match window, so neither block edits and both fills drift.
     - high
     - Open. The specification's offset table holds only while both blocks
       refill together, and it now says so. The proposed fixes are to relock
       both blocks when one relocks alone (a code on the peer word, which
       the model must then cover) or to end REFILL nearer the watermark
       (see ``latency_after_refill`` in the pending list). Neither is in
       release 1.1. Release 1.2 does both: a paired block that relocks from
       REFILL or FORWARD sends code 11 on the peer word and its partner
       relocks with it, and REFILL ends nearer the watermark. The review of
       release 1.2 worked the code's cycles, races and timeouts through the
       RTL and found the case closed; the fill difference between two blocks
       after a joint refill is row E9. The row closes when its runs pass in
       release 1.2's sign-off.
     - ``pair_lead_relock``, ``pair_follow_relock`` (fail on release 1.1,
       pass on release 1.2's RTL), ``make model`` relock configurations
   * - E2
     - The change came without reference-model code for the finder, marks,
       window and skp_late, and without the bench runs of the model's
       counterexamples.
     - medium
     - The model's counterexamples and the review table's L2 cases are runs
       of the ECO's testbench. The Python reference model carries the new
       peer word and error mask only, and the sequencer's new state is
       checked by the testbench and the Murphi model instead.
     - ECO testbench runs (see the specification's verification table)
   * - E3
     - The set-start compares follow the SRAMs' read data through the
       40-bit reference-lane multiplexer, a deep path into ``row_parity``
       and the flags of the row just read.
     - medium
     - The compares feed only flops beside the macros, and nothing of the
       read row reaches the lanes' command or ``peer_out``. The routed ECO
       meets timing at the slow corner, with little margin (see the run
       record of the ECO).
     - ECO sign-off, slack check
   * - E4
     - The leader decides 16 cycles after the set is read, but the credits
       in use are a 16-cycle minimum updated once a window, so the credit of
       the last edit can reach the decision only about 40 cycles later, and
       below 32 GT/s a decision can repeat an edit.
     - low
     - None in release 1.1. A repeated edit moves the fill by one word
       inside the hysteresis band. K can grow to about 40 cycles within the
       offset table's margin at 32 GT/s.
     - ``skew_tx_fast``, ``skew_tx_slow``, ``workload`` (fill band)
   * - E5
     - A match does not use up the partner's mark in the RTL, while the
       specification and the model said that it does.
     - low
     - The model and the specification follow the RTL. With the mark kept,
       the model passes at the design's scaling.
     - ``make model``
   * - E6
     - Marks that never match (the case of E1, or skew between the blocks
       that no arming check limits) stop every edit without an error.
     - low
     - Open in release 1.1. Release 1.2 sets ERRORS bit 26 (skp_unmatched)
       when a paired leader drops an eligible set unmatched while its
       partner shows relock_done and has marked since the leader's last
       flush. The review of release 1.2 found the interface's cycle bounds
       in the RTL and no false positive after a bring-up or a joint relock.
       A follower left in RELOCK still stops every edit without the bit,
       which its STATE register shows. The row closes when its run passes in
       release 1.2's sign-off.
     - ``skp_unmatched`` (a case of ``skp_cases``), and every other run ends
       with the bit at 0
   * - E7
     - CONTROL written between a commit and its threshold row (a paired
       leader set to alone) sends the held command with the next row, while
       the follower edits the eligible set.
     - low
     - None in the RTL. The interface says that ``skp_paired`` applies from
       the next decision, and you must change the pairing only while the
       link is idle.
     - None
   * - E8
     - A start exactly G-1 after the last one is not a threshold row in the
       RTL and the model, but the specification's definition did not say so.
     - low
     - The specification's definition now says so.
     - The write-side finder in the ECO testbench runs
   * - E9
     - The finder stage reads a row no sooner than two cycles after its
       write, so while the buffer is empty each row costs 0.875 words of the
       transmit FIFO spare. The spare is 16 - 12.6 - 1 = 2.4 words, and 1.5
       are left. At opposite 300 ppm limits after a reversal a pair reaches
       -0.8 rows, which leaves 0.7 words. The band takes one row of fill
       difference between the blocks, so a follower one row below its leader
       reaches -1.8 rows and needs 1.8 words, and its lanes underrun by up
       to 0.3 words at the worst phase with the slowest lane's credit last.
       Release 1.1 kept 0.6 words in the same case. The one-row allowance
       is itself not met: after a joint bring-up at 32 GT/s ``pair_ahead``
       measured the follower 2 to 3 rows above its leader. With that sign
       the follower's top of band is 39.5 + 2 x 1.02 to 39.5 + 3 x 1.02 =
       41.5 to 42.6 ns for its earliest lane. With the other sign its
       lowest fill is -2.8 to -3.8 rows, 1.3 to 2.3 words beyond the spare.
       The Murphi relock runs assume that two blocks that both refill end
       within one row, so their result holds only for that assumption. The
       underrun is shown by the budget, not by a run: the reversal probe
       above started both blocks at the same fill and passed.
     - medium
     - Give the cycle back when the buffer is empty. Read a row in the
       cycle after its write, as release 1.1 did, and compare the read
       address with the staged address when the queue is empty. That
       compare feeds only the ``eligible_going`` and ``threshold_going``
       flops, never ``read_now``. Then find the cause of the difference
       between the blocks after a joint refill and either bound it to one
       row or let the follower trim its own fill once after REFILL.
     - A pair run through a reversal at opposite 300 ppm limits at eight
       start phases, with the follower started a row below its leader,
       asserting no underrun and 40 ns. ``pair_ahead`` should report the
       fill difference after REFILL.
   * - E10
     - The specification ("Set starts") says that the read side gained a
       cycle, that the sequencer learns what a row held two cycles after it
       went to the lanes, and that "the extra cycle on the read side moves
       no decision to another set". In the RTL there is no extra cycle.
       Release 1.1 registered ``gone_*`` and ``row_parity`` at the end of
       the cycle in which the row was on ``word_out``. Release 1.2 registers
       the compares at the end of that cycle and forms ``gone_*`` and
       ``row_parity`` from them in the next, so the sequencer sees a row's
       flags in the cycle after ``word_out`` in both releases, and the
       count bit on a row is the parity of the rows before it in both.
       Worked for a start in symbol 0 (``after_com`` now updated in the
       stage cycle of the previous row, which is still before the stage
       cycle of the next row when rows are read back to back), two starts
       in a word and 128b/130b block starts.
     - low
     - Correct the text. The only new delay of patch 65 is on the write
       side (E9).
     - The SKP cases and pair runs, or an equivalence check of the read-side
       finder of releases 1.1 and 1.2
   * - E11
     - A follower that relocks through a lane-domain reset in cycle *f*
       sets ERRORS.skp_late when the leader commits in cycles *f* - 1 to
       *f* + 3. The follower is in RELOCK from *f* + 1, and a commit
       reaches its sequencer two cycles after it is made, so ``follow`` is
       0 and ``skp_late`` is 1. The leader's code rise is in *f* + 3, and it
       can still commit in that cycle, because ``want`` reads ``state`` =
       FORWARD until the next edge. The bit matches its definition (a
       commit before an eligible set since the flush), but the relock runs
       require it to stay 0 and hit the window only by chance, about 5
       cycles in a SKP interval of about 1,700.
     - low
     - None in the RTL. The specification should say that a commit that
       crosses the code sets ERRORS.skp_late, and the relock runs should
       accept the bit when the reset falls in that window.
     - ``pair_follow_relock`` with the reset placed 2 cycles after a commit
   * - E12
     - All four blocks are in IDLE at 32 GT/s with the target 16 GT/s. The
       last block's drain_done reaches both sequencers of a pair in cycle
       *t*, and in *t* the first ``rx_idle`` of block A falls while those of
       its partner B, a few nanoseconds of line skew later, have not. A
       enters RELOCK at 32 GT/s. B takes the agreement in *t* and changes to
       16 GT/s, because A's drain_done falls only in *t* + 4 at B's state
       register. Whichever block is at the wrong rate hunts and enters REFILL
       at least one RELOCK_TIMEOUT (58.3 us at reset) after its partner,
       which forwards meanwhile. Its RELOCK began in IDLE, not in REFILL or
       FORWARD, so it sends no relock code, and the partner does not refill
       with it. This is the one-block refill of row E1, which the code closes
       only for a relock from REFILL or FORWARD, and the fills of the two
       blocks then differ by more than the one row that the offset table and
       row E9 take. The rate model has no pair and merges REFILL into
       FORWARD, so it cannot find this.
     - medium
     - Fixed in releases 1.4 and 1.5. A paired block notes whether its
       partner shows relock_done when its flush wait ends, or has shown it
       for the match window or more when the block's first lane arms. If
       so, and the partner still shows it once the block's lanes have
       armed, the block starts RELOCK again with its mask and raises the
       relock code after a cycle without it, so that the partner relocks
       and both arm on the same marker. This covers each way in which the
       blocks can reach REFILL apart: a rate that one block did not take, a
       longer hunt, a wait lost to false locks, a lock timeout, a late wake
       and a receive-domain reset. Markers closer together than the
       window and the arming spread allow are not told apart, so the two
       can still arm a marker apart on the doubled EIEOS at 32 GT/s, the
       last EIEOS of an L0s exit, and at 8b/10b the first TS1 after data
       and the TS1 behind the next SKP ordered set (specification, section
       "Rejoin checks"). The rate model has no pair and does not cover the
       rule.
     - ``pair_wake_leader_first``, ``pair_wake_follower_first`` (release
       1.4), ``pair_rx_reset_follower``, ``pair_rx_reset_leader``,
       ``pair_wake_rate_sweep`` (release 1.5), ``pair_relock``, the model
       tests of releases 1.4 and 1.5, and ``pair_rx_reset_8b10b``, a listed
       miss
   * - E13
     - At 2.5 or 5 GT/s a lane in FORWARD unlocks on four code errors and
       then meets two SKP ordered sets sent back to back. Their COMs lock it
       again within about three receive words, inside the 48-cycle wait, so
       it stays active and is never flushed. ``status[11]`` still holds the
       TS1 or TS2 of the training before FORWARD, because ``ts_sticky``
       clears only on a flush. In the cycle after ``status[0]`` shows the
       lock, ``returned`` (``lost & locked & ts_seen``) is 1, ``lane_back``
       raises ``relock_now``, and every lane is flushed in the middle of L0
       data. "Lost line" says that such a lane restarts the block at its
       first TS1 or TS2, which falls in the ports' retraining. A lane that
       leaves the mask in cycle *d* and shows its lock in *d* + 1 is never
       flushed either, and restarts the block in the same way.
     - medium
     - Fixed. A lost lane stays marked after it locks again and leaves the
       mask at the end of the wait. A flop a lane holds its TS status stale
       from the mark until ``status[11]`` reads 0, the top flushes a lane
       outside the mask while it is stale, and only a TS1 or TS2 after that
       restarts the block.
     - ``lane_relock_in_wait``
   * - E14
     - The receive side now takes an 8b/10b EIOS on its COM and two of its
       three IDL, but ``lane_tx_path`` ends the stream only after three IDL
       symbols. At 2.5 GT/s, where a port sends one EIOS, a damaged IDL
       leaves the count at 2, so the lane's transmitter waits for the IDLE
       marker. When the EIOS of the lowest active lane is also lost, the
       drain pops on until 48 quiet cycles (``QUIET_CYCLES_10``), and the
       lane sends underrun words for about 43 ns after its EIOS, the case
       that the transmitter idle after its own EIOS was added for.
     - low
     - Fixed. The transmit side ends an 8b/10b stream after two IDL
       symbols, as the receive side takes the EIOS. At the top the drain's
       IDLE marker reaches such a lane before its FIFO runs empty, because
       up to 16 credited words are still in flight, so the underrun is seen
       only at the partition's ports.
     - ``eios_broken_idle_stream`` (partition testbench)
   * - E15
     - ``idle_peer_target`` fails on the patched sources with the rate rule
       ("phy_rate did not reach 1", and the same for targets 2 and 3). While
       the run holds every peer at drain_done with target 0, the block takes
       0 in place of its own target, as the rule states, and keeps it after
       the peers are released. The run's second half still expects the
       change to the block's own target.
     - low
     - Fixed. The run now checks that the block takes target 0 from drained
       peers and relocks at 2.5 GT/s when the line wakes, and that it changes
       to its lanes' rate once peers that were not drained show that rate.
     - ``idle_peer_target``
