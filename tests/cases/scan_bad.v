module scan_bad (clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire zero;
 wire a1, a2, a3;
 wire b1, b2, b3;
 wire c1, c2, c3, c4, c4_buffered;
 wire d1, d2;

 TIELOx1_ASAP7_75t_L u_zero (.L(zero));

 SDFHx1_ASAP7_75t_L a_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(a1));
 SDFHx1_ASAP7_75t_L a_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(a1), .QN(a2));
 SDFHx1_ASAP7_75t_L a_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(a2), .QN(a3));
 assign scan_out[0] = a3;

 SDFHx1_ASAP7_75t_L b_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(b1));
 SDFHx1_ASAP7_75t_L b_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(zero), .QN(b2));
 SDFHx1_ASAP7_75t_L b_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(b2), .QN(b3));
 assign scan_out[1] = b3;

 SDFHx1_ASAP7_75t_L c_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(c1));
 SDFHx1_ASAP7_75t_L c_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c1), .QN(c2));
 SDFHx1_ASAP7_75t_L c_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c2), .QN(c3));
 SDFHx1_ASAP7_75t_L c_3 (.CLK(clk), .D(zero), .SE(scan_en), .SI(c3), .QN(c4));
 BUFx2_ASAP7_75t_SL c_buffer (.A(c4), .Y(c4_buffered));
 assign scan_out[2] = c4_buffered;

 SDFHx1_ASAP7_75t_L d_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(d1));
 SDFHx1_ASAP7_75t_L d_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(d1), .QN(d2));
 assign scan_out[3] = zero;
endmodule
