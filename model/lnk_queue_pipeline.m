-- One destination of release 2.0 from its queue list to its window slots, cycle by cycle.

-- SIZES
const
  SLOTS: 3;             -- window slots, 32 on the link
  POINTERS: 6;          -- slot pointers carry one wrap bit
  MAXLEN: 2;
  LISTED: 2;            -- packets in the destination's list
  PICKS: 2;             -- pick register and pick queue entries of this destination
  ADVANCE_LAG: 3;       -- pick to head registers written: 64:1 read, 256:1 read, write
  ADVANCE_READ: 2;      -- cycle after the pick in which the next-packet table is read

-- RULE SWITCHES
  RESERVE: 1;           -- fit flags from room less the reserved flits, else from room alone
  DROP_RESERVES: 0;     -- picks with the drop flag reserve their length too
  UNRESERVE_AT_LOAD: 0; -- the reservation is returned when the candidate loads, else at issue
  MASK_AT_FLAG: 1;      -- the advance masks the flag as it is formed, else only the pick
  DROP_FROM_FLAG: 1;    -- the drop bit of a pick is registered with its flag, else taken at the pick
  APPEND_WAITS: 1;      -- an append waits while the destination's head registers advance
  ROOM_WAIT: 1;         -- a head waits for inj_room, else it issues on the pick alone

type
  pointer_t: 0..POINTERS-1;
  slot_t: 0..SLOTS-1;
  length_t: 1..MAXLEN;
  list_t: 1..LISTED;
  pick_t: 1..PICKS;
  owner_t: enum { NONE, NEW, RESEND };

  picked_t: record
    length: length_t;
    drop: boolean;
    reserved: boolean;  -- its length is counted in reserved
  end;

  candidate_t: record
    valid: boolean;
    wait: boolean;      -- loaded last cycle, the table's read is not yet registered
    pick: picked_t;
  end;

var
  -- table fields
  head: pointer_t;              -- release
  tail: pointer_t;              -- head issue
  resend: pointer_t;            -- timer and resend, the head slot of the packet being resent
  resending: boolean;
  failed: boolean;              -- timer at the retry limit, cleared by the accept after a resync

  -- window
  sent: pointer_t;              -- next slot to send for the first time
  lengths: array [slot_t] of 0..MAXLEN;   -- packet length at a head slot, 0 elsewhere

  -- queue state of the destination
  listed: 0..LISTED;            -- packets appended and not yet picked
  list: array [list_t] of length_t;
  head_valid: boolean;          -- head registers
  head_length: length_t;
  flush: boolean;
  advance: 0..ADVANCE_LAG;      -- cycles since the pick while the head registers advance
  next_valid: boolean;          -- next-packet table read of the advance
  next_length: length_t;
  fit: boolean;                 -- registered fit flag
  fit_drop: boolean;            -- the flag was set by flush or failed
  reserved: 0..PICKS * MAXLEN + MAXLEN;

  -- pick to issue
  pick_valid: boolean;          -- pick register
  pick_register: picked_t;
  picks: 0..PICKS;              -- pick queue
  pick_queue: array [pick_t] of picked_t;
  candidate: candidate_t;       -- table injection port
  inj_room: boolean;
  inj_failed: boolean;

  -- egress
  egress: owner_t;              -- packet in progress on the PHY port
  flits_left: 0..MAXLEN;

-- POINTERS
function slot_of(p: pointer_t): slot_t;
begin
  return p % SLOTS;
end;

function span(first: pointer_t; last: pointer_t): pointer_t;
begin
  return (last + POINTERS - first) % POINTERS;
end;

function plus(p: pointer_t; n: 0..MAXLEN): pointer_t;
begin
  return (p + n) % POINTERS;
end;

-- a is behind b when b - a is 1 to SLOTS
function behind(a: pointer_t; b: pointer_t): boolean;
begin
  return span(a, b) >= 1 & span(a, b) <= SLOTS;
end;

-- Room as the table forms it: the smaller of the free space from the head and, while a resend
-- is active, from the resend pointer, in pointer arithmetic with the wrap bit.
function free_from(p: pointer_t): pointer_t;
begin
  return (p + SLOTS + POINTERS - tail) % POINTERS;
end;

function room(): pointer_t;
begin
  if resending & free_from(resend) < free_from(head) then
    return free_from(resend);
  end;
  return free_from(head);
end;

function reserved_in_flight(): 0..PICKS * MAXLEN + MAXLEN;
var
  n: 0..PICKS * MAXLEN + MAXLEN;
begin
  n := 0;
  if pick_valid & pick_register.reserved then
    n := n + pick_register.length;
  end;
  for q: pick_t do
    if q <= picks then
      if pick_queue[q].reserved then
        n := n + pick_queue[q].length;
      end;
    end;
  end;
  if candidate.valid & candidate.pick.reserved then
    n := n + candidate.pick.length;
  end;
  return n;
