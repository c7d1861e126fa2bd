Raster allocator: each closed batch's header is fetched into its viewport's
capture register as soon as the viewport requests, so that the batch's length
is known before a port takes it. Each port gives one slot a cycle to the batch
that it carries, the header's slot first and then a credit for each further
word, and takes the next assigned batch in the cycle after the last slot, so a
port moves a word in every cycle while batches wait, at every batch length. A
batch that finds a port vacant goes to it with the fetch, and gets two further
credits before its header is in. Two picks a cycle assign the batches, one for
ports 0 and 1 and one for ports 2 and 3.

--- a/rtl/top/vpmc_xbar.sv
+++ b/rtl/top/vpmc_xbar.sv
@@ -23,6 +23,10 @@
     output logic              idle
 );
 
+    // Delay from a port's slot to the word's write into its FIFO: the credit
+    // register, the partition's credit flop and output flop, and the capture flop
+    localparam int SLOT_DELAY = 4;
+
     // Captured batch words
     logic [15:0]       request;
     logic [15:0]       word_valid;
@@ -30,57 +34,100 @@
     logic [15:0]       capture_clk;
     logic [15:0][63:0] word_data;
 
-    // Ports
-    logic [3:0]        busy;
-    logic [3:0]        busy_next;
-    logic [3:0][15:0]  owner;
-    logic [3:0][15:0]  owner_next;
+    // Viewports
+    logic [15:0]       fetch;
+    logic [15:0]       direct;
+    logic [15:0]       header_in;
+    logic [15:0]       header_late;
+    logic [15:0]       unknown;
+    logic [15:0]       stalled;
+    logic [15:0]       spent;
+    logic [15:0]       held;
+    logic [15:0]       waiting;
+    logic [15:0]       taken;
+    logic [15:0]       sending;
+    logic [15:0][4:0]  remaining;
+    logic [15:0][4:0]  header_words;
+    logic [15:0][4:0]  words_after_two;
+    logic [15:0]       final_credit;
+    logic [15:0]       finished;
+    logic [15:0]       header_slot;
+    logic [15:0]       body_credit;
+
+    // Ports: the batch taking slots, and the one assigned after it
+    logic [3:0][15:0]  current;
+    logic [3:0][15:0]  next;
+    logic [3:0]        current_valid;
+    logic [3:0]        next_valid;
+    logic [3:0]        current_held;
+    logic [3:0]        current_final;
+    logic [3:0][3:0]   current_index;
+    logic [3:0]        slot;
+    logic [3:0]        current_blocked;
+    logic [3:0]        current_spent;
+    logic [3:0]        direct_slot;
+    logic [3:0]        vacant;
+    logic [3:0]        header_turn;
+    logic [3:0]        body_turn;
+    logic [3:0]        advance;
+    logic [3:0][15:0]  assigned;
+    logic [3:0]        wanted;
+    logic [3:0]        assigned_any;
+    logic [3:0]        next_filled;
+
+    // FIFO entries not yet promised to a slot
     logic [3:0][3:0]   port_credits;
     (* keep *) logic [3:0][3:0] credits_kept;
     (* keep *) logic [3:0][3:0] credits_popped;
-    logic [3:0]        credit_ready;
-    logic [3:0]        first_sent;
-    logic [3:0][1:0]   spent;
-    logic [3:0][3:0]   outstanding;
-    logic [3:0]        received;
-    logic [3:0]        done;
-    logic [3:0]        sent;
-    logic [3:0][3:0]   returned;
+
+    // Slots on their way to the FIFO
+    logic [3:0][SLOT_DELAY-1:0]      delay_valid;
+    logic [3:0][SLOT_DELAY-1:0][3:0] delay_index;
+    logic [3:0][15:0]  write_select;
+    logic [3:0]        write_valid;
+    logic [3:0]        write_last;
     logic [3:0][63:0]  port_data;
     logic [3:0]        pop;
     logic [3:0]        leaving;
     logic [3:0]        left;
 
-    // Batches whose last word has not left, per port in grant order
+    // Batches whose last word has not left, per port in assignment order
     logic [3:0][3:0][3:0] queue;
     logic [3:0][1:0]      queue_put;
     logic [3:0][1:0]      queue_get;
     logic [3:0][2:0]      queue_count;
     logic [3:0][2:0]      queue_count_next;
     logic [3:0][3:0]      queue_head;
