module tex_front
  import tex_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  input  logic               req_valid,
  output logic               req_ready,
  input  request_t           req_data,
  input  descriptor_t [7:0]  descriptors,

  input  logic               replay_valid,
  output logic               replay_ready,
  input  logic [ENTRY_W-1:0] replay_entry,
  input  logic               replay_second,
  input  request_t           replay_request,
  input  descriptor_t        replay_descriptor,

  output logic               pass_valid,
  input  logic               pass_ready,
  output pass_t              pass,
  input  logic               flush,
  output logic               busy
);

  // request queue
  logic        issue_valid;
  request_t    issue_request;
  descriptor_t issue_descriptor;
  logic        issue_second;
  logic        issue;
  logic        handover;
  logic        queue_busy;

  tex_request_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .descriptors      (descriptors),
    .issue_valid      (issue_valid),
    .issue_request    (issue_request),
    .issue_descriptor (issue_descriptor),
    .issue_second     (issue_second),
    .issue            (issue),
    .handover         (handover),
    .flush            (flush),
    .busy             (queue_busy)
  );

  // stage control
  logic level_valid;
  logic window_valid;
  logic level_replay;
  logic level_load;
  logic window_load;

  // a pass enters AG1 only while AG1 or AG2 is empty. this keeps pass_ready off the queue
  // and AG1 enables, at the cost of one bubble in every three passes under full load.
  assign replay_ready = !level_valid | !window_valid;
  assign issue        = replay_ready & !replay_valid & issue_valid;
  assign level_load   = replay_ready & (replay_valid | issue_valid);
  assign window_load  = level_valid & (!window_valid | pass_ready);
  assign handover     = pass_valid & pass_ready & !pass.replay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid  <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      if (level_load) begin
        level_valid <= replay_valid | !flush;
      end else if (window_load) begin
        level_valid <= 1'b0;
      end else if (flush & !level_replay) begin
        level_valid <= 1'b0;
      end

      if (window_load) begin
        window_valid <= !flush | level_replay;
      end else if (pass_ready) begin
        window_valid <= 1'b0;
      end else if (flush & !pass.replay) begin
        window_valid <= 1'b0;
      end
    end
  end

  // AG1
  logic                    source_replay;
  logic [ENTRY_W-1:0]      source_entry;
  logic                    source_second;
  request_t                source_request;
  descriptor_t             source_descriptor;

  assign source_replay     = replay_valid;
  assign source_entry      = replay_valid ? replay_entry : '0;
  assign source_second     = replay_valid ? replay_second : issue_second;
  assign source_request    = replay_valid ? replay_request : issue_request;
  assign source_descriptor = replay_valid ? replay_descriptor : issue_descriptor;

  logic [ENTRY_W-1:0]      level_entry;
  logic                    level_second;
  request_t                level_request;
  descriptor_t             level_descriptor;
  logic [3:0]              level_width_log2;
  logic [3:0]              level_height_log2;
  logic [14:0]             level_multi_tiles;
  logic [1:0]              level_single_tiles;
  logic [3:0][COORD_W-1:0] level_x0;
  logic [3:0][COORD_W-1:0] level_y0;
  logic [3:0][7:0]         level_fx;
  logic [3:0][7:0]         level_fy;

  tex_ag_level u_level (
    .clk                (clk),
    .test_en            (test_en),
    .load               (level_load),
    .replay             (source_replay),
    .entry              (source_entry),
    .second             (source_second),
    .request            (source_request),
    .descriptor         (source_descriptor),
    .stage_replay       (level_replay),
    .stage_entry        (level_entry),
    .stage_second       (level_second),
    .stage_request      (level_request),
    .stage_descriptor   (level_descriptor),
    .stage_width_log2   (level_width_log2),
    .stage_height_log2  (level_height_log2),
    .stage_multi_tiles  (level_multi_tiles),
    .stage_single_tiles (level_single_tiles),
    .stage_x0           (level_x0),
    .stage_y0           (level_y0),
    .stage_fx           (level_fx),
    .stage_fy           (level_fy)
  );

  // AG2
  tex_ag_window u_window (
    .clk          (clk),
    .test_en      (test_en),
    .load         (window_load),
    .replay       (level_replay),
    .entry        (level_entry),
    .second       (level_second),
    .request      (level_request),
    .descriptor   (level_descriptor),
    .width_log2   (level_width_log2),
    .height_log2  (level_height_log2),
    .multi_tiles  (level_multi_tiles),
    .single_tiles (level_single_tiles),
    .x0           (level_x0),
    .y0           (level_y0),
    .fx           (level_fx),
    .fy           (level_fy),
    .pass         (pass)
  );

  assign pass_valid = window_valid;
  assign busy       = queue_busy | level_valid | window_valid;

endmodule
