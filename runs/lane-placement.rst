Lane placement
==============

The lane was taken from synthesis through the floorplan, scan swap, global placement,
scan stitching, repair and legalization in the outline of the FIFO depth record (757
sites by 379 rows), at ``FIFO_DEPTH`` 24. Timing is at the slow corner with ideal clocks,
30 ps of setup uncertainty and 5 % derates on cells and nets.

Results
-------

==========================  ==================
Figure                      Value
==========================  ==================
Instances (taps included)   17,190
Standard cell area          2,444 um2
Utilization                 58.4 %
Global placement overflow   0.099
SLVT share                  2.5 %
Setup, core_clk             +153.6 ps
Setup, rx_clk               +177.3 ps
Setup, tx_clk               +114.8 ps
Hold, worst                 +9.4 ps
Scan chains                 1,628 (rx), 1,727 (core), 367 (tx) flops
==========================  ==================

::

    clock core_clk setup wns 153.6
    clock rx_clk setup wns 177.3
    clock tx_clk setup wns 114.8
    standard cells 2443.6 um2, macros 0.0 um2, core 4183.0 um2, utilization 58.4 % of the core outside macros

Every clock meets the placed targets (-45 ps on core_clk, -50 ps on rx_clk and tx_clk)
with more than 100 ps to spare, before the clock tree. The 106 synchronizer flops
(``sync_q`` of sync_bit and reset_sync) stay plain flops and are left out of the chains.
Each chain has one clock, so no lockup latch is needed inside the partition.

Worst paths
-----------

The placed worst register paths of each clock (port paths left out), with the cells on
the path counted from the launching flop:

=========  ==========================================  ==========================================  ========  =========
Clock      Start                                       End                                         Cells     Slack
=========  ==========================================  ==========================================  ========  =========
tx_clk     ``u_tx_fifo.rd_addr[4]``                    ``u_tx_path.u_encoder.positive_q[1]``       23        +114.8 ps
core_clk   ``u_rx_fifo.g_pointer_sync[4]``             ``u_rx_fifo.rd_level[4]``                   14        +156.8 ps
           ``.u_wr_to_rd.sync_q[1]``
rx_clk     ``u_rx_path.u_aligner.u_barrel.out_data``   ``u_rx_path.u_decode.out_code_error[2]``    11        +179.8 ps
           ``[23]``
rx_clk     ``u_rx_path.u_os_detect.ahead_flags_1``     ``u_rx_path.u_os_detect.word_marker``       15        +182.2 ps
           ``[25]``
=========  ==========================================  ==========================================  ========  =========

Synthesis, whose estimate allows for a clock tree, put the 8b/10b decode path at -60 ps
(``u_rx_path.u_aligner.u_barrel.out_data[0]`` to ``u_rx_path.u_decode.out_code_error[0]``).
The decode reads the aligner's barrel output and computes code errors with running
disparity across all four symbols in one rx_clk cycle. The transmit encoder reads the
FIFO through a 24-way read multiplexer in the same cycle as its encoding, 23 cells deep
with the repair buffers, more than the 12 to 15 levels that the plan allows. Both meet
with ample margin at the slow corner here, so neither needs another stage for the placed
targets, but they are the first to split if the routed timing falls short.

Trial clock tree
----------------

To see how much of the margin the tree takes, one trial built a tree on the placed lane
(BUFx4 to BUFx12, clock wires on M5) and timed it with propagated clocks. This is not
part of the flow, and nothing was repaired after it.

==========  ===========  ===========  ===========
Clock       Insertion    Setup        Hold
==========  ===========  ===========  ===========
core_clk    196-199 ps   +123.1 ps    -26.8 ps
rx_clk      201-205 ps   +143.0 ps    -165.2 ps
tx_clk      128-130 ps   +108.9 ps    met
==========  ===========  ===========  ===========

Setup keeps more than 100 ps on every clock, so no RTL path needs another stage for the
placed targets. The rx_clk hold misses are the 32 ``u_rx_path.u_capture.data`` flops:
``rx_data`` is budgeted against the pin with 40 ps of hold, so these flops need about as
much delay as the rx_clk insertion. The core_clk miss is the ``SI`` of
``u_core_side.status[2]``, a scan hop between neighbours.

Not checked
-----------

Clock tree, hold repair, routing and parasitic extraction were not run, so the slacks
above have ideal clocks and placement wire estimates. Hold is not repaired at this stage.
