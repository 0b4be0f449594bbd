ECO layout of the top
=====================

The release 1.1 ECO changes only the top. Its RTL patches stay in ``eco/patches`` and the
released database is left as make rebuilds it, so the ECO is a chain of scripted stages on
``build/cobh_rtm/final.odb``. This record covers both patches, the SKP set count of review
row P6 (``10-skp-set-count.patch``) and the paired SKP decisions (``20-skp-peer.patch``).
Patch 10 was first run alone at commit b4dd533. The figures below are those of both
patches, after the fixes described under "Faults found on the way".

Flow
----

You build the ECO with ``make eco-cobh_rtm``. Every stage saves its database, so a stage
can be run again from the one before it. The script times are those that each stage
prints for both patches:

=======================  ==========================================  ===========
Target                   Output in ``build/cobh_rtm_eco``            Script time
=======================  ==========================================  ===========
``eco-src``              patched copy in ``build/eco/src``           1 s
``eco-synth-cobh_rtm``   ``synth.v``, with the top's settings        2.4 s
``eco-diff-cobh_rtm``    ``diff.tcl``, ``diff.rpt``                  35 to 40 s
``eco-edit-cobh_rtm``    ``edit.odb``                                1 s
``eco-place-cobh_rtm``   ``place.odb``                               1 s
``eco-repair-cobh_rtm``  ``repair.odb``                              14 s
``eco-route-cobh_rtm``   ``route.odb``                               124 s
``eco-final-cobh_rtm``   ``final.{odb,def,v,spef}``, reports         4 s
``eco-cobh_rtm``         ``final.gds``                               20.8 s
=======================  ==========================================  ===========

The difference is found endpoint by endpoint. Each register's data and clock pins, each
macro input and each output port is compared between the released netlist and the
resynthesized one, with registers, ports and macro pins as shared inputs. Both netlists
are first simulated on 8,192 random patterns. Endpoints that agree are then compared in
structure, seen through buffers, inverter pairs and drive strengths, and those whose
structure differs go to ABC's SAT solver. On the unpatched RTL the script finds no
difference (4,311 endpoints equal in structure, 524 proved). The proofs matter, because
random patterns missed the upper bits of the 16-bit SKP counters in a trial change, where
a carry reaches bit 11 only once in 2,048 patterns.

What was replaced
-----------------

With both patches the difference reads::

  eco diff: 1501 registers released, 1592 resynthesized, 93 new, 2 gone
  eco diff: 69 endpoints differ, 186 only resynthesized, 4 only released
  eco diff: 325 released cells replaced, 2 registers removed
  eco diff: 1152 cells and 93 registers added

P6 changes the lane commands and replaces ``u_buffer.row_parity``. With patch 20 on top,
``u_sequencer.sent_count`` stays (patch 10 alone removed it) and ``waiting_count`` goes.
Patch 20 adds the finders, queues and staging registers of the paired decision in the
buffer and the partner state in the sequencer:

=======================================================  ==========================================
Registers                                                Change
=======================================================  ==========================================
``u_boundary0..7.skp_cmd[2:0]``                          lane command of the paired decision
``u_sequencer.skp_added``, ``skp_removed``               upper count bits, changed
``u_buffer.row_parity``                                  replaced, parity of the set starts
``u_buffer.found_*``, ``gap_left``                       new, write-side finder and its two queues
``u_buffer.staged_*`` (17 flops)                         new, registered symbol compares of the row
``u_buffer.after_com`` and 8 single flops                new, marks and commits of the set starts
``u_sequencer.partner_age``, ``read_age``                new, 8 bits each
``u_sequencer.attached``, ``candidate`` and 3 more       new, partner state
``u_regs.errors[25]``, ``skp_paired``                    new, written bit 25 and the pairing flag
``u_regs.access_data[25]``, ``u_port.request_data[25]``  new, bit 25 of the register port
``u_sequencer.waiting_count``                            removed
=======================================================  ==========================================

The edit removed 327 released cells (325 replaced and the two registers) and added
1,152 resynthesized cells and 93 scan flops. Each new flop is clocked from a leaf net of
its own clock gate and follows, in the scan chain, the flop whose leaf it takes, so the
chain never crosses a branch and needs no new lockup latch. The leaf is that of the
nearest flop of the same module whose leaf drives fewer than 32 sinks, the fanout limit.
The tree gains 93 sinks and no cell. Five leaves are now full:

================================  ==============  ==========
Leaf net                          Released sinks  ECO sinks
================================  ==============  ==========
``clknet_leaf_0_buffer_clock``    20              32
``clknet_leaf_1_buffer_clock``    6               32
``clknet_leaf_3_buffer_clock``    18              32
``clknet_leaf_14_clock_ungated``  23              32
``clknet_leaf_9_clock_ungated``   24              32
================================  ==============  ==========

After repair and routing, the sign-off counts 2,400 cells added, 327 removed, none resized
or moved, and 4,770 nets rerouted.

