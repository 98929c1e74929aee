-- Release 1.1 of the end-to-end retry between two chips, with the stalled flag on BUSY and the busy limit.

-- SIZES
const
  SEQS: 8;              -- sequence space, 4096 on the link
  BITS: 2;              -- dedup bitmap, 256 on the link
  WINDOW: 3;            -- window in flits, 32 on the link
  MAXLEN: 2;            -- packet length in flits
  PACKETS: 2;           -- packets offered by the fabric per tx session
  SEQ_START: 7;         -- first sequence after reset, near the wrap
  TX_RESETS: 1;
  RX_RESETS: 1;
  RETRY_LIMIT: 1;
  BUSY_LIMIT: 1;        -- RETRY_LIMIT[11:8]
  STOPS: 1;             -- the receiver's consumer may stop for good once
  CAP: 2;               -- flits in flight from tx to rx
  BACK_CAP: 1;          -- flits in flight from rx to tx
  BROKEN_PATH: 0;       -- path that may be cut in one direction
  CUTS: 2;              -- 0: no cut, 1: tx to rx only, 2: either direction
  DUPLICATION: 1;       -- the channels may copy a flit
  FAULTS: 2;            -- single losses, copies, busy drops and early timeouts in one run

-- RULE SWITCHES
  REBASE_AHEAD: 1;      -- an offer of the stored session moves the base up to its start
  REBASE_ALWAYS: 0;     -- broken: every offer of the stored session re-bases
  REOFFER_ON_MISMATCH: 1; -- an accept of another start makes the sender offer again
  MATCH_AT_HEAD: 1;     -- an accept matches only while the head is at the offer's start
  CHECK_ORDER: 0;       -- delivery in sequence order
  CHECK_AGREEMENT: 0;   -- a synced sender always finds the receiver between its head and sent pointers
  FLAGGED_ONLY: 1;      -- only BUSYs with the stalled flag are counted

-- FLIT KINDS
  HEAD: 0;
  OFFER: 1;
  ACK: 2;
  BUSY: 3;
  SYNC_REQ: 4;
  ACCEPT: 5;
  STALLED_BUSY: 6;      -- BUSY with bit 186 set
  KINDS: 7;

  SESSIONS: TX_RESETS + 1;
  CODES: KINDS * SEQS * SESSIONS * 2;

type
  seq_t: 0..SEQS-1;
  index_t: 0..PACKETS;
  packet_t: 0..PACKETS-1;
  session_t: 0..SESSIONS-1;
  path_t: 0..1;
  length_t: 1..MAXLEN;
  bit_t: 0..BITS-1;
  kind_t: 0..KINDS-1;
  code_t: 0..CODES;
  slot_t: 1..CAP;
  channel_t: array [slot_t] of code_t;
  sync_t: enum { UNSYNCED, OFFERING, SYNCED };

  -- sender state for the one destination
  sender_t: record
    enabled: boolean;
    session: session_t;
    resets: 0..TX_RESETS;
    head: index_t;              -- oldest unacked packet
    sent: index_t;              -- next packet to send for the first time
    tail: index_t;              -- next packet to admit
    length: array [packet_t] of length_t;
    resending: boolean;
    resend: index_t;            -- resend pointer
    sync: sync_t;
    offer: seq_t;               -- start of the latest offer
    offer_due: boolean;
    reoffered: boolean;         -- offer made for an accept of another start
    armed: boolean;             -- deadline of a failed destination
    failed: boolean;
    resynced: boolean;          -- software resync of a healthy destination, once per session
    retries: 0..RETRY_LIMIT;
    progress: boolean;
    path: path_t;
    busy_count: 0..BUSY_LIMIT;
    busy_stalled: boolean;      -- a stalled BUSY that freed nothing since the last timeout
    busy_other: boolean;        -- any other answer since the last timeout
    busy_failed: boolean;
  end;

  -- receiver state for the one source
  receiver_t: record
    enabled: boolean;
    resets: 0..RX_RESETS;
    valid: boolean;
    session: session_t;
    base: seq_t;
    bitmap: array [bit_t] of boolean;
    last_path: path_t;
    ack_due: boolean;
    busy_due: boolean;
    request_due: boolean;
    request_session: session_t;
    accept_due: boolean;
    accept_start: seq_t;
    accept_session: session_t;
    stopped: boolean;           -- the consumer takes nothing more, so every new packet draws BUSY
    stalled: boolean;           -- stall flag, set STALL_TIME after the consumer stopped
  end;

