module head_granted_queue_bound
  import tex_pkg::*;
#(
  parameter int TRF_DEPTH = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sc_req_valid,
  input  logic [191:0] sc_req_data,
  input  logic         sc_res_ready,
  input  logic         l2_req_ready,
  input  logic         l2_fill_valid,
  input  logic [4:0]   l2_fill_id,
  input  logic [1:0]   l2_fill_beat,
  input  logic [511:0] l2_fill_data,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in
);

  logic         sc_req_ready;
  logic         sc_res_valid;
  logic [135:0] sc_res_data;
  logic         l2_req_valid;
  logic [39:0]  l2_req_data;
  logic         l2_fill_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  genista_tex #(
    .TRF_DEPTH (TRF_DEPTH)
  ) u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .sc_req_valid  (sc_req_valid),
    .sc_req_ready  (sc_req_ready),
    .sc_req_data   (sc_req_data),
    .sc_res_valid  (sc_res_valid),
    .sc_res_ready  (sc_res_ready),
    .sc_res_data   (sc_res_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_ready (l2_fill_ready),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_beat  (l2_fill_beat),
    .l2_fill_data  (l2_fill_data),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always_comb begin
    assume (!scan_en);
    queue_bound: assert (u_design.u_control.u_lane_scheduler.queue_count <= TRF_DEPTH);
  end

endmodule
