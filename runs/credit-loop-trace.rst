Credit loop trace
=================

The specification's loop table counted 9 core and 3 tx cycles from the RTL and added a
row of 2 core cycles, "not located in the RTL, seen in the testbench", to reach the 11
core cycles that the ``full_rate`` run and the ``workload`` latency pointed to. This
trace follows one word of lane 0 through every stage on the released RTL, so that each
cycle of the loop has a place.

The trace is ``make bench-trace RUN=full_rate FROM=2500 TO=4500``, a separate top
(``tb/credit_trace.sv``) around the testbench that prints lane 0 once a cycle, half a
cycle after each ``core_clk`` and ``tx_clk_0`` edge, so every flop shows what it took at
that edge. The window holds the first rows that the top reads after REFILL at 32 GT/s,
when the transmit FIFO is empty and nothing queues.

Trace
-----

Columns on ``core_clk``: cycle, ``read_now``, ``read_pointer``, ``read_pending`` (macro
output), the top's ``tx_valid`` flop, the lane's ``tx_valid_q`` flop, FIFO write,
``wr_ptr``, ``wr_gray``, then ``wr_far_gray`` (read pointer after its two
synchronizers), ``wr_read_pending``, ``tx_credit``, the top's credit flop, the credit
counter and ``has_credit``. Columns on ``tx_clk_0``: cycle, ``rd_far_gray`` (write
pointer after its two synchronizers), pop, ``rd_ptr``, ``rd_gray``, ``head_valid``,
``take``. The first flop of each synchronizer is not printed::

   2601.0 ns core 2929  1  0 0 0 0 0  0 0c | 0c 0 0 0 16 1
   2601.8 ns core 2930  1  1 1 0 0 0  0 0c | 0c 0 0 0 15 1
   2602.7 ns core 2931  1  2 1 1 0 0  0 0c | 0c 0 0 0 14 1
   2603.6 ns core 2932  1  3 1 1 1 1  0 0c | 0c 0 0 0 13 1
   2604.5 ns core 2933  1  4 1 1 1 1  1 0d | 0c 0 0 0 12 1
   2605.3 ns tx   409  0c 0  0 0c 0 0
   2605.4 ns core 2934  1  5 1 1 1 1  2 0f | 0c 0 0 0 11 1
   2606.2 ns tx   410  0d 1  0 0c 0 0
   2606.3 ns core 2935  1  6 1 1 1 1  3 0e | 0c 0 0 0 10 1
   2607.0 ns tx   411  0f 0  1 0d 1 0
   2607.2 ns core 2936  1  7 1 1 1 1  4 0a | 0c 0 0 0  9 1
   2608.1 ns core 2937  1  8 1 1 1 1  5 0b | 0d 1 0 0  8 1
   2608.9 ns core 2938  1  9 1 1 1 1  6 09 | 0d 0 1 0  7 1
   2609.8 ns core 2939  1 10 1 1 1 1  7 08 | 0d 0 0 1  6 1
   2610.7 ns core 2940  1 11 1 1 1 1  8 18 | 0f 1 0 0  6 1

The first word is read in cycle 2929 and its credit is back in the counter at the edge
that starts cycle 2940, where a read can spend it. The counter reads 6 in both 2939 and
2940, because the read of 2939 spent one credit and the returned one replaced it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Seen as
   * - core 2929
     - Row read decision
     - ``read_now`` 1, read pointer 0
   * - core 2930
     - Macro output register
     - ``read_pending`` 1
   * - core 2931
     - Top flop toward the lane
     - top ``tx_valid`` 1
   * - core 2932
     - Lane flop, SKP edit in the same cycle
     - ``tx_valid_q`` 1, FIFO write 1 at ``wr_ptr`` 0
   * - core 2933
     - FIFO write
     - ``wr_ptr`` 1, ``wr_gray`` 0d
   * - tx 409, 410
     - Write pointer through two ``tx_clk`` synchronizer flops
     - ``rd_far_gray`` 0d in 410, pop 1
   * - tx 411
     - Transmit head register, read pointer moves
     - ``head_valid`` 1, ``rd_ptr`` 1, ``rd_gray`` 0d
   * - core 2936, 2937
     - Read pointer through two ``core_clk`` synchronizer flops
     - ``wr_far_gray`` 0d in 2937, ``wr_read_pending`` 1
   * - core 2938
     - ``tx_credit`` flop
     - ``tx_credit`` 1
   * - core 2939
     - Top flop from the lane
     - top credit 1
   * - core 2940
     - Credit counter, next read decision
     - counter keeps 6, ``has_credit`` 1

Diagnosis
---------

Every edge of the loop is one of the table's stages: 4 core edges to the FIFO write, 3 tx
edges (two synchronizer flops and the head register) and 5 core edges (two
synchronizer flops, ``tx_credit``, the top flop and the counter). From the read decision
to the cycle that can spend the credit is 11 core cycles (9.8 ns). Core cycles 2934 and
2935 pass while the word and its pointer are on ``tx_clk``, 2.5 ns from the FIFO write
to the head register and 0.2 ns more to the next ``core_clk`` edge. Those are the 2 core
cycles that the table did not locate. They are the 3 tx cycles of its second row, counted
a second time in core cycles.

The two testbench results behind that row have other causes. The ``full_rate`` underrun
with 14 credits was measured before the SKP edit moved into the FIFO write cycle at
128b/130b, with one core cycle more in the loop (run record "Transmit credit count"). The
``workload`` latency fits a credit that becomes usable 6.5 core cycles after the
transmit FIFO read, where the stages give 4.5 on average. The extra time is a returned
credit waiting in the counter before a read spends it. In the ``workload`` run
(``make bench-trace RUN=workload FROM=5000 TO=7000``, 2,252 core cycles in the load
window) lane 0's counter held one credit or more in all but 29 cycles and two in 336,
1.1 on average, and no row was read in 283 cycles, while a row or another lane's credit
was missing.

Fix
---

The specification's loop table now places every stage, gives the stages at the worst
phase as 9 core and 3 tx cycles (11.0 ns), and lists the credit's wait in the counter at
32 GT/s (about 2 core cycles, 1.8 ns) as its own row. The sum that the credits and the
watermark rest on is unchanged, 12.8 ns and 12.6 words, so the 2.4-word transmit spare
and everything derived from it stand. The reference model's ``TimedCreditLoop`` has 3
forward stages and 2 return stages ahead of the counter, which matches the trace from
read decision to FIFO write and from ``tx_credit`` to the counter, and is unchanged. It
has no clock crossing, so the tx cycles are not in it.

==================================  ========================  ========================
Loop table                          Before                    After
==================================  ========================  ========================
Stages located                      9 core, 3 tx              9 core, 3 tx
Not located                         2 core                    none
Credit wait in the counter          not listed                about 2 core
Total at the worst phase            12.8 ns                   12.8 ns
Loop traced, read to read           not traced                11 core cycles (9.8 ns)
==================================  ========================  ========================

Not checked: the trace covers one phase of ``tx_clk_0`` against ``core_clk``. The worst
phase adds up to one tx and one core cycle to the two crossings, which the table covers
with 2 to 3 cycles each. The counter's wait was read on lane 0 only.
