module gating_case (clk,
    enable,
    scan_en,
    d,
    q);
 input clk;
 input enable;
 input scan_en;
 input [1:0] d;
 output [2:0] q;

 wire clknet_0_clk;
 wire clknet_1_clk;
 wire \u_stage.gated_clk ;
 wire gated_leaf;

 BUFx4f_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4f_ASAP7_75t_SL clkbuf_1_clk (.A(clknet_0_clk),
    .Y(clknet_1_clk));
 ICGx1_ASAP7_75t_SL \u_stage.u_gate.u_icg  (.CLK(clknet_1_clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(\u_stage.gated_clk ));
 BUFx2_ASAP7_75t_SL clkbuf_gated (.A(\u_stage.gated_clk ),
    .Y(gated_leaf));
 SDFHx1_ASAP7_75t_SL \u_stage.value[0]$_DFF_P_  (.CLK(gated_leaf),
    .D(d[0]),
    .SE(scan_en),
    .SI(1'b0),
    .QN(q[0]));
 SDFHx1_ASAP7_75t_SL \u_stage.value[1]$_DFF_P_  (.CLK(\u_stage.gated_clk ),
    .D(d[1]),
    .SE(scan_en),
    .SI(q[0]),
    .QN(q[1]));
 SDFHx1_ASAP7_75t_SL \u_count.state$_DFF_P_  (.CLK(clknet_1_clk),
    .D(enable),
    .SE(scan_en),
    .SI(q[1]),
    .QN(q[2]));
endmodule
