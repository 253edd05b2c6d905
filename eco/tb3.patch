diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -48,7 +48,7 @@
       "+test=expire_race,clear_late,clear_reread",
       "+test=peer_init,init_base,clear_init,clear_init_hold",
       "+test=window,window_spacing,coverage_carry",
-      "+test=backpressure,retire_fairness",
+      "+test=backpressure,retire_fairness,reread_turn",
       "+test=errors,length_check,credit_caps",
       "+test=axi",
       "+test=models,init_reread",
diff -ruN a/designs/rsm_slice.json b/designs/rsm_slice.json
--- a/designs/rsm_slice.json
+++ b/designs/rsm_slice.json
@@ -50,7 +50,7 @@
       "+test=expire_race,clear_late,clear_reread",
       "+test=peer_init,init_base,clear_init,clear_init_hold",
       "+test=window,window_spacing,coverage_carry",
-      "+test=backpressure,retire_fairness",
+      "+test=backpressure,retire_fairness,reread_turn",
       "+test=errors,length_check,credit_caps",
       "+test=axi",
       "+test=models,init_reread",
diff -ruN a/tb/rsm_ref_model.sv b/tb/rsm_ref_model.sv
--- a/tb/rsm_ref_model.sv
+++ b/tb/rsm_ref_model.sv
@@ -196,6 +196,7 @@
     int        errors;
     int        printed;
     longint    first_error_cycle;
+    string     first_error;
     longint    now;
 
     function new();
@@ -213,6 +214,7 @@
       errors++;
       if (errors == 1) begin
         first_error_cycle = now;
+        first_error = text;
       end
       if (printed < 40) begin
         printed++;
