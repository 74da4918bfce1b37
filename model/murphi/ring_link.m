-- Ring link protocol at message level: a source, two instances and a sink.

const
  DEEP: 0;                -- 1: three credits between the instances, one reset of the second
  WIDE: 0;                -- 1: four credits between the instances, no reset
  TWICE: 0;               -- 1: two lone resets, no closing pass, framing and numbers not judged
  BROKEN: 0;              -- 1: a receiver grants before its RESYNC arrives
  BROKEN_CLOSE: 0;        -- 1: the previous rule, a start that opens no pass takes the next record
  BROKEN_HOLD: 0;         -- 1: no credit hold while the short record is held and a start was skipped
  BROKEN_NUMBER: 0;       -- 1: the CONFIG's number is ignored

  DEPTH: 1;               -- input FIFO entries, credits on the source and sink links
  INNER_DEPTH: 1 + 2 * DEEP + 3 * WIDE;  -- the same between the two instances
  TILE: 2 + 2 * DEEP + 4 * WIDE;         -- flits per tile, more than INNER_DEPTH
  STEPS: 2;               -- tiles per pass
  PASS_FLITS: STEPS * TILE;
  CLOSING: PASS_FLITS;    -- seq of a closing pass start
  CONFIG_AT: (STEPS - 1) * TILE;
  QUEUE: INNER_DEPTH + 1; -- flits in flight on one link, one RESYNC included
  RESETS: (1 + TWICE) * (1 - WIDE);  -- lone resets in one run
  RESET_SET: 3 - DEEP;    -- which instances may reset: 1, 2 or 3 for both
  NUMBERS: 8 - 6 * TWICE; -- pass numbers are kept modulo 8, parity only with two resets
  GAP_LIMIT: 3;           -- largest gap that a CONFIG's number may show

  -- Runs of closing passes are longer than the credits between the
  -- instances, so that the skip count reaches its bound. The previous rule
  -- gets pairs only, because under it a third closing pass in a row found
  -- no record, as rule A4 then allowed.
  RUN: BROKEN_CLOSE = 1 ? 2 : 3 + DEEP + 2 * WIDE;  -- most closing passes in a row
  STREAM: PASS_FLITS + 2; -- source flits per pass, two CONFIG included
  LONGEST: STREAM + RUN;  -- the same with the longest run of closing passes

type
  node_t: 0..2;           -- 0 source, 1 and 2 instances
  receiver_t: 1..3;       -- 3 sink
  instance_t: 1..2;
  count_t: 0..INNER_DEPTH;
  slot_t: 0..QUEUE;
  seq_t: 0..CLOSING;
  tile_t: 0..STEPS - 1;
  index_t: 0..TILE - 1;
  banks_t: 0..2;
  number_t: 0..NUMBERS - 1;
  skipped_t: 0..31;
  run_t: 0..RUN;
  kind_t: enum { KEY_PASS, KEY_TILE, KEY, VALUE, CONFIG, RESYNC };
  frame_t: enum { SEEK, WAIT_PASS, IN_PASS, FAULTED };

  flit_t: record
    kind: kind_t;
    seq: seq_t;           -- position in its pass, tile flits only
    pass: number_t;       -- pass start number; for CONFIG the pass it configures
    hop: 0..1;            -- CONFIG hop count
    snapshot: count_t;    -- RESYNC: sender credits and pulses in flight
    later: count_t;       -- RESYNC: pulses granted after the snapshot
    fresh: boolean;       -- RESYNC: sent after the sender's last reset
    blind: boolean;       -- RESYNC: receiver reset while it was in flight
    gap: boolean;         -- first tile flit after a drop upstream
  end;

  queue_t: record
    entry: array [0..QUEUE - 1] of flit_t;
    length: slot_t;
  end;

  fifo_t: record
    entry: array [0..INNER_DEPTH - 1] of flit_t;
    length: count_t;
  end;

