module mus_seg_cache (
  input  logic clk,
  input  logic rst_n,
  input  logic cl_valid,
  input  logic [3:0] cl_slot,
  input  logic [6:0] cl_word,
  output logic [3:0] cl_block,
  output logic cl_res_valid,
  output logic [63:0] cl_res_data,
  input  logic [3:0] op_valid,
  output logic [3:0] op_ready,
  input  logic [3:0][8:0] op_address,
  input  logic [3:0] op_half,
  input  logic [3:0] op_check,
  input  logic [3:0][31:0] op_new,
  input  logic [31:0] check_new,
  input  logic [31:0] check_expected,
  input  logic chk_cancel,
  output logic chk_match,
  input  logic se_rd_valid,
  output logic se_rd_ready,
  input  logic [3:0] se_rd_slot,
  input  logic [6:0] se_rd_word,
  output logic se_rd_data_valid,
  output logic [63:0] se_rd_data,
  input  logic se_wr_valid,
  output logic se_wr_ready,
  input  logic [3:0] se_wr_slot,
  input  logic [6:0] se_wr_word,
  input  logic [63:0] se_wr_data,
  output logic idle,
  input  logic bist_mode_next,
  input  logic mem_hold_next,
  input  logic bist_cmd_men,
  input  logic bist_cmd_wen,
  input  logic bist_cmd_ren,
  input  logic [8:0] bist_cmd_addr,
  input  logic [63:0] bist_cmd_din,
  input  logic [63:0] bist_cmd_bm,
  output logic [3:0] bist_fail
);

  // mode copies
  // Registered here from the sequencer's next state, so the arbiters and the macros' BIST enable
  // start from flops beside the macros, not from the spine.
  logic bist_mode;
  logic mem_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      mem_hold <= 1'b0;
    end else begin
      bist_mode <= bist_mode_next;
      mem_hold <= mem_hold_next;
    end
  end

  import mus_pkg::*;

  localparam int MACROS = CACHE_MACROS;
  localparam int ADDRESS_W = 9;
  localparam int AGE_W = 6;

  // lookup reservation pipe, stage n is cycle T+n
  logic [5:1] lookup_valid_q;
  logic [3:1][SLOT_W-1:0] lookup_slot_q;
  logic [3:1][WORD_W-1:0] lookup_word_q;
  logic [5:4][1:0] lookup_macro_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid_q <= '0;
    end else begin
      lookup_valid_q <= {lookup_valid_q[4:1], cl_valid};
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot_q <= {lookup_slot_q[2:1], cl_slot};
    lookup_word_q <= {lookup_word_q[2:1], cl_word};
    lookup_macro_q <= {lookup_macro_q[4], lookup_word_q[3][1:0]};
  end

  // check op pipe, one check op a cycle at most
  logic check_read_valid_q;
  logic [1:0] check_read_macro_q;
  logic check_read_half_q;
  logic check_compare_valid_q;
  logic [1:0] check_compare_macro_q;
  logic check_compare_half_q;
  logic [ADDRESS_W-1:0] check_compare_address_q;

  // segment engine read pipe
  logic [2:1] engine_read_valid_q;
  logic [2:1][1:0] engine_read_macro_q;

  // client requests
  logic hold;
  logic [MACROS-1:0] lookup_read;
  logic [MACROS-1:0] lookup_reserve;
  logic [MACROS-1:0] write_slot;
  logic [MACROS-1:0] port_free;
  logic [MACROS-1:0] op_request;
  logic [MACROS-1:0] check_turn;
  logic [MACROS-1:0] read_request;
  logic [MACROS-1:0] write_request;

  assign hold = bist_mode | mem_hold;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      lookup_read[m] = lookup_valid_q[3] && lookup_word_q[3][1:0] == 2'(m);
      lookup_reserve[m] = lookup_valid_q[1] && lookup_word_q[1][1:0] == 2'(m);
      write_slot[m] = check_compare_valid_q && check_compare_macro_q == 2'(m);
      port_free[m] = !hold && !write_slot[m] && !lookup_read[m];
      op_request[m] = op_valid[m] && (!op_check[m] || check_turn[m]);
      read_request[m] = se_rd_valid && se_rd_word[1:0] == 2'(m);
      write_request[m] = se_wr_valid && se_wr_word[1:0] == 2'(m);
    end
  end

  // client ages
  logic [MACROS-1:0][AGE_W-1:0] op_age_q;
  logic [AGE_W-1:0] read_age_q;
  logic [AGE_W-1:0] write_age_q;
  logic [MACROS-1:0] op_aged;
  logic read_aged;
  logic write_aged;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      op_aged[m] = op_age_q[m][AGE_W-1];
    end
  end

  assign read_aged = read_age_q[AGE_W-1];
  assign write_aged = write_age_q[AGE_W-1];

  // one check op starts a cycle, an aged one first, else the lowest macro
  logic [MACROS-1:0] check_ready;
  logic [MACROS-1:0] check_aged;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      check_ready[m] = op_valid[m] && op_check[m] && !lookup_reserve[m] && port_free[m];
      check_aged[m] = check_ready[m] && op_aged[m];
    end
  end

  assign check_turn = check_aged != '0 ? check_aged & (~check_aged + 4'd1) : check_ready & (~check_ready + 4'd1);

  // port arbitration, an aged client first
  logic [MACROS-1:0] grant_op;
  logic [MACROS-1:0] grant_read;
  logic [MACROS-1:0] grant_write;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      grant_op[m] = 1'b0;
      grant_read[m] = 1'b0;
      grant_write[m] = 1'b0;
      if (port_free[m]) begin
        if (op_aged[m] && op_request[m]) begin
          grant_op[m] = 1'b1;
        end else if (read_aged && read_request[m]) begin
          grant_read[m] = 1'b1;
        end else if (write_aged && write_request[m]) begin
          grant_write[m] = 1'b1;
        end else if (op_request[m]) begin
          grant_op[m] = 1'b1;
        end else if (read_request[m]) begin
          grant_read[m] = 1'b1;
        end else if (write_request[m]) begin
          grant_write[m] = 1'b1;
        end
      end
    end
  end

  assign op_ready = grant_op;
  assign se_rd_ready = |grant_read;
  assign se_wr_ready = |grant_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_age_q <= '0;
      read_age_q <= '0;
      write_age_q <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        if (!op_valid[m] || op_ready[m]) begin
          op_age_q[m] <= '0;
        end else if (!op_aged[m]) begin
          op_age_q[m] <= op_age_q[m] + AGE_W'(1);
        end
      end
      if (!se_rd_valid || se_rd_ready) begin
        read_age_q <= '0;
      end else if (!read_aged) begin
        read_age_q <= read_age_q + AGE_W'(1);
      end
      if (!se_wr_valid || se_wr_ready) begin
        write_age_q <= '0;
      end else if (!write_aged) begin
        write_age_q <= write_age_q + AGE_W'(1);
      end
    end
  end

  // lookup hold while a client is aged
  logic [MACROS-1:0] block_next;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      block_next[m] = (op_aged[m] && op_valid[m] && !op_ready[m])
                   || (read_aged && se_rd_valid && !se_rd_ready && se_rd_word[1:0] == 2'(m))
                   || (write_aged && se_wr_valid && !se_wr_ready && se_wr_word[1:0] == 2'(m));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cl_block <= '0;
    end else begin
      cl_block <= block_next;
    end
  end

  // merges and check ops
  // A merge writes its half alone in its A cycle. A check op reads in A and compares and writes in C, with
  // check_new, check_expected and chk_cancel, which the drain drives in that cycle.
  logic [MACROS-1:0] merge_write;
  logic [MACROS-1:0] check_start;
  logic [MACROS-1:0][63:0] read_data_q;
  logic [MACROS-1:0][63:0] bypass_data_q;
  logic [MACROS-1:0][1:0] bypass_half_q;
  logic [MACROS-1:0] bypass_hit_q;
  logic [MACROS-1:0][63:0] corrected;
  logic [63:0] check_word;
  logic [PPN_W-1:0] check_value;
  logic check_write;
  logic [PPN_W-1:0] check_half_result;
  logic [63:0] check_result_word;

  assign merge_write = grant_op & ~op_check;
  assign check_start = grant_op & op_check;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      corrected[m][63:32] = bypass_hit_q[m] && bypass_half_q[m][1] ? bypass_data_q[m][63:32] : read_data_q[m][63:32];
      corrected[m][31:0] = bypass_hit_q[m] && bypass_half_q[m][0] ? bypass_data_q[m][31:0] : read_data_q[m][31:0];
    end
  end

  assign check_word = corrected[check_compare_macro_q];
  assign check_value = check_compare_half_q ? check_word[63:32] : check_word[31:0];
  assign check_write = check_value == check_expected && !chk_cancel;
  assign check_half_result = check_write ? check_new : check_value;
  assign check_result_word = check_compare_half_q ? {check_half_result, check_word[31:0]} : {check_word[63:32], check_half_result};
  assign chk_match = check_compare_valid_q && check_write;

  // macro ports
  logic [MACROS-1:0] macro_men;
  logic [MACROS-1:0] macro_wen;
  logic [MACROS-1:0] macro_ren;
  logic [MACROS-1:0][ADDRESS_W-1:0] macro_address;
  logic [MACROS-1:0][63:0] macro_din;
  logic [MACROS-1:0][63:0] macro_bm;
  logic [MACROS-1:0][63:0] macro_dout;
  logic [MACROS-1:0] read_start;
  logic [MACROS-1:0] write_done;
  logic [MACROS-1:0] write_half;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      read_start[m] = (lookup_read[m] && !hold) || check_start[m] || grant_read[m];
      write_done[m] = write_slot[m] && check_write;
      macro_men[m] = read_start[m] || grant_write[m] || merge_write[m] || write_done[m];
      macro_wen[m] = grant_write[m] || merge_write[m] || write_done[m];
      macro_ren[m] = read_start[m];
      write_half[m] = merge_write[m] ? op_half[m] : check_compare_half_q;
      if (lookup_read[m]) begin
        macro_address[m] = {lookup_slot_q[3], lookup_word_q[3][6:2]};
      end else if (grant_op[m]) begin
        macro_address[m] = op_address[m];
      end else if (grant_read[m]) begin
        macro_address[m] = {se_rd_slot, se_rd_word[6:2]};
      end else if (grant_write[m]) begin
        macro_address[m] = {se_wr_slot, se_wr_word[6:2]};
      end else begin
        macro_address[m] = check_compare_address_q;
      end
      if (grant_write[m]) begin
        macro_din[m] = se_wr_data;
      end else if (merge_write[m]) begin
        macro_din[m] = {op_new[m], op_new[m]};
      end else begin
        macro_din[m] = {check_new, check_new};
      end
      if (grant_write[m]) begin
        macro_bm[m] = {64{1'b1}};
      end else if (write_half[m]) begin
        macro_bm[m] = {{32{1'b1}}, {32{1'b0}}};
      end else begin
        macro_bm[m] = {{32{1'b0}}, {32{1'b1}}};
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    mus_sram_512x64 u_sram (
      .clk(clk),
      .men(macro_men[m]),
      .wen(macro_wen[m]),
      .ren(macro_ren[m]),
      .addr(macro_address[m]),
      .din(macro_din[m]),
      .bm(macro_bm[m]),
      .dout(macro_dout[m]),
      .bist_en(bist_mode),
      .bist_men(bist_cmd_men),
      .bist_wen(bist_cmd_wen),
      .bist_ren(bist_cmd_ren),
      .bist_addr(bist_cmd_addr),
      .bist_din(bist_cmd_din),
      .bist_bm(bist_cmd_bm)
    );
  end

  // read registers and bypass
  // The bypass takes every write of the previous cycle, including an unchanged word from a check that did
  // not write, so that its hit does not wait for the compare. A merge's bypass covers its half only.
  logic [MACROS-1:0] read_started_q;
  logic [MACROS-1:0][ADDRESS_W-1:0] read_address_q;
  logic [MACROS-1:0] write_occurs;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write_occurs[m] = write_slot[m] || grant_write[m] || merge_write[m];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      read_data_q[m] <= macro_dout[m];
      read_address_q[m] <= macro_address[m];
      if (write_occurs[m]) begin
        if (grant_write[m]) begin
          bypass_data_q[m] <= se_wr_data;
          bypass_half_q[m] <= 2'b11;
        end else if (merge_write[m]) begin
          bypass_data_q[m] <= {op_new[m], op_new[m]};
          bypass_half_q[m] <= {op_half[m], !op_half[m]};
        end else begin
          bypass_data_q[m] <= check_result_word;
          bypass_half_q[m] <= 2'b11;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_started_q <= '0;
      bypass_hit_q <= '0;
    end else begin
      read_started_q <= read_start;
      for (int m = 0; m < MACROS; m++) begin
        bypass_hit_q[m] <= read_started_q[m] && write_occurs[m] && read_address_q[m] == macro_address[m];
      end
    end
  end

  // check op and engine read registers
  logic [1:0] check_macro;

  always_comb begin
    check_macro = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (check_start[m]) begin
        check_macro = 2'(m);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read_valid_q <= 1'b0;
      check_compare_valid_q <= 1'b0;
      engine_read_valid_q <= '0;
    end else begin
      check_read_valid_q <= check_start != '0;
      check_compare_valid_q <= check_read_valid_q;
      engine_read_valid_q <= {engine_read_valid_q[1], se_rd_ready};
    end
  end

  always_ff @(posedge clk) begin
    check_read_macro_q <= check_macro;
    check_read_half_q <= op_half[check_macro];
    check_compare_macro_q <= check_read_macro_q;
    check_compare_half_q <= check_read_half_q;
    check_compare_address_q <= read_address_q[check_read_macro_q];
    engine_read_macro_q <= {engine_read_macro_q[1], se_rd_word[1:0]};
  end

  // read data out
  assign cl_res_valid = lookup_valid_q[5];
  assign cl_res_data = corrected[lookup_macro_q[5]];
  assign se_rd_data_valid = engine_read_valid_q[2];
  assign se_rd_data = corrected[engine_read_macro_q[2]];

  assign idle = lookup_valid_q == '0 && !check_read_valid_q && !check_compare_valid_q && engine_read_valid_q == '0;

  // bist compare, two cycles after the read
  // The fail pulse is registered here, beside the read registers, so that the 64-bit compare and the wire to the
  // sequencer's sticky flags fall in different cycles; the pulse comes three cycles after the read.
  logic [2:1] bist_check_q;
  logic [2:1][63:0] bist_expected_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_check_q <= '0;
      bist_fail <= '0;
    end else begin
      bist_check_q <= {bist_check_q[1], bist_mode && bist_cmd_men && bist_cmd_ren};
      for (int m = 0; m < MACROS; m++) begin
        bist_fail[m] <= bist_check_q[2] && read_data_q[m] != bist_expected_q[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    bist_expected_q <= {bist_expected_q[1], bist_cmd_din};
  end

  // reserved slots
  assert property (@(posedge clk) disable iff (!rst_n) (check_start & (check_start - 4'd1)) == '0)
    else $error("two check ops started in one cycle");

  for (genvar m = 0; m < MACROS; m++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !(write_slot[m] && lookup_read[m]))
      else $error("lookup read collides with a reserved write on cache macro %0d", m);
    assert property (@(posedge clk) disable iff (!rst_n) !(hold && (lookup_read[m] || write_slot[m])))
      else $error("cache macro %0d used while the macros are held", m);
  end

endmodule
