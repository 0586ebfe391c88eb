// Column stage of the four buses
module sce_column_stage
  import sce_top_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Dispatch bus, running east
  input  logic disp_in_valid,
  input  logic [2:0] disp_in_slice,
  input  block_beat_t disp_in_beat,
  output logic disp_out_valid,
  output logic [2:0] disp_out_slice,
  output block_beat_t disp_out_beat,

  // Fill bus, running west
  input  logic fill_in_valid,
  input  logic [2:0] fill_in_slice,
  input  fill_beat_t fill_in_beat,
  output logic fill_out_valid,
  output logic [2:0] fill_out_slice,
  output fill_beat_t fill_out_beat,

  // Output bus, merging west
  input  logic outb_in_valid,
  input  output_beat_t outb_in_beat,
  output logic outb_out_valid,
  output output_beat_t outb_out_beat,

  // Spill bus, merging east
  input  logic spill_in_valid,
  input  spill_beat_t spill_in_beat,
  output logic spill_out_valid,
  output spill_beat_t spill_out_beat,

  // Credits and slot releases for the two slices, straight from the ends of the spine
  input  logic [SLICES-1:0] out_credit,
  input  logic [SLICES-1:0] spill_credit,
  input  logic [SLICES-1:0] req_credit,
  input  logic release_valid,
  input  logic [2:0] release_slice,
  input  logic [2:0] release_slot,

  // Status of the two slices toward the west end
  output status_lane_t north_status,
  output status_lane_t south_status,

  // Slice requests toward the east end
  input  request_lane_t [SLICES-1:0] request_in,
  output request_lane_t [SLICES-1:0] request_out,

  // The two slices of the column
  output slice_in_t to_north,
  output slice_in_t to_south,
  input  slice_out_t from_north,
  input  slice_out_t from_south
);

  localparam int NORTH = 2 * COLUMN;
  localparam int SOUTH = 2 * COLUMN + 1;

  // Slices east and west of this column
  function automatic logic [SLICES-1:0] slices_east();
    logic [SLICES-1:0] mask;
    for (int k = 0; k < SLICES; k++) begin
      mask[k] = (slice_column(k) > COLUMN);
    end
    return mask;
  endfunction

  function automatic logic [SLICES-1:0] slices_west();
    logic [SLICES-1:0] mask;
    for (int k = 0; k < SLICES; k++) begin
      mask[k] = (slice_column(k) < COLUMN);
    end
    return mask;
  endfunction

  localparam logic [SLICES-1:0] EAST = slices_east();
  localparam logic [SLICES-1:0] WEST = slices_west();

  logic disp_north_valid;
  logic disp_south_valid;
  logic fill_north_valid;
  logic fill_south_valid;
  logic [2:0] north_credits_q;
  logic [2:0] south_credits_q;
  logic release_north_q;
  logic release_south_q;
  logic [2:0] release_slot_q;

  // Dispatch bus
  sce_broadcast_stage #(
    .WIDTH(BLOCK_BEAT_BITS),
    .NORTH_SLICE(NORTH),
    .SOUTH_SLICE(SOUTH),
    .BEYOND(EAST)
  ) u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(disp_in_valid),
    .in_slice(disp_in_slice),
    .in_payload(disp_in_beat),
    .pass_valid(disp_out_valid),
    .pass_slice(disp_out_slice),
    .payload(disp_out_beat),
    .north_valid(disp_north_valid),
    .south_valid(disp_south_valid)
  );

  // Fill bus
  sce_broadcast_stage #(
    .WIDTH(FILL_BEAT_BITS),
    .NORTH_SLICE(NORTH),
    .SOUTH_SLICE(SOUTH),
    .BEYOND(WEST)
  ) u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(fill_in_valid),
    .in_slice(fill_in_slice),
    .in_payload(fill_in_beat),
    .pass_valid(fill_out_valid),
    .pass_slice(fill_out_slice),
    .payload(fill_out_beat),
    .north_valid(fill_north_valid),
    .south_valid(fill_south_valid)
  );

  // Output bus
  sce_merge_stage #(
    .WIDTH(OUTPUT_BEAT_BITS)
  ) u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .north_valid(from_north.out_valid),
    .north_payload(from_north.out),
    .south_valid(from_south.out_valid),
    .south_payload(from_south.out),
    .in_valid(outb_in_valid),
    .in_payload(outb_in_beat),
    .out_valid(outb_out_valid),
    .out_payload(outb_out_beat)
  );

  // Spill bus
  sce_merge_stage #(
    .WIDTH(SPILL_BEAT_BITS)
  ) u_spill (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .north_valid(from_north.spill_valid),
    .north_payload(from_north.spill),
    .south_valid(from_south.spill_valid),
    .south_payload(from_south.spill),
    .in_valid(spill_in_valid),
    .in_payload(spill_in_beat),
    .out_valid(spill_out_valid),
    .out_payload(spill_out_beat)
  );

  // Register the credits, releases, status and requests of the slices. These lanes need no
  // reset: both ends are held in reset for longer than a lane takes to carry their reset values.
  always_ff @(posedge clk) begin
    north_credits_q <= {out_credit[NORTH], spill_credit[NORTH], req_credit[NORTH]};
    south_credits_q <= {out_credit[SOUTH], spill_credit[SOUTH], req_credit[SOUTH]};
    release_north_q <= release_valid & (release_slice == 3'(NORTH));
    release_south_q <= release_valid & (release_slice == 3'(SOUTH));
    release_slot_q <= release_slot;
    north_status <= from_north.status;
    south_status <= from_south.status;
  end

  // Step the requests east, in step with the spill bus, so that a fill request never passes the spill before it
  for (genvar k = 0; k < SLICES; k++) begin : gen_request
    if (k == NORTH || k == SOUTH) begin : gen_own
      always_ff @(posedge clk) begin
        request_out[k] <= (k == NORTH) ? from_north.request : from_south.request;
      end
    end else if (slice_column(k) < COLUMN) begin : gen_pass
      always_ff @(posedge clk) begin
        request_out[k] <= request_in[k];
      end
    end else begin : gen_none
      assign request_out[k] = '0;
    end
  end

  // Drive the two slices from the column registers
  always_comb begin
    to_north = '0;
    to_north.blk_valid = disp_north_valid;
    to_north.blk = disp_out_beat;
    to_north.fill_valid = fill_north_valid;
    to_north.fill = fill_out_beat;
    to_north.out_credit = north_credits_q[2];
    to_north.spill_credit = north_credits_q[1];
    to_north.req_credit = north_credits_q[0];
    to_north.release_valid = release_north_q;
    to_north.release_slot = release_slot_q;

    to_south = '0;
    to_south.blk_valid = disp_south_valid;
    to_south.blk = disp_out_beat;
    to_south.fill_valid = fill_south_valid;
    to_south.fill = fill_out_beat;
    to_south.out_credit = south_credits_q[2];
    to_south.spill_credit = south_credits_q[1];
    to_south.req_credit = south_credits_q[0];
    to_south.release_valid = release_south_q;
    to_south.release_slot = release_slot_q;
  end

endmodule
