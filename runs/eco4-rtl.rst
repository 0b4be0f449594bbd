RTL of release 1.4
==================

Release 1.4 repairs three defects that verification of release 1.3 found after its
layout: a lane whose EIOS is broken by a line error, a line error in an 8b/10b SKP
ordered set, and the two blocks of a pair that split at a rate change (review row E12).
Its RTL, model and testbench changes are the patches in ``eco/release-1.4``, applied
after release 1.3's (``make eco4-src``). Each defect got its runs from an engineer other
than the mend's author, written from the interface and the specification, and each run
fails on release 1.3's RTL (``ECO4_RUN_RTL=build/eco3/src/rtl``) and passes on release
1.4's. The layout and sign-off of the whole release are in the run record "Layout and
sign-off of release 1.4".

Defects and their runs
----------------------

.. list-table::
   :header-rows: 1

   * - Defect, and the mend
     - Run
     - Release 1.3
     - Release 1.4
   * - A lane whose EIOS lost its COM (8b/10b) or symbol 0 or sync header (128b/130b)
       to a line error did not take it as an EIOS. Its receive FIFO went on writing
       the idle line, the lost-line rule took the lane out of the mask and dropped the
       end of its stream when ``rx_idle`` came late, and its transmitter ran empty and
       sent zeros when ``rx_idle`` came early. The receive side now takes an EIOS with
       one symbol broken: three IDL behind a symbol that is neither COM nor IDL, which
       is written as a COM, and at 128b/130b an ordered-set block with EIOS symbols in
       symbols 1 to 3, or an invalid header before four EIOS symbols (``210``)
     - ``eios_broken_lane`` (2.5 to 32 GT/s, after data and after TS1, ``rx_idle``
       1 us or 300 ns late), ``eios_broken_early_idle`` (32 GT/s, lanes 0, 3 and 6,
       ``rx_idle`` 5 to 35 ns late)
     - FAIL, 26 and 25 errors: lane 0 cut up to 88 symbols before the end of its EIOS
       (2.5 GT/s), up to 716 bits of zeros after a broken EIOS, ERRORS 00494900
     - pass, no symbol left unsent, no zeros, no underrun
   * - At 8b/10b each lane decided from its own symbols where a SKP set starts and
       whether it can take the command, and the top counted the reference lane's sets
       alone, so a line error in one symbol of a set gave the damaged lane another
       set, and on the reference lane another count. The top now repairs a COM or SKP
       symbol that a minority of the active lanes received in error: one cycle after a
       row is written the lanes' compares vote, a row with a minority is queued, and
       as it is read the minority's symbol is replaced with the majority's COM or SKP,
       also in the symbols that the top counts (``220``)
     - ``skp_lengths_rx_fast``, ``skp_lengths_rx_slow`` (5 GT/s, opposite 300 ppm
       limits both ways, sets of 1 to 5 SKP, 20 cases each: the COM or any SKP broken,
       on the reference lane in 9)
     - FAIL, 7 of 20 cases each, lanes a symbol apart, for example "SKP set 19
       edited by -1 on lane 0 and by 0 on lane 1"
     - pass, 0 of 20, 80 and 72 sets edited, lanes 0 apart
   * - A RELOCK that started in IDLE or after a hunt sent no relock code, so the block
       of a pair whose lanes armed after its partner had refilled (a rate that the
       partner did not take, a hunt, a wait lost to false locks, a lock timeout, a late
       wake) refilled alone on a later marker. A paired block now notes whether its
       partner shows relock_done when its own flush wait ends, and if the partner
       still shows it once the block's lanes have armed, the block starts RELOCK again
       at the lock wait and raises the relock code, so that both relock and refill from
       one marker (``230``, review row E12)
     - ``pair_wake_leader_first``, ``pair_wake_follower_first`` (pair bench, 32 to
       16 GT/s through IDLE, 13 wakes each with the partner's ``rx_idle`` d = -6 to 6
       cycles from the peers' drain_done); ``pair_relock`` (5 GT/s, the follower's
       receivers idle past the first marker)
     - FAIL, 4 of 13 wakes split, the blocks up to 1,800 blocks (14.6 us) apart in the
       line with no relock code; ``pair_relock``: no rejoin, the blocks start from
       steps 1044 and 1052 and sets 19 and 20
     - pass, every wake from one step, start gap 0.0 ns; ``pair_relock``: both from
       step 1060 and set 21, one code from each block

