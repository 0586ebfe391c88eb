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
  logic [63:0] stage;
  logic [3:0] stage_bytes;
  logic [63:0] queue;
  logic [3:0] queue_bytes;

  logic [1:0] pending;
  logic pending_stale;
  logic [2:0] pending_lane;
  logic [3:0] pending_count;

  // Count the bytes that the next word can give
  logic [2:0] lane;
  logic [13:0] forward_room;
  logic [3:0] word_count;
  logic word_ready;
  logic zero_fill;

  assign lane = fetch_ptr[2:0];
  assign forward_room = avail_end - fetch_ptr;
  assign zero_fill = backward && remaining == 14'd0;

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

  // Ask for a word while the queue is free and nothing is in flight
  assign rd_req = word_ready && queue_bytes == 4'd0 && pending == 2'b00 && !seek;
  assign rd_word = fetch_ptr[12:3];

  // Align an arriving word so that its first byte sits at the top
  logic [63:0] reversed_word;
  logic [63:0] aligned_word;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int b = 0; b < 8; b++) begin
        reversed_word[63 - 8 * j - b] = rd_data[8 * j + b];
      end
    end
  end

  // Keep only the word's bytes that the fetch asked for, so the stage is zero below its bytes
  always_comb begin
    if (backward) begin
      aligned_word = rd_data << (8 * (3'd7 - pending_lane));
    end else begin
      aligned_word = reversed_word << (8 * pending_lane);
    end
    aligned_word = aligned_word & ~(64'hFFFF_FFFF_FFFF_FFFF >> (8 * pending_count));
  end

  // Give the window straight from its register
  assign window = bits;
  assign valid = (zero_fill && pending == 2'b00 && stage_bytes == 4'd0 && queue_bytes == 4'd0) ? 7'd64 : bit_count;

  // Drop the consumed bits, then merge the staged bytes below the rest.
  // The bits below the count may hold the top of the next staged byte, and
  // every later merge writes the same byte at the same place.
  logic [6:0] kept;
  logic [3:0] room_bytes;
  logic [3:0] take_bytes;
  logic [63:0] merged;
  logic [6:0] merged_count;

  assign kept = valid - consume;
  assign room_bytes = 4'((7'd64 - kept) >> 3);
  assign take_bytes = (stage_bytes < room_bytes) ? stage_bytes : room_bytes;
  assign merged = (bits << consume) | (stage >> kept);
  assign merged_count = kept + 7'(8 * take_bytes);

  // Advance the window, the stage and the queue
  logic [63:0] stage_next;
  logic [3:0] stage_bytes_next;
  logic [63:0] queue_next;
  logic [3:0] queue_bytes_next;
  logic arrive;

  assign arrive = rd_valid && pending[1] && !pending_stale;

  always_comb begin
    stage_next = stage << (8 * take_bytes);
    stage_bytes_next = stage_bytes - take_bytes;
    queue_next = queue;
    queue_bytes_next = queue_bytes;
    if (stage_bytes_next == 4'd0 && queue_bytes != 4'd0) begin
      stage_next = queue;
      stage_bytes_next = queue_bytes;
      queue_bytes_next = 4'd0;
    end
    if (arrive) begin
      if (stage_bytes_next == 4'd0) begin
        stage_next = aligned_word;
        stage_bytes_next = pending_count;
      end else begin
        queue_next = aligned_word;
        queue_bytes_next = pending_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seek) begin
      bit_count <= '0;
      stage_bytes <= '0;
      queue_bytes <= '0;
    end else begin
      bit_count <= merged_count;
      stage_bytes <= stage_bytes_next;
      queue_bytes <= queue_bytes_next;
    end
  end

  always_ff @(posedge clk) begin
    if (seek) begin
      bits <= '0;
      stage <= '0;
    end else begin
      bits <= merged;
      stage <= stage_next;
    end
    queue <= queue_next;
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
        pending_lane <= lane;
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
