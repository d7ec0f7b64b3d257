`timescale 1ns/1ps

module mus_dma_model
  import mus_ref_model_pkg::*;
(
  input  logic        dma_clk,
  input  logic        dma_rst_n,
  output logic        seg_ld_tvalid,
  input  logic        seg_ld_tready,
  output logic [63:0] seg_ld_tdata,
  output logic        seg_ld_tlast,
  input  logic        seg_wb_tvalid,
  output logic        seg_wb_tready,
  input  logic [63:0] seg_wb_tdata,
  input  logic        seg_wb_tlast,
  input  logic [1:0]  seg_wb_tuser
);

  class mus_load_job;
    logic [19:0] segment;
    logic [63:0] words[WORDS_PER_SEGMENT];
    int wait_cycles;
  endclass

  mus_flash_image flash;
  mus_ref_model model;
  mus_random random;

  // settings, written by the testbench
  int ready_percent = 100;
  int valid_percent = 100;
  int latency_cycles = 0;
  bit latency_random = 0;
  bit latency_from_request = 0;
  int stall_at_beat = -1;
  bit stalled = 0;

  // write-back and load-request packet being received
  bit packet_open = 0;
  bit packet_load = 0;
  int packet_beats = 0;
  logic [19:0] packet_segment = '0;
  logic [63:0] packet_words[WORDS_PER_SEGMENT];

  // load replies
  mus_load_job jobs[$];
  int load_beats = 0;

  // previous beat on seg_wb_ while it waited for tready
  bit wb_waiting = 0;
  logic [63:0] wb_waiting_data = '0;
  logic wb_waiting_last = 0;
  logic [1:0] wb_waiting_user = '0;

  // what a DMA reset left to be sent again
  bit in_reset = 0;
  realtime reset_time = 0;
  bit reset_acted = 0;
  bit resend_writeback = 0;
  logic [19:0] resend_writeback_segment = '0;
  logic [19:0] resend_loads[$];

  // load beats held back by seg_ld_tready, an error while full_rate_loads is set
  int load_stalls = 0;
  bit full_rate_loads = 0;

  int writebacks = 0;
  int writebacks_aborted = 0;
  int load_requests = 0;
  int loads_delivered = 0;
  int dma_resets = 0;
  int errors = 0;
  realtime last_beat_time = 0;
  logic [19:0] last_writeback_segment = '0;
  logic [19:0] last_load_segment = '0;
  logic [19:0] last_done_segment = '0;
  longint writeback_log[$];
  longint load_request_log[$];

  function void attach(mus_ref_model reference, int seed);
    model = reference;
    flash = reference.flash;
    random = new(seed * 7 + 3);
  endfunction

  function void fail(string message);
    errors++;
    if (model != null)
      model.fail(message);
    else
      $display("ERROR %0t ns: %s", $realtime, message);
  endfunction

  function bit writeback_open(logic [19:0] segment);
    return packet_open && !packet_load && packet_segment == segment;
  endfunction

  function bit idle();
    return !packet_open && jobs.size() == 0 && !seg_wb_tvalid;
  endfunction

  function void release_stall();
    stall_at_beat = -1;
    stalled = 0;
  endfunction

  // load request
  function void start_load(logic [19:0] segment);
    mus_load_job job;
    job = new();
    job.segment = segment;
    for (int w = 0; w < WORDS_PER_SEGMENT; w++)
      job.words[w] = flash.read_word(segment, w);
    job.wait_cycles = latency_random ? random.below(latency_cycles + 1) : latency_cycles;
    jobs.push_back(job);
    load_requests++;
    last_load_segment = segment;
    load_request_log.push_back(longint'(segment));
    if (resend_writeback)
      fail($sformatf("seg_wb: load request for segment %h before the write-back of segment %h cut by the DMA reset was sent again",
                     segment, resend_writeback_segment));
    if (resend_loads.size() != 0) begin
      if (resend_loads[0] != segment)
        fail($sformatf("seg_wb: first load request after the DMA reset is for segment %h, the cut load was for segment %h",
                       segment, resend_loads[0]));
      void'(resend_loads.pop_front());
    end
  endfunction

  // complete write-back
  function void store_writeback();
    if (model != null)
      model.check_writeback(packet_segment, packet_words);
    for (int w = 0; w < WORDS_PER_SEGMENT; w++) begin
      flash.write(int'({packet_segment, 8'h00}) + 2 * w, packet_words[w][31:0]);
      flash.write(int'({packet_segment, 8'h00}) + 2 * w + 1, packet_words[w][63:32]);
    end
    writebacks++;
    last_writeback_segment = packet_segment;
    writeback_log.push_back(longint'(packet_segment));
    if (resend_writeback && packet_segment == resend_writeback_segment)
      resend_writeback = 0;
    if (model != null)
      model.recheck_segment(packet_segment);
  endfunction

  function void writeback_beat();
    if (!packet_open) begin
      if (seg_wb_tdata[63:20] != 0)
        fail($sformatf("seg_wb: header %h has bits above 19 set", seg_wb_tdata));
      packet_segment = seg_wb_tdata[19:0];
      packet_load = seg_wb_tuser[0];
      packet_beats = 1;
      if (packet_load) begin
        if (!seg_wb_tlast)
          fail($sformatf("seg_wb: load request for segment %h without TLAST", packet_segment));
        if (seg_wb_tuser[1])
          fail($sformatf("seg_wb: load request for segment %h with the abort flag", packet_segment));
        start_load(packet_segment);
        packet_beats = 0;
      end else if (seg_wb_tlast) begin
        if (!seg_wb_tuser[1])
          fail($sformatf("seg_wb: write-back of segment %h ends at its header", packet_segment));
        writebacks_aborted++;
        packet_beats = 0;
      end else
        packet_open = 1;
      return;
    end

    if (seg_wb_tuser[0] != packet_load)
      fail($sformatf("seg_wb: tuser[0] changed inside the packet of segment %h", packet_segment));
    if (seg_wb_tuser[1] && !seg_wb_tlast)
      fail($sformatf("seg_wb: abort flag without TLAST in the write-back of segment %h", packet_segment));
    if (packet_beats <= WORDS_PER_SEGMENT)
      packet_words[packet_beats - 1] = seg_wb_tdata;
    packet_beats++;
    if (seg_wb_tlast) begin
      packet_open = 0;
      if (seg_wb_tuser[1])
        writebacks_aborted++;
      else if (packet_beats != WORDS_PER_SEGMENT + 1)
        fail($sformatf("seg_wb: write-back of segment %h has %0d data beats", packet_segment, packet_beats - 1));
      else
        store_writeback();
      packet_beats = 0;
    end else if (packet_beats > WORDS_PER_SEGMENT)
      fail($sformatf("seg_wb: write-back of segment %h has no TLAST on data beat 128", packet_segment));
  endfunction

  // The partner shares dma_rst_n, so it drops its own transfers as well.
  function void enter_reset();
    if (!in_reset) begin
      dma_resets++;
      reset_time = $realtime;
      if (packet_open && !packet_load) begin
        resend_writeback = 1;
        resend_writeback_segment = packet_segment;
      end
      resend_loads.delete();
      foreach (jobs[i])
        resend_loads.push_back(jobs[i].segment);
      jobs.delete();
      packet_open = 0;
      packet_beats = 0;
      load_beats = 0;
      wb_waiting = 0;
      in_reset = 1;
    end
    reset_acted = 1;
    seg_ld_tvalid = 0;
    seg_ld_tlast = 0;
    seg_wb_tready = 0;
  endfunction

  bit load_fire = 0;

  initial begin
    seg_ld_tvalid = 0;
    seg_ld_tdata = '0;
    seg_ld_tlast = 0;
    seg_wb_tready = 0;
    forever begin
      @(posedge dma_clk or negedge dma_rst_n);
      if (!dma_rst_n) begin
        enter_reset();
        if (dma_clk && $realtime > reset_time && seg_wb_tvalid !== 1'b0)
          fail("seg_wb_tvalid is not low while dma_rst_n is asserted");
        if (dma_clk && $realtime > reset_time && seg_ld_tready !== 1'b0)
          fail("seg_ld_tready is not low while dma_rst_n is asserted");
        continue;
      end
      in_reset = 0;

      // outputs of the block
      if (reset_acted) begin
        if ($isunknown(seg_wb_tvalid))
          fail("seg_wb_tvalid is unknown");
        if ($isunknown(seg_ld_tready))
          fail("seg_ld_tready is unknown");
      end
      if (wb_waiting) begin
        if (seg_wb_tvalid !== 1'b1)
          fail("seg_wb: TVALID fell before TREADY");
        else if (seg_wb_tdata !== wb_waiting_data || seg_wb_tlast !== wb_waiting_last || seg_wb_tuser !== wb_waiting_user)
          fail($sformatf("seg_wb: beat changed while waiting for TREADY (%h to %h)", wb_waiting_data, seg_wb_tdata));
      end

      // transfers
      if (seg_wb_tvalid && seg_wb_tready) begin
        last_beat_time = $realtime;
        writeback_beat();
      end
      wb_waiting = seg_wb_tvalid && !seg_wb_tready;
      wb_waiting_data = seg_wb_tdata;
      wb_waiting_last = seg_wb_tlast;
      wb_waiting_user = seg_wb_tuser;

      if (seg_ld_tvalid && !seg_ld_tready) begin
        load_stalls++;
        if (full_rate_loads && jobs.size() != 0)
          fail($sformatf("seg_ld: beat %0d of the load of segment %h held back with no lookups on the cache",
                         load_beats, jobs[0].segment));
      end
      load_fire = seg_ld_tvalid && seg_ld_tready;
      if (load_fire) begin
        last_beat_time = $realtime;
        load_beats++;
        if (load_beats == WORDS_PER_SEGMENT) begin
          last_done_segment = jobs[0].segment;
          void'(jobs.pop_front());
          load_beats = 0;
          loads_delivered++;
        end
      end

      // next beats, driven after the edge
      #1;
      if (load_fire)
        seg_ld_tvalid = 0;
      if (stall_at_beat >= 0 && seg_wb_tvalid && !seg_wb_tuser[0] && packet_beats == stall_at_beat
          && (packet_open || stall_at_beat == 0))
        stalled = 1;
      seg_wb_tready = !stalled && random.chance(ready_percent);

      if (!seg_ld_tvalid && jobs.size() != 0) begin
        if (jobs[0].wait_cycles > 0)
          jobs[0].wait_cycles--;
        else if (random.chance(valid_percent)) begin
          seg_ld_tvalid = 1;
          seg_ld_tdata = jobs[0].words[load_beats];
          seg_ld_tlast = load_beats == WORDS_PER_SEGMENT - 1;
        end
      end

      // Loads behind the head count their latency down from the request. The
      // loop starts at index 1 because the head is counted above.
      if (latency_from_request)
        for (int i = 1; i < jobs.size(); i++)
          if (jobs[i].wait_cycles > 0)
            jobs[i].wait_cycles--;
    end
  end

endmodule
