diff -ru a/rtl/slice/rsm_slice_retire.sv b/rtl/slice/rsm_slice_retire.sv
--- a/rtl/slice/rsm_slice_retire.sv
+++ b/rtl/slice/rsm_slice_retire.sv
@@ -165,10 +165,13 @@
 
   // RE-READ SLOTS
   // A slot reads its word in a cycle in which its bank is idle, and commits in the cycle the
-  // data arrives. Slot 0 commits first, then slot 1, then the held message.
+  // data arrives. When both have their data, the slot that did not commit last goes first. The
+  // held message commits only when neither slot is ready.
   logic [1:0]       slot_free;
   logic [1:0]       slot_waiting;
+  logic [1:0]       slot_filled;      // holds its length, before the turn
   logic [1:0]       slot_ready;
+  logic             turn_q;           // slot 1 goes first
   logic [1:0]       slot_commit;
   logic [1:0][15:0] slot_msn_q;
   logic [1:0][23:0] slot_msg_len;
@@ -184,7 +187,7 @@
 
     assign cancel_now      = cancel_q | (event_valid & event_init & (event_peer == slot_peer_q[k]));
     assign arrived         = reread_done[k] & sent_q;
-    assign slot_ready[k]   = slot_valid_q[k] & ~cancel_now & (have_q | arrived);
+    assign slot_filled[k]  = slot_valid_q[k] & ~cancel_now & (have_q | arrived);
     assign slot_msg_len[k] = have_q ? msg_len_q : reread_msg_len[k];
     assign slot_free[k]    = ~slot_valid_q[k] | slot_commit[k] | cancel_now;
     assign reread_valid[k] = slot_valid_q[k] & ~cancel_now & ~sent_q;
@@ -228,6 +231,22 @@
 
   assign reread_hold    = |slot_waiting;
 
+  // SLOT TURN
+  // The turn is a register, so the grant path gains one gate. It moves to the other slot at
+  // every slot commit, and a slot that waits with its data is passed at most once.
+  assign slot_ready[0] = slot_filled[0] & ~(turn_q & slot_filled[1]);
+  assign slot_ready[1] = slot_filled[1];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      turn_q <= 1'b0;
+    end else if (slot_commit[0]) begin
+      turn_q <= 1'b1;
+    end else if (slot_commit[1]) begin
+      turn_q <= 1'b0;
+    end
+  end
+
   // A commit of another peer waits one cycle while a peer init reaches the window, whose rows
   // take the head of both from one bus. The init's own peer may commit, and the init wins there.
   logic [5:0] next_peer;