var
  -- SENDERS, one per link
  credits: array [node_t] of count_t;
  link: array [node_t] of queue_t;
  wire: array [node_t] of count_t;               -- credit pulses in flight
  stale: array [node_t] of boolean;              -- sender reset, no fresh RESYNC seen yet
  in_reset: array [node_t] of boolean;

  -- RECEIVERS
  fifo: array [instance_t] of fifo_t;
  sink_held: count_t;
  upstream: array [receiver_t] of count_t;       -- credits upstream plus in flight
  ready: array [receiver_t] of boolean;

  -- INSTANCES
  dropping: array [instance_t] of boolean;       -- after reset, KEY and VALUE until a tile start
  gap_pending: array [instance_t] of boolean;
  frame: array [instance_t] of frame_t;
  tile: array [instance_t] of tile_t;
  index: array [instance_t] of index_t;
  pass_tag: array [instance_t] of number_t;
  pass_number: array [instance_t] of number_t;   -- number the open pass reports
  pass_shard: array [instance_t] of number_t;    -- shard the open pass reads
  corrupt: array [instance_t] of boolean;
  filling: array [instance_t] of boolean;
  banks_full: array [instance_t] of banks_t;
  current: array [instance_t] of boolean;
  draining: array [instance_t] of banks_t;
  copy_valid: array [instance_t] of boolean;
  copy_pass: array [instance_t] of number_t;
  count: array [instance_t] of number_t;         -- number of the next pass start
  skipped: array [instance_t] of skipped_t;      -- pass starts without a result since the last record
  shard: array [instance_t] of number_t;         -- next shard to use up
  short_held: array [instance_t] of boolean;
  short_after: array [instance_t] of banks_t;    -- records that drain ahead of the short record

  -- SOURCE AND SINK
  source_position: 0..LONGEST;
  source_parity: 0..1;                           -- parity of the source's pass number
  source_closes: run_t;                          -- closing passes that end this pass
  expect_valid: boolean;
  expect_seq: seq_t;
  expect_pass: number_t;
  ever_dropped: boolean;
  resets_left: 0..RESETS;

-- LINK SIZES

function depth(n: node_t): count_t;
begin
  if n = 1 then return INNER_DEPTH; endif;
  return DEPTH;
end;

function queue_size(n: node_t): slot_t;
begin
  return depth(n) + 1;
end;

-- FLIT CONSTRUCTION

function is_tile_flit(f: flit_t): boolean;
begin
  return f.kind = KEY_PASS | f.kind = KEY_TILE | f.kind = KEY | f.kind = VALUE;
end;

function expected_kind(t: tile_t; i: index_t): kind_t;
begin
  if i = 0 then
    if t = 0 then return KEY_PASS; else return KEY_TILE; endif;
  elsif i % 2 = 1 then
    return VALUE;
  else
    return KEY;
  endif;
end;

-- A pass carries the next pass's two CONFIG flits inside its last tile,
-- right after that tile's first flit. A pass that ends with closing passes
-- (KEY_PASS flits with no configuration and no tiles) has them behind the
-- last closing pass instead. The source's own pass is number 0, its closing
-- passes 1 and on, and the pass after them the next number.
function source_flit(): flit_t;
var
  f: flit_t;
  q: seq_t;
begin
  undefine f;
  if source_closes > 0 then
    if source_position < PASS_FLITS then
      f.kind := expected_kind(source_position / TILE, source_position % TILE);
      f.seq := source_position;
      f.pass := 0;
      f.gap := false;
    elsif source_position < PASS_FLITS + source_closes then
      f.kind := KEY_PASS;
      f.seq := CLOSING;
      f.pass := source_position - PASS_FLITS + 1;
      f.gap := false;
    else
      f.kind := CONFIG;
      f.hop := source_position - PASS_FLITS - source_closes;
      f.pass := (source_closes + 1) % NUMBERS;
    endif;
    return f;
  endif;
  if source_position = CONFIG_AT + 1 | source_position = CONFIG_AT + 2 then
    f.kind := CONFIG;
    f.hop := source_position - CONFIG_AT - 1;
    f.pass := 1;
    return f;
  endif;
  if source_position <= CONFIG_AT then
    q := source_position;
  else
    q := source_position - 2;
  endif;
  f.kind := expected_kind(q / TILE, q % TILE);
  f.seq := q;
  f.pass := 0;
  f.gap := false;
  return f;
end;

