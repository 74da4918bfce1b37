-- Ring port pipeline of one instance and its upstream sender, cycle by cycle.

const
  DEPTH: 10;              -- input FIFO entries, credits per link
  TILE: 11;               -- flits per tile, more than DEPTH
  WINDOW: 7;              -- earlier grants a RESYNC must add, besides the current one
  SETTLE: 7;              -- cycles out of reset before a RESYNC is taken
  SENDER_SETTLE: 2;       -- cycles out of reset before a RESYNC may be decided
  RESETS: 1;              -- lone resets in one run
  BROKEN: 0;              -- 1: the receiver adds one grant too few on RESYNC

type
  count_t: 0..DEPTH;
  index_t: 0..TILE - 1;
  kind_t: enum { EMPTY, PASS_START, TILE_START, TILE_FLIT, RESYNC };
  action_t: enum { IDLE, SEND_TILE, SEND_PASS, SEND_RESYNC };

  flit_t: record
    kind: kind_t;
    snapshot: count_t;    -- RESYNC only
    fresh: boolean;       -- RESYNC decided after the sender's last reset
  end;

var
  -- UPSTREAM SENDER
  sender_credits: count_t;
  credit_east: boolean;                       -- east edge register
  credit_middle: boolean;                     -- middle register
  sender_launch: flit_t;
  sender_middle: flit_t;
  sender_output: flit_t;
  sender_position: index_t;                   -- next tile flit to send
  sender_age: 0..SENDER_SETTLE;               -- cycles since the sender's reset
  sender_reset: boolean;                      -- reset high in this cycle
  pass_sent: boolean;                         -- one pass start per full-rate run

  -- RECEIVING INSTANCE
  input_flit: flit_t;                         -- input register
  fifo_count: count_t;
  upstream: count_t;                          -- credits upstream, in flight and the input flit
  credit_output: boolean;                     -- ring_in_credit register
  grant_history: array [1..WINDOW] of boolean; -- grants of the last WINDOW cycles, newest first
  ready: boolean;
  dropping: boolean;
  guard: 0..SETTLE;                           -- RESYNC ignored while non-zero
  receiver_reset: boolean;                    -- reset high in this cycle
  tile_index: index_t;                        -- position of the tile flit expected next
  filling: boolean;
  banks_full: 0..2;

  -- CHECKER STATE
  resets_left: 0..RESETS;
  stale: boolean;                             -- sender reset, no fresh RESYNC taken yet
  smooth: boolean;                            -- full-rate stream so far

-- FLIT COUNTS

function empty_flit(): flit_t;
var f: flit_t;
begin
  f.kind := EMPTY;
  undefine f.snapshot;
  undefine f.fresh;
  return f;
end;

function carries_credit(f: flit_t): boolean;
begin
  return f.kind != EMPTY & f.kind != RESYNC;
end;

function is_tile_start(f: flit_t): boolean;
begin
  return f.kind = PASS_START | f.kind = TILE_START;
end;

function flits_in_flight(): 0..4;
var c: 0..4;
begin
  c := 0;
  if carries_credit(sender_launch) then c := c + 1; endif;
  if carries_credit(sender_middle) then c := c + 1; endif;
  if carries_credit(sender_output) then c := c + 1; endif;
  if carries_credit(input_flit) then c := c + 1; endif;
  return c;
end;

function pulses_in_flight(): 0..3;
begin
  return (credit_east ? 1 : 0) + (credit_middle ? 1 : 0) + (credit_output ? 1 : 0);
end;

-- The sender's RESYNC timer is longer than the link, so at most one RESYNC
-- is ever in flight.
function resync_in_flight(): boolean;
begin
  return sender_launch.kind = RESYNC | sender_middle.kind = RESYNC
         | sender_output.kind = RESYNC | input_flit.kind = RESYNC;
end;