.. image:: ../doc/images/cobh_rtm_eco.png
   :width: 600
   :alt: Routed top of the ECO. The cells that the ECO added are magenta, its new registers green; most sit at the centre of the SRAM row, by the buffer's control logic, and along the lanes' north edge, by the lane command registers

The picture (``make eco-picture``) highlights every cell of the ECO's final DEF that the
released top's does not hold, fill and tap cells aside: 93 registers and 2,307 other
cells, the 2,400 that sign-off counts as added.

Results
-------

Slack in the flow is from the final extraction of each layout, in functional mode, with
each corner read alone (``eco/slack.tcl``). Sign-off figures are the worst of each mode
and corner in the sign-off's own extraction, with 5 % OCV. "Before" is the first layout
of both patches, "after" is the one of this record:

==================================  ============  ============  ============
Figure                              Released      Before        After
==================================  ============  ============  ============
Setup WNS, slow corner (flow)       +80.2 ps      +6.0 ps       +2.3 ps
Hold WNS, slow corner (flow)        +31.5 ps      +39.0 ps      +38.4 ps
Setup WNS, fast corner (flow)       +262.5 ps     +256.7 ps     +261.4 ps
Hold WNS, fast corner (flow)        +10.5 ps      +10.8 ps      +10.8 ps
Shift hold, fast corner (flow)      +11.1 ps      +12.3 ps      +12.0 ps
Sign-off setup, func, SS                          +29.3 ps      +20.7 ps
Sign-off hold, func, FF                           +10.2 ps      +10.3 ps
Sign-off setup, shift, SS                         +4,459.7 ps   +4,459.7 ps
Sign-off hold, shift, FF                          +13.2 ps      +11.6 ps
Unannotated nets                                  205           0
Leaves over 32 sinks                              3             0
Pins over the slew limit                          0             0
Sign-off core_clk latency                         335.7 ps      336.0 ps
Sign-off core_clk skew                            83.4 ps       83.9 ps
Router violations                   0             0             0
Cells added                                       2,410         2,400
Cells removed                                     327           327
Nets rerouted (sign-off)                          4,747         4,770
==================================  ============  ============  ============

The sign-off's setup slack fell from +29.3 to +20.7 ps and the flow's from +6.0 to
+2.3 ps, which is within the spread of the repair. The flow's slow-corner figure moves by
about 15 ps between runs of the same scripts, because the repair's buffering and the
router's detours differ. The worst paths are the
write-side finder and queue compares in ``u_buffer`` (``found_read``, ``found_write``) and
the read row's compares into ``row_parity``::

  slack eco: slow corner setup wns 2.3 tns 0.0, hold wns 38.4, worst setup endpoint u_buffer.row_parity$_SDFF_PP0_/D
  slack eco: fast corner setup wns 261.4 tns 0.0, hold wns 10.8, worst setup endpoint u_peer.peer_2[1]$_SDFF_PP0_/D

The clock report of the ECO's layout (``make check-clocks TOP_DIR=build/cobh_rtm_eco``)
stays within the specification's clock targets. The buffer region's skew is 74.4 ps,
because new flops now sit on leaves further from their own cones::

  core_clk from the pin: 15778 sinks, insertion 368.8 ps (limit 600), skew 74.4 ps (limit 100): pass
  buffer  u_gate_buffer.u_icg    192.08   140.13     33.1    198    294.3    368.8    74.4  ...  pass

Size bounds
-----------

The bounds of the ``[[goal]]`` table are the figures that the sign-off measured on this
layout, with about 10 % margin for the run-to-run spread of the repair and the router:

=================  ========  ======  ==============================================
Figure             Measured  Bound   Reason
=================  ========  ======  ==============================================
``cells_added``    2,400     2,650   edit, repair buffers and hold buffers
``cells_removed``  327       360     the 325 replaced cells and two registers
``cells_resized``  0         0       every start cell is locked and held
``cells_moved``    0         0       every start cell is locked and held
``nets_rerouted``  4,770     5,250   includes neighbours the router rips up
=================  ========  ======  ==============================================

The sign-off counts more rerouted nets than the scripts destroy (3,304), because the
router also rips up neighbours of the new wires. With patch 10 alone the bounds were 800,
150 and 1,900.

Sign-off
--------

Run ``build/so_eco_d`` (``--only frozen,equiv,rtl,structure,crossings,placement,routing,
timing,goals,size``) passed every check it ran but goals, which failed only on the three
bench figures. Sixteen groups passed (size, structure, frozen, equiv, rtl, crossings,
placement, routing, parasitics, electrical, slack, corners, clocks, constrained, exceptions
and sdc). Some of its lines::

  PASS  frozen       5 of 5 items passed, 151 s
  PASS  parasitics   3 of 3 items passed, 166 s
  PASS  electrical   19 of 19 items passed, 167 s
  PASS  slack        45 of 45 items passed, 167 s
  PASS  clocks       16 of 16 items passed, 323 s
  ERROR goals        6 of 9 items passed, 0 s
  SS: 0 of 14214 loaded nets have no or partial parasitics (unrouted or open?)
  fanout/func/SS: 0 pins over; worst clkbuf_leaf_0_buffer_clock/Y 32 (at most 32)
  slew/func/SS: 0 pins over; worst eco_11396/B 0.2134 ns (at most 0.25)
  setup/func/SS: 0.020666 ns (at least 0), u_buffer.reference_lane[1]$_SDFF_PP0_/QN to u_buffer.row_parity$_SDFF_PP0_/D
  hold/func/FF: 0.01029 ns (at least 0), mgmt_wdata[16] to u_port.request_data[16]$_SDFFE_PP0P_/D
  nets_rerouted: 4770 (at most 5250)

