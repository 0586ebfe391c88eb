// Reset synchronizer and fan-out
module sce_reset_sync
  import sce_top_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic [COLUMNS-1:0] column_rst_n,
  output logic west_rst_n,
  output logic east_rst_n,
  output logic west_open,
  output logic east_open
);

  logic sync_n;
  logic [COLUMNS-1:0] column_q;
  logic [UNIT_RESET_DEPTH-1:0] west_q;
  logic [UNIT_RESET_DEPTH-COLUMNS-1:0] east_q;

  sce_sync_reset #(
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(sync_n)
  );

  // Step the reset east, one register per column
  always_ff @(posedge clk) begin
    column_q <= {column_q[COLUMNS-2:0], sync_n};
  end

  assign column_rst_n = column_q;

  // Release the units one cycle after the far column
  always_ff @(posedge clk) begin
    west_q <= {west_q[UNIT_RESET_DEPTH-2:0], sync_n};
    east_q <= column_q[COLUMNS-1];
  end

  assign west_rst_n = west_q[UNIT_RESET_DEPTH-1];
  assign east_rst_n = east_q[UNIT_RESET_DEPTH-COLUMNS-1];

  // Close the ports as soon as the synchronizer asserts, open them with the units
  assign west_open = sync_n & west_rst_n;
  assign east_open = sync_n & east_rst_n;

endmodule
