// Free-running bench clock
module bench_clock (
  input  var real period_ns,
  input  var real phase_ns,
  input  var real anchor_ns,
  input  logic run,
  output logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime next_edge;
  real     period;

  // Move to a new period on the grid that starts at anchor_ns, which every
  // clock of the bench shares. Each clock sees the change at its own next
  // edge, so without a common grid the lanes would leave a rate change with
  // phases that no longer follow phase_ns. The first new edge comes at least
  // half a period of the faster clock after this one.
  function automatic realtime following_edge(input logic rising);
    real shortest;
    realtime origin;

    if (period_ns == period) begin
      return next_edge + period / 2.0;
    end
    shortest = ((period_ns < period) ? period_ns : period) / 2.0;
    period = period_ns;
    origin = anchor_ns + phase_ns + (rising ? 0.0 : period / 2.0);
    return origin + $ceil(($realtime + shortest - origin) / period - 1.0e-6) * period;
  endfunction

  // Place every edge from the ideal edge time, so that a period finer than
  // the time precision still averages out right.
  initial begin
    clk = 1'b0;
    forever begin
      wait (run);
      period = period_ns;
      next_edge = $realtime + phase_ns;
      #(next_edge - $realtime);
      while (run) begin
        clk = 1'b1;
        next_edge = following_edge(1'b0);
        #(next_edge - $realtime);
        clk = 1'b0;
        next_edge = following_edge(1'b1);
        #(next_edge - $realtime);
      end
    end
  end

endmodule
