Lane and top after the testbench fixes
======================================

The first runs of the top-level testbench on the integrated design found faults on both
levels (runs ``lane-1`` and ``top-4`` were placed before them). The fixes that followed
changed the RTL of both levels: the 8b/10b aligner relocks off its symbol grid, the 8b/10b
receive FIFO arms only on the first TS1 or TS2 after a SKP ordered set, a transmit stream
starts once two words wait behind its head, REFILL ends on rows promised rather than on the
registered fill, a timeout in RELOCK re-flushes the lanes that remain, SKP decisions count
the fill plus the credits in use, and the 320-bit register after the SRAMs was removed so
that the boundary flops take the SRAM output directly. Both levels were synthesized and
placed again from the same scripts (``make all``) at commit 1e8b4d5.

Results
-------

==============================  =============  =============  =============  =============
Figure                          lane-1         lane-2         top-4          top-5
==============================  =============  =============  =============  =============
Instances (taps included)       17,190         17,297         17,542         16,364
Standard cell area              2,443.6 um2    2,451.6 um2    1,467.6 um2    1,309.8 um2
Utilization                     58.4 %         58.6 %         8.4 %          7.5 %
Setup, core_clk                 +153.6 ps      +98.3 ps       +43.8 ps       +30.0 ps
Setup, worst rx_clk             +177.3 ps      +78.0 ps       +71.9 ps       +225.8 ps
Setup, worst tx_clk             +114.8 ps      +108.8 ps      +130.3 ps      +193.8 ps
Hold, worst (ideal clocks)      +9.4 ps        -9.4 ps        +19.0 ps       +18.9 ps
SLVT share                      2.5 %          1.7 %          1.3 %          1.7 %
==============================  =============  =============  =============  =============

All figures are at the slow corner after detailed placement, with ideal clocks, the
specification's uncertainty and 5 % derates, so every clock is inside the target of about
-45 ps (core) and -50 ps (PHY clocks) with margin.

The worst lane paths are now the descrambler's LFSR step (``lfsr[20]`` to ``lfsr[16]``,
+78.0 ps on rx_clk), the transmit FIFO read into the 8b/10b encoder (+108.8 ps on tx_clk)
and the synchronized write pointer into the receive level (+98.3 ps on core_clk). The
top's worst path is unchanged in kind: ``u_buffer.reference_lane[2]`` to
``u_buffer.eios_written`` (+30.0 ps), which selects the lowest active lane's tag across the
die. Registering the selected tag near the middle of the north strip is the first change
to make if the clock tree eats this margin.

The top's register count fell from 1,779 to 1,492 with the read register gone. The SRAM
output now travels to the boundary flops above each lane in one cycle, and this path meets
at placement (it is not among the ten worst).

Last RTL of this round
----------------------

The aligner then gained the cancel of words of a block that an EIEOS cuts short (commit
6b8fe47), and both levels were placed once more from the same scripts:

==============================  =============  =============
Figure                          lane-3         top-6
==============================  =============  =============
Instances (taps included)       17,362         16,252
Standard cell area              2,457.0 um2    1,302.7 um2
Utilization                     58.7 %         7.5 %
Setup, core_clk                 +157.9 ps      +111.9 ps
Setup, worst rx_clk             +127.9 ps      +185.6 ps
Setup, worst tx_clk             +83.9 ps       +208.3 ps
Hold, worst (ideal clocks)      -7.8 ps        +19.0 ps
SLVT share                      1.4 %          1.2 %
==============================  =============  =============

The new cancel path is not among the worst. The lane's worst paths are now the transmit
FIFO read into the 8b/10b encoder (+83.9 ps on tx_clk), the EIEOS search of the aligner
(+127.9 ps on rx_clk) and the SKP editor's place count (+157.9 ps on core_clk). The swing
of the top's core_clk slack from +30.0 to +111.9 ps on the same top RTL comes from
placement alone, on the same ``u_buffer.reference_lane`` to ``u_buffer.eios_written``
path, so that path stays the first to pipeline.

Not checked
-----------

Hold is judged with ideal clocks only. The -9.4 ps (lane-2) and -7.8 ps (lane-3) in the lane are paths from the
core chain's ``scan_in[1]`` to the first flop of that chain, which has a zero minimum input
delay; hold repair after the clock tree is expected to take it. No clock tree, routing or
extraction was run.
