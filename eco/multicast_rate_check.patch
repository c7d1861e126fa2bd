Workload phase 3 and the short-batch run: 16-way multicast, in which the four
raster ports set the pace. Phase 3 follows the power phase of the workload run
and sends 60 meshlets of 32 triangles over 32 vertices, so every viewport
closes one batch of 21 words per meshlet. The short-batch case is a run of its
own (+test=short_batches), which starts from reset with every port always
ready, no input gaps and no reserved bits. It sends 200 strips of 1 to 4
triangles, so every viewport closes one batch of 3 words (1 or 2 triangles) or
4 words (3 or 4 triangles) per meshlet, and the two lengths mix on every port.
Each port must move one word per cycle while batches of other viewports wait,
at every batch length (sections Throughput and latency of the *Specification
of the viewport-array multicast unit* and Batch format of the *Interface of
the viewport-array multicast unit*). Phase 3 fails when it takes more than
2.625 cycles a triangle plus the rate figure's 64 cycles, and the short-batch
run when it takes more than a quarter of its raster words plus 64 cycles, both
counted from the cycle of the first accepted triangle to that of the last
raster word. Either also fails when a port is idle with rast_ready high for
more than 64 cycles while the model holds a closed batch of a viewport that no
port carries. The short-batch run ends with the register check at rest, as the
other runs do. Phases 1 and 2, their stimulus and their figures are unchanged.

--- a/tb/vpmc_tb.sv
+++ b/tb/vpmc_tb.sv
@@ -196,6 +196,11 @@
     longint measure_triangles;
     real measure_first_ns;
     real measure_last_ns;
+    longint measure_words;
+
+    // Idle raster ports while a batch waits
+    bit idle_active;
+    longint idle_cycles[4];
 
     // APB window bookkeeping
     bit window_active;
@@ -305,6 +310,16 @@
     // ------------------------------------------------------------------
     // Core clock monitor, scoreboard and drivers
 
+    // Find a closed batch whose viewport no port carries, so that any port may take it
+    function automatic bit batch_waits_for_port();
+        for (int vp = 0; vp < 16; vp++) begin
+            if (model.expected[vp].size() != 0 && board.viewport_port[vp] < 0) begin
+                return 1'b1;
+            end
+        end
+        return 1'b0;
+    endfunction
+
     function automatic void monitor_core();
         int further;
         bit accepted;
@@ -455,6 +470,7 @@
                 end
                 if (measure_active) begin
                     measure_last_word = cycle;
+                    measure_words++;
                     measure_last_ns = $realtime;
                 end
                 if (ack_tracking) begin
@@ -467,6 +483,15 @@
             end
         end
 
+        // Count the idle ports while a closed batch of a free viewport waits
+        if (idle_active && batch_waits_for_port()) begin
+            for (int k = 0; k < 4; k++) begin
+                if (rast_ready[k] && !rast_valid[k]) begin
+                    idle_cycles[k]++;
+                end
+            end
+        end
+
         // Check that a waiting word holds still
         for (int k = 0; k < 4; k++) begin
             if (last_valid[k] && !last_ready[k] && !reset_window) begin
@@ -925,6 +950,7 @@
         measure_last_word = -1;
         measure_rate_cycles = 0;
         measure_triangles = 0;
+        measure_words = 0;
         measure_active = 1'b1;
     endtask
 
@@ -1011,7 +1037,8 @@
     endtask
 
     // ------------------------------------------------------------------
-    // Workload: rate at full input and output, then 16-way multicast for power
+    // Workload: rate at full input and output, 16-way multicast for power, then the raster ports' rate
+    // at long batches
 
     task automatic test_workload();
         int triangles;
@@ -1021,6 +1048,8 @@
         int total;
         real percent;
         longint run_cycles;
+        real cycles_per_triangle;
+        real bound_cycles;
 
         set_ready(100);
         bubble_percent = 0;
@@ -1069,10 +1098,117 @@
         $display("FIGURE power_start_ns %0.1f", measure_first_ns);
         $display("FIGURE power_end_ns %0.1f", measure_last_ns);
         $display("FIGURE multicast_rate_pct %0.2f", percent);
