Cobh-RTM integration notes
==========================

Cobh-RTM carries one direction of eight PCIe 5.0 lanes between the receive
and transmit PHYs, and an x16 retimer places four blocks, two for each
direction. In each direction one block takes link lanes 0 to 7 and the other
lanes 8 to 15. The block is a hard macro of eight lane partitions
(``u_lane0`` to ``u_lane7``) in lane order along the south edge, beside the
PHY, with the buffer SRAMs and the top logic along the north edge. This page
tells you how to place, feed, clock, connect and configure the four blocks.
Ports, registers and their behaviour are specified in "Cobh-RTM interfaces",
the port budgets in "Timing budgets", and scan in "Cobh-RTM test notes".

Every table on this page that holds a layout figure is written by
``make tables`` from the final files of the runs that it names, and is
rewritten after each rebuild.

Pins
----

Every signal pin is on M5. The PHY pins of lane *i* lie on the south edge
directly below ``u_lane<i>``, so the PHY lane should sit under that stretch
of the edge. The clocks, resets, register port, peer handshake and scan
ports lie on the north edge. The supply enters through the M9 straps, which
run the full height of the die.

.. include:: tables/pin_map.rst

Supply
------

The block has one supply (``VDD``, 0.7 V typical) and one ground (``VSS``).
The top carries the supply mesh on M6 to M9, with M8 and M9 straps of 2 um
every 10.8 um for each rail, and the partitions take their supply from the
top's M6 over their own M5 straps. The static IR drop was judged with the
supply fed from bumps on a 40 um checkerboard, ``VDD`` and ``VSS``
alternating, each bump's pad landing on the nearest M9 strap of its net. The
feed points below are the ones in the top's sign-off configuration. You must
feed the block at least this densely, because the drop budget of the top (2 %
of the 3 % a rail) holds only for this pattern. A 50 um checkerboard on an
earlier, weaker mesh gave 5.5 %.

Current is given at the typical corner from the gate-level activity of two
testbench runs, both on the routed netlists of both levels with their
extracted parasitics. The full-load window is sustained traffic on all eight
lanes at 32 GT/s (``workload``). The idle window has every lane in electrical
idle with its PHY clocks stopped (``idle_rate``). Each rail carries the whole
current, so the figure holds for ``VDD`` and for ``VSS``. The SRAM figures
rest on the kit's typical-only SRAM model and are estimates. Note that the
SRAM figure at full load is well above the 3 mW for each SRAM (15 mW for five)
that the IR drop analysis assumes, as the specification's limits ask, so
the drop near the SRAMs is larger than the sign-off figure if the model holds.

.. include:: tables/power.rst

Clock
-----

``core_clk`` enters on M7 near the middle of the north edge. The block's
trunk runs from the pin to a row of nine regional gates just south of it, and
matched branches run from the gates to the lanes' ``core_clk`` pins. All four
blocks must take ``core_clk`` from the same PLL, because the peer handshake is
timed as a synchronous interface on it. To balance the chip's tree over four
blocks, treat each block as one sink with the insertion delay below, measured
from the ``core_clk`` pin to every register and SRAM clock pin of the flat
design. The mean arrival is the point that every synchronous port budget of
the block counts from. ``rx_clk_<i>`` and ``tx_clk_<i>`` are not balanced
against anything outside the block, and their insertion is given only so that
you can check the PHY's own timing.

.. include:: tables/insertion.rst

The clock report with every region and the PHY trees is in "Cobh-RTM clock
report".

Peer handshake
--------------

Connect ``peer_out`` of each block to one of ``peer_in_0`` to ``peer_in_2`` of
each of the other three blocks. The order is free, but the two blocks of one
direction must name each other in ``CONTROL.partner``.

Each block assumes 450 ps outside its flops on every peer input and output,
counted from the mean ``core_clk`` arrival at those flops, and keeps
888.9 - 450 - 30 = 408.9 ps for its own part. The 450 ps on one side already
holds the other block's own part, so the share left to the chip between a
``peer_out`` pin and the ``peer_in`` pin of another block is one period less
the uncertainty and both blocks' actual own parts. That is
41.1 ps plus the setup slack of ``peer_out`` at the launching block and of
``peer_in`` at the capturing block. The chip's wire and buffers, and the
difference in ``core_clk`` arrival between the two blocks, must fit in it.
Both ports are held to a hold check against zero delay outside, so a wire
never breaks hold by itself. The capturing block's clock may however arrive
later than the launching block's by no more than the two hold slacks
together.

.. include:: tables/peer_route.rst

The neighbouring block can be across the die, so plan the route between the
two north edges with buffers and let the chip's clock tree keep the four
blocks' ``core_clk`` arrivals well within this share.

PHY and register port
---------------------

