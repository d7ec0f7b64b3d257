module mus_seg_engine (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dma_clk,
  input  logic        dma_rst_n,
  input  logic        ld_req_valid,
  output logic        ld_req_ready,
  input  logic [19:0] ld_req_seg,
  input  logic [3:0]  ld_req_slot,
  input  logic        wb_req_valid,
  output logic        wb_req_ready,
  input  logic [19:0] wb_req_seg,
  input  logic [3:0]  wb_req_slot,
  output logic        ld_done_valid,
  output logic [3:0]  ld_done_slot,
  output logic        wb_done_valid,
  output logic [3:0]  wb_done_slot,
  output logic        se_rd_valid,
  input  logic        se_rd_ready,
  output logic [3:0]  se_rd_slot,
  output logic [6:0]  se_rd_word,
  input  logic        se_rd_data_valid,
  input  logic [63:0] se_rd_data,
  output logic        se_wr_valid,
  input  logic        se_wr_ready,
  output logic [3:0]  se_wr_slot,
  output logic [6:0]  se_wr_word,
  output logic [63:0] se_wr_data,
  output logic        dma_up,
  output logic        idle,
  input  logic        seg_ld_tvalid,
  output logic        seg_ld_tready,
  input  logic [63:0] seg_ld_tdata,
  input  logic        seg_ld_tlast,
  output logic        seg_wb_tvalid,
  input  logic        seg_wb_tready,
  output logic [63:0] seg_wb_tdata,
  output logic        seg_wb_tlast,
  output logic [1:0]  seg_wb_tuser
);

  import mus_pkg::*;

  localparam int LIST_DEPTH = 4;
  localparam int LIST_PTR_W = 3;
  // Sixteen words cover a pointer's round trip between the domains with the write pointer's third stage, so that
  // the streams move a word in every DMA cycle.
  localparam int FIFO_DEPTH_LOG2 = 4;
  localparam int FIFO_DEPTH = 1 << FIFO_DEPTH_LOG2;
  localparam int CREDIT_W = FIFO_DEPTH_LOG2 + 2;
  localparam int ACK_W = 3;
  localparam logic [WORD_W-1:0] LAST_WORD = '1;

  logic core_request;
  logic core_acknowledge;
  logic dma_request;
  logic dma_acknowledge;
  logic dma_ack_sync;
  logic link_now;
  logic link_now_q;
  logic link_q;
  logic active;
  logic wb_fifo_clear;

  logic [LIST_DEPTH-1:0][TAG_W-1:0] wb_seg;
  logic [LIST_DEPTH-1:0][SLOT_W-1:0] wb_slot;
  logic [LIST_PTR_W-1:0] wb_head;
  logic [LIST_PTR_W-1:0] wb_send;
  logic [LIST_PTR_W-1:0] wb_tail;
  logic wb_full;
  logic wb_unsent;
  logic wb_take;
  logic [LIST_DEPTH-1:0][TAG_W-1:0] ld_seg;
  logic [LIST_DEPTH-1:0][SLOT_W-1:0] ld_slot;
  logic [LIST_PTR_W-1:0] ld_head;
  logic [LIST_PTR_W-1:0] ld_send;
  logic [LIST_PTR_W-1:0] ld_fill;
  logic [LIST_PTR_W-1:0] ld_tail;
  logic ld_full;
  logic ld_unsent;
  logic ld_take;
  logic accept_open;

  logic [FIFO_DEPTH_LOG2:0] wb_used;
  logic header_room;
  logic send_wb;
  logic send_ld;
  logic [TAG_W-1:0] header_seg;
  logic reading;
  logic [WORD_W:0] read_count;
  logic [WORD_W-1:0] return_count;
  logic [FIFO_DEPTH_LOG2:0] reads_out;
  logic read_credit;
  logic read_issue;
  logic data_push;
  logic last_return;
  logic read_done;
  logic wb_write;
  logic [65:0] wb_write_data;
  logic wb_read_enable;
  logic wb_read_valid;
  logic [65:0] wb_read_data;

  logic [ACK_W-1:0] ack_gray;
  logic [ACK_W-1:0] ack_gray_sync;
  logic [ACK_W-1:0] ack_count;
  logic ack_seen;

  logic ld_pop;
  logic ld_read_valid;
  logic [63:0] ld_read_data;
  logic ld_write_enable;
  logic [63:0] ld_write_data;
  logic [FIFO_DEPTH_LOG2:0] ld_write_used;
  logic [WORD_W-1:0] ld_word;
  logic ld_complete;
  logic dma_read_clear;
  logic dma_write_clear;

  // reset handshake
  mus_sync u_dma_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (dma_request),
    .q    (core_acknowledge)
  );

  mus_sync u_dma_ack_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (dma_acknowledge),
    .q    (dma_ack_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request <= 1'b1;
    end else if (dma_ack_sync) begin
      core_request <= 1'b0;
    end
  end

  assign link_now = !core_request && !dma_ack_sync && !core_acknowledge;

  // The link comes up only after the cache traffic of a cut request has ended. Being two cycles later than the
  // handshake, it also covers the skew between the handshake and the pointers crossing beside it, whose
  // synchronizers are one stage longer.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_now_q <= 1'b0;
      link_q <= 1'b0;
    end else begin
      link_now_q <= link_now;
      link_q <= link_now && link_now_q && (link_q || (!reading && !se_wr_valid));
    end
  end

  assign active = link_q && link_now;

  assign dma_up = link_q;

  assign wb_fifo_clear = dma_ack_sync || core_acknowledge;

  // request lists
  assign wb_full = wb_tail - wb_head == LIST_PTR_W'(LIST_DEPTH);

  assign ld_full = ld_tail - ld_head == LIST_PTR_W'(LIST_DEPTH);

  assign wb_unsent = wb_send != wb_tail;

  assign ld_unsent = ld_send != ld_tail;

  assign accept_open = active && !reading && !wb_unsent && !ld_unsent;

  assign wb_req_ready = accept_open && !wb_full;

  assign wb_take = wb_req_valid && wb_req_ready;

  assign ld_req_ready = accept_open && !ld_full && !wb_take;

  assign ld_take = ld_req_valid && ld_req_ready;

  always_ff @(posedge core_clk) begin
    if (wb_take) begin
      wb_seg[wb_tail[LIST_PTR_W-2:0]] <= wb_req_seg;
      wb_slot[wb_tail[LIST_PTR_W-2:0]] <= wb_req_slot;
    end
    if (ld_take) begin
      ld_seg[ld_tail[LIST_PTR_W-2:0]] <= ld_req_seg;
      ld_slot[ld_tail[LIST_PTR_W-2:0]] <= ld_req_slot;
    end
  end

  // header send
  assign header_room = wb_used < (FIFO_DEPTH_LOG2 + 1)'(FIFO_DEPTH);

  assign send_wb = active && !reading && wb_unsent && header_room;

  assign send_ld = active && !reading && !wb_unsent && ld_unsent && header_room;

  assign header_seg = wb_unsent ? wb_seg[wb_send[LIST_PTR_W-2:0]] : ld_seg[ld_send[LIST_PTR_W-2:0]];

  // write-back reads
  assign read_credit = CREDIT_W'(wb_used) + CREDIT_W'(reads_out) < CREDIT_W'(FIFO_DEPTH);

  assign read_issue = reading && active && !read_count[WORD_W] && (!se_rd_valid || se_rd_ready) && read_credit;

  assign data_push = reading && active && se_rd_data_valid;

  assign last_return = return_count == LAST_WORD;

  assign read_done = (data_push && last_return) || (!active && reads_out == '0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reading <= 1'b0;
      read_count <= '0;
      return_count <= '0;
      reads_out <= '0;
      se_rd_valid <= 1'b0;
      se_rd_slot <= '0;
      se_rd_word <= '0;
    end else begin
      if (send_wb) begin
        reading <= 1'b1;
        read_count <= '0;
        return_count <= '0;
        se_rd_slot <= wb_slot[wb_send[LIST_PTR_W-2:0]];
      end else begin
        if (read_done) begin
          reading <= 1'b0;
        end
        if (read_issue) begin
          read_count <= read_count + 1'b1;
        end
        if (data_push) begin
          return_count <= return_count + 1'b1;
        end
      end
      reads_out <= reads_out + (FIFO_DEPTH_LOG2 + 1)'(read_issue) - (FIFO_DEPTH_LOG2 + 1)'(se_rd_data_valid);
      se_rd_valid <= read_issue || (se_rd_valid && !se_rd_ready);
      if (read_issue) begin
        se_rd_word <= read_count[WORD_W-1:0];
      end
    end
  end

  // core to DMA FIFO
  assign wb_write = send_wb || send_ld || data_push;

  assign wb_write_data = reading ? {1'b0, last_return, se_rd_data} : {!wb_unsent, !wb_unsent, 44'd0, header_seg};

  mus_async_fifo #(
    .WIDTH     (66),
    .DEPTH_LOG2(FIFO_DEPTH_LOG2)
  ) u_wb_fifo (
    .write_clk   (core_clk),
    .write_rst_n (core_rst_n),
    .write_clear (wb_fifo_clear),
    .write_enable(wb_write),
    .write_data  (wb_write_data),
    .write_used  (wb_used),
    .read_clk    (dma_clk),
    .read_rst_n  (dma_rst_n),
    .read_clear  (dma_read_clear),
    .read_enable (wb_read_enable),
    .read_valid  (wb_read_valid),
    .read_data   (wb_read_data)
  );

  // DMA side
  mus_seg_stream #(
    .FIFO_DEPTH_LOG2(FIFO_DEPTH_LOG2)
  ) u_stream (
    .clk             (dma_clk),
    .rst_n           (dma_rst_n),
    .core_request    (core_request),
    .core_acknowledge(core_acknowledge),
    .dma_request     (dma_request),
    .dma_acknowledge (dma_acknowledge),
    .read_clear      (dma_read_clear),
    .write_clear     (dma_write_clear),
    .wb_read_enable  (wb_read_enable),
    .wb_read_valid   (wb_read_valid),
    .wb_read_data    (wb_read_data),
    .ld_write_enable (ld_write_enable),
    .ld_write_data   (ld_write_data),
    .ld_write_used   (ld_write_used),
    .ack_gray        (ack_gray),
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

  // write-back acknowledge, one stage longer than the DMA reset request, as the FIFO pointers (mus_async_fifo)
  mus_sync #(
    .WIDTH (ACK_W),
    .STAGES(3)
  ) u_ack_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (ack_gray),
    .q    (ack_gray_sync)
  );

  assign ack_seen = active && ack_gray_sync != (ack_count ^ (ack_count >> 1));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_count <= '0;
      wb_done_valid <= 1'b0;
      wb_done_slot <= '0;
    end else begin
      if (!active) begin
        ack_count <= '0;
      end else if (ack_seen) begin
        ack_count <= ack_count + 1'b1;
      end
      wb_done_valid <= ack_seen;
      if (ack_seen) begin
        wb_done_slot <= wb_slot[wb_head[LIST_PTR_W-2:0]];
      end
    end
  end

  // DMA to core FIFO
  mus_async_fifo #(
    .WIDTH     (64),
    .DEPTH_LOG2(FIFO_DEPTH_LOG2)
  ) u_ld_fifo (
    .write_clk   (dma_clk),
    .write_rst_n (dma_rst_n),
    .write_clear (dma_write_clear),
    .write_enable(ld_write_enable),
    .write_data  (ld_write_data),
    .write_used  (ld_write_used),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .read_clear  (!active),
    .read_enable (ld_pop),
    .read_valid  (ld_read_valid),
    .read_data   (ld_read_data)
  );

  // load writes
  assign ld_pop = active && ld_read_valid && (!se_wr_valid || se_wr_ready);

  assign ld_complete = se_wr_valid && se_wr_ready && se_wr_word == LAST_WORD;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      se_wr_valid <= 1'b0;
      se_wr_slot <= '0;
      se_wr_word <= '0;
      ld_word <= '0;
      ld_done_valid <= 1'b0;
      ld_done_slot <= '0;
    end else begin
      se_wr_valid <= ld_pop || (se_wr_valid && !se_wr_ready);
      if (ld_pop) begin
        se_wr_slot <= ld_slot[ld_fill[LIST_PTR_W-2:0]];
        se_wr_word <= ld_word;
      end
      if (!active) begin
        ld_word <= '0;
      end else if (ld_pop) begin
        ld_word <= ld_word + 1'b1;
      end
      ld_done_valid <= ld_complete;
      if (ld_complete) begin
        ld_done_slot <= se_wr_slot;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (ld_pop) begin
      se_wr_data <= ld_read_data;
    end
  end

  // list pointers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wb_head <= '0;
      wb_send <= '0;
      wb_tail <= '0;
      ld_head <= '0;
      ld_send <= '0;
      ld_fill <= '0;
      ld_tail <= '0;
    end else begin
      if (wb_take) begin
        wb_tail <= wb_tail + 1'b1;
      end
      if (ack_seen) begin
        wb_head <= wb_head + 1'b1;
      end
      if (ld_take) begin
        ld_tail <= ld_tail + 1'b1;
      end
      if (ld_complete) begin
        ld_head <= ld_head + 1'b1;
      end

      // a cut link resends from the oldest request not finished
      if (!active) begin
        wb_send <= wb_head;
        ld_send <= ld_head;
        ld_fill <= ld_head;
      end else begin
        if (send_wb) begin
          wb_send <= wb_send + 1'b1;
        end
        if (send_ld) begin
          ld_send <= ld_send + 1'b1;
        end
        if (ld_pop && ld_word == LAST_WORD) begin
          ld_fill <= ld_fill + 1'b1;
        end
      end
    end
  end

  assign idle = wb_head == wb_tail && ld_head == ld_tail && !wb_done_valid && !ld_done_valid;

  // internal rules
  assert property (@(posedge core_clk) disable iff (!core_rst_n) !se_rd_data_valid || reads_out != '0)
    else $error("cache read data without a read");

  assert property (@(posedge core_clk) disable iff (!core_rst_n) !ack_seen || wb_head != wb_send)
    else $error("write-back acknowledged before it was sent");

  assert property (@(posedge core_clk) disable iff (!core_rst_n) !ld_pop || ld_fill != ld_send)
    else $error("load data without a load request");

endmodule
