`define SCHEDULER u_design.u_control.u_lane_scheduler
`define DATAPATH u_design.u_datapath
`define RESULT_PORT u_design.u_datapath.u_result_port

// every register of the scheduler but head_granted
`define SCHEDULER_STATE(copy) { \
  copy.queue_kind, copy.queue_entry, copy.queue_partner, copy.queue_generation, copy.queue_bound, \
  copy.queue_partner_generation, copy.queue_head, copy.queue_tail, copy.queue_count, \
  copy.head_kind, copy.head_entry, copy.head_generation, \
  copy.stage_valid, copy.stage_granted, copy.stage_results, copy.stage_due, copy.stage_xbar_wait, \
  copy.stage_kind, copy.stage_entry, copy.stage_partner, copy.stage_generation, copy.stage_bound, \
  copy.stage_partner_generation, copy.stage_elsewhere, copy.stage_needed, copy.stage_written, \
  copy.stage_fraction_x, copy.stage_fraction_y, copy.stage_lod_frac, copy.stage_tag, \
  copy.active_left, copy.active_half, copy.active_kind, copy.active_stored_first, copy.active_entry, \
  copy.active_partner, copy.active_partner_generation, copy.active_generation, \
  copy.active_fraction_x, copy.active_fraction_y, copy.active_lod_frac, copy.active_tag, \
  copy.last_first_valid, copy.last_first_entry, \
  copy.command_valid, copy.command_kind, copy.command_entry, copy.command_half, copy.command_stored_first, \
  copy.command_result_entry, copy.command_result_generation, copy.command_fraction_x, \
  copy.command_fraction_y, copy.command_lod_frac, copy.command_tag, copy.command_generation}

