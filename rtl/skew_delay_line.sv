module skew_delay_line
  import dac_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 test_enable,
  input  logic                                 word_stage,
  input  logic                                 word_take,
  input  logic                                 word_first,
  input  logic [OFFSET_WIDTH-1:0]              word_offset,
  input  logic [WORD_SAMPLES*CODE_WIDTH-1:0]   word,
  output logic [WORD_SAMPLES*CODE_WIDTH-1:0]   staged
);

  localparam int WORD_BITS = WORD_SAMPLES * CODE_WIDTH;
  localparam int HISTORY_BITS = (DELAY_DEPTH - 1) * CODE_WIDTH;
  localparam int SELECT_WIDTH = (DELAY_DEPTH > 8) ? 4 : 3;

  logic [SELECT_WIDTH-1:0]           active_offset;
  logic [SELECT_WIDTH-1:0]           select;
  logic [SELECT_WIDTH-1:0]           shift;
  logic [HISTORY_BITS-1:0]           history;
  logic [WORD_BITS+HISTORY_BITS-1:0] extended;
  logic [WORD_BITS-1:0]              delayed;
  logic                              history_clk;
  logic                              stage_clk;

  // a new offset takes effect with the first word of its block; a reset
  // stages zero words, since the gearbox sends none while it is cleared
  always_comb begin
    if (rst) begin
      select = '0;
    end else if (word_take && word_first) begin
      select = word_offset[SELECT_WIDTH-1:0];
    end else begin
      select = active_offset;
    end
  end

  // last o samples of the previous word, then the first 31-o of this one
  assign shift = SELECT_WIDTH'(DELAY_DEPTH - 1) - select;
  assign extended = {word, history};
  assign delayed = WORD_BITS'(extended >> (CODE_WIDTH * shift));

  // the offset and history load at a word edge or in reset, the staged word at a word edge
  // alone, each on a clock gated by that condition (specification, Power)
  clock_gate u_history_gate (
    .clk(clk),
    .enable(rst | word_stage),
    .test_enable(test_enable),
    .gclk(history_clk)
  );

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(word_stage),
    .test_enable(test_enable),
    .gclk(stage_clk)
  );

  always_ff @(posedge history_clk) begin
    if (rst) begin
      active_offset <= '0;
      history <= '0;
    end else begin
      active_offset <= select;
      history <= word[WORD_BITS-1 -: HISTORY_BITS];
    end
  end

  // loaded only where word_phase becomes 3, so it is steady at every clk_dac edge
  always_ff @(posedge stage_clk) begin
    staged <= delayed;
  end

endmodule
