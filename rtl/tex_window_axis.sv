module tex_window_axis
  import tex_pkg::*;
(
  input  logic [3:0][COORD_W-1:0]          corner,
  input  logic                             pair,
  output logic [CANDIDATES-1:0][3:0][1:0]  covered,
  output logic [CANDIDATES-1:0][3:0][1:0][1:0] offset,
  output logic [COORD_W-1:0]               minimum,
  output logic                             fits
);

  localparam int W = COORD_W + 1;

  // a - b == value, tested without a carry chain so that it settles ahead of the compare
  function automatic logic difference_is(input logic [COORD_W-1:0] a, input logic [COORD_W-1:0] b, input int value);
    logic [W-1:0] x;
    logic [W-1:0] y;
    logic [W-1:0] k;
    logic [W:0]   carry;
    x        = {a[COORD_W-1], a};
    y        = ~{b[COORD_W-1], b};
    k        = W'(value);
    carry[0] = 1'b1;
    for (int i = 0; i < W; i++) begin
      carry[i+1] = (x[i] & y[i]) | ((x[i] ^ y[i]) & ~k[i]);
    end
    return ~|(x ^ y ^ k ^ carry[W-1:0]);
  endfunction

  // pairwise relations, corner[p] - corner[c], computed once per pair
  logic [3:0][3:0][4:0] pair_equal;
  logic [3:0][3:0]      pair_below;
  logic [3:0][3:0][4:0] equal;
  logic [3:0][3:0]      below;

  for (genvar c = 0; c < 4; c++) begin : g_base
    for (genvar p = 0; p < 4; p++) begin : g_other
      if (p > c) begin : g_compute
        for (genvar v = 0; v < 5; v++) begin : g_value
          assign pair_equal[c][p][v] = difference_is(corner[p], corner[c], v - 2);
        end
        assign pair_below[c][p] = $signed(corner[p]) < $signed(corner[c]);
        assign equal[c][p]      = pair_equal[c][p];
        assign below[c][p]      = pair_below[c][p];
      end else if (p == c) begin : g_same
        assign pair_equal[c][p] = '0;
        assign pair_below[c][p] = 1'b0;
        assign equal[c][p]      = 5'b00100;
        assign below[c][p]      = 1'b0;
      end else begin : g_mirror
        assign pair_equal[c][p] = '0;
        assign pair_below[c][p] = 1'b0;
        for (genvar v = 0; v < 5; v++) begin : g_value
          assign equal[c][p][v] = pair_equal[p][c][4-v];
        end
        assign below[c][p] = !pair_below[p][c] & !pair_equal[p][c][2];
      end
    end
  end

  // candidates anchored at each pixel corner
  for (genvar c = 0; c < 4; c++) begin : g_candidate
    for (genvar p = 0; p < 4; p++) begin : g_pixel
      assign covered[c][p][0] = |equal[c][p][4:2];
      assign covered[c][p][1] = |equal[c][p][3:1];
      assign offset[c][p][0] = {equal[c][p][4], equal[c][p][3]};
      assign offset[c][p][1] = {equal[c][p][3], equal[c][p][2]};
    end
  end

  // candidate at the footprint minimum
  logic [3:0] lowest;
  logic [3:0] one_above;
  logic [3:0] two_above;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      lowest[p]    = 1'b1;
      one_above[p] = 1'b1;
      two_above[p] = 1'b1;
      for (int q = 0; q < 4; q++) begin
        if (q != p) begin
          lowest[p]    &= !below[p][q];
          one_above[p] &= !below[p][q] | equal[p][q][1];
          two_above[p] &= !below[p][q] | equal[p][q][1] | equal[p][q][0];
        end
      end
      one_above[p] &= equal[0][p][3] | equal[1][p][3] | equal[2][p][3] | equal[3][p][3];
      two_above[p] &= equal[0][p][4] | equal[1][p][4] | equal[2][p][4] | equal[3][p][4];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_minimum
    assign covered[4][p][0] = lowest[p] | one_above[p] | two_above[p];
    assign covered[4][p][1] = lowest[p] | one_above[p];
    assign offset[4][p][0] = {two_above[p], one_above[p]};
    assign offset[4][p][1] = {one_above[p], lowest[p]};
  end

  // tied minima hold the same value, so the select need not be one-hot
  always_comb begin
    minimum = '0;
    for (int p = 0; p < 4; p++) begin
      minimum |= corner[p] & {COORD_W{lowest[p]}};
    end
  end

  // extent of at most three texels
  always_comb begin
    fits = 1'b1;
    for (int c = 0; c < 4; c++) begin
      for (int p = c + 1; p < 4; p++) begin
        fits &= pair ? |equal[c][p][3:1] : |equal[c][p];
      end
    end
  end

endmodule
