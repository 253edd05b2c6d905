diff -ruN a/constraints/rsm_slice.func.sdc b/constraints/rsm_slice.func.sdc
--- a/constraints/rsm_slice.func.sdc
+++ b/constraints/rsm_slice.func.sdc
@@ -65,10 +65,3 @@
 set_input_delay {*}$core -min -16 [get_ports scan_in[*]]
 set_output_delay {*}$core -max 471 [get_ports scan_out[*]]
 set_output_delay {*}$core -min 50 [get_ports scan_out[*]]
-
-# COVERAGE MODIFY STAGE
-# The later length check adds a compare on this stage, so its paths keep 150 ps of the period free.
-set coverage_banks [get_cells {u_coverage.g_bank[*].u_bank.u_macro}]
-set_max_delay 810 -from $coverage_banks -to $coverage_banks
-# The completion event that the stage registers takes the same compare.
-set_max_delay 810 -from $coverage_banks -to [get_cells {u_coverage.event_*}]
diff -ruN a/rtl/slice/rsm_slice.sv b/rtl/slice/rsm_slice.sv
--- a/rtl/slice/rsm_slice.sv
+++ b/rtl/slice/rsm_slice.sv
@@ -146,6 +146,7 @@
   logic [15:0] cov_msn;
   logic [15:0] cov_length;
   logic [23:0] cov_msg_len;
+  logic [23:0] cov_end;
 
   rsm_slice_dedup u_dedup (
     .clk          (clk),
@@ -175,7 +176,8 @@
     .cov_span     (cov_span),
     .cov_msn      (cov_msn),
     .cov_length   (cov_length),
-    .cov_msg_len  (cov_msg_len)
+    .cov_msg_len  (cov_msg_len),
+    .cov_end      (cov_end)
   );
 
   // COVERAGE
@@ -191,6 +193,7 @@
   logic [15:0] event_msn;
   logic        event_complete;
   logic [23:0] event_msg_len;
+  logic        length_drop;
   logic        init_next;
   logic [5:0]  init_next_peer;
 
@@ -207,6 +210,7 @@
     .request_msn     (cov_msn),
     .request_length  (cov_length),
     .request_msg_len (cov_msg_len),
+    .request_end     (cov_end),
     .reread_valid    (reread_valid),
     .reread_addr     (reread_addr),
     .reread_grant    (reread_grant),
@@ -224,7 +228,8 @@
     .event_span      (event_span),
     .event_msn       (event_msn),
     .event_complete  (event_complete),
-    .event_msg_len   (event_msg_len)
+    .event_msg_len   (event_msg_len),
+    .length_drop     (length_drop)
   );
 
   // COMPLETION WINDOW
@@ -338,7 +343,8 @@
     .packet_valid    (stage2_valid),
     .packet_kind     (packet_kind),
     .retired         (commit_valid),
-    .retired_expired (commit_expired)
+    .retired_expired (commit_expired),
+    .length_drop     (length_drop)
   );
 
 endmodule
diff -ruN a/rtl/slice/rsm_slice_coverage.sv b/rtl/slice/rsm_slice_coverage.sv
--- a/rtl/slice/rsm_slice_coverage.sv
+++ b/rtl/slice/rsm_slice_coverage.sv
@@ -14,6 +14,7 @@
   input  logic [15:0]  request_msn,
   input  logic [15:0]  request_length,
   input  logic [23:0]  request_msg_len,
+  input  logic [23:0]  request_end,     // offset plus length
 
   input  logic [1:0]       reread_valid,     // one request for each bank
   input  logic [1:0][7:0]  reread_addr,
@@ -35,7 +36,8 @@
   output logic [7:0]   event_span,
   output logic [15:0]  event_msn,
   output logic         event_complete,
-  output logic [23:0]  event_msg_len
+  output logic [23:0]  event_msg_len,
+  output logic         length_drop      // a packet ran past its message, at the next edge
 );
 
   // Word layout: [63:48] MSN tag, [47:24] bytes covered, [23:0] message length.
@@ -49,6 +51,7 @@
   logic [15:0] s3_msn_q;
   logic [15:0] s3_length_q;
   logic [23:0] s3_msg_len_q;
+  logic [23:0] s3_end_q;
   logic        s3_single_q;     // the packet alone covers the message
   logic [7:0]  s3_span_q;
   logic        request_bank;
@@ -88,6 +91,7 @@
       s3_msn_q     <= '0;
       s3_length_q  <= '0;
       s3_msg_len_q <= '0;
+      s3_end_q     <= '0;
       s3_single_q  <= 1'b0;
       s3_span_q    <= '0;
     end else begin
@@ -96,6 +100,7 @@
       s3_msn_q     <= request_msn;
       s3_length_q  <= request_length;
       s3_msg_len_q <= request_msg_len;
