--- a/design.json
+++ b/design.json
@@ -45,8 +45,8 @@
       "+test=protocol",
       "+test=core_reset",
       "+test=tap_reset",
-      "+test=tap",
-      "+test=bist",
+      "+test=tap,start_pending",
+      "+test=bist,scan_quiet",
       "+test=bist_fault",
       "+test=bist_read"
     ]
