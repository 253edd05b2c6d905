diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -49,7 +49,7 @@
       "+test=peer_init,init_base",
       "+test=window,window_spacing,coverage_carry",
       "+test=backpressure,retire_fairness",
-      "+test=errors,credit_caps",
+      "+test=errors,length_check,credit_caps",
       "+test=axi",
       "+test=models,init_reread",
       "+test=workload +seed=2"
diff -ruN a/designs/rsm_slice.json b/designs/rsm_slice.json
--- a/designs/rsm_slice.json
+++ b/designs/rsm_slice.json
@@ -51,7 +51,7 @@
       "+test=peer_init,init_base",
       "+test=window,window_spacing,coverage_carry",
       "+test=backpressure,retire_fairness",
-      "+test=errors,credit_caps",
+      "+test=errors,length_check,credit_caps",
       "+test=axi",
       "+test=models,init_reread",
       "+test=workload +seed=2"
diff -ruN a/tb/rsm_ref_model.sv b/tb/rsm_ref_model.sv
--- a/tb/rsm_ref_model.sv
+++ b/tb/rsm_ref_model.sv
@@ -527,10 +527,12 @@
       return r;
     endfunction
 
-    function void add_bytes(rsm_peer s, desc_t d, longint cycle);
+    // Returns 1 when the length check drops the packet.
+    function bit add_bytes(rsm_peer s, desc_t d, longint cycle);
       bit [15:0] offset;
       int slot;
       bit racing;
+      bit [24:0] end_byte;
       offset = d.msn - s.head;
       slot = int'(d.msn) % SLOTS;
       if (!s.open[slot]) begin
@@ -546,11 +548,19 @@
           end
         end
       end
