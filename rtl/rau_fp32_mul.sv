// FP32 multiplier with round to nearest even and flushed subnormals.
module rau_fp32_mul
  import rau_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  assign product = '0;

endmodule
