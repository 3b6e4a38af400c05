diff --git a/tb/ilf_white_box.sv b/tb/ilf_white_box.sv
--- a/tb/ilf_white_box.sv
+++ b/tb/ilf_white_box.sv
@@ -77,6 +77,85 @@
 
 endmodule
 
+// ISSUE HANDSHAKE
+// The scheduler drops issue_valid in the cycle after a take, so that a slot cannot be issued twice
+// before its issued flag is set. The band store also leaves IDLE on every take, which hides a
+// scheduler that keeps issue_valid, so that rule is checked on its own.
+module ilf_issue_check (
+  input  logic clk,
+  input  logic rst,
+  input  logic issue_valid,
+  input  logic issue_ready
+);
+
+  logic took = 1'b0;
+
+  always_ff @(posedge clk) begin
+    took <= !rst && issue_valid && issue_ready;
+    if (!rst && took && issue_valid && issue_ready) begin
+      $fatal(1, "issue taken in two consecutive cycles");
+    end
+    if (!rst && took && issue_valid) begin
+      $fatal(1, "issue_valid high in the cycle after a take");
+    end
+  end
+
+endmodule
+
+// Revision 1's issue mask against the qualifier's rule on the present state, with the slots' low
+// flags kept here as the first form registered them, and the rule R1 that a ready slot is never
+// masked out of the pick when it is the only kind left.
+module ilf_mask_check (
+  input  logic                  clk,
+  input  logic                  rst,
+  input  logic [9:0]            request,
+  input  logic [9:0]            issued,
+  input  logic [9:0]            mask,
+  input  logic [9:0]            tag,
+  input  logic                  oldest_tag,
+  input  logic [9:0][7:0]       contributors,
+  input  logic [7:0][3:0]       free_credit
+);
+
+  logic [9:0] slot_low = '0;
+  logic [7:0] link_low;
+  logic [9:0] eligible;
+  logic [9:0] in_oldest;
+  logic [9:0] rule;
+  logic       low_oldest;
+  logic       low_younger;
+
+  always_comb begin
+    for (int k = 0; k < 8; k++) begin
+      link_low[k] = free_credit[k] <= 4'd2;
+    end
+    eligible = request & ~issued;
+    low_oldest = 1'b0;
+    low_younger = 1'b0;
+    for (int s = 0; s < 10; s++) begin
+      in_oldest[s] = tag[s] == oldest_tag;
+      low_oldest = low_oldest | (eligible[s] & slot_low[s] & in_oldest[s]);
+      low_younger = low_younger | (eligible[s] & slot_low[s] & ~in_oldest[s]);
+    end
+    for (int s = 0; s < 10; s++) begin
+      rule[s] = low_oldest ? slot_low[s] & in_oldest[s] : slot_low[s] | in_oldest[s] | ~low_younger;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < 10; s++) begin
+      slot_low[s] <= |(contributors[s] & link_low);
+    end
+    if (!rst && (eligible & mask) != (eligible & rule)) begin
+      $fatal(1, "issue mask %b differs from the rule %b on ready slots %b", mask, rule, eligible);
+    end
+    if (!rst && (eligible != '0) && ((eligible & mask) == '0)) begin
+      $fatal(1, "ready slots %b all masked out of the pick", eligible);
+    end
+  end
+
+endmodule
+
 // BINDS
 bind ilf_luma_lane ilf_lane_check u_lane_check (
   .clk           (clk),
@@ -105,3 +184,22 @@
   .row_valid     (u_gradients.row_valid),
   .sums_valid    (sums_valid)
 );
+
+bind ilf_scheduler ilf_issue_check u_issue_check (
+  .clk         (clk),
+  .rst         (rst),
+  .issue_valid (issue_valid),
+  .issue_ready (issue_ready)
+);
+
+bind ilf_scheduler ilf_mask_check u_mask_check (
+  .clk          (clk),
+  .rst          (rst),
+  .request      (request),
+  .issued       (issued),
+  .mask         (mask),
+  .tag          (tag),
+  .oldest_tag   (oldest_tag),
+  .contributors (contributors),
+  .free_credit  (free_credit)
+);
diff --git a/tb/sorapiss_ilf_tb.sv b/tb/sorapiss_ilf_tb.sv
--- a/tb/sorapiss_ilf_tb.sv
+++ b/tb/sorapiss_ilf_tb.sv
@@ -103,6 +103,15 @@
   int           seg_by_place [int unsigned];
   int unsigned  seg_place [MAX_SEGMENTS];
 
