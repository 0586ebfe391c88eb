// Reset synchronizer
module sce_sync_reset #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic clear_n;
  logic [STAGES-1:0] stage;

  // Hold the reset released in test mode so that scan shift does not clear these flops
  assign clear_n = rst_n | test_mode;

  // Assert at once, release through the stages
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_sync_n = stage[STAGES-1];

endmodule
