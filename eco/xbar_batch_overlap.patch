Raster allocator: the top counts each viewport's closed batches from its
bat_req pulses and the credits that it may still send, counting a started
batch at its least length of three words until the header gives its length.
A port carries a viewport's batches one after another, with the next header's
credit in the slot after the last word's, unless another viewport is
assigned to it. A slot that had to wait for a header's length sends its
credit around the credit register in the next cycle, so that its word comes
in the slot where it was due. A fetched header's fields wait for the port
that takes it. Two picks a cycle assign waiting batches to the ports that
want one, vacant ports first and then by the slots left to their current
batch, on any port that the viewport's last batch is not still on. A port
wants a batch only within 3 slots of its current batch's end, and gives back
an assignment that has not started while its rasterizer stalls. The raster
FIFO holds four words and its output register, which a word passes straight
into when nothing is stored.

--- a/rtl/top/vpmc_rast_fifo.sv
+++ b/rtl/top/vpmc_rast_fifo.sv
@@ -15,22 +15,25 @@
     input  logic        out_ready
 );
 
-    // Seven stored words and the output register hold eight
-    localparam int DEPTH = 7;
+    // Four stored words and the output register hold five
+    localparam int DEPTH = 4;
 
     logic [DEPTH-1:0]       slot_clk;
     logic [DEPTH-1:0][64:0] slot;
-    logic [2:0]             put;
-    logic [2:0]             get;
+    logic [1:0]             put;
+    logic [1:0]             get;
     logic [2:0]             stored;
     logic                   stored_any;
     logic [64:0]            stored_head;
     logic                   load_out;
     logic                   take;
+    logic                   pass;
     (* keep *) logic [2:0]  stored_kept;
     (* keep *) logic [2:0]  stored_taken;
     (* keep *) logic [2:0]  stored_if_ready;
     (* keep *) logic [2:0]  stored_if_held;
+    (* keep *) logic        keep_if_ready;
+    (* keep *) logic        keep_if_held;
 
     // Store every word first, so that no clock gate depends on the port's ready
     for (genvar i = 0; i < DEPTH; i++) begin : g_slot
@@ -51,43 +54,48 @@
     end
 
     // Move the oldest word into the output register whenever it is free
