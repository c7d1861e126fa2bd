--- a/rtl/top/vpmc_xbar.sv
+++ b/rtl/top/vpmc_xbar.sv
@@ -30,27 +30,54 @@
     logic [15:0]       capture_clk;
     logic [15:0][63:0] word_data;
 
-    // Ports
+    // Ports: the batch that owns the FIFO's input, and the one granted after it
     logic [3:0]        busy;
-    logic [3:0]        busy_next;
     logic [3:0][15:0]  owner;
     logic [3:0][15:0]  owner_next;
+    logic [3:0][15:0]  queued;
+    logic [3:0][15:0]  queued_next;
+    logic [3:0]        queued_busy;
+    logic [3:0]        land_owner;
+    logic [3:0]        land_queued;
     logic [3:0][3:0]   port_credits;
     (* keep *) logic [3:0][3:0] credits_kept;
     (* keep *) logic [3:0][3:0] credits_popped;
     logic [3:0]        credit_ready;
+    logic [3:0]        credit_spare;
     logic [3:0]        first_sent;
+    logic [3:0]        credit_sent;
     logic [3:0][1:0]   spent;
-    logic [3:0][3:0]   outstanding;
     logic [3:0]        received;
     logic [3:0]        done;
-    logic [3:0]        sent;
+    logic [3:0]        write_held;
     logic [3:0][3:0]   returned;
     logic [3:0][63:0]  port_data;
     logic [3:0]        pop;
     logic [3:0]        leaving;
     logic [3:0]        left;
 
+    // Credits of the owner's batch, counted against its length once its header is in
+    logic [3:0][4:0]   owner_credited;
+    logic [3:0]        owner_known;
+    logic [3:0][4:0]   owner_words;
+    logic [3:0]        owner_header;
+    logic [3:0][4:0]   owner_header_words;
+    logic [3:0]        owner_header_three;
+    logic [3:0]        owner_header_four;
+    logic [3:0]        owner_full;
+    logic [3:0]        owner_over;
+    logic [3:0]        owner_send;
+    logic [3:0]        owner_sent_before;
+
+    // Credits of the queued batch, and its header held in its capture register
+    logic [3:0][4:0]   queued_credited;
+    logic [3:0]        queued_held;
+    logic [3:0]        queued_header;
+    logic [3:0]        queued_turn;
+    logic [3:0]        queued_send;
+    logic [3:0][4:0]   queued_credited_next;
+    logic [3:0]        queued_held_next;
+
     // Batches whose last word has not left, per port in grant order
     logic [3:0][3:0][3:0] queue;
     logic [3:0][1:0]      queue_put;
@@ -68,6 +95,7 @@
 
     // Allocation
     logic [3:0]        free;
+    logic [3:0]        vacant;
     logic [3:0]        first_free;
     logic [15:0][3:0]  target;
     logic [15:0]       finished;
@@ -110,12 +138,17 @@
         end
 
         assign word_data[v] = captured;
+
     end
 
-    // Steer each granted viewport onto its port
+    // Steer each port's owner onto its FIFO
+    // A queued batch's header, sent ahead on its first credit, waits in the
+    // viewport's capture register until the owner's last word is in, and is
+    // written in the next cycle.
     for (genvar p = 0; p < 4; p++) begin : g_port
         assign received[p] = |(owner[p] & word_valid);
         assign done[p] = |(owner[p] & word_valid & word_last);
+        assign queued_header[p] = |(queued[p] & word_valid);
 
         always_comb begin
             port_data[p] = 64'd0;
@@ -124,6 +157,15 @@
             end
         end
 
