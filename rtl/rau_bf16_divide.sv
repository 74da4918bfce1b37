// Pipelined FP32 division rounded once to BF16.
module rau_bf16_divide
  import rau_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  output logic [15:0] quotient
);

  assign quotient = '0;

endmodule
