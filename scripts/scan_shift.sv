`timescale 1ns/1ps

module scan_shift_tb;

  // 25 MHz in both domains, the DMA clock 7 ns behind
  localparam realtime HALF_PERIOD = 20.0;
  localparam realtime DMA_OFFSET = 7.0;

  // stream: 0011 repeated, the marker 11110 with the chain number and a 0 after the first LEAD bits
  localparam int LEAD = 16;
  localparam int MARKER = 9;
  localparam int TAIL = 16;

  logic core_clk = 1'b0;
  logic dma_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic dma_rst_n = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  logic host_valid = 1'b0;
  logic [63:0] host_data = '0;
  logic gc_valid = 1'b0;
  logic [95:0] gc_data = '0;
  logic gc_done_ready = 1'b0;
  logic lkp_req_valid = 1'b0;
  logic [5:0] lkp_req_tag = '0;
  logic [27:0] lkp_req_lpn = '0;
  logic lkp_rsp_ready = 1'b0;
  logic seg_ld_tvalid = 1'b0;
  logic [63:0] seg_ld_tdata = '0;
  logic seg_ld_tlast = 1'b0;
  logic seg_wb_tready = 1'b0;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [8:0] bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;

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

  `include "chains.svh"

  // clocks
  always #HALF_PERIOD core_clk = ~core_clk;
  initial begin
    #DMA_OFFSET;
    forever #HALF_PERIOD dma_clk = ~dma_clk;
  end

  function automatic logic stream_bit(int chain, int index);
    logic [MARKER-1:0] marker = {5'b11110, chain[2:0], 1'b0};
    if (index >= LEAD && index < LEAD + MARKER) return marker[MARKER - 1 - (index - LEAD)];
    return index % 4 >= 2;
  endfunction

  int longest = 0;
  int samples;
  bit done [CHAINS];
  event judge_all;
  initial begin
    foreach (CHAIN_LENGTH[chain]) longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    samples = longest + LEAD + MARKER + TAIL;
  end

  // shift: the bit for edge c goes in at the falling edge before it, and scan_out is read at the falling edge after it
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = CHAIN_ON_DMA[chain] ? dma_clk : core_clk;
    logic seen [$];

    initial begin
      #1;
      scan_in[chain] = stream_bit(chain, 0);
      seen.push_back(scan_out[chain]);
      for (int edges = 1; edges < samples; edges++) begin
        @(negedge clock);
        seen.push_back(scan_out[chain]);
        scan_in[chain] = stream_bit(chain, edges);
      end
      done[chain] = 1'b1;
      @(judge_all);
      #(chain + 1);
      judge();
    end

    // the marker's first appearance gives the measured length, and every bit after the traced length must match
    function automatic void judge();
      int length = CHAIN_LENGTH[chain];
      int found = -1;
      int wrong = 0;
      int first_wrong = -1;
      logic [2:0] number = 'x;
      for (int edges = 0; edges + 8 < seen.size() && found < 0; edges++) begin
        if ({seen[edges], seen[edges+1], seen[edges+2], seen[edges+3], seen[edges+4]} === 5'b11110) begin
          found = edges - LEAD;
          number = {seen[edges+5], seen[edges+6], seen[edges+7]};
        end
      end
      if (length > 0) begin
        for (int edges = length; edges < seen.size(); edges++) begin
          if (seen[edges] !== stream_bit(chain, edges - length)) begin
            wrong++;
            if (first_wrong < 0) first_wrong = edges;
          end
        end
      end
      if (length == 0) begin
        $display("FAIL shift chain %0d: scan_in[%0d] reaches no port, and scan_out[%0d] showed %s", chain, chain, chain,
                 found < 0 ? "no marker" : $sformatf("the marker of chain %0d after %0d cycles", number, found));
      end else if (found != length || number !== chain[2:0] || wrong != 0) begin
        $display("FAIL shift chain %0d: scan_out[%0d] showed %s where scan_in[%0d] traces %0d flops; %0d of %0d bits wrong, first after %0d cycles",
                 chain, chain, found < 0 ? "no marker" : $sformatf("the marker of chain %0d after %0d cycles", number, found),
                 chain, length, wrong, seen.size() - length, first_wrong);
      end else begin
        $display("PASS shift chain %0d: marker after exactly %0d cycles on %s, and all %0d bits in order",
                 chain, length, CHAIN_ON_DMA[chain] ? "dma_clk" : "core_clk", seen.size() - length);
      end
    endfunction
  end

  // no reset pin may leave 1 while scan_mode passes the raw reset pins
  int reset_drops = 0;
  realtime first_drop;
  string first_net;
  always @(reset_pins) begin
    if ($realtime > 0.5 && reset_pins !== '1) begin
      if (reset_drops == 0) begin
        first_drop = $realtime;
        for (int net = 0; net < RESET_NETS; net++) begin
          if (reset_pins[RESET_NETS - 1 - net] !== 1'b1 && first_net == "") first_net = reset_names[net];
        end
      end
      reset_drops++;
    end
  end

  initial begin
    wait (samples > 0);
    #((samples + 4) * 2 * HALF_PERIOD + DMA_OFFSET);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!done[chain]) $display("FAIL shift chain %0d: did not finish", chain);
    end
    -> judge_all;
    #(CHAINS + 2);
    if (reset_pins !== '1 && reset_drops == 0) begin
      $display("FAIL reset bypass: reset pins not high at the end (%b)", reset_pins);
    end else if (reset_drops == 0) begin
      $display("PASS reset bypass: all %0d driven reset pins stayed at 1 over %0d shift cycles", RESET_NETS, samples);
    end else begin
      $display("FAIL reset bypass: %0d changes away from 1, first on %s at %0.1f ns", reset_drops, first_net, first_drop);
    end
    $finish;
  end

endmodule
