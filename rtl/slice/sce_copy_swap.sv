// Spill and fill of the active window
module sce_copy_swap (
  input  logic clk,
  input  logic rst_n,

  // Swap applied by the copier
  input  logic swap_apply,
  input  logic [5:0] out_stream,
  input  logic [5:0] in_stream,
  input  logic [7:0] spill_rows,
  input  logic [7:0] fill_rows,
  input  logic [12:0] resume_addr,
  input  logic [13:0] written,

  // Scoreboard walks
  input  logic [6:0] spill_walk_row,
  input  logic spill_walk_need,
  output logic spill_step,
  output logic spill_finish,
  input  logic [6:0] fill_first,
  input  logic [6:0] fill_expect_row,
  input  logic fill_active,
  output logic fill_step,
  output logic [6:0] request_row,
  input  logic request_ok,

  // Spill port
  input  logic ctl_spill_credit,
  output logic spill_pending,
  output logic spill_valid,
  output logic [255:0] spill_data,
  output logic [5:0] spill_stream,
  output logic [6:0] spill_row,
  output logic spill_half,
  output logic spill_last,

  // Fill request and fill ports
  input  logic ctl_req_credit,
  output logic fill_req_valid,
  output logic [5:0] fill_req_stream,
  output logic [6:0] fill_req_row,
  input  logic fill_valid,
  input  logic [6:0] fill_row,
  input  logic fill_half,

  // Reads of the spilled stream's rows
  output logic [7:0] read_req,
  output logic [6:0] read_row,
  input  logic [7:0] read_grant,
  input  logic [7:0][63:0] bank_data,

  // Fill writes, taken ahead of the copier's
  output logic [7:0] fill_wr_en,
  output logic [6:0] fill_wr_row,
  output logic [31:0] fill_wr_bytes,

  output logic swap_busy
);

  localparam int RECEIVER_SLOTS = 10;

  // Hold the swap's streams
  logic [5:0] out_stream_q;
  logic [5:0] in_stream_q;
  logic [7:0] spill_left_q;
  logic [7:0] fill_rows_q;
  logic [7:0] requested_q;
  logic [12:0] resume_q;

  always_ff @(posedge clk) begin
    if (swap_apply) begin
      out_stream_q <= out_stream;
      in_stream_q <= in_stream;
      resume_q <= resume_addr;
    end
  end

  // Read each half row of the spill walk from its four banks at once, with a credit in hand. The
  // banks return the words in the next cycle, and they go straight to the spill port's register.
  logic half_q;
  logic spill_read;
  logic spill_send;
  logic sent_q;
  logic sent_last_q;
  logic sent_half_q;
  logic [6:0] sent_row_q;
  logic [4:0] spill_credits_q;
  logic [4:0] spill_drop_q;
  logic spill_credit_kept;
  logic [4:0] spill_credits_after;

  assign read_row = spill_walk_row;
  assign spill_read = spill_walk_need & (spill_credits_q != 5'd0);
  assign spill_send = read_grant[{half_q, 2'd0}];
  assign spill_step = (spill_left_q != 8'd0) & (~spill_walk_need | (spill_send & half_q));
  assign spill_finish = spill_send & half_q & (spill_left_q == 8'd1);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_req[b] = spill_read & (b[2] == half_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_q <= 1'b0;
      spill_left_q <= '0;
      sent_q <= 1'b0;
    end else begin
      sent_q <= spill_send;
      if (swap_apply) begin
        spill_left_q <= spill_rows;
        half_q <= 1'b0;
      end else if (spill_send) begin
        half_q <= ~half_q;
        spill_left_q <= spill_left_q - 8'(half_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    sent_last_q <= spill_finish;
    sent_half_q <= half_q;
    sent_row_q <= spill_walk_row;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      spill_data[64 * k +: 64] = bank_data[{sent_half_q, 2'(k)}];
    end
  end

  // Count spill credits, and drop the receiver's spare ones after the last beat. Both counts are
  // worked out for a beat sent and for none, because the grant comes late in the cycle.
  logic [4:0] spill_credits_kept;
  logic [4:0] spill_credits_sent;

  assign spill_credit_kept = ctl_spill_credit & (spill_drop_q == 5'd0);
  assign spill_credits_kept = spill_credits_q + 5'(spill_credit_kept);
  assign spill_credits_sent = spill_credits_kept - 5'd1;
  assign spill_credits_after = spill_send ? spill_credits_sent : spill_credits_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_credits_q <= '0;
      spill_drop_q <= '0;
    end else if (spill_finish) begin
      spill_credits_q <= '0;
      spill_drop_q <= 5'(RECEIVER_SLOTS) - spill_credits_sent;
    end else begin
      spill_credits_q <= spill_credits_after;
      spill_drop_q <= spill_drop_q - 5'(ctl_spill_credit & (spill_drop_q != 5'd0));
    end
  end

  assign spill_pending = (spill_left_q != 8'd0) | sent_q;
  assign spill_valid = sent_q;
  assign spill_stream = out_stream_q;
  assign spill_row = sent_row_q;
  assign spill_half = sent_half_q;
  assign spill_last = sent_last_q;

  // Request the incoming stream's rows newest first, once spilled and drained
  logic [2:0] request_credits_q;
  logic request_send;

  // Check each row a cycle before it is requested, so a row waits at least a cycle after the
  // previous request. A row only ever becomes ready, so the late check is safe.
  logic request_ready_q;

  assign request_row = fill_first - requested_q[6:0];
  assign request_send = (requested_q != fill_rows_q) & request_ready_q & (request_credits_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ready_q <= 1'b0;
    end else begin
      request_ready_q <= request_ok & ~request_send & ~swap_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested_q <= '0;
      fill_rows_q <= '0;
      request_credits_q <= '0;
    end else begin
      if (swap_apply) begin
        requested_q <= '0;
        fill_rows_q <= fill_rows;
      end else begin
        requested_q <= requested_q + 8'(request_send);
      end
      request_credits_q <= request_credits_q + 3'(ctl_req_credit) - 3'(request_send);
    end
  end

  assign fill_req_valid = request_send;
  assign fill_req_stream = in_stream_q;
  assign fill_req_row = request_row;

  // Keep the fill from bytes that the incoming stream has written since the swap
  function automatic logic [63:0] below(input logic [14:0] count);
    logic [6:0] limit;
    logic [63:0] lanes;
    limit = (count > 15'd64) ? 7'd64 : count[6:0];
    for (int j = 0; j < 64; j++) begin
      lanes[j] = (7'(j) < limit);
    end
    return lanes;
  endfunction

  function automatic logic [63:0] fill_mask(input logic [6:0] row);
    logic [12:0] gap;
    logic [14:0] reach;
    logic [14:0] wrapped;
    logic [14:0] past;
    gap = resume_q - {row, 6'd0};
    reach = 15'(gap) + 15'(written);
    wrapped = (reach > 15'd8192) ? reach - 15'd8192 : 15'd0;
    past = (15'(written) + 15'(gap) > 15'd8192) ? 15'(written) + 15'(gap) - 15'd8192 : 15'd0;
    if (gap < 13'd64) begin
      return ~((below(reach) & ~below(15'(gap))) | below(wrapped));
    end
    return ~below(past);
  endfunction

  // Mask each fill beat by the row that the scoreboard expects next. A beat
  // always carries that row (checked below), and the scoreboard's register is
  // local, where the port register reaches the mask only through its fan-out.
  logic [63:0] row_mask;

  assign row_mask = fill_mask(fill_expect_row);
  assign fill_wr_bytes = fill_half ? row_mask[63:32] : row_mask[31:0];
  assign fill_step = fill_valid & fill_half;
  assign fill_wr_row = fill_row;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      fill_wr_en[b] = fill_valid & (b[2] == fill_half) & (fill_wr_bytes[8 * (b % 4) +: 8] != 8'd0);
    end
  end

  assign swap_busy = (spill_left_q != 8'd0) | sent_q | (requested_q != fill_rows_q) | fill_active;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill_valid & ~fill_active));
      assert (!(fill_valid & (fill_row != fill_expect_row)));
      assert (!(spill_credit_kept & (spill_credits_q == 5'(RECEIVER_SLOTS))));
    end
  end

endmodule
