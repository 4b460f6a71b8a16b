--- a/designs/dematch.json
+++ b/designs/dematch.json
@@ -82,7 +82,8 @@
       "+test=idle_table",
       "+test=single_partition",
       "+test=gaps +seed=1",
-      "+test=long_payload"
+      "+test=long_payload",
+      "+test=saturate"
     ],
     "seconds": 30,
     "timescale": "1ns/1ps"
--- a/designs/palatka.json
+++ b/designs/palatka.json
@@ -101,7 +101,8 @@
       "+test=idle_table",
       "+test=single_partition",
       "+test=gaps +seed=1",
-      "+test=long_payload"
+      "+test=long_payload",
+      "+test=saturate"
     ],
     "seconds": 30,
     "timescale": "1ns/1ps"
