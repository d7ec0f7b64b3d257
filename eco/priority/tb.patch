--- a/tb/dory_mus_tb.sv
+++ b/tb/dory_mus_tb.sv
@@ -8,6 +8,8 @@
   localparam int ERROR_LIMIT = 40;
   localparam int WIDE_SEGMENTS = 42;
   localparam int FLUSH_SEGMENTS = 20;
+  localparam int THRESHOLD_LATENCY = 4;
+  localparam int HOST_WAIT_LIMIT = 80;
   localparam int TORN_WRITEBACK_STARVE = 100;
   localparam int TORN_WRITEBACK_FIRST = 4;
   localparam int TORN_WRITEBACK_ROUNDS = 3;
@@ -201,6 +203,8 @@
   mus_lookup open_lookups[$];
   mus_relocation relocation_by_ppn[logic [31:0]];
   longint host_accept_cycle[logic [31:0]];
+  longint config_accept_cycle = 0;
+  longint lookup_bank_cycle[4] = '{0, 0, 0, 0};
   logic [27:0] touched_lpns[$];
   bit touched_set[int];
   bit reset_acted = 0;
@@ -456,6 +460,7 @@
         end
         OPCODE_CONFIG: begin
           model.host_other(cycle);
+          config_accept_cycle = cycle;
           if (host_data[39:32] == REG_COUNTER_CLEAR) begin
             clear_cycle = cycle;
             count_updates = 0;
@@ -496,6 +501,7 @@
       lookup.expect_result = lookup_current.expect_result;
       lookup.must_equal_flash = final_phase;
       open_lookups.push_back(lookup);
+      lookup_bank_cycle[lpn_bank(lkp_req_lpn)] = cycle;
       lookups_accepted++;
       if (epoch_first_lookup < 0)
         epoch_first_lookup = cycle;
@@ -1310,57 +1316,7 @@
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
@@ -1408,6 +1364,675 @@
     final_check("races");
   endtask
 