Faults found on the way
-----------------------

The first sign-off of both patches (``build/so_eco_a``) failed four checks::

  fail SS: 205 of 14224 loaded nets have no or partial parasitics (unrouted or open?): _00672_, _00952_, ...
  fail fanout/func/SS: 3 pins over; worst clkbuf_leaf_1_buffer_clock/Y 49 (at most 32), clkbuf_leaf_3_buffer_clock/Y 40 (at most 32)
  fail listed: 1 [[allow]] names that match no finding: unread_input mgmt_wdata[25]
  fail cells_added: 2410 (at most 800)

The 205 nets were not open. The routing check found no open net, and the extracted
network of ``_00672_`` reached every pin. The timer warned instead::

  [WARNING STA-1648] ... SS.spef line 543061, instance u_buffer.staged_skp\[3\]$_DFF_P_:SI not found.

The edit created its cells and nets with the names of the resynthesized netlist, whose
brackets are bare (``u_buffer.staged_skp[3]$_DFF_P_``), while the released cells carry
escaped brackets, as the netlist reader stores them. The parasitics name such a pin with
escaped brackets, so the timer found no pin and counted every net that touches a new flop
as unannotated, the clock leaves among them. The new flops of patch 10 alone had no
brackets in their names, so that run passed. The edit now escapes the brackets of every
new cell and net. The wires of every net whose pins changed, including the re-stitched
scan nets and the clock leaves that gained sinks, were already destroyed and routed again,
because every net of a new cell is routed anew.

The edit had clocked each new flop from the leaf of its nearest flop, which put 43 new
flops on ``clknet_leaf_1_buffer_clock``. It now counts each leaf's sinks and passes over a
full leaf for the next nearest flop on the same gate. The 11 leaves of the buffer's gate
had room for 230 more sinks, so no leaf buffer was needed.

With both fixes, the next run (``build/so_eco_c``) passed parasitics and fanout but
failed slew at the slow corner::

  fail slew/func/SS: 3 pins over; worst eco_11395/B 0.2702 ns (at most 0.25), eco_11294/C 0.2702 ns (at most 0.25)

The three pins are on ``eco_net_06433``, driven by an OAI33xp33 of the new cones. Placement
estimates had kept it under the limit, and the first run had it at 0.239 ns, but its
routed wire in this run was longer. The route stage repaired only setup and hold on the
extracted wires, so it now also counts slew and capacitance violations there and repairs
the nets that are over, with every other net held. A repair of every net in that round
added 300 cells and left the flow's slow corner at -9.3 ps, and a 20 % slew margin in the
repair stage left seven violations after routing and -14.3 ps, so both were dropped.

Bit 25 of ERRORS is written since patch 20, so ``mgmt_wdata[25]`` was taken out of the
allowed unread inputs. The size bounds were derived again as shown above.

With patch 10 alone, the first run failed ``frozen`` because the repair's own legalization
had shifted 31 start inverters under the SRAMs by one site. The start cells now stay
locked through the whole repair, and each stage fails if any start cell moved. The route
stage repairs once more on the extracted wires and routes the nets that it changed again.

Later runs on this layout
-------------------------

The layout was built again, unchanged, on a new machine at commit 8802642 and later, with
the same figures as above (2,400 cells added; slow corner setup +2.3 ps in the flow). The
committed views of the top were generated from it by ``make handoff`` (commit 8802642).

A whole run of the ECO's checks at commit ff29916 with ``--record`` (all but levels, power
and ir, which need the lane's run and passed in a second run after it) passed every check
that had not run before: bench (12 runs, 71 s), coverage (lines 97.7 %, branches 97.5 %),
mutants (27 of 30, 17 of 20 in control), gatesim (the 12 runs on the synthesized and the
final netlist from three random starts and all ones), drc (258 rules, no marker), power
(114.9 mW at the typical corner) and ir (1.58 % on VDD, 1.56 % on VSS). The bench goals
read ``lane_gbps`` 31.98, ``latency_ns`` 36.46 and ``core_words_per_cycle`` 1. The
release run that signs the ECO off is recorded in "Release 1.1: run clean-3".

The scan shift check passes on the ECO netlist (``make check-scan-cobh_rtm
NETLIST=build/cobh_rtm_eco/final.v``, 26 chains, 1,482 flops on the core_clk chain).
