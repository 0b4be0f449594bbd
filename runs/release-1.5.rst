Layout and sign-off of release 1.5
==================================

Release 1.5 changes the lane as well as the top, so both levels were laid out anew from
its patched sources (``build/eco5/src``, patches of ``eco/patches`` and of
``eco/release-1.2`` to ``eco/release-1.5`` up to ``360``) with the locked flow, eight
layout threads and the lane edits stage after the routed repair. The first build showed
that the top needs an edits stage of its own, so run ``signoff-15`` has two parts on one
build folder, started empty: the lane's sign-off inside one ``make signoff
THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at commit ccf4c08, whose top run was
stopped once its ``crossings`` check had failed, and, after the top edits stage of commit
d49b781, the top's sign-off run with ``--record`` and ``make own-checks`` on the same
build. The lane's layout and sources are the same at both commits.

Layout
------

Synthesis, layout and GDS of both levels, the lane's views, the hand-off and the four
pictures took about six minutes from the empty build folder, beside bench runs. The lane
edits stage buffered ``tx_rst_n`` this time and moved no chain end:

::

   lane edit: core_rst_n already buffered
   lane edit: rx_rst_n already buffered
   lane edit: tx_rst_n buffered by tx_rst_n_buffer2630
   lane edit: scan_out[0] ends on u_rx_fifo.storage\[8\]\[36\]$_DFFE_PP_
   lane edit: scan_out[1] ends on u_core_side.rx_word\[27\]$_DFF_P_
   lane edit: scan_out[2] ends on u_tx_fifo.rd_addr\[4\]$_DFFE_PP_
   worst slack max 65.9
   worst slack min 10.9

A first build at commit 7a8b7a8 failed the lane's ``rebuilt`` check, because the views
committed in ``views/`` were still release 1.4's. That run was stopped, and the views and
pictures of the same layout were committed at ccf4c08. In the run at ccf4c08 the top's
``crossings`` check then failed:

::

   FAIL  crossings    8 of 9 items passed, 264 s
           fail synchroniser/rx_idle_*: rx_idle_5 to u_sequencer.g_idle_sync[5].u_sync.stage_q[0]:
           stage 1 of 2 (u_sequencer.g_idle_sync[5].u_sync.stage_q[0]) must feed one flip-flop of
           its own clock and nothing else, and feeds scan_lockup_core_clk_4,
           u_sequencer.g_idle_sync[5].u_sync.stage_q[1]

