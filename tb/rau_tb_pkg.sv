package rau_tb_pkg;

  import rau_pkg::*;
  import rau_model_pkg::*;

  // Pass number field of a CONFIG flit, [143:128]
  localparam int CONFIG_NUMBER_LSB = 128;

  typedef struct {
    logic [3:0]   kind;
    logic [255:0] data;
    int           mark;   // passes whose Q may be released once this flit is sent
    bit           timed;  // its arrival edge is noted
  } flit_t;

  typedef struct {
    flit_t  flit;
    longint arrival;      // edge at which the unit took it from ring_in
  } expected_flit_t;

  // RANDOM SOURCE
  // A private generator keeps every run the same in each simulator and
  // independent of how the simulator seeds its own.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'hD1B5_4A32_D192_ED03;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next() % longint'(limit);
      return int'(value);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    // E4M3 with an exponent field in [low, high], random sign, never NaN
    function logic [7:0] e4m3(int low, int high);
      logic [3:0] exponent;
      logic [2:0] mantissa;
      exponent = 4'(low + below(high - low + 1));
      mantissa = 3'(below(8));
      if (exponent == 4'd15 && mantissa == 3'd7) begin
        mantissa = 3'd6;
      end
      return {1'(below(2)), exponent, mantissa};
    endfunction

    function logic [127:0] word(int low, int high);
      logic [127:0] value;
      for (int i = 0; i < 16; i++) begin
        value[8*i +: 8] = e4m3(low, high);
      end
      return value;
    endfunction
  endclass

  // FLITS AND CONFIGURATION
  function automatic flit_t make_flit(logic [3:0] kind, logic [255:0] data);
    flit_t flit;
    flit.kind = kind;
    flit.data = data;
    flit.mark = 0;
    flit.timed = 0;
    return flit;
  endfunction

  function automatic logic [255:0] config_data(model_config_t cfg, logic [7:0] hop);
    logic [255:0] data;
    data = '0;
    data[CFG_HOP_LSB +: 8] = hop;
    data[CFG_QUERY_BASE_LSB +: 24] = cfg.query_base;
    data[CFG_KEY_BASE_LSB +: 24] = cfg.key_base;
    data[CFG_KEY_STEP_LSB +: 24] = cfg.key_step;
    data[CFG_SPAN_LSB +: 24] = cfg.span;
    data[CFG_STEPS_LSB +: 16] = cfg.steps;
    data[CFG_CAUSAL_BIT] = cfg.causal;
    data[CONFIG_NUMBER_LSB +: 16] = cfg.number;
    return data;
  endfunction

  function automatic model_config_t make_config(int query_base, int key_base, int key_step,
                                                int span, int steps, bit causal);
    model_config_t cfg;
    cfg.query_base = 24'(query_base);
    cfg.key_base = 24'(key_base);
    cfg.key_step = 24'(key_step);
    cfg.span = 24'(span);
    cfg.steps = 16'(steps);
    cfg.causal = causal;
    cfg.number = 0;
    return cfg;
  endfunction

  // MASK CLASSES
  // 0 none, 1 partial, 2 all
  function automatic int step_class(model_config_t cfg, int step);
    longint span;
    longint position;
    longint query_base;
    span = (cfg.span == 0) ? 64'd16777216 : longint'(cfg.span);
    position = (longint'(cfg.key_base) + longint'(step) * longint'(cfg.key_step)) % span;
    query_base = longint'(cfg.query_base);
    if (!cfg.causal || position + 63 <= query_base) begin
      return 0;
    end
    if (position > query_base + 63) begin
      return 2;
    end
    return 1;
  endfunction

  // RESYNC FLITS
  function automatic logic [255:0] resync_data(int count);
    logic [255:0] data;
    data = '0;
    data[3:0] = 4'(count);
    return data;
  endfunction

  function automatic int resync_count(logic [255:0] data);
    return int'(data[3:0]);
  endfunction

  // UPSTREAM NEIGHBOUR
  // An instance's sending side seen from its output pins. The bench decides
  // at edge e for wire cycle e + 1, which is the instance's launch decision
  // in cycle e - 2. A credit pulse on the wire in cycle y reaches the count
  // for the decision in y + 3, so here it counts from edge y + 5, and the
  // RESYNC snapshot is that count.
  class ring_sender;
    int           depth;
    flit_t        pending[$];
    int           idle_percent;
    bit           paused;
    int           marks_sent;
    longint       base;        // count after the last reset of this sender
    longint       pulses;      // pulses taken since then
    longint       sent;        // flits launched since then
    longint       recent[$];   // wire cycles of the latest pulses
    int           timer;       // RESYNC timer
    longint       quiet_until; // no decision before this edge
    longint       resync_at;   // a forced RESYNC at this edge, or -1
    longint       resyncs_sent;
    longint       credit_waits;   // cycles with a flit to send and no credit
    longint       timed_waits[$]; // credit_waits when each timed flit left
    random_source random;

    function new(int depth, random_source random);
      this.depth = depth;
      this.random = random;
      idle_percent = 0;
      paused = 0;
      marks_sent = 0;
      base = 0;
      pulses = 0;
      sent = 0;
      timer = 7;
      quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
      resync_at = -1;
      resyncs_sent = 0;
      credit_waits = 0;
    endfunction

    // Reset of this sender; its first decision is at edge first
    function void reset_state(longint first);
      base = 0;
      pulses = 0;
      sent = 0;
      recent.delete();
      timer = 7;
      quiet_until = first;
      pending.delete();
    endfunction

    // Reset of this sender in mid-tile: what it held of the tile is lost,
    // up to the next flit that is not KEY or VALUE
    function void reset_in_tile(longint first);
      base = 0;
      pulses = 0;
      sent = 0;
      recent.delete();
      timer = 7;
      quiet_until = first;
      while (pending.size() != 0 && (pending[0].kind == FLIT_KEY || pending[0].kind == FLIT_VALUE)) begin
        void'(pending.pop_front());
      end
    endfunction

    function longint pulses_before(longint cycle);
      longint count;
      count = pulses;
      foreach (recent[i]) begin
        if (recent[i] > cycle) begin
          count--;
        end
      end
      return count;
    endfunction

    // Credits held, pulses in flight included
    function longint total();
      return base + pulses - sent;
    endfunction

    function longint count(longint at);
      return base + pulses_before(at - 5) - sent;
    endfunction

    function void cycle(longint at, bit credit, output bit valid, output flit_t flit);
      int next_timer;
      valid = 0;
      flit = make_flit(FLIT_IDLE, '0);
      if (credit) begin
        pulses++;
        recent.push_back(at);
      end
      while (recent.size() != 0 && recent[0] < at - 8) begin
        void'(recent.pop_front());
      end
      if (at < quiet_until) begin
        return;
      end
      next_timer = (timer == 0) ? 0 : timer - 1;

      // Data flits first; a RESYNC only takes a cycle with no other launch
      if (!paused && pending.size() != 0 && count(at) > 0 && at != resync_at
          && !(idle_percent != 0 && random.chance(idle_percent))) begin
        flit = pending.pop_front();
        valid = 1;
        sent++;
        if (flit.mark > marks_sent) begin
          marks_sent = flit.mark;
        end
        if (flit.timed) begin
          timed_waits.push_back(credit_waits);
        end
      end else begin
        if (!paused && pending.size() != 0 && count(at) <= 0) begin
          credit_waits++;
        end
      end
      if (!valid && (timer == 0 || at == resync_at)) begin
        flit = make_flit(FLIT_RESYNC, resync_data(int'(count(at))));
        valid = 1;
        resyncs_sent++;
        next_timer = 7;
      end
      timer = next_timer;
    endfunction
  endclass

  // DOWNSTREAM NEIGHBOUR
  // An instance's receiving side seen from its input pins. The work at edge
  // e is its cycle e: the flit sampled at the previous edge sits in the input
  // register, the grant decided here is on the wire in e + 1, and a flit
  // launched here frees its entry for the grant of the next cycle. The FIFO
  // drains at a rate that the test sets.
  typedef struct {
    bit     valid;
    flit_t  flit;
  } held_flit_t;

  class ring_receiver;
    int           depth;
    flit_t        fifo[$];
    held_flit_t   held;        // input register
    int           upstream;    // credits held upstream, in flight or in the input register
    bit           ready;
    bit           settled;     // no reset on the link since the last RESYNC taken
    longint       settle_from; // RESYNCs decided before the sender's reset come earlier
    longint       released;    // first cycle after this receiver's reset
    longint       grants[$];   // cycles of the latest grant decisions
    int           drain_percent;
    bit           withhold;    // stop draining
    bit           grant_hold;  // stop granting with entries free
    longint       received;
    longint       dropped;
    longint       resyncs;
    string        error;
    random_source random;

    function new(int depth, random_source random);
      this.depth = depth;
      this.random = random;
      drain_percent = 100;
      withhold = 0;
      grant_hold = 0;
      received = 0;
      dropped = 0;
      resyncs = 0;
      reset_state(0);
    endfunction

    function void reset_state(longint first);
      fifo.delete();
      grants.delete();
      held.valid = 0;
      upstream = 0;
      ready = 0;
      settled = 0;
      settle_from = 0;
      released = first;
    endfunction

    function int grants_since(longint cycle);
      int count;
      count = 0;
      foreach (grants[i]) begin
        if (grants[i] >= cycle) begin
          count++;
        end
      end
      return count;
    endfunction

    // Returns 0 on a protocol error, described in error
    function bit cycle(longint at, bit valid, flit_t flit, output bit credit);
      int  next_upstream;
      int  taken;
      bit  fine;
      bit  launched;
      fine = 1;
      error = "";
      credit = 0;

      if (upstream + fifo.size() > depth) begin
        error = $sformatf("%0d credits upstream with %0d flits stored", upstream, fifo.size());
        fine = 0;
      end

      // Grant from this cycle's registers
      next_upstream = upstream;
      if (ready && !grant_hold && upstream + fifo.size() < depth) begin
        credit = 1;
        next_upstream++;
        grants.push_back(at);
      end
      while (grants.size() != 0 && grants[0] < at - 8) begin
        void'(grants.pop_front());
      end

      // Launch toward the next instance, the FIFO head or else the input flit
      launched = !withhold && (drain_percent >= 100 || random.chance(drain_percent));
      if (launched && fifo.size() != 0) begin
        void'(fifo.pop_front());
        launched = 0;
      end

      // Input register
      if (held.valid && held.flit.kind == FLIT_RESYNC) begin
        if (at >= released + 7) begin
          taken = resync_count(held.flit.data) + grants_since(at - 7);
          resyncs++;
          if (settled && taken != next_upstream) begin
            // Keep the true count so that one wrong snapshot is reported once
            error = $sformatf("RESYNC with snapshot %0d on a settled link gives %0d credits upstream, %0d expected",
                              resync_count(held.flit.data), taken, next_upstream);
            fine = 0;
          end else if (taken + fifo.size() > depth) begin
            error = $sformatf("RESYNC gives %0d credits upstream with %0d flits stored", taken,
                              fifo.size());
            fine = 0;
          end else begin
            next_upstream = taken;
            ready = 1;
            settled = at >= settle_from;
          end
        end
      end else if (held.valid && !ready) begin
        dropped++;
      end else if (held.valid) begin
        if (upstream == 0) begin
          error = "flit arrived without credit";
          fine = 0;
        end else begin
          next_upstream--;
        end
        received++;
        if (!launched) begin
          fifo.push_back(held.flit);
        end
      end
      upstream = next_upstream;
      held.valid = valid;
      held.flit = flit;
      return fine;
    endfunction
  endclass

  // PASS-THROUGH CHECK
  // Predicts ring_out from ring_in: every forwarded flit is launched one
  // edge after it arrives, or at the first later edge at which the launch
  // stage is free and the unit holds a credit, and leaves three edges after
  // launch. A credit pulse sampled at edge c counts from edge c + lag.
  class ring_monitor;
    int             base;     // credits the unit held at restart
    int             lag;
    expected_flit_t expected[$];
    longint         credit_edges[$];
    longint         usable_credits;
    longint         emitted;
    longint         last_launch;
    bit             enabled;
    bit             dropping;  // unit reset, no tile start taken since
    int             errors;
    longint         forwarded;

    function new(int base, int lag);
      this.lag = lag;
      errors = 0;
      forwarded = 0;
      restart(0, base);
      dropping = 0;
    endfunction

    // Called when the unit's downstream link starts again. Flits that came
    // in after the reset, once the upstream link was ready, stay expected.
    function void restart(longint at, int base);
      this.base = base;
      // Pulses from wire cycle at - 5 on are not in the snapshot
      while (credit_edges.size() != 0 && credit_edges[0] < at - 5) begin
        void'(credit_edges.pop_front());
      end
      usable_credits = 0;
      emitted = 0;
      last_launch = at;
      enabled = 1;
    endfunction

    // The unit is reset: what is inside is lost and nothing leaves until
    // its RESYNC flit
    function void stop();
      expected.delete();
      credit_edges.delete();
      enabled = 0;
      dropping = 1;
    endfunction

    function void arrive(flit_t flit, longint at);
      expected_flit_t entry;
      if (flit.kind == FLIT_RESYNC) begin
        return;
      end
      if (dropping && (flit.kind == FLIT_KEY || flit.kind == FLIT_VALUE)) begin
        return;
      end
      if (flit.kind == FLIT_KEY_PASS || flit.kind == FLIT_KEY_TILE) begin
        dropping = 0;
      end
      if (flit.kind == FLIT_CONFIG) begin
        if (flit.data[CFG_HOP_LSB +: 8] == 8'd0) begin
          return;
        end
        flit.data[CFG_HOP_LSB +: 8] = flit.data[CFG_HOP_LSB +: 8] - 8'd1;
      end
      entry.flit = flit;
      entry.arrival = at;
      expected.push_back(entry);
    endfunction

    function void credit(longint at);
      credit_edges.push_back(at);
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20) begin
        $display("BENCH FAIL ring_out: %s", text);
      end
    endfunction

    // Output sampled at edge
    function void observe(longint at, bit valid, logic [3:0] kind, logic [255:0] data);
      longint launch;
      longint earliest;
      bit     has_credit;
      launch = at - 3;
      while (credit_edges.size() != 0 && credit_edges[0] + lag <= launch) begin
        void'(credit_edges.pop_front());
        usable_credits++;
      end
      has_credit = longint'(base) + usable_credits - emitted > 0;
      if (!enabled) begin
        if (valid) begin
          fail($sformatf("flit of type %0d at edge %0d while the link is down", kind, at));
        end
        return;
      end
      if (valid) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected flit of type %0d at edge %0d", kind, at));
        end else begin
          if (expected[0].flit.kind != kind || expected[0].flit.data != data) begin
            fail($sformatf("edge %0d: type %0d data %h, expected type %0d data %h (arrived at edge %0d)",
                           at, kind, data, expected[0].flit.kind, expected[0].flit.data,
                           expected[0].arrival));
          end else if (at < expected[0].arrival + 4) begin
            fail($sformatf("edge %0d: flit arrived at edge %0d left early", at, expected[0].arrival));
          end
          void'(expected.pop_front());
        end
        emitted++;
        forwarded++;
        last_launch = launch;
      end else if (expected.size() != 0) begin
        earliest = expected[0].arrival + 1;
        if (earliest < last_launch + 1) begin
          earliest = last_launch + 1;
        end
        if (launch >= earliest && has_credit) begin
          fail($sformatf("edge %0d: flit that arrived at edge %0d held although the unit had a credit",
                         at, expected[0].arrival));
          // Resume prediction after the first report
          last_launch = launch;
        end
      end
    endfunction
  endclass

endpackage
