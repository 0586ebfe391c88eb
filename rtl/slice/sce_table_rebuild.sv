// Table rebuild unit
module sce_table_rebuild (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [2:0] slot,
  input  logic frame_start,
  input  logic table_state_load,
  input  logic [24:0] table_state_in,
  output logic [24:0] table_state,

  input  logic ctrl_desc_req,
  input  logic ctrl_desc_we,
  input  logic [7:0] ctrl_desc_row,
  input  logic [127:0] ctrl_desc_wdata,
  output logic ctrl_desc_gnt,
  output logic [127:0] desc_rdata,

  input  logic [63:0] lit_window,
  input  logic [6:0] lit_valid,
  output logic [6:0] lit_consume,
  input  logic [63:0] seq_window,
  input  logic [6:0] seq_valid,
  output logic [6:0] seq_consume,

  input  logic weights_table_req,
  input  logic [15:0] weights_section_bits,
  output logic weights_table_ack,
  output logic weights_table_done,
  output logic weights_table_error,
  output logic [15:0] weights_used_bits,
  output logic [3:0] weights_log,

  input  logic tree_start,
  input  logic weight_valid,
  input  logic [3:0] weight,
  output logic weight_ready,
  input  logic weights_end,
  input  logic huffman_request,
  output logic huffman_ready,
  output logic huffman_error,
  output logic [3:0] huffman_max_bits,
  input  logic huffman_read,
  input  logic [7:0] huffman_addr,
  output logic [127:0] huffman_data,

  input  logic seq_table_req,
  input  logic [1:0] seq_table_index,
  input  logic [1:0] seq_table_mode,
  input  logic [7:0] seq_table_rle,
  input  logic [15:0] seq_section_bits,
  output logic seq_table_ack,
  output logic seq_table_done,
  output logic seq_table_error,
  output logic [15:0] seq_used_bits,
  output logic seq_tables_ready,

  input  logic literal_read,
  input  logic [7:0] literal_addr,
  output logic [63:0] literal_data,
  input  logic offset_read,
  input  logic [7:0] offset_addr,
  output logic [31:0] offset_data,
  input  logic match_read,
  input  logic [7:0] match_addr,
  output logic [63:0] match_data,

  output logic building,
  output logic restoring
);

  // Name the table kinds kept per slot
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_PREDEFINED = 2'd1;
  localparam logic [1:0] KIND_RLE = 2'd2;
  localparam logic [1:0] KIND_FSE = 2'd3;

  // Give each table's predefined and largest accuracy, symbol limits and descriptor rows
  localparam logic [3:0] PREDEFINED_LOG [3] = '{4'd6, 4'd5, 4'd6};
  localparam logic [3:0] LARGEST_LOG [3] = '{4'd9, 4'd8, 4'd9};
  localparam logic [5:0] LARGEST_SYMBOL [3] = '{6'd35, 6'd31, 6'd52};
  localparam logic [5:0] SYMBOL_LIMIT [3] = '{6'd36, 6'd32, 6'd53};
  localparam logic [7:0] FIRST_ROW [3] = '{8'd10, 8'd13, 8'd16};
  localparam logic [2:0] ROW_COUNT [3] = '{3'd3, 3'd3, 3'd5};

  logic [7:0] slot_base;

  assign slot_base = {slot, 5'd0};

  // Pack the active slot's table state
  logic huffman_valid;
  logic [1:0] kind [3];
  logic [5:0] rle_symbol [3];
  logic [3:0] kind_log [3];

  // Save each table's kind, then its RLE symbol or accuracy
  always_comb begin
    table_state[0] = huffman_valid;
    for (int t = 0; t < 3; t++) begin
      table_state[1 + 8 * t +: 2] = kind[t];
      table_state[3 + 8 * t +: 6] = kind[t] == KIND_RLE ? rle_symbol[t] : 6'(kind_log[t]);
    end
  end

  // Record which slot's table each macro holds
  logic huffman_tag_valid;
  logic [2:0] huffman_tag_slot;
  logic [2:0] tag_valid;
  logic [2:0] tag_slot [3];

  // Declare the handshakes between the sections below
  localparam logic JOB_HEADER = 1'b0;
  localparam logic JOB_RESTORE = 1'b1;

  logic job_active;
  logic job_type;
  logic [1:0] job_table;
  logic read_literal;
  logic read_offset;
  logic [2:0] restore_pending;
  logic [2:0] want_restore;
  logic job_kick;
  logic [1:0] kick_table;
  logic header_claim;
  logic resume;
  logic fill_busy_last;
  logic fill_from_tree;

  // Parse FSE descriptions for weights and sequence tables
  logic parse_start;
  logic parse_on_seq;
  logic parse_on_lit;
  logic [1:0] parse_target;
  logic parse_busy;
  logic [3:0] parse_max_log;
  logic [5:0] parse_max_symbol;
  logic [15:0] parse_section_bits;
  logic [63:0] parse_window;
  logic [6:0] parse_valid;
  logic [6:0] parse_consume;
  logic parse_count_valid;
  logic [5:0] parse_count_symbol;
  logic [10:0] parse_count_value;
  logic [3:0] parse_log;
  logic parse_log_valid;
  logic parse_done;
  logic parse_error;
  logic [15:0] parse_used_bits;

  // Steer the parser with two opposite registers, each selecting its own
  // cursor, which halves the select's fan-out
  assign parse_window = (seq_window & {64{parse_on_seq}}) | (lit_window & {64{parse_on_lit}});
  assign parse_valid = (seq_valid & {7{parse_on_seq}}) | (lit_valid & {7{parse_on_lit}});
  assign seq_consume = parse_on_seq ? parse_consume : 7'd0;
  assign lit_consume = parse_on_lit ? parse_consume : 7'd0;

  sce_table_rebuild_counts u_counts (
    .clk(clk),
    .rst_n(rst_n),
    .start(parse_start),
    .max_log(parse_max_log),
    .max_symbol(parse_max_symbol),
    .section_bits(parse_section_bits),
    .window(parse_window),
    .valid(parse_valid),
    .consume(parse_consume),
    .count_valid(parse_count_valid),
    .count_symbol(parse_count_symbol),
    .count_value(parse_count_value),
    .table_log(parse_log),
    .log_valid(parse_log_valid),
    .done(parse_done),
    .error(parse_error),
    .used_bits(parse_used_bits)
  );

  // Build the three sequence tables in one builder
  logic [1:0] build_table;
  logic fse_clear;
  logic fse_restore;
  logic [3:0] fse_log;
  logic fse_count_valid;
  logic fse_counts_done;
  logic fse_ce;
  logic fse_we;
  logic [7:0] fse_row;
  logic [63:0] fse_wdata;
  logic [63:0] fse_rdata;
  logic row_request;
  logic [2:0] row_index;
  logic row_gnt;
  logic dump_valid;
  logic [2:0] dump_row;
  logic [127:0] dump_data;
  logic dump_gnt;
  logic fse_busy;

  always_comb begin
    fse_clear = 1'b0;
    fse_restore = 1'b0;
    fse_log = parse_log;
    fse_count_valid = 1'b0;
    fse_counts_done = 1'b0;
    if (job_active && job_type == JOB_HEADER && parse_on_seq) begin
      fse_clear = parse_busy && parse_log_valid;
      fse_count_valid = parse_busy && parse_count_valid;
      fse_counts_done = parse_busy && parse_done && !parse_error;
    end
    if (job_kick) begin
      fse_clear = 1'b1;
      fse_restore = 1'b1;
      fse_log = kind_log[kick_table];
    end
  end

  assign build_table = job_kick ? kick_table : job_table;

  // Abort a restore that belongs to a slot that has left, or that a block's own table replaces
  logic fse_abort;

  assign fse_abort = job_active && job_type == JOB_RESTORE &&
                     (table_state_load || (seq_table_ack && !seq_table_mode[1] && seq_table_index == job_table));

  sce_table_rebuild_fse #(.SYMBOLS(53), .WIDTH(64), .STATE_BITS(10)) u_sequence_tables (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(fse_clear),
    .abort(fse_abort || (header_claim && job_active && job_type == JOB_RESTORE) ||
           (parse_done && parse_error && parse_on_seq && job_active && job_type == JOB_HEADER)),
    .clear_log(fse_log),
    .clear_slot_bits(build_table == 2'd1 ? 2'd1 : 2'd2),
    .clear_scratch(8'd128),
    .clear_dump(!job_kick),
    .clear_restore(fse_restore),
    .clear_symbols(SYMBOL_LIMIT[build_table]),
    .clear_rows(ROW_COUNT[build_table]),
    .count_valid(fse_count_valid),
    .count_symbol(parse_count_symbol),
    .count_value(parse_count_value),
    .counts_done(fse_counts_done),
    .row_request(row_request),
    .row_index(row_index),
    .row_gnt(row_gnt),
    .row_data(desc_rdata),
    .mem_ce(fse_ce),
    .mem_we(fse_we),
    .mem_row(fse_row),
    .mem_wdata(fse_wdata),
    .mem_rdata(fse_rdata),
    .dump_valid(dump_valid),
    .dump_row(dump_row),
    .dump_data(dump_data),
    .dump_ready(dump_gnt),
    .busy(fse_busy)
  );

  // Build the weight table in the Huffman macro, beside the sequence tables
  logic weight_clear;
  logic weight_ce;
  logic weight_we;
  logic [7:0] weight_row;
  logic [127:0] weight_wdata;
  logic weight_busy;

  assign weight_clear = parse_busy && parse_target == 2'd3 && parse_log_valid;

  sce_table_rebuild_fse #(.SYMBOLS(13), .WIDTH(128), .STATE_BITS(7), .SAVE(1'b0)) u_weight_table (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(weight_clear),
    .abort(1'b0),
    .clear_log(parse_log),
    .clear_slot_bits(2'd3),
    .clear_scratch(8'd8),
    .clear_dump(1'b0),
    .clear_restore(1'b0),
    .clear_symbols(6'd13),
    .clear_rows(3'd0),
    .count_valid(parse_busy && parse_target == 2'd3 && parse_count_valid),
    .count_symbol(parse_count_symbol),
    .count_value(parse_count_value),
    .counts_done(parse_busy && parse_target == 2'd3 && parse_done && !parse_error),
    .row_request(),
    .row_index(),
    .row_gnt(1'b0),
    .row_data(128'd0),
    .mem_ce(weight_ce),
    .mem_we(weight_we),
    .mem_row(weight_row),
    .mem_wdata(weight_wdata),
    .mem_rdata(huffman_data),
    .dump_valid(),
    .dump_row(),
    .dump_data(),
    .dump_ready(1'b1),
    .busy(weight_busy)
  );

  // Arbitrate the descriptor port, the controller first, then the Huffman fill, count saves and count reads
  logic desc_ce;
  logic desc_we;
  logic [7:0] desc_addr;
  logic [127:0] desc_wdata;
  logic huff_desc_req;
  logic huff_desc_urgent;
  logic huff_desc_we;
  logic [7:0] huff_desc_row;
  logic [127:0] huff_desc_wdata;
  logic huff_desc_gnt;

  always_comb begin
    desc_ce = 1'b0;
    desc_we = 1'b0;
    desc_addr = '0;
    desc_wdata = '0;
    ctrl_desc_gnt = 1'b0;
    huff_desc_gnt = 1'b0;
    dump_gnt = 1'b0;
    row_gnt = 1'b0;
    if (ctrl_desc_req) begin
      desc_ce = 1'b1;
      desc_we = ctrl_desc_we;
      desc_addr = ctrl_desc_row;
      desc_wdata = ctrl_desc_wdata;
      ctrl_desc_gnt = 1'b1;
    end else if (huff_desc_urgent) begin
      desc_ce = 1'b1;
      desc_we = huff_desc_we;
      desc_addr = huff_desc_row;
      desc_wdata = huff_desc_wdata;
      huff_desc_gnt = 1'b1;
    end else if (dump_valid) begin
      desc_ce = 1'b1;
      desc_we = 1'b1;
      desc_addr = slot_base + FIRST_ROW[job_table] + 8'(dump_row);
      desc_wdata = dump_data;
      dump_gnt = 1'b1;
    end else if (huff_desc_req) begin
      desc_ce = 1'b1;
      desc_we = huff_desc_we;
      desc_addr = huff_desc_row;
      desc_wdata = huff_desc_wdata;
      huff_desc_gnt = 1'b1;
    end else if (row_request) begin
      desc_ce = 1'b1;
      desc_addr = slot_base + FIRST_ROW[job_table] + 8'(row_index);
      row_gnt = 1'b1;
    end
  end

  sce_sram_1p_256x128 u_descriptors (
    .clk(clk),
    .ce_in(desc_ce),
    .we_in(desc_we),
    .addr_in(desc_addr),
    .wd_in(desc_wdata),
    .rd_out(desc_rdata)
  );

  // Fill the Huffman table
  logic fill_ready;
  logic fill_busy;
  logic fill_error;
  logic fill_start_restore;
  logic fill_abort;
  logic fill_re;
  logic fill_we;
  logic [7:0] fill_row;
  logic [127:0] fill_wdata;

  sce_table_rebuild_huffman u_huffman (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slot_base(slot_base),
    .start_build(tree_start),
    .weight_valid(weight_valid),
    .weight(weight),
    .weight_ready(weight_ready),
    .weights_end(weights_end),
    .start_restore(fill_start_restore),
    .abort(fill_abort),
    .desc_req(huff_desc_req),
    .desc_urgent(huff_desc_urgent),
    .desc_we(huff_desc_we),
    .desc_row(huff_desc_row),
    .desc_wdata(huff_desc_wdata),
    .desc_gnt(huff_desc_gnt),
    .desc_busy(ctrl_desc_req),
    .desc_rdata(desc_rdata),
    .table_re(fill_re),
    .table_we(fill_we),
    .table_row(fill_row),
    .table_wdata(fill_wdata),
    .table_rdata(huffman_data),
    .ready(fill_ready),
    .busy(fill_busy),
    .error(fill_error),
    .max_bits(huffman_max_bits)
  );

  assign fill_abort = table_state_load && fill_busy && !fill_from_tree;

  // Give the Huffman macro to the fill, then the weight table, then the decoder
  logic huff_ce;
  logic huff_we;
  logic [7:0] huff_addr;
  logic [127:0] huff_wdata;

  always_comb begin
    huff_ce = huffman_read;
    huff_we = 1'b0;
    huff_addr = huffman_addr;
    huff_wdata = fill_wdata;
    if (fill_we || fill_re) begin
      huff_ce = 1'b1;
      huff_we = fill_we;
      huff_addr = fill_row;
    end else if (weight_ce) begin
      huff_ce = 1'b1;
      huff_we = weight_we;
      huff_addr = weight_row;
      huff_wdata = weight_wdata;
    end
  end

  sce_sram_1p_256x128 u_huffman_table (
    .clk(clk),
    .ce_in(huff_ce),
    .we_in(huff_we),
    .addr_in(huff_addr),
    .wd_in(huff_wdata),
    .rd_out(huffman_data)
  );

  // Give each sequence macro to the builder while it works on it, else to the decoder
  logic [2:0] owns;

  always_comb begin
    owns = '0;
    owns[job_table] = fse_ce;
  end

  // Select the builder's read data with its own decoded copy of the job's table,
  // which keeps the select's fan-out off the job register
  assign fse_rdata = read_literal ? literal_data : (read_offset ? 64'(offset_data) : match_data);

  sce_sram_1p_256x64 u_literal_table (
    .clk(clk),
    .ce_in(owns[0] || literal_read),
    .we_in(owns[0] && fse_we),
    .addr_in(owns[0] ? fse_row : literal_addr),
    .wd_in(fse_wdata),
    .rd_out(literal_data)
  );

  sce_sram_1p_256x32 u_offset_table (
    .clk(clk),
    .ce_in(owns[1] || offset_read),
    .we_in(owns[1] && fse_we),
    .addr_in(owns[1] ? fse_row : offset_addr),
    .wd_in(fse_wdata[31:0]),
    .rd_out(offset_data)
  );

  sce_sram_1p_256x64 u_match_table (
    .clk(clk),
    .ce_in(owns[2] || match_read),
    .we_in(owns[2] && fse_we),
    .addr_in(owns[2] ? fse_row : match_addr),
    .wd_in(fse_wdata),
    .rd_out(match_data)
  );

  // Hand the parser to Huffman weights or a sequence table
  logic weights_serving;
  logic weights_building;
  logic seq_serving;
  logic seq_fse_start;
  logic weights_start;
  logic [1:0] request_table;

  assign request_table = seq_table_index;
  assign weights_start = weights_table_req && !parse_busy && !weights_serving && !weights_building && !(seq_table_req && seq_table_mode == 2'd2);
  assign seq_fse_start = seq_table_req && seq_table_mode == 2'd2 && !parse_busy && !weights_serving &&
                         !(job_active && job_type == JOB_HEADER);
  assign weights_table_ack = weights_start;
  assign seq_table_ack = seq_table_req && (seq_table_mode != 2'd2 || seq_fse_start) && !seq_serving;
  assign header_claim = seq_table_ack && seq_table_mode == 2'd2;

  always_comb begin
    parse_start = weights_start || header_claim;
    parse_max_log = weights_start ? 4'd6 : LARGEST_LOG[request_table];
    parse_max_symbol = weights_start ? 6'd12 : LARGEST_SYMBOL[request_table];
  end

  // Find the restores that the requests and a resumed slot call for
  always_comb begin
    want_restore = '0;
    if (seq_table_ack && seq_table_mode == 2'd3 && kind[request_table] == KIND_FSE &&
        !(tag_valid[request_table] && tag_slot[request_table] == slot)) begin
      want_restore[request_table] = 1'b1;
    end
    for (int t = 0; t < 3; t++) begin
      if (resume && kind[t] == KIND_FSE && !(tag_valid[t] && tag_slot[t] == slot)) begin
        want_restore[t] = 1'b1;
      end
    end
  end

  // Pick the next restore when the builder is free
  always_comb begin
    kick_table = 2'd0;
    for (int t = 2; t >= 0; t--) begin
      if (restore_pending[t]) begin
        kick_table = 2'(t);
      end
    end
    job_kick = !job_active && restore_pending != 3'd0 && !header_claim;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_busy <= 1'b0;
      weights_serving <= 1'b0;
      weights_building <= 1'b0;
      seq_serving <= 1'b0;
      job_active <= 1'b0;
      restore_pending <= '0;
      huffman_valid <= 1'b0;
      huffman_tag_valid <= 1'b0;
      tag_valid <= '0;
      for (int t = 0; t < 3; t++) begin
        kind[t] <= KIND_NONE;
      end
      weights_table_done <= 1'b0;
      weights_table_error <= 1'b0;
      seq_table_done <= 1'b0;
      seq_table_error <= 1'b0;
      huffman_error <= 1'b0;
      fill_start_restore <= 1'b0;
      resume <= 1'b0;
    end else begin
      weights_table_done <= 1'b0;
      weights_table_error <= 1'b0;
      seq_table_done <= 1'b0;
      seq_table_error <= 1'b0;
      huffman_error <= 1'b0;
      fill_start_restore <= 1'b0;
      resume <= table_state_load;

      // Track the parser owner
      if (parse_start) begin
        parse_busy <= 1'b1;
        parse_on_seq <= !weights_start;
        parse_on_lit <= weights_start;
        parse_target <= weights_start ? 2'd3 : request_table;
        parse_section_bits <= weights_start ? weights_section_bits : seq_section_bits;
      end
      if (weights_start) begin
        weights_serving <= 1'b1;
      end
      if (parse_done) begin
        parse_busy <= 1'b0;
        if (weights_serving) begin
          weights_serving <= 1'b0;
          weights_used_bits <= parse_used_bits;
          weights_log <= parse_log;
          if (parse_error) begin
            weights_table_done <= 1'b1;
            weights_table_error <= 1'b1;
          end else begin
            weights_building <= 1'b1;
          end
        end else begin
          seq_serving <= 1'b0;
          seq_table_done <= 1'b1;
          seq_table_error <= parse_error;
          seq_used_bits <= parse_used_bits;
          if (parse_error) begin
            kind[parse_target] <= KIND_NONE;
            tag_valid[parse_target] <= 1'b0;
            job_active <= 1'b0;
          end else begin
            kind_log[parse_target] <= parse_log;
          end
        end
      end
      if (weights_building && !weight_busy && !(parse_busy && parse_target == 2'd3)) begin
        weights_building <= 1'b0;
        weights_table_done <= 1'b1;
      end

      // Answer sequence table requests
      if (seq_table_ack) begin
        if (seq_table_mode == 2'd2) begin
          seq_serving <= 1'b1;
          kind[request_table] <= KIND_FSE;
          tag_valid[request_table] <= 1'b1;
          tag_slot[request_table] <= slot;
        end else begin
          seq_table_done <= 1'b1;
          if (seq_table_mode == 2'd3 && kind[request_table] == KIND_NONE) begin
            seq_table_error <= 1'b1;
          end
          if (seq_table_mode == 2'd0) begin
            kind[request_table] <= KIND_PREDEFINED;
            kind_log[request_table] <= PREDEFINED_LOG[request_table];
          end
          if (seq_table_mode == 2'd1) begin
            kind[request_table] <= KIND_RLE;
            rle_symbol[request_table] <= seq_table_rle[5:0];
          end
        end
      end
      restore_pending <= restore_pending | want_restore;

      // Drop an eager restore that the block header replaces
      if (seq_table_ack && seq_table_mode != 2'd3) begin
        restore_pending[request_table] <= 1'b0;
      end

      // Give the builder to a table that the block brings, ahead of any restore
      if (header_claim) begin
        restore_pending[request_table] <= 1'b0;
        if (job_active && job_type == JOB_RESTORE && job_table != request_table) begin
          if (kind[job_table] == KIND_FSE) begin
            restore_pending[job_table] <= 1'b1;
          end
          tag_valid[job_table] <= 1'b0;
        end
        job_active <= 1'b1;
        job_type <= JOB_HEADER;
        job_table <= request_table;
        read_literal <= request_table == 2'd0;
        read_offset <= request_table == 2'd1;
      end else if (job_kick) begin
        job_active <= 1'b1;
        job_type <= JOB_RESTORE;
        job_table <= kick_table;
        read_literal <= kick_table == 2'd0;
        read_offset <= kick_table == 2'd1;
        tag_valid[kick_table] <= 1'b1;
        tag_slot[kick_table] <= slot;
        restore_pending[kick_table] <= 1'b0;
      end else if (job_active && !fse_busy && !fse_clear && !(job_type == JOB_HEADER && parse_busy)) begin
        job_active <= 1'b0;
      end

      // Track the Huffman table
      if (tree_start) begin
        huffman_valid <= 1'b0;
        huffman_tag_valid <= 1'b0;
      end
      if (fill_ready && fill_busy_last) begin
        huffman_valid <= 1'b1;
        huffman_tag_valid <= 1'b1;
        huffman_tag_slot <= slot;
      end
      if (fill_error) begin
        huffman_error <= 1'b1;
        huffman_valid <= 1'b0;
      end
      if (huffman_request) begin
        if (!huffman_valid) begin
          huffman_error <= 1'b1;
        end else if (!(huffman_tag_valid && huffman_tag_slot == slot) && !fill_busy) begin
          fill_start_restore <= 1'b1;
          huffman_tag_valid <= 1'b0;
        end
      end
      if (resume && huffman_valid && !(huffman_tag_valid && huffman_tag_slot == slot) && !fill_busy) begin
        fill_start_restore <= 1'b1;
        huffman_tag_valid <= 1'b0;
      end

      // Load the table state of a new slot
      if (frame_start) begin
        huffman_valid <= 1'b0;
        for (int t = 0; t < 3; t++) begin
          kind[t] <= KIND_NONE;
        end
      end
      if (fse_abort) begin
        job_active <= 1'b0;
        tag_valid[job_table] <= 1'b0;
      end
      if (fill_abort) begin
        huffman_tag_valid <= 1'b0;
      end
      if (table_state_load) begin
        restore_pending <= '0;
        huffman_valid <= table_state_in[0];
        for (int t = 0; t < 3; t++) begin
          kind[t] <= table_state_in[1 + 8 * t +: 2];
          rle_symbol[t] <= table_state_in[3 + 8 * t +: 6];
          kind_log[t] <= table_state_in[3 + 8 * t +: 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_busy_last <= fill_busy;
    if (tree_start) begin
      fill_from_tree <= 1'b1;
    end else if (fill_start_restore) begin
      fill_from_tree <= 1'b0;
    end
  end

  // Register whether the Huffman macro holds the active slot's table, from
  // the next state of its tag, so that the slot compare stays off the
  // literal decoder's path. The slot changes only with a table state load,
  // when the literal decoder is idle, and the register is a cycle late only then.
  logic huffman_here;
  logic here_next;

  always_comb begin
    here_next = huffman_tag_valid && huffman_tag_slot == slot;
    if (tree_start) begin
      here_next = 1'b0;
    end
    if (fill_ready && fill_busy_last) begin
      here_next = 1'b1;
    end
    if ((huffman_request || resume) && huffman_valid && !(huffman_tag_valid && huffman_tag_slot == slot) && !fill_busy) begin
      here_next = 1'b0;
    end
    if (fill_abort) begin
      here_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      huffman_here <= 1'b0;
    end else begin
      huffman_here <= here_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !table_state_load) begin
      assert (huffman_here == (huffman_tag_valid && huffman_tag_slot == slot));
    end
  end

  assign huffman_ready = huffman_valid && huffman_here && !fill_busy;

  // Report the sequence tables ready once no build, rebuild or parse is left
  assign seq_tables_ready = !parse_busy && !job_active && restore_pending == 3'd0 && !seq_table_req;

  // Report work on the block's own tables, and rebuilds from the descriptor
  assign building = parse_busy || weights_building || weight_busy || (job_active && job_type == JOB_HEADER) || (fill_busy && fill_from_tree);
  assign restoring = (job_active && job_type == JOB_RESTORE) || (fill_busy && !fill_from_tree);

endmodule
