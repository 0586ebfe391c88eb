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
  logic [COLUMNS-1:0] column_rst_n;
  logic west_rst_n;
  logic east_rst_n;
  logic west_open;
  logic east_open;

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
  logic resolve_ready;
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

  // Bus links; link c is on the west side of column c
  logic [COLUMNS:0] disp_link_valid;
  logic [COLUMNS:0][2:0] disp_link_slice;
  block_beat_t [COLUMNS:0] disp_link_beat;
  logic [COLUMNS:0] fill_link_valid;
  logic [COLUMNS:0][2:0] fill_link_slice;
  fill_beat_t [COLUMNS:0] fill_link_beat;
  logic [COLUMNS:0] out_link_valid;
  output_beat_t [COLUMNS:0] out_link_beat;
  logic [COLUMNS:0] spill_link_valid;
  spill_beat_t [COLUMNS:0] spill_link_beat;

  // Credits, releases, status and requests
  logic [SLICES-1:0] out_credit;
  logic [SLICES-1:0] spill_credit;
  logic [SLICES-1:0] req_credit;
  logic release_valid;
  logic [2:0] release_slice;
  logic [2:0] release_slot;
  status_lane_t [SLICES-1:0] status;
  request_lane_t [COLUMNS:0][SLICES-1:0] request_link;

  // Slice ports
  slice_in_t [SLICES-1:0] to_slice;
  slice_out_t [SLICES-1:0] from_slice;

  logic [SLICES-1:0] out_pending;
  logic [SLICES-1:0] blk_credit;
  logic [SLICES-1:0] unit_done;

  sce_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .column_rst_n(column_rst_n),
    .west_rst_n(west_rst_n),
    .east_rst_n(east_rst_n),
    .west_open(west_open),
    .east_open(east_open)
  );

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
    .head_data(head_data),
    .head_bytes(head_bytes),
    .head_last(head_last),
    .head_first(head_first),
    .head_stream(head_stream),
    .head_config(head_config),
    .data_pop(data_pop),
    .resolve_valid(resolve_valid),
    .resolve_stream(resolve_stream),
    .resolve_ready(resolve_ready),
    .resolve_slice(resolve_slice),
    .resolve_slot(resolve_slot),
    .blk_credit(blk_credit),
    .unit_done(unit_done),
    .disp_valid(disp_link_valid[0]),
    .disp_slice(disp_link_slice[0]),
    .disp_beat(disp_link_beat[0])
  );

  sce_stream_directory u_stream_directory (
    .clk(clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .resolve_valid(resolve_valid),
    .resolve_stream(resolve_stream),
    .resolve_ready(resolve_ready),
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
    .scan_en(scan_en),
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
    .bus_beat(out_link_beat[0]),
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
    .rst_n(east_rst_n),
    .scan_en(scan_en),
    .port_open(east_open),
    .tail_base(tail_base),
    .spill_in_valid(spill_link_valid[COLUMNS]),
    .spill_in_beat(spill_link_beat[COLUMNS]),
    .request(request_link[COLUMNS]),
    .spill_credit(spill_credit),
    .req_credit(req_credit),
    .fill_out_valid(fill_link_valid[COLUMNS]),
    .fill_out_slice(fill_link_slice[COLUMNS]),
    .fill_out_beat(fill_link_beat[COLUMNS]),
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
    .fill_data(fill_data),
    .fill_last(fill_last),
    .spill_open(spill_open),
    .fill_busy(fill_busy),
    .fill_stream(fill_stream)
  );

  // Tie off the open ends of the buses and lanes
  assign out_link_valid[COLUMNS] = 1'b0;
  assign out_link_beat[COLUMNS] = '0;
  assign spill_link_valid[0] = 1'b0;
  assign spill_link_beat[0] = '0;
  assign request_link[0] = '0;

  // Column stages, west to east
  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    sce_column_stage #(
      .COLUMN(c)
    ) u_column (
      .clk(clk),
      .rst_n(column_rst_n[c]),
      .scan_en(scan_en),
      .disp_in_valid(disp_link_valid[c]),
      .disp_in_slice(disp_link_slice[c]),
      .disp_in_beat(disp_link_beat[c]),
      .disp_out_valid(disp_link_valid[c + 1]),
      .disp_out_slice(disp_link_slice[c + 1]),
      .disp_out_beat(disp_link_beat[c + 1]),
      .fill_in_valid(fill_link_valid[c + 1]),
      .fill_in_slice(fill_link_slice[c + 1]),
      .fill_in_beat(fill_link_beat[c + 1]),
      .fill_out_valid(fill_link_valid[c]),
      .fill_out_slice(fill_link_slice[c]),
      .fill_out_beat(fill_link_beat[c]),
      .outb_in_valid(out_link_valid[c + 1]),
      .outb_in_beat(out_link_beat[c + 1]),
      .outb_out_valid(out_link_valid[c]),
      .outb_out_beat(out_link_beat[c]),
      .spill_in_valid(spill_link_valid[c]),
      .spill_in_beat(spill_link_beat[c]),
      .spill_out_valid(spill_link_valid[c + 1]),
      .spill_out_beat(spill_link_beat[c + 1]),
      .out_credit(out_credit),
      .spill_credit(spill_credit),
      .req_credit(req_credit),
      .release_valid(release_valid),
      .release_slice(release_slice),
      .release_slot(release_slot),
      .north_status(status[2 * c]),
      .south_status(status[2 * c + 1]),
      .request_in(request_link[c]),
      .request_out(request_link[c + 1]),
      .to_north(to_slice[2 * c]),
      .to_south(to_slice[2 * c + 1]),
      .from_north(from_slice[2 * c]),
      .from_south(from_slice[2 * c + 1])
    );
  end

  // Scan chains of the top are inserted after synthesis
  assign scan_out[35:32] = 4'd0;

  // Slices, two to a column

  sce_slice u_slice_0 (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .blk_valid(to_slice[0].blk_valid),
    .blk_data(to_slice[0].blk.data),
    .blk_bytes(to_slice[0].blk.bytes),
    .blk_last(to_slice[0].blk.last),
    .blk_stream(to_slice[0].blk.stream),
    .blk_slot(to_slice[0].blk.slot),
    .blk_credit(from_slice[0].status.blk_credit),
    .out_pending(from_slice[0].status.out_pending),
    .out_valid(from_slice[0].out_valid),
    .out_data(from_slice[0].out.data),
    .out_bytes(from_slice[0].out.bytes),
    .out_last(from_slice[0].out.last),
    .out_error(from_slice[0].out.error),
    .out_stream(from_slice[0].out.stream),
    .spill_pending(from_slice[0].request.spill_pending),
    .spill_valid(from_slice[0].spill_valid),
    .spill_data(from_slice[0].spill.data),
    .spill_stream(from_slice[0].spill.stream),
    .spill_row(from_slice[0].spill.row),
    .spill_half(from_slice[0].spill.half),
    .spill_last(from_slice[0].spill.last),
    .fill_req_valid(from_slice[0].request.fill_valid),
    .fill_req_stream(from_slice[0].request.fill_stream),
    .fill_req_row(from_slice[0].request.fill_row),
    .fill_valid(to_slice[0].fill_valid),
    .fill_data(to_slice[0].fill.data),
    .fill_row(to_slice[0].fill.row),
    .fill_half(to_slice[0].fill.half),
    .ctl_out_credit(to_slice[0].out_credit),
    .ctl_spill_credit(to_slice[0].spill_credit),
    .ctl_req_credit(to_slice[0].req_credit),
    .ctl_release(to_slice[0].release_valid),
    .ctl_release_slot(to_slice[0].release_slot),
    .stat_block_done(from_slice[0].status.block_done),
    .stat_stream(from_slice[0].status.stream),
    .stat_frame_open(from_slice[0].status.frame_open),
    .stat_error(from_slice[0].status.error),
    .stat_swap_done(from_slice[0].status.swap_done),
    .stat_swap_cycles(from_slice[0].status.swap_cycles),
    .stat_copy_busy(from_slice[0].status.copy_busy),
    .stat_copy_bytes(from_slice[0].status.copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 0 +: 4]),
    .scan_out(scan_out[4 * 0 +: 4])
  );

  sce_slice u_slice_1 (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .blk_valid(to_slice[1].blk_valid),
    .blk_data(to_slice[1].blk.data),
    .blk_bytes(to_slice[1].blk.bytes),
    .blk_last(to_slice[1].blk.last),
    .blk_stream(to_slice[1].blk.stream),
    .blk_slot(to_slice[1].blk.slot),
    .blk_credit(from_slice[1].status.blk_credit),
    .out_pending(from_slice[1].status.out_pending),
    .out_valid(from_slice[1].out_valid),
    .out_data(from_slice[1].out.data),
    .out_bytes(from_slice[1].out.bytes),
    .out_last(from_slice[1].out.last),
    .out_error(from_slice[1].out.error),
    .out_stream(from_slice[1].out.stream),
    .spill_pending(from_slice[1].request.spill_pending),
    .spill_valid(from_slice[1].spill_valid),
    .spill_data(from_slice[1].spill.data),
    .spill_stream(from_slice[1].spill.stream),
    .spill_row(from_slice[1].spill.row),
    .spill_half(from_slice[1].spill.half),
    .spill_last(from_slice[1].spill.last),
    .fill_req_valid(from_slice[1].request.fill_valid),
    .fill_req_stream(from_slice[1].request.fill_stream),
    .fill_req_row(from_slice[1].request.fill_row),
    .fill_valid(to_slice[1].fill_valid),
    .fill_data(to_slice[1].fill.data),
    .fill_row(to_slice[1].fill.row),
    .fill_half(to_slice[1].fill.half),
    .ctl_out_credit(to_slice[1].out_credit),
    .ctl_spill_credit(to_slice[1].spill_credit),
    .ctl_req_credit(to_slice[1].req_credit),
    .ctl_release(to_slice[1].release_valid),
    .ctl_release_slot(to_slice[1].release_slot),
    .stat_block_done(from_slice[1].status.block_done),
    .stat_stream(from_slice[1].status.stream),
    .stat_frame_open(from_slice[1].status.frame_open),
    .stat_error(from_slice[1].status.error),
    .stat_swap_done(from_slice[1].status.swap_done),
    .stat_swap_cycles(from_slice[1].status.swap_cycles),
    .stat_copy_busy(from_slice[1].status.copy_busy),
    .stat_copy_bytes(from_slice[1].status.copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 1 +: 4]),
    .scan_out(scan_out[4 * 1 +: 4])
  );

  sce_slice u_slice_2 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .blk_valid(to_slice[2].blk_valid),
    .blk_data(to_slice[2].blk.data),
    .blk_bytes(to_slice[2].blk.bytes),
    .blk_last(to_slice[2].blk.last),
    .blk_stream(to_slice[2].blk.stream),
    .blk_slot(to_slice[2].blk.slot),
    .blk_credit(from_slice[2].status.blk_credit),
    .out_pending(from_slice[2].status.out_pending),
    .out_valid(from_slice[2].out_valid),
    .out_data(from_slice[2].out.data),
    .out_bytes(from_slice[2].out.bytes),
    .out_last(from_slice[2].out.last),
    .out_error(from_slice[2].out.error),
    .out_stream(from_slice[2].out.stream),
    .spill_pending(from_slice[2].request.spill_pending),
    .spill_valid(from_slice[2].spill_valid),
    .spill_data(from_slice[2].spill.data),
    .spill_stream(from_slice[2].spill.stream),
    .spill_row(from_slice[2].spill.row),
    .spill_half(from_slice[2].spill.half),
    .spill_last(from_slice[2].spill.last),
    .fill_req_valid(from_slice[2].request.fill_valid),
    .fill_req_stream(from_slice[2].request.fill_stream),
    .fill_req_row(from_slice[2].request.fill_row),
    .fill_valid(to_slice[2].fill_valid),
    .fill_data(to_slice[2].fill.data),
    .fill_row(to_slice[2].fill.row),
    .fill_half(to_slice[2].fill.half),
    .ctl_out_credit(to_slice[2].out_credit),
    .ctl_spill_credit(to_slice[2].spill_credit),
    .ctl_req_credit(to_slice[2].req_credit),
    .ctl_release(to_slice[2].release_valid),
    .ctl_release_slot(to_slice[2].release_slot),
    .stat_block_done(from_slice[2].status.block_done),
    .stat_stream(from_slice[2].status.stream),
    .stat_frame_open(from_slice[2].status.frame_open),
    .stat_error(from_slice[2].status.error),
    .stat_swap_done(from_slice[2].status.swap_done),
    .stat_swap_cycles(from_slice[2].status.swap_cycles),
    .stat_copy_busy(from_slice[2].status.copy_busy),
    .stat_copy_bytes(from_slice[2].status.copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 2 +: 4]),
    .scan_out(scan_out[4 * 2 +: 4])
  );

  sce_slice u_slice_3 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .blk_valid(to_slice[3].blk_valid),
    .blk_data(to_slice[3].blk.data),
    .blk_bytes(to_slice[3].blk.bytes),
    .blk_last(to_slice[3].blk.last),
    .blk_stream(to_slice[3].blk.stream),
    .blk_slot(to_slice[3].blk.slot),
    .blk_credit(from_slice[3].status.blk_credit),
    .out_pending(from_slice[3].status.out_pending),
    .out_valid(from_slice[3].out_valid),
    .out_data(from_slice[3].out.data),
    .out_bytes(from_slice[3].out.bytes),
    .out_last(from_slice[3].out.last),
    .out_error(from_slice[3].out.error),
    .out_stream(from_slice[3].out.stream),
    .spill_pending(from_slice[3].request.spill_pending),
    .spill_valid(from_slice[3].spill_valid),
    .spill_data(from_slice[3].spill.data),
    .spill_stream(from_slice[3].spill.stream),
    .spill_row(from_slice[3].spill.row),
    .spill_half(from_slice[3].spill.half),
    .spill_last(from_slice[3].spill.last),
    .fill_req_valid(from_slice[3].request.fill_valid),
    .fill_req_stream(from_slice[3].request.fill_stream),
    .fill_req_row(from_slice[3].request.fill_row),
    .fill_valid(to_slice[3].fill_valid),
    .fill_data(to_slice[3].fill.data),
    .fill_row(to_slice[3].fill.row),
    .fill_half(to_slice[3].fill.half),
    .ctl_out_credit(to_slice[3].out_credit),
    .ctl_spill_credit(to_slice[3].spill_credit),
    .ctl_req_credit(to_slice[3].req_credit),
    .ctl_release(to_slice[3].release_valid),
    .ctl_release_slot(to_slice[3].release_slot),
    .stat_block_done(from_slice[3].status.block_done),
    .stat_stream(from_slice[3].status.stream),
    .stat_frame_open(from_slice[3].status.frame_open),
    .stat_error(from_slice[3].status.error),
    .stat_swap_done(from_slice[3].status.swap_done),
    .stat_swap_cycles(from_slice[3].status.swap_cycles),
    .stat_copy_busy(from_slice[3].status.copy_busy),
    .stat_copy_bytes(from_slice[3].status.copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 3 +: 4]),
    .scan_out(scan_out[4 * 3 +: 4])
  );

  sce_slice u_slice_4 (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .blk_valid(to_slice[4].blk_valid),
    .blk_data(to_slice[4].blk.data),
    .blk_bytes(to_slice[4].blk.bytes),
    .blk_last(to_slice[4].blk.last),
    .blk_stream(to_slice[4].blk.stream),
    .blk_slot(to_slice[4].blk.slot),
    .blk_credit(from_slice[4].status.blk_credit),
    .out_pending(from_slice[4].status.out_pending),
    .out_valid(from_slice[4].out_valid),
    .out_data(from_slice[4].out.data),
    .out_bytes(from_slice[4].out.bytes),
    .out_last(from_slice[4].out.last),
    .out_error(from_slice[4].out.error),
    .out_stream(from_slice[4].out.stream),
    .spill_pending(from_slice[4].request.spill_pending),
    .spill_valid(from_slice[4].spill_valid),
    .spill_data(from_slice[4].spill.data),
    .spill_stream(from_slice[4].spill.stream),
    .spill_row(from_slice[4].spill.row),
    .spill_half(from_slice[4].spill.half),
    .spill_last(from_slice[4].spill.last),
    .fill_req_valid(from_slice[4].request.fill_valid),
    .fill_req_stream(from_slice[4].request.fill_stream),
    .fill_req_row(from_slice[4].request.fill_row),
    .fill_valid(to_slice[4].fill_valid),
    .fill_data(to_slice[4].fill.data),
    .fill_row(to_slice[4].fill.row),
    .fill_half(to_slice[4].fill.half),
    .ctl_out_credit(to_slice[4].out_credit),
    .ctl_spill_credit(to_slice[4].spill_credit),
    .ctl_req_credit(to_slice[4].req_credit),
    .ctl_release(to_slice[4].release_valid),
    .ctl_release_slot(to_slice[4].release_slot),
    .stat_block_done(from_slice[4].status.block_done),
    .stat_stream(from_slice[4].status.stream),
    .stat_frame_open(from_slice[4].status.frame_open),
    .stat_error(from_slice[4].status.error),
    .stat_swap_done(from_slice[4].status.swap_done),
    .stat_swap_cycles(from_slice[4].status.swap_cycles),
    .stat_copy_busy(from_slice[4].status.copy_busy),
    .stat_copy_bytes(from_slice[4].status.copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 4 +: 4]),
    .scan_out(scan_out[4 * 4 +: 4])
  );

  sce_slice u_slice_5 (
    .clk(clk),
    .rst_n(column_rst_n[2]),
    .blk_valid(to_slice[5].blk_valid),
    .blk_data(to_slice[5].blk.data),
    .blk_bytes(to_slice[5].blk.bytes),
    .blk_last(to_slice[5].blk.last),
    .blk_stream(to_slice[5].blk.stream),
    .blk_slot(to_slice[5].blk.slot),
    .blk_credit(from_slice[5].status.blk_credit),
    .out_pending(from_slice[5].status.out_pending),
    .out_valid(from_slice[5].out_valid),
    .out_data(from_slice[5].out.data),
    .out_bytes(from_slice[5].out.bytes),
    .out_last(from_slice[5].out.last),
    .out_error(from_slice[5].out.error),
    .out_stream(from_slice[5].out.stream),
    .spill_pending(from_slice[5].request.spill_pending),
    .spill_valid(from_slice[5].spill_valid),
    .spill_data(from_slice[5].spill.data),
    .spill_stream(from_slice[5].spill.stream),
    .spill_row(from_slice[5].spill.row),
    .spill_half(from_slice[5].spill.half),
    .spill_last(from_slice[5].spill.last),
    .fill_req_valid(from_slice[5].request.fill_valid),
    .fill_req_stream(from_slice[5].request.fill_stream),
    .fill_req_row(from_slice[5].request.fill_row),
    .fill_valid(to_slice[5].fill_valid),
    .fill_data(to_slice[5].fill.data),
    .fill_row(to_slice[5].fill.row),
    .fill_half(to_slice[5].fill.half),
    .ctl_out_credit(to_slice[5].out_credit),
    .ctl_spill_credit(to_slice[5].spill_credit),
    .ctl_req_credit(to_slice[5].req_credit),
    .ctl_release(to_slice[5].release_valid),
    .ctl_release_slot(to_slice[5].release_slot),
    .stat_block_done(from_slice[5].status.block_done),
    .stat_stream(from_slice[5].status.stream),
    .stat_frame_open(from_slice[5].status.frame_open),
    .stat_error(from_slice[5].status.error),
    .stat_swap_done(from_slice[5].status.swap_done),
    .stat_swap_cycles(from_slice[5].status.swap_cycles),
    .stat_copy_busy(from_slice[5].status.copy_busy),
    .stat_copy_bytes(from_slice[5].status.copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 5 +: 4]),
    .scan_out(scan_out[4 * 5 +: 4])
  );

  sce_slice u_slice_6 (
    .clk(clk),
    .rst_n(column_rst_n[3]),
    .blk_valid(to_slice[6].blk_valid),
    .blk_data(to_slice[6].blk.data),
    .blk_bytes(to_slice[6].blk.bytes),
    .blk_last(to_slice[6].blk.last),
    .blk_stream(to_slice[6].blk.stream),
    .blk_slot(to_slice[6].blk.slot),
    .blk_credit(from_slice[6].status.blk_credit),
    .out_pending(from_slice[6].status.out_pending),
    .out_valid(from_slice[6].out_valid),
    .out_data(from_slice[6].out.data),
    .out_bytes(from_slice[6].out.bytes),
    .out_last(from_slice[6].out.last),
    .out_error(from_slice[6].out.error),
    .out_stream(from_slice[6].out.stream),
    .spill_pending(from_slice[6].request.spill_pending),
    .spill_valid(from_slice[6].spill_valid),
    .spill_data(from_slice[6].spill.data),
    .spill_stream(from_slice[6].spill.stream),
    .spill_row(from_slice[6].spill.row),
    .spill_half(from_slice[6].spill.half),
    .spill_last(from_slice[6].spill.last),
    .fill_req_valid(from_slice[6].request.fill_valid),
    .fill_req_stream(from_slice[6].request.fill_stream),
    .fill_req_row(from_slice[6].request.fill_row),
    .fill_valid(to_slice[6].fill_valid),
    .fill_data(to_slice[6].fill.data),
    .fill_row(to_slice[6].fill.row),
    .fill_half(to_slice[6].fill.half),
    .ctl_out_credit(to_slice[6].out_credit),
    .ctl_spill_credit(to_slice[6].spill_credit),
    .ctl_req_credit(to_slice[6].req_credit),
    .ctl_release(to_slice[6].release_valid),
    .ctl_release_slot(to_slice[6].release_slot),
    .stat_block_done(from_slice[6].status.block_done),
    .stat_stream(from_slice[6].status.stream),
    .stat_frame_open(from_slice[6].status.frame_open),
    .stat_error(from_slice[6].status.error),
    .stat_swap_done(from_slice[6].status.swap_done),
    .stat_swap_cycles(from_slice[6].status.swap_cycles),
    .stat_copy_busy(from_slice[6].status.copy_busy),
    .stat_copy_bytes(from_slice[6].status.copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 6 +: 4]),
    .scan_out(scan_out[4 * 6 +: 4])
  );

  sce_slice u_slice_7 (
    .clk(clk),
    .rst_n(column_rst_n[3]),
    .blk_valid(to_slice[7].blk_valid),
    .blk_data(to_slice[7].blk.data),
    .blk_bytes(to_slice[7].blk.bytes),
    .blk_last(to_slice[7].blk.last),
    .blk_stream(to_slice[7].blk.stream),
    .blk_slot(to_slice[7].blk.slot),
    .blk_credit(from_slice[7].status.blk_credit),
    .out_pending(from_slice[7].status.out_pending),
    .out_valid(from_slice[7].out_valid),
    .out_data(from_slice[7].out.data),
    .out_bytes(from_slice[7].out.bytes),
    .out_last(from_slice[7].out.last),
    .out_error(from_slice[7].out.error),
    .out_stream(from_slice[7].out.stream),
    .spill_pending(from_slice[7].request.spill_pending),
    .spill_valid(from_slice[7].spill_valid),
    .spill_data(from_slice[7].spill.data),
    .spill_stream(from_slice[7].spill.stream),
    .spill_row(from_slice[7].spill.row),
    .spill_half(from_slice[7].spill.half),
    .spill_last(from_slice[7].spill.last),
    .fill_req_valid(from_slice[7].request.fill_valid),
    .fill_req_stream(from_slice[7].request.fill_stream),
    .fill_req_row(from_slice[7].request.fill_row),
    .fill_valid(to_slice[7].fill_valid),
    .fill_data(to_slice[7].fill.data),
    .fill_row(to_slice[7].fill.row),
    .fill_half(to_slice[7].fill.half),
    .ctl_out_credit(to_slice[7].out_credit),
    .ctl_spill_credit(to_slice[7].spill_credit),
    .ctl_req_credit(to_slice[7].req_credit),
    .ctl_release(to_slice[7].release_valid),
    .ctl_release_slot(to_slice[7].release_slot),
    .stat_block_done(from_slice[7].status.block_done),
    .stat_stream(from_slice[7].status.stream),
    .stat_frame_open(from_slice[7].status.frame_open),
    .stat_error(from_slice[7].status.error),
    .stat_swap_done(from_slice[7].status.swap_done),
    .stat_swap_cycles(from_slice[7].status.swap_cycles),
    .stat_copy_busy(from_slice[7].status.copy_busy),
    .stat_copy_bytes(from_slice[7].status.copy_bytes),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[4 * 7 +: 4]),
    .scan_out(scan_out[4 * 7 +: 4])
  );

endmodule
