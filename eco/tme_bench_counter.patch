diff --git a/designs/tme_bank.json b/designs/tme_bank.json
index cb6b5b7..d3212d1 100644
--- a/designs/tme_bank.json
+++ b/designs/tme_bank.json
@@ -48,7 +48,8 @@
       "+test=three_sets +seed=7",
       "+test=random +seed=8",
       "+test=reset +seed=9 +verilator+rand+reset+2",
-      "+test=random +seed=10"
+      "+test=random +seed=10",
+      "+test=counts +seed=11"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/designs/tme_top.json b/designs/tme_top.json
index e380ba4..091c503 100644
--- a/designs/tme_top.json
+++ b/designs/tme_top.json
@@ -93,7 +93,8 @@
       "+test=backpressure",
       "+test=resets",
       "+test=reset_both +verilator+rand+reset+2",
-      "+test=random +seed=1"
+      "+test=random +seed=1",
+      "+test=counts"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/bank/tme_bank_tb.sv b/tb/bank/tme_bank_tb.sv
index b3ec554..db6c135 100644
--- a/tb/bank/tme_bank_tb.sv
+++ b/tb/bank/tme_bank_tb.sv
@@ -467,6 +467,74 @@ module tme_bank_tb;
     return credits > 0 && set_count(set) < WAYS;
   endfunction
 