var
  tx: sender_t;
  rx: receiver_t;
  forward: channel_t;          -- tx to rx, kept sorted so that order is free
  backward: channel_t;         -- rx to tx
  delivered: array [session_t] of array [packet_t] of boolean;       -- since the last rx reset
  ever_delivered: array [session_t] of array [packet_t] of boolean;
  last_delivered: array [session_t] of index_t;                       -- highest index + 1
  faults: 0..FAULTS;
  stops: 0..STOPS;
  cut: 0..2;                   -- broken path cut: 0 nowhere, 1 tx to rx, 2 rx to tx

-- FLIT CODES
function encode(kind: kind_t; seq: seq_t; session: session_t; path: path_t): code_t;
begin
  return ((kind * SEQS + seq) * SESSIONS + session) * 2 + path + 1;
end;

function code_kind(c: code_t): kind_t;
begin
  return (c - 1) / (2 * SESSIONS * SEQS);
end;

function code_seq(c: code_t): seq_t;
begin
  return ((c - 1) / (2 * SESSIONS)) % SEQS;
end;

function code_session(c: code_t): session_t;
begin
  return ((c - 1) / 2) % SESSIONS;
end;

function code_path(c: code_t): path_t;
begin
  return (c - 1) % 2;
end;

-- CHANNELS
procedure push(var channel: channel_t; c: code_t);
var
  position: slot_t;
  found: boolean;
begin
  assert channel[CAP] = 0 "channel overflow";
  found := false;
  for i: slot_t do
    if !found then
      if channel[i] < c then
        position := i;
        found := true;
      end;
    end;
  end;
  for j: slot_t do
    if CAP + 1 - j > position then
      channel[CAP + 1 - j] := channel[CAP - j];
    end;
  end;
  channel[position] := c;
end;

procedure pop(var channel: channel_t; i: slot_t);
begin
  for j: slot_t do
    if j >= i & j < CAP then
      channel[j] := channel[j + 1];
    end;
  end;
  channel[CAP] := 0;
end;

-- SEQUENCE ARITHMETIC
function seq_of(k: index_t): seq_t;
begin
  return (SEQ_START + k) % SEQS;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

-- Sessions are 3 bits on the link, so newer means 1 to 3 ahead modulo 8.
function newer(a: session_t; b: session_t): boolean;
var
  d: 0..7;
begin
  d := (a + 8 - b) % 8;
  return d >= 1 & d <= 3;
end;

-- SENDER HELPERS
function oldest(): index_t;
begin
  if tx.resending then
    if tx.resend < tx.head then
      return tx.resend;
    end;
  end;
  return tx.head;
end;

function flits(first: index_t; last: index_t): 0..PACKETS * MAXLEN;
var
  n: 0..PACKETS * MAXLEN;
begin
  n := 0;
  for k: packet_t do
    if k >= first & k < last then
      n := n + tx.length[k];
    end;
  end;
  return n;
end;

procedure tidy_tx();
var
  first: index_t;
begin
  first := oldest();
  for k: packet_t do
    if k < first | k >= tx.tail then
      undefine tx.length[k];
    end;
  end;
  if !tx.resending then
    undefine tx.resend;
  end;
  if tx.sync = UNSYNCED then
    undefine tx.offer;
    tx.offer_due := false;
    tx.reoffered := false;
  end;
  if !tx.failed then
    undefine tx.armed;
  end;
  for t: session_t do
    for k: packet_t do
      if t != tx.session | k < tx.head | k >= tx.sent then
        ever_delivered[t][k] := false;
      end;
    end;
  end;
end;

procedure send_forward(kind: kind_t; seq: seq_t);
begin
  if !(cut = 1 & tx.path = BROKEN_PATH) then
    push(forward, encode(kind, seq, tx.session, tx.path));
  end;
end;

procedure send_backward(kind: kind_t; seq: seq_t; session: session_t);
begin
  if !(cut = 2 & rx.last_path = BROKEN_PATH) then
    push(backward, encode(kind, seq, session, rx.last_path));
  end;
end;

