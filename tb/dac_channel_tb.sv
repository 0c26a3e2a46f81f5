module dac_channel_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dac_pkg::*;

  localparam int NEVER = 32'h3fff_ffff;
  localparam logic [7:0] IDLE_CODE = 8'h80;
  localparam logic [991:0] IDLE_WORD = {124{IDLE_CODE}};

  // ports
  logic clk_tx = 1'b0;
  logic tx_rst = 1'b1;
  logic word_sync = 1'b1;
  logic row_valid = 1'b0;
  logic row_first = 1'b0;
  logic [2:0] row_rotate = '0;
  logic [511:0] row_data = '0;
  logic [3:0] cfg_scale = 4'd8;
  logic [15:0] cfg_offset = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [991:0] dac_data;
  logic dac_clk;

  dac_channel dut (.*);

  // run control
  string test_name = "";
  real period_ns = 0.888889;
  int errors = 0;
  int cycle = 0;
  int watchdog_cycles = 12000;
  bit finished = 1'b0;
  event tick;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s time %0t ns cycle %0d: %s", test_name, $time, cycle, message);
    end
  endfunction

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

  // phase counter, hold and word_sync as the top drives them
  int top_phase = 2;
  bit hold_active = 1'b1;
  bit hold_before = 1'b1;
  bit keep_sync = 1'b0;
  bit resync_request = 1'b0;
  int pulse_phase = -1;

  // rows driven as the read registers of the top would drive them
  // an item refers to a row of a bench block, and the driver builds the bank words
  typedef struct packed {
    logic valid;
    logic first;
    logic [3:0] scale;
    logic [15:0] offset;
    int block;
    int row;
  } row_item_t;

  row_item_t row_queue [$];
  row_item_t row_entry = '0;
  int rows_queued = 0;
  int rows_driven = 0;
  int rows_per_block = 64;
  bit random_settings = 1'b0;

  // block samples and codes, by block number modulo 8
  logic [15:0] block_samples [8][2048];
  logic [7:0] ring_codes [8][1984];
  logic [3:0] ring_offsets [8][4];
  int blocks_pushed = 0;
  int blocks_started = 0;
  int tail [64];

  // model of counter, forward enable and flush
  int word_phase = 0;
  bit word_phase_known = 1'b0;
  logic sync_q = 1'b0;
  logic sync_q_before = 1'b0;
  bit forward_enable = 1'b0;
  bit forward_known = 1'b0;
  logic expected_clock = 1'b0;
  bit flushing = 1'b0;
  int flushes = 0;
  int holds = 0;
  bit reset_seen = 1'b0;

  // model of rows in flight, gearbox, delay and word register
  int row_arrival [$];
  int row_block [$];
  int row_index [$];
  logic [7:0] gear [2048];
  int gear_head = 0;
  int gear_count = 0;
  int total_pushed = 0;
  int total_taken = 0;
  int mark_index [$];
  int mark_block [$];
  logic [3:0] active_offset [4];
  logic [7:0] previous_word [124];
  int word_block = -1;
  int word_index = 0;
  logic [991:0] staged_word = IDLE_WORD;
  int staged_block = -1;
  int staged_index = 0;
  logic [991:0] model_word = IDLE_WORD;
  int model_block = -1;
  int model_index = 0;
  int words_from = NEVER;
  int data_words = 0;
  bit first_forward_pending = 1'b0;
  logic [991:0] dac_data_now = '0;
  logic dac_clk_now = 1'b0;
  logic tx_rst_now = 1'b1;
  logic test_now = 1'b0;
  logic test_before = 1'b0;

  // codes leave in offset binary, y + 128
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
    if (int'(value) > DELAY_DEPTH - 1) begin
      return 4'(DELAY_DEPTH - 1);
    end
    return value;
  endfunction

  task automatic model_reset();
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
    staged_word = IDLE_WORD;
    model_word = IDLE_WORD;
    model_block = -1;
    flushing = 1'b0;
    for (int i = 0; i < 64; i++) begin
      tail[i] = 0;
    end
    for (int q = 0; q < 124; q++) begin
      previous_word[q] = IDLE_CODE;
    end
    for (int p = 0; p < 4; p++) begin
      active_offset[p] = '0;
    end
  endtask

  // row 0 is on the ports, and the block takes the settings driven with it
  task automatic start_block(row_item_t item);
    int ring;
    int value;
    ring = item.block % 8;
    for (int p = 0; p < 4; p++) begin
      ring_offsets[ring][p] = clamp_offset(item.offset[4 * p +: 4]);
    end
    for (int s = 0; s < 1984; s++) begin
      value = int'($signed(block_samples[ring][s]));
      if (s < 64) begin
        value = value + tail[s];
      end
      ring_codes[ring][s] = scale_code(value, int'(item.scale));
    end
    for (int i = 0; i < 64; i++) begin
      tail[i] = int'($signed(block_samples[ring][1984 + i]));
    end
    blocks_started++;
  endtask

  task automatic stage_word();
    logic [7:0] undelayed [124];
    int o;
    if (gear_count >= 124 && !flushing) begin
      if (mark_index.size() > 0 && mark_index[0] < total_taken + 124) begin
        if (mark_index[0] != total_taken) begin
          fail("bench model: block start inside a word");
        end
        word_block = mark_block[0];
        word_index = 0;
        for (int p = 0; p < 4; p++) begin
          active_offset[p] = ring_offsets[word_block % 8][p];
        end
        void'(mark_index.pop_front());
        void'(mark_block.pop_front());
      end else begin
        word_index++;
      end
      for (int q = 0; q < 124; q++) begin
        undelayed[q] = gear[(gear_head + q) % 2048];
      end
      gear_head = (gear_head + 124) % 2048;
      gear_count -= 124;
      total_taken += 124;
      staged_block = word_block;
      staged_index = word_index;
    end else begin
      for (int q = 0; q < 124; q++) begin
        undelayed[q] = IDLE_CODE;
      end
      staged_block = -1;
    end
    for (int p = 0; p < 4; p++) begin
      o = int'(active_offset[p]);
      for (int k = 0; k < 31; k++) begin
        if (k < o) begin
          staged_word[248 * p + 8 * k +: 8] = previous_word[4 * (31 - o + k) + p];
        end else begin
          staged_word[248 * p + 8 * k +: 8] = undelayed[4 * (k - o) + p];
        end
      end
    end
    for (int q = 0; q < 124; q++) begin
      previous_word[q] = undelayed[q];
    end
  endtask

  task automatic push_rows();
    int ring;
    while (row_arrival.size() > 0 && row_arrival[0] <= cycle) begin
      if (flushing && row_index[0] != 0) begin
        void'(row_arrival.pop_front());
        void'(row_block.pop_front());
        void'(row_index.pop_front());
        continue;
      end
      flushing = 1'b0;
      ring = row_block[0] % 8;
      if (row_index[0] == 0) begin
        mark_index.push_back(total_pushed);
        mark_block.push_back(row_block[0]);
      end
      for (int s = 0; s < 32; s++) begin
        gear[(gear_head + gear_count + s) % 2048] = ring_codes[ring][32 * row_index[0] + s];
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

  task automatic report_word(logic [991:0] seen, logic [991:0] expected);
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
    fail($sformatf("dac_data: %0d of 124 codes differ (block %0d word %0d, word_phase %0d), first at sub-lane %0d sample %0d: seen %h expected %h; seen sub-lane %0d %h expected %h",
                   count, model_block, model_index, word_phase, first_p, first_k,
                   seen[248 * first_p + 8 * first_k +: 8], expected[248 * first_p + 8 * first_k +: 8],
                   first_p, seen[248 * first_p +: 248], expected[248 * first_p +: 248]));
  endtask

  // partition model for the edge that started the current cycle
  task automatic model_step(logic sync_driven);
    bit load;
    bit hold;
    bit changed;
    logic previous_clock;
    load = (sync_q === 1'b1);
    hold = load && (sync_q_before === 1'b1);
    changed = word_phase_known && ((word_phase + 1) % 4 != 2);
    if (load) begin
      word_phase = 2;
      word_phase_known = 1'b1;
    end else if (word_phase_known) begin
      word_phase = (word_phase + 1) % 4;
    end
    if (test_now || test_before) begin
      forward_known = 1'b0;
    end
    if (test_now) begin
      words_from = NEVER;
    end
    if (hold) begin
      if (forward_enable || !forward_known) begin
        holds++;
      end
      words_from = NEVER;
      forward_enable = 1'b0;
      forward_known = 1'b1;
      first_forward_pending = 1'b1;
    end else if (word_phase_known && word_phase == 0) begin
      forward_enable = 1'b1;
    end
    previous_clock = expected_clock;
    expected_clock = forward_enable && word_phase_known && (word_phase == 3 || (word_phase == 0 && previous_clock));

    if (tx_rst_now === 1'b1) begin
      if (!reset_seen) begin
        words_from = (words_from == NEVER) ? NEVER : cycle + 8;
      end
      reset_seen = 1'b1;
      model_reset();
    end else begin
      reset_seen = 1'b0;
    end

    if (load && changed && !hold && tx_rst_now !== 1'b1) begin
      flushes++;
      flushing = 1'b1;
      gear_head = (gear_head + gear_count) % 2048;
      total_taken += gear_count;
      gear_count = 0;
      mark_index.delete();
      mark_block.delete();
    end

    if (word_phase_known && !test_now) begin
      if (word_phase == 0) begin
        model_word = staged_word;
        model_block = staged_block;
        model_index = staged_index;
        if (model_block >= 0) begin
          data_words++;
        end
        if (words_from == NEVER && forward_known) begin
          words_from = cycle;
        end
      end
      if (word_phase == 3) begin
        stage_word();
      end
    end
    push_rows();

    sync_q_before = sync_q;
    sync_q = sync_driven;
  endtask

  task automatic check_outputs();
    if (test_now || test_before) begin
      return;
    end
    if (forward_known && word_phase_known && dac_clk_now !== expected_clock) begin
      fail($sformatf("dac_clk %b, expected %b (word_phase %0d, forward enable %0d)", dac_clk_now, expected_clock, word_phase, forward_enable));
    end
    if (cycle >= words_from && dac_data_now !== model_word) begin
      report_word(dac_data_now, model_word);
    end
    if (first_forward_pending && dac_clk_now === 1'b1 && forward_known) begin
      first_forward_pending = 1'b0;
      if (dac_data_now !== IDLE_WORD) begin
        fail("dac_data not idle at the first forwarded edge after the hold");
      end
    end
  endtask

  // bank k holds group (k - r) mod 8 of row r
  function automatic logic [511:0] row_bus(int ring, int r);
    logic [511:0] value;
    int group;
    for (int k = 0; k < 8; k++) begin
      group = (k - r % 8 + 8) % 8;
      for (int j = 0; j < 4; j++) begin
        value[64 * k + 16 * j +: 16] = block_samples[ring][32 * r + 4 * group + j];
      end
    end
    return value;
  endfunction

  function automatic logic [511:0] random_row_bus();
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32 * w +: 32] = $urandom();
    end
    return value;
  endfunction

  // each core cycle samples, models the edge, then drives the next cycle
  always @(negedge clk_tx) begin
    logic sync_driven;
    sync_driven = word_sync;
    dac_data_now = dac_data;
    dac_clk_now = dac_clk;
    tx_rst_now = tx_rst;
    test_before = test_now;
    test_now = test_mode;

    model_step(sync_driven);
    check_outputs();

    // top phase and word_sync for this cycle
    if (hold_active) begin
      top_phase = 2;
      keep_sync = 1'b1;
    end else if (!hold_before) begin
      top_phase = (top_phase + 1) % 4;
    end
    hold_before = hold_active;
    word_sync = 1'b0;
    if (hold_active || keep_sync) begin
      word_sync = 1'b1;
      if (!hold_active && top_phase == 0) begin
        keep_sync = 1'b0;
      end
    end else if (resync_request && top_phase == 0) begin
      word_sync = 1'b1;
      resync_request = 1'b0;
    end else if (pulse_phase >= 0 && top_phase == pulse_phase) begin
      word_sync = 1'b1;
      pulse_phase = -1;
    end

    // rows
    row_entry = '0;
    row_entry.scale = random_settings ? 4'($urandom()) : cfg_scale;
    row_entry.offset = random_settings ? 16'($urandom()) : cfg_offset;
    if (row_queue.size() > 0) begin
      row_entry = row_queue.pop_front();
    end
    rows_driven += row_entry.valid;
    row_valid = row_entry.valid;
    row_first = row_entry.first;
    if (row_entry.valid) begin
      row_rotate = 3'(row_entry.row % 8);
      row_data = row_bus(row_entry.block % 8, row_entry.row);
    end else begin
      row_rotate = 3'($urandom());
      row_data = random_row_bus();
    end
    cfg_scale = row_entry.scale;
    cfg_offset = row_entry.offset;
    if (row_entry.valid && tx_rst !== 1'b1) begin
      if (row_entry.first) begin
        start_block(row_entry);
      end
      if (row_entry.row < 62) begin
        row_arrival.push_back(cycle + 4);
        row_block.push_back(row_entry.block);
        row_index.push_back(row_entry.row);
      end
    end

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
    if (rows_driven != rows_queued) begin
      fail($sformatf("bench: %0d valid rows queued, %0d driven", rows_queued, rows_driven));
    end
    $display("%s: %0d cycles, %0d blocks, %0d data words, %0d flushes, %0d holds", test_name, cycle, blocks_started, data_words, flushes, holds);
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

  // queues the 64 rows of one block, bank order as the corner-turn delivers them
  task automatic push_block(int scale, logic [15:0] offsets, bit zero_tail = 1'b0);
    row_item_t item;
    int ring;
    int size;
    ring = blocks_pushed % 8;
    size = $urandom_range(6, 15);
    for (int s = 0; s < 2048; s++) begin
      block_samples[ring][s] = (zero_tail && s >= 1984) ? 16'h0000 : random_sample(size);
    end
    for (int r = 0; r < rows_per_block; r++) begin
      item = '0;
      item.valid = 1'b1;
      item.first = (r == 0);
      if (r == 0) begin
        item.scale = 4'(scale);
        item.offset = offsets;
      end else begin
        item.scale = random_settings ? 4'($urandom()) : 4'(scale);
        item.offset = random_settings ? 16'($urandom()) : offsets;
      end
      item.block = blocks_pushed;
      item.row = r;
      queue_row(item);
    end
    blocks_pushed++;
  endtask

  // every row goes through here, so that the ports can be held to the count of valid rows
  function automatic void queue_row(row_item_t item);
    row_queue.push_back(item);
    rows_queued += item.valid;
  endfunction

  function automatic void drop_rows();
    for (int n = 0; n < row_queue.size(); n++) begin
      rows_queued -= row_queue[n].valid;
    end
    row_queue.delete();
  endfunction

  task automatic push_idle(int count);
    row_item_t item;
    for (int i = 0; i < count; i++) begin
      item = '0;
      item.scale = 4'($urandom());
      item.offset = 16'($urandom());
      queue_row(item);
    end
  endtask

  function automatic logic [15:0] random_offsets(bit beyond);
    logic [15:0] value;
    for (int p = 0; p < 4; p++) begin
      value[4 * p +: 4] = beyond ? 4'($urandom()) : 4'($urandom_range(0, DELAY_DEPTH - 1));
    end
    return value;
  endfunction

  task automatic wait_drain();
    while (row_queue.size() > 0) @(tick);
    while (row_arrival.size() > 0 || gear_count > 0) @(tick);
    wait_cycles(16);
  endtask

  // hold as the top applies it under both resets, with the partition reset
  task automatic hold_and_reset(int cycles);
    hold_active = 1'b1;
    tx_rst = 1'b1;
    drop_rows();
    wait_cycles(cycles);
    hold_active = 1'b0;
    wait_cycles(1);
    tx_rst = 1'b0;
    wait_cycles(4);
  endtask

  task automatic power_up();
    model_reset();
    wait_cycles(12);
    hold_active = 1'b0;
    wait_cycles(1);
    tx_rst = 1'b0;
    wait_cycles(16);
    if (!word_phase_known || !forward_known) begin
      fail("word_phase not known after the hold");
    end
  endtask

  // runs
  task automatic run_workload();
    int gaps [12] = '{0, 0, 3, 1, 0, 2, 37, 0, 5, 0, 90, 0};
    power_up();
    random_settings = 1'b1;
    for (int n = 0; n < 36; n++) begin
      push_block(n < 16 ? n : $urandom_range(0, 15), random_offsets(n % 3 == 2));
      push_idle(gaps[n % 12]);
      if (n % 6 == 5) begin
        wait_drain();
      end
    end
    push_block(0, 16'h0000);
    push_block(15, {4'(DELAY_DEPTH - 1), 4'h0, 4'h1, 4'(DELAY_DEPTH)});
    wait_drain();
    if (data_words < 38 * 16) begin
      fail($sformatf("only %0d data words left the partition", data_words));
    end
  endtask

  task automatic run_sync();
    power_up();
    random_settings = 1'b1;

    // single in-phase word_sync pulses in traffic change nothing
    for (int n = 0; n < 4; n++) begin
      push_block($urandom_range(0, 15), random_offsets(1'b0));
    end
    for (int n = 0; n < 6; n++) begin
      wait_cycles($urandom_range(9, 40));
      resync_request = 1'b1;
    end
    wait_drain();
    if (flushes != 0) begin
      fail("bench: an in-phase resync was modelled as a flush");
    end

    // hold with the partition reset, in traffic, as under both resets
    push_block(4, random_offsets(1'b0));
    push_block(5, random_offsets(1'b0));
    wait_cycles(90);
    hold_and_reset(20);
    push_block(6, random_offsets(1'b0));
    wait_drain();

    // a long hold, then a short one
    hold_and_reset(60);
    wait_cycles(7);
    hold_and_reset(2);
    push_block(7, random_offsets(1'b0));
    wait_drain();
    if (holds < 3) begin
      fail($sformatf("bench: %0d holds seen", holds));
    end

    // test mode passes the core clock to the word clock
    #(period_ns / 4.0);
    test_mode = 1'b1;
    for (int i = 0; i < 12; i++) begin
      #(period_ns / 2.0);
      if (dac_clk !== clk_tx) begin
        fail($sformatf("test mode: dac_clk %b while clk_tx is %b", dac_clk, clk_tx));
      end
    end
    test_mode = 1'b0;
    wait_cycles(2);
    hold_and_reset(8);
    push_block(3, random_offsets(1'b0));
    wait_drain();
  endtask

  task automatic run_flush();
    power_up();
    random_settings = 1'b0;
    push_block(7, 16'h0000, 1'b1);
    for (int p = 1; p < 4; p++) begin
      push_block(6 + p, 16'h0000, 1'b1);
      push_block(5, 16'h0000, 1'b1);
      wait_cycles(64 + 30 + 7 * p);
      pulse_phase = p;
      wait_cycles(64);
    end

    // back into phase: another flush, then aligned blocks with offsets again
    push_block(8, 16'h0000, 1'b1);
    push_block(9, 16'h0000, 1'b1);
    wait_cycles(64 + 20);
    resync_request = 1'b1;
    wait_cycles(64);
    push_block(10, random_offsets(1'b0));
    push_block(11, random_offsets(1'b0));
    wait_drain();
    if (flushes != 4) begin
      fail($sformatf("bench: %0d flushes modelled, expected 4", flushes));
    end
  endtask

  task automatic run_reset();
    power_up();
    random_settings = 1'b1;

    // reset while rows are in flight and the gearbox holds samples
    push_block(3, random_offsets(1'b0));
    push_block(9, random_offsets(1'b0));
    wait_cycles(64 + 40);
    drop_rows();
    tx_rst = 1'b1;
    wait_cycles(30);
    tx_rst = 1'b0;
    wait_cycles(4);

    // the tail, the delay history and the active offsets start from zero
    push_block(2, random_offsets(1'b0));
    push_block(1, random_offsets(1'b0));
    wait_drain();

    // reset with a partial word in the gearbox after a gap
    push_block(12, random_offsets(1'b1));
    wait_cycles(90);
    drop_rows();
    tx_rst = 1'b1;
    wait_cycles(3);
    tx_rst = 1'b0;
    wait_cycles(4);
    push_block(8, random_offsets(1'b0));
    push_idle(6);
    push_block(0, random_offsets(1'b0));
    wait_drain();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    model_reset();
    case (test_name)
      "workload": run_workload();
      "sync": run_sync();
      "flush": run_flush();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    finish_run();
  end

endmodule