+  // relocation priority
+  // Every contest takes fresh sets of bank 1, so no set fills and no drain
+  // starts while lookups hold the bank.
+  int contest_set = 0;
+
+  task automatic contest_entries(int count, output logic [27:0] lpns[$], input int bank = 1);
+    int entries;
+    int waited;
+    entries = int'(stat_log_entries);
+    lpns.delete();
+    for (int i = 0; i < count; i++) begin
+      lpns.push_back(lpn_in_bank_set(bank, contest_set));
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
+  // Both sides wait 32 cycles. The relocation is accepted one cycle ahead of
+  // the update, so both requests stand from the same cycle and count the same
+  // lookups, which never pause. The threshold then decides as in any contest.
+  // A lookup held past its 8 cycles shows that lk_block rose.
+  task automatic aged_both_contest(int threshold, bit relocation_wins, string where);
+    logic [27:0] lpns[$];
+    logic [31:0] new_ppn;
+    logic [31:0] host_ppn;
+
+    set_threshold(threshold);
+    contest_entries(1, lpns);
+    hold_bank_with_lookups();
+    wait_cycles(10);
+    max_latency = 0;
+
+    new_ppn = next_ppn();
+    host_ppn = next_ppn();
+    send_relocation(lpns[0], model.likely_current(lpns[0]), new_ppn);
+    @(posedge core_clk);
+    send_update(lpns[0], host_ppn);
+    wait_host_accepted(host_ppn, where);
+    wait_cycles(120);
+    lookup_auto = 0;
+
+    quiesce(where);
+    if (host_accept_cycle[host_ppn] != relocation_by_ppn[new_ppn].cycle + 1)
+      fail($sformatf("%s: relocation and update accepted in cycles %0d and %0d, not in consecutive ones, so the case did not arise",
+                     where, relocation_by_ppn[new_ppn].cycle, host_accept_cycle[host_ppn]));
+    if (max_latency <= 8)
+      fail($sformatf("%s: no lookup was held, so no operation waited 32 cycles", where));
+    expect_status(new_ppn, relocation_wins ? STATUS_COMMIT : STATUS_STALE, where);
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
+    // thresholds 1 to 5 one below and at the count, where threshold 1 has no
+    // count below it
+    for (int threshold = 1; threshold <= 5; threshold++) begin
+      set_threshold(threshold);
+      if (threshold > 1)
+        contest(threshold - 1, 0, $sformatf("threshold %0d, %0d queued", threshold, threshold - 1));
+      contest(threshold, 1, $sformatf("threshold %0d, %0d queued", threshold, threshold));
+    end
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
+    aged_both_contest(7, 0, "threshold 7, both wait 32 cycles");
+    aged_both_contest(1, 1, "threshold 1, both wait 32 cycles");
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
+  // threshold timing
+  // The lookups to bank 1 stop with the one accepted in cycle t, whose A in
+  // t+4 is the last cycle that they hold the port, so the contest falls in
+  // t+5. The threshold word is accepted in cycle t+offset into an empty
+  // ingress, leaves it two cycles later and decides from t+offset+4, so
+  // offsets up to 1 meet the new value and larger ones the old. The count is
+  // 1, so the relocation wins at thresholds 0 and 1.
+  task automatic threshold_edge_contest(int old_threshold, int new_threshold, int offset, string where);
+    logic [27:0] lpns[$];
+    logic [31:0] new_ppn;
+    logic [31:0] host_ppn;
+    int deciding;
+
+    set_threshold(old_threshold);
+    contest_entries(1, lpns);
+    hold_bank_with_lookups();
+    wait_cycles(10);
+    new_ppn = next_ppn();
+    send_relocation(lpns[0], model.likely_current(lpns[0]), new_ppn);
+    wait_relocation_accepted(new_ppn, where);
+    host_ppn = next_ppn();
+    send_update(lpns[0], host_ppn);
+    wait_host_accepted(host_ppn, where);
+    wait_cycles(4);
+
+    word_around_lookup_stop(offset, 0, 96'(config_word(REG_GC_PRIORITY_THRESHOLD, 32'(new_threshold))));
+
+    quiesce(where);
+    if (config_accept_cycle - lookup_bank_cycle[1] != longint'(offset))
+      fail($sformatf("%s: threshold word accepted %0d cycles after the last lookup, not %0d, so the case did not arise",
+                     where, config_accept_cycle - lookup_bank_cycle[1], offset));
+    deciding = offset <= 1 ? new_threshold : old_threshold;
+    expect_status(new_ppn, deciding <= 1 ? STATUS_COMMIT : STATUS_STALE, where);
+    note_status(new_ppn, where);
+    send_lookup(lpns[0], int'(RESULT_LOG));
+    quiesce(where);
+  endtask
+
+  // The lookups stop and the word is queued so that it is accepted offset
+  // cycles after the last lookup. A word or lookup queued at an edge is
+  // accepted at the next one, and the callers check the cycles.
+  task automatic word_around_lookup_stop(int offset, bit relocation, logic [95:0] word);
+    int stop_step;
+    int send_step;
+    stop_step = offset < 1 ? 1 - offset : 0;
+    send_step = stop_step + offset - 1;
+    for (int step = 0; step <= stop_step || step <= send_step; step++) begin
+      if (step == stop_step)
+        lookup_auto = 0;
+      if (step == send_step) begin
+        if (relocation)
+          gc_queue.push_back(word);
+        else
+          host_queue.push_back(word[63:0]);
+      end
+      @(posedge core_clk);
+    end
+  endtask
+
+  // A second relocation of bank 1 is accepted in cycle t+offset into an empty
+  // ingress and is in the GC queue from t+offset+3, where it joins the count.
+  // At threshold 2 the relocation wins the contest in t+5 only with it, so
+  // offsets up to 2 give COMMIT.
+  task automatic count_edge_contest(int offset, string where);
+    logic [27:0] lpns[$];
+    logic [31:0] new_ppn;
+    logic [31:0] host_ppn;
+    logic [31:0] joining_ppn;
+
+    set_threshold(2);
+    contest_entries(2, lpns);
+    hold_bank_with_lookups();
+    wait_cycles(10);
+    new_ppn = next_ppn();
+    send_relocation(lpns[0], model.likely_current(lpns[0]), new_ppn);
+    wait_relocation_accepted(new_ppn, where);
+    host_ppn = next_ppn();
+    send_update(lpns[0], host_ppn);
+    wait_host_accepted(host_ppn, where);
+    wait_cycles(4);
+    joining_ppn = next_ppn();
+    word_around_lookup_stop(offset, 1, relocation_word(lpns[1], model.likely_current(lpns[1]), joining_ppn));
+
+    quiesce(where);
+    if (relocation_by_ppn[joining_ppn].cycle - lookup_bank_cycle[1] != longint'(offset))
+      fail($sformatf("%s: second relocation accepted %0d cycles after the last lookup, not %0d, so the case did not arise",
+                     where, relocation_by_ppn[joining_ppn].cycle - lookup_bank_cycle[1], offset));
+    expect_status(new_ppn, offset <= 2 ? STATUS_COMMIT : STATUS_STALE, where);
+    note_status(new_ppn, where);
+    send_lookup(lpns[0], int'(RESULT_LOG));
+    quiesce(where);
+  endtask
+
+  function automatic logic [27:0] miss_lpn(int bank);
+    logic [27:0] lpn;
+    do
+      lpn = {segment_base + 20'(random.below(4)), 8'(random.below(256))};
+    while (lpn_bank(lpn) != bank);
+    return lpn;
+  endfunction
+
+  // The threshold word of 1 waits in the ingress behind relocation W of bank
+  // 2, whose GC queue holds eight relocations. Lookups in pairs to banks 1
+  // and 2 hold the writes of both banks, and the last pair to bank 2 is
+  // accepted in cycle t. The head relocation of bank 2 then starts in t+5,
+  // the count drops in t+9, W leaves the ingress in t+9, the threshold word
+  // in t+10, and it decides from t+12. Lookups to bank 1 go on for tail
+  // cycles after t, so its contest falls in t+tail+5 and meets the new value
+  // only for a tail of 7 or more. Two host updates of bank 3 follow the
+  // threshold word, so that the second waits at the port while the ingress
+  // is held.
+  task automatic held_threshold_contest(int tail, string where);
+    logic [27:0] lpns[$];
+    logic [27:0] queued[$];
+    logic [31:0] new_ppn;
+    logic [31:0] host_ppn;
+    logic [31:0] last_ppn;
+    logic [31:0] follower_ppn;
+    logic [31:0] late_ppn;
+    int stage;
+    int release_step;
+    int step;
+    longint held_from;
+
+    set_threshold(7);
+    contest_entries(1, lpns);
+    contest_entries(9, queued, 2);
+    segment_base = fresh_segment();
+    max_latency = 0;
+    new_ppn = next_ppn();
+    host_ppn = next_ppn();
+    follower_ppn = next_ppn();
+    late_ppn = next_ppn();
+
+    // pairs of lookups, and the words between them
+    stage = 0;
+    release_step = -1;
+    step = 0;
+    while (release_step < 0 || step < release_step || step % 4 != 0) begin
+      send_lookup(miss_lpn(step % 4 < 2 ? 1 : 2));
+      case (stage)
+        0: if (step == 8) begin
+          send_relocation(lpns[0], model.likely_current(lpns[0]), new_ppn);
+          stage = 1;
+        end
+        1: if (relocation_by_ppn.exists(new_ppn)) begin
+          send_update(lpns[0], host_ppn);
+          stage = 2;
+        end
+        2: if (host_accept_cycle.exists(host_ppn)) begin
+          foreach (queued[i]) begin
+            last_ppn = next_ppn();
+            send_relocation(queued[i], model.likely_current(queued[i]), last_ppn);
+          end
+          stage = 3;
+        end
+        3: if (relocation_by_ppn.exists(last_ppn)) begin
+          send_config(REG_GC_PRIORITY_THRESHOLD, 32'd1);
+          send_update(lpn_in_bank_set(3, contest_set), follower_ppn);
+          send_update(lpn_in_bank_set(3, contest_set + 1), late_ppn);
+          contest_set += 2;
+          stage = 4;
+        end
+        4: if (host_accept_cycle.exists(follower_ppn)) begin
+          release_step = step + 4;
+          stage = 5;
+        end
+        default: ;
+      endcase
+      step++;
+      @(posedge core_clk);
+      if (step > 400) begin
+        fail($sformatf("%s: the words were not accepted within %0d cycles", where, step));
+        break;
+      end
+    end
+    held_from = config_accept_cycle;
+
+    // lookups to bank 1 alone
+    for (int i = 0; i < tail; i++) begin
+      send_lookup(miss_lpn(1));
+      @(posedge core_clk);
+    end
+
+    quiesce(where);
+    if (lookup_bank_cycle[1] - lookup_bank_cycle[2] != longint'(tail) || max_latency != 8)
+      fail($sformatf("%s: lookups to bank 1 ended %0d cycles after those to bank 2, not %0d, or one was held (%0d cycles), so the case did not arise",
+                     where, lookup_bank_cycle[1] - lookup_bank_cycle[2], tail, max_latency));
+    if (host_accept_cycle[late_ppn] <= lookup_bank_cycle[2] + 5)
+      fail($sformatf("%s: the host word behind the threshold word was accepted in cycle %0d, before bank 2 could move (%0d), so the ingress was not held",
+                     where, host_accept_cycle[late_ppn], lookup_bank_cycle[2] + 5));
+    note($sformatf("%s: threshold word held in the ingress from cycle %0d, bank 2 free from cycle %0d, contest in cycle %0d",
+                   where, held_from, lookup_bank_cycle[2] + 5, lookup_bank_cycle[1] + 5));
+    expect_status(new_ppn, tail >= 7 ? STATUS_COMMIT : STATUS_STALE, where);
+    note_status(new_ppn, where);
+    send_lookup(lpns[0], int'(RESULT_LOG));
+    quiesce(where);
+  endtask
+
+  task automatic test_priority_timing();
+    rsp_ready_percent = 100;
+    done_ready_percent = 100;
+    u_dma.latency_cycles = 0;
+    contest_set = 0;
+
+    // threshold word accepted around the contest
+    threshold_edge_contest(7, 1, 2, "threshold 7 to 1, word 2 cycles after the lookups");
+    threshold_edge_contest(7, 1, 1, "threshold 7 to 1, word 1 cycle after the lookups");
+    threshold_edge_contest(7, 1, 0, "threshold 7 to 1, word with the last lookup");
+    threshold_edge_contest(1, 7, 2, "threshold 1 to 7, word 2 cycles after the lookups");
+    threshold_edge_contest(1, 7, 1, "threshold 1 to 7, word 1 cycle after the lookups");
+
+    // a relocation that joins the count around the contest
+    count_edge_contest(3, "threshold 2, second relocation 3 cycles after the lookups");
+    count_edge_contest(2, "threshold 2, second relocation 2 cycles after the lookups");
+
+    // threshold word held behind a full GC queue of another bank
+    held_threshold_contest(6, "threshold held in the ingress, contest a cycle before it decides");
+    held_threshold_contest(7, "threshold held in the ingress, contest in its first cycle");
+
+    bank_filter = -1;
+    final_check("priority timing");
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
@@ -4051,6 +4676,8 @@
       "workload": test_workload(0);
       "wide": test_workload(1);
       "races": test_races();
+      "priority": test_priority();
+      "priority_timing": test_priority_timing();
       "core_reset": test_core_reset();
       "dma_reset": test_dma_reset();
       "bist": test_bist();
