-- SIZES
const
  W: 4;                         -- packet window, lap bit is PSN bit 2
  PSN_SPACE: 16;
  PSN_HALF: 8;
  SLOTS: 2;                     -- both slots in one coverage bank
  MSN_SPACE: 8;
  MSN_HALF: 4;
  PKTS: 2;                      -- packets per message, one byte each
  REREAD_WAIT: 5;               -- most cycles a retirement re-read may wait
  HOLD_LIMIT: 5;                -- most cycles of issue hold for one expired retirement
  CLEAR_QUEUE: 2;               -- tag clear queue, one entry per slot

-- VARIANTS
  -- Deliberate faults: 1 duplicate test ignores the lap bit, 2 no issue bubble for
  -- the retirement re-read, 3 base advances from the SRAM word of the next
  -- descriptor instead of the registered written word.
  MUTANT: 0;

  -- A coverage word keeps its tag until its slot writes it again, so after
  -- MSN_SPACE / SLOTS retirements without a packet it matches a new MSN.
  -- The design's 16-bit tag needs 8192 such retirements in a row. False lets
  -- a word match only while no retirement of its slot has passed since it
  -- was written, which is what the wide tag gives in any run this small
  -- model can reach.
  TAG_WRAP: false;

  -- An expired retirement queues a clear of its coverage word's tag, and
  -- issue is held from its commit cycle until the queue is empty. False
  -- writes nothing and holds nothing, as the builds before the second ECO.
  TAG_CLEAR: true;

  -- Fault of the hold: a descriptor may issue in the commit cycle itself.
  ISSUE_ON_COMMIT: false;

type
  psn_t: 0..PSN_SPACE-1;
  msn_t: 0..MSN_SPACE-1;
  slot_t: 0..SLOTS-1;
  idx_t: 0..PKTS-1;
  pos_t: 0..W-1;
  lap_t: 0..1;
  word_t: array[pos_t] of lap_t;
  kind_t: enum {ACK, DUP, NACK_SEQ, NACK_ERR};
  choice_t: 0..W+3;             -- 0 none, W+3 other peer, else PSN e_low-2+k

  desc_t: record
    other: boolean;             -- another peer whose slot shares the bank
    psn: psn_t;
    msn: msn_t;
    idx: idx_t;
  end;

  cov_t: record
    tag: msn_t;
    covered: 0..PKTS+1;
    length: 0..PKTS;
  end;

  window_t: record
    open: boolean;
    complete: boolean;
    aborted: boolean;
    progress: boolean;
  end;

  expire_t: record
    slot: slot_t;
    msn: msn_t;
  end;

var
  -- PIPELINE REGISTERS
  in_valid: boolean;            -- input register at the slice pins
  in_desc: desc_t;
  rd_valid: boolean;            -- bitmap address captured
  rd_desc: desc_t;
  rd_word: word_t;
  cl_valid: boolean;            -- classification register
  cl_desc: desc_t;
  cl_kind: kind_t;
  cl_expect: 0..PKTS+1;         -- check only: bytes covered before this packet
  written_valid: boolean;       -- registered copy of the written bitmap word
  written_word: word_t;
  cv_valid: boolean;            -- coverage address captured
  cv_desc: desc_t;
  cv_word: cov_t;
  cv_fresh: boolean;
  wn_valid: boolean;            -- coverage written, window update next
  wn_desc: desc_t;
  wn_complete: boolean;
  wn_length: 0..PKTS;

  -- TABLES
  bitmap: word_t;
  base: psn_t;
  head: msn_t;
  win: array[slot_t] of window_t;
  cov: array[slot_t] of cov_t;
  cov_fresh: array[slot_t] of boolean;   -- check only: written since the slot last retired

  -- RETIREMENT
  rec_valid: boolean;           -- last completion record
  rec_msn: msn_t;
  rec_length: 0..PKTS;
  rr_pending: boolean;
  rr_wait: 0..REREAD_WAIT;
  cl_other: boolean;            -- another peer's ACK in the classification register
  cv_other: boolean;
  rr_valid: boolean;
  rr_word: cov_t;

  -- TAG CLEAR QUEUE
  cq_len: 0..CLEAR_QUEUE;
  cq: array[0..CLEAR_QUEUE-1] of slot_t;   -- oldest first
  hold_cycles: 0..HOLD_LIMIT;   -- check only: hold so far after an isolated expired retirement

  -- SWEEPER AND EXPIRE PATH
  rsp_valid: boolean;
  rsp_waiting: array[slot_t] of boolean;
  rsp_progress: array[slot_t] of boolean;
  rsp_head: msn_t;
  ex_top_valid: boolean;
  ex_top: expire_t;
  ex_pin_valid: boolean;
  ex_pin: expire_t;

  -- ENGINE
  e_low: psn_t;
  e_acked: array[psn_t] of boolean;
  e_head: msn_t;

  -- CHECKS
  spec_rcvd: array[psn_t] of boolean;
  spec_base: psn_t;
  spec_cov: array[slot_t] of cov_t;
  accepted: array[slot_t] of array[idx_t] of boolean;
  spec_fresh: array[slot_t] of boolean;
  expired_msn: array[slot_t] of msn_t;

