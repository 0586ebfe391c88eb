// Literal FIFO
module sce_copy_literal_fifo #(
  parameter int DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Literals from the Huffman decoder
  input  logic lit_valid,
  input  logic [7:0] lit_byte,
  output logic lit_ready,

  // Issue reserves literals, the rotate stage frees them
  input  logic [$clog2(DEPTH):0] reserve_count,
  input  logic [$clog2(DEPTH):0] free_count,
  output logic [$clog2(DEPTH):0] available,
  output logic [$clog2(DEPTH)-1:0] issue_position,
  output logic [DEPTH*8-1:0] storage
);

  localparam int BITS = $clog2(DEPTH);

  logic [BITS:0] write_q;
  logic [BITS:0] issue_q;
  logic [BITS:0] free_q;
  logic [BITS:0] held_q;
  logic push;

  // Count the literals held in a register of its own, so that the ready
  // to the decoder is a compare with a constant and no subtract
  assign lit_ready = held_q != (BITS + 1)'(DEPTH);
  assign push = lit_valid & lit_ready;
  assign available = write_q - issue_q;
  assign issue_position = issue_q[BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      issue_q <= '0;
      free_q <= '0;
      held_q <= '0;
    end else begin
      write_q <= write_q + (BITS + 1)'(push);
      issue_q <= issue_q + reserve_count;
      free_q <= free_q + free_count;
      held_q <= held_q + (BITS + 1)'(push) - free_count;
    end
  end

  // Store each literal in its own gated byte
  for (genvar i = 0; i < DEPTH; i++) begin : gen_byte
    logic byte_clk;

    sce_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_q[BITS-1:0] == BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      storage[i * 8 +: 8] <= lit_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (reserve_count <= available);
      assert (free_count <= (issue_q - free_q));
      assert (held_q == write_q - free_q);
    end
  end

endmodule
