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
  // Stage N registers are loaded at the end of cycle r + N - 1 for a read in
  // cycle r, so stage 8 drives the result in cycle r + 8. Delays are slow
  // corner estimates from trial synthesis, clock to data pin, before wires.
  //   1  read strobes (the SRAM access itself)
  //   2  SRAM wire, E4M3 decode, 4x4 product, shift by 0 to 7     340 + 490 ps
  //   3  shift by whole bytes, ones' complement, sum of 4 lanes   810 ps
  //   4  sum of the group sums                                     810 ps
  //   5  43-bit accumulator                                        815 ps
  //   6  magnitude, leading zero bytes                             805 ps
  //   7  normalization, round decision, low 8 fraction bits        780 ps
  //   8  high fraction bits, exponent, NaN and zero                785 ps

  localparam int GROUP_LANES = 4;
  localparam int GROUPS = LANES / GROUP_LANES;
  localparam int ACC_W = 43;                          // fixed point, LSB 2^-18
  localparam int GROUP_W = 39;                        // four products, signed
  localparam int PARTIAL_W = GROUP_W + $clog2(GROUPS);
  localparam int MAGNITUDE_W = ACC_W - 1;
  localparam int LOW_W = 8;                           // fraction bits rounded in stage 7

  // STAGE 1
  logic [GROUPS-1:0] stage1_valid;
  logic              stage1_first;
  logic              stage1_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= '0;
    end else begin
      stage1_valid <= {GROUPS{read_valid}};
    end
  end

  always_ff @(posedge clk) begin
    stage1_first <= read_first;
    stage1_last <= read_last;
  end

  if (LANES == 16) begin : g_full_word
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(read_valid && read_upper));
      end
    end
  end

  // STAGE 2
  logic [GROUPS-1:0] stage2_valid;
  logic              stage2_first;
  logic              stage2_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= '0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
  end

  // LANE GROUPS
  // Stages 2 and 3 are built per group of four lanes, each group with its
  // own clock gates and valid copy.
  logic signed [GROUP_W-1:0] group_sum [GROUPS];
  logic [GROUPS-1:0]         group_nan;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                      stage2_clock;
    logic [14:0]               stage2_term [GROUP_LANES];
    logic [2:0][1:0]           stage2_coarse [GROUP_LANES];
    logic [2:0]                stage2_negative [GROUP_LANES];
    logic                      stage2_nan;
    logic                      stage3_clock;
    logic signed [GROUP_W-1:0] stage3_sum;
    logic                      stage3_nan;
    logic [GROUP_LANES-1:0]    lane_nan;
    logic [GROUP_W-1:0]        aligned [GROUP_LANES];
    logic [2:0]                negatives;

    rau_clock_gate u_stage2_gate (
      .clk         (clk),
      .enable      (stage1_valid[group] | reset),
      .test_enable (scan_en),
      .gated_clk   (stage2_clock)
    );

    rau_clock_gate u_stage3_gate (
      .clk         (clk),
      .enable      (stage2_valid[group] | reset),
      .test_enable (scan_en),
      .gated_clk   (stage3_clock)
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
      logic [14:0]       fine;

      // At 8 lanes each word is read twice, lower elements first. Every
      // lane has its own copy of the select to bound its fanout.
      if (LANES == 16) begin : g_select
        assign byte_a = word_a[8*ELEMENT +: 8];
        assign byte_b = word_b[8*ELEMENT +: 8];
      end else begin : g_select
        logic stage1_upper;

        always_ff @(posedge clk) begin
          stage1_upper <= read_upper;
        end

        assign byte_a = stage1_upper ? word_a[8*(ELEMENT+LANES) +: 8] : word_a[8*ELEMENT +: 8];
        assign byte_b = stage1_upper ? word_b[8*(ELEMENT+LANES) +: 8] : word_b[8*ELEMENT +: 8];
      end

      // E4M3 decode
      assign field_a = byte_a[6:3];
      assign field_b = byte_b[6:3];
      assign significand_a = {field_a != 4'd0, byte_a[2:0]};
      assign significand_b = {field_b != 4'd0, byte_b[2:0]};
      assign exponent_a = (field_a == 4'd0) ? 5'd1 : {1'b0, field_a};
      assign exponent_b = (field_b == 4'd0) ? 5'd1 : {1'b0, field_b};
      assign lane_nan[lane] = (byte_a[6:0] == 7'h7F) | (byte_b[6:0] == 7'h7F);

      // Product 2^shift x sig_a x sig_b with a shift of 0 to 28. The three
      // low shift bits are applied here, whole bytes in stage 3.
      assign shift = exponent_a + exponent_b - 5'd2;
      assign product = significand_a * significand_b;
      assign fine = {7'd0, product} << shift[2:0];

      always_ff @(posedge stage2_clock) begin
        stage2_term[lane] <= fine;
        stage2_coarse[lane] <= {3{~shift[4:3]}};
        stage2_negative[lane] <= {3{byte_a[7] ^ byte_b[7]}};
      end

      // Shift left by 8 x (3 - coarse). A negative product enters as its
      // ones' complement, and the missing one is added with the group sum.
      // Each third of the shifter has its own copy of the shift and sign.
      for (genvar slice = 0; slice < 3; slice++) begin : g_slice
        assign aligned[lane][13*slice +: 13] = {13{stage2_negative[lane][slice]}} ^ 13'(({GROUP_W'(stage2_term[lane]), 24'd0} >> 8*stage2_coarse[lane][slice]) >> 13*slice);
      end
    end

    always_ff @(posedge stage2_clock) begin
      stage2_nan <= |lane_nan;
    end

    always_comb begin
      negatives = '0;
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        negatives = negatives + 3'(stage2_negative[lane][0]);
      end
    end

    always_ff @(posedge stage3_clock) begin
      stage3_sum <= aligned[0] + aligned[1] + aligned[2] + aligned[3] + GROUP_W'(negatives);
      stage3_nan <= stage2_nan;
    end

    assign group_sum[group] = stage3_sum;
    assign group_nan[group] = stage3_nan;
  end

  // STAGE 3
  logic stage3_valid;
  logic stage3_first;
  logic stage3_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
  end

  // STAGE 4
  logic                        stage4_clock;
  logic signed [PARTIAL_W-1:0] stage4_partial;
  logic                        stage4_nan;
  logic                        stage4_valid;
  logic [1:0]                  stage4_first;
  logic                        stage4_last;
  logic signed [PARTIAL_W-1:0] partial;

  rau_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage3_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage4_clock)
  );

  always_comb begin
    partial = '0;
    for (int group = 0; group < GROUPS; group++) begin
      partial = partial + PARTIAL_W'(group_sum[group]);
    end
  end

  always_ff @(posedge stage4_clock) begin
    stage4_partial <= partial;
    stage4_nan <= |group_nan;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  // The clear of the accumulator reaches all 43 bits, so the first flag is
  // held twice.
  always_ff @(posedge clk) begin
    stage4_first <= {2{stage3_first}};
    stage4_last <= stage3_last;
  end

  // STAGE 5
  logic                    stage5_clock;
  logic signed [ACC_W-1:0] stage5_acc;
  logic [2:0]              stage5_negative;
  logic                    stage5_nan;
  logic                    stage5_done;
  logic [ACC_W-1:0]        acc_kept;
  logic [ACC_W-1:0]        acc_next;

  rau_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage4_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage5_clock)
  );

  assign acc_kept[21:0] = stage4_first[0] ? '0 : stage5_acc[21:0];
  assign acc_kept[ACC_W-1:22] = stage4_first[1] ? '0 : stage5_acc[ACC_W-1:22];

  assign acc_next = acc_kept + ACC_W'(stage4_partial);

  // The sign is held three more times for the magnitude in stage 6.
  always_ff @(posedge stage5_clock) begin
    stage5_acc <= acc_next;
    stage5_negative <= {3{acc_next[ACC_W-1]}};
    stage5_nan <= stage4_nan | (stage5_nan & !stage4_first[1]);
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
  logic [3:0][2:0]        stage6_coarse;
  logic                   stage6_negative;
  logic                   stage6_nan;
  logic                   stage6_zero;
  logic                   stage6_valid;
  logic [MAGNITUDE_W-1:0] inverted;
  logic [MAGNITUDE_W-1:0] magnitude;
  logic [47:0]            padded;
  logic [2:0]             coarse;

  rau_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (stage5_done | reset),
    .test_enable (scan_en),
    .gated_clk   (stage6_clock)
  );

  // The sum is below 2^42 in magnitude, so the top bit is the sign alone.
  assign inverted[13:0] = stage5_acc[13:0] ^ {14{stage5_negative[0]}};
  assign inverted[27:14] = stage5_acc[27:14] ^ {14{stage5_negative[1]}};
  assign inverted[41:28] = stage5_acc[41:28] ^ {14{stage5_negative[2]}};
  assign magnitude = inverted + {41'd0, stage5_negative[0]};
  assign padded = {magnitude, 6'd0};

  // Leading-zero count in bytes, top byte first
  always_comb begin
    coarse = 3'd5;
    for (int byte_index = 0; byte_index < 5; byte_index++) begin
      if (padded[8*byte_index+8 +: 8] != 8'd0) begin
        coarse = 3'(4 - byte_index);
      end
    end
  end

  always_ff @(posedge stage6_clock) begin
    stage6_magnitude <= magnitude;
    stage6_coarse <= {4{coarse}};
    stage6_negative <= stage5_negative[2];
    stage6_nan <= stage5_nan;
    stage6_zero <= stage5_acc == '0;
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
  logic [22-LOW_W:0] stage7_fraction_high;
  logic [LOW_W:0]    stage7_fraction_low;
  logic [7:0]        stage7_exponent;
  logic              stage7_negative;
  logic              stage7_nan;
  logic              stage7_zero;
  logic              stage7_valid;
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

  // Each quarter of the byte shifter has its own copy of the count.
  for (genvar slice = 0; slice < 4; slice++) begin : g_byte_shift
    assign byte_aligned[12*slice +: 12] = 12'(({stage6_magnitude, 6'd0} << {stage6_coarse[slice], 3'd0}) >> 12*slice);
  end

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
  // exponent p + 109.
  always_ff @(posedge stage7_clock) begin
    stage7_fraction_high <= normal[46:24+LOW_W];
    stage7_fraction_low <= {1'b0, normal[24+LOW_W-1:24]} + {{LOW_W{1'b0}}, round_up};
    stage7_exponent <= 8'd150 - {2'd0, stage6_coarse[0], fine};
    stage7_negative <= stage6_negative;
    stage7_nan <= stage6_nan;
    stage7_zero <= stage6_zero;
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
  logic [23-LOW_W:0] rounded_high;

  rau_clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (stage7_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage8_clock)
  );

  // The rounding increment is split between stages 7 and 8. A carry out of
  // the fraction leaves it at zero and bumps the exponent.
  assign rounded_high = {1'b0, stage7_fraction_high} + {{(23-LOW_W){1'b0}}, stage7_fraction_low[LOW_W]};

  always_ff @(posedge stage8_clock) begin
    if (stage7_nan) begin
      stage8_result <= FP32_NAN;
    end else if (stage7_zero) begin
      stage8_result <= '0;
    end else begin
      stage8_result <= {stage7_negative, stage7_exponent + {7'd0, rounded_high[23-LOW_W]}, rounded_high[22-LOW_W:0], stage7_fraction_low[LOW_W-1:0]};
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
