// Huffman decoder and table fill bench
`timescale 1ns/1ps
module huffman_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Ring with a two-cycle read port
  logic [7:0] ring [8192];
  logic rd_req;
  logic [9:0] rd_word;
  logic rd_gnt;
  logic rd_valid;
  logic [63:0] rd_data;
  logic [9:0] word_at [3];
  logic [2:0] valid_at;

  always_ff @(posedge clk) begin
    rd_gnt <= ($urandom % 100) < 80;
    valid_at <= {valid_at[1:0], rd_req && rd_gnt};
    word_at[1] <= rd_word;
    word_at[2] <= word_at[1];
  end

  always_comb begin
    rd_valid = valid_at[1];
    for (int b = 0; b < 8; b++) begin
      rd_data[8 * b +: 8] = ring[{word_at[2], 3'(b)}];
    end
  end

  // Literal cursor
  logic seek;
  logic seek_backward;
  logic [13:0] seek_ptr;
  logic [13:0] seek_bound;
  logic [63:0] window;
  logic [6:0] valid;
  logic [6:0] decoder_consume;
  logic [6:0] rebuild_consume;

  sce_bit_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .seek(seek),
    .seek_backward(seek_backward),
    .seek_ptr(seek_ptr),
    .seek_bound(seek_bound),
    .avail_end(section_ptr + section_size),
    .window(window),
    .valid(valid),
    .consume(decoder_consume | rebuild_consume),
    .rd_req(rd_req),
    .rd_word(rd_word),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .rd_data(rd_data)
  );

  logic [13:0] avail_hold;

  // Decoder and rebuild unit
  logic start;
  logic with_tree;
  logic four_streams;
  logic [13:0] regenerated;
  logic [13:0] section_ptr;
  logic [13:0] section_size;
  logic done;
  logic error;
  logic weights_table_req;
  logic [15:0] weights_section_bits;
  logic weights_table_ack;
  logic weights_table_done;
  logic weights_table_error;
  logic [15:0] weights_used_bits;
  logic [3:0] weights_log;
  logic tree_start;
  logic weight_valid;
  logic [3:0] weight;
  logic weight_ready;
  logic weights_end;
  logic table_request;
  logic table_ready;
  logic table_error;
  logic [3:0] max_bits;
  logic table_read;
  logic [7:0] table_addr;
  logic [127:0] table_data;
  logic lit_valid;
  logic [7:0] lit_byte;
  logic lit_ready;
  logic first_literal;

  sce_huffman_decoder u_decoder (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .with_tree(with_tree),
    .four_streams(four_streams),
    .regenerated(regenerated),
    .section_ptr(section_ptr),
    .section_size(section_size),
    .done(done),
    .error(error),
    .seek(seek),
    .seek_backward(seek_backward),
    .seek_ptr(seek_ptr),
    .seek_bound(seek_bound),
    .window(window),
    .valid(valid),
    .consume(decoder_consume),
    .weights_table_req(weights_table_req),
    .weights_section_bits(weights_section_bits),
    .weights_table_ack(weights_table_ack),
    .weights_table_done(weights_table_done),
    .weights_table_error(weights_table_error),
    .weights_used_bits(weights_used_bits),
    .weights_log(weights_log),
    .tree_start(tree_start),
    .weight_valid(weight_valid),
    .weight(weight),
    .weight_ready(weight_ready),
    .weights_end(weights_end),
    .table_request(table_request),
    .table_ready(table_ready),
    .table_error(table_error),
    .max_bits(max_bits),
    .table_read(table_read),
    .table_addr(table_addr),
    .table_data(table_data),
    .lit_valid(lit_valid),
    .lit_byte(lit_byte),
    .lit_ready(lit_ready),
    .first_literal(first_literal)
  );

  logic [2:0] slot;
  logic table_state_load;
  logic [24:0] table_state_in;
  logic [24:0] table_state;
  logic seq_ack;
  logic seq_done;
  logic seq_error;
  logic [15:0] seq_used;
  logic seq_ready;
  logic ctrl_gnt;
  logic [127:0] desc_rdata;
  logic building;
  logic restoring;
  logic [63:0] literal_data;
  logic [31:0] offset_data;
  logic [63:0] match_data;

  sce_table_rebuild u_rebuild (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .slot(slot),
    .frame_start(1'b0),
    .table_state_load(table_state_load),
    .table_state_in(table_state_in),
    .table_state(table_state),
    .ctrl_desc_req(1'b0),
    .ctrl_desc_we(1'b0),
    .ctrl_desc_row(8'd0),
    .ctrl_desc_wdata(128'd0),
    .ctrl_desc_gnt(ctrl_gnt),
    .desc_rdata(desc_rdata),
    .lit_window(window),
    .lit_valid(valid),
    .lit_consume(rebuild_consume),
    .seq_window(64'd0),
    .seq_valid(7'd0),
    .seq_consume(),
    .weights_table_req(weights_table_req),
    .weights_section_bits(weights_section_bits),
    .weights_table_ack(weights_table_ack),
    .weights_table_done(weights_table_done),
    .weights_table_error(weights_table_error),
    .weights_used_bits(weights_used_bits),
    .weights_log(weights_log),
    .tree_start(tree_start),
    .weight_valid(weight_valid),
    .weight(weight),
    .weight_ready(weight_ready),
    .weights_end(weights_end),
    .huffman_request(table_request),
    .huffman_ready(table_ready),
    .huffman_error(table_error),
    .huffman_max_bits(max_bits),
    .huffman_read(table_read),
    .huffman_addr(table_addr),
    .huffman_data(table_data),
    .seq_table_req(1'b0),
    .seq_table_index(2'd0),
    .seq_table_mode(2'd0),
    .seq_table_rle(8'd0),
    .seq_section_bits(16'd0),
    .seq_table_ack(seq_ack),
    .seq_table_done(seq_done),
    .seq_table_error(seq_error),
    .seq_used_bits(seq_used),
    .seq_tables_ready(seq_ready),
    .literal_read(1'b0),
    .literal_addr(8'd0),
    .literal_data(literal_data),
    .offset_read(1'b0),
    .offset_addr(8'd0),
    .offset_data(offset_data),
    .match_read(1'b0),
    .match_addr(8'd0),
    .match_data(match_data),
    .building(building),
    .restoring(restoring)
  );

  // Vectors and checks
  logic [31:0] vectors [262144];
  logic [7:0] expected [16384];
  int expected_count;
  int received;
  int errors = 0;
  int literals = 0;
  int ready_percent = 100;

  always_ff @(posedge clk) begin
    lit_ready <= ($urandom % 100) < ready_percent;
  end

  always @(posedge clk) begin
    if (lit_valid && lit_ready) begin
      if (received >= expected_count || lit_byte !== expected[received]) begin
        errors++;
        if (errors < 10) begin
          $display("literal %0d: got %h expected %h", received, lit_byte, expected[received]);
        end
      end
      received <= received + 1;
      literals++;
    end
  end

  // Time each table restore from its start to the table being ready
  int restore_cycles = 0;
  int restore_longest = 0;
  logic timing_restore = 1'b0;

  always @(posedge clk) begin
    if (u_rebuild.fill_start_restore) begin
      timing_restore <= 1'b1;
      restore_cycles <= 1;
    end else if (u_rebuild.tree_start) begin
      timing_restore <= 1'b0;
    end else if (timing_restore) begin
      restore_cycles <= restore_cycles + 1;
      if (u_rebuild.fill_ready) begin
        timing_restore <= 1'b0;
        if (restore_cycles + 1 > restore_longest) begin
          restore_longest <= restore_cycles + 1;
        end
      end
    end
  end

  initial begin
    int records;
    int cursor;
    int length;
    int position;
    int cycles;
    int table_cycles;
    int worst_table = 0;
    int current_slot;
    logic [24:0] saved_state [8];
    $readmemh("huffman_vectors.hex", vectors);
    start = 1'b0;
    valid_at = '0;
    slot = 3'd0;
    table_state_load = 1'b0;
    current_slot = 0;
    for (int i = 0; i < 8; i++) begin
      saved_state[i] = '0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    records = vectors[0];
    cursor = 1;
    for (int r = 0; r < records; r++) begin
      // Swap slots as the controller would
      if (int'(vectors[cursor]) != current_slot) begin
        saved_state[current_slot] = table_state;
        current_slot = vectors[cursor];
        slot = 3'(current_slot);
        table_state_in = saved_state[current_slot];
        table_state_load = 1'b1;
        @(negedge clk);
        table_state_load = 1'b0;
      end
      with_tree = vectors[cursor + 1][0];
      four_streams = vectors[cursor + 2][0];
      regenerated = 14'(vectors[cursor + 3]);
      length = vectors[cursor + 4];
      cursor += 5;
      position = $urandom % 8192;
      for (int b = 0; b < length; b++) begin
        ring[(position + b) % 8192] = vectors[cursor + b][7:0];
      end
      cursor += length;
      expected_count = int'(regenerated);
      for (int b = 0; b < expected_count; b++) begin
        expected[b] = vectors[cursor + b][7:0];
      end
      cursor += expected_count;
      received = 0;
      ready_percent = (r % 3 == 0) ? 60 : 100;
      section_ptr = 14'(position);
      section_size = 14'(length);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 0;
      table_cycles = -1;
      while (!done) begin
        if (cycles % 2000 == 1999) begin
          $display("  section %0d waiting: decoder phase %0d, fill phase %0d, weights %0d, received %0d",
                   r, u_decoder.phase, u_rebuild.u_huffman.phase, u_rebuild.u_huffman.symbol_count, received);
        end
        if (table_cycles < 0 && received > 0) begin
          table_cycles = cycles;
        end
        @(negedge clk);
        cycles++;
      end
      if (error || received != expected_count) begin
        errors++;
        $display("section %0d (slot %0d, tree %0d, four %0d, %0d literals): error %0d, %0d literals received",
                 r, slot, with_tree, four_streams, expected_count, error, received);
      end
      if (!with_tree && table_cycles > worst_table) begin
        worst_table = table_cycles;
      end
      @(negedge clk);
    end
    $display("huffman: %0d sections, %0d literals, %0d errors, longest wait for a treeless table %0d cycles, longest restore %0d cycles",
             records, literals, errors, worst_table, restore_longest);
    if (errors == 0 && literals > 10000) begin
      $display("PASS huffman");
    end else begin
      $display("FAIL huffman");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL huffman: watchdog");
    $finish;
  end

endmodule