+        // Batch length from the owner's header as it enters the FIFO: 1 + ceil(nv / 8)
+        // + ceil(nt / 2). The two shortest lengths are also decoded alone, since
+        // only they can be reached by the credits sent before the header is in,
+        // and the short decode keeps the credit logic within the cycle.
+        assign owner_header_words[p] = 5'd1 + 5'((port_data[p][31:24] + 8'd7) >> 3) + 5'((port_data[p][39:32] + 8'd1) >> 1);
+        assign owner_header_three[p] = (port_data[p][31:24] <= 8'd8) & (port_data[p][39:32] <= 8'd2);
+        assign owner_header_four[p] = ((port_data[p][31:24] <= 8'd8) & (port_data[p][39:32] <= 8'd4))
+                                    | ((port_data[p][31:24] <= 8'd16) & (port_data[p][39:32] <= 8'd2));
+
         assign pop[p] = rast_valid[p] & rast_ready[p];
         assign leaving[p] = pop[p] & rast_last[p];
 
@@ -131,7 +173,7 @@
             .clk         (clk),
             .reset       (reset),
             .test_mode   (test_mode),
-            .write_valid (received[p]),
+            .write_valid (received[p] | write_held[p]),
             .write_last  (done[p]),
             .write_data  (port_data[p]),
             .out_valid   (rast_valid[p]),
@@ -139,10 +181,12 @@
             .out_data    (rast_data[p]),
             .out_ready   (rast_ready[p])
         );
+
     end
 
-    // Pick a viewport in round-robin order and the port it may use. Whether a port or
-    // a viewport is free is kept in flops, to keep the allocator short.
+    // Pick a viewport in round-robin order and the port it may use, a vacant port
+    // before one whose owner has no batch queued. Whether a port or a viewport is
+    // free is kept in flops, to keep the allocator short.
     always_comb begin
         first_free = 4'd0;
         for (int p = 3; p >= 0; p--) begin
@@ -150,13 +194,18 @@
                 first_free = 4'd1 << p;
             end
         end
+        for (int p = 3; p >= 0; p--) begin
+            if (vacant[p]) begin
+                first_free = 4'd1 << p;
+            end
+        end
     end
 
     for (genvar v = 0; v < 16; v++) begin : g_eligible
         assign finished[v] = bat_grant[v] & word_valid[v] & word_last[v];
         assign target[v] = locked[v] ? batch_port[v] : first_free;
         assign eligible[v] = enable & request[v] & ~bat_grant[v] & ((target[v] & free) != 4'd0);
-        assign first_credit[v] = (target[v] & credit_ready) != 4'd0;
+        assign first_credit[v] = (target[v] & credit_spare) != 4'd0;
     end
 
     assign upper = eligible & priority_mask;
@@ -190,15 +239,47 @@
         end
     end
 
-    // Count credits per port. The credit sent with a grant is taken off the count a
-    // cycle later, which keeps the allocator out of the counter.
+    // Count credits per port. Every credit is taken off the count a cycle after it
+    // is sent, which keeps the allocator and the header's length out of the
+    // counter.
+    // The owner gets a credit in each cycle until it holds one for every word of
+    // its batch, which its header tells. The queued batch gets its first credit
+    // with its grant and the rest once the owner holds all of its own, one cycle
+    // later if its header is out, so that its words follow the owner's last word
+    // and its own held header without a gap. A credit that brought no word goes
+    // back to the count when the owner's last word is in.
     for (genvar p = 0; p < 4; p++) begin : g_credit
-        assign credit_ready[p] = (port_credits[p] > {3'd0, first_sent[p]});
-        assign owner_next[p] = new_grant[p] ? pick : (done[p] ? 16'd0 : owner[p]);
-        assign sent[p] = credit_ready[p] & busy[p] & ~done[p];
-        assign returned[p] = done[p] ? outstanding[p] - 4'd1 : 4'd0;
-        assign spent[p] = {1'b0, sent[p]} + {1'b0, first_sent[p]};
-        assign busy_next[p] = (busy[p] & ~done[p]) | new_grant[p];
+        assign spent[p] = {1'b0, first_sent[p]} + {1'b0, credit_sent[p]};
+        assign credit_ready[p] = (port_credits[p] > {2'd0, spent[p]});
+        assign credit_spare[p] = (port_credits[p] > ({2'd0, spent[p]} + 4'd1));
+        assign busy[p] = (owner[p] != 16'd0);
+        assign queued_busy[p] = (queued[p] != 16'd0);
+
+        // A header that arrives in this cycle settles only the lengths of 3 and 4
+        // words at once, which is all that the credits already sent can cover;
+        // any longer batch is settled from the registered length a cycle later.
+        assign owner_header[p] = (received[p] | write_held[p]) & ~owner_known[p];
+        assign owner_full[p] = (owner_known[p] & (owner_credited[p] >= owner_words[p]))
+                             | (owner_header[p] & owner_header_three[p] & (owner_credited[p] >= 5'd3))
+                             | (owner_header[p] & owner_header_four[p] & (owner_credited[p] >= 5'd4));
+        assign owner_over[p] = (owner_known[p] & (owner_credited[p] > owner_words[p]))
+                             | (owner_header[p] & owner_header_three[p] & (owner_credited[p] >= 5'd4))
+                             | (owner_header[p] & owner_header_four[p] & (owner_credited[p] >= 5'd5));
+        assign owner_send[p] = busy[p] & ~owner_full[p] & credit_ready[p];
+
+        assign queued_turn[p] = owner_full[p] & ((queued_credited[p] == 5'd0) | owner_over[p] | ~owner_sent_before[p]);
+        assign queued_send[p] = queued_busy[p] & queued_turn[p] & credit_ready[p];
+
+        // Land a new grant on the vacant owner, or queue it behind a busy one
+        assign land_queued[p] = new_grant[p] & busy[p] & ~done[p];
+        assign land_owner[p] = new_grant[p] & ~land_queued[p];
+        assign owner_next[p] = land_owner[p] ? pick : (done[p] ? queued[p] : owner[p]);
+        assign queued_next[p] = land_queued[p] ? pick : (done[p] ? 16'd0 : queued[p]);
+
+        assign queued_credited_next[p] = land_queued[p] ? {4'd0, credit_spare[p]} : queued_credited[p] + {4'd0, queued_send[p]};
+        assign queued_held_next[p] = ~land_queued[p] & (queued_held[p] | queued_header[p]);
+
+        assign returned[p] = done[p] ? 4'(owner_credited[p] - owner_words[p]) : 4'd0;
 
         // The count's next value with and without a word leaving the port, so that
         // the late raster ready only selects between them, and the kept wires end
@@ -208,30 +289,59 @@
 
         always_ff @(posedge clk) begin
             if (reset) begin
-                busy[p] <= 1'b0;
                 owner[p] <= 16'd0;
+                queued[p] <= 16'd0;
                 first_sent[p] <= 1'b0;
+                credit_sent[p] <= 1'b0;
                 port_credits[p] <= 4'd8;
-                outstanding[p] <= 4'd0;
+                owner_credited[p] <= 5'd0;
+                owner_known[p] <= 1'b0;
+                owner_words[p] <= 5'd0;
+                owner_sent_before[p] <= 1'b0;
+                write_held[p] <= 1'b0;
+                queued_credited[p] <= 5'd0;
+                queued_held[p] <= 1'b0;
             end else begin
-                busy[p] <= busy_next[p];
                 owner[p] <= owner_next[p];
-                first_sent[p] <= new_grant[p] & (port_credits[p] != 4'd0);
+                queued[p] <= queued_next[p];
+                first_sent[p] <= new_grant[p] & credit_spare[p];
+                credit_sent[p] <= owner_send[p] | queued_send[p];
                 port_credits[p] <= pop[p] ? credits_popped[p] : credits_kept[p];
+
+                if (land_owner[p]) begin
+                    owner_credited[p] <= {4'd0, credit_spare[p]};
+                    owner_known[p] <= 1'b0;
+                    owner_sent_before[p] <= credit_spare[p];
+                    write_held[p] <= 1'b0;
+                end else if (done[p]) begin
+                    owner_credited[p] <= queued_credited_next[p];
+                    owner_known[p] <= 1'b0;
+                    owner_sent_before[p] <= queued_send[p];
+                    write_held[p] <= queued_held_next[p];
+                end else begin
+                    owner_credited[p] <= owner_credited[p] + {4'd0, owner_send[p]};
+                    owner_known[p] <= owner_known[p] | owner_header[p];
+                    owner_words[p] <= owner_known[p] ? owner_words[p] : owner_header_words[p];
+                    owner_sent_before[p] <= owner_send[p];
+                    write_held[p] <= 1'b0;
+                end
+
                 if (done[p]) begin
-                    outstanding[p] <= 4'd0;
+                    queued_credited[p] <= 5'd0;
+                    queued_held[p] <= 1'b0;
                 end else begin
-                    outstanding[p] <= outstanding[p] + {2'd0, spent[p]} - {3'd0, received[p]};
+                    queued_credited[p] <= queued_credited_next[p];
+                    queued_held[p] <= queued_held_next[p];
                 end
             end
         end
     end
 
-    // Grant until the last word arrives, with a credit for each free FIFO entry
+    // Grant until the last word arrives
     always_comb begin
         credit_next = 16'd0;
         for (int p = 0; p < 4; p++) begin
-            credit_next = credit_next | (owner[p] & {16{sent[p]}});
+            credit_next = credit_next | (owner[p] & {16{owner_send[p]}}) | (queued[p] & {16{queued_send[p]}});
         end
         credit_next = credit_next | (pick & first_credit);
     end
@@ -277,11 +387,13 @@
                 queue_get[p] <= 2'd0;
                 queue_count[p] <= 3'd0;
                 free[p] <= 1'b1;
+                vacant[p] <= 1'b1;
             end else begin
                 queue_put[p] <= queue_put[p] + {1'b0, new_grant[p]};
                 queue_get[p] <= queue_get[p] + {1'b0, left[p]};
                 queue_count[p] <= queue_count_next[p];
-                free[p] <= ~busy_next[p] & ~queue_count_next[p][2];
+                free[p] <= ~(new_grant[p] & busy[p] & ~done[p]) & (~queued_busy[p] | done[p]) & ~queue_count_next[p][2];
+                vacant[p] <= ~new_grant[p] & (done[p] ? ~queued_busy[p] : ~busy[p]) & ~queue_count_next[p][2];
             end
         end
     end
