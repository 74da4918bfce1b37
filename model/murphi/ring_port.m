-- Ring port pipeline of one instance and its upstream sender, cycle by cycle.

const
  DEPTH: 8;               -- input FIFO entries, credits per link
  TILE: 10;               -- flits per tile, more than DEPTH
  HISTORY: 5;             -- credit register values a RESYNC must add
  SETTLE: 4;              -- cycles out of reset before a RESYNC is taken
  RESETS: 1;              -- lone resets in one run
  BROKEN: 0;              -- 1: the receiver adds one pulse too few on RESYNC

type
  count_t: 0..DEPTH;
  index_t: 0..TILE - 1;
  kind_t: enum { EMPTY, TILE_START, TILE_FLIT, CONFIG, RESYNC };
  action_t: enum { IDLE, SEND_TILE, SEND_CONFIG, SEND_RESYNC };

  flit_t: record
    kind: kind_t;
    snapshot: count_t;    -- RESYNC only
    fresh: boolean;       -- RESYNC sent after the sender's last reset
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
  sender_reset: boolean;

  -- RECEIVING INSTANCE
  input_flit: flit_t;                         -- input register
  fifo_count: count_t;
  upstream: count_t;                          -- credits upstream plus in flight
  credit_output: boolean;                     -- ring_in_credit register
  credit_history: array [1..HISTORY - 1] of boolean;
  ready: boolean;
  dropping: boolean;
  settled: 0..SETTLE;
  receiver_reset: boolean;
  tile_index: index_t;                        -- next flit of the tile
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
  return f.kind = TILE_START | f.kind = TILE_FLIT | f.kind = CONFIG;
end;

function flits_in_flight(): 0..4;
var c: 0..4;
begin
  c := 0;
  if carries_credit(sender_launch) then c := c + 1; endif;
  if carries_credit(sender_middle) then c := c + 1; endif;
  if carries_credit(sender_output) then c := c + 1; endif;
  if carries_credit(input_flit) & !receiver_reset then c := c + 1; endif;
  return c;
end;

-- The sender's idle timer is longer than the link, so at most one RESYNC
-- is ever in flight.
function resync_in_flight(): boolean;
begin
  return sender_launch.kind = RESYNC | sender_middle.kind = RESYNC
         | sender_output.kind = RESYNC | input_flit.kind = RESYNC;
end;

function pulses_to_add(): 0..HISTORY;
var c: 0..HISTORY;
begin
  c := 0;
  if credit_output then c := c + 1; endif;
  for i: 1..HISTORY - 1 do
    if credit_history[i] then c := c + 1; endif;
  endfor;
  if BROKEN = 1 & credit_history[HISTORY - 1] then c := c - 1; endif;
  return c;
end;

-- CLOCK

