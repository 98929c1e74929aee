-- Release 1.1: three chips with head-of-line blocked injection, a consumer that stalls and the busy limit.

-- SIZES
const
  CHIPS: 3;
  STALLING: 2;          -- chip C, the only consumer that stalls
  CHAINED: 1;           -- chip B, whose consumer waits on its own injection
  MAXLIST: 3;           -- packets injected per chip
  BUSY_LIMIT: 1;        -- RETRY_LIMIT[11:8]
  STALL_TIME: 2;        -- ticks of the stall count that set the flag
  RESYNCS: 1;           -- software resyncs of a failed destination in one run

-- RULE SWITCHES
  INJECTION_TERM: 1;    -- the stall count holds while the chip's injection waits
  COUNT_CLEARS: 1;      -- the stall count clears when the delivery wait ends
  FLAGGED_ONLY: 1;      -- only BUSYs with the stalled flag are counted
  CYCLE: 0;             -- C also sends to A behind its packets for B, so its own injection can wait on B

type
  chip_t: 0..CHIPS-1;
  index_t: 0..MAXLIST;
  packet_t: 0..MAXLIST-1;
  count_t: 0..BUSY_LIMIT;
  ticks_t: 0..STALL_TIME;
  consumer_t: enum { TAKING, PAUSED, STOPPED };

  -- sender's state for one destination, the window holding at most one packet
  entry_t: record
    holding: boolean;
    packet: packet_t;
    unsent: boolean;            -- new, or a resend due after a timeout pick
    failed: boolean;
    busy_count: count_t;
    busy_stalled: boolean;      -- a stalled BUSY that freed nothing since the last pick
    busy_other: boolean;        -- any other answer since the last pick
    busy_failed: boolean;
  end;

  chip_state_t: record
    next: index_t;              -- head of the injection queue
    entry: array [chip_t] of entry_t;
    buffered: boolean;          -- receive buffer of one packet
    buffer_source: chip_t;
    buffer_packet: packet_t;
    stall_ticks: ticks_t;       -- receiver's stall count, saturating where it sets the flag
    consumer: consumer_t;
  end;

var
  chip: array [chip_t] of chip_state_t;
  stalled_once: boolean;
  resyncs: 0..RESYNCS;
  accepted: array [chip_t] of array [packet_t] of boolean;

-- TRAFFIC
-- A sends C, C, B. B sends C, C, A. C sends B, B, and A only in the cycle variant.
function length(s: chip_t): index_t;
begin
  if s = STALLING & CYCLE = 0 then
    return 2;
  end;
  return 3;
end;

function target(s: chip_t; k: packet_t): chip_t;
begin
  if s = 0 then
    if k < 2 then return 2; else return 1; end;
  elsif s = 1 then
    if k < 2 then return 2; else return 0; end;
  else
    if k < 2 then return 1; else return 0; end;
  end;
end;

-- RECEIVER STALL RULE
-- The fabric offers a packet while the queue head waits for room, so fab_in_valid is high and
-- fab_in_ready low.
function injection_waits(x: chip_t): boolean;
begin
  if chip[x].next + 1 >= length(x) then
    return false;
  end;
  return chip[x].entry[target(x, chip[x].next)].holding;
end;

function consumer_blocked(x: chip_t): boolean;
begin
  return chip[x].consumer != TAKING | (x = CHAINED & injection_waits(x));
end;

-- A consumer that keeps taking pauses for less than STALL_TIME, so its delivery never waits here.
function delivery_waits(x: chip_t): boolean;
begin
  return chip[x].buffered & consumer_blocked(x);
end;

function stalled(x: chip_t): boolean;
begin
  return chip[x].stall_ticks = STALL_TIME;
end;

-- Without the injection term, the chained consumer is taken to pause past STALL_TIME only once C
-- has stalled, which is the race of the plan's rule.
function counting(x: chip_t): boolean;
begin
  if !delivery_waits(x) | stalled(x) then
    return false;
  end;
  if INJECTION_TERM = 1 then
    return !injection_waits(x);
  end;
  return x != CHAINED | stalled_once;
end;

procedure settle();
begin
  for x: chip_t do
    if !delivery_waits(x) & COUNT_CLEARS = 1 then
      chip[x].stall_ticks := 0;
    end;
    if !chip[x].buffered then
      undefine chip[x].buffer_source;
      undefine chip[x].buffer_packet;
    end;
    for d: chip_t do
      if !chip[x].entry[d].holding then
        undefine chip[x].entry[d].packet;
        undefine chip[x].entry[d].unsent;
      end;
    end;
  end;
end;

function done(): boolean;
begin
  for x: chip_t do
    if chip[x].next != length(x) then
      return false;
    end;
    if chip[x].buffered & chip[x].consumer != STOPPED then
      return false;
    end;
    for d: chip_t do
      if chip[x].entry[d].holding then
        return false;
      end;
    end;
  end;
  return true;
end;

