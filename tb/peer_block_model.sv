// Model of the three peer blocks
module peer_block_model
  import rtm_tb_pkg::*;
(
  input  logic       core_clk,
  input  logic [7:0] peer_out,
  output logic [7:0] peer_in_0,
  output logic [7:0] peer_in_1,
  output logic [7:0] peer_in_2
);

  timeunit 1ns;
  timeprecision 1ps;

  // Each peer follows this block's handshake a few cycles later, as the
  // other blocks of the retimer would when they see the same link.
  int          follow_delay [3] = '{2, 5, 9};
  logic [2:0]  hold_drain;
  logic [2:0]  other_rate;
  logic [2:0]  leader_port;
  logic [2:0]  decision;
  logic [7:0]  history [16];

  // decisions seen on peer_out
  logic [2:0]  announced [$];
  realtime     announced_time [$];

  initial begin
    hold_drain = '0;
    other_rate = '0;
    leader_port = '0;
    decision = '0;
    peer_in_0 = '0;
    peer_in_1 = '0;
    peer_in_2 = '0;
    for (int k = 0; k < 16; k++) begin
      history[k] = '0;
    end
  end

  function automatic logic [7:0] peer_word(input int peer);
    logic [7:0] word;

    word = {3'b000, history[follow_delay[peer]][4:0]};
    if (hold_drain[peer]) begin
      word[3] = 1'b0;
    end
    if (other_rate[peer]) begin
      word[2:0] = word[2:0] + 3'd1;
    end
    if (leader_port[peer]) begin
      word[7:5] = decision;
    end
    return word;
  endfunction

  always @(posedge core_clk) begin
    for (int k = 15; k > 0; k--) begin
      history[k] <= history[k - 1];
    end
    history[0] <= peer_out;
    if (peer_out[6:5] != 2'b00) begin
      announced.push_back(peer_out[7:5]);
      announced_time.push_back($realtime);
    end
  end

  // Drive on the falling edge, well inside the input budget.
  always @(negedge core_clk) begin
    peer_in_0 <= peer_word(0);
    peer_in_1 <= peer_word(1);
    peer_in_2 <= peer_word(2);
  end

  // One leader decision, {count bit, add, remove}, for exactly one cycle.
  task automatic send_decision(input logic count_bit, input logic add, input logic remove);
    @(posedge core_clk);
    decision = {count_bit, add, remove};
    @(negedge core_clk);
    @(posedge core_clk);
    decision = 3'b000;
  endtask

endmodule
