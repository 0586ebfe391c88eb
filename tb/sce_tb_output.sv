// Decompressed output checker
module sce_tb_output (
  input  logic         clk,
  input  logic         armed,
  input  logic         closed,
  input  logic         m_axis_tvalid,
  output logic         m_axis_tready,
  input  logic [255:0] m_axis_tdata,
  input  logic [31:0]  m_axis_tkeep,
  input  logic         m_axis_tlast,
  input  logic [5:0]   m_axis_tid,
  input  logic [1:0]   m_axis_tuser
);

  import sce_tb_pkg::*;

  localparam int HANDLES = 1024;
  localparam int MAX_READS = 128;

  // Ready settings from the test
  int ready_percent = 100;
  bit force_low = 0;
  bit force_high = 0;
  int stall_permille = 0;
  int stall_min = 50;
  int stall_max = 300;
  int stall_left = 0;
  logic [63:0] random_state = 64'h2;

  // Expected data and error beats, per stream
  vec_t expected[STREAMS][$];
  longint expected_beats = 0;
  longint received_beats[STREAMS];
  longint received_packets[STREAMS];

  // Packet being received
  vec_t packet[$];
  bit in_packet = 0;
  logic [5:0] packet_id = '0;
  bit packet_is_response = 0;
  longint packet_first_cycle = 0;

  // Log of finished data packets
  int log_stream[$];
  longint log_first_cycle[$];
  longint log_last_cycle[$];
  int log_bytes[$];
  bit log_error[$];

  // Totals
  longint data_bytes = 0;
  longint data_packets = 0;
  longint error_packets = 0;
  longint response_packets = 0;
  longint last_data_cycle = 0;

  // Output rate window
  bit measuring = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_bytes = 0;

  // Expected responses, in configuration packet order
  int response_handle[$];
  logic [5:0] response_tid[$];
  int response_reads[$];
  logic [11:0] response_address[HANDLES][MAX_READS];
  logic [31:0] response_value[HANDLES][MAX_READS];
  bit response_done[HANDLES];

  // Previous cycle, for the stall rule
  bit previous_stalled = 0;
  logic [255:0] previous_data = '0;
  logic [31:0] previous_keep = '0;
  logic previous_last = 0;
  logic [5:0] previous_id = '0;
  logic [1:0] previous_user = '0;

  initial begin
    m_axis_tready = 0;
    for (int s = 0; s < STREAMS; s++) begin
      received_beats[s] = 0;
      received_packets[s] = 0;
    end
    for (int h = 0; h < HANDLES; h++) begin
      response_done[h] = 0;
    end
  end

  function automatic logic [31:0] random32();
    random_state = random_step(random_state);
    return random_output(random_state);
  endfunction

  function automatic int between(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // Expectations from the tests
  function automatic void expect_word(vec_t word);
    expected[word_id(word)].push_back(word);
    expected_beats++;
  endfunction

  function automatic void expect_response(int handle, logic [5:0] tid, logic [11:0] addresses[$]);
    if (addresses.size() > MAX_READS) begin
      bench_fail("configuration packet has too many reads for the checker");
    end
    response_handle.push_back(handle);
    response_tid.push_back(tid);
    response_reads.push_back(addresses.size());
    response_done[handle] = 0;
    for (int i = 0; i < addresses.size(); i++) begin
      response_address[handle][i] = addresses[i];
    end
  endfunction

  function automatic bit drained();
    return expected_beats == 0 && !in_packet && response_handle.size() == 0;
  endfunction

  function automatic bit stream_drained(int stream);
    return expected[stream].size() == 0 && !(in_packet && packet_id == 6'(stream));
  endfunction

  function automatic string pending_summary();
    string text;
    text = "";
    for (int s = 0; s < STREAMS; s++) begin
      if (expected[s].size() != 0) begin
        text = {text, $sformatf(" stream %0d: %0d beats;", s, expected[s].size())};
      end
    end
    if (response_handle.size() != 0) begin
      text = {text, $sformatf(" %0d responses;", response_handle.size())};
    end
    return text;
  endfunction

  // Forget every expectation, as a reset loses them
  function automatic void flush();
    for (int s = 0; s < STREAMS; s++) begin
      expected[s].delete();
    end
    expected_beats = 0;
    packet.delete();
    in_packet = 0;
    response_handle.delete();
    response_tid.delete();
    response_reads.delete();
    previous_stalled = 0;
  endfunction

  function automatic void clear_log();
    log_stream.delete();
    log_first_cycle.delete();
    log_last_cycle.delete();
    log_bytes.delete();
    log_error.delete();
  endfunction

  // Compare a finished data packet with the stream's expected beats
  function automatic void check_data_packet();
    int stream;
    int bytes;
    bit is_error;
    vec_t want;
    vec_t got;
    stream = int'(packet_id);
    is_error = word_exp_user(packet[packet.size() - 1]) == KIND_ERROR;
    bytes = 0;

    if (is_error) begin
      // Bytes ahead of an error beat are not to be used, so only the error beat is compared
      got = packet[packet.size() - 1];
      if (expected[stream].size() == 0) begin
        bench_fail($sformatf("stream %0d: unexpected error packet, code %0d", stream, got[7:0]));
      end
      want = expected[stream].pop_front();
      expected_beats--;
      if (word_exp_user(want) != KIND_ERROR) begin
        bench_fail($sformatf("stream %0d beat %0d: error beat with code %0d where data was expected", stream, received_beats[stream], got[7:0]));
      end
      if (word_keep(got) != 32'h1) begin
        bench_fail($sformatf("stream %0d: error beat tkeep %h, expected 00000001", stream, word_keep(got)));
      end
      if (got[7:0] != want[7:0]) begin
        bench_fail($sformatf("stream %0d: error code %0d, expected %0d", stream, got[7:0], want[7:0]));
      end
      received_beats[stream]++;
      error_packets++;
    end else begin
      for (int i = 0; i < packet.size(); i++) begin
        got = packet[i];
        if (i != packet.size() - 1 && word_keep(got) != '1) begin
          bench_fail($sformatf("stream %0d: beat %0d of a data packet carries %0d bytes, not 32", stream, i, keep_bytes(word_keep(got))));
        end
        if (expected[stream].size() == 0) begin
          bench_fail($sformatf("stream %0d: unexpected data beat, packet %0d beat %0d", stream, received_packets[stream], i));
        end
        want = expected[stream].pop_front();
        expected_beats--;
        if (word_exp_user(want) == KIND_ERROR) begin
          bench_fail($sformatf("stream %0d beat %0d: data where an error beat with code %0d was expected", stream, received_beats[stream], want[7:0]));
        end
        if (word_keep(got) != word_keep(want) || word_last(got) != word_last(want)) begin
          bench_fail($sformatf("stream %0d beat %0d: tkeep %h tlast %0d, expected tkeep %h tlast %0d", stream, received_beats[stream],
                               word_keep(got), word_last(got), word_keep(want), word_last(want)));
        end
        if (first_difference(word_data(got), word_data(want), word_keep(want)) >= 0) begin
          int lane;
          lane = first_difference(word_data(got), word_data(want), word_keep(want));
          bench_fail($sformatf("stream %0d beat %0d: byte %0d is %h, expected %h\n  got      %h\n  expected %h", stream, received_beats[stream], lane,
                               got[8*lane +: 8], want[8*lane +: 8], word_data(got), word_data(want)));
        end
        received_beats[stream]++;
        bytes += keep_bytes(word_keep(got));
      end
    end

    log_stream.push_back(stream);
    log_first_cycle.push_back(packet_first_cycle);
    log_last_cycle.push_back(cycle);
    log_bytes.push_back(bytes);
    log_error.push_back(is_error);
    received_packets[stream]++;
    data_packets++;
  endfunction

  // Check a finished response packet against the oldest configuration packet with reads
  function automatic void check_response_packet();
    int handle;
    if (response_handle.size() == 0) begin
      bench_fail($sformatf("response packet (tid %0d) with no configuration read outstanding", packet_id));
    end
    handle = response_handle.pop_front();
    if (packet_id != response_tid[0]) begin
      bench_fail($sformatf("response tid %0d, expected %0d", packet_id, response_tid[0]));
    end
    if (packet.size() != response_reads[0]) begin
      bench_fail($sformatf("response of %0d beats for %0d reads", packet.size(), response_reads[0]));
    end
    for (int i = 0; i < packet.size(); i++) begin
      if (packet[i][43:32] != response_address[handle][i]) begin
        bench_fail($sformatf("response beat %0d has address %h, expected %h", i, packet[i][43:32], response_address[handle][i]));
      end
      response_value[handle][i] = packet[i][31:0];
    end
    void'(response_tid.pop_front());
    void'(response_reads.pop_front());
    response_done[handle] = 1;
    response_packets++;
  endfunction

  always @(posedge clk) begin
    if (armed) begin
      // Reset closes the port
      if (closed && m_axis_tvalid) begin
        bench_fail("m_axis_tvalid high while the ports are closed by reset");
      end

      // A stalled beat stays, unchanged
      if (previous_stalled && !closed) begin
        if (!m_axis_tvalid) begin
          bench_fail("m_axis_tvalid fell while the beat was stalled");
        end else if (m_axis_tdata != previous_data || m_axis_tkeep != previous_keep || m_axis_tlast != previous_last ||
                     m_axis_tid != previous_id || m_axis_tuser != previous_user) begin
          bench_fail("m_axis_ payload changed while the beat was stalled");
        end
      end

      // Accepted beat
      if (m_axis_tvalid && m_axis_tready && !closed) begin
        if (!keep_contiguous(m_axis_tkeep)) begin
          bench_fail($sformatf("m_axis_tkeep %h is not contiguous from bit 0", m_axis_tkeep));
        end
        if (m_axis_tuser == 2'b11) begin
          bench_fail("m_axis_tuser 11 is not a packet kind");
        end
        if (!in_packet) begin
          in_packet = 1;
          packet_id = m_axis_tid;
          packet_is_response = m_axis_tuser == KIND_RESPONSE;
          packet_first_cycle = cycle;
        end else if (m_axis_tid != packet_id) begin
          bench_fail($sformatf("packet of stream %0d interleaved into a packet of stream %0d", m_axis_tid, packet_id));
        end

        if (packet_is_response) begin
          if (m_axis_tuser != KIND_RESPONSE) begin
            bench_fail($sformatf("beat of kind %b inside a response packet", m_axis_tuser));
          end
          if (m_axis_tkeep != 32'hFF) begin
            bench_fail($sformatf("response beat tkeep %h, expected 000000ff", m_axis_tkeep));
          end
          if (m_axis_tdata[255:44] != '0) begin
            bench_fail("response beat has bits set above bit 43");
          end
        end else begin
          if (m_axis_tuser == KIND_RESPONSE) begin
            bench_fail($sformatf("response beat inside a data packet of stream %0d", packet_id));
          end
          if (m_axis_tuser == KIND_ERROR && !m_axis_tlast) begin
            bench_fail("error beat without m_axis_tlast");
          end
          data_bytes += (m_axis_tuser == KIND_ERROR) ? 0 : keep_bytes(m_axis_tkeep);
          last_data_cycle = cycle;
          if (measuring && m_axis_tuser == KIND_DATA) begin
            measure_bytes += keep_bytes(m_axis_tkeep);
            measure_last = cycle;
          end
        end

        packet.push_back(make_exp_word(m_axis_tdata, m_axis_tkeep, m_axis_tid, m_axis_tlast, m_axis_tuser));
        if (m_axis_tlast) begin
          if (packet_is_response) begin
            check_response_packet();
          end else begin
            check_data_packet();
          end
          packet.delete();
          in_packet = 0;
        end
      end

      if (measuring && measure_first < 0 && m_axis_tready) begin
        measure_first = cycle;
      end

      previous_stalled = m_axis_tvalid && !m_axis_tready && !closed;
      previous_data = m_axis_tdata;
      previous_keep = m_axis_tkeep;
      previous_last = m_axis_tlast;
      previous_id = m_axis_tid;
      previous_user = m_axis_tuser;
    end

    // Next ready
    if (force_low) begin
      m_axis_tready <= 0;
    end else if (force_high) begin
      m_axis_tready <= 1;
    end else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready <= 0;
    end else if (stall_permille != 0 && int'(random32() % 1000) < stall_permille) begin
      stall_left = between(stall_min, stall_max);
      m_axis_tready <= 0;
    end else begin
      m_axis_tready <= (ready_percent >= 100) || int'(random32() % 100) < ready_percent;
    end
  end

endmodule
