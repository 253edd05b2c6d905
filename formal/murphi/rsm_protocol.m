-- SIZES
const
  W: 4;                         -- packet window (256 in the design)
  PSN_SPACE: 16;
  PSN_HALF: 8;
  SLOTS: 2;                     -- message slots per peer (8 in the design)
  MSN_SPACE: 8;
  MSN_HALF: 4;
  PKTS: 2;                      -- packets per message, one byte each
  NET: 2;                       -- packets in flight
  ACKQ: 2;                      -- ack events between slice and engine
  LIFETIME: 5;                  -- oldest packet in flight, in PSNs
  TIMEOUT: 1;
  RETRIES: 1;
  EXP_RACE: 1;                  -- slice events an expire can race with

-- VARIANTS
  -- Peer init and the liveness check together take the run past five
  -- minutes, so make model checks them in separate runs.
  PEER_INIT: false;
  CHECK_LIVENESS: true;

  -- The top passes the slice's peer-init done (kind 6) to the engine, which
  -- restarts its credit count there. False gives the interface as written.
  INIT_MARK: true;

  -- An outstanding NACK_SEQ also ends on a DUP of its PSN, which is how a
  -- late packet fills the hole. False gives the interface as written.
  NACK_ENDS_ON_DUP: true;

  -- Coverage tags that cannot alias. False compares the raw MSN, as the
  -- design does with its 16-bit tag.
  TAG_EXACT: true;

  -- The retirement of an expired head clears its slot's coverage word to a
  -- tag that matches no MSN. False writes nothing, as the builds before the
  -- second ECO.
  TAG_CLEAR: true;

  -- The top drops an expire for a peer whose init is in flight, so an
  -- expire fetched before the init cannot abort a new message with the same
  -- MSN. False gives the interface as written.
  INIT_FENCES_EXPIRE: true;

  -- Deliberate faults: 1 expire ignores the MSN, 2 duplicate filter off.
  MUTANT: 0;

type
  psn_t: 0..PSN_SPACE-1;
  msn_t: 0..MSN_SPACE-1;
  slot_t: 0..SLOTS-1;
  idx_t: 0..PKTS-1;
  net_i: 0..NET-1;
  ackq_i: 0..ACKQ-1;
  kind_t: enum {ACK, DUP, NACK_SEQ, NACK_ERR, INIT_DONE, CREDIT, TMO};

  packet_t: record
    psn: psn_t;
    msn: msn_t;
    idx: idx_t;
  end;

  event_t: record
    kind: kind_t;
    psn: psn_t;                 -- packet acks
    base: psn_t;                -- window base after the packet
    msn: msn_t;                 -- timeout NACK
    epoch: boolean;             -- incarnation of the peer, for checks only
  end;

  window_t: record
    open: boolean;
    complete: boolean;
    aborted: boolean;
    progress: boolean;
  end;

  coverage_t: record
    tag: msn_t;
    covered: 0..PKTS+1;
    length: 0..PKTS;
  end;

  token_t: record
    age: 0..TIMEOUT;
    retries: 0..RETRIES;
  end;

var
  -- ENGINE AND REMOTE SENDER
  e_next_psn: psn_t;
  e_low: psn_t;                 -- lowest PSN not seen as ACK or DUP
  e_acked: array[psn_t] of boolean;
  e_next_msn: msn_t;
  e_credits: 0..SLOTS+1;
  e_base0: psn_t;               -- origin of the PSN to MSN map
  e_head0: msn_t;
  e_wait_init: boolean;

  -- NETWORK
  net: array[net_i] of packet_t;
  net_valid: array[net_i] of boolean;

  -- SLICE
  base: psn_t;
  rcvd: array[psn_t] of boolean;
  head: msn_t;
  win: array[slot_t] of window_t;
  cov: array[slot_t] of coverage_t;
  epoch: boolean;

  -- TOP
  tok: array[slot_t] of token_t;
  exp_valid: boolean;
  exp_slot: slot_t;
  exp_msn: msn_t;
  exp_age: 0..EXP_RACE;         -- slice events passed while the expire is in flight
  nack_out: boolean;
  nack_psn: psn_t;
  ackq: array[ackq_i] of event_t;
  ackq_n: 0..ACKQ;

  -- CHECKS
  accepted: array[slot_t] of array[idx_t] of boolean;
  expire_sent: array[slot_t] of boolean;
  nack_filled: boolean;
  cmp_next: msn_t;

