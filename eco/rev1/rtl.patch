diff --git a/rtl/ilf_scheduler.sv b/rtl/ilf_scheduler.sv
index 0257478..de9c252 100644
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
@@ -294,8 +292,15 @@ module ilf_scheduler (
   end
 
   // ISSUE
-  // The request vector holds every ready slot; the pick takes the oldest of them.
+  // The request vector holds every ready slot. The issue mask keeps the low-credit ones of the
+  // picture that the pick will serve, and the pick takes the oldest of what is left.
   logic [SLOTS-1:0]      request;
+  logic [SLOTS-1:0]      request_next;
+  logic [SLOTS-1:0]      issued_next;
+  logic [SLOTS-1:0]      tag_next;
+  logic                  oldest_tag_next;
+  logic [SLOTS-1:0]      mask;
+  logic [SLOTS-1:0]      offered;
   logic [SLOTS-1:0]      pick;
   logic [STRIPS-1:0]     progress_tag;
   logic [STRIPS-1:0][5:0] progress_along;
@@ -322,22 +327,28 @@ module ilf_scheduler (
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      request <= '0;
-    end else begin
-      for (int s = 0; s < SLOTS; s++) begin
-        request[s] <= valid[s] & ~issued[s] & (&(done[s] | side_done[2 * s +: 2])) & run & coef_loaded[tag[s]] & strip_turn[s];
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      if (rst) begin
+        request_next[s] = 1'b0;
+      end else begin
+        request_next[s] = valid[s] & ~issued[s] & (&(done[s] | side_done[2 * s +: 2])) & run & coef_loaded[tag[s]] & strip_turn[s];
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    request <= request_next;
+  end
+
+  assign offered = request & mask;
+
   always_comb begin
     for (int i = 0; i < SLOTS; i++) begin
-      pick[i] = request[i] & ~issued[i];
+      pick[i] = offered[i] & ~issued[i];
       for (int j = 0; j < SLOTS; j++) begin
         if (j != i) begin
-          pick[i] = pick[i] & (~request[j] | issued[j] | is_older(older, i, j));
+          pick[i] = pick[i] & (~offered[j] | issued[j] | is_older(older, i, j));
         end
       end
     end
@@ -395,10 +406,23 @@ module ilf_scheduler (
     end
   end
 
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      if (rst | release_now[s]) begin
+        issued_next[s] = 1'b0;
+      end else begin
+        issued_next[s] = issued[s] | (issue_take & (issue_slot == 4'(s)));
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    issued <= issued_next;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       valid <= '0;
-      issued <= '0;
       done <= '0;
       contributors <= '0;
       stream_slot <= '0;
@@ -411,16 +435,12 @@ module ilf_scheduler (
       for (int s = 0; s < SLOTS; s++) begin
         if (release_now[s]) begin
           valid[s] <= 1'b0;
-          issued[s] <= 1'b0;
           done[s] <= '0;
           contributors[s] <= '0;
         end else begin
           if (allocate_now[s]) begin
             valid[s] <= 1'b1;
           end
-          if (issue_take & (issue_slot == 4'(s))) begin
-            issued[s] <= 1'b1;
-          end
           if (arrive_now[s]) begin
             contributors[s][hdr_link] <= 1'b1;
           end
@@ -430,10 +450,16 @@ module ilf_scheduler (
     end
   end
 
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      tag_next[s] = allocate_now[s] ? h_tag : tag[s];
+    end
+  end
+
   always_ff @(posedge clk) begin
+    tag <= tag_next;
     for (int s = 0; s < SLOTS; s++) begin
       if (allocate_now[s]) begin
-        tag[s] <= h_tag;
         seq[s] <= h_seq;
         orient[s] <= h_orient;
         strip[s] <= c_strip;
@@ -560,20 +586,36 @@ module ilf_scheduler (
   // PICTURE END
   // A picture ends when the lanes have finished all its segments; its copy is then freed
   // and the other picture becomes the oldest.
+  logic picture_done;
+
+  assign picture_done = seg_done & (left_lanes[seg_done_tag] == picture_segments);
+
+  always_comb begin
+    if (rst) begin
+      oldest_tag_next = 1'b0;
+    end else if (picture_done) begin
+      oldest_tag_next = ~seg_done_tag;
+    end else begin
+      oldest_tag_next = oldest_tag;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    oldest_tag <= oldest_tag_next;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       left_lanes <= '0;
-      oldest_tag <= 1'b0;
       pic_end <= 1'b0;
       pic_end_tag <= 1'b0;
     end else begin
       pic_end <= 1'b0;
       if (seg_done) begin
-        if (left_lanes[seg_done_tag] == picture_segments) begin
+        if (picture_done) begin
           left_lanes[seg_done_tag] <= '0;
           pic_end <= 1'b1;
           pic_end_tag <= seg_done_tag;
-          oldest_tag <= ~seg_done_tag;
         end else begin
           left_lanes[seg_done_tag] <= left_lanes[seg_done_tag] + 10'd1;
         end
@@ -581,6 +623,47 @@ module ilf_scheduler (
     end
   end
 
+  // ISSUE MASK
+  // A link is low at two free credits or fewer, and a slot is low when any of its contributors
+  // is. The mask keeps the low-credit slots of the picture that the pick will serve, or every
+  // slot of a picture with no low one ready. It is computed a cycle ahead from the next state of
+  // the slot table, so that the credit counts and the OR trees over the slots stay off the pick.
+  logic [7:0]       link_low;
+  logic [SLOTS-1:0] slot_low_next;
+  logic [SLOTS-1:0] eligible_next;
+  logic [SLOTS-1:0] in_oldest_next;
+  logic [1:0]       low_ready_next;     // a low eligible slot of each tag
+  logic             low_oldest_next;
+  logic             low_younger_next;
+  logic [SLOTS-1:0] mask_next;
+
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      link_low[k] = free_credit[k] <= 4'd2;
+    end
+    for (int s = 0; s < SLOTS; s++) begin
+      slot_low_next[s] = |(contributors[s] & link_low);
+      eligible_next[s] = request_next[s] & ~issued_next[s];
+      in_oldest_next[s] = tag_next[s] == oldest_tag_next;
+    end
+    low_ready_next[0] = |(eligible_next & slot_low_next & ~tag_next);
+    low_ready_next[1] = |(eligible_next & slot_low_next & tag_next);
+    low_oldest_next = low_ready_next[oldest_tag_next];
+    low_younger_next = low_ready_next[~oldest_tag_next];
+    for (int s = 0; s < SLOTS; s++) begin
+      if (low_oldest_next) begin
+        mask_next[s] = slot_low_next[s] & in_oldest_next[s];
+      end else begin
+        mask_next[s] = slot_low_next[s] | in_oldest_next[s] | ~low_younger_next;
+      end
+    end
+  end
+
+  // The mask has no reset of its own: the next request is clear in reset, which sets every bit.
+  always_ff @(posedge clk) begin
+    mask <= mask_next;
+  end
+
   // STATUS
   always_ff @(posedge clk) begin
     if (rst) begin