-- Number of the next pass start that the source sends, whether or not
-- another closing pass follows.
function source_next_start(): number_t;
begin
  if source_closes > 0 then
    if source_position <= PASS_FLITS then return 1; endif;
    if source_position >= PASS_FLITS + source_closes then
      return (source_closes + 1) % NUMBERS;
    endif;
    return source_position - PASS_FLITS + 1;
  endif;
  if source_position = 0 then return 0; endif;
  return 1;
end;

function flits_in_flight(n: node_t): slot_t;
var c: slot_t;
begin
  c := 0;
  for i: 0..QUEUE - 1 do
    if i < link[n].length then
      if link[n].entry[i].kind != RESYNC then c := c + 1; endif;
    endif;
  endfor;
  return c;
end;

function resync_in_flight(n: node_t): boolean;
begin
  for i: 0..QUEUE - 1 do
    if i < link[n].length then
      if link[n].entry[i].kind = RESYNC then return true; endif;
    endif;
  endfor;
  return false;
end;

-- QUEUES

procedure push_link(n: node_t; f: flit_t);
begin
  assert link[n].length < queue_size(n) "link queue overflow";
  link[n].entry[link[n].length] := f;
  link[n].length := link[n].length + 1;
end;

procedure pop_link(n: node_t);
begin
  for i: 0..QUEUE - 2 do
    if i + 1 < link[n].length then
      link[n].entry[i] := link[n].entry[i + 1];
    endif;
  endfor;
  link[n].length := link[n].length - 1;
  undefine link[n].entry[link[n].length];
end;

procedure push_fifo(r: instance_t; f: flit_t);
begin
  assert fifo[r].length < depth(r - 1) "input FIFO overflow";
  fifo[r].entry[fifo[r].length] := f;
  fifo[r].length := fifo[r].length + 1;
end;

procedure pop_fifo(r: instance_t);
begin
  for i: 0..INNER_DEPTH - 1 do
    if i + 1 < fifo[r].length then
      fifo[r].entry[i] := fifo[r].entry[i + 1];
    endif;
  endfor;
  fifo[r].length := fifo[r].length - 1;
  undefine fifo[r].entry[fifo[r].length];
end;

function occupancy(r: receiver_t): count_t;
begin
  if r = 3 then return sink_held; endif;
  return fifo[r].length;
end;

-- PASS NUMBERS

-- Numbers are held relative to the source's pass, which stays 0. When the
-- source begins a new pass every stored number moves down by the same step,
-- so states that differ only by an offset are one state.
procedure shift(var a: number_t; k: 1..RUN + 1);
begin
  if !isundefined(a) then a := (a + NUMBERS - k) % NUMBERS; endif;
end;

procedure renumber(k: 1..RUN + 1);
begin
  for n: node_t do
    for i: 0..QUEUE - 1 do
      shift(link[n].entry[i].pass, k);
    endfor;
  endfor;
  for r: instance_t do
    for i: 0..INNER_DEPTH - 1 do
      shift(fifo[r].entry[i].pass, k);
    endfor;
    shift(count[r], k);
    shift(shard[r], k);
    shift(copy_pass[r], k);
    shift(pass_tag[r], k);
    shift(pass_number[r], k);
    shift(pass_shard[r], k);
  endfor;
  shift(expect_pass, k);
end;

-- The host numbers pass starts from the first one that reaches an instance
-- after its reset. Every pass start still upstream at the reset counts, lost
-- ones included.
function first_start_upstream(n: instance_t): number_t;
begin
  for i: 0..QUEUE - 1 do
    if i < link[n - 1].length then
      if link[n - 1].entry[i].kind = KEY_PASS then return link[n - 1].entry[i].pass; endif;
    endif;
  endfor;
  if n = 2 then
    for i: 0..INNER_DEPTH - 1 do
      if i < fifo[1].length then
        if fifo[1].entry[i].kind = KEY_PASS then return fifo[1].entry[i].pass; endif;
      endif;
    endfor;
    for i: 0..QUEUE - 1 do
      if i < link[0].length then
        if link[0].entry[i].kind = KEY_PASS then return link[0].entry[i].pass; endif;
      endif;
    endfor;
  endif;
  return source_next_start();
end;