Each lane's ``rx_clk_<i>``, ``rx_data_<i>``, ``rx_idle_<i>``, ``rx_rst_n_<i>``,
``tx_clk_<i>``, ``tx_data_<i>``, ``tx_idle_<i>``, ``tx_rst_n_<i>`` and
``phy_rate_<i>`` connect to the PHY lane directly below the partition. The
receive and transmit budgets count from the ``rx_clk_<i>`` and ``tx_clk_<i>``
pins, so keep the PHY's clock and data routes to the block matched.
``phy_rate_<i>`` changes only while every transmitter is idle, and the PHY
must sample it as a level. ``reg_clk`` and the register port come from the
chip management controller and are budgeted at 5.0 ns outside.

Resets
------

Each clock domain has its own asynchronous, active-low reset, synchronized
inside the block (asserted at once, released after two edges of its clock).
The resets can come from any source and in any order, and you can reset one
domain alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Effect when asserted alone
   * - ``core_rst_n``
     - ``core_clk``
     - Registers, sequencer, buffer and credits reset, every transmitter
       goes idle and ``phy_rate_<i>`` returns to 0. The PHY must treat it as
       a link reset.
   * - ``reg_rst_n``
     - ``reg_clk``
     - Only the register port's ``reg_clk`` side. A request in flight is
       not acknowledged and must be issued again.
   * - ``rx_rst_n_<i>``
     - ``rx_clk_<i>``
     - Lane *i*'s receive path loses lock, and the sequencer restarts the
       whole block through relock and refill.
   * - ``tx_rst_n_<i>``
     - ``tx_clk_<i>``
     - Lane *i*'s transmitter goes idle, and the sequencer restarts the
       whole block.

A lane reset must be held for at least two edges of its own clock and two
edges of ``core_clk``. The register port answers only while the core domain
is out of reset, and a request made during a core reset waits until it ends.
"Cobh-RTM interfaces", section "Resets", gives every effect in full.

Configuration
-------------

Bring up the four blocks in this order:

#. Start ``core_clk`` and ``reg_clk`` with every reset asserted.
#. Release ``reg_rst_n`` and ``core_rst_n``. The sequencer starts in RELOCK
   with all lanes active at 2.5 GT/s and waits for the lanes to lock.
#. Write CONTROL in each block as the table below gives.
#. Release ``rx_rst_n_<i>`` and ``tx_rst_n_<i>`` once the PHY clocks run.
   The lanes lock on the training sequences, and the flush that follows in
   RELOCK applies ``lane_half``.

``lane_half`` selects the lane numbers 8 to 15 and is taken only at a flush.
The scrambler seed follows the lane number modulo 8, so it is the same in
both blocks. Lane *i* of a block must carry link lane *i*, or *i* + 8 in the
upper block, so route the PHY lanes in order. Lane reversal by the ports is
not supported, because the block would then read the requested rate of every
lane with another lane's seed (see "Cobh-RTM interfaces", port
``lane_number``). Write CONTROL before the lane resets end, so that the
pairing is in place before the link trains.

.. list-table::
   :header-rows: 1

   * - Field
     - Block for lanes 0 to 7
     - Block for lanes 8 to 15
   * - ``skp_leader``
     - 1
     - 0
   * - ``partner``
     - the ``peer_in`` port wired to the other block of this direction
     - the ``peer_in`` port wired to the other block of this direction
   * - ``lane_half``
     - 0
     - 1
   * - ``skp_paired`` (release 1.1)
     - 1
     - 0 (a follower ignores it)

In release 1.1 the leader decides only on SKP sets that both blocks have
marked, and sends each decision to the follower, so both edit the same set
(see "Cobh-RTM interfaces", section "SKP leader and follower"). With
``skp_paired`` at 0 the leader decides alone, as release 1.0 does, which
suits a block that has no partner. Change ``skp_leader``, ``skp_paired`` or
``partner`` only while the link is idle.

WATERMARK and RELOCK_TIMEOUT can stay at their reset values. A rate change
needs every peer to show drain_done with the same target rate, so configure
all four blocks before the link first leaves 2.5 GT/s.

Lane skew
---------

The sequencer forwards only when the lanes arm within a window that follows
the supported skew between lanes (2.5 ns at 32 GT/s, 5 ns at 16 GT/s and
6 ns at 8 GT/s, measured at the ``rx_data`` ports), as the specification
derives under "Lane skew". A link with more skew keeps relocking. L0s is not
supported at 2.5 and 5 GT/s. At 16 and 32 GT/s it needs each port to ask for
32 FTS more than its receiver needs, and at 8 GT/s 64 more, an N_FTS of 65 at
least (specification, section "Link sequencer").

Views
-----

``make handoff`` writes the hand-off set into ``build/handoff`` with a
manifest: the GDS, netlist and SPEF of both levels, the abstracts of the block
and of the lane partition, their Liberty views at the slow, typical and fast
corners, and the block's constraints for each mode. How the block's timing
model is written and checked is described in "Timing budgets", section "Block
timing model". The README lists what is still open before sign-off.
