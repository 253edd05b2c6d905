diff -ruN a/rtl/slice/rsm_slice.sv b/rtl/slice/rsm_slice.sv
--- a/rtl/slice/rsm_slice.sv
+++ b/rtl/slice/rsm_slice.sv
@@ -97,7 +97,8 @@
 
   // ISSUE
   // A descriptor issues at most every other cycle. A peer init holds the next one until its
-  // coverage writes end, and a re-read that has waited holds issue until its bank is free.
+  // coverage writes end, a re-read that has waited holds issue until its bank is free, and a
+  // queued tag clear holds it until the clear is written.
   logic         issue_ready;
   logic         issue_valid;
   logic [103:0] issue_desc;
@@ -107,9 +108,14 @@
   logic         stage2_init;
   logic         writer_busy;
   logic         reread_hold;
+  logic         clear_hold;
 
-  assign issue_ready = init_done_q & issue_allowed & ~stage1_valid & ~(stage2_valid & stage2_init)
+  logic         issue_open;
+  logic         issue_offered;
+
+  assign issue_open  = init_done_q & issue_allowed & ~stage1_valid & ~(stage2_valid & stage2_init)
                      & ~writer_busy & ~reread_hold;
+  assign issue_ready = issue_open & ~clear_hold;
 
   rsm_slice_queue u_queue (
     .clk         (clk),
@@ -121,6 +127,7 @@
     .init_end    (init_end_q),
     .issue_ready (issue_ready),
     .issue_valid (issue_valid),
+    .issue_offered (issue_offered),
     .issue_desc  (issue_desc)
   );
 
@@ -155,6 +162,7 @@
     .init_active  (init_active_q),
     .init_addr    (init_count_q[5:0]),
     .issue_valid  (issue_valid),
+    .bitmap_issue (issue_open & issue_offered),
     .issue_desc   (issue_desc),
     .class_peer   (class_peer),
     .class_base   (class_base),
@@ -222,6 +230,8 @@
     .commit_valid    (commit_valid),
     .commit_peer     (commit_peer),
     .commit_slot     (commit_msn[2:0]),
+    .commit_expired  (commit_expired),
+    .clear_hold      (clear_hold),
     .event_valid     (event_valid),
     .event_init      (event_init),
     .event_peer      (event_peer),
diff -ruN a/rtl/slice/rsm_slice_coverage.sv b/rtl/slice/rsm_slice_coverage.sv
--- a/rtl/slice/rsm_slice_coverage.sv
+++ b/rtl/slice/rsm_slice_coverage.sv
@@ -29,6 +29,8 @@
   input  logic         commit_valid,
   input  logic [5:0]   commit_peer,
   input  logic [2:0]   commit_slot,
+  input  logic         commit_expired,
+  output logic         clear_hold,      // a tag clear is queued: issue no descriptor
 
   output logic         event_valid,
   output logic         event_init,
@@ -262,10 +264,61 @@
   assign write_step   = request_init ? 2'd0 : writer_step_q;
   assign write_peer   = request_init ? request_peer : writer_peer_q;
 
