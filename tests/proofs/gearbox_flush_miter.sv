module gearbox_flush_miter
  import dac_pkg::*;
(
  input  logic                                        clk_tx,
  input  logic                                        test_mode,
  input  logic                                        word_sync,
  input  logic                                        rst,
  input  logic                                        code_valid,
  input  logic                                        code_first,
  input  logic [OFFSET_WIDTH-1:0]                     code_offset,
  input  logic [ROW_SAMPLES/SUBLANES*CODE_WIDTH-1:0]  codes
);

  localparam int WORD_BITS = WORD_SAMPLES * CODE_WIDTH;

  logic                     clk_dac;
  logic                     dac_clk;
  logic                     word_stage;
  logic                     word_flush;

  logic                     reference_take;
  logic                     reference_first;
  logic [OFFSET_WIDTH-1:0]  reference_offset;
  logic [WORD_BITS-1:0]     reference_word;
  logic                     mutant_take;
  logic                     mutant_first;
  logic [OFFSET_WIDTH-1:0]  mutant_offset;
  logic [WORD_BITS-1:0]     mutant_word;

  word_clock u_word_clock (
    .clk_tx(clk_tx),
    .test_mode(test_mode),
    .word_sync(word_sync),
    .clk_dac(clk_dac),
    .dac_clk(dac_clk),
    .word_stage(word_stage),
    .word_flush(word_flush)
  );

  // test_enable is scan_en, held low because the miter compares the functional mode. In scan
  // shift it holds every gate open and the buffers carry no words.
  gearbox u_reference (
    .clk(clk_tx),
    .rst(rst),
    .test_enable(1'b0),
    .word_stage(word_stage),
    .word_flush(word_flush),
    .code_valid(code_valid),
    .code_first(code_first),
    .code_offset(code_offset),
    .codes(codes),
    .word_take(reference_take),
    .word_first(reference_first),
    .word_offset(reference_offset),
    .word(reference_word)
  );

  gearbox_mutant u_mutant (
    .clk(clk_tx),
    .rst(rst),
    .test_enable(1'b0),
    .word_stage(word_stage),
    .word_flush(word_flush),
    .code_valid(code_valid),
    .code_first(code_first),
    .code_offset(code_offset),
    .codes(codes),
    .word_take(mutant_take),
    .word_first(mutant_first),
    .word_offset(mutant_offset),
    .word(mutant_word)
  );

  // the skew delay line reads the block marker and offset only with a take
  always_comb begin
    assert (reference_take == mutant_take);
    assert (reference_word == mutant_word);
    assert ((reference_take && reference_first) == (mutant_take && mutant_first));
    assert (!(reference_take && reference_first) || reference_offset == mutant_offset);
  end

endmodule
