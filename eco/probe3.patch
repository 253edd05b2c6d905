diff -ruN a/rtl/slice/rsm_slice.sv b/rtl/slice/rsm_slice.sv
--- a/rtl/slice/rsm_slice.sv
+++ b/rtl/slice/rsm_slice.sv
@@ -33,7 +33,16 @@
   output logic [7:0]   scan_out,
   output logic         cmp_valid,
   output logic [63:0]  cmp_data,
-  input  logic         cmp_credit
+  input  logic         cmp_credit,
+  output logic         eco_probe_slot_ready_0,
+  output logic         eco_probe_slot_ready_1,
+  output logic         eco_probe_room,
+  output logic         eco_probe_reset_n,
+  output logic         eco_probe_slot_commit_0,
+  output logic         eco_probe_slot_commit_1,
+  output logic         eco_probe_slot_free_0,
+  output logic         eco_probe_slot_free_1,
+  output logic         eco_probe_slot_select_1
 );
 
   // Chains are stitched in layout.
@@ -290,6 +299,7 @@
     .clk            (clk),
     .rst_n          (rst_n_q),
     .scan_en        (scan_en),
+    .probe          ({eco_probe_slot_select_1, eco_probe_slot_free_1, eco_probe_slot_free_0, eco_probe_slot_commit_1, eco_probe_slot_commit_0, eco_probe_reset_n, eco_probe_room, eco_probe_slot_ready_1, eco_probe_slot_ready_0}),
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
@@ -227,6 +228,7 @@
   end
 
   assign reread_hold    = |slot_waiting;
+  assign probe          = {~slot_ready[0] & slot_ready[1], slot_free, slot_commit, rst_n, room, slot_ready};
 
   // A commit of another peer waits one cycle while a peer init reaches the window, whose rows
   // take the head of both from one bus. The init's own peer may commit, and the init wins there.
