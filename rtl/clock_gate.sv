module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // the kit's integrated clock gate: enable and test_enable are latched while clk is low, so
  // gclk passes whole high phases of clk and no glitch. test_enable opens the gate in scan shift.
  ICGx4_ASAP7_75t_SL u_gate (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gclk)
  );

endmodule
