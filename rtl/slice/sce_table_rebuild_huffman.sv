// Huffman weight collection and table fill
module sce_table_rebuild_huffman (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [7:0] slot_base,

  input  logic start_build,
  input  logic weight_valid,
  input  logic [3:0] weight,
  output logic weight_ready,
  input  logic weights_end,
  input  logic start_restore,
  input  logic abort,

  output logic desc_req,
  output logic desc_urgent,
  output logic desc_we,
  output logic [7:0] desc_row,
  output logic [127:0] desc_wdata,
  input  logic desc_gnt,
  input  logic desc_busy,
  input  logic [127:0] desc_rdata,

  output logic table_re,
  output logic table_we,
  output logic [7:0] table_row,
  output logic [127:0] table_wdata,
  input  logic [127:0] table_rdata,

  output logic ready,
  output logic busy,
  output logic error,
  output logic [3:0] max_bits
);

  typedef enum logic [3:0] {
    IDLE,
    COLLECT,
    FLUSH,
    CHECK,
    PREP,
    SAVE,
    FETCH,
    LOAD,
    FILL,
    MERGE,
    MERGE_WRITE,
    DONE
  } phase_t;

  typedef enum logic [1:0] {
    SCAN_NEED,
    SCAN_WAIT,
    SCAN_RUN,
    SCAN_END
  } scan_t;

  phase_t phase;

  // Collect the weights in the short-code scanner's row buffer, a descriptor row each 32 symbols
  logic [127:0] small_weights;
  logic [8:0] symbol_count;
  logic [18:0] total;
  logic bad_weight;
  logic weight_take;
  logic row_pending;
  logic [2:0] pending_row;

  // Find the implied last weight from the total
  logic [3:0] last_weight;
  logic [4:0] total_high;
  logic [11:0] rest;

  always_comb begin
    total_high = '0;
    for (int b = 0; b < 19; b++) begin
      if (total[b]) begin
        total_high = 5'(b + 1);
      end
    end
    rest = 12'((19'd1 << total_high) - total);
    last_weight = '0;
    for (int b = 0; b < 12; b++) begin
      if (rest[b]) begin
        last_weight = 4'(b + 1);
      end
    end
  end

  // Count each weight class while collecting, then keep its next table position
  logic [10:0] cursor [12];
  logic [3:0] prep_class;
  logic [11:0] running;

  // Scan for short codes (weights 1 to 3) in one row buffer
  scan_t small_state;
  logic [2:0] small_row;
  logic [31:0] small_open;
  logic [2:0] last_row;
  logic [4:0] last_lane;
  logic [31:0] small_match;
  logic [31:0] small_first;
  logic [4:0] small_pick;
  logic [3:0] small_weight;
  logic small_any;
  logic small_more;

  // Register the last weight row and lane, which the scanners use only in the fill, after the count is settled
  always_ff @(posedge clk) begin
    last_row <= 3'((symbol_count - 9'd1) >> 5);
    last_lane <= 5'(symbol_count - 9'd1);
  end

  // Scan for long codes (weights 4 and up), the next row fetched ahead
  logic [127:0] big_weights;
  logic big_valid;
  logic [2:0] big_row;
  logic [127:0] big_next;
  logic big_next_valid;
  logic [2:0] fetch_row;
  logic fetch_done;
  logic [11:0] small_remaining;
  logic [11:0] big_remaining;
  logic [1:0] big_held;
  logic [31:0] big_open;
  logic [31:0] big_match;
  logic [31:0] big_first;
  logic [4:0] big_pick;
  logic [3:0] big_weight;
  logic big_any;
  logic big_more;

  // Mask the lanes of the last weight row that hold no symbol, because the row buffers keep stale weights there
  logic [31:0] last_lanes;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      last_lanes[i] = 5'(i) <= last_lane;
    end
  end

  // Match the lanes that each scanner has not passed. The open lanes are kept
  // in a register, set when a row is loaded and cleared as symbols are picked.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      small_match[i] = small_open[i] && small_weights[4 * i +: 4] != 4'd0 && small_weights[4 * i +: 4] < 4'd4;
      big_match[i] = big_open[i] && big_weights[4 * i +: 4] >= 4'd4;
    end
  end

  // Take each scanner's first match as a one-hot lane, so that its lane number and weight are plain ORs
  always_comb begin
    logic small_seen;
    logic big_seen;
    small_seen = 1'b0;
    big_seen = 1'b0;
    small_pick = '0;
    big_pick = '0;
    small_weight = '0;
    big_weight = '0;
    for (int i = 0; i < 32; i++) begin
      small_first[i] = small_match[i] && !small_seen;
      big_first[i] = big_match[i] && !big_seen;
      small_seen = small_seen || small_match[i];
      big_seen = big_seen || big_match[i];
      small_pick = small_pick | (small_first[i] ? 5'(i) : 5'd0);
      big_pick = big_pick | (big_first[i] ? 5'(i) : 5'd0);
      small_weight = small_weight | (small_first[i] ? small_weights[4 * i +: 4] : 4'd0);
      big_weight = big_weight | (big_first[i] ? big_weights[4 * i +: 4] : 4'd0);
    end
    small_any = small_state == SCAN_RUN && small_match != 32'd0;
    big_any = big_valid && big_match != 32'd0;
    small_more = (small_match & ~small_first) != 32'd0;
    big_more = (big_match & ~big_first) != 32'd0;
  end

  // Decode the table entries that each picked weight takes. These decoders and the
  // per-class counter updates below stand in for shifts by a variable amount,
  // which synthesis shares between phases and so links the scanners to the weight count.
  logic [11:0] small_entries;
  logic [11:0] big_entries;
  logic [18:0] weight_entries;

  always_comb begin
    small_entries = '0;
    big_entries = '0;
    weight_entries = '0;
    for (int w = 1; w < 4; w++) begin
      if (small_weight == 4'(w)) begin
        small_entries = 12'(32'd1 << (w - 1));
      end
    end
    for (int w = 4; w < 16; w++) begin
      if (big_weight == 4'(w)) begin
        big_entries = 12'(32'd1 << (w - 1));
      end
    end
    for (int w = 1; w < 12; w++) begin
      if (weight == 4'(w)) begin
        weight_entries = 19'(32'd1 << (w - 1));
      end
    end
  end

  // Register the picked symbols one stage ahead of the table writes
  logic small_pick_valid;
  logic [3:0] small_pick_class;
  logic [7:0] small_pick_symbol;
  logic big_pick_valid;
  logic [3:0] big_pick_class;
  logic [7:0] big_pick_symbol;
  logic big_emit;
  logic big_exhausted;
  logic fetch_capture;

  // Gather short codes in one row a class and write the row when it is full
  logic [63:0] gather [3];
  logic [7:0] gather_mask [3];
  logic [1:0] small_lane;
  logic [10:0] small_position;
  logic [7:0] class_place [3];
  logic class_full [3];
  logic small_write;
  logic write_pending;
  logic [1:0] write_lane;
  logic [7:0] write_row;
  logic [3:0] write_bits;

  // Index the short classes (1 to 3) and the long classes (4 to 11) apart, so that each lookup is a small mux
  logic [10:0] big_position;
  logic [2:0] big_offset;

  assign small_position = cursor[small_pick_class[1:0]];
  assign big_offset = 3'(big_pick_class - 4'd4);
  assign big_position = cursor[4 + big_offset];
  assign small_lane = small_pick_class[1:0] - 2'd1;

  // Work out for each short class, from its own position, the lanes that its
  // next symbol takes and whether they complete the row. The picked class
  // then only selects, and never reaches the lane compares.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [2:0] lane;
      lane = cursor[c + 1][2:0];
      for (int k = 0; k < 8; k++) begin
        class_place[c][k] = 3'(k) >= lane && 4'(k) < 4'(lane) + 4'(32'd1 << c);
      end
      class_full[c] = 4'(lane) + 4'(32'd1 << c) == 4'd8;
    end
  end

  always_comb begin
    case (small_pick_class[1:0])
      2'd1: small_write = small_pick_valid && class_full[0];
      2'd2: small_write = small_pick_valid && class_full[1];
      2'd3: small_write = small_pick_valid && class_full[2];
      default: small_write = 1'b0;
    endcase
  end

  // Fill whole rows with long codes, one job at a time
  logic [7:0] job_row;
  logic [7:0] job_left;
  logic [11:0] job_entry;
  logic job_write;
  logic job_free;
  logic big_take;

  assign job_write = job_left != 8'd0 && !write_pending;
  assign job_free = job_left == 8'd0 || (job_left == 8'd1 && job_write);
  assign big_take = big_pick_valid && job_free;

  // Count the rows of a long code's run
  logic [7:0] job_span;

  always_comb begin
    job_span = '0;
    for (int w = 4; w < 12; w++) begin
      if (big_pick_class == 4'(w)) begin
        job_span = 8'(32'd1 << (w - 4));
      end
    end
  end
  assign big_emit = big_any && (!big_pick_valid || big_take);
  assign big_exhausted = big_valid && (big_match == 32'd0 || (big_emit && !big_more));

  // Form a table entry from the code length and the symbol
  function automatic logic [15:0] entry_of(logic [3:0] bits, logic [7:0] symbol);
    return {4'd0, bits, symbol};
  endfunction

  logic [3:0] merge_class;
  logic [10:0] merge_position;
  logic [1:0] merge_lane;
  logic [3:0] small_bits;
  logic [3:0] merge_bits;

  assign small_bits = max_bits + 4'd1 - small_pick_class;
  assign merge_bits = max_bits + 4'd1 - merge_class;
  assign merge_lane = merge_class[1:0] - 2'd1;
  assign merge_position = cursor[merge_class[1:0]];

  // Write a full short-code row one cycle after its last symbol is placed, from the class's gather row,
  // to keep the cursor lookup out of the table's address and data path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= small_write && phase == FILL;
    end
    write_lane <= small_lane;
    write_row <= small_position[10:3];
    write_bits <= small_bits;
  end

  always_comb begin
    table_re = 1'b0;
    table_we = 1'b0;
    table_row = write_row;
    table_wdata = '0;
    for (int k = 0; k < 8; k++) begin
      table_wdata[16 * k +: 16] = entry_of(write_bits, gather[write_lane][8 * k +: 8]);
    end
    if (phase == FILL && write_pending) begin
      table_we = 1'b1;
    end else if (phase == FILL && job_write) begin
      table_we = 1'b1;
      table_row = job_row;
      table_wdata = {8{4'd0, job_entry}};
    end
    if (phase == MERGE) begin
      table_re = 1'b1;
      table_row = merge_position[10:3];
    end
    if (phase == MERGE_WRITE) begin
      table_we = 1'b1;
      table_row = merge_position[10:3];
      for (int k = 0; k < 8; k++) begin
        table_wdata[16 * k +: 16] = gather_mask[merge_lane][k] ? entry_of(merge_bits, gather[merge_lane][8 * k +: 8]) :
                                    table_rdata[16 * k +: 16];
      end
    end
  end

  // Write and read the weight rows and the class positions
  logic small_req;
  logic big_req;

  // Fetch a long-code row whenever one of the two row buffers will be free for it
  assign big_held = 2'(big_valid) + 2'(big_next_valid) + 2'(fetch_capture) - 2'(big_exhausted);
  assign small_req = phase == FILL && small_state == SCAN_NEED && small_remaining != 12'd0;
  assign big_req = phase == FILL && big_held < 2'd2 && !fetch_done && big_remaining != 12'd0 && !small_req;

  always_comb begin
    desc_req = 1'b0;
    desc_we = 1'b0;
    desc_row = slot_base + 8'd1 + 8'(pending_row);
    desc_wdata = small_weights;
    if (row_pending) begin
      desc_req = 1'b1;
      desc_we = 1'b1;
    end else if (phase == SAVE) begin
      desc_req = 1'b1;
      desc_we = 1'b1;
      desc_row = slot_base + 8'd9;
      desc_wdata = '0;
      for (int w = 2; w < 12; w++) begin
        desc_wdata[11 * (w - 2) +: 11] = cursor[w];
      end
      desc_wdata[113:110] = max_bits;
      desc_wdata[122:114] = symbol_count;
    end else if (phase == FETCH) begin
      desc_req = 1'b1;
      desc_row = slot_base + 8'd9;
    end else if (small_req) begin
      desc_req = 1'b1;
      desc_row = slot_base + 8'd1 + 8'(small_row);
    end else if (big_req) begin
      desc_req = 1'b1;
      desc_row = slot_base + 8'd1 + 8'(fetch_row);
    end
  end

  // Mark every request but the long-code row fetch, whose condition waits for the scan of the current row
  assign desc_urgent = row_pending || phase == SAVE || phase == FETCH || small_req;

  // Take an urgent request as granted whenever the controller leaves the port,
  // which is when the grant comes. The grant itself also depends on the
  // long-code fetch, and through it on the scanners.
  logic urgent_gnt;

  assign urgent_gnt = !desc_busy;

  always_ff @(posedge clk) begin
    if (rst_n && desc_urgent) begin
      assert (desc_gnt == urgent_gnt);
    end
  end

  // Take a weight while a full row waits only if the controller leaves the port, which is when the row is written,
  // so that the grant and the scanners' requests stay out of the decoder's path
  assign weight_ready = !row_pending || !desc_busy;
  assign weight_take = weight_valid && weight_ready;

  // Reject a weight set that does not sum to a power of two or leaves class 1 odd
  logic check_fail;

  assign check_fail = bad_weight || total == 19'd0 || total_high > 5'd11 || (rest & (rest - 12'd1)) != 12'd0 ||
                      symbol_count > 9'd255 || cursor[1] + 11'(last_weight == 4'd1) < 11'd2 ||
                      (cursor[1][0] ^ (last_weight == 4'd1));

  // Step each class's table position from its own register, so that a picked
  // weight selects an update and never feeds an adder
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 12; k++) begin
        if (phase == COLLECT && weight_take && weight == 4'(k)) begin
          cursor[k] <= cursor[k] + 11'd1;
        end
        if (phase == CHECK && !check_fail && last_weight == 4'(k)) begin
          cursor[k] <= cursor[k] + 11'd1;
        end
        if (phase == PREP && prep_class == 4'(k)) begin
          cursor[k] <= running[10:0];
        end
      end
      if (phase == LOAD) begin
        cursor[1] <= '0;
        for (int k = 2; k < 12; k++) begin
          cursor[k] <= desc_rdata[11 * k - 22 +: 11];
        end
      end
      for (int k = 1; k < 4; k++) begin
        if (small_pick_valid && small_pick_class[1:0] == 2'(k)) begin
          cursor[k] <= cursor[k] + 11'(32'd1 << (k - 1));
        end
      end
      for (int k = 4; k < 12; k++) begin
        if (big_take && big_pick_class[2:0] == 3'(k)) begin
          cursor[k] <= cursor[k] + (big_pick_class == 4'(k) ? 11'(32'd1 << (k - 1)) : 11'd0);
        end
      end
      if (start_build) begin
        for (int k = 0; k < 12; k++) begin
          cursor[k] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      ready <= 1'b0;
      error <= 1'b0;
      row_pending <= 1'b0;
      small_state <= SCAN_END;
      small_pick_valid <= 1'b0;
      big_valid <= 1'b0;
      big_next_valid <= 1'b0;
      big_pick_valid <= 1'b0;
      fetch_capture <= 1'b0;
      fetch_done <= 1'b1;
      job_left <= '0;
    end else begin
      error <= 1'b0;
      ready <= 1'b0;
      if (row_pending && urgent_gnt) begin
        row_pending <= 1'b0;
      end
      case (phase)

        // Collect the weights
        COLLECT: begin
          if (weight_take) begin
            symbol_count <= symbol_count + 9'd1;
            if (weight > 4'd11) begin
              bad_weight <= 1'b1;
            end else begin
              total <= total + weight_entries;
            end
            if (symbol_count[4:0] == 5'd31) begin
              row_pending <= 1'b1;
              pending_row <= symbol_count[7:5];
            end
          end
          if (weights_end) begin
            phase <= FLUSH;
          end
        end

        // Add the implied last weight and write the last row
        FLUSH: begin
          if (!row_pending) begin
            phase <= CHECK;
          end
        end
        CHECK: begin
          if (check_fail) begin
            phase <= IDLE;
            error <= 1'b1;
          end else begin
            symbol_count <= symbol_count + 9'd1;
            max_bits <= total_high[3:0];
            row_pending <= 1'b1;
            pending_row <= symbol_count[7:5];
            prep_class <= 4'd1;
            running <= '0;
            phase <= PREP;
          end
        end

        // Find the start of each class in the table
        PREP: begin
          if (prep_class == 4'd4) begin
            small_remaining <= running;
            big_remaining <= (12'd1 << max_bits) - running;
          end
          running <= running + (12'(cursor[prep_class]) << (prep_class - 4'd1));
          prep_class <= prep_class + 4'd1;
          if (prep_class == 4'd11) begin
            phase <= SAVE;
          end
        end
        SAVE: begin
          if (urgent_gnt && !row_pending) begin
            phase <= FILL;
          end
        end

        // Load the class positions for a restore
        FETCH: begin
          if (urgent_gnt) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          max_bits <= desc_rdata[113:110];
          symbol_count <= desc_rdata[122:114];
          small_remaining <= 12'(desc_rdata[32:22]);
          big_remaining <= (12'd1 << desc_rdata[113:110]) - 12'(desc_rdata[32:22]);
          phase <= FILL;
        end

        // Run both scanners and the row writer
        FILL: begin
          if ((small_state == SCAN_END || small_remaining == 12'd0) && !small_pick_valid && !write_pending && big_remaining == 12'd0 &&
              !big_pick_valid && job_left == 8'd0) begin
            phase <= MERGE;
            merge_class <= 4'd1;
          end
        end

        // Merge each class's lanes into the rows that short-code classes share
        MERGE: begin
          if (gather_mask[merge_lane] != 8'd0) begin
            phase <= MERGE_WRITE;
          end else if (merge_class == 4'd3) begin
            phase <= DONE;
          end else begin
            merge_class <= merge_class + 4'd1;
          end
        end
        MERGE_WRITE: begin
          phase <= merge_class == 4'd3 ? DONE : MERGE;
          merge_class <= merge_class + 4'd1;
        end
        DONE: begin
          phase <= IDLE;
          ready <= 1'b1;
        end
        default: ;
      endcase

      // Step the short-code scanner
      small_pick_valid <= 1'b0;
      if (phase == FILL) begin
        case (small_state)
          SCAN_NEED: begin
            if (urgent_gnt && small_req) begin
              small_state <= SCAN_WAIT;
            end
          end
          SCAN_WAIT: begin
            small_open <= small_row != last_row ? '1 : last_lanes;
            small_state <= SCAN_RUN;
          end
          SCAN_RUN: begin
            if (small_any) begin
              small_open <= small_open & ~small_first;
              small_remaining <= small_remaining - small_entries;
              small_pick_valid <= 1'b1;
              small_pick_class <= small_weight;
              small_pick_symbol <= {small_row, small_pick};
            end
            if (!small_any || !small_more) begin
              small_row <= small_row + 3'd1;
              small_state <= small_row == last_row ? SCAN_END : SCAN_NEED;
            end
          end
          default: ;
        endcase
      end

      // Place a short code, writing its row when the row is full
      for (int c = 0; c < 3; c++) begin
        if (small_pick_valid && small_lane == 2'(c)) begin
          gather_mask[c] <= class_full[c] ? 8'd0 : gather_mask[c] | class_place[c];
        end
      end

      // Fetch long-code rows one ahead
      fetch_capture <= 1'b0;
      if (big_req && desc_gnt) begin
        fetch_capture <= 1'b1;
        fetch_row <= fetch_row + 3'd1;
        fetch_done <= fetch_row == last_row;
      end

      // Move through the long-code rows
      if (big_emit) begin
        big_open <= big_open & ~big_first;
        big_remaining <= big_remaining - big_entries;
        big_pick_valid <= 1'b1;
        big_pick_class <= big_weight;
        big_pick_symbol <= {big_row, big_pick};
      end else if (big_take) begin
        big_pick_valid <= 1'b0;
      end
      if (big_exhausted || !big_valid) begin
        if (big_next_valid) begin
          big_valid <= 1'b1;
          big_row <= big_row + 3'd1;
          big_open <= big_row + 3'd1 != last_row ? '1 : last_lanes;
          big_next_valid <= fetch_capture;
        end else if (fetch_capture) begin
          big_valid <= 1'b1;
          big_row <= big_row + 3'd1;
          big_open <= big_row + 3'd1 != last_row ? '1 : last_lanes;
        end else begin
          big_valid <= 1'b0;
        end
      end else if (fetch_capture) begin
        big_next_valid <= 1'b1;
      end

      // Write the long-code rows
      if (big_take) begin
        job_row <= big_position[10:3];
        job_left <= job_span;
        job_entry <= {max_bits + 4'd1 - big_pick_class, big_pick_symbol};
      end else if (job_write) begin
        job_row <= job_row + 8'd1;
        job_left <= job_left - 8'd1;
      end

      if (start_build) begin
        phase <= COLLECT;
        symbol_count <= '0;
        total <= '0;
        bad_weight <= 1'b0;
      end
      if (start_restore) begin
        phase <= FETCH;
      end
      if (abort) begin
        phase <= IDLE;
      end
      if (start_build || start_restore) begin
        small_state <= SCAN_NEED;
        small_row <= '0;
        small_pick_valid <= 1'b0;
        big_valid <= 1'b0;
        big_next_valid <= 1'b0;
        big_pick_valid <= 1'b0;
        big_row <= 3'd7;
        fetch_row <= '0;
        fetch_capture <= 1'b0;
        fetch_done <= 1'b0;
        job_left <= '0;
        for (int w = 0; w < 3; w++) begin
          gather_mask[w] <= '0;
        end
      end
    end
  end

  // Clock the wide row buffers only when they load
  logic small_load;
  logic big_load;
  logic next_load;
  logic small_clk;
  logic big_clk;
  logic next_clk;

  assign small_load = (phase == COLLECT && weight_take) || phase == CHECK || (phase == FILL && small_state == SCAN_WAIT);
  assign big_load = (big_exhausted || !big_valid) && (big_next_valid || fetch_capture);
  assign next_load = fetch_capture && (big_next_valid || !(big_exhausted || !big_valid));

  sce_clock_gate u_small_gate (
    .clk(clk),
    .enable(small_load),
    .test_enable(scan_en),
    .gated_clk(small_clk)
  );

  sce_clock_gate u_big_gate (
    .clk(clk),
    .enable(big_load),
    .test_enable(scan_en),
    .gated_clk(big_clk)
  );

  sce_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_load),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  // Decode the weight's nibble in a loop, because Verilator misreads the
  // negative shift that Yosys writes back for a part-select with a variable base
  always_ff @(posedge small_clk) begin
    if (phase == FILL) begin
      small_weights <= desc_rdata;
    end else begin
      for (int k = 0; k < 32; k++) begin
        if (symbol_count[4:0] == 5'(k)) begin
          small_weights[4 * k +: 4] <= phase == CHECK ? last_weight : weight;
        end
      end
    end
  end

  always_ff @(posedge big_clk) begin
    big_weights <= big_next_valid ? big_next : desc_rdata;
  end

  always_ff @(posedge next_clk) begin
    big_next <= desc_rdata;
  end

  // Clock each class's gather row when a short code of that class is placed.
  // Each row is a register of its own, because Yosys cannot map an unpacked
  // array whose entries have their own clocks. A row is placed into from its
  // own register, and the array stays unpacked, for the reason given in the
  // FSE builder.
  for (genvar k = 0; k < 3; k++) begin : gen_gather
    logic gather_clk;
    logic [63:0] placed;
    logic [63:0] row;

    always_comb begin
      placed = row;
      for (int j = 0; j < 8; j++) begin
        if (class_place[k][j]) begin
          placed[8 * j +: 8] = small_pick_symbol;
        end
      end
    end

    sce_clock_gate u_gate (
      .clk(clk),
      .enable(small_pick_valid && small_lane == 2'(k)),
      .test_enable(scan_en),
      .gated_clk(gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      row <= placed;
    end

    assign gather[k] = row;
  end

  assign busy = phase != IDLE;

endmodule
