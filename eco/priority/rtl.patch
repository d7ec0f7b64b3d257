--- a/rtl/dory_mus.sv
+++ b/rtl/dory_mus.sv
@@ -99,6 +99,7 @@
   logic [7:0] cfg_addr;
   logic [31:0] cfg_data;
   logic [8:0] watermark;
+  logic [2:0] gc_threshold;
   logic flush;
   logic clean;
   logic counter_clear;
@@ -273,6 +274,7 @@
     .cfg_addr     (cfg_addr),
     .cfg_data     (cfg_data),
     .watermark    (watermark),
+    .gc_threshold (gc_threshold),
     .flush        (flush),
     .clean        (clean),
     .counter_clear(counter_clear),
@@ -334,6 +336,7 @@
       .gq_count         (),
       .cfg_watermark    (watermark),
       .cfg_flush        (flush),
+      .cfg_gc_threshold (gc_threshold),
       .lk_valid         (lk_valid[b]),
       .lk_lpn           (lk_lpn),
       .lk_block         (lk_block[b]),
--- a/rtl/mus_config.sv
+++ b/rtl/mus_config.sv
@@ -5,6 +5,7 @@
   input  logic [7:0]  cfg_addr,
   input  logic [31:0] cfg_data,
   output logic [8:0]  watermark,
+  output logic [2:0]  gc_threshold,
   output logic        flush,
   output logic        clean,
   output logic        counter_clear,
@@ -14,12 +15,14 @@
   import mus_pkg::*;
 
   logic write_watermark;
+  logic write_gc_threshold;
   logic write_counter_clear;
   logic write_flush;
   logic write_clean;
 
   // address decode
   assign write_watermark = cfg_write && cfg_addr == CFG_DRAIN_WATERMARK;
+  assign write_gc_threshold = cfg_write && cfg_addr == CFG_GC_PRIORITY_THRESHOLD;
   assign write_counter_clear = cfg_write && cfg_addr == CFG_COUNTER_CLEAR;
   assign write_flush = cfg_write && cfg_addr == CFG_FLUSH;
   assign write_clean = cfg_write && cfg_addr == CFG_CLEAN;
@@ -28,11 +31,15 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       watermark <= WATERMARK_RESET;
+      gc_threshold <= GC_THRESHOLD_RESET;
       flush <= 1'b0;
     end else begin
       if (write_watermark) begin
         watermark <= cfg_data[8:0];
       end
+      if (write_gc_threshold) begin
+        gc_threshold <= cfg_data[2:0];
+      end
       if (write_flush) begin
         flush <= cfg_data[0];
       end
--- a/rtl/mus_log_bank.sv
+++ b/rtl/mus_log_bank.sv
@@ -13,6 +13,7 @@
   output logic [3:0]       gq_count,
   input  logic [8:0]       cfg_watermark,
   input  logic             cfg_flush,
+  input  logic [2:0]       cfg_gc_threshold,
   input  logic             lk_valid,
   input  logic [27:0]      lk_lpn,
   output logic             lk_block,
@@ -126,6 +127,7 @@
   logic [1:0] check_credits;
   logic check_pending;
   logic gc_pop;
+  logic gc_priority;
 
   // completion buffer
   logic [1:0] done_full;
@@ -363,6 +365,17 @@
     end
   end
 
+  // relocation priority
+  // The flag compares the next count with the threshold a cycle ahead, so the arbiter on the
+  // macro address path sees one flop and no comparator.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      gc_priority <= 1'b0;
+    end else begin
+      gc_priority <= gc_count_next >= {1'b0, cfg_gc_threshold};
+    end
+  end
+
   for (genvar entry = 0; entry < 8; entry++) begin : g_gc_entry
     logic key_clock;
     logic ppn_clock;
@@ -621,7 +634,7 @@
   assign eligible_drain = request_drain && port_free && (!any_aged || age_drain[5]);
 
   // host against relocation
-  assign gc_wins = eligible_relocate && !eligible_host;
+  assign gc_wins = eligible_relocate && (!eligible_host || gc_priority);
 
   assign start_clear = eligible_clear;
   assign start_host = eligible_host && !eligible_clear && !gc_wins;
--- a/rtl/mus_pkg.sv
+++ b/rtl/mus_pkg.sv
@@ -41,6 +41,7 @@
   localparam logic [7:0] CFG_FLUSH = 8'h03;
   localparam logic [7:0] CFG_CLEAN = 8'h04;
   localparam logic [8:0] WATERMARK_RESET = 9'd256;
+  localparam logic [2:0] GC_THRESHOLD_RESET = 3'd6;
 
   // address hash
   function automatic logic [SET_W-1:0] tag_fold(input logic [TAG_W-1:0] tag);