procedure start_resend();
begin
  if tx.head < tx.sent then
    tx.resending := true;
    tx.resend := tx.head;
  end;
end;

procedure clear_busy();
begin
  tx.busy_count := 0;
  tx.busy_stalled := false;
  tx.busy_other := false;
  tx.busy_failed := false;
end;

procedure discard_window();
begin
  tx.head := tx.tail;
  tx.sent := tx.tail;
  tx.resending := false;
end;

-- RECEIVER HELPERS
procedure tidy_rx();
begin
  if !rx.valid then
    undefine rx.session;
    undefine rx.base;
    for b: bit_t do
      rx.bitmap[b] := false;
    end;
  end;
  if !rx.request_due then
    undefine rx.request_session;
  end;
  if !rx.accept_due then
    undefine rx.accept_start;
    undefine rx.accept_session;
  end;
end;

procedure rebase(start: seq_t; session: session_t);
begin
  rx.valid := true;
  rx.session := session;
  rx.base := start;
  for b: bit_t do
    rx.bitmap[b] := false;
  end;
end;

procedure accept_offer(start: seq_t; session: session_t);
begin
  rx.accept_due := true;
  rx.accept_start := start;
  rx.accept_session := session;
end;

procedure deliver(seq: seq_t; session: session_t);
var
  k: seq_t;
begin
  k := distance(seq, SEQ_START);
  assert k < PACKETS "receiver took a packet that was never sent";
  assert !delivered[session][k] "packet delivered twice";
  if CHECK_ORDER = 1 then
    assert k >= last_delivered[session] "packet delivered out of order";
    last_delivered[session] := k + 1;
  end;
  delivered[session][k] := true;
  ever_delivered[session][k] := true;
end;

procedure shift_bitmap();
begin
  for j: bit_t do
    if j < BITS - 1 then
      rx.bitmap[j] := rx.bitmap[j + 1];
    end;
  end;
  rx.bitmap[BITS - 1] := false;
  rx.base := (rx.base + 1) % SEQS;
end;

procedure advance();
begin
  while rx.bitmap[0] do
    shift_bitmap();
  end;
end;

-- An offer of the stored session from further on moves the base up to its start and keeps the
-- bits above it, because packets at and after the start may already be delivered.
procedure slide(start: seq_t);
begin
  while rx.base != start do
    shift_bitmap();
  end;
  advance();
end;

procedure commit(offset: bit_t);
begin
  rx.bitmap[offset] := true;
  advance();
  rx.ack_due := true;
end;

-- A timeout with nothing left in flight is an ordinary one, any other counts as a fault. A resend
-- still going out counts too, because the timeout is longer than a window's resend.
function in_flight(): boolean;
begin
  return forward[1] != 0 | backward[1] != 0 | tx.resending
       | rx.ack_due | rx.busy_due | rx.request_due | rx.accept_due;
end;

function quiet(): boolean;
begin
  return forward[1] = 0 & backward[1] = 0
       & tx.head = tx.tail & !tx.resending & tx.sync != OFFERING & !tx.offer_due
       & !rx.ack_due & !rx.busy_due & !rx.request_due & !rx.accept_due;
end;

-- START
ruleset broken: 0..CUTS do
startstate
begin
  cut := broken;
  tx.enabled := true;
  tx.session := 0;
  tx.resets := 0;
  tx.head := 0;
  tx.sent := 0;
  tx.tail := 0;
  tx.resending := false;
  tx.sync := UNSYNCED;
  tx.offer_due := false;
  tx.reoffered := false;
  tx.failed := false;
  tx.resynced := false;
  tx.retries := 0;
  tx.progress := true;
  tx.path := 0;
  clear_busy();
  tidy_tx();

  rx.enabled := true;
  rx.resets := 0;
  rx.valid := false;
  undefine rx.last_path;
  rx.ack_due := false;
  rx.busy_due := false;
  rx.request_due := false;
  rx.accept_due := false;
  rx.stopped := false;
  rx.stalled := false;
  tidy_rx();

  for i: slot_t do
    forward[i] := 0;
    backward[i] := 0;
  end;
  for s: session_t do
    last_delivered[s] := 0;
    for k: packet_t do
      delivered[s][k] := false;
      ever_delivered[s][k] := false;
    end;
  end;
  faults := 0;
  stops := 0;
