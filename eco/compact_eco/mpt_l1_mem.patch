--- a/rtl/mpt_l1_mem.sv
+++ b/rtl/mpt_l1_mem.sv
@@ -114,6 +114,7 @@
   logic [IW-1:0]         second_index;
   logic [IW-1:0]         second_stay;
   logic [IW-1:0]         second_move;
+  logic [IW-1:0]         third_index;
   logic                  second_half;
   logic [7:0]            second_row;
 
@@ -593,8 +594,32 @@
   end
 
   always_ff @(posedge clk) begin
-    if (~queue_full) begin
-      queue[queue_tail] <= alloc_index;
+    for (int i = 0; i < N; i++) begin
+      if (~queue_full & (queue_tail == IW'(i))) begin
+        queue[i] <= alloc_index;
+      end
+    end
+  end
+
+  // Read the queue's third place, and the entries in its second place and at
+  // its head. The index registers are wider than the cache unless the depth
+  // is a power of two, and an index past the last entry reads zero.
+  always_comb begin
+    third_index = '0;
+    second_half = 1'b0;
+    second_row = '0;
+    head_row = '0;
+    for (int i = 0; i < N; i++) begin
+      if (queue_third == IW'(i)) begin
+        third_index = queue[i];
+      end
+      if (second_index == IW'(i)) begin
+        second_half = entry_half[i];
+        second_row = entry_row[i];
+      end
+      if (head_index == IW'(i)) begin
+        head_row = entry_row[i];
+      end
     end
   end
 
@@ -603,9 +628,7 @@
   // head moves on or an insert fills it. The reset of the valid flag is folded
   // in as for the entries.
   assign second_stay = (queue_tail == queue_second) ? alloc_index : second_index;
-  assign second_move = (queue_tail == queue_third) ? alloc_index : queue[queue_third];
-  assign second_half = entry_half[second_index];
-  assign second_row = entry_row[second_index];
+  assign second_move = (queue_tail == queue_third) ? alloc_index : third_index;
   assign head_valid_kept = ~logic_reset & (head_advance ? waiting_several : head_valid);
   assign head_index_capture = waiting_several ? second_index : alloc_index;
   assign head_index_hold = head_valid ? head_index : alloc_index;
@@ -626,7 +649,6 @@
   end
 
   assign head_entry = N'(1) << head_index;
-  assign head_row = entry_row[head_index];
 
   // Compare the next head's row with each slot's ahead of time. An idle slot
   // takes the head's row at every edge.
