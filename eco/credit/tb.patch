--- a/tb/jrp_tb.sv
+++ b/tb/jrp_tb.sv
@@ -597,6 +597,18 @@
       end
     end
 
+    // Peak credits in use after an excess pulse, as the model gives it
+    if ((flags & (FLAG_CREDIT_WRAP | FLAG_CREDIT_HEADER | FLAG_CREDIT_LOAD)) != 0) begin
+      int e;
+      e = slow_engine(segment);
+      $display("segment %0d: engine %0d had at most %0d credits in use after its excess credit pulse",
+               segment, e, credit_peak[e]);
+      if (credit_peak[e] != field(segment, F_INT_HI)) begin
+        fail($sformatf("segment %0d: engine %0d had at most %0d credits in use after its excess credit pulse, expected %0d",
+                       segment, e, credit_peak[e], field(segment, F_INT_HI)));
+      end
+    end
+
     // Counters exactly
     wait_core(24);
     for (int i = 0; i < COUNTER_WORDS; i++) begin
@@ -979,6 +991,9 @@
       if ((flags & FLAG_CREDIT_WRAP) != 0 && field(segment, F_ACCESS) == 0) begin
         return_spare_credit(segment);
       end
+      if ((flags & FLAG_CREDIT_LOAD) != 0) begin
+        credit_load(segment);
+      end
       start_traffic(segment);
     end
     segment_start = core_cycle;
@@ -991,6 +1006,12 @@
     if ((flags & FLAG_CREDIT_WRAP) != 0) begin
       credit_wrap(segment);
     end
+    if ((flags & FLAG_CREDIT_HEADER) != 0) begin
+      credit_header(segment);
+    end
+    if ((flags & FLAG_CREDIT_LOAD) != 0) begin
+      first_header(segment);
+    end
     if ((flags & FLAG_ENABLE_HELD) != 0) begin
       enable_held(segment);
     end
@@ -1034,10 +1055,10 @@
   endtask
 
   // ==========================================================================
-  // Credit counter wrap
+  // Credit counter at 15
   // ==========================================================================
 
-  localparam int WRAP_HOLD_CYCLES = 400;
+  localparam int CREDIT_WAIT_CYCLES = 400;
 
   // The engine under test is the segment's only slow engine
   function automatic int slow_engine(int segment);
@@ -1068,22 +1089,35 @@
              e, shadow_credit[e]);
   endtask
 
-  // A credit pulse at a count of 15 leaves the engine without a credit. Its
-  // next job must wait at dispatch, with no header offered, until more
-  // credits return, and then use only those.
+  // A job of the engine waits for no credit, so its header must follow soon
+  task automatic header_within(int segment, int message, string event_text);
+    longint start;
+    int     e;
+    e = slow_engine(segment);
+    start = core_cycle;
+    while (message_pointer <= message && core_cycle < start + CREDIT_WAIT_CYCLES) begin
+      wait_core(1);
+    end
+    if (message_pointer <= message) begin
+      fail($sformatf("segment %0d: engine %0d sent no header for %0d cycles %s, with %0d credits in use and none due; its counter is not at 15",
+                     segment, e, CREDIT_WAIT_CYCLES, event_text, u_engines.outstanding[e]));
+    end else begin
+      $display("segment %0d: engine %0d sent its next header %0d cycles %s", segment, e,
+               header_cycle[message] - start, event_text);
+    end
+  endtask
+
+  // A credit pulse at a count of 15 is dropped. The engine's next job goes
+  // out without waiting, and at most 15 of its messages are in flight.
   task automatic credit_wrap(int segment);
     int          e;
     int          access;
     int          ahead;
     int          held;
-    int          returned;
     logic [31:0] value;
-    longint      hold_end;
-    longint      release_cycle;
     e       = slow_engine(segment);
     access  = field(segment, F_ACCESS);
     ahead   = field(segment, F_INT_LO);
-    returned = field(segment, F_INT_HI);
     held    = message_first + ahead;
     wait (dma_start_segment < 0);
 
