module gearbox
  import dac_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic                                           test_enable,
  input  logic                                           word_stage,
  input  logic                                           word_flush,
  input  logic                                           code_valid,
  input  logic                                           code_first,
  input  logic [OFFSET_WIDTH-1:0]                        code_offset,
  input  logic [ROW_SAMPLES/SUBLANES*CODE_WIDTH-1:0]     codes,
  output logic                                           word_take,
  output logic                                           word_first,
  output logic [OFFSET_WIDTH-1:0]                        word_offset,
  output logic [WORD_SAMPLES*CODE_WIDTH-1:0]             word
);

  localparam int ROW_CODES = ROW_SAMPLES / SUBLANES;
  localparam int ROW_BITS = ROW_CODES * CODE_WIDTH;
  localparam int SPILL_CODES = ROW_CODES - 1;

  // a row written at the edge where a word leaves takes that word's place,
  // so at most 69 samples stay after any edge (worst word phase, back-to-back
  // blocks): two whole words and a spill of 7 samples
  logic [WORD_SAMPLES-1:0][CODE_WIDTH-1:0]  head;
  logic [WORD_SAMPLES-1:0][CODE_WIDTH-1:0]  second;
  logic [SPILL_CODES-1:0][CODE_WIDTH-1:0]   spill;
  logic                                     head_first;
  logic                                     second_first;
  logic [OFFSET_WIDTH-1:0]                  head_offset;
  logic [OFFSET_WIDTH-1:0]                  second_offset;

  logic [1:0]  words;
  logic [4:0]  fill;
  logic        discard;

  logic        take;
  logic        accept;
  logic [1:0]  base;
  logic [5:0]  fill_sum;
  logic        complete;
  logic        carries;
  logic        write_head;
  logic        write_second;
  logic        carry_second;
  logic        carry_spill;

  logic [ROW_BITS-1:0]                   first_stage;
  logic [ROW_BITS-1:0]                   second_stage;
  logic [ROW_CODES-1:0][CODE_WIDTH-1:0]  rotated;
  logic [WORD_SAMPLES-1:0]               row_hit;
  logic [SPILL_CODES-1:0]                carry_hit;
  logic                                  head_clk;
  logic                                  second_clk;
  logic                                  spill_clk;

  // take rule
  assign take = word_stage & (words != 2'd0) & ~rst;
  assign accept = code_valid & ~word_flush & (code_first | ~discard);
  assign base = words - {1'b0, take};
  assign fill_sum = {1'b0, fill} + 6'(ROW_CODES);
  assign complete = (fill_sum >= 6'(WORD_SAMPLES));
  assign carries = (fill_sum > 6'(WORD_SAMPLES));

  assign write_head = accept & (base == 2'd0);
  assign write_second = accept & (base == 2'd1);
  assign carry_second = write_head & carries;
  assign carry_spill = write_second & carries;

  // row codes rotated to their word positions
  assign first_stage = fill[0] ? {codes[ROW_BITS-CODE_WIDTH-1:0], codes[ROW_BITS-1 -: CODE_WIDTH]} : codes;
  assign second_stage = fill[1] ? {first_stage[ROW_BITS-2*CODE_WIDTH-1:0], first_stage[ROW_BITS-1 -: 2*CODE_WIDTH]} : first_stage;
  assign rotated = fill[2] ? {second_stage[ROW_BITS-4*CODE_WIDTH-1:0], second_stage[ROW_BITS-1 -: 4*CODE_WIDTH]} : second_stage;

  // each word buffer runs on a clock gated by the union of its loads (specification, Power)
  clock_gate u_head_gate (
    .clk(clk),
    .enable(write_head | take),
    .test_enable(test_enable),
    .gclk(head_clk)
  );

  clock_gate u_second_gate (
    .clk(clk),
    .enable(write_second | carry_second | take),
    .test_enable(test_enable),
    .gclk(second_clk)
  );

  clock_gate u_spill_gate (
    .clk(clk),
    .enable(carry_spill),
    .test_enable(test_enable),
    .gclk(spill_clk)
  );

  for (genvar position = 0; position < WORD_SAMPLES; position++) begin : slot
    assign row_hit[position] = (5'(position) >= fill) & (6'(position) < fill_sum);

    always_ff @(posedge head_clk) begin
      if (write_head && row_hit[position]) begin
        head[position] <= rotated[position % ROW_CODES];
      end else if (take) begin
        head[position] <= second[position];
      end
    end

    if (position < SPILL_CODES) begin : spilled
      assign carry_hit[position] = (6'(position + WORD_SAMPLES) < fill_sum);

      always_ff @(posedge second_clk) begin
        if (write_second && row_hit[position]) begin
          second[position] <= rotated[position % ROW_CODES];
        end else if (carry_second && carry_hit[position]) begin
          second[position] <= rotated[(position + WORD_SAMPLES) % ROW_CODES];
        end else if (take) begin
          second[position] <= spill[position];
        end
      end

      always_ff @(posedge spill_clk) begin
        if (carry_hit[position]) begin
          spill[position] <= rotated[(position + WORD_SAMPLES) % ROW_CODES];
        end
      end
    end else begin : whole
      always_ff @(posedge second_clk) begin
        if (write_second && row_hit[position]) begin
          second[position] <= rotated[position % ROW_CODES];
        end
      end
    end
  end

  // block start marker and offset travel with the word
  always_ff @(posedge clk) begin
    if (write_head && fill == 5'd0) begin
      head_first <= code_first;
      head_offset <= code_offset;
    end else if (take) begin
      head_first <= second_first;
      head_offset <= second_offset;
    end
  end

  // a word that begins with a spill never starts a block
  always_ff @(posedge clk) begin
    if (write_second && fill == 5'd0) begin
      second_first <= code_first;
      second_offset <= code_offset;
    end else if (carry_second || take) begin
      second_first <= 1'b0;
    end
  end

  // fill state
  always_ff @(posedge clk) begin
    if (rst || word_flush) begin
      words <= 2'd0;
      fill <= 5'd0;
    end else if (accept) begin
      words <= base + {1'b0, complete};
      fill <= complete ? 5'(fill_sum - 6'(WORD_SAMPLES)) : fill_sum[4:0];
    end else begin
      words <= base;
    end
  end

  // after a flush, rows up to the next block start are dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b0;
    end else if (word_flush) begin
      discard <= 1'b1;
    end else if (code_valid && code_first) begin
      discard <= 1'b0;
    end
  end

  assign word_take = take;
  assign word_first = head_first;
  assign word_offset = head_offset;
  assign word = {(WORD_SAMPLES*CODE_WIDTH){take}} & head;

  // the checks stay off until the reset is known, so that power-up does not trip them
  buffer_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(accept && base == 2'd2));
  block_alignment: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(accept && code_first && fill != 5'd0));
  flush_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(word_flush && word_stage));

endmodule
