module tex_filter_lane (
  input  logic             clk,
  input  logic             test_en,

  input  logic             command_valid,
  input  logic             command_load,
  input  logic [127:0]     command_texels,
  input  logic [1:0][31:0] command_results,
  input  logic [7:0]       command_fx,
  input  logic [7:0]       command_fy,

  input  logic             horizontal_valid,

  input  logic             vertical_valid,
  input  logic             vertical_load,
  input  logic             vertical_half,

  input  logic             trilinear_first,
  input  logic             trilinear_half,
  input  logic             trilinear_single,
  input  logic [7:0]       trilinear_fraction,

  output logic [31:0]      bilinear,
  output logic [31:0]      color
);

  logic             texel_clk;
  logic [3:0][31:0] texels;
  logic [7:0]       fx;
  logic [7:0]       fy;
  logic [31:0]      top_lerp;
  logic [31:0]      bottom_lerp;
  logic             row_clk;
  logic [31:0]      top;
  logic [31:0]      bottom;
  logic [7:0]       row_fy;
  logic [31:0]      vertical_lerp;
  logic             bilinear_clk;
  logic [31:0]      first [2];
  logic [31:0]      pass_one;
  logic [31:0]      blend;

  // texel read register
  // a load of stored pass-one results puts each result in both texels of a
  // row, so the horizontal lerps return it unchanged whatever fx is
  tex_clock_gate u_texel_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (test_en),
    .gated_clk   (texel_clk)
  );

  always_ff @(posedge texel_clk) begin
    if (command_load) begin
      texels <= {command_results[1], command_results[1], command_results[0], command_results[0]};
    end else begin
      texels <= command_texels;
    end
    fx <= command_fx;
    fy <= command_fy;
  end

  // horizontal lerps
  for (genvar c = 0; c < 4; c++) begin : g_horizontal
    tex_lerp u_top (
      .a        (texels[0][8*c +: 8]),
      .b        (texels[1][8*c +: 8]),
      .fraction (fx),
      .result   (top_lerp[8*c +: 8])
    );

    tex_lerp u_bottom (
      .a        (texels[2][8*c +: 8]),
      .b        (texels[3][8*c +: 8]),
      .fraction (fx),
      .result   (bottom_lerp[8*c +: 8])
    );
  end

  tex_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (horizontal_valid),
    .test_enable (test_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    top    <= top_lerp;
    bottom <= bottom_lerp;
    row_fy <= fy;
  end

  // vertical lerp
  for (genvar c = 0; c < 4; c++) begin : g_vertical
    tex_lerp u_vertical (
      .a        (top[8*c +: 8]),
      .b        (bottom[8*c +: 8]),
      .fraction (row_fy),
      .result   (vertical_lerp[8*c +: 8])
    );
  end

  tex_clock_gate u_bilinear_gate (
    .clk         (clk),
    .enable      (vertical_valid),
    .test_enable (test_en),
    .gated_clk   (bilinear_clk)
  );

  // the pass-one operand is picked a stage early to keep the half select
  // off the trilinear lerp
  always_ff @(posedge bilinear_clk) begin
    bilinear <= vertical_lerp;
    pass_one <= vertical_half ? first[1] : first[0];
  end

  // pass-one results, one per half
  // a load is the younger command when it meets a pass-one write in the
  // same cycle, so the load wins
  for (genvar h = 0; h < 2; h++) begin : g_first
    logic        first_clk;
    logic [31:0] value;

    tex_clock_gate u_gate (
      .clk         (clk),
      .enable      (vertical_load | (trilinear_first & (trilinear_half == h[0]))),
      .test_enable (test_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      if (vertical_load) begin
        value <= h ? bottom : top;
      end else begin
        value <= bilinear;
      end
    end

    assign first[h] = value;
  end

  // trilinear lerp
  for (genvar c = 0; c < 4; c++) begin : g_trilinear
    tex_lerp u_trilinear (
      .a        (pass_one[8*c +: 8]),
      .b        (bilinear[8*c +: 8]),
      .fraction (trilinear_fraction),
      .result   (blend[8*c +: 8])
    );
  end

  assign color = trilinear_single ? bilinear : blend;

endmodule
