// Table log2 of a positive normal FP32 value.
module rau_log2
  import rau_pkg::*;
  import rau_tables_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [2:0]  load,               // stage N loads with bit N-1
  input  logic [31:0] l,
  output logic [31:0] log2_l
);

  // STAGE CLOCKS
  logic [2:0] stage_clk;

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage_gate
    rau_clock_gate u_gate (
      .clk(clk),
      .enable(load[stage] || reset),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // TABLE STEPS
  logic [18:0] table_step [0:63];

  for (genvar i = 0; i < 64; i++) begin : g_table_step
    assign table_step[i] = 19'(LOG2_TABLE[i + 1] - LOG2_TABLE[i]);
  end

  // SPECIAL INPUTS
  // Inputs outside the positive normal range follow IEEE log2: zero and subnormals give -infinity.
  logic nan;
  logic zero;
  logic infinity;

  assign nan = (l[30:23] == 8'hFF && l[22:0] != 23'd0) || (l[31] && l[30:23] != 8'd0);
  assign zero = l[30:23] == 8'd0;
  assign infinity = l[30:23] == 8'hFF;

  // STAGE 1
  logic [23:0] stage1_base;
  logic [18:0] stage1_step;
  logic [9:0]  stage1_fraction;
  logic [7:0]  stage1_exponent;
  logic        stage1_nan;
  logic        stage1_zero;
  logic        stage1_infinity;

  always_ff @(posedge stage_clk[0]) begin
    stage1_base <= LOG2_TABLE[{1'b0, l[22:17]}][23:0];
    stage1_step <= table_step[l[22:17]];
    stage1_fraction <= l[16:7];
    stage1_exponent <= l[30:23] - 8'd127;
    stage1_nan <= nan;
    stage1_zero <= zero;
    stage1_infinity <= infinity;
  end

  // INTERPOLATE
  // A negative result is formed as its one's complement: rounding with -512 instead of +512 gives
  // E * 2^24 + z - 1, whose inverse is the magnitude.
  logic        negative;
  logic [30:0] interpolated;
  logic [30:0] magnitude;

  assign negative = stage1_exponent[7];
  assign interpolated = 31'(({stage1_exponent, stage1_base, 10'd0} + 42'(stage1_step * stage1_fraction) + (negative ? -42'd512 : 42'd512)) >> 10);
  assign magnitude = negative ? ~interpolated : interpolated;

  // STAGE 2
  logic [30:0] stage2_magnitude;
  logic        stage2_negative;
  logic        stage2_nan;
  logic        stage2_zero;
  logic        stage2_infinity;

  always_ff @(posedge stage_clk[1]) begin
    stage2_magnitude <= magnitude;
    stage2_negative <= negative;
    stage2_nan <= stage1_nan;
    stage2_zero <= stage1_zero;
    stage2_infinity <= stage1_infinity;
  end

  // NORMALIZE
  logic [4:0]  leading_zeros;
  logic [29:0] normalized;

  rau_fp_leading_zeros #(.WIDTH(31)) u_leading_zeros (
    .value(stage2_magnitude),
    .count(leading_zeros)
  );

  assign normalized = stage2_magnitude[29:0] << leading_zeros;

  // ROUND
  logic        round_up;
  logic [23:0] rounded;
  logic [7:0]  rounded_exponent;

  assign round_up = normalized[6] & (normalized[7] | normalized[5:0] != 6'd0);
  assign rounded = {1'b0, normalized[29:7]} + {23'd0, round_up};
  assign rounded_exponent = 8'd133 - {3'd0, leading_zeros} + {7'd0, rounded[23]};

  // PACK
  logic [31:0] result;

  always_comb begin
    if (stage2_nan) begin
      result = FP32_NAN;
    end else if (stage2_zero) begin
      result = FP32_NEG_INF;
    end else if (stage2_infinity) begin
      result = 32'h7F80_0000;
    end else if (stage2_magnitude == 31'd0) begin
      result = 32'd0;
    end else begin
      result = {stage2_negative, rounded_exponent, rounded[22:0]};
    end
  end

  // STAGE 3
  always_ff @(posedge stage_clk[2]) begin
    log2_l <= result;
  end

  latency_matches: assert property (@(posedge clk) LOG2_LATENCY == 3);

endmodule
