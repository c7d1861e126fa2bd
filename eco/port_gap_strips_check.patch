Mixed short batches on one viewport: a run of its own, from reset with every
port always ready, no input gaps and no reserved bits, that holds a single
viewport's port to one word a cycle while its batches alternate between 4 and
3 words. +test=mixed_strips sends 600 meshlets to viewport 14 alone (mask
4000, hex), each the strip (i, i+1, i+2) for i = 0 to n-1 with n = 4, 4, 1
and 1 in turn. A strip of n triangles takes n + 1 input cycles, and a strip
of 4 closes a batch of 4 words and a strip of 1 one of 3 words, so every four
meshlets need 14 input cycles and 14 words and the port has no cycle to
spare. At the rates of section Throughput and latency of the *Specification
of the viewport-array multicast unit*, with a batch that leaves only after it
closes and a viewport that holds four batches (section Batch storage), the
last word moves in cycle 2,106, and the pass must end within 2,106 + 64 =
2,170 cycles, counted from the cycle of its first accepted triangle to that
of its last raster word. Words per batch follow section Batch transfer of the
*Interface of the viewport-array multicast unit*. The run ends with the
register check at rest, and the testbench's table of runs lists it.

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -62,6 +62,12 @@
        fans and grids), masks of one to four viewports over the partitions,
        input always valid and every port always ready. Phase 2: 16-way
        multicast for the power figure
+   * - ``mixed_strips``
+     - 600 strips of 4, 4, 1 and 1 triangles in turn to viewport 14 alone,
+       input always valid and every port always ready. Their 4- and 3-word
+       batches keep the one port exactly as busy as the input. The run must
+       end within the schedule of its batches at the stated rates plus 64
+       cycles (2,170 cycles)
    * - ``random``
      - Backpressure on every port, input bubbles and gaps, degenerate
        triangles, zero and disabled masks, ``VP_ENABLE`` writes, full batches
--- a/tb/vpmc_tb.sv
+++ b/tb/vpmc_tb.sv
@@ -1325,6 +1325,61 @@
     endtask
 
     // ------------------------------------------------------------------
+    // One viewport with 4- and 3-word batches in turn
+
+    task automatic test_mixed_strips();
+        int lengths[4] = '{4, 4, 1, 1};
+        int triangles;
+        int words;
+        int input_cycles;
+        int viewport_words;
+        int close_cycle;
+        int send_start;
+        int send_end[$];
+        real bound_cycles;
+
+        set_ready(100);
+        bubble_percent = 0;
+        stim.gap_percent = 0;
+        stim.reserved_percent = 0;
+
+        // Every four meshlets take 14 input cycles and send 14 words, so the port has no spare cycle and an idle one
+        // is never made up. The bound is the schedule at the stated rates, counted from cycle 1 of the first
+        // triangle: a strip of n triangles takes n + 1 input cycles and closes its batch in the last one, a batch
+        // leaves one word a cycle after it closes and after the viewport's previous batch, and a meshlet opens its
+        // batch only once the batch four before it has left, since a viewport holds four.
+        input_cycles = 0;
+        viewport_words = 0;
+        close_cycle = 0;
+        for (int meshlet = 0; meshlet < 600; meshlet++) begin
+            triangles = lengths[meshlet % 4];
+            for (int i = 0; i < triangles; i++) begin
+                stim.push(triangle_word(8'(i), 8'(i + 1), 8'(i + 2), 4'd0, 11'(meshlet), 16'h4000, i == triangles - 1), 0);
+            end
+
+            // Schedule its batch
+            if (meshlet >= 4 && send_end[meshlet - 4] > close_cycle) begin
+                close_cycle = send_end[meshlet - 4];
+            end
+            close_cycle += triangles + 1;
+            input_cycles += triangles + 1;
+            words = 1 + (triangles + 9) / 8 + (triangles + 1) / 2;
+            viewport_words += words;
+            send_start = close_cycle;
+            if (meshlet > 0 && send_end[meshlet - 1] > send_start) begin
+                send_start = send_end[meshlet - 1];
+            end
+            send_end.push_back(send_start + words);
+        end
+        bound_cycles = real'(send_end[$]) + 64.0;
+        $display("[%t] mixed strips: %0d triangles at mask 4000 queued, %0d input cycles, %0d words, bound %0.1f cycles",
+                 $time, stim.plan.size(), input_cycles, viewport_words, bound_cycles);
+        measure_pass("mixed strips", "mixed_strips", bound_cycles);
+
+        check_registers_at_rest("mixed strips");
+    endtask
+
+    // ------------------------------------------------------------------
     // Random traffic
 
     task automatic test_random();
@@ -2159,6 +2214,7 @@
             "short_batches": test_short_batches();
             "fourfold": test_fourfold();
             "single_viewport": test_single_viewport();
+            "mixed_strips": test_mixed_strips();
             "random": test_random();
             "resets": test_resets();
             "power": test_power();