+    logic [3:0][2:0]      queue_count_kept;
 
     // The same batches counted per viewport, all on one port
     logic [15:0][2:0]  batches;
     logic [15:0][2:0]  batches_next;
+    logic [15:0][2:0]  batches_kept;
     logic [15:0]       locked;
     logic [15:0][3:0]  batch_port;
     logic [15:0]       released;
 
-    // Allocation
-    logic [3:0]        free;
-    logic [3:0]        first_free;
-    logic [15:0][3:0]  target;
-    logic [15:0]       finished;
-    logic [15:0]       eligible;
-    logic [15:0]       first_credit;
-    logic [15:0]       priority_mask;
-    logic [15:0]       upper;
-    logic [15:0]       candidates;
-    logic [15:0]       pick;
-    logic [3:0]        pick_index;
-    logic [3:0]        new_grant;
-    logic [15:0]       grant_next;
-    logic [15:0]       credit_next;
+    // Assignment, one pick per pair of ports
+    logic [1:0][1:0]       pair_wanted;
+    logic [1:0][1:0]       pair_first;
+    logic [1:0]            pair_lighter;
+    logic [1:0][15:0][1:0] pair_target;
+    logic [1:0][1:0]       pair_vacant;
+    logic [1:0][1:0]       pair_first_vacant;
+    logic [1:0][15:0][1:0] direct_target;
+    logic [1:0][15:0][1:0] pick_target;
+    logic [1:0][15:0]      eligible;
+    logic [1:0][15:0]      priority_mask;
+    logic [1:0][15:0]      upper;
+    logic [1:0][15:0]      candidates;
+    logic [15:0]           pick_low;
+    logic [15:0]           pick_high_reversed;
+    logic [15:0]           candidates_reversed;
+    logic [1:0][15:0]      pick;
+    logic [15:0]           picked;
+    logic [15:0][3:0]      pick_port;
+    logic [3:0][3:0]       assigned_index;
 
     // Capture the clamped partition outputs
     always_ff @(posedge clk) begin
@@ -112,15 +159,158 @@
         assign word_data[v] = captured;
     end
 