-- ARITHMETIC
function psn_dist(a: psn_t; b: psn_t): psn_t;
begin
  return (a - b + PSN_SPACE) % PSN_SPACE;
end;

function msn_dist(a: msn_t; b: msn_t): msn_t;
begin
  return (a - b + MSN_SPACE) % MSN_SPACE;
end;

function slot_msn(s: slot_t): msn_t;
begin
  return (head + (s - head % SLOTS + SLOTS) % SLOTS) % MSN_SPACE;
end;

function packet_msn(q: psn_t): msn_t;
begin
  return (e_head0 + psn_dist(q, e_base0) / PKTS) % MSN_SPACE;
end;

function packet_idx(q: psn_t): idx_t;
begin
  return psn_dist(q, e_base0) % PKTS;
end;

-- QUEUES
procedure push(kind: kind_t; q: psn_t; b: psn_t; m: msn_t);
begin
  assert ackq_n < ACKQ "ack queue overflow";
  undefine ackq[ackq_n];
  ackq[ackq_n].kind := kind;
  if kind = ACK | kind = DUP | kind = NACK_SEQ | kind = NACK_ERR | kind = INIT_DONE then
    ackq[ackq_n].psn := q;
  end;
  if kind = NACK_SEQ then
    ackq[ackq_n].base := b;
  end;
  if kind = TMO then
    ackq[ackq_n].msn := m;
  end;
  ackq[ackq_n].epoch := epoch;
  ackq_n := ackq_n + 1;
end;

procedure pop();
begin
  for i: ackq_i do
    if i < ACKQ - 1 then
      ackq[i] := ackq[i + 1];
    end;
  end;
  undefine ackq[ACKQ - 1];
  ackq_n := ackq_n - 1;
end;

-- Keep the network sorted so that reorderings of one set are one state.
procedure net_sort();
var t: packet_t; tv: boolean; swap: boolean;
begin
  for i: net_i do
    for j: net_i do
      if j < NET - 1 then
        swap := false;
        if !net_valid[j] & net_valid[j + 1] then
          swap := true;
        elsif net_valid[j] & net_valid[j + 1] then
          if net[j].psn > net[j + 1].psn then
            swap := true;
          elsif net[j].psn = net[j + 1].psn & net[j].msn > net[j + 1].msn then
            swap := true;
          end;
        end;
        if swap then
          t := net[j];
          tv := net_valid[j];
          net[j] := net[j + 1];
          net_valid[j] := net_valid[j + 1];
          net[j + 1] := t;
          net_valid[j + 1] := tv;
        end;
      end;
    end;
  end;
end;

function net_full(): boolean;
begin
  for i: net_i do
    if !net_valid[i] then
      return false;
    end;
  end;
  return true;
end;

procedure net_put(p: packet_t);
var done: boolean;
begin
  done := false;
  for i: net_i do
    if !done & !net_valid[i] then
      net_valid[i] := true;
      net[i] := p;
      done := true;
    end;
  end;
  net_sort();
end;

procedure net_send(q: psn_t);
var p: packet_t;
begin
  p.psn := q;
  p.msn := packet_msn(q);
  p.idx := packet_idx(q);
  net_put(p);
end;

-- Packets live at most LIFETIME PSNs, so an old copy is never taken for a
-- new one after the PSN and MSN spaces wrap.
function lifetime_ok(q: psn_t): boolean;
begin
  for i: net_i do
    if net_valid[i] & psn_dist(q, net[i].psn) >= LIFETIME then
      return false;
    end;
  end;
  return true;
end;

