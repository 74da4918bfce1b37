// Table log2 of a positive normal FP32 value.
module rau_log2
  import rau_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] l,
  output logic [31:0] log2_l
);

  assign log2_l = '0;

endmodule
