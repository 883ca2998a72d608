/* frozen netlist of the late change's test case */
module rsd(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire q1;
  wire n2;
  wire q2;
  NAND2x1_ASAP7_75t_L _1_ (
    .Y(n1),
    .A(a),
    .B(b)
  );
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (
    .QN(q1),
    .CLK(clk),
    .D(n1)
  );
  INVx1_ASAP7_75t_L _2_ (
    .Y(n2),
    .A(q1)
  );
  DFFHQNx1_ASAP7_75t_L \r2$_DFF_P_  (
    .QN(q2),
    .CLK(clk),
    .D(n2)
  );
  INVx1_ASAP7_75t_L _3_ (
    .Y(y),
    .A(q2)
  );
endmodule
