`timescale 1ns/1ps

// Bound into the testbench by make rate-probe alone. It counts over the same window as the spread
// tests, which open it 10,000 cycles after the host stream starts and close it 10,000 cycles later.
module mus_rate_probe;
  localparam int BANKS = 4;
  localparam int SLOTS = 16;
  localparam int SLOW_WAIT = 100;

  int window_delay = 10000;
  int window_length = 10000;
  int segments = 0;
  int watermark = -1;

  longint cycle = 0;
  longint start_cycle = -1;
  bit counting = 0;
  bit reported = 0;

  // window counts
  longint cycles = 0;
  longint host_writes = 0;
  longint new_entries = 0;
  longint coalesced = 0;
  longint full_sets = 0;
  longint wait_cycles = 0;
  longint any_wait_cycles = 0;
  longint stream_held = 0;
  longint dispatch_held = 0;
  longint entry_sum = 0;
  longint drain_reads = 0;
  longint empty_reads = 0;
  longint scan_wraps = 0;
  longint sets_taken = 0;
  longint wait_sets_taken = 0;
  longint set_held_cycles = 0;
  longint wait_set_held_cycles = 0;
  longint clears = 0;
  longint merges = 0;
  longint wait_merges = 0;
  longint loads = 0;
  longint load_requests = 0;
  longint writeback_requests = 0;
  longint writebacks_done = 0;
  longint retags = 0;
  longint evictions = 0;
  longint wait_victims = 0;
  longint skip_victims = 0;
  longint skip_no_victim = 0;
  longint parks = 0;
  longint loading_cycles = 0;
  longint loading_slot_sum = 0;
  longint load_beats = 0;
  longint writeback_beats = 0;
  longint dma_cycles = 0;
  longint scan_ways_hit = 0;
  longint scan_ways_moving = 0;
  longint scan_ways_absent = 0;
  longint wait_ways_hit = 0;
  longint wait_ways_moving = 0;
  longint wait_ways_absent = 0;
  longint waits_ended = 0;
  longint wait_length_sum = 0;
  longint waits_loaded = 0;
  longint wait_loaded_length_sum = 0;
  longint waits_slow = 0;
  longint wait_length_max = 0;
  longint wait_to_read_sum = 0;
  // waits by what the waiting set held when it was first compared
  string kind_name[5] = '{"no_hit", "hit_absent", "hit_moving", "hit_only", "not_compared"};
  longint kind_count[5] = '{0, 0, 0, 0, 0};
  longint kind_length[5] = '{0, 0, 0, 0, 0};
  longint kind_merge[5] = '{0, 0, 0, 0, 0};
  longint kind_parked[5] = '{0, 0, 0, 0, 0};

  // per bank tracking
  bit [BANKS-1:0] wait_before = '0;
  longint wait_start[BANKS];
  bit [BANKS-1:0] wait_read = '0;
  longint wait_read_cycle[BANKS];
  bit [BANKS-1:0] wait_needs_load = '0;
  bit [BANKS-1:0] fresh_set = '0;
  bit [BANKS-1:0] just_known = '0;
  int wait_kind[BANKS];
  longint wait_merge_cycle[BANKS];
  bit [BANKS-1:0] wait_merged = '0;
  bit [BANKS-1:0] wait_parked = '0;

  wire [BANKS-1:0] host_wait;
  wire [BANKS-1:0] host_full_now;
  wire [BANKS-1:0] host_new_now;
  wire [BANKS-1:0] host_coalesce_now;
  wire [BANKS-1:0] host_pop;
  wire [BANKS-1:0] start_drain;
  wire [BANKS-1:0] scan_wrap;
  wire [BANKS-1:0] empty_read;
  wire [BANKS-1:0] compare_clear;
  wire [BANKS-1:0][9:0] entries;
  wire [BANKS-1:0] queue_full;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign host_wait[b] = dory_mus_tb.dut.g_bank[b].u_bank.host_wait;
    assign host_full_now[b] = dory_mus_tb.dut.g_bank[b].u_bank.compare_host && dory_mus_tb.dut.g_bank[b].u_bank.host_full;
    assign host_new_now[b] = dory_mus_tb.dut.g_bank[b].u_bank.compare_host && dory_mus_tb.dut.g_bank[b].u_bank.host_added;
    assign host_coalesce_now[b] = dory_mus_tb.dut.g_bank[b].u_bank.compare_host && !dory_mus_tb.dut.g_bank[b].u_bank.host_full
                                  && dory_mus_tb.dut.g_bank[b].u_bank.present;
    assign host_pop[b] = dory_mus_tb.dut.g_bank[b].u_bank.host_pop;
    assign start_drain[b] = dory_mus_tb.dut.g_bank[b].u_bank.start_drain;
    assign scan_wrap[b] = dory_mus_tb.dut.g_bank[b].u_bank.start_drain && !dory_mus_tb.dut.g_bank[b].u_bank.wait_drain
                          && dory_mus_tb.dut.g_bank[b].u_bank.scan_set == 8'hFF;
    assign empty_read[b] = dory_mus_tb.dut.g_bank[b].u_bank.compare_drain && !dory_mus_tb.dut.g_bank[b].u_bank.dr_valid;
    assign compare_clear[b] = dory_mus_tb.dut.g_bank[b].u_bank.compare_clear;
    assign entries[b] = dory_mus_tb.dut.g_bank[b].u_bank.entries;
    assign queue_full[b] = dory_mus_tb.dut.g_bank[b].u_bank.host_valid == 4'hF;
  end

  // drain and cache
  wire [BANKS-1:0] dr_valid = dory_mus_tb.dut.u_drain.dr_valid;
  wire [BANKS-1:0] dr_wait = dory_mus_tb.dut.u_drain.dr_wait;
  wire [BANKS-1:0] set_valid = dory_mus_tb.dut.u_drain.set_valid_q;
  wire [BANKS-1:0] set_wait = dory_mus_tb.dut.u_drain.set_wait_q;
  wire [BANKS-1:0] set_known = dory_mus_tb.dut.u_drain.set_known_q;
  wire [BANKS-1:0][1:0] set_way_valid = dory_mus_tb.dut.u_drain.set_way_valid_q;
  wire [BANKS-1:0][1:0] way_hit = dory_mus_tb.dut.u_drain.way_hit;
  wire [BANKS-1:0][1:0] way_moving = dory_mus_tb.dut.u_drain.way_moving;
  wire [3:0] merge_write = dory_mus_tb.dut.u_drain.merge_write;
  wire [3:0][1:0] op_bank = dory_mus_tb.dut.u_drain.op_bank_q;
  wire ld_done = dory_mus_tb.dut.u_drain.ld_done_valid;
  wire ld_accept = dory_mus_tb.dut.u_drain.ld_req_valid && dory_mus_tb.dut.u_drain.ld_req_ready;
  wire wb_accept = dory_mus_tb.dut.u_drain.wb_req_valid && dory_mus_tb.dut.u_drain.wb_req_ready;
  wire wb_done = dory_mus_tb.dut.u_drain.wb_done_valid;
  wire replace = dory_mus_tb.dut.u_drain.replace;
  wire victim_dirty = dory_mus_tb.dut.u_drain.victim_tier_dirty;
  wire miss_valid = dory_mus_tb.dut.u_drain.miss_valid_q;
  wire miss_any_tier = dory_mus_tb.dut.u_drain.miss_any_tier_q;
  wire miss_absent = dory_mus_tb.dut.u_drain.absent;
  wire victim_found = dory_mus_tb.dut.u_drain.victim_found;
  wire park = dory_mus_tb.dut.u_drain.park;
  wire [SLOTS-1:0] slot_loading = dory_mus_tb.dut.u_drain.slot_is_loading;

  // ingress
  wire [BANKS-1:0] hq_push_valid = dory_mus_tb.dut.u_ingress.hq_push_valid;
  wire [BANKS-1:0] hq_push_ready = dory_mus_tb.dut.u_ingress.hq_push_ready;

  initial begin
    if ($value$plusargs("probe_delay=%d", window_delay))
      ;
    if ($value$plusargs("probe_length=%d", window_length))
      ;
    if ($value$plusargs("probe_segments=%d", segments))
      ;
    if ($value$plusargs("probe_watermark=%d", watermark))
      ;
  end

  function automatic real per_kcycle(longint count);
    return cycles == 0 ? 0.0 : 1000.0 * real'(count) / real'(cycles);
  endfunction

  function automatic real ratio(longint count, longint total);
    return total == 0 ? 0.0 : real'(count) / real'(total);
  endfunction

  task automatic report();
    $display("PROBE window_cycles %0d", cycles);
    $display("PROBE host_updates_per_kcycle %0.2f", per_kcycle(host_writes));
    $display("PROBE new_entries_per_kcycle %0.2f", per_kcycle(new_entries));
    $display("PROBE coalesced_per_kcycle %0.2f", per_kcycle(coalesced));
    $display("PROBE coalesced_share %0.4f", ratio(coalesced, host_writes));
    $display("PROBE fill %0.4f", ratio(entry_sum, cycles * BANKS * 512));
    $display("PROBE full_sets_per_kcycle %0.2f", per_kcycle(full_sets));
    $display("PROBE full_share_of_new %0.4f", ratio(full_sets, new_entries + full_sets));
    $display("PROBE waits_per_kcycle %0.2f", per_kcycle(waits_ended));
    $display("PROBE wait_mean_cycles %0.1f", ratio(wait_length_sum, waits_ended));
    $display("PROBE wait_max_cycles %0d", wait_length_max);
    $display("PROBE waits_over_%0d_per_kcycle %0.2f", SLOW_WAIT, per_kcycle(waits_slow));
    $display("PROBE waits_needing_load_per_kcycle %0.2f", per_kcycle(waits_loaded));
    $display("PROBE wait_needing_load_mean_cycles %0.1f", ratio(wait_loaded_length_sum, waits_loaded));
    $display("PROBE wait_start_to_read_mean_cycles %0.1f", ratio(wait_to_read_sum, waits_ended));
    foreach (kind_name[kind]) begin
      $display("PROBE waits_%s_per_kcycle %0.2f", kind_name[kind], per_kcycle(kind_count[kind]));
      $display("PROBE waits_%s_mean_cycles %0.1f", kind_name[kind], ratio(kind_length[kind], kind_count[kind]));
      $display("PROBE waits_%s_to_merge_cycles %0.1f", kind_name[kind], ratio(kind_merge[kind], kind_count[kind]));
      $display("PROBE waits_%s_parked_share %0.3f", kind_name[kind], ratio(kind_parked[kind], kind_count[kind]));
    end
    $display("PROBE bank_wait_share %0.4f", ratio(wait_cycles, cycles * BANKS));
    $display("PROBE any_bank_wait_share %0.4f", ratio(any_wait_cycles, cycles));
    $display("PROBE host_stream_held_share %0.4f", ratio(stream_held, cycles));
    $display("PROBE dispatch_on_full_queue_share %0.4f", ratio(dispatch_held, cycles));
    $display("PROBE drain_reads_per_kcycle %0.2f", per_kcycle(drain_reads));
    $display("PROBE empty_reads_per_kcycle %0.2f", per_kcycle(empty_reads));
    $display("PROBE scan_passes_per_bank_per_kcycle %0.3f", per_kcycle(scan_wraps) / BANKS);
    $display("PROBE sets_taken_per_kcycle %0.2f", per_kcycle(sets_taken));
    $display("PROBE wait_sets_taken_per_kcycle %0.2f", per_kcycle(wait_sets_taken));
    $display("PROBE set_buffer_share %0.4f", ratio(set_held_cycles, cycles * BANKS));
    $display("PROBE wait_set_buffer_share %0.4f", ratio(wait_set_held_cycles, cycles * BANKS));
    $display("PROBE set_hold_mean_cycles %0.1f", ratio(set_held_cycles, sets_taken));
    $display("PROBE wait_set_hold_mean_cycles %0.1f", ratio(wait_set_held_cycles, wait_sets_taken));
    $display("PROBE scan_ways_hit %0d", scan_ways_hit);
    $display("PROBE scan_ways_moving %0d", scan_ways_moving);
    $display("PROBE scan_ways_absent %0d", scan_ways_absent);
    $display("PROBE scan_absent_share %0.4f", ratio(scan_ways_absent + scan_ways_moving,
                                                    scan_ways_hit + scan_ways_moving + scan_ways_absent));
    $display("PROBE wait_ways_hit %0d", wait_ways_hit);
    $display("PROBE wait_ways_moving %0d", wait_ways_moving);
    $display("PROBE wait_ways_absent %0d", wait_ways_absent);
    $display("PROBE clears_per_kcycle %0.2f", per_kcycle(clears));
    $display("PROBE merges_per_kcycle %0.2f", per_kcycle(merges));
    $display("PROBE wait_merges_per_kcycle %0.2f", per_kcycle(wait_merges));
    $display("PROBE loads_per_kcycle %0.2f", per_kcycle(loads));
    $display("PROBE load_requests_per_kcycle %0.2f", per_kcycle(load_requests));
    $display("PROBE writebacks_per_kcycle %0.2f", per_kcycle(writeback_requests));
    $display("PROBE merges_per_load %0.2f", ratio(merges, loads));
    $display("PROBE retags_per_kcycle %0.2f", per_kcycle(retags));
    $display("PROBE evictions_per_kcycle %0.2f", per_kcycle(evictions));
    $display("PROBE victims_for_waits_per_kcycle %0.2f", per_kcycle(wait_victims));
    $display("PROBE victims_for_skipped_ways_per_kcycle %0.2f", per_kcycle(skip_victims));
    $display("PROBE skipped_ways_without_victim_per_kcycle %0.2f", per_kcycle(skip_no_victim));
    $display("PROBE parks_per_kcycle %0.2f", per_kcycle(parks));
    $display("PROBE load_outstanding_share %0.4f", ratio(loading_cycles, cycles));
    $display("PROBE loading_slots_mean %0.2f", ratio(loading_slot_sum, cycles));
    $display("PROBE load_link_share %0.4f", ratio(load_beats, dma_cycles));
    $display("PROBE writeback_link_share %0.4f", ratio(writeback_beats, dma_cycles));
  endtask

  always @(posedge dory_mus_tb.core_clk) begin
    cycle++;
    // another segment count or DRAIN_WATERMARK (address 0x00), for this probe's runs alone
    if (start_cycle < 0 && dory_mus_tb.host_auto) begin
      start_cycle = cycle;
      if (segments > 0)
        dory_mus_tb.segment_count = segments;
      if (watermark >= 0)
        dory_mus_tb.send_config(8'h00, 32'(watermark));
    end
    counting = start_cycle >= 0 && cycle > start_cycle + window_delay && cycle <= start_cycle + window_delay + window_length;
    if (start_cycle >= 0 && !reported && cycle > start_cycle + window_delay + window_length) begin
      reported = 1;
      report();
    end

    // wait events, tracked in every cycle so that a wait begun before the window is timed whole
    for (int b = 0; b < BANKS; b++) begin
      if (dr_valid[b]) begin
        fresh_set[b] = 1;
      end
      if (just_known[b]) begin
        just_known[b] = 0;
        for (int w = 0; w < 2; w++) begin
          if (set_way_valid[b][w]) begin
            if (set_wait[b]) begin
              wait_ways_hit += counting && way_hit[b][w];
              wait_ways_moving += counting && way_moving[b][w];
              wait_ways_absent += counting && !way_hit[b][w] && !way_moving[b][w];
            end else begin
              scan_ways_hit += counting && way_hit[b][w];
              scan_ways_moving += counting && way_moving[b][w];
              scan_ways_absent += counting && !way_hit[b][w] && !way_moving[b][w];
            end
          end
        end
        if (set_wait[b] && way_hit[b] == 2'b00)
          wait_needs_load[b] = 1;
        if (set_wait[b]) begin
          if (way_hit[b] == 2'b00)
            wait_kind[b] = 0;
          else if (((~way_hit[b] & ~way_moving[b]) & set_way_valid[b]) != 2'b00)
            wait_kind[b] = 1;
          else if ((way_moving[b] & set_way_valid[b]) != 2'b00)
            wait_kind[b] = 2;
          else
            wait_kind[b] = 3;
        end
      end
      if (dory_mus_tb.dut.u_drain.classify && dory_mus_tb.dut.u_drain.classify_source_q[b] && fresh_set[b]) begin
        fresh_set[b] = 0;
        just_known[b] = 1;
      end
      if (host_wait[b] && !wait_before[b]) begin
        wait_start[b] = cycle;
        wait_read[b] = 0;
        wait_needs_load[b] = 0;
        wait_kind[b] = 4;
        wait_merged[b] = 0;
        wait_parked[b] = 0;
      end
      if (host_wait[b] && set_valid[b] && set_wait[b]) begin
        for (int m = 0; m < 4; m++) begin
          if (merge_write[m] && op_bank[m] == 2'(b) && !wait_merged[b]) begin
            wait_merged[b] = 1;
            wait_merge_cycle[b] = cycle;
          end
        end
        if (dory_mus_tb.dut.u_drain.set_parked_q[b] != 2'b00)
          wait_parked[b] = 1;
      end
      if (dr_valid[b] && dr_wait[b] && !wait_read[b]) begin
        wait_read[b] = 1;
        wait_read_cycle[b] = cycle;
      end
      if (!host_wait[b] && wait_before[b] && counting) begin
        longint length;
        length = cycle - wait_start[b];
        waits_ended++;
        wait_length_sum += length;
        if (length > wait_length_max)
          wait_length_max = length;
        if (length > SLOW_WAIT)
          waits_slow++;
        if (wait_needs_load[b]) begin
          waits_loaded++;
          wait_loaded_length_sum += length;
        end
        if (wait_read[b])
          wait_to_read_sum += wait_read_cycle[b] - wait_start[b];
        kind_count[wait_kind[b]]++;
        kind_length[wait_kind[b]] += length;
        kind_parked[wait_kind[b]] += wait_parked[b];
        if (wait_merged[b])
          kind_merge[wait_kind[b]] += wait_merge_cycle[b] - wait_start[b];
      end
      wait_before[b] = host_wait[b];
    end

    if (counting) begin
      cycles++;
      host_writes += $countones(host_pop);
      new_entries += $countones(host_new_now);
      coalesced += $countones(host_coalesce_now);
      full_sets += $countones(host_full_now);
      wait_cycles += $countones(host_wait);
      any_wait_cycles += host_wait != '0;
      stream_held += dory_mus_tb.host_valid && !dory_mus_tb.host_ready;
      dispatch_held += (hq_push_valid & ~hq_push_ready) != '0;
      for (int b = 0; b < BANKS; b++)
        entry_sum += entries[b];
      drain_reads += $countones(start_drain);
      empty_reads += $countones(empty_read);
      scan_wraps += $countones(scan_wrap);
      sets_taken += $countones(dr_valid);
      wait_sets_taken += $countones(dr_valid & dr_wait);
      set_held_cycles += $countones(set_valid);
      wait_set_held_cycles += $countones(set_valid & set_wait);
      clears += $countones(compare_clear);
      merges += $countones(merge_write);
      for (int m = 0; m < 4; m++)
        wait_merges += merge_write[m] && set_wait[op_bank[m]];
      loads += ld_done;
      load_requests += ld_accept;
      writeback_requests += wb_accept;
      writebacks_done += wb_done;
      retags += replace && !victim_dirty;
      evictions += replace && victim_dirty;
      wait_victims += replace && miss_any_tier;
      skip_victims += replace && !miss_any_tier;
      skip_no_victim += miss_valid && miss_absent && !miss_any_tier && !victim_found;
      parks += park;
      loading_cycles += slot_loading != '0;
      loading_slot_sum += $countones(slot_loading);
    end
  end

  always @(posedge dory_mus_tb.dma_clk) begin
    if (counting) begin
      dma_cycles++;
      load_beats += dory_mus_tb.seg_ld_tvalid && dory_mus_tb.seg_ld_tready;
      writeback_beats += dory_mus_tb.seg_wb_tvalid && dory_mus_tb.seg_wb_tready;
    end
  end

  final begin
    if (!reported)
      $display("PROBE window_cycles 0");
  end
endmodule

bind dory_mus_tb mus_rate_probe u_rate_probe ();
