--- a/design.json
+++ b/design.json
@@ -76,6 +76,7 @@
       "+test=reset_core +seed=3",
       "+test=reset_axil +seed=4",
       "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5",
+      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+14",
       "+test=reset_cross"
     ]
   },
