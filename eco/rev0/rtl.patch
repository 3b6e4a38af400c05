diff --git a/rtl/ilf_back_chroma.sv b/rtl/ilf_back_chroma.sv
index e6821f0..d5d21da 100644
--- a/rtl/ilf_back_chroma.sv
+++ b/rtl/ilf_back_chroma.sv
@@ -50,7 +50,6 @@ module ilf_back_chroma (
   logic              loading;
   logic              orient;
   logic              first_seg;
-  logic              last_seg;
   logic              tag;
   logic [5:0]        ctu_x;
   logic [5:0]        ctu_y;
@@ -100,7 +99,6 @@ module ilf_back_chroma (
       window_last   <= seg_last;
       cross_orient  <= seg_orient;
       first_seg     <= seg_first;
-      last_seg      <= seg_last;
       tag           <= seg_tag;
       ctu_x         <= seg_ctu_x;
       ctu_y         <= seg_ctu_y;
@@ -490,16 +488,23 @@ module ilf_back_chroma (
   assign across = $signed({1'b0, gather_position}) - 4'sd3;
   assign entry  = {row[7], !across[3]};
 
+  // Rows 62 and 63 of a CTU lie below its virtual boundary, at the top of a segment as rows -2 and
+  // -1 and at the bottom of a last one as 62 and 63. The boundary decode reads both as -2 and -1.
+  // boundary_row is kept as a net of its own, so that an ECO of a layout can take it as a cut point.
+  (* keep *) logic signed [7:0] boundary_row;
+
+  assign boundary_row = (row[5:1] == 5'b11111) ? {2'b11, row[5:0]} : row;
+
   always_comb begin
     reach = 2'd2;
     if (orient) begin
       if (across == -4'sd3 || across == -4'sd2) reach = 2'd0;
       if (across == -4'sd1) reach = 2'd1;
     end else begin
-      if (!first_seg && row == -8'sd2) reach = 2'd0;
-      if (!first_seg && row == -8'sd1) reach = 2'd1;
-      if (!last_seg && row == 8'sd61) reach = 2'd0;
-      if (!last_seg && row == 8'sd60) reach = 2'd1;
+      if (boundary_row == -8'sd2) reach = 2'd0;
+      if (boundary_row == -8'sd1) reach = 2'd1;
+      if (boundary_row == 8'sd61) reach = 2'd0;
+      if (boundary_row == 8'sd60) reach = 2'd1;
     end
   end
 
@@ -509,8 +514,8 @@ module ilf_back_chroma (
       if (across == -4'sd3) cross_mode = 2'd1;
       if (across == -4'sd2) cross_mode = 2'd2;
     end else begin
-      if (!first_seg && row == -8'sd2) cross_mode = 2'd2;
-      if (!last_seg && row == 8'sd61) cross_mode = 2'd1;
+      if (boundary_row == -8'sd2) cross_mode = 2'd2;
+      if (boundary_row == 8'sd61) cross_mode = 2'd1;
     end
   end
 
diff --git a/rtl/ilf_back_column.sv b/rtl/ilf_back_column.sv
index d0a69b4..a65db05 100644
--- a/rtl/ilf_back_column.sv
+++ b/rtl/ilf_back_column.sv
@@ -188,12 +188,14 @@ module ilf_back_column #(
           class_next   <= stream_start[class_set];
         end
       end else if (class_issue) begin
-        class_next <= class_next + 9'sd1;
+        class_next    <= class_next + 9'sd1;
+        // Row 123 of a vertical set is followed by the flush step, which in a last segment leaves
+        // before row 124 is read.
+        flush_pending <= !orient_copy[class_set] && (class_next == 9'sd123);
         if (class_next == stream_end[class_set]) begin
           class_active              <= 1'b0;
           class_streamed[class_set] <= 1'b1;
           class_set                 <= !class_set;
-          flush_pending             <= !orient_copy[class_set] && !last_copy[class_set];
         end
       end
     end
@@ -229,7 +231,7 @@ module ilf_back_column #(
     end else if (class_issue || class_flush) begin
       rd_set        <= class_set;
       rd_addr       <= row_address(class_next, first_copy[class_set], last_copy[class_set]);
-      request_set   <= class_flush ? !class_set : class_set;
+      request_set   <= (class_flush && !class_active) ? !class_set : class_set;
       request_along <= class_next;
     end
     data_set   <= request_set;
@@ -390,9 +392,10 @@ module ilf_back_column #(
         block_end_row <= 9'(row_start[begin_set] + 9'sd5);
         block_last    <= 1'b0;
       end else begin
-        // The last block above a virtual boundary ends at row 123, whose gradient the flush step gives.
-        block_cut     <= {4{!orient_copy[block_set] && !last_copy[block_set] && (block_row == 9'sd116)}};
-        block_end_row <= (!orient_copy[block_set] && !last_copy[block_set] && (block_row == 9'sd116)) ? 9'd123 : 9'(block_row + 9'sd9);
+        // The blocks on either side of a virtual boundary are cut. The one above ends at row 123,
+        // whose gradient the flush step gives.
+        block_cut     <= {4{!orient_copy[block_set] && ((block_row == 9'sd116) || (block_row == 9'sd120))}};
+        block_end_row <= (!orient_copy[block_set] && (block_row == 9'sd116)) ? 9'd123 : 9'(block_row + 9'sd9);
         block_last    <= last_copy[block_set] ? (block_row == 9'sd120) : (block_row == 9'sd116);
       end
     end
@@ -409,8 +412,6 @@ module ilf_back_column #(
     .row_along     (data_along),
     .row_data      (rd_data),
     .set_orient    (orient_copy),
-    .set_first     (first_copy),
-    .set_last      (last_copy),
     .block_set     (block_set),
     .block_end_row (block_end_row),
     .cut           (block_cut),
diff --git a/rtl/ilf_back_luma.sv b/rtl/ilf_back_luma.sv
index 0649627..d6e984a 100644
--- a/rtl/ilf_back_luma.sv
+++ b/rtl/ilf_back_luma.sv
@@ -357,10 +357,12 @@ module ilf_back_luma #(
 
   always_ff @(posedge clk) begin
     start_column    <= order_column;
-    start_row       <= order_row;
+    // Rows 124 to 127 of a last segment lie below its virtual boundary, as rows -4 to -1 do at the
+    // top of a segment, and a lane decodes its boundary rows from the first row alone.
+    start_row       <= (order_row == 9'sd124) ? -9'sd4 : order_row;
     start_orient    <= set_orient[param_set];
-    start_vb_top    <= !set_orient[param_set] && !set_first[param_set];
-    start_vb_bottom <= !set_orient[param_set] && !set_last[param_set];
+    start_vb_top    <= !set_orient[param_set] && (!set_first[param_set] || set_last[param_set]);
+    start_vb_bottom <= !set_orient[param_set];
     start_bypass    <= !(set_alf_on[param_set] && entry_alf[0]);
     start_slot      <= block_slot;
   end
diff --git a/rtl/ilf_classifier_column.sv b/rtl/ilf_classifier_column.sv
index 7b11866..123bce5 100644
--- a/rtl/ilf_classifier_column.sv
+++ b/rtl/ilf_classifier_column.sv
@@ -14,8 +14,6 @@ module ilf_classifier_column #(
 
   // SETS
   input  logic [1:0]   set_orient,
-  input  logic [1:0]   set_first,
-  input  logic [1:0]   set_last,
 
   // PENDING BLOCK
   input  logic         block_set,
@@ -53,10 +51,14 @@ module ilf_classifier_column #(
   end
 
   // Rows beyond a virtual boundary are replaced as they move in: the row above the first row below it
-  // repeats that row, and the flush step after row 123 repeats row 123.
-  logic pad_next;
-
-  assign pad_next = !set_orient[down_set] && !set_first[down_set] && (down_along == 9'h1FC);
+  // repeats that row, and the flush step after row 123 repeats row 123. The first row below it is
+  // along -4 at the top of a segment and 124 in a last one, and the pad decode reads both as -4.
+  // boundary_along is kept as a net of its own, so that an ECO of a layout can take it as a cut point.
+  (* keep *) logic [8:0] boundary_along;
+  logic                  pad_next;
+
+  assign boundary_along = (down_along[6:0] == 7'd124) ? 9'h1FC : down_along;
+  assign pad_next       = !set_orient[down_set] && (boundary_along == 9'h1FC);
 
   always_ff @(posedge clk) begin
     if (row_in) begin
diff --git a/rtl/ilf_egress.sv b/rtl/ilf_egress.sv
index 881d1de..d0b5fe0 100644
--- a/rtl/ilf_egress.sv
+++ b/rtl/ilf_egress.sv
@@ -47,6 +47,7 @@ module ilf_egress (
   input  logic [1:0]   axi_bresp,
 
   output logic         drained,
+  output logic         busy,           // a block, job or write in flight
   output logic         idle,           // no block, job or write in flight, a cycle late
   output logic         axi_err
 );
@@ -68,7 +69,6 @@ module ilf_egress (
   logic gclk;
   logic gate_en;
   logic gate_en_next;
-  logic busy;
 
   ilf_clock_gate u_clock_gate (
     .clk     (clk),
diff --git a/rtl/ilf_luma_lane.sv b/rtl/ilf_luma_lane.sv
index 4b43176..931d125 100644
--- a/rtl/ilf_luma_lane.sv
+++ b/rtl/ilf_luma_lane.sv
@@ -7,7 +7,7 @@ module ilf_luma_lane (
   // BLOCK START
   input  logic         start,
   input  logic [1:0]   column,
-  input  logic [8:0]   first_row,    // along position of the block's first row
+  input  logic [8:0]   first_row,    // along position of the block's first row, -4 for row 124
   input  logic         orient,
   input  logic         vb_top,
   input  logic         vb_bottom,
diff --git a/rtl/ilf_scheduler.sv b/rtl/ilf_scheduler.sv
index dd6b982..0257478 100644
--- a/rtl/ilf_scheduler.sv
+++ b/rtl/ilf_scheduler.sv
@@ -38,6 +38,7 @@ module ilf_scheduler (
   input  logic              seg_done,
   input  logic              seg_done_tag,
   input  logic              back_busy,
+  input  logic              egress_busy,
 
   // STATUS
   output logic              status_busy,
@@ -464,12 +465,16 @@ module ilf_scheduler (
   end
 
   // STRIP PROGRESS
-  // A strip belongs to one picture until its last segment has streamed.
+  // A strip belongs to one picture until its last segment has streamed. A strip that the
+  // tiles leave unused moves on at each picture end instead, so that it stays at the next
+  // picture's tag when software changes the tiles between pictures.
   logic [STRIPS-1:0] strip_release;
+  logic [STRIPS-1:0] strip_unused;
 
   always_comb begin
     for (int k = 0; k < STRIPS; k++) begin
       strip_release[k] = release_slot & (stream_strip == 3'(k));
+      strip_unused[k] = 4'(k) >= {1'b0, tile_cols_m1} + {1'b0, tile_rows_m1};
     end
   end
 
@@ -486,6 +491,8 @@ module ilf_scheduler (
           end else begin
             progress_along[k] <= progress_along[k] + 6'd1;
           end
+        end else if (pic_end & strip_unused[k]) begin
+          progress_tag[k] <= ~progress_tag[k];
         end
       end
     end
@@ -580,7 +587,7 @@ module ilf_scheduler (
       status_busy <= 1'b0;
       status_slots <= '0;
     end else begin
-      status_busy <= (|valid) | stream_busy | back_busy;
+      status_busy <= (|valid) | stream_busy | back_busy | egress_busy;
       status_slots <= 4'(SLOTS) - free_count;
     end
   end
diff --git a/rtl/sorapiss_ilf.sv b/rtl/sorapiss_ilf.sv
index 4cf1350..8af0d6e 100644
--- a/rtl/sorapiss_ilf.sv
+++ b/rtl/sorapiss_ilf.sv
@@ -389,6 +389,7 @@ module sorapiss_ilf (
   logic          seg_done;
   logic          seg_done_tag;
   logic          back_busy;
+  logic          egress_busy;
 
   ilf_scheduler u_scheduler (
     .clk          (clk_core),
@@ -421,6 +422,7 @@ module sorapiss_ilf (
     .seg_done     (seg_done),
     .seg_done_tag (seg_done_tag),
     .back_busy    (back_busy),
+    .egress_busy  (egress_busy),
     .status_busy  (status_busy),
     .status_slots (status_slots),
     .oldest_tag   (oldest_tag),
@@ -620,6 +622,7 @@ module sorapiss_ilf (
     .axi_bready  (axi_bready),
     .axi_bresp   (axi_bresp),
     .drained     (drained),
+    .busy        (egress_busy),
     .idle        (egress_idle),
     .axi_err     (axi_err)
   );
