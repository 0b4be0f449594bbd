// Testbench line codes and shared state
package rtm_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // unit kinds, the same codes as the tag kinds where one exists
  localparam logic [3:0] UNIT_DATA  = 4'd0;
  localparam logic [3:0] UNIT_SKP   = 4'd1;
  localparam logic [3:0] UNIT_EIOS  = 4'd2;
  localparam logic [3:0] UNIT_EIEOS = 4'd3;
  localparam logic [3:0] UNIT_TS1   = 4'd4;
  localparam logic [3:0] UNIT_TS2   = 4'd5;
  localparam logic [3:0] UNIT_SDS   = 4'd6;
  localparam logic [3:0] UNIT_IDLE  = 4'd8;
  localparam logic [3:0] UNIT_JUNK  = 4'd9;
  localparam logic [3:0] UNIT_ALIGN = 4'd10;

  // faults a descriptor can put on its lanes
  localparam logic [2:0] FAULT_NONE      = 3'd0;
  localparam logic [2:0] FAULT_GARBLE    = 3'd1;
  localparam logic [2:0] FAULT_DISPARITY = 3'd2;
  localparam logic [2:0] FAULT_HEADER    = 3'd3;
  localparam logic [2:0] FAULT_SYMBOL    = 3'd4;
  localparam logic [2:0] FAULT_NO_SKP    = 3'd5;

  // 8b/10b symbols
  localparam logic [7:0] SYM_COM = 8'hBC;
  localparam logic [7:0] SYM_SKP = 8'h1C;
  localparam logic [7:0] SYM_IDL = 8'h7C;
  localparam logic [7:0] SYM_EIE = 8'hFC;

  localparam logic [22:0] LFSR_FEEDBACK = 23'h210125;
  localparam logic [22:0] LFSR_SEED [8] = '{
    23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB,
    23'h010F12, 23'h19CFC9, 23'h0277CE, 23'h1BB807
  };

  // A descriptor is one step of the stream that every lane sends in turn.
  typedef struct packed {
    logic [3:0]  kind;
    logic [2:0]  rate;
    logic [7:0]  count;
    logic [7:0]  rate_id;
    logic [15:0] seq;
    logic [2:0]  fault;
    logic [7:0]  lanes;
    logic [4:0]  spread;
    logic        resync;
    logic [31:0] index;
  } desc_t;

  // A unit is what one lane sent for one descriptor, kept until its bits leave.
  typedef struct packed {
    logic [3:0]   kind;
    logic [2:0]   rate;
    logic [4:0]   nsym;
    logic [191:0] sym;
    logic [23:0]  ctl;
    logic [1:0]   hdr;
    logic [7:0]   nskp;
    logic [15:0]  set;
    logic         dont_care;
    logic         resync;
    logic [31:0]  index;
    logic [63:0]  start_bit;
  } unit_t;

  // shared schedule
  localparam int SCHEDULE_SIZE = 1024;
  desc_t schedule [SCHEDULE_SIZE];
  int unsigned schedule_count = 0;
  int unsigned lane_pointer [8] = '{default: 0};

  // Lead-in before a training: the first lane to reach it sets the slot on
  // the unskewed word grid where every lane's training starts.
  int          align_index = -1;
  realtime     align_grid = 0.0;
  realtime     training_start [8];

  // checker controls
  logic        tolerant = 1'b0;
  logic [7:0]  lane_checked = 8'hFF;
  logic [7:0]  abort_allowed = 8'h00;
  logic [7:0]  lane_garbage = 8'h00;
  logic [7:0]  idle_hold = 8'h00;
  logic [7:0]  drop_lanes = 8'h00;
  logic [7:0]  history_cut = 8'h00;
  logic        window_open = 1'b0;
  realtime     offer_start = 0.0;
  realtime     offer_end = 0.0;

  // checker results
  localparam int SETS = 4096;
  int          error_count = 0;
  longint      window_bits [8];
  realtime     latency_max;
  realtime     lane_latency [8];
  realtime     above_first [8];
  realtime     above_last [8];
  real         latency_limit = 40.0;
  int          streams [8];
  int          first_index [8];
  int          last_kind [8];
  logic        last_complete [8];
  int          skp_edit [8][SETS];
  int          edits_added [8];
  int          edits_removed [8];
  int          sets_seen [8];
  realtime     skp_departure [8][SETS];
  longint      accepted_words [8];
  int          dropped_words [8];
  longint      gap_bits [8];
  realtime     first_gap [8];
  longint      units_matched [8];

  function automatic void report_error(input string text);
    error_count++;
    if (error_count <= 200) begin
      $display("%t ERROR %s", $realtime, text);
    end
  endfunction

  // Start a new latency record for every lane.
  function automatic void clear_lane_latency();
    for (int lane = 0; lane < 8; lane++) begin
      lane_latency[lane] = 0.0;
      above_first[lane] = 0.0;
      above_last[lane] = 0.0;
    end
  endfunction

  function automatic void clear_edits();
    for (int lane = 0; lane < 8; lane++) begin
      for (int set = 0; set < SETS; set++) begin
        skp_edit[lane][set] = 99;
        skp_departure[lane][set] = 0.0;
      end
      edits_added[lane] = 0;
      edits_removed[lane] = 0;
      sets_seen[lane] = 0;
    end
  endfunction

  // word period at each rate
  function automatic real word_period_ns(input logic [2:0] rate);
    case (rate)
      3'd0: return 12.8;
      3'd1: return 6.4;
      3'd2: return 4.0;
      3'd3: return 2.0;
      default: return 1.0;
    endcase
  endfunction

  function automatic logic uses_8b10b(input logic [2:0] rate);
    return rate <= 3'd1;
  endfunction

  // 8b/10b, tables written abcdei / fghj with a in the top bit
  function automatic logic [5:0] code6(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] code4_data(input logic [2:0] y, input logic [4:0] x, input logic rd);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: begin
        if ((!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20)) || (rd && (x == 5'd11 || x == 5'd13 || x == 5'd14))) begin
          return 4'b0111;
        end
        return 4'b1110;
      end
    endcase
  endfunction

  function automatic logic [3:0] code4_control(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b0110;
      3'd2: return 4'b1010;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b0101;
      3'd6: return 4'b1001;
      default: return 4'b0111;
    endcase
  endfunction

  // Encode one symbol at running disparity rd (0 negative) and update rd.
  // Only K28.y control symbols are used, so the control 6b code is fixed.
  function automatic logic [9:0] encode_symbol(input logic [7:0] value, input logic control, inout logic rd);
    // Keep the large functions out of line: Verilator would otherwise copy
    // them into every caller, and the bench would build for many minutes.
    /*verilator no_inline_task*/
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] line;

    six = control ? 6'b001111 : code6(value[4:0]);
    if (rd && ($countones(six) != 3 || (!control && value[4:0] == 5'd7))) begin
      six = ~six;
    end
    if ($countones(six) != 3) begin
      rd = ~rd;
    end

    if (control) begin
      four = code4_control(value[7:5]);
      if (rd) begin
        four = ~four;
      end
    end else begin
      four = code4_data(value[7:5], value[4:0], rd);
      if (rd && ($countones(four) != 2 || value[7:5] == 3'd3)) begin
        four = ~four;
      end
    end
    if ($countones(four) != 2) begin
      rd = ~rd;
    end

    // put a in bit 0
    for (int b = 0; b < 6; b++) begin
      line[b] = six[5 - b];
    end
    for (int b = 0; b < 4; b++) begin
      line[6 + b] = four[3 - b];
    end
    return line;
  endfunction

  // 128b/130b scrambler, Galois form, key bit is state bit 22
  function automatic logic [7:0] scramble_byte(input logic [7:0] value, input logic enable, inout logic [22:0] lfsr);
    /*verilator no_inline_task*/
    logic [7:0] result;
    logic key;

    for (int b = 0; b < 8; b++) begin
      key = lfsr[22];
      result[b] = value[b] ^ (enable & key);
      lfsr = {lfsr[21:0], 1'b0};
      if (key) begin
        lfsr = lfsr ^ LFSR_FEEDBACK;
      end
    end
    return result;
  endfunction

  // Line bits of a unit, bit 0 first. edit changes the SKP length by one word
  // (128b/130b) or one symbol (8b/10b). drop_word leaves out one word of a
  // 128b/130b block, as a receive FIFO overflow does. Returns -1 where the
  // variant cannot exist.
  function automatic int unit_bits(input unit_t unit, input int edit, input int drop_word,
                                   input logic [22:0] seed, input logic bad_disparity,
                                   inout logic [22:0] lfsr, inout logic rd,
                                   output logic [511:0] bits);
    /*verilator no_inline_task*/
    int length;
    int count;
    logic [7:0] value;
    logic [9:0] code;
    logic flip;

    bits = '0;
    length = 0;

    if (uses_8b10b(unit.rate)) begin
      if (drop_word >= 0) begin
        return -1;
      end
      if (unit.kind == UNIT_SKP) begin
        count = int'(unit.nskp) + edit;
        if (edit != 0 && (count < 1 || count > 5 || (edit < 0 && unit.nskp < 2) || (edit > 0 && unit.nskp > 4))) begin
          return -1;
        end
        code = encode_symbol(SYM_COM, 1'b1, rd);
        bits[length +: 10] = code;
        length += 10;
        for (int s = 0; s < count; s++) begin
          code = encode_symbol(SYM_SKP, 1'b1, rd);
          bits[length +: 10] = code;
          length += 10;
        end
        return length;
      end
      if (edit != 0) begin
        return -1;
      end
      for (int s = 0; s < int'(unit.nsym); s++) begin
        flip = bad_disparity && s == 0;
        if (flip) begin
          rd = ~rd;
        end
        code = encode_symbol(unit.sym[8*s +: 8], unit.ctl[s], rd);
        bits[length +: 10] = code;
        length += 10;
      end
      return length;
    end

    // 128b/130b
    if (unit.kind == UNIT_SKP) begin
      count = int'(unit.nskp) + edit;
      if (edit < 0 && unit.nskp < 2) begin
        return -1;
      end
      if (edit > 0 && unit.nskp > 4) begin
        return -1;
      end
      if (drop_word > 0 && drop_word <= count) begin
        count -= 1;
      end else if (drop_word >= 0) begin
        return -1;
      end
      bits[1:0] = unit.hdr;
      length = 2;
      for (int s = 0; s < 4 * count; s++) begin
        bits[length +: 8] = 8'hAA;
        length += 8;
      end
      for (int s = 0; s < 4; s++) begin
        bits[length +: 8] = unit.sym[8 * (4 * int'(unit.nskp) + s) +: 8];
        length += 8;
      end
      return length;
    end
    if (edit != 0) begin
      return -1;
    end
    if (drop_word != 0) begin
      bits[1:0] = unit.hdr;
      length = 2;
    end
    for (int s = 0; s < int'(unit.nsym); s++) begin
      if (s / 4 == drop_word) begin
        continue;
      end
      value = scramble_byte(unit.sym[8*s +: 8], unit.ctl[s], lfsr);
      bits[length +: 8] = value;
      length += 8;
    end
    if (unit.kind == UNIT_EIEOS) begin
      lfsr = seed;
    end
    return length;
  endfunction

endpackage
