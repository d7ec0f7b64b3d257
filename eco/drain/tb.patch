--- a/tb/dory_mus_tb.sv
+++ b/tb/dory_mus_tb.sv
@@ -3266,6 +3266,156 @@
     final_check(where);
   endtask
 
+  localparam int RELEASE_CYCLES = 14;
+
+  // A host update waits for a full set whose one way is on a resident segment,
+  // or on one whose load ends in the window, and whose other way is on an
+  // absent segment, while free slots remain and a relocation on a third
+  // segment passes through the miss register. The absent way must take no
+  // victim, so nothing leaves on seg_wb_ for its segment, and the update must
+  // be written without waiting for a load. The rounds take every bank with the
+  // absent way in either way, and the partner's segment in a different slot.
+  task automatic test_release_waiting();
+    string where;
+
+    rsp_ready_percent = 100;
+    done_ready_percent = 100;
+    for (int round = 0; round < 8; round++) begin
+      logic [19:0] resident;
+      logic [27:0] partner_lpn;
+      logic [27:0] absent_lpn;
+      logic [27:0] waiting_lpn;
+      logic [27:0] check_lpn;
+      logic [27:0] loader_lpn;
+      logic [31:0] waiting_ppn;
+      logic [31:0] check_ppn;
+      logic [31:0] loader_ppn;
+      logic [15:0] loads_seen;
+      logic [11:0] entries_seen;
+      longint load_cycle;
+      longint drop_cycle;
+      longint written_cycle;
+      bit loading;
+      int bank;
+      int requests;
+      int writebacks;
+      int waited;
+
+      where = $sformatf("release of a waiting set, round %0d", round);
+      if (round > 0) begin
+        core_reset_pulse();
+        wait_stat_ready(where);
+      end
+      u_dma.latency_cycles = 0;
+      loading = (round + round / 4) % 2 == 1;
+      bank = round % NUM_BANKS;
+
+      // slots taken ahead of the partner's segment
+      for (int i = 0; i < 2 * round; i++)
+        send_update(lpn_in_set(fresh_segment(), 1), next_ppn());
+      resident = fresh_segment();
+      if (!loading)
+        send_update(lpn_in_set(resident, 1), next_ppn());
+      if (round > 0 || !loading) begin
+        flush_log(where);
+        wait_dma_idle(where, 20);
+      end
+
+      // the full set, the absent way first in the later rounds
+      partner_lpn = lpn_for(resident, bank, 40 + 8 * round);
+      absent_lpn = lpn_in_bank_set(bank, int'(lpn_set(partner_lpn)));
+      waiting_lpn = lpn_in_bank_set(bank, int'(lpn_set(partner_lpn)));
+      if (round >= 4)
+        send_update(absent_lpn, next_ppn());
+      send_update(partner_lpn, next_ppn());
+      if (round < 4)
+        send_update(absent_lpn, next_ppn());
+      wait_host_idle(where);
+      wait_cycles(20);
+
+      // the partner's segment loads through a relocation of another bank
+      u_dma.latency_cycles = 200;
+      requests = u_dma.load_request_log.size();
+      writebacks = u_dma.writebacks + u_dma.writebacks_aborted;
+      if (loading) begin
+        loader_lpn = lpn_for(resident, (bank + 1) % NUM_BANKS, 90);
+        loader_ppn = next_ppn();
+        send_relocation(loader_lpn, flash.read(int'(loader_lpn)), loader_ppn);
+        wait_load_request(resident, requests, where);
+      end
+
+      // the contending relocation, sent up to three cycles apart from the update
+      check_lpn = lpn_for(fresh_segment(), (bank + 2) % NUM_BANKS, 120);
+      check_ppn = next_ppn();
+      waiting_ppn = next_ppn();
+      if (round % 2 == 0) begin
+        send_relocation(check_lpn, flash.read(int'(check_lpn)), check_ppn);
+        wait_cycles(round % 4);
+        send_update(waiting_lpn, waiting_ppn);
+      end else begin
+        send_update(waiting_lpn, waiting_ppn);
+        wait_cycles(round % 4);
+        send_relocation(check_lpn, flash.read(int'(check_lpn)), check_ppn);
+      end
+      wait_host_accepted(waiting_ppn, where);
+
+      // the clear and the update's write, seen on stat_log_entries, and the first load done
+      loads_seen = stat_load_count;
+      entries_seen = stat_log_entries;
+      load_cycle = -1;
+      drop_cycle = -1;
+      written_cycle = -1;
+      waited = 0;
+      while (written_cycle < 0 && waited < 3000) begin
+        @(posedge core_clk);
+        waited++;
+        if (load_cycle < 0 && stat_load_count != loads_seen)
+          load_cycle = cycle;
+        if (drop_cycle < 0 && stat_log_entries < entries_seen)
+          drop_cycle = cycle;
+        else if (drop_cycle >= 0 && stat_log_entries == entries_seen)
+          written_cycle = cycle;
+      end
+      if (written_cycle < 0)
+        fail($sformatf("%s: the waiting update was not written within 3000 cycles", where));
+      else if (!loading && load_cycle >= 0)
+        fail($sformatf("%s: the waiting update was written %0d cycles after a load ended, expected before any",
+                       where, written_cycle - load_cycle));
+      else if (loading && load_cycle < 0)
+        fail($sformatf("%s: the waiting update was written before the load of its partner's segment ended", where));
+      else if (loading) begin
+        note($sformatf("%s: update written %0d cycles after stat_load_count counted the partner's load", where,
+                       written_cycle - load_cycle));
+        if (written_cycle - load_cycle > RELEASE_CYCLES)
+          fail($sformatf("%s: the waiting update was written %0d cycles after the partner's load ended, limit %0d",
+                         where, written_cycle - load_cycle, RELEASE_CYCLES));
+      end
+
+      wait_relocation_done(check_ppn, where, 3000);
+      if (loading)
+        wait_relocation_done(loader_ppn, where, 3000);
+      quiesce(where);
+      wait_dma_idle(where, 20);
+      for (int i = requests; i < u_dma.load_request_log.size(); i++)
+        if (u_dma.load_request_log[i] == longint'(lpn_segment(absent_lpn)))
+          fail($sformatf("%s: load requested for segment %h of the absent way of the waiting set", where,
+                         lpn_segment(absent_lpn)));
+      if (u_dma.writebacks + u_dma.writebacks_aborted != writebacks)
+        fail($sformatf("%s: %0d write-backs in the round, expected none", where,
+                       u_dma.writebacks + u_dma.writebacks_aborted - writebacks));
+      expect_status(check_ppn, STATUS_COMMIT, where);
+      if (loading)
+        expect_status(loader_ppn, STATUS_COMMIT, where);
+      u_dma.latency_cycles = 0;
+      send_lookup(partner_lpn, int'(RESULT_CACHE));
+      send_lookup(absent_lpn, int'(RESULT_LOG));
+      send_lookup(waiting_lpn, int'(RESULT_LOG));
+      send_lookup(check_lpn, int'(RESULT_CACHE));
+      quiesce(where);
+    end
+    final_check("release of a waiting set");
+  endtask
+
   // Host updates alone, uniform over a number of segments, with lookups as in
   // the workload run, from an empty log.
   task automatic test_spread(int segments);
@@ -3451,6 +3601,7 @@
       "spread21": test_spread(21);
       "done_at_decision": test_done_at_decision();
       "spread42": test_spread(42);
+      "release_waiting": test_release_waiting();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
