// Slice harness: case packets in, output checked stream by stream
`timescale 1ns/1ps
module slice_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Ports of the slice
  logic blk_valid;
  logic [255:0] blk_data;
  logic [5:0] blk_bytes;
  logic blk_last;
  logic [5:0] blk_stream;
  logic [2:0] blk_slot;
  logic blk_credit;
  logic out_pending;
  logic out_valid;
  logic [255:0] out_data;
  logic [5:0] out_bytes;
  logic out_last;
  logic out_error;
  logic [5:0] out_stream;
  logic spill_pending;
  logic spill_valid;
  logic [255:0] spill_data;
  logic [5:0] spill_stream;
  logic [6:0] spill_row;
  logic spill_half;
  logic spill_last;
  logic fill_req_valid;
  logic [5:0] fill_req_stream;
  logic [6:0] fill_req_row;
  logic fill_valid;
  logic [255:0] fill_data;
  logic [6:0] fill_row;
  logic fill_half;
  logic ctl_out_credit;
  logic ctl_spill_credit;
  logic ctl_req_credit;
  logic ctl_release;
  logic [2:0] ctl_release_slot;
  logic stat_block_done;
  logic [5:0] stat_stream;
  logic stat_frame_open;
  logic [3:0] stat_error;
  logic stat_swap_done;
  logic [9:0] stat_swap_cycles;
  logic stat_copy_busy;
  logic [5:0] stat_copy_bytes;
  logic [3:0] scan_out;

  sce_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .blk_valid(blk_valid),
    .blk_data(blk_data),
    .blk_bytes(blk_bytes),
    .blk_last(blk_last),
    .blk_stream(blk_stream),
    .blk_slot(blk_slot),
    .blk_credit(blk_credit),
    .out_pending(out_pending),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_bytes(out_bytes),
    .out_last(out_last),
    .out_error(out_error),
    .out_stream(out_stream),
    .spill_pending(spill_pending),
    .spill_valid(spill_valid),
    .spill_data(spill_data),
    .spill_stream(spill_stream),
    .spill_row(spill_row),
    .spill_half(spill_half),
    .spill_last(spill_last),
    .fill_req_valid(fill_req_valid),
    .fill_req_stream(fill_req_stream),
    .fill_req_row(fill_req_row),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_row(fill_row),
    .fill_half(fill_half),
    .ctl_out_credit(ctl_out_credit),
    .ctl_spill_credit(ctl_spill_credit),
    .ctl_req_credit(ctl_req_credit),
    .ctl_release(ctl_release),
    .ctl_release_slot(ctl_release_slot),
    .stat_block_done(stat_block_done),
    .stat_stream(stat_stream),
    .stat_frame_open(stat_frame_open),
    .stat_error(stat_error),
    .stat_swap_done(stat_swap_done),
    .stat_swap_cycles(stat_swap_cycles),
    .stat_copy_busy(stat_copy_busy),
    .stat_copy_bytes(stat_copy_bytes),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // Case files
  string case_name;
  string case_dir;
  int input_beats;
  int output_beats;
  logic [303:0] inputs [65536];
  logic [303:0] outputs [65536];
  longint cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 1500000) begin
      $display("FAIL slice %s: watchdog at cycle %0d, %0d packets sent, %0d units done", case_name, cycle, packets_sent, units_done);
      $finish;
    end
    if (cycle % 20000 == 19999) begin
      $display("slice_tb: cycle %0d, %0d packets sent, %0d units done, %0d beats received, %0d spill beats, %0d fill requests, ring credit %0d",
               cycle + 1, packets_sent, units_done, beats_received, spill_beats, fill_requests, ring_credit);
      $display("  ctrl %0d sequences %0d huffman %0d cmd %0d/%0d swap busy %0d pkt %0d/%0d whole %0d", dut.u_ctrl.phase, dut.u_sequences.phase,
               dut.u_huffman.phase, dut.sd_cmd_valid, dut.copier_cmd_ready, dut.swap_busy, dut.pkt_bytes, dut.pkt_valid, dut.pkt_whole);
      $display("  rebuild: job %0d type %0d table %0d pending %b, count row request %0d index %0d, builder busy %0d, parser busy %0d",
               dut.u_rebuild.job_active, dut.u_rebuild.job_type, dut.u_rebuild.job_table, dut.u_rebuild.restore_pending,
               dut.u_rebuild.row_request, dut.u_rebuild.row_index, dut.u_rebuild.fse_busy, dut.u_rebuild.parse_busy);
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Expected packets, one queue of beats per stream
  logic [303:0] expected [64][$];

  // Streams and slots, as the directory would keep them
  logic bound [64];
  logic [2:0] slot_of [64];
  int queued [64];
  logic open_frame [64];
  logic failed_frame [64];
  logic slot_used [8];
  int packets_sent = 0;
  int units_done = 0;
  int swaps = 0;
  int swap_longest = 0;
  int error_units = 0;
  int huffman_restores = 0;
  int fse_restores = 0;

  // Tables rebuilt from descriptors
  always @(posedge clk) begin
    if (dut.u_rebuild.fill_start_restore) begin
      huffman_restores++;
    end
    if (dut.u_rebuild.job_kick) begin
      fse_restores++;
      if (verbose) begin
        $display("  %0d: restore table %0d of slot %0d, log %0d", cycle, dut.u_rebuild.kick_table, dut.u_rebuild.slot,
                 dut.u_rebuild.kind_log[dut.u_rebuild.kick_table]);
      end
    end
    if (verbose && dut.u_rebuild.header_claim && dut.u_rebuild.job_active) begin
      $display("  %0d: header pre-empts table %0d", cycle, dut.u_rebuild.job_table);
    end
    if (verbose && dut.u_rebuild.dump_gnt) begin
      $display("  %0d: save table %0d row %0d of slot %0d", cycle, dut.u_rebuild.job_table, dut.u_rebuild.dump_row, dut.u_rebuild.slot);
    end
  end

  // Count the units that finish and follow the frame state
  always @(posedge clk) begin
    if (stat_block_done) begin
      units_done++;
      queued[stat_stream]--;
      if (queued[stat_stream] < 0) begin
        fail($sformatf("unit done for stream %0d with nothing queued", stat_stream));
      end
      open_frame[stat_stream] = stat_frame_open;
      if (stat_error != 4'd0) begin
        failed_frame[stat_stream] = 1'b1;
        error_units++;
      end else if (stat_frame_open) begin
        failed_frame[stat_stream] = 1'b0;
      end
    end
    if (stat_swap_done) begin
      swaps++;
      if (verbose || stat_swap_cycles > 10'd200) begin
        $display("slice_tb: swap %0d to stream %0d took %0d cycles", swaps, dut.u_ctrl.active_stream, stat_swap_cycles);
      end
      if (int'(stat_swap_cycles) > swap_longest) begin
        swap_longest = int'(stat_swap_cycles);
      end
    end
  end

  // Output credits as the top's collector gives them: one block at a time,
  // one receive buffer ahead, then topped up to the block's beats plus the buffer
  localparam int RECEIVER_SLOTS = 10;

  int ready_percent = 100;
  logic serving = 1'b0;
  int credits_given = 0;
  int beats_taken = 0;
  int topup = 0;

  always @(posedge clk) begin
    ctl_out_credit <= 1'b0;
    if (topup > 0) begin
      ctl_out_credit <= 1'b1;
      topup--;
    end else if (!serving && out_pending) begin
      serving <= 1'b1;
      credits_given = 0;
      beats_taken = 0;
    end else if (serving && credits_given - beats_taken < RECEIVER_SLOTS && ($urandom % 100) < ready_percent) begin
      ctl_out_credit <= 1'b1;
      credits_given++;
    end
    if (out_valid) begin
      beats_taken++;
      if (out_last) begin
        serving <= 1'b0;
        topup = beats_taken + RECEIVER_SLOTS - credits_given;
      end
    end
  end

  // Trace of the decode side
  int last_huffman_phase = 0;
  int last_ctrl_phase = 0;
  int last_sequence_phase = 0;

  always @(posedge clk) begin
    if (verbose && (dut.u_rebuild.parse_start || dut.u_rebuild.parse_done)) begin
      $display("  %0d: parser start %0d on sequences %0d target %0d done %0d error %0d used %0d weights req %0d seq req %0d mode %0d",
               cycle, dut.u_rebuild.parse_start, !dut.u_rebuild.weights_start, dut.u_rebuild.request_table, dut.u_rebuild.parse_done,
               dut.u_rebuild.parse_error, dut.u_rebuild.parse_used_bits, dut.weights_table_req, dut.seq_table_req, dut.seq_table_mode);
    end
    if (verbose && (int'(dut.u_ctrl.phase) != last_ctrl_phase || int'(dut.u_sequences.phase) != last_sequence_phase)) begin
      $display("  %0d: ctrl phase %0d, sequences phase %0d, slot %0d stream %0d, unit code %0d, job seen %0d block seen %0d flight %0d",
               cycle, dut.u_ctrl.phase, dut.u_sequences.phase, dut.u_ctrl.active_slot, dut.u_ctrl.active_stream, dut.u_ctrl.unit_code,
               dut.u_ctrl.job_seen, dut.u_ctrl.block_seen, dut.u_ctrl.flight_count);
      last_ctrl_phase = int'(dut.u_ctrl.phase);
      last_sequence_phase = int'(dut.u_sequences.phase);
    end
    if (verbose && int'(dut.u_huffman.phase) != last_huffman_phase) begin
      $display("  %0d: huffman phase %0d, weights %0d, bits left %0d", cycle, dut.u_huffman.phase, dut.u_huffman.weight_count,
               dut.u_huffman.bits_left);
      last_huffman_phase = int'(dut.u_huffman.phase);
    end
    if (verbose && dut.job_start) begin
      $display("  %0d: job kind %0d ptr %0d end %0d length %0d literals %0d src %0d lit_ptr %0d limit %0d pkt_ptr %0d",
               cycle, dut.job_kind, dut.job_ptr, dut.job_end, dut.job_length, dut.job_literals, dut.job_lit_src,
               dut.job_lit_ptr, dut.job_limit, dut.pkt_ptr);
    end
    if (verbose && (dut.first_literal || dut.first_symbol)) begin
      $display("  %0d: first literal %0d first symbol %0d (sequence phase %0d, tables ready %0d), counting %0d count %0d building %0d restoring %0d", cycle, dut.first_literal,
               dut.first_symbol, dut.u_sequences.phase, dut.seq_tables_ready, dut.u_ctrl.swap_counting, dut.u_ctrl.swap_count, dut.building, dut.restoring);
    end
    if (verbose && dut.swap_start) begin
      $display("  %0d: swap out %0d spill %0d in %0d position %0d fill %0d, frame position %0d", cycle, dut.swap_out_stream,
               dut.swap_out_spill, dut.swap_in_stream, dut.swap_in_pos, dut.swap_in_fill, dut.frame_pos);
    end
    if (verbose && dut.lit_start) begin
      $display("  %0d: literals tree %0d four %0d regenerated %0d ptr %0d size %0d", cycle, dut.lit_with_tree,
               dut.lit_four_streams, dut.lit_regenerated, dut.lit_section_ptr, dut.lit_section_size);
    end
    if (verbose && dut.u_sequences.phase == 3 && dut.seq_valid_bits >= 8) begin
      $display("  %0d: sequences %0d modes %h", cycle, dut.u_sequences.sequence_count, dut.u_sequences.field[7:0]);
    end
    if (verbose && dut.u_rebuild.seq_table_done) begin
      $display("  %0d: table %0d done, used bits %0d, error %0d", cycle, dut.u_sequences.table_step,
               dut.u_rebuild.seq_used_bits, dut.u_rebuild.seq_table_error);
    end
    if (verbose && dut.u_sequences.phase == 15) begin
      $display("  %0d: sequences end, bits left %0d", cycle, dut.u_sequences.bits_left);
    end
    if (verbose && dut.cmd_accept) begin
      $display("  %0d: command lit %0d src %0d match %0d offset %0d last %0d error %0d", cycle, dut.cmd_lit_len,
               dut.cmd_lit_src, dut.cmd_match_len, dut.cmd_offset, dut.cmd_last, dut.cmd_error);
      if (dut.cmd_error != 0) begin
        $display("  %0d: fault %0d late %0d literals error %0d unit bad %0d", cycle, dut.u_sequences.fault,
                 dut.u_sequences.late_fault, dut.u_sequences.literals_error, dut.u_sequences.unit_bad);
      end
    end
    if (verbose && dut.u_huffman.phase == 13) begin
      $display("  %0d: stream %0d at %0d size %0d length %0d", cycle, dut.u_huffman.stream, dut.u_huffman.stream_ptr,
               dut.u_huffman.stream_size[dut.u_huffman.stream], dut.u_huffman.stream_literals);
    end
    if (verbose && dut.u_huffman.phase == 16) begin
      $display("  %0d: stream end, bits left %0d, literals left %0d", cycle, dut.u_huffman.bits_left, dut.u_huffman.literals_left);
    end
    if (verbose && dut.lit_done) begin
      $display("  %0d: literals done, error %0d", cycle, dut.lit_error);
    end
  end

  // Output checker, packet by packet within each stream
  logic [303:0] received [64][$];
  int packets_checked = 0;
  int beats_received = 0;

  task automatic check_packet(int stream);
    logic [303:0] want [$];
    logic [303:0] beat;
    logic want_error;
    logic got_error;
    while (1) begin
      if (expected[stream].size() == 0) begin
        fail($sformatf("stream %0d: packet of %0d beats with none expected", stream, received[stream].size()));
        received[stream].delete();
        return;
      end
      beat = expected[stream].pop_front();
      want.push_back(beat);
      if (beat[294]) begin
        break;
      end
    end
    want_error = want[want.size() - 1][296:295] == 2'd2;
    got_error = received[stream][received[stream].size() - 1][296:295] == 2'd2;
    if (want_error || got_error) begin
      if (want_error != got_error || want[want.size() - 1][7:0] != received[stream][received[stream].size() - 1][7:0]) begin
        fail($sformatf("stream %0d: packet ends with %s %0d, expected %s %0d", stream,
                       got_error ? "error" : "data", received[stream][received[stream].size() - 1][7:0],
                       want_error ? "error" : "data", want[want.size() - 1][7:0]));
      end
    end else if (want.size() != received[stream].size()) begin
      fail($sformatf("stream %0d: packet of %0d beats, expected %0d", stream, received[stream].size(), want.size()));
    end else begin
      for (int i = 0; i < want.size(); i++) begin
        if (want[i][296:0] != received[stream][i][296:0]) begin
          fail($sformatf("stream %0d: packet %0d beat %0d differs", stream, packets_checked, i));
          if (verbose) begin
            for (int b = 0; b < 32; b++) begin
              if (want[i][8 * b +: 8] != received[stream][i][8 * b +: 8]) begin
                $display("    byte %0d of the packet: got %h expected %h", 32 * i + b, received[stream][i][8 * b +: 8], want[i][8 * b +: 8]);
              end
            end
          end
          break;
        end
      end
    end
    packets_checked++;
    received[stream].delete();
  endtask

  always @(posedge clk) begin
    if (out_valid) begin
      logic [303:0] beat;
      logic [31:0] keep;
      beats_received++;
      keep = out_error ? 32'd1 : ((out_bytes == 6'd32) ? 32'hFFFF_FFFF : ((32'd1 << out_bytes) - 32'd1));
      beat = '0;
      for (int b = 0; b < 32; b++) begin
        if (keep[b]) begin
          beat[8 * b +: 8] = out_data[8 * b +: 8];
        end
      end
      beat[287:256] = keep;
      beat[293:288] = out_stream;
      beat[294] = out_last;
      beat[296:295] = out_error ? 2'd2 : 2'd0;
      received[out_stream].push_back(beat);
      if (verbose && (beats_received < 4 || out_last || out_error)) begin
        $display("  beat %0d: stream %0d bytes %0d last %0d error %0d data %h", beats_received, out_stream, out_bytes, out_last, out_error, out_data[63:0]);
      end
      if (out_last) begin
        check_packet(int'(out_stream));
      end
    end
  end

  // Host memory for window tails
  logic [255:0] tails [64][128][2];
  int request_credit_left = 4;
  int spill_beats = 0;
  int fill_requests = 0;
  logic spilling [64];
  logic [12:0] requests [$];

  // Spill credits follow the same whole-spill scheme as the output
  logic spill_serving = 1'b0;
  int spill_given = 0;
  int spill_taken = 0;
  int spill_topup = 0;

  always @(posedge clk) begin
    ctl_spill_credit <= 1'b0;
    if (spill_topup > 0) begin
      ctl_spill_credit <= 1'b1;
      spill_topup--;
    end else if (!spill_serving && spill_pending) begin
      spill_serving <= 1'b1;
      spill_given = 0;
      spill_taken = 0;
    end else if (spill_serving && spill_given - spill_taken < RECEIVER_SLOTS) begin
      ctl_spill_credit <= 1'b1;
      spill_given++;
    end
    if (spill_valid) begin
      tails[spill_stream][spill_row][spill_half] = spill_data;
      spill_taken++;
      spill_beats++;
      spilling[spill_stream] = !spill_last;
      if (spill_last) begin
        spill_serving <= 1'b0;
        spill_topup = spill_taken + RECEIVER_SLOTS - spill_given;
      end
    end
  end

  always @(posedge clk) begin
    ctl_req_credit <= 1'b0;
    if (request_credit_left > 0 && cycle > 20) begin
      ctl_req_credit <= 1'b1;
      request_credit_left--;
    end
    if (fill_req_valid) begin
      requests.push_back({fill_req_stream, fill_req_row});
      request_credit_left++;
      fill_requests++;
    end
  end

  // Fill beats in request order, two a row, once the stream's spill is complete
  logic fill_second;

  always @(posedge clk) begin
    fill_valid <= 1'b0;
    if (requests.size() != 0 && !spilling[requests[0][12:7]] && ($urandom % 100) < 90) begin
      fill_valid <= 1'b1;
      fill_row <= requests[0][6:0];
      fill_half <= fill_second;
      fill_data <= tails[requests[0][12:7]][requests[0][6:0]][fill_second];
      if (fill_second) begin
        void'(requests.pop_front());
      end
      fill_second <= !fill_second;
    end
  end

  // Dispatch: bind a slot, send the packet's beats with ring credit
  int ring_credit = 256;
  int short_beats = 0;
  int short_beats_at_zero = 0;
  int ring_loans = 0;

  always @(posedge clk) begin
    if (blk_credit) begin
      ring_credit++;
      if (ring_credit > 256) begin
        fail("ring credit returned above 256");
      end
    end
    ring_loans += int'(dut.u_window.u_ring.advance);
  end

  task automatic release_idle_slot(output logic found);
    found = 1'b0;
    for (int s = 0; s < 64; s++) begin
      if (bound[s] && queued[s] == 0 && !open_frame[s] && !failed_frame[s] && received[s].size() == 0 && !spilling[s]) begin
        @(negedge clk);
        ctl_release = 1'b1;
        ctl_release_slot = slot_of[s];
        @(negedge clk);
        ctl_release = 1'b0;
        slot_used[slot_of[s]] = 1'b0;
        bound[s] = 1'b0;
        found = 1'b1;
        return;
      end
    end
  endtask

  task automatic bind_stream(int stream);
    logic found;
    if (bound[stream]) begin
      return;
    end
    while (1) begin
      for (int k = 0; k < 8; k++) begin
        if (!slot_used[k]) begin
          slot_used[k] = 1'b1;
          slot_of[stream] = 3'(k);
          bound[stream] = 1'b1;
          return;
        end
      end
      release_idle_slot(found);
      if (!found) begin
        @(negedge clk);
      end
    end
  endtask

  task automatic send_packets();
    int index;
    int stream;
    index = 0;
    while (index < input_beats) begin
      stream = int'(inputs[index][293:288]);
      if (group >= 0 && group_of[stream] != group) begin
        index++;
        continue;
      end
      bind_stream(stream);
      while (packets_sent - units_done >= 16) begin
        @(negedge clk);
      end
      queued[stream]++;
      packets_sent++;
      for (int beat = 0; ; beat++) begin
        logic [31:0] keep;
        logic [5:0] bytes;
        logic short_tail;
        keep = inputs[index][287:256];
        bytes = '0;
        for (int b = 0; b < 32; b++) begin
          bytes = bytes + 6'(keep[b]);
        end

        // Send a later beat of three bytes or fewer even at zero credit, as the top's dispatcher
        // does, because it opens no ring entry and the slice returns its credit at once
        short_tail = (beat != 0) && (bytes <= 6'd3);
        while (ring_credit <= 0 && !short_tail) begin
          @(negedge clk);
        end
        short_beats += int'(bytes <= 6'd3);
        short_beats_at_zero += int'(short_tail && ring_credit <= 0);
        blk_valid = 1'b1;
        blk_data = inputs[index][255:0];
        blk_bytes = bytes;
        blk_last = inputs[index][294];
        blk_stream = 6'(stream);
        blk_slot = slot_of[stream];
        ring_credit--;
        @(negedge clk);
        blk_valid = 1'b0;
        index++;
        if (inputs[index - 1][294]) begin
          break;
        end
      end
    end
  endtask

  logic verbose;
  int group;
  int group_of [64];
  int seen_streams;
  int expected_beats = 0;

  initial begin
    int limit;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("in_beats=%d", input_beats));
    void'($value$plusargs("out_beats=%d", output_beats));
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    $readmemh({case_dir, "/", case_name, ".in.hex"}, inputs, 0, input_beats - 1);
    $readmemh({case_dir, "/", case_name, ".exp.hex"}, outputs, 0, output_beats - 1);
    // One slice holds eight streams, so larger cases run in groups of eight streams
    if (!$value$plusargs("group=%d", group)) begin
      group = -1;
    end
    for (int s = 0; s < 64; s++) begin
      group_of[s] = -1;
    end
    seen_streams = 0;
    for (int i = 0; i < input_beats; i++) begin
      if (group_of[int'(inputs[i][293:288])] < 0) begin
        group_of[int'(inputs[i][293:288])] = seen_streams / 8;
        seen_streams++;
      end
    end
    for (int i = 0; i < output_beats; i++) begin
      if (group < 0 || group_of[int'(outputs[i][293:288])] == group) begin
        expected[int'(outputs[i][293:288])].push_back(outputs[i]);
        expected_beats++;
      end
    end
    for (int s = 0; s < 64; s++) begin
      bound[s] = 1'b0;
      queued[s] = 0;
      open_frame[s] = 1'b0;
      failed_frame[s] = 1'b0;
      spilling[s] = 1'b0;
    end
    for (int k = 0; k < 8; k++) begin
      slot_used[k] = 1'b0;
    end
    blk_valid = 1'b0;
    ctl_release = 1'b0;
    ctl_release_slot = '0;
    fill_second = 1'b0;
    $display("slice_tb: case %s, group %0d, %0d input beats, %0d output beats, %0d expected here", case_name, group, input_beats,
             output_beats, expected_beats);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    send_packets();
    $display("slice_tb: %0d packets sent at cycle %0d", packets_sent, cycle);
    limit = 0;
    while (units_done < packets_sent || beats_received < expected_beats) begin
      @(negedge clk);
      limit++;
      if (limit % 50000 == 0 || (verbose && limit % 2000 == 0)) begin
        $display("  ctrl %0d huffman %0d sequences %0d fill %0d parser %0d pkt %0d/%0d whole %0d cmd %0d/%0d",
                 dut.u_ctrl.phase, dut.u_huffman.phase, dut.u_sequences.phase, dut.u_rebuild.u_huffman.phase,
                 dut.u_rebuild.u_counts.phase, dut.pkt_bytes, dut.pkt_valid, dut.pkt_whole, dut.sd_cmd_valid, dut.copier_cmd_ready);
        $display("slice_tb: waiting at cycle %0d, %0d of %0d units, %0d of %0d beats", cycle, units_done, packets_sent,
                 beats_received, expected_beats);
      end
      if (limit > 400000) begin
        fail("timed out");
        break;
      end
    end
    repeat (100) @(negedge clk);
    for (int s = 0; s < 64; s++) begin
      if (expected[s].size() != 0) begin
        fail($sformatf("stream %0d: %0d expected beats not received", s, expected[s].size()));
      end
    end

    // Check that the ring has returned every credit, the loans included
    for (int c = 0; c < 600 && ring_credit != 256; c++) begin
      @(negedge clk);
    end
    if (ring_credit != 256) begin
      fail($sformatf("%0d ring credits at the end, expected 256", ring_credit));
    end
    $display("slice_tb: %0d beats of three bytes or fewer, %0d of them sent at zero credit, %0d ring loans",
             short_beats, short_beats_at_zero, ring_loans);
    $display("slice_tb: %0d units, %0d error units, %0d packets checked, %0d swaps, longest swap %0d cycles, %0d Huffman and %0d FSE restores, %0d spill beats, %0d fill requests, %0d cycles",
             units_done, error_units, packets_checked, swaps, swap_longest, huffman_restores, fse_restores, spill_beats, fill_requests, cycle);
    if (errors == 0) begin
      $display("PASS slice %s", case_name);
    end else begin
      $display("FAIL slice %s: %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
