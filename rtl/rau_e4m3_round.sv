// FP32 to saturating E4M3 conversion.
module rau_e4m3_round
  import rau_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] y,
  output logic [7:0]  p
);

  assign p = '0;

endmodule