diff -ruN a/tb/rsm_tb.sv b/tb/rsm_tb.sv
--- a/tb/rsm_tb.sv
+++ b/tb/rsm_tb.sv
@@ -238,7 +238,8 @@
     if (model.errors == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL: %0d errors, the first at cycle %0d", model.errors, model.first_error_cycle);
+      $display("BENCH FAIL: %0d errors, the first at cycle %0d: %s", model.errors, model.first_error_cycle,
+               model.first_error);
       $error("bench failed");
     end
     $finish;
@@ -996,7 +997,8 @@
       "peer_init":    return 40000;
       "backpressure": return 40000;
       "credit_caps":  return 160000;
-      "retire_fairness": return 60000;
+      "retire_fairness": return 90000;
+      "reread_turn":  return 60000;
       "clear_reopen": return 40000;
       "clear_gap":    return 40000;
       "tag_alias":    return 12000000;
@@ -3108,12 +3110,21 @@
   localparam int FAIR_OPEN = 4;
   localparam int FAIR_ROUNDS = 480;
   localparam int FAIR_HOGS = 6;
-  localparam int FAIR_WAIT = 400;
+  localparam int FAIR_WAIT = 149;     // Interface, section Re-read slot turn
+  localparam int FAIR_VICTIM = 21;     // waits in the second re-read slot
+  localparam int FAIR_TRAILER = 0;     // completes after it
+  localparam int FAIR_PULSE = 8;
+
+  int fair_sent[int];                  // descriptor of each message, by peer * 65536 + msn
+  int fair_wait[int];
+
+  function automatic int reread_bank(int peer, bit [15:0] msn);
+    return int'(msn[2]) ^ (local_of(peer) & 1);
+  endfunction
 
   task automatic test_retire_fairness();
     bit [15:0] next_psn[256];
     bit [15:0] next_msn[256];
-    int        sent_id[int];
     int        start;
     int        worst;
     int        worst_peer;
@@ -3127,6 +3138,7 @@
     end
     quiesce("retirement fairness", 64);
     cmp_log.delete();
+    fair_sent.delete();
     for (int p = 0; p < 256; p++) begin
       next_psn[p] = model.peers[p].base;
       next_msn[p] = model.peers[p].head;
@@ -3147,7 +3159,7 @@
             int p;
             p = peer_of(hog_slice, 64 - FAIR_HOGS + (round + h) % FAIR_HOGS);
             if (!may_send(p, next_msn[p] - 16'd1)) begin
-              sent_id[p * 65536 + int'(next_msn[p])] = push_desc(pkt(p, next_psn[p], next_msn[p], 0, 64, 64));
+              fair_sent[p * 65536 + int'(next_msn[p])] = push_desc(pkt(p, next_psn[p], next_msn[p], 0, 64, 64));
               next_psn[p]++;
               next_msn[p]++;
               break;
@@ -3158,7 +3170,7 @@
             int p;
             p = (start + k) % 256;
             if (local_of(p) < 64 - FAIR_HOGS && may_send(p, next_msn[p])) begin
-              sent_id[p * 65536 + int'(next_msn[p])] = push_desc(pkt(p, next_psn[p], next_msn[p], 0, 64, 64));
+              fair_sent[p * 65536 + int'(next_msn[p])] = push_desc(pkt(p, next_psn[p], next_msn[p], 0, 64, 64));
               next_psn[p]++;
               next_msn[p]++;
               start = p + 1;
@@ -3173,10 +3185,25 @@
     tick(8);
     quiesce("retirement fairness");
 
-    // waits, slice by slice in retirement order
     worst = 0;
     worst_peer = -1;
     worst_cycles = 0;
+    fair_measure("retirement fairness", worst, worst_peer, worst_cycles);
+    fair_second_slot(worst, worst_peer, worst_cycles);
+
+    $display("retirement fairness: worst wait %0d retirements of its slice (peer %0d), %0d cycles", worst, worst_peer,
+             worst_cycles);
+    if (worst > FAIR_WAIT) begin
+      fail($sformatf("retirement fairness: peer %0d waited %0d retirements of its slice with its head complete, limit %0d",
+                     worst_peer, worst, FAIR_WAIT));
+    end
+    $display("FIGURE retire_wait_retirements %0d", worst);
+    $display("FIGURE retire_wait_cycles %0d", worst_cycles);
+  endtask
+
+  // Waits of the messages in cmp_log, slice by slice in retirement order.
+  task automatic fair_measure(input string what, inout int worst, inout int worst_peer, inout longint worst_cycles);
+    fair_wait.delete();
     for (int sl = 0; sl < 4; sl++) begin
       longint retired[$];
       int     peer_worst[256];
@@ -3204,12 +3231,11 @@
         end
         at = cmp_log[i].cycle - ((cmp_log[i].cycle - model.stamp_high - longint'(cmp_log[i].stamp)) % 65536 + 65536)
              % 65536;
-        if (!sent_id.exists(key)) begin
-          fail($sformatf("retirement fairness: completion of peer %0d msn %0d that the test did not send", p,
-                         cmp_log[i].msn));
+        if (!fair_sent.exists(key)) begin
+          fail($sformatf("%s: completion of peer %0d msn %0d that the test did not send", what, p, cmp_log[i].msn));
           continue;
         end
-        ready = model.accepted_at[sent_id[key]];
+        ready = model.accepted_at[fair_sent[key]];
         if (last_retired[p] > ready) begin
           ready = last_retired[p];
         end
@@ -3227,6 +3253,7 @@
         wait_count = retired.size() - low;
         retired.push_back(at);
         last_retired[p] = at;
+        fair_wait[key] = wait_count;
         if (wait_count > peer_worst[p]) begin
           peer_worst[p] = wait_count;
         end
@@ -3246,17 +3273,481 @@
           under_half++;
         end
       end
-      $display("retirement fairness: slice %0d, %0d retirements, worst wait %0d retirements, %0d peers at %0d or less",
-               sl, retired.size(), slice_worst, under_half, FAIR_WAIT / 2);
+      $display("%s: slice %0d, %0d retirements, worst wait %0d retirements, %0d peers at %0d or less", what, sl,
+               retired.size(), slice_worst, under_half, FAIR_WAIT / 2);
     end
-    $display("retirement fairness: worst wait %0d retirements of its slice (peer %0d), %0d cycles", worst, worst_peer,
-             worst_cycles);
-    if (worst > FAIR_WAIT) begin
-      fail($sformatf("retirement fairness: peer %0d waited %0d retirements of its slice with its head complete, limit %0d",
-                     worst_peer, worst, FAIR_WAIT));
+  endtask
+
+  // SECOND RE-READ SLOT
+  // Every peer of a slice but two retires one message of coverage bank 1 into the FIFO with cmp_ready low,
+  // then completes four of bank 0, which pile up behind the full FIFO and pass through re-read slot 0. Peer
+  // FAIR_VICTIM then completes one message of bank 1, and FAIR_TRAILER one more after it, so the waiting
+  // message is not the latest completion and takes re-read slot 1. cmp_ready opens for one cycle in every
+  // FAIR_PULSE, which gives each slice room for one retirement at a time, and slot 0 is ready again before
+  // every opening.
+  task automatic fair_second_slot(inout int worst, inout int worst_peer, inout longint worst_cycles);
+    bit [15:0] next_psn[256];
+    bit [15:0] next_msn[256];
+    int        total;
+    longint    deadline;
+
+    for (int p = 0; p < 256; p++) begin
+      next_psn[p] = model.peers[p].base;
+      next_msn[p] = model.peers[p].head;
     end
-    $display("FIGURE retire_wait_retirements %0d", worst);
-    $display("FIGURE retire_wait_cycles %0d", worst_cycles);
+
+    // heads to a bank 1 message followed by four of bank 0, and the waiting peer's to bank 1
+    cmp_permille = 1000;
+    for (int p = 0; p < 256; p++) begin
+      while (local_of(p) == FAIR_VICTIM ? reread_bank(p, next_msn[p]) != 1 :
+             next_msn[p][1:0] != 2'd3 || reread_bank(p, next_msn[p]) != 1) begin
+        void'(push_desc(pkt(p, next_psn[p], next_msn[p], 0, 64, 64)));
+        next_psn[p]++;
+        next_msn[p]++;
+      end
+    end
+    wait_sent();
+    quiesce("retirement fairness, second slot", 64);
+    cmp_log.delete();
+    fair_sent.delete();
+
+    // bank 1, into the FIFO
+    cmp_permille = 0;
+    for (int l = 0; l < 64; l++) begin
+      for (int sl = 0; sl < 4; sl++) begin
+        int p;
+        p = peer_of(sl, l);
+        if (l != FAIR_VICTIM) begin
+          fair_sent[p * 65536 + int'(next_msn[p])] = push_desc(pkt(p, next_psn[p], next_msn[p], 0, 64, 64));
+          next_psn[p]++;
+          next_msn[p]++;
+        end
+      end
+    end
+    wait_sent();
+    tick(200);
+
+    // bank 0, piled up
+    for (int m = 0; m < 4; m++) begin
+      for (int l = 0; l < 64; l++) begin
+        for (int sl = 0; sl < 4; sl++) begin
+          int p;
+          p = peer_of(sl, l);
+          if (l != FAIR_VICTIM && !(l == FAIR_TRAILER && m == 3)) begin
+            fair_sent[p * 65536 + int'(next_msn[p])] = push_desc(pkt(p, next_psn[p], next_msn[p], 0, 64, 64));
+            next_psn[p]++;
+            next_msn[p]++;
+          end
+        end
+      end
+    end
+    wait_sent();
+    tick(200);
+
+    // the waiting message, then one completion behind it
+    for (int sl = 0; sl < 4; sl++) begin
+      int p;
+      p = peer_of(sl, FAIR_VICTIM);
+      fair_sent[p * 65536 + int'(next_msn[p])] = push_desc(pkt(p, next_psn[p], next_msn[p], 0, 64, 64));
+      next_psn[p]++;
+      next_msn[p]++;
+    end
+    for (int sl = 0; sl < 4; sl++) begin
+      int p;
+      p = peer_of(sl, FAIR_TRAILER);
+      fair_sent[p * 65536 + int'(next_msn[p])] = push_desc(pkt(p, next_psn[p], next_msn[p], 0, 64, 64));
+      next_psn[p]++;
+      next_msn[p]++;
+    end
+    wait_sent();
+    tick(100);
+
+    // one opening at a time
+    total = fair_sent.num();
+    deadline = cycle + 4 * FAIR_PULSE * total;
+    while (cmp_log.size() < total && cycle < deadline) begin
+      cmp_permille = 1000;
+      tick();
+      cmp_permille = 0;
+      tick(FAIR_PULSE - 1);
+    end
+    cmp_permille = 1000;
+    if (cmp_log.size() != total) begin
+      fail($sformatf("retirement fairness, second slot: %0d completions, expected %0d", cmp_log.size(), total));
+    end
+    quiesce("retirement fairness, second slot");
+
+    fair_measure("retirement fairness, second slot", worst, worst_peer, worst_cycles);
+    for (int sl = 0; sl < 4; sl++) begin
+      int p;
+      int key;
+      p = peer_of(sl, FAIR_VICTIM);
+      key = p * 65536 + int'(next_msn[p] - 16'd1);
+      $display("retirement fairness, second slot: slice %0d, peer %0d waited %0d retirements", sl, p,
+               fair_wait.exists(key) ? fair_wait[key] : -1);
+    end
+  endtask
+
+  // RE-READ SLOT TURN
+  // One slice. Without room, the retirement FIFO is full and cmp_ready opens for one completion at a time:
+  // a message completes at its peer's head and waits in the held register with its record in hand until a
+  // message completes behind the open head of a marker peer, which sends it to the re-read slot of its bank.
+  // Each opening then commits one slot. Slot 0 goes first when both have their data, and while the turn is 1
+  // and slot 1 holds its length, slot 0 sends no read, so slot 1 goes first after all.
+  // With room, a message completes behind its peer's open head and is released when that head completes, so
+  // the two slots fill in the order of the releases. Filler packets of long messages after the releases delay
+  // the first re-read, and each pattern runs once with the turn at each slot. A slot that has its data with
+  // room commits at once, so the order must not depend on the turn.
+  localparam int TURN_SLICE = 2;
+  localparam int TURN_CASES = 32;      // locals 0 to 31 complete the messages under test
+  localparam int TURN_FILL = 32;       // locals 32 to 55 fill the FIFO
+  localparam int TURN_MARKERS = 56;    // locals 56 to 59 hold an open head
+  localparam int TURN_FILLERS = 60;    // locals 60 and 61 send filler packets
+  localparam int TURN_FILLER_LEN = 64000;
+
+  bit [15:0] turn_psn[256];
+  bit [15:0] turn_msn[256];
+  int        turn_sent[256];
+  int        turn_credits[256];
+  int        turn_markers;
+  int        turn_filler_count[2];
+
+  function automatic bit turn_idle(int peer);
+    return credit_count[peer] - turn_credits[peer] == turn_sent[peer];
+  endfunction
+
+  function automatic int turn_send(int peer, int offset, int length, int msg_len);
+    int id;
+    id = push_desc(pkt(peer, turn_psn[peer], turn_msn[peer], offset, length, msg_len));
+    turn_psn[peer]++;
+    return id;
+  endfunction
+
+  function automatic int slice_credits();
+    int total;
+    total = 0;
+    for (int l = 0; l < 64; l++) begin
+      total += credit_count[peer_of(TURN_SLICE, l)];
+    end
+    return total;
+  endfunction
+
+  // an idle case peer whose message at head + ahead is in the bank
+  function automatic int turn_peer(int bank, int ahead, bit taken[256]);
+    for (int l = 0; l < TURN_CASES; l++) begin
+      int p;
+      p = peer_of(TURN_SLICE, l);
+      if (!taken[p] && turn_idle(p) && reread_bank(p, turn_msn[p] + 16'(ahead)) == bank) begin
+        return p;
+      end
+    end
+    return -1;
+  endfunction
+
+  // a message complete behind a marker's open head
+  task automatic turn_marker();
+    int p;
+    if (turn_markers >= 4 * 7) begin
+      abort("re-read turn: no marker message left");
+    end
+    p = peer_of(TURN_SLICE, TURN_MARKERS + turn_markers / 7);
+    turn_msn[p] = model.peers[p].head + 16'(1 + turn_markers % 7);
+    void'(turn_send(p, 0, 64, 64));
+    turn_markers++;
+  endtask
+
+  // one completion leaves the port, which gives the slice room for one retirement
+  task automatic turn_open(output int peer);
+    int earlier[64];
+    int total;
+    longint deadline;
+    for (int l = 0; l < 64; l++) begin
+      earlier[l] = credit_count[peer_of(TURN_SLICE, l)];
+    end
+    total = slice_credits();
+    cmp_permille = 1000;
+    tick();
+    cmp_permille = 0;
+    deadline = cycle + 200;
+    while (slice_credits() == total && cycle < deadline) begin
+      tick();
+    end
+    tick(20);
+    if (slice_credits() != total + 1) begin
+      abort($sformatf("re-read turn: %0d retirements for one opening", slice_credits() - total));
+    end
+    peer = -1;
+    for (int l = 0; l < 64; l++) begin
+      if (credit_count[peer_of(TURN_SLICE, l)] != earlier[l]) begin
+        peer = peer_of(TURN_SLICE, l);
+      end
+    end
+  endtask
+
+  // The FIFO and the top's queue are filled one message at a time, each retired from the held register. The
+  // first one left over goes with one opening, so no slot has committed since the reset.
+  task automatic turn_fill();
+    int p;
+    int left;
+    int earlier;
+    longint deadline;
+    cmp_permille = 0;
+    for (int n = 0; ; n++) begin
+      if (n == 200) begin
+        abort("re-read turn: the FIFO took 200 messages with cmp_ready low");
+      end
+      p = peer_of(TURN_SLICE, TURN_FILL + n % 24);
+      earlier = credit_count[p];
+      void'(turn_send(p, 0, 64, 64));
+      turn_msn[p]++;
+      wait_sent();
+      deadline = cycle + 80;
+      while (credit_count[p] == earlier && cycle < deadline) begin
+        tick();
+      end
+      if (credit_count[p] == earlier) begin
+        $display("re-read turn: the retirement stopped after %0d messages", n);
+        break;
+      end
+    end
+    turn_open(left);
+    if (left != p) begin
+      fail("re-read turn: the opening after the FIFO fill retired another message");
+    end
+  endtask
+
+  // 0 and 1 fill that slot, p opens the port once
+  task automatic turn_script(input string steps, inout int expected[$], inout int turn);
+    int slot_key[2];
+    bit data[2];
+    bit taken[256];
+    for (int k = 0; k < 256; k++) begin
+      taken[k] = 0;
+    end
+    slot_key = '{-1, -1};
+    data = '{0, 0};
+    for (int i = 0; i < steps.len(); i++) begin
+      if (steps[i] != "p") begin
+        int bank;
+        int p;
+        bank = steps[i] == "1" ? 1 : 0;
+        if (slot_key[bank] >= 0) begin
+          abort($sformatf("re-read turn: script %s fills slot %0d twice", steps, bank));
+        end
+        p = turn_peer(bank, 0, taken);
+        if (p < 0) begin
+          abort($sformatf("re-read turn: no idle peer with its head in bank %0d", bank));
+        end
+        taken[p] = 1;
+        turn_sent[p]++;
+        slot_key[bank] = p * 65536 + int'(turn_msn[p]);
+        void'(turn_send(p, 0, 64, 64));
+        turn_msn[p]++;
+        wait_sent();
+        tick(20);
+        turn_marker();
+        wait_sent();
+        tick(30);
+      end else begin
+        int slot;
+        int p;
+        if (!data[0] && !data[1]) begin
+          abort($sformatf("re-read turn: script %s opens with no slot ready", steps));
+        end
+        slot = data[0] ? 0 : 1;
+        turn_open(p);
+        if (p != slot_key[slot] / 65536) begin
+          fail($sformatf("re-read turn: script %s, step %0d: peer %0d retired, expected slot %0d (peer %0d) with the turn at %0d",
+                         steps, i, p, slot, slot_key[slot] / 65536, turn));
+        end
+        expected.push_back(slot_key[slot]);
+        slot_key[slot] = -1;
+        data[slot] = 0;
+        turn = 1 - slot;
+      end
+
+      // slot 1 reads at once, slot 0 only while slot 1 does not hold its length with the turn at 1
+      data[1] = slot_key[1] >= 0;
+      if (slot_key[0] >= 0 && !(turn == 1 && data[1])) begin
+        data[0] = 1;
+      end
+    end
+  endtask
+
+  // a message complete behind the open head of an idle case peer
+  task automatic turn_setup(input int bank, inout bit taken[256], output int peer);
+    peer = turn_peer(bank, 1, taken);
+    if (peer < 0) begin
+      abort($sformatf("re-read turn: no idle peer with its next message in bank %0d", bank));
+    end
+    taken[peer] = 1;
+    turn_sent[peer] += 2;
+    void'(turn_send(peer, 0, 64, 128));
+    turn_msn[peer]++;
+    void'(turn_send(peer, 0, 64, 64));
+    turn_msn[peer]--;
+  endtask
+
+  task automatic turn_release(input int peer);
+    void'(turn_send(peer, 64, 64, 128));
+    turn_msn[peer] += 2;
+  endtask
+
+  task automatic turn_filler(input int bank);
+    int p;
+    p = peer_of(TURN_SLICE, TURN_FILLERS + bank);
+    void'(turn_send(p, 64 * turn_filler_count[bank], 64, TURN_FILLER_LEN));
+    turn_filler_count[bank]++;
+  endtask
+
+  // Returns 0 when the message of slot 0 retired first.
+  task automatic turn_pattern(input int first, input int fillers[$], input int turn, output int order);
+    bit taken[256];
+    int lone;
+    int peers[2];
+    int index[2];
+    for (int k = 0; k < 256; k++) begin
+      taken[k] = 0;
+    end
+    turn_setup(1 - turn, taken, lone);
+    turn_setup(0, taken, peers[0]);
+    turn_setup(1, taken, peers[1]);
+    wait_sent();
+    tick(40);
+    turn_release(lone);
+    wait_sent();
+    tick(40);
+    turn_release(peers[first]);
+    turn_release(peers[1 - first]);
+    foreach (fillers[k]) begin
+      turn_filler(fillers[k] == 0 ? first : 1 - first);
+    end
+    wait_sent();
+    tick(60);
+    for (int k = 0; k < 2; k++) begin
+      index[k] = find_cmp(peers[k], turn_msn[peers[k]] - 16'd1);
+    end
+    if (index[0] < 0 || index[1] < 0) begin
+      abort("re-read turn: a released message did not retire");
+    end
+    order = index[0] < index[1] ? 0 : 1;
+  endtask
+
+  task automatic test_reread_turn();
+    string scripts[$];
+    int expected[$];
+    int seen[$];
+    bit wanted[int];
+    int turn;
+    int filled_first[2];
+
+    reg_write(REG_CONTROL, 32'd0);
+    for (int p = 0; p < 256; p++) begin
+      turn_psn[p] = model.peers[p].base;
+      turn_msn[p] = model.peers[p].head;
+      turn_sent[p] = 0;
+      turn_credits[p] = credit_count[p];
+    end
+    turn_markers = 0;
+    turn_filler_count = '{0, 0};
+
+    // marker heads and filler messages, open throughout
+    for (int k = 0; k < 4; k++) begin
+      int p;
+      p = peer_of(TURN_SLICE, TURN_MARKERS + k);
+      void'(turn_send(p, 0, 64, 128));
+    end
+    for (int b = 0; b < 2; b++) begin
+      int p;
+      p = peer_of(TURN_SLICE, TURN_FILLERS + b);
+      while (reread_bank(p, turn_msn[p]) != b) begin
+        turn_sent[p]++;
+        void'(turn_send(p, 0, 64, 64));
+        turn_msn[p]++;
+        wait_sent();
+        tick(40);
+      end
+      turn_filler(b);
+    end
+    quiesce("re-read turn", 64);
+    cmp_log.delete();
+
+    // without room, from the reset on
+    turn_fill();
+    turn = 0;
+    scripts = '{"01pp", "10pp", "0p", "01pp", "0p", "10pp", "10p1p0p1p0pp", "1p", "10p0p1pp"};
+    foreach (scripts[i]) begin
+      turn_script(scripts[i], expected, turn);
+    end
+    cmp_permille = 1000;
+    tick(200);
+    foreach (expected[k]) begin
+      wanted[expected[k]] = 1;
+    end
+    foreach (cmp_log[i]) begin
+      int key;
+      key = cmp_log[i].peer * 65536 + int'(cmp_log[i].msn);
+      if (wanted.exists(key)) begin
+        seen.push_back(key);
+      end
+    end
+    $display("re-read turn: without room, %0d slot retirements, %0d completions seen", expected.size(), seen.size());
+    if (seen != expected) begin
+      fail("re-read turn: without room, the completions left out of the order of the turn");
+      foreach (seen[k]) begin
+        $display("re-read turn: completion %0d peer %0d msn %0d, expected peer %0d msn %0d", k, seen[k] / 65536,
+                 seen[k] % 65536, k < expected.size() ? expected[k] / 65536 : -1,
+                 k < expected.size() ? expected[k] % 65536 : -1);
+      end
+    end
+    quiesce("re-read turn, without room", 64);
+
+    // with room, each pattern with the turn at slot 0 and at slot 1
+    filled_first = '{0, 0};
+    for (int first = 0; first < 2; first++) begin
+      for (int length = 0; length <= 4; length++) begin
+        for (int own = 0; own <= length; own++) begin
+          int fillers[$];
+          int order[2];
+          fillers = {};
+          for (int k = 0; k < length - own; k++) begin
+            fillers.push_back(1);
+          end
+          for (int k = 0; k < own; k++) begin
+            fillers.push_back(0);
+          end
+          for (int t = 0; t < 2; t++) begin
+            turn_pattern(first, fillers, t, order[t]);
+          end
+          if (order[0] != order[1]) begin
+            fail($sformatf("re-read turn: slot %0d released first, fillers %0d of its bank after %0d: the order follows the turn",
+                           first, own, length - own));
+          end
+          filled_first[order[0]]++;
+        end
+      end
+    end
+    $display("re-read turn: with room, slot 0 retired first in %0d patterns and slot 1 in %0d, whatever the turn",
+             filled_first[0], filled_first[1]);
+    if (filled_first[0] == 0 || filled_first[1] == 0) begin
+      fail("re-read turn: with room, the patterns did not give both orders of the two slots");
+    end
+
+    // open messages completed
+    for (int k = 0; k < 4; k++) begin
+      int p;
+      p = peer_of(TURN_SLICE, TURN_MARKERS + k);
+      turn_msn[p] = model.peers[p].head;
+      void'(turn_send(p, 64, 64, 128));
+    end
+    for (int b = 0; b < 2; b++) begin
+      int p;
+      p = peer_of(TURN_SLICE, TURN_FILLERS + b);
+      void'(turn_send(p, 64 * turn_filler_count[b], TURN_FILLER_LEN - 64 * turn_filler_count[b], TURN_FILLER_LEN));
+    end
+    reg_write(REG_CONTROL, 32'd1);
+    quiesce("re-read turn");
+    check_registers("re-read turn");
   endtask
 
   // CREDIT CAPS
@@ -5621,6 +6112,7 @@
       "clear_init_hold": test_clear_init_hold();
       "expire_load": test_expire_load();
       "tag_alias":   test_tag_alias();
+      "reread_turn": test_reread_turn();
       default:       fail($sformatf("unknown test %s", name));
     endcase
   endtask