+
+      // length check, on an open message only
+      end_byte = {1'b0, d.offset} + {9'b0, d.length};
+      if (s.known[slot] && end_byte > {1'b0, s.len[slot]}) begin
+        return 1;
+      end
+
       if (!s.known[slot]) begin
         s.known[slot] = 1;
         s.len[slot] = d.msg_len;
         s.covered[slot] = 0;
       end
+
       racing = may_expire(s, slot, cycle + 16);
       s.note_progress(slot, cycle);
       s.covered[slot] = (s.covered[slot] + longint'(d.length)) % 64'd16777216;
@@ -559,6 +569,7 @@
         s.completed_at[slot] = cycle;
         s.race[slot] = racing;
       end
+      return 0;
     endfunction
 
     function void judge(int peer, item_t it, int kind, bit [15:0] psn, longint cycle);
@@ -625,7 +636,9 @@
       case (chosen)
         KIND_ACK: begin
           s.mark(d.psn);
-          add_bytes(s, d, it.cycle);
+          if (add_bytes(s, d, it.cycle)) begin
+            err_status[slice] = 1;
+          end
           if (s.nack_out && d.psn == s.nack_psn) begin
             s.nack_out = 0;
           end
diff -ruN a/tb/rsm_tb.sv b/tb/rsm_tb.sv
--- a/tb/rsm_tb.sv
+++ b/tb/rsm_tb.sv
@@ -3472,6 +3472,292 @@
     expect_kind(id, kind, what);
   endtask
 
+  // LENGTH CHECK
+  // Every case runs on one peer of each slice. TIMEOUT 1 and RETRIES 1 keep the expiries within a few sweeps.
+  task automatic test_length_check();
+    int        pa[4];
+    int        pb[4];
+    int        pc[4];
+    int        pd[4];
+    int        pe[4];
+    int        pf[4];
+    int        pg[4];
+    int        ph[4];
+    int        pk[4];
+    int        ids[$];
+    int        kinds[$];
+    int        opener[4];
+    int        id;
+    bit [31:0] counts[3];
+    bit [31:0] value;
+    bit [3:0]  dropped;
+    longint    deadline;
+    reg_write(REG_TIMEOUT, 32'd1);
+    reg_write(REG_RETRIES, 32'd1);
+    for (int s = 0; s < 4; s++) begin
+      pa[s] = peer_of(s, 10);
+      pb[s] = peer_of(s, 11);
+      pc[s] = peer_of(s, 12);
+      pd[s] = peer_of(s, 13);
+      pe[s] = peer_of(s, 14);
+      pf[s] = peer_of(s, 15);
+      pg[s] = peer_of(s, 16);
+      ph[s] = peer_of(s, 17);
+      pk[s] = peer_of(s, 18);
+    end
+
+    // accepted: ends at the recorded length, other msg_len values, openers at high offsets
+    for (int s = 0; s < 4; s++) begin
+      ids.push_back(push_desc(pkt(pa[s], 0, 0, 0, 128, 256)));          kinds.push_back(KIND_ACK);
+      ids.push_back(push_desc(pkt(pa[s], 1, 0, 192, 64, 4096)));        kinds.push_back(KIND_ACK);
+      ids.push_back(push_desc(pkt(pa[s], 2, 0, 128, 64, 192)));         kinds.push_back(KIND_ACK);
+      // first packets after the reset initialisation
+      ids.push_back(push_desc(pkt(pb[s], 0, 0, 1000, 24, 1024)));       kinds.push_back(KIND_ACK);
+      ids.push_back(push_desc(pkt(pb[s], 1, 0, 0, 1000, 1024)));        kinds.push_back(KIND_ACK);
+      // msn 1 opens msn 0, whose first packet then records its own length
+      ids.push_back(push_desc(pkt(pc[s], 0, 1, 0, 64, 64)));            kinds.push_back(KIND_ACK);
+      ids.push_back(push_desc(pkt(pc[s], 1, 0, 500, 12, 512)));         kinds.push_back(KIND_ACK);
+      ids.push_back(push_desc(pkt(pc[s], 2, 0, 0, 500, 512)));          kinds.push_back(KIND_ACK);
+    end
+    wait_sent();
+    foreach (ids[i]) begin
+      expect_kind(ids[i], kinds[i], $sformatf("length check, accepted step %0d", i));
+    end
+    for (int s = 0; s < 4; s++) begin
+      expect_cmp(pa[s], 0, 256, 2'd0, 300, "length check, end at the recorded length");
+      expect_cmp(pb[s], 0, 1024, 2'd0, 300, "length check, opener at a high offset");
+      expect_cmp(pc[s], 0, 512, 2'd0, 300, "length check, opener of a slot opened by a later message");
+      expect_cmp(pc[s], 1, 64, 2'd0, 300, "length check, opener of a slot opened by a later message");
+    end
+    quiesce("length check, accepted", 64);
+    reg_expect(REG_ERR_STATUS, 32'h0, "length check, no drop yet");
+    check_registers("length check, accepted");
+
+    // one byte past and far past, one slice at a time, each read at once after its ack
+    for (int s = 0; s < 4; s++) begin
+      reg_read(slice_reg(s, SLICE_DESC), counts[0]);
+      reg_read(slice_reg(s, SLICE_ACKS), counts[1]);
+      reg_read(slice_reg(s, SLICE_ERRORS), counts[2]);
+      void'(push_desc(pkt(pd[s], 0, 0, 0, 128, 256)));
+      id = push_desc(pkt(pd[s], 1, 0, 128, 129, 257));
+      expect_kind(id, KIND_ACK, "length check, one byte past");
+      reg_read(REG_ERR_STATUS, value);
+      if (!value[s]) begin
+        fail($sformatf("length check: ERR_STATUS 0x%0h just after the drop in slice %0d", value, s));
+      end
+      // resends of the dropped PSN are duplicates, so only a new PSN can fill the bytes
+      id_push_kind(pkt(pd[s], 1, 0, 128, 129, 257), KIND_DUP, "length check, resend of a dropped packet");
+      id_push_kind(pkt(pd[s], 1, 0, 128, 128, 256), KIND_DUP, "length check, resend of a dropped PSN");
+      id_push_kind(pkt(pd[s], 2, 0, 128, 128, 256), KIND_ACK, "length check, rest of the message");
+      expect_cmp(pd[s], 0, 256, 2'd0, 300, "length check, message with a dropped packet");
+
+      void'(push_desc(pkt(pe[s], 0, 0, 0, 64, 256)));
+      id_push_kind(pkt(pe[s], 1, 0, 24'h7FFFC0, 64, 24'h800000), KIND_ACK, "length check, far past");
+      id_push_kind(pkt(pe[s], 2, 0, 24'hFFFF00, 255, 24'hFFFFFF), KIND_ACK, "length check, last byte of 2^24");
+      id_push_kind(pkt(pe[s], 3, 0, 64, 192, 24'hFFFFFF), KIND_ACK, "length check, larger msg_len");
+      expect_cmp(pe[s], 0, 256, 2'd0, 300, "length check, message with far drops");
+      quiesce("length check, drops", 32);
+      reg_expect(slice_reg(s, SLICE_DESC), counts[0] + 32'd9, "length check, DESC counts drops");
+      reg_expect(slice_reg(s, SLICE_ACKS), counts[1] + 32'd7, "length check, ACKS counts drops");
+      reg_expect(slice_reg(s, SLICE_ERRORS), counts[2], "length check, ERRORS leaves drops out");
+      reg_expect(slice_reg(s, SLICE_ERR_STATUS), 32'h1, "length check, slice ERR_STATUS after a drop");
+    end
+    reg_expect(REG_ERR_STATUS, 32'hF, "length check, a drop in every slice");
+    check_registers("length check, drops");
+    reg_write(REG_ERR_STATUS, 32'h3);
+    reg_expect(REG_ERR_STATUS, 32'hC, "length check, slices 0 and 1 cleared");
+    reg_write(slice_reg(2, SLICE_ERR_STATUS), 32'h1);
+    reg_write(slice_reg(3, SLICE_ERR_STATUS), 32'h1);
+    reg_expect(REG_ERR_STATUS, 32'h0, "length check, slices 2 and 3 cleared through their registers");
+
+    // back to back in one slice, in slots whose previous messages had other lengths
+    for (int s = 0; s < 4; s++) begin
+      void'(push_desc(pkt(pf[s], 0, 0, 0, 4096, 4096)));
+      for (int m = 1; m < 8; m++) begin
+        void'(push_desc(pkt(pf[s], m, m, 0, 64, 64)));
+      end
+    end
+    wait_sent();
+    for (int s = 0; s < 4; s++) begin
+      for (int m = 0; m < 8; m++) begin
+        expect_cmp(pf[s], m, m == 0 ? 4096 : 64, 2'd0, 300, "length check, earlier occupants");
+      end
+    end
+    quiesce("length check, earlier occupants", 32);
+    ids.delete();
+    kinds.delete();
+    for (int s = 0; s < 4; s++) begin
+      ids.push_back(push_desc(pkt(pf[s], 8, 8, 0, 64, 128)));          kinds.push_back(KIND_ACK);
+      ids.push_back(push_desc(pkt(pf[s], 9, 8, 64, 65, 129)));         kinds.push_back(KIND_ACK);
+      ids.push_back(push_desc(pkt(pf[s], 10, 8, 64, 64, 128)));        kinds.push_back(KIND_ACK);
+      ids.push_back(push_desc(pkt(pf[s], 11, 9, 0, 64, 512)));         kinds.push_back(KIND_ACK);
+      ids.push_back(push_desc(pkt(pf[s], 12, 9, 64, 448, 512)));       kinds.push_back(KIND_ACK);
+      wait_sent();
+    end
+    foreach (ids[i]) begin
+      expect_kind(ids[i], kinds[i], $sformatf("length check, back to back step %0d", i));
+    end
+    for (int s = 0; s < 4; s++) begin
+      expect_cmp(pf[s], 8, 128, 2'd0, 300, "length check, back to back after a longer message");
+      expect_cmp(pf[s], 9, 512, 2'd0, 300, "length check, back to back after a shorter message");
+    end
+    quiesce("length check, back to back", 32);
+    reg_expect(REG_ERR_STATUS, 32'hF, "length check, back to back drops");
+    reg_write(REG_ERR_STATUS, 32'hF);
+
+    // across a peer init with the same head, an old word that matched would drop the new opener
+    for (int s = 0; s < 4; s++) begin
+      void'(push_desc(pkt(pg[s], 0, 0, 0, 32, 64)));
+    end
+    wait_sent();
+    quiesce("length check, before the peer init", 32);
+    for (int s = 0; s < 4; s++) begin
+      peer_init(pg[s], 16'h0200, 16'h0000);
+      void'(push_desc(pkt(pg[s], 16'h0200, 0, 32, 64, 96)));
+      void'(push_desc(pkt(pg[s], 16'h0201, 0, 0, 32, 96)));
+    end
+    wait_sent();
+    for (int s = 0; s < 4; s++) begin
+      expect_cmp(pg[s], 0, 96, 2'd0, 300, "length check, opener after a peer init");
+    end
+    quiesce("length check, peer init", 32);
+    reg_expect(REG_ERR_STATUS, 32'h0, "length check, peer init");
+
+    // a drop is no progress: with the drop just after the timeout NACK, the message expires at the next visit
+    for (int s = 0; s < 4; s++) begin
+      opener[s] = push_desc(pkt(ph[s], 0, 0, 0, 128, 256));
+      dropped[s] = 0;
+    end
+    deadline = cycle + 3 * SWEEP_CYCLES;
+    while (dropped != 4'hF && cycle < deadline) begin
+      tick();
+      for (int s = 0; s < 4; s++) begin
+        if (!dropped[s] && count_tmo(ph[s], 0) > 0) begin
+          void'(push_desc(pkt(ph[s], 1, 0, 128, 129, 257)));
+          dropped[s] = 1;
+        end
+      end
+    end
+    if (dropped != 4'hF) begin
+      abort($sformatf("length check: timeout NACKs seen only in slices %b", dropped));
+    end
+    for (int s = 0; s < 4; s++) begin
+      int index;
+      wait_cmp(ph[s], 0, 2 * SWEEP_CYCLES, index);
+    end
+    tick(100);
+    for (int s = 0; s < 4; s++) begin
+      check_stall(ph[s], 0, 1, model.accepted_at[opener[s]], 0, "length check, drop while waiting");
+      id_push_kind(pkt(ph[s], 1, 0, 128, 128, 256), KIND_DUP, "length check, late resend of a dropped PSN");
+    end
+    quiesce("length check, expiry", 32);
+    reg_expect(REG_ERR_STATUS, 32'hF, "length check, drops while waiting");
+    check_registers("length check, expiry");
+    reg_write(REG_ERR_STATUS, 32'hF);
+
+    length_check_clear_race(pk);
+    quiesce("length check");
+    check_registers("length check");
+  endtask
+
+  // A drop meets an ERR_STATUS clear. The four drops follow one another by a cycle and are moved against the
+  // clear one cycle per round. The bit must stay set where the clear was answered before the packet was taken,
+  // end cleared where the clear was issued after the ack was out, and change only once over the sweep.
+  task automatic length_check_clear_race(input int peers[4]);
+    int        write_id;
+    int        drop_id[4];
+    int        latency;
+    int        shift[4][$];
+    bit        kept[4][$];
+    bit        answered;
+    bit        must_set;
+    bit        must_clear;
+    bit [31:0] value;
+    longint    issued;
+    bit [15:0] psn;
+    bit [15:0] msn;
+
+    // answer time of a clear
+    wait_axi_phase();
+    issued = cycle;
+    axi_issue_write(REG_ERR_STATUS, 32'hF, 4'hF, 0, 0, write_id);
+    axi_wait(write_id, 2000, answered);
+    latency = int'(axi_done_cycle[write_id] - issued);
+
+    psn = 0;
+    msn = 0;
+    for (int round = -16; round <= latency + 2; round++) begin
+      for (int s = 0; s < 4; s++) begin
+        id_push_kind(pkt(peers[s], psn, msn, 0, 64, 128), KIND_ACK, "length check race, opener");
+      end
+      quiesce("length check race", 16);
+      wait_axi_phase();
+      if (round < 0) begin
+        for (int s = 0; s < 4; s++) begin
+          drop_id[s] = push_desc(pkt(peers[s], psn + 16'd1, msn, 64, 65, 129));
+        end
+        tick(-round);
+      end
+      issued = cycle;
+      axi_issue_write(REG_ERR_STATUS, 32'hF, 4'hF, 0, 0, write_id);
+      if (round >= 0) begin
+        tick(round);
+        for (int s = 0; s < 4; s++) begin
+          drop_id[s] = push_desc(pkt(peers[s], psn + 16'd1, msn, 64, 65, 129));
+        end
+      end
+      axi_wait(write_id, 2000, answered);
+      model.reg_write(REG_ERR_STATUS, 32'hF, 4'hF);
+      for (int s = 0; s < 4; s++) begin
+        expect_kind(drop_id[s], KIND_ACK, "length check race, drop");
+        void'(push_desc(pkt(peers[s], psn + 16'd2, msn, 64, 64, 128)));
+      end
+      for (int s = 0; s < 4; s++) begin
+        expect_cmp(peers[s], msn, 128, 2'd0, 300, "length check race");
+      end
+      quiesce("length check race", 16);
+      reg_read(REG_ERR_STATUS, value);
+      for (int s = 0; s < 4; s++) begin
+        must_set = axi_done_cycle[write_id] <= model.accepted_at[drop_id[s]];
+        must_clear = issued >= model.acked_at[drop_id[s]] + 2;
+        if ((must_set && !value[s]) || (must_clear && value[s])) begin
+          fail($sformatf("length check race: slice %0d bit %0d, clear issued at cycle %0d and answered at %0d, %s",
+                         s, value[s], issued, axi_done_cycle[write_id],
+                         $sformatf("drop taken at %0d and acked at %0d", model.accepted_at[drop_id[s]],
+                                   model.acked_at[drop_id[s]])));
+        end
+        // in between either order is allowed, so the model takes the bit as read
+        model.err_status[s] = value[s];
+        shift[s].push_back(int'(model.accepted_at[drop_id[s]] - issued));
+        kept[s].push_back(value[s]);
+      end
+      reg_write(REG_ERR_STATUS, 32'hF);
+      psn += 16'd3;
+      msn += 16'd1;
+    end
+
+    for (int s = 0; s < 4; s++) begin
+      int cleared_last;
+      int kept_first;
+      cleared_last = -1000;
+      kept_first = 1000;
+      for (int i = 0; i < kept[s].size(); i++) begin
+        if (kept[s][i] && shift[s][i] < kept_first) begin
+          kept_first = shift[s][i];
+        end
+        if (!kept[s][i] && shift[s][i] > cleared_last) begin
+          cleared_last = shift[s][i];
+        end
+      end
+      $display("length check race: slice %0d, bit cleared up to drop %0d cycles after the clear, kept from %0d",
+               s, cleared_last, kept_first);
+      if (cleared_last == -1000 || kept_first == 1000 || cleared_last >= kept_first) begin
+        fail($sformatf("length check race: slice %0d, outcome not a single step over the sweep (%p, %p)", s,
+                       shift[s], kept[s]));
+      end
+    end
+  endtask
+
   // AXI
   task automatic test_axi();
     bit [31:0] value;
@@ -4222,6 +4508,7 @@
       "coverage_carry": test_coverage_carry();
       "backpressure": test_backpressure();
       "errors":      test_errors();
+      "length_check": test_length_check();
       "axi":         test_axi();
       "models":      test_models();
       "retire_fairness": test_retire_fairness();
