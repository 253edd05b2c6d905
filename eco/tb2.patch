diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -42,11 +42,11 @@
     "data": [],
     "plusargs": [
       "+test=workload",
-      "+test=latency",
-      "+test=resets",
+      "+test=latency,clear_reopen,clear_gap",
+      "+test=resets,clear_reset",
       "+test=loss,expire_rows",
-      "+test=expire_race",
-      "+test=peer_init,init_base",
+      "+test=expire_race,clear_late,clear_reread",
+      "+test=peer_init,init_base,clear_init",
       "+test=window,window_spacing,coverage_carry",
       "+test=backpressure,retire_fairness",
       "+test=errors,length_check,credit_caps",
diff -ruN a/designs/rsm_slice.json b/designs/rsm_slice.json
--- a/designs/rsm_slice.json
+++ b/designs/rsm_slice.json
@@ -44,11 +44,11 @@
     "data": [],
     "plusargs": [
       "+test=workload",
-      "+test=latency",
-      "+test=resets",
+      "+test=latency,clear_reopen,clear_gap",
+      "+test=resets,clear_reset",
       "+test=loss,expire_rows",
-      "+test=expire_race",
-      "+test=peer_init,init_base",
+      "+test=expire_race,clear_late,clear_reread",
+      "+test=peer_init,init_base,clear_init",
       "+test=window,window_spacing,coverage_carry",
       "+test=backpressure,retire_fairness",
       "+test=errors,length_check,credit_caps",
diff -ruN a/tb/rsm_ref_model.sv b/tb/rsm_ref_model.sv
--- a/tb/rsm_ref_model.sv
+++ b/tb/rsm_ref_model.sv
@@ -558,6 +558,10 @@
             late = 1;
           end else begin
             expected = KIND_NACK_ERR;
+            // the head can pass the messages before this one well before their credits reach the port
+            if (offset < 2 * SLOTS && chain_may_retire(s, int'(offset) - SLOTS, it.cycle)) begin
+              other = KIND_ACK;
+            end
           end
         end
       end else begin
@@ -578,6 +582,11 @@
       // state change of the judged kind
       case (chosen)
         KIND_ACK: begin
+          if (expected == KIND_NACK_ERR) begin
+            for (int k = 0; k <= int'(offset) - SLOTS; k++) begin
+              s.retired.push_back(take_head(peer, it.cycle, "an ACK beyond the window"));
+            end
+          end
           s.mark(d.psn);
           if (add_bytes(s, d, it.cycle)) begin
             err_status[slice] = 1;
diff -ruN a/tb/rsm_tb.sv b/tb/rsm_tb.sv
--- a/tb/rsm_tb.sv
+++ b/tb/rsm_tb.sv
@@ -997,6 +997,9 @@
       "backpressure": return 40000;
       "credit_caps":  return 160000;
       "retire_fairness": return 60000;
+      "clear_reopen": return 40000;
+      "clear_gap":    return 40000;
+      "tag_alias":    return 12000000;
       default:        return 30000;
     endcase
   endfunction
@@ -4360,6 +4363,876 @@
     check_registers("peer init over a re-read");
   endtask
 
+  // COVERAGE TAG CLEAR
+  // A trial peer lets message 0 expire as a probe, which gives the port cycle of its sweep visit. One to four
+  // sweeps later it opens message m with a packet just after a visit, so that m expires two visits later at a
+  // cycle known from the probe. Each trial then acts at its own offset from that expiry, and trials of different
+  // peers keep a spacing so that they do not meet each other. Where m runs over slots 1 to 7, the words of the
+  // other trials in those slots are live while a clear is written, so a clear of the wrong word shows.
+  localparam int CLEAR_PROBES = 96;
+  localparam int CLEAR_LEAD = 300;     // a partner prepares this many cycles before its trial acts
+  localparam int CLEAR_WITNESS = 8;    // a re-read trial's partner sends one more packet this much later
+  localparam int CLEAR_HOLD = 5;       // cycles of issue hold of a lone expired retirement
+
+  localparam int TEST_REOPEN = 0;
+  localparam int TEST_LATE = 1;
+  localparam int TEST_INIT = 2;
+  localparam int TEST_REREAD = 3;
+
+  localparam int REOPEN_DIRECT = 0;    // a packet of m + 8 opens it
+  localparam int REOPEN_GAP = 1;       // a packet of m + 9 opens m + 8 by the gap rule
+  localparam int REOPEN_EXPIRE = 2;    // as REOPEN_GAP, and m + 8 gets no packet and expires
+
+  typedef struct {
+    int        peer;
+    int        partner;
+    int        variant;
+    int        msn;         // the message that expires; its first packet has PSN msn + 1
+    longint    open_at;
+    longint    expire_at;   // predicted port cycle of its expired completion
+    longint    action_at;
+    longint    witness_at;  // a lone descriptor whose ack shows the issue hold, or 0
+    bit        led;         // messages 1 to m - 1 sent
+    bit        opened;
+    bit        prepared;
+    bit        acted;
+    bit        followed;
+    int        stage;       // steps of the follow-up done
+    longint    stage_at;
+    int        action_id;
+    int        witness_id;
+    int        again_id;    // the action sent again after a NACK_ERR
+  } clear_trial_t;
+
+  longint       probe_at[256];
+  bit           peer_used[256];
+  clear_trial_t trials[$];
+  desc_t        backlog[$];
+  int           backlog_id[$];
+  longint       backlog_fed;
+
+  function automatic int find_cmp_status(int peer, bit [15:0] msn, bit [1:0] status);
+    foreach (cmp_log[i]) begin
+      if (cmp_log[i].peer == peer && cmp_log[i].msn == msn && cmp_log[i].status == status) begin
+        return i;
+      end
+    end
+    return -1;
+  endfunction
+
+  // A completion with status complete, when the same MSN may also have expired before a peer init.
+  task automatic expect_complete(input int peer, input bit [15:0] msn, input bit [23:0] len, input int limit,
+                                 input string what);
+    longint deadline;
+    int index;
+    deadline = cycle + limit;
+    index = find_cmp_status(peer, msn, 2'd0);
+    while (index < 0 && cycle < deadline) begin
+      tick();
+      index = find_cmp_status(peer, msn, 2'd0);
+    end
+    if (index < 0) begin
+      fail($sformatf("%s: peer %0d msn %0d did not complete within %0d cycles", what, peer, msn, limit));
+    end else if (cmp_log[index].len != len) begin
+      fail($sformatf("%s: peer %0d msn %0d completed with length %0d, expected %0d", what, peer, msn,
+                     cmp_log[index].len, len));
+    end
+  endtask
+
+  // Message 0 of every probed peer expires with its packet 0 lost.
+  task automatic clear_probe(output int peers[$]);
+    int index;
+    cmp_permille = 1000;
+    credit_permille = 1000;
+    reg_write(REG_TIMEOUT, 32'd1);
+    reg_write(REG_RETRIES, 32'd0);
+    peers.delete();
+    for (int p = 0; p < 256; p++) begin
+      peer_used[p] = 0;
+    end
+    for (int k = 0; k < CLEAR_PROBES; k++) begin
+      peers.push_back(peer_of(k % 4, (k / 4) * 8 / 3));
+    end
+    foreach (peers[k]) begin
+      peer_used[peers[k]] = 1;
+      void'(push_desc(pkt(peers[k], 1, 0, 64, 64, 128)));
+    end
+    wait_sent();
+    foreach (peers[k]) begin
+      wait_cmp(peers[k], 0, 3 * SWEEP_CYCLES, index);
+      if (index < 0) begin
+        abort($sformatf("tag clear: probe of peer %0d did not expire", peers[k]));
+      end
+      probe_at[peers[k]] = cmp_log[index].cycle;
+    end
+  endtask
+
+  // A fresh peer of the same slice, with its local number of the same or the other parity.
+  function automatic int clear_partner(int peer, bit same_parity);
+    for (int l = 0; l < 64; l++) begin
+      int q;
+      q = peer_of(slice_of(peer), l);
+      if (!peer_used[q] && ((local_of(q) % 2 == local_of(peer) % 2) == same_parity)) begin
+        peer_used[q] = 1;
+        return q;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Trials take the probed peers in the order of their visits, one to four sweeps on. Trial i has variant
+  // i % variants and acts first + (i / variants) % span cycles from its expiry. Its message m is 1, or
+  // 1 + i % 7 where slots vary. A variant whose bit is set in partnered gets a partner, of the same parity as
+  // the peer for variant 0 and of the other for variant 1.
+  task automatic clear_schedule(input int peers[$], input int variants, input int first, input int span,
+                                input int spacing, input bit [3:0] partnered, input bit slots_vary);
+    int order[$];
+    bit taken[int];
+    longint last_action;
+    longint last_expire;
+    order = peers;
+    order.sort() with (probe_at[item]);
+    trials.delete();
+    last_action = 0;
+    last_expire = 0;
+    for (int j = 1; j <= 4; j++) begin
+      foreach (order[k]) begin
+        clear_trial_t t;
+        int i;
+        i = trials.size();
+        if (i >= variants * span || taken.exists(order[k])) begin
+          continue;
+        end
+        t.peer = order[k];
+        t.variant = i % variants;
+        t.msn = slots_vary ? 1 + i % 7 : 1;
+        // slots 4 to 7 are in the second half of the token word, visited four cycles later
+        t.expire_at = probe_at[t.peer] + (j + 2) * SWEEP_CYCLES + 4 * (t.msn / 4);
+        t.action_at = t.expire_at + first + (i / variants) % span;
+        t.open_at = probe_at[t.peer] + j * SWEEP_CYCLES + 64;
+        if (t.action_at < last_action + spacing || t.expire_at < last_expire + spacing) begin
+          continue;
+        end
+        t.partner = -1;
+        if (partnered[t.variant]) begin
+          t.partner = clear_partner(t.peer, t.variant == 0);
+          if (t.partner < 0) begin
+            continue;
+          end
+        end
+        t.led = 0;
+        t.opened = 0;
+        t.prepared = !partnered[t.variant];
+        t.acted = 0;
+        t.followed = 0;
+        t.stage = 0;
+        t.stage_at = 0;
+        t.action_id = -1;
+        t.witness_id = -1;
+        t.witness_at = 0;
+        t.again_id = -1;
+        taken[t.peer] = 1;
+        last_action = t.action_at;
+        last_expire = t.expire_at;
+        trials.push_back(t);
+      end
+    end
+    if (trials.size() < variants * span) begin
+      abort($sformatf("tag clear: room for %0d trials of %0d", trials.size(), variants * span));
+    end
+  endtask
+
+  // The port takes nothing else in the 8 cycles before a lone descriptor, so that it meets an empty slice queue.
+  function automatic bit clear_port_quiet(int test);
+    foreach (trials[i]) begin
+      if (test != TEST_INIT && cycle >= trials[i].action_at - 8 && cycle <= trials[i].action_at) begin
+        return 0;
+      end
+      if (trials[i].witness_at > 0 && cycle >= trials[i].witness_at - 8 && cycle <= trials[i].witness_at) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  // Every descriptor but the lone ones waits in a backlog, which feeds the port one descriptor every other cycle
+  // while the port is quiet, so that no slice queue fills.
+  function automatic int clear_push(desc_t d);
+    int id;
+    id = next_id;
+    next_id++;
+    backlog.push_back(d);
+    backlog_id.push_back(id);
+    return id;
+  endfunction
+
+  function automatic void clear_feed(int test);
+    if (backlog.size() == 0 || cycle < backlog_fed + 2 || !clear_port_quiet(test)) begin
+      return;
+    end
+    desc_q.push_back(backlog.pop_front());
+    desc_id_q.push_back(backlog_id.pop_front());
+    backlog_fed = cycle;
+  endfunction
+
+  task automatic clear_run(input string what, input int test);
+    int pending;
+    longint deadline;
+    pending = trials.size();
+    deadline = cycle + 8 * SWEEP_CYCLES;
+    backlog_fed = 0;
+    while ((pending > 0 || backlog.size() > 0) && cycle < deadline) begin
+      foreach (trials[i]) begin
+        if (!trials[i].led && cycle >= trials[i].open_at - 150) begin
+          for (int n = 1; n < trials[i].msn; n++) begin
+            void'(clear_push(pkt(trials[i].peer, n + 1, n, 0, 64, 64)));
+          end
+          trials[i].led = 1;
+        end
+        if (!trials[i].opened && cycle >= trials[i].open_at && credit_count[trials[i].peer] >= trials[i].msn) begin
+          clear_open(test, i);
+          trials[i].opened = 1;
+        end
+        if (!trials[i].prepared && cycle >= trials[i].action_at - CLEAR_LEAD) begin
+          clear_prepare(test, i);
+          trials[i].prepared = 1;
+        end
+        if (!trials[i].acted && cycle >= trials[i].action_at - 1) begin
+          if (!trials[i].opened || !trials[i].prepared) begin
+            abort($sformatf("%s: trial %0d of peer %0d not set up before its action", what, i, trials[i].peer));
+          end
+          clear_act(test, i);
+          trials[i].acted = 1;
+        end
+        if (trials[i].witness_at > 0 && trials[i].witness_id < 0 && cycle >= trials[i].witness_at - 1) begin
+          trials[i].witness_id = push_desc(pkt(trials[i].partner, 3, 2, 0, 64, 64));
+        end
+        if (trials[i].acted && !trials[i].followed && (trials[i].witness_at == 0 || trials[i].witness_id >= 0) &&
+            clear_follow(test, i)) begin
+          trials[i].followed = 1;
+          pending--;
+        end
+      end
+      clear_feed(test);
+      tick();
+    end
+    if (pending > 0 || backlog.size() > 0) begin
+      abort($sformatf("%s: %0d trials did not finish", what, pending));
+    end
+  endtask
+
+  // Messages 1 to m - 1 have retired, and m waits with one packet. Except in the re-read trials, the seven
+  // messages after m complete behind it, each with its own length, and retire by re-reads after the clear.
+  task automatic clear_open(input int test, input int i);
+    int p;
+    int m;
+    p = trials[i].peer;
+    m = trials[i].msn;
+    case (test)
+      TEST_LATE: begin
+        void'(clear_push(pkt(p, m + 1, m, 0, 64, trials[i].variant == 0 ? 192 : 128)));
+        for (int k = 1; k < 8; k++) begin
+          void'(clear_push(pkt(p, m + 3 + k, m + k, 0, 64 * (k + 1), 64 * (k + 1))));
+        end
+      end
+      TEST_REREAD: begin
+        void'(clear_push(pkt(p, m + 1, m, 0, 64, 128)));
+      end
+      default: begin
+        void'(clear_push(pkt(p, m + 1, m, 0, 64, 128)));
+        for (int k = 1; k < 8; k++) begin
+          void'(clear_push(pkt(p, m + 1 + k, m + k, 0, 64 * (k + 1), 64 * (k + 1))));
+        end
+      end
+    endcase
+  endtask
+
+  task automatic clear_prepare(input int test, input int i);
+    int q;
+    q = trials[i].partner;
+    case (test)
+      TEST_INIT: begin
+        // old words: message 0 retired, messages 1 to 8 at 600 of 1000 bytes
+        void'(clear_push(pkt(q, 0, 0, 0, 64, 64)));
+        for (int m = 1; m <= 8; m++) begin
+          void'(clear_push(pkt(q, m, m, 0, 600, 1000)));
+        end
+      end
+      TEST_REREAD: begin
+        // message 0 waits for its second half, message 1 completes behind it
+        void'(clear_push(pkt(q, 0, 0, 0, 64, 128)));
+        void'(clear_push(pkt(q, 1, 1, 0, 320, 320)));
+      end
+      default: begin
+      end
+    endcase
+  endtask
+
+  task automatic clear_act(input int test, input int i);
+    int p;
+    int m;
+    int target;
+    p = trials[i].peer;
+    m = trials[i].msn;
+    case (test)
+      TEST_REOPEN: begin
+        if (trials[i].variant == REOPEN_DIRECT) begin
+          trials[i].action_id = push_desc(pkt(p, m + 9, m + 8, 0, 64, 128));
+        end else begin
+          trials[i].action_id = push_desc(pkt(p, m + 9, m + 9, 0, 640, 640));
+        end
+      end
+      TEST_LATE: begin
+        if (trials[i].variant == 0) begin
+          trials[i].action_id = push_desc(pkt(p, m + 3, m, 128, 64, 192));
+        end else begin
+          trials[i].action_id = push_desc(pkt(p, m + 3, m, 64, 64, 128));
+        end
+      end
+      TEST_INIT: begin
+        target = trials[i].variant == 0 ? p : trials[i].partner;
+        note_init(target, 16'h0100, 16'h0001);
+        axi_issue_write(REG_PEER_INIT, 32'(target), 4'hF, 0, 0, trials[i].action_id);
+      end
+      TEST_REREAD: begin
+        trials[i].action_id = push_desc(pkt(trials[i].partner, 2, 0, 64, 64, 128));
+      end
+      default: begin
+      end
+    endcase
+  endtask
+
+  // Packets that follow the action once its outcome is known; returns 1 when the trial has none left to send.
+  function automatic bit clear_follow(int test, int i);
+    int p;
+    int m;
+    int target;
+    p = trials[i].peer;
+    m = trials[i].msn;
+    case (test)
+      TEST_REOPEN: begin
+        // a packet ahead of the window is not marked, so the engine sends it again
+        if (!model.acked_at.exists(trials[i].action_id) ||
+            credit_count[p] < m + (trials[i].variant == REOPEN_DIRECT ? 1 : 2)) begin
+          return 0;
+        end
+        if (model.kind_of[trials[i].action_id] == KIND_NACK_ERR) begin
+          if (trials[i].variant == REOPEN_DIRECT) begin
+            trials[i].again_id = clear_push(pkt(p, m + 9, m + 8, 0, 64, 128));
+          end else begin
+            trials[i].again_id = clear_push(pkt(p, m + 9, m + 9, 0, 640, 640));
+          end
+        end
+        if (trials[i].variant != REOPEN_EXPIRE) begin
+          void'(clear_push(pkt(p, m + 10, m + 8, 64, 64, 128)));
+        end
+        if (trials[i].variant == REOPEN_GAP) begin
+          void'(clear_push(pkt(p, m + 11, m + 8, 0, 64, 128)));
+        end
+      end
+      TEST_LATE: begin
+        // m + 8 takes the slot with another length, its second half first
+        if (trials[i].stage == 0) begin
+          if (!model.acked_at.exists(trials[i].action_id) || find_cmp(p, m) < 0) begin
+            return 0;
+          end
+          void'(clear_push(pkt(p, m + 11, m + 8, 128, 128, 256)));
+          trials[i].stage = 1;
+          trials[i].stage_at = cycle;
+          return 0;
+        end
+        if (cycle < trials[i].stage_at + 100) begin
+          return 0;
+        end
+        if (find_cmp(p, m + 8) >= 0) begin
+          fail($sformatf("tag clear, late packet: peer %0d msn %0d completed on half its bytes", p, m + 8));
+        end
+        void'(clear_push(pkt(p, m + 12, m + 8, 0, 128, 256)));
+      end
+      TEST_INIT: begin
+        // the second halves of the new messages first; an old word would complete them
+        target = trials[i].variant == 0 ? p : trials[i].partner;
+        if (trials[i].stage == 0) begin
+          if (init_done_at[target].size() == 0) begin
+            return 0;
+          end
+          if (trials[i].variant == 0) begin
+            void'(clear_push(pkt(target, 16'h0100, 1, 64, 64, 128)));
+          end else begin
+            for (int m = 1; m <= 8; m++) begin
+              void'(clear_push(pkt(target, 16'h0100 + m - 1, m, 600, 400, 1000)));
+            end
+          end
+          trials[i].stage = 1;
+          trials[i].stage_at = cycle;
+          return 0;
+        end
+        if (cycle < trials[i].stage_at + 100) begin
+          return 0;
+        end
+        if (trials[i].variant == 0) begin
+          if (find_cmp_status(target, 1, 2'd0) >= 0) begin
+            fail($sformatf("tag clear, peer init: peer %0d new message 1 completed from the word of the old one",
+                           target));
+          end
+          void'(clear_push(pkt(target, 16'h0101, 1, 0, 64, 128)));
+        end else begin
+          for (int m = 1; m <= 8; m++) begin
+            if (find_cmp(target, m) >= 0) begin
+              fail($sformatf("tag clear, peer init: peer %0d new message %0d completed from the word of the old one",
+                             target, m));
+            end
+            void'(clear_push(pkt(target, 16'h0108 + m - 1, m, 0, 600, 1000)));
+          end
+        end
+      end
+      default: begin
+      end
+    endcase
+    return 1;
+  endfunction
+
+  function automatic string int_list(int values[$]);
+    string text;
+    text = "";
+    foreach (values[i]) begin
+      text = {text, i == 0 ? string'("") : string'(" "), $sformatf("%0d", values[i])};
+    end
+    return text;
+  endfunction
+
+  // The outcome of the trials must turn once along their offsets, from no to yes, with trials up to slack cycles
+  // apart in either order around the turn.
+  task automatic clear_turn(input string what, input int offsets[$], input bit outcomes[$], input int slack);
+    int low_yes;
+    int high_no;
+    string text;
+    low_yes = 100000;
+    high_no = -100000;
+    text = "";
+    foreach (offsets[i]) begin
+      if (outcomes[i] && offsets[i] < low_yes) begin
+        low_yes = offsets[i];
+      end
+      if (!outcomes[i] && offsets[i] > high_no) begin
+        high_no = offsets[i];
+      end
+      text = {text, i == 0 ? string'("") : string'(" "),
+              $sformatf("%0d:%s", offsets[i], outcomes[i] ? string'("yes") : string'("no"))};
+    end
+    $display("%s: %0d trials, no up to offset %0d, yes from %0d (%s)", what, offsets.size(), high_no, low_yes, text);
+    if (low_yes == 100000 || high_no == -100000) begin
+      fail($sformatf("%s: the offsets did not reach both outcomes (%s)", what, text));
+    end else if (high_no > low_yes + slack) begin
+      fail($sformatf("%s: the outcome does not turn once along the offsets (%s)", what, text));
+    end
+  endtask
+
+  // A lone descriptor gets its ack 9 cycles after it was taken, one cycle later for each cycle in which a tag
+  // clear held issue, and one more for each packet ack of another slice that went out first. A lone expired
+  // retirement holds issue for at most CLEAR_HOLD cycles. At least one of the descriptors must have met a hold,
+  // or the offsets missed the clears.
+  task automatic clear_latency(input string what, input int ids[$]);
+    int worst;
+    int held;
+    int hold;
+    longint taken;
+    longint acked;
+    worst = 0;
+    held = 0;
+    foreach (ids[k]) begin
+      wait_acked(ids[k]);
+      taken = model.accepted_at[ids[k]];
+      acked = model.acked_at[ids[k]];
+      hold = int'(acked - taken) - 9;
+      foreach (model.acked_at[id]) begin
+        if (id != ids[k] && model.acked_at[id] >= taken + 9 && model.acked_at[id] < acked) begin
+          hold--;
+        end
+      end
+      if (hold > worst) begin
+        worst = hold;
+      end
+      if (hold > 0) begin
+        held++;
+      end
+    end
+    $display("%s: %0d of %0d lone descriptors held, for at most %0d cycles", what, held, ids.size(), worst);
+    if (worst > CLEAR_HOLD) begin
+      fail($sformatf("%s: a lone descriptor was held %0d cycles, more than %0d", what, worst, CLEAR_HOLD));
+    end
+    if (held == 0) begin
+      fail($sformatf("%s: no lone descriptor met the issue hold of a clear", what));
+    end
+  endtask
+
+  // CLEAR AND THE NEXT MESSAGE OF THE SLOT
+  // A packet of m + 8, the next message of the slot, in the cycles around the return of the credit of m. Judged
+  // before the head has passed m it is ahead of the window, and after that it opens m + 8 on the cleared word.
+  // In the gap-rule test a packet of m + 9 opens m + 8 instead, once the head has also passed m + 1, and m + 8
+  // then completes from later packets or expires with no packet, after which m + 16 takes the slot for the third
+  // time.
+  task automatic clear_reopen_sweep(input bit gap);
+    int peers[$];
+    int offsets[$];
+    bit outcomes[$];
+    int actions[$];
+    int early;
+    string what;
+    what = gap ? "tag clear, next message of the slot opened by the gap rule" :
+                 "tag clear, next message of the slot opened by its packet";
+    clear_probe(peers);
+    clear_schedule(peers, gap ? 2 : 1, -16, 16, 28, 4'b0000, 1);
+    foreach (trials[i]) begin
+      trials[i].variant = gap ? trials[i].variant + REOPEN_GAP : REOPEN_DIRECT;
+    end
+    clear_run(what, TEST_REOPEN);
+
+    // an ACK taken before the credit of the last message that has to leave the window is the earliest reopening
+    early = 0;
+    foreach (trials[i]) begin
+      int p;
+      int m;
+      int kind;
+      p = trials[i].peer;
+      m = trials[i].msn;
+      kind = model.kind_of[trials[i].action_id];
+      actions.push_back(trials[i].action_id);
+      offsets.push_back(int'(model.accepted_at[trials[i].action_id] - trials[i].expire_at));
+      outcomes.push_back(kind == KIND_ACK);
+      if (kind == KIND_ACK && model.accepted_at[trials[i].action_id] < credit_cycle[p][gap ? m + 1 : m]) begin
+        early++;
+      end
+      if (kind != KIND_ACK && kind != KIND_NACK_ERR) begin
+        fail($sformatf("%s: peer %0d got %s for the first packet after msn %0d", what, p, kind_name(kind), m));
+      end
+      if (trials[i].again_id >= 0) begin
+        expect_kind(trials[i].again_id, KIND_ACK, $sformatf("%s, packet sent again after the credit", what));
+      end
+      expect_cmp(p, m, 0, 2'd1, 0, $sformatf("%s, expired message", what));
+      for (int k = 1; k < 8; k++) begin
+        expect_cmp(p, m + k, 64 * (k + 1), 2'd0, 300, $sformatf("%s, messages behind the expired one", what));
+      end
+    end
+    foreach (trials[i]) begin
+      int m;
+      m = trials[i].msn;
+      if (trials[i].variant != REOPEN_EXPIRE) begin
+        expect_cmp(trials[i].peer, m + 8, 128, 2'd0, 300, $sformatf("%s, next message of the slot", what));
+      end
+      if (trials[i].variant == REOPEN_GAP) begin
+        expect_cmp(trials[i].peer, m + 9, 640, 2'd0, 100, $sformatf("%s, message that opened it", what));
+      end
+    end
+
+    // m + 8 expires in its turn, and m + 16 opens the slot a third time
+    foreach (trials[i]) begin
+      int m;
+      int id;
+      m = trials[i].msn;
+      if (trials[i].variant != REOPEN_EXPIRE) begin
+        continue;
+      end
+      for (int k = 10; k < 16; k++) begin
+        send_paced(trials[i].peer, pkt(trials[i].peer, m + k + 1, m + k, 0, 64, 64), id);
+      end
+    end
+    foreach (trials[i]) begin
+      int p;
+      int m;
+      int id;
+      p = trials[i].peer;
+      m = trials[i].msn;
+      if (trials[i].variant != REOPEN_EXPIRE) begin
+        continue;
+      end
+      expect_cmp(p, m + 8, 0, 2'd1, 3 * SWEEP_CYCLES, $sformatf("%s, next message of the slot without a packet", what));
+      send_paced(p, pkt(p, m + 18, m + 16, 64, 64, 192), id);
+      void'(push_desc(pkt(p, m + 17, m + 16, 0, 64, 192)));
+      void'(push_desc(pkt(p, m + 19, m + 16, 128, 64, 192)));
+    end
+    foreach (trials[i]) begin
+      if (trials[i].variant == REOPEN_EXPIRE) begin
+        expect_cmp(trials[i].peer, trials[i].msn + 16, 192, 2'd0, 300, $sformatf("%s, third message of the slot",
+                                                                                 what));
+      end
+    end
+
+    clear_turn($sformatf("%s: ACK by offset from the expiry", what), offsets, outcomes, 2);
+    clear_latency(what, actions);
+    $display("%s: %0d packets taken before the credit were ACK", what, early);
+    if (early == 0) begin
+      // the head moves in the cycle in which the credit is queued
+      fail($sformatf("%s: no packet taken before the credit came back was in the window", what));
+    end
+    quiesce(what);
+    check_registers(what);
+  endtask
+
+  task automatic test_clear_reopen();
+    clear_reopen_sweep(0);
+  endtask
+
+  task automatic test_clear_gap();
+    clear_reopen_sweep(1);
+  endtask
+
+  // LATE PACKET OF THE EXPIRED MESSAGE
+  // The last packet of m arrives around its retirement. In variant 0 its middle packet is lost, so the late one
+  // cannot complete it. In variant 1 the late packet completes it, and whichever of the packet and the expire
+  // reaches the window first decides. Then m + 8 takes the slot with another length.
+  task automatic test_clear_late();
+    int peers[$];
+    int offsets[2][$];
+    bit outcomes[2][$];
+    int actions[$];
+    clear_probe(peers);
+    clear_schedule(peers, 2, -30, 32, 16, 4'b0000, 1);
+    clear_run("tag clear, late packet", TEST_LATE);
+
+    foreach (trials[i]) begin
+      int p;
+      int m;
+      int index;
+      p = trials[i].peer;
+      m = trials[i].msn;
+      index = find_cmp(p, m);
+      actions.push_back(trials[i].action_id);
+      offsets[trials[i].variant].push_back(int'(model.accepted_at[trials[i].action_id] - trials[i].expire_at));
+      if (trials[i].variant == 0) begin
+        outcomes[0].push_back(model.kind_of[trials[i].action_id] == KIND_DUP);
+        if (cmp_log[index].status != 2'd1) begin
+          fail($sformatf("tag clear, late packet: peer %0d msn %0d retired with status %0d with a packet missing",
+                         p, m, cmp_log[index].status));
+        end
+      end else begin
+        outcomes[1].push_back(cmp_log[index].status == 2'd1);
+      end
+      for (int k = 1; k < 8; k++) begin
+        expect_cmp(p, m + k, 64 * (k + 1), 2'd0, 300, "tag clear, late packet, messages behind the late one");
+      end
+    end
+    foreach (trials[i]) begin
+      expect_cmp(trials[i].peer, trials[i].msn + 8, 256, 2'd0, 300, "tag clear, late packet, next message of the slot");
+    end
+    clear_turn("tag clear, late packet that cannot complete: DUP by offset from the expiry", offsets[0],
+               outcomes[0], 2);
+    clear_turn("tag clear, late completing packet: expired by offset from the expiry", offsets[1], outcomes[1], 2);
+    clear_latency("tag clear, late packet", actions);
+    quiesce("tag clear, late packet");
+    check_registers("tag clear, late packet");
+  endtask
+
+  // PEER INIT AND A WAITING CLEAR
+  // A peer init around the expiry of message 1. In variant 0 it is the peer's own, with head 1, and either the
+  // expired message retires first (completion and credit before INIT_DONE) or the init drops it. In variant 1 it
+  // is the init of another peer of the slice, and a clear of a retirement that commits just after the init has
+  // issued waits for its writes. Packets of the new message 1, or of the other peer's new messages 1 to 8, that
+  // an old word would complete must not complete them.
+  task automatic test_clear_init();
+    int peers[$];
+    int offsets[$];
+    bit outcomes[$];
+    clear_probe(peers);
+    reg_write(REG_PEER_INIT_ARG, {16'h0001, 16'h0100});
+    clear_schedule(peers, 2, -34, 24, 32, 4'b0010, 0);
+    clear_run("tag clear, peer init", TEST_INIT);
+
+    foreach (trials[i]) begin
+      int p;
+      int index;
+      p = trials[i].peer;
+      if (trials[i].variant == 0) begin
+        // the old message 1 retired only if it committed before the init reached the window
+        offsets.push_back(int'(axi_done_cycle[trials[i].action_id] - trials[i].expire_at));
+        outcomes.push_back(find_cmp_status(p, 1, 2'd1) >= 0);
+        expect_complete(p, 1, 128, 300, "tag clear, peer init, new message 1");
+      end else begin
+        index = find_cmp(p, 1);
+        if (index < 0 || cmp_log[index].status != 2'd1) begin
+          fail($sformatf("tag clear, peer init: peer %0d message 1 did not expire beside the init of peer %0d", p,
+                         trials[i].partner));
+        end
+        for (int m = 2; m <= 8; m++) begin
+          expect_cmp(p, m, 64 * m, 2'd0, 300, "tag clear, peer init of another peer, messages behind");
+        end
+        for (int m = 1; m <= 8; m++) begin
+          expect_cmp(trials[i].partner, m, 1000, 2'd0, 300, "tag clear, peer init of another peer, new messages");
+        end
+      end
+    end
+    clear_turn("tag clear, own peer init: old message 1 retired, by offset of the init answer from the expiry",
+               offsets, outcomes, 2);
+    quiesce("tag clear, peer init");
+    check_registers("tag clear, peer init");
+  endtask
+
+  // RE-READ AND CLEAR
+  // A partner of the same slice completes message 0 at its head at an offset from the expiry of message 1 of the
+  // trial peer, so that its message 1, which completed behind, retires by a re-read just before, with or just
+  // after the expiry. The re-read then goes ahead of the clear on the same bank (variant 0) or runs beside it on
+  // the other bank (variant 1). A packet of the partner's message 2 right after the action shows the issue hold.
+  task automatic test_clear_reread();
+    int peers[$];
+    int gaps[2][$];
+    int lone[$];
+    clear_probe(peers);
+    clear_schedule(peers, 2, -28, 24, 16, 4'b0011, 0);
+    foreach (trials[i]) begin
+      trials[i].witness_at = trials[i].action_at + CLEAR_WITNESS;
+    end
+    clear_run("tag clear, re-read", TEST_REREAD);
+
+    foreach (trials[i]) begin
+      int p;
+      int q;
+      int expired;
+      int reread;
+      p = trials[i].peer;
+      q = trials[i].partner;
+      expect_cmp(q, 0, 128, 2'd0, 300, "tag clear, re-read, partner message 0");
+      expect_cmp(q, 1, 320, 2'd0, 300, "tag clear, re-read, partner message 1");
+      expect_cmp(q, 2, 64, 2'd0, 300, "tag clear, re-read, partner message 2");
+      expect_cmp(p, 1, 0, 2'd1, 300, "tag clear, re-read, expired message");
+      lone.push_back(trials[i].action_id);
+      lone.push_back(trials[i].witness_id);
+      expired = find_cmp(p, 1);
+      reread = find_cmp(q, 1);
+      if (expired >= 0 && reread >= 0) begin
+        gaps[trials[i].variant].push_back(int'(cmp_log[reread].cycle - cmp_log[expired].cycle));
+      end
+    end
+    // one bank serves one of them at a time; on two banks they may go together and commit a cycle apart
+    for (int v = 0; v < 2; v++) begin
+      int earlier;
+      int later;
+      earlier = 0;
+      later = 0;
+      foreach (gaps[v][k]) begin
+        if (gaps[v][k] >= -2 + v && gaps[v][k] < 0) begin
+          earlier++;
+        end
+        if (gaps[v][k] > 0 && gaps[v][k] <= 2 - v) begin
+          later++;
+        end
+      end
+      $display("tag clear, re-read on the %s bank: re-read completion less expired completion %s",
+               v == 0 ? string'("same") : string'("other"), int_list(gaps[v]));
+      if (earlier == 0 || later == 0) begin
+        fail($sformatf("tag clear, re-read on the %s bank: no re-read within %0d cycles of the clear on both sides",
+                       v == 0 ? string'("same") : string'("other"), 2 - v));
+      end
+    end
+    clear_latency("tag clear, re-read", lone);
+    quiesce("tag clear, re-read");
+    check_registers("tag clear, re-read");
+  endtask
+
+  // CORE RESET WITH CLEARS WAITING
+  // Peers with an even local number open seven slots by the gap rule, which expire within one sweep, while the
+  // others keep the banks busy with new messages. A core reset in the middle drops every clear still waiting.
+  // After it, each peer opens two slots, one in each bank, with the second half of a message first, and neither
+  // may complete before its first half arrives.
+  task automatic test_clear_reset();
+    cmp_permille = 1000;
+    credit_permille = 1000;
+    for (int round = 0; round < 3; round++) begin
+      if (round > 0) begin
+        core_reset(8);
+        wait_core_up();
+        tick(4);
+      end
+      reg_write(REG_TIMEOUT, 32'd1);
+      reg_write(REG_RETRIES, 32'd0);
+      for (int p = 0; p < 256; p++) begin
+        traffic.enabled[p] = local_of(p) % 2 == 1;
+      end
+      // An expire can sit in the full event queue long after its visit and still find a message waiting that
+      // has since taken a packet, which the reference model does not allow for. One packet a message avoids it.
+      traffic.max_packets = 1;
+      gen_on = 1;
+      for (int p = 0; p < 256; p++) begin
+        if (local_of(p) % 2 == 0) begin
+          void'(push_desc(pkt(p, 0, 7, 0, 64, 64)));
+        end
+      end
+      wait_sent();
+      tick(SWEEP_CYCLES / 2 + 100 * round + rng.below(100));
+      $display("tag clear, core reset %0d at cycle %0d after %0d completions", round, cycle, cmp_log.size());
+      gen_on = 0;
+      core_reset(8);
+      wait_core_up();
+      tick(4);
+      for (int p = 0; p < 256; p++) begin
+        traffic.enabled[p] = 1;
+      end
+      traffic.max_packets = 4;
+
+      for (int p = 0; p < 256; p++) begin
+        void'(push_desc(pkt(p, 0, 0, 64, 64, 128)));
+        void'(push_desc(pkt(p, 1, 4, 64, 64, 128)));
+        for (int m = 1; m < 4; m++) begin
+          void'(push_desc(pkt(p, m + 1, m, 0, 64, 64)));
+        end
+      end
+      wait_sent();
+      tick(64);
+      for (int p = 0; p < 256; p++) begin
+        if (find_cmp(p, 0) >= 0 || find_cmp(p, 4) >= 0) begin
+          fail($sformatf("tag clear, core reset: peer %0d completed a message from half its bytes", p));
+        end
+        void'(push_desc(pkt(p, 5, 0, 0, 64, 128)));
+        void'(push_desc(pkt(p, 6, 4, 0, 64, 128)));
+      end
+      wait_sent();
+      for (int p = 0; p < 256; p++) begin
+        expect_cmp(p, 0, 128, 2'd0, 300, "tag clear, core reset, message 0");
+        expect_cmp(p, 4, 128, 2'd0, 300, "tag clear, core reset, message 4");
+      end
+      quiesce("tag clear, core reset");
+      check_registers("tag clear, core reset");
+    end
+  endtask
+
+  // TAG ALIAS
+  // Slot 0 of peer 3 expires without a packet 8,192 times in a row after message 0 left a word with 64 of 128
+  // bytes, so message 65,536 (MSN 0) comes back to a word whose tag equals its MSN. Its one packet covers the
+  // other half, and it must time out and expire rather than complete.
+  localparam int ALIAS_ROUNDS = 8192;
+
+  task automatic test_tag_alias();
+    int peer;
+    int id;
+    peer = 3;
+    reg_write(REG_TIMEOUT, 32'd1);
+    reg_write(REG_RETRIES, 32'd0);
+    id = push_desc(pkt(peer, 0, 0, 0, 64, 128));
+    expect_kind(id, KIND_ACK, "tag alias, message 0");
+    expect_cmp(peer, 0, 0, 2'd1, 3 * SWEEP_CYCLES, "tag alias, message 0");
+    for (int k = 0; k < ALIAS_ROUNDS; k++) begin
+      cmp_log.delete();
+      for (int m = 1; m < 8; m++) begin
+        void'(push_desc(pkt(peer, 7 * k + m, 8 * k + m, 0, 64, 64)));
+      end
+      expect_cmp(peer, 16'(8 * k + 7), 64, 2'd0, 3 * SWEEP_CYCLES, "tag alias, round");
+      if (k > 0) begin
+        expect_cmp(peer, 16'(8 * k), 0, 2'd1, 0, "tag alias, slot 0 opened by the gap rule");
+      end
+      if (model.errors > 0) begin
+        abort($sformatf("tag alias: stopped in round %0d", k));
+      end
+      if ((k + 1) % 1000 == 0) begin
+        $display("tag alias: round %0d of %0d done at cycle %0d", k + 1, ALIAS_ROUNDS, cycle);
+      end
+    end
+
+    id = push_desc(pkt(peer, 7 * ALIAS_ROUNDS + 1, 0, 64, 64, 128));
+    expect_kind(id, KIND_ACK, "tag alias, message 65,536");
+    expect_cmp(peer, 0, 0, 2'd1, 3 * SWEEP_CYCLES, "tag alias, message 65,536");
+    quiesce("tag alias");
+    check_registers("tag alias");
+  endtask
+
 
   // MAIN
   initial begin
@@ -4518,6 +5391,13 @@
       "init_base":   test_init_base();
       "expire_rows": test_expire_rows();
       "init_reread": test_init_reread();
+      "clear_reopen": test_clear_reopen();
+      "clear_gap":   test_clear_gap();
+      "clear_late":  test_clear_late();
+      "clear_init":  test_clear_init();
+      "clear_reread": test_clear_reread();
+      "clear_reset": test_clear_reset();
+      "tag_alias":   test_tag_alias();
       default:       fail($sformatf("unknown test %s", name));
     endcase
   endtask
