module dac_channel
  import dac_pkg::*;
(
  input  logic                            clk_tx,
  input  logic                            tx_rst,
  input  logic                            word_sync,
  input  logic                            row_valid,
  input  logic                            row_first,
  input  logic [2:0]                      row_rotate,
  input  logic [511:0]                    row_data,
  input  logic [3:0]                      cfg_scale,
  input  logic [15:0]                     cfg_offset,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [CHANNEL_SCAN_CHAINS-1:0]  scan_in,
  output logic [CHANNEL_SCAN_CHAINS-1:0]  scan_out,
  output logic [WORD_WIDTH-1:0]           dac_data,
  output logic                            dac_clk
);

  localparam int ROW_BITS = ROW_SAMPLES * SAMPLE_WIDTH;
  localparam int SUM_WIDTH = SAMPLE_WIDTH + 1;
  localparam int ROW_CODES = ROW_SAMPLES / SUBLANES;
  localparam int LANE_BITS = WORD_SAMPLES * CODE_WIDTH;

  logic                              rst;

  logic                              input_valid;
  logic                              overlap_first;
  logic                              overlap_second;
  logic                              tail_first_load;
  logic                              tail_second_load;
  logic [2:0]                        input_rotate;
  logic [ROW_BITS-1:0]               input_data;
  logic [3:0]                        block_scale;
  logic [SUBLANES*OFFSET_WIDTH-1:0]  block_offset;
  logic [ROW_BITS-1:0]               ordered;

  logic                              sum_valid;
  logic                              sum_first;
  logic [ROW_SAMPLES*SUM_WIDTH-1:0]  sum;

  logic                              code_valid;
  logic                              code_first;
  logic [ROW_SAMPLES*CODE_WIDTH-1:0] codes;

  logic                              clk_dac;
  logic                              word_stage;
  logic                              word_flush;
  logic [WORD_WIDTH-1:0]             staged;

  // the top's registered tx reset, registered once more here
  always_ff @(posedge clk_tx) begin
    rst <= tx_rst;
  end

  channel_input u_channel_input (
    .clk(clk_tx),
    .rst(rst),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_rotate(row_rotate),
    .row_data(row_data),
    .cfg_scale(cfg_scale),
    .cfg_offset(cfg_offset),
    .valid(input_valid),
    .overlap_first(overlap_first),
    .overlap_second(overlap_second),
    .tail_first_load(tail_first_load),
    .tail_second_load(tail_second_load),
    .rotate(input_rotate),
    .data(input_data),
    .block_scale(block_scale),
    .block_offset(block_offset)
  );

  read_rotator u_read_rotator (
    .rotate(input_rotate),
    .banked(input_data),
    .ordered(ordered)
  );

  overlap_add u_overlap_add (
    .clk(clk_tx),
    .rst(rst),
    .test_enable(scan_en),
    .valid(input_valid),
    .overlap_first(overlap_first),
    .overlap_second(overlap_second),
    .tail_first_load(tail_first_load),
    .tail_second_load(tail_second_load),
    .ordered(ordered),
    .sum_valid(sum_valid),
    .sum_first(sum_first),
    .sum(sum)
  );

  sample_scaler u_sample_scaler (
    .clk(clk_tx),
    .rst(rst),
    .sum_valid(sum_valid),
    .sum_first(sum_first),
    .scale(block_scale),
    .sum(sum),
    .code_valid(code_valid),
    .code_first(code_first),
    .codes(codes)
  );

  word_clock u_word_clock (
    .clk_tx(clk_tx),
    .test_mode(test_mode),
    .word_sync(word_sync),
    .clk_dac(clk_dac),
    .dac_clk(dac_clk),
    .word_stage(word_stage),
    .word_flush(word_flush)
  );

  // one band per sub-lane: samples 4m+p of each row
  for (genvar lane = 0; lane < SUBLANES; lane++) begin : sublane
    logic [ROW_CODES*CODE_WIDTH-1:0]  lane_codes;
    logic                             word_take;
    logic                             word_first;
    logic [OFFSET_WIDTH-1:0]          word_offset;
    logic [LANE_BITS-1:0]             word;

    for (genvar index = 0; index < ROW_CODES; index++) begin : pick
      assign lane_codes[CODE_WIDTH*index +: CODE_WIDTH] = codes[CODE_WIDTH*(SUBLANES*index+lane) +: CODE_WIDTH];
    end

    gearbox u_gearbox (
      .clk(clk_tx),
      .rst(rst),
      .test_enable(scan_en),
      .word_stage(word_stage),
      .word_flush(word_flush),
      .code_valid(code_valid),
      .code_first(code_first),
      .code_offset(block_offset[OFFSET_WIDTH*lane +: OFFSET_WIDTH]),
      .codes(lane_codes),
      .word_take(word_take),
      .word_first(word_first),
      .word_offset(word_offset),
      .word(word)
    );

    skew_delay_line u_skew_delay_line (
      .clk(clk_tx),
      .rst(rst),
      .test_enable(scan_en),
      .word_stage(word_stage),
      .word_take(word_take),
      .word_first(word_first),
      .word_offset(word_offset),
      .word(word),
      .staged(staged[LANE_BITS*lane +: LANE_BITS])
    );
  end

  word_register u_word_register (
    .clk_dac(clk_dac),
    .staged(staged),
    .word(dac_data)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
