--- a/design.json
+++ b/design.json
@@ -62,7 +62,7 @@
       "+test=random +seed=2",
       "+test=workload",
       "+test=wide,spread42,spread21,link_pace",
-      "+test=races",
+      "+test=races,priority,priority_timing",
       "+test=core_reset,torn_writeback",
       "+test=dma_reset,torn_load",
       "+test=bist,bist_clean",