-- The run with two resets judges no framing, pass number or shard, since
-- two resets can remove a whole pass. It keeps no counts (a valid copy opens
-- its pass whatever its number) and of the skip count only whether a start
-- was skipped, and the values that only these checks read stay undefined,
-- to keep the state count down. Up to its second reset it follows the run
-- with one reset, where no CONFIG's number falls outside the gap limit.
function judged(): boolean;
begin
  return TWICE = 0;
end;

function is_odd_pass(a: number_t): boolean;
begin
  return (a + source_parity) % 2 = 1;
end;

-- ADMISSION

-- In the deep and wide sizes the first instance never resets and its source
-- link has one credit, where no admission limit holds a flit back that the
-- rules' free timing would not. It forwards only, which leaves the second
-- instance every arrival order and keeps its own state constant.
function forwards_only(r: instance_t): boolean;
begin
  return (DEEP = 1 | WIDE = 1) & r = 1;
end;

function free_records(n: instance_t): banks_t;
begin
  if current[n] then
    return 1 - draining[n];
  else
    return 2 - draining[n];
  endif;
end;

function copy_gap(n: instance_t): number_t;
begin
  return (copy_pass[n] + NUMBERS - count[n]) % NUMBERS;
end;

function copy_opens(n: instance_t): boolean;
begin
  if !copy_valid[n] then return false; endif;
  return BROKEN_NUMBER = 1 | !judged() | copy_gap(n) <= GAP_LIMIT;
end;

-- The next flit of the tile being filled needs no new bank or record, so
-- credits are held back only beyond the flits of that tile still to come.
-- While the short record is held and a pass start has taken no record since
-- the last one that took one, no credit is granted, which bounds the skipped
-- starts to the credits already out.
function withholding(n: instance_t): boolean;
var
  free_banks: banks_t;
  to_come: 0..TILE;
  close_hold: boolean;
begin
  if BROKEN_CLOSE = 0 & BROKEN_HOLD = 0 & short_held[n] & skipped[n] > 0 then
    return true;
  endif;

  -- previous rule: one flit past the last tile, or one at a time outside a pass
  close_hold := BROKEN_CLOSE = 1 & short_held[n] & !copy_opens(n) & free_records(n) < 2;

  free_banks := 2 - banks_full[n] - (filling[n] ? 1 : 0);
  if frame[n] != IN_PASS then
    return free_banks = 0 | free_records(n) = 0 | close_hold & upstream[n] >= 1;
  endif;
  to_come := TILE - index[n];
  if free_banks = 0 & (!filling[n] | upstream[n] >= to_come) then
    return true;
  endif;
  if tile[n] != STEPS - 1 then
    return false;
  endif;
  return free_records(n) = 0 & upstream[n] >= to_come
         | close_hold & upstream[n] >= to_come + 1;
end;

procedure begin_tile(n: instance_t; masked: boolean);
begin
  if !masked then
    assert banks_full[n] + (filling[n] ? 1 : 0) < 2 "tile arrives with no free bank";
    filling[n] := true;
  endif;
end;

procedure end_pass(n: instance_t);
begin
  if filling[n] then filling[n] := false; endif;
  current[n] := false;
  draining[n] := draining[n] + 1;
end;

-- A pass start that takes no record uses up its shard with the next record.
-- The run with two resets keeps only whether a start was skipped.
procedure skip_start(n: instance_t);
begin
  if judged() then
    count[n] := (count[n] + 1) % NUMBERS;
    skipped[n] := skipped[n] + 1;
  else
    skipped[n] := 1;
  endif;
end;

procedure take_record(n: instance_t);
begin
  if judged() then
    count[n] := (count[n] + 1) % NUMBERS;
    shard[n] := (shard[n] + skipped[n] + 1) % NUMBERS;
  endif;
  skipped[n] := 0;
end;

-- A pass start that arrives early, after flits were lost upstream, can find
-- both records held. That pass is forwarded unwritten and reported missed.
-- A pass start that opens no pass while the short record is held takes no
-- record either, so that the next record stays free for the pass that opens.
procedure start_pass(n: instance_t; f: flit_t; masked: boolean);
var
  opens: boolean;
  gap: number_t;
