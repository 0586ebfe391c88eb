// Staging ring control
module sce_window_ring (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Dispatch beats
  input  logic blk_valid,
  input  logic [5:0] blk_bytes,
  input  logic [23:0] blk_first_bytes,
  input  logic blk_last,
  input  logic [5:0] blk_stream,
  input  logic [2:0] blk_slot,
  output logic blk_credit,

  // Packet queue
  output logic pkt_valid,
  output logic [13:0] pkt_ptr,
  output logic [5:0] pkt_stream,
  output logic [2:0] pkt_slot,
  output logic [23:0] pkt_bytes,
  output logic pkt_whole,
  output logic [23:0] pkt_first_bytes,
  input  logic pkt_pop,
  input  logic ring_release,
  input  logic [13:0] ring_release_ptr,
  input  logic ring_drop,

  // Bit reader ports
  input  logic [1:0] ring_rd_req,
  input  logic [1:0][9:0] ring_rd_word,
  output logic [1:0] ring_rd_gnt,
  output logic [1:0] ring_rd_valid,
  output logic [1:0][63:0] ring_rd_data,

  // Ring bank read ports, the copier first
  input  logic [7:0] copier_rd_en,
  output logic [7:0] reader_rd_en,
  output logic [7:0][6:0] reader_rd_row,
  input  logic [7:0][63:0] bank_data,

  // Ring bank writes
  output logic write_enable,
  output logic [7:0] write_entry,
  output logic tail_enable,
  output logic [7:0] tail_entry
);

  localparam int DESCRIPTORS = 16;

  typedef struct packed {
    logic [8:0] entry;
    logic [5:0] stream;
    logic [2:0] slot;
    logic [13:0] bytes;
    logic whole;
    logic [23:0] first_bytes;
  } descriptor_t;

  descriptor_t queue_q [DESCRIPTORS];
  logic [3:0] head_q;
  logic [3:0] tail_q;
  logic [4:0] count_q;
  logic open_q;
  logic [8:0] write_entry_q;
  logic [8:0] tail_entry_q;
  logic [23:0] head_bytes_q;

  logic opening;
  logic entry_opening;
  logic dropping_q;
  logic tail_dropped_q;
  logic [3:0] beat_index;
  logic [13:0] beat_total;
  logic beat_to_head;
  logic popping;
  logic [3:0] next_head;
  logic beat_to_next;

  // Keep a packet's first three bytes in its descriptor and write each beat three bytes down.
  // Bytes 3 to 31 of a beat open the next entry, and bytes 0 to 2 of every beat after the
  // first close the entry opened last, so a beat of three bytes or fewer opens none.
  assign opening = blk_valid & ~open_q;
  assign entry_opening = blk_valid & (blk_bytes > 6'd3) & ~dropping_q;
  assign write_enable = entry_opening;
  assign write_entry = write_entry_q[7:0];
  assign tail_enable = blk_valid & open_q & ~tail_dropped_q;
  assign tail_entry = tail_entry_q[7:0];
  assign beat_index = opening ? tail_q : tail_q - 4'd1;
  assign beat_total = (opening ? 14'd0 : queue_q[beat_index].bytes) + 14'(blk_bytes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      tail_q <= '0;
    end else if (blk_valid) begin
      open_q <= ~blk_last;
      if (opening) begin
        tail_q <= tail_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_entry_q <= '0;
      tail_entry_q <= 9'h1FF;
    end else if (entry_opening) begin
      write_entry_q <= write_entry_q + 9'd1;
      tail_entry_q <= write_entry_q;
    end
  end

  // Record the packet's descriptor, gated by entry
  for (genvar i = 0; i < DESCRIPTORS; i++) begin : gen_descriptor
    logic entry_clk;
    logic load;
    descriptor_t entry_q;

    assign load = blk_valid & (beat_index == 4'(i));

    sce_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (opening) begin
        entry_q.entry <= tail_entry_q;
        entry_q.stream <= blk_stream;
        entry_q.slot <= blk_slot;
        entry_q.first_bytes <= blk_first_bytes;
      end
      entry_q.bytes <= beat_total;
      entry_q.whole <= blk_last;
    end

    assign queue_q[i] = entry_q;
  end

  // Pop the oldest descriptor
  assign popping = pkt_pop & pkt_valid;
  assign next_head = head_q + 4'd1;
  assign beat_to_head = blk_valid & pkt_valid & (beat_index == head_q);
  assign beat_to_next = blk_valid & (beat_index == next_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      count_q <= '0;
      pkt_valid <= 1'b0;
    end else begin
      head_q <= popping ? next_head : head_q;
      count_q <= count_q + 5'(opening) - 5'(popping);
      pkt_valid <= (count_q + 5'(opening) - 5'(popping)) != 5'd0;
    end
  end

  // Keep the head descriptor in its own register, as the queue will hold it after this edge, so
  // that no output to the decode side passes the queue's read select
  descriptor_t front_q;
  descriptor_t following;
  descriptor_t head_next;

  function automatic descriptor_t with_beat(input descriptor_t value, input logic hit);
    descriptor_t result;
    result = value;
    if (hit) begin
      if (opening) begin
        result.entry = tail_entry_q;
        result.stream = blk_stream;
        result.slot = blk_slot;
        result.first_bytes = blk_first_bytes;
      end
      result.bytes = beat_total;
      result.whole = blk_last;
    end
    return result;
  endfunction

  assign following = queue_q[next_head];
  assign head_next = popping ? with_beat(following, blk_valid & (beat_index == next_head))
                             : with_beat(front_q, blk_valid & (beat_index == head_q));

  always_ff @(posedge clk) begin
    front_q <= head_next;
  end

  // Count the head packet's bytes to 24 bits, because an LZ4 block can pass the ring's size
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_bytes_q <= '0;
    end else if (popping) begin
      if (count_q == 5'd1) begin
        head_bytes_q <= beat_to_next ? 24'(blk_bytes) : 24'd0;
      end else begin
        head_bytes_q <= 24'(following.bytes) + (beat_to_next ? 24'(blk_bytes) : 24'd0);
      end
    end else if (beat_to_head | (opening & ~pkt_valid)) begin
      head_bytes_q <= (pkt_valid ? head_bytes_q : 24'd0) + 24'(blk_bytes);
    end
  end

  // Point three bytes ahead of the first entry, where the held bytes would lie
  assign pkt_ptr = {front_q.entry, 5'd29};
  assign pkt_stream = front_q.stream;
  assign pkt_slot = front_q.slot;
  assign pkt_bytes = head_bytes_q;
  assign pkt_whole = front_q.whole;
  assign pkt_first_bytes = front_q.first_bytes;

  // Drop the rest of the head packet once it fills the ring and the decode side needs no more
  // of it stored. One credit is lent to let the next beat in. Every dropped beat returns its
  // credit at once but the packet's last, which repays the loan.
  logic ring_full;
  logic [8:0] release_entry_q;
  logic advance;
  logic release_capped_q;

  assign ring_full = (write_entry_q - release_entry_q) == 9'd256;
  assign advance = ring_drop & ~dropping_q & pkt_valid & ~pkt_whole & ring_full & ~blk_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping_q <= 1'b0;
      tail_dropped_q <= 1'b0;
    end else if (advance) begin
      dropping_q <= 1'b1;
    end else if (blk_valid & dropping_q) begin
      dropping_q <= ~blk_last;
      tail_dropped_q <= ~blk_last;
    end
  end

  // Free no further than the entries written, because the byte count of a dropping packet
  // runs past them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_capped_q <= 1'b0;
    end else if (advance) begin
      release_capped_q <= 1'b1;
    end else if (popping) begin
      release_capped_q <= 1'b0;
    end
  end

  // Return one credit a cycle for every entry that the release frees, and one for every beat
  // that opened no entry. The release is registered first, because it comes late from the
  // decode side's control.
  logic release_q;
  logic returned;
  logic [8:0] release_ptr_q;
  logic [8:0] credits_q;
  logic [8:0] freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= ring_release;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_release) begin
      release_ptr_q <= release_capped_q ? write_entry_q : ring_release_ptr[13:5];
    end
  end

  assign freed = release_q ? (release_ptr_q - release_entry_q) : 9'd0;
  assign returned = blk_valid & (dropping_q ? ~blk_last : (blk_bytes <= 6'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_entry_q <= '0;
      credits_q <= '0;
    end else begin
      if (release_q) begin
        release_entry_q <= release_ptr_q;
      end
      credits_q <= credits_q + freed + 9'(returned | advance) - 9'(credits_q != 9'd0);
    end
  end

  assign blk_credit = (credits_q != 9'd0);

  // Grant bit reader reads on banks that the copier leaves free
  logic [1:0][2:0] port_bank;
  logic [1:0][6:0] port_row;
  logic same_word;

  for (genvar p = 0; p < 2; p++) begin : gen_port_decode
    assign port_bank[p] = ring_rd_word[p][2:0];
    assign port_row[p] = ring_rd_word[p][9:3];
  end

  assign same_word = (ring_rd_word[0] == ring_rd_word[1]);
  assign ring_rd_gnt[0] = ring_rd_req[0] & ~copier_rd_en[port_bank[0]];
  assign ring_rd_gnt[1] = ring_rd_req[1] & ~copier_rd_en[port_bank[1]]
                        & ~(ring_rd_gnt[0] & (port_bank[0] == port_bank[1]) & ~same_word);

  // Read the requested banks whether or not they are granted, so that no bank address waits for
  // the grant. The copier's reads take the bank first in the window, and a read that is not
  // granted returns nothing.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic first;
      logic second;
      first = ring_rd_req[0] & (port_bank[0] == 3'(b));
      second = ring_rd_req[1] & (port_bank[1] == 3'(b));
      reader_rd_en[b] = first | second;
      reader_rd_row[b] = first ? port_row[0] : port_row[1];
    end
  end

  // Return the word two cycles after the grant
  logic [1:0] pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      ring_rd_valid <= '0;
    end else begin
      pending_q <= ring_rd_gnt;
      ring_rd_valid <= pending_q;
    end
  end

  logic [1:0][7:0] pending_select_q;

  // Keep the bank of each read as one-hot, so that its data select is a flat AND-OR
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 8; b++) begin
        pending_select_q[p][b] <= (port_bank[p] == 3'(b));
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : gen_port_data
    logic data_clk;

    sce_clock_gate u_gate (
      .clk(clk),
      .enable(pending_q[p]),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    logic [63:0] selected;

    always_comb begin
      selected = '0;
      for (int b = 0; b < 8; b++) begin
        selected = selected | (bank_data[b] & {64{pending_select_q[p][b]}});
      end
    end

    always_ff @(posedge data_clk) begin
      ring_rd_data[p] <= selected;
    end
  end

  // Check the queue and the ring against their limits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(opening & (count_q == 5'(DESCRIPTORS)) & ~popping));
      assert (!(pkt_pop & ~pkt_valid));
      assert (!(entry_opening & ((write_entry_q - release_entry_q) == 9'd256)));
    end
  end

endmodule