-- An expire reaches the slice within a few cycles, so it races with at most
-- EXP_RACE slice events before it lands.
function exp_room(): boolean;
begin
  return !exp_valid | exp_age < EXP_RACE;
end;

procedure exp_tick();
begin
  if exp_valid then
    exp_age := exp_age + 1;
  end;
end;

-- SLICE RULES
-- Reset, peer init and the tag clear write a tag whose low bits differ from
-- the slot, so no MSN of the slot matches it. The other fields are idle.
procedure cov_blank(s: slot_t);
begin
  undefine cov[s];
  if !TAG_EXACT then
    cov[s].tag := (s + 1) % SLOTS;
  end;
end;

procedure slot_clear(s: slot_t);
begin
  win[s].open := false;
  win[s].complete := false;
  win[s].aborted := false;
  win[s].progress := false;
  for i: idx_t do
    accepted[s][i] := false;
  end;
  expire_sent[s] := false;
  if TAG_EXACT then
    undefine cov[s];
  end;
end;

procedure advance_base();
begin
  while rcvd[base] do
    rcvd[base] := false;
    base := (base + 1) % PSN_SPACE;
  end;
end;

procedure accept(p: packet_t);
var s: slot_t; d: msn_t; t: slot_t;
begin
  s := p.msn % SLOTS;
  d := msn_dist(p.msn, head);

  -- open this slot and every unopened one below it
  for i: msn_t do
    if i <= d then
      t := (head + i) % SLOTS;
      if !win[t].open then
        win[t].open := true;
        win[t].complete := false;
        win[t].aborted := false;
      end;
    end;
  end;

  -- coverage read, add, compare
  if isundefined(cov[s].tag) then
    cov[s].tag := p.msn;
    cov[s].covered := 0;
    cov[s].length := PKTS;
  elsif cov[s].tag != p.msn then
    cov[s].tag := p.msn;
    cov[s].covered := 0;
    cov[s].length := PKTS;
  end;
  if cov[s].covered < PKTS + 1 then
    cov[s].covered := cov[s].covered + 1;
  end;
  accepted[s][p.idx] := true;
  win[s].progress := true;

  if cov[s].covered = cov[s].length & !win[s].complete & !win[s].aborted then
    win[s].complete := true;
  end;
end;

procedure receive(p: packet_t);
var e: psn_t; d: msn_t; kind: kind_t; seen: boolean;
begin
  e := psn_dist(p.psn, base);
  seen := rcvd[p.psn];
  if MUTANT = 2 then
    seen := false;
  end;

  if e >= PSN_HALF then
    kind := DUP;
  elsif e < W then
    if seen then
      kind := DUP;
    else
      d := msn_dist(p.msn, head);
      if d < SLOTS then
        rcvd[p.psn] := true;
        kind := ACK;
        accept(p);
      elsif d >= MSN_HALF then
        rcvd[p.psn] := true;
        kind := DUP;
      else
        kind := NACK_ERR;
      end;
      advance_base();
    end;
  else
    kind := NACK_SEQ;
  end;

  push(kind, p.psn, base, 0);
end;

-- ENGINE
procedure engine_reset(low: psn_t);
begin
  e_low := low;
  for q: psn_t do
    e_acked[q] := false;
  end;
  e_credits := SLOTS;
end;

procedure engine_mark(q: psn_t; kind: kind_t; current: boolean);
begin
  if psn_dist(q, e_low) < psn_dist(e_next_psn, e_low) then
    if kind = ACK then
      assert !e_acked[q] "one PSN accepted twice";
    end;
    e_acked[q] := true;
    while e_low != e_next_psn & e_acked[e_low] do
      e_acked[e_low] := false;
      e_low := (e_low + 1) % PSN_SPACE;
    end;
  else
    assert kind != ACK | !current "ACK for a PSN that was never sent";
  end;
end;


