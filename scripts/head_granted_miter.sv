module head_granted_miter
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

  typedef struct packed {
    logic                 keep_valid;
    logic [ENTRY_W-1:0]   keep_entry;
    logic                 keep_generation;
    logic                 taken_valid;
    logic [ENTRY_W-1:0]   taken_entry;
    logic                 target_valid;
    logic [ENTRY_W-1:0]   target_entry;
    logic                 target_generation;
    logic [TRF_DEPTH-1:0] reader_clear;
    logic                 read_last;
    logic [ENTRY_W-1:0]   read_last_entry;
    logic                 read_last_generation;
    lane_cmd_t            lane_cmd;
    logic                 busy;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  assign original = '{
    keep_valid:           u_design.u_control.u_lane_scheduler.keep_valid,
    keep_entry:           u_design.u_control.u_lane_scheduler.keep_entry,
    keep_generation:      u_design.u_control.u_lane_scheduler.keep_generation,
    taken_valid:          u_design.u_control.u_lane_scheduler.taken_valid,
    taken_entry:          u_design.u_control.u_lane_scheduler.taken_entry,
    target_valid:         u_design.u_control.u_lane_scheduler.target_valid,
    target_entry:         u_design.u_control.u_lane_scheduler.target_entry,
    target_generation:    u_design.u_control.u_lane_scheduler.target_generation,
    reader_clear:         u_design.u_control.u_lane_scheduler.reader_clear,
    read_last:            u_design.u_control.u_lane_scheduler.read_last,
    read_last_entry:      u_design.u_control.u_lane_scheduler.read_last_entry,
    read_last_generation: u_design.u_control.u_lane_scheduler.read_last_generation,
    lane_cmd:             u_design.u_control.u_lane_scheduler.lane_cmd,
    busy:                 u_design.u_control.u_lane_scheduler.busy
  };

  // the mutant copy takes the inputs of the scheduler in place, and only its outputs are
  // compared. while they match, the rest of the design sees what it would see with the mutant
  // in place, so the design's outputs match too.
  tex_lane_scheduler_mutant #(
    .TRF_DEPTH (TRF_DEPTH)
  ) u_mutant (
    .clk                     (u_design.u_control.u_lane_scheduler.clk),
    .rst_n                   (u_design.u_control.u_lane_scheduler.rst_n),
    .test_en                 (u_design.u_control.u_lane_scheduler.test_en),
    .push_valid              (u_design.u_control.u_lane_scheduler.push_valid),
    .push_kind               (u_design.u_control.u_lane_scheduler.push_kind),
    .push_entry              (u_design.u_control.u_lane_scheduler.push_entry),
    .push_partner            (u_design.u_control.u_lane_scheduler.push_partner),
    .push_generation         (u_design.u_control.u_lane_scheduler.push_generation),
    .push_bound              (u_design.u_control.u_lane_scheduler.push_bound),
    .push_partner_generation (u_design.u_control.u_lane_scheduler.push_partner_generation),
    .bind_valid              (u_design.u_control.u_lane_scheduler.bind_valid),
    .bind_first              (u_design.u_control.u_lane_scheduler.bind_first),
    .bind_first_generation   (u_design.u_control.u_lane_scheduler.bind_first_generation),
    .bind_second             (u_design.u_control.u_lane_scheduler.bind_second),
    .bind_second_generation  (u_design.u_control.u_lane_scheduler.bind_second_generation),
    .keep_valid              (mutant.keep_valid),
    .keep_entry              (mutant.keep_entry),
    .keep_generation         (mutant.keep_generation),
    .taken_valid             (mutant.taken_valid),
    .taken_entry             (mutant.taken_entry),
    .target_valid            (mutant.target_valid),
    .target_entry            (mutant.target_entry),
    .target_generation       (mutant.target_generation),
    .needed                  (u_design.u_control.u_lane_scheduler.needed),
    .written                 (u_design.u_control.u_lane_scheduler.written),
    .fraction_x              (u_design.u_control.u_lane_scheduler.fraction_x),
    .fraction_y              (u_design.u_control.u_lane_scheduler.fraction_y),
    .lod_frac                (u_design.u_control.u_lane_scheduler.lod_frac),
    .tag                     (u_design.u_control.u_lane_scheduler.tag),
    .results_written         (u_design.u_control.u_lane_scheduler.results_written),
    .results_elsewhere       (u_design.u_control.u_lane_scheduler.results_elsewhere),
    .generation              (u_design.u_control.u_lane_scheduler.generation),
    .xbar_wait               (u_design.u_control.u_lane_scheduler.xbar_wait),
    .xbar                    (u_design.u_control.u_lane_scheduler.xbar),
    .reader_clear            (mutant.reader_clear),
    .read_last               (mutant.read_last),
    .read_last_entry         (mutant.read_last_entry),
    .read_last_generation    (mutant.read_last_generation),
    .lane_cmd                (mutant.lane_cmd),
    .lane_ready              (u_design.u_control.u_lane_scheduler.lane_ready),
    .lane_ready_one          (u_design.u_control.u_lane_scheduler.lane_ready_one),
    .busy                    (mutant.busy)
  );

  always_comb begin
    assert (mutant == original);
  end

endmodule
