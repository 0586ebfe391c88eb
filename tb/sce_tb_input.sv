// Compressed input driver
module sce_tb_input (
  input  logic         clk,
  input  logic         closed,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  output logic [255:0] s_axis_tdata,
  output logic [31:0]  s_axis_tkeep,
  output logic         s_axis_tlast,
  output logic [5:0]   s_axis_tid,
  output logic         s_axis_tuser
);

  import sce_tb_pkg::*;

  // Settings from the test
  int gap_percent = 0;
  bit hold = 0;
  bit offer_while_closed = 0;
  logic [63:0] random_state = 64'h1;

  // Beats waiting, and what has been accepted
  in_beat_t queue[$];
  longint accepted_beats = 0;
  longint accepted_packets = 0;
  longint tag_cycle[int];
  realtime tag_time[int];
  bit mid_packet = 0;
  longint stall_cycles = 0;

  initial begin
    s_axis_tvalid = 0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 0;
    s_axis_tid = '0;
    s_axis_tuser = 0;
  end

  function automatic logic [31:0] random32();
    random_state = random_step(random_state);
    return random_output(random_state);
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // Queue a whole packet, with the tag on its first or its last beat
  function automatic void push_packet(vec_t words[$], int tag, bit tag_first);
    for (int i = 0; i < words.size(); i++) begin
      in_beat_t beat;
      beat.word = words[i];
      beat.tag = (i == (tag_first ? 0 : words.size() - 1)) ? tag : 0;
      queue.push_back(beat);
    end
  endfunction

  function automatic void push_word(vec_t word, int tag);
    in_beat_t beat;
    beat.word = word;
    beat.tag = tag;
    queue.push_back(beat);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !s_axis_tvalid;
  endfunction

  function automatic bit tag_accepted(int tag);
    return tag_cycle.exists(tag);
  endfunction

  // Drop everything queued at the next edge, as the host does at a reset
  bit flush_request = 0;

  function automatic void flush();
    flush_request = 1;
  endfunction

  always @(posedge clk) begin
    // Retire the accepted beat
    if (s_axis_tvalid && s_axis_tready) begin
      if (closed) begin
        bench_fail("s_axis_ handshake while the ports are closed by reset");
      end
      if (queue.size() == 0) begin
        bench_fail("input driver lost its beat");
      end
      accepted_beats++;
      mid_packet = !s_axis_tlast;
      if (s_axis_tlast) begin
        accepted_packets++;
      end
      if (queue[0].tag != 0) begin
        tag_cycle[queue[0].tag] = cycle;
        tag_time[queue[0].tag] = $realtime;
      end
      void'(queue.pop_front());
    end

    if (flush_request) begin
      queue.delete();
      mid_packet = 0;
      flush_request = 0;
    end

    // Track how long the head beat waits
    if (s_axis_tvalid && !s_axis_tready) begin
      stall_cycles++;
    end else begin
      stall_cycles = 0;
    end

    // Present the next beat, holding one that is stalled
    if (s_axis_tvalid && !s_axis_tready && queue.size() != 0) begin
      s_axis_tvalid <= 1;
    end else if (queue.size() != 0 && !hold && (!closed || offer_while_closed) && !(gap_percent != 0 && chance(gap_percent))) begin
      s_axis_tvalid <= 1;
      s_axis_tdata <= word_data(queue[0].word);
      s_axis_tkeep <= word_keep(queue[0].word);
      s_axis_tlast <= word_last(queue[0].word);
      s_axis_tid <= word_id(queue[0].word);
      s_axis_tuser <= word_in_user(queue[0].word);
    end else begin
      s_axis_tvalid <= 0;
    end
  end

endmodule
