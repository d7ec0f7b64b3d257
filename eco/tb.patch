--- a/tb/dory_mus_tb.sv
+++ b/tb/dory_mus_tb.sv
@@ -8,6 +8,8 @@
   localparam int ERROR_LIMIT = 40;
   localparam int WIDE_SEGMENTS = 42;
   localparam int FLUSH_SEGMENTS = 20;
+  localparam int THRESHOLD_LATENCY = 4;
+  localparam int HOST_WAIT_LIMIT = 80;
 
   typedef struct {
     logic [27:0] lpn;
@@ -1257,57 +1259,7 @@
       fail("DR-1: the host stream was not held back, so the case did not arise");
     settle("DR-1");
 
-    // DR-2: a relocation must not overtake an older host update, twice, the
-    // second time behind a GC queue filled to the priority threshold
-    for (int variant = 0; variant < 2; variant++) begin
-      logic [27:0] resident;
-      target = lpn_in_bank_set(2, 36 + 4 * variant);
-      resident = {lpn_segment(target), lpn_in_set(lpn_segment(target), 100)[7:0]};
-      send_update(resident, next_ppn());
-      wait_host_idle("DR-2");
-      u_dma.latency_cycles = 0;
-      flush_log("DR-2 preload");
-      u_dma.latency_cycles = 300;
-      old_ppn = model.likely_current(target);
-      fill_set(2, 36 + 4 * variant, first, second);
-      host_ppn = next_ppn();
-      send_update(target, host_ppn);
-      wait_host_accepted(host_ppn, "DR-2");
-      wait_cycles(4);
-      if (variant == 1)
-        for (int i = 0; i < 7; i++) begin
-          logic [27:0] other;
-          other = lpn_in_bank_set(2, 100 + 4 * i);
-          send_relocation(other, flash.read(int'(other)), next_ppn());
-        end
-      new_ppn = next_ppn();
-      send_relocation(target, old_ppn, new_ppn);
-      quiesce("DR-2");
-      expect_status(new_ppn, STATUS_STALE, variant != 0 ? "DR-2 behind a full GC queue" : "DR-2");
-      send_lookup(target, int'(RESULT_LOG));
-      settle("DR-2");
-    end
-
-    // case a: the relocation waits for the older host update and commits
-    target = lpn_in_bank_set(3, 200);
-    send_update(target, next_ppn());
-    fill_set(3, 44, first, second);
-    blocker = lpn_in_bank_set(3, 44);
-    send_update(blocker, next_ppn());
-    host_ppn = next_ppn();
-    send_update(target, host_ppn);
-    wait_host_accepted(host_ppn, "case a");
-    wait_cycles(3);
-    new_ppn = next_ppn();
-    send_relocation(target, host_ppn, new_ppn);
-    quiesce("case a");
-    expect_status(new_ppn, STATUS_COMMIT, "case a");
-    send_lookup(target, int'(RESULT_LOG));
-    settle("case a");
-    send_lookup(target);
-    quiesce("case a final");
-    if (flash.read(int'(target)) != new_ppn && model.likely_current(target) != new_ppn)
-      fail("case a: the LPN does not end at the relocated PPN");
+    held_update_cases("");
 
     // case d and DR-3: a relocation waiting for its segment meets a younger
     // host update of the same LPN, then of the other LPN in the same word,
@@ -1355,6 +1307,404 @@
     final_check("races");
   endtask
 
+  // relocation priority
+  // Every contest takes fresh sets of bank 1, so no set fills and no drain
+  // starts while lookups hold the bank.
+  int contest_set = 0;
+
+  task automatic contest_entries(int count, output logic [27:0] lpns[$]);
+    int entries;
+    int waited;
+    entries = int'(stat_log_entries);
+    lpns.delete();
+    for (int i = 0; i < count; i++) begin
+      lpns.push_back(lpn_in_bank_set(1, contest_set));
+      contest_set++;
+      send_update(lpns[i], next_ppn());
+    end
+    quiesce("contest entries");
+    waited = 0;
+    while (int'(stat_log_entries) != entries + count && waited < 200) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (int'(stat_log_entries) != entries + count)
+      fail($sformatf("contest entries: stat_log_entries %0d, expected %0d", stat_log_entries, entries + count));
+  endtask
+
+  function automatic void hold_bank_with_lookups();
+    segment_base = fresh_segment();
+    segment_count = 4;
+    bank_filter = 1;
+    lookup_fresh_percent = 100;
+    lookup_idle_percent = 0;
+    lookup_auto = 1;
+  endfunction
+
+  // The relocation heads the GC queue of bank 1 with queued - 1 more behind
+  // it, and a younger host update of its lpn heads the host queue. Both wait
+  // behind lookups to the bank, which pause before either has waited 32
+  // cycles. The relocation commits if it wins the contest and is stale if the
+  // update goes first.
+  task automatic contest(int queued, bit relocation_wins, string where, int threshold_before = -1, int threshold_after = -1);
+    logic [27:0] lpns[$];
+    logic [31:0] new_ppn;
+    logic [31:0] host_ppn;
+    logic [31:0] last_ppn;
+
+    contest_entries(queued, lpns);
+    hold_bank_with_lookups();
+    wait_cycles(10);
+
+    new_ppn = next_ppn();
+    send_relocation(lpns[0], model.likely_current(lpns[0]), new_ppn);
+    wait_relocation_accepted(new_ppn, where);
+    last_ppn = new_ppn;
+    for (int i = 1; i < queued; i++) begin
+      last_ppn = next_ppn();
+      send_relocation(lpns[i], model.likely_current(lpns[i]), last_ppn);
+    end
+    if (threshold_before >= 0) begin
+      wait_relocation_accepted(last_ppn, where);
+      send_config(REG_GC_PRIORITY_THRESHOLD, 32'(threshold_before));
+    end
+    host_ppn = next_ppn();
+    send_update(lpns[0], host_ppn);
+    wait_host_accepted(host_ppn, where);
+    wait_relocation_accepted(last_ppn, where);
+    if (threshold_after >= 0) begin
+      send_config(REG_GC_PRIORITY_THRESHOLD, 32'(threshold_after));
+      wait_host_idle(where);
+    end
+    wait_cycles(THRESHOLD_LATENCY);
+    lookup_auto = 0;
+
+    quiesce(where);
+    expect_status(new_ppn, relocation_wins ? STATUS_COMMIT : STATUS_STALE, where);
+    note_status(new_ppn, where);
+    send_lookup(lpns[0], int'(RESULT_LOG));
+    quiesce(where);
+  endtask
+
+  // One side waits 32 cycles behind lookups that do not pause, while the
+  // other starts waiting later. The side that waited 32 cycles goes first
+  // whatever the threshold prefers. The relocation is kept from waiting by
+  // four earlier relocations of the bank, whose completions are held with
+  // gc_done_ready low. Four fill the path from the bank to gc_done, and with
+  // more of them the relocation would not head its queue in the contest.
+  task automatic aged_contest(bit host_first, string where);
+    logic [27:0] lpns[$];
+    logic [31:0] new_ppn;
+    logic [31:0] host_ppn;
+
+    contest_entries(5, lpns);
+    if (host_first) begin
+      done_ready_percent = 0;
+      for (int i = 1; i < 5; i++)
+        send_relocation(lpns[i], model.likely_current(lpns[i]), next_ppn());
+      wait_cycles(40);
+    end
+    hold_bank_with_lookups();
+    wait_cycles(10);
+
+    new_ppn = next_ppn();
+    send_relocation(lpns[0], model.likely_current(lpns[0]), new_ppn);
+    wait_relocation_accepted(new_ppn, where);
+    if (!host_first)
+      wait_cycles(12);
+    host_ppn = next_ppn();
+    send_update(lpns[0], host_ppn);
+    wait_host_accepted(host_ppn, where);
+    if (host_first) begin
+      wait_cycles(12);
+      done_ready_percent = 100;
+    end
+    wait_cycles(120);
+    lookup_auto = 0;
+
+    quiesce(where);
+    expect_status(new_ppn, host_first ? STATUS_STALE : STATUS_COMMIT, where);
+    note_status(new_ppn, where);
+    send_lookup(lpns[0], int'(RESULT_LOG));
+    quiesce(where);
+  endtask
+
+  function automatic void note_status(logic [31:0] ppn, string where);
+    if (relocation_by_ppn.exists(ppn) && relocation_by_ppn[ppn].done)
+      note($sformatf("%s: relocation %s", where, status_name(relocation_by_ppn[ppn].status)));
+  endfunction
+
+  task automatic set_threshold(int value);
+    send_config(REG_GC_PRIORITY_THRESHOLD, 32'(value));
+    wait_host_idle("threshold write");
+  endtask
+
+  // ECO-1: single host updates to bank 1 at threshold 0 while relocations
+  // keep its GC queue full and lookups run at one a cycle over all banks.
+  // Each update must reach the log within the 32-cycle rule's bound.
+  task automatic host_behind_relocations();
+    logic [27:0] lpns[$];
+    logic [27:0] fresh[$];
+    int waited;
+    int longest;
+
+    set_threshold(0);
+    contest_entries(8, lpns);
+    for (int i = 0; i < 6; i++) begin
+      fresh.push_back(lpn_in_bank_set(1, contest_set));
+      contest_set++;
+    end
+
+    segment_base = fresh_segment();
+    segment_count = 8;
+    bank_filter = -1;
+    lookup_fresh_percent = 100;
+    lookup_idle_percent = 0;
+    lookup_auto = 1;
+    for (int i = 0; i < 64; i++)
+      send_relocation(lpns[i % 8], 32'h0BAD_0000 + 32'(i), next_ppn());
+    wait_cycles(60);
+
+    longest = 0;
+    foreach (fresh[i]) begin
+      logic [31:0] ppn;
+      int entries;
+      entries = int'(stat_log_entries);
+      ppn = next_ppn();
+      send_update(fresh[i], ppn);
+      wait_host_accepted(ppn, "host behind relocations");
+      waited = 0;
+      while (int'(stat_log_entries) == entries && waited < HOST_WAIT_LIMIT) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (int'(stat_log_entries) == entries)
+        fail($sformatf("host behind relocations: update %0d not in the log %0d cycles after its acceptance", i, HOST_WAIT_LIMIT));
+      if (waited > longest)
+        longest = waited;
+      if (gc_queue.size() == 0)
+        fail("host behind relocations: the relocations ran out before the updates");
+    end
+    note($sformatf("host behind relocations: the longest update reached the log %0d cycles after its acceptance, %0d relocations still to send",
+                   longest, gc_queue.size()));
+    gc_queue.delete();
+    quiesce("host behind relocations");
+  endtask
+
+  // ECO-2: host update H0 of another lpn and relocation R1 accepted in one
+  // cycle, the younger update H2 of R1's lpn in the next and a threshold write
+  // of 1 after it. The write leaves the ingress behind the three words and
+  // decides only from the second cycle after that, so H2 wins the contest that
+  // follows H0 and R1 is stale. With the threshold written first, R1 wins the
+  // same contest and commits.
+  task automatic threshold_behind_backlog(bit written_first, string where);
+    logic [27:0] lpns[$];
+    logic [31:0] first_ppn;
+    logic [31:0] new_ppn;
+
+    set_threshold(written_first ? 1 : 6);
+    contest_entries(2, lpns);
+    first_ppn = next_ppn();
+    new_ppn = next_ppn();
+    send_update(lpns[1], first_ppn);
+    send_relocation(lpns[0], model.likely_current(lpns[0]), new_ppn);
+    send_update(lpns[0], next_ppn());
+    if (!written_first)
+      send_config(REG_GC_PRIORITY_THRESHOLD, 32'd1);
+    quiesce(where);
+    if (host_accept_cycle[first_ppn] != relocation_by_ppn[new_ppn].cycle)
+      fail($sformatf("%s: the first update and the relocation were accepted in cycles %0d and %0d, not in one", where,
+                     host_accept_cycle[first_ppn], relocation_by_ppn[new_ppn].cycle));
+    expect_status(new_ppn, written_first ? STATUS_COMMIT : STATUS_STALE, where);
+    note_status(new_ppn, where);
+    send_lookup(lpns[0], int'(RESULT_LOG));
+    quiesce(where);
+  endtask
+
+  // ECO-3: at threshold 0 the relocation has no completion entry while four
+  // completions of its bank are held, so the younger update starts first and
+  // the relocation is stale, with no lookups in the way.
+  task automatic completion_path_full();
+    logic [27:0] lpns[$];
+    logic [31:0] new_ppn;
+    logic [31:0] host_ppn;
+
+    set_threshold(0);
+    contest_entries(5, lpns);
+    done_ready_percent = 0;
+    for (int i = 1; i < 5; i++)
+      send_relocation(lpns[i], model.likely_current(lpns[i]), next_ppn());
+    wait_cycles(40);
+    new_ppn = next_ppn();
+    send_relocation(lpns[0], model.likely_current(lpns[0]), new_ppn);
+    wait_relocation_accepted(new_ppn, "completion path full");
+    host_ppn = next_ppn();
+    send_update(lpns[0], host_ppn);
+    wait_host_accepted(host_ppn, "completion path full");
+    wait_cycles(30);
+    done_ready_percent = 100;
+    quiesce("completion path full");
+    expect_status(new_ppn, STATUS_STALE, "completion path full");
+    note_status(new_ppn, "completion path full");
+  endtask
+
+  // ECO-4: at threshold 2 the head relocation R1 wins with R2 behind it, the
+  // update starts next, and R2 has no contest of its own until R1 has left the
+  // count, so it follows the update and is stale.
+  task automatic count_after_start();
+    logic [27:0] lpns[$];
+    logic [31:0] first_ppn;
+    logic [31:0] second_ppn;
+    logic [31:0] host_ppn;
+
+    set_threshold(2);
+    contest_entries(2, lpns);
+    hold_bank_with_lookups();
+    wait_cycles(10);
+    first_ppn = next_ppn();
+    second_ppn = next_ppn();
+    send_relocation(lpns[1], model.likely_current(lpns[1]), first_ppn);
+    send_relocation(lpns[0], model.likely_current(lpns[0]), second_ppn);
+    wait_relocation_accepted(second_ppn, "count after start");
+    host_ppn = next_ppn();
+    send_update(lpns[0], host_ppn);
+    wait_host_accepted(host_ppn, "count after start");
+    wait_cycles(THRESHOLD_LATENCY);
+    lookup_auto = 0;
+    quiesce("count after start");
+    expect_status(first_ppn, STATUS_COMMIT, "count after start, head relocation");
+    expect_status(second_ppn, STATUS_STALE, "count after start, second relocation");
+    note_status(second_ppn, "count after start, second relocation");
+  endtask
+
+  task automatic test_priority();
+    rsp_ready_percent = 100;
+    done_ready_percent = 100;
+    u_dma.latency_cycles = 0;
+
+    // reset value 6
+    contest(5, 0, "reset value, 5 queued");
+    contest(6, 1, "reset value, 6 queued");
+    contest(8, 1, "reset value, 8 queued");
+
+    // thresholds 0, 6 and 7 below and at the count
+    set_threshold(0);
+    contest(1, 1, "threshold 0, 1 queued");
+    contest(4, 1, "threshold 0, 4 queued");
+    set_threshold(32'hFFFF_FFF8);
+    contest(1, 1, "threshold 0 written with bits 31:3 set, 1 queued");
+    set_threshold(6);
+    contest(5, 0, "threshold 6, 5 queued");
+    contest(6, 1, "threshold 6, 6 queued");
+    set_threshold(7);
+    contest(6, 0, "threshold 7, 6 queued");
+    contest(7, 1, "threshold 7, 7 queued");
+    contest(8, 1, "threshold 7, 8 queued");
+
+    // a write between the queued relocations and the update, then after both
+    set_threshold(7);
+    contest(6, 1, "threshold 7 to 0 before the update", 0);
+    contest(6, 0, "threshold 0 to 7 before the update", 7);
+    set_threshold(0);
+    contest(6, 0, "threshold 0 to 7 after the update", -1, 7);
+    contest(6, 1, "threshold 7 to 0 after the update", -1, 0);
+
+    // the 32-cycle rule above the threshold
+    set_threshold(0);
+    aged_contest(1, "threshold 0, the update waits 32 cycles first");
+    set_threshold(7);
+    aged_contest(0, "threshold 7, the relocation waits 32 cycles first");
+
+    // the register returns to 6 on a core reset
+    set_threshold(0);
+    core_reset_pulse();
+    wait_stat_ready("priority: core reset");
+    contest(5, 0, "reset value after a core reset, 5 queued");
+
+    // cases of the ECO review
+    threshold_behind_backlog(0, "threshold write behind a backlog in the ingress");
+    threshold_behind_backlog(1, "threshold written ahead of the same words");
+    completion_path_full();
+    count_after_start();
+    host_behind_relocations();
+    bank_filter = -1;
+
+    // ordering with relocations winning every contest
+    set_threshold(0);
+    held_update_cases(" at threshold 0");
+    u_dma.latency_cycles = 0;
+    note($sformatf("priority: %0d sets of bank 1 used by the contests", contest_set));
+    final_check("priority");
+  endtask
+
+  // held host updates against a later relocation of the same lpn
+  task automatic held_update_cases(string suffix);
+    logic [27:0] first;
+    logic [27:0] second;
+    logic [27:0] blocker;
+    logic [27:0] target;
+    logic [31:0] old_ppn;
+    logic [31:0] host_ppn;
+    logic [31:0] new_ppn;
+    string where_dr2;
+    string where_case_a;
+
+    where_dr2 = {"DR-2", suffix};
+    where_case_a = {"case a", suffix};
+
+    // DR-2: a relocation must not overtake an older host update, twice, the
+    // second time behind a GC queue filled to the priority threshold
+    for (int variant = 0; variant < 2; variant++) begin
+      logic [27:0] resident;
+      target = lpn_in_bank_set(2, 36 + 4 * variant);
+      resident = {lpn_segment(target), lpn_in_set(lpn_segment(target), 100)[7:0]};
+      send_update(resident, next_ppn());
+      wait_host_idle(where_dr2);
+      u_dma.latency_cycles = 0;
+      flush_log({where_dr2, " preload"});
+      u_dma.latency_cycles = 300;
+      old_ppn = model.likely_current(target);
+      fill_set(2, 36 + 4 * variant, first, second);
+      host_ppn = next_ppn();
+      send_update(target, host_ppn);
+      wait_host_accepted(host_ppn, where_dr2);
+      wait_cycles(4);
+      if (variant == 1)
+        for (int i = 0; i < 7; i++) begin
+          logic [27:0] other;
+          other = lpn_in_bank_set(2, 100 + 4 * i);
+          send_relocation(other, flash.read(int'(other)), next_ppn());
+        end
+      new_ppn = next_ppn();
+      send_relocation(target, old_ppn, new_ppn);
+      quiesce(where_dr2);
+      expect_status(new_ppn, STATUS_STALE, variant != 0 ? {where_dr2, " behind a full GC queue"} : where_dr2);
+      send_lookup(target, int'(RESULT_LOG));
+      settle(where_dr2);
+    end
+
+    // case a: the relocation waits for the older host update and commits
+    target = lpn_in_bank_set(3, 200);
+    send_update(target, next_ppn());
+    fill_set(3, 44, first, second);
+    blocker = lpn_in_bank_set(3, 44);
+    send_update(blocker, next_ppn());
+    host_ppn = next_ppn();
+    send_update(target, host_ppn);
+    wait_host_accepted(host_ppn, where_case_a);
+    wait_cycles(3);
+    new_ppn = next_ppn();
+    send_relocation(target, host_ppn, new_ppn);
+    quiesce(where_case_a);
+    expect_status(new_ppn, STATUS_COMMIT, where_case_a);
+    send_lookup(target, int'(RESULT_LOG));
+    settle(where_case_a);
+    send_lookup(target);
+    quiesce({where_case_a, " final"});
+    if (flash.read(int'(target)) != new_ppn && model.likely_current(target) != new_ppn)
+      fail({where_case_a, ": the LPN does not end at the relocated PPN"});
+  endtask
+
   // A check op in the cache meets the broadcast of a younger host update of
   // its LPN, swept over the cycles around its compare. Either outcome is legal.
   task automatic check_meets_broadcast();
@@ -3428,6 +3778,7 @@
       "workload": test_workload(0);
       "wide": test_workload(1);
       "races": test_races();
+      "priority": test_priority();
       "core_reset": test_core_reset();
       "dma_reset": test_dma_reset();
       "bist": test_bist();
