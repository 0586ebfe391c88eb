// Receive FIFO
module sce_receive_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic empty,
  output logic full,
  output logic [COUNT_BITS-1:0] count
);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0][WIDTH-1:0] masked;

  // Rotate the one-hot pointers and keep the fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign empty = (count == '0);
  assign full = (count == COUNT_BITS'(DEPTH));

  // Store each entry under its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic load;
    logic entry_clk;
    logic [WIDTH-1:0] value;

    assign load = push & write_select[i];

    sce_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign masked[i] = {WIDTH{read_select[i]}} & value;
  end

  // Select the head
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | masked[i];
    end
  end

  // Check the credit accounting
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push & full & !pop));
      assert (!(pop & empty));
    end
  end

endmodule
