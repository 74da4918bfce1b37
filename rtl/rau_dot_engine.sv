// E4M3 dot product engine with an exact fixed-point sum and one FP32 rounding.
module rau_dot_engine
  import rau_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_valid,
  input  logic         read_first,
  input  logic         read_last,
  input  logic         read_upper,
  input  logic [127:0] word_a,
  input  logic [127:0] word_b,
  output logic         result_valid,
  output logic [31:0]  result
);

  // STAGES
  // For a read in cycle r the strobes are held at edge r and stage N loads at
  // edge r + N, so the result is out in cycle r + 9.
  //   1  SRAM wire, E4M3 decode, 4x4 product, shift by 0 to 3
  //   2  shift by 0 to 28 in steps of 4, sum of 4 lanes, low 20 bits
  //   3  high group sum bits, carry-save sum of the groups
  //   4  low third of the partial sum
  //   5  accumulator in three parts with pending carries
  //   6  pending carries, magnitude
  //   7  leading zeros, normalization, round decision
  //   8  rounding increment, exponent, NaN and zero

  localparam int GROUP_LANES = 4;
  localparam int GROUPS = LANES / GROUP_LANES;
  localparam int ACC_W = 43;                          // fixed point, LSB 2^-18
  localparam int TERM_W = 11;                         // product shifted by 0 to 3
  localparam int GROUP_W = 39;                        // four products, signed
  localparam int LOW_GROUP_W = 20;                    // group sum bits resolved in stage 2
  localparam int HIGH_GROUP_W = GROUP_W - LOW_GROUP_W;
  localparam int LOW_ACC_W = 18;                      // accumulator parts
  localparam int MIDDLE_ACC_W = 18;
  localparam int UPPER_ACC_W = ACC_W - LOW_ACC_W;
  localparam int TOP_ACC_W = UPPER_ACC_W - MIDDLE_ACC_W;
  localparam int MAGNITUDE_W = ACC_W - 1;
  localparam int SLICES = 5;                          // copies of the stage 2 shift
  localparam int SLICE_W = 8;

  // READ STROBES
  logic [GROUPS-1:0] read_held_valid;
  logic              read_held_first;
  logic              read_held_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_held_valid <= '0;
    end else begin
      read_held_valid <= {GROUPS{read_valid}};
    end
  end

  always_ff @(posedge clk) begin
    read_held_first <= read_first;
    read_held_last <= read_last;
  end

  if (LANES == 16) begin : g_full_word
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(read_valid && read_upper));
      end
    end
  end

  // STAGE 1 AND 2 CONTROL
  logic [GROUPS-1:0] stage1_valid;
  logic              stage1_first;
  logic              stage1_last;
  logic              stage2_valid;
  logic              stage2_first;
  logic              stage2_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
    end else begin
      stage1_valid <= read_held_valid;
      stage2_valid <= stage1_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    stage1_first <= read_held_first;
    stage1_last <= read_held_last;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
  end

  // LANE GROUPS
  // Stages 1 and 2 are built per group of four lanes, each group with its
  // own clock gates and valid copy. Stage 2 resolves the low bits of the
  // group sum and leaves the high bits in carry-save form, modulo 2^39.
  logic [LOW_GROUP_W-1:0]  group_low [GROUPS];
  logic [1:0]              group_low_carry [GROUPS];
  logic [HIGH_GROUP_W-1:0] group_sum [GROUPS];
  logic [HIGH_GROUP_W-1:0] group_carry [GROUPS];
  logic [GROUPS-1:0]  group_nan;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                            stage1_clock;
    logic [TERM_W-1:0]               stage1_term [GROUP_LANES];
    logic [SLICES-1:0][2:0]          stage1_coarse [GROUP_LANES];
    logic [SLICES-1:0]               stage1_negative [GROUP_LANES];
    logic                            stage1_nan;
    logic                            stage2_clock;
    logic [LOW_GROUP_W-1:0]          stage2_low;
    logic [1:0]                      stage2_low_carry;
    logic [HIGH_GROUP_W-1:0]         stage2_sum;
    logic [HIGH_GROUP_W-1:0]         stage2_carry;
    logic                            stage2_nan;
    logic [GROUP_LANES-1:0]          lane_nan;
    logic [GROUP_W-1:0]              aligned [GROUP_LANES];
    logic [GROUP_W-1:0]              sum;
    logic [GROUP_W-1:0]              carry;
    logic [LOW_GROUP_W+1:0]          low;

    rau_clock_gate u_stage1_gate (
      .clk         (clk),
      .enable      (read_held_valid[group] | reset),
      .test_enable (scan_en),
      .gated_clk   (stage1_clock)
    );

    rau_clock_gate u_stage2_gate (
      .clk         (clk),
      .enable      (stage1_valid[group] | reset),
      .test_enable (scan_en),
      .gated_clk   (stage2_clock)
    );

    for (genvar lane = 0; lane < GROUP_LANES; lane++) begin : g_lane
      localparam int ELEMENT = GROUP_LANES * group + lane;
      logic [7:0]        byte_a;
      logic [7:0]        byte_b;
      logic [3:0]        field_a;
      logic [3:0]        field_b;
      logic [3:0]        significand_a;
      logic [3:0]        significand_b;
      logic [4:0]        exponent_a;
      logic [4:0]        exponent_b;
      logic [4:0]        shift;
      logic [7:0]        product;

      // At 8 lanes each word is read twice, lower elements first. Every
      // lane has its own copy of the select to bound its fanout.
      if (LANES == 16) begin : g_select
        assign byte_a = word_a[8*ELEMENT +: 8];
        assign byte_b = word_b[8*ELEMENT +: 8];
      end else begin : g_select
        logic read_held_upper;

        always_ff @(posedge clk) begin
          read_held_upper <= read_upper;
        end

        assign byte_a = read_held_upper ? word_a[8*(ELEMENT+LANES) +: 8] : word_a[8*ELEMENT +: 8];
        assign byte_b = read_held_upper ? word_b[8*(ELEMENT+LANES) +: 8] : word_b[8*ELEMENT +: 8];
      end

      // E4M3 decode
      assign field_a = byte_a[6:3];
      assign field_b = byte_b[6:3];
      assign significand_a = {field_a != 4'd0, byte_a[2:0]};
      assign significand_b = {field_b != 4'd0, byte_b[2:0]};
      assign exponent_a = (field_a == 4'd0) ? 5'd1 : {1'b0, field_a};
      assign exponent_b = (field_b == 4'd0) ? 5'd1 : {1'b0, field_b};
      assign lane_nan[lane] = (byte_a[6:0] == 7'h7F) | (byte_b[6:0] == 7'h7F);

      // Product 2^shift x sig_a x sig_b with a shift of 0 to 28. The two
      // low shift bits are applied here, the rest in stage 2.
      assign shift = exponent_a + exponent_b - 5'd2;
      assign product = significand_a * significand_b;

      always_ff @(posedge stage1_clock) begin
        stage1_term[lane] <= TERM_W'({3'd0, product} << shift[1:0]);
        stage1_coarse[lane] <= {SLICES{shift[4:2]}};
        stage1_negative[lane] <= {SLICES{byte_a[7] ^ byte_b[7]}};
      end

      // Shift by whole nibbles. A negative product enters as its ones'
      // complement, and the missing one is added in the carry-save sum. Each
      // third of the shifter has its own copy of the shift and sign.
      for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        localparam int WIDTH = (slice == SLICES - 1) ? GROUP_W - SLICE_W * (SLICES - 1) : SLICE_W;

        assign aligned[lane][SLICE_W*slice +: WIDTH] = {WIDTH{stage1_negative[lane][slice]}} ^ WIDTH'((GROUP_W'(stage1_term[lane]) << {stage1_coarse[lane][slice], 2'd0}) >> SLICE_W*slice);
      end
    end

    always_ff @(posedge stage1_clock) begin
      stage1_nan <= |lane_nan;
    end

    // Carry-save sum of the four lanes. The ones of lanes 0 and 1 fill the
    // free low bits of the carries, those of lanes 2 and 3 enter the low sum.
    always_comb begin
      sum = aligned[0];
      carry = aligned[1];
      for (int lane = 2; lane < GROUP_LANES; lane++) begin
        {sum, carry} = {sum ^ carry ^ aligned[lane], ((sum & carry) | (sum & aligned[lane]) | (carry & aligned[lane])) << 1};
        carry[0] = stage1_negative[lane-2][0];
      end
    end

    // Two low halves and two ones can carry 2 into the high half.
    assign low = (LOW_GROUP_W+2)'(sum[LOW_GROUP_W-1:0]) + (LOW_GROUP_W+2)'(carry[LOW_GROUP_W-1:0]) + (LOW_GROUP_W+2)'(stage1_negative[2][0]) + (LOW_GROUP_W+2)'(stage1_negative[3][0]);

    always_ff @(posedge stage2_clock) begin
      stage2_low <= low[LOW_GROUP_W-1:0];
      stage2_low_carry <= low[LOW_GROUP_W+1:LOW_GROUP_W];
      stage2_sum <= sum[GROUP_W-1:LOW_GROUP_W];
      stage2_carry <= carry[GROUP_W-1:LOW_GROUP_W];
      stage2_nan <= stage1_nan;
    end

    assign group_low[group] = stage2_low;
    assign group_low_carry[group] = stage2_low_carry;
    assign group_sum[group] = stage2_sum;
    assign group_carry[group] = stage2_carry;
    assign group_nan[group] = stage2_nan;
  end

  // STAGE 3
  // The group sums are completed before they are sign-extended, then added
  // across the groups in carry-save form, modulo 2^43, so the pair can be
  // split anywhere and its parts added apart.
  logic                 stage3_clock;
  logic [ACC_W-1:0]     stage3_sum;
  logic [ACC_W-1:0]     stage3_carry;
  logic                 stage3_nan;
  logic                 stage3_valid;
  logic                 stage3_first;
  logic                 stage3_last;
  logic [ACC_W-1:0]     extended [GROUPS];
  logic [ACC_W-1:0]     cross_sum;
  logic [ACC_W-1:0]     cross_carry;

  rau_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage3_clock)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_resolve
    logic [HIGH_GROUP_W-1:0]   high;
    logic signed [GROUP_W-1:0] resolved;

    assign high = group_sum[group] + group_carry[group] + HIGH_GROUP_W'(group_low_carry[group]);
    assign resolved = {high, group_low[group]};
    assign extended[group] = ACC_W'(resolved);
  end

  always_comb begin
    cross_sum = extended[0];
    cross_carry = extended[1];
    for (int group = 2; group < GROUPS; group++) begin
      {cross_sum, cross_carry} = {cross_sum ^ cross_carry ^ extended[group], ((cross_sum & cross_carry) | (cross_sum & extended[group]) | (cross_carry & extended[group])) << 1};
    end
  end

  always_ff @(posedge stage3_clock) begin
    stage3_sum <= cross_sum;
    stage3_carry <= cross_carry;
    stage3_nan <= |group_nan;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
  end

  // STAGE 4
  // Only the low third of the pair is added here. The rest and the low
  // carry go on to the accumulator.
  logic                   stage4_clock;
  logic [LOW_ACC_W-1:0]   stage4_low;
  logic                   stage4_low_carry;
  logic [UPPER_ACC_W-1:0] stage4_upper_sum;
  logic [UPPER_ACC_W-1:0] stage4_upper_carry;
  logic                   stage4_nan;
  logic                   stage4_valid;
  logic [4:0]             stage4_first;
  logic                   stage4_last;

  rau_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    {stage4_low_carry, stage4_low} <= (LOW_ACC_W+1)'(stage3_sum[LOW_ACC_W-1:0]) + (LOW_ACC_W+1)'(stage3_carry[LOW_ACC_W-1:0]);
    stage4_upper_sum <= stage3_sum[ACC_W-1:LOW_ACC_W];
    stage4_upper_carry <= stage3_carry[ACC_W-1:LOW_ACC_W];
    stage4_nan <= stage3_nan;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  // The clear of the accumulator reaches all 45 bits, so the first flag is
  // held five times.
  always_ff @(posedge clk) begin
    stage4_first <= {5{stage3_first}};
    stage4_last <= stage3_last;
  end

  // STAGE 5
  // The accumulator is kept in three parts (bits 0 to 17, 18 to 35 and 36
  // to 42) so that no carry runs further than 19 bits in one cycle. The
  // carries out of the low and middle parts are held as pending carries and
  // enter the next part one read later. The value is
  // {stage5_top, stage5_middle, stage5_low} + 2^18 stage5_pending_low +
  // 2^36 stage5_pending_middle, modulo 2^43.
  logic                   stage5_clock;
  logic [LOW_ACC_W-1:0]   stage5_low;
  logic [MIDDLE_ACC_W-1:0] stage5_middle;
  logic [TOP_ACC_W-1:0]   stage5_top;
  logic                   stage5_pending_low;
  logic                   stage5_pending_middle;
  logic                   stage5_nan;
  logic                   stage5_done;
  logic [LOW_ACC_W-1:0]   low_kept;
  logic [MIDDLE_ACC_W-1:0] middle_kept;
  logic [TOP_ACC_W-1:0]   top_kept;
  logic                   pending_low_kept;
  logic                   pending_middle_kept;
  logic [MIDDLE_ACC_W-1:0] middle_in_sum;
  logic [MIDDLE_ACC_W-1:0] middle_in_carry;
  logic [MIDDLE_ACC_W-1:0] middle_sum;
  logic [MIDDLE_ACC_W-1:0] middle_majority;
  logic [TOP_ACC_W-1:0]   top_in_sum;
  logic [TOP_ACC_W-1:0]   top_in_carry;
  logic [TOP_ACC_W-1:0]   top_sum;
  logic [TOP_ACC_W-2:0]   top_majority;

  rau_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage5_clock)
  );

  assign low_kept[8:0] = stage4_first[0] ? '0 : stage5_low[8:0];
  assign low_kept[LOW_ACC_W-1:9] = stage4_first[1] ? '0 : stage5_low[LOW_ACC_W-1:9];
  assign middle_kept[8:0] = stage4_first[2] ? '0 : stage5_middle[8:0];
  assign middle_kept[MIDDLE_ACC_W-1:9] = stage4_first[3] ? '0 : stage5_middle[MIDDLE_ACC_W-1:9];
  assign top_kept = stage4_first[4] ? '0 : stage5_top;
  assign pending_low_kept = stage5_pending_low & !stage4_first[4];
  assign pending_middle_kept = stage5_pending_middle & !stage4_first[4];

  // Carry-save sums of the middle and top parts. The low carry of stage 4
  // fills the free bottom bit of the middle carries, and the carry out of
  // the middle carry-save sum that of the top carries.
  assign middle_in_sum = stage4_upper_sum[MIDDLE_ACC_W-1:0];
  assign middle_in_carry = stage4_upper_carry[MIDDLE_ACC_W-1:0];
  assign middle_sum = middle_kept ^ middle_in_sum ^ middle_in_carry;
  assign middle_majority = (middle_kept & middle_in_sum) | (middle_kept & middle_in_carry) | (middle_in_sum & middle_in_carry);
  assign top_in_sum = stage4_upper_sum[UPPER_ACC_W-1:MIDDLE_ACC_W];
  assign top_in_carry = stage4_upper_carry[UPPER_ACC_W-1:MIDDLE_ACC_W];
  assign top_sum = top_kept ^ top_in_sum ^ top_in_carry;
  assign top_majority = (top_kept[TOP_ACC_W-2:0] & top_in_sum[TOP_ACC_W-2:0]) | (top_kept[TOP_ACC_W-2:0] & top_in_carry[TOP_ACC_W-2:0]) | (top_in_sum[TOP_ACC_W-2:0] & top_in_carry[TOP_ACC_W-2:0]);

  always_ff @(posedge stage5_clock) begin
    {stage5_pending_low, stage5_low} <= (LOW_ACC_W+1)'(low_kept) + (LOW_ACC_W+1)'(stage4_low);
    {stage5_pending_middle, stage5_middle} <= (MIDDLE_ACC_W+1)'(middle_sum) + (MIDDLE_ACC_W+1)'({middle_majority[MIDDLE_ACC_W-2:0], stage4_low_carry}) + (MIDDLE_ACC_W+1)'(pending_low_kept);
    stage5_top <= top_sum + {top_majority, middle_majority[MIDDLE_ACC_W-1]} + TOP_ACC_W'(pending_middle_kept);
    stage5_nan <= stage4_nan | (stage5_nan & !stage4_first[4]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_done <= 1'b0;
    end else begin
      stage5_done <= stage4_valid & stage4_last;
    end
  end

  // STAGE 6
  logic                   stage6_clock;
  logic [MAGNITUDE_W-1:0] stage6_magnitude;
  logic                   stage6_negative;
  logic                   stage6_nan;
  logic                   stage6_valid;
  logic [UPPER_ACC_W-1:0] upper_resolved;
  logic [ACC_W-1:0]       total;
  logic [MAGNITUDE_W-1:0] magnitude;

  rau_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (stage5_done | reset),
    .test_enable (scan_en),
    .gated_clk   (stage6_clock)
  );

  // The sum is below 2^42 in magnitude, so the top bit is the sign alone.
  assign upper_resolved = {stage5_top, stage5_middle} + {(TOP_ACC_W-1)'(0), stage5_pending_middle, (MIDDLE_ACC_W-1)'(0), stage5_pending_low};
  assign total = {upper_resolved, stage5_low};
  assign magnitude = total[ACC_W-1] ? MAGNITUDE_W'(~total[MAGNITUDE_W-1:0]) + 1'b1 : total[MAGNITUDE_W-1:0];

  always_ff @(posedge stage6_clock) begin
    stage6_magnitude <= magnitude;
    stage6_negative <= total[ACC_W-1];
    stage6_nan <= stage5_nan;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_done;
    end
  end

  // STAGE 7
  logic              stage7_clock;
  logic [22:0]       stage7_fraction;
  logic [1:0]        stage7_round;
  logic [7:0]        stage7_exponent;
  logic              stage7_negative;
  logic              stage7_nan;
  logic              stage7_zero;
  logic              stage7_valid;
  logic [47:0]       padded;
  logic [2:0]        coarse;
  logic [47:0]       byte_aligned;
  logic [2:0]        fine;
  logic [46:0]       normal;
  logic              round_up;

  rau_clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (stage6_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage7_clock)
  );

  assign padded = {stage6_magnitude, 6'd0};

  // Leading-zero count in bytes, top byte first
  always_comb begin
    coarse = 3'd5;
    for (int byte_index = 0; byte_index < 5; byte_index++) begin
      if (padded[8*byte_index+8 +: 8] != 8'd0) begin
        coarse = 3'(4 - byte_index);
      end
    end
  end

  assign byte_aligned = padded << {coarse, 3'd0};

  always_comb begin
    fine = 3'd7;
    for (int bit_index = 40; bit_index < 48; bit_index++) begin
      if (byte_aligned[bit_index]) begin
        fine = 3'(47 - bit_index);
      end
    end
  end

  // The leading one lands in bit 47 and is dropped. Fraction in bits 46:24,
  // guard bit 23, sticky below.
  assign normal = 47'(byte_aligned << fine);
  assign round_up = normal[23] & ((|normal[22:0]) | normal[24]);

  // A leading one at bit p of the sum has the value 2^(p - 18), biased
  // exponent p + 109. The rounding increment is held twice, one copy for
  // each half of the fraction.
  always_ff @(posedge stage7_clock) begin
    stage7_fraction <= normal[46:24];
    stage7_round <= {2{round_up}};
    stage7_exponent <= 8'd150 - {2'd0, coarse, fine};
    stage7_negative <= stage6_negative;
    stage7_nan <= stage6_nan;
    stage7_zero <= stage6_magnitude == '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  // STAGE 8
  logic              stage8_clock;
  logic [31:0]       stage8_result;
  logic              stage8_valid;
  logic [11:0]       rounded_low;
  logic [11:0]       rounded_high;

  rau_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (stage7_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage8_clock)
  );

  // A carry out of the fraction leaves it at zero and bumps the exponent.
  assign rounded_low = stage7_fraction[11:0] + 12'(stage7_round[0]);
  assign rounded_high = {1'b0, stage7_fraction[22:12]} + 12'(stage7_round[1] & (&stage7_fraction[11:0]));

  always_ff @(posedge stage8_clock) begin
    if (stage7_nan) begin
      stage8_result <= FP32_NAN;
    end else if (stage7_zero) begin
      stage8_result <= '0;
    end else begin
      stage8_result <= {stage7_negative, stage7_exponent + {7'd0, rounded_high[11]}, rounded_high[10:0], rounded_low};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage8_valid <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid;
    end
  end

  assign result_valid = stage8_valid;
  assign result = stage8_result;

endmodule
