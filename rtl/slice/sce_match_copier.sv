// Match copier
module sce_match_copier #(
  parameter int COPY_BYTES = sce_pkg::COPY_BYTES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Literals from the Huffman decoder
  input  logic lit_valid,
  input  logic [7:0] lit_byte,
  output logic lit_ready,

  // Copy commands
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [5:0] cmd_stream,
  input  logic [23:0] cmd_lit_len,
  input  logic [1:0] cmd_lit_src,
  input  logic [13:0] cmd_lit_ptr,
  input  logic [7:0] cmd_rle_byte,
  input  logic [23:0] cmd_match_len,
  input  logic [13:0] cmd_offset,
  input  logic cmd_last,
  input  logic [3:0] cmd_error,
  output logic cmd_done,
  output logic block_done,
  output logic [3:0] block_error,

  // Frames and swaps
  input  logic frame_start,
  input  logic swap_start,
  input  logic [5:0] swap_out_stream,
  input  logic swap_out_spill,
  input  logic [5:0] swap_in_stream,
  input  logic [31:0] swap_in_pos,
  input  logic swap_in_fill,
  output logic [31:0] frame_pos,
  output logic frame_pending,
  output logic swap_pending,
  output logic swap_busy,

  // Output port
  output logic out_pending,
  output logic out_valid,
  output logic [255:0] out_data,
  output logic [5:0] out_bytes,
  output logic out_last,
  output logic out_error,
  output logic [5:0] out_stream,
  input  logic ctl_out_credit,

  // Spill port
  output logic spill_pending,
  output logic spill_valid,
  output logic [255:0] spill_data,
  output logic [5:0] spill_stream,
  output logic [6:0] spill_row,
  output logic spill_half,
  output logic spill_last,
  input  logic ctl_spill_credit,

  // Fill ports
  output logic fill_req_valid,
  output logic [5:0] fill_req_stream,
  output logic [6:0] fill_req_row,
  input  logic ctl_req_credit,
  input  logic fill_valid,
  input  logic [255:0] fill_data,
  input  logic [6:0] fill_row,
  input  logic fill_half,

  // Status
  output logic stat_copy_busy,
  output logic [5:0] stat_copy_bytes,

  // Active window banks
  output logic [7:0] active_rd_en,
  output logic [7:0][6:0] active_rd_row,
  input  logic [7:0][63:0] active_rd_data,
  output logic [7:0] active_wr_en,
  output logic [7:0][6:0] active_wr_row,
  output logic [255:0] active_wr_data,
  output logic [7:0][7:0] active_wr_bytes,

  // Staging ring banks, for ring literals
  output logic [7:0] ring_lit_rd_en,
  output logic [7:0][6:0] ring_lit_rd_row,
  input  logic [7:0][63:0] ring_lit_rd_data
);

  localparam int C = COPY_BYTES;
  localparam int CL = $clog2(C);
  localparam int FOLD = 6 - CL;
  localparam int WINDOW = 8192;

  localparam logic [1:0] KIND_FIFO = 2'd0;
  localparam logic [1:0] KIND_RING = 2'd1;
  localparam logic [1:0] KIND_RLE = 2'd2;
  localparam logic [1:0] KIND_MATCH = 2'd3;

  typedef struct packed {
    logic [5:0] stream;
    logic [23:0] lit_len;
    logic [1:0] lit_src;
    logic [13:0] lit_ptr;
    logic [7:0] rle_byte;
    logic [23:0] match_len;
    logic [13:0] offset;
    logic last;
    logic [3:0] error;
  } command_t;

  typedef struct packed {
    logic cmd_end;
    logic block_end;
    logic [1:0] block_index;
    logic [3:0] code;
    logic data_error;
    logic is_match;
  } tag_t;

  // Chunk as issued
  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] count;
    logic write;
    logic uses_fifo;
    logic [12:0] addr;
    logic [12:0] source;
    logic [CL-1:0] rotate;
    logic [7:0] rle_byte;
    logic [CL:0] limit1;
    logic [CL:0] limit2;
    logic [CL:0] limit3;
    logic forwarded;
    tag_t tag;
  } chunk_t;

  // Chunk after the address stage
  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] count;
    logic write;
    logic uses_fifo;
    logic [12:0] addr;
    logic [CL-1:0] rotate;
    logic [7:0] rle_byte;
    tag_t tag;
  } stage_t;

  logic advance;
  logic freeze;

  // Issue stage

  command_t cur_q;
  command_t next_q;
  command_t incoming;
  logic cur_valid_q;
  logic next_valid_q;
  logic started_q;
  logic [13:0] distance_q;
  logic block_open_q;
  logic [1:0] block_index_q;
  logic drop_q;
  logic [12:0] write_q;
  logic [5:0] frame_add_q;
  logic [13:0] reach_q;
  logic [13:0] written_q;
  logic [13:0] level_q;
  logic [12:0] prev_end_q;
  logic [13:0] prev_left_q;
  logic [5:0] gap1_q;
  logic [5:0] gap2_q;
  logic [5:0] gap3_q;
  logic frame_pending_q;
  logic swap_pending_q;
  logic [5:0] swap_out_stream_q;
  logic swap_out_spill_q;
  logic [5:0] swap_in_stream_q;
  logic [31:0] swap_in_pos_q;
  logic swap_in_fill_q;

  logic [CL:0] fifo_available;
  logic [CL-1:0] fifo_position;
  logic [C*8-1:0] fifo_storage;
  logic [CL:0] fifo_reserve;
  logic [CL:0] fifo_free;
  logic [1:0] alloc_index;
  logic alloc_ready;
  logic [5:0] drain_bytes;
  logic write_ok;
  logic [6:0] checked_row;
  logic [2:0] checked_ok;
  logic fill_active;

  assign incoming.stream = cmd_stream;
  assign incoming.lit_len = cmd_lit_len;
  assign incoming.lit_src = cmd_lit_src;
  assign incoming.lit_ptr = cmd_lit_ptr;
  assign incoming.rle_byte = cmd_rle_byte;
  assign incoming.match_len = cmd_match_len;
  assign incoming.offset = cmd_offset;
  assign incoming.last = cmd_last;
  assign incoming.error = cmd_error;

  // Decode the command's phase
  logic lit_phase;
  logic match_phase;
  logic empty_phase;
  logic [13:0] match_distance;
  logic offset_bad;

  assign lit_phase = cur_valid_q & (cur_q.lit_len != 24'd0);
  assign match_phase = cur_valid_q & (cur_q.lit_len == 24'd0) & (cur_q.match_len != 24'd0);
  assign empty_phase = cur_valid_q & (cur_q.lit_len == 24'd0) & (cur_q.match_len == 24'd0);
  assign match_distance = started_q ? distance_q : cur_q.offset;
  assign offset_bad = ~started_q & ((cur_q.offset == 14'd0) | (cur_q.offset > reach_q));

  // Size the chunk
  logic [5:0] lit_cap;
  logic [5:0] lit_count;
  logic [5:0] match_count;

  assign lit_cap = (cur_q.lit_src == 2'd0) ? 6'(fifo_available) : 6'(C);
  assign lit_count = (cur_q.lit_len < 24'(lit_cap)) ? 6'(cur_q.lit_len) : lit_cap;
  assign match_count = ((cur_q.match_len < 24'(C)) & (cur_q.match_len < 24'(match_distance)))
                     ? 6'(cur_q.match_len)
                     : ((match_distance < 14'(C)) ? 6'(match_distance) : 6'(C));

  // Check window space and source rows
  logic space_ok;
  logic block_ok;
  logic [12:0] match_source;
  logic [12:0] source_q;
  logic [12:0] start_source_q;
  logic start_ready_q;
  logic source_cross;
  logic source_ok;

  assign space_ok = (level_q <= 14'(WINDOW - C)) & write_ok;
  assign block_ok = block_open_q | alloc_ready;
  assign match_source = started_q ? source_q : start_source_q;
  assign source_cross = (match_source[5:0] > 6'(64 - C));
  assign source_ok = (match_distance <= written_q) | ~fill_active
                   | ((match_source[12:6] == checked_row) & checked_ok[0] & (checked_ok[1] | ~source_cross))
                   | ((match_source[12:6] == checked_row + 7'd1) & checked_ok[1] & (checked_ok[2] | ~source_cross));

  // Find where the source meets the last three issued chunks, which are not yet in the banks
  logic signed [15:0] edge1;
  logic signed [15:0] edge2;
  logic signed [15:0] edge3;
  logic [CL:0] issue_limit1;
  logic [CL:0] issue_limit2;
  logic [CL:0] issue_limit3;
  logic issue_forwarded;

  function automatic logic [CL:0] clamp(input logic signed [15:0] value);
    if (value <= 16'sd0) begin
      return '0;
    end
    if (value >= 16'(C)) begin
      return (CL + 1)'(C);
    end
    return (CL + 1)'(value);
  endfunction

  assign edge1 = signed'(16'(match_distance)) - signed'(16'(gap1_q));
  assign edge2 = edge1 - signed'(16'(gap2_q));
  assign edge3 = edge2 - signed'(16'(gap3_q));
  assign issue_limit1 = clamp(edge1);
  assign issue_limit2 = clamp(edge2);
  assign issue_limit3 = clamp(edge3);
  assign issue_forwarded = (edge3 <= 16'sd0);

  // Choose this cycle's chunk
  logic issue;
  logic [5:0] issue_count;
  logic issue_write;
  logic issue_match;
  logic issue_bad_offset;
  logic cmd_end;
  chunk_t chunk;

  always_comb begin
    issue = 1'b0;
    issue_count = 6'd0;
    issue_write = 1'b0;
    issue_match = 1'b0;
    issue_bad_offset = 1'b0;
    cmd_end = 1'b0;
    if (lit_phase) begin
      if (cur_q.lit_src == 2'd0) begin
        issue = (fifo_available != '0) & (drop_q | (space_ok & block_ok));
      end else begin
        issue = drop_q | (space_ok & block_ok);
      end
      issue_count = lit_count;
      issue_write = ~drop_q;
      cmd_end = (24'(lit_count) == cur_q.lit_len) & (cur_q.match_len == 24'd0);
    end else if (match_phase) begin
      if (drop_q) begin
        issue = 1'b1;
        cmd_end = 1'b1;
      end else if (~started_q & ~start_ready_q) begin
        issue = 1'b0;
      end else if (offset_bad) begin
        issue = block_ok;
        issue_bad_offset = 1'b1;
        cmd_end = 1'b1;
      end else begin
        issue = space_ok & block_ok & source_ok;
        issue_count = match_count;
        issue_write = 1'b1;
        issue_match = 1'b1;
        cmd_end = (24'(match_count) == cur_q.match_len);
      end
    end else if (empty_phase) begin
      issue = block_ok;
      cmd_end = 1'b1;
    end
    issue = issue & advance;
  end

  always_comb begin
    chunk.count = issue_write ? issue_count : 6'd0;
    chunk.write = issue_write;
    chunk.uses_fifo = lit_phase & (cur_q.lit_src == 2'd0);
    chunk.addr = write_q;
    chunk.rle_byte = cur_q.rle_byte;
    chunk.limit1 = issue_limit1;
    chunk.limit2 = issue_limit2;
    chunk.limit3 = issue_limit3;
    chunk.forwarded = issue_forwarded;
    if (issue_match) begin
      chunk.kind = KIND_MATCH;
      chunk.source = match_source;
      chunk.rotate = match_distance[CL-1:0];
    end else if (lit_phase & (cur_q.lit_src == 2'd1)) begin
      chunk.kind = KIND_RING;
      chunk.source = cur_q.lit_ptr[12:0];
      chunk.rotate = CL'(write_q) - CL'(cur_q.lit_ptr);
    end else if (lit_phase & (cur_q.lit_src == 2'd2)) begin
      chunk.kind = KIND_RLE;
      chunk.source = cur_q.lit_ptr[12:0];
      chunk.rotate = '0;
    end else begin
      chunk.kind = KIND_FIFO;
      chunk.source = cur_q.lit_ptr[12:0];
      chunk.rotate = CL'(write_q) - fifo_position;
    end
    if (chunk.uses_fifo) begin
      chunk.count = issue_count;
    end
    chunk.tag.cmd_end = cmd_end;
    chunk.tag.block_end = cmd_end & cur_q.last;
    chunk.tag.block_index = block_open_q ? block_index_q : alloc_index;
    chunk.tag.data_error = drop_q | issue_bad_offset;
    chunk.tag.code = (drop_q | issue_bad_offset) ? sce_pkg::ERR_OFFSET : cur_q.error;
    chunk.tag.is_match = issue_match;
  end

  assign fifo_reserve = (issue & chunk.uses_fifo) ? (CL + 1)'(issue_count) : '0;

  // Buffer two commands so that they follow without a gap
  logic accept;
  logic finishing;
  logic frame_apply;
  logic swap_apply;
  logic pipe_empty;

  assign cmd_ready = rst_n & ~next_valid_q & ~frame_pending_q & ~swap_pending_q & ~frame_start & ~swap_start;
  assign accept = cmd_valid & cmd_ready;
  assign finishing = issue & cmd_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      if (!cur_valid_q | finishing) begin
        cur_valid_q <= next_valid_q | accept;
        next_valid_q <= 1'b0;
      end else begin
        next_valid_q <= next_valid_q | accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!cur_valid_q | finishing) begin
      cur_q <= next_valid_q ? next_q : incoming;
    end else if (issue) begin
      if (lit_phase) begin
        cur_q.lit_len <= cur_q.lit_len - 24'(issue_count);
        cur_q.lit_ptr <= cur_q.lit_ptr + 14'(issue_count);
      end else begin
        cur_q.match_len <= cur_q.match_len - 24'(issue_count);
      end
    end
    if (accept & cur_valid_q & ~finishing) begin
      next_q <= incoming;
    end
  end

  // Offsets below the copy width are replicated by doubling the distance after each chunk, so a
  // match at offset 1 writes 1, 2, 4 and 8 bytes before it reaches the full width.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      distance_q <= '0;
    end else if (finishing) begin
      started_q <= 1'b0;
    end else if (issue & issue_match) begin
      started_q <= 1'b1;
      distance_q <= (match_distance < 14'(C)) ? match_distance + 14'(issue_count) : match_distance;
    end
  end

  // Keep the source address in registers. The first chunk's source is the write position after
  // the command's literals, less the offset, which stays the same while the literals are issued.
  // A command that starts with its match therefore waits one cycle for it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ready_q <= 1'b0;
    end else begin
      start_ready_q <= cur_valid_q & ~finishing & ~frame_apply & ~swap_apply;
    end
  end

  always_ff @(posedge clk) begin
    start_source_q <= write_q + cur_q.lit_len[12:0] - cur_q.offset[12:0];
    if (issue & issue_match) begin
      source_q <= (match_distance < 14'(C)) ? match_source : match_source + 13'(issue_count);
    end
  end

  // Track blocks, and drop the rest of a block after an offset error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open_q <= 1'b0;
      block_index_q <= '0;
      drop_q <= 1'b0;
    end else if (issue) begin
      block_open_q <= ~(cmd_end & cur_q.last);
      if (!block_open_q) begin
        block_index_q <= alloc_index;
      end
      if (cmd_end & cur_q.last) begin
        drop_q <= 1'b0;
      end else if (issue_bad_offset) begin
        drop_q <= 1'b1;
      end
    end
  end

  // Count the history rows of both streams
  logic out_all;
  logic in_all;
  logic [7:0] out_rows;
  logic [7:0] in_rows;

  assign out_all = (frame_pos[31:13] != '0);
  assign in_all = (swap_in_pos_q[31:13] != '0);
  assign out_rows = ~swap_out_spill_q ? 8'd0
                  : out_all ? 8'd128
                  : 8'(frame_pos[12:6]) + 8'(frame_pos[5:0] != 6'd0);
  assign in_rows = ~swap_in_fill_q ? 8'd0
                 : in_all ? 8'd128
                 : 8'(swap_in_pos_q[12:6]) + 8'(swap_in_pos_q[5:0] != 6'd0);

  // Advance the write position and the window level
  logic [5:0] issued_bytes;
  logic [5:0] drain_prev;
  logic [5:0] drain_run;
  logic [13:0] level_next;
  logic [13:0] written_sum;
  logic [13:0] reach_sum;

  logic issue_bytes;
  logic [12:0] write_sum;
  logic [13:0] level_base;

  // Add the chunk ahead of the issue decision, which only selects the sum
  assign issue_bytes = issue & issue_write;
  assign issued_bytes = issue_bytes ? issue_count : 6'd0;
  assign drain_prev = (prev_left_q != 14'd0) ? drain_bytes : 6'd0;
  assign drain_run = (prev_left_q != 14'd0) ? 6'd0 : drain_bytes;
  assign level_base = level_q - 14'(drain_run);
  assign level_next = issue_bytes ? level_base + 14'(issue_count) : level_base;
  assign write_sum = write_q + 13'(issue_count);
  assign written_sum = written_q + 14'(issue_count);
  assign reach_sum = reach_q + 14'(issue_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      frame_pos <= '0;
      frame_add_q <= '0;
      reach_q <= '0;
      written_q <= 14'(WINDOW);
      level_q <= '0;
      prev_end_q <= '0;
      prev_left_q <= '0;
      gap1_q <= '0;
      gap2_q <= '0;
      gap3_q <= '0;
    end else if (frame_apply | swap_apply) begin
      write_q <= swap_apply ? swap_in_pos_q[12:0] : 13'd0;
      frame_pos <= swap_apply ? swap_in_pos_q : 32'd0;
      frame_add_q <= '0;
      reach_q <= (swap_apply & in_all) ? 14'(WINDOW) : (swap_apply ? {1'b0, swap_in_pos_q[12:0]} : 14'd0);
      written_q <= swap_apply ? 14'd0 : 14'(WINDOW);
      level_q <= '0;
      prev_end_q <= write_q;
      prev_left_q <= level_next;
      gap1_q <= '0;
      gap2_q <= '0;
      gap3_q <= '0;
    end else begin
      // Add each chunk to the frame position a cycle late, to keep the 32-bit add off the issue path
      frame_pos <= frame_pos + 32'(frame_add_q);
      frame_add_q <= issued_bytes;
      level_q <= level_next;
      if (issue_bytes) begin
        write_q <= write_sum;
        reach_q <= (reach_sum > 14'(WINDOW)) ? 14'(WINDOW) : reach_sum;
        written_q <= (written_sum > 14'(WINDOW)) ? 14'(WINDOW) : written_sum;
      end
      prev_left_q <= prev_left_q - 14'(drain_prev);
      if (advance) begin
        gap1_q <= issued_bytes;
        gap2_q <= gap1_q;
        gap3_q <= gap2_q;
      end
    end
  end


  // Apply a frame start or a swap once the commands ahead of it are issued. Only one earlier run
  // is tracked for draining, so a second run change waits until the first has drained.
  // A frame start issued after a swap waits for it.
  assign frame_apply = frame_pending_q & ~cur_valid_q & ~next_valid_q & (prev_left_q == 14'd0) & ~swap_busy
                     & ~swap_pending_q;
  assign swap_apply = swap_pending_q & ~cur_valid_q & ~next_valid_q & pipe_empty
                    & (prev_left_q == 14'd0) & ~swap_busy;

  // Take a frame start that is still pending into the next swap. The outgoing stream's new
  // frame has no bytes yet, so it is not spilled, and the swap sets the position afresh.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pending_q <= 1'b0;
      swap_pending_q <= 1'b0;
    end else begin
      frame_pending_q <= (frame_pending_q & ~frame_apply & ~swap_start) | frame_start;
      swap_pending_q <= (swap_pending_q & ~swap_apply) | swap_start;
    end
  end

  assign frame_pending = frame_pending_q;
  assign swap_pending = swap_pending_q;

  always_ff @(posedge clk) begin
    if (swap_start) begin
      swap_out_stream_q <= swap_out_stream;
      swap_out_spill_q <= swap_out_spill & ~frame_pending_q;
      swap_in_stream_q <= swap_in_stream;
      swap_in_pos_q <= swap_in_pos;
      swap_in_fill_q <= swap_in_fill;
    end
  end

  // Literal FIFO

  sce_copy_literal_fifo #(
    .DEPTH(C)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lit_valid(lit_valid),
    .lit_byte(lit_byte),
    .lit_ready(lit_ready),
    .reserve_count(fifo_reserve),
    .free_count(fifo_free),
    .available(fifo_available),
    .issue_position(fifo_position),
    .storage(fifo_storage)
  );

  // Address stage

  chunk_t a_q;
  logic a_valid_q;
  logic [7:0] a_banks;
  logic a_ring;
  logic a_reads;
  logic [C-1:0][1:0] a_age;
  logic [C-1:0][FOLD-1:0] a_fold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
    end else if (advance) begin
      a_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      a_q <= chunk;
    end
  end

  logic [C-1:0][1:0] age;

  // Mark each source lane with the beat it comes from, 1 for the newest in flight and 0 for the banks
  always_comb begin
    for (int i = 0; i < C; i++) begin
      logic match;
      match = (a_q.kind == KIND_MATCH);
      age[i] = 2'd0;
      if (match & ((CL + 1)'(i) >= a_q.limit3)) begin
        age[i] = 2'd3;
      end
      if (match & ((CL + 1)'(i) >= a_q.limit2)) begin
        age[i] = 2'd2;
      end
      if (match & ((CL + 1)'(i) >= a_q.limit1)) begin
        age[i] = 2'd1;
      end
    end
  end

  sce_copy_rotator #(.LANES(C), .WIDTH(2)) u_age (.data_in(age), .amount(a_q.source[CL-1:0]), .data_out(a_age));

  // Select the source banks and rows
  logic [5:0] a_last_lane;
  logic [2:0] a_span;

  assign a_ring = (a_q.kind == KIND_RING);
  assign a_reads = a_valid_q & a_q.write & (a_q.count != 6'd0)
                 & (a_ring | ((a_q.kind == KIND_MATCH) & ~a_q.forwarded));
  assign a_last_lane = a_q.source[5:0] + a_q.count - 6'd1;
  assign a_span = a_last_lane[5:3] - a_q.source[5:3];

  function automatic logic [7:0][6:0] source_rows(input logic [12:3] word);
    logic [7:0][6:0] rows;
    for (int b = 0; b < 8; b++) begin
      rows[b] = (3'(b) >= word[5:3]) ? word[12:6] : word[12:6] + 7'd1;
    end
    return rows;
  endfunction

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      a_banks[b] = a_reads & ((3'(b) - a_q.source[5:3]) <= a_span);
    end
    for (int k = 0; k < C; k++) begin
      a_fold[k] = FOLD'(a_q.source[5:CL]) + FOLD'(CL'(k) < a_q.source[CL-1:0]);
    end
  end

  // Read stage

  stage_t a_stage;
  stage_t r_q;
  logic r_valid_q;
  logic r_ring_q;
  logic [7:0] r_banks_q;
  logic [12:3] r_word_q;
  logic [C-1:0][1:0] r_age_q;
  logic [C-1:0][FOLD-1:0] r_fold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else if (advance) begin
      r_valid_q <= a_valid_q;
    end
  end

  assign a_stage.kind = a_q.kind;
  assign a_stage.count = a_q.count;
  assign a_stage.write = a_q.write;
  assign a_stage.uses_fifo = a_q.uses_fifo;
  assign a_stage.addr = a_q.addr;
  assign a_stage.rotate = a_q.rotate;
  assign a_stage.rle_byte = a_q.rle_byte;
  assign a_stage.tag = a_q.tag;

  always_ff @(posedge clk) begin
    if (advance) begin
      r_q <= a_stage;
      r_ring_q <= a_ring;
      r_banks_q <= a_banks;
      r_word_q <= a_q.source[12:3];
      r_age_q <= a_age;
      r_fold_q <= a_fold;
    end
  end

  // Fold the bank words to one byte a lane and forward the two oldest beats
  logic [63:0][7:0] r_bus;
  logic [C-1:0][7:0] r_source;
  logic [C-1:0][7:0] write_data_q;
  logic [C-1:0][7:0] history_q;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 8; j++) begin
        r_bus[8 * b + j] = r_ring_q ? ring_lit_rd_data[b][8 * j +: 8] : active_rd_data[b][8 * j +: 8];
      end
    end
    for (int k = 0; k < C; k++) begin
      r_source[k] = r_bus[k];
      for (int g = 1; g < 64 / C; g++) begin
        if (r_fold_q[k] == FOLD'(g)) begin
          r_source[k] = r_bus[g * C + k];
        end
      end
      if (r_age_q[k] == 2'd3) begin
        r_source[k] = history_q[k];
      end
      if (r_age_q[k] == 2'd2) begin
        r_source[k] = write_data_q[k];
      end
    end
  end

  // Rotate stage

  stage_t x_q;
  logic x_valid_q;
  logic [C-1:0] x_m1_q;
  logic [C-1:0][7:0] x_data_q;
  logic x_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid_q <= 1'b0;
    end else if (advance) begin
      x_valid_q <= r_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      x_q <= r_q;
      for (int k = 0; k < C; k++) begin
        x_m1_q[k] <= (r_age_q[k] == 2'd1);
      end
    end
  end

  sce_clock_gate u_x_gate (
    .clk(clk),
    .enable(advance & r_valid_q),
    .test_enable(scan_en),
    .gated_clk(x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_data_q <= r_source;
  end

  logic [C-1:0][7:0] x_source;
  logic [C*8-1:0] x_rotated;
  logic [63:0] x_mask;

  always_comb begin
    for (int k = 0; k < C; k++) begin
      case (x_q.kind)
        KIND_MATCH: x_source[k] = x_m1_q[k] ? write_data_q[k] : x_data_q[k];
        KIND_RING: x_source[k] = x_data_q[k];
        KIND_RLE: x_source[k] = x_q.rle_byte;
        default: x_source[k] = fifo_storage[8 * k +: 8];
      endcase
    end
  end

  // Mark lanes start to start + C - 1 of a row, modulo 64
  function automatic logic [63:0] window(input logic [5:0] start);
    logic [C-1:0] below;
    logic [63:0] lanes;
    for (int k = 0; k < C; k++) begin
      below[k] = (CL'(k) < start[CL-1:0]);
    end
    for (int j = 0; j < 64; j++) begin
      logic [FOLD-1:0] group;
      group = FOLD'(j / C);
      lanes[j] = below[j % C] ? (group == start[5:CL] + FOLD'(1)) : (group == start[5:CL]);
    end
    return lanes;
  endfunction

  assign x_mask = x_q.write ? (window(x_q.addr[5:0]) & ~window(x_q.addr[5:0] + x_q.count)) : 64'd0;

  sce_copy_rotator #(
    .LANES(C),
    .WIDTH(8)
  ) u_rotator (
    .data_in(x_source),
    .amount(x_q.rotate),
    .data_out(x_rotated)
  );

  assign fifo_free = (advance & x_valid_q & x_q.uses_fifo) ? (CL + 1)'(x_q.count) : '0;

  // Write stage

  stage_t w_q;
  logic w_valid_q;
  logic [63:0] w_mask_q;
  logic w_clk;
  logic [7:0] w_banks;
  logic [7:0][6:0] w_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
    end else if (advance) begin
      w_valid_q <= x_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      w_q <= x_q;
      w_mask_q <= x_valid_q ? x_mask : 64'd0;
    end
  end

  sce_clock_gate u_w_gate (
    .clk(clk),
    .enable(advance & x_valid_q),
    .test_enable(scan_en),
    .gated_clk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    write_data_q <= x_rotated;
  end

  // A read on the edge that writes a beat returns the old row, so keep that beat one more cycle
  logic h_clk;

  sce_clock_gate u_h_gate (
    .clk(clk),
    .enable(advance & w_valid_q),
    .test_enable(scan_en),
    .gated_clk(h_clk)
  );

  always_ff @(posedge h_clk) begin
    history_q <= write_data_q;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      w_banks[b] = w_valid_q & (w_mask_q[8 * b +: 8] != 8'd0);
      w_rows[b] = (3'(b) < w_q.addr[5:3]) ? w_q.addr[12:6] + 7'd1 : w_q.addr[12:6];
    end
  end

  // Bank ports

  logic [7:0] fill_wr_en;
  logic [6:0] fill_wr_row;
  logic [31:0] fill_wr_bytes;
  logic fill_write_q;
  logic [7:0] readback_req;
  logic [7:0][6:0] readback_row;
  logic [7:0] readback_grant;
  logic [7:0] spill_req;
  logic [6:0] spill_read_row;
  logic [7:0] spill_grant;
  logic [7:0] copier_banks;
  logic copier_ring;

  // Register each fill beat with its bank selects and byte mask, and write it a cycle after it
  // arrives. The mask starts from the byte count of the issue stage, which runs at least four
  // cycles ahead of the copier's own writes, so the later write still leaves B's bytes alone.
  logic [7:0] fill_banks_q;
  logic [6:0] fill_row_q;
  logic [7:0][7:0] fill_bytes_q;
  logic [255:0] fill_data_q;
  logic fill_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write_q <= 1'b0;
    end else begin
      fill_write_q <= fill_valid;
    end
  end

  sce_clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill_valid),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_banks_q <= fill_wr_en;
    fill_row_q <= fill_wr_row;
    fill_data_q <= fill_data;
    for (int b = 0; b < 8; b++) begin
      fill_bytes_q[b] <= fill_wr_en[b] ? fill_wr_bytes[8 * (b % 4) +: 8] : 8'd0;
    end
  end

  // Hold the whole copy pipeline in the cycle of the fill write, even for a beat whose bytes are
  // all masked
  assign freeze = fill_write_q;
  assign advance = ~freeze;

  // Repeat the read stage's reads while held. The copier's rows go to both windows, so the ring
  // port carries them.
  assign copier_banks = freeze ? r_banks_q : a_banks;
  assign ring_lit_rd_row = source_rows(freeze ? r_word_q : a_q.source[12:3]);
  assign copier_ring = freeze ? r_ring_q : a_ring;

  // Share one 32-byte write bus between both halves
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      active_wr_data[8 * k +: 8] = fill_write_q ? fill_data_q[8 * k +: 8] : write_data_q[k % C];
    end
  end

  // A spill beat takes its four banks together or not at all, ahead of the output's read-back,
  // whose requests are decided late in the cycle
  logic [7:0] copier_active;
  logic spill_free;

  assign copier_active = copier_banks & ~{8{copier_ring}};
  assign spill_free = &(~spill_req | ~copier_active);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      spill_grant[b] = spill_req[b] & spill_free;
      readback_grant[b] = readback_req[b] & ~copier_active[b] & ~spill_grant[b];
      active_rd_en[b] = copier_active[b] | readback_grant[b] | spill_grant[b];
      active_rd_row[b] = copier_active[b] ? ring_lit_rd_row[b] : (spill_grant[b] ? spill_read_row : readback_row[b]);
      ring_lit_rd_en[b] = copier_banks[b] & copier_ring;
      active_wr_en[b] = fill_write_q ? fill_banks_q[b] : w_banks[b];
      active_wr_row[b] = fill_write_q ? fill_row_q : w_rows[b];
      active_wr_bytes[b] = fill_write_q ? fill_bytes_q[b] : w_mask_q[8 * b +: 8];
    end
  end

  // Commit

  logic commit;

  assign commit = advance & w_valid_q;
  assign cmd_done = commit & w_q.tag.cmd_end;
  assign block_done = commit & w_q.tag.block_end;
  assign block_error = (w_q.tag.block_end & w_q.tag.data_error) ? sce_pkg::ERR_OFFSET : sce_pkg::ERR_NONE;
  assign stat_copy_busy = match_phase & ~drop_q;
  assign stat_copy_bytes = (commit & w_q.tag.is_match) ? w_q.count : 6'd0;
  assign pipe_empty = ~a_valid_q & ~r_valid_q & ~x_valid_q & ~w_valid_q;

  // Pass each commit to the output a cycle late, with the data from the history register, which
  // holds exactly the last committed beat. The hold from a fill beat reaches every stage, so the
  // output must not see it in the same cycle.
  logic commit_q;
  logic [1:0] commit_index_q;
  logic [5:0] commit_bytes_q;
  logic commit_close_q;
  logic [3:0] commit_code_q;
  logic [63:0] commit_mask_q;
  logic [12:0] commit_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
      commit_mask_q <= '0;
    end else begin
      commit_q <= commit;
      commit_mask_q <= commit ? w_mask_q : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      commit_index_q <= w_q.tag.block_index;
      commit_bytes_q <= w_q.write ? w_q.count : 6'd0;
      commit_close_q <= w_q.tag.block_end;
      commit_code_q <= w_q.tag.code;
      commit_addr_q <= w_q.addr;
    end
  end

  // Output

  sce_copy_output #(
    .COPY_BYTES(C)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .alloc_valid(issue & ~block_open_q),
    .alloc_start(write_q),
    .alloc_stream(cur_q.stream),
    .alloc_index(alloc_index),
    .alloc_ready(alloc_ready),
    .commit_valid(commit_q),
    .commit_index(commit_index_q),
    .commit_bytes(commit_bytes_q),
    .commit_close(commit_close_q),
    .commit_code(commit_code_q),
    .commit_data(history_q),
    .commit_mask(commit_mask_q),
    .commit_addr(commit_addr_q),
    .readback_req(readback_req),
    .readback_row(readback_row),
    .readback_grant(readback_grant),
    .bank_data(active_rd_data),
    .ctl_out_credit(ctl_out_credit),
    .out_pending(out_pending),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_bytes(out_bytes),
    .out_last(out_last),
    .out_error(out_error),
    .out_stream(out_stream),
    .drain_bytes(drain_bytes)
  );

  // Spill, fill and row scoreboard

  logic [6:0] spill_walk_row;
  logic spill_walk_need;
  logic spill_step;
  logic spill_finish;
  logic [6:0] fill_first;
  logic [6:0] fill_expect_row;
  logic fill_step;
  logic [6:0] request_row;
  logic request_ok;

  sce_row_scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .swap_apply(swap_apply),
    .resume_row(swap_in_pos_q[12:6]),
    .spill_enable(out_rows != 8'd0),
    .spill_all(out_all),
    .spill_rows(out_rows),
    .fill_all(in_all & swap_in_fill_q),
    .fill_rows(in_rows),
    .spill_step(spill_step),
    .spill_finish(spill_finish),
    .fill_step(fill_step),
    .spill_walk_row(spill_walk_row),
    .spill_walk_need(spill_walk_need),
    .fill_first(fill_first),
    .fill_expect_row(fill_expect_row),
    .fill_active(fill_active),
    .prev_end(prev_end_q),
    .prev_left(prev_left_q),
    .run_change(frame_apply | swap_apply),
    .run_row(swap_apply ? swap_in_pos_q[12:6] : 7'd0),
    .write_row(write_q[12:6]),
    .write_ok(write_ok),
    .request_row(request_row),
    .request_ok(request_ok),
    .source_row(match_source[12:6]),
    .checked_row(checked_row),
    .checked_ok(checked_ok)
  );

  sce_copy_swap u_swap (
    .clk(clk),
    .rst_n(rst_n),
    .swap_apply(swap_apply),
    .out_stream(swap_out_stream_q),
    .in_stream(swap_in_stream_q),
    .spill_rows(out_rows),
    .fill_rows(in_rows),
    .resume_addr(swap_in_pos_q[12:0]),
    .written(written_q),
    .spill_walk_row(spill_walk_row),
    .spill_walk_need(spill_walk_need),
    .spill_step(spill_step),
    .spill_finish(spill_finish),
    .fill_first(fill_first),
    .fill_expect_row(fill_expect_row),
    .fill_active(fill_active),
    .fill_step(fill_step),
    .request_row(request_row),
    .request_ok(request_ok),
    .ctl_spill_credit(ctl_spill_credit),
    .spill_pending(spill_pending),
    .spill_valid(spill_valid),
    .spill_data(spill_data),
    .spill_stream(spill_stream),
    .spill_row(spill_row),
    .spill_half(spill_half),
    .spill_last(spill_last),
    .ctl_req_credit(ctl_req_credit),
    .fill_req_valid(fill_req_valid),
    .fill_req_stream(fill_req_stream),
    .fill_req_row(fill_req_row),
    .fill_valid(fill_valid),
    .fill_row(fill_row),
    .fill_half(fill_half),
    .read_req(spill_req),
    .read_row(spill_read_row),
    .read_grant(spill_grant),
    .bank_data(active_rd_data),
    .fill_wr_en(fill_wr_en),
    .fill_wr_row(fill_wr_row),
    .fill_wr_bytes(fill_wr_bytes),
    .swap_busy(swap_busy)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(swap_start & swap_busy));
      assert (!(swap_start & swap_pending_q));
      assert (level_q <= 14'(WINDOW));
      assert (!(issue & ~block_open_q & ~alloc_ready));
    end
  end

endmodule
