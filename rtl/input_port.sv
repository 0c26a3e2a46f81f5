module input_port
  import dac_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              in_valid,
  input  logic              in_start,
  input  logic [2047:0]     in_data,
  output logic [2047:0]     entry_data,
  output logic [7:0][2:0]   rotate_select,
  output logic              entry_write,
  output logic [5:0]        entry_address,
  output logic              entry_set,
  output logic              entry_last,
  output logic              block_open,
  output logic              write_set,
  output logic              early_start_event,
  output logic              dropped_entry_event
);

  logic       entry;
  logic [5:0] write_count;

  // entry decision from the pins
  assign entry = in_valid && !reset;
  assign entry_write = entry && (in_start || block_open);
  assign entry_address = in_start ? 6'd0 : write_count;
  assign entry_set = write_set;
  assign entry_last = entry_write && !in_start && (write_count == 6'(BLOCK_ROWS - 1));

  // write state
  always_ff @(posedge clk) begin
    if (reset) begin
      block_open <= 1'b0;
      write_count <= 6'd0;
      write_set <= 1'b0;
    end else if (entry_write) begin
      block_open <= !entry_last;
      write_count <= entry_address + 6'd1;
      write_set <= write_set ^ entry_last;
    end
  end

  // framing errors
  always_ff @(posedge clk) begin
    if (reset) begin
      early_start_event <= 1'b0;
      dropped_entry_event <= 1'b0;
    end else begin
      early_start_event <= entry && in_start && block_open;
      dropped_entry_event <= entry && !in_start && !block_open;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    entry_data <= in_data;
  end

  // lane for each bank, one register group a bank for the fan-out
  for (genvar bank = 0; bank < 8; bank++) begin : gen_select
    always_ff @(posedge clk) begin
      rotate_select[bank] <= 3'(bank) - entry_address[2:0];
    end
  end

endmodule
