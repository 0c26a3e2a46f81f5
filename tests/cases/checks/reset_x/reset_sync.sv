// a synchronizer that never leaves the unknown state, so every gated output stays unknown
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  assign rst_n_sync = 1'bx;

endmodule
