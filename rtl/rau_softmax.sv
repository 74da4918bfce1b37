// Softmax: row maximum, exp2, E4M3 probabilities, row sum and rescale factor.
module rau_softmax
  import rau_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // SCORES
  input  logic              score_valid,
  input  logic [31:0]       score,
  input  logic [5:0]        score_query,
  input  logic              score_masked,
  input  logic              score_first,

  // ROW STATISTICS MEMORY
  output logic              stat_read_enable,
  output logic [5:0]        stat_read_address,
  input  logic [63:0]       stat_read_data,
  output logic              stat_write_enable,
  output logic [5:0]        stat_write_address,
  output logic [63:0]       stat_write_data,
  input  logic              drain_stat_read,
  input  logic [5:0]        drain_stat_address,

  // PROBABILITY VECTOR
  output logic              prob_done,
  input  logic              prob_read,
  input  logic              prob_read_half,
  input  logic [1:0]        prob_read_group,
  output logic [127:0]      prob_word,        // one cycle after prob_read

  // RESCALE FACTOR
  output logic [1:0][31:0]  alpha             // per probability half
);

  localparam int TO_EXP2 = FP32_ADD_LATENCY + FP32_MUL_LATENCY + EXP2_LATENCY;
  localparam int TO_PROB = TO_EXP2 + E4M3_ROUND_LATENCY;
  localparam int TO_SUM = FP32_MUL_LATENCY + FP32_ADD_LATENCY;
  localparam logic [5:0] LAST_KEY = 6'd63;

  // The stored maximum and sum of a query are read when its score 32 arrives.
  // An earlier read would overwrite those of the previous query while its
  // exp2 pass and row sum still use them.
  localparam logic [5:0] STAT_READ_KEY = 6'd32;

  // SCORE INPUT
  logic        input_valid;
  logic [31:0] input_score;
  logic [5:0]  input_query;
  logic        input_masked;
  logic        input_first;
  logic        input_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= score_valid;
    end
  end

  rau_clock_gate u_input_gate (
    .clk(clk),
    .enable(score_valid || reset),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_score <= score;
    input_query <= score_query;
    input_masked <= score_masked;
    input_first <= score_first;
  end

  // SCORE BUFFER
  // One buffer of 64 scores is enough: the exp2 pass starts two cycles after
  // the last score of a query and reads one entry a cycle, while the next
  // query's scores arrive at most one every four cycles.
  logic [5:0]  collect_key;
  logic [32:0] buffer [64];               // mask bit and score
  logic [63:0] buffer_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      collect_key <= 6'd0;
    end else if (input_valid) begin
      collect_key <= collect_key + 6'd1;
    end
  end

  for (genvar key = 0; key < 64; key++) begin : g_buffer
    rau_clock_gate u_gate (
      .clk(clk),
      .enable((input_valid && collect_key == key) || reset),
      .test_enable(scan_en),
      .gated_clk(buffer_clk[key])
    );

    logic [32:0] stored;

    always_ff @(posedge buffer_clk[key]) begin
      stored <= {input_masked, input_score};
    end

    assign buffer[key] = stored;
  end

  // ROW MAXIMUM
  logic [31:0] row_max;                   // over the unmasked scores so far
  logic [31:0] row_base;
  logic [31:0] row_next;
  logic        row_clk;

  assign row_base = (collect_key == 6'd0) ? FP32_NEG_INF : row_max;

  rau_fp32_max u_row_max (
    .a(row_base),
    .b(input_score),
    .max(row_next)
  );

  rau_clock_gate u_row_gate (
    .clk(clk),
    .enable(input_valid || reset),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_max <= input_masked ? row_base : row_next;
  end

  // STORED STATISTICS
  logic        stat_request;
  logic [5:0]  stat_request_address;
  logic        stat_step;                 // read cycle, forced or not
  logic        stat_capture;
  logic        stat_forced;               // first computed step
  logic [31:0] old_max;
  logic [31:0] old_sum;
  logic        old_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_request <= 1'b0;
      stat_step <= 1'b0;
      stat_capture <= 1'b0;
    end else begin
      stat_request <= input_valid && collect_key == STAT_READ_KEY && !input_first;
      stat_step <= input_valid && collect_key == STAT_READ_KEY;
      stat_capture <= stat_step;
    end
  end

  always_ff @(posedge clk) begin
    stat_request_address <= input_query;
    stat_forced <= input_first;
  end

  assign stat_read_enable = stat_request || drain_stat_read;
  assign stat_read_address = drain_stat_read ? drain_stat_address : stat_request_address;

  rau_clock_gate u_old_gate (
    .clk(clk),
    .enable(stat_capture || reset),
    .test_enable(scan_en),
    .gated_clk(old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_max <= stat_forced ? FP32_NEG_INF : stat_read_data[31:0];
    old_sum <= stat_forced ? 32'd0 : stat_read_data[63:32];
  end

  // NEW MAXIMUM
  logic        row_done;
  logic [31:0] new_max_value;
  logic [31:0] new_max;
  logic [5:0]  pass_query;
  logic        new_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_done <= 1'b0;
    end else begin
      row_done <= input_valid && collect_key == LAST_KEY;
    end
  end

  rau_fp32_max u_new_max (
    .a(old_max),
    .b(row_max),
    .max(new_max_value)
  );

  rau_clock_gate u_new_gate (
    .clk(clk),
    .enable(row_done || reset),
    .test_enable(scan_en),
    .gated_clk(new_clk)
  );

  always_ff @(posedge new_clk) begin
    new_max <= new_max_value;
    pass_query <= input_query;
  end

  // EXP2 PASS
  // Entries 0 to 63 are the keys, entry 64 is the rescale factor.
  logic        pass_active;
  logic [6:0]  pass_index;
  logic        pass_half;
  logic        operand_valid;
  logic        operand_alpha;
  logic        operand_masked;
  logic [31:0] operand;
  logic [32:0] entry;
  logic        operand_clk;

  assign entry = buffer[pass_index[5:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_active <= 1'b0;
      pass_index <= 7'd0;
      operand_valid <= 1'b0;
    end else begin
      if (row_done) begin
        pass_active <= 1'b1;
        pass_index <= 7'd0;
      end else if (pass_active) begin
        pass_index <= pass_index + 7'd1;
        if (pass_index == 7'd64) begin
          pass_active <= 1'b0;
        end
      end
      operand_valid <= pass_active;
    end
  end

  rau_clock_gate u_operand_gate (
    .clk(clk),
    .enable(pass_active || reset),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_alpha <= pass_index[6];
    operand_masked <= !pass_index[6] && entry[32];
    operand <= pass_index[6] ? old_max : entry[31:0];
  end

  logic [31:0] difference;
  logic [31:0] scaled;
  logic [31:0] power;
  logic [7:0]  rounded;

  rau_fp32_add u_subtract (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load({side_valid[1], operand_valid}),
    .a(operand),
    .b({~new_max[31], new_max[30:0]}),
    .sum(difference)
  );

  rau_fp32_mul u_scale (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load({side_valid[FP32_ADD_LATENCY+1], side_valid[FP32_ADD_LATENCY]}),
    .a(difference),
    .b(FP32_LOG2E_DIV8),
    .product(scaled)
  );

  rau_exp2 u_exp2 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load({side_valid[TO_EXP2-1], side_valid[TO_EXP2-2], side_valid[TO_EXP2-3]}),
    .x(scaled),
    .y(power)
  );

  rau_e4m3_round u_round (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(side_valid[TO_EXP2]),
    .y(power),
    .p(rounded)
  );

  // PASS SIDEBAND
  logic side_valid [1:TO_PROB];
  logic side_alpha [1:TO_PROB];
  logic side_masked [1:TO_PROB];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= TO_PROB; stage++) begin
        side_valid[stage] <= 1'b0;
      end
    end else begin
      side_valid[1] <= operand_valid;
      for (int stage = 2; stage <= TO_PROB; stage++) begin
        side_valid[stage] <= side_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    side_alpha[1] <= operand_alpha;
    side_masked[1] <= operand_masked;
    for (int stage = 2; stage <= TO_PROB; stage++) begin
      side_alpha[stage] <= side_alpha[stage-1];
      side_masked[stage] <= side_masked[stage-1];
    end
  end

  // RESCALE FACTOR
  logic       alpha_write;
  logic [1:0] alpha_clk;

  assign alpha_write = side_valid[TO_EXP2] && side_alpha[TO_EXP2];

  for (genvar half = 0; half < 2; half++) begin : g_alpha
    rau_clock_gate u_gate (
      .clk(clk),
      .enable((alpha_write && pass_half == half) || reset),
      .test_enable(scan_en),
      .gated_clk(alpha_clk[half])
    );

    // alpha is +0 when the old maximum is -infinity, first steps included.
    logic [31:0] stored;

    always_ff @(posedge alpha_clk[half]) begin
      stored <= (old_max == FP32_NEG_INF) ? 32'd0 : power;
    end

    assign alpha[half] = stored;
  end

  // PROBABILITY VECTOR
  // Each half shifts in one probability a cycle, so key k ends in entry k.
  // Probabilities are never negative, so their sign bits are not stored.
  logic        prob_write;
  logic [6:0]  probability;
  logic        sign_unused;               // E4M3 sign of a probability, always 0
  logic [447:0] prob_vector [2];
  logic [1:0]  vector_clk;

  assign prob_write = side_valid[TO_PROB] && !side_alpha[TO_PROB];
  assign probability = side_masked[TO_PROB] ? 7'h00 : rounded[6:0];
  assign sign_unused = rounded[7];

  for (genvar half = 0; half < 2; half++) begin : g_vector
    rau_clock_gate u_gate (
      .clk(clk),
      .enable((prob_write && pass_half == half) || reset),
      .test_enable(scan_en),
      .gated_clk(vector_clk[half])
    );

    logic [447:0] stored;

    always_ff @(posedge vector_clk[half]) begin
      stored <= {probability, stored[447:7]};
    end

    assign prob_vector[half] = stored;
  end

  logic word_clk;

  rau_clock_gate u_word_gate (
    .clk(clk),
    .enable(prob_read || reset),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  logic [111:0] prob_group;

  always_ff @(posedge word_clk) begin
    prob_group <= prob_vector[prob_read_half][112*prob_read_group +: 112];
  end

  for (genvar key = 0; key < 16; key++) begin : g_prob_word
    assign prob_word[8*key +: 8] = {1'b0, prob_group[7*key +: 7]};
  end

  // ROW SUM
  // p is at most 1, so its exponent field is at most 7 and the sum of 64
  // values in units of 2^-9 fits 16 bits.
  logic [15:0] row_sum;
  logic        row_sum_nan;
  logic [15:0] term;
  logic [3:0]  significand;
  logic [2:0]  exponent;
  logic        sum_clk;

  assign significand = {probability[6:3] != 4'd0, probability[2:0]};
  assign exponent = (probability[5:3] == 3'd0) ? 3'd0 : probability[5:3] - 3'd1;
  assign term = {12'd0, significand} << exponent;

  rau_clock_gate u_sum_gate (
    .clk(clk),
    .enable(prob_write || row_done || reset),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (row_done) begin
      row_sum <= 16'd0;
      row_sum_nan <= 1'b0;
    end else begin
      row_sum <= row_sum + term;
      row_sum_nan <= row_sum_nan || probability == 7'h7F;
    end
  end

  // NEW SUM
  // l_new = l_old * alpha + r, started the cycle after the last probability.
  logic        finish;
  logic        finish_side [1:TO_SUM];
  logic [31:0] row_sum_fp32;
  logic [31:0] row_sum_value;
  logic [31:0] old_scaled;
  logic [31:0] new_sum;
  logic        finish_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish <= 1'b0;
      pass_half <= 1'b0;
    end else begin
      finish <= side_valid[TO_PROB] && side_alpha[TO_PROB];
      if (finish) begin
        pass_half <= !pass_half;
      end
    end
  end

  // r is exact in FP32: the leading one of row_sum at bit b gives exponent
  // b - 9 and the bits below it the fraction.
  logic [22:0] row_sum_wide;
  logic [22:0] row_sum_fraction;

  assign row_sum_wide = {7'd0, row_sum};

  always_comb begin
    row_sum_value = 32'd0;
    row_sum_fraction = 23'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (row_sum[bit_index]) begin
        row_sum_fraction = row_sum_wide << (23 - bit_index);
        row_sum_value = {1'b0, 8'(118 + bit_index), row_sum_fraction};
      end
    end
    if (row_sum_nan) begin
      row_sum_value = FP32_NAN;
    end
  end

  rau_clock_gate u_finish_gate (
    .clk(clk),
    .enable(finish || reset),
    .test_enable(scan_en),
    .gated_clk(finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    row_sum_fp32 <= row_sum_value;
  end

  rau_fp32_mul u_old_scale (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load({finish_side[1], finish}),
    .a(old_sum),
    .b(alpha[pass_half]),
    .product(old_scaled)
  );

  rau_fp32_add u_new_sum (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load({finish_side[TO_SUM-1], finish_side[TO_SUM-2]}),
    .a(old_scaled),
    .b(row_sum_fp32),
    .sum(new_sum)
  );

  assign prob_done = finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= TO_SUM; stage++) begin
        finish_side[stage] <= 1'b0;
      end
      stat_write_enable <= 1'b0;
    end else begin
      finish_side[1] <= finish;
      for (int stage = 2; stage <= TO_SUM; stage++) begin
        finish_side[stage] <= finish_side[stage-1];
      end
      stat_write_enable <= finish_side[TO_SUM];
    end
  end

  logic write_clk;

  rau_clock_gate u_write_gate (
    .clk(clk),
    .enable(finish_side[TO_SUM] || reset),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    stat_write_address <= pass_query;
    stat_write_data <= {new_sum, new_max};
  end

  // CHECKS
  // A score must never overwrite a buffer entry that the exp2 pass has yet
  // to read.
  always_ff @(posedge clk) begin
    if (!reset && input_valid && pass_active && !pass_index[6]) begin
      score_order: assert (collect_key <= pass_index[5:0]);
    end
    if (!reset) begin
      stat_port_free: assert (!(stat_request && drain_stat_read));
    end
  end

endmodule
