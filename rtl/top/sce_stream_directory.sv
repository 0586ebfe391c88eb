// Stream directory
module sce_stream_directory
  import sce_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Route lookup for the first beat of a data packet
  input  logic resolve_valid,
  input  logic [5:0] resolve_stream,
  output logic resolve_ready,
  output logic [2:0] resolve_slice,
  output logic [2:0] resolve_slot,

  // STREAM register read, formatted in the cycle after read_valid
  input  logic read_valid,
  input  logic [5:0] read_stream,
  output logic [31:0] read_value,

  // Unit results from the slices
  input  status_lane_t [SLICES-1:0] status,

  // Spill and fill state from the east end
  input  logic [STREAMS-1:0] spill_open,
  input  logic [SLICES-1:0] fill_busy,
  input  logic [SLICES-1:0][5:0] fill_stream,

  // Slices whose output is drained and accepted
  input  logic [SLICES-1:0] out_idle,

  // Slot release to a slice
  output logic release_valid,
  output logic [2:0] release_slice,
  output logic [2:0] release_slot
);

  typedef struct packed {
    logic bound;
    logic [2:0] slice;
    logic [2:0] slot;
    logic open;
    logic failed;
    logic [7:0] queued;
  } entry_t;

  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_ACTIVE = 3'd1;
  localparam logic [2:0] STATE_PARKED = 3'd2;
  localparam logic [2:0] STATE_SPILLING = 3'd3;
  localparam logic [2:0] STATE_FILLING = 3'd4;
  localparam logic [2:0] STATE_DRAINING = 3'd5;
  localparam logic [2:0] STATE_FAILED = 3'd6;

  entry_t [STREAMS-1:0] entry_q;
  logic [SLICES-1:0][7:0] slot_free_q;
  logic [SLICES-1:0][3:0] free_count_q;
  logic [SLICES-1:0][2:0] first_free_q;
  logic [2:0] best_slice_q;
  logic changed_q;

  logic [STREAMS-1:0] spill_open_q;
  logic [SLICES-1:0] fill_busy_q;
  logic [SLICES-1:0][5:0] fill_stream_q;

  entry_t read_entry_q;
  logic read_spill_q;
  logic [5:0] read_stream_q;

  logic [5:0] scan_q;
  logic candidate_q;
  logic [5:0] candidate_stream_q;
  logic [2:0] candidate_slice_q;
  logic [2:0] candidate_slot_q;

  logic [5:0] port_stream;
  entry_t port_entry;
  logic port_spill;
  logic scan_turn;
  logic freeable;
  logic accept;
  logic binding;
  logic [2:0] bind_slot;
  logic release_now;

  logic [STREAMS-1:0] done_hit;
  logic [SLICES-1:0] slice_open;
  logic [SLICES-1:0] slice_error;

  // One-hot decode of a stream number
  function automatic logic [STREAMS-1:0] stream_decode(input logic enable, input logic [5:0] stream);
    logic [7:0] low;
    logic [7:0] high;
    logic [STREAMS-1:0] onehot;
    for (int i = 0; i < 8; i++) begin
      low[i] = (stream[2:0] == 3'(i));
      high[i] = enable & (stream[5:3] == 3'(i));
    end
    for (int s = 0; s < STREAMS; s++) begin
      onehot[s] = high[s / 8] & low[s % 8];
    end
    return onehot;
  endfunction

  // Slice with the most free slots, ties to the lowest number
  function automatic logic [2:0] most_free(input logic [SLICES-1:0][3:0] counts);
    logic [SLICES-1:0] wins;
    logic [2:0] best;
    for (int k = 0; k < SLICES; k++) begin
      wins[k] = 1'b1;
      for (int j = 0; j < SLICES; j++) begin
        if (j < k) begin
          wins[k] = wins[k] & (counts[k] > counts[j]);
        end else if (j > k) begin
          wins[k] = wins[k] & (counts[k] >= counts[j]);
        end
      end
    end
    best = '0;
    for (int k = 0; k < SLICES; k++) begin
      best = best | ({3{wins[k]}} & 3'(k));
    end
    return best;
  endfunction

  // Lowest free slot
  function automatic logic [2:0] lowest_free(input logic [7:0] free);
    logic [2:0] slot;
    slot = '0;
    for (int i = 7; i >= 0; i--) begin
      if (free[i]) begin
        slot = 3'(i);
      end
    end
    return slot;
  endfunction

  // Share one read port: register reads first, then routes, then the free scan
  assign port_stream = read_valid ? read_stream : (resolve_valid ? resolve_stream : scan_q);

  always_comb begin
    port_entry = '0;
    port_spill = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (port_stream == 6'(s)) begin
        port_entry = port_entry | entry_q[s];
        port_spill = port_spill | spill_open_q[s];
      end
    end
  end
  assign scan_turn = ~read_valid & ~resolve_valid;

  // Route a packet, binding its stream when it has no slice yet
  assign bind_slot = first_free_q[best_slice_q];
  assign resolve_ready = resolve_valid & ~read_valid
                       & (port_entry.bound ? (port_entry.queued != 8'hFF) : ~changed_q);
  assign resolve_slice = port_entry.bound ? port_entry.slice : best_slice_q;
  assign resolve_slot = port_entry.bound ? port_entry.slot : bind_slot;
  assign accept = resolve_valid & resolve_ready;
  assign binding = accept & ~port_entry.bound;

  // Find a stream with nothing queued, no open frame, no spill and its slice's output accepted
  assign freeable = port_entry.bound
                  & (port_entry.queued == 8'h00)
                  & ~port_entry.open
                  & ~port_entry.failed
                  & ~port_spill
                  & out_idle[port_entry.slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_q <= '0;
      candidate_q <= 1'b0;
    end else begin
      candidate_q <= scan_turn & freeable;
      if (scan_turn) begin
        scan_q <= scan_q + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_stream_q <= scan_q;
    candidate_slice_q <= port_entry.slice;
    candidate_slot_q <= port_entry.slot;
  end

  // Release the candidate unless a packet of its stream is being routed now
  assign release_now = candidate_q & ~(resolve_valid & (resolve_stream == candidate_stream_q));
  assign release_valid = release_now;
  assign release_slice = candidate_slice_q;
  assign release_slot = candidate_slot_q;

  // Decode which streams finished a unit; each stream reports only from its own slice
  always_comb begin
    done_hit = '0;
    for (int k = 0; k < SLICES; k++) begin
      done_hit = done_hit | stream_decode(status[k].block_done, status[k].stream);
      slice_open[k] = status[k].frame_open;
      slice_error[k] = (status[k].error != 4'd0);
    end
  end

  // Update the entries; each field group loads under its own clock gate
  for (genvar s = 0; s < STREAMS; s++) begin : gen_entry
    logic take;
    logic free_it;
    logic open_now;
    logic error_now;
    logic bind_load;
    logic count_load;
    logic frame_load;
    logic bind_clk;
    logic count_clk;
    logic frame_clk;
    logic bound_q;
    logic [2:0] slice_q;
    logic [2:0] slot_q;
    logic [7:0] queued_q;
    logic open_q;
    logic failed_q;

    assign take = accept & (resolve_stream == 6'(s));
    assign free_it = release_now & (candidate_stream_q == 6'(s));
    assign open_now = slice_open[entry_q[s].slice];
    assign error_now = slice_error[entry_q[s].slice];
    assign bind_load = (take & ~entry_q[s].bound) | free_it | ~rst_n;
    assign count_load = (take ^ done_hit[s]) | ~rst_n;
    assign frame_load = done_hit[s] | ~rst_n;

    sce_clock_gate u_bind_gate (
      .clk(clk),
      .enable(bind_load),
      .test_enable(scan_en),
      .gated_clk(bind_clk)
    );

    sce_clock_gate u_count_gate (
      .clk(clk),
      .enable(count_load),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    sce_clock_gate u_frame_gate (
      .clk(clk),
      .enable(frame_load),
      .test_enable(scan_en),
      .gated_clk(frame_clk)
    );

    // Bind to the chosen slice and slot, or unbind; slice and slot need no reset under bound
    always_ff @(posedge bind_clk) begin
      bound_q <= rst_n & take;
      slice_q <= best_slice_q;
      slot_q <= bind_slot;
    end

    // Count blocks dispatched and not yet decoded
    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        queued_q <= '0;
      end else if (take) begin
        queued_q <= queued_q + 8'd1;
      end else begin
        queued_q <= queued_q - 8'd1;
      end
    end

    // Follow the frame state reported with each decoded unit
    always_ff @(posedge frame_clk) begin
      if (!rst_n) begin
        open_q <= 1'b0;
        failed_q <= 1'b0;
      end else begin
        open_q <= open_now;
        failed_q <= error_now | (failed_q & ~open_now);
      end
    end

    assign entry_q[s].bound = bound_q;
    assign entry_q[s].slice = slice_q;
    assign entry_q[s].slot = slot_q;
    assign entry_q[s].open = open_q;
    assign entry_q[s].failed = failed_q;
    assign entry_q[s].queued = queued_q;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(done_hit[s] & (entry_q[s].queued == 8'h00) & ~take));
      end
    end
  end

  // Keep the free slots of every slice
  for (genvar k = 0; k < SLICES; k++) begin : gen_slice
    logic taken;
    logic returned;

    assign taken = binding & (best_slice_q == 3'(k));
    assign returned = release_now & (candidate_slice_q == 3'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_free_q[k] <= 8'hFF;
        free_count_q[k] <= 4'd8;
      end else begin
        if (taken) begin
          slot_free_q[k][bind_slot] <= 1'b0;
        end
        if (returned) begin
          slot_free_q[k][candidate_slot_q] <= 1'b1;
        end
        free_count_q[k] <= free_count_q[k] - 4'(taken) + 4'(returned);
      end
    end

    always_ff @(posedge clk) begin
      first_free_q[k] <= lowest_free(slot_free_q[k]);
    end
  end

  // Recompute the binding choice; it is one cycle stale after any change
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_slice_q <= '0;
      changed_q <= 1'b1;
    end else begin
      best_slice_q <= most_free(free_count_q);
      changed_q <= binding | release_now;
    end
  end

  // Register the spill and fill state that comes from the east end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_open_q <= '0;
      fill_busy_q <= '0;
    end else begin
      spill_open_q <= spill_open;
      fill_busy_q <= fill_busy;
    end
  end

  always_ff @(posedge clk) begin
    fill_stream_q <= fill_stream;
  end

  // Register the entry of a STREAM read and format it in the next cycle
  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_entry_q <= port_entry;
      read_spill_q <= port_spill;
      read_stream_q <= read_stream;
    end
  end

  always_comb begin
    logic [2:0] state;
    logic filling;

    filling = fill_busy_q[read_entry_q.slice] & (fill_stream_q[read_entry_q.slice] == read_stream_q);
    if (!read_entry_q.bound) begin
      state = STATE_FREE;
    end else if (read_spill_q) begin
      state = STATE_SPILLING;
    end else if (filling) begin
      state = STATE_FILLING;
    end else if (read_entry_q.failed) begin
      state = STATE_FAILED;
    end else if (read_entry_q.queued != 8'h00) begin
      state = STATE_ACTIVE;
    end else if (read_entry_q.open) begin
      state = STATE_PARKED;
    end else begin
      state = STATE_DRAINING;
    end

    read_value = '0;
    read_value[2:0] = state;
    read_value[6:4] = read_entry_q.bound ? read_entry_q.slot : 3'd0;
    read_value[10:8] = read_entry_q.bound ? read_entry_q.slice : 3'd0;
    read_value[16] = read_entry_q.open;
    read_value[31:24] = read_entry_q.queued;
  end

  // Check the binding
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(binding & (free_count_q[best_slice_q] == 4'd0)));
    end
  end

endmodule