begin
  opens := copy_opens(n);
  gap := 0;
  if judged() & copy_valid[n] & BROKEN_NUMBER = 0 then
    assert copy_gap(n) <= GAP_LIMIT "CONFIG number outside the gap limit";
    gap := copy_gap(n);
  endif;
  assert ever_dropped | f.seq = CLOSING | opens & free_records(n) > 0
    "pass with tiles gave no result with no flit lost";

  if opens & free_records(n) > 0 then
    assert !judged() | copy_pass[n] = f.pass "pass started with a stale configuration";

    -- pass starts lost with no trace, counted only by a pass that takes a
    -- record, as the ring port does; otherwise the next CONFIG shows them
    if judged() then
      count[n] := (count[n] + gap) % NUMBERS;
      skipped[n] := skipped[n] + gap;
      pass_number[n] := count[n];
      pass_shard[n] := (shard[n] + skipped[n]) % NUMBERS;
    endif;
    take_record(n);
    current[n] := true;
    frame[n] := IN_PASS;
    tile[n] := 0;
    index[n] := 1;
    pass_tag[n] := f.pass;
    if judged() then corrupt[n] := (f.seq != 0); endif;
    begin_tile(n, masked);
  elsif !opens & !short_held[n] & draining[n] > 0 then
    take_record(n);
    short_held[n] := true;
    short_after[n] := draining[n];
    frame[n] := FAULTED;
  elsif !opens & short_held[n] & BROKEN_CLOSE = 0 then
    skip_start(n);
    frame[n] := FAULTED;
  elsif !opens & free_records(n) > 0 then
    take_record(n);
    draining[n] := draining[n] + 1;
    frame[n] := FAULTED;
  else
    assert ever_dropped "pass start with no free pass record";
    skip_start(n);
    frame[n] := FAULTED;
  endif;
  copy_valid[n] := false;
  undefine copy_pass[n];
end;

-- A KEY_TILE in the last tile of an open pass at a position other than 0,
-- or after the last tile, stands for a pass start lost upstream.
procedure framing_error(n: instance_t; f: flit_t; masked: boolean);
begin
  assert ever_dropped "framing error without a drop";
  if f.kind = KEY_TILE & (frame[n] = WAIT_PASS | frame[n] = IN_PASS & tile[n] = STEPS - 1) then
    skip_start(n);
  endif;
  if frame[n] = IN_PASS then end_pass(n); endif;
  copy_valid[n] := false;
  undefine copy_pass[n];
  frame[n] := FAULTED;
  if f.kind = KEY_PASS then start_pass(n, f, masked); endif;
end;

procedure frame_flit(n: instance_t; f: flit_t; masked: boolean);
begin
  switch frame[n]
  case SEEK, FAULTED:
    if f.kind = KEY_PASS then
      start_pass(n, f, masked);
    elsif f.kind = KEY_TILE then
      copy_valid[n] := false;
      undefine copy_pass[n];
    endif;
  case WAIT_PASS:
    if f.kind = KEY_PASS then
      start_pass(n, f, masked);
    else
      framing_error(n, f, masked);
    endif;
  case IN_PASS:
    if f.kind != expected_kind(tile[n], index[n]) then
      framing_error(n, f, masked);
    else
      if index[n] = 0 then begin_tile(n, masked); endif;
      if judged() & (f.pass != pass_tag[n] | f.seq != tile[n] * TILE + index[n]) then
        corrupt[n] := true;
      endif;
      if index[n] = TILE - 1 then
        if filling[n] then
          filling[n] := false;
          banks_full[n] := banks_full[n] + 1;
        endif;
        index[n] := 0;
        if tile[n] = STEPS - 1 then
          if judged() then
            assert !corrupt[n] "damaged pass completed as valid";
            assert pass_shard[n] = pass_tag[n] "valid pass on another pass's shard";
            assert pass_number[n] = pass_tag[n] "valid pass under another pass's number";
          endif;
          end_pass(n);
          frame[n] := WAIT_PASS;
          undefine tile[n];
          undefine index[n];
          undefine pass_tag[n];
          undefine corrupt[n];
          undefine pass_number[n];
          undefine pass_shard[n];
        else
          tile[n] := tile[n] + 1;
        endif;
      else
        index[n] := index[n] + 1;
      endif;
    endif;
  endswitch;
  if frame[n] != IN_PASS then
    undefine tile[n];
    undefine index[n];
    undefine pass_tag[n];
    undefine corrupt[n];
    undefine pass_number[n];
    undefine pass_shard[n];
  endif;
