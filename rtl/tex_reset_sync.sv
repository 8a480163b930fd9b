module tex_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan drives reset straight from the pin
  // stage2 is low whenever the pin is, so this equals a mux on test_mode; the cell is
  // instantiated because synthesis built the mux with a cover term that let the raw pin
  // through in functional mode, past the case analysis on test_mode
  AO21x1_ASAP7_75t_SL u_bypass (
    .A1 (test_mode),
    .A2 (raw_rst_n),
    .B  (stage2),
    .Y  (rst_n)
  );

endmodule
