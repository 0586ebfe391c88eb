// Whole-block credit arbiter
module sce_credit_arbiter
  import sce_top_pkg::*;
#(
  parameter int SLOTS = 10,
  parameter int BEATS = 12
) (
  input  logic clk,
  input  logic rst_n,

  // Requests: slices with a block waiting, and an optional local source
  input  logic [SLICES-1:0] pending,
  input  logic extra_request,
  input  logic extra_done,

  // Beats arriving from the bus, and slots holding beats in the buffer
  input  logic arrive,
  input  logic arrive_last,
  input  logic [SLOT_BITS-1:0] held,

  // Credits toward the slices
  output logic [SLICES-1:0] credit,

  // Current owner of the bus
  output logic serving,
  output logic serving_extra,
  output logic [2:0] serve_slice,
  output logic select_valid,
  output logic [2:0] select_slice
);

  logic serving_q;
  logic extra_q;
  logic [2:0] slice_q;
  logic [SLOT_BITS-1:0] outstanding_q;
  logic [SLICES-1:0][SLOT_BITS-1:0] topup_q;
  logic [3:0] next_q;

  logic block_end;
  logic choose;
  logic issue;
  logic [8:0] request;
  logic [8:0] upper;
  logic [3:0] pick;
  logic pick_valid;

  // Lowest requester at or after the pointer, else the lowest one
  function automatic logic [3:0] lowest(input logic [8:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 8; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  assign block_end = serving_q & ~extra_q & arrive & arrive_last;
  assign choose = ~serving_q | block_end;

  // Rotate priority over the slices and the local source
  for (genvar k = 0; k < SLICES; k++) begin : gen_request
    assign request[k] = pending[k]
                      & (topup_q[k] == '0)
                      & ~(serving_q & ~extra_q & (slice_q == 3'(k)));
  end

  assign request[8] = extra_request;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      upper[i] = request[i] & (4'(i) >= next_q);
    end
  end

  assign pick_valid = (request != '0);
  assign pick = (upper != '0) ? lowest(upper) : lowest(request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving_q <= 1'b0;
      extra_q <= 1'b0;
      slice_q <= '0;
      next_q <= '0;
    end else if (choose) begin
      serving_q <= pick_valid;
      if (pick_valid) begin
        extra_q <= (pick == 4'd8);
        slice_q <= pick[2:0];
        next_q <= (pick == 4'd8) ? 4'd0 : pick + 4'd1;
      end
    end else if (extra_q & extra_done) begin
      serving_q <= 1'b0;
      extra_q <= 1'b0;
    end
  end

  assign select_valid = choose & pick_valid & (pick != 4'd8);
  assign select_slice = pick[2:0];

  // Credit one beat for each buffer entry that is neither holding a beat nor promised. Keep at
  // most SLOTS credits out, because the slice counts no more and drops exactly SLOTS spare ones.
  assign issue = serving_q & ~extra_q & ~block_end
               & (({1'b0, held} + {1'b0, outstanding_q}) < (SLOT_BITS + 1)'(BEATS))
               & (outstanding_q < SLOT_BITS'(SLOTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else if (block_end) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_q + SLOT_BITS'(issue) - SLOT_BITS'(arrive);
    end
  end

  // Top up every block to exactly its beats plus SLOTS credits, which the slice drops after its last beat
  for (genvar k = 0; k < SLICES; k++) begin : gen_topup
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        topup_q[k] <= '0;
      end else if (block_end & (slice_q == 3'(k))) begin
        topup_q[k] <= SLOT_BITS'(SLOTS) + SLOT_BITS'(1) - outstanding_q;
      end else if (topup_q[k] != '0) begin
        topup_q[k] <= topup_q[k] - SLOT_BITS'(1);
      end
    end

    assign credit[k] = (issue & (slice_q == 3'(k))) | (topup_q[k] != '0);
  end

  assign serving = serving_q;
  assign serving_extra = extra_q;
  assign serve_slice = slice_q;

  // Check that beats arrive only from the slice being served
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(arrive & ~(serving_q & ~extra_q)));
      assert (!(arrive & (outstanding_q == '0)));
    end
  end

endmodule