``pair_relock`` (release 1.1) held the follower's receivers idle past the first marker
and required the follower to start a set after the leader, with no relock code from a
relock that began in IDLE. That rule is the split that row E12 describes, so the run now
requires the rejoin: both blocks send the relock code once and forward the link from the
same step and the same first SKP set.

The Python model follows the three mends (``model/framing.py`` for the EIOS rules,
``model/top.py`` for the repair of SKP symbols and the rejoin), and
``tests/test_release14.py`` holds their tests.

Runs on the release
-------------------

The whole lists on release 1.4's RTL (the build of ``make eco4-src`` at commit 04dd85d):
the twenty runs of ``make bench-eco4`` pass, the twelve sign-off entries of ``make
bench-eco4-signoff`` pass with release 1.3's figures (``lane_gbps`` 31.997,
``latency_ns`` 36.20, ``core_words_per_cycle`` 0.9996, ``latency_skew_ns`` 38.24,
``latency_start_ns`` 38.48, ``latency_refill_ns`` 38.95), the ten pair runs pass with
every leader and follower edit equal, the eleven lane bench runs pass, and ``make
bench-eco4-misses`` fails only ``latency_reversal``, a listed miss (40.62 ns, above 40 ns for up to 4.01 us). The model
tests pass: 615 and one expected failure over every release.

The new runs on release 1.3's RTL, with release 1.4's testbench (``ECO4_RUN_RTL`` set to
``build/eco3/src/rtl``):

::

   eios_broken_lane FAIL   finished, 26 errors (lane 0: 88 symbols unsent at 2.5 GT/s)
   eios_broken_early_idle FAIL   finished, 25 errors (zeros on lanes 0, 3 and 6)
   skp_lengths_rx_fast FAIL   failed_cases 7, lanes_apart 1, 14 errors
   skp_lengths_rx_slow FAIL   failed_cases 7, lanes_apart 1, 17 errors
   pair_wake_leader_first FAIL   wake_splits 4, wake_steps_apart 1800, wake_start_gap_ns 14626.0
   pair_wake_follower_first FAIL   wake_splits 4, wake_steps_apart 904, wake_start_gap_ns 7348.0
   pair_relock    FAIL   no rejoin, steps 1044 and 1052, sets 19 and 20, 5 errors

``make bench-eco4-power-on`` (``power_on_relock`` from 30 random power-on states, built
at commit 377497a) failed 0 of 30, with ``power_on_mask_cycles`` -21 in every state.

Checks not made, and cases left
-------------------------------

- An EIOS with two or more symbols broken is still not taken, and an 8b/10b EIOS that
  shares a word with an earlier COM (right after a one-SKP set) is not tagged, because
  only a word's first COM gives the kind. At 128b/130b the aligner drops lock at once
  only behind a whole EIOS, so a broken one sets ``status[10]``.
- ``eios_broken_lane`` and ``eios_broken_early_idle`` flip bit 0 of the COM or of
  symbol 0 only, and every PHY of ``eios_broken_lane`` raises ``rx_idle`` after the
  same delay. At 8b/10b they accept any valid code in place of the broken COM.
- The repair of SKP symbols needs three or more active lanes, and at most two damaged
  rows in the buffer at once. An error that makes a COM or SKP outside a set is not
  repaired, and a repaired word keeps the lane's own kind. The write-side finder of
  eligible sets and threshold rows still reads the reference lane as received, so in a
  pair a line error there can hide one eligible set, which is then left unmatched. No
  pair run has line errors.
- The SKP runs sample 20 cases of each direction at 5 GT/s. 2.5 GT/s is not run, and
  the damaged set's own bits on the damaged lane are not compared: its edit is read from
  where the next set starts.
- A partner that arms within about five cycles before a block's flush wait ends is not
  yet seen, so two blocks can still arm one marker apart, as they can after a relock
  through a lane-domain reset. The wake runs use 16 GT/s after 32 GT/s only, with the
  PHY clocks shared by both blocks and no offset between them.
- The peer SKP model (``model/skp_peer.m``) was not run again. The rate model has no
  pair, so it does not cover the rejoin (see "Rate handshake model" in the run record
  "Layout and sign-off of release 1.4" for its run on this release).
- The cases left of release 1.3 that these mends do not touch stay as listed in the
  run record "RTL of release 1.3".
