Release 1.1: run clean-3
========================

Release 1.1 rests on one ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of
commit 63521f0, with the build folder empty, 8 layout threads and 6 sign-off jobs,
on a 15-core machine that also ran a CI trial during part of it. The run built both
levels to GDS, the ECO of the top (layout ``eco-2`` again) and the hand-off, judged the
lane, release 1.0's top and release 1.1's top with the release bars, and ran the
project's own checks on the ECO's database.

==========================================  ==========  ==========
Step                                        Start       Minutes
==========================================  ==========  ==========
Synthesis to GDS, ECO and hand-off          00:00       9
Sign-off of ``rtm_lane``, with release      00:09       38
Sign-off of ``cobh_rtm``, with release      00:48       59
Sign-off of ``cobh_rtm_eco``, with release  01:47       72
The project's own checks on the ECO         02:59       20
==========================================  ==========  ==========

The whole run took 198 min 29 s and make ended with exit 0.

The verdict lines::

    SIGNOFF PASS rtm_lane: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS cobh_rtm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cobh_rtm_eco: 32 passed; not applicable: antenna, faults

Each report carries the release flag. ``record`` passed at each level against
``runs/signoff.csv``, whose rows of ``cobh_rtm_eco`` were written by a whole run of the
ECO's checks with ``--record`` (and one of levels, power and ir after the lane's run) on
a build of the same design. ``rebuilt`` passed in the lane's and the ECO's configurations, so the views committed
in ``views/`` equal the ones that the run built: the lane's in its own configuration,
release 1.1's top in the ECO's.

Timing of release 1.1's top
---------------------------

Worst slack of each mode and corner, from the ECO's sign-off report, over every endpoint
of its kind, the paths to the output ports (``scan_out``) included:

=====  ======  ============  ============
Mode   Corner  Setup         Hold
=====  ======  ============  ============
func   SS      +20.7 ps      +37.6 ps
func   TT      +196.0 ps     +19.7 ps
func   FF      +261.9 ps     +10.3 ps
shift  SS      +4,459.7 ps   +37.6 ps
shift  TT      +4,536.6 ps   +21.7 ps
shift  FF      +4,581.3 ps   +11.6 ps
=====  ======  ============  ============

The worst paths, as the sign-off report gives them::

    setup/func/SS    0.020666 ns, u_buffer.reference_lane[1]$_SDFF_PP0_/QN to u_buffer.row_parity$_SDFF_PP0_/D
    hold/func/FF     0.01029 ns, mgmt_wdata[16] to u_port.request_data[16]$_SDFFE_PP0P_/D
    setup/shift/SS   4.4597 ns, scan_in[25] to u_port.request_address[8]$_SDFFE_PP0P_/SI
    hold/shift/FF    0.011555 ns, u_buffer.pop_pipe[1]$_SDFF_PP0_/QN to u_buffer.reserved[5]$_SDFFE_PP0P_/SI

The project's own checks on the ECO
-----------------------------------

=====================================  ==================================================
Check                                  Result in ``clean-3``
=====================================  ==================================================
floorplan, both levels                 pass, 5 and 8 items; the ECO's core_clk chain
                                       crosses 10 branches with 9 lockups
scan shift, both levels                pass, 3 chains in the lane, 26 in the block
four-state reset                       pass, on the patched RTL
flat timing                            pass, func setup +2.3 ps (slow), hold +9.9 ps
                                       (fast); shift hold +9.9 ps (fast)
clock report                           pass, core_clk 368.8 ps insertion, 74.4 ps skew
                                       over 15,778 sinks
Vt and utilization                     pass, lane 62.3 %, SLVT 4.2 % of the block (top
                                       7.8 %)
idle power                             pass, 1.26 % of full load (1.055 of 83.41 mW)
Liberty against flat timing            pass, largest difference 0.64 ps
=====================================  ==================================================

Release 1.0 against release 1.1
-------------------------------

The lane is the same layout in both releases. The top's figures, release 1.0 from run
``clean-2`` and release 1.1 from this run:

==================================  ==============  ==============
Figure                              Release 1.0     Release 1.1
==================================  ==============  ==============
Setup, func, SS / TT / FF           +81.3 / +197.3  +20.7 / +196.0
                                    / +263.0 ps     / +261.9 ps
Hold, func, FF / SS                 +9.8 / +30.4    +10.3 / +37.6
                                    ps              ps
Setup, shift, SS                    +4,460.7 ps     +4,459.7 ps
Hold, shift, FF                     +10.5 ps        +11.6 ps
Flat timing, func setup (slow)      +84.1 ps        +2.3 ps
Flat timing, hold (fast)            +9.9 ps         +9.9 ps
core_clk insertion, skew            353.7, 62.1 ps  368.8, 74.4 ps
IR drop, VDD / VSS                  1.57 / 1.54 %   1.58 / 1.56 %
Idle power                          1.22 %          1.26 %
SLVT share of the block             4.1 %           4.2 %
lane_gbps                           31.972          31.98
latency_ns, latency_skew_ns         36.53, 38.31    36.46, 38.31
core_words_per_cycle                1.000           1.000
Coverage, lines and branches        97.6, 97.4 %    97.7, 97.5 %
Mutants, all and control            27, 16          27, 17
Power, typical                      113.8 mW        114.9 mW
Top cells placed (synthesized)      10,641 (5,603)  12,714 (6,450)
==================================  ==============  ==============

Every figure stays within its limit. Setup at the slow corner has the least margin: the
worst path runs from ``u_buffer.reference_lane[1]`` through the reference-lane
multiplexer into ``u_buffer.row_parity``, which patch 10 deepened (review row E3). The
project's flat timing, which reads the flow's own extraction of both levels, gives the
same path +2.3 ps, and sign-off, with its own extraction, +20.7 ps.

Not judged
----------

Review rows E1 and E6 of the ECO are open and stand in ``signoff/pending``, as does
``latency_after_refill``; no check of the sign-off command or of the project covers them.
The runs ``latency_start`` and ``latency_refill`` fail and are kept out of the sign-off
runs. Release 1.0's top, which ``signoff/cobh_rtm.toml`` judges, keeps review rows L2 and
P6, which only the ECO's SKP cases show.
