Layout and sign-off of release 1.4
==================================

Release 1.4 changes the lane as well as the top, so both levels were laid out anew from
its patched sources (``build/eco4/src``, patches of ``eco/patches``, ``eco/release-1.2``,
``eco/release-1.3`` and ``eco/release-1.4`` up to ``260``) with the locked flow, eight
layout threads, and the lane edits stage of release 1.3 after the routed repair. Run
``signoff-14`` is one ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at
commit 377497a from an empty build folder: both levels built, each judged by one sign-off
run with ``--record``, then the project's own checks on the same build. An earlier lane
run at the same commit, on a build of the same sources, passed with the same figures; its
build was lost with the machine before the top's run had ended, so both levels were
judged again.

Layout
------

Synthesis, layout and GDS of both levels, the lane's views, the hand-off and the four
pictures took about four minutes from the empty build folder, by the times of the files
that they wrote, beside the power-on runs. The
pictures came out equal to those committed with the layout at commit 0747c24, and the
flow's figures below equal those of that layout. The lane edits stage found every reset port
already buffered this time, and moved no chain end, because no chain ended on a first
synchronizer stage:

::

   lane edit: core_rst_n already buffered
   lane edit: rx_rst_n already buffered
   lane edit: tx_rst_n already buffered
   lane edit: scan_out[0] ends on u_rx_fifo.storage\[4\]\[17\]$_DFFE_PP_
   lane edit: scan_out[1] ends on u_core_side.rx_word\[18\]$_DFF_P_
   lane edit: scan_out[2] ends on g_lane_sync\[0\].u_tx.stage_q\[1\]$_DFF_P_
   worst slack max 99.1
   worst slack min 10.2

The flow's final reports read +99.1 ps of slow-corner setup in the lane (``rx_clk``;
``core_clk`` +135.7, ``tx_clk`` +100.6) and +88.6 ps in the top (``core_clk``), with hold
at +10.2 and +10.8 ps. The top's scan swap took 2,026 flops, where release 1.3's took
1,702, because the repair of SKP symbols in the buffer adds its vote and queue registers.

A trial layout of an earlier state of the three mends, before the EIOS compares were
taken off the descrambler's LFSR path, read +61.8 ps on the lane's ``rx_clk`` (an aligner
path from ``rate_q`` to the aligner state) and +69.0 ps on the top's ``core_clk``. Its
lane and top passed the sign-off's ``lock``, ``structure``, ``crossings`` and
``electrical`` checks in partial runs. Its figures are superseded.

Sign-off
--------

Each level was run once with every check (``signoff run signoff/<level>.toml -j 8
--record``, inside ``make signoff``), the lane first because the top's ``levels`` check
reads its run.

::

   SIGNOFF PASS rtm_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS cobh_rtm: 30 passed; not applicable: frozen, antenna, faults, record

The lane's run took 49 min (its ``rtl`` check 31 min) and the top's 69 min (``drc``
ended at 3,740 s, ``mutants`` at 4,161 s). The whole ``make signoff``, with the build
and the own checks, took 146 min 32 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtm_lane``
     - ``cobh_rtm``
     - ``rtm_lane``, release 1.3
     - ``cobh_rtm``, release 1.3
   * - Setup func SS / TT / FF, ps
     - +107.9 / +226.4 / +269.2
     - +96.4 / +211.5 / +270.6
     - +130.7 / +245.1 / +277.6
     - +93.0 / +206.6 / +264.0
   * - Hold func FF / TT / SS, ps
     - +9.6 / +17.4 / +28.4
     - +10.6 / +20.0 / +36.1
     - +9.4 / +17.0 / +29.9
     - +10.2 / +20.8 / +38.9
   * - Setup shift SS, hold shift FF, ps
     - +4,739.2, +9.6
     - +4,402.5, +11.3
     - +4,779.0, +9.9
     - +4,469.0, +10.2
   * - Static IR drop
     - 0.12 %
     - 1.56 %
     - 0.16 %
     - 1.56 %
   * - Coverage, lines and branches
     - 99.2 %, 97.9 %
     - 95.7 %, 95.3 %
     - 99.5 %, 98.7 %
     - 96.1 %, 96.1 %
   * - Mutants, all and control (own bench)
     - 27 of 30, 17 of 20 (28 and 20 with the lane bench)
     - 27 of 30, 15 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 15 of 20
   * - Power, typical
     - 7.97 mW
     - 114.7 mW
     - 7.91 mW
     - 113.5 mW
   * - Cells, synthesized (sign-off)
     - 15,781
     - 8,346
     - 15,759
     - 6,967