The scan stitch orders each ``core_clk`` branch by place, and the first stages of the
sequencer's ``rx_idle`` synchronizers 4 to 7 stood in a row at the end of a branch, so
the last of them fed the lockup latch into the next branch. The new stage
``eco/top_edits.tcl`` (``make`` runs it after the flow's repair of the top, as it runs the
lane's edits) looks at every lockup latch and ``scan_out`` port, and where a branch ends
on a first stage it moves the nearest other flop before that run of stages to the end of
the branch. Each net keeps its driver, so the chain keeps its length and inversions. The
locked flow is unchanged.

::

   top edit: scan_lockup_core_clk_4/D ends on u_sequencer.g_idle_sync\[7\].u_sync.stage_q\[1\]$_SDFF_PP0_,
             after 4 first stages up to u_sequencer.g_idle_sync\[5\].u_sync.stage_q\[0\]$_SDFF_PP0_
   top edit: 35 branch ends checked
   worst slack max 62.4
   worst slack min 9.8

The edit left the top's slack as it was and routed without a violation. The top's three
Liberty views changed, its abstract and the lane's views did not. The flow's final
reports read +65.9 ps of slow-corner setup in the lane (``tx_clk``; ``core_clk`` +120.2,
``rx_clk`` +66.7) and +62.4 ps in the top (``core_clk``), with hold at +10.9 and +9.8 ps.

Sign-off
--------

Each level was run once with every check (``signoff run signoff/<level>.toml -j 8
--record``), the lane first because the top's ``levels`` check reads its run.

::

   SIGNOFF PASS rtm_lane: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   PASS  crossings    9 of 9 items passed, 122 s
   SIGNOFF PASS cobh_rtm: 30 passed; not applicable: frozen, antenna, faults, record

The lane's run took 46 min (``mutants`` ended at 2,758 s) and the top's 82 min (``drc``
ended at 4,276 s, ``mutants`` at 4,878 s), both beside bench runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtm_lane``
     - ``cobh_rtm``
     - ``rtm_lane``, release 1.4
     - ``cobh_rtm``, release 1.4
   * - Setup func SS / TT / FF, ps
     - +79.1 / +241.5 / +277.7
     - +77.8 / +199.1 / +265.7
     - +107.9 / +226.4 / +269.2
     - +96.4 / +211.5 / +270.6
   * - Hold func FF / TT / SS, ps
     - +10.6 / +17.5 / +28.6
     - +10.0 / +18.7 / +29.8
     - +9.6 / +17.4 / +28.4
     - +10.6 / +20.0 / +36.1
   * - Setup shift SS, hold shift FF, ps
     - +4,748.4, +10.6
     - +4,483.0, +10.0
     - +4,739.2, +9.6
     - +4,402.5, +11.3
   * - Static IR drop
     - 0.13 %
     - 1.56 %
     - 0.12 %
     - 1.56 %
   * - Coverage, lines and branches
     - 99.4 %, 98.1 %
     - 96.0 %, 95.5 %
     - 99.2 %, 97.9 %
     - 95.7 %, 95.3 %
   * - Mutants, all and control (own bench)
     - 27 of 30, 17 of 20 (28 and 20 with the lane bench)
     - 27 of 30, 14 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 15 of 20
   * - Power, typical
     - 7.97 mW
     - 114.7 mW
     - 7.97 mW
     - 114.7 mW
   * - Cells, synthesized (sign-off)
     - 15,801
     - 8,410
     - 15,781
     - 8,346

Setup is the worst of every endpoint of the mode. The lane's worst setup path is the
receive descrambler's LFSR (``lfsr[21]`` to ``lfsr[15]``, +79.1 ps), as in release 1.4
(``lfsr[17]`` to ``lfsr[16]``, +107.9 ps). The top's is new: from
``u_buffer.staged_lane_valid[1]`` to ``u_buffer.repair_write[1]`` (+77.8 ps), the write
pointer of the repair queue that ``320`` makes depend on the wide OR of the repair masks.
Hold is worst at the top's ``u_sequencer.active[2]`` into the scan input of
``lost_cycles[36]`` (+10.0 ps, fast). The lane's ``rtl`` check leaves 139 of its 11,792
compare points on 20,000 random cycles; the check passes, and those points are not a
full proof. The top's proves every output, register and macro input.

Surviving mutants, by the sign-off's draw of this release:

- lane, by its own bench: ``lane_skp_editor.sv:100`` (``count_differs``) and
  ``lane_core_toggle.sv:21`` (the overflow event's ``fire``). By the top-level testbench
  alone also ``lane_tx_path.sv:71`` (``start_wait``), and in control ``cdc_fifo.sv:198``
  (``wr_pending``), ``lane_bit_aligner.sv:376`` (``header_ok``) and
  ``lane_core_toggle.sv:24`` (the realigned event's ``pending``), which the lane bench
  catches. The same as in release 1.4.
- top, all: ``lane_tx_gearbox.sv:57`` ``marker_done`` stuck at 0; ``lane_buffer.sv:746``
  bit 1 of ``reference_force_com`` outside a repair inverted (release 1.4's survivor at
  its new line); ``sram_64x64.sv:13`` a read clock inverted at an SRAM's write clock.
- top, control: ``cdc_fifo.sv:107`` ``rd_phase[0]`` stuck at 1; ``lane_buffer.sv:706``
  ``repair_read[0]`` stuck at 1 (new in this draw); ``link_sequencer.sv:1032``
  ``set_read`` inverted; ``lane_bit_aligner.sv:286`` ``start_at_32_q`` reset value
  inverted; ``link_sequencer.sv:686`` ``relocking`` stuck at 0 in ``line_quiet``;
  ``link_sequencer.sv:390`` one bit of ``lost_cycles`` inverted. The top's control
  score, 14 of 20, is exactly the bar.

None of the survivors was looked at in this release; each needs a better test.

Own checks
----------

``make own-checks``, on the same build after the top's sign-off run, passed every check
(the sign-off run and the own checks took 1 h 52 min, the own checks beside CI):

::

   floorplan check of rtm_lane: 5 passed, 0 failed      (utilization 61.1 % placed)
   floorplan check of cobh_rtm: 8 passed, 0 failed      (widest channel 6.01 um)
   SCAN PASS 3 chains                                  (lane: 3,893 scan flops)
   SCAN PASS 26 chains                                 (top: 1,959 core_clk flops in 10 branches with 9 lockups, 76 reg_clk)
   RESET PASS
   flat timing func slow: pass, setup wns 77.8 ps, hold wns 28.6 ps
   flat timing func fast: pass, setup wns 249.8 ps, hold wns 10.0 ps
   flat timing shift slow: pass, setup wns 4483.0 ps, hold wns 28.6 ps
   flat timing shift fast: pass, setup wns 4593.8 ps, hold wns 10.0 ps
   core_clk from the pin: 16325 sinks, insertion 342.1 ps (limit 600), skew 50.6 ps (limit 100): pass
   rx_clk 147.3 ps insertion, 3.8 ps skew; tx_clk 99.3 ps, 3.2 ps (worst lane)
   lane utilization: pass, 62.9 % (2523.0 um2 of cells and 27.2 um2 of taps in a core of 4057.0 um2)
   SLVT share: lane 1.1 %, top 9.9 %, block 1.9 % of 153,684 cells
   idle power: standard cells at idle draw 1.49 % of full load (1.252 of 83.90 mW)
   liberty flat: pass, every figure within 5 ps of flat timing at the slow and fast corners

The nine regional gates of ``core_clk`` take 33.2 to 33.9 ps, each enable from its
``gate_enable`` flop through one buffer with +346.7 ps or more of slack. ``make tables``
then regenerated the hand-off tables in ``doc/tables`` from the same build.

The power-on runs and the bench lists of the release are in the run record "RTL of
release 1.5". The rate handshake model (``model/rate_peer.m``), which release 1.5 leaves
as it was, and the peer SKP model were not run again.