-- SYMMETRY
-- Shift every PSN by 2j and every MSN and slot by j, so that e_low is 0 or 1.
-- This keeps every relation of the state and merges states that differ only
-- in where the sequence numbers stand.
procedure normalize();
var j: msn_t; r: psn_t; k: msn_t;
    acked: array[psn_t] of boolean; seen: array[psn_t] of boolean;
    w: array[slot_t] of window_t; c: array[slot_t] of coverage_t;
    t: array[slot_t] of token_t; a: array[slot_t] of array[idx_t] of boolean;
    x: array[slot_t] of boolean;
begin
  j := e_low / PKTS;
  r := j * PKTS;
  if j != 0 then
    e_next_psn := psn_dist(e_next_psn, r);
    e_low := psn_dist(e_low, r);
    e_base0 := psn_dist(e_base0, r);
    base := psn_dist(base, r);
    for q: psn_t do
      acked[psn_dist(q, r)] := e_acked[q];
      seen[psn_dist(q, r)] := rcvd[q];
    end;
    e_acked := acked;
    rcvd := seen;
    if !isundefined(nack_psn) then
      nack_psn := psn_dist(nack_psn, r);
    end;

    e_next_msn := msn_dist(e_next_msn, j);
    e_head0 := msn_dist(e_head0, j);
    head := msn_dist(head, j);
    cmp_next := msn_dist(cmp_next, j);

    for i: net_i do
      if net_valid[i] then
        net[i].psn := psn_dist(net[i].psn, r);
        net[i].msn := msn_dist(net[i].msn, j);
      end;
    end;
    for i: ackq_i do
      if i < ackq_n then
        if !isundefined(ackq[i].psn) then
          ackq[i].psn := psn_dist(ackq[i].psn, r);
        end;
        if !isundefined(ackq[i].base) then
          ackq[i].base := psn_dist(ackq[i].base, r);
        end;
        if !isundefined(ackq[i].msn) then
          ackq[i].msn := msn_dist(ackq[i].msn, j);
        end;
      end;
    end;

    for s: slot_t do
      w[(s - j % SLOTS + SLOTS) % SLOTS] := win[s];
      c[(s - j % SLOTS + SLOTS) % SLOTS] := cov[s];
      t[(s - j % SLOTS + SLOTS) % SLOTS] := tok[s];
      a[(s - j % SLOTS + SLOTS) % SLOTS] := accepted[s];
      x[(s - j % SLOTS + SLOTS) % SLOTS] := expire_sent[s];
    end;
    for s: slot_t do
      if !isundefined(c[s].tag) then
        c[s].tag := msn_dist(c[s].tag, j);
      end;
    end;
    win := w;
    cov := c;
    tok := t;
    accepted := a;
    expire_sent := x;
    if exp_valid then
      exp_slot := (exp_slot - j % SLOTS + SLOTS) % SLOTS;
      exp_msn := msn_dist(exp_msn, j);
    end;
    net_sort();
  end;

  -- The PSN to MSN map is the same for origins two PSNs and one MSN apart.
  k := e_base0 / PKTS;
  e_base0 := e_base0 % PKTS;
  e_head0 := msn_dist(e_head0, k);
end;

-- STARTSTATE
startstate "reset"
begin
  e_next_psn := 0;
  e_next_msn := 0;
  e_base0 := 0;
  e_head0 := 0;
  e_wait_init := false;
  engine_reset(0);

  for i: net_i do
    undefine net[i];
    net_valid[i] := false;
  end;

  base := 0;
  for q: psn_t do
    rcvd[q] := false;
  end;
  head := 0;
  epoch := false;
  for s: slot_t do
    slot_clear(s);
    cov_blank(s);
    tok[s].age := 0;
    tok[s].retries := 0;
  end;

  exp_valid := false;
  undefine exp_slot;
  undefine exp_msn;
  exp_age := 0;
  nack_out := false;
  undefine nack_psn;
  nack_filled := false;
  undefine ackq;
  ackq_n := 0;
  cmp_next := 0;
end;

-- SENDER RULES
rule "send new packet"
  !e_wait_init
  & psn_dist(e_next_psn, e_low) <= W
  & !net_full()
  & lifetime_ok(e_next_psn)
  & (packet_idx(e_next_psn) != 0 | e_credits > 0)