Setup is the worst of every endpoint of the mode (register, input and output paths). The
lane's worst setup path is now the receive descrambler's LFSR (``lfsr[17]`` to
``lfsr[16]``, +107.9 ps), whose enable gained the EIOS compares of ``210``. The top's is
the scan output of ``u_lane7`` to ``scan_out[23]`` (+96.4 ps); its worst register path
runs from ``u_sequencer.last_edit[1]`` to ``want_add`` (+100.3 ps). Hold is worst at
the lane's ``u_tx_fifo.rd_addr[3]`` into a scan input (+9.6 ps, fast) and at the top's
``mgmt_wdata[5]`` into the register port (+10.6 ps, fast). The top's synthesized cells
grow by 1,379 and its registers from 1,710 to 2,034 with the repair of SKP symbols
(vote registers, the two-entry queue and the symbol selects). The lane's ``rtl`` check
leaves 141 of its 11,792 compare points on 20,000 random cycles (release 1.3: 55 of
11,786); the check passes, and those points are not a full proof.

Surviving mutants, by the sign-off's draw of this release:

- lane, by its own bench: ``lane_skp_editor.sv:100``, ``cmd[2] != parity`` stuck at 0 in
  ``count_differs``; ``lane_core_toggle.sv:21``, ``quiet == '0`` stuck at 1 in the
  overflow event's ``fire``. By the top-level testbench alone also ``lane_tx_path.sv:71``
  ``!fifo_ready`` stuck at 1 in ``start_wait``, and in control ``cdc_fifo.sv:198``
  ``wr_phase == HOLD`` stuck at 0 in ``wr_pending``, ``lane_bit_aligner.sv:376``
  ``header_ok`` stuck at 1, and ``lane_core_toggle.sv:24`` the realigned event's
  ``pending`` with its reset stuck active; the lane bench catches these four. The same
  mutants survived in release 1.3.
- top, all: ``lane_tx_gearbox.sv:57`` ``marker_done`` stuck at 0; ``lane_buffer.sv:707``
  bit 1 of ``reference_force_com``'s value outside a repair inverted (new in release
  1.4, in the repair of ``220``); ``sram_64x64.sv:13`` a read clock inverted at an
  SRAM's write clock.
- top, control: ``cdc_fifo.sv:107`` ``rd_phase[0]`` stuck at 1;
  ``link_sequencer.sv:1012`` ``set_read`` inverted; ``lane_bit_aligner.sv:286``
  ``start_at_32_q`` reset value inverted; ``link_sequencer.sv:646`` ``relocking`` stuck
  at 0 in ``line_quiet``; ``link_sequencer.sv:390`` one bit of ``lost_cycles`` inverted.

The mutant in the repair was applied by hand to a copy of release 1.4's RTL and run
through ``skp_lengths_rx_fast`` and ``skp_lengths_rx_slow``, which damage SKP sets of 1
to 5 symbols: both passed (0 of 20 cases failed, 80 and 72 sets edited), so no run of
the project catches it yet. It clears the reference lane's SKP compare of symbol 1 in
the top's count of set starts outside a repaired row. The other survivors have not been
looked at; each needs a better test.

Own checks
----------

``make own-checks``, on the same build after the two sign-off runs, passed every check:

