// Lane partition testbench
module rtm_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [2:0] RATE_2G5 = 3'd0;
  localparam logic [2:0] RATE_8G = 3'd2;
  localparam logic [39:0] IDLE_MARKER = {1'b1, 3'd7, 36'h0};

  // clocks
  real        core_period = 0.888889;
  real        line_period = 12.8;
  logic       core_clk = 1'b0;
  logic       rx_clk = 1'b0;
  logic       tx_clk = 1'b0;
  logic       clocks_run = 1'b0;

  // ports
  logic        core_rst_n;
  logic        rx_rst_n;
  logic        tx_rst_n;
  logic [31:0] rx_data;
  logic [31:0] tx_data;
  logic        tx_idle;
  logic [39:0] rx_word;
  logic [4:0]  rx_level;
  logic        rx_pop;
  logic [39:0] tx_word;
  logic        tx_valid;
  logic        tx_credit;
  logic [2:0]  skp_cmd;
  logic [2:0]  rate;
  logic        lane_flush;
  logic [15:0] status;
  logic [2:0]  scan_out;

  // receive line, bit 0 first
  logic        line_bits [$];
  logic [31:0] random_state = 32'h1F2E_3D4C;

  string       test_name;
  int          error_count = 0;

  initial begin
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (clocks_run);
    forever begin
      #(line_period / 2.0);
      rx_clk = ~rx_clk;
    end
  end

  initial begin
    wait (clocks_run);
    #(line_period / 8.0);
    forever begin
      #(line_period / 2.0);
      tx_clk = ~tx_clk;
    end
  end

  rtm_lane dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .tx_data(tx_data),
    .tx_idle(tx_idle),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_word(rx_word),
    .rx_level(rx_level),
    .rx_pop(rx_pop),
    .tx_word(tx_word),
    .tx_valid(tx_valid),
    .tx_credit(tx_credit),
    .skp_cmd(skp_cmd),
    .rate(rate),
    .lane_number(4'd0),
    .lane_flush(lane_flush),
    .status(status),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(3'b000),
    .scan_out(scan_out)
  );

  function automatic void report_error(input string text);
    error_count++;
    $display("%t ERROR %s", $realtime, text);
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Send the queued line bits, zeros once the queue is empty.
  always @(negedge rx_clk) begin
    logic [31:0] word;
    word = '0;
    for (int b = 0; b < 32 && line_bits.size() > 0; b++) begin
      word[b] = line_bits.pop_front();
    end
    rx_data <= word;
  end

  // 128b/130b blocks at 8 GT/s, header bit 0 first and symbols LSB first
  task automatic push_block(input logic [1:0] header, input logic [127:0] payload);
    line_bits.push_back(header[0]);
    line_bits.push_back(header[1]);
    for (int b = 0; b < 128; b++) begin
      line_bits.push_back(payload[b]);
    end
  endtask

  task automatic push_data_blocks(input int count);
    logic [127:0] payload;
    for (int k = 0; k < count; k++) begin
      payload = {next_random(), next_random(), next_random(), next_random()};
      push_block(2'b10, payload);
    end
  endtask

  task automatic push_eieos();
    logic [127:0] payload;
    for (int s = 0; s < 16; s++) begin
      payload[8*s +: 8] = (s % 2 == 1) ? 8'hFF : 8'h00;
    end
    push_block(2'b01, payload);
  endtask

  task automatic push_slip(input int bits);
    for (int b = 0; b < bits; b++) begin
      line_bits.push_back(next_random() & 1);
    end
  endtask

  // Start at a rate, with the receive reset held if asked, and wait for the
  // transmit FIFO to become ready.
  task automatic start(input logic [2:0] start_rate, input logic hold_rx_reset);
    rate = start_rate;
    line_period = (start_rate == RATE_8G) ? 4.0 : 12.8;
    rx_pop = 1'b0;
    tx_valid = 1'b0;
    tx_word = '0;
    skp_cmd = 3'b000;
    lane_flush = 1'b0;
    rx_data = '0;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    clocks_run = 1'b1;
    #(4.0 * line_period);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = !hold_rx_reset;
    wait_status(3, 1'b1, 40.0 * line_period, "transmit FIFO ready");
  endtask

  task automatic wait_status(input int bit_index, input logic value, input real timeout_ns, input string what);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (status[bit_index] !== value && $realtime < deadline) begin
      @(negedge core_clk);
    end
    if (status[bit_index] !== value) begin
      report_error($sformatf("%s: status[%0d] not %0d within %0.0f ns", what, bit_index, value, timeout_ns));
    end
  endtask

  task automatic flush_lane();
    @(posedge core_clk);
    #0.1;
    lane_flush = 1'b1;
    repeat (2) @(posedge core_clk);
    #0.1;
    lane_flush = 1'b0;
  endtask

  task automatic send_word(input logic [39:0] word);
    @(posedge core_clk);
    #0.1;
    tx_valid = 1'b1;
    tx_word = word;
    @(posedge core_clk);
    #0.1;
    tx_valid = 1'b0;
    tx_word = '0;
  endtask

  function automatic logic [39:0] data_word(input int k);
    return {1'b1, 3'd0, 4'h0, 32'h4A3C_B51D ^ (32'h1F2E_3D4C * 32'(k))};
  endfunction

  // runs

  // Reset the receive side of a ready FIFO, and release the reset just after
  // an rx_clk edge, once the core side has cleared and waits, not flushed.
  // Two edges release the reset
  // synchronizer, the third clears the write pointer and the fourth takes the
  // write side out of reset. The core side then needs its synchronizer, one
  // step of its phase and the status flop, so status[2] must rise within 6
  // core cycles of the fourth edge.
  task automatic run_rx_reset();
    realtime fourth_edge;
    realtime ready_at;

    start(RATE_2G5, 1'b0);
    wait_status(2, 1'b1, 40.0 * line_period, "receive FIFO ready");
    rx_rst_n = 1'b0;
    wait_status(2, 1'b0, 10.0 * line_period, "receive reset");
    #(10.0 * line_period);
    @(posedge rx_clk);
    #1.0;
    rx_rst_n = 1'b1;
    repeat (4) @(posedge rx_clk);
    fourth_edge = $realtime;
    ready_at = 0.0;
    for (int c = 0; c < 200 && ready_at == 0.0; c++) begin
      @(negedge core_clk);
      if (status[2] === 1'b1) begin
        ready_at = $realtime - core_period / 2.0;
      end
    end
    if (ready_at == 0.0) begin
      report_error("status[2] did not rise after the receive reset");
    end else begin
      $display("%t receive FIFO ready %0.2f ns after the fourth rx_clk edge", $realtime, ready_at - fourth_edge);
      if (ready_at - fourth_edge > 6.0 * core_period + 0.01) begin
        report_error($sformatf("status[2] rose %0.2f ns after the fourth rx_clk edge, limit %0.2f ns",
                               ready_at - fourth_edge, 6.0 * core_period));
      end
    end
  endtask

  // Wait for a stream to start and count the tx_clk cycles from its first
  // nonzero word to the rise of tx_idle.
  task automatic follow_stream(input int start_limit, output int start_cycles, output int data_cycles);
    start_cycles = 0;
    data_cycles = 0;
    while (tx_idle !== 1'b0 && start_cycles < start_limit) begin
      @(negedge tx_clk);
      start_cycles++;
    end
    if (tx_idle !== 1'b0) begin
      start_cycles = -1;
      return;
    end
    while (tx_idle === 1'b0 && tx_data == '0) begin
      @(negedge tx_clk);
    end
    while (tx_idle === 1'b0 && data_cycles < 64) begin
      data_cycles++;
      @(negedge tx_clk);
    end
  endtask

  // A lone word, its IDLE marker three tx_clk cycles later, so that the
  // transmit path has taken the word with nothing behind it: the stream must
  // start after 8 tx_clk cycles at most. Then four words and a marker at
  // once: 160 bits fill five words, and tx_idle rises right after them.
  task automatic run_tx_start();
    int start_cycles;
    int data_cycles;

    start(RATE_2G5, 1'b0);
    #(4.0 * line_period);
    send_word(data_word(0));
    #(3.0 * line_period);
    send_word(IDLE_MARKER);
    follow_stream(20, start_cycles, data_cycles);
    if (start_cycles < 0) begin
      report_error("a lone word and an IDLE marker did not start within 20 tx_clk cycles");
    end else begin
      $display("%t lone word started %0d tx_clk cycles after its marker, %0d words sent", $realtime, start_cycles,
               data_cycles);
      if (data_cycles != 2) begin
        report_error($sformatf("a 40-bit stream took %0d tx_data words, expected 2", data_cycles));
      end
    end

    #(4.0 * line_period);
    for (int k = 0; k < 4; k++) begin
      send_word(data_word(k));
    end
    send_word(IDLE_MARKER);
    follow_stream(20, start_cycles, data_cycles);
    if (start_cycles < 0) begin
      report_error("four words and an IDLE marker did not start within 20 tx_clk cycles");
    end else if (data_cycles != 5) begin
      report_error($sformatf("a 160-bit stream took %0d tx_data words, expected 5", data_cycles));
    end
  endtask

  // An all-zero line has neither a valid sync header nor an EIEOS, so the
  // aligner must not lock on it. An EIEOS then locks it at once.
  task automatic run_idle_line();
    realtime deadline;

    start(RATE_8G, 1'b0);
    deadline = $realtime + 600.0;
    while ($realtime < deadline) begin
      @(negedge core_clk);
      if (status[0] === 1'b1) begin
        report_error("locked on an all-zero line at 128b/130b");
        break;
      end
    end
    $display("%t 600 ns on an all-zero line", $realtime);
    push_eieos();
    push_data_blocks(8);
    wait_status(0, 1'b1, 200.0, "EIEOS after the idle line");
  endtask

  // Lock on an EIEOS, lose lock on four invalid sync headers, then send seven
  // valid headers and an invalid one. Lock needs eight valid headers in a row
  // at one offset, and the payload that follows is all ones, so no offset
  // can give a valid header for many blocks: the aligner must stay unlocked.
  task automatic run_header_hunt();
    realtime deadline;
    logic [127:0] payload;

    start(RATE_8G, 1'b0);
    push_data_blocks(2);
    push_eieos();
    push_data_blocks(4);
    wait_status(0, 1'b1, 400.0, "EIEOS lock");
    for (int k = 0; k < 4; k++) begin
      payload = {next_random(), next_random(), next_random(), next_random()};
      push_block(2'b11, payload);
    end
    push_data_blocks(7);
    push_block(2'b11, '1);
    for (int k = 0; k < 40; k++) begin
      push_block(2'b10, '1);
    end
    wait_status(0, 1'b0, 400.0, "four invalid headers");
    deadline = $realtime + 600.0;
    while ($realtime < deadline) begin
      @(negedge core_clk);
      if (status[0] === 1'b1) begin
        report_error("locked on seven valid sync headers and an invalid one");
        break;
      end
    end
    $display("%t unlocked through seven valid headers, an invalid one and 40 blocks of ones", $realtime);
    push_eieos();
    push_data_blocks(4);
    wait_status(0, 1'b1, 400.0, "EIEOS after the hunt");
  endtask

  // Two EIEOS in a row each move the block boundary, the second about four
  // rx_clk words after the first. A flush as soon as status[15] shows the
  // first move clears the bit, and the second move comes after the flush, so
  // status[15] must be set again.
  task automatic run_eieos_flush();
    realtime deadline;
    logic cleared;

    start(RATE_8G, 1'b0);
    push_data_blocks(2);
    push_eieos();
    push_data_blocks(16);
    wait_status(0, 1'b1, 400.0, "EIEOS lock");
    flush_lane();
    #20.0;
    if (status[15] !== 1'b0) begin
      report_error("status[15] not cleared by a flush");
    end

    push_slip(7);
    push_eieos();
    push_slip(3);
    push_eieos();
    push_data_blocks(16);
    wait_status(15, 1'b1, 400.0, "first EIEOS move");
    flush_lane();
    cleared = 1'b0;
    deadline = $realtime + 200.0;
    while ($realtime < deadline) begin
      @(negedge core_clk);
      if (status[15] === 1'b0) begin
        cleared = 1'b1;
      end
    end
    if (!cleared) begin
      report_error("status[15] not cleared by the flush between the moves");
    end
    if (status[15] !== 1'b1) begin
      report_error("status[15] clear after an EIEOS that moved the block boundary after the flush");
    end
    if (status[0] !== 1'b1) begin
      report_error("not locked after two EIEOS moves");
    end
  endtask

  // start and dispatch

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.888889;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "tx_start";
    end
    $timeformat(-9, 1, " ns", 12);
    $display("%t lane run %s, core_clk %0.6f ns", $realtime, test_name, core_period);
    case (test_name)
      "rx_reset": run_rx_reset();
      "tx_start": run_tx_start();
      "idle_line": run_idle_line();
      "header_hunt": run_header_hunt();
      "eieos_flush": run_eieos_flush();
      default: report_error($sformatf("unknown run %s", test_name));
    endcase
    #100.0;
    $display("%t %s finished, %0d errors", $realtime, test_name, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000.0;
    report_error("watchdog: the run did not finish in 20 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
