module mus_ingress #(
  parameter int NUM_BANKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 host_valid,
  output logic                 host_ready,
  input  logic [63:0]          host_data,
  input  logic                 gc_valid,
  output logic                 gc_ready,
  input  logic [95:0]          gc_data,
  input  logic                 enable,
  output logic                 idle,
  output logic [NUM_BANKS-1:0] hq_push_valid,
  input  logic [NUM_BANKS-1:0] hq_push_ready,
  output logic [NUM_BANKS-1:0] gq_push_valid,
  input  logic [NUM_BANKS-1:0] gq_push_ready,
  output logic [27:0]          push_lpn,
  output logic [31:0]          push_ppn,
  output logic [31:0]          push_expected,
  output logic [15:0]          push_seq,
  output logic                 cfg_write,
  output logic [7:0]           cfg_addr,
  output logic [31:0]          cfg_data,
  output logic                 host_accept,
  output logic                 host_malformed,
  output logic                 mal_done_valid,
  input  logic                 mal_done_ready,
  output logic [27:0]          mal_done_lpn,
  output logic [31:0]          mal_done_ppn,
  input  logic [27:0]          search_lpn,
  output logic                 search_hit,
  output logic [31:0]          search_ppn
);

  import mus_pkg::*;

  logic [15:0] sequence_count;
  logic host_take;
  logic gc_take;

  logic [1:0] host_count;
  logic [1:0] host_count_next;
  logic [1:0][63:0] host_entry;
  logic [1:0][15:0] host_entry_seq;
  logic host_pop;

  logic [1:0] gc_count;
  logic [1:0] gc_count_next;
  logic [1:0][95:0] gc_entry;
  logic [1:0][15:0] gc_entry_seq;
  logic gc_pop;

  logic [1:0] malformed_credit;
  logic [1:0] malformed_credit_next;
  logic gc_take_malformed;

  logic [3:0] host_opcode;
  logic [3:0] gc_opcode;
  logic host_head_update;
  logic host_head_config;
  logic host_head_malformed;
  logic gc_head_malformed;
  logic host_first;
  logic pick_host;
  logic pick_gc;
  logic [27:0] pick_lpn;
  logic [3:0] pick_hash;
  logic [NUM_BANKS-1:0] pick_bank;

  logic dispatch_malformed;
  logic dispatch_valid;
  logic dispatch_leave;
  logic dispatch_free;

  logic [1:0] mal_count;
  logic [1:0][27:0] mal_lpn;
  logic [1:0][31:0] mal_ppn;
  logic mal_push;
  logic mal_pop;

  logic [2:0] search_match;

  // sequence stamp
  assign host_take = host_valid && host_ready;
  assign gc_take = gc_valid && gc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= '0;
    end else begin
      sequence_count <= sequence_count + {14'd0, host_take && gc_take, host_take ^ gc_take};
    end
  end

  // host skid buffer
  assign host_count_next = host_count - {1'b0, host_pop} + {1'b0, host_take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_count <= 2'd0;
      host_ready <= 1'b0;
    end else begin
      host_count <= host_count_next;
      host_ready <= enable && host_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (host_take && host_count == {1'b0, host_pop}) begin
      host_entry[0] <= host_data;
      host_entry_seq[0] <= sequence_count;
    end else if (host_pop) begin
      host_entry[0] <= host_entry[1];
      host_entry_seq[0] <= host_entry_seq[1];
    end
    if (host_take && host_count != {1'b0, host_pop}) begin
      host_entry[1] <= host_data;
      host_entry_seq[1] <= sequence_count;
    end
  end

  // gc skid buffer
  assign gc_count_next = gc_count - {1'b0, gc_pop} + {1'b0, gc_take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gc_count <= 2'd0;
      gc_ready <= 1'b0;
    end else begin
      gc_count <= gc_count_next;
      gc_ready <= enable && gc_count_next != 2'd2 && malformed_credit_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (gc_take && gc_count == {1'b0, gc_pop}) begin
      gc_entry[0] <= gc_data;
      gc_entry_seq[0] <= sequence_count + {15'd0, host_take};
    end else if (gc_pop) begin
      gc_entry[0] <= gc_entry[1];
      gc_entry_seq[0] <= gc_entry_seq[1];
    end
    if (gc_take && gc_count != {1'b0, gc_pop}) begin
      gc_entry[1] <= gc_data;
      gc_entry_seq[1] <= sequence_count + {15'd0, host_take};
    end
  end

  // malformed completion credit
  // A GC word is taken only while every malformed word already accepted has a place in the
  // completion buffer, so a malformed word never waits in the dispatch register.
  assign gc_take_malformed = gc_take && gc_data[95:92] != OP_RELOCATE;
  assign malformed_credit_next = malformed_credit + {1'b0, gc_take_malformed} - {1'b0, mal_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed_credit <= 2'd0;
    end else begin
      malformed_credit <= malformed_credit_next;
    end
  end

  // oldest head
  // Both heads are at most two sequence numbers apart, so the low three bits order them.
  assign host_opcode = host_entry[0][63:60];
  assign gc_opcode = gc_entry[0][95:92];
  assign host_head_update = host_opcode == OP_UPDATE;
  assign host_head_config = host_opcode == OP_CONFIG;
  assign host_head_malformed = !host_head_update && !host_head_config;
  assign gc_head_malformed = gc_opcode != OP_RELOCATE;
  assign host_first = 3'(host_entry_seq[0][2:0] - gc_entry_seq[0][2:0]) > 3'd3;
  assign pick_host = host_count != 2'd0 && (gc_count == 2'd0 || host_first);
  assign pick_gc = gc_count != 2'd0 && !pick_host;
  assign pick_lpn = pick_host ? host_entry[0][59:32] : gc_entry[0][91:64];
  assign pick_hash = bank_hash(pick_lpn) % 4'(NUM_BANKS);

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      pick_bank[bank] = pick_hash == 4'(bank);
    end
  end

  // dispatch register
  assign dispatch_valid = |hq_push_valid || |gq_push_valid || cfg_write || dispatch_malformed;
  assign dispatch_leave = |(hq_push_valid & hq_push_ready) || |(gq_push_valid & gq_push_ready)
                          || cfg_write || dispatch_malformed;
  assign dispatch_free = !dispatch_valid || dispatch_leave;
  assign host_pop = pick_host && dispatch_free;
  assign gc_pop = pick_gc && dispatch_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hq_push_valid <= '0;
      gq_push_valid <= '0;
      cfg_write <= 1'b0;
      dispatch_malformed <= 1'b0;
    end else if (dispatch_free) begin
      hq_push_valid <= pick_bank & {NUM_BANKS{pick_host && host_head_update}};
      gq_push_valid <= pick_bank & {NUM_BANKS{pick_gc && !gc_head_malformed}};
      cfg_write <= pick_host && host_head_config;
      dispatch_malformed <= pick_gc && gc_head_malformed;
    end
  end

  always_ff @(posedge clk) begin
    if (host_pop || gc_pop) begin
      push_lpn <= pick_lpn;
      push_ppn <= pick_host ? host_entry[0][31:0] : gc_entry[0][31:0];
      push_expected <= gc_entry[0][63:32];
      push_seq <= pick_host ? host_entry_seq[0] : gc_entry_seq[0];
    end
  end

  assign cfg_addr = push_lpn[7:0];
  assign cfg_data = push_ppn;

  // host word counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_accept <= 1'b0;
      host_malformed <= 1'b0;
    end else begin
      host_accept <= host_pop && host_head_update;
      host_malformed <= host_pop && host_head_malformed;
    end
  end

  // malformed completion buffer
  assign mal_push = dispatch_malformed;
  assign mal_pop = mal_done_valid && mal_done_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mal_count <= 2'd0;
      mal_done_valid <= 1'b0;
    end else begin
      mal_count <= mal_count + {1'b0, mal_push} - {1'b0, mal_pop};
      mal_done_valid <= mal_count + {1'b0, mal_push} - {1'b0, mal_pop} != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (mal_push && mal_count == {1'b0, mal_pop}) begin
      mal_lpn[0] <= push_lpn;
      mal_ppn[0] <= push_ppn;
    end else if (mal_pop) begin
      mal_lpn[0] <= mal_lpn[1];
      mal_ppn[0] <= mal_ppn[1];
    end
    if (mal_push && mal_count != {1'b0, mal_pop}) begin
      mal_lpn[1] <= push_lpn;
      mal_ppn[1] <= push_ppn;
    end
  end

  assign mal_done_lpn = mal_lpn[0];
  assign mal_done_ppn = mal_ppn[0];

  // host update search, youngest first
  assign search_match[2] = host_count == 2'd2 && host_entry[1][63:60] == OP_UPDATE
                           && host_entry[1][59:32] == search_lpn;
  assign search_match[1] = host_count != 2'd0 && host_head_update && host_entry[0][59:32] == search_lpn;
  assign search_match[0] = |hq_push_valid && push_lpn == search_lpn;
  assign search_hit = |search_match;

  always_comb begin
    if (search_match[2]) begin
      search_ppn = host_entry[1][31:0];
    end else if (search_match[1]) begin
      search_ppn = host_entry[0][31:0];
    end else begin
      search_ppn = push_ppn;
    end
  end

  assign idle = host_count == 2'd0 && gc_count == 2'd0 && !dispatch_valid && mal_count == 2'd0
                && !host_ready && !gc_ready;

  // checks
  mal_buffer_room: assert property (@(posedge clk) disable iff (!rst_n)
    !mal_push || mal_count != 2'd2 || mal_pop)
    else $error("malformed completion buffer overflow");

  head_distance: assert property (@(posedge clk) disable iff (!rst_n)
    host_count == 2'd0 || gc_count == 2'd0 || 16'(host_entry_seq[0] - gc_entry_seq[0] + 16'd2) <= 16'd4)
    else $error("skid heads out of sequence range");

endmodule
