module dory_mus #(
  parameter int NUM_BANKS = 4
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   dma_clk,
  input  logic                   dma_rst_n,
  input  logic                   host_valid,
  output logic                   host_ready,
  input  logic [63:0]            host_data,
  input  logic                   gc_valid,
  output logic                   gc_ready,
  input  logic [95:0]            gc_data,
  output logic                   gc_done_valid,
  input  logic                   gc_done_ready,
  output logic [27:0]            gc_done_lpn,
  output logic [31:0]            gc_done_ppn,
  output logic [1:0]             gc_done_status,
  input  logic                   lkp_req_valid,
  output logic                   lkp_req_ready,
  input  logic [5:0]             lkp_req_tag,
  input  logic [27:0]            lkp_req_lpn,
  output logic                   lkp_rsp_valid,
  input  logic                   lkp_rsp_ready,
  output logic [5:0]             lkp_rsp_tag,
  output logic [31:0]            lkp_rsp_ppn,
  output logic [1:0]             lkp_rsp_result,
  input  logic                   seg_ld_tvalid,
  output logic                   seg_ld_tready,
  input  logic [63:0]            seg_ld_tdata,
  input  logic                   seg_ld_tlast,
  output logic                   seg_wb_tvalid,
  input  logic                   seg_wb_tready,
  output logic [63:0]            seg_wb_tdata,
  output logic                   seg_wb_tlast,
  output logic [1:0]             seg_wb_tuser,
  input  logic                   bist_en,
  output logic                   bist_ready,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [8:0]             bist_addr,
  input  logic [63:0]            bist_din,
  input  logic [63:0]            bist_bm,
  output logic [2*NUM_BANKS+3:0] bist_fail,
  output logic                   stat_ready,
  output logic                   stat_dma_up,
  output logic [11:0]            stat_log_entries,
  output logic [15:0]            stat_seg_valid,
  output logic [15:0]            stat_update_count,
  output logic [15:0]            stat_commit_count,
  output logic [15:0]            stat_stale_count,
  output logic [7:0]             stat_malformed_count,
  output logic [15:0]            stat_load_count,
  output logic [15:0]            stat_writeback_count,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  import mus_pkg::*;

  localparam int SOURCES = NUM_BANKS + 2;

  // resets
  logic core_reset_n;
  logic dma_reset_n;

  // mode and idle
  logic core_enable;
  logic all_idle;
  logic ingress_idle;
  logic lookup_idle;
  logic [NUM_BANKS-1:0] bank_idle;
  logic drain_idle;
  logic cache_idle;
  logic engine_idle;
  logic status_idle;
  logic config_idle;
  logic [NUM_BANKS-1:0] sweep_done;
  logic quiesce;
  logic bist_mode;
  logic mem_hold;
  logic bist_mode_next;
  logic mem_hold_next;
  logic sweep_start_next;
  logic tag_clear;
  logic bist_cmd_men;
  logic bist_cmd_wen;
  logic bist_cmd_ren;
  logic [8:0] bist_cmd_addr;
  logic [63:0] bist_cmd_din;
  logic [63:0] bist_cmd_bm;
  logic [2*NUM_BANKS+3:0] fail_pulse;

  // configuration
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [8:0] watermark;
  logic flush;
  logic clean;
  logic counter_clear;

  // ingress to banks
  logic [NUM_BANKS-1:0] hq_push_valid;
  logic [NUM_BANKS-1:0] hq_push_ready;
  logic [NUM_BANKS-1:0] gq_push_valid;
  logic [NUM_BANKS-1:0] gq_push_ready;
  logic [27:0] push_lpn;
  logic [31:0] push_ppn;
  logic [31:0] push_expected;
  logic [15:0] push_seq;
  logic host_accept;
  logic host_malformed;

  // lookup
  logic [NUM_BANKS-1:0] lk_valid;
  logic [27:0] lk_lpn;
  logic [NUM_BANKS-1:0] lk_block;
  logic [NUM_BANKS-1:0] lk_res_valid;
  logic [NUM_BANKS-1:0] lk_res_hit;
  logic [NUM_BANKS-1:0][31:0] lk_res_ppn;
  logic [27:0] search_lpn;
  logic ingress_search_hit;
  logic [31:0] ingress_search_ppn;
  logic [NUM_BANKS-1:0] bank_search_hit;
  logic [NUM_BANKS-1:0][31:0] bank_search_ppn;
  logic cl_valid;
  logic [3:0] cl_slot;
  logic [6:0] cl_word;
  logic [3:0] cl_block;
  logic cl_res_valid;
  logic [63:0] cl_res_data;

  // banks to drain
  logic [NUM_BANKS-1:0] dr_ready;
  logic [NUM_BANKS-1:0] dr_valid;
  logic [NUM_BANKS-1:0][7:0] dr_set;
  logic [NUM_BANKS-1:0][1:0] dr_way_valid;
  logic [NUM_BANKS-1:0][1:0][19:0] dr_tag;
  logic [NUM_BANKS-1:0][1:0][31:0] dr_ppn;
  logic [NUM_BANKS-1:0] dr_wait;
  logic [NUM_BANKS-1:0] dr_pass;
  logic [NUM_BANKS-1:0] clr_valid;
  logic [NUM_BANKS-1:0] clr_ready;
  logic [7:0] clr_set;
  logic [1:0] clr_way_mask;
  logic [1:0][19:0] clr_tag;
  logic [1:0][31:0] clr_ppn;
  logic [NUM_BANKS-1:0] hw_valid;
  logic [NUM_BANKS-1:0][27:0] hw_lpn;
  logic [NUM_BANKS-1:0] chk_push_valid;
  logic [NUM_BANKS-1:0][27:0] chk_lpn;
  logic [NUM_BANKS-1:0][31:0] chk_expected;
  logic [NUM_BANKS-1:0][31:0] chk_new;
  logic [NUM_BANKS-1:0][15:0] chk_seq;
  logic [NUM_BANKS-1:0] chk_credit_return;
  logic [NUM_BANKS-1:0][9:0] bank_entries;

  // completions
  logic [SOURCES-1:0] src_valid;
  logic [SOURCES-1:0] src_ready;
  logic [SOURCES-1:0][27:0] src_lpn;
  logic [SOURCES-1:0][31:0] src_ppn;
  logic [SOURCES-1:0][1:0] src_status;

  // drain to cache and segment engine
  logic [15:0] seg_valid;
  logic [15:0][19:0] seg_tag;
  logic [3:0] op_valid;
  logic [3:0] op_ready;
  logic [3:0][8:0] op_address;
  logic [3:0] op_half;
  logic [3:0] op_check;
  logic [3:0][31:0] op_new;
  logic [31:0] check_new;
  logic [31:0] check_expected;
  logic chk_cancel;
  logic chk_match;
  logic ld_req_valid;
  logic ld_req_ready;
  logic [19:0] ld_req_seg;
  logic [3:0] ld_req_slot;
  logic wb_req_valid;
  logic wb_req_ready;
  logic [19:0] wb_req_seg;
  logic [3:0] wb_req_slot;
  logic ld_done_valid;
  logic [3:0] ld_done_slot;
  logic wb_done_valid;
  logic [3:0] wb_done_slot;
  logic se_rd_valid;
  logic se_rd_ready;
  logic [3:0] se_rd_slot;
  logic [6:0] se_rd_word;
  logic se_rd_data_valid;
  logic [63:0] se_rd_data;
  logic se_wr_valid;
  logic se_wr_ready;
  logic [3:0] se_wr_slot;
  logic [6:0] se_wr_word;
  logic [63:0] se_wr_data;
  logic dma_up;

  // reset synchronizers
  mus_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reset_n)
  );

  mus_reset_sync u_dma_reset (
    .clk      (dma_clk),
    .rst_in_n (dma_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(dma_reset_n)
  );

  // port enable
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_enable <= 1'b0;
    end else begin
      core_enable <= &sweep_done && !quiesce && !bist_mode && !mem_hold;
    end
  end

  // ingress and configuration
  mus_ingress #(
    .NUM_BANKS(NUM_BANKS)
  ) u_ingress (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .host_valid    (host_valid),
    .host_ready    (host_ready),
    .host_data     (host_data),
    .gc_valid      (gc_valid),
    .gc_ready      (gc_ready),
    .gc_data       (gc_data),
    .enable        (core_enable),
    .idle          (ingress_idle),
    .hq_push_valid (hq_push_valid),
    .hq_push_ready (hq_push_ready),
    .gq_push_valid (gq_push_valid),
    .gq_push_ready (gq_push_ready),
    .push_lpn      (push_lpn),
    .push_ppn      (push_ppn),
    .push_expected (push_expected),
    .push_seq      (push_seq),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .host_accept   (host_accept),
    .host_malformed(host_malformed),
    .mal_done_valid(src_valid[NUM_BANKS+1]),
    .mal_done_ready(src_ready[NUM_BANKS+1]),
    .mal_done_lpn  (src_lpn[NUM_BANKS+1]),
    .mal_done_ppn  (src_ppn[NUM_BANKS+1]),
    .search_lpn    (search_lpn),
    .search_hit    (ingress_search_hit),
    .search_ppn    (ingress_search_ppn)
  );

  assign src_status[NUM_BANKS+1] = DONE_MALFORMED;

  mus_config u_config (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .watermark    (watermark),
    .flush        (flush),
    .clean        (clean),
    .counter_clear(counter_clear),
    .idle         (config_idle)
  );

  // lookup
  mus_lookup #(
    .NUM_BANKS(NUM_BANKS)
  ) u_lookup (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .lkp_req_valid     (lkp_req_valid),
    .lkp_req_ready     (lkp_req_ready),
    .lkp_req_tag       (lkp_req_tag),
    .lkp_req_lpn       (lkp_req_lpn),
    .lkp_rsp_valid     (lkp_rsp_valid),
    .lkp_rsp_ready     (lkp_rsp_ready),
    .lkp_rsp_tag       (lkp_rsp_tag),
    .lkp_rsp_ppn       (lkp_rsp_ppn),
    .lkp_rsp_result    (lkp_rsp_result),
    .enable            (core_enable),
    .idle              (lookup_idle),
    .lk_valid          (lk_valid),
    .lk_lpn            (lk_lpn),
    .lk_block          (lk_block),
    .lk_res_valid      (lk_res_valid),
    .lk_res_hit        (lk_res_hit),
    .lk_res_ppn        (lk_res_ppn),
    .search_lpn        (search_lpn),
    .ingress_search_hit(ingress_search_hit),
    .ingress_search_ppn(ingress_search_ppn),
    .bank_search_hit   (bank_search_hit),
    .bank_search_ppn   (bank_search_ppn),
    .seg_valid         (seg_valid),
    .seg_tag           (seg_tag),
    .cl_valid          (cl_valid),
    .cl_slot           (cl_slot),
    .cl_word           (cl_word),
    .cl_block          (cl_block),
    .cl_res_valid      (cl_res_valid),
    .cl_res_data       (cl_res_data)
  );

  // log banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    mus_log_bank u_bank (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .hq_push_valid    (hq_push_valid[b]),
      .hq_push_ready    (hq_push_ready[b]),
      .gq_push_valid    (gq_push_valid[b]),
      .gq_push_ready    (gq_push_ready[b]),
      .push_lpn         (push_lpn),
      .push_ppn         (push_ppn),
      .push_expected    (push_expected),
      .push_seq         (push_seq),
      .gq_count         (),
      .cfg_watermark    (watermark),
      .cfg_flush        (flush),
      .lk_valid         (lk_valid[b]),
      .lk_lpn           (lk_lpn),
      .lk_block         (lk_block[b]),
      .lk_res_valid     (lk_res_valid[b]),
      .lk_res_hit       (lk_res_hit[b]),
      .lk_res_ppn       (lk_res_ppn[b]),
      .search_lpn       (search_lpn),
      .search_hit       (bank_search_hit[b]),
      .search_ppn       (bank_search_ppn[b]),
      .dr_ready         (dr_ready[b]),
      .dr_valid         (dr_valid[b]),
      .dr_set           (dr_set[b]),
      .dr_way_valid     (dr_way_valid[b]),
      .dr_tag           (dr_tag[b]),
      .dr_ppn           (dr_ppn[b]),
      .dr_wait          (dr_wait[b]),
      .dr_pass          (dr_pass[b]),
      .clr_valid        (clr_valid[b]),
      .clr_ready        (clr_ready[b]),
      .clr_set          (clr_set),
      .clr_way_mask     (clr_way_mask),
      .clr_tag          (clr_tag),
      .clr_ppn          (clr_ppn),
      .hw_valid         (hw_valid[b]),
      .hw_lpn           (hw_lpn[b]),
      .chk_push_valid   (chk_push_valid[b]),
      .chk_lpn          (chk_lpn[b]),
      .chk_expected     (chk_expected[b]),
      .chk_new          (chk_new[b]),
      .chk_seq          (chk_seq[b]),
      .chk_credit_return(chk_credit_return[b]),
      .done_valid       (src_valid[b]),
      .done_ready       (src_ready[b]),
      .done_lpn         (src_lpn[b]),
      .done_ppn         (src_ppn[b]),
      .done_status      (src_status[b]),
      .entries          (bank_entries[b]),
      .idle             (bank_idle[b]),
      .sweep_done       (sweep_done[b]),
      .sweep_start_next (sweep_start_next),
      .bist_mode_next   (bist_mode_next),
      .mem_hold_next    (mem_hold_next),
      .bist_cmd_men     (bist_cmd_men),
      .bist_cmd_wen     (bist_cmd_wen),
      .bist_cmd_ren     (bist_cmd_ren),
      .bist_cmd_addr    (bist_cmd_addr),
      .bist_cmd_din     (bist_cmd_din),
      .bist_cmd_bm      (bist_cmd_bm),
      .bist_fail        (fail_pulse[2*b+1:2*b])
    );
  end

  // drain
  mus_drain #(
    .NUM_BANKS(NUM_BANKS)
  ) u_drain (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .dr_ready         (dr_ready),
    .dr_valid         (dr_valid),
    .dr_set           (dr_set),
    .dr_way_valid     (dr_way_valid),
    .dr_tag           (dr_tag),
    .dr_ppn           (dr_ppn),
    .dr_wait          (dr_wait),
    .dr_pass          (dr_pass),
    .clr_valid        (clr_valid),
    .clr_ready        (clr_ready),
    .clr_set          (clr_set),
    .clr_way_mask     (clr_way_mask),
    .clr_tag          (clr_tag),
    .clr_ppn          (clr_ppn),
    .hw_valid         (hw_valid),
    .hw_lpn           (hw_lpn),
    .chk_push_valid   (chk_push_valid),
    .chk_lpn          (chk_lpn),
    .chk_expected     (chk_expected),
    .chk_new          (chk_new),
    .chk_seq          (chk_seq),
    .chk_credit_return(chk_credit_return),
    .done_valid       (src_valid[NUM_BANKS]),
    .done_ready       (src_ready[NUM_BANKS]),
    .done_lpn         (src_lpn[NUM_BANKS]),
    .done_ppn         (src_ppn[NUM_BANKS]),
    .done_status      (src_status[NUM_BANKS]),
    .seg_valid        (seg_valid),
    .seg_tag          (seg_tag),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_address       (op_address),
    .op_half          (op_half),
    .op_check         (op_check),
    .op_new           (op_new),
    .check_new        (check_new),
    .check_expected   (check_expected),
    .chk_cancel       (chk_cancel),
    .chk_match        (chk_match),
    .ld_req_valid     (ld_req_valid),
    .ld_req_ready     (ld_req_ready),
    .ld_req_seg       (ld_req_seg),
    .ld_req_slot      (ld_req_slot),
    .wb_req_valid     (wb_req_valid),
    .wb_req_ready     (wb_req_ready),
    .wb_req_seg       (wb_req_seg),
    .wb_req_slot      (wb_req_slot),
    .ld_done_valid    (ld_done_valid),
    .ld_done_slot     (ld_done_slot),
    .wb_done_valid    (wb_done_valid),
    .wb_done_slot     (wb_done_slot),
    .cfg_clean        (clean),
    .tag_clear        (tag_clear),
    .idle             (drain_idle)
  );

  // segment cache
  mus_seg_cache u_seg_cache (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .cl_valid        (cl_valid),
    .cl_slot         (cl_slot),
    .cl_word         (cl_word),
    .cl_block        (cl_block),
    .cl_res_valid    (cl_res_valid),
    .cl_res_data     (cl_res_data),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_address      (op_address),
    .op_half         (op_half),
    .op_check        (op_check),
    .op_new          (op_new),
    .check_new       (check_new),
    .check_expected  (check_expected),
    .chk_cancel      (chk_cancel),
    .chk_match       (chk_match),
    .se_rd_valid     (se_rd_valid),
    .se_rd_ready     (se_rd_ready),
    .se_rd_slot      (se_rd_slot),
    .se_rd_word      (se_rd_word),
    .se_rd_data_valid(se_rd_data_valid),
    .se_rd_data      (se_rd_data),
    .se_wr_valid     (se_wr_valid),
    .se_wr_ready     (se_wr_ready),
    .se_wr_slot      (se_wr_slot),
    .se_wr_word      (se_wr_word),
    .se_wr_data      (se_wr_data),
    .idle            (cache_idle),
    .bist_mode_next  (bist_mode_next),
    .mem_hold_next   (mem_hold_next),
    .bist_cmd_men    (bist_cmd_men),
    .bist_cmd_wen    (bist_cmd_wen),
    .bist_cmd_ren    (bist_cmd_ren),
    .bist_cmd_addr   (bist_cmd_addr),
    .bist_cmd_din    (bist_cmd_din),
    .bist_cmd_bm     (bist_cmd_bm),
    .bist_fail       (fail_pulse[2*NUM_BANKS+3:2*NUM_BANKS])
  );

  // segment engine
  mus_seg_engine u_seg_engine (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .dma_clk         (dma_clk),
    .dma_rst_n       (dma_reset_n),
    .ld_req_valid    (ld_req_valid),
    .ld_req_ready    (ld_req_ready),
    .ld_req_seg      (ld_req_seg),
    .ld_req_slot     (ld_req_slot),
    .wb_req_valid    (wb_req_valid),
    .wb_req_ready    (wb_req_ready),
    .wb_req_seg      (wb_req_seg),
    .wb_req_slot     (wb_req_slot),
    .ld_done_valid   (ld_done_valid),
    .ld_done_slot    (ld_done_slot),
    .wb_done_valid   (wb_done_valid),
    .wb_done_slot    (wb_done_slot),
    .se_rd_valid     (se_rd_valid),
    .se_rd_ready     (se_rd_ready),
    .se_rd_slot      (se_rd_slot),
    .se_rd_word      (se_rd_word),
    .se_rd_data_valid(se_rd_data_valid),
    .se_rd_data      (se_rd_data),
    .se_wr_valid     (se_wr_valid),
    .se_wr_ready     (se_wr_ready),
    .se_wr_slot      (se_wr_slot),
    .se_wr_word      (se_wr_word),
    .se_wr_data      (se_wr_data),
    .dma_up          (dma_up),
    .idle            (engine_idle),
    .seg_ld_tvalid   (seg_ld_tvalid),
    .seg_ld_tready   (seg_ld_tready),
    .seg_ld_tdata    (seg_ld_tdata),
    .seg_ld_tlast    (seg_ld_tlast),
    .seg_wb_tvalid   (seg_wb_tvalid),
    .seg_wb_tready   (seg_wb_tready),
    .seg_wb_tdata    (seg_wb_tdata),
    .seg_wb_tlast    (seg_wb_tlast),
    .seg_wb_tuser    (seg_wb_tuser)
  );

  // status and completions
  mus_status #(
    .NUM_BANKS(NUM_BANKS)
  ) u_status (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .src_valid           (src_valid),
    .src_ready           (src_ready),
    .src_lpn             (src_lpn),
    .src_ppn             (src_ppn),
    .src_status          (src_status),
    .gc_done_valid       (gc_done_valid),
    .gc_done_ready       (gc_done_ready),
    .gc_done_lpn         (gc_done_lpn),
    .gc_done_ppn         (gc_done_ppn),
    .gc_done_status      (gc_done_status),
    .host_accept         (host_accept),
    .host_malformed      (host_malformed),
    .load_done           (ld_done_valid),
    .writeback_done      (wb_done_valid),
    .counter_clear       (counter_clear),
    .bank_entries        (bank_entries),
    .seg_valid           (seg_valid),
    .ready               (core_enable),
    .dma_up              (dma_up),
    .stat_ready          (stat_ready),
    .stat_dma_up         (stat_dma_up),
    .stat_log_entries    (stat_log_entries),
    .stat_seg_valid      (stat_seg_valid),
    .stat_update_count   (stat_update_count),
    .stat_commit_count   (stat_commit_count),
    .stat_stale_count    (stat_stale_count),
    .stat_malformed_count(stat_malformed_count),
    .stat_load_count     (stat_load_count),
    .stat_writeback_count(stat_writeback_count),
    .idle                (status_idle)
  );

  // bist
  // mem_hold follows all_idle by one cycle, so a unit must drop idle in any cycle in which it
  // starts an operation of its own.
  assign all_idle = ingress_idle && config_idle && lookup_idle && &bank_idle && drain_idle && cache_idle
                    && engine_idle && status_idle;

  mus_bist #(
    .NUM_BANKS(NUM_BANKS)
  ) u_bist (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .bist_en      (bist_en),
    .bist_ready   (bist_ready),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_bm      (bist_bm),
    .bist_fail    (bist_fail),
    .fail_pulse   (fail_pulse),
    .quiesce      (quiesce),
    .all_idle     (all_idle),
    .bist_mode    (bist_mode),
    .mem_hold     (mem_hold),
    .bist_mode_next(bist_mode_next),
    .mem_hold_next(mem_hold_next),
    .sweep_start_next(sweep_start_next),
    .bist_cmd_men (bist_cmd_men),
    .bist_cmd_wen (bist_cmd_wen),
    .bist_cmd_ren (bist_cmd_ren),
    .bist_cmd_addr(bist_cmd_addr),
    .bist_cmd_din (bist_cmd_din),
    .bist_cmd_bm  (bist_cmd_bm),
    .tag_clear    (tag_clear)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