==>
begin
  if packet_idx(e_next_psn) = 0 then
    e_credits := e_credits - 1;
    e_next_msn := (e_next_msn + 1) % MSN_SPACE;
  end;
  net_send(e_next_psn);
  e_next_psn := (e_next_psn + 1) % PSN_SPACE;
end;

-- Any PSN that is not yet acknowledged can be sent again at any time. That
-- covers resends after NACK_SEQ, NACK_DROP, a timeout NACK or the sender's
-- own timer.
ruleset q: psn_t do
  rule "send again"
    !e_wait_init
    & psn_dist(q, e_low) < psn_dist(e_next_psn, e_low)
    & !e_acked[q]
    & !net_full()
  ==>
  begin
    net_send(q);
  end;
endruleset;

-- Software picks the new head, so it can hand out again an MSN that the peer
-- used just before.
ruleset back: 0..SLOTS do
rule "peer init"
  PEER_INIT & !e_wait_init & ackq_n < ACKQ & exp_room()
==>
begin
  exp_tick();
  -- engine side
  e_next_msn := msn_dist(e_next_msn, back);
  e_base0 := e_next_psn;
  e_head0 := e_next_msn;
  if INIT_MARK then
    e_wait_init := true;
  else
    engine_reset(e_next_psn);
  end;

  -- slice side, in its slot of the descriptor stream
  base := e_next_psn;
  for q: psn_t do
    rcvd[q] := false;
  end;
  head := e_next_msn;
  for s: slot_t do
    slot_clear(s);
    cov_blank(s);
  end;
  epoch := !epoch;
  cmp_next := head;
  if INIT_FENCES_EXPIRE then
    exp_valid := false;
    undefine exp_slot;
    undefine exp_msn;
    exp_age := 0;
  end;
  push(INIT_DONE, base, base, 0);
  normalize();
end;
endruleset;

-- NETWORK RULES
ruleset i: net_i do
  rule "drop"
    net_valid[i]
  ==>
  begin
    net_valid[i] := false;
    undefine net[i];
    net_sort();
  end;

  rule "duplicate"
    net_valid[i] & !net_full()
  ==>
  begin
    net_put(net[i]);
  end;

  rule "deliver"
    net_valid[i] & ackq_n < ACKQ & exp_room()
  ==>
  var p: packet_t;
  begin
    exp_tick();
    p := net[i];
    net_valid[i] := false;
    undefine net[i];
    net_sort();
    receive(p);
  end;
endruleset;

-- SLICE RULES
-- The tag clear of an expired head is taken inside its retirement. The
-- slice issues nothing from the commit until the clear is written, and a
-- packet judged before the commit reads and writes the word before the clear
-- lands, so no packet event can fall between the two. Exact tags never
-- alias, so there the clear is left out.
rule "retire"
  win[head % SLOTS].open
  & (win[head % SLOTS].complete | win[head % SLOTS].aborted)
  & ackq_n < ACKQ
  & exp_room()
==>
var s: slot_t;
begin
  exp_tick();
  s := head % SLOTS;

  -- completion at the host writer
  assert head = cmp_next "completion out of MSN order";
  if win[s].complete then
    for i: idx_t do
      assert accepted[s][i] "message complete with a packet missing";
    end;
  else
    assert expire_sent[s] "message expired without an expire for its MSN";
  end;
  cmp_next := (cmp_next + 1) % MSN_SPACE;

  push(CREDIT, 0, 0, 0);
  if TAG_CLEAR & !TAG_EXACT & win[s].aborted then
    cov_blank(s);
  end;
  slot_clear(s);
  head := (head + 1) % MSN_SPACE;
end;

rule "apply expire"
  exp_valid
==>
var s: slot_t;
begin
  s := exp_slot;
  if MUTANT = 1 then
    if win[s].open & !win[s].complete & !win[s].aborted then
      win[s].aborted := true;
    end;
  elsif win[s].open & msn_dist(exp_msn, head) < SLOTS & !win[s].complete & !win[s].aborted then
    win[s].aborted := true;
  end;
  exp_valid := false;
  undefine exp_slot;
  undefine exp_msn;
  exp_age := 0;
