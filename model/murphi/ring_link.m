-- Ring link protocol at message level: a source, two instances and a sink.

const
  DEEP: 0;                -- 1: three credits between the instances, one reset of the second
  DEPTH: 1;               -- input FIFO entries, credits on the source and sink links
  INNER_DEPTH: 1 + 2 * DEEP;  -- the same between the two instances
  TILE: 2 + 2 * DEEP;     -- flits per tile, more than INNER_DEPTH
  STEPS: 2;               -- tiles per pass
  PASS_FLITS: STEPS * TILE;
  CLOSING: PASS_FLITS;    -- seq of a closing pass start
  STREAM: PASS_FLITS + 2; -- source flits per pass, two CONFIG included
  CONFIG_AT: (STEPS - 1) * TILE;
  QUEUE: INNER_DEPTH + 1; -- flits in flight on one link, one RESYNC included
  RESETS: 2 - DEEP;       -- lone resets in one run; framing is judged up to the first
  RESET_SET: 3 - DEEP;    -- which instances may reset: 1, 2 or 3 for both
  BROKEN: 0;              -- 1: a receiver grants before its RESYNC arrives
  BROKEN_CLOSE: 0;        -- 1: no hold for a pass start that opens no pass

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
  kind_t: enum { KEY_PASS, KEY_TILE, KEY, VALUE, CONFIG, RESYNC };
  frame_t: enum { SEEK, WAIT_PASS, IN_PASS, FAULTED };

  flit_t: record
    kind: kind_t;
    seq: seq_t;           -- position in its pass, tile flits only
    pass: 0..1;           -- pass parity; for CONFIG the pass it configures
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
  pass_tag: array [instance_t] of 0..1;
  corrupt: array [instance_t] of boolean;
  filling: array [instance_t] of boolean;
  banks_full: array [instance_t] of banks_t;
  current: array [instance_t] of boolean;
  draining: array [instance_t] of banks_t;
  copy_valid: array [instance_t] of boolean;
  copy_pass: array [instance_t] of 0..1;

  -- SOURCE AND SINK
  source_position: 0..STREAM;
  source_pass: 0..1;
  source_closing: boolean;                       -- this pass ends with a closing pass
  expect_valid: boolean;
  expect_seq: seq_t;
  expect_pass: 0..1;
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
-- right after that tile's first flit. A pass that ends with a closing pass
-- (a KEY_PASS with no configuration and no tiles) has them behind the
-- closing pass instead, and the closing pass takes the other pass parity.
function source_flit(): flit_t;
var
  f: flit_t;
  q: seq_t;
begin
  undefine f;
  if source_closing then
    if source_position < PASS_FLITS then
      f.kind := expected_kind(source_position / TILE, source_position % TILE);
      f.seq := source_position;
      f.pass := source_pass;
      f.gap := false;
    elsif source_position = PASS_FLITS then
      f.kind := KEY_PASS;
      f.seq := CLOSING;
      f.pass := 1 - source_pass;
      f.gap := false;
    else
      f.kind := CONFIG;
      f.hop := source_position - PASS_FLITS - 1;
      f.pass := source_pass;
    endif;
    return f;
  endif;
  if source_position = CONFIG_AT + 1 | source_position = CONFIG_AT + 2 then
    f.kind := CONFIG;
    f.hop := source_position - CONFIG_AT - 1;
    f.pass := 1 - source_pass;
    return f;
  endif;
  if source_position <= CONFIG_AT then
    q := source_position;
  else
    q := source_position - 2;
  endif;
  f.kind := expected_kind(q / TILE, q % TILE);
  f.seq := q;
  f.pass := source_pass;
  f.gap := false;
  return f;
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

-- ADMISSION

function free_records(n: instance_t): banks_t;
begin
  if current[n] then
    return 1 - draining[n];
  else
    return 2 - draining[n];
  endif;
end;

