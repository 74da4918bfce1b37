// Step scheduler: pass and step sequencing, bank ownership, reads and interlocks.
module rau_scheduler
  import rau_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // RING PORT
  input  logic [1:0]         bank_full,
  input  bank_tag_t [1:0]    bank_tag,
  output logic [1:0]         bank_release,
  input  pass_record_t [1:0] pass_record,
  output logic [1:0]         pass_release,
  input  short_record_t      short_record,
  output logic               short_release,

  // HOST PORT
  input  logic               q_loaded,
  output logic               q_release,

  // Q, K AND V READS
  output logic               q_read_enable,
  output logic [7:0]         q_read_address,
  output logic               k_read_enable,
  output logic               k_read_bank,     // bank of this read
  output logic [7:0]         k_read_address,
  output logic               k_data_bank,     // bank of the read data, one cycle later
  output logic               v_read_enable,
  output logic               v_read_bank,
  output logic [7:0]         v_read_address,
  output logic               v_data_bank,

  // QK ENGINE
  output logic               qk_read_valid,
  output logic               qk_read_first,
  output logic               qk_read_last,
  output logic               qk_read_upper,

  // PV ENGINE
  output logic               pv_read_valid,
  output logic               pv_read_first,
  output logic               pv_read_last,
  output logic               pv_read_upper,

  // SOFTMAX
  output logic [5:0]         score_query,     // with the QK result
  output logic               score_masked,
  output logic               score_first,
  input  logic               prob_done,
  output logic               prob_read,
  output logic               prob_read_half,
  output logic [1:0]         prob_read_group,

  // MERGE
  output logic [5:0]         pv_query,        // with the PV result
  output logic               pv_half,
  output logic               pv_first,
  output logic               drain_start,
  output logic [63:0]        drain_status,
  input  logic               drain_read_done,
  input  logic               drain_done
);

  localparam int READ_W = $clog2(CHUNKS);
  localparam logic [READ_W-1:0] LAST_READ = READ_W'(CHUNKS - 1);

  // Word index of a read count: at 8 lanes every word is read twice.
  function automatic logic [1:0] chunk(input logic [READ_W-1:0] read);
    return read[READ_W-1:READ_W-2];
  endfunction

  // PASS FLAGS
  logic       compute_pass;                // pass whose banks are taken
  logic       drain_pass;                  // next pass to drain
  logic [1:0] owned;                       // slot holds a pass of this scheduler
  logic [1:0] compute_over;                // no further step of the slot's pass
  logic [1:0] drain_ready;
  logic [1:0] o_pending;                   // O and statistics not yet drained
  logic [1:0] drained;
  logic       draining;
  logic [1:0] pass_error;
  logic       compute_active;

  for (genvar slot = 0; slot < 2; slot++) begin : g_pass_error
    assign pass_error[slot] = pass_record[slot].framing_error || pass_record[slot].config_error;
  end

  assign compute_active = owned[compute_pass] && !compute_over[compute_pass];

  // SKIPPED PASS SHARDS
  // Pass starts that took no record still use up the shards loaded for them.
  // Those just ahead of the compute pass are released, one per loaded shard,
  // before it reads Q.
  logic [4:0] skips_released;
  logic       skips_owed;
  logic       skip_release;
  logic       short_owes;

  assign skips_owed = skips_released != pass_record[compute_pass].skipped;
  assign skip_release = compute_active && skips_owed && q_loaded && !q_release && !short_owes;

  // SHORT RECORD SHARDS
  // A pass start in the short record follows the pass of record after. Once
  // that pass has left compute, the shards of the pass starts skipped just
  // ahead of it and its own are released before any later pass reads Q. The
  // conditions are latched, since the record can be taken again after its
  // release while the short record still waits.
  logic       short_compute_seen;
  logic       short_compute_ok;
  logic [4:0] short_released;
  logic       short_shard_done;
  logic       short_shard_release;

  assign short_compute_ok = short_record.busy
                         && (short_compute_seen
                          || !pass_record[short_record.after].busy
                          || (owned[short_record.after] && compute_over[short_record.after]));
  assign short_owes = short_compute_ok && !short_shard_done;
  assign short_shard_release = short_owes && q_loaded && !q_release;

  // CANDIDATE BANK
  // The next bank's tag and mask offset are registered one cycle ahead, so a
  // bank is never taken in the cycle after its release while bank_full is
  // still high.
  logic                     bank_pointer;
  logic                     next_bank_pointer;
  logic [1:0]               release_next;
  logic                     candidate_full;
  logic                     candidate_slot;
  logic                     candidate_first;
  logic                     candidate_partial;
  logic [STEP_W-1:0]        candidate_step;
  logic signed [POS_W+1:0]  candidate_offset;   // query_base - key_pos
  logic                     candidate_ours;
  bank_tag_t                next_tag;
  logic [POS_W-1:0]         next_query_base;

  assign next_tag = bank_tag[next_bank_pointer];
  assign next_query_base = pass_record[next_tag.slot].query_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_full <= 1'b0;
    end else begin
      candidate_full <= bank_full[next_bank_pointer] && !bank_release[next_bank_pointer] && !release_next[next_bank_pointer];
    end
  end

  always_ff @(posedge clk) begin
    candidate_slot <= next_tag.slot;
    candidate_first <= next_tag.first;
    candidate_partial <= next_tag.partial;
    candidate_step <= next_tag.step;
    candidate_offset <= $signed({2'b00, next_query_base}) - $signed({2'b00, next_tag.key_pos});
  end

  assign candidate_ours = candidate_full && candidate_slot == compute_pass && compute_active;

  // QK SEQUENCE
  logic                    qk_busy;
  logic [5:0]              qk_query;
  logic [5:0]              qk_key;
  logic [READ_W-1:0]       qk_read;
  logic                    qk_bank;
  logic                    qk_first;
  logic                    qk_partial;
  logic [STEP_W-1:0]       qk_step;
  logic signed [POS_W+1:0] qk_limit;      // query_base + q - key_pos
  logic                    qk_end;
  logic                    qk_free;
  logic                    qk_last_step;
  logic                    first_ready;
  logic                    qk_start;
  logic                    bank_skip;
  logic                    qk_clk;

  assign qk_end = qk_busy && qk_query == 6'd63 && qk_key == 6'd63 && qk_read == LAST_READ;
  assign qk_free = !qk_busy || qk_end;
  assign first_ready = q_loaded && !q_release && !o_pending[!compute_pass] && !skips_owed && !short_owes;
  assign qk_start = qk_free && candidate_ours && !pass_error[compute_pass] && (!candidate_first || first_ready);
  assign bank_skip = candidate_ours && pass_error[compute_pass];
  assign next_bank_pointer = bank_pointer ^ (qk_start || bank_skip);
  assign qk_last_step = pass_record[compute_pass].searched && pass_record[compute_pass].last_step == qk_step && !pass_error[compute_pass];

  always_ff @(posedge clk) begin
    if (reset) begin
      qk_busy <= 1'b0;
      bank_pointer <= 1'b0;
    end else begin
      if (qk_start) begin
        qk_busy <= 1'b1;
      end else if (qk_end) begin
        qk_busy <= 1'b0;
      end
      bank_pointer <= next_bank_pointer;
    end
  end

  rau_clock_gate u_qk_gate (
    .clk(clk),
    .enable(qk_busy || qk_start || reset),
    .test_enable(scan_en),
    .gated_clk(qk_clk)
  );

  always_ff @(posedge qk_clk) begin
    if (qk_start) begin
      qk_query <= 6'd0;
      qk_key <= 6'd0;
      qk_read <= '0;
      qk_bank <= bank_pointer;
      qk_first <= candidate_first;
      qk_partial <= candidate_partial;
      qk_step <= candidate_step;
      qk_limit <= candidate_offset;
    end else begin
      qk_read <= qk_read + 1'b1;
      if (qk_read == LAST_READ) begin
        qk_key <= qk_key + 6'd1;
        if (qk_key == 6'd63) begin
          qk_query <= qk_query + 6'd1;
          qk_limit <= qk_limit + 1'b1;
        end
      end
    end
  end

  // CAUSAL MASK
  // Key k is masked when key_pos + k > query_base + q, that is k > qk_limit.
  logic qk_masked;
  logic limit_negative;
  logic limit_beyond;

  assign limit_negative = qk_limit < 0;
  assign limit_beyond = qk_limit > 63;
  assign qk_masked = qk_partial && (limit_negative || (!limit_beyond && qk_key > qk_limit[5:0]));

  // QK READS
  logic [7:0] score_side [ENGINE_LATENCY+1];

  always_ff @(posedge clk) begin
    if (reset) begin
      q_read_enable <= 1'b0;
      k_read_enable <= 1'b0;
      qk_read_valid <= 1'b0;
    end else begin
      q_read_enable <= qk_busy;
      k_read_enable <= qk_busy;
      qk_read_valid <= qk_busy;
    end
  end

  always_ff @(posedge clk) begin
    q_read_address <= {qk_query, chunk(qk_read)};
    k_read_address <= {chunk(qk_read), qk_key};
    k_read_bank <= qk_bank;
    k_data_bank <= k_read_bank;
    qk_read_first <= qk_read == '0;
    qk_read_last <= qk_read == LAST_READ;
    score_side[0] <= {qk_query, qk_masked, qk_first};
    for (int stage = 1; stage <= ENGINE_LATENCY; stage++) begin
      score_side[stage] <= score_side[stage-1];
    end
  end

  assign score_query = score_side[ENGINE_LATENCY][7:2];
  assign score_masked = score_side[ENGINE_LATENCY][1];
  assign score_first = score_side[ENGINE_LATENCY][0];

  // PV STEP QUEUE
  // One entry per step that QK has started and PV has not finished; two at
  // most, because the next step needs the other bank.
  logic [1:0] step_bank;
  logic [1:0] step_first;
  logic [1:0] step_last;
  logic [1:0] step_slot;
  logic       step_write;
  logic       step_read;

  // PV SEQUENCE
  logic              pv_busy;
  logic [5:0]        pv_dim;
  logic [READ_W-1:0] pv_read;
  logic [5:0]        pv_next_query;
  logic              pv_next_half;
  logic [1:0]        prob_count;          // probability halves ready for PV
  logic              pv_end;
  logic              pv_step_end;
  logic              pv_start;
  logic              pv_clk;

  assign pv_end = pv_busy && pv_dim == 6'd63 && pv_read == LAST_READ;
  assign pv_step_end = pv_end && pv_next_query == 6'd63;
  assign pv_start = (!pv_busy || pv_end) && prob_count != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pv_busy <= 1'b0;
      pv_next_query <= 6'd0;
      pv_next_half <= 1'b0;
      prob_count <= 2'd0;
      step_write <= 1'b0;
      step_read <= 1'b0;
    end else begin
      if (pv_start) begin
        pv_busy <= 1'b1;
      end else if (pv_end) begin
        pv_busy <= 1'b0;
      end
      if (pv_end) begin
        pv_next_query <= pv_next_query + 6'd1;
        pv_next_half <= !pv_next_half;
      end
      prob_count <= prob_count + {1'b0, prob_done} - {1'b0, pv_start};
      if (qk_start) begin
        step_write <= !step_write;
      end
      if (pv_step_end) begin
        step_read <= !step_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (qk_start) begin
      step_bank[step_write] <= bank_pointer;
      step_first[step_write] <= candidate_first;
      step_slot[step_write] <= compute_pass;
      step_last[step_write] <= 1'b0;
    end
    if (qk_end) begin
      step_last[!step_write] <= qk_last_step;
    end
  end

  rau_clock_gate u_pv_gate (
    .clk(clk),
    .enable(pv_busy || pv_start || reset),
    .test_enable(scan_en),
    .gated_clk(pv_clk)
  );

  always_ff @(posedge pv_clk) begin
    if (pv_start) begin
      pv_dim <= 6'd0;
      pv_read <= '0;
    end else begin
      pv_read <= pv_read + 1'b1;
      if (pv_read == LAST_READ) begin
        pv_dim <= pv_dim + 6'd1;
      end
    end
  end

  // PV READS
  logic [8:0] pv_side [ENGINE_LATENCY+1];
  logic       pass_side [ENGINE_LATENCY+1];  // last PV read of a pass
  logic       pass_computed;
  logic       pass_computed_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      v_read_enable <= 1'b0;
      pv_read_valid <= 1'b0;
      prob_read <= 1'b0;
      for (int stage = 0; stage <= ENGINE_LATENCY; stage++) begin
        pass_side[stage] <= 1'b0;
      end
    end else begin
      v_read_enable <= pv_busy;
      pv_read_valid <= pv_busy;
      prob_read <= pv_busy;
      pass_side[0] <= pv_step_end && step_last[step_read];
      for (int stage = 1; stage <= ENGINE_LATENCY; stage++) begin
        pass_side[stage] <= pass_side[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    v_read_address <= {pv_dim, chunk(pv_read)};
    v_read_bank <= step_bank[step_read];
    v_data_bank <= v_read_bank;
    pv_read_first <= pv_read == '0;
    pv_read_last <= pv_read == LAST_READ;
    prob_read_half <= pv_next_half;
    prob_read_group <= chunk(pv_read);
    pv_side[0] <= {pv_next_query, pv_next_half, step_first[step_read], step_slot[step_read]};
    for (int stage = 1; stage <= ENGINE_LATENCY; stage++) begin
      pv_side[stage] <= pv_side[stage-1];
    end
  end

  assign pv_query = pv_side[ENGINE_LATENCY][8:3];
  assign pv_half = pv_side[ENGINE_LATENCY][2];
  assign pv_first = pv_side[ENGINE_LATENCY][1];
  assign pass_computed_slot = pv_side[ENGINE_LATENCY][0];
  assign pass_computed = pass_side[ENGINE_LATENCY];

  // UPPER HALF READS
  // At 8 lanes each word is read twice, elements 0 to 7 first.
  if (LANES == 8) begin : g_upper
    always_ff @(posedge clk) begin
      qk_read_upper <= qk_read[0];
      pv_read_upper <= pv_read[0];
    end
  end else begin : g_no_upper
    assign qk_read_upper = 1'b0;
    assign pv_read_upper = 1'b0;
  end

  // BANK RELEASE
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_release <= 2'b00;
    end else begin
      bank_release <= release_next;
    end
  end

  always_comb begin
    release_next = 2'b00;
    if (bank_skip) begin
      release_next[bank_pointer] = 1'b1;
    end
    if (pv_step_end) begin
      release_next[step_bank[step_read]] = 1'b1;
    end
  end

  // PASS END
  // A pass leaves the compute phase after the QK end of its last computed
  // step, or, when it has an error or no computed step, once it has ended and
  // its shard is loaded. A bank of an erroneous pass still waiting is skipped
  // first.
  logic bank_waiting;
  logic last_step_end;
  logic quiet_end;
  logic quiet_end_ready;

  assign bank_waiting = candidate_ours || (bank_full[bank_pointer] && !bank_release[bank_pointer] && bank_tag[bank_pointer].slot == compute_pass);
  assign last_step_end = qk_end && qk_last_step;
  assign quiet_end_ready = pass_error[compute_pass] || (pass_record[compute_pass].searched && !pass_record[compute_pass].computed);
  assign quiet_end = compute_active && quiet_end_ready && pass_record[compute_pass].ended && !qk_busy && !bank_waiting && q_loaded && !q_release && !skips_owed && !short_owes;

  // STEP COUNT
  logic [STEP_W-1:0] step_count [2];
  logic              count_clk;

  rau_clock_gate u_count_gate (
    .clk(clk),
    .enable(qk_start || pass_release != 2'b00 || reset),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (reset || pass_release[slot]) begin
        step_count[slot] <= '0;
      end else if (qk_start && compute_pass == 1'(slot)) begin
        step_count[slot] <= step_count[slot] + 1'b1;
      end
    end
  end

  // SHORT RECORD DRAIN
  // The short record's beats come right after those of the pass it follows.
  logic short_drain_seen;
  logic short_due;
  logic short_drain_go;
  logic short_draining;

  assign short_due = short_record.busy
                  && !short_release
                  && (short_drain_seen || !pass_record[short_record.after].busy || drained[short_record.after]);
  assign short_drain_go = short_due && short_shard_done && !draining && !drain_start;

  always_ff @(posedge clk) begin
    if (reset || short_release) begin
      short_compute_seen <= 1'b0;
      short_drain_seen <= 1'b0;
      short_released <= '0;
      short_shard_done <= 1'b0;
    end else begin
      if (short_compute_ok) begin
        short_compute_seen <= 1'b1;
      end
      if (short_due) begin
        short_drain_seen <= 1'b1;
      end
      if (short_shard_release) begin
        if (short_released == short_record.skipped) begin
          short_shard_done <= 1'b1;
        end else begin
          short_released <= short_released + 1'b1;
        end
      end
    end
  end

  // PASS STATE
  // A pass drains only once it has ended, because a whole tile lost upstream
  // shows only at the pass's end.
  logic       drain_go;
  logic       record_drain_go;
  logic [1:0] release_ready;

  assign record_drain_go = !draining && !drain_start && owned[drain_pass] && drain_ready[drain_pass] && pass_record[drain_pass].ended && !short_due;
  assign drain_go = record_drain_go || short_drain_go;

  for (genvar slot = 0; slot < 2; slot++) begin : g_release_ready
    assign release_ready[slot] = drained[slot] && pass_record[slot].ended && !pass_release[slot];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compute_pass <= 1'b0;
      drain_pass <= 1'b0;
      owned <= 2'b00;
      compute_over <= 2'b00;
      drain_ready <= 2'b00;
      o_pending <= 2'b00;
      drained <= 2'b00;
      draining <= 1'b0;
      short_draining <= 1'b0;
      q_release <= 1'b0;
      pass_release <= 2'b00;
      short_release <= 1'b0;
      drain_start <= 1'b0;
      skips_released <= '0;
    end else begin
      q_release <= last_step_end || quiet_end || skip_release || short_shard_release;
      short_release <= drain_done && short_draining;
      if (last_step_end || quiet_end) begin
        skips_released <= '0;
      end else if (skip_release) begin
        skips_released <= skips_released + 1'b1;
      end
      pass_release <= release_ready;
      drain_start <= drain_go;

      if (!owned[compute_pass] && pass_record[compute_pass].busy && !pass_release[compute_pass]) begin
        owned[compute_pass] <= 1'b1;
      end
      if (qk_start) begin
        o_pending[compute_pass] <= 1'b1;
      end
      if (last_step_end || quiet_end) begin
        compute_over[compute_pass] <= 1'b1;
        compute_pass <= !compute_pass;
      end
      if (quiet_end) begin
        drain_ready[compute_pass] <= 1'b1;
      end
      if (pass_computed) begin
        drain_ready[pass_computed_slot] <= 1'b1;
      end

      if (drain_go) begin
        draining <= 1'b1;
        short_draining <= short_drain_go;
      end
      if (drain_read_done && !short_draining) begin
        o_pending[drain_pass] <= 1'b0;
      end
      if (drain_done) begin
        draining <= 1'b0;
        short_draining <= 1'b0;
      end
      if (drain_done && !short_draining) begin
        drained[drain_pass] <= 1'b1;
        drain_pass <= !drain_pass;
      end

      for (int slot = 0; slot < 2; slot++) begin
        if (release_ready[slot]) begin
          owned[slot] <= 1'b0;
          compute_over[slot] <= 1'b0;
          drain_ready[slot] <= 1'b0;
          drained[slot] <= 1'b0;
        end
      end
    end
  end

  // DRAIN STATUS
  // The status is taken from the pass record when the drain starts, so an
  // error found while the pass waits for its drain is still reported.
  logic        status_clk;
  logic        status_valid;
  logic        status_empty;
  logic        status_framing;
  logic        status_config;
  logic [15:0] status_number;

  assign status_number = short_drain_go ? short_record.number : pass_record[drain_pass].number;
  assign status_framing = !short_drain_go && pass_record[drain_pass].framing_error;
  assign status_config = short_drain_go || pass_record[drain_pass].config_error;
  assign status_valid = !status_framing && !status_config;
  assign status_empty = status_valid && !pass_record[drain_pass].computed;

  // An invalid pass reports no steps, since how many it computed depends on when the error came.
  logic [15:0] status_steps;
  assign status_steps = status_valid ? 16'(step_count[drain_pass]) : 16'd0;

  rau_clock_gate u_status_gate (
    .clk(clk),
    .enable(drain_go || reset),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    drain_status <= {status_number, 16'd0, status_steps, 12'd0, status_empty, status_config, status_framing, status_valid};
  end

endmodule
