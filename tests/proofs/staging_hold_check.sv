module staging_hold_check
  import dac_pkg::*;
(
  input  logic                               clk_tx,
  input  logic                               word_sync,
  input  logic                               rst,
  input  logic                               word_take,
  input  logic                               word_first,
  input  logic [OFFSET_WIDTH-1:0]            word_offset,
  input  logic [WORD_SAMPLES*CODE_WIDTH-1:0] word
);

  localparam int WORD_BITS = WORD_SAMPLES * CODE_WIDTH;

  logic                  clk_dac;
  logic                  dac_clk;
  logic                  word_stage;
  logic                  word_flush;
  logic [WORD_BITS-1:0]  staged;

  word_clock u_word_clock (
    .clk_tx(clk_tx),
    .test_mode(1'b0),
    .word_sync(word_sync),
    .clk_dac(clk_dac),
    .dac_clk(dac_clk),
    .word_stage(word_stage),
    .word_flush(word_flush)
  );

  // staging registers behind their gate, with reset, resync and data free at every step
  skew_delay_line u_skew_delay_line (
    .clk(clk_tx),
    .rst(rst),
    .test_enable(1'b0),
    .word_stage(word_stage),
    .word_take(word_take),
    .word_first(word_first),
    .word_offset(word_offset),
    .word(word),
    .staged(staged)
  );

  // history of the last edges. The word clock starts in any state, and its divider and
  // stage flag agree with the phase after one edge, so the checks start at the fourth.
  logic [2:0] edges = 3'd0;
  logic       word_clock_before;
  logic       loaded;
  logic       word_edge_before;
  logic       word_edge_earlier;
  logic       word_edge;
  logic       flushed = 1'b0;

  assign word_edge = clk_dac & ~word_clock_before;

  always_ff @(posedge clk_tx) begin
    word_clock_before <= clk_dac;
    loaded <= word_stage;
    word_edge_before <= word_edge;
    word_edge_earlier <= word_edge_before;
    if (edges == 3'd4 && word_flush) begin
      flushed <= 1'b1;
    end
    if (edges != 3'd4) begin
      edges <= edges + 3'd1;
    end
  end

  // values at the previous solver step. read_slang has no global clock, so each bit passes
  // through a register on it that the Verilog frontend reads.
  logic                  clk_tx_previous;
  logic [WORD_BITS-1:0]  staged_previous;
  logic                  core_edge;
  logic                  reloaded;

  previous_step u_clk_tx_step (
    .value(clk_tx),
    .previous(clk_tx_previous)
  );

  for (genvar position = 0; position < WORD_BITS; position++) begin : staged_step
    previous_step u_step (
      .value(staged[position]),
      .previous(staged_previous[position])
    );
  end

  assign core_edge = clk_tx & ~clk_tx_previous;
  assign reloaded = (staged != staged_previous);

  // a staging load never falls on a rising word clock or on the core edge after one
  always_comb begin
    if (edges == 3'd4 && loaded) begin
      assert (!word_edge);
      assert (!word_edge_before);
`ifdef THREE_EDGES
      assert (!word_edge_earlier);
`endif
    end
  end

  // the gated staging registers change only at a core edge that found word_stage set
  always_comb begin
    if (edges == 3'd4 && reloaded) begin
      assert (core_edge);
      assert (loaded);
      assert (!word_edge);
      assert (!word_edge_before);
`ifdef THREE_EDGES
      assert (!word_edge_earlier);
`endif
    end
  end

  // a load after settling and one after a resync, so that the proof above is not vacuous
  always_comb begin
    cover (edges == 3'd4 && reloaded);
    cover (edges == 3'd4 && reloaded && flushed);
  end

endmodule
