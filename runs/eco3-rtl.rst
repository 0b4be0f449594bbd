RTL of release 1.3
==================

Release 1.3 repairs defects of the lane and the top that verification of release 1.2
found after its layout. Its RTL and testbench changes are the patches in
``eco/release-1.3``, applied after release 1.2's (``make eco3-src``). Each defect got a run
that was written from the interface and the specification, not by the author of the
mend, and that fails on release 1.2's RTL and passes on release 1.3's. The runs were made
with ``make lane-bench-eco3``, ``bench-eco3``, ``bench-eco3-signoff`` and ``bench-pair3``,
and on release 1.2's RTL with ``ECO3_RUN_RTL`` set to its copy. Patches ``185`` and
``190`` answer review rows E13 and E14, which the review of the first patches found, and
their runs fail also on release 1.3 without them. The layout and sign-off of the whole
release are in the run record "Layout and sign-off of release 1.3".

Defects and their runs
----------------------

.. list-table::
   :header-rows: 1

   * - Defect, and the mend
     - Run
     - Release 1.2
     - Release 1.3
   * - A 128b/130b lane took the rate field and the TS event of blocks decoded before
       any EIEOS, also after a lock at a wrong offset. TS events and rate requests now
       count only after an EIEOS since the lock (``110``)
     - ``eieos_after_relock`` (lane bench, 400 relocks at 16 GT/s)
     - FAIL, 15 relocks read a rate that no TS asked for
     - pass, 0 of 400
   * - A block of zeros behind an ordered-set header was taken as an EIEOS and armed
       the FIFO. An EIEOS now needs the aligner's match of its whole pattern (``110``)
     - ``zero_block``
     - FAIL, 8 of 12 cases
     - pass
   * - An 8b/10b EIOS with its first IDL broken was not an EIOS. It now needs the COM and
       two of three IDL (``110``)
     - ``eios_broken_idle``
     - FAIL, 4 of 12 cases
     - pass
   * - At 8b/10b the aligner did not follow runs of short SKP sets to the marker. It now
       takes a later COM in the word of the move (``110``)
     - ``skp_run_marker`` (7 run shapes, 32 offsets, 2.5 and 5 GT/s)
     - FAIL, 197 of 448 cases
     - pass, 0 of 448
   * - A block changed rate in its first IDLE cycle against the peers' old target. The
       peer compare is cleared outside IDLE (``130``), and the block takes the lowest
       target that its drained peers show (``180``)
     - ``idle_peer_target``
     - FAIL, 33 errors, ``phy_rate`` changed to 1 to 4 with every peer at target 0
     - pass
   * - A lane-domain reset at the end of a stream brought the block back only to drain:
       an EIOS received before the lane armed set its sticky bit, and the first lock
       wait passed on the old lock. An EIOS now counts only when it is written, and a
       restart from DRAIN waits for a fallen ``rx_idle`` (``130``)
     - ``drain_reset``, ``forward_reset``
     - FAIL, STATE 01ff0201 (DRAIN) 1 us after the streams started
     - pass
   * - Sticky status bits rose again after a flush or a lane reset. Events now keep to
       their FIFO epoch (``130``)
     - ``status_epoch`` (lane bench)
     - FAIL, 10 errors (status 0c1a after ``rx_rst_n`` alone)
     - pass
   * - Lanes whose EIOS had gone out ran empty while another lane's EIOS was lost. A
       transmitter now ends its stream after its own EIOS (``130``)
     - ``eios_lost_lane``
     - FAIL, ERRORS 00ffff00, zeros inside the EIOS at 5 GT/s
     - pass
   * - One line error in a SKP ordered set put that lane's SKP edits out of step for
       good. The lanes take the top's count bit on every row without a command, and a
       damaged set is still recognized (``140``)
     - ``skp_line_error_5``, ``_8``, ``_32``
     - FAIL, edits differ on every later set (departure 6.7, 16.1 and 4.1 ns)
     - pass, departure 0.26 ns
   * - A lane that lost its line in FORWARD stalled the block and came back out of
       step. It now leaves the mask, the other lanes go on, and the block restarts at
       the lane's first TS1 or TS2 of the ports' retraining (``120``)
     - ``lane_lost_5``, ``lane_lost_32``
     - FAIL, ERRORS 0004fffb and 0020ffdf, the other lanes underran
     - pass, departure 6.37 and 1.85 ns
   * - A block could not follow the rate at which the link left electrical idle after
       a speed change that failed, with directions that advertise different rates, on
       a narrower link or after a line error in a rate field. It now takes the lowest
       target of its drained peers, relocks at the current rate when the line wakes,
       and hunts through the rates in RELOCK (``180``)
     - ``rate_change_fails``, ``rate_lowest_common``, ``rate_narrow_link``,
       ``rate_field_error``
     - FAIL, in IDLE or RELOCK at the wrong rate for good (table below)
     - pass, forwarding 2,880, 160, 1,260 and 7,660 ns after the line woke
   * - The model's counterexamples T3 (a hunting block shows drain_done) and T4 (a hunt
       ignores an idle line) (``180``)
     - ``rate_hunt_drain_done``, ``rate_hunt_idle_line``
     - FAIL, no hunt step (STATE 00ff0002)
     - pass, forwarding 4,050 and 3,970 ns after the line woke. A copy of the RTL with
       drain_done in a hunt fails both, and a copy that ignores the idle line fails the
       second
   * - A lost lane that locked again inside its wait still showed the TS1 of the training
       before FORWARD and restarted the block in the middle of data (row E13). It now
       leaves the mask at the end of the wait, is flushed there, and only a TS1 or TS2
       after that flush restarts the block (``185``)
     - ``lane_relock_in_wait``
     - FAIL, 54 errors (no lost-line handling). Without ``185``: STATE RELOCK in 41 of
       45 reads in L0 data
     - pass, departure 0.26 ns
   * - An 8b/10b transmitter ended its stream only after three IDL, so an EIOS with one
       IDL broken, which the receive side takes, left it running empty (row E14). Two
       IDL now end the stream (``190``)
     - ``eios_broken_idle_stream`` (lane bench)
     - FAIL, 6 of 6 cases, 64 words sent where 5 end the stream, ``status[9]`` set
     - pass, 0 of 6