end;
end;

-- SENDER: INJECTION AND SENDING
ruleset l: length_t do
  rule "tx admits a packet"
    tx.enabled & !tx.failed & tx.tail < PACKETS & flits(oldest(), tx.tail) + l <= WINDOW
  ==>
  begin
    tx.length[tx.tail] := l;
    if tx.sync = UNSYNCED then
      tx.sync := OFFERING;
      tx.offer := seq_of(tx.head);
      tx.offer_due := true;
    end;
    tx.tail := tx.tail + 1;
  end;
end;

rule "tx sends a sync offer"
  tx.enabled & tx.offer_due & forward[CAP] = 0
==>
begin
  tx.offer := seq_of(tx.head);
  send_forward(OFFER, tx.offer);
  tx.offer_due := false;
  if tx.failed then
    tx.armed := true;
  end;
end;

rule "tx resends a packet"
  tx.enabled & tx.resending & !tx.offer_due & forward[CAP] = 0
==>
begin
  if tx.resend < tx.head then
    tx.resend := tx.head;
  end;
  if tx.resend < tx.sent then
    send_forward(HEAD, seq_of(tx.resend));
    tx.resend := tx.resend + 1;
  end;
  if tx.resend >= tx.sent then
    tx.resending := false;
  end;
  tidy_tx();
end;

rule "tx sends a new packet"
  tx.enabled & !tx.resending & !tx.offer_due & tx.sent < tx.tail & forward[CAP] = 0
==>
begin
  send_forward(HEAD, seq_of(tx.sent));
  tx.sent := tx.sent + 1;
end;

-- SENDER: TIMEOUT
rule "tx timeout"
  tx.enabled & !tx.offer_due & (tx.failed -> tx.armed) & (tx.head < tx.sent | tx.sync = OFFERING)
  & (!in_flight() | faults < FAULTS)
==>
var
  qualify: boolean;
  busy_give_up: boolean;
begin
  if in_flight() then
    faults := faults + 1;
  end;
  if !tx.progress then
    tx.path := 1 - tx.path;
  end;
  tx.progress := false;
  qualify := tx.busy_stalled & !tx.busy_other;
  busy_give_up := qualify & BUSY_LIMIT != 0 & tx.busy_count >= BUSY_LIMIT;
  tx.busy_stalled := false;
  tx.busy_other := false;
  if tx.retries = RETRY_LIMIT | busy_give_up then
    tx.failed := true;
    tx.armed := false;
    tx.retries := 0;
    if busy_give_up then
      tx.busy_failed := true;
      tx.busy_count := 0;
    end;
    discard_window();
  else
    if qualify & BUSY_LIMIT != 0 then
      tx.busy_count := tx.busy_count + 1;
    end;
    tx.retries := tx.retries + 1;
    if tx.sync = OFFERING then
      tx.offer_due := true;
    end;
    start_resend();
  end;
  tidy_tx();
end;

-- SENDER: CONTROL FLITS
ruleset i: slot_t do
  rule "tx takes a control flit"
    backward[i] != 0
  ==>
  var
    c: code_t;
    kind: kind_t;
    seq: seq_t;
    d: seq_t;
  begin
    c := backward[i];
    pop(backward, i);
    kind := code_kind(c);
    seq := code_seq(c);
    if tx.enabled & code_session(c) = tx.session then
      switch kind
      case ACK, BUSY, STALLED_BUSY:
        d := distance(seq, seq_of(tx.head));
        if d >= 1 & d <= tx.sent - tx.head then
          tx.busy_other := true;
          tx.busy_count := 0;
          for k: packet_t do
            if k >= tx.head & k < tx.head + d then
              assert ever_delivered[tx.session][k] "sender freed an undelivered packet";
            end;
          end;
          tx.head := tx.head + d;
          tx.progress := true;
          tx.retries := 0;
        elsif d != 0 & d < SEQS / 2 then
          error "ack beyond the packets sent";
        end;
        if kind != ACK then
          tx.progress := true;
          tx.retries := 0;
          if !(d >= 1 & d <= tx.sent - tx.head) then
            if kind = STALLED_BUSY | FLAGGED_ONLY = 0 then
              tx.busy_stalled := true;
            else
              tx.busy_other := true;
            end;
          end;
        end;
      case SYNC_REQ:
        if tx.sync = SYNCED then
          tx.sync := OFFERING;
          tx.offer_due := true;
          start_resend();
        end;
      case ACCEPT:
        assert tx.sync != UNSYNCED "accept before any offer";
        d := distance(seq, seq_of(tx.head));
        if d < SEQS / 2 & d > tx.sent - tx.head then
          error "accept beyond the packets sent";
        end;
        if seq = tx.offer & (tx.sync = SYNCED | seq = seq_of(tx.head) | MATCH_AT_HEAD = 0) then
          if tx.sync = OFFERING then
            tx.sync := SYNCED;
            tx.reoffered := false;
            tx.failed := false;
            tx.progress := true;
            tx.retries := 0;
          end;
        elsif REOFFER_ON_MISMATCH = 1
              & !(tx.sync = SYNCED & tx.failed) & !(tx.sync = OFFERING & tx.reoffered) then
          -- The receiver took an older offer, for example a stale one after its own reset, or
          -- the head moved past the start since the offer, so an offer from the head moves it up.
          tx.sync := OFFERING;
          tx.reoffered := true;
          tx.offer_due := true;
          start_resend();
        end;
      else
        error "data flit at the sender";
      end;
    end;
    tidy_tx();
  end;