module head_granted_induction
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
    keep_valid:           `SCHEDULER.keep_valid,
    keep_entry:           `SCHEDULER.keep_entry,
    keep_generation:      `SCHEDULER.keep_generation,
    taken_valid:          `SCHEDULER.taken_valid,
    taken_entry:          `SCHEDULER.taken_entry,
    target_valid:         `SCHEDULER.target_valid,
    target_entry:         `SCHEDULER.target_entry,
    target_generation:    `SCHEDULER.target_generation,
    reader_clear:         `SCHEDULER.reader_clear,
    read_last:            `SCHEDULER.read_last,
    read_last_entry:      `SCHEDULER.read_last_entry,
    read_last_generation: `SCHEDULER.read_last_generation,
    lane_cmd:             `SCHEDULER.lane_cmd,
    busy:                 `SCHEDULER.busy
  };

  // mutant copy on the scheduler's own inputs
  tex_lane_scheduler_mutant #(
    .TRF_DEPTH (TRF_DEPTH)
  ) u_mutant (
    .clk                     (`SCHEDULER.clk),
    .rst_n                   (`SCHEDULER.rst_n),
    .test_en                 (`SCHEDULER.test_en),
    .push_valid              (`SCHEDULER.push_valid),
    .push_kind               (`SCHEDULER.push_kind),
    .push_entry              (`SCHEDULER.push_entry),
    .push_partner            (`SCHEDULER.push_partner),
    .push_generation         (`SCHEDULER.push_generation),
    .push_bound              (`SCHEDULER.push_bound),
    .push_partner_generation (`SCHEDULER.push_partner_generation),
    .bind_valid              (`SCHEDULER.bind_valid),
    .bind_first              (`SCHEDULER.bind_first),
    .bind_first_generation   (`SCHEDULER.bind_first_generation),
    .bind_second             (`SCHEDULER.bind_second),
    .bind_second_generation  (`SCHEDULER.bind_second_generation),
    .keep_valid              (mutant.keep_valid),
    .keep_entry              (mutant.keep_entry),
    .keep_generation         (mutant.keep_generation),
    .taken_valid             (mutant.taken_valid),
    .taken_entry             (mutant.taken_entry),
    .target_valid            (mutant.target_valid),
    .target_entry            (mutant.target_entry),
    .target_generation       (mutant.target_generation),
    .needed                  (`SCHEDULER.needed),
    .written                 (`SCHEDULER.written),
    .fraction_x              (`SCHEDULER.fraction_x),
    .fraction_y              (`SCHEDULER.fraction_y),
    .lod_frac                (`SCHEDULER.lod_frac),
    .tag                     (`SCHEDULER.tag),
    .results_written         (`SCHEDULER.results_written),
    .results_elsewhere       (`SCHEDULER.results_elsewhere),
    .generation              (`SCHEDULER.generation),
    .xbar_wait               (`SCHEDULER.xbar_wait),
    .xbar                    (`SCHEDULER.xbar),
    .reader_clear            (mutant.reader_clear),
    .read_last               (mutant.read_last),
    .read_last_entry         (mutant.read_last_entry),
    .read_last_generation    (mutant.read_last_generation),
    .lane_cmd                (mutant.lane_cmd),
    .lane_ready              (`SCHEDULER.lane_ready),
    .lane_ready_one          (`SCHEDULER.lane_ready_one),
    .busy                    (mutant.busy)
  );

  // functional mode and the queue bound
  // the bound is the scheduler's own assertion. it is assumed here, and the
  // queue bound harness must prove it on the design.
  always_comb begin
    assume (!scan_en);
    assume (`SCHEDULER.queue_count <= TRF_DEPTH);
  end

  // results still to come back, each holding a credit
  function automatic int completes(input logic valid, input lane_kind_t kind, input logic half);
    return int'(valid && half && (kind == LANE_SINGLE || kind == LANE_SECOND));
  endfunction

  logic granted;
  logic queue_load;
  int   credits;
  int   results_due;

  assign granted = `SCHEDULER.head_granted;

  always_comb begin
    credits = int'(`RESULT_PORT.pending) + int'(`DATAPATH.issue);
    results_due = $countones(`RESULT_PORT.complete) +
                  int'(`SCHEDULER.active_busy &&
                       (`SCHEDULER.active_kind == LANE_SINGLE || `SCHEDULER.active_kind == LANE_SECOND)) +
                  completes(`SCHEDULER.lane_cmd.valid, `SCHEDULER.lane_cmd.kind, `SCHEDULER.lane_cmd.half);
    for (int s = 1; s <= 3; s++) begin
      results_due += completes(`DATAPATH.stage_valid[s], `DATAPATH.stage[s].kind, `DATAPATH.stage[s].half);
    end
    queue_load = 1'b0;
    for (int i = 0; i < TRF_DEPTH; i++) begin
      queue_load |= `SCHEDULER.queue_kind[i] == LANE_LOAD_FIRST;
    end
  end

  // while the head holds a grant, the original's grant condition holds too, so
  // the mutant grants the head anew in every cycle and both copies keep equal state
  always_comb begin
    outputs_equal: assert (mutant == original);
    state_equal: assert (`SCHEDULER_STATE(`SCHEDULER) == `SCHEDULER_STATE(u_mutant));
    mutant_not_granted: assert (!u_mutant.head_granted);

    // a held grant sits beside the granted staged job and has room for two quads
    grant_beside_stage: assert (!granted || (`SCHEDULER.queue_count != '0 && `SCHEDULER.stage_valid &&
                                             `SCHEDULER.stage_granted));
    grant_without_issue: assert (!granted || !`DATAPATH.issue);
    grant_ready: assert (!granted || `SCHEDULER.lane_ready);

    // grants and issued quads never exceed the result port
    credits_bounded: assert (credits + int'(`SCHEDULER.stage_valid && `SCHEDULER.stage_granted) + int'(granted) <=
                             `RESULT_PORT.DEPTH);
    ready_idle: assert (!`RESULT_PORT.ready_idle || `RESULT_PORT.pending < `RESULT_PORT.DEPTH - 1);
    ready_issue: assert (!`RESULT_PORT.ready_issue || `RESULT_PORT.pending < `RESULT_PORT.DEPTH - 2);
    ready_any: assert (!`RESULT_PORT.ready_any || `RESULT_PORT.pending < `RESULT_PORT.DEPTH);
    results_counted: assert (results_due <= credits);
    complete_from_head: assert ((`RESULT_PORT.complete & (`RESULT_PORT.complete + 1'b1)) == '0);

    // only a delayed pass two sends a half-0 command from the active job, and
    // no waiting job is a load
    active_shape: assert (!`SCHEDULER.active_busy ||
                          (`SCHEDULER.active_left == 2'd1 && `SCHEDULER.active_half) ||
                          (`SCHEDULER.active_left == 2'd2 && !`SCHEDULER.active_half &&
                           `SCHEDULER.active_kind == LANE_SECOND && `SCHEDULER.active_stored_first));
    active_kind: assert (!`SCHEDULER.active_busy || `SCHEDULER.active_kind != LANE_LOAD_FIRST);
    stage_kind: assert (!`SCHEDULER.stage_valid || `SCHEDULER.stage_kind != LANE_LOAD_FIRST);
    queue_kind: assert (!queue_load);
  end

endmodule
