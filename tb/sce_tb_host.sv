// Host memory for window tails
module sce_tb_host (
  input  logic         clk,
  input  logic         armed,
  input  logic         closed,
  input  logic         spill_valid,
  output logic         spill_ready,
  input  logic [47:0]  spill_addr,
  input  logic [255:0] spill_data,
  input  logic [5:0]   spill_id,
  input  logic         spill_last,
  output logic         spill_done,
  output logic [5:0]   spill_done_id,
  input  logic         fill_req_valid,
  output logic         fill_req_ready,
  input  logic [47:0]  fill_req_addr,
  input  logic [5:0]   fill_req_id,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [255:0] fill_data,
  output logic         fill_last
);

  import sce_tb_pkg::*;

  localparam int HALVES = STREAMS * TAIL_BYTES / 32;

  // Settings from the test
  logic [47:0] tail_base = '0;
  int spill_ready_percent = 100;
  int spill_stall_percent = 0;
  int spill_stall_min = 200;
  int spill_stall_max = 500;
  int done_delay_min = 2;
  int done_delay_max = 20;
  int request_ready_percent = 100;
  int fill_gap_percent = 0;
  bit fill_hold = 0;
  logic [63:0] random_state = 64'h3;

  // Tail area, one word per half row
  logic [255:0] memory[HALVES];

  // Spill state
  int spill_stream = -1;
  int spill_stall_left = 0;
  int spill_stall_after = -1;
  int spill_beat_count = 0;
  int outstanding[STREAMS];
  int done_stream[$];
  longint done_due[$];
  longint spill_beats = 0;
  longint spills = 0;
  longint spills_of[STREAMS];

  // Fill state
  logic [47:0] request_addr[$];
  int fill_half = 0;
  longint fill_requests = 0;
  longint requests_of[STREAMS];
  longint fill_beats = 0;

  // Tail checks of the streams that a test follows. Each spill and each fill request of such a
  // stream must be the next one that the test has declared, at the frame position it gives.
  bit follow[STREAMS];
  bit due_fill[STREAMS][$];
  int due_position[STREAMS][$];
  int due_base[STREAMS][$];
  logic [7:0] tail_reference[$];
  bit halves_seen[STREAMS][256];
  int halves_count[STREAMS];
  int rows_requested[STREAMS];

  // Previous cycle, for the stall rule
  bit spill_stalled = 0;
  logic [47:0] previous_spill_addr = '0;
  logic [255:0] previous_spill_data = '0;
  logic [5:0] previous_spill_id = '0;
  logic previous_spill_last = 0;
  bit request_stalled = 0;
  logic [47:0] previous_request_addr = '0;
  logic [5:0] previous_request_id = '0;

  initial begin
    spill_ready = 0;
    spill_done = 0;
    spill_done_id = '0;
    fill_req_ready = 0;
    fill_valid = 0;
    fill_data = '0;
    fill_last = 0;
    for (int s = 0; s < STREAMS; s++) begin
      outstanding[s] = 0;
      spills_of[s] = 0;
      requests_of[s] = 0;
      follow[s] = 0;
      halves_count[s] = 0;
      rows_requested[s] = 0;
    end
    discard();
  end

  function automatic logic [31:0] random32();
    random_state = random_step(random_state);
    return random_output(random_state);
  endfunction

  function automatic bit chance(int percent);
    return (percent >= 100) || int'(random32() % 100) < percent;
  endfunction

  function automatic int between(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // Fill never-written tail words with a marked pattern, so that a fill of bytes never spilled shows in the output
  function automatic void discard();
    for (int i = 0; i < HALVES; i++) begin
      memory[i] = {8{16'hDEAD, 16'(i)}};
    end
  endfunction

  // Rows that hold a tail of this many frame bytes
  function automatic int tail_rows(int position);
    return (position >= TAIL_BYTES) ? TAIL_BYTES / 64 : (position + 63) / 64;
  endfunction

  // Declare the next spill of a stream, with its frame's bytes up to the position
  function automatic void expect_spill(int stream, int position, logic [7:0] frame[$]);
    int first;
    first = (position > TAIL_BYTES) ? position - TAIL_BYTES : 0;
    due_fill[stream].push_back(0);
    due_position[stream].push_back(position);
    due_base[stream].push_back(tail_reference.size() - first);
    for (int p = first; p < position; p++) begin
      tail_reference.push_back(frame[p]);
    end
  endfunction

  // Declare the next fill of a stream, which resumes at the position
  function automatic void expect_fill(int stream, int position);
    due_fill[stream].push_back(1);
    due_position[stream].push_back(position);
    due_base[stream].push_back(0);
  endfunction

  function automatic string due_text(int stream);
    if (due_fill[stream].size() == 0) begin
      return "none";
    end
    return $sformatf("its %s at frame position %0d", due_fill[stream][0] ? "fill" : "spill", due_position[stream][0]);
  endfunction

  // Fail if a followed stream still has a spill or fill to come
  function automatic void check_tails_done();
    for (int s = 0; s < STREAMS; s++) begin
      if (follow[s] && due_fill[s].size() != 0) begin
        bench_fail($sformatf("stream %0d: %s never came (%0d halves spilled, %0d rows requested)", s, due_text(s),
                             halves_count[s], rows_requested[s]));
      end
    end
  endfunction

  function automatic void pop_due(int stream);
    void'(due_fill[stream].pop_front());
    void'(due_position[stream].pop_front());
    void'(due_base[stream].pop_front());
    halves_count[stream] = 0;
    rows_requested[stream] = 0;
    for (int h = 0; h < 256; h++) begin
      halves_seen[stream][h] = 0;
    end
  endfunction

  // Check a spill beat of a followed stream against the frame bytes at its rows
  function automatic void check_spill_beat(int stream, longint offset, logic [255:0] data, logic last);
    int position;
    int row;
    int half;
    if (due_fill[stream].size() == 0 || due_fill[stream][0]) begin
      bench_fail($sformatf("stream %0d: spill beat of row %0d, where the next tail transfer due is %s", stream,
                           (offset % TAIL_BYTES) / 64, due_text(stream)));
    end
    position = due_position[stream][0];
    row = int'((offset % TAIL_BYTES) / 64);
    half = int'((offset / 32) % 2);
    if (row >= tail_rows(position) || halves_seen[stream][2 * row + half]) begin
      bench_fail($sformatf("stream %0d: spill of row %0d half %0d, outside its tail at frame position %0d or sent twice", stream,
                           row, half, position));
    end
    halves_seen[stream][2 * row + half] = 1;
    halves_count[stream]++;
    for (int j = 0; j < 32; j++) begin
      int address;
      int frame_position;
      logic [7:0] want;
      address = 64 * row + 32 * half + j;
      if (position < TAIL_BYTES && address >= position) begin
        continue;
      end
      frame_position = position - 1 - (((position - 1 - address) % TAIL_BYTES + TAIL_BYTES) % TAIL_BYTES);
      want = tail_reference[due_base[stream][0] + frame_position];
      if (data[8 * j +: 8] !== want) begin
        bench_fail($sformatf("stream %0d: spill at frame position %0d carries %h in row %0d byte %0d, where frame position %0d holds %h",
                             stream, position, data[8 * j +: 8], row, 32 * half + j, frame_position, want));
      end
    end
    if (last) begin
      if (halves_count[stream] != 2 * tail_rows(position)) begin
        bench_fail($sformatf("stream %0d: spill at frame position %0d ended after %0d of %0d halves", stream, position,
                             halves_count[stream], 2 * tail_rows(position)));
      end
      pop_due(stream);
    end
  endfunction

  // Check a fill request of a followed stream: its tail's rows, newest first
  function automatic void check_fill_request(int stream, longint offset);
    int position;
    int row;
    int want;
    row = int'((offset % TAIL_BYTES) / 64);
    if (due_fill[stream].size() == 0 || !due_fill[stream][0]) begin
      bench_fail($sformatf("stream %0d: fill request of row %0d, where the next tail transfer due is %s", stream, row,
                           due_text(stream)));
    end
    position = due_position[stream][0];
    want = (((position - 1) % TAIL_BYTES) / 64 - rows_requested[stream] + TAIL_BYTES / 64) % (TAIL_BYTES / 64);
    if (row != want) begin
      bench_fail($sformatf("stream %0d: fill request of row %0d, expected row %0d of its tail at frame position %0d", stream, row,
                           want, position));
    end
    rows_requested[stream]++;
    if (rows_requested[stream] == tail_rows(position)) begin
      pop_due(stream);
    end
  endfunction

  // Offset of an address in the tail area, or -1 outside it
  function automatic longint tail_offset(logic [47:0] address);
    logic [48:0] offset;
    offset = {1'b0, address} - {1'b0, tail_base};
    if (offset[48] || offset >= 49'(STREAMS * TAIL_BYTES)) begin
      return -1;
    end
    return longint'(offset);
  endfunction

  // Forget, at the next edge, what a reset loses: pending acknowledgements, open requests and the tails themselves
  bit flush_request = 0;
  int done_presented = -1;

  function automatic void flush();
    flush_request = 1;
  endfunction

  function automatic bit idle();
    return done_stream.size() == 0 && request_addr.size() == 0 && spill_stream < 0;
  endfunction

  always @(posedge clk) begin
    if (armed) begin
      // Reset closes every port, and fill_ready is 1 whenever it is open
      if (closed && (spill_valid || fill_req_valid || fill_ready)) begin
        bench_fail($sformatf("spill_valid %0d fill_req_valid %0d fill_ready %0d while the ports are closed by reset",
                             spill_valid, fill_req_valid, fill_ready));
      end
      if (!closed && !fill_ready) begin
        bench_fail("fill_ready is 0 out of reset");
      end

      // Stalled spill beats and fill requests stay, unchanged
      if (spill_stalled && !closed) begin
        if (!spill_valid) begin
          bench_fail("spill_valid fell while the beat was stalled");
        end else if (spill_addr != previous_spill_addr || spill_data != previous_spill_data || spill_id != previous_spill_id ||
                     spill_last != previous_spill_last) begin
          bench_fail("spill_ payload changed while the beat was stalled");
        end
      end
      if (request_stalled && !closed) begin
        if (!fill_req_valid) begin
          bench_fail("fill_req_valid fell while the request was stalled");
        end else if (fill_req_addr != previous_request_addr || fill_req_id != previous_request_id) begin
          bench_fail("fill_req_ payload changed while the request was stalled");
        end
      end

      // A fill request waits for the acknowledgement of its stream's last spill
      if (fill_req_valid && !closed && outstanding[fill_req_id] != 0) begin
        bench_fail($sformatf("fill request for stream %0d before spill_done of its last spill", fill_req_id));
      end

      // Spill beat
      if (spill_valid && spill_ready && !closed) begin
        longint offset;
        offset = tail_offset(spill_addr);
        if (spill_addr[4:0] != 0) begin
          bench_fail($sformatf("spill_addr %h is not 32-byte aligned", spill_addr));
        end
        if (offset < 0 || offset / TAIL_BYTES != longint'(spill_id)) begin
          bench_fail($sformatf("spill_addr %h is outside the tail area of stream %0d (base %h)", spill_addr, spill_id, tail_base));
        end
        if (spill_stream >= 0 && spill_stream != int'(spill_id)) begin
          bench_fail($sformatf("spill beat of stream %0d inside the spill of stream %0d", spill_id, spill_stream));
        end
        memory[offset / 32] = spill_data;
        spill_beats++;
        if (follow[spill_id]) begin
          check_spill_beat(int'(spill_id), offset, spill_data, spill_last);
        end

        // Hold spill_ready low for a long stretch a few beats into some spills
        if (spill_stream < 0) begin
          spill_beat_count = 0;
          spill_stall_after = (spill_stall_percent != 0 && chance(spill_stall_percent)) ? between(1, 8) : -1;
        end
        spill_beat_count++;
        if (spill_beat_count == spill_stall_after) begin
          spill_stall_left = between(spill_stall_min, spill_stall_max);
        end
        spill_stream = spill_last ? -1 : int'(spill_id);
        if (spill_last) begin
          outstanding[spill_id]++;
          spills++;
          spills_of[spill_id]++;
          done_stream.push_back(int'(spill_id));
          done_due.push_back(cycle + longint'(between(done_delay_min, done_delay_max)));
        end
      end

      // Fill request
      if (fill_req_valid && fill_req_ready && !closed) begin
        longint offset;
        offset = tail_offset(fill_req_addr);
        if (fill_req_addr[5:0] != 0) begin
          bench_fail($sformatf("fill_req_addr %h is not 64-byte aligned", fill_req_addr));
        end
        if (offset < 0 || offset / TAIL_BYTES != longint'(fill_req_id)) begin
          bench_fail($sformatf("fill_req_addr %h is outside the tail area of stream %0d (base %h)", fill_req_addr, fill_req_id, tail_base));
        end
        if (follow[fill_req_id]) begin
          check_fill_request(int'(fill_req_id), offset);
        end
        request_addr.push_back(fill_req_addr);
        fill_requests++;
        requests_of[fill_req_id]++;
      end

      spill_stalled = spill_valid && !spill_ready && !closed;
      previous_spill_addr = spill_addr;
      previous_spill_data = spill_data;
      previous_spill_id = spill_id;
      previous_spill_last = spill_last;
      request_stalled = fill_req_valid && !fill_req_ready && !closed;
      previous_request_addr = fill_req_addr;
      previous_request_id = fill_req_id;
    end

    // Count the acknowledgement that the engine took at this edge
    if (done_presented >= 0) begin
      if (outstanding[done_presented] > 0) begin
        outstanding[done_presented]--;
      end
      done_presented = -1;
    end

    // Count the fill beat taken. Beats offered during reset are lost, because the engine ignores them.
    if (fill_valid && request_addr.size() != 0) begin
      if (fill_ready) begin
        fill_beats++;
      end
      if (fill_last) begin
        void'(request_addr.pop_front());
      end
      fill_half = fill_last ? 0 : 1;
    end

    if (flush_request) begin
      done_stream.delete();
      done_due.delete();
      request_addr.delete();
      fill_half = 0;
      spill_stream = -1;
      spill_stalled = 0;
      request_stalled = 0;
      for (int s = 0; s < STREAMS; s++) begin
        outstanding[s] = 0;
      end
      discard();
      done_presented = -1;
      spill_stall_left = 0;
      flush_request = 0;
    end

    // Next fill beat, low half first
    if (request_addr.size() != 0 && !fill_hold && !(fill_gap_percent != 0 && chance(fill_gap_percent))) begin
      longint offset;
      offset = tail_offset(request_addr[0]);
      fill_valid <= 1;
      fill_data <= memory[offset / 32 + fill_half];
      fill_last <= fill_half == 1;
    end else begin
      fill_valid <= 0;
      fill_last <= 0;
    end

    // Spill acknowledgement, one a cycle, after its delay
    if (done_stream.size() != 0 && done_due[0] <= cycle) begin
      spill_done <= 1;
      spill_done_id <= 6'(done_stream[0]);
      done_presented = done_stream[0];
      void'(done_stream.pop_front());
      void'(done_due.pop_front());
    end else begin
      spill_done <= 0;
    end

    // Next ready values
    if (spill_stall_left > 0) begin
      spill_stall_left--;
      spill_ready <= 0;
    end else begin
      spill_ready <= chance(spill_ready_percent);
    end
    fill_req_ready <= chance(request_ready_percent);
  end

endmodule
