// Slice control: frames, blocks and context swaps
module sce_slice_ctrl (
  input  logic clk,
  input  logic rst_n,

  // Take packets from the staging ring
  input  logic pkt_valid,
  input  logic [13:0] pkt_ptr,
  input  logic [5:0] pkt_stream,
  input  logic [2:0] pkt_slot,
  input  logic [23:0] pkt_bytes,
  input  logic pkt_whole,
  input  logic [23:0] pkt_first_bytes,
  output logic pkt_pop,
  output logic ring_release,
  output logic [13:0] ring_release_ptr,
  output logic ring_drop,
  output logic [13:0] avail_end,

  // Read headers
  output logic seek,
  output logic [13:0] seek_ptr,
  input  logic [63:0] window,
  input  logic [6:0] valid,
  output logic [6:0] consume,

  // Save and load each slot's descriptor row
  output logic desc_req,
  output logic desc_we,
  output logic [7:0] desc_row,
  output logic [127:0] desc_wdata,
  input  logic desc_gnt,
  input  logic [127:0] desc_rdata,

  // Start table work
  output logic [2:0] slot,
  output logic frame_start,
  output logic table_state_load,
  output logic [24:0] table_state_in,
  input  logic [24:0] table_state,
  input  logic restoring,
  input  logic building,

  // Start literal sections
  output logic lit_start,
  output logic lit_with_tree,
  output logic lit_four_streams,
  output logic [13:0] lit_regenerated,
  output logic [13:0] lit_section_ptr,
  output logic [13:0] lit_section_size,
  input  logic lit_done,
  input  logic lit_error,
  input  logic first_literal,

  // Start sequence jobs
  output logic job_start,
  output logic [2:0] job_kind,
  output logic [13:0] job_ptr,
  output logic [13:0] job_end,
  output logic [23:0] job_length,
  output logic [7:0] job_rle_byte,
  output logic [1:0] job_lit_src,
  output logic [13:0] job_lit_ptr,
  output logic [17:0] job_literals,
  output logic [22:0] job_limit,
  output logic [3:0] job_error,
  output logic [5:0] job_stream,
  input  logic job_done,
  input  logic [3:0] job_code,
  output logic avail_final,
  output logic unit_ok,
  output logic unit_bad,
  output logic literals_done,
  output logic literals_error,
  output logic repeat_load,
  output logic [41:0] repeat_in,
  input  logic [41:0] repeat_out,
  input  logic first_symbol,

  // Track commands in flight
  input  logic cmd_accept,
  input  logic [13:0] cmd_release,
  output logic cmd_hold,
  input  logic cmd_done,
  input  logic block_done,
  input  logic [3:0] block_error,

  // Start frames and swaps on the data side
  output logic data_frame_start,
  output logic swap_start,
  output logic [5:0] swap_out_stream,
  output logic swap_out_spill,
  output logic [5:0] swap_in_stream,
  output logic [31:0] swap_in_pos,
  output logic swap_in_fill,
  input  logic [31:0] frame_pos,
  input  logic frame_pending,
  input  logic swap_pending,
  input  logic swap_busy,

  // Report to the directory
  input  logic ctl_release,
  input  logic [2:0] ctl_release_slot,

  // Report status
  output logic stat_block_done,
  output logic [5:0] stat_stream,
  output logic stat_frame_open,
  output logic [3:0] stat_error,
  output logic stat_swap_done,
  output logic [9:0] stat_swap_cycles
);

  import sce_pkg::*;

  localparam logic [31:0] ZSTD_MAGIC = 32'hFD2FB528;
  localparam logic [31:0] LZ4_MAGIC = 32'h184D2204;

  localparam logic [2:0] JOB_SEQUENCES = 3'd0;
  localparam logic [2:0] JOB_RAW = 3'd1;
  localparam logic [2:0] JOB_RLE = 3'd2;
  localparam logic [2:0] JOB_LZ4 = 3'd3;
  localparam logic [2:0] JOB_ERROR = 3'd4;

  typedef enum logic [4:0] {
    IDLE,
    SWAP_SAVE,
    SWAP_READ,
    SWAP_LOAD,
    UNIT_SEEK,
    UNIT_FIRST,
    Z_FRAME,
    Z_FRAME_FLAGS,
    Z_FRAME_WINDOW,
    Z_FRAME_DICTIONARY,
    Z_FRAME_SIZE,
    L_FRAME,
    Z_BLOCK,
    Z_RLE_BYTE,
    Z_WHOLE,
    Z_LITERALS,
    Z_LITERALS_BYTE,
    L_BLOCK,
    FAIL,
    RUN,
    DRAIN,
    FINISH
  } phase_t;

  phase_t phase;

  // Hold the active slot's state, and the next packet's slot during a swap
  logic [2:0] next_slot;
  logic [5:0] next_stream;
  logic next_known;
  logic active_valid;
  logic [2:0] active_slot;
  logic [5:0] active_stream;
  logic frame_open;
  logic frame_failed;
  logic frame_lz4;
  logic content_checksum;
  logic block_checksum;
  logic [22:0] block_limit;
  logic [7:0] slot_known;

  // Hold the unit being decoded
  logic [3:0] unit_code;
  logic unit_job;
  logic unit_literals;
  logic unit_opens;
  logic unit_closes;
  logic [23:0] expected_bytes;
  logic expected_known;
  logic block_seen;
  logic [3:0] block_seen_code;
  logic job_seen;
  logic [3:0] job_seen_code;
  logic literals_seen;

  logic literal_type_huffman;
  logic [3:0] final_code;
  logic [16:0] frame_content_size;
  logic frame_content_large;
  logic lit_error_seen;
  logic command_done_pop;
  logic read_pending;
  logic single_segment_held;
  logic [1:0] limit_code;

  // Reverse the header window into bytes, first byte lowest
  logic [63:0] field;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      field[b] = window[63 - b];
    end
  end

  // Put the packet's held first bytes below the cursor, which starts at byte 3
  logic [47:0] header;

  assign header = {field[23:0], pkt_first_bytes};

  logic [13:0] unit_ptr;
  logic [13:0] content_ptr;
  logic [23:0] packet_bytes;

  assign content_ptr = unit_ptr + 14'd3;
  assign pkt_pop = phase == FINISH;
  assign packet_bytes = pkt_bytes;

  // Register the ring's fill level for the cursors and the raw chunks.
  // The end only grows within a packet, and every seek to a new packet
  // comes at least two cycles after its pop, so the late copy is safe.
  // The final flag moves with it, so that a chunk never sees the last
  // beat's flag with the level before that beat.
  always_ff @(posedge clk) begin
    avail_end <= pkt_ptr + pkt_bytes[13:0];
    avail_final <= pkt_whole;
  end

  assign slot = active_slot;

  logic [31:0] magic;

  assign magic = header[31:0];

  logic magic_skippable;
  logic magic_legacy;

  assign magic_skippable = magic[31:4] == 28'h184D2A5;
  assign magic_legacy = (magic[31:8] == 24'hFD2FB5 && magic[7:0] >= 8'h1E && magic[7:0] <= 8'h27) || magic == 32'h184C2102;

  // Decode the Zstandard frame header fields
  logic [7:0] descriptor;
  logic single_segment;
  logic [2:0] dictionary_bytes;
  logic [3:0] size_bytes;
  logic [4:0] header_length;

  assign descriptor = field[7:0];
  assign single_segment = descriptor[5];
  assign dictionary_bytes = descriptor[1:0] == 2'd3 ? 3'd4 : 3'(descriptor[1:0]);

  always_comb begin
    case (descriptor[7:6])
      2'd0: size_bytes = single_segment ? 4'd1 : 4'd0;
      2'd1: size_bytes = 4'd2;
      2'd2: size_bytes = 4'd4;
      default: size_bytes = 4'd8;
    endcase
  end

  assign header_length = 5'd5 + 5'(!single_segment) + 5'(dictionary_bytes) + 5'(size_bytes);

  logic [7:0] frame_flags;
  logic [3:0] frame_size_bytes;
  logic [2:0] frame_dictionary_bytes;
  logic window_too_large;
  logic [13:0] window_size;

  // Decode the Zstandard block header fields
  logic [23:0] block_word;
  logic block_last;
  logic [1:0] block_type;
  logic [20:0] block_size;
  logic [23:0] block_expected;

  assign block_word = pkt_first_bytes;
  assign block_last = block_word[0];
  assign block_type = block_word[2:1];
  assign block_size = block_word[23:3];
  assign block_expected = 24'd3 + (block_type == 2'd1 ? 24'd1 : 24'(block_size)) + ((block_last && content_checksum) ? 24'd4 : 24'd0);

  logic held_last;
  logic [1:0] held_type;
  logic [20:0] held_size;

  // Decode the literals section header fields
  logic [1:0] literals_type;
  logic [1:0] size_format;
  logic [2:0] literals_header;
  logic [19:0] literals_raw_size;
  logic [17:0] regenerated;
  logic [17:0] compressed;
  logic [39:0] literals_word;

  assign literals_word = field[39:0];
  assign literals_type = literals_word[1:0];
  assign size_format = literals_word[3:2];

  always_comb begin
    if (literals_type[1] == 1'b0) begin
      case (size_format)
        2'd1: literals_header = 3'd2;
        2'd3: literals_header = 3'd3;
        default: literals_header = 3'd1;
      endcase
    end else begin
      case (size_format)
        2'd2: literals_header = 3'd4;
        2'd3: literals_header = 3'd5;
        default: literals_header = 3'd3;
      endcase
    end
    case (size_format)
      2'd1: literals_raw_size = 20'(literals_word[15:4]);
      2'd3: literals_raw_size = literals_word[23:4];
      default: literals_raw_size = 20'(literals_word[7:3]);
    endcase
    case (size_format)
      2'd2: begin
        regenerated = 18'(literals_word[17:4]);
        compressed = 18'(literals_word[31:18]);
      end
      2'd3: begin
        regenerated = literals_word[21:4];
        compressed = literals_word[39:22];
      end
      default: begin
        regenerated = 18'(literals_word[13:4]);
        compressed = 18'(literals_word[23:14]);
      end
    endcase
  end

  logic [17:0] literal_count;
  logic literals_bad;

  // Check the literals section header against the block
  always_comb begin
    literals_bad = 21'(literals_header) > held_size;
    if (literals_type[1] == 1'b0) begin
      if (23'(literals_raw_size) > block_limit) begin
        literals_bad = 1'b1;
      end
      if (literals_type == 2'd0 && 21'(literals_header) + 21'(literals_raw_size) > held_size) begin
        literals_bad = 1'b1;
      end
      if (literals_type == 2'd1 && 21'(literals_header) + 21'd1 > held_size) begin
        literals_bad = 1'b1;
      end
    end else begin
      if (23'(regenerated) > block_limit || 21'(literals_header) + 21'(compressed) > held_size) begin
        literals_bad = 1'b1;
      end
    end
  end
  logic [17:0] literal_span;
  logic [13:0] sequence_start;

  // Decode the LZ4 block word
  logic [31:0] lz4_word;
  logic [30:0] lz4_size;

  assign lz4_word = header[31:0];
  assign lz4_size = lz4_word[30:0];

  logic [23:0] lz4_expected;

  assign lz4_expected = 24'd4 + 24'(lz4_size) + (block_checksum ? 24'd4 : 24'd0);

  // Queue the release pointers of the commands in flight
  localparam int FLIGHT = 8;

  logic [13:0] flight_ptr [FLIGHT];
  logic [2:0] flight_head;
  logic [2:0] flight_tail;
  logic [3:0] flight_count;
  logic streaming;

  assign cmd_hold = flight_count == 4'(FLIGHT);
  assign command_done_pop = flight_count != 4'd0 && cmd_done;
  assign literal_type_huffman = job_lit_src == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_head <= '0;
      flight_tail <= '0;
      flight_count <= '0;
    end else begin
      if (cmd_accept) begin
        flight_ptr[flight_tail] <= cmd_release;
        flight_tail <= flight_tail + 3'd1;
      end
      if (command_done_pop) begin
        flight_head <= flight_head + 3'd1;
      end
      if (cmd_accept && !command_done_pop) begin
        flight_count <= flight_count + 4'd1;
      end else if (!cmd_accept && command_done_pop) begin
        flight_count <= flight_count - 4'd1;
      end
    end
  end


  // Release ring bytes per command while streaming, as they arrive while draining, and the whole packet at the end
  logic [13:0] packet_end;

  assign packet_end = (pkt_ptr + pkt_bytes[13:0] + 14'd31) & ~14'd31;

  always_comb begin
    ring_release = 1'b0;
    ring_release_ptr = flight_ptr[flight_head];
    if (command_done_pop && streaming) begin
      ring_release = 1'b1;
    end
    // A packet that is not whole holds a whole beat, so its end lies past its first entry
    if (phase == DRAIN && !pkt_whole) begin
      ring_release = 1'b1;
      ring_release_ptr = (pkt_ptr + pkt_bytes[13:0]) & ~14'd31;
    end
    if (phase == FINISH) begin
      ring_release = 1'b1;
      ring_release_ptr = packet_end;
    end
  end

  // Count a swap from the first descriptor read to the first decoded symbol
  logic swap_counting;
  logic [9:0] swap_count;
  logic symbol_seen;

  assign symbol_seen = first_literal || first_symbol;

  // Pack the slot state for its descriptor row. While the data side still holds
  // a frame start, frame_pos counts the old frame, so position 0 is saved.
  logic [127:0] saved_row;

  always_comb begin
    saved_row = '0;
    saved_row[24:0] = table_state;
    saved_row[66:25] = repeat_out;
    saved_row[98:67] = frame_pending ? 32'd0 : frame_pos;
    saved_row[99] = frame_open;
    saved_row[100] = frame_failed;
    saved_row[101] = frame_lz4;
    saved_row[102] = content_checksum;
    saved_row[103] = block_checksum;
    saved_row[117:104] = frame_lz4 ? 14'(limit_code) : block_limit[13:0];
  end

  // Drive the descriptor port
  always_comb begin
    desc_req = 1'b0;
    desc_we = 1'b0;
    desc_row = '0;
    desc_wdata = saved_row;
    if (phase == SWAP_SAVE && active_valid) begin
      desc_req = 1'b1;
      desc_we = 1'b1;
      desc_row = {active_slot, 5'd0};
    end
    if (phase == SWAP_READ && next_known) begin
      desc_req = 1'b1;
      desc_row = {next_slot, 5'd0};
    end
  end

  // Read headers
  always_comb begin
    seek = phase == UNIT_SEEK;
    seek_ptr = seek ? pkt_ptr + 14'd3 : 14'd0;
    consume = '0;
    case (phase)
      Z_FRAME: consume = valid >= 7'd8 ? 7'd8 : 7'd0;
      Z_FRAME_FLAGS: consume = valid >= 7'd8 ? 7'd8 : 7'd0;
      Z_FRAME_WINDOW: consume = (!single_segment_held && valid >= 7'd8) ? 7'd8 : 7'd0;
      Z_FRAME_DICTIONARY: consume = valid >= 7'(8 * frame_dictionary_bytes) ? 7'(8 * frame_dictionary_bytes) : 7'd0;
      default: ;
    endcase
  end

  // Step through packets and units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      active_valid <= 1'b0;
      active_slot <= '0;
      slot_known <= '0;
      frame_open <= 1'b0;
      frame_failed <= 1'b0;
      frame_lz4 <= 1'b0;
      frame_start <= 1'b0;
      data_frame_start <= 1'b0;
      table_state_load <= 1'b0;
      repeat_load <= 1'b0;
      swap_start <= 1'b0;
      lit_start <= 1'b0;
      job_start <= 1'b0;
      stat_block_done <= 1'b0;
      stat_swap_done <= 1'b0;
      stat_frame_open <= 1'b0;
      stat_error <= '0;
      swap_counting <= 1'b0;
      streaming <= 1'b0;
      read_pending <= 1'b0;
      ring_drop <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      data_frame_start <= 1'b0;
      table_state_load <= 1'b0;
      repeat_load <= 1'b0;
      swap_start <= 1'b0;
      lit_start <= 1'b0;
      job_start <= 1'b0;
      stat_block_done <= 1'b0;
      stat_swap_done <= 1'b0;
      read_pending <= phase == SWAP_READ && desc_gnt && desc_req;

      // Pause the swap count while only the block's own tables are built
      if (swap_counting) begin
        if (symbol_seen) begin
          swap_counting <= 1'b0;
          stat_swap_done <= 1'b1;
          stat_swap_cycles <= swap_count;
        end else if (!(building && !restoring) && swap_count != 10'h3FF) begin
          swap_count <= swap_count + 10'd1;
        end
      end

      if (block_done) begin
        block_seen <= 1'b1;
        block_seen_code <= block_error;
      end
      if (job_done) begin
        job_seen <= 1'b1;
        job_seen_code <= job_code;
      end
      if (lit_done) begin
        literals_seen <= 1'b1;
      end

      case (phase)
        IDLE: begin
          if (pkt_valid && flight_count == 4'd0 && !streaming) begin
            if (!active_valid || pkt_slot != active_slot) begin
              // The data side holds one swap, so the next waits until it is applied
              if (!swap_busy && !swap_pending) begin
                phase <= SWAP_SAVE;
              end
              next_slot <= pkt_slot;
              next_stream <= pkt_stream;
              next_known <= slot_known[pkt_slot];
            end else begin
              phase <= UNIT_SEEK;
            end
          end
        end

        // Park the active slot and load the next one
        SWAP_SAVE: begin
          if (!active_valid || desc_gnt) begin
            phase <= SWAP_READ;
            if (active_valid) begin
              slot_known[active_slot] <= 1'b1;
            end
          end
        end
        SWAP_READ: begin
          if (!next_known || desc_gnt) begin
            phase <= SWAP_LOAD;
            swap_counting <= 1'b1;
            swap_count <= 10'd1;
          end
        end
        SWAP_LOAD: begin
          phase <= UNIT_SEEK;
          swap_start <= 1'b1;
          swap_out_stream <= active_stream;
          swap_out_spill <= active_valid && frame_open;
          swap_in_stream <= next_stream;
          table_state_load <= 1'b1;
          repeat_load <= 1'b1;
          active_valid <= 1'b1;
          active_slot <= next_slot;
          active_stream <= next_stream;
          if (next_known) begin
            table_state_in <= desc_rdata[24:0];
            repeat_in <= desc_rdata[66:25];
            swap_in_pos <= desc_rdata[98:67];
            swap_in_fill <= desc_rdata[99] && desc_rdata[98:67] != 32'd0;
            frame_open <= desc_rdata[99];
            frame_failed <= desc_rdata[100];
            frame_lz4 <= desc_rdata[101];
            content_checksum <= desc_rdata[102];
            block_checksum <= desc_rdata[103];
            limit_code <= desc_rdata[105:104];
            block_limit <= desc_rdata[101] ? 23'd65536 << (2 * desc_rdata[105:104]) : 23'(desc_rdata[117:104]);
          end else begin
            table_state_in <= '0;
            repeat_in <= {14'd8, 14'd4, 14'd1};
            swap_in_pos <= '0;
            swap_in_fill <= 1'b0;
            frame_open <= 1'b0;
            frame_failed <= 1'b0;
            frame_lz4 <= 1'b0;
            content_checksum <= 1'b0;
            block_checksum <= 1'b0;
            block_limit <= '0;
          end
        end

        // Start a unit
        UNIT_SEEK: begin
          phase <= UNIT_FIRST;
          unit_ptr <= pkt_ptr;
          unit_code <= ERR_NONE;
          unit_job <= 1'b0;
          unit_literals <= 1'b0;
          unit_opens <= 1'b0;
          unit_closes <= 1'b0;
          expected_known <= 1'b0;
          block_seen <= 1'b0;
          job_seen <= 1'b0;
          literals_seen <= 1'b0;
          streaming <= 1'b0;
        end
        UNIT_FIRST: begin
          if ((valid >= 7'd8 || pkt_bytes < 24'd4) && (pkt_whole || pkt_bytes >= 24'd8)) begin
            if (frame_open) begin
              phase <= frame_lz4 ? L_BLOCK : Z_BLOCK;
            end else if (pkt_bytes >= 24'd4 && magic == ZSTD_MAGIC) begin
              phase <= Z_FRAME;
            end else if (pkt_bytes >= 24'd4 && magic == LZ4_MAGIC) begin
              phase <= L_FRAME;
            end else if (pkt_bytes >= 24'd4 && (magic_skippable || magic_legacy)) begin
              unit_code <= ERR_UNSUPPORTED;
              phase <= FAIL;
            end else if (frame_failed) begin
              phase <= DRAIN;
            end else begin
              unit_code <= ERR_SEQUENCE;
              phase <= FAIL;
            end
          end
        end

        // Parse a Zstandard frame header segment
        Z_FRAME: begin
          if (pkt_bytes < 24'd5) begin
            unit_code <= ERR_CORRUPT;
            phase <= FAIL;
          end else if (valid >= 7'd8) begin
            phase <= Z_FRAME_FLAGS;
          end
        end
        Z_FRAME_FLAGS: begin
          if (valid >= 7'd8) begin
            frame_flags <= descriptor;
            frame_size_bytes <= size_bytes;
            frame_dictionary_bytes <= dictionary_bytes;
            single_segment_held <= single_segment;
            phase <= Z_FRAME_WINDOW;
            if (descriptor[3]) begin
              unit_code <= ERR_UNSUPPORTED;
              phase <= FAIL;
            end else if (pkt_bytes != 24'(header_length)) begin
              unit_code <= ERR_CORRUPT;
              phase <= FAIL;
            end
          end
        end
        Z_FRAME_WINDOW: begin
          if (single_segment_held) begin
            phase <= Z_FRAME_DICTIONARY;
          end else if (valid >= 7'd8) begin
            window_too_large <= field[7:3] > 5'd3 || (field[7:3] == 5'd3 && field[2:0] != 3'd0);
            window_size <= (14'd1 << (field[7:3] + 5'd10)) + 14'((14'd1 << (field[7:3] + 5'd7)) * field[2:0]);
            phase <= Z_FRAME_DICTIONARY;
          end
        end
        Z_FRAME_DICTIONARY: begin
          if (valid >= 7'(8 * frame_dictionary_bytes)) begin
            phase <= Z_FRAME_SIZE;
            if ((field[31:0] & ((33'd1 << (8 * frame_dictionary_bytes)) - 33'd1)) != 32'd0) begin
              unit_code <= ERR_UNSUPPORTED;
              phase <= FAIL;
            end
          end
        end
        Z_FRAME_SIZE: begin
          if (valid >= 7'(8 * frame_size_bytes)) begin
            phase <= FINISH;
            unit_opens <= 1'b1;
            if (single_segment_held) begin
              if (frame_content_large) begin
                unit_code <= ERR_WINDOW;
                phase <= FAIL;
                unit_opens <= 1'b0;
              end else begin
                block_limit <= 23'(frame_content_size);
              end
            end else begin
              if (window_too_large) begin
                unit_code <= ERR_WINDOW;
                phase <= FAIL;
                unit_opens <= 1'b0;
              end else begin
                block_limit <= 23'(window_size);
              end
            end
            frame_lz4 <= 1'b0;
            content_checksum <= frame_flags[2];
          end
        end

        // Parse an LZ4 frame header segment
        L_FRAME: begin
          if (pkt_bytes < 24'd7) begin
            unit_code <= ERR_CORRUPT;
            phase <= FAIL;
          end else if (valid >= 7'd24) begin
            phase <= FINISH;
            unit_opens <= 1'b1;
            frame_lz4 <= 1'b1;
            content_checksum <= header[34];
            block_checksum <= header[36];
            block_limit <= 23'd65536 << (2 * (header[46:44] - 3'd4));
            limit_code <= header[45:44];
            if (header[39:38] != 2'd1 || header[33] || (header[47:40] & 8'h8F) != 8'd0 || !header[46]) begin
              unit_code <= ERR_UNSUPPORTED;
              phase <= FAIL;
              unit_opens <= 1'b0;
            end else if (pkt_bytes != 24'd7 + (header[35] ? 24'd8 : 24'd0) + (header[32] ? 24'd4 : 24'd0)) begin
              unit_code <= ERR_CORRUPT;
              phase <= FAIL;
              unit_opens <= 1'b0;
            end else if (header[32]) begin
              unit_code <= ERR_UNSUPPORTED;
              phase <= FAIL;
              unit_opens <= 1'b0;
            end
          end
        end

        // Parse a Zstandard block
        Z_BLOCK: begin
          if (pkt_whole && pkt_bytes < 24'd3) begin
            unit_code <= ERR_CORRUPT;
            phase <= FAIL;
          end else begin
            held_last <= block_last;
            held_type <= block_type;
            held_size <= block_size;
            expected_bytes <= block_expected;
            expected_known <= 1'b1;
            unit_closes <= block_last;
            if (block_type == 2'd3) begin
              unit_code <= ERR_UNSUPPORTED;
              phase <= FAIL;
            end else if (23'(block_size) > block_limit) begin
              unit_code <= ERR_CORRUPT;
              phase <= FAIL;
            end else if (pkt_bytes > block_expected || (pkt_whole && pkt_bytes != block_expected)) begin
              unit_code <= ERR_CORRUPT;
              phase <= FAIL;
            end else if (block_type == 2'd0) begin
              job_start <= 1'b1;
              job_kind <= JOB_RAW;
              job_ptr <= content_ptr;
              job_length <= 24'(block_size);
              unit_job <= 1'b1;
              streaming <= 1'b1;
              phase <= RUN;
            end else if (block_type == 2'd1) begin
              phase <= Z_RLE_BYTE;
            end else begin
              phase <= Z_WHOLE;
              ring_drop <= 1'b1;
            end
          end
        end
        Z_RLE_BYTE: begin
          if (valid >= 7'd8) begin
            job_start <= 1'b1;
            job_kind <= JOB_RLE;
            job_ptr <= content_ptr;
            job_length <= 24'(held_size);
            job_rle_byte <= field[7:0];
            unit_job <= 1'b1;
            phase <= RUN;
          end else if (pkt_whole && pkt_bytes < 24'd4) begin
            unit_code <= ERR_CORRUPT;
            phase <= FAIL;
          end
        end
        // Decode only a packet of the right length, which the dropping ring lets arrive whole
        Z_WHOLE: begin
          if (pkt_bytes > expected_bytes || (pkt_whole && pkt_bytes != expected_bytes)) begin
            unit_code <= ERR_CORRUPT;
            phase <= FAIL;
          end else if (pkt_whole && valid >= 7'd40) begin
            phase <= Z_LITERALS;
          end else if (pkt_whole && 24'(held_size) < 24'd5 && valid >= 7'(8 * held_size)) begin
            phase <= Z_LITERALS;
          end
        end
        Z_LITERALS: begin
          literal_count <= literals_type[1] ? regenerated : 18'(literals_raw_size);
          lit_regenerated <= literals_type[1] ? regenerated[13:0] : literals_raw_size[13:0];
          lit_with_tree <= literals_type == 2'd2;
          lit_four_streams <= size_format != 2'd0;
          lit_section_ptr <= content_ptr + 14'(literals_header);
          lit_section_size <= compressed[13:0];
          job_lit_ptr <= content_ptr + 14'(literals_header);
          job_rle_byte <= literals_word[8 * literals_header +: 8];
          job_lit_src <= literals_type[1] ? 2'd0 : (literals_type == 2'd0 ? 2'd1 : 2'd2);
          if (literals_type[1]) begin
            sequence_start <= 14'(literals_header) + compressed[13:0];
          end else if (literals_type == 2'd0) begin
            sequence_start <= 14'(literals_header) + literals_raw_size[13:0];
          end else begin
            sequence_start <= 14'(literals_header) + 14'd1;
          end
          if (literals_bad) begin
            unit_code <= ERR_CORRUPT;
            phase <= FAIL;
          end else begin
            phase <= Z_LITERALS_BYTE;
          end
        end
        Z_LITERALS_BYTE: begin
          job_start <= 1'b1;
          job_kind <= JOB_SEQUENCES;
          job_ptr <= content_ptr + sequence_start;
          job_end <= content_ptr + 14'(held_size);
          job_literals <= literal_count;
          unit_job <= 1'b1;
          unit_literals <= literal_type_huffman;
          lit_start <= literal_type_huffman;
          phase <= RUN;
        end

        // Parse an LZ4 block
        L_BLOCK: begin
          if (pkt_whole && pkt_bytes < 24'd4) begin
            unit_code <= ERR_CORRUPT;
            phase <= FAIL;
          end else if (valid >= 7'd8) begin
            if (lz4_word == 32'd0) begin
              unit_closes <= 1'b1;
              expected_bytes <= 24'd4 + (content_checksum ? 24'd4 : 24'd0);
              expected_known <= 1'b1;
              phase <= FINISH;
              if (pkt_bytes != 24'd4 + (content_checksum ? 24'd4 : 24'd0)) begin
                unit_code <= ERR_CORRUPT;
                phase <= FAIL;
              end
            end else if (31'(lz4_size) > 31'(block_limit) || pkt_bytes > lz4_expected) begin
              unit_code <= ERR_CORRUPT;
              phase <= FAIL;
            end else begin
              expected_bytes <= lz4_expected;
              expected_known <= 1'b1;
              job_start <= 1'b1;
              job_kind <= lz4_word[31] ? JOB_RAW : JOB_LZ4;
              job_ptr <= unit_ptr + 14'd4;
              job_length <= 24'(lz4_size);
              unit_job <= 1'b1;
              streaming <= 1'b1;
              phase <= RUN;
            end
          end
        end

        // Send an error beat alone for errors found here
        FAIL: begin
          job_start <= 1'b1;
          job_kind <= JOB_ERROR;
          job_error <= unit_code;
          unit_job <= 1'b1;
          unit_opens <= 1'b0;
          phase <= RUN;
        end
        RUN: begin
          if (job_seen && block_seen && (!unit_literals || literals_seen) && flight_count == 4'd0) begin
            phase <= pkt_whole ? FINISH : DRAIN;
          end
        end
        DRAIN: begin
          if (pkt_whole) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          phase <= IDLE;
          streaming <= 1'b0;
          ring_drop <= 1'b0;
          stat_block_done <= 1'b1;
          stat_stream <= active_stream;
          stat_error <= final_code;
          if (final_code != ERR_NONE) begin
            frame_open <= 1'b0;
            frame_failed <= 1'b1;
            stat_frame_open <= 1'b0;
          end else if (unit_opens) begin
            frame_open <= 1'b1;
            frame_failed <= 1'b0;
            stat_frame_open <= 1'b1;
            frame_start <= 1'b1;
            data_frame_start <= 1'b1;
          end else if (unit_closes) begin
            frame_open <= 1'b0;
            stat_frame_open <= 1'b0;
          end else begin
            stat_frame_open <= frame_open;
          end
        end
        default: phase <= IDLE;
      endcase

      // Start a released slot afresh. In SWAP_LOAD the outgoing slot is
      // already saved and the incoming one must stay valid.
      if (ctl_release) begin
        slot_known[ctl_release_slot] <= 1'b0;
        if (ctl_release_slot == active_slot && phase != SWAP_LOAD) begin
          active_valid <= 1'b0;
        end
      end
    end
  end


  // Decode the frame content size, two-byte sizes counting from 256
  always_comb begin
    frame_content_size = {1'b0, frame_size_bytes >= 4'd2 ? field[15:8] : 8'd0, field[7:0]};
    if (frame_size_bytes == 4'd2) begin
      frame_content_size = frame_content_size + 17'd256;
    end
    frame_content_large = frame_content_size > 17'd8192;
    if (frame_size_bytes >= 4'd4 && field[31:16] != 16'd0) begin
      frame_content_large = 1'b1;
    end
    if (frame_size_bytes == 4'd8 && field[63:32] != 32'd0) begin
      frame_content_large = 1'b1;
    end
  end

  // Pick a finished unit's code, the data side's offset check first
  always_comb begin
    final_code = unit_code;
    if (unit_job) begin
      final_code = job_seen_code;
      if (block_seen_code != ERR_NONE) begin
        final_code = block_seen_code;
      end
    end
  end

  // Check the unit length for the final command, registered like the fill level
  always_ff @(posedge clk) begin
    unit_ok <= expected_known && pkt_whole && pkt_bytes == expected_bytes;
    unit_bad <= expected_known && (pkt_bytes > expected_bytes || (pkt_whole && pkt_bytes != expected_bytes));
  end

  always_comb begin
    literals_done = !unit_literals || literals_seen || lit_done;
    literals_error = unit_literals && (lit_error_seen || (lit_done && lit_error));
    job_limit = block_limit;
    job_stream = active_stream;
  end

  always_ff @(posedge clk) begin
    if (phase == UNIT_SEEK) begin
      lit_error_seen <= 1'b0;
    end else if (lit_done && lit_error) begin
      lit_error_seen <= 1'b1;
    end
  end

endmodule
