// Output collector
module sce_output_collector
  import sce_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic port_open,

  // Output bus from the first column, inverted
  input  logic bus_valid,
  input  output_beat_t bus_beat_n,

  // Slices with a block ready, and their credits
  input  logic [SLICES-1:0] out_pending,
  output logic [SLICES-1:0] out_credit,
  output logic [SLICES-1:0] out_idle,

  // Register responses
  input  logic resp_valid,
  input  logic [31:0] resp_value,
  input  logic [11:0] resp_address,
  input  logic resp_last,
  input  logic [5:0] resp_stream,
  output logic resp_ready,

  // Decompressed output
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic [5:0] m_axis_tid,
  output logic [1:0] m_axis_tuser
);

  localparam int FIFO_DEPTH = OUT_BEATS - 1;

  typedef struct packed {
    output_beat_t beat_n;
    logic [2:0] slice;
  } entry_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] keep;
    logic last;
    logic [5:0] stream;
    logic [1:0] user;
    logic from_slice;
    logic [2:0] slice;
  } port_beat_t;

  entry_t incoming;
  entry_t head;
  output_beat_t head_beat;
  logic fifo_empty;
  logic fifo_full;
  logic [SLOT_BITS-1:0] fifo_count;

  logic serving;
  logic serving_response;
  logic [2:0] serve_slice;
  logic select_valid;
  logic [2:0] select_slice;

  logic port_valid_q;
  port_beat_t port_n_q;
  port_beat_t port_d;
  logic port_clk;
  logic port_gate_enable;
  logic accepted;
  logic port_free;
  logic load_block;
  logic load_response;
  logic [SLOT_BITS-1:0] held;
  logic [SLICES-1:0][3:0] blocks_q;

  // Serve whole blocks, one slice at a time
  assign held = fifo_count + SLOT_BITS'(port_valid_q);

  sce_credit_arbiter #(
    .SLOTS(OUT_SLOTS),
    .BEATS(OUT_BEATS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .pending(out_pending),
    .extra_request(resp_valid),
    .extra_done(load_response & resp_last),
    .arrive(bus_valid),
    .arrive_last(~bus_beat_n.last),
    .held(held),
    .credit(out_credit),
    .serving(serving),
    .serving_extra(serving_response),
    .serve_slice(serve_slice),
    .select_valid(select_valid),
    .select_slice(select_slice)
  );

  // Buffer the beats in flight, still inverted
  assign incoming.beat_n = bus_beat_n;
  assign incoming.slice = serve_slice;

  sce_receive_fifo #(
    .WIDTH(OUTPUT_BEAT_BITS + 3),
    .DEPTH(FIFO_DEPTH),
    .COUNT_BITS(SLOT_BITS)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(bus_valid),
    .push_data(incoming),
    .pop(load_block),
    .head(head),
    .empty(fifo_empty),
    .full(fifo_full),
    .count(fifo_count)
  );

  // Refill the port register from the FIFO, or with a response between blocks
  assign accepted = port_valid_q & m_axis_tready & port_open;
  assign port_free = ~port_valid_q | accepted;
  assign load_block = port_free & ~fifo_empty;
  assign load_response = port_free & fifo_empty & serving_response & resp_valid;
  assign resp_ready = load_response;

  assign head_beat = ~head.beat_n;

  always_comb begin
    port_d = '0;
    if (!fifo_empty) begin
      for (int i = 0; i < 32; i++) begin
        port_d.keep[i] = head_beat.error ? (i == 0) : (head_beat.bytes > 6'(i));
      end
      for (int i = 0; i < 32; i++) begin
        port_d.data[8 * i +: 8] = head_beat.data[8 * i +: 8] & {8{port_d.keep[i]}};
      end
      port_d.last = head_beat.last;
      port_d.stream = head_beat.stream;
      port_d.user = {head_beat.error, 1'b0};
      port_d.from_slice = 1'b1;
      port_d.slice = head.slice;
    end else begin
      port_d.data[31:0] = resp_value;
      port_d.data[43:32] = resp_address;
      port_d.keep = 32'h0000_00FF;
      port_d.last = resp_last;
      port_d.stream = resp_stream;
      port_d.user = 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else if (port_free) begin
      port_valid_q <= load_block | load_response;
    end
  end

  // The port register's clock gate opens whenever a load may come, whatever
  // m_axis_tready does, and tready selects the load at the register. With
  // tready in the gate's enable, the path from the port to the gate, which
  // the tree clocks about 260 ps ahead of the port register, missed setup
  // by 58.9 ps at SS after routing, the top's worst path. The register loads
  // on exactly the cycles that it did before: the gate's enable covers the
  // load (port_free implies ~port_valid_q | port_open), and the register
  // holds otherwise.
  assign port_gate_enable = ((~port_valid_q | port_open) & (~fifo_empty | (serving_response & resp_valid)))
                          | ~rst_n;

  sce_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_gate_enable),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  // Keep the port register inverted and invert it again at the ports. The kit's flip-flops
  // have only an inverted output, so this costs no inverter on the 297 port bits.
  // Clear the sideband bits in reset, so that they are known before the first beat
  always_ff @(posedge port_clk) begin
    if (load_block | load_response | ~rst_n) begin
      port_n_q <= ~port_d;
    end
    if (!rst_n) begin
      port_n_q.keep <= '1;
      port_n_q.last <= 1'b1;
      port_n_q.user <= '1;
    end
  end

  assign m_axis_tvalid = port_valid_q & port_open;
  assign m_axis_tdata = ~port_n_q.data;
  assign m_axis_tkeep = ~port_n_q.keep;
  assign m_axis_tlast = ~port_n_q.last;
  assign m_axis_tid = ~port_n_q.stream;
  assign m_axis_tuser = ~port_n_q.user;

  // Count each slice's blocks from selection until their last beat is accepted
  for (genvar k = 0; k < SLICES; k++) begin : gen_blocks
    logic started;
    logic finished;

    assign started = select_valid & (select_slice == 3'(k));
    assign finished = accepted & ~port_n_q.last & ~port_n_q.from_slice & (~port_n_q.slice == 3'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        blocks_q[k] <= '0;
      end else begin
        blocks_q[k] <= blocks_q[k] + 4'(started) - 4'(finished);
      end
    end

    assign out_idle[k] = ~out_pending[k] & (blocks_q[k] == 4'd0);
  end

endmodule
