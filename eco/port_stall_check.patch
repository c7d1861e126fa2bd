One viewport's port under rasterizer stalls: a run of its own, from reset with
the input always valid, no input gaps and no reserved bits, and rast_ready
low on every port in every cycle whose count is 7 modulo 8, since the port
that takes the viewport is not known in advance. +test=stalled_port sends 300
one-triangle meshlets (0, 1, 2) to viewport 14 alone (mask 4000, hex), then
300 strips (i, i+1, i+2) of 8 triangles for i = 0 to 7 to the same viewport.
A raster port moves one word in every cycle with its ready high while its
viewport has words (section Throughput and latency of the *Specification of
the viewport-array multicast unit*, and the cases in which a port falls idle
in section Batch transfer of the *Interface of the viewport-array multicast
unit*), so a stall costs exactly the cycle in which the ready is low. The
3-word batches take 2 input cycles each and make the port the limit, so the
first pass must end within the cycles that the pattern needs to hold the
ready high for its 900 words, counted from the cycle of its first accepted
triangle, plus 64. A strip of 8 closes a 7-word batch in 9 input cycles, and
any 8 cycles of the pattern hold 7 with the ready high, so the input is the
limit there and the second pass must end within the larger of its 2,700 input
cycles and the pattern's count for its 2,100 words, plus 64. Each pass ends
at its last raster word. Words per batch follow section Batch format of the
*Interface of the viewport-array multicast unit*. The run ends with the
register check at rest, and the testbench's table of runs lists it with the
short-batch, fourfold and single-viewport runs.

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -62,12 +62,40 @@
        fans and grids), masks of one to four viewports over the partitions,
        input always valid and every port always ready. Phase 2: 16-way
        multicast for the power figure
+   * - ``short_batches``
+     - 200 strips of 1 to 4 triangles at 16-way multicast, input always
+       valid and every port always ready, so that every batch has 3 or 4
+       words. The run must end within its raster words over the four ports
+       plus 64 cycles, and no port may stay idle with its ready high for more
+       than 64 cycles while a closed batch of a viewport that no port carries
+       waits
+   * - ``fourfold``
+     - Workload phase 3's 60 meshlets of 32 triangles once at each of the
+       masks 0x000F, 0x2222, 0x41A0, 0x80C4 and 0x0846, input always valid and
+       every port always ready. A meshlet takes 33 input cycles, and each pass
+       must end within 2,044 cycles
+   * - ``single_viewport``
+     - 300 one-triangle meshlets and then 300 strips of 8 triangles to
+       viewport 14 alone, then 200 strips of 1 to 4 triangles at each of the
+       masks 0x0003, 0x000F and 0x1111, input always valid and every port
+       always ready. Each pass must end within the largest of its input
+       cycles, its busiest viewport's words and its words over the ports it
+       can use, plus 64 cycles (964, 2,764 and three times 764)
    * - ``mixed_strips``
      - 600 strips of 4, 4, 1 and 1 triangles in turn to viewport 14 alone,
        input always valid and every port always ready. Their 4- and 3-word
        batches keep the one port exactly as busy as the input. The run must
        end within the schedule of its batches at the stated rates plus 64
        cycles (2,170 cycles)
+   * - ``stalled_port``
+     - 300 one-triangle meshlets and then 300 strips of 8 triangles to
+       viewport 14 alone, input always valid and ``rast_ready`` low on every
+       port in every eighth cycle. The 3-word batches make the port the
+       limit, and the pass must end within the cycles in which the pattern
+       holds the ready high for its 900 words, counted from the first
+       accepted triangle, plus 64. The strips must end within the larger of
+       their 2,700 input cycles and the same count for their 2,100 words,
+       plus 64
    * - ``random``
      - Backpressure on every port, input bubbles and gaps, degenerate
        triangles, zero and disabled masks, ``VP_ENABLE`` writes, full batches
--- a/tb/vpmc_tb.sv
+++ b/tb/vpmc_tb.sv
@@ -165,6 +165,12 @@
     int stall_before_last_percent;
     int stall_after_header_percent;
     logic [3:0] ready_force_low;
+    int ready_period;
+
+    // Find whether the fixed pattern holds rast_ready low in the given monitor cycle
+    function automatic bit ready_pattern_low(longint at);
+        return ready_period > 0 && at % ready_period == ready_period - 1;
+    endfunction
 
     // ------------------------------------------------------------------
     // Clock-domain state seen by the monitor
