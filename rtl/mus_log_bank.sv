module mus_log_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hq_push_valid,
  output logic             hq_push_ready,
  input  logic             gq_push_valid,
  output logic             gq_push_ready,
  input  logic [27:0]      push_lpn,
  input  logic [31:0]      push_ppn,
  input  logic [31:0]      push_expected,
  input  logic [15:0]      push_seq,
  output logic [3:0]       gq_count,
  input  logic [8:0]       cfg_watermark,
  input  logic             cfg_flush,
  input  logic             lk_valid,
  input  logic [27:0]      lk_lpn,
  output logic             lk_block,
  output logic             lk_res_valid,
  output logic             lk_res_hit,
  output logic [31:0]      lk_res_ppn,
  input  logic [27:0]      search_lpn,
  output logic             search_hit,
  output logic [31:0]      search_ppn,
  input  logic             dr_ready,
  output logic             dr_valid,
  output logic [7:0]       dr_set,
  output logic [1:0]       dr_way_valid,
  output logic [1:0][19:0] dr_tag,
  output logic [1:0][31:0] dr_ppn,
  output logic             dr_wait,
  output logic             dr_pass,
  input  logic             clr_valid,
  output logic             clr_ready,
  input  logic [7:0]       clr_set,
  input  logic [1:0]       clr_way_mask,
  input  logic [1:0][19:0] clr_tag,
  input  logic [1:0][31:0] clr_ppn,
  output logic             hw_valid,
  output logic [27:0]      hw_lpn,
  output logic             chk_push_valid,
  output logic [27:0]      chk_lpn,
  output logic [31:0]      chk_expected,
  output logic [31:0]      chk_new,
  output logic [15:0]      chk_seq,
  input  logic             chk_credit_return,
  output logic             done_valid,
  input  logic             done_ready,
  output logic [27:0]      done_lpn,
  output logic [31:0]      done_ppn,
  output logic [1:0]       done_status,
  output logic [9:0]       entries,
  output logic             idle,
  output logic             sweep_done,
  input  logic             sweep_start_next,
  input  logic             bist_mode_next,
  input  logic             mem_hold_next,
  input  logic             bist_cmd_men,
  input  logic             bist_cmd_wen,
  input  logic             bist_cmd_ren,
  input  logic [8:0]       bist_cmd_addr,
  input  logic [63:0]      bist_cmd_din,
  input  logic [63:0]      bist_cmd_bm,
  output logic [1:0]       bist_fail
);

  // mode copies
  // Registered here from the sequencer's next state, so the arbiter and the macros' BIST enable
  // start from flops in the bank channel, not from the spine.
  logic sweep_start;
  logic bist_mode;
  logic mem_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_start <= 1'b0;
      bist_mode <= 1'b0;
      mem_hold <= 1'b0;
    end else begin
      sweep_start <= sweep_start_next;
      bist_mode <= bist_mode_next;
      mem_hold <= mem_hold_next;
    end
  end

  import mus_pkg::*;

  // sweep
  logic sweeping;
  logic sweeping_next;
  logic [7:0] sweep_set;

  // host queue
  logic host_push;
  logic host_pop;
  logic [3:0] host_valid;
  logic [3:0] host_valid_next;
  logic [1:0] host_write_pointer;
  logic [1:0] host_read_pointer;
  logic [3:0][27:0] host_lpn;
  logic [3:0][31:0] host_ppn;
  logic [3:0][15:0] host_seq;
  logic [27:0] host_head_lpn;
  logic [31:0] host_head_ppn;
  logic [ENTRY_SEQ_W-1:0] host_head_seq;
  logic [3:0] search_match;
  logic [3:0][1:0] search_age;
  logic [3:0] search_younger;

  // gc queue
  logic gc_push;
  logic [3:0] gc_count_next;
  logic [2:0] gc_write_pointer;
  logic [2:0] gc_read_pointer;
  logic [7:0][27:0] gc_lpn;
  logic [7:0][31:0] gc_expected;
  logic [7:0][31:0] gc_new;
  logic [7:0][15:0] gc_seq;
  logic [27:0] gc_head_lpn;
  logic [31:0] gc_head_expected;
  logic [31:0] gc_head_new;
  logic [15:0] gc_head_seq;
  logic [3:0] older_host;
  logic gc_head_changed;
  logic gc_head_free;
  logic [1:0] check_credits;
  logic check_pending;
  logic gc_pop;

  // completion buffer
  logic [1:0] done_full;
  logic done_write_slot;
  logic done_read_slot;
  logic done_push;
  logic done_pop;
  logic [1:0][27:0] done_slot_lpn;
  logic [1:0][31:0] done_slot_ppn;
  logic [1:0] done_slot_stale;

  // clear register
  logic clear_full;
  logic clear_take;
  logic [7:0] clear_set;
  logic [1:0] clear_mask;
  logic [1:0][19:0] clear_tag;
  logic [1:0][31:0] clear_ppn;
  logic clear_key_clock;
  logic clear_ppn_clock;

  // lookup slot
  logic lookup_announced;
  logic [27:0] lookup_lpn;
  logic lookup_start;
  logic [7:0] lookup_set;
  logic [19:0] lookup_tag;

  // drain and host wait
  logic scan_needed;
  logic wait_drain;
  logic [7:0] scan_set;
  logic host_wait;
  logic wait_drained;
  logic [7:0] wait_set;

  // arbiter
  logic compare_writes;
  logic port_free;
  logic write_free;
  logic request_clear;
  logic request_host;
  logic request_relocate;
  logic request_drain;
  logic [5:0] age_clear;
  logic [5:0] age_host;
  logic [5:0] age_relocate;
  logic [5:0] age_drain;
  logic [5:0] age_clear_next;
  logic [5:0] age_host_next;
  logic [5:0] age_relocate_next;
  logic [5:0] age_drain_next;
  logic any_aged;
  logic eligible_clear;
  logic eligible_host;
  logic eligible_relocate;
  logic eligible_drain;
  logic gc_wins;
  logic start_clear;
  logic start_host;
  logic start_relocate;
  logic start_drain;
  logic start_any;
  logic [7:0] start_set;
  logic [19:0] start_tag;

  // pipeline
  logic read_lookup;
  logic read_host;
  logic read_relocate;
  logic read_clear;
  logic read_drain;
  logic [7:0] read_set;
  logic [19:0] read_tag;
  logic compare_lookup;
  logic compare_host;
  logic compare_relocate;
  logic compare_clear;
  logic compare_drain;
  logic read_wait;
  logic compare_wait;
  logic [7:0] compare_set;
  logic [19:0] compare_tag;
  logic [31:0] compare_expected;
  logic [1:0][63:0] read_word;
  logic bypass_hit;
  logic [1:0][63:0] bypass_word;

  // compare and swap
  logic [1:0][63:0] view;
  logic [1:0] view_valid;
  logic [1:0][19:0] view_tag;
  logic [1:0][31:0] view_ppn;
  logic [1:0][19:0] key_tag;
  logic [1:0][31:0] key_ppn;
  logic [1:0] tag_equal;
  logic [1:0] ppn_equal;
  logic [1:0] host_way;
  logic host_full;
  logic host_added;
  logic present;
  logic [1:0] way_write;
  logic [31:0] new_ppn;
  logic [ENTRY_SEQ_W-1:0] new_seq;
  logic [63:0] new_word;
  logic [1:0] cleared;
  logic entry_added;
  logic [1:0] entry_cleared;

  // macro ports
  logic [1:0] macro_men;
  logic [1:0] macro_wen;
  logic [7:0] macro_addr;
  logic [63:0] macro_din;
  logic [1:0][63:0] macro_dout;
  logic bist_read;
  logic bist_check;
  logic bist_compare;
  logic [63:0] bist_expect;
  logic [63:0] bist_compare_expect;
  logic expect_clock;
  logic compare_clock;
  logic broadcast_clock;

  // sweep
  assign sweeping_next = sweep_start || (sweeping && sweep_set != 8'hFF);
  assign sweep_done = !sweeping && !sweep_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_set <= 8'd0;
    end else begin
      sweeping <= sweeping_next;
      sweep_set <= sweep_start ? 8'd0 : sweep_set + {7'd0, sweeping};
    end
  end

  // host queue
  assign host_push = hq_push_valid && hq_push_ready;
  assign host_valid_next = (host_valid & ~({3'd0, host_pop} << host_read_pointer))
                         | ({3'd0, host_push} << host_write_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid <= 4'd0;
      host_write_pointer <= 2'd0;
      host_read_pointer <= 2'd0;
      hq_push_ready <= 1'b0;
    end else begin
      host_valid <= host_valid_next;
      host_write_pointer <= host_write_pointer + {1'b0, host_push};
      host_read_pointer <= host_read_pointer + {1'b0, host_pop};
      hq_push_ready <= !sweeping_next && host_valid_next != 4'hF;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_host_entry
    logic key_clock;
    logic ppn_clock;
    logic [27:0] lpn;
    logic [31:0] ppn;
    logic [15:0] seq;

    mus_clock_gate u_key_gate (
      .clk        (clk),
      .enable     (host_push && host_write_pointer == entry),
      .test_enable(scan_en),
      .gated_clk  (key_clock)
    );

    mus_clock_gate u_ppn_gate (
      .clk        (clk),
      .enable     (host_push && host_write_pointer == entry),
      .test_enable(scan_en),
      .gated_clk  (ppn_clock)
    );

    always_ff @(posedge key_clock) begin
      lpn <= push_lpn;
      seq <= push_seq;
    end

    always_ff @(posedge ppn_clock) begin
      ppn <= push_ppn;
    end

    assign host_lpn[entry] = lpn;
    assign host_ppn[entry] = ppn;
    assign host_seq[entry] = seq;
  end

  assign host_head_lpn = host_lpn[host_read_pointer];
  assign host_head_ppn = host_ppn[host_read_pointer];
  assign host_head_seq = host_seq[host_read_pointer][ENTRY_SEQ_W-1:0];

  // host queue search, youngest match wins
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      search_match[entry] = host_valid[entry] && host_lpn[entry] == search_lpn;
      search_age[entry] = 2'(entry) - host_read_pointer;
    end
    search_hit = search_match != 4'd0;
    search_ppn = '0;
    for (int entry = 0; entry < 4; entry++) begin
      search_younger[entry] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (search_match[other] && search_age[other] > search_age[entry]) begin
          search_younger[entry] = 1'b1;
        end
      end
      if (search_match[entry] && !search_younger[entry]) begin
        search_ppn = search_ppn | host_ppn[entry];
      end
    end
  end

  // gc queue
  // A relocation leaves the queue one cycle after its compare stage, because the check push reads
  // its fields from the queue head, and to keep the compare result out of the queue count.
  assign gc_push = gq_push_valid && gq_push_ready;
  assign gc_count_next = gq_count + {3'd0, gc_push} - {3'd0, gc_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gq_count <= 4'd0;
      gc_write_pointer <= 3'd0;
      gc_read_pointer <= 3'd0;
      gq_push_ready <= 1'b0;
    end else begin
      gq_count <= gc_count_next;
      gc_write_pointer <= gc_write_pointer + {2'd0, gc_push};
      gc_read_pointer <= gc_read_pointer + {2'd0, gc_pop};
      gq_push_ready <= !sweeping_next && gc_count_next != 4'd8;
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_gc_entry
    logic key_clock;
    logic ppn_clock;
    logic [27:0] lpn;
    logic [31:0] expected;
    logic [31:0] destination;
    logic [15:0] seq;

    mus_clock_gate u_key_gate (
      .clk        (clk),
      .enable     (gc_push && gc_write_pointer == entry),
      .test_enable(scan_en),
      .gated_clk  (key_clock)
    );

    mus_clock_gate u_ppn_gate (
      .clk        (clk),
      .enable     (gc_push && gc_write_pointer == entry),
      .test_enable(scan_en),
      .gated_clk  (ppn_clock)
    );

    always_ff @(posedge key_clock) begin
      lpn <= push_lpn;
      seq <= push_seq;
    end

    always_ff @(posedge ppn_clock) begin
      expected <= push_expected;
      destination <= push_ppn;
    end

    assign gc_lpn[entry] = lpn;
    assign gc_expected[entry] = expected;
    assign gc_new[entry] = destination;
    assign gc_seq[entry] = seq;
  end

  assign gc_head_lpn = gc_lpn[gc_read_pointer];
  assign gc_head_expected = gc_expected[gc_read_pointer];
  assign gc_head_new = gc_new[gc_read_pointer];
  assign gc_head_seq = gc_seq[gc_read_pointer];

  // older host updates to the relocation's lpn
  // The result is registered and used one cycle later. Hosts pushed meanwhile are younger than every
  // queued relocation, so the late result is safe, and a head that has just changed waits one cycle.
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      older_host[entry] = host_valid[entry] && host_lpn[entry] == gc_head_lpn
                          && 16'(host_seq[entry] - gc_head_seq) >= 16'h8000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gc_head_changed <= 1'b1;
      gc_head_free <= 1'b0;
    end else begin
      gc_head_changed <= gc_pop || (gc_push && gq_count == 4'd0);
      gc_head_free <= older_host == 4'd0;
    end
  end

  // relocation leaves the queue, check push and credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gc_pop <= 1'b0;
      check_pending <= 1'b0;
      check_credits <= 2'd2;
    end else begin
      gc_pop <= compare_relocate;
      check_pending <= compare_relocate && !present;
      check_credits <= check_credits - {1'b0, compare_relocate && !present} + {1'b0, chk_credit_return};
    end
  end

  assign chk_push_valid = check_pending;
  assign chk_lpn = gc_head_lpn;
  assign chk_expected = gc_head_expected;
  assign chk_new = gc_head_new;
  assign chk_seq = gc_head_seq;

  // completion buffer
  assign done_push = compare_relocate && present;
  assign done_valid = done_full[done_read_slot];
  assign done_pop = done_valid && done_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_full <= 2'd0;
      done_write_slot <= 1'b0;
      done_read_slot <= 1'b0;
    end else begin
      done_full <= (done_full & ~({1'b0, done_pop} << done_read_slot)) | ({1'b0, done_push} << done_write_slot);
      done_write_slot <= done_write_slot ^ done_push;
      done_read_slot <= done_read_slot ^ done_pop;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_done_slot
    logic slot_clock;
    logic [27:0] lpn;
    logic [31:0] ppn;
    logic stale;

    mus_clock_gate u_gate (
      .clk        (clk),
      .enable     (done_push && done_write_slot == slot),
      .test_enable(scan_en),
      .gated_clk  (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      lpn <= gc_head_lpn;
      ppn <= gc_head_new;
      stale <= way_write == 2'd0;
    end

    assign done_slot_lpn[slot] = lpn;
    assign done_slot_ppn[slot] = ppn;
    assign done_slot_stale[slot] = stale;
  end

  assign done_lpn = done_slot_lpn[done_read_slot];
  assign done_ppn = done_slot_ppn[done_read_slot];
  assign done_status = done_slot_stale[done_read_slot] ? DONE_STALE : DONE_COMMIT;

  // clear register
  assign clear_take = clr_valid && clr_ready;
  assign clr_ready = !clear_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_full <= 1'b0;
    end else begin
      clear_full <= clear_take || (clear_full && !compare_clear);
    end
  end

  mus_clock_gate u_clear_key_gate (
    .clk        (clk),
    .enable     (clear_take),
    .test_enable(scan_en),
    .gated_clk  (clear_key_clock)
  );

  mus_clock_gate u_clear_ppn_gate (
    .clk        (clk),
    .enable     (clear_take),
    .test_enable(scan_en),
    .gated_clk  (clear_ppn_clock)
  );

  always_ff @(posedge clear_key_clock) begin
    clear_set <= clr_set;
    clear_mask <= clr_way_mask;
    clear_tag <= clr_tag;
  end

  always_ff @(posedge clear_ppn_clock) begin
    clear_ppn <= clr_ppn;
  end

  // lookup slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_announced <= 1'b0;
      lookup_start <= 1'b0;
    end else begin
      lookup_announced <= lk_valid;
      lookup_start <= lookup_announced;
    end
  end

  always_ff @(posedge clk) begin
    lookup_lpn <= lk_lpn;
    lookup_set <= set_index(lookup_lpn);
    lookup_tag <= lookup_lpn[27:8];
  end

  // drain choice
  assign scan_needed = entries > {1'b0, cfg_watermark} || (cfg_flush && entries != 10'd0);
  assign wait_drain = host_wait && !wait_drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_set <= 8'd0;
      host_wait <= 1'b0;
      wait_drained <= 1'b0;
      wait_set <= 8'd0;
    end else begin
      if (start_drain && !wait_drain) begin
        scan_set <= scan_set + 8'd1;
      end
      if (compare_host && host_full) begin
        host_wait <= 1'b1;
        wait_set <= compare_set;
        wait_drained <= 1'b0;
      end else begin
        if (compare_clear && compare_set == wait_set) begin
          host_wait <= 1'b0;
        end
        if (start_drain && wait_drain) begin
          wait_drained <= 1'b1;
        end
      end
    end
  end

  // requests
  assign compare_writes = compare_host || compare_relocate || compare_clear;
  assign port_free = !sweeping && !sweep_start && !bist_mode && !mem_hold && !lookup_start && !compare_writes;
  assign write_free = port_free && !lk_valid;
  assign request_clear = clear_full && !read_clear && !compare_clear;
  assign request_host = host_valid != 4'd0 && !host_wait && !read_host && !compare_host;
  assign request_relocate = gq_count != 4'd0 && !gc_head_changed && gc_head_free && check_credits != 2'd0
                          && done_full != 2'b11 && !read_relocate && !compare_relocate && !gc_pop;
  // A drain read waits until the last compare-and-clear has passed C. Otherwise a relocation that
  // restores the drained PPN ahead of the clear lets the clear remove a mapping that was read again.
  assign request_drain = (scan_needed || wait_drain) && dr_ready && !read_drain && !compare_drain
                       && !clear_full && !read_clear && !compare_clear;

  // aging
  // A waiting operation counts the cycles in which the port was newly claimed, by another start or by a lookup
  // announced in that cycle, and not the cycles that an earlier claim still holds (a lookup's A or a reserved C).
  logic port_claimed;

  assign port_claimed = start_clear || start_host || start_relocate || start_drain || lk_valid;
  assign age_clear_next = (start_clear || !request_clear) ? 6'd0 : age_clear + {5'd0, port_claimed && !age_clear[5]};
  assign age_host_next = (start_host || !request_host) ? 6'd0 : age_host + {5'd0, port_claimed && !age_host[5]};
  assign age_relocate_next = (start_relocate || !request_relocate) ? 6'd0
                           : age_relocate + {5'd0, port_claimed && !age_relocate[5]};
  assign age_drain_next = (start_drain || !request_drain) ? 6'd0 : age_drain + {5'd0, port_claimed && !age_drain[5]};
  assign any_aged = age_clear[5] || age_host[5] || age_relocate[5] || age_drain[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_clear <= 6'd0;
      age_host <= 6'd0;
      age_relocate <= 6'd0;
      age_drain <= 6'd0;
      lk_block <= 1'b0;
    end else begin
      age_clear <= age_clear_next;
      age_host <= age_host_next;
      age_relocate <= age_relocate_next;
      age_drain <= age_drain_next;
      lk_block <= age_clear_next[5] || age_host_next[5] || age_relocate_next[5] || age_drain_next[5];
    end
  end

  // arbiter
  assign eligible_clear = request_clear && write_free && (!any_aged || age_clear[5]);
  assign eligible_host = request_host && write_free && (!any_aged || age_host[5]);
  assign eligible_relocate = request_relocate && write_free && (!any_aged || age_relocate[5]);
  assign eligible_drain = request_drain && port_free && (!any_aged || age_drain[5]);

  // host against relocation
  assign gc_wins = eligible_relocate && !eligible_host;

  assign start_clear = eligible_clear;
  assign start_host = eligible_host && !eligible_clear && !gc_wins;
  assign start_relocate = eligible_relocate && !eligible_clear && gc_wins;
  assign start_drain = eligible_drain && !eligible_clear && !eligible_host && !eligible_relocate;
  assign start_any = lookup_start || start_clear || start_host || start_relocate || start_drain;

  assign start_set = ({8{lookup_start}} & lookup_set)
                   | ({8{start_clear}} & clear_set)
                   | ({8{start_host}} & set_index(host_head_lpn))
                   | ({8{start_relocate}} & set_index(gc_head_lpn))
                   | ({8{start_drain}} & (wait_drain ? wait_set : scan_set));
  assign start_tag = ({20{lookup_start}} & lookup_tag)
                   | ({20{start_host}} & host_head_lpn[27:8])
                   | ({20{start_relocate}} & gc_head_lpn[27:8]);

  // pipeline
  // The bypass match is decided while the operation is in R, against the set that the compare stage
  // writes in that cycle, so the compare stage starts from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lookup <= 1'b0;
      read_host <= 1'b0;
      read_relocate <= 1'b0;
      read_clear <= 1'b0;
      read_drain <= 1'b0;
      compare_lookup <= 1'b0;
      compare_host <= 1'b0;
      compare_relocate <= 1'b0;
      compare_clear <= 1'b0;
      compare_drain <= 1'b0;
      read_wait <= 1'b0;
      compare_wait <= 1'b0;
      bypass_hit <= 1'b0;
    end else begin
      read_lookup <= lookup_start;
      read_host <= start_host;
      read_relocate <= start_relocate;
      read_clear <= start_clear;
      read_drain <= start_drain;
      compare_lookup <= read_lookup;
      compare_host <= read_host;
      compare_relocate <= read_relocate;
      compare_clear <= read_clear;
      compare_drain <= read_drain;
      read_wait <= wait_drain;
      compare_wait <= read_wait;
      bypass_hit <= compare_writes && compare_set == read_set;
    end
  end

  always_ff @(posedge clk) begin
    read_set <= start_set;
    read_tag <= start_tag;
    compare_set <= read_set;
    compare_tag <= read_tag;
    // The gc queue head stays in place from A to past C, so its copy one cycle early is exact.
    compare_expected <= gc_head_expected;
    read_word <= macro_dout;
    for (int way = 0; way < 2; way++) begin
      bypass_word[way] <= way_write[way] ? new_word : view[way];
    end
  end

  // compare both ways against the bypass and the key
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      view[way] = bypass_hit ? bypass_word[way] : read_word[way];
      view_valid[way] = entry_valid(view[way]);
      view_tag[way] = entry_tag(view[way]);
      view_ppn[way] = entry_ppn(view[way]);
      key_tag[way] = compare_clear ? clear_tag[way] : compare_tag;
      key_ppn[way] = compare_clear ? clear_ppn[way] : compare_expected;
      tag_equal[way] = view_valid[way] && view_tag[way] == key_tag[way];
      ppn_equal[way] = view_ppn[way] == key_ppn[way];
    end
  end

  // host way, the same lpn first, else the first free way
  assign host_way[0] = tag_equal[0] || (!tag_equal[1] && !view_valid[0]);
  assign host_way[1] = !tag_equal[0] && (tag_equal[1] || (view_valid[0] && !view_valid[1]));
  assign host_full = host_way == 2'd0;
  assign host_added = !tag_equal[0] && !tag_equal[1] && !host_full;
  assign present = tag_equal[0] || tag_equal[1];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_write[way] = compare_host ? host_way[way]
                     : tag_equal[way] && ppn_equal[way] && (compare_relocate || (compare_clear && clear_mask[way]));
    end
  end

  assign cleared = compare_clear ? way_write : 2'd0;
  assign new_ppn = compare_host ? host_head_ppn : gc_head_new;
  assign new_seq = compare_host ? host_head_seq : gc_head_seq[ENTRY_SEQ_W-1:0];
  assign new_word = compare_clear ? 64'd0 : pack_entry(1'b1, compare_tag, new_ppn, new_seq);
  assign host_pop = compare_host && !host_full;

  // entry count
  // The count follows the compare stage one cycle late, to keep the adder out of the compare loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_added <= 1'b0;
      entry_cleared <= 2'd0;
      entries <= 10'd0;
    end else begin
      entry_added <= compare_host && host_added;
      entry_cleared <= cleared;
      if (sweep_start) begin
        entries <= 10'd0;
      end else begin
        entries <= entries + {9'd0, entry_added} - {9'd0, entry_cleared[0]} - {9'd0, entry_cleared[1]};
      end
    end
  end

  // lookup result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_res_valid <= 1'b0;
      lk_res_hit <= 1'b0;
    end else begin
      lk_res_valid <= compare_lookup;
      lk_res_hit <= compare_lookup && present;
    end
  end

  always_ff @(posedge clk) begin
    lk_res_ppn <= tag_equal[0] ? view_ppn[0] : view_ppn[1];
  end

  // drain read result
  assign dr_valid = compare_drain && view_valid != 2'd0;
  assign dr_set = compare_set;
  assign dr_way_valid = view_valid;
  assign dr_tag = view_tag;
  assign dr_ppn = view_ppn;
  assign dr_wait = compare_wait;

  // scan pass
  // Held high while the bank has nothing to drain, so the drain does not wait on a bank that
  // will not scan. The wrap is seen one cycle late, to keep the arbiter's start out of it.
  logic scan_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_last <= 1'b0;
      dr_pass <= 1'b0;
    end else begin
      scan_last <= scan_set == 8'hFF;
      dr_pass <= (scan_last && scan_set == 8'd0) || !(scan_needed || host_wait);
    end
  end

  // host write broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hw_valid <= 1'b0;
    end else begin
      hw_valid <= host_pop;
    end
  end

  mus_clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (host_pop),
    .test_enable(scan_en),
    .gated_clk  (broadcast_clock)
  );

  always_ff @(posedge broadcast_clock) begin
    hw_lpn <= host_head_lpn;
  end

  // macro ports
  assign macro_men = way_write | {2{sweeping || start_any}};
  assign macro_wen = way_write | {2{sweeping}};
  assign macro_addr = sweeping ? sweep_set : (compare_writes ? compare_set : start_set);
  assign macro_din = (compare_host || compare_relocate) ? new_word : 64'd0;

  mus_sram_256x64 u_way0 (
    .clk      (clk),
    .men      (macro_men[0]),
    .wen      (macro_wen[0]),
    .ren      (start_any),
    .addr     (macro_addr),
    .din      (macro_din),
    .bm       ({64{1'b1}}),
    .dout     (macro_dout[0]),
    .bist_en  (bist_mode),
    .bist_men (bist_cmd_men && !bist_cmd_addr[8]),
    .bist_wen (bist_cmd_wen),
    .bist_ren (bist_cmd_ren),
    .bist_addr(bist_cmd_addr[7:0]),
    .bist_din (bist_cmd_din),
    .bist_bm  (bist_cmd_bm)
  );

  mus_sram_256x64 u_way1 (
    .clk      (clk),
    .men      (macro_men[1]),
    .wen      (macro_wen[1]),
    .ren      (start_any),
    .addr     (macro_addr),
    .din      (macro_din),
    .bm       ({64{1'b1}}),
    .dout     (macro_dout[1]),
    .bist_en  (bist_mode),
    .bist_men (bist_cmd_men && !bist_cmd_addr[8]),
    .bist_wen (bist_cmd_wen),
    .bist_ren (bist_cmd_ren),
    .bist_addr(bist_cmd_addr[7:0]),
    .bist_din (bist_cmd_din),
    .bist_bm  (bist_cmd_bm)
  );

  // bist compare
  // The read register holds the macro output one cycle after the read, and the compare takes it from there, so
  // that no path runs from the macros' data pins through a 64-bit compare. The expected word follows the read
  // by the same cycle, and the fail pulse comes three cycles after the command.
  assign bist_read = bist_cmd_men && bist_cmd_ren && !bist_cmd_addr[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_check <= 1'b0;
      bist_compare <= 1'b0;
      bist_fail <= 2'd0;
    end else begin
      bist_check <= bist_read;
      bist_compare <= bist_check;
      bist_fail[0] <= bist_compare && read_word[0] != bist_compare_expect;
      bist_fail[1] <= bist_compare && read_word[1] != bist_compare_expect;
    end
  end

  mus_clock_gate u_expect_gate (
    .clk        (clk),
    .enable     (bist_read),
    .test_enable(scan_en),
    .gated_clk  (expect_clock)
  );

  always_ff @(posedge expect_clock) begin
    bist_expect <= bist_cmd_din;
  end

  mus_clock_gate u_compare_gate (
    .clk        (clk),
    .enable     (bist_check),
    .test_enable(scan_en),
    .gated_clk  (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    bist_compare_expect <= bist_expect;
  end

  // idle
  assign idle = !sweeping && host_valid == 4'd0 && gq_count == 4'd0 && !clear_full && done_full == 2'd0
                && !lookup_announced && !lookup_start && !start_drain
                && !read_lookup && !read_host && !read_relocate && !read_clear && !read_drain
                && !compare_lookup && !compare_host && !compare_relocate && !compare_clear && !compare_drain;

  // assertions
  a_lookup_slot : assert property (@(posedge clk) disable iff (!rst_n) !lookup_start || (!compare_writes && !sweeping));
  a_lookup_sweep : assert property (@(posedge clk) disable iff (!rst_n) !lk_valid || !sweeping);
  a_drain_ready : assert property (@(posedge clk) disable iff (!rst_n) !dr_valid || dr_ready);
  a_credit : assert property (@(posedge clk) disable iff (!rst_n) !chk_credit_return || check_credits != 2'd2);
  a_bist_quiet : assert property (@(posedge clk) disable iff (!rst_n) !(bist_mode || mem_hold) || macro_men == 2'd0);

endmodule
