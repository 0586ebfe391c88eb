// Top-level constants and bus formats
package sce_top_pkg;

  localparam int SLICES = 8;
  localparam int COLUMNS = 4;
  localparam int STREAMS = 64;

  // Credits that a receiver keeps out toward its slice at most. The slice drops exactly this
  // many spare credits after the last beat of a block or spill, so the value is the slice's own.
  localparam int OUT_SLOTS = 10;
  localparam int SPILL_SLOTS = 10;

  // Beats of the output and spill receive buffers, FIFO entries plus the port register, one for
  // each cycle of the credit round trip from the farthest column. A credit decided in cycle t
  // leaves a buffer entry free again at t + 8 + c for the output from column c, and at
  // t + 12 - c for the spill.
  localparam int OUT_BEATS = 11;
  localparam int SPILL_BEATS = 12;
  localparam int SLOT_BITS = 4;

  // Fill requests buffered per slice, and fill rows in flight at the host. A slice sends a request
  // at most every two cycles, and a request credit returns from column 0 after 12 cycles.
  localparam int REQUEST_DEPTH = 6;
  localparam int ORDER_DEPTH = 32;

  // Reset registers after the synchronizer of the west units, which leave reset with the far column's slices
  localparam int UNIT_RESET_DEPTH = 5;

  // Slice k sits in column k / 2, north when k is even
  function automatic int slice_column(input int slice);
    return slice / 2;
  endfunction

  // One-hot decode of a stream number, built from two 8-way decodes
  function automatic logic [STREAMS-1:0] stream_onehot(input logic enable, input logic [5:0] stream);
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

  // Widths of the bus beats below
  localparam int BLOCK_BEAT_BITS = 272;
  localparam int OUTPUT_BEAT_BITS = 270;
  localparam int SPILL_BEAT_BITS = 271;
  localparam int FILL_BEAT_BITS = 264;

  // Dispatch bus beat
  typedef struct packed {
    logic [255:0] data;
    logic [5:0] bytes;
    logic last;
    logic [5:0] stream;
    logic [2:0] slot;
  } block_beat_t;

  // Output bus beat
  typedef struct packed {
    logic [255:0] data;
    logic [5:0] bytes;
    logic last;
    logic error;
    logic [5:0] stream;
  } output_beat_t;

  // Spill bus beat
  typedef struct packed {
    logic [255:0] data;
    logic [5:0] stream;
    logic [6:0] row;
    logic half;
    logic last;
  } spill_beat_t;

  // Fill bus beat
  typedef struct packed {
    logic [255:0] data;
    logic [6:0] row;
    logic half;
  } fill_beat_t;

  // Slice status, carried west to the directory and the registers
  typedef struct packed {
    logic blk_credit;
    logic out_pending;
    logic block_done;
    logic [5:0] stream;
    logic frame_open;
    logic [3:0] error;
    logic swap_done;
    logic [9:0] swap_cycles;
    logic copy_busy;
    logic [5:0] copy_bytes;
  } status_lane_t;

  // Slice requests, carried east to the spill and fill unit
  typedef struct packed {
    logic spill_pending;
    logic fill_valid;
    logic [5:0] fill_stream;
    logic [6:0] fill_row;
  } request_lane_t;

endpackage