-- START
startstate
begin
  for x: chip_t do
    chip[x].next := 0;
    chip[x].buffered := false;
    chip[x].stall_ticks := 0;
    chip[x].consumer := TAKING;
    for d: chip_t do
      chip[x].entry[d].holding := false;
      chip[x].entry[d].failed := false;
      chip[x].entry[d].busy_count := 0;
      chip[x].entry[d].busy_stalled := false;
      chip[x].entry[d].busy_other := false;
      chip[x].entry[d].busy_failed := false;
    end;
    for k: packet_t do
      accepted[x][k] := false;
    end;
  end;
  stalled_once := false;
  resyncs := 0;
  settle();
end;

-- SENDER
ruleset s: chip_t do
  rule "admit or drop the head packet"
    chip[s].next < length(s)
    & (chip[s].entry[target(s, chip[s].next)].failed | !chip[s].entry[target(s, chip[s].next)].holding)
  ==>
  var
    d: chip_t;
  begin
    d := target(s, chip[s].next);
    if !chip[s].entry[d].failed then
      chip[s].entry[d].holding := true;
      chip[s].entry[d].packet := chip[s].next;
      chip[s].entry[d].unsent := true;
    end;
    chip[s].next := chip[s].next + 1;
    settle();
  end;
end;

-- The packet reaches d, which commits it or answers BUSY, and the answer reaches the table.
ruleset s: chip_t; d: chip_t do
  rule "send a packet"
    s != d & chip[s].entry[d].holding & chip[s].entry[d].unsent
  ==>
  begin
    chip[s].entry[d].unsent := false;
    if !chip[d].buffered then
      assert !accepted[s][chip[s].entry[d].packet] "packet taken twice";
      accepted[s][chip[s].entry[d].packet] := true;
      chip[d].buffered := true;
      chip[d].buffer_source := s;
      chip[d].buffer_packet := chip[s].entry[d].packet;
      chip[s].entry[d].holding := false;
      chip[s].entry[d].busy_other := true;
      chip[s].entry[d].busy_count := 0;
    elsif stalled(d) | FLAGGED_ONLY = 0 then
      chip[s].entry[d].busy_stalled := true;
    else
      chip[s].entry[d].busy_other := true;
    end;
    settle();
  end;

  rule "timeout pick"
    s != d & chip[s].entry[d].holding & !chip[s].entry[d].unsent
  ==>
  var
    qualify: boolean;
  begin
    qualify := chip[s].entry[d].busy_stalled & !chip[s].entry[d].busy_other;
    chip[s].entry[d].busy_stalled := false;
    chip[s].entry[d].busy_other := false;
    if qualify & BUSY_LIMIT != 0 & chip[s].entry[d].busy_count >= BUSY_LIMIT then
      chip[s].entry[d].failed := true;
      chip[s].entry[d].busy_failed := true;
      chip[s].entry[d].busy_count := 0;
      chip[s].entry[d].holding := false;
    else
      if qualify & BUSY_LIMIT != 0 then
        chip[s].entry[d].busy_count := chip[s].entry[d].busy_count + 1;
      end;
      chip[s].entry[d].unsent := true;
    end;
    settle();
  end;

  -- Offer and matching accept are taken as one step here; the message model of the pair checks them.
  rule "software resync"
    s != d & chip[s].entry[d].failed & resyncs < RESYNCS
  ==>
  begin
    resyncs := resyncs + 1;
    chip[s].entry[d].failed := false;
    chip[s].entry[d].busy_failed := false;
    chip[s].entry[d].busy_count := 0;
    chip[s].entry[d].busy_stalled := false;
    chip[s].entry[d].busy_other := false;
    settle();
  end;
end;

-- RECEIVER AND CONSUMER
ruleset x: chip_t do
  rule "consumer takes a packet"
    chip[x].buffered & !consumer_blocked(x)
  ==>
  begin
    chip[x].buffered := false;
    settle();
  end;

  rule "a tick is counted"
    counting(x)
  ==>
  begin
    chip[x].stall_ticks := chip[x].stall_ticks + 1;
  end;
end;

ruleset for_good: boolean do
  rule "consumer of C stalls"
    !stalled_once
  ==>
  begin
    stalled_once := true;
    if for_good then
      chip[STALLING].consumer := STOPPED;
    else
      chip[STALLING].consumer := PAUSED;
    end;
    settle();
  end;
end;

rule "consumer of C resumes"
  chip[STALLING].consumer = PAUSED
==>
begin
  chip[STALLING].consumer := TAKING;
  settle();
end;

rule "quiet"
  done()
==>
begin
end;

-- PROPERTIES
invariant "only a consumer that stalled is failed"
  forall s: chip_t do forall d: chip_t do
    (chip[s].entry[d].failed | chip[s].entry[d].busy_failed) -> (d = STALLING & stalled_once)
  end end;

invariant "the stall count stands only while the delivery waits"
  forall x: chip_t do chip[x].stall_ticks != 0 -> delivery_waits(x) end;

liveness "every packet is delivered or its destination failed"
  done();