end;

-- TOP RULES
-- One sweeper visit to one slot: fetch, age or rearm, write back.
ruleset s: slot_t do
  rule "sweep"
    ackq_n < ACKQ & !exp_valid
  ==>
  var waiting: boolean;
  begin
    waiting := win[s].open & !win[s].complete & !win[s].aborted;
    if waiting & !win[s].progress then
      tok[s].age := tok[s].age + 1;
      if tok[s].age = TIMEOUT then
        tok[s].age := 0;
        if tok[s].retries < RETRIES then
          tok[s].retries := tok[s].retries + 1;
          push(TMO, 0, 0, slot_msn(s));
        else
          tok[s].retries := 0;
          exp_valid := true;
          exp_slot := s;
          exp_msn := slot_msn(s);
          expire_sent[s] := true;
        end;
      end;
    else
      tok[s].age := 0;
      tok[s].retries := 0;
    end;
    win[s].progress := false;
  end;
endruleset;

-- The top's acknowledge state sees every slice event in order, and the
-- engine takes the word in the same cycle.
rule "ack to engine"
  ackq_n > 0
==>
var ev: event_t; kind: kind_t; current: boolean; drop: boolean;
begin
  ev := ackq[0];
  pop();
  kind := ev.kind;
  current := ev.epoch = epoch;

  -- acknowledge state
  drop := false;
  if kind = ACK | kind = DUP then
    if nack_out & ev.psn = nack_psn then
      if kind = ACK | NACK_ENDS_ON_DUP then
        nack_out := false;
        undefine nack_psn;
      else
        nack_filled := true;
      end;
    end;
  elsif kind = NACK_SEQ then
    if nack_out then
      drop := true;
    else
      nack_out := true;
      nack_psn := ev.base;
      nack_filled := false;
    end;
  elsif kind = INIT_DONE then
    nack_out := false;
    undefine nack_psn;
    nack_filled := false;
  end;

  -- engine
  if e_wait_init then
    if kind = INIT_DONE & current then
      e_wait_init := false;
      engine_reset(ev.psn);
    end;
  elsif kind = ACK | kind = DUP then
    engine_mark(ev.psn, kind, current);
  elsif kind = NACK_SEQ & !drop & current then
    assert ev.base = e_low "NACK_SEQ base is not the engine's lowest unacknowledged PSN";
  elsif kind = NACK_ERR then
    assert !current "NACK_ERR for a well-formed descriptor";
  elsif kind = CREDIT then
    assert e_credits < SLOTS "more message credits than slots";
    e_credits := e_credits + 1;
  elsif kind = TMO & current then
    assert msn_dist(e_next_msn, ev.msn) >= 1 & msn_dist(e_next_msn, ev.msn) <= MSN_HALF
      "timeout NACK for a message that was never sent";
  end;
  normalize();
end;

-- PROPERTIES
invariant "slot bits"
  forall s: slot_t do
    (win[s].complete -> win[s].open)
    & (win[s].aborted -> win[s].open)
    & !(win[s].complete & win[s].aborted)
  end;

invariant "base is the lowest PSN not received"
  !rcvd[base];

invariant "received PSNs lie in the window"
  forall q: psn_t do
    rcvd[q] -> psn_dist(q, base) < W
  end;

invariant "outstanding NACK_SEQ has an open hole"
  !(nack_out & nack_filled);

invariant "open slots hold messages that were sent"
  forall s: slot_t do
    win[s].open -> (msn_dist(e_next_msn, slot_msn(s)) >= 1 & msn_dist(e_next_msn, slot_msn(s)) <= SLOTS)
  end;

liveness "everything sent retires and is acknowledged"
  !CHECK_LIVENESS
  | !e_wait_init
  & e_low = e_next_psn
  & head = e_next_msn
  & ackq_n = 0
  & !exp_valid;
