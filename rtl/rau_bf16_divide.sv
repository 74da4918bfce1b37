// Pipelined FP32 division rounded once to BF16.
module rau_bf16_divide
  import rau_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [BF16_DIVIDE_LATENCY-1:0] load,  // stage N loads with bit N-1
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  output logic [15:0] quotient
);

  // Ten quotient bits (weights 2^0 to 2^-9) hold the 8-bit significand and its round bit for both
  // orders of the operands. All stages but the last carry the restoring iterations.
  localparam int QUOTIENT_BITS = 10;
  localparam int DIVIDE_STAGES = BF16_DIVIDE_LATENCY - 1;

  typedef struct packed {
    logic [24:0] remainder;
    logic [23:0] divisor;
    logic [9:0]  quotient;
    logic [9:0]  exponent;
    logic        sign;
    logic        nan;
    logic        infinity;
    logic        zero;
  } divide_state_t;

  // SPECIAL OPERANDS
  logic dividend_zero;
  logic divisor_zero;
  logic dividend_infinity;
  logic divisor_infinity;
  logic dividend_nan;
  logic divisor_nan;

  assign dividend_zero = dividend[30:23] == 8'd0;
  assign divisor_zero = divisor[30:23] == 8'd0;
  assign dividend_infinity = dividend[30:23] == 8'hFF && dividend[22:0] == 23'd0;
  assign divisor_infinity = divisor[30:23] == 8'hFF && divisor[22:0] == 23'd0;
  assign dividend_nan = dividend[30:23] == 8'hFF && dividend[22:0] != 23'd0;
  assign divisor_nan = divisor[30:23] == 8'hFF && divisor[22:0] != 23'd0;

  // STAGE CLOCKS
  logic [BF16_DIVIDE_LATENCY-1:0] stage_clk;

  for (genvar stage = 0; stage < BF16_DIVIDE_LATENCY; stage++) begin : g_stage_gate
    rau_clock_gate u_gate (
      .clk(clk),
      .enable(load[stage] || reset),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // UNPACK
  divide_state_t state [0:QUOTIENT_BITS] /* verilator split_var */;

  always_comb begin
    state[0].remainder = {2'b01, dividend[22:0]};
    state[0].divisor = {1'b1, divisor[22:0]};
    state[0].quotient = 10'd0;
    state[0].exponent = {2'b00, dividend[30:23]} - {2'b00, divisor[30:23]} + 10'd127;
    state[0].sign = dividend[31] ^ divisor[31];
    state[0].nan = dividend_nan | divisor_nan | (dividend_zero & divisor_zero) | (dividend_infinity & divisor_infinity);
    state[0].infinity = dividend_infinity | divisor_zero;
    state[0].zero = dividend_zero | divisor_infinity;
  end

  // RESTORING ITERATIONS
  // A register follows iteration i where the integer share of DIVIDE_STAGES steps up.
  for (genvar i = 0; i < QUOTIENT_BITS; i++) begin : g_iteration
    logic [24:0]   difference;
    divide_state_t next;

    // The partial remainder stays below twice the divisor, so 25 bits hold the signed difference.
    assign difference = state[i].remainder - {1'b0, state[i].divisor};

    always_comb begin
      next = state[i];
      next.quotient = {state[i].quotient[8:0], ~difference[24]};
      next.remainder = {difference[24] ? state[i].remainder[23:0] : difference[23:0], 1'b0};
    end

    localparam int STAGE = (i + 1) * DIVIDE_STAGES / QUOTIENT_BITS;

    if (STAGE != i * DIVIDE_STAGES / QUOTIENT_BITS) begin : g_stage
      always_ff @(posedge stage_clk[STAGE-1]) begin
        state[i + 1] <= next;
      end
    end else begin : g_through
      assign state[i + 1] = next;
    end
  end

  // NORMALIZE
  // A quotient below 1 takes one more bit and one less exponent.
  divide_state_t last;
  logic [23:0]   unused_divisor;
  logic [6:0]    fraction;
  logic          round_bit;
  logic          sticky;
  logic [9:0]    exponent;

  assign last = state[QUOTIENT_BITS];
  assign unused_divisor = last.divisor;
  assign fraction = last.quotient[9] ? last.quotient[8:2] : last.quotient[7:1];
  assign round_bit = last.quotient[9] ? last.quotient[1] : last.quotient[0];
  assign sticky = last.remainder != 25'd0 || (last.quotient[9] && last.quotient[0]);
  assign exponent = last.quotient[9] ? last.exponent : last.exponent - 10'd1;

  // ROUND
  logic       round_up;
  logic [7:0] rounded;
  logic [9:0] rounded_exponent;

  assign round_up = round_bit & (fraction[0] | sticky);
  assign rounded = {1'b0, fraction} + {7'd0, round_up};
  assign rounded_exponent = exponent + {9'd0, rounded[7]};

  // PACK
  logic [15:0] result;

  always_comb begin
    if (last.nan) begin
      result = BF16_NAN;
    end else if (last.infinity) begin
      result = {last.sign, 8'hFF, 7'd0};
    end else if (last.zero || rounded_exponent[9] || rounded_exponent == 10'd0) begin
      result = {last.sign, 15'd0};
    end else if (rounded_exponent >= 10'd255) begin
      result = {last.sign, 8'hFF, 7'd0};
    end else begin
      result = {last.sign, rounded_exponent[7:0], rounded[6:0]};
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge stage_clk[DIVIDE_STAGES]) begin
    quotient <= result;
  end

  latency_in_range: assert property (@(posedge clk) BF16_DIVIDE_LATENCY >= 2 && BF16_DIVIDE_LATENCY <= QUOTIENT_BITS + 1);

endmodule
