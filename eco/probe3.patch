diff -ruN a/rtl/slice/rsm_slice.sv b/rtl/slice/rsm_slice.sv
--- a/rtl/slice/rsm_slice.sv
+++ b/rtl/slice/rsm_slice.sv
@@ -33,7 +33,16 @@
   output logic [7:0]   scan_out,
   output logic         cmp_valid,
   output logic [63:0]  cmp_data,
-  input  logic         cmp_credit
+  input  logic         cmp_credit,
+  output logic         eco_probe_reread_valid_0,
+  output logic         eco_probe_slot_have_n_1,
+  output logic         eco_probe_slot_valid_n_1,
+  output logic         eco_probe_slot_commit_0,
+  output logic         eco_probe_slot_commit_1,
+  output logic         eco_probe_reset,
+  output logic         eco_probe_reread_grant_0,
+  output logic         eco_probe_reread_hold,
+  output logic         eco_probe_reread_valid_1
 );
 
   // Chains are stitched in layout.
@@ -290,6 +299,8 @@
     .clk            (clk),
     .rst_n          (rst_n_q),
     .scan_en        (scan_en),
+    .probe          ({eco_probe_reread_valid_1, eco_probe_reread_hold, eco_probe_reread_grant_0, eco_probe_reset, eco_probe_slot_commit_1, eco_probe_slot_commit_0, eco_probe_slot_valid_n_1,
+                      eco_probe_slot_have_n_1, eco_probe_reread_valid_0}),
     .ready          (retire_ready),
     .retire_peer    (retire_peer),
     .retire_head    (retire_head),
diff -ruN a/rtl/slice/rsm_slice_retire.sv b/rtl/slice/rsm_slice_retire.sv
--- a/rtl/slice/rsm_slice_retire.sv
+++ b/rtl/slice/rsm_slice_retire.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  output logic [8:0]  probe,
 
   input  logic [63:0] ready,
   output logic [5:0]  retire_peer,
@@ -168,6 +169,7 @@
   // data arrives. Slot 0 commits first, then slot 1, then the held message.
   logic [1:0]       slot_free;
   logic [1:0]       slot_waiting;
+  logic [1:0]       slot_have;
   logic [1:0]       slot_ready;
   logic [1:0]       slot_commit;
   logic [1:0][15:0] slot_msn_q;
@@ -188,6 +190,7 @@
     assign slot_msg_len[k] = have_q ? msg_len_q : reread_msg_len[k];
     assign slot_free[k]    = ~slot_valid_q[k] | slot_commit[k] | cancel_now;
     assign reread_valid[k] = slot_valid_q[k] & ~cancel_now & ~sent_q;
+    assign slot_have[k]    = have_q;
     assign reread_addr[k]  = {slot_msn_q[k][1:0], slot_peer_q[k]};
 
     always_ff @(posedge clk) begin
@@ -227,6 +230,7 @@
   end
 
   assign reread_hold    = |slot_waiting;
+  assign probe          = {reread_valid[1], reread_hold, reread_grant[0], ~rst_n, slot_commit, ~slot_valid_q[1], ~slot_have[1], reread_valid[0]};
 
   // A commit of another peer waits one cycle while a peer init reaches the window, whose rows
   // take the head of both from one bus. The init's own peer may commit, and the init wins there.
