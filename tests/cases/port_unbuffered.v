// Input ports of which two break the rule: b[0] drives two pins and b[1] a flop
module maritsa_vaf (a, b, y);
  input a;
  input [1:0] b;
  output y;
  wire a_buffered;
  wire q;
  BUFx4_ASAP7_75t_R input1 (.A(a), .Y(a_buffered));
  AND2x2_ASAP7_75t_R _10_ (.A(b[0]), .B(b[0]), .Y(y));
  DFFHQNx1_ASAP7_75t_R _11_ (.CLK(a_buffered), .D(b[1]), .QN(q));
endmodule
