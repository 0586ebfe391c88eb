// Merging bus stage
module sce_merge_stage #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic north_valid,
  input  logic [WIDTH-1:0] north_payload,
  input  logic south_valid,
  input  logic [WIDTH-1:0] south_payload,
  input  logic in_valid,
  input  logic [WIDTH-1:0] in_payload,
  output logic out_valid,
  output logic [WIDTH-1:0] out_payload
);

  logic load;
  logic payload_clk;
  logic [WIDTH-1:0] merged;

  // Merge the sources, of which credits allow at most one a cycle
  assign load = north_valid | south_valid | in_valid;
  assign merged = ({WIDTH{north_valid}} & north_payload)
                | ({WIDTH{south_valid}} & south_payload)
                | ({WIDTH{in_valid}} & in_payload);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load;
    end
  end

  sce_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_payload <= merged;
  end

  // Check that no two sources collide
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(north_valid & south_valid));
      assert (!(north_valid & in_valid));
      assert (!(south_valid & in_valid));
    end
  end

endmodule
