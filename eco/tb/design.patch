--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=core_reset",
       "+test=axi_reset",
       "+test=config",
-      "+test=buffers"
+      "+test=buffers",
+      "+test=saturation"
     ]
   },
   "spec": "doc/specification.rst",