-    // Steer each granted viewport onto its port
+    // Fetch each closed batch's header
+    // The grant goes out with one credit as soon as a viewport requests. The
+    // header then waits in the capture register and gives the batch's length
+    // before a port takes it. A batch that finds a port vacant goes to it at
+    // once: the fetch's credit is then the port's header slot, and two more
+    // credits follow, since every batch has at least two words after its
+    // header. Its further credits wait for the header.
+    for (genvar v = 0; v < 16; v++) begin : g_viewport
+        assign fetch[v] = enable & request[v] & ~bat_grant[v];
+        assign direct[v] = fetch[v] & picked[v];
+        assign header_in[v] = bat_grant[v] & word_valid[v] & ~held[v] & ~sending[v];
+        assign header_late[v] = word_valid[v] & unknown[v];
+        assign finished[v] = bat_grant[v] & word_valid[v] & word_last[v] & sending[v];
+
+        // Count the words after the header, ceil(nv / 8) + ceil(nt / 2), and those
+        // after the first two
+        assign header_words[v] = 5'({1'b0, word_data[v][30:27]} + {4'd0, |word_data[v][26:24]})
+                               + 5'({1'b0, word_data[v][37:33]} + {4'd0, word_data[v][32]});
+        assign words_after_two[v] = header_words[v] - 5'd2;
+        assign final_credit[v] = (remaining[v] == 5'd1) & ~unknown[v];
+        assign stalled[v] = unknown[v] & (remaining[v] == 5'd0);
+        assign spent[v] = sending[v] & ~unknown[v] & (remaining[v] == 5'd0);
+        assign waiting[v] = held[v] & ~taken[v];
+
+        // Find the port that carries the viewport, and its slot
+        always_comb begin
+            header_slot[v] = 1'b0;
+            body_credit[v] = 1'b0;
+            taken[v] = 1'b0;
+            for (int p = 0; p < 4; p++) begin
+                taken[v] = taken[v] | current[p][v] | next[p][v];
+                header_slot[v] = header_slot[v] | (current[p][v] & header_turn[p]);
+                body_credit[v] = body_credit[v] | (current[p][v] & body_turn[p]);
+            end
+        end
+
+        always_ff @(posedge clk) begin
+            if (reset) begin
+                held[v] <= 1'b0;
+                sending[v] <= 1'b0;
+                unknown[v] <= 1'b0;
+                remaining[v] <= 5'd0;
+            end else begin
+                held[v] <= (held[v] | header_in[v]) & ~header_slot[v];
+                sending[v] <= (sending[v] | header_slot[v] | direct[v]) & ~finished[v];
+                unknown[v] <= (unknown[v] | direct[v]) & ~header_late[v];
+                if (direct[v]) begin
+                    remaining[v] <= 5'd2;
+                end else if (header_in[v]) begin
+                    remaining[v] <= header_words[v];
+                end else if (header_late[v]) begin
+                    remaining[v] <= words_after_two[v];
+                end else if (body_credit[v]) begin
+                    remaining[v] <= remaining[v] - 5'd1;
+                end
+            end
+        end
+    end
+
+    // Grant until the last word arrives
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            bat_grant <= 16'd0;
+            bat_credit <= 16'd0;
+        end else begin
+            bat_grant <= (bat_grant & ~finished) | fetch;
+            bat_credit <= fetch | body_credit;
+        end
+    end
+
+    // Give each port one slot a cycle while its FIFO has a free entry
+    // A batch's first slot writes its held header, and each further slot sends
+    // the viewport a credit whose word arrives SLOT_DELAY cycles later, in the
+    // cycle in which the slot reaches the FIFO. The slots follow one another
+    // without a gap, so the port's words do too.
+    for (genvar p = 0; p < 4; p++) begin : g_slot
+        assign current_valid[p] = (current[p] != 16'd0);
+        assign next_valid[p] = (next[p] != 16'd0);
+        assign current_held[p] = |(current[p] & held);
+        assign current_final[p] = |(current[p] & final_credit);
+
+        always_comb begin
+            current_index[p] = 4'd0;
+            for (int v = 0; v < 16; v++) begin
+                if (current[p][v]) begin
+                    current_index[p] = 4'(v);
+                end
+            end
+        end
+
+        assign current_blocked[p] = |(current[p] & (stalled | spent));
+        assign current_spent[p] = |(current[p] & spent);
+        assign direct_slot[p] = |(assigned[p] & fetch);
+        assign vacant[p] = wanted[p] & ~current_valid[p] & (port_credits[p] >= 4'd3);
+
+        assign slot[p] = current_valid[p] & ~current_blocked[p] & (port_credits[p] != 4'd0);
+        assign header_turn[p] = slot[p] & current_held[p];
+        assign body_turn[p] = slot[p] & ~current_held[p];
+        assign advance[p] = ~current_valid[p] | current_spent[p] | (body_turn[p] & current_final[p]);
+
+        // The count's next value with and without a word leaving the port, so that
+        // the late raster ready only selects between them, and the kept wires end
+        // synthesis's sums there
+        assign credits_kept[p] = port_credits[p] - {3'd0, slot[p] | direct_slot[p]};
+        assign credits_popped[p] = credits_kept[p] + 4'd1;
+
+        // Want a batch while the slot after the current one is empty and the
+        // port's queue has room, decided a cycle ahead to keep the picks short
+        assign assigned_any[p] = (assigned[p] != 16'd0);
+        assign next_filled[p] = ~advance[p] & (next_valid[p] | assigned_any[p]);
+
+        always_ff @(posedge clk) begin
+            if (reset) begin
+                wanted[p] <= 1'b1;
+            end else begin
+                wanted[p] <= ~next_filled[p] & ~queue_count_next[p][2];
+            end
+        end
+
+        always_ff @(posedge clk) begin
+            if (reset) begin
+                current[p] <= 16'd0;
+                next[p] <= 16'd0;
+                port_credits[p] <= 4'd8;
+                delay_valid[p] <= '0;
+            end else begin
+                current[p] <= advance[p] ? (next[p] | assigned[p]) : current[p];
+                next[p] <= advance[p] ? 16'd0 : (next[p] | assigned[p]);
+                port_credits[p] <= pop[p] ? credits_popped[p] : credits_kept[p];
+                delay_valid[p] <= {delay_valid[p][SLOT_DELAY-2:0], slot[p] | direct_slot[p]};
+            end
+        end
+
+        always_ff @(posedge clk) begin
+            delay_index[p] <= {delay_index[p][SLOT_DELAY-2:0], direct_slot[p] ? assigned_index[p] : current_index[p]};
+        end
+    end
+
+    // Write each slot's word into the port's FIFO
     for (genvar p = 0; p < 4; p++) begin : g_port
-        assign received[p] = |(owner[p] & word_valid);
-        assign done[p] = |(owner[p] & word_valid & word_last);
+        assign write_valid[p] = delay_valid[p][SLOT_DELAY-1];
+
+        for (genvar v = 0; v < 16; v++) begin : g_select
+            assign write_select[p][v] = write_valid[p] & (delay_index[p][SLOT_DELAY-1] == 4'(v));
+        end
+
+        assign write_last[p] = |(write_select[p] & word_valid & word_last);
 
         always_comb begin
             port_data[p] = 64'd0;
             for (int v = 0; v < 16; v++) begin
-                port_data[p] = port_data[p] | (word_data[v] & {64{owner[p][v]}});
+                port_data[p] = port_data[p] | (word_data[v] & {64{write_select[p][v]}});
             end
         end
 
@@ -131,8 +321,8 @@
             .clk         (clk),
             .reset       (reset),
             .test_mode   (test_mode),
-            .write_valid (received[p]),
-            .write_last  (done[p]),
+            .write_valid (write_valid[p]),
+            .write_last  (write_last[p]),
             .write_data  (port_data[p]),
             .out_valid   (rast_valid[p]),
             .out_last    (rast_last[p]),
@@ -141,110 +331,79 @@
         );
     end
 
-    // Pick a viewport in round-robin order and the port it may use. Whether a port or
-    // a viewport is free is kept in flops, to keep the allocator short.
-    always_comb begin
-        first_free = 4'd0;
-        for (int p = 3; p >= 0; p--) begin
-            if (free[p]) begin
-                first_free = 4'd1 << p;
-            end
+    // Assign waiting batches to ports that want one, ports 0 and 1 in one pick
+    // and ports 2 and 3 in the other
+    // A viewport with a batch still on a port may only go to that port. The
+    // second pick scans the viewports from the top down, so that the two picks
+    // meet only on the last waiting viewport that either port may take, which
+    // then goes to the first.
+    for (genvar a = 0; a < 2; a++) begin : g_pair
+        assign pair_wanted[a] = wanted[2*a +: 2];
+        assign pair_lighter[a] = (queue_count[2*a + 1] < queue_count[2*a]);
+        assign pair_first[a] = (pair_wanted[a] == 2'b11) ? {pair_lighter[a], ~pair_lighter[a]} : pair_wanted[a];
+        assign pair_vacant[a] = vacant[2*a +: 2];
+        assign pair_first_vacant[a] = (pair_vacant[a] == 2'b11) ? {pair_lighter[a], ~pair_lighter[a]} : pair_vacant[a];
+
+        for (genvar v = 0; v < 16; v++) begin : g_eligible
+            assign pair_target[a][v] = locked[v] ? batch_port[v][2*a +: 2] : pair_first[a];
+            assign direct_target[a][v] = locked[v] ? batch_port[v][2*a +: 2] : pair_first_vacant[a];
+            assign pick_target[a][v] = fetch[v] ? direct_target[a][v] : pair_target[a][v];
+            assign eligible[a][v] = ((waiting[v] | header_in[v]) & ((pair_target[a][v] & pair_wanted[a]) != 2'd0))
+                                  | (fetch[v] & ((direct_target[a][v] & pair_vacant[a]) != 2'd0));
         end
-    end
 
-    for (genvar v = 0; v < 16; v++) begin : g_eligible
-        assign finished[v] = bat_grant[v] & word_valid[v] & word_last[v];
-        assign target[v] = locked[v] ? batch_port[v] : first_free;
-        assign eligible[v] = enable & request[v] & ~bat_grant[v] & ((target[v] & free) != 4'd0);
-        assign first_credit[v] = (target[v] & credit_ready) != 4'd0;
-    end
+        assign upper[a] = eligible[a] & priority_mask[a];
+        assign candidates[a] = (upper[a] != 16'd0) ? upper[a] : eligible[a];
 
-    assign upper = eligible & priority_mask;
-    assign candidates = (upper != 16'd0) ? upper : eligible;
-    assign pick = candidates & (~candidates + 16'd1);
-
-    always_comb begin
-        pick_index = 4'd0;
-        for (int v = 0; v < 16; v++) begin
-            if (pick[v]) begin
-                pick_index = 4'(v);
+        // Start the next round after the viewport just picked
+        always_ff @(posedge clk) begin
+            if (reset) begin
+                priority_mask[a] <= 16'hFFFF;
+            end else if (pick[a] != 16'd0) begin
+                for (int v = 0; v < 16; v++) begin
+                    if (a == 0) begin
+                        priority_mask[a][v] <= (pick[a] & ((16'd1 << v) - 16'd1)) != 16'd0;
+                    end else begin
+                        priority_mask[a][v] <= (pick[a] & ~((16'd2 << v) - 16'd1)) != 16'd0;
+                    end
+                end
             end
         end
     end
 
+    // Pick the lowest candidate in the first pair and the highest in the second
+    assign pick_low = candidates[0] & (~candidates[0] + 16'd1);
+
     always_comb begin
-        new_grant = 4'd0;
         for (int v = 0; v < 16; v++) begin
-            new_grant = new_grant | (target[v] & {4{pick[v]}});
+            candidates_reversed[v] = candidates[1][15 - v];
         end
     end
 
-    // Start the next round after the viewport just picked
-    always_ff @(posedge clk) begin
-        if (reset) begin
-            priority_mask <= 16'hFFFF;
-        end else if (eligible != 16'd0) begin
-            for (int v = 0; v < 16; v++) begin
-                priority_mask[v] <= (pick & ((16'd1 << v) - 16'd1)) != 16'd0;
-            end
+    assign pick_high_reversed = candidates_reversed & (~candidates_reversed + 16'd1);
+
+    always_comb begin
+        pick[0] = pick_low;
+        for (int v = 0; v < 16; v++) begin
+            pick[1][v] = pick_high_reversed[15 - v] & ~pick_low[v];
         end
     end
 
-    // Count credits per port. The credit sent with a grant is taken off the count a
-    // cycle later, which keeps the allocator out of the counter.
-    for (genvar p = 0; p < 4; p++) begin : g_credit
-        assign credit_ready[p] = (port_credits[p] > {3'd0, first_sent[p]});
-        assign owner_next[p] = new_grant[p] ? pick : (done[p] ? 16'd0 : owner[p]);
-        assign sent[p] = credit_ready[p] & busy[p] & ~done[p];
-        assign returned[p] = done[p] ? outstanding[p] - 4'd1 : 4'd0;
-        assign spent[p] = {1'b0, sent[p]} + {1'b0, first_sent[p]};
-        assign busy_next[p] = (busy[p] & ~done[p]) | new_grant[p];
+    assign picked = pick[0] | pick[1];
 
-        // The count's next value with and without a word leaving the port, so that
-        // the late raster ready only selects between them, and the kept wires end
-        // synthesis's sums there
-        assign credits_kept[p] = port_credits[p] + returned[p] - {2'd0, spent[p]};
-        assign credits_popped[p] = credits_kept[p] + 4'd1;
-
-        always_ff @(posedge clk) begin
-            if (reset) begin
-                busy[p] <= 1'b0;
-                owner[p] <= 16'd0;
-                first_sent[p] <= 1'b0;
-                port_credits[p] <= 4'd8;
-                outstanding[p] <= 4'd0;
-            end else begin
-                busy[p] <= busy_next[p];
-                owner[p] <= owner_next[p];
-                first_sent[p] <= new_grant[p] & (port_credits[p] != 4'd0);
-                port_credits[p] <= pop[p] ? credits_popped[p] : credits_kept[p];
-                if (done[p]) begin
-                    outstanding[p] <= 4'd0;
-                end else begin
-                    outstanding[p] <= outstanding[p] + {2'd0, spent[p]} - {3'd0, received[p]};
-                end
-            end
-        end
+    for (genvar v = 0; v < 16; v++) begin : g_pick_port
+        assign pick_port[v] = {pick_target[1][v] & {2{pick[1][v]}}, pick_target[0][v] & {2{pick[0][v]}}};
     end
 
-    // Grant until the last word arrives, with a credit for each free FIFO entry
     always_comb begin
-        credit_next = 16'd0;
         for (int p = 0; p < 4; p++) begin
-            credit_next = credit_next | (owner[p] & {16{sent[p]}});
-        end
-        credit_next = credit_next | (pick & first_credit);
-    end
-
-    assign grant_next = (bat_grant & ~finished) | pick;
-
-    always_ff @(posedge clk) begin
-        if (reset) begin
-            bat_grant <= 16'd0;
-            bat_credit <= 16'd0;
-        end else begin
-            bat_grant <= grant_next;
-            bat_credit <= credit_next;
+            assigned_index[p] = 4'd0;
+            for (int v = 0; v < 16; v++) begin
+                assigned[p][v] = pick_port[v][p];
+                if (pick_port[v][p]) begin
+                    assigned_index[p] = 4'(v);
+                end
+            end
         end
     end
 
@@ -264,24 +423,24 @@
         always_ff @(posedge clk) begin
             if (reset) begin
                 queue[p] <= '0;
-            end else if (new_grant[p]) begin
-                queue[p][queue_put[p]] <= pick_index;
+            end else if (assigned_any[p]) begin
+                queue[p][queue_put[p]] <= assigned_index[p];
             end
         end
 
-        assign queue_count_next[p] = queue_count[p] + {2'd0, new_grant[p]} - {2'd0, left[p]};
+        // Count without the pick first, so that the pick only selects the sum
+        assign queue_count_kept[p] = queue_count[p] - {2'd0, left[p]};
+        assign queue_count_next[p] = assigned_any[p] ? queue_count_kept[p] + 3'd1 : queue_count_kept[p];
 
         always_ff @(posedge clk) begin
             if (reset) begin
                 queue_put[p] <= 2'd0;
                 queue_get[p] <= 2'd0;
                 queue_count[p] <= 3'd0;
-                free[p] <= 1'b1;
             end else begin
-                queue_put[p] <= queue_put[p] + {1'b0, new_grant[p]};
+                queue_put[p] <= queue_put[p] + {1'b0, assigned_any[p]};
                 queue_get[p] <= queue_get[p] + {1'b0, left[p]};
                 queue_count[p] <= queue_count_next[p];
-                free[p] <= ~busy_next[p] & ~queue_count_next[p][2];
             end
         end
     end
@@ -296,7 +455,8 @@
     end
 
     for (genvar v = 0; v < 16; v++) begin : g_batches
-        assign batches_next[v] = batches[v] + {2'd0, pick[v]} - {2'd0, released[v]};
+        assign batches_kept[v] = batches[v] - {2'd0, released[v]};
+        assign batches_next[v] = picked[v] ? batches_kept[v] + 3'd1 : batches_kept[v];
 
         always_ff @(posedge clk) begin
             if (reset) begin
@@ -304,15 +464,15 @@
                 locked[v] <= 1'b0;
             end else begin
                 batches[v] <= batches_next[v];
-                locked[v] <= (batches_next[v] != 3'd0);
+                locked[v] <= picked[v] | (batches_kept[v] != 3'd0);
             end
         end
 
         always_ff @(posedge clk) begin
             if (reset) begin
                 batch_port[v] <= 4'd0;
-            end else if (pick[v]) begin
-                batch_port[v] <= target[v];
+            end else if (picked[v]) begin
+                batch_port[v] <= pick_port[v];
             end
         end
     end
@@ -326,6 +486,6 @@
         end
     end
 
-    assign idle = (busy == 4'd0);
+    assign idle = (bat_grant == 16'd0);
 
 endmodule