+    // A word that finds nothing stored passes straight into the output
+    // register, and its stored copy is dropped by leaving the write pointer.
     assign stored_any = (stored != 3'd0);
     assign load_out = ~out_valid | out_ready;
     assign take = load_out & stored_any;
+    assign pass = load_out & ~stored_any & write_valid;
     assign stored_head = slot[get];
 
+    // The pointer and fill count for either level of the port's ready, so that
+    // the late ready only selects between them, and the kept wires end
+    // synthesis's sums there. With ready high the output register is free.
+    assign keep_if_ready = write_valid & stored_any;
+    assign keep_if_held = write_valid & (stored_any | out_valid);
+    assign stored_kept = stored + {2'd0, write_valid};
+    assign stored_taken = stored_kept - 3'd1;
+    assign stored_if_ready = stored_any ? stored_taken : stored;
+    assign stored_if_held = (stored_any & ~out_valid) ? stored_taken : (keep_if_held ? stored_kept : stored);
+
     always_ff @(posedge clk) begin
         if (reset) begin
-            put <= 3'd0;
-            get <= 3'd0;
+            put <= 2'd0;
+            get <= 2'd0;
             stored <= 3'd0;
         end else begin
-            if (write_valid) begin
-                put <= (put == 3'(DEPTH - 1)) ? 3'd0 : put + 3'd1;
+            if (out_ready ? keep_if_ready : keep_if_held) begin
+                put <= put + 2'd1;
             end
             if (take) begin
-                get <= (get == 3'(DEPTH - 1)) ? 3'd0 : get + 3'd1;
+                get <= get + 2'd1;
             end
             stored <= out_ready ? stored_if_ready : stored_if_held;
         end
     end
 
-    // The fill count's next value for either level of the port's ready, so that the
-    // late ready only selects between them, and the kept wires end synthesis's
-    // sums there. A word is taken when the output register is free: with ready
-    // high whenever a word is stored, with ready low only while the output
-    // register is empty.
-    assign stored_kept = stored + {2'd0, write_valid};
-    assign stored_taken = stored_kept - 3'd1;
-    assign stored_if_ready = stored_any ? stored_taken : stored_kept;
-    assign stored_if_held = (stored_any & ~out_valid) ? stored_taken : stored_kept;
-
     // Clear the port's data on reset, so that it is never unknown while idle
     always_ff @(posedge clk) begin
         if (reset) begin
             out_data <= 64'd0;
         end else if (take) begin
             out_data <= stored_head[63:0];
+        end else if (pass) begin
+            out_data <= write_data;
         end
     end
 
@@ -96,8 +104,8 @@
             out_valid <= 1'b0;
             out_last <= 1'b0;
         end else if (load_out) begin
-            out_valid <= stored_any;
-            out_last <= stored_any & stored_head[64];
+            out_valid <= stored_any | write_valid;
+            out_last <= stored_any ? stored_head[64] : (write_valid & write_last);
         end
     end
 
--- a/rtl/top/vpmc_xbar.sv
+++ b/rtl/top/vpmc_xbar.sv
@@ -23,296 +23,530 @@
     output logic              idle
 );
 
-    // Captured batch words
+    // Delay from a port's slot to the word's write into its FIFO: the credit
+    // register, the partition's credit flop and its output flop
+    localparam int SLOT_DELAY = 3;
+
+    // Entries of each port's FIFO with its output register, which cover the
+    // slots of one word a cycle until a word leaves the port
+    localparam int PORT_ENTRIES = SLOT_DELAY + 2;
+
+    // Close pulses, and the fields of each viewport's last header
     logic [15:0]       request;
-    logic [15:0]       word_valid;
-    logic [15:0]       word_last;
-    logic [15:0]       capture_clk;
-    logic [15:0][63:0] word_data;
-
-    // Ports
-    logic [3:0]        busy;
-    logic [3:0]        busy_next;
-    logic [3:0][15:0]  owner;
-    logic [3:0][15:0]  owner_next;
-    logic [3:0][3:0]   port_credits;
-    (* keep *) logic [3:0][3:0] credits_kept;
-    (* keep *) logic [3:0][3:0] credits_popped;
-    logic [3:0]        credit_ready;
-    logic [3:0]        first_sent;
-    logic [3:0][1:0]   spent;
-    logic [3:0][3:0]   outstanding;
-    logic [3:0]        received;
-    logic [3:0]        done;
-    logic [3:0]        sent;
-    logic [3:0][3:0]   returned;
-    logic [3:0][63:0]  port_data;
-    logic [3:0]        pop;
-    logic [3:0]        leaving;
-    logic [3:0]        left;
+    logic [15:0]       header_clk;
+    logic [15:0]       header_seen;
+    logic [15:0][5:0]  header_triangles;
+    logic [15:0][6:0]  header_vertices;
+    logic [15:0][15:0] header_sequence;
+    logic [15:0][63:0] header_word;
+    logic              grant;
+    logic [15:0]       sent_credit;
+
+    // Viewports
+    logic [15:0][2:0]  announced;
+    logic [15:0][1:0]  unknown;
+    logic [15:0][4:0]  budget;
+    logic [15:0]       held;
+    logic [15:0]       header_next;
+    logic [15:0]       available;
+    logic [15:0]       taken;
+    logic [15:0]       waiting;
+    logic [15:0]       fetch;
+    logic [15:0]       start;
+    logic [15:0]       credit;
+    logic [15:0]       header_slot;
+    logic [15:0]       arrival;
+    logic [15:0][4:0]  extra_words;
+    logic [15:0]       long_batch;
+    logic [15:0]       extra_one;
+    logic [15:0][4:0]  extra_left;
+    logic [15:0]       no_extra;
+    logic [15:0]       late_ready;
+    logic [15:0]       late_credit;
+    logic [15:0]       budget_spent;
+    logic [15:0]       words_left;
+    logic [15:0]       budget_last;
+    logic [15:0]       near_end;
+    logic [15:0]       one_left;
+    logic [15:0]       two_left;
+    logic [15:0]       done;
 
-    // Batches whose last word has not left, per port in grant order
-    logic [3:0][3:0][3:0] queue;
-    logic [3:0][1:0]      queue_put;
-    logic [3:0][1:0]      queue_get;
-    logic [3:0][2:0]      queue_count;
-    logic [3:0][2:0]      queue_count_next;
-    logic [3:0][3:0]      queue_head;
-
-    // The same batches counted per viewport, all on one port
-    logic [15:0][2:0]  batches;
-    logic [15:0][2:0]  batches_next;
+    // Order of each viewport's batches across ports
     logic [15:0]       locked;
-    logic [15:0][3:0]  batch_port;
+    logic [15:0][1:0]  lock_port;
+    logic [15:0][2:0]  lock_tag;
+    logic [15:0]       lock_start;
+    logic [15:0][1:0]  start_port;
     logic [15:0]       released;
+    logic [15:0][3:0]  reachable;
 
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
+    // Ports: the viewport taking slots, and the one assigned after it
+    logic [3:0][15:0]  current;
+    logic [3:0][15:0]  next;
+    logic [3:0][15:0]  assigned;
+    logic [3:0][15:0]  current_next;
+    logic [3:0]        current_valid;
+    logic [3:0]        assigned_any;
+    logic [3:0][15:0]  carried;
+    logic [3:0]        carried_valid;
+    logic [3:0][3:0]   carried_index;
+    logic [3:0]        carried_held;
+    logic [3:0]        carried_budget;
+    logic [3:0]        carried_available;
+    logic [3:0]        carried_done;
+    logic [3:0]        carried_near_end;
+    logic [3:0][1:0]   carried_urgency;
+    logic [3:0][15:0]  incoming;
+    logic [3:0]        incoming_near_end;
+    logic [3:0][1:0]   incoming_urgency;
+    logic [3:0]        waiting_here;
+    logic [3:0]        room;
+    logic [3:0]        header_turn;
+    logic [3:0]        body_turn;
+    logic [3:0]        chain_turn;
+    logic [3:0]        slot;
+    logic [3:0]        late_room;
+    logic [3:0]        late_turn;
+    logic [3:0]        advance;
+    logic [3:0]        keep;
+    logic [3:0]        stalled;
+    logic [3:0]        release_current;
+    logic [3:0]        release_next;
+    logic [3:0]        wanted;
+    logic [3:0][1:0]   urgency;
+    logic [3:0]        assigning;
+    logic [3:0][2:0]   started_count;
+    logic [3:0][2:0]   left_count;
+
+    // FIFO entries not yet promised to a slot
+    logic [3:0][2:0]   port_credits;
+    (* keep *) logic [3:0][2:0] credits_kept;
+    (* keep *) logic [3:0][2:0] credits_popped;
+
+    // Slots on their way to the FIFO
+    logic [3:0][SLOT_DELAY-1:0]      delay_valid;
+    logic [3:0][SLOT_DELAY-1:0][3:0] delay_index;
+    logic [3:0][SLOT_DELAY-1:0]      delay_held;
+    logic [3:0]        write_held;
+    logic [3:0][15:0]  write_select;
+    logic [3:0]        write_valid;
+    logic [3:0]        write_last;
+    logic [3:0][63:0]  stream_data;
+    logic [3:0][63:0]  held_data;
+    logic [3:0][63:0]  port_data;
+    logic [3:0]        pop;
+    logic [3:0]        leaving;
+    logic [3:0]        left;
 
-    // Capture the clamped partition outputs
+    // Assignment: two picks a cycle, each for one port
+    logic [3:0]        first_target;
+    logic [3:0]        second_target;
+    logic [1:0][15:0]  eligible;
+    logic [15:0]       first_locked;
+    logic [15:0]       bound_upper;
+    logic [15:0]       bound_candidates;
+    logic [15:0]       bound_pick;
+    logic [15:0]       second_locked;
+    logic [15:0]       second_candidates;
+    logic [1:0][15:0]  pick;
+    logic [3:0]        pointer;
+    logic [15:0]       from_pointer;
+    logic [15:0]       first_upper;
+    logic [15:0]       first_candidates;
+    logic [15:0]       first_pick;
+    logic [15:0]       second_lower;
+    logic [15:0]       second_scan;
+    logic [15:0]       second_reversed;
+    logic [15:0]       second_reversed_pick;
+    logic [15:0]       second_pick;
+
+    // Capture the close pulses and note each header as it goes by
+    // Words go from the clamped partition outputs straight into the FIFOs. Only
+    // a header's fields are kept, since a fetched header waits for its port
+    // and its counts give the batch's length.
     always_ff @(posedge clk) begin
         if (reset) begin
             request <= 16'd0;
-            word_valid <= 16'd0;
-            word_last <= 16'd0;
+            grant <= 1'b0;
+            header_seen <= 16'd0;
         end else begin
             request <= bat_req;
-            word_valid <= bat_valid;
-            word_last <= bat_last;
+            grant <= enable;
+            header_seen <= bat_valid & header_next;
         end
     end
 
-    for (genvar v = 0; v < 16; v++) begin : g_capture
+    for (genvar v = 0; v < 16; v++) begin : g_header
         vpmc_clock_gate u_gate (
             .clk         (clk),
-            .enable      (bat_valid[v]),
+            .enable      (bat_valid[v] & header_next[v]),
             .test_enable (test_mode),
-            .gated_clk   (capture_clk[v])
+            .gated_clk   (header_clk[v])
         );
 
-        logic [63:0] captured;
-
-        always_ff @(posedge capture_clk[v]) begin
-            captured <= bat_data[v];
+        always_ff @(posedge header_clk[v]) begin
+            header_triangles[v] <= bat_data[v][37:32];
+            header_vertices[v] <= bat_data[v][30:24];
+            header_sequence[v] <= bat_data[v][23:8];
         end
 
-        assign word_data[v] = captured;
+        // Rebuild the word, whose viewport field is the viewport's own number
+        assign header_word[v] = {26'd0, header_triangles[v], 1'b0, header_vertices[v], header_sequence[v], 4'd0, 4'(v)};
     end
 
-    // Steer each granted viewport onto its port
-    for (genvar p = 0; p < 4; p++) begin : g_port
-        assign received[p] = |(owner[p] & word_valid);
-        assign done[p] = |(owner[p] & word_valid & word_last);
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            sent_credit <= 16'd0;
+        end else begin
+            sent_credit <= credit;
+        end
+    end
+
+    // A late credit leaves in the cycle in which it is decided, so that its
+    // word arrives in the slot that waited for the header
+    assign bat_credit = sent_credit | late_credit;
+
+    // Grant every viewport while the partitions run
+    // Credits are exact, so the grant only clears a viewport's count while
+    // the partitions are clamped.
+    assign bat_grant = {16{grant}};
+
+    // Track each viewport's closed batches and the credits it may still take
+    // A started batch is counted at its least length, a header and two words,
+    // until its header comes in, so that credits can run on into the next
+    // batch before the last one's length is known. The words arrive in order,
+    // and the word after a last word is the next header.
+    for (genvar v = 0; v < 16; v++) begin : g_viewport
+        assign available[v] = (announced[v] != 3'd0) | request[v];
+        assign waiting[v] = held[v] & ~taken[v];
+        assign fetch[v] = grant & available[v] & ~held[v] & ~taken[v];
+        assign arrival[v] = header_seen[v];
+
+        // Count the words past the least length, ceil(nv / 8) + ceil(nt / 2) - 2
+        assign extra_words[v] = 5'({1'b0, header_vertices[v][6:3]} + {4'd0, |header_vertices[v][2:0]})
+                              + 5'({1'b0, header_triangles[v][5:1]} + {4'd0, header_triangles[v][0]}) - 5'd2;
+        assign long_batch[v] = (extra_words[v] != 5'd0);
+        assign extra_one[v] = (extra_words[v] == 5'd1);
+
+        // A late credit already covers one of the header's further words
+        assign extra_left[v] = extra_words[v] - {4'd0, late_credit[v]};
+        assign no_extra[v] = late_credit[v] ? extra_one[v] : ~long_batch[v];
+
+        // A header that came in a cycle ago and shows further words may take
+        // the slot that its length held back
+        assign late_ready[v] = header_seen[v] & long_batch[v] & ~held[v];
 
+        // Find the port that carries the viewport, and its slot
         always_comb begin
-            port_data[p] = 64'd0;
-            for (int v = 0; v < 16; v++) begin
-                port_data[p] = port_data[p] | (word_data[v] & {64{owner[p][v]}});
+            taken[v] = 1'b0;
+            header_slot[v] = 1'b0;
+            credit[v] = fetch[v];
+            start[v] = fetch[v];
+            late_credit[v] = 1'b0;
+            lock_start[v] = 1'b0;
+            start_port[v] = 2'd0;
+            for (int p = 0; p < 4; p++) begin
+                taken[v] = taken[v] | current[p][v] | next[p][v];
+                header_slot[v] = header_slot[v] | (carried[p][v] & header_turn[p]);
+                credit[v] = credit[v] | (carried[p][v] & (body_turn[p] | chain_turn[p]));
+                late_credit[v] = late_credit[v] | (carried[p][v] & late_room[p] & late_ready[v]);
+                start[v] = start[v] | (carried[p][v] & chain_turn[p]);
+                taken[v] = taken[v] | assigned[p][v];
+                if (carried[p][v] & (header_turn[p] | chain_turn[p])) begin
+                    lock_start[v] = 1'b1;
+                    start_port[v] = 2'(p);
+                end
             end
         end
 
-        assign pop[p] = rast_valid[p] & rast_ready[p];
-        assign leaving[p] = pop[p] & rast_last[p];
-
-        vpmc_rast_fifo u_fifo (
-            .clk         (clk),
-            .reset       (reset),
-            .test_mode   (test_mode),
-            .write_valid (received[p]),
-            .write_last  (done[p]),
-            .write_data  (port_data[p]),
-            .out_valid   (rast_valid[p]),
-            .out_last    (rast_last[p]),
-            .out_data    (rast_data[p]),
-            .out_ready   (rast_ready[p])
-        );
-    end
+        // Decide whether the stream ends with this cycle: nothing started, no
+        // header held, no header outstanding after an arrival and no credit left
+        assign budget_spent[v] = (budget[v] == 5'd0);
+        assign words_left[v] = ~budget_spent[v] | (arrival[v] & ~no_extra[v]);
+        assign budget_last[v] = (budget[v] == 5'd1);
+        assign near_end[v] = (unknown[v] == 2'd0) & (held[v] ? (budget[v] <= 5'd2) : (budget[v] <= 5'd3));
+        assign one_left[v] = (unknown[v] == 2'd0) & ~held[v] & (budget[v] <= 5'd1);
+        assign two_left[v] = (unknown[v] == 2'd0) & (held[v] ? (budget[v] == 5'd0) : (budget[v] <= 5'd2));
+        assign done[v] = ~start[v] & ~(held[v] & ~header_slot[v])
+                       & (arrival[v] ? ((unknown[v] == 2'd1) & no_extra[v]) : (unknown[v] == 2'd0))
+                       & (credit[v] ? budget_last[v] : budget_spent[v]);
 
-    // Pick a viewport in round-robin order and the port it may use. Whether a port or
-    // a viewport is free is kept in flops, to keep the allocator short.
-    always_comb begin
-        first_free = 4'd0;
-        for (int p = 3; p >= 0; p--) begin
-            if (free[p]) begin
-                first_free = 4'd1 << p;
+        always_ff @(posedge clk) begin
+            if (reset) begin
+                announced[v] <= 3'd0;
+                unknown[v] <= 2'd0;
+                budget[v] <= 5'd0;
+                held[v] <= 1'b0;
+                header_next[v] <= 1'b1;
+            end else begin
+                announced[v] <= announced[v] + {2'd0, request[v]} - {2'd0, start[v]};
+                unknown[v] <= unknown[v] + {1'b0, start[v]} - {1'b0, arrival[v]};
+                budget[v] <= budget[v] + (start[v] ? 5'd2 : {5{credit[v]}}) + (arrival[v] ? extra_left[v] : 5'd0);
+                held[v] <= (held[v] & ~header_slot[v]) | fetch[v];
+                if (bat_valid[v]) begin
+                    header_next[v] <= bat_last[v];
+                end
             end
         end
-    end
-
-    for (genvar v = 0; v < 16; v++) begin : g_eligible
-        assign finished[v] = bat_grant[v] & word_valid[v] & word_last[v];
-        assign target[v] = locked[v] ? batch_port[v] : first_free;
-        assign eligible[v] = enable & request[v] & ~bat_grant[v] & ((target[v] & free) != 4'd0);
-        assign first_credit[v] = (target[v] & credit_ready) != 4'd0;
-    end
 
-    assign upper = eligible & priority_mask;
-    assign candidates = (upper != 16'd0) ? upper : eligible;
-    assign pick = candidates & (~candidates + 16'd1);
+        // Keep a viewport on its port until its last batch there has left
+        // Batches leave a port in the order in which they start on it, so a
+        // count of each port's starts tags the viewport's last batch.
+        assign released[v] = left[lock_port[v]] & (lock_tag[v] == left_count[lock_port[v]]);
+        assign reachable[v] = locked[v] ? (4'd1 << lock_port[v]) : 4'hF;
 
-    always_comb begin
-        pick_index = 4'd0;
-        for (int v = 0; v < 16; v++) begin
-            if (pick[v]) begin
-                pick_index = 4'(v);
+        always_ff @(posedge clk) begin
+            if (reset) begin
+                locked[v] <= 1'b0;
+                lock_port[v] <= 2'd0;
+                lock_tag[v] <= 3'd0;
+            end else if (lock_start[v]) begin
+                locked[v] <= 1'b1;
+                lock_port[v] <= start_port[v];
+                lock_tag[v] <= started_count[start_port[v]];
+            end else if (released[v]) begin
+                locked[v] <= 1'b0;
             end
         end
     end
 
-    always_comb begin
-        new_grant = 4'd0;
-        for (int v = 0; v < 16; v++) begin
-            new_grant = new_grant | (target[v] & {4{pick[v]}});
-        end
-    end
+    // Give each port one slot a cycle while its FIFO has a free entry
+    // A held header's slot writes it from its kept fields, and every
+    // other slot sends a credit whose word reaches the FIFO SLOT_DELAY cycles
+    // later. When the viewport's known words run out, the port starts its
+    // next closed batch unless another viewport is assigned, so its batches
+    // follow one another without a gap.
+    for (genvar p = 0; p < 4; p++) begin : g_slot
+        assign current_valid[p] = (current[p] != 16'd0);
+        assign assigned_any[p] = (assigned[p] != 16'd0);
+
+        // A vacant port takes its assignment's first slot at once
+        assign carried[p] = current_valid[p] ? current[p] : assigned[p];
+        assign carried_valid[p] = current_valid[p] | assigned_any[p];
+        assign incoming[p] = current_valid[p] ? (next[p] | assigned[p]) : next[p];
+
+        assign carried_held[p] = |(carried[p] & held);
+        assign carried_budget[p] = |(carried[p] & words_left);
+        assign carried_available[p] = |(carried[p] & available);
+        assign carried_done[p] = |(carried[p] & done);
+        assign carried_near_end[p] = |(carried[p] & near_end);
+        assign incoming_near_end[p] = |(incoming[p] & near_end);
+        assign carried_urgency[p] = (carried[p] & one_left) != 16'd0 ? 2'd2 : {1'b0, (carried[p] & two_left) != 16'd0};
+        assign incoming_urgency[p] = (incoming[p] == 16'd0) ? 2'd3
+                                   : (incoming[p] & one_left) != 16'd0 ? 2'd2 : {1'b0, (incoming[p] & two_left) != 16'd0};
 
-    // Start the next round after the viewport just picked
-    always_ff @(posedge clk) begin
-        if (reset) begin
-            priority_mask <= 16'hFFFF;
-        end else if (eligible != 16'd0) begin
+        always_comb begin
+            waiting_here[p] = 1'b0;
+            carried_index[p] = 4'd0;
             for (int v = 0; v < 16; v++) begin
-                priority_mask[v] <= (pick & ((16'd1 << v) - 16'd1)) != 16'd0;
+                waiting_here[p] = waiting_here[p] | (waiting[v] & reachable[v][p]);
+                if (carried[p][v]) begin
+                    carried_index[p] = 4'(v);
+                end
             end
         end
-    end
 
-    // Count credits per port. The credit sent with a grant is taken off the count a
-    // cycle later, which keeps the allocator out of the counter.
-    for (genvar p = 0; p < 4; p++) begin : g_credit
-        assign credit_ready[p] = (port_credits[p] > {3'd0, first_sent[p]});
-        assign owner_next[p] = new_grant[p] ? pick : (done[p] ? 16'd0 : owner[p]);
-        assign sent[p] = credit_ready[p] & busy[p] & ~done[p];
-        assign returned[p] = done[p] ? outstanding[p] - 4'd1 : 4'd0;
-        assign spent[p] = {1'b0, sent[p]} + {1'b0, first_sent[p]};
-        assign busy_next[p] = (busy[p] & ~done[p]) | new_grant[p];
+        // Leave an entry for a late slot
+        assign late_room[p] = ~delay_valid[p][0] & (port_credits[p] != 3'd0);
+        assign room[p] = (port_credits[p] > {2'd0, late_turn[p]});
+
+        // Run into the viewport's next closed batch only while no waiting header
+        // may go to the port
+        assign header_turn[p] = carried_valid[p] & room[p] & carried_held[p];
+        assign body_turn[p] = carried_valid[p] & room[p] & ~carried_held[p] & carried_budget[p];
+        assign chain_turn[p] = carried_valid[p] & room[p] & ~carried_held[p] & ~carried_budget[p]
+                             & carried_available[p] & (incoming[p] == 16'd0) & ~waiting_here[p];
+        assign slot[p] = header_turn[p] | body_turn[p] | chain_turn[p];
+
+        // Send the slot that waited for a header's length without the credit
+        // register, into the delay line's free stage
+        assign late_turn[p] = late_room[p] & ((carried[p] & late_ready) != 16'd0);
+
+        // Take the next viewport when the stream ends, keep this one if it may
+        // run into its next batch, or fall vacant
+        assign advance[p] = ~carried_valid[p] | carried_done[p];
+        assign keep[p] = carried_available[p] & (incoming[p] == 16'd0) & ~waiting_here[p];
+        assign current_next[p] = advance[p] ? (keep[p] ? carried[p] : incoming[p]) : carried[p];
+
+        // Give back an assignment that has not started while its rasterizer
+        // stalls, so that a port with its ready high can take it
+        assign release_current[p] = stalled[p] & carried_held[p] & ~room[p];
+        assign release_next[p] = stalled[p] & (incoming[p] != 16'd0);
+
+        // Want a batch when nothing follows the current batch and that batch is
+        // known to be within 3 slots of its end, decided a cycle ahead to keep
+        // the picks short. A batch is then never held behind a long one, and a
+        // port that runs into its viewport's next batch wants none until that
+        // batch's length is known.
+        always_ff @(posedge clk) begin
+            if (reset) begin
+                wanted[p] <= 1'b1;
+                urgency[p] <= 2'd3;
+                stalled[p] <= 1'b0;
+            end else begin
+                wanted[p] <= ~(rast_valid[p] & ~rast_ready[p]) & ~assigning[p]
+                           & (advance[p] ? ~keep[p] & ((incoming[p] == 16'd0) | incoming_near_end[p])
+                                         : (incoming[p] == 16'd0) & carried_near_end[p]);
+                urgency[p] <= advance[p] ? incoming_urgency[p] : carried_urgency[p];
+                stalled[p] <= rast_valid[p] & ~rast_ready[p];
+            end
+        end
 
         // The count's next value with and without a word leaving the port, so that
         // the late raster ready only selects between them, and the kept wires end
         // synthesis's sums there
-        assign credits_kept[p] = port_credits[p] + returned[p] - {2'd0, spent[p]};
-        assign credits_popped[p] = credits_kept[p] + 4'd1;
+        assign credits_kept[p] = port_credits[p] - {2'd0, slot[p]} - {2'd0, late_turn[p]};
+        assign credits_popped[p] = credits_kept[p] + 3'd1;
 
         always_ff @(posedge clk) begin
             if (reset) begin
-                busy[p] <= 1'b0;
-                owner[p] <= 16'd0;
-                first_sent[p] <= 1'b0;
-                port_credits[p] <= 4'd8;
-                outstanding[p] <= 4'd0;
+                current[p] <= 16'd0;
+                next[p] <= 16'd0;
+                port_credits[p] <= 3'(PORT_ENTRIES);
+                delay_valid[p] <= '0;
+                delay_held[p] <= '0;
+                started_count[p] <= 3'd0;
+                left_count[p] <= 3'd0;
             end else begin
-                busy[p] <= busy_next[p];
-                owner[p] <= owner_next[p];
-                first_sent[p] <= new_grant[p] & (port_credits[p] != 4'd0);
+                current[p] <= release_current[p] ? 16'd0 : current_next[p];
+                next[p] <= (advance[p] | release_current[p] | release_next[p]) ? 16'd0 : incoming[p];
                 port_credits[p] <= pop[p] ? credits_popped[p] : credits_kept[p];
-                if (done[p]) begin
-                    outstanding[p] <= 4'd0;
-                end else begin
-                    outstanding[p] <= outstanding[p] + {2'd0, spent[p]} - {3'd0, received[p]};
-                end
+                delay_valid[p] <= {delay_valid[p][SLOT_DELAY-2:1], delay_valid[p][0] | late_turn[p], slot[p]};
+                delay_held[p] <= {delay_held[p][SLOT_DELAY-2:0], header_turn[p]};
+                started_count[p] <= started_count[p] + {2'd0, header_turn[p] | chain_turn[p]};
+                left_count[p] <= left_count[p] + {2'd0, left[p]};
             end
         end
-    end
 
-    // Grant until the last word arrives, with a credit for each free FIFO entry
-    always_comb begin
-        credit_next = 16'd0;
-        for (int p = 0; p < 4; p++) begin
-            credit_next = credit_next | (owner[p] & {16{sent[p]}});
+        always_ff @(posedge clk) begin
+            delay_index[p] <= {delay_index[p][SLOT_DELAY-2:1], late_turn[p] ? carried_index[p] : delay_index[p][0], carried_index[p]};
         end
-        credit_next = credit_next | (pick & first_credit);
     end
 
-    assign grant_next = (bat_grant & ~finished) | pick;
+    // Write each slot's word into the port's FIFO
+    for (genvar p = 0; p < 4; p++) begin : g_port
+        assign write_valid[p] = delay_valid[p][SLOT_DELAY-1];
 
-    always_ff @(posedge clk) begin
-        if (reset) begin
-            bat_grant <= 16'd0;
-            bat_credit <= 16'd0;
-        end else begin
-            bat_grant <= grant_next;
-            bat_credit <= credit_next;
+        for (genvar v = 0; v < 16; v++) begin : g_select
+            assign write_select[p][v] = write_valid[p] & (delay_index[p][SLOT_DELAY-1] == 4'(v));
         end
-    end
 
-    // Keep a viewport on its port until its last word has left. The release waits
-    // a cycle in a flop, which keeps the raster ready inputs out of the counters.
-    always_ff @(posedge clk) begin
-        if (reset) begin
-            left <= 4'd0;
-        end else begin
-            left <= leaving;
+        assign write_held[p] = delay_held[p][SLOT_DELAY-1];
+        assign write_last[p] = ~write_held[p] & |(write_select[p] & bat_last);
+
+        always_comb begin
+            stream_data[p] = 64'd0;
+            held_data[p] = 64'd0;
+            for (int v = 0; v < 16; v++) begin
+                stream_data[p] = stream_data[p] | (bat_data[v] & {64{write_select[p][v]}});
+                held_data[p] = held_data[p] | (header_word[v] & {64{write_select[p][v]}});
+            end
         end
+
+        assign port_data[p] = write_held[p] ? held_data[p] : stream_data[p];
+
+        assign pop[p] = rast_valid[p] & rast_ready[p];
+        assign leaving[p] = pop[p] & rast_last[p];
+
+        vpmc_rast_fifo u_fifo (
+            .clk         (clk),
+            .reset       (reset),
+            .test_mode   (test_mode),
+            .write_valid (write_valid[p]),
+            .write_last  (write_last[p]),
+            .write_data  (port_data[p]),
+            .out_valid   (rast_valid[p]),
+            .out_last    (rast_last[p]),
+            .out_data    (rast_data[p]),
+            .out_ready   (rast_ready[p])
+        );
     end
 
-    for (genvar p = 0; p < 4; p++) begin : g_queue
-        assign queue_head[p] = queue[p][queue_get[p]];
+    // Rank the ports that want a batch, vacant ones first and then by the
+    // slots that their current viewport has left
+    // Ties go round with the pick's pointer, so that no port waits behind
+    // the others more often.
 
-        always_ff @(posedge clk) begin
-            if (reset) begin
-                queue[p] <= '0;
-            end else if (new_grant[p]) begin
-                queue[p][queue_put[p]] <= pick_index;
+    always_comb begin
+        first_target = 4'd0;
+        second_target = 4'd0;
+        for (int level = 0; level < 4; level++) begin
+            for (int k = 3; k >= 0; k--) begin
+                if (wanted[(k + 4 - pointer[1:0]) % 4] & (urgency[(k + 4 - pointer[1:0]) % 4] == 2'(level))) begin
+                    second_target = first_target;
+                    first_target = 4'd1 << ((k + 4 - pointer[1:0]) % 4);
+                end
             end
         end
+    end
 
-        assign queue_count_next[p] = queue_count[p] + {2'd0, new_grant[p]} - {2'd0, left[p]};
+    // Assign waiting viewports to the two ports, in round-robin order
+    // A viewport whose last batch has not left its port may only go to that
+    // port. The assignment takes effect in the next cycle, which keeps the
+    // picks out of the slot logic. The second pick scans the order from its
+    // other end and takes a viewport bound to its own port first, so the two
+    // meet only on a viewport that may go to either port.
+    for (genvar v = 0; v < 16; v++) begin : g_eligible
+        assign eligible[0][v] = waiting[v] & ((first_target & reachable[v]) != 4'd0);
+        assign eligible[1][v] = waiting[v] & ((second_target & reachable[v]) != 4'd0);
+    end
 
-        always_ff @(posedge clk) begin
-            if (reset) begin
-                queue_put[p] <= 2'd0;
-                queue_get[p] <= 2'd0;
-                queue_count[p] <= 3'd0;
-                free[p] <= 1'b1;
-            end else begin
-                queue_put[p] <= queue_put[p] + {1'b0, new_grant[p]};
-                queue_get[p] <= queue_get[p] + {1'b0, left[p]};
-                queue_count[p] <= queue_count_next[p];
-                free[p] <= ~busy_next[p] & ~queue_count_next[p][2];
-            end
-        end
+    assign first_locked = eligible[0] & locked;
+    assign second_locked = eligible[1] & locked;
+    assign second_candidates = (second_locked != 16'd0) ? second_locked : eligible[1];
+
+    // Scan the first pick upwards from the pointer and the second downwards
+    // from the viewport before it, each wrapping round
+    for (genvar v = 0; v < 16; v++) begin : g_order
+        assign from_pointer[v] = (4'(v) >= pointer);
     end
 
+    assign first_upper = eligible[0] & from_pointer;
+    assign first_candidates = (first_upper != 16'd0) ? first_upper : eligible[0];
+    assign first_pick = first_candidates & (~first_candidates + 16'd1);
+
+    assign bound_upper = first_locked & from_pointer;
+    assign bound_candidates = (bound_upper != 16'd0) ? bound_upper : first_locked;
+    assign bound_pick = bound_candidates & (~bound_candidates + 16'd1);
+
+    assign second_lower = second_candidates & ~from_pointer;
+    assign second_scan = (second_lower != 16'd0) ? second_lower : second_candidates;
+
     always_comb begin
-        released = 16'd0;
         for (int v = 0; v < 16; v++) begin
-            for (int p = 0; p < 4; p++) begin
-                released[v] = released[v] | (left[p] & (queue_head[p] == 4'(v)));
-            end
+            second_reversed[v] = second_scan[15 - v];
         end
     end
 
-    for (genvar v = 0; v < 16; v++) begin : g_batches
-        assign batches_next[v] = batches[v] + {2'd0, pick[v]} - {2'd0, released[v]};
+    assign second_reversed_pick = second_reversed & (~second_reversed + 16'd1);
 
-        always_ff @(posedge clk) begin
-            if (reset) begin
-                batches[v] <= 3'd0;
-                locked[v] <= 1'b0;
-            end else begin
-                batches[v] <= batches_next[v];
-                locked[v] <= (batches_next[v] != 3'd0);
-            end
+    always_comb begin
+        for (int v = 0; v < 16; v++) begin
+            second_pick[v] = second_reversed_pick[15 - v];
         end
+    end
 
-        always_ff @(posedge clk) begin
-            if (reset) begin
-                batch_port[v] <= 4'd0;
-            end else if (pick[v]) begin
-                batch_port[v] <= target[v];
+    // When the picks meet, the first takes a viewport bound to its port if it
+    // has one, so that both ports get a batch
+    assign pick[0] = (((first_pick & second_pick) != 16'd0) & (first_locked != 16'd0)) ? bound_pick : first_pick;
+    assign pick[1] = second_pick & ~pick[0];
+    assign assigning = (first_target & {4{pick[0] != 16'd0}}) | (second_target & {4{pick[1] != 16'd0}});
+
+    // Start the next round after the first pick
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            pointer <= 4'd0;
+            assigned <= '0;
+        end else begin
+            for (int p = 0; p < 4; p++) begin
+                for (int v = 0; v < 16; v++) begin
+                    assigned[p][v] <= (pick[0][v] & first_target[p]) | (pick[1][v] & second_target[p]);
+                end
+            end
+            for (int v = 0; v < 16; v++) begin
+                if (first_pick[v]) begin
+                    pointer <= 4'(v + 1);
+                end
             end
         end
     end
@@ -320,12 +554,16 @@
     // Count the batches that left
     always_ff @(posedge clk) begin
         if (reset) begin
+            left <= 4'd0;
             batch_done <= 3'd0;
         end else begin
+            left <= leaving;
             batch_done <= {2'd0, left[0]} + {2'd0, left[1]} + {2'd0, left[2]} + {2'd0, left[3]};
         end
     end
 
-    assign idle = (busy == 4'd0);
+    // Report idle when no batch is announced, held or on a port and no word is on its way
+    assign idle = (request == 16'd0) & (announced == '0) & (held == 16'd0)
+                & (current == '0) & (next == '0) & (delay_valid == '0);
 
 endmodule
