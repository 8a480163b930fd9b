module tex_control
  import tex_pkg::*;
#(
  parameter int TRF_DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  input  logic               pass_valid,
  output logic               pass_ready,
  input  pass_t              pass,
  output logic               flush,

  output logic               replay_valid,
  input  logic               replay_ready,
  output logic [ENTRY_W-1:0] replay_entry,
  output logic               replay_second,
  output request_t           replay_request,
  output descriptor_t        replay_descriptor,

  input  logic               fill_pending,
  output window_t            window,
  input  lookup_t            lookup,
  input  logic [TAGS-1:0]    tile_complete,
  output logic [TAGS-1:0]    held,
  input  crossbar_t          xbar,

  output lane_cmd_t          lane_cmd,
  input  logic               lane_ready,
  input  logic               lane_ready_one,
  input  lane_write_t        lane_write,

  output logic               busy
);

  logic [TRF_DEPTH-1:0]           reusable;
  logic                           no_victim_any;
  logic                           replay_waiting;
  logic [TRF_DEPTH-1:0][15:0]     served;
  logic                           admit;
  logic                           admit_second;
  logic                           admit_replay;
  logic [ENTRY_W-1:0]             admit_entry;
  logic [ENTRY_W-1:0]             admit_partner;
  logic                           issue;
  logic [ENTRY_W-1:0]             issue_entry;
  logic                           merge_busy;

  tex_merge #(
    .TRF_DEPTH (TRF_DEPTH)
  ) u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .pass_valid     (pass_valid),
    .pass_ready     (pass_ready),
    .pass           (pass),
    .flush          (flush),
    .fill_pending   (fill_pending),
    .window         (window),
    .reusable       (reusable),
    .no_victim_any  (no_victim_any),
    .replay_waiting (replay_waiting),
    .served         (served),
    .admit          (admit),
    .admit_second   (admit_second),
    .admit_replay   (admit_replay),
    .admit_entry    (admit_entry),
    .admit_partner  (admit_partner),
    .issue          (issue),
    .issue_entry    (issue_entry),
    .busy           (merge_busy)
  );

  logic [1:0]                     push_valid;
  lane_kind_t [1:0]               push_kind;
  logic [1:0][ENTRY_W-1:0]        push_entry;
  logic [1:0][ENTRY_W-1:0]        push_partner;
  logic [1:0]                     push_generation;
  logic [1:0]                     push_bound;
  logic [1:0]                     push_partner_generation;
  logic                           bind_valid;
  logic [ENTRY_W-1:0]             bind_first;
  logic                           bind_first_generation;
  logic [ENTRY_W-1:0]             bind_second;
  logic                           bind_second_generation;
  logic                           keep_valid;
  logic [ENTRY_W-1:0]             keep_entry;
  logic                           keep_generation;
  logic                           taken_valid;
  logic [ENTRY_W-1:0]             taken_entry;
  logic                           taken_generation;
  logic                           target_valid;
  logic [ENTRY_W-1:0]             target_entry;
  logic                           target_generation;
  logic [TRF_DEPTH-1:0]           results_elsewhere;
  logic [TRF_DEPTH-1:0]           reader_clear;
  logic                           read_last;
  logic [ENTRY_W-1:0]             read_last_entry;
  logic                           read_last_generation;
  logic [TRF_DEPTH-1:0][15:0]     needed;
  logic [TRF_DEPTH-1:0][15:0]     written;
  logic [TRF_DEPTH-1:0][3:0][7:0] fraction_x;
  logic [TRF_DEPTH-1:0][3:0][7:0] fraction_y;
  logic [TRF_DEPTH-1:0][7:0]      lod_frac;
  logic [TRF_DEPTH-1:0][7:0]      tag;
  logic [TRF_DEPTH-1:0]           results_written;
  logic [TRF_DEPTH-1:0]           generation;
  logic [TRF_DEPTH-1:0][2:0]      xbar_wait;
  logic                           entry_busy;

  tex_entry_control #(
    .TRF_DEPTH (TRF_DEPTH)
  ) u_entry_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_en              (test_en),
    .pass                 (pass),
    .admit                (admit),
    .admit_second         (admit_second),
    .admit_replay         (admit_replay),
    .admit_entry          (admit_entry),
    .admit_partner        (admit_partner),
    .issue                (issue),
    .issue_entry          (issue_entry),
    .bind_valid           (bind_valid),
    .bind_first           (bind_first),
    .bind_first_generation  (bind_first_generation),
    .bind_second          (bind_second),
    .bind_second_generation (bind_second_generation),
    .reusable             (reusable),
    .no_victim_any        (no_victim_any),
    .replay_waiting       (replay_waiting),
    .served               (served),
    .replay_valid         (replay_valid),
    .replay_ready         (replay_ready),
    .replay_entry         (replay_entry),
    .replay_second        (replay_second),
    .replay_request       (replay_request),
    .replay_descriptor    (replay_descriptor),
    .lookup               (lookup),
    .tile_complete        (tile_complete),
    .held                 (held),
    .xbar                 (xbar),
    .lane_write           (lane_write),
    .push_valid           (push_valid),
    .push_kind            (push_kind),
    .push_entry           (push_entry),
    .push_partner         (push_partner),
    .push_generation      (push_generation),
    .push_bound           (push_bound),
    .push_partner_generation (push_partner_generation),
    .keep_valid           (keep_valid),
    .keep_entry           (keep_entry),
    .keep_generation      (keep_generation),
    .taken_valid          (taken_valid),
    .taken_entry          (taken_entry),
    .taken_generation     (taken_generation),
    .target_valid         (target_valid),
    .target_entry         (target_entry),
    .target_generation    (target_generation),
    .reader_clear         (reader_clear),
    .read_last            (read_last),
    .read_last_entry      (read_last_entry),
    .read_last_generation (read_last_generation),
    .needed               (needed),
    .written              (written),
    .fraction_x           (fraction_x),
    .fraction_y           (fraction_y),
    .lod_frac             (lod_frac),
    .tag                  (tag),
    .results_written      (results_written),
    .results_elsewhere    (results_elsewhere),
    .generation           (generation),
    .xbar_wait            (xbar_wait),
    .busy                 (entry_busy)
  );

  logic lane_busy;

  tex_lane_scheduler #(
    .TRF_DEPTH (TRF_DEPTH)
  ) u_lane_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_en              (test_en),
    .push_valid           (push_valid),
    .push_kind            (push_kind),
    .push_entry           (push_entry),
    .push_partner         (push_partner),
    .push_generation      (push_generation),
    .push_bound           (push_bound),
    .push_partner_generation (push_partner_generation),
    .bind_valid           (bind_valid),
    .bind_first           (bind_first),
    .bind_first_generation  (bind_first_generation),
    .bind_second          (bind_second),
    .bind_second_generation (bind_second_generation),
    .keep_valid           (keep_valid),
    .keep_entry           (keep_entry),
    .keep_generation      (keep_generation),
    .taken_valid          (taken_valid),
    .taken_entry          (taken_entry),
    .taken_generation     (taken_generation),
    .target_valid         (target_valid),
    .target_entry         (target_entry),
    .target_generation    (target_generation),
    .needed               (needed),
    .written              (written),
    .fraction_x           (fraction_x),
    .fraction_y           (fraction_y),
    .lod_frac             (lod_frac),
    .tag                  (tag),
    .results_written      (results_written),
    .results_elsewhere    (results_elsewhere),
    .generation           (generation),
    .xbar_wait            (xbar_wait),
    .xbar                 (xbar),
    .reader_clear         (reader_clear),
    .read_last            (read_last),
    .read_last_entry      (read_last_entry),
    .read_last_generation (read_last_generation),
    .lane_cmd             (lane_cmd),
    .lane_ready           (lane_ready),
    .lane_ready_one       (lane_ready_one),
    .busy                 (lane_busy)
  );

  assign busy = merge_busy || entry_busy || lane_busy;

endmodule