end;

-- SINK

procedure sink_check(f: flit_t);
var position: seq_t;
begin
  if is_tile_flit(f) then
    position := (f.seq = CLOSING ? 0 : f.seq);
    if expect_valid & !f.gap then
      assert position = expect_seq & f.pass = expect_pass "flit lost, repeated or out of order";
    endif;
    expect_valid := true;
    if f.seq = CLOSING | f.seq = PASS_FLITS - 1 then
      expect_seq := 0;
      expect_pass := (f.pass + 1) % NUMBERS;
    else
      expect_seq := f.seq + 1;
      expect_pass := f.pass;
    endif;
  endif;
end;

-- SOURCE

-- At the place of the first CONFIG flit the source may instead go on with
-- the last tile and close the pass with a closing pass, and at the place of
-- the CONFIG behind a closing pass it may send another one, up to RUN in a
-- row. The run with two resets sends no closing passes, to stay within the
-- time limit.
ruleset close: boolean do
  rule "source launches"
    credits[0] > 0 & link[0].length < queue_size(0)
    & (close -> TWICE = 0
                & (source_closes = 0 & source_position = CONFIG_AT + 1
                   | source_closes > 0 & source_closes < RUN
                     & source_position = PASS_FLITS + source_closes))
  ==>
  begin
    if close then source_closes := source_closes + 1; endif;
    push_link(0, source_flit());
    credits[0] := credits[0] - 1;
    if source_closes > 0 & source_position = PASS_FLITS + source_closes + 1 then
      source_position := 0;
      source_parity := (source_parity + source_closes + 1) % 2;
      renumber(source_closes + 1);
      source_closes := 0;
    elsif source_closes = 0 & source_position = STREAM - 1 then
      source_position := 0;
      source_parity := 1 - source_parity;
      renumber(1);
    else
      source_position := source_position + 1;
    endif;
  end;
end;

-- SENDERS

ruleset n: instance_t do
  rule "instance launches"
    !in_reset[n] & credits[n] > 0 & fifo[n].length > 0 & link[n].length < queue_size(n)
  ==>
  begin
    push_link(n, fifo[n].entry[0]);
    pop_fifo(n);
    credits[n] := credits[n] - 1;
  end;
end;

-- A sender sends RESYNC only when idle. RESYNCs that reach a receiver whose
-- count is already right are left to the pipeline model, which checks that they
-- change nothing.
function sender_idle(n: node_t): boolean;
begin
  if n = 0 then return credits[n] = 0; endif;
  return credits[n] = 0 | fifo[n].length = 0;
end;

ruleset n: node_t do
  rule "sender launches RESYNC"
    !in_reset[n] & !resync_in_flight(n) & link[n].length < queue_size(n) & sender_idle(n)
    & (!ready[n + 1] | stale[n] | in_reset[(n + 1) % 3])
  ==>
  var f: flit_t;
  begin
    assert credits[n] + wire[n] <= depth(n) "snapshot beyond depth";
    undefine f;
    f.kind := RESYNC;
    f.snapshot := credits[n] + wire[n];
    f.later := 0;
    f.fresh := true;
    f.blind := false;
    push_link(n, f);
  end;

  rule "sender takes credit pulse"
    wire[n] > 0
  ==>
  begin
    wire[n] := wire[n] - 1;
    if !in_reset[n] then
      assert credits[n] < depth(n) "credit pulse beyond depth";
      credits[n] := credits[n] + 1;
    endif;
  end;
end;

-- RECEIVERS

-- Only the link between the two instances, where both ends can reset, keeps
-- pulses in flight. The source takes its pulses at once.
procedure grant(r: receiver_t);
begin
  upstream[r] := upstream[r] + 1;
  if r = 2 then
    wire[1] := wire[1] + 1;
  elsif !in_reset[r - 1] then
    assert credits[r - 1] < depth(r - 1) "credit pulse beyond depth";
    credits[r - 1] := credits[r - 1] + 1;
  endif;
  for i: 0..QUEUE - 1 do
    if i < link[r - 1].length then
      if link[r - 1].entry[i].kind = RESYNC then
        link[r - 1].entry[i].later := link[r - 1].entry[i].later + 1;
      endif;
    endif;
  endfor;
