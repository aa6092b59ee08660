--- a/design.json
+++ b/design.json
@@ -1,22 +1,22 @@
 {
   "top": "jrp",
   "files": [
-    "rtl/jrp_pkg.sv",
-    "rtl/jrp_sync.sv",
-    "rtl/jrp_reset_sync.sv",
-    "rtl/jrp_clock_gate.sv",
-    "rtl/jrp_sram_256x64.sv",
-    "rtl/jrp_sram_64x64.sv",
-    "rtl/jrp_ingress.sv",
-    "rtl/jrp_desc_cache.sv",
-    "rtl/jrp_axi_read.sv",
-    "rtl/jrp_prefetch.sv",
-    "rtl/jrp_interp.sv",
-    "rtl/jrp_key_store.sv",
-    "rtl/jrp_dispatch.sv",
-    "rtl/jrp_cpl_tracker.sv",
-    "rtl/jrp_csr.sv",
-    "rtl/jrp.sv"
+    "build/jrp_credit_eco/source/rtl/jrp_pkg.sv",
+    "build/jrp_credit_eco/source/rtl/jrp_sync.sv",
+    "build/jrp_credit_eco/source/rtl/jrp_reset_sync.sv",
+    "build/jrp_credit_eco/source/rtl/jrp_clock_gate.sv",
+    "build/jrp_credit_eco/source/rtl/jrp_sram_256x64.sv",
+    "build/jrp_credit_eco/source/rtl/jrp_sram_64x64.sv",
+    "build/jrp_credit_eco/source/rtl/jrp_ingress.sv",
+    "build/jrp_credit_eco/source/rtl/jrp_desc_cache.sv",
+    "build/jrp_credit_eco/source/rtl/jrp_axi_read.sv",
+    "build/jrp_credit_eco/source/rtl/jrp_prefetch.sv",
+    "build/jrp_credit_eco/source/rtl/jrp_interp.sv",
+    "build/jrp_credit_eco/source/rtl/jrp_key_store.sv",
+    "build/jrp_credit_eco/source/rtl/jrp_dispatch.sv",
+    "build/jrp_credit_eco/source/rtl/jrp_cpl_tracker.sv",
+    "build/jrp_credit_eco/source/rtl/jrp_csr.sv",
+    "build/jrp_credit_eco/source/rtl/jrp.sv"
   ],
   "inc": [],
   "clocks": [
@@ -46,37 +46,37 @@
   "bench": {
     "top": "jrp_tb",
     "files": [
-      "tb/jrp_tb_pkg.sv",
-      "tb/jrp_tb_ring_dma.sv",
-      "tb/jrp_tb_memory.sv",
-      "tb/jrp_tb_engines.sv",
-      "tb/jrp_tb_ring_writer.sv",
-      "tb/jrp_tb_csr_master.sv",
-      "tb/jrp_tb.sv"
+      "build/jrp_credit_eco/source/tb/jrp_tb_pkg.sv",
+      "build/jrp_credit_eco/source/tb/jrp_tb_ring_dma.sv",
+      "build/jrp_credit_eco/source/tb/jrp_tb_memory.sv",
+      "build/jrp_credit_eco/source/tb/jrp_tb_engines.sv",
+      "build/jrp_credit_eco/source/tb/jrp_tb_ring_writer.sv",
+      "build/jrp_credit_eco/source/tb/jrp_tb_csr_master.sv",
+      "build/jrp_credit_eco/source/tb/jrp_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/jrp_credit_eco/source/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=latency",
-      "+test=latency255",
-      "+test=stale",
-      "+test=errors",
-      "+test=backpressure",
-      "+test=registers",
-      "+test=reset_core",
-      "+test=reset_cfg",
-      "+test=reset_both",
-      "+test=errors +seed=3",
-      "+test=mixed"
+      "+test=workload +cases=build/jrp_credit_eco/source/tests/cases",
+      "+test=latency +cases=build/jrp_credit_eco/source/tests/cases",
+      "+test=latency255 +cases=build/jrp_credit_eco/source/tests/cases",
+      "+test=stale +cases=build/jrp_credit_eco/source/tests/cases",
+      "+test=errors +cases=build/jrp_credit_eco/source/tests/cases",
+      "+test=backpressure +cases=build/jrp_credit_eco/source/tests/cases",
+      "+test=registers +cases=build/jrp_credit_eco/source/tests/cases",
+      "+test=reset_core +cases=build/jrp_credit_eco/source/tests/cases",
+      "+test=reset_cfg +cases=build/jrp_credit_eco/source/tests/cases",
+      "+test=reset_both +cases=build/jrp_credit_eco/source/tests/cases",
+      "+test=credits +cases=build/jrp_credit_eco/source/tests/cases",
+      "+test=mixed +cases=build/jrp_credit_eco/source/tests/cases"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/jrp_model.py",
+  "model": "build/jrp_credit_eco/source/model/jrp_model.py",
   "macros": [
     "RM_IHPSG13_1P_256x64_c2_bm_bist",
     "RM_IHPSG13_1P_64x64_c2_bm_bist"
