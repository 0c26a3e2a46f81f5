module dac_serializer_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dac_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4453_0003;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_PARAMS = 8'h0C;
  localparam logic [7:0] ADDRESS_CHANNEL = 8'h10;
  localparam logic [31:0] CHANNEL_DEFAULT = 32'h0000_0008;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int NEVER = 32'h3fff_ffff;
  localparam logic [7:0] IDLE_CODE = 8'h80;
  localparam logic [991:0] IDLE_WORD = {124{IDLE_CODE}};
  localparam int CASE_CYCLES_MAX = 16384;
  localparam int CASE_SLOTS_MAX = 4096;
  localparam int CASE_BLOCKS_MAX = 256;

  // ports
  logic clk_tx = 1'b0;
  logic tx_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_start = 1'b0;
  logic [2047:0] in_data = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b1;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [7:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic cfg_clk;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic [991:0] dac0_data;
  logic [991:0] dac1_data;
  logic [991:0] dac2_data;
  logic [991:0] dac3_data;
  logic dac0_clk;
  logic dac1_clk;
  logic dac2_clk;
  logic dac3_clk;

  dac_serializer dut (.*);

  logic [991:0] dac_data [4];
  logic [3:0] dac_clk;

  assign dac_data[0] = dac0_data;
  assign dac_data[1] = dac1_data;
  assign dac_data[2] = dac2_data;
  assign dac_data[3] = dac3_data;
  assign dac_clk = {dac3_clk, dac2_clk, dac1_clk, dac0_clk};

  // the top's word-bus multicycle rests on this: while its forwarded clock runs, a word
  // changes only at the core edge that follows a rising edge of that clock. the idle word
  // taken after a hold, while the forwarded clock is still stopped, is the one exception.
  for (genvar c = 0; c < 4; c++) begin : word_timing
    logic [3:0] forwarded_history = 4'b0000;

    always @(posedge clk_tx) begin
      forwarded_history <= {forwarded_history[2:0], dac_clk[c]};
    end

    word_changes_after_forwarded_edge: assert property (@(posedge clk_tx) disable iff (test_mode !== 1'b0)
      ($changed(dac_data[c]) && (forwarded_history != 4'b0000)) |-> $past($rose(dac_clk[c])));
  end

  // run control
  string test_name = "";
  real period_ns = 0.888889;
  int errors = 0;
  int cycle = 0;
  int watchdog_cycles = 20000;
  bit finished = 1'b0;
  event tick;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s time %0t ns cycle %0d: %s", test_name, $time, cycle, message);
    end
  endfunction

  // both resets fall before the first clock edge, as at power-up
  initial begin
    $timeformat(-9, 3, "", 0);
    $assertoff;
    #(0.05);
    tx_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  // core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_tx = ~clk_tx;
    end
  end

  always @(posedge clk_tx) begin
    cycle = cycle + 1;
  end

  // sampled view, taken at the falling edge of each core cycle
  logic cfg_clk_now = 1'b0;
  logic cfg_clk_before = 1'b0;
  logic [3:0] dac_clk_now = '0;
  logic [3:0] dac_clk_before = '0;
  logic tx_high_now = 1'b0;
  logic tx_high_before = 1'b0;
  logic cfg_high_now = 1'b0;
  logic cfg_high_before = 1'b0;
  logic test_now = 1'b0;
  logic test_before = 1'b0;
  logic awready_before = 1'b0;
  logic wready_before = 1'b0;
  logic arready_before = 1'b0;
  logic bvalid_before = 1'b0;
  logic rvalid_before = 1'b0;
  logic [1:0] bresp_before = '0;
  logic [1:0] rresp_before = '0;
  logic [31:0] rdata_before = '0;

  // phase of the top counter in the current cycle, from the forwarded word clock
  int phase = 0;
  bit phase_known = 1'b0;
  bit clocks_trusted = 1'b0;
  int hold_start = 0;
  int hold_release = -1;
  bit [3:0] first_forward_pending = '0;
  int words_from = NEVER;
  bit check_channels_equal = 1'b0;

  // register file as the bench expects it
  int delay_depth = DELAY_DEPTH;
  logic [31:0] channel_register [4];
  bit status_early = 1'b0;
  bit status_dropped = 1'b0;
  int last_status_event = -1000;
  int last_status_phase = -1;
  int last_settings_change = -1000;
  int resync_writes = 0;

  // axi monitor
  bit cfg_edge = 1'b0;
  bit aw_handshake = 1'b0;
  bit w_handshake = 1'b0;
  bit b_handshake = 1'b0;
  bit ar_handshake = 1'b0;
  bit r_handshake = 1'b0;
  logic [31:0] handshake_rdata = '0;
  int writes_open = 0;
  int reads_open = 0;
  int last_write_handshake = -1000;
  int last_read_handshake = -1000;
  logic [31:0] read_expected = '0;
  bit read_checkable = 1'b0;
  logic [7:0] write_address = '0;
  logic [7:0] read_address = '0;
  logic [1:0] write_code_expected = OKAY;
  logic [1:0] read_code_expected = OKAY;
  bit write_code_reported = 1'b0;
  bit read_code_reported = 1'b0;
  bit write_idle_reported = 1'b0;
  bit read_idle_reported = 1'b0;
  logic [1:0] handshake_bresp = '0;
  logic [1:0] handshake_rresp = '0;
  int slverr_taken = 0;
  int cfg_release_edge = -1;
  int cfg_edges_since_release = 0;
  int last_write_edge_index = -1;
  int last_read_edge_index = -1;
  int responses_taken = 0;

  // shaper driver
  // an entry refers to a block of the bench, a case cycle or fresh random bits
  typedef enum logic [1:0] {
    SOURCE_RANDOM,
    SOURCE_BLOCK,
    SOURCE_CASE
  } source_t;

  typedef struct packed {
    logic valid;
    logic start;
    source_t source;
    int index;
    int entry;
  } entry_t;

  entry_t shaper_queue [$];
  entry_t shaper_entry = '0;
  int entries_queued = 0;
  int entries_driven = 0;
  logic [15:0] shaper_blocks [16][4][2048];
  int shaper_blocks_made = 0;
  int entries_per_block = 64;

  // model of framing and the corner-turn
  int tx_accept_from = NEVER;
  int open_count = 0;
  int open_first_entry = 0;
  logic [15:0] open_samples [4][2048];
  int tail [4][64];
  int blocks_completed = 0;
  int last_block_end = -1000;

  // model of rows on their way to the gearbox
  logic [7:0] ring_codes [4][4][1984];
  logic [3:0] ring_offsets [4][4][4];
  int row_arrival [$];
  int row_block [$];
  int row_index [$];

  // model of gearbox, delay and word register
  logic [7:0] gear [4][2048];
  int gear_head = 0;
  int gear_count = 0;
  int total_pushed = 0;
  int total_taken = 0;
  int mark_index [$];
  int mark_block [$];
  logic [3:0] active_offset [4][4];
  logic [7:0] previous_word [4][124];
  int word_block = -1;
  int word_index = 0;
  logic [991:0] staged_word [4];
  int staged_block = -1;
  int staged_index = 0;
  logic [991:0] model_word [4];
  int model_block = -1;
  int model_index = 0;

  // block records for the figures
  int block_first_entry [$];
  int block_phase [$];
  int block_zero_offsets [$];
  int block_latency_word [$];
  int block_first_word_cycle [$];
  int block_latency_edge [$];
  int block_words_before [$];
  int data_words = 0;

  // case files
  logic [2051:0] case_stimulus [CASE_CYCLES_MAX];
  logic [991:0] case_expected0 [CASE_SLOTS_MAX];
  logic [991:0] case_expected1 [CASE_SLOTS_MAX];
  logic [991:0] case_expected2 [CASE_SLOTS_MAX];
  logic [991:0] case_expected3 [CASE_SLOTS_MAX];
  logic [79:0] case_settings [CASE_BLOCKS_MAX];
  int case_cycles = 0;
  int case_phase0 = 0;
  int case_slots = 0;
  int case_blocks = 0;
  bit case_active = 1'b0;
  int case_start = 0;
  int case_slot = 0;
  logic [991:0] case_staged [4];
  bit case_staged_valid = 1'b0;
  logic [991:0] case_word [4];
  bit case_word_valid = 1'b0;
  int case_delay_depth = 0;
  int case_first_entry [CASE_BLOCKS_MAX];
  int case_last_entry [CASE_BLOCKS_MAX];
  int case_latency [CASE_BLOCKS_MAX];
  int case_blocks_before = 0;

  function automatic logic [991:0] case_expected_word(int channel, int slot);
    case (channel)
      0: return case_expected0[slot];
      1: return case_expected1[slot];
      2: return case_expected2[slot];
      default: return case_expected3[slot];
    endcase
  endfunction

  // number formats, codes in offset binary (y + 128)
  function automatic logic [7:0] scale_code(int value, int scale);
    int result;
    if (scale == 0) begin
      result = value;
    end else begin
      result = (value + (1 << (scale - 1))) >>> scale;
    end
    if (result > 127) begin
      result = 127;
    end
    if (result < -128) begin
      result = -128;
    end
    result = result + 128;
    return result[7:0];
  endfunction

  function automatic logic [3:0] clamp_offset(logic [3:0] value);
    if (int'(value) > delay_depth - 1) begin
      return 4'(delay_depth - 1);
    end
    return value;
  endfunction

  function automatic logic [31:0] clamp_channel(logic [31:0] value);
    logic [31:0] result;
    result = '0;
    result[3:0] = value[3:0];
    for (int p = 0; p < 4; p++) begin
      result[8 + 4 * p +: 4] = clamp_offset(value[8 + 4 * p +: 4]);
    end
    return result;
  endfunction

  // the map ends at 0x1F, and an access above it answers SLVERR
  function automatic logic [1:0] response_code(logic [7:0] address);
    return (address[7:5] != 3'b000) ? SLVERR : OKAY;
  endfunction

  // the two low address bits are ignored, so an unaligned access reaches its word
  function automatic bit model_read(logic [7:0] byte_address, output logic [31:0] value);
    logic [7:0] address;
    address = {byte_address[7:2], 2'b00};
    value = '0;
    if (address == ADDRESS_ID) begin
      value = ID_VALUE;
    end else if (address == ADDRESS_STATUS) begin
      value = {30'd0, status_dropped, status_early};
      return (cycle - last_status_event > 48);
    end else if (address == ADDRESS_PARAMS) begin
      value = 32'(delay_depth);
    end else if (address >= ADDRESS_CHANNEL && address < ADDRESS_CHANNEL + 16) begin
      value = channel_register[(address - ADDRESS_CHANNEL) >> 2];
    end
    return 1'b1;
  endfunction

  task automatic model_write(logic [7:0] byte_address, logic [31:0] data, logic [3:0] strobe);
    logic [7:0] address;
    logic [31:0] value;
    address = {byte_address[7:2], 2'b00};
    if (address == ADDRESS_CONTROL && strobe[0] && data[0]) begin
      resync_writes++;
    end
    if (address == ADDRESS_STATUS && strobe[0]) begin
      if (data[0]) begin
        status_early = 1'b0;
      end
      if (data[1]) begin
        status_dropped = 1'b0;
      end
    end
    if (address >= ADDRESS_CHANNEL && address < ADDRESS_CHANNEL + 16) begin
      value = channel_register[(address - ADDRESS_CHANNEL) >> 2];
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          value[8 * b +: 8] = data[8 * b +: 8];
        end
      end
      value = clamp_channel(value);
      if (value != channel_register[(address - ADDRESS_CHANNEL) >> 2]) begin
        last_settings_change = cycle;
      end
      channel_register[(address - ADDRESS_CHANNEL) >> 2] = value;
    end
  endtask

  task automatic register_defaults();
    for (int c = 0; c < 4; c++) begin
      channel_register[c] = CHANNEL_DEFAULT;
    end
    status_early = 1'b0;
    status_dropped = 1'b0;
    last_settings_change = cycle;
  endtask

  // datapath reset
  task automatic model_reset();
    open_count = 0;
    row_arrival.delete();
    row_block.delete();
    row_index.delete();
    mark_index.delete();
    mark_block.delete();
    gear_head = 0;
    gear_count = 0;
    total_pushed = 0;
    total_taken = 0;
    word_block = -1;
    word_index = 0;
    staged_block = -1;
    model_block = -1;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 64; i++) begin
        tail[c][i] = 0;
      end
      for (int q = 0; q < 124; q++) begin
        previous_word[c][q] = IDLE_CODE;
      end
      for (int p = 0; p < 4; p++) begin
        active_offset[c][p] = '0;
      end
      staged_word[c] = IDLE_WORD;
      model_word[c] = IDLE_WORD;
    end
  endtask

  // a block's 64th entry was on the pins in cycle last_cycle
  task automatic complete_block(int last_cycle);
    int ring;
    int scale;
    int value;
    int latency_word;
    bit zero_offsets;
    ring = blocks_completed % 4;
    if (last_cycle - last_settings_change <= 16 && last_settings_change - last_cycle <= 16) begin
      fail($sformatf("bench timing: settings changed at cycle %0d, too close to the block ending at cycle %0d",
                     last_settings_change, last_cycle));
    end
    latency_word = 1;
    zero_offsets = 1'b1;
    for (int c = 0; c < 4; c++) begin
      scale = int'(channel_register[c][3:0]);
      for (int p = 0; p < 4; p++) begin
        ring_offsets[ring][c][p] = channel_register[c][8 + 4 * p +: 4];
        if (ring_offsets[ring][c][p] != 0) begin
          zero_offsets = 1'b0;
        end
        if (25 + int'(ring_offsets[ring][c][p]) >= 31) begin
          latency_word = 2;
        end
      end
      for (int s = 0; s < 1984; s++) begin
        value = int'($signed(open_samples[c][s]));
        if (s < 64) begin
          value = value + tail[c][s];
        end
        ring_codes[ring][c][s] = scale_code(value, scale);
      end
      for (int i = 0; i < 64; i++) begin
        tail[c][i] = int'($signed(open_samples[c][1984 + i]));
      end
    end
    for (int r = 0; r < 62; r++) begin
      row_arrival.push_back(last_cycle + 8 + r);
      row_block.push_back(blocks_completed);
      row_index.push_back(r);
    end
    block_first_entry.push_back(open_first_entry);
    block_phase.push_back(phase_known ? ((phase - (cycle - open_first_entry)) % 4 + 4) % 4 : -1);
    block_zero_offsets.push_back(zero_offsets);
    block_latency_word.push_back(latency_word);
    block_first_word_cycle.push_back(-1);
    block_latency_edge.push_back(-1);
    block_words_before.push_back(0);
    blocks_completed++;
    last_block_end = last_cycle;
  endtask

  // one shaper entry presented in cycle entry_cycle
  task automatic model_entry(int entry_cycle, logic start, logic [2047:0] data);
    int t;
    int g;
    int b;
    if (start) begin
      if (open_count > 0) begin
        status_early = 1'b1;
        last_status_event = cycle;
        last_status_phase = (phase + 3) % 4;
      end
      open_count = 0;
      open_first_entry = entry_cycle;
    end else if (open_count == 0) begin
      status_dropped = 1'b1;
      last_status_event = cycle;
      last_status_phase = (phase + 3) % 4;
      return;
    end
    t = open_count;
    g = t % 8;
    b = t / 8;
    for (int i = 0; i < 8; i++) begin
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j < 4; j++) begin
          open_samples[c][32 * (8 * b + i) + 4 * g + j] = data[256 * i + 64 * c + 16 * j +: 16];
        end
      end
    end
    open_count++;
    if (open_count == 64) begin
      open_count = 0;
      complete_block(entry_cycle);
    end
  endtask

  // gearbox take and skew delay at an edge where the phase becomes 3
  task automatic stage_word();
    logic [7:0] undelayed [4][124];
    int o;
    if (gear_count >= 124) begin
      if (mark_index.size() > 0 && mark_index[0] < total_taken + 124) begin
        if (mark_index[0] != total_taken) begin
          fail("bench model: block start inside a word");
        end
        word_block = mark_block[0];
        word_index = 0;
        for (int c = 0; c < 4; c++) begin
          for (int p = 0; p < 4; p++) begin
            active_offset[c][p] = ring_offsets[word_block % 4][c][p];
          end
        end
        void'(mark_index.pop_front());
        void'(mark_block.pop_front());
      end else begin
        word_index++;
      end
      for (int c = 0; c < 4; c++) begin
        for (int q = 0; q < 124; q++) begin
          undelayed[c][q] = gear[c][(gear_head + q) % 2048];
        end
      end
      gear_head = (gear_head + 124) % 2048;
      gear_count -= 124;
      total_taken += 124;
      staged_block = word_block;
      staged_index = word_index;
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int q = 0; q < 124; q++) begin
          undelayed[c][q] = IDLE_CODE;
        end
      end
      staged_block = -1;
    end
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 4; p++) begin
        o = int'(active_offset[c][p]);
        for (int k = 0; k < 31; k++) begin
          if (k < o) begin
            staged_word[c][248 * p + 8 * k +: 8] = previous_word[c][4 * (31 - o + k) + p];
          end else begin
            staged_word[c][248 * p + 8 * k +: 8] = undelayed[c][4 * (k - o) + p];
          end
        end
      end
      for (int q = 0; q < 124; q++) begin
        previous_word[c][q] = undelayed[c][q];
      end
    end
  endtask

  task automatic push_rows();
    int ring;
    while (row_arrival.size() > 0 && row_arrival[0] <= cycle) begin
      ring = row_block[0] % 4;
      if (row_index[0] == 0) begin
        mark_index.push_back(total_pushed);
        mark_block.push_back(row_block[0]);
      end
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 32; s++) begin
          gear[c][(gear_head + gear_count + s) % 2048] = ring_codes[ring][c][32 * row_index[0] + s];
        end
      end
      gear_count += 32;
      total_pushed += 32;
      if (gear_count > 1024) begin
        fail("bench model: gearbox beyond any sane depth");
      end
      void'(row_arrival.pop_front());
      void'(row_block.pop_front());
      void'(row_index.pop_front());
    end
  endtask

  task automatic report_word(string what, int channel, logic [991:0] seen, logic [991:0] expected, int block, int index);
    int count;
    int first_p;
    int first_k;
    count = 0;
    first_p = 0;
    first_k = 0;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 31; k++) begin
        if (seen[248 * p + 8 * k +: 8] !== expected[248 * p + 8 * k +: 8]) begin
          if (count == 0) begin
            first_p = p;
            first_k = k;
          end
          count++;
        end
      end
    end
    fail($sformatf("%s dac%0d_data: %0d of 124 codes differ (block %0d word %0d), first at sub-lane %0d sample %0d: seen %h expected %h; seen sub-lane %0d %h expected %h",
                   what, channel, count, block, index, first_p, first_k,
                   seen[248 * first_p + 8 * first_k +: 8], expected[248 * first_p + 8 * first_k +: 8],
                   first_p, seen[248 * first_p +: 248], expected[248 * first_p +: 248]));
  endtask

  // clocks against the phase
  task automatic check_clocks();
    logic expected_cfg;
    logic expected_dac;
    if (test_now || test_before) begin
      return;
    end
    if (!tx_high_now && !cfg_high_now) begin
      if (cycle >= hold_start + 8 && (cfg_clk_now !== 1'b0 || dac_clk_now !== 4'b0000)) begin
        fail($sformatf("clocks not stopped low under both resets: cfg_clk %b dac_clk %b", cfg_clk_now, dac_clk_now));
      end
      return;
    end
    // word_sync stays high up to the first phase-0 cycle after the hold, so the partition counters
    // leave 2 at k+7, their word registers first clock at k+8 and the word clocks first rise at k+11
    if (hold_release >= 0 && cycle <= hold_release + 10) begin
      expected_cfg = (cycle >= hold_release + 3) && phase_known && (phase == 0 || phase == 2);
      expected_dac = 1'b0;
    end else if (clocks_trusted && phase_known) begin
      expected_cfg = (phase == 0 || phase == 2);
      expected_dac = (phase == 3 || phase == 0);
    end else begin
      return;
    end
    if (cfg_clk_now !== expected_cfg) begin
      fail($sformatf("cfg_clk is %b in a cycle of phase %0d, expected %b", cfg_clk_now, phase, expected_cfg));
    end
    if (dac_clk_now !== {4{expected_dac}}) begin
      fail($sformatf("dac_clk (3..0) is %b in a cycle of phase %0d, expected %b in all", dac_clk_now, phase, expected_dac));
    end
  endtask

  task automatic track_phase();
    if (phase_known) begin
      phase = (phase + 1) % 4;
    end
    if ((!tx_high_now && !cfg_high_now) || test_now) begin
      phase_known = 1'b0;
    end
    if (!tx_high_before && !cfg_high_before && (tx_high_now || cfg_high_now)) begin
      hold_release = cycle;
      clocks_trusted = !test_now;
      first_forward_pending = 4'b1111;
      words_from = cycle + 8;
    end
    if (!tx_high_now && !cfg_high_now && (tx_high_before || cfg_high_before || test_before)) begin
      hold_start = cycle;
      words_from = NEVER;
    end
    if (test_now) begin
      clocks_trusted = 1'b0;
      words_from = NEVER;
    end
    if (hold_release >= 0 && cycle == hold_release + 2 && !test_now) begin
      phase = 2;
      phase_known = 1'b1;
    end
    if (dac_clk_now[0] === 1'b1 && dac_clk_before[0] === 1'b0 && !test_now && !test_before) begin
      if (phase_known && phase != 3) begin
        fail($sformatf("dac0_clk rose in a cycle where the phase should be %0d, not 3", phase));
      end
      phase = 3;
      phase_known = 1'b1;
    end
  endtask

  task automatic check_axi();
    logic [31:0] value;
    bit in_reset;
    string condition;
    cfg_edge = (cfg_clk_now === 1'b1 && cfg_clk_before === 1'b0) && !test_now && !test_before;
    aw_handshake = 1'b0;
    w_handshake = 1'b0;
    b_handshake = 1'b0;
    ar_handshake = 1'b0;
    r_handshake = 1'b0;
    in_reset = !cfg_high_now;

    // idle response codes
    // the code registers have no reset, but a code reaches its port only with its valid, so it must read
    // OKAY whenever that valid is low, from power-up, under a cfg reset and in scan shift as well
    condition = test_now ? " in test mode" : (in_reset ? " under cfg reset" : "");
    if (axi_bvalid === 1'b0 && axi_bresp !== OKAY && !write_idle_reported) begin
      fail($sformatf("bresp %b while bvalid is low%s, expected OKAY (last write to %h)", axi_bresp, condition, write_address));
      write_idle_reported = 1'b1;
    end
    if (axi_rvalid === 1'b0 && axi_rresp !== OKAY && !read_idle_reported) begin
      fail($sformatf("rresp %b while rvalid is low%s, expected OKAY (last read of %h)", axi_rresp, condition, read_address));
      read_idle_reported = 1'b1;
    end

    if (test_now || test_before) begin
      return;
    end
    if (in_reset) begin
      writes_open = 0;
      reads_open = 0;
      cfg_release_edge = -1;
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
        fail($sformatf("axi ready or valid not low under cfg reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
      return;
    end
    if (cfg_edge) begin
      if (cfg_release_edge < 0) begin
        cfg_release_edge = cycle;
        cfg_edges_since_release = 0;
      end else begin
        cfg_edges_since_release++;
      end
      aw_handshake = axi_awvalid && awready_before;
      w_handshake = axi_wvalid && wready_before;
      b_handshake = bvalid_before && axi_bready;
      ar_handshake = axi_arvalid && arready_before;
      r_handshake = rvalid_before && axi_rready;
      if (ar_handshake) begin
        if (reads_open > 0) begin
          fail("read address accepted while a read response is pending");
        end
        read_checkable = model_read(axi_araddr, value);
        read_expected = value;
        read_address = axi_araddr;
        read_code_expected = response_code(axi_araddr);
        read_code_reported = 1'b0;
        read_idle_reported = 1'b0;
        reads_open++;
        last_read_handshake = cycle;
        last_read_edge_index = cfg_edges_since_release;
      end
      if (aw_handshake != w_handshake && axi_awvalid && axi_wvalid) begin
        fail("awready and wready not raised together");
      end
      if (aw_handshake && w_handshake) begin
        if (writes_open > 0) begin
          fail("write accepted while a write response is pending");
        end
        writes_open++;
        last_write_handshake = cycle;
        last_write_edge_index = cfg_edges_since_release;
        write_address = axi_awaddr;
        write_code_expected = response_code(axi_awaddr);
        write_code_reported = 1'b0;
        write_idle_reported = 1'b0;
        model_write(axi_awaddr, axi_wdata, axi_wstrb);
      end
      if (b_handshake) begin
        if (writes_open == 0) begin
          fail("write response without a write");
        end
        handshake_bresp = bresp_before;
        slverr_taken += (bresp_before === SLVERR);
        writes_open--;
        responses_taken++;
      end
      if (r_handshake) begin
        handshake_rdata = rdata_before;
        handshake_rresp = rresp_before;
        slverr_taken += (rresp_before === SLVERR);
        if (reads_open == 0) begin
          fail("read response without a read");
        end else if (read_checkable && rdata_before !== read_expected) begin
          fail($sformatf("read data %h, expected %h (address %h)", rdata_before, read_expected, read_address));
        end
        reads_open--;
      end
    end
    // response codes while valid is high
    if (axi_bvalid === 1'b1 && writes_open > 0 && axi_bresp !== write_code_expected && !write_code_reported) begin
      fail($sformatf("bresp %b while bvalid is high, expected %b for the write to %h", axi_bresp, write_code_expected, write_address));
      write_code_reported = 1'b1;
    end
    if (axi_rvalid === 1'b1 && reads_open > 0 && axi_rresp !== read_code_expected && !read_code_reported) begin
      fail($sformatf("rresp %b while rvalid is high, expected %b for the read of %h", axi_rresp, read_code_expected, read_address));
      read_code_reported = 1'b1;
    end
    if (cfg_high_before) begin
      if (!cfg_edge && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata}
          !== {awready_before, wready_before, arready_before, bvalid_before, bresp_before, rvalid_before, rresp_before, rdata_before}) begin
        fail("axi outputs changed between cfg_clk edges");
      end
      if (bvalid_before && !b_handshake && (axi_bvalid !== 1'b1 || axi_bresp !== bresp_before)) begin
        fail("bvalid or bresp dropped before the response was taken");
      end
      if (rvalid_before && !r_handshake && (axi_rvalid !== 1'b1 || axi_rdata !== rdata_before || axi_rresp !== rresp_before)) begin
        fail("rvalid, rdata or rresp changed before the response was taken");
      end
    end
    if (axi_awready !== axi_wready) begin
      fail($sformatf("awready %b and wready %b differ", axi_awready, axi_wready));
    end
    if (axi_bvalid === 1'b1 && writes_open == 0) begin
      fail("bvalid with no write accepted");
    end
    if (axi_rvalid === 1'b1 && reads_open == 0) begin
      fail("rvalid with no read accepted");
    end
    if (writes_open > 0 && axi_bvalid !== 1'b1 && cycle > last_write_handshake + 4) begin
      fail("no write response within two cfg_clk cycles of the handshake");
      writes_open = 0;
    end
    if (reads_open > 0 && axi_rvalid !== 1'b1 && cycle > last_read_handshake + 4) begin
      fail("no read response within two cfg_clk cycles of the handshake");
      reads_open = 0;
    end
  endtask

  task automatic model_step();
    bit accepted;
    if (!tx_high_now) begin
      if (tx_high_before) begin
        model_reset();
        words_from = (words_from == NEVER) ? NEVER : cycle + 12;
      end
      tx_accept_from = NEVER;
    end else if (!tx_high_before) begin
      tx_accept_from = cycle + 2;
      model_reset();
    end

    if (phase_known && (tx_high_now || cfg_high_now) && !test_now) begin
      if (phase == 0) begin
        for (int c = 0; c < 4; c++) begin
          model_word[c] = staged_word[c];
          case_word[c] = case_staged[c];
        end
        case_word_valid = case_staged_valid;
        model_block = staged_block;
        model_index = staged_index;
        if (model_block >= 0) begin
          data_words++;
          if (model_index == 0) begin
            block_first_word_cycle[model_block] = cycle;
            block_words_before[model_block] = data_words - 1;
          end
          if (model_index == block_latency_word[model_block]) begin
            block_latency_edge[model_block] = cycle;
          end
        end
      end
      if (phase == 3) begin
        stage_word();
        case_staged_valid = 1'b0;
        if (case_active && cycle >= case_start + 1) begin
          if (case_slot < case_slots) begin
            for (int c = 0; c < 4; c++) begin
              case_staged[c] = case_expected_word(c, case_slot);
              if (case_staged[c] !== staged_word[c]) begin
                report_word($sformatf("bench model against case slot %0d:", case_slot), c, staged_word[c], case_staged[c], staged_block, staged_index);
              end
            end
            case_staged_valid = 1'b1;
          end
          case_slot++;
        end
      end
    end
    push_rows();

    if (cycle >= words_from && phase_known && !test_now) begin
      for (int c = 0; c < 4; c++) begin
        if (dac_data[c] !== model_word[c]) begin
          report_word("model:", c, dac_data[c], model_word[c], model_block, model_index);
        end else if (case_word_valid && dac_data[c] !== case_word[c]) begin
          report_word("case:", c, dac_data[c], case_word[c], model_block, model_index);
        end
      end
    end
    if (check_channels_equal && cycle >= words_from) begin
      for (int c = 1; c < 4; c++) begin
        if (dac_data[c] !== dac_data[0]) begin
          fail($sformatf("dac%0d_data differs from dac0_data with equal data on all channels", c));
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (first_forward_pending[c] && dac_clk_now[c] === 1'b1 && dac_clk_before[c] === 1'b0 && !test_now) begin
        first_forward_pending[c] = 1'b0;
        if (dac_data[c] !== IDLE_WORD) begin
          fail($sformatf("dac%0d_data not idle at the first forwarded edge after the hold", c));
        end
      end
    end

    accepted = (in_valid === 1'b1) && tx_high_now && tx_high_before && (cycle - 1 >= tx_accept_from);
    if (accepted) begin
      model_entry(cycle - 1, in_start, in_data);
    end
  endtask

  function automatic logic [2047:0] block_entry(int slot, int t);
    logic [2047:0] value;
    int g;
    int b;
    g = t % 8;
    b = t / 8;
    for (int i = 0; i < 8; i++) begin
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j < 4; j++) begin
          value[256 * i + 64 * c + 16 * j +: 16] = shaper_blocks[slot][c][32 * (8 * b + i) + 4 * g + j];
        end
      end
    end
    return value;
  endfunction

  function automatic logic [2047:0] random_bus();
    logic [2047:0] value;
    for (int w = 0; w < 64; w++) begin
      value[32 * w +: 32] = $urandom();
    end
    return value;
  endfunction

  // each core cycle samples, checks, then drives the shaper
  always @(negedge clk_tx) begin
    cfg_clk_before = cfg_clk_now;
    dac_clk_before = dac_clk_now;
    tx_high_before = tx_high_now;
    cfg_high_before = cfg_high_now;
    test_before = test_now;
    cfg_clk_now = cfg_clk;
    dac_clk_now = dac_clk;
    tx_high_now = tx_rst_n;
    cfg_high_now = cfg_rst_n;
    test_now = test_mode;

    if (!cfg_high_now && cfg_high_before) begin
      register_defaults();
    end
    track_phase();
    check_clocks();
    check_axi();
    model_step();

    awready_before = axi_awready;
    wready_before = axi_wready;
    arready_before = axi_arready;
    bvalid_before = axi_bvalid;
    rvalid_before = axi_rvalid;
    bresp_before = axi_bresp;
    rresp_before = axi_rresp;
    rdata_before = axi_rdata;

    shaper_entry = '0;
    if (shaper_queue.size() > 0) begin
      shaper_entry = shaper_queue.pop_front();
    end
    entries_driven += shaper_entry.valid;
    in_valid = shaper_entry.valid;
    in_start = shaper_entry.start;
    case (shaper_entry.source)
      SOURCE_BLOCK: in_data = block_entry(shaper_entry.index, shaper_entry.entry);
      SOURCE_CASE: in_data = case_stimulus[shaper_entry.index][2047:0];
      default: in_data = random_bus();
    endcase

    if (cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    ->tick;
  end

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (entries_driven != entries_queued) begin
      fail($sformatf("bench: %0d valid entries queued, %0d driven", entries_queued, entries_driven));
    end
    $display("%s: %0d cycles, %0d blocks, %0d data words", test_name, cycle, blocks_completed, data_words);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  // sequencing helpers
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target) @(tick);
  endtask

  // changes the resets a quarter cycle after the falling edge of a cycle with cfg_clk high, so that no
  // sampled handshake straddles the change
  task automatic change_resets(logic tx_value, logic cfg_value);
    int waited;
    waited = 0;
    while (cfg_clk_now !== 1'b1 && (tx_high_now || cfg_high_now) && !test_now && waited < 8) begin
      @(tick);
      waited++;
    end
    #(period_ns / 4.0);
    tx_rst_n = tx_value;
    cfg_rst_n = cfg_value;
  endtask

  task automatic check_axi_outputs_low(string when);
    #(period_ns / 20.0);
    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
      fail($sformatf("%s: axi ready or valid not low before any clock edge: awready %b wready %b arready %b bvalid %b rvalid %b",
                     when, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
    if ((axi_bvalid === 1'b0 && axi_bresp !== OKAY) || (axi_rvalid === 1'b0 && axi_rresp !== OKAY)) begin
      fail($sformatf("%s: bresp %b rresp %b with valid low before any clock edge, expected OKAY", when, axi_bresp, axi_rresp));
    end
  endtask

  task automatic power_up();
    register_defaults();
    model_reset();
    wait_cycles(16);
    // the design's and the bench's assertions judge nothing before the resets have acted
    $asserton;
    change_resets(1'b1, 1'b1);
    wait_cycles(12);
    if (!phase_known) begin
      fail("phase not found after power-up");
    end
  endtask

  // axi master
  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf, int timeout = 400,
                           bit wait_response = 1'b1);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(tick);
      if (aw_handshake) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (w_handshake) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      waited++;
      if (waited > timeout) begin
        fail($sformatf("axi write to %h not accepted", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    if (!wait_response) begin
      return;
    end
    waited = 0;
    while (!b_handshake) begin
      @(tick);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("axi write to %h got no response", address));
        return;
      end
    end
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, input int timeout = 400);
    int waited;
    waited = 0;
    data = 'x;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (!ar_handshake) begin
      @(tick);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("axi read of %h not accepted", address));
        axi_arvalid = 1'b0;
        return;
      end
    end
    axi_arvalid = 1'b0;
    waited = 0;
    while (!r_handshake) begin
      @(tick);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("axi read of %h got no response", address));
        return;
      end
    end
    data = handshake_rdata;
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h read %h, expected %h (mask %h)", address, value, expected, mask));
    end
  endtask

  task automatic write_channel(int channel, int scale, logic [15:0] offsets);
    axi_write(ADDRESS_CHANNEL + 8'(4 * channel), {8'h00, offsets, 4'h0, 4'(scale)});
  endtask

  function automatic logic [15:0] random_offsets();
    logic [15:0] value;
    for (int p = 0; p < 4; p++) begin
      value[4 * p +: 4] = 4'($urandom_range(0, delay_depth - 1));
    end
    return value;
  endfunction

  task automatic write_random_settings();
    for (int c = 0; c < 4; c++) begin
      write_channel(c, $urandom_range(0, 15), random_offsets());
    end
  endtask

  // shaper traffic
  function automatic logic [15:0] random_sample(int magnitude);
    int pick;
    int value;
    pick = $urandom_range(0, 99);
    if (pick < 2) begin
      return 16'h7fff;
    end
    if (pick < 4) begin
      return 16'h8000;
    end
    value = int'($urandom_range(0, (1 << (magnitude + 1)) - 1)) - (1 << magnitude);
    if (value > 32767) begin
      value = 32767;
    end
    return value[15:0];
  endfunction

  // every entry goes through here, so that the pins can be held to the count of valid entries
  function automatic void queue_entry(entry_t entry);
    shaper_queue.push_back(entry);
    entries_queued += entry.valid;
  endfunction

  task automatic push_block(int gap_percent = 0, bit equal_channels = 1'b0);
    entry_t entry;
    int slot;
    int size;
    slot = shaper_blocks_made % 16;
    shaper_blocks_made++;
    for (int n = 0; n < shaper_queue.size(); n++) begin
      if (shaper_queue[n].source == SOURCE_BLOCK && shaper_queue[n].index == slot) begin
        fail("bench: more than 16 blocks queued");
      end
    end
    size = $urandom_range(7, 15);
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 2048; s++) begin
        shaper_blocks[slot][c][s] = (equal_channels && c > 0) ? shaper_blocks[slot][0][s] : random_sample(size);
      end
    end
    for (int t = 0; t < entries_per_block; t++) begin
      if (t > 0 && gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
        entry = '0;
        entry.start = ($urandom_range(0, 3) == 0);
        queue_entry(entry);
      end
      entry = '0;
      entry.valid = 1'b1;
      entry.start = (t == 0);
      entry.source = SOURCE_BLOCK;
      entry.index = slot;
      entry.entry = t;
      queue_entry(entry);
    end
  endtask

  task automatic push_idle(int count, bit stray_starts = 1'b0);
    entry_t entry;
    for (int i = 0; i < count; i++) begin
      entry = '0;
      entry.start = stray_starts && ($urandom_range(0, 3) == 0);
      queue_entry(entry);
    end
  endtask

  task automatic push_entries(int count, bit first_start, bit later_starts = 1'b0);
    entry_t entry;
    for (int i = 0; i < count; i++) begin
      entry = '0;
      entry.valid = 1'b1;
      entry.start = (i == 0) ? first_start : later_starts;
      queue_entry(entry);
    end
  endtask

  task automatic wait_queue_empty();
    while (shaper_queue.size() > 0) @(tick);
  endtask

  task automatic wait_blocks(int count);
    int waited;
    waited = 0;
    while (blocks_completed < count) begin
      @(tick);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("bench: block %0d never completed", count - 1));
        return;
      end
    end
  endtask

  task automatic wait_drain();
    wait_queue_empty();
    wait_cycles(3);
    while (row_arrival.size() > 0 || gear_count > 0) @(tick);
    wait_cycles(16);
  endtask

  // the next pushed entry is presented in a cycle of the given phase
  task automatic wait_phase(int wanted);
    int waited;
    waited = 0;
    wait_queue_empty();
    while (!(phase_known && (phase + 1) % 4 == wanted)) begin
      @(tick);
      waited++;
      if (waited > 64) begin
        fail("bench: phase not known");
        return;
      end
    end
  endtask

  task automatic read_status_expect(logic [1:0] expected);
    logic [31:0] value;
    wait_queue_empty();
    wait_cycles(2);
    while (cycle - last_status_event <= 48) @(tick);
    axi_read(ADDRESS_STATUS, value);
    if (value !== {30'd0, expected}) begin
      fail($sformatf("STATUS read %h, expected %h (last event at cycle %0d in phase %0d)", value, {30'd0, expected},
                     last_status_event - 1, last_status_phase));
    end
  endtask

  // case files written by the reference model
  function automatic bit load_case(string name);
    string directory;
    string line;
    string key;
    string field;
    int value;
    int block;
    int split;
    int file;
    directory = {"tests/cases/", name};
    file = $fopen({directory, "/meta.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: cannot open %s/meta.txt", name, directory));
      return 1'b0;
    end
    for (int n = 0; n < CASE_BLOCKS_MAX; n++) begin
      case_first_entry[n] = -1;
      case_last_entry[n] = -1;
      case_latency[n] = -1;
    end
    case_delay_depth = -1;
    case_cycles = -1;
    case_phase0 = -1;
    case_slots = -1;
    case_blocks = -1;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        if (key == "cycles") begin
          case_cycles = value;
        end else if (key == "phase0") begin
          case_phase0 = value;
        end else if (key == "slots") begin
          case_slots = value;
        end else if (key == "blocks") begin
          case_blocks = value;
        end else if (key == "delay_depth") begin
          case_delay_depth = value;
        end else if (key.len() > 7 && key.substr(0, 4) == "block") begin
          split = 5;
          while (split < key.len() && key[split] != "_") begin
            split++;
          end
          block = key.substr(5, split - 1).atoi();
          field = key.substr(split + 1, key.len() - 1);
          if (block < 0 || block >= CASE_BLOCKS_MAX) begin
            continue;
          end
          if (field == "first_entry") begin
            case_first_entry[block] = value;
          end else if (field == "last_entry") begin
            case_last_entry[block] = value;
          end else if (field == "latency_cycles") begin
            case_latency[block] = value;
          end
        end
      end
    end
    $fclose(file);
    if (case_cycles <= 0 || case_cycles > CASE_CYCLES_MAX || case_phase0 < 0 || case_phase0 > 3
        || case_slots <= 0 || case_slots > CASE_SLOTS_MAX || case_blocks <= 0 || case_blocks > CASE_BLOCKS_MAX) begin
      fail($sformatf("case %s: meta.txt lacks or has bad cycles %0d, phase0 %0d, slots %0d, blocks %0d",
                     name, case_cycles, case_phase0, case_slots, case_blocks));
      return 1'b0;
    end
    if (case_delay_depth != DELAY_DEPTH) begin
      fail($sformatf("case %s was generated for DELAY_DEPTH %0d, the package has %0d", name, case_delay_depth, DELAY_DEPTH));
      return 1'b0;
    end
    for (int n = 0; n < case_blocks; n++) begin
      if (case_first_entry[n] < 0 || case_last_entry[n] < case_first_entry[n] + 63 || case_latency[n] < 0) begin
        fail($sformatf("case %s: meta.txt lacks the entries or latency of block %0d", name, n));
        return 1'b0;
      end
    end
    for (int t = 0; t < case_cycles; t++) begin
      case_stimulus[t] = 'x;
    end
    for (int s = 0; s < case_slots; s++) begin
      case_expected0[s] = 'x;
      case_expected1[s] = 'x;
      case_expected2[s] = 'x;
      case_expected3[s] = 'x;
    end
    for (int n = 0; n < case_blocks; n++) begin
      case_settings[n] = 'x;
    end
    $readmemh({directory, "/stimulus.hex"}, case_stimulus, 0, case_cycles - 1);
    $readmemh({directory, "/expected0.hex"}, case_expected0, 0, case_slots - 1);
    $readmemh({directory, "/expected1.hex"}, case_expected1, 0, case_slots - 1);
    $readmemh({directory, "/expected2.hex"}, case_expected2, 0, case_slots - 1);
    $readmemh({directory, "/expected3.hex"}, case_expected3, 0, case_slots - 1);
    $readmemh({directory, "/settings.hex"}, case_settings, 0, case_blocks - 1);
    if ($isunknown(case_stimulus[case_cycles - 1]) || $isunknown(case_expected0[case_slots - 1])
        || $isunknown(case_expected3[case_slots - 1]) || $isunknown(case_settings[case_blocks - 1])) begin
      fail($sformatf("case %s: a hex file is missing or shorter than meta.txt says", name));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] case_channel_value(int block, int channel);
    logic [19:0] field;
    field = case_settings[block][20 * channel +: 20];
    return {8'h00, field[15:0], 4'h0, field[19:16]};
  endfunction

  task automatic apply_case_settings(int block);
    for (int c = 0; c < 4; c++) begin
      if (clamp_channel(case_channel_value(block, c)) != channel_register[c]) begin
        axi_write(ADDRESS_CHANNEL + 8'(4 * c), case_channel_value(block, c));
      end
    end
  endtask

  task automatic run_case(string name);
    entry_t entry;
    int previous_last;
    int write_at;
    if (!load_case(name)) begin
      return;
    end
    watchdog_cycles = cycle + case_cycles + 4 * case_slots + 4000;
    apply_case_settings(0);
    wait_phase(case_phase0);
    case_start = cycle + 1;
    case_slot = 0;
    case_active = 1'b1;
    case_blocks_before = blocks_completed;
    for (int t = 0; t < case_cycles; t++) begin
      entry = '0;
      entry.valid = case_stimulus[t][2049];
      entry.start = case_stimulus[t][2048];
      entry.source = SOURCE_CASE;
      entry.index = t;
      queue_entry(entry);
    end
    // a block takes its settings at its 64th entry + 5, so each change goes in after the previous block's
    for (int n = 1; n < case_blocks; n++) begin
      if (case_settings[n] != case_settings[n - 1]) begin
        previous_last = case_start + case_last_entry[n - 1];
        write_at = previous_last + 20;
        if (write_at + 60 > case_start + case_last_entry[n] - 16) begin
          fail($sformatf("case %s: block %0d changes settings without room for the writes", name, n));
        end
        wait_until_cycle(write_at);
        apply_case_settings(n);
      end
    end
    wait_queue_empty();
    while (case_slot < case_slots + 2) @(tick);
    case_active = 1'b0;
    case_word_valid = 1'b0;
    if (blocks_completed - case_blocks_before != case_blocks) begin
      fail($sformatf("case %s: the bench model completed %0d blocks, meta.txt has %0d", name, blocks_completed - case_blocks_before, case_blocks));
    end else begin
      for (int n = 0; n < case_blocks; n++) begin
        if (block_first_entry[case_blocks_before + n] - case_start != case_first_entry[n]) begin
          fail($sformatf("case %s: block %0d starts at stimulus cycle %0d in the bench model, %0d in meta.txt",
                         name, n, block_first_entry[case_blocks_before + n] - case_start, case_first_entry[n]));
        end
        if (block_latency_edge[case_blocks_before + n] - block_first_entry[case_blocks_before + n] != case_latency[n]
) begin
          fail($sformatf("case %s: block %0d latency %0d at the pins, %0d in meta.txt", name, n,
                         block_latency_edge[case_blocks_before + n] - block_first_entry[case_blocks_before + n], case_latency[n]));
        end
      end
    end
  endtask

  // figures of the sustained workload
  task automatic report_figures();
    int best_first;
    int best_count;
    int run_first;
    int run_count;
    int worst_latency;
    int latency;
    int span_cycles;
    int span_words;
    bit [3:0] phases;
    best_first = 0;
    best_count = 0;
    run_first = 0;
    run_count = 0;
    for (int n = 0; n < blocks_completed; n++) begin
      if (n > 0 && block_first_entry[n] - block_first_entry[n - 1] == 64) begin
        run_count++;
      end else begin
        run_first = n;
        run_count = 1;
      end
      if (run_count > best_count) begin
        best_first = run_first;
        best_count = run_count;
      end
    end
    if (best_count < 3) begin
      fail("workload has fewer than three back-to-back blocks");
    end else begin
      span_cycles = block_first_word_cycle[best_first + best_count - 1] - block_first_word_cycle[best_first];
      span_words = block_words_before[best_first + best_count - 1] - block_words_before[best_first];
      if (block_first_word_cycle[best_first] < 0 || span_cycles % (best_count - 1) != 0) begin
        fail("blocks of the workload did not leave at a steady rate");
      end
      $display("FIGURE cycles_per_block %0d", span_cycles / (best_count - 1));
      $display("FIGURE samples_per_block %0d", 124 * span_words / (best_count - 1));
      if (span_cycles != 64 * (best_count - 1) || span_words != 16 * (best_count - 1)) begin
        fail($sformatf("throughput: %0d blocks took %0d cycles and %0d words at the pins", best_count, span_cycles, span_words));
      end
    end
    worst_latency = 0;
    phases = '0;
    for (int n = 0; n < blocks_completed; n++) begin
      if (block_zero_offsets[n] && block_latency_edge[n] >= 0 && block_phase[n] >= 0) begin
        latency = block_latency_edge[n] - block_first_entry[n];
        phases[block_phase[n]] = 1'b1;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
      end
    end
    if (phases != 4'b1111) begin
      fail($sformatf("latency measured for block-start phases %b only", phases));
    end
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > 84 || worst_latency == 0) begin
      fail($sformatf("latency %0d cycles, bound 84", worst_latency));
    end
  endtask

  // runs
  task automatic run_workload();
    bit [3:0] phases;
    watchdog_cycles = 20000;
    power_up();
    run_case("workload");
    wait_drain();
    for (int c = 0; c < 4; c++) begin
      if (channel_register[c][23:8] != 0) begin
        write_channel(c, channel_register[c][3:0], 16'h0000);
      end
    end
    phases = '0;
    for (int n = 0; n < blocks_completed; n++) begin
      if (block_zero_offsets[n] && block_phase[n] >= 0) begin
        phases[block_phase[n]] = 1'b1;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (!phases[p]) begin
        wait_phase(p);
        push_block();
        wait_drain();
      end
    end
    wait_drain();
    report_figures();
  endtask

  task automatic run_settings();
    int started;
    logic [15:0] offsets;
    watchdog_cycles = 30000;
    power_up();
    run_case("settings");
    wait_drain();

    // values above the delay depth are clamped, on full and partial writes
    axi_write(ADDRESS_CHANNEL + 8'h0, 32'hffff_ffff);
    read_expect(ADDRESS_CHANNEL + 8'h0, clamp_channel(32'hffff_ffff));
    axi_write(ADDRESS_CHANNEL + 8'h4, {8'h00, 4'(delay_depth), 4'hf, 4'(delay_depth - 1), 4'(delay_depth + 1), 4'h0, 4'h3});
    axi_write(ADDRESS_CHANNEL + 8'h8, 32'h00ff_ff05);
    axi_write(ADDRESS_CHANNEL + 8'h8, 32'h0000_f000, 4'b0010);
    axi_write(ADDRESS_CHANNEL + 8'hc, 32'h00a9_c70b);
    for (int c = 0; c < 4; c++) begin
      read_expect(ADDRESS_CHANNEL + 8'(4 * c), channel_register[c]);
      if (int'(channel_register[c][8 +: 4]) > delay_depth - 1) begin
        fail("bench: clamp model");
      end
    end
    push_block();
    wait_drain();

    // settings that change while the previous block is still in flight
    started = blocks_completed;
    push_block();
    push_block();
    for (int n = 0; n < 8; n++) begin
      wait_blocks(started + n + 1);
      wait_cycles(14);
      if (n < 7) begin
        push_block();
      end
      for (int i = 0; i < 2; i++) begin
        offsets = random_offsets();
        if ($urandom_range(0, 3) == 0) begin
          offsets[4 * $urandom_range(0, 3) +: 4] = 4'($urandom_range(delay_depth, 15));
        end
        write_channel((n + 2 * i) % 4, $urandom_range(0, 15), offsets);
      end
    end
    wait_drain();
  endtask

  task automatic run_gaps();
    int gaps [16] = '{0, 0, 1, 2, 3, 5, 150, 0, 7, 13, 31, 64, 220, 0, 0, 9};
    int started;
    int last_entry;
    watchdog_cycles = 20000;
    power_up();
    run_case("gaps");
    wait_drain();
    write_random_settings();
    write_channel(1, 6, 16'h0050);
    for (int n = 0; n < 16; n++) begin
      started = blocks_completed;
      push_block((n % 3 == 1) ? 12 : 0);
      if (gaps[n] >= 100) begin
        wait_blocks(started + 1);
        last_entry = cycle;
        wait_cycles(14);
        write_random_settings();
        wait_until_cycle(last_entry + gaps[n]);
      end else begin
        push_idle(gaps[n], 1'b1);
      end
    end
    wait_drain();
    read_status_expect(2'b00);
  endtask

  task automatic run_framing();
    watchdog_cycles = 20000;
    power_up();
    run_case("framing");
    wait_drain();
    read_status_expect(2'b11);
    axi_write(ADDRESS_STATUS, 32'h3);
    write_random_settings();
    read_status_expect(2'b00);

    // early start right after a complete block, while that block is read
    push_block();
    push_entries(20, 1'b1);
    push_block();
    wait_drain();
    read_status_expect(2'b01);
    axi_write(ADDRESS_STATUS, 32'h0000_0002);
    read_status_expect(2'b01);
    axi_write(ADDRESS_STATUS, 32'h0000_0001, 4'b1110);
    read_status_expect(2'b01);
    axi_write(ADDRESS_STATUS, 32'h0000_0001);
    read_status_expect(2'b00);

    // entries past the 64th
    push_block();
    push_entries(5, 1'b0);
    push_idle(3);
    push_block();
    wait_drain();
    read_status_expect(2'b10);
    axi_write(ADDRESS_STATUS, 32'h0000_0000);
    read_status_expect(2'b10);
    axi_write(ADDRESS_STATUS, 32'hffff_ffff);
    read_status_expect(2'b00);

    // a block without its start, then a start on what would be the 64th entry
    push_entries(64, 1'b0);
    push_idle(2);
    push_entries(63, 1'b1);
    push_block();
    push_idle(1, 1'b1);
    push_block(20);
    wait_drain();
    read_status_expect(2'b11);
    axi_write(ADDRESS_STATUS, 32'h0000_0003);
    read_status_expect(2'b00);

    // single events in every phase are not lost on the way to the register file
    for (int p = 0; p < 4; p++) begin
      wait_phase(p);
      push_entries(1, 1'b0);
      read_status_expect(2'b10);
      axi_write(ADDRESS_STATUS, 32'h0000_0002);
      read_status_expect(2'b00);
      wait_phase(p);
      push_entries(7, 1'b1);
      push_block();
      wait_drain();
      read_status_expect(2'b01);
      axi_write(ADDRESS_STATUS, 32'h0000_0001);
      read_status_expect(2'b00);
    end
  endtask

  // reset helpers for the three reset runs
  task automatic open_write_and_read(logic [7:0] write_address, logic [31:0] write_data, logic [7:0] read_address);
    int waited;
    axi_rready = 1'b0;
    axi_araddr = read_address;
    axi_arvalid = 1'b1;
    waited = 0;
    while (!ar_handshake && waited < 64) begin
      @(tick);
      waited++;
    end
    axi_arvalid = 1'b0;
    fork
      axi_write(write_address, write_data, 4'hf, 2000);
    join_none
    waited = 0;
    @(tick);
    while (!(awready_before === 1'b1 && cfg_clk_now === 1'b1) && waited < 64) begin
      @(tick);
      waited++;
    end
    if (waited >= 64) begin
      fail("bench: awready never rose for the open write");
    end
  endtask

  task automatic release_with_entry(logic tx_value, logic cfg_value);
    entry_t entry;
    change_resets(tx_value, cfg_value);
    for (int n = 0; n < shaper_queue.size(); n++) begin
      entries_queued -= shaper_queue[n].valid;
    end
    shaper_queue.delete();
    entry = '0;
    entry.valid = 1'b1;
    entry.start = 1'b1;
    queue_entry(entry);
    queue_entry(entry);
    push_block();
    push_block();
  endtask

  task automatic run_reset_tx();
    int started;
    int first_accepted;
    logic [31:0] value;
    watchdog_cycles = 20000;
    power_up();
    write_random_settings();
    axi_write(ADDRESS_STATUS, 32'h3);
    started = blocks_completed;
    push_block();
    push_block();
    push_block();
    wait_blocks(started + 1);
    wait_cycles(30);
    started = responses_taken;
    fork
      axi_write(ADDRESS_CHANNEL + 8'h4, 32'h0034_5203, 4'hf, 2000);
    join_none
    #(period_ns / 4.0);
    tx_rst_n = 1'b0;
    wait_cycles(24);
    if (responses_taken != started + 1) begin
      fail("the write open at the tx reset was not served under it");
    end
    read_expect(ADDRESS_CHANNEL + 8'h4, 32'h0034_5203);
    read_expect(ADDRESS_CHANNEL + 8'h0, channel_register[0]);
    axi_write(ADDRESS_CONTROL, 32'h1);
    push_entries(40, 1'b1, 1'b1);
    wait_cycles(60);
    started = blocks_completed;
    release_with_entry(1'b1, 1'b1);
    first_accepted = cycle + 1 + 2;
    wait_blocks(started + 1);
    if (block_first_entry[started] != first_accepted) begin
      fail($sformatf("bench: first accepted entry taken in cycle %0d, expected %0d", block_first_entry[started], first_accepted));
    end
    axi_read(ADDRESS_CHANNEL + 8'h4, value);
    wait_drain();
    read_status_expect(2'b00);
  endtask

  task automatic run_reset_cfg();
    int started;
    int release_cycle;
    logic [31:0] value;
    watchdog_cycles = 20000;
    power_up();
    write_random_settings();
    write_channel(0, 11, 16'h1234 & 16'h7777);
    started = blocks_completed;
    push_block();
    push_block();
    push_block();
    push_block();
    push_block();
    wait_blocks(started + 2);
    wait_cycles(16);
    open_write_and_read(ADDRESS_CHANNEL + 8'h8, 32'h0021_4302, ADDRESS_CHANNEL);
    #(period_ns / 4.0);
    cfg_rst_n = 1'b0;
    check_axi_outputs_low("cfg reset");
    wait_cycles(60);
    axi_rready = 1'b1;
    change_resets(1'b1, 1'b1);
    release_cycle = cycle;
    axi_araddr = ADDRESS_CHANNEL + 8'hc;
    axi_arvalid = 1'b1;
    while (!ar_handshake && cycle < release_cycle + 40) @(tick);
    axi_arvalid = 1'b0;
    if (!ar_handshake || last_read_edge_index < 3 || last_read_edge_index > 4) begin
      fail($sformatf("read after cfg reset accepted at cfg_clk edge %0d after release, expected 3 or 4", last_read_edge_index));
    end
    while (last_write_handshake < release_cycle && cycle < release_cycle + 40) @(tick);
    $display("after the cfg reset: read accepted at cfg_clk edge %0d, open write at edge %0d", last_read_edge_index, last_write_edge_index);
    if (last_write_handshake < release_cycle || last_write_edge_index < 3 || last_write_edge_index > 4) begin
      fail($sformatf("open write accepted at cfg_clk edge %0d after release, expected 3 or 4", last_write_edge_index));
    end
    wait_cycles(20);
    for (int c = 0; c < 4; c++) begin
      read_expect(ADDRESS_CHANNEL + 8'(4 * c), (c == 2) ? 32'h0021_4302 : CHANNEL_DEFAULT);
    end
    read_status_expect(2'b00);
    wait_drain();
    axi_read(ADDRESS_ID, value);
  endtask

  task automatic run_reset_both();
    int started;
    int first_accepted;
    watchdog_cycles = 20000;
    power_up();
    write_random_settings();
    started = blocks_completed;
    push_block();
    push_block();
    push_block();
    wait_blocks(started + 1);
    wait_cycles(30);
    open_write_and_read(ADDRESS_CHANNEL + 8'hc, 32'h0012_3404, ADDRESS_CHANNEL + 8'h4);
    #(period_ns / 4.0);
    tx_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    check_axi_outputs_low("both resets");
    push_entries(30, 1'b1, 1'b1);
    wait_cycles(60);
    axi_rready = 1'b1;
    started = blocks_completed;
    release_with_entry(1'b1, 1'b1);
    first_accepted = cycle + 1 + 2;
    while (last_write_handshake < first_accepted && cycle < first_accepted + 60) @(tick);
    if (last_write_handshake < first_accepted || last_write_edge_index < 3 || last_write_edge_index > 4) begin
      fail($sformatf("open write accepted at cfg_clk edge %0d after release, expected 3 or 4", last_write_edge_index));
    end
    $display("after both resets: open write accepted at cfg_clk edge %0d", last_write_edge_index);
    wait_blocks(started + 1);
    if (block_first_entry[started] != first_accepted) begin
      fail($sformatf("bench: first accepted entry taken in cycle %0d, expected %0d", block_first_entry[started], first_accepted));
    end
    if (first_forward_pending != 4'b0000) begin
      fail("a word clock never started after the hold");
    end
    for (int c = 0; c < 4; c++) begin
      read_expect(ADDRESS_CHANNEL + 8'(4 * c), (c == 3) ? 32'h0012_3404 : CHANNEL_DEFAULT);
    end
    wait_drain();
    read_status_expect(2'b00);
  endtask

  task automatic run_resync();
    int started;
    logic [31:0] value;
    watchdog_cycles = 20000;
    power_up();
    write_random_settings();
    started = blocks_completed;
    for (int n = 0; n < 8; n++) begin
      push_block();
    end
    for (int n = 0; n < 14; n++) begin
      wait_cycles($urandom_range(5, 40));
      case (n % 4)
        0: axi_write(ADDRESS_CONTROL, 32'h1);
        1: axi_write(ADDRESS_CONTROL, 32'hffff_ffff);
        2: axi_write(ADDRESS_CONTROL, 32'h1, 4'b1110);
        default: axi_write(ADDRESS_CONTROL, 32'h1, 4'b0001);
      endcase
      if (n % 5 == 0) begin
        read_expect(ADDRESS_CONTROL, 32'h0);
      end
    end
    if (resync_writes < 10) begin
      fail("bench: resync writes not counted");
    end
    wait_drain();
    axi_read(ADDRESS_STATUS, value);
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] data;
    bit met;
    int offset;
    watchdog_cycles = 30000;
    power_up();

    // identity and defaults
    read_expect(ADDRESS_ID, ID_VALUE);
    read_expect(ADDRESS_PARAMS, 32'(DELAY_DEPTH));
    if (DELAY_DEPTH < 4 || DELAY_DEPTH > 16) begin
      fail($sformatf("DELAY_DEPTH %0d outside 4 to 16", DELAY_DEPTH));
    end
    read_expect(ADDRESS_CONTROL, 32'h0);
    read_expect(ADDRESS_STATUS, 32'h0);
    for (int c = 0; c < 4; c++) begin
      read_expect(ADDRESS_CHANNEL + 8'(4 * c), CHANNEL_DEFAULT);
    end

    // read-only and unmapped addresses
    axi_write(ADDRESS_ID, 32'h0);
    axi_write(ADDRESS_PARAMS, 32'hffff_ffff);
    for (int a = 8'h20; a < 256; a += 4) begin
      axi_write(8'(a), $urandom());
      if (a % 16 == 0) begin
        read_expect(8'(a), 32'h0);
      end
    end
    read_expect(ADDRESS_ID, ID_VALUE);
    read_expect(ADDRESS_PARAMS, 32'(DELAY_DEPTH));
    read_expect(ADDRESS_STATUS, 32'h0);
    for (int c = 0; c < 4; c++) begin
      read_expect(ADDRESS_CHANNEL + 8'(4 * c), CHANNEL_DEFAULT);
    end

    // byte strobes on every channel register
    for (int c = 0; c < 4; c++) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        axi_write(ADDRESS_CHANNEL + 8'(4 * c), $urandom(), 4'(strobe));
        if (strobe % 3 == 0) begin
          axi_read(ADDRESS_CHANNEL + 8'(4 * c), value);
        end
      end
      axi_read(ADDRESS_CHANNEL + 8'(4 * c), value);
    end

    // a read and a write of one register on one edge, where the read returns the old value
    met = 1'b0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      offset = attempt % 6;
      data = $urandom();
      fork
        axi_write(ADDRESS_CHANNEL + 8'h8, data);
        begin
          wait_cycles(offset);
          axi_read(ADDRESS_CHANNEL + 8'h8, value);
        end
      join
      if (last_read_handshake == last_write_handshake) begin
        met = 1'b1;
      end
    end
    for (int attempt = 0; attempt < 4; attempt++) begin
      fork
        axi_write(ADDRESS_STATUS, 32'h3);
        axi_read(ADDRESS_STATUS, value);
      join
    end
    if (!met) begin
      fail("a read and a write never met on one cfg_clk edge");
    end

    // back-to-back accesses, reads and writes at once
    fork
      for (int i = 0; i < 16; i++) begin
        axi_write(ADDRESS_CHANNEL + 8'(4 * (i % 4)), $urandom());
      end
      for (int i = 0; i < 24; i++) begin
        axi_read(ADDRESS_CHANNEL + 8'(4 * (i % 4)), value);
      end
    join

    // responses held back by the master
    axi_bready = 1'b0;
    axi_write(ADDRESS_CHANNEL + 8'h4, 32'h0000_3301, 4'hf, 400, 1'b0);
    fork
      axi_write(ADDRESS_CHANNEL + 8'h4, 32'h0000_4402);
      begin
        wait_cycles(40);
        axi_bready = 1'b1;
      end
    join
    axi_rready = 1'b0;
    fork
      axi_read(ADDRESS_CHANNEL + 8'h4, value);
      begin
        wait_cycles(30);
        axi_rready = 1'b1;
      end
    join
    read_expect(ADDRESS_CHANNEL + 8'h4, 32'h0000_4402);

    // settings written here reach a block
    write_random_settings();
    push_block();
    wait_drain();
  endtask

  // responses on unmapped addresses
  task automatic read_registers_back();
    read_expect(ADDRESS_ID, ID_VALUE);
    read_expect(ADDRESS_CONTROL, 32'h0);
    read_expect(ADDRESS_STATUS, {30'd0, status_dropped, status_early});
    read_expect(ADDRESS_PARAMS, 32'(DELAY_DEPTH));
    for (int c = 0; c < 4; c++) begin
      read_expect(ADDRESS_CHANNEL + 8'(4 * c), channel_register[c]);
    end
  endtask

  task automatic expect_codes(string what, logic [1:0] write_code, logic [1:0] read_code);
    if (handshake_bresp !== write_code || handshake_rresp !== read_code) begin
      fail($sformatf("%s: bresp %b and rresp %b taken, expected %b and %b", what, handshake_bresp, handshake_rresp,
                     write_code, read_code));
    end
  endtask

  // the address moves away at once after the handshake, and the response waits for ready
  task automatic held_read(logic [7:0] address, logic [7:0] next_address, int hold, bit next_valid);
    int waited;
    logic [1:0] code;
    axi_rready = 1'b0;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    while (!ar_handshake && waited < 64) begin
      @(tick);
      waited++;
    end
    axi_arvalid = next_valid;
    axi_araddr = next_address;
    code = 'x;
    for (int i = 0; i < hold; i++) begin
      @(tick);
      if (!next_valid) begin
        axi_araddr = (i % 4 < 2) ? address : next_address;
      end
      if (i == 0) begin
        code = axi_rresp;
      end else if (axi_rvalid !== 1'b1 || axi_rresp !== code) begin
        fail($sformatf("read of %h: rvalid %b rresp %b in hold cycle %0d, held %b", address, axi_rvalid, axi_rresp, i, code));
      end
    end
    axi_araddr = next_address;
    axi_rready = 1'b1;
    while (!r_handshake) @(tick);
    if (handshake_rresp !== response_code(address)) begin
      fail($sformatf("read of %h, address %h after it: rresp %b taken", address, next_address, handshake_rresp));
    end
    if (next_valid) begin
      while (!ar_handshake) @(tick);
      axi_arvalid = 1'b0;
      while (!r_handshake) @(tick);
      if (handshake_rresp !== response_code(next_address)) begin
        fail($sformatf("read of %h waiting behind %h: rresp %b taken", next_address, address, handshake_rresp));
      end
    end
  endtask

  task automatic held_write(logic [7:0] address, logic [31:0] data, logic [7:0] next_address, int hold, bit next_valid);
    int waited;
    logic [1:0] code;
    axi_bready = 1'b0;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    while (!aw_handshake && waited < 64) begin
      @(tick);
      waited++;
    end
    axi_awvalid = next_valid;
    axi_wvalid = next_valid;
    axi_awaddr = next_address;
    axi_wdata = ~data;
    code = 'x;
    for (int i = 0; i < hold; i++) begin
      @(tick);
      if (!next_valid) begin
        axi_awaddr = (i % 4 < 2) ? address : next_address;
      end
      if (i == 0) begin
        code = axi_bresp;
      end else if (axi_bvalid !== 1'b1 || axi_bresp !== code) begin
        fail($sformatf("write to %h: bvalid %b bresp %b in hold cycle %0d, held %b", address, axi_bvalid, axi_bresp, i, code));
      end
    end
    axi_awaddr = next_address;
    axi_bready = 1'b1;
    while (!b_handshake) @(tick);
    if (handshake_bresp !== response_code(address)) begin
      fail($sformatf("write to %h, address %h after it: bresp %b taken", address, next_address, handshake_bresp));
    end
    if (next_valid) begin
      while (!aw_handshake) @(tick);
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      while (!b_handshake) @(tick);
      if (handshake_bresp !== response_code(next_address)) begin
        fail($sformatf("write to %h waiting behind %h: bresp %b taken", next_address, address, handshake_bresp));
      end
    end
  endtask

  // the other channel completes transfers of both kinds while a response waits
  task automatic held_read_across_writes(logic [7:0] address, logic [7:0] next_address);
    axi_rready = 1'b0;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    while (!ar_handshake) @(tick);
    axi_arvalid = 1'b0;
    axi_araddr = next_address;
    axi_write(next_address, $urandom());
    axi_write(address, $urandom());
    axi_write(next_address, $urandom());
    axi_rready = 1'b1;
    while (!r_handshake) @(tick);
    if (handshake_rresp !== response_code(address)) begin
      fail($sformatf("read of %h held across writes: rresp %b taken", address, handshake_rresp));
    end
  endtask

  task automatic held_write_across_reads(logic [7:0] address, logic [7:0] next_address);
    logic [31:0] value;
    axi_bready = 1'b0;
    axi_write(address, $urandom(), 4'hf, 400, 1'b0);
    axi_awaddr = next_address;
    axi_read(next_address, value);
    axi_read(address, value);
    axi_read(next_address, value);
    axi_bready = 1'b1;
    while (!b_handshake) @(tick);
    if (handshake_bresp !== response_code(address)) begin
      fail($sformatf("write to %h held across reads: bresp %b taken", address, handshake_bresp));
    end
  endtask

  // a read and a write presented together, which the slave takes on one edge
  task automatic write_and_read(logic [7:0] write_address, logic [31:0] data, logic [7:0] address, output bit met);
    logic [31:0] value;
    logic [31:0] expected;
    bit checkable;
    checkable = model_read(address, expected);
    fork
      axi_write(write_address, data);
      axi_read(address, value);
    join
    met = (last_read_handshake == last_write_handshake);
    expect_codes($sformatf("write to %h and read of %h together", write_address, address), response_code(write_address),
                 response_code(address));
    if (met && checkable && value !== expected) begin
      fail($sformatf("read of %h with a write to %h on its edge: %h, expected the value before the write %h", address,
                     write_address, value, expected));
    end
  endtask

  // both requests wait under a cfg reset and are taken at the first handshake after it
  task automatic access_at_cfg_release(logic [7:0] write_address, logic [31:0] data, logic [7:0] address);
    logic [31:0] value;
    change_resets(1'b1, 1'b0);
    check_axi_outputs_low("cfg reset");
    wait_cycles(12);
    fork
      axi_write(write_address, data, 4'hf, 2000);
      axi_read(address, value, 2000);
      begin
        wait_cycles(2);
        change_resets(1'b1, 1'b1);
      end
    join
    if (last_read_handshake != last_write_handshake || last_read_edge_index < 3 || last_read_edge_index > 4) begin
      fail($sformatf("accesses after a cfg reset taken at cfg_clk edges %0d (read) and %0d (write), expected one edge, 3 or 4",
                     last_read_edge_index, last_write_edge_index));
    end
    expect_codes($sformatf("write to %h and read of %h at the first edge after a cfg reset", write_address, address),
                 response_code(write_address), response_code(address));
  endtask

  // responses left waiting, ready low
  task automatic open_responses(logic [7:0] write_address, logic [7:0] address);
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    fork
      axi_write(write_address, $urandom(), 4'hf, 400, 1'b0);
      begin
        axi_araddr = address;
        axi_arvalid = 1'b1;
        while (!ar_handshake) @(tick);
        axi_arvalid = 1'b0;
      end
    join
    wait_cycles(4);
    if (axi_bvalid !== 1'b1 || axi_rvalid !== 1'b1) begin
      fail("bench: the responses to be cut by the cfg reset are not waiting");
    end
  endtask

  task automatic run_responses();
    logic [7:0] addresses [$];
    logic [7:0] address;
    logic [31:0] value;
    logic [1:0] code;
    int taken;
    int expected_slverr;
    bit met;
    bit all_met;
    watchdog_cycles = 20000;
    power_up();
    write_random_settings();
    push_entries(1, 1'b0);
    read_status_expect(2'b10);

    // sweep of unmapped addresses, every word of 0x20 to 0x3F among them, so that an alias of any register shows
    addresses = '{8'h20, 8'h23, 8'h24, 8'h29, 8'h2c, 8'h30, 8'h36, 8'h38, 8'h3c, 8'h40, 8'h4a, 8'h54, 8'h80, 8'h88,
                  8'h9c, 8'hb1, 8'he0, 8'hfc, 8'hff};
    for (int n = 0; n < 5; n++) begin
      addresses.push_back(8'($urandom_range(8'h20, 8'hff)));
    end
    taken = slverr_taken;
    expected_slverr = 0;
    foreach (addresses[n]) begin
      address = addresses[n];
      axi_write(address, 32'hffff_ffff);
      axi_write(address, $urandom(), 4'(n % 16));
      axi_write(address, {$urandom_range(0, 255), 24'h00_5503});
      read_expect(address, 32'h0);
      expected_slverr += 4;
    end
    for (int strobe = 0; strobe < 16; strobe++) begin
      axi_write(8'h30 + 8'(4 * (strobe % 4)), 32'h00ff_ff0f ^ $urandom_range(0, 15), 4'(strobe));
      axi_write(8'h28, 32'h0000_0003, 4'(strobe));
      expected_slverr += 2;
    end
    if (slverr_taken - taken != expected_slverr) begin
      fail($sformatf("%0d SLVERR responses taken in the unmapped sweep, expected %0d", slverr_taken - taken, expected_slverr));
    end
    read_registers_back();
    read_status_expect(2'b10);

    // mapped words through unaligned addresses
    read_expect(8'h01, ID_VALUE);
    read_expect(8'h0e, 32'(DELAY_DEPTH));
    axi_write(8'h1d, 32'h0043_2109);
    read_expect(8'h1f, clamp_channel(32'h0043_2109));

    // unmapped and mapped back to back, on each channel alone and on both at once
    code = OKAY;
    for (int n = 0; n < 8; n++) begin
      address = (n % 2 == 0) ? addresses[n] : ADDRESS_CHANNEL + 8'(4 * (n % 4));
      axi_read(address, value);
      if (handshake_rresp === code) begin
        fail($sformatf("read of %h: rresp %b did not change from the read before", address, handshake_rresp));
      end
      code = handshake_rresp;
    end
    code = OKAY;
    for (int n = 0; n < 8; n++) begin
      address = (n % 2 == 0) ? addresses[n + 8] : ADDRESS_CHANNEL + 8'(4 * (n % 4));
      axi_write(address, $urandom());
      if (handshake_bresp === code) begin
        fail($sformatf("write to %h: bresp %b did not change from the write before", address, handshake_bresp));
      end
      code = handshake_bresp;
    end
    fork
      for (int n = 0; n < 6; n++) begin
        axi_write((n % 2 == 0) ? ADDRESS_CHANNEL + 8'h4 : 8'h34, $urandom());
      end
      for (int n = 0; n < 6; n++) begin
        axi_read((n % 2 == 0) ? 8'hd4 : ADDRESS_CHANNEL + 8'h4, value);
      end
    join
    read_registers_back();

    // unmapped read with a mapped write on one edge, and the reverse
    all_met = 1'b1;
    for (int c = 0; c < 4; c++) begin
      write_and_read(ADDRESS_CHANNEL + 8'(4 * c), $urandom(), ADDRESS_CHANNEL + 8'(4 * c) + 8'h20 * 8'(c + 1), met);
      all_met &= met;
      write_and_read(ADDRESS_CHANNEL + 8'(4 * c) + 8'h20 * 8'(7 - c), $urandom(), ADDRESS_CHANNEL + 8'(4 * c), met);
      all_met &= met;
    end
    write_and_read(ADDRESS_STATUS + 8'h40, 32'h3, ADDRESS_STATUS, met);
    all_met &= met;
    write_and_read(ADDRESS_ID, 32'hffff_ffff, 8'he0, met);
    all_met &= met;
    write_and_read(8'he0, 32'hffff_ffff, ADDRESS_ID, met);
    all_met &= met;
    if (!all_met) begin
      fail("bench: a read and a write presented together were not taken on one cfg_clk edge");
    end
    read_registers_back();

    // responses held with ready low while the address moves, alone and with the next request waiting
    held_read(8'h44, ADDRESS_CHANNEL + 8'h8, 10, 1'b0);
    held_read(ADDRESS_CHANNEL + 8'h8, 8'h44, 10, 1'b0);
    held_read(8'hfc, ADDRESS_ID, 7, 1'b1);
    held_read(ADDRESS_PARAMS, 8'h2c, 7, 1'b1);
    held_write(8'h38, 32'h0055_5505, ADDRESS_CHANNEL + 8'h8, 10, 1'b0);
    held_write(ADDRESS_CHANNEL + 8'h8, 32'h0012_3406, 8'h38, 10, 1'b0);
    held_write(8'hc4, 32'h0000_0001, ADDRESS_CHANNEL + 8'hc, 7, 1'b1);
    held_write(ADDRESS_CHANNEL, 32'h0001_2307, 8'h30, 7, 1'b1);
    held_read_across_writes(8'ha8, ADDRESS_STATUS);
    held_read_across_writes(ADDRESS_CHANNEL + 8'h4, 8'h64);
    held_write_across_reads(8'h5c, ADDRESS_CHANNEL + 8'hc);
    held_write_across_reads(ADDRESS_CHANNEL + 8'hc, 8'hdc);
    read_registers_back();

    // under a tx reset alone the register file serves on
    change_resets(1'b0, 1'b1);
    wait_cycles(4);
    write_and_read(8'h50, 32'hffff_ffff, ADDRESS_CHANNEL + 8'h4, met);
    write_and_read(ADDRESS_CHANNEL + 8'h4, 32'h0004_4104, 8'h70, met);
    change_resets(1'b1, 1'b1);
    wait_cycles(12);

    // the first accesses after each cfg reset, with codes left from before it of the other kind
    axi_write(8'h60, 32'h0);
    axi_read(8'h60, value);
    access_at_cfg_release(ADDRESS_CHANNEL + 8'h8, 32'h0032_1009, ADDRESS_CHANNEL + 8'h4);
    read_registers_back();
    access_at_cfg_release(8'h28, 32'h0000_0003, 8'h9c);
    access_at_cfg_release(ADDRESS_CHANNEL + 8'hc, 32'h0045_0002, 8'hfc);
    access_at_cfg_release(8'hf0, 32'hffff_ffff, ADDRESS_STATUS);
    read_registers_back();

    // a write and a read open at a cfg reset get no response, and the next ones answer by their own address
    open_responses(8'h20, ADDRESS_CHANNEL);
    change_resets(1'b1, 1'b0);
    check_axi_outputs_low("cfg reset with responses pending");
    wait_cycles(10);
    change_resets(1'b1, 1'b1);
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    wait_cycles(10);
    write_and_read(ADDRESS_CHANNEL + 8'h4, 32'h0000_0003, 8'h20, met);
    read_registers_back();
    push_block();
    wait_drain();
  endtask


  task automatic scan_shift(int pulses);
    #(period_ns / 4.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(5.0);
    for (int i = 0; i < pulses; i++) begin
      scan_in = {$urandom(), $urandom()};
      #(2.5);
      if (cfg_clk !== 1'b0 || dac_clk !== 4'b0000) begin
        fail($sformatf("test mode: cfg_clk %b dac_clk %b while scan_clk is low", cfg_clk, dac_clk));
      end
      #(2.5);
      scan_clk = 1'b1;
      #(2.5);
      if (cfg_clk !== 1'b1 || dac_clk !== 4'b1111) begin
        fail($sformatf("test mode: cfg_clk %b dac_clk %b while scan_clk is high", cfg_clk, dac_clk));
      end
      #(2.5);
      scan_clk = 1'b0;
    end
    #(5.0);
    scan_en = 1'b0;
    tx_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(5.0);
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  task automatic equal_block();
    logic [15:0] offsets;
    offsets = random_offsets();
    for (int c = 0; c < 4; c++) begin
      write_channel(c, 7, offsets);
    end
    wait_drain();
    check_channels_equal = 1'b1;
    push_block(0, 1'b1);
    wait_drain();
    check_channels_equal = 1'b0;
  endtask

  task automatic run_dividers();
    int started;
    watchdog_cycles = 20000;
    power_up();
    equal_block();

    // each reset alone in traffic, with the clocks running on unchanged
    write_random_settings();
    started = blocks_completed;
    push_block();
    push_block();
    wait_blocks(started + 1);
    wait_cycles(20);
    change_resets(1'b0, 1'b1);
    wait_cycles(30);
    change_resets(1'b1, 1'b1);
    wait_cycles(10);
    push_block();
    wait_cycles(40);
    change_resets(1'b1, 1'b0);
    wait_cycles(30);
    change_resets(1'b1, 1'b1);
    wait_drain();

    // resync writes in every phase
    for (int n = 0; n < 8; n++) begin
      wait_cycles(n % 4 + 1);
      axi_write(ADDRESS_CONTROL, 32'h1);
    end
    wait_cycles(20);

    // scan shift, then both resets as at power-up; shifted state is judged only after the resets
    $assertoff;
    scan_shift(5);
    wait_cycles(20);
    $asserton;
    change_resets(1'b1, 1'b1);
    wait_cycles(12);
    equal_block();

    // both resets, released one after the other
    change_resets(1'b0, 1'b0);
    wait_cycles(20);
    change_resets(1'b0, 1'b1);
    wait_cycles(25);
    change_resets(1'b1, 1'b1);
    wait_cycles(20);
    change_resets(1'b0, 1'b0);
    wait_cycles(20);
    change_resets(1'b1, 1'b0);
    wait_cycles(23);
    change_resets(1'b1, 1'b1);
    wait_cycles(12);
    equal_block();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    register_defaults();
    model_reset();
    case (test_name)
      "workload": run_workload();
      "settings": run_settings();
      "gaps": run_gaps();
      "framing": run_framing();
      "reset_tx": run_reset_tx();
      "reset_cfg": run_reset_cfg();
      "reset_both": run_reset_both();
      "resync": run_resync();
      "axi": run_axi();
      "responses": run_responses();
      "dividers": run_dividers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    finish_run();
  end

endmodule
