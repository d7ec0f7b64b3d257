--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=core_reset",
       "+test=dma_reset",
       "+test=bist",
-      "+test=starve,starve_banks,wait_behind_loads",
+      "+test=starve,starve_banks,wait_behind_loads,release_waiting",
       "+test=registers,cache,replace_waiting,victim_waiting,victim_order",
       "+test=flush_bank_empty,lookup_hold,skip_coalesce,check_reorder,victim_merge,evicted_check,load_core_reset,load_dma_reset,log_full"
     ]