@@ -1110,45 +1144,133 @@
                segment, e, value[3:0], ahead, core_cycle);
     end
 
-    // Wrap on the last returned credit
+    // Last credit returned beyond 15
     while (u_engines.outstanding[e] > 0) begin
       wait_core(1);
       check_progress();
     end
-    if (credit_limit[e] != 0) begin
-      fail($sformatf("vectors: the credit counter of engine %0d ends at %0d instead of wrapping to 0",
+    wait_core(2);
+    if (credit_limit[e] != 15) begin
+      fail($sformatf("vectors: the credit counter of engine %0d ends at %0d, not at 15 after an excess pulse",
                      e, credit_limit[e]));
     end
     if (message_pointer != held || (access != 0 && beats_taken >= 4 * (ahead + 1))) begin
-      fail($sformatf("vectors: the job held on engine %0d was taken before its counter wrapped",
+      fail($sformatf("vectors: the job held on engine %0d was taken before its counter reached 15",
                      e));
     end
-    $display("segment %0d: credit counter of engine %0d wrapped to 0 in cycle %0d", segment, e,
-             core_cycle);
+    $display("segment %0d: credit counter of engine %0d at 15 after an excess pulse, cycle %0d",
+             segment, e, core_cycle);
+    read_register(R_CREDIT + 10'(4 * e), 32'(shadow_credit[e]));
 
-    // Hold with no header offered
+    // Next job without a further credit
     while (beats_taken < 4 * (ahead + 1)) begin
       wait_core(1);
       check_progress();
     end
-    hold_end = core_cycle + WRAP_HOLD_CYCLES;
-    while (core_cycle < hold_end) begin
+    header_within(segment, held, "after its job arrived");
+  endtask
+
+  // The engine's first header waits on the pins with its counter at 15. The
+  // bench takes it in a set cycle, and sends an excess credit pulse int_lo
+  // cycles after that.
+  task automatic credit_header(int segment);
+    int     e;
+    int     offset;
+    longint accept;
+    e      = slow_engine(segment);
+    offset = field(segment, F_INT_LO);
+    if (int'(message_words[message_first][218:216]) != e || freeze_until <= core_cycle) begin
+      fail($sformatf("vectors: segment %0d does not hold a header of engine %0d", segment, e));
+    end
+    while (!(dsp_valid && message_pointer == message_first)) begin
       wait_core(1);
-      if (dsp_valid || message_pointer != held) begin
-        fail($sformatf("engine %0d offered a header with its credit counter wrapped to 0 (dsp_valid %0d, %0d messages sent, %0d expected)",
-                       e, dsp_valid, message_pointer - message_first, held - message_first));
-        break;
+      check_progress();
+    end
+    if (u_engines.outstanding[e] != 0 || credit_limit[e] != 15) begin
+      fail($sformatf("vectors: engine %0d has %0d of %0d credits in use before its header", e,
+                     u_engines.outstanding[e], credit_limit[e]));
+    end
+
+    // Header and pulse in set cycles
+    accept = core_cycle + 4;
+    spare_pulse_first[e] = accept + longint'(offset);
+    spare_pulse_last[e] = spare_pulse_first[e];
+    freeze_until = accept;
+    wait_until_message(message_first + 1);
+    while (core_cycle <= spare_pulse_last[e] + 2) begin
+      wait_core(1);
+    end
+    spare_pulse_first[e] = -1;
+    spare_pulse_last[e] = -2;
+    if (header_cycle[message_first] != accept) begin
+      fail($sformatf("segment %0d: header of engine %0d taken in cycle %0d, the bench set cycle %0d",
+                     segment, e, header_cycle[message_first], accept));
+    end
+    $display("segment %0d: header of engine %0d taken in cycle %0d, excess credit pulse in cycle %0d",
+             segment, e, accept, accept + longint'(offset));
+  endtask
+
+  localparam int CREDIT_LOAD_PULSES = 2;
+
+  // CREDIT write of 15 with nothing in flight, and excess credit pulses in
+  // CREDIT_LOAD_PULSES cycles from int_lo core cycles after csr_req rises.
+  // The load crosses from cfg_clk in a cycle that the pins do not show, and
+  // that cycle moves by one with the clock phase, so the vectors sweep the
+  // pulses across the access. The count must end at 15 whatever the order.
+  task automatic credit_load(int segment);
+    int          e;
+    int          access;
+    int          offset;
+    logic [31:0] value;
+    longint      request_cycle;
+    longint      ack_cycle;
+    e      = slow_engine(segment);
+    access = field(segment, F_ACCESS);
+    offset = field(segment, F_INT_LO);
+    value  = 32'(access & 16'hFFFF);
+    if ((access & ACCESS_WRITE) == 0 || 10'(access >> 16) != R_CREDIT + 10'(4 * e)
+        || value != 32'd15) begin
+      fail($sformatf("vectors: segment %0d access %08x is not a CREDIT_%0d write of 15", segment,
+                     access, e));
+    end
+    if (u_engines.outstanding[e] != 0 || credit_limit[e] != 15) begin
+      fail($sformatf("vectors: engine %0d has %0d of %0d credits in use before its CREDIT write",
+                     e, u_engines.outstanding[e], credit_limit[e]));
+    end
+
+    // Write and pulse, counted from the first core_clk edge after csr_req rises
+    fork
+      begin
+        write_register(R_CREDIT + 10'(4 * e), value);
+        ack_cycle = core_cycle;
       end
+      begin
+        wait (csr_req);
+        @(posedge core_clk);
+        request_cycle = core_cycle;
+        spare_pulse_first[e] = request_cycle + longint'(offset);
+        spare_pulse_last[e] = spare_pulse_first[e] + CREDIT_LOAD_PULSES - 1;
+      end
+    join
+    shadow_credit[e] = value[3:0];
+    credit_limit[e] = int'(value[3:0]);
+    while (core_cycle <= spare_pulse_last[e] + 2) begin
+      wait_core(1);
     end
-    read_register(R_CREDIT + 10'(4 * e), 32'(shadow_credit[e]));
+    $display("segment %0d: CREDIT_%0d written with 15 in cycles %0d to %0d, excess credit pulses in cycles %0d to %0d",
+             segment, e, request_cycle, ack_cycle, spare_pulse_first[e], spare_pulse_last[e]);
+    spare_pulse_first[e] = -1;
+    spare_pulse_last[e] = -2;
+    if (credit_limit[e] != 15) begin
+      fail($sformatf("segment %0d: bench model of engine %0d ends at %0d credits", segment, e,
+                     credit_limit[e]));
+    end
+  endtask
 
-    // Spare credits release the job
-    credit_peak[e] = 0;
-    spare_credits[e] = returned;
-    release_cycle = core_cycle;
-    wait_until_message(held + 1);
-    $display("segment %0d: %0d spare credits returned to engine %0d, its job sent %0d cycles later",
-             segment, returned, e, header_cycle[held] - release_cycle);
+  // The first job of the segment waits for no credit
+  task automatic first_header(int segment);
+    wait (dma_start_segment < 0);
+    header_within(segment, message_first, "after the segment started");
   endtask
 
   // ==========================================================================
--- a/tb/jrp_tb_engines.sv
+++ b/tb/jrp_tb_engines.sv
@@ -32,6 +32,7 @@
   status_t     statuses [$];
   longint      credits  [8][$];
   int          outstanding [8];
+  bit          pulse_sent [8];
   bit          waiting  [64];
   longint      tag_free_cycle [64];
   int unsigned state;
@@ -167,6 +168,7 @@
         credits[e].delete();
         outstanding[e] = 0;
         spare_credits[e] = 0;
+        pulse_sent[e] = 1'b0;
       end
       for (int t = 0; t < 64; t++) begin
         waiting[t] = 1'b0;
@@ -507,18 +509,32 @@
       end
 
       // Credit pulses, one per engine and cycle. Spare pulses go when no
-      // message's credit is due.
+      // message's credit is due, and pulses set for a run of cycles go in them.
       for (int e = 0; e < 8; e++) begin
         int pick;
         bit spare;
+        bit exact;
+
+        // The block's counter stops at 15. The pulse that it samples at this
+        // edge is lost when the count is 15 and no header of the engine is
+        // taken at the same edge.
+        if (pulse_sent[e] && credit_limit[e] - outstanding[e] > 15) begin
+          credit_limit[e]--;
+          if (trace) begin
+            $display("%0d credit pulse of engine %0d dropped at 15", core_cycle, e);
+          end
+        end
+
+        exact = core_cycle >= spare_pulse_first[e] && core_cycle <= spare_pulse_last[e];
         pick = -1;
         for (int i = 0; i < credits[e].size(); i++) begin
-          if (pick < 0 && credits[e][i] <= core_cycle) begin
+          if (pick < 0 && !exact && credits[e][i] <= core_cycle) begin
             pick = i;
           end
         end
-        spare = pick < 0 && spare_credits[e] > 0;
+        spare = exact || (pick < 0 && spare_credits[e] > 0);
         dsp_credit[e] <= pick >= 0 || spare;
+        pulse_sent[e] = pick >= 0 || spare;
         if ((pick >= 0 || spare) && trace) begin
           $display("%0d credit %0d%s", core_cycle, e, spare ? " spare" : "");
         end
@@ -527,16 +543,10 @@
           outstanding[e]--;
         end
         if (spare) begin
-          spare_credits[e]--;
-          credit_limit[e]++;
-        end
-
-        // The 4-bit counter wraps from 15 to 0, which leaves the engine no credit
-        if (credit_limit[e] - outstanding[e] > 15) begin
-          credit_limit[e] -= 16;
-          if (trace) begin
-            $display("%0d credit counter of engine %0d wraps to 0", core_cycle, e);
+          if (!exact) begin
+            spare_credits[e]--;
           end
+          credit_limit[e]++;
         end
       end
 
--- a/tb/jrp_tb_pkg.sv
+++ b/tb/jrp_tb_pkg.sv
@@ -95,6 +95,8 @@
   localparam int FLAG_CREDIT_WRAP       = 1 << 22;
   localparam int FLAG_ENABLE_HELD       = 1 << 23;
   localparam int FLAG_RELEASE_ACCESS    = 1 << 24;
+  localparam int FLAG_CREDIT_HEADER     = 1 << 25;
+  localparam int FLAG_CREDIT_LOAD       = 1 << 26;
 
   // Register access of a segment: [31] present, [30] write, [25:16] address, [15:0] data
   localparam int ACCESS_PRESENT = 1 << 31;
@@ -164,9 +166,14 @@
 
   int segment_count;
 
+  // Vectors come from tests/cases, or from the folder given by +cases=
   function automatic void load_case(string name);
+    string folder;
     string prefix;
-    prefix = {"tests/cases/", name};
+    if (!$value$plusargs("cases=%s", folder)) begin
+      folder = "tests/cases";
+    end
+    prefix = {folder, "/", name};
     $readmemh({prefix, "_seg.hex"}, segment_words);
     $readmemh({prefix, "_cnt.hex"}, counter_words);
     $readmemh({prefix, "_desc.hex"}, beat_words);
@@ -349,8 +356,11 @@
   int credit_limit [8];
   int credit_peak  [8];
 
-  // Credit pulses that an engine returns beyond its messages, one per cycle
-  int spare_credits [8];
+  // Credit pulses that an engine returns beyond its messages, one per cycle,
+  // and more in every cycle of a set run
+  int     spare_credits [8];
+  longint spare_pulse_first [8];
+  longint spare_pulse_last [8];
 
   // Events seen at the pins, for bounds on counter snapshots
   int unsigned seen [COUNTER_WORDS];
@@ -415,6 +425,8 @@
       credit_limit[e] = 4;
       credit_peak[e] = 0;
       spare_credits[e] = 0;
+      spare_pulse_first[e] = -1;
+      spare_pulse_last[e] = -2;
     end
     for (int i = 0; i < COUNTER_WORDS; i++) begin
       seen[i] = 0;
