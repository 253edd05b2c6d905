package rsm_ref_model;

  import rsm_bench_pkg::*;

  // A descriptor or a peer-init command, in the order in which the port took it.
  typedef struct {
    int        id;
    bit        is_init;
    desc_t     desc;
    bit [15:0] new_base;
    bit [15:0] new_head;
    longint    cycle;
    int        credits;    // message credits of the peer seen before this cycle
  } item_t;

  // A completion or a timeout NACK seen at a port, judged once every earlier item of its peer is judged.
  typedef struct {
    bit        is_tmo;
    longint    cycle;
    bit [15:0] msn;
    bit [23:0] len;
    bit [1:0]  status;
    bit [15:0] stamp;
  } event_t;

  // A message that has left the window.
  typedef struct {
    bit [15:0] msn;
    bit [23:0] len;
    bit        may_complete;
    bit        may_expire;
    longint    since;      // earliest cycle of its retirement
  } retire_t;

  class rsm_peer;

    // PACKET WINDOW
    bit [15:0] base;
    bit        received[WINDOW];
    bit        nack_out;
    bit [15:0] nack_psn;

    // MESSAGE WINDOW
    bit [15:0] head;
    bit        open[SLOTS];
    bit        known[SLOTS];
    bit [15:0] tag[SLOTS];
    bit [23:0] len[SLOTS];
    longint    covered[SLOTS];
    bit        complete[SLOTS];
    bit        race[SLOTS];         // the expire may have reached the window before the completing packet
    longint    opened_at[SLOTS];
    longint    completed_at[SLOTS];
    longint    progress_at[SLOTS][$];   // new packets of the message in the slot, oldest first
    longint    nack_at[SLOTS][$];       // timeout NACKs of the message in the slot

    // STREAMS
    item_t     items[$];
    event_t    events[$];
    retire_t   retired[$];          // retired by the model, completion not seen yet
    int        nack_room[int];      // timeout NACKs that a message gone from the window may still send
    int        nack_owed[int];      // timeout NACKs that an expired message must still send
    int        credits;
    int        retirements;

    function new();
      restart(16'h0, 16'h0);
      credits = 0;
      retirements = 0;
    endfunction

    function void clear_slot(int slot);
      open[slot] = 0;
      known[slot] = 0;
      tag[slot] = 0;
      len[slot] = 0;
      covered[slot] = 0;
      complete[slot] = 0;
      race[slot] = 0;
      opened_at[slot] = 0;
      completed_at[slot] = 0;
      progress_at[slot].delete();
      nack_at[slot].delete();
    endfunction

    function int nacks_since(int slot, longint cycle);
      int total;
      total = 0;
      for (int k = 0; k < nack_at[slot].size(); k++) begin
        if (nack_at[slot][k] > cycle) begin
          total++;
        end
      end
      return total;
    endfunction

    function void restart(bit [15:0] new_base, bit [15:0] new_head);
      base = new_base;
      for (int i = 0; i < WINDOW; i++) begin
        received[i] = 0;
      end
      nack_out = 0;
      nack_psn = 0;
      head = new_head;
      for (int slot = 0; slot < SLOTS; slot++) begin
        clear_slot(slot);
      end
    endfunction

    function void note_progress(int slot, longint cycle);
      progress_at[slot].push_back(cycle);
    endfunction

    // Newest progress of a slot at or before a cycle; the opening counts as progress.
    function longint last_progress(int slot, longint limit);
      for (int k = progress_at[slot].size() - 1; k >= 0; k--) begin
        if (progress_at[slot][k] <= limit) begin
          return progress_at[slot][k];
        end
      end
      return opened_at[slot];
    endfunction

    // Stretch k of a slot starts at its opening (k = -1) or at its packet k and runs until just past the next
    // packet, which a visit up to 32 cycles later may not have seen. Returns 0 when stretch -1 is the opening
    // packet itself.
    function bit stretch(int slot, int k, longint limit, output longint start, output longint stop,
                         output bit packet);
      if (k < 0) begin
        if (progress_at[slot].size() > 0 && progress_at[slot][0] <= opened_at[slot]) begin
          return 0;
        end
        start = opened_at[slot];
        packet = 0;
      end else begin
        start = progress_at[slot][k];
        packet = 1;
      end
      stop = limit;
      if (k + 1 < progress_at[slot].size() && progress_at[slot][k + 1] + 31 < stop) begin
        stop = progress_at[slot][k + 1] + 31;
      end
      return start <= limit;
    endfunction

    function void mark(bit [15:0] psn);
      received[psn[7:0]] = 1;
      while (received[base[7:0]]) begin
        received[base[7:0]] = 0;
        base = base + 16'd1;
      end
    endfunction

  endclass

  class rsm_model;

    rsm_peer   peers[256];

    // CONFIGURATION AS WRITTEN
    bit [31:0] control;
    bit [31:0] timeout;
    bit [31:0] retries;
    bit [31:0] init_arg;
    bit        init_done;

    // PORT COUNTS
    longint    desc_in;
    longint    ack_words;
    longint    tmo_nacks;
    longint    expired_seen;
    longint    race_candidates;
    longint    init_candidates;    // expires that a peer init may have made void
    longint    pending_items;

    // SLICE COUNTS
    longint    slice_desc[4];
    longint    slice_acks[4];
    longint    slice_dups[4];
    longint    slice_nacks[4];
    longint    slice_completed[4];
    longint    slice_expired[4];
    longint    slice_errors[4];
    bit        err_status[4];

    // RESULTS PER REQUEST
    int        kind_of[int];
    longint    accepted_at[int];
    longint    acked_at[int];

    // TIMESTAMP OFFSET (retirement cycle minus stamp)
    longint    stamp_low;
    longint    stamp_high;

    // CHECKING
    int        errors;
    int        printed;
    longint    first_error_cycle;
    longint    now;

    function new();
      for (int p = 0; p < 256; p++) begin
        peers[p] = new();
      end
      errors = 0;
      printed = 0;
      first_error_cycle = -1;
      now = 0;
      reset_core(0);
    endfunction

    function void error(string text);
      errors++;
      if (errors == 1) begin
        first_error_cycle = now;
      end
      if (printed < 40) begin
        printed++;
        $display("ERROR: cycle %0d: %s", now, text);
      end
    endfunction

    // CORE RESET
    function void reset_core(longint cycle);
      now = cycle;
      for (int p = 0; p < 256; p++) begin
        peers[p].restart(16'h0, 16'h0);
        peers[p].items.delete();
        peers[p].events.delete();
        peers[p].retired.delete();
        peers[p].nack_room.delete();
        peers[p].nack_owed.delete();
        peers[p].credits = 0;
        peers[p].retirements = 0;
      end
      control = 32'h1;
      timeout = 32'h8;
      retries = 32'h3;
      init_arg = 32'h0;
      init_done = 0;
      desc_in = 0;
      ack_words = 0;
      tmo_nacks = 0;
      expired_seen = 0;
      race_candidates = 0;
      init_candidates = 0;
      pending_items = 0;
      for (int s = 0; s < 4; s++) begin
        slice_desc[s] = 0;
        slice_acks[s] = 0;
        slice_dups[s] = 0;
        slice_nacks[s] = 0;
        slice_completed[s] = 0;
        slice_expired[s] = 0;
        slice_errors[s] = 0;
        err_status[s] = 0;
      end
      stamp_low = cycle - 16;
      stamp_high = cycle + 1024;
    endfunction

    // The stamp counter starts near the release of the core reset, at the latest when initialisation ends.
    function void core_released(longint cycle);
      stamp_low = cycle - 8;
      stamp_high = cycle + INIT_CYCLES + 64;
    endfunction

    // LOSS DETECTION LIMITS
    function bit timeouts_on();
      return control[0] && timeout[7:0] != 0;
    endfunction

    // Cycles without progress before the first timeout. The first visit after a packet rearms the slot, while a
    // slot opened by a later message ages at its first visit.
    function longint nack_after(bit packet);
      return longint'(int'(timeout[7:0]) - (packet ? 0 : 1)) * SWEEP_CYCLES - 32;
    endfunction

    // Cycles without progress before the earliest possible expire: the first timeout, then one per retry.
    function longint expire_after(bit packet);
      return nack_after(packet) + longint'(int'(retries[3:0]) * int'(timeout[7:0])) * SWEEP_CYCLES - 16;
    endfunction

    // Timeout NACKs that the sweep can have decided for a slot by the cycle. Each stretch without progress
    // gives its first after nack_after and one more each TIMEOUT sweeps, up to RETRIES.
    function int nacks_possible(rsm_peer s, int slot, longint limit);
      int total;
      int count;
      longint start;
      longint stop;
      longint spare;
      bit packet;
      total = 0;
      if (!timeouts_on() || !s.open[slot] || retries[3:0] == 0) begin
        return 0;
      end
      for (int k = -1; k < s.progress_at[slot].size(); k++) begin
        if (s.stretch(slot, k, limit, start, stop, packet)) begin
          spare = stop - start - nack_after(packet);
          if (spare >= 0) begin
            count = int'(spare / (longint'(timeout[7:0]) * SWEEP_CYCLES - 16)) + 1;
            total += count < int'(retries[3:0]) ? count : int'(retries[3:0]);
          end
        end
      end
      return total;
    endfunction

    // Timeout NACKs that an expire decided by the cycle can still owe at the port, or -1 where none can be
    // decided. The expire leaves the sweeper's event queue only behind the record of its last NACK, which can
    // still wait for an ack word, so one NACK may follow the expired completion. The queue itself may hold
    // the expire for any time, so every stretch without progress up to the cycle counts.
    function int expire_shortfall(rsm_peer s, int slot, longint limit);
      int best;
      int missing;
      longint start;
      longint stop;
      bit packet;
      best = -1;
      if (!timeouts_on() || !s.open[slot] || s.complete[slot]) begin
        return -1;
      end
      for (int k = -1; k < s.progress_at[slot].size(); k++) begin
        if (s.stretch(slot, k, limit, start, stop, packet) && stop - start >= expire_after(packet)) begin
          missing = int'(retries[3:0]) - s.nacks_since(slot, start);
          missing = missing < 0 ? 0 : missing;
          if (best < 0 || missing < best) begin
            best = missing;
          end
        end
      end
      return best <= 1 ? best : -1;
    endfunction

    function bit may_expire(rsm_peer s, int slot, longint cycle);
      return expire_shortfall(s, slot, cycle) >= 0;
    endfunction

    // NACKs that the message in a slot may still send once it has left the window.
    function void note_nack_room(rsm_peer s, int slot, longint limit);
      if (s.complete[slot] && s.completed_at[slot] + 32 < limit) begin
        limit = s.completed_at[slot] + 32;
      end
      s.nack_room[int'(s.tag[slot])] = nacks_possible(s, slot, limit) - s.nack_at[slot].size();
    endfunction

    // Every message from the head up to head + offset may have left the window by this cycle.
    function bit chain_may_retire(rsm_peer s, int offset, longint cycle);
      for (int k = 0; k <= offset; k++) begin
        int slot;
        slot = (int'(s.head) + k) % SLOTS;
        if (!(s.open[slot] && s.complete[slot]) && !may_expire(s, slot, cycle)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // PORT EVENTS
    function void accept(int id, desc_t d, longint cycle);
      item_t it;
      now = cycle;
      it.id = id;
      it.is_init = 0;
      it.desc = d;
      it.new_base = 0;
      it.new_head = 0;
      it.cycle = cycle;
      it.credits = peers[d.peer].credits;
      peers[d.peer].items.push_back(it);
      accepted_at[id] = cycle;
      pending_items++;
      desc_in++;
      slice_desc[slice_of(d.peer)]++;
    endfunction

    function void peer_init(int peer, bit [15:0] new_base, bit [15:0] new_head, longint cycle);
      item_t it;
      now = cycle;
      it.id = -1;
      it.is_init = 1;
      it.desc = desc_make(peer, 0, 0, 0, 0, 0);
      it.new_base = new_base;
      it.new_head = new_head;
      it.cycle = cycle;
      it.credits = peers[peer].credits;
      peers[peer].items.push_back(it);
      settle(peer);
    endfunction

    function void observe_word(longint cycle);
      ack_words++;
    endfunction

    function void observe_credit(int peer, longint cycle);
      peers[peer].credits++;
    endfunction

    function void observe_ack(int peer, int kind, bit [15:0] psn, longint cycle);
      item_t it;
      now = cycle;
      settle(peer);
      if (peers[peer].items.size() == 0) begin
        error($sformatf("peer %0d: %s for psn %0d with no descriptor or command waiting for it", peer,
                        kind_name(kind), psn));
        return;
      end
      while (kind != KIND_INIT_DONE && peers[peer].items.size() > 0 && peers[peer].items[0].is_init) begin
        // go on as if the INIT_DONE had come, so that one missing word is one error
        error($sformatf("peer %0d: %s for psn %0d where the INIT_DONE of a peer-init command is due", peer,
                        kind_name(kind), psn));
        it = peers[peer].items.pop_front();
        it.cycle = cycle;
        apply_init(peer, it);
        settle(peer);
      end
      if (peers[peer].items.size() == 0) begin
        error($sformatf("peer %0d: %s for psn %0d with no descriptor waiting for it", peer, kind_name(kind), psn));
        return;
      end
      if (kind == KIND_INIT_DONE) begin
        if (!peers[peer].items[0].is_init) begin
          error($sformatf("peer %0d: INIT_DONE while the descriptor %s waits for its ack", peer,
                          desc_text(peers[peer].items[0].desc)));
          return;
        end
        it = peers[peer].items.pop_front();
        if (psn != it.new_base) begin
          error($sformatf("peer %0d: INIT_DONE carries psn %0d, the new base is %0d", peer, psn, it.new_base));
        end
        it.cycle = cycle;
        apply_init(peer, it);
        settle(peer);
        return;
      end
      it = peers[peer].items.pop_front();
      pending_items--;
      judge(peer, it, kind, psn, cycle);
      settle(peer);
    endfunction

    function void observe_tmo(int peer, bit [15:0] msn, longint cycle);
      event_t e;
      now = cycle;
      tmo_nacks++;
      e.is_tmo = 1;
      e.cycle = cycle;
      e.msn = msn;
      e.len = 0;
      e.status = 0;
      e.stamp = 0;
      peers[peer].events.push_back(e);
      settle(peer);
    endfunction

    function void observe_cmp(int peer, bit [15:0] msn, bit [23:0] len, bit [1:0] status, bit [15:0] stamp,
                              longint cycle);
      event_t e;
      now = cycle;
      e.is_tmo = 0;
      e.cycle = cycle;
      e.msn = msn;
      e.len = len;
      e.status = status;
      e.stamp = stamp;
      peers[peer].events.push_back(e);
      settle(peer);
    endfunction

    // STREAM ORDER
    function void settle(int peer);
      rsm_peer s;
      bit again;
      s = peers[peer];
      again = 1;
      while (again) begin
        while (s.events.size() > 0 && (s.items.size() == 0 || s.items[0].cycle >= s.events[0].cycle)) begin
          event_t e;
          e = s.events.pop_front();
          if (e.is_tmo) begin
            check_tmo(peer, e);
          end else begin
            check_completion(peer, e);
          end
        end
        again = 0;
      end
    endfunction

    function retire_t take_head(int peer, longint cycle, string why);
      rsm_peer s;
      retire_t r;
      int slot;
      s = peers[peer];
      slot = int'(s.head) % SLOTS;
      r.msn = s.head;
      if (s.open[slot] && s.complete[slot]) begin
        r.len = s.len[slot];
        r.may_complete = 1;
        r.may_expire = s.race[slot];
        r.since = s.completed_at[slot];
      end else if (may_expire(s, slot, cycle)) begin
        r.len = 0;
        r.may_complete = 0;
        r.may_expire = 1;
        r.since = s.last_progress(slot, cycle);
        s.nack_owed[int'(s.head)] = expire_shortfall(s, slot, cycle);
      end else begin
        error($sformatf("peer %0d: %s shows msn %0d retired, but it is %s", peer, why, s.head,
                        !s.open[slot] ? string'("not open") : !s.known[slot] ?
                        $sformatf("waiting, opened at cycle %0d by a later message", s.opened_at[slot]) :
                        $sformatf("waiting with %0d of %0d bytes since cycle %0d", s.covered[slot], s.len[slot],
                                  s.last_progress(slot, cycle))));
        r.len = s.len[slot];
        r.may_complete = 1;
        r.may_expire = 1;
        r.since = -1;
      end
      if (s.open[slot]) begin
        note_nack_room(s, slot, cycle);
      end else begin
        s.nack_room[int'(s.head)] = 0;
      end
      s.clear_slot(slot);
      s.head = s.head + 16'd1;
      s.retirements++;
      return r;
    endfunction

    function void add_bytes(rsm_peer s, desc_t d, longint cycle);
      bit [15:0] offset;
      int slot;
      bit racing;
      offset = d.msn - s.head;
      slot = int'(d.msn) % SLOTS;
      if (!s.open[slot]) begin
        for (int k = 0; k <= int'(offset); k++) begin
          int other;
          other = (int'(s.head) + k) % SLOTS;
          if (!s.open[other]) begin
            s.open[other] = 1;
            s.tag[other] = s.head + 16'(k);
            s.known[other] = 0;
            s.covered[other] = 0;
            s.opened_at[other] = cycle;
          end
        end
      end
      if (!s.known[slot]) begin
        s.known[slot] = 1;
        s.len[slot] = d.msg_len;
        s.covered[slot] = 0;
      end
      racing = may_expire(s, slot, cycle + 16);
      s.note_progress(slot, cycle);
      s.covered[slot] = (s.covered[slot] + longint'(d.length)) % 64'd16777216;
      if (!s.complete[slot] && s.covered[slot] == longint'(s.len[slot])) begin
        s.complete[slot] = 1;
        s.completed_at[slot] = cycle;
        s.race[slot] = racing;
      end
    endfunction

    function void judge(int peer, item_t it, int kind, bit [15:0] psn, longint cycle);
      rsm_peer s;
      desc_t d;
      int slice;
      int expected;
      int other;
      int chosen;
      bit [15:0] distance;
      bit [15:0] offset;
      bit late;
      s = peers[peer];
      d = it.desc;
      slice = slice_of(peer);

      // retirements that the credits seen before acceptance prove
      while (s.retirements < it.credits) begin
        s.retired.push_back(take_head(peer, it.cycle, "a message credit"));
      end

      // expected kind
      other = -1;
      late = 0;
      offset = 0;
      distance = d.psn - s.base;
      if (distance >= 16'h8000) begin
        expected = KIND_DUP;
      end else if (distance < WINDOW) begin
        if (s.received[d.psn[7:0]]) begin
          expected = KIND_DUP;
        end else if (desc_malformed(d)) begin
          expected = KIND_NACK_ERR;
        end else begin
          offset = d.msn - s.head;
          if (offset < SLOTS) begin
            expected = KIND_ACK;
            if (chain_may_retire(s, int'(offset), it.cycle)) begin
              other = KIND_DUP;
            end
          end else if (offset >= 16'h8000) begin
            expected = KIND_DUP;
            late = 1;
          end else begin
            expected = KIND_NACK_ERR;
          end
        end
      end else begin
        expected = s.nack_out ? KIND_NACK_DROP : KIND_NACK_SEQ;
      end

      if (psn != d.psn) begin
        error($sformatf("peer %0d: ack carries psn %0d for the descriptor %s", peer, psn, desc_text(d)));
      end
      chosen = expected;
      if (kind == other) begin
        chosen = other;
      end else if (kind != expected) begin
        error($sformatf("%s, accepted at cycle %0d: ack %s, expected %s%s", desc_text(d), it.cycle, kind_name(kind),
                        kind_name(expected), other >= 0 ? $sformatf(" or %s", kind_name(other)) : string'("")));
      end

      // state change of the judged kind
      case (chosen)
        KIND_ACK: begin
          s.mark(d.psn);
          add_bytes(s, d, it.cycle);
          if (s.nack_out && d.psn == s.nack_psn) begin
            s.nack_out = 0;
          end
          slice_acks[slice]++;
        end
        KIND_DUP: begin
          if (s.nack_out && d.psn == s.nack_psn) begin
            s.nack_out = 0;
          end
          if (expected == KIND_ACK) begin
            // the message and every one ahead of it left the window by expiry before this packet
            for (int k = 0; k <= int'(offset); k++) begin
              s.retired.push_back(take_head(peer, it.cycle, "a late DUP"));
            end
            s.mark(d.psn);
          end else if (late) begin
            s.mark(d.psn);
          end
          slice_dups[slice]++;
        end
        KIND_NACK_SEQ: begin
          s.nack_out = 1;
          s.nack_psn = s.base;
          slice_nacks[slice]++;
        end
        KIND_NACK_DROP: begin
          slice_nacks[slice]++;
        end
        default: begin
          slice_errors[slice]++;
          err_status[slice] = 1;
        end
      endcase

      kind_of[it.id] = kind;
      acked_at[it.id] = cycle;
    endfunction

    function void apply_init(int peer, item_t it);
      rsm_peer s;
      retire_t chain[$];      // messages that may have retired before the command reached the window
      s = peers[peer];
      for (int k = 0; k < SLOTS; k++) begin
        int slot;
        retire_t r;
        slot = (int'(s.head) + k) % SLOTS;
        r.msn = s.head + 16'(k);
        if (s.open[slot] && s.complete[slot]) begin
          r.len = s.len[slot];
          r.may_complete = 1;
          r.may_expire = s.race[slot];
          r.since = s.completed_at[slot];
        end else if (may_expire(s, slot, it.cycle + 64)) begin
          r.len = 0;
          r.may_complete = 0;
          r.may_expire = 1;
          r.since = s.last_progress(slot, it.cycle);
        end else begin
          break;
        end
        chain.push_back(r);
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (may_expire(s, slot, it.cycle + 64)) begin
          init_candidates++;
        end
      end
      // a timeout NACK of a message in the old window may still be on its way
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (s.open[slot]) begin
          note_nack_room(s, slot, it.cycle);
        end
      end
      // credits before INIT_DONE are the old connection's: each proves one retirement, and the rest are gone
      while (s.retirements < s.credits) begin
        if (chain.size() == 0) begin
          error($sformatf("peer %0d: %0d message credits before INIT_DONE for %0d retired messages", peer, s.credits,
                          s.retirements));
          s.retirements = s.credits;
        end else begin
          s.retired.push_back(chain.pop_front());
          s.retirements++;
        end
      end
      s.restart(it.new_base, it.new_head);
    endfunction

    function void check_completion(int peer, event_t e);
      rsm_peer s;
      retire_t r;
      int slice;
      s = peers[peer];
      slice = slice_of(peer);
      if (s.retired.size() > 0) begin
        r = s.retired.pop_front();
      end else begin
        r = take_head(peer, e.cycle, $sformatf("a completion with length %0d status %0d", e.len, e.status));
      end
      if (e.msn != r.msn) begin
        error($sformatf("peer %0d: completion for msn %0d, expected msn %0d", peer, e.msn, r.msn));
      end
      case (e.status)
        2'd0: begin
          if (!r.may_complete) begin
            error($sformatf("peer %0d msn %0d: completion with status complete for a message that expired", peer,
                            e.msn));
          end else if (e.len != r.len) begin
            error($sformatf("peer %0d msn %0d: completion length %0d, expected %0d", peer, e.msn, e.len, r.len));
          end
          if (r.may_expire) begin
            race_candidates++;
          end
          slice_completed[slice]++;
        end
        2'd1: begin
          if (!r.may_expire) begin
            error($sformatf("peer %0d msn %0d: completion with status expired for a complete message of %0d bytes",
                            peer, e.msn, r.len));
          end
          if (e.len != 0) begin
            error($sformatf("peer %0d msn %0d: expired completion with length %0d", peer, e.msn, e.len));
          end
          slice_expired[slice]++;
          expired_seen++;
        end
        default: begin
          error($sformatf("peer %0d msn %0d: completion status %0d", peer, e.msn, e.status));
        end
      endcase
      check_stamp(peer, e, r);
    endfunction

    // The stamp is the retirement cycle less a fixed offset, and retirement lies between r.since and the port.
    function void check_stamp(int peer, event_t e, retire_t r);
      longint low;
      longint high;
      low = r.since + 1 - longint'(e.stamp);
      high = e.cycle - longint'(e.stamp);
      if (r.since < 0 || high - low >= 65536) begin
        return;
      end
      while (high < stamp_low) begin
        low += 65536;
        high += 65536;
      end
      while (low > stamp_high) begin
        low -= 65536;
        high -= 65536;
      end
      if (high < stamp_low || low > stamp_high) begin
        error($sformatf("peer %0d msn %0d: timestamp %0d does not follow the cycle count of earlier completions",
                        peer, e.msn, e.stamp));
        stamp_low = low;
        stamp_high = high;
      end else begin
        stamp_low = low > stamp_low ? low : stamp_low;
        stamp_high = high < stamp_high ? high : stamp_high;
      end
    endfunction

    function void check_tmo(int peer, event_t e);
      rsm_peer s;
      bit [15:0] offset;
      int slot;
      longint limit;
      s = peers[peer];
      offset = e.msn - s.head;
      slot = int'(e.msn) % SLOTS;
      if (!timeouts_on()) begin
        error($sformatf("peer %0d: timeout NACK for msn %0d while timeouts are off", peer, e.msn));
      end else if (offset < SLOTS && s.open[slot] && s.tag[slot] == e.msn) begin
        // a NACK may wait in the event queue for any time, so it is judged against the stall before its visit
        limit = s.complete[slot] ? s.completed_at[slot] + 32 : e.cycle;
        if (s.nack_at[slot].size() >= nacks_possible(s, slot, limit)) begin
          error($sformatf("peer %0d: timeout NACK %0d for msn %0d, last progress at cycle %0d%s", peer,
                          s.nack_at[slot].size() + 1, e.msn, s.last_progress(slot, e.cycle),
                          s.complete[slot] ? $sformatf(", complete since cycle %0d", s.completed_at[slot]) :
                          string'("")));
        end
        s.nack_at[slot].push_back(e.cycle);
      end else if (s.nack_room.exists(int'(e.msn)) && s.nack_room[int'(e.msn)] > 0) begin
        s.nack_room[int'(e.msn)]--;
        if (s.nack_owed.exists(int'(e.msn)) && s.nack_owed[int'(e.msn)] > 0) begin
          s.nack_owed[int'(e.msn)]--;
        end
      end else begin
        error($sformatf("peer %0d: timeout NACK for msn %0d, which is not waiting (head %0d)", peer, e.msn, s.head));
      end
    endfunction

    // QUIET STATE
    function bit peer_busy(int peer);
      rsm_peer s;
      int slot;
      s = peers[peer];
      slot = int'(s.head) % SLOTS;
      return s.items.size() > 0 || s.retired.size() > 0 || (s.open[slot] && s.complete[slot]);
    endfunction

    function void check_quiet(longint cycle);
      now = cycle;
      for (int p = 0; p < 256; p++) begin
        rsm_peer s;
        int slot;
        settle(p);
        s = peers[p];
        slot = int'(s.head) % SLOTS;
        if (s.items.size() > 0 && s.items[0].is_init) begin
          error($sformatf("peer %0d: no INIT_DONE for the peer-init command written at cycle %0d", p,
                          s.items[0].cycle));
        end else if (s.items.size() > 0) begin
          error($sformatf("peer %0d: %0d descriptors without an ack, the first %s accepted at cycle %0d", p,
                          s.items.size(), desc_text(s.items[0].desc), s.items[0].cycle));
        end
        if (s.retired.size() > 0) begin
          error($sformatf("peer %0d: no completion for msn %0d", p, s.retired[0].msn));
        end
        if (s.open[slot] && s.complete[slot]) begin
          error($sformatf("peer %0d: msn %0d complete since cycle %0d but not retired", p, s.head,
                          s.completed_at[slot]));
        end
        if (s.credits != s.retirements) begin
          error($sformatf("peer %0d: %0d message credits for %0d retired messages", p, s.credits, s.retirements));
        end
        foreach (s.nack_owed[msn]) begin
          if (s.nack_owed[msn] > 0) begin
            error($sformatf("peer %0d: msn %0d expired after %0d timeout NACKs, RETRIES is %0d", p, msn,
                            int'(retries[3:0]) - s.nack_owed[msn], retries[3:0]));
          end
        end
      end
    endfunction

    // REGISTERS
    function void reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe);
      bit [11:0] word;
      bit [31:0] mask;
      word = {addr[11:2], 2'b00};
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      case (word)
        REG_CONTROL:       control = ((control & ~mask) | (data & mask)) & 32'h1;
        REG_TIMEOUT:       timeout = ((timeout & ~mask) | (data & mask)) & 32'hFF;
        REG_RETRIES:       retries = ((retries & ~mask) | (data & mask)) & 32'hF;
        REG_PEER_INIT_ARG: init_arg = (init_arg & ~mask) | (data & mask);
        REG_ERR_STATUS: begin
          for (int s = 0; s < 4; s++) begin
            if (data[s]) begin
              err_status[s] = 0;
            end
          end
        end
        default: begin
          if (word >= REG_SLICE_BASE && word < 12'h200 && word[5:2] == 4'(SLICE_ERR_STATUS) && data[0]) begin
            err_status[(word - REG_SLICE_BASE) >> 6] = 0;
          end
        end
      endcase
    endfunction

    // Value of a register once the block is quiet; EXPIRES is judged by range in reg_check.
    function bit [31:0] reg_value(bit [11:0] addr);
      bit [11:0] word;
      int slice;
      int index;
      word = {addr[11:2], 2'b00};
      if (word >= REG_SLICE_BASE && word < 12'h200) begin
        slice = (word - REG_SLICE_BASE) >> 6;
        index = word[5:2];
        case (index)
          SLICE_DESC:       return 32'(slice_desc[slice]);
          SLICE_ACKS:       return 32'(slice_acks[slice]);
          SLICE_DUPS:       return 32'(slice_dups[slice]);
          SLICE_NACKS:      return 32'(slice_nacks[slice]);
          SLICE_COMPLETED:  return 32'(slice_completed[slice]);
          SLICE_EXPIRED:    return 32'(slice_expired[slice]);
          SLICE_ERRORS:     return 32'(slice_errors[slice]);
          SLICE_ERR_STATUS: return {31'b0, err_status[slice]};
          default:          return 32'h0;
        endcase
      end
      case (word)
        REG_ID:            return ID_VALUE;
        REG_CONTROL:       return control;
        REG_TIMEOUT:       return timeout;
        REG_RETRIES:       return retries;
        REG_ERR_STATUS:    return {28'b0, err_status[3], err_status[2], err_status[1], err_status[0]};
        REG_PEER_INIT_ARG: return init_arg;
        REG_PEER_INIT:     return 32'h0;
        REG_STATUS:        return {31'b0, init_done};
        REG_TIMEOUT_NACKS: return 32'(tmo_nacks);
        REG_EXPIRES:       return 32'(expired_seen);
        REG_ACK_WORDS:     return 32'(ack_words);
        REG_DESC_IN:       return 32'(desc_in);
        default:           return 32'h0;
      endcase
    endfunction

    // Judge a register read taken while the block is quiet.
    function void reg_check(bit [11:0] addr, bit [31:0] value);
      bit [11:0] word;
      bit [31:0] expected;
      word = {addr[11:2], 2'b00};
      expected = reg_value(addr);
      if (word == REG_EXPIRES) begin
        // an expire that meets the completing packet or a peer init is issued but changes nothing
        if (value < 32'(expired_seen) || value > 32'(expired_seen + race_candidates + init_candidates)) begin
          error($sformatf("EXPIRES reads %0d, expected %0d to %0d", value, expired_seen,
                          expired_seen + race_candidates + init_candidates));
        end
      end else if (value != expected) begin
        error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", word, value, expected));
      end
    endfunction

  endclass

endpackage
