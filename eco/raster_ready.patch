Release 1.1, logic ECO of the top: the raster ports' late ready only selects
between precomputed next values of the FIFO fill count and of the port's
credit count, which it fed through an adder chain in release 1.0. Every
register and port keeps its function cycle by cycle.

--- a/rtl/top/vpmc_rast_fifo.sv
+++ b/rtl/top/vpmc_rast_fifo.sv
@@ -27,6 +27,10 @@
     logic [64:0]            stored_head;
     logic                   load_out;
     logic                   take;
+    (* keep *) logic [2:0]  stored_kept;
+    (* keep *) logic [2:0]  stored_taken;
+    (* keep *) logic [2:0]  stored_if_ready;
+    (* keep *) logic [2:0]  stored_if_held;
 
     // Store every word first, so that no clock gate depends on the port's ready
     for (genvar i = 0; i < DEPTH; i++) begin : g_slot
@@ -64,10 +68,20 @@
             if (take) begin
                 get <= (get == 3'(DEPTH - 1)) ? 3'd0 : get + 3'd1;
             end
-            stored <= stored + {2'd0, write_valid} - {2'd0, take};
+            stored <= out_ready ? stored_if_ready : stored_if_held;
         end
     end
 
+    // The fill count's next value for either level of the port's ready, so that the
+    // late ready only selects between them, and the kept wires end synthesis's
+    // sums there. A word is taken when the output register is free: with ready
+    // high whenever a word is stored, with ready low only while the output
+    // register is empty.
+    assign stored_kept = stored + {2'd0, write_valid};
+    assign stored_taken = stored_kept - 3'd1;
+    assign stored_if_ready = stored_any ? stored_taken : stored_kept;
+    assign stored_if_held = (stored_any & ~out_valid) ? stored_taken : stored_kept;
+
     // Clear the port's data on reset, so that it is never unknown while idle
     always_ff @(posedge clk) begin
         if (reset) begin
--- a/rtl/top/vpmc_xbar.sv
+++ b/rtl/top/vpmc_xbar.sv
@@ -36,6 +36,8 @@
     logic [3:0][15:0]  owner;
     logic [3:0][15:0]  owner_next;
     logic [3:0][3:0]   port_credits;
+    (* keep *) logic [3:0][3:0] credits_kept;
+    (* keep *) logic [3:0][3:0] credits_popped;
     logic [3:0]        credit_ready;
     logic [3:0]        first_sent;
     logic [3:0][1:0]   spent;
@@ -198,6 +200,12 @@
         assign spent[p] = {1'b0, sent[p]} + {1'b0, first_sent[p]};
         assign busy_next[p] = (busy[p] & ~done[p]) | new_grant[p];
 
+        // The count's next value with and without a word leaving the port, so that
+        // the late raster ready only selects between them, and the kept wires end
+        // synthesis's sums there
+        assign credits_kept[p] = port_credits[p] + returned[p] - {2'd0, spent[p]};
+        assign credits_popped[p] = credits_kept[p] + 4'd1;
+
         always_ff @(posedge clk) begin
             if (reset) begin
                 busy[p] <= 1'b0;
@@ -209,7 +217,7 @@
                 busy[p] <= busy_next[p];
                 owner[p] <= owner_next[p];
                 first_sent[p] <= new_grant[p] & (port_credits[p] != 4'd0);
-                port_credits[p] <= port_credits[p] + {3'd0, pop[p]} + returned[p] - {2'd0, spent[p]};
+                port_credits[p] <= pop[p] ? credits_popped[p] : credits_kept[p];
                 if (done[p]) begin
                     outstanding[p] <= 4'd0;
                 end else begin
