module word_register
  import dac_pkg::*;
(
  input  logic                   clk_dac,
  input  logic [WORD_WIDTH-1:0]  staged,
  output logic [WORD_WIDTH-1:0]  word
);

  always_ff @(posedge clk_dac) begin
    word <= staged;
  end

endmodule
