module previous_step (
  input  wire value,
  output reg  previous
);

  always @($global_clock) begin
    previous <= value;
  end

endmodule
