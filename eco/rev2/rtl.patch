diff --git a/rtl/ilf_back.sv b/rtl/ilf_back.sv
index aca7cd6..93a57fe 100644
--- a/rtl/ilf_back.sv
+++ b/rtl/ilf_back.sv
@@ -5,6 +5,7 @@ module ilf_back #(
   input  logic         clk,
   input  logic         rst,
   input  logic         test_en,
+  input  logic         alf_gate,
 
   // SEGMENT DESCRIPTORS
   input  logic         seg_valid,
@@ -71,6 +72,7 @@ module ilf_back #(
   logic lane_enable;
   logic sao_busy;
   logic lane_busy;
+  logic alf_live;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -80,7 +82,7 @@ module ilf_back #(
     end else begin
       sao_enable  <= seg_valid || row_valid || sao_busy;
       pass_enable <= seg_valid || row_valid || sao_busy || lane_busy;
-      lane_enable <= seg_valid || row_valid || sao_busy || lane_busy;
+      lane_enable <= (seg_valid || row_valid || sao_busy || lane_busy) && (alf_live || !alf_gate);
     end
   end
 
@@ -170,6 +172,16 @@ module ilf_back #(
     end
   end
 
+  // ALF-ON SEGMENTS
+  // A segment of an ALF-on picture keeps the filter arithmetic clocked from its offer until its last
+  // luma block has left the lanes' arithmetic and its chroma path is idle. Chroma holds the segment
+  // taken last, in the set before next_set.
+  logic luma_filtering;
+  logic chroma_busy;
+
+  assign alf_live = (seg_valid && seg_alf_on) || (|(set_valid & set_alf_on)) || (chroma_busy && set_alf_on[!next_set]) ||
+                    luma_filtering;
+
   // SAO
   logic         sao_out_valid;
   logic         sao_out_ready;
@@ -361,6 +373,7 @@ module ilf_back #(
     .fill_valid     (fill_valid),
     .fill_slot      (fill_slot),
     .fill_data      (fill_data),
+    .filtering      (luma_filtering),
     .busy           (luma_busy)
   );
 
@@ -369,7 +382,6 @@ module ilf_back #(
   logic         group_reserve;
   logic         group_push;
   logic [285:0] group_entry;
-  logic         chroma_busy;
 
   ilf_back_chroma u_chroma (
     .clk             (pass_clk),
diff --git a/rtl/ilf_back_luma.sv b/rtl/ilf_back_luma.sv
index d6e984a..36ec041 100644
--- a/rtl/ilf_back_luma.sv
+++ b/rtl/ilf_back_luma.sv
@@ -51,6 +51,7 @@ module ilf_back_luma #(
   output logic [3:0]   fill_slot,
   output logic [159:0] fill_data,
 
+  output logic         filtering,       // a block with the filter on is in a lane
   output logic         busy
 );
 
@@ -321,6 +322,7 @@ module ilf_back_luma #(
   logic [LANES-1:0] lane_last_next;
   logic [LANES-1:0] lane_last_blocked;
   logic [LANES-1:0] lane_busy;
+  logic [LANES-1:0] lane_filtering;
   logic [LANES-1:0] lane_row_end;
   logic [1:0]       lane_column [LANES];
   logic [1:0]       start_column;
@@ -407,6 +409,7 @@ module ilf_back_luma #(
       .finishing     (lane_finishing[lane]),
       .done_slot     (lane_slot[lane]),
       .done_data     (lane_data[lane]),
+      .filtering     (lane_filtering[lane]),
       .busy          (lane_busy[lane])
     );
   end
@@ -472,6 +475,7 @@ module ilf_back_luma #(
     end
   end
 
-  assign busy = (|column_busy) || order_active || class_valid || (|lane_busy) || (|lane_start) || (|read_lane) || (|lane_load) || luma_read;
+  assign filtering = |lane_filtering;
+  assign busy      = (|column_busy) || order_active || class_valid || (|lane_busy) || (|lane_start) || (|read_lane) || (|lane_load) || luma_read;
 
 endmodule
