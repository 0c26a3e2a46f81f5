// load counts of register groups in the workload runs, bound into the RTL

// Counting starts at the first clock edge after the partition reset is released. At a rising
// edge the enables and register values are read as they stood before the edge, since the
// registers change only in the NBA region. The steady figures take only whole block periods
// of exactly 64 cycles between two block starts at the gearbox input.
module channel_load_monitor
  import dac_pkg::*;
();

  localparam int SPILL_CODES = ROW_SAMPLES / SUBLANES - 1;
  localparam int WORD_BITS = WORD_SAMPLES * CODE_WIDTH;
  localparam int HISTORY_BITS = (DELAY_DEPTH - 1) * CODE_WIDTH;

  typedef enum int {
    HEAD_UNION, HEAD_SLOT, SECOND_UNION, SECOND_SLOT, SPILL_UNION, SPILL_SLOT,
    STAGED, HISTORY, ACTIVE_OFFSET, TAIL_FIRST, TAIL_SECOND,
    SUM, SUM_VALID, DATA, DATA_VALID, CODES, CODES_VALID, BLOCK_SETTINGS, GROUPS
  } group_t;

  string names [GROUPS] = '{
    "gearbox.head.union", "gearbox.head.slot", "gearbox.second.union", "gearbox.second.slot",
    "gearbox.spill.union", "gearbox.spill.slot", "skew_delay_line.staged", "skew_delay_line.history",
    "skew_delay_line.active_offset", "overlap_add.tail_first", "overlap_add.tail_second",
    "overlap_add.sum", "overlap_add.sum.valid", "channel_input.data", "channel_input.data.valid",
    "sample_scaler.codes", "sample_scaler.codes.valid", "channel_input.block_settings"
  };
  int units [GROUPS] = '{
    SUBLANES, SUBLANES * WORD_SAMPLES, SUBLANES, SUBLANES * WORD_SAMPLES,
    SUBLANES, SUBLANES * SPILL_CODES, SUBLANES, SUBLANES,
    SUBLANES, 1, 1,
    1, 1, 1, 1,
    1, 1, 1
  };
  // changes are counted for whole units only
  bit tracked [GROUPS] = '{
    1, 0, 1, 0, 1, 0, 1, 1, 1, 1, 1, 1, 0, 1, 0, 1, 0, 0
  };

  string   scope;
  bit      counting = 1'b0;
  longint  edges = 0;
  longint  reset_edges = 0;
  longint  blocks = 0;
  longint  last_block_edge = -1;
  longint  steady_periods = 0;
  longint  dac_edges = 0;
  longint  word_changes = 0;
  longint  accepted_codes = 0;
  longint  written_slots = 0;
  longint  loads [GROUPS];
  longint  changes [GROUPS];
  longint  loads_at_block [GROUPS];
  longint  steady_loads [GROUPS];

  // per sub-lane views
  logic [SUBLANES-1:0]                          take;
  logic [SUBLANES-1:0]                          write_head;
  logic [SUBLANES-1:0]                          write_second;
  logic [SUBLANES-1:0]                          carry_second;
  logic [SUBLANES-1:0]                          carry_spill;
  logic [SUBLANES-1:0]                          accept;
  logic [SUBLANES-1:0][WORD_SAMPLES-1:0]        row_hit;
  logic [SUBLANES-1:0][SPILL_CODES-1:0]         carry_hit;
  logic [SUBLANES-1:0][WORD_BITS-1:0]           head;
  logic [SUBLANES-1:0][WORD_BITS-1:0]           second;
  logic [SUBLANES-1:0][SPILL_CODES*CODE_WIDTH-1:0] spill;
  logic [SUBLANES-1:0][WORD_BITS-1:0]           staged;
  logic [SUBLANES-1:0][HISTORY_BITS-1:0]        history;
  logic [SUBLANES-1:0][3:0]                     active_offset;

  for (genvar lane = 0; lane < SUBLANES; lane++) begin : lane_view
    assign take[lane] = dac_channel.sublane[lane].u_gearbox.take;
    assign write_head[lane] = dac_channel.sublane[lane].u_gearbox.write_head;
    assign write_second[lane] = dac_channel.sublane[lane].u_gearbox.write_second;
    assign carry_second[lane] = dac_channel.sublane[lane].u_gearbox.carry_second;
    assign carry_spill[lane] = dac_channel.sublane[lane].u_gearbox.carry_spill;
    assign accept[lane] = dac_channel.sublane[lane].u_gearbox.accept;
    assign row_hit[lane] = dac_channel.sublane[lane].u_gearbox.row_hit;
    assign carry_hit[lane] = dac_channel.sublane[lane].u_gearbox.carry_hit;
    assign head[lane] = dac_channel.sublane[lane].u_gearbox.head;
    assign second[lane] = dac_channel.sublane[lane].u_gearbox.second;
    assign spill[lane] = dac_channel.sublane[lane].u_gearbox.spill;
    assign staged[lane] = dac_channel.sublane[lane].u_skew_delay_line.staged;
    assign history[lane] = dac_channel.sublane[lane].u_skew_delay_line.history;
    assign active_offset[lane] = 4'(dac_channel.sublane[lane].u_skew_delay_line.active_offset);
  end

  logic [SUBLANES-1:0][WORD_BITS-1:0]              head_before;
  logic [SUBLANES-1:0][WORD_BITS-1:0]              second_before;
  logic [SUBLANES-1:0][SPILL_CODES*CODE_WIDTH-1:0] spill_before;
  logic [SUBLANES-1:0][WORD_BITS-1:0]              staged_before;
  logic [SUBLANES-1:0][HISTORY_BITS-1:0]           history_before;
  logic [SUBLANES-1:0][3:0]                        active_offset_before;
  logic [ROW_SAMPLES*SAMPLE_WIDTH-1:0]             tail_first_before;
  logic [ROW_SAMPLES*SAMPLE_WIDTH-1:0]             tail_second_before;
  logic [ROW_SAMPLES*(SAMPLE_WIDTH+1)-1:0]         sum_before;
  logic [ROW_SAMPLES*SAMPLE_WIDTH-1:0]             data_before;
  logic [ROW_SAMPLES*CODE_WIDTH-1:0]               codes_before;
  logic [WORD_WIDTH-1:0]                           word_before;

  function automatic longint ones(input logic [63:0] value);
    longint count;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      count += longint'(value[i] === 1'b1);
    end
    return count;
  endfunction

  // a change counts only from a known value, so values settling after reset are left out
  function automatic longint changed_from(input logic [2047:0] value, input logic [2047:0] previous);
    return longint'(!$isunknown(previous) && value !== previous);
  endfunction

  function automatic longint high(input logic value);
    return longint'(value === 1'b1);
  endfunction

  initial begin
    scope = $sformatf("%m");
    for (int g = 0; g < GROUPS; g++) begin
      loads[g] = 0;
      changes[g] = 0;
      loads_at_block[g] = 0;
      steady_loads[g] = 0;
    end
  end

  always @(posedge dac_channel.clk_tx) begin
    longint step [GROUPS];
    longint changed [GROUPS];
    logic [WORD_SAMPLES-1:0] second_load;
    logic [WORD_SAMPLES-1:0] shift_slots;
    logic reset_now;
    logic word_stage;

    reset_now = dac_channel.rst;
    word_stage = dac_channel.word_stage;
    shift_slots = WORD_SAMPLES'((1 << SPILL_CODES) - 1);

    if (!counting && reset_now === 1'b0) begin
      counting = 1'b1;
    end else if (counting) begin
      for (int g = 0; g < GROUPS; g++) begin
        step[g] = 0;
        changed[g] = 0;
      end

      // gearbox
      for (int lane = 0; lane < SUBLANES; lane++) begin
        step[HEAD_UNION] += high(write_head[lane] | take[lane]);
        step[HEAD_SLOT] += (take[lane] === 1'b1) ? WORD_SAMPLES
                         : (write_head[lane] === 1'b1) ? ones(64'(row_hit[lane])) : 0;

        // slots below SPILL_CODES also take carries and the spill
        second_load = ({WORD_SAMPLES{write_second[lane]}} & row_hit[lane])
                    | ({WORD_SAMPLES{carry_second[lane]}} & WORD_SAMPLES'(carry_hit[lane]))
                    | ({WORD_SAMPLES{take[lane]}} & shift_slots);
        step[SECOND_UNION] += high(write_second[lane] | carry_second[lane] | take[lane]);
        step[SECOND_SLOT] += ones(64'(second_load));

        // every accepted row lands in exactly ROW_CODES slots of head, second and spill
        accepted_codes += (ROW_SAMPLES / SUBLANES) * high(accept[lane]);
        written_slots += ((write_head[lane] === 1'b1) ? ones(64'(row_hit[lane])) : 0)
                       + ((write_second[lane] === 1'b1) ? ones(64'(row_hit[lane])) : 0)
                       + ((carry_second[lane] === 1'b1) ? ones(64'(carry_hit[lane])) : 0)
                       + ((carry_spill[lane] === 1'b1) ? ones(64'(carry_hit[lane])) : 0);

        step[SPILL_UNION] += high(carry_spill[lane]);
        step[SPILL_SLOT] += (carry_spill[lane] === 1'b1) ? ones(64'(carry_hit[lane])) : 0;

        changed[HEAD_UNION] += changed_from(head[lane], head_before[lane]);
        changed[SECOND_UNION] += changed_from(second[lane], second_before[lane]);
        changed[SPILL_UNION] += changed_from(spill[lane], spill_before[lane]);
        changed[STAGED] += changed_from(staged[lane], staged_before[lane]);
        changed[HISTORY] += changed_from(history[lane], history_before[lane]);
        changed[ACTIVE_OFFSET] += changed_from(active_offset[lane], active_offset_before[lane]);
      end

      // skew delay lines and overlap-add
      step[STAGED] = SUBLANES * high(word_stage);
      step[HISTORY] = SUBLANES * high(reset_now | word_stage);
      step[ACTIVE_OFFSET] = step[HISTORY];
      step[TAIL_FIRST] = high(dac_channel.tail_first_load);
      step[TAIL_SECOND] = high(dac_channel.tail_second_load);
      changed[TAIL_FIRST] = changed_from(dac_channel.u_overlap_add.tail_first, tail_first_before);
      changed[TAIL_SECOND] = changed_from(dac_channel.u_overlap_add.tail_second, tail_second_before);

      // every-cycle registers, with the valid that could gate each
      step[SUM] = 1;
      step[SUM_VALID] = high(dac_channel.input_valid);
      step[DATA] = 1;
      step[DATA_VALID] = high(dac_channel.row_valid);
      step[CODES] = 1;
      step[CODES_VALID] = high(dac_channel.sum_valid);
      step[BLOCK_SETTINGS] = high(dac_channel.row_valid & dac_channel.row_first);
      changed[SUM] = changed_from(dac_channel.sum, sum_before);
      changed[DATA] = changed_from(dac_channel.u_channel_input.data, data_before);
      changed[CODES] = changed_from(dac_channel.codes, codes_before);

      // steady block periods, marked by row 0 at the gearbox input
      if (dac_channel.code_valid === 1'b1 && dac_channel.code_first === 1'b1) begin
        blocks++;
        if (last_block_edge >= 0 && edges - last_block_edge == BLOCK_ROWS) begin
          steady_periods++;
          for (int g = 0; g < GROUPS; g++) begin
            steady_loads[g] += loads[g] - loads_at_block[g];
          end
        end
        last_block_edge = edges;
        for (int g = 0; g < GROUPS; g++) begin
          loads_at_block[g] = loads[g];
        end
      end

      edges++;
      reset_edges += high(reset_now);
      for (int g = 0; g < GROUPS; g++) begin
        loads[g] += step[g];
        changes[g] += changed[g];
      end
    end

    head_before = head;
    second_before = second;
    spill_before = spill;
    staged_before = staged;
    history_before = history;
    active_offset_before = active_offset;
    tail_first_before = dac_channel.u_overlap_add.tail_first;
    tail_second_before = dac_channel.u_overlap_add.tail_second;
    sum_before = dac_channel.sum;
    data_before = dac_channel.u_channel_input.data;
    codes_before = dac_channel.codes;
  end

  // the word register loads at every word clock edge
  always @(posedge dac_channel.clk_dac) begin
    if (counting) begin
      dac_edges++;
      word_changes += changed_from(dac_channel.dac_data, word_before);
    end
    word_before = dac_channel.dac_data;
  end

  final begin
    $display("LOAD_WINDOW %s clk_tx %0d reset %0d blocks %0d steady_periods %0d", scope, edges, reset_edges,
             blocks, steady_periods);
    for (int g = 0; g < GROUPS; g++) begin
      $display("LOAD %s %s clk_tx %0d %0d %0d %0d %0d %0d", scope, names[g], edges, units[g], loads[g],
               tracked[g] ? changes[g] : -1, BLOCK_ROWS * steady_periods, steady_loads[g]);
    end
    $display("LOAD_CHECK %s gearbox_slots %0d accepted_codes %0d", scope, written_slots, accepted_codes);
    $display("LOAD %s word_register.word clk_dac %0d 1 %0d %0d -1 -1", scope, dac_edges, dac_edges, word_changes);
  end

endmodule

// The top's own groups. Input-side steady periods are marked by accepted block starts at the
// pins, read-side ones by row 0 leaving the corner-turn read stage.
module top_load_monitor ();

  typedef enum int {
    ENTRY_DATA, ENTRY_VALID, ROTATE_SELECT, BANK_ADDRESS, BANK_ACCESS,
    ROW_DATA, ROW_VALID, SHADOW, SHADOW_INPUT, TOP_GROUPS
  } group_t;

  string names [TOP_GROUPS] = '{
    "input_port.entry_data", "input_port.entry_data.valid", "input_port.rotate_select",
    "corner_turn.bank_address", "corner_turn.bank_address.access", "corner_turn.row_data",
    "corner_turn.row_data.valid", "config_shadow.settings", "config_shadow.settings.input_change"
  };
  int units [TOP_GROUPS] = '{1, 1, 1, 1, 1, 4, 4, 1, 1};
  bit tracked [TOP_GROUPS] = '{1, 0, 1, 1, 0, 1, 0, 1, 0};
  bit read_side [TOP_GROUPS] = '{0, 0, 0, 1, 1, 1, 1, 0, 0};

  string   scope;
  bit      counting = 1'b0;
  longint  edges = 0;
  longint  cfg_edges = 0;
  longint  channel_writes = 0;
  longint  channel_changes = 0;
  longint  writes = 0;
  longint  read_accepts = 0;
  longint  read_data_changes = 0;
  longint  loads [TOP_GROUPS];
  longint  changes [TOP_GROUPS];
  longint  loads_at_block [2][TOP_GROUPS];
  longint  steady_loads [TOP_GROUPS];
  longint  last_block_edge [2] = '{-1, -1};
  longint  steady_periods [2] = '{0, 0};

  logic [3:0][19:0]      shadow;
  logic [3:0][19:0]      channel;
  logic [3:0]            channel_write;
  logic [2047:0]         entry_data_before;
  logic [7:0][2:0]       rotate_before;
  logic [1:0][7:0][5:0]  address_before;
  logic [3:0][511:0]     row_data_before;
  logic [3:0][19:0]      shadow_before;
  logic [3:0][19:0]      channel_before;
  logic [31:0]           read_data_before;

  for (genvar c = 0; c < 4; c++) begin : settings_view
    assign shadow[c] = {dac_serializer.u_config_shadow.cfg_offset[c], dac_serializer.u_config_shadow.cfg_scale[c]};
    assign channel[c] = {dac_serializer.u_axi_regfile.channel_offset[c], dac_serializer.u_axi_regfile.channel_scale[c]};
    assign channel_write[c] = dac_serializer.u_axi_regfile.gen_channel[c].channel_write;
  end

  // a change counts only from a known value, so values settling after reset are left out
  function automatic longint changed_from(input logic [2047:0] value, input logic [2047:0] previous);
    return longint'(!$isunknown(previous) && value !== previous);
  endfunction

  function automatic longint high(input logic value);
    return longint'(value === 1'b1);
  endfunction

  initial begin
    scope = $sformatf("%m");
    for (int g = 0; g < TOP_GROUPS; g++) begin
      loads[g] = 0;
      changes[g] = 0;
      loads_at_block[0][g] = 0;
      loads_at_block[1][g] = 0;
      steady_loads[g] = 0;
    end
  end

  always @(posedge dac_serializer.core_clk) begin
    longint step [TOP_GROUPS];
    longint changed [TOP_GROUPS];
    logic [1:0] marker;

    if (!counting && dac_serializer.tx_reset === 1'b0) begin
      counting = 1'b1;
    end else if (counting) begin
      step[ENTRY_DATA] = 1;
      step[ENTRY_VALID] = high(dac_serializer.u_input_port.entry);
      step[ROTATE_SELECT] = 1;
      step[BANK_ADDRESS] = 1;
      step[BANK_ACCESS] = high((|dac_serializer.u_corner_turn.bank_write_next)
                               | (|dac_serializer.u_corner_turn.bank_read_next));
      step[ROW_DATA] = 4;
      step[ROW_VALID] = 4 * high(dac_serializer.u_corner_turn.fetch_valid);
      step[SHADOW] = 1;
      step[SHADOW_INPUT] = changed_from(channel, shadow);

      for (int g = 0; g < TOP_GROUPS; g++) begin
        changed[g] = 0;
      end
      changed[ENTRY_DATA] = changed_from(dac_serializer.u_input_port.entry_data, entry_data_before);
      changed[ROTATE_SELECT] = changed_from(dac_serializer.u_input_port.rotate_select, rotate_before);
      changed[BANK_ADDRESS] = changed_from(dac_serializer.u_corner_turn.bank_address, address_before);
      for (int c = 0; c < 4; c++) begin
        changed[ROW_DATA] += changed_from(dac_serializer.u_corner_turn.row_data[c], row_data_before[c]);
      end
      changed[SHADOW] = changed_from(shadow, shadow_before);

      // steady block periods on each side
      marker[0] = dac_serializer.u_input_port.entry === 1'b1 && dac_serializer.in_start === 1'b1;
      marker[1] = dac_serializer.u_corner_turn.fetch_valid === 1'b1 && dac_serializer.u_corner_turn.fetch_first === 1'b1;
      for (int side = 0; side < 2; side++) begin
        if (marker[side]) begin
          if (last_block_edge[side] >= 0 && edges - last_block_edge[side] == 64) begin
            steady_periods[side]++;
            for (int g = 0; g < TOP_GROUPS; g++) begin
              if (read_side[g] == side) begin
                steady_loads[g] += loads[g] - loads_at_block[side][g];
              end
            end
          end
          last_block_edge[side] = edges;
          for (int g = 0; g < TOP_GROUPS; g++) begin
            loads_at_block[side][g] = loads[g];
          end
        end
      end

      edges++;
      for (int g = 0; g < TOP_GROUPS; g++) begin
        loads[g] += step[g];
        changes[g] += changed[g];
      end
    end

    entry_data_before = dac_serializer.u_input_port.entry_data;
    rotate_before = dac_serializer.u_input_port.rotate_select;
    address_before = dac_serializer.u_corner_turn.bank_address;
    row_data_before = dac_serializer.u_corner_turn.row_data;
    shadow_before = shadow;
  end

  // register file on clk_cfg
  always @(posedge dac_serializer.clk_cfg) begin
    if (counting) begin
      cfg_edges++;
      for (int c = 0; c < 4; c++) begin
        channel_writes += high(channel_write[c]);
        channel_changes += changed_from(channel[c], channel_before[c]);
      end
      writes += high(dac_serializer.u_axi_regfile.write_accept);
      read_accepts += high(dac_serializer.u_axi_regfile.read_accept);
      read_data_changes += changed_from(dac_serializer.u_axi_regfile.read_data, read_data_before);
    end
    channel_before = channel;
    read_data_before = dac_serializer.u_axi_regfile.read_data;
  end

  final begin
    $display("LOAD_WINDOW %s clk_tx %0d clk_cfg %0d axi_writes %0d input_steady_periods %0d read_steady_periods %0d",
             scope, edges, cfg_edges, writes, steady_periods[0], steady_periods[1]);
    for (int g = 0; g < TOP_GROUPS; g++) begin
      $display("LOAD %s %s clk_tx %0d %0d %0d %0d %0d %0d", scope, names[g], edges, units[g], loads[g],
               tracked[g] ? changes[g] : -1, 64 * steady_periods[read_side[g]], steady_loads[g]);
    end
    $display("LOAD %s axi_regfile.channel_settings clk_cfg %0d 4 %0d %0d -1 -1", scope, cfg_edges, channel_writes,
             channel_changes);
    $display("LOAD %s axi_regfile.read_data clk_cfg %0d 1 %0d %0d -1 -1", scope, cfg_edges, read_accepts,
             read_data_changes);
  end

endmodule

bind dac_channel channel_load_monitor u_load_monitor ();
bind dac_serializer top_load_monitor u_load_monitor ();