+  // corrected-error count: every single-bit error that the bank corrects is counted once, by the
+  // write-back of its word while the entry is stored, by the write-back that a lookup asks for the
+  // entry that it holds, whether the entry is committed first or not, or by the flush that returns
+  // it. A lookup asks for the lowest word with an error among the ways that it compares, and for
+  // the word of the entry that it holds. With the four write-backs waiting, the held entry's word
+  // is written back only if it is one of them, which the test states.
+  bit         count_model;
+  int         corrections_due;
+  int         count_mark_pulses;
+  int         count_mark_due;
+  bit         writeback_full;
+  int         writeback_waiting[$];
+  bit         counted[logic [45:0]];
+
+  function automatic bit writeback_placed(input logic [5:0] set, input int word);
+    if (!writeback_full) begin
+      return 1'b1;
+    end
+    foreach (writeback_waiting[i]) begin
+      if (writeback_waiting[i] == 4 * int'(set) + word) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic void count_entry(input logic [5:0] set, input int index);
+    if (table_entries[set][index].error == 1 && !counted.exists(table_entries[set][index].seq)) begin
+      counted[table_entries[set][index].seq] = 1'b1;
+      corrections_due++;
+    end
+  endfunction
+
+  function automatic void count_word(input logic [5:0] set, input int word);
+    for (int i = 0; i < table_entries[set].size(); i++) begin
+      if (table_entries[set][i].way / 2 == word) begin
+        count_entry(set, i);
+      end
+    end
+  endfunction
+
+  // best is the entry that the lookup holds, or -1
+  function automatic void count_lookup(input logic [5:0] set, input logic [71:0] key, input int best);
+    int lowest;
+    lowest = -1;
+    for (int i = 0; i < table_entries[set].size(); i++) begin
+      if (!table_entries[set][i].held && signature(table_entries[set][i].key) == signature(key)
+          && table_entries[set][i].error != 0 && (lowest < 0 || table_entries[set][i].way / 2 < lowest)) begin
+        lowest = table_entries[set][i].way / 2;
+      end
+    end
+    if (lowest >= 0 && writeback_placed(set, lowest)) begin
+      count_word(set, lowest);
+    end
+    if (best >= 0 && table_entries[set][best].error == 1 && writeback_placed(set, table_entries[set][best].way / 2)) begin
+      count_word(set, table_entries[set][best].way / 2);
+    end
+  endfunction
+
+  // every stored entry, as a flush returns it or a scrubber pass visits it
+  function automatic void count_stored();
+    for (int s = 0; s < SETS; s++) begin
+      for (int i = 0; i < table_entries[s].size(); i++) begin
+        count_entry(6'(s), i);
+      end
+    end
+  endfunction
+
   // apply the current cycle's requests to the model, in the bank's order within a cycle:
   // commit, insert, lookup, then release
   task automatic apply_cycle();
@@ -554,6 +622,9 @@ module tme_bank_tb;
       item.desc = '0;
       item.way = 3'd0;
       item.after_point = flush_point;
+      if (count_model) begin
+        count_lookup(next_lookup_set, next_lookup_key, best);
+      end
       if (best >= 0) begin
         table_entries[next_lookup_set][best].held = 1'b1;
         item.way = 3'(table_entries[next_lookup_set][best].way);
@@ -625,6 +696,9 @@ module tme_bank_tb;
           returns_due.push_back(item);
         end
       end
+      if (count_model) begin
+        count_stored();
+      end
       flush_active = 1'b1;
       first_return_seen = 1'b0;
       flush_sent_cycle = cycle;
@@ -1041,6 +1115,11 @@ module tme_bank_tb;
     idle(length);
     rst_n = 1'b1;
     in_reset = 1'b0;
+    // the reset clears the write-back queue and the pulse counter: nothing is counted for it
+    if (count_model) begin
+      counted.delete();
+      corrections_due = corrected_pulses;
+    end
   endtask
 
   // a new key for the set, different from every key the model holds there
@@ -2469,6 +2548,452 @@ module tme_bank_tb;
     flush(100);
   endtask
 
+  // corrected-error count cases
+
+  // a count that differs from the rule ends the run, or with +count_all is listed and the run
+  // goes on from the count seen, failing at its end
+  int count_misses;
+
+  task automatic count_miss(input string text);
+    if (!$test$plusargs("count_all")) begin
+      fail(text);
+    end
+    $display("count MISS cycle %0d (%s): %s", cycle, test_name, text);
+    errors++;
+    count_misses++;
+    corrections_due = corrected_pulses;
+  endtask
+
+  // the last line of a run whose only failures are listed count misses
+  final begin
+    if (count_misses > 0 && errors == count_misses) begin
+      $display("BENCH FAIL %0d count misses", count_misses);
+    end
+  end
+
+  // the model's count against the pulses, once no lookup or commit is in flight
+  task automatic check_count(input string where);
+    settle();
+    idle(60);
+    $display("count %s, %s: %0d corrected, model %0d (%0d and %0d in all)", test_name, where,
+             corrected_pulses - count_mark_pulses, corrections_due - count_mark_due, corrected_pulses, corrections_due);
+    if (corrected_pulses != corrections_due) begin
+      count_miss($sformatf("%s: %0d corrected errors reported, the counting rule gives %0d", where,
+                           corrected_pulses - count_mark_pulses, corrections_due - count_mark_due));
+    end
+    count_mark_pulses = corrected_pulses;
+    count_mark_due = corrections_due;
+  endtask
+
+  task automatic count_start();
+    count_model = 1'b1;
+    corrections_due = corrected_pulses;
+    count_mark_pulses = corrected_pulses;
+    count_mark_due = corrections_due;
+    writeback_full = 1'b0;
+    writeback_waiting.delete();
+  endtask
+
+  function automatic logic [71:0] key_of_fold(input logic [5:0] set, input logic [2:0] fold);
+    logic [71:0] key;
+    do begin
+      key = fresh_key(set);
+    end while (signature(key) != fold);
+    return key;
+  endfunction
+
+  // an empty set filled with entries of one key signature, which take ways 0 up
+  task automatic count_set(output logic [5:0] set, input int count, output logic [71:0] keys[$]);
+    logic [2:0] fold;
+    do begin
+      set = 6'(rnd());
+    end while (set_count(set) != 0);
+    // the parity of a key's signature follows from its set
+    fold = signature(fresh_key(set));
+    keys.delete();
+    for (int i = 0; i < count; i++) begin
+      keys.push_back(key_of_fold(set, fold));
+    end
+    fill(set, keys);
+    wait_credits(300);
+    for (int i = 0; i < count; i++) begin
+      if (table_entries[set][i].way != i) begin
+        fail("bench error: a new entry of an empty set is not in the next way");
+      end
+    end
+  endtask
+
+  // one inverted bit, anywhere in the code word, in a stored entry
+  task automatic inject_single(input logic [5:0] set, input int way);
+    int index;
+    index = find_way(set, way);
+    if (index < 0 || table_entries[set][index].error != 0) begin
+      fail("bench error: an injection into an empty way or a way with an error");
+    end
+    counted.delete(table_entries[set][index].seq);
+    inject(set, way, bit_mask(1));
+    step();
+    for (int i = 0; i < 13; i++) begin
+      busy_insert();
+      step();
+    end
+  endtask
+
+  // inserts into sets other than the case's, which keep the read-modify-write unit from the
+  // scrubber while the errors are put in
+  bit         busy_inserts;
+  logic [5:0] busy_exclude[$];
+
+  function automatic void busy_insert();
+    logic [5:0] other;
+    if (!busy_inserts) begin
+      return;
+    end
+    other = 6'(rnd());
+    if (!member(other, busy_exclude) && can_insert(other)) begin
+      insert(fresh_key(other), other);
+    end
+  endfunction
+
+  // an injection into a way of an empty set, which takes the read-modify-write unit ahead of a
+  // waiting write-back, so that a commit presented two cycles after the response comes first
+  function automatic void delay_writeback();
+    logic [5:0] empty;
+    do begin
+      empty = 6'(rnd());
+    end while (set_count(empty) != 0);
+    inject(empty, below(WAYS), bit_mask(1));
+  endfunction
+
+  function automatic void clear_errors();
+    for (int s = 0; s < SETS; s++) begin
+      for (int i = 0; i < table_entries[s].size(); i++) begin
+        table_entries[s][i].error = 0;
+      end
+    end
+    counted.delete();
+  endfunction
+
+  task automatic watch_pulses(input int cycles, output int seen[$]);
+    int previous;
+    seen.delete();
+    for (int i = 0; i < cycles; i++) begin
+      previous = corrected_pulses;
+      step();
+      if (corrected_pulses != previous) begin
+        seen.push_back(cycle);
+      end
+    end
+  endtask
+
+  // the flush sent in the current cycle, and its end
+  task automatic flush_here();
+    int limit;
+    flush_point = 1'b1;
+    next_flush = 1'b1;
+    step();
+    limit = 0;
+    while (flush_active) begin
+      step();
+      limit++;
+      if (limit > 20000) begin
+        fail("flush not done after 20000 cycles");
+      end
+    end
+    step();
+  endtask
+
+  // a lookup holds the entry with the error and commits it before the write-back of its word, or
+  // releases it
+  task automatic test_count_commit();
+    count_start();
+    for (int round = 0; round < 12; round++) begin
+      logic [5:0]  set;
+      logic [71:0] keys[$];
+      int          target;
+      count_set(set, 1 + below(WAYS), keys);
+      target = below(keys.size());
+      commit_percent = (round % 4 == 3) ? 0 : 100;
+      pool_take_percent = 0;
+      inject_single(set, target);
+      lookup(keys[target], set);
+      step();
+      step();
+      if (round % 4 == 1 || round % 4 == 2) begin
+        delay_writeback();
+      end
+      settle();
+      drain_pool();
+      check_count($sformatf("round %0d, way %0d of %0d, %s", round, target, keys.size(),
+                            round % 4 == 3 ? "released" :
+                            round % 4 == 0 ? "committed, the write-back at once" : "committed, the write-back delayed"));
+      clear_errors();
+    end
+  endtask
+
+  // errors in both ways of one word: one lookup holds one of them, or two lookups in a row hold
+  // both, and each held entry is committed; one write-back counts both
+  task automatic test_count_two_ways();
+    count_start();
+    commit_percent = 100;
+    for (int round = 0; round < 12; round++) begin
+      logic [5:0]  set;
+      logic [71:0] keys[$];
+      int          word;
+      int          first;
+      int          seen[$];
+      int          pulses;
+      count_set(set, 2 + below(WAYS - 1), keys);
+      word = below(keys.size() / 2);
+      pulses = corrected_pulses;
+      inject_single(set, 2 * word);
+      inject_single(set, 2 * word + 1);
+      pulses = corrected_pulses - pulses;
+      first = 2 * word + below(2);
+      lookup(keys[first], set);
+      step();
+      if (round % 2 == 1) begin
+        lookup(keys[first ^ 1], set);
+      end
+      step();
+      if (round % 4 < 2) begin
+        delay_writeback();
+      end
+      watch_pulses(60, seen);
+      check_count($sformatf("round %0d, word %0d, %0d held and committed, the write-back %s", round, word, 1 + round % 2,
+                            round % 4 < 2 ? "delayed" : "at once"));
+      // unless the scrubber corrected one way before the lookup
+      if (pulses == 0 && (seen.size() != 2 || seen[1] != seen[0] + 1)) begin
+        count_miss($sformatf("round %0d: the two corrections of one word pulsed in %0d cycles, not in two cycles in a row (first %0d, last %0d)",
+                             round, seen.size(), seen.size() > 0 ? seen[0] : 0, seen.size() > 0 ? seen[seen.size() - 1] : 0));
+      end
+      clear_errors();
+    end
+  endtask
+
+  // a lookup holds an entry with an error while the four write-backs wait. Lookups of other sets,
+  // each missing and reading a word with an error, fill the queue, and one more follows the held
+  // entry's lookup, so that a place freed then is taken again. The held entry's own lookup asks
+  // for a lower word, which already waits. Kinds: 0 released, then the scrubber; 1 returned by a
+  // flush; 2 committed, never counted; 3 its word waits, committed and counted.
+  task automatic test_count_queue_full();
+    count_start();
+    for (int round = 0; round < 12; round++) begin
+      int kind;
+      int tries;
+      bit exercised;
+      kind = round % 4;
+      tries = 0;
+      exercised = 1'b0;
+      while (!exercised) begin
+        logic [5:0]  fillers[$];
+        logic [71:0] filler_keys[$];
+        logic [5:0]  set;
+        logic [71:0] keys[$];
+        logic [71:0] miss;
+        logic [5:0]  order_sets[$];
+        logic [71:0] order_keys[$];
+        int          held_step;
+        int          pulses;
+        reset_bank(200);
+        fillers.delete();
+        filler_keys.delete();
+        for (int i = 0; i < 7; i++) begin
+          logic [5:0]  filler;
+          logic [71:0] one[$];
+          count_set(filler, 1, one);
+          fillers.push_back(filler);
+          filler_keys.push_back(key_of_fold(filler, signature(one[0])));
+        end
+        count_set(set, 3, keys);
+        miss = key_of_fold(set, signature(keys[0]));
+        pulses = corrected_pulses;
+        busy_exclude = fillers;
+        busy_exclude.push_back(set);
+        busy_inserts = 1'b1;
+        foreach (fillers[i]) begin
+          inject_single(fillers[i], 0);
+        end
+        if (kind != 3) begin
+          inject_single(set, 0);
+        end
+        inject_single(set, 2);
+        busy_inserts = 1'b0;
+
+        // lookups in consecutive cycles
+        order_sets.delete();
+        order_keys.delete();
+        for (int i = 0; i < 5; i++) begin
+          order_sets.push_back(fillers[i]);
+          order_keys.push_back(filler_keys[i]);
+        end
+        if (kind == 3) begin
+          order_sets.insert(1, set);
+          order_keys.insert(1, miss);
+        end else begin
+          order_sets.push_back(set);
+          order_keys.push_back(miss);
+        end
+        held_step = order_sets.size();
+        order_sets.push_back(set);
+        order_keys.push_back(keys[2]);
+        order_sets.push_back(fillers[5]);
+        order_keys.push_back(filler_keys[5]);
+        order_sets.push_back(fillers[6]);
+        order_keys.push_back(filler_keys[6]);
+        commit_percent = (kind >= 2) ? 100 : 0;
+        pool_take_percent = 0;
+        if (kind == 1) begin
+          flush_point = 1'b1;
+        end
+        foreach (order_sets[i]) begin
+          if (i == held_step) begin
+            writeback_full = 1'b1;
+            writeback_waiting.delete();
+            if (kind == 3) begin
+              writeback_waiting.push_back(4 * int'(set) + 1);
+            end
+          end
+          lookup(order_keys[i], order_sets[i]);
+          step();
+          writeback_full = 1'b0;
+        end
+        idle(3);
+
+        // a pulse before the first write-back can end is the scrubber's, which may have taken an
+        // error ahead of its lookup: the round is run again
+        if (corrected_pulses != pulses) begin
+          tries++;
+          $display("count %s, round %0d: the scrubber corrected an error before its lookup, run again", test_name, round);
+          if (tries > 8) begin
+            fail("the scrubber met the errors before their lookups in 8 tries");
+          end
+          settle();
+          continue;
+        end
+        exercised = 1'b1;
+
+        settle();
+        if (kind == 1) begin
+          flush(100);
+        end else begin
+          drain_pool();
+          idle(scrub_pass());
+          count_stored();
+        end
+        check_count($sformatf("round %0d, %s", round,
+                              kind == 0 ? "held entry released, then the scrubber" :
+                              kind == 1 ? "held entry returned by a flush" :
+                              kind == 2 ? "held entry committed, its word not waiting" :
+                              "held entry committed, its word waiting"));
+        clear_errors();
+      end
+    end
+  endtask
+
+  // a lookup corrects the entry that it holds, which is released, or committed, and the scrubber
+  // then visits the word: the error is counted once. Kind 0: its word is the lowest with an
+  // error; 1: a lower word has an error too, so its word is asked for a cycle later; 2: as 1, and
+  // the entry is committed
+  task automatic test_count_scrub();
+    count_start();
+    for (int round = 0; round < 12; round++) begin
+      logic [5:0]  set;
+      logic [71:0] keys[$];
+      int          kind;
+      kind = round % 3;
+      count_set(set, 3, keys);
+      if (kind != 0) begin
+        inject_single(set, 0);
+      end
+      inject_single(set, 2);
+      commit_percent = (kind == 2) ? 100 : 0;
+      pool_take_percent = 0;
+      lookup(keys[2], set);
+      step();
+      check_count($sformatf("round %0d, kind %0d, write-backs of the lookup", round, kind));
+      drain_pool();
+      idle(scrub_pass());
+      count_stored();
+      check_count($sformatf("round %0d, kind %0d, after a scrubber pass", round, kind));
+      clear_errors();
+    end
+  endtask
+
+  // a lookup corrects the entry that it holds and a flush follows at once: the write-backs run
+  // before the walk, and the walk returns the entry corrected. Kind 0: the entry is held across
+  // the flush and a lower word has an error; 1: its word is the lowest; 2: it is committed and the
+  // flush comes in the next cycle. Then a reset in one of the cycles after such a lookup: nothing
+  // is counted for it
+  task automatic test_count_flush_reset();
+    count_start();
+    for (int round = 0; round < 9; round++) begin
+      logic [5:0]  set;
+      logic [71:0] keys[$];
+      int          kind;
+      kind = round % 3;
+      count_set(set, 3, keys);
+      if (kind != 1) begin
+        inject_single(set, 0);
+      end
+      inject_single(set, 2);
+      commit_percent = 100;
+      pool_take_percent = 0;
+      if (kind != 2) begin
+        flush_point = 1'b1;
+      end
+      lookup(keys[2], set);
+      step();
+      while (expected.size() > 0 || planned_commit.num() > 0) begin
+        step();
+      end
+      flush_here();
+      check_count($sformatf("round %0d, %s", round,
+                            kind == 0 ? "held across the flush, a lower word with an error" :
+                            kind == 1 ? "held across the flush, its word the lowest" :
+                            "committed, the flush in the next cycle"));
+      clear_errors();
+    end
+
+    // the scrubber may correct the error before the lookup, which then has nothing to correct
+    begin
+      int exercised;
+      exercised = 0;
+      for (int round = 0; round < 10; round++) begin
+        logic [5:0]  set;
+        logic [71:0] keys[$];
+        int          pulses;
+        int          scrubbed;
+        count_set(set, 1 + below(3), keys);
+        check_count($sformatf("reset round %0d, before the error", round));
+        pulses = corrected_pulses;
+        inject_single(set, keys.size() - 1);
+        commit_percent = round % 2 == 0 ? 100 : 0;
+        lookup(keys[keys.size() - 1], set);
+        step();
+        idle(round);
+        // a pulse before the reset is the scrubber's correction of the error, counted
+        scrubbed = corrected_pulses - pulses;
+        pulses = corrected_pulses;
+        reset_bank(round % 3 == 0 ? 1 : 200);
+        idle(100);
+        if (scrubbed == 0) begin
+          exercised++;
+        end
+        $display("count %s, reset %0d cycles after the lookup%s: %0d corrected, model 0", test_name, round + 1,
+                 scrubbed != 0 ? ", error corrected by the scrubber before the reset" : "", corrected_pulses - pulses);
+        if (corrected_pulses != pulses) begin
+          count_miss($sformatf("a reset %0d cycles after a lookup that corrected an error: %0d corrected errors reported", round + 1,
+                               corrected_pulses - pulses));
+        end
+        check_count($sformatf("reset round %0d, after the reset", round));
+      end
+      if (exercised < 5) begin
+        fail($sformatf("only %0d of 10 reset rounds had a lookup correct the error", exercised));
+      end
+    end
+  endtask
+
   initial begin
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
@@ -2564,6 +3089,18 @@ module tme_bank_tb;
       "five_sets": test_hot_sets(5, 1000);
       "random": test_random();
       "reset": test_reset();
+      "count_commit": test_count_commit();
+      "count_two_ways": test_count_two_ways();
+      "count_queue_full": test_count_queue_full();
+      "count_scrub": test_count_scrub();
+      "count_flush_reset": test_count_flush_reset();
+      "counts": begin
+        test_count_commit();
+        test_count_two_ways();
+        test_count_queue_full();
+        test_count_scrub();
+        test_count_flush_reset();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/tme_ref_model.svh b/tb/tme_ref_model.svh
index d42f24c..df9641b 100644
--- a/tb/tme_ref_model.svh
+++ b/tb/tme_ref_model.svh
@@ -37,6 +37,34 @@ class tme_ref_model;
   int unsigned count_ecc_uncorrected;
   int unsigned count_length_error;
 
+  // corrected-error count: every single-bit error put into a stored posting is counted once, when a
+  // lookup corrects it (also when its header consumes the posting before the write-back), when the
+  // scrubber corrects it while the posting is stored, or when a flush returns the posting. An error
+  // left to the scrubber whose posting is consumed first is not counted. Errors by cookie
+  int unsigned count_ecc_corrected;
+  bit          single_errors[logic [31:0]];
+
+  function void single_error(logic [31:0] cookie);
+    single_errors[cookie] = 1;
+  endfunction
+
+  function void error_corrected(logic [31:0] cookie);
+    if (single_errors.exists(cookie)) begin
+      single_errors.delete(cookie);
+      count_ecc_corrected++;
+    end
+  endfunction
+
+  function void error_lost(logic [31:0] cookie);
+    single_errors.delete(cookie);
+  endfunction
+
+  // a scrubber pass over stored postings, or a flush that returns them
+  function void errors_corrected();
+    count_ecc_corrected += single_errors.num();
+    single_errors.delete();
+  endfunction
+
   function new();
     apb_config = RING_DEFAULT;
     core_reset();
@@ -65,6 +93,8 @@ class tme_ref_model;
     count_discard = 0;
     count_ecc_uncorrected = 0;
     count_length_error = 0;
+    count_ecc_corrected = 0;
+    single_errors.delete();
     core_config = apb_config;
   endfunction
 
diff --git a/tb/tme_tb_test.svh b/tb/tme_tb_test.svh
index 6e88831..b6e34ab 100644
--- a/tb/tme_tb_test.svh
+++ b/tb/tme_tb_test.svh
@@ -92,6 +92,12 @@ class tme_tb_test;
       end
       "reset_both": test_reset_both();
       "random": test_random();
+      "count_commit": test_count_commit();
+      "count_two_ways": test_count_two_ways();
+      "count_queue_full": test_count_queue_full();
+      "count_scrub": test_count_scrub();
+      "count_flush_reset": test_count_flush_reset();
+      "counts": test_counts();
       default: sb.error($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -3164,6 +3170,466 @@ class tme_tb_test;
       check_status("near key");
     endtask
 
+    // corrected-error count cases
+
+    // CNT_ECC_CORR against the model's count; a miss is listed and the case goes on from the count read
+    task count_check(string name);
+      logic [31:0] data;
+      status_settle();
+      apb_read(REG_CNT_ECC_CORR, data);
+      $display("count %s: CNT_ECC_CORR %0d, model %0d", name, data, model.count_ecc_corrected);
+      if (data != model.count_ecc_corrected) begin
+        sb.error($sformatf("count MISS %s: CNT_ECC_CORR %0d, the counting rule gives %0d", name, data,
+                           model.count_ecc_corrected));
+        model.count_ecc_corrected = data;
+      end
+    endtask
+
+    // an empty bank set that no earlier case used, and keys of it that share one key fold, so that a lookup of
+    // any of them reads every word that holds another
+    int count_sets_used[int];
+
+    task count_set(int unit, int count, output int set, output logic [71:0] keys[$]);
+      logic [71:0] key;
+      int place_unit;
+      int place_set;
+      bit empty;
+      do begin
+        set = random_range(0, 63);
+        empty = !count_sets_used.exists(unit * 64 + set);
+        foreach (model.stored[i]) begin
+          if (model.stored[i].unit == unit && model.stored[i].set == set) begin
+            empty = 1'b0;
+          end
+        end
+      end while (!empty);
+      count_sets_used[unit * 64 + set] = 1;
+      keys.delete();
+      keys.push_back(key_in_set(16'h0a00, unit, set));
+      while (keys.size() < count) begin
+        key = key_in_set(16'h0a00 + 16'(keys.size()), unit, set);
+        if (key_fold(key) == key_fold(keys[0])) begin
+          keys.push_back(key);
+        end
+      end
+    endtask
+
+    // postings to the bank's other sets, released at once, which keep its read-modify-write unit busy and the
+    // scrubber away from the case's errors; they are matched afterwards
+    task count_stream(int unit, int set, int count, output logic [71:0] keys[$], output logic [31:0] cookies[$]);
+      logic [71:0] key;
+      int set_count[64];
+      int other_sets;
+      int limit;
+      keys.delete();
+      cookies.delete();
+      other_sets = 0;
+      foreach (set_count[i]) begin
+        set_count[i] = 0;
+        if (i != set && !count_sets_used.exists(unit * 64 + i)) begin
+          other_sets++;
+        end
+      end
+      limit = (count + other_sets - 1) / other_sets;
+      if (limit > 4) begin
+        sb.error($sformatf("bench: %0d stream postings over %0d sets of bank %0d", count, other_sets, unit));
+        count = 4 * other_sets;
+        limit = 4;
+      end
+      for (int unsigned tag = random_word(); keys.size() < count; tag++) begin
+        key = make_key(16'h0a40, 24'h1, 32'(tag));
+        if (key_bank(key) == unit && key_set(key) != set && !count_sets_used.exists(unit * 64 + key_set(key))
+            && set_count[key_set(key)] < limit) begin
+          set_count[key_set(key)]++;
+          keys.push_back(key);
+        end
+      end
+      post_q.count_mode = COUNT_STREAM;
+      hold_sources(1'b1);
+      foreach (keys[i]) begin
+        cookies.push_back(post_push(keys[i], 1'b0, 1'b0, buffer_address(0), 0));
+      end
+      hold_sources(1'b0);
+    endtask
+
+    task count_stream_end(logic [71:0] keys[$], logic [31:0] cookies[$], string name);
+      int unsigned ids[$];
+      wait_idle(4000, {name, ": stream stored"});
+      foreach (keys[i]) begin
+        ids.push_back(header_push(keys[i], 0));
+      end
+      wait_idle(4000, {name, ": stream matched"});
+      foreach (keys[i]) begin
+        expect_outcome(ids[i], cookies[i], {name, ": stream posting matched"});
+      end
+      post_q.count_mode = COUNT_HOST;
+    endtask
+
+    // postings of the keys, one a way from way 0 up, and their single-bit errors in the ways of errors
+    task count_postings(int unit, int set, logic [71:0] keys[$], int errors[$], output logic [31:0] cookies[$],
+                        output logic [71:0] stream_keys[$], output logic [31:0] stream_cookies[$], input string name);
+      cookies.delete();
+      foreach (keys[i]) begin
+        cookies.push_back(post_push(keys[i], 1'b0, 1'b0, buffer_address(0), 0));
+      end
+      wait_idle(2000, {name, ": postings stored"});
+      count_stream(unit, set, 120, stream_keys, stream_cookies);
+      step(10);
+      foreach (errors[i]) begin
+        inject(unit, set, errors[i], random_range(0, 127), -1);
+        model.single_error(cookies[errors[i]]);
+      end
+      step(120);
+      if (post_q.pending() == 0) begin
+        sb.error($sformatf("%s not exercised: the stream to the bank ended before the lookups", name));
+      end
+    endtask
+
+    // a header consumes the posting whose entry has the error, committed before the write-back
+    // the count cases one after another; the waiting write-backs' case needs empty sets, and the
+    // others start from the count that the model keeps
+    task test_counts();
+      test_count_queue_full();
+      test_count_commit();
+      test_count_two_ways();
+      test_count_scrub();
+      test_count_flush_reset();
+    endtask
+
+    task test_count_commit();
+      logic [71:0] keys[$];
+      logic [31:0] cookies[$];
+      logic [71:0] stream_keys[$];
+      logic [31:0] stream_cookies[$];
+      int errors[$];
+      int unsigned msg_id;
+      int set;
+      int target;
+      string name;
+      for (int round = 0; round < 8; round++) begin
+        int unit;
+        unit = round % 4;
+        count_set(unit, 1 + random_range(0, 2), set, keys);
+        target = random_range(0, keys.size() - 1);
+        name = $sformatf("round %0d, bank %0d set %0d way %0d", round, unit, set, target);
+        errors.delete();
+        errors.push_back(target);
+        count_postings(unit, set, keys, errors, cookies, stream_keys, stream_cookies, name);
+        msg_id = header_push(keys[target], 0);
+        model.error_corrected(cookies[target]);
+        count_stream_end(stream_keys, stream_cookies, name);
+        expect_outcome(msg_id, cookies[target], {name, ": the posting with the error matched"});
+        foreach (keys[i]) begin
+          if (i != target) begin
+            msg_id = header_push(keys[i], 0);
+            wait_idle(2000, name);
+            expect_outcome(msg_id, cookies[i], {name, ": the other postings matched"});
+          end
+        end
+        count_check({name, ", consumed"});
+      end
+    endtask
+
+    // errors in both ways of one word: the header consumes one, the other is stored; one write-back counts
+    // both, and a second header consumes the other
+    task test_count_two_ways();
+      logic [71:0] keys[$];
+      logic [31:0] cookies[$];
+      logic [71:0] stream_keys[$];
+      logic [31:0] stream_cookies[$];
+      int errors[$];
+      int unsigned first_id;
+      int unsigned second_id;
+      int set;
+      string name;
+      for (int round = 0; round < 8; round++) begin
+        int unit;
+        unit = round % 4;
+        count_set(unit, 2, set, keys);
+        name = $sformatf("round %0d, bank %0d set %0d", round, unit, set);
+        errors.delete();
+        errors.push_back(0);
+        errors.push_back(1);
+        count_postings(unit, set, keys, errors, cookies, stream_keys, stream_cookies, name);
+        first_id = header_push(keys[round % 2], 0);
+        model.error_corrected(cookies[0]);
+        model.error_corrected(cookies[1]);
+        count_stream_end(stream_keys, stream_cookies, name);
+        count_check({name, ", one of the two consumed"});
+        second_id = header_push(keys[1 - round % 2], 0);
+        wait_idle(2000, name);
+        expect_outcome(first_id, cookies[round % 2], {name, ": first posting matched"});
+        expect_outcome(second_id, cookies[1 - round % 2], {name, ": second posting matched"});
+        count_check({name, ", both consumed"});
+      end
+    endtask
+
+    // headers that miss in six other sets of one bank, each reading a word with an error, fill the write-back
+    // queue; the header of way 2 of a set whose word 0 already waits then consumes its posting, and two more
+    // follow, so that a place freed then is taken again. Kind 0: way 2's word is not waiting, its error is never
+    // counted; kind 1: an earlier header asked for way 2's word, and the error is counted
+    task test_count_queue_full();
+      logic [71:0] keys[$];
+      logic [31:0] cookies[$];
+      logic [71:0] stream_keys[$];
+      logic [31:0] stream_cookies[$];
+      logic [31:0] count_before;
+      logic [31:0] data;
+      int errors[$];
+      int unsigned ids[$];
+      int unsigned msg_id;
+      int set;
+      int tries;
+      string name;
+      for (int round = 0; round < 8; round++) begin
+        int unit;
+        int kind;
+        bit exercised;
+        unit = round % 4;
+        kind = round % 2;
+        exercised = 1'b0;
+        tries = 0;
+        while (!exercised) begin
+          int filler_sets[$];
+          logic [71:0] filler_keys[$];
+          logic [71:0] filler_miss[$];
+          logic [31:0] filler_cookies[$];
+          logic [71:0] one[$];
+          logic [71:0] miss;
+          logic [71:0] order[$];
+          int filler_set;
+          filler_sets.delete();
+          filler_keys.delete();
+          filler_miss.delete();
+          for (int i = 0; i < 8; i++) begin
+            count_set(unit, 2, filler_set, one);
+            filler_sets.push_back(filler_set);
+            filler_keys.push_back(one[0]);
+            filler_miss.push_back(one[1]);
+          end
+          count_set(unit, 4, set, keys);
+          miss = keys[3];
+          keys.pop_back();
+          name = $sformatf("round %0d, bank %0d set %0d, %s", round, unit, set,
+                           kind == 0 ? "its word not waiting" : "its word waiting");
+          filler_cookies.delete();
+          foreach (filler_keys[i]) begin
+            filler_cookies.push_back(post_push(filler_keys[i], 1'b0, 1'b0, buffer_address(0), 0));
+          end
+          cookies.delete();
+          foreach (keys[i]) begin
+            cookies.push_back(post_push(keys[i], 1'b0, 1'b0, buffer_address(0), 0));
+          end
+          wait_idle(2000, {name, ": postings stored"});
+          status_settle();
+          apb_read(REG_CNT_ECC_CORR, count_before);
+          // one bit position for every error, so that each injection takes two writes
+          apb_write(REG_INJ_BIT_A, 32'(random_range(0, 127)) | 32'h100);
+          apb_write(REG_INJ_BIT_B, 32'd0);
+          count_stream(unit, set, 180, stream_keys, stream_cookies);
+          post_q.gap = 4;
+          step(10);
+          foreach (filler_sets[i]) begin
+            apb_write(REG_INJ_TARGET, 32'(unit) | (32'(filler_sets[i]) << 8));
+            apb_write(REG_INJ_GO, 32'd1);
+            model.single_error(filler_cookies[i]);
+          end
+          if (kind == 0) begin
+            apb_write(REG_INJ_TARGET, 32'(unit) | (32'(set) << 8));
+            apb_write(REG_INJ_GO, 32'd1);
+            model.single_error(cookies[0]);
+          end
+          apb_write(REG_INJ_TARGET, 32'(unit) | (32'(set) << 8) | (32'd2 << 16));
+          apb_write(REG_INJ_GO, 32'd1);
+          model.single_error(cookies[2]);
+          step(100);
+          if (post_q.pending() == 0) begin
+            sb.error($sformatf("%s not exercised: the stream to the bank ended before the lookups", name));
+          end
+
+          // a correction before the headers is the scrubber's, which may have taken an error ahead of its
+          // lookup: every error is then left to the scrubber and the round is run again
+          apb_read(REG_CNT_ECC_CORR, data);
+          if (data != count_before) begin
+            tries++;
+            $display("count %s: the scrubber corrected an error before its lookup, run again", name);
+            if (tries > 6) begin
+              sb.error($sformatf("%s not exercised: the scrubber met the errors first in 6 tries", name));
+              break;
+            end
+            count_stream_end(stream_keys, stream_cookies, name);
+            post_q.gap = 1;
+            step(4000);
+            model.errors_corrected();
+            count_check({name, ", errors left to the scrubber"});
+            continue;
+          end
+          exercised = 1'b1;
+
+          order.delete();
+          for (int i = 0; i < 5; i++) begin
+            order.push_back(filler_miss[i]);
+          end
+          order.insert(kind == 0 ? 5 : 1, miss);
+          order.push_back(keys[2]);
+          order.push_back(filler_miss[5]);
+          order.push_back(filler_miss[6]);
+          order.push_back(filler_miss[7]);
+          header_q.hold = 1'b1;
+          ids.delete();
+          foreach (order[i]) begin
+            ids.push_back(header_push(order[i], 0));
+          end
+          msg_id = ids[6];
+          sb.header_cycles.delete();
+          sb.record_accepts = 1'b1;
+          header_q.hold = 1'b0;
+          wait_idle(4000, {name, ": headers"});
+          sb.record_accepts = 1'b0;
+          expect_outcome(msg_id, cookies[2], {name, ": the posting of way 2 matched"});
+          count_stream_end(stream_keys, stream_cookies, name);
+          post_q.gap = 1;
+          step(4000);
+
+          // headers held up by admission leave the queue's state open: the round is run again
+          if (sb.header_cycles.size() != order.size() || sb.header_cycles[order.size() - 1] != sb.header_cycles[0] + order.size() - 1) begin
+            exercised = 1'b0;
+            tries++;
+            $display("count %s: the headers were not accepted in consecutive cycles, run again", name);
+            if (tries > 6) begin
+              sb.error($sformatf("%s not exercised: headers not accepted in consecutive cycles in 6 tries", name));
+              break;
+            end
+            model.error_lost(cookies[2]);
+            model.errors_corrected();
+            status_settle();
+            apb_read(REG_CNT_ECC_CORR, data);
+            model.count_ecc_corrected = data;
+            continue;
+          end
+          if (kind == 0) begin
+            model.error_lost(cookies[2]);
+          end else begin
+            model.error_corrected(cookies[2]);
+          end
+          model.errors_corrected();
+          count_check(name);
+        end
+      end
+    endtask
+
+    // errors in ways 0 and 2 of a set of three postings: the header of way 2 consumes it, its lookup writes
+    // word 0 back and asks for word 1 a cycle later; the scrubber then finds both words clean
+    task test_count_scrub();
+      logic [71:0] keys[$];
+      logic [31:0] cookies[$];
+      logic [71:0] stream_keys[$];
+      logic [31:0] stream_cookies[$];
+      int errors[$];
+      int unsigned msg_id;
+      int set;
+      string name;
+      for (int round = 0; round < 8; round++) begin
+        int unit;
+        unit = round % 4;
+        count_set(unit, 3, set, keys);
+        name = $sformatf("round %0d, bank %0d set %0d", round, unit, set);
+        errors.delete();
+        errors.push_back(0);
+        errors.push_back(2);
+        count_postings(unit, set, keys, errors, cookies, stream_keys, stream_cookies, name);
+        msg_id = header_push(keys[2], 0);
+        model.error_corrected(cookies[0]);
+        model.error_corrected(cookies[2]);
+        count_stream_end(stream_keys, stream_cookies, name);
+        expect_outcome(msg_id, cookies[2], {name, ": the posting of way 2 matched"});
+        count_check({name, ", after the lookup's write-backs"});
+        step(1500);
+        model.errors_corrected();
+        count_check({name, ", after the scrubber's passes"});
+        for (int i = 0; i < 2; i++) begin
+          msg_id = header_push(keys[i], 0);
+          wait_idle(2000, name);
+          expect_outcome(msg_id, cookies[i], {name, ": the stored postings matched"});
+        end
+      end
+    endtask
+
+    // errors in ways 0 and 2: the header of way 2 consumes it and a posting with a wrong count right behind
+    // it starts a flush, which returns the postings of ways 0 and 1 after the write-backs. Then a header
+    // corrects an error and rst_n falls a few cycles later: the reset clears the count
+    task test_count_flush_reset();
+      logic [71:0] keys[$];
+      logic [31:0] cookies[$];
+      logic [71:0] stream_keys[$];
+      logic [31:0] stream_cookies[$];
+      logic [31:0] data;
+      int errors[$];
+      int unsigned msg_id;
+      int set;
+      string name;
+      for (int round = 0; round < 4; round++) begin
+        int unit;
+        unit = round;
+        count_set(unit, 3, set, keys);
+        name = $sformatf("flush round %0d, bank %0d set %0d, %s", round, unit, set,
+                         (round % 2 == 0) ? "way 2 consumed" : "header behind the flush point");
+        errors.delete();
+        errors.push_back(0);
+        errors.push_back(2);
+        count_postings(unit, set, keys, errors, cookies, stream_keys, stream_cookies, name);
+        wait_idle(4000, {name, ": stream stored"});
+        hold_sources(1'b1);
+        msg_id = header_push(keys[2], 0);
+        post_q.count_mode = COUNT_FIXED;
+        void'(post_push(random_key(16'h0a60), 1'b0, 1'b0, buffer_address(0), 0, 16'(model.count_unexpected) ^ 16'h0100));
+        model.errors_corrected();
+        payload_q.hold = 1'b0;
+        if (round % 2 == 0) begin
+          header_q.hold = 1'b0;
+          wait_accepted(1'b1, sb.count_header + 1, name);
+          post_q.hold = 1'b0;
+        end else begin
+          post_q.hold = 1'b0;
+          wait_accepted(1'b0, sb.count_post + 1, name);
+          header_q.hold = 1'b0;
+        end
+        wait_idle(6000, name);
+        wait_flush_end(name);
+        post_q.count_mode = COUNT_HOST;
+        expect_outcome(msg_id, (round % 2 == 0) ? cookies[2] : 32'd0,
+                       {name, (round % 2 == 0) ? ": the posting of way 2 matched ahead of the flush point" :
+                                                 ": the header behind the flush point takes nothing"});
+        sb.check_flush(name, 0);
+        count_check({name, ", after the flush"});
+        overflow_clear(sb.returns_seen, 1'b1, {name, ": OVF_CLEAR after the flush"});
+        sb.host_release();
+        count_sets_used.delete();
+      end
+
+      for (int round = 0; round < 4; round++) begin
+        int unit;
+        unit = round;
+        count_set(unit, 1, set, keys);
+        name = $sformatf("reset round %0d, bank %0d set %0d", round, unit, set);
+        cookies.delete();
+        cookies.push_back(post_push(keys[0], 1'b0, 1'b0, buffer_address(0), 0));
+        wait_idle(2000, {name, ": posting stored"});
+        count_check({name, ", before the error"});
+        inject(unit, set, 0, random_range(0, 127), -1);
+        model.single_error(cookies[0]);
+        step(120);
+        msg_id = header_push(keys[0], 0);
+        model.error_corrected(cookies[0]);
+        step(round);
+        reset_pulse(1);
+        wait_ready(2000, name);
+        wait_idle(4000, name);
+        count_check({name, ", after rst_n"});
+        count_sets_used.delete();
+      end
+    endtask
+
     task test_payload();
       int unsigned lengths[10] = '{0, 1, 63, 64, 65, 127, 128, 129, 1000, 4096};
       int unsigned offsets[4] = '{0, 1, 17, 63};
