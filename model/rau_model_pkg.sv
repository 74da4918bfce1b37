package rau_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [23:0] query_base, key_base, key_step, span;   // span 0 stands for 2^24
    logic [15:0] steps;
    logic        causal;
    logic [15:0] number;                                 // pass number given by the host
  } model_config_t;

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam logic [31:0] FP32_POSITIVE_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP32_NEGATIVE_INFINITY = 32'hFF80_0000;
  localparam logic [31:0] FP32_ONE_EIGHTH = 32'h3E00_0000;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;
  localparam logic [7:0] E4M3_NAN = 8'h7F;
  localparam logic [6:0] E4M3_LARGEST = 7'h7E;   // 448
  localparam int MAXIMUM_STEPS = 16384;
  localparam int MAXIMUM_GAP = 15;

  // LOOP BOUNDS
  // The bounds are variables rather than constants, so that a compiled simulator keeps the
  // loops as loops; unrolled, the model took minutes to compile.
  int queries = 64;
  int dimensions = 64;
  int keys = 64;
  int table_last = 64;
  int flits = 128;
  int words = 256;
  int elements = 16;

  // REAL HELPERS

  // Exact for exponents -1022 to 1023.
  function automatic real power_of_two(int exponent);
    logic [10:0] field;
    field = 11'(exponent + 1023);
    return $bitstoreal({1'b0, field, 52'b0});
  endfunction

  // Unbiased exponent of a nonzero normal double.
  function automatic int real_exponent(real value);
    logic [63:0] bits;
    bits = $realtobits(value);
    return int'(bits[62:52]) - 1023;
  endfunction

  function automatic real absolute(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // Round a nonnegative real below 2^52 to an integer, ties to even.
  function automatic longint round_to_integer(real value);
    real whole;
    real fraction;
    longint result;
    whole = $floor(value);
    fraction = value - whole;
    result = longint'(whole);
    if (fraction > 0.5 || (fraction == 0.5 && result[0]))
      result = result + 1;
    return result;
  endfunction

  // Round a nonzero double to a significand of the given width, ties to
  // even, with an unbounded exponent. The result is significand *
  // 2^(exponent - width + 1), significand in [2^(width-1), 2^width).
  function automatic void round_significand(real value, int width, output bit sign,
                                            output int exponent, output longint significand);
    logic [63:0] bits;
    longint full;
    longint rest;
    longint half;
    int drop;
    bits = $realtobits(value);
    sign = bits[63];
    exponent = int'(bits[62:52]) - 1023;
    full = {11'b0, 1'b1, bits[51:0]};
    drop = 53 - width;
    significand = full >>> drop;
    rest = full & ((64'sd1 <<< drop) - 1);
    half = 64'sd1 <<< (drop - 1);
    if (rest > half || (rest == half && significand[0]))
      significand = significand + 1;
    if (significand == (64'sd1 <<< width)) begin
      significand = significand >>> 1;
      exponent = exponent + 1;
    end
  endfunction

  // FP32 FORMAT

  function automatic bit fp32_is_nan(logic [31:0] bits);
    return bits[30:23] == 8'hFF && bits[22:0] != 0;
  endfunction

  function automatic bit fp32_is_infinity(logic [31:0] bits);
    return bits[30:23] == 8'hFF && bits[22:0] == 0;
  endfunction

  function automatic bit fp32_is_zero(logic [31:0] bits);
    return bits[30:0] == 0;
  endfunction

  // Finite operands only.
  function automatic real fp32_value(logic [31:0] bits);
    real magnitude;
    if (bits[30:23] == 0)
      magnitude = real'(longint'(bits[22:0])) * power_of_two(-149);
    else
      magnitude = real'(longint'({1'b1, bits[22:0]})) * power_of_two(int'(bits[30:23]) - 150);
    return bits[31] ? -magnitude : magnitude;
  endfunction

  // Round a real to FP32, ties to even. Below 2^-126 after rounding gives a
  // zero of the value's sign, 2^128 or more gives infinity. A zero value
  // gives +0, so callers settle the sign of exact zeros themselves.
  function automatic logic [31:0] fp32_round(real value);
    bit sign;
    int exponent;
    longint significand;
    if (value == 0.0)
      return FP32_POSITIVE_ZERO;
    round_significand(value, 24, sign, exponent, significand);
    if (exponent < -126)
      return {sign, 31'b0};
    if (exponent > 127)
      return {sign, 8'hFF, 23'b0};
    return {sign, 8'(exponent + 127), significand[22:0]};
  endfunction

  function automatic logic [31:0] flush_subnormal(logic [31:0] bits);
    if (bits[30:23] == 0)
      return {bits[31], 31'b0};
    return bits;
  endfunction

  // FP32 ARITHMETIC

  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    real sum;
    if (fp32_is_nan(a) || fp32_is_nan(b))
      return FP32_NAN;
    a = flush_subnormal(a);
    b = flush_subnormal(b);
    if (fp32_is_infinity(a) && fp32_is_infinity(b))
      return (a[31] != b[31]) ? FP32_NAN : a;
    if (fp32_is_infinity(a))
      return a;
    if (fp32_is_infinity(b))
      return b;
    if (fp32_is_zero(a) && fp32_is_zero(b))
      return {a[31] & b[31], 31'b0};

    // Double rounding through the double sum is harmless, since 53 >= 2 x 24 + 2.
    sum = fp32_value(a) + fp32_value(b);
    if (sum == 0.0)
      return FP32_POSITIVE_ZERO;
    return fp32_round(sum);
  endfunction

  function automatic logic [31:0] fp32_subtract(logic [31:0] a, logic [31:0] b);
    return fp32_add(a, {~b[31], b[30:0]});
  endfunction

  function automatic logic [31:0] fp32_multiply(logic [31:0] a, logic [31:0] b);
    bit sign;
    if (fp32_is_nan(a) || fp32_is_nan(b))
      return FP32_NAN;
    a = flush_subnormal(a);
    b = flush_subnormal(b);
    sign = a[31] ^ b[31];
    if ((fp32_is_infinity(a) && fp32_is_zero(b)) || (fp32_is_zero(a) && fp32_is_infinity(b)))
      return FP32_NAN;
    if (fp32_is_infinity(a) || fp32_is_infinity(b))
      return {sign, 8'hFF, 23'b0};
    if (fp32_is_zero(a) || fp32_is_zero(b))
      return {sign, 31'b0};
    return fp32_round(fp32_value(a) * fp32_value(b));
  endfunction

  // Order key with -0 just below +0.
  function automatic longint fp32_order(logic [31:0] bits);
    return bits[31] ? -longint'(bits[30:0]) - 1 : longint'(bits[30:0]);
  endfunction

  function automatic logic [31:0] fp32_maximum(logic [31:0] a, logic [31:0] b);
    if (fp32_is_nan(a) || fp32_is_nan(b))
      return FP32_NAN;
    return (fp32_order(b) > fp32_order(a)) ? b : a;
  endfunction

  // BF16 RESULT

  function automatic logic [15:0] bf16_round(real value);
    bit sign;
    int exponent;
    longint significand;
    if (value == 0.0)
      return 16'h0000;
    round_significand(value, 8, sign, exponent, significand);
    if (exponent < -126)
      return {sign, 15'b0};
    if (exponent > 127)
      return {sign, 8'hFF, 7'b0};
    return {sign, 8'(exponent + 127), significand[6:0]};
  endfunction

  // One rounding of the quotient: double division then rounding to 8 bits is
  // as good as rounding the exact quotient, since 53 >= 2 x 8 + 2.
  function automatic logic [15:0] bf16_divide(logic [31:0] dividend, logic [31:0] divisor);
    bit sign;
    if (fp32_is_nan(dividend) || fp32_is_nan(divisor))
      return BF16_NAN;
    dividend = flush_subnormal(dividend);
    divisor = flush_subnormal(divisor);
    sign = dividend[31] ^ divisor[31];
    if ((fp32_is_infinity(dividend) && fp32_is_infinity(divisor)) ||
        (fp32_is_zero(dividend) && fp32_is_zero(divisor)))
      return BF16_NAN;
    if (fp32_is_infinity(dividend) || fp32_is_zero(divisor))
      return {sign, 8'hFF, 7'b0};
    if (fp32_is_zero(dividend) || fp32_is_infinity(divisor))
      return {sign, 15'b0};
    return bf16_round(fp32_value(dividend) / fp32_value(divisor));
  endfunction

  // E4M3 FORMAT

  function automatic bit e4m3_is_nan(logic [7:0] bits);
    return bits[6:0] == 7'h7F;
  endfunction

  function automatic real e4m3_value(logic [7:0] bits);
    int exponent;
    int significand;
    real magnitude;
    exponent = (bits[6:3] == 0) ? 1 : int'(bits[6:3]);
    significand = (bits[6:3] == 0) ? int'(bits[2:0]) : 8 + int'(bits[2:0]);
    magnitude = real'(significand) * power_of_two(exponent - 10);
    return bits[7] ? -magnitude : magnitude;
  endfunction

  // FP32 to E4M3, ties to even, saturating at 448.
  function automatic logic [7:0] e4m3_round(logic [31:0] value);
    bit sign;
    real magnitude;
    int exponent;
    int quantum;
    longint count;
    int field;
    if (fp32_is_nan(value))
      return E4M3_NAN;
    sign = value[31];
    if (fp32_is_infinity(value))
      return {sign, E4M3_LARGEST};
    if (fp32_is_zero(value))
      return {sign, 7'b0};
    magnitude = fp32_value({1'b0, value[30:0]});

    // Steps of 2^-9 below 2^-6, eight steps an octave above.
    exponent = real_exponent(magnitude);
    quantum = ((exponent < -6) ? -6 : exponent) - 3;
    count = round_to_integer(magnitude * power_of_two(-quantum));
    if (quantum == -9)
      return {sign, 7'(count)};

    field = quantum + 10;
    if (count == 16) begin
      count = 8;
      field = field + 1;
    end
    if (field > 15 || (field == 15 && count == 15))
      return {sign, E4M3_LARGEST};
    return {sign, 4'(field), 3'(count - 8)};
  endfunction

  // Exact sum of 64 E4M3 products rounded once to FP32. Every partial sum is
  // a multiple of 2^-18 below 2^24, so the double sum is exact.
  function automatic logic [31:0] dot_product(const ref real a[64], const ref real b[64], input bit any_nan);
    real sum;
    if (any_nan)
      return FP32_NAN;
    sum = 0.0;
    for (int i = 0; i < 64; i++)
      sum = sum + a[i] * b[i];
    return fp32_round(sum);
  endfunction

  // SHARD AND TILE STORAGE

  class rau_model_shard;
    logic [127:0] word[256];
  endclass

  class rau_model_tile;
    logic [127:0] key_word[256];      // address 64c + k
    logic [127:0] value_word[256];    // address 4d + g
    longint       key_position;
  endclass

  // REFERENCE MODEL

  class rau_model;

    int unsigned exp2_table[65];
    int unsigned log2_table[65];
    logic [31:0] log2e_eighth;        // log2(e)/8
    logic [31:0] ln2;

    // Q shards
    logic [127:0]   shard_fill[256];
    rau_model_shard shards[$];
    int unsigned    owed_shards;      // ended passes still waiting for their shard

    // pass state
    int unsigned   pass_count;
    int unsigned   pass_number;
    bit            pass_open;
    model_config_t pass_config;
    bit            config_error;
    bit            framing;
    int unsigned   tiles_seen;
    int unsigned   steps_computed;
    int unsigned   steps_expected;    // computed steps the configuration asks for
    longint        next_key_position;
    longint        span;
    bit            have_shard;
    bit            first_done;
    rau_model_tile pending[$];

    // shard in use and running statistics
    real         query_value[64][64];
    bit          query_nan[64];
    logic [31:0] row_max[64];
    logic [31:0] row_sum[64];
    logic [31:0] output_sum[64][64];

    function new();
      for (int j = 0; j <= table_last; j++) begin
        exp2_table[j] = 32'(round_to_integer($pow(2.0, -j / 64.0) * 8388608.0));
        log2_table[j] = 32'(round_to_integer($ln(1.0 + j / 64.0) / $ln(2.0) * 16777216.0));
      end
      log2e_eighth = fp32_round(1.0 / ($ln(2.0) * 8.0));
      ln2 = fp32_round($ln(2.0));
      pass_count = 0;
      pass_number = 0;
      pass_open = 0;
      owed_shards = 0;
      steps_computed = 0;
      foreach (shard_fill[i])
        shard_fill[i] = '0;
    endfunction

    // TABLE FUNCTIONS

    function logic [31:0] exp2(logic [31:0] x);
      real magnitude;
      longint scaled;
      longint whole;
      int index;
      longint fraction;
      longint y;
      if (fp32_is_nan(x))
        return FP32_NAN;
      if (fp32_is_infinity(x))
        return FP32_POSITIVE_ZERO;
      magnitude = fp32_value({1'b0, x[30:0]});
      if (magnitude >= 126.0)
        return FP32_POSITIVE_ZERO;
      scaled = longint'($floor(magnitude * 65536.0));
      whole = scaled >>> 16;
      index = int'((scaled >>> 10) & 63);
      fraction = scaled & 1023;
      y = longint'(exp2_table[index]) -
          ((longint'(exp2_table[index]) - longint'(exp2_table[index + 1])) * fraction + 512) / 1024;
      return fp32_round(real'(y) * power_of_two(-23 - int'(whole)));
    endfunction

    // Positive normal operands only; anything else gives NaN.
    function logic [31:0] log2(logic [31:0] value);
      int exponent;
      int index;
      longint fraction;
      longint z;
      real result;
      if (value[31] || value[30:23] == 0 || value[30:23] == 8'hFF)
        return FP32_NAN;
      exponent = int'(value[30:23]) - 127;
      index = int'(value[22:17]);
      fraction = longint'(value[16:7]);
      z = longint'(log2_table[index]) +
          ((longint'(log2_table[index + 1]) - longint'(log2_table[index])) * fraction + 512) / 1024;
      result = real'(exponent) + real'(z) * power_of_two(-24);
      return fp32_round(result);
    endfunction

    function logic [31:0] log_sum_exp(logic [31:0] maximum, logic [31:0] sum);
      if (fp32_is_nan(maximum) || fp32_is_nan(sum))
        return FP32_NAN;
      return fp32_add(fp32_multiply(maximum, FP32_ONE_EIGHTH), fp32_multiply(log2(sum), ln2));
    endfunction

    // Q LOAD

    function void load_q(int index, logic [127:0] word);
      rau_model_shard shard;
      shard_fill[index] = word;
      if (index != 255)
        return;
      if (owed_shards > 0) begin
        owed_shards--;
        return;
      end
      shard = new();
      shard.word = shard_fill;
      shards.push_back(shard);
      if (pass_open)
        process_pending();
    endfunction

    // PASS CONTROL

    // A usable configuration whose number is ahead of the count shows pass
    // starts lost upstream. Each takes its number and uses up a shard before
    // this pass reads Q. A number behind the count, or too far ahead, makes
    // the configuration invalid, and the pass keeps the count's number.
    function void start_pass(model_config_t cfg, bit config_present);
      longint position;
      longint query_base;
      int unsigned gap;
      if (pass_open)
        $error("rau_model: pass %0d started before the previous pass ended", pass_count);
      pass_open = 1;
      pass_config = cfg;
      framing = 0;
      tiles_seen = 0;
      steps_computed = 0;
      steps_expected = 0;
      have_shard = 0;
      first_done = 0;
      pending.delete();

      span = (cfg.span == 0) ? (longint'(1) << 24) : longint'(cfg.span);
      config_error = !config_present || cfg.steps == 0 || int'(cfg.steps) > MAXIMUM_STEPS ||
                     longint'(cfg.key_base) >= span || longint'(cfg.key_step) > span;
      if (!config_error) begin
        gap = int'(16'(cfg.number - 16'(pass_count)));
        if (gap > MAXIMUM_GAP)
          config_error = 1;
        else
          for (int lost = 0; lost < gap; lost++) begin
            pass_count++;
            use_up_shard();
          end
      end
      pass_number = pass_count;
      pass_count++;
      next_key_position = longint'(cfg.key_base);
      if (config_error)
        return;

      position = next_key_position;
      query_base = longint'(cfg.query_base);
      for (int step = 0; step < cfg.steps; step++) begin
        if (!cfg.causal || position <= query_base + 63)
          steps_expected++;
        position = advance(position);
      end
    endfunction

    function longint advance(longint position);
      position = position + longint'(pass_config.key_step);
      if (position >= span)
        position = position - span;
      return position;
    endfunction

    function void tile(logic [255:0] key_flits[128], logic [255:0] value_flits[128]);
      rau_model_tile item;
      longint position;
      if (!pass_open || framing || config_error)
        return;

      // A tile beyond the configured steps means the pass start was lost.
      if (tiles_seen >= pass_config.steps) begin
        framing_error();
        return;
      end
      tiles_seen++;
      position = next_key_position;
      next_key_position = advance(position);
      if (pass_config.causal && position > longint'(pass_config.query_base) + 63)
        return;

      item = new();
      item.key_position = position;
      for (int i = 0; i < flits; i++) begin
        item.key_word[2 * i] = key_flits[i][127:0];
        item.key_word[2 * i + 1] = key_flits[i][255:128];
        item.value_word[2 * i] = value_flits[i][127:0];
        item.value_word[2 * i + 1] = value_flits[i][255:128];
      end
      steps_computed++;
      pending.push_back(item);
      process_pending();
    endfunction

    // The drain waits for the pass's end, so an error anywhere in the pass,
    // masked tiles after the last computed step included, makes it invalid.
    function void framing_error();
      if (!pass_open)
        return;
      framing = 1;
    endfunction

    // A pass start that takes no record, or one lost upstream, takes a pass
    // number and uses up one shard, and gives no result. One that opens no
    // pass takes no record while the short record is held.
    function void skip_pass();
      if (pass_open)
        $error("rau_model: pass %0d skipped while pass %0d is open", pass_count, pass_number);
      pass_count++;
      use_up_shard();
    endfunction

    function void use_up_shard();
      if (shards.size() > 0)
        void'(shards.pop_front());
      else
        owed_shards++;
    endfunction

    function int unsigned computed_steps();
      return steps_computed;
    endfunction

    // Tiles wait here until the pass's shard is complete, since the bench
    // may offer a tile before the last Q beat.
    function void process_pending();
      if (!have_shard) begin
        if (pending.size() == 0 || shards.size() == 0)
          return;
        take_shard(shards.pop_front());
      end
      while (pending.size() > 0)
        compute_step(pending.pop_front());
    endfunction

    function void take_shard(rau_model_shard shard);
      logic [7:0] element;
      have_shard = 1;
      for (int q = 0; q < queries; q++) begin
        query_nan[q] = 0;
        for (int d = 0; d < dimensions; d++) begin
          element = shard.word[4 * q + d / 16][8 * (d % 16) +: 8];
          query_value[q][d] = e4m3_value(element);
          query_nan[q] |= e4m3_is_nan(element);
        end
      end
    endfunction

    // STEP

    function void compute_step(rau_model_tile item);
      real key_value[64][64];         // key, dimension
      real value_value[64][64];       // dimension, key
      bit key_nan[64];
      bit value_nan[64];
      real query_row[64];
      real key_row[64];
      real probability_value[64];
      logic [31:0] score[64];
      bit masked[64];
      logic [7:0] probability[64];
      logic [7:0] element;
      logic [31:0] tile_max;
      logic [31:0] old_max;
      logic [31:0] new_max;
      logic [31:0] old_sum;
      logic [31:0] step_sum;
      logic [31:0] alpha;
      logic [31:0] product;
      real probability_total;
      bit probability_nan;
      bit first;

      // TILE DECODE
      foreach (key_nan[k]) key_nan[k] = 0;
      foreach (value_nan[d]) value_nan[d] = 0;
      for (int k = 0; k < keys; k++)
        for (int d = 0; d < dimensions; d++) begin
          element = item.key_word[64 * (d / 16) + k][8 * (d % 16) +: 8];
          key_value[k][d] = e4m3_value(element);
          key_nan[k] |= e4m3_is_nan(element);
          element = item.value_word[4 * d + k / 16][8 * (k % 16) +: 8];
          value_value[d][k] = e4m3_value(element);
          value_nan[d] |= e4m3_is_nan(element);
        end

      first = !first_done;
      first_done = 1;
      for (int q = 0; q < queries; q++) begin

        // SCORES AND MASK
        query_row = query_value[q];
        tile_max = FP32_NEGATIVE_INFINITY;
        for (int k = 0; k < keys; k++) begin
          key_row = key_value[k];
          score[k] = dot_product(query_row, key_row, query_nan[q] || key_nan[k]);
          masked[k] = pass_config.causal &&
                      item.key_position + longint'(k) > longint'(pass_config.query_base) + longint'(q);
          if (!masked[k])
            tile_max = fp32_maximum(tile_max, score[k]);
        end

        // PROBABILITIES
        old_max = first ? FP32_NEGATIVE_INFINITY : row_max[q];
        old_sum = first ? FP32_POSITIVE_ZERO : row_sum[q];
        new_max = fp32_maximum(old_max, tile_max);
        probability_total = 0.0;
        probability_nan = 0;
        for (int k = 0; k < keys; k++) begin
          if (masked[k])
            probability[k] = 8'h00;
          else
            probability[k] = e4m3_round(exp2(fp32_multiply(fp32_subtract(score[k], new_max), log2e_eighth)));
          probability_value[k] = e4m3_value(probability[k]);
          probability_nan |= e4m3_is_nan(probability[k]);
          probability_total = probability_total + probability_value[k];
        end
        step_sum = probability_nan ? FP32_NAN : fp32_round(probability_total);

        // RESCALE
        if (old_max == FP32_NEGATIVE_INFINITY)
          alpha = FP32_POSITIVE_ZERO;
        else
          alpha = exp2(fp32_multiply(fp32_subtract(old_max, new_max), log2e_eighth));
        row_max[q] = new_max;
        row_sum[q] = first ? step_sum : fp32_add(fp32_multiply(old_sum, alpha), step_sum);

        // OUTPUT ACCUMULATION
        for (int d = 0; d < dimensions; d++) begin
          product = dot_product(value_value[d], probability_value, value_nan[d] || probability_nan);
          if (first)
            output_sum[q][d] = product;
          else
            output_sum[q][d] = fp32_add(fp32_multiply(output_sum[q][d], alpha), product);
        end
      end
    endfunction

    // RESULTS

    function void end_pass(output logic [127:0] beats[529]);
      bit valid;
      bit empty;
      logic [15:0] quotient;
      logic [31:0] sum;
      foreach (beats[i])
        beats[i] = '0;
      if (!pass_open) begin
        $error("rau_model: end_pass with no pass started");
        return;
      end
      pass_open = 0;
      valid = !framing && !config_error;
      empty = valid && steps_expected == 0;
      if (valid && steps_computed < steps_expected)
        $error("rau_model: pass %0d ended after %0d of %0d computed steps without a framing error",
               pass_number, steps_computed, steps_expected);
      if (valid && steps_computed > 0 && !have_shard)
        $error("rau_model: pass %0d ended before its Q shard was loaded", pass_number);

      // Every pass uses one shard, even one that computes nothing.
      if (!have_shard)
        use_up_shard();
      pending.delete();

      beats[0][0] = valid;
      beats[0][1] = framing;
      beats[0][2] = config_error;
      beats[0][3] = empty;
      beats[0][31:16] = valid ? 16'(steps_computed) : 16'd0;
      beats[0][63:48] = 16'(pass_number);
      if (!valid)
        return;

      for (int q = 0; q < queries; q++) begin
        sum = first_done ? row_sum[q] : FP32_POSITIVE_ZERO;
        for (int d = 0; d < dimensions; d++) begin
          quotient = (sum == FP32_POSITIVE_ZERO) ? 16'h0000 : bf16_divide(output_sum[q][d], sum);
          beats[1 + 8 * q + d / 8][16 * (d % 8) +: 16] = quotient;
        end
        beats[513 + q / 4][32 * (q % 4) +: 32] =
          (sum == FP32_POSITIVE_ZERO) ? FP32_NEGATIVE_INFINITY : log_sum_exp(row_max[q], sum);
      end
    endfunction

  endclass

  // SELF-CHECK

  class rau_model_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    // Mostly normals from 2^-3 to 1.875 x 2, with some subnormals and zeros.
    function logic [7:0] operand();
      int unsigned bits;
      bits = next();
      if (bits[7:4] == 0)
        return {bits[0], 4'b0, bits[10:8]};
      return {bits[0], 4'(4 + int'(bits[15:8]) % 5), bits[18:16]};
    endfunction
  endclass

  // Test data in natural order: query or key first, then dimension.
  class rau_model_case;
    model_config_t cfg;
    bit            config_present;
    int            tiles;
    bit            late_shard;    // load Q after the tiles
    bit            in_step;       // the host's number equals the model's count
    logic [7:0]    query[64][64];
    logic [7:0]    key[4][64][64];
    logic [7:0]    value[4][64][64];

    function new(rau_model_random random, int tile_count);
      tiles = tile_count;
      config_present = 1;
      late_shard = 0;
      in_step = 1;
      cfg.number = 0;
      cfg.query_base = 0;
      cfg.key_base = 0;
      cfg.key_step = 64;
      cfg.span = 0;
      cfg.steps = 16'(tile_count);
      cfg.causal = 1;
      foreach (query[q, d])
        query[q][d] = random.operand();
      foreach (key[t, k, d]) begin
        key[t][k][d] = random.operand();
        value[t][k][d] = random.operand();
      end
    endfunction

    function void load_shard(rau_model model);
      logic [127:0] word;
      for (int i = 0; i < words; i++) begin
        for (int e = 0; e < elements; e++)
          word[8 * e +: 8] = query[i / 4][16 * (i % 4) + e];
        model.load_q(i, word);
      end
    endfunction

    function void send_tile(rau_model model, int t);
      logic [255:0] key_flits[128];
      logic [255:0] value_flits[128];
      logic [127:0] word;
      for (int half = 0; half < words; half++) begin
        // K word 64c + k, V word 4d + g
        for (int e = 0; e < elements; e++)
          word[8 * e +: 8] = key[t][half % 64][16 * (half / 64) + e];
        key_flits[half / 2][128 * (half % 2) +: 128] = word;
        for (int e = 0; e < elements; e++)
          word[8 * e +: 8] = value[t][16 * (half % 4) + e][half / 4];
        value_flits[half / 2][128 * (half % 2) +: 128] = word;
      end
      model.tile(key_flits, value_flits);
    endfunction

    function void start(rau_model model);
      if (in_step)
        cfg.number = 16'(model.pass_count);
      model.start_pass(cfg, config_present);
    endfunction

    function void run(rau_model model, output logic [127:0] beats[529]);
      if (!late_shard)
        load_shard(model);
      start(model);
      for (int t = 0; t < tiles; t++)
        send_tile(model, t);
      if (late_shard)
        load_shard(model);
      model.end_pass(beats);
    endfunction
  endclass

  function automatic real reference_e4m3(logic [7:0] bits);
    real magnitude;
    if (bits[6:3] == 0)
      magnitude = (bits[2:0] / 8.0) * $pow(2.0, -6);
    else
      magnitude = (1.0 + bits[2:0] / 8.0) * $pow(2.0, int'(bits[6:3]) - 7);
    return bits[7] ? -magnitude : magnitude;
  endfunction

  function automatic void check_bits(string name, logic [63:0] got, logic [63:0] expected,
                                     ref int unsigned checks, ref int unsigned failures);
    checks++;
    if (got !== expected) begin
      failures++;
      $display("rau_model self_check FAIL %s: got %h, expected %h", name, got, expected);
    end
  endfunction

  // Plain double attention: softmax(Q K^T / 8) V over the unmasked keys of
  // every tile, and the natural log-sum-exp of s/8.
  // Each probability is within 2^-4 of its exact weight (half an E4M3 step),
  // so the row sum and every output row move by at most that share. The mean
  // output error is held tighter, since those errors average out over the keys.
  localparam real OUTPUT_TOLERANCE = 0.0625;    // of max|V|
  localparam real MEAN_TOLERANCE = 0.00390625;  // of max|V|
  localparam real LSE_TOLERANCE = 0.0625;

  function automatic void compare_reference(string name, rau_model_case data, const ref logic [127:0] beats[529],
                                            ref int unsigned checks, ref int unsigned failures);
    real query_real[64][64];
    real key_real[4][64][64];
    real value_real[4][64][64];
    real score[4][64];
    bit unmasked[4][64];
    real weight;
    real total;
    real maximum;
    real expected[64];
    real got;
    real error;
    real largest_value;
    real worst_output;
    real worst_lse;
    real error_total;
    int error_count;
    bit any;
    longint position;
    longint span;
    logic [15:0] quotient;
    logic [31:0] lse;

    span = (data.cfg.span == 0) ? (longint'(1) << 24) : longint'(data.cfg.span);
    largest_value = 0.0;
    for (int t = 0; t < data.tiles; t++)
      for (int k = 0; k < keys; k++)
        for (int d = 0; d < dimensions; d++) begin
          key_real[t][k][d] = reference_e4m3(data.key[t][k][d]);
          value_real[t][k][d] = reference_e4m3(data.value[t][k][d]);
          if (absolute(value_real[t][k][d]) > largest_value)
            largest_value = absolute(value_real[t][k][d]);
        end
    foreach (query_real[q, d])
      query_real[q][d] = reference_e4m3(data.query[q][d]);
    worst_output = 0.0;
    worst_lse = 0.0;
    error_total = 0.0;
    error_count = 0;

    for (int q = 0; q < queries; q++) begin
      any = 0;
      maximum = 0.0;
      position = longint'(data.cfg.key_base);
      for (int t = 0; t < data.tiles; t++) begin
        for (int k = 0; k < keys; k++) begin
          score[t][k] = 0.0;
          for (int d = 0; d < dimensions; d++)
            score[t][k] += query_real[q][d] * key_real[t][k][d];
          unmasked[t][k] = !data.cfg.causal || position + longint'(k) <= longint'(data.cfg.query_base) + longint'(q);
          if (unmasked[t][k] && (!any || score[t][k] > maximum)) begin
            maximum = score[t][k];
            any = 1;
          end
        end
        position = (position + longint'(data.cfg.key_step)) % span;
      end

      if (!any) begin
        for (int d = 0; d < dimensions; d++)
          check_bits($sformatf("%s o(%0d,%0d) fully masked", name, q, d),
                     64'(beats[1 + 8 * q + d / 8][16 * (d % 8) +: 16]), 64'h0, checks, failures);
        check_bits($sformatf("%s lse(%0d) fully masked", name, q),
                   64'(beats[513 + q / 4][32 * (q % 4) +: 32]), 64'(FP32_NEGATIVE_INFINITY), checks, failures);
        continue;
      end

      total = 0.0;
      foreach (expected[d])
        expected[d] = 0.0;
      for (int t = 0; t < data.tiles; t++)
        for (int k = 0; k < keys; k++)
          if (unmasked[t][k]) begin
            weight = $exp((score[t][k] - maximum) / 8.0);
            total += weight;
            for (int d = 0; d < dimensions; d++)
              expected[d] += weight * value_real[t][k][d];
          end

      for (int d = 0; d < dimensions; d++) begin
        quotient = beats[1 + 8 * q + d / 8][16 * (d % 8) +: 16];
        got = fp32_value({quotient, 16'h0});
        error = absolute(got - expected[d] / total) / largest_value;
        error_total += error;
        error_count++;
        if (error > worst_output)
          worst_output = error;
      end
      lse = beats[513 + q / 4][32 * (q % 4) +: 32];
      error = absolute(fp32_value(lse) - (maximum / 8.0 + $ln(total)));
      if (error > worst_lse)
        worst_lse = error;
    end

    checks += 3;
    $display("rau_model self_check %s: largest output error %.5f and mean %.6f of max|V|, largest lse error %.5f",
             name, worst_output, (error_count > 0) ? error_total / error_count : 0.0, worst_lse);
    if (worst_output > OUTPUT_TOLERANCE || (error_count > 0 && error_total / error_count > MEAN_TOLERANCE) ||
        worst_lse > LSE_TOLERANCE) begin
      failures++;
      $display("rau_model self_check FAIL %s: outside the tolerance (%.4f, %.4f, %.4f)",
               name, OUTPUT_TOLERANCE, MEAN_TOLERANCE, LSE_TOLERANCE);
    end
  endfunction

  function automatic int unsigned self_check();
    rau_model model;
    rau_model_random random;
    rau_model_case data;
    logic [127:0] beats[529];
    int unsigned checks;
    int unsigned failures;
    longint unsigned digest;
    real distance;
    real exact;
    int passes;
    logic [31:0] expected_value;

    checks = 0;
    failures = 0;
    model = new();
    random = new(64'h0123_4567_89AB_CDEF);

    // CONSTANTS AND TABLES
    check_bits("log2(e)/8", 64'(model.log2e_eighth), 64'h3E38AA3B, checks, failures);
    check_bits("1.0 x log2(e)/8", 64'(fp32_multiply(32'h3F800000, model.log2e_eighth)), 64'h3E38AA3B, checks, failures);
    check_bits("ln 2", 64'(model.ln2), 64'h3F317218, checks, failures);
    check_bits("T[0]", 64'(model.exp2_table[0]), 64'd8388608, checks, failures);
    check_bits("T[1]", 64'(model.exp2_table[1]), 64'd8298246, checks, failures);
    check_bits("T[32]", 64'(model.exp2_table[32]), 64'd5931642, checks, failures);
    check_bits("T[63]", 64'(model.exp2_table[63]), 64'd4239977, checks, failures);
    check_bits("T[64]", 64'(model.exp2_table[64]), 64'd4194304, checks, failures);
    check_bits("L[0]", 64'(model.log2_table[0]), 64'd0, checks, failures);
    check_bits("L[1]", 64'(model.log2_table[1]), 64'd375270, checks, failures);
    check_bits("L[32]", 64'(model.log2_table[32]), 64'd9814042, checks, failures);
    check_bits("L[63]", 64'(model.log2_table[63]), 64'd16587377, checks, failures);
    check_bits("L[64]", 64'(model.log2_table[64]), 64'd16777216, checks, failures);

    // A table entry within about 1e-6 of a half would make the simulator's
    // $pow and $ln decide the rounding.
    distance = 1.0;
    for (int j = 0; j <= table_last; j++) begin
      exact = $pow(2.0, -j / 64.0) * 8388608.0;
      if (absolute(exact - $floor(exact) - 0.5) < distance)
        distance = absolute(exact - $floor(exact) - 0.5);
      exact = $ln(1.0 + j / 64.0) / $ln(2.0) * 16777216.0;
      if (absolute(exact - $floor(exact) - 0.5) < distance)
        distance = absolute(exact - $floor(exact) - 0.5);
    end
    checks++;
    if (distance < 1.0e-6) begin
      failures++;
      $display("rau_model self_check FAIL table entry %g from a rounding tie", distance);
    end

    // EXP2
    check_bits("exp2(+0)", 64'(model.exp2(32'h00000000)), 64'h3F800000, checks, failures);
    check_bits("exp2(-0)", 64'(model.exp2(32'h80000000)), 64'h3F800000, checks, failures);
    check_bits("exp2(-1)", 64'(model.exp2(32'hBF800000)), 64'h3F000000, checks, failures);
    check_bits("exp2(-0.5)", 64'(model.exp2(32'hBF000000)), 64'h3F3504F4, checks, failures);
    check_bits("exp2(-0.1)", 64'(model.exp2(32'hBDCCCCCD)), 64'h3F6EDC80, checks, failures);
    check_bits("exp2(-3.3)", 64'(model.exp2(32'hC0533333)), 64'h3DCFF0B8, checks, failures);
    check_bits("exp2(-125.9)", 64'(model.exp2(32'hC2FBCCCD)), 64'h00893084, checks, failures);
    check_bits("exp2(-126)", 64'(model.exp2(32'hC2FC0000)), 64'h00000000, checks, failures);
    check_bits("exp2(-inf)", 64'(model.exp2(32'hFF800000)), 64'h00000000, checks, failures);
    check_bits("exp2(NaN)", 64'(model.exp2(32'hFFC00001)), 64'h7FC00000, checks, failures);

    // E4M3
    check_bits("e4m3(2^-10)", 64'(e4m3_round(32'h3A800000)), 64'h00, checks, failures);
    check_bits("e4m3(3 x 2^-10)", 64'(e4m3_round(32'h3B400000)), 64'h02, checks, failures);
    check_bits("e4m3(2^-9)", 64'(e4m3_round(32'h3B000000)), 64'h01, checks, failures);
    check_bits("e4m3(15 x 2^-10)", 64'(e4m3_round(32'h3C700000)), 64'h08, checks, failures);
    check_bits("e4m3(0.3)", 64'(e4m3_round(32'h3E99999A)), 64'h2A, checks, failures);
    check_bits("e4m3(0.999999)", 64'(e4m3_round(32'h3F7FFFEF)), 64'h38, checks, failures);
    check_bits("e4m3(1.0625)", 64'(e4m3_round(32'h3F880000)), 64'h38, checks, failures);
    check_bits("e4m3(1.1875)", 64'(e4m3_round(32'h3F980000)), 64'h3A, checks, failures);
    check_bits("e4m3(448)", 64'(e4m3_round(32'h43E00000)), 64'h7E, checks, failures);
    check_bits("e4m3(464)", 64'(e4m3_round(32'h43E80000)), 64'h7E, checks, failures);
    check_bits("e4m3(-1e9)", 64'(e4m3_round(32'hCE6E6B28)), 64'hFE, checks, failures);
    check_bits("e4m3(+inf)", 64'(e4m3_round(32'h7F800000)), 64'h7E, checks, failures);
    check_bits("e4m3(NaN)", 64'(e4m3_round(32'h7FC00000)), 64'h7F, checks, failures);
    check_bits("e4m3(-0)", 64'(e4m3_round(32'h80000000)), 64'h80, checks, failures);
    check_bits("e4m3 value 0x01", 64'($realtobits(e4m3_value(8'h01))), 64'($realtobits(power_of_two(-9))), checks, failures);
    check_bits("e4m3 value 0x7E", 64'($realtobits(e4m3_value(8'h7E))), 64'($realtobits(448.0)), checks, failures);
    check_bits("e4m3 value 0xB8", 64'($realtobits(e4m3_value(8'hB8))), 64'($realtobits(-1.0)), checks, failures);

    // FP32
    check_bits("1 + 2^-24", 64'(fp32_add(32'h3F800000, 32'h33800000)), 64'h3F800000, checks, failures);
    check_bits("1 + 3 x 2^-24", 64'(fp32_add(32'h3F800000, 32'h34400000)), 64'h3F800002, checks, failures);
    check_bits("1 - 1", 64'(fp32_subtract(32'h3F800000, 32'h3F800000)), 64'h00000000, checks, failures);
    check_bits("-0 + -0", 64'(fp32_add(32'h80000000, 32'h80000000)), 64'h80000000, checks, failures);
    check_bits("-0 + +0", 64'(fp32_add(32'h80000000, 32'h00000000)), 64'h00000000, checks, failures);
    check_bits("subnormal + 2^-126", 64'(fp32_add(32'h00400000, 32'h00800000)), 64'h00800000, checks, failures);
    check_bits("1.5 x 2^-126 - 2^-126", 64'(fp32_subtract(32'h00C00000, 32'h00800000)), 64'h00000000, checks, failures);
    check_bits("2^-126 - 1.5 x 2^-126", 64'(fp32_subtract(32'h00800000, 32'h00C00000)), 64'h80000000, checks, failures);
    check_bits("max + max", 64'(fp32_add(32'h7F7FFFFF, 32'h7F7FFFFF)), 64'h7F800000, checks, failures);
    check_bits("inf - inf", 64'(fp32_subtract(32'h7F800000, 32'h7F800000)), 64'h7FC00000, checks, failures);
    check_bits("(1 + 2^-23)^2", 64'(fp32_multiply(32'h3F800001, 32'h3F800001)), 64'h3F800002, checks, failures);
    check_bits("3 x 1/3", 64'(fp32_multiply(32'h40400000, 32'h3EAAAAAB)), 64'h3F800000, checks, failures);
    check_bits("2^-63 x 2^-63", 64'(fp32_multiply(32'h20000000, 32'h20000000)), 64'h00800000, checks, failures);
    check_bits("-2^-64 x 2^-63", 64'(fp32_multiply(32'h9F800000, 32'h20000000)), 64'h80000000, checks, failures);
    check_bits("2^64 x 2^64", 64'(fp32_multiply(32'h5F800000, 32'h5F800000)), 64'h7F800000, checks, failures);
    check_bits("0 x inf", 64'(fp32_multiply(32'h00000000, 32'hFF800000)), 64'h7FC00000, checks, failures);
    check_bits("-1 x +0", 64'(fp32_multiply(32'hBF800000, 32'h00000000)), 64'h80000000, checks, failures);
    check_bits("max(-0, +0)", 64'(fp32_maximum(32'h80000000, 32'h00000000)), 64'h00000000, checks, failures);
    check_bits("max(+0, -0)", 64'(fp32_maximum(32'h00000000, 32'h80000000)), 64'h00000000, checks, failures);
    check_bits("max(-inf, -3)", 64'(fp32_maximum(32'hFF800000, 32'hC0400000)), 64'hC0400000, checks, failures);
    check_bits("max(NaN, 1)", 64'(fp32_maximum(32'h7FC00000, 32'h3F800000)), 64'h7FC00000, checks, failures);

    // LOG2, LOG-SUM-EXP AND DIVIDE
    check_bits("log2(1)", 64'(model.log2(32'h3F800000)), 64'h00000000, checks, failures);
    check_bits("log2(2)", 64'(model.log2(32'h40000000)), 64'h3F800000, checks, failures);
    check_bits("log2(3)", 64'(model.log2(32'h40400000)), 64'h3FCAE00D, checks, failures);
    check_bits("log2(0.75)", 64'(model.log2(32'h3F400000)), 64'hBED47FCC, checks, failures);
    check_bits("log2(10)", 64'(model.log2(32'h41200000)), 64'h40549A78, checks, failures);
    check_bits("log2(1 + 2^-23)", 64'(model.log2(32'h3F800001)), 64'h00000000, checks, failures);
    check_bits("lse(m 8, l 3)", 64'(model.log_sum_exp(32'h41000000, 32'h40400000)), 64'h40064FAA, checks, failures);
    check_bits("lse(m -5.5, l 1.75)", 64'(model.log_sum_exp(32'hC0B00000, 32'h3FE00000)), 64'hBE02F414, checks, failures);
    check_bits("1 / 3", 64'(bf16_divide(32'h3F800000, 32'h40400000)), 64'h3EAB, checks, failures);
    check_bits("-1 / 3", 64'(bf16_divide(32'hBF800000, 32'h40400000)), 64'hBEAB, checks, failures);
    check_bits("max / 1", 64'(bf16_divide(32'h7F7FFFFF, 32'h3F800000)), 64'h7F80, checks, failures);
    check_bits("2^-126 / 3", 64'(bf16_divide(32'h00800000, 32'h40400000)), 64'h0000, checks, failures);
    check_bits("2^-126 / (1 + 2^-15)", 64'(bf16_divide(32'h00800000, 32'h3F800100)), 64'h0080, checks, failures);
    check_bits("NaN / 3", 64'(bf16_divide(32'h7FC00000, 32'h40400000)), 64'h7FC0, checks, failures);

    // DOT PRODUCT
    begin
      real ones[64];
      real other[64];
      foreach (ones[i]) begin
        ones[i] = e4m3_value(8'h38);
        other[i] = 0.0;
      end
      check_bits("dot of ones", 64'(dot_product(ones, ones, 0)), 64'h42800000, checks, failures);
      other[7] = e4m3_value(8'h01);
      check_bits("dot 2^-18", 64'(dot_product(other, other, 0)), 64'h36800000, checks, failures);
      check_bits("dot NaN", 64'(dot_product(other, other, 1)), 64'h7FC00000, checks, failures);
      other[0] = e4m3_value(8'h7E);
      check_bits("dot 448^2 + 2^-18", 64'(dot_product(other, other, 0)), 64'h48440000, checks, failures);
      other[0] = 0.0;
      for (int i = 0; i < 64; i++)
        other[i] = (i < 32) ? 1.0 : -1.0;
      check_bits("dot cancelling", 64'(dot_product(other, ones, 0)), 64'h00000000, checks, failures);
    end

    $display("rau_model self_check: %0d values by hand (constants, tables, exp2, E4M3 rounding, FP32 add, multiply and max, log2, log-sum-exp, BF16 divide, dot product), %0d failures",
             checks, failures);

    // HAND PASS: ZERO SCORES, CONSTANT V
    passes = 0;
    digest = 0;
    data = new(random, 1);
    data.cfg.causal = 0;
    foreach (data.query[q, d])
      data.query[q][d] = 8'h00;
    for (int k = 0; k < keys; k++)
      for (int d = 0; d < dimensions; d++)
        data.value[0][k][d] = 8'(8'h20 + d);
    data.run(model, beats);
    check_bits("hand pass status", 64'(beats[0]), {16'd0, 16'd0, 16'd1, 16'd1}, checks, failures);
    for (int q = 0; q < queries; q++) begin
      for (int d = 0; d < dimensions; d++) begin
        expected_value = fp32_round(e4m3_value(8'(8'h20 + d)));
        check_bits($sformatf("hand pass o(%0d,%0d)", q, d), 64'(beats[1 + 8 * q + d / 8][16 * (d % 8) +: 16]),
                   64'(expected_value[31:16]), checks, failures);
      end
      check_bits($sformatf("hand pass lse(%0d)", q), 64'(beats[513 + q / 4][32 * (q % 4) +: 32]),
                 64'h40851592, checks, failures);
    end
    passes++;

    $display("rau_model self_check: pass with zero scores and constant V, outputs equal to V and lse 6 ln 2, %0d failures so far",
             failures);

    // RANDOM PASSES AGAINST DOUBLE ATTENTION
    // in order, steps none, partial, partial, all
    data = new(random, 4);
    data.cfg.query_base = 100;
    data.run(model, beats);
    check_bits("in-order status", 64'(beats[0]), {16'd1, 16'd0, 16'd3, 16'd1}, checks, failures);
    compare_reference("in-order", data, beats, checks, failures);
    foreach (beats[i]) digest = {digest[62:0], digest[63]} ^ 64'(beats[i]) ^ 64'(beats[i] >> 64);
    passes++;

    // reverse order after a wrap, steps all, partial, partial, none
    data = new(random, 4);
    data.cfg.query_base = 100;
    data.cfg.span = 256;
    data.cfg.key_base = 192;
    data.cfg.key_step = 192;
    data.run(model, beats);
    check_bits("reverse status", 64'(beats[0]), {16'd2, 16'd0, 16'd3, 16'd1}, checks, failures);
    compare_reference("reverse", data, beats, checks, failures);
    foreach (beats[i]) digest = {digest[62:0], digest[63]} ^ 64'(beats[i]) ^ 64'(beats[i] >> 64);
    passes++;

    // wrapping span, Q loaded after the tiles
    data = new(random, 4);
    data.cfg.query_base = 192;
    data.cfg.span = 256;
    data.cfg.key_base = 128;
    data.late_shard = 1;
    data.run(model, beats);
    check_bits("wrap status", 64'(beats[0]), {16'd3, 16'd0, 16'd4, 16'd1}, checks, failures);
    compare_reference("wrap", data, beats, checks, failures);
    foreach (beats[i]) digest = {digest[62:0], digest[63]} ^ 64'(beats[i]) ^ 64'(beats[i] >> 64);
    passes++;

    // non-causal
    data = new(random, 2);
    data.cfg.causal = 0;
    data.cfg.query_base = 24'h00FFC0;
    data.cfg.key_base = 24'hFFFFC0;
    data.run(model, beats);
    check_bits("non-causal status", 64'(beats[0]), {16'd4, 16'd0, 16'd2, 16'd1}, checks, failures);
    compare_reference("non-causal", data, beats, checks, failures);
    foreach (beats[i]) digest = {digest[62:0], digest[63]} ^ 64'(beats[i]) ^ 64'(beats[i] >> 64);
    passes++;

    // queries 0 to 29 see no key
    data = new(random, 1);
    data.cfg.query_base = 10;
    data.cfg.key_base = 40;
    data.run(model, beats);
    check_bits("masked rows status", 64'(beats[0]), {16'd5, 16'd0, 16'd1, 16'd1}, checks, failures);
    compare_reference("masked rows", data, beats, checks, failures);
    foreach (beats[i]) digest = {digest[62:0], digest[63]} ^ 64'(beats[i]) ^ 64'(beats[i] >> 64);
    passes++;

    $display("rau_model self_check: random passes against double attention within %.4f (largest) and %.4f (mean) of max|V| and %.4f in lse, %0d failures so far",
             OUTPUT_TOLERANCE, MEAN_TOLERANCE, LSE_TOLERANCE, failures);

    // NAN OPERANDS
    data = new(random, 1);
    data.cfg.causal = 0;
    data.query[3][17] = 8'hFF;
    data.value[0][9][5] = 8'h7F;
    data.run(model, beats);
    for (int q = 0; q < queries; q++)
      for (int d = 0; d < dimensions; d++)
        if (q == 3 || d == 5)
          check_bits($sformatf("NaN o(%0d,%0d)", q, d), 64'(beats[1 + 8 * q + d / 8][16 * (d % 8) +: 16]),
                     64'h7FC0, checks, failures);
        else if (beats[1 + 8 * q + d / 8][16 * (d % 8) + 7 +: 8] == 8'hFF) begin
          checks++;
          failures++;
          $display("rau_model self_check FAIL NaN pass o(%0d,%0d) is not finite", q, d);
        end
    check_bits("NaN lse(3)", 64'(beats[513][127:96]), 64'h7FC00000, checks, failures);
    passes++;

    // EMPTY, INVALID, MISSING AND DAMAGED PASSES
    data = new(random, 2);
    data.cfg.key_base = 64;
    data.run(model, beats);
    check_bits("empty status", 64'(beats[0]), {16'd7, 16'd0, 16'd0, 16'h0009}, checks, failures);
    check_bits("empty o(0,0)", 64'(beats[1]), 64'h0, checks, failures);
    check_bits("empty lse(63)", 64'(beats[528][127:96]), 64'hFF800000, checks, failures);
    passes++;

    data = new(random, 1);
    data.cfg.span = 100;
    data.cfg.key_step = 101;
    data.run(model, beats);
    check_bits("invalid status", 64'(beats[0]), {16'd8, 16'd0, 16'd0, 16'h0004}, checks, failures);
    check_bits("invalid lse(0)", 64'(beats[513]), 64'h0, checks, failures);
    passes++;

    // missing configuration, shard loaded after the pass ends
    data = new(random, 1);
    data.config_present = 0;
    data.late_shard = 1;
    data.run(model, beats);
    check_bits("missing status", 64'(beats[0]), {16'd9, 16'd0, 16'd0, 16'h0004}, checks, failures);
    passes++;

    data = new(random, 3);
    data.cfg.query_base = 1000;
    data.load_shard(model);
    data.start(model);
    data.send_tile(model, 0);
    model.framing_error();
    data.send_tile(model, 1);
    model.end_pass(beats);
    check_bits("framing status", 64'(beats[0]), {16'd10, 16'd0, 16'd0, 16'h0002}, checks, failures);
    check_bits("framing o(0,0)", 64'(beats[1]), 64'h0, checks, failures);
    passes++;

    // An error in the masked tile after the last computed step still makes
    // the pass invalid, since its status waits for the pass's end.
    data = new(random, 2);
    data.load_shard(model);
    data.start(model);
    data.send_tile(model, 0);
    model.framing_error();
    model.end_pass(beats);
    check_bits("late framing status", 64'(beats[0]), {16'd11, 16'd0, 16'd0, 16'h0002}, checks, failures);
    check_bits("late framing o(0,0)", 64'(beats[1]), 64'h0, checks, failures);
    passes++;

    // The next pass must take the next shard and be computed normally.
    data = new(random, 1);
    data.cfg.causal = 0;
    data.run(model, beats);
    check_bits("after framing status", 64'(beats[0]), {16'd12, 16'd0, 16'd1, 16'd1}, checks, failures);
    compare_reference("after framing", data, beats, checks, failures);
    passes++;

    // A skipped pass start leaves a gap in the numbers and uses up the shard
    // loaded for it, so the pass after it computes on its own shard.
    data = new(random, 1);
    data.load_shard(model);
    model.skip_pass();
    data = new(random, 1);
    data.cfg.causal = 0;
    data.run(model, beats);
    check_bits("after skip status", 64'(beats[0]), {16'd14, 16'd0, 16'd1, 16'd1}, checks, failures);
    compare_reference("after skip", data, beats, checks, failures);
    passes++;

    // A skip before its shard is loaded takes the next shard to arrive.
    model.skip_pass();
    data = new(random, 1);
    data.load_shard(model);
    data = new(random, 1);
    data.cfg.causal = 0;
    data.run(model, beats);
    check_bits("after early skip status", 64'(beats[0]), {16'd16, 16'd0, 16'd1, 16'd1}, checks, failures);
    compare_reference("after early skip", data, beats, checks, failures);
    passes++;

    // PASS NUMBERS FROM THE HOST
    // Pass start 17 is lost upstream, so the next configuration carries 18
    // while the count is 17. Number 17 is a gap and its shard is used up.
    data = new(random, 1);
    data.load_shard(model);
    data = new(random, 1);
    data.cfg.causal = 0;
    data.in_step = 0;
    data.cfg.number = 18;
    data.run(model, beats);
    check_bits("gap of 1 status", 64'(beats[0]), {16'd18, 16'd0, 16'd1, 16'd1}, checks, failures);
    compare_reference("gap of 1", data, beats, checks, failures);
    passes++;

    // The widest gap, 15 starts lost after 18
    for (int lost = 0; lost < 15; lost++) begin
      data = new(random, 1);
      data.load_shard(model);
    end
    data = new(random, 2);
    data.cfg.causal = 0;
    data.in_step = 0;
    data.cfg.number = 34;
    data.run(model, beats);
    check_bits("gap of 15 status", 64'(beats[0]), {16'd34, 16'd0, 16'd2, 16'd1}, checks, failures);
    compare_reference("gap of 15", data, beats, checks, failures);
    passes++;

    // A gap of 16, and a number behind the count, make the configuration
    // invalid under the count's number
    data = new(random, 1);
    data.in_step = 0;
    data.cfg.number = 51;
    data.run(model, beats);
    check_bits("gap of 16 status", 64'(beats[0]), {16'd35, 16'd0, 16'd0, 16'h0004}, checks, failures);
    passes++;

    data = new(random, 1);
    data.in_step = 0;
    data.cfg.number = 35;
    data.run(model, beats);
    check_bits("number behind status", 64'(beats[0]), {16'd36, 16'd0, 16'd0, 16'h0004}, checks, failures);
    passes++;

    data = new(random, 1);
    data.cfg.causal = 0;
    data.run(model, beats);
    check_bits("after number behind status", 64'(beats[0]), {16'd37, 16'd0, 16'd1, 16'd1}, checks, failures);
    compare_reference("after number behind", data, beats, checks, failures);
    passes++;

    $display("rau_model self_check: NaN, empty, invalid, missing-configuration, framing-error and skipped passes, pass number gaps, status beats and shard order");
    $display("rau_model self_check: %0d passes, %0d checks, %0d failures, digest %h", passes, checks, failures, digest);
    return failures;
  endfunction

endpackage
