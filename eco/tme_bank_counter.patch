diff --git a/rtl/tme_bank.sv b/rtl/tme_bank.sv
index c9b0bb7..a47ce6e 100644
--- a/rtl/tme_bank.sv
+++ b/rtl/tme_bank.sv
@@ -313,6 +313,8 @@ module tme_bank #(
   logic                    ecc_valid;
   logic [5:0]              ecc_set;
   logic [1:0]              ecc_word;
+  logic                    held_corrected;
+  logic [2:0]              held_way;
   logic                    response_valid;
   logic                    response_hit;
   logic                    response_fault;
@@ -367,6 +369,8 @@ module tme_bank #(
     .ecc_valid        (ecc_valid),
     .ecc_set          (ecc_set),
     .ecc_word         (ecc_word),
+    .held_corrected   (held_corrected),
+    .held_way         (held_way),
     .response_valid   (response_valid),
     .response_hit     (response_hit),
     .response_fault   (response_fault),
@@ -399,6 +403,8 @@ module tme_bank #(
     .ecc_valid        (ecc_valid),
     .ecc_set          (ecc_set),
     .ecc_word         (ecc_word),
+    .held_corrected   (held_corrected),
+    .held_way         (held_way),
     .now_seq          (now_seq),
     .slot_live        (slot_live),
     .slot_tag_done    (slot_tag_done),
diff --git a/rtl/tme_bank_lookup.sv b/rtl/tme_bank_lookup.sv
index 68ec7ff..54d9ebb 100644
--- a/rtl/tme_bank_lookup.sv
+++ b/rtl/tme_bank_lookup.sv
@@ -62,6 +62,8 @@ module tme_bank_lookup #(
   output logic                                  ecc_valid,
   output logic [5:0]                            ecc_set,
   output logic [1:0]                            ecc_word,
+  output logic                                  held_corrected,
+  output logic [2:0]                            held_way,
 
   // response, registered at the port
   output logic                                  response_valid,
@@ -718,6 +720,11 @@ module tme_bank_lookup #(
     .seq_flip   (s4_seq_flip)
   );
 
+  // the held entry was read from a tag word with a single-bit error (an odd syndrome); a lookup
+  // that a reset cut short holds nothing
+  assign held_corrected = s4_valid && s4_hit && !s4_winner_pending && (^s4_syndrome);
+  assign held_way = s4_way;
+
   assign response_valid = s4_valid;
   assign response_hit = s4_hit;
   assign response_fault = s4_fault;
diff --git a/rtl/tme_bank_rmw.sv b/rtl/tme_bank_rmw.sv
index 0411bd4..01dcead 100644
--- a/rtl/tme_bank_rmw.sv
+++ b/rtl/tme_bank_rmw.sv
@@ -14,6 +14,8 @@ module tme_bank_rmw #(
   input  logic                     ecc_valid,
   input  logic [5:0]               ecc_set,
   input  logic [1:0]               ecc_word,
+  input  logic                     held_corrected,
+  input  logic [2:0]               held_way,
   input  logic [45:0]              now_seq,
 
   // pending-insert queue
@@ -133,6 +135,23 @@ module tme_bank_rmw #(
   logic                  fix_push;
   logic                  fix_pop;
 
+  // halves that a lookup corrected and holds, for each waiting write-back and the operation in
+  // progress; such a half is counted even when its entry was committed before the write-back
+  logic [FIXES-1:0][1:0] fix_mask;
+  logic [1:0]            op_mask;
+  logic                  held_event;
+  logic                  held_event_q;
+  logic [5:0]            held_set_q;
+  logic [2:0]            held_way_q;
+  logic [1:0]            held_word;
+  logic [1:0]            held_half;
+  logic                  held_known;
+  logic                  held_same;
+  logic                  held_push;
+  logic [1:0]            request_slot;
+  logic [1:0]            start_mark;
+  logic [1:0]            op_mark;
+
   // insert waiting for its tag write
   logic [SLOTS-1:0] insert_waiting;
   logic             insert_any;
@@ -382,7 +401,7 @@ module tme_bank_rmw #(
       live[h] = written[h] && !held_now[h];
 
       flag[h] = live[h] && (double_q[h] || aged[h]) && !walk_step;
-      correct[h] = written[h] && single_q[h] && !walk_step;
+      correct[h] = single_q[h] && (walk_step ? written[h] : (written[h] || op_mask[h]));
       give[h] = written[h] && walk_step;
       if (double_q[h]) begin
         give_status[h] = 4'd5;
@@ -534,8 +553,42 @@ module tme_bank_rmw #(
   end
 
   // write-back requests
