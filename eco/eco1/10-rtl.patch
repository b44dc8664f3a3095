diff --git a/rtl/lane/chert_lane_merge_age.sv b/rtl/lane/chert_lane_merge_age.sv
new file mode 100644
index 0000000..ee3d200
--- /dev/null
+++ b/rtl/lane/chert_lane_merge_age.sv
@@ -0,0 +1,37 @@
+module chert_lane_merge_age #(
+  parameter int DEPTH = chert_pkg::QUEUE_DEPTH
+) (
+  input  logic [DEPTH-1:0]                  head,
+  input  logic [DEPTH-1:0][3:0]             mask,
+  output logic [DEPTH-1:0][3:0][DEPTH-2:0]  newer_cover
+);
+
+  // Entry i+k (k = 1 to DEPTH-1, in ring order) is newer than entry i when the head does not lie on
+  // the way from i to it, because the valid entries run from the head in the order they arrived.
+  logic [DEPTH-1:0][DEPTH-2:0] newer;
+
+  always_comb begin
+    for (int i = 0; i < DEPTH; i++) begin
+      for (int k = 1; k < DEPTH; k++) begin
+        newer[i][k - 1] = 1'b1;
+        for (int step = 1; step <= k; step++) begin
+          if (head[(i + step) % DEPTH]) begin
+            newer[i][k - 1] = 1'b0;
+          end
+        end
+      end
+    end
+  end
+
+  // newer entries whose mask covers each component of each entry
+  always_comb begin
+    for (int i = 0; i < DEPTH; i++) begin
+      for (int c = 0; c < 4; c++) begin
+        for (int k = 1; k < DEPTH; k++) begin
+          newer_cover[i][c][k - 1] = newer[i][k - 1] && mask[(i + k) % DEPTH][c];
+        end
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/lane/chert_lane_merge_select.sv b/rtl/lane/chert_lane_merge_select.sv
index eddb840..b73bcd3 100644
--- a/rtl/lane/chert_lane_merge_select.sv
+++ b/rtl/lane/chert_lane_merge_select.sv
@@ -1,19 +1,52 @@
 module chert_lane_merge_select #(
   parameter int CANDIDATES = chert_pkg::QUEUE_DEPTH + 1
 ) (
+  input  logic [CANDIDATES-2:0]      head,
   input  logic [CANDIDATES-1:0]      match,
   input  logic [CANDIDATES-1:0][3:0] mask,
   output logic [CANDIDATES-1:0][3:0] select,
   output logic [3:0]                 hit
 );
 
-  // at most one pending write may cover a component in this revision, so every
-  // matching write is selected and the data merge reduces to an or
+  // candidates 0 to DEPTH-1 are the queue entries, and the capture register is the newest
+  localparam int DEPTH = CANDIDATES - 1;
+
+  // The match bits come from the address compare and arrive last. The newer-cover terms depend on
+  // registered state alone and are built in a module of their own, because synthesis maps each
+  // module apart and would otherwise balance them against the match bits, which puts the match
+  // bits deeper into every select.
+  logic [DEPTH-1:0][3:0][DEPTH-2:0] newer_cover;
+
+  chert_lane_merge_age #(
+    .DEPTH (DEPTH)
+  ) u_age (
+    .head        (head),
+    .mask        (mask[DEPTH-1:0]),
+    .newer_cover (newer_cover)
+  );
+
+  // match bits of the entries that follow each entry in ring order
+  logic [DEPTH-1:0][DEPTH-2:0] following_match;
+
+  always_comb begin
+    for (int i = 0; i < DEPTH; i++) begin
+      for (int k = 1; k < DEPTH; k++) begin
+        following_match[i][k - 1] = match[(i + k) % DEPTH];
+      end
+    end
+  end
+
+  // a candidate supplies a component when it matches, covers it and no newer match covers it
   always_comb begin
-    hit = '0;
-    for (int i = 0; i < CANDIDATES; i++) begin
-      select[i] = mask[i] & {4{match[i]}};
-      hit = hit | select[i];
+    for (int c = 0; c < 4; c++) begin
+      hit[c] = 1'b0;
+      for (int i = 0; i < CANDIDATES; i++) begin
+        hit[c] = hit[c] || (match[i] && mask[i][c]);
+      end
+      select[DEPTH][c] = match[DEPTH] && mask[DEPTH][c];
+      for (int i = 0; i < DEPTH; i++) begin
+        select[i][c] = match[i] && mask[i][c] && !select[DEPTH][c] && !(|(following_match[i] & newer_cover[i][c]));
+      end
     end
   end
 
diff --git a/rtl/lane/chert_lane_write_queue.sv b/rtl/lane/chert_lane_write_queue.sv
index 58138fa..f7cb81f 100644
--- a/rtl/lane/chert_lane_write_queue.sv
+++ b/rtl/lane/chert_lane_write_queue.sv
@@ -106,7 +106,8 @@ module chert_lane_write_queue #(
   assign sram_write_data = pending ? head_data : capture_data;
 
   // hazard bypass: the read address is compared with every pending write of the
-  // bank in the cycle before the read edge
+  // bank in the cycle before the read edge, and the newest match that covers a
+  // component supplies it
   logic [CANDIDATES-1:0]        match;
   logic [CANDIDATES-1:0][3:0]   candidate_mask;
   logic [CANDIDATES-1:0][127:0] candidate_data;
@@ -125,6 +126,7 @@ module chert_lane_write_queue #(
   chert_lane_merge_select #(
     .CANDIDATES (CANDIDATES)
   ) u_merge_select (
+    .head   (head),
     .match  (match),
     .mask   (candidate_mask),
     .select (select),
