--- a/rtl/jrp_dispatch.sv
+++ b/rtl/jrp_dispatch.sv
@@ -463,10 +463,16 @@
     end
   end
 
+  // A credit pulse at 15 is dropped, so the count saturates. A pulse in the
+  // same cycle as a header acceptance still cancels it.
   for (genvar e = 0; e < 8; e++) begin : g_credit
     logic taken;
+    logic full;
+    logic pulse;
 
     assign taken = header_taken_q && (dsp_engine == 3'(e));
+    assign full  = &credit_q[e];
+    assign pulse = credit_pulse_q[e] && !(full && !taken);
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -474,7 +480,7 @@
       end else if (credit_load[e]) begin
         credit_q[e] <= credit_init[4 * e +: 4];
       end else begin
-        credit_q[e] <= credit_q[e] + 4'(credit_pulse_q[e]) - 4'(taken);
+        credit_q[e] <= credit_q[e] + 4'(pulse) - 4'(taken);
       end
     end
   end
