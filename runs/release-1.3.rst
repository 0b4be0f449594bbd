Layout and sign-off of release 1.3
==================================

Release 1.3 changes the lane as well as the top, so both levels were laid out anew from
its patched sources (``build/eco3/src``, patches of ``eco/patches``, ``eco/release-1.2``
and ``eco/release-1.3`` up to ``190``) with the locked flow, eight layout threads, and
judged by one sign-off run of each level with ``--record`` (run ``signoff-13``, commit
3e8f361, six sign-off jobs). The project's own checks ran on the same build.

First layout
------------

Synthesis to GDS of both levels took 1 min 48 s. The lane's sign-off then failed two
checks that release 1.0's layout of the same flow had passed:

::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: tx_rst_n
   FAIL  crossings    12 of 13 items passed
           fail synchroniser/u_rx_fifo.wr_phase: u_tx_fifo.wr_phase[1] to
           u_tx_fifo.g_phase_sync[1].u_wr_to_rd.stage_q[0]: stage 1 of 2 ... must feed one
           flip-flop of its own clock and nothing else, and feeds scan_out[2], ...stage_q[1]

``buffer_ports`` leaves out a port that reaches only asynchronous reset pins. Repair
buffers such a net only where it finds a slew or neighbour hazard, which it did for
``tx_rst_n`` in every earlier layout (``load_slew1617`` in a layout of release 1.2's
sources) and not in this one. The second failure follows from the scan of the data
synchronizers: their stages are now scan flops, and the stitch, which orders a chain by
place, ended the ``tx_clk`` chain on a first stage, whose output then reached
``scan_out[2]`` beside the second stage.

A first fix in the lane's placement script was refused by the sign-off's ``lock``
check, because the flow is locked, and was taken back. The fix is a scripted stage on
the routed database instead, ``eco/lane_edits.tcl``, which ``make`` runs after the
flow's own repair and before the finish. It buffers each reset port that meets a
non-buffer load, and where a chain ends on a ``stage_q[0]`` it swaps that flop with the
one before it in the chain, which keeps the chain's length and inversions. Its log:

::

   lane edit: core_rst_n already buffered
   lane edit: rx_rst_n already buffered
   lane edit: tx_rst_n buffered by tx_rst_n_buffer2391
   lane edit: scan_out[2] ends on u_tx_fifo.rd_addr\[4\]$_DFFE_PP_, after
              u_tx_fifo.g_phase_sync\[1\].u_wr_to_rd.stage_q\[0\]$_DFF_P_
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 115.7
   worst slack min 9.0

The scan shift check then passed all three lane chains (1,694, 1,792 and 405 flops, the
3,891 scan flops of the netlist), and the lane's ``lock``, ``structure``,
``electrical``, ``crossings`` and ``rebuilt`` checks passed in a partial run before the
whole one.

Sign-off
--------

Each level was run once with every check (``signoff run signoff/<level>.toml -j 6
--record``), the lane first because the top's ``levels`` check reads its run.

::

   SIGNOFF PASS rtm_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS cobh_rtm: 30 passed; not applicable: frozen, antenna, faults, record

The lane's run took 24 min and the top's 50 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtm_lane``
     - ``cobh_rtm``
     - ``cobh_rtm``, release 1.2
   * - Setup func SS / TT / FF, ps
     - +130.7 / +245.1 / +277.6
     - +93.0 / +206.6 / +264.0
     - +28.9 / +196.6 / +262.3
   * - Hold func FF / TT / SS, ps
     - +9.4 / +17.0 / +29.9
     - +10.2 / +20.8 / +38.9
     - +10.3 / +20.1 / +35.0
   * - Setup shift SS, hold shift FF, ps
     - +4,779.0, +9.9
     - +4,469.0, +10.2
     - +4,452.3, +12.4
   * - Static IR drop
     - 0.16 %
     - 1.56 %
     -
   * - Coverage, lines and branches
     - 99.5 %, 98.7 %
     - 96.1 %, 96.1 %
     -
   * - Mutants, all and control (own bench)
     - 27 of 30, 17 of 20 (28 and 20 with the lane bench)
     - 27 of 30, 15 of 20
     - 26 of 30, 16 of 20
   * - Power, typical
     - 7.91 mW
     - 113.5 mW
     -

The top's worst setup path is now an input, ``peer_in_1[4]`` into ``u_peer.peer_1[4]``
(+93.0 ps), and the paths from ``buffer_clear`` to the credits that held release 1.2 at
+28.9 ps are no longer critical, because a new layout is free to place their cells. The
slow-corner target of +40 ps, which release 1.2 missed, is met. The worst hold paths
are ``tx_word[9]`` into the lane (+9.4 ps, fast) and ``scan_in[2]`` into ``u_lane0``
(+10.2 ps, fast).

Surviving mutants, none looked at yet:

- lane, by its own bench: ``lane_skp_editor.sv:100``, ``cmd[2] != parity`` stuck at 0 in
  ``count_differs``; ``lane_core_toggle.sv:21``, ``quiet == '0`` stuck at 1 in the
  overflow event's ``fire``;
