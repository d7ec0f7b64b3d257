`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_HALF = 4.25;
  localparam realtime DMA_HALF = 5.0;
  localparam int SEGMENTS = 20;
  localparam int WAIT_LIMIT = 20000;

  logic core_clk = 1'b0;
  logic dma_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic dma_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // data inputs are X whenever their valid is low
  logic host_valid = 1'b0;
  logic [63:0] host_data = 'x;
  logic gc_valid = 1'b0;
  logic [95:0] gc_data = 'x;
  logic gc_done_ready = 1'b0;
  logic lkp_req_valid = 1'b0;
  logic [5:0] lkp_req_tag = 'x;
  logic [27:0] lkp_req_lpn = 'x;
  logic lkp_rsp_ready = 1'b0;
  logic seg_ld_tvalid = 1'b0;
  logic [63:0] seg_ld_tdata = 'x;
  logic seg_ld_tlast = 1'bx;
  logic seg_wb_tready = 1'b0;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [8:0] bist_addr = 'x;
  logic [63:0] bist_din = 'x;
  logic [63:0] bist_bm = 'x;

  wire host_ready, gc_ready, gc_done_valid, lkp_req_ready, lkp_rsp_valid;
  wire [27:0] gc_done_lpn;
  wire [31:0] gc_done_ppn;
  wire [1:0] gc_done_status;
  wire [5:0] lkp_rsp_tag;
  wire [31:0] lkp_rsp_ppn;
  wire [1:0] lkp_rsp_result;
  wire seg_ld_tready, seg_wb_tvalid, seg_wb_tlast;
  wire [63:0] seg_wb_tdata;
  wire [1:0] seg_wb_tuser;
  wire bist_ready, stat_ready, stat_dma_up;
  wire [11:0] bist_fail;
  wire [11:0] stat_log_entries;
  wire [15:0] stat_seg_valid, stat_update_count, stat_commit_count, stat_stale_count;
  wire [15:0] stat_load_count, stat_writeback_count;
  wire [7:0] stat_malformed_count;

  dory_mus dut (.*);

  always #CORE_HALF core_clk = ~core_clk;
  always #DMA_HALF dma_clk = ~dma_clk;

  // control outputs
  localparam int CONTROLS = 14;
  wire [11:0] control [CONTROLS];
  assign control[0] = host_ready;
  assign control[1] = gc_ready;
  assign control[2] = gc_done_valid;
  assign control[3] = lkp_req_ready;
  assign control[4] = lkp_rsp_valid;
  assign control[5] = seg_ld_tready;
  assign control[6] = seg_wb_tvalid;
  assign control[7] = seg_wb_tlast;
  assign control[8] = seg_wb_tuser;
  assign control[9] = stat_ready;
  assign control[10] = stat_dma_up;
  assign control[11] = bist_ready;
  assign control[12] = bist_fail;
  assign control[13] = scan_out;
  string control_name [CONTROLS] = '{"host_ready", "gc_ready", "gc_done_valid", "lkp_req_ready", "lkp_rsp_valid",
    "seg_ld_tready", "seg_wb_tvalid", "seg_wb_tlast", "seg_wb_tuser", "stat_ready", "stat_dma_up", "bist_ready",
    "bist_fail", "scan_out"};

  // every control output is sampled at each falling edge of either clock once the first reset has acted
  bit armed = 1'b0;
  int samples = 0;
  int unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  string phase = "start";
  string first_phase [CONTROLS];

  task automatic sample();
    if (!armed) return;
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
          first_phase[index] = phase;
        end
        unknown[index]++;
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge dma_clk) sample();

  // traffic counts
  int host_words = 0;
  int config_words = 0;
  int relocations = 0;
  int completions = 0;
  int lookups = 0;
  int responses = 0;
  int writebacks = 0;
  int load_requests = 0;
  int loads_sent = 0;
  int aborted = 0;
  int dropped = 0;
  int ready_rises = 0;
  int failures = 0;

  // each handshake starts and ends at a falling edge, and ready seen there holds through the next rising edge
  task automatic host_send(logic [63:0] word);
    host_valid = 1'b1;
    host_data = word;
    forever begin
      automatic bit taken = host_ready === 1'b1;
      @(negedge core_clk);
      if (taken) break;
    end
    host_valid = 1'b0;
    host_data = 'x;
  endtask

  task automatic configure(logic [7:0] address, logic [31:0] value);
    host_send({4'hC, 20'h0, address, value});
    config_words++;
  endtask

  function automatic logic [27:0] random_lpn();
    return {8'h00, 12'($urandom_range(SEGMENTS - 1) * 37), 8'($urandom)};
  endfunction

  logic [31:0] mapping [logic [27:0]];

  task automatic host_traffic(int words);
    repeat (words) begin
      automatic logic [27:0] lpn = random_lpn();
      automatic logic [31:0] ppn = $urandom;
      repeat ($urandom_range(2)) @(negedge core_clk);
      host_send({4'h1, lpn, ppn});
      mapping[lpn] = ppn;
      host_words++;
    end
  endtask

  task automatic gc_traffic(int words);
    repeat (words) begin
      automatic logic [27:0] lpn = random_lpn();
      automatic logic [31:0] expected = mapping.exists(lpn) && $urandom_range(1) ? mapping[lpn] : $urandom;
      repeat ($urandom_range(4)) @(negedge core_clk);
      gc_valid = 1'b1;
      gc_data = {4'h2, lpn, expected, 32'($urandom)};
      forever begin
        automatic bit taken = gc_ready === 1'b1;
        @(negedge core_clk);
        if (taken) break;
      end
      gc_valid = 1'b0;
      gc_data = 'x;
      relocations++;
    end
  endtask

  task automatic lookup_traffic(int requests);
    repeat (requests) begin
      repeat ($urandom_range(3)) @(negedge core_clk);
      lkp_req_valid = 1'b1;
      lkp_req_tag = 6'($urandom);
      lkp_req_lpn = random_lpn();
      forever begin
        automatic bit taken = lkp_req_ready === 1'b1;
        @(negedge core_clk);
        if (taken) break;
      end
      lkp_req_valid = 1'b0;
      lkp_req_tag = 'x;
      lkp_req_lpn = 'x;
      lookups++;
    end
  endtask

  task automatic traffic(int words);
    fork
      host_traffic(words);
      gc_traffic(words / 4);
      lookup_traffic(words / 2);
    join
  endtask

  // completion and response ports take most beats
  always @(negedge core_clk) begin
    gc_done_ready = $urandom_range(99) < 75;
    lkp_rsp_ready = $urandom_range(99) < 75;
    if (gc_done_valid === 1'b1 && gc_done_ready) completions++;
    if (lkp_rsp_valid === 1'b1 && lkp_rsp_ready) responses++;
  end

  // DMA: takes write-backs and load requests, answers each load request with 128 beats
  int jobs = 0;
  int beats = 0;
  bit offered = 1'b0;
  bit taken_load = 1'b0;

  always @(negedge dma_rst_n) begin
    dropped += jobs;
    jobs = 0;
    beats = 0;
    offered = 1'b0;
    seg_ld_tvalid = 1'b0;
    seg_ld_tdata = 'x;
    seg_ld_tlast = 1'bx;
    seg_wb_tready = 1'b0;
  end

  always @(negedge dma_clk) begin
    if (dma_rst_n) begin
      if (offered && taken_load) begin
        beats++;
        if (beats == 128) begin
          beats = 0;
          jobs--;
          loads_sent++;
        end
      end
      if (!offered || taken_load) begin
        if (jobs > 0 && $urandom_range(99) < 85) begin
          seg_ld_tvalid = 1'b1;
          seg_ld_tdata = {$urandom, $urandom};
          seg_ld_tlast = beats == 127;
        end else begin
          seg_ld_tvalid = 1'b0;
          seg_ld_tdata = 'x;
          seg_ld_tlast = 1'bx;
        end
      end
      offered = seg_ld_tvalid;
      taken_load = seg_ld_tready === 1'b1;

      seg_wb_tready = $urandom_range(99) < 80;
      if (seg_wb_tvalid === 1'b1 && seg_wb_tready && seg_wb_tlast === 1'b1) begin
        if (seg_wb_tuser[0] === 1'b1) begin
          load_requests++;
          jobs++;
        end else begin
          writebacks++;
          if (seg_wb_tuser[1] === 1'b1) aborted++;
        end
      end
    end
  end

  task automatic wait_for(input bit bist, input string what);
    int cycles = 0;
    while ((bist ? bist_ready : stat_ready) !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if ((bist ? bist_ready : stat_ready) !== 1'b1) begin
      $display("FAIL wait: %s did not rise within %0d cycles, in %s", what, WAIT_LIMIT, phase);
      failures++;
    end
  endtask

  task automatic wait_ready(string why);
    phase = why;
    wait_for(1'b0, "stat_ready");
    if (stat_ready === 1'b1) ready_rises++;
  endtask

  initial begin
    // both resets, from the start
    phase = "reset of both domains";
    repeat (4) @(negedge dma_clk);
    @(negedge core_clk);
    armed = 1'b1;
    repeat (6) @(negedge dma_clk);
    dma_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ready("log sweep after the first reset");

    // traffic with a low watermark, so that banks drain and segments load and evict
    phase = "traffic";
    configure(8'h00, 32'd4);
    traffic(400);
    configure(8'h04, 32'd1);
    traffic(100);

    // core reset alone while write-backs run
    phase = "core reset";
    configure(8'h04, 32'd1);
    repeat (30) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ready("log sweep after the core reset");

    // DMA reset alone while loads and write-backs run
    phase = "traffic before the DMA reset";
    configure(8'h00, 32'd2);
    traffic(200);
    configure(8'h03, 32'd1);
    repeat (40) @(negedge core_clk);
    phase = "DMA reset";
    dma_rst_n = 1'b0;
    repeat (5) @(negedge dma_clk);
    dma_rst_n = 1'b1;
    phase = "traffic after the DMA reset";
    configure(8'h03, 32'd0);
    traffic(150);
    configure(8'h02, 32'd0);
    host_send({4'h7, 60'h0});

    // BIST entry waits for the drain, which the reset watermark stops
    phase = "BIST";
    configure(8'h00, 32'd256);
    repeat (100) @(negedge core_clk);
    bist_en = 1'b1;
    wait_for(1'b1, "bist_ready");
    for (int step = 0; step < 2; step++) begin
      bist_men = 1'b1;
      bist_wen = step == 0;
      bist_ren = step == 1;
      bist_addr = 9'h005;
      bist_din = 64'h0123_4567_89ab_cdef;
      bist_bm = '1;
      @(negedge core_clk);
    end
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = 'x;
    bist_din = 'x;
    bist_bm = 'x;
    repeat (4) @(negedge core_clk);
    bist_en = 1'b0;
    wait_ready("log sweep after BIST");
    phase = "idle";
    repeat (200) @(negedge core_clk);
    $display("NOTE end at %0.1f us", $realtime / 1000.0);
    report();
  end

  initial begin
    #2ms;
    $display("FAIL bench: stopped at 2 ms in %s", phase);
    report();
  end

  task automatic report();
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] == 0) begin
        $display("PASS known %s: 0 or 1 at all %0d samples after the first reset", control_name[index], samples);
      end else begin
        $display("FAIL known %s: X or Z at %0d of %0d samples, first at %0.2f ns in %s", control_name[index],
                 unknown[index], samples, first_unknown[index], first_phase[index]);
      end
    end
    if (ready_rises == 3 && failures == 0) begin
      $display("PASS sequence: stat_ready rose after both resets, the core reset and BIST");
    end else begin
      $display("FAIL sequence: stat_ready rose %0d of 3 times, %0d waits ran out", ready_rises, failures);
    end
    if (host_words && relocations && completions && lookups && responses && writebacks && load_requests && loads_sent) begin
      $display("PASS traffic: %0d updates, %0d configuration writes, %0d relocations, %0d completions, %0d lookups, %0d responses, %0d write-backs (%0d cut by the core reset), %0d load requests, %0d loads (%0d dropped at the DMA reset)",
               host_words, config_words, relocations, completions, lookups, responses, writebacks, aborted, load_requests, loads_sent, dropped);
    end else begin
      $display("FAIL traffic: %0d updates, %0d relocations, %0d completions, %0d lookups, %0d responses, %0d write-backs, %0d load requests, %0d loads; each must be above 0",
               host_words, relocations, completions, lookups, responses, writebacks, load_requests, loads_sent);
    end
    $finish;
  endtask

endmodule
