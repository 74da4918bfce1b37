// Next-pass configuration copy, pass records and key position tracking of the ring port.
module rau_ring_pass
  import rau_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // CONFIGURATION FLIT FOR THIS INSTANCE
  input  logic               config_write,
  input  logic [143:0]       config_data,

  // PASS EVENTS FROM FRAMING
  input  logic               pass_flit,       // first flit of a pass, with or without a record
  input  logic               pass_start,      // first flit of a pass, a record is free
  input  logic               short_take,      // first flit of a pass that opens none, into the short record
  input  logic               start_lost,      // a pass start was lost upstream
  input  logic               pass_fail,       // framing error in the running pass
  input  logic               pass_finish,     // last flit of the running pass
  input  logic               copy_clear,      // framing error, or a tile start with no pass open
  input  logic               tile_start,      // first flit of a later tile of the running pass

  // SCHEDULER
  output pass_record_t [1:0] pass_record,
  input  logic [1:0]         pass_release,
  output short_record_t      short_record,
  input  logic               short_release,

  // RUNNING PASS
  output logic               start_valid,     // the copy can start a pass
  output logic               start_partial,   // class of step 0 from the copy
  output logic               start_masked,
  output logic [POS_W-1:0]   start_key_pos,
  output logic               tile_partial,    // class of the next tile of the running pass
  output logic               tile_masked,
  output logic [POS_W-1:0]   tile_key_pos,
  output logic [STEP_W-1:0]  final_step,
  output logic               record_free,     // the record for the next pass start is free
  output logic               skip_pending,    // a pass start took no record since the last that took one
  output logic               last_held,       // the record taken last is still held
  output logic               start_slot,      // record of the next pass start
  output logic               slot             // record of the running pass
);

  // KEY POSITION ARITHMETIC
  // Positions stay below span, so one conditional subtraction wraps the sum.
  function automatic logic [POS_W-1:0] advance(input logic [POS_W-1:0] position,
                                               input logic [POS_W-1:0] step,
                                               input logic [POS_W:0]   span);
    logic [POS_W:0]   sum;
    logic [POS_W+1:0] wrapped;
    sum = {1'b0, position} + {1'b0, step};
    wrapped = {1'b0, sum} - {1'b0, span};
    return wrapped[POS_W+1] ? sum[POS_W-1:0] : wrapped[POS_W-1:0];
  endfunction

  function automatic logic all_masked(input logic [POS_W-1:0] key_pos,
                                      input logic [POS_W-1:0] query_base,
                                      input logic             causal);
    return causal && ({1'b0, key_pos} > {1'b0, query_base} + 25'd63);
  endfunction

  function automatic logic unmasked(input logic [POS_W-1:0] key_pos,
                                    input logic [POS_W-1:0] query_base,
                                    input logic             causal);
    return !causal || ({1'b0, key_pos} + 25'd63 <= {1'b0, query_base});
  endfunction

  // NEXT-PASS COPY
  logic [15:0]       pass_number;             // number of the next pass start
  logic              copy_valid;
  logic [POS_W-1:0]  copy_query_base;
  logic [POS_W-1:0]  copy_key_base;
  logic [POS_W-1:0]  copy_key_step;
  logic [15:0]       copy_steps;
  logic              copy_causal;
  logic [15:0]       copy_number;
  logic [15:0]       copy_gap;                // pass starts lost ahead of the copy's pass
  logic [POS_W:0]    copy_span;
  logic              copy_clk;

  rau_clock_gate u_copy_gate (
    .clk(clk),
    .enable(config_write || reset),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  // The checks and the class of step 0 are kept with the copy, so that no
  // comparison lies between the pass start flit and the bank write.
  logic           copy_ok;
  logic           copy_masked;
  logic           copy_partial;
  logic [POS_W:0] config_span;

  // A span field of 0 stands for 2^24.
  assign config_span = {config_data[CFG_SPAN_LSB +: POS_W] == '0, config_data[CFG_SPAN_LSB +: POS_W]};

  always_ff @(posedge copy_clk) begin
    copy_query_base <= config_data[CFG_QUERY_BASE_LSB +: POS_W];
    copy_key_base <= config_data[CFG_KEY_BASE_LSB +: POS_W];
    copy_key_step <= config_data[CFG_KEY_STEP_LSB +: POS_W];
    copy_span <= config_span;
    copy_steps <= config_data[CFG_STEPS_LSB +: 16];
    copy_causal <= config_data[CFG_CAUSAL_BIT];
    copy_number <= config_data[CFG_NUMBER_LSB +: 16];
    // The count changes only with a flit that also clears the copy, so the
    // gap taken here holds while the copy is valid.
    copy_gap <= config_data[CFG_NUMBER_LSB +: 16] - pass_number;
    // One-step passes are refused, because framing cannot see one lost whole.
    copy_ok <= config_data[CFG_STEPS_LSB +: 16] >= 16'd2
            && config_data[CFG_STEPS_LSB +: 16] <= 16'd16384
            && {1'b0, config_data[CFG_KEY_BASE_LSB +: POS_W]} < config_span
            && {1'b0, config_data[CFG_KEY_STEP_LSB +: POS_W]} <= config_span;
    copy_masked <= all_masked(config_data[CFG_KEY_BASE_LSB +: POS_W],
                              config_data[CFG_QUERY_BASE_LSB +: POS_W],
                              config_data[CFG_CAUSAL_BIT]);
    copy_partial <= !all_masked(config_data[CFG_KEY_BASE_LSB +: POS_W],
                                config_data[CFG_QUERY_BASE_LSB +: POS_W],
                                config_data[CFG_CAUSAL_BIT])
                 && !unmasked(config_data[CFG_KEY_BASE_LSB +: POS_W],
                              config_data[CFG_QUERY_BASE_LSB +: POS_W],
                              config_data[CFG_CAUSAL_BIT]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_valid <= 1'b0;
    end else if (config_write) begin
      copy_valid <= 1'b1;
    end else if (pass_flit || copy_clear) begin
      copy_valid <= 1'b0;
    end
  end

  // A number behind the count, or far ahead of it, cannot be placed.
  assign start_valid = copy_valid && copy_ok && copy_gap <= 16'(NUMBER_GAP_MAX);
  assign start_key_pos = copy_key_base;
  assign start_masked = copy_masked;
  assign start_partial = copy_partial;

  // RUNNING PASS
  logic [POS_W-1:0]  run_query_base;
  logic              run_causal;
  logic [POS_W-1:0]  run_key_step;
  logic [POS_W:0]    run_span;
  logic              run_clk;
  logic              start_accepted;

  // A framing error on the pass start flit clears the copy before it is sampled.
  assign start_accepted = pass_start && start_valid && !copy_clear;

  rau_clock_gate u_run_gate (
    .clk(clk),
    .enable(start_accepted || reset),
    .test_enable(scan_en),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_query_base <= copy_query_base;
    run_causal <= copy_causal;
    run_key_step <= copy_key_step;
    run_span <= copy_span;
    final_step <= STEP_W'(copy_steps - 16'd1);
  end

  // Position of the next tile, one tile ahead of framing.
  logic tile_clk;

  rau_clock_gate u_tile_gate (
    .clk(clk),
    .enable(start_accepted || tile_start || reset),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (start_accepted) begin
      tile_key_pos <= advance(copy_key_base, copy_key_step, copy_span);
    end else begin
      tile_key_pos <= advance(tile_key_pos, run_key_step, run_span);
    end
  end

  // The class follows the position a cycle later, well before the next tile
  // can start.
  always_ff @(posedge clk) begin
    tile_masked <= all_masked(tile_key_pos, run_query_base, run_causal);
    tile_partial <= !all_masked(tile_key_pos, run_query_base, run_causal)
                 && !unmasked(tile_key_pos, run_query_base, run_causal);
  end

  // LAST COMPUTED STEP SEARCH
  // One step a cycle from the pass start, so the result is known long before
  // the first computed step of the pass can finish.
  logic              search_busy;
  logic [STEP_W-1:0] search_step;
  logic [POS_W-1:0]  search_key_pos;
  logic              search_computed;
  logic              search_done;
  logic              search_clk;

  assign search_computed = search_busy && !all_masked(search_key_pos, run_query_base, run_causal);
  assign search_done = search_busy && search_step == final_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      search_busy <= 1'b0;
    end else if (start_accepted) begin
      search_busy <= 1'b1;
    end else if (search_done || pass_fail) begin
      search_busy <= 1'b0;
    end
  end

  rau_clock_gate u_search_gate (
    .clk(clk),
    .enable(start_accepted || search_busy || reset),
    .test_enable(scan_en),
    .gated_clk(search_clk)
  );

  always_ff @(posedge search_clk) begin
    if (start_accepted) begin
      search_step <= '0;
      search_key_pos <= copy_key_base;
    end else begin
      search_step <= search_step + 1'b1;
      search_key_pos <= advance(search_key_pos, run_key_step, run_span);
    end
  end

  // PASS RECORDS
  logic        next_slot;
  logic [3:0]  skip_count;
  logic        skip;
  logic [15:0] start_number;
  logic [4:0]  start_skipped;

  assign record_free = !pass_record[next_slot].busy;
  assign last_held = pass_record[slot].busy;
  assign start_slot = next_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_slot <= 1'b0;
      slot <= 1'b0;
    end else if (pass_start) begin
      next_slot <= !next_slot;
      slot <= next_slot;
    end
  end

  // A pass start without a record, or one lost upstream, still takes a
  // number, so that the host sees the missed pass as a gap. Its shard is
  // released ahead of the next pass that takes a record. Credits are held
  // while both records are busy, and while the short record is held from
  // the first such start on, so at most D such starts lie between two
  // recorded ones. A pass that opens takes its CONFIG's number, and the
  // starts lost ahead of it with no trace are counted in the same way.
  assign skip = (pass_flit && !pass_start && !short_take) || start_lost;
  assign skip_pending = skip_count != 4'd0;
  assign start_number = start_accepted ? copy_number : pass_number;
  assign start_skipped = {1'b0, skip_count} + (start_accepted ? copy_gap[4:0] : 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_number <= '0;
      skip_count <= '0;
    end else begin
      if (pass_flit || start_lost) begin
        pass_number <= start_number + 1'b1;
      end
      if (pass_start || short_take) begin
        skip_count <= '0;
      end else if (skip) begin
        skip_count <= skip_count + 1'b1;
      end
    end
  end

  // SHORT RECORD
  logic        short_busy;
  logic        short_after;
  logic [15:0] short_number;
  logic [3:0]  short_skipped;
  logic        short_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      short_busy <= 1'b0;
    end else if (short_take) begin
      short_busy <= 1'b1;
    end else if (short_release) begin
      short_busy <= 1'b0;
    end
  end

  rau_clock_gate u_short_gate (
    .clk(clk),
    .enable(short_take || reset),
    .test_enable(scan_en),
    .gated_clk(short_clk)
  );

  always_ff @(posedge short_clk) begin
    short_after <= slot;
    short_number <= pass_number;
    short_skipped <= skip_count;
  end

  assign short_record = '{
    busy: short_busy,
    after: short_after,
    number: short_number,
    skipped: {1'b0, short_skipped}
  };

  for (genvar entry = 0; entry < 2; entry++) begin : g_record
    logic              starting;
    logic              running;
    logic              busy;
    logic              ended;
    logic              framing_error;
    logic              config_error;
    logic              searched;
    logic              computed;
    logic [STEP_W-1:0] last_step;
    logic [15:0]       number;
    logic [4:0]        skipped;
    logic [POS_W-1:0]  query_base;
    logic              causal;
    logic              fixed_clk;
    logic              step_clk;

    assign starting = pass_start && next_slot == 1'(entry);
    assign running = slot == 1'(entry);

    // FLAGS
    always_ff @(posedge clk) begin
      if (reset) begin
        busy <= 1'b0;
        ended <= 1'b0;
        framing_error <= 1'b0;
        config_error <= 1'b0;
        searched <= 1'b0;
        computed <= 1'b0;
      end else if (starting) begin
        busy <= 1'b1;
        ended <= !start_accepted;
        framing_error <= 1'b0;
        config_error <= !start_accepted;
        searched <= !start_accepted;
        computed <= 1'b0;
      end else begin
        if (pass_release[entry]) begin
          busy <= 1'b0;
        end
        if (running && (pass_finish || pass_fail)) begin
          ended <= 1'b1;
        end
        if (running && pass_fail) begin
          framing_error <= 1'b1;
        end
        if (running && (search_done || pass_fail)) begin
          searched <= 1'b1;
        end
        if (running && search_computed) begin
          computed <= 1'b1;
        end
      end
    end

    // PASS FIELDS
    rau_clock_gate u_fixed_gate (
      .clk(clk),
      .enable(starting || reset),
      .test_enable(scan_en),
      .gated_clk(fixed_clk)
    );

    always_ff @(posedge fixed_clk) begin
      number <= start_number;
      skipped <= start_skipped;
      query_base <= copy_query_base;
      causal <= copy_causal;
    end

    // LAST COMPUTED STEP
    rau_clock_gate u_step_gate (
      .clk(clk),
      .enable((running && search_computed) || reset),
      .test_enable(scan_en),
      .gated_clk(step_clk)
    );

    always_ff @(posedge step_clk) begin
      last_step <= search_step;
    end

    assign pass_record[entry] = '{
      busy: busy,
      ended: ended,
      framing_error: framing_error,
      config_error: config_error,
      searched: searched,
      computed: computed,
      last_step: last_step,
      number: number,
      skipped: skipped,
      query_base: query_base,
      causal: causal
    };
  end

endmodule
