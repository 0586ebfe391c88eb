// Bit reader cursor
module sce_bit_reader (
  input  logic clk,
  input  logic rst_n,

  input  logic seek,
  input  logic seek_backward,
  input  logic [13:0] seek_ptr,
  input  logic [13:0] seek_bound,
  input  logic [13:0] avail_end,

  output logic [63:0] window,
  output logic [6:0] valid,
  input  logic [6:0] consume,

  output logic rd_req,
  output logic [9:0] rd_word,
  input  logic rd_gnt,
  input  logic rd_valid,
  input  logic [63:0] rd_data
);

  logic backward;
  logic [13:0] fetch_ptr;
  logic [13:0] remaining;

  logic [63:0] bits;
  logic [6:0] bit_count;
  logic [6:0] valid_count;
  logic [63:0] stage;
  logic [3:0] stage_bytes;

  logic [1:0] pending;
  logic pending_stale;
  logic [2:0] pending_skip;
  logic [3:0] pending_count;

  // Count the bytes that the next word can give
  logic [2:0] lane;
  logic [13:0] forward_room;
  logic [3:0] word_count;
  logic word_ready;
  logic zero_fill;

  assign lane = fetch_ptr[2:0];
  assign forward_room = avail_end - fetch_ptr;

  always_comb begin
    if (backward) begin
      word_count = {1'b0, lane} + 4'd1;
      if (remaining < 14'(word_count)) begin
        word_count = remaining[3:0];
      end
    end else begin
      word_count = 4'd8 - {1'b0, lane};
      if (forward_room < 14'(word_count)) begin
        word_count = forward_room[3:0];
      end
    end
  end

  assign word_ready = word_count != 4'd0;

  // Put the word's first byte at the top and clear the bytes not asked for
  logic [63:0] ordered_word;
  logic [63:0] masked_word;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int b = 0; b < 8; b++) begin
        ordered_word[63 - 8 * j - b] = backward ? rd_data[63 - 8 * j - b] : rd_data[8 * j + b];
      end
    end
    for (int j = 0; j < 8; j++) begin
      masked_word[63 - 8 * j -: 8] = (4'(j) >= {1'b0, pending_skip} && 4'(j) < {1'b0, pending_skip} + pending_count)
                                     ? ordered_word[63 - 8 * j -: 8] : 8'd0;
    end
  end

  // Merge the staged bytes below the window from the registered count, so
  // that the consume only shifts. The bits below the count may hold the top
  // of the next staged byte, and every later merge writes the same byte at
  // the same place.
  logic [3:0] room_bytes;
  logic [3:0] take_bytes;
  logic [63:0] filled;
  logic [6:0] filled_count;

  assign valid = zero_fill ? 7'd64 : valid_count;
  assign window = bits;

  assign room_bytes = 4'((7'd64 - bit_count) >> 3);
  assign take_bytes = (stage_bytes < room_bytes) ? stage_bytes : room_bytes;
  assign filled = bits | (stage >> bit_count);
  assign filled_count = valid + 7'(8 * take_bytes);

  // Ask for the next word once the stage empties and nothing is in flight.
  // The request does not wait for a seek, which keeps the users' seek
  // decode off the ring's bank address. A word granted in the cycle of a
  // seek is never marked pending, so it is dropped when it returns.
  assign rd_req = word_ready && stage_bytes == take_bytes && pending == 2'b00;
  assign rd_word = fetch_ptr[12:3];

  // Shift out the consumed bits
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || seek) begin
      bit_count <= '0;
    end else begin
      bit_count <= filled_count - consume;
    end
  end

  // Keep a copy of the bit count for the valid output alone, away from the
  // stage shifter's fan-out. Both copies are kept, or synthesis would merge them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n || seek) begin
      valid_count <= '0;
    end else begin
      valid_count <= filled_count - consume;
    end
  end

  always_ff @(posedge clk) begin
    if (seek) begin
      bits <= '0;
    end else begin
      bits <= filled << consume;
    end
  end

  // Advance the stage by the bytes taken, or load a new word shifted up by its skip
  logic arrive;
  logic [63:0] stage_source;
  logic [3:0] stage_shift;

  assign arrive = rd_valid && pending[1] && !pending_stale;
  assign stage_source = arrive ? masked_word : stage;
  assign stage_shift = arrive ? {1'b0, pending_skip} : take_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n || seek) begin
      stage_bytes <= '0;
    end else if (arrive) begin
      stage_bytes <= pending_count;
    end else begin
      stage_bytes <= stage_bytes - take_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (seek) begin
      stage <= '0;
    end else begin
      stage <= stage_source << (8 * stage_shift);
    end
  end

  // Keep in a register whether a backward stream has passed its bound, with
  // no byte left to fetch, in flight or staged. Worked out from the next
  // state of those registers, it takes the compare off every consumer's path
  // from the valid count to the consume.
  logic [3:0] stage_next;
  logic drained_next;

  assign stage_next = arrive ? pending_count : stage_bytes - take_bytes;

  always_comb begin
    drained_next = backward && remaining == 14'd0 && !pending[0] && stage_next == 4'd0;
    if (seek) begin
      drained_next = seek_backward && seek_bound == seek_ptr + 14'd1 && !pending[0];
    end else if (rd_req && rd_gnt) begin
      drained_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_fill <= 1'b0;
    end else begin
      zero_fill <= drained_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (zero_fill == (backward && remaining == 14'd0 && pending == 2'b00 && stage_bytes == 4'd0));
    end
  end

  // Move the fetch pointer and record the word in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      pending_stale <= 1'b0;
      backward <= 1'b0;
      fetch_ptr <= '0;
      remaining <= '0;
    end else begin
      pending <= {pending[0], 1'b0};
      if (seek) begin
        backward <= seek_backward;
        fetch_ptr <= seek_ptr;
        remaining <= seek_ptr - seek_bound + 14'd1;
        pending_stale <= 1'b1;
      end else if (rd_req && rd_gnt) begin
        pending <= 2'b01;
        pending_stale <= 1'b0;
        pending_skip <= backward ? ~lane : lane;
        pending_count <= word_count;
        if (backward) begin
          fetch_ptr <= fetch_ptr - 14'(word_count);
          remaining <= remaining - 14'(word_count);
        end else begin
          fetch_ptr <= fetch_ptr + 14'(word_count);
        end
      end
    end
  end

endmodule
