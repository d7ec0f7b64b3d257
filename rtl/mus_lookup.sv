module mus_lookup #(
  parameter int NUM_BANKS = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       lkp_req_valid,
  output logic                       lkp_req_ready,
  input  logic [5:0]                 lkp_req_tag,
  input  logic [27:0]                lkp_req_lpn,
  output logic                       lkp_rsp_valid,
  input  logic                       lkp_rsp_ready,
  output logic [5:0]                 lkp_rsp_tag,
  output logic [31:0]                lkp_rsp_ppn,
  output logic [1:0]                 lkp_rsp_result,
  input  logic                       enable,
  output logic                       idle,
  output logic [NUM_BANKS-1:0]       lk_valid,
  output logic [27:0]                lk_lpn,
  input  logic [NUM_BANKS-1:0]       lk_block,
  input  logic [NUM_BANKS-1:0]       lk_res_valid,
  input  logic [NUM_BANKS-1:0]       lk_res_hit,
  input  logic [NUM_BANKS-1:0][31:0] lk_res_ppn,
  output logic [27:0]                search_lpn,
  input  logic                       ingress_search_hit,
  input  logic [31:0]                ingress_search_ppn,
  input  logic [NUM_BANKS-1:0]       bank_search_hit,
  input  logic [NUM_BANKS-1:0][31:0] bank_search_ppn,
  input  logic [15:0]                seg_valid,
  input  logic [15:0][19:0]          seg_tag,
  output logic                       cl_valid,
  output logic [3:0]                 cl_slot,
  output logic [6:0]                 cl_word,
  input  logic [3:0]                 cl_block,
  input  logic                       cl_res_valid,
  input  logic [63:0]                cl_res_data
);

  import mus_pkg::*;

  // The response FIFO and the output register hold every request that the ready flop can let in.
  localparam int FIFO_DEPTH = 8;
  localparam int MAX_IN_FLIGHT = FIFO_DEPTH + 1;
  localparam int STAGES = 5;

  logic request_take;
  logic [3:0] in_flight;
  logic [3:0] in_flight_next;

  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic [1:0][5:0] skid_tag;
  logic [1:0][27:0] skid_lpn;
  logic [27:0] head_lpn;
  logic [3:0] head_hash;
  logic [NUM_BANKS-1:0] head_bank;
  logic head_blocked;
  logic announce;
  logic [15:0] slot_hit;
  logic [3:0] slot;

  logic announce_valid;
  logic [5:0] announce_tag;
  logic [NUM_BANKS-1:0] bank_select;
  logic [31:0] bank_search_select;
  logic search_hit;
  logic [31:0] search_ppn;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][5:0] stage_tag;
  logic [STAGES-1:0] stage_half;
  logic [STAGES-1:0][NUM_BANKS-1:0] stage_bank;
  logic [STAGES-1:0] stage_cache;
  logic [STAGES-1:0] stage_hit;
  logic [STAGES-1:0][31:0] stage_ppn;

  logic merge_valid;
  logic log_hit;
  logic [31:0] log_ppn;
  logic [31:0] cache_ppn;
  logic [39:0] merge_response;

  logic response_pop;
  logic output_load;
  logic [FIFO_DEPTH-1:0][39:0] fifo_word;
  logic [2:0] fifo_read;
  logic [2:0] fifo_write;
  logic [3:0] fifo_count;
  logic fifo_empty;
  logic fifo_push;
  logic fifo_pull;

  // admission
  assign request_take = lkp_req_valid && lkp_req_ready;
  assign response_pop = lkp_rsp_valid && lkp_rsp_ready;
  assign in_flight_next = in_flight + {3'd0, request_take} - {3'd0, response_pop};
  assign skid_count_next = skid_count + {1'b0, request_take} - {1'b0, announce};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      skid_count <= '0;
      lkp_req_ready <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      skid_count <= skid_count_next;
      lkp_req_ready <= enable && in_flight_next != 4'(MAX_IN_FLIGHT) && skid_count_next != 2'd2;
    end
  end

  // request skid buffer
  always_ff @(posedge clk) begin
    if (request_take && skid_count == {1'b0, announce}) begin
      skid_tag[0] <= lkp_req_tag;
      skid_lpn[0] <= lkp_req_lpn;
    end else if (announce) begin
      skid_tag[0] <= skid_tag[1];
      skid_lpn[0] <= skid_lpn[1];
    end
    if (request_take && skid_count != {1'b0, announce}) begin
      skid_tag[1] <= lkp_req_tag;
      skid_lpn[1] <= lkp_req_lpn;
    end
  end

  // hash and hold
  assign head_lpn = skid_lpn[0];
  assign head_hash = bank_hash(head_lpn) % 4'(NUM_BANKS);

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      head_bank[bank] = head_hash == 4'(bank);
    end
  end

  assign head_blocked = |(head_bank & lk_block) || cl_block[head_lpn[2:1]];
  assign announce = skid_count != 2'd0 && !head_blocked;

  // segment slot
  always_comb begin
    slot = '0;
    for (int index = 0; index < 16; index++) begin
      slot_hit[index] = seg_valid[index] && seg_tag[index] == head_lpn[27:8];
      slot = slot | ({4{slot_hit[index]}} & 4'(index));
    end
  end

  // announce register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_valid <= '0;
      cl_valid <= 1'b0;
    end else begin
      lk_valid <= head_bank & {NUM_BANKS{announce}};
      cl_valid <= announce && |slot_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (announce) begin
      announce_tag <= skid_tag[0];
      lk_lpn <= head_lpn;
      cl_slot <= slot;
    end
  end

  assign announce_valid = |lk_valid;
  assign cl_word = lk_lpn[7:1];
  assign search_lpn = lk_lpn;

  // search results
  assign bank_select = lk_valid;

  always_comb begin
    bank_search_select = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_search_select = bank_search_select | ({32{bank_select[bank]}} & bank_search_ppn[bank]);
    end
  end

  assign search_hit = ingress_search_hit || |(bank_search_hit & bank_select);
  assign search_ppn = ingress_search_hit ? ingress_search_ppn : bank_search_select;

  // result wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], announce_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (announce_valid) begin
      stage_tag[0] <= announce_tag;
      stage_half[0] <= lk_lpn[0];
      stage_bank[0] <= lk_valid;
      stage_cache[0] <= cl_valid;
      stage_hit[0] <= search_hit;
      stage_ppn[0] <= search_ppn;
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      if (stage_valid[stage-1]) begin
        stage_tag[stage] <= stage_tag[stage-1];
        stage_half[stage] <= stage_half[stage-1];
        stage_bank[stage] <= stage_bank[stage-1];
        stage_cache[stage] <= stage_cache[stage-1];
        stage_hit[stage] <= stage_hit[stage-1];
        stage_ppn[stage] <= stage_ppn[stage-1];
      end
    end
  end

  // response merge
  assign merge_valid = stage_valid[STAGES-1];
  assign log_hit = |(lk_res_hit & stage_bank[STAGES-1]);
  assign cache_ppn = stage_half[STAGES-1] ? cl_res_data[63:32] : cl_res_data[31:0];

  always_comb begin
    log_ppn = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      log_ppn = log_ppn | ({32{stage_bank[STAGES-1][bank]}} & lk_res_ppn[bank]);
    end
  end

  always_comb begin
    if (stage_hit[STAGES-1]) begin
      merge_response = {stage_tag[STAGES-1], LKP_LOG, stage_ppn[STAGES-1]};
    end else if (log_hit) begin
      merge_response = {stage_tag[STAGES-1], LKP_LOG, log_ppn};
    end else if (stage_cache[STAGES-1]) begin
      merge_response = {stage_tag[STAGES-1], LKP_CACHE, cache_ppn};
    end else begin
      merge_response = {stage_tag[STAGES-1], LKP_MISS, 32'd0};
    end
  end

  // response fifo
  // The merged response is written at the write pointer every cycle it is valid, and the pointer
  // moves only if the response did not go straight to the output register, which keeps
  // lkp_rsp_ready off the FIFO word enables.
  assign output_load = !lkp_rsp_valid || lkp_rsp_ready;
  assign fifo_empty = fifo_count == 4'd0;
  assign fifo_pull = output_load && !fifo_empty;
  assign fifo_push = merge_valid && !(output_load && fifo_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
      lkp_rsp_valid <= 1'b0;
    end else begin
      fifo_read <= fifo_read + {2'd0, fifo_pull};
      fifo_write <= fifo_write + {2'd0, fifo_push};
      fifo_count <= fifo_count + {3'd0, fifo_push} - {3'd0, fifo_pull};
      if (output_load) begin
        lkp_rsp_valid <= !fifo_empty || merge_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      fifo_word[fifo_write] <= merge_response;
    end
    if (output_load) begin
      if (fifo_empty) begin
        {lkp_rsp_tag, lkp_rsp_result, lkp_rsp_ppn} <= merge_response;
      end else begin
        {lkp_rsp_tag, lkp_rsp_result, lkp_rsp_ppn} <= fifo_word[fifo_read];
      end
    end
  end

  assign idle = in_flight == 4'd0 && !lkp_req_ready;

  // checks
  bank_result_step: assert property (@(posedge clk) disable iff (!rst_n)
    lk_res_valid == (merge_valid ? stage_bank[STAGES-1] : '0))
    else $error("bank result out of step with the lookup pipeline");

  cache_result_step: assert property (@(posedge clk) disable iff (!rst_n)
    cl_res_valid == (merge_valid && stage_cache[STAGES-1]))
    else $error("cache result out of step with the lookup pipeline");

  fifo_room: assert property (@(posedge clk) disable iff (!rst_n)
    !fifo_push || fifo_count != 4'(FIFO_DEPTH))
    else $error("lookup response fifo overflow");

  single_residency: assert property (@(posedge clk) disable iff (!rst_n)
    skid_count == 2'd0 || (slot_hit & (slot_hit - 16'd1)) == 16'd0)
    else $error("segment resident in two slots");

endmodule
