module clock_generator (
  input  logic        clk_tx,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        tx_rst_n,
  input  logic        cfg_rst_n,
  input  logic        resync_request,
  output logic        core_clk,
  output logic        clk_cfg,
  output logic        cfg_clk,
  output logic        phase_odd,
  output logic        tx_reset,
  output logic        cfg_reset_n_sync,
  output logic        cfg_reset,
  output logic        channel_reset,
  output logic        word_sync
);

  logic [1:0] phase;
  logic       tx_reset_n_sync;
  logic       cfg_reset_n_tx_sync;
  logic       cfg_reset_tx;
  logic       both_reset;
  logic [1:0] phase_next;
  logic       cfg_divider;
  logic       resync_pending;
  logic       resync_issue;
  logic       hold_tail;

  // root clock, scan clock in test mode
  clock_mux u_root_mux (
    .clk_a(clk_tx),
    .clk_b(scan_clk),
    .select(test_mode),
    .clk_out(core_clk)
  );

  // reset entry on the core clock
  reset_sync u_tx_reset_sync (
    .clk(core_clk),
    .rst_n(tx_rst_n),
    .rst_n_sync(tx_reset_n_sync)
  );

  reset_sync u_cfg_reset_tx_sync (
    .clk(core_clk),
    .rst_n(cfg_rst_n),
    .rst_n_sync(cfg_reset_n_tx_sync)
  );

  always_ff @(posedge core_clk) begin
    tx_reset <= !tx_reset_n_sync;
    cfg_reset_tx <= !cfg_reset_n_tx_sync;
  end

  // phase counter, held at 2 while both resets are asserted
  assign both_reset = tx_reset && cfg_reset_tx;
  assign phase_next = both_reset ? 2'd2 : phase + 2'd1;

  always_ff @(posedge core_clk) begin
    phase <= phase_next;
  end

  assign phase_odd = phase[0];

  // clk_cfg is high in cycles of phase 0 and 2, and low through the hold
  always_ff @(posedge core_clk) begin
    cfg_divider <= !both_reset && !phase_next[0];
  end

  clock_mux u_cfg_mux (
    .clk_a(cfg_divider),
    .clk_b(core_clk),
    .select(test_mode),
    .clk_out(clk_cfg)
  );

  assign cfg_clk = clk_cfg;

  // reset entry on clk_cfg
  reset_sync u_cfg_reset_sync (
    .clk(clk_cfg),
    .rst_n(cfg_rst_n),
    .rst_n_sync(cfg_reset_n_sync)
  );

  always_ff @(posedge clk_cfg) begin
    cfg_reset <= !cfg_reset_n_sync;
  end

  // resync request waits for a cycle of phase 0; either reset drops it
  assign resync_issue = resync_pending && (phase_next == 2'd0);

  always_ff @(posedge core_clk) begin
    if (tx_reset || cfg_reset_tx) begin
      resync_pending <= 1'b0;
    end else if (resync_request) begin
      resync_pending <= 1'b1;
    end else if (resync_issue) begin
      resync_pending <= 1'b0;
    end
  end

  // word_sync stays high through the hold and up to the first cycle of phase 0 after it
  always_ff @(posedge core_clk) begin
    hold_tail <= both_reset || (hold_tail && (phase_next != 2'd0));
    word_sync <= both_reset || hold_tail || resync_issue;
  end

  // partition reset, one register beside the partitions
  always_ff @(posedge core_clk) begin
    channel_reset <= tx_reset;
  end

endmodule
