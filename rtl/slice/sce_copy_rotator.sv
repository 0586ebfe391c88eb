// Lane rotator
module sce_copy_rotator #(
  parameter int LANES = 32,
  parameter int WIDTH = 8
) (
  input  logic [LANES*WIDTH-1:0] data_in,
  input  logic [$clog2(LANES)-1:0] amount,
  output logic [LANES*WIDTH-1:0] data_out
);

  localparam int STAGES = $clog2(LANES);

  logic [STAGES:0][LANES*WIDTH-1:0] stage;

  assign stage[0] = data_in;

  // Rotate toward higher lanes, one amount bit per stage
  for (genvar s = 0; s < STAGES; s++) begin : gen_stage
    for (genvar k = 0; k < LANES; k++) begin : gen_lane
      assign stage[s + 1][k * WIDTH +: WIDTH] = amount[s]
                                              ? stage[s][((k - (1 << s) + LANES) % LANES) * WIDTH +: WIDTH]
                                              : stage[s][k * WIDTH +: WIDTH];
    end
  end

  assign data_out = stage[STAGES];

endmodule
