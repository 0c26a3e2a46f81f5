module sample_scaler
  import dac_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     sum_valid,
  input  logic                                     sum_first,
  input  logic [3:0]                               scale,
  input  logic [ROW_SAMPLES*(SAMPLE_WIDTH+1)-1:0]  sum,
  output logic                                     code_valid,
  output logic                                     code_first,
  output logic [ROW_SAMPLES*CODE_WIDTH-1:0]        codes
);

  localparam int SUM_WIDTH = SAMPLE_WIDTH + 1;

  // floor((x + 2^(s-1)) / 2^s) is x >>> s plus bit s-1 of x, so only the
  // 8-bit result needs the increment
  for (genvar index = 0; index < ROW_SAMPLES; index++) begin : sample
    logic signed [SUM_WIDTH:0]  widened;
    logic signed [SUM_WIDTH:0]  shifted;
    logic [SUM_WIDTH-1:0]       quotient;
    logic                       round;
    logic                       fits;
    logic                       at_maximum;
    logic                       increment;
    logic [CODE_WIDTH-1:0]      code;

    assign widened = {sum[SUM_WIDTH*index +: SUM_WIDTH], 1'b0};
    assign shifted = widened >>> scale;
    assign quotient = shifted[SUM_WIDTH:1];
    assign round = shifted[0];

    // clip to the 8-bit range
    assign fits = (&quotient[SUM_WIDTH-1:CODE_WIDTH-1]) | ~(|quotient[SUM_WIDTH-1:CODE_WIDTH-1]);
    assign at_maximum = (quotient[CODE_WIDTH-1:0] == {1'b0, {(CODE_WIDTH-1){1'b1}}});
    assign increment = round & ~at_maximum;

    always_comb begin
      if (!fits) begin
        code = {quotient[SUM_WIDTH-1], {(CODE_WIDTH-1){~quotient[SUM_WIDTH-1]}}};
      end else begin
        code = quotient[CODE_WIDTH-1:0] + CODE_WIDTH'(increment);
      end
    end

    always_ff @(posedge clk) begin
      codes[CODE_WIDTH*index +: CODE_WIDTH] <= code;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
      code_first <= 1'b0;
    end else begin
      code_valid <= sum_valid;
      code_first <= sum_first;
    end
  end

endmodule
