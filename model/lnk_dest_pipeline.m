-- One destination entry of the transmit table with its window slots, cycle by cycle.

-- SIZES
const
  SLOTS: 3;             -- window slots, 32 on the link
  POINTERS: 6;          -- slot pointers carry one wrap bit
  SEQS: 8;              -- packet sequence, 4096 on the link
  MAXLEN: 2;
  READ_LAG: 2;          -- resend table update to macro read: bank address, macro

-- RULE SWITCHES
  ROOM_RULE: 2;         -- 0 head only, 1 older of head and resend pointer, 2 also reads in flight, 3 resend pointer only
  META_AT_ADMISSION: 1; -- sequence and length written at admission, else with the head flit
  DATA_AT_ADMISSION: 0; -- flits written to the window as the fabric delivers them, else as they are sent
  RESEND_TO_TAIL: 0;    -- broken: the resend runs to the tail instead of the send pointer

type
  pointer_t: 0..POINTERS-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQS-1;
  length_t: 1..MAXLEN;
  flit_t: 0..MAXLEN-1;
  stage_t: 1..READ_LAG;
  owner_t: enum { NONE, NEW, RESEND };

  meta_t: record
    seq: seq_t;
    length: length_t;
  end;

  content_t: record
    seq: seq_t;
    flit: flit_t;
  end;

  occupant_t: record
    valid: boolean;
    seq: seq_t;
    flit: flit_t;
    length: length_t;
    sent: boolean;
  end;

  read_t: record
    valid: boolean;
    pointer: pointer_t;
    seq: seq_t;
    flit: flit_t;
  end;

var
  -- table fields
  head: pointer_t;              -- release
  tail: pointer_t;              -- injection
  next_seq: seq_t;              -- injection
  resend: pointer_t;            -- timer and resend
  resending: boolean;
  flits_left: 0..MAXLEN;        -- of the packet being resent
  resend_seq: seq_t;
  resend_length: length_t;
  armed: boolean;               -- deadline armed

  -- egress and release state
  sent: pointer_t;              -- next slot to send for the first time
  egress: owner_t;              -- packet in progress on the PHY port
  new_left: 0..MAXLEN;
  reads: array [stage_t] of read_t;
  ack_valid: boolean;
  ack_seq: seq_t;               -- packets before it are acked
  meta_valid: boolean;
  meta_read: meta_t;

  -- window memories
  meta: array [slot_t] of meta_t;
  data: array [slot_t] of content_t;

  -- what each slot is meant to hold
  occupant: array [slot_t] of occupant_t;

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

function older(a: pointer_t; b: pointer_t): pointer_t;
begin
  if behind(a, b) then
    return a;
  end;
  return b;
end;

function before(a: seq_t; b: seq_t): boolean;
var
  d: seq_t;
begin
  d := (b + SEQS - a) % SEQS;
  return d >= 1 & d < SEQS / 2;
end;

-- Room is counted from the oldest slot that some port may still read.
function room_base(): pointer_t;
var
  p: pointer_t;
begin
  p := head;
  if ROOM_RULE = 3 then
    if resending then
      p := resend;
    end;
  elsif ROOM_RULE >= 1 then
    if resending then
      p := older(head, resend);
    end;
    if ROOM_RULE = 2 then
      for s: stage_t do
        if reads[s].valid then
          p := older(p, reads[s].pointer);
        end;
      end;
    end;
  end;
  return p;
end;

procedure tidy();
begin
  for s: slot_t do
    if !occupant[s].valid then
      undefine occupant[s].seq;
      undefine occupant[s].flit;
      undefine occupant[s].length;
      occupant[s].sent := false;
    end;
  end;
  if !resending then
    undefine resend;
    flits_left := 0;
  end;
  if flits_left = 0 then
    undefine resend_seq;
    undefine resend_length;
  end;
  for s: stage_t do
    if !reads[s].valid then
      undefine reads[s].pointer;
      undefine reads[s].seq;
      undefine reads[s].flit;
    end;
  end;
  if !ack_valid then
    undefine ack_seq;
  end;
  if !meta_valid then
    undefine meta_read;
  end;
