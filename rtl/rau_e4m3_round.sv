// FP32 to saturating E4M3 conversion.
module rau_e4m3_round
  import rau_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        load,
  input  logic [31:0] y,
  output logic [7:0]  p
);

  // STAGE CLOCK
  logic stage_clk;

  rau_clock_gate u_gate (
    .clk(clk),
    .enable(load || reset),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // SPECIAL INPUTS
  logic nan;
  logic saturate_input;
  logic zero_input;

  assign nan = y[30:23] == 8'hFF && y[22:0] != 23'd0;
  assign saturate_input = y[30:23] >= 8'd136;
  assign zero_input = y[30:23] < 8'd116;

  // ALIGN
  // Normal results keep the top 4 significand bits; below 2^-6 the subnormal step of 2^-9 shifts further.
  logic [3:0]  exponent_base;
  logic [2:0]  subnormal_shift;
  logic [28:0] aligned;

  assign exponent_base = y[30:23] >= 8'd121 ? 4'(y[30:23] - 8'd121) : 4'd0;
  assign subnormal_shift = y[30:23] >= 8'd121 ? 3'd0 : 3'(8'd121 - y[30:23]);
  assign aligned = {1'b1, y[22:0], 5'd0} >> subnormal_shift;

  // ROUND
  logic       round_up;
  logic [4:0] rounded;
  logic [7:0] code;

  assign round_up = aligned[24] & (aligned[25] | aligned[23:0] != 24'd0);
  assign rounded = {1'b0, aligned[28:25]} + {4'd0, round_up};
  assign code = {1'b0, exponent_base, 3'd0} + {3'd0, rounded};

  // PACK
  logic [7:0] result;

  always_comb begin
    if (nan) begin
      result = 8'h7F;
    end else if (zero_input) begin
      result = {y[31], 7'd0};
    end else if (saturate_input || code > 8'd126) begin
      result = {y[31], 7'd126};
    end else begin
      result = {y[31], code[6:0]};
    end
  end

  // STAGE 1
  always_ff @(posedge stage_clk) begin
    p <= result;
  end

  latency_matches: assert property (@(posedge clk) E4M3_ROUND_LATENCY == 1);

endmodule
