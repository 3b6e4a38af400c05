diff --git a/tb/gate_probe.sv b/tb/gate_probe.sv
new file mode 100644
index 0000000..e3436f7
--- /dev/null
+++ b/tb/gate_probe.sv
@@ -0,0 +1,57 @@
+// Watch on the lanes' clock gate of revision 2, bound into ilf_back for a simulator run outside the sign-off bench.
+module gate_probe (
+  input logic       clk,
+  input logic       rst,
+  input logic       pass_enable,
+  input logic       lane_enable,
+  input logic [1:0] set_valid,
+  input logic [1:0] set_alf_on,
+  input logic       chroma_busy,
+  input logic       next_set,
+  input logic       luma_filtering
+);
+  int unsigned pass_open = 0;
+  int unsigned lane_closed = 0;
+  int unsigned off_in_lanes = 0;
+  int unsigned off_closed = 0;
+  int unsigned on_in_lanes = 0;
+  int unsigned violations = 0;
+  logic on_live;
+  logic off_live;
+
+  assign on_live  = (|(set_valid & set_alf_on)) || (chroma_busy && set_alf_on[!next_set]) || luma_filtering;
+  assign off_live = (|(set_valid & ~set_alf_on)) || (chroma_busy && !set_alf_on[!next_set]);
+
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      if (pass_enable) pass_open++;
+      if (pass_enable && !lane_enable) lane_closed++;
+      if (off_live && !on_live) off_in_lanes++;
+      if (off_live && !on_live && !lane_enable) off_closed++;
+      if (on_live) on_in_lanes++;
+      if (on_live && !lane_enable) begin
+        if (violations == 0) $display("PROBE first closed cycle with ALF-on work in the back end at %0t", $time);
+        violations++;
+      end
+    end
+  end
+
+  final begin
+    $display("PROBE pass gate open %0d cycles, lanes' gate closed with the pass gate open %0d cycles", pass_open, lane_closed);
+    $display("PROBE ALF-off segments alone in the back end %0d cycles, lanes' gate closed in %0d of them", off_in_lanes, off_closed);
+    $display("PROBE ALF-on segment or filtered block in the back end %0d cycles, lanes' gate closed in %0d of them", on_in_lanes, violations);
+    if (violations != 0) $error("the lanes' gate closed with an ALF-on segment in the back end");
+  end
+endmodule
+
+bind ilf_back gate_probe u_gate_probe (
+  .clk            (clk),
+  .rst            (rst),
+  .pass_enable    (pass_enable),
+  .lane_enable    (lane_enable),
+  .set_valid      (set_valid),
+  .set_alf_on     (set_alf_on),
+  .chroma_busy    (chroma_busy),
+  .next_set       (next_set),
+  .luma_filtering (luma_filtering)
+);
diff --git a/tb/sorapiss_ilf_tb.sv b/tb/sorapiss_ilf_tb.sv
index 1d4b537..c5435e3 100644
--- a/tb/sorapiss_ilf_tb.sv
+++ b/tb/sorapiss_ilf_tb.sv
@@ -64,6 +64,8 @@ module sorapiss_ilf_tb;
   string       test_name = "smoke";
   string       case_name = "";
   string       case_dir = "";
+  string       alf_gate_mode = "";                           // +alf_gate: set, or switch in twopics
+  logic [31:0] ctrl_gate = 32'h0;                            // CTRL.ALF_GATE in every CTRL write
   int unsigned seed = 1;
   int unsigned burst_size = 3;
   int unsigned max_cycles = 150000;
@@ -1067,6 +1069,7 @@ module sorapiss_ilf_tb;
         for (int k = 0; k < LINKS; k++) newly_enabled[k] = data[k] && !link_enabled[k];
         enable_links(data[7:0]);
       end
+      if (addr == CTRL) data = data | ctrl_gate;
       reg_write(addr, data);
       if (addr == LINK_EN) begin
         for (int k = 0; k < LINKS; k++) begin
@@ -1320,7 +1323,7 @@ module sorapiss_ilf_tb;
     int unsigned quiet_start;
     int unsigned hold_start;
     wait (aw_count > 0);