end;

startstate
begin
  head := 0;
  tail := 0;
  next_seq := 0;
  resending := false;
  armed := false;
  sent := 0;
  egress := NONE;
  new_left := 0;
  ack_valid := false;
  meta_valid := false;
  for s: stage_t do
    reads[s].valid := false;
  end;
  for s: slot_t do
    undefine meta[s];
    undefine data[s];
    occupant[s].valid := false;
  end;
  tidy();
end;

-- ONE CLOCK CYCLE
-- Inputs: a packet of length inject at the fabric (0 none), an ack (0 none, 1 for the oldest
-- packet not yet acked, 2 for every packet fully sent), a timeout pick for this destination,
-- and PHY ready.
ruleset inject: 0..MAXLEN; acked: 0..2; timeout: boolean; ready: boolean do
  rule "cycle"
    true
  ==>
  var
    written: array [slot_t] of boolean;
    write_slot: slot_t;
    read_slot: slot_t;
    p: pointer_t;
    next_head: pointer_t;
    next_tail: pointer_t;
    next_resend: pointer_t;
    next_resending: boolean;
    resend_writes: 0..2;
    arm: boolean;
    disarm: boolean;
    issue: read_t;
    base: pointer_t;
    first_unsent: seq_t;
    oldest: seq_t;
    ack: seq_t;
  begin
    -- acks cover fully sent packets only, and move forward
    if sent != tail then
      first_unsent := occupant[slot_of(sent)].seq;
    else
      first_unsent := next_seq;
    end;
    if ack_valid then
      oldest := ack_seq;
    elsif head != tail then
      oldest := occupant[slot_of(head)].seq;
    else
      oldest := next_seq;
    end;
    if acked = 1 then
      assume oldest != first_unsent;
      ack := (oldest + 1) % SEQS;
    elsif acked = 2 then
      assume oldest != first_unsent & (oldest + 1) % SEQS != first_unsent;
      ack := first_unsent;
    end;

    for w: slot_t do
      written[w] := false;
    end;
    undefine issue;
    issue.valid := false;
    arm := false;
    disarm := false;
    next_head := head;
    next_tail := tail;
    if resending then
      next_resend := resend;
    else
      undefine next_resend;
    end;
    next_resending := resending;
    resend_writes := 0;

    -- EGRESS: choose per packet, resend ahead of new packets
    if ready & egress = NONE then
      if resending then
        egress := RESEND;
      elsif sent != tail then
        egress := NEW;
        new_left := occupant[slot_of(sent)].length;
      end;
    end;

    -- RESEND, TIMER PORT
    if ready & egress = RESEND then
      p := resend;
      if flits_left = 0 then
        if behind(p, head) then
          p := head;
        end;
        if (RESEND_TO_TAIL = 0 & p = sent) | (RESEND_TO_TAIL = 1 & p = tail) then
          next_resending := false;
          resend_writes := resend_writes + 1;
          egress := NONE;
        else
          assert meta[slot_of(p)].seq = occupant[slot_of(p)].seq
               & meta[slot_of(p)].length = occupant[slot_of(p)].length
            "resend framed metadata of another packet";
          resend_seq := meta[slot_of(p)].seq;
          resend_length := meta[slot_of(p)].length;
          flits_left := resend_length;
        end;
      end;
      if egress = RESEND then
        issue.valid := true;
        issue.pointer := p;
        issue.seq := resend_seq;
        issue.flit := resend_length - flits_left;
        next_resend := plus(p, 1);
        resend_writes := resend_writes + 1;
        flits_left := flits_left - 1;
        if flits_left = 0 then
          egress := NONE;
        end;
      end;
    end;

    -- NEW FLITS, written to the window as they are sent
    if ready & egress = NEW then
      write_slot := slot_of(sent);
      if DATA_AT_ADMISSION = 0 then
        written[write_slot] := true;
        data[write_slot].seq := occupant[write_slot].seq;
        data[write_slot].flit := occupant[write_slot].flit;
      end;
      occupant[write_slot].sent := true;
      if occupant[write_slot].flit = 0 then
        if META_AT_ADMISSION = 0 then
          meta[write_slot].seq := occupant[write_slot].seq;
          meta[write_slot].length := occupant[write_slot].length;
        end;
        if !armed then
          arm := true;
        end;
      end;
      sent := plus(sent, 1);
      new_left := new_left - 1;
      if new_left = 0 then
        egress := NONE;
      end;
    end;

    -- MACRO READ of the oldest resend stage
    if reads[READ_LAG].valid then
      read_slot := slot_of(reads[READ_LAG].pointer);
      assert !written[read_slot] "resend read meets a write in its slot";
      assert !isundefined(data[read_slot].seq) "resend read a slot that holds no flit yet";
      assert data[read_slot].seq = reads[READ_LAG].seq & data[read_slot].flit = reads[READ_LAG].flit
        "resend read a slot that injection reused";
    end;
    for s: stage_t do
      if READ_LAG + 1 - s > 1 then
        reads[READ_LAG + 1 - s] := reads[READ_LAG - s];
      else
        reads[1] := issue;
      end;
    end;

    -- RELEASE PORT: compare the metadata read last cycle, then read the next head
    if meta_valid & ack_valid then
      assert !isundefined(meta_read.seq) "release read metadata that was never written";
      if before(meta_read.seq, ack_seq) then
        p := head;
        for f: flit_t do
          if f < meta_read.length then
            assert occupant[slot_of(p)].valid & occupant[slot_of(p)].sent
                 & occupant[slot_of(p)].seq = meta_read.seq
              "release freed a slot that was not sent";
            occupant[slot_of(p)].valid := false;
            p := plus(p, 1);
          end;
        end;
        next_head := p;
        arm := true;
        if next_head = tail then
          disarm := true;
        end;
      else
        ack_valid := false;
      end;
    end;
    meta_valid := false;
    if ack_valid & next_head != tail then
      meta_read := meta[slot_of(next_head)];
      meta_valid := true;
    end;
    if acked > 0 then
      ack_valid := true;
      ack_seq := ack;
    end;

    -- TIMER PORT
    if timeout & armed & !resending & head != sent then
      next_resending := true;
      next_resend := head;
      resend_writes := resend_writes + 1;
      flits_left := 0;
      arm := true;
    end;
    assert resend_writes <= 1 "two writes of the resend pointer in one cycle";

    -- INJECTION PORT
    if inject > 0 then
      base := room_base();
      if inject + span(base, tail) <= SLOTS then
        p := tail;
        for f: flit_t do
          if f < inject then
            assert !occupant[slot_of(p)].valid "injection took an occupied slot";
            occupant[slot_of(p)].valid := true;
            occupant[slot_of(p)].seq := next_seq;
            occupant[slot_of(p)].flit := f;
            occupant[slot_of(p)].length := inject;
            occupant[slot_of(p)].sent := false;
            if DATA_AT_ADMISSION = 1 then
              data[slot_of(p)].seq := next_seq;
              data[slot_of(p)].flit := f;
              written[slot_of(p)] := true;
            end;
            p := plus(p, 1);
          end;
        end;
        if META_AT_ADMISSION = 1 then
          meta[slot_of(tail)].seq := next_seq;
          meta[slot_of(tail)].length := inject;
        end;
        next_tail := p;
        next_seq := (next_seq + 1) % SEQS;
      end;
    end;

    -- MERGE, each field from its own port; the deadline takes release ahead of the others
    head := next_head;
    tail := next_tail;
    resending := next_resending;
    if resending then
      resend := next_resend;
    end;
    if disarm then
      armed := false;
    elsif arm then
      armed := true;
    end;
    tidy();
  end;
end;

-- PROPERTIES
invariant "pointers in order"
  span(head, sent) <= span(head, tail) & span(head, tail) <= SLOTS;

invariant "a sent packet always has a deadline"
  head != sent -> armed;

invariant "slots between head and tail are occupied"
  forall s: slot_t do
    occupant[s].valid = ((s + SLOTS - slot_of(head)) % SLOTS < span(head, tail))
  end;