+  // ISSUE ORDER AT THE PINS
+  // The back end keeps the issue order, so the first luma write of each segment gives it. No
+  // header at or beyond 16 segments past the oldest open one of its picture takes a slot, so at
+  // most 15 younger segments of its picture can be written ahead of a segment.
+  localparam int unsigned OVERTAKE_LIMIT = 15;
+  int unsigned  seg_rank [MAX_SEGMENTS];                     // place in written_order, 0 before
+  int unsigned  written_order [$];                           // segments by first luma write
+  int unsigned  most_overtaken = 0;
+
   // LINKS
   logic         link_valid [LINKS];
   logic [127:0] link_data [LINKS];
@@ -342,6 +351,8 @@
     #0.001;
     total = total_errors();
     $display("FIGURE cycles %0d", cycle - run_start_cycle);
+    $display("INFO at most %0d younger segments written ahead of a segment, %0d segments ordered in the last pass",
+             most_overtaken, written_order.size());
     if (total == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -676,6 +687,7 @@
           logic [15:0] value;
           bit [31:0] entry;
           byte_addr = write_addr + 40'(2 * i);
+          if ((write_strb & ((32'd1 << (2 * i)) - 32'd1)) == 32'd0) note_written(luma_segment(byte_addr));
           pair = byte_addr[39:1];
           value = write_data[16*i +: 16];
           if (!expect_map.exists(pair)) begin
@@ -792,6 +804,7 @@
     expect_pairs = expect_map.num();
 
     // SEGMENTS FROM THE HEADERS
+    restart_order();
     links_used = 0;
     segments = 0;
     pictures = 0;
@@ -919,6 +932,85 @@
   task automatic restart_scoreboard();
     foreach (expect_map[pair]) expect_map[pair][31:16] = 16'd0;
     written_pairs = 0;
+    restart_order();
+  endtask
+
+  task automatic restart_order();
+    written_order.delete();
+    for (int s = 0; s < MAX_SEGMENTS; s++) seg_rank[s] = 0;
+  endtask
+
+  function automatic logic [31:0] shadow_value(input logic [15:0] addr);
+    return shadow.exists(addr) ? shadow[addr] : 32'd0;
+  endfunction
+
+  // The segment that writes a luma byte, or -1 at a tile corner, where two segments write it.
+  function automatic int luma_segment(input logic [39:0] byte_addr);
+    logic [31:0] size;
+    logic [31:0] tiles;
+    logic [31:0] field;
+    int unsigned stride;
+    int unsigned x;
+    int unsigned y;
+    int unsigned edge_at;
+    int unsigned along;
+    int unsigned place;
+    int unsigned hits;
+    if (pictures > 2) return -1;
+    size = shadow_value(PIC_SIZE);
+    tiles = shadow_value(TILES);
+    field = shadow_value(STRIDE);
+    stride = field[19:5] * 32;
+    if (stride == 0) return -1;
+    for (int t = 0; t < 2; t++) begin
+      if (byte_addr >= luma_low[t] && byte_addr < luma_high[t]) begin
+        y = (byte_addr - luma_low[t]) / stride;
+        x = ((byte_addr - luma_low[t]) % stride) / 2;
+        hits = 0;
+        place = 0;
+        for (int i = 0; i < tiles[2:0]; i++) begin
+          field = shadow_value(16'h0120 + 16'(4 * i));
+          edge_at = 128 * field[5:0];
+          if (x + 8 >= edge_at && x < edge_at + 8) begin
+            along = (y + 4) / 128;
+            if (along >= size[22:16]) along = size[22:16] - 1;
+            place = t * 2**20 + i * 2**16 + field[5:0] * 2**8 + along;
+            hits++;
+          end
+        end
+        for (int j = 0; j < tiles[6:4]; j++) begin
+          field = shadow_value(16'h0140 + 16'(4 * j));
+          edge_at = 128 * field[5:0];
+          if (y + 8 >= edge_at && y < edge_at + 8) begin
+            along = (x + 4) / 128;
+            if (along >= size[6:0]) along = size[6:0] - 1;
+            place = t * 2**20 + 2**19 + j * 2**16 + along * 2**8 + field[5:0];
+            hits++;
+          end
+        end
+        if (hits == 1 && seg_by_place.exists(place)) return seg_by_place[place];
+        return -1;
+      end
+    end
+    return -1;
+  endfunction
+
+  task automatic note_written(input int segment);
+    int unsigned overtaken;
+    if (segment < 0 || seg_rank[segment] != 0) return;
+    overtaken = 0;
+    foreach (written_order[i]) begin
+      if (seg_key[written_order[i]] / 1024 == seg_key[segment] / 1024 && seg_key[written_order[i]] > seg_key[segment]) begin
+        overtaken++;
+      end
+    end
+    written_order.push_back(segment);
+    seg_rank[segment] = written_order.size();
+    if (overtaken > most_overtaken) most_overtaken = overtaken;
+    if (overtaken > OVERTAKE_LIMIT) begin
+      fail($sformatf("segment %0d first written after %0d younger segments of its picture, at most %0d allowed",
+                     seg_key[segment] % 1024, overtaken, OVERTAKE_LIMIT));
+    end
   endtask
 
   task automatic power_up(input logic at_minimum);
@@ -1356,6 +1448,20 @@
 
   // SKEWED CORES
   task automatic run_skew();
+    skew_phase(1);
+    fill_slots();
+    held_row_pass();
+    strips_pass();
+    issue_order_pass();
+    second_window_pass();
+    credit_order_pass(2);
+    credit_order_pass(4);
+    credit_order_pass(8);
+    skew_again(4);
+  endtask
+
+  // One core runs ahead and another stalls mid-packet, with the given credit count.
+  task automatic skew_phase(input int unsigned credits);
     int unsigned active [$];
     int unsigned ahead;
     int unsigned stalled;
@@ -1366,10 +1472,10 @@
     stalled = ahead;
     while (stalled == ahead && active.size() > 1) stalled = active[random_below(active.size())];
     $display("INFO core %0d runs ahead, core %0d stalls", ahead, stalled);
-    credit_override = 1;
+    credit_override = credits;
     play_regs();
     for (int k = 0; k < LINKS; k++) begin
-      link_start[k] = (k == ahead) ? 0 : cycle + 2000 + random_below(300);
+      link_start[k] = (k == ahead) ? cycle : cycle + 2000 + random_below(300);
     end
     arm_links(15);
     link_gap[ahead] = 0;
@@ -1399,11 +1505,24 @@
       wait_case_done();
     join
     end_checks(32'h0);
-    fill_slots();
-    held_row_pass();
-    strips_pass();
-    issue_order_pass();
-    second_window_pass();
+  endtask
+
+  // At more than two credits the core that runs ahead is low once its FIFO backs up, so its
+  // segments go first while the stalled core holds the oldest ones open.
+  task automatic skew_again(input int unsigned credits);
+    pulse_resets(1'b1, 1'b0, 1'b0, core_min_ns, 0.0, 0.0);
+    core_reset_values();
+    wait (!drain_busy);
+    repeat (20) @(posedge clk_core);
+    for (int k = 0; k < LINKS; k++) link_armed[k] = 1'b0;
+    expect_map.delete();
+    seg_by_key.delete();
+    seg_by_place.delete();
+    written_pairs = 0;
+    open_burst = 32'hFFFF_FFFF;
+    case_dir = "tests/cases/skew";
+    load_case();
+    skew_phase(credits);
   endtask
 
   // SLOT TABLE FILLED
@@ -1674,6 +1793,12 @@
     for (int k = 2; k < LINKS - 1; k++) link_start[k] = cycle;
     wait_case_done();
     end_checks(32'h0);
+
+    // BACK TO ONE PICTURE
+    // The passes after this one reset the core domain and load only copy 0, so the links must not
+    // send the tag-1 copy again. Its segments would take slots and never become ready.
+    for (int k = 0; k < LINKS; k++) link_count[k] = link_count[k] / 2;
+    pictures = 1;
   endtask
 
   // RATES
@@ -2063,6 +2188,73 @@
     wait_case_done();
     end_checks(32'h0);
   endtask
+
+  // LOW-CREDIT ORDER
+  // The strips case is sent again with CTRL.RUN cleared. Segment 1 completes from cores 1 and 2,
+  // segments 5 and 6 from cores 5, 6 and 7, and core 6 then runs on to its header of seq 19,
+  // which waits beyond the window while core 0 holds segment 0 open. Core 6 is left with no
+  // credit and every other core holds all of its own. Once RUN is set, segments 5 and 6 must be
+  // written ahead of segment 1, the oldest ready one. At one or two credits every core counts
+  // as low, so the order is by age.
+  task automatic credit_order_pass(input int unsigned credits);
+    logic [31:0] data;
+    int unsigned start;
+    int unsigned expected [3];
+    int unsigned idle_cores [4] = '{1, 2, 5, 7};
+    string       seen;
+    logic        good;
+    pulse_resets(1'b1, 1'b0, 1'b0, core_min_ns, 0.0, 0.0);
+    core_reset_values();
+    wait (!drain_busy);
+    repeat (20) @(posedge clk_core);
+    restart_scoreboard();
+    for (int k = 0; k < LINKS; k++) begin
+      link_start[k] = 0;
+      for (int p = 0; p < MAX_PACKETS; p++) packet_burst[k][p] = 1;
+    end
+    open_burst = 0;
+    credit_override = credits;
+    play_regs();
+    reg_write(CTRL, 32'h0);
+    arm_links(0);
+
+    // SEGMENTS 1, 5 AND 6 READY, CORE 6 LOW
+    send_packets(1, 2);
+    send_packets(2, 1);
+    send_packets(5, 2);
+    send_packets(7, 1);
+    for (int p = 0; p < 5; p++) packet_burst[6][p] = 0;
+    start = cycle;
+    wait (link_index[6] >= 4 * PACKET_WORDS + link_limit[6] || cycle - start > 8000);
+    repeat (300) @(posedge clk_core);
+    reg_read(STATUS, data);
+    if (data[4:1] != 4'd7) fail($sformatf("STATUS shows %0d slots in use before the low-credit order check, expected 7", data[4:1]));
+    if (link_credits[6] > 2) fail($sformatf("core 6 holds %0d credits with its header of seq 19 waiting", link_credits[6]));
+    foreach (idle_cores[i]) begin
+      automatic int unsigned k = idle_cores[i];
+      if (link_credits[k] != link_limit[k]) fail($sformatf("core %0d holds %0d of its %0d credits while idle", k, link_credits[k], link_limit[k]));
+    end
+
+    // LOW-CREDIT SEGMENTS FIRST
+    expected = (credits > 2) ? '{5, 6, 1} : '{1, 5, 6};
+    reg_write(CTRL, 32'h1);
+    start = cycle;
+    wait (written_order.size() >= 3 || cycle - start > 20000);
+    seen = "";
+    good = written_order.size() >= 3;
+    for (int i = 0; i < 3 && i < written_order.size(); i++) begin
+      seen = {seen, $sformatf(" %0d", seg_key[written_order[i]] % 1024)};
+      if (seg_key[written_order[i]] % 1024 != expected[i]) good = 1'b0;
+    end
+    if (!good) begin
+      fail($sformatf("segments first written in the order%s at %0d credits, expected %0d %0d %0d", seen, credits,
+                     expected[0], expected[1], expected[2]));
+    end
+    $display("INFO %0d credits: segments first written in the order%s", credits, seen);
+    open_burst = 1;
+    wait_case_done();
+    end_checks(32'h0);
+  endtask
 
   // WORKLOAD
   task automatic run_workload();