end;

ruleset r: instance_t do
  rule "instance grants credit"
    !in_reset[r] & ready[r] & fifo[r].length + upstream[r] < depth(r - 1)
    & (forwards_only(r) | !withholding(r))
  ==>
  begin
    grant(r);
  end;
end;

-- A receiver that grants before its RESYNC counts its whole FIFO as free.
rule "instance grants credit before RESYNC"
  BROKEN = 1 & !in_reset[1] & !ready[1] & fifo[1].length < depth(0)
==>
begin
  upstream[1] := 0;
  ready[1] := true;
  grant(1);
end;


ruleset r: receiver_t do
  rule "receiver takes flit"
    link[r - 1].length > 0
  ==>
  var
    f: flit_t;
    masked: boolean;
    old: count_t;
    consistent: boolean;
  begin
    f := link[r - 1].entry[0];
    pop_link(r - 1);
    masked := r = 1 & f.kind = KEY_PASS & is_odd_pass(f.pass)
              | r = 1 & frame[1] = IN_PASS & f.kind = KEY_TILE & is_odd_pass(pass_tag[1]);

    if in_reset[r % 3] then
      if f.kind != RESYNC then
        ever_dropped := true;
        gap_pending[r] := true;
      endif;

    elsif f.kind = RESYNC then
      if !f.blind then
        consistent := ready[r] & !stale[r - 1];
        if consistent then old := upstream[r]; endif;
        assert f.snapshot + f.later + occupancy(r) <= depth(r - 1) "RESYNC count beyond depth";
        upstream[r] := f.snapshot + f.later;
        ready[r] := true;
        if f.fresh then stale[r - 1] := false; endif;
        if consistent then
          assert upstream[r] = old "RESYNC changed a consistent credit count";
        endif;
      endif;

    elsif !ready[r] then
      ever_dropped := true;
      if r != 3 then gap_pending[r] := true; endif;

    else
      assert upstream[r] > 0 "flit arrived without credit";
      upstream[r] := upstream[r] - 1;

      if r = 3 then
        assert sink_held < depth(2) "sink FIFO overflow";
        sink_held := sink_held + 1;
        sink_check(f);

      elsif dropping[r] & (f.kind = KEY | f.kind = VALUE) then
        ever_dropped := true;
        gap_pending[r] := true;

      else
        if f.kind = KEY_PASS | f.kind = KEY_TILE then dropping[r] := false; endif;
        if f.kind = CONFIG then
          if f.hop = 0 then
            if !forwards_only(r) then
              copy_valid[r] := true;
              if judged() then copy_pass[r] := f.pass; endif;
            endif;
          else
            f.hop := f.hop - 1;
            push_fifo(r, f);
          endif;
        else
          if !forwards_only(r) then frame_flit(r, f, masked); endif;
          if gap_pending[r] then
            f.gap := true;
            gap_pending[r] := false;
          endif;
          push_fifo(r, f);
        endif;
      endif;
    endif;
  end;
end;

-- SINK CREDIT

rule "sink drains"
  sink_held > 0
==>
begin
  sink_held := sink_held - 1;
end;

rule "sink grants credit"
  sink_held + upstream[3] < depth(2)
==>
begin
  grant(3);
end;

-- COMPUTE AND DRAIN

ruleset n: instance_t do
  rule "bank released"
    banks_full[n] > 0
  ==>
  begin
    banks_full[n] := banks_full[n] - 1;
  end;

  rule "pass record released"
    draining[n] > 0 & !(short_held[n] & short_after[n] = 0)
  ==>
  begin
    draining[n] := draining[n] - 1;
    if short_held[n] then short_after[n] := short_after[n] - 1; endif;
  end;

  rule "short record released"
    short_held[n] & short_after[n] = 0
  ==>
  begin
    short_held[n] := false;
    undefine short_after[n];
  end;
end;

-- LONE RESETS

