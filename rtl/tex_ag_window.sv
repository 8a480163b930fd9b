module tex_ag_window
  import tex_pkg::*;
(
  input  logic                    clk,
  input  logic                    test_en,
  input  logic                    load,

  input  logic                    replay,
  input  logic [ENTRY_W-1:0]      entry,
  input  logic                    second,
  input  request_t                request,
  input  descriptor_t             descriptor,
  input  logic [3:0]              width_log2,
  input  logic [3:0]              height_log2,
  input  logic [14:0]             multi_tiles,
  input  logic [1:0]              single_tiles,
  input  logic [3:0][COORD_W-1:0] x0,
  input  logic [3:0][COORD_W-1:0] y0,
  input  logic [3:0][7:0]         fx,
  input  logic [3:0][7:0]         fy,

  output pass_t                   pass
);

  logic point;

  assign point = (request.filter == FILTER_POINT);

  // level geometry
  level_t level;

  assign level.width_log2     = width_log2;
  assign level.height_log2    = height_log2;
  assign level.row_tiles_log2 = (width_log2 > 4'd3) ? width_log2 - 4'd3 : 4'd0;
  assign level.clamp_u        = descriptor.clamp_u;
  assign level.clamp_v        = descriptor.clamp_v;
  assign level.base           = descriptor.base + TILE_W'(multi_tiles) + TILE_W'(single_tiles);

  // footprint per axis
  logic [CANDIDATES-1:0][3:0][1:0]       covered_x;
  logic [CANDIDATES-1:0][3:0][1:0]       covered_y;
  logic [CANDIDATES-1:0][3:0][1:0][1:0]  offset_x;
  logic [CANDIDATES-1:0][3:0][1:0][1:0]  offset_y;
  logic [COORD_W-1:0]                    minimum_x;
  logic [COORD_W-1:0]                    minimum_y;
  logic                                  fits_x;
  logic                                  fits_y;

  tex_window_axis u_axis_x (
    .corner  (x0),
    .pair    (!point),
    .covered (covered_x),
    .offset  (offset_x),
    .minimum (minimum_x),
    .fits    (fits_x)
  );

  tex_window_axis u_axis_y (
    .corner  (y0),
    .pair    (!point),
    .covered (covered_y),
    .offset  (offset_y),
    .minimum (minimum_y),
    .fits    (fits_y)
  );

  // windows, in-window masks and positions
  logic [15:0]                            needed;
  logic [CANDIDATES-1:0][15:0]            in_window;
  logic [CANDIDATES-1:0][15:0][3:0]       position;

  assign needed = point ? 16'h1111 : 16'hffff;

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    for (genvar t = 0; t < 16; t++) begin : g_texel
      localparam int P  = t / 4;
      localparam int KX = t % 2;
      localparam int KY = (t / 2) % 2;

      assign in_window[c][t] = needed[t] & covered_x[c][P][KX] & covered_y[c][P][KY];
      assign position[c][t]  = 4'd3 * {2'b00, offset_y[c][P][KY]} + {2'b00, offset_x[c][P][KX]};
    end
  end

  // stage register
  logic                              stage_clk;
  logic                              stage_replay;
  logic [ENTRY_W-1:0]                stage_entry;
  logic                              stage_second;
  request_t                          stage_request;
  descriptor_t                       stage_descriptor;
  level_t                            stage_level;
  logic [3:0][COORD_W-1:0]           stage_x0;
  logic [3:0][COORD_W-1:0]           stage_y0;
  logic [3:0][7:0]                   stage_fx;
  logic [3:0][7:0]                   stage_fy;
  logic                              stage_fits_one;
  logic [COORD_W-1:0]                stage_minimum_x;
  logic [COORD_W-1:0]                stage_minimum_y;
  logic [CANDIDATES-1:0][15:0]       stage_in_window;
  logic [CANDIDATES-1:0][15:0][3:0]  stage_position;

  tex_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_replay     <= replay;
    stage_entry      <= entry;
    stage_second     <= second;
    stage_request    <= request;
    stage_descriptor <= descriptor;
    stage_level      <= level;
    stage_x0         <= x0;
    stage_y0         <= y0;
    stage_fx         <= fx;
    stage_fy         <= fy;
    stage_fits_one   <= fits_x & fits_y;
    stage_minimum_x  <= minimum_x;
    stage_minimum_y  <= minimum_y;
    stage_in_window  <= in_window;
    stage_position   <= position;
  end

  // fields derived from stored ones
  always_comb begin
    pass.replay      = stage_replay;
    pass.entry       = stage_entry;
    pass.second      = stage_second;
    pass.trilinear   = (stage_request.filter == FILTER_TRILINEAR);
    pass.point       = (stage_request.filter == FILTER_POINT);
    pass.tag         = stage_request.tag;
    pass.lod_frac    = stage_request.lod_frac;
    pass.level       = stage_level;
    pass.x0          = stage_x0;
    pass.y0          = stage_y0;
    pass.fx          = stage_fx;
    pass.fy          = stage_fy;
    pass.needed      = pass.point ? 16'h1111 : 16'hffff;
    pass.fits_one    = stage_fits_one;
    pass.window_x    = {stage_minimum_x, stage_x0};
    pass.window_y    = {stage_minimum_y, stage_y0};
    pass.in_window   = stage_in_window;
    pass.position    = stage_position;
    pass.request     = stage_request;
    pass.descriptor  = stage_descriptor;
  end

endmodule
