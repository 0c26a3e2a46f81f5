module offset_limit_miter
  import dac_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 row_valid,
  input  logic                                 row_first,
  input  logic [2:0]                           row_rotate,
  input  logic [ROW_SAMPLES*SAMPLE_WIDTH-1:0]  row_data,
  input  logic [3:0]                           cfg_scale,
  input  logic [SUBLANES*OFFSET_WIDTH-1:0]     cfg_offset
);

  localparam int OUTPUT_WIDTH = 8 + ROW_SAMPLES*SAMPLE_WIDTH + 4 + SUBLANES*OFFSET_WIDTH;

  logic [OUTPUT_WIDTH-1:0] reference_outputs;
  logic [OUTPUT_WIDTH-1:0] mutant_outputs;

  channel_input u_reference (
    .clk(clk),
    .rst(rst),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_rotate(row_rotate),
    .row_data(row_data),
    .cfg_scale(cfg_scale),
    .cfg_offset(cfg_offset),
    .valid(reference_outputs[0]),
    .overlap_first(reference_outputs[1]),
    .overlap_second(reference_outputs[2]),
    .tail_first_load(reference_outputs[3]),
    .tail_second_load(reference_outputs[4]),
    .rotate(reference_outputs[7:5]),
    .data(reference_outputs[8 +: ROW_SAMPLES*SAMPLE_WIDTH]),
    .block_scale(reference_outputs[8 + ROW_SAMPLES*SAMPLE_WIDTH +: 4]),
    .block_offset(reference_outputs[12 + ROW_SAMPLES*SAMPLE_WIDTH +: SUBLANES*OFFSET_WIDTH])
  );

  channel_input_mutant u_mutant (
    .clk(clk),
    .rst(rst),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_rotate(row_rotate),
    .row_data(row_data),
    .cfg_scale(cfg_scale),
    .cfg_offset(cfg_offset),
    .valid(mutant_outputs[0]),
    .overlap_first(mutant_outputs[1]),
    .overlap_second(mutant_outputs[2]),
    .tail_first_load(mutant_outputs[3]),
    .tail_second_load(mutant_outputs[4]),
    .rotate(mutant_outputs[7:5]),
    .data(mutant_outputs[8 +: ROW_SAMPLES*SAMPLE_WIDTH]),
    .block_scale(mutant_outputs[8 + ROW_SAMPLES*SAMPLE_WIDTH +: 4]),
    .block_offset(mutant_outputs[12 + ROW_SAMPLES*SAMPLE_WIDTH +: SUBLANES*OFFSET_WIDTH])
  );

  always_comb begin
    assert (reference_outputs == mutant_outputs);
  end

endmodule