end;

-- SENDER: SOFTWARE
rule "tx resync command"
  tx.enabled & (tx.failed | !tx.resynced)
==>
begin
  if !tx.failed then
    tx.resynced := true;
  end;
  discard_window();
  tx.retries := 0;
  tx.sync := OFFERING;
  tx.reoffered := false;
  tx.offer_due := true;
  clear_busy();
  tidy_tx();
end;

rule "tx core reset"
  tx.enabled & tx.resets < TX_RESETS
==>
begin
  tx.enabled := false;
  tx.resets := tx.resets + 1;
  tx.head := 0;
  tx.sent := 0;
  tx.tail := 0;
  tx.resending := false;
  tx.sync := UNSYNCED;
  tx.reoffered := false;
  tx.failed := false;
  tx.resynced := false;
  tx.retries := 0;
  tx.progress := true;
  tx.path := 0;
  clear_busy();
  tidy_tx();
end;

rule "tx enable with the next session"
  !tx.enabled
==>
begin
  tx.enabled := true;
  tx.session := tx.session + 1;
end;

-- RECEIVER: DATA AND OFFERS
ruleset i: slot_t; full: boolean do
  rule "rx takes a flit"
    forward[i] != 0 & (full -> (code_kind(forward[i]) = HEAD & faults < FAULTS))
  ==>
  var
    c: code_t;
    kind: kind_t;
    seq: seq_t;
    session: session_t;
    d: seq_t;
  begin
    c := forward[i];
    pop(forward, i);
    kind := code_kind(c);
    seq := code_seq(c);
    session := code_session(c);
    if rx.enabled then
      rx.last_path := code_path(c);
      switch kind
      case HEAD:
        if !rx.valid then
          rx.request_due := true;
          rx.request_session := session;
        elsif session != rx.session then
          rx.request_due := true;
          rx.request_session := session;
        else
          d := distance(seq, rx.base);
          if d >= SEQS / 2 then
            rx.ack_due := true;
          elsif d < BITS then
            if rx.bitmap[d] then
              rx.ack_due := true;
            elsif rx.stopped then
              rx.busy_due := true;
            elsif full then
              rx.busy_due := true;
              faults := faults + 1;
            else
              deliver(seq, session);
              commit(d);
            end;
          end;
        end;
      case OFFER:
        if !rx.valid then
          rebase(seq, session);
          accept_offer(seq, session);
        elsif newer(session, rx.session) then
          rebase(seq, session);
          accept_offer(seq, session);
        elsif session = rx.session then
          d := distance(seq, rx.base);
          if REBASE_ALWAYS = 1 then
            rebase(seq, session);
          elsif REBASE_AHEAD = 1 & d >= 1 & d < SEQS / 2 then
            slide(seq);
          end;
          accept_offer(seq, session);
        end;
      else
        error "control flit at the receiver";
      end;
    end;
    tidy_rx();
    tidy_tx();
  end;
end;

