module overlap_add
  import dac_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     test_enable,
  input  logic                                     valid,
  input  logic                                     overlap_first,
  input  logic                                     overlap_second,
  input  logic                                     tail_first_load,
  input  logic                                     tail_second_load,
  input  logic [ROW_SAMPLES*SAMPLE_WIDTH-1:0]      ordered,
  output logic                                     sum_valid,
  output logic                                     sum_first,
  output logic [ROW_SAMPLES*(SAMPLE_WIDTH+1)-1:0]  sum
);

  localparam int SUM_WIDTH = SAMPLE_WIDTH + 1;

  logic [ROW_SAMPLES*SAMPLE_WIDTH-1:0]  tail_first;
  logic [ROW_SAMPLES*SAMPLE_WIDTH-1:0]  tail_second;
  logic                                 tail_valid;
  logic                                 add_first;
  logic                                 add_second;
  logic                                 tail_first_clk;
  logic                                 tail_second_clk;

  // rows 62 and 63 wait here for rows 0 and 1 of the next block, each tail on a clock gated
  // by its load, two core cycles in 64 (specification, Power)
  clock_gate u_tail_first_gate (
    .clk(clk),
    .enable(tail_first_load),
    .test_enable(test_enable),
    .gclk(tail_first_clk)
  );

  clock_gate u_tail_second_gate (
    .clk(clk),
    .enable(tail_second_load),
    .test_enable(test_enable),
    .gclk(tail_second_clk)
  );

  always_ff @(posedge tail_first_clk) begin
    tail_first <= ordered;
  end

  always_ff @(posedge tail_second_clk) begin
    tail_second <= ordered;
  end

  // the tail counts as zero until a block has left one since reset
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= 1'b0;
    end else if (tail_second_load) begin
      tail_valid <= 1'b1;
    end
  end

  assign add_first = overlap_first & tail_valid;
  assign add_second = overlap_second & tail_valid;

  for (genvar index = 0; index < ROW_SAMPLES; index++) begin : sample
    logic [SAMPLE_WIDTH-1:0] value;
    logic [SAMPLE_WIDTH-1:0] addend;

    assign value = ordered[SAMPLE_WIDTH*index +: SAMPLE_WIDTH];
    assign addend = ({SAMPLE_WIDTH{add_first}} & tail_first[SAMPLE_WIDTH*index +: SAMPLE_WIDTH])
                  | ({SAMPLE_WIDTH{add_second}} & tail_second[SAMPLE_WIDTH*index +: SAMPLE_WIDTH]);

    always_ff @(posedge clk) begin
      sum[SUM_WIDTH*index +: SUM_WIDTH] <= {value[SAMPLE_WIDTH-1], value} + {addend[SAMPLE_WIDTH-1], addend};
    end
  end

  // rows 62 and 63 go to the tail only
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
    end else begin
      sum_valid <= valid & ~tail_first_load & ~tail_second_load;
      sum_first <= overlap_first;
    end
  end

endmodule
