/* changed netlist of the late change's test case: r2 takes c too, and r3 follows r2 */
module rsd(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire m1;
  wire q1;
  wire m2;
  wire q2;
  wire m3;
  wire q3;
  NAND2x1_ASAP7_75t_L _7_ (
    .Y(m1),
    .A(b),
    .B(a)
  );
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (
    .QN(q1),
    .CLK(clk),
    .D(m1)
  );
  NAND2x1_ASAP7_75t_L _8_ (
    .Y(m2),
    .A(q1),
    .B(c)
  );
  DFFHQNx1_ASAP7_75t_L \r2$_DFF_P_  (
    .QN(q2),
    .CLK(clk),
    .D(m2)
  );
  INVx1_ASAP7_75t_L _9_ (
    .Y(m3),
    .A(q2)
  );
  DFFHQNx1_ASAP7_75t_L \r3$_DFF_P_  (
    .QN(q3),
    .CLK(clk),
    .D(m3)
  );
  INVx1_ASAP7_75t_L _10_ (
    .Y(y),
    .A(q2)
  );
endmodule
