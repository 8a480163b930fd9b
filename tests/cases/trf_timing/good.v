module genista_tex(clk, d, q);
  input clk;
  input d;
  output q;
  wire front_q;
  wire write_data;
  wire trf_q;
  wire read_data;
  wire lane_q;

  DFFHQNx1_ASAP7_75t_L \u_front.stage[0]$_DFF_P_  (
    .QN(front_q),
    .CLK(clk),
    .D(d)
  );
  INVx1_ASAP7_75t_L \u_cache._0001_  (
    .A(front_q),
    .Y(write_data)
  );
  DFFHQNx1_ASAP7_75t_L \u_datapath.u_trf.g_entry[0].g_texel[0].value[0]$_DFF_P_  (
    .QN(trf_q),
    .CLK(clk),
    .D(write_data)
  );
  INVx1_ASAP7_75t_L \u_datapath.u_trf._0001_  (
    .A(trf_q),
    .Y(read_data)
  );
  DFFHQNx1_ASAP7_75t_L \u_datapath.u_lane.result[0]$_DFF_P_  (
    .QN(lane_q),
    .CLK(clk),
    .D(read_data)
  );
  INVx1_ASAP7_75t_L \u_datapath._0001_  (
    .A(lane_q),
    .Y(q)
  );
endmodule
