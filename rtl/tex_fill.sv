module tex_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         l2_fill_valid,
  output logic         l2_fill_ready,
  input  logic [4:0]   l2_fill_id,
  input  logic [1:0]   l2_fill_beat,
  input  logic [511:0] l2_fill_data,
  input  logic         awaiting,

  input  logic         window_fill,
  input  logic         write_done,
  output logic         fill_pending,
  output logic         bubble,

  output logic [4:0]   fill_id,
  output logic [1:0]   fill_beat,
  output logic [511:0] fill_data,
  output logic         busy
);

  logic full;
  logic claimed;
  logic keep;

  // the register frees on the edge that writes it into the macros
  assign l2_fill_ready = ~full | write_done;

  // a beat that no pending tag waits for is taken and dropped
  assign keep = l2_fill_valid & l2_fill_ready & awaiting;

  // the merge stage sees the bubble it has just issued, so it never issues two
  assign bubble       = window_fill & full & ~claimed;
  assign fill_pending = full & ~claimed & ~window_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full    <= 1'b0;
      claimed <= 1'b0;
    end else begin
      full    <= keep | (full & ~write_done);
      claimed <= (claimed | bubble) & ~write_done;
    end
  end

  // beat register
  // every offered beat is loaded, so the fill id reaches only the full flag and never the
  // gate enable, whose clock arrives early; a dropped beat leaves the register not full
  logic beat_clk;
  logic take;

  assign take = l2_fill_valid & l2_fill_ready;

  tex_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    fill_id   <= l2_fill_id;
    fill_beat <= l2_fill_beat;
    fill_data <= l2_fill_data;
  end

  assign busy = full;

endmodule
