module mus_drain #(parameter int NUM_BANKS = 4) (
  input  logic clk,
  input  logic rst_n,
  output logic [NUM_BANKS-1:0] dr_ready,
  input  logic [NUM_BANKS-1:0] dr_valid,
  input  logic [NUM_BANKS-1:0][7:0] dr_set,
  input  logic [NUM_BANKS-1:0][1:0] dr_way_valid,
  input  logic [NUM_BANKS-1:0][1:0][19:0] dr_tag,
  input  logic [NUM_BANKS-1:0][1:0][31:0] dr_ppn,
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
  logic [NUM_BANKS-1:0][1:0] set_way_valid_q;
  logic [NUM_BANKS-1:0][1:0][TAG_W-1:0] set_tag_q;
  logic [NUM_BANKS-1:0][1:0][PPN_W-1:0] set_ppn_q;
  logic [NUM_BANKS-1:0][1:0] set_issued_q;
  logic [NUM_BANKS-1:0][1:0] set_merged_q;
  logic [NUM_BANKS-1:0][1:0] set_claimed_q;
  logic [NUM_BANKS-1:0][1:0] set_waiting_q;

  // check queue, two entries a bank
  logic [NUM_BANKS-1:0][1:0] check_valid_q;
  logic [NUM_BANKS-1:0][1:0][LPN_W-1:0] check_lpn_q;
  logic [NUM_BANKS-1:0][1:0][PPN_W-1:0] check_expected_q;
  logic [NUM_BANKS-1:0][1:0][PPN_W-1:0] check_new_q;
  logic [NUM_BANKS-1:0][1:0] check_stale_q;
  logic [NUM_BANKS-1:0][1:0] check_resolved_q;
  logic [NUM_BANKS-1:0][1:0] check_commit_q;
  logic [NUM_BANKS-1:0] check_head_q;
  logic [NUM_BANKS-1:0] check_tail_q;
  logic [NUM_BANKS-1:0] check_claimed_q;
  logic [NUM_BANKS-1:0] check_waiting_q;

  // miss register
  logic miss_valid_q;
  logic miss_check_q;
  logic [BANK_W-1:0] miss_bank_q;
  logic miss_way_q;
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
  logic [SLOT_W-1:0] read_slot_q;
  logic compare_valid_q;
  logic [BANK_W-1:0] compare_bank_q;
  logic [SLOT_W-1:0] compare_slot_q;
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
  logic [SLOT_W-1:0] victim_pointer_q;
  logic [2:0] quiet_count_q;

  // completion, clear and credit registers
  logic [NUM_BANKS-1:0] clr_valid_q;
  logic [3:0] clr_pointer_q;
  logic done_valid_q;
  logic [BANK_W-1:0] done_bank_q;
  logic [3:0] done_pointer_q;
  logic [3:0] pick_pointer_q;
  logic [1:0] check_passed_q;

  logic ld_valid_q;
  logic [SLOT_W-1:0] ld_slot_q;
  logic wb_valid_q;
  logic [SLOT_W-1:0] wb_slot_q;

  // slot decode
  logic [NUM_SLOTS-1:0] slot_is_valid;
  logic [NUM_SLOTS-1:0] slot_is_loading;
  logic [NUM_SLOTS-1:0] slot_is_evicting;
  logic [NUM_SLOTS-1:0] slot_busy;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      slot_is_valid[s] = slot_state_q[s] == SLOT_VALID;
      slot_is_loading[s] = slot_state_q[s] == SLOT_LOADING;
      slot_is_evicting[s] = slot_state_q[s] == SLOT_EVICTING;
      slot_busy[s] = (read_valid_q && read_slot_q == 4'(s)) || (compare_valid_q && compare_slot_q == 4'(s));
      for (int m = 0; m < MACROS; m++) begin
        slot_busy[s] = slot_busy[s] || (op_valid_q[m] && op_slot_q[m] == 4'(s));
      end
    end
  end

  // pick among free macros
  logic [NUM_BANKS-1:0][1:0] merge_open;
  logic [NUM_BANKS-1:0][1:0][1:0] merge_macro;
  logic [NUM_BANKS-1:0][1:0] merge_ready;
  logic [NUM_BANKS-1:0] merge_request;
  logic [NUM_BANKS-1:0] check_request;
  logic [NUM_BANKS-1:0] check_head_valid;
  logic [NUM_BANKS-1:0] check_head_stale;
  logic [NUM_BANKS-1:0] check_head_resolved;
  logic [NUM_BANKS-1:0] check_head_commit;
  logic [NUM_BANKS-1:0][LPN_W-1:0] check_head_lpn;
  logic [MACROS-1:0] op_free;
  logic [15:0] merge_picks;
  logic [15:0] check_picks;
  logic [15:0] pick_requests;
  logic merges_first;
  logic [15:0] pick_grant;
  logic pick;

  assign op_free = ~op_valid_q | op_ready;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      merge_open[b] = set_way_valid_q[b] & ~set_issued_q[b] & ~set_claimed_q[b] & ~set_waiting_q[b];
      for (int w = 0; w < 2; w++) begin
        merge_macro[b][w] = set_index_q[b][2:1] ^ tag_fold(set_tag_q[b][w])[2:1];
        merge_ready[b][w] = merge_open[b][w] && op_free[merge_macro[b][w]];
      end
      merge_request[b] = set_valid_q[b] && merge_ready[b] != 2'b00;
      check_head_valid[b] = check_valid_q[b][check_head_q[b]];
      check_head_stale[b] = check_stale_q[b][check_head_q[b]];
      check_head_resolved[b] = check_resolved_q[b][check_head_q[b]];
      check_head_commit[b] = check_commit_q[b][check_head_q[b]];
      check_head_lpn[b] = check_lpn_q[b][check_head_q[b]];
      check_request[b] = check_head_valid[b] && !check_head_stale[b] && !check_head_resolved[b]
                      && !check_claimed_q[b] && !check_waiting_q[b] && op_free[check_head_lpn[b][2:1]];
    end
    merge_picks = '0;
    check_picks = '0;
    if (!miss_valid_q) begin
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
  logic [1:0] lane_valid;
  logic [1:0][TAG_W-1:0] lane_tag;
  logic [1:0][SET_W-1:0] lane_low;

  always_comb begin
    pick_check = 1'b0;
    pick_bank = '0;
    pick_stay = 1'b0;
    lane_valid = 2'b00;
    lane_tag = '0;
    lane_low = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (pick_grant[b]) begin
        pick_bank = BANK_W'(b);
        lane_valid[0] = merge_ready[b][0];
        lane_valid[1] = merge_ready[b][1] && !(merge_ready[b][0] && merge_macro[b][0] == merge_macro[b][1]);
        pick_stay = merge_open[b][1] && !lane_valid[1];
        for (int w = 0; w < 2; w++) begin
          lane_tag[w] = set_tag_q[b][w];
          lane_low[w] = set_index_q[b] ^ tag_fold(set_tag_q[b][w]);
        end
      end
      if (pick_grant[NUM_BANKS + b]) begin
        pick_check = 1'b1;
        pick_bank = BANK_W'(b);
        lane_valid[0] = 1'b1;
        lane_tag[0] = check_head_lpn[b][LPN_W-1:SET_W];
        lane_low[0] = check_head_lpn[b][SET_W-1:0];
      end
    end
  end

  // slot lookup
  // A lane that finds no ready slot goes to the miss register with its tag compares. No pick is made while
  // it decides in the next cycle, so no tag changes in between. Of two missing lanes the second waits.
  logic [1:0][NUM_SLOTS-1:0] lane_equal;
  logic [1:0][NUM_SLOTS-1:0] lane_match;
  logic [1:0] lane_hit;
  logic [1:0][SLOT_W-1:0] lane_slot;
  logic [1:0][1:0] lane_macro;
  logic [1:0] lane_issue;
  logic [1:0] lane_miss;
  logic [NUM_SLOTS-1:0] tag_match;
  logic hit_ready;
  logic absent;
  logic replace;
  logic park;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        lane_equal[l][s] = slot_tag_q[s] == lane_tag[l];
        lane_match[l][s] = slot_state_q[s] != SLOT_INVALID && lane_equal[l][s];
      end
      lane_hit[l] = (lane_match[l] & slot_is_valid) != '0;
      lane_slot[l] = onehot_index(lane_match[l]);
      lane_macro[l] = lane_low[l][2:1];
      lane_issue[l] = pick && lane_valid[l] && lane_hit[l];
    end
    lane_miss[0] = pick && lane_valid[0] && !lane_hit[0];
    lane_miss[1] = pick && lane_valid[1] && !lane_hit[1] && !lane_miss[0];
  end

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      tag_match[s] = slot_state_q[s] != SLOT_INVALID && miss_equal_q[s];
    end
  end

  assign hit_ready = (tag_match & slot_is_valid) != '0;
  assign absent = tag_match == '0;

  // victim choice
  // A slot whose load has completed but has had no operation yet is taken only when no dirty slot could
  // follow, because the sources that asked for it would otherwise lose it and load it again.
  logic any_evicting;
  logic [15:0] victim_free;
  logic [15:0] victim_clean;
  logic [15:0] victim_dirty;
  logic [15:0] victim_fresh;
  logic [15:0] dirty_held;
  logic [15:0] victim_tier;
  logic victim_tier_dirty;
  logic [15:0] victim;
  logic victim_found;
  logic event_pending;

  assign any_evicting = slot_is_evicting != '0;

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      victim_free[s] = slot_state_q[s] == SLOT_INVALID;
      victim_clean[s] = slot_is_valid[s] && !slot_dirty_q[s] && !slot_fresh_q[s] && !slot_busy[s] && !slot_writeback_q[s];
      victim_fresh[s] = slot_is_valid[s] && !slot_dirty_q[s] && slot_fresh_q[s] && !slot_busy[s] && !slot_writeback_q[s];
      dirty_held[s] = slot_is_valid[s] && slot_dirty_q[s] && !slot_writeback_q[s];
      victim_dirty[s] = dirty_held[s] && !slot_busy[s] && !any_evicting;
    end
    victim_tier_dirty = 1'b0;
    if (victim_free != '0) begin
      victim_tier = victim_free;
    end else if (victim_clean != '0) begin
      victim_tier = victim_clean;
    end else if (dirty_held != '0) begin
      victim_tier = victim_dirty;
      victim_tier_dirty = 1'b1;
    end else begin
      victim_tier = victim_fresh;
    end
  end

  assign victim = rotate_first(victim_tier, victim_pointer_q);
  assign victim_found = victim_tier != '0;
  assign replace = miss_valid_q && absent && victim_found;
  // A source with no victim waits for the next load or write-back to finish, unless only busy slots held it up.
  assign event_pending = slot_is_loading != '0 || slot_is_evicting != '0 || slot_writeback_q != '0;
  assign park = miss_valid_q && !hit_ready && (!absent || replace || event_pending);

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
  assign load_start = !ld_valid_q && load_candidates != '0 && quiet_count_q == 3'd7 && !writeback_start;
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
        if (lane_issue[l] && lane_slot[l] == 4'(s)) begin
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
      victim_pointer_q <= '0;
      quiet_count_q <= '0;
    end else begin
      slot_state_q <= slot_state_next;
      slot_dirty_q <= slot_dirty_next;
      slot_clean_q <= slot_clean_next;
      slot_writeback_q <= slot_writeback_next;
      slot_load_sent_q <= slot_load_sent_next;
      slot_fresh_q <= slot_fresh_next;
      if (replace) begin
        victim_pointer_q <= onehot_index(victim) + 4'd1;
      end
      if (slot_hidden != '0) begin
        quiet_count_q <= '0;
      end else if (quiet_count_q != 3'd7) begin
        quiet_count_q <= quiet_count_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (replace && victim[s] && !victim_tier_dirty) begin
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

  // miss register and pick pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_valid_q <= 1'b0;
      pick_pointer_q <= '0;
      check_passed_q <= '0;
    end else begin
      miss_valid_q <= lane_miss != 2'b00;
      if (pick) begin
        pick_pointer_q <= onehot_index(pick_grant) + {3'd0, !pick_stay};
      end
      if (pick && !merges_first) begin
        check_passed_q <= '0;
      end else if (pick && check_picks != '0 && check_passed_q != 2'd3) begin
        check_passed_q <= check_passed_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      miss_check_q <= pick_check;
      miss_bank_q <= pick_bank;
      miss_way_q <= lane_miss[1];
      miss_tag_q <= lane_tag[lane_miss[1]];
      miss_equal_q <= lane_equal[lane_miss[1]];
    end
  end

  // operation registers and check stages R and C
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= '0;
      read_valid_q <= 1'b0;
      compare_valid_q <= 1'b0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if ((lane_issue[0] && lane_macro[0] == 2'(m)) || (lane_issue[1] && lane_macro[1] == 2'(m))) begin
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
      if (lane_issue[0] && lane_macro[0] == 2'(m)) begin
        op_check_q[m] <= pick_check;
        op_bank_q[m] <= pick_bank;
        op_way_q[m] <= 1'b0;
        op_slot_q[m] <= lane_slot[0];
        op_row_q[m] <= lane_low[0][SET_W-1:3];
        op_half_q[m] <= lane_low[0][0];
      end else if (lane_issue[1] && lane_macro[1] == 2'(m)) begin
        op_check_q[m] <= 1'b0;
        op_bank_q[m] <= pick_bank;
        op_way_q[m] <= 1'b1;
        op_slot_q[m] <= lane_slot[1];
        op_row_q[m] <= lane_low[1][SET_W-1:3];
        op_half_q[m] <= lane_low[1][0];
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      if (check_start[m]) begin
        read_bank_q <= op_bank_q[m];
        read_slot_q <= op_slot_q[m];
      end
    end
    compare_bank_q <= read_bank_q;
    compare_slot_q <= read_slot_q;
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
  logic [NUM_BANKS-1:0][PPN_W-1:0] check_head_new;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_head_new[b] = check_new_q[b][check_head_q[b]];
    end
    for (int m = 0; m < MACROS; m++) begin
      op_new[m] = set_ppn_q[op_bank_q[m]][op_way_q[m]];
    end
  end

  assign check_new = check_head_new[compare_bank_q];
  assign check_expected = check_expected_q[compare_bank_q][check_head_q[compare_bank_q]];
  assign chk_cancel = check_head_stale[compare_bank_q];

  // set buffers, merges and clears
  logic [NUM_BANKS-1:0][1:0] merge_accept;
  logic [NUM_BANKS-1:0] set_complete;
  logic [15:0] clr_grant;
  logic clr_start;
  logic wait_clear;

  assign wait_clear = ld_done_valid || wb_done_valid;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      merge_accept[b] = 2'b00;
      for (int m = 0; m < MACROS; m++) begin
        if (merge_write[m] && op_bank_q[m] == BANK_W'(b)) begin
          merge_accept[b][op_way_q[m]] = 1'b1;
        end
      end
      set_complete[b] = set_valid_q[b] && (set_merged_q[b] | merge_accept[b]) == set_way_valid_q[b];
    end
  end

  assign clr_grant = rotate_first(16'(set_complete), clr_pointer_q);
  assign clr_start = clr_valid_q == '0 && set_complete != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid_q <= '0;
      set_issued_q <= '0;
      set_merged_q <= '0;
      set_claimed_q <= '0;
      set_waiting_q <= '0;
      clr_valid_q <= '0;
      clr_pointer_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (pick && pick_grant[b]) begin
          set_issued_q[b] <= set_issued_q[b] | lane_issue;
          set_claimed_q[b] <= set_claimed_q[b] | lane_miss;
        end
        if (miss_valid_q && !miss_check_q && miss_bank_q == BANK_W'(b)) begin
          set_claimed_q[b][miss_way_q] <= 1'b0;
          if (park && !wait_clear) begin
            set_waiting_q[b][miss_way_q] <= 1'b1;
          end
        end
        if (wait_clear) begin
          set_waiting_q[b] <= 2'b00;
        end
        // A merge is written in the cycle the cache takes it, so its clear may start in that cycle.
        set_merged_q[b] <= set_merged_q[b] | merge_accept[b];
        if (clr_valid_q[b] && clr_ready[b]) begin
          clr_valid_q[b] <= 1'b0;
          set_valid_q[b] <= 1'b0;
        end
        if (clr_start && clr_grant[b]) begin
          clr_valid_q[b] <= 1'b1;
        end
        if (dr_valid[b]) begin
          set_valid_q[b] <= 1'b1;
          set_issued_q[b] <= 2'b00;
          set_merged_q[b] <= 2'b00;
          set_claimed_q[b] <= 2'b00;
          set_waiting_q[b] <= 2'b00;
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
        set_way_valid_q[b] <= dr_way_valid[b];
        set_tag_q[b] <= dr_tag[b];
        set_ppn_q[b] <= dr_ppn[b];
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
        clr_way_mask = set_way_valid_q[b];
        clr_tag = set_tag_q[b];
        clr_ppn = set_ppn_q[b];
      end
    end
  end

  // check queue and completions
  logic [NUM_BANKS-1:0] check_result;
  logic [NUM_BANKS-1:0] check_complete;
  logic [15:0] done_grant;
  logic done_start;
  logic done_accept;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      check_result[b] = compare_valid_q && compare_bank_q == BANK_W'(b);
      check_complete[b] = check_head_valid[b] && (check_head_resolved[b] || check_result[b] || (check_head_stale[b] && !check_claimed_q[b]));
    end
  end

  assign done_grant = rotate_first(16'(check_complete), done_pointer_q);
  assign done_accept = done_valid_q && done_ready;
  assign done_start = (!done_valid_q || done_ready) && check_complete != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid_q <= '0;
      check_stale_q <= '0;
      check_resolved_q <= '0;
      check_commit_q <= '0;
      check_head_q <= '0;
      check_tail_q <= '0;
      check_claimed_q <= '0;
      check_waiting_q <= '0;
      done_valid_q <= 1'b0;
      done_pointer_q <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int e = 0; e < 2; e++) begin
          if (check_valid_q[b][e] && hw_valid[b] && hw_lpn[b] == check_lpn_q[b][e]) begin
            check_stale_q[b][e] <= 1'b1;
          end
        end
        if (pick && pick_grant[NUM_BANKS + b]) begin
          check_claimed_q[b] <= 1'b1;
        end
        if (miss_valid_q && miss_check_q && miss_bank_q == BANK_W'(b)) begin
          check_claimed_q[b] <= 1'b0;
          if (park && !wait_clear) begin
            check_waiting_q[b] <= 1'b1;
          end
        end
        if (wait_clear) begin
          check_waiting_q[b] <= 1'b0;
        end
        if (check_result[b]) begin
          check_claimed_q[b] <= 1'b0;
          check_resolved_q[b][check_head_q[b]] <= 1'b1;
          check_commit_q[b][check_head_q[b]] <= chk_match;
        end
        if (done_start && done_grant[b]) begin
          check_valid_q[b][check_head_q[b]] <= 1'b0;
          check_head_q[b] <= !check_head_q[b];
        end
        if (chk_push_valid[b]) begin
          check_valid_q[b][check_tail_q[b]] <= 1'b1;
          check_stale_q[b][check_tail_q[b]] <= 1'b0;
          check_resolved_q[b][check_tail_q[b]] <= 1'b0;
          check_tail_q[b] <= !check_tail_q[b];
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
        check_lpn_q[b][check_tail_q[b]] <= chk_lpn[b];
        check_expected_q[b][check_tail_q[b]] <= chk_expected[b];
        check_new_q[b][check_tail_q[b]] <= chk_new[b];
      end
      if (done_start && done_grant[b]) begin
        done_bank_q <= BANK_W'(b);
        done_lpn <= check_head_lpn[b];
        done_ppn <= check_head_new[b];
        if (check_head_resolved[b]) begin
          done_status <= check_head_commit[b] ? DONE_COMMIT : DONE_STALE;
        end else begin
          done_status <= check_result[b] && chk_match ? DONE_COMMIT : DONE_STALE;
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
        assert (!(chk_push_valid[b] && check_valid_q[b][check_tail_q[b]]))
          else $error("check push from bank %0d without a free entry", b);
      end
      assert (!chk_match || compare_valid_q)
        else $error("check result without a check op in stage C");
      for (int l = 0; l < 2; l++) begin
        assert (!(pick && lane_valid[l]) || (lane_match[l] & (lane_match[l] - 16'd1)) == '0)
          else $error("segment held in two slots");
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        automatic int checks = int'(miss_valid_q && miss_check_q && miss_bank_q == BANK_W'(b));
        for (int m = 0; m < MACROS; m++) begin
          checks += int'(op_valid_q[m] && op_check_q[m] && op_bank_q[m] == BANK_W'(b));
          assert (!(dr_valid[b] && op_valid_q[m] && !op_check_q[m] && op_bank_q[m] == BANK_W'(b)))
            else $error("set buffer of bank %0d replaced under a waiting merge", b);
        end
        checks += int'(read_valid_q && read_bank_q == BANK_W'(b));
        checks += int'(compare_valid_q && compare_bank_q == BANK_W'(b));
        assert (checks <= 1)
          else $error("two check ops of bank %0d in flight", b);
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
