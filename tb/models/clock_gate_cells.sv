// functional model of the kit's integrated clock gate that the clock gate wrapper instantiates,
// for the project's own simulations of RTL and netlists; Liberty gives the cell no function
module ICGx4_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enabled;
  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end
  assign GCLK = CLK & enabled;
endmodule
