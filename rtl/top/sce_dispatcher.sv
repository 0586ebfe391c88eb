// Block dispatcher
module sce_dispatcher
  import sce_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Oldest input beat
  input  logic head_valid,
  input  logic [5:0] head_bytes,
  input  logic head_last,
  input  logic head_first,
  input  logic [5:0] head_stream,
  input  logic head_config,
  output logic data_pop,

  // Route from the directory
  output logic resolve_valid,
  output logic [5:0] resolve_stream,
  input  logic resolve_done,
  input  logic resolve_accept,
  input  logic [2:0] resolve_slice,
  input  logic [2:0] resolve_slot,

  // Staging-ring credits returned by the slices, and units they finished
  input  logic [SLICES-1:0] blk_credit,
  input  logic [SLICES-1:0] unit_done,

  // Dispatch control toward the first column; the beat itself comes from the parser's head
  output logic disp_valid,
  output logic [2:0] disp_slice,
  output logic [5:0] disp_stream,
  output logic [2:0] disp_slot
);

  localparam int PACKET_SLOTS = 16;

  logic route_valid_q;
  logic [2:0] route_slice_q;
  logic [2:0] route_slot_q;
  logic [5:0] route_stream_q;
  logic [SLICES-1:0][9:0] credits_q;
  logic [SLICES-1:0][4:0] packets_q;
  logic [SLICES-1:0] ready_q;
  logic [SLICES-1:0] open_ready_q;
  logic data_head;
  logic short_tail;
  logic routed;
  logic send;

  assign data_head = head_valid & ~head_config;

  // Route the packet at its first beat, then send its beats
  assign resolve_valid = data_head & ~route_valid_q;
  assign resolve_stream = head_stream;
  assign routed = resolve_done & resolve_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid_q <= 1'b0;
    end else if (routed) begin
      route_valid_q <= 1'b1;
    end else if (send & head_last) begin
      route_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (routed) begin
      route_slice_q <= resolve_slice;
      route_slot_q <= resolve_slot;
      route_stream_q <= head_stream;
    end
  end

  // Count ring credits and unfinished packets of each slice. Whether a slice can take a beat,
  // or a new packet, is kept in flops for the next cycle, so that the send decision is short.
  // A later beat of three bytes or fewer opens no ring entry, so it goes even without a credit.
  // The count then reads -1 until the slice returns that beat's credit at once.
  for (genvar k = 0; k < SLICES; k++) begin : gen_slice
    logic spend;
    logic opening;
    logic [9:0] credits_next;
    logic [4:0] packets_next;

    assign spend = send & (route_slice_q == 3'(k));
    assign opening = spend & head_first;
    assign credits_next = credits_q[k] - 10'(spend) + 10'(blk_credit[k]);
    assign packets_next = packets_q[k] + 5'(opening) - 5'(unit_done[k]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits_q[k] <= 10'(sce_pkg::RING_ENTRIES);
        packets_q[k] <= '0;
        ready_q[k] <= 1'b0;
        open_ready_q[k] <= 1'b0;
      end else begin
        credits_q[k] <= credits_next;
        packets_q[k] <= packets_next;
        ready_q[k] <= ~credits_next[9] & (credits_next != 10'd0);
        open_ready_q[k] <= ~credits_next[9] & (credits_next != 10'd0) & (packets_next != 5'(PACKET_SLOTS));
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(blk_credit[k] & ~spend & (credits_q[k] == 10'(sce_pkg::RING_ENTRIES))));
      end
    end
  end

  // Hold a packet's first beat while its slice has a full packet queue
  assign short_tail = head_bytes <= 6'd3;
  assign send = data_head & route_valid_q & (head_first ? open_ready_q[route_slice_q] : (ready_q[route_slice_q] | short_tail));
  assign data_pop = send;

  assign disp_valid = send;
  assign disp_slice = route_slice_q;
  assign disp_stream = route_stream_q;
  assign disp_slot = route_slot_q;

  // Check that every routed packet starts with its first beat
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(resolve_valid & ~head_first));
    end
  end

endmodule