In 8 of 120 power-on states (``power_on_relock``, ``make bench-eco3-power-on``, a
build with every flop started at random and seeds 1 to 120) a lane that never locks
left the mask at the first RELOCK timeout, came back 80 cycles later and left for good
4,231 cycles after the timeout. Power-up had left one crossing FIFO with its lane side
in RELEASED and its core side in CLEARED. The reset set the lane side's pending bit, so
once the flush ended it ran a second round and took the ready bit away just after it had
risen, and the sequencer restarted as for a lane-domain reset. A reset that ends in
RELEASED while the far side still shows CLEARED now starts no second round (``160``):
0 of 120 states fail.

The first version of the lost-line mend restarted the block as soon as the lane locked
again. The lane locks on eight valid headers in the middle of data, so the flush then
cut the other seven streams before the ports retrained, and ``lane_lost_32`` failed
with up to 114 bits of each stream left over when ``tx_idle`` rose. The restart now
waits for the lane's first TS1 or TS2, and the top releases the lane's flush once it is
locked again, so that its status shows the training sets.

The whole lists on release 1.3's RTL with every patch up to ``190`` (build of ``make
eco3-src`` at this record's commit): the sixteen runs of ``make bench-eco3`` pass, the
twelve sign-off entries pass with release 1.2's figures (``lane_gbps`` 31.997,
``latency_ns`` 36.20, ``core_words_per_cycle`` 0.9996, ``latency_skew_ns`` 38.24,
``latency_start_ns`` 38.48, ``latency_refill_ns`` 38.95), the eight pair runs pass with
every leader and follower edit equal, the eleven lane bench runs pass, and ``make
bench-eco3-misses`` fails only ``latency_reversal`` (40.62 ns, 4.01 us above 40 ns), a
listed miss.

``lane_skew`` has its retrain back: the second electrical idle, the retrain with its
training-skew check, the check that the flush clears ``status[8]`` and the traffic
check after it. It passes on release 1.2 as well, because the retrain goes through
electrical idle, which flushes every lane.

Rate runs on release 1.2
------------------------

In each rate run the PHY clocks follow ``phy_rate`` and the check is that, after the ports
leave electrical idle at rate R, the block forwards at R within 4 us and six RELOCK
timeouts. On release 1.2 they give:

.. list-table::
   :header-rows: 1

   * - Run
     - What the ports do
     - Release 1.2
   * - ``rate_change_fails``
     - ask for 8 GT/s at 2.5, fail at 8 GT/s and come back at 2.5 GT/s
     - relocks at 8 GT/s for good (STATE 0x00FF0204, ``phy_rate`` 2)
   * - ``rate_lowest_common``
     - this direction asks up to 32 GT/s, the other direction's blocks show 16
     - stays in IDLE (STATE 0x00FF0002)
   * - ``rate_narrow_link``
     - the partner and the other direction's follower stay in RELOCK, the ports ask
       for 8 GT/s and come back at 2.5 GT/s
     - stays in IDLE (STATE 0x00FF0002)
   * - ``rate_field_error``
     - one line bit flipped in the rate identifier of lane 5's last TS1 before the
       speed change
     - changes to 16 GT/s and stays in RELOCK (STATE 0x00FF0304)

Rate handshake model
--------------------

The rule that is to mend the four rate runs changes the handshake between the four
blocks, so it was modelled in Murphi before any RTL (``model/rate_peer.m`` of the patched
copy, patch ``175``; ``make model MODEL_SOURCE=build/eco3/src/model/rate_peer.m``).
Blocks take the lowest target that every peer shows once all show drain_done, relock at
the current rate when the line wakes before a change, and hunt through the rates in
RELOCK when no lane locks by the timeout while the line is active. The ports choose the
rate at which the link leaves electrical idle, and blocks may not carry the link (an x8
link). The model checks that no block changes rate while a peer shows another target,
that no block waits in IDLE with an active line, and, with ``CheckLiveness``, that every
carrying block can always forward again at the link's rate. Sizes are scaled to three
rates and a few cycles of latency and timeout.

