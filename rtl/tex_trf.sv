module tex_trf
  import tex_pkg::*;
#(
  parameter int TRF_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   test_en,

  input  logic                   texel_valid,
  input  logic [ENTRY_W-1:0]     texel_entry,
  input  logic [15:0]            texel_write,
  input  logic [15:0][3:0]       texel_position,
  input  logic [8:0][31:0]       texel_data,

  input  logic                   result_valid,
  input  logic [ENTRY_W-1:0]     result_entry,
  input  logic                   result_half,
  input  logic [1:0][31:0]       result_data,

  input  logic [ENTRY_W-1:0]     read_entry,
  input  logic                   read_half,
  output logic [1:0][127:0]      read_texels,
  output logic [127:0]           read_results
);

  logic [31:0]         texel  [TRF_DEPTH][16];
  logic [31:0]         result [TRF_DEPTH][4];
  logic [15:0][31:0]   slot_data;
  logic [TRF_DEPTH-1:0] texel_select;
  logic [TRF_DEPTH-1:0] result_select;
  logic [TRF_DEPTH-1:0] read_select;

  // slot write muxes, shared by all entries
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      slot_data[t] = texel_data[texel_position[t]];
    end
  end

  // entry decode
  always_comb begin
    for (int e = 0; e < TRF_DEPTH; e++) begin
      texel_select[e]  = texel_valid && texel_entry == ENTRY_W'(e);
      result_select[e] = result_valid && result_entry == ENTRY_W'(e);
      read_select[e]   = read_entry == ENTRY_W'(e);
    end
  end

  // storage
  for (genvar e = 0; e < TRF_DEPTH; e++) begin : g_entry
    for (genvar t = 0; t < 16; t++) begin : g_texel
      logic        gated_clk;
      logic [31:0] value;

      tex_clock_gate u_gate (
        .clk         (clk),
        .enable      (texel_select[e] & texel_write[t]),
        .test_enable (test_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= slot_data[t];
      end

      assign texel[e][t] = value;
    end

    for (genvar p = 0; p < 4; p++) begin : g_result
      logic        gated_clk;
      logic [31:0] value;

      tex_clock_gate u_gate (
        .clk         (clk),
        .enable      (result_select[e] & (result_half == p[1])),
        .test_enable (test_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= result_data[p % 2];
      end

      assign result[e][p] = value;
    end
  end

  // lane reads
  // lane l reads pixel 2*half + l, whose texel k sits in slot 8*half + 4*l + k
  always_comb begin
    read_texels  = '0;
    read_results = '0;
    for (int e = 0; e < TRF_DEPTH; e++) begin
      for (int l = 0; l < 2; l++) begin
        for (int k = 0; k < 4; k++) begin
          read_texels[l][32*k +: 32] |= {32{read_select[e] & ~read_half}} & texel[e][4*l + k];
          read_texels[l][32*k +: 32] |= {32{read_select[e] & read_half}} & texel[e][8 + 4*l + k];
        end
      end
      for (int p = 0; p < 4; p++) begin
        read_results[32*p +: 32] |= {32{read_select[e]}} & result[e][p];
      end
    end
  end

endmodule
