// Row scoreboard of the active window
module sce_row_scoreboard (
  input  logic clk,
  input  logic rst_n,

  // Swap geometry, loaded when a swap is applied
  input  logic swap_apply,
  input  logic [6:0] resume_row,
  input  logic spill_enable,
  input  logic spill_all,
  input  logic [7:0] spill_rows,
  input  logic fill_all,
  input  logic [7:0] fill_rows,

  // Walk progress
  input  logic spill_step,
  input  logic spill_finish,
  input  logic fill_step,
  output logic [6:0] spill_walk_row,
  output logic spill_walk_need,
  output logic [6:0] fill_first,
  output logic [6:0] fill_expect_row,
  output logic fill_active,

  // Bytes of the previous run not yet sent on the output
  input  logic [12:0] prev_end,
  input  logic [13:0] prev_left,

  // Write frontier
  input  logic run_change,
  input  logic [6:0] run_row,
  input  logic [6:0] write_row,
  output logic write_ok,

  // Fill request walk
  input  logic [6:0] request_row,
  output logic request_ok,

  // Read check, one cycle ahead of the source
  input  logic [6:0] source_row,
  output logic [6:0] checked_row,
  output logic [2:0] checked_ok
);

  logic [6:0] start_q;
  logic down_q;
  logic spill_on_q;
  logic spill_all_q;
  logic [7:0] spill_rows_q;
  logic fill_all_q;
  logic [7:0] fill_rows_q;
  logic [6:0] fill_first_q;
  logic [7:0] passed_q;
  logic [7:0] filled_q;
  logic [6:0] expect_q;
  logic landing_q;

  // Rows are spilled and filled in walk order, so a row's state is its place in the walk
  // against the walk's progress
  function automatic logic in_spill(input logic [6:0] row);
    return spill_all_q | ({1'b0, row} < spill_rows_q);
  endfunction

  function automatic logic spilled(input logic [6:0] row);
    logic [6:0] order;
    order = down_q ? (start_q - row) : (row - start_q);
    return ~spill_on_q | ~in_spill(row) | ({1'b0, order} < passed_q);
  endfunction

  function automatic logic filled(input logic [6:0] row);
    logic [6:0] order;
    logic in_fill;
    order = fill_first_q - row;
    in_fill = fill_all_q | ({1'b0, row} < fill_rows_q);
    return ~in_fill | ({1'b0, order} < filled_q);
  endfunction

  // A row is drained once none of its bytes is among the previous run's last prev_left
  function automatic logic drained(input logic [6:0] row);
    logic [12:0] last_byte;
    logic [12:0] gap;
    last_byte = prev_end - 13'd1;
    gap = prev_end - {row + 7'd1, 6'd0};
    return (prev_left == 14'd0) | ((last_byte[12:6] != row) & ({1'b0, gap} >= prev_left));
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= '0;
      down_q <= 1'b0;
      spill_on_q <= 1'b0;
      spill_all_q <= 1'b0;
      spill_rows_q <= '0;
      fill_all_q <= 1'b0;
      fill_rows_q <= '0;
      fill_first_q <= '0;
      passed_q <= '0;
      filled_q <= '0;
      expect_q <= '0;
    end else if (swap_apply) begin
      start_q <= resume_row;
      down_q <= fill_rows != 8'd0;
      spill_on_q <= spill_enable;
      spill_all_q <= spill_all;
      spill_rows_q <= spill_rows;
      fill_all_q <= fill_all;
      fill_rows_q <= fill_rows;
      fill_first_q <= fill_all ? resume_row : 7'(fill_rows - 8'd1);
      passed_q <= '0;
      filled_q <= '0;
      expect_q <= fill_all ? resume_row : 7'(fill_rows - 8'd1);
    end else begin
      if (spill_finish) begin
        spill_on_q <= 1'b0;
      end
      passed_q <= passed_q + 8'(spill_step);
      filled_q <= filled_q + 8'(landing_q);
      expect_q <= expect_q - 7'(fill_step);
    end
  end

  // Count a row as filled when its second half is written, a cycle after that beat arrives,
  // because the fill write is registered ahead of the banks. The expected row still steps on
  // arrival, since the next beat's mask starts from it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_q <= 1'b0;
    end else begin
      landing_q <= fill_step;
    end
  end

  // Keep the spill walk's row and its need in registers, both worked out for a step and for none,
  // because the step comes from the bank grant late in the cycle
  logic [6:0] walk_row_q;
  logic walk_need_q;
  logic [6:0] walk_step_row;

  assign walk_step_row = down_q ? walk_row_q - 7'd1 : walk_row_q + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_row_q <= '0;
      walk_need_q <= 1'b0;
    end else if (swap_apply) begin
      walk_row_q <= resume_row;
      walk_need_q <= spill_enable & (spill_all | ({1'b0, resume_row} < spill_rows));
    end else begin
      if (spill_step) begin
        walk_row_q <= walk_step_row;
      end
      walk_need_q <= spill_on_q & ~spill_finish & (spill_step ? in_spill(walk_step_row) : in_spill(walk_row_q));
    end
  end

  assign spill_walk_row = walk_row_q;
  assign spill_walk_need = walk_need_q;
  assign fill_first = fill_first_q;
  // Count the expected fill row down in its own register, because the fill
  // beat's byte mask starts from it
  assign fill_expect_row = expect_q;
  assign fill_active = (filled_q != fill_rows_q);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (expect_q == fill_first_q - filled_q[6:0] - 7'(landing_q));
      assert (!(swap_apply & landing_q));
    end
  end

  // Advance the write frontier over rows that are spilled and drained
  logic [6:0] frontier_q;
  logic [6:0] ahead;
  logic advance;

  assign ahead = frontier_q - write_row;
  assign advance = (ahead < 7'd120) & spilled(frontier_q) & drained(frontier_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frontier_q <= '0;
    end else if (run_change) begin
      frontier_q <= run_row;
    end else if (advance) begin
      frontier_q <= frontier_q + 7'd1;
    end
  end

  assign write_ok = (ahead >= 7'd2);

  // Request a row once it is spilled and drained
  assign request_ok = spilled(request_row) & drained(request_row);

  // Check three rows from the source onward, for use in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_row <= '0;
      checked_ok <= '0;
    end else begin
      checked_row <= source_row;
      for (int k = 0; k < 3; k++) begin
        checked_ok[k] <= filled(source_row + 7'(k));
      end
    end
  end

endmodule
