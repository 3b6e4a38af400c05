diff --git a/rtl/ilf_scheduler.sv b/rtl/ilf_scheduler.sv
index 0257478..d830b53 100644
--- a/rtl/ilf_scheduler.sv
+++ b/rtl/ilf_scheduler.sv
@@ -67,9 +67,7 @@ module ilf_scheduler (
   logic [SLOTS-1:0][5:0]   ctu_x;
   logic [SLOTS-1:0][5:0]   ctu_y;
   logic [SLOTS-1:0][1:0]   done;
-  // Links that sent a side of each slot. The arbitration revision reads them with the
-  // links' free credits, so they are kept although nothing reads them yet.
-  (* keep *) logic [SLOTS-1:0][7:0] contributors;
+  logic [SLOTS-1:0][7:0]   contributors;   // links that sent a side
 
   // Slot i is older than slot j when older[i][j] is set, for i < j; the rest is its complement.
   logic [SLOTS-1:0][SLOTS-1:0] older;
@@ -294,7 +292,8 @@ module ilf_scheduler (
   end
 
   // ISSUE
-  // The request vector holds every ready slot; the pick takes the oldest of them.
+  // The request vector holds every ready slot. The qualifier keeps the low-credit ones
+  // of the picture that the pick will serve, and the pick takes the oldest of what is left.
   logic [SLOTS-1:0]      request;
   logic [SLOTS-1:0]      pick;
   logic [STRIPS-1:0]     progress_tag;
@@ -332,12 +331,58 @@ module ilf_scheduler (
     end
   end
 
+  // LOW-CREDIT QUALIFIER
+  // A link is low at two free credits or fewer, and a slot is low when any of its
+  // contributors is. The slot flags are registered so that the credit counts, which
+  // come from the link edges, stay off the pick path.
+  logic [7:0]       link_low;
+  logic [SLOTS-1:0] slot_low;
+  logic [SLOTS-1:0] eligible;
+  logic [SLOTS-1:0] in_oldest;
+  logic [1:0]       low_ready;        // a low ready slot of each tag
+  logic             low_oldest;
+  logic             low_younger;
+  logic [SLOTS-1:0] qualified;
+
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      link_low[k] = free_credit[k] <= 4'd2;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < SLOTS; s++) begin
+      slot_low[s] <= |(contributors[s] & link_low);
+    end
+  end
+
+  // Both tags are summed and the oldest one is selected last, which keeps the tag compare
+  // off the pick path. Every slot of the oldest picture is older than every slot of the
+  // other, so the slots of the oldest picture can stay in the set when it has no low one.
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      eligible[s] = request[s] & ~issued[s];
+      in_oldest[s] = tag[s] == oldest_tag;
+    end
+    low_ready[0] = |(eligible & slot_low & ~tag);
+    low_ready[1] = |(eligible & slot_low & tag);
+    low_oldest = low_ready[oldest_tag];
+    low_younger = low_ready[~oldest_tag];
+    for (int s = 0; s < SLOTS; s++) begin
+      if (low_oldest) begin
+        qualified[s] = eligible[s] & slot_low[s] & in_oldest[s];
+      end else begin
+        qualified[s] = eligible[s] & (slot_low[s] | in_oldest[s] | ~low_younger);
+      end
+    end
+  end
+
   always_comb begin
     for (int i = 0; i < SLOTS; i++) begin
-      pick[i] = request[i] & ~issued[i];
+      pick[i] = qualified[i];
       for (int j = 0; j < SLOTS; j++) begin
         if (j != i) begin
-          pick[i] = pick[i] & (~request[j] | issued[j] | is_older(older, i, j));
+          pick[i] = pick[i] & (~qualified[j] | is_older(older, i, j));
         end
       end
     end
