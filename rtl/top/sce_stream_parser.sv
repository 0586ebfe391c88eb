// Compressed input parser
module sce_stream_parser
  import sce_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_open,

  // Compressed input
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic [5:0] s_axis_tid,
  input  logic s_axis_tuser,

  // Oldest beat held
  output logic head_valid,
  output logic [255:0] head_data,
  output logic [5:0] head_bytes,
  output logic head_last,
  output logic head_first,
  output logic [5:0] head_stream,
  output logic head_config,
  input  logic head_pop
);

  typedef struct packed {
    logic [255:0] data;
    logic [5:0] bytes;
    logic last;
    logic first;
    logic [5:0] stream;
    logic config_beat;
  } input_beat_t;

  input_beat_t incoming;
  input_beat_t head;
  logic push;
  logic empty;
  logic full;
  logic [1:0] count;
  logic in_packet_q;

  // Count the bytes of a contiguous keep mask
  function automatic logic [5:0] keep_bytes(input logic [31:0] keep);
    logic [5:0] bytes;
    bytes = '0;
    bytes[5] = keep[31];
    for (int k = 0; k < 5; k++) begin
      for (int m = 0; m < 32; m += (2 << k)) begin
        bytes[k] = bytes[k] | (keep[m + (1 << k) - 1] & ~keep[m + (2 << k) - 1]);
      end
    end
    return bytes;
  endfunction

  // Accept a beat while the two-entry buffer has room; ready is a flop so the port path stays short
  assign s_axis_tready = port_open & ~full;
  assign push = s_axis_tvalid & s_axis_tready;

  assign incoming.data = s_axis_tdata;
  assign incoming.bytes = keep_bytes(s_axis_tkeep);
  assign incoming.last = s_axis_tlast;
  assign incoming.first = ~in_packet_q;
  assign incoming.stream = s_axis_tid;
  assign incoming.config_beat = s_axis_tuser;

  // Track packet boundaries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
    end else if (push) begin
      in_packet_q <= ~s_axis_tlast;
    end
  end

  sce_receive_fifo #(
    .WIDTH(271),
    .DEPTH(2),
    .COUNT_BITS(2)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(incoming),
    .pop(head_pop),
    .head(head),
    .empty(empty),
    .full(full),
    .count(count)
  );

  assign head_valid = ~empty;
  assign head_data = head.data;
  assign head_bytes = head.bytes;
  assign head_last = head.last;
  assign head_first = head.first;
  assign head_stream = head.stream;
  assign head_config = head.config_beat;

endmodule
