module staging_hold_check (
  input  logic clk_tx,
  input  logic word_sync
);

  logic clk_dac;
  logic dac_clk;
  logic word_stage;
  logic word_flush;

  word_clock u_word_clock (
    .clk_tx(clk_tx),
    .test_mode(1'b0),
    .word_sync(word_sync),
    .clk_dac(clk_dac),
    .dac_clk(dac_clk),
    .word_stage(word_stage),
    .word_flush(word_flush)
  );

  // history of the last edges. The word clock starts in any state, and its divider and
  // stage flag agree with the phase after one edge, so the checks start at the fourth.
  logic [2:0] edges = 3'd0;
  logic       word_clock_before;
  logic       loaded;
  logic       word_edge_before;
  logic       word_edge_earlier;
  logic       word_edge;

  assign word_edge = clk_dac & ~word_clock_before;

  always_ff @(posedge clk_tx) begin
    word_clock_before <= clk_dac;
    loaded <= word_stage;
    word_edge_before <= word_edge;
    word_edge_earlier <= word_edge_before;
    if (edges != 3'd4) begin
      edges <= edges + 3'd1;
    end
  end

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

endmodule
