module resync_pending_miter (
  input  logic clk_tx,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic tx_rst_n,
  input  logic cfg_rst_n,
  input  logic resync_request
);

  logic [7:0] reference_top;
  logic [7:0] mutant_top;
  logic       reference_sync;
  logic       mutant_sync;
  logic       reference_core_clk;
  logic       mutant_core_clk;
  logic [3:0] reference_channel;
  logic [3:0] mutant_channel;

  clock_generator u_reference (
    .clk_tx(clk_tx),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .tx_rst_n(tx_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .resync_request(resync_request),
    .core_clk(reference_core_clk),
    .clk_cfg(reference_top[0]),
    .cfg_clk(reference_top[1]),
    .phase_odd(reference_top[2]),
    .tx_reset(reference_top[3]),
    .cfg_reset_n_sync(reference_top[4]),
    .cfg_reset(reference_top[5]),
    .channel_reset(reference_top[6]),
    .word_sync(reference_sync)
  );

  clock_generator_mutant u_mutant (
    .clk_tx(clk_tx),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .tx_rst_n(tx_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .resync_request(resync_request),
    .core_clk(mutant_core_clk),
    .clk_cfg(mutant_top[0]),
    .cfg_clk(mutant_top[1]),
    .phase_odd(mutant_top[2]),
    .tx_reset(mutant_top[3]),
    .cfg_reset_n_sync(mutant_top[4]),
    .cfg_reset(mutant_top[5]),
    .channel_reset(mutant_top[6]),
    .word_sync(mutant_sync)
  );

  assign reference_top[7] = reference_core_clk;
  assign mutant_top[7] = mutant_core_clk;

  // word_sync reaches nothing in a partition but its word clock, and all four are alike
  word_clock u_reference_channel (
    .clk_tx(reference_core_clk),
    .test_mode(test_mode),
    .word_sync(reference_sync),
    .clk_dac(reference_channel[0]),
    .dac_clk(reference_channel[1]),
    .word_stage(reference_channel[2]),
    .word_flush(reference_channel[3])
  );

  word_clock u_mutant_channel (
    .clk_tx(mutant_core_clk),
    .test_mode(test_mode),
    .word_sync(mutant_sync),
    .clk_dac(mutant_channel[0]),
    .dac_clk(mutant_channel[1]),
    .word_stage(mutant_channel[2]),
    .word_flush(mutant_channel[3])
  );

  always_comb begin
    assert (reference_top == mutant_top);
    assert (reference_channel == mutant_channel);
  end

endmodule