-- A reset loses the flits in the sender's own pipeline. Only the oldest flit
-- on a link can already sit in the receiver's input register.
ruleset n: instance_t; kept: 0..1 do
  rule "instance reset asserted"
    !in_reset[n] & kept <= link[n].length & resets_left > 0 & (RESET_SET & n) != 0
  ==>
  begin
    resets_left := resets_left - 1;
    in_reset[n] := true;
    ever_dropped := true;

    credits[n] := 0;
    while link[n].length > kept do
      link[n].length := link[n].length - 1;
      undefine link[n].entry[link[n].length];
    endwhile;
    for i: 0..QUEUE - 1 do
      if i < link[n].length then
        if link[n].entry[i].kind = RESYNC then link[n].entry[i].fresh := false; endif;
      endif;
    endfor;
    stale[n] := true;

    for i: 0..QUEUE - 1 do
      if i < link[n - 1].length then
        if link[n - 1].entry[i].kind = RESYNC then link[n - 1].entry[i].blind := true; endif;
      endif;
    endfor;
    undefine fifo[n];
    fifo[n].length := 0;
    undefine upstream[n];
    ready[n] := false;
    dropping[n] := true;
    gap_pending[n] := true;

    frame[n] := SEEK;
    undefine tile[n];
    undefine index[n];
    undefine pass_tag[n];
    undefine corrupt[n];
    undefine pass_number[n];
    undefine pass_shard[n];
    filling[n] := false;
    banks_full[n] := 0;
    current[n] := false;
    draining[n] := 0;
    short_held[n] := false;
    undefine short_after[n];
    copy_valid[n] := false;
    undefine copy_pass[n];
    if judged() then
      count[n] := first_start_upstream(n);
      shard[n] := count[n];
    endif;
    skipped[n] := 0;
  end;

  rule "instance reset released"
    in_reset[n] & kept = 0
  ==>
  begin
    in_reset[n] := false;
  end;
end;

-- START

startstate
begin
  for n: node_t do
    credits[n] := depth(n);
    undefine link[n];
    link[n].length := 0;
    wire[n] := 0;
    stale[n] := false;
    in_reset[n] := false;
  endfor;
  for r: receiver_t do
    upstream[r] := depth(r - 1);
    ready[r] := true;
  endfor;
  for r: instance_t do
    undefine fifo[r];
    fifo[r].length := 0;
  endfor;
  sink_held := 0;
  for n: instance_t do
    dropping[n] := false;
    gap_pending[n] := false;
    frame[n] := SEEK;
    undefine tile[n];
    undefine index[n];
    undefine pass_tag[n];
    undefine corrupt[n];
    undefine pass_number[n];
    undefine pass_shard[n];
    filling[n] := false;
    banks_full[n] := 0;
    current[n] := false;
    draining[n] := 0;
    short_held[n] := false;
    undefine short_after[n];
    copy_valid[n] := false;
    undefine copy_pass[n];
    if judged() & !forwards_only(n) then
      count[n] := 1;
      shard[n] := 1;
    else
      undefine count[n];
      undefine shard[n];
    endif;
    if forwards_only(n) then
      undefine skipped[n];
    else
      skipped[n] := 0;
    endif;
  endfor;
  source_position := CONFIG_AT + 1;
  source_parity := 1;
  source_closes := 0;
  expect_valid := false;
  undefine expect_seq;
  undefine expect_pass;
  ever_dropped := false;
  resets_left := RESETS;
end;

-- PROPERTIES

invariant "no more flits and credits on a link than FIFO entries"
  forall n: node_t do
    in_reset[n]
    | credits[n] + wire[n] + flits_in_flight(n) + occupancy(n + 1) <= depth(n)
  end;

-- The ring port's skip count has four bits for D = 10. The credit holds
-- keep the starts skipped since the last record within the credits that
-- were out, so the count stays within the depth of the link.
invariant "skip count within the credits of its link"
  forall n: instance_t do
    forwards_only(n) | skipped[n] <= depth(n - 1)
  end;

invariant "credit conservation on each settled link"
  forall n: node_t do
    (!in_reset[n] & !in_reset[(n + 1) % 3] & ready[n + 1] & !stale[n])
    -> upstream[n + 1] = credits[n] + wire[n] + flits_in_flight(n)
  end;

liveness "every link can return to idle with all credits home"
  forall n: node_t do
    !in_reset[n] & credits[n] = depth(n) & wire[n] = 0 & link[n].length = 0
    & occupancy(n + 1) = 0 & ready[n + 1]
  end;
