module tex_ag_level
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

  output logic                    stage_replay,
  output logic [ENTRY_W-1:0]      stage_entry,
  output logic                    stage_second,
  output request_t                stage_request,
  output descriptor_t             stage_descriptor,
  output logic [3:0]              stage_width_log2,
  output logic [3:0]              stage_height_log2,
  output logic [14:0]             stage_multi_tiles,
  output logic [1:0]              stage_single_tiles,
  output logic [3:0][COORD_W-1:0] stage_x0,
  output logic [3:0][COORD_W-1:0] stage_y0,
  output logic [3:0][7:0]         stage_fx,
  output logic [3:0][7:0]         stage_fy
);

  function automatic logic [3:0] saturating_difference(input logic [3:0] value, input logic [3:0] amount);
    return (value > amount) ? value - amount : 4'd0;
  endfunction

  // levels of more than one tile have distinct power-of-two tile counts and are summed by an OR.
  // the one-tile levels, at most three, are counted apart and added in AG2 to keep the adder out of this stage.
  function automatic logic [14:0] multi_tile_sum(input logic [3:0] width_log2, input logic [3:0] height_log2,
                                                 input logic [3:0] base_level, input logic next);
    logic [14:0] total;
    logic [3:0]  columns_log2;
    logic [3:0]  rows_log2;
    logic        finer;
    logic        multiple;
    total = '0;
    for (int k = 0; k < 10; k++) begin
      columns_log2 = saturating_difference(width_log2, 4'(k + 3));
      rows_log2    = saturating_difference(height_log2, 4'(k + 3));
      finer        = (4'(k) < base_level) | (next & (base_level == 4'(k)));
      multiple     = (width_log2 > 4'(k + 3)) | (height_log2 > 4'(k + 3));
      if (finer & multiple) begin
        total |= 15'd1 << (5'(columns_log2) + 5'(rows_log2));
      end
    end
    return total;
  endfunction

  // level clamp
  logic       point;
  logic [4:0] requested;
  logic [3:0] last;
  logic [3:0] level;
  logic [3:0] width_log2;
  logic [3:0] height_log2;

  assign point       = (request.filter == FILTER_POINT);
  assign requested   = {1'b0, request.level} + 5'(second);
  assign last        = (descriptor.width_log2 > descriptor.height_log2) ? descriptor.width_log2 : descriptor.height_log2;
  assign level       = (requested > {1'b0, last}) ? last : requested[3:0];
  assign width_log2  = saturating_difference(descriptor.width_log2, level);
  assign height_log2 = saturating_difference(descriptor.height_log2, level);

  // finer levels of a single tile, at most three
  logic [3:0] first_single;
  logic [1:0] single_tiles;

  assign first_single = saturating_difference(last, 4'd3);
  assign single_tiles = (level > first_single) ? 2'(level - first_single) : 2'd0;

  // integer and fraction split
  logic [3:0][COORD_W-1:0] x0;
  logic [3:0][COORD_W-1:0] y0;
  logic [3:0][7:0]         fx;
  logic [3:0][7:0]         fy;

  for (genvar p = 0; p < 4; p++) begin : g_pixel
    logic [19:0] u;
    logic [19:0] v;

    // halved for pass two
    assign u = second ? (request.pixel[p].u >> 1) : request.pixel[p].u;
    assign v = second ? (request.pixel[p].v >> 1) : request.pixel[p].v;

    // bilinear corners sit half a texel left and up of the sample
    always_comb begin
      if (point) begin
        x0[p] = {1'b0, u[19:8]};
        y0[p] = {1'b0, v[19:8]};
        fx[p] = '0;
        fy[p] = '0;
      end else begin
        x0[p] = {1'b0, u[19:8]} - 13'(!u[7]);
        y0[p] = {1'b0, v[19:8]} - 13'(!v[7]);
        fx[p] = u[7:0] ^ 8'h80;
        fy[p] = v[7:0] ^ 8'h80;
      end
    end
  end

  // stage register
  logic stage_clk;

  tex_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_replay       <= replay;
    stage_entry        <= entry;
    stage_second       <= second;
    stage_request      <= request;
    stage_descriptor   <= descriptor;
    stage_width_log2   <= width_log2;
    stage_height_log2  <= height_log2;
    stage_multi_tiles  <= multi_tile_sum(descriptor.width_log2, descriptor.height_log2, request.level, second);
    stage_single_tiles <= single_tiles;
    stage_x0           <= x0;
    stage_y0           <= y0;
    stage_fx           <= fx;
    stage_fy           <= fy;
  end

endmodule