+
+        // Queue phase 3
+        for (int meshlet = 0; meshlet < 60; meshlet++) begin
+            for (int i = 0; i < 30; i++) begin
+                stim.push(triangle_word(8'(i), 8'(i + 1), 8'(i + 2), 4'd0, 11'(meshlet), 16'hFFFF, 1'b0), 0);
+            end
+            stim.push(triangle_word(8'd0, 8'd2, 8'd4, 4'd0, 11'(meshlet), 16'hFFFF, 1'b0), 0);
+            stim.push(triangle_word(8'd1, 8'd3, 8'd5, 4'd0, 11'(meshlet), 16'hFFFF, 1'b1), 0);
+        end
+        $display("[%t] workload phase 3: %0d triangles in meshlets of 32 over 32 vertices, 16-way multicast, queued",
+                 $time, stim.plan.size());
+        for (int k = 0; k < 4; k++) begin
+            idle_cycles[k] = 0;
+        end
+        idle_active = 1'b1;
+        measure_start();
+        wait_drained(20000, "workload phase 3");
+        idle_active = 1'b0;
+        measure_stop(percent, run_cycles);
+
+        // Report the phase
+        cycles_per_triangle = (measure_triangles > 0) ? real'(run_cycles) / real'(measure_triangles) : 0.0;
+        $display("FIGURE multicast_cycles %0d", run_cycles);
+        $display("FIGURE multicast_cycles_per_triangle %0.3f", cycles_per_triangle);
+        $display("FIGURE multicast_words %0d", measure_words);
+        for (int k = 0; k < 4; k++) begin
+            $display("FIGURE multicast_port%0d_idle_cycles %0d", k, idle_cycles[k]);
+        end
+
+        // Hold every port to one word per cycle. Every viewport closes one batch of 21 words
+        // per meshlet, which is 10.5 words a triangle, or 2.625 cycles a triangle on four ports.
+        bound_cycles = 2.625 * real'(measure_triangles) + 64.0;
+        if (real'(run_cycles) > bound_cycles) begin
+            fail($sformatf("workload phase 3: %0d cycles for %0d triangles (%0.3f a triangle, %0d words), bound %0.1f",
+                           run_cycles, measure_triangles, cycles_per_triangle, measure_words, bound_cycles));
+        end
+
+        // Allow each port 64 idle cycles, because the model closes a batch some cycles before the unit can send it
+        for (int k = 0; k < 4; k++) begin
+            if (idle_cycles[k] > 64) begin
+                fail($sformatf("workload phase 3: port %0d idle %0d cycles while a batch waited, limit 64",
+                               k, idle_cycles[k]));
+            end
+        end
+
         check_registers_at_rest("workload");
     endtask
 
     // ------------------------------------------------------------------
+    // Raster ports' rate at short batches under 16-way multicast
+
+    task automatic test_short_batches();
+        int triangles;
+        real percent;
+        longint run_cycles;
+        real bound_cycles;
+        int short_triangles[8] = '{1, 3, 2, 4, 3, 1, 4, 2};
+        real cycles_per_port_word;
+
+        set_ready(100);
+        bubble_percent = 0;
+        stim.gap_percent = 0;
+        stim.reserved_percent = 0;
+
+        // Queue the strips. A strip of 1 or 2 triangles closes a batch of 3 words in every viewport, and one
+        // of 3 or 4 triangles a batch of 4 words. The table mixes both lengths on every port.
+        for (int meshlet = 0; meshlet < 200; meshlet++) begin
+            triangles = short_triangles[meshlet % 8];
+            for (int i = 0; i < triangles; i++) begin
+                stim.push(triangle_word(8'(i), 8'(i + 1), 8'(i + 2), 4'd0, 11'(meshlet), 16'hFFFF, i == triangles - 1), 0);
+            end
+        end
+        $display("[%t] short batches: %0d triangles in strips of 1 to 4, 16-way multicast, queued",
+                 $time, stim.plan.size());
+        for (int k = 0; k < 4; k++) begin
+            idle_cycles[k] = 0;
+        end
+        idle_active = 1'b1;
+        measure_start();
+        wait_drained(20000, "short batches");
+        idle_active = 1'b0;
+        measure_stop(percent, run_cycles);
+
+        // Report the run
+        cycles_per_port_word = (measure_words > 0) ? 4.0 * real'(run_cycles) / real'(measure_words) : 0.0;
+        $display("FIGURE short_batch_cycles %0d", run_cycles);
+        $display("FIGURE short_batch_words %0d", measure_words);
+        $display("FIGURE short_batch_cycles_per_port_word %0.3f", cycles_per_port_word);
+        for (int k = 0; k < 4; k++) begin
+            $display("FIGURE short_batch_port%0d_idle_cycles %0d", k, idle_cycles[k]);
+        end
+
+        // Hold every port to one word per cycle, so that a short batch follows the one before it without a gap
+        bound_cycles = real'(measure_words) / 4.0 + 64.0;
+        if (real'(run_cycles) > bound_cycles) begin
+            fail($sformatf("short batches: %0d cycles for %0d words (%0.3f cycles a word on each port), bound %0.1f",
+                           run_cycles, measure_words, cycles_per_port_word, bound_cycles));
+        end
+
+        // Allow each port 64 idle cycles, as in workload phase 3
+        for (int k = 0; k < 4; k++) begin
+            if (idle_cycles[k] > 64) begin
+                fail($sformatf("short batches: port %0d idle %0d cycles while a batch waited, limit 64",
+                               k, idle_cycles[k]));
+            end
+        end
+
+        check_registers_at_rest("short batches");
+    endtask
+
+    // ------------------------------------------------------------------
     // Random traffic
 
     task automatic test_random();
@@ -1860,6 +1996,11 @@
         measure_triangles = 0;
         measure_first_ns = 0.0;
         measure_last_ns = 0.0;
+        measure_words = 0;
+        idle_active = 1'b0;
+        for (int k = 0; k < 4; k++) begin
+            idle_cycles[k] = 0;
+        end
         window_active = 1'b0;
         presetn_low_edges = 0;
         presetn_high_edges = 0;
@@ -1899,6 +2040,7 @@
 
         case (test_name)
             "workload": test_workload();
+            "short_batches": test_short_batches();
             "random": test_random();
             "resets": test_resets();
             "power": test_power();
