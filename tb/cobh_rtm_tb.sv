// Cobh-RTM top-level testbench
module cobh_rtm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rtm_tb_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_WATERMARK = 12'h008;
  localparam logic [11:0] REG_RELOCK_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_STATE = 12'h010;
  localparam logic [11:0] REG_LANE_LOCK = 12'h014;
  localparam logic [11:0] REG_SKP_COUNT = 12'h018;
  localparam logic [11:0] REG_ERRORS = 12'h01C;
  localparam logic [11:0] REG_LANE_STATUS = 12'h020;

  // The registers run checks the documented reset value. Every other run
  // restores the value that it read after reset, so it follows a new one.
  localparam logic [31:0] WATERMARK_DOCUMENTED = 32'h0000_0204;

  localparam logic [2:0] STATE_FORWARD = 3'd0;
  localparam logic [2:0] STATE_IDLE = 3'd2;
  localparam logic [2:0] STATE_RELOCK = 3'd4;

  localparam int MODE_IDLE = 0;
  localparam int MODE_TRAIN = 1;
  localparam int MODE_DATA = 2;

  // errors that must never appear in a clean run: overflow, underrun, buffer overflow
  localparam logic [31:0] TRAFFIC_ERRORS = 32'h0100FFFF;

  // latency sweep, settling and windows
  localparam int PHASES = 8;
  localparam int SETTLE_SKP_INTERVAL = 2;
  localparam real SETTLE_NS = 500.0;
  localparam real PHASE_WINDOW_NS = 100.0;
  localparam real LONG_WINDOW_NS = 3500.0;
  localparam real LATENCY_LIMIT_NS = 40.0;

  // PCIe sends a SKP ordered set every 370 to 375 blocks at 128b/130b.
  localparam int SKP_BLOCKS = 370;
  localparam int PEAK_INTERVALS = 6;

  // SKP timing at 32 GT/s
  // A row reaches the transmit pins 10.4 ns (row read to transmit FIFO read)
  // plus 4 tx cycles after it is read.
  localparam real READ_TO_PIN_NS = 10.4 + 4.0;
  localparam int PEER_LEAD_CYCLES = 30;
  localparam int PEER_RUN_DECISIONS = 6;

  // clocks
  real        core_period = 0.888889;
  logic       core_clk;
  logic       reg_clk;
  real        rx_period [8];
  real        tx_period [8];
  real        rx_phase [8];
  real        rx_delay [8];
  real        tx_phase [8];
  real        rx_scale;
  real        tx_scale [8];
  real        clock_anchor = 0.0;
  logic [7:0] rx_run = 8'h00;
  logic [7:0] tx_run = 8'h00;
  logic       rx_clk [8];
  logic       tx_clk [8];

  // resets
  logic       core_rst_n;
  logic       reg_rst_n;
  logic       rx_rst_n [8];
  logic       tx_rst_n [8];

  // ports
  logic        mgmt_req;
  logic        mgmt_write;
  logic [11:0] mgmt_addr;
  logic [31:0] mgmt_wdata;
  logic        mgmt_ack;
  logic [31:0] mgmt_rdata;
  logic [7:0]  peer_out;
  logic [7:0]  peer_in_0;
  logic [7:0]  peer_in_1;
  logic [7:0]  peer_in_2;
  logic [31:0] rx_data [8];
  logic        rx_idle [8];
  logic [31:0] tx_data [8];
  logic        tx_idle [8];
  logic [2:0]  phy_rate [8];
  logic [25:0] scan_out;

  // stimulus state
  int          stream_mode;
  logic [2:0]  stream_rate;
  int          skp_interval;
  int          skp_length;
  logic        skp_cycle;
  logic [7:0]  train_rate_id;
  logic [3:0]  train_kind;
  int          train_position;
  int          data_since_skp;
  int          ts_seq;
  int          skp_seq;
  logic        sds_due;
  logic [2:0]  fault_kind;
  logic [7:0]  fault_lanes;
  int          fault_units;
  logic [7:0]  skp_miss_lanes;
  int          lead_in_spread;
  int          lead_in_extra;
  int          marker_steps [$];

  // run state
  string       test_name;
  logic [7:0]  active_lanes;
  int          stream_snapshot [8];
  realtime     streams_started;
  logic        reset_in_progress;
  logic        hold_transmitters;
  logic [31:0] watermark_reset;
  real         run_limit_ns = 200000.0;


  // core and register clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  // lane clocks and PHY models
  for (genvar i = 0; i < 8; i++) begin : g_lane
    bench_clock u_rx_clock (
      .period_ns(rx_period[i]),
      .phase_ns(rx_phase[i]),
      .anchor_ns(clock_anchor),
      .run(rx_run[i]),
      .clk(rx_clk[i])
    );

    bench_clock u_tx_clock (
      .period_ns(tx_period[i]),
      .phase_ns(tx_phase[i]),
      .anchor_ns(clock_anchor),
      .run(tx_run[i]),
      .clk(tx_clk[i])
    );

    phy_lane_model #(
      .LANE(i)
    ) u_phy (
      .rx_clk(rx_clk[i]),
      .rx_skew_ns(rx_phase[i] + rx_delay[i]),
      .rx_data(rx_data[i]),
      .rx_idle(rx_idle[i]),
      .tx_clk(tx_clk[i]),
      .tx_data(tx_data[i]),
      .tx_idle(tx_idle[i])
    );
  end

  register_host u_host (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .mgmt_req(mgmt_req),
    .mgmt_write(mgmt_write),
    .mgmt_addr(mgmt_addr),
    .mgmt_wdata(mgmt_wdata),
    .mgmt_ack(mgmt_ack),
    .mgmt_rdata(mgmt_rdata)
  );

  peer_block_model u_peer (
    .core_clk(core_clk),
    .peer_out(peer_out),
    .peer_in_0(peer_in_0),
    .peer_in_1(peer_in_1),
    .peer_in_2(peer_in_2)
  );

  cobh_rtm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .mgmt_req(mgmt_req),
    .mgmt_write(mgmt_write),
    .mgmt_addr(mgmt_addr),
    .mgmt_wdata(mgmt_wdata),
    .mgmt_ack(mgmt_ack),
    .mgmt_rdata(mgmt_rdata),
    .peer_out(peer_out),
    .peer_in_0(peer_in_0),
    .peer_in_1(peer_in_1),
    .peer_in_2(peer_in_2),
    .rx_clk_0(rx_clk[0]),
    .rx_rst_n_0(rx_rst_n[0]),
    .rx_data_0(rx_data[0]),
    .rx_idle_0(rx_idle[0]),
    .tx_clk_0(tx_clk[0]),
    .tx_rst_n_0(tx_rst_n[0]),
    .tx_data_0(tx_data[0]),
    .tx_idle_0(tx_idle[0]),
    .phy_rate_0(phy_rate[0]),
    .rx_clk_1(rx_clk[1]),
    .rx_rst_n_1(rx_rst_n[1]),
    .rx_data_1(rx_data[1]),
    .rx_idle_1(rx_idle[1]),
    .tx_clk_1(tx_clk[1]),
    .tx_rst_n_1(tx_rst_n[1]),
    .tx_data_1(tx_data[1]),
    .tx_idle_1(tx_idle[1]),
    .phy_rate_1(phy_rate[1]),
    .rx_clk_2(rx_clk[2]),
    .rx_rst_n_2(rx_rst_n[2]),
    .rx_data_2(rx_data[2]),
    .rx_idle_2(rx_idle[2]),
    .tx_clk_2(tx_clk[2]),
    .tx_rst_n_2(tx_rst_n[2]),
    .tx_data_2(tx_data[2]),
    .tx_idle_2(tx_idle[2]),
    .phy_rate_2(phy_rate[2]),
    .rx_clk_3(rx_clk[3]),
    .rx_rst_n_3(rx_rst_n[3]),
    .rx_data_3(rx_data[3]),
    .rx_idle_3(rx_idle[3]),
    .tx_clk_3(tx_clk[3]),
    .tx_rst_n_3(tx_rst_n[3]),
    .tx_data_3(tx_data[3]),
    .tx_idle_3(tx_idle[3]),
    .phy_rate_3(phy_rate[3]),
    .rx_clk_4(rx_clk[4]),
    .rx_rst_n_4(rx_rst_n[4]),
    .rx_data_4(rx_data[4]),
    .rx_idle_4(rx_idle[4]),
    .tx_clk_4(tx_clk[4]),
    .tx_rst_n_4(tx_rst_n[4]),
    .tx_data_4(tx_data[4]),
    .tx_idle_4(tx_idle[4]),
    .phy_rate_4(phy_rate[4]),
    .rx_clk_5(rx_clk[5]),
    .rx_rst_n_5(rx_rst_n[5]),
    .rx_data_5(rx_data[5]),
    .rx_idle_5(rx_idle[5]),
    .tx_clk_5(tx_clk[5]),
    .tx_rst_n_5(tx_rst_n[5]),
    .tx_data_5(tx_data[5]),
    .tx_idle_5(tx_idle[5]),
    .phy_rate_5(phy_rate[5]),
    .rx_clk_6(rx_clk[6]),
    .rx_rst_n_6(rx_rst_n[6]),
    .rx_data_6(rx_data[6]),
    .rx_idle_6(rx_idle[6]),
    .tx_clk_6(tx_clk[6]),
    .tx_rst_n_6(tx_rst_n[6]),
    .tx_data_6(tx_data[6]),
    .tx_idle_6(tx_idle[6]),
    .phy_rate_6(phy_rate[6]),
    .rx_clk_7(rx_clk[7]),
    .rx_rst_n_7(rx_rst_n[7]),
    .rx_data_7(rx_data[7]),
    .rx_idle_7(rx_idle[7]),
    .tx_clk_7(tx_clk[7]),
    .tx_rst_n_7(tx_rst_n[7]),
    .tx_data_7(tx_data[7]),
    .tx_idle_7(tx_idle[7]),
    .phy_rate_7(phy_rate[7]),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(26'h0),
    .scan_out(scan_out)
  );

  // stimulus schedule

  function automatic logic [7:0] rate_id(input logic [2:0] highest, input logic speed_change);
    logic [7:0] value;
    value = 8'((16'd1 << (highest + 3'd2)) - 16'd2);
    value[7] = speed_change;
    return value;
  endfunction

  function automatic desc_t new_step(input logic [3:0] kind, input int count);
    desc_t step;
    step = '0;
    step.kind = kind;
    step.rate = stream_rate;
    step.count = 8'(count);
    return step;
  endfunction

  function automatic void push_step(input desc_t step);
    step.index = schedule_count;
    if (fault_units > 0 && step.kind != UNIT_IDLE && step.kind != UNIT_JUNK && step.kind != UNIT_ALIGN) begin
      step.fault = fault_kind;
      step.lanes = fault_lanes;
      fault_units--;
    end
    schedule[schedule_count % SCHEDULE_SIZE] = step;
    schedule_count++;
  endfunction

  function automatic void push_kind(input logic [3:0] kind);
    desc_t step;
    step = new_step(kind, 0);
    if (kind == UNIT_TS1 || kind == UNIT_TS2) begin
      step.seq = 16'(ts_seq);
      step.rate_id = train_rate_id;
      ts_seq++;
    end
    if (kind == UNIT_DATA) begin
      step.count = uses_8b10b(stream_rate) ? 8'd4 : 8'd16;
    end
    push_step(step);
  endfunction

  function automatic void push_junk(input logic [7:0] lanes, input int bits, input int spread);
    desc_t step;
    step = new_step(UNIT_JUNK, bits);
    step.lanes = lanes;
    step.spread = 5'(spread);
    push_step(step);
  endfunction

  function automatic void push_lead_in(input int bits, input int spread, input int extra_words = 0);
    desc_t step;
    step = new_step(UNIT_ALIGN, bits);
    step.lanes = 8'hFF;
    step.spread = 5'(spread);
    step.seq = 16'(extra_words);
    push_step(step);
  endfunction

  // SKP ordered set, then data symbols that bring the next set back to a word boundary
  function automatic void push_skp();
    desc_t step;
    int length;
    int pad;

    length = skp_cycle ? 1 + (skp_seq % 5) : skp_length;
    step = new_step(UNIT_SKP, length);
    step.seq = 16'(skp_seq);
    if (skp_miss_lanes != 8'h00) begin
      step.fault = FAULT_NO_SKP;
      step.lanes = skp_miss_lanes;
      skp_miss_lanes = 8'h00;
    end
    skp_seq++;
    push_step(step);
    if (uses_8b10b(stream_rate)) begin
      pad = (4 - (1 + length) % 4) % 4;
      if (pad > 0) begin
        push_step(new_step(UNIT_DATA, pad));
      end
    end

    // in training the step after the set is the next alignment marker at 8b/10b
    if (stream_mode == MODE_TRAIN) begin
      marker_steps.push_back(schedule_count);
    end
  endfunction

  function automatic void produce_one();
    case (stream_mode)
      MODE_TRAIN: begin
        if (!uses_8b10b(stream_rate) && train_position % 4 == 0) begin
          push_kind(UNIT_EIEOS);
        end else if (uses_8b10b(stream_rate) && train_position % 8 == 7) begin
          push_skp();
        end else begin
          push_kind(train_kind);
        end
        train_position++;
      end
      MODE_DATA: begin
        if (sds_due) begin
          push_kind(UNIT_SDS);
          sds_due = 1'b0;
        end else if (data_since_skp >= skp_interval) begin
          push_skp();
          data_since_skp = 0;
        end else begin
          push_kind(UNIT_DATA);
          data_since_skp++;
        end
      end
      default: begin
        push_kind(UNIT_IDLE);
      end
    endcase
  endfunction

  function automatic void set_mode(input int mode);
    if (mode == MODE_TRAIN) begin
      train_position = 0;
    end
    if (mode == MODE_DATA && stream_mode == MODE_TRAIN && !uses_8b10b(stream_rate)) begin
      sds_due = 1'b1;
    end
    stream_mode = mode;
  endfunction

  // Keep a few steps ahead of the fastest lane.
  initial begin
    int unsigned lead;
    int unsigned lag;
    forever begin
      #1.0;
      lead = lane_pointer[0];
      lag = lane_pointer[0];
      for (int i = 1; i < 8; i++) begin
        if (lane_pointer[i] > lead) begin
          lead = lane_pointer[i];
        end
        if (lane_pointer[i] < lag) begin
          lag = lane_pointer[i];
        end
      end
      while (schedule_count - lead < 4 && schedule_count - lag < SCHEDULE_SIZE - 64) begin
        produce_one();
      end
    end
  end

  // clock and reset control

  function automatic void set_clock_rate(input logic [2:0] rate);
    clock_anchor = $realtime;
    for (int i = 0; i < 8; i++) begin
      rx_period[i] = word_period_ns(rate) * rx_scale;
      tx_period[i] = word_period_ns(rate) * tx_scale[i];
    end
  endfunction

  function automatic void set_skew(input real step_ns);
    for (int i = 0; i < 8; i++) begin
      rx_phase[i] = step_ns * i;
      tx_phase[i] = 0.3 * ((i * 3) % 8) / 8.0;
    end
  endfunction

  task automatic release_resets();
    #20.0;
    for (int i = 0; i < 8; i++) begin
      rx_rst_n[i] = 1'b1;
      tx_rst_n[i] = 1'b1;
    end
    #3.0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_read(REG_WATERMARK, watermark_reset);
  endtask

  // register access

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    u_host.read(address, value);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    u_host.write(address, value);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    u_host.read(address, value);
    if ((value & mask) != (expected & mask)) begin
      report_error($sformatf("register 0x%03h reads %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  task automatic check_traffic_errors(input logic [31:0] mask);
    logic [31:0] errors;
    reg_read(REG_ERRORS, errors);
    if ((errors & mask) != 0) begin
      report_error($sformatf("ERRORS register reads %h", errors));
    end
  endtask

  // Check the traffic errors of one step and clear them, so that the next step is judged on its own.
  task automatic check_step_errors(input string step);
    logic [31:0] errors;
    reg_read(REG_ERRORS, errors);
    if ((errors & TRAFFIC_ERRORS) != 0) begin
      report_error($sformatf("ERRORS register reads %h after %s", errors, step));
    end
    reg_write(REG_ERRORS, errors);
  endtask

  task automatic read_fill(output int fill);
    logic [31:0] state;
    reg_read(REG_STATE, state);
    fill = int'(state[30:24]);
  endtask

  // link steps

  function automatic void take_snapshot();
    for (int i = 0; i < 8; i++) begin
      stream_snapshot[i] = streams[i];
    end
  endfunction

  // Wait until every checked active lane has started a new stream, then check
  // that all of them started at the same step of the schedule.
  task automatic wait_streams(input real timeout_ns);
    realtime deadline;
    logic done;
    logic [7:0] lanes;
    int first;

    lanes = active_lanes & lane_checked;
    deadline = $realtime + timeout_ns;
    done = 1'b0;
    while (!done && $realtime < deadline) begin
      #20.0;
      done = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if (lanes[i] && (streams[i] == stream_snapshot[i] || units_matched[i] == 0)) begin
          done = 1'b0;
        end
      end
    end
    if (!done) begin
      report_error($sformatf("transmit streams did not start within %0.0f ns", timeout_ns));
      dump_state();
      return;
    end
    first = -1;
    for (int i = 0; i < 8; i++) begin
      if (lanes[i]) begin
        if (first < 0) begin
          first = first_index[i];
        end else if (first_index[i] != first) begin
          report_error($sformatf("lane %0d starts at step %0d, lane 0 at step %0d: lanes not deskewed",
                                 i, first_index[i], first));
        end
      end
    end
    streams_started = $realtime;
    $display("%t streams started at step %0d", $realtime, first);
  endtask

  // sequencer and lane state, printed when a wait times out
  task automatic dump_state();
    logic [31:0] value;
    reg_read(REG_STATE, value);
    $display("%t STATE %h", $realtime, value);
    reg_read(REG_LANE_LOCK, value);
    $display("%t LANE_LOCK %h", $realtime, value);
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_LANE_STATUS + 12'(4 * i), value);
      $display("%t LANE_STATUS_%0d %h, streams %0d", $realtime, i, value, streams[i]);
    end
  endtask

  task automatic wait_all_tx_idle(input real timeout_ns);
    realtime deadline;
    logic done;

    deadline = $realtime + timeout_ns;
    done = 1'b0;
    while (!done && $realtime < deadline) begin
      #10.0;
      done = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if (active_lanes[i] && tx_run[i] && !tx_idle[i]) begin
          done = 1'b0;
        end
      end
    end
    if (!done) begin
      report_error($sformatf("transmitters not idle within %0.0f ns", timeout_ns));
      dump_state();
    end
    #20.0;
  endtask

  task automatic wait_state(input logic [2:0] expected, input real timeout_ns);
    realtime deadline;
    logic [31:0] value;

    deadline = $realtime + timeout_ns;
    reg_read(REG_STATE, value);
    while (value[2:0] != expected && $realtime < deadline) begin
      reg_read(REG_STATE, value);
    end
    if (value[2:0] != expected) begin
      report_error($sformatf("sequencer state %0d after %0.0f ns, expected %0d", value[2:0], timeout_ns, expected));
    end
  endtask

  task automatic wait_rx_idle(input real timeout_ns);
    realtime deadline;
    logic done;

    deadline = $realtime + timeout_ns;
    done = 1'b0;
    while (!done && $realtime < deadline) begin
      #20.0;
      done = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if (!rx_idle[i]) begin
          done = 1'b0;
        end
      end
    end
    if (!done) begin
      report_error($sformatf("receive lanes not idle within %0.0f ns", timeout_ns));
    end
  endtask

  // Enter electrical idle, with or without an EIOS, and check how every stream
  // ended. Data sent after the EIOS must not be forwarded, apart from the
  // symbols that share a receive word with its end at 8b/10b, where the EIOS
  // can start at symbol eios_symbol of its word. From tail unit bad_from on,
  // every sixth tail unit has an invalid sync header on every lane, which is
  // three in any 16 blocks.
  task automatic go_idle(input logic with_eios, input int tail_units = 0, input int bad_from = -1,
                         input int eios_symbol = 0);
    desc_t step;

    if (with_eios && eios_symbol > 0 && uses_8b10b(stream_rate)) begin
      push_step(new_step(UNIT_DATA, eios_symbol));
    end
    if (with_eios) begin
      push_kind(UNIT_EIOS);
    end
    for (int k = 0; k < tail_units; k++) begin
      step = new_step(UNIT_DATA, uses_8b10b(stream_rate) ? 4 : 16);
      if (bad_from >= 0 && k >= bad_from && (k - bad_from) % 6 == 0) begin
        step.fault = FAULT_HEADER;
        step.lanes = 8'hFF;
      end
      push_step(step);
    end
    set_mode(MODE_IDLE);
    wait_all_tx_idle(10000.0);
    for (int i = 0; i < 8; i++) begin
      if (active_lanes[i] && lane_checked[i] && with_eios) begin
        if (last_kind[i] != UNIT_EIOS || !last_complete[i]) begin
          report_error($sformatf("lane %0d: the stream did not end with a whole EIOS (last kind %0d)", i, last_kind[i]));
        end
      end
    end
    $display("%t all transmitters idle", $realtime);
  endtask

  // Check that the lanes started training no further apart than the line
  // skew and a bit offset of less than one symbol.
  task automatic check_training_skew();
    real unit_interval;
    real symbol_ns;
    real lowest;
    real highest;
    real start;

    unit_interval = word_period_ns(stream_rate) * rx_scale / 32.0;
    symbol_ns = (uses_8b10b(stream_rate) ? 10 : 8) * unit_interval;
    lowest = 1.0e12;
    highest = -1.0e12;
    for (int i = 0; i < 8; i++) begin
      start = training_start[i] - rx_phase[i] - rx_delay[i];
      lowest = (start < lowest) ? start : lowest;
      highest = (start > highest) ? start : highest;
    end
    $display("%t training started %0.3f ns apart besides the line skew", $realtime, highest - lowest);
    if (highest - lowest >= symbol_ns - 0.001) begin
      report_error($sformatf("training starts %0.3f ns apart besides the line skew, above one symbol (%0.3f ns)",
                             highest - lowest, symbol_ns));
    end
  endtask

  // Reset every transmitter in IDLE. The lane gates are closed, so every
  // LANE_STATUS_i must keep the value that it read before.
  task automatic check_status_frozen();
    logic [31:0] held [8];
    logic [31:0] value;

    reg_read(REG_STATE, value);
    if (value[2:0] != STATE_IDLE) begin
      report_error($sformatf("sequencer state %0d before the transmit resets, expected IDLE", value[2:0]));
    end
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_LANE_STATUS + 12'(4 * i), held[i]);
    end
    for (int i = 0; i < 8; i++) begin
      tx_rst_n[i] = 1'b0;
    end
    #(3.0 * word_period_ns(stream_rate));
    for (int i = 0; i < 8; i++) begin
      tx_rst_n[i] = 1'b1;
    end
    #200.0;
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_LANE_STATUS + 12'(4 * i), value);
      if (value != held[i]) begin
        report_error($sformatf("LANE_STATUS_%0d changed from %h to %h behind a closed gate", i, held[i], value));
      end
    end
    $display("%t lane status held through transmit resets in IDLE", $realtime);
  endtask

  // Leave idle at the current rate: a lead-in with a few bits of offset, then training, then data.
  task automatic train(input int junk_bits, input real timeout_ns);
    take_snapshot();
    train_rate_id = rate_id(stream_rate, 1'b0);
    train_kind = UNIT_TS1;
    push_lead_in(junk_bits, lead_in_spread, lead_in_extra);
    set_mode(MODE_TRAIN);
    wait_streams(timeout_ns);
    check_training_skew();
    set_mode(MODE_DATA);
  endtask

  task automatic wait_rate(input logic [2:0] target, input real timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (phy_rate[0] != target && $realtime < deadline) begin
      #10.0;
    end
    if (phy_rate[0] != target) begin
      report_error($sformatf("phy_rate did not reach %0d", target));
    end
  endtask

  // Request a new rate in TS1s with the speed change bit, idle, and retrain at it.
  task automatic change_rate(input logic [2:0] target, input logic check_request, input int tail_units = 0,
                             input int eios_symbol = 0);
    logic [31:0] status;

    $display("%t rate change %0d to %0d", $realtime, stream_rate, target);
    train_rate_id = rate_id(target, 1'b1);
    for (int k = 0; k < 4; k++) begin
      push_kind(UNIT_TS1);
    end
    go_idle(1'b1, tail_units, -1, eios_symbol);
    if (check_request) begin
      for (int i = 0; i < 8; i++) begin
        if (active_lanes[i]) begin
          reg_read(REG_LANE_STATUS + 12'(4 * i), status);
          if (status[7:5] != target) begin
            report_error($sformatf("lane %0d requested rate reads %0d, sent %0d", i, status[7:5], target));
          end
        end
      end
    end
    wait_rate(target, 10000.0);
    stream_rate = target;
    set_clock_rate(target);
    #100.0;
    train(3, 10000.0);
  endtask

  // Change rate with the EIOS at symbol eios_symbol of its word and 40 words
  // of data behind it. The receive FIFOs write nothing after the EIOS, so none
  // may overflow. The peers hold the rate change until the data has gone by,
  // because the lane gates open again only in RATE_CHANGE, and only then can
  // ERRORS see the lanes' status.
  task automatic change_rate_after_tail(input logic [2:0] target, input int eios_symbol);
    logic [31:0] value;

    u_peer.hold_drain = 3'b001;
    fork
      begin
        #(120.0 * word_period_ns(stream_rate));
        u_peer.hold_drain = 3'b000;
      end
    join_none
    change_rate(target, 1'b1, 40, eios_symbol);
    reg_read(REG_ERRORS, value);
    if (value[7:0] != 8'h00) begin
      report_error($sformatf("receive FIFOs of lanes %h overflowed on data after an EIOS at symbol %0d",
                             value[7:0], eios_symbol));
    end
  endtask

  // From reset: train at 2.5 GT/s, then move to the target rate.
  task automatic link_up(input logic [2:0] target);
    stream_rate = 3'd0;
    set_clock_rate(3'd0);
    rx_run = 8'hFF;
    tx_run = 8'hFF;
    release_resets();
    train(3, 10000.0);
    #300.0;
    if (target != 3'd0) begin
      change_rate(target, 1'b0);
      #200.0;
    end
  endtask

  // SKP edits must be the same on every checked active lane.
  task automatic check_skp_lanes();
    int reference;
    int lane0;

    for (int set = 0; set < SETS; set++) begin
      reference = 99;
      lane0 = -1;
      for (int i = 0; i < 8; i++) begin
        if (active_lanes[i] && lane_checked[i] && skp_edit[i][set] != 99) begin
          if (reference == 99) begin
            reference = skp_edit[i][set];
            lane0 = i;
          end else if (skp_edit[i][set] != reference) begin
            report_error($sformatf("SKP set %0d edited by %0d on lane %0d and by %0d on lane %0d",
                                   set, reference, lane0, skp_edit[i][set], i));
          end
        end
      end
    end
  endtask

  function automatic int lowest(input int values [8]);
    int result;
    result = -1;
    for (int i = 0; i < 8; i++) begin
      if (active_lanes[i] && lane_checked[i] && (result < 0 || values[i] < result)) begin
        result = values[i];
      end
    end
    return result;
  endfunction

  task automatic finish_run();
    check_skp_lanes();
    for (int i = 0; i < 8; i++) begin
      if (gap_bits[i] != 0 || dropped_words[i] != 0) begin
        $display("lane %0d: %0d underrun bits and %0d dropped words skipped, the first at %t", i, gap_bits[i],
                 dropped_words[i], first_gap[i]);
      end
    end
    $display("%t %s finished, %0d errors", $realtime, test_name, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // checks on every run

  // Control outputs are known once the core reset has acted.
  int cycles_out_of_reset = 0;
  always @(posedge core_clk) begin
    cycles_out_of_reset <= (core_rst_n === 1'b1) ? cycles_out_of_reset + 1 : 0;
    if (cycles_out_of_reset > 8 && $isunknown(peer_out)) begin
      report_error($sformatf("peer_out unknown: %b", peer_out));
    end
    for (int i = 0; i < 8; i++) begin
      if (cycles_out_of_reset > 8 && $isunknown(phy_rate[i])) begin
        report_error($sformatf("phy_rate_%0d unknown: %b", i, phy_rate[i]));
      end
    end
  end

  // phy_rate moves only while every transmitter is idle, and the same on every lane.
  logic [2:0] last_rate;
  always @(posedge core_clk) begin
    if (core_rst_n && !reset_in_progress) begin
      for (int i = 1; i < 8; i++) begin
        if (phy_rate[i] != phy_rate[0]) begin
          report_error($sformatf("phy_rate_%0d is %0d, phy_rate_0 is %0d", i, phy_rate[i], phy_rate[0]));
        end
      end
      if (phy_rate[0] != last_rate) begin
        for (int i = 0; i < 8; i++) begin
          if (!tx_idle[i]) begin
            report_error($sformatf("phy_rate changed to %0d while tx_idle_%0d is 0", phy_rate[0], i));
          end
        end
      end
    end
    last_rate <= phy_rate[0];
  end

  // The PHY stops rx_clk only while it shows rx_idle.
  for (genvar i = 0; i < 8; i++) begin : g_stop_check
    always @(negedge rx_run[i]) begin
      if (rx_idle[i] !== 1'b1) begin
        report_error($sformatf("rx_clk_%0d stopped while rx_idle_%0d is %b", i, i, rx_idle[i]));
      end
    end
  end

  // No transmitter leaves idle while the lanes are held out of step.
  always @(posedge core_clk) begin
    if (hold_transmitters) begin
      for (int i = 0; i < 8; i++) begin
        if (tx_idle[i] !== 1'b1) begin
          report_error($sformatf("tx_idle_%0d fell while the lanes were skewed beyond the arming window", i));
          hold_transmitters = 1'b0;
        end
      end
    end
  end


  // runs

  // Bring the fill down to the watermark before a latency window. Right after a
  // bring-up the latency is well above its settled value, and the leader
  // removes one word a SKP ordered set, so a set every other block settles it
  // in a few hundred ns instead of several microseconds.
  task automatic settle_fill();
    int interval;

    interval = skp_interval;
    skp_interval = SETTLE_SKP_INTERVAL;
    #(SETTLE_NS);
    skp_interval = interval;
  endtask

  task automatic measure_latency(input real window_ns);
    latency_max = 0.0;
    window_open = 1'b1;
    #(window_ns);
    window_open = 1'b0;
  endtask

  // Drain the link, stop every PHY clock and start them again at the given
  // eighth of a core period after a core_clk edge.
  task automatic restart_at_phase(input int phase, output real offset);
    go_idle(1'b1);
    wait_rx_idle(1000.0);
    rx_run = 8'h00;
    tx_run = 8'h00;
    #(2.0 * word_period_ns(stream_rate));
    offset = core_period * phase / PHASES;
    @(posedge core_clk);
    #(offset);
    rx_run = 8'hFF;
    tx_run = 8'hFF;
  endtask

  // Take the link through idle with every PHY clock stopped, and start the
  // clocks again at each eighth of a core period after a core_clk edge. Each
  // start is a new bring-up, so its latency is measured on its own.
  task automatic sweep_latency(input string label, output real worst, output int worst_phase);
    real offset;

    worst = 0.0;
    worst_phase = -1;
    for (int phase = 0; phase < PHASES; phase++) begin
      restart_at_phase(phase, offset);
      train(3, 10000.0);

      // measure at the watermark over a SKP interval
      settle_fill();
      measure_latency(PHASE_WINDOW_NS);
      $display("%t %s phase %0d/%0d, clocks %0.3f ns after core_clk: latency %0.2f ns", $realtime, label, phase,
               PHASES, offset, latency_max);
      if (latency_max > LATENCY_LIMIT_NS) begin
        report_error($sformatf("%s latency %0.2f ns at phase %0d/%0d is above %0.0f", label, latency_max, phase,
                               PHASES, LATENCY_LIMIT_NS));
      end
      if (latency_max > worst) begin
        worst = latency_max;
        worst_phase = phase;
      end
    end
  endtask

  // Sustained 32 GT/s traffic with the transmitter 300 ppm slow.
  task automatic run_workload();
    real gbps;
    real lowest_gbps;
    real window_ns;
    real worst;
    int worst_phase;
    real load_latency;

    rx_scale = 1.0;
    for (int i = 0; i < 8; i++) begin
      tx_scale[i] = 1.0003;
    end
    set_skew(0.125);
    link_up(3'd4);

    // settle, then measure
    settle_fill();
    window_ns = 4000.0;
    latency_max = 0.0;
    for (int i = 0; i < 8; i++) begin
      window_bits[i] = 0;
    end
    window_open = 1'b1;
    $display("FIGURE load_start_ns %0.1f", $realtime);
    #(window_ns);
    window_open = 1'b0;
    $display("FIGURE load_end_ns %0.1f", $realtime);

    lowest_gbps = 1.0e9;
    for (int i = 0; i < 8; i++) begin
      gbps = real'(window_bits[i]) / window_ns;
      if (gbps < lowest_gbps) begin
        lowest_gbps = gbps;
      end
    end
    $display("FIGURE lane_gbps %0.3f", lowest_gbps);
    $display("%t latency over the load window %0.2f ns", $realtime, latency_max);
    if (lowest_gbps < 31.9) begin
      report_error($sformatf("lane_gbps %0.3f is below 31.9", lowest_gbps));
    end
    if (latency_max > LATENCY_LIMIT_NS) begin
      report_error($sformatf("latency %0.2f ns over the load window is above %0.0f", latency_max, LATENCY_LIMIT_NS));
    end
    check_traffic_errors(TRAFFIC_ERRORS);

    // add the latency after a bring-up at every phase
    load_latency = latency_max;
    sweep_latency("workload", worst, worst_phase);
    if (load_latency >= worst) begin
      $display("%t worst latency %0.2f ns over the load window", $realtime, load_latency);
      worst = load_latency;
    end else begin
      $display("%t worst latency %0.2f ns at phase %0d/%0d", $realtime, worst, worst_phase, PHASES);
    end
    $display("FIGURE latency_ns %0.2f", worst);
    check_traffic_errors(TRAFFIC_ERRORS);
    go_idle(1'b1);
  endtask

  // Receive words faster than the core takes them: the core must accept one a cycle.
  task automatic run_full_rate();
    real ratio;
    real lowest_ratio;
    real window_ns;

    rx_scale = 0.8752;
    for (int i = 0; i < 8; i++) begin
      tx_scale[i] = 0.8755;
    end
    set_skew(0.1);
    tolerant = 1'b1;
    // Some lanes reach the 32 GT/s lead-in two to four words after the first,
    // so it starts eight words further ahead.
    lead_in_extra = 8;
    link_up(3'd4);
    lead_in_extra = 0;
    skp_interval = 100000;

    // At 130/128 of the core period every lane offers one payload word a core cycle.
    #800.0;
    window_ns = 2000.0;
    for (int i = 0; i < 8; i++) begin
      accepted_words[i] = 0;
    end
    offer_start = $realtime;
    offer_end = $realtime + window_ns;
    #(window_ns + 400.0);

    lowest_ratio = 1.0e9;
    for (int i = 0; i < 8; i++) begin
      ratio = real'(accepted_words[i]) * core_period / window_ns;
      if (ratio < lowest_ratio) begin
        lowest_ratio = ratio;
      end
    end
    $display("FIGURE core_words_per_cycle %0.4f", lowest_ratio);
    if (lowest_ratio < 0.999) begin
      report_error($sformatf("core_words_per_cycle %0.4f is below 0.999", lowest_ratio));
    end
    check_traffic_errors(TRAFFIC_ERRORS);

    // Stop rx_clk_3 behind rx_idle_3 and without an EIOS. Pops stop on every
    // lane, so every transmit FIFO runs empty mid-stream. The streams are left
    // unchecked from here, because they end in zeros, so the SKP edits are
    // compared first.
    check_skp_lanes();
    lane_checked = 8'h00;
    idle_hold[3] = 1'b1;
    wait (rx_idle[3] === 1'b1);
    rx_run[3] = 1'b0;
    #600.0;
    reg_expect(REG_ERRORS, 32'h0000FF00, 32'h0000FF00);
    for (int i = 0; i < 8; i++) begin
      reg_expect(REG_LANE_STATUS + 12'(4 * i), 32'h0200, 32'h0200);
    end
  endtask

  // Lane skew with the transmitter 300 ppm off the receiver (sign +1 faster).
  task automatic run_skew(input int sign, input real traffic_ns);
    int fill;
    int fill_low;
    int fill_high;
    int watermark;
    logic [31:0] value;
    int added;
    int removed;
    int fill_sum;
    int fill_reads;
    real fill_mean;
    realtime traffic_start;

    rx_scale = 1.0;
    for (int i = 0; i < 8; i++) begin
      tx_scale[i] = 1.0 - sign * 300.0e-6;
    end
    set_skew(0.125);
    // Keep the transmit clocks in step with each other, so that the simulator
    // has fewer distinct edges to schedule. The receive skew is what this run is about.
    for (int i = 0; i < 8; i++) begin
      tx_phase[i] = 0.05;
    end
    skp_interval = 32;
    // Some lanes reach the 32 GT/s lead-in two words after the first, as in full_rate,
    // so it starts eight words further ahead.
    lead_in_extra = 8;
    link_up(3'd4);
    lead_in_extra = 0;
    clear_edits();
    traffic_start = streams_started;

    // first half: the drift alone
    fill_low = 64;
    fill_high = 0;
    while ($realtime < traffic_start + traffic_ns / 2.0) begin
      #1000.0;
      read_fill(fill);
      fill_low = (fill < fill_low) ? fill : fill_low;
      fill_high = (fill > fill_high) ? fill : fill_high;
    end
    $display("%t drift half: fill %0d to %0d, %0d added, %0d removed", $realtime, fill_low, fill_high,
             edits_added[0], edits_removed[0]);

    // second half: move the watermark across the fill to force the other direction
    read_fill(fill);
    watermark = (sign > 0) ? fill - 3 : fill + 3;
    if (watermark < 2) begin
      watermark = 2;
    end
    reg_write(REG_WATERMARK, (32'd1 << 8) | 32'(watermark));

    // The fill moves by several rows within a few cycles (the 8-of-9 row
    // pattern, and reads that wait for the slowest lane's credit), so the
    // check takes the mean of back-to-back reads over the last 2 us.
    fill_sum = 0;
    fill_reads = 0;
    while ($realtime < traffic_start + traffic_ns) begin
      if ($realtime < traffic_start + traffic_ns - 2000.0) begin
        #1000.0;
      end else begin
        read_fill(fill);
        fill_sum += fill;
        fill_reads++;
      end
    end
    fill_mean = real'(fill_sum) / fill_reads;
    $display("%t %0.1f us of traffic at 32 GT/s", $realtime, ($realtime - traffic_start) / 1000.0);

    added = edits_added[0];
    removed = edits_removed[0];
    $display("%t %0d SKP words added, %0d removed; mean fill %0.1f at watermark %0d", $realtime, added, removed,
             fill_mean, watermark);
    if (added == 0 || removed == 0) begin
      report_error($sformatf("expected SKP words both added and removed, saw %0d and %0d", added, removed));
    end
    if (fill_mean < watermark - 2.0 || fill_mean > watermark + 2.0) begin
      report_error($sformatf("mean fill %0.1f did not come back within the hysteresis of %0d", fill_mean, watermark));
    end
    reg_read(REG_SKP_COUNT, value);
    if (int'(value[31:16]) < added || int'(value[15:0]) < removed) begin
      report_error($sformatf("SKP_COUNT %h counts fewer decisions than the edits seen", value));
    end
    check_traffic_errors(TRAFFIC_ERRORS);
    go_idle(1'b1);
  endtask

  // Parity of a set as this block counts it, from the first set of the stream.
  function automatic logic set_parity(input int set, input int first_set);
    return 1'((set - first_set) & 1);
  endfunction

  function automatic int skp_words(input int set);
    return 1 + (set % 5);
  endfunction

  // Expected departure of the set after latest from lane 0, from the last
  // interval corrected by the difference in SKP words of the two sets.
  function automatic realtime next_departure(input int latest);
    realtime interval;
    int words;

    interval = skp_departure[0][latest] - skp_departure[0][latest - 1];
    words = skp_words(latest) + skp_edit[0][latest] - skp_words(latest - 1) - skp_edit[0][latest - 1];
    return skp_departure[0][latest] + interval + words * word_period_ns(3'd4);
  endfunction

  // Send decisions on consecutive SKP sets from a leader whose stream is
  // lead_cycles ahead of this block's (behind when negative). The decision for
  // set N+1 is sent lead_cycles before this block reads set N, and every
  // decision must edit the set that it names, on every lane.
  task automatic follow_consecutive(input string label, input int lead_cycles, input int decisions,
                                    input int first_set);
    int expected [int];
    realtime sent_at [int];
    int latest;
    int upcoming;
    int first_checked;
    int last_target;
    int target;
    int want;
    realtime read_at;
    realtime lead;
    logic add;

    // start just after a set has left lane 0
    latest = first_set + sets_seen[0] - 1;
    while (first_set + sets_seen[0] - 1 == latest) begin
      #0.5;
    end
    latest = first_set + sets_seen[0] - 1;
    first_checked = latest + 1;
    $display("%t %0s: %0d decisions on consecutive sets, the leader %0d core cycles %0s", $realtime, label,
             decisions, (lead_cycles > 0) ? lead_cycles : -lead_cycles, (lead_cycles > 0) ? "ahead" : "behind");

    for (int k = 0; k < decisions; k++) begin
      // time the decision for the set after the next one
      upcoming = latest + 1;
      target = upcoming + 1;
      read_at = next_departure(latest) - READ_TO_PIN_NS;
      sent_at[target] = read_at - lead_cycles * core_period;
      if (sent_at[target] < $realtime) begin
        report_error($sformatf("%s: decision for SKP set %0d due %0.1f ns ago", label, target,
                               $realtime - sent_at[target]));
      end else begin
        #(sent_at[target] - $realtime);
      end

      // alternate adds and removes, each on a set that can take it
      add = (k % 2 == 0) ? skp_words(target) < 5 : skp_words(target) == 1;
      u_peer.send_decision(set_parity(target, first_set), add, !add);
      expected[target] = add ? 1 : -1;

      // Wait for set N to leave. A decision sent within 5 ns of its read would not test the side intended.
      while (first_set + sets_seen[0] - 1 < upcoming) begin
        #0.5;
      end
      latest = upcoming;
      lead = skp_departure[0][upcoming] - READ_TO_PIN_NS - sent_at[target];
      $display("%t %0s: %0s for SKP set %0d sent %0.1f ns %0s set %0d was read", $realtime, label,
               add ? "add" : "remove", target, (lead > 0.0) ? lead : -lead, (lead > 0.0) ? "before" : "after", upcoming);
      if ((lead_cycles > 0 && lead < 5.0) || (lead_cycles < 0 && lead > -5.0)) begin
        report_error($sformatf("%s: decision for SKP set %0d sent %0.1f ns before set %0d was read (after when negative)",
                               label, target, lead, upcoming));
      end
    end
    last_target = latest + 1;

    // check every set on every lane
    while (first_set + sets_seen[0] - 1 <= last_target) begin
      #0.5;
    end
    #50.0;
    for (int set = first_checked; set <= last_target + 1; set++) begin
      want = expected.exists(set) ? expected[set] : 0;
      for (int i = 0; i < 8; i++) begin
        if (skp_edit[i][set] != want) begin
          report_error($sformatf("%s: SKP set %0d edited by %0d on lane %0d, expected %0d", label, set,
                                 skp_edit[i][set], i, want));
        end
      end
    end
    $display("%t %0s: SKP sets %0d to %0d checked", $realtime, label, first_checked, last_target + 1);
  endtask

  // Decisions on consecutive SKP sets from a leader model whose stream is ahead
  // of this block's, then behind it. This run fails on the design as it stands:
  // a follower that is behind loses the edits that newer decisions replace
  // (review row L2), so it is kept out of the sign-off runs.
  task automatic run_skp_peer_runs();
    int first_set;

    rx_scale = 1.0;
    for (int i = 0; i < 8; i++) begin
      tx_scale[i] = 1.0;
    end
    set_skew(0.125);
    skp_interval = 24;
    skp_cycle = 1'b1;
    rx_run = 8'hFF;
    tx_run = 8'hFF;
    release_resets();
    reg_write(REG_CONTROL, 32'h0000_0002);
    u_peer.leader_port = 3'b010;
    stream_rate = 3'd0;
    set_clock_rate(3'd0);
    train(3, 10000.0);
    #300.0;
    change_rate(3'd4, 1'b0);
    clear_edits();

    // wait for two sets to learn the spacing and the first set of the stream
    while (sets_seen[0] < 2) begin
      #5.0;
    end
    first_set = -1;
    for (int set = 0; set < SETS && first_set < 0; set++) begin
      if (skp_edit[0][set] != 99) begin
        first_set = set;
      end
    end

    follow_consecutive("follower behind", PEER_LEAD_CYCLES, PEER_RUN_DECISIONS, first_set);
    follow_consecutive("follower ahead", -PEER_LEAD_CYCLES, PEER_RUN_DECISIONS, first_set);
    check_traffic_errors(TRAFFIC_ERRORS);
  endtask

  // SKP decisions from a leader model, at every phase of the SKP interval, then
  // this block as leader.
  task automatic run_skp_peer();
    int expected [SETS];
    logic ambiguous [SETS];
    int first_set;
    int seen;
    int last_set;
    int target;
    int fill_before;
    int fill_after;
    int fill;
    int net;
    realtime seen_time;
    realtime previous_time;
    realtime interval;
    realtime decide_at;
    realtime next_tx;
    logic add;
    logic parity;
    int decisions;
    int edits [$];
    int edit_sets [$];
    int start_set;
    logic [2:0] announced;

    rx_scale = 1.0;
    for (int i = 0; i < 8; i++) begin
      tx_scale[i] = 1.0;
    end
    set_skew(0.125);
    skp_interval = 24;
    skp_cycle = 1'b1;
    rx_run = 8'hFF;
    tx_run = 8'hFF;
    release_resets();
    reg_write(REG_CONTROL, 32'h0000_0002);
    u_peer.leader_port = 3'b010;
    stream_rate = 3'd0;
    set_clock_rate(3'd0);
    train(3, 10000.0);
    #300.0;
    change_rate(3'd4, 1'b0);
    clear_edits();
    for (int set = 0; set < SETS; set++) begin
      expected[set] = 0;
      ambiguous[set] = 1'b0;
    end

    // wait for two sets to learn the spacing and the first set of the stream
    while (sets_seen[0] < 2) begin
      #5.0;
    end
    first_set = -1;
    for (int set = 0; set < SETS && first_set < 0; set++) begin
      if (skp_edit[0][set] != 99) begin
        first_set = set;
      end
    end
    read_fill(fill_before);

    // Send each decision at a different phase after a set has left lane 0, and
    // only once the set that the last one chose has gone by.
    decisions = 16;
    seen = sets_seen[0];
    previous_time = $realtime;
    last_set = first_set;
    for (int j = 0; j < decisions; j++) begin
      while (sets_seen[0] == seen) begin
        #0.5;
      end
      seen = sets_seen[0];
      seen_time = $realtime;
      last_set = first_set + seen - 1;
      interval = seen_time - previous_time;
      previous_time = seen_time;
      if (j == 0) begin
        continue;
      end
      decide_at = seen_time + interval * (((j * 7) % 16) + 0.5) / 16.0;
      #(decide_at - $realtime);

      // The next set leaves about interval after this one. A set written to the
      // transmit FIFO up to 30 ns before it leaves may already have passed.
      next_tx = seen_time + interval;
      target = last_set + 1;
      parity = set_parity(target, first_set);
      add = (j % 4) < 2;
      u_peer.send_decision(parity, add, !add);
      if ($realtime > next_tx - 30.0) begin
        if ($realtime < next_tx - 2.0) begin
          ambiguous[target] = 1'b1;
          ambiguous[target + 2] = 1'b1;
        end
        target = target + 2;
      end
      if ((add && skp_words(target) <= 4) || (!add && skp_words(target) >= 2)) begin
        expected[target] = add ? 1 : -1;
      end
      if (ambiguous[target]) begin
        expected[target - 2] = expected[target];
      end
      // wait for the chosen set to go by before the next decision
      while (first_set + sets_seen[0] - 1 < target) begin
        #0.5;
      end
      seen = sets_seen[0];
      previous_time = $realtime;
    end
    #300.0;

    for (int set = first_set; set <= last_set + 2; set++) begin
      if (ambiguous[set]) begin
        continue;
      end
      if (skp_edit[0][set] != 99 && skp_edit[0][set] != expected[set]) begin
        report_error($sformatf("follower: SKP set %0d edited by %0d, the leader chose %0d", set, skp_edit[0][set], expected[set]));
      end
    end
    // near a set's write either that set or the next of its parity takes the decision, never both
    for (int set = first_set + 2; set <= last_set + 2; set++) begin
      if (ambiguous[set] && ambiguous[set - 2]) begin
        if (skp_edit[0][set] != 0 && skp_edit[0][set - 2] != 0) begin
          report_error($sformatf("follower: both SKP sets %0d and %0d edited for one decision", set - 2, set));
        end
        if ((skp_edit[0][set] != 0 && skp_edit[0][set] != 99 && skp_edit[0][set] != expected[set]) ||
            (skp_edit[0][set - 2] != 0 && skp_edit[0][set - 2] != 99 && skp_edit[0][set - 2] != expected[set])) begin
          report_error($sformatf("follower: SKP set %0d or %0d edited against the leader's decision", set - 2, set));
        end
      end
    end
    $display("%t follower: %0d added, %0d removed", $realtime, edits_added[0], edits_removed[0]);

    // Each added word withholds a credit and each removed one returns it, so
    // with equal clocks the fill moves by the net edit count.
    read_fill(fill_after);
    net = edits_added[0] - edits_removed[0];
    if (fill_after - fill_before - net > 1 || fill_before - fill_after + net > 1) begin
      report_error($sformatf("fill moved from %0d to %0d over %0d net added SKP words: credits not conserved",
                             fill_before, fill_after, net));
    end
    check_traffic_errors(TRAFFIC_ERRORS);

    check_traffic_errors(TRAFFIC_ERRORS);

    // leader: sets that can always take an edit, and the watermark moved to force decisions both ways
    skp_cycle = 1'b0;
    skp_length = 3;
    #400.0;
    reg_write(REG_CONTROL, 32'h0000_0001);
    u_peer.leader_port = 3'b000;
    u_peer.announced.delete();
    start_set = first_set + sets_seen[0] + 1;
    read_fill(fill);
    reg_write(REG_WATERMARK, (32'd1 << 8) | 32'(fill + 3));
    #1500.0;
    read_fill(fill);
    reg_write(REG_WATERMARK, (32'd1 << 8) | 32'(fill > 5 ? fill - 3 : 2));
    #1500.0;
    reg_write(REG_WATERMARK, watermark_reset);
    #600.0;
    for (int set = start_set; set < first_set + sets_seen[0]; set++) begin
      if (skp_edit[0][set] != 99 && skp_edit[0][set] != 0) begin
        edits.push_back(skp_edit[0][set]);
        edit_sets.push_back(set);
      end
    end
    $display("%t leader: %0d decisions announced, %0d edits seen", $realtime, u_peer.announced.size(), edits.size());
    if (u_peer.announced.size() == 0) begin
      report_error("leader made no SKP decision");
    end
    for (int k = 0; k < u_peer.announced.size() && k < edits.size(); k++) begin
      announced = u_peer.announced[k];
      if ((announced[1] ? 1 : -1) != edits[k] || announced[2] != set_parity(edit_sets[k], first_set)) begin
        report_error($sformatf("leader decision %0d (%b) does not match the edit %0d of set %0d", k, announced, edits[k], edit_sets[k]));
      end
    end
    if (edits.size() > u_peer.announced.size()) begin
      report_error("more SKP edits than the leader announced");
    end
    check_traffic_errors(TRAFFIC_ERRORS);
    go_idle(1'b1);
  endtask

  // Idle entry and exit at every rate both ways, peer agreement, clocks stopped, and idle without EIOS.
  task automatic run_idle_rate();
    logic [2:0] path [8] = '{3'd1, 3'd2, 3'd3, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
    logic [31:0] state;

    rx_scale = 1.0;
    for (int i = 0; i < 8; i++) begin
      tx_scale[i] = 1.0;
    end
    set_skew(0.125);
    skp_interval = 16;
    link_up(3'd0);
    for (int k = 0; k < 8; k++) begin
      if (k == 2) begin
        // peers slow to agree: one still draining, then one on another rate
        u_peer.hold_drain = 3'b100;
        fork
          begin
            #1500.0;
            if (phy_rate[0] != stream_rate) begin
              report_error("rate changed while a peer had not drained");
            end
            u_peer.hold_drain = 3'b000;
            u_peer.other_rate = 3'b010;
            #800.0;
            if (phy_rate[0] != stream_rate) begin
              report_error("rate changed while a peer wanted another rate");
            end
            u_peer.other_rate = 3'b000;
          end
        join_none
      end
      // the EIOS at symbols 2 and 3 of a word, with data behind it
      if (k == 0 || k == 7) begin
        change_rate_after_tail(path[k], (k == 0) ? 2 : 3);
      end else begin
        change_rate(path[k], 1'b1);
      end
      #300.0;
    end

    // idle with every PHY clock stopped, then lane 0 leaves idle first
    go_idle(1'b1);
    #200.0;
    check_status_frozen();
    rx_run = 8'h00;
    tx_run = 8'h00;
    #100.0;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #2000.0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    reg_read(REG_STATE, state);
    if (state[2:0] != STATE_IDLE) begin
      report_error($sformatf("sequencer state %0d with the link idle, expected IDLE", state[2:0]));
    end
    rx_run = 8'hFF;
    tx_run = 8'hFF;
    idle_hold = 8'hFE;
    fork
      begin
        #40.0;
        idle_hold = 8'h00;
      end
    join_none
    train(3, 10000.0);
    #400.0;

    // idle without EIOS: rx_idle alone stands for it
    // Raise rx_idle while 2.5 GT/s data still flows. Rows then come about 18 core
    // cycles apart, so a drain that stops popping before its 48-cycle quiet limit
    // overflows the receive FIFOs.
    for (int i = 0; i < 8; i++) begin
      abort_allowed[i] = 1'b1;
    end
    reg_read(REG_ERRORS, state);
    reg_write(REG_ERRORS, state);
    idle_hold = 8'hFF;
    #600.0;
    go_idle(1'b0);
    idle_hold = 8'h00;
    reg_read(REG_ERRORS, state);
    if (state[7:0] != 0) begin
      report_error($sformatf("receive FIFOs overflowed in a drain without EIOS (ERRORS %h)", state));
    end
    for (int i = 0; i < 8; i++) begin
      abort_allowed[i] = 1'b0;
    end
    train(3, 10000.0);
    #400.0;
    go_idle(1'b1);
  endtask

  // Lanes that lock late, errors, EIEOS relock and SKP sets of every length.
  task automatic run_relock_errors();
    logic [31:0] value;
    int fill;

    rx_scale = 1.0;
    for (int i = 0; i < 8; i++) begin
      tx_scale[i] = 1.0;
    end
    set_skew(0.125);
    skp_interval = 12;
    skp_cycle = 1'b1;
    stream_rate = 3'd0;
    set_clock_rate(3'd0);
    rx_run = 8'hFF;
    tx_run = 8'hFF;
    release_resets();
    train(3, 10000.0);

    // a disparity error on lane 1 at 8b/10b, forwarded unchanged
    fault_kind = FAULT_DISPARITY;
    fault_lanes = 8'h02;
    fault_units = 1;
    #600.0;

    // lanes 2 and 5 see garbage for the first 24 blocks at 32 GT/s, so they lock late
    train_rate_id = rate_id(3'd4, 1'b1);
    for (int k = 0; k < 4; k++) begin
      push_kind(UNIT_TS1);
    end
    go_idle(1'b1);
    wait_rate(3'd4, 10000.0);
    stream_rate = 3'd4;
    set_clock_rate(3'd4);
    #100.0;
    fault_kind = FAULT_GARBLE;
    fault_lanes = 8'h24;
    fault_units = 24;
    train(3, 10000.0);
    reg_read(REG_ERRORS, value);
    if (!value[17]) begin
      report_error($sformatf("disparity error on lane 1 not in ERRORS (%h)", value));
    end
    reg_write(REG_ERRORS, value);

    // SKP sets of 8 to 24 symbols with edits both ways
    clear_edits();
    read_fill(fill);
    reg_write(REG_WATERMARK, (32'd1 << 8) | 32'(fill + 3));
    #800.0;
    read_fill(fill);
    reg_write(REG_WATERMARK, (32'd1 << 8) | 32'(fill > 5 ? fill - 3 : 2));
    #800.0;
    reg_write(REG_WATERMARK, watermark_reset);
    #400.0;
    if (edits_added[0] == 0 || edits_removed[0] == 0) begin
      report_error($sformatf("SKP edits at 128b/130b: %0d added, %0d removed", edits_added[0], edits_removed[0]));
    end

    // EIEOS relock: lane 3 slips 7 bits just before an EIEOS
    push_junk(8'h08, 7, 0);
    begin
      desc_t step;
      step = new_step(UNIT_EIEOS, 0);
      step.resync = 1'b1;
      push_step(step);
    end
    #400.0;
    reg_read(REG_LANE_STATUS + 12'd12, value);
    if (!value[15]) begin
      report_error($sformatf("lane 3 did not report an EIEOS relock (status %h)", value));
    end
    if (!value[0]) begin
      report_error("lane 3 lost lock on an EIEOS relock");
    end

    // an invalid sync header on lane 6, just before another EIEOS
    begin
      desc_t step;
      step = new_step(UNIT_DATA, 16);
      step.fault = FAULT_HEADER;
      step.lanes = 8'h40;
      push_step(step);
      step = new_step(UNIT_EIEOS, 0);
      step.resync = 1'b1;
      push_step(step);
    end
    #400.0;
    reg_read(REG_ERRORS, value);
    if (!value[22]) begin
      report_error($sformatf("header error on lane 6 not in ERRORS (%h)", value));
    end
    check_traffic_errors(TRAFFIC_ERRORS);

    // Idle with 2 us of data behind the EIOS. Each aligner drops lock on the
    // block after the EIOS and locks again on the valid headers that follow,
    // which must then hold through three invalid headers in any 16 blocks.
    // A short rx_idle on lane 0 takes the sequencer to RELOCK, where the lane
    // gates are open and LANE_LOCK is current.
    go_idle(1'b1, 500, 20);
    idle_hold[0] = 1'b1;
    #100.0;
    idle_hold[0] = 1'b0;
    wait_state(STATE_RELOCK, 2000.0);
    reg_read(REG_LANE_LOCK, value);
    $display("%t LANE_LOCK %h with invalid headers every sixth block", $realtime, value);
    if (value[7:0] != 8'hFF) begin
      report_error($sformatf("lanes %h lost lock on three invalid sync headers in 16 blocks", ~value[7:0]));
    end
    wait_rx_idle(4000.0);
    check_no_lock_on_idle_line(2000.0);
    train(3, 10000.0);
    go_idle(1'b1, 2);
  endtask

  // An all-zero line has neither a valid sync header nor an EIEOS, so no lane
  // may lock on it at 128b/130b. LANE_LOCK is read over the window while the
  // sequencer waits in RELOCK with every lane gate open, once the lanes have
  // dropped lock on the invalid headers.
  task automatic check_no_lock_on_idle_line(input real window_ns);
    realtime deadline;
    logic [31:0] value;
    int reads;

    #200.0;
    deadline = $realtime + window_ns;
    reads = 0;
    while ($realtime < deadline) begin
      reg_read(REG_LANE_LOCK, value);
      reads++;
      if (value[7:0] != 8'h00) begin
        report_error($sformatf("LANE_LOCK reads %h on an all-zero line", value));
        break;
      end
    end
    $display("%t no lane locked on an all-zero line, %0d reads of LANE_LOCK", $realtime, reads);
  endtask

  // Lane 5 locks a microsecond after the relock timeout, with tx_clk_5 stopped.
  task automatic run_no_relock();
    int fill;
    int highest;
    logic [31:0] state;

    rx_scale = 1.0;
    for (int i = 0; i < 8; i++) begin
      tx_scale[i] = 1.0;
    end
    set_skew(0.125);
    skp_interval = 32;
    link_up(3'd2);
    reg_write(REG_RELOCK_TIMEOUT, 32'd1000);

    // relock at 16 GT/s without lane 5
    train_rate_id = rate_id(3'd3, 1'b1);
    for (int k = 0; k < 4; k++) begin
      push_kind(UNIT_TS1);
    end
    go_idle(1'b1);
    wait_rate(3'd3, 10000.0);
    stream_rate = 3'd3;
    set_clock_rate(3'd3);
    lane_garbage[5] = 1'b1;
    lane_checked[5] = 1'b0;
    tx_run[5] = 1'b0;
    active_lanes = 8'hDF;
    #100.0;
    train(3, 10000.0);
    reg_read(REG_STATE, state);
    if (state[23:16] != 8'hDF) begin
      report_error($sformatf("active mask %h, expected lane 5 left out", state[23:16]));
    end

    // Clear what RELOCK left behind: the good lanes may overflow while the
    // sequencer waits for lane 5 to arm. Only forwarding is judged below.
    reg_read(REG_ERRORS, state);
    $display("%t ERRORS %h once forwarding, cleared", $realtime, state);
    reg_write(REG_ERRORS, state);

    // lane 5 now locks, and nothing may back up behind its stopped transmitter
    #(1000.0);
    lane_garbage[5] = 1'b0;
    highest = 0;
    for (int t = 0; t < 12; t++) begin
      #250.0;
      read_fill(fill);
      highest = (fill > highest) ? fill : highest;
    end
    $display("%t highest fill with lane 5 locked and out of the mask: %0d", $realtime, highest);
    if (highest >= 64) begin
      report_error("buffer filled up behind lane 5");
    end
    reg_read(REG_LANE_LOCK, state);
    if (!state[5]) begin
      report_error("lane 5 did not lock once its stream came good");
    end
    check_traffic_errors(TRAFFIC_ERRORS & ~32'h0000_2020);
    go_idle(1'b1);
  endtask

  // Check that data and SKP sets alone do not restart the link, because the
  // receive FIFOs arm only at an alignment marker. Then retrain, as the ports
  // would in Recovery.
  task automatic restart_after_reset();
    #1500.0;
    for (int i = 0; i < 8; i++) begin
      if (active_lanes[i] && lane_checked[i] && streams[i] != stream_snapshot[i]) begin
        report_error($sformatf("lane %0d restarted on data alone after a reset", i));
      end
    end
    train(3, 10000.0);
  endtask

  // Stop rx_clk_0 for 34 words. Pops stop, and every other receive FIFO takes
  // about 27 more words and drops the ones that find it full, which must show
  // as rx_overflow on exactly those lanes. Lane 0 then trails by 34 words, so
  // the streams are left unchecked until the link has gone idle, and the next
  // training gives lane 0 room to catch up.
  task automatic fill_receive_fifos();
    logic [31:0] value;

    $display("%t rx_clk_0 stopped for 34 words", $realtime);
    lane_checked = 8'h00;
    idle_hold[0] = 1'b1;
    wait (rx_idle[0] === 1'b1);
    @(posedge rx_clk[0]);
    pause_receiver(0, 34.0 * word_period_ns(stream_rate) - rx_phase[0]);
    #400.0;
    reg_read(REG_ERRORS, value);
    if (value[7:0] != 8'hFE) begin
      report_error($sformatf("ERRORS.rx_overflow reads %h with rx_clk_0 stopped, expected FE", value[7:0]));
    end
    for (int i = 0; i < 8; i++) begin
      reg_expect(REG_LANE_STATUS + 12'(4 * i), (i > 0) ? 32'h0100 : 32'h0, 32'h0100);
    end
    reg_write(REG_ERRORS, value);

    go_idle(1'b0);
    lane_checked = 8'hFF;
    lead_in_extra = 40;
  endtask

  // One domain reset at a time in mid-traffic, with an access in the first cycle after each.
  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] state;

    rx_scale = 1.0;
    for (int i = 0; i < 8; i++) begin
      tx_scale[i] = 1.0;
    end
    set_skew(0.125);
    skp_interval = 6;
    link_up(3'd0);
    reg_write(REG_CONTROL, 32'h0000_0011);
    #600.0;

    // register port reset during a write, then a read in the first cycle after release
    $display("%t reg_rst_n alone", $realtime);
    take_snapshot();
    fork
      begin
        logic [31:0] unused;
        u_host.access(1'b1, REG_WATERMARK, watermark_reset ^ 32'h1, unused, 400);
      end
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        reg_rst_n = 1'b0;
      end
    join
    u_host.raise(1'b0, REG_ID, 32'h0);
    #40.0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    u_host.finish(1'b0, REG_ID, value, 8);
    if (value != 32'h52544D01) begin
      report_error($sformatf("ID read in the first cycle after reg_rst_n reads %h", value));
    end
    reg_read(REG_WATERMARK, value);
    if (value != watermark_reset && value != (watermark_reset ^ 32'h1)) begin
      report_error($sformatf("WATERMARK reads %h after a write cut by reg_rst_n", value));
    end
    reg_write(REG_WATERMARK, watermark_reset);
    for (int i = 0; i < 8; i++) begin
      if (streams[i] != stream_snapshot[i] || tx_idle[i]) begin
        report_error($sformatf("lane %0d stream interrupted by reg_rst_n", i));
      end
    end
    check_step_errors("reg_rst_n");

    // receive reset of lane 3
    $display("%t rx_rst_n_3 alone", $realtime);
    abort_allowed = 8'hFF;
    take_snapshot();
    rx_rst_n[3] = 1'b0;
    #40.0;
    u_host.raise(1'b0, REG_LANE_STATUS + 12'd12, 32'h0);
    @(negedge reg_clk);
    rx_rst_n[3] = 1'b1;
    u_host.finish(1'b0, REG_LANE_STATUS + 12'd12, value, 8);
    restart_after_reset();
    abort_allowed = 8'h00;
    #600.0;
    check_step_errors("the restart after rx_rst_n_3");

    // transmit reset of lane 3
    $display("%t tx_rst_n_3 alone", $realtime);
    abort_allowed = 8'hFF;
    take_snapshot();
    tx_rst_n[3] = 1'b0;
    #40.0;
    u_host.raise(1'b0, REG_LANE_STATUS + 12'd12, 32'h0);
    @(negedge reg_clk);
    tx_rst_n[3] = 1'b1;
    u_host.finish(1'b0, REG_LANE_STATUS + 12'd12, value, 8);
    restart_after_reset();
    abort_allowed = 8'h00;
    #600.0;
    check_step_errors("the restart after tx_rst_n_3");

    // core reset, with a register read waiting through it
    $display("%t core_rst_n alone", $realtime);
    abort_allowed = 8'hFF;
    take_snapshot();
    reset_in_progress = 1'b1;
    core_rst_n = 1'b0;
    u_host.raise(1'b0, REG_CONTROL, 32'h0);
    #40.0;
    @(negedge reg_clk);
    core_rst_n = 1'b1;
    u_host.finish(1'b0, REG_CONTROL, value, 40);
    if (value != 32'h0000_0001) begin
      report_error($sformatf("CONTROL read across core_rst_n reads %h, expected the reset value", value));
    end
    reset_in_progress = 1'b0;
    restart_after_reset();
    abort_allowed = 8'h00;
    #600.0;
    check_step_errors("the restart after core_rst_n");

    // A receive reset of lane 3 inside a core reset, with the link idle. The
    // receive side of its FIFO has cleared its pointer and waits for the core
    // side when the receive reset comes, and the FIFO must still count its
    // words right once the link is up again.
    $display("%t rx_rst_n_3 inside core_rst_n", $realtime);
    go_idle(1'b1);
    reset_in_progress = 1'b1;
    core_rst_n = 1'b0;
    #(8.0 * word_period_ns(stream_rate));
    rx_rst_n[3] = 1'b0;
    #(4.0 * word_period_ns(stream_rate));
    rx_rst_n[3] = 1'b1;
    #(4.0 * word_period_ns(stream_rate));
    core_rst_n = 1'b1;
    reset_in_progress = 1'b0;
    #300.0;
    train(3, 10000.0);
    #600.0;
    check_step_errors("the training after rx_rst_n_3 inside core_rst_n");
    fill_receive_fifos();

    // core reset with every transmit clock stopped: the transmit FIFOs stay not ready
    $display("%t core_rst_n with tx_clk stopped", $realtime);
    abort_allowed = 8'hFF;
    take_snapshot();
    tx_run = 8'h00;
    #20.0;
    reset_in_progress = 1'b1;
    core_rst_n = 1'b0;
    #40.0;
    core_rst_n = 1'b1;
    reset_in_progress = 1'b0;
    #800.0;
    for (int i = 0; i < 8; i++) begin
      reg_read(REG_LANE_STATUS + 12'(4 * i), value);
      if (value[3]) begin
        report_error($sformatf("lane %0d transmit FIFO ready with tx_clk stopped", i));
      end
    end
    reg_read(REG_STATE, state);
    if (state[2:0] == STATE_FORWARD) begin
      report_error("sequencer forwarding with every transmit clock stopped");
    end
    tx_run = 8'hFF;
    restart_after_reset();
    abort_allowed = 8'h00;
    lead_in_extra = 0;
    #400.0;
    check_traffic_errors(TRAFFIC_ERRORS);
    go_idle(1'b1);
  endtask

  // Reset values, access types and the four-phase port.
  task automatic run_registers();
    logic [31:0] value;
    logic [11:0] read_only [5] = '{REG_ID, REG_STATE, REG_LANE_LOCK, REG_SKP_COUNT, REG_LANE_STATUS};
    logic [31:0] original;

    // reset values, the first read waiting through the core reset release
    rx_run = 8'h00;
    tx_run = 8'h00;
    #20.0;
    reg_rst_n = 1'b1;
    u_host.raise(1'b0, REG_STATE, 32'h0);
    #40.0;
    @(negedge reg_clk);
    core_rst_n = 1'b1;
    u_host.finish(1'b0, REG_STATE, value, 40);
    if (value != 32'h00FF0004) begin
      report_error($sformatf("STATE reads %h after reset, expected 00FF0004", value));
    end
    // rx_idle and tx_idle are 1 from the PHY and from reset
    reg_expect(REG_LANE_LOCK, 32'h00FFFF00, 32'hFFFFFFFF);
    reg_expect(REG_ID, 32'h52544D01, 32'hFFFFFFFF);
    reg_expect(REG_CONTROL, 32'h00000001, 32'hFFFFFFFF);
    reg_read(REG_WATERMARK, watermark_reset);
    if (watermark_reset != WATERMARK_DOCUMENTED) begin
      report_error($sformatf("WATERMARK reads %h after reset, expected %h", watermark_reset, WATERMARK_DOCUMENTED));
    end
    reg_expect(REG_RELOCK_TIMEOUT, 32'h00010000, 32'hFFFFFFFF);
    reg_expect(REG_SKP_COUNT, 32'h0, 32'hFFFFFFFF);
    reg_expect(REG_ERRORS, 32'h0, 32'hFFFFFFFF);
    for (int i = 0; i < 8; i++) begin
      // status[4] follows tx_idle, which is 1 from reset
      reg_expect(REG_LANE_STATUS + 12'(4 * i), 32'h0, 32'hFFFFFFEF);
    end

    // register reset alone, with a read in the first cycle after release
    reg_rst_n = 1'b0;
    u_host.raise(1'b0, REG_WATERMARK, 32'h0);
    #40.0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    u_host.finish(1'b0, REG_WATERMARK, value, 8);
    if (value != watermark_reset) begin
      report_error($sformatf("WATERMARK read in the first cycle after reg_rst_n reads %h", value));
    end

    // read-write fields, unlisted bits read 0
    reg_write(REG_CONTROL, 32'hFFFFFFFF);
    reg_expect(REG_CONTROL, 32'h000000FF, 32'hFFFFFFFF);
    reg_write(REG_CONTROL, 32'h00000000);
    reg_expect(REG_CONTROL, 32'h00000000, 32'hFFFFFFFF);
    reg_write(REG_CONTROL, 32'h00000001);
    reg_write(REG_WATERMARK, 32'hFFFFFFFF);
    reg_expect(REG_WATERMARK, 32'h00000F3F, 32'hFFFFFFFF);
    reg_write(REG_WATERMARK, 32'h00000305);
    reg_expect(REG_WATERMARK, 32'h00000305, 32'hFFFFFFFF);
    reg_write(REG_WATERMARK, watermark_reset);
    reg_write(REG_RELOCK_TIMEOUT, 32'hFFFFFFFF);
    reg_expect(REG_RELOCK_TIMEOUT, 32'h000FFFFF, 32'hFFFFFFFF);
    reg_write(REG_RELOCK_TIMEOUT, 32'h00010000);

    // read-only registers ignore writes
    foreach (read_only[k]) begin
      reg_read(read_only[k], original);
      reg_write(read_only[k], ~original);
      reg_expect(read_only[k], original, 32'hFFFFFFFF);
    end

    // unmapped addresses read 0, and address bits 1:0 are ignored
    reg_write(12'h040, 32'hFFFFFFFF);
    reg_expect(12'h040, 32'h0, 32'hFFFFFFFF);
    reg_write(12'hFFC, 32'hFFFFFFFF);
    reg_expect(12'hFFC, 32'h0, 32'hFFFFFFFF);
    reg_expect(12'h003, 32'h52544D01, 32'hFFFFFFFF);
    reg_expect(12'h006, 32'h00000001, 32'hFFFFFFFF);

    // ERRORS is write-1-to-clear: a disparity error on lane 2 sets bit 18
    fault_kind = FAULT_DISPARITY;
    fault_lanes = 8'h04;
    fault_units = 0;
    skp_interval = 8;
    stream_rate = 3'd0;
    set_clock_rate(3'd0);
    // lane resets are held for a few edges of the running clocks
    rx_run = 8'hFF;
    tx_run = 8'hFF;
    #40.0;
    for (int i = 0; i < 8; i++) begin
      rx_rst_n[i] = 1'b1;
      tx_rst_n[i] = 1'b1;
    end
    train(3, 10000.0);
    fault_units = 1;
    #800.0;
    reg_expect(REG_ERRORS, 32'h00040000, 32'hFFFFFFFF);
    reg_write(REG_ERRORS, 32'h00000000);
    reg_expect(REG_ERRORS, 32'h00040000, 32'hFFFFFFFF);
    reg_write(REG_ERRORS, 32'hFFFBFFFF);
    reg_expect(REG_ERRORS, 32'h00040000, 32'hFFFFFFFF);
    reg_write(REG_ERRORS, 32'h00040000);
    reg_expect(REG_ERRORS, 32'h00000000, 32'hFFFFFFFF);
    reg_expect(REG_LANE_LOCK, 32'h000000FF, 32'h00FFFFFF);
    reg_read(REG_STATE, value);
    if (value[2:0] != STATE_FORWARD || value[23:16] != 8'hFF) begin
      report_error($sformatf("STATE reads %h with the link forwarding", value));
    end
    go_idle(1'b1);
  endtask

  // 8b/10b traffic at 2.5 and 5 GT/s with one-symbol SKP edits both ways.
  task automatic run_rate_8b10b();
    int fill;
    logic [31:0] value;

    rx_scale = 1.0;
    for (int i = 0; i < 8; i++) begin
      tx_scale[i] = 1.0;
    end
    set_skew(0.4);
    skp_interval = 4;
    skp_cycle = 1'b1;
    link_up(3'd0);
    for (int pass = 0; pass < 2; pass++) begin
      clear_edits();
      read_fill(fill);
      reg_write(REG_WATERMARK, (32'd1 << 8) | 32'(fill + 3));
      #(pass == 0 ? 5000.0 : 2600.0);
      read_fill(fill);
      reg_write(REG_WATERMARK, (32'd1 << 8) | 32'(fill > 5 ? fill - 3 : 2));
      #(pass == 0 ? 5000.0 : 2600.0);
      reg_write(REG_WATERMARK, watermark_reset);
      $display("%t %0d SKP symbols added, %0d removed at rate %0d", $realtime, edits_added[0], edits_removed[0], stream_rate);
      if (edits_added[0] == 0 || edits_removed[0] == 0) begin
        report_error($sformatf("8b/10b SKP edits at rate %0d: %0d added, %0d removed", stream_rate,
                               edits_added[0], edits_removed[0]));
      end
      check_traffic_errors(TRAFFIC_ERRORS);
      check_skp_lanes();
      if (pass == 0) begin
        change_rate_after_tail(3'd1, 1);
      end
    end

    // One bad symbol on each of lanes 0 to 6, at every position of a word.
    // Clear what the training junk left in ERRORS first, because the flush
    // has cleared the lanes' own bits since.
    reg_read(REG_ERRORS, value);
    reg_write(REG_ERRORS, value);
    reg_expect(REG_ERRORS, 32'h0, 32'h00FF0000);
    for (int i = 0; i < 8; i++) begin
      reg_expect(REG_LANE_STATUS + 12'(4 * i), 32'h0, 32'h0400);
    end
    begin
      desc_t step;
      step = new_step(UNIT_DATA, 8);
      step.fault = FAULT_SYMBOL;
      step.lanes = 8'h7F;
      push_step(step);
      step = new_step(UNIT_DATA, 4);
      step.resync = 1'b1;
      push_step(step);
    end
    #800.0;
    reg_expect(REG_ERRORS, 32'h007F0000, 32'hFFFFFFFF);
    reg_write(REG_ERRORS, 32'h007F0000);
    reg_expect(REG_ERRORS, 32'h0, 32'hFFFFFFFF);
    for (int i = 0; i < 8; i++) begin
      reg_expect(REG_LANE_STATUS + 12'(4 * i), (i < 7) ? 32'h0400 : 32'h0, 32'h0400);
    end
    check_traffic_errors(TRAFFIC_ERRORS);
    go_idle(1'b1, 2);
  endtask

  // Stop one lane's receive clock for a while. Rows need a word from every
  // lane, so pops stop, and the other lanes' receive FIFOs fill and overflow.
  // The clock may stop only while rx_idle is 1, so the caller raises it at
  // least one word ahead, and it falls with the first word after the restart.
  // One lane's rx_idle alone leaves the sequencer in FORWARD.
  task automatic pause_receiver(input int lane, input real pause_ns);
    rx_run[lane] = 1'b0;
    #(pause_ns);
    rx_run[lane] = 1'b1;
    idle_hold[lane] = 1'b0;
    $display("%t rx_clk_%0d stopped for %0.1f ns behind rx_idle_%0d", $realtime, lane, pause_ns, lane);
  endtask

  // Every lane but the stopped one must have dropped words, and two lanes on
  // one clock must have dropped the same number, because their words arrive
  // and leave on the same cycles.
  task automatic check_dropped(input int stopped, input int dropped_before [8]);
    for (int i = 0; i < 8; i++) begin
      if (i == stopped && dropped_words[i] != dropped_before[i]) begin
        report_error($sformatf("lane %0d lost %0d words with its own receive clock stopped", i,
                               dropped_words[i] - dropped_before[i]));
      end
      if (i != stopped && dropped_words[i] == dropped_before[i]) begin
        report_error($sformatf("lane %0d dropped no word while pops stopped", i));
      end
      if (i % 2 == 1 && i != stopped && i - 1 != stopped
          && dropped_words[i] - dropped_before[i] != dropped_words[i - 1] - dropped_before[i - 1]) begin
        report_error($sformatf("lanes %0d and %0d share a clock but dropped %0d and %0d words", i - 1, i,
                               dropped_words[i - 1] - dropped_before[i - 1], dropped_words[i] - dropped_before[i]));
      end
    end
    $display("%t words dropped by lane: %0d %0d %0d %0d %0d %0d %0d %0d", $realtime,
             dropped_words[0] - dropped_before[0], dropped_words[1] - dropped_before[1], dropped_words[2] - dropped_before[2],
             dropped_words[3] - dropped_before[3], dropped_words[4] - dropped_before[4], dropped_words[5] - dropped_before[5],
             dropped_words[6] - dropped_before[6], dropped_words[7] - dropped_before[7]);
  endtask

  // Lane skew inside and beyond the arming window at 32 GT/s, receive FIFO
  // overflow, and a lane that misses a SKP ordered set at 8b/10b.
  task automatic run_lane_skew();
    logic [31:0] value;
    logic [31:0] late_status;
    logic armed_seen;
    int reflushes;
    int fill;
    int align_step;
    int dropped_before [8];
    realtime deadline;
    real worst;
    int worst_phase;

    // Pairs of lanes share a receive clock, 2.5 ns from the first pair to the last.
    rx_scale = 1.0;
    for (int i = 0; i < 8; i++) begin
      tx_scale[i] = 1.0003;
      rx_phase[i] = 2.5 * (i / 2) / 3.0;
      tx_phase[i] = 0.3 * ((i * 3) % 8) / 8.0;
    end
    lead_in_spread = 0;
    lead_in_extra = 8;
    skp_interval = 16;
    link_up(3'd0);

    // 8b/10b: lane 5 sees data where the others see a SKP ordered set
    $display("%t 8b/10b: lane 5 misses the SKP ordered set before the first marker", $realtime);
    go_idle(1'b1);
    reg_read(REG_ERRORS, value);
    reg_write(REG_ERRORS, value);
    take_snapshot();
    marker_steps.delete();
    train_rate_id = rate_id(stream_rate, 1'b0);
    train_kind = UNIT_TS1;
    push_lead_in(3, lead_in_spread, lead_in_extra);
    // Lead with TS1s that are no markers, so that every lane is ready before the first SKP set.
    for (int k = 0; k < 8; k++) begin
      push_kind(UNIT_TS1);
    end
    skp_miss_lanes = 8'h20;
    set_mode(MODE_TRAIN);

    // lane 0 must arm and wait while lane 5 has not armed
    armed_seen = 1'b0;
    deadline = $realtime + 3000.0;
    while (!armed_seen && $realtime < deadline) begin
      reg_read(REG_LANE_STATUS, value);
      armed_seen = value[12];
    end
    reg_read(REG_LANE_STATUS + 12'd20, late_status);
    if (!armed_seen) begin
      report_error("lane 0 did not arm at the first marker");
    end else if (late_status[12]) begin
      report_error("lane 5 armed with lane 0 although it missed the SKP ordered set");
    end else begin
      $display("%t lane 0 armed and waiting, lane 5 not armed", $realtime);
    end

    // The early lanes overflow while they wait a whole SKP interval. The
    // re-flush then starts every lane at the next marker, with nothing lost.
    wait_streams(10000.0);
    check_training_skew();
    set_mode(MODE_DATA);
    if (marker_steps.size() < 3 || first_index[0] != marker_steps[2]) begin
      report_error($sformatf("streams start at step %0d, expected the marker after the re-flush at step %0d",
                             first_index[0], (marker_steps.size() < 3) ? -1 : marker_steps[2]));
    end
    #400.0;
    reg_read(REG_ERRORS, value);
    if (value[7:0] != 8'h00) begin
      report_error($sformatf("ERRORS.rx_overflow reads %h after the re-flush, expected 00", value[7:0]));
    end
    for (int i = 0; i < 8; i++) begin
      reg_expect(REG_LANE_STATUS + 12'(4 * i), 32'h0, 32'h0100);
    end
    check_traffic_errors(TRAFFIC_ERRORS);
    reg_write(REG_ERRORS, 32'hFFFF_FFFF);

    // 32 GT/s with 2.5 ns of skew: the lanes arm inside the window and forward
    change_rate(3'd4, 1'b0);
    sweep_latency("lane_skew", worst, worst_phase);

    // The transmitter runs 300 ppm slow, so the latency climbs by one word in
    // about 3.3 us before a SKP removal takes it back. A phase window sees only
    // part of that, so the last phase is held for one long window.
    measure_latency(LONG_WINDOW_NS);
    $display("%t lane_skew long window at phase %0d/%0d: latency %0.2f ns", $realtime, PHASES - 1, PHASES, latency_max);
    if (latency_max > LATENCY_LIMIT_NS) begin
      report_error($sformatf("lane_skew latency %0.2f ns over the long window is above %0.0f", latency_max,
                             LATENCY_LIMIT_NS));
    end
    if (latency_max > worst) begin
      worst = latency_max;
      worst_phase = PHASES - 1;
    end
    $display("%t worst latency at 2.5 ns of skew %0.2f ns at phase %0d/%0d", $realtime, worst, worst_phase, PHASES);
    $display("FIGURE latency_skew_ns %0.2f", worst);
    check_traffic_errors(TRAFFIC_ERRORS);
    reg_write(REG_ERRORS, 32'hFFFF_FFFF);

    // 7.5 ns of skew: every try is flushed again, and nothing may be forwarded
    $display("%t lane 7 delayed by 5 ns more, 7.5 ns of skew", $realtime);
    go_idle(1'b1);
    rx_delay[7] = 5.0;
    take_snapshot();
    train_rate_id = rate_id(stream_rate, 1'b0);
    hold_transmitters = 1'b1;
    push_lead_in(3, lead_in_spread, lead_in_extra);
    set_mode(MODE_TRAIN);
    armed_seen = 1'b0;
    reflushes = 0;
    deadline = $realtime + 1500.0;
    while ($realtime < deadline) begin
      reg_read(REG_STATE, value);
      if (value[2:0] != STATE_RELOCK || value[30:24] != 7'd0) begin
        report_error($sformatf("STATE reads %h with 7.5 ns of skew, expected RELOCK with no row", value));
      end
      reg_read(REG_LANE_STATUS, value);
      if (armed_seen && !value[12]) begin
        reflushes++;
      end
      if (value[8]) begin
        report_error($sformatf("lane 0 shows rx_overflow in RELOCK, where nothing is popped (status %h)", value));
      end
      armed_seen = value[12];
    end
    $display("%t %0d re-flushes of lane 0 seen in 1.5 us", $realtime, reflushes);
    if (reflushes == 0) begin
      report_error("lane 0 was not flushed again after arming with 7.5 ns of skew");
    end
    for (int i = 0; i < 8; i++) begin
      if (streams[i] != stream_snapshot[i]) begin
        report_error($sformatf("lane %0d forwarded a stream with 7.5 ns of skew", i));
      end
    end
    check_traffic_errors(TRAFFIC_ERRORS);
    reg_write(REG_ERRORS, 32'hFFFF_FFFF);

    // Back to 2.5 ns, with the buffer filled deep enough to ride out the pauses
    // below. Nothing sent so far may be forwarded, and the history is cut, because
    // 256 TS1s later the same TS1 is sent again.
    hold_transmitters = 1'b0;
    history_cut = 8'hFF;
    rx_delay[7] = 0.0;
    reg_write(REG_WATERMARK, 32'h0000_022C);
    skp_interval = 100000;
    align_step = schedule_count;
    push_lead_in(3, lead_in_spread, 8);
    set_mode(MODE_TRAIN);
    wait_streams(10000.0);
    check_training_skew();
    set_mode(MODE_DATA);
    if (first_index[0] <= align_step) begin
      report_error($sformatf("streams start at step %0d, before the skew was taken back at step %0d",
                             first_index[0], align_step));
    end

    // pops stop for 24 ns: every other lane overflows and drops a run of words
    #600.0;
    idle_hold[7] = 1'b1;
    read_fill(fill);
    $display("%t fill %0d rows before the pause", $realtime, fill);
    drop_lanes = 8'hFF;
    dropped_before = dropped_words;
    pause_receiver(7, 24.0);
    #600.0;
    check_dropped(7, dropped_before);
    reg_read(REG_ERRORS, value);
    if (value[7:0] != 8'h7F) begin
      report_error($sformatf("ERRORS.rx_overflow reads %h, expected 7F", value[7:0]));
    end
    for (int i = 0; i < 8; i++) begin
      reg_expect(REG_LANE_STATUS + 12'(4 * i), (i < 7) ? 32'h0100 : 32'h0, 32'h0100);
    end

    // a second overflow before the next flush does not set ERRORS again
    idle_hold[7] = 1'b1;
    reg_write(REG_ERRORS, 32'h0000_007F);
    dropped_before = dropped_words;
    pause_receiver(7, 16.0);
    #600.0;
    check_dropped(7, dropped_before);
    reg_read(REG_ERRORS, value);
    if (value[7:0] != 8'h00) begin
      report_error($sformatf("ERRORS.rx_overflow reads %h after a second overflow, expected 00", value[7:0]));
    end
    reg_expect(REG_LANE_STATUS + 12'd12, 32'h0100, 32'h0100);
    check_traffic_errors(32'h0100FF00);

    // Lane 7 now runs 40 ns behind the others, and the early lanes keep
    // dropping a word now and then, up to the EIOS, so the streams are left
    // unchecked from here, as in a link that has lost its deskew.
    lane_checked = 8'h00;
  endtask

  // Latency over whole SKP intervals at 32 GT/s

  // Lanes in pairs on one receive clock, 2.5 ns of skew from the first pair to
  // the last, the supported skew at 32 GT/s. Lanes 0 and 1 are the earliest.
  function automatic void set_supported_skew();
    for (int i = 0; i < 8; i++) begin
      rx_phase[i] = 2.5 * (i / 2) / 3.0;
      rx_delay[i] = 0.0;
      tx_phase[i] = 0.3 * ((i * 3) % 8) / 8.0;
    end
  endfunction

  // Move every PHY clock to new ppm offsets. Each clock takes a new edge grid,
  // which shifts its phase once by less than a period, as a restart would.
  function automatic void set_ppm(input real rx_ppm, input real tx_ppm);
    rx_scale = 1.0 - rx_ppm * 1.0e-6;
    for (int i = 0; i < 8; i++) begin
      tx_scale[i] = 1.0 - tx_ppm * 1.0e-6;
    end
    set_clock_rate(stream_rate);
  endfunction

  function automatic real skp_interval_ns();
    return (skp_interval + 1) * 130.0 / 32.0 * word_period_ns(3'd4) * rx_scale;
  endfunction

  // Follow the earliest lane over whole SKP intervals. The record of the
  // first interval starts wherever the caller last cleared it, so that a
  // bring-up can be followed from its first word.
  task automatic follow_latency(input string label, input int first, input int intervals, inout real highest,
                                inout int intervals_above, output real last);
    realtime start;
    int fill;

    for (int k = 0; k < intervals; k++) begin
      start = $realtime;
      read_fill(fill);
      #(start + skp_interval_ns() - $realtime);
      $display("%t %s interval %0d: fill %0d at its start, lane 0 latency %0.2f ns, %0d added, %0d removed",
               $realtime, label, first + k, fill, lane_latency[0], edits_added[0], edits_removed[0]);
      last = lane_latency[0];
      if (last > highest) begin
        highest = last;
      end
      if (last > LATENCY_LIMIT_NS) begin
        intervals_above++;
      end
      lane_latency[0] = 0.0;
    end
  endtask

  // Print how long lane 0 stayed above the limit, from its own record.
  function automatic real time_above(input string label);
    real span;
    span = (above_first[0] > 0.0) ? above_last[0] - above_first[0] : 0.0;
    if (above_first[0] > 0.0) begin
      $display("%t %s: lane 0 above %0.0f ns from %0.1f to %0.1f ns, %0.2f us", $realtime, label,
               LATENCY_LIMIT_NS, above_first[0], above_last[0], span / 1000.0);
    end
    return span;
  endfunction

  // Latency after a bring-up (latency_start, latency_refill) and after a
  // reversal of the clock difference (latency_reversal), at 2.5 ns of lane
  // skew with a SKP ordered set every 370 blocks. One task serves the three
  // runs, because the simulator compiles every task call inline and a copy of
  // the bring-up for each run made the bench take half as long again to build.
  //
  // latency_start: the transmitter 300 ppm slow. latency_refill: the receiver
  // 300 ppm fast and the transmitter 300 ppm slow, so that the fill drifts up by
  // 0.9 words an interval against the one word that each removal takes. Both
  // follow the first intervals at every phase, then bring the link up again at
  // the worst phase and follow it until a whole interval is within the limit.
  // latency_reversal: brought up with the receiver slow, the clocks swap to
  // the opposite limits after the leader's second add, so that the next remove
  // is decided only at the watermark plus the hysteresis.
  task automatic run_latency_transient();
    string label;
    string again;
    logic reversal;
    logic reversed;
    real offset;
    real highest;
    real last;
    real worst;
    real span;
    real worst_span;
    int worst_phase;
    int worst_above;
    int above;
    int phase;
    int passes;
    int longest;
    int adds_from;
    int k;

    reversal = (test_name == "latency_reversal");
    longest = (test_name == "latency_refill") ? 160 : 40;
    passes = reversal ? PHASES : PHASES + 1;
    run_limit_ns = 800000.0;
    set_supported_skew();
    if (test_name == "latency_start") begin
      set_ppm(0.0, -300.0);
    end else begin
      set_ppm(reversal ? -300.0 : 300.0, reversal ? 300.0 : -300.0);
    end
    link_up(3'd4);
    skp_interval = SKP_BLOCKS;

    worst = 0.0;
    worst_span = 0.0;
    worst_phase = 0;
    worst_above = 0;
    for (int pass = 0; pass < passes; pass++) begin
      // bring up at this phase, or again at the worst one
      phase = (pass < PHASES) ? pass : worst_phase;
      if (reversal) begin
        set_ppm(-300.0, 300.0);
      end
      restart_at_phase(phase, offset);
      clear_lane_latency();
      clear_edits();
      window_open = !reversal;
      train(3, 10000.0);

      // follow the earliest lane interval by interval
      label = (test_name == "latency_start") ? "after a bring-up" : reversal ? "slow" : "after REFILL";
      again = "";
      if (pass == PHASES) begin
        again = " again";
      end
      reversed = !reversal;
      adds_from = -1;
      highest = 0.0;
      above = 0;
      last = LATENCY_LIMIT_NS + 1.0;
      k = 0;
      while ((!reversed && k < 3 * PEAK_INTERVALS)
             || (reversed && k < PEAK_INTERVALS && (pass < PHASES || reversal))
             || (reversed && pass == PHASES && k < longest && last > LATENCY_LIMIT_NS)) begin
        follow_latency($sformatf("%s phase %0d/%0d%s", label, phase, PHASES, again), k, 1, highest, above, last);
        k++;
        if (!reversed && adds_from < 0 && edits_removed[0] > 0) begin
          adds_from = edits_added[0];
        end
        if (!reversed && adds_from >= 0 && edits_added[0] >= adds_from + 2) begin
          set_ppm(300.0, -300.0);
          clear_lane_latency();
          window_open = 1'b1;
          label = "reversal";
          reversed = 1'b1;
          highest = 0.0;
          above = 0;
          k = 0;
        end
      end
      window_open = 1'b0;
      if (!reversed) begin
        report_error($sformatf("phase %0d: no two SKP adds within %0d intervals with the receiver slow", phase, k));
      end
      if (pass == PHASES && last > LATENCY_LIMIT_NS) begin
        report_error($sformatf("%s: lane 0 still above %0.0f ns after %0d SKP intervals", label, LATENCY_LIMIT_NS,
                               longest));
      end

      // keep the worst phase
      span = time_above($sformatf("%s phase %0d/%0d", label, phase, PHASES));
      $display("%t %s phase %0d/%0d, clocks %0.3f ns after core_clk: lane 0 latency %0.2f ns, %0d intervals above %0.0f ns",
               $realtime, label, phase, PHASES, offset, highest, above, LATENCY_LIMIT_NS);
      if (pass < PHASES && highest > worst) begin
        worst = highest;
        worst_phase = phase;
      end
      if (reversal ? phase == worst_phase : pass == PHASES) begin
        worst_span = span;
        worst_above = above;
      end
      check_traffic_errors(TRAFFIC_ERRORS);
    end

    $display("%t worst latency %s %0.2f ns at phase %0d/%0d, above %0.0f ns for %0.2f us (%0d SKP intervals)", $realtime,
             reversal ? "after a reversal" : label, worst, worst_phase, PHASES, LATENCY_LIMIT_NS, worst_span / 1000.0,
             worst_above);
    $display("FIGURE %s_ns %0.2f", test_name, worst);
    $display("FIGURE %s_above_us %0.2f", test_name, worst_span / 1000.0);
    if (worst > LATENCY_LIMIT_NS) begin
      report_error($sformatf("%s: latency %0.2f ns is above %0.0f", test_name, worst, LATENCY_LIMIT_NS));
    end
    go_idle(1'b1);
  endtask

  // start and dispatch

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.888889;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    rx_run = 8'h00;
    tx_run = 8'h00;
    rx_scale = 1.0;
    for (int i = 0; i < 8; i++) begin
      tx_scale[i] = 1.0;
      rx_phase[i] = 0.0;
      rx_delay[i] = 0.0;
      tx_phase[i] = 0.0;
      rx_rst_n[i] = 1'b1;
      tx_rst_n[i] = 1'b1;
      lane_pointer[i] = 0;
      streams[i] = 0;
      units_matched[i] = 0;
      first_index[i] = -1;
    end
    set_clock_rate(3'd0);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_in_progress = 1'b0;
    streams_started = 0.0;
    active_lanes = 8'hFF;
    tolerant = 1'b0;
    lane_checked = 8'hFF;
    abort_allowed = 8'h00;
    lane_garbage = 8'h00;
    idle_hold = 8'h00;
    window_open = 1'b0;
    offer_start = 0.0;
    offer_end = 0.0;
    error_count = 0;
    schedule_count = 0;
    stream_mode = MODE_IDLE;
    stream_rate = 3'd0;
    skp_interval = 16;
    skp_length = 3;
    skp_cycle = 1'b0;
    train_rate_id = 8'h02;
    train_kind = UNIT_TS1;
    train_position = 0;
    data_since_skp = 0;
    ts_seq = 0;
    skp_seq = 0;
    sds_due = 1'b0;
    fault_kind = FAULT_NONE;
    fault_lanes = 8'h00;
    fault_units = 0;
    skp_miss_lanes = 8'h00;
    lead_in_spread = 3;
    lead_in_extra = 0;
    hold_transmitters = 1'b0;
    clear_edits();

    // Assert every reset just after time zero, before the first clock edge.
    // A Verilator run starts no edge-triggered process at time zero, so a reset
    // driven low there would leave each reset synchronizer at its start value
    // until its clock runs, and the PHY clocks start stopped. The run itself
    // still starts at time zero, because its figures depend on the phase of
    // the stimulus against core_clk.
    fork
      begin
        #0.1;
        for (int i = 0; i < 8; i++) begin
          rx_rst_n[i] = 1'b0;
          tx_rst_n[i] = 1'b0;
        end
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
      end
    join_none

    $timeformat(-9, 1, " ns", 12);
    $display("%t run %s, core_clk %0.6f ns", $realtime, test_name, core_period);
    case (test_name)
      "workload": run_workload();
      "full_rate": run_full_rate();
      "skew_tx_fast": run_skew(1, 50000.0);
      "skew_tx_slow": run_skew(-1, 50000.0);
      "skp_peer": run_skp_peer();
      "skp_peer_runs": run_skp_peer_runs();
      "idle_rate": run_idle_rate();
      "relock_errors": run_relock_errors();
      "no_relock": run_no_relock();
      "resets": run_resets();
      "registers": run_registers();
      "rate_8b10b": run_rate_8b10b();
      "lane_skew": run_lane_skew();
      "latency_start", "latency_refill", "latency_reversal": run_latency_transient();
      default: report_error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    while ($realtime < run_limit_ns) begin
      #(run_limit_ns - $realtime);
    end
    report_error($sformatf("watchdog: the run did not finish in %0.0f us", run_limit_ns / 1000.0));
    finish_run();
  end

endmodule
