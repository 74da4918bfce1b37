// FP32 multiplier with round to nearest even and flushed subnormals.
module rau_fp32_mul
  import rau_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  load,               // stage N loads with bit N-1
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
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
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // PARTIAL PRODUCTS
  // The 24 x 24 product is split by the halves of b so that each stage holds one adder tree.
  logic [35:0] low_product;
  logic [35:0] high_product;

  assign low_product = a_significand * b_significand[11:0];
  assign high_product = a_significand * b_significand[23:12];

  // STAGE 1
  logic [35:0] stage1_low_product;
  logic [35:0] stage1_high_product;
  logic [9:0]  stage1_exponent;
  logic        stage1_sign;
  logic        stage1_nan;
  logic        stage1_inf;
  logic        stage1_zero;

  always_ff @(posedge stage_clk[0]) begin
    stage1_low_product <= low_product;
    stage1_high_product <= high_product;
    stage1_exponent <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    stage1_sign <= a[31] ^ b[31];
    stage1_nan <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    stage1_inf <= a_inf | b_inf;
    stage1_zero <= a_zero | b_zero;
  end

  // SUM AND NORMALIZE
  logic [47:0] full_product;
  logic [22:0] fraction;
  logic        round_bit;
  logic        sticky;
  logic [9:0]  normalized_exponent;

  assign full_product = {12'd0, stage1_low_product} + {stage1_high_product, 12'd0};
  assign fraction = full_product[47] ? full_product[46:24] : full_product[45:23];
  assign round_bit = full_product[47] ? full_product[23] : full_product[22];
  assign sticky = full_product[21:0] != 22'd0 || (full_product[47] && full_product[22]);
  assign normalized_exponent = stage1_exponent + {9'd0, full_product[47]};

  // ROUND
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  rounded_exponent;

  assign round_up = round_bit & (fraction[0] | sticky);
  assign rounded = {1'b0, fraction} + {23'd0, round_up};
  assign rounded_exponent = normalized_exponent + {9'd0, rounded[23]};

  // PACK
  logic [31:0] result;

  always_comb begin
    if (stage1_nan) begin
      result = FP32_NAN;
    end else if (stage1_inf) begin
      result = {stage1_sign, 8'hFF, 23'd0};
    end else if (stage1_zero || rounded_exponent[9] || rounded_exponent == 10'd0) begin
      result = {stage1_sign, 31'd0};
    end else if (rounded_exponent >= 10'd255) begin
      result = {stage1_sign, 8'hFF, 23'd0};
    end else begin
      result = {stage1_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  // STAGE 2
  always_ff @(posedge stage_clk[1]) begin
    product <= result;
  end

  latency_matches: assert property (@(posedge clk) FP32_MUL_LATENCY == 2);

endmodule
