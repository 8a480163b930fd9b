module genista_tex(clk, d, q);
  input clk;
  input d;
  output q;
  wire [5:0] stage;
  wire \u_front._0001_ ;
  wire hold_net1;
  wire hold_net2;
  wire hold_net3;

  DFFHQNx1_ASAP7_75t_L \u_front.stage[0]$_DFF_P_  (
    .QN(stage[0]),
    .CLK(clk),
    .D(hold_net3)
  );
  DFFHQNx1_ASAP7_75t_L \u_front.stage[1]$_DFF_P_  (
    .QN(stage[1]),
    .CLK(clk),
    .D(stage[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_front.stage[2]$_DFF_P_  (
    .QN(stage[2]),
    .CLK(clk),
    .D(stage[1])
  );
  DFFHQNx1_ASAP7_75t_L \u_datapath.u_trf.value[0]$_DFF_P_  (
    .QN(stage[3]),
    .CLK(clk),
    .D(stage[2])
  );
  DFFHQNx1_ASAP7_75t_L \u_datapath.u_trf.value[1]$_DFF_P_  (
    .QN(stage[4]),
    .CLK(clk),
    .D(stage[3])
  );
  DFFHQNx1_ASAP7_75t_L \u_datapath.u_trf.value[2]$_DFF_P_  (
    .QN(stage[5]),
    .CLK(clk),
    .D(stage[4])
  );
  INVx1_ASAP7_75t_SL \u_front._0002_  (
    .A(stage[5]),
    .Y(q)
  );
  BUFx2_ASAP7_75t_L hold1 (
    .A(d),
    .Y(hold_net1)
  );
  BUFx4f_ASAP7_75t_L rebuffer2 (
    .A(hold_net1),
    .Y(hold_net2)
  );
  BUFx4f_ASAP7_75t_L rebuffer3 (
    .A(hold_net2),
    .Y(hold_net3)
  );
endmodule
