// Latency bench: one two-step pass through the unit, with the ring pass-through timed at the ports.
`timescale 1ns / 1ps
module latency_tb;
  import rau_pkg::*;

  localparam int ResetCycles = 8;
  localparam int OtherFlits = 48;
  localparam int TileFlits = 256;
  localparam int Steps = 2;
  localparam int WatchdogEdges = 30000;
  localparam int ShownMisses = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [3:0]   ring_in_type = '0;
  logic [255:0] ring_in_data = '0;
  logic         ring_in_credit;
  logic         ring_out_valid;
  logic [3:0]   ring_out_type;
  logic [255:0] ring_out_data;
  logic         ring_out_credit = 1'b0;
  logic         host_in_valid = 1'b0;
  logic [127:0] host_in_data = '0;
  logic         host_in_ready;
  logic         host_out_valid;
  logic [127:0] host_out_data;
  logic         host_out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rau dut (.*);

  always #0.5 clk = !clk;

  // BENCH STATE
  typedef struct {
    logic [3:0]   kind;
    logic [255:0] data;
  } flit_t;

  typedef struct {
    logic [3:0]   kind;
    logic [255:0] data;
    longint       edge_in;
  } sent_t;

  longint edge_count = 0;         // rising edges since rst_n rose
  bit     released = 0;
  bit     engines_pending = 0;    // set by a bench that also times the engines
  int     errors = 0;

  flit_t  to_send[$];
  sent_t  expected[$];
  int     sent_count = 0;
  int     forwarded_count = 0;
  int     ring_seen = 0;
  int     ring_shortest = 1 << 30;
  int     ring_longest = -1;
  int     ring_misses = 0;

  int     upstream_credits = 0;   // held by the bench toward the unit
  bit     upstream_up = 0;        // the unit has granted a credit
  int     resync_wait = 0;
  bit     downstream_up = 0;      // the unit's RESYNC has been taken
  int     downstream_upstream = 0;

  logic [127:0] shard[$];

  function automatic void error(string text);
    errors++;
    if (errors <= 10) begin
      $display("LATENCY ERROR edge %0d: %s", edge_count, text);
    end
  endfunction

  // E4M3 bytes without NaN
  function automatic logic [7:0] random_element();
    logic [7:0] value;
    value = 8'($urandom);
    return (value[6:0] == 7'h7F) ? {value[7], 7'h7E} : value;
  endfunction

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    for (int element = 0; element < 16; element++) begin
      word[8*element +: 8] = random_element();
    end
    return word;
  endfunction

  function automatic logic [255:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic flit_t make_flit(logic [3:0] kind, logic [255:0] data);
    flit_t flit;
    flit.kind = kind;
    flit.data = data;
    return flit;
  endfunction

  // STIMULUS
  // Flits for other instances and reserved types come first, then this instance's configuration
  // and the pass: non-causal, so that both steps are computed.
  initial begin
    logic [255:0] data;
    void'($urandom(7));
    for (int beat = 0; beat < Q_BEATS; beat++) begin
      shard.push_back(random_word());
    end
    for (int index = 0; index < OtherFlits; index++) begin
      case (index % 4)
        0: to_send.push_back(make_flit(FLIT_IDLE, random_data()));
        1: to_send.push_back(make_flit(4'(7 + index % 9), random_data()));
        2: begin
          data = random_data();
          data[7:0] = 8'(1 + index % 5);
          to_send.push_back(make_flit(FLIT_CONFIG, data));
        end
        3: to_send.push_back(make_flit(FLIT_IDLE, '0));
      endcase
    end
    data = random_data();
    data[CFG_HOP_LSB +: 8] = 8'd0;
    data[CFG_QUERY_BASE_LSB +: POS_W] = '0;
    data[CFG_KEY_BASE_LSB +: POS_W] = '0;
    data[CFG_KEY_STEP_LSB +: POS_W] = POS_W'(64);
    data[CFG_SPAN_LSB +: POS_W] = '0;
    data[CFG_STEPS_LSB +: 16] = 16'(Steps);
    data[CFG_CAUSAL_BIT] = 1'b0;
    data[CFG_NUMBER_LSB +: 16] = 16'd0;
    to_send.push_back(make_flit(FLIT_CONFIG, data));
    for (int step = 0; step < Steps; step++) begin
      for (int flit = 0; flit < TileFlits; flit++) begin
        data = {random_word(), random_word()};
        if (flit == 0) begin
          to_send.push_back(make_flit(step == 0 ? FLIT_KEY_PASS : FLIT_KEY_TILE, data));
        end else begin
          to_send.push_back(make_flit(flit % 2 ? FLIT_VALUE : FLIT_KEY, data));
        end
      end
    end

    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;
    released = 1;
  end

  // UPSTREAM SENDER
  // The bench sends its RESYNC every eight cycles until the unit grants, then sends a flit for
  // every credit. It holds no credit before then, so the count it reports is exact.
  task automatic send_upstream();
    flit_t flit;
    sent_t record;
    if (ring_in_credit === 1'b1) begin
      upstream_credits++;
      upstream_up = 1;
    end
    ring_in_valid <= 1'b0;
    if (!upstream_up) begin
      if (resync_wait == 0) begin
        ring_in_valid <= 1'b1;
        ring_in_type <= FLIT_RESYNC;
        ring_in_data <= 256'(upstream_credits);
        resync_wait = 7;
      end else begin
        resync_wait--;
      end
    end else if (upstream_credits > 0 && to_send.size() > 0) begin
      flit = to_send.pop_front();
      upstream_credits--;
      ring_in_valid <= 1'b1;
      ring_in_type <= flit.kind;
      ring_in_data <= flit.data;
      sent_count++;
      // The unit samples the flit at the next edge. Its own configuration stays, others move
      // on with the hop count less one.
      if (!(flit.kind == FLIT_CONFIG && flit.data[7:0] == 8'd0)) begin
        record.kind = flit.kind;
        record.data = flit.data;
        if (flit.kind == FLIT_CONFIG) begin
          record.data[7:0] = flit.data[7:0] - 8'd1;
        end
        record.edge_in = edge_count + 1;
        expected.push_back(record);
        forwarded_count++;
      end
    end
  endtask

  // DOWNSTREAM RECEIVER
  // It drains every flit at once and grants while fewer than FIFO_DEPTH credits are out, so the
  // unit always has credit once its RESYNC has been taken.
  task automatic receive_downstream();
    sent_t record;
    int    cycles;
    if (ring_out_valid === 1'b1 && ring_out_type === FLIT_RESYNC) begin
      if (!downstream_up) begin
        downstream_up = 1;
        downstream_upstream = int'(ring_out_data[3:0]);
      end
    end else if (ring_out_valid === 1'b1) begin
      downstream_upstream--;
      if (downstream_upstream < 0) begin
        error("a flit left the unit without credit");
      end
      if (expected.size() == 0) begin
        error($sformatf("unexpected flit of type %0d on ring_out", ring_out_type));
      end else begin
        record = expected.pop_front();
        cycles = int'(edge_count - record.edge_in);
        if (ring_out_type !== record.kind || ring_out_data !== record.data) begin
          error($sformatf("flit of type %0d left as type %0d with other data", record.kind, ring_out_type));
        end
        ring_seen++;
        ring_shortest = (cycles < ring_shortest) ? cycles : ring_shortest;
        ring_longest = (cycles > ring_longest) ? cycles : ring_longest;
        if (cycles != 4) begin
          ring_misses++;
          if (ring_misses <= ShownMisses) begin
            $display("LATENCY RING MISS flit %0d of type %0d in at edge %0d, out at edge %0d",
                     ring_seen, record.kind, record.edge_in, edge_count);
          end
        end
      end
    end
    if (downstream_up && downstream_upstream < FIFO_DEPTH) begin
      ring_out_credit <= 1'b1;
      downstream_upstream++;
    end
  endtask

  // HOST
  task automatic drive_host();
    if (host_in_valid && host_in_ready === 1'b1) begin
      void'(shard.pop_front());
    end
    host_in_valid <= shard.size() > 0;
    host_in_data <= (shard.size() > 0) ? shard[0] : '0;
  endtask

  // PER-EDGE MODELS
  // One block runs both links and the host port, so that all of them see the same edge count.
  always @(posedge clk) begin
    ring_out_credit <= 1'b0;
    if (released) begin
      edge_count++;
      send_upstream();
      receive_downstream();
      drive_host();
    end
  end

  // END
  initial begin
    wait (released);
    fork
      begin
        wait (to_send.size() == 0 && expected.size() == 0 && !engines_pending);
        repeat (4) @(posedge clk);
      end
      begin
        wait (edge_count >= WatchdogEdges);
        $display("LATENCY TIMEOUT after %0d edges: %0d flits still to send, %0d expected on ring_out",
                 edge_count, to_send.size(), expected.size());
      end
    join_any
    $display("LATENCY RING flits %0d forwarded %0d seen %0d shortest %0d longest %0d misses %0d",
             sent_count, forwarded_count, ring_seen, ring_shortest, ring_longest, ring_misses);
    $display("LATENCY DONE edges %0d errors %0d", edge_count, errors);
    $finish;
  end

endmodule
