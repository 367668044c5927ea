module power_unbalanced (clk,
    d_in,
    enable,
    q_out);
 input clk;
 input d_in;
 input enable;
 output q_out;

 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire clknet_0_clk;
 wire gated_clk;

 BUFx4_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_alpha.clock_gate  (.CLK(clknet_0_clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_alpha.count[0]$_DFF_P_  (.CLK(gated_clk),
    .D(_001_),
    .SE(1'b0),
    .SI(d_in),
    .QN(_002_));
 NAND2xp5_ASAP7_75t_R _101_ (.A(_002_),
    .B(d_in),
    .Y(_001_));
 SDFHx1_ASAP7_75t_R \g_lane[0].u_beta.valid$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_003_),
    .SE(1'b0),
    .SI(_002_),
    .QN(_004_));
 HB1xp67_ASAP7_75t_R hold1 (.A(_004_),
    .Y(_003_));
 BUFx2_ASAP7_75t_R output1 (.A(_004_),
    .Y(q_out));
 fakeram7_64x28 \u_gamma.u_macro  (.clk(clknet_0_clk),
    .ce_in(enable),
    .rd_out({_005_}));
endmodule
