Lane FIFO depth and outline
===========================

The crossing FIFO depth (``FIFO_DEPTH``, 12 to 24) was to be chosen after the first
synthesis so that ``rtm_lane`` lands nearest 24,000 placed cells. Each depth was
synthesized at the slow corner and taken through scan swap, global placement, repair and
legalization in the same outline, from one snapshot of the RTL.

Cell counts
-----------

==========  =================  ===========  ===============  ============  ===========
Depth       Synthesized cells  Registers    Synthesized um2  Placed cells  Placed um2
==========  =================  ===========  ===============  ============  ===========
12          12,152             2,785        1,574            13,744        1,850
16          12,846             3,100        1,702            14,404        2,001
20          13,884             3,442        1,872            15,631        2,209
24          14,796             3,758        2,011            16,428        2,375
==========  =================  ===========  ===============  ============  ===========

Placed cells count every instance of the placed lane, taps and end caps included (916 of
them). The trials used the first outline (733 sites by 366 rows, 3,911 um2), so their
utilization is not that of the outline below.

Each four entries add about 1,000 cells, so no legal depth comes near 24,000. The depth
is set to 24, the nearest, and nothing was added to reach the planned size. The lane
holds about 60 % of the planned cells, and its flops are more than half of its area
(3,758 of 14,796 cells).

Note that ``rtm_lane`` and ``cobh_rtm`` must both default ``FIFO_DEPTH`` to 24, and the top
must instantiate the lanes without a parameter override, so that the hardened lane, the
top's RTL and the sign-off views agree. The make variable ``FIFO_DEPTH`` passes the same
value to synthesis.

Outline
-------

The outline is sized so that the routed partition reaches 62 %. The RTL grew after the
depth trials, so the outline follows the later synthesis at depth 24 (15,503 cells, 3,834
registers, 2,070 um2):

==================================================  ===========
Quantity                                             um2
==================================================  ===========
Synthesized cells                                    2,070
Scan swap (3,722 flops, 0.0729 um2 each)             +271
Global placement and repair buffers                  +103
Placed, after legalization                           2,444
Clock tree, hold and routing repair (about 6 %)      +145
Expected routed                                      2,589
==================================================  ===========

The plan allowed 15 % over the synthesized area for all of this. The scan swap alone adds
13 % here, since flops are half of the area, so the factor is taken as 1.25. The core is
then 2,070 x 1.25 / 0.62 = 4,174 um2. At 2.5:1 that is 40.9 um by 102.2 um, which
rounds to 757 sites of 0.054 um and 379 rows of 0.27 um (40.878 um by 102.33 um,
4,183 um2). A margin of 18 sites at each side and 4 rows at top and bottom keeps the pins
clear of the rails, so the lane outline is 42.822 um by 104.49 um.

The placed partition reaches 2,444 / 4,183 = 58.4 %, inside the window of the floorplan
check (62 % / 1.15 = 53.9 % up to 62 %), and the expected routed figure is 61.9 %.

The plan's 53 um by 132 um lane and 466 um by 170 um die followed from the estimate of
24,000 cells. The top's floorplan script sizes the top from the lane abstract: eight lanes
of 793 sites and seven channels of 111 sites (5.994 um) give a core 7,121 sites wide, and
11 rows of south strip, 387 rows of lane and 126 rows (34.02 um) of north strip give 524
rows. With margins of 40 sites and 8 rows the die is 388.9 um by 145.8 um.

Not checked
-----------

The 6 % for the clock tree, hold and routing repair is an estimate. It has to be checked
against the routed partition once clock tree synthesis and routing exist.
