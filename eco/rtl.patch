--- a/rtl/wpq_bank.sv
+++ b/rtl/wpq_bank.sv
@@ -73,6 +73,7 @@
 
   // per-entry controls
   logic [ENTRIES-1:0] hit_merge;
+  logic [ENTRIES-1:0] merge_allowed;
   logic [ENTRIES-1:0] hit_link;
   logic [ENTRIES-1:0] open_clear;
   logic [ENTRIES-1:0] pick;
@@ -194,10 +195,17 @@
     );
   end
 
+  // A merge into the entry picked in this cycle would land after its macro
+  // read. The write allocates unblocked instead, and its source's order
+  // drains it after the picked entry. The picked entry still sets its own
+  // open flag and keeps its youngest flag, which the match ignores while the
+  // entry drains.
+  assign merge_allowed = hit_merge & ~pick;
+
   // A write merges only into its own source's entries, so the allocating
   // source's group alone decides whether its tail slot is taken.
   for (genvar s = 0; s < NUM_HOSTS; s++) begin : g_merge_source
-    assign merge_source[s] = |hit_merge[s*SLOTS +: SLOTS];
+    assign merge_source[s] = |merge_allowed[s*SLOTS +: SLOTS];
   end
 
   assign merge_any = |merge_source;
@@ -207,7 +215,7 @@
   always_comb begin
     merge_index = '0;
     for (int i = 0; i < ENTRIES; i++) begin
-      if (hit_merge[i]) begin
+      if (merge_allowed[i]) begin
         merge_index = merge_index | ENTRY_W'(i);
       end
     end
