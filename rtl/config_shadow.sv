module config_shadow (
  input  logic              clk,
  input  logic              phase_odd,
  input  logic [3:0][3:0]   channel_scale,
  input  logic [3:0][15:0]  channel_offset,
  input  logic              resync_pulse,
  input  logic              early_start_event,
  input  logic              dropped_entry_event,
  output logic [3:0][3:0]   cfg_scale,
  output logic [3:0][15:0]  cfg_offset,
  output logic              resync_request,
  output logic [1:0]        status_events
);

  logic [1:0] event_now;
  logic [1:0] event_held;

  // settings copied every core cycle
  always_ff @(posedge clk) begin
    cfg_scale <= channel_scale;
    cfg_offset <= channel_offset;
  end

  // the register file's pulse lasts two core cycles, so take it in the first one only
  always_ff @(posedge clk) begin
    resync_request <= resync_pulse && !phase_odd;
  end

  // status events to the register file
  assign event_now = {dropped_entry_event, early_start_event};

  // status_events changes only at edges into phase 1 and 3 and is taken at the next clk_cfg edge,
  // so every pair of core cycles reaches the register file exactly once. there is no reset here,
  // so that an event taken just before a tx reset still arrives.
  always_ff @(posedge clk) begin
    event_held <= event_now;
    if (!phase_odd) begin
      status_events <= event_held | event_now;
    end
  end

endmodule
