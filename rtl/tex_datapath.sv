module tex_datapath
  import tex_pkg::*;
#(
  parameter int TRF_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  crossbar_t        xbar,
  input  logic [7:0][63:0] capture,

  input  lane_cmd_t        lane_cmd,
  output logic             lane_ready,
  output logic             lane_ready_one,
  output lane_write_t      lane_write,

  output logic             res_valid,
  input  logic             res_ready,
  output result_t          res_data,
  output logic             busy
);

  typedef struct packed {
    lane_kind_t         kind;
    logic               half;
    logic [ENTRY_W-1:0] result_entry;
    logic               result_generation;
    logic [7:0]         lod_frac;
    logic [7:0]         tag;
  } stage_t;

  logic [8:0][31:0] window_texels;
  logic [1:0][127:0] read_texels;
  logic [3:0][31:0] read_results;
  logic [3:1]       stage_valid;
  logic [3:1]       stage_enable;
  stage_t           command;
  stage_t [3:1]     stage;
  stage_t [3:1]     stage_input;
  logic [1:0][31:0] bilinear;
  logic [1:0][31:0] color;
  logic             result_write;
  logic             issue;

  // crossbar
  tex_crossbar u_crossbar (
    .capture       (capture),
    .source        (xbar.source),
    .window_texels (window_texels)
  );

  // texel register file
  tex_trf #(
    .TRF_DEPTH (TRF_DEPTH)
  ) u_trf (
    .clk            (clk),
    .test_en        (test_en),
    .texel_valid    (xbar.valid),
    .texel_entry    (xbar.entry),
    .texel_write    (xbar.write),
    .texel_position (xbar.position),
    .texel_data     (window_texels),
    .result_valid   (lane_write.valid),
    .result_entry   (lane_write.entry),
    .result_half    (lane_write.half),
    .result_data    (bilinear),
    .read_entry     (lane_cmd.entry),
    .read_half      (lane_cmd.half),
    .read_texels    (read_texels),
    .read_results   (read_results)
  );

  // lane command pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:1], lane_cmd.valid};
    end
  end

  assign command.kind              = lane_cmd.kind;
  assign command.half              = lane_cmd.half;
  assign command.result_entry      = lane_cmd.result_entry;
  assign command.result_generation = lane_cmd.result_generation;
  assign command.lod_frac          = lane_cmd.lod_frac;
  assign command.tag               = lane_cmd.tag;

  assign stage_enable = {stage_valid[2:1], lane_cmd.valid};
  assign stage_input  = {stage[2], stage[1], command};

  for (genvar s = 1; s <= 3; s++) begin : g_stage
    logic   gated_clk;
    stage_t value;

    tex_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (test_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= stage_input[s];
    end

    assign stage[s] = value;
  end

  // filter lanes
  // lane 0 takes pixels 0 and 2, lane 1 pixels 1 and 3
  for (genvar l = 0; l < 2; l++) begin : g_lane
    tex_filter_lane u_lane (
      .clk                (clk),
      .test_en            (test_en),
      .command_valid      (lane_cmd.valid),
      .command_load       (lane_cmd.kind == LANE_LOAD_FIRST),
      .command_texels     (read_texels[l]),
      .command_results    ({read_results[2 + l], read_results[l]}),
      .command_fx         (lane_cmd.fx[l]),
      .command_fy         (lane_cmd.fy[l]),
      .horizontal_valid   (stage_valid[1]),
      .vertical_valid     (stage_valid[2]),
      .vertical_load      (stage_valid[2] & (stage[2].kind == LANE_LOAD_FIRST)),
      .vertical_half      (stage[2].half),
      .trilinear_first    (lane_write.valid),
      .trilinear_half     (stage[3].half),
      .trilinear_single   (stage[3].kind == LANE_SINGLE),
      .trilinear_fraction (stage[3].lod_frac),
      .bilinear           (bilinear[l]),
      .color              (color[l])
    );
  end

  // pass-one write-back
  assign lane_write.valid      = stage_valid[3] & (stage[3].kind == LANE_FIRST);
  assign lane_write.entry      = stage[3].result_entry;
  assign lane_write.generation = stage[3].result_generation;
  assign lane_write.half       = stage[3].half;

  // result port
  // a delayed pass two takes its credit with its load command
  always_comb begin
    case (lane_cmd.kind)
      LANE_SINGLE:     issue = lane_cmd.valid & ~lane_cmd.half;
      LANE_SECOND:     issue = lane_cmd.valid & ~lane_cmd.half & ~lane_cmd.stored_first;
      LANE_LOAD_FIRST: issue = lane_cmd.valid;
      default:         issue = 1'b0;
    endcase
  end

  assign result_write = stage_valid[3] & (stage[3].kind == LANE_SINGLE || stage[3].kind == LANE_SECOND);

  // twelve quads of result queue keep the lanes running through a result-port stall
  // of twelve cycles, so that the hits beside quads that hold entries for fills
  // are not slowed by the entries that those quads take
  tex_result_port #(
    .DEPTH (12)
  ) u_result_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .issue       (issue),
    .lane_ready  (lane_ready),
    .lane_ready_one (lane_ready_one),
    .write_valid (result_write),
    .write_half  (stage[3].half),
    .write_color (color),
    .write_tag   (stage[3].tag),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .busy        (busy)
  );

endmodule