function earlier_grants(): 0..WINDOW;
var c: 0..WINDOW;
begin
  c := 0;
  for i: 1..WINDOW do
    if grant_history[i] & (BROKEN = 0 | i < WINDOW) then c := c + 1; endif;
  endfor;
  return c;
end;

-- CLOCK

ruleset action: action_t; downstream: boolean; release: boolean; event: 0..2 do
  rule "clock"
    (action != SEND_TILE & action != SEND_PASS | sender_credits > 0 & !sender_reset)
    & (action != SEND_PASS | sender_position = 0 & !pass_sent)
    & (action != SEND_RESYNC
       | !sender_reset & sender_age = SENDER_SETTLE & !resync_in_flight())
    & (!release | banks_full > 0)
    & (event = 0 | resets_left > 0 | event = 1 & receiver_reset | event = 2 & sender_reset)
  ==>
  var
    arrival: flit_t;
    next_launch: flit_t;
    next_credits: count_t;
    next_upstream: 0..DEPTH + WINDOW + 1;
    next_count: count_t;
    live: boolean;
    forward: boolean;
    launched: boolean;
    to_come: 0..TILE;
    hold: boolean;
    withhold: boolean;
    grant: boolean;
    pulse: boolean;
  begin
    if smooth then
      assert sender_credits > 0 "full-rate stream starved of credit";
    endif;
    if action != SEND_TILE & action != SEND_PASS | !downstream | event != 0 then
      smooth := false;
    endif;
    if !smooth then pass_sent := true; endif;
    pulse := credit_output;

    -- SENDER LAUNCH DECISION
    next_launch := empty_flit();
    next_credits := sender_credits;
    if !sender_reset then
      switch action
      case SEND_TILE, SEND_PASS:
        if action = SEND_PASS then
          next_launch.kind := PASS_START;
          pass_sent := true;
        elsif sender_position = 0 then
          next_launch.kind := TILE_START;
        else
          next_launch.kind := TILE_FLIT;
        endif;
        next_credits := next_credits - 1;
        sender_position := (sender_position = TILE - 1) ? 0 : sender_position + 1;
      case SEND_RESYNC:
        next_launch.kind := RESYNC;
        next_launch.fresh := true;
        next_launch.snapshot := sender_credits;
      endswitch;
      if credit_middle then
        assert next_credits < DEPTH "credit pulse beyond depth";
        next_credits := next_credits + 1;
      endif;
      if sender_age < SENDER_SETTLE then sender_age := sender_age + 1; endif;
    endif;

    -- RECEIVER
    arrival := input_flit;
    if !receiver_reset then
      live := ready & carries_credit(arrival);

      -- Grant from the registers of this cycle only.
      hold := live & (arrival.kind = PASS_START
                      | is_tile_start(arrival) & filling & tile_index != 0);
      to_come := TILE - tile_index;
      withhold := banks_full + (filling ? 1 : 0) = 2
                  & (!filling | upstream >= to_come);
      if withhold then smooth := false; endif;
      grant := ready & upstream + fifo_count < DEPTH & !hold & !withhold;

      -- Upstream count
      if arrival.kind = RESYNC & guard = 0 then
        next_upstream := arrival.snapshot + earlier_grants() + (grant ? 1 : 0);
        if ready & !stale then
          assert next_upstream = upstream + (grant ? 1 : 0)
                 "RESYNC changed a consistent credit count";
        endif;
        assert next_upstream + fifo_count <= DEPTH "RESYNC count beyond depth";
        ready := true;
        if arrival.fresh then stale := false; endif;
      elsif ready then
        assert !live | upstream > 0 "flit arrived without credit";
        next_upstream := upstream - (live ? 1 : 0) + (grant ? 1 : 0);
      else
        next_upstream := 0;
      endif;

      -- Input flit
      forward := false;
      if live then
        if dropping & arrival.kind = TILE_FLIT then
          -- discarded at the input register
        else
          if is_tile_start(arrival) then dropping := false; endif;
          forward := true;
          if is_tile_start(arrival) then
            if filling & tile_index != 0 then
              assert resets_left < RESETS "tile start inside a tile without a reset";
              filling := false;
            endif;
            assert banks_full + (filling ? 1 : 0) < 2 "tile arrives with no free bank";
            filling := true;
            tile_index := 1;
          elsif filling then
            if tile_index = TILE - 1 then
              filling := false;
              banks_full := banks_full + 1;
              tile_index := 0;
            else
              tile_index := tile_index + 1;
            endif;
          endif;
        endif;
      endif;

      -- FIFO and launch
      next_count := fifo_count;
      launched := downstream & (fifo_count > 0 | forward);
      if forward & (!launched | fifo_count > 0) then
        assert next_count < DEPTH "input FIFO overflow";
        next_count := next_count + 1;
      endif;
      if launched & fifo_count > 0 then
        next_count := next_count - 1;
      endif;

      if release then banks_full := banks_full - 1; endif;
      for i := WINDOW to 2 by -1 do
        grant_history[i] := grant_history[i - 1];
      endfor;
      grant_history[1] := grant;
      credit_output := grant;
      upstream := next_upstream;
      fifo_count := next_count;
      if ready then
        assert upstream + fifo_count <= DEPTH "more credits than free entries";
      endif;
      if guard > 0 then guard := guard - 1; endif;
    endif;

    -- REGISTERS ADVANCE
    input_flit := sender_output;
    sender_output := sender_middle;
    sender_middle := sender_launch;
    sender_launch := next_launch;
    credit_middle := credit_east;
    credit_east := pulse;
    sender_credits := next_credits;

    -- RESETS
    -- A reset high in this cycle clears the registers at its closing edge.
    if receiver_reset then
      input_flit := empty_flit();
      fifo_count := 0;
      upstream := 0;
      credit_output := false;
      for i: 1..WINDOW do grant_history[i] := false; endfor;
      ready := false;
      dropping := true;
      guard := SETTLE;
      tile_index := 0;
      filling := false;
      banks_full := 0;
    endif;
    if sender_reset then
      sender_credits := 0;
      credit_east := false;
      credit_middle := false;
      sender_launch := empty_flit();
      sender_middle := empty_flit();
      sender_output := empty_flit();
      sender_position := 0;
      sender_age := 0;
      stale := true;
      if input_flit.kind = RESYNC then input_flit.fresh := false; endif;
    endif;
    if event = 1 then
      if !receiver_reset then resets_left := resets_left - 1; endif;
      receiver_reset := !receiver_reset;
    endif;
    if event = 2 then
      if !sender_reset then resets_left := resets_left - 1; endif;
      sender_reset := !sender_reset;
    endif;
  end;
end;

-- START

startstate
begin
  sender_credits := DEPTH;
  credit_east := false;
  credit_middle := false;
  sender_launch := empty_flit();
  sender_middle := empty_flit();
  sender_output := empty_flit();
  sender_position := 0;
  sender_age := SENDER_SETTLE;
  sender_reset := false;
  pass_sent := false;
  input_flit := empty_flit();
  fifo_count := 0;
  upstream := DEPTH;
  credit_output := false;
  for i: 1..WINDOW do grant_history[i] := false; endfor;
  ready := true;
  dropping := false;
  guard := 0;
  receiver_reset := false;
  tile_index := 0;
  filling := false;
  banks_full := 0;
  resets_left := RESETS;
  stale := false;
  smooth := true;
end;

-- PROPERTIES

invariant "no more flits and credits on the link than FIFO entries"
  sender_reset | receiver_reset
  | sender_credits + pulses_in_flight() + flits_in_flight() + fifo_count <= DEPTH;

invariant "credit conservation on a settled link"
  (!sender_reset & !receiver_reset & ready & !stale)
  -> upstream = sender_credits + pulses_in_flight() + flits_in_flight();
