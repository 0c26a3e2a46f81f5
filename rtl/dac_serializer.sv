module dac_serializer
  import dac_pkg::*;
(
  input  logic                    clk_tx,
  input  logic                    tx_rst_n,
  input  logic                    cfg_rst_n,
  input  logic                    in_valid,
  input  logic                    in_start,
  input  logic [2047:0]           in_data,
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [7:0]              axi_awaddr,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [7:0]              axi_araddr,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,
  output logic                    cfg_clk,
  input  logic                    scan_clk,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,
  output logic [WORD_WIDTH-1:0]   dac0_data,
  output logic                    dac0_clk,
  output logic [WORD_WIDTH-1:0]   dac1_data,
  output logic                    dac1_clk,
  output logic [WORD_WIDTH-1:0]   dac2_data,
  output logic                    dac2_clk,
  output logic [WORD_WIDTH-1:0]   dac3_data,
  output logic                    dac3_clk
);

  logic                  core_clk;
  logic                  clk_cfg;
  logic                  phase_odd;
  logic                  tx_reset;
  logic                  cfg_reset_n_sync;
  logic                  cfg_reset;
  logic                  channel_reset;
  logic                  word_sync;

  logic [2047:0]         entry_data;
  logic [7:0][2:0]       rotate_select;
  logic                  entry_write;
  logic [5:0]            entry_address;
  logic                  entry_set;
  logic                  entry_last;
  logic                  block_open;
  logic                  write_set;
  logic                  early_start_event;
  logic                  dropped_entry_event;
  logic [7:0][255:0]     bank_data;

  logic [3:0]            row_valid;
  logic [3:0]            row_first;
  logic [3:0][2:0]       row_rotate;
  logic [3:0][511:0]     row_data;

  logic [3:0][3:0]       channel_scale;
  logic [3:0][15:0]      channel_offset;
  logic                  resync_pulse;
  logic [3:0][3:0]       cfg_scale;
  logic [3:0][15:0]      cfg_offset;
  logic                  resync_request;
  logic [1:0]            status_events;

  // clocks and resets
  clock_generator u_clock_generator (
    .clk_tx(clk_tx),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .tx_rst_n(tx_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .resync_request(resync_request),
    .core_clk(core_clk),
    .clk_cfg(clk_cfg),
    .cfg_clk(cfg_clk),
    .phase_odd(phase_odd),
    .tx_reset(tx_reset),
    .cfg_reset_n_sync(cfg_reset_n_sync),
    .cfg_reset(cfg_reset),
    .channel_reset(channel_reset),
    .word_sync(word_sync)
  );

  // write side
  input_port u_input_port (
    .clk(core_clk),
    .reset(tx_reset),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_data(in_data),
    .entry_data(entry_data),
    .rotate_select(rotate_select),
    .entry_write(entry_write),
    .entry_address(entry_address),
    .entry_set(entry_set),
    .entry_last(entry_last),
    .block_open(block_open),
    .write_set(write_set),
    .early_start_event(early_start_event),
    .dropped_entry_event(dropped_entry_event)
  );

  write_rotator u_write_rotator (
    .entry_data(entry_data),
    .rotate_select(rotate_select),
    .bank_data(bank_data)
  );

  corner_turn u_corner_turn (
    .clk(core_clk),
    .reset(tx_reset),
    .entry_write(entry_write),
    .entry_address(entry_address),
    .entry_set(entry_set),
    .entry_last(entry_last),
    .block_open(block_open),
    .write_set(write_set),
    .bank_data(bank_data),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_rotate(row_rotate),
    .row_data(row_data)
  );

  // management
  axi_regfile u_axi_regfile (
    .clk(clk_cfg),
    .reset_n_sync(cfg_reset_n_sync),
    .reset(cfg_reset),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .status_events(status_events),
    .channel_scale(channel_scale),
    .channel_offset(channel_offset),
    .resync_pulse(resync_pulse)
  );

  config_shadow u_config_shadow (
    .clk(core_clk),
    .phase_odd(phase_odd),
    .channel_scale(channel_scale),
    .channel_offset(channel_offset),
    .resync_pulse(resync_pulse),
    .early_start_event(early_start_event),
    .dropped_entry_event(dropped_entry_event),
    .cfg_scale(cfg_scale),
    .cfg_offset(cfg_offset),
    .resync_request(resync_request),
    .status_events(status_events)
  );

  // top scan chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // channel partitions, XI XQ YI YQ
  dac_channel u_channel0 (
    .clk_tx(core_clk),
    .tx_rst(channel_reset),
    .word_sync(word_sync),
    .row_valid(row_valid[0]),
    .row_first(row_first[0]),
    .row_rotate(row_rotate[0]),
    .row_data(row_data[0]),
    .cfg_scale(cfg_scale[0]),
    .cfg_offset(cfg_offset[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .dac_data(dac0_data),
    .dac_clk(dac0_clk)
  );

  dac_channel u_channel1 (
    .clk_tx(core_clk),
    .tx_rst(channel_reset),
    .word_sync(word_sync),
    .row_valid(row_valid[1]),
    .row_first(row_first[1]),
    .row_rotate(row_rotate[1]),
    .row_data(row_data[1]),
    .cfg_scale(cfg_scale[1]),
    .cfg_offset(cfg_offset[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .dac_data(dac1_data),
    .dac_clk(dac1_clk)
  );

  dac_channel u_channel2 (
    .clk_tx(core_clk),
    .tx_rst(channel_reset),
    .word_sync(word_sync),
    .row_valid(row_valid[2]),
    .row_first(row_first[2]),
    .row_rotate(row_rotate[2]),
    .row_data(row_data[2]),
    .cfg_scale(cfg_scale[2]),
    .cfg_offset(cfg_offset[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .dac_data(dac2_data),
    .dac_clk(dac2_clk)
  );

  dac_channel u_channel3 (
    .clk_tx(core_clk),
    .tx_rst(channel_reset),
    .word_sync(word_sync),
    .row_valid(row_valid[3]),
    .row_first(row_first[3]),
    .row_rotate(row_rotate[3]),
    .row_data(row_data[3]),
    .cfg_scale(cfg_scale[3]),
    .cfg_offset(cfg_offset[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32]),
    .dac_data(dac3_data),
    .dac_clk(dac3_clk)
  );

endmodule
