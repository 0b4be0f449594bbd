// PHY model of one lane
module phy_lane_model
  import rtm_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        rx_clk,
  input  var real     rx_skew_ns,
  output logic [31:0] rx_data,
  output logic        rx_idle,
  input  logic        tx_clk,
  input  logic [31:0] tx_data,
  input  logic        tx_idle
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [22:0] SEED = LFSR_SEED[LANE];
  localparam int QUEUE_BITS = 1024;

  // The PHY reports electrical idle a few words after the line goes quiet, as
  // a squelch detector does.
  localparam int IDLE_DETECT_WORDS = 8;

  // Training starts this many words after the first lane reaches the lead-in,
  // enough for the latest lane to finish the word it is sending.
  localparam int LEAD_IN_WORDS = 4;

  // A full receive FIFO drops words. They are accepted when this many words
  // after them match again.
  localparam int DROP_LIMIT = 48;
  localparam int DROP_CHECK_WORDS = 4;

  localparam int CHECK_IDLE = 0;
  localparam int CHECK_LEAD = 1;
  localparam int CHECK_SEARCH = 2;
  localparam int CHECK_TRACK = 3;
  localparam int CHECK_LOST = 4;

  // units sent and not yet seen on the transmit side
  unit_t history [$];

  // receive side
  logic [QUEUE_BITS-1:0] rx_queue;
  int                    rx_fill;
  longint                rx_bit_base;
  logic [22:0]           rx_lfsr;
  logic                  rx_rd;
  logic [31:0]           random_state;
  realtime               rx_word_time [4096];
  longint                bus_word;
  logic                  bus_valid;
  logic                  starved;
  int                    quiet_words;
  realtime               rx_last_edge;
  real                   rx_last_interval;
  real                   rx_word_ns;

  // transmit side
  logic [QUEUE_BITS-1:0] tx_queue;
  int                    tx_fill;
  longint                tx_bit_base;
  logic [22:0]           tx_lfsr;
  logic                  tx_rd;
  realtime               tx_word_time [4096];
  realtime               tx_launch;
  int                    check_state;
  int                    lead_words;
  logic [2:0]            tx_rate;
  int                    tx_edges;
  longint                stream_start_bit;
  int                    eios_trailing;

  initial begin
    rx_queue = '0;
    rx_fill = 0;
    rx_bit_base = 0;
    rx_lfsr = SEED;
    rx_rd = 1'b0;
    random_state = 32'h2545F491 ^ (32'(LANE + 1) * 32'h9E3779B9);
    bus_word = 0;
    bus_valid = 1'b0;
    starved = 1'b0;
    quiet_words = IDLE_DETECT_WORDS;
    rx_last_edge = 0.0;
    rx_last_interval = 0.0;
    rx_word_ns = 0.0;
    rx_data = '0;
    rx_idle = 1'b1;
    tx_queue = '0;
    tx_fill = 0;
    tx_bit_base = 0;
    tx_lfsr = SEED;
    tx_rd = 1'b0;
    check_state = CHECK_IDLE;
    lead_words = 0;
    tx_rate = 3'd0;
    tx_edges = 0;
    stream_start_bit = 0;
    eios_trailing = 0;
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [QUEUE_BITS-1:0] low_mask(input int length);
    return (QUEUE_BITS'(1) << length) - 1;
  endfunction

  // Build the unit that this lane sends for a descriptor.
  function automatic unit_t make_unit(input desc_t step);
    unit_t unit;
    logic [7:0] os_symbol;

    unit = '0;
    unit.kind = step.kind;
    unit.rate = step.rate;
    unit.index = step.index;
    unit.resync = step.resync;
    unit.set = step.seq;

    if (uses_8b10b(step.rate)) begin
      case (step.kind)
        UNIT_DATA: begin
          unit.nsym = 5'(step.count);
          for (int s = 0; s < int'(step.count); s++) begin
            unit.sym[8*s +: 8] = next_random();
          end
          if (step.fault == FAULT_DISPARITY && step.lanes[LANE]) begin
            // D0.0 is unbalanced in both sub-blocks, so the wrong disparity shows
            unit.sym[7:0] = 8'h00;
          end
        end
        UNIT_SKP: begin
          unit.nsym = 5'(step.count + 1);
          unit.nskp = step.count;
          unit.sym[7:0] = SYM_COM;
          for (int s = 1; s <= int'(step.count); s++) begin
            unit.sym[8*s +: 8] = SYM_SKP;
          end
          unit.ctl = '1;
        end
        UNIT_TS1, UNIT_TS2: begin
          unit.nsym = 5'd16;
          unit.sym[7:0] = SYM_COM;
          unit.ctl[0] = 1'b1;
          unit.sym[15:8] = 8'h01;
          unit.sym[23:16] = 8'(LANE);
          unit.sym[31:24] = step.seq[7:0];
          unit.sym[39:32] = step.rate_id;
          unit.sym[47:40] = 8'h00;
          for (int s = 6; s < 16; s++) begin
            unit.sym[8*s +: 8] = (step.kind == UNIT_TS1) ? 8'h4A : 8'h45;
          end
        end
        UNIT_EIEOS: begin
          unit.nsym = 5'd16;
          unit.sym[7:0] = SYM_COM;
          unit.ctl[0] = 1'b1;
          for (int s = 1; s < 15; s++) begin
            unit.sym[8*s +: 8] = SYM_EIE;
            unit.ctl[s] = 1'b1;
          end
          unit.sym[127:120] = 8'h4A;
        end
        default: begin
          unit.kind = UNIT_EIOS;
          unit.nsym = 5'd4;
          unit.sym[31:0] = {SYM_IDL, SYM_IDL, SYM_IDL, SYM_COM};
          unit.ctl[3:0] = 4'hF;
        end
      endcase

      // data symbols in place of a SKP ordered set that this lane misses
      if (step.kind == UNIT_SKP && step.fault == FAULT_NO_SKP && step.lanes[LANE]) begin
        unit.kind = UNIT_DATA;
        unit.nskp = 8'd0;
        unit.ctl = '0;
        for (int s = 0; s < int'(unit.nsym); s++) begin
          unit.sym[8*s +: 8] = next_random();
        end
      end
      return unit;
    end

    // 128b/130b
    unit.hdr = (step.kind == UNIT_DATA) ? 2'b10 : 2'b01;
    case (step.kind)
      UNIT_DATA: begin
        unit.nsym = 5'd16;
        for (int s = 0; s < 16; s++) begin
          unit.sym[8*s +: 8] = next_random();
        end
        unit.ctl[15:0] = 16'hFFFF;
      end
      UNIT_SKP: begin
        unit.nskp = step.count;
        unit.nsym = 5'(4 * step.count + 4);
        for (int s = 0; s < 4 * int'(step.count); s++) begin
          unit.sym[8*s +: 8] = 8'hAA;
        end
        unit.sym[8 * (4 * int'(step.count)) +: 8] = (step.rate >= 3'd4) ? 8'h78 : 8'hE1;
        for (int s = 1; s < 4; s++) begin
          unit.sym[8 * (4 * int'(step.count) + s) +: 8] = next_random();
        end
      end
      UNIT_TS1, UNIT_TS2: begin
        unit.nsym = 5'd16;
        unit.sym[7:0] = (step.kind == UNIT_TS1) ? 8'h1E : 8'h2D;
        unit.sym[15:8] = 8'h01;
        unit.sym[23:16] = 8'(LANE);
        unit.sym[31:24] = step.seq[7:0];
        unit.sym[39:32] = step.rate_id;
        unit.sym[47:40] = 8'h00;
        for (int s = 6; s < 16; s++) begin
          unit.sym[8*s +: 8] = (step.kind == UNIT_TS1) ? 8'h4A : 8'h45;
        end
        unit.ctl[15:0] = 16'hFFFE;
      end
      UNIT_EIEOS: begin
        unit.nsym = 5'd16;
        for (int s = 0; s < 16; s++) begin
          case (step.rate)
            3'd2: os_symbol = s[0] ? 8'hFF : 8'h00;
            3'd3: os_symbol = s[1] ? 8'hFF : 8'h00;
            default: os_symbol = s[2] ? 8'hFF : 8'h00;
          endcase
          unit.sym[8*s +: 8] = os_symbol;
        end
      end
      UNIT_SDS: begin
        unit.nsym = 5'd16;
        unit.sym[7:0] = 8'hE1;
        for (int s = 1; s < 16; s++) begin
          unit.sym[8*s +: 8] = 8'h87;
        end
      end
      default: begin
        unit.kind = UNIT_EIOS;
        unit.nsym = 5'd16;
        for (int s = 0; s < 16; s++) begin
          unit.sym[8*s +: 8] = 8'h66;
        end
      end
    endcase
    return unit;
  endfunction

  // Fill the line with random bits up to the training's start: the common word
  // slot on the unskewed grid, then an offset of less than one symbol.
  // Without this the junk of each training would add up, and the lanes would
  // drift apart by far more than the line skew.
  function automatic void add_lead_in(input desc_t step);
    int offset;
    int slot;
    int earliest;
    realtime grid_now;
    int words_ahead;

    offset = (int'(step.count) + LANE * int'(step.spread)) % (uses_8b10b(step.rate) ? 10 : 8);
    grid_now = $realtime - rx_skew_ns;

    // add the words that seq asks for, so that a lane can move earlier when the skew changes
    words_ahead = LEAD_IN_WORDS;
    words_ahead += step.seq;
    if (align_index != int'(step.index)) begin
      align_index = int'(step.index);
      align_grid = grid_now + words_ahead * rx_word_ns;
    end

    // round to the nearest slot of this lane's own clock
    slot = int'((align_grid - grid_now) / rx_word_ns);
    earliest = (rx_fill + int'(step.count) - offset + 31) / 32;
    if (slot < earliest) begin
      report_error($sformatf("lane %0d: lead-in reached %0d words too late to start with the other lanes",
                             LANE, earliest - slot));
      slot = earliest;
    end

    for (int b = rx_fill; b < 32 * slot + offset; b++) begin
      rx_queue[b] = next_random() & 1;
    end
    rx_fill = 32 * slot + offset;
    training_start[LANE] = $realtime + (slot + offset / 32.0) * rx_word_ns;
  endfunction

  function automatic logic [9:0] line_code(input logic [5:0] six, input logic [3:0] four);
    logic [9:0] line;
    for (int b = 0; b < 6; b++) begin
      line[b] = six[5 - b];
    end
    for (int b = 0; b < 4; b++) begin
      line[6 + b] = four[3 - b];
    end
    return line;
  endfunction

  // Two words with one bad symbol in the second, which depends on the lane:
  // lanes 0 to 3 send the unused 6b code 111100 at symbol LANE, lane 4 the
  // unused 4b code 0000 at symbol 3, lane 5 the negative form of D7 at
  // positive disparity at symbol 2, and lane 6 the negative form of D0 at
  // positive disparity at symbol 1. The bad symbols are chosen so that the
  // running disparity still follows the bits, and nothing after them is in
  // error. D21.5 fills the rest because it has the same code at either disparity.
  function automatic logic [79:0] bad_symbol_words(inout logic rd);
    logic [79:0] bits;
    logic [9:0] neutral;
    logic dummy;

    dummy = 1'b0;
    neutral = encode_symbol(8'hB5, 1'b0, dummy);
    bits = {8{neutral}};

    // bring the disparity to negative with D0.5
    if (rd) begin
      bits[9:0] = encode_symbol(8'hA0, 1'b0, rd);
    end

    // put in this lane's bad symbol
    case (LANE)
      0, 1, 2, 3: bits[40 + 10 * LANE +: 10] = line_code(6'b111100, 4'b0100);
      4: bits[70 +: 10] = line_code(6'b100111, 4'b0000);
      5: begin
        bits[50 +: 10] = encode_symbol(8'hA0, 1'b0, rd);
        bits[60 +: 10] = line_code(6'b111000, 4'b1010);
      end
      6: begin
        bits[40 +: 10] = encode_symbol(8'hA0, 1'b0, rd);
        bits[50 +: 10] = line_code(6'b100111, 4'b1010);
      end
      default: ;
    endcase
    return bits;
  endfunction

  // Append one descriptor's line bits to the receive queue.
  function automatic void add_step(input desc_t step);
    unit_t unit;
    logic [511:0] bits;
    int length;
    int junk;
    logic mine;
    logic [22:0] lfsr;
    logic rd;

    mine = step.lanes[LANE];

    if (step.kind == UNIT_ALIGN) begin
      add_lead_in(step);
      return;
    end

    if (step.kind == UNIT_JUNK) begin
      if (!mine) begin
        return;
      end
      junk = int'(step.count) + (LANE * int'(step.spread)) % 32;
      for (int b = 0; b < junk; b++) begin
        rx_queue[rx_fill] = next_random() & 1;
        rx_fill++;
      end
      return;
    end

    unit = make_unit(step);
    lfsr = rx_lfsr;
    rd = rx_rd;
    if (mine && step.fault == FAULT_SYMBOL && uses_8b10b(step.rate)) begin
      bits = '0;
      bits[79:0] = bad_symbol_words(rd);
      length = 80;
      unit.dont_care = 1'b1;
    end else begin
      length = unit_bits(unit, 0, -1, SEED, mine && step.fault == FAULT_DISPARITY, lfsr, rd, bits);
    end
    rx_lfsr = lfsr;
    rx_rd = rd;
    if (mine && step.fault == FAULT_NO_SKP) begin
      unit.dont_care = 1'b1;
    end
    if (mine && step.fault == FAULT_HEADER && !uses_8b10b(step.rate)) begin
      bits[1:0] = 2'b11;
      unit.dont_care = 1'b1;
    end
    if (lane_garbage[LANE] || (mine && step.fault == FAULT_GARBLE)) begin
      for (int b = 0; b < length; b++) begin
        bits[b] = next_random() & 1;
      end
      if (!uses_8b10b(step.rate)) begin
        bits[1:0] = 2'b00;
      end
      unit.dont_care = 1'b1;
    end
    unit.start_bit = rx_bit_base + rx_fill;
    history.push_back(unit);
    if (history.size() > 6000) begin
      void'(history.pop_front());
    end
    rx_queue |= QUEUE_BITS'(bits) << rx_fill;
    rx_fill += length;
  endfunction

  // Drive one word a cycle, on the falling edge so that it is stable at the rising one.
  always @(negedge rx_clk) begin
    desc_t step;
    logic idle_word;

    // forget the units that can no longer be forwarded
    if (history_cut[LANE]) begin
      history.delete();
      history_cut[LANE] = 1'b0;
    end

    // Take the word period as the shorter of the last two, so that a stop does not count.
    rx_word_ns = ($realtime - rx_last_edge < rx_last_interval) ? $realtime - rx_last_edge : rx_last_interval;
    rx_last_interval = $realtime - rx_last_edge;
    rx_last_edge = $realtime;

    idle_word = 1'b0;
    while (rx_fill < 32) begin
      if (lane_pointer[LANE] == schedule_count) begin
        break;
      end
      step = schedule[lane_pointer[LANE] % SCHEDULE_SIZE];
      if (step.kind == UNIT_IDLE) begin
        if (rx_fill == 0) begin
          idle_word = 1'b1;
          lane_pointer[LANE]++;
        end
        break;
      end
      lane_pointer[LANE]++;
      add_step(step);
    end

    // A port leaving electrical idle starts again at negative disparity.
    if (idle_word) begin
      rx_data <= '0;
      rx_idle <= quiet_words >= IDLE_DETECT_WORDS;
      quiet_words++;
      rx_rd = 1'b0;
      bus_valid = 1'b0;
    end else if (rx_fill == 0) begin
      if (!starved && rx_bit_base > 0) begin
        report_error($sformatf("lane %0d: stimulus schedule ran dry", LANE));
      end
      starved = 1'b1;
      rx_data <= '0;
      bus_valid = 1'b0;
    end else begin
      rx_data <= rx_queue[31:0];
      rx_idle <= idle_hold[LANE];
      quiet_words = 0;
      rx_queue = rx_queue >> 32;
      rx_fill = (rx_fill > 32) ? rx_fill - 32 : 0;
      bus_word = rx_bit_base / 32;
      bus_valid = 1'b1;
      rx_bit_base += 32;
    end
  end

  always @(posedge rx_clk) begin
    if (bus_valid) begin
      rx_word_time[bus_word % 4096] = $realtime;
    end
  end

  // transmit checker

  always @(posedge tx_clk) begin
    tx_launch = $realtime;
  end

  function automatic logic bits_match(input logic [511:0] bits, input int length, input int offset);
    logic [QUEUE_BITS-1:0] window;

    if (length <= 0 || offset + length > tx_fill) begin
      return 1'b0;
    end
    window = tx_queue >> offset;
    return ((window ^ QUEUE_BITS'(bits)) & low_mask(length)) == '0;
  endfunction

  function automatic void consume(input int length);
    tx_queue = tx_queue >> length;
    tx_fill -= length;
    tx_bit_base += length;
  endfunction

  // Book a unit that left the transmitter: its bits, latency, accepted words and SKP edit.
  function automatic void accept(input unit_t unit, input int length, input int edit, input int drop_word);
    realtime sent;
    realtime received;
    longint first_word;
    realtime word_time;
    int words;

    sent = tx_word_time[(tx_bit_base / 32) % 4096];
    received = rx_word_time[(unit.start_bit / 32) % 4096];
    if (window_open) begin
      window_bits[LANE] += length;
      if (sent - received > latency_max) begin
        latency_max = sent - received;
      end
      if (sent - received > lane_latency[LANE]) begin
        lane_latency[LANE] = sent - received;
      end
      if (sent - received > latency_limit) begin
        if (above_first[LANE] == 0.0) begin
          above_first[LANE] = sent;
        end
        above_last[LANE] = sent;
      end
    end

    words = (int'(unit.nsym) + 3) / 4;
    first_word = (unit.start_bit + (uses_8b10b(unit.rate) ? 0 : 2)) / 32;
    for (int w = 0; w < words; w++) begin
      if (w == drop_word) begin
        continue;
      end
      word_time = rx_word_time[(first_word + w) % 4096];
      if (word_time >= offer_start && word_time < offer_end) begin
        accepted_words[LANE]++;
      end
    end

    if (unit.kind == UNIT_SKP) begin
      skp_edit[LANE][unit.set % SETS] = edit;
      skp_departure[LANE][unit.set % SETS] = sent;
      sets_seen[LANE]++;
      if (edit > 0) begin
        edits_added[LANE]++;
      end
      if (edit < 0) begin
        edits_removed[LANE]++;
      end
    end
    // The receive FIFO writes the whole word that holds the last EIOS symbol,
    // so the symbols after it in that word are forwarded too.
    eios_trailing = 0;
    if (unit.kind == UNIT_EIOS && uses_8b10b(unit.rate)) begin
      eios_trailing = (4 - int'(((unit.start_bit - stream_start_bit) / 10) % 4)) % 4;
    end
    last_kind[LANE] = unit.kind;
    tx_rate = unit.rate;
    units_matched[LANE]++;
    consume(length);
  endfunction

  // Check that units first to first+2 follow each other from bit 0, as a new stream starts.
  function automatic logic stream_starts_at(input int first);
    logic [511:0] bits;
    logic [22:0] lfsr;
    logic rd;
    int length;
    int offset;
    int count;

    lfsr = SEED;
    rd = 1'b0;
    offset = 0;
    count = 0;
    while (count < 3 && first + count < history.size() && offset < tx_fill) begin
      length = unit_bits(history[first + count], 0, -1, SEED, 1'b0, lfsr, rd, bits);
      if (length <= 0) begin
        return 1'b0;
      end
      if (offset + length > tx_fill) begin
        length = tx_fill - offset;
      end
      if (!bits_match(bits, length, offset)) begin
        return 1'b0;
      end
      offset += length;
      count++;
    end
    return 1'b1;
  endfunction

  // Find where a new stream starts.
  function automatic void search();
    unit_t unit;
    logic [511:0] bits;
    logic [22:0] lfsr;
    logic rd;
    int length;
    int found;

    found = -1;
    for (int j = 0; j < history.size(); j++) begin
      if (!history[j].dont_care && stream_starts_at(j)) begin
        found = j;
        break;
      end
    end

    // under overload the first unit may already carry underrun zeros
    for (int j = 0; j < history.size() && found < 0 && tolerant; j++) begin
      lfsr = SEED;
      rd = 1'b0;
      length = unit_bits(history[j], 0, -1, SEED, 1'b0, lfsr, rd, bits);
      if (!history[j].dont_care && length > 0 && gap_match(bits, length)) begin
        found = j;
      end
    end

    if (found < 0) begin
      report_error($sformatf("lane %0d: the first transmitted bits %h match no unit that was sent", LANE, tx_queue[63:0]));
      check_state = CHECK_LOST;
      return;
    end

    for (int j = 0; j < found; j++) begin
      void'(history.pop_front());
    end
    streams[LANE]++;
    first_index[LANE] = int'(history[0].index);
    stream_start_bit = history[0].start_bit;
    tx_lfsr = SEED;
    tx_rd = 1'b0;
    unit = history[0];
    lfsr = SEED;
    rd = 1'b0;
    length = unit_bits(unit, 0, -1, SEED, 1'b0, lfsr, rd, bits);
    tx_lfsr = lfsr;
    tx_rd = rd;
    accept(unit, length, 0, -1);
    void'(history.pop_front());
    check_state = CHECK_TRACK;
  endfunction

  // Under overload an underrun can put zeros inside a unit: take out one run
  // of zeros where the unit first differs, if the rest then matches.
  function automatic logic gap_match(input logic [511:0] bits, input int length);
    logic [QUEUE_BITS-1:0] difference;
    logic [QUEUE_BITS-1:0] rest;
    int first;

    difference = (tx_queue ^ QUEUE_BITS'(bits)) & low_mask(length);
    first = 0;
    while (first < length && !difference[first]) begin
      first++;
    end
    for (int gap = 1; gap <= 96; gap++) begin
      if (length + gap > tx_fill || tx_queue[first + gap - 1]) begin
        return 1'b0;
      end
      rest = (tx_queue & low_mask(first)) | ((tx_queue >> (first + gap)) << first);
      if (((rest ^ QUEUE_BITS'(bits)) & low_mask(length)) == '0) begin
        tx_queue = rest;
        tx_fill -= gap;
        if (gap_bits[LANE] == 0) begin
          first_gap[LANE] = $realtime;
        end
        gap_bits[LANE] += gap;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Accept the head unit if this variant of it is next in the transmitted bits.
  function automatic logic try_unit(input unit_t unit, input int edit, input int drop_word);
    logic [511:0] bits;
    logic [22:0] lfsr;
    logic rd;
    int length;

    lfsr = tx_lfsr;
    rd = tx_rd;
    length = unit_bits(unit, edit, drop_word, SEED, 1'b0, lfsr, rd, bits);
    if (length <= 0) begin
      return 1'b0;
    end
    if (!bits_match(bits, length, 0) && !(tolerant && gap_match(bits, length))) begin
      return 1'b0;
    end
    tx_lfsr = lfsr;
    tx_rd = rd;
    accept(unit, length, edit, drop_word);
    void'(history.pop_front());
    return 1'b1;
  endfunction

  // Count the SKP symbols (8b/10b) or SKP words (128b/130b) at the head of
  // the transmitted bits, or -1 where they do not start as a SKP set.
  function automatic int skp_units_sent(input unit_t unit);
    logic [QUEUE_BITS-1:0] window;
    logic [9:0] code;
    logic rd;
    int count;
    int offset;

    if (uses_8b10b(unit.rate)) begin
      rd = tx_rd;
      code = encode_symbol(SYM_COM, 1'b1, rd);
      if (tx_fill < 10 || tx_queue[9:0] != code) begin
        return -1;
      end
      code = encode_symbol(SYM_SKP, 1'b1, rd);
      count = 0;
      offset = 10;
      window = tx_queue >> 10;
      while (count < 8 && offset + 10 <= tx_fill && window[9:0] == code) begin
        count++;
        offset += 10;
        window = window >> 10;
      end
      return count;
    end

    if (tx_fill < 2 || tx_queue[1:0] != unit.hdr) begin
      return -1;
    end
    count = 0;
    offset = 2;
    window = tx_queue >> 2;
    while (count < 32 && offset + 8 <= tx_fill && window[7:0] == 8'hAA) begin
      count++;
      offset += 8;
      window = window >> 8;
    end
    if (count % 4 != 0) begin
      return -1;
    end
    return count / 4;
  endfunction

  // Accept the head units with the words that a full receive FIFO dropped.
  // Each word is kept when its bits come next, and dropped otherwise, so runs
  // that the FIFO drops on and off are followed too. The units are taken up
  // to a unit boundary with DROP_CHECK_WORDS kept words in a row before it.
  // Returns 1 when taken, 0 when more bits are needed and -1 when more than
  // DROP_LIMIT words would have to be dropped. Only 128b/130b data and
  // ordered-set blocks are covered, no SKP set or EIEOS.
  function automatic int take_dropped_words();
    unit_t unit;
    logic [22:0] lfsr;
    logic [22:0] next_lfsr;
    logic [QUEUE_BITS-1:0] window;
    logic [33:0] expected;
    int length;
    int offset;
    int symbol;
    int count;
    int kept;

    lfsr = tx_lfsr;
    offset = 0;
    count = 0;
    kept = 0;
    for (int g = 0; g < 4 * history.size(); g++) begin
      unit = history[g / 4];
      if (unit.dont_care || uses_8b10b(unit.rate) || unit.kind == UNIT_SKP || unit.kind == UNIT_EIEOS
          || unit.nsym != 5'd16) begin
        return -1;
      end

      // the word as sent, with the header if it starts its block
      next_lfsr = lfsr;
      expected = '0;
      length = 0;
      if (g % 4 == 0) begin
        expected[1:0] = unit.hdr;
        length = 2;
      end
      for (int s = 0; s < 4; s++) begin
        symbol = 4 * (g % 4) + s;
        expected[length +: 8] = scramble_byte(unit.sym[8*symbol +: 8], unit.ctl[symbol], next_lfsr);
        length += 8;
      end
      if (offset + length > tx_fill) begin
        return 0;
      end
      window = tx_queue >> offset;
      if (((window[33:0] ^ expected) & ((34'd1 << length) - 34'd1)) == '0) begin
        lfsr = next_lfsr;
        offset += length;
        kept++;
      end else begin
        count++;
        kept = 0;
        if (count > DROP_LIMIT) begin
          return -1;
        end
      end

      // take the units once the bits run on unbroken to a unit boundary
      if (count > 0 && kept >= DROP_CHECK_WORDS && g % 4 == 3) begin
        consume(offset);
        tx_lfsr = lfsr;
        for (int u = 0; u <= g / 4; u++) begin
          void'(history.pop_front());
        end
        dropped_words[LANE] += count;
        units_matched[LANE] += g / 4 + 1;
        last_kind[LANE] = UNIT_DATA;
        return 1;
      end
    end
    return 0;
  endfunction

  // Match the unit at the head of the history, with any edit that the rules allow.
  function automatic logic match_head(input logic final_bits);
    unit_t unit;
    logic [511:0] bits;
    logic [22:0] lfsr;
    logic rd;
    int length;
    int sent;

    unit = history[0];

    // Wait for enough bits that no variant is a prefix of the next one.
    if (!final_bits && tx_fill < 300) begin
      return 1'b0;
    end

    // after a relock or a dropped stretch, look for the unit further on
    if (unit.resync) begin
      for (int offset = 0; offset < tx_fill; offset++) begin
        for (int start_rd = 0; start_rd < 2; start_rd++) begin
          lfsr = tx_lfsr;
          rd = 1'(start_rd);
          length = unit_bits(unit, 0, -1, SEED, 1'b0, lfsr, rd, bits);
          if (bits_match(bits, length, offset)) begin
            gap_bits[LANE] += offset;
            consume(offset);
            tx_lfsr = lfsr;
            tx_rd = rd;
            accept(unit, length, 0, -1);
            void'(history.pop_front());
            return 1'b1;
          end
        end
      end
      if (!final_bits && tx_fill < 900) begin
        return 1'b0;
      end
      report_error($sformatf("lane %0d: unit %0d (kind %0d) not found after a relock", LANE, unit.index, unit.kind));
      check_state = CHECK_LOST;
      return 1'b0;
    end

    // Accept a SKP set only at the length that was sent: a shorter 8b/10b set
    // is a prefix of a longer one, so trying lengths in turn can take the wrong one.
    if (unit.kind == UNIT_SKP) begin
      sent = skp_units_sent(unit);
      if (sent >= 0 && try_unit(unit, sent - int'(unit.nskp), -1)) begin
        return 1'b1;
      end
      if (tolerant && (try_unit(unit, 0, -1) || try_unit(unit, 1, -1) || try_unit(unit, -1, -1))) begin
        return 1'b1;
      end
      // A stream that a reset or flush ends may stop inside a SKP ordered set.
      if (final_bits && abort_allowed[LANE]) begin
        return 1'b0;
      end
      if (!tolerant) begin
        report_error($sformatf("lane %0d: SKP set %0d (unit %0d) sent with %0d SKP %s, transmitted with %0d (bits %h)",
                               LANE, unit.set, unit.index, unit.nskp, uses_8b10b(unit.rate) ? "symbols" : "words",
                               sent, tx_queue[63:0]));
        check_state = CHECK_LOST;
        return 1'b0;
      end
    end
    if (unit.kind != UNIT_SKP && try_unit(unit, 0, -1)) begin
      return 1'b1;
    end

    // a run of words lost to a full receive FIFO
    if (drop_lanes[LANE] && !final_bits) begin
      case (take_dropped_words())
        1: return 1'b1;
        0: return 1'b0;
        default: ;
      endcase
    end

    if (!tolerant) begin
      if (!final_bits && tx_fill < 300) begin
        return 1'b0;
      end
      if (final_bits) begin
        return 1'b0;
      end
      lfsr = tx_lfsr;
      rd = tx_rd;
      length = unit_bits(unit, 0, -1, SEED, 1'b0, lfsr, rd, bits);
      report_error($sformatf("lane %0d: transmitted bits %h differ from unit %0d (kind %0d, expected %h)",
                             LANE, tx_queue[63:0], unit.index, unit.kind, bits[63:0]));
      check_state = CHECK_LOST;
      return 1'b0;
    end

    // overload: a word lost to a full receive FIFO, a whole unit lost, or underrun zeros
    if (try_unit(unit, 0, 0) || try_unit(unit, 0, 1) || try_unit(unit, 0, 2) || try_unit(unit, 0, 3)) begin
      dropped_words[LANE]++;
      return 1'b1;
    end
    if (history.size() > 1) begin
      lfsr = tx_lfsr;
      rd = tx_rd;
      length = unit_bits(history[1], 0, -1, SEED, 1'b0, lfsr, rd, bits);
      if (bits_match(bits, length, 0)) begin
        dropped_words[LANE] += 4;
        void'(history.pop_front());
        tx_lfsr = lfsr;
        tx_rd = rd;
        accept(history[0], length, 0, -1);
        void'(history.pop_front());
        return 1'b1;
      end
    end
    if (tx_fill > 0 && tx_queue[0] == 1'b0) begin
      if (gap_bits[LANE] == 0) begin
        first_gap[LANE] = $realtime;
      end
      gap_bits[LANE]++;
      consume(1);
      return 1'b1;
    end
    if (!final_bits && tx_fill < 300) begin
      return 1'b0;
    end
    if (final_bits) begin
      return 1'b0;
    end
    report_error($sformatf("lane %0d: transmitted bits %h match neither unit %0d nor a drop of it",
                           LANE, tx_queue[63:0], unit.index));
    check_state = CHECK_LOST;
    return 1'b0;
  endfunction

  function automatic void process_bits(input logic final_bits);
    forever begin
      if (check_state == CHECK_SEARCH) begin
        if (tx_fill < 400 && !final_bits) begin
          return;
        end
        if (tx_fill == 0) begin
          return;
        end
        search();
        continue;
      end
      if (check_state != CHECK_TRACK) begin
        return;
      end
      while (history.size() > 0 && history[0].dont_care) begin
        void'(history.pop_front());
      end
      if (history.size() == 0 || tx_fill == 0) begin
        return;
      end
      if (!match_head(final_bits)) begin
        return;
      end
    end
  endfunction

  // The stream has ended: what is left must be padding.
  function automatic void finish_stream();
    logic [9:0] code;
    logic rd;

    process_bits(1'b1);

    // take the symbols that shared a receive word with the end of an EIOS
    if (check_state == CHECK_TRACK && last_kind[LANE] == UNIT_EIOS && eios_trailing > 0 && history.size() > 0
        && !history[0].dont_care) begin
      rd = tx_rd;
      for (int s = 0; s < eios_trailing; s++) begin
        code = encode_symbol(history[0].sym[8*s +: 8], history[0].ctl[s], rd);
        if (tx_fill < 10 || tx_queue[9:0] != code) begin
          break;
        end
        consume(10);
        tx_rd = rd;
      end
    end
    if (check_state == CHECK_TRACK && uses_8b10b(tx_rate)) begin
      for (int pad = 0; pad < 3; pad++) begin
        rd = tx_rd;
        code = encode_symbol(SYM_IDL, 1'b1, rd);
        if (tx_fill >= 10 && tx_queue[9:0] == code) begin
          consume(10);
          tx_rd = rd;
        end
      end
    end
    last_complete[LANE] = (check_state == CHECK_TRACK) && ((tx_queue & low_mask(tx_fill)) == '0);
    if (!last_complete[LANE] && !abort_allowed[LANE] && check_state != CHECK_LOST) begin
      report_error($sformatf("lane %0d: %0d bits %h left over when tx_idle rose", LANE, tx_fill, tx_queue[63:0]));
    end

    // tx_idle rises in the cycle after the last stream bit, so less than a word of padding is left
    if (last_complete[LANE] && !tolerant && !abort_allowed[LANE] && tx_fill >= 32) begin
      report_error($sformatf("lane %0d: %0d bits of zeros after the last stream bit when tx_idle rose", LANE, tx_fill));
    end
    tx_queue = '0;
    tx_fill = 0;
  endfunction

  // An unknown tx_idle counts as idle, so that nothing is read before reset acts.
  always @(negedge tx_clk) begin
    tx_edges++;
    if (tx_edges > 8 && $isunknown(tx_idle)) begin
      report_error($sformatf("lane %0d: tx_idle unknown", LANE));
    end
    if (tx_idle !== 1'b0) begin
      if (tx_idle === 1'b1 && tx_data !== '0) begin
        report_error($sformatf("lane %0d: tx_data %h while tx_idle is 1", LANE, tx_data));
      end
      if (check_state != CHECK_IDLE && lane_checked[LANE]) begin
        finish_stream();
      end
      check_state = CHECK_IDLE;
    end else if (lane_checked[LANE]) begin
      if (check_state == CHECK_IDLE) begin
        check_state = CHECK_LEAD;
        lead_words = 0;
        tx_queue = '0;
        tx_fill = 0;
      end
      if (check_state == CHECK_LEAD) begin
        if (tx_data == '0) begin
          lead_words++;
          if (lead_words == 5) begin
            report_error($sformatf("lane %0d: no stream bits in the first four cycles after tx_idle fell", LANE));
          end
        end else begin
          check_state = CHECK_SEARCH;
          tx_bit_base = 0;
        end
      end
      if (check_state == CHECK_SEARCH || check_state == CHECK_TRACK) begin
        tx_word_time[((tx_bit_base + tx_fill) / 32) % 4096] = tx_launch;
        tx_queue |= QUEUE_BITS'(tx_data) << tx_fill;
        tx_fill += 32;
        // Call the matcher only once it can act, because each call is costly.
        if (tx_fill >= 300) begin
          process_bits(1'b0);
        end
        if (tx_fill > QUEUE_BITS - 64) begin
          report_error($sformatf("lane %0d: transmit bits pile up unchecked", LANE));
          check_state = CHECK_LOST;
        end
      end
    end
  end

endmodule
