module tex_tile_addr
  import tex_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  input  window_t                   window,
  input  logic                      bubble,
  input  logic [TAGS-1:0]           pending,
  input  logic [TAGS-1:0]           held,
  input  logic [TAGS-1:0]           allocated,

  output logic                      ta_lookup,
  output logic                      ta_fill,
  output logic [ENTRY_W-1:0]        ta_entry,
  output logic                      ta_round_end,
  output logic [3:0]                ta_quad_valid,
  output logic [3:0][TILE_W-1:0]    ta_quad_address,
  output logic [15:0][3:0]          ta_texel_quad,
  output logic [15:0][3:0]          ta_position,
  output logic [2:0][1:0]           ta_column,
  output logic [2:0][1:0]           ta_row,
  output logic [7:0]                ta_macro_used,
  output logic [7:0][1:0]           ta_macro_quad,
  output logic [7:0][1:0]           ta_macro_word,
  output logic [TAGS-1:0]           ta_candidate
);

  localparam int GROUPS = TAGS / 4;

  // wrap one axis, with the clamp flags taken from the origin to keep them beside the add
  function automatic logic [9:0] wrap_axis(
    input logic [COORD_W-1:0] origin,
    input logic [1:0]         offset,
    input logic [3:0]         size_log2,
    input logic               clamp
  );
    logic [COORD_W-1:0] limit;
    logic [9:0]         sum;
    logic               negative;
    logic               high;
    logic               low_ones;
    logic               upper_ones;
    logic               below;
    logic               above;

    limit      = ~({COORD_W{1'b1}} << size_log2);
    sum        = origin[9:0] + 10'(offset);
    negative   = origin[COORD_W-1];
    high       = |(origin & ~limit);
    low_ones   = &(origin | ~limit);
    upper_ones = &(origin[COORD_W-1:1] | ~limit[COORD_W-1:1]);

    // origins start at -1, so only offset 0 falls below and -1 + 2 is past a one-texel level
    below = negative & (offset == 2'd0);
    if (negative) begin
      above = (offset == 2'd2) & (size_log2 == 4'd0);
    end else begin
      above = high | (offset != 2'd0 & low_ones) | (offset == 2'd2 & upper_ones);
    end

    if (!clamp) begin
      wrap_axis = sum & limit[9:0];
    end else if (below) begin
      wrap_axis = '0;
    end else if (above) begin
      wrap_axis = limit[9:0];
    end else begin
      wrap_axis = sum;
    end
  endfunction

  // wrapped columns and rows
  logic [2:0][9:0] column;
  logic [2:0][9:0] row;
  logic [2:0]      column_split;
  logic [2:0]      row_split;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      column[i] = wrap_axis(window.x, 2'(i), window.level.width_log2, window.level.clamp_u);
      row[i]    = wrap_axis(window.y, 2'(i), window.level.height_log2, window.level.clamp_v);
    end

    // three columns cross at most one tile edge, so the end column names the second tile
    for (int i = 0; i < 3; i++) begin
      column_split[i] = column[i][9:3] != column[0][9:3];
      row_split[i]    = row[i][9:3] != row[0][9:3];
    end
  end

  // tile address per quadrant, upper bits by carry select
  logic [TILE_W-15:0]     base_high;
  logic [TILE_W-15:0]     base_high_next;
  logic [3:0][TILE_W-1:0] quad_address;

  always_comb begin
    base_high      = window.level.base[TILE_W-1:14];
    base_high_next = base_high + 1'b1;
    for (int k = 0; k < 4; k++) begin
      logic [6:0]  tile_x;
      logic [6:0]  tile_y;
      logic [13:0] offset;
      logic [14:0] low;

      tile_x          = k[0] ? column[2][9:3] : column[0][9:3];
      tile_y          = k[1] ? row[2][9:3] : row[0][9:3];
      offset          = ({7'd0, tile_y} << window.level.row_tiles_log2) | {7'd0, tile_x};
      low             = {1'b0, window.level.base[13:0]} + {1'b0, offset};
      quad_address[k] = {low[14] ? base_high_next : base_high, low[13:0]};
    end
  end

  // positions in use and their quadrant
  logic [8:0]      position_used;
  logic [8:0][1:0] position_quad;
  logic [8:0][2:0] position_macro;
  logic [3:0]      quad_used;

  always_comb begin
    position_used = '0;
    for (int t = 0; t < 16; t++) begin
      for (int q = 0; q < 9; q++) begin
        if (window.texels[t] && window.position[t] == 4'(q)) begin
          position_used[q] = 1'b1;
        end
      end
    end

    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 3; i++) begin
        position_quad[3*j + i]  = {row_split[j], column_split[i]};
        position_macro[3*j + i] = {row[j][1:0], column[i][1]};
      end
    end

    quad_used = '0;
    for (int q = 0; q < 9; q++) begin
      if (position_used[q]) begin
        quad_used[position_quad[q]] = 1'b1;
      end
    end
  end

  // quadrant of every texel, empty for texels outside the window
  logic [15:0][3:0] texel_quad;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      texel_quad[t] = '0;
      for (int q = 0; q < 9; q++) begin
        if (window.texels[t] && window.position[t] == 4'(q)) begin
          texel_quad[t][position_quad[q]] = 1'b1;
        end
      end
    end
  end

  // one word per macro
  //
  // positions that share a macro share its word and tile, so their fields are ORed
  // rather than picked by priority, which keeps a nine-deep mux chain off this stage.
  logic [7:0]      macro_used;
  logic [7:0][1:0] macro_quad;
  logic [7:0][1:0] macro_word;

  always_comb begin
    macro_used = '0;
    macro_quad = '0;
    macro_word = '0;
    for (int m = 0; m < 8; m++) begin
      for (int q = 0; q < 9; q++) begin
        if (position_used[q] && position_macro[q] == 3'(m)) begin
          macro_used[m] = 1'b1;
          macro_quad[m] = macro_quad[m] | position_quad[q];
          macro_word[m] = macro_word[m] | {row[q / 3][2], column[q % 3][2]};
        end
      end
    end
  end

  // victim candidates, one per group of four tags
  logic [GROUPS-1:0][1:0] group_pointer;
  logic [TAGS-1:0]        candidate;

  always_comb begin
    candidate = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 3; k >= 0; k--) begin
        int tag;
        tag = 4*g + int'(2'(group_pointer[g] + 2'(k)));
        if (!pending[tag] && !held[tag]) begin
          candidate[4*g +: 4] = '0;
          candidate[tag]      = 1'b1;
        end
      end
    end
  end

  // pointers move past the last victim of their group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pointer <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int j = 0; j < 4; j++) begin
          if (allocated[4*g + j]) begin
            group_pointer[g] <= 2'(j + 1);
          end
        end
      end
    end
  end

  // stage register
  logic stage_clk;

  tex_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (window.lookup | bubble),
    .test_enable (test_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ta_lookup <= 1'b0;
      ta_fill   <= 1'b0;
    end else begin
      ta_lookup <= window.lookup & !bubble;
      ta_fill   <= bubble;
    end
  end

  always_ff @(posedge stage_clk) begin
    ta_entry        <= window.entry;
    ta_round_end    <= window.round_end;
    ta_quad_valid   <= quad_used;
    ta_quad_address <= quad_address;
    ta_texel_quad   <= texel_quad;
    ta_position     <= window.position;
    for (int i = 0; i < 3; i++) begin
      ta_column[i] <= column[i][1:0];
      ta_row[i]    <= row[i][1:0];
    end
    ta_macro_used   <= macro_used;
    ta_macro_quad   <= macro_quad;
    ta_macro_word   <= macro_word;
    ta_candidate    <= candidate;
  end

endmodule