ruleset action: action_t; downstream: boolean; release: boolean; event: 0..2 do
  rule "clock"
    (action != SEND_TILE & action != SEND_CONFIG | sender_credits > 0 & !sender_reset)
    & (action != SEND_RESYNC | !sender_reset & !resync_in_flight())
    & (!release | banks_full > 0)
    & (event = 0 | resets_left > 0 | event = 1 & receiver_reset | event = 2 & sender_reset)
  ==>
  var
    arrival: flit_t;
    next_launch: flit_t;
    next_credits: count_t;
    next_upstream: 0..DEPTH + HISTORY;
    next_count: count_t;
    forward: boolean;
    launched: boolean;
    owed: 0..DEPTH;
    to_come: 0..TILE;
    withhold: boolean;
    grant: boolean;
    pulse: boolean;
  begin
    if smooth then
      assert sender_credits > 0 "full-rate stream starved of credit";
    endif;
    if action != SEND_TILE | !downstream | event != 0 then
      smooth := false;
    endif;
    pulse := credit_output;

    -- SENDER LAUNCH DECISION
    next_launch := empty_flit();
    next_credits := sender_credits;
    if !sender_reset then
      switch action
      case SEND_TILE:
        next_launch.kind := (sender_position = 0) ? TILE_START : TILE_FLIT;
        next_credits := next_credits - 1;
        sender_position := (sender_position = TILE - 1) ? 0 : sender_position + 1;
      case SEND_CONFIG:
        next_launch.kind := CONFIG;
        next_credits := next_credits - 1;
      case SEND_RESYNC:
        next_launch.kind := RESYNC;
        next_launch.fresh := true;
        next_launch.snapshot := sender_credits
                                + (credit_east ? 1 : 0) + (credit_middle ? 1 : 0);
      endswitch;
      if credit_middle then
        assert next_credits < DEPTH "credit pulse beyond depth";
        next_credits := next_credits + 1;
      endif;
    endif;
    -- RECEIVER INPUT STAGE
    arrival := input_flit;
    if ready then next_upstream := upstream; else next_upstream := 0; endif;
    next_count := fifo_count;
    forward := false;
    if !receiver_reset then
      if arrival.kind = RESYNC then
        if settled = SETTLE then
          if ready & !stale then
            assert arrival.snapshot + pulses_to_add() = upstream
                   "RESYNC changed a consistent credit count";
          endif;
          next_upstream := arrival.snapshot + pulses_to_add();
          assert next_upstream + fifo_count <= DEPTH "RESYNC count beyond depth";
          ready := true;
          if arrival.fresh then stale := false; endif;
        endif;
      elsif carries_credit(arrival) & ready then
        assert upstream > 0 "flit arrived without credit";
        next_upstream := next_upstream - 1;
        if dropping & arrival.kind != TILE_START then
          -- dropped at the input register, the slot is free again
        elsif arrival.kind = CONFIG then
          -- consumed here, never stored
        else
          dropping := false;
          forward := true;
          if arrival.kind = TILE_START then
            if tile_index != 0 then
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

      -- FIFO AND LAUNCH
      launched := downstream & (fifo_count > 0 | forward);
      if forward then
        if !launched | fifo_count > 0 then
          assert next_count < DEPTH "input FIFO overflow";
          next_count := next_count + 1;
        endif;
      endif;
      if launched & fifo_count > 0 then
        next_count := next_count - 1;
      endif;

      -- CREDIT RETURN
      if release then banks_full := banks_full - 1; endif;
      if ready then owed := DEPTH - next_count - next_upstream; else owed := 0; endif;
      to_come := TILE - tile_index;
      withhold := banks_full + (filling ? 1 : 0) = 2
                  & (!filling | next_upstream >= to_come);
      if withhold then smooth := false; endif;
      grant := ready & owed > 0 & !withhold;
      for i := HISTORY - 1 to 2 by -1 do
        credit_history[i] := credit_history[i - 1];
      endfor;
      credit_history[1] := credit_output;
      credit_output := grant;
      if grant then next_upstream := next_upstream + 1; endif;
      if ready then upstream := next_upstream; endif;
      fifo_count := next_count;
      if settled < SETTLE then settled := settled + 1; endif;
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
    if event = 1 then
      if !receiver_reset then resets_left := resets_left - 1; endif;
      receiver_reset := !receiver_reset;
    endif;
    if event = 2 then
      if !sender_reset then resets_left := resets_left - 1; endif;
      sender_reset := !sender_reset;
    endif;
    if receiver_reset then
      input_flit := empty_flit();
      fifo_count := 0;
      undefine upstream;
      credit_output := false;
      for i: 1..HISTORY - 1 do credit_history[i] := false; endfor;
      ready := false;
      dropping := true;
      settled := 0;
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
      stale := true;
      if input_flit.kind = RESYNC then input_flit.fresh := false; endif;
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
  sender_reset := false;
  input_flit := empty_flit();
  fifo_count := 0;
  upstream := DEPTH;
  credit_output := false;
  for i: 1..HISTORY - 1 do credit_history[i] := false; endfor;
  ready := true;
  dropping := false;
  settled := SETTLE;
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
  | sender_credits + (credit_east ? 1 : 0) + (credit_middle ? 1 : 0)
    + (credit_output ? 1 : 0) + flits_in_flight() + fifo_count <= DEPTH;

invariant "credit conservation on a settled link"
  (!sender_reset & !receiver_reset & ready & !stale)
  -> upstream = sender_credits + (credit_east ? 1 : 0) + (credit_middle ? 1 : 0)
                + (credit_output ? 1 : 0) + flits_in_flight();
