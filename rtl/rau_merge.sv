// Merge and drain: O rescale and add, final divide and log-sum-exp, result beats.
module rau_merge
  import rau_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // PV RESULTS
  input  logic              pv_valid,
  input  logic [31:0]       pv,
  input  logic [5:0]        pv_query,
  input  logic              pv_half,
  input  logic              pv_first,
  input  logic [1:0][31:0]  alpha,

  // O MEMORIES
  output logic              o_lo_enable,
  output logic              o_lo_write,
  output logic [7:0]        o_lo_address,
  output logic [255:0]      o_lo_write_data,
  input  logic [255:0]      o_lo_read_data,
  output logic              o_hi_enable,
  output logic              o_hi_write,
  output logic [7:0]        o_hi_address,
  output logic [255:0]      o_hi_write_data,
  input  logic [255:0]      o_hi_read_data,

  // ROW STATISTICS READ
  output logic              drain_stat_read,
  output logic [5:0]        drain_stat_address,
  input  logic [63:0]       stat_read_data,

  // DRAIN CONTROL
  input  logic              drain_start,
  input  logic [63:0]       drain_status,
  output logic              drain_read_done,
  output logic              drain_done,

  // HOST PORT
  output logic              result_valid,
  output logic [127:0]      result_data,
  input  logic              result_ready
);

  localparam int O_WAIT = 3;                         // PV arrival to O word
  localparam int TO_ADD = O_WAIT + 1 + FP32_MUL_LATENCY;
  localparam int TO_QUOTIENT = BF16_DIVIDE_LATENCY + 1;
  localparam int TO_LAND = TO_ADD + FP32_ADD_LATENCY;
  localparam int LSE_LATENCY = LOG2_LATENCY + FP32_MUL_LATENCY + FP32_ADD_LATENCY;
  localparam int SLOTS = 3;
  localparam logic [31:0] FP32_NEG_ZERO = 32'h8000_0000;

  // PV INPUT
  logic        input_valid;
  logic [31:0] input_pv;
  logic [5:0]  input_query;
  logic        input_half;
  logic        input_first;
  logic [5:0]  input_dim;
  logic        input_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_dim <= 6'd63;
    end else begin
      input_valid <= pv_valid;
      if (pv_valid) begin
        input_dim <= input_dim + 6'd1;
      end
    end
  end

  rau_clock_gate u_input_gate (
    .clk(clk),
    .enable(pv_valid || reset),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_pv <= pv;
    input_query <= pv_query;
    input_half <= pv_half;
    input_first <= pv_first;
  end

  // UPDATE SIDEBAND
  // Dimension d lives in element d[2:0] of word 4q + d[4:3], in the hi
  // memory when d[5] is set.
  logic        update_valid [1:TO_LAND];
  logic [5:0]  update_dim [0:TO_LAND];      // 0 is the input register
  logic [5:0]  update_query [0:TO_LAND];
  logic        update_half [0:TO_LAND];
  logic        update_first [0:TO_LAND];
  logic [31:0] update_pv [0:TO_ADD];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= TO_LAND; stage++) begin
        update_valid[stage] <= 1'b0;
      end
    end else begin
      update_valid[1] <= input_valid;
      for (int stage = 2; stage <= TO_LAND; stage++) begin
        update_valid[stage] <= update_valid[stage-1];
      end
    end
  end

  assign update_dim[0] = input_dim;
  assign update_query[0] = input_query;
  assign update_half[0] = input_half;
  assign update_first[0] = input_first;
  assign update_pv[0] = input_pv;

  // Stage N of the sideband loads only behind a valid update in stage N - 1.
  for (genvar stage = 1; stage <= TO_LAND; stage++) begin : g_update
    logic       stage_valid;
    logic       update_clk;
    logic [5:0] dim;
    logic [5:0] query;
    logic       half;
    logic       first;

    if (stage == 1) begin : g_first
      assign stage_valid = input_valid;
    end else begin : g_next
      assign stage_valid = update_valid[stage-1];
    end

    rau_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid || reset),
      .test_enable(scan_en),
      .gated_clk(update_clk)
    );

    always_ff @(posedge update_clk) begin
      dim <= update_dim[stage-1];
      query <= update_query[stage-1];
      half <= update_half[stage-1];
      first <= update_first[stage-1];
    end

    assign update_dim[stage] = dim;
    assign update_query[stage] = query;
    assign update_half[stage] = half;
    assign update_first[stage] = first;

    if (stage <= TO_ADD) begin : g_pv
      logic [31:0] pv_value;

      always_ff @(posedge update_clk) begin
        pv_value <= update_pv[stage-1];
      end

      assign update_pv[stage] = pv_value;
    end
  end

  // O WORD
  // One register takes the read word for the update and for the drain, which
  // never overlap.
  logic         read_update;
  logic         read_drain;
  logic         read_now;
  logic         read_hi;
  logic [7:0]   read_address;
  logic         read_issued;              // SRAM read in this cycle
  logic         read_issued_hi;
  logic         read_returned;            // read data on the macro outputs
  logic         read_returned_hi;
  logic [255:0] o_word;
  logic         word_clk;

  rau_clock_gate u_word_gate (
    .clk(clk),
    .enable(read_returned || reset),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    o_word <= read_returned_hi ? o_hi_read_data : o_lo_read_data;
  end

  // RESCALE AND ADD
  // The first computed step adds pv to -0 instead of the product, which
  // gives pv exactly: pv is never subnormal and its NaN is canonical.
  logic [31:0] old_element;
  logic [31:0] old_alpha;
  logic [31:0] scaled;
  logic [31:0] addend;
  logic [31:0] merged;
  logic        element_clk;

  rau_clock_gate u_element_gate (
    .clk(clk),
    .enable(update_valid[O_WAIT] || reset),
    .test_enable(scan_en),
    .gated_clk(element_clk)
  );

  always_ff @(posedge element_clk) begin
    old_element <= o_word[32*update_dim[O_WAIT][2:0] +: 32];
    old_alpha <= alpha[update_half[O_WAIT]];
  end

  rau_fp32_mul u_rescale (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load({update_valid[TO_ADD-1], update_valid[TO_ADD-2]}),
    .a(old_element),
    .b(old_alpha),
    .product(scaled)
  );

  assign addend = update_first[TO_ADD] ? FP32_NEG_ZERO : scaled;

  rau_fp32_add u_accumulate (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load({update_valid[TO_LAND-1], update_valid[TO_LAND-2]}),
    .a(addend),
    .b(update_pv[TO_ADD]),
    .sum(merged)
  );

  // NEW WORD
  // Elements shift in from the top, so element 0 ends in bits [31:0]. A
  // completed word waits one cycle for the port when a read takes it.
  logic         land;
  logic         land_last;
  logic [255:0] o_new;
  logic         write_pending;
  logic         write_hi;
  logic [7:0]   write_address;
  logic         write_now;
  logic         new_clk;

  assign land = update_valid[TO_LAND];
  assign land_last = land && update_dim[TO_LAND][2:0] == 3'd7;
  assign write_now = write_pending && !read_now;

  rau_clock_gate u_new_gate (
    .clk(clk),
    .enable(land || reset),
    .test_enable(scan_en),
    .gated_clk(new_clk)
  );

  always_ff @(posedge new_clk) begin
    o_new <= {merged, o_new[255:32]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (land_last) begin
      write_pending <= 1'b1;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end
  end

  logic write_clk;

  rau_clock_gate u_write_gate (
    .clk(clk),
    .enable(land_last || reset),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_hi <= update_dim[TO_LAND][5];
    write_address <= {update_query[TO_LAND], update_dim[TO_LAND][4:3]};
  end

  assign o_lo_write_data = o_new;
  assign o_hi_write_data = o_new;

  // UPDATE READ
  logic update_busy;

  assign read_update = input_valid && input_dim[2:0] == 3'd0 && !input_first;

  always_comb begin
    update_busy = write_pending || input_valid;
    for (int stage = 1; stage <= TO_LAND; stage++) begin
      update_busy = update_busy || update_valid[stage];
    end
  end

  // DRAIN SEQUENCE
  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_STATUS,
    DRAIN_OUTPUT,
    DRAIN_LSE
  } drain_phase_t;

  drain_phase_t drain_phase;
  logic         drain_invalid;
  logic         drain_empty;
  logic         drain_reads;
  logic [5:0]   out_query;
  logic [2:0]   out_word;
  logic [2:0]   out_element;
  logic [3:0]   lse_group;
  logic [1:0]   lse_element;
  logic [1:0]   alloc_slot;
  logic [1:0]   head_slot;
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_full;
  logic [SLOTS-1:0] slot_final;
  logic         slot_free;
  logic         head_final;
  logic         status_load;
  logic         out_issue;
  logic         lse_issue;
  logic         issue_last;               // last element of a beat
  logic         final_issue;
  logic         beat_taken;
  logic         beat_first;               // first element of a beat
  logic [1:0]   beat_slot;
  logic         drain_clk;

  assign beat_first = (out_issue && out_element == 3'd0) || (lse_issue && lse_element == 2'd0);
  always_comb begin
    slot_free = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (alloc_slot == 2'(slot)) begin
        slot_free = !slot_busy[slot];
      end
    end
  end
  assign status_load = drain_phase == DRAIN_STATUS && slot_free;
  assign out_issue = drain_phase == DRAIN_OUTPUT && (out_element != 3'd0 || (slot_free && !update_busy));
  assign lse_issue = drain_phase == DRAIN_LSE && (lse_element != 2'd0 || slot_free);
  assign issue_last = (out_issue && out_element == 3'd7) || (lse_issue && lse_element == 2'd3);
  assign final_issue = lse_issue && lse_group == 4'd15 && lse_element == 2'd3;
  assign drain_reads = !drain_invalid && !drain_empty;
  assign read_drain = out_issue && out_element == 3'd0 && drain_reads;
  assign read_now = read_update || read_drain;
  assign beat_taken = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_phase <= DRAIN_IDLE;
      alloc_slot <= 2'd0;
      drain_read_done <= 1'b0;
    end else begin
      drain_read_done <= (drain_start && drain_status[3:1] != 3'd0) || (final_issue && drain_reads);
      case (drain_phase)
        DRAIN_IDLE: begin
          if (drain_start) begin
            drain_phase <= DRAIN_STATUS;
          end
        end
        DRAIN_STATUS: begin
          if (status_load) begin
            drain_phase <= DRAIN_OUTPUT;
          end
        end
        DRAIN_OUTPUT: begin
          if (out_issue && out_query == 6'd63 && out_word == 3'd7 && out_element == 3'd7) begin
            drain_phase <= DRAIN_LSE;
          end
        end
        DRAIN_LSE: begin
          if (final_issue) begin
            drain_phase <= DRAIN_IDLE;
          end
        end
      endcase
      if (status_load || beat_first) begin
        alloc_slot <= (alloc_slot == 2'(SLOTS - 1)) ? 2'd0 : alloc_slot + 2'd1;
      end
    end
  end

  rau_clock_gate u_drain_gate (
    .clk(clk),
    .enable(drain_start || drain_phase != DRAIN_IDLE || reset),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (drain_start) begin
      drain_invalid <= drain_status[2:1] != 2'd0;
      drain_empty <= drain_status[3];
      out_query <= 6'd0;
      out_word <= 3'd0;
      out_element <= 3'd0;
      lse_group <= 4'd0;
      lse_element <= 2'd0;
    end
    if (out_issue) begin
      out_element <= out_element + 3'd1;
      if (out_element == 3'd7) begin
        out_word <= out_word + 3'd1;
        if (out_word == 3'd7) begin
          out_query <= out_query + 6'd1;
        end
      end
    end
    if (beat_first) begin
      beat_slot <= alloc_slot;
    end
    if (lse_issue) begin
      lse_element <= lse_element + 2'd1;
      if (lse_element == 2'd3) begin
        lse_group <= lse_group + 4'd1;
      end
    end
  end

  // O AND STATISTICS PORTS
  always_ff @(posedge clk) begin
    if (reset) begin
      o_lo_enable <= 1'b0;
      o_hi_enable <= 1'b0;
      o_lo_write <= 1'b0;
      o_hi_write <= 1'b0;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      read_issued_hi <= 1'b0;
      read_returned_hi <= 1'b0;
      drain_stat_read <= 1'b0;
    end else begin
      o_lo_enable <= (read_now && !read_hi) || (write_now && !write_hi);
      o_hi_enable <= (read_now && read_hi) || (write_now && write_hi);
      o_lo_write <= write_now && !write_hi;
      o_hi_write <= write_now && write_hi;
      read_issued <= read_now;
      read_returned <= read_issued;
      read_issued_hi <= read_hi;
      read_returned_hi <= read_issued_hi;
      drain_stat_read <= (read_drain && out_word == 3'd0) || (lse_issue && drain_reads);
    end
  end

  assign read_hi = read_update ? input_dim[5] : out_word[2];
  assign read_address = read_update ? {input_query, input_dim[4:3]} : {out_query, out_word[1:0]};

  logic [7:0] o_address;

  assign o_lo_address = o_address;
  assign o_hi_address = o_address;

  always_ff @(posedge clk) begin
    o_address <= write_now ? write_address : read_address;
    drain_stat_address <= (drain_phase == DRAIN_LSE) ? {lse_group, lse_element} : out_query;
  end

  // Statistics arrive one cycle after drain_stat_read.
  logic        stat_capture;
  logic [31:0] final_max;
  logic [31:0] final_sum;
  logic        stat_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_capture <= 1'b0;
    end else begin
      stat_capture <= drain_stat_read;
    end
  end

  rau_clock_gate u_stat_gate (
    .clk(clk),
    .enable(stat_capture || reset),
    .test_enable(scan_en),
    .gated_clk(stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    final_max <= stat_read_data[31:0];
    final_sum <= stat_read_data[63:32];
  end

  // DRAIN ELEMENT SIDEBAND
  // An element is issued in cycle 0, its memories are read in cycle 1 and
  // their data is registered for cycle 3, where log2 starts and the divide
  // operands are selected.
  logic       element_valid [1:3];
  logic       element_lse [1:3];
  logic       element_last [1:3];
  logic       element_final [1:3];
  logic [1:0] element_slot [1:3];
  logic [2:0] element_index [1:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= 3; stage++) begin
        element_valid[stage] <= 1'b0;
      end
    end else begin
      element_valid[1] <= out_issue || lse_issue;
      for (int stage = 2; stage <= 3; stage++) begin
        element_valid[stage] <= element_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    element_lse[1] <= lse_issue;
    element_last[1] <= issue_last;
    element_final[1] <= final_issue;
    element_slot[1] <= beat_first ? alloc_slot : beat_slot;
    element_index[1] <= out_element;
    for (int stage = 2; stage <= 3; stage++) begin
      element_lse[stage] <= element_lse[stage-1];
      element_last[stage] <= element_last[stage-1];
      element_final[stage] <= element_final[stage-1];
      element_slot[stage] <= element_slot[stage-1];
      element_index[stage] <= element_index[stage-1];
    end
  end

  // DIVIDE
  logic        divide_start;
  logic        divide_zero;
  logic [15:0] quotient;
  logic        divide_valid [1:TO_QUOTIENT];
  logic        divide_last [1:TO_QUOTIENT];
  logic        divide_forced [1:TO_QUOTIENT];
  logic [1:0]  divide_slot [1:TO_QUOTIENT];

  logic [31:0] dividend;
  logic [31:0] divisor;
  logic        operand_clk;
  logic [BF16_DIVIDE_LATENCY-1:0] divide_load;

  assign divide_start = element_valid[3] && !element_lse[3];
  assign divide_zero = drain_invalid || drain_empty || final_sum == 32'd0;

  rau_clock_gate u_operand_gate (
    .clk(clk),
    .enable(divide_start || reset),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    dividend <= o_word[32*element_index[3] +: 32];
    divisor <= final_sum;
  end

  for (genvar stage = 1; stage <= BF16_DIVIDE_LATENCY; stage++) begin : g_divide_load
    assign divide_load[stage-1] = divide_valid[stage];
  end

  rau_bf16_divide u_divide (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load(divide_load),
    .dividend(dividend),
    .divisor(divisor),
    .quotient(quotient)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= TO_QUOTIENT; stage++) begin
        divide_valid[stage] <= 1'b0;
      end
    end else begin
      divide_valid[1] <= divide_start;
      for (int stage = 2; stage <= TO_QUOTIENT; stage++) begin
        divide_valid[stage] <= divide_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    divide_last[1] <= element_last[3];
    divide_forced[1] <= divide_zero;
    divide_slot[1] <= element_slot[3];
    for (int stage = 2; stage <= TO_QUOTIENT; stage++) begin
      divide_last[stage] <= divide_last[stage-1];
      divide_forced[stage] <= divide_forced[stage-1];
      divide_slot[stage] <= divide_slot[stage-1];
    end
  end

  // LOG-SUM-EXP
  // m * 0.125 waits for log2(l), so both products reach the adder together.
  typedef enum logic [1:0] {
    LSE_COMPUTED,
    LSE_ZERO,
    LSE_NEG_INF,
    LSE_NAN
  } lse_kind_t;

  logic        lse_start;
  lse_kind_t   lse_kind_start;
  logic        max_nan;
  logic        sum_nan;
  logic [31:0] log2_sum;
  logic [31:0] max_delayed [0:LOG2_LATENCY];   // 0 is the statistics register
  logic [31:0] max_scaled;
  logic [31:0] log_scaled;
  logic [31:0] lse_value;
  logic        lse_valid [1:LSE_LATENCY];
  logic        lse_last [1:LSE_LATENCY];
  logic        lse_final [1:LSE_LATENCY];
  lse_kind_t   lse_kind [1:LSE_LATENCY];
  logic [1:0]  lse_slot [1:LSE_LATENCY];
  logic [31:0] lse_result;

  assign lse_start = element_valid[3] && element_lse[3];
  assign max_nan = final_max[30:23] == 8'hFF && final_max[22:0] != 23'd0;
  assign sum_nan = final_sum[30:23] == 8'hFF && final_sum[22:0] != 23'd0;

  always_comb begin
    if (drain_invalid) begin
      lse_kind_start = LSE_ZERO;
    end else if (drain_empty) begin
      lse_kind_start = LSE_NEG_INF;
    end else if (max_nan || sum_nan) begin
      lse_kind_start = LSE_NAN;
    end else if (final_sum == 32'd0) begin
      lse_kind_start = LSE_NEG_INF;
    end else begin
      lse_kind_start = LSE_COMPUTED;
    end
  end

  rau_log2 u_log2 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load({lse_valid[2], lse_valid[1], lse_start}),
    .l(final_sum),
    .log2_l(log2_sum)
  );

  assign max_delayed[0] = final_max;

  for (genvar stage = 1; stage <= LOG2_LATENCY; stage++) begin : g_max_delayed
    logic        stage_valid;
    logic        max_clk;
    logic [31:0] max_value;

    if (stage == 1) begin : g_first
      assign stage_valid = lse_start;
    end else begin : g_next
      assign stage_valid = lse_valid[stage-1];
    end

    rau_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid || reset),
      .test_enable(scan_en),
      .gated_clk(max_clk)
    );

    always_ff @(posedge max_clk) begin
      max_value <= max_delayed[stage-1];
    end

    assign max_delayed[stage] = max_value;
  end

  rau_fp32_mul u_max_scale (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load({lse_valid[LOG2_LATENCY+1], lse_valid[LOG2_LATENCY]}),
    .a(max_delayed[LOG2_LATENCY]),
    .b(FP32_EIGHTH),
    .product(max_scaled)
  );

  rau_fp32_mul u_log_scale (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load({lse_valid[LOG2_LATENCY+1], lse_valid[LOG2_LATENCY]}),
    .a(log2_sum),
    .b(FP32_LN2),
    .product(log_scaled)
  );

  rau_fp32_add u_lse_add (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .load({lse_valid[LSE_LATENCY-1], lse_valid[LSE_LATENCY-2]}),
    .a(max_scaled),
    .b(log_scaled),
    .sum(lse_value)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= LSE_LATENCY; stage++) begin
        lse_valid[stage] <= 1'b0;
      end
    end else begin
      lse_valid[1] <= lse_start;
      for (int stage = 2; stage <= LSE_LATENCY; stage++) begin
        lse_valid[stage] <= lse_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lse_last[1] <= element_last[3];
    lse_final[1] <= element_final[3];
    lse_kind[1] <= lse_kind_start;
    lse_slot[1] <= element_slot[3];
    for (int stage = 2; stage <= LSE_LATENCY; stage++) begin
      lse_last[stage] <= lse_last[stage-1];
      lse_final[stage] <= lse_final[stage-1];
      lse_kind[stage] <= lse_kind[stage-1];
      lse_slot[stage] <= lse_slot[stage-1];
    end
  end

  always_comb begin
    case (lse_kind[LSE_LATENCY])
      LSE_ZERO: lse_result = 32'd0;
      LSE_NEG_INF: lse_result = FP32_NEG_INF;
      LSE_NAN: lse_result = FP32_NAN;
      default: lse_result = lse_value;
    endcase
  end

  // RESULT SLOTS
  // A slot is taken when the first element of its beat issues and freed when
  // the host port takes the beat, so the results in flight never exceed the
  // slots.
  logic [127:0] slot_data [SLOTS];
  logic         divide_land;
  logic         lse_land;
  logic [15:0]  divide_result;

  assign divide_land = divide_valid[TO_QUOTIENT];
  assign lse_land = lse_valid[LSE_LATENCY];
  assign divide_result = divide_forced[TO_QUOTIENT] ? 16'd0 : quotient;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic         divide_here;
    logic         lse_here;
    logic         status_here;
    logic [127:0] stored;
    logic         slot_clk;

    assign divide_here = divide_land && divide_slot[TO_QUOTIENT] == slot;
    assign lse_here = lse_land && lse_slot[LSE_LATENCY] == slot;
    assign status_here = status_load && alloc_slot == slot;

    rau_clock_gate u_gate (
      .clk(clk),
      .enable(divide_here || lse_here || status_here || reset),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (status_here) begin
        stored <= {64'd0, drain_status};
      end else if (divide_here) begin
        stored <= {divide_result, stored[127:16]};
      end else begin
        stored <= {lse_result, stored[127:32]};
      end
    end

    assign slot_data[slot] = stored;

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_busy[slot] <= 1'b0;
        slot_full[slot] <= 1'b0;
        slot_final[slot] <= 1'b0;
      end else begin
        if (status_here || (beat_first && alloc_slot == slot)) begin
          slot_busy[slot] <= 1'b1;
        end else if (beat_taken && head_slot == slot) begin
          slot_busy[slot] <= 1'b0;
        end
        if (status_here || (divide_here && divide_last[TO_QUOTIENT]) || (lse_here && lse_last[LSE_LATENCY])) begin
          slot_full[slot] <= 1'b1;
          slot_final[slot] <= lse_here && lse_final[LSE_LATENCY];
        end else if (beat_taken && head_slot == slot) begin
          slot_full[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_slot <= 2'd0;
      drain_done <= 1'b0;
    end else begin
      if (beat_taken) begin
        head_slot <= (head_slot == 2'(SLOTS - 1)) ? 2'd0 : head_slot + 2'd1;
      end
      drain_done <= beat_taken && head_final;
    end
  end

  always_comb begin
    result_valid = 1'b0;
    result_data = slot_data[0];
    head_final = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (head_slot == 2'(slot)) begin
        result_valid = slot_full[slot];
        result_data = slot_data[slot];
        head_final = slot_final[slot];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      o_port_free: assert (!(read_update && read_drain));
      drain_after_update: assert (!(read_drain && write_pending));
    end
  end

endmodule