+  // the hold of the lookup ahead, of an entry read with a single-bit error, marks its half in the
+  // waiting write-back of its word, or asks for one at the tail. It is registered first, since the
+  // syndrome's parity comes late, and it goes ahead of the lookup's own request, which takes the
+  // place behind it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      held_event_q <= 1'b0;
+    end else begin
+      held_event_q <= last_hold_valid && held_corrected;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    held_set_q <= last_hold_set;
+    held_way_q <= held_way;
+  end
+
+  assign held_event = !reset && held_event_q;
+  assign held_word = held_way_q[2:1];
+  assign held_half = held_way_q[0] ? 2'b10 : 2'b01;
+
+  always_comb begin
+    held_known = 1'b0;
+    for (int k = 0; k < FIXES; k++) begin
+      if (fix_valid[k] && fix_set[k] == held_set_q && fix_word[k] == held_word) begin
+        held_known = 1'b1;
+      end
+    end
+  end
+
+  assign held_push = held_event && !held_known && !fix_valid[fix_tail];
+  assign request_slot = fix_tail + 2'(held_push);
+  assign held_same = held_push && ecc_set == held_set_q && ecc_word == held_word;
+
   always_comb begin
-    fix_known = 1'b0;
+    fix_known = held_same;
     for (int k = 0; k < FIXES; k++) begin
       if (fix_valid[k] && fix_set[k] == ecc_set && fix_word[k] == ecc_word) begin
         fix_known = 1'b1;
@@ -543,7 +596,35 @@ module tme_bank_rmw #(
     end
   end
 
-  assign fix_push = !reset && ecc_valid && !fix_known && !fix_valid[fix_tail];
+  assign fix_push = !reset && ecc_valid && !fix_known && !fix_valid[request_slot];
+
+  // the operation that starts takes the marks of its word, and the one in progress those that
+  // arrive before its check cycle
+  assign start_mark = (held_event && start_set == held_set_q && start_word == held_word) ? held_half : 2'b00;
+  assign op_mark = (held_event && set_q == held_set_q && word_q == held_word) ? held_half : 2'b00;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      op_mask <= 2'b00;
+    end else if (state == IDLE && !write_retry) begin
+      op_mask <= (start_op == OP_FIX ? fix_mask[fix_head] : 2'b00) | start_mark;
+    end else if (state != IDLE) begin
+      op_mask <= op_mask | op_mark;
+    end
+  end
+
+  // a place's marks are cleared as its write-back starts, so a request that takes it has none
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < FIXES; k++) begin
+      if (reset || (fix_pop && fix_head == 2'(k))) begin
+        fix_mask[k] <= 2'b00;
+      end else if (held_push && fix_tail == 2'(k)) begin
+        fix_mask[k] <= held_half;
+      end else if (held_event && fix_valid[k] && fix_set[k] == held_set_q && fix_word[k] == held_word) begin
+        fix_mask[k] <= fix_mask[k] | held_half;
+      end
+    end
+  end
   assign fix_pop = state == IDLE && !write_retry && start_op == OP_FIX;
   assign ecc_pending = fix_valid[fix_head];
   assign ecc_set_q = fix_set[fix_head];
@@ -559,10 +640,13 @@ module tme_bank_rmw #(
         fix_valid[fix_head] <= 1'b0;
         fix_head <= fix_head + 2'd1;
       end
-      if (fix_push) begin
+      if (held_push) begin
         fix_valid[fix_tail] <= 1'b1;
-        fix_tail <= fix_tail + 2'd1;
       end
+      if (fix_push) begin
+        fix_valid[request_slot] <= 1'b1;
+      end
+      fix_tail <= fix_tail + 2'(fix_push) + 2'(held_push);
     end
   end
 
@@ -571,16 +655,20 @@ module tme_bank_rmw #(
     logic [5:0] set_k;
     logic [1:0] word_k;
 
+    logic push_k;
+
+    assign push_k = held_push && fix_tail == 2'(k);
+
     tme_clock_gate u_gate (
       .clk         (clk),
-      .enable      (fix_push && fix_tail == 2'(k)),
+      .enable      (push_k || (fix_push && request_slot == 2'(k))),
       .test_enable (scan_en),
       .gated_clk   (gated_clk)
     );
 
     always_ff @(posedge gated_clk) begin
-      set_k <= ecc_set;
-      word_k <= ecc_word;
+      set_k <= push_k ? held_set_q : ecc_set;
+      word_k <= push_k ? held_word : ecc_word;
     end
 
     assign fix_set[k] = set_k;
@@ -681,10 +769,13 @@ module tme_bank_rmw #(
       table_set_q <= set_next;
       table_held_set_q <= set_next;
 
-      // corrected-error pulses
+      // corrected-error pulses, counted when the corrected word is written, and in the flush walk
+      // when the entry is returned
       ecc_corrected <= corrected_count != 2'd0;
       if (state == IDLE && written_now) begin
         corrected_count <= corrected_count + corrected_q - {1'b0, corrected_count != 2'd0};
+      end else if (state == DECIDE && walk_step) begin
+        corrected_count <= corrected_count + 2'(correct_q[0]) + 2'(correct_q[1]) - {1'b0, corrected_count != 2'd0};
       end else if (corrected_count != 2'd0) begin
         corrected_count <= corrected_count - 2'd1;
       end
