Transmit credit count
=====================

With 16 credits a lane, the ``workload`` run read ``latency_ns`` 40.21 against the
specification's 40 ns limit (testbench at commit 353bd93). A trace showed the first credit
coming back after 11 reads, so the loop is about 12 core cycles and 16 credits leave four
to five words in each transmit FIFO. Fewer credits would shorten that queue, so the
testbench was built twice more with ``rtm_pkg::TX_CREDITS`` changed in a scratch copy of
the package, nothing else changed, and six runs each.

==============  ==============  ==================  ====================  ==================
Credits         ``latency_ns``  ``lane_gbps``       ``full_rate``         ``skew_tx_fast``
==============  ==============  ==================  ====================  ==================
16              40.21           31.997              pass, 0.9996          pass
15              37.33           32.005              FAIL, underrun        FAIL
14              38.65           31.980              FAIL, underrun        FAIL
==============  ==============  ==================  ====================  ==================

At 15 and 14 credits the ``full_rate`` run ended with ERRORS reading 00ffa400 and
00ff5b00, transmit underruns on three and five lanes, so the loop needs the full 16 when
``tx_clk`` reads one word a core cycle. ``skew_tx_fast`` failed its check that the fill
returns within the hysteresis (fill 3 against watermark 8), because SKP decisions count
the fill plus the credits in use and fewer credits move the fill down. The count stays at
16.

The latency miss was then traced to the testbench, whose PHY model let the lanes' streams
drift apart by up to 52 ns across trainings. With that fixed (commit 47813c4),
``latency_ns`` reads 38.33 at 16 credits, inside the limit.