-- The next flit of the tile being filled needs no new bank or record, so
-- credits are held back only beyond the flits of that tile still to come.
-- A pass start that the copy cannot open takes a record and ends at once.
-- While the other record is held, one flit past the last tile, or one flit
-- at a time outside a pass, keeps a second pass start from following it.
function withholding(n: instance_t): boolean;
var
  free_banks: banks_t;
  to_come: 0..TILE;
  close_hold: boolean;
begin
  free_banks := 2 - banks_full[n] - (filling[n] ? 1 : 0);
  close_hold := BROKEN_CLOSE = 0 & !copy_valid[n] & free_records(n) < 2;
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

-- A pass start that arrives early, after flits were lost upstream, can find
-- both records held. That pass is forwarded unwritten and reported missed.
procedure start_pass(n: instance_t; f: flit_t; masked: boolean);
begin
  if free_records(n) = 0 then
    assert ever_dropped "pass start with no free pass record";
    copy_valid[n] := false;
    undefine copy_pass[n];
    frame[n] := FAULTED;
  elsif copy_valid[n] then
    assert copy_pass[n] = f.pass | resets_left + 1 < RESETS "pass started with a stale configuration";
    copy_valid[n] := false;
    undefine copy_pass[n];
    current[n] := true;
    frame[n] := IN_PASS;
    tile[n] := 0;
    index[n] := 1;
    pass_tag[n] := f.pass;
    corrupt[n] := (f.seq != 0);
    begin_tile(n, masked);
  else
    draining[n] := draining[n] + 1;
    frame[n] := FAULTED;
  endif;
end;

procedure framing_error(n: instance_t; f: flit_t; masked: boolean);
begin
  assert ever_dropped "framing error without a drop";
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
      if f.pass != pass_tag[n] | f.seq != tile[n] * TILE + index[n] then
        corrupt[n] := true;
      endif;
      if index[n] = TILE - 1 then
        if filling[n] then
          filling[n] := false;
          banks_full[n] := banks_full[n] + 1;
        endif;
        index[n] := 0;
        if tile[n] = STEPS - 1 then
          assert !corrupt[n] | resets_left + 1 < RESETS "damaged pass completed as valid";
          end_pass(n);
          frame[n] := WAIT_PASS;
          undefine tile[n];
          undefine index[n];
          undefine pass_tag[n];
          undefine corrupt[n];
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
      expect_pass := 1 - f.pass;
    else
      expect_seq := f.seq + 1;
      expect_pass := f.pass;
    endif;
  endif;
end;

-- SOURCE

-- At the place of the first CONFIG flit the source may instead go on with
-- the last tile and close the pass with a closing pass.
ruleset close: boolean do
  rule "source launches"
    credits[0] > 0 & link[0].length < queue_size(0)
    & (close -> !source_closing & source_position = CONFIG_AT + 1)
  ==>
  begin
    if close then source_closing := true; endif;
    push_link(0, source_flit());
    credits[0] := credits[0] - 1;
    if source_closing & source_position = STREAM then
      source_position := 0;
      source_closing := false;
    elsif !source_closing & source_position = STREAM - 1 then
      source_position := 0;
      source_pass := 1 - source_pass;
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
    !in_reset[r] & ready[r] & fifo[r].length + upstream[r] < depth(r - 1) & !withholding(r)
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
    masked := r = 1 & f.kind = KEY_PASS & f.pass = 1
              | r = 1 & frame[1] = IN_PASS & f.kind = KEY_TILE & pass_tag[1] = 1;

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
            copy_valid[r] := true;
            copy_pass[r] := f.pass;
          else
            f.hop := f.hop - 1;
            push_fifo(r, f);
          endif;
        else
          frame_flit(r, f, masked);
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
    draining[n] > 0
  ==>
  begin
    draining[n] := draining[n] - 1;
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
    filling[n] := false;
    banks_full[n] := 0;
    current[n] := false;
    draining[n] := 0;
    copy_valid[n] := false;
    undefine copy_pass[n];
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
    filling[n] := false;
    banks_full[n] := 0;
    current[n] := false;
    draining[n] := 0;
    copy_valid[n] := false;
    undefine copy_pass[n];
  endfor;
  source_position := CONFIG_AT + 1;
  source_pass := 1;
  source_closing := false;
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
