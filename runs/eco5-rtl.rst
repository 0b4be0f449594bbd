RTL of release 1.5
==================

Release 1.5 repairs three defects that verification of release 1.4 found after its
layout: an 8b/10b EIOS right behind a short SKP ordered set, a line error in a SKP
ordered set of a two-lane link, and the two blocks of a pair that forward from different
markers after a receive-domain reset or a wake. Its RTL, model and testbench changes are
the patches in ``eco/release-1.5``, applied after release 1.4's (``make eco5-src``). The
runs of each defect were written from the interface and the specification by an engineer
other than the mend's author, and each fails on release 1.4's RTL
(``ECO5_RUN_RTL=build/eco4/src/rtl``). Two of them still fail on release 1.5 and are
listed misses. The layout and sign-off of the whole release are in the run record
"Layout and sign-off of release 1.5".

Defects and their runs
----------------------

.. list-table::
   :header-rows: 1

   * - Defect, and the mend
     - Run
     - Release 1.4
     - Release 1.5
   * - At 8b/10b the ordered-set detection gave each receive word the kind of its first
       COM and tested the IDL rule at that COM only, and the broken-COM rule was off in
       any word with a COM. An EIOS behind a SKP set of one or two SKP, whose COM is the
       second COM of its word, was never taken, so the lanes lost lock on the idle line,
       left the mask and dropped the end of their streams. The top's drain and the
       lane's SKP editor also took a COM in symbol 0 as the end of the EIOS. Every COM
       of a word now gets its own IDL test, a broken COM is taken in any word unless an
       EIOS already starts at an earlier COM, a word with an EIOS has kind EIOS, and the
       EIOS ends in its own word only when its COM is symbol 0 and the only COM of the
       word (``310``)
     - ``eios_behind_skp_2g5``, ``eios_behind_skp_5g`` (2.5 or 5 GT/s, two TS1 and a
       SKP set of 1 to 5 SKP before the EIOS, the set's COM in each symbol of its word,
       the EIOS whole or with its COM or one IDL broken, ``rx_idle`` 1 us or 5 ns late,
       80 cases each)
     - FAIL, 12 of 80 cases each, up to 86 and 67 symbols unsent, 96 EIOS not seen,
       every lane out of the mask at some point
     - pass, 0 of 80, nothing unsent, every lane in the mask
   * - The top repaired a COM or SKP only where more than half of the active lanes held
       it. One line error on an x2 link splits a symbol one to one, so nothing was
       repaired, and the damaged lane split or shortened the set by its own rule. An
       even split is now decided toward the set: COM wins against SKP, and SKP wins
       against another symbol where every voting lane held COM or SKP in the symbol
       before (``320``)
     - ``skp_line_error_x2_slow`` (x2 on lanes 0 and 1 at 5 GT/s, ``rx_clk`` 300 ppm
       slow and ``tx_clk`` 300 ppm fast, sets of 1 to 5 SKP, the COM or any SKP broken
       on either lane, then two x4 cases with two lanes broken, 22 cases)
     - FAIL, 8 of 22 cases, lanes 2 symbols apart, for example "lane 0 sent SKP set 56
       10 bits shorter than lane 1"
     - pass, 0 of 22, 44 sets edited, departure 0.23 ns
   * - The same, with sets removed
     - ``skp_line_error_x2_fast`` (``rx_clk`` 300 ppm fast, ``tx_clk`` 300 ppm slow,
       the three reported cases first, 25 cases)
     - FAIL, 9 of 25 cases, lanes 1 symbol apart, departure 12.58 ns
     - FAIL, 1 of 25 cases (listed miss): lanes 0 apart, but after SKP 1 of a set of 4
       broken on lane 0 neither of the next two sets is edited, which the run demands.
       The fill sits at the target there, where several sets in a row can go unedited: a
       variant of the run that refills to the watermark plus 4 passed all 25 cases, with
       2 of 2 sets edited after this one (not part of the testbench)
   * - A paired block looked for the partner's relock_done only in the last cycle of
       its flush wait, and that relock_done shows 4 cycles after the partner's last
       lane arms at the earliest. A lane restarted by a receive-domain reset locks on
       the EIEOS just before the partner's marker, so its block's flush ended in that
       gap and the block refilled from the next marker. The block now also rejoins when
       the partner's relock_done has shown for the match window or more in the cycle in
       which its first lane arms (``330``)
     - ``pair_rx_reset_follower``, ``pair_rx_reset_leader`` (32 GT/s, ``rx_rst_n`` of
       one lane held for three ``rx_clk`` cycles in FORWARD, ten times, the ports
       retraining with an EIEOS before every 32 TS1); ``pair_wake_rate_sweep`` (IDLE at
       32 GT/s with target 16 GT/s, 40 wake times 8 cycles apart)
     - FAIL, 10 of 10, 9 of 10 and 2 of 40 relocks split, the reset block 33 steps (139.4 ns) after its partner with no rejoin, the wake 33 steps (262 ns) apart
     - pass, 0 of 10, 0 of 10 and 0 of 40 split
   * - The same at 2.5 GT/s
     - ``pair_rx_reset_8b10b`` (16 relocks in both blocks, a SKP set after every 35
       TS1)
     - FAIL, 10 of 16 split, up to 31 steps (1.93 us) apart
     - FAIL, 1 of 16 (listed miss): the partner forwards from the first TS1 after data
       and the reset block from the TS1 behind the next SKP set, 2 steps (89 ns) apart

