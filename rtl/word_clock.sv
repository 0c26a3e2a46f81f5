module word_clock (
  input  logic clk_tx,
  input  logic test_mode,
  input  logic word_sync,
  output logic clk_dac,
  output logic dac_clk,
  output logic word_stage,
  output logic word_flush
);

  logic        word_sync_q;
  logic        word_sync_last;
  logic        hold;
  logic [1:0]  word_phase;
  logic [1:0]  word_phase_next;
  logic        forward_enable;
  logic        forward_enable_next;
  logic        clk_dac_divider;
  logic        clk_dac_out_divider;

  // phase counter, loaded with 2 two edges after the top's phase 0
  assign word_phase_next = word_sync_q ? 2'd2 : word_phase + 2'd1;

  // word_sync in two cycles running means both resets hold the clocks
  assign hold = word_sync_q & word_sync_last;

  always_comb begin
    if (hold) begin
      forward_enable_next = 1'b0;
    end else if (word_phase_next == 2'd0) begin
      forward_enable_next = 1'b1;
    end else begin
      forward_enable_next = forward_enable;
    end
  end

  // the forwarded clock uses the flag as it stood before this edge, so after
  // a hold it rises three cycles after the first clk_dac edge, once the word
  // register holds an idle word
  always_ff @(posedge clk_tx) begin
    word_sync_q <= word_sync;
    word_sync_last <= word_sync_q;
    word_phase <= word_phase_next;
    forward_enable <= forward_enable_next;
    clk_dac_divider <= ~word_phase_next[1];
    clk_dac_out_divider <= forward_enable & ~hold & (word_phase_next == 2'd3 || word_phase_next == 2'd0);
  end

  // word edge and flush, one cycle ahead of the edge they act on
  always_ff @(posedge clk_tx) begin
    word_stage <= ~word_sync & (word_phase_next == 2'd2);
    word_flush <= word_sync & (word_phase_next != 2'd1);
  end

  clock_mux u_clk_dac_mux (
    .clk_a(clk_dac_divider),
    .clk_b(clk_tx),
    .select(test_mode),
    .clk_out(clk_dac)
  );

  clock_mux u_clk_dac_out_mux (
    .clk_a(clk_dac_out_divider),
    .clk_b(clk_tx),
    .select(test_mode),
    .clk_out(dac_clk)
  );

endmodule
