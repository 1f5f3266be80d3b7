--- a/design.json
+++ b/design.json
@@ -93,7 +93,8 @@
       "+test=bist_mid_search",
       "+test=tone",
       "+test=silence",
-      "+test=loud"
+      "+test=loud",
+      "+test=irq_voice"
     ]
   },
   "spec": "doc/specification.rst",
