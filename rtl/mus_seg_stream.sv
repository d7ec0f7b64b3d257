module mus_seg_stream #(
  parameter int FIFO_DEPTH_LOG2 = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_request,
  input  logic        core_acknowledge,
  output logic        dma_request,
  output logic        dma_acknowledge,
  output logic        read_clear,
  output logic        write_clear,
  output logic        wb_read_enable,
  input  logic        wb_read_valid,
  input  logic [65:0] wb_read_data,
  output logic        ld_write_enable,
  output logic [63:0] ld_write_data,
  input  logic [FIFO_DEPTH_LOG2:0] ld_write_used,
  output logic [2:0]  ack_gray,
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

  localparam int FIFO_DEPTH = 1 << FIFO_DEPTH_LOG2;
  localparam int SPACE_W = FIFO_DEPTH_LOG2 + 2;
  localparam int LOAD_COUNT_W = 6;

  logic core_ack_sync;
  logic link_ok;
  logic link_ok_q;
  logic run;
  logic active;
  logic wb_transfer;
  logic wb_advance;
  logic wb_open;
  logic wb_open_next;
  logic wb_close;
  logic header_sent;
  logic wb_acked;
  logic [2:0] ack_count;
  logic [2:0] ack_next;
  logic ld_valid;
  logic [63:0] ld_data;
  logic ld_last;
  logic ld_end;
  logic discarding;
  logic ld_space;
  logic [LOAD_COUNT_W-1:0] pending;
  logic [LOAD_COUNT_W-1:0] pending_next;
  logic [LOAD_COUNT_W-1:0] discard;
  logic [LOAD_COUNT_W-1:0] discard_next;

  // reset handshake
  mus_sync u_core_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_request),
    .q    (dma_acknowledge)
  );

  mus_sync u_core_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_acknowledge),
    .q    (core_ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_request <= 1'b1;
    end else if (core_ack_sync) begin
      dma_request <= 1'b0;
    end
  end

  assign link_ok = !dma_request && !dma_acknowledge && !core_ack_sync;

  assign read_clear = !link_ok;

  assign write_clear = dma_acknowledge || core_ack_sync;

  // The stream runs again only once the port is idle, so that a cut packet ends before new traffic, and two cycles
  // after the handshake, which covers the skew between the handshake and the cleared write pointer beside it, whose
  // synchronizer is one stage longer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_ok_q <= 1'b0;
      run <= 1'b0;
    end else begin
      link_ok_q <= link_ok;
      run <= link_ok && link_ok_q && (run || (!seg_wb_tvalid && !wb_open));
    end
  end

  assign active = run && link_ok;

  // write-back and load-request port
  assign wb_transfer = seg_wb_tvalid && seg_wb_tready;

  assign wb_advance = !seg_wb_tvalid || seg_wb_tready;

  assign wb_read_enable = wb_advance && active && wb_read_valid;

  assign wb_open_next = wb_transfer ? !seg_wb_tlast && !seg_wb_tuser[0] : wb_open;

  assign wb_close = wb_advance && !run && wb_open_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_wb_tvalid <= 1'b0;
      seg_wb_tlast <= 1'b0;
      seg_wb_tuser <= 2'b00;
      wb_open <= 1'b0;
    end else begin
      if (wb_advance) begin
        seg_wb_tvalid <= wb_read_enable || wb_close;
      end
      if (wb_read_enable) begin
        seg_wb_tlast <= wb_read_data[64];
        seg_wb_tuser <= {1'b0, wb_read_data[65]};
      end else if (wb_close) begin
        seg_wb_tlast <= 1'b1;
        seg_wb_tuser <= 2'b10;
      end
      wb_open <= wb_open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_read_enable) begin
      seg_wb_tdata <= wb_read_data[63:0];
    end
  end

  // write-back acknowledge count
  assign wb_acked = active && wb_transfer && seg_wb_tlast && seg_wb_tuser == 2'b00;

  assign ack_next = ack_count + 1'b1;

  always_ff @(posedge clk) begin
    if (write_clear) begin
      ack_count <= '0;
      ack_gray <= '0;
    end else if (wb_acked) begin
      ack_count <= ack_next;
      ack_gray <= ack_next ^ (ack_next >> 1);
    end
  end

  // load port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
    end else begin
      ld_valid <= seg_ld_tvalid && seg_ld_tready;
    end
  end

  always_ff @(posedge clk) begin
    ld_data <= seg_ld_tdata;
    ld_last <= seg_ld_tlast;
  end

  assign discarding = discard != '0;

  assign ld_write_enable = ld_valid && !discarding;

  assign ld_write_data = ld_data;

  // loads requested at the port and not yet returned
  assign header_sent = wb_transfer && seg_wb_tuser[0];

  assign ld_end = ld_valid && ld_last;

  assign pending_next = pending + LOAD_COUNT_W'(header_sent) - LOAD_COUNT_W'(ld_end);

  // While the stream is not running, every load still to come belongs to a core that has been reset.
  assign discard_next = run ? discard - LOAD_COUNT_W'(ld_end && discarding) : pending_next;

  // Ready counts the beat in the port register and one more that may arrive while it is granted.
  assign ld_space = SPACE_W'(ld_write_used) + SPACE_W'(ld_valid) + SPACE_W'(seg_ld_tready) < SPACE_W'(FIFO_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      discard <= '0;
      seg_ld_tready <= 1'b0;
    end else begin
      pending <= pending_next;
      discard <= discard_next;
      seg_ld_tready <= discard_next != '0 || (active && ld_space);
    end
  end

endmodule