-    reg_write(CTRL, 32'h0);
+    reg_write(CTRL, ctrl_gate);
     hold_start = cycle;
     wait (cycle - last_w_cycle > 300 || cycle - hold_start > 6000);
     if (cycle - last_w_cycle <= 300) fail("writes go on 6000 cycles after CTRL.RUN was cleared");
@@ -1331,7 +1334,81 @@ module sorapiss_ilf_tb;
     end
     $display("INFO RUN cleared for %0d cycles, %0d of %0d samples written meanwhile", cycle - hold_start,
              written_pairs, expect_pairs);
+    reg_write(CTRL, ctrl_gate | 32'h1);
+  endtask
+
+  // ALF_GATE SWITCHED
+  // CTRL.ALF_GATE is set from the start, cleared and set again while the ALF-on picture is in the
+  // lanes, written again when it ends, and then toggled every 400 cycles while the ALF-off picture
+  // is in the lanes. The output must match the case as with the bit left alone.
+  task automatic run_alf_switch();
+    logic [31:0] data;
+    int unsigned written;
+    int unsigned toggles;
+    logic        gate_on;
+    play_regs();
+    arm_links(10);
+
+    // ALF-ON PICTURE IN THE LANES
+    wait (written_pairs > 0);
     reg_write(CTRL, 32'h1);
+    repeat (300) @(posedge clk_core);
+    reg_write(CTRL, 32'h101);
+    reg_read(PIC_DONE, data);
+    if (data[15:0] != 0) fail("the first picture ended before ALF_GATE was written back");
+
+    // PICTURE BOUNDARY
+    do begin
+      repeat (16) @(posedge clk_core);
+      reg_read(PIC_DONE, data);
+    end while (data[15:0] == 0);
+    reg_write(CTRL, 32'h1);
+    reg_write(CTRL, 32'h101);
+
+    // ALF-OFF PICTURE IN THE LANES
+    toggles = 0;
+    gate_on = 1'b1;
+    forever begin
+      written = written_pairs;
+      repeat (400) @(posedge clk_core);
+      reg_read(PIC_DONE, data);
+      if (data[15:0] >= 2) break;
+      gate_on = !gate_on;
+      reg_write(CTRL, {23'd0, gate_on, 8'h01});
+      if (written_pairs > written) toggles++;
+    end
+    if (toggles < 2) fail($sformatf("ALF_GATE changed %0d times with the ALF-off picture writing, expected 2 or more", toggles));
+    $display("INFO ALF_GATE changed %0d times with the ALF-off picture writing", toggles);
+    wait_case_done();
+  endtask
+
+  // PICTURES IN FLIGHT
+  // The first luma write of the second picture must follow the last of the first picture within 40
+  // cycles, far less than a segment takes from the back end's input to its output. The first segment
+  // of the second picture was then in the back end with the last one of the first, one of them
+  // ALF-on and the other ALF-off, with no gap between them.
+  int unsigned tag_first_w [2] = '{0, 0};
+  int unsigned tag_last_w [2] = '{0, 0};
+
+  always @(posedge clk_core) begin
+    if (write_valid && !finishing && writes_judged && write_strb != 32'd0) begin
+      for (int t = 0; t < 2; t++) begin
+        if (write_addr >= luma_low[t] && write_addr < luma_high[t]) begin
+          if (tag_first_w[t] == 0) tag_first_w[t] = write_w_cycle;
+          tag_last_w[t] = write_w_cycle;
+        end
+      end
+    end
+  end
+
+  task automatic pictures_overlap();
+    if (tag_first_w[1] == 0 || tag_first_w[1] > tag_last_w[0] + 40) begin
+      fail($sformatf("the second picture's luma started at cycle %0d, the first picture's ended at %0d",
+                     tag_first_w[1], tag_last_w[0]));
+    end else begin
+      $display("INFO the second picture's luma started %0d cycles after the first picture's ended",
+               tag_first_w[1] - tag_last_w[0]);
+    end
   endtask
 
   // BACK-PRESSURE
@@ -1712,7 +1789,7 @@ module sorapiss_ilf_tb;
     end
     open_burst = 0;
     play_regs();
-    reg_write(CTRL, 32'h0);
+    reg_write(CTRL, ctrl_gate);
     arm_links(0);
 
     // SEGMENT 5 COMPLETE BEFORE SEGMENT 4
@@ -1725,7 +1802,7 @@ module sorapiss_ilf_tb;
     // OLDER SEGMENT FIRST
     order_addr = '0;
     order_watch = 1'b1;
-    reg_write(CTRL, 32'h1);
+    reg_write(CTRL, ctrl_gate | 32'h1);
     start = cycle;
     wait (!order_watch || cycle - start > 5000);
     stride = shadow[STRIDE][19:5] * 32;
@@ -2588,7 +2665,7 @@ module sorapiss_ilf_tb;
   function automatic logic [31:0] register_mask(input logic [15:0] addr);
     case (addr)
       SCRATCH: return 32'hFFFF_FFFF;
-      CTRL: return 32'h1;
+      CTRL: return 32'h101;
       CREDIT_INIT: return 32'hF;
       PIC_SIZE: return 32'h007F_007F;
       TILES: return 32'h77;
@@ -2980,6 +3057,8 @@ module sorapiss_ilf_tb;
     if (test_name == "skew") max_cycles = 200000;
     void'($value$plusargs("max_cycles=%d", max_cycles));
     void'($value$plusargs("error_limit=%d", error_limit));
+    void'($value$plusargs("alf_gate=%s", alf_gate_mode));
+    if (alf_gate_mode != "") ctrl_gate = 32'h100;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.7407;
     if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) reg_period_ns = 4.0;
@@ -2997,6 +3076,10 @@ module sorapiss_ilf_tb;
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
+    if (!(alf_gate_mode inside {"", "set", "switch"}) || (alf_gate_mode == "switch" && test_name != "twopics")) begin
+      fail($sformatf("+alf_gate=%s does not apply to test %s", alf_gate_mode, test_name));
+      finish_run();
+    end
     ready = 1'b1;
   end
 
@@ -3009,8 +3092,10 @@ module sorapiss_ilf_tb;
       w_ready_percent = 90;
       b_delay_max = 12;
       if (test_name == "smoke") run_headers_together();
+      else if (alf_gate_mode == "switch") run_alf_switch();
       else run_case(10);
       end_checks(32'h0);
+      if (pictures == 2) pictures_overlap();
       if (test_name == "horiz") bank_latency();
       if (test_name == "aps") slow_w_pass();
       if (test_name == "smoke") geometry_pass();
@@ -3029,6 +3114,7 @@ module sorapiss_ilf_tb;
       run_pause();
       wait_case_done();
       end_checks(32'h0);
+      if (pictures == 2) pictures_overlap();
       finish_run();
     end
   end
@@ -3061,24 +3147,29 @@ module sorapiss_ilf_tb;
   // POWER WINDOWS
   // The run stops at the end of the window, so the VCD holds that window alone. The idle window
   // starts 50 cycles into the gap after burst 0, and the busy one 500 cycles after the first write
-  // of burst 1, when every lane is in use.
+  // of burst 1, when every lane is in use. The ALF-off window of the twopics run starts 300 cycles
+  // after the first luma write of its second picture, which is ALF-off, when the first picture has
+  // left the back end.
   initial begin
     string       window;
     string       vcd_file;
     int unsigned length;
     int unsigned first;
     wait (ready);
-    if (test_name == "workload" && $value$plusargs("power_window=%s", window)) begin
+    if (test_name inside {"workload", "twopics"} && $value$plusargs("power_window=%s", window)) begin
       if (!$value$plusargs("power_cycles=%d", length)) length = 300;
       if (!$value$plusargs("power_vcd=%s", vcd_file)) vcd_file = {window, ".vcd"};
-      if (window == "idle") begin
+      if (window == "idle" && test_name == "workload") begin
         wait (gap_start_cycle != 0);
         repeat (50) @(posedge clk_core);
-      end else if (window == "burst") begin
+      end else if (window == "burst" && test_name == "workload") begin
         wait (burst_seen[1]);
         repeat (500) @(posedge clk_core);
+      end else if (window == "alf_off" && test_name == "twopics") begin
+        wait (tag_first_w[1] != 0);
+        repeat (300) @(posedge clk_core);
       end else begin
-        $fatal(1, "unknown power window %s", window);
+        $fatal(1, "unknown power window %s for test %s", window, test_name);
       end
       first = cycle;
       $dumpfile(vcd_file);
