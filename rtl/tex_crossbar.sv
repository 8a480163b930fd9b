module tex_crossbar (
  input  logic [7:0][63:0] capture,
  input  logic [8:0][3:0]  source,
  output logic [8:0][31:0] window_texels
);

  // source {macro, half} is the index of a 32-bit word in capture
  logic [15:0][31:0] words;

  assign words = capture;

  always_comb begin
    for (int q = 0; q < 9; q++) begin
      window_texels[q] = words[source[q]];
    end
  end

endmodule
