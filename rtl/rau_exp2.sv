// Table exp2 of a non-positive FP32 value.
module rau_exp2
  import rau_pkg::*;
  import rau_tables_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [2:0]  load,               // stage N loads with bit N-1
  input  logic [31:0] x,
  output logic [31:0] y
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
  logic [16:0] table_step [0:63];

  for (genvar i = 0; i < 64; i++) begin : g_table_step
    assign table_step[i] = 17'(EXP2_TABLE[i] - EXP2_TABLE[i + 1]);
  end

  // SPECIAL INPUTS
  // The sign is ignored, so ordering the magnitude bits as an integer compares |x| with 126.0.
  logic nan;
  logic underflow;
  logic unused_sign;

  assign nan = x[30:23] == 8'hFF && x[22:0] != 23'd0;
  assign underflow = x[30:0] >= 31'h42FC_0000;
  assign unused_sign = x[31];

  // FIXED POINT
  // u = floor(|x| * 2^16) is the significand shifted right by 134 - exponent.
  logic [4:0]  shift;
  logic [22:0] u;

  assign shift = 5'(8'd134 - x[30:23]);
  assign u = x[30:23] < 8'd111 ? 23'd0 : 23'({1'b1, x[22:0]} >> shift);

  // STAGE 1
  logic [22:0] stage1_base;
  logic [16:0] stage1_step;
  logic [9:0]  stage1_fraction;
  logic [6:0]  stage1_exponent;
  logic        stage1_nan;
  logic        stage1_underflow;

  always_ff @(posedge stage_clk[0]) begin
    stage1_base <= EXP2_TABLE[{1'b0, u[15:10]}][22:0];
    stage1_step <= table_step[u[15:10]];
    stage1_fraction <= u[9:0];
    stage1_exponent <= u[22:16];
    stage1_nan <= nan;
    stage1_underflow <= underflow;
  end

  // INTERPOLATION STEP
  logic [16:0] correction;

  assign correction = 17'((27'(stage1_step * stage1_fraction) + 27'd512) >> 10);

  // STAGE 2
  logic [22:0] stage2_base;
  logic [16:0] stage2_correction;
  logic [6:0]  stage2_exponent;
  logic        stage2_nan;
  logic        stage2_underflow;

  always_ff @(posedge stage_clk[1]) begin
    stage2_base <= stage1_base;
    stage2_correction <= correction;
    stage2_exponent <= stage1_exponent;
    stage2_nan <= stage1_nan;
    stage2_underflow <= stage1_underflow;
  end

  // PACK
  // y lies in (2^22, 2^23], so its low 23 bits are zero only for 2^23, which takes the next exponent.
  logic [22:0] interpolated;
  logic [31:0] result;

  assign interpolated = stage2_base - {6'd0, stage2_correction};

  always_comb begin
    if (stage2_nan) begin
      result = FP32_NAN;
    end else if (stage2_underflow) begin
      result = 32'd0;
    end else if (!interpolated[22]) begin
      result = {1'b0, 8'd127 - {1'b0, stage2_exponent}, 23'd0};
    end else begin
      result = {1'b0, 8'd126 - {1'b0, stage2_exponent}, interpolated[21:0], 1'b0};
    end
  end

  // STAGE 3
  always_ff @(posedge stage_clk[2]) begin
    y <= result;
  end

  latency_matches: assert property (@(posedge clk) EXP2_LATENCY == 3);

endmodule
