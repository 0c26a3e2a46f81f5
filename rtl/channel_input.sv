module channel_input
  import dac_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 row_valid,
  input  logic                                 row_first,
  input  logic [2:0]                           row_rotate,
  input  logic [ROW_SAMPLES*SAMPLE_WIDTH-1:0]  row_data,
  input  logic [3:0]                           cfg_scale,
  input  logic [SUBLANES*OFFSET_WIDTH-1:0]     cfg_offset,
  output logic                                 valid,
  output logic                                 overlap_first,
  output logic                                 overlap_second,
  output logic                                 tail_first_load,
  output logic                                 tail_second_load,
  output logic [2:0]                           rotate,
  output logic [ROW_SAMPLES*SAMPLE_WIDTH-1:0]  data,
  output logic [3:0]                           block_scale,
  output logic [SUBLANES*OFFSET_WIDTH-1:0]     block_offset
);

  localparam int LAST_OFFSET = DELAY_DEPTH - 1;

  logic [5:0]                           row_index;
  logic                                 block_start;
  logic [SUBLANES*OFFSET_WIDTH-1:0]     offset_limited;

  assign block_start = row_valid & row_first;

  // offsets past the delay line saturate
  for (genvar lane = 0; lane < SUBLANES; lane++) begin : limit
    logic [OFFSET_WIDTH-1:0] requested;

    assign requested = cfg_offset[OFFSET_WIDTH*lane +: OFFSET_WIDTH];
    assign offset_limited[OFFSET_WIDTH*lane +: OFFSET_WIDTH] =
      (requested > OFFSET_WIDTH'(LAST_OFFSET)) ? OFFSET_WIDTH'(LAST_OFFSET) : requested;
  end

  always_ff @(posedge clk) begin
    data <= row_data;
    rotate <= row_rotate;
  end

  // row position within the block
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      overlap_first <= 1'b0;
      overlap_second <= 1'b0;
      tail_first_load <= 1'b0;
      tail_second_load <= 1'b0;
      row_index <= '0;
    end else begin
      valid <= row_valid;
      overlap_first <= block_start;
      overlap_second <= row_valid & ~row_first & (row_index == 6'd0);
      tail_first_load <= row_valid & ~row_first & (row_index == 6'd61);
      tail_second_load <= row_valid & ~row_first & (row_index == 6'd62);
      if (block_start) begin
        row_index <= '0;
      end else if (row_valid) begin
        row_index <= row_index + 6'd1;
      end
    end
  end

  // a block's settings are taken with its row 0 and held until the next
  // block's row 0, at least 64 cycles later, so every row of the block
  // reaches the scaler and the gearbox with them
  always_ff @(posedge clk) begin
    if (block_start) begin
      block_scale <= cfg_scale;
      block_offset <= offset_limited;
    end
  end

endmodule
