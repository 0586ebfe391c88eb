// Data side unit testbench
`timescale 1ns / 1ps

module tb_data_side;

  parameter int COPY_BYTES = 32;

  localparam int SLOTS = 10;
  localparam int CREDIT_DELAY = 5;
  localparam int BEAT_DELAY = 5;
  localparam int WINDOW = 8192;

  typedef logic [7:0] byte_t;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.588 clk = ~clk;


  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------- ports

  logic blk_valid = 1'b0;
  logic [255:0] blk_data = '0;
  logic [5:0] blk_bytes = '0;
  logic blk_last = 1'b0;
  logic [5:0] blk_stream = '0;
  logic [2:0] blk_slot = '0;
  logic blk_credit;
  logic pkt_valid;
  logic [13:0] pkt_ptr;
  logic [5:0] pkt_stream;
  logic [2:0] pkt_slot;
  logic [23:0] pkt_bytes;
  logic pkt_whole;
  logic [23:0] pkt_first_bytes;
  logic pkt_pop = 1'b0;
  logic ring_release = 1'b0;
  logic [13:0] ring_release_ptr = '0;
  logic ring_drop = 1'b0;
  logic [1:0] ring_rd_req = '0;
  logic [1:0][9:0] ring_rd_word = '0;
  logic [1:0] ring_rd_gnt;
  logic [1:0] ring_rd_valid;
  logic [1:0][63:0] ring_rd_data;

  logic lit_valid = 1'b0;
  logic [7:0] lit_byte = '0;
  logic lit_ready;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [5:0] cmd_stream = '0;
  logic [23:0] cmd_lit_len = '0;
  logic [1:0] cmd_lit_src = '0;
  logic [13:0] cmd_lit_ptr = '0;
  logic [7:0] cmd_rle_byte = '0;
  logic [23:0] cmd_match_len = '0;
  logic [13:0] cmd_offset = '0;
  logic cmd_last = 1'b0;
  logic [3:0] cmd_error = '0;
  logic cmd_done;
  logic block_done;
  logic [3:0] block_error;
  logic frame_start = 1'b0;
  logic swap_start = 1'b0;
  logic [5:0] swap_out_stream = '0;
  logic swap_out_spill = 1'b0;
  logic [5:0] swap_in_stream = '0;
  logic [31:0] swap_in_pos = '0;
  logic swap_in_fill = 1'b0;
  logic [31:0] frame_pos;
  logic swap_busy;
  logic out_pending;
  logic out_valid;
  logic [255:0] out_data;
  logic [5:0] out_bytes;
  logic out_last;
  logic out_error;
  logic [5:0] out_stream;
  logic ctl_out_credit = 1'b0;
  logic spill_pending;
  logic spill_valid;
  logic [255:0] spill_data;
  logic [5:0] spill_stream;
  logic [6:0] spill_row;
  logic spill_half;
  logic spill_last;
  logic ctl_spill_credit = 1'b0;
  logic fill_req_valid;
  logic [5:0] fill_req_stream;
  logic [6:0] fill_req_row;
  logic ctl_req_credit = 1'b0;
  logic fill_valid = 1'b0;
  logic [255:0] fill_data = '0;
  logic [6:0] fill_row = '0;
  logic fill_half = 1'b0;
  logic stat_copy_busy;
  logic [5:0] stat_copy_bytes;


  // Design inputs, copied on the falling edge so that none changes on a rising edge
  logic d_blk_valid = '0;
  logic [255:0] d_blk_data = '0;
  logic [5:0] d_blk_bytes = '0;
  logic d_blk_last = '0;
  logic [5:0] d_blk_stream = '0;
  logic [2:0] d_blk_slot = '0;
  logic d_pkt_pop = '0;
  logic d_ring_release = '0;
  logic [13:0] d_ring_release_ptr = '0;
  logic d_ring_drop = '0;
  logic [1:0] d_ring_rd_req = '0;
  logic [1:0][9:0] d_ring_rd_word = '0;
  logic d_lit_valid = '0;
  logic [7:0] d_lit_byte = '0;
  logic d_cmd_valid = '0;
  logic [5:0] d_cmd_stream = '0;
  logic [23:0] d_cmd_lit_len = '0;
  logic [1:0] d_cmd_lit_src = '0;
  logic [13:0] d_cmd_lit_ptr = '0;
  logic [7:0] d_cmd_rle_byte = '0;
  logic [23:0] d_cmd_match_len = '0;
  logic [13:0] d_cmd_offset = '0;
  logic d_cmd_last = '0;
  logic [3:0] d_cmd_error = '0;
  logic d_frame_start = '0;
  logic d_swap_start = '0;
  logic [5:0] d_swap_out_stream = '0;
  logic d_swap_out_spill = '0;
  logic [5:0] d_swap_in_stream = '0;
  logic [31:0] d_swap_in_pos = '0;
  logic d_swap_in_fill = '0;
  logic d_ctl_out_credit = '0;
  logic d_ctl_spill_credit = '0;
  logic d_ctl_req_credit = '0;
  logic d_fill_valid = '0;
  logic [255:0] d_fill_data = '0;
  logic [6:0] d_fill_row = '0;
  logic d_fill_half = '0;
  logic d_rst_n = '0;

  always @(negedge clk) begin
    d_blk_valid = blk_valid;
    d_blk_data = blk_data;
    d_blk_bytes = blk_bytes;
    d_blk_last = blk_last;
    d_blk_stream = blk_stream;
    d_blk_slot = blk_slot;
    d_pkt_pop = pkt_pop;
    d_ring_release = ring_release;
    d_ring_release_ptr = ring_release_ptr;
    d_ring_drop = ring_drop;
    d_ring_rd_req = ring_rd_req;
    d_ring_rd_word = ring_rd_word;
    d_lit_valid = lit_valid;
    d_lit_byte = lit_byte;
    d_cmd_valid = cmd_valid;
    d_cmd_stream = cmd_stream;
    d_cmd_lit_len = cmd_lit_len;
    d_cmd_lit_src = cmd_lit_src;
    d_cmd_lit_ptr = cmd_lit_ptr;
    d_cmd_rle_byte = cmd_rle_byte;
    d_cmd_match_len = cmd_match_len;
    d_cmd_offset = cmd_offset;
    d_cmd_last = cmd_last;
    d_cmd_error = cmd_error;
    d_frame_start = frame_start;
    d_swap_start = swap_start;
    d_swap_out_stream = swap_out_stream;
    d_swap_out_spill = swap_out_spill;
    d_swap_in_stream = swap_in_stream;
    d_swap_in_pos = swap_in_pos;
    d_swap_in_fill = swap_in_fill;
    d_ctl_out_credit = ctl_out_credit;
    d_ctl_spill_credit = ctl_spill_credit;
    d_ctl_req_credit = ctl_req_credit;
    d_fill_valid = fill_valid;
    d_fill_data = fill_data;
    d_fill_row = fill_row;
    d_fill_half = fill_half;
    d_rst_n = rst_n;
  end

  logic [7:0] active_rd_en;
  logic [7:0][6:0] active_rd_row;
  logic [7:0][63:0] active_rd_data;
  logic [7:0] active_wr_en;
  logic [7:0][6:0] active_wr_row;
  logic [255:0] active_wr_data;
  logic [7:0][7:0] active_wr_bytes;
  logic [7:0] ring_lit_rd_en;
  logic [7:0][6:0] ring_lit_rd_row;
  logic [7:0][63:0] ring_lit_rd_data;

  sce_window u_window (
    .clk(clk),
    .rst_n(d_rst_n),
    .scan_en(1'b0),
    .blk_valid(d_blk_valid),
    .blk_data(d_blk_data),
    .blk_bytes(d_blk_bytes),
    .blk_last(d_blk_last),
    .blk_stream(d_blk_stream),
    .blk_slot(d_blk_slot),
    .blk_credit(blk_credit),
    .pkt_valid(pkt_valid),
    .pkt_ptr(pkt_ptr),
    .pkt_stream(pkt_stream),
    .pkt_slot(pkt_slot),
    .pkt_bytes(pkt_bytes),
    .pkt_whole(pkt_whole),
    .pkt_first_bytes(pkt_first_bytes),
    .pkt_pop(d_pkt_pop),
    .ring_release(d_ring_release),
    .ring_release_ptr(d_ring_release_ptr),
    .ring_drop(d_ring_drop),
    .ring_rd_req(d_ring_rd_req),
    .ring_rd_word(d_ring_rd_word),
    .ring_rd_gnt(ring_rd_gnt),
    .ring_rd_valid(ring_rd_valid),
    .ring_rd_data(ring_rd_data),
    .active_rd_en(active_rd_en),
    .active_rd_row(active_rd_row),
    .active_rd_data(active_rd_data),
    .active_wr_en(active_wr_en),
    .active_wr_row(active_wr_row),
    .active_wr_data(active_wr_data),
    .active_wr_bytes(active_wr_bytes),
    .ring_lit_rd_en(ring_lit_rd_en),
    .ring_lit_rd_row(ring_lit_rd_row),
    .ring_lit_rd_data(ring_lit_rd_data)
  );

  sce_match_copier #(
    .COPY_BYTES(COPY_BYTES)
  ) u_copier (
    .clk(clk),
    .rst_n(d_rst_n),
    .scan_en(1'b0),
    .lit_valid(d_lit_valid),
    .lit_byte(d_lit_byte),
    .lit_ready(lit_ready),
    .cmd_valid(d_cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_stream(d_cmd_stream),
    .cmd_lit_len(d_cmd_lit_len),
    .cmd_lit_src(d_cmd_lit_src),
    .cmd_lit_ptr(d_cmd_lit_ptr),
    .cmd_rle_byte(d_cmd_rle_byte),
    .cmd_match_len(d_cmd_match_len),
    .cmd_offset(d_cmd_offset),
    .cmd_last(d_cmd_last),
    .cmd_error(d_cmd_error),
    .cmd_done(cmd_done),
    .block_done(block_done),
    .block_error(block_error),
    .frame_start(d_frame_start),
    .swap_start(d_swap_start),
    .swap_out_stream(d_swap_out_stream),
    .swap_out_spill(d_swap_out_spill),
    .swap_in_stream(d_swap_in_stream),
    .swap_in_pos(d_swap_in_pos),
    .swap_in_fill(d_swap_in_fill),
    .frame_pos(frame_pos),
    .swap_busy(swap_busy),
    .out_pending(out_pending),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_bytes(out_bytes),
    .out_last(out_last),
    .out_error(out_error),
    .out_stream(out_stream),
    .ctl_out_credit(d_ctl_out_credit),
    .spill_pending(spill_pending),
    .spill_valid(spill_valid),
    .spill_data(spill_data),
    .spill_stream(spill_stream),
    .spill_row(spill_row),
    .spill_half(spill_half),
    .spill_last(spill_last),
    .ctl_spill_credit(d_ctl_spill_credit),
    .fill_req_valid(fill_req_valid),
    .fill_req_stream(fill_req_stream),
    .fill_req_row(fill_req_row),
    .ctl_req_credit(d_ctl_req_credit),
    .fill_valid(d_fill_valid),
    .fill_data(d_fill_data),
    .fill_row(d_fill_row),
    .fill_half(d_fill_half),
    .stat_copy_busy(stat_copy_busy),
    .stat_copy_bytes(stat_copy_bytes),
    .active_rd_en(active_rd_en),
    .active_rd_row(active_rd_row),
    .active_rd_data(active_rd_data),
    .active_wr_en(active_wr_en),
    .active_wr_row(active_wr_row),
    .active_wr_data(active_wr_data),
    .active_wr_bytes(active_wr_bytes),
    .ring_lit_rd_en(ring_lit_rd_en),
    .ring_lit_rd_row(ring_lit_rd_row),
    .ring_lit_rd_data(ring_lit_rd_data)
  );

  // ---------------------------------------------------------------- checking

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $display("FAIL: too many errors");
      $finish;
    end
  endtask

  int packet_block [int];
  int packet_size_of [int];
  int spill_expect_stream_q [$];
  int spill_expect_pos_q [$];
  int ring_reads = 0;
  int ring_expect [2][$];
  longint ring_due [2][$];
  int swap_pos_q [$];
  byte_t ring_image [8192];
  bit ring_known [8192];
  int ring_credits = 256;
  int ring_write_entry = 0;
  int image_entry = 0;
  int image_beat = 0;
  int image_base = 0;
  int image_packet = 0;
  int image_packet_entries = 0;
  bit image_dropping = 1'b0;
  bit drop_of [int];
  int spill_expect_stream = -1;
  int spill_expect_pos = 0;
  bit out_hold = 1'b0;
  int out_blocks = 0;
  int error_beats = 0;
  bit block_in_progress = 1'b0;
  bit spill_hold = 1'b0;
  int fill_delay_max = 20;

  // ---------------------------------------------------------------- stream model

  // Bytes of each stream's current frame, in order
  byte_t frame_q [64][$];
  bit frame_open [64];
  byte_t tail_mem [64][WINDOW];

  // Byte of the frame at window address a, for a frame of length pos
  function automatic int window_byte(input int stream, input int pos, input int address);
    int back;
    back = (pos - 1 - address) % WINDOW;
    if (back < 0) begin
      back += WINDOW;
    end
    back = pos - 1 - back;
    if (back < 0) begin
      return -1;
    end
    return int'(frame_q[stream][back]);
  endfunction

  // ---------------------------------------------------------------- generated work

  localparam int ITEM_COMMAND = 0;
  localparam int ITEM_FRAME = 1;
  localparam int ITEM_SWAP = 2;
  localparam int ITEM_WAIT = 3;

  typedef struct {
    int kind;
    int stream;
    int lit_len;
    int lit_src;
    int lit_ptr;
    int ring_packet;
    byte_t rle_byte;
    int match_len;
    int offset;
    bit last;
    int error;
    int swap_out;
    bit swap_spill;
    int swap_in;
    int swap_pos;
    bit swap_fill;
    int wait_cycles;
  } item_t;

  typedef struct {
    int stream;
    byte_t data[$];
    int code;
  } expect_t;

  typedef struct {
    int stream;
    byte_t data[$];
  } packet_t;

  item_t item_q[$];
  byte_t lit_q[$];
  expect_t expect_q[$];
  packet_t packet_q[$];
  int active_stream = 0;
  int blocks_made = 0;
  int packets_made = 0;

  // Data of the ring packet that the block being built uses
  byte_t build_packet[$];
  int build_stream;

  // Append one command to the current block, and to the stream's model
  task automatic add_command(input int stream, input int lit_len, input int lit_src, input int match_len,
                             input int offset, input bit last, inout expect_t block);
    item_t item;
    int pos;
    item = '{default: 0};
    item.kind = ITEM_COMMAND;
    item.stream = stream;
    item.lit_len = lit_len;
    item.lit_src = lit_src;
    item.match_len = match_len;
    item.offset = offset;
    item.last = last;
    item.rle_byte = byte_t'($urandom);
    item.ring_packet = packets_made;

    // Open the packet with three header bytes, which stay in the descriptor and carry no literal
    if ((lit_src == 1) && (build_packet.size() == 0)) begin
      repeat (3) build_packet.push_back(byte_t'($urandom));
    end
    item.lit_ptr = build_packet.size();
    for (int i = 0; i < lit_len; i++) begin
      byte_t value;
      value = byte_t'($urandom);
      if (lit_src == 0) begin
        lit_q.push_back(value);
      end else if (lit_src == 1) begin
        build_packet.push_back(value);
      end else begin
        value = item.rle_byte;
      end
      frame_q[stream].push_back(value);
      block.data.push_back(value);
    end
    pos = frame_q[stream].size();
    if (match_len != 0) begin
      if ((offset < 1) || (offset > pos) || (offset > WINDOW)) begin
        block.code = 3;
        item.lit_len = lit_len;
      end else begin
        for (int i = 0; i < match_len; i++) begin
          byte_t value;
          value = frame_q[stream][frame_q[stream].size() - offset];
          frame_q[stream].push_back(value);
          block.data.push_back(value);
        end
      end
    end
    item_q.push_back(item);
  endtask

  // Close a block: queue its ring packet and its expected output
  task automatic close_block(input int stream, inout expect_t block);
    packet_t packet;
    if (build_packet.size() != 0) begin
      packet.stream = stream;
      packet.data = build_packet;
      packet_q.push_back(packet);
      packets_made++;
      build_packet.delete();
    end
    expect_q.push_back(block);
    blocks_made++;
  endtask

  task automatic add_frame_start(input int stream);
    item_t item;
    item = '{default: 0};
    item.kind = ITEM_FRAME;
    item.stream = stream;
    item_q.push_back(item);
    frame_q[stream].delete();
    frame_open[stream] = 1'b1;
  endtask

  task automatic add_swap(input int stream);
    item_t item;
    item = '{default: 0};
    item.kind = ITEM_SWAP;
    item.swap_out = active_stream;
    item.swap_spill = frame_open[active_stream];
    item.swap_in = stream;
    item.swap_pos = frame_q[stream].size();
    item.swap_fill = frame_open[stream] & (frame_q[stream].size() != 0);
    item_q.push_back(item);
    active_stream = stream;
  endtask

  task automatic add_wait(input int cycles);
    item_t item;
    item = '{default: 0};
    item.kind = ITEM_WAIT;
    item.wait_cycles = cycles;
    item_q.push_back(item);
  endtask

  // Give a stream history that was never in the window, with its tail in host memory
  task automatic preload_stream(input int stream, input int length);
    frame_q[stream].delete();
    for (int i = 0; i < length; i++) begin
      frame_q[stream].push_back(byte_t'($urandom));
    end
    frame_open[stream] = 1'b1;
    for (int a = 0; a < WINDOW; a++) begin
      int value;
      value = window_byte(stream, length, a);
      tail_mem[stream][a] = (value < 0) ? 8'hEE : byte_t'(value);
    end
  endtask

  // A block of random commands
  task automatic random_block(input int stream, input int commands, input int max_offset, input bit allow_error);
    expect_t block;
    block.stream = stream;
    block.code = 0;
    for (int c = 0; c < commands; c++) begin
      int lit_len;
      int lit_src;
      int match_len;
      int offset;
      int pos;
      int choice;
      choice = $urandom_range(0, 99);
      lit_len = (choice < 30) ? 0 : (choice < 80) ? $urandom_range(1, 12) : (choice < 95) ? $urandom_range(13, 90) : $urandom_range(91, 400);
      choice = $urandom_range(0, 99);
      lit_src = (choice < 70) ? 0 : (choice < 90) ? 1 : 2;
      pos = frame_q[stream].size() + lit_len;
      match_len = 0;
      offset = 0;
      if ((pos > 0) && ($urandom_range(0, 99) < 85)) begin
        choice = $urandom_range(0, 99);
        match_len = (choice < 50) ? $urandom_range(3, 12) : (choice < 85) ? $urandom_range(13, 80) : $urandom_range(81, 600);
        choice = $urandom_range(0, 99);
        if (choice < 40) begin
          offset = $urandom_range(1, 40);
        end else if (choice < 75) begin
          offset = $urandom_range(1, 140);
        end else begin
          offset = $urandom_range(1, max_offset);
        end
        if (offset > pos) begin
          offset = $urandom_range(1, pos);
        end
        if (offset > WINDOW) begin
          offset = WINDOW;
        end
        if (allow_error && ($urandom_range(0, 999) < 4)) begin
          offset = (pos < WINDOW) ? pos + 1 : WINDOW + 1;
        end
      end
      add_command(stream, lit_len, lit_src, match_len, offset, 1'b0, block);
      if (block.code != 0) begin
        break;
      end
    end
    if (block.code != 0) begin
      // Commands after the offset error are dropped by the copier, so send a few and the last
      int extra;
      extra = $urandom_range(0, 2);
      for (int c = 0; c <= extra; c++) begin
        item_t item;
        int lit_len;
        item = '{default: 0};
        item.kind = ITEM_COMMAND;
        item.stream = stream;
        lit_len = $urandom_range(0, 6);
        item.lit_len = lit_len;
        item.lit_src = 0;
        item.match_len = $urandom_range(0, 1) * 5;
        item.offset = 1;
        item.last = (c == extra);
        for (int i = 0; i < lit_len; i++) begin
          lit_q.push_back(byte_t'($urandom));
        end
        item_q.push_back(item);
      end
      frame_open[stream] = 1'b0;
    end else if (item_q[$].kind == ITEM_COMMAND) begin
      item_q[$].last = 1'b1;
      if (allow_error && ($urandom_range(0, 99) < 4)) begin
        item_q[$].error = 1;
        block.code = 1;
        frame_open[stream] = 1'b0;
      end
    end
    close_block(stream, block);
  endtask

  // ---------------------------------------------------------------- decode side model

  int done_blocks = 0;
  int done_commands = 0;
  int sent_commands = 0;
  int sent_blocks = 0;
  int ring_ptr_of [int];
  int ring_whole_of [int];
  int packet_next = 0;
  bit command_stall = 1'b0;
  int command_gap_percent = 5;

  always @(posedge clk) begin
    if (rst_n) begin
      done_commands += int'(cmd_done);
      if (block_done) begin
        expect_t block;
        done_blocks++;
      end
    end
  end

  // Feed literals at up to one a cycle
  int lit_gap_percent = 10;

  initial begin
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      if (lit_valid && lit_ready) begin
        void'(lit_q.pop_front());
      end
      if ((lit_q.size() != 0) && ($urandom_range(0, 99) >= lit_gap_percent)) begin
        lit_valid = 1'b1;
        lit_byte = lit_q[0];
      end else begin
        lit_valid = 1'b0;
      end
    end
  end

  // Send ring packets whole, one beat for each ring credit. A later beat of three bytes or fewer
  // opens no entry, so it goes even at zero credit as the dispatcher sends it, and the count can
  // read -1 until the ring returns that credit.
  int first_bytes_of [int];
  int short_beats = 0;
  int short_beats_at_zero = 0;
  int ring_loans = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      ring_loans += int'(u_window.u_ring.advance);
      ring_credits += int'(blk_credit);
      if ((ring_credits > 256) || (ring_credits < -1)) begin
        fail($sformatf("ring credit count %0d", ring_credits));
      end
    end
  end

  initial begin
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      blk_valid = 1'b0;
      if (packet_q.size() != 0) begin
        packet_t packet;
        int beats;
        int entries;
        int index;
        packet = packet_q.pop_front();
        index = packet_next;
        packet_next++;
        ring_ptr_of[index] = (32 * ring_write_entry + 16384 - 3) % 16384;
        first_bytes_of[index] = {packet.data[2], packet.data[1], packet.data[0]};
        beats = (packet.data.size() + 31) / 32;
        for (int k = 0; k < beats; k++) begin
          bit short_tail;
          short_tail = (k != 0) && (packet.data.size() - 32 * k <= 3);
          while ((ring_credits <= 0) && !short_tail) begin
            blk_valid = 1'b0;
            @(posedge clk);
          end
          short_beats += int'(packet.data.size() - 32 * k <= 3);
          short_beats_at_zero += int'(short_tail && (ring_credits <= 0));
          ring_credits--;
          blk_valid = 1'b1;
          blk_stream = 6'(packet.stream);
          blk_slot = 3'(packet.stream);
          blk_last = (k == beats - 1);
          blk_bytes = (k == beats - 1) ? 6'(packet.data.size() - 32 * k) : 6'd32;
          for (int i = 0; i < 32; i++) begin
            blk_data[8 * i +: 8] = (32 * k + i < packet.data.size()) ? packet.data[32 * k + i] : 8'hA5;
          end
          @(posedge clk);
        end
        blk_valid = 1'b0;
        entries = (packet.data.size() + 28) / 32;
        if (drop_of.exists(index) && (entries > 256)) begin
          entries = 256;
        end
        ring_write_entry = (ring_write_entry + entries) % 512;
        ring_whole_of[index] = 1;
      end
    end
  end

  // Check each packet descriptor and pop it once whole
  int popped_packets = 0;
  int drop_wait = 0;

  initial begin
    @(posedge rst_n);
    forever begin
      @(posedge clk);

      // Ask the ring to drop the rest of the head packet a few cycles after the packets before it
      // are freed, as the slice's control does. The ring counts their entries while it decides
      // whether it is full, so an earlier request would drop a packet short of 256 entries.
      if (pkt_valid && !pkt_pop && drop_of.exists(popped_packets) && (released_packets >= popped_packets)) begin
        drop_wait++;
      end else begin
        drop_wait = 0;
      end
      ring_drop = (drop_wait > 4);
      if (pkt_pop) begin
        pkt_pop = 1'b0;
        continue;
      end

      // Pop a dropping packet only after its release, as the release is capped until the pop
      if (pkt_valid && pkt_whole && !(drop_of.exists(popped_packets) && (released_packets <= popped_packets))) begin
        if (!ring_ptr_of.exists(popped_packets)) begin
          fail("descriptor of an unknown packet");
        end else begin
          if (int'(pkt_ptr) != ring_ptr_of[popped_packets]) begin
            fail($sformatf("pkt_ptr %0d, expected %0d", pkt_ptr, ring_ptr_of[popped_packets]));
          end
          if (int'(pkt_first_bytes) != first_bytes_of[popped_packets]) begin
            fail($sformatf("pkt_first_bytes %06x, expected %06x", pkt_first_bytes, first_bytes_of[popped_packets]));
          end
          if (int'(pkt_bytes) != packet_size_of[popped_packets]) begin
            fail($sformatf("pkt_bytes %0d, expected %0d", pkt_bytes, packet_size_of[popped_packets]));
          end
        end
        pkt_pop = 1'b1;
        popped_packets++;
      end
    end
  end

  // Keep a copy of each packet's bytes by ring address, for the bit reader port checks. Byte n
  // of a packet from 3 on lies at pkt_ptr + n. A beat of three bytes or fewer writes only its
  // bytes 0 to 2, and the last three bytes of a packet's last entry keep what they held. A
  // dropping packet stores only bytes 0 to 2 of the first beat that finds the ring full.
  always @(posedge clk) begin
    if (d_blk_valid) begin
      bit opens;
      bit closes;
      if (image_beat == 0) begin
        image_base = 32 * image_entry - 3;
        image_packet_entries = 0;
      end
      closes = !image_dropping;
      if (drop_of.exists(image_packet) && (image_packet_entries == 256) && (d_blk_bytes > 6'd3)) begin
        image_dropping = 1'b1;
      end
      opens = (d_blk_bytes > 6'd3) && !image_dropping;
      for (int i = 0; i < 32; i++) begin
        int n;
        n = 32 * image_beat + i;
        if ((n >= 3) && ((i < 3) ? closes : opens)) begin
          ring_image[(image_base + n + 8192) % 8192] = d_blk_data[8 * i +: 8];
          ring_known[(image_base + n + 8192) % 8192] = 1'b1;
        end
      end
      if (opens) begin
        image_entry = (image_entry + 1) % 512;
        image_packet_entries++;
      end
      image_beat = d_blk_last ? 0 : image_beat + 1;
      if (d_blk_last) begin
        image_dropping = 1'b0;
        image_packet++;
      end
    end
  end

  // Issue commands and control in order
  int release_entry = 0;
  int block_packet [int];
  int block_ptr_end [int];
  int copy_cycles = 0;
  int copy_bytes_total = 0;

  task automatic wait_for_blocks();
    while (done_blocks != sent_blocks) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_for_output();
    while ((out_blocks != sent_blocks) || block_in_progress) begin
      @(posedge clk);
    end
  endtask

  initial begin
    @(posedge rst_n);
    @(posedge clk);
    forever begin
      item_t item;
      @(posedge clk);
      cmd_valid = 1'b0;
      frame_start = 1'b0;
      swap_start = 1'b0;
      if (item_q.size() == 0) begin
        continue;
      end
      item = item_q.pop_front();
      case (item.kind)
        ITEM_FRAME: begin
          frame_start = 1'b1;
          @(posedge clk);
          frame_start = 1'b0;
        end
        ITEM_WAIT: begin
          wait_for_blocks();
          wait_for_output();
          repeat (item.wait_cycles) @(posedge clk);
        end
        ITEM_SWAP: begin
          wait_for_blocks();
          while (swap_busy) begin
            @(posedge clk);
          end
          if (int'(frame_pos) != frame_q_size_at_swap(item.swap_out)) begin
            fail($sformatf("frame_pos %0d at swap, expected %0d", frame_pos, frame_q_size_at_swap(item.swap_out)));
          end
          swap_start = 1'b1;
          swap_out_stream = 6'(item.swap_out);
          swap_out_spill = item.swap_spill;
          swap_in_stream = 6'(item.swap_in);
          swap_in_pos = 32'(item.swap_pos);
          swap_in_fill = item.swap_fill;
          @(posedge clk);
          swap_start = 1'b0;
        end
        default: begin
          int ptr;
          ptr = 0;
          if (item.lit_src == 1) begin
            while (!ring_whole_of.exists(item.ring_packet)) begin
              @(posedge clk);
            end
            ptr = ring_ptr_of[item.ring_packet] + item.lit_ptr;
          end
          while (command_stall || ($urandom_range(0, 99) < command_gap_percent)) begin
            @(posedge clk);
          end
          cmd_valid = 1'b1;
          cmd_stream = 6'(item.stream);
          cmd_lit_len = 24'(item.lit_len);
          cmd_lit_src = 2'(item.lit_src);
          cmd_lit_ptr = 14'(ptr % 16384);
          cmd_rle_byte = item.rle_byte;
          cmd_match_len = 24'(item.match_len);
          cmd_offset = 14'(item.offset);
          cmd_last = item.last;
          cmd_error = 4'(item.error);
          @(posedge clk);
          while (!cmd_ready) begin
            @(posedge clk);
          end
          cmd_valid = 1'b0;
          sent_commands++;
          if (item.last) begin
            sent_blocks++;
          end
        end
      endcase
    end
  end


  function automatic int frame_q_size_at_swap(input int stream);
    return swap_pos_q.size() != 0 ? swap_pos_q[0] : -1;
  endfunction

  always @(posedge clk) begin
    if (d_swap_start) begin
      void'(swap_pos_q.pop_front());
    end
  end

  // Release each block's ring packet once the block is done
  int block_ring_packet [$];
  int released_packets = 0;

  always @(posedge clk) begin
    ring_release = 1'b0;
    if (rst_n && ((released_packets < popped_packets) || (drop_of.exists(released_packets) && (released_packets == popped_packets)))
        && ring_whole_of.exists(released_packets) && (done_blocks >= packet_block_of(released_packets))) begin
      int end_ptr;
      end_ptr = ((ring_ptr_of[released_packets] + packet_size_of[released_packets] + 31) / 32) * 32;
      ring_release = 1'b1;
      ring_release_ptr = 14'(end_ptr % 16384);
      released_packets++;
    end
  end


  function automatic int packet_block_of(input int packet);
    return packet_block.exists(packet) ? packet_block[packet] : 1 << 30;
  endfunction

  // Random bit reader reads of bytes known to be in the ring

  initial begin
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      for (int p = 0; p < 2; p++) begin
        if (d_ring_rd_req[p] && ring_rd_gnt[p]) begin
          ring_expect[p].push_back(int'(d_ring_rd_word[p]));
          ring_due[p].push_back(cycle + 2);
        end
        if (ring_rd_valid[p]) begin
          int word;
          word = ring_expect[p].pop_front();
          if (ring_due[p].pop_front() != cycle) begin
            fail($sformatf("ring port %0d data not two cycles after its grant", p));
          end
          for (int i = 0; i < 8; i++) begin
            if (ring_known[8 * word + i] && (ring_rd_data[p][8 * i +: 8] !== ring_image[8 * word + i])) begin
              fail($sformatf("ring port %0d word %0d byte %0d: %02x, expected %02x", p, word, i, ring_rd_data[p][8 * i +: 8],
                             ring_image[8 * word + i]));
            end
          end
          ring_reads++;
        end
        if (!(d_ring_rd_req[p] && !ring_rd_gnt[p])) begin
          int word;
          word = $urandom_range(0, 1023);
          ring_rd_req[p] = ($urandom_range(0, 99) < 40) && ring_known[8 * word] && ring_stable(word);
          ring_rd_word[p] = 10'(word);
        end
      end
    end
  end

  // A word is stable when no beat can write it while the read is in flight
  function automatic bit ring_stable(input int word);
    int distance;
    distance = (8 * word - (32 * image_entry) % 8192 + 8192) % 8192;
    return (distance >= 512) && (distance < 8192 - 512) ? 1'b1 : 1'b0;
  endfunction

  // ---------------------------------------------------------------- output receiver

  int out_slots_held = 0;
  int out_outstanding = 0;
  int out_topup = 0;
  bit out_serving = 1'b0;
  int out_drain_percent = 100;
  bit credit_line [CREDIT_DELAY];
  bit beat_line_valid [BEAT_DELAY];
  bit beat_line_last [BEAT_DELAY];
  bit pending_line [BEAT_DELAY];
  int out_beats = 0;
  expect_t current_block;
  int block_offset = 0;

  always @(posedge clk) begin
    bit arrive;
    bit arrive_last;
    bit block_end;
    bit issue;
    if (!rst_n) begin
      ctl_out_credit = 1'b0;
    end else begin
      arrive = beat_line_valid[BEAT_DELAY - 1];
      arrive_last = beat_line_last[BEAT_DELAY - 1];
      for (int i = BEAT_DELAY - 1; i > 0; i--) begin
        beat_line_valid[i] = beat_line_valid[i - 1];
        beat_line_last[i] = beat_line_last[i - 1];
        pending_line[i] = pending_line[i - 1];
      end
      beat_line_valid[0] = out_valid;
      beat_line_last[0] = out_valid & out_last;
      pending_line[0] = out_pending;

      if (arrive && !out_serving) begin
        fail("output beat from a slice that is not served");
      end
      block_end = out_serving & arrive & arrive_last;
      issue = out_serving & ~block_end & ~out_hold & (out_slots_held + out_outstanding < SLOTS);
      if (block_end) begin
        out_topup = SLOTS + 1 - out_outstanding;
        out_outstanding = 0;
        out_serving = 1'b0;
      end else begin
        out_outstanding = out_outstanding + int'(issue) - int'(arrive);
      end
      if (arrive) begin
        out_slots_held++;
      end
      if ((out_slots_held != 0) && ($urandom_range(0, 99) < out_drain_percent)) begin
        out_slots_held--;
      end
      for (int i = CREDIT_DELAY - 1; i > 0; i--) begin
        credit_line[i] = credit_line[i - 1];
      end
      credit_line[0] = issue | (out_topup != 0);
      if (out_topup != 0) begin
        out_topup--;
      end else if (!out_serving && !block_end && pending_line[BEAT_DELAY - 1]) begin
        out_serving = 1'b1;
      end
      ctl_out_credit = credit_line[CREDIT_DELAY - 1];
    end
  end

  // Check every output byte against the model
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      out_beats++;
      while (!block_in_progress && (expect_q.size() != 0) && (expect_q[0].data.size() == 0) && (expect_q[0].code == 0)) begin
        void'(expect_q.pop_front());
        out_blocks++;
      end
      if (!block_in_progress) begin
        if (expect_q.size() == 0) begin
          fail("output beat with no block expected");
        end else begin
          current_block = expect_q.pop_front();
          block_in_progress = 1'b1;
          block_offset = 0;
        end
      end
      if (block_in_progress) begin
        if (int'(out_stream) != current_block.stream) begin
          fail($sformatf("out_stream %0d, expected %0d", out_stream, current_block.stream));
        end
        if (out_error) begin
          error_beats++;
          if (current_block.code == 0) begin
            fail("unexpected error beat");
          end else if ((out_data[7:0] != 8'(current_block.code)) || !out_last || (out_bytes != 6'd1)) begin
            fail("malformed error beat");
          end
        end else begin
          int remaining;
          remaining = current_block.data.size() - block_offset;
          if ((out_bytes != 6'd32) && !(out_last || (current_block.code != 0))) begin
            fail($sformatf("short beat of %0d bytes inside a block", out_bytes));
          end
          if (int'(out_bytes) > remaining) begin
            fail($sformatf("beat of %0d bytes with %0d left", out_bytes, remaining));
          end else begin
            for (int i = 0; i < int'(out_bytes); i++) begin
              if (out_data[8 * i +: 8] !== current_block.data[block_offset + i]) begin
                fail($sformatf("block %0d byte %0d: %02x, expected %02x", out_blocks, block_offset + i,
                               out_data[8 * i +: 8], current_block.data[block_offset + i]));
                break;
              end
            end
          end
          block_offset += int'(out_bytes);
          if (out_last && ((block_offset != current_block.data.size()) || (current_block.code != 0))) begin
            fail($sformatf("block %0d ended at byte %0d of %0d", out_blocks, block_offset, current_block.data.size()));
          end
        end
        if (out_last) begin
          block_in_progress = 1'b0;
          out_blocks++;
        end
      end
    end
  end

  // ---------------------------------------------------------------- spill receiver

  int spill_slots_held = 0;
  int spill_outstanding = 0;
  int spill_topup = 0;
  bit spill_serving = 1'b0;
  bit spill_credit_line [CREDIT_DELAY];
  bit spill_beat_line [BEAT_DELAY];
  bit spill_last_line [BEAT_DELAY];
  bit spill_pending_line [BEAT_DELAY];
  int spill_beats = 0;

  always @(posedge clk) begin
    bit arrive;
    bit arrive_last;
    bit spill_end;
    bit issue;
    if (!rst_n) begin
      ctl_spill_credit = 1'b0;
    end else begin
      arrive = spill_beat_line[BEAT_DELAY - 1];
      arrive_last = spill_last_line[BEAT_DELAY - 1];
      for (int i = BEAT_DELAY - 1; i > 0; i--) begin
        spill_beat_line[i] = spill_beat_line[i - 1];
        spill_last_line[i] = spill_last_line[i - 1];
        spill_pending_line[i] = spill_pending_line[i - 1];
      end
      spill_beat_line[0] = spill_valid;
      spill_last_line[0] = spill_valid & spill_last;
      spill_pending_line[0] = spill_pending;
      if (arrive && !spill_serving) begin
        fail("spill beat from a slice that is not served");
      end
      spill_end = spill_serving & arrive & arrive_last;
      issue = spill_serving & ~spill_end & ~spill_hold & (spill_slots_held + spill_outstanding < SLOTS);
      if (spill_end) begin
        spill_topup = SLOTS + 1 - spill_outstanding;
        spill_outstanding = 0;
        spill_serving = 1'b0;
      end else begin
        spill_outstanding = spill_outstanding + int'(issue) - int'(arrive);
      end
      if (arrive) begin
        spill_slots_held++;
      end
      if (spill_slots_held != 0) begin
        spill_slots_held--;
      end
      for (int i = CREDIT_DELAY - 1; i > 0; i--) begin
        spill_credit_line[i] = spill_credit_line[i - 1];
      end
      spill_credit_line[0] = issue | (spill_topup != 0);
      if (spill_topup != 0) begin
        spill_topup--;
      end else if (!spill_serving && !spill_end && spill_pending_line[BEAT_DELAY - 1]) begin
        spill_serving = 1'b1;
      end
      ctl_spill_credit = spill_credit_line[CREDIT_DELAY - 1];
    end
  end

  // Check each spilled half row against the outgoing stream's window, and keep it for a resume
  int spill_seen [128][2];

  always @(posedge clk) begin
    if (rst_n && spill_valid) begin
      spill_beats++;
      if (int'(spill_stream) != spill_expect_stream) begin
        fail($sformatf("spill_stream %0d, expected %0d", spill_stream, spill_expect_stream));
      end
      for (int i = 0; i < 32; i++) begin
        int address;
        int value;
        address = 64 * int'(spill_row) + 32 * int'(spill_half) + i;
        value = window_byte(spill_expect_stream, spill_expect_pos, address);
        if ((value >= 0) && (spill_data[8 * i +: 8] !== byte_t'(value))) begin
          fail($sformatf("spill row %0d half %0d byte %0d: %02x, expected %02x", spill_row, spill_half, i,
                         spill_data[8 * i +: 8], value));
          break;
        end
        tail_mem[spill_expect_stream][address] = spill_data[8 * i +: 8];
      end
      spill_seen[spill_row][spill_half]++;
    end
  end

  // ---------------------------------------------------------------- fill host

  int fill_requests = 0;
  int fill_beats = 0;
  int request_credit_pool = 4;
  int request_queue [$];
  int request_stream_queue [$];
  longint request_time [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      ctl_req_credit = 1'b0;
      request_credit_pool = 4;
    end else begin
      if (fill_req_valid) begin
        fill_requests++;
        request_queue.push_back(int'(fill_req_row));
        request_stream_queue.push_back(int'(fill_req_stream));
        request_time.push_back(cycle + longint'($urandom_range(8, fill_delay_max)));
      end
      ctl_req_credit = (request_credit_pool != 0);
      if (request_credit_pool != 0) begin
        request_credit_pool--;
      end
    end
  end

  initial begin
    @(posedge rst_n);
    forever begin
      @(posedge clk);
      fill_valid = 1'b0;
      if ((request_queue.size() != 0) && (cycle >= request_time[0])) begin
        int row;
        int stream;
        row = request_queue.pop_front();
        stream = request_stream_queue.pop_front();
        void'(request_time.pop_front());
        request_credit_pool++;
        for (int half = 0; half < 2; half++) begin
          fill_valid = 1'b1;
          fill_row = 7'(row);
          fill_half = half[0];
          for (int i = 0; i < 32; i++) begin
            fill_data[8 * i +: 8] = tail_mem[stream][64 * row + 32 * half + i];
          end
          fill_beats++;
          @(posedge clk);
          fill_valid = 1'b0;
          while ($urandom_range(0, 99) < 30) begin
            @(posedge clk);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- copy rate

  longint rate_busy = 0;
  longint rate_bytes = 0;
  bit rate_on = 1'b0;

  bit rate_arm = 1'b0;

  always @(posedge clk) begin
    if (rate_arm && stat_copy_busy) begin
      rate_on = 1'b1;
      rate_arm = 1'b0;
      rate_busy += 1;
      rate_bytes += longint'(stat_copy_bytes);
    end
  end

  longint rate_beats = 0;
  longint rate_readbacks = 0;
  int rate_tail = 0;

  // Count busy cycles while the copy runs, and its bytes until the pipeline has drained
  always @(posedge clk) begin
    if (rst_n && rate_on) begin
      rate_busy += longint'(stat_copy_busy);
      rate_beats += longint'(out_valid);
      rate_readbacks += longint'($countones(u_copier.readback_grant));
      rate_tail = 6;
    end
    if (rst_n && (rate_on || (rate_tail != 0))) begin
      rate_bytes += longint'(stat_copy_bytes);
      if (!rate_on) begin
        rate_tail--;
      end
    end
  end

  // ---------------------------------------------------------------- coverage of the swap hazards

  int freezes = 0;
  int frontier_waits = 0;
  int fill_read_waits = 0;
  int masked_fill_beats = 0;
  int dropped_fill_beats = 0;
  int drain_waits = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      freezes += int'(u_copier.freeze);
      frontier_waits += int'(u_copier.match_phase & ~u_copier.write_ok);
      fill_read_waits += int'(u_copier.match_phase & u_copier.write_ok & ~u_copier.source_ok);
      drain_waits += int'(u_copier.fill_active & ~u_copier.request_ok & u_copier.u_scoreboard.spilled(u_copier.request_row));
      if (d_fill_valid) begin
        if (u_copier.fill_wr_en == 8'd0) begin
          dropped_fill_beats++;
        end else if (u_copier.fill_wr_bytes != 32'hFFFF_FFFF) begin
          masked_fill_beats++;
        end
      end
    end
  end

  // ---------------------------------------------------------------- tests

  task automatic swap_to(input int stream);
    swap_pos_q.push_back(frame_q[active_stream].size());
    spill_expect_stream_q.push_back(active_stream);
    spill_expect_pos_q.push_back(frame_q[active_stream].size());
    add_swap(stream);
  endtask


  always @(posedge clk) begin
    if (d_swap_start) begin
      spill_expect_stream = spill_expect_stream_q.pop_front();
      spill_expect_pos = spill_expect_pos_q.pop_front();
    end
  end

  // Every offset from 1 to 128 at several lengths, and matches on literals just written
  task automatic test_offsets(input int stream);
    int lengths [5] = '{3, 31, 32, 33, 100};
    add_command_literals(stream, 200);
    for (int offset = 1; offset <= 128; offset++) begin
      for (int l = 0; l < 5; l++) begin
        expect_t block;
        block.stream = stream;
        block.code = 0;
        add_command(stream, $urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 40), 0, lengths[l], offset, 1'b0, block);
        add_command(stream, offset, 0, lengths[l], offset, 1'b0, block);
        add_command(stream, 1, 0, lengths[l], offset, 1'b1, block);
        close_block(stream, block);
      end
    end
  endtask

  // Long matches at several offsets, with the output keeping up or behind
  task automatic test_rate(input int stream, input int offset);
    expect_t block;
    block.stream = stream;
    block.code = 0;
    add_command(stream, 300, 1, 7000, offset, 1'b1, block);
    close_block(stream, block);
  endtask

  // A match longer than the window while the output is held, so the copier must stop 8 KB ahead
  task automatic test_window_full(input int stream);
    expect_t block;
    block.stream = stream;
    block.code = 0;
    add_command(stream, 64, 0, 12000, 100, 1'b1, block);
    close_block(stream, block);
  endtask

  string test_name;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("data side test %s, COPY_BYTES %0d, seed %0d", test_name, COPY_BYTES, seed);
    for (int s = 0; s < 64; s++) begin
      frame_open[s] = 1'b0;
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    active_stream = 1;
    add_frame_start(1);

    if (test_name == "offsets") begin
      test_offsets(1);
      add_wait(0);
    end else if (test_name == "rate") begin
      int offsets [4] = '{64, 200, 1000, 8000};
      random_block(1, 60, 8192, 1'b0);
      add_command_literals(1, 4000);
      add_command_literals(1, 4000);

      // Fill the 256 entries with one packet, whose last beat of three bytes finds no credit
      add_command_literals(1, 8192);
      add_wait(10);
      for (int k = 0; k < 4; k++) begin
        test_rate(1, offsets[k]);
        add_wait(0);
      end
      test_window_full(1);
      add_wait(0);
    end else if (test_name == "commands") begin
      // Short sequences, as the sequence decoder gives them at one every three cycles
      expect_t block;
      command_gap_percent = 0;
      lit_gap_percent = 0;
      block.stream = 1;
      block.code = 0;
      add_command(1, 64, 0, 0, 0, 1'b0, block);
      for (int c = 0; c < 3000; c++) begin
        int pos;
        pos = frame_q[1].size();
        add_command(1, $urandom_range(0, 3), 0, $urandom_range(3, 12), $urandom_range(1, (pos < 2000) ? pos : 2000),
                    c == 2999, block);
      end
      close_block(1, block);
      add_wait(0);
    end else if (test_name == "blocks") begin
      // Blocks of one chunk back to back, empty, repeated bytes or a few literals, so that the
      // output's block queue fills while the output is held. A ring packet of no literal is its
      // three header bytes alone, one beat that opens no entry.
      command_gap_percent = 0;
      lit_gap_percent = 0;
      for (int b = 0; b < 400; b++) begin
        expect_t block;
        int kind;
        block.stream = 1;
        block.code = 0;
        block.data.delete();
        kind = $urandom_range(0, 2);
        add_command(1, (kind == 0) ? 0 : $urandom_range((kind == 1) ? 0 : 1, COPY_BYTES), kind, 0, 0, 1'b1, block);
        close_block(1, block);
      end
      // End on a block with bytes, because an empty block sends no beat to wait for
      add_command_literals(1, 40);
      add_wait(0);
    end else if (test_name == "drop") begin
      // Compressed blocks of 8,192 content bytes whose packets run on past the ring: a 4-byte
      // checksum, a last beat of two bytes after a dropped whole beat, and 1,000 bytes more
      int extras [3] = '{4, 31, 1000};
      random_block(1, 20, 8192, 1'b0);
      for (int k = 0; k < 3; k++) begin
        drop_block(1, extras[k]);
        random_block(1, 20, 8192, 1'b0);
      end
      add_wait(0);
    end else if (test_name == "swap") begin
      preload_stream(2, 20000 + 17);
      preload_stream(3, 3000 + 5);
      for (int b = 0; b < 12; b++) begin
        random_block(1, 30, 8192, 1'b0);
      end
      swap_to(2);
      for (int b = 0; b < 6; b++) begin
        random_block(2, 30, 8192, 1'b0);
      end
      swap_to(1);
      for (int b = 0; b < 6; b++) begin
        random_block(1, 30, 8192, 1'b0);
      end
      swap_to(3);
      for (int b = 0; b < 4; b++) begin
        random_block(3, 25, 8192, 1'b0);
      end
      swap_to(2);
      for (int b = 0; b < 4; b++) begin
        random_block(2, 25, 8192, 1'b0);
      end
      swap_to(4);
      add_frame_start(4);
      for (int b = 0; b < 3; b++) begin
        random_block(4, 25, 8192, 1'b0);
      end
      swap_to(1);
      for (int b = 0; b < 4; b++) begin
        random_block(1, 25, 8192, 1'b0);
      end
      add_wait(0);
    end else begin
      for (int b = 0; b < 40; b++) begin
        int choice;
        choice = $urandom_range(0, 99);
        if (choice < 6) begin
          add_frame_start(1);
        end
        if (!frame_open[1]) begin
          add_frame_start(1);
        end
        random_block(1, $urandom_range(1, 40), 8192, 1'b1);
      end
      add_wait(0);
    end
    register_packets();
    run_test();
  end

  // Literals of a ring packet, to fill the window before the rate runs
  task automatic add_command_literals(input int stream, input int count);
    expect_t block;
    block.stream = stream;
    block.code = 0;
    add_command(stream, count, 1, 0, 0, 1'b1, block);
    close_block(stream, block);
  endtask

  // A block whose ring packet carries bytes past its content, which the ring counts and drops
  task automatic drop_block(input int stream, input int extra);
    expect_t block;
    block.stream = stream;
    block.code = 0;
    add_command(stream, 8192, 1, 0, 0, 1'b1, block);
    repeat (extra) build_packet.push_back(byte_t'($urandom));
    drop_of[packets_made] = 1'b1;
    close_block(stream, block);
  endtask

  // Note which block releases each ring packet
  task automatic register_packets();
    int block;
    int packet;
    block = 0;
    packet = 0;
    foreach (item_q[i]) begin
      if ((item_q[i].kind == ITEM_COMMAND) && (item_q[i].lit_src == 1)) begin
        packet_block[item_q[i].ring_packet] = block + 1;
      end
      if ((item_q[i].kind == ITEM_COMMAND) && item_q[i].last) begin
        block++;
      end
    end
    foreach (packet_q[i]) begin
      packet_size_of[i] = packet_q[i].data.size();
    end
  endtask

  // Apply the test's stalls, then wait for every block to leave
  task automatic run_test();
    longint start;
    start = cycle;
    if (test_name == "swap") begin
      fork
        begin
          // Hold spill credits, output credits and fill answers back for a while during each swap
          forever begin
            @(posedge clk);
            if (swap_start) begin
              spill_hold = 1'b1;
              out_hold = 1'b1;
              fill_delay_max = 300;
              repeat ($urandom_range(200, 600)) @(posedge clk);
              spill_hold = 1'b0;
              repeat ($urandom_range(50, 200)) @(posedge clk);
              out_hold = 1'b0;
              fill_delay_max = 40;
            end
          end
        end
      join_none
    end
    if (test_name == "blocks") begin
      fork
        begin
          // Hold the output for a while, again and again
          forever begin
            repeat ($urandom_range(10, 60)) @(posedge clk);
            out_hold = 1'b1;
            repeat ($urandom_range(20, 120)) @(posedge clk);
            out_hold = 1'b0;
          end
        end
      join_none
    end
    if (test_name == "rate") begin
      fork
        begin
          // Hold the output while the long match runs ahead of it
          forever begin
            @(posedge clk);
            if (d_cmd_valid && cmd_ready && (d_cmd_match_len == 24'd12000)) begin
              out_hold = 1'b1;
              repeat (1500) @(posedge clk);
              $display("window full: %0d bytes written and not yet sent after 1500 cycles of held output", u_copier.level_q);
              out_hold = 1'b0;
            end
          end
        end
      join_none
      fork
        begin
          // First run: output keeps up. Later runs: output held back at the start of each match
          int run;
          run = 0;
          forever begin
            @(posedge clk);
            if (d_cmd_valid && cmd_ready && (d_cmd_match_len == 24'd7000)) begin
              run++;
              out_hold = (run > 1);
              rate_arm = 1'b1;
              wait_copy_start();
              repeat (120) @(posedge clk);
              out_hold = 1'b0;
              while (stat_copy_busy) begin
                @(posedge clk);
              end
              rate_on = 1'b0;
              repeat (8) @(posedge clk);
              $display("copy rate, match %0d: %0d bytes in %0d busy cycles, %0.3f bytes a cycle, ratio %0.3f, %0d output beats and %0d read-back bank reads meanwhile",
                       run, rate_bytes, rate_busy, real'(rate_bytes) / real'(rate_busy),
                       real'(rate_bytes) / real'(rate_busy) / real'(COPY_BYTES), rate_beats, rate_readbacks);
              if (real'(rate_bytes) / real'(rate_busy) < 0.95 * real'(COPY_BYTES)) begin
                fail("copy rate below 0.95 of COPY_BYTES");
              end
              rate_bytes = 0;
              rate_busy = 0;
              rate_beats = 0;
              rate_readbacks = 0;
            end
          end
        end
      join_none
    end
    while ((item_q.size() != 0) || (expect_q.size() != 0) || block_in_progress || (done_blocks != blocks_made)) begin
      @(posedge clk);
      if (cycle - start > 400000) begin
        fail($sformatf("timeout: %0d items, %0d blocks expected, %0d of %0d blocks done",
                       item_q.size(), expect_q.size(), done_blocks, blocks_made));
        break;
      end
      if (((cycle - start) % 20000) == 0) begin
        $display("cycle %0d: %0d blocks out of %0d, %0d output beats, %0d spill beats, %0d fill beats",
                 cycle - start, out_blocks, blocks_made, out_beats, spill_beats, fill_beats);
      end
    end
    repeat (50) @(posedge clk);
    if (swap_busy) begin
      fail("swap still busy at the end");
    end

    // Check that every ring credit came back
    for (int c = 0; (c < 600) && (ring_credits != 256); c++) begin
      @(posedge clk);
    end
    if (ring_credits != 256) begin
      fail($sformatf("%0d ring credits at the end, expected 256", ring_credits));
    end
    if (ring_loans != drop_of.num()) begin
      fail($sformatf("%0d ring loans, expected one for each of the %0d dropping packets", ring_loans, drop_of.num()));
    end
    $display("ring: %0d packets, %0d beats of three bytes or fewer, %0d of them sent at zero credit, %0d ring loans, %0d credits at the end",
             popped_packets, short_beats, short_beats_at_zero, ring_loans, ring_credits);
    $display("%0d blocks, %0d output beats, %0d error beats, %0d spill beats, %0d fill requests, %0d fill beats, %0d ring reads, %0d cycles",
             out_blocks, out_beats, error_beats, spill_beats, fill_requests, fill_beats, ring_reads, cycle - start);
    $display("swap hazards: %0d write freezes, %0d cycles of writes held by the scoreboard, %0d of reads held for the fill, %0d of requests held for the drain, %0d fill beats masked, %0d dropped",
             freezes, frontier_waits, fill_read_waits, drain_waits, masked_fill_beats, dropped_fill_beats);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Cycles per command while the command stream never waits on the decode side
  longint first_accept = -1;
  longint last_done = 0;

  always @(posedge clk) begin
    if ((test_name == "commands") && d_cmd_valid && cmd_ready && (first_accept < 0)) begin
      first_accept = cycle;
    end
    if ((test_name == "commands") && cmd_done) begin
      last_done = cycle;
    end
  end

  final begin
    if (test_name == "commands") begin
      $display("commands: %0d in %0d cycles, %0.2f cycles a command", done_commands, last_done - first_accept,
               real'(last_done - first_accept) / real'(done_commands));
    end
  end

  task automatic wait_copy_start();
    while (!stat_copy_busy) begin
      @(posedge clk);
    end
  endtask

endmodule
