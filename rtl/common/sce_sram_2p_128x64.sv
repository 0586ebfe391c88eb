// Two-port 128-row register file wrapper, 64 bits a row
module sce_sram_2p_128x64 (
  input  logic clk,
  input  logic read_enable,
  input  logic [6:0] read_row,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .raddr_in(read_row),
    .waddr_in(write_row),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rdata_out(read_data)
  );

endmodule
