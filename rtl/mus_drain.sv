module mus_drain #(parameter int NUM_BANKS = 4) (
  input  logic clk,
  input  logic rst_n,
  output logic [NUM_BANKS-1:0] dr_ready,
  input  logic [NUM_BANKS-1:0] dr_valid,
  input  logic [NUM_BANKS-1:0][7:0] dr_set,
  input  logic [NUM_BANKS-1:0][1:0] dr_way_valid,
  input  logic [NUM_BANKS-1:0][1:0][19:0] dr_tag,
  input  logic [NUM_BANKS-1:0][1:0][31:0] dr_ppn,
  input  logic [NUM_BANKS-1:0] dr_wait,
  input  logic [NUM_BANKS-1:0] dr_pass,
  output logic [NUM_BANKS-1:0] clr_valid,
  input  logic [NUM_BANKS-1:0] clr_ready,
  output logic [7:0] clr_set,
  output logic [1:0] clr_way_mask,
  output logic [1:0][19:0] clr_tag,
  output logic [1:0][31:0] clr_ppn,
  input  logic [NUM_BANKS-1:0] hw_valid,
  input  logic [NUM_BANKS-1:0][27:0] hw_lpn,
  input  logic [NUM_BANKS-1:0] chk_push_valid,
  input  logic [NUM_BANKS-1:0][27:0] chk_lpn,
  input  logic [NUM_BANKS-1:0][31:0] chk_expected,
  input  logic [NUM_BANKS-1:0][31:0] chk_new,
  input  logic [NUM_BANKS-1:0][15:0] chk_seq,
  output logic [NUM_BANKS-1:0] chk_credit_return,
  output logic done_valid,
  input  logic done_ready,
  output logic [27:0] done_lpn,
  output logic [31:0] done_ppn,
  output logic [1:0] done_status,
  output logic [15:0] seg_valid,
  output logic [15:0][19:0] seg_tag,
  output logic [3:0] op_valid,
  input  logic [3:0] op_ready,
  output logic [3:0][8:0] op_address,
  output logic [3:0] op_half,
  output logic [3:0] op_check,
  output logic [3:0][31:0] op_new,
  output logic [31:0] check_new,
  output logic [31:0] check_expected,
  output logic chk_cancel,
  input  logic chk_match,
  output logic ld_req_valid,
  input  logic ld_req_ready,
  output logic [19:0] ld_req_seg,
  output logic [3:0] ld_req_slot,
  output logic wb_req_valid,
  input  logic wb_req_ready,
  output logic [19:0] wb_req_seg,
  output logic [3:0] wb_req_slot,
  input  logic ld_done_valid,
  input  logic [3:0] ld_done_slot,
  input  logic wb_done_valid,
  input  logic [3:0] wb_done_slot,
  input  logic cfg_clean,
  input  logic tag_clear,
  output logic idle
);

  import mus_pkg::*;

  localparam int BANK_W = NUM_BANKS > 4 ? 3 : 2;
  localparam int SOURCES = 2 * NUM_BANKS;
  localparam int MACROS = CACHE_MACROS;

  localparam logic [1:0] SLOT_INVALID = 2'd0;
  localparam logic [1:0] SLOT_LOADING = 2'd1;
  localparam logic [1:0] SLOT_VALID = 2'd2;
  localparam logic [1:0] SLOT_EVICTING = 2'd3;

  // lowest request at or above the pointer, else the lowest request
  function automatic logic [15:0] rotate_first(input logic [15:0] request, input logic [3:0] pointer);
    logic [15:0] upper;
    upper = request & ({16{1'b1}} << pointer);
    if (upper != '0) begin
      rotate_first = upper & (~upper + 16'd1);
    end else begin
      rotate_first = request & (~request + 16'd1);
    end
  endfunction

  function automatic logic [15:0] lowest_first(input logic [15:0] request);
    lowest_first = request & (~request + 16'd1);
  endfunction

  function automatic logic [3:0] onehot_index(input logic [15:0] onehot);
    onehot_index = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        onehot_index = onehot_index | 4'(i);
      end
    end
  endfunction

  // set buffers
  logic [NUM_BANKS-1:0] set_valid_q;
  logic [NUM_BANKS-1:0][SET_W-1:0] set_index_q;
  logic [NUM_BANKS-1:0] set_wait_q;
  logic [NUM_BANKS-1:0] set_known_q;
  logic [NUM_BANKS-1:0][1:0] set_way_valid_q;
  logic [NUM_BANKS-1:0][1:0][TAG_W-1:0] set_tag_q;
  logic [NUM_BANKS-1:0][1:0][PPN_W-1:0] set_ppn_q;
  logic [NUM_BANKS-1:0][1:0][NUM_SLOTS-1:0] set_equal_q;
  logic [NUM_BANKS-1:0][1:0] set_issued_q;
  logic [NUM_BANKS-1:0][1:0] set_merged_q;
  logic [NUM_BANKS-1:0][1:0] set_skipped_q;
  logic [NUM_BANKS-1:0][1:0] set_parked_q;
  logic [NUM_BANKS-1:0][1:0] set_claimed_q;
  logic [NUM_BANKS-1:0][1:0] set_hit_q;
  logic [NUM_BANKS-1:0][1:0][1:0] set_macro_q;
  logic [NUM_BANKS-1:0][1:0][SLOT_W-1:0] set_slot_q;

  // check queue, a pool of two entries a bank
  logic [NUM_BANKS-1:0][1:0] check_valid_q;
  logic [NUM_BANKS-1:0][1:0][LPN_W-1:0] check_lpn_q;
  logic [NUM_BANKS-1:0][1:0][PPN_W-1:0] check_expected_q;
  logic [NUM_BANKS-1:0][1:0][PPN_W-1:0] check_new_q;
  logic [NUM_BANKS-1:0][1:0][NUM_SLOTS-1:0] check_equal_q;
  logic [NUM_BANKS-1:0][1:0] check_known_q;
  logic [NUM_BANKS-1:0][1:0] check_younger_q;
  logic [NUM_BANKS-1:0][1:0] check_after_q;
  logic [NUM_BANKS-1:0][1:0] check_stale_q;
  logic [NUM_BANKS-1:0][1:0] check_resolved_q;
  logic [NUM_BANKS-1:0][1:0] check_commit_q;
  logic [NUM_BANKS-1:0][1:0] check_parked_q;
  logic [NUM_BANKS-1:0][1:0] check_claimed_q;
  logic [NUM_BANKS-1:0] check_flight_q;
  logic [NUM_BANKS-1:0] check_flight_entry_q;
  logic [NUM_BANKS-1:0][1:0] check_hit_q;
  logic [NUM_BANKS-1:0][1:0][SLOT_W-1:0] check_slot_q;

  logic settle_q;

  // miss register
  logic miss_valid_q;
  logic miss_check_q;
  logic miss_any_tier_q;
  logic [BANK_W-1:0] miss_bank_q;
  logic miss_index_q;
  logic [TAG_W-1:0] miss_tag_q;
  logic [NUM_SLOTS-1:0] miss_equal_q;

  // operation registers and check stages
  logic [MACROS-1:0] op_valid_q;
  logic [MACROS-1:0] op_check_q;
  logic [MACROS-1:0][BANK_W-1:0] op_bank_q;
  logic [MACROS-1:0] op_way_q;
  logic [MACROS-1:0][SLOT_W-1:0] op_slot_q;
  logic [MACROS-1:0][WORD_W-3:0] op_row_q;
  logic [MACROS-1:0] op_half_q;
  logic read_valid_q;
  logic [BANK_W-1:0] read_bank_q;
  logic read_entry_q;
  logic [SLOT_W-1:0] read_slot_q;
  logic compare_valid_q;
  logic [BANK_W-1:0] compare_bank_q;
  logic compare_entry_q;
  logic [SLOT_W-1:0] compare_slot_q;
  logic [PPN_W-1:0] compare_new_q;
  logic [PPN_W-1:0] compare_expected_q;
  logic compare_cancel_q;
  logic [MACROS-1:0] merge_write;
  logic [MACROS-1:0] check_start;

  assign merge_write = op_valid_q & op_ready & ~op_check_q;
  assign check_start = op_valid_q & op_ready & op_check_q;

  // segment slots
  logic [NUM_SLOTS-1:0][1:0] slot_state_q;
  logic [NUM_SLOTS-1:0][TAG_W-1:0] slot_tag_q;
  logic [NUM_SLOTS-1:0] slot_dirty_q;
  logic [NUM_SLOTS-1:0] slot_clean_q;
  logic [NUM_SLOTS-1:0] slot_writeback_q;
  logic [NUM_SLOTS-1:0] slot_load_sent_q;
  logic [NUM_SLOTS-1:0] slot_fresh_q;
  logic [NUM_SLOTS-1:0][1:0] slot_rounds_q;
  logic [NUM_BANKS-1:0] round_passed_q;
  logic round_end;
  logic [SLOT_W-1:0] victim_pointer_q;
  logic [2:0] quiet_count_q;
  logic hidden_q;

  // completion, clear and pointer registers
  logic [NUM_BANKS-1:0] clr_valid_q;
  logic [3:0] clr_pointer_q;
  logic done_valid_q;
  logic [BANK_W-1:0] done_bank_q;
  logic [3:0] done_pointer_q;
  logic [3:0] pick_pointer_q;
  logic [3:0] classify_pointer_q;
  logic [1:0] check_passed_q;

  logic ld_valid_q;
  logic [SLOT_W-1:0] ld_slot_q;
  logic wb_valid_q;
  logic [SLOT_W-1:0] wb_slot_q;

  // A round ends when every bank has given dr_pass since it began. Three round ends after a load give every
  // bank two pulses after it, which is one full pass of its scan.
  assign round_end = (round_passed_q | dr_pass) == '1;

  // slot decode
  logic [NUM_SLOTS-1:0] slot_is_valid;
  logic [NUM_SLOTS-1:0] slot_is_loading;
  logic [NUM_SLOTS-1:0] slot_is_evicting;
  logic [NUM_SLOTS-1:0] slot_present;
  logic [NUM_SLOTS-1:0] slot_moving;
  logic [NUM_SLOTS-1:0] slot_busy;
  logic [NUM_SLOTS-1:0] slot_swept;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_is_valid[s] = slot_state_q[s] == SLOT_VALID;
      slot_is_loading[s] = slot_state_q[s] == SLOT_LOADING;
      slot_is_evicting[s] = slot_state_q[s] == SLOT_EVICTING;
      slot_present[s] = slot_state_q[s] != SLOT_INVALID;
      slot_moving[s] = slot_is_loading[s] || slot_is_evicting[s];
      slot_busy[s] = (read_valid_q && read_slot_q == 4'(s)) || (compare_valid_q && compare_slot_q == 4'(s));
      for (int m = 0; m < MACROS; m++) begin
        slot_busy[s] = slot_busy[s] || (op_valid_q[m] && op_slot_q[m] == 4'(s));
      end
      slot_swept[s] = slot_rounds_q[s] == 2'd3;
    end
  end

  // host writes to the LPN of a check entry
  logic [NUM_BANKS-1:0][1:0] check_written;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int e = 0; e < 2; e++) begin
        check_written[b][e] = check_valid_q[b][e] && hw_valid[b] && hw_lpn[b] == check_lpn_q[b][e];
      end
    end
  end

  // entry status from the equality vectors
  logic [NUM_BANKS-1:0][1:0] way_open;
  logic [NUM_BANKS-1:0][1:0] way_hit;
  logic [NUM_BANKS-1:0][1:0] way_moving;
  logic [NUM_BANKS-1:0][1:0] way_absent;
  logic [NUM_BANKS-1:0][1:0] way_may_skip;
  logic [NUM_BANKS-1:0][1:0][SLOT_W-1:0] way_slot;
  logic [NUM_BANKS-1:0][1:0][SET_W-1:0] way_low;
  logic [NUM_BANKS-1:0][1:0] way_ready;
  logic [NUM_BANKS-1:0][1:0] way_skip;
  logic [NUM_BANKS-1:0][1:0] way_candidate;
  logic [NUM_BANKS-1:0][1:0] way_partner_merges;
  logic [NUM_BANKS-1:0][1:0] entry_open;
  logic [NUM_BANKS-1:0][1:0] entry_hit;
  logic [NUM_BANKS-1:0][1:0] entry_absent;
  logic [NUM_BANKS-1:0][1:0][SLOT_W-1:0] entry_slot;
  logic [NUM_BANKS-1:0][1:0] entry_ready;
  logic [NUM_BANKS-1:0][1:0] entry_candidate;
  logic [NUM_BANKS-1:0] entry_choice;
  logic [NUM_BANKS-1:0] merge_request;
  logic [NUM_BANKS-1:0] check_request;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int w = 0; w < 2; w++) begin
        way_open[b][w] = set_valid_q[b] && set_known_q[b] && set_way_valid_q[b][w]
                      && !set_issued_q[b][w] && !set_skipped_q[b][w] && !set_claimed_q[b][w];
        way_hit[b][w] = (set_equal_q[b][w] & slot_is_valid) != '0;
        way_moving[b][w] = (set_equal_q[b][w] & slot_moving) != '0;
        way_absent[b][w] = !way_hit[b][w] && !way_moving[b][w];
        way_may_skip[b][w] = !set_wait_q[b] || set_merged_q[b][!w];
        way_slot[b][w] = set_slot_q[b][w];
        way_low[b][w] = set_index_q[b] ^ tag_fold(set_tag_q[b][w]);
        way_ready[b][w] = way_open[b][w] && set_hit_q[b][w] && !op_valid_q[set_macro_q[b][w]];
        way_partner_merges[b][w] = set_way_valid_q[b][!w] && ((set_equal_q[b][!w] & slot_present) != '0 || set_merged_q[b][!w]);

        // a waiting set releases its other ways once one has merged, and asks for no load
        // while a way can merge without one, because its wait holds every bank's host stream
        way_skip[b][w] = way_open[b][w] && way_may_skip[b][w] && (way_moving[b][w] || (set_wait_q[b] && !way_hit[b][w]));
        way_candidate[b][w] = way_open[b][w] && way_absent[b][w] && !set_parked_q[b][w]
                           && !(set_wait_q[b] && way_partner_merges[b][w]);
      end
      merge_request[b] = way_ready[b] != 2'b00;
      for (int e = 0; e < 2; e++) begin
        entry_open[b][e] = check_valid_q[b][e] && check_known_q[b][e] && !check_stale_q[b][e]
                        && !check_resolved_q[b][e] && !check_claimed_q[b][e];
        entry_hit[b][e] = (check_equal_q[b][e] & slot_is_valid) != '0;
        entry_absent[b][e] = (check_equal_q[b][e] & slot_present) == '0;
        entry_slot[b][e] = check_slot_q[b][e];
        entry_ready[b][e] = entry_open[b][e] && check_hit_q[b][e] && !check_after_q[b][e] && !check_flight_q[b]
                         && !op_valid_q[check_lpn_q[b][e][2:1]];
        entry_candidate[b][e] = entry_open[b][e] && entry_absent[b][e] && !check_parked_q[b][e]
                             && !(check_flight_q[b] && check_flight_entry_q[b] == 1'(e));
      end
      // the older of two ready entries first
      entry_choice[b] = entry_ready[b][1] && (!entry_ready[b][0] || check_younger_q[b][0]);
      check_request[b] = entry_ready[b] != 2'b00;
    end
  end

  // pick
  logic [15:0] merge_picks;
  logic [15:0] check_picks;
  logic [15:0] pick_requests;
  logic merges_first;
  logic [15:0] pick_grant;
  logic pick;

  always_comb begin
    merge_picks = '0;
    check_picks = '0;
    if (!miss_valid_q && !settle_q) begin
      merge_picks[NUM_BANKS-1:0] = merge_request;
      check_picks[SOURCES-1:NUM_BANKS] = check_request;
    end
  end

  // Sets go first, because a host update may wait for one, but a check passed over three times goes next.
  assign pick_requests = merge_picks | check_picks;
  assign merges_first = merge_picks != '0 && !(check_passed_q == 2'd3 && check_picks != '0);
  assign pick_grant = rotate_first(merges_first ? merge_picks : check_picks, pick_pointer_q);
  assign pick = pick_requests != '0;

  // one lane for each way
  logic pick_check;
  logic [BANK_W-1:0] pick_bank;
  logic pick_stay;
  logic [1:0] lane_issue;
  logic [1:0] lane_way;
  logic [1:0][SLOT_W-1:0] lane_slot;
  logic [1:0][SET_W-1:0] lane_low;

  always_comb begin
    pick_check = 1'b0;
    pick_bank = '0;
    pick_stay = 1'b0;
    lane_issue = 2'b00;
    lane_way = 2'b10;
    lane_slot = '0;
    lane_low = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (pick_grant[b]) begin
        pick_bank = BANK_W'(b);
        lane_issue[0] = way_ready[b][0];
        lane_issue[1] = way_ready[b][1] && !(way_ready[b][0] && set_macro_q[b][0] == set_macro_q[b][1]);
        pick_stay = way_ready[b][1] && !lane_issue[1];
        lane_slot = way_slot[b];
        lane_low = way_low[b];
      end
      if (pick_grant[NUM_BANKS + b]) begin
        pick_check = 1'b1;
        pick_bank = BANK_W'(b);
        lane_issue[0] = 1'b1;
        lane_way[0] = entry_choice[b];
        lane_slot[0] = entry_slot[b][entry_choice[b]];
        lane_low[0] = check_lpn_q[b][entry_choice[b]][SET_W-1:0];
      end
    end
  end

  // classifier, select stage
  // The select stage registers one source a cycle, and the compare stage compares its tags with the slot
  // tags in the next cycle. The compare stage holds while the miss register decides, because a replacement
  // then rewrites a slot tag.
  logic [NUM_BANKS-1:0] set_unknown;
  logic [NUM_BANKS-1:0] check_unknown;
  logic [NUM_BANKS-1:0] check_unknown_entry;
  logic [15:0] select_requests;
  logic [15:0] select_grant;
  logic select;
  logic select_entry;
  logic classify_valid_q;
  logic [SOURCES-1:0] classify_source_q;
  logic classify_entry_q;
  logic classify;

  assign classify = classify_valid_q && !miss_valid_q;

  always_comb begin
    select_requests = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      set_unknown[b] = set_valid_q[b] && !set_known_q[b];
      check_unknown_entry[b] = !(check_valid_q[b][0] && !check_known_q[b][0]);
      check_unknown[b] = (check_valid_q[b] & ~check_known_q[b]) != 2'b00;
      select_requests[b] = set_unknown[b] && !(classify_valid_q && classify_source_q[b]);
      select_requests[NUM_BANKS + b] = check_unknown[b] && !(classify_valid_q && classify_source_q[NUM_BANKS + b]);
    end
  end

  assign select_grant = rotate_first(select_requests, classify_pointer_q);

  always_comb begin
    select_entry = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (select_grant[NUM_BANKS + b]) begin
        select_entry = check_unknown_entry[b];
      end
    end
  end
  assign select = select_requests != '0 && (!classify_valid_q || classify);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      classify_valid_q <= 1'b0;
    end else if (select) begin
      classify_valid_q <= 1'b1;
    end else if (classify) begin
      classify_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      classify_source_q <= select_grant[SOURCES-1:0];
      classify_entry_q <= select_entry;
    end
  end

  // classifier, compare stage
  logic [1:0][TAG_W-1:0] classify_tag;
  logic [1:0][NUM_SLOTS-1:0] classify_equal;

  always_comb begin
    classify_tag = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (classify_source_q[b]) begin
        classify_tag = set_tag_q[b];
      end
      if (classify_source_q[NUM_BANKS + b]) begin
        classify_tag[0] = check_lpn_q[b][classify_entry_q][LPN_W-1:SET_W];
      end
    end
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        classify_equal[l][s] = slot_tag_q[s] == classify_tag[l];
      end
    end
  end

  // miss choice, check entries first, then ways of waiting sets, then other ways
  logic [15:0] check_candidates;
  logic [15:0] wait_candidates;
  logic [15:0] way_candidates;
  logic [15:0] miss_choice;
  logic miss_take;
  logic miss_take_check;
  logic [BANK_W-1:0] miss_take_bank;
  logic miss_take_index;
  logic miss_take_any_tier;
  logic [TAG_W-1:0] miss_take_tag;
  logic [NUM_SLOTS-1:0] miss_take_equal;

  always_comb begin
    check_candidates = '0;
    wait_candidates = '0;
    way_candidates = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < 2; i++) begin
        check_candidates[2*b + i] = entry_candidate[b][i];
        wait_candidates[2*b + i] = way_candidate[b][i] && !way_may_skip[b][i];
        way_candidates[2*b + i] = way_candidate[b][i] && way_may_skip[b][i];
      end
    end
    miss_take_check = check_candidates != '0;
    miss_take_any_tier = miss_take_check || wait_candidates != '0;
    if (miss_take_check) begin
      miss_choice = lowest_first(check_candidates);
    end else if (wait_candidates != '0) begin
      miss_choice = lowest_first(wait_candidates);
    end else begin
      miss_choice = lowest_first(way_candidates);
    end
    miss_take = !miss_valid_q && !tag_clear && (check_candidates | wait_candidates | way_candidates) != '0;
    miss_take_bank = BANK_W'(onehot_index(miss_choice) >> 1);
    miss_take_index = onehot_index(miss_choice)[0];
    miss_take_tag = '0;
    miss_take_equal = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < 2; i++) begin
        if (miss_choice[2*b + i]) begin
          if (miss_take_check) begin
            miss_take_tag = miss_take_tag | check_lpn_q[b][i][LPN_W-1:SET_W];
            miss_take_equal = miss_take_equal | check_equal_q[b][i];
          end else begin
            miss_take_tag = miss_take_tag | set_tag_q[b][i];
            miss_take_equal = miss_take_equal | set_equal_q[b][i];
          end
        end
      end
    end
  end

  // miss decision
  logic [NUM_SLOTS-1:0] tag_match;
  logic absent;
  logic replace;
  logic park;

  assign tag_match = miss_equal_q & slot_present;
  assign absent = tag_match == '0;

  // victim choice
  // The round-robin choice of the swept tiers and of the others is registered in the cycle the miss register
  // is loaded. M takes the first that had a slot and drops it if a pick or write-back request of that cycle
  // has taken it.
  // A slot whose load has completed but has had no operation yet is taken only when no dirty slot could
  // follow, because the sources that asked for it would otherwise lose it and load it again. A skipped
  // way of a set takes only a free or swept slot, so it never evicts entries that the scan has not passed.
  logic any_evicting;
  logic parked_any;
  logic [15:0] victim_free;
  logic [15:0] victim_swept_clean;
  logic [15:0] victim_swept_dirty;
  logic [15:0] victim_clean;
  logic [15:0] victim_dirty;
  logic [15:0] victim_fresh;
  logic [15:0] dirty_held;
  logic [15:0] swept_tier;
  logic swept_tier_dirty;
  logic [15:0] other_tier;
  logic other_tier_dirty;
  logic [15:0] swept_victim_q;
  logic swept_dirty_q;
  logic [15:0] other_victim_q;
  logic other_dirty_q;
  logic load_ahead_q;
  logic [15:0] victim_tier;
  logic victim_tier_dirty;
  logic [15:0] victim;
  logic victim_found;
  logic event_pending;

  assign any_evicting = slot_is_evicting != '0;
  assign parked_any = check_parked_q != '0 || set_parked_q != '0;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      victim_free[s] = slot_state_q[s] == SLOT_INVALID;
      victim_clean[s] = slot_is_valid[s] && !slot_dirty_q[s] && !slot_fresh_q[s] && !slot_busy[s] && !slot_writeback_q[s];
      victim_fresh[s] = slot_is_valid[s] && !slot_dirty_q[s] && slot_fresh_q[s] && !slot_busy[s] && !slot_writeback_q[s];
      dirty_held[s] = slot_is_valid[s] && slot_dirty_q[s] && !slot_writeback_q[s];
      victim_dirty[s] = dirty_held[s] && !slot_busy[s] && !any_evicting;
      victim_swept_clean[s] = victim_clean[s] && slot_swept[s];
      victim_swept_dirty[s] = victim_dirty[s] && !slot_fresh_q[s] && slot_swept[s];
    end
    swept_tier_dirty = 1'b0;
    if (victim_free != '0) begin
      swept_tier = victim_free;
    end else if (victim_swept_clean != '0) begin
      swept_tier = victim_swept_clean;
    end else begin
      swept_tier = victim_swept_dirty;
      swept_tier_dirty = 1'b1;
    end
    other_tier_dirty = 1'b0;
    if (victim_clean != '0) begin
      other_tier = victim_clean;
    end else if (dirty_held != '0) begin
      other_tier = victim_dirty;
      other_tier_dirty = 1'b1;
    end else begin
      other_tier = victim_fresh;
    end
  end

  // loads ahead for skipped ways stop at three outstanding, or while a check entry or waiting set is parked,
  // so a load that a relocation or host update needs queues behind three at most
  always_ff @(posedge clk) begin
    swept_victim_q <= rotate_first(swept_tier, victim_pointer_q);
    swept_dirty_q <= swept_tier_dirty;
    other_victim_q <= rotate_first(other_tier, victim_pointer_q);
    other_dirty_q <= other_tier_dirty;
    load_ahead_q <= $countones(slot_is_loading) < 3 && !parked_any;
  end

  always_comb begin
    victim_tier_dirty = swept_dirty_q;
    if (swept_victim_q != '0) begin
      victim_tier = miss_any_tier_q || load_ahead_q ? swept_victim_q : '0;
    end else begin
      victim_tier = miss_any_tier_q ? other_victim_q : '0;
      victim_tier_dirty = other_dirty_q;
    end
  end

  assign victim = victim_tier & ~slot_busy & ~slot_writeback_q;
  assign victim_found = victim != '0;
  assign replace = miss_valid_q && absent && victim_found;
  // A source with no victim waits for the next load or write-back to finish, unless only busy slots held it up.
  assign event_pending = slot_is_loading != '0 || slot_is_evicting != '0 || slot_writeback_q != '0;
  assign park = miss_valid_q && absent && (victim_found ? victim_tier_dirty : event_pending);

  // new tag of a replaced slot
  // Its bit is cleared in every vector, which is exact for every entry that was present before, and every
  // entry with an absent way is classified again, which finds the entries of the new tag.
  logic retag;
  logic [SLOT_W-1:0] retag_slot;
  logic [NUM_BANKS-1:0] set_reclassify;
  logic [NUM_BANKS-1:0][1:0] check_reclassify;

  assign retag = replace && !victim_tier_dirty;
  assign retag_slot = onehot_index(victim);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      set_reclassify[b] = retag && (way_absent[b] & set_way_valid_q[b]) != 2'b00;
      for (int e = 0; e < 2; e++) begin
        check_reclassify[b][e] = retag && entry_absent[b][e];
      end
    end
  end

  // load and write-back requests
  logic [15:0] load_candidates;
  logic [15:0] writeback_candidates;
  logic [15:0] load_pick;
  logic [15:0] writeback_pick;
  logic load_start;
  logic writeback_start;
  logic ld_accept;
  logic wb_accept;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      load_candidates[s] = slot_is_loading[s] && !slot_load_sent_q[s];
      writeback_candidates[s] = !slot_writeback_q[s] && (slot_is_evicting[s] || (slot_is_valid[s] && slot_clean_q[s]));
    end
  end

  assign load_pick = lowest_first(load_candidates);
  assign writeback_pick = lowest_first(writeback_candidates);
  // one start a cycle, so that both registers share the tag multiplexer
  assign writeback_start = !wb_valid_q && writeback_candidates != '0;
  assign load_start = !ld_valid_q && load_candidates != '0 && quiet_count_q == 3'd7 && !hidden_q && !writeback_start;
  assign ld_accept = ld_valid_q && ld_req_ready;
  assign wb_accept = wb_valid_q && wb_req_ready;

  // slot next state
  logic [NUM_SLOTS-1:0][1:0] slot_state_next;
  logic [NUM_SLOTS-1:0] slot_dirty_next;
  logic [NUM_SLOTS-1:0] slot_clean_next;
  logic [NUM_SLOTS-1:0] slot_writeback_next;
  logic [NUM_SLOTS-1:0] slot_load_sent_next;
  logic [NUM_SLOTS-1:0] slot_fresh_next;
  logic [NUM_SLOTS-1:0] slot_hidden;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_state_next[s] = slot_state_q[s];
      slot_dirty_next[s] = slot_dirty_q[s];
      slot_clean_next[s] = slot_clean_q[s];
      slot_writeback_next[s] = slot_writeback_q[s];
      slot_load_sent_next[s] = slot_load_sent_q[s];
      slot_fresh_next[s] = slot_fresh_q[s];

      if (replace && victim[s]) begin
        slot_state_next[s] = victim_tier_dirty ? SLOT_EVICTING : SLOT_LOADING;
        slot_load_sent_next[s] = 1'b0;
        slot_fresh_next[s] = 1'b0;
      end

      if (ld_done_valid && ld_done_slot == 4'(s)) begin
        slot_state_next[s] = SLOT_VALID;
        slot_fresh_next[s] = 1'b1;
      end

      for (int l = 0; l < 2; l++) begin
        if (pick && lane_issue[l] && lane_slot[l] == 4'(s)) begin
          slot_fresh_next[s] = 1'b0;
        end
      end

      if (wb_done_valid && wb_done_slot == 4'(s)) begin
        slot_writeback_next[s] = 1'b0;
        if (slot_is_evicting[s]) begin
          slot_state_next[s] = SLOT_INVALID;
        end
      end

      if (load_start && load_pick[s]) begin
        slot_load_sent_next[s] = 1'b1;
      end

      if (writeback_start && writeback_pick[s]) begin
        slot_writeback_next[s] = 1'b1;
        slot_clean_next[s] = 1'b0;
      end

      if (cfg_clean && slot_is_valid[s] && slot_dirty_q[s]) begin
        slot_clean_next[s] = 1'b1;
      end

      if (wb_accept && wb_slot_q == 4'(s)) begin
        slot_dirty_next[s] = 1'b0;
      end

      for (int m = 0; m < MACROS; m++) begin
        if (merge_write[m] && op_slot_q[m] == 4'(s)) begin
          slot_dirty_next[s] = 1'b1;
        end
      end
      if (compare_valid_q && chk_match && compare_slot_q == 4'(s)) begin
        slot_dirty_next[s] = 1'b1;
      end

      if (tag_clear) begin
        slot_state_next[s] = SLOT_INVALID;
        slot_dirty_next[s] = 1'b0;
        slot_clean_next[s] = 1'b0;
        slot_writeback_next[s] = 1'b0;
        slot_load_sent_next[s] = 1'b0;
        slot_fresh_next[s] = 1'b0;
      end

      slot_hidden[s] = slot_state_q[s][1] && !slot_state_next[s][1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state_q <= '0;
      slot_dirty_q <= '0;
      slot_clean_q <= '0;
      slot_writeback_q <= '0;
      slot_load_sent_q <= '0;
      slot_fresh_q <= '0;
      slot_rounds_q <= '0;
      round_passed_q <= '0;
      victim_pointer_q <= '0;
      quiet_count_q <= '0;
      hidden_q <= 1'b0;
    end else begin
      slot_state_q <= slot_state_next;
      slot_dirty_q <= slot_dirty_next;
      slot_clean_q <= slot_clean_next;
      slot_writeback_q <= slot_writeback_next;
      slot_load_sent_q <= slot_load_sent_next;
      slot_fresh_q <= slot_fresh_next;
      round_passed_q <= round_end ? '0 : round_passed_q | dr_pass;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (ld_done_valid && ld_done_slot == 4'(s)) begin
          slot_rounds_q[s] <= 2'd0;
        end else if (round_end && slot_rounds_q[s] != 2'd3) begin
          slot_rounds_q[s] <= slot_rounds_q[s] + 2'd1;
        end
      end
      if (replace) begin
        victim_pointer_q <= onehot_index(victim) + 4'd1;
      end
      // The count restarts a cycle after a slot leaves view, and no load starts in that cycle.
      hidden_q <= slot_hidden != '0;
      if (hidden_q) begin
        quiet_count_q <= '0;
      end else if (quiet_count_q != 3'd7) begin
        quiet_count_q <= quiet_count_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (retag && victim[s]) begin
        slot_tag_q[s] <= miss_tag_q;
      end
    end
  end

  assign seg_tag = slot_tag_q;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      seg_valid[s] = slot_state_q[s][1];
    end
  end

  // load and write-back request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid_q <= 1'b0;
      wb_valid_q <= 1'b0;
    end else begin
      if (load_start) begin
        ld_valid_q <= 1'b1;
      end else if (ld_req_ready) begin
        ld_valid_q <= 1'b0;
      end
      if (writeback_start) begin
        wb_valid_q <= 1'b1;
      end else if (wb_req_ready) begin
        wb_valid_q <= 1'b0;
      end
    end
  end

  logic [SLOT_W-1:0] request_slot;

  assign request_slot = writeback_start ? onehot_index(writeback_pick) : onehot_index(load_pick);

  always_ff @(posedge clk) begin
    if (load_start) begin
      ld_slot_q <= request_slot;
      ld_req_seg <= slot_tag_q[request_slot];
    end
    if (writeback_start) begin
      wb_slot_q <= request_slot;
      wb_req_seg <= slot_tag_q[request_slot];
    end
  end

  assign ld_req_valid = ld_valid_q;
  assign ld_req_slot = ld_slot_q;
  assign wb_req_valid = wb_valid_q;
  assign wb_req_slot = wb_slot_q;

  // hit flags and slot numbers for the pick
  // They are registered from the vectors, so the pick makes no choice in the cycle after a replacement or tag
  // clear, when a slot that was VALID may have left that state. A source's flag is cleared in its compare
  // stage, because the vector that it was registered from is the one written at the end of that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_q <= 1'b0;
    end else begin
      settle_q <= replace || tag_clear;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < 2; i++) begin
        set_hit_q[b][i] <= way_hit[b][i] && !(classify && classify_source_q[b]);
        set_slot_q[b][i] <= onehot_index(set_equal_q[b][i] & slot_is_valid);
        check_hit_q[b][i] <= entry_hit[b][i] && !(classify && classify_source_q[NUM_BANKS + b] && classify_entry_q == 1'(i));
        check_slot_q[b][i] <= onehot_index(check_equal_q[b][i] & slot_is_valid);
      end
    end
  end

  // miss register, pick and classify pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid_q <= 1'b0;
      pick_pointer_q <= '0;
      classify_pointer_q <= '0;
      check_passed_q <= '0;
    end else begin
      miss_valid_q <= miss_take;
      if (pick) begin
        pick_pointer_q <= onehot_index(pick_grant) + {3'd0, !pick_stay};
      end
      if (select) begin
        classify_pointer_q <= onehot_index(select_grant) + 4'd1;
      end
      if (pick && !merges_first) begin
        check_passed_q <= '0;
      end else if (pick && check_picks != '0 && check_passed_q != 2'd3) begin
        check_passed_q <= check_passed_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_take) begin
      miss_check_q <= miss_take_check;
      miss_any_tier_q <= miss_take_any_tier;
      miss_bank_q <= miss_take_bank;
      miss_index_q <= miss_take_index;
      miss_tag_q <= miss_take_tag;
      miss_equal_q <= miss_take_equal;
    end
  end

  // operation registers and check stages R and C
  // A register is refilled only after it has emptied, which keeps op_ready out of the pick.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= '0;
      read_valid_q <= 1'b0;
      compare_valid_q <= 1'b0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (pick && ((lane_issue[0] && lane_low[0][2:1] == 2'(m)) || (lane_issue[1] && lane_low[1][2:1] == 2'(m)))) begin
          op_valid_q[m] <= 1'b1;
        end else if (op_ready[m]) begin
          op_valid_q[m] <= 1'b0;
        end
      end
      read_valid_q <= check_start != '0;
      compare_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      for (int l = 0; l < 2; l++) begin
        if (pick && lane_issue[l] && lane_low[l][2:1] == 2'(m)) begin
          op_check_q[m] <= pick_check;
          op_bank_q[m] <= pick_bank;
          op_way_q[m] <= lane_way[l];
          op_slot_q[m] <= lane_slot[l];
          op_row_q[m] <= lane_low[l][SET_W-1:3];
          op_half_q[m] <= lane_low[l][0];
        end
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      if (check_start[m]) begin
        read_bank_q <= op_bank_q[m];
        read_entry_q <= op_way_q[m];
        read_slot_q <= op_slot_q[m];
      end
    end
    compare_bank_q <= read_bank_q;
    compare_entry_q <= read_entry_q;
    compare_slot_q <= read_slot_q;
    // C takes its data from registers loaded in R, and a broadcast in R still cancels it
    compare_new_q <= check_new_q[read_bank_q][read_entry_q];
    compare_expected_q <= check_expected_q[read_bank_q][read_entry_q];
    compare_cancel_q <= check_stale_q[read_bank_q][read_entry_q] || check_written[read_bank_q][read_entry_q];
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      op_address[m] = {op_slot_q[m], op_row_q[m]};
    end
  end

  assign op_valid = op_valid_q;
  assign op_half = op_half_q;
  assign op_check = op_check_q;

  // operation data
  // A merge takes op_new in its A cycle and a check op takes its data in its C cycle, both straight from the
  // set buffer or check entry, which is held until its clear or completion.
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      op_new[m] = set_ppn_q[op_bank_q[m]][op_way_q[m]];
    end
  end

  assign check_new = compare_new_q;
  assign check_expected = compare_expected_q;
  assign chk_cancel = compare_cancel_q;

  // set buffers, merges and clears
  logic [NUM_BANKS-1:0][1:0] merge_accept;
  logic [NUM_BANKS-1:0][1:0] way_done;
  logic [NUM_BANKS-1:0] set_complete;
  logic [NUM_BANKS-1:0] set_merges;
  logic [15:0] clr_grant;
  logic clr_start;
  logic wait_clear;
  logic miss_set;

  assign wait_clear = ld_done_valid || wb_done_valid;
  assign miss_set = miss_valid_q && !miss_check_q;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      merge_accept[b] = 2'b00;
      for (int m = 0; m < MACROS; m++) begin
        if (merge_write[m] && op_bank_q[m] == BANK_W'(b)) begin
          merge_accept[b][op_way_q[m]] = 1'b1;
        end
      end
      for (int w = 0; w < 2; w++) begin
        way_done[b][w] = !set_way_valid_q[b][w] || set_merged_q[b][w] || set_skipped_q[b][w];
      end
      set_complete[b] = set_valid_q[b] && set_known_q[b] && way_done[b] == 2'b11 && set_claimed_q[b] == 2'b00;
      set_merges[b] = set_merged_q[b] != 2'b00;
    end
  end

  assign clr_grant = rotate_first(16'(set_complete & set_merges & ~clr_valid_q), clr_pointer_q);
  assign clr_start = clr_valid_q == '0 && (set_complete & set_merges) != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid_q <= '0;
      set_known_q <= '0;
      set_issued_q <= '0;
      set_merged_q <= '0;
      set_skipped_q <= '0;
      set_parked_q <= '0;
      set_claimed_q <= '0;
      clr_valid_q <= '0;
      clr_pointer_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (classify && classify_source_q[b]) begin
          set_known_q[b] <= 1'b1;
        end
        if (set_reclassify[b]) begin
          set_known_q[b] <= 1'b0;
        end
        if (pick && pick_grant[b]) begin
          set_issued_q[b] <= set_issued_q[b] | lane_issue;
        end
        set_skipped_q[b] <= set_skipped_q[b] | way_skip[b];
        for (int w = 0; w < 2; w++) begin
          if (miss_take && !miss_take_check && miss_take_bank == BANK_W'(b) && miss_take_index == 1'(w)) begin
            set_claimed_q[b][w] <= 1'b1;
          end
          if (miss_set && miss_bank_q == BANK_W'(b) && miss_index_q == 1'(w)) begin
            set_claimed_q[b][w] <= 1'b0;
            if (!miss_any_tier_q) begin
              set_skipped_q[b][w] <= 1'b1;
            end else if (park && !wait_clear) begin
              set_parked_q[b][w] <= 1'b1;
            end
          end
        end
        if (wait_clear) begin
          set_parked_q[b] <= 2'b00;
        end
        set_merged_q[b] <= set_merged_q[b] | merge_accept[b];
        if (set_complete[b] && !set_merges[b]) begin
          set_valid_q[b] <= 1'b0;
        end
        if (clr_valid_q[b] && clr_ready[b]) begin
          clr_valid_q[b] <= 1'b0;
          set_valid_q[b] <= 1'b0;
        end
        if (clr_start && clr_grant[b]) begin
          clr_valid_q[b] <= 1'b1;
        end
        if (dr_valid[b]) begin
          set_valid_q[b] <= 1'b1;
          set_known_q[b] <= 1'b0;
          set_issued_q[b] <= 2'b00;
          set_merged_q[b] <= 2'b00;
          set_skipped_q[b] <= 2'b00;
          set_parked_q[b] <= 2'b00;
          set_claimed_q[b] <= 2'b00;
        end
      end
      if (clr_start) begin
        clr_pointer_q <= onehot_index(clr_grant) + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (dr_valid[b]) begin
        set_index_q[b] <= dr_set[b];
        set_wait_q[b] <= dr_wait[b];
        set_way_valid_q[b] <= dr_way_valid[b];
        set_tag_q[b] <= dr_tag[b];
        set_ppn_q[b] <= dr_ppn[b];
      end
      for (int w = 0; w < 2; w++) begin
        // the macro of each way is kept from the compare stage, to keep the fold out of the pick
        if (classify && classify_source_q[b]) begin
          set_macro_q[b][w] <= way_low[b][w][2:1];
        end
        if (classify && classify_source_q[b]) begin
          set_equal_q[b][w] <= classify_equal[w];
        end else if (retag) begin
          set_equal_q[b][w][retag_slot] <= 1'b0;
        end
      end
    end
  end

  // A bank can still start a drain read in the cycle of its sweep start, which would return entries from
  // before the sweep, so no set is taken in the tag clear cycle that comes with it.
  assign dr_ready = ~set_valid_q & ~{NUM_BANKS{tag_clear}};
  assign clr_valid = clr_valid_q;

  always_comb begin
    clr_set = '0;
    clr_way_mask = '0;
    clr_tag = '0;
    clr_ppn = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (clr_valid_q[b]) begin
        clr_set = set_index_q[b];
        clr_way_mask = set_merged_q[b];
        clr_tag = set_tag_q[b];
        clr_ppn = set_ppn_q[b];
      end
    end
  end

  // check queue and completions
  logic [NUM_BANKS-1:0] check_result;
  logic [NUM_BANKS-1:0][1:0] entry_complete;
  logic [NUM_BANKS-1:0] complete_entry;
  logic [NUM_BANKS-1:0] check_complete;
  logic [NUM_BANKS-1:0][1:0] entry_leave;
  logic [NUM_BANKS-1:0] push_entry;
  logic [15:0] done_grant;
  logic done_start;
  logic done_accept;
  logic miss_check;

  assign miss_check = miss_valid_q && miss_check_q;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_result[b] = compare_valid_q && compare_bank_q == BANK_W'(b);
      for (int e = 0; e < 2; e++) begin
        entry_complete[b][e] = check_valid_q[b][e]
                            && (check_resolved_q[b][e]
                                || (check_result[b] && compare_entry_q == 1'(e))
                                || (check_stale_q[b][e] && !check_claimed_q[b][e]
                                    && !(check_flight_q[b] && check_flight_entry_q[b] == 1'(e))));
      end
      complete_entry[b] = entry_complete[b][1] && (!entry_complete[b][0] || check_younger_q[b][0]);
      check_complete[b] = entry_complete[b] != 2'b00;
      push_entry[b] = check_valid_q[b][0];
    end
  end

  assign done_grant = rotate_first(16'(check_complete), done_pointer_q);
  assign done_accept = done_valid_q && done_ready;
  assign done_start = (!done_valid_q || done_ready) && check_complete != '0;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int e = 0; e < 2; e++) begin
        entry_leave[b][e] = done_start && done_grant[b] && complete_entry[b] == 1'(e);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid_q <= '0;
      check_known_q <= '0;
      check_younger_q <= '0;
      check_after_q <= '0;
      check_stale_q <= '0;
      check_resolved_q <= '0;
      check_commit_q <= '0;
      check_parked_q <= '0;
      check_claimed_q <= '0;
      check_flight_q <= '0;
      check_flight_entry_q <= '0;
      done_valid_q <= 1'b0;
      done_pointer_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int e = 0; e < 2; e++) begin
          if (check_written[b][e]) begin
            check_stale_q[b][e] <= 1'b1;
          end
          if (classify && classify_source_q[NUM_BANKS + b] && classify_entry_q == 1'(e)) begin
            check_known_q[b][e] <= 1'b1;
          end
          if (check_reclassify[b][e]) begin
            check_known_q[b][e] <= 1'b0;
          end
          if (miss_take && miss_take_check && miss_take_bank == BANK_W'(b) && miss_take_index == 1'(e)) begin
            check_claimed_q[b][e] <= 1'b1;
          end
          if (miss_check && miss_bank_q == BANK_W'(b) && miss_index_q == 1'(e)) begin
            check_claimed_q[b][e] <= 1'b0;
            if (park && !wait_clear) begin
              check_parked_q[b][e] <= 1'b1;
            end
          end
          if (wait_clear) begin
            check_parked_q[b][e] <= 1'b0;
          end
          if (entry_leave[b][e]) begin
            check_valid_q[b][e] <= 1'b0;
            check_younger_q[b][!e] <= 1'b0;
            check_after_q[b][!e] <= 1'b0;
          end
        end
        if (pick && pick_grant[NUM_BANKS + b]) begin
          check_flight_q[b] <= 1'b1;
          check_flight_entry_q[b] <= entry_choice[b];
        end
        if (check_result[b]) begin
          check_flight_q[b] <= 1'b0;
          check_resolved_q[b][compare_entry_q] <= 1'b1;
          check_commit_q[b][compare_entry_q] <= chk_match;
        end
        if (chk_push_valid[b]) begin
          check_valid_q[b][push_entry[b]] <= 1'b1;
          check_known_q[b][push_entry[b]] <= 1'b0;
          check_stale_q[b][push_entry[b]] <= 1'b0;
          check_resolved_q[b][push_entry[b]] <= 1'b0;
          check_parked_q[b][push_entry[b]] <= 1'b0;
          check_claimed_q[b][push_entry[b]] <= 1'b0;
          check_younger_q[b][push_entry[b]] <= check_valid_q[b][!push_entry[b]] && !entry_leave[b][!push_entry[b]];
          check_after_q[b][push_entry[b]] <= check_valid_q[b][!push_entry[b]] && !entry_leave[b][!push_entry[b]]
                                          && check_lpn_q[b][!push_entry[b]] == chk_lpn[b];
        end
      end
      if (done_start) begin
        done_valid_q <= 1'b1;
        done_pointer_q <= onehot_index(done_grant) + 4'd1;
      end else if (done_ready) begin
        done_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (chk_push_valid[b]) begin
        check_lpn_q[b][push_entry[b]] <= chk_lpn[b];
        check_expected_q[b][push_entry[b]] <= chk_expected[b];
        check_new_q[b][push_entry[b]] <= chk_new[b];
      end
      for (int e = 0; e < 2; e++) begin
        if (classify && classify_source_q[NUM_BANKS + b] && classify_entry_q == 1'(e)) begin
          check_equal_q[b][e] <= classify_equal[0];
        end else if (retag) begin
          check_equal_q[b][e][retag_slot] <= 1'b0;
        end
      end
      if (done_start && done_grant[b]) begin
        done_bank_q <= BANK_W'(b);
        done_lpn <= check_lpn_q[b][complete_entry[b]];
        done_ppn <= check_new_q[b][complete_entry[b]];
        if (check_resolved_q[b][complete_entry[b]]) begin
          done_status <= check_commit_q[b][complete_entry[b]] ? DONE_COMMIT : DONE_STALE;
        end else begin
          done_status <= check_result[b] && compare_entry_q == complete_entry[b] && chk_match ? DONE_COMMIT : DONE_STALE;
        end
      end
    end
  end

  assign done_valid = done_valid_q;

  // credit back to the bank as its completion is taken
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      chk_credit_return[b] = done_accept && done_bank_q == BANK_W'(b);
    end
  end

  assign idle = set_valid_q == '0 && check_valid_q == '0 && !miss_valid_q && op_valid_q == '0 && !read_valid_q
             && !compare_valid_q && clr_valid_q == '0 && !done_valid_q && !ld_valid_q && !wb_valid_q
             && slot_is_loading == '0 && slot_is_evicting == '0 && slot_writeback_q == '0 && slot_clean_q == '0;

  // contract checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((dr_valid & set_valid_q) == '0)
        else $error("drain set arrived at a full set buffer");
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert (!(chk_push_valid[b] && check_valid_q[b] == 2'b11))
          else $error("check push from bank %0d without a free entry", b);
      end
      assert (!parked_any || event_pending)
        else $error("entry parked with no load or write-back outstanding");
      assert (!chk_match || compare_valid_q)
        else $error("check result without a check op in stage C");
      for (int l = 0; l < 2; l++) begin
        assert (!(pick && lane_issue[l]) || (slot_is_valid[lane_slot[l]] && !op_valid_q[lane_low[l][2:1]]))
          else $error("operation issued to a slot that is not valid or to a full operation register");
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        automatic int checks = 0;
        for (int m = 0; m < MACROS; m++) begin
          checks += int'(op_valid_q[m] && op_check_q[m] && op_bank_q[m] == BANK_W'(b));
          assert (!(dr_valid[b] && op_valid_q[m] && !op_check_q[m] && op_bank_q[m] == BANK_W'(b)))
            else $error("set buffer of bank %0d replaced under a waiting merge", b);
        end
        checks += int'(read_valid_q && read_bank_q == BANK_W'(b));
        checks += int'(compare_valid_q && compare_bank_q == BANK_W'(b));
        assert (checks <= 1)
          else $error("two check ops of bank %0d in flight", b);
        assert (!(set_complete[b] && !set_merges[b] && set_wait_q[b]))
          else $error("set of bank %0d that a host update waits for freed without a clear", b);
        assert (!(clr_valid_q[b] && clr_ready[b]) || (set_merged_q[b] & ~set_way_valid_q[b]) == 2'b00)
          else $error("clear of bank %0d names a way that was not drained", b);
        for (int i = 0; i < 2; i++) begin
          for (int s = 0; s < NUM_SLOTS; s++) begin
            if (slot_present[s] && set_valid_q[b] && set_known_q[b] && set_way_valid_q[b][i]) begin
              assert (set_equal_q[b][i][s] == (set_tag_q[b][i] == slot_tag_q[s]))
                else $error("tag vector of bank %0d way %0d out of date at slot %0d", b, i, s);
            end
            if (slot_present[s] && check_valid_q[b][i] && check_known_q[b][i]) begin
              assert (check_equal_q[b][i][s] == (check_lpn_q[b][i][LPN_W-1:SET_W] == slot_tag_q[s]))
                else $error("tag vector of check entry %0d of bank %0d out of date at slot %0d", i, b, s);
            end
          end
          assert (!(set_valid_q[b] && set_known_q[b] && set_way_valid_q[b][i])
                  || ((set_equal_q[b][i] & slot_present) & ((set_equal_q[b][i] & slot_present) - 16'd1)) == '0)
            else $error("segment held in two slots");
          assert (!(check_valid_q[b][i] && check_after_q[b][i] && check_flight_q[b] && check_flight_entry_q[b] == 1'(i)))
            else $error("check entry of bank %0d passed the older entry of its lpn", b);
        end
      end
    end
  end

  // load data may only follow a slot's last lookup-visible cycle by eight cycles or more
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_quiet
    assert property (@(posedge clk) disable iff (!rst_n)
      !(ld_accept && ld_req_slot == 4'(s) && ($past(seg_valid[s], 1) || $past(seg_valid[s], 2)
        || $past(seg_valid[s], 3) || $past(seg_valid[s], 4) || $past(seg_valid[s], 5)
        || $past(seg_valid[s], 6) || $past(seg_valid[s], 7) || $past(seg_valid[s], 8))))
      else $error("load of slot %0d requested within eight cycles of its lookup visibility", s);
  end

endmodule
