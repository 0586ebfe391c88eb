// Engine testbench
module sce_tb;

  import sce_tb_pkg::*;

  // Run settings
  real period_ns = 1.176;
  longint seed = 1;
  string test = "";
  string case_folder = "tests/cases";
  longint max_cycles = 60000;

  // Watchdogs in cycles. The longest legitimate pause on every port is a held output of about
  // 700 cycles in frame_boundary, so a hung run ends well before the sign-off's time-out.
  localparam longint STALL_LIMIT = 5000;
  localparam longint DRAIN_LIMIT = 40000;

  // Clock and reset
  logic clk = 0;
  logic rst_n = 1;

  // Ports of the engine
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [5:0]   s_axis_tid;
  logic         s_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [5:0]   m_axis_tid;
  logic [1:0]   m_axis_tuser;
  logic         spill_valid;
  logic         spill_ready;
  logic [47:0]  spill_addr;
  logic [255:0] spill_data;
  logic [5:0]   spill_id;
  logic         spill_last;
  logic         spill_done;
  logic [5:0]   spill_done_id;
  logic         fill_req_valid;
  logic         fill_req_ready;
  logic [47:0]  fill_req_addr;
  logic [5:0]   fill_req_id;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic         fill_last;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  // Reset window: the ports are closed from the fall of rst_n until fill_ready rises again
  bit armed = 0;
  bit reopen_pending = 0;
  logic closed;
  longint release_cycle = 0;
  longint reopen_cycle = 0;
  int resets = 0;

  assign closed = armed && ((!rst_n && !test_mode) || (reopen_pending && !fill_ready));

  sce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tid(s_axis_tid),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_addr(spill_addr),
    .spill_data(spill_data),
    .spill_id(spill_id),
    .spill_last(spill_last),
    .spill_done(spill_done),
    .spill_done_id(spill_done_id),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_addr(fill_req_addr),
    .fill_req_id(fill_req_id),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_last(fill_last),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sce_tb_input u_input (
    .clk(clk),
    .closed(closed),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tid(s_axis_tid),
    .s_axis_tuser(s_axis_tuser)
  );

  sce_tb_output u_output (
    .clk(clk),
    .armed(armed),
    .closed(closed),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tid(m_axis_tid),
    .m_axis_tuser(m_axis_tuser)
  );

  sce_tb_host u_host (
    .clk(clk),
    .armed(armed),
    .closed(closed),
    .spill_valid(spill_valid),
    .spill_ready(spill_ready),
    .spill_addr(spill_addr),
    .spill_data(spill_data),
    .spill_id(spill_id),
    .spill_last(spill_last),
    .spill_done(spill_done),
    .spill_done_id(spill_done_id),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_addr(fill_req_addr),
    .fill_req_id(fill_req_id),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .fill_last(fill_last)
  );

  // Clock, started once the period is known
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      period_ns = 1.176;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Count cycles on the falling edge, so that every rising-edge process sees the same number
  longint last_progress = 0;
  longint next_report = 20000;

  always @(negedge clk) begin
    cycle++;
    if (cycle > max_cycles) begin
      bench_fail($sformatf("watchdog: %0d cycles without a verdict; waiting for%s", max_cycles, u_output.pending_summary()));
    end
    if (cycle >= next_report) begin
      note($sformatf("progress: %0d input beats, %0d output bytes, %0d spills, %0d fill requests", u_input.accepted_beats,
                     u_output.data_bytes, u_host.spills, u_host.fill_requests));
      next_report += 20000;
    end
  end

  // Note any transfer, for the stall watchdog
  longint stall_limit = STALL_LIMIT;

  always @(posedge clk) begin
    if ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready) || (spill_valid && spill_ready) ||
        (fill_req_valid && fill_req_ready) || (fill_valid && fill_ready) || closed) begin
      last_progress = cycle;
    end
    if (armed && cycle - last_progress > stall_limit) begin
      bench_fail($sformatf("no transfer on any port for %0d cycles; waiting for%s", stall_limit, u_output.pending_summary()));
    end
  end

  // Reset assertion drops every transfer in flight, except in test mode, which holds the reset released
  always @(negedge rst_n) begin
    if (test_mode) begin
      note("rst_n fell in test mode");
    end else begin
      armed = 1;
      reopen_pending = 1;
      resets++;
      u_output.flush();
      u_input.flush();
    end
  end

  // Reset release and reopening of the ports
  always @(posedge clk) begin
    if (closed && (s_axis_tready || m_axis_tvalid || spill_valid || fill_req_valid || fill_ready)) begin
      bench_fail($sformatf("handshake outputs not all 0 while the ports are closed by reset (s_axis_tready %0d m_axis_tvalid %0d spill_valid %0d fill_req_valid %0d fill_ready %0d)",
                           s_axis_tready, m_axis_tvalid, spill_valid, fill_req_valid, fill_ready));
    end
    if (armed && reopen_pending && rst_n) begin
      if (s_axis_tready != fill_ready) begin
        bench_fail($sformatf("s_axis_tready %0d and fill_ready %0d do not rise together after reset", s_axis_tready, fill_ready));
      end
      if (fill_ready) begin
        reopen_pending = 0;
        reopen_cycle = cycle;
        if (int'(cycle - release_cycle) != REOPEN_EDGE) begin
          bench_fail($sformatf("ports opened at edge %0d after rst_n rose, expected edge %0d", cycle - release_cycle, REOPEN_EDGE));
        end
      end else if (cycle - release_cycle >= 64) begin
        bench_fail($sformatf("ports still closed at edge %0d after rst_n rose, expected them open at edge %0d", cycle - release_cycle, REOPEN_EDGE));
      end
    end
  end

  // Random numbers of the test itself
  logic [63:0] random_state = 64'h4;

  function automatic logic [31:0] random32();
    random_state = random_step(random_state);
    return random_output(random_state);
  endfunction

  function automatic int between(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // Test vectors
  localparam int VECTOR_DEPTH = 65536;
  localparam int CASES = 4;
  vec_t vector_memory[VECTOR_DEPTH];
  logic [31:0] meta_memory[64];
  vec_t case_in[CASES][$];
  vec_t case_exp[CASES][$];
  logic [31:0] case_meta[CASES][16];
  int packet_first[CASES][$];
  int packet_beats[CASES][$];
  int packet_stream[CASES][$];

  vec_t words_read[$];

  function automatic void read_vectors(string file);
    words_read.delete();
    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      vector_memory[i] = VEC_END;
    end
    $readmemh(file, vector_memory);
    for (int i = 0; i < VECTOR_DEPTH && vector_memory[i] !== VEC_END; i++) begin
      words_read.push_back(vector_memory[i]);
    end
    if (words_read.size() == VECTOR_DEPTH) begin
      bench_fail($sformatf("%s has no end line within %0d words", file, VECTOR_DEPTH));
    end
  endfunction

  function automatic void load_case(int slot, string name);
    string base;
    int first;
    base = {case_folder, "/", name};
    read_vectors({base, ".in.hex"});
    case_in[slot] = words_read;
    read_vectors({base, ".exp.hex"});
    case_exp[slot] = words_read;
    for (int i = 0; i < 64; i++) begin
      meta_memory[i] = '1;
    end
    $readmemh({base, ".meta.hex"}, meta_memory);
    for (int i = 0; i < 16; i++) begin
      case_meta[slot][i] = meta_memory[i];
    end
    if (case_in[slot].size() == 0 || int'(case_meta[slot][0]) != case_in[slot].size() || int'(case_meta[slot][1]) != case_exp[slot].size()) begin
      bench_fail($sformatf("case %s: %0d input and %0d expected beats, meta file says %0d and %0d", name, case_in[slot].size(),
                           case_exp[slot].size(), case_meta[slot][0], case_meta[slot][1]));
    end

    // Split the input into packets
    packet_first[slot].delete();
    packet_beats[slot].delete();
    packet_stream[slot].delete();
    first = 0;
    for (int i = 0; i < case_in[slot].size(); i++) begin
      if (word_in_user(case_in[slot][i]) || word_id(case_in[slot][i]) != word_id(case_in[slot][first])) begin
        bench_fail($sformatf("case %s: input beat %0d breaks a packet", name, i));
      end
      if (word_last(case_in[slot][i])) begin
        packet_first[slot].push_back(first);
        packet_beats[slot].push_back(i - first + 1);
        packet_stream[slot].push_back(int'(word_id(case_in[slot][first])));
        first = i + 1;
      end
    end
    if (first != case_in[slot].size()) begin
      bench_fail($sformatf("case %s: the last input packet has no tlast", name));
    end
    note($sformatf("case %s: %0d input beats in %0d packets, %0d expected beats, %0d output bytes, %0d streams", name,
                   case_in[slot].size(), packet_first[slot].size(), case_exp[slot].size(), case_meta[slot][4], case_meta[slot][5]));
  endfunction

  // What the counters should hold since they were last cleared
  longint expect_match_bytes = 0;
  longint expect_blocks = 0;
  bit sums_hold = 1;
  bit match_sum_holds = 1;
  logic [31:0] expect_error_status = '0;
  bit stream_used[STREAMS];

  // Streams of each case that a run sends, all unless the run leaves some out
  bit stream_taken[CASES][STREAMS];

  initial begin
    for (int slot = 0; slot < CASES; slot++) begin
      for (int s = 0; s < STREAMS; s++) begin
        stream_taken[slot][s] = 1;
      end
    end
  end

  // Leave out the streams of a case with more output than the limit. The case's totals then no longer apply.
  function automatic void limit_streams(int slot, int max_bytes);
    int bytes[STREAMS];
    for (int s = 0; s < STREAMS; s++) begin
      bytes[s] = 0;
    end
    for (int i = 0; i < case_exp[slot].size(); i++) begin
      int s;
      s = int'(word_id(case_exp[slot][i]));
      bytes[s] = bytes[s] + keep_bytes(word_keep(case_exp[slot][i]));
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (bytes[s] > max_bytes) begin
        stream_taken[slot][s] = 0;
        sums_hold = 0;
        note($sformatf("stream %0d left out, %0d output bytes", s, bytes[s]));
      end
    end
  endfunction

  function automatic void expect_case(int slot);
    for (int i = 0; i < case_exp[slot].size(); i++) begin
      if (stream_taken[slot][word_id(case_exp[slot][i])]) begin
        u_output.expect_word(case_exp[slot][i]);
        if (word_exp_user(case_exp[slot][i]) == KIND_ERROR) begin
          expect_error_status |= 32'h1 << (case_exp[slot][i][7:0] - 1);
        end
      end
    end
    expect_match_bytes += longint'(case_meta[slot][6]);
    expect_blocks += longint'(case_meta[slot][7]) + longint'(case_meta[slot][12]);
  endfunction

  function automatic void send_packet(int slot, int index, int tag);
    vec_t words[$];
    if (!stream_taken[slot][packet_stream[slot][index]]) begin
      return;
    end
    for (int i = 0; i < packet_beats[slot][index]; i++) begin
      words.push_back(case_in[slot][packet_first[slot][index] + i]);
    end
    stream_used[packet_stream[slot][index]] = 1;
    u_input.push_packet(words, tag, 0);
  endfunction

  // Queue a case's input in file order, with the tag on its last beat
  function automatic void send_case(int slot, int tag);
    for (int p = 0; p < packet_first[slot].size(); p++) begin
      send_packet(slot, p, (p == packet_first[slot].size() - 1) ? tag : 0);
    end
  endfunction

  // Configuration packets
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } command_t;

  command_t commands[$];
  int next_handle = 0;

  function automatic void cfg_write(logic [11:0] address, logic [31:0] data);
    command_t command;
    command.write = 1;
    command.address = address;
    command.data = data;
    commands.push_back(command);
  endfunction

  function automatic void cfg_read(logic [11:0] address);
    command_t command;
    command.write = 0;
    command.address = address;
    command.data = random32();
    commands.push_back(command);
  endfunction

  // Queue the commands as one packet with noise in every ignored bit, and return the response handle (-1 without reads)
  function automatic int cfg_send(logic [5:0] tid, int tag);
    vec_t words[$];
    logic [11:0] addresses[$];
    int handle;
    for (int i = 0; i < commands.size(); i++) begin
      logic [255:0] data;
      for (int j = 0; j < 8; j++) begin
        data[32*j +: 32] = random32();
      end
      data[63] = commands[i].write;
      data[43:32] = commands[i].address;
      data[31:0] = commands[i].data;
      words.push_back(make_in_word(data, '1, tid, i == commands.size() - 1, 1'b1));
      if (!commands[i].write) begin
        addresses.push_back(commands[i].address);
      end
    end
    commands.delete();
    handle = -1;
    if (addresses.size() != 0) begin
      handle = next_handle;
      next_handle = (next_handle + 1) % 1024;
      u_output.expect_response(handle, tid, addresses);
    end
    u_input.push_packet(words, tag, 1);
    return handle;
  endfunction

  task automatic cfg_wait(int handle);
    longint start;
    start = cycle;
    while (!u_output.response_done[handle]) begin
      @(posedge clk);
      if (cycle - start > DRAIN_LIMIT) begin
        bench_fail($sformatf("no response to a configuration packet within %0d cycles", DRAIN_LIMIT));
      end
    end
  endtask

  function automatic logic [31:0] cfg_value(int handle, int index);
    return u_output.response_value[handle][index];
  endfunction

  function automatic void check_value(int handle, int index, logic [31:0] mask, logic [31:0] want, string name);
    if ((cfg_value(handle, index) & mask) != (want & mask)) begin
      bench_fail($sformatf("%s reads %h, expected %h (mask %h)", name, cfg_value(handle, index), want, mask));
    end
  endfunction

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    int handle;
    cfg_read(address);
    handle = cfg_send(6'(random32()), 0);
    cfg_wait(handle);
    value = cfg_value(handle, 0);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    cfg_write(address, value);
    void'(cfg_send(6'(random32()), 0));
  endtask

  // Register values
  logic [47:0] tail_base = '0;
  int copy_width = 0;
  logic [31:0] swap_max[SLICES];
  logic [31:0] blocks[SLICES];
  logic [31:0] copy_bytes_count[SLICES];
  logic [31:0] copy_cycles[SLICES];
  logic [31:0] stream_entry[STREAMS];
  logic [31:0] error_status = '0;
  logic [31:0] error_stream = '0;

  function automatic void check_id(logic [31:0] value);
    if (value[31:16] != 16'h5CE1 || value[15:8] != 8'h01 || value[7:0] < 16 || value[7:0] > 32) begin
      bench_fail($sformatf("ID reads %h, expected 5ce101xx with COPY_BYTES from 16 to 32", value));
    end
    if (copy_width != 0 && copy_width != int'(value[7:0])) begin
      bench_fail($sformatf("ID gives COPY_BYTES %0d, earlier %0d", value[7:0], copy_width));
    end
    copy_width = int'(value[7:0]);
  endfunction

  // Queue reads of every counter and of the error registers. The 24 counters rotate through one
  // adder, so they are read five places apart to cut the wait of each read.
  function automatic void cfg_read_counters();
    for (int k = 0; k < SLICES; k++) begin
      cfg_read(REG_SWAP_MAX + 12'(4 * k));
    end
    for (int i = 0; i < 3 * SLICES; i++) begin
      cfg_read(REG_BLOCKS + 12'(4 * ((5 * i) % (3 * SLICES))));
    end
    cfg_read(REG_ERROR_STATUS);
    cfg_read(REG_ERROR_STREAM);
  endfunction

  // Take the values of cfg_read_counters by their addresses
  function automatic void take_counters(int handle, int first);
    for (int i = first; i < first + 34; i++) begin
      logic [11:0] address;
      logic [31:0] value;
      int k;
      address = u_output.response_address[handle][i];
      value = cfg_value(handle, i);
      k = int'(address[4:2]);
      case (address[11:5])
        7'h02: swap_max[k] = value;
        7'h03: blocks[k] = value;
        7'h04: copy_bytes_count[k] = value;
        7'h05: copy_cycles[k] = value;
        default: begin
          if (address == REG_ERROR_STATUS) begin
            error_status = value;
          end else if (address == REG_ERROR_STREAM) begin
            error_stream = value;
          end else begin
            bench_fail($sformatf("counter read at address %h", address));
          end
        end
      endcase
    end
  endfunction

  task automatic read_counters();
    int handle;
    cfg_read_counters();
    handle = cfg_send(6'(random32()), 0);
    cfg_wait(handle);
    take_counters(handle, 0);
  endtask

  task automatic read_streams();
    int handle;
    for (int s = 0; s < STREAMS; s++) begin
      cfg_read(REG_STREAM + 12'(4 * s));
    end
    handle = cfg_send(6'(random32()), 0);
    cfg_wait(handle);
    for (int s = 0; s < STREAMS; s++) begin
      stream_entry[s] = cfg_value(handle, s);
    end
  endtask

  // First packet after a reset: reset values, then the tail base, then every register that a reset
  // clears. The directory entries are read in config_reset, whose resets come in mid-traffic.
  bit first_reads_directory = 0;

  function automatic int cfg_first_packet(int tag);
    cfg_read(REG_TAIL_BASE_LO);
    cfg_read(REG_TAIL_BASE_HI);
    cfg_write(REG_TAIL_BASE_LO, {tail_base[31:13], 13'(random32())});
    cfg_write(REG_TAIL_BASE_HI, {16'(random32()), tail_base[47:32]});
    cfg_read(REG_TAIL_BASE_LO);
    cfg_read(REG_TAIL_BASE_HI);
    cfg_read(REG_ID);
    cfg_read(REG_CONTROL);
    cfg_read_counters();
    if (first_reads_directory) begin
      for (int s = 0; s < STREAMS; s++) begin
        cfg_read(REG_STREAM + 12'(4 * s));
      end
    end
    return cfg_send(6'(random32()), tag);
  endfunction

  function automatic void check_first_packet(int handle);
    check_value(handle, 0, '1, 32'h0, "TAIL_BASE_LO after reset");
    check_value(handle, 1, '1, 32'h0, "TAIL_BASE_HI after reset");
    check_value(handle, 2, '1, {tail_base[31:13], 13'h0}, "TAIL_BASE_LO");
    check_value(handle, 3, '1, {16'h0, tail_base[47:32]}, "TAIL_BASE_HI");
    check_id(cfg_value(handle, 4));
    check_value(handle, 5, '1, 32'h0, "CONTROL after reset");
    for (int i = 0; i < 34; i++) begin
      check_value(handle, 6 + i, '1, 32'h0, $sformatf("register %h after reset", u_output.response_address[handle][6 + i]));
    end
    for (int s = 0; s < STREAMS && first_reads_directory; s++) begin
      check_value(handle, 40 + s, '1, 32'h0, $sformatf("STREAM[%0d] after reset", s));
    end
  endfunction

  // Reset the engine with rst_n falling and rising between clock edges, and offer the first packet before the ports open
  task automatic reset_engine(int hold_cycles);
    int tag;
    int handle;
    logic [31:0] high_bits;
    logic [31:0] low_bits;
    @(posedge clk);
    #(period_ns * (0.15 + 0.3 * real'(random32() % 100) / 100.0));
    rst_n = 0;
    repeat (2) @(posedge clk);

    // Drop the host's state from before the reset
    for (int s = 0; s < STREAMS; s++) begin
      stream_used[s] = 0;
    end
    expect_match_bytes = 0;
    expect_blocks = 0;
    expect_error_status = '0;
    sums_hold = 1;
    poll_handle.delete();

    high_bits = random32();
    low_bits = random32();
    tail_base = {high_bits[15:0], low_bits[31:13], 13'h0};
    if (tail_base[47:19] == '1) begin
      tail_base[47] = 0;
    end
    u_host.tail_base = tail_base;
    tag = 1000 + resets;
    u_input.offer_while_closed = 1;
    handle = cfg_first_packet(tag);
    repeat (hold_cycles) @(posedge clk);
    #(period_ns * (0.15 + 0.3 * real'(random32() % 100) / 100.0));
    rst_n = 1;
    release_cycle = cycle;
    // The engine's assertions judge it from the first release on (see the run selection)
    $asserton;
    u_host.flush();

    while (reopen_pending) begin
      @(posedge clk);
    end
    u_input.offer_while_closed = 0;
    @(posedge clk);
    if (!u_input.tag_accepted(tag) || u_input.tag_cycle[tag] != reopen_cycle) begin
      bench_fail("the beat offered before the ports opened was not accepted in their first open cycle");
    end
    cfg_wait(handle);
    check_first_packet(handle);
    note($sformatf("reset %0d done, tail base %h, COPY_BYTES %0d", resets, tail_base, copy_width));
  endtask

  // Frames of a case by packet index: the frame's first and last packet
  int frame_first[CASES][$];
  int frame_last[CASES][$];
  int frame_stream[CASES][$];
  int bind_rank[CASES][STREAMS];

  function automatic bit is_frame_header(int slot, int index);
    logic [31:0] magic;
    magic = case_in[slot][packet_first[slot][index]][31:0];
    return magic == 32'hFD2F_B528 || magic == 32'h184D_2204;
  endfunction

  // Find the frames of a case, and whether its first packets bind one stream each in a fresh
  // engine, where the i-th stream to arrive goes to slice i mod 8 while none is freed
  function automatic void find_frames(int slot);
    int open[STREAMS];
    bit distinct;
    int ranked;
    frame_first[slot].delete();
    frame_last[slot].delete();
    frame_stream[slot].delete();
    for (int s = 0; s < STREAMS; s++) begin
      open[s] = -1;
      bind_rank[slot][s] = -1;
    end
    distinct = 1;
    for (int p = 0; p < packet_first[slot].size(); p++) begin
      int s;
      s = packet_stream[slot][p];
      if (is_frame_header(slot, p) || open[s] < 0) begin
        open[s] = frame_first[slot].size();
        frame_first[slot].push_back(p);
        frame_last[slot].push_back(p);
        frame_stream[slot].push_back(s);
      end
      frame_last[slot][open[s]] = p;
      if (distinct && bind_rank[slot][s] < 0 && frame_first[slot][open[s]] == p) begin
        bind_rank[slot][s] = p;
      end else begin
        distinct = 0;
      end
    end

    // The ranks hold only while every ranked stream arrived before any frame could end
    ranked = 0;
    for (int s = 0; s < STREAMS; s++) begin
      ranked += (bind_rank[slot][s] >= 0) ? 1 : 0;
    end
    for (int f = 0; f < frame_first[slot].size(); f++) begin
      if (frame_last[slot][f] < ranked) begin
        for (int s = 0; s < STREAMS; s++) begin
          bind_rank[slot][s] = -1;
        end
        break;
      end
    end
  endfunction

  // Register polls during traffic, each with the directory entries of the case's streams
  int poll_handle[$];
  int poll_slot[$];
  int poll_sent[$];
  int poll_streams[$];
  int frame_slot[int];

  function automatic void queue_poll(int slot, int sent);
    cfg_read(REG_ID);
    cfg_read(REG_TAIL_BASE_LO);
    cfg_read(REG_TAIL_BASE_HI);
    cfg_read(REG_CONTROL);
    cfg_read(12'h200 + 12'(4 * (random32() % 896)));
    for (int i = 0; i < poll_streams.size(); i++) begin
      cfg_read(REG_STREAM + 12'(4 * poll_streams[i]));
    end
    poll_handle.push_back(cfg_send(6'(random32()), 0));
    poll_slot.push_back(slot);
    poll_sent.push_back(sent);
  endfunction

  // Queue a case's input with a poll after every few packets, as a host polls while it streams.
  // The polls read the case's streams and two it never uses.
  function automatic void send_case_polled(int slot, int every);
    bit used[STREAMS];
    int spare;
    find_frames(slot);
    poll_streams.delete();
    frame_slot.delete();
    for (int s = 0; s < STREAMS; s++) begin
      used[s] = 0;
    end
    for (int f = 0; f < frame_stream[slot].size(); f++) begin
      if (!used[frame_stream[slot][f]]) begin
        poll_streams.push_back(frame_stream[slot][f]);
      end
      used[frame_stream[slot][f]] = 1;
    end
    spare = 0;
    for (int s = STREAMS - 1; s >= 0 && spare < 2; s--) begin
      if (!used[s] && !stream_used[s]) begin
        poll_streams.push_back(s);
        spare++;
      end
    end
    for (int p = 0; p < packet_first[slot].size(); p++) begin
      send_packet(slot, p, 0);
      if (every != 0 && p % every == every - 1) begin
        queue_poll(slot, p + 1);
      end
    end
  endfunction

  // A directory entry read during traffic against what the Interface chapter lets it show. A stream
  // that has sent a frame header at least one packet ahead of the poll, and whose frame's last
  // packet comes after it, is bound throughout: it cannot read free or draining, and it reads its
  // open frame unless the header is still queued. Where the case binds by arrival, it is on slice
  // i mod 8, and a slot is never shared.
  function automatic void check_entry(int slot, int sent, int stream, logic [31:0] entry, ref int owner[SLICES][8]);
    string where;
    logic [2:0] state;
    int queued;
    bit open;
    int frame;
    int rank;
    where = $sformatf("STREAM[%0d] reads %h in a poll after %0d packets", stream, entry, sent);
    state = entry[2:0];
    queued = int'(entry[31:24]);
    open = entry[16];
    if (entry[3] || entry[7] || entry[15:11] != 0 || entry[23:17] != 0 || state == 3'd7) begin
      bench_fail({where, ": a bit that the Interface chapter leaves zero is set"});
    end
    if (!stream_used[stream] && entry != 0) begin
      bench_fail({where, ", a stream that the run never used"});
    end
    if ((state == 3'd0 || state == 3'd5) && (queued != 0 || open)) begin
      bench_fail({where, ": a free or draining stream has packets queued or a frame open"});
    end
    if (open && !(state inside {3'd1, 3'd2, 3'd3, 3'd4})) begin
      bench_fail({where, ": an open frame in a stream that is not active, parked, spilling or filling"});
    end
    if (queued > 16) begin
      bench_fail({where, ": more packets queued than a slice holds"});
    end
    if (state == 3'd6 && error_codes_of(slot, stream) == 0) begin
      bench_fail({where, ": failed, in a stream without errors"});
    end
    frame = -1;
    for (int f = 0; f < frame_first[slot].size(); f++) begin
      if (frame_stream[slot][f] == stream && frame_first[slot][f] <= sent - 2 && frame_last[slot][f] >= sent) begin
        frame = f;
      end
    end
    if (frame < 0) begin
      return;
    end
    rank = (frame_first[slot][frame] == bind_rank[slot][stream]) ? bind_rank[slot][stream] : -1;
    if (!(state inside {3'd1, 3'd2, 3'd3, 3'd4}) || (!open && queued == 0)) begin
      bench_fail({where, ": the stream is in mid-frame, so it must be bound with its frame open or its header queued"});
    end
    if (rank >= 0 && int'(entry[10:8]) != rank % SLICES) begin
      bench_fail({where, $sformatf(": the stream arrived %0d-th in a fresh engine, so it is on slice %0d", rank, rank % SLICES)});
    end
    if (frame_slot.exists(frame) && frame_slot[frame] != int'(entry[10:4])) begin
      bench_fail({where, $sformatf(": slice and slot moved from %h in mid-frame", frame_slot[frame])});
    end
    frame_slot[frame] = int'(entry[10:4]);
    if (owner[entry[10:8]][entry[6:4]] >= 0 && owner[entry[10:8]][entry[6:4]] != stream) begin
      bench_fail({where, $sformatf(": stream %0d holds the same slot", owner[entry[10:8]][entry[6:4]])});
    end
    owner[entry[10:8]][entry[6:4]] = stream;
  endfunction

  function automatic void check_polled();
    int entries;
    entries = 0;
    for (int i = 0; i < poll_handle.size(); i++) begin
      int owner[SLICES][8];
      int handle;
      handle = poll_handle[i];
      check_id(cfg_value(handle, 0));
      check_value(handle, 1, '1, {tail_base[31:13], 13'h0}, "TAIL_BASE_LO during traffic");
      check_value(handle, 2, '1, {16'h0, tail_base[47:32]}, "TAIL_BASE_HI during traffic");
      check_value(handle, 3, '1, 32'h0, "CONTROL during traffic");
      check_value(handle, 4, '1, 32'h0, "an unmapped address during traffic");
      for (int k = 0; k < SLICES; k++) begin
        for (int j = 0; j < 8; j++) begin
          owner[k][j] = -1;
        end
      end
      for (int j = 0; j < poll_streams.size(); j++) begin
        check_entry(poll_slot[i], poll_sent[i], poll_streams[j], cfg_value(handle, 5 + j), owner);
        entries++;
      end
    end
    if (poll_handle.size() != 0) begin
      note($sformatf("%0d register polls during traffic read back as expected, with %0d directory entries", poll_handle.size(), entries));
    end
    poll_handle.delete();
    poll_slot.delete();
    poll_sent.delete();
  endfunction

  // Wait until every expected beat and response has been seen
  task automatic wait_drained(longint limit);
    longint start;
    start = cycle;
    while (!(u_output.drained() && u_input.idle())) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("output not complete after %0d cycles; waiting for%s", limit, u_output.pending_summary()));
      end
    end
    repeat (64) @(posedge clk);
    check_polled();
  endtask

  // Poll the directory until every stream reads free, with the counters, the error registers and
  // ID read behind it in the same packet. A unit without output (a frame header segment or an
  // empty block) can finish long after the last output beat, because it may wait for a swap
  // behind the previous stream's spill, and a stream is freed only once its last packet has
  // finished. Reads execute in order, so counters read behind a free directory hold every unit.
  task automatic final_checks();
    longint start;
    longint bytes_sum;
    longint blocks_sum;
    int handle;
    int busy;

    start = cycle;
    forever begin
      for (int s = 0; s < STREAMS; s++) begin
        cfg_read(REG_STREAM + 12'(4 * s));
      end
      cfg_read_counters();
      cfg_read(REG_ID);
      handle = cfg_send(6'(random32()), 0);
      cfg_wait(handle);
      busy = -1;
      for (int s = 0; s < STREAMS; s++) begin
        stream_entry[s] = cfg_value(handle, s);
        if (busy < 0 && stream_entry[s][2:0] != 0) begin
          busy = s;
        end
      end
      if (busy < 0) begin
        break;
      end
      if (cycle - start > DRAIN_LIMIT) begin
        bench_fail($sformatf("STREAM[%0d] still reads %h %0d cycles after the traffic drained", busy, stream_entry[busy], cycle - start));
      end
      repeat (128) @(posedge clk);
    end
    note($sformatf("every stream reads free after %0d cycles of polling", cycle - start));
    take_counters(handle, STREAMS);
    check_id(cfg_value(handle, STREAMS + 34));

    bytes_sum = 0;
    blocks_sum = 0;
    for (int k = 0; k < SLICES; k++) begin
      bytes_sum += longint'(copy_bytes_count[k]);
      blocks_sum += longint'(blocks[k]);
      note($sformatf("slice %0d: SWAP_MAX %0d, BLOCKS %0d, COPY_BYTES_COUNT %0d, COPY_CYCLES %0d", k, swap_max[k], blocks[k],
                     copy_bytes_count[k], copy_cycles[k]));
      if (longint'(copy_cycles[k]) * longint'(copy_width) < longint'(copy_bytes_count[k])) begin
        bench_fail($sformatf("slice %0d copied %0d bytes in %0d cycles, more than COPY_BYTES a cycle", k, copy_bytes_count[k], copy_cycles[k]));
      end
      if ((copy_bytes_count[k] == 0) != (copy_cycles[k] == 0) && sums_hold) begin
        bench_fail($sformatf("slice %0d: COPY_BYTES_COUNT %0d but COPY_CYCLES %0d", k, copy_bytes_count[k], copy_cycles[k]));
      end
    end
    if (sums_hold && match_sum_holds && bytes_sum != expect_match_bytes) begin
      bench_fail($sformatf("COPY_BYTES_COUNT adds up to %0d, the cases hold %0d match bytes", bytes_sum, expect_match_bytes));
    end
    if (sums_hold && blocks_sum != expect_blocks) begin
      bench_fail($sformatf("BLOCKS adds up to %0d, the cases hold %0d units", blocks_sum, expect_blocks));
    end
    if (error_status != expect_error_status) begin
      bench_fail($sformatf("ERROR_STATUS reads %h, expected %h", error_status, expect_error_status));
    end
    if (error_stream[30:6] != 0 || error_stream[31] != (error_status != 0)) begin
      bench_fail($sformatf("ERROR_STREAM reads %h with ERROR_STATUS %h", error_stream, error_status));
    end

    // Drained streams with closed frames are free
    for (int s = 0; s < STREAMS; s++) begin
      logic [31:0] entry;
      entry = stream_entry[s];
      if (!stream_used[s]) begin
        if (entry != 0) begin
          bench_fail($sformatf("STREAM[%0d] reads %h for a stream never used", s, entry));
        end
      end else if (entry[31:24] != 0 || entry[16] || entry[2:0] != 0 || entry[23:17] != 0 || entry[15:11] != 0 || entry[7] || entry[3]) begin
        bench_fail($sformatf("STREAM[%0d] reads %h after the traffic drained, expected a free entry with no open frame", s, entry));
      end
    end
  endtask

  task automatic finish_run();
    final_checks();
    figure("cycles", $sformatf("%0d", cycle));
    note($sformatf("%0d data packets, %0d error packets, %0d responses, %0d output bytes, %0d spills of %0d beats, %0d fill requests, %0d fill beats, %0d resets",
                   u_output.data_packets, u_output.error_packets, u_output.response_packets, u_output.data_bytes, u_host.spills,
                   u_host.spill_beats, u_host.fill_requests, u_host.fill_beats, resets));
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Interface settings
  function automatic void set_ideal();
    u_input.gap_percent = 0;
    u_output.ready_percent = 100;
    u_output.stall_permille = 0;
    u_host.spill_ready_percent = 100;
    u_host.spill_stall_percent = 0;
    u_host.request_ready_percent = 100;
    u_host.fill_gap_percent = 0;
    u_host.done_delay_min = 2;
    u_host.done_delay_max = 20;
  endfunction

  function automatic void set_mild();
    set_ideal();
    u_input.gap_percent = 10;
    u_output.ready_percent = 90;
    u_output.stall_permille = 2;
    u_output.stall_min = 20;
    u_output.stall_max = 150;
    u_host.spill_ready_percent = 85;
    u_host.request_ready_percent = 85;
    u_host.fill_gap_percent = 15;
    u_host.done_delay_min = 2;
    u_host.done_delay_max = 60;
  endfunction

  // Streams of a case in order of first appearance, with their packets
  int stream_order[$];
  int stream_packets[STREAMS][$];

  function automatic void group_by_stream(int slot);
    stream_order.delete();
    for (int s = 0; s < STREAMS; s++) begin
      stream_packets[s].delete();
    end
    for (int p = 0; p < packet_first[slot].size(); p++) begin
      int s;
      s = packet_stream[slot][p];
      if (stream_packets[s].size() == 0) begin
        stream_order.push_back(s);
      end
      stream_packets[s].push_back(p);
    end
  endfunction

  function automatic logic [31:0] error_codes_of(int slot, int stream);
    logic [31:0] codes;
    codes = '0;
    for (int i = 0; i < case_exp[slot].size(); i++) begin
      if (int'(word_id(case_exp[slot][i])) == stream && word_exp_user(case_exp[slot][i]) == KIND_ERROR) begin
        codes |= 32'h1 << (case_exp[slot][i][7:0] - 1);
      end
    end
    return codes;
  endfunction

  // Packet of bytes for one stream, as the host would send it
  function automatic void send_bytes(logic [5:0] stream, logic [7:0] bytes[$], int tag = 0);
    vec_t words[$];
    for (int first = 0; first < bytes.size(); first += 32) begin
      logic [255:0] data;
      logic [31:0] keep;
      data = '0;
      keep = '0;
      for (int i = 0; i < 32 && first + i < bytes.size(); i++) begin
        data[8*i +: 8] = bytes[first + i];
        keep[i] = 1;
      end
      words.push_back(make_in_word(data, keep, stream, first + 32 >= bytes.size(), 1'b0));
    end
    stream_used[stream] = 1;
    u_input.push_packet(words, tag, 0);
  endfunction

  function automatic void expect_error_beat(logic [5:0] stream, logic [7:0] code);
    u_output.expect_word(make_exp_word({248'h0, code}, 32'h1, stream, 1'b1, KIND_ERROR));
  endfunction

  // Single-segment Zstandard frame holding one raw block of "hello"
  function automatic void send_hello(logic [5:0] stream);
    logic [7:0] header[$];
    logic [7:0] block[$];
    header = '{8'h28, 8'hB5, 8'h2F, 8'hFD, 8'h20, 8'h05};
    block = '{8'h29, 8'h00, 8'h00, 8'h68, 8'h65, 8'h6C, 8'h6C, 8'h6F};
    send_bytes(stream, header);
    send_bytes(stream, block);
    u_output.expect_word(make_exp_word({216'h0, 40'h6F_6C_6C_65_68}, 32'h1F, stream, 1'b1, KIND_DATA));
  endfunction

  // Single-segment Zstandard frame of 300 raw bytes, whose content size takes two bytes
  function automatic void send_sized_frame(logic [5:0] stream);
    logic [7:0] content[$];
    for (int i = 0; i < 300; i++) begin
      content.push_back(8'(13 * i + 5));
    end
    send_bytes(stream, '{8'h28, 8'hB5, 8'h2F, 8'hFD, 8'h60, 8'h2C, 8'h00});
    send_bytes(stream, {8'h61, 8'h09, 8'h00, content});
    expect_bytes(stream, content);
  endfunction

  // Data packet of one block's bytes, as the engine should send it
  function automatic void expect_bytes(logic [5:0] stream, logic [7:0] bytes[$]);
    for (int first = 0; first < bytes.size(); first += 32) begin
      logic [255:0] data;
      logic [31:0] keep;
      data = '0;
      keep = '0;
      for (int i = 0; i < 32 && first + i < bytes.size(); i++) begin
        data[8*i +: 8] = bytes[first + i];
        keep[i] = 1;
      end
      u_output.expect_word(make_exp_word(data, keep, stream, first + 32 >= bytes.size(), KIND_DATA));
    end
  endfunction

  // Zstandard raw or RLE block, sent with the bytes that it should give
  function automatic void send_simple_block(logic [5:0] stream, bit rle, bit last, int size, bit good);
    logic [7:0] packet[$];
    logic [7:0] bytes[$];
    logic [23:0] header;
    logic [7:0] value;
    header = {21'(size), rle ? 2'd1 : 2'd0, last ? 1'b1 : 1'b0};
    packet = '{header[7:0], header[15:8], header[23:16]};
    value = 8'(random32());
    for (int i = 0; i < size; i++) begin
      bytes.push_back(rle ? value : 8'(random32()));
    end
    if (rle) begin
      packet.push_back(value);
    end else begin
      packet = {packet, bytes};
    end
    send_bytes(stream, packet);
    if (good) begin
      expect_bytes(stream, bytes);
    end
  endfunction

  task automatic wait_stream(int stream, longint limit);
    longint start;
    start = cycle;
    while (!(u_output.stream_drained(stream) && u_input.idle())) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("stream %0d not complete after %0d cycles; waiting for%s", stream, limit, u_output.pending_summary()));
      end
    end
  endtask

  // Traffic of one case against the model
  task automatic test_traffic(string name);
    set_mild();
    load_case(0, name);
    expect_case(0);
    send_case_polled(0, 6);
    wait_drained(DRAIN_LIMIT);
  endtask

  // Decode rate of one slice, from the first block being whole to the last output beat
  task automatic test_rate(string name, int meta_index, string figure_name);
    int first_block;
    longint start;
    longint first;
    longint last;
    longint total;
    real rate;
    set_ideal();
    load_case(0, name);
    u_output.clear_log();
    expect_case(0);
    first_block = -1;
    for (int p = 0; p < packet_first[0].size(); p++) begin
      if (first_block < 0 && !is_frame_header(0, p)) begin
        first_block = p;
      end
      send_packet(0, p, (p == first_block) ? 55 : 0);
    end
    wait_drained(DRAIN_LIMIT);

    first = -1;
    last = -1;
    total = 0;
    for (int i = 0; i < u_output.log_stream.size(); i++) begin
      if (!u_output.log_error[i]) begin
        first = (first < 0) ? u_output.log_first_cycle[i] : first;
        last = u_output.log_last_cycle[i];
        total += u_output.log_bytes[i];
      end
    end
    if (total != longint'(case_meta[0][4])) begin
      bench_fail($sformatf("case %s gave %0d output bytes, the meta file says %0d", name, total, case_meta[0][4]));
    end
    if (first_block < 0 || last < 0 || case_meta[0][meta_index] == 0) begin
      bench_fail($sformatf("case %s has no block with output or no count to measure", name));
    end

    // The span holds the table builds and the last block's output too, so the figure is a lower bound
    start = u_input.tag_cycle[55];
    rate = real'(case_meta[0][meta_index]) / real'(last - start);
    note($sformatf("%s: %0d counted from cycle %0d, when the first block was in, to the last output beat at cycle %0d (first output beat at cycle %0d)",
                   name, case_meta[0][meta_index], start, last, first));
    figure(figure_name, $sformatf("%0.4f", rate));
  endtask

  // Two slices swap among their streams while the other six decode one stream at a time
  int slice_of[STREAMS];

  task automatic test_swap2();
    int entries[SLICES];
    int packets[SLICES];
    int swap_slice[2];
    bit fits;
    int swap_streams[$];
    int other_streams[SLICES][$];
    int lists[SLICES][$];
    int next_packet[STREAMS];
    bit is_swap_stream[STREAMS];
    longint phase_start;
    int swap_beats;
    bit first_other;
    longint swap_last;
    longint other_first;
    bit more;

    set_ideal();
    load_case(0, "swap");
    group_by_stream(0);
    expect_case(0);

    // Bind every stream with its first packet, then read the bindings back
    for (int i = 0; i < stream_order.size(); i++) begin
      send_packet(0, stream_packets[stream_order[i]][0], 0);
      next_packet[stream_order[i]] = 1;
    end
    read_streams();
    for (int i = 0; i < stream_order.size(); i++) begin
      int s;
      s = stream_order[i];
      slice_of[s] = int'(stream_entry[s][10:8]);
      if (i < SLICES * 8 && slice_of[s] != i % SLICES) begin
        bench_fail($sformatf("stream %0d, the %0d-th to arrive in a fresh engine, is bound to slice %0d, not %0d", s, i, slice_of[s], i % SLICES));
      end
    end

    // Pick the two slices with the most packets left among those whose packets fit their staging rings
    for (int k = 0; k < SLICES; k++) begin
      entries[k] = 0;
      packets[k] = 0;
    end
    for (int i = 0; i < stream_order.size(); i++) begin
      int s;
      s = stream_order[i];
      for (int j = 1; j < stream_packets[s].size(); j++) begin
        entries[slice_of[s]] += packet_beats[0][stream_packets[s][j]];
        packets[slice_of[s]]++;
      end
    end
    swap_slice[0] = -1;
    swap_slice[1] = -1;
    for (int pick = 0; pick < 2; pick++) begin
      for (int k = 0; k < SLICES; k++) begin
        if (k != swap_slice[0] && entries[k] <= 256 && (swap_slice[pick] < 0 || packets[k] > packets[swap_slice[pick]])) begin
          swap_slice[pick] = k;
        end
      end
    end
    fits = swap_slice[0] >= 0 && swap_slice[1] >= 0;
    if (!fits) begin
      swap_slice[0] = 0;
      swap_slice[1] = 1;
    end
    note($sformatf("swapping slices %0d and %0d (%0d and %0d packets)", swap_slice[0], swap_slice[1], packets[swap_slice[0]], packets[swap_slice[1]]));

    // Interleave the swapping slices' streams packet by packet, then the other slices stream after stream
    for (int i = 0; i < stream_order.size(); i++) begin
      int s;
      s = stream_order[i];
      is_swap_stream[s] = slice_of[s] == swap_slice[0] || slice_of[s] == swap_slice[1];
      if (is_swap_stream[s]) begin
        swap_streams.push_back(s);
      end else begin
        other_streams[slice_of[s]].push_back(s);
      end
    end
    phase_start = cycle;
    swap_beats = 0;
    do begin
      more = 0;
      for (int i = 0; i < swap_streams.size(); i++) begin
        int s;
        s = swap_streams[i];
        if (next_packet[s] < stream_packets[s].size()) begin
          send_packet(0, stream_packets[s][next_packet[s]], 0);
          swap_beats += packet_beats[0][stream_packets[s][next_packet[s]]];
          next_packet[s]++;
          more = 1;
        end
      end
    end while (more);
    first_other = 1;
    for (int k = 0; k < SLICES; k++) begin
      for (int i = 0; i < other_streams[k].size(); i++) begin
        int s;
        s = other_streams[k][i];
        for (int j = 1; j < stream_packets[s].size(); j++) begin
          lists[k].push_back(stream_packets[s][j]);
        end
      end
    end
    do begin
      more = 0;
      for (int k = 0; k < SLICES; k++) begin
        if (lists[k].size() != 0) begin
          send_packet(0, lists[k].pop_front(), first_other ? 88 : 0);
          first_other = 0;
          more = 1;
        end
      end
    end while (more);

    // Throttle the returns and stall spills and output during the swaps
    u_host.spill_stall_percent = 40;
    u_host.spill_stall_min = 200;
    u_host.spill_stall_max = 500;
    u_host.spill_ready_percent = 90;
    u_host.fill_gap_percent = 50;
    u_host.request_ready_percent = 60;
    u_host.done_delay_min = 10;
    u_host.done_delay_max = 150;
    u_output.ready_percent = 85;
    u_output.stall_permille = 3;
    u_output.stall_min = 50;
    u_output.stall_max = 250;
    u_output.clear_log();
    wait_drained(DRAIN_LIMIT);

    // The input waits only for a full ring, so the other slices' first packet goes in right behind the swapping slices' packets
    note($sformatf("swapping slices' %0d beats queued at cycle %0d; other slices' first packet accepted at cycle %0d", swap_beats, phase_start,
                   u_input.tag_cycle[88]));
    if (fits && u_input.tag_cycle[88] - phase_start > longint'(2 * swap_beats + 200)) begin
      bench_fail($sformatf("the other slices' first packet waited %0d cycles behind %0d beats for the swapping slices", u_input.tag_cycle[88] - phase_start,
                           swap_beats));
    end

    // Other slices must have output while the swapping slices still had theirs to finish
    swap_last = -1;
    other_first = -1;
    for (int i = 0; i < u_output.log_stream.size(); i++) begin
      int s;
      s = u_output.log_stream[i];
      if (is_swap_stream[s]) begin
        swap_last = (u_output.log_last_cycle[i] > swap_last) ? u_output.log_last_cycle[i] : swap_last;
      end else if (other_first < 0 || u_output.log_first_cycle[i] < other_first) begin
        other_first = u_output.log_first_cycle[i];
      end
    end
    note($sformatf("swapping slices: last output at cycle %0d; other slices: first output at cycle %0d", swap_last, other_first));
    if (fits && other_first >= 0 && swap_last >= 0 && other_first >= swap_last) begin
      bench_fail("the other slices gave no output until the swapping slices had finished");
    end
    if (!fits) begin
      note("the swapping slices' packets do not fit their staging rings, so the concurrency check is left out");
    end

    read_counters();
    for (int k = 0; k < SLICES; k++) begin
      if (swap_max[k] > SWAP_LIMIT) begin
        bench_fail($sformatf("SWAP_MAX[%0d] reads %0d cycles, over %0d", k, swap_max[k], SWAP_LIMIT));
      end
      if ((k == swap_slice[0] || k == swap_slice[1]) && swap_max[k] == 0) begin
        bench_fail($sformatf("SWAP_MAX[%0d] reads 0 although the slice swapped", k));
      end
    end
  endtask

  // All eight slices swap at once
  task automatic test_swap8();
    int longest;
    set_ideal();
    u_output.ready_percent = 90;
    u_output.stall_permille = 2;
    u_output.stall_min = 50;
    u_output.stall_max = 300;
    u_host.spill_ready_percent = 90;
    u_host.spill_stall_percent = 10;
    u_host.spill_stall_min = 100;
    u_host.spill_stall_max = 300;
    u_host.fill_gap_percent = 20;
    u_host.request_ready_percent = 80;
    load_case(0, "swap_tables");
    expect_case(0);
    send_case_polled(0, 6);
    wait_drained(DRAIN_LIMIT);

    read_counters();
    longest = 0;
    for (int k = 0; k < SLICES; k++) begin
      if (swap_max[k] == 0 || swap_max[k] > SWAP_LIMIT) begin
        bench_fail($sformatf("SWAP_MAX[%0d] reads %0d cycles, expected 1 to %0d", k, swap_max[k], SWAP_LIMIT));
      end
      longest = (int'(swap_max[k]) > longest) ? int'(swap_max[k]) : longest;
    end
    note($sformatf("longest context swap %0d cycles", longest));
  endtask

  task automatic test_offsets();
    set_ideal();
    u_output.ready_percent = 95;
    load_case(0, "offsets");
    expect_case(0);
    send_case(0, 0);
    wait_drained(DRAIN_LIMIT);
  endtask

  // Hold the output until the input backs up, so that the next frame arrives while the last block waits
  task automatic test_frame_boundary();
    longint start;
    set_mild();
    u_output.force_low = 1;
    load_case(0, "frame_boundary");
    expect_case(0);
    send_case(0, 0);
    start = cycle;
    while (!u_input.idle() && u_input.stall_cycles < 500 && cycle - start < 20000) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    note($sformatf("m_axis_tready released after %0d cycles, %0d input beats left", cycle - start, u_input.queue.size()));
    u_output.force_low = 0;
    wait_drained(DRAIN_LIMIT);
  endtask

  function automatic bit cases_apart(int one, int other);
    bit used[STREAMS];
    for (int s = 0; s < STREAMS; s++) begin
      used[s] = 0;
    end
    for (int p = 0; p < packet_stream[one].size(); p++) begin
      used[packet_stream[one][p]] = 1;
    end
    for (int p = 0; p < packet_stream[other].size(); p++) begin
      if (used[packet_stream[other][p]]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Alternate the packets of two cases
  function automatic void send_cases_interleaved(int one, int other);
    int next_one;
    int next_other;
    next_one = 0;
    next_other = 0;
    while (next_one < packet_first[one].size() || next_other < packet_first[other].size()) begin
      if (next_one < packet_first[one].size()) begin
        send_packet(one, next_one, 0);
        next_one++;
      end
      if (next_other < packet_first[other].size()) begin
        send_packet(other, next_other, 0);
        next_other++;
      end
    end
  endfunction

  // Random stalls everywhere, and the output rate while the output is backed up
  task automatic test_backpressure();
    longint start;
    real rate;
    u_input.gap_percent = 30;
    u_output.ready_percent = 60;
    u_output.stall_permille = 3;
    u_output.stall_min = 20;
    u_output.stall_max = 200;
    u_host.spill_ready_percent = 60;
    u_host.spill_stall_percent = 20;
    u_host.spill_stall_min = 100;
    u_host.spill_stall_max = 300;
    u_host.request_ready_percent = 50;
    u_host.fill_gap_percent = 40;
    u_host.done_delay_min = 0;
    u_host.done_delay_max = 200;
    load_case(0, "zstd_traffic");
    load_case(1, "lz4_traffic");
    limit_streams(0, 3800);
    limit_streams(1, 4096);

    // Send both cases side by side when their streams are apart. Polls are left out, so that the output holds data alone.
    expect_case(0);
    expect_case(1);
    if (cases_apart(0, 1)) begin
      note("zstd_traffic and lz4_traffic interleaved");
      send_cases_interleaved(0, 1);
    end else begin
      send_case_polled(0, 0);
      send_case_polled(1, 0);
    end

    // Back the output up, then take it at full rate
    u_output.force_low = 1;
    start = cycle;
    while (!u_input.idle() && u_input.stall_cycles < 500 && cycle - start < 20000) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    u_output.measure_first = -1;
    u_output.measure_last = -1;
    u_output.measure_bytes = 0;
    u_output.measuring = 1;
    u_output.force_high = 1;
    u_output.force_low = 0;
    while (u_output.measure_first < 0 || (cycle - u_output.measure_first < 512 &&
           cycle - ((u_output.measure_last < 0) ? u_output.measure_first : u_output.measure_last) < 16)) begin
      @(posedge clk);
    end
    u_output.measuring = 0;
    u_output.force_high = 0;
    if (u_output.measure_bytes == 0) begin
      bench_fail("no output was waiting when m_axis_tready rose");
    end
    rate = real'(u_output.measure_bytes) / real'(u_output.measure_last - u_output.measure_first + 1);
    note($sformatf("%0d bytes over cycles %0d to %0d with m_axis_tready high", u_output.measure_bytes, u_output.measure_first,
                   u_output.measure_last));
    figure("output_bytes_per_cycle", $sformatf("%0.3f", rate));
    wait_drained(DRAIN_LIMIT);
  endtask

  function automatic string list_text(int values[$]);
    string text;
    text = "";
    for (int i = 0; i < values.size(); i++) begin
      text = {text, $sformatf(" %0d", values[i])};
    end
    return text;
  endfunction

  // Every stream decodes one frame at once, so that every directory slot is taken. Each frame has its own
  // window size and raw and RLE blocks of sizes that start the blocks at varied window positions. In a fresh
  // engine the i-th stream to arrive binds to slice i % 8, so every slice gets one frame whose second block is
  // exactly its window size (1,920 bytes) and one whose second block is a byte over it (CORRUPT).
  task automatic test_stream_sweep();
    logic [7:0] windows[$];
    int order[$];
    int handle;
    logic [31:0] stream_value;
    bit known;

    // Shuffle the arrival order
    for (int s = 0; s < STREAMS; s++) begin
      order.push_back(s);
    end
    for (int i = STREAMS - 1; i > 0; i--) begin
      int j;
      int held;
      j = between(0, i);
      held = order[i];
      order[i] = order[j];
      order[j] = held;
    end

    // Every window descriptor up to 8 KB, exponent in bits 7:3 and mantissa in bits 2:0
    for (int exponent = 0; exponent < 3; exponent++) begin
      for (int mantissa = 0; mantissa < 8; mantissa++) begin
        windows.push_back(8'(exponent * 8 + mantissa));
      end
    end
    windows.push_back(8'h18);

    // Frame headers with no content size and no checksum, in arrival order
    for (int i = 0; i < STREAMS; i++) begin
      logic [7:0] window;
      window = i < 8 ? 8'h07 : (i < 16 ? 8'h03 : windows[i % windows.size()]);
      send_bytes(6'(order[i]), '{8'h28, 8'hB5, 8'h2F, 8'hFD, 8'h00, window});
    end

    // A raw block of every stream first, so that each stream is spilled when its slice moves on and
    // filled when it resumes. Then an RLE block and a closing raw block that may be empty, stream
    // after stream. A stream whose block fails follows with two single-segment frames, whose
    // windows come from content sizes of one and two bytes.
    for (int i = 0; i < STREAMS; i++) begin
      send_simple_block(6'(order[i]), 0, 0, 1 + (i * 37) % 61, 1);
    end
    for (int i = 0; i < STREAMS; i++) begin
      if (i < 8) begin
        send_simple_block(6'(order[i]), 1, 0, 1920, 1);
      end else if (i < 16) begin
        send_simple_block(6'(order[i]), 1, 1, 1409, 0);
        expect_error_beat(6'(order[i]), 8'd1);
        send_hello(6'(order[i]));
        send_sized_frame(6'(order[i]));
        continue;
      end else begin
        send_simple_block(6'(order[i]), 1, 0, 1 + (i * 53) % 200, 1);
      end
      send_simple_block(6'(order[i]), 0, 1, (i * 11) % 41, 1);
    end
    wait_drained(DRAIN_LIMIT);

    cfg_read(REG_ERROR_STATUS);
    cfg_read(REG_ERROR_STREAM);
    cfg_write(REG_ERROR_STATUS, 32'h1);
    cfg_read(REG_ERROR_STATUS);
    handle = cfg_send(6'(random32()), 0);
    cfg_wait(handle);
    check_value(handle, 0, '1, 32'h1, "ERROR_STATUS after blocks over the window size");
    check_value(handle, 2, '1, 32'h0, "ERROR_STATUS after clearing CORRUPT");
    stream_value = cfg_value(handle, 1);
    known = 0;
    for (int i = 8; i < 16; i++) begin
      known |= stream_value[5:0] == 6'(order[i]);
    end
    if (stream_value[30:6] != 0 || !stream_value[31] || !known) begin
      bench_fail($sformatf("ERROR_STREAM reads %h after blocks over the window size", stream_value));
    end
    note("every stream decoded a frame, and blocks over the window size failed on every slice");
  endtask

  // Put the failing stream with the fewest input beats first, to go alone, and the rest by their
  // input beats, so that the long streams share the last group
  function automatic void order_for_groups(int slot);
    int beats[STREAMS];
    int alone;
    for (int s = 0; s < STREAMS; s++) begin
      beats[s] = 0;
    end
    for (int p = 0; p < packet_first[slot].size(); p++) begin
      beats[packet_stream[slot][p]] += packet_beats[slot][p];
    end
    alone = -1;
    for (int i = 0; i < stream_order.size(); i++) begin
      int s;
      s = stream_order[i];
      if (error_codes_of(slot, s) != 0 && (alone < 0 || beats[s] < beats[stream_order[alone]])) begin
        alone = i;
      end
    end
    if (alone >= 0) begin
      int s;
      s = stream_order[alone];
      stream_order.delete(alone);
      stream_order.sort() with (beats[item]);
      stream_order.push_front(s);
    end
  endfunction

  // Streams in groups, the first of one stream, so that the error registers can be read and cleared for each group
  task automatic test_errors();
    int handle;
    int first;
    int size;
    int group[$];
    int next_packet[STREAMS];
    logic [31:0] codes;
    logic [31:0] stream_value;
    bit known;
    bit more;
    set_mild();
    test_stream_sweep();
    load_case(0, "errors");
    group_by_stream(0);
    order_for_groups(0);
    expect_case(0);
    first = 0;
    size = 1;
    while (first < stream_order.size()) begin
      group.delete();
      codes = '0;
      for (int i = first; i < first + size && i < stream_order.size(); i++) begin
        group.push_back(stream_order[i]);
        codes |= error_codes_of(0, stream_order[i]);
        next_packet[stream_order[i]] = 0;
      end

      // Interleave the group's streams packet by packet
      do begin
        more = 0;
        for (int i = 0; i < group.size(); i++) begin
          if (next_packet[group[i]] < stream_packets[group[i]].size()) begin
            send_packet(0, stream_packets[group[i]][next_packet[group[i]]], 0);
            next_packet[group[i]]++;
            more = 1;
          end
        end
      end while (more);
      for (int i = 0; i < group.size(); i++) begin
        wait_stream(group[i], DRAIN_LIMIT);
      end
      repeat (32) @(posedge clk);

      cfg_read(REG_ERROR_STATUS);
      cfg_read(REG_ERROR_STREAM);
      cfg_write(REG_ERROR_STATUS, ~codes);
      cfg_read(REG_ERROR_STATUS);
      cfg_write(REG_ERROR_STATUS, codes);
      cfg_read(REG_ERROR_STATUS);
      cfg_read(REG_ERROR_STREAM);
      handle = cfg_send(6'(group[0]), 0);
      cfg_wait(handle);
      note($sformatf("streams%s: ERROR_STATUS %h, ERROR_STREAM %h", list_text(group), cfg_value(handle, 0), cfg_value(handle, 1)));
      check_value(handle, 0, '1, codes, "ERROR_STATUS after a group of streams");
      check_value(handle, 2, '1, codes, "ERROR_STATUS after writing 1 to its clear bits");
      check_value(handle, 3, '1, 32'h0, "ERROR_STATUS after writing 1 to its set bits");
      check_value(handle, 4, 32'hFFFF_FFC0, 32'h0, "ERROR_STREAM after ERROR_STATUS cleared");

      // ERROR_STREAM names a stream of the group that failed; which one came first is only known for a group of one
      stream_value = cfg_value(handle, 1);
      known = 0;
      for (int i = 0; i < group.size(); i++) begin
        known |= error_codes_of(0, group[i]) != 0 && stream_value[5:0] == 6'(group[i]);
      end
      if (stream_value[30:6] != 0 || stream_value[31] != (codes != 0) || (codes != 0 && !known)) begin
        bench_fail($sformatf("ERROR_STREAM reads %h after streams%s with ERROR_STATUS %h", stream_value, list_text(group), codes));
      end
      first += size;
      size = (first == 1) ? SLICES : stream_order.size();
    end
    expect_error_status = '0;
    sums_hold = 0;
  endtask

  // Which interface a reset is aimed at
  function automatic bit interface_busy(int target);
    case (target)
      0: return s_axis_tvalid && u_input.mid_packet;
      1: return m_axis_tvalid && u_output.in_packet;
      2: return spill_valid && u_host.spill_stream >= 0;
      default: return fill_valid || fill_req_valid;
    endcase
  endfunction

  // LZ4 pieces as the host sends them: a frame header (version 1, linked blocks, 64 KB blocks),
  // an uncompressed block, which comes back as it is, and the end mark. Each is a unit for BLOCKS.
  function automatic void send_lz4_header(logic [5:0] stream);
    send_bytes(stream, '{8'h04, 8'h22, 8'h4D, 8'h18, 8'h40, 8'h40, 8'hC0});
    expect_blocks++;
  endfunction

  function automatic void send_lz4_stored(logic [5:0] stream, logic [7:0] bytes[$]);
    logic [31:0] size;
    logic [7:0] packet[$];
    size = 32'(bytes.size()) | 32'h8000_0000;
    packet = '{size[7:0], size[15:8], size[23:16], size[31:24]};
    send_bytes(stream, {packet, bytes});
    expect_bytes(stream, bytes);
    expect_blocks++;
  endfunction

  function automatic void send_lz4_end(logic [5:0] stream);
    send_bytes(stream, '{8'h00, 8'h00, 8'h00, 8'h00});
    expect_blocks++;
  endfunction

  task automatic wait_input_idle(int extra);
    longint start;
    start = cycle;
    while (!u_input.idle()) begin
      @(posedge clk);
      if (cycle - start > DRAIN_LIMIT) begin
        bench_fail($sformatf("input packets not taken within %0d cycles", DRAIN_LIMIT));
      end
    end
    repeat (extra) @(posedge clk);
  endtask

  // Hold a stream in its fill and read its directory entry while its packets queue behind the
  // held block. Streams 20 to 28 arrive first in a fresh directory, so 20 and 28 share slice 0
  // and 21 to 27 take slices 1 to 7. Stream 20 gets 2 KB of history, is spilled when 28 runs and
  // resumes with a block that starts with a match 2,000 bytes back. With the host holding every
  // fill beat, that block can give no byte, so the slice holds it and every later packet of the
  // stream: the entry must read filling, frame open, slot fixed and exactly the packets queued,
  // 1 to 16. Stream 28 reads spilling or parked with its frame open and nothing queued, and
  // streams 21 to 27, alone on their slices after their frame headers, read active or parked.
  task automatic test_held_fill();
    localparam int HELD = 20;
    localparam int OTHER = 28;
    logic [7:0] history[$];
    logic [7:0] bytes[$];
    logic [7:0] block[$];
    longint requests;
    longint start;
    int handle;
    int held_slot;
    set_ideal();

    for (int i = 0; i < 9; i++) begin
      send_lz4_header(6'(HELD + i));
    end
    for (int i = 0; i < 2048; i++) begin
      history.push_back(8'(random32()));
    end
    send_lz4_stored(6'(HELD), history);
    wait_stream(HELD, DRAIN_LIMIT);
    for (int i = 0; i < 64; i++) begin
      bytes.push_back(8'(random32()));
    end
    send_lz4_stored(6'(OTHER), bytes);
    wait_stream(OTHER, DRAIN_LIMIT);

    // Wait for the spill of the held stream to be acknowledged, then hold the fill
    start = cycle;
    while (u_host.spills_of[HELD] == 0 || u_host.outstanding[HELD] != 0) begin
      @(posedge clk);
      if (cycle - start > DRAIN_LIMIT) begin
        bench_fail($sformatf("stream %0d was not spilled when stream %0d ran on its slice", HELD, OTHER));
      end
    end
    u_host.fill_hold = 1;
    requests = u_host.requests_of[HELD];

    // A match of 100 bytes from 2,000 back, then 16 literals
    block = '{8'd22, 8'd0, 8'd0, 8'd0, 8'h0F, 8'hD0, 8'h07, 8'd81, 8'hF0, 8'd1};
    bytes.delete();
    for (int i = 0; i < 100; i++) begin
      bytes.push_back(history[48 + i]);
    end
    for (int i = 0; i < 16; i++) begin
      bytes.push_back(8'(random32()));
      block.push_back(bytes[100 + i]);
    end
    send_bytes(6'(HELD), block);
    expect_bytes(6'(HELD), bytes);
    expect_blocks++;
    expect_match_bytes += 100;
    start = cycle;
    while (u_host.requests_of[HELD] == requests) begin
      @(posedge clk);
      if (cycle - start > DRAIN_LIMIT) begin
        bench_fail($sformatf("no fill request for stream %0d after it resumed", HELD));
      end
    end

    // One more stored block before each read but the first
    held_slot = -1;
    for (int queued = 1; queued <= 16; queued++) begin
      logic [31:0] held_entry;
      logic [31:0] other_entry;
      if (queued > 1) begin
        send_lz4_stored(6'(HELD), '{8'(random32())});
      end
      wait_input_idle(16);
      cfg_read(REG_STREAM + 12'(4 * HELD));
      cfg_read(REG_STREAM + 12'(4 * OTHER));
      for (int i = 1; i < 8 && queued == 1; i++) begin
        cfg_read(REG_STREAM + 12'(4 * (HELD + i)));
      end
      handle = cfg_send(6'(random32()), 0);
      cfg_wait(handle);
      held_entry = cfg_value(handle, 0);
      other_entry = cfg_value(handle, 1);
      if (held_entry[2:0] != 3'd4 || !held_entry[16] || int'(held_entry[31:24]) != queued || held_entry[10:8] != 3'd0 ||
          (held_slot >= 0 && int'(held_entry[6:4]) != held_slot)) begin
        bench_fail($sformatf("STREAM[%0d] reads %h with its fill held and %0d packets queued, expected filling (4), frame open, slice 0%s",
                             HELD, held_entry, queued, held_slot >= 0 ? $sformatf(", slot %0d", held_slot) : ""));
      end
      held_slot = int'(held_entry[6:4]);
      if (!(other_entry[2:0] inside {3'd2, 3'd3}) || !other_entry[16] || other_entry[31:24] != 0 || other_entry[10:8] != 3'd0 ||
          other_entry[6:4] == held_entry[6:4]) begin
        bench_fail($sformatf("STREAM[%0d] reads %h beside stream %0d (%h), expected parked or spilling on slice 0 with its frame open, nothing queued and a slot of its own",
                             OTHER, other_entry, HELD, held_entry));
      end
      for (int i = 1; i < 8 && queued == 1; i++) begin
        logic [31:0] entry;
        entry = cfg_value(handle, 1 + i);
        if (!(entry[2:0] inside {3'd1, 3'd2}) || !entry[16] || entry[31:24] != 0 || int'(entry[10:8]) != i) begin
          bench_fail($sformatf("STREAM[%0d] reads %h, expected active or parked on slice %0d with its frame open and nothing queued",
                               HELD + i, entry, i));
        end
      end
    end
    note($sformatf("stream %0d read filling with 1 to 16 packets queued while its fill was held", HELD));
    u_host.fill_hold = 0;
    wait_stream(HELD, DRAIN_LIMIT);
  endtask

  // Reads of the state that a reset would clear: the tail base, BLOCKS and the held-fill streams
  function automatic int send_state_reads();
    cfg_read(REG_TAIL_BASE_LO);
    cfg_read(REG_TAIL_BASE_HI);
    for (int k = 0; k < SLICES; k++) begin
      cfg_read(REG_BLOCKS + 12'(4 * k));
    end
    for (int s = 20; s < 29; s++) begin
      cfg_read(REG_STREAM + 12'(4 * s));
    end
    return cfg_send(6'(random32()), 0);
  endfunction

  // In test mode rst_n must leave the engine as it is, and the ports open
  task automatic test_mode_hold();
    int earlier;
    int pulsed;
    repeat (64) @(posedge clk);
    earlier = send_state_reads();
    cfg_wait(earlier);

    // Pulse rst_n with test_mode high and the same reads offered in the pulse
    @(posedge clk);
    #(period_ns * 0.25);
    test_mode = 1;
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 0;
    pulsed = send_state_reads();
    repeat (24) @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1;
    cfg_wait(pulsed);
    @(posedge clk);
    #(period_ns * 0.25);
    test_mode = 0;
    for (int i = 0; i < 19; i++) begin
      if (cfg_value(pulsed, i) != cfg_value(earlier, i)) begin
        bench_fail($sformatf("register %h reads %h after rst_n fell in test mode, %h before", u_output.response_address[pulsed][i],
                             cfg_value(pulsed, i), cfg_value(earlier, i)));
      end
    end
    note("rst_n in test mode left the registers, counters and directory as they were");
  endtask

  task automatic test_config_reset();
    int handle;
    int second;
    int third;
    logic [31:0] id_value;
    logic [11:0] unmapped[$];
    logic [31:0] other_hi;
    logic [31:0] sum;
    string target_name[4];
    set_ideal();

    // Read-write, read-only and write-only behaviour in one packet
    cfg_read(REG_ID);
    cfg_write(REG_TAIL_BASE_LO, 32'hFFFF_FFFF);
    cfg_read(REG_TAIL_BASE_LO);
    cfg_write(REG_TAIL_BASE_HI, 32'hFFFF_FFFF);
    cfg_read(REG_TAIL_BASE_HI);
    cfg_write(REG_TAIL_BASE_LO, 32'h0000_1FFF);
    cfg_read(REG_TAIL_BASE_LO);
    cfg_write(REG_CONTROL, 32'hFFFF_FFFF);
    cfg_read(REG_CONTROL);
    cfg_write(REG_ID, 32'h0);
    cfg_read(REG_ID);
    cfg_write(REG_ERROR_STREAM, 32'hFFFF_FFFF);
    cfg_read(REG_ERROR_STREAM);
    cfg_write(REG_ERROR_STATUS, 32'hFFFF_FFFF);
    cfg_read(REG_ERROR_STATUS);
    cfg_write(REG_SWAP_MAX + 12'd12, 32'hFFFF_FFFF);
    cfg_read(REG_SWAP_MAX + 12'd12);
    cfg_write(REG_BLOCKS + 12'd28, 32'hFFFF_FFFF);
    cfg_read(REG_BLOCKS + 12'd28);
    cfg_write(REG_COPY_BYTES_COUNT, 32'hFFFF_FFFF);
    cfg_read(REG_COPY_BYTES_COUNT);
    cfg_write(REG_COPY_CYCLES + 12'd20, 32'hFFFF_FFFF);
    cfg_read(REG_COPY_CYCLES + 12'd20);
    cfg_write(REG_STREAM + 12'd36, 32'hFFFF_FFFF);
    cfg_read(REG_STREAM + 12'd36);
    unmapped = '{12'h018, 12'h03C, 12'h0C0, 12'h0FC, 12'h200, 12'hFFC};
    for (int i = 0; i < 6; i++) begin
      logic [31:0] pick;
      pick = random32();
      case (pick % 3)
        0: unmapped.push_back(12'h018 + 12'(4 * (pick[15:8] % 10)));
        1: unmapped.push_back(12'h0C0 + 12'(4 * (pick[15:8] % 16)));
        default: unmapped.push_back(12'h200 + 12'(4 * (pick[19:8] % 896)));
      endcase
    end
    for (int i = 0; i < unmapped.size(); i++) begin
      cfg_write(unmapped[i], random32());
      cfg_read(unmapped[i]);
    end
    cfg_write(REG_TAIL_BASE_LO, {tail_base[31:13], 13'h0});
    cfg_write(REG_TAIL_BASE_HI, {16'h0, tail_base[47:32]});
    cfg_read(REG_TAIL_BASE_LO);
    cfg_read(REG_TAIL_BASE_HI);
    handle = cfg_send(6'd5, 0);
    cfg_wait(handle);
    check_id(cfg_value(handle, 0));
    check_value(handle, 1, '1, 32'hFFFF_E000, "TAIL_BASE_LO after writing all ones");
    check_value(handle, 2, '1, 32'h0000_FFFF, "TAIL_BASE_HI after writing all ones");
    check_value(handle, 3, '1, 32'h0, "TAIL_BASE_LO after writing 00001fff");
    check_value(handle, 4, '1, 32'h0, "CONTROL after writing all ones");
    check_value(handle, 5, '1, cfg_value(handle, 0), "ID after a write");
    for (int i = 6; i < 13; i++) begin
      check_value(handle, i, '1, 32'h0, $sformatf("register %h after a write", u_output.response_address[handle][i]));
    end
    for (int i = 0; i < unmapped.size(); i++) begin
      check_value(handle, 13 + i, '1, 32'h0, $sformatf("unmapped address %h", unmapped[i]));
    end
    check_value(handle, 13 + unmapped.size(), '1, {tail_base[31:13], 13'h0}, "TAIL_BASE_LO restored");
    check_value(handle, 14 + unmapped.size(), '1, {16'h0, tail_base[47:32]}, "TAIL_BASE_HI restored");
    note("register access rules hold");

    // Responses in packet order, each with its packet's tid, and none for a packet of writes
    other_hi = {16'h0, 16'(random32())};
    cfg_read(REG_TAIL_BASE_HI);
    cfg_read(REG_ID);
    cfg_read(REG_CONTROL);
    handle = cfg_send(6'd63, 0);
    cfg_write(REG_TAIL_BASE_HI, other_hi);
    void'(cfg_send(6'd0, 0));
    cfg_read(REG_TAIL_BASE_HI);
    second = cfg_send(6'd17, 0);
    cfg_write(REG_TAIL_BASE_HI, {16'h0, tail_base[47:32]});
    cfg_read(REG_TAIL_BASE_HI);
    third = cfg_send(6'd42, 0);
    cfg_wait(third);
    check_value(handle, 0, '1, {16'h0, tail_base[47:32]}, "TAIL_BASE_HI from the packet with tid 63");
    check_id(cfg_value(handle, 1));
    check_value(handle, 2, '1, 32'h0, "CONTROL from the packet with tid 63");
    check_value(second, 0, '1, other_hi, "TAIL_BASE_HI after a packet of writes");
    check_value(third, 0, '1, {16'h0, tail_base[47:32]}, "TAIL_BASE_HI from the packet with tid 42");
    note("responses came in order with their tids");

    // Set two error bits, write ones to the clear bits, then clear the set bits one at a time
    send_bytes(6'd40, '{8'h28, 8'hB5, 8'h2F, 8'hFD, 8'h00, 8'h20});
    expect_error_beat(6'd40, 8'd2);
    wait_stream(40, DRAIN_LIMIT);
    send_bytes(6'd41, '{8'h28, 8'hB5, 8'h2F, 8'hFD, 8'h01, 8'h18, 8'h05});
    expect_error_beat(6'd41, 8'd4);
    wait_stream(41, DRAIN_LIMIT);
    repeat (32) @(posedge clk);
    cfg_read(REG_ERROR_STATUS);
    cfg_read(REG_ERROR_STREAM);
    cfg_write(REG_ERROR_STATUS, 32'hFFFF_FFF5);
    cfg_read(REG_ERROR_STATUS);
    cfg_write(REG_ERROR_STATUS, 32'h0000_0002);
    cfg_read(REG_ERROR_STATUS);
    cfg_read(REG_ERROR_STREAM);
    cfg_write(REG_ERROR_STATUS, 32'h0000_0008);
    cfg_read(REG_ERROR_STATUS);
    cfg_read(REG_ERROR_STREAM);
    handle = cfg_send(6'd9, 0);
    cfg_wait(handle);
    check_value(handle, 0, '1, 32'h0000_000A, "ERROR_STATUS after a WINDOW and an UNSUPPORTED error");
    check_value(handle, 1, '1, 32'h8000_0028, "ERROR_STREAM after errors on streams 40 and then 41");
    check_value(handle, 2, '1, 32'h0000_000A, "ERROR_STATUS after writing 1 to bits that are clear");
    check_value(handle, 3, '1, 32'h0000_0008, "ERROR_STATUS after clearing bit 1");
    check_value(handle, 4, '1, 32'h8000_0028, "ERROR_STREAM while ERROR_STATUS is not yet zero");
    check_value(handle, 5, '1, 32'h0, "ERROR_STATUS after clearing bit 3");
    check_value(handle, 6, 32'hFFFF_FFC0, 32'h0, "ERROR_STREAM after ERROR_STATUS cleared");

    // Good frames on both streams after their errors
    send_hello(6'd40);
    send_hello(6'd41);
    wait_drained(DRAIN_LIMIT);
    reg_read(REG_ERROR_STATUS, sum);
    if (sum != 0) begin
      bench_fail($sformatf("ERROR_STATUS reads %h after good frames", sum));
    end

    // Counter clear
    read_counters();
    sum = 0;
    for (int k = 0; k < SLICES; k++) begin
      sum += blocks[k];
    end
    if (sum == 0) begin
      bench_fail("BLOCKS counted nothing for the good frames");
    end
    cfg_write(REG_CONTROL, 32'h1);
    cfg_read_counters();
    cfg_read(REG_CONTROL);
    handle = cfg_send(6'd33, 0);
    cfg_wait(handle);
    for (int i = 0; i < 33; i++) begin
      check_value(handle, i, '1, 32'h0, $sformatf("register %h after COUNTER_CLEAR", u_output.response_address[handle][i]));
    end
    check_value(handle, 33, 32'hFFFF_FFC0, 32'h0, "ERROR_STREAM after COUNTER_CLEAR");
    check_value(handle, 34, '1, 32'h0, "CONTROL after COUNTER_CLEAR");
    note("error and counter registers clear as specified");

    // Reset in mid-traffic, aimed at each interface in turn
    target_name = '{"input", "output", "spill", "fill"};
    load_case(0, "swap");
    for (int target = 0; target < 4; target++) begin
      longint start;
      set_mild();
      u_output.ready_percent = 70;
      u_host.spill_stall_percent = 20;
      u_host.spill_stall_min = 50;
      u_host.spill_stall_max = 200;
      expect_case(0);
      send_case(0, 0);
      repeat (between(50, 400)) @(posedge clk);
      start = cycle;
      while (!interface_busy(target)) begin
        @(posedge clk);
        if (cycle - start > 20000 || (u_output.drained() && u_input.idle())) begin
          bench_fail($sformatf("no %s traffic to reset in", target_name[target]));
        end
      end
      note($sformatf("reset while the %s interface is busy", target_name[target]));
      reset_engine(between(3, 24));
    end

    // Decode after the last reset, with the directory read while a fill is held and rst_n
    // pulsed in test mode, then close the frames
    test_held_fill();
    test_mode_hold();
    for (int i = 8; i >= 0; i--) begin
      send_lz4_end(6'(20 + i));
    end
    wait_drained(DRAIN_LIMIT);
    test_swap_wait();
  endtask

  // The swap count runs while the slice waits for the new stream's first block, so SWAP_MAX must
  // follow that block's arrival cycle for cycle. After each reset stream 5 binds to slice 0, and
  // its raw block is queued 40 to 73 cycles after its frame header is taken.
  task automatic test_swap_wait();
    longint wait_cycles;
    logic [31:0] value;
    longint offset;
    longint first_offset;
    for (int i = 0; i < 12; i++) begin
      reset_engine(8);
      set_ideal();
      send_bytes(6'd5, '{8'h28, 8'hB5, 8'h2F, 8'hFD, 8'h20, 8'h05}, 900 + 2 * i);
      while (!u_input.tag_accepted(900 + 2 * i)) begin
        @(posedge clk);
      end
      repeat (40 + 3 * i) @(posedge clk);
      send_bytes(6'd5, '{8'h29, 8'h00, 8'h00, 8'h68, 8'h65, 8'h6C, 8'h6C, 8'h6F}, 901 + 2 * i);
      u_output.expect_word(make_exp_word({216'h0, 40'h6F_6C_6C_65_68}, 32'h1F, 6'd5, 1'b1, KIND_DATA));
      expect_blocks += 2;
      wait_drained(DRAIN_LIMIT);

      reg_read(REG_SWAP_MAX, value);
      wait_cycles = u_input.tag_cycle[901 + 2 * i] - u_input.tag_cycle[900 + 2 * i];
      offset = longint'(value) - wait_cycles;
      note($sformatf("block %0d cycles behind its frame header: SWAP_MAX[0] %0d", wait_cycles, value));
      if (i == 0) begin
        first_offset = offset;
      end else if (offset != first_offset) begin
        bench_fail($sformatf("SWAP_MAX[0] reads %0d with the block %0d cycles behind the header, %0d more than the wait where the first read %0d more",
                             value, wait_cycles, offset, first_offset));
      end
    end
  endtask

  // Slice control cases: slot release and frame starts against swaps
  int form_only = -1;
  logic [7:0] frame_content[STREAMS][$];

  function automatic bit form_selected(int form);
    return form_only < 0 || form_only == form;
  endfunction

  function automatic void expect_failure(logic [5:0] stream, logic [7:0] code);
    expect_error_beat(stream, code);
    expect_error_status |= 32'h1 << (code - 1);
  endfunction

  // Zstandard frame of an empty raw block, a raw block of 37 bytes and an empty last block
  function automatic void send_short_frame(logic [5:0] stream);
    send_bytes(stream, '{8'h28, 8'hB5, 8'h2F, 8'hFD, 8'h00, 8'h18});
    send_simple_block(stream, 0, 0, 0, 1);
    send_simple_block(stream, 0, 0, 37, 1);
    send_simple_block(stream, 0, 1, 0, 1);
    expect_blocks += 4;
  endfunction

  // Poll the directory until the streams read free, so that the next attempt binds as planned
  task automatic wait_streams_free(int streams[$]);
    longint start;
    int handle;
    int busy;
    start = cycle;
    forever begin
      for (int i = 0; i < streams.size(); i++) begin
        cfg_read(REG_STREAM + 12'(4 * streams[i]));
      end
      handle = cfg_send(6'(random32()), 0);
      cfg_wait(handle);
      busy = -1;
      for (int i = 0; i < streams.size(); i++) begin
        if (busy < 0 && cfg_value(handle, i) != 0) begin
          busy = i;
        end
      end
      if (busy < 0) begin
        break;
      end
      if (cycle - start > 8000) begin
        bench_fail($sformatf("STREAM[%0d] still reads %h %0d cycles after its output", streams[busy], cfg_value(handle, busy), cycle - start));
      end
      repeat (32) @(posedge clk);
    end
  endtask

  // Check that each stream reads bound to the given slice
  task automatic check_slices(int streams[$], int slices[$]);
    int handle;
    for (int i = 0; i < streams.size(); i++) begin
      cfg_read(REG_STREAM + 12'(4 * streams[i]));
    end
    handle = cfg_send(6'(random32()), 0);
    cfg_wait(handle);
    for (int i = 0; i < streams.size(); i++) begin
      logic [31:0] entry;
      entry = cfg_value(handle, i);
      if (entry[2:0] == 3'd0 || int'(entry[10:8]) != slices[i]) begin
        bench_fail($sformatf("STREAM[%0d] reads %h, expected it bound to slice %0d", streams[i], entry, slices[i]));
      end
    end
  endtask

  // Streams 8k + 7 stay bound to slice k as failed streams between attempts, so that each can
  // take its slice again at any time without a new binding
  function automatic int failed_stream(int slice);
    return 8 * slice + 7;
  endfunction

  function automatic void send_garbage(int stream);
    send_bytes(6'(stream), '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08});
    expect_failure(6'(stream), 8'd5);
  endfunction

  // One attempt on every slice at once. Stream 8k + r of each slice k sends a short frame while
  // the slice's failed stream waits, and the failed stream opens a frame a swept gap after that
  // output is taken, which is about when the directory frees stream 8k + r. In form 1 stream
  // 8k + r + 1 follows on slice k, so that two streams of a slice are freed close together. In
  // form 2 m_axis_tready is high 35% of the time, so that the output trails the input. The
  // directory frees streams in turn, so each slice sees the release at another point of its swap.
  task automatic release_attempt(int form, int attempt, int gap);
    int first[$];
    int second[$];
    int newer[$];
    int all[$];
    int slices[$];
    longint due[SLICES];
    int started;
    int offset;
    longint start;
    offset = attempt % 7;
    for (int k = 0; k < SLICES; k++) begin
      first.push_back(8 * k + offset);
      second.push_back(8 * k + (offset + 1) % 7);
      newer.push_back(failed_stream(k));
      slices.push_back(k);
      due[k] = -1;
    end
    all = first;
    if (form == 1) begin
      all = {all, second};
    end
    note($sformatf("slot release form %0d attempt %0d: streams%s take their slices %0d cycles after the output of streams%s", form,
                   attempt, list_text(newer), gap, list_text(all)));
    u_output.ready_percent = (form == 2) ? 35 : 100;

    // Bind the old streams in slice order, one per slice, and run their frames
    for (int k = 0; k < SLICES; k++) begin
      send_bytes(6'(first[k]), '{8'h28, 8'hB5, 8'h2F, 8'hFD, 8'h00, 8'h18});
    end
    if (form == 1) begin
      for (int k = 0; k < SLICES; k++) begin
        send_bytes(6'(second[k]), '{8'h28, 8'hB5, 8'h2F, 8'hFD, 8'h00, 8'h18});
      end
    end
    if (attempt == 0) begin
      wait_input_idle(0);
      check_slices(first, slices);
    end
    for (int k = 0; k < SLICES; k++) begin
      send_simple_block(6'(first[k]), 0, 0, 0, 1);
      send_simple_block(6'(first[k]), 0, 0, 37, 1);
      send_simple_block(6'(first[k]), 0, 1, 0, 1);
      expect_blocks += 4;
      if (form == 1) begin
        send_simple_block(6'(second[k]), 0, 0, 0, 1);
        send_simple_block(6'(second[k]), 0, 0, 37, 1);
        send_simple_block(6'(second[k]), 0, 1, 0, 1);
        expect_blocks += 4;
      end
    end

    // Start each slice's new frame its gap after the old output is taken
    started = 0;
    start = cycle;
    while (started < SLICES) begin
      for (int k = 0; k < SLICES; k++) begin
        if (due[k] < 0) begin
          if (u_output.stream_drained(first[k]) && (form != 1 || u_output.stream_drained(second[k]))) begin
            due[k] = cycle + gap;
          end
        end
        if (due[k] >= 0 && cycle == due[k]) begin
          send_short_frame(6'(newer[k]));
          send_garbage(newer[k]);
          started++;
        end
      end
      @(posedge clk);
      if (cycle - start > DRAIN_LIMIT) begin
        bench_fail($sformatf("old streams not drained after %0d cycles; waiting for%s", DRAIN_LIMIT, u_output.pending_summary()));
      end
    end

    // Every new frame must decode whole
    for (int k = 0; k < SLICES; k++) begin
      wait_stream(newer[k], 3000);
    end
    u_output.ready_percent = 100;
    wait_streams_free(all);
  endtask

  task automatic test_slot_release();
    int attempt;
    int failed[$];
    set_ideal();
    void'($value$plusargs("form=%d", form_only));

    // Bind the failed streams, one to each slice
    for (int k = 0; k < SLICES; k++) begin
      send_garbage(failed_stream(k));
      failed.push_back(failed_stream(k));
    end
    wait_input_idle(0);
    check_slices(failed, '{0, 1, 2, 3, 4, 5, 6, 7});

    for (int form = 0; form < 3; form++) begin
      if (!form_selected(form)) begin
        continue;
      end
      attempt = 0;
      for (int gap = form; gap < 64; gap += (form == 0) ? 5 : 9) begin
        release_attempt(form, attempt, gap);
        attempt++;
      end
      note($sformatf("slot release form %0d: %0d attempts decoded every frame", form, attempt));
    end

    // Close the failed streams
    for (int k = 0; k < SLICES; k++) begin
      send_lz4_header(6'(failed_stream(k)));
      send_lz4_end(6'(failed_stream(k)));
    end
    wait_drained(DRAIN_LIMIT);
  endtask

  // LZ4 frame pieces that keep the frame's bytes for the tail checks
  function automatic void open_frame(int stream);
    send_lz4_header(6'(stream));
    frame_content[stream].delete();
  endfunction

  function automatic void send_stored(int stream, int size);
    logic [7:0] bytes[$];
    for (int i = 0; i < size; i++) begin
      bytes.push_back(8'(random32()));
    end
    send_lz4_stored(6'(stream), bytes);
    for (int i = 0; i < size; i++) begin
      frame_content[stream].push_back(bytes[i]);
    end
  endfunction

  function automatic void push_length(inout logic [7:0] block[$], input int extra);
    while (extra >= 255) begin
      block.push_back(8'd255);
      extra -= 255;
    end
    block.push_back(8'(extra));
  endfunction

  // LZ4 compressed block of literals, one match and closing literals. A match that reaches
  // before the start of the frame must fail the block with OFFSET.
  function automatic void send_match(int stream, int leading, int offset, int length, int trailing);
    logic [7:0] block[$];
    logic [7:0] bytes[$];
    logic [7:0] packet[$];
    logic [31:0] size;
    int history;
    bit outside;
    history = frame_content[stream].size();
    outside = offset > history + leading;
    block.push_back({4'((leading >= 15) ? 15 : leading), 4'((length - 4 >= 15) ? 15 : length - 4)});
    if (leading >= 15) begin
      push_length(block, leading - 15);
    end
    for (int i = 0; i < leading; i++) begin
      bytes.push_back(8'(random32()));
      block.push_back(bytes[i]);
    end
    block.push_back(8'(offset));
    block.push_back(8'(offset >> 8));
    if (length - 4 >= 15) begin
      push_length(block, length - 19);
    end
    for (int i = 0; i < length && !outside; i++) begin
      int source;
      source = history + bytes.size() - offset;
      bytes.push_back((source < history) ? frame_content[stream][source] : bytes[source - history]);
    end
    block.push_back({4'((trailing >= 15) ? 15 : trailing), 4'd0});
    if (trailing >= 15) begin
      push_length(block, trailing - 15);
    end
    for (int i = 0; i < trailing; i++) begin
      logic [7:0] value;
      value = 8'(random32());
      bytes.push_back(value);
      block.push_back(value);
    end
    size = 32'(block.size());
    packet = '{size[7:0], size[15:8], size[23:16], size[31:24]};
    send_bytes(6'(stream), {packet, block});
    if (outside) begin
      expect_failure(6'(stream), 8'd3);
    end else begin
      expect_bytes(6'(stream), bytes);
      expect_blocks++;
      expect_match_bytes += length;
      for (int i = 0; i < bytes.size(); i++) begin
        frame_content[stream].push_back(bytes[i]);
      end
    end
  endfunction

  function automatic void expect_spill_at(int stream);
    u_host.expect_spill(stream, frame_content[stream].size(), frame_content[stream]);
  endfunction

  // Streams 48 to 63 bind first. Each of slices 1 to 7 keeps two of them with an open frame, and
  // 48 and 56 on slice 0 close theirs, so that slice 0 takes the next three streams that bind.
  task automatic bind_fillers();
    int streams[$];
    int slices[$];
    for (int i = 0; i < 16; i++) begin
      send_lz4_header(6'(48 + i));
    end
    send_lz4_end(6'd48);
    send_lz4_end(6'd56);
    for (int i = 1; i < 8; i++) begin
      streams.push_back(48 + i);
      streams.push_back(56 + i);
      slices.push_back(i);
      slices.push_back(i);
    end
    wait_input_idle(0);
    check_slices(streams, slices);
    wait_streams_free('{48, 56});
  endtask

  function automatic void close_fillers();
    for (int i = 1; i < 8; i++) begin
      send_lz4_end(6'(48 + i));
      send_lz4_end(6'(56 + i));
    end
  endfunction

  // Hold m_axis_tready low from here until the queued input is in and the hold has passed
  task automatic release_output_after(int hold);
    wait_input_idle(hold);
    u_output.force_low = 0;
  endtask

  // Stream X writes last, on rows above stream P's tail, with m_axis_tready held low. P then
  // resumes for two bytes and a new stream Q opens a frame. The swap from P to Q waits for X's
  // output, and Q's frame start must not be applied ahead of it: P's tail at its new position is
  // spilled, then filled back when P resumes to copy its last bytes. X's held block is 1,000
  // bytes because the collector takes ten beats of a held block off the slice.
  task automatic order_outgoing(int attempt, int hold);
    int resume;
    int p;
    int x;
    int q;
    p = 3 * attempt;
    x = p + 1;
    q = p + 2;
    resume = between(200, 900);
    note($sformatf("frame start order, outgoing stream: attempt %0d, stream %0d resumes at %0d, output held %0d cycles", attempt, p,
                   resume, hold));
    for (int s = p; s <= q; s++) begin
      u_host.follow[s] = 1;
    end
    open_frame(p);
    send_stored(p, resume);
    expect_spill_at(p);
    open_frame(x);
    send_stored(x, 1000);
    wait_input_idle(0);
    check_slices('{p, x}, '{0, 0});
    wait_drained(DRAIN_LIMIT);

    u_output.force_low = 1;
    send_stored(x, 1000);
    send_lz4_end(6'(x));
    u_host.expect_fill(p, resume);
    send_stored(p, 2);
    expect_spill_at(p);
    u_host.expect_fill(p, resume + 2);
    open_frame(q);
    release_output_after(hold);
    send_stored(q, 64);
    send_lz4_end(6'(q));
    send_match(p, 0, 20, 20, 12);
    send_lz4_end(6'(p));
    wait_drained(DRAIN_LIMIT);
    u_host.check_tails_done();
    wait_streams_free('{p, x, q});
  endtask

  // Stream R fails with OFFSET while its output is held, stream P fails on its first packet,
  // then R opens a new frame. The swap to R, at R's old position, waits for R's output, and R's
  // frame start must not be applied ahead of it. In form 1 R's second block reaches before the
  // new frame's start and must fail with OFFSET. In form 2 R's new frame is spilled when P opens
  // a frame and filled back when R resumes.
  task automatic order_incoming(int form, int attempt, int hold);
    int failed_at;
    int r;
    int p;
    r = 2 * attempt + 16 * form;
    p = r + 1;
    failed_at = between(300, 800);
    note($sformatf("frame start order, incoming stream: form %0d attempt %0d, stream %0d fails at %0d, output held %0d cycles", form,
                   attempt, r, failed_at + 600, hold));
    u_host.follow[r] = 1;
    u_host.follow[p] = 1;
    open_frame(r);
    send_stored(r, failed_at);
    wait_drained(DRAIN_LIMIT);

    u_output.force_low = 1;
    send_match(r, 600, failed_at + 650, 4, 12);
    send_garbage(p);
    open_frame(r);
    release_output_after(hold);
    send_stored(r, 150);
    if (form == 1) begin
      send_match(r, 10, 200, 8, 12);
    end else begin
      send_stored(r, 250);
      expect_spill_at(r);
      open_frame(p);
      send_lz4_end(6'(p));
      u_host.expect_fill(r, 400);
      send_match(r, 10, 380, 8, 12);
      send_lz4_end(6'(r));
    end
    wait_drained(DRAIN_LIMIT);
    u_host.check_tails_done();

    // Close what is left open or failed
    open_frame(r);
    send_lz4_end(6'(r));
    if (form == 1) begin
      open_frame(p);
      send_lz4_end(6'(p));
    end
    wait_drained(DRAIN_LIMIT);
    wait_streams_free('{r, p});
  endtask

  // Stream A closes its frame and opens the next while the output of stream B, which ran before
  // it on rows above A's tail, is held. B's next packet then takes the slice. A's new frame has no
  // history, so A must be parked at position 0 and resume without a fill.
  task automatic order_parked(int attempt, int hold);
    int position;
    int a;
    int b;
    a = 40 + 2 * (attempt % 4);
    b = a + 1;
    position = between(200, 900);
    note($sformatf("frame start order, parked stream: attempt %0d, stream %0d closes at %0d, output held %0d cycles", attempt, a,
                   position, hold));
    u_host.follow[a] = 1;
    u_host.follow[b] = 1;
    open_frame(a);
    send_stored(a, position);
    expect_spill_at(a);
    open_frame(b);
    send_stored(b, 1000);
    wait_input_idle(0);
    check_slices('{a, b}, '{0, 0});
    wait_drained(DRAIN_LIMIT);

    u_output.force_low = 1;
    send_stored(b, 1000);
    send_lz4_end(6'(b));
    u_host.expect_fill(a, position);
    send_lz4_end(6'(a));
    open_frame(a);
    open_frame(b);
    release_output_after(hold);
    send_stored(b, 50);
    send_lz4_end(6'(b));
    send_stored(a, 200);
    send_match(a, 0, 150, 40, 12);
    send_lz4_end(6'(a));
    wait_drained(DRAIN_LIMIT);
    u_host.check_tails_done();
    wait_streams_free('{a, b});
  endtask

  task automatic test_frame_start_order();
    int holds[$];
    set_ideal();
    void'($value$plusargs("form=%d", form_only));
    holds = '{0, 20, 40, 70, 110, 160};
    bind_fillers();
    for (int form = 0; form < 4; form++) begin
      if (!form_selected(form)) begin
        continue;
      end
      for (int attempt = 0; attempt < holds.size(); attempt++) begin
        case (form)
          0: order_outgoing(attempt, holds[attempt]);
          3: order_parked(attempt, holds[attempt]);
          default: order_incoming(form, attempt, holds[attempt]);
        endcase
      end
      note($sformatf("frame start order form %0d: %0d attempts passed", form, holds.size()));
    end
    close_fillers();
    wait_drained(DRAIN_LIMIT);
  endtask

  // Sizes and rates: LZ4 blocks, full-window Zstandard blocks, oversize packets, spill and fill, LZ4 tokens

  // Share of a stated rate that a measured rate must reach
  localparam real RATE_SHARE = 0.95;

  // A test's forms all run, or only the one that +form names
  function automatic bit form_taken(string name);
    string wanted;
    if (!$value$plusargs("form=%s", wanted)) begin
      return 1;
    end
    return wanted == name;
  endfunction

  function automatic void leave_out(int slot, int stream);
    stream_taken[slot][stream] = 0;
    sums_hold = 0;
  endfunction

  function automatic void check_forms(int slot);
    for (int i = 0; i < stream_order.size(); i++) begin
      if (stream_taken[slot][stream_order[i]]) begin
        return;
      end
    end
    bench_fail("+form names no form of this test");
  endfunction

  // Bytes of a case's input packet
  function automatic logic [7:0] packet_byte(int slot, int index, int i);
    return case_in[slot][packet_first[slot][index] + i / 32][8 * (i % 32) +: 8];
  endfunction

  function automatic int packet_length(int slot, int index);
    int last;
    last = packet_first[slot][index] + packet_beats[slot][index] - 1;
    return 32 * (packet_beats[slot][index] - 1) + keep_bytes(word_keep(case_in[slot][last]));
  endfunction

  // Queue a case's packet with a tag on its first beat and one on its last
  function automatic void send_packet_tagged(int slot, int index, int first_tag, int last_tag);
    int beats;
    beats = packet_beats[slot][index];
    for (int i = 0; i < beats; i++) begin
      u_input.push_word(case_in[slot][packet_first[slot][index] + i], (i == beats - 1 && last_tag != 0) ? last_tag : (i == 0 ? first_tag : 0));
    end
    stream_used[packet_stream[slot][index]] = 1;
  endfunction

  task automatic wait_taken(int tag, longint limit, string what);
    longint start;
    longint beats;
    start = cycle;
    beats = u_input.accepted_beats;
    while (!u_input.tag_accepted(tag)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s not taken within %0d cycles: %0d input beats taken meanwhile, %0d waiting at s_axis_", what, limit,
                             u_input.accepted_beats - beats, u_input.queue.size()));
      end
    end
  endtask

  function automatic longint stream_bytes(int stream);
    longint bytes;
    bytes = 0;
    for (int i = 0; i < u_output.log_stream.size(); i++) begin
      if (u_output.log_stream[i] == stream) begin
        bytes += u_output.log_bytes[i];
      end
    end
    return bytes;
  endfunction

  // Compressed LZ4 blocks of 16,383 to 65,536 bytes of data, each in a frame of its own stream with
  // a 256 KB block maximum, one after another. A form is named by its block's data size.
  task automatic test_lz4_large_block();
    int size[STREAMS];
    longint start;
    set_ideal();
    load_case(0, "lz4_large_block");
    group_by_stream(0);
    for (int i = 0; i < stream_order.size(); i++) begin
      int s;
      s = stream_order[i];
      size[s] = 0;
      for (int b = 0; b < 4; b++) begin
        size[s] |= int'(packet_byte(0, stream_packets[s][1], b)) << (8 * b);
      end
      size[s] &= 32'h7FFF_FFFF;
      if (!form_taken($sformatf("%0d", size[s]))) begin
        leave_out(0, s);
      end
    end
    check_forms(0);
    expect_case(0);
    u_output.clear_log();

    for (int i = 0; i < stream_order.size(); i++) begin
      int s;
      s = stream_order[i];
      if (!stream_taken[0][s]) begin
        continue;
      end
      note($sformatf("stream %0d: LZ4 frame with a compressed block of %0d bytes of data", s, size[s]));
      start = cycle;
      for (int j = 0; j < stream_packets[s].size(); j++) begin
        send_packet(0, stream_packets[s][j], 0);
      end
      wait_stream(s, DRAIN_LIMIT);
      note($sformatf("stream %0d: %0d bytes decoded in %0d cycles", s, stream_bytes(s), cycle - start));
    end
  endtask

  // Compressed Zstandard blocks of 8,190 to 8,192 content bytes, each in a frame with an 8 KB window,
  // with a frame of another stream queued behind each. A packet that never fits holds the input, so
  // each step has a limit well inside the stall watchdog. A form is named by its content size.
  localparam longint WINDOW_BLOCK_LIMIT = 2000;

  task automatic test_zstd_window_block();
    string name[STREAMS];
    int content[STREAMS];
    longint start;
    longint taken;
    set_ideal();
    load_case(0, "zstd_window_block");
    group_by_stream(0);
    for (int i = 0; i < stream_order.size(); i++) begin
      int s;
      int block;
      s = stream_order[i];
      block = stream_packets[s][1];
      content[s] = int'({packet_byte(0, block, 2), packet_byte(0, block, 1), packet_byte(0, block, 0)} >> 3);
      name[s] = $sformatf("%0d", content[s]);
      if (packet_byte(0, stream_packets[s][0], 4) & 8'h04) begin
        name[s] = {name[s], "_checksum"};
      end
      if (!form_taken(name[s])) begin
        leave_out(0, s);
      end
    end
    check_forms(0);
    expect_case(0);

    for (int i = 0; i < stream_order.size(); i++) begin
      int s;
      int block;
      int behind;
      s = stream_order[i];
      if (!stream_taken[0][s]) begin
        continue;
      end
      block = stream_packets[s][1];
      behind = 32 + s;
      note($sformatf("stream %0d: block of %0d content bytes (%s), a packet of %0d bytes, with stream %0d behind it", s, content[s], name[s],
                     packet_length(0, block), behind));
      start = cycle;
      send_packet(0, stream_packets[s][0], 0);
      send_packet(0, block, 300 + s);
      send_hello(6'(behind));
      expect_blocks += 2;
      wait_taken(300 + s, WINDOW_BLOCK_LIMIT, $sformatf("stream %0d: the block packet of %0d bytes", s, packet_length(0, block)));
      taken = cycle;
      while (!(u_output.stream_drained(s) && u_output.stream_drained(behind) && u_input.idle())) begin
        @(posedge clk);
        if (cycle - taken > WINDOW_BLOCK_LIMIT) begin
          bench_fail($sformatf("stream %0d: block of %0d content bytes not decoded within %0d cycles after its packet was taken (%0d output beats missing); stream %0d behind it %s; %0d input beats wait at s_axis_",
                               s, content[s], WINDOW_BLOCK_LIMIT, u_output.expected[s].size(), behind,
                               u_output.stream_drained(behind) ? "decoded" : "not decoded", u_input.queue.size()));
        end
      end
      note($sformatf("stream %0d: %0d bytes decoded, and stream %0d behind it, %0d cycles in all", s, content[s] - 4, behind, cycle - start));
    end
  endtask

  // A packet longer than its header by more than the staging ring, in each form. The packet must be
  // taken as it arrives and give CORRUPT. Its stream then drops its next block and decodes its next
  // frame, and a frame of another stream queued behind it decodes.
  localparam longint OVERSIZE_ERROR_LIMIT = 2000;

  task automatic test_oversize_packet();
    string names[7];
    names = '{"lz4_header", "zstd_header", "raw", "rle", "compressed", "lz4_block", "lz4_end"};
    set_ideal();
    load_case(0, "oversize_packet");
    group_by_stream(0);
    if (stream_order.size() != 7) begin
      bench_fail($sformatf("case oversize_packet has %0d streams, expected one for each of 7 forms", stream_order.size()));
    end
    for (int i = 0; i < 7; i++) begin
      if (!form_taken(names[i])) begin
        leave_out(0, stream_order[i]);
      end
    end
    check_forms(0);
    expect_case(0);

    // A block that fails on its length may copy matches before it fails, so match bytes are not
    // summed. Dropped packets count in BLOCKS, so each form adds its dropped block to the two units
    // of the frame behind it.
    match_sum_holds = 0;

    for (int i = 0; i < 7; i++) begin
      int s;
      int over;
      int behind;
      int beats;
      longint errors;
      longint start;
      real rate;
      s = stream_order[i];
      if (!stream_taken[0][s]) begin
        continue;
      end

      // The longest packet is the oversize one
      over = stream_packets[s][0];
      for (int j = 0; j < stream_packets[s].size(); j++) begin
        if (packet_beats[0][stream_packets[s][j]] > packet_beats[0][over]) begin
          over = stream_packets[s][j];
        end
      end
      beats = packet_beats[0][over];
      behind = 32 + s;
      note($sformatf("stream %0d, %s: packet of %0d bytes in %0d beats, with stream %0d behind it", s, names[i], packet_length(0, over), beats, behind));
      errors = u_output.error_packets;
      for (int j = 0; j < stream_packets[s].size(); j++) begin
        if (stream_packets[s][j] == over) begin
          send_packet_tagged(0, over, 400 + 2 * i, 401 + 2 * i);
        end else begin
          send_packet(0, stream_packets[s][j], 0);
        end
      end
      send_hello(6'(behind));
      expect_blocks += 3;

      // Taken at the input rate, with a credit round trip for each ring's worth allowed
      wait_taken(400 + 2 * i, OVERSIZE_ERROR_LIMIT, $sformatf("stream %0d: the first beat of the %s packet", s, names[i]));
      wait_taken(401 + 2 * i, longint'(2 * beats + 256), $sformatf("stream %0d: the rest of the %s packet (%0d beats)", s, names[i], beats));
      rate = real'(beats) / real'(u_input.tag_cycle[401 + 2 * i] - u_input.tag_cycle[400 + 2 * i] + 1);
      note($sformatf("stream %0d: packet taken in cycles %0d to %0d, %0.3f beats a cycle", s, u_input.tag_cycle[400 + 2 * i],
                     u_input.tag_cycle[401 + 2 * i], rate));

      start = cycle;
      while (u_output.error_packets == errors) begin
        @(posedge clk);
        if (cycle - start > OVERSIZE_ERROR_LIMIT) begin
          bench_fail($sformatf("stream %0d: no error beat within %0d cycles after its %s packet of %0d bytes was taken", s, OVERSIZE_ERROR_LIMIT,
                               names[i], packet_length(0, over)));
        end
      end
      note($sformatf("stream %0d: error beat at cycle %0d", s, cycle));
      wait_stream(s, DRAIN_LIMIT);
      wait_stream(behind, DRAIN_LIMIT);
      note($sformatf("stream %0d: its next frame and stream %0d decoded", s, behind));
    end
  endtask

  // Tail moves at the spill and fill ports, by stream. Fill beats belong to the requests in order.
  bit moves_logged = 0;
  int move_spill_beats[STREAMS];
  longint move_spill_first[STREAMS];
  longint move_spill_end[STREAMS];
  int move_requests[STREAMS];
  longint move_request_first[STREAMS];
  longint move_request_end[STREAMS];
  int move_fill_beats[STREAMS];
  longint move_fill_first[STREAMS];
  longint move_fill_end[STREAMS];
  int move_fill_owner[$];

  function automatic void clear_moves();
    for (int s = 0; s < STREAMS; s++) begin
      move_spill_beats[s] = 0;
      move_requests[s] = 0;
      move_fill_beats[s] = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (moves_logged && !closed) begin
      if (spill_valid && spill_ready) begin
        if (move_spill_beats[spill_id] == 0) begin
          move_spill_first[spill_id] = cycle;
        end
        move_spill_end[spill_id] = cycle;
        move_spill_beats[spill_id]++;
      end
      if (fill_req_valid && fill_req_ready) begin
        if (move_requests[fill_req_id] == 0) begin
          move_request_first[fill_req_id] = cycle;
        end
        move_request_end[fill_req_id] = cycle;
        move_requests[fill_req_id]++;
        move_fill_owner.push_back(int'(fill_req_id));
      end
      if (fill_valid && fill_ready && move_fill_owner.size() != 0) begin
        int s;
        s = move_fill_owner[0];
        if (move_fill_beats[s] == 0) begin
          move_fill_first[s] = cycle;
        end
        move_fill_end[s] = cycle;
        move_fill_beats[s]++;
        if (fill_last) begin
          void'(move_fill_owner.pop_front());
        end
      end
    end
  end

  // Wait for the host to see no spill, acknowledgement or fill for a while
  task automatic wait_host_quiet(int quiet);
    longint start;
    longint last_busy;
    start = cycle;
    last_busy = cycle;
    while (cycle - last_busy < quiet) begin
      @(posedge clk);
      if (!u_host.idle() || spill_valid || fill_req_valid || fill_valid) begin
        last_busy = cycle;
      end
      if (cycle - start > DRAIN_LIMIT) begin
        bench_fail($sformatf("spill and fill ports still busy after %0d cycles", DRAIN_LIMIT));
      end
    end
  endtask

  // Judge one swap's moves: an 8 KB spill at a beat a cycle, and an 8 KB fill at 32 bytes a cycle
  int rate_misses = 0;
  string first_miss = "";

  function automatic void rate_miss(string text);
    note({"below the rate: ", text});
    if (rate_misses == 0) begin
      first_miss = text;
    end
    rate_misses++;
  endfunction

  function automatic void judge_moves(int slice, int spilled, int filled);
    real rate;
    string text;
    rate = real'(move_spill_beats[spilled]) / real'(move_spill_end[spilled] - move_spill_first[spilled] + 1);
    text = $sformatf("slice %0d: spill of stream %0d, %0d beats in cycles %0d to %0d, %0.3f beats a cycle", slice, spilled,
                     move_spill_beats[spilled], move_spill_first[spilled], move_spill_end[spilled], rate);
    note(text);
    if (move_spill_beats[spilled] != 256) begin
      bench_fail($sformatf("slice %0d: spill of stream %0d had %0d beats, expected 256 for an 8 KB tail", slice, spilled, move_spill_beats[spilled]));
    end
    if (rate < RATE_SHARE) begin
      rate_miss(text);
    end
    if (filled < 0) begin
      if (move_requests.sum() with (item) != 0) begin
        bench_fail($sformatf("slice %0d: fill requests in a swap to a stream with no history", slice));
      end
      return;
    end
    rate = 32.0 * real'(move_fill_beats[filled]) / real'(move_fill_end[filled] - move_fill_first[filled] + 1);
    text = $sformatf("slice %0d: fill of stream %0d, %0d requests in cycles %0d to %0d, %0d beats in cycles %0d to %0d, %0.2f bytes a cycle", slice,
                     filled, move_requests[filled], move_request_first[filled], move_request_end[filled], move_fill_beats[filled],
                     move_fill_first[filled], move_fill_end[filled], rate);
    note(text);
    if (move_requests[filled] != 128 || move_fill_beats[filled] != 256) begin
      bench_fail($sformatf("slice %0d: fill of stream %0d had %0d requests and %0d beats, expected 128 and 256 for an 8 KB tail", slice, filled,
                           move_requests[filled], move_fill_beats[filled]));
    end
    if (rate < RATE_SHARE * 32.0) begin
      rate_miss(text);
    end
  endfunction

  // LZ4 block that resumes a stream with 64 bytes from 8,000 back, then 16 literals
  logic [7:0] tail_history[STREAMS][$];

  function automatic void send_resume_block(int stream);
    logic [7:0] block[$];
    logic [7:0] bytes[$];
    int source;
    block = '{8'd22, 8'd0, 8'd0, 8'd0, 8'h0F, 8'h40, 8'h1F, 8'd45, 8'hF0, 8'd1};
    source = tail_history[stream].size() - 8000;
    for (int i = 0; i < 64; i++) begin
      bytes.push_back(tail_history[stream][source + i]);
    end
    for (int i = 0; i < 16; i++) begin
      bytes.push_back(8'(random32()));
      block.push_back(bytes[64 + i]);
    end
    send_bytes(6'(stream), block);
    expect_bytes(6'(stream), bytes);
    for (int i = 0; i < bytes.size(); i++) begin
      tail_history[stream].push_back(bytes[i]);
    end
    expect_blocks++;
    expect_match_bytes += 64;
  endfunction

  // Slices 0 and 7 in turn swap between two streams with 8 KB tails. The host takes every spill
  // beat and request at once, acknowledges a spill in the cycle after spill_last, and returns each
  // row 60 cycles after its request.
  task automatic test_spill_fill_rate();
    int slices[2];
    set_ideal();
    u_host.done_delay_min = 0;
    u_host.done_delay_max = 0;
    u_host.fill_latency = 60;
    slices = '{0, 7};

    // Bind streams 0 to 15, so that streams k and k + 8 share slice k
    for (int s = 0; s < 16; s++) begin
      send_lz4_header(6'(s));
    end
    wait_drained(DRAIN_LIMIT);
    read_streams();
    for (int s = 0; s < 16; s++) begin
      if (int'(stream_entry[s][10:8]) != s % SLICES) begin
        bench_fail($sformatf("stream %0d, the %0d-th to arrive in a fresh engine, is bound to slice %0d", s, s, stream_entry[s][10:8]));
      end
    end
    moves_logged = 1;

    for (int k = 0; k < 2; k++) begin
      int a;
      int b;
      a = slices[k];
      b = slices[k] + 8;

      // 8 KB of history for each stream, so that the second spills the first
      for (int i = 0; i < TAIL_BYTES; i++) begin
        tail_history[a].push_back(8'(random32()));
        tail_history[b].push_back(8'(random32()));
      end
      send_lz4_stored(6'(a), tail_history[a]);
      wait_stream(a, DRAIN_LIMIT);
      wait_host_quiet(200);
      clear_moves();
      send_lz4_stored(6'(b), tail_history[b]);
      wait_stream(b, DRAIN_LIMIT);
      wait_host_quiet(200);
      judge_moves(slices[k], a, -1);

      // Each stream resumes in turn, with a match into its filled tail
      clear_moves();
      send_resume_block(a);
      wait_stream(a, DRAIN_LIMIT);
      wait_host_quiet(200);
      judge_moves(slices[k], b, a);
      clear_moves();
      send_resume_block(b);
      wait_stream(b, DRAIN_LIMIT);
      wait_host_quiet(200);
      judge_moves(slices[k], a, b);
    end
    moves_logged = 0;

    for (int s = 0; s < 16; s++) begin
      send_lz4_end(6'(s));
    end
    wait_drained(DRAIN_LIMIT);
    if (rate_misses != 0) begin
      bench_fail($sformatf("%0d tail moves below %0.2f of their rate, the first: %s", rate_misses, RATE_SHARE, first_miss));
    end
  endtask

  // Wait until a stream has no more than the given expected beats left
  task automatic wait_beats_left(int stream, int left, longint limit);
    longint start;
    start = cycle;
    while (u_output.expected[stream].size() > left || (u_output.in_packet && u_output.packet_id == 6'(stream)) || !u_input.idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        bench_fail($sformatf("stream %0d not down to %0d expected beats after %0d cycles; waiting for%s", stream, left, limit,
                             u_output.pending_summary()));
      end
    end
  endtask

  // Beats of each expected packet of a stream in a case, in order
  int packet_sizes[$];

  function automatic void expected_packets(int slot, int stream);
    int beats;
    packet_sizes.delete();
    beats = 0;
    for (int i = 0; i < case_exp[slot].size(); i++) begin
      if (int'(word_id(case_exp[slot][i])) == stream) begin
        beats++;
        if (word_last(case_exp[slot][i])) begin
          packet_sizes.push_back(beats);
          beats = 0;
        end
      end
    end
  endfunction

  // LZ4 token rate of one slice with the engine otherwise idle: the time of a block of 1,500 tokens
  // less that of a block of 300, each from its first input beat to its last output beat, over the
  // 1,200 tokens between them. Each form is a stream of its own, named by its match lengths.
  task automatic test_lz4_token_rate();
    string names[2];
    names = '{"match4", "match20"};
    set_ideal();

    // A block's output may wait until thousands of its bytes are decoded, which a slice below the
    // token rate takes longer than the stall watchdog to reach. Each block's own limit covers it.
    stall_limit = 4 * STALL_LIMIT;
    load_case(0, "lz4_token_rate");
    group_by_stream(0);
    if (stream_order.size() != 2) begin
      bench_fail($sformatf("case lz4_token_rate has %0d streams, expected one for each of 2 forms", stream_order.size()));
    end
    for (int i = 0; i < 2; i++) begin
      if (!form_taken(names[i])) begin
        leave_out(0, stream_order[i]);
      end
    end
    check_forms(0);
    expect_case(0);

    for (int i = 0; i < 2; i++) begin
      int s;
      int left;
      longint span[2];
      real per_token;
      s = stream_order[i];
      if (!stream_taken[0][s]) begin
        continue;
      end
      expected_packets(0, s);
      if (packet_sizes.size() != 3) begin
        bench_fail($sformatf("stream %0d of case lz4_token_rate has %0d output packets, expected 3", s, packet_sizes.size()));
      end
      left = u_output.expected[s].size();

      // Frame header and the stored block of history
      send_packet(0, stream_packets[s][0], 0);
      send_packet(0, stream_packets[s][1], 0);
      left -= packet_sizes[0];
      wait_beats_left(s, left, DRAIN_LIMIT);
      repeat (64) @(posedge clk);

      for (int b = 0; b < 2; b++) begin
        int tag;
        tag = 500 + 2 * i + b;
        u_output.clear_log();
        send_packet_tagged(0, stream_packets[s][2 + b], tag, 0);
        left -= packet_sizes[1 + b];
        wait_beats_left(s, left, DRAIN_LIMIT);
        span[b] = u_output.log_last_cycle[u_output.log_last_cycle.size() - 1] - u_input.tag_cycle[tag];
        note($sformatf("stream %0d, %s: block of %0d tokens, first input beat at cycle %0d, last output beat %0d cycles later", s, names[i],
                       b == 0 ? 1501 : 301, u_input.tag_cycle[tag], span[b]));
        repeat (64) @(posedge clk);
      end
      send_packet(0, stream_packets[s][4], 0);
      wait_stream(s, DRAIN_LIMIT);

      per_token = real'(span[0] - span[1]) / 1200.0;
      note($sformatf("stream %0d, %s: %0.2f cycles a token, %0.4f tokens a cycle", s, names[i], per_token, 1.0 / per_token));
      if (per_token > 3.0 / RATE_SHARE) begin
        bench_fail($sformatf("%s: LZ4 tokens take %0.2f cycles each, more than 3 / %0.2f", names[i], per_token, RATE_SHARE));
      end
    end
  endtask

  // LZ4 token rate with runs of literals, measured as in lz4_token_rate from blocks of 1,000 and 200
  // tokens. Each form is a stream of its own with 4- and 5-byte matches, named by its literal runs.
  task automatic test_lz4_literal_rate();
    string names[3];
    real per_token[3];
    string misses;
    names = '{"literals2to8", "literals9to14", "literals15to20"};
    set_ideal();
    stall_limit = 4 * STALL_LIMIT;
    load_case(0, "lz4_literal_rate");
    group_by_stream(0);
    if (stream_order.size() != 3) begin
      bench_fail($sformatf("case lz4_literal_rate has %0d streams, expected one for each of 3 forms", stream_order.size()));
    end

    // Check the token count that the difference below rests on, closing tokens included
    if (case_meta[0][3] != 32'(3 * (1001 + 201))) begin
      bench_fail($sformatf("case lz4_literal_rate has %0d tokens, expected %0d", case_meta[0][3], 3 * (1001 + 201)));
    end
    for (int i = 0; i < 3; i++) begin
      if (!form_taken(names[i])) begin
        leave_out(0, stream_order[i]);
      end
    end
    check_forms(0);
    expect_case(0);

    misses = "";
    for (int i = 0; i < 3; i++) begin
      int s;
      int left;
      longint span[2];
      s = stream_order[i];
      if (!stream_taken[0][s]) begin
        continue;
      end
      expected_packets(0, s);
      if (packet_sizes.size() != 3) begin
        bench_fail($sformatf("stream %0d of case lz4_literal_rate has %0d output packets, expected 3", s, packet_sizes.size()));
      end
      left = u_output.expected[s].size();

      // Frame header and the stored block
      send_packet(0, stream_packets[s][0], 0);
      send_packet(0, stream_packets[s][1], 0);
      left -= packet_sizes[0];
      wait_beats_left(s, left, DRAIN_LIMIT);
      repeat (64) @(posedge clk);

      // Time each token block alone
      for (int b = 0; b < 2; b++) begin
        int tag;
        tag = 520 + 2 * i + b;
        u_output.clear_log();
        send_packet_tagged(0, stream_packets[s][2 + b], tag, 0);
        left -= packet_sizes[1 + b];
        wait_beats_left(s, left, DRAIN_LIMIT);
        span[b] = u_output.log_last_cycle[u_output.log_last_cycle.size() - 1] - u_input.tag_cycle[tag];
        note($sformatf("stream %0d, %s: block of %0d tokens, first input beat at cycle %0d, last output beat %0d cycles later", s, names[i],
                       b == 0 ? 1001 : 201, u_input.tag_cycle[tag], span[b]));
        repeat (64) @(posedge clk);
      end
      send_packet(0, stream_packets[s][4], 0);
      wait_stream(s, DRAIN_LIMIT);

      per_token[i] = real'(span[0] - span[1]) / 800.0;
      note($sformatf("stream %0d, %s: %0.2f cycles a token, %0.4f tokens a cycle", s, names[i], per_token[i], 1.0 / per_token[i]));
      if (per_token[i] > 3.0 / RATE_SHARE) begin
        misses = {misses, $sformatf(" %s %0.2f", names[i], per_token[i])};
      end
    end

    // Fail after every form has been timed
    if (misses != "") begin
      bench_fail($sformatf("LZ4 tokens take more than 3 / %0.2f cycles each:%s", RATE_SHARE, misses));
    end
  endtask

  // Literal run of a compressed LZ4 block packet's first token
  function automatic int first_literal_run(int slot, int index);
    int length;
    int i;
    length = int'(packet_byte(slot, index, 4) >> 4);
    i = 5;
    if (length == 15) begin
      do begin
        length += int'(packet_byte(slot, index, i));
        i++;
      end while (packet_byte(slot, index, i - 1) == 8'hFF);
    end
    return length;
  endfunction

  // LZ4 blocks of literal runs of 8, 9, 4,095, 4,096 and 4,097 bytes, one length in a frame of its
  // own stream, sent one after another with the input idle in most cycles. The slice then decodes
  // faster than a block arrives, so it reaches runs before their last byte is in its staging ring.
  // A form is named by its run length.
  localparam int LONG_RUN_GAP = 90;

  // Tokens of short runs are at most 12 bytes, which a slice takes at 4 bytes a cycle or less, so
  // their blocks come at about 1 byte a cycle, against 3.2 for the long runs
  localparam int SHORT_RUN_GAP = 97;
  localparam int SHORT_RUN_MAX = 16;

  task automatic test_lz4_long_literals();
    int length[STREAMS];
    set_ideal();
    load_case(0, "lz4_long_literals");
    group_by_stream(0);
    for (int i = 0; i < stream_order.size(); i++) begin
      int s;
      s = stream_order[i];
      length[s] = first_literal_run(0, stream_packets[s][1]);
      if (!form_taken($sformatf("literals%0d", length[s]))) begin
        leave_out(0, s);
      end
    end
    check_forms(0);
    expect_case(0);

    for (int i = 0; i < stream_order.size(); i++) begin
      int s;
      int first_tag;
      int last_tag;
      longint taken;
      s = stream_order[i];
      if (!stream_taken[0][s]) begin
        continue;
      end
      u_input.gap_percent = (length[s] <= SHORT_RUN_MAX) ? SHORT_RUN_GAP : LONG_RUN_GAP;
      note($sformatf("stream %0d: LZ4 block of %0d bytes with literal runs of %0d bytes, input idle in %0d%% of cycles", s,
                     packet_length(0, stream_packets[s][1]) - 4, length[s], u_input.gap_percent));
      first_tag = 600 + 2 * i;
      last_tag = 601 + 2 * i;
      u_output.clear_log();
      send_packet(0, stream_packets[s][0], 0);
      send_packet_tagged(0, stream_packets[s][1], first_tag, last_tag);
      send_packet(0, stream_packets[s][2], 0);
      wait_stream(s, DRAIN_LIMIT);

      // Report how far the input held the decode back
      taken = u_input.tag_cycle[last_tag] - u_input.tag_cycle[first_tag];
      note($sformatf("stream %0d: block packet taken in %0d cycles (%0.2f bytes a cycle), %0d bytes decoded, last output beat %0d cycles after its last input beat",
                     s, taken, real'(packet_length(0, stream_packets[s][1])) / real'(taken), stream_bytes(s),
                     u_output.log_last_cycle[u_output.log_last_cycle.size() - 1] - u_input.tag_cycle[last_tag]));
    end
  endtask

  // Zstandard frames whose FSE table gives every symbol but one a count of -1, eight frames for each
  // of five tables. Stream 8t + k of the case carries table t, and a form is named by its table.
  // Each frame's second block repeats the table. Streams 40 to 47 bind first, one to each slice,
  // and a block of the slice's other stream comes between a frame's two blocks. That block brings
  // its own Huffman tree and FSE tables, so it evicts the frame's table, and the slice must restore
  // the table from the frame's descriptor when the repeating block arrives.
  localparam int FSE_LOW_TABLES = 5;
  localparam int FSE_LOW_OTHERS = SLICES * FSE_LOW_TABLES;

  task automatic test_fse_low_symbols();
    string names[FSE_LOW_TABLES];
    int taken[$];
    int streams[$];
    int slices[$];
    int next_block[SLICES];
    names = '{"match_length_5", "match_length_6", "offset_5", "literal_length_5", "literal_length_6"};
    set_ideal();
    load_case(0, "fse_low_symbols");
    group_by_stream(0);
    if (stream_order.size() != SLICES * (FSE_LOW_TABLES + 1)) begin
      bench_fail($sformatf("case fse_low_symbols has %0d streams, expected %0d", stream_order.size(),
                           SLICES * (FSE_LOW_TABLES + 1)));
    end
    for (int s = 0; s < FSE_LOW_OTHERS; s++) begin
      if (stream_packets[s].size() != 3) begin
        bench_fail($sformatf("stream %0d of case fse_low_symbols has %0d packets, expected a frame header and two blocks", s,
                             stream_packets[s].size()));
      end
      if (form_taken(names[s / SLICES])) begin
        taken.push_back(s);
      end else begin
        leave_out(0, s);
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      if (stream_packets[FSE_LOW_OTHERS + k].size() != FSE_LOW_TABLES + 1) begin
        bench_fail($sformatf("stream %0d of case fse_low_symbols has %0d packets, expected a frame header and %0d blocks",
                             FSE_LOW_OTHERS + k, stream_packets[FSE_LOW_OTHERS + k].size(), FSE_LOW_TABLES));
      end
      next_block[k] = 1;
    end
    check_forms(0);
    expect_case(0);

    // Bind the other streams, then the frames
    for (int k = 0; k < SLICES; k++) begin
      send_packet(0, stream_packets[FSE_LOW_OTHERS + k][0], 0);
      streams.push_back(FSE_LOW_OTHERS + k);
      slices.push_back(k);
    end
    for (int i = 0; i < taken.size(); i++) begin
      send_packet(0, stream_packets[taken[i]][0], 0);
      streams.push_back(taken[i]);
      slices.push_back(i % SLICES);
    end
    wait_input_idle(0);
    check_slices(streams, slices);
    note($sformatf("%0d frames bound, each beside another stream on its slice", taken.size()));

    // First block, a block of the other stream with its own tables, then the block that repeats the table
    for (int i = 0; i < taken.size(); i++) begin
      int s;
      int k;
      s = taken[i];
      k = i % SLICES;
      note($sformatf("stream %0d: %s table, slice %0d, blocks of %0d and %0d bytes", s, names[s / SLICES], k,
                     packet_length(0, stream_packets[s][1]), packet_length(0, stream_packets[s][2])));
      send_packet(0, stream_packets[s][1], 0);
      send_packet(0, stream_packets[FSE_LOW_OTHERS + k][next_block[k]], 0);
      next_block[k]++;
      send_packet(0, stream_packets[s][2], 0);
    end

    // Close the other streams with their remaining blocks
    for (int k = 0; k < SLICES; k++) begin
      for (int b = next_block[k]; b <= FSE_LOW_TABLES; b++) begin
        send_packet(0, stream_packets[FSE_LOW_OTHERS + k][b], 0);
      end
    end
    wait_drained(DRAIN_LIMIT);
  endtask

  // Beats of the last expected packet of a stream in a case
  function automatic int last_packet_beats(int slot, int stream);
    int beats;
    beats = 0;
    for (int i = case_exp[slot].size() - 1; i >= 0; i--) begin
      if (int'(word_id(case_exp[slot][i])) == stream) begin
        if (beats != 0 && word_last(case_exp[slot][i])) begin
          break;
        end
        beats++;
      end
    end
    return beats;
  endfunction

  // Match-copy workload from a drained engine. The case ends with one long-match block for each
  // slice, and the packets before them leave every slice with its own stream active, its history
  // in the window and a swap to the largest repeated tables behind it.
  task automatic test_workload();
    int handle;
    int longest;
    int burst;
    int held[STREAMS];
    bit waiting;
    real rate;
    real lowest;
    longint fewest;
    real start_ns;
    real end_ns;
    longint start;
    set_ideal();
    load_case(0, "workload");
    expect_case(0);
    sums_hold = 0;

    // Everything but the match blocks, until only their output is expected
    burst = packet_first[0].size() - SLICES;
    for (int s = 0; s < STREAMS; s++) begin
      held[s] = 0;
    end
    for (int p = burst; p < packet_first[0].size(); p++) begin
      held[packet_stream[0][p]] = last_packet_beats(0, packet_stream[0][p]);
    end
    for (int p = 0; p < burst; p++) begin
      send_packet(0, p, 0);
    end
    start = cycle;
    do begin
      @(posedge clk);
      waiting = !u_input.idle() || u_output.in_packet;
      for (int s = 0; s < STREAMS; s++) begin
        waiting |= u_output.expected[s].size() != held[s];
      end
      if (cycle - start > DRAIN_LIMIT) begin
        bench_fail($sformatf("output ahead of the match blocks not complete after %0d cycles; waiting for%s", DRAIN_LIMIT,
                             u_output.pending_summary()));
      end
    end while (waiting);
    repeat (64) @(posedge clk);
    read_counters();
    longest = 0;
    for (int k = 0; k < SLICES; k++) begin
      longest = (int'(swap_max[k]) > longest) ? int'(swap_max[k]) : longest;
    end

    // Clear the counters, so that they cover the burst alone, and check that they read zero
    cfg_write(REG_CONTROL, 32'h1);
    cfg_read_counters();
    handle = cfg_send(6'd12, 0);
    cfg_wait(handle);
    for (int i = 0; i < 32; i++) begin
      check_value(handle, i, '1, 32'h0, $sformatf("register %h after COUNTER_CLEAR", u_output.response_address[handle][i]));
    end

    // The burst starts when the last match block is in
    for (int p = burst; p < packet_first[0].size(); p++) begin
      send_packet(0, p, (p == packet_first[0].size() - 1) ? 77 : 0);
    end
    note("workload burst started");
    wait_drained(DRAIN_LIMIT);
    read_counters();

    lowest = 1.0e9;
    fewest = -1;
    for (int k = 0; k < SLICES; k++) begin
      if (copy_cycles[k] == 0) begin
        bench_fail($sformatf("slice %0d copied nothing in the workload", k));
      end
      rate = real'(copy_bytes_count[k]) / real'(copy_cycles[k]);
      note($sformatf("slice %0d: %0d match bytes in %0d cycles, %0.3f bytes a cycle", k, copy_bytes_count[k], copy_cycles[k], rate));
      lowest = (rate < lowest) ? rate : lowest;
      fewest = (fewest < 0 || longint'(copy_cycles[k]) < fewest) ? longint'(copy_cycles[k]) : fewest;
      longest = (int'(swap_max[k]) > longest) ? int'(swap_max[k]) : longest;
    end

    // The window lasts as long as the slice that copied for the fewest cycles
    start_ns = u_input.tag_time[77];
    end_ns = start_ns + real'(fewest) * period_ns;
    figure("copy_bytes_per_cycle", $sformatf("%0.3f", lowest));
    figure("copy_width", $sformatf("%0d", copy_width));
    figure("context_swap_cycles", $sformatf("%0d", longest));
    figure("workload_start_ns", $sformatf("%0.3f", start_ns));
    figure("workload_end_ns", $sformatf("%0.3f", end_ns));
  endtask

  // Run selection
  initial begin
    // The engine's assertions are held off until the first reset has been applied and released. From a random
    // or all-ones start (the gate-level runs) the reset synchronizers and the column reset chain hold random
    // values until rst_n falls, so a unit can read released, or see a one-cycle reset pulse, while its
    // neighbours still hold random state. Nothing is judged before reset has acted.
    $assertoff;
    void'($value$plusargs("test=%s", test));

    // Seed each run from its name unless +seed gives one, so that the run names stay as plain as the test names
    seed = 1;
    for (int i = 0; i < test.len(); i++) begin
      seed = seed * 31 + longint'(test[i]);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("cases=%s", case_folder));
    random_state = random_seed(seed, 4);
    u_input.random_state = random_seed(seed, 1);
    u_output.random_state = random_seed(seed, 2);
    u_host.random_state = random_seed(seed, 3);
    for (int s = 0; s < STREAMS; s++) begin
      stream_used[s] = 0;
    end
    $display("sce_tb: test %s, seed %0d, clock period %0.3f ns", test, seed, period_ns);

    set_ideal();
    first_reads_directory = test == "config_reset";
    #(period_ns * 3.3);
    reset_engine(between(4, 12));

    case (test)
      "zstd_traffic": test_traffic("zstd_traffic");
      "lz4_traffic": test_traffic("lz4_traffic");
      "literals": test_rate("literals", 2, "literals_per_cycle");
      "sequences": test_rate("sequences", 3, "sequences_per_cycle");
      "swap2": test_swap2();
      "swap8": test_swap8();
      "offsets": test_offsets();
      "frame_boundary": test_frame_boundary();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "config_reset": test_config_reset();
      "workload": test_workload();
      "slot_release": test_slot_release();
      "frame_start_order": test_frame_start_order();
      "lz4_large_block": test_lz4_large_block();
      "zstd_window_block": test_zstd_window_block();
      "oversize_packet": test_oversize_packet();
      "spill_fill_rate": test_spill_fill_rate();
      "lz4_token_rate": test_lz4_token_rate();
      "lz4_literal_rate": test_lz4_literal_rate();
      "lz4_long_literals": test_lz4_long_literals();
      "fse_low_symbols": test_fse_low_symbols();
      default: bench_fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