+      s3_end_q     <= request_end;
       s3_single_q  <= ({8'd0, request_length} == request_msg_len);
       s3_span_q    <= span_kept(request_span, request_peer, commit_valid, commit_peer, commit_slot);
     end
@@ -109,6 +114,7 @@
   logic [1:0]  tag_match;
   logic [1:0]  complete;
   logic [23:0] old_msg_len [2];
+  logic [1:0]  overrun;
   logic [23:0] addend;
 
   assign addend = {8'd0, s3_length_q};
@@ -217,6 +223,11 @@
 
     assign sum_equal = &length_group_equal;
 
+    // LENGTH CHECK
+    // Only a packet of an open message is checked. One that opens it passed the same test against its own
+    // length at classification.
+    assign overrun[b] = tag_match[b] & (s3_end_q > old_msg_len[b]);
+
     // A matching word keeps its tag, which equals the packet's MSN, so only two fields need a choice.
     assign complete[b] = tag_match[b] ? sum_equal : s3_single_q;
     assign new_word[b] = {s3_msn_q, covered_field, tag_match[b] ? old_msg_len[b] : s3_msg_len_q};
@@ -287,7 +298,8 @@
       end else if (writing_init) begin
         addr = {write_step, write_peer};
       end else if (write_here) begin
-        addr = {s3_msn_q[1:0], s3_peer_q};
+        write = ~overrun[b];
+        addr  = {s3_msn_q[1:0], s3_peer_q};
       end else if (read_here) begin
         write = 1'b0;
         addr  = {request_msn[1:0], request_peer};
@@ -320,7 +332,11 @@
   assign reread_msg_len[1] = bank_rdata[1][23:0];
 
   // COMPLETION EVENT REGISTER
+  // A dropped packet gives the window no event, so it sets neither completion nor progress.
   logic s4_clk;
+  logic drop;
+
+  assign drop = s3_valid_q & overrun[s3_bank_q];
 
   rsm_clock_gate u_s4_gate (
     .clk         (clk),
@@ -332,8 +348,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       event_valid <= 1'b0;
+      length_drop <= 1'b0;
     end else begin
-      event_valid <= s3_valid_q | s3_init_q;
+      event_valid <= (s3_valid_q & ~drop) | s3_init_q;
+      length_drop <= drop;
     end
   end
 
@@ -355,4 +373,23 @@
     end
   end
 
+  // CHECKS
+  // The length check reads the word that the packet before it wrote, so a read never meets a write in
+  // the modify stage. A random start can hold the reset high for its first edges, so the check waits
+  // until the reset has been low at two edges in a row.
+  logic reset_low_q;
+  logic reset_seen_q;
+
+  initial begin
+    reset_low_q  = 1'b0;
+    reset_seen_q = 1'b0;
+  end
+
+  always_ff @(posedge clk) begin
+    reset_low_q  <= rst_n === 1'b0;
+    reset_seen_q <= reset_seen_q || (reset_low_q && rst_n === 1'b0);
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) s3_valid_q |-> ~request_valid);
+
 endmodule
diff -ruN a/rtl/slice/rsm_slice_dedup.sv b/rtl/slice/rsm_slice_dedup.sv
--- a/rtl/slice/rsm_slice_dedup.sv
+++ b/rtl/slice/rsm_slice_dedup.sv
@@ -35,7 +35,8 @@
   output logic [7:0]   cov_span,
   output logic [15:0]  cov_msn,
   output logic [15:0]  cov_length,
-  output logic [23:0]  cov_msg_len
+  output logic [23:0]  cov_msg_len,
+  output logic [23:0]  cov_end          // offset plus length
 );
 
   localparam logic [2:0] KIND_ACK      = 3'd1;
@@ -100,6 +101,7 @@
   logic [15:0]  s2_msn_q;
   logic [15:0]  s2_length_q;
   logic [23:0]  s2_msg_len_q;
+  logic [23:0]  s2_end_q;
   logic [15:0]  s2_base_q;
   logic [255:0] s2_word_q;       // the word as written
   logic         s2_advance_q;
@@ -239,6 +241,7 @@
       s2_msn_q      <= '0;
       s2_length_q   <= '0;
       s2_msg_len_q  <= '0;
+      s2_end_q      <= '0;
       s2_base_q     <= '0;
       s2_word_q     <= '0;
       s2_advance_q  <= 1'b0;
@@ -252,6 +255,7 @@
       s2_msn_q      <= s1_msn_q;
       s2_length_q   <= s1_length_q;
       s2_msg_len_q  <= s1_msg_len_q;
+      s2_end_q      <= payload_end[23:0];
       s2_base_q     <= window_base;
       s2_word_q     <= marked_word;
       s2_advance_q  <= mark;
@@ -372,5 +376,6 @@
   assign cov_msn     = s2_msn_q;
   assign cov_length  = s2_length_q;
   assign cov_msg_len = s2_msg_len_q;
+  assign cov_end     = s2_end_q;
 
 endmodule
diff -ruN a/rtl/slice/rsm_slice_regs.sv b/rtl/slice/rsm_slice_regs.sv
--- a/rtl/slice/rsm_slice_regs.sv
+++ b/rtl/slice/rsm_slice_regs.sv
@@ -17,7 +17,8 @@
   input  logic        packet_valid,
   input  logic [2:0]  packet_kind,
   input  logic        retired,
-  input  logic        retired_expired
+  input  logic        retired_expired,
+  input  logic        length_drop
 );
 
   localparam logic [2:0] KIND_ACK      = 3'd1;
@@ -73,12 +74,12 @@
   end
 
   // ERROR STATUS
-  // A new error in the cycle of a clear is kept.
+  // A new error or length drop in the cycle of a clear is kept.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       err_status <= 1'b0;
     end else begin
-      err_status <= bump[6] | (err_status & ~(valid_q & write_q & (addr_q == 4'd7) & clear_q));
+      err_status <= bump[6] | length_drop | (err_status & ~(valid_q & write_q & (addr_q == 4'd7) & clear_q));
     end
   end
 
