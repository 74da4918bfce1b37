// Combinational FP32 maximum.
module rau_fp32_max
  import rau_pkg::*;
(
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] max
);

  assign max = '0;

endmodule
