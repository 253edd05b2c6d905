diff -ruN a/rtl/slice/rsm_slice_retire.sv b/rtl/slice/rsm_slice_retire.sv
--- a/rtl/slice/rsm_slice_retire.sv
+++ b/rtl/slice/rsm_slice_retire.sv
@@ -165,9 +165,14 @@
 
   // RE-READ SLOTS
   // A slot reads its word in a cycle in which its bank is idle, and commits in the cycle the
-  // data arrives. Slot 0 commits first, then slot 1, then the held message.
+  // data arrives. Slot 0 commits first, then slot 1, then the held message. Slot 0 holds back
+  // its read while slot 1 has its length and the turn.
   logic [1:0]       slot_free;
   logic [1:0]       slot_waiting;
+  logic [1:0]       slot_have;
+  logic [1:0]       slot_asking;      // the read request before the turn
+  logic [1:0]       slot_yield;
+  logic             turn_q;           // slot 1 committed last: slot 0 yields to it
   logic [1:0]       slot_ready;
   logic [1:0]       slot_commit;
   logic [1:0][15:0] slot_msn_q;
@@ -187,7 +192,9 @@
     assign slot_ready[k]   = slot_valid_q[k] & ~cancel_now & (have_q | arrived);
     assign slot_msg_len[k] = have_q ? msg_len_q : reread_msg_len[k];
     assign slot_free[k]    = ~slot_valid_q[k] | slot_commit[k] | cancel_now;
-    assign reread_valid[k] = slot_valid_q[k] & ~cancel_now & ~sent_q;
+    assign slot_asking[k]  = slot_valid_q[k] & ~cancel_now & ~sent_q;
+    assign reread_valid[k] = slot_asking[k] & ~slot_yield[k];
+    assign slot_have[k]    = have_q;
     assign reread_addr[k]  = {slot_msn_q[k][1:0], slot_peer_q[k]};
 
     always_ff @(posedge clk) begin
@@ -223,11 +230,28 @@
       end
     end
 
-    assign slot_waiting[k] = waited_q & reread_valid[k];
+    assign slot_waiting[k] = waited_q & slot_asking[k];
   end
 
   assign reread_hold    = |slot_waiting;
 
+  // SLOT TURN
+  // The turn moves to slot 1 when slot 0 commits and back when slot 1 commits. It acts only on
+  // slot 0's read, which leaves the grant path as it was, and a slot that holds its length is
+  // passed at most once. A read that waited for its bank keeps its issue bubble for the first
+  // cycle of the yield, which keeps the bubble's logic as it was.
+  assign slot_yield = {1'b0, turn_q & slot_have[1] & slot_valid_q[1]};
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
