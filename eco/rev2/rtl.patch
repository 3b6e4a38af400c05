diff --git a/rtl/ilf_back.sv b/rtl/ilf_back.sv
index b8f3ab6..53c15b7 100644
--- a/rtl/ilf_back.sv
+++ b/rtl/ilf_back.sv
@@ -5,6 +5,7 @@ module ilf_back #(
   input  logic         clk,
   input  logic         rst,
   input  logic         test_en,
+  input  logic         alf_gate,
 
   // SEGMENT DESCRIPTORS
   input  logic         seg_valid,
@@ -60,6 +61,7 @@ module ilf_back #(
   // Each enable is a flop on the free-running clock, set one cycle ahead; reset opens both gates.
   logic sao_clk;
   logic lane_clk;
+  logic filter_clk;
   logic sao_enable;
   logic lane_enable;
   logic sao_busy;
@@ -303,6 +305,7 @@ module ilf_back #(
     .LUMA_LANES (LUMA_LANES)
   ) u_luma (
     .clk            (lane_clk),
+    .filter_clk     (filter_clk),
     .rst            (rst),
     .set_valid      (set_valid),
     .set_loaded     (set_loaded),
@@ -351,6 +354,7 @@ module ilf_back #(
 
   ilf_back_chroma u_chroma (
     .clk             (lane_clk),
+    .filter_clk      (filter_clk),
     .rst             (rst),
     .seg_start       (seg_accept),
     .seg_orient      (seg_orient),
@@ -382,6 +386,30 @@ module ilf_back #(
     .busy            (chroma_busy)
   );
 
+  // FILTER CLOCK GATE
+  // The filter arithmetic of the lanes has its own gate with the lanes' enable. ALF_GATE also closes
+  // it while no segment of an ALF-on picture is issued or in the back end, because a bypassed sample
+  // needs only the lanes' clock. Chroma works on the segment taken last, the set before next_set.
+  logic alf_live;
+  logic filter_enable;
+
+  assign alf_live = (seg_valid && seg_alf_on) || (|(set_valid & set_alf_on)) || (chroma_busy && set_alf_on[!next_set]);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      filter_enable <= 1'b1;
+    end else begin
+      filter_enable <= (seg_valid || row_valid || sao_busy || lane_busy) && (alf_live || !alf_gate);
+    end
+  end
+
+  ilf_clock_gate u_filter_gate (
+    .clk     (clk),
+    .en      (filter_enable),
+    .test_en (test_en),
+    .gclk    (filter_clk)
+  );
+
   // OUTPUT
   logic out_busy;
 
diff --git a/rtl/ilf_back_chroma.sv b/rtl/ilf_back_chroma.sv
index 50239e0..f31d280 100644
--- a/rtl/ilf_back_chroma.sv
+++ b/rtl/ilf_back_chroma.sv
@@ -1,6 +1,7 @@
 // Chroma path behind SAO: row windows, coefficient load, the Cb and Cr lanes and group assembly.
 module ilf_back_chroma (
   input  logic         clk,
+  input  logic         filter_clk,
   input  logic         rst,
 
   // SEGMENT
@@ -495,7 +496,7 @@ module ilf_back_chroma (
   logic signed [10:0] cross_difference [7];
 
   ilf_ccalf_taps u_cross_taps (
-    .clk        (clk),
+    .clk        (filter_clk),
     .rst        (rst),
     .gather     (gather),
     .luma_rows  (luma_rows),
@@ -508,6 +509,7 @@ module ilf_back_chroma (
   for (genvar component = 0; component < 2; component++) begin : g_lane
     ilf_chroma_lane u_lane (
       .clk           (clk),
+      .filter_clk    (filter_clk),
       .rst           (rst),
       .gather        (gather),
       .chroma_rows   (component ? cr_rows : cb_rows),
diff --git a/rtl/ilf_back_luma.sv b/rtl/ilf_back_luma.sv
index fd7ab80..8c403d7 100644
--- a/rtl/ilf_back_luma.sv
+++ b/rtl/ilf_back_luma.sv
@@ -3,6 +3,7 @@ module ilf_back_luma #(
   parameter int LUMA_LANES = 4
 ) (
   input  logic         clk,
+  input  logic         filter_clk,
   input  logic         rst,
 
   // SETS
@@ -377,6 +378,7 @@ module ilf_back_luma #(
 
     ilf_luma_lane u_lane (
       .clk           (clk),
+      .filter_clk    (filter_clk),
       .rst           (rst),
       .start         (lane_start[lane]),
       .column        (start_column),
diff --git a/rtl/ilf_chroma_lane.sv b/rtl/ilf_chroma_lane.sv
index 7ee5ff4..f7ba858 100644
--- a/rtl/ilf_chroma_lane.sv
+++ b/rtl/ilf_chroma_lane.sv
@@ -1,6 +1,7 @@
 // Chroma ALF lane of one component: 5x5 diamond with CCALF, one sample a cycle.
 module ilf_chroma_lane (
   input  logic         clk,
+  input  logic         filter_clk,     // stops for bypassed segments under ALF_GATE
   input  logic         rst,
 
   // GATHER
@@ -82,7 +83,10 @@ module ilf_chroma_lane (
   end
 
   // STAGE 1: TAPS
-  logic [9:0]  s1_chroma [13];
+  // The taps, differences, products, sums and CCALF run on the filter clock. The centre sample and
+  // the flags stay on the lanes' clock, for bypassed samples.
+  logic [9:0]  s1_center;
+  logic [9:0]  s1_chroma [12];
   logic        s1_valid;
   logic        s1_wide_shift;
   logic [1:0]  s1_entry;
@@ -99,11 +103,15 @@ module ilf_chroma_lane (
 
   // Taken every cycle, to keep the gather decision off the tap muxes; only gathered values are used.
   always_ff @(posedge clk) begin
-    s1_chroma     <= chroma_tap;
+    s1_center     <= chroma_tap[0];
     s1_wide_shift <= (reach == 2'd0);
     s1_entry      <= entry;
     s1_tag        <= tag_in;
-    s1_clip       <= filters[60*entry + 48 +: 12];
+  end
+
+  always_ff @(posedge filter_clk) begin
+    s1_chroma <= chroma_tap[1:12];
+    s1_clip   <= filters[60*entry + 48 +: 12];
   end
 
   // STAGE 2: DIFFERENCES
@@ -146,16 +154,21 @@ module ilf_chroma_lane (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge filter_clk) begin
     if (s1_valid) begin
       for (int tap = 0; tap < 12; tap++) begin
-        s2_diff[tap] <= clip_difference($signed({1'b0, s1_chroma[tap + 1]}) - $signed({1'b0, s1_chroma[0]}), s1_clip[2*(tap/2) +: 2]);
+        s2_diff[tap] <= clip_difference($signed({1'b0, s1_chroma[tap]}) - $signed({1'b0, s1_center}), s1_clip[2*(tap/2) +: 2]);
       end
-      s2_center     <= s1_chroma[0];
+      s2_codes <= cross_filters[28*s1_entry +: 28];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (s1_valid) begin
+      s2_center     <= s1_center;
       s2_wide_shift <= s1_wide_shift;
       s2_entry      <= s1_entry;
       s2_tag        <= s1_tag;
-      s2_codes      <= cross_filters[28*s1_entry +: 28];
     end
   end
 
@@ -163,7 +176,7 @@ module ilf_chroma_lane (
   logic signed [9:0] cross_delta;
 
   ilf_ccalf u_ccalf (
-    .clk        (clk),
+    .clk        (filter_clk),
     .rst        (rst),
     .enable     (s2_valid),
     .difference (cross_difference),
@@ -188,16 +201,21 @@ module ilf_chroma_lane (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge filter_clk) begin
     if (s2_valid) begin
       for (int k = 0; k < 6; k++) begin
         s3_pair[k] <= 12'(s2_diff[2*k]) + 12'(s2_diff[2*k + 1]);
       end
+      s3_coefficient <= filters[60*s2_entry +: 48];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (s2_valid) begin
       s3_center     <= s2_center;
       s3_wide_shift <= s2_wide_shift;
       s3_entry      <= s2_entry;
       s3_tag        <= s2_tag;
-      s3_coefficient <= filters[60*s2_entry +: 48];
     end
   end
 
@@ -217,11 +235,16 @@ module ilf_chroma_lane (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge filter_clk) begin
     if (s3_valid) begin
       for (int k = 0; k < 6; k++) begin
         s4_product[k] <= 20'(s3_pair[k]) * 20'($signed(s3_coefficient[8*k +: 8]));
       end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (s3_valid) begin
       s4_center     <= s3_center;
       s4_wide_shift <= s3_wide_shift;
       s4_entry      <= s3_entry;
@@ -245,11 +268,16 @@ module ilf_chroma_lane (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge filter_clk) begin
     if (s4_valid) begin
       for (int group = 0; group < 2; group++) begin
         s5_partial[group] <= 22'(s4_product[3*group]) + 22'(s4_product[3*group + 1]) + 22'(s4_product[3*group + 2]);
       end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (s4_valid) begin
       s5_center     <= s4_center;
       s5_wide_shift <= s4_wide_shift;
       s5_entry      <= s4_entry;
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
index 06cf215..a2ef9bb 100644
--- a/rtl/ilf_luma_lane.sv
+++ b/rtl/ilf_luma_lane.sv
@@ -1,6 +1,7 @@
 // Luma ALF lane: one 7x7 diamond sample a cycle from the sliding row window of its block column.
 module ilf_luma_lane (
   input  logic         clk,
+  input  logic         filter_clk,   // stops for bypassed blocks under ALF_GATE
   input  logic         rst,
 
   // BLOCK START
@@ -220,7 +221,10 @@ module ilf_luma_lane (
   end
 
   // PIPELINE STAGE 1
-  logic [9:0] s1_tap [25];
+  // The taps, coefficients, differences, products and sums run on the filter clock. The centre
+  // sample and the flags, which a bypassed block uses alone, stay on the lanes' clock.
+  logic [9:0] s1_center;
+  logic [9:0] s1_tap [24];
   logic       s1_valid;
   logic       s1_wide_shift;
   logic       s1_bypass;
@@ -240,7 +244,7 @@ module ilf_luma_lane (
   // are only used behind its valid flag.
   always_ff @(posedge clk) begin
     s1_first      <= !block_started;
-    s1_tap        <= tap_value;
+    s1_center     <= tap_value[0];
     s1_wide_shift <= (reach == 2'd0);
     s1_bypass     <= block_bypass;
     // Picture raster order: horizontal segments swap along and across.
@@ -248,6 +252,10 @@ module ilf_luma_lane (
     s1_last       <= (sample == 4'd15);
   end
 
+  always_ff @(posedge filter_clk) begin
+    s1_tap <= tap_value[1:24];
+  end
+
   // COEFFICIENT REGISTERS
   // Clip indexes are taken when a block's first sample is gathered, coefficients a cycle later
   // when that sample reaches the multipliers. A coefficient is held for the multipliers as four
@@ -266,7 +274,7 @@ module ilf_luma_lane (
     return select;
   endfunction
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge filter_clk) begin
     if (coeff_load) begin
       coeff_fetched <= coeff_in;
       clip_fetched  <= clip_in;
@@ -324,12 +332,15 @@ module ilf_luma_lane (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge filter_clk) begin
     for (int k = 0; k < 12; k++) begin
-      s3_pair[k] <= 12'(clip_difference($signed({1'b0, s1_tap[2*k + 1]}) - $signed({1'b0, s1_tap[0]}), clip_active[2*k +: 2])) +
-                    12'(clip_difference($signed({1'b0, s1_tap[2*k + 2]}) - $signed({1'b0, s1_tap[0]}), clip_active[2*k +: 2]));
+      s3_pair[k] <= 12'(clip_difference($signed({1'b0, s1_tap[2*k]}) - $signed({1'b0, s1_center}), clip_active[2*k +: 2])) +
+                    12'(clip_difference($signed({1'b0, s1_tap[2*k + 1]}) - $signed({1'b0, s1_center}), clip_active[2*k +: 2]));
     end
-    s3_center     <= s1_tap[0];
+  end
+
+  always_ff @(posedge clk) begin
+    s3_center     <= s1_center;
     s3_wide_shift <= s1_wide_shift;
     s3_bypass     <= s1_bypass;
     s3_index      <= s1_index;
@@ -374,11 +385,14 @@ module ilf_luma_lane (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge filter_clk) begin
     for (int k = 0; k < 12; k++) begin
       s4_low[k]  <= digit_half(s3_pair[k], coeff_digit[k][0], coeff_digit[k][1]);
       s4_high[k] <= digit_half(s3_pair[k], coeff_digit[k][2], coeff_digit[k][3]);
     end
+  end
+
+  always_ff @(posedge clk) begin
     s4_center     <= s3_center;
     s4_wide_shift <= s3_wide_shift;
     s4_bypass     <= s3_bypass;
@@ -413,10 +427,13 @@ module ilf_luma_lane (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge filter_clk) begin
     for (int group = 0; group < 8; group++) begin
       s5_partial[group] <= half_value[3*group] + half_value[3*group + 1] + half_value[3*group + 2];
     end
+  end
+
+  always_ff @(posedge clk) begin
     s5_center     <= s4_center;
     s5_wide_shift <= s4_wide_shift;
     s5_bypass     <= s4_bypass;
diff --git a/rtl/sorapiss_ilf.sv b/rtl/sorapiss_ilf.sv
index 4cbb20f..110fc5b 100644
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
@@ -532,6 +534,7 @@ module sorapiss_ilf (
     .clk              (clk_core),
     .rst              (back_reset),
     .test_en          (scan_en),
+    .alf_gate         (alf_gate),
     .seg_valid        (seg_valid),
     .seg_ready        (seg_ready),
     .seg_orient       (seg_orient),