-- ARITHMETIC
function psn_dist(a: psn_t; b: psn_t): psn_t;
begin
  return (a - b + PSN_SPACE) % PSN_SPACE;
end;

function msn_dist(a: msn_t; b: msn_t): msn_t;
begin
  return (a - b + MSN_SPACE) % MSN_SPACE;
end;

function lap(q: psn_t): lap_t;
begin
  return (q / W) % 2;
end;

-- Reset and the tag clear write a tag whose low bits differ from the slot,
-- so no MSN of the slot matches it. The other fields are idle.
function blank_word(s: slot_t): cov_t;
var w: cov_t;
begin
  undefine w;
  w.tag := (s + 1) % SLOTS;
  return w;
end;

function in_window(m: msn_t; h: msn_t): boolean;
begin
  return msn_dist(m, h) < SLOTS;
end;

-- Find-first-zero: a position holds the lap bit of the last PSN received
-- there, so PSN x counts as received when the bit equals its own lap bit.
function advance(b: psn_t; word: word_t): psn_t;
var x: psn_t; done: boolean;
begin
  x := b;
  done := false;
  for k: pos_t do
    if !done then
      if word[x % W] = lap(x) then
        x := (x + 1) % PSN_SPACE;
      else
        done := true;
      end;
    end;
  end;
  return x;
end;

-- SPECIFICATION OF ONE DESCRIPTOR
function spec_kind(p: desc_t; h: msn_t): kind_t;
var e: psn_t; d: msn_t;
begin
  e := psn_dist(p.psn, spec_base);
  if e >= PSN_HALF then
    return DUP;
  elsif e < W then
    if spec_rcvd[p.psn] then
      return DUP;
    end;
    d := msn_dist(p.msn, h);
    if d < SLOTS then
      return ACK;
    elsif d >= MSN_HALF then
      return DUP;
    else
      return NACK_ERR;
    end;
  else
    return NACK_SEQ;
  end;
end;

-- SYMMETRY
-- Shift every PSN by 4k and every MSN by 2k, so that e_low is below 4. An
-- odd k flips every lap bit. Slots stay where they are.
procedure normalize();
var k: 0..PSN_SPACE; r: psn_t; j: msn_t; flip: boolean;
    acked: array[psn_t] of boolean; seen: array[psn_t] of boolean;
begin
  k := e_low / W;
  if k != 0 then
    r := k * W;
    j := r / PKTS;
    flip := k % 2 = 1;

    e_low := psn_dist(e_low, r);
    base := psn_dist(base, r);
    spec_base := psn_dist(spec_base, r);
    for q: psn_t do
      acked[psn_dist(q, r)] := e_acked[q];
      seen[psn_dist(q, r)] := spec_rcvd[q];
    end;
    e_acked := acked;
    spec_rcvd := seen;
    if flip then
      for i: pos_t do
        bitmap[i] := 1 - bitmap[i];
        if rd_valid & !rd_desc.other then
          rd_word[i] := 1 - rd_word[i];
        end;
        if written_valid then
          written_word[i] := 1 - written_word[i];
        end;
      end;
    end;

    head := msn_dist(head, j);
    e_head := msn_dist(e_head, j);
    if in_valid & !in_desc.other then
      in_desc.psn := psn_dist(in_desc.psn, r);
      in_desc.msn := msn_dist(in_desc.msn, j);
    end;
    if rd_valid & !rd_desc.other then
      rd_desc.psn := psn_dist(rd_desc.psn, r);
      rd_desc.msn := msn_dist(rd_desc.msn, j);
    end;
    if cl_valid then
      cl_desc.psn := psn_dist(cl_desc.psn, r);
      cl_desc.msn := msn_dist(cl_desc.msn, j);
    end;
    if cv_valid then
      cv_desc.psn := psn_dist(cv_desc.psn, r);
      cv_desc.msn := msn_dist(cv_desc.msn, j);
      if !isundefined(cv_word.tag) then
        cv_word.tag := msn_dist(cv_word.tag, j);
      end;
    end;
    if wn_valid then
      wn_desc.psn := psn_dist(wn_desc.psn, r);
      wn_desc.msn := msn_dist(wn_desc.msn, j);
    end;
    for s: slot_t do
      if !isundefined(cov[s].tag) then
        cov[s].tag := msn_dist(cov[s].tag, j);
      end;
      if !isundefined(spec_cov[s].tag) then
        spec_cov[s].tag := msn_dist(spec_cov[s].tag, j);
      end;
      if !isundefined(expired_msn[s]) then
        expired_msn[s] := msn_dist(expired_msn[s], j);
      end;
    end;
    if rec_valid then
      rec_msn := msn_dist(rec_msn, j);
    end;
    if rr_valid & !isundefined(rr_word.tag) then
      rr_word.tag := msn_dist(rr_word.tag, j);
    end;
    if rsp_valid then
      rsp_head := msn_dist(rsp_head, j);
    end;
    if ex_top_valid then
      ex_top.msn := msn_dist(ex_top.msn, j);
    end;
    if ex_pin_valid then
      ex_pin.msn := msn_dist(ex_pin.msn, j);
    end;
  end;
