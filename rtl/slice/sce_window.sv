// Window banks and staging ring
module sce_window (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Dispatch beats into the staging ring
  input  logic blk_valid,
  input  logic [255:0] blk_data,
  input  logic [5:0] blk_bytes,
  input  logic blk_last,
  input  logic [5:0] blk_stream,
  input  logic [2:0] blk_slot,
  output logic blk_credit,

  // Packet queue and ring release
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

  // Copier access to the active window
  input  logic [7:0] active_rd_en,
  input  logic [7:0][6:0] active_rd_row,
  output logic [7:0][63:0] active_rd_data,
  input  logic [7:0] active_wr_en,
  input  logic [7:0][6:0] active_wr_row,
  input  logic [255:0] active_wr_data,
  input  logic [7:0][7:0] active_wr_bytes,

  // Copier reads of ring literals
  input  logic [7:0] ring_lit_rd_en,
  input  logic [7:0][6:0] ring_lit_rd_row,
  output logic [7:0][63:0] ring_lit_rd_data
);

  logic ring_wr_en;
  logic [7:0] ring_wr_entry;
  logic ring_tail_en;
  logic [7:0] ring_tail_entry;
  logic [7:0] reader_rd_en;
  logic [7:0][6:0] reader_rd_row;
  logic [7:0][63:0] ring_bank_data;

  sce_window_ring u_ring (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .blk_valid(blk_valid),
    .blk_bytes(blk_bytes),
    .blk_first_bytes(blk_data[23:0]),
    .blk_last(blk_last),
    .blk_stream(blk_stream),
    .blk_slot(blk_slot),
    .blk_credit(blk_credit),
    .pkt_valid(pkt_valid),
    .pkt_ptr(pkt_ptr),
    .pkt_stream(pkt_stream),
    .pkt_slot(pkt_slot),
    .pkt_bytes(pkt_bytes),
    .pkt_whole(pkt_whole),
    .pkt_first_bytes(pkt_first_bytes),
    .pkt_pop(pkt_pop),
    .ring_release(ring_release),
    .ring_release_ptr(ring_release_ptr),
    .ring_drop(ring_drop),
    .ring_rd_req(ring_rd_req),
    .ring_rd_word(ring_rd_word),
    .ring_rd_gnt(ring_rd_gnt),
    .ring_rd_valid(ring_rd_valid),
    .ring_rd_data(ring_rd_data),
    .copier_rd_en(ring_lit_rd_en),
    .reader_rd_en(reader_rd_en),
    .reader_rd_row(reader_rd_row),
    .bank_data(ring_bank_data),
    .write_enable(ring_wr_en),
    .write_entry(ring_wr_entry),
    .tail_enable(ring_tail_en),
    .tail_entry(ring_tail_entry)
  );

  // Active window, banks 0 to 7, on one 32-byte write bus
  for (genvar b = 0; b < 8; b++) begin : gen_active
    logic [63:0] write_mask;

    for (genvar j = 0; j < 8; j++) begin : gen_byte
      assign write_mask[8 * j +: 8] = {8{active_wr_bytes[b][j]}};
    end

    sce_sram_2p_128x64 u_bank (
      .clk(clk),
      .read_enable(active_rd_en[b]),
      .read_row(active_rd_row[b]),
      .read_data(active_rd_data[b]),
      .write_enable(active_wr_en[b]),
      .write_row(active_wr_row[b]),
      .write_data(active_wr_data[64 * (b % 4) +: 64]),
      .write_mask(write_mask)
    );
  end

  // Rotate each beat three bytes down, so that its bytes 0 to 2 land in lanes 29 to 31
  logic [255:0] ring_wr_data;

  assign ring_wr_data = {blk_data[23:0], blk_data[255:24]};

  // Staging ring, banks 8 to 15. The last bank of each entry takes either lanes 24 to 28 of
  // the entry that the beat opens or lanes 29 to 31 of the entry before, which always lies in
  // the other half.
  for (genvar b = 0; b < 8; b++) begin : gen_ring
    logic read_enable;
    logic [6:0] read_row;
    logic entry_hit;
    logic tail_hit;
    logic write_enable;
    logic [6:0] write_row;
    logic [63:0] write_mask;

    assign read_enable = ring_lit_rd_en[b] | reader_rd_en[b];
    assign read_row = ring_lit_rd_en[b] ? ring_lit_rd_row[b] : reader_rd_row[b];
    assign entry_hit = ring_wr_en & (ring_wr_entry[0] == b[2]);

    if (b % 4 == 3) begin : gen_last_word
      assign tail_hit = ring_tail_en & (ring_tail_entry[0] == b[2]);
      assign write_row = tail_hit ? ring_tail_entry[7:1] : ring_wr_entry[7:1];
      assign write_mask = tail_hit ? {{24{1'b1}}, 40'd0} : {24'd0, {40{1'b1}}};
    end else begin : gen_word
      assign tail_hit = 1'b0;
      assign write_row = ring_wr_entry[7:1];
      assign write_mask = {64{1'b1}};
    end

    assign write_enable = entry_hit | tail_hit;

    sce_sram_2p_128x64 u_bank (
      .clk(clk),
      .read_enable(read_enable),
      .read_row(read_row),
      .read_data(ring_bank_data[b]),
      .write_enable(write_enable),
      .write_row(write_row),
      .write_data(ring_wr_data[64 * (b % 4) +: 64]),
      .write_mask(write_mask)
    );
  end

  assign ring_lit_rd_data = ring_bank_data;

endmodule
