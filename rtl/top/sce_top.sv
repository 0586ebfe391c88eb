// Cuyo-SCE top level
module sce_top
  import sce_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Compressed input
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic [5:0] s_axis_tid,
  input  logic s_axis_tuser,

  // Decompressed output
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic [5:0] m_axis_tid,
  output logic [1:0] m_axis_tuser,

  // Spill
  output logic spill_valid,
  input  logic spill_ready,
  output logic [47:0] spill_addr,
  output logic [255:0] spill_data,
  output logic [5:0] spill_id,
  output logic spill_last,
  input  logic spill_done,
  input  logic [5:0] spill_done_id,

  // Fill
  output logic fill_req_valid,
  input  logic fill_req_ready,
  output logic [47:0] fill_req_addr,
  output logic [5:0] fill_req_id,
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [255:0] fill_data,
  input  logic fill_last,

  // Test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // Resets
  logic sync_n;
  logic west_rst_n;
  logic west_open;
  logic [COLUMNS:0] column_rst_n;

  // Parser head
  logic head_valid;
  logic [255:0] head_data;
  logic [5:0] head_bytes;
  logic head_last;
  logic head_first;
  logic [5:0] head_stream;
  logic head_config;
  logic data_pop;
  logic config_take;

  // Directory ports
  logic resolve_valid;
  logic [5:0] resolve_stream;
  logic resolve_done;
  logic resolve_accept;
  logic [2:0] resolve_slice;
  logic [2:0] resolve_slot;
  logic dir_read_valid;
  logic [5:0] dir_read_stream;
  logic [31:0] dir_read_value;
  logic [SLICES-1:0] out_idle;

  // Register responses and state
  logic resp_valid;
  logic [31:0] resp_value;
  logic [11:0] resp_address;
  logic resp_last;
  logic [5:0] resp_stream;
  logic resp_ready;
  logic [47:13] tail_base;
  logic [STREAMS-1:0] spill_open;
  logic [SLICES-1:0] fill_busy;
  logic [SLICES-1:0][5:0] fill_stream;

  // Dispatch control
  logic disp_valid;
  logic [2:0] disp_slice;
  logic [5:0] disp_stream;
  logic [2:0] disp_slot;
  logic fill_out_valid;
  logic [2:0] fill_out_slice;
  logic [6:0] fill_out_row;
  logic fill_out_half;

  // Bus links; link c is on the west side of column c. Each stage of the dispatch and fill
  // buses inverts its payload, so their links alternate in polarity, and the merging buses
  // carry theirs inverted throughout.
  logic [COLUMNS:0] disp_link_valid;
  logic [COLUMNS:0][2:0] disp_link_slice;
  block_beat_t [COLUMNS:0] disp_link_beat;
  logic [COLUMNS:0] fill_link_valid;
  logic [COLUMNS:0][2:0] fill_link_slice;
  fill_beat_t [COLUMNS:0] fill_link_beat;
  logic [COLUMNS:0] out_link_valid;
  output_beat_t [COLUMNS:0] out_link_beat_n;
  logic [COLUMNS:0] spill_link_valid;
  spill_beat_t [COLUMNS:0] spill_link_beat_n;

  // Credits, releases, status and requests
  logic [SLICES-1:0] out_credit;
  logic [SLICES-1:0] spill_credit;
  logic [SLICES-1:0] req_credit;
  logic release_valid;
  logic [2:0] release_slice;
  logic [2:0] release_slot;
  status_lane_t [SLICES-1:0] status;
  request_lane_t [COLUMNS:0][SLICES-1:0] request_link;

  // Slice ports, as the slices drive them and as the column registers drive the slices
  logic [SLICES-1:0] slice_out_valid;
  output_beat_t [SLICES-1:0] slice_out;
  logic [SLICES-1:0] slice_spill_valid;
  spill_beat_t [SLICES-1:0] slice_spill;
  status_lane_t [SLICES-1:0] slice_status;
  request_lane_t [SLICES-1:0] slice_request;
  logic [SLICES-1:0] blk_valid;
  logic [SLICES-1:0] fill_valid_tap;
  logic [SLICES-1:0][2:0] slice_credit;
  logic [SLICES-1:0] slice_release;
  logic [COLUMNS-1:0][2:0] column_release_slot;
  block_beat_t [COLUMNS-1:0] column_blk;
  fill_beat_t [COLUMNS-1:0] column_fill;

  logic [SLICES-1:0] out_pending;
  logic [SLICES-1:0] blk_credit;
  logic [SLICES-1:0] unit_done;

  sce_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_n(sync_n),
    .west_rst_n(west_rst_n),
    .west_open(west_open)
  );

  assign column_rst_n[0] = sync_n;

  sce_stream_parser u_stream_parser (
    .clk(clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .port_open(west_open),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tid(s_axis_tid),
    .s_axis_tuser(s_axis_tuser),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_bytes(head_bytes),
    .head_last(head_last),
    .head_first(head_first),
    .head_stream(head_stream),
    .head_config(head_config),
    .head_pop(data_pop | config_take)
  );

  sce_dispatcher u_dispatcher (
    .clk(clk),
    .rst_n(west_rst_n),
    .head_valid(head_valid),
    .head_bytes(head_bytes),
    .head_last(head_last),
    .head_first(head_first),
    .head_stream(head_stream),
    .head_config(head_config),
    .data_pop(data_pop),
    .resolve_valid(resolve_valid),
    .resolve_stream(resolve_stream),
    .resolve_done(resolve_done),
    .resolve_accept(resolve_accept),
    .resolve_slice(resolve_slice),
    .resolve_slot(resolve_slot),
    .blk_credit(blk_credit),
    .unit_done(unit_done),
    .disp_valid(disp_valid),
    .disp_slice(disp_slice),
    .disp_stream(disp_stream),
    .disp_slot(disp_slot)
  );

  // Put the parser's head beat on the dispatch bus with its route
  assign disp_link_valid[0] = disp_valid;
  assign disp_link_slice[0] = disp_slice;
  assign disp_link_beat[0].data = head_data;
  assign disp_link_beat[0].bytes = head_bytes;
  assign disp_link_beat[0].last = head_last;
  assign disp_link_beat[0].stream = disp_stream;
  assign disp_link_beat[0].slot = disp_slot;

  sce_stream_directory u_stream_directory (
    .clk(clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .resolve_valid(resolve_valid),
    .resolve_stream(resolve_stream),
    .resolve_done(resolve_done),
    .resolve_accept(resolve_accept),
    .resolve_slice(resolve_slice),
    .resolve_slot(resolve_slot),
    .read_valid(dir_read_valid),
    .read_stream(dir_read_stream),
    .read_value(dir_read_value),
    .status(status),
    .spill_open(spill_open),
    .fill_busy(fill_busy),
    .fill_stream(fill_stream),
    .out_idle(out_idle),
    .release_valid(release_valid),
    .release_slice(release_slice),
    .release_slot(release_slot)
  );

  sce_registers u_registers (
    .clk(clk),
    .rst_n(west_rst_n),
    .cmd_valid(head_valid & head_config),
    .cmd_data(head_data[63:0]),
    .cmd_last(head_last),
    .cmd_stream(head_stream),
    .cmd_take(config_take),
    .dir_read_valid(dir_read_valid),
    .dir_read_stream(dir_read_stream),
    .dir_read_value(dir_read_value),
    .status(status),
    .tail_base(tail_base),
    .resp_valid(resp_valid),
    .resp_value(resp_value),
    .resp_address(resp_address),
    .resp_last(resp_last),
    .resp_stream(resp_stream),
    .resp_ready(resp_ready)
  );

  // Pick the output handshake lanes out of the status lanes
  for (genvar k = 0; k < SLICES; k++) begin : gen_west_lane
    assign out_pending[k] = status[k].out_pending;
    assign blk_credit[k] = status[k].blk_credit;
    assign unit_done[k] = status[k].block_done;
  end

  sce_output_collector u_output_collector (
    .clk(clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .port_open(west_open),
    .bus_valid(out_link_valid[0]),
    .bus_beat_n(out_link_beat_n[0]),
    .out_pending(out_pending),
    .out_credit(out_credit),
    .out_idle(out_idle),
    .resp_valid(resp_valid),
    .resp_value(resp_value),
    .resp_address(resp_address),
    .resp_last(resp_last),
    .resp_stream(resp_stream),
    .resp_ready(resp_ready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser)
  );

  sce_spill_fill u_spill_fill (
    .clk(clk),
    .rst_in_n(column_rst_n[COLUMNS]),
    .sync_n(sync_n),
    .scan_en(scan_en),
    .tail_base(tail_base),
    .spill_in_valid(spill_link_valid[COLUMNS]),
    .spill_in_beat_n(spill_link_beat_n[COLUMNS]),
    .request(request_link[COLUMNS]),
    .spill_credit(spill_credit),
    .req_credit(req_credit),
    .fill_out_valid(fill_out_valid),
    .fill_out_slice(fill_out_slice),
    .fill_out_row(fill_out_row),
    .fill_out_half(fill_out_half),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_addr(spill_addr),
    .spill_data(spill_data),
    .spill_id(spill_id),
    .spill_last(spill_last),
    .spill_done(spill_done),
    .spill_done_id(spill_done_id),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_addr(fill_req_addr),
    .fill_req_id(fill_req_id),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_last(fill_last),
    .spill_open(spill_open),
    .fill_busy(fill_busy),
    .fill_stream(fill_stream)
  );

  // Put the host's fill beat on the fill bus with the route of its row
  assign fill_link_valid[COLUMNS] = fill_out_valid;
  assign fill_link_slice[COLUMNS] = fill_out_slice;
  assign fill_link_beat[COLUMNS].data = fill_data;
  assign fill_link_beat[COLUMNS].row = fill_out_row;
  assign fill_link_beat[COLUMNS].half = fill_out_half;

  // Tie off the open ends of the merging buses and the request lanes
  assign out_link_valid[COLUMNS] = 1'b0;
  assign out_link_beat_n[COLUMNS] = '1;
  assign spill_link_valid[0] = 1'b0;
  assign spill_link_beat_n[0] = '1;
  assign request_link[0] = '0;

  // Column stages, west to east
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    sce_column_stage #(
      .COLUMN(c)
    ) u_column (
      .clk(clk),
      .scan_en(scan_en),
      .rst_in_n(column_rst_n[c]),
      .rst_n(column_rst_n[c + 1]),
      .disp_in_valid(disp_link_valid[c]),
      .disp_in_slice(disp_link_slice[c]),
      .disp_in_beat(disp_link_beat[c]),
      .disp_out_valid(disp_link_valid[c + 1]),
      .disp_out_slice(disp_link_slice[c + 1]),
      .disp_out_beat(disp_link_beat[c + 1]),
      .north_blk_valid(blk_valid[2 * c]),
      .south_blk_valid(blk_valid[2 * c + 1]),
      .fill_in_valid(fill_link_valid[c + 1]),
      .fill_in_slice(fill_link_slice[c + 1]),
      .fill_in_beat(fill_link_beat[c + 1]),
      .fill_out_valid(fill_link_valid[c]),
      .fill_out_slice(fill_link_slice[c]),
      .fill_out_beat(fill_link_beat[c]),
      .north_fill_valid(fill_valid_tap[2 * c]),
      .south_fill_valid(fill_valid_tap[2 * c + 1]),
      .outb_in_valid(out_link_valid[c + 1]),
      .outb_in_beat_n(out_link_beat_n[c + 1]),
      .north_out_valid(slice_out_valid[2 * c]),
      .north_out_beat(slice_out[2 * c]),
      .south_out_valid(slice_out_valid[2 * c + 1]),
      .south_out_beat(slice_out[2 * c + 1]),
      .outb_out_valid(out_link_valid[c]),
      .outb_out_beat_n(out_link_beat_n[c]),
      .spill_in_valid(spill_link_valid[c]),
      .spill_in_beat_n(spill_link_beat_n[c]),
      .north_spill_valid(slice_spill_valid[2 * c]),
      .north_spill_beat(slice_spill[2 * c]),
      .south_spill_valid(slice_spill_valid[2 * c + 1]),
      .south_spill_beat(slice_spill[2 * c + 1]),
      .spill_out_valid(spill_link_valid[c + 1]),
      .spill_out_beat_n(spill_link_beat_n[c + 1]),
      .out_credit(out_credit),
      .spill_credit(spill_credit),
      .req_credit(req_credit),
      .release_valid(release_valid),
      .release_slice(release_slice),
      .release_slot(release_slot),
      .north_credit(slice_credit[2 * c]),
      .south_credit(slice_credit[2 * c + 1]),
      .north_release(slice_release[2 * c]),
      .south_release(slice_release[2 * c + 1]),
      .release_slot_out(column_release_slot[c]),
      .north_status_in(slice_status[2 * c]),
      .south_status_in(slice_status[2 * c + 1]),
      .north_status(status[2 * c]),
      .south_status(status[2 * c + 1]),
      .north_request(slice_request[2 * c]),
      .south_request(slice_request[2 * c + 1]),
      .request_in(request_link[c][2 * c + 1:0]),
      .request_out(request_link[c + 1][2 * c + 1:0])
    );

    // Give the slices their beats in true polarity. The dispatch link east of an even column
    // and the fill link west of an odd column are inverted.
    if (c % 2 == 0) begin : gen_even
      assign column_blk[c] = ~disp_link_beat[c + 1];
      assign column_fill[c] = fill_link_beat[c];
    end else begin : gen_odd
      assign column_blk[c] = disp_link_beat[c + 1];
      assign column_fill[c] = ~fill_link_beat[c];
    end
  end

  // Scan chains of the top are inserted after synthesis
  assign scan_out[35:32] = 4'd0;

  // Slices, two to a column; each takes its column's register outputs

  sce_slice u_slice_0 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .blk_valid(blk_valid[0]),
    .blk_data(column_blk[0].data),
    .blk_bytes(column_blk[0].bytes),
    .blk_last(column_blk[0].last),
    .blk_stream(column_blk[0].stream),
    .blk_slot(column_blk[0].slot),
    .blk_credit(slice_status[0].blk_credit),
    .out_pending(slice_status[0].out_pending),
    .out_valid(slice_out_valid[0]),
    .out_data(slice_out[0].data),
    .out_bytes(slice_out[0].bytes),
    .out_last(slice_out[0].last),
    .out_error(slice_out[0].error),
    .out_stream(slice_out[0].stream),
    .spill_pending(slice_request[0].spill_pending),
    .spill_valid(slice_spill_valid[0]),
    .spill_data(slice_spill[0].data),
    .spill_stream(slice_spill[0].stream),
    .spill_row(slice_spill[0].row),
    .spill_half(slice_spill[0].half),
    .spill_last(slice_spill[0].last),
    .fill_req_valid(slice_request[0].fill_valid),
    .fill_req_stream(slice_request[0].fill_stream),
    .fill_req_row(slice_request[0].fill_row),
    .fill_valid(fill_valid_tap[0]),
    .fill_data(column_fill[0].data),
    .fill_row(column_fill[0].row),
    .fill_half(column_fill[0].half),
    .ctl_out_credit(slice_credit[0][2]),
    .ctl_spill_credit(slice_credit[0][1]),
    .ctl_req_credit(slice_credit[0][0]),
    .ctl_release(slice_release[0]),
    .ctl_release_slot(column_release_slot[0]),
    .stat_block_done(slice_status[0].block_done),
    .stat_stream(slice_status[0].stream),
    .stat_frame_open(slice_status[0].frame_open),
    .stat_error(slice_status[0].error),
    .stat_swap_done(slice_status[0].swap_done),
    .stat_swap_cycles(slice_status[0].swap_cycles),
    .stat_copy_busy(slice_status[0].copy_busy),
    .stat_copy_bytes(slice_status[0].copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 0 +: 4]),
    .scan_out(scan_out[4 * 0 +: 4])
  );

  sce_slice u_slice_1 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .blk_valid(blk_valid[1]),
    .blk_data(column_blk[0].data),
    .blk_bytes(column_blk[0].bytes),
    .blk_last(column_blk[0].last),
    .blk_stream(column_blk[0].stream),
    .blk_slot(column_blk[0].slot),
    .blk_credit(slice_status[1].blk_credit),
    .out_pending(slice_status[1].out_pending),
    .out_valid(slice_out_valid[1]),
    .out_data(slice_out[1].data),
    .out_bytes(slice_out[1].bytes),
    .out_last(slice_out[1].last),
    .out_error(slice_out[1].error),
    .out_stream(slice_out[1].stream),
    .spill_pending(slice_request[1].spill_pending),
    .spill_valid(slice_spill_valid[1]),
    .spill_data(slice_spill[1].data),
    .spill_stream(slice_spill[1].stream),
    .spill_row(slice_spill[1].row),
    .spill_half(slice_spill[1].half),
    .spill_last(slice_spill[1].last),
    .fill_req_valid(slice_request[1].fill_valid),
    .fill_req_stream(slice_request[1].fill_stream),
    .fill_req_row(slice_request[1].fill_row),
    .fill_valid(fill_valid_tap[1]),
    .fill_data(column_fill[0].data),
    .fill_row(column_fill[0].row),
    .fill_half(column_fill[0].half),
    .ctl_out_credit(slice_credit[1][2]),
    .ctl_spill_credit(slice_credit[1][1]),
    .ctl_req_credit(slice_credit[1][0]),
    .ctl_release(slice_release[1]),
    .ctl_release_slot(column_release_slot[0]),
    .stat_block_done(slice_status[1].block_done),
    .stat_stream(slice_status[1].stream),
    .stat_frame_open(slice_status[1].frame_open),
    .stat_error(slice_status[1].error),
    .stat_swap_done(slice_status[1].swap_done),
    .stat_swap_cycles(slice_status[1].swap_cycles),
    .stat_copy_busy(slice_status[1].copy_busy),
    .stat_copy_bytes(slice_status[1].copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 1 +: 4]),
    .scan_out(scan_out[4 * 1 +: 4])
  );

  sce_slice u_slice_2 (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .blk_valid(blk_valid[2]),
    .blk_data(column_blk[1].data),
    .blk_bytes(column_blk[1].bytes),
    .blk_last(column_blk[1].last),
    .blk_stream(column_blk[1].stream),
    .blk_slot(column_blk[1].slot),
    .blk_credit(slice_status[2].blk_credit),
    .out_pending(slice_status[2].out_pending),
    .out_valid(slice_out_valid[2]),
    .out_data(slice_out[2].data),
    .out_bytes(slice_out[2].bytes),
    .out_last(slice_out[2].last),
    .out_error(slice_out[2].error),
    .out_stream(slice_out[2].stream),
    .spill_pending(slice_request[2].spill_pending),
    .spill_valid(slice_spill_valid[2]),
    .spill_data(slice_spill[2].data),
    .spill_stream(slice_spill[2].stream),
    .spill_row(slice_spill[2].row),
    .spill_half(slice_spill[2].half),
    .spill_last(slice_spill[2].last),
    .fill_req_valid(slice_request[2].fill_valid),
    .fill_req_stream(slice_request[2].fill_stream),
    .fill_req_row(slice_request[2].fill_row),
    .fill_valid(fill_valid_tap[2]),
    .fill_data(column_fill[1].data),
    .fill_row(column_fill[1].row),
    .fill_half(column_fill[1].half),
    .ctl_out_credit(slice_credit[2][2]),
    .ctl_spill_credit(slice_credit[2][1]),
    .ctl_req_credit(slice_credit[2][0]),
    .ctl_release(slice_release[2]),
    .ctl_release_slot(column_release_slot[1]),
    .stat_block_done(slice_status[2].block_done),
    .stat_stream(slice_status[2].stream),
    .stat_frame_open(slice_status[2].frame_open),
    .stat_error(slice_status[2].error),
    .stat_swap_done(slice_status[2].swap_done),
    .stat_swap_cycles(slice_status[2].swap_cycles),
    .stat_copy_busy(slice_status[2].copy_busy),
    .stat_copy_bytes(slice_status[2].copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 2 +: 4]),
    .scan_out(scan_out[4 * 2 +: 4])
  );

  sce_slice u_slice_3 (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .blk_valid(blk_valid[3]),
    .blk_data(column_blk[1].data),
    .blk_bytes(column_blk[1].bytes),
    .blk_last(column_blk[1].last),
    .blk_stream(column_blk[1].stream),
    .blk_slot(column_blk[1].slot),
    .blk_credit(slice_status[3].blk_credit),
    .out_pending(slice_status[3].out_pending),
    .out_valid(slice_out_valid[3]),
    .out_data(slice_out[3].data),
    .out_bytes(slice_out[3].bytes),
    .out_last(slice_out[3].last),
    .out_error(slice_out[3].error),
    .out_stream(slice_out[3].stream),
    .spill_pending(slice_request[3].spill_pending),
    .spill_valid(slice_spill_valid[3]),
    .spill_data(slice_spill[3].data),
    .spill_stream(slice_spill[3].stream),
    .spill_row(slice_spill[3].row),
    .spill_half(slice_spill[3].half),
    .spill_last(slice_spill[3].last),
    .fill_req_valid(slice_request[3].fill_valid),
    .fill_req_stream(slice_request[3].fill_stream),
    .fill_req_row(slice_request[3].fill_row),
    .fill_valid(fill_valid_tap[3]),
    .fill_data(column_fill[1].data),
    .fill_row(column_fill[1].row),
    .fill_half(column_fill[1].half),
    .ctl_out_credit(slice_credit[3][2]),
    .ctl_spill_credit(slice_credit[3][1]),
    .ctl_req_credit(slice_credit[3][0]),
    .ctl_release(slice_release[3]),
    .ctl_release_slot(column_release_slot[1]),
    .stat_block_done(slice_status[3].block_done),
    .stat_stream(slice_status[3].stream),
    .stat_frame_open(slice_status[3].frame_open),
    .stat_error(slice_status[3].error),
    .stat_swap_done(slice_status[3].swap_done),
    .stat_swap_cycles(slice_status[3].swap_cycles),
    .stat_copy_busy(slice_status[3].copy_busy),
    .stat_copy_bytes(slice_status[3].copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 3 +: 4]),
    .scan_out(scan_out[4 * 3 +: 4])
  );

  sce_slice u_slice_4 (
    .clk(clk),
    .rst_n(column_rst_n[3]),
    .blk_valid(blk_valid[4]),
    .blk_data(column_blk[2].data),
    .blk_bytes(column_blk[2].bytes),
    .blk_last(column_blk[2].last),
    .blk_stream(column_blk[2].stream),
    .blk_slot(column_blk[2].slot),
    .blk_credit(slice_status[4].blk_credit),
    .out_pending(slice_status[4].out_pending),
    .out_valid(slice_out_valid[4]),
    .out_data(slice_out[4].data),
    .out_bytes(slice_out[4].bytes),
    .out_last(slice_out[4].last),
    .out_error(slice_out[4].error),
    .out_stream(slice_out[4].stream),
    .spill_pending(slice_request[4].spill_pending),
    .spill_valid(slice_spill_valid[4]),
    .spill_data(slice_spill[4].data),
    .spill_stream(slice_spill[4].stream),
    .spill_row(slice_spill[4].row),
    .spill_half(slice_spill[4].half),
    .spill_last(slice_spill[4].last),
    .fill_req_valid(slice_request[4].fill_valid),
    .fill_req_stream(slice_request[4].fill_stream),
    .fill_req_row(slice_request[4].fill_row),
    .fill_valid(fill_valid_tap[4]),
    .fill_data(column_fill[2].data),
    .fill_row(column_fill[2].row),
    .fill_half(column_fill[2].half),
    .ctl_out_credit(slice_credit[4][2]),
    .ctl_spill_credit(slice_credit[4][1]),
    .ctl_req_credit(slice_credit[4][0]),
    .ctl_release(slice_release[4]),
    .ctl_release_slot(column_release_slot[2]),
    .stat_block_done(slice_status[4].block_done),
    .stat_stream(slice_status[4].stream),
    .stat_frame_open(slice_status[4].frame_open),
    .stat_error(slice_status[4].error),
    .stat_swap_done(slice_status[4].swap_done),
    .stat_swap_cycles(slice_status[4].swap_cycles),
    .stat_copy_busy(slice_status[4].copy_busy),
    .stat_copy_bytes(slice_status[4].copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 4 +: 4]),
    .scan_out(scan_out[4 * 4 +: 4])
  );

  sce_slice u_slice_5 (
    .clk(clk),
    .rst_n(column_rst_n[3]),
    .blk_valid(blk_valid[5]),
    .blk_data(column_blk[2].data),
    .blk_bytes(column_blk[2].bytes),
    .blk_last(column_blk[2].last),
    .blk_stream(column_blk[2].stream),
    .blk_slot(column_blk[2].slot),
    .blk_credit(slice_status[5].blk_credit),
    .out_pending(slice_status[5].out_pending),
    .out_valid(slice_out_valid[5]),
    .out_data(slice_out[5].data),
    .out_bytes(slice_out[5].bytes),
    .out_last(slice_out[5].last),
    .out_error(slice_out[5].error),
    .out_stream(slice_out[5].stream),
    .spill_pending(slice_request[5].spill_pending),
    .spill_valid(slice_spill_valid[5]),
    .spill_data(slice_spill[5].data),
    .spill_stream(slice_spill[5].stream),
    .spill_row(slice_spill[5].row),
    .spill_half(slice_spill[5].half),
    .spill_last(slice_spill[5].last),
    .fill_req_valid(slice_request[5].fill_valid),
    .fill_req_stream(slice_request[5].fill_stream),
    .fill_req_row(slice_request[5].fill_row),
    .fill_valid(fill_valid_tap[5]),
    .fill_data(column_fill[2].data),
    .fill_row(column_fill[2].row),
    .fill_half(column_fill[2].half),
    .ctl_out_credit(slice_credit[5][2]),
    .ctl_spill_credit(slice_credit[5][1]),
    .ctl_req_credit(slice_credit[5][0]),
    .ctl_release(slice_release[5]),
    .ctl_release_slot(column_release_slot[2]),
    .stat_block_done(slice_status[5].block_done),
    .stat_stream(slice_status[5].stream),
    .stat_frame_open(slice_status[5].frame_open),
    .stat_error(slice_status[5].error),
    .stat_swap_done(slice_status[5].swap_done),
    .stat_swap_cycles(slice_status[5].swap_cycles),
    .stat_copy_busy(slice_status[5].copy_busy),
    .stat_copy_bytes(slice_status[5].copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 5 +: 4]),
    .scan_out(scan_out[4 * 5 +: 4])
  );

  sce_slice u_slice_6 (
    .clk(clk),
    .rst_n(column_rst_n[4]),
    .blk_valid(blk_valid[6]),
    .blk_data(column_blk[3].data),
    .blk_bytes(column_blk[3].bytes),
    .blk_last(column_blk[3].last),
    .blk_stream(column_blk[3].stream),
    .blk_slot(column_blk[3].slot),
    .blk_credit(slice_status[6].blk_credit),
    .out_pending(slice_status[6].out_pending),
    .out_valid(slice_out_valid[6]),
    .out_data(slice_out[6].data),
    .out_bytes(slice_out[6].bytes),
    .out_last(slice_out[6].last),
    .out_error(slice_out[6].error),
    .out_stream(slice_out[6].stream),
    .spill_pending(slice_request[6].spill_pending),
    .spill_valid(slice_spill_valid[6]),
    .spill_data(slice_spill[6].data),
    .spill_stream(slice_spill[6].stream),
    .spill_row(slice_spill[6].row),
    .spill_half(slice_spill[6].half),
    .spill_last(slice_spill[6].last),
    .fill_req_valid(slice_request[6].fill_valid),
    .fill_req_stream(slice_request[6].fill_stream),
    .fill_req_row(slice_request[6].fill_row),
    .fill_valid(fill_valid_tap[6]),
    .fill_data(column_fill[3].data),
    .fill_row(column_fill[3].row),
    .fill_half(column_fill[3].half),
    .ctl_out_credit(slice_credit[6][2]),
    .ctl_spill_credit(slice_credit[6][1]),
    .ctl_req_credit(slice_credit[6][0]),
    .ctl_release(slice_release[6]),
    .ctl_release_slot(column_release_slot[3]),
    .stat_block_done(slice_status[6].block_done),
    .stat_stream(slice_status[6].stream),
    .stat_frame_open(slice_status[6].frame_open),
    .stat_error(slice_status[6].error),
    .stat_swap_done(slice_status[6].swap_done),
    .stat_swap_cycles(slice_status[6].swap_cycles),
    .stat_copy_busy(slice_status[6].copy_busy),
    .stat_copy_bytes(slice_status[6].copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 6 +: 4]),
    .scan_out(scan_out[4 * 6 +: 4])
  );

  sce_slice u_slice_7 (
    .clk(clk),
    .rst_n(column_rst_n[4]),
    .blk_valid(blk_valid[7]),
    .blk_data(column_blk[3].data),
    .blk_bytes(column_blk[3].bytes),
    .blk_last(column_blk[3].last),
    .blk_stream(column_blk[3].stream),
    .blk_slot(column_blk[3].slot),
    .blk_credit(slice_status[7].blk_credit),
    .out_pending(slice_status[7].out_pending),
    .out_valid(slice_out_valid[7]),
    .out_data(slice_out[7].data),
    .out_bytes(slice_out[7].bytes),
    .out_last(slice_out[7].last),
    .out_error(slice_out[7].error),
    .out_stream(slice_out[7].stream),
    .spill_pending(slice_request[7].spill_pending),
    .spill_valid(slice_spill_valid[7]),
    .spill_data(slice_spill[7].data),
    .spill_stream(slice_spill[7].stream),
    .spill_row(slice_spill[7].row),
    .spill_half(slice_spill[7].half),
    .spill_last(slice_spill[7].last),
    .fill_req_valid(slice_request[7].fill_valid),
    .fill_req_stream(slice_request[7].fill_stream),
    .fill_req_row(slice_request[7].fill_row),
    .fill_valid(fill_valid_tap[7]),
    .fill_data(column_fill[3].data),
    .fill_row(column_fill[3].row),
    .fill_half(column_fill[3].half),
    .ctl_out_credit(slice_credit[7][2]),
    .ctl_spill_credit(slice_credit[7][1]),
    .ctl_req_credit(slice_credit[7][0]),
    .ctl_release(slice_release[7]),
    .ctl_release_slot(column_release_slot[3]),
    .stat_block_done(slice_status[7].block_done),
    .stat_stream(slice_status[7].stream),
    .stat_frame_open(slice_status[7].frame_open),
    .stat_error(slice_status[7].error),
    .stat_swap_done(slice_status[7].swap_done),
    .stat_swap_cycles(slice_status[7].swap_cycles),
    .stat_copy_busy(slice_status[7].copy_busy),
    .stat_copy_bytes(slice_status[7].copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 7 +: 4]),
    .scan_out(scan_out[4 * 7 +: 4])
  );

endmodule
