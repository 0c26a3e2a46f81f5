module read_rotator
  import dac_pkg::*;
(
  input  logic [2:0]                           rotate,
  input  logic [ROW_SAMPLES*SAMPLE_WIDTH-1:0]  banked,
  output logic [ROW_SAMPLES*SAMPLE_WIDTH-1:0]  ordered
);

  localparam int GROUP_BITS = 4 * SAMPLE_WIDTH;
  localparam int ROW_BITS = ROW_SAMPLES * SAMPLE_WIDTH;

  logic [ROW_BITS-1:0] first_stage;
  logic [ROW_BITS-1:0] second_stage;

  // group g of the row sits in bank (g + rotate) mod 8
  assign first_stage = rotate[0] ? {banked[GROUP_BITS-1:0], banked[ROW_BITS-1:GROUP_BITS]} : banked;
  assign second_stage = rotate[1] ? {first_stage[2*GROUP_BITS-1:0], first_stage[ROW_BITS-1:2*GROUP_BITS]} : first_stage;
  assign ordered = rotate[2] ? {second_stage[4*GROUP_BITS-1:0], second_stage[ROW_BITS-1:4*GROUP_BITS]} : second_stage;

endmodule
