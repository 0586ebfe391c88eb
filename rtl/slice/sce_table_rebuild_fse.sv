// FSE decode table builder
module sce_table_rebuild_fse #(
  parameter int SYMBOLS = 53,
  parameter int WIDTH = 64,
  parameter int STATE_BITS = 10,
  parameter bit SAVE = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic clear,
  input  logic abort,
  input  logic [3:0] clear_log,
  input  logic [1:0] clear_slot_bits,
  input  logic [7:0] clear_scratch,
  input  logic clear_dump,
  input  logic clear_restore,
  input  logic [5:0] clear_symbols,
  input  logic [2:0] clear_rows,

  input  logic count_valid,
  input  logic [5:0] count_symbol,
  input  logic [10:0] count_value,
  input  logic counts_done,

  output logic row_request,
  output logic [2:0] row_index,
  input  logic row_gnt,
  input  logic [127:0] row_data,

  output logic mem_ce,
  output logic mem_we,
  output logic [7:0] mem_row,
  output logic [WIDTH-1:0] mem_wdata,
  input  logic [WIDTH-1:0] mem_rdata,

  output logic dump_valid,
  output logic [2:0] dump_row,
  output logic [127:0] dump_data,
  input  logic dump_ready,

  output logic busy
);

  localparam int SLOTS = WIDTH / 16;
  localparam int INDEX_BITS = $clog2(SLOTS);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    SPREAD,
    ENTRIES
  } phase_t;

  phase_t phase;
  logic restore;
  logic dump_wanted;
  logic [3:0] table_log;
  logic [9:0] size;
  logic [9:0] mask;
  logic [9:0] high;
  logic [9:0] step;
  logic [9:0] inverse;
  logic [1:0] slot_bits;
  logic [7:0] scratch;
  logic [5:0] symbol_total;
  logic [2:0] row_total;
  logic [5:0] low_total;

  // Give the spread step and its inverse for each table size
  always_comb begin
    step = (size >> 1) + (size >> 3) + 10'd3;
    case (table_log)
      4'd5: inverse = 10'd7;
      4'd6: inverse = 10'd3;
      4'd7: inverse = 10'd91;
      4'd8: inverse = 10'd11;
      default: inverse = 10'd363;
    endcase
  end

  // Place a table position in the macro rows. Slots are written through a
  // decoded loop, not a part-select with a variable base, because Verilator
  // misreads the negative shift that Yosys writes back for such a select.
  function automatic logic [INDEX_BITS-1:0] slot_of(logic [9:0] position, logic [1:0] bits);
    return INDEX_BITS'(position & ((10'd1 << bits) - 10'd1));
  endfunction

  function automatic logic [7:0] row_of(logic [9:0] position, logic [1:0] bits);
    return 8'(position >> bits);
  endfunction

  // Keep each symbol's next state, with one read and one write port
  logic [STATE_BITS-1:0] state [SYMBOLS];
  logic [SYMBOLS-1:0] low;
  logic [5:0] read_symbol;
  logic [STATE_BITS-1:0] read_state;
  logic read_low;
  logic write_enable;
  logic [5:0] write_symbol;
  logic [STATE_BITS-1:0] write_state;
  logic write_low;

  assign read_state = state[read_symbol];
  assign read_low = low[read_symbol];

  // Clock each symbol's state only when it is written or cleared, to spare a
  // load mux on every bit. Each state is a register of its own, because
  // Yosys cannot map an unpacked array whose entries have their own clocks.
  // The array only carries the registers' outputs, and it stays unpacked,
  // because as one packed vector it tied every entry's gated clock into one
  // loop that Verilator's line-coverage build could not settle.
  for (genvar s = 0; s < SYMBOLS; s++) begin : gen_state
    logic state_clk;
    logic [STATE_BITS-1:0] entry;

    sce_clock_gate u_gate (
      .clk(clk),
      .enable(clear || (write_enable && write_symbol == 6'(s))),
      .test_enable(scan_en),
      .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk) begin
      entry <= write_state;
    end

    assign state[s] = entry;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      low <= '0;
    end else if (write_enable) begin
      low[write_symbol] <= write_low;
    end
  end

  // Visit the symbols in order for the spread, the saved row, and a restore
  logic [5:0] next_symbol;
  logic [3:0] lane;
  logic row_held;
  logic row_pending;
  logic [9:0] field;
  logic [9:0] visit_count;
  logic visit_low;
  logic visit_ready;
  logic visit_want;
  logic visit;
  logic visits_done;
  logic [5:0] lows_seen;

  assign field = dump_data[9:0];

  always_comb begin
    if (restore) begin
      visit_count = field == 10'd0 ? 10'd0 : field - 10'd1;
      visit_low = field == 10'd0;
    end else begin
      visit_count = read_low ? 10'd0 : 10'(read_state);
      visit_low = read_low;
    end
  end

  // Write symbols in spread order into the scratch rows
  logic [9:0] spread_j;
  logic [9:0] spread_u;
  logic [5:0] spread_symbol;
  logic [9:0] spread_left;
  logic spread_skip;
  logic spread_emit;
  logic spread_last;
  logic row_last;
  logic [WIDTH-1:0] pack;

  // Once every symbol has been visited and placed, the spread goes on through
  // the positions left in spread order, all of them above the spread, so that
  // the row that holds the last placements is written at the last position.
  assign spread_skip = spread_u > high;
  assign spread_emit = phase == SPREAD && spread_j != size && (spread_left != 10'd0 || visits_done);
  assign spread_last = spread_emit && spread_j == size - 10'd1;
  assign row_last = slot_of(spread_j, slot_bits) == INDEX_BITS'((10'd1 << slot_bits) - 10'd1);
  assign visits_done = next_symbol == symbol_total || (spread_j == size && lows_seen == low_total);
  assign visit_want = phase == SPREAD && (spread_left == 10'd0 || (spread_left == 10'd1 && !spread_skip) || spread_j == size) && !visits_done;
  assign visit_ready = restore ? row_held : (!SAVE || !dump_wanted || !(dump_valid && lane == 4'd0));
  assign visit = visit_want && visit_ready;

  // Visit positions in order, reading each symbol back from the scratch rows
  logic [9:0] entry_u;
  logic [9:0] entry_j;
  logic [5:0] low_symbol;
  logic [5:0] low_pick;
  logic [5:0] data_low_symbol;
  logic data_valid;
  logic data_low;
  logic [INDEX_BITS-1:0] data_slot;
  logic [9:0] data_u;
  logic [5:0] data_symbol;
  logic write_due;
  logic [7:0] write_row;
  logic entry_step;
  logic entry_row_last;

  assign data_symbol = data_low ? data_low_symbol : mem_rdata[16 * data_slot +: 6];

  // Register each position's symbol before its next state is read and stepped,
  // so that the table macro's read time does not add to the next-state update.
  // A position still sees the state that the one before it wrote, because the
  // read and the write of a state stay in one cycle.
  logic pick_valid;
  logic pick_low;
  logic [5:0] pick_symbol;
  logic [9:0] pick_u;

  always_ff @(posedge clk) begin
    pick_low <= data_low;
    pick_symbol <= data_symbol;
    pick_u <= data_u;
  end

  assign entry_row_last = slot_of(pick_u, slot_bits) == INDEX_BITS'((10'd1 << slot_bits) - 10'd1);
  assign entry_step = phase == ENTRIES && !write_due && entry_u != size;

  // Give the positions above the spread the low-probability symbols, largest first
  always_comb begin
    low_pick = '0;
    for (int s = 0; s < SYMBOLS; s++) begin
      if (low[s] && 6'(s) <= low_symbol) begin
        low_pick = 6'(s);
      end
    end
  end

  // Drive the symbol memory ports
  always_comb begin
    read_symbol = next_symbol;
    if (phase == ENTRIES) begin
      read_symbol = pick_symbol;
    end
    write_enable = 1'b0;
    write_symbol = count_symbol;
    write_state = count_value == 11'h7FF ? STATE_BITS'(1) : STATE_BITS'(count_value);
    write_low = count_value == 11'h7FF;
    if (phase == LOAD) begin
      write_enable = count_valid;
    end
    if (restore && visit) begin
      write_enable = 1'b1;
      write_symbol = next_symbol;
      write_state = visit_low ? STATE_BITS'(1) : STATE_BITS'(visit_count);
      write_low = visit_low;
    end
    if (phase == ENTRIES && pick_valid && !pick_low) begin
      write_enable = 1'b1;
      write_symbol = pick_symbol;
      write_state = read_state + STATE_BITS'(1);
      write_low = 1'b0;
    end
    if (clear) begin
      write_state = '0;
    end
  end

  // Drive the table memory port
  always_comb begin
    mem_ce = 1'b0;
    mem_we = 1'b0;
    mem_row = '0;
    mem_wdata = pack;
    if (spread_emit && (row_last || spread_last)) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_row = scratch + row_of(spread_j, slot_bits);
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_of(spread_j, slot_bits) == INDEX_BITS'(k)) begin
          mem_wdata[16 * k +: 16] = {10'd0, spread_symbol};
        end
      end
    end else if (write_due) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_row = write_row;
    end else if (entry_step && entry_u <= high) begin
      mem_ce = 1'b1;
      mem_row = scratch + row_of(entry_j, slot_bits);
    end
  end

  // Clock each lane of the row buffer only when a symbol or an entry lands in it
  logic [15:0] lane_value;

  assign lane_value = phase == ENTRIES ? {pick_low ? 10'd1 : 10'(read_state), pick_symbol} : {10'd0, spread_symbol};

  for (genvar k = 0; k < SLOTS; k++) begin : gen_pack
    logic lane_clk;

    sce_clock_gate u_gate (
      .clk(clk),
      .enable((spread_emit && slot_of(spread_j, slot_bits) == INDEX_BITS'(k)) ||
              (phase == ENTRIES && pick_valid && slot_of(pick_u, slot_bits) == INDEX_BITS'(k))),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      pack[16 * k +: 16] <= lane_value;
    end
  end

  // Ask for the next row of saved counts when the last one is used up
  assign row_request = SAVE && restore && phase == SPREAD && !row_held && !row_pending && !visits_done;
  assign row_index = dump_row;

  // Step through the passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      data_valid <= 1'b0;
      pick_valid <= 1'b0;
      write_due <= 1'b0;
      dump_valid <= 1'b0;
      dump_wanted <= 1'b0;
      row_held <= 1'b0;
      row_pending <= 1'b0;
    end else begin
      data_valid <= 1'b0;
      pick_valid <= data_valid;
      write_due <= 1'b0;
      case (phase)

        // Take the counts from the parser
        LOAD: begin
          if (count_valid && count_value == 11'h7FF) begin
            low_total <= low_total + 6'd1;
            high <= high - 10'd1;
          end
          if (counts_done) begin
            phase <= SPREAD;
            if (SAVE) begin
              dump_data[127:120] <= 8'(low_total);
            end
          end
        end

        // Place one occurrence a cycle, in spread order
        SPREAD: begin
          if (spread_emit) begin
            spread_j <= spread_j + 10'd1;
            spread_u <= (spread_u + step) & mask;
            if (!spread_skip) begin
              spread_left <= spread_left - 10'd1;
            end
          end
          if (visit) begin
            next_symbol <= next_symbol + 6'd1;
            if (visit_count != 10'd0) begin
              spread_symbol <= next_symbol;
              spread_left <= visit_count;
            end
            if (visit_low) begin
              lows_seen <= lows_seen + 6'd1;
            end
          end
          if (visits_done && spread_j == size && !row_pending) begin
            phase <= ENTRIES;
            entry_u <= '0;
            entry_j <= '0;
            low_symbol <= 6'(SYMBOLS - 1);
          end
        end

        // Give each position its next state, in position order
        ENTRIES: begin
          if (entry_step) begin
            entry_u <= entry_u + 10'd1;
            entry_j <= (entry_j + inverse) & mask;
            data_valid <= 1'b1;
            data_low <= entry_u > high;
            data_slot <= slot_of(entry_j, slot_bits);
            data_u <= entry_u;
            if (entry_u > high) begin
              data_low_symbol <= low_pick;
              low_symbol <= low_pick - 6'd1;
            end
          end
          if (pick_valid) begin
            if (entry_row_last) begin
              write_due <= 1'b1;
              write_row <= row_of(pick_u, slot_bits);
            end
          end
          if (write_due && 10'(write_row) == (size >> slot_bits) - 10'd1) begin
            phase <= IDLE;
          end
        end
        default: ;
      endcase

      // Shift the saved row one field a visit, then pad it past the last symbol
      if (SAVE) begin
        if (visit) begin
          dump_data[119:0] <= {restore || visit_low ? 10'd0 : visit_count + 10'd1, dump_data[119:10]};
          lane <= lane == 4'd11 ? 4'd0 : lane + 4'd1;
          if (lane == 4'd11) begin
            row_held <= 1'b0;
            dump_valid <= dump_wanted;
          end
        end else if (dump_wanted && phase != LOAD && (phase != SPREAD || visits_done) && !dump_valid && dump_row != row_total) begin
          dump_data[119:0] <= {10'd1, dump_data[119:10]};
          lane <= lane == 4'd11 ? 4'd0 : lane + 4'd1;
          if (lane == 4'd11) begin
            dump_valid <= 1'b1;
          end
        end
        if (dump_valid && dump_ready) begin
          dump_valid <= 1'b0;
          dump_row <= dump_row + 3'd1;
          dump_data[127:120] <= '0;
          if (dump_row + 3'd1 == row_total) begin
            dump_wanted <= 1'b0;
          end
        end

        // Load the next row of saved counts two cycles after its read
        if (row_request && row_gnt) begin
          row_pending <= 1'b1;
        end
        if (row_pending) begin
          row_pending <= 1'b0;
          row_held <= 1'b1;
          dump_row <= dump_row + 3'd1;
          dump_data <= row_data;
          if (dump_row == 3'd0) begin
            low_total <= row_data[125:120];
            high <= size - 10'd1 - 10'(row_data[125:120]);
          end
        end
      end

      if (abort) begin
        phase <= IDLE;
        dump_valid <= 1'b0;
        dump_wanted <= 1'b0;
        row_pending <= 1'b0;
        row_held <= 1'b0;
      end
      if (clear) begin
        phase <= clear_restore ? SPREAD : LOAD;
        dump_valid <= 1'b0;
        dump_wanted <= SAVE && clear_dump;
        row_held <= 1'b0;
        row_pending <= 1'b0;
        high <= (10'd1 << clear_log) - 10'd1;
        low_total <= '0;
        lows_seen <= '0;
        next_symbol <= '0;
        lane <= '0;
        dump_row <= '0;
        if (SAVE) begin
          dump_data <= '0;
        end
        spread_j <= '0;
        spread_u <= '0;
        spread_left <= '0;
      end
    end
  end

  // Take the table's settings at the start of a build
  always_ff @(posedge clk) begin
    if (clear) begin
      restore <= SAVE && clear_restore;
      table_log <= clear_log;
      size <= 10'd1 << clear_log;
      mask <= (10'd1 << clear_log) - 10'd1;
      slot_bits <= clear_slot_bits;
      scratch <= clear_scratch;
      symbol_total <= clear_symbols;
      row_total <= clear_rows;
    end
  end

  assign busy = phase != IDLE || (SAVE && (dump_valid || (dump_wanted && dump_row != row_total)));

endmodule
