Flat timing against sign-off on release 1.1's top
=================================================

On release 1.1's top, sign-off gave the worst slow-corner setup path
``u_buffer.reference_lane[1]`` to ``u_buffer.row_parity`` +20.7 ps, and the project's flat
timing gave the same start and end +2.3 ps. All runs below read the layouts of run
``clean-3`` and were timed in the layout tool with two threads.

Cause
-----

The two timings read different parasitics. Sign-off extracts the layout afresh with OpenRCX
and the kit's ``rcx_patterns.rules``. The flat timing read ``final.spef``, which the layout
tool's own extractor writes from the same rules file. On the same layout, the layout tool's
extraction holds more capacitance on almost every net:

==================  ===============  ===============  ==============
Level               Nets compared    Total C, ratio   Median, ratio
==================  ===============  ===============  ==============
cobh_rtm (1.0)      12,140           1.091            1.122
cobh_rtm_eco (1.1)  14,214           1.087            1.113
rtm_lane            17,282           1.114            1.146
==================  ===============  ===============  ==============

The ratio is the same on the 1,242 nets that the ECO added (1.095) as on the rest, so the
ECO's names are read correctly by both. The only nets missing from sign-off's file are the
11 unread inputs (``mgmt_addr[1:0]``, ``mgmt_wdata[31:26]``, ``peer_in_*[4]``), which drive
nothing. Both files come from the same layout, and the difference is the extractor alone:

- The layout tool, run again on ``final.def`` with the rules file, reproduces the
  capacitance of ``final.spef`` on all 14,225 nets (ratio 1.0000).
- OpenROAD's ``extract_parasitics`` with the same rules file, on the database that sign-off
  timed, reproduces sign-off's capacitance on all 14,214 nets (ratio 1.0000). Sign-off adds
  only the via resistances, which bring its resistance within 2 % of the flow's.
- The split differs: the layout tool gives 20.8 pF to ground and 11.1 pF of coupling, and
  OpenRCX gives 13.3 pF and 16.1 pF.

On the path, the net of ``load_slew7764/Y`` carries 7.45 fF in ``final.spef`` and 7.14 fF
in sign-off's file, and ``eco_08270/Y`` 0.155 fF and 0.130 fF. With the flow's file, the
flat timing of the path that sign-off reports reads::

    371.2025 ^ u_buffer.reference_lane[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    1186.3160 ^ u_buffer.row_parity$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
    44.4787 1228.6501   clock reconvergence pessimism
    3.7502   slack (MET)

and sign-off's report reads::

    0.3674 ^ u_buffer.reference_lane[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    1.1659 ^ u_buffer.row_parity$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
    0.0442    1.2248   clock reconvergence pessimism
    0.0207   slack (MET)

Every stage of the path, the clock trees included, is 0.1 to 5.5 % slower in the flat
timing. Derates, uncertainty and setup time are the same in both. The flat timing's worst
path (+2.3 ps) takes a parallel branch through ``eco_08288``, which the extra capacitance
made slower than sign-off's branch.

Release 1.0 showed the same difference, but its worst figures came from different paths.
Sign-off's worst was ``u_lane0/scan_out[0]`` to ``scan_out[0]`` through the lane's timing
view (+81.3 ps), and the flat timing's worst was ``scan_in[12]`` into a scan flop of
``u_lane4`` (+84.1 ps). The worst path inside the top, ``u_sequencer.unused_credits[4]`` to
``u_sequencer.want_add``, was already 5.8 ps apart (flat +112.1 ps, sign-off +117.9 ps).
Release 1.1's worst path has 22 cells inside the top, several of them driving 10 to 22 fF,
so the difference adds up to 18 ps.

Sign-off's figure is the one to trust. Its parasitics are those that OpenRCX, for which the
rules file is calibrated, gives on the layout, and they are what the specification's limits
are judged on. No fault of the sign-off command was found.

Fix
---

``scripts/flat_timing.tcl`` now reads both levels' parasitics from the sign-off's extraction
(``build/signoff/LEVEL/parasitics/SS.spef`` at the slow corner and ``FF.spef`` at the fast
one). It fails when the file is missing or older than the level's netlist. The clock report,
the hand-off tables and the Liberty check still read ``final.spef`` through
``scripts/read_flat.tcl``.

With sign-off's parasitics, the flat timing gives the path that sign-off reports, stage by
stage within 0.4 ps::

    367.3601 ^ u_buffer.reference_lane[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    1166.1984 ^ u_buffer.row_parity$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
    44.2357 1224.8168   clock reconvergence pessimism
    20.4322   slack (MET)

Results
-------

Worst slack in ps. Sign-off's figures come from its ``sta.tsv`` files in run ``clean-3``.

===============================  =========  ===========  ==========
Figure                           Sign-off   Flat before  Flat after
===============================  =========  ===========  ==========
1.1, func setup, slow            +20.7      +2.3         +20.4
1.1, func setup, fast            +261.9     +256.9       +260.3
1.1, shift setup, slow           +4,459.7   +4,461.9     +4,459.7
1.1, shift setup, fast           +4,581.3   +4,582.7     +4,581.4
1.1, func hold, fast             +10.3      +9.9         +9.9
1.1, shift hold, fast            +11.6      +9.9         +9.9
1.0, func setup, slow            +81.3      +84.1        +87.5
1.0, unused_credits[4] to        +117.9     +112.1       +117.9
want_add, slow
1.0, func setup, fast            +263.0     +268.3       +269.0
1.0, shift setup, slow           +4,460.7   +4,463.0     +4,460.7
1.0, shift setup, fast           +4,581.8   +4,583.2     +4,581.8
1.0, func hold, fast             +9.8       +9.9         +9.8
===============================  =========  ===========  ==========

Release 1.0's slow func figure stays on ``scan_in[12]`` into ``u_lane4``, which sign-off
times against the lane's timing view. There, sign-off gives +249.3 ps, and for
``scan_out[0]`` +81.3 ps where the flat timing gives about +229 ps.

``make check-flat-timing-bad``, on release 1.1's layout with the fixed script, still fails
as it must::

    flat timing func slow: FAIL, setup wns -219.8 ps tns -337.5 ps, hold wns 28.9 ps tns 0.0 ps
    the check failed on the bad case, as it must

With a missing sign-off file, and with a netlist newer than sign-off's file, the check
stopped with ``flat design: FAIL, no sign-off parasitics newer than ...``.

Not checked
-----------

Neither extraction was compared with a field solver, so the physical error of either is not
known. The flat check now needs a sign-off run of both levels after the last layout change,
and its make prerequisites still name ``final.spef``. The flow's own timing reports, the
clock report and the hand-off tables still use the layout tool's extraction, which leaves
them about 9 % heavier in wire capacitance than sign-off.
