// Case of the reset-path check, written by hand: a cfg reset synchronizer, its ordinary flop, a ready
// output gated by the synchronizer's output, and a setting register whose write enable takes that
// gated ready, so that the assertion reaches the register's input through the synchronizer's clear arc
module reset_case (clk, cfg_rst_n, valid, data, ready, setting);
  input clk;
  input cfg_rst_n;
  input valid;
  input data;
  output ready;
  output setting;

  wire one;
  wire stage1_q;
  wire stage1_n;
  wire stage2_q;
  wire sync_n;
  wire reset_q;
  wire reset_n;
  wire ready_q;
  wire ready_n;
  wire active;
  wire write;
  wire setting_q;
  wire setting_n;
  wire setting_d;
  wire unused;

  TIEHIx1_ASAP7_75t_L tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_L sync_stage1 (.QN(stage1_q), .CLK(clk), .D(one), .RESETN(cfg_rst_n), .SETN(one));
  INVx1_ASAP7_75t_L sync_stage1_inv (.A(stage1_q), .Y(stage1_n));
  DFFASRHQNx1_ASAP7_75t_L sync_stage2 (.QN(stage2_q), .CLK(clk), .D(stage1_n), .RESETN(cfg_rst_n), .SETN(one));
  INVx1_ASAP7_75t_L sync_stage2_inv (.A(stage2_q), .Y(sync_n));
  // the registered reset: its flop keeps the complement of the reset, which is the synchronizer's output
  DFFHQNx1_ASAP7_75t_L reset_reg (.QN(reset_q), .CLK(clk), .D(sync_n));
  INVx1_ASAP7_75t_L reset_inv (.A(reset_q), .Y(reset_n));
  DFFHQNx1_ASAP7_75t_L ready_reg (.QN(ready_q), .CLK(clk), .D(valid));
  INVx1_ASAP7_75t_L ready_inv (.A(ready_q), .Y(ready_n));
  AND2x2_ASAP7_75t_L active_gate (.A(sync_n), .B(reset_n), .Y(active));
  AND2x2_ASAP7_75t_L ready_gate (.A(ready_n), .B(active), .Y(ready));
  // the fault: the write enable takes the gated ready
  AND2x2_ASAP7_75t_L write_gate (.A(ready), .B(valid), .Y(write));
  INVx1_ASAP7_75t_L setting_inv (.A(setting_q), .Y(setting_n));
  AO22x1_ASAP7_75t_L setting_mux (.A1(write), .A2(data), .B1(setting_n), .B2(one), .Y(setting_d));
  DFFHQNx1_ASAP7_75t_L setting_reg (.QN(setting_q), .CLK(clk), .D(setting_d));
  INVx1_ASAP7_75t_L setting_out (.A(setting_q), .Y(setting));
endmodule
