// FP32 adder with round to nearest even and flushed subnormals.
module rau_fp32_add
  import rau_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  load,               // stage N loads with bit N-1
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // STAGE CLOCKS
  logic [1:0] stage_clk;

  for (genvar stage = 0; stage < 2; stage++) begin : g_stage_gate
    rau_clock_gate u_gate (
      .clk(clk),
      .enable(load[stage] || reset),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // OPERANDS
  logic        a_zero;
  logic        b_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];

  // ORDER BY MAGNITUDE
  logic        swap;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [7:0]  difference;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic        subtract;

  assign swap = b_magnitude > a_magnitude;
  assign a_minus_b = a_magnitude[30:23] - b_magnitude[30:23];
  assign b_minus_a = b_magnitude[30:23] - a_magnitude[30:23];
  assign difference = swap ? b_minus_a : a_minus_b;
  assign larger = swap ? {b[31], b_magnitude} : {a[31], a_magnitude};
  assign smaller = swap ? a_magnitude : b_magnitude;
  assign larger_significand = {~a_zero | swap, larger[22:0]};
  assign smaller_significand = {smaller[30:23] != 8'd0, smaller[22:0]};
  assign subtract = a[31] ^ b[31];

  // ALIGN
  logic [4:0]  shift;
  logic [57:0] shifted;
  logic [26:0] aligned;

  assign shift = difference > 8'd31 ? 5'd31 : difference[4:0];
  assign shifted = {smaller_significand, 34'd0} >> shift;
  assign aligned = {shifted[57:32], shifted[31:0] != 32'd0};

  // ADD
  logic [27:0] raw_sum;

  assign raw_sum = subtract ? {1'b0, larger_significand, 3'b000} - {1'b0, aligned} : {1'b0, larger_significand, 3'b000} + {1'b0, aligned};

  // STAGE 1
  logic [27:0] stage1_sum;
  logic [7:0]  stage1_exponent;
  logic        stage1_sign;
  logic        stage1_subtract;
  logic        stage1_nan;
  logic        stage1_inf;
  logic        stage1_inf_sign;

  always_ff @(posedge stage_clk[0]) begin
    stage1_sum <= raw_sum;
    stage1_exponent <= larger[30:23];
    stage1_sign <= larger[31];
    stage1_subtract <= subtract;
    stage1_nan <= a_nan | b_nan | (a_inf & b_inf & subtract);
    stage1_inf <= a_inf | b_inf;
    stage1_inf_sign <= a_inf ? a[31] : b[31];
  end

  // NORMALIZE
  logic [4:0]  leading_zeros;
  logic [26:0] normalized;
  logic [9:0]  normalized_exponent;

  rau_fp_leading_zeros #(.WIDTH(28)) u_leading_zeros (
    .value(stage1_sum),
    .count(leading_zeros)
  );

  assign normalized = stage1_sum[26:0] << leading_zeros;
  assign normalized_exponent = {2'b00, stage1_exponent} + 10'd1 - {5'd0, leading_zeros};

  // ROUND
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  rounded_exponent;

  assign round_up = normalized[3] & (normalized[4] | normalized[2:0] != 3'd0);
  assign rounded = {1'b0, normalized[26:4]} + {23'd0, round_up};
  assign rounded_exponent = normalized_exponent + {9'd0, rounded[23]};

  // PACK
  logic [31:0] result;

  always_comb begin
    if (stage1_nan) begin
      result = FP32_NAN;
    end else if (stage1_inf) begin
      result = {stage1_inf_sign, 8'hFF, 23'd0};
    end else if (stage1_sum == 28'd0) begin
      result = {stage1_sign & ~stage1_subtract, 31'd0};
    end else if (rounded_exponent[9] || rounded_exponent == 10'd0) begin
      result = {stage1_sign, 31'd0};
    end else if (rounded_exponent >= 10'd255) begin
      result = {stage1_sign, 8'hFF, 23'd0};
    end else begin
      result = {stage1_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  // STAGE 2
  always_ff @(posedge stage_clk[1]) begin
    sum <= result;
  end

  latency_matches: assert property (@(posedge clk) FP32_ADD_LATENCY == 2);

endmodule
