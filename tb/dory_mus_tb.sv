`timescale 1ns/1ps

module dory_mus_tb;
  import mus_ref_model_pkg::*;

  localparam real DMA_PERIOD_NS = 10.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int ERROR_LIMIT = 40;
  localparam int WIDE_SEGMENTS = 42;
  localparam int FLUSH_SEGMENTS = 20;
  localparam int TORN_WRITEBACK_STARVE = 100;
  localparam int TORN_WRITEBACK_FIRST = 4;
  localparam int TORN_WRITEBACK_ROUNDS = 3;

  typedef struct {
    logic [27:0] lpn;
    int expect_result;
  } lookup_item_t;

  // clocks and resets
  real core_period_ns = 8.5;
  logic core_clk = 0;
  logic dma_clk = 0;
  logic core_rst_n = 0;
  logic dma_rst_n = 0;

  // host and GC streams
  logic        host_valid = 0;
  logic        host_ready;
  logic [63:0] host_data = '0;
  logic        gc_valid = 0;
  logic        gc_ready;
  logic [95:0] gc_data = '0;
  logic        gc_done_valid;
  logic        gc_done_ready = 0;
  logic [27:0] gc_done_lpn;
  logic [31:0] gc_done_ppn;
  logic [1:0]  gc_done_status;

  // lookups
  logic        lkp_req_valid = 0;
  logic        lkp_req_ready;
  logic [5:0]  lkp_req_tag = '0;
  logic [27:0] lkp_req_lpn = '0;
  logic        lkp_rsp_valid;
  logic        lkp_rsp_ready = 0;
  logic [5:0]  lkp_rsp_tag;
  logic [31:0] lkp_rsp_ppn;
  logic [1:0]  lkp_rsp_result;

  // segment streams
  logic        seg_ld_tvalid;
  logic        seg_ld_tready;
  logic [63:0] seg_ld_tdata;
  logic        seg_ld_tlast;
  logic        seg_wb_tvalid;
  logic        seg_wb_tready;
  logic [63:0] seg_wb_tdata;
  logic        seg_wb_tlast;
  logic [1:0]  seg_wb_tuser;

  // BIST, status and scan
  logic        bist_en = 0;
  logic        bist_ready;
  logic        bist_men = 0;
  logic        bist_wen = 0;
  logic        bist_ren = 0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  logic [11:0] bist_fail;
  logic        stat_ready;
  logic        stat_dma_up;
  logic [11:0] stat_log_entries;
  logic [15:0] stat_seg_valid;
  logic [15:0] stat_update_count;
  logic [15:0] stat_commit_count;
  logic [15:0] stat_stale_count;
  logic [7:0]  stat_malformed_count;
  logic [15:0] stat_load_count;
  logic [15:0] stat_writeback_count;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dory_mus dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .dma_clk              (dma_clk),
    .dma_rst_n            (dma_rst_n),
    .host_valid           (host_valid),
    .host_ready           (host_ready),
    .host_data            (host_data),
    .gc_valid             (gc_valid),
    .gc_ready             (gc_ready),
    .gc_data              (gc_data),
    .gc_done_valid        (gc_done_valid),
    .gc_done_ready        (gc_done_ready),
    .gc_done_lpn          (gc_done_lpn),
    .gc_done_ppn          (gc_done_ppn),
    .gc_done_status       (gc_done_status),
    .lkp_req_valid        (lkp_req_valid),
    .lkp_req_ready        (lkp_req_ready),
    .lkp_req_tag          (lkp_req_tag),
    .lkp_req_lpn          (lkp_req_lpn),
    .lkp_rsp_valid        (lkp_rsp_valid),
    .lkp_rsp_ready        (lkp_rsp_ready),
    .lkp_rsp_tag          (lkp_rsp_tag),
    .lkp_rsp_ppn          (lkp_rsp_ppn),
    .lkp_rsp_result       (lkp_rsp_result),
    .seg_ld_tvalid        (seg_ld_tvalid),
    .seg_ld_tready        (seg_ld_tready),
    .seg_ld_tdata         (seg_ld_tdata),
    .seg_ld_tlast         (seg_ld_tlast),
    .seg_wb_tvalid        (seg_wb_tvalid),
    .seg_wb_tready        (seg_wb_tready),
    .seg_wb_tdata         (seg_wb_tdata),
    .seg_wb_tlast         (seg_wb_tlast),
    .seg_wb_tuser         (seg_wb_tuser),
    .bist_en              (bist_en),
    .bist_ready           (bist_ready),
    .bist_men             (bist_men),
    .bist_wen             (bist_wen),
    .bist_ren             (bist_ren),
    .bist_addr            (bist_addr),
    .bist_din             (bist_din),
    .bist_bm              (bist_bm),
    .bist_fail            (bist_fail),
    .stat_ready           (stat_ready),
    .stat_dma_up          (stat_dma_up),
    .stat_log_entries     (stat_log_entries),
    .stat_seg_valid       (stat_seg_valid),
    .stat_update_count    (stat_update_count),
    .stat_commit_count    (stat_commit_count),
    .stat_stale_count     (stat_stale_count),
    .stat_malformed_count (stat_malformed_count),
    .stat_load_count      (stat_load_count),
    .stat_writeback_count (stat_writeback_count),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  mus_dma_model u_dma (
    .dma_clk       (dma_clk),
    .dma_rst_n     (dma_rst_n),
    .seg_ld_tvalid (seg_ld_tvalid),
    .seg_ld_tready (seg_ld_tready),
    .seg_ld_tdata  (seg_ld_tdata),
    .seg_ld_tlast  (seg_ld_tlast),
    .seg_wb_tvalid (seg_wb_tvalid),
    .seg_wb_tready (seg_wb_tready),
    .seg_wb_tdata  (seg_wb_tdata),
    .seg_wb_tlast  (seg_wb_tlast),
    .seg_wb_tuser  (seg_wb_tuser)
  );

  // bench state
  string test_name = "smoke";
  int seed = 1;
  mus_flash_image flash;
  mus_ref_model model;
  mus_random random;
  longint cycle = 0;
  bit finished = 0;

  // stimulus settings
  bit host_auto = 0;
  bit gc_auto = 0;
  bit lookup_auto = 0;
  int host_idle_percent = 0;
  int gc_idle_percent = 0;
  int lookup_idle_percent = 0;
  int rsp_ready_percent = 100;
  int done_ready_percent = 100;
  int malformed_permille = 0;
  int config_permille = 0;
  int coalesce_percent = 30;
  int gc_fresh_percent = 15;
  int gc_wrong_percent = 20;
  int lookup_fresh_percent = 20;
  int bank_filter = -1;
  logic [19:0] segment_base = 20'h00100;
  int segment_count = 16;
  int cold_percent = 0;
  int cold_count = 0;
  logic [31:0] ppn_counter = 0;
  logic [19:0] next_fresh_segment = 20'h08000;

  // driver queues
  logic [63:0] host_queue[$];
  logic [95:0] gc_queue[$];
  lookup_item_t lookup_queue[$];
  lookup_item_t lookup_current = '{lpn: '0, expect_result: -1};
  logic [5:0] next_tag = '0;
  bit final_phase = 0;

  // monitor state
  mus_lookup open_lookups[$];
  mus_relocation relocation_by_ppn[logic [31:0]];
  longint host_accept_cycle[logic [31:0]];
  logic [27:0] touched_lpns[$];
  bit touched_set[int];
  bit reset_acted = 0;
  realtime core_reset_time = -1.0;
  bit epoch_pending = 1;
  longint stat_ready_cycle = 0;
  longint epoch_first_lookup = 0;
  longint host_words = 0;
  longint host_updates = 0;
  longint gc_words = 0;
  longint lookups_accepted = 0;
  longint lookups_answered = 0;
  longint completions = 0;
  longint lookups_during_dma_reset = 0;
  int last_latency = 0;
  int max_latency = 0;
  int max_open_lookups = 0;
  int epochs_started = 0;
  bit bist_ready_seen = 0;
  int results_seen[4] = '{0, 0, 0, 0};

  // transfers seen at the last edge, for the drivers
  bit host_taken = 0;
  bit gc_taken = 0;
  bit lookup_taken = 0;

  // counters since the last COUNTER_CLEAR, core reset or BIST exit
  int count_updates = 0;
  int count_malformed = 0;
  int count_commit = 0;
  int count_stale = 0;
  int base_loads = 0;
  int base_writebacks = 0;
  longint clear_cycle = -1;
  longint malformed_host_cycle = -1;
  longint malformed_gc_cycle = -1;

  // outputs seen in the previous cycle
  bit rsp_waiting = 0;
  logic [5:0] rsp_waiting_tag = '0;
  logic [31:0] rsp_waiting_ppn = '0;
  logic [1:0] rsp_waiting_result = '0;
  bit done_waiting = 0;
  logic [27:0] done_waiting_lpn = '0;
  logic [31:0] done_waiting_ppn = '0;
  logic [1:0] done_waiting_status = '0;

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0t ns: %s", $realtime, message);
  endfunction

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      ;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(DMA_PERIOD_NS / 2.0);
      dma_clk = ~dma_clk;
    end
  end

  // word generation
  function automatic logic [31:0] next_ppn();
    logic [30:0] scrambled;
    ppn_counter++;
    scrambled = ppn_counter[30:0] * 31'h5BD1E995;
    return {1'b0, scrambled};
  endfunction

  function automatic logic [27:0] pick_lpn();
    logic [19:0] segment;
    logic [27:0] lpn;
    for (int attempt = 0; attempt < 64; attempt++) begin
      if (random.chance(cold_percent))
        segment = segment_base + 20'(segment_count + random.below(cold_count));
      else
        segment = segment_base + 20'(random.below(segment_count));
      lpn = {segment, 8'(random.below(256))};
      if (bank_filter < 0 || lpn_bank(lpn) == bank_filter)
        return lpn;
    end
    return lpn;
  endfunction

  function automatic logic [27:0] pick_touched();
    if (touched_lpns.size() == 0)
      return pick_lpn();
    return touched_lpns[random.below(touched_lpns.size())];
  endfunction

  function automatic logic [63:0] update_word(logic [27:0] lpn, logic [31:0] ppn);
    return {OPCODE_UPDATE, lpn, ppn};
  endfunction

  function automatic logic [63:0] config_word(logic [7:0] address, logic [31:0] value);
    return {OPCODE_CONFIG, 20'h0, address, value};
  endfunction

  function automatic logic [95:0] relocation_word(logic [27:0] lpn, logic [31:0] expected, logic [31:0] new_ppn);
    return {OPCODE_RELOCATE, lpn, expected, new_ppn};
  endfunction

  function automatic logic [3:0] malformed_host_opcode();
    logic [3:0] opcode;
    opcode = 4'(random.below(16));
    if (opcode == OPCODE_UPDATE || opcode == OPCODE_CONFIG)
      opcode = 4'hF;
    return opcode;
  endfunction

  function automatic logic [63:0] next_host_word();
    int roll;
    logic [27:0] lpn;
    roll = random.below(1000);
    if (roll < malformed_permille)
      return {malformed_host_opcode(), random.word64()[59:0]};
    if (roll < malformed_permille + config_permille) begin
      case (random.below(8))
        0, 1: return config_word(REG_DRAIN_WATERMARK, random.chance(50) ? 32'(random.below(64)) : 32'(random.below(520)));
        2: return config_word(REG_FLUSH, 32'd1);
        3, 4: return config_word(REG_FLUSH, 32'd0);
        5: return config_word(REG_CLEAN, random.next());
        6: return config_word(REG_COUNTER_CLEAR, 32'd0);
        default: return config_word(random.chance(50) ? REG_GC_PRIORITY_THRESHOLD : 8'(5 + random.below(250)), random.next());
      endcase
    end
    if (random.chance(coalesce_percent))
      lpn = pick_touched();
    else
      lpn = pick_lpn();
    return update_word(lpn, next_ppn());
  endfunction

  function automatic logic [95:0] next_gc_word();
    logic [27:0] lpn;
    logic [31:0] expected;
    if (random.below(1000) < malformed_permille) begin
      logic [3:0] opcode;
      opcode = 4'(random.below(16));
      if (opcode == OPCODE_RELOCATE)
        opcode = 4'h0;
      return {opcode, random.word64()[59:0], next_ppn()};
    end
    if (random.chance(gc_fresh_percent))
      lpn = pick_lpn();
    else
      lpn = pick_touched();
    if (random.chance(gc_wrong_percent))
      expected = random.chance(50) ? (random.next() >> 1) : flash.read(int'(lpn));
    else
      expected = model.likely_current(lpn);
    return relocation_word(lpn, expected, next_ppn());
  endfunction

  function automatic lookup_item_t next_lookup_item();
    lookup_item_t item;
    item.expect_result = -1;
    if (random.chance(lookup_fresh_percent))
      item.lpn = pick_lpn();
    else
      item.lpn = pick_touched();
    return item;
  endfunction

  // monitor, run at every core clock edge
  task automatic core_monitor();
    bit host_fire;
    bit gc_fire;
    bit lookup_fire;
    bit response_fire;
    bit done_fire;
    int held;

    host_taken = 0;
    gc_taken = 0;
    lookup_taken = 0;
    if (core_rst_n !== 1'b1) begin
      if (reset_acted && $realtime != core_reset_time && (host_ready !== 1'b0 || gc_ready !== 1'b0 || lkp_req_ready !== 1'b0
                          || gc_done_valid !== 1'b0 || lkp_rsp_valid !== 1'b0))
        fail("a core port is ready or valid while core_rst_n is asserted");
      rsp_waiting = 0;
      done_waiting = 0;
      return;
    end
    if (!reset_acted)
      return;

    if ($isunknown({host_ready, gc_ready, lkp_req_ready, gc_done_valid, lkp_rsp_valid, stat_ready, bist_ready, stat_dma_up}))
      fail("a ready, valid or status output is unknown after reset");

    if (epoch_pending && stat_ready === 1'b1) begin
      int dropped;
      epoch_pending = 0;
      stat_ready_cycle = cycle;
      epoch_first_lookup = -1;
      epochs_started++;
      dropped = model.new_epoch();
      note($sformatf("stat_ready rose in cycle %0d, %0d checks of the old contents dropped", cycle, dropped));
      count_updates = 0;
      count_malformed = 0;
      count_commit = 0;
      count_stale = 0;
      base_loads = u_dma.loads_delivered;
      base_writebacks = u_dma.writebacks;
    end

    if (epoch_pending && (host_ready || gc_ready || lkp_req_ready || gc_done_valid || lkp_rsp_valid))
      fail("a core port is ready or valid after a reset or BIST, before stat_ready rose");
    if (bist_ready && (host_ready || gc_ready || lkp_req_ready))
      fail("a core input port is ready while bist_ready is high");

    // held outputs
    if (rsp_waiting && (lkp_rsp_valid !== 1'b1 || lkp_rsp_tag !== rsp_waiting_tag
                        || lkp_rsp_ppn !== rsp_waiting_ppn || lkp_rsp_result !== rsp_waiting_result))
      fail("lkp_rsp: response changed or fell before lkp_rsp_ready");
    if (done_waiting && (gc_done_valid !== 1'b1 || gc_done_lpn !== done_waiting_lpn
                         || gc_done_ppn !== done_waiting_ppn || gc_done_status !== done_waiting_status))
      fail("gc_done: completion changed or fell before gc_done_ready");

    host_fire = host_valid && host_ready;
    gc_fire = gc_valid && gc_ready;
    lookup_fire = lkp_req_valid && lkp_req_ready;
    response_fire = lkp_rsp_valid && lkp_rsp_ready;
    done_fire = gc_done_valid && gc_done_ready;
    host_taken = host_fire;
    gc_taken = gc_fire;
    lookup_taken = lookup_fire;

    // host word
    if (host_fire) begin
      host_words++;
      case (host_data[63:60])
        OPCODE_UPDATE: begin
          model.host_update(host_data[59:32], host_data[31:0], cycle);
          host_accept_cycle[host_data[31:0]] = cycle;
          host_updates++;
          count_updates++;
          if (!touched_set.exists(int'(host_data[59:32]))) begin
            touched_set[int'(host_data[59:32])] = 1;
            touched_lpns.push_back(host_data[59:32]);
          end
        end
        OPCODE_CONFIG: begin
          model.host_other(cycle);
          if (host_data[39:32] == REG_COUNTER_CLEAR) begin
            clear_cycle = cycle;
            count_updates = 0;
            count_malformed = 0;
            count_commit = 0;
            count_stale = 0;
            base_loads = u_dma.loads_delivered;
            base_writebacks = u_dma.writebacks;
          end
        end
        default: begin
          model.host_other(cycle);
          malformed_host_cycle = cycle;
          count_malformed++;
        end
      endcase
    end

    // GC word
    if (gc_fire) begin
      mus_relocation r;
      gc_words++;
      r = model.relocation_accepted(gc_data, cycle);
      relocation_by_ppn[r.new_ppn] = r;
      if (r.malformed) begin
        malformed_gc_cycle = cycle;
        count_malformed++;
      end
    end

    // lookup request
    if (lookup_fire) begin
      mus_lookup lookup;
      lookup = new();
      lookup.tag = lkp_req_tag;
      lookup.lpn = lkp_req_lpn;
      lookup.cycle = cycle;
      lookup.expect_result = lookup_current.expect_result;
      lookup.must_equal_flash = final_phase;
      open_lookups.push_back(lookup);
      lookups_accepted++;
      if (epoch_first_lookup < 0)
        epoch_first_lookup = cycle;
      if (!dma_rst_n)
        lookups_during_dma_reset++;
    end

    // lookup response
    if (response_fire) begin
      if (open_lookups.size() == 0)
        fail($sformatf("lkp_rsp: response tag %0d with no open request", lkp_rsp_tag));
      else begin
        mus_lookup lookup;
        lookup = open_lookups.pop_front();
        lookups_answered++;
        lookup.response_cycle = cycle;
        lookup.result = lkp_rsp_result;
        lookup.ppn = lkp_rsp_ppn;
        results_seen[lkp_rsp_result]++;
        last_latency = int'(cycle - lookup.cycle);
        if (last_latency > max_latency)
          max_latency = last_latency;
        if (lkp_rsp_tag !== lookup.tag)
          fail($sformatf("lkp_rsp: tag %0d, the oldest open request has tag %0d (lpn %h)", lkp_rsp_tag, lookup.tag, lookup.lpn));
        else
          model.judge_lookup(lookup, u_dma.writeback_open(lpn_segment(lookup.lpn)));
      end
    end

    // GC completion
    if (done_fire) begin
      completions++;
      if (gc_done_status == STATUS_COMMIT)
        count_commit++;
      if (gc_done_status == STATUS_STALE)
        count_stale++;
      model.relocation_done(gc_done_lpn, gc_done_ppn, gc_done_status, cycle);
    end

    // eight in the pipeline and one more while lkp_rsp_ready falls
    held = open_lookups.size();
    if (held > max_open_lookups)
      max_open_lookups = held;
    if (held > 9)
      fail($sformatf("lkp: %0d requests accepted whose responses have not been taken", held));

    // the pipelines are empty once bist_ready is up
    if (bist_ready && (lkp_rsp_valid || gc_done_valid))
      fail($sformatf("lkp_rsp_valid %b or gc_done_valid %b while bist_ready is high", lkp_rsp_valid, gc_done_valid));
    if (bist_ready && !bist_ready_seen && (held != 0 || open_relocation_count() != 0))
      fail($sformatf("bist_ready rose with %0d lookups and %0d GC words accepted and not answered",
                     held, open_relocation_count()));
    bist_ready_seen = bist_ready;

    rsp_waiting = lkp_rsp_valid && !lkp_rsp_ready;
    rsp_waiting_tag = lkp_rsp_tag;
    rsp_waiting_ppn = lkp_rsp_ppn;
    rsp_waiting_result = lkp_rsp_result;
    done_waiting = gc_done_valid && !gc_done_ready;
    done_waiting_lpn = gc_done_lpn;
    done_waiting_ppn = gc_done_ppn;
    done_waiting_status = gc_done_status;
  endtask

  // drivers, run a little after every core clock edge
  task automatic core_drive();
    bit host_fire;
    bit gc_fire;
    bit lookup_fire;
    // Ready is registered and may fall at the edge that took the word, so the
    // transfer is the one the monitor saw at that edge.
    host_fire = host_taken;
    gc_fire = gc_taken;
    lookup_fire = lookup_taken;

    // directed words go back to back, generated ones with random gaps
    if (!host_valid || host_fire) begin
      host_valid = 0;
      if (host_queue.size() != 0) begin
        host_data = host_queue.pop_front();
        host_valid = 1;
      end else if (host_queue.size() == 0 && host_auto && !random.chance(host_idle_percent)) begin
        host_data = next_host_word();
        host_valid = 1;
      end
    end

    if (!gc_valid || gc_fire) begin
      gc_valid = 0;
      if (gc_queue.size() != 0) begin
        gc_data = gc_queue.pop_front();
        gc_valid = 1;
      end else if (gc_queue.size() == 0 && gc_auto && !random.chance(gc_idle_percent)) begin
        gc_data = next_gc_word();
        gc_valid = 1;
      end
    end

    if (!lkp_req_valid || lookup_fire) begin
      lkp_req_valid = 0;
      if (lookup_queue.size() != 0) begin
        lookup_current = lookup_queue.pop_front();
        lkp_req_valid = 1;
      end else if (lookup_queue.size() == 0 && lookup_auto && !random.chance(lookup_idle_percent)) begin
        lookup_current = next_lookup_item();
        lkp_req_valid = 1;
      end
      if (lkp_req_valid) begin
        lkp_req_lpn = lookup_current.lpn;
        lkp_req_tag = next_tag;
        next_tag++;
      end
    end

    lkp_rsp_ready = random.chance(rsp_ready_percent);
    gc_done_ready = random.chance(done_ready_percent);
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      cycle++;
      core_monitor();
      if (model.errors > ERROR_LIMIT)
        finish_bench();
      #(DRIVE_DELAY_NS);
      core_drive();
    end
  end

  // outputs are judged only once a core reset has been seen
  always @(posedge core_clk)
    if (core_rst_n === 1'b0)
      reset_acted = 1;

  // slots that took a load and slots that left view, in order, from stat_seg_valid
  logic [15:0] seg_valid_seen = '0;
  logic [19:0] slot_segment[SEGMENT_SLOTS];
  int slots_filled[$];
  int slots_left[$];

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1)
      seg_valid_seen = '0;
    else if (reset_acted && !$isunknown(stat_seg_valid)) begin
      for (int slot = 0; slot < SEGMENT_SLOTS; slot++) begin
        if (stat_seg_valid[slot] && !seg_valid_seen[slot]) begin
          slot_segment[slot] = u_dma.last_done_segment;
          slots_filled.push_back(slot);
        end
        if (!stat_seg_valid[slot] && seg_valid_seen[slot])
          slots_left.push_back(slot);
      end
      seg_valid_seen = stat_seg_valid;
    end
  end

  // segment packet spans in DMA cycles
  longint dma_cycle = 0;
  bit span_watch = 0;
  int writeback_spans[$];
  int load_spans[$];
  longint writeback_first = -1;
  longint load_first = -1;
  bit writeback_quiet = 0;
  int writeback_busy_cycles = 0;

  always @(posedge dma_clk) begin
    dma_cycle++;
    if (dma_rst_n !== 1'b1) begin
      writeback_first = -1;
      load_first = -1;
    end else begin
      if (seg_wb_tvalid === 1'b1 && seg_wb_tready === 1'b1 && seg_wb_tuser[0] === 1'b0) begin
        if (writeback_first < 0)
          writeback_first = dma_cycle;
        if (seg_wb_tlast) begin
          if (span_watch && !seg_wb_tuser[1])
            writeback_spans.push_back(int'(dma_cycle - writeback_first + 1));
          writeback_first = -1;
        end
      end

      if (seg_ld_tvalid === 1'b1 && seg_ld_tready === 1'b1) begin
        if (load_first < 0)
          load_first = dma_cycle;
        if (seg_ld_tlast) begin
          if (span_watch)
            load_spans.push_back(int'(dma_cycle - load_first + 1));
          load_first = -1;
        end
      end

      if (writeback_quiet && seg_wb_tvalid === 1'b1)
        writeback_busy_cycles++;
    end
  end

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("lookups %0d answered %0d, host words %0d, GC words %0d, completions %0d, loads %0d, write-backs %0d (%0d aborted), max lookup latency %0d, max open lookups %0d, load beats held back %0d",
             lookups_accepted, lookups_answered, host_words, gc_words, completions, u_dma.loads_delivered,
             u_dma.writebacks, u_dma.writebacks_aborted, max_latency, max_open_lookups, u_dma.load_stalls);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  // common steps of the tests
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void send_update(logic [27:0] lpn, logic [31:0] ppn);
    host_queue.push_back(update_word(lpn, ppn));
  endfunction

  function automatic void send_config(logic [7:0] address, logic [31:0] value);
    host_queue.push_back(config_word(address, value));
  endfunction

  function automatic void send_relocation(logic [27:0] lpn, logic [31:0] expected, logic [31:0] new_ppn);
    gc_queue.push_back(relocation_word(lpn, expected, new_ppn));
  endfunction

  function automatic void send_lookup(logic [27:0] lpn, int expect_result = -1);
    lookup_item_t item;
    item.lpn = lpn;
    item.expect_result = expect_result;
    lookup_queue.push_back(item);
  endfunction

  function automatic bit host_idle();
    return host_queue.size() == 0 && !host_valid;
  endfunction

  function automatic bit inputs_idle();
    return host_idle() && gc_queue.size() == 0 && !gc_valid && lookup_queue.size() == 0 && !lkp_req_valid;
  endfunction

  function automatic int open_relocation_count();
    int count;
    count = 0;
    foreach (model.open_relocations[i])
      if (!model.open_relocations[i].orphan)
        count++;
    return count;
  endfunction

  task automatic wait_host_idle(string where, int limit = 20000);
    int waited;
    waited = 0;
    while (!host_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: host words not accepted after %0d cycles (host_ready %b)", where, limit, host_ready));
        return;
      end
    end
  endtask

  // stop the generators and wait until every accepted word has finished
  task automatic quiesce(string where, int limit = 30000);
    int waited;
    host_auto = 0;
    gc_auto = 0;
    lookup_auto = 0;
    waited = 0;
    while (!inputs_idle() || open_lookups.size() != 0 || open_relocation_count() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not quiet after %0d cycles: %0d host, %0d GC, %0d lookups queued, %0d lookups and %0d relocations open",
                       where, limit, host_queue.size() + host_valid, gc_queue.size() + gc_valid,
                       lookup_queue.size() + lkp_req_valid, open_lookups.size(), open_relocation_count()));
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_log_empty(string where, int limit = 60000);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 16) begin
      @(posedge core_clk);
      quiet = stat_log_entries == 0 ? quiet + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: log still holds %0d entries after %0d cycles of FLUSH", where, stat_log_entries, limit));
        return;
      end
    end
  endtask

  // The quiet time counts from the later of the call and the last beat, so
  // that a write-back which starts late is still waited for.
  task automatic wait_dma_idle(string where, int quiet_cycles = 600, int limit = 60000);
    int waited;
    realtime start;
    waited = 0;
    start = $realtime;
    while (!(u_dma.idle() && $realtime - (u_dma.last_beat_time > start ? u_dma.last_beat_time : start)
                             > quiet_cycles * core_period_ns)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: segment streams still busy after %0d cycles", where, limit));
        return;
      end
    end
  endtask

  task automatic flush_log(string where);
    send_config(REG_FLUSH, 32'd1);
    wait_host_idle(where);
    wait_log_empty(where);
    send_config(REG_FLUSH, 32'd0);
    wait_host_idle(where);
  endtask

  task automatic flush_and_clean(string where);
    flush_log(where);
    send_config(REG_CLEAN, 32'd0);
    wait_host_idle(where);
    wait_dma_idle(where);
    wait_cycles(20);
  endtask

  // The flash image must hold a final value of every LPN, and lookups must
  // agree with it.
  task automatic final_check(string where, int lookup_limit = 300);
    int checked;
    int wrong;
    quiesce({where, " before FLUSH"});
    flush_and_clean(where);
    checked = 0;
    wrong = 0;
    foreach (model.history[key]) begin
      logic [31:0] candidates[$];
      logic [31:0] value;
      bit found;
      model.final_candidates(28'(key), candidates);
      value = flash.read(key);
      found = 0;
      foreach (candidates[i])
        if (candidates[i] == value)
          found = 1;
      checked++;
      if (!found) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("%s: flash holds %h for lpn %h after FLUSH and CLEAN, expected %h (of %0d values)",
                         where, value, key, candidates[0], candidates.size()));
      end
    end
    if (wrong > 8)
      fail($sformatf("%s: %0d LPNs wrong in flash in all", where, wrong));
    if (stat_log_entries != 0)
      fail($sformatf("%s: stat_log_entries %0d after FLUSH", where, stat_log_entries));
    final_phase = 1;
    for (int i = 0; i < lookup_limit && i < touched_lpns.size(); i++)
      send_lookup(touched_lpns[random.below(touched_lpns.size())]);
    quiesce({where, " final lookups"});
    final_phase = 0;
    note($sformatf("%s: %0d LPNs checked in flash, %0d deferred checks left", where, checked, model.deferred_count()));
    if (model.deferred_count() != 0)
      fail($sformatf("%s: %0d checks still deferred", where, model.deferred_count()));
  endtask

  function automatic int popcount16(logic [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += value[i];
    return count;
  endfunction

  task automatic check_counters(string where);
    wait_cycles(40);
    if (stat_update_count != 16'(count_updates))
      fail($sformatf("%s: stat_update_count %0d, expected %0d", where, stat_update_count, count_updates));
    if (stat_malformed_count != 8'(count_malformed))
      fail($sformatf("%s: stat_malformed_count %0d, expected %0d", where, stat_malformed_count, count_malformed));
    if (stat_commit_count != 16'(count_commit))
      fail($sformatf("%s: stat_commit_count %0d, expected %0d", where, stat_commit_count, count_commit));
    if (stat_stale_count != 16'(count_stale))
      fail($sformatf("%s: stat_stale_count %0d, expected %0d", where, stat_stale_count, count_stale));
    if (stat_load_count != 16'(u_dma.loads_delivered - base_loads))
      fail($sformatf("%s: stat_load_count %0d, expected %0d", where, stat_load_count, u_dma.loads_delivered - base_loads));
    if (stat_writeback_count != 16'(u_dma.writebacks - base_writebacks))
      fail($sformatf("%s: stat_writeback_count %0d, expected %0d", where, stat_writeback_count,
                     u_dma.writebacks - base_writebacks));
  endtask

  // With the segment fixed, bits 5:4 of the set decide the bank, so they are
  // replaced and the other six bits of the requested set are kept.
  function automatic logic [27:0] lpn_for(logic [19:0] segment, int bank, int set);
    logic [7:0] index;
    index = 8'(set);
    index[5:4] = 2'b00;
    index[5:4] = 2'(lpn_bank(lpn_in_set(segment, int'(index)))) ^ 2'(bank);
    return lpn_in_set(segment, int'(index));
  endfunction

  function automatic logic [19:0] fresh_segment();
    next_fresh_segment = next_fresh_segment + 20'd1;
    return next_fresh_segment;
  endfunction

  task automatic wait_stat_ready(string where, int limit = 4000);
    int waited;
    waited = 0;
    while (stat_ready !== 1'b1 || epoch_pending) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: stat_ready not high %0d cycles after the reset or BIST", where, limit));
        finish_bench();
      end
    end
  endtask

  task automatic assert_core_reset();
    core_rst_n = 0;
    core_reset_time = $realtime;
    epoch_pending = 1;
    open_lookups.delete();
    model.orphan_open(0);
    rsp_waiting = 0;
    done_waiting = 0;
  endtask

  // tests
  function automatic logic [27:0] lpn_in_set(logic [19:0] segment, int set);
    logic [7:0] fold;
    fold = segment[7:0] ^ segment[15:8] ^ {4'b0, segment[19:16]};
    return {segment, 8'(set) ^ fold};
  endfunction

  task automatic wait_host_accepted(logic [31:0] ppn, string where, int limit = 4000);
    int waited;
    waited = 0;
    while (!host_accept_cycle.exists(ppn)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: host update to ppn %h not accepted after %0d cycles", where, ppn, limit));
        return;
      end
    end
  endtask

  task automatic wait_relocation_accepted(logic [31:0] ppn, string where, int limit = 4000);
    int waited;
    waited = 0;
    while (!relocation_by_ppn.exists(ppn)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: relocation to ppn %h not accepted after %0d cycles", where, ppn, limit));
        return;
      end
    end
  endtask

  function automatic void expect_status(logic [31:0] ppn, logic [1:0] status, string where);
    if (!relocation_by_ppn.exists(ppn))
      fail($sformatf("%s: relocation to ppn %h was never accepted", where, ppn));
    else if (!relocation_by_ppn[ppn].done)
      fail($sformatf("%s: relocation to ppn %h has no completion", where, ppn));
    else if (relocation_by_ppn[ppn].status != status)
      fail($sformatf("%s: relocation to ppn %h completed %s, expected %s", where, ppn,
                     status_name(relocation_by_ppn[ppn].status), status_name(status)));
  endfunction

  // smoke
  task automatic test_smoke();
    logic [19:0] segments[4];
    logic [27:0] lpns[12];
    logic [31:0] ppn;
    logic [31:0] commit_ppn;
    logic [31:0] stale_ppn;
    int writebacks_before;

    // No lookup runs beside a load here, so every load beat is taken at once.
    u_dma.full_rate_loads = 1;
    for (int i = 0; i < 4; i++)
      segments[i] = fresh_segment();
    if (stat_log_entries != 0 || stat_seg_valid != 0 || stat_dma_up !== 1'b1)
      fail($sformatf("smoke: after reset stat_log_entries %0d stat_seg_valid %h stat_dma_up %b",
                     stat_log_entries, stat_seg_valid, stat_dma_up));
    check_counters("smoke power-up");

    // latency on an idle block
    send_lookup(lpn_in_set(segments[0], 200), int'(RESULT_MISS));
    quiesce("smoke latency");
    if (last_latency != 8)
      fail($sformatf("smoke: lookup answered %0d cycles after acceptance on an idle block, expected 8", last_latency));
    for (int i = 0; i < 4; i++) begin
      send_lookup(lpn_in_set(segments[1], 100 + i), int'(RESULT_MISS));
      quiesce("smoke latency");
      if (last_latency != 8)
        fail($sformatf("smoke: lookup answered after %0d cycles, expected 8", last_latency));
      wait_cycles(5);
    end

    // updates in distinct sets, then coalescing
    for (int i = 0; i < 12; i++) begin
      lpns[i] = lpn_in_set(segments[i / 4], 8 * i + 1);
      send_update(lpns[i], next_ppn());
    end
    send_update(lpns[0], next_ppn());
    send_update(lpns[5], next_ppn());
    send_update(lpns[10], next_ppn());
    send_update(lpns[10], next_ppn());
    quiesce("smoke updates");
    wait_cycles(30);
    if (stat_log_entries != 12)
      fail($sformatf("smoke: stat_log_entries %0d after 16 updates to 12 LPNs, expected 12", stat_log_entries));
    check_counters("smoke updates");
    for (int i = 0; i < 12; i++)
      send_lookup(lpns[i], int'(RESULT_LOG));
    send_lookup(lpn_in_set(segments[2], 201), int'(RESULT_MISS));
    quiesce("smoke log lookups");

    // malformed words
    host_queue.push_back({4'h0, 60'h123456789ABCDEF});
    host_queue.push_back({4'hF, 60'h0FEDCBA98765432});
    gc_queue.push_back({4'h3, lpns[4], 32'h1234_5678, 32'h0765_4321});
    quiesce("smoke malformed");
    expect_status(32'h0765_4321, STATUS_MALFORMED, "smoke malformed");
    check_counters("smoke malformed");

    // relocations against log entries
    commit_ppn = next_ppn();
    stale_ppn = next_ppn();
    send_relocation(lpns[1], model.likely_current(lpns[1]), commit_ppn);
    send_relocation(lpns[2], 32'h0000_0BAD, stale_ppn);
    quiesce("smoke relocations");
    expect_status(commit_ppn, STATUS_COMMIT, "smoke relocation in the log");
    expect_status(stale_ppn, STATUS_STALE, "smoke relocation in the log");
    send_lookup(lpns[1], int'(RESULT_LOG));
    send_lookup(lpns[2], int'(RESULT_LOG));
    quiesce("smoke relocation lookups");
    check_counters("smoke relocations");

    // drain watermark
    send_config(REG_DRAIN_WATERMARK, 32'd1);
    wait_host_idle("smoke watermark");
    for (int waited = 0; int'(stat_log_entries) > NUM_BANKS && waited < 20000; waited++)
      @(posedge core_clk);
    wait_dma_idle("smoke watermark", 200);
    if (int'(stat_log_entries) > NUM_BANKS)
      fail($sformatf("smoke: stat_log_entries %0d with DRAIN_WATERMARK 1, expected at most %0d", stat_log_entries, NUM_BANKS));
    if (stat_seg_valid == 0)
      fail("smoke: no segment resident after the drain");
    send_config(REG_DRAIN_WATERMARK, 32'd256);
    send_config(REG_GC_PRIORITY_THRESHOLD, 32'd1);
    send_config(8'h5A, 32'hFFFF_FFFF);

    // everything into the cache
    flush_log("smoke flush");
    if (popcount16(stat_seg_valid) != 3)
      fail($sformatf("smoke: stat_seg_valid %h after FLUSH, expected 3 resident segments", stat_seg_valid));
    for (int i = 0; i < 12; i++)
      send_lookup(lpns[i], int'(RESULT_CACHE));
    send_lookup(lpn_in_set(segments[1], 202), int'(RESULT_CACHE));
    send_lookup(lpn_in_set(segments[2], 203), int'(RESULT_CACHE));
    quiesce("smoke cache lookups");

    // relocations checked in the cache, one on a segment that must be loaded
    commit_ppn = next_ppn();
    send_relocation(lpns[3], model.likely_current(lpns[3]), commit_ppn);
    ppn = next_ppn();
    send_relocation(lpn_in_set(segments[3], 17), flash.read(int'(lpn_in_set(segments[3], 17))), ppn);
    quiesce("smoke cache relocations");
    expect_status(commit_ppn, STATUS_COMMIT, "smoke relocation in the cache");
    expect_status(ppn, STATUS_COMMIT, "smoke relocation on a loaded segment");
    send_lookup(lpns[3]);
    send_lookup(lpn_in_set(segments[3], 17));
    quiesce("smoke cache relocation lookups");
    check_counters("smoke cache relocations");

    // counter clear and CLEAN
    send_config(REG_COUNTER_CLEAR, 32'd0);
    wait_host_idle("smoke counter clear");
    check_counters("smoke counter clear");
    writebacks_before = u_dma.writebacks;
    send_config(REG_CLEAN, 32'd0);
    wait_host_idle("smoke clean");
    wait_dma_idle("smoke clean");
    if (u_dma.writebacks - writebacks_before != 4)
      fail($sformatf("smoke: CLEAN wrote back %0d segments, expected 4", u_dma.writebacks - writebacks_before));
    writebacks_before = u_dma.writebacks;
    send_config(REG_CLEAN, 32'd0);
    wait_host_idle("smoke second clean");
    wait_dma_idle("smoke second clean");
    if (u_dma.writebacks != writebacks_before)
      fail($sformatf("smoke: a second CLEAN wrote back %0d segments, expected none", u_dma.writebacks - writebacks_before));
    check_counters("smoke clean");

    // CLEAN while FLUSH is set
    send_update(lpns[7], next_ppn());
    send_update(lpns[0], next_ppn());
    send_config(REG_FLUSH, 32'd1);
    wait_host_idle("smoke clean under flush");
    wait_log_empty("smoke clean under flush");
    writebacks_before = u_dma.writebacks;
    send_config(REG_CLEAN, 32'd0);
    wait_host_idle("smoke clean under flush");
    wait_dma_idle("smoke clean under flush");
    if (u_dma.writebacks - writebacks_before != 2)
      fail($sformatf("smoke: CLEAN with FLUSH set wrote back %0d segments, expected 2", u_dma.writebacks - writebacks_before));
    send_config(REG_FLUSH, 32'd0);

    send_update(lpns[6], next_ppn());
    send_lookup(lpns[6], int'(RESULT_LOG));
    quiesce("smoke after clean");
    check_counters("smoke after clean");
    final_check("smoke");
  endtask

  // mixed random traffic
  task automatic test_random();
    segment_base = fresh_segment();
    next_fresh_segment = next_fresh_segment + 20'd64;
    segment_count = 12;
    cold_count = 12;
    cold_percent = 1;
    host_idle_percent = 30;
    gc_idle_percent = 50;
    lookup_idle_percent = 20;
    rsp_ready_percent = 70;
    done_ready_percent = 70;
    malformed_permille = 10;
    config_permille = 8;
    u_dma.ready_percent = 80;
    u_dma.valid_percent = 90;
    u_dma.latency_cycles = 8;
    u_dma.latency_random = 1;
    send_config(REG_DRAIN_WATERMARK, 32'd16);
    host_auto = 1;
    gc_auto = 1;
    lookup_auto = 1;
    for (int phase = 0; phase < 6; phase++) begin
      wait_cycles(1800);
      rsp_ready_percent = 0;
      done_ready_percent = 0;
      u_dma.ready_percent = 5;
      wait_cycles(200);
      rsp_ready_percent = 70;
      done_ready_percent = 70;
      u_dma.ready_percent = 80;
    end

    // a clean count from a quiet point
    quiesce("random traffic");
    send_config(REG_FLUSH, 32'd0);
    send_config(REG_COUNTER_CLEAR, 32'd0);
    wait_host_idle("random counter clear");
    config_permille = 0;
    host_auto = 1;
    gc_auto = 1;
    lookup_auto = 1;
    wait_cycles(1500);
    quiesce("random burst");
    flush_and_clean("random");
    check_counters("random");
    malformed_permille = 0;
    final_check("random");
  endtask

  // sustained throughput
  task automatic test_workload(bit wide);
    longint updates_before;
    longint lookups_before;
    longint window_start;
    int updates_per_kcycle;
    int lookups_per_kcycle;
    int waited;
    int window;
    int log_results_before;
    int cache_results_before;

    segment_base = fresh_segment();
    next_fresh_segment = next_fresh_segment + 20'd64;
    segment_count = wide ? WIDE_SEGMENTS : SEGMENT_SLOTS;
    coalesce_percent = 0;
    gc_fresh_percent = 100;
    gc_wrong_percent = 10;
    lookup_fresh_percent = 100;
    host_auto = 1;
    gc_auto = 1;
    lookup_auto = 1;

    // warm-up until the cache is full
    waited = 0;
    while (popcount16(stat_seg_valid) < SEGMENT_SLOTS && waited < (wide ? 6000 : 30000)) begin
      @(posedge core_clk);
      waited++;
    end
    if (popcount16(stat_seg_valid) < SEGMENT_SLOTS && !wide)
      fail($sformatf("workload: only %0d segments resident after %0d cycles of warm-up", popcount16(stat_seg_valid), waited));
    note($sformatf("workload: cache full after %0d cycles", waited));
    wait_cycles(1000);

    window = 3000;
    updates_before = host_words + gc_words;
    lookups_before = lookups_accepted;
    log_results_before = results_seen[RESULT_LOG];
    cache_results_before = results_seen[RESULT_CACHE];
    window_start = cycle;
    wait_cycles(window);
    updates_per_kcycle = int'((host_words + gc_words - updates_before) * 1000 / (cycle - window_start));
    lookups_per_kcycle = int'((lookups_accepted - lookups_before) * 1000 / (cycle - window_start));
    if (wide) begin
      $display("FIGURE updates_per_kcycle_wide %0d", updates_per_kcycle);
      note($sformatf("wide: %0d segments, %0d loads and %0d write-backs so far, lookups %0d per 1000 cycles",
                     WIDE_SEGMENTS, u_dma.loads_delivered, u_dma.writebacks, lookups_per_kcycle));
      note($sformatf("wide: %0d LOG and %0d CACHE results in the window", results_seen[RESULT_LOG] - log_results_before,
                     results_seen[RESULT_CACHE] - cache_results_before));
      // Every lookup is judged by the scoreboard, which says little if none of
      // them found the log or the cache.
      if (results_seen[RESULT_LOG] == log_results_before || results_seen[RESULT_CACHE] == cache_results_before)
        fail("wide: no lookup in the window was answered from the log or from the cache");
    end else begin
      $display("FIGURE updates_per_kcycle %0d", updates_per_kcycle);
      $display("FIGURE lookups_per_kcycle %0d", lookups_per_kcycle);
      if (updates_per_kcycle < 500)
        fail($sformatf("workload: %0d updates per 1000 cycles, goal 500", updates_per_kcycle));
      if (lookups_per_kcycle < 1000)
        fail($sformatf("workload: %0d lookups per 1000 cycles, goal 1000", lookups_per_kcycle));
    end
    final_check(wide ? "wide" : "workload", 100);
  endtask

  // ordering races
  task automatic fill_set(int bank, int set, output logic [27:0] first, output logic [27:0] second);
    first = lpn_in_bank_set(bank, set);
    second = lpn_in_bank_set(bank, set);
    send_update(first, next_ppn());
    send_update(second, next_ppn());
    wait_host_idle("fill set");
    wait_cycles(20);
  endtask

  function automatic logic [27:0] lpn_in_bank_set(int bank, int set);
    logic [19:0] segment;
    segment = fresh_segment();
    while (lpn_bank(lpn_in_set(segment, set)) != bank)
      segment = fresh_segment();
    return lpn_in_set(segment, set);
  endfunction

  task automatic settle(string where);
    quiesce(where);
    u_dma.latency_cycles = 0;
    flush_log(where);
    u_dma.latency_cycles = 300;
  endtask

  task automatic test_races();
    logic [27:0] first;
    logic [27:0] second;
    logic [27:0] blocker;
    logic [27:0] target;
    logic [31:0] old_ppn;
    logic [31:0] host_ppn;
    logic [31:0] new_ppn;
    logic [27:0] queued[5];
    int held;

    rsp_ready_percent = 100;
    done_ready_percent = 100;
    u_dma.latency_cycles = 300;

    // DR-1: lookup of an update held in the ingress behind a full bank queue
    target = lpn_in_bank_set(1, 80);
    send_update(target, next_ppn());
    fill_set(1, 28, first, second);
    blocker = lpn_in_bank_set(1, 28);
    send_update(blocker, next_ppn());
    for (int i = 0; i < 5; i++) begin
      queued[i] = lpn_in_bank_set(1, 120 + 4 * i);
      send_update(queued[i], next_ppn());
    end
    host_ppn = next_ppn();
    send_update(target, host_ppn);
    for (int i = 0; i < 8; i++)
      send_update(lpn_in_bank_set(1, 160 + 4 * i), next_ppn());
    wait_host_accepted(host_ppn, "DR-1");
    wait_cycles(3);
    held = 0;
    send_lookup(target, int'(RESULT_LOG));
    for (int i = 0; i < 5; i++)
      send_lookup(queued[i], int'(RESULT_LOG));
    for (int i = 0; i < 12; i++) begin
      @(posedge core_clk);
      held += host_valid && !host_ready;
    end
    note($sformatf("DR-1: host stream held for %0d of the 12 cycles after the lookups", held));
    if (held == 0)
      fail("DR-1: the host stream was not held back, so the case did not arise");
    settle("DR-1");

    // DR-2: a relocation must not overtake an older host update, twice, the
    // second time behind a GC queue filled to the priority threshold
    for (int variant = 0; variant < 2; variant++) begin
      logic [27:0] resident;
      target = lpn_in_bank_set(2, 36 + 4 * variant);
      resident = {lpn_segment(target), lpn_in_set(lpn_segment(target), 100)[7:0]};
      send_update(resident, next_ppn());
      wait_host_idle("DR-2");
      u_dma.latency_cycles = 0;
      flush_log("DR-2 preload");
      u_dma.latency_cycles = 300;
      old_ppn = model.likely_current(target);
      fill_set(2, 36 + 4 * variant, first, second);
      host_ppn = next_ppn();
      send_update(target, host_ppn);
      wait_host_accepted(host_ppn, "DR-2");
      wait_cycles(4);
      if (variant == 1)
        for (int i = 0; i < 7; i++) begin
          logic [27:0] other;
          other = lpn_in_bank_set(2, 100 + 4 * i);
          send_relocation(other, flash.read(int'(other)), next_ppn());
        end
      new_ppn = next_ppn();
      send_relocation(target, old_ppn, new_ppn);
      quiesce("DR-2");
      expect_status(new_ppn, STATUS_STALE, variant != 0 ? "DR-2 behind a full GC queue" : "DR-2");
      send_lookup(target, int'(RESULT_LOG));
      settle("DR-2");
    end

    // case a: the relocation waits for the older host update and commits
    target = lpn_in_bank_set(3, 200);
    send_update(target, next_ppn());
    fill_set(3, 44, first, second);
    blocker = lpn_in_bank_set(3, 44);
    send_update(blocker, next_ppn());
    host_ppn = next_ppn();
    send_update(target, host_ppn);
    wait_host_accepted(host_ppn, "case a");
    wait_cycles(3);
    new_ppn = next_ppn();
    send_relocation(target, host_ppn, new_ppn);
    quiesce("case a");
    expect_status(new_ppn, STATUS_COMMIT, "case a");
    send_lookup(target, int'(RESULT_LOG));
    settle("case a");
    send_lookup(target);
    quiesce("case a final");
    if (flash.read(int'(target)) != new_ppn && model.likely_current(target) != new_ppn)
      fail("case a: the LPN does not end at the relocated PPN");

    // case d and DR-3: a relocation waiting for its segment meets a younger
    // host update of the same LPN, then of the other LPN in the same word,
    // then of the same LPN rewriting the expected PPN
    for (int variant = 0; variant < 3; variant++) begin
      logic [27:0] other;
      target = lpn_in_bank_set(0, 212 + 4 * variant);
      other = variant == 1 ? (target ^ 28'd1) : target;
      old_ppn = flash.read(int'(target));
      new_ppn = next_ppn();
      u_dma.latency_cycles = 200;
      send_relocation(target, old_ppn, new_ppn);
      wait_relocation_accepted(new_ppn, "case d");
      wait_cycles(3);
      host_ppn = variant == 2 ? old_ppn : next_ppn();
      send_update(other, host_ppn);
      send_config(REG_FLUSH, 32'd1);
      quiesce("case d");
      wait_log_empty("case d");
      send_config(REG_FLUSH, 32'd0);
      quiesce("case d");
      // The ordering rules would also let the relocation commit ahead of the
      // update, but the design marks it stale once the update is in the log.
      if (variant == 0) begin
        expect_status(new_ppn, STATUS_STALE, "case d");
        send_lookup(target, int'(RESULT_CACHE));
        quiesce("case d lookup");
      end else if (variant == 2) begin
        expect_status(new_ppn, STATUS_STALE, "younger update rewriting the expected PPN");
        if (flash.read(int'(target)) != old_ppn && model.likely_current(target) != old_ppn)
          fail("younger update rewriting the expected PPN: the LPN does not end at that PPN");
        send_lookup(target, int'(RESULT_CACHE));
        quiesce("younger update rewriting the expected PPN");
      end else begin
        expect_status(new_ppn, STATUS_COMMIT, "DR-3 on the other LPN of the word");
        send_lookup(target, int'(RESULT_CACHE));
        send_lookup(other, int'(RESULT_CACHE));
        quiesce("DR-3 lookups");
      end
    end

    check_meets_broadcast();
    drain_read_behind_clear();
    u_dma.latency_cycles = 0;
    final_check("races");
  endtask

  // A check op in the cache meets the broadcast of a younger host update of
  // its LPN, swept over the cycles around its compare. Either outcome is legal.
  task automatic check_meets_broadcast();
    logic [19:0] segment;
    logic [27:0] targets[$];
    logic [31:0] new_ppn;
    string outcomes;

    segment = fresh_segment();
    u_dma.latency_cycles = 0;
    send_update(lpn_in_set(segment, 1), next_ppn());
    flush_log("check and broadcast: resident segment");
    outcomes = "";
    for (int offset = 0; offset < 16; offset++) begin
      logic [27:0] target;
      target = {segment, 8'(16 + 13 * offset)};
      targets.push_back(target);
      new_ppn = next_ppn();
      send_relocation(target, model.likely_current(target), new_ppn);
      wait_relocation_accepted(new_ppn, "check and broadcast");
      wait_cycles(offset);
      send_update(target, next_ppn());
      wait_relocation_done(new_ppn, "check and broadcast", 2000);
      wait_host_idle("check and broadcast");
      outcomes = {outcomes, relocation_by_ppn[new_ppn].status == STATUS_COMMIT ? " C" : " S"};
      send_lookup(target, int'(RESULT_LOG));
      quiesce("check and broadcast");
    end
    note($sformatf("check and broadcast: outcomes for update offsets 0 to 15:%s", outcomes));
    flush_log("check and broadcast");
    foreach (targets[i])
      send_lookup(targets[i], int'(RESULT_CACHE));
    quiesce("check and broadcast: final lookups");
  endtask

  // two lookups in every three cycles, so that writes to the bank wait for
  // their age while drain reads still start
  bit lookup_pattern = 0;
  logic [27:0] pattern_lpns[$];

  initial begin
    int phase;
    int next;
    phase = 0;
    next = 0;
    forever begin
      @(posedge core_clk);
      phase = phase == 2 ? 0 : phase + 1;
      if (lookup_pattern && phase != 0 && lookup_queue.size() == 0) begin
        send_lookup(pattern_lpns[next]);
        next = next == 3 ? 0 : next + 1;
      end
    end
  end

  // Set 0 of bank 2 holds X = A and Y. FLUSH reads it and the bench updates
  // X to B, so the set is read while its segments load. A host update to a
  // third LPN of the set then waits for the drain. Close to the end of the
  // second load a relocation moves X from B back to A. Its age must let it
  // write ahead of the compare-and-clear, which the lookups hold back, and a
  // drain read of the waiting set must not overtake that clear.
  task automatic drain_read_behind_clear();
    logic [27:0] x;
    logic [27:0] y;
    logic [27:0] z;
    logic [31:0] a_ppn;
    logic [31:0] b_ppn;
    int loads;
    int beats;
    int waited;

    for (int attempt = 0; attempt < 6; attempt++) begin
      string where;
      where = $sformatf("drain read behind a clear, attempt %0d", attempt);
      quiesce(where);
      u_dma.latency_cycles = 0;
      core_reset_pulse();
      wait_stat_ready(where);
      x = lpn_in_bank_set(2, 0);
      y = lpn_in_bank_set(2, 0);
      z = lpn_in_bank_set(2, 0);
      pattern_lpns.delete();
      for (int i = 0; i < 4; i++)
        pattern_lpns.push_back(lpn_in_bank_set(2, 90 + 8 * i));
      a_ppn = next_ppn();
      send_update(x, a_ppn);
      send_update(y, next_ppn());
      wait_host_idle(where);
      wait_cycles(20);

      u_dma.latency_cycles = 200;
      loads = u_dma.loads_delivered;
      lookup_pattern = 1;
      send_config(REG_FLUSH, 32'd1);
      b_ppn = next_ppn();
      send_update(x, b_ppn);
      send_update(z, next_ppn());

      // the relocation 2 to 32 beats before the end of the second load
      beats = 126 - 6 * attempt;
      waited = 0;
      while (!(u_dma.loads_delivered > loads && u_dma.load_beats >= beats) && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 4000)
        fail($sformatf("%s: the second load did not reach beat %0d", where, beats));
      send_relocation(x, b_ppn, a_ppn);
      wait_relocation_done(a_ppn, where, 4000);
      lookup_pattern = 0;
      quiesce(where);
      wait_cycles(50);
      wait_log_empty(where, 6000);
      send_config(REG_FLUSH, 32'd0);
      quiesce(where);
      expect_status(a_ppn, STATUS_COMMIT, where);
      send_lookup(x, int'(RESULT_CACHE));
      send_lookup(y, int'(RESULT_CACHE));
      send_lookup(z, int'(RESULT_CACHE));
      quiesce(where);
      if (model.likely_current(x) != a_ppn)
        fail($sformatf("%s: X does not end at the relocated PPN", where));
    end
  endtask

  // core reset alone
  task automatic prepare_dirty_segment(output logic [19:0] segment);
    segment = fresh_segment();
    for (int i = 0; i < 4; i++)
      send_update(lpn_in_set(segment, 16 * i + 5), next_ppn());
    flush_log("dirty segment");
  endtask

  task automatic core_reset_pulse();
    #(0.3 + random.below(50) / 10.0);
    assert_core_reset();
    repeat (6) @(posedge core_clk);
    #(2.1);
    core_rst_n = 1;
  endtask

  task automatic first_access_after_reset(logic [19:0] resident_segment, string where);
    send_lookup(lpn_in_set(resident_segment, 5), int'(RESULT_MISS));
    send_lookup(lpn_in_set(fresh_segment(), 9), int'(RESULT_MISS));
    wait_stat_ready(where);
    wait_cycles(4);
    if (epoch_first_lookup < 0 || epoch_first_lookup > stat_ready_cycle + 2)
      fail($sformatf("%s: the lookup held at the port was not accepted within 2 cycles of stat_ready", where));
  endtask

  task automatic background_traffic(bit on);
    host_auto = on;
    gc_auto = on;
    lookup_auto = on;
  endtask

  task automatic test_core_reset();
    logic [19:0] segment;
    int aborted_before;
    int writebacks_before;
    int waited;
    bit stall;
    int beats[4] = '{0, 1, 64, 127};

    segment_base = fresh_segment();
    next_fresh_segment = next_fresh_segment + 20'd8;
    segment_count = 2;
    host_idle_percent = 85;
    gc_idle_percent = 95;
    lookup_idle_percent = 70;
    rsp_ready_percent = 80;
    done_ready_percent = 80;
    gc_fresh_percent = 0;

    // write-back cut at a beat, with TREADY held low there or running
    for (int round = 0; round < 8; round++) begin
      stall = round % 2 == 0;
      prepare_dirty_segment(segment);
      background_traffic(1);
      if (stall)
        u_dma.stall_at_beat = beats[round / 2];
      aborted_before = u_dma.writebacks_aborted;
      writebacks_before = u_dma.writebacks;
      send_config(REG_CLEAN, 32'd0);
      waited = 0;
      while (waited < 6000) begin
        @(posedge dma_clk);
        #(DRIVE_DELAY_NS + 0.5);
        waited++;
        if (stall ? u_dma.stalled
                  : (seg_wb_tvalid && !seg_wb_tuser[0] && u_dma.packet_beats == beats[round / 2]
                     && (beats[round / 2] == 0 ? !u_dma.packet_open : u_dma.packet_open)))
          break;
      end
      if (waited >= 6000) begin
        fail($sformatf("core reset round %0d: no write-back reached beat %0d", round, beats[round / 2]));
        u_dma.release_stall();
        continue;
      end
      note($sformatf("core reset during a write-back at beat %0d, TREADY %s", beats[round / 2], stall ? "low" : "running"));
      core_reset_pulse();
      repeat (10) @(posedge dma_clk);
      u_dma.release_stall();

      // With TREADY held low the reset reaches the DMA side before the
      // packet can finish, so it must end with the abort flag.
      waited = 0;
      while (u_dma.writebacks + u_dma.writebacks_aborted == writebacks_before + aborted_before && waited < 2000) begin
        @(posedge dma_clk);
        waited++;
      end
      if (u_dma.writebacks + u_dma.writebacks_aborted == writebacks_before + aborted_before)
        fail($sformatf("core reset round %0d: the cut write-back never ended with TLAST", round));
      else if (u_dma.writebacks_aborted == aborted_before && stall)
        fail($sformatf("core reset round %0d: the write-back held at beat %0d ended without the abort flag",
                       round, beats[round / 2]));
      else if (u_dma.writebacks_aborted == aborted_before)
        note($sformatf("core reset round %0d: the write-back completed before the reset reached it", round));
      first_access_after_reset(segment, $sformatf("core reset round %0d", round));
      background_traffic(0);
      quiesce("core reset write-back");
    end

    // load cut at a beat
    for (int round = 0; round < 4; round++) begin
      segment = fresh_segment();
      background_traffic(1);
      send_update(lpn_in_set(segment, 3), next_ppn());
      send_config(REG_FLUSH, 32'd1);
      waited = 0;
      while (waited < 6000) begin
        @(posedge dma_clk);
        #(DRIVE_DELAY_NS + 0.5);
        waited++;
        if (u_dma.jobs.size() != 0 && u_dma.jobs[0].segment == segment && u_dma.load_beats == beats[round]
            && seg_ld_tvalid)
          break;
      end
      if (waited >= 6000) begin
        fail($sformatf("core reset load round %0d: no load of segment %h reached beat %0d", round, segment, beats[round]));
        continue;
      end
      note($sformatf("core reset during a load at beat %0d", beats[round]));
      core_reset_pulse();
      first_access_after_reset(segment, $sformatf("core reset load round %0d", round));
      waited = 0;
      while (u_dma.jobs.size() != 0 && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (u_dma.jobs.size() != 0)
        fail($sformatf("core reset load round %0d: the rest of the cut load was not taken", round));
      background_traffic(0);
      quiesce("core reset load");
    end

    // reset between a load request and its data
    u_dma.latency_cycles = 150;
    segment = fresh_segment();
    send_update(lpn_in_set(segment, 3), next_ppn());
    send_config(REG_FLUSH, 32'd1);
    waited = 0;
    while (!(u_dma.jobs.size() != 0 && u_dma.jobs[$].segment == segment) && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 6000)
      fail("core reset before load data: no load request");
    else begin
      core_reset_pulse();
      first_access_after_reset(segment, "core reset before load data");
    end
    u_dma.latency_cycles = 0;
    segment = fresh_segment();
    send_update(lpn_in_set(segment, 40), next_ppn());
    flush_log("load after the reset");
    for (int i = 0; i < 6; i++)
      send_lookup(lpn_in_set(segment, 40 + 3 * i), int'(RESULT_CACHE));
    quiesce("load after the reset");
    if (u_dma.jobs.size() != 0)
      fail("core reset before load data: the discarded load was not taken");

    background_traffic(1);
    wait_cycles(1500);
    final_check("core reset");
  endtask

  // DMA reset alone
  task automatic dma_reset_pulse(string where, real delay_ns = -1.0);
    longint lookups_before;
    if (delay_ns < 0.0)
      #(0.4 + random.below(60) / 10.0);
    else
      #(delay_ns);
    lookups_before = lookups_accepted;
    dma_rst_n = 0;
    repeat (20) @(posedge dma_clk);
    if (stat_dma_up !== 1'b0)
      fail($sformatf("%s: stat_dma_up is %b 20 DMA cycles into the DMA reset", where, stat_dma_up));
    if (lookups_accepted == lookups_before)
      fail($sformatf("%s: no lookup accepted during the DMA reset", where));
    #(3.3);
    dma_rst_n = 1;
  endtask

  task automatic test_dma_reset();
    int waited;

    segment_base = fresh_segment();
    next_fresh_segment = next_fresh_segment + 20'd64;
    segment_count = 24;
    host_idle_percent = 20;
    gc_idle_percent = 60;
    lookup_idle_percent = 20;
    u_dma.ready_percent = 100;
    u_dma.valid_percent = 100;
    send_config(REG_DRAIN_WATERMARK, 32'd4);
    background_traffic(1);

    // write-back after 120 of its 128 data beats
    waited = 0;
    while (waited < 30000) begin
      @(posedge dma_clk);
      #(DRIVE_DELAY_NS + 0.5);
      waited++;
      if (u_dma.packet_open && !u_dma.packet_load && u_dma.packet_beats == 121)
        break;
    end
    if (waited >= 30000)
      fail("DMA reset: no write-back in 30000 DMA cycles");
    else begin
      note($sformatf("DMA reset during the write-back of segment %h", u_dma.packet_segment));
      dma_reset_pulse("DMA reset during a write-back");
      waited = 0;
      while (u_dma.resend_writeback && waited < 10000) begin
        @(posedge dma_clk);
        waited++;
      end
      if (u_dma.resend_writeback)
        fail($sformatf("DMA reset: the cut write-back of segment %h was not sent again", u_dma.resend_writeback_segment));
    end
    repeat (40) @(posedge dma_clk);
    if (stat_dma_up !== 1'b1)
      fail("DMA reset: stat_dma_up not high 40 DMA cycles after the release");

    // load after 20 beats
    waited = 0;
    while (waited < 30000) begin
      @(posedge dma_clk);
      #(DRIVE_DELAY_NS + 0.5);
      waited++;
      if (u_dma.jobs.size() != 0 && u_dma.load_beats == 20)
        break;
    end
    if (waited >= 30000)
      fail("DMA reset: no load in 30000 DMA cycles");
    else begin
      note($sformatf("DMA reset during the load of segment %h", u_dma.jobs[0].segment));
      dma_reset_pulse("DMA reset during a load");
      waited = 0;
      while (u_dma.resend_loads.size() != 0 && waited < 10000) begin
        @(posedge dma_clk);
        waited++;
      end
      if (u_dma.resend_loads.size() != 0)
        fail("DMA reset: the cut load was not requested again");
    end

    // reset with the streams idle
    background_traffic(0);
    quiesce("DMA reset");
    wait_dma_idle("DMA reset", 100);
    lookup_auto = 1;
    dma_reset_pulse("DMA reset while idle");
    writeback_resent();
    background_traffic(1);
    wait_cycles(2000);
    final_check("DMA reset");
  endtask

  // Every slot is dirty when CLEAN starts, and a load needs a slot. A DMA
  // reset falls between the TLAST of the first write-back and the next core
  // clock edge, which would take the acknowledgement into the core, so the
  // acknowledgement is lost and the packet is sent again. The packet sent
  // again must carry its own segment's data.
  task automatic writeback_resent();
    logic [19:0] segments[16];
    real next_edge;
    int resent;
    int waited;

    background_traffic(0);
    quiesce("DMA reset: write-back sent again");
    u_dma.latency_cycles = 0;
    send_config(REG_DRAIN_WATERMARK, 32'd256);
    for (int i = 0; i < 16; i++) begin
      segments[i] = fresh_segment();
      send_update(lpn_in_set(segments[i], 5), next_ppn());
    end
    flush_log("DMA reset: sixteen segments");
    wait_dma_idle("DMA reset: sixteen segments", 100);

    resent = 0;
    for (int round = 0; round < 6; round++) begin
      string where;
      logic [19:0] first;
      int writebacks_before;
      int logged;
      int copies;
      where = $sformatf("DMA reset %0d/7 of the way from a write-back's TLAST to the next core edge", round + 1);
      for (int i = 0; i < 16; i++)
        send_update(lpn_in_set(segments[i], 6 + round), next_ppn());
      flush_log(where);
      writebacks_before = u_dma.writebacks;
      logged = u_dma.writeback_log.size();
      send_config(REG_CLEAN, 32'd0);
      send_update(lpn_in_set(fresh_segment(), 3), next_ppn());
      send_config(REG_FLUSH, 32'd1);
      lookup_auto = 1;
      waited = 0;
      while (u_dma.writebacks == writebacks_before && waited < 4000) begin
        @(posedge dma_clk);
        #(0.5);
        waited++;
      end
      if (waited >= 4000) begin
        fail($sformatf("%s: CLEAN wrote nothing back", where));
        break;
      end
      first = u_dma.last_writeback_segment;
      next_edge = core_period_ns * ($floor(($realtime - core_period_ns / 2.0) / core_period_ns) + 1.0)
                + core_period_ns / 2.0;
      dma_reset_pulse(where, (next_edge - $realtime) * (round + 1) / 7.0);
      wait_host_idle(where);
      wait_log_empty(where);
      send_config(REG_FLUSH, 32'd0);
      lookup_auto = 0;
      quiesce(where);
      wait_dma_idle(where, 100);
      copies = 0;
      for (int i = logged; i < u_dma.writeback_log.size(); i++)
        copies += u_dma.writeback_log[i] == longint'(first);
      if (copies > 1) begin
        resent++;
        note($sformatf("%s: segment %h sent again", where, first));
      end
    end
    note($sformatf("DMA reset: %0d of 6 write-backs sent again after their TLAST", resent));
    if (resent == 0)
      fail("DMA reset: no write-back was sent again after its TLAST, so the case did not arise");
  endtask

  // A load's last beat, taken at the port at one DMA edge, is written into
  // the load FIFO at the next. The DMA reset falls exactly at that edge, or
  // one edge later. The load must then be requested again, or kept with all
  // its data.
  task automatic test_torn_load();
    logic [19:0] segment;
    logic [27:0] lpns[$];
    int delivered;
    int requests;
    int waited;
    bit requested;
    string where;

    u_dma.full_rate_loads = 1;
    for (int round = 0; round < 2; round++) begin
      where = $sformatf("DMA reset %0d DMA edges after the last load beat", round + 1);
      segment = fresh_segment();
      lpns = '{lpn_in_set(segment, 3), {segment, 8'h00}, {segment, 8'h80}, {segment, 8'hFD}, {segment, 8'hFE},
               {segment, 8'hFF}};
      delivered = u_dma.loads_delivered;
      send_update(lpns[0], next_ppn());
      send_config(REG_FLUSH, 32'd1);
      waited = 0;
      while (u_dma.loads_delivered == delivered && waited < 6000) begin
        @(posedge dma_clk);
        #(DRIVE_DELAY_NS + 0.5);
        waited++;
      end
      if (u_dma.loads_delivered == delivered || u_dma.last_done_segment != segment) begin
        fail($sformatf("%s: the load of segment %h did not arrive", where, segment));
        continue;
      end
      requests = u_dma.load_request_log.size();
      repeat (round + 1) @(posedge dma_clk);
      dma_rst_n = 0;
      note($sformatf("%s: dma_rst_n asserted at the DMA edge of %0.1f ns", where, $realtime));
      repeat (20) @(posedge dma_clk);
      if (stat_dma_up !== 1'b0)
        fail($sformatf("%s: stat_dma_up is %b 20 DMA cycles into the DMA reset", where, stat_dma_up));
      #(3.3);
      dma_rst_n = 1;

      wait_log_empty(where, 20000);
      send_config(REG_FLUSH, 32'd0);
      wait_host_idle(where);
      wait_dma_idle(where, 100);
      requested = 0;
      for (int i = requests; i < u_dma.load_request_log.size(); i++)
        if (u_dma.load_request_log[i] == longint'(segment))
          requested = 1;
      note($sformatf("%s: load of segment %h %s", where, segment, requested ? "requested again" : "kept"));
      foreach (lpns[i])
        send_lookup(lpns[i], int'(RESULT_CACHE));
      quiesce(where);
    end
    final_check("torn load");
  endtask

  // The core reset falls at one of the core edges around the one that
  // writes the last data beat of a write-back into the write-back FIFO.
  // Lookups of a word in the last word's macro hold its cache read back until
  // the read ages, so the DMA side has taken every other beat and waits for
  // that one. The aged read then holds lookups back for a cycle, which
  // lkp_req_ready shows, and the word reaches the FIFO a fixed number of core
  // cycles later. The rounds reset one core edge apart around that edge.
  task automatic starve_last_word(logic [19:0] segment);
    while (lookup_queue.size() < 4)
      send_lookup({segment, 8'h06}, int'(RESULT_CACHE));
  endtask

  task automatic test_torn_writeback();
    logic [19:0] segment;
    int aborted_before;
    int writebacks_before;
    int waited;
    string where;

    for (int round = 0; round < TORN_WRITEBACK_ROUNDS; round++) begin
      where = $sformatf("core reset %0d core edges after lookups were held back at the last write-back word",
                        round + TORN_WRITEBACK_FIRST);
      prepare_dirty_segment(segment);
      wait_dma_idle(where, 100);
      aborted_before = u_dma.writebacks_aborted;
      writebacks_before = u_dma.writebacks;
      send_config(REG_CLEAN, 32'd0);
      waited = 0;
      while (!(u_dma.packet_open && !u_dma.packet_load && u_dma.packet_beats == WORDS_PER_SEGMENT) && waited < 6000) begin
        if (u_dma.packet_open && u_dma.packet_beats >= TORN_WRITEBACK_STARVE)
          starve_last_word(segment);
        @(posedge dma_clk);
        #(DRIVE_DELAY_NS + 0.5);
        waited++;
      end
      if (waited >= 6000) begin
        fail($sformatf("%s: the write-back of segment %h never reached data beat 127", where, segment));
        continue;
      end

      waited = 0;
      while (!(lkp_req_valid && !lkp_req_ready) && waited < 200) begin
        starve_last_word(segment);
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 200) begin
        fail($sformatf("%s: lookups were never held back by the last cache read", where));
        lookup_queue.delete();
        quiesce(where);
        continue;
      end
      for (int i = 0; i < round + TORN_WRITEBACK_FIRST; i++) begin
        starve_last_word(segment);
        @(posedge core_clk);
      end
      assert_core_reset();
      lookup_queue.delete();
      lookup_current.expect_result = -1;
      note($sformatf("%s: core_rst_n asserted at the core edge of %0.1f ns", where, $realtime));
      repeat (6) @(posedge core_clk);
      #(2.1);
      core_rst_n = 1;

      waited = 0;
      while (u_dma.writebacks + u_dma.writebacks_aborted == writebacks_before + aborted_before && waited < 2000) begin
        @(posedge dma_clk);
        waited++;
      end
      if (u_dma.writebacks + u_dma.writebacks_aborted == writebacks_before + aborted_before)
        fail($sformatf("%s: the write-back never ended with TLAST", where));
      else
        note($sformatf("%s: the write-back %s", where, u_dma.writebacks_aborted == aborted_before
                       ? "completed before the reset reached the DMA side" : "ended with the abort flag"));
      first_access_after_reset(segment, where);
      quiesce(where);
    end
    final_check("torn write-back");
  endtask

  // BIST
  task automatic bist_command(bit write, logic [8:0] address, logic [63:0] data, logic [63:0] mask);
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    bist_men = 1;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = address;
    bist_din = data;
    bist_bm = mask;
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    bist_men = 0;
    bist_wen = 0;
    bist_ren = 0;
    wait_cycles(3);
  endtask

  // A FLUSH keeps the drain busy until the log is empty, so bist_ready may
  // wait for every load and write-back that the FLUSH needs. Each packet is
  // given 200 DMA cycles, for its 129 beats and the clock crossings.
  function automatic int bist_entry_limit(int loads, int writebacks);
    return 4000 + int'(real'((loads + writebacks) * 200 + loads * u_dma.latency_cycles) * DMA_PERIOD_NS / core_period_ns);
  endfunction

  task automatic enter_bist(string where, int limit = 4000);
    int waited;
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    bist_en = 1;
    waited = 0;
    while (bist_ready !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (bist_ready !== 1'b1) begin
      fail($sformatf("%s: bist_ready not high %0d cycles after bist_en", where, limit));
      finish_bench();
    end
    if (stat_ready !== 1'b0)
      fail($sformatf("%s: stat_ready high while BIST is on", where));
    note($sformatf("%s: bist_ready after %0d cycles with %0d log entries", where, waited, stat_log_entries));
  endtask

  task automatic leave_bist(string where);
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    if (open_lookups.size() != 0)
      fail($sformatf("%s: %0d lookups unanswered at the end of BIST", where, open_lookups.size()));
    bist_en = 0;
    epoch_pending = 1;
    open_lookups.delete();
    model.orphan_open(1);
    wait_cycles(2);
    wait_stat_ready(where);
    if (bist_ready !== 1'b0)
      fail($sformatf("%s: bist_ready still high after BIST", where));
  endtask

  task automatic expect_bist_fail(logic [11:0] expected, string where);
    wait_cycles(10);
    if (bist_fail !== expected)
      fail($sformatf("%s: bist_fail %h, expected %h", where, bist_fail, expected));
  endtask

  task automatic test_bist();
    logic [19:0] resident;
    logic [63:0] first_pattern;
    logic [63:0] second_pattern;
    int waited;

    segment_base = fresh_segment();
    next_fresh_segment = next_fresh_segment + 20'd16;
    segment_count = 6;
    host_idle_percent = 30;
    gc_idle_percent = 60;
    lookup_idle_percent = 30;
    rsp_ready_percent = 90;
    done_ready_percent = 90;
    send_config(REG_DRAIN_WATERMARK, 32'd8);
    background_traffic(1);
    wait_cycles(2500);
    resident = segment_base;

    // BIST in mid-traffic
    enter_bist("BIST");
    first_pattern = 64'hA5A5_5A5A_0F0F_F0F0;
    second_pattern = 64'h0123_4567_89AB_CDEF;
    bist_command(1, 9'h005, first_pattern, '1);
    bist_command(1, 9'h105, second_pattern, '1);
    bist_command(0, 9'h005, first_pattern, '1);
    bist_command(0, 9'h105, second_pattern, '1);
    expect_bist_fail(12'h000, "BIST read with the right data");
    bist_command(1, 9'h006, second_pattern, '1);
    bist_command(1, 9'h006, first_pattern, 64'h0000_0000_FFFF_FFFF);
    bist_command(0, 9'h006, {second_pattern[63:32], first_pattern[31:0]}, '1);
    expect_bist_fail(12'h000, "BIST masked write");
    bist_command(0, 9'h105, ~second_pattern, '1);
    expect_bist_fail(12'hF00, "BIST wrong data in the upper half");
    bist_command(0, 9'h005, first_pattern ^ 64'h1, '1);
    expect_bist_fail(12'hFFF, "BIST wrong data in the lower half");
    leave_bist("BIST");

    // A load requested before BIST may still fill a slot after the sweep,
    // with flash contents, so only the values are checked here.
    send_lookup(lpn_in_set(resident, 5));
    send_lookup(lpn_in_set(resident, 6));
    quiesce("after BIST");

    // a second entry clears the fail flags
    enter_bist("second BIST");
    expect_bist_fail(12'h000, "second BIST entry");
    bist_command(0, 9'h1FF, 64'h0, '1);
    leave_bist("second BIST");

    // requested while lookup responses are held at the port
    rsp_ready_percent = 0;
    for (int i = 0; i < 12; i++)
      send_lookup(lpn_in_set(resident, 20 + i));
    waited = 0;
    while (open_lookups.size() < 9 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    bist_en = 1;
    wait_cycles(60);
    if (bist_ready !== 1'b0)
      fail("BIST with held responses: bist_ready rose while lookup responses waited for lkp_rsp_ready");
    rsp_ready_percent = 100;
    enter_bist("BIST with held responses");
    leave_bist("BIST with held responses");
    quiesce("after BIST with held responses");

    // a host update, a relocation and a lookup presented in each cycle
    // around the request, then looked up after the sweep
    for (int offset = 0; offset < 6; offset++) begin
      logic [27:0] host_lpn;
      logic [27:0] gc_lpn;
      host_lpn = lpn_in_set(resident, 40 + 2 * offset);
      gc_lpn = lpn_in_set(resident, 41 + 2 * offset);
      @(posedge core_clk);
      #(DRIVE_DELAY_NS / 2.0);
      bist_en = 1;
      repeat (offset) @(posedge core_clk);
      send_update(host_lpn, next_ppn());
      send_relocation(gc_lpn, flash.read(int'(gc_lpn)), next_ppn());
      send_lookup(host_lpn);
      enter_bist($sformatf("BIST with words %0d cycles after the request", offset));
      leave_bist($sformatf("BIST with words %0d cycles after the request", offset));
      send_lookup(host_lpn);
      send_lookup(gc_lpn);
      quiesce($sformatf("after BIST with words %0d cycles after the request", offset));
    end

    // requested while FLUSH drains a full log
    send_config(REG_DRAIN_WATERMARK, 32'd256);
    for (int i = 0; i < 240; i++)
      send_update(lpn_for(segment_base + 20'(i % 6), i % NUM_BANKS, (7 * i) % 256), next_ppn());
    wait_host_idle("BIST during FLUSH");
    for (int round = 0; round < 4; round++) begin
      send_config(REG_FLUSH, 32'd1);
      wait_host_idle("BIST during FLUSH");
      wait_cycles(40 + 97 * round);
      enter_bist($sformatf("BIST during FLUSH round %0d", round));
      send_config(REG_FLUSH, 32'd0);
      leave_bist($sformatf("BIST during FLUSH round %0d", round));
      wait_host_idle("BIST during FLUSH");
      for (int i = 0; i < 60; i++)
        send_update(lpn_for(segment_base + 20'(i % 6), (i + round) % NUM_BANKS, (11 * i + round) % 256), next_ppn());
      wait_host_idle("BIST during FLUSH");
    end
    for (int i = 0; i < 120; i++)
      send_lookup(lpn_for(segment_base + 20'(i % 6), i % NUM_BANKS, (7 * i) % 256));
    quiesce("after BIST during FLUSH");
    flush_and_clean("after BIST during FLUSH");
    bist_under_flush();

    host_idle_percent = 30;
    background_traffic(1);
    wait_cycles(2500);
    final_check("BIST");
  endtask

  // polling one bank must not starve its updates
  task automatic test_starve();
    logic [27:0] pool[48];
    logic [19:0] segment;
    longint host_before;
    int waited;

    segment = fresh_segment();
    for (int i = 0; i < 48; i++)
      pool[i] = lpn_for(segment, 0, 64 * (i / 16) + i % 16);
    segment_base = lpn_segment(pool[0]);
    segment_count = 1;
    bank_filter = 0;
    lookup_fresh_percent = 100;
    lookup_idle_percent = 0;
    rsp_ready_percent = 100;
    done_ready_percent = 100;
    lookup_auto = 1;
    wait_cycles(50);

    host_before = host_updates;
    for (int i = 0; i < 48; i++)
      send_update(pool[i], next_ppn());
    waited = 0;
    while (stat_log_entries < 48 && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    if (stat_log_entries < 48)
      fail($sformatf("starve: %0d of 48 updates in the log after %0d cycles of polling (%0d accepted)",
                     stat_log_entries, waited, host_updates - host_before));
    else
      note($sformatf("starve: 48 updates in the log after %0d cycles", waited));

    for (int i = 0; i < 8; i++)
      send_relocation(pool[6 * i], model.likely_current(pool[6 * i]), next_ppn());
    waited = 0;
    while ((gc_queue.size() != 0 || gc_valid || open_relocation_count() != 0) && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    if (open_relocation_count() != 0 || gc_valid)
      fail($sformatf("starve: relocations unfinished after %0d cycles of polling", waited));

    send_config(REG_FLUSH, 32'd1);
    wait_host_idle("starve");
    wait_log_empty("starve", 30000);
    send_config(REG_FLUSH, 32'd0);
    note($sformatf("starve: %0d lookups accepted in %0d cycles", lookups_accepted, cycle));
    aged_start(pool);
    final_check("starve");
  endtask

  // One update to bank 0 waits behind lookups, which pause after a number of
  // cycles swept over the point where its wait reaches 32. Once it is in the
  // log, lookups to the bank must be accepted again.
  task automatic aged_start(logic [27:0] pool[48]);
    logic [31:0] ppn;
    int held;
    int longest;
    int entries;

    wait_cycles(20);
    for (int run = 16; run < 48; run++) begin
      string where;
      where = $sformatf("starve: lookups paused %0d cycles after the update", run);
      entries = int'(stat_log_entries);
      lookup_auto = 1;
      wait_cycles(4);
      ppn = next_ppn();
      send_update(pool[run], ppn);
      wait_host_accepted(ppn, where);
      wait_cycles(run);
      lookup_auto = 0;
      wait_cycles(6);
      lookup_auto = 1;
      held = 0;
      longest = 0;
      for (int i = 0; i < 200; i++) begin
        @(posedge core_clk);
        held = lkp_req_valid && !lkp_req_ready ? held + 1 : 0;
        if (held > longest)
          longest = held;
      end
      if (int'(stat_log_entries) != entries + 1)
        fail($sformatf("%s: stat_log_entries %0d, expected %0d", where, stat_log_entries, entries + 1));
      if (longest > 40) begin
        fail($sformatf("%s: a lookup to the bank held for %0d cycles after the update was in the log", where, longest));
        break;
      end
    end
    lookup_auto = 0;
    quiesce("starve: aged start");
  endtask

  // BIST requested in each cycle around the first drain read of a FLUSH
  task automatic bist_under_flush();
    logic [27:0] lpns[$];
    int limit;
    for (int offset = 0; offset < 12; offset++) begin
      // A core reset first, so that the log scan starts again from set 0
      // and each offset meets the same drain read.
      core_reset_pulse();
      wait_stat_ready("BIST under FLUSH: reset");
      // Every second set from set 2 holds an entry, so an empty set is read
      // before each full one and the rest of the block may be idle in the
      // cycle in which the bank starts to read a full set.
      lpns.delete();
      for (int i = 0; i < FLUSH_SEGMENTS; i++) begin
        lpns.push_back(lpn_in_bank_set(2, 2 * i + 2));
        send_update(lpns[i], next_ppn());
      end
      wait_host_idle("BIST under FLUSH");
      wait_cycles(40);
      send_config(REG_FLUSH, 32'd1);
      wait_host_idle("BIST under FLUSH");
      repeat (offset) @(posedge core_clk);
      limit = bist_entry_limit(FLUSH_SEGMENTS, FLUSH_SEGMENTS - SEGMENT_SLOTS);
      enter_bist($sformatf("BIST %0d cycles after FLUSH", offset), limit);
      send_config(REG_FLUSH, 32'd0);
      leave_bist($sformatf("BIST %0d cycles after FLUSH", offset));

      // time for a set taken before BIST to reach the cache
      wait_cycles(1000);
      foreach (lpns[i])
        send_lookup(lpns[i]);
      quiesce($sformatf("lookups after BIST %0d cycles after FLUSH", offset));
    end
  endtask

  // configuration registers one at a time
  task automatic expect_held(int entries, int loads, string where);
    wait_host_idle(where);
    wait_cycles(300);
    if (stat_log_entries != 12'(entries))
      fail($sformatf("%s: stat_log_entries %0d, expected %0d entries held below the watermark", where, stat_log_entries, entries));
    if (u_dma.load_requests != loads)
      fail($sformatf("%s: %0d loads requested, expected none", where, u_dma.load_requests - loads));
  endtask

  task automatic test_registers();
    logic [19:0] segment;
    logic [19:0] folded[6];
    logic [27:0] held[6];
    logic [27:0] paired[$];
    logic [7:0] unused[4];
    int loads;
    int writebacks_before;
    int waited;

    u_dma.full_rate_loads = 1;
    segment = fresh_segment();
    for (int i = 0; i < 6; i++) begin
      held[i] = lpn_in_set(segment, 37 * i + 2);
      send_update(held[i], next_ppn());
    end
    loads = u_dma.load_requests;
    expect_held(6, loads, "registers: updates below the watermark");

    // bit 0 set in a write to any other address leaves FLUSH at 0
    send_config(REG_DRAIN_WATERMARK, 32'd257);
    expect_held(6, loads, "registers: DRAIN_WATERMARK 257");
    send_config(REG_GC_PRIORITY_THRESHOLD, 32'hFFFF_FFFF);
    expect_held(6, loads, "registers: GC_PRIORITY_THRESHOLD");
    send_config(REG_COUNTER_CLEAR, 32'hFFFF_FFFF);
    expect_held(6, loads, "registers: COUNTER_CLEAR");
    check_counters("registers: COUNTER_CLEAR");
    writebacks_before = u_dma.writebacks + u_dma.writebacks_aborted;
    send_config(REG_CLEAN, 32'hFFFF_FFFF);
    expect_held(6, loads, "registers: CLEAN with no resident segment");
    if (u_dma.writebacks + u_dma.writebacks_aborted != writebacks_before)
      fail("registers: CLEAN wrote back a segment although none was resident");
    unused = '{8'h05, 8'h13, 8'h83, 8'hFF};
    foreach (unused[i]) begin
      send_config(unused[i], 32'hFFFF_FFFF);
      expect_held(6, loads, $sformatf("registers: write to unused address %h", unused[i]));
    end
    for (int i = 0; i < 6; i++)
      send_lookup(held[i], int'(RESULT_LOG));
    quiesce("registers: held lookups");

    // bit 0 clear in a write to any other address leaves FLUSH at 1
    send_config(REG_FLUSH, 32'd1);
    wait_host_idle("registers: FLUSH");
    wait_log_empty("registers: FLUSH", 20000);
    send_config(REG_DRAIN_WATERMARK, 32'd256);
    send_config(REG_GC_PRIORITY_THRESHOLD, 32'd0);
    send_config(REG_COUNTER_CLEAR, 32'd0);
    send_config(REG_CLEAN, 32'd0);
    foreach (unused[i])
      send_config(unused[i], 32'd0);
    wait_host_idle("registers: writes under FLUSH");
    for (int i = 0; i < 6; i++)
      send_update(held[i], next_ppn());
    wait_host_idle("registers: updates under FLUSH");
    wait_log_empty("registers: updates under FLUSH", 3000);
    send_config(REG_FLUSH, 32'd0);
    wait_host_idle("registers: FLUSH off");
    wait_dma_idle("registers: FLUSH off", 200);
    check_counters("registers: FLUSH off");

    // Tags with bits set in every field of the fold, two in one set of each
    // bank, each first in way 0 of one bank and in way 1 of the next. The
    // tags of a pair have the same bank hash, so they meet in one set.
    folded = '{20'hA5C9B, 20'h3E7F4, 20'hC1AE6, 20'h5B2E1, 20'h96A35, 20'hF0F6D};
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int pair = 0; pair < 3; pair++)
        for (int way = 0; way < 2; way++) begin
          logic [27:0] lpn;
          lpn = lpn_for(folded[2 * pair + (way ^ (bank % 2))], bank, 80 * pair + 16 * bank + 5);
          paired.push_back(lpn);
          send_update(lpn, next_ppn());
        end
    wait_host_idle("registers: folded tags");
    wait_cycles(30);
    if (stat_log_entries != 12'(paired.size()))
      fail($sformatf("registers: stat_log_entries %0d after %0d updates in pairs of sets, expected %0d",
                     stat_log_entries, paired.size(), paired.size()));
    flush_log("registers: folded tags");
    foreach (paired[i])
      send_lookup(paired[i], int'(RESULT_CACHE));
    foreach (paired[i])
      send_lookup(paired[i] ^ 28'h1);
    quiesce("registers: folded tag lookups");
    final_check("registers");
  endtask

  task automatic expect_counts(string where, int updates, int malformed, int commits = 0, int stale = 0,
                              int loads = 0, int writebacks = 0);
    wait_cycles(40);
    if (stat_update_count !== 16'(updates))
      fail($sformatf("%s: stat_update_count %0d, expected %0d", where, stat_update_count, updates));
    if (stat_malformed_count !== 8'(malformed))
      fail($sformatf("%s: stat_malformed_count %0d, expected %0d", where, stat_malformed_count, malformed));
    if (stat_commit_count !== 16'(commits))
      fail($sformatf("%s: stat_commit_count %0d, expected %0d", where, stat_commit_count, commits));
    if (stat_stale_count !== 16'(stale))
      fail($sformatf("%s: stat_stale_count %0d, expected %0d", where, stat_stale_count, stale));
    if (stat_load_count !== 16'(loads))
      fail($sformatf("%s: stat_load_count %0d, expected %0d", where, stat_load_count, loads));
    if (stat_writeback_count !== 16'(writebacks))
      fail($sformatf("%s: stat_writeback_count %0d, expected %0d", where, stat_writeback_count, writebacks));
    check_counters(where);
  endtask

  function automatic void expect_spacing(string where, string what, longint accepted, int distance);
    if (clear_cycle < 0 || accepted - clear_cycle != distance)
      fail($sformatf("%s: %s accepted in cycle %0d, COUNTER_CLEAR in cycle %0d, expected %0d cycles apart",
                     where, what, accepted, clear_cycle, distance));
  endfunction

  // Host words go back to back from the queue, so each word below is
  // accepted one cycle after the one before it on an idle block.
  task automatic test_clear_counts();
    logic [19:0] segment;
    logic [27:0] lpn;
    logic [31:0] ppn;
    logic [31:0] later_ppn;
    logic [31:0] commit_ppn;
    logic [31:0] stale_ppn;
    logic [63:0] malformed_word;
    string where;

    u_dma.full_rate_loads = 1;
    segment = fresh_segment();
    lpn = lpn_in_set(segment, 7);
    malformed_word = {4'h5, 60'h0A5_5A5A_0F0F_1234};

    // one count of each kind
    where = "clear counts: before the clear";
    send_update(lpn, next_ppn());
    host_queue.push_back(malformed_word);
    gc_queue.push_back({4'h3, lpn, 32'h1357_9BDF, next_ppn()});
    quiesce(where);
    commit_ppn = next_ppn();
    stale_ppn = next_ppn();
    send_relocation(lpn, model.likely_current(lpn), commit_ppn);
    quiesce(where);
    send_relocation(lpn, 32'h0000_0BAD, stale_ppn);
    quiesce(where);
    expect_status(commit_ppn, STATUS_COMMIT, where);
    expect_status(stale_ppn, STATUS_STALE, where);
    flush_and_clean(where);
    expect_counts(where, 1, 2, 1, 1, 1, 1);

    // update in the cycle after the clear
    where = "clear counts: update right after COUNTER_CLEAR";
    ppn = next_ppn();
    send_config(REG_COUNTER_CLEAR, 32'd0);
    send_update(lpn_in_set(segment, 9), ppn);
    wait_host_accepted(ppn, where);
    expect_spacing(where, "the update", host_accept_cycle[ppn], 1);
    expect_counts(where, 1, 0);

    // malformed host word in the cycle after the clear
    where = "clear counts: malformed word right after COUNTER_CLEAR";
    send_config(REG_COUNTER_CLEAR, 32'hFFFF_FFFF);
    host_queue.push_back(malformed_word);
    wait_host_idle(where);
    expect_spacing(where, "the malformed word", malformed_host_cycle, 1);
    expect_counts(where, 0, 1);

    // The GC word taken with the clear follows it in acceptance order.
    where = "clear counts: GC word with COUNTER_CLEAR, host words after it";
    ppn = next_ppn();
    later_ppn = next_ppn();
    send_config(REG_COUNTER_CLEAR, 32'd0);
    gc_queue.push_back({4'h3, lpn, 32'h1357_9BDF, next_ppn()});
    send_update(lpn_in_set(segment, 11), ppn);
    host_queue.push_back(malformed_word);
    send_update(lpn_in_set(segment, 13), later_ppn);
    quiesce(where);
    expect_spacing(where, "the malformed GC word", malformed_gc_cycle, 0);
    expect_spacing(where, "the first update", host_accept_cycle[ppn], 1);
    expect_counts(where, 2, 2);

    // words in the cycle before the clear are cleared with the rest
    where = "clear counts: words right before COUNTER_CLEAR";
    ppn = next_ppn();
    later_ppn = next_ppn();
    send_update(lpn_in_set(segment, 15), ppn);
    host_queue.push_back(malformed_word);
    gc_queue.push_back({4'h3, lpn, 32'h1357_9BDF, next_ppn()});
    send_config(REG_COUNTER_CLEAR, 32'd0);
    send_config(REG_COUNTER_CLEAR, 32'd0);
    send_update(lpn_in_set(segment, 17), later_ppn);
    quiesce(where);
    if (malformed_host_cycle >= clear_cycle - 1)
      fail($sformatf("%s: the malformed host word accepted in cycle %0d, after the first COUNTER_CLEAR", where,
                     malformed_host_cycle));
    expect_spacing(where, "the update after the two clears", host_accept_cycle[later_ppn], 1);
    expect_counts(where, 1, 0);

    final_check("clear counts");
  endtask

  task automatic wait_relocation_done(logic [31:0] ppn, string where, int limit);
    int waited;
    waited = 0;
    while (!(relocation_by_ppn.exists(ppn) && relocation_by_ppn[ppn].done)) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: relocation to ppn %h not completed after %0d cycles", where, ppn, limit));
        return;
      end
    end
  endtask

  // victim choice, and merges held up by lookups on one cache macro
  task automatic test_cache();
    logic [19:0] segments[17];
    logic [27:0] lpns[17];
    logic [27:0] polled[$];
    logic [27:0] merged[$];
    logic [19:0] segment;
    logic [31:0] ppn;
    int requests;
    int packets_before;
    int waited;
    int quiet;

    rsp_ready_percent = 100;
    done_ready_percent = 100;
    u_dma.latency_cycles = 100;

    // Each relocation loads its segment and goes stale on a younger update
    // before the data arrives, so no operation ever uses the slot.
    for (int i = 0; i < 16; i++) begin
      segments[i] = fresh_segment();
      lpns[i] = lpn_in_set(segments[i], 13 * i + 6);
      ppn = next_ppn();
      requests = u_dma.load_requests;
      send_relocation(lpns[i], flash.read(int'(lpns[i])), ppn);
      waited = 0;
      while (u_dma.load_requests == requests && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (u_dma.load_requests == requests)
        fail($sformatf("cache: no load request for the relocation on segment %h", segments[i]));
      send_update(lpns[i], next_ppn());
      wait_relocation_done(ppn, "cache: relocation behind its load", 2000);
      expect_status(ppn, STATUS_STALE, "cache: relocation overtaken by a younger update");
    end
    wait_dma_idle("cache: sixteen loads", 100);
    if (popcount16(stat_seg_valid) != 16)
      fail($sformatf("cache: stat_seg_valid %h after sixteen loads", stat_seg_valid));
    if (stat_log_entries != 16)
      fail($sformatf("cache: stat_log_entries %0d, expected the 16 updates", stat_log_entries));

    // With no segment changed since its load, a seventeenth takes a slot
    // without a write-back.
    packets_before = u_dma.writebacks + u_dma.writebacks_aborted;
    segments[16] = fresh_segment();
    lpns[16] = lpn_in_set(segments[16], 77);
    ppn = next_ppn();
    send_relocation(lpns[16], flash.read(int'(lpns[16])), ppn);
    wait_relocation_done(ppn, "cache: relocation on a seventeenth segment", 4000);
    expect_status(ppn, STATUS_COMMIT, "cache: relocation on a seventeenth segment");
    wait_dma_idle("cache: seventeenth segment", 100);
    if (u_dma.writebacks + u_dma.writebacks_aborted != packets_before)
      fail($sformatf("cache: %0d write-backs although no resident segment had changed since its load",
                     u_dma.writebacks + u_dma.writebacks_aborted - packets_before));
    if (u_dma.last_load_segment != segments[16])
      fail($sformatf("cache: last load was of segment %h, expected %h", u_dma.last_load_segment, segments[16]));
    send_lookup(lpns[16], int'(RESULT_CACHE));
    quiesce("cache: seventeenth segment");
    u_dma.latency_cycles = 0;
    flush_and_clean("cache: victims");

    // Lookups every cycle to words of cache macro 2 in one bank, while
    // merges to the same macro from the other banks wait for their turn.
    segment = fresh_segment();
    send_update(lpn_in_set(segment, 1), next_ppn());
    flush_log("cache: resident segment");
    for (int low = 0; low < 256; low++) begin
      logic [27:0] lpn;
      lpn = {segment, 8'(low)};
      if (lpn[2:1] != 2'd2)
        continue;
      if (lpn_bank(lpn) == 1)
        polled.push_back(lpn);
      else
        merged.push_back(lpn);
    end
    for (int i = 0; i < 3000; i++)
      send_lookup(polled[random.below(polled.size())], int'(RESULT_CACHE));
    wait_cycles(40);
    for (int i = 0; i < 16; i++)
      send_update(merged[i], next_ppn());
    send_config(REG_FLUSH, 32'd1);
    wait_host_idle("cache: merges under lookups");
    waited = 0;
    quiet = 0;
    while (quiet < 16 && waited < 2500) begin
      @(posedge core_clk);
      quiet = stat_log_entries == 0 ? quiet + 1 : 0;
      waited++;
    end
    if (quiet < 16)
      fail($sformatf("cache: %0d entries still in the log after %0d cycles of FLUSH beside lookups to one macro",
                     stat_log_entries, waited));
    else
      note($sformatf("cache: log empty %0d cycles after FLUSH beside lookups to one macro", waited));
    if (lookup_queue.size() == 0)
      fail("cache: the lookups ended before the log was empty");
    send_config(REG_FLUSH, 32'd0);
    quiesce("cache: lookups to one macro");
    final_check("cache");
  endtask

  // drain and check queue: shared steps
  task automatic make_resident(ref logic [19:0] segments[$], input int count, string where);
    segments.delete();
    for (int i = 0; i < count; i++) begin
      segments.push_back(fresh_segment());
      send_update(lpn_in_set(segments[i], 1), next_ppn());
    end
    flush_log(where);
    wait_dma_idle(where, 100);
  endtask

  function automatic int segment_index(logic [19:0] segments[$], logic [19:0] segment);
    foreach (segments[i])
      if (segments[i] == segment)
        return i;
    return -1;
  endfunction

  task automatic wait_load_request(logic [19:0] segment, int from, string where, int limit = 4000);
    int waited;
    bit seen;
    waited = 0;
    seen = 0;
    while (!seen && waited < limit) begin
      @(posedge core_clk);
      waited++;
      for (int i = from; i < u_dma.load_request_log.size(); i++)
        if (u_dma.load_request_log[i] == longint'(segment))
          seen = 1;
    end
    if (!seen)
      fail($sformatf("%s: no load request for segment %h within %0d cycles", where, segment, limit));
  endtask

  // A skipped way stays in the log while the other way of its set leaves it,
  // and host updates coalesce into the skipped way at several points of its
  // segment's load, the last ones after the load, before the scan returns.
  task automatic test_skip_coalesce();
    logic [19:0] resident[$];
    int beats[6] = '{0, 64, 120, 127, 128, 128};

    rsp_ready_percent = 100;
    done_ready_percent = 100;
    make_resident(resident, 1, "skip: resident segment");
    for (int attempt = 0; attempt < 6; attempt++) begin
      string where;
      logic [27:0] merged_lpn;
      logic [27:0] skipped_lpn;
      logic [31:0] last_ppn;
      logic [31:0] relocated_ppn;
      int bank;
      int requests;
      int delivered;
      int waited;

      where = $sformatf("skipped way, update at load beat %0d, attempt %0d", beats[attempt], attempt);
      bank = attempt % NUM_BANKS;
      merged_lpn = lpn_for(resident[0], bank, 20 + 36 * attempt);
      skipped_lpn = lpn_in_bank_set(bank, int'(lpn_set(merged_lpn)));
      send_update(merged_lpn, next_ppn());
      send_update(skipped_lpn, next_ppn());
      wait_host_idle(where);
      wait_cycles(20);
      if (stat_log_entries != 2)
        fail($sformatf("%s: stat_log_entries %0d before FLUSH, expected 2", where, stat_log_entries));

      // the resident way leaves the log before the other way's load arrives
      u_dma.latency_cycles = 400;
      requests = u_dma.load_request_log.size();
      delivered = u_dma.loads_delivered;
      send_config(REG_FLUSH, 32'd1);
      wait_load_request(lpn_segment(skipped_lpn), requests, where);
      waited = 0;
      while (stat_log_entries != 1 && u_dma.loads_delivered == delivered && waited < 3000) begin
        @(posedge core_clk);
        waited++;
      end
      if (u_dma.loads_delivered != delivered || stat_log_entries != 1)
        fail($sformatf("%s: stat_log_entries %0d when the load of segment %h arrived, expected the resident way gone",
                       where, stat_log_entries, lpn_segment(skipped_lpn)));
      else begin
        send_lookup(merged_lpn, int'(RESULT_CACHE));
        send_lookup(skipped_lpn, int'(RESULT_LOG));
      end

      // host updates to the skipped way
      waited = 0;
      while (beats[attempt] > 0 && waited < 4000
             && !(beats[attempt] < WORDS_PER_SEGMENT ? u_dma.load_beats >= beats[attempt] : u_dma.loads_delivered > delivered)) begin
        @(posedge core_clk);
        waited++;
      end
      if (attempt == 5)
        wait_cycles(4);
      last_ppn = next_ppn();
      send_update(skipped_lpn, last_ppn);
      if (attempt % 2 == 1) begin
        last_ppn = next_ppn();
        send_update(skipped_lpn, last_ppn);
        relocated_ppn = next_ppn();
        send_relocation(skipped_lpn, last_ppn, relocated_ppn);
      end
      send_lookup(skipped_lpn);
      wait_host_idle(where);
      wait_log_empty(where, 6000);
      send_config(REG_FLUSH, 32'd0);
      quiesce(where);
      if (attempt % 2 == 1)
        expect_status(relocated_ppn, STATUS_COMMIT, where);
      send_lookup(skipped_lpn, int'(RESULT_CACHE));
      send_lookup(merged_lpn, int'(RESULT_CACHE));
      quiesce(where);
      u_dma.latency_cycles = 0;
    end
    final_check("skip");
  endtask

  // A relocation of a resident segment completes while an older one of the
  // same bank waits for its load, and relocations of one absent LPN compare
  // in acceptance order.
  task automatic test_check_reorder();
    logic [19:0] resident[$];

    rsp_ready_percent = 100;
    done_ready_percent = 100;
    make_resident(resident, 1, "check queue: resident segment");
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      string where;
      logic [27:0] waiting_lpn;
      logic [27:0] served_lpn;
      logic [31:0] waiting_ppn;
      logic [31:0] served_ppn;
      int requests;
      int delivered;

      where = $sformatf("check queue, bank %0d", bank);
      waiting_lpn = lpn_in_bank_set(bank, 40 + 8 * bank);
      served_lpn = lpn_for(resident[0], bank, 100 + 8 * bank);
      u_dma.latency_cycles = 300;
      requests = u_dma.load_request_log.size();
      delivered = u_dma.loads_delivered;
      waiting_ppn = next_ppn();
      send_relocation(waiting_lpn, flash.read(int'(waiting_lpn)), waiting_ppn);
      wait_load_request(lpn_segment(waiting_lpn), requests, where);
      served_ppn = next_ppn();
      send_relocation(served_lpn, model.likely_current(served_lpn), served_ppn);
      wait_relocation_done(served_ppn, where, 2000);
      if (u_dma.loads_delivered != delivered)
        fail($sformatf("%s: the relocation of resident lpn %h completed only after the load of segment %h",
                       where, served_lpn, lpn_segment(waiting_lpn)));
      else if (relocation_by_ppn[waiting_ppn].done)
        fail($sformatf("%s: the relocation of lpn %h completed before its segment was loaded", where, waiting_lpn));
      wait_relocation_done(waiting_ppn, where, 4000);
      quiesce(where);
      expect_status(served_ppn, STATUS_COMMIT, where);
      expect_status(waiting_ppn, STATUS_COMMIT, where);
      send_lookup(served_lpn, int'(RESULT_CACHE));
      send_lookup(waiting_lpn, int'(RESULT_CACHE));
      quiesce(where);
    end

    // Three relocations of one absent LPN, the last pushed while the second
    // waits, which lookups on the LPN's cache macro prolong. From the fifth try
    // merges of the other banks under FLUSH also fill that macro's operation
    // register, so the second may still be unpicked when the third is pushed.
    for (int attempt = 0; attempt < 8; attempt++) begin
      string where;
      logic [27:0] target;
      logic [31:0] ppns[3];
      int bank;
      int delivered;
      int waited;
      int sent;

      bank = attempt % NUM_BANKS;
      where = $sformatf("three relocations of one absent LPN, bank %0d, %0d lookups%s", bank, 8 * attempt,
                        attempt >= 4 ? ", merges on its macro" : "");
      target = lpn_in_bank_set(bank, 140 + 8 * attempt);
      sent = 0;
      for (int low = 0; attempt >= 4 && low < 256 && sent < 24; low++) begin
        logic [27:0] lpn;
        lpn = {resident[0], 8'(low)};
        if (lpn[2:1] == target[2:1] && lpn_bank(lpn) != bank && lpn[0] == attempt[0]) begin
          send_update(lpn, next_ppn());
          sent++;
        end
      end
      u_dma.latency_cycles = 200;
      delivered = u_dma.loads_delivered;
      for (int i = 0; i < 3; i++) begin
        ppns[i] = next_ppn();
        send_relocation(target, i == 0 ? flash.read(int'(target)) : ppns[i - 1], ppns[i]);
      end
      waited = 0;
      while (u_dma.loads_delivered == delivered && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (attempt >= 4)
        send_config(REG_FLUSH, 32'd1);
      for (int i = 0; i < 8 * attempt; i++)
        send_lookup({resident[0], 5'(i), target[2:1], 1'(i)});
      for (int i = 0; i < 3; i++)
        wait_relocation_done(ppns[i], where, 4000);
      if (attempt >= 4) begin
        wait_log_empty(where, 4000);
        send_config(REG_FLUSH, 32'd0);
      end
      quiesce(where);
      for (int i = 0; i < 3; i++)
        expect_status(ppns[i], STATUS_COMMIT, where);
      send_lookup(target, int'(RESULT_CACHE));
      quiesce(where);
      if (model.likely_current(target) != ppns[2])
        fail($sformatf("%s: lpn %h does not end at the last relocation's PPN", where, target));
    end
    u_dma.latency_cycles = 0;
    final_check("check queue");
  endtask

  // Every slot is swept and all but one are dirty. One set holds a way of the
  // clean slot's segment and a way of an absent segment, so the miss is
  // decided while the merge into the clean slot is in flight. That slot must
  // not be the victim: a dirty slot is written back before the load.
  task automatic test_victim_merge();
    logic [19:0] segments[$];

    rsp_ready_percent = 100;
    done_ready_percent = 100;
    make_resident(segments, SEGMENT_SLOTS, "victim: sixteen segments");
    if (popcount16(stat_seg_valid) != SEGMENT_SLOTS)
      fail($sformatf("victim: stat_seg_valid %h after sixteen loads", stat_seg_valid));
    for (int attempt = 0; attempt < 4; attempt++) begin
      string where;
      logic [19:0] kept;
      logic [19:0] victim;
      logic [27:0] merged_lpn;
      logic [27:0] absent_lpn;
      int bank;
      int writebacks_before;
      int requests;

      kept = segments[(5 * attempt + 3) % SEGMENT_SLOTS];
      where = $sformatf("victim with a merge in flight, attempt %0d", attempt);
      send_config(REG_CLEAN, 32'd0);
      wait_host_idle(where);
      wait_dma_idle(where, 100);
      foreach (segments[i])
        if (segments[i] != kept)
          send_update(lpn_in_set(segments[i], 2 + attempt), next_ppn());
      flush_log(where);
      wait_dma_idle(where, 100);
      wait_cycles(600);

      bank = attempt % NUM_BANKS;
      merged_lpn = lpn_for(kept, bank, 150 + 8 * attempt);
      absent_lpn = lpn_in_bank_set(bank, int'(lpn_set(merged_lpn)));
      // the later attempts hold the merge in its operation register with
      // lookups on its cache macro
      if (attempt >= 2)
        for (int i = 0; i < 48; i++)
          send_lookup({kept, 5'(i), merged_lpn[2:1], 1'(i)});
      writebacks_before = u_dma.writebacks;
      requests = u_dma.load_request_log.size();
      send_update(merged_lpn, next_ppn());
      send_update(absent_lpn, next_ppn());
      send_config(REG_FLUSH, 32'd1);
      wait_load_request(lpn_segment(absent_lpn), requests, where);
      if (u_dma.writebacks == writebacks_before) begin
        fail($sformatf("%s: segment %h requested with no write-back before it, so a clean slot was replaced",
                       where, lpn_segment(absent_lpn)));
        victim = kept;
      end else begin
        victim = 20'(u_dma.writeback_log[writebacks_before]);
        if (victim == kept)
          fail($sformatf("%s: segment %h written back as the victim while its merge was in flight", where, kept));
      end
      wait_host_idle(where);
      wait_log_empty(where, 6000);
      send_config(REG_FLUSH, 32'd0);
      quiesce(where);
      send_lookup(merged_lpn, int'(RESULT_CACHE));
      send_lookup(lpn_in_set(kept, 200), int'(RESULT_CACHE));
      send_lookup(absent_lpn, int'(RESULT_CACHE));
      quiesce(where);
      if (segment_index(segments, victim) >= 0)
        segments[segment_index(segments, victim)] = lpn_segment(absent_lpn);
    end
    final_check("victim");
  endtask

  // A relocation of the victim's segment arrives while the victim's
  // write-back is held by TREADY. It may not compare before the write-back
  // ends, and must then load the segment again. In the second round a host
  // update of the same LPN follows it.
  task automatic test_evicted_check();
    logic [19:0] segments[$];

    rsp_ready_percent = 100;
    done_ready_percent = 100;
    make_resident(segments, SEGMENT_SLOTS, "evicted: sixteen segments");
    for (int round = 0; round < 2; round++) begin
      string where;
      logic [19:0] victim;
      logic [27:0] target;
      logic [27:0] absent_lpn;
      logic [31:0] new_ppn;
      int waited;

      where = $sformatf("relocation on an evicted segment, round %0d", round);
      foreach (segments[i])
        send_update(lpn_in_set(segments[i], 1), next_ppn());
      flush_log(where);
      wait_dma_idle(where, 100);
      wait_cycles(600);

      u_dma.stall_at_beat = 3;
      absent_lpn = lpn_in_bank_set(round, 30 + round);
      send_update(absent_lpn, next_ppn());
      send_config(REG_FLUSH, 32'd1);
      waited = 0;
      while (!u_dma.stalled && waited < 6000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!u_dma.stalled) begin
        fail($sformatf("%s: no write-back reached beat 3", where));
        u_dma.release_stall();
        continue;
      end
      victim = u_dma.packet_segment;
      target = lpn_in_set(victim, 1);
      new_ppn = next_ppn();
      send_relocation(target, model.likely_current(target), new_ppn);
      send_lookup(target, int'(RESULT_CACHE));
      wait_relocation_accepted(new_ppn, where);
      wait_cycles(20);
      if (round == 1)
        send_update(target, next_ppn());
      wait_cycles(100);
      if (relocation_by_ppn[new_ppn].done && round == 0)
        fail($sformatf("%s: the relocation of lpn %h completed while its segment's write-back was held", where, target));
      u_dma.release_stall();
      wait_relocation_done(new_ppn, where, 6000);
      wait_host_idle(where);
      wait_log_empty(where, 6000);
      send_config(REG_FLUSH, 32'd0);
      quiesce(where);
      expect_status(new_ppn, round == 0 ? STATUS_COMMIT : STATUS_STALE, where);
      send_lookup(target);
      send_lookup(absent_lpn, int'(RESULT_CACHE));
      quiesce(where);
      segments.push_back(lpn_segment(absent_lpn));
    end
    final_check("evicted");
  endtask

  // Entries on absent segments in the low sets of every bank, so that FLUSH
  // requests their loads ahead. With every slot free, three must be
  // requested before the first arrives.
  task automatic start_loads_ahead(bit dirty_cache, ref logic [27:0] lpns[$], input string where);
    logic [19:0] resident[$];
    int delivered;
    int waited;

    lpns.delete();
    if (dirty_cache)
      make_resident(resident, SEGMENT_SLOTS, {where, ": sixteen dirty segments"});
    u_dma.latency_cycles = 150;
    for (int i = 0; i < 8; i++) begin
      lpns.push_back(lpn_in_bank_set(i % NUM_BANKS, 2 + 2 * (i / NUM_BANKS)));
      send_update(lpns[i], next_ppn());
    end
    wait_host_idle(where);
    wait_cycles(20);
    delivered = u_dma.loads_delivered;
    send_config(REG_FLUSH, 32'd1);
    wait_host_idle(where);
    waited = 0;
    while (u_dma.jobs.size() < 3 && u_dma.loads_delivered == delivered && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!dirty_cache && u_dma.jobs.size() < 3)
      fail($sformatf("%s: %0d loads outstanding when the first arrived, expected at least 3 requested ahead",
                     where, u_dma.jobs.size()));
    note($sformatf("%s: %0d loads outstanding", where, u_dma.jobs.size()));

    // to the middle of a load with more owed behind it
    waited = 0;
    while (!(u_dma.jobs.size() >= (dirty_cache ? 1 : 2) && u_dma.load_beats == 64) && waited < 20000) begin
      @(posedge dma_clk);
      #(DRIVE_DELAY_NS + 0.5);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("%s: no load reached beat 64 with another owed", where));
  endtask

  task automatic test_load_core_reset();
    logic [27:0] lpns[$];
    logic [19:0] segment;

    rsp_ready_percent = 100;
    done_ready_percent = 100;
    for (int round = 0; round < 2; round++) begin
      string where;
      where = $sformatf("core reset in a load, %s cache", round == 0 ? "empty" : "dirty");
      start_loads_ahead(round == 1, lpns, where);
      note($sformatf("%s: reset with %0d loads owed", where, u_dma.jobs.size()));
      core_reset_pulse();
      first_access_after_reset(lpn_segment(lpns[0]), where);
      foreach (lpns[i])
        send_lookup(lpns[i], int'(RESULT_MISS));
      quiesce(where);
      wait_dma_idle(where, 100);
      if (u_dma.jobs.size() != 0)
        fail($sformatf("%s: %0d owed loads were not taken", where, u_dma.jobs.size()));
      u_dma.latency_cycles = 0;
      segment = fresh_segment();
      for (int i = 0; i < 4; i++)
        send_update(lpn_in_set(segment, 40 + 3 * i), next_ppn());
      flush_log(where);
      for (int i = 0; i < 8; i++)
        send_lookup(lpn_in_set(segment, 40 + i), int'(RESULT_CACHE));
      quiesce(where);
    end
    final_check("load core reset");
  endtask

  task automatic test_load_dma_reset();
    logic [27:0] lpns[$];
    int waited;

    rsp_ready_percent = 100;
    done_ready_percent = 100;
    for (int round = 0; round < 2; round++) begin
      string where;
      where = $sformatf("DMA reset in a load, %s cache", round == 0 ? "empty" : "dirty");
      start_loads_ahead(round == 1, lpns, where);
      note($sformatf("%s: reset with %0d loads owed", where, u_dma.jobs.size()));
      lookup_auto = 1;
      segment_base = lpn_segment(lpns[0]);
      segment_count = 1;
      dma_reset_pulse(where);
      lookup_auto = 0;
      waited = 0;
      while ((u_dma.resend_loads.size() != 0 || u_dma.resend_writeback) && waited < 10000) begin
        @(posedge dma_clk);
        waited++;
      end
      if (u_dma.resend_loads.size() != 0 || u_dma.resend_writeback)
        fail($sformatf("%s: %0d cut loads not requested again", where, u_dma.resend_loads.size()));
      wait_log_empty(where, 20000);
      send_config(REG_FLUSH, 32'd0);
      quiesce(where);
      foreach (lpns[i])
        send_lookup(lpns[i], int'(RESULT_CACHE));
      quiesce(where);
      u_dma.latency_cycles = 0;
    end
    final_check("load DMA reset");
  endtask

  // The log is filled with two entries in every set, all on segments that
  // are not resident, and traffic then goes on. A waiting host update may
  // stand behind 16 loads requested ahead and then need a replacement of its
  // own, about 2,600 cycles at the link rate, so every window of
  // 3,000 cycles must take a host update.
  task automatic test_log_full();
    logic [19:0] pool[$];
    logic [27:0] filled[$];
    int largest;
    int loads_before;

    rsp_ready_percent = 100;
    done_ready_percent = 100;
    for (int i = 0; i < 64; i++)
      pool.push_back(fresh_segment());
    for (int set = 0; set < 256; set++) begin
      int taken[NUM_BANKS];
      taken = '{0, 0, 0, 0};
      foreach (pool[i]) begin
        logic [27:0] lpn;
        lpn = lpn_in_set(pool[(set + i) % pool.size()], set);
        if (taken[lpn_bank(lpn)] < 2) begin
          taken[lpn_bank(lpn)]++;
          filled.push_back(lpn);
        end
      end
      for (int bank = 0; bank < NUM_BANKS; bank++)
        for (int way = taken[bank]; way < 2; way++)
          filled.push_back(lpn_in_bank_set(bank, set));
    end
    send_config(REG_DRAIN_WATERMARK, 32'd511);
    foreach (filled[i])
      send_update(filled[i], next_ppn());
    largest = 0;
    loads_before = u_dma.loads_delivered;
    for (int quiet = 0; quiet < 50; quiet = host_idle() ? quiet + 1 : 0) begin
      @(posedge core_clk);
      if (int'(stat_log_entries) > largest)
        largest = int'(stat_log_entries);
    end
    if (largest != 2048)
      fail($sformatf("log full: at most %0d entries after %0d updates to distinct sets, expected 2048", largest, filled.size()));
    note($sformatf("log full: %0d entries at most, %0d loads done while filling", largest, u_dma.loads_delivered - loads_before));

    // traffic on the same segments, new LPNs and coalescing
    segment_base = pool[0];
    segment_count = pool.size();
    coalesce_percent = 40;
    host_idle_percent = 0;
    gc_idle_percent = 80;
    gc_fresh_percent = 50;
    lookup_fresh_percent = 30;
    lookup_idle_percent = 30;
    background_traffic(1);
    for (int window = 0; window < 4; window++) begin
      longint updates_before;
      updates_before = host_updates;
      loads_before = u_dma.loads_delivered;
      wait_cycles(3000);
      if (host_updates == updates_before)
        fail($sformatf("log full: no host update taken in window %0d, in which %0d loads completed",
                       window, u_dma.loads_delivered - loads_before));
      note($sformatf("log full: window %0d, %0d updates, %0d loads, %0d entries", window,
                     host_updates - updates_before, u_dma.loads_delivered - loads_before, stat_log_entries));
    end
    background_traffic(0);
    final_check("log full");
  endtask

  // Bank 3 holds nothing while FLUSH drains entries of 20 absent segments in
  // the other banks, with every slot holding another swept segment. FLUSH
  // must still empty the log.
  task automatic test_flush_bank_empty();
    logic [19:0] segments[$];
    logic [27:0] lpns[$];

    rsp_ready_percent = 100;
    done_ready_percent = 100;
    make_resident(segments, SEGMENT_SLOTS, "flush with an empty bank: sixteen segments");
    wait_cycles(600);
    for (int i = 0; i < 20; i++) begin
      lpns.push_back(lpn_in_bank_set(i % 3, 10 + 8 * i));
      send_update(lpns[i], next_ppn());
    end
    wait_host_idle("flush with an empty bank");
    wait_cycles(20);
    send_config(REG_FLUSH, 32'd1);
    wait_host_idle("flush with an empty bank");
    wait_log_empty("flush with an empty bank", 30000);
    send_config(REG_FLUSH, 32'd0);
    quiesce("flush with an empty bank");
    foreach (lpns[i])
      send_lookup(lpns[i]);
    quiesce("flush with an empty bank");
    final_check("flush with an empty bank");
  endtask

  // Both check credits of bank 1 wait for loads and a third relocation of the
  // bank waits for a credit, while lookups to the bank run every cycle. A
  // lookup may be held for an aged operation, but not for the whole load.
  task automatic test_lookup_hold();
    logic [19:0] resident[$];
    logic [27:0] polled[$];
    int held;
    int longest;

    rsp_ready_percent = 100;
    done_ready_percent = 100;
    make_resident(resident, 1, "lookups beside waiting relocations: resident segment");
    for (int set = 0; set < 256 && polled.size() < 16; set += 16)
      polled.push_back(lpn_for(resident[0], 1, set));
    u_dma.latency_cycles = 400;
    for (int i = 0; i < 3; i++) begin
      logic [27:0] lpn;
      lpn = lpn_in_bank_set(1, 60 + 8 * i);
      send_relocation(lpn, flash.read(int'(lpn)), next_ppn());
    end
    wait_cycles(40);
    for (int i = 0; i < 600; i++)
      send_lookup(polled[i % polled.size()], int'(RESULT_CACHE));
    held = 0;
    longest = 0;
    while (lookup_queue.size() != 0) begin
      @(posedge core_clk);
      held = lkp_req_valid && !lkp_req_ready ? held + 1 : 0;
      if (held > longest)
        longest = held;
    end
    note($sformatf("lookups beside waiting relocations: longest hold %0d cycles", longest));
    if (longest > 40)
      fail($sformatf("lookups beside waiting relocations: a lookup held for %0d cycles", longest));
    quiesce("lookups beside waiting relocations");
    u_dma.latency_cycles = 0;
    final_check("lookups beside waiting relocations");
  endtask

  // The starve case in banks 1 to 3: lookups to the bank every cycle while
  // its updates, relocations and a FLUSH of the bank must get through by age.
  task automatic test_starve_banks();
    for (int bank = 1; bank < NUM_BANKS; bank++) begin
      string where;
      logic [19:0] segment;
      logic [27:0] pool[16];
      logic [31:0] relocated[4];
      int waited;

      where = $sformatf("polled bank %0d", bank);
      segment = fresh_segment();
      for (int i = 0; i < 16; i++)
        pool[i] = lpn_for(segment, bank, i);
      segment_base = segment;
      segment_count = 1;
      bank_filter = bank;
      lookup_fresh_percent = 100;
      lookup_idle_percent = 0;
      lookup_auto = 1;
      wait_cycles(50);

      foreach (pool[i])
        send_update(pool[i], next_ppn());
      waited = 0;
      while (stat_log_entries < 16 && waited < 3000) begin
        @(posedge core_clk);
        waited++;
      end
      if (stat_log_entries < 16)
        fail($sformatf("%s: %0d of 16 updates in the log after %0d cycles", where, stat_log_entries, waited));
      for (int i = 0; i < 4; i++) begin
        relocated[i] = next_ppn();
        send_relocation(pool[4 * i], model.likely_current(pool[4 * i]), relocated[i]);
      end
      for (int i = 0; i < 4; i++)
        wait_relocation_done(relocated[i], where, 3000);
      send_config(REG_FLUSH, 32'd1);
      wait_host_idle(where);
      wait_log_empty(where, 30000);
      send_config(REG_FLUSH, 32'd0);
      lookup_auto = 0;
      quiesce(where);
      note($sformatf("%s: updates, relocations and FLUSH done", where));
    end
    bank_filter = -1;
    final_check("polled banks");
  endtask

  // Ways of all 16 resident segments wait in the set buffers for one cache
  // macro, which lookups keep busy, while misses of absent segments replace
  // slots. A waiting way whose slot is replaced must load its segment again
  // and never merge into the slot's new segment.
  task automatic test_replace_waiting();
    logic [19:0] segments[$];

    rsp_ready_percent = 100;
    done_ready_percent = 100;
    make_resident(segments, SEGMENT_SLOTS, "replaced under waiting ways: sixteen segments");
    wait_cycles(600);
    for (int round = 0; round < 2; round++) begin
      string where;
      logic [27:0] lpns[$];
      logic [1:0] macro;

      where = $sformatf("replaced under waiting ways, round %0d", round);
      macro = 2'(2 - round);
      foreach (segments[i])
        for (int k = 0; k < 2; k++) begin
          lpns.push_back({segments[i], 5'(16 * k + i), macro, 1'(k)});
          send_update(lpns[$], next_ppn());
        end
      for (int j = 0; j < 8; j++) begin
        lpns.push_back(lpn_in_bank_set(j % NUM_BANKS, 200 + 4 * j + round));
        send_update(lpns[$], next_ppn());
      end
      wait_host_idle(where);
      wait_cycles(20);
      for (int i = 0; i < 600; i++)
        send_lookup({segments[0], 5'(i), macro, 1'(i)});
      send_config(REG_FLUSH, 32'd1);
      wait_host_idle(where);
      wait_log_empty(where, 20000);
      send_config(REG_FLUSH, 32'd0);
      quiesce(where);
      foreach (lpns[i])
        send_lookup(lpns[i]);
      quiesce(where);
    end
    final_check("replaced under waiting ways");
  endtask

  // After a core reset the sixteen segments are loaded one at a time, so
  // that they fill the slots in order, and all but one are made dirty. A
  // waiting set holds a way of the clean segment, which waits for its cache
  // macro behind check ops that lookups hold, and an absent way whose miss
  // takes the clean slot. The waiting way must then load its segment again
  // and never merge into the slot's new segment.
  task automatic test_victim_waiting();
    logic [19:0] segments[16];
    logic [27:0] kept_lpn;
    logic [27:0] absent_lpn;
    logic [27:0] waiting_lpn;
    logic [31:0] waiting_ppn;
    logic [31:0] relocated[$];
    logic [1:0] macro;
    string where;

    where = "waiting set whose miss takes its other way's slot";
    rsp_ready_percent = 100;
    done_ready_percent = 100;
    core_reset_pulse();
    wait_stat_ready(where);
    for (int k = 0; k < 16; k++) begin
      segments[k] = fresh_segment();
      send_update(lpn_in_set(segments[k], 1), next_ppn());
      flush_log(where);
      wait_dma_idle(where, 50);
    end
    send_config(REG_CLEAN, 32'd0);
    wait_host_idle(where);
    wait_dma_idle(where, 100);
    for (int k = 0; k < 16; k++)
      if (k != 5)
        send_update(lpn_in_set(segments[k], 2), next_ppn());
    flush_log(where);
    wait_dma_idle(where, 100);
    wait_cycles(600);

    kept_lpn = lpn_for(segments[5], 0, 60);
    macro = kept_lpn[2:1];
    absent_lpn = lpn_in_bank_set(0, int'(lpn_set(kept_lpn)));
    waiting_lpn = lpn_in_bank_set(0, int'(lpn_set(kept_lpn)));
    send_update(kept_lpn, next_ppn());
    send_update(absent_lpn, next_ppn());
    wait_host_idle(where);
    wait_cycles(20);

    // check ops of banks 1 to 3 on the same macro, held there by lookups
    for (int i = 0; i < 300; i++)
      send_lookup({segments[0], 5'(i), macro, 1'(i)});
    for (int bank = 1; bank < NUM_BANKS; bank++) begin
      int sent;
      sent = 0;
      for (int low = 0; low < 256 && sent < 2; low++) begin
        logic [27:0] lpn;
        lpn = {segments[7 + bank], 8'(low)};
        if (lpn[2:1] == macro && lpn_bank(lpn) == bank) begin
          relocated.push_back(next_ppn());
          send_relocation(lpn, model.likely_current(lpn), relocated[$]);
          sent++;
        end
      end
    end
    wait_cycles(12);
    waiting_ppn = next_ppn();
    send_update(waiting_lpn, waiting_ppn);
    wait_host_accepted(waiting_ppn, where, 8000);
    foreach (relocated[i])
      wait_relocation_done(relocated[i], where, 8000);
    send_config(REG_FLUSH, 32'd1);
    wait_host_idle(where);
    wait_log_empty(where, 20000);
    send_config(REG_FLUSH, 32'd0);
    quiesce(where);
    send_lookup(kept_lpn);
    send_lookup(absent_lpn);
    send_lookup(waiting_lpn);
    send_lookup({lpn_segment(absent_lpn), kept_lpn[7:0]});
    send_lookup({lpn_segment(waiting_lpn), kept_lpn[7:0]});
    quiesce(where);
    final_check("waiting set whose miss takes its other way's slot");
  endtask

  task automatic wait_load_requested(int requests, string where, int limit = 2000);
    int waited;
    waited = 0;
    while (u_dma.load_requests == requests && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_dma.load_requests == requests)
      fail($sformatf("%s: no load request within %0d cycles", where, limit));
  endtask

  task automatic wait_slot_filled(int filled, string where, int limit = 4000);
    int waited;
    waited = 0;
    while (slots_filled.size() <= filled && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (slots_filled.size() <= filled)
      fail($sformatf("%s: no slot became resident within %0d cycles", where, limit));
  endtask

  // A relocation on an absent segment loads it, and a host update of its LPN
  // sent during the load makes it stale, so the slot takes no operation.
  task automatic load_untouched(logic [27:0] lpn, string where);
    logic [31:0] ppn;
    int requests;
    ppn = next_ppn();
    requests = u_dma.load_requests;
    send_relocation(lpn, flash.read(int'(lpn)), ppn);
    wait_load_requested(requests, where);
    send_update(lpn, next_ppn());
    wait_relocation_done(ppn, where, 2000);
    expect_status(ppn, STATUS_STALE, where);
  endtask

  // Every slot is loaded and untouched, so each miss takes one of them, and
  // the design specification takes them round robin after the last victim.
  task automatic test_victim_order();
    string where;
    int previous;

    where = "victims among untouched slots";
    u_dma.latency_cycles = 100;
    previous = -1;
    for (int round = 0; round < 2 * SEGMENT_SLOTS; round++) begin
      int filled;
      int left;
      int slot;

      filled = slots_filled.size();
      left = slots_left.size();
      load_untouched(lpn_in_set(fresh_segment(), 11 * round + 3), where);
      wait_slot_filled(filled, where);
      if (slots_filled.size() <= filled)
        break;
      slot = slots_filled[filled];
      if (round >= SEGMENT_SLOTS) begin
        if (slots_left.size() != left + 1)
          fail($sformatf("%s: %0d slots left view for one load, expected 1", where, slots_left.size() - left));
        else if (slots_left[left] != slot)
          fail($sformatf("%s: slot %0d left view and slot %0d took the load", where, slots_left[left], slot));
      end
      if (previous >= 0 && slot != (previous + 1) % SEGMENT_SLOTS)
        fail($sformatf("%s: round %0d replaced slot %0d after slot %0d, expected slot %0d with every slot untouched",
                       where, round, slot, previous, (previous + 1) % SEGMENT_SLOTS));
      previous = slot;
    end
    if (stat_seg_valid != 16'hFFFF)
      fail($sformatf("%s: stat_seg_valid %h, expected every slot resident", where, stat_seg_valid));
    u_dma.latency_cycles = 0;
    final_check(where);
  endtask

  // A host update waits for a full set of bank 0 whose ways are both absent,
  // while the scans of all banks have loads requested ahead. Its own load
  // queues behind three of them, so the update must be written within 1,200
  // cycles. A relocation of its LPN that expects its PPN shows when.
  task automatic test_wait_behind_loads();
    logic [19:0] resident[$];
    logic [27:0] lpns[$];
    logic [27:0] waiting_lpn;
    logic [31:0] waiting_ppn;
    logic [31:0] relocated;
    string where;
    int waited;
    int outstanding;
    longint wait_time;

    where = "host update behind loads requested ahead";
    rsp_ready_percent = 100;
    done_ready_percent = 100;
    make_resident(resident, SEGMENT_SLOTS, where);
    send_config(REG_CLEAN, 32'd0);
    wait_host_idle(where);
    wait_dma_idle(where, 100);
    wait_cycles(600);

    // the bound's DMA answers within its latency from the request
    u_dma.latency_cycles = 150;
    u_dma.latency_from_request = 1;

    // two entries in even sets of every bank on each of 24 absent segments
    for (int i = 0; i < 24; i++) begin
      logic [19:0] segment;
      segment = fresh_segment();
      for (int bank = 0; bank < NUM_BANKS; bank++)
        for (int k = 0; k < 2; k++) begin
          lpns.push_back(lpn_for(segment, bank, 2 * ((29 * i + 7 * bank + 61 * k) % 128)));
          send_update(lpns[$], next_ppn());
        end
    end
    wait_host_idle(where);
    wait_cycles(20);
    send_config(REG_DRAIN_WATERMARK, 32'd4);
    wait_host_idle(where);
    waited = 0;
    while (u_dma.jobs.size() < 3 && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    outstanding = u_dma.jobs.size();
    if (outstanding < 3)
      fail($sformatf("%s: %0d loads outstanding after %0d cycles, expected 3 requested ahead", where, outstanding, waited));

    // a full set in an odd set of bank 0, then the update that waits for it
    lpns.push_back(lpn_in_bank_set(0, 77));
    send_update(lpns[$], next_ppn());
    lpns.push_back(lpn_in_bank_set(0, 77));
    send_update(lpns[$], next_ppn());
    waiting_lpn = lpn_in_bank_set(0, 77);
    waiting_ppn = next_ppn();
    relocated = next_ppn();
    send_update(waiting_lpn, waiting_ppn);
    wait_host_accepted(waiting_ppn, where);
    send_relocation(waiting_lpn, waiting_ppn, relocated);
    wait_relocation_done(relocated, where, 6000);
    expect_status(relocated, STATUS_COMMIT, where);
    if (relocation_by_ppn.exists(relocated) && relocation_by_ppn[relocated].done) begin
      wait_time = relocation_by_ppn[relocated].done_cycle - host_accept_cycle[waiting_ppn];
      note($sformatf("%s: %0d loads outstanding, update written within %0d cycles", where, outstanding, wait_time));
      if (wait_time > 1200)
        fail($sformatf("%s: the relocation behind the waiting update completed %0d cycles after the update, limit 1200",
                       where, wait_time));
    end
    send_config(REG_DRAIN_WATERMARK, 32'd256);
    quiesce(where);
    u_dma.latency_cycles = 0;
    u_dma.latency_from_request = 0;
    lpns.push_back(waiting_lpn);
    foreach (lpns[i])
      if (i % 8 == 0)
        send_lookup(lpns[i]);
    quiesce(where);
    final_check(where);
  endtask

  localparam int RELEASE_CYCLES = 14;

  // A host update waits for a full set whose one way is on a resident segment,
  // or on one whose load ends in the window, and whose other way is on an
  // absent segment, while free slots remain and a relocation on a third
  // segment passes through the miss register. The absent way must take no
  // victim, so nothing leaves on seg_wb_ for its segment, and the update must
  // be written without waiting for a load. The rounds take every bank with the
  // absent way in either way, and the partner's segment in a different slot.
  task automatic test_release_waiting();
    string where;

    rsp_ready_percent = 100;
    done_ready_percent = 100;
    for (int round = 0; round < 8; round++) begin
      logic [19:0] resident;
      logic [27:0] partner_lpn;
      logic [27:0] absent_lpn;
      logic [27:0] waiting_lpn;
      logic [27:0] check_lpn;
      logic [27:0] loader_lpn;
      logic [31:0] waiting_ppn;
      logic [31:0] check_ppn;
      logic [31:0] loader_ppn;
      logic [15:0] loads_seen;
      logic [11:0] entries_seen;
      longint load_cycle;
      longint drop_cycle;
      longint written_cycle;
      bit loading;
      int bank;
      int requests;
      int writebacks;
      int waited;

      where = $sformatf("release of a waiting set, round %0d", round);
      if (round > 0) begin
        core_reset_pulse();
        wait_stat_ready(where);
      end
      u_dma.latency_cycles = 0;
      loading = (round + round / 4) % 2 == 1;
      bank = round % NUM_BANKS;

      // slots taken ahead of the partner's segment
      for (int i = 0; i < 2 * round; i++)
        send_update(lpn_in_set(fresh_segment(), 1), next_ppn());
      resident = fresh_segment();
      if (!loading)
        send_update(lpn_in_set(resident, 1), next_ppn());
      if (round > 0 || !loading) begin
        flush_log(where);
        wait_dma_idle(where, 20);
      end

      // the full set, the absent way first in the later rounds
      partner_lpn = lpn_for(resident, bank, 40 + 8 * round);
      absent_lpn = lpn_in_bank_set(bank, int'(lpn_set(partner_lpn)));
      waiting_lpn = lpn_in_bank_set(bank, int'(lpn_set(partner_lpn)));
      if (round >= 4)
        send_update(absent_lpn, next_ppn());
      send_update(partner_lpn, next_ppn());
      if (round < 4)
        send_update(absent_lpn, next_ppn());
      wait_host_idle(where);
      wait_cycles(20);

      // the partner's segment loads through a relocation of another bank
      u_dma.latency_cycles = 200;
      requests = u_dma.load_request_log.size();
      writebacks = u_dma.writebacks + u_dma.writebacks_aborted;
      if (loading) begin
        loader_lpn = lpn_for(resident, (bank + 1) % NUM_BANKS, 90);
        loader_ppn = next_ppn();
        send_relocation(loader_lpn, flash.read(int'(loader_lpn)), loader_ppn);
        wait_load_request(resident, requests, where);
      end

      // the contending relocation, sent up to three cycles apart from the update
      check_lpn = lpn_for(fresh_segment(), (bank + 2) % NUM_BANKS, 120);
      check_ppn = next_ppn();
      waiting_ppn = next_ppn();
      if (round % 2 == 0) begin
        send_relocation(check_lpn, flash.read(int'(check_lpn)), check_ppn);
        wait_cycles(round % 4);
        send_update(waiting_lpn, waiting_ppn);
      end else begin
        send_update(waiting_lpn, waiting_ppn);
        wait_cycles(round % 4);
        send_relocation(check_lpn, flash.read(int'(check_lpn)), check_ppn);
      end
      wait_host_accepted(waiting_ppn, where);

      // the clear and the update's write, seen on stat_log_entries, and the first load done
      loads_seen = stat_load_count;
      entries_seen = stat_log_entries;
      load_cycle = -1;
      drop_cycle = -1;
      written_cycle = -1;
      waited = 0;
      while (written_cycle < 0 && waited < 3000) begin
        @(posedge core_clk);
        waited++;
        if (load_cycle < 0 && stat_load_count != loads_seen)
          load_cycle = cycle;
        if (drop_cycle < 0 && stat_log_entries < entries_seen)
          drop_cycle = cycle;
        else if (drop_cycle >= 0 && stat_log_entries == entries_seen)
          written_cycle = cycle;
      end
      if (written_cycle < 0)
        fail($sformatf("%s: the waiting update was not written within 3000 cycles", where));
      else if (!loading && load_cycle >= 0)
        fail($sformatf("%s: the waiting update was written %0d cycles after a load ended, expected before any",
                       where, written_cycle - load_cycle));
      else if (loading && load_cycle < 0)
        fail($sformatf("%s: the waiting update was written before the load of its partner's segment ended", where));
      else if (loading) begin
        note($sformatf("%s: update written %0d cycles after stat_load_count counted the partner's load", where,
                       written_cycle - load_cycle));
        if (written_cycle - load_cycle > RELEASE_CYCLES)
          fail($sformatf("%s: the waiting update was written %0d cycles after the partner's load ended, limit %0d",
                         where, written_cycle - load_cycle, RELEASE_CYCLES));
      end

      wait_relocation_done(check_ppn, where, 3000);
      if (loading)
        wait_relocation_done(loader_ppn, where, 3000);
      quiesce(where);
      wait_dma_idle(where, 20);
      for (int i = requests; i < u_dma.load_request_log.size(); i++)
        if (u_dma.load_request_log[i] == longint'(lpn_segment(absent_lpn)))
          fail($sformatf("%s: load requested for segment %h of the absent way of the waiting set", where,
                         lpn_segment(absent_lpn)));
      if (u_dma.writebacks + u_dma.writebacks_aborted != writebacks)
        fail($sformatf("%s: %0d write-backs in the round, expected none", where,
                       u_dma.writebacks + u_dma.writebacks_aborted - writebacks));
      expect_status(check_ppn, STATUS_COMMIT, where);
      if (loading)
        expect_status(loader_ppn, STATUS_COMMIT, where);
      u_dma.latency_cycles = 0;
      send_lookup(partner_lpn, int'(RESULT_CACHE));
      send_lookup(absent_lpn, int'(RESULT_LOG));
      send_lookup(waiting_lpn, int'(RESULT_LOG));
      send_lookup(check_lpn, int'(RESULT_CACHE));
      quiesce(where);
    end
    final_check("release of a waiting set");
  endtask

  // Host updates alone, uniform over a number of segments, with lookups as in
  // the workload run, from an empty log.
  task automatic test_spread(int segments);
    longint updates_before;
    longint window_start;
    int loads_before;
    int updates_per_kcycle;

    segment_base = fresh_segment();
    next_fresh_segment = next_fresh_segment + 20'd64;
    segment_count = segments;
    coalesce_percent = 0;
    lookup_fresh_percent = 100;
    host_auto = 1;
    lookup_auto = 1;
    wait_cycles(10000);
    updates_before = host_updates;
    loads_before = u_dma.loads_delivered;
    window_start = cycle;
    wait_cycles(10000);
    updates_per_kcycle = int'((host_updates - updates_before) * 1000 / (cycle - window_start));
    $display("FIGURE updates_per_kcycle_spread%0d %0d", segments, updates_per_kcycle);
    $display("FIGURE loads_spread%0d %0d", segments, u_dma.loads_delivered - loads_before);
    note($sformatf("spread over %0d segments: %0d log entries, %0d write-backs in all", segments, stat_log_entries,
                   u_dma.writebacks));
    final_check($sformatf("spread over %0d segments", segments), 100);
  endtask

  // A host update of bank 0 waits for a full set with one way absent and the
  // other on the segment of the only outstanding load. No slot can be a
  // victim, because fourteen are untouched and the one dirty slot has a check
  // op held in its operation register by lookups. The update is sent one
  // cycle later in each round, so that the load ends in the cycle of the
  // absent way's miss decision in some round. A way parked there would have
  // nothing left to wake it.
  task automatic test_done_at_decision();
    string where;

    where = "load ending in the miss decision";
    rsp_ready_percent = 100;
    done_ready_percent = 100;
    for (int round = 0; round < 24; round++) begin
      logic [19:0] dirty_segment;
      logic [27:0] held_lpn;
      logic [27:0] absent_lpn;
      logic [27:0] loading_lpn;
      logic [27:0] waiting_lpn;
      logic [31:0] held_ppn;
      logic [31:0] loading_ppn;
      logic [31:0] waiting_ppn;
      logic [31:0] relocated;
      logic [1:0] macro;
      longint released;
      int requests;
      int waited;

      if (round > 0) begin
        core_reset_pulse();
        wait_stat_ready(where);
      end
      u_dma.latency_cycles = 0;
      dirty_segment = fresh_segment();
      send_update(lpn_in_set(dirty_segment, 1), next_ppn());
      flush_log(where);
      for (int i = 0; i < 14; i++)
        load_untouched(lpn_in_set(fresh_segment(), 9 * i + 4), where);
      wait_dma_idle(where, 20);
      if (popcount16(stat_seg_valid) != 15)
        fail($sformatf("%s: stat_seg_valid %h, expected 15 resident segments", where, stat_seg_valid));

      absent_lpn = lpn_in_bank_set(0, 200 + round);
      loading_lpn = lpn_in_bank_set(0, 200 + round);
      waiting_lpn = lpn_in_bank_set(0, 200 + round);
      send_update(absent_lpn, next_ppn());
      wait_host_idle(where);

      // the dirty slot held busy
      held_lpn = lpn_in_set(dirty_segment, 2);
      macro = held_lpn[2:1];
      for (int i = 0; i < 600; i++)
        send_lookup({dirty_segment, 5'(i), macro, 1'(i)});
      wait_cycles(20);
      held_ppn = next_ppn();
      send_relocation(held_lpn, model.likely_current(held_lpn), held_ppn);
      wait_cycles(30);

      // the only outstanding load, into the last free slot
      u_dma.latency_cycles = 20;
      loading_ppn = next_ppn();
      requests = u_dma.load_requests;
      send_relocation(loading_lpn, flash.read(int'(loading_lpn)), loading_ppn);
      wait_load_requested(requests, where);
      send_update(loading_lpn, next_ppn());
      waited = 0;
      while (u_dma.load_beats < 100 && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      wait_cycles(12 + round);
      waiting_ppn = next_ppn();
      relocated = next_ppn();
      send_update(waiting_lpn, waiting_ppn);
      wait_host_accepted(waiting_ppn, where);
      send_relocation(waiting_lpn, waiting_ppn, relocated);

      waited = 0;
      while ((lookup_queue.size() != 0 || lkp_req_valid) && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      released = cycle;
      wait_relocation_done(relocated, where, 4000);
      if (relocation_by_ppn.exists(relocated) && relocation_by_ppn[relocated].done) begin
        note($sformatf("%s: round %0d, update written %0d cycles after the lookups ended", where, round,
                       relocation_by_ppn[relocated].done_cycle - released));
        if (relocation_by_ppn[relocated].done_cycle - released > 2000)
          fail($sformatf("%s: round %0d, the waiting update was written %0d cycles after the lookups ended, limit 2000",
                         where, round, relocation_by_ppn[relocated].done_cycle - released));
      end
      quiesce(where);
      expect_status(held_ppn, STATUS_COMMIT, where);
      expect_status(loading_ppn, STATUS_STALE, where);
      expect_status(relocated, STATUS_COMMIT, where);
    end
    u_dma.latency_cycles = 0;
    final_check(where);
  endtask

  // Both limits allow six DMA cycles over one beat a cycle.
  localparam int PACE_WRITEBACK_CYCLES = 135;
  localparam int PACE_LOAD_CYCLES = 134;

  function automatic void judge_spans(string where, string what, int spans[$], int limit, int least);
    int low;
    int high;
    int over;
    longint total;

    if (spans.size() < least) begin
      fail($sformatf("%s: %0d %ss measured, expected at least %0d", where, spans.size(), what, least));
      if (spans.size() == 0)
        return;
    end

    low = spans[0];
    high = spans[0];
    over = 0;
    total = 0;
    foreach (spans[i]) begin
      if (spans[i] < low)
        low = spans[i];
      if (spans[i] > high)
        high = spans[i];
      if (spans[i] > limit)
        over++;
      total += spans[i];
    end
    note($sformatf("%s: %0d %ss in %0d to %0d DMA cycles, mean %0.1f, limit %0d", where, spans.size(), what,
                   low, high, real'(total) / spans.size(), limit));
    if (over != 0)
      fail($sformatf("%s: %0d of %0d %ss took more than %0d DMA cycles, the slowest %0d", where, over, spans.size(),
                     what, limit, high));
  endfunction

  // With DRAIN_WATERMARK at 0 every update is drained at once, so the first
  // round fills the 16 slots with dirty segments and each later update
  // replaces a dirty victim.
  task automatic test_link_pace();
    string where;

    where = "link pace";
    u_dma.ready_percent = 100;
    u_dma.valid_percent = 100;
    u_dma.latency_cycles = 0;
    u_dma.latency_random = 0;
    send_config(REG_DRAIN_WATERMARK, 32'd0);
    wait_host_idle(where);
    writeback_spans.delete();
    load_spans.delete();
    span_watch = 1;

    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < SEGMENT_SLOTS; i++)
        send_update(lpn_in_set(fresh_segment(), 1), next_ppn());
      wait_host_idle(where);
      wait_cycles(20);
      wait_log_empty(where);
      wait_dma_idle(where, 100);
    end
    span_watch = 0;

    judge_spans(where, "write-back", writeback_spans, PACE_WRITEBACK_CYCLES, 2 * SEGMENT_SLOTS);
    judge_spans(where, "load", load_spans, PACE_LOAD_CYCLES, 3 * SEGMENT_SLOTS);
    final_check(where);
  endtask

  // CLEAN of 16 dirty slots taken 0 to 3 edges after the edge that samples
  // bist_en high, while the host port is still open
  task automatic test_bist_clean();
    u_dma.ready_percent = 100;
    for (int offset = 0; offset < 4; offset++) begin
      logic [19:0] segments[$];
      logic [27:0] lpns[SEGMENT_SLOTS];
      logic [31:0] values[SEGMENT_SLOTS];
      longint bist_edge;
      longint clean_edge;
      int writebacks_before;
      int logged_before;
      int missing;
      int limit;
      int waited;
      string where;

      where = $sformatf("CLEAN %0d edges after bist_en", offset);
      make_resident(segments, SEGMENT_SLOTS, where);
      if (popcount16(stat_seg_valid) != SEGMENT_SLOTS)
        fail($sformatf("%s: stat_seg_valid %h before BIST, expected all 16 slots", where, stat_seg_valid));
      foreach (segments[i]) begin
        lpns[i] = lpn_in_set(segments[i], 1);
        values[i] = model.likely_current(lpns[i]);
      end
      writebacks_before = u_dma.writebacks;
      logged_before = u_dma.writeback_log.size();

      // bist_en and then CLEAN
      @(posedge core_clk);
      #(DRIVE_DELAY_NS / 2.0);
      bist_en = 1;
      bist_edge = cycle + 1;
      repeat (offset) begin
        @(posedge core_clk);
        #(DRIVE_DELAY_NS / 2.0);
      end
      send_config(REG_CLEAN, 32'd0);
      clean_edge = -1;
      waited = 0;
      while (clean_edge < 0 && waited < 8) begin
        @(posedge core_clk);
        #(DRIVE_DELAY_NS / 2.0);
        waited++;
        if (host_taken)
          clean_edge = cycle;
      end
      if (clean_edge != bist_edge + offset)
        fail($sformatf("%s: CLEAN taken %0d edges after the edge that sampled bist_en, expected %0d", where,
                       clean_edge < 0 ? -1 : clean_edge - bist_edge, offset));

      // every write-back of CLEAN ahead of bist_ready
      limit = bist_entry_limit(0, SEGMENT_SLOTS);
      waited = 0;
      while (bist_ready !== 1'b1 && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (bist_ready !== 1'b1) begin
        fail($sformatf("%s: bist_ready not high %0d cycles after CLEAN", where, limit));
        finish_bench();
      end
      writeback_busy_cycles = 0;
      writeback_quiet = 1;
      note($sformatf("%s: bist_ready %0d cycles after CLEAN, %0d write-backs taken", where, waited,
                     u_dma.writebacks - writebacks_before));
      if (stat_ready !== 1'b0)
        fail($sformatf("%s: stat_ready high while BIST is on", where));
      if (u_dma.writebacks - writebacks_before != SEGMENT_SLOTS)
        fail($sformatf("%s: bist_ready rose with %0d of the %0d write-backs of CLEAN taken", where,
                       u_dma.writebacks - writebacks_before, SEGMENT_SLOTS));
      missing = 0;
      foreach (segments[i]) begin
        int seen;
        seen = 0;
        for (int j = logged_before; j < u_dma.writeback_log.size(); j++)
          if (u_dma.writeback_log[j] == longint'(segments[i]))
            seen++;
        if (seen != 1)
          missing++;
      end
      if (missing != 0)
        fail($sformatf("%s: %0d dirty segments not written back exactly once before bist_ready", where, missing));

      // nothing may leave on seg_wb_ during or after BIST
      leave_bist(where);
      repeat (2000) @(posedge dma_clk);
      writeback_quiet = 0;
      if (writeback_busy_cycles != 0)
        fail($sformatf("%s: seg_wb_tvalid high in %0d DMA cycles after bist_ready (%0d write-backs in all)", where,
                       writeback_busy_cycles, u_dma.writebacks - writebacks_before));
      missing = 0;
      foreach (lpns[i])
        if (flash.read(int'(lpns[i])) != values[i]) begin
          missing++;
          if (missing <= 4)
            fail($sformatf("%s: flash holds %h for lpn %h after BIST, expected %h from CLEAN", where,
                           flash.read(int'(lpns[i])), lpns[i], values[i]));
        end
      if (missing > 4)
        fail($sformatf("%s: %0d of %0d LPNs lost in flash", where, missing, SEGMENT_SLOTS));
    end
    final_check("bist clean");
  endtask

  // the bench's default settings, before each test of a list
  task automatic restore_defaults();
    background_traffic(0);
    host_idle_percent = 0;
    gc_idle_percent = 0;
    lookup_idle_percent = 0;
    rsp_ready_percent = 100;
    done_ready_percent = 100;
    malformed_permille = 0;
    config_permille = 0;
    coalesce_percent = 30;
    gc_fresh_percent = 15;
    gc_wrong_percent = 20;
    lookup_fresh_percent = 20;
    bank_filter = -1;
    segment_count = 16;
    cold_percent = 0;
    cold_count = 0;
    lookup_pattern = 0;
    u_dma.ready_percent = 100;
    u_dma.valid_percent = 100;
    u_dma.latency_cycles = 0;
    u_dma.latency_random = 0;
    u_dma.full_rate_loads = 0;
    u_dma.release_stall();
  endtask

  task automatic run_test(string name);
    case (name)
      "smoke": test_smoke();
      "random": test_random();
      "workload": test_workload(0);
      "wide": test_workload(1);
      "races": test_races();
      "core_reset": test_core_reset();
      "dma_reset": test_dma_reset();
      "bist": test_bist();
      "starve": test_starve();
      "registers": test_registers();
      "torn_load": test_torn_load();
      "torn_writeback": test_torn_writeback();
      "clear_counts": test_clear_counts();
      "cache": test_cache();
      "skip_coalesce": test_skip_coalesce();
      "check_reorder": test_check_reorder();
      "victim_merge": test_victim_merge();
      "evicted_check": test_evicted_check();
      "load_core_reset": test_load_core_reset();
      "load_dma_reset": test_load_dma_reset();
      "log_full": test_log_full();
      "flush_bank_empty": test_flush_bank_empty();
      "lookup_hold": test_lookup_hold();
      "starve_banks": test_starve_banks();
      "replace_waiting": test_replace_waiting();
      "victim_waiting": test_victim_waiting();
      "victim_order": test_victim_order();
      "wait_behind_loads": test_wait_behind_loads();
      "spread21": test_spread(21);
      "done_at_decision": test_done_at_decision();
      "spread42": test_spread(42);
      "release_waiting": test_release_waiting();
      "link_pace": test_link_pace();
      "bist_clean": test_bist_clean();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    $timeformat(-9, 1, "", 0);
    flash = new();
    model = new(flash);
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    random = new(longint'(seed));
    u_dma.attach(model, seed);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    // both resets from time zero
    #(3.0 * DMA_PERIOD_NS + 1.3);
    dma_rst_n = 1;
    #(4.0 * core_period_ns + 0.7);
    core_rst_n = 1;
    wait_stat_ready("power-up", 4000);

    // A list of tests runs in one simulation, with a core reset and the
    // bench's default settings before each test after the first.
    begin
      string tests[$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      foreach (tests[i]) begin
        if (i > 0) begin
          restore_defaults();
          core_reset_pulse();
          wait_stat_ready({"reset before ", tests[i]});
        end
        note($sformatf("test %s", tests[i]));
        run_test(tests[i]);
      end
    end
    finish_bench();
  end

  // watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog: the test did not finish within 2 ms of simulated time");
    finish_bench();
  end

endmodule