- top, all: ``lane_tx_gearbox.sv:57`` ``marker_done`` stuck at 0; ``lane_buffer.sv:379``
  bit 0 of ``eios_count`` after a clear inverted; ``sram_64x64.sv:13`` a read clock
  inverted at an SRAM's write clock;
- top, control: ``cdc_fifo.sv:107`` ``rd_phase[0]`` stuck at 1; ``link_sequencer.sv:965``
  ``set_read`` inverted; ``lane_bit_aligner.sv:286`` ``start_at_32_q`` reset value
  inverted; ``link_sequencer.sv:603`` ``relocking`` stuck at 0 in ``line_quiet``;
  ``link_sequencer.sv:390`` one bit of ``lost_cycles`` inverted.

Release runs
------------

Run ``signoff-13r`` at commit 88a9f61 started from an empty build folder on a new
machine: ``make THREADS=8 gds-rtm_lane views-rtm_lane gds-cobh_rtm handoff`` and the
pictures rebuilt both levels in under 6 minutes, and the views and pictures came out
equal to the committed ones. Each level was then run once with ``--release`` (six jobs),
the lane first:

::

   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS rtm_lane: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       28 of 28 items passed, 0 s
   SIGNOFF PASS cobh_rtm: 31 passed; not applicable: frozen, antenna, faults

The lane's run took 47 min and the top's 67 min (its ``drc`` and ``mutants`` checks
ended at 3,759 s and 4,020 s). Every timing, power, drop and coverage figure equals that
of ``signoff-13``, and ``record`` found the 28 recorded figures of each level within 2 %.
The top's surviving mutants are the eight listed above. At a release the mutant check
counts only the top-level testbench, and the lane's run killed 27 of 30 and 17 of 20 with
it, leaving these survivors:

- ``lane_skp_editor.sv:100``, ``cmd[2] != parity`` stuck at 0 in ``count_differs``;
- ``lane_tx_path.sv:71``, ``!fifo_ready`` stuck at 1 in ``start_wait``;
- ``lane_core_toggle.sv:21``, ``quiet == '0`` stuck at 1 in the overflow event's ``fire``;
- control: ``cdc_fifo.sv:198``, ``wr_phase == HOLD`` stuck at 0 in the receive FIFO's
  ``wr_pending``; ``lane_bit_aligner.sv:376``, ``header_ok`` stuck at 1 as the condition
  that clears ``good_headers``; ``lane_core_toggle.sv:24``, the reset stuck active in the
  realigned event's ``pending``.

A partial run of the lane's mutant check alone (``--only mutants``, not ``--release``)
with the same draw killed 28 of 30 and 20 of 20 with the lane bench as an extra bench,
leaving ``count_differs`` and the overflow event's ``fire``, as in ``signoff-13``.

``make own-checks`` on the rebuilt layout after both runs passed every check with the
figures listed under "Own checks" below.

Own checks
----------

``make own-checks`` on the same build, after both sign-off runs: every check passed.

::

   floorplan check of rtm_lane: 5 passed, 0 failed
   floorplan check of cobh_rtm: 8 passed, 0 failed
   SCAN PASS 3 chains
   SCAN PASS 26 chains
   RESET PASS
   flat timing func slow: pass, setup wns 87.9 ps tns 0.0 ps, hold wns 29.9 ps tns 0.0 ps
   flat timing func fast: pass, setup wns 256.9 ps tns 0.0 ps, hold wns 9.9 ps tns 0.0 ps
   flat timing shift fast: pass, setup wns 4587.8 ps tns 0.0 ps, hold wns 9.9 ps tns 0.0 ps
   core_clk from the pin: 15992 sinks, insertion 356.0 ps (limit 600), skew 65.9 ps (limit 100): pass
   lane utilization: pass, 62.5 % (2509.3 um2 of cells and 27.2 um2 of taps in a core of 4057.0 um2, window 61 to 63 %)
   idle power: standard cells at idle draw 1.55 % of full load (limit 15 %)
   liberty flat: pass, every figure within 5 ps of flat timing at the slow and fast corners

The top's chain holds 1,626 flops, the twenty data synchronizer flops of the top among
them, and each lane's three chains hold its 3,891 scan flops, where release 1.2's
layout left 106 of them out.

Rate handshake model
--------------------

``make model MODEL_SOURCE=build/eco3/src/model/rate_peer.m`` (rumur 2025.02.02-1, four
threads, beside the lane's sign-off run) gave every state count of the run record "RTL of
release 1.3" again: ``rate-x16`` 1,545,264 states in 93 s, ``rate-x8`` 2,929,944 in 98 s,
``rate-retrain`` 1,740,795 in 40 s, ``rate-false-lock`` 4,943,178 in 127 s and
``rate-four`` 21,116,517 in 169 s pass, and ``rate-release``, ``rate-stale``,
``rate-hunt-drained`` and ``rate-quiet`` fail with their messages, as they must. The
whole target took 10 min 14 s.

Not checked
-----------

- Run ``signoff-13`` was made with ``--record``, so ``record`` wrote the figures to
  ``runs/signoff.csv`` and compared none. Run ``signoff-13r`` compared them.
- None of the surviving mutants of either run has been looked at.
- The trial layout of patches 100 to 160 (run record "Trial layout of release 1.3's
  RTL") is not this layout, and its figures are superseded.
