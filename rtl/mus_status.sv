module mus_status #(
  parameter int NUM_BANKS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_BANKS+1:0]                src_valid,
  output logic [NUM_BANKS+1:0]                src_ready,
  input  logic [NUM_BANKS+1:0][27:0]          src_lpn,
  input  logic [NUM_BANKS+1:0][31:0]          src_ppn,
  input  logic [NUM_BANKS+1:0][1:0]           src_status,
  output logic                                gc_done_valid,
  input  logic                                gc_done_ready,
  output logic [27:0]                         gc_done_lpn,
  output logic [31:0]                         gc_done_ppn,
  output logic [1:0]                          gc_done_status,
  input  logic                                host_accept,
  input  logic                                host_malformed,
  input  logic                                load_done,
  input  logic                                writeback_done,
  input  logic                                counter_clear,
  input  logic [NUM_BANKS-1:0][9:0]           bank_entries,
  input  logic [15:0]                         seg_valid,
  input  logic                                ready,
  input  logic                                dma_up,
  output logic                                stat_ready,
  output logic                                stat_dma_up,
  output logic [11:0]                         stat_log_entries,
  output logic [15:0]                         stat_seg_valid,
  output logic [15:0]                         stat_update_count,
  output logic [15:0]                         stat_commit_count,
  output logic [15:0]                         stat_stale_count,
  output logic [7:0]                          stat_malformed_count,
  output logic [15:0]                         stat_load_count,
  output logic [15:0]                         stat_writeback_count,
  output logic                                idle
);

  import mus_pkg::*;

  localparam int SOURCES = NUM_BANKS + 2;

  logic [SOURCES-1:0] above_last;
  logic [SOURCES-1:0] masked_valid;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] taken;
  logic [SOURCES-1:0] waiting;
  logic [27:0] grant_lpn;
  logic [31:0] grant_ppn;
  logic [1:0] grant_status;
  logic push;
  logic pop;
  logic [1:0] count;
  logic second_valid;
  logic [27:0] second_lpn;
  logic [31:0] second_ppn;
  logic [1:0] second_status;
  logic leave_commit;
  logic leave_stale;
  logic leave_malformed;
  logic [11:0] entries_sum;

  // round-robin grant
  // The grant is chosen a cycle ahead among the sources that stay valid, so src_ready comes from
  // flops and no path runs from a source's valid back to its own ready.
  assign taken = src_valid & src_ready;
  assign waiting = src_valid & ~src_ready;
  assign masked_valid = waiting & above_last;
  assign candidates = (|masked_valid) ? masked_valid : waiting;
  assign src_ready = grant & {SOURCES{count != 2'd2}};
  assign push = |taken;

  always_comb begin
    grant_lpn = '0;
    grant_ppn = '0;
    grant_status = '0;
    for (int source = 0; source < SOURCES; source++) begin
      grant_lpn = grant_lpn | ({28{grant[source]}} & src_lpn[source]);
      grant_ppn = grant_ppn | ({32{grant[source]}} & src_ppn[source]);
      grant_status = grant_status | ({2{grant[source]}} & src_status[source]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      above_last <= '1;
    end else begin
      grant <= candidates & (~candidates + 1'b1);
      if (push) begin
        above_last <= ~(taken | (taken - 1'b1));
      end
    end
  end

  // completion buffer
  assign pop = gc_done_valid && gc_done_ready;
  assign second_valid = count == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      gc_done_valid <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      gc_done_valid <= (count + {1'b0, push} - {1'b0, pop}) != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!gc_done_valid || pop) begin
      if (second_valid) begin
        gc_done_lpn <= second_lpn;
        gc_done_ppn <= second_ppn;
        gc_done_status <= second_status;
      end else begin
        gc_done_lpn <= grant_lpn;
        gc_done_ppn <= grant_ppn;
        gc_done_status <= grant_status;
      end
    end
    if (push) begin
      second_lpn <= grant_lpn;
      second_ppn <= grant_ppn;
      second_status <= grant_status;
    end
  end

  // completion counters
  assign leave_commit = pop && gc_done_status == DONE_COMMIT;
  assign leave_stale = pop && gc_done_status == DONE_STALE;
  assign leave_malformed = pop && gc_done_status == DONE_MALFORMED;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_update_count <= '0;
      stat_commit_count <= '0;
      stat_stale_count <= '0;
      stat_malformed_count <= '0;
      stat_load_count <= '0;
      stat_writeback_count <= '0;
    end else if (counter_clear) begin
      // The clear reaches this register one cycle after the counts of a host word popped with it would, so what
      // is counted in its cycle comes after it and is kept.
      stat_update_count <= {15'd0, host_accept};
      stat_commit_count <= {15'd0, leave_commit};
      stat_stale_count <= {15'd0, leave_stale};
      stat_malformed_count <= {7'd0, leave_malformed} + {7'd0, host_malformed};
      stat_load_count <= {15'd0, load_done};
      stat_writeback_count <= {15'd0, writeback_done};
    end else begin
      stat_update_count <= stat_update_count + {15'd0, host_accept};
      stat_commit_count <= stat_commit_count + {15'd0, leave_commit};
      stat_stale_count <= stat_stale_count + {15'd0, leave_stale};
      stat_malformed_count <= stat_malformed_count + {7'd0, leave_malformed} + {7'd0, host_malformed};
      stat_load_count <= stat_load_count + {15'd0, load_done};
      stat_writeback_count <= stat_writeback_count + {15'd0, writeback_done};
    end
  end

  // status registers
  always_comb begin
    entries_sum = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      entries_sum = entries_sum + {2'b00, bank_entries[bank]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_ready <= 1'b0;
      stat_dma_up <= 1'b0;
      stat_log_entries <= '0;
      stat_seg_valid <= '0;
    end else begin
      stat_ready <= ready;
      stat_dma_up <= dma_up;
      stat_log_entries <= entries_sum;
      stat_seg_valid <= seg_valid;
    end
  end

  assign idle = count == 2'd0;

endmodule