::

   floorplan check of rtm_lane: 5 passed, 0 failed      (utilization 60.9 % placed)
   floorplan check of cobh_rtm: 8 passed, 0 failed      (widest channel 6.01 um)
   SCAN PASS 3 chains                                  (lane: 1,696, 1,792 and 405 flops)
   SCAN PASS 26 chains                                 (top: 1,950 core_clk and 76 reg_clk flops)
   RESET PASS
   flat timing func slow: pass, setup wns 88.3 ps, hold wns 28.4 ps
   flat timing func fast: pass, setup wns 264.9 ps, hold wns 9.6 ps
   flat timing shift slow: pass, setup wns 4402.5 ps, hold wns 28.4 ps
   flat timing shift fast: pass, setup wns 4556.6 ps, hold wns 9.6 ps
   core_clk from the pin: 16316 sinks, insertion 350.1 ps (limit 600), skew 58.8 ps (limit 100): pass
   rx_clk 144.3 ps insertion, 5.2 ps skew; tx_clk 99.2 ps, 2.6 ps (worst lane)
   lane utilization: pass, 62.6 % (2512.3 um2 of cells and 27.2 um2 of taps in a core of 4057.0 um2)
   SLVT share: lane 3.1 %, top 15.3 %, block 4.3 % of 152,759 cells
   idle power: standard cells at idle draw 1.54 % of full load (1.294 of 83.91 mW)
   liberty flat: pass, every figure within 5 ps of flat timing at the slow and fast corners

The nine regional gates of ``core_clk`` take 33.3 to 34.1 ps, each enable from its
``gate_enable`` flop through one buffer with +336.4 ps or more of slack. The top's scan
chain of ``core_clk`` holds 1,950 flops in ten branches with nine lockups, where release
1.3's held 1,626.

The power-on runs and the rate handshake model, run on release 1.4's sources beside
this run, are in the run record "RTL of release 1.4" and above.

Rate handshake model
--------------------

Release 1.4's patches leave ``model/rate_peer.m`` as release 1.3 had it. ``make model
MODEL_SOURCE=build/eco4/src/model/rate_peer.m`` (rumur 2025.02.02-1, four threads, beside
the lane's sign-off run) gave every state count of the run record "Layout and sign-off of
release 1.3" again: ``rate-x16`` 1,545,264 states in 106 s, ``rate-x8`` 2,929,944 in
125 s, ``rate-retrain`` 1,740,795 in 49 s, ``rate-false-lock`` 4,943,178 in 191 s and
``rate-four`` 21,116,517 in 258 s pass, and ``rate-release``, ``rate-stale``,
``rate-hunt-drained`` and ``rate-quiet`` fail with their messages, as they must. The
whole target took 14 min 15 s.

Release runs
------------

Run ``signoff-14r`` started from an empty build folder after CI at commit cdf5981 (the
sources of 377497a): ``make THREADS=8 gds-rtm_lane views-rtm_lane gds-cobh_rtm handoff``
and the four pictures rebuilt both levels in 4 min 54 s, and the views and pictures came
out equal to the committed ones. Each level was then run once with ``--release`` (eight
jobs), the lane first:

::

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS rtm_lane: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS cobh_rtm: 31 passed; not applicable: frozen, antenna, faults

The lane's run took 48 min and the top's 59 min. Every timing, power, drop and
coverage figure equals that of ``signoff-14``, and ``record`` found the recorded figures
of each level within 2 %. At a release the mutant check counts the top-level testbench
alone: the lane's six survivors of that bench and the top's eight are those listed
above. The own checks were not run again on this build, whose views, pictures and sign-off
figures equal those of ``signoff-14``.

Not checked
-----------

- Of the surviving mutants only the one in the repair of SKP symbols was looked at, and
  no test catches it yet.
- The peer SKP model was not run again, and the rate model has no pair, so it does not
  cover the rejoin (see the run record "RTL of release 1.4").
