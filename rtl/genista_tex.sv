module genista_tex
  import tex_pkg::*;
#(
  parameter int TRF_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sc_req_valid,
  output logic         sc_req_ready,
  input  logic [191:0] sc_req_data,

  output logic         sc_res_valid,
  input  logic         sc_res_ready,
  output logic [135:0] sc_res_data,

  output logic         l2_req_valid,
  input  logic         l2_req_ready,
  output logic [39:0]  l2_req_data,

  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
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
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic core_rst_n;
  logic apb_rst_n;

  tex_reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  tex_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .raw_rst_n (apb_presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // request queue and address generation
  descriptor_t [7:0] descriptors;
  logic              req_ready;
  logic              replay_valid;
  logic              replay_ready;
  logic [ENTRY_W-1:0] replay_entry;
  logic              replay_second;
  request_t          replay_request;
  descriptor_t       replay_descriptor;
  logic              pass_valid;
  logic              pass_ready;
  pass_t             pass;
  logic              flush;
  logic              front_busy;

  tex_front u_front (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .req_valid         (sc_req_valid),
    .req_ready         (req_ready),
    .req_data          (sc_req_data),
    .descriptors       (descriptors),
    .replay_valid      (replay_valid),
    .replay_ready      (replay_ready),
    .replay_entry      (replay_entry),
    .replay_second     (replay_second),
    .replay_request    (replay_request),
    .replay_descriptor (replay_descriptor),
    .pass_valid        (pass_valid),
    .pass_ready        (pass_ready),
    .pass              (pass),
    .flush             (flush),
    .busy              (front_busy)
  );

  // merge, entry control and lane scheduling
  window_t           window;
  lookup_t           lookup;
  logic [TAGS-1:0]   tile_complete;
  logic [TAGS-1:0]   held;
  logic              fill_pending;
  crossbar_t         xbar;
  lane_cmd_t         lane_cmd;
  logic              lane_ready;
  logic              lane_ready_one;
  lane_write_t       lane_write;
  logic              control_busy;

  tex_control #(
    .TRF_DEPTH (TRF_DEPTH)
  ) u_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_en           (scan_en),
    .pass_valid        (pass_valid),
    .pass_ready        (pass_ready),
    .pass              (pass),
    .flush             (flush),
    .replay_valid      (replay_valid),
    .replay_ready      (replay_ready),
    .replay_entry      (replay_entry),
    .replay_second     (replay_second),
    .replay_request    (replay_request),
    .replay_descriptor (replay_descriptor),
    .fill_pending      (fill_pending),
    .window            (window),
    .lookup            (lookup),
    .tile_complete     (tile_complete),
    .held              (held),
    .xbar              (xbar),
    .lane_cmd          (lane_cmd),
    .lane_ready        (lane_ready),
    .lane_ready_one    (lane_ready_one),
    .lane_write        (lane_write),
    .busy              (control_busy)
  );

  // tile lookup, misses, fills and data array
  logic [7:0][63:0]  capture;
  logic [2:0]        hit_count;
  logic [2:0]        miss_count;
  logic              cache_busy;
  logic              l2_req_valid_int;
  logic              l2_fill_ready_int;

  tex_cache u_cache (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .window         (window),
    .lookup         (lookup),
    .tile_complete  (tile_complete),
    .held           (held),
    .fill_pending   (fill_pending),
    .l2_req_valid   (l2_req_valid_int),
    .l2_req_ready   (l2_req_ready),
    .l2_req_data    (l2_req_data),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_ready  (l2_fill_ready_int),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_beat   (l2_fill_beat),
    .l2_fill_data   (l2_fill_data),
    .xbar           (xbar),
    .capture        (capture),
    .hit_count      (hit_count),
    .miss_count     (miss_count),
    .busy           (cache_busy)
  );

  // crossbar, texel register file, filter lanes and result port
  logic res_valid_int;
  logic datapath_busy;

  tex_datapath #(
    .TRF_DEPTH (TRF_DEPTH)
  ) u_datapath (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (scan_en),
    .xbar       (xbar),
    .capture    (capture),
    .lane_cmd   (lane_cmd),
    .lane_ready (lane_ready),
    .lane_ready_one (lane_ready_one),
    .lane_write (lane_write),
    .res_valid  (res_valid_int),
    .res_ready  (sc_res_ready),
    .res_data   (sc_res_data),
    .busy       (datapath_busy)
  );

  // configuration registers and counters
  logic busy;

  assign busy = front_busy | control_busy | cache_busy | datapath_busy;

  tex_apb u_apb (
    .apb_pclk    (apb_pclk),
    .apb_rst_n   (apb_rst_n),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .test_en     (scan_en),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .descriptors (descriptors),
    .hit_count   (hit_count),
    .miss_count  (miss_count),
    .busy        (busy)
  );

  // no handshake completes while the core is in reset
  assign sc_req_ready  = req_ready & core_rst_n;
  assign sc_res_valid  = res_valid_int & core_rst_n;
  assign l2_req_valid  = l2_req_valid_int & core_rst_n;
  assign l2_fill_ready = l2_fill_ready_int & core_rst_n;

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
