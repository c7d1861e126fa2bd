Fourfold and single-viewport rate runs: two runs of their own, each from
reset with every port always ready, no input gaps and no reserved bits, that
hold the unit to the rate of section Throughput and latency of the
*Specification of the viewport-array multicast unit*. +test=fourfold sends
workload phase 3's 60 meshlets of 32 triangles once at each of the masks
000F, 2222, 41A0, 80C4 and 0846 (hex), four viewports each. A meshlet takes
33 input cycles, and its four batches of 21 words load no viewport and no
port as long, so each pass must end within 60 x 33 + 64 = 2,044 cycles.
+test=single_viewport sends 300 meshlets of the one triangle (0, 1, 2) and
300 strips of 8 triangles, both to viewport 14 alone, then 200 strips of 1 to
4 triangles at each of the masks 0003, 000F and 1111. A viewport sends its
batches in order and each whole on one port, so it moves at most one word a
cycle. Each pass must end within the largest of its input cycles, the words
of its busiest viewport and its total words over min(4, viewports), plus 64
cycles: 964, 2,764 and three times 764. Input cycles follow from the remap
words of the busiest partition, words from section Batch format of the
*Interface of the viewport-array multicast unit*. Each pass is counted from
the cycle of its first accepted triangle to that of its last raster word, and
both runs end with the register check at rest.

--- a/tb/vpmc_tb.sv
+++ b/tb/vpmc_tb.sv
@@ -1209,6 +1209,122 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Input rate at fourfold multicast, and the rate of a single viewport
+
+    // Measure the queued triangles from the first accepted one to the last raster word
+    task automatic measure_pass(string what, string figure, real bound_cycles);
+        real percent;
+        longint run_cycles;
+
+        measure_start();
+        wait_drained(20000, what);
+        measure_stop(percent, run_cycles);
+        $display("FIGURE %s_cycles %0d", figure, run_cycles);
+        if (real'(run_cycles) > bound_cycles) begin
+            fail($sformatf("%s: %0d cycles for %0d triangles and %0d words, bound %0.1f", what, run_cycles,
+                           measure_triangles, measure_words, bound_cycles));
+        end
+    endtask
+
+    task automatic test_fourfold();
+        logic [15:0] masks[5] = '{16'h000F, 16'h2222, 16'h41A0, 16'h80C4, 16'h0846};
+        real bound_cycles;
+
+        set_ready(100);
+        bubble_percent = 0;
+        stim.gap_percent = 0;
+        stim.reserved_percent = 0;
+
+        // The strip's first triangle writes remap words 0 and 1, each later strip triangle the word of its one new
+        // vertex, and (0, 2, 4) and (1, 3, 5) none, so a meshlet takes 33 input cycles. Its four batches of 21 words
+        // keep each viewport, and the four ports together, busy for only 21 cycles.
+        bound_cycles = 60.0 * 33.0 + 64.0;
+
+        foreach (masks[m]) begin
+            // Queue workload phase 3's meshlets at this mask
+            for (int meshlet = 0; meshlet < 60; meshlet++) begin
+                for (int i = 0; i < 30; i++) begin
+                    stim.push(triangle_word(8'(i), 8'(i + 1), 8'(i + 2), 4'd0, 11'(meshlet), masks[m], 1'b0), 0);
+                end
+                stim.push(triangle_word(8'd0, 8'd2, 8'd4, 4'd0, 11'(meshlet), masks[m], 1'b0), 0);
+                stim.push(triangle_word(8'd1, 8'd3, 8'd5, 4'd0, 11'(meshlet), masks[m], 1'b1), 0);
+            end
+            $display("[%t] fourfold: %0d triangles in meshlets of 32 at mask %h queued, bound %0.1f cycles", $time,
+                     stim.plan.size(), masks[m], bound_cycles);
+            measure_pass($sformatf("fourfold mask %h", masks[m]), $sformatf("fourfold_mask_%h", masks[m]),
+                         bound_cycles);
+        end
+
+        check_registers_at_rest("fourfold");
+    endtask
+
+    // Queue strips of the given lengths in turn at one mask, and measure them
+    task automatic strip_pass(string what, string figure, int meshlets, int lengths[$], logic [15:0] mask);
+        int triangles;
+        int vertices;
+        int viewports;
+        longint input_cycles;
+        longint viewport_words;
+        real port_cycles;
+        real bound_cycles;
+
+        input_cycles = 0;
+        viewport_words = 0;
+        for (int meshlet = 0; meshlet < meshlets; meshlet++) begin
+            triangles = lengths[meshlet % lengths.size()];
+            for (int i = 0; i < triangles; i++) begin
+                stim.push(triangle_word(8'(i), 8'(i + 1), 8'(i + 2), 4'd0, 11'(meshlet), mask, i == triangles - 1), 0);
+            end
+
+            // Each meshlet opens new batches, so its first triangle (0, 1, 2) writes remap words 0 and 1 in every
+            // partition that it reaches, and each later triangle only the word of its one new vertex. A strip of n
+            // triangles therefore takes n + 1 input cycles.
+            input_cycles += triangles + 1;
+            vertices = triangles + 2;
+            viewport_words += 1 + (vertices + 7) / 8 + (triangles + 1) / 2;
+        end
+
+        // Take the slowest of the input, the busiest viewport and the ports
+        viewports = $countones(mask);
+        port_cycles = real'(viewport_words * viewports) / real'((viewports < 4) ? viewports : 4);
+        bound_cycles = real'(input_cycles);
+        if (real'(viewport_words) > bound_cycles) begin
+            bound_cycles = real'(viewport_words);
+        end
+        if (port_cycles > bound_cycles) begin
+            bound_cycles = port_cycles;
+        end
+        bound_cycles += 64.0;
+        $display("[%t] %s: %0d triangles at mask %h queued, %0d input cycles, %0d words a viewport, bound %0.1f cycles",
+                 $time, what, stim.plan.size(), mask, input_cycles, viewport_words, bound_cycles);
+        measure_pass(what, figure, bound_cycles);
+    endtask
+
+    task automatic test_single_viewport();
+        int one_triangle[$] = {1};
+        int eight_triangles[$] = {8};
+        int short_triangles[$] = {1, 3, 2, 4, 3, 1, 4, 2};
+        logic [15:0] masks[3] = '{16'h0003, 16'h000F, 16'h1111};
+
+        set_ready(100);
+        bubble_percent = 0;
+        stim.gap_percent = 0;
+        stim.reserved_percent = 0;
+
+        // Run one viewport alone
+        strip_pass("single viewport, one triangle", "single_viewport_one_triangle", 300, one_triangle, 16'h4000);
+        strip_pass("single viewport, strips of 8", "single_viewport_eight_triangles", 300, eight_triangles, 16'h4000);
+
+        // Run short strips in two and four viewports
+        foreach (masks[m]) begin
+            strip_pass($sformatf("single viewport, short strips at mask %h", masks[m]),
+                       $sformatf("single_viewport_short_mask_%h", masks[m]), 200, short_triangles, masks[m]);
+        end
+
+        check_registers_at_rest("single viewport");
+    endtask
+
+    // ------------------------------------------------------------------
     // Random traffic
 
     task automatic test_random();
@@ -2041,6 +2157,8 @@
         case (test_name)
             "workload": test_workload();
             "short_batches": test_short_batches();
+            "fourfold": test_fourfold();
+            "single_viewport": test_single_viewport();
             "random": test_random();
             "resets": test_resets();
             "power": test_power();
