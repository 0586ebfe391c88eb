// Decompression slice
module sce_slice (
  input  logic clk,
  input  logic rst_n,

  input  logic blk_valid,
  input  logic [255:0] blk_data,
  input  logic [5:0] blk_bytes,
  input  logic blk_last,
  input  logic [5:0] blk_stream,
  input  logic [2:0] blk_slot,
  output logic blk_credit,

  output logic out_pending,
  output logic out_valid,
  output logic [255:0] out_data,
  output logic [5:0] out_bytes,
  output logic out_last,
  output logic out_error,
  output logic [5:0] out_stream,

  output logic spill_pending,
  output logic spill_valid,
  output logic [255:0] spill_data,
  output logic [5:0] spill_stream,
  output logic [6:0] spill_row,
  output logic spill_half,
  output logic spill_last,

  output logic fill_req_valid,
  output logic [5:0] fill_req_stream,
  output logic [6:0] fill_req_row,
  input  logic fill_valid,
  input  logic [255:0] fill_data,
  input  logic [6:0] fill_row,
  input  logic fill_half,

  input  logic ctl_out_credit,
  input  logic ctl_spill_credit,
  input  logic ctl_req_credit,
  input  logic ctl_release,
  input  logic [2:0] ctl_release_slot,

  output logic stat_block_done,
  output logic [5:0] stat_stream,
  output logic stat_frame_open,
  output logic [3:0] stat_error,
  output logic stat_swap_done,
  output logic [9:0] stat_swap_cycles,
  output logic stat_copy_busy,
  output logic [5:0] stat_copy_bytes,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Leave scan to the stitching after synthesis
  assign scan_out = '0;

  // Take the reset into one register for each unit, so that each copy is
  // placed by the unit it drives. Every copy is kept, because synthesis
  // would otherwise merge equal registers into one.
  localparam int RESET_PORTS = 0;
  localparam int RESET_WINDOW = 1;
  localparam int RESET_LITERAL_CURSOR = 2;
  localparam int RESET_SEQUENCE_CURSOR = 3;
  localparam int RESET_CTRL = 4;
  localparam int RESET_REBUILD = 5;
  localparam int RESET_HUFFMAN = 6;
  localparam int RESET_SEQUENCES = 7;
  localparam int RESET_COPIER = 8;
  localparam int RESET_COPIES = 9;

  logic [RESET_COPIES-1:0] reset_n;

  for (genvar k = 0; k < RESET_COPIES; k++) begin : gen_reset
    logic rst_q;

    (* keep *)
    always_ff @(posedge clk) begin
      rst_q <= rst_n;
    end

    // Hold the internal reset released in test mode
    assign reset_n[k] = rst_q | test_mode;
  end

  // Register the inputs
  logic blk_valid_q;
  logic [255:0] blk_data_q;
  logic [5:0] blk_bytes_q;
  logic blk_last_q;
  logic [5:0] blk_stream_q;
  logic [2:0] blk_slot_q;
  logic fill_valid_q;
  logic [255:0] fill_data_q;
  logic [6:0] fill_row_q;
  logic fill_half_q;
  logic ctl_out_credit_q;
  logic ctl_spill_credit_q;
  logic ctl_req_credit_q;
  logic ctl_release_q;
  logic [2:0] ctl_release_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n[RESET_PORTS]) begin
      blk_valid_q <= 1'b0;
      fill_valid_q <= 1'b0;
      ctl_out_credit_q <= 1'b0;
      ctl_spill_credit_q <= 1'b0;
      ctl_req_credit_q <= 1'b0;
      ctl_release_q <= 1'b0;
    end else begin
      blk_valid_q <= blk_valid;
      fill_valid_q <= fill_valid;
      ctl_out_credit_q <= ctl_out_credit;
      ctl_spill_credit_q <= ctl_spill_credit;
      ctl_req_credit_q <= ctl_req_credit;
      ctl_release_q <= ctl_release;
    end
  end

  always_ff @(posedge clk) begin
    blk_data_q <= blk_data;
    blk_bytes_q <= blk_bytes;
    blk_last_q <= blk_last;
    blk_stream_q <= blk_stream;
    blk_slot_q <= blk_slot;
    fill_data_q <= fill_data;
    fill_row_q <= fill_row;
    fill_half_q <= fill_half;
    ctl_release_slot_q <= ctl_release_slot;
  end

  // Keep the staging ring and window banks
  logic pkt_valid;
  logic [13:0] pkt_ptr;
  logic [5:0] pkt_stream;
  logic [2:0] pkt_slot;
  logic [23:0] pkt_bytes;
  logic pkt_whole;
  logic [23:0] pkt_first_bytes;
  logic pkt_pop;
  logic ring_release;
  logic [13:0] ring_release_ptr;
  logic ring_drop;
  logic [1:0] ring_rd_req;
  logic [1:0][9:0] ring_rd_word;
  logic [1:0] ring_rd_gnt;
  logic [1:0] ring_rd_valid;
  logic [1:0][63:0] ring_rd_data;
  logic [7:0] active_rd_en;
  logic [7:0][6:0] active_rd_row;
  logic [7:0][63:0] active_rd_data;
  logic [7:0] active_wr_en;
  logic [7:0][6:0] active_wr_row;
  logic [255:0] active_wr_data;
  logic [7:0][7:0] active_wr_bytes;
  logic [7:0] ring_lit_rd_en;
  logic [7:0][6:0] ring_lit_rd_row;
  logic [7:0][63:0] ring_lit_rd_data;
  logic blk_credit_d;

  sce_window u_window (
    .clk(clk),
    .rst_n(reset_n[RESET_WINDOW]),
    .scan_en(scan_en),
    .blk_valid(blk_valid_q),
    .blk_data(blk_data_q),
    .blk_bytes(blk_bytes_q),
    .blk_last(blk_last_q),
    .blk_stream(blk_stream_q),
    .blk_slot(blk_slot_q),
    .blk_credit(blk_credit_d),
    .pkt_valid(pkt_valid),
    .pkt_ptr(pkt_ptr),
    .pkt_stream(pkt_stream),
    .pkt_slot(pkt_slot),
    .pkt_bytes(pkt_bytes),
    .pkt_whole(pkt_whole),
    .pkt_first_bytes(pkt_first_bytes),
    .pkt_pop(pkt_pop),
    .ring_release(ring_release),
    .ring_release_ptr(ring_release_ptr),
    .ring_drop(ring_drop),
    .ring_rd_req(ring_rd_req),
    .ring_rd_word(ring_rd_word),
    .ring_rd_gnt(ring_rd_gnt),
    .ring_rd_valid(ring_rd_valid),
    .ring_rd_data(ring_rd_data),
    .active_rd_en(active_rd_en),
    .active_rd_row(active_rd_row),
    .active_rd_data(active_rd_data),
    .active_wr_en(active_wr_en),
    .active_wr_row(active_wr_row),
    .active_wr_data(active_wr_data),
    .active_wr_bytes(active_wr_bytes),
    .ring_lit_rd_en(ring_lit_rd_en),
    .ring_lit_rd_row(ring_lit_rd_row),
    .ring_lit_rd_data(ring_lit_rd_data)
  );

  // Read literal streams on port 0, the sequence stream and headers on port 1.
  // The sequence decoder reads LZ4 tokens on both ports, ahead of the cursors.
  logic [13:0] avail_end;
  logic [1:0] cursor_rd_req;
  logic [1:0][9:0] cursor_rd_word;
  logic [1:0] cursor_rd_gnt;
  logic [1:0] token_rd_req;
  logic [1:0][9:0] token_rd_word;

  for (genvar p = 0; p < 2; p++) begin : gen_read_port
    assign ring_rd_req[p] = cursor_rd_req[p] | token_rd_req[p];
    assign ring_rd_word[p] = token_rd_req[p] ? token_rd_word[p] : cursor_rd_word[p];
    assign cursor_rd_gnt[p] = ring_rd_gnt[p] & ~token_rd_req[p];
  end

  logic lit_seek;
  logic lit_seek_backward;
  logic [13:0] lit_seek_ptr;
  logic [13:0] lit_seek_bound;
  logic [63:0] lit_window;
  logic [6:0] lit_valid_bits;
  logic [6:0] lit_consume_decoder;
  logic [6:0] lit_consume_rebuild;

  sce_bit_reader u_literal_cursor (
    .clk(clk),
    .rst_n(reset_n[RESET_LITERAL_CURSOR]),
    .seek(lit_seek),
    .seek_backward(lit_seek_backward),
    .seek_ptr(lit_seek_ptr),
    .seek_bound(lit_seek_bound),
    .avail_end(avail_end),
    .window(lit_window),
    .valid(lit_valid_bits),
    .consume(lit_consume_decoder | lit_consume_rebuild),
    .rd_req(cursor_rd_req[0]),
    .rd_word(cursor_rd_word[0]),
    .rd_gnt(cursor_rd_gnt[0]),
    .rd_valid(ring_rd_valid[0]),
    .rd_data(ring_rd_data[0])
  );

  logic ctrl_seek;
  logic [13:0] ctrl_seek_ptr;
  logic [6:0] ctrl_consume;
  logic seq_seek;
  logic seq_seek_backward;
  logic [13:0] seq_seek_ptr;
  logic [13:0] seq_seek_bound;
  logic [6:0] seq_consume_decoder;
  logic [6:0] seq_consume_rebuild;
  logic [63:0] seq_window;
  logic [6:0] seq_valid_bits;

  sce_bit_reader u_sequence_cursor (
    .clk(clk),
    .rst_n(reset_n[RESET_SEQUENCE_CURSOR]),
    .seek(ctrl_seek | seq_seek),
    .seek_backward(seq_seek_backward),
    .seek_ptr(ctrl_seek_ptr | seq_seek_ptr),
    .seek_bound(seq_seek_bound),
    .avail_end(avail_end),
    .window(seq_window),
    .valid(seq_valid_bits),
    .consume(ctrl_consume | seq_consume_decoder | seq_consume_rebuild),
    .rd_req(cursor_rd_req[1]),
    .rd_word(cursor_rd_word[1]),
    .rd_gnt(cursor_rd_gnt[1]),
    .rd_valid(ring_rd_valid[1]),
    .rd_data(ring_rd_data[1])
  );

  // Sequence frames, blocks and swaps
  logic desc_req;
  logic desc_we;
  logic [7:0] desc_row;
  logic [127:0] desc_wdata;
  logic desc_gnt;
  logic [127:0] desc_rdata;
  logic [2:0] slot;
  logic frame_start;
  logic table_state_load;
  logic [24:0] table_state_in;
  logic [24:0] table_state;
  logic restoring;
  logic building;
  logic lit_start;
  logic lit_with_tree;
  logic lit_four_streams;
  logic [13:0] lit_regenerated;
  logic [13:0] lit_section_ptr;
  logic [13:0] lit_section_size;
  logic lit_done;
  logic lit_error;
  logic first_literal;
  logic job_start;
  logic [2:0] job_kind;
  logic [13:0] job_ptr;
  logic [13:0] job_end;
  logic [23:0] job_length;
  logic [7:0] job_rle_byte;
  logic [1:0] job_lit_src;
  logic [13:0] job_lit_ptr;
  logic [17:0] job_literals;
  logic [22:0] job_limit;
  logic [3:0] job_error;
  logic [5:0] job_stream;
  logic job_done;
  logic [3:0] job_code;
  logic avail_final;
  logic unit_ok;
  logic unit_bad;
  logic literals_done;
  logic literals_error;
  logic repeat_load;
  logic [41:0] repeat_in;
  logic [41:0] repeat_out;
  logic first_symbol;
  logic cmd_accept;
  logic [13:0] cmd_release;
  logic cmd_hold;
  logic cmd_done;
  logic block_done;
  logic [3:0] block_error;
  logic data_frame_start;
  logic swap_start;
  logic [5:0] swap_out_stream;
  logic swap_out_spill;
  logic [5:0] swap_in_stream;
  logic [31:0] swap_in_pos;
  logic swap_in_fill;
  logic [31:0] frame_pos;
  logic frame_pending;
  logic swap_pending;
  logic swap_busy;
  logic stat_block_done_d;
  logic [5:0] stat_stream_d;
  logic stat_frame_open_d;
  logic [3:0] stat_error_d;
  logic stat_swap_done_d;
  logic [9:0] stat_swap_cycles_d;

  sce_slice_ctrl u_ctrl (
    .clk(clk),
    .rst_n(reset_n[RESET_CTRL]),
    .pkt_valid(pkt_valid),
    .pkt_ptr(pkt_ptr),
    .pkt_stream(pkt_stream),
    .pkt_slot(pkt_slot),
    .pkt_bytes(pkt_bytes),
    .pkt_whole(pkt_whole),
    .pkt_first_bytes(pkt_first_bytes),
    .pkt_pop(pkt_pop),
    .ring_release(ring_release),
    .ring_release_ptr(ring_release_ptr),
    .ring_drop(ring_drop),
    .avail_end(avail_end),
    .seek(ctrl_seek),
    .seek_ptr(ctrl_seek_ptr),
    .window(seq_window),
    .valid(seq_valid_bits),
    .consume(ctrl_consume),
    .desc_req(desc_req),
    .desc_we(desc_we),
    .desc_row(desc_row),
    .desc_wdata(desc_wdata),
    .desc_gnt(desc_gnt),
    .desc_rdata(desc_rdata),
    .slot(slot),
    .frame_start(frame_start),
    .table_state_load(table_state_load),
    .table_state_in(table_state_in),
    .table_state(table_state),
    .restoring(restoring),
    .building(building),
    .lit_start(lit_start),
    .lit_with_tree(lit_with_tree),
    .lit_four_streams(lit_four_streams),
    .lit_regenerated(lit_regenerated),
    .lit_section_ptr(lit_section_ptr),
    .lit_section_size(lit_section_size),
    .lit_done(lit_done),
    .lit_error(lit_error),
    .first_literal(first_literal),
    .job_start(job_start),
    .job_kind(job_kind),
    .job_ptr(job_ptr),
    .job_end(job_end),
    .job_length(job_length),
    .job_rle_byte(job_rle_byte),
    .job_lit_src(job_lit_src),
    .job_lit_ptr(job_lit_ptr),
    .job_literals(job_literals),
    .job_limit(job_limit),
    .job_error(job_error),
    .job_stream(job_stream),
    .job_done(job_done),
    .job_code(job_code),
    .avail_final(avail_final),
    .unit_ok(unit_ok),
    .unit_bad(unit_bad),
    .literals_done(literals_done),
    .literals_error(literals_error),
    .repeat_load(repeat_load),
    .repeat_in(repeat_in),
    .repeat_out(repeat_out),
    .first_symbol(first_symbol),
    .cmd_accept(cmd_accept),
    .cmd_release(cmd_release),
    .cmd_hold(cmd_hold),
    .cmd_done(cmd_done),
    .block_done(block_done),
    .block_error(block_error),
    .data_frame_start(data_frame_start),
    .swap_start(swap_start),
    .swap_out_stream(swap_out_stream),
    .swap_out_spill(swap_out_spill),
    .swap_in_stream(swap_in_stream),
    .swap_in_pos(swap_in_pos),
    .swap_in_fill(swap_in_fill),
    .frame_pos(frame_pos),
    .frame_pending(frame_pending),
    .swap_pending(swap_pending),
    .swap_busy(swap_busy),
    .ctl_release(ctl_release_q),
    .ctl_release_slot(ctl_release_slot_q),
    .stat_block_done(stat_block_done_d),
    .stat_stream(stat_stream_d),
    .stat_frame_open(stat_frame_open_d),
    .stat_error(stat_error_d),
    .stat_swap_done(stat_swap_done_d),
    .stat_swap_cycles(stat_swap_cycles_d)
  );

  // Build and rebuild the tables in their five macros
  logic weights_table_req;
  logic [15:0] weights_section_bits;
  logic weights_table_ack;
  logic weights_table_done;
  logic weights_table_error;
  logic [15:0] weights_used_bits;
  logic [3:0] weights_log;
  logic tree_start;
  logic weight_valid;
  logic [3:0] weight;
  logic weight_ready;
  logic weights_end;
  logic huffman_request;
  logic huffman_ready;
  logic huffman_error;
  logic [3:0] huffman_max_bits;
  logic huffman_read;
  logic [7:0] huffman_addr;
  logic [127:0] huffman_data;
  logic seq_table_req;
  logic [1:0] seq_table_index;
  logic [1:0] seq_table_mode;
  logic [7:0] seq_table_rle;
  logic [15:0] seq_section_bits;
  logic seq_table_ack;
  logic seq_table_done;
  logic seq_table_error;
  logic [15:0] seq_used_bits;
  logic seq_tables_ready;
  logic literal_read;
  logic [7:0] literal_addr;
  logic [63:0] literal_data;
  logic offset_read;
  logic [7:0] offset_addr;
  logic [31:0] offset_data;
  logic match_read;
  logic [7:0] match_addr;
  logic [63:0] match_data;

  sce_table_rebuild u_rebuild (
    .clk(clk),
    .rst_n(reset_n[RESET_REBUILD]),
    .scan_en(scan_en),
    .slot(slot),
    .frame_start(frame_start),
    .table_state_load(table_state_load),
    .table_state_in(table_state_in),
    .table_state(table_state),
    .ctrl_desc_req(desc_req),
    .ctrl_desc_we(desc_we),
    .ctrl_desc_row(desc_row),
    .ctrl_desc_wdata(desc_wdata),
    .ctrl_desc_gnt(desc_gnt),
    .desc_rdata(desc_rdata),
    .lit_window(lit_window),
    .lit_valid(lit_valid_bits),
    .lit_consume(lit_consume_rebuild),
    .seq_window(seq_window),
    .seq_valid(seq_valid_bits),
    .seq_consume(seq_consume_rebuild),
    .weights_table_req(weights_table_req),
    .weights_section_bits(weights_section_bits),
    .weights_table_ack(weights_table_ack),
    .weights_table_done(weights_table_done),
    .weights_table_error(weights_table_error),
    .weights_used_bits(weights_used_bits),
    .weights_log(weights_log),
    .tree_start(tree_start),
    .weight_valid(weight_valid),
    .weight(weight),
    .weight_ready(weight_ready),
    .weights_end(weights_end),
    .huffman_request(huffman_request),
    .huffman_ready(huffman_ready),
    .huffman_error(huffman_error),
    .huffman_max_bits(huffman_max_bits),
    .huffman_read(huffman_read),
    .huffman_addr(huffman_addr),
    .huffman_data(huffman_data),
    .seq_table_req(seq_table_req),
    .seq_table_index(seq_table_index),
    .seq_table_mode(seq_table_mode),
    .seq_table_rle(seq_table_rle),
    .seq_section_bits(seq_section_bits),
    .seq_table_ack(seq_table_ack),
    .seq_table_done(seq_table_done),
    .seq_table_error(seq_table_error),
    .seq_used_bits(seq_used_bits),
    .seq_tables_ready(seq_tables_ready),
    .literal_read(literal_read),
    .literal_addr(literal_addr),
    .literal_data(literal_data),
    .offset_read(offset_read),
    .offset_addr(offset_addr),
    .offset_data(offset_data),
    .match_read(match_read),
    .match_addr(match_addr),
    .match_data(match_data),
    .building(building),
    .restoring(restoring)
  );

  // Decode literals
  logic lit_fifo_valid;
  logic [7:0] lit_fifo_byte;
  logic lit_fifo_ready;

  sce_huffman_decoder u_huffman (
    .clk(clk),
    .rst_n(reset_n[RESET_HUFFMAN]),
    .start(lit_start),
    .with_tree(lit_with_tree),
    .four_streams(lit_four_streams),
    .regenerated(lit_regenerated),
    .section_ptr(lit_section_ptr),
    .section_size(lit_section_size),
    .done(lit_done),
    .error(lit_error),
    .seek(lit_seek),
    .seek_backward(lit_seek_backward),
    .seek_ptr(lit_seek_ptr),
    .seek_bound(lit_seek_bound),
    .window(lit_window),
    .valid(lit_valid_bits),
    .consume(lit_consume_decoder),
    .weights_table_req(weights_table_req),
    .weights_section_bits(weights_section_bits),
    .weights_table_ack(weights_table_ack),
    .weights_table_done(weights_table_done),
    .weights_table_error(weights_table_error),
    .weights_used_bits(weights_used_bits),
    .weights_log(weights_log),
    .tree_start(tree_start),
    .weight_valid(weight_valid),
    .weight(weight),
    .weight_ready(weight_ready),
    .weights_end(weights_end),
    .table_request(huffman_request),
    .table_ready(huffman_ready),
    .table_error(huffman_error),
    .max_bits(huffman_max_bits),
    .table_read(huffman_read),
    .table_addr(huffman_addr),
    .table_data(huffman_data),
    .lit_valid(lit_fifo_valid),
    .lit_byte(lit_fifo_byte),
    .lit_ready(lit_fifo_ready),
    .first_literal(first_literal)
  );

  // Check that no literal section is open when a slot's table state loads,
  // because the table-rebuild unit's registered tag compare is a cycle late then
  logic literals_open;

  always_ff @(posedge clk) begin
    if (!reset_n[RESET_HUFFMAN]) begin
      literals_open <= 1'b0;
    end else if (lit_start) begin
      literals_open <= 1'b1;
    end else if (lit_done) begin
      literals_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n[RESET_HUFFMAN] && table_state_load) begin
      assert (!literals_open && !lit_start);
    end
  end

  // Decode sequences
  logic sd_cmd_valid;
  logic sd_cmd_ready;
  logic [5:0] cmd_stream;
  logic [23:0] cmd_lit_len;
  logic [1:0] cmd_lit_src;
  logic [13:0] cmd_lit_ptr;
  logic [7:0] cmd_rle_byte;
  logic [23:0] cmd_match_len;
  logic [13:0] cmd_offset;
  logic cmd_last;
  logic [3:0] cmd_error;
  logic copier_cmd_ready;

  sce_sequence_decoder u_sequences (
    .clk(clk),
    .rst_n(reset_n[RESET_SEQUENCES]),
    .scan_en(scan_en),
    .job_start(job_start),
    .job_kind(job_kind),
    .job_ptr(job_ptr),
    .job_end(job_end),
    .job_length(job_length),
    .job_rle_byte(job_rle_byte),
    .job_lit_src(job_lit_src),
    .job_lit_ptr(job_lit_ptr),
    .job_lit_byte(job_rle_byte),
    .job_literals(job_literals),
    .job_limit(job_limit),
    .job_error(job_error),
    .job_stream(job_stream),
    .job_done(job_done),
    .job_code(job_code),
    .avail_end(avail_end),
    .avail_final(avail_final),
    .unit_ok(unit_ok),
    .unit_bad(unit_bad),
    .literals_done(literals_done),
    .literals_error(literals_error),
    .frame_start(frame_start),
    .repeat_load(repeat_load),
    .repeat_in(repeat_in),
    .repeat_out(repeat_out),
    .seek(seq_seek),
    .seek_backward(seq_seek_backward),
    .seek_ptr(seq_seek_ptr),
    .seek_bound(seq_seek_bound),
    .window(seq_window),
    .valid(seq_valid_bits),
    .consume(seq_consume_decoder),
    .token_rd_req(token_rd_req),
    .token_rd_word(token_rd_word),
    .token_rd_gnt(ring_rd_gnt),
    .token_rd_data(ring_rd_data),
    .table_req(seq_table_req),
    .table_index(seq_table_index),
    .table_mode(seq_table_mode),
    .table_rle(seq_table_rle),
    .section_bits(seq_section_bits),
    .table_ack(seq_table_ack),
    .table_done(seq_table_done),
    .table_error(seq_table_error),
    .table_used_bits(seq_used_bits),
    .tables_ready(seq_tables_ready),
    .table_state(table_state),
    .literal_read(literal_read),
    .literal_addr(literal_addr),
    .literal_data(literal_data),
    .offset_read(offset_read),
    .offset_addr(offset_addr),
    .offset_data(offset_data),
    .match_read(match_read),
    .match_addr(match_addr),
    .match_data(match_data),
    .cmd_valid(sd_cmd_valid),
    .cmd_ready(sd_cmd_ready),
    .cmd_stream(cmd_stream),
    .cmd_lit_len(cmd_lit_len),
    .cmd_lit_src(cmd_lit_src),
    .cmd_lit_ptr(cmd_lit_ptr),
    .cmd_rle_byte(cmd_rle_byte),
    .cmd_match_len(cmd_match_len),
    .cmd_offset(cmd_offset),
    .cmd_last(cmd_last),
    .cmd_error(cmd_error),
    .cmd_release(cmd_release),
    .first_symbol(first_symbol)
  );

  // Commands wait while the release queue is full
  assign sd_cmd_ready = copier_cmd_ready && !cmd_hold;
  assign cmd_accept = sd_cmd_valid && sd_cmd_ready;

  // Copy matches and drive the output paths
  logic out_pending_d;
  logic out_valid_d;
  logic [255:0] out_data_d;
  logic [5:0] out_bytes_d;
  logic out_last_d;
  logic out_error_d;
  logic [5:0] out_stream_d;
  logic spill_pending_d;
  logic spill_valid_d;
  logic [255:0] spill_data_d;
  logic [5:0] spill_stream_d;
  logic [6:0] spill_row_d;
  logic spill_half_d;
  logic spill_last_d;
  logic fill_req_valid_d;
  logic [5:0] fill_req_stream_d;
  logic [6:0] fill_req_row_d;
  logic stat_copy_busy_d;
  logic [5:0] stat_copy_bytes_d;

  sce_match_copier u_copier (
    .clk(clk),
    .rst_n(reset_n[RESET_COPIER]),
    .scan_en(scan_en),
    .lit_valid(lit_fifo_valid),
    .lit_byte(lit_fifo_byte),
    .lit_ready(lit_fifo_ready),
    .cmd_valid(sd_cmd_valid && !cmd_hold),
    .cmd_ready(copier_cmd_ready),
    .cmd_stream(cmd_stream),
    .cmd_lit_len(cmd_lit_len),
    .cmd_lit_src(cmd_lit_src),
    .cmd_lit_ptr(cmd_lit_ptr),
    .cmd_rle_byte(cmd_rle_byte),
    .cmd_match_len(cmd_match_len),
    .cmd_offset(cmd_offset),
    .cmd_last(cmd_last),
    .cmd_error(cmd_error),
    .cmd_done(cmd_done),
    .block_done(block_done),
    .block_error(block_error),
    .frame_start(data_frame_start),
    .swap_start(swap_start),
    .swap_out_stream(swap_out_stream),
    .swap_out_spill(swap_out_spill),
    .swap_in_stream(swap_in_stream),
    .swap_in_pos(swap_in_pos),
    .swap_in_fill(swap_in_fill),
    .frame_pos(frame_pos),
    .frame_pending(frame_pending),
    .swap_pending(swap_pending),
    .swap_busy(swap_busy),
    .out_pending(out_pending_d),
    .out_valid(out_valid_d),
    .out_data(out_data_d),
    .out_bytes(out_bytes_d),
    .out_last(out_last_d),
    .out_error(out_error_d),
    .out_stream(out_stream_d),
    .ctl_out_credit(ctl_out_credit_q),
    .spill_pending(spill_pending_d),
    .spill_valid(spill_valid_d),
    .spill_data(spill_data_d),
    .spill_stream(spill_stream_d),
    .spill_row(spill_row_d),
    .spill_half(spill_half_d),
    .spill_last(spill_last_d),
    .ctl_spill_credit(ctl_spill_credit_q),
    .fill_req_valid(fill_req_valid_d),
    .fill_req_stream(fill_req_stream_d),
    .fill_req_row(fill_req_row_d),
    .ctl_req_credit(ctl_req_credit_q),
    .fill_valid(fill_valid_q),
    .fill_data(fill_data_q),
    .fill_row(fill_row_q),
    .fill_half(fill_half_q),
    .stat_copy_busy(stat_copy_busy_d),
    .stat_copy_bytes(stat_copy_bytes_d),
    .active_rd_en(active_rd_en),
    .active_rd_row(active_rd_row),
    .active_rd_data(active_rd_data),
    .active_wr_en(active_wr_en),
    .active_wr_row(active_wr_row),
    .active_wr_data(active_wr_data),
    .active_wr_bytes(active_wr_bytes),
    .ring_lit_rd_en(ring_lit_rd_en),
    .ring_lit_rd_row(ring_lit_rd_row),
    .ring_lit_rd_data(ring_lit_rd_data)
  );

  // Register the outputs
  always_ff @(posedge clk) begin
    if (!reset_n[RESET_PORTS]) begin
      blk_credit <= 1'b0;
      out_pending <= 1'b0;
      out_valid <= 1'b0;
      spill_pending <= 1'b0;
      spill_valid <= 1'b0;
      fill_req_valid <= 1'b0;
      stat_block_done <= 1'b0;
      stat_swap_done <= 1'b0;
      stat_copy_busy <= 1'b0;
      out_last <= 1'b0;
      stat_frame_open <= 1'b0;
      stat_error <= '0;
    end else begin
      blk_credit <= blk_credit_d;
      out_pending <= out_pending_d;
      out_valid <= out_valid_d;
      spill_pending <= spill_pending_d;
      spill_valid <= spill_valid_d;
      fill_req_valid <= fill_req_valid_d;
      stat_block_done <= stat_block_done_d;
      stat_swap_done <= stat_swap_done_d;
      stat_copy_busy <= stat_copy_busy_d;
      out_last <= out_last_d;
      stat_frame_open <= stat_frame_open_d;
      stat_error <= stat_error_d;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= out_data_d;
    out_bytes <= out_bytes_d;
    out_error <= out_error_d;
    out_stream <= out_stream_d;
    spill_data <= spill_data_d;
    spill_stream <= spill_stream_d;
    spill_row <= spill_row_d;
    spill_half <= spill_half_d;
    spill_last <= spill_last_d;
    fill_req_stream <= fill_req_stream_d;
    fill_req_row <= fill_req_row_d;
    stat_stream <= stat_stream_d;
    stat_swap_cycles <= stat_swap_cycles_d;
    stat_copy_bytes <= stat_copy_bytes_d;
  end

endmodule
