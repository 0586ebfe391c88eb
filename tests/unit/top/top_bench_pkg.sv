// Shared state of the top unit bench and its slice model
package top_bench_pkg;

  // Field offsets of the command that opens every data packet
  localparam int CMD_OUT_BYTES = 0;
  localparam int CMD_ERROR = 2;
  localparam int CMD_FLAGS = 3;
  localparam int CMD_DELAY = 4;
  localparam int CMD_SPILL_ROWS = 5;
  localparam int CMD_SPILL_STREAM = 6;
  localparam int CMD_FILL_ROWS = 7;
  localparam int CMD_FILL_STREAM = 8;
  localparam int CMD_SWAP_CYCLES = 9;
  localparam int CMD_COPY_BYTES = 11;
  localparam int CMD_COPY_CYCLES = 12;
  localparam int CMD_TAG = 13;
  localparam int CMD_MAGIC = 17;
  localparam int CMD_BYTES = 18;
  localparam int MAGIC = 'hA5;

  localparam int FLAG_OPEN = 1;
  localparam int FLAG_SWAP = 2;

  // Knobs the bench sets for the slice model
  int model_out_stall = 0;
  int model_spill_stall = 0;
  int model_credit_delay = 0;
  int model_hold_ring = 0;

  // Set once the first reset has reached every flop
  bit checks_on = 0;

  // What the models saw
  int model_errors = 0;
  int model_releases [8];
  int model_blocks [8];
  int model_fill_beats [8];
  int model_stream_slice [64];
  longint model_copy_bytes [8];
  longint model_copy_cycles [8];
  int model_swap_max [8];
  int model_out_balance [8];
  int model_spill_balance [8];
  int model_ring_peak [8];
  int model_jobs [8];

  function automatic void model_clear();
    model_errors = 0;
    for (int k = 0; k < 8; k++) begin
      model_releases[k] = 0;
      model_blocks[k] = 0;
      model_fill_beats[k] = 0;
      model_copy_bytes[k] = 0;
      model_copy_cycles[k] = 0;
      model_swap_max[k] = 0;
      model_out_balance[k] = 0;
      model_spill_balance[k] = 0;
      model_ring_peak[k] = 0;
      model_jobs[k] = 0;
    end
    for (int s = 0; s < 64; s++) begin
      model_stream_slice[s] = -1;
    end
  endfunction

  // Byte i of the output of the block tagged tag
  function automatic byte block_byte(input int unsigned tag, input int i);
    int unsigned x;
    x = tag * 32'h9E3779B1 + i * 32'h85EBCA77 + (i >> 5);
    return byte'(x ^ (x >> 13) ^ (x >> 24));
  endfunction

  // Byte of a packet body
  function automatic byte packet_byte(input int unsigned tag, input int beat, input int lane);
    return block_byte(tag ^ 32'h5A5A0000, beat * 32 + lane);
  endfunction

  // Half row of a spill, and of a row the host never wrote
  function automatic logic [255:0] spill_word(input int stream, input int row, input int half, input int sequence_number);
    logic [255:0] word;
    for (int i = 0; i < 32; i++) begin
      word[8 * i +: 8] = block_byte(32'h51000000 + stream * 65536 + sequence_number * 256 + row * 2 + half, i);
    end
    return word;
  endfunction

  function automatic logic [255:0] blank_word(input int stream, input int row, input int half);
    logic [255:0] word;
    for (int i = 0; i < 32; i++) begin
      word[8 * i +: 8] = block_byte(32'hB1000000 + stream * 256 + row * 2 + half, i);
    end
    return word;
  endfunction

endpackage