end;

-- ENVIRONMENT
-- The sender may send any PSN from one behind its lowest unacknowledged PSN
-- to one beyond its window. It may also run one message ahead of its
-- credits, which the slice must refuse (NACK_ERR) unless the head has
-- passed by the time the packet is judged.
function candidate(c: choice_t): desc_t;
var p: desc_t;
begin
  undefine p;
  p.other := c = W + 3;
  if !p.other then
    p.psn := (e_low + PSN_SPACE - 2 + c) % PSN_SPACE;
    p.msn := (p.psn / PKTS) % MSN_SPACE;
    p.idx := p.psn % PKTS;
  end;
  return p;
end;

function sendable(c: choice_t): boolean;
var p: desc_t;
begin
  if c = 0 | c = W + 3 then
    return true;
  end;
  p := candidate(c);
  return msn_dist(p.msn, e_head) <= SLOTS | msn_dist(p.msn, e_head) >= MSN_HALF;
end;

-- Slots 0 to 3 of a peer share a bank in the design, so both model slots
-- sit in one bank.
function bank_busy(s: slot_t): boolean;
begin
  return (cl_valid & cl_kind = ACK) | cl_other | cv_valid | cv_other;
end;

-- STARTSTATE
startstate "reset"
begin
  in_valid := false;
  undefine in_desc;
  rd_valid := false;
  undefine rd_desc;
  undefine rd_word;
  cl_valid := false;
  undefine cl_desc;
  undefine cl_kind;
  undefine cl_expect;
  written_valid := false;
  undefine written_word;
  cv_valid := false;
  undefine cv_desc;
  undefine cv_word;
  undefine cv_fresh;
  wn_valid := false;
  undefine wn_desc;
  undefine wn_complete;
  undefine wn_length;

  -- reset initialisation writes all ones, which PSNs 0 to 3 read as empty
  for i: pos_t do
    bitmap[i] := 1;
  end;
  base := 0;
  head := 0;
  for s: slot_t do
    win[s].open := false;
    win[s].complete := false;
    win[s].aborted := false;
    win[s].progress := false;
    cov[s] := blank_word(s);
    spec_cov[s] := cov[s];
    cov_fresh[s] := false;
    spec_fresh[s] := false;
    for i: idx_t do
      accepted[s][i] := false;
    end;
    undefine expired_msn[s];
  end;

  rec_valid := false;
  undefine rec_msn;
  undefine rec_length;
  rr_pending := false;
  rr_wait := 0;
  cl_other := false;
  cv_other := false;
  rr_valid := false;
  undefine rr_word;
  cq_len := 0;
  undefine cq;
  hold_cycles := 0;

  rsp_valid := false;
  undefine rsp_waiting;
  undefine rsp_progress;
  undefine rsp_head;
  ex_top_valid := false;
  undefine ex_top;
  ex_pin_valid := false;
  undefine ex_pin;

  e_low := 0;
  for q: psn_t do
    e_acked[q] := false;
    spec_rcvd[q] := false;
  end;
  e_head := 0;
  spec_base := 0;
end;

