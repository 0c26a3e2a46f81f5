module scan_pair (clk_tx,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_tx;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;

 SDFHx1_ASAP7_75t_L first_0 (.CLK(clk_tx),
    .D(1'b0),
    .QN(q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L first_1 (.CLK(clk_tx),
    .D(1'b0),
    .QN(q1),
    .SE(scan_en),
    .SI(q0));
 SDFHx1_ASAP7_75t_L first_2 (.CLK(clk_tx),
    .D(1'b0),
    .QN(q2),
    .SE(scan_en),
    .SI(q1));
 INVx2_ASAP7_75t_L scan_end_0 (.A(q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L second_0 (.CLK(clk_tx),
    .D(1'b0),
    .QN(q3),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L second_1 (.CLK(clk_tx),
    .D(1'b0),
    .QN(q4),
    .SE(scan_en),
    .SI(q3));
 INVx2_ASAP7_75t_L scan_end_1 (.A(q4),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