diff --git a/rtl/ilf_core_regs.sv b/rtl/ilf_core_regs.sv
index f4e5016..c768171 100644
--- a/rtl/ilf_core_regs.sv
+++ b/rtl/ilf_core_regs.sv
@@ -15,6 +15,7 @@ module ilf_core_regs (
 
   // CONFIGURATION
   output logic          run,
+  output logic          alf_gate,
   output logic [7:0]    link_en,
   output logic [3:0]    credit_init,     // 1 to 8
   output logic [6:0]    pic_width,
@@ -137,6 +138,7 @@ module ilf_core_regs (
   always_ff @(posedge clk) begin
     if (rst) begin
       run          <= 1'b0;
+      alf_gate     <= 1'b0;
       link_en      <= '0;
       credit_field <= 4'd8;
       pic_width    <= '0;
@@ -155,7 +157,8 @@ module ilf_core_regs (
       coef_data    <= '0;
     end else begin
       if (write_word[A_CTRL]) begin
-        run <= access_wdata[0];
+        run      <= access_wdata[0];
+        alf_gate <= access_wdata[8];
       end
       if (write_word[A_LINK_EN]) begin
         link_en <= link_en | access_wdata[7:0];
@@ -288,7 +291,7 @@ module ilf_core_regs (
 
   always_comb begin
     rdata = '0;
-    rdata = rdata | ({32{access_word[A_CTRL]}} & {31'd0, run});
+    rdata = rdata | ({32{access_word[A_CTRL]}} & {23'd0, alf_gate, 7'd0, run});
     rdata = rdata | ({32{access_word[A_LINK_EN]}} & {24'd0, link_en});
     rdata = rdata | ({32{access_word[A_CREDIT_INIT]}} & {28'd0, credit_field});
     rdata = rdata | ({32{access_word[A_PIC_SIZE]}} & {9'd0, pic_height, 9'd0, pic_width});
diff --git a/rtl/ilf_luma_lane.sv b/rtl/ilf_luma_lane.sv
index 931d125..42f5996 100644
--- a/rtl/ilf_luma_lane.sv
+++ b/rtl/ilf_luma_lane.sv
@@ -33,6 +33,7 @@ module ilf_luma_lane (
   output logic [3:0]   done_slot,
   output logic [159:0] done_data,
 
+  output logic         filtering,    // a block with the filter on is started or in the arithmetic
   output logic         busy
 );
 
@@ -521,6 +522,9 @@ module ilf_luma_lane (
     end
   end
 
+  // From a block's start to its last offset, two cycles ahead of each filter clock edge it needs.
+  assign filtering = (next_valid && !next_bypass) || (block_valid && !block_bypass) || (s1_valid && !s1_bypass) ||
+                     (s3_valid && !s3_bypass) || (s4_valid && !s4_bypass) || (s5_valid && !s5_bypass);
   assign busy = next_valid || block_valid || s1_valid || s3_valid || s4_valid || s5_valid || s6_valid || done;
 
 endmodule
diff --git a/rtl/sorapiss_ilf.sv b/rtl/sorapiss_ilf.sv
index 8af0d6e..2339283 100644
--- a/rtl/sorapiss_ilf.sv
+++ b/rtl/sorapiss_ilf.sv
@@ -195,6 +195,7 @@ module sorapiss_ilf (
   logic          ack_toggle;
   logic [31:0]   ack_rdata;
   logic          run;
+  logic          alf_gate;
   logic [7:0]    link_en;
   logic [3:0]    credit_init;
   logic [6:0]    pic_width;
@@ -253,6 +254,7 @@ module sorapiss_ilf (
     .ack_toggle    (ack_toggle),
     .ack_rdata     (ack_rdata),
     .run           (run),
+    .alf_gate      (alf_gate),
     .link_en       (link_en),
     .credit_init   (credit_init),
     .pic_width     (pic_width),
@@ -536,6 +538,7 @@ module sorapiss_ilf (
     .clk              (clk_core),
     .rst              (back_reset),
     .test_en          (scan_en),
+    .alf_gate         (alf_gate),
     .seg_valid        (seg_valid),
     .seg_ready        (seg_ready),
     .seg_orient       (seg_orient),
