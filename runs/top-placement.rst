Top placement
=============

The top was synthesized with ``rtm_lane`` as a black box and placed with the eight lanes
as blocks from the lane's abstract and its slow-corner timing view, which was written from
the placed lane in a session with the slow libraries alone. The die is 388.9 um by
145.8 um. From the south it holds an 11-row strip for port buffers, the lanes in a row with
5.994 um channels, and a 34 um north strip with the five SRAMs flush with the north core
edge.

Results
-------

==============================  ====================  =============  =============  =============
Figure                          top-1                 top-2          top-3          top-4
==============================  ====================  =============  =============  =============
Boundary fences                 none                  north strip    north strip    16-row band
Lane chains joined              no                    no             yes            yes
Instances (taps included)       17,344                20,187         20,263         17,542
Standard cell area              1,459 um2             1,749 um2      1,748 um2      1,468 um2
Setup, core_clk                 +115.0 ps             +83.6 ps       +83.7 ps       +43.8 ps
Setup, worst rx_clk             +372.1 ps (lane 0)    +190.2 ps      +86.9 ps       +71.9 ps
Setup, worst tx_clk             +190.5 ps (lane 0)    +198.2 ps      +94.7 ps       +130.3 ps
Hold, worst                     +18.7 ps              +55.1 ps       +55.6 ps       +19.0 ps
SLVT share                      3.9 %                 5.9 %          6.2 %          1.3 %
==============================  ====================  =============  =============  =============

top-4 is the current floorplan, on a later top RTL than top-1 to top-3 (6,377 synthesized
cells), with die margins of 40 sites. Its worst core_clk path is inside the buffer, from
``u_buffer.reference_lane[2]`` to ``u_buffer.eios_written`` (+43.8 ps, 16 cells). The
reference lane selects one lane's tag across the width of the die, so seven of the 16
cells are repeaters and one gate takes 173 ps to drive the long wire. Registering the
selected tag near the middle would give this path back most of a cycle. The next paths
are ``u_buffer.reference_lane[1]`` to ``u_buffer.set_parity`` (+51.0 ps) and the lane 0
status read by the register port, ``u_boundary0.lane_status[10]`` to
``u_regs.read_data[10]`` (+57.8 ps). The worst rx_clk and tx_clk paths are the lane scan
outputs to their top ports (+71.9 ps), which have half the shift period outside.

Boundary registers
------------------

In top-1 the lane boundary registers were spread toward the middle of the die, up to
160 um from their lane (``u_boundary0`` reached x = 204 um over a lane at 2 to 44 um),
because the buffer control and the sequencer pull on them.

top-2 fenced each lane's boundary registers into an inclusive region over the whole height
of the north strip above its lane. The fences have to be made after the scan swap. A first
try made them before it, the swap replaced every flop, and the groups were left empty.
With the fences working, the boundary registers sat over their lanes, but legalization
keeps every other cell out of a fence, and the eight fences covered the north strip. Of
the top's other cells, 9,433 were legalized into the channels between the lanes and only
243 stayed in the north strip. Timing repair then added 1,750 to 1,960 buffers on the
long wires that this made.

top-4 fences each lane's boundary registers into a band of 16 rows (4.32 um) just above
the lane. All 896 boundary cells lie in their bands, over their own lanes, and 8,556 of
the other cells are in the north strip, 171 in the channels and 337 in the south strip
(port buffers).

Lane chains
-----------

The top's RTL leaves the lanes' ``scan_out`` open and ties the top's ``scan_out`` low, so
the stitch script joins each lane chain to its own top port (lane i drives bits 3i to
3i+2). In the first run with these joins (not in the table) the top ports were placed
anywhere along the north edge, and the path from ``u_lane7/scan_out[1]`` to
``scan_out[22]`` needed six repeaters and kept +12.5 ps against the 50 % budget of the
port. Each lane's scan pins now sit on the north edge over that lane.

Clock gates
-----------

The nine gates are placed by script in a row eight rows below the north core edge, at the
``core_clk`` pin, and held through global placement. Held as FIRM through legalization,
they failed the placement check (all nine gates outside a row), so the placement script
frees them for legalization only. In top-3 they were free during timing repair as well, and repair
moved them 45 um south to meet their enable logic in the channel between lanes 3 and 4.
In top-4 they are held again after legalization and stay at y = 141.2 to 141.8 um, and
global placement put the nine enable flops (``gate_enable[0]`` to ``gate_enable[8]``)
within 6 um of them.

Timing repair reports the gate enables as its worst endpoints, the enable of
``u_gate_lane7`` at -369 ps, and leaves them unchanged. The placed timing report of the
same database meets that check by +700 ps or more on every gate. The cause of the gap of
about 1 ns was not found. The repair may allow for the clock latency still to come behind
the gate, which is the known risk of an enable launched at full latency into a gate
clocked early. It has to be settled when the clock tree is built, where the enable flops
need a clock as early as their gates.

Netlist of the top
------------------

The top's RTL instantiates the lanes with ``#(.FIFO_DEPTH(FIFO_DEPTH))``. Synthesis keeps
the parameter on the black box, and the netlist reader of the layout stops on it with a
syntax error at the first ``rtm_lane`` instance. A hardened block must be instantiated with
no parameter override, so the RTL has to drop the override and set the default in
``rtm_lane`` to 24. All runs above used a copy of the RTL with the override removed.

Not checked
-----------

The early sign-off run on the placed top (``place.def`` with the three lane views) passes
lock, placement (taps), sdc, exceptions and constrained:

::

    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 92 s
    PASS  constrained  19 of 19 items passed, 92 s
    PASS  sdc          37 of 37 items passed, 93 s
    SIGNOFF PARTIAL cobh_rtm (not signed off): 5 passed; ...

The flow's own checks pass at the top for macros and supplies, but the layout tool's
``check_setup`` lists 24 unconstrained endpoints there, the ``core_rst_n``, ``rx_rst_n``
and ``tx_rst_n`` pins of the eight lanes. The lane's timing view turns the recovery checks
of the lane's reset synchronizers into setup and hold checks on these pins, and the top
bounds its reset ports by ``set_max_delay`` alone, with no input delay. Inside the lane
the same pins pass, because ``check_setup`` passes over pins with only recovery checks.
CI runs these checks on the lane alone, so this does not fail CI.

No clock tree, hold repair or routing. Timing across the lane boundary uses the lane's
placed view with ideal clocks, so neither the lane's clock latency nor flat timing is in
these figures. The top scan chain on core_clk runs through flops behind all nine gates and
the free clock with no lockup latch, which is safe only if the tree keeps the branches
balanced. Static IR drop of the M6 to M9 grid was not analysed.