The Python model follows the three mends (``model/framing.py`` for the EIOS rule,
``model/top.py`` for the even split and the rejoin), and ``tests/test_release15_eios.py``,
``tests/test_release15_skp.py`` and ``tests/test_release15_pair.py`` hold their tests.

Runs on the release
-------------------

The whole lists on release 1.5's RTL, from the copy that ``make eco5-src`` lays at commit
7a8b7a8 (the sources of run ``signoff-15``): the 22 runs of ``make bench-eco5`` pass
(``skp_line_error_x2_slow`` 0 of 22 cases failed, 44 sets edited), the twelve sign-off
entries of ``make bench-eco5-signoff`` pass with release 1.4's figures (``lane_gbps``
31.997, ``latency_ns`` 36.20, ``core_words_per_cycle`` 0.9996, ``latency_skew_ns`` 38.24,
``latency_start_ns`` 38.48, ``latency_refill_ns`` 38.95), the thirteen pair runs of
``make bench-pair5`` pass with every leader and follower edit equal, and the eleven lane
bench runs pass. ``make bench-eco5-misses`` fails ``latency_reversal`` (40.62 ns, above
40 ns for up to 4.01 us) and ``skp_line_error_x2_fast`` (1 of 25), and ``make
bench-pair5-misses`` fails ``pair_rx_reset_8b10b`` (1 of 16, 2 steps and 89 ns apart),
the three listed misses. The model tests pass: 1,333 and one expected failure over every
release.

The new runs on release 1.4's RTL, with release 1.5's testbench (``ECO5_RUN_RTL`` set to
``build/eco4/src/rtl``):

::

   eios_behind_skp_2g5 FAIL   failed_cases 12, unsent_symbols 86, eios_unseen 96, left_mask 11111111
   eios_behind_skp_5g FAIL    failed_cases 12, unsent_symbols 67, eios_unseen 96, left_mask 11111111
   skp_line_error_x2_slow FAIL failed_cases 8, lanes_apart 2
   skp_line_error_x2_fast FAIL failed_cases 9, split_failed_cases 1, lanes_apart 1
   pair_rx_reset_follower FAIL marker_splits 10 of 10, marker_steps_apart 33, marker_gap_ns 139.4
   pair_rx_reset_leader FAIL  marker_splits 9 of 10, marker_steps_apart 33, marker_gap_ns 139.4
   pair_rx_reset_8b10b FAIL   marker_splits 10 of 16, marker_steps_apart 31, marker_gap_ns 1927.0
   pair_wake_rate_sweep FAIL  marker_splits 2 of 40, marker_steps_apart 33, marker_gap_ns 262.0

On release 1.4's RTL the EIOS runs fail exactly in the cases where the EIOS's COM follows
the set's COM in one receive word (a set of one SKP with its COM in symbol 0 or 1, and a
set of two SKP with its COM in symbol 0, each whole and broken).

``make bench-eco5-power-on`` (``power_on_relock`` from 30 random power-on states, on the
same copy) failed 0 of 30.

Checks not made, and cases left
-------------------------------

- The rejoin tells the partner's marker from its own by time. Markers closer than the
  match window plus the arm spread and the peer latency cannot be told apart: the
  doubled EIEOS at 32 GT/s, the last EIEOS of an L0s exit, and at 8b/10b a TS1 after
  data and the TS1 behind the next SKP set, 20 symbols later, which
  ``pair_rx_reset_8b10b`` meets in 1 of 16 relocks. Each receive-domain reset in a pair
  now costs one rejoin. The reset runs cover 32 and 2.5 GT/s, and no transmit-domain
  reset.
- The write-side finder of eligible sets and threshold rows still reads the reference
  lane as received. The x2 runs break lanes 0 and 1 only, so lane 0 is always the
  reference lane, one bit and one word position per case. An even
  split of COM against a symbol other than SKP is not repaired, and neither is a split
  that two line errors in one symbol leave without a winner. The repair queue holds two
  rows.
- An EIOS with two or more symbols broken is still not taken. An IDL that a line error
  turns into a COM makes the receive FIFO write one more word. A SKP set that shares its
  word with an EIOS is no longer tagged SKP, which the symbol-based SKP count and editor
  do not need.
- The peer SKP model (``model/skp_peer.m``) was not run again, and the rate model has no
  pair.
- The cases left of releases 1.3 and 1.4 that these mends do not touch stay as listed in
  the run records "RTL of release 1.3" and "RTL of release 1.4".