+  // TAG CLEAR QUEUES
+  // An expired message leaves its word's tag behind, which an MSN 65,536 later would match. Its
+  // retirement queues a clear of the word, and the slice issues no descriptor from that commit until
+  // every queued clear is written, so no packet of the slot's next message can read the old tag.
+  // Re-reads go first. Issue is held, so the queue holds at most the retirements of the few cycles
+  // in which descriptors and init writes already in flight keep the bank busy.
+  logic       commit_clear;
+  logic       commit_bank;
+  logic [1:0] clear_waiting;
+  logic [1:0] clear_grant;
+  logic [7:0] clear_addr [2];
+
+  assign commit_clear = commit_valid & commit_expired;
+  assign commit_bank  = commit_slot[2] ^ commit_peer[0];
+  assign clear_hold   = commit_clear | (|clear_waiting);
+
+  for (genvar b = 0; b < 2; b++) begin : g_clear
+    logic [7:0] entry_q [8];
+    logic [2:0] write_ptr_q;
+    logic [2:0] read_ptr_q;
+    logic [3:0] count_q;
+    logic       push;
+
+    assign push             = commit_clear & (commit_bank == 1'(b));
+    assign clear_waiting[b] = (count_q != 4'd0);
+    assign clear_addr[b]    = entry_q[read_ptr_q];
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        write_ptr_q <= '0;
+        read_ptr_q  <= '0;
+        count_q     <= '0;
+      end else begin
+        if (push) begin
+          write_ptr_q <= write_ptr_q + 3'd1;
+        end
+        if (clear_grant[b]) begin
+          read_ptr_q <= read_ptr_q + 3'd1;
+        end
+        count_q <= count_q + {3'd0, push} - {3'd0, clear_grant[b]};
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (push) begin
+        entry_q[write_ptr_q] <= {commit_slot[1:0], commit_peer};
+      end
+    end
+  end
+
   // BANK PORTS
   logic [1:0] bank_used;
 
   assign reread_grant = reread_valid & ~bank_used & {2{~init_active & ~writing_init}};
+  assign clear_grant  = clear_waiting & ~reread_valid & ~bank_used & {2{~init_active & ~writing_init}};
 
   for (genvar b = 0; b < 2; b++) begin : g_bank
     logic        read_here;
@@ -276,6 +329,7 @@
     logic [63:0] wdata;
     logic [2:0]  init_slot;
     logic [2:0]  peer_slot;
+    logic [2:0]  clear_slot;
     logic [15:0] init_tag;
 
     assign read_here    = request_valid & (request_bank == 1'(b));
@@ -283,11 +337,15 @@
     assign bank_used[b] = read_here | write_here;
 
     // Unused words carry a tag whose low bits differ from their slot, so no MSN matches them.
-    assign init_slot = {1'(b) ^ init_addr[0], init_addr[7:6]};
-    assign peer_slot = {1'(b) ^ write_peer[0], write_step};
-    assign init_tag  = {13'd0, init_active ? ~init_slot : ~peer_slot};
-
-    assign wdata = (init_active | writing_init) ? {init_tag, 48'd0} : new_word[b];
+    assign init_slot  = {1'(b) ^ init_addr[0], init_addr[7:6]};
+    assign peer_slot  = {1'(b) ^ write_peer[0], write_step};
+    assign clear_slot = {1'(b) ^ clear_addr[b][0], clear_addr[b][7:6]};
+    assign init_tag   = {13'd0, init_active ? ~init_slot : writing_init ? ~peer_slot : ~clear_slot};
+
+    // A clear changes only the tag's select. The other fields of a word that matches no MSN are never
+    // read, and leaving their select as it was keeps the clear off the adder's paths.
+    assign wdata[63:48] = (init_active | writing_init | clear_grant[b]) ? init_tag : new_word[b][63:48];
+    assign wdata[47:0]  = (init_active | writing_init) ? 48'd0 : new_word[b][47:0];
 
     always_comb begin
       enable = 1'b1;
@@ -304,9 +362,9 @@
         write = 1'b0;
         addr  = {request_msn[1:0], request_peer};
       end else begin
-        write  = 1'b0;
-        enable = reread_grant[b];
-        addr   = reread_addr[b];
+        write  = clear_grant[b];
+        enable = reread_grant[b] | clear_grant[b];
+        addr   = clear_grant[b] ? clear_addr[b] : reread_addr[b];
       end
     end
 
@@ -392,4 +450,8 @@
 
   assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) s3_valid_q |-> ~request_valid);
 
+  // The clear queues never fill, since issue is held while either is in use.
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) g_clear[0].count_q <= 4'd7);
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) g_clear[1].count_q <= 4'd7);
+
 endmodule
diff -ruN a/rtl/slice/rsm_slice_dedup.sv b/rtl/slice/rsm_slice_dedup.sv
--- a/rtl/slice/rsm_slice_dedup.sv
+++ b/rtl/slice/rsm_slice_dedup.sv
@@ -8,6 +8,7 @@
   input  logic [5:0]   init_addr,
 
   input  logic         issue_valid,
+  input  logic         bitmap_issue,    // issue as if no tag clear held it
   input  logic [103:0] issue_desc,
 
   output logic [5:0]   class_peer,
@@ -123,7 +124,9 @@
   // A peer init writes its word in the cycle after classification, while issue is held.
   // The reset initialisation writes the same word for base 0, all ones.
   assign init_write    = init_active | (stage2_valid & stage2_init);
-  assign bitmap_enable = init_write | issue_valid | (stage1_valid & mark);
+  // A descriptor held by a tag clear reads its bitmap word all the same. The word is read again when
+  // it issues, and keeping the enable as it was leaves the bitmap's paths alone.
+  assign bitmap_enable = init_write | bitmap_issue | (stage1_valid & mark);
   assign bitmap_write  = init_write | stage1_valid;
   assign bitmap_addr   = init_active  ? init_addr :
                          init_write   ? s2_peer_q :
diff -ruN a/rtl/slice/rsm_slice_queue.sv b/rtl/slice/rsm_slice_queue.sv
--- a/rtl/slice/rsm_slice_queue.sv
+++ b/rtl/slice/rsm_slice_queue.sv
@@ -11,6 +11,7 @@
   input  logic         init_end,       // one cycle, when SRAM initialisation finishes
   input  logic         issue_ready,
   output logic         issue_valid,
+  output logic         issue_offered,   // a descriptor waits at issue, held or not
   output logic [103:0] issue_desc
 );
 
@@ -59,7 +60,8 @@
   logic                    push;
 
   assign queue_empty = (count_q == 3'd0);
-  assign issue_valid = issue_ready & (~queue_empty | in_valid_q);
+  assign issue_offered = ~queue_empty | in_valid_q;
+  assign issue_valid   = issue_ready & issue_offered;
   assign issue_desc  = queue_empty ? in_data_q : head_entry;
   assign bypass      = issue_valid & queue_empty;
   assign pop         = issue_valid & ~queue_empty;
