// Sequence decoder
module sce_sequence_decoder (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic job_start,
  input  logic [2:0] job_kind,
  input  logic [13:0] job_ptr,
  input  logic [13:0] job_end,
  input  logic [23:0] job_length,
  input  logic [7:0] job_rle_byte,
  input  logic [1:0] job_lit_src,
  input  logic [13:0] job_lit_ptr,
  input  logic [7:0] job_lit_byte,
  input  logic [17:0] job_literals,
  input  logic [22:0] job_limit,
  input  logic [3:0] job_error,
  input  logic [5:0] job_stream,
  output logic job_done,
  output logic [3:0] job_code,

  input  logic [13:0] avail_end,
  input  logic avail_final,
  input  logic unit_ok,
  input  logic unit_bad,
  input  logic literals_done,
  input  logic literals_error,

  input  logic frame_start,
  input  logic repeat_load,
  input  logic [41:0] repeat_in,
  output logic [41:0] repeat_out,

  output logic seek,
  output logic seek_backward,
  output logic [13:0] seek_ptr,
  output logic [13:0] seek_bound,
  input  logic [63:0] window,
  input  logic [6:0] valid,
  output logic [6:0] consume,

  output logic [1:0] token_rd_req,
  output logic [1:0][9:0] token_rd_word,
  input  logic [1:0] token_rd_gnt,
  input  logic [1:0][63:0] token_rd_data,

  output logic table_req,
  output logic [1:0] table_index,
  output logic [1:0] table_mode,
  output logic [7:0] table_rle,
  output logic [15:0] section_bits,
  input  logic table_ack,
  input  logic table_done,
  input  logic table_error,
  input  logic [15:0] table_used_bits,
  input  logic tables_ready,
  input  logic [24:0] table_state,

  output logic literal_read,
  output logic [7:0] literal_addr,
  input  logic [63:0] literal_data,
  output logic offset_read,
  output logic [7:0] offset_addr,
  input  logic [31:0] offset_data,
  output logic match_read,
  output logic [7:0] match_addr,
  input  logic [63:0] match_data,

  output logic cmd_valid,
  input  logic cmd_ready,
  output logic [5:0] cmd_stream,
  output logic [23:0] cmd_lit_len,
  output logic [1:0] cmd_lit_src,
  output logic [13:0] cmd_lit_ptr,
  output logic [7:0] cmd_rle_byte,
  output logic [23:0] cmd_match_len,
  output logic [13:0] cmd_offset,
  output logic cmd_last,
  output logic [3:0] cmd_error,
  output logic [13:0] cmd_release,
  output logic first_symbol
);

  import sce_pkg::*;
  import sce_slice_pkg::*;

  localparam logic [2:0] JOB_SEQUENCES = 3'd0;
  localparam logic [2:0] JOB_RAW = 3'd1;
  localparam logic [2:0] JOB_RLE = 3'd2;
  localparam logic [2:0] JOB_LZ4 = 3'd3;
  localparam logic [2:0] JOB_ERROR = 3'd4;

  typedef enum logic [4:0] {
    IDLE,
    Z_COUNT,
    Z_COUNT_MORE,
    Z_MODES,
    Z_TABLE,
    Z_TABLE_RLE,
    Z_TABLE_WAIT,
    Z_ALIGN,
    Z_SEEK,
    Z_READY,
    Z_MARK,
    Z_INIT,
    Z_READ,
    Z_EXTRA,
    Z_STATE,
    Z_END,
    RAW_CHUNK,
    L_TOKEN,
    L_LITERAL_EXTEND,
    L_LITERALS,
    L_OFFSET,
    L_MATCH_EXTEND,
    L_PUSH,
    REST,
    FINAL,
    FINISH
  } phase_t;

  phase_t phase;
  logic [2:0] kind;
  logic [13:0] position;
  logic [13:0] end_ptr;
  logic [5:0] stream;
  logic [22:0] limit;
  logic [1:0] lit_src;
  logic [13:0] lit_ptr;
  logic [7:0] lit_byte;
  logic [17:0] literal_total;
  logic [17:0] literals_used;
  logic [23:0] produced;
  logic [3:0] fault;
  logic [3:0] late_fault;
  logic first_pending;
  logic [15:0] table_used_bits_held;
  logic [3:0] job_error_held;
  logic [3:0] pushed_code;
  logic extra_go;
  logic state_go;
  logic [3:0] marker_skip;
  logic [23:0] rest_literals;
  logic faulted;
  logic hold_valid;
  logic hold_sent;

  // Reverse forward fields into bytes, first byte lowest
  logic [31:0] field;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      field[b] = window[63 - b];
    end
  end

  logic [13:0] bytes_left;

  assign bytes_left = end_ptr - position;

  // Hold one command for the copier
  typedef struct packed {
    logic [23:0] lit_len;
    logic [1:0] lit_src;
    logic [13:0] lit_ptr;
    logic [7:0] rle_byte;
    logic [23:0] match_len;
    logic [13:0] offset;
    logic last;
    logic [3:0] error;
    logic [13:0] release_ptr;
  } command_t;

  command_t held;
  logic held_valid;
  logic push;
  command_t pushed;
  logic queue_room;
  logic held_wait;

  assign queue_room = !held_valid;
  assign cmd_valid = held_valid && !held_wait;
  assign cmd_stream = stream;
  assign cmd_lit_len = held.lit_len;
  assign cmd_lit_src = held.lit_src;
  assign cmd_lit_ptr = held.lit_ptr;
  assign cmd_rle_byte = held.rle_byte;
  assign cmd_match_len = held.match_len;
  assign cmd_offset = held.offset;
  assign cmd_last = held.last;
  assign cmd_error = held.error;
  assign cmd_release = held.release_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (push) begin
      held_valid <= 1'b1;
    end else if (cmd_valid && cmd_ready) begin
      held_valid <= 1'b0;
    end
  end

  // Clock the command register only when a command is pushed
  logic held_clk;

  sce_clock_gate u_held_gate (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= pushed;
  end

  // Unpack the active slot's table state
  logic [1:0] table_kind [3];
  logic [5:0] table_symbol [3];
  logic [3:0] table_log [3];

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      table_kind[t] = table_state[1 + 8 * t +: 2];
      table_symbol[t] = table_state[3 + 8 * t +: 6];
      table_log[t] = table_kind[t] == 2'd2 ? 4'd0 : table_state[3 + 8 * t +: 4];
    end
  end

  // Parse the sequence section header
  logic [16:0] sequence_count;
  logic [16:0] sequence_index;
  logic [7:0] modes;
  logic [1:0] table_step;
  logic [5:0] symbol_limit;

  always_comb begin
    case (table_step)
      2'd0: symbol_limit = 6'd35;
      2'd1: symbol_limit = 6'd31;
      default: symbol_limit = 6'd52;
    endcase
  end

  assign table_index = table_step;
  assign table_mode = table_step == 2'd0 ? modes[7:6] : (table_step == 2'd1 ? modes[5:4] : modes[3:2]);
  assign table_rle = field[7:0];
  assign section_bits = 16'(bytes_left) << 3;
  assign table_req = phase == Z_TABLE && (table_mode != 2'd1 || valid >= 7'd8);

  // Keep the FSE states and their table entries
  logic [8:0] state_ll;
  logic [8:0] state_of;
  logic [8:0] state_ml;
  logic [31:0] entry_ll;
  logic [31:0] entry_of;
  logic [31:0] entry_ml;
  logic signed [17:0] bits_left;

  function automatic logic [31:0] rle_entry(int t, logic [5:0] symbol);
    logic [4:0] extra;
    case (t)
      0: extra = literal_extra(symbol);
      1: extra = 5'(symbol);
      default: extra = match_extra(symbol);
    endcase
    return {6'd0, extra, 9'd0, 4'd0, 2'd0, symbol};
  endfunction

  // Derive the state bits and the baseline from the entry's next state
  function automatic logic [31:0] expand(int t, logic [15:0] raw, logic [3:0] accuracy);
    logic [5:0] symbol;
    logic [9:0] state;
    logic [3:0] high;
    logic [3:0] bits;
    logic [19:0] shifted;
    logic [4:0] extra;
    symbol = raw[5:0];
    state = raw[15:6];
    high = '0;
    for (int b = 0; b < 10; b++) begin
      if (state[b]) begin
        high = 4'(b);
      end
    end
    bits = accuracy - high;
    shifted = 20'(state) << bits;
    case (t)
      0: extra = literal_extra(symbol);
      1: extra = 5'(symbol);
      default: extra = match_extra(symbol);
    endcase
    return {6'd0, extra, 9'(shifted[8:0] & ((9'd1 << accuracy) - 9'd1)), bits, 2'd0, symbol};
  endfunction

  // Look up entries by state, predefined tables from constants
  logic [15:0] raw_ll;
  logic [15:0] raw_of;
  logic [15:0] raw_ml;

  assign raw_ll = table_kind[0] == 2'd1 ? predefined_literal_length(state_ll[5:0]) : literal_data[16 * state_ll[1:0] +: 16];
  assign raw_of = table_kind[1] == 2'd1 ? predefined_offset(state_of[4:0]) : offset_data[16 * state_of[0] +: 16];
  assign raw_ml = table_kind[2] == 2'd1 ? predefined_match_length(state_ml[5:0]) : match_data[16 * state_ml[1:0] +: 16];

  // Take the extra bits in the order offset, match length, literal length
  logic [4:0] width_of;
  logic [4:0] width_ml;
  logic [4:0] width_ll;
  logic [6:0] width_extra;
  logic [30:0] extra_of;
  logic [15:0] extra_ml;
  logic [15:0] extra_ll;

  assign width_of = entry_of[25:21];
  assign width_ml = entry_ml[25:21];
  assign width_ll = entry_ll[25:21];
  assign width_extra = 7'(width_of) + 7'(width_ml) + 7'(width_ll);

  // Take the state bits in the order literal length, match length, offset
  logic [3:0] bits_ll;
  logic [3:0] bits_ml;
  logic [3:0] bits_of;
  logic [6:0] width_state;
  logic [8:0] update_ll;
  logic [8:0] update_ml;
  logic [8:0] update_of;
  logic [8:0] next_ll;
  logic [8:0] next_ml;
  logic [8:0] next_of;
  logic last_sequence;

  assign last_sequence = sequence_index + 17'd1 == sequence_count;
  assign bits_ll = entry_ll[11:8];
  assign bits_ml = entry_ml[11:8];
  assign bits_of = entry_of[11:8];

  // Sum the state bits a cycle ahead, from the entries that the extra-bit
  // step already holds, so that the consume waits only on the window
  always_ff @(posedge clk) begin
    width_state <= last_sequence ? 7'd0 : 7'(bits_ll) + 7'(bits_ml) + 7'(bits_of);
  end

  // Take the initial states in the order literal length, offset, match length
  logic [6:0] width_init;
  logic [8:0] init_ll;
  logic [8:0] init_of;
  logic [8:0] init_ml;

  always_ff @(posedge clk) begin
    width_init <= 7'(table_log[0]) + 7'(table_log[1]) + 7'(table_log[2]);
  end

  // Plan the three fields that a step reads from the top of the window. The
  // initial states, the extra bits and the state bits are never read in the
  // same cycle, so they share one extractor a field. The plans of the two
  // steps that address the tables are registered, so that only the window
  // lies ahead of their adds.
  typedef struct packed {
    logic [4:0] first_shift;
    logic [5:0] second_shift;
    logic [5:0] third_shift;
    logic [4:0] second_width;
    logic [4:0] third_width;
  } field_plan_t;

  function automatic field_plan_t plan_fields(logic [4:0] first, logic [4:0] second, logic [4:0] third);
    field_plan_t plan;
    plan.first_shift = 5'd31 - first;
    plan.second_shift = 6'd47 - 6'(first) - 6'(second);
    plan.third_shift = 6'd63 - 6'(first) - 6'(second) - 6'(third);
    plan.second_width = second;
    plan.third_width = third;
    return plan;
  endfunction

  field_plan_t init_plan;
  field_plan_t state_plan;
  field_plan_t plan;

  always_ff @(posedge clk) begin
    init_plan <= plan_fields(5'(table_log[0]), 5'(table_log[1]), 5'(table_log[2]));
    state_plan <= plan_fields(5'(bits_ll), 5'(bits_ml), 5'(bits_of));
  end

  always_comb begin
    case (phase)
      Z_INIT: plan = init_plan;
      Z_EXTRA: plan = plan_fields(width_of, width_ml, width_ll);
      default: plan = state_plan;
    endcase
  end

  // Cut each field out with one right shift, then clear the bits above it
  logic [30:0] first_field;
  logic [46:0] second_shifted;
  logic [62:0] third_shifted;
  logic [15:0] second_field;
  logic [15:0] third_field;

  assign first_field = window[63:33] >> plan.first_shift;
  assign second_shifted = window[63:17] >> plan.second_shift;
  assign third_shifted = window[63:1] >> plan.third_shift;
  assign second_field = second_shifted[15:0] & 16'((17'd1 << plan.second_width) - 17'd1);
  assign third_field = third_shifted[15:0] & 16'((17'd1 << plan.third_width) - 17'd1);

  assign extra_of = first_field;
  assign extra_ml = second_field;
  assign extra_ll = third_field;
  assign update_ll = first_field[8:0];
  assign update_ml = second_field[8:0];
  assign update_of = third_field[8:0];
  assign init_ll = first_field[8:0];
  assign init_of = second_field[8:0];
  assign init_ml = third_field[8:0];

  assign next_ll = entry_ll[20:12] + update_ll;
  assign next_ml = entry_ml[20:12] + update_ml;
  assign next_of = entry_of[20:12] + update_of;

  // Form a sequence's values as its extra bits are taken, one cycle ahead of its checks
  logic [5:0] code_ll;
  logic [5:0] code_ml;
  logic [5:0] code_of;
  logic [16:0] length_ll;
  logic [16:0] length_ml;
  logic [14:0] offset_value;
  logic offset_far;
  logic literal_zero;

  assign code_ll = entry_ll[5:0];
  assign code_ml = entry_ml[5:0];
  assign code_of = entry_of[5:0];
  assign offset_far = code_of > 6'd13;

  // Resolve and update the repeat offsets
  logic [13:0] repeat_offset [3];
  logic [13:0] resolved;
  logic [13:0] repeat_next [3];
  logic resolved_zero;
  logic resolved_far;

  assign repeat_out = {repeat_offset[2], repeat_offset[1], repeat_offset[0]};

  always_comb begin
    logic [1:0] index;
    logic [14:0] direct;
    resolved = repeat_offset[0];
    repeat_next = repeat_offset;
    resolved_zero = 1'b0;
    resolved_far = offset_far;
    index = 2'(offset_value[1:0] - 2'd1) + 2'(literal_zero);
    direct = offset_value - 15'd3;
    if (offset_value > 15'd3) begin
      resolved = direct[13:0];
      resolved_far = offset_far || direct > 15'd8192;
      repeat_next[0] = direct[13:0];
      repeat_next[1] = repeat_offset[0];
      repeat_next[2] = repeat_offset[1];
    end else if (index != 2'd0) begin
      case (index)
        2'd1: begin
          resolved = repeat_offset[1];
          resolved_zero = repeat_offset[1] == 14'd0;
        end
        2'd2: begin
          resolved = repeat_offset[2];
          resolved_zero = repeat_offset[2] == 14'd0;
        end
        default: begin
          resolved = repeat_offset[0] - 14'd1;
          resolved_zero = repeat_offset[0] == 14'd1;
        end
      endcase
      repeat_next[0] = resolved;
      repeat_next[1] = repeat_offset[0];
      repeat_next[2] = index == 2'd1 ? repeat_offset[2] : repeat_offset[1];
    end
  end

  // Keep the LZ4 token state
  logic [3:0] token_literal;
  logic [3:0] token_match;
  logic [23:0] lz_literals;
  logic [23:0] lz_match;
  logic [15:0] lz_offset;
  logic [13:0] lz_literal_ptr;
  logic [22:0] block_left;

  // Check a sequence before its command
  logic [17:0] used_after;
  logic [23:0] produced_after;
  logic over_literals;
  logic over_limit;

  assign used_after = literals_used + 18'(length_ll);
  assign produced_after = produced + 24'(length_ll) + 24'(length_ml);

  // Keep the literals and output left to the block in registers. Neither count
  // changes in the cycle before a state step, so the checks in that step compare
  // the new lengths with a register and need no add ahead of the compare.
  logic [17:0] literals_left;
  logic [23:0] output_left;
  logic literals_end;

  always_ff @(posedge clk) begin
    literals_left <= literal_total - literals_used;
    output_left <= 24'(limit) - produced;
  end

  assign over_literals = 18'(length_ll) > literals_left;
  assign over_limit = 24'(length_ll) + 24'(length_ml) > output_left;
  assign literals_end = 18'(length_ll) == literals_left;

  // Check that the counts are current in every state step
  always_ff @(posedge clk) begin
    if (rst_n && phase == Z_STATE) begin
      assert (literals_left == literal_total - literals_used);
      assert (output_left == 24'(limit) - produced);
      assert (produced <= 24'(limit));
    end
  end

  // Size raw chunks by the bytes already in the ring
  logic [13:0] ring_room;
  logic ring_short;
  logic [23:0] chunk;
  logic chunk_ready;

  assign ring_room = avail_end - lit_ptr;
  assign ring_short = 24'(ring_room) < lz_literals;
  assign chunk = ring_short ? 24'(ring_room) : lz_literals;
  assign chunk_ready = chunk == lz_literals || chunk >= 24'd512;

  // Keep five LZ4 bytes from the ring. The window serves a step only while its
  // pointer equals the position, so a read that lands off the decoder's path
  // is never used.
  logic [6:0] lz_valid;
  logic [23:0] lz_field;
  logic [6:0] lz_take;
  logic [39:0] token_bytes;
  logic [13:0] token_ptr;
  logic [2:0] token_count;
  logic token_loaded;
  logic token_hit;
  logic [1:0] read_pending;

  assign token_hit = token_loaded && token_ptr == position;
  assign lz_valid = token_hit ? 7'({token_count, 3'd0}) : 7'd0;
  assign lz_field = token_bytes[23:0];

  // Take the offset with the first match length byte, and push the token from
  // there unless more length bytes follow. The step waits while a token read
  // is in flight, whose words would otherwise replace the window under a
  // token with no literals.
  logic match_more;
  logic [1:0] offset_bytes;
  logic [6:0] offset_width;
  logic offset_go;
  logic [13:0] offset_end;
  logic [8:0] short_match;
  logic match_long;
  logic lz_offset_zero;
  logic lz_offset_far;

  assign match_more = token_match == 4'd15;
  assign offset_bytes = match_more ? 2'd3 : 2'd2;
  assign offset_width = match_more ? 7'd24 : 7'd16;
  assign offset_go = phase == L_OFFSET && queue_room && lz_valid >= offset_width && block_left >= 23'(offset_bytes) &&
                     read_pending == 2'b00;
  assign offset_end = position + 14'(offset_bytes);
  assign short_match = match_more ? 9'd19 + 9'(lz_field[23:16]) : 9'(token_match) + 9'd4;
  assign match_long = match_more && lz_field[23:16] == 8'hFF;
  assign lz_offset_zero = lz_field[15:0] == 16'd0;
  assign lz_offset_far = lz_field[15:0] > 16'd8192;

  // Align the landed words
  logic read_stale;
  logic [13:0] read_ptr;
  logic read_parse;
  logic [1:0] read_prefix;
  logic [2:0] read_count;
  logic landing;
  logic [127:0] read_pair;
  logic [39:0] landed;

  assign landing = read_pending[1] && !read_stale;
  assign read_pair = {token_rd_data[1], token_rd_data[0]};

  always_comb begin
    case (read_ptr[2:0])
      3'd0: landed = read_pair[39:0];
      3'd1: landed = read_pair[47:8];
      3'd2: landed = read_pair[55:16];
      3'd3: landed = read_pair[63:24];
      3'd4: landed = read_pair[71:32];
      3'd5: landed = read_pair[79:40];
      3'd6: landed = read_pair[87:48];
      default: landed = read_pair[95:56];
    endcase
  end

  // Find the next offset in the landed bytes. A read at an offset holds the
  // offset and any match length byte (read_prefix) ahead of the next token,
  // and a read at a token holds the token first. A length byte of 255 or a
  // byte not yet in the ring leaves the next offset unknown.
  logic [7:0] next_token;
  logic [7:0] next_extend;
  logic next_long;
  logic [8:0] next_run;
  logic [13:0] next_ptr;
  logic next_known;

  always_comb begin
    case (read_prefix)
      2'd0: begin
        next_token = landed[7:0];
        next_extend = landed[15:8];
      end
      2'd2: begin
        next_token = landed[23:16];
        next_extend = landed[31:24];
      end
      default: begin
        next_token = landed[31:24];
        next_extend = landed[39:32];
      end
    endcase
  end

  assign next_long = next_token[7:4] == 4'hF;
  assign next_run = next_long ? 9'd15 + 9'(next_extend) : 9'(next_token[7:4]);
  assign next_ptr = read_ptr + 14'(read_prefix) + 14'd1 + 14'(next_long) + 14'(next_run);
  assign next_known = read_parse && 3'(read_count) > 3'(read_prefix) + 3'(next_long) &&
                      !(next_long && next_extend == 8'hFF) && !(read_prefix == 2'd3 && landed[23:16] == 8'hFF);

  // Request token reads. The read at the next offset goes once the window
  // will not be needed when its words land. A step that lacks its bytes
  // reads at the position.
  logic [13:0] chain_ptr;
  logic [1:0] chain_prefix;
  logic chain_want;
  logic chain_allowed;
  logic token_phase;
  logic token_short;
  logic read_request;
  logic read_granted;
  logic [13:0] request_ptr;
  logic [9:0] request_word;
  logic [13:0] request_room;
  logic [3:0] request_end;
  logic request_second;
  logic [2:0] request_limit;

  assign token_phase = phase == L_TOKEN || phase == L_LITERAL_EXTEND || phase == L_LITERALS ||
                       phase == L_OFFSET || phase == L_MATCH_EXTEND;

  always_comb begin
    case (phase)
      L_TOKEN, L_LITERAL_EXTEND, L_MATCH_EXTEND: token_short = lz_valid < 7'd8;
      L_OFFSET: token_short = lz_valid < offset_width;
      default: token_short = 1'b0;
    endcase
  end

  assign chain_allowed = token_hit && ((phase == L_TOKEN && lz_valid >= 7'd8) || phase == L_LITERALS || offset_go);
  assign read_request = token_phase && read_pending == 2'b00 && (chain_want ? chain_allowed : token_short);
  assign request_ptr = chain_want ? chain_ptr : position;
  assign request_word = request_ptr[12:3];

  // Count the bytes already in the ring. A read lies at most 4,096 bytes past
  // the ring's end (after a run of literals not yet written) and at most 8 KB
  // before it, so a negative room has both top bits set.
  assign request_room = avail_end - request_ptr;

  // Read the second word only for bytes needed from it
  assign request_end = 4'(request_ptr[2:0]) + (chain_want ? 4'(chain_prefix) + 4'd2 : 4'd5);
  assign request_second = request_end > 4'd8;
  assign request_limit = (request_second || request_ptr[2:0] < 3'd4) ? 3'd5 : 3'(4'd8 - 4'(request_ptr[2:0]));
  assign read_granted = read_request && token_rd_gnt[0] && (token_rd_gnt[1] || !request_second);
  assign token_rd_req = {read_request && request_second, read_request};
  assign token_rd_word[0] = request_word;
  assign token_rd_word[1] = request_word + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_stale <= 1'b0;
      token_loaded <= 1'b0;
      chain_want <= 1'b0;
    end else begin
      read_pending <= {read_pending[0], read_granted};
      if (read_granted) begin
        read_stale <= 1'b0;
        read_ptr <= request_ptr;
        read_parse <= chain_want || phase == L_TOKEN || phase == L_OFFSET;
        read_prefix <= chain_want ? chain_prefix : (phase == L_OFFSET ? (token_match == 4'd15 ? 2'd3 : 2'd2) : 2'd0);
        if (request_room[13:3] != 11'd0) begin
          read_count <= request_room[13:12] == 2'b11 ? 3'd0 : request_limit;
        end else begin
          read_count <= request_room[2:0] < request_limit ? request_room[2:0] : request_limit;
        end
        chain_want <= 1'b0;
      end
      if (token_phase && !token_hit) begin
        chain_want <= 1'b0;
      end
      if (landing) begin
        token_bytes <= landed;
        token_ptr <= read_ptr;
        token_count <= read_count;
        token_loaded <= 1'b1;
        chain_ptr <= next_ptr;
        chain_prefix <= next_token[3:0] == 4'hF ? 2'd3 : 2'd2;
        chain_want <= next_known;
      end else if (token_hit) begin
        token_bytes <= token_bytes >> {lz_take[4:3], 3'd0};
        token_ptr <= token_ptr + 14'(lz_take[4:3]);
        token_count <= token_count - 3'(lz_take[4:3]);
      end
      if (job_start) begin
        read_stale <= 1'b1;
        token_loaded <= 1'b0;
        chain_want <= 1'b0;
      end
    end
  end

  // Take the first literal length byte with the token
  logic token_merge;

  assign token_merge = lz_field[7:4] == 4'hF && lz_valid >= 7'd16 && lz_field[15:8] != 8'hFF && block_left >= 23'd2;

  // Count an LZ4 block down in its own register, because the block can pass
  // the ring pointers' wrap
  logic [22:0] block_step;
  logic [22:0] block_after;

  always_comb begin
    case (phase)
      L_TOKEN: block_step = token_merge ? 23'd2 : 23'd1;
      L_LITERALS: block_step = 23'(lz_literals);
      L_OFFSET: block_step = 23'(offset_bytes);
      default: block_step = 23'd1;
    endcase
  end

  assign block_after = block_left - block_step;

  // Register the output room left after the token's literals, so that the
  // offset step compares only the short match length with it
  logic [24:0] room_next;
  logic room_negative;
  logic room_wide;
  logic [8:0] room_low;
  logic match_over;

  assign room_next = {1'b0, output_left} - {1'b0, lz_literals};

  always_ff @(posedge clk) begin
    room_negative <= room_next[24];
    room_wide <= room_next[23:9] != '0;
    room_low <= room_next[8:0];
  end

  assign match_over = room_negative || (!room_wide && short_match > room_low);

  // Read the tables
  always_comb begin
    literal_read = 1'b0;
    offset_read = 1'b0;
    match_read = 1'b0;
    literal_addr = '0;
    offset_addr = '0;
    match_addr = '0;
    if (phase == Z_INIT && valid >= width_init) begin
      literal_read = 1'b1;
      offset_read = 1'b1;
      match_read = 1'b1;
      literal_addr = 8'(init_ll >> 2);
      offset_addr = 8'(init_of >> 1);
      match_addr = 8'(init_ml >> 2);
    end
    if (phase == Z_STATE && state_go) begin
      literal_read = 1'b1;
      offset_read = 1'b1;
      match_read = 1'b1;
      literal_addr = 8'(next_ll >> 2);
      offset_addr = 8'(next_of >> 1);
      match_addr = 8'(next_ml >> 2);
    end
  end

  // Decide when each step may go

  assign extra_go = phase == Z_EXTRA && valid >= width_extra;
  logic signed [17:0] state_after;
  logic signed [17:0] bits_after;

  // Count the bitstream down by what the cursor takes, in every step
  assign bits_after = bits_left - signed'(18'(consume));

  assign state_after = bits_after;
  assign state_go = phase == Z_STATE && valid >= width_state && queue_room;

  // Control the cursor
  always_comb begin
    seek = 1'b0;
    seek_backward = 1'b0;
    seek_ptr = '0;
    seek_bound = '0;
    consume = '0;
    case (phase)
      Z_COUNT, Z_MODES: begin
        consume = (valid >= 7'd8 && bytes_left != 14'd0) ? 7'd8 : 7'd0;
      end
      Z_COUNT_MORE: begin
        consume = (valid >= 7'd16 && bytes_left >= 14'd2) ? (sequence_count[16] ? 7'd16 : 7'd8) : 7'd0;
      end
      Z_TABLE: begin
        consume = (table_mode == 2'd1 && valid >= 7'd8 && table_ack) ? 7'd8 : 7'd0;
      end
      Z_ALIGN: begin
        consume = 7'((16'd0 - table_used_bits_held) & 16'd7);
      end
      Z_SEEK: begin
        seek = 1'b1;
        seek_backward = 1'b1;
        seek_ptr = end_ptr - 14'd1;
        seek_bound = position;
      end
      Z_MARK: begin
        consume = (valid >= 7'd8 && window[63:56] != 8'd0) ? 7'(marker_skip) : 7'd0;
      end
      Z_INIT: begin
        consume = valid >= width_init ? width_init : 7'd0;
      end
      Z_EXTRA: begin
        consume = extra_go ? width_extra : 7'd0;
      end
      Z_STATE: begin
        consume = state_go ? width_state : 7'd0;
      end
      default: ;
    endcase
    if (job_start) begin
      seek = job_kind == JOB_SEQUENCES;
      seek_backward = 1'b0;
      seek_ptr = job_ptr;
      consume = '0;
    end
  end

  // Take LZ4 bytes from the token window
  always_comb begin
    case (phase)
      L_TOKEN: lz_take = (lz_valid >= 7'd8 && block_left != 23'd0) ? (token_merge ? 7'd16 : 7'd8) : 7'd0;
      L_LITERAL_EXTEND, L_MATCH_EXTEND: lz_take = (lz_valid >= 7'd8 && block_left != 23'd0) ? 7'd8 : 7'd0;
      L_OFFSET: lz_take = offset_go ? offset_width : 7'd0;
      default: lz_take = 7'd0;
    endcase
  end

  // Find the end marker of the sequence bitstream

  always_comb begin
    marker_skip = 4'd8;
    for (int b = 0; b < 8; b++) begin
      if (window[56 + b]) begin
        marker_skip = 4'(8 - b);
      end
    end
  end

  assign rest_literals = 24'(literal_total - literals_used);
  assign faulted = fault != ERR_NONE || late_fault != ERR_NONE;

  // Pick the code of a unit's final command
  logic [3:0] final_code;

  always_comb begin
    final_code = fault;
    if (fault == ERR_NONE) begin
      final_code = late_fault;
    end
    if (literals_error) begin
      final_code = ERR_CORRUPT;
    end
    if (unit_bad) begin
      final_code = ERR_CORRUPT;
    end
  end

  // Push the commands of each phase. Each phase's push is kept apart, so that
  // a phase's own updates never wait on another phase's checks.
  logic state_push;
  logic raw_push;
  logic token_push;
  logic rest_push;
  logic final_push;

  assign state_push = phase == Z_STATE && state_go && fault == ERR_NONE && late_fault == ERR_NONE && !over_literals &&
                      !over_limit && !resolved_zero && !resolved_far && !(last_sequence && literals_end);
  assign raw_push = phase == RAW_CHUNK && queue_room && chunk_ready && lz_literals != 24'd0 &&
                    (kind == JOB_LZ4 || chunk != lz_literals || unit_ok);
  assign token_push = (phase == L_PUSH && queue_room) ||
                      (offset_go && !lz_offset_zero && !match_long && !lz_offset_far && !match_over);
  assign final_push = phase == FINAL && queue_room && (kind == JOB_ERROR || fault != ERR_NONE || unit_ok || unit_bad) &&
                      (kind != JOB_SEQUENCES || literals_done);

  // A held last sequence's literals are the block's last ones, and
  // literals_used already counts them. They are pushed whether or not the
  // block failed, since Huffman literals that no command takes stay in the
  // Huffman decoder, and the block's final command waits until it is done.
  always_comb begin
    rest_push = 1'b0;
    if (phase == REST && queue_room) begin
      if (hold_valid) begin
        rest_push = length_ll != 17'd0 && !hold_sent && (!faulted || lit_src == 2'd0);
      end else if (faulted) begin
        rest_push = lit_src == 2'd0 && rest_literals != 24'd0;
      end else begin
        rest_push = rest_literals > 24'd1;
      end
    end
  end

  assign push = state_push || raw_push || token_push || rest_push || final_push;

  // Show a token's command to the copier a cycle after the push. The copier
  // then reads the token's literals from the ring two cycles after the next
  // token read instead of in its cycle, where both would want ring banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_wait <= 1'b0;
    end else begin
      held_wait <= token_push;
    end
  end

  always_comb begin
    pushed = '0;
    pushed.lit_src = lit_src;
    pushed.rle_byte = lit_byte;
    pushed.release_ptr = position;
    case (phase)
      Z_STATE: begin
        pushed.lit_len = 24'(length_ll);
        pushed.lit_ptr = lit_ptr + 14'(literals_used);
        pushed.match_len = 24'(length_ml);
        pushed.offset = resolved;
      end
      RAW_CHUNK: begin
        pushed.lit_len = chunk;
        pushed.lit_ptr = lit_ptr;
        pushed.last = kind == JOB_RAW && chunk == lz_literals;
        pushed.release_ptr = lit_ptr + 14'(chunk);
      end
      L_OFFSET: begin
        pushed.lit_len = lz_literals;
        pushed.lit_ptr = lz_literal_ptr;
        pushed.match_len = 24'(short_match);
        pushed.offset = lz_field[13:0];
        pushed.release_ptr = offset_end;
      end
      L_PUSH: begin
        pushed.lit_len = lz_literals;
        pushed.lit_ptr = lz_literal_ptr;
        pushed.match_len = lz_match;
        pushed.offset = lz_offset[13:0];
      end
      REST: begin
        if (hold_valid) begin
          pushed.lit_len = 24'(length_ll);
          pushed.lit_ptr = lit_ptr + 14'(literal_total) - 14'(length_ll);
        end else if (faulted) begin
          pushed.lit_len = rest_literals;
          pushed.lit_ptr = lit_ptr + 14'(literals_used);
        end else begin
          pushed.lit_len = rest_literals - 24'd1;
          pushed.lit_ptr = lit_ptr + 14'(literals_used);
        end
      end
      FINAL: begin
        pushed.last = 1'b1;
        pushed.error = kind == JOB_ERROR ? job_error_held : final_code;
        pushed.lit_ptr = lit_ptr + 14'(literals_used);
        if (kind == JOB_RLE && final_code == ERR_NONE) begin
          pushed.lit_len = lz_literals;
        end
        if (kind == JOB_SEQUENCES && !faulted) begin
          if (hold_valid) begin
            pushed.match_len = 24'(length_ml);
            pushed.offset = repeat_offset[0];
          end else begin
            pushed.lit_len = rest_literals;
          end
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      job_done <= 1'b0;
      first_symbol <= 1'b0;
      first_pending <= 1'b0;
      for (int r = 0; r < 3; r++) begin
        repeat_offset[r] <= '0;
      end
    end else begin
      job_done <= 1'b0;
      first_symbol <= 1'b0;
      case (phase)

        // Parse the sequence section header
        Z_COUNT: begin
          if (bytes_left == 14'd0) begin
            fault <= ERR_CORRUPT;
            phase <= REST;
          end else if (valid >= 7'd8) begin
            position <= position + 14'd1;
            if (field[7:0] == 8'd0) begin
              sequence_count <= '0;
              phase <= REST;
              if (bytes_left != 14'd1) begin
                fault <= ERR_CORRUPT;
              end
            end else if (field[7] == 1'b0) begin
              sequence_count <= 17'(field[7:0]);
              phase <= Z_MODES;
            end else begin
              sequence_count <= {field[7:0] == 8'hFF, 16'(field[7:0])};
              phase <= Z_COUNT_MORE;
            end
          end
        end
        Z_COUNT_MORE: begin
          if (bytes_left < 14'd2 || (sequence_count[16] && bytes_left < 14'd3)) begin
            fault <= ERR_CORRUPT;
            phase <= REST;
          end else if (valid >= 7'd16) begin
            if (sequence_count[16]) begin
              sequence_count <= 17'(field[15:0]) + 17'h7F00;
              position <= position + 14'd2;
            end else begin
              sequence_count <= 17'({sequence_count[6:0], field[7:0]});
              position <= position + 14'd1;
            end
            phase <= Z_MODES;
          end
        end
        Z_MODES: begin
          if (bytes_left == 14'd0) begin
            fault <= ERR_CORRUPT;
            phase <= REST;
          end else if (valid >= 7'd8) begin
            modes <= field[7:0];
            position <= position + 14'd1;
            table_step <= 2'd0;
            phase <= Z_TABLE;
            if (field[1:0] != 2'd0) begin
              fault <= ERR_UNSUPPORTED;
              phase <= REST;
            end
          end
        end

        // Request the tables in the order literal length, offset, match length
        Z_TABLE: begin
          if (table_mode == 2'd1 && bytes_left == 14'd0) begin
            fault <= ERR_CORRUPT;
            phase <= REST;
          end else if (table_mode == 2'd1 && valid >= 7'd8 && field[5:0] > symbol_limit) begin
            fault <= ERR_CORRUPT;
            phase <= REST;
          end else if (table_req && table_ack) begin
            if (table_mode == 2'd1) begin
              position <= position + 14'd1;
            end
            phase <= Z_TABLE_WAIT;
          end
        end
        Z_TABLE_WAIT: begin
          if (table_done) begin
            table_used_bits_held <= table_mode == 2'd2 ? table_used_bits : 16'd0;
            if (table_mode == 2'd2) begin
              position <= position + 14'((table_used_bits + 16'd7) >> 3);
            end
            phase <= Z_ALIGN;
            if (table_error) begin
              fault <= ERR_CORRUPT;
              phase <= REST;
            end
          end
        end
        Z_ALIGN: begin
          table_step <= table_step + 2'd1;
          phase <= table_step == 2'd2 ? Z_SEEK : Z_TABLE;
        end

        // Read the bitstream backward from the block end
        Z_SEEK: begin
          phase <= Z_READY;
          bits_left <= 18'(bytes_left) << 3;
          if (bytes_left == 14'd0) begin
            fault <= ERR_CORRUPT;
            phase <= REST;
          end
        end
        Z_READY: begin
          if (tables_ready) begin
            phase <= Z_MARK;
          end
        end
        Z_MARK: begin
          if (valid >= 7'd8) begin
            bits_left <= bits_after;
            phase <= Z_INIT;
            if (window[63:56] == 8'd0) begin
              fault <= ERR_CORRUPT;
              phase <= REST;
            end
          end
        end
        Z_INIT: begin
          if (valid >= width_init) begin
            state_ll <= init_ll;
            state_of <= init_of;
            state_ml <= init_ml;
            bits_left <= bits_after;
            sequence_index <= '0;
            phase <= Z_READ;
          end
        end
        Z_READ: begin
          entry_ll <= table_kind[0] == 2'd2 ? rle_entry(0, table_symbol[0]) : expand(0, raw_ll, table_log[0]);
          entry_of <= table_kind[1] == 2'd2 ? rle_entry(1, table_symbol[1]) : expand(1, raw_of, table_log[1]);
          entry_ml <= table_kind[2] == 2'd2 ? rle_entry(2, table_symbol[2]) : expand(2, raw_ml, table_log[2]);
          phase <= Z_EXTRA;
        end
        Z_EXTRA: begin
          if (extra_go) begin
            length_ll <= literal_base(code_ll) + 17'(extra_ll);
            literal_zero <= literal_base(code_ll) == 17'd0 && extra_ll == 16'd0;
            length_ml <= match_base(code_ml) + 17'(extra_ml);
            offset_value <= (15'd1 << code_of[3:0]) | 15'(extra_of);
            bits_left <= bits_after;
            phase <= Z_STATE;
          end
        end
        Z_STATE: begin
          if (state_go) begin
            state_ll <= next_ll;
            state_ml <= next_ml;
            state_of <= next_of;
            bits_left <= bits_after;
            sequence_index <= sequence_index + 17'd1;
            phase <= last_sequence ? Z_END : Z_READ;
            if (first_pending) begin
              first_symbol <= 1'b1;
              first_pending <= 1'b0;
            end
            if (state_after < 18'sd0 && fault == ERR_NONE) begin
              fault <= ERR_CORRUPT;
              phase <= REST;
            end
            if (fault == ERR_NONE && late_fault == ERR_NONE) begin
              if (over_literals || over_limit || resolved_zero) begin
                late_fault <= ERR_CORRUPT;
              end else if (resolved_far) begin
                late_fault <= ERR_OFFSET;
              end else begin
                literals_used <= used_after;
                produced <= produced_after;
                repeat_offset <= repeat_next;
                // Send a last sequence with no literals after it once the
                // block's checks are done. Its lengths and its offset, the
                // newest repeat offset, stay in their registers until then.
                if (last_sequence && literals_end) begin
                  hold_valid <= 1'b1;
                end
              end
            end
          end
        end
        Z_END: begin
          if (bits_left != 18'sd0) begin
            fault <= ERR_CORRUPT;
          end else if (late_fault == ERR_NONE && produced + 24'(literal_total - literals_used) > 24'(limit)) begin
            late_fault <= ERR_CORRUPT;
          end
          phase <= REST;
        end

        // Send raw and LZ4 literals from the ring in chunks that are already there
        RAW_CHUNK: begin
          if (raw_push) begin
            lit_ptr <= lit_ptr + 14'(chunk);
            lz_literals <= lz_literals - chunk;
            if (chunk == lz_literals) begin
              phase <= kind == JOB_RAW ? FINISH : L_OFFSET;
              position <= lit_ptr + 14'(chunk);
            end
          end else if (unit_bad || (avail_final && ring_short)) begin
            // Leave with CORRUPT once the packet ends at the wrong length. The last chunk of
            // a block waits for unit_ok, which a packet longer than its header never gives.
            fault <= ERR_CORRUPT;
            phase <= FINAL;
          end
          if (kind == JOB_RAW && first_pending && raw_push) begin
            first_symbol <= 1'b1;
            first_pending <= 1'b0;
          end
        end

        // Decode LZ4 tokens
        L_TOKEN: begin
          if (block_left == 23'd0) begin
            fault <= ERR_CORRUPT;
            phase <= FINAL;
          end else if (lz_valid >= 7'd8) begin
            token_literal <= lz_field[7:4];
            token_match <= lz_field[3:0];
            lz_literals <= token_merge ? 24'd15 + 24'(lz_field[15:8]) : 24'(lz_field[7:4]);
            position <= position + (token_merge ? 14'd2 : 14'd1);
            block_left <= block_after;
            phase <= (lz_field[7:4] == 4'd15 && !token_merge) ? L_LITERAL_EXTEND : L_LITERALS;
            if (first_pending) begin
              first_symbol <= 1'b1;
              first_pending <= 1'b0;
            end
          end
        end
        L_LITERAL_EXTEND: begin
          if (block_left == 23'd0) begin
            fault <= ERR_CORRUPT;
            phase <= FINAL;
          end else if (lz_valid >= 7'd8) begin
            lz_literals <= lz_literals + 24'(lz_field[7:0]);
            position <= position + 14'd1;
            block_left <= block_after;
            if (lz_field[7:0] != 8'hFF) begin
              phase <= L_LITERALS;
            end
          end
        end
        L_LITERALS: begin
          lz_literal_ptr <= position;
          lit_ptr <= position;
          if (24'(block_left) < lz_literals) begin
            fault <= ERR_CORRUPT;
            phase <= FINAL;
          end else if (24'(block_left) == lz_literals) begin
            produced <= produced + lz_literals;
            kind <= JOB_RAW;
            phase <= lz_literals == 24'd0 ? FINAL : RAW_CHUNK;
            if (produced + lz_literals > 24'(limit)) begin
              fault <= ERR_CORRUPT;
              phase <= FINAL;
            end
          end else if (lz_literals > 24'd4096) begin
            block_left <= block_after;
            phase <= RAW_CHUNK;
          end else begin
            position <= position + 14'(lz_literals);
            block_left <= block_after;
            phase <= L_OFFSET;
          end
        end
        L_OFFSET: begin
          if (block_left < 23'(offset_bytes)) begin
            fault <= ERR_CORRUPT;
            phase <= FINAL;
          end else if (offset_go) begin
            lz_offset <= lz_field[15:0];
            lz_match <= 24'(short_match);
            position <= offset_end;
            block_left <= block_after;
            if (lz_offset_zero) begin
              fault <= ERR_CORRUPT;
              phase <= FINAL;
            end else if (match_long) begin
              phase <= L_MATCH_EXTEND;
            end else if (lz_offset_far || match_over) begin
              fault <= lz_offset_far ? ERR_OFFSET : ERR_CORRUPT;
              phase <= FINAL;
            end else begin
              produced <= produced + lz_literals + 24'(short_match);
              phase <= L_TOKEN;
            end
          end
        end
        L_MATCH_EXTEND: begin
          if (block_left == 23'd0) begin
            fault <= ERR_CORRUPT;
            phase <= FINAL;
          end else if (lz_valid >= 7'd8) begin
            lz_match <= lz_match + 24'(lz_field[7:0]);
            position <= position + 14'd1;
            block_left <= block_after;
            if (lz_field[7:0] != 8'hFF) begin
              phase <= L_PUSH;
            end
          end
        end
        L_PUSH: begin
          if (lz_offset > 16'd8192 || produced + lz_literals + lz_match > 24'(limit)) begin
            fault <= lz_offset > 16'd8192 ? ERR_OFFSET : ERR_CORRUPT;
            phase <= FINAL;
          end else if (token_push) begin
            produced <= produced + lz_literals + lz_match;
            phase <= L_TOKEN;
          end
        end

        REST: begin
          if (queue_room) begin
            phase <= FINAL;
            if (rest_push && !hold_valid) begin
              literals_used <= literals_used + 18'(pushed.lit_len);
            end
            if (rest_push && hold_valid) begin
              hold_sent <= 1'b1;
            end
          end
        end
        FINAL: begin
          if (final_push) begin
            phase <= FINISH;
            if (first_pending) begin
              first_symbol <= 1'b1;
              first_pending <= 1'b0;
            end
          end
        end
        FINISH: begin
          if (!held_valid) begin
            phase <= IDLE;
            job_done <= 1'b1;
            job_code <= pushed_code;
          end
        end
        default: ;
      endcase

      if (job_start) begin
        kind <= job_kind;
        position <= job_ptr;
        end_ptr <= job_end;
        block_left <= job_length[22:0];
        stream <= job_stream;
        limit <= job_limit;
        lit_src <= job_kind == JOB_RLE ? 2'd2 : (job_kind == JOB_SEQUENCES ? job_lit_src : 2'd1);
        lit_ptr <= job_kind == JOB_SEQUENCES ? job_lit_ptr : job_ptr;
        lit_byte <= job_kind == JOB_RLE ? job_rle_byte : job_lit_byte;
        literal_total <= job_literals;
        literals_used <= '0;
        produced <= '0;
        hold_valid <= 1'b0;
        hold_sent <= 1'b0;
        fault <= ERR_NONE;
        late_fault <= ERR_NONE;
        job_error_held <= job_error;
        lz_literals <= job_length;
        first_pending <= 1'b1;
        case (job_kind)
          JOB_SEQUENCES: phase <= Z_COUNT;
          JOB_RAW: phase <= job_length == 24'd0 ? FINAL : RAW_CHUNK;
          JOB_RLE: phase <= FINAL;
          JOB_LZ4: phase <= L_TOKEN;
          default: phase <= FINAL;
        endcase
      end

      if (frame_start) begin
        repeat_offset[0] <= 14'd1;
        repeat_offset[1] <= 14'd4;
        repeat_offset[2] <= 14'd8;
      end
      if (repeat_load) begin
        repeat_offset[0] <= repeat_in[13:0];
        repeat_offset[1] <= repeat_in[27:14];
        repeat_offset[2] <= repeat_in[41:28];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && pushed.last) begin
      pushed_code <= pushed.error;
    end
  end

endmodule
