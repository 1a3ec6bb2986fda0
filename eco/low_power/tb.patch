--- a/designs/dpd_partition.json
+++ b/designs/dpd_partition.json
@@ -54,7 +54,10 @@
       "+test=axi_reset",
       "+test=extremes",
       "+test=align",
-      "+test=protocol"
+      "+test=protocol",
+      "+test=reset_swap",
+      "+test=short_reset",
+      "+test=ignored_count"
     ]
   },
   "spec": "doc/plan.rst",