@@ -562,7 +568,9 @@
                     stall_left[k] = stim.random_range(1, 8);
                 end
             end
-            ready[k] = (stall_left[k] == 0) && !ready_force_low[k];
+
+            // Look up the fixed pattern one cycle ahead, because the monitor samples this value in the next cycle
+            ready[k] = (stall_left[k] == 0) && !ready_force_low[k] && !ready_pattern_low(cycle + 1);
         end
         return ready;
     endfunction
@@ -1380,6 +1388,79 @@
     endtask
 
     // ------------------------------------------------------------------
+    // One viewport's port with rast_ready low in one cycle of every 8
+
+    // Count the cycles from the given one until the pattern has held rast_ready high for the given words
+    function automatic longint ready_schedule(longint first, longint words);
+        longint at;
+        longint moved;
+
+        at = first;
+        moved = 0;
+        while (moved < words) begin
+            if (!ready_pattern_low(at)) begin
+                moved++;
+            end
+            at++;
+        end
+        return at - first;
+    endfunction
+
+    // Queue strips of one length to viewport 14, and hold them to the input or to the ready pattern
+    task automatic stalled_pass(string what, string figure, int meshlets, int triangles);
+        longint input_cycles;
+        longint words;
+        longint schedule_cycles;
+        real percent;
+        longint run_cycles;
+        real bound_cycles;
+
+        for (int meshlet = 0; meshlet < meshlets; meshlet++) begin
+            for (int i = 0; i < triangles; i++) begin
+                stim.push(triangle_word(8'(i), 8'(i + 1), 8'(i + 2), 4'd0, 11'(meshlet), 16'h4000, i == triangles - 1), 0);
+            end
+        end
+        input_cycles = meshlets * (triangles + 1);
+        words = meshlets * (1 + (triangles + 9) / 8 + (triangles + 1) / 2);
+        $display("[%t] %s: %0d triangles at mask 4000 queued, %0d input cycles, %0d words", $time, what,
+                 stim.plan.size(), input_cycles, words);
+
+        measure_start();
+        wait_drained(20000, what);
+        measure_stop(percent, run_cycles);
+
+        // Walk the pattern from the first accepted triangle
+        schedule_cycles = ready_schedule(measure_first, words);
+        bound_cycles = real'((input_cycles > schedule_cycles) ? input_cycles : schedule_cycles) + 64.0;
+        $display("[%t] %s: %0d words take %0d cycles of the ready pattern, bound %0.1f cycles", $time, what, words,
+                 schedule_cycles, bound_cycles);
+        $display("FIGURE %s_cycles %0d", figure, run_cycles);
+        if (real'(run_cycles) > bound_cycles) begin
+            fail($sformatf("%s: %0d cycles for %0d triangles and %0d words, bound %0.1f", what, run_cycles,
+                           measure_triangles, measure_words, bound_cycles));
+        end
+    endtask
+
+    task automatic test_stalled_port();
+        set_ready(100);
+        bubble_percent = 0;
+        stim.gap_percent = 0;
+        stim.reserved_percent = 0;
+
+        // Stall every port in the same cycles, because the port that takes viewport 14 is not known in advance
+        ready_period = 8;
+
+        // A 3-word batch takes 2 input cycles and at least 3 port cycles, so the port sets the pace
+        stalled_pass("stalled port, one triangle", "stalled_port", 300, 1);
+
+        // A 7-word batch takes 9 input cycles and at most 8 cycles of the pattern, so the input sets the pace
+        stalled_pass("stalled port, strips of 8", "stalled_port_strips", 300, 8);
+
+        ready_period = 0;
+        check_registers_at_rest("stalled port");
+    endtask
+
+    // ------------------------------------------------------------------
     // Random traffic
 
     task automatic test_random();
@@ -2132,6 +2213,7 @@
         stall_before_last_percent = 0;
         stall_after_header_percent = 0;
         ready_force_low = 4'h0;
+        ready_period = 0;
         for (int k = 0; k < 4; k++) begin
             ready_percent[k] = 100;
             stall_left[k] = 0;
@@ -2215,6 +2297,7 @@
             "fourfold": test_fourfold();
             "single_viewport": test_single_viewport();
             "mixed_strips": test_mixed_strips();
+            "stalled_port": test_stalled_port();
             "random": test_random();
             "resets": test_resets();
             "power": test_power();
