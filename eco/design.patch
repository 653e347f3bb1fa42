--- a/design.json
+++ b/design.json
@@ -41,14 +41,14 @@
       "+test=random +seed=1",
       "+test=golden",
       "+test=config",
-      "+test=raw",
+      "+test=raw,special",
       "+test=protocol",
       "+test=core_reset",
       "+test=tap_reset",
       "+test=tap",
       "+test=bist",
       "+test=bist_fault",
-      "+test=special"
+      "+test=bist_read"
     ]
   },
   "spec": "doc/interface.rst",
