// Combinational FP32 maximum.
module rau_fp32_max
  import rau_pkg::*;
(
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] max
);

  logic a_nan;
  logic b_nan;
  logic b_greater;

  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;

  // ORDER
  // Sign and magnitude order, with -0 below +0.
  always_comb begin
    case ({a[31], b[31]})
      2'b00: b_greater = b[30:0] > a[30:0];
      2'b01: b_greater = 1'b0;
      2'b10: b_greater = 1'b1;
      default: b_greater = b[30:0] < a[30:0];
    endcase
  end

  assign max = a_nan || b_nan ? FP32_NAN : b_greater ? b : a;

endmodule
