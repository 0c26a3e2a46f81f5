module word_register
  import dac_pkg::*;
(
  input  logic                   clk_dac,
  input  logic [WORD_WIDTH-1:0]  staged,
  output logic [WORD_WIDTH-1:0]  word
);

  // offset binary at the DAC: each code's sign bit inverted, so idle codes leave as 0x80
  localparam logic [WORD_WIDTH-1:0] SIGN_BITS = {(WORD_WIDTH / CODE_WIDTH){CODE_WIDTH'(8'h80)}};

  always_ff @(posedge clk_dac) begin
    word <= staged ^ SIGN_BITS;
  end

endmodule
