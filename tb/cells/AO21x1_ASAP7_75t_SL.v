module AO21x1_ASAP7_75t_SL (
  input  A1,
  input  A2,
  input  B,
  output Y
);

  assign Y = (A1 & A2) | B;

endmodule
