// Table exp2 of a non-positive FP32 value.
module rau_exp2
  import rau_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] y
);

  assign y = '0;

endmodule
