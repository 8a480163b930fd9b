module genista_tex(clk, apb_pclk, sc_req_valid, sc_req_ready, l2_fill_valid, l2_req_valid, apb_psel, apb_pready, scan_in, scan_out);
  input clk;
  input apb_pclk;
  input sc_req_valid;
  output sc_req_ready;
  input l2_fill_valid;
  output l2_req_valid;
  input apb_psel;
  output apb_pready;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire sc_q;
  wire sc_d;
  wire l2_q;
  wire l2_d;
  wire apb_q;
  wire apb_d;
  wire scan_q;
  wire scan_d;
  INVx1_ASAP7_75t_L \u_sc._0001_  (
    .A(sc_req_valid),
    .Y(sc_d)
  );
  DFFHQNx1_ASAP7_75t_L \u_sc.stage$_DFF_P_  (
    .QN(sc_q),
    .CLK(clk),
    .D(sc_d)
  );
  INVx1_ASAP7_75t_L \u_sc._0002_  (
    .A(sc_q),
    .Y(sc_req_ready)
  );
  INVx1_ASAP7_75t_L \u_l2._0001_  (
    .A(l2_fill_valid),
    .Y(l2_d)
  );
  DFFHQNx1_ASAP7_75t_L \u_l2.stage$_DFF_P_  (
    .QN(l2_q),
    .CLK(clk),
    .D(l2_d)
  );
  INVx1_ASAP7_75t_L \u_l2._0002_  (
    .A(l2_q),
    .Y(l2_req_valid)
  );
  INVx1_ASAP7_75t_L \u_apb._0001_  (
    .A(apb_psel),
    .Y(apb_d)
  );
  DFFHQNx1_ASAP7_75t_L \u_apb.stage$_DFF_P_  (
    .QN(apb_q),
    .CLK(apb_pclk),
    .D(apb_d)
  );
  INVx1_ASAP7_75t_L \u_apb._0002_  (
    .A(apb_q),
    .Y(apb_pready)
  );
  INVx1_ASAP7_75t_L \u_scan._0001_  (
    .A(scan_in[0]),
    .Y(scan_d)
  );
  DFFHQNx1_ASAP7_75t_L \u_scan.stage$_DFF_P_  (
    .QN(scan_q),
    .CLK(clk),
    .D(scan_d)
  );
  INVx1_ASAP7_75t_L \u_scan._0002_  (
    .A(scan_q),
    .Y(scan_out[0])
  );
endmodule