end;

procedure tidy();
begin
  if !resending then
    undefine resend;
  end;
  for l: list_t do
    if l > listed then
      undefine list[l];
    end;
  end;
  if !head_valid then
    undefine head_length;
  end;
  if !fit then
    undefine fit_drop;
  end;
  if advance < ADVANCE_READ | !next_valid then
    next_valid := false;
    undefine next_length;
  end;
  if !pick_valid then
    undefine pick_register;
  end;
  for q: pick_t do
    if q > picks then
      undefine pick_queue[q];
    end;
  end;
  if !candidate.valid then
    undefine candidate.pick;
    candidate.wait := false;
  end;
  if !candidate.valid | candidate.wait then
    inj_room := false;
    inj_failed := false;
  end;
end;

startstate
begin
  head := 0;
  tail := 0;
  resending := false;
  failed := false;
  sent := 0;
  for s: slot_t do
    lengths[s] := 0;
  end;
  listed := 0;
  head_valid := false;
  flush := false;
  advance := 0;
  next_valid := false;
  fit := false;
  reserved := 0;
  pick_valid := false;
  picks := 0;
  candidate.valid := false;
  egress := NONE;
  flits_left := 0;
  tidy();
end;

-- ONE CLOCK CYCLE
-- Inputs: a packet of length append completed in the queue (0 none), an ack of the oldest sent
-- packet, PHY ready, the round robin choosing this destination, and an event: 0 none, 1 a timer
-- pick that resends, 2 a timer pick at the retry limit, 3 the discard of the window that follows
-- a failure or a resync, 4 a resync of a failed destination with the accept that clears its flag.
ruleset append: 0..MAXLEN; acked: boolean; ready: boolean; chosen: boolean; event: 0..4 do
  rule "cycle"
    true
  ==>
  var
    p: pointer_t;
    next_head: pointer_t;
    next_resend: pointer_t;
    next_resending: boolean;
    next_fit: boolean;
    next_fit_drop: boolean;
    next_inj_room: boolean;
    next_inj_failed: boolean;
    next_flush: boolean;
    advance_before: 0..ADVANCE_LAG;
    picked: boolean;
    new_pick: picked_t;
    release_candidate: boolean;
    take: boolean;
    loaded: picked_t;
  begin
    -- REGISTERED FLAGS, formed from this cycle's state
    next_fit := false;
    next_fit_drop := flush | failed;
    if head_valid & (MASK_AT_FLAG = 0 | advance = 0) then
      if flush | failed then
        next_fit := true;
      elsif RESERVE = 1 then
        next_fit := room() >= head_length + reserved;
      else
        next_fit := room() >= head_length;
      end;
    end;
    next_inj_room := false;
    next_inj_failed := false;
    if candidate.valid then
      next_inj_room := room() >= candidate.pick.length;
      next_inj_failed := failed;
    end;
    next_flush := flush & !(!head_valid & advance = 0 & listed = 0);
    advance_before := advance;

    next_head := head;
    if resending then
      next_resend := resend;
    else
      undefine next_resend;
    end;
    next_resending := resending;

    -- PICK, from last cycle's flag, into the pick register
    picked := false;
    undefine new_pick;
    if chosen & fit & advance = 0 & picks + (pick_valid ? 1 : 0) < PICKS then
      assert head_valid "pick of an empty list";
      assert listed >= 1 & list[1] = head_length "pick of another packet than the first of the list";
      picked := true;
      new_pick.length := head_length;
      if DROP_FROM_FLAG = 1 then
        new_pick.drop := fit_drop;
      else
        new_pick.drop := flush | failed;
      end;
      new_pick.reserved := RESERVE = 1 & (!new_pick.drop | DROP_RESERVES = 1);
      if new_pick.reserved then
        reserved := reserved + new_pick.length;
      end;
      for l: list_t do
        if l < listed then
          list[l] := list[l + 1];
        end;
      end;
      undefine list[listed];
      listed := listed - 1;
    end;

    -- HEAD REGISTERS ADVANCE
    if advance > 0 then
      if advance = ADVANCE_READ then
        next_valid := listed >= 1;
        if next_valid then
          next_length := list[1];
        end;
      end;
      if advance = ADVANCE_LAG then
        head_valid := next_valid;
        if next_valid then
          head_length := next_length;
        else
          undefine head_length;
        end;
        advance := 0;
      else
        advance := advance + 1;
      end;
    end;
    if picked then
      advance := 1;
    end;

    -- APPEND, a packet whose flits are all in the banks
    if append > 0 & listed < LISTED & (APPEND_WAITS = 0 | advance_before = 0) then
      if !head_valid & advance_before = 0 then
        head_valid := true;
        head_length := append;
      end;
      listed := listed + 1;
      list[listed] := append;
    end;

    -- DROP AT ISSUE
    release_candidate := false;
    if candidate.valid & !candidate.wait & (candidate.pick.drop | inj_failed) then
      release_candidate := true;
      if candidate.pick.reserved & UNRESERVE_AT_LOAD = 0 then
        reserved := reserved - candidate.pick.length;
      end;
    end;

    -- EGRESS: per packet, resend ahead of new packets
    if ready & egress = NONE then
      if resending then
        p := resend;
        if behind(p, head) then
          p := head;
        end;
        if p = sent then
          next_resending := false;
        else
          egress := RESEND;
          flits_left := lengths[slot_of(p)];
          assert flits_left > 0 "resend of a slot that holds no packet head";
          next_resend := p;
        end;
      elsif candidate.valid & !candidate.wait & !release_candidate then
        assert inj_room | ROOM_WAIT = 0 "a head waited for inj_room";
        if inj_room | ROOM_WAIT = 0 then
          -- head issue into stage A claims the slots
          assert span(head, tail) + candidate.pick.length <= SLOTS "head issue took an unacked slot";
          assert !resending | span(resend, tail) + candidate.pick.length <= SLOTS
            "head issue took a slot that the resend still reads";
          egress := NEW;
          flits_left := candidate.pick.length;
          release_candidate := true;
          if candidate.pick.reserved & UNRESERVE_AT_LOAD = 0 then
            reserved := reserved - candidate.pick.length;
          end;
          lengths[slot_of(tail)] := candidate.pick.length;
          for f: length_t do
            if f < candidate.pick.length then
              lengths[slot_of(plus(tail, f))] := 0;
            end;
          end;
          tail := plus(tail, candidate.pick.length);
        end;
      end;
    end;

    -- ONE FLIT ON THE PHY PORT
    if ready & egress != NONE then
      if egress = NEW then
        sent := plus(sent, 1);
      end;
      flits_left := flits_left - 1;
      if flits_left = 0 then
        if egress = RESEND then
          next_resend := plus(next_resend, lengths[slot_of(next_resend)]);
        end;
        egress := NONE;
      end;
    end;

    -- RELEASE PORT: free the oldest packet once it is fully sent
    if acked & head != sent then
      if span(head, sent) >= lengths[slot_of(head)] then
        next_head := plus(head, lengths[slot_of(head)]);
      end;
    end;

    -- The discard of a failure or a resync runs on the release port at a packet boundary with no
    -- resend active.
    if (event = 3 | (event = 4 & failed)) & !acked & egress = NONE & !resending then
      next_head := tail;
      if event = 4 then
        failed := false;
      end;
    end;

    -- TIMER PORT, the pick rewinds the resend to the head
    if (event = 1 | event = 2) & !failed & !resending & head != sent then
      if event = 1 then
        next_resending := true;
        next_resend := head;
      else
        failed := true;
        next_flush := true;
      end;
    end;

    -- CANDIDATE AND PICK QUEUE
    take := picks > 0 & (!candidate.valid | release_candidate);
    if take then
      loaded := pick_queue[1];
      for q: pick_t do
        if q < picks then
          pick_queue[q] := pick_queue[q + 1];
        end;
      end;
      picks := picks - 1;
      candidate.valid := true;
      candidate.wait := true;
      candidate.pick := loaded;
      if loaded.reserved & UNRESERVE_AT_LOAD = 1 then
        reserved := reserved - loaded.length;
      end;
    elsif release_candidate then
      candidate.valid := false;
    else
      candidate.wait := false;
    end;
    if pick_valid then
      picks := picks + 1;
      pick_queue[picks] := pick_register;
    end;
    pick_valid := picked;
    pick_register := new_pick;

    -- MERGE
    head := next_head;
    for s: slot_t do
      if !((s + SLOTS - slot_of(head)) % SLOTS < span(head, tail)) then
        lengths[s] := 0;
      end;
    end;
    resending := next_resending;
    if resending then
      resend := next_resend;
    end;
    fit := next_fit;
    fit_drop := next_fit_drop;
    inj_room := next_inj_room;
    inj_failed := next_inj_failed;
    flush := next_flush;
    tidy();
  end;
end;

-- PROPERTIES
invariant "claimed slots within the window"
  span(head, sent) <= span(head, tail) & span(head, tail) <= SLOTS;

invariant "reserved flits fit the window"
  reserved <= SLOTS;

invariant "reserved counts the reserving picks in flight"
  UNRESERVE_AT_LOAD = 1 | reserved = reserved_in_flight();

invariant "head registers show the first packet of the list"
  advance = 0 -> (head_valid = (listed >= 1) & (head_valid -> head_length = list[1]));
