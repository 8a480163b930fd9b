module tex_lerp (
  input  logic [7:0] a,
  input  logic [7:0] b,
  input  logic [7:0] fraction,
  output logic [7:0] result
);

  logic [15:0] sum;

  // each fraction bit weights either b or a, so a*(256-f) + b*f becomes a
  // plus eight shifted unsigned terms and needs no multiplier or subtractor
  always_comb begin
    sum = 16'd128 + 16'(a);
    for (int i = 0; i < 8; i++) begin
      sum = sum + (16'(fraction[i] ? b : a) << i);
    end
  end

  assign result = sum[15:8];

endmodule