-- ONE CLOCK EDGE
-- Every register takes its next value from the values before the edge.
-- The choices are the descriptor loaded into the input register, a token
-- fetch, and the top's expire decision for one fetched slot.
ruleset c: choice_t; f: boolean; x: 0..SLOTS do
  rule "clock"
    sendable(c)
    & (c = 0 | (!in_valid & (!rr_pending | MUTANT = 2)))
    & (!f | (!rsp_valid & !ex_top_valid & !ex_pin_valid))
    & (x = 0 | (rsp_valid & rsp_waiting[x - 1] & !rsp_progress[x - 1]))
  ==>
  var o_head: msn_t; o_base: psn_t; o_win: array[slot_t] of window_t;
      hs: slot_t; s: slot_t; t: slot_t; m: msn_t; d: msn_t; e: psn_t;
      retire: boolean; expired: boolean; length: 0..PKTS;
      need_rr: boolean; read_now: boolean; decided: expire_t;
      committing: boolean; hold: boolean; loaded: desc_t;
      accesses: 0..5;
      o_fresh: array[slot_t] of boolean;
      kind: kind_t; want: kind_t; word: cov_t; fresh: word_t; received: boolean;
  begin
    o_head := head;
    o_base := base;
    o_win := win;
    o_fresh := cov_fresh;
    loaded := candidate(c);

    -- RETIREMENT
    hs := o_head % SLOTS;
    retire := false;
    expired := false;
    need_rr := false;
    length := 0;
    if o_win[hs].open & o_win[hs].aborted then
      retire := true;
      expired := true;
    elsif o_win[hs].open & o_win[hs].complete then
      if rec_valid & rec_msn = o_head then
        retire := true;
        length := rec_length;
      elsif rr_valid then
        assert rr_word.tag = o_head "re-read found another message's coverage word";
        retire := true;
        length := rr_word.length;
      else
        need_rr := true;
      end;
    end;

    -- re-read takes the bank only in a cycle that no descriptor uses it
    read_now := need_rr & !bank_busy(hs);
    rr_valid := read_now;
    undefine rr_word;
    accesses := 0;
    if read_now then
      accesses := 1;
      rr_word := cov[hs];
    end;
    rr_pending := need_rr & !read_now;
    if rr_pending then
      assert rr_wait < REREAD_WAIT "retirement re-read waits too long for its bank";
      rr_wait := rr_wait + 1;
    else
      rr_wait := 0;
    end;

    if retire then
      if expired then
        assert !isundefined(expired_msn[hs]) & expired_msn[hs] = o_head
          "message expired without an expire for its MSN";
      else
        for i: idx_t do
          assert accepted[hs][i] "message complete with a packet missing";
        end;
        assert length = PKTS "completion carries a wrong message length";
      end;
    end;

    -- ISSUE HOLD
    -- The hold is combinational in the commit cycle, because a descriptor
    -- issued then would be judged against the new head before the clear.
    committing := TAG_CLEAR & retire & expired;
    hold := (committing & !ISSUE_ON_COMMIT) | cq_len > 0;
    if committing & cq_len = 0 then
      hold_cycles := 1;
    elsif cq_len > 0 & !committing & hold_cycles > 0 then
      assert hold_cycles < HOLD_LIMIT "issue held too long after an expired retirement";
      hold_cycles := hold_cycles + 1;
    else
      hold_cycles := 0;
    end;

    -- TAG CLEAR
    -- The oldest clear takes an idle bank cycle in which no re-read waits.
    -- It may meet only the word of a message behind the window, which a
    -- late packet judged before the commit has written.
    if cq_len > 0 & !need_rr & !bank_busy(cq[0]) then
      accesses := accesses + 1;
      s := cq[0];
      assert !spec_fresh[s] | !in_window(spec_cov[s].tag, o_head)
        "tag clear wipes the coverage of another message";
      cov[s] := blank_word(s);
      cov_fresh[s] := false;
      spec_cov[s] := cov[s];
      spec_fresh[s] := false;
      for i: 0..CLEAR_QUEUE-1 do
        if i + 1 < cq_len then
          cq[i] := cq[i + 1];
        end;
      end;
      undefine cq[cq_len - 1];
      cq_len := cq_len - 1;
    end;
    if committing then
      assert cq_len < CLEAR_QUEUE "tag clear queue overflows";
      cq[cq_len] := hs;
      cq_len := cq_len + 1;
    end;

    -- EXPIRE DECISION
    undefine decided;
    if x > 0 then
      decided.slot := x - 1;
      decided.msn := (rsp_head + (x - 1 - rsp_head % SLOTS + SLOTS) % SLOTS) % MSN_SPACE;
      expired_msn[x - 1] := decided.msn;
    end;

    -- SWEEPER FETCH
    -- The fetch clears progress, but a packet that sets it in the same cycle
    -- wins, so its progress counts at the next visit.
    if f then
      rsp_valid := true;
      for i: slot_t do
        rsp_waiting[i] := o_win[i].open & !o_win[i].complete & !o_win[i].aborted;
        rsp_progress[i] := o_win[i].progress;
        win[i].progress := false;
      end;
      rsp_head := o_head;
    elsif rsp_valid then
      rsp_valid := false;
      undefine rsp_waiting;
      undefine rsp_progress;
      undefine rsp_head;
    end;

    -- WINDOW UPDATE
    if wn_valid then
      m := wn_desc.msn;
      s := m % SLOTS;
      d := msn_dist(m, o_head);
      if d < SLOTS then
        for i: slot_t do
          if i <= d then
            t := (o_head + i) % SLOTS;
            if !win[t].open then
              win[t].open := true;
              win[t].complete := false;
              win[t].aborted := false;
            end;
          end;
        end;
        win[s].progress := true;
      end;
      if wn_complete & d < SLOTS then
        if win[s].open & !win[s].complete & !win[s].aborted then
          win[s].complete := true;
          rec_valid := true;
          rec_msn := m;
          rec_length := wn_length;
        end;
      end;
    end;

    -- expire lands after the completion of the same cycle
    if ex_pin_valid then
      s := ex_pin.slot;
      m := ex_pin.msn;
      if win[s].open & in_window(m, o_head) & !win[s].complete & !win[s].aborted then
        win[s].aborted := true;
      end;
    end;
    ex_pin_valid := ex_top_valid;
    ex_pin := ex_top;
    ex_top_valid := x > 0;
    ex_top := decided;

    if retire then
      win[hs].open := false;
      win[hs].complete := false;
      win[hs].aborted := false;
      win[hs].progress := false;
      for i: idx_t do
        accepted[hs][i] := false;
      end;
      undefine expired_msn[hs];
      cov_fresh[hs] := false;
      spec_fresh[hs] := false;
      if rec_valid & rec_msn = o_head then
        rec_valid := false;
        undefine rec_msn;
        undefine rec_length;
      end;
      head := (o_head + 1) % MSN_SPACE;
      e_head := (e_head + 1) % MSN_SPACE;
    end;

    -- COVERAGE WRITE
    if cv_valid then
      accesses := accesses + 1;
      s := cv_desc.msn % SLOTS;
      word := cv_word;
      if isundefined(word.tag) | word.tag != cv_desc.msn | (!cv_fresh & !TAG_WRAP) then
        word.tag := cv_desc.msn;
        word.covered := 0;
        word.length := PKTS;
      end;
      if word.covered < PKTS + 1 then
        word.covered := word.covered + 1;
      end;
      cov[s] := word;
      cov_fresh[s] := in_window(cv_desc.msn, o_head) & !(retire & cv_desc.msn = o_head);
      wn_valid := true;
      wn_desc := cv_desc;
      wn_complete := word.covered = word.length;
      wn_length := word.length;
    else
      wn_valid := false;
      undefine wn_desc;
      undefine wn_complete;
      undefine wn_length;
    end;

    -- OTHER PEER
    -- It reads its own coverage word on one edge and writes it on the next.
    if cl_other then
      accesses := accesses + 1;
    end;
    if cv_other then
      accesses := accesses + 1;
    end;
    cv_other := cl_other;
    cl_other := false;
    if rd_valid then
      cl_other := rd_desc.other;
    end;

    -- COVERAGE READ AND ACK OUT
    if cl_valid & cl_kind = ACK then
      assert !cv_valid & !cv_other "coverage read and write in one cycle";
      accesses := accesses + 1;
      s := cl_desc.msn % SLOTS;
      if !isundefined(cov[s].tag) & cov[s].tag = cl_desc.msn & (o_fresh[s] | TAG_WRAP) then
        assert cov[s].covered = cl_expect "coverage read misses an earlier update";
      else
        assert cl_expect = 0 "coverage read misses an earlier update";
      end;
      cv_valid := true;
      cv_desc := cl_desc;
      cv_word := cov[s];
      cv_fresh := o_fresh[s];
    else
      cv_valid := false;
      undefine cv_desc;
      undefine cv_word;
      undefine cv_fresh;
    end;
    if cl_valid & (cl_kind = ACK | cl_kind = DUP) then
      e := psn_dist(cl_desc.psn, e_low);
      if e < W + 2 then
        e_acked[cl_desc.psn] := true;
      end;
      while e_acked[e_low] do
        e_acked[e_low] := false;
        e_low := (e_low + 1) % PSN_SPACE;
      end;
    end;
    cl_valid := false;
    undefine cl_desc;
    undefine cl_kind;
    undefine cl_expect;
    assert accesses <= 1 "coverage bank accessed twice in one cycle";

    -- BASE ADVANCE
    if written_valid then
      if MUTANT != 3 then
        base := advance(o_base, written_word);
      end;
      written_valid := false;
      undefine written_word;
    elsif MUTANT = 3 then
      base := advance(o_base, bitmap);
    end;

    -- CLASSIFICATION AND BITMAP WRITE
    if rd_valid & !rd_desc.other then
      want := spec_kind(rd_desc, o_head);
      assert o_base = spec_base | MUTANT = 3 "classification sees a stale base";
      e := psn_dist(rd_desc.psn, o_base);
      received := rd_word[rd_desc.psn % W] = lap(rd_desc.psn);
      if MUTANT = 1 then
        received := rd_word[rd_desc.psn % W] = 0;
      end;
      if e >= PSN_HALF then
        kind := DUP;
      elsif e < W then
        if received then
          kind := DUP;
        else
          d := msn_dist(rd_desc.msn, o_head);
          if d < SLOTS then
            kind := ACK;
          elsif d >= MSN_HALF then
            kind := DUP;
          else
            kind := NACK_ERR;
          end;
        end;
      else
        kind := NACK_SEQ;
      end;
      assert kind = want "classification differs from the window rules";

      if e < W & !received & kind != NACK_ERR then
        fresh := rd_word;
        fresh[rd_desc.psn % W] := lap(rd_desc.psn);
        bitmap := fresh;
        written_valid := true;
        written_word := fresh;
        spec_rcvd[rd_desc.psn] := true;
        while spec_rcvd[spec_base] do
          spec_rcvd[spec_base] := false;
          spec_base := (spec_base + 1) % PSN_SPACE;
        end;
      end;

      cl_valid := true;
      cl_desc := rd_desc;
      cl_kind := kind;
      if kind = ACK then
        s := rd_desc.msn % SLOTS;
        -- a packet of the message that retires on this edge is taken up by it
        if !(retire & rd_desc.msn = o_head) then
          assert !accepted[s][rd_desc.idx] "one packet accepted twice";
          accepted[s][rd_desc.idx] := true;
        end;
        if isundefined(spec_cov[s].tag) | spec_cov[s].tag != rd_desc.msn | (!spec_fresh[s] & !TAG_WRAP) then
          spec_cov[s].tag := rd_desc.msn;
          spec_cov[s].covered := 0;
          spec_cov[s].length := PKTS;
        end;
        cl_expect := spec_cov[s].covered;
        if spec_cov[s].covered < PKTS + 1 then
          spec_cov[s].covered := spec_cov[s].covered + 1;
        end;
        spec_fresh[s] := true;
      end;
    end;

    -- ISSUE AND BITMAP READ
    -- A held descriptor reads its bitmap word all the same and stays in the
    -- input register. It reads the word again when it issues.
    if in_valid then
      assert !rd_valid "bitmap read and write in one cycle";
    end;
    if in_valid & !hold then
      rd_valid := true;
      rd_desc := in_desc;
      if in_desc.other then
        undefine rd_word;
      else
        rd_word := bitmap;
      end;
    else
      rd_valid := false;
      undefine rd_desc;
      undefine rd_word;
    end;

    -- INPUT REGISTER
    if c != 0 then
      in_valid := true;
      in_desc := loaded;
    elsif !hold then
      in_valid := false;
      undefine in_desc;
    end;

    normalize();
  end;
endruleset;

-- PROPERTIES
invariant "slot bits"
  forall s: slot_t do
    (win[s].complete -> win[s].open)
    & (win[s].aborted -> win[s].open)
    & !(win[s].complete & win[s].aborted)
  end;

invariant "base is the lowest PSN not received"
  written_valid | base = spec_base;

liveness "pipeline drains and every open message retires"
  !in_valid & !rd_valid & !cl_valid & !cv_valid & !wn_valid & cq_len = 0
  & forall s: slot_t do !win[s].open end;
