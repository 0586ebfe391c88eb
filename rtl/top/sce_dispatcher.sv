// Block dispatcher
module sce_dispatcher
  import sce_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Oldest input beat
  input  logic head_valid,
  input  logic [255:0] head_data,
  input  logic [5:0] head_bytes,
  input  logic head_last,
  input  logic head_first,
  input  logic [5:0] head_stream,
  input  logic head_config,
  output logic data_pop,

  // Route from the directory
  output logic resolve_valid,
  output logic [5:0] resolve_stream,
  input  logic resolve_ready,
  input  logic [2:0] resolve_slice,
  input  logic [2:0] resolve_slot,

  // Staging-ring credits returned by the slices, and units they finished
  input  logic [SLICES-1:0] blk_credit,
  input  logic [SLICES-1:0] unit_done,

  // Dispatch bus toward the first column
  output logic disp_valid,
  output logic [2:0] disp_slice,
  output block_beat_t disp_beat
);

  logic route_valid_q;
  logic [2:0] route_slice_q;
  logic [2:0] route_slot_q;
  logic [5:0] route_stream_q;
  logic [SLICES-1:0][8:0] credits_q;
  logic [SLICES-1:0] has_credit;
  logic [SLICES-1:0][4:0] packets_q;
  logic [SLICES-1:0] has_packet_slot;
  logic data_head;
  logic send;

  assign data_head = head_valid & ~head_config;

  // Route the packet in its first cycle, then send its beats
  assign resolve_valid = data_head & ~route_valid_q;
  assign resolve_stream = head_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid_q <= 1'b0;
    end else if (resolve_valid & resolve_ready) begin
      route_valid_q <= 1'b1;
    end else if (send & head_last) begin
      route_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_valid & resolve_ready) begin
      route_slice_q <= resolve_slice;
      route_slot_q <= resolve_slot;
      route_stream_q <= resolve_stream;
    end
  end

  // Send a beat only with a ring credit of its slice
  for (genvar k = 0; k < SLICES; k++) begin : gen_credit
    logic spend;

    assign has_credit[k] = (credits_q[k] != 9'd0);
    assign spend = send & (route_slice_q == 3'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_q[k] <= 9'(sce_pkg::RING_ENTRIES);
      end else begin
        credits_q[k] <= credits_q[k] - 9'(spend) + 9'(blk_credit[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(blk_credit[k] & ~spend & (credits_q[k] == 9'(sce_pkg::RING_ENTRIES))));
      end
    end
  end

  // Hold a packet's first beat while its slice has a full packet queue
  localparam int PACKET_SLOTS = 16;

  for (genvar k = 0; k < SLICES; k++) begin : gen_packets
    logic opening;

    assign has_packet_slot[k] = (packets_q[k] != 5'(PACKET_SLOTS));
    assign opening = send & head_first & (route_slice_q == 3'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        packets_q[k] <= '0;
      end else begin
        packets_q[k] <= packets_q[k] + 5'(opening) - 5'(unit_done[k]);
      end
    end
  end

  assign send = data_head & route_valid_q & has_credit[route_slice_q] & (~head_first | has_packet_slot[route_slice_q]);
  assign data_pop = send;

  assign disp_valid = send;
  assign disp_slice = route_slice_q;
  assign disp_beat.data = head_data;
  assign disp_beat.bytes = head_bytes;
  assign disp_beat.last = head_last;
  assign disp_beat.stream = route_stream_q;
  assign disp_beat.slot = route_slot_q;

  // Check that every routed packet starts with its first beat
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(resolve_valid & ~head_first));
    end
  end

endmodule
