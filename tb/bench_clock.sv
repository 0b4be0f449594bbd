// Free-running bench clock
module bench_clock (
  input  var real period_ns,
  input  var real phase_ns,
  input  logic run,
  output logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime next_edge;

  // Place every edge from the ideal edge time, so that a period finer than
  // the time precision still averages out right.
  initial begin
    clk = 1'b0;
    forever begin
      wait (run);
      next_edge = $realtime + phase_ns;
      #(next_edge - $realtime);
      while (run) begin
        clk = 1'b1;
        next_edge += period_ns / 2.0;
        #(next_edge - $realtime);
        clk = 1'b0;
        next_edge += period_ns / 2.0;
        #(next_edge - $realtime);
      end
    end
  end

endmodule
