`timescale 1ns/1ps

// A flop caught by a reset at a FIFO writing edge, and a reset request that settles one reader cycle late in its
// first stage, do not arise in RTL simulation, so this top forces both into the testbench's design. It reaches into
// the design by name, so it stays out of the testbench that sign-off runs.
module mus_torn_word_tb;

  dory_mus_tb bench ();

  localparam logic [63:0] NEW_HALVES = 64'h0000_FFFF_0000_FFFF;

  bit enabled = 0;
  int torn_loads = 0;
  int torn_writebacks = 0;

  // load FIFO, between DMA edges
  realtime dma_edge = -1.0;
  logic ld_enable = 0;
  logic [4:0] ld_pointer;
  logic [15:0][63:0] ld_memory;
  logic [63:0] ld_data;
  logic [63:0] ld_torn;
  bit ld_torn_open = 0;

  // write-back FIFO, between core edges
  realtime core_edge = -1.0;
  logic wb_enable = 0;
  logic [4:0] wb_pointer;
  logic [15:0][65:0] wb_memory;
  logic [65:0] wb_data;
  logic [63:0] wb_torn;
  bit wb_torn_open = 0;

  // forced values
  logic [15:0][63:0] ld_memory_forced;
  logic [4:0] ld_pointer_forced;
  logic [4:0] ld_gray_forced;
  logic [15:0][65:0] wb_memory_forced;
  logic [4:0] wb_pointer_forced;
  logic [4:0] wb_gray_forced;
  logic [1:0] request_held = '0;

  initial
    enabled = $test$plusargs("torn_words");

  function automatic logic [63:0] tear(logic [63:0] old_word, logic [63:0] new_word);
    logic [63:0] torn;
    torn = (new_word & NEW_HALVES) | (old_word & ~NEW_HALVES);
    // each PPN of the word must come out wrong
    if (torn[31:0] == new_word[31:0])
      torn[30] = ~torn[30];
    if (torn[63:32] == new_word[63:32])
      torn[62] = ~torn[62];
    return torn;
  endfunction

  always @(posedge bench.dma_clk)
    dma_edge = $realtime;

  always @(posedge bench.core_clk)
    core_edge = $realtime;

  always @(negedge bench.dma_clk) begin
    ld_enable = bench.dut.u_seg_engine.u_ld_fifo.write_enable;
    ld_pointer = bench.dut.u_seg_engine.u_ld_fifo.write_pointer;
    ld_memory = bench.dut.u_seg_engine.u_ld_fifo.fifo_mem;
    ld_data = bench.dut.u_seg_engine.u_ld_fifo.write_data;
  end

  always @(negedge bench.core_clk) begin
    wb_enable = bench.dut.u_seg_engine.u_wb_fifo.write_enable;
    wb_pointer = bench.dut.u_seg_engine.u_wb_fifo.write_pointer;
    wb_memory = bench.dut.u_seg_engine.u_wb_fifo.fifo_mem;
    wb_data = bench.dut.u_seg_engine.u_wb_fifo.write_data;
  end

  // DMA reset at a load FIFO writing edge
  always @(negedge bench.dma_rst_n) begin
    realtime fall;
    fall = $realtime;
    #0.1;
    if (enabled && dma_edge == fall && ld_enable === 1'b1) begin
      ld_torn = tear(ld_memory[ld_pointer[3:0]], ld_data);
      ld_memory_forced = ld_memory;
      ld_memory_forced[ld_pointer[3:0]] = ld_torn;
      ld_pointer_forced = ld_pointer + 5'd1;
      ld_gray_forced = ld_pointer_forced ^ (ld_pointer_forced >> 1);
      request_held = bench.dut.u_seg_engine.u_dma_request_sync.sync_q;
      if (request_held !== 2'b00 || core_edge > fall)
        bench.fail("torn word: the DMA reset request was already crossing at the reset edge");
      $display("NOTE %0t ns: torn word: load FIFO entry %0d holds %h in place of %h, write pointer %0d",
               $realtime, ld_pointer[3:0], ld_torn, ld_data, ld_pointer_forced);
      force bench.dut.u_seg_engine.u_ld_fifo.fifo_mem = ld_memory_forced;
      force bench.dut.u_seg_engine.u_ld_fifo.write_pointer = ld_pointer_forced;
      force bench.dut.u_seg_engine.u_ld_fifo.write_gray = ld_gray_forced;
      force bench.dut.u_seg_engine.u_dma_request_sync.sync_q = request_held;
      #0.05;
      release bench.dut.u_seg_engine.u_ld_fifo.fifo_mem;
      release bench.dut.u_seg_engine.u_ld_fifo.write_pointer;
      release bench.dut.u_seg_engine.u_ld_fifo.write_gray;
      torn_loads++;
      ld_torn_open = 1;
      @(posedge bench.core_clk);
      #0.1;
      release bench.dut.u_seg_engine.u_dma_request_sync.sync_q;
    end
  end

  // core reset at the writing edge of a write-back's last data beat
  always @(negedge bench.core_rst_n) begin
    realtime fall;
    fall = $realtime;
    #0.1;
    if (enabled && core_edge == fall && wb_enable === 1'b1 && wb_data[65:64] == 2'b01) begin
      wb_torn = tear(wb_memory[wb_pointer[3:0]][63:0], wb_data[63:0]);
      wb_memory_forced = wb_memory;
      wb_memory_forced[wb_pointer[3:0]] = {wb_data[65:64], wb_torn};
      wb_pointer_forced = wb_pointer + 5'd1;
      wb_gray_forced = wb_pointer_forced ^ (wb_pointer_forced >> 1);
      request_held = bench.dut.u_seg_engine.u_stream.u_core_request_sync.sync_q;
      if (request_held !== 2'b00 || dma_edge > fall)
        bench.fail("torn word: the core reset request was already crossing at the reset edge");
      $display("NOTE %0t ns: torn word: write-back FIFO entry %0d holds %h in place of %h, write pointer %0d",
               $realtime, wb_pointer[3:0], wb_torn, wb_data[63:0], wb_pointer_forced);
      force bench.dut.u_seg_engine.u_wb_fifo.fifo_mem = wb_memory_forced;
      force bench.dut.u_seg_engine.u_wb_fifo.write_pointer = wb_pointer_forced;
      force bench.dut.u_seg_engine.u_wb_fifo.write_gray = wb_gray_forced;
      force bench.dut.u_seg_engine.u_stream.u_core_request_sync.sync_q = request_held;
      #0.05;
      release bench.dut.u_seg_engine.u_wb_fifo.fifo_mem;
      release bench.dut.u_seg_engine.u_wb_fifo.write_pointer;
      release bench.dut.u_seg_engine.u_wb_fifo.write_gray;
      torn_writebacks++;
      wb_torn_open = 1;
      @(posedge bench.dma_clk);
      #0.1;
      release bench.dut.u_seg_engine.u_stream.u_core_request_sync.sync_q;
    end
  end

  // the torn words must go nowhere
  int torn_slot = -1;

  always @(posedge bench.core_clk) begin
    if (ld_torn_open && bench.dut.u_seg_engine.se_wr_valid && bench.dut.u_seg_engine.se_wr_ready
        && bench.dut.u_seg_engine.se_wr_data == ld_torn) begin
      torn_slot = bench.dut.u_seg_engine.se_wr_slot;
      bench.fail($sformatf("torn word: load word %h written into segment slot %0d, word %0d", ld_torn, torn_slot,
                           bench.dut.u_seg_engine.se_wr_word));
    end
    if (torn_slot >= 0 && bench.dut.u_seg_engine.ld_done_valid && bench.dut.u_seg_engine.ld_done_slot == torn_slot) begin
      bench.fail($sformatf("torn word: the load of slot %0d completed with the torn word", torn_slot));
      torn_slot = -1;
    end
  end

  always @(posedge bench.dma_clk)
    if (wb_torn_open && bench.seg_wb_tvalid && bench.seg_wb_tready && bench.seg_wb_tdata == wb_torn
        && bench.seg_wb_tuser == 2'b00)
      bench.fail($sformatf("torn word: write-back beat %h left with TLAST %b and tuser 00", wb_torn, bench.seg_wb_tlast));

  // printed after the bench's verdict, so that it becomes the last line
  final
    if (enabled && torn_loads + torn_writebacks == 0)
      $display("BENCH FAIL (no reset fell at a FIFO writing edge, so no word was torn)");

endmodule