.. list-table::
   :header-rows: 1

   * - Configuration
     - States
     - Seconds
     - Result
   * - ``rate-x16`` (three carrying blocks)
     - 1,545,264
     - 84
     - pass
   * - ``rate-x8`` (two of three carry, two electrical idles)
     - 2,929,944
     - 86
     - pass
   * - ``rate-retrain`` (link idle again during a hunt)
     - 1,740,795
     - 40
     - pass
   * - ``rate-false-lock`` (lanes lock on a false boundary)
     - 4,943,178
     - 121
     - pass
   * - ``rate-four`` (four blocks, no liveness check)
     - 21,116,517
     - 161
     - pass
   * - ``rate-release`` (release 1.2's rule)
     - 1,287,833
     - 19
     - fails as it must: block waits in IDLE with an active line
   * - ``rate-stale`` (compare one cycle stale)
     - 85,852
     - 1
     - fails as it must: block changes rate while a peer shows another target
   * - ``rate-hunt-drained`` (a hunt shows drain_done)
     - 1,144,089
     - 21
     - fails as it must: a block takes the rate of a hunting block
   * - ``rate-quiet`` (a hunt step ignores an idle line in its wait)
     - 490,768
     - 4
     - fails as it must: block hunts past every rate without finding the link's

The figures come from one run of every configuration in a copy of the patched sources on
this machine (rumur 2025.02.02-1, four threads). ``rate-stale``, ``rate-quiet`` and
``rate-hunt-drained`` were run again from the repository and failed with the same
messages. ``rate-four`` leaves out the liveness check, which took past five minutes with
four blocks. The RTL of the rule (``180``) was written after the model. Its first version of
``idle_peer_target`` still expected the block to change to its lanes' rate once peers
that had shown target 0 followed it again, which the lowest-common-target rule does not
do. The run was rewritten from the interface by someone other than the RTL's author: with
drained peers at target 0 the block takes 0 and relocks at 2.5 GT/s when the line wakes,
and with undrained peers that later all show the lanes' target it changes to that rate.

Checks not made, and cases left
-------------------------------

- The Murphi model of the peer SKP exchange was not run again. The mends leave the peer
  word and its rules as they were.
- The model tests of release 1.3 (``tests/test_release13.py``) check what the Python
  model holds. It has no sticky status epochs, no per-lane flush of a lane outside the
  mask and no EIOS-written rule, and its hunt RATE_CHANGE lasts 127 cycles against the
  RTL's 128, a test that is kept as an expected failure.
- ``rate_hunt_drain_done`` checks the rule on ``peer_out`` only, since the peer model
  replays this block's own word and cannot stand in for a peer that stays in IDLE, and
  ``rate_hunt_idle_line`` puts the idle inside a lock wait, not inside a hunt's
  RATE_CHANGE.
- ``lane_relock_in_wait`` reaches the relock inside the wait by the receive pipeline's
  latency (the lane locks again at cycle 28 of 48 at 2.5 GT/s). Its failure on the RTL
  without ``185`` is the only sign that the case is still reached.
- A top-level run of a lost EIOS on one lane and a broken IDL on another was written for
  row E14 and dropped: it passes on every RTL, because the drain's IDLE marker reaches the
  damaged lane before its FIFO runs empty while up to 16 credited words are in flight.
  The lane bench run shows the defect.
- The rate runs allow six RELOCK timeouts of 2,000 cycles, 12,000 cycles, while a hunt
  of four steps with false locks can take 16,536. No run meets that worst case.
- Review row E12 is open: the two blocks of a pair can split between a hunt and a
  refill, and the hunting block then refills alone without the relock code. The rate
  runs use one block and peer models, and the rate model has no pair.
- The transmitter's IDL count is not cleared inside a stream, so two IDL symbols left by
  line errors anywhere in a stream end it at the next empty FIFO instead of setting
  ``status[9]``. No run shows this.
- An 8b/10b SKP set whose only SKP symbol is lost, or a remove whose second SKP is lost,
  cannot be edited on the damaged lane, which then stays a symbol apart until the next
  flush. Damage in the row before a command row can misname that command's set on the
  damaged lane for one set.
- A lane whose EIOS was lost still runs empty until its ``rx_idle`` rises.
- A receive reset that arrives while a FIFO comes out of a flush can still set line
  sticky bits.
- A lane that relocks on noise on a dead line restarts the block once more at a TS1 or
  TS2 only if the noise decodes as one. Otherwise it waits out of the mask until the
  next RELOCK.
- ``forward_reset`` with an EIEOS left in the old tail arms the lanes on it, forwards
  the tail and drains with the TS1's rate. If the ports then retrain at the old rate,
  the block finds that rate by the hunt.
