Batch readout of each viewport: the viewport announces every batch that
closes with one bat_req pulse, one a cycle, and after a batch's last word
starts its next closed batch at once, so that the top can send the next
header's credit in the cycle after the last word's credit without the grant
falling between batches. The viewport sends one word for each credit, in
order, across its batches.

--- a/rtl/part/vpmc_part_batch.sv
+++ b/rtl/part/vpmc_part_batch.sv
@@ -47,12 +47,11 @@
     output logic                  holding
 );
 
-    typedef enum logic [2:0] {
+    typedef enum logic [1:0] {
         IDLE,
         HEADER,
         VERTEX,
-        TRIANGLE,
-        DONE
+        TRIANGLE
     } phase_t;
 
     logic [3:0][15:0]           slot_sequence;
@@ -79,6 +78,10 @@
     logic                       sending;
     logic                       send;
     logic                       start;
+    logic                       chain;
+    logic [1:0]                 next_slot;
+    logic [2:0]                 closes_pending;
+    logic [2:0]                 closes_total;
     logic [3:0]                 read_word;
     logic [63:0]                triangle_data;
     logic [7:0]                 byte_keep;
@@ -144,6 +147,19 @@
 
     assign holding = |closed;
 
+    // Announce each batch that closes with one bat_req pulse, one a cycle
+    // Two slots can close in one cycle, so a count holds the pulses still owed.
+    assign closes_total = closes_pending + {2'd0, closing[0]} + {2'd0, closing[1]}
+                        + {2'd0, closing[2]} + {2'd0, closing[3]};
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            closes_pending <= 3'd0;
+        end else begin
+            closes_pending <= closes_total - {2'd0, closes_total != 3'd0};
+        end
+    end
+
     // Describe the oldest closed batch
     assign batch_sequence = slot_sequence[read_slot];
     assign batch_base = slot_base[read_slot];
@@ -155,9 +171,13 @@
     assign final_triangle = (triangle_word == last_triangle_word);
 
     // Send one word for each credit seen while the grant is seen high
+    // After a batch's last word the next closed batch starts at once, so that
+    // the credit for its header can come in the next cycle.
     assign sending = (phase == HEADER) | (phase == VERTEX) | (phase == TRIANGLE);
     assign send = sending & grant & ((credits != 4'd0) | credit);
-    assign start = closed[read_slot] & ((phase == IDLE) | ((phase == DONE) & ~grant));
+    assign start = closed[read_slot] & (phase == IDLE);
+    assign next_slot = read_slot + 2'd1;
+    assign chain = slot_freed & closed[next_slot];
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -193,16 +213,9 @@
                         phase <= TRIANGLE;
                     end
                 end
-                TRIANGLE: begin
-                    if (send & final_triangle) begin
-                        phase <= DONE;
-                    end
-                end
                 default: begin
-                    if (start) begin
-                        phase <= HEADER;
-                    end else if (~grant) begin
-                        phase <= IDLE;
+                    if (send & final_triangle) begin
+                        phase <= chain ? HEADER : IDLE;
                     end
                 end
             endcase
@@ -211,6 +224,10 @@
                 vertex_word <= 4'd0;
                 triangle_word <= 4'd0;
                 ring_group <= batch_base;
+            end else if (chain) begin
+                vertex_word <= 4'd0;
+                triangle_word <= 4'd0;
+                ring_group <= slot_base[next_slot];
             end else if (send & (phase == VERTEX)) begin
                 vertex_word <= vertex_word + 4'd1;
                 ring_group <= (ring_group == GROUP_BITS'(RING_GROUPS - 1)) ? '0 : ring_group + 1'b1;
@@ -265,7 +282,7 @@
             bat_valid <= 1'b0;
             bat_last <= 1'b0;
         end else begin
-            bat_req <= holding;
+            bat_req <= closes_total != 3'd0;
             bat_valid <= send;
             bat_last <= slot_freed;
         end