-- RECEIVER: CONTROL FLITS OUT
rule "rx sends an ack"
  rx.enabled & (rx.ack_due | rx.busy_due) & backward[BACK_CAP] = 0
==>
begin
  assert rx.valid "ack owed without receiver state";
  if rx.busy_due & rx.stalled then
    send_backward(STALLED_BUSY, rx.base, rx.session);
  elsif rx.busy_due then
    send_backward(BUSY, rx.base, rx.session);
  else
    send_backward(ACK, rx.base, rx.session);
  end;
  rx.ack_due := false;
  rx.busy_due := false;
end;

rule "rx sends a sync request"
  rx.enabled & rx.request_due & backward[BACK_CAP] = 0
==>
begin
  send_backward(SYNC_REQ, 0, rx.request_session);
  rx.request_due := false;
  tidy_rx();
end;

rule "rx sends a sync accept"
  rx.enabled & rx.accept_due & backward[BACK_CAP] = 0
==>
begin
  send_backward(ACCEPT, rx.accept_start, rx.accept_session);
  rx.accept_due := false;
  tidy_rx();
end;

-- RECEIVER: CONSUMER
rule "rx consumer stops for good"
  !rx.stopped & stops < STOPS
==>
begin
  stops := stops + 1;
  rx.stopped := true;
end;

rule "rx stall time passes"
  rx.enabled & rx.stopped & !rx.stalled
==>
begin
  rx.stalled := true;
end;

-- RECEIVER: RESET
rule "rx core reset"
  rx.enabled & rx.resets < RX_RESETS
==>
begin
  rx.enabled := false;
  rx.resets := rx.resets + 1;
  rx.valid := false;
  undefine rx.last_path;
  rx.ack_due := false;
  rx.busy_due := false;
  rx.request_due := false;
  rx.accept_due := false;
  rx.stalled := false;
  for s: session_t do
    last_delivered[s] := 0;
    for k: packet_t do
      delivered[s][k] := false;
    end;
  end;
  tidy_rx();
end;

rule "rx enable"
  !rx.enabled
==>
begin
  rx.enabled := true;
end;

-- CHANNEL FAULTS
ruleset i: slot_t do
  rule "forward flit lost"
    forward[i] != 0 & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    pop(forward, i);
  end;

  rule "backward flit lost"
    backward[i] != 0 & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    pop(backward, i);
  end;

  rule "forward flit duplicated"
    DUPLICATION = 1 & forward[i] != 0 & forward[CAP] = 0 & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    push(forward, forward[i]);
  end;

  rule "backward flit duplicated"
    DUPLICATION = 1 & backward[i] != 0 & backward[BACK_CAP] = 0 & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    push(backward, backward[i]);
  end;
end;

-- Quiet end states are the only ones allowed to have nothing else to do.
rule "quiet"
  quiet()
==>
begin
end;

-- PROPERTIES
invariant "receiver never ahead of the sender"
  (tx.enabled & rx.enabled & rx.valid & tx.session = rx.session)
  -> (distance(rx.base, seq_of(tx.head)) <= tx.sent - tx.head
      | distance(rx.base, seq_of(tx.head)) >= SEQS / 2);

invariant "synced sender agrees with the receiver"
  CHECK_AGREEMENT = 1
  -> ((tx.enabled & rx.enabled & rx.valid & tx.session = rx.session & tx.sync = SYNCED & !tx.failed)
      -> distance(rx.base, seq_of(tx.head)) <= tx.sent - tx.head);

-- A receiver without state for the sender's session is fine here, because the next packet
-- draws a sync request. A receiver left at the start of the latest offer is the known limit,
-- from which the next packet drives the destination to failure.
liveness "sender and receiver can always agree again"
  tx.enabled & rx.enabled & quiet() & !tx.failed
  & (tx.sync = SYNCED -> !(rx.valid & rx.session = tx.session & rx.base != seq_of(tx.tail)
                           & rx.base != tx.offer));

invariant "a receiver whose consumer keeps taking is never failed by the busy rule"
  tx.busy_failed -> rx.stopped;

-- With a stopped consumer the sender's window empties by a failure or by acks of packets taken before the stop.
liveness "the wait on a consumer that stopped for good ends"
  !(tx.enabled & rx.enabled & rx.stopped & tx.head < tx.sent) | tx.busy_failed;
