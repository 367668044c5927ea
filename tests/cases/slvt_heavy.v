// Three cells, two of them SLVT: scripts/slvt_share.py must reject it (67% against 32%)
module slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \u_flop$reg  (.CLK(clk), .D(n2), .QN(y));
endmodule
