module flat_bad_partition (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L slow1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L slow2 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L last (.CLK(clk), .D(n3), .QN(q));
endmodule
