// Credit loop trace of lane 0
module credit_trace;

  timeunit 1ns;
  timeprecision 1ps;

  cobh_rtm_tb u_tb ();

  real trace_from_ns;
  real trace_to_ns;
  int  core_cycle;
  int  tx_cycle;

  initial begin
    if (!$value$plusargs("trace_from_ns=%f", trace_from_ns)) begin
      trace_from_ns = 3000.0;
    end
    if (!$value$plusargs("trace_to_ns=%f", trace_to_ns)) begin
      trace_to_ns = trace_from_ns + 40.0;
    end
    $display("credit trace of lane 0 from %0.1f to %0.1f ns", trace_from_ns, trace_to_ns);
    $display("core: cycle read_now rd_ptr read_pending top_tx_valid lane_tx_valid fifo_write wr_ptr wr_gray",
             " | wr_far_gray read_pending_lane tx_credit top_credit credits has_credit");
    $display("tx:   cycle rd_far_gray pop rd_ptr rd_gray head_valid take");
  end

  // Sample each side half a cycle after its edge, so that every flop shows the
  // value that it took at that edge.
  always @(posedge u_tb.core_clk) begin
    core_cycle++;
  end

  always @(negedge u_tb.core_clk) begin
    if ($realtime >= trace_from_ns && $realtime < trace_to_ns) begin
      $display("%t core %0d  %b %2d %b %b %b %b %2d %h | %h %b %b %b %2d %b", $realtime, core_cycle,
               u_tb.dut.u_buffer.read_now,
               u_tb.dut.u_buffer.read_pointer,
               u_tb.dut.u_buffer.read_pending,
               u_tb.dut.u_boundary0.tx_valid,
               u_tb.dut.u_lane0.u_core_side.tx_valid_q,
               u_tb.dut.u_lane0.u_tx_fifo.wr_accept,
               u_tb.dut.u_lane0.u_tx_fifo.wr_ptr,
               u_tb.dut.u_lane0.u_tx_fifo.wr_gray,
               u_tb.dut.u_lane0.u_tx_fifo.wr_far_gray,
               u_tb.dut.u_lane0.u_tx_fifo.wr_read_pending,
               u_tb.dut.u_lane0.u_core_side.tx_credit,
               u_tb.dut.u_boundary0.credit,
               u_tb.dut.u_buffer.credits[0],
               u_tb.dut.u_buffer.has_credit[0]);
    end
  end

  always @(posedge u_tb.tx_clk[0]) begin
    tx_cycle++;
  end

  always @(negedge u_tb.tx_clk[0]) begin
    if ($realtime >= trace_from_ns && $realtime < trace_to_ns) begin
      $display("%t tx   %0d  %h %b %2d %h %b %b", $realtime, tx_cycle,
               u_tb.dut.u_lane0.u_tx_fifo.rd_far_gray,
               u_tb.dut.u_lane0.u_tx_path.fifo_pop,
               u_tb.dut.u_lane0.u_tx_fifo.rd_ptr,
               u_tb.dut.u_lane0.u_tx_fifo.rd_gray,
               u_tb.dut.u_lane0.u_tx_path.head_valid,
               u_tb.dut.u_lane0.u_tx_path.take);
    end
  end

endmodule
