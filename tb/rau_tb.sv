`timescale 1ns / 1ps

module rau_tb;

  import rau_pkg::*;
  import rau_model_pkg::*;
  import rau_tb_pkg::*;

  // A credit pulse in cycle y counts for the launch decision in y + 3
  localparam int DEPTH = FIFO_DEPTH;
  localparam int CREDIT_LAG = 3;

  // CLOCK
  real  period_ns;
  logic clk;
  logic rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DESIGN
  logic         ring_in_valid;
  logic [3:0]   ring_in_type;
  logic [255:0] ring_in_data;
  logic         ring_in_credit;
  logic         ring_out_valid;
  logic [3:0]   ring_out_type;
  logic [255:0] ring_out_data;
  logic         ring_out_credit;
  logic         host_in_valid;
  logic [127:0] host_in_data;
  logic         host_in_ready;
  logic         host_out_valid;
  logic [127:0] host_out_data;
  logic         host_out_ready;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rau dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_type    (ring_in_type),
    .ring_in_data    (ring_in_data),
    .ring_in_credit  (ring_in_credit),
    .ring_out_valid  (ring_out_valid),
    .ring_out_type   (ring_out_type),
    .ring_out_data   (ring_out_data),
    .ring_out_credit (ring_out_credit),
    .host_in_valid   (host_in_valid),
    .host_in_data    (host_in_data),
    .host_in_ready   (host_in_ready),
    .host_out_valid  (host_out_valid),
    .host_out_data   (host_out_data),
    .host_out_ready  (host_out_ready),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in = '0;

  // RESET AS THE UNIT SEES IT
  // Two synchronizer flops and two plain flops: the unit's registers are
  // reset at an edge where reset_shadow was high before it.
  logic sync_first;
  logic sync_second;
  logic hold_first;
  logic reset_shadow;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  always @(posedge clk) begin
    hold_first <= !sync_second;
    reset_shadow <= hold_first;
  end

  // BENCH STATE
  string          test_name;
  longint         edge_count;
  longint         trace_until;    // print the ring ports up to this edge
  longint         watchdog_edges;
  int             errors;
  bit             checks_on;      // first reset has ended
  bit             reset_before;   // registers were reset at the previous edge
  bit             reset_driven;   // the bench has pulled rst_n low
  longint         fall_edge;      // edges before rst_n last fell
  bit             unit_reset_seen; // the unit's registers have been reset once
  bit             ring_reset;     // neighbours are reset with the unit
  bit             link_in_up;     // the unit has taken the upstream RESYNC
  longint         released_edge;  // first edge after the last reset
  longint         first_resync_edge;
  int             ring_out_idle;
  bit             excess_reported;
  random_source   random;
  ring_sender     sender;
  ring_receiver   receiver;
  ring_monitor    monitor;
  rau_model       model;
  flit_t          driven_flit;

  // Host in
  logic [127:0]   q_beats[$];
  int             host_in_stall;
  longint         beats_taken;     // since reset
  longint         q_taken_edge;
  longint         shard_edges[$];  // edge of each shard's 256th beat, since reset
  longint         ready_edges[$];  // first edge with host_in_ready high after each of them

  // Host out
  int             host_out_stall;
  longint         host_out_hold_until;
  longint         host_out_stop_at;   // ready low once this many beats are taken
  longint         host_out_takes[$];  // edges after which ready is high for one cycle
  int             host_out_period;    // ready high in the first host_out_open cycles of each period
  int             host_out_open;
  longint         beats_taken_out;
  bit             host_out_pending;
  logic [127:0]   host_out_last;
  logic [127:0]   result_beats[529];
  int             result_count;
  int             passes_checked;
  int             mismatched_passes;

  // Expected results in pass order
  class pass_result;
    logic [127:0] beats[529];
  endclass
  pass_result     expected_results[$];

  // Ring-in observations
  longint         tile_start_edges[$];
  longint         timed_edges[$];
  longint         beats_at_arrival[longint]; // result beats of this run taken when a timed flit arrived

  // Shows the first three failures of each kind, a kind being the text
  // without its numbers
  int fail_kinds[string];

  function automatic void fail(string text);
    string kind;
    kind = "";
    for (int i = 0; i < text.len() && kind.len() < 48; i++) begin
      if (text[i] < "0" || text[i] > "9") begin
        kind = {kind, string'(text[i])};
      end
    end
    errors++;
    if (!fail_kinds.exists(kind)) begin
      fail_kinds[kind] = 0;
    end
    fail_kinds[kind]++;
    if (fail_kinds[kind] <= 3) begin
      $display("BENCH FAIL %0d: %s", edge_count, text);
    end
  endfunction

  // PER-EDGE MODELS AND CHECKS
  always @(posedge clk) begin
    bit     reset_now;
    bit     credit_in;
    bit     send_valid;
    flit_t  send_flit;
    flit_t  out_flit;
    bit     credit_out;
    bit     taken;

    edge_count++;
    // The shadow's plain flops start unknown, so it is trusted from the third edge after rst_n
    // fell, when the unit's registers are reset. Until its first reset has acted the unit's
    // outputs are arbitrary and nothing is judged.
    reset_now = reset_shadow === 1'b1 && reset_driven && edge_count >= fall_edge + 3;
    if (unit_reset_seen) begin
      // Outputs must be quiet and known
      if (reset_before) begin
        if (ring_in_credit !== 1'b0 || ring_out_valid !== 1'b0 || host_in_ready !== 1'b0
            || host_out_valid !== 1'b0) begin
          fail($sformatf("port active in reset: credit %b ring_out_valid %b host_in_ready %b host_out_valid %b",
                         ring_in_credit, ring_out_valid, host_in_ready, host_out_valid));
        end
      end
      if (checks_on && $isunknown({ring_in_credit, ring_out_valid, host_in_ready, host_out_valid})) begin
        fail($sformatf("unknown control output: credit %b ring_out_valid %b host_in_ready %b host_out_valid %b",
                       ring_in_credit, ring_out_valid, host_in_ready, host_out_valid));
      end
      if (checks_on && ring_out_valid === 1'b1 && $isunknown(ring_out_type)) begin
        fail("unknown ring_out_type with ring_out_valid");
      end

      // Reset released: this is the first edge of normal operation
      if (!reset_now && reset_before) begin
        checks_on = 1;
        released_edge = edge_count;
        first_resync_edge = edge_count + 10;
        receiver.settle_from = edge_count + 11;
        if (ring_reset) begin
          sender.quiet_until = edge_count + 2;
          receiver.released = edge_count;
        end
      end

      if (edge_count < trace_until) begin
        $display("trace %0d: reset %b in %b/%0d credit_up %b | out %b/%0d %h credit_down %b", edge_count,
                 reset_now, ring_in_valid, ring_in_type, ring_in_credit, ring_out_valid, ring_out_type,
                 ring_out_data[7:0], ring_out_credit);
      end

      // UPSTREAM LINK
      credit_in = (ring_in_credit === 1'b1);
      if (credit_in && !link_in_up && checks_on) begin
        fail("credit granted upstream before the unit took a RESYNC");
      end
      if (ring_in_valid && !reset_now) begin
        if (driven_flit.kind == FLIT_RESYNC) begin
          // In the input register in the next cycle, taken from seven cycles
          // after the release on
          if (edge_count + 1 >= released_edge + 7) begin
            link_in_up = 1;
          end
        end else if (link_in_up) begin
          monitor.arrive(driven_flit, edge_count);
          if (driven_flit.timed) begin
            timed_edges.push_back(edge_count);
            beats_at_arrival[edge_count] = longint'(passes_checked) * 529 + result_count;
          end
          if (driven_flit.kind == FLIT_KEY_TILE || driven_flit.kind == FLIT_KEY_PASS) begin
            tile_start_edges.push_back(edge_count);
          end
        end
      end
      send_valid = 0;
      send_flit = make_flit(FLIT_IDLE, '0);
      if (!(reset_now && ring_reset)) begin
        sender.cycle(edge_count, credit_in, send_valid, send_flit);
      end
      if (sender.total() > DEPTH) begin
        // Report the first excess pulse of a run; later ones follow from it
        if (!excess_reported) begin
          fail($sformatf("upstream holds %0d credits, more than the FIFO depth", sender.total()));
        end else begin
          errors++;
        end
        excess_reported = 1;
        sender.pulses--;
      end
      driven_flit <= send_flit;
      ring_in_valid <= send_valid;
      ring_in_type <= send_flit.kind;
      ring_in_data <= send_flit.data;

      // DOWNSTREAM LINK
      if (ring_out_credit && !reset_now) begin
        monitor.credit(edge_count);
      end
      if (checks_on && !reset_now && edge_count == first_resync_edge
          && !(ring_out_valid === 1'b1 && ring_out_type == FLIT_RESYNC)) begin
        fail("no RESYNC on ring_out ten cycles after the release of reset");
      end
      if (ring_out_valid === 1'b1) begin
        ring_out_idle = 0;
      end else if (monitor.enabled && !reset_now) begin
        ring_out_idle++;
        if (ring_out_idle == 8) begin
          fail("ring_out idle for 8 cycles without a RESYNC");
        end
      end
      if (ring_out_valid === 1'b1 && ring_out_type == FLIT_RESYNC) begin
        if (!monitor.enabled) begin
          monitor.restart(edge_count, resync_count(ring_out_data));
        end
        monitor.observe(edge_count, 1'b0, ring_out_type, ring_out_data);
      end else begin
        monitor.observe(edge_count, ring_out_valid === 1'b1, ring_out_type, ring_out_data);
      end
      out_flit = make_flit(ring_out_type, ring_out_data);
      credit_out = 0;
      if (!(reset_now && ring_reset)) begin
        if (!receiver.cycle(edge_count, ring_out_valid === 1'b1, out_flit, credit_out)) begin
          fail($sformatf("downstream link, flit of type %0d: %s", ring_out_type, receiver.error));
        end
      end
      ring_out_credit <= credit_out;

      // HOST IN
      taken = host_in_valid && host_in_ready === 1'b1;
      if (host_in_ready === 1'b1 && q_taken_edge == edge_count - 1 && beats_taken % 256 == 0
          && beats_taken != 0) begin
        fail("host_in_ready still high in the cycle after the 256th beat");
      end
      if (host_in_ready === 1'b1 && beats_taken >= 256 && sender.marks_sent < beats_taken / 256
          && !reset_now) begin
        fail($sformatf("host_in_ready high while pass %0d may still read its shard", beats_taken / 256 - 1));
      end
      if (host_in_ready === 1'b1 && !reset_now && ready_edges.size() < shard_edges.size()) begin
        ready_edges.push_back(edge_count);
      end
      if (taken && !reset_now) begin
        if (q_beats.size() != 0) begin
          void'(q_beats.pop_front());
        end
        beats_taken++;
        q_taken_edge = edge_count;
        if (beats_taken % 256 == 0) begin
          shard_edges.push_back(edge_count);
        end
      end
      if (q_beats.size() != 0 && !(host_in_stall != 0 && random.chance(host_in_stall))) begin
        host_in_valid <= 1'b1;
        host_in_data <= q_beats[0];
      end else begin
        host_in_valid <= 1'b0;
        host_in_data <= '0;
      end

      // HOST OUT
      if (host_out_pending && !reset_now && !reset_before) begin
        if (host_out_valid !== 1'b1 || host_out_data !== host_out_last) begin
          fail("host_out_valid fell or host_out_data changed before the beat was taken");
        end
      end
      host_out_pending = 0;
      if (host_out_valid === 1'b1 && !reset_now) begin
        if (host_out_ready) begin
          collect_beat(host_out_data);
        end else begin
          host_out_pending = 1;
          host_out_last = host_out_data;
        end
      end
      while (host_out_takes.size() != 0 && host_out_takes[0] < edge_count) begin
        void'(host_out_takes.pop_front());
      end
      if (beats_taken_out >= host_out_stop_at) begin
        host_out_ready <= host_out_takes.size() != 0 && host_out_takes[0] == edge_count;
      end else if (edge_count < host_out_hold_until) begin
        host_out_ready <= 1'b0;
      end else if (host_out_period != 0) begin
        host_out_ready <= edge_count % host_out_period < host_out_open;
      end else begin
        host_out_ready <= !(host_out_stall != 0 && random.chance(host_out_stall));
      end

      // Reset takes effect; outputs sampled at this edge still count
      if (reset_now && !reset_before) begin
        monitor.stop();
        link_in_up = 0;
        first_resync_edge = -1;
        ring_out_idle = 0;
        result_count = 0;
        host_out_pending = 0;
        expected_results.delete();
        beats_taken = 0;
        shard_edges.delete();
        ready_edges.delete();
        receiver.settled = 0;
        receiver.settle_from = watchdog_edges;
        if (ring_reset) begin
          sender.reset_state(watchdog_edges);
          receiver.reset_state(watchdog_edges);
        end
      end

      reset_before = reset_now;
    end

    // At the edge that first resets the unit its outputs still show the start state, so the
    // models start at the next edge.
    if (reset_now && !unit_reset_seen) begin
      unit_reset_seen = 1;
      $asserton;
    end

    if (edge_count > watchdog_edges) begin
      $display("BENCH FAIL watchdog: %0d edges", edge_count);
      $display("BENCH FAIL");
      $finish(0);
    end
  end

  // RESULTS
  function automatic string beat_text(int index, logic [127:0] beat);
    if (index == 0) begin
      return $sformatf("status valid %0d framing %0d config %0d empty %0d steps %0d pass %0d",
                       beat[0], beat[1], beat[2], beat[3], beat[31:16], beat[63:48]);
    end
    if (index <= 512) begin
      return $sformatf("query %0d dims %0d-%0d", (index - 1) / 8, 8 * ((index - 1) % 8),
                       8 * ((index - 1) % 8) + 7);
    end
    return $sformatf("lse of queries %0d-%0d", 4 * (index - 513), 4 * (index - 513) + 3);
  endfunction

  function automatic void collect_beat(logic [127:0] beat);
    pass_result expected;
    int         shown;
    int         wrong;
    result_beats[result_count] = beat;
    result_count++;
    beats_taken_out++;
    if (result_count < 529) begin
      return;
    end
    result_count = 0;
    if (expected_results.size() == 0) begin
      fail("results of a pass that the bench did not send");
      return;
    end
    expected = expected_results.pop_front();
    shown = 0;
    wrong = 0;
    for (int i = 0; i < 529; i++) begin
      if (result_beats[i] !== expected.beats[i]) begin
        wrong++;
        if (shown < 6) begin
          $display("BENCH FAIL pass %0d beat %0d (%s): got %h expected %h", passes_checked, i,
                   beat_text(i, expected.beats[i]), result_beats[i], expected.beats[i]);
          shown++;
        end
      end
    end
    $display("pass %0d at edge %0d: %s", passes_checked, edge_count, beat_text(0, result_beats[0]));
    if (wrong != 0) begin
      fail($sformatf("pass %0d: %0d of 529 result beats differ, expected %s", passes_checked, wrong,
                     beat_text(0, expected.beats[0])));
      mismatched_passes++;
    end
    passes_checked++;
  endfunction

  // STIMULUS
  logic [127:0]   shard[256];
  logic [255:0]   key_flits[128];
  logic [255:0]   value_flits[128];
  model_config_t  next_config;
  bit             next_config_present;
  model_config_t  pass_config;
  bit             pass_config_present;
  bit             pass_usable;      // the unit opens the current pass
  int             pass_index;       // pass starts sent since reset, lost ones included
  bit             pass_sending;     // the current pass has started and not ended
  int             number_shift;     // host numbering error
  int             pass_tiles;       // tiles sent in the current pass
  bit             pass_damaged;
  int             passes_expected;  // passes with results still to come
  int             tile_starts_queued;
  int             tile_extra_position;
  bit             release_at_start; // the next pass start releases the shard of one without a record
  flit_t          tile_extra_flits[$];

  function automatic void note(string text);
    $display("edge %0d: %s", edge_count, text);
  endfunction

  task automatic next_edge();
    @(negedge clk);
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void push_flit(flit_t flit);
    if (flit.kind == FLIT_KEY_TILE || flit.kind == FLIT_KEY_PASS) begin
      tile_starts_queued++;
    end
    if (flit.kind == FLIT_KEY_PASS && release_at_start && !pass_damaged) begin
      if (flit.mark < pass_index) begin
        flit.mark = pass_index;
      end
      release_at_start = 0;
    end
    sender.pending.push_back(flit);
  endfunction

  // Element setters in the memory layouts of the specification
  function automatic void set_query(int query, int dim, logic [7:0] value);
    shard[4 * query + dim / 16][8 * (dim % 16) +: 8] = value;
  endfunction

  function automatic void set_key(int key, int dim, logic [7:0] value);
    int word;
    word = 64 * (dim / 16) + key;
    key_flits[word / 2][128 * (word % 2) + 8 * (dim % 16) +: 8] = value;
  endfunction

  function automatic void set_value(int key, int dim, logic [7:0] value);
    int word;
    word = 4 * dim + key / 16;
    value_flits[word / 2][128 * (word % 2) + 8 * (key % 16) +: 8] = value;
  endfunction

  function automatic void random_shard(int low, int high);
    for (int i = 0; i < 256; i++) begin
      shard[i] = random.word(low, high);
    end
  endfunction

  function automatic void random_tile(int low, int high);
    for (int i = 0; i < 128; i++) begin
      key_flits[i] = {random.word(low, high), random.word(low, high)};
      value_flits[i] = {random.word(low, high), random.word(low, high)};
    end
  endfunction

  // One unmasked step, then a fully masked one
  function automatic model_config_t single_step(int query_base);
    return make_config(query_base, query_base - 63, 200, 0, 2, 1);
  endfunction

  function automatic void load_shard();
    for (int i = 0; i < 256; i++) begin
      q_beats.push_back(shard[i]);
      model.load_q(i, shard[i]);
    end
  endfunction

  // The number of the next pass start behind a CONFIG queued now
  function automatic logic [15:0] config_number();
    return 16'(pass_index + int'(pass_sending) + number_shift);
  endfunction

  function automatic void send_config(model_config_t cfg, int hop);
    cfg.number = config_number();
    push_flit(make_flit(FLIT_CONFIG, config_data(cfg, 8'(hop))));
    if (hop == 0) begin
      next_config = cfg;
      next_config_present = 1;
    end
  endfunction

  function automatic void start_pass();
    pass_config = next_config;
    pass_config_present = next_config_present;
    next_config_present = 0;
    model.start_pass(pass_config, pass_config_present);
    pass_usable = !model.config_error;
    pass_sending = 1;
    pass_tiles = 0;
    pass_damaged = 0;
  endfunction

  // Last tile whose step is computed, -1 when none
  function automatic int last_computed_step();
    int last;
    last = -1;
    if (!pass_usable) begin
      return -1;
    end
    for (int step = 0; step < int'(pass_config.steps); step++) begin
      if (step_class(pass_config, step) != 2) begin
        last = step;
      end
    end
    return last;
  endfunction

  // Queues the tile in key_flits and value_flits as the pass's next step.
  // The shard may be released once the last computed tile has gone in, or
  // for an empty pass its last tile, or for an invalid one its start.
  function automatic void send_tile();
    flit_t flit;
    int    release_tile;
    int    release_flit;
    release_tile = last_computed_step();
    release_flit = 255;
    if (!pass_usable) begin
      release_tile = 0;
      release_flit = 0;
    end else if (release_tile < 0) begin
      release_tile = int'(pass_config.steps) - 1;
    end
    for (int i = 0; i < 256; i++) begin
      if (i == 0) begin
        flit = make_flit(pass_tiles == 0 ? FLIT_KEY_PASS : FLIT_KEY_TILE, key_flits[0]);
      end else if (i % 2 == 0) begin
        flit = make_flit(FLIT_KEY, key_flits[i / 2]);
      end else begin
        flit = make_flit(FLIT_VALUE, value_flits[i / 2]);
      end
      if (pass_tiles == release_tile && i == release_flit && !pass_damaged) begin
        flit.mark = pass_index + 1;
      end
      push_flit(flit);
      if (i == tile_extra_position) begin
        foreach (tile_extra_flits[extra]) begin
          push_flit(tile_extra_flits[extra]);
        end
        tile_extra_flits.delete();
        tile_extra_position = -1;
      end
    end
    if (!pass_damaged) begin
      model.tile(key_flits, value_flits);
    end
    pass_tiles++;
  endfunction

  // Queues the tile with count flits from first left out
  function automatic void send_damaged_tile(int first, int count);
    flit_t flit;
    for (int i = 0; i < 256; i++) begin
      if (i == 0) begin
        flit = make_flit(pass_tiles == 0 ? FLIT_KEY_PASS : FLIT_KEY_TILE, key_flits[0]);
      end else if (i % 2 == 0) begin
        flit = make_flit(FLIT_KEY, key_flits[i / 2]);
      end else begin
        flit = make_flit(FLIT_VALUE, value_flits[i / 2]);
      end
      if (i == first + count && !pass_damaged) begin
        flit.mark = pass_index + 1;
      end
      if (i < first || i >= first + count) begin
        push_flit(flit);
      end
    end
    if (!pass_damaged) begin
      model.framing_error();
    end
    pass_damaged = 1;
    pass_tiles++;
  endfunction

  // Queues the tile with a configuration flit after flit position, and a
  // second one for another instance when hop is not 0
  function automatic void insert_config_after(int position, model_config_t cfg, int own_hop,
                                              model_config_t other, int other_hop);
    tile_extra_position = position;
    tile_extra_flits.delete();
    cfg.number = config_number();
    other.number = cfg.number;
    tile_extra_flits.push_back(make_flit(FLIT_CONFIG, config_data(cfg, 8'(own_hop))));
    if (other_hop != 0) begin
      tile_extra_flits.push_back(make_flit(FLIT_CONFIG, config_data(other, 8'(other_hop))));
    end
    if (own_hop == 0) begin
      next_config = cfg;
      next_config_present = 1;
    end
  endfunction

  function automatic void end_pass();
    pass_result result;
    result = new();
    model.end_pass(result.beats);
    expected_results.push_back(result);
    passes_expected++;
    pass_index++;
    pass_sending = 0;
  endfunction

  // A pass start that finds no free record, or one lost upstream, takes a
  // number and uses up the shard loaded for it, and gives no result. Its
  // tiles are forwarded unwritten.
  function automatic void skip_pass();
    model.skip_pass();
    pass_index++;
    pass_sending = 0;
    pass_tiles = 0;
    pass_damaged = 1;
    next_config_present = 0;
  endfunction

  // A pass start lost upstream where the unit cannot see it. The host has
  // counted it, so the next CONFIG's number shows the gap.
  function automatic void lose_pass_start();
    pass_index++;
    pass_sending = 0;
    pass_tiles = 0;
    pass_damaged = 1;
    next_config_present = 0;
  endfunction

  // A closing pass: a pass start with no configuration and no tile behind
  // it, with a shard loaded
  function automatic void send_closing_pass();
    flit_t flit;
    random_shard(3, 9);
    load_shard();
    start_pass();
    flit = make_flit(FLIT_KEY_PASS, {random.word(3, 9), random.word(3, 9)});
    flit.mark = pass_index + 1;
    push_flit(flit);
    end_pass();
  endfunction

  // A closing pass that finds the short record held takes no record. It
  // takes its number and uses up its shard, which goes once the next pass
  // start that takes a record has arrived, and it gives no result.
  function automatic void send_unrecorded_closing_pass();
    random_shard(3, 9);
    load_shard();
    skip_pass();
    push_flit(make_flit(FLIT_KEY_PASS, {random.word(3, 9), random.word(3, 9)}));
    release_at_start = 1;
  endfunction

  task automatic send_random_tiles(int count);
    for (int tile = 0; tile < count; tile++) begin
      random_tile(3, 9);
      send_tile();
    end
  endtask

  // One whole pass of random tiles
  task automatic run_pass(model_config_t cfg, int low, int high);
    random_shard(low, high);
    load_shard();
    send_config(cfg, 0);
    start_pass();
    for (int step = 0; step < int'(cfg.steps); step++) begin
      random_tile(low, high);
      send_tile();
    end
    end_pass();
  endtask

  // SEQUENCING
  task automatic wait_results(int timeout);
    longint limit;
    limit = edge_count + timeout;
    while (passes_checked < passes_expected && edge_count < limit) begin
      next_edge();
    end
    if (passes_checked < passes_expected) begin
      fail($sformatf("%0d of %0d passes drained after %0d cycles", passes_checked, passes_expected,
                     timeout));
    end
  endtask

  // The status beat of the pass whose results come index-th has been taken
  function automatic bit status_seen(int index);
    return passes_checked > index || (passes_checked == index && result_count > 0);
  endfunction

  task automatic wait_status(int index, int timeout);
    longint limit;
    limit = edge_count + timeout;
    while (!status_seen(index) && edge_count < limit) begin
      next_edge();
    end
    if (status_seen(index)) begin
      note($sformatf("status beat of pass %0d taken", index));
    end else begin
      fail($sformatf("no status beat of pass %0d after %0d cycles", index, timeout));
    end
  endtask

  task automatic wait_timed(int count, int timeout);
    longint limit;
    limit = edge_count + timeout;
    while (timed_edges.size() < count && edge_count < limit) begin
      next_edge();
    end
    if (timed_edges.size() < count) begin
      fail($sformatf("%0d of %0d timed flits arrived after %0d cycles", timed_edges.size(), count,
                     timeout));
    end
  endtask

  // The pass whose results come index-th holds its record, or the short
  // record, until its last beat has been handed to the host port, and that
  // comes no earlier than beat 527 shows on host_out
  function automatic bit held_at(longint arrival, int index);
    return beats_at_arrival.exists(arrival) && beats_at_arrival[arrival] < longint'(index) * 529 + 527;
  endfunction

  function automatic bit drained_at(longint arrival, int index);
    return beats_at_arrival.exists(arrival) && beats_at_arrival[arrival] >= longint'(index + 1) * 529;
  endfunction

  // A pass start that opens no pass takes no record while the short record
  // is held, here by the pass whose results come index-th
  task automatic expect_short_held(int order, int index, int timeout);
    wait_timed(order + 1, timeout);
    if (timed_edges.size() > order) begin
      note($sformatf("pass start without a record in at edge %0d", timed_edges[order]));
      if (!held_at(timed_edges[order], index)) begin
        fail($sformatf("pass start at edge %0d found the short record of pass %0d free, so it takes that record",
                       timed_edges[order], index));
      end
    end
  endtask

  task automatic wait_ring_idle(int timeout);
    longint limit;
    limit = edge_count + timeout;
    while ((sender.pending.size() != 0 || monitor.expected.size() != 0) && edge_count < limit) begin
      next_edge();
    end
    if (sender.pending.size() != 0 || monitor.expected.size() != 0) begin
      fail($sformatf("ring not idle after %0d cycles: %0d flits unsent, %0d not forwarded",
                     timeout, sender.pending.size(), monitor.expected.size()));
      $display("upstream holds %0d credits, %0d shard beats waiting, %0d of %0d passes drained, %0d of %0d tile starts sent",
               sender.total(), q_beats.size(), passes_checked, passes_expected,
               tile_start_edges.size(), tile_starts_queued);
      if (sender.pending.size() != 0) begin
        $display("next flit: type %0d", sender.pending[0].kind);
      end
    end
  endtask

  task automatic wait_link_up(int timeout);
    longint limit;
    limit = edge_count + timeout;
    while (!(link_in_up && receiver.ready) && edge_count < limit) begin
      next_edge();
    end
    if (!(link_in_up && receiver.ready)) begin
      fail($sformatf("links not resynchronized after %0d cycles", timeout));
    end
  endtask

  // What the unit drops in a reset, the bench forgets
  function automatic void forget_passes();
    model = new();
    pass_index = 0;
    pass_sending = 0;
    number_shift = 0;
    pass_tiles = 0;
    next_config_present = 0;
    release_at_start = 0;
    passes_expected = passes_checked;
    q_beats.delete();
    sender.marks_sent = 0;
    foreach (sender.pending[i]) begin
      sender.pending[i].mark = 0;
    end
  endfunction

  // The upstream instance is reset alone for three cycles when the flit with
  // behind flits left in the queue is at its head. The flits that the reset
  // and the drop mode take were never queued.
  task automatic reset_upstream(int behind);
    while (sender.pending.size() > behind && edge_count < watchdog_edges) begin
      next_edge();
    end
    if (sender.pending.size() != behind) begin
      fail($sformatf("upstream reset missed its flit: %0d flits queued, %0d expected", sender.pending.size(),
                     behind));
    end
    note($sformatf("upstream instance reset alone, type %0d at the head of its queue",
                   sender.pending.size() != 0 ? sender.pending[0].kind : FLIT_IDLE));
    sender.reset_in_tile(edge_count + 3);
  endtask

  // Reset of the unit, with its neighbours when whole_ring is set. The unit's
  // registers are reset from the third edge on.
  task automatic begin_reset(bit whole_ring);
    ring_reset = whole_ring;
    fall_edge = edge_count;
    rst_n = 1'b0;
    reset_driven = 1;
    wait_edges(3);
    forget_passes();
  endtask

  task automatic end_reset();
    rst_n = 1'b1;
    wait_edges(5);
  endtask

  task automatic apply_reset(bit whole_ring, int low_edges);
    begin_reset(whole_ring);
    if (low_edges > 3) begin
      wait_edges(low_edges - 3);
    end
    end_reset();
  endtask

  // One cycle of rst_n low, right after the unit granted a credit, with a
  // RESYNC on ring_in in the first cycle after the release, before the unit
  // may take one
  task automatic short_reset();
    ring_reset = 0;
    fall_edge = edge_count;
    rst_n = 1'b0;
    next_edge();
    rst_n = 1'b1;
    wait_edges(2);
    forget_passes();
    sender.resync_at = edge_count + 2;
    wait_edges(3);
  endtask

  // Waits for the ring and the results up to the run's watchdog
  task automatic finish(int margin);
    wait_ring_idle(int'(watchdog_edges - edge_count) - margin);
    wait_results(int'(watchdog_edges - edge_count) - margin);
    wait_edges(40);
    if (sender.total() != DEPTH || sender.pending.size() != 0) begin
      fail($sformatf("upstream holds %0d credits at the end, not %0d", sender.total(), DEPTH));
    end
    if (receiver.upstream + receiver.fifo.size() != DEPTH || !receiver.settled) begin
      fail($sformatf("downstream link not settled at the end: %0d credits out, %0d flits stored",
                     receiver.upstream, receiver.fifo.size()));
    end
    if (monitor.errors != 0) begin
      errors += monitor.errors;
    end
    if (expected_results.size() != 0 || result_count != 0) begin
      fail($sformatf("%0d passes and %0d beats left over", expected_results.size(), result_count));
    end
    $display("summary: %0d passes checked, %0d flits forwarded, %0d edges", passes_checked,
             monitor.forwarded, edge_count);
    foreach (fail_kinds[kind]) begin
      $display("failures of one kind: %0d x %s", fail_kinds[kind], kind);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish(0);
  endtask

  // TESTS
  task automatic test_basic();
    watchdog_edges = 120000;
    run_pass(make_config(4096, 0, 64, 0, 2, 0), 3, 9);
    run_pass(make_config(70000, 640, 64, 0, 2, 0), 2, 10);
    finish(1000);
  endtask

  task automatic test_masked();
    watchdog_edges = 220000;

    // Rows 0 to 9 see no key in the pass
    run_pass(make_config(1000, 1010, 64, 0, 2, 1), 3, 9);

    // Instance 0 of 64: the diagonal, then 63 masked tiles
    run_pass(make_config(0, 0, 64, 0, 64, 1), 3, 9);

    // Instance 31, scaled: one unmasked step, the diagonal, masked tiles
    run_pass(make_config(1984, 1920, 64, 0, 6, 1), 3, 9);

    // Instance 63, scaled: the diagonal is the last step; large maximum
    run_pass(make_config(4032, 3968, 64, 0, 2, 1), 11, 14);

    // Reverse order: masked, diagonal, unmasked
    run_pass(make_config(8000, 8064, 24'hFF_FFC0, 0, 3, 1), 3, 9);
    finish(1000);
  endtask

  task automatic test_config();
    model_config_t other;
    model_config_t first;
    model_config_t second;
    model_config_t third;
    model_config_t fourth;
    flit_t         extra;
    watchdog_edges = 200000;
    other = make_config(77, 5, 64, 1024, 9, 1);

    // Other instances' configuration and this instance's own, with an idle
    // and two reserved flit types that are forwarded unchanged
    send_config(other, 1);
    send_config(other, 7);
    send_config(other, 255);
    push_flit(make_flit(FLIT_IDLE, {random.word(0, 15), random.word(0, 15)}));
    push_flit(make_flit(4'd7, {random.word(0, 15), random.word(0, 15)}));
    push_flit(make_flit(4'd15, {random.word(0, 15), random.word(0, 15)}));
    run_pass(make_config(512, 0, 64, 0, 2, 0), 3, 9);

    // Back to back with another query base and causal set; the next
    // configuration arrives while step 0 computes
    first = make_config(100, 64, 64, 0, 2, 1);
    second = make_config(163, 227, 24'hFF_FFC0, 0, 3, 1);
    random_shard(3, 9);
    load_shard();
    send_config(first, 0);
    start_pass();
    random_tile(3, 9);
    send_tile();
    random_tile(3, 9);
    insert_config_after(60, second, 0, other, 3);
    send_tile();
    end_pass();

    // A masked step, the diagonal and an unmasked step; the next
    // configuration is written during step 2
    third = single_step(2000);
    random_shard(3, 9);
    load_shard();
    start_pass();
    random_tile(3, 9);
    send_tile();
    random_tile(3, 9);
    send_tile();
    random_tile(3, 9);
    insert_config_after(201, third, 0, other, 0);
    send_tile();
    end_pass();

    random_shard(3, 9);
    load_shard();
    start_pass();
    send_random_tiles(2);
    end_pass();

    // No configuration flit: forwarded and reported invalid
    random_shard(3, 9);
    load_shard();
    start_pass();
    send_random_tiles(2);
    end_pass();

    // Two configurations for one pass: the later one counts
    fourth = single_step(300);
    send_config(make_config(5000, 0, 64, 0, 4, 0), 0);
    run_pass(fourth, 3, 9);
    finish(1000);
  endtask

  task automatic test_backpressure();
    watchdog_edges = 200000;
    receiver.drain_percent = 35;
    host_in_stall = 40;
    host_out_stall = 50;
    fork
      begin
        // Long stretches without downstream credit
        for (int stretch = 0; stretch < 8; stretch++) begin
          wait_edges(2500);
          receiver.withhold = 1;
          wait_edges(3000);
          receiver.withhold = 0;
        end
      end
    join_none
    sender.idle_percent = 10;
    run_pass(make_config(9000, 0, 64, 0, 2, 0), 3, 9);
    run_pass(single_step(100), 3, 9);

    // The host keeps host_out_ready low for 2,000 cycles from the first
    // result beat while the next pass starts
    while (passes_checked == 0 && result_count == 0 && edge_count < 150000) begin
      next_edge();
    end
    host_out_hold_until = edge_count + 2000;
    run_pass(single_step(600), 3, 9);
    finish(1000);
  endtask

  task automatic test_reset();
    watchdog_edges = 360000;

    // Whole-ring reset in mid-traffic. Every input stays active through the
    // reset and in the first cycle after it.
    note("whole-ring reset while step 0 computes");
    run_pass(make_config(4096, 0, 64, 0, 2, 0), 3, 9);
    wait_edges(3000);
    begin_reset(1);
    run_pass(single_step(128), 3, 9);
    wait_edges(4);
    end_reset();
    wait_results(40000);

    // The unit alone for 3 cycles while upstream streams with every credit
    // out; its flits in the first cycle after the reset are dropped
    note("unit reset for 3 cycles while upstream streams");
    run_pass(make_config(8192, 0, 64, 0, 2, 0), 3, 9);
    wait_edges(300);
    apply_reset(0, 3);
    wait_link_up(40);
    wait_ring_idle(40000);

    note("unit reset while the downstream FIFO is full");
    run_pass(single_step(256), 3, 9);
    wait_edges(200);
    receiver.withhold = 1;
    wait_edges(100);
    apply_reset(0, 5);
    wait_edges(200);
    receiver.withhold = 0;
    wait_link_up(100);
    wait_ring_idle(40000);

    note("unit reset while it withholds credit for its last free bank");
    run_pass(make_config(300, 0, 64, 0, 3, 0), 3, 9);
    wait_edges(2000);
    apply_reset(0, 4);
    wait_link_up(100);
    wait_ring_idle(40000);

    note("unit reset while downstream withholds credit");
    run_pass(single_step(320), 3, 9);
    wait_edges(100);
    receiver.grant_hold = 1;
    wait_edges(100);
    apply_reset(0, 4);
    wait_edges(300);
    receiver.grant_hold = 0;
    wait_link_up(100);
    wait_ring_idle(40000);
    run_pass(single_step(400), 3, 9);
    wait_results(40000);

    // A one-cycle reset right after a grant, with a RESYNC that arrives too
    // early to be taken
    note("one-cycle reset after a grant");
    run_pass(single_step(330), 3, 9);
    wait_edges(200);
    while (ring_in_credit !== 1'b1 && edge_count < watchdog_edges) begin
      next_edge();
    end
    short_reset();
    wait_link_up(100);
    wait_ring_idle(40000);
    run_pass(single_step(5000), 3, 9);
    wait_results(40000);

    // The unit alone while it withholds credit because the next pass
    // record is still held by a pass that cannot drain. Configuration flits
    // for another instance wait behind the two passes; a whole pass waiting
    // there would be taken after the reset.
    note("unit reset while a pass record is withheld");
    host_out_hold_until = edge_count + 30000;
    run_pass(single_step(700), 3, 9);
    run_pass(single_step(800), 3, 9);
    for (int i = 0; i < 40; i++) begin
      send_config(single_step(i), 2);
    end
    wait_edges(20000);
    if (sender.pending.size() != 40) begin
      fail($sformatf("%0d flits passed a unit whose next pass record is held", 40 - sender.pending.size()));
    end
    apply_reset(0, 4);
    host_out_hold_until = 0;
    wait_link_up(100);
    wait_ring_idle(40000);

    // Both neighbours at once while the link is idle
    note("both neighbours reset");
    wait_edges(50);
    sender.reset_state(edge_count + 3);
    receiver.reset_state(edge_count + 1);
    wait_edges(100);
    run_pass(single_step(1000), 3, 9);
    wait_results(40000);

    // Each neighbour alone: upstream while idle, downstream while the unit
    // streams to it
    note("upstream neighbour reset");
    wait_edges(50);
    sender.reset_state(edge_count + 3);
    wait_edges(100);
    run_pass(single_step(640), 3, 9);
    wait_edges(400);
    note("downstream neighbour reset");
    receiver.reset_state(edge_count + 1);
    finish(1000);
  endtask

  task automatic test_framing();
    model_config_t stale;
    int            tail;
    int            start;
    watchdog_edges = 340000;

    // A freshly reset unit takes pass N's configuration, then pass N loses
    // its first tile and pass N + 1 its configuration: pass N is never seen
    // and pass N + 1 is invalid under the unit's count. Pass N + 2's number
    // then shows the lost start, whose shard is used up.
    stale = make_config(700, 0, 64, 0, 2, 0);
    send_config(stale, 0);
    random_shard(3, 9);
    load_shard();
    lose_pass_start();
    random_tile(3, 9);
    for (int i = 0; i < 256; i++) begin
      push_flit(make_flit(i == 0 ? FLIT_KEY_TILE : (i % 2 == 0 ? FLIT_KEY : FLIT_VALUE),
                          i % 2 == 0 ? key_flits[i / 2] : value_flits[i / 2]));
    end
    random_shard(3, 9);
    load_shard();
    start_pass();
    start = sender.pending.size();
    for (int step = 0; step < 2; step++) begin
      random_tile(3, 9);
      send_tile();
    end
    sender.pending[start].mark = pass_index;
    end_pass();
    random_shard(3, 9);
    load_shard();
    send_config(single_step(800), 0);
    start_pass();
    start = sender.pending.size();
    send_random_tiles(2);
    sender.pending[start].mark = pass_index;
    end_pass();

    // Even loss in step 1, found at the start of step 2
    random_shard(3, 9);
    load_shard();
    send_config(make_config(4096, 0, 64, 0, 3, 0), 0);
    start_pass();
    random_tile(3, 9);
    send_tile();
    random_tile(3, 9);
    send_damaged_tile(100, 14);
    random_tile(3, 9);
    send_tile();
    end_pass();
    run_pass(single_step(300), 3, 9);

    // Odd loss in step 0
    random_shard(3, 9);
    load_shard();
    send_config(make_config(4096, 0, 64, 0, 2, 0), 0);
    start_pass();
    random_tile(3, 9);
    send_damaged_tile(40, 13);
    random_tile(3, 9);
    send_tile();
    end_pass();
    run_pass(single_step(600), 3, 9);

    // Lost configuration flit
    random_shard(3, 9);
    load_shard();
    start_pass();
    send_random_tiles(2);
    end_pass();
    run_pass(single_step(900), 3, 9);

    late_framing();

    // The upstream instance is reset in the last tile of pass N while pass
    // N - 1 cannot drain, so the start of pass N + 1 arrives early. It is a
    // framing error that clears its copy, and it takes the short record
    // behind pass N: reported invalid under its own number, its shard used
    // up in order, so pass N + 2 must compute on its own.
    wait_results(int'(watchdog_edges - edge_count));
    note("early pass start behind two held records takes the short record");
    host_out_hold_until = edge_count + 40000;
    run_pass(single_step(1100), 3, 9);
    random_shard(3, 9);
    load_shard();
    send_config(make_config(1200, 0, 64, 0, 2, 0), 0);
    start_pass();
    send_random_tiles(1);
    random_tile(3, 9);
    send_damaged_tile(256, 0);
    end_pass();
    tail = sender.pending.size();
    random_shard(3, 9);
    load_shard();
    send_config(single_step(1300), 0);
    sender.pending[sender.pending.size() - 1].mark = pass_index;
    next_config_present = 0;
    start_pass();
    send_random_tiles(2);
    end_pass();
    random_shard(3, 9);
    load_shard();
    send_config(single_step(1400), 0);
    start_pass();
    start = sender.pending.size();
    send_random_tiles(2);
    sender.pending[start].mark = pass_index;
    end_pass();
    tail = sender.pending.size() - tail;
    while (sender.pending.size() > tail + 64 && edge_count < watchdog_edges) begin
      next_edge();
    end
    sender.reset_in_tile(edge_count + 3);
    finish(1000);
  endtask

  // A framing error in a masked tile after the pass's last computed step.
  // The drain starts only once the pass has ended, so the error makes the
  // pass invalid whether it comes while that step computes or long after.
  task automatic late_framing();
    int     index;
    int     position;
    longint step_end;
    longint limit;
    bit     early;

    wait_results(int'(watchdog_edges - edge_count));
    note("framing error in a masked tile while the last computed step runs");
    timed_edges.delete();
    random_shard(3, 9);
    load_shard();
    send_config(make_config(2000, 1937, 200, 0, 3, 1), 0);
    start_pass();
    index = passes_expected;
    random_tile(3, 9);
    send_tile();
    sender.pending[sender.pending.size() - 1].timed = 1;
    send_random_tiles(1);

    // Odd loss, found inside the tile
    random_tile(3, 9);
    position = sender.pending.size() + 41;
    send_damaged_tile(41, 1);
    sender.pending[position].timed = 1;
    end_pass();
    run_pass(single_step(2100), 3, 9);

    // The step cannot end before a step time after its last flit
    wait_timed(2, 40000);
    if (timed_edges.size() == 2) begin
      step_end = timed_edges[0] + 262144 / LANES;
      note($sformatf("computed tile in at edge %0d, error at edge %0d, step ends at edge %0d or later",
                     timed_edges[0], timed_edges[1], step_end));
      if (timed_edges[1] >= timed_edges[0] + 262144 / LANES / 2) begin
        fail($sformatf("framing error at edge %0d is not in the first half of the step that ends at edge %0d or later",
                       timed_edges[1], step_end));
      end
      if (status_seen(index)) begin
        fail("status of a pass left before the framing error in its masked tiles arrived");
      end
    end
    wait_results(int'(watchdog_edges - edge_count));

    // The masked tiles are held back until the computed step has long
    // finished. No status beat may leave before the pass has ended.
    note("framing error in a masked tile after the last computed step has finished");
    timed_edges.delete();
    random_shard(3, 9);
    load_shard();
    send_config(make_config(2200, 2137, 200, 0, 3, 1), 0);
    start_pass();
    index = passes_expected;
    random_tile(3, 9);
    send_tile();
    sender.pending[sender.pending.size() - 1].timed = 1;
    wait_timed(1, 40000);
    wait_edges(262144 / LANES + 4000);
    random_tile(3, 9);
    position = sender.pending.size() + 77;
    send_damaged_tile(77, 1);
    sender.pending[position].timed = 1;
    send_random_tiles(1);
    end_pass();
    run_pass(single_step(2300), 3, 9);
    early = 0;
    limit = edge_count + 40000;
    while (timed_edges.size() < 2 && edge_count < limit) begin
      if (!early && (status_seen(index) || host_out_valid === 1'b1)) begin
        fail($sformatf("status beat of pass %0d on host_out before its framing error arrived", index));
        early = 1;
      end
      next_edge();
    end
    if (timed_edges.size() == 2) begin
      note($sformatf("computed tile in at edge %0d, error at edge %0d", timed_edges[0], timed_edges[1]));
    end
    wait_status(index, 40000);
    wait_results(int'(watchdog_edges - edge_count));
  endtask

  task automatic test_numerics();
    watchdog_edges = 220000;

    // Unscaled Q. Queries 0 to 31 score exactly 1.0 or 0.0, so x is exactly
    // -log2(e)/8; queries 32 to 62 add subnormal elements; query 63 and key
    // dimension 3 are saturated.
    for (int i = 0; i < 256; i++) begin
      shard[i] = '0;
    end
    for (int query = 0; query < 64; query++) begin
      set_query(query, 0, 8'h38);
      if (query >= 32) begin
        set_query(query, 1, 8'(query % 8));
        set_query(query, 2, 8'(8'h80 | (query % 8)));
      end
    end
    for (int dim = 0; dim < 64; dim++) begin
      set_query(63, dim, dim % 2 == 0 ? 8'h7E : 8'hFE);
    end
    load_shard();
    send_config(single_step(63), 0);
    start_pass();
    random_tile(4, 8);
    for (int key = 0; key < 64; key++) begin
      set_key(key, 0, key % 2 == 0 ? 8'h38 : 8'h00);
      set_key(key, 1, random.e4m3(1, 14));
      set_key(key, 2, random.e4m3(1, 14));
      set_key(key, 3, 8'h7E);
    end
    send_tile();
    send_random_tiles(1);
    end_pass();

    // NaN in V (dimension 7) and in Q (query 9)
    random_shard(3, 9);
    shard[4 * 9 + 0][8 * 4 +: 8] = 8'h7F;
    load_shard();
    send_config(single_step(63), 0);
    start_pass();
    random_tile(3, 9);
    set_value(5, 7, 8'hFF);
    send_tile();
    send_random_tiles(1);
    end_pass();

    // NaN in K (key 3) and subnormal K elements
    random_shard(3, 9);
    load_shard();
    send_config(single_step(63), 0);
    start_pass();
    random_tile(0, 9);
    set_key(3, 2, 8'h7F);
    send_tile();
    send_random_tiles(1);
    end_pass();

    // The old row sum times alpha rounds up to a power of two (0x410BB800 x
    // 0x3EEA873E gives 8.0). Every query is 0.40625 in dimension 0 alone, so
    // each score is that times the key's element in dimension 0.
    for (int i = 0; i < 256; i++) begin
      shard[i] = '0;
    end
    for (int query = 0; query < 64; query++) begin
      set_query(query, 0, 8'h2D);
    end
    load_shard();
    send_config(make_config(4096, 0, 64, 0, 2, 0), 0);
    start_pass();
    random_tile(3, 9);
    for (int key = 0; key < 64; key++) begin
      for (int dim = 0; dim < 64; dim++) begin
        set_key(key, dim, 8'h00);
      end
      set_key(key, 0, key < 8 ? 8'h00 : 8'hFE);
    end
    set_key(7, 0, 8'hCC);
    set_key(8, 0, 8'hE8);
    set_key(9, 0, 8'hED);
    set_key(10, 0, 8'h32);
    send_tile();
    random_tile(3, 9);
    for (int key = 0; key < 64; key++) begin
      for (int dim = 0; dim < 64; dim++) begin
        set_key(key, dim, 8'h00);
      end
      set_key(key, 0, key == 20 ? 8'h58 : 8'hFE);
    end
    send_tile();
    end_pass();
    finish(1000);
  endtask

  task automatic test_wrap();
    watchdog_edges = 260000;

    // Span of four tiles: masked, masked, unmasked, diagonal, masked
    run_pass(make_config(64, 128, 64, 256, 5, 1), 3, 9);

    // Span that is no power of two: masked, unmasked after the wrap, diagonal
    run_pass(make_config(100, 256, 64, 320, 3, 1), 3, 9);

    // Step of two tiles over a span of six: unmasked, unmasked, diagonal,
    // unmasked after the wrap
    run_pass(make_config(256, 0, 128, 384, 4, 1), 3, 9);
    finish(1000);
  endtask

  task automatic test_passes();
    watchdog_edges = 460000;

    // Fully masked pass, a computed one right behind it while it drains,
    // then two fully masked passes in a row. Every shard is offered at once,
    // so the host tries to load each one early.
    run_pass(make_config(0, 640, 64, 0, 3, 1), 3, 9);
    run_pass(single_step(1000), 3, 9);
    run_pass(make_config(0, 640, 64, 0, 2, 1), 3, 9);
    run_pass(make_config(64, 640, 64, 0, 2, 1), 3, 9);
    run_pass(single_step(2000), 3, 9);
    wait_results(int'(watchdog_edges - edge_count));

    // Results held back from the start while the next passes finish, then
    // drained with host_out_ready high in 30 to 40% of cycles. The second
    // pass is not causal, so its late keys are computed.
    host_out_hold_until = edge_count + 6000;
    host_out_stall = 70;
    run_pass(make_config(0, 640, 64, 0, 2, 1), 3, 9);
    run_pass(make_config(0, 640, 64, 0, 2, 0), 3, 9);
    run_pass(single_step(3000), 3, 9);
    random_shard(3, 9);
    load_shard();
    start_pass();
    send_random_tiles(2);
    end_pass();
    run_pass(single_step(3100), 3, 9);
    wait_results(int'(watchdog_edges - edge_count));
    host_out_stall = 60;
    run_pass(single_step(3200), 3, 9);
    run_pass(make_config(64, 0, 64, 0, 2, 0), 3, 9);
    run_pass(single_step(3300), 3, 9);
    wait_results(int'(watchdog_edges - edge_count));
    host_out_stall = 0;
    invalid_drains();
    finish(1000);
  endtask

  // An invalid pass drains while the next pass computes its second step.
  // That step reads the row maximum and sum of each query once every 256
  // cycles, and the drain must leave the statistics port to it. The
  // log-sum-exp beats of the invalid pass are let out one every 260 cycles,
  // so each pair of passes covers 64 cycles of that period and four pairs
  // cover all of it. Small elements keep the terms of both steps in every
  // result, so a wrong statistic shows in the outputs.
  task automatic invalid_drains();
    int     invalid_pass;
    int     first_tile;
    longint start;
    longint limit;
    invalid_pass = -1;
    for (int pair = 0; pair < 4; pair++) begin

      // The invalid pass takes the short record behind the computing pass,
      // so it waits until the one before has drained. While the short record
      // is held it would take no record and give no result.
      limit = edge_count + 20000;
      while (passes_checked <= invalid_pass && edge_count < limit) begin
        next_edge();
      end
      wait_edges(8);
      random_shard(3, 9);
      load_shard();
      start_pass();
      send_random_tiles(2);
      invalid_pass = passes_expected;
      end_pass();
      random_shard(3, 7);
      load_shard();

      // Hold the invalid pass's results after its last output beats
      host_out_stop_at = beats_taken_out - result_count + 529 * (invalid_pass - passes_checked) + 510;
      limit = edge_count + 60000;
      while (beats_taken_out < host_out_stop_at && edge_count < limit) begin
        next_edge();
      end
      if (beats_taken_out < host_out_stop_at) begin
        fail($sformatf("invalid pass drained %0d beats short of its log-sum-exp",
                       host_out_stop_at - beats_taken_out));
      end
      wait_edges(100);

      // Computed pass of two steps
      first_tile = tile_starts_queued;
      send_config(make_config(50000 + pair, 0, 64, 0, 2, 0), 0);
      start_pass();
      for (int step = 0; step < 2; step++) begin
        random_tile(3, 7);
        send_tile();
      end
      end_pass();
      limit = edge_count + 2000;
      while (tile_start_edges.size() <= first_tile && edge_count < limit) begin
        next_edge();
      end
      if (tile_start_edges.size() <= first_tile) begin
        fail("no tile of the pass behind an invalid one");
        return;
      end

      // Log-sum-exp beats one at a time in the second step
      start = tile_start_edges[first_tile] + 262144 / LANES + 1024 + 64 * pair;
      for (int beat = 0; beat < 16; beat++) begin
        host_out_takes.push_back(start + 260 * beat);
      end
      while (edge_count < start + 260 * 16) begin
        next_edge();
      end
      if (beats_taken_out != host_out_stop_at + 16) begin
        fail($sformatf("%0d of 16 beats of an invalid pass taken one at a time",
                       beats_taken_out - host_out_stop_at));
      end

      // The rest drain with host_out_ready high in 2 of every 24 cycles
      host_out_stop_at = 64'h7FFF_FFFF_FFFF_FFFF;
      host_out_period = 24;
      host_out_open = 2;
    end
  endtask

  task automatic test_workload();
    int first_unmasked;
    int first_masked;
    watchdog_edges = 260000;
    $display("FIGURE lanes %0d", LANES);

    // Six unmasked steps back to back, then the diagonal and nine masked tiles
    first_unmasked = tile_starts_queued;
    run_pass(make_config(20000, 0, 64, 0, 6, 0), 3, 9);
    first_masked = tile_starts_queued + 1;
    run_pass(make_config(0, 0, 64, 0, 10, 1), 3, 9);
    finish_workload(first_unmasked, first_masked);
  endtask

  // The fill of tile s + 2 waits for the release of the bank of step s, so
  // in a sustained run the interval between tile starts at ring_in is the
  // step time. Masked tiles are timed from the second one on, since the
  // first waits for the bank of the diagonal step.
  task automatic finish_workload(int first_unmasked, int first_masked);
    longint interval;
    longint step_cycles;
    longint masked_cycles;
    wait_ring_idle(int'(watchdog_edges - edge_count) - 2000);
    wait_results(int'(watchdog_edges - edge_count) - 2000);
    step_cycles = 0;
    for (int tile = first_unmasked + 3; tile < first_unmasked + 6; tile++) begin
      interval = tile_start_edges[tile] - tile_start_edges[tile - 1];
      $display("unmasked step %0d starts %0d cycles after step %0d", tile - first_unmasked,
               interval, tile - first_unmasked - 1);
      if (interval != 262144 / LANES) begin
        fail($sformatf("unmasked step %0d starts %0d cycles after the one before, not %0d",
                       tile - first_unmasked, interval, 262144 / LANES));
      end
      step_cycles = interval;
    end
    masked_cycles = 0;
    for (int tile = first_masked + 1; tile < first_masked + 9; tile++) begin
      interval = tile_start_edges[tile] - tile_start_edges[tile - 1];
      if (interval > masked_cycles) begin
        masked_cycles = interval;
      end
    end
    $display("FIGURE step_cycles %0d", step_cycles);
    $display("FIGURE masked_step_cycles %0d", masked_cycles);

    // Masked tiles stream at one flit a cycle with credit always free
    if (masked_cycles != 256) begin
      fail($sformatf("masked step takes %0d cycles, not the 256 of its flits", masked_cycles));
    end
    finish(1000);
  endtask

  // PASS STARTS AND SHARDS
  // Run starts takes the cases one after the other on a quiet ring, and each
  // case also runs alone under its own name. Every case has one call site,
  // since the simulator inlines each call of a task.
  string start_cases[$];

  task automatic test_starts(string names[$], longint edges);
    watchdog_edges = edges;
    foreach (names[i]) begin
      if (i != 0) begin
        settle();
      end
      start_case(names[i]);
    end
    finish(1000);
  endtask

  task automatic start_case(string name);
    case (name)
      "closing": closing_start();
      "skipped": skipped_start();
      "lost_tile": lost_tile();
      "lost_start": lost_start();
      "lost_between": lost_start_between();
      "closing_lost_start": closing_lost_start();
      "closing_lost": closing_lost();
      "reset_lost_start": reset_lost_start();
      "unopened_lost_start": unopened_lost_start();
      "number_behind": number_behind();
      "late_config_rate": late_config_rate();
      "closing_pair": closing_pair();
      "stray_value": stray_value();
      default: short_record();
    endcase
  endtask

  // Watchdog of a case run alone
  function automatic longint start_case_edges(string name);
    case (name)
      "lost_tile": return 140000;
      "number_behind": return 200000;
      "short_record": return 300000;
      default: return 100000;
    endcase
  endfunction

  task automatic settle();
    wait_ring_idle(int'(watchdog_edges - edge_count) - 2000);
    wait_results(int'(watchdog_edges - edge_count) - 2000);
    wait_edges(100);
  endtask

  // A job ends with a closing pass right behind the last tile of a pass that
  // still computes, and the next job follows at one flit a cycle. The
  // closing pass takes the other record in one flit, so the next job's first
  // pass start must not arrive before the first record is free.
  task automatic closing_start();
    model_config_t other;
    other = make_config(77, 5, 64, 1024, 9, 1);
    note("closing pass behind a pass that computes, next job at full rate");
    run_pass(make_config(80000, 79980, 1000, 0, 2, 1), 3, 9);
    send_closing_pass();
    random_shard(3, 9);
    load_shard();
    send_config(make_config(90000, 89980, 1000, 0, 2, 1), 0);
    send_config(other, 1);
    send_config(other, 2);
    start_pass();
    send_random_tiles(2);
    end_pass();
    run_pass(make_config(100000, 99980, 1000, 0, 2, 1), 3, 9);
    send_closing_pass();
  endtask

  // The upstream instance is reset when flit 247 of masked pass 1's tile 1
  // is at its head. The rest of that tile and tile 2 are lost, so pass 2's
  // start arrives early while pass 0 still holds the other record. It is a
  // framing error that clears its copy, so it opens no pass and takes the
  // short record. Pass 3 must compute on its own shard under its own number.
  task automatic skipped_start();
    int lost;
    int start;
    int short_index;
    note("early pass start after a lone reset upstream takes the short record");
    run_pass(make_config(100000, 99980, 1000, 0, 2, 1), 3, 9);
    random_shard(3, 9);
    load_shard();
    send_config(make_config(10, 90000, 64, 0, 3, 1), 0);
    start_pass();
    send_random_tiles(1);
    random_tile(3, 9);
    send_damaged_tile(247, 9);
    end_pass();
    lost = sender.pending.size();

    // Pass 1's shard goes once pass 2's start has ended pass 1, and pass 2's
    // own right after it
    random_shard(3, 9);
    load_shard();
    send_config(make_config(200000, 199980, 1000, 0, 2, 1), 0);
    next_config_present = 0;
    start_pass();
    send_random_tiles(2);
    short_index = passes_expected;
    end_pass();

    random_shard(3, 9);
    load_shard();
    send_config(make_config(300000, 299980, 1000, 0, 2, 1), 0);
    start_pass();
    start = sender.pending.size();
    send_random_tiles(2);
    sender.pending[start].mark = pass_index;
    end_pass();

    // The closing pass waits for pass 1's record, and pass 2 drains after
    // pass 1, so the closing pass finds the short record held
    send_unrecorded_closing_pass();
    sender.pending[sender.pending.size() - 1].timed = 1;
    timed_edges.delete();
    reset_upstream(sender.pending.size() - lost);
    expect_short_held(0, short_index, 90000);
  endtask

  // Pass 0 computes steps 0 and 1 and masks the other 110. Its whole tile 1
  // is lost upstream, so tile 2 is taken as step 1 and the loss shows only
  // when pass 1's start comes a tile early. The pass must not drain before
  // that, and is reported invalid.
  task automatic lost_tile();
    int lost;
    int index;
    int start;
    note("whole computed tile lost upstream");
    random_shard(3, 9);
    load_shard();
    send_config(make_config(500000, 499950, 64, 0, 112, 1), 0);
    start_pass();
    index = passes_expected;
    send_random_tiles(1);
    lost = sender.pending.size();
    pass_tiles++;
    model.framing_error();
    pass_damaged = 1;

    // The shard goes after tile 2, which the unit computes as its last step
    start = sender.pending.size();
    send_random_tiles(110);
    sender.pending[start + 255].mark = pass_index + 1;
    end_pass();

    // Pass 1's start is the framing error, which clears its configuration
    random_shard(3, 9);
    load_shard();
    send_config(make_config(700000, 699980, 1000, 0, 2, 1), 0);
    next_config_present = 0;
    start_pass();
    start = sender.pending.size();
    send_random_tiles(2);
    sender.pending[start].timed = 1;
    end_pass();
    send_unrecorded_closing_pass();
    sender.pending[sender.pending.size() - 1].timed = 1;
    timed_edges.delete();
    reset_upstream(sender.pending.size() - lost);
    wait_timed(1, 100000);
    if (timed_edges.size() >= 1) begin
      note($sformatf("next pass starts at edge %0d, at position 0 of the last step", timed_edges[0]));
    end
    if (status_seen(index)) begin
      fail($sformatf("status beat of pass %0d taken before the pass ended", index));
    end

    // Pass 1 took the short record behind pass 0, so the closing pass takes none
    expect_short_held(1, index + 1, 20000);
  endtask

  // The upstream instance is reset when flit 248 of pass 0's last tile is at
  // its head. The rest of that tile, pass 1's configuration and start and its
  // first tile are lost, and pass 1's second tile starts at position 248.
  // The lost pass takes a number and a shard, so pass 2 keeps its own.
  task automatic lost_start();
    int lost;
    int start;
    note("pass start lost upstream");
    random_shard(3, 9);
    load_shard();
    send_config(make_config(100000, 99980, 1000, 0, 3, 1), 0);
    start_pass();
    send_random_tiles(2);
    random_tile(3, 9);
    send_damaged_tile(248, 8);
    end_pass();
    lost = sender.pending.size();
    random_shard(3, 9);
    load_shard();
    skip_pass();
    pass_tiles = 1;
    send_random_tiles(1);

    // The lost pass's shard goes once pass 2 has started
    random_shard(3, 9);
    load_shard();
    send_config(make_config(300000, 299980, 1000, 0, 2, 1), 0);
    start_pass();
    start = sender.pending.size();
    send_random_tiles(2);
    sender.pending[start].mark = pass_index;
    end_pass();
    send_closing_pass();
    reset_upstream(sender.pending.size() - lost);
  endtask

  // The upstream instance is reset when the next pass's CONFIG is at its
  // head, right after the last flit of pass 0. Pass 1's CONFIG and start and
  // its first tile are lost, so its second tile starts where a pass start
  // must come. Pass 0 is complete and valid. The lost pass takes a number
  // and a shard, and the empty pass after it must release both shards.
  task automatic lost_start_between();
    int lost;
    int start;
    int index;
    note("pass start lost upstream right after a pass's end");
    random_shard(3, 9);
    load_shard();
    send_config(make_config(100000, 99980, 1000, 0, 3, 1), 0);
    start_pass();
    index = passes_expected;
    send_random_tiles(3);
    end_pass();
    lost = sender.pending.size();
    random_shard(3, 9);
    load_shard();
    skip_pass();
    pass_tiles = 1;
    send_random_tiles(1);
    note($sformatf("tile flit between passes before the status of pass %0d", index));

    // The lost pass's shard goes once the empty pass has started
    random_shard(3, 9);
    load_shard();
    send_config(make_config(0, 640, 64, 0, 2, 1), 0);
    start_pass();
    start = sender.pending.size();
    send_random_tiles(2);
    sender.pending[start].mark = pass_index;
    end_pass();
    run_pass(make_config(400000, 399980, 1000, 0, 2, 1), 3, 9);
    send_closing_pass();
    reset_upstream(sender.pending.size() - lost);
  endtask


  // LOST PASS STARTS THAT NO TILE SHOWS
  // Step 0 is the diagonal and step 1 is masked, so the pass holds its
  // record for a step time and its drain
  function automatic model_config_t diagonal_pass(int query_base);
    return make_config(query_base, query_base - 20, 1000, 0, 2, 1);
  endfunction

  // Queues a pass whose start is the first to release the shards of the
  // lost pass starts just before it
  task automatic run_pass_after_loss(model_config_t cfg);
    int start;
    random_shard(3, 9);
    load_shard();
    send_config(cfg, 0);
    start_pass();
    start = sender.pending.size();
    send_random_tiles(int'(cfg.steps));
    sender.pending[start].mark = pass_index;
    end_pass();
  endtask

  // Queues the tiles after the first of a pass whose start was lost
  task automatic send_lost_pass_tiles(int steps);
    random_shard(3, 9);
    load_shard();
    lose_pass_start();
    pass_tiles = 1;
    send_random_tiles(steps - 1);
  endtask

  // A job ends with closing pass 1, and the previous instance is reset
  // alone while the first tile of pass 2 heads its queue. Pass 2's CONFIG,
  // start and first tile are lost, and no pass is open here, so its
  // KEY_TILE flits only clear the copy. Pass 3's CONFIG carries 3 against a
  // count of 2.
  task automatic closing_lost_start();
    int lost;
    int short_index;
    note("next job's first pass start lost after a closing pass");
    run_pass(diagonal_pass(100000), 3, 9);
    short_index = passes_expected;
    send_closing_pass();
    lost = sender.pending.size();
    send_lost_pass_tiles(3);
    run_pass_after_loss(diagonal_pass(300000));

    // Pass 3 took record 1, so the closing pass waits for pass 0's record.
    // Pass 1 drains after pass 0 and holds the short record then.
    send_unrecorded_closing_pass();
    sender.pending[sender.pending.size() - 1].timed = 1;
    timed_edges.delete();
    reset_upstream(sender.pending.size() - lost);
    expect_short_held(0, short_index, 60000);
  endtask

  // Closing pass 1 is lost whole: the previous instance is reset alone while
  // its KEY_PASS heads its queue, and pass 2's CONFIG comes next.
  task automatic closing_lost();
    int lost;
    note("closing pass lost whole upstream");
    run_pass(diagonal_pass(100000), 3, 9);
    lost = sender.pending.size();
    random_shard(3, 9);
    load_shard();
    lose_pass_start();
    run_pass_after_loss(diagonal_pass(200000));
    run_pass(diagonal_pass(300000), 3, 9);
    send_closing_pass();
    reset_upstream(sender.pending.size() - lost);
  endtask

  // The unit alone is reset on a quiet ring, and the first pass start after
  // it is lost upstream with its CONFIG and first tile.
  task automatic reset_lost_start();
    int lost;
    note("first pass start after the unit's reset lost upstream");
    apply_reset(0, 4);
    wait_link_up(100);
    lost = sender.pending.size();
    send_lost_pass_tiles(3);
    run_pass_after_loss(diagonal_pass(100000));
    send_closing_pass();
    reset_upstream(sender.pending.size() - lost);
  endtask

  // A pass with no configuration here is not open, then the next pass start
  // is lost upstream with its first tile.
  task automatic unopened_lost_start();
    int lost;
    note("pass start lost after a pass with no configuration");
    random_shard(3, 9);
    load_shard();
    start_pass();
    send_random_tiles(2);
    end_pass();
    lost = sender.pending.size();
    send_lost_pass_tiles(3);
    run_pass_after_loss(diagonal_pass(400000));
    send_closing_pass();
    reset_upstream(sender.pending.size() - lost);
  endtask

  // The host numbers a pass one below the unit's count. That pass and every
  // later one are invalid until the unit is reset.
  task automatic number_behind();
    int first;
    int last;
    int start;
    int count;
    note("CONFIG numbered below the unit's count");
    run_pass(diagonal_pass(100000), 3, 9);
    first = passes_expected;
    number_shift = -1;
    timed_edges.delete();

    // Pass 1 opens no pass and takes the short record behind pass 0, so
    // pass 2, which opens none either, takes no record. Every credit is then
    // held until pass 1 has drained, and pass 3 takes the next record.
    run_pass(diagonal_pass(200000), 3, 9);
    random_shard(3, 9);
    load_shard();
    send_config(make_config(4096, 0, 64, 0, 2, 0), 0);
    skip_pass();
    start = sender.pending.size();
    send_random_tiles(2);
    sender.pending[start].timed = 1;
    start = sender.pending.size();
    run_pass(make_config(0, 640, 64, 0, 2, 1), 3, 9);
    sender.pending[start].timed = 1;
    last = passes_expected - 1;
    send_closing_pass();
    sender.pending[sender.pending.size() - 1].timed = 1;
    expect_short_held(0, first, 20000);
    wait_timed(3, 60000);
    if (timed_edges.size() == 3) begin
      if (!drained_at(timed_edges[1], first)) begin
        fail($sformatf("pass start at edge %0d came while the short record of pass %0d was held", timed_edges[1],
                       first));
      end
      if (!held_at(timed_edges[2], last)) begin
        fail($sformatf("closing pass at edge %0d came after pass %0d had drained", timed_edges[2], last));
      end
    end
    settle();
    count = passes_checked - first;
    if (count != 3) begin
      fail($sformatf("%0d of 3 passes after the numbering error drained", count));
    end

    note("unit reset after the numbering error");
    apply_reset(0, 4);
    wait_link_up(100);
    run_pass(diagonal_pass(500000), 3, 9);
    run_pass(make_config(4096, 0, 64, 0, 2, 0), 3, 9);
    send_closing_pass();
  endtask

  // CREDIT AT A PASS START
  // Waits for a quiet ring with every credit back at the sender
  task automatic credits_home(int timeout);
    longint limit;
    limit = edge_count + timeout;
    while (sender.total() != DEPTH && edge_count < limit) begin
      next_edge();
    end
    if (sender.total() != DEPTH) begin
      fail($sformatf("upstream holds %0d credits after %0d quiet cycles", sender.total(), timeout));
    end
    wait_edges(50);
  endtask

  // Two masked passes at one flit a cycle after a quiet spell. Pass 2's
  // CONFIG comes right behind pass 1's last tile flit, or at position 200
  // or 250 of that tile. Only the hold of rule A5 for pass 2's start may
  // cost a cycle, since pass 1's start used the spare credit.
  task automatic late_config_rate();
    int     position;
    int     waits;
    int     waits_before;
    model_config_t second;
    for (int variant = 0; variant < 3; variant++) begin
      settle();
      credits_home(2000);
      position = variant == 0 ? 256 : (variant == 1 ? 200 : 250);
      note($sformatf("pass 2's CONFIG at position %0d of pass 1's last tile, one flit a cycle", position));
      waits_before = int'(sender.credit_waits);
      sender.timed_waits.delete();
      second = make_config(2000, 6000, 64, 0, 4, 1);

      random_shard(3, 9);
      load_shard();
      random_shard(3, 9);
      load_shard();
      send_config(make_config(1000, 5000, 64, 0, 40, 1), 0);
      start_pass();
      send_random_tiles(39);
      random_tile(3, 9);
      if (position < 256) begin
        insert_config_after(position, second, 0, second, 0);
      end
      send_tile();
      sender.pending[sender.pending.size() - 1].timed = 1;
      end_pass();
      if (position == 256) begin
        send_config(second, 0);
      end
      start_pass();
      send_random_tiles(4);
      end_pass();

      wait_ring_idle(20000);
      waits = int'(sender.credit_waits) - waits_before;
      if (sender.timed_waits.size() != 1) begin
        fail("last flit of pass 1 not seen at the sender");
      end else begin
        note($sformatf("sender waited %0d cycles for credit in pass 1 and %0d in all", sender.timed_waits[0] - waits_before,
                       waits));
        if (sender.timed_waits[0] != waits_before) begin
          fail($sformatf("a stream with one pass start waited %0d cycles for credit", sender.timed_waits[0] - waits_before));
        end
      end
      if (waits != 1) begin
        fail($sformatf("pass start with its CONFIG at position %0d of the last tile waited %0d cycles for credit, not 1",
                       position, waits));
      end
    end
  endtask

  // SHORT RECORD
  // A closing pass right behind pass P, which still computes, or drains, and
  // the next job's pass Q right behind it at one flit a cycle. The closing
  // pass takes the short record, so Q's start arrives at once and takes the
  // other record. Results come in pass order and the closing pass's shard
  // is ready again within 5 cycles of its 256th beat. While P drains,
  // host_out_ready is held low for a while and a stray tile flit comes
  // ahead of the closing pass, whose status beat reports it in bit 4
  // (release 1.2 function).
  task automatic short_record_case(bit draining, int query_base);
    int  index;
    int  closing_index;
    int  closing_shard;
    longint limit;
    note($sformatf("closing pass behind a pass that %s, next job at one flit a cycle",
                   draining ? "drains" : "computes"));
    timed_edges.delete();
    run_pass(diagonal_pass(query_base), 3, 9);
    index = passes_expected - 1;
    closing_index = passes_expected;
    if (draining) begin
      wait_status(index, 40000);
      host_out_hold_until = edge_count + 3000;
      push_flit(make_flit(FLIT_KEY, {random.word(3, 9), random.word(3, 9)}));
      note($sformatf("tile flit between passes before the status of pass %0d", closing_index));
    end
    closing_shard = pass_index;
    send_closing_pass();
    sender.pending[sender.pending.size() - 1].timed = 1;
    random_shard(3, 9);
    load_shard();
    send_config(diagonal_pass(query_base + 100000), 0);
    start_pass();
    send_random_tiles(2);
    sender.pending[sender.pending.size() - 512].timed = 1;
    end_pass();

    // This closing pass waits for pass P's record, and the first one drains
    // after P, so it finds the short record held
    send_unrecorded_closing_pass();
    sender.pending[sender.pending.size() - 1].timed = 1;

    // Behind its CONFIG the pass start may cost one cycle (rule A5)
    wait_timed(2, 2000);
    if (timed_edges.size() >= 2) begin
      note($sformatf("next job's pass start %0d cycles after the closing pass", timed_edges[1] - timed_edges[0]));
      if (timed_edges[1] - timed_edges[0] > 3) begin
        fail($sformatf("next job's pass start waited %0d cycles behind a closing pass", timed_edges[1] - timed_edges[0]));
      end
    end

    // Q ready for the closing pass's shard
    limit = edge_count + 60000;
    while (ready_edges.size() <= closing_shard && edge_count < limit) begin
      next_edge();
    end
    if (ready_edges.size() <= closing_shard) begin
      fail($sformatf("shard %0d not loaded and released", closing_shard));
    end else begin
      note($sformatf("closing pass's shard in at edge %0d, host_in_ready high again at edge %0d",
                     shard_edges[closing_shard], ready_edges[closing_shard]));
      if (ready_edges[closing_shard] > shard_edges[closing_shard] + 5
          && ready_edges[closing_shard] > timed_edges[0] + 6) begin
        fail($sformatf("host_in_ready high %0d cycles after the closing pass's 256th beat",
                       ready_edges[closing_shard] - shard_edges[closing_shard]));
      end
    end
    expect_short_held(2, closing_index, 60000);
    settle();
    if (passes_checked <= closing_index + 1) begin
      fail("results of the next job missing");
    end
  endtask

  // Two closing passes in a row behind pass P at one flit a cycle. The
  // first takes the short record and the second none, so pass X right
  // behind them takes the next record and is reported under its own number
  // on its own shard. Pass Y waits for P's record, and the last closing
  // pass for X's, by which time the short record is free again.
  task automatic two_closing_passes();
    int     start;
    int     short_index;
    int     last;
    longint waits;
    note("two closing passes in a row behind a pass that computes");
    timed_edges.delete();
    sender.timed_waits.delete();
    run_pass(diagonal_pass(700000), 3, 9);
    short_index = passes_expected;
    send_closing_pass();
    sender.pending[sender.pending.size() - 1].timed = 1;
    send_unrecorded_closing_pass();
    sender.pending[sender.pending.size() - 1].timed = 1;
    random_shard(3, 9);
    load_shard();
    send_config(diagonal_pass(800000), 0);
    start_pass();
    start = sender.pending.size();
    send_random_tiles(2);
    sender.pending[start].timed = 1;
    end_pass();
    run_pass(diagonal_pass(900000), 3, 9);
    last = passes_expected - 1;
    send_closing_pass();
    sender.pending[sender.pending.size() - 1].timed = 1;

    // Up to X's start only the hold of the first closing pass's KEY_PASS
    // (rule A5) may cost a cycle
    expect_short_held(1, short_index, 2000);
    wait_timed(3, 2000);
    if (sender.timed_waits.size() >= 3) begin
      waits = sender.timed_waits[2] - sender.timed_waits[0];
      note($sformatf("pass X's start %0d cycles after the second closing pass, %0d cycles without credit from the first",
                     timed_edges[2] - timed_edges[1], waits));
      if (waits > 1 || timed_edges[2] - timed_edges[1] != 2 + waits) begin
        fail($sformatf("pass X's start waited %0d cycles for credit behind two closing passes", waits));
      end
    end
    wait_timed(4, 60000);
    if (timed_edges.size() == 4 && !(drained_at(timed_edges[3], short_index) && held_at(timed_edges[3], last))) begin
      fail($sformatf("last closing pass at edge %0d: the short record is not free or pass %0d has drained",
                     timed_edges[3], last));
    end
  endtask

  // CLOSING PAIR FROM A RESET
  // The case starts from a reset of the whole ring, so that its pass starts
  // come in fixed cycles. A cycle is numbered by the edge that takes the
  // flit into the input register, the run's first edge being 0, and a
  // later reset puts its pass starts into the same cycles.
  task automatic closing_pair();
    model_config_t other;
    longint        origin;
    longint        cycle[6];
    longint        planned[5];
    longint        waits;
    int            start;
    int            short_index;
    int            third;
    int            fourth;
    other = make_config(77, 5, 64, 1024, 9, 1);
    planned = '{32, 545, 549, 553, 25472};
    if (edge_count > 100) begin
      apply_reset(1, 6);
    end
    origin = fall_edge - 1;
    note("two closing passes in a row behind a pass that computes, from a reset");
    timed_edges.delete();
    sender.timed_waits.delete();

    // Pass 0 computes step 0 and masks step 1
    random_shard(3, 9);
    load_shard();
    send_config(diagonal_pass(100000), 0);
    start_pass();
    start = sender.pending.size();
    send_random_tiles(2);
    sender.pending[start].timed = 1;
    end_pass();

    // Closing pass 1 takes the short record and closing pass 2 none. Idle
    // flits fill the cycles between them, since a CONFIG there would open
    // pass 2 at another instance.
    short_index = passes_expected;
    send_closing_pass();
    sender.pending[sender.pending.size() - 1].timed = 1;
    for (int i = 0; i < 3; i++) begin
      push_flit(make_flit(FLIT_IDLE, {random.word(3, 9), random.word(3, 9)}));
    end
    send_unrecorded_closing_pass();
    sender.pending[sender.pending.size() - 1].timed = 1;

    // Pass 3 behind its CONFIG and two for other instances
    random_shard(3, 9);
    load_shard();
    send_config(diagonal_pass(200000), 0);
    send_config(other, 1);
    send_config(other, 2);
    start_pass();
    third = passes_expected;
    start = sender.pending.size();
    send_random_tiles(2);
    sender.pending[start].timed = 1;
    sender.pending[start].mark = pass_index;
    end_pass();

    wait_timed(4, 2000);
    if (timed_edges.size() < 4) begin
      return;
    end
    for (int i = 0; i < 4; i++) begin
      cycle[i] = timed_edges[i] - origin;
    end
    waits = sender.timed_waits[3] - sender.timed_waits[1];
    note($sformatf("pass starts in cycles %0d, %0d, %0d and %0d; %0d cycles without credit from pass 1's to pass 3's",
                   cycle[0], cycle[1], cycle[2], cycle[3], waits));
    for (int i = 0; i < 3; i++) begin
      if (cycle[i] != planned[i]) begin
        fail($sformatf("pass start %0d in cycle %0d, not %0d", i, cycle[i], planned[i]));
      end
    end

    // The hold of pass 1's KEY_PASS (rule A5) may delay pass 3's by a cycle
    if (waits > 1 || cycle[3] != planned[3] + waits) begin
      fail($sformatf("pass 3's KEY_PASS in cycle %0d after %0d cycles without credit, not by cycle %0d",
                     cycle[3], waits, planned[3] + 1));
    end
    if (!held_at(timed_edges[2], short_index)) begin
      fail("closing pass 2 came after pass 1 had drained");
    end

    // Pass 4 and a closing pass. The closing pass waits for pass 3's record.
    while (edge_count < origin + planned[4] - 3 && edge_count < watchdog_edges) begin
      next_edge();
    end
    if (sender.pending.size() != 0) begin
      fail($sformatf("%0d flits unsent before pass 4", sender.pending.size()));
    end
    random_shard(3, 9);
    load_shard();
    send_config(diagonal_pass(300000), 0);
    start_pass();
    fourth = passes_expected;
    start = sender.pending.size();
    send_random_tiles(2);
    sender.pending[start].timed = 1;
    end_pass();
    send_closing_pass();
    sender.pending[sender.pending.size() - 1].timed = 1;
    wait_timed(5, 2000);
    if (timed_edges.size() == 5) begin
      cycle[4] = timed_edges[4] - origin;
      note($sformatf("pass 4's KEY_PASS in cycle %0d", cycle[4]));
      if (cycle[4] != planned[4]) begin
        fail($sformatf("pass 4's KEY_PASS in cycle %0d, not %0d", cycle[4], planned[4]));
      end
    end
    wait_timed(6, 60000);
    if (timed_edges.size() == 6) begin
      note($sformatf("last closing pass in cycle %0d", timed_edges[5] - origin));
      if (!(drained_at(timed_edges[5], third) && drained_at(timed_edges[5], short_index)
            && held_at(timed_edges[5], fourth))) begin
        fail($sformatf("last closing pass in cycle %0d: pass 3 or the short record not drained, or pass 4 drained",
                       timed_edges[5] - origin));
      end
    end
  endtask

  // STRAY VALUE FLIT FROM A RESET
  // A VALUE flit comes right behind the last value flit of a computed tile,
  // in the cycle in which that flit's upper word is written. Behind the
  // pass's last tile it is a framing error between passes and the pass stays
  // valid. Behind tile 1 of three it is a framing error in the pass. Step 1
  // starts at key position 99,990, so the last upper word (V of dimension
  // 63, keys 48 to 63) reaches queries 38 to 63.
  task automatic stray_value();
    longint origin;
    longint cycle[3];
    longint planned[3];
    string  flit_names[3];
    flit_t  stray;
    int     start;
    int     index;
    bit     between;
    planned = '{32, 544, 545};
    flit_names = '{"KEY_PASS", "last value flit of tile 1", "stray value flit"};
    for (int variant = 0; variant < 2; variant++) begin
      between = variant == 0;
      if (edge_count > 100) begin
        settle();
        apply_reset(1, 6);
      end
      origin = fall_edge - 1;
      note($sformatf("value flit right behind the last value flit of a computed tile, %s, from a reset",
                     between ? "between passes" : "inside the pass"));
      timed_edges.delete();

      // Step 0 masked, step 1 computed, step 2 masked
      random_shard(3, 9);
      load_shard();
      send_config(make_config(100000, 300000, 16777216 - 200010, 0, between ? 2 : 3, 1), 0);
      start_pass();
      index = passes_expected;
      start = sender.pending.size();
      send_random_tiles(2);
      sender.pending[start].timed = 1;
      sender.pending[sender.pending.size() - 1].timed = 1;
      stray = make_flit(FLIT_VALUE, {random.word(3, 9), random.word(3, 9)});
      stray.timed = 1;
      push_flit(stray);
      if (between) begin
        note($sformatf("tile flit between passes before the status of pass %0d", index));
        end_pass();
      end else begin
        model.framing_error();
        pass_damaged = 1;
        send_random_tiles(1);
        end_pass();
      end

      wait_timed(3, 2000);
      if (timed_edges.size() == 3) begin
        for (int i = 0; i < 3; i++) begin
          cycle[i] = timed_edges[i] - origin;
        end
        note($sformatf("%s in cycle %0d, %s in cycle %0d, %s in cycle %0d", flit_names[0], cycle[0], flit_names[1],
                       cycle[1], flit_names[2], cycle[2]));
        for (int i = 0; i < 3; i++) begin
          if (cycle[i] != planned[i]) begin
            fail($sformatf("%s in cycle %0d, not %0d", flit_names[i], cycle[i], planned[i]));
          end
        end
      end

      // Closing pass once the pass has drained
      wait_results(40000);
      send_closing_pass();
    end
  endtask

  task automatic short_record();
    short_record_case(0, 100000);
    settle();
    short_record_case(1, 400000);
    settle();
    two_closing_passes();
  endtask

  task automatic run_test();
    string  names[$];
    longint edges;
    start_cases = '{"closing", "skipped", "lost_tile", "lost_start", "lost_between", "closing_lost_start", "closing_lost",
                    "reset_lost_start", "unopened_lost_start", "number_behind", "late_config_rate", "short_record",
                    "stray_value", "closing_pair"};
    case (test_name)
      "basic": test_basic();
      "masked": test_masked();
      "config": test_config();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "framing": test_framing();
      "numerics": test_numerics();
      "wrap": test_wrap();
      "passes": test_passes();
      "workload": test_workload();
      default: begin
        names.delete();
        if (test_name == "starts") begin
          names = start_cases;
          edges = 1200000;
        end else begin
          foreach (start_cases[i]) begin
            if (start_cases[i] == test_name) begin
              names.push_back(test_name);
              edges = start_case_edges(test_name);
            end
          end
        end
        if (names.size() == 0) begin
          $display("BENCH FAIL unknown test %s", test_name);
          $finish(0);
        end
        test_starts(names, edges);
      end
    endcase
  endtask

  initial begin
    longint unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trace=%d", trace_until)) begin
      trace_until = 0;
    end
    random = new(seed);
    sender = new(DEPTH, random);
    receiver = new(DEPTH, random);
    monitor = new(0, CREDIT_LAG);
    model = new();
    edge_count = 0;
    watchdog_edges = 400000;
    errors = 0;
    checks_on = 0;
    reset_before = 0;
    reset_driven = 0;
    fall_edge = 0;
    unit_reset_seen = 0;
    // The unit's own assertions see its arbitrary start state until its first reset.
    $assertoff;
    ring_reset = 1;
    link_in_up = 0;
    released_edge = 0;
    first_resync_edge = -1;
    ring_out_idle = 0;
    excess_reported = 0;
    host_in_stall = 0;
    beats_taken = 0;
    q_taken_edge = -10;
    host_out_stall = 0;
    host_out_hold_until = 0;
    host_out_stop_at = 64'h7FFF_FFFF_FFFF_FFFF;
    host_out_period = 0;
    host_out_open = 0;
    beats_taken_out = 0;
    host_out_pending = 0;
    result_count = 0;
    passes_checked = 0;
    mismatched_passes = 0;
    next_config_present = 0;
    pass_index = 0;
    pass_sending = 0;
    number_shift = 0;
    pass_tiles = 0;
    pass_damaged = 0;
    passes_expected = 0;
    tile_extra_position = -1;
    release_at_start = 0;
    tile_starts_queued = 0;
    driven_flit = make_flit(FLIT_IDLE, '0);
    ring_in_valid = 1'b0;
    ring_in_type = '0;
    ring_in_data = '0;
    ring_out_credit = 1'b0;
    host_in_valid = 1'b0;
    host_in_data = '0;
    host_out_ready = 1'b0;
    rst_n = 1'b1;
    wait_edges(2);
    apply_reset(1, 6);
    run_test();
  end

endmodule
