// Huffman literal decoder
module sce_huffman_decoder (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic with_tree,
  input  logic four_streams,
  input  logic [13:0] regenerated,
  input  logic [13:0] section_ptr,
  input  logic [13:0] section_size,
  output logic done,
  output logic error,

  output logic seek,
  output logic seek_backward,
  output logic [13:0] seek_ptr,
  output logic [13:0] seek_bound,
  input  logic [63:0] window,
  input  logic [6:0] valid,
  output logic [6:0] consume,

  output logic weights_table_req,
  output logic [15:0] weights_section_bits,
  input  logic weights_table_ack,
  input  logic weights_table_done,
  input  logic weights_table_error,
  input  logic [15:0] weights_used_bits,
  input  logic [3:0] weights_log,

  output logic tree_start,
  output logic weight_valid,
  output logic [3:0] weight,
  input  logic weight_ready,
  output logic weights_end,
  output logic table_request,
  input  logic table_ready,
  input  logic table_error,
  input  logic [3:0] max_bits,

  output logic table_read,
  output logic [7:0] table_addr,
  input  logic [127:0] table_data,

  output logic lit_valid,
  output logic [7:0] lit_byte,
  input  logic lit_ready,
  output logic first_literal
);

  typedef enum logic [4:0] {
    IDLE,
    TREE_SEEK,
    TREE_HEAD,
    DIRECT,
    WEIGHTS_TABLE,
    WEIGHTS_WAIT,
    WEIGHTS_SEEK,
    WEIGHTS_MARK,
    WEIGHTS_STATES,
    WEIGHTS_LOOP,
    WEIGHTS_LAST,
    TABLE_WAIT,
    JUMP,
    STREAM_SEEK,
    STREAM_MARK,
    STREAM_LOOP,
    STREAM_END,
    FAIL,
    PAD,
    WEIGHTS_DRAIN
  } phase_t;

  phase_t phase;

  // Reverse forward fields at the top of the window
  logic [15:0] field;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      field[b] = window[63 - b];
    end
  end

  // Count the top byte's leading zeros to find a backward stream's end marker
  logic [3:0] marker_skip;

  always_comb begin
    marker_skip = 4'd8;
    for (int b = 0; b < 8; b++) begin
      if (window[56 + b]) begin
        marker_skip = 4'(8 - b);
      end
    end
  end

  // Track the section
  logic [13:0] tree_size;
  logic [13:0] stream_ptr;
  logic [13:0] stream_size [4];
  logic [1:0] stream;
  logic [13:0] literals_left;
  logic signed [17:0] bits_left;
  logic [7:0] header;
  logic [8:0] direct_left;
  logic direct_low;
  logic [13:0] segment;
  logic first_pending;

  assign segment = (regenerated + 14'd3) >> 2;

  // Size each stream's literals, the last of four taking the rest
  logic [13:0] last_length;
  logic [13:0] stream_literals;
  logic [1:0] next_stream;
  logic [13:0] next_ptr;
  logic last_stream;
  logic stream_switch;

  assign last_length = regenerated - 14'd3 * segment;
  assign stream_literals = !four_streams ? regenerated : (stream == 2'd3 ? last_length : segment);
  assign next_stream = stream + 2'd1;
  assign next_ptr = stream_ptr + stream_size[stream];
  assign last_stream = stream == 2'd3 || !four_streams;

  // Register the next stream's seek. The stream and its sizes never change in
  // the cycle before a literal, so the registers are current whenever a stream
  // switch can seek.
  logic [13:0] switch_ptr;
  logic [13:0] switch_bound;

  always_ff @(posedge clk) begin
    switch_ptr <= next_ptr + stream_size[next_stream] - 14'd1;
    switch_bound <= next_ptr;
  end

  // Set the last byte of the stream to seek along with the stream's place and size
  logic [13:0] stream_last;

  // Check the registered seeks against the stream's place and size
  always_ff @(posedge clk) begin
    if (rst_n && phase == STREAM_LOOP) begin
      assert (switch_ptr == next_ptr + stream_size[next_stream] - 14'd1);
      assert (switch_bound == next_ptr);
    end
    if (rst_n && phase == STREAM_SEEK) begin
      assert (stream_last == stream_ptr + stream_size[stream] - 14'd1);
    end
  end

  // Read the jump table of a four-stream section
  logic [15:0] jump [3];
  logic [17:0] jump_total;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int b = 0; b < 16; b++) begin
        jump[k][b] = window[63 - 16 * k - b];
      end
    end
    jump_total = 18'(jump[0]) + 18'(jump[1]) + 18'(jump[2]);
  end

  // Decode weights from an FSE-coded description
  logic [5:0] state_a;
  logic [5:0] state_b;
  logic turn_b;
  logic [8:0] weight_count;
  logic entry_valid;
  logic [15:0] weight_entry;
  logic [2:0] weight_slot;
  logic [3:0] weight_bits;
  logic [5:0] weight_field;
  logic weight_overflow;
  logic [5:0] weight_mask;

  assign weight_mask = 6'((7'd1 << weights_log) - 7'd1);
  logic last_done;

  // Derive the state bits from the entry's next state
  logic [6:0] weight_state;
  logic [2:0] weight_high;
  logic [12:0] weight_next;

  always_comb begin
    weight_entry = table_data[16 * weight_slot +: 16];
    weight_state = weight_entry[12:6];
    weight_high = '0;
    for (int b = 0; b < 7; b++) begin
      if (weight_state[b]) begin
        weight_high = 3'(b);
      end
    end
    weight_bits = weights_log - 4'(weight_high);
    weight_field = 6'(window[63:58] >> (4'd6 - weight_bits));
    if (weight_bits == 4'd0) begin
      weight_field = '0;
    end
    weight_next = (13'(weight_state) << weight_bits) | 13'(weight_field);
  end

  logic signed [17:0] weight_after;
  logic signed [17:0] bits_after;

  // Count the section's bits down by what the cursor takes, in every step
  assign bits_after = bits_left - signed'(18'(consume));

  assign weight_after = bits_after;
  assign weight_overflow = weight_after < 18'sd0;

  // Run the literal loop through the table row, code length, cursor and next address
  logic [10:0] current_index;
  logic [2:0] literal_slot;
  logic [15:0] literal_entry;
  logic [3:0] code_bits;
  logic [21:0] peek;
  logic [10:0] next_top;
  logic [10:0] next_index;
  logic [10:0] start_index;
  logic literal_go;

  assign literal_entry = table_data[16 * literal_slot +: 16];
  assign code_bits = literal_entry[11:8];
  assign peek = window[63:42] << code_bits;
  assign next_top = peek[21:11];
  assign next_index = next_top >> (4'd11 - max_bits);
  assign start_index = window[63:53] >> (4'd11 - max_bits);
  logic signed [17:0] literal_after;

  assign literal_after = bits_after;
  assign literal_go = phase == STREAM_LOOP && entry_valid && lit_ready && valid >= 7'd22;

  // Seek the next of four streams in the cycle of the last literal. The
  // seek does not wait for the check that the stream ended on its last bit,
  // which is off the table read, and a stream that fails it goes to FAIL.
  assign stream_switch = literal_go && literals_left == 14'd1 && !last_stream;

  // Catch a table error that arrives while the jump table is read
  logic table_failed;

  always_ff @(posedge clk) begin
    if (start) begin
      table_failed <= 1'b0;
    end else if (table_error) begin
      table_failed <= 1'b1;
    end
  end

  // Fill a failed section with zero literals, so that every command finds its literals
  logic [13:0] emitted;

  assign lit_valid = (phase == STREAM_LOOP && entry_valid && valid >= 7'd22) || (phase == PAD && emitted != regenerated);
  assign lit_byte = phase == PAD ? 8'd0 : literal_entry[7:0];

  always_ff @(posedge clk) begin
    if (start) begin
      emitted <= '0;
    end else if (lit_valid && lit_ready) begin
      emitted <= emitted + 14'd1;
    end
  end

  // Drive the table port
  logic [1:0] weight_queued;
  logic weight_room;
  logic weight_go;
  logic [5:0] first_state;
  logic [10:0] marked_index;

  assign weight_room = weight_queued != 2'd2;
  assign weight_go = phase == WEIGHTS_LOOP && entry_valid && weight_room && valid >= 7'd8;
  assign first_state = 6'(window[63:58] >> (4'd6 - weights_log));
  assign marked_index = 11'(window[63 - marker_skip -: 11] >> (4'd11 - max_bits));

  always_comb begin
    table_read = 1'b0;
    table_addr = '0;
    case (phase)
      WEIGHTS_STATES: begin
        table_read = 1'b1;
        table_addr = 8'(first_state >> 3);
      end
      WEIGHTS_LOOP, WEIGHTS_LAST: begin
        table_read = 1'b1;
        if (weight_go == turn_b) begin
          table_addr = 8'(state_a >> 3);
        end else begin
          table_addr = 8'(state_b >> 3);
        end
      end
      STREAM_MARK: begin
        table_read = table_ready;
        table_addr = 8'(marked_index >> 3);
      end
      STREAM_LOOP: begin
        table_read = 1'b1;
        table_addr = literal_go ? 8'(next_index >> 3) : 8'(current_index >> 3);
      end
      default: ;
    endcase
  end

  // Control the cursor
  always_comb begin
    seek = 1'b0;
    seek_backward = 1'b0;
    seek_ptr = '0;
    seek_bound = '0;
    consume = '0;
    case (phase)
      TREE_SEEK: begin
        seek = 1'b1;
        seek_ptr = section_ptr;
      end
      TABLE_WAIT: begin
        seek = four_streams;
        seek_ptr = section_ptr + tree_size;
      end
      WEIGHTS_SEEK: begin
        seek = 1'b1;
        seek_backward = 1'b1;
        seek_ptr = section_ptr + 14'(header);
        seek_bound = section_ptr + 14'd1 + 14'((weights_used_bits + 16'd7) >> 3);
      end
      STREAM_SEEK: begin
        seek = 1'b1;
        seek_backward = 1'b1;
        seek_ptr = stream_last;
        seek_bound = stream_ptr;
      end
      STREAM_LOOP: begin
        consume = literal_go ? 7'(code_bits) : 7'd0;

        // Give the next stream's place in every cycle and let only the seek wait for the last literal, so that the
        // cursor works out its byte count ahead of the seek
        seek = stream_switch;
        seek_backward = 1'b1;
        seek_ptr = switch_ptr;
        seek_bound = switch_bound;
      end
      TREE_HEAD: begin
        consume = valid >= 7'd8 ? 7'd8 : 7'd0;
      end
      DIRECT: begin
        consume = (direct_low && weight_room && valid >= 7'd8) ? 7'd8 : 7'd0;
      end
      JUMP: begin
        consume = valid >= 7'd48 ? 7'd48 : 7'd0;
      end
      WEIGHTS_MARK: begin
        consume = (valid >= 7'd20 && window[63:56] != 8'd0) ? 7'(marker_skip) : 7'd0;
      end
      STREAM_MARK: begin
        consume = (valid >= 7'd20 && window[63:56] != 8'd0 && table_ready) ? 7'(marker_skip) : 7'd0;
      end
      WEIGHTS_STATES: begin
        consume = valid >= 7'(2 * weights_log) ? 7'(2 * weights_log) : 7'd0;
      end
      WEIGHTS_LOOP: begin
        consume = weight_go ? 7'(weight_bits) : 7'd0;
      end
      default: ;
    endcase
  end

  // Hand weights to the table fill through two queue places. Decoding waits
  // only on the queue's registered count, so the fill's ready never reaches
  // the cursor's consume.
  logic [3:0] weight_queue [2];
  logic weight_head;
  logic weight_push;
  logic [3:0] pushed_weight;
  logic weight_pop;

  assign weight_valid = weight_queued != 2'd0;
  assign weight = weight_queue[weight_head];
  assign weight_pop = weight_valid && weight_ready;

  always_comb begin
    weight_push = 1'b0;
    pushed_weight = '0;
    if (phase == DIRECT && valid >= 7'd8 && weight_room) begin
      weight_push = 1'b1;
      pushed_weight = direct_low ? field[3:0] : field[7:4];
    end
    if ((phase == WEIGHTS_LOOP || phase == WEIGHTS_LAST) && entry_valid && valid >= 7'd8 && weight_room) begin
      weight_push = 1'b1;
      pushed_weight = weight_entry[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || phase == FAIL) begin
      weight_head <= 1'b0;
      weight_queued <= '0;
    end else begin
      weight_head <= weight_head ^ weight_pop;
      weight_queued <= weight_queued + 2'(weight_push) - 2'(weight_pop);
    end
    if (weight_push) begin
      weight_queue[weight_head ^ weight_queued[0]] <= pushed_weight;
    end
  end

  assign weights_section_bits = 16'(header) << 3;
  assign weights_table_req = phase == WEIGHTS_TABLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      done <= 1'b0;
      error <= 1'b0;
      tree_start <= 1'b0;
      weights_end <= 1'b0;
      table_request <= 1'b0;
      entry_valid <= 1'b0;
      first_literal <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      tree_start <= 1'b0;
      weights_end <= 1'b0;
      table_request <= 1'b0;
      first_literal <= 1'b0;
      case (phase)
        TREE_SEEK: begin
          phase <= TREE_HEAD;
          tree_start <= 1'b1;
        end
        TREE_HEAD: begin
          if (valid >= 7'd8) begin
            header <= field[7:0];
            if (field[7]) begin
              direct_left <= 9'(field[7:0]) - 9'd127;
              direct_low <= 1'b0;
              tree_size <= 14'd1 + 14'((9'(field[7:0]) - 9'd126) >> 1);
              phase <= DIRECT;
              if (14'd1 + 14'((9'(field[7:0]) - 9'd126) >> 1) > section_size) begin
                phase <= FAIL;
              end
            end else begin
              tree_size <= 14'd1 + 14'(field[7:0]);
              phase <= WEIGHTS_TABLE;
              if (field[7:0] == 8'd0 || 14'd1 + 14'(field[7:0]) > section_size) begin
                phase <= FAIL;
              end
            end
          end
        end
        DIRECT: begin
          if (valid >= 7'd8 && weight_room) begin
            direct_low <= !direct_low;
            direct_left <= direct_left - 9'd1;
            if (direct_left == 9'd1) begin
              phase <= WEIGHTS_DRAIN;
            end
          end
        end
        WEIGHTS_TABLE: begin
          if (weights_table_ack) begin
            phase <= WEIGHTS_WAIT;
          end
        end
        WEIGHTS_WAIT: begin
          if (weights_table_done) begin
            phase <= weights_table_error || ((weights_used_bits + 16'd7) >> 3) >= 16'(header) ? FAIL : WEIGHTS_SEEK;
          end
        end
        WEIGHTS_SEEK: begin
          phase <= WEIGHTS_MARK;
          bits_left <= 18'(16'(header) - ((weights_used_bits + 16'd7) >> 3)) << 3;
        end
        WEIGHTS_MARK: begin
          if (valid >= 7'd20) begin
            phase <= window[63:56] == 8'd0 ? FAIL : WEIGHTS_STATES;
            bits_left <= bits_after;
          end
        end
        WEIGHTS_STATES: begin
          if (valid >= 7'(2 * weights_log)) begin
            state_a <= first_state;
            state_b <= 6'(window[63 - weights_log -: 6] >> (4'd6 - weights_log));
            weight_slot <= first_state[2:0];
            bits_left <= bits_after;
            turn_b <= 1'b0;
            entry_valid <= 1'b1;
            weight_count <= '0;
            phase <= WEIGHTS_LOOP;
          end
        end
        WEIGHTS_LOOP: begin
          if (weight_go) begin
            weight_count <= weight_count + 9'd1;
            bits_left <= bits_after;
            turn_b <= !turn_b;
            if (turn_b) begin
              state_b <= 6'(weight_next) & weight_mask;
              weight_slot <= state_a[2:0];
            end else begin
              state_a <= 6'(weight_next) & weight_mask;
              weight_slot <= state_b[2:0];
            end
            if (weight_overflow) begin
              phase <= WEIGHTS_LAST;
            end else if (weight_count == 9'd254) begin
              phase <= FAIL;
            end
          end
        end
        WEIGHTS_LAST: begin
          if (entry_valid && weight_room && valid >= 7'd8) begin
            phase <= WEIGHTS_DRAIN;
          end
        end
        WEIGHTS_DRAIN: begin
          if (weight_queued == 2'd0) begin
            weights_end <= 1'b1;
            phase <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: begin
          entry_valid <= 1'b0;
          if (table_error || table_failed) begin
            phase <= FAIL;
          end else begin
            phase <= four_streams ? JUMP : STREAM_SEEK;
            stream <= 2'd0;
            stream_ptr <= section_ptr + tree_size;
            stream_size[0] <= section_size - tree_size;
            stream_last <= section_ptr + section_size - 14'd1;
            if (four_streams && section_size - tree_size < 14'd10) begin
              phase <= FAIL;
            end
          end
        end
        JUMP: begin
          if (valid >= 7'd48) begin
            stream_size[0] <= 14'(jump[0]);
            stream_size[1] <= 14'(jump[1]);
            stream_size[2] <= 14'(jump[2]);
            stream_size[3] <= section_size - tree_size - 14'd6 - 14'(jump_total);
            stream_ptr <= section_ptr + tree_size + 14'd6;
            stream_last <= section_ptr + tree_size + 14'(jump[0]) + 14'd5;
            phase <= STREAM_SEEK;
            if (jump_total + 18'd7 > 18'(section_size - tree_size)) begin
              phase <= FAIL;
            end
            if (last_length > regenerated) begin
              phase <= FAIL;
            end
          end
        end
        STREAM_SEEK: begin
          literals_left <= stream_literals;
          bits_left <= 18'(stream_size[stream]) << 3;
          phase <= stream_size[stream] == 14'd0 ? FAIL : STREAM_MARK;
        end
        STREAM_MARK: begin
          if (table_error || table_failed) begin
            phase <= FAIL;
          end else if (valid >= 7'd20 && table_ready) begin
            bits_left <= bits_after;
            current_index <= marked_index;
            literal_slot <= marked_index[2:0];
            entry_valid <= 1'b1;
            phase <= literals_left == 14'd0 ? STREAM_END : STREAM_LOOP;
            if (window[63:56] == 8'd0) begin
              phase <= FAIL;
            end
          end
        end
        STREAM_LOOP: begin
          if (literal_go) begin
            current_index <= next_index;
            literal_slot <= next_index[2:0];
            literals_left <= literals_left - 14'd1;
            bits_left <= bits_after;
            if (first_pending) begin
              first_literal <= 1'b1;
              first_pending <= 1'b0;
            end
            if (literal_after < 18'sd0 || (stream_switch && literal_after != 18'sd0)) begin
              phase <= FAIL;
            end else if (stream_switch) begin
              stream <= next_stream;
              stream_ptr <= next_ptr;
              literals_left <= next_stream == 2'd3 ? last_length : segment;
              bits_left <= 18'(stream_size[next_stream]) << 3;
              entry_valid <= 1'b0;
              phase <= stream_size[next_stream] == 14'd0 ? FAIL : STREAM_MARK;
            end else if (literals_left == 14'd1) begin
              phase <= STREAM_END;
            end
          end
        end
        STREAM_END: begin
          entry_valid <= 1'b0;
          if (bits_left != 18'sd0) begin
            phase <= FAIL;
          end else if (stream == 2'd3 || !four_streams) begin
            phase <= IDLE;
            done <= 1'b1;
          end else begin
            stream_ptr <= stream_ptr + stream_size[stream];
            stream <= stream + 2'd1;
            stream_last <= switch_ptr;
            phase <= STREAM_SEEK;
          end
        end
        FAIL: begin
          entry_valid <= 1'b0;
          phase <= PAD;
        end
        PAD: begin
          if (emitted == regenerated || (emitted + 14'd1 == regenerated && lit_ready)) begin
            phase <= IDLE;
            done <= 1'b1;
            error <= 1'b1;
          end
        end
        default: ;
      endcase
      if (start) begin
        first_pending <= 1'b1;
        entry_valid <= 1'b0;
        if (with_tree) begin
          phase <= TREE_SEEK;
        end else begin
          tree_size <= '0;
          table_request <= 1'b1;
          phase <= TABLE_WAIT;
        end
      end
    end
  end

endmodule
