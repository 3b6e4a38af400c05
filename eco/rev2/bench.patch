diff --git a/tb/gate_probe.sv b/tb/gate_probe.sv
new file mode 100644
index 0000000..a16c5b6
--- /dev/null
+++ b/tb/gate_probe.sv
@@ -0,0 +1,54 @@
+// Watch on the filter clock gate of revision 2, bound into ilf_back for a simulator run outside the sign-off bench.
+module gate_probe (
+  input logic       clk,
+  input logic       rst,
+  input logic       alf_gate,
+  input logic       lane_enable,
+  input logic       filter_enable,
+  input logic [1:0] set_valid,
+  input logic [1:0] set_alf_on,
+  input logic       chroma_busy,
+  input logic       next_set
+);
+  int unsigned lane_open = 0;
+  int unsigned filter_closed = 0;
+  int unsigned off_in_lanes = 0;
+  int unsigned off_closed = 0;
+  int unsigned on_in_lanes = 0;
+  int unsigned violations = 0;
+  logic on_live;
+  logic off_live;
+
+  assign on_live  = (|(set_valid & set_alf_on)) || (chroma_busy && set_alf_on[!next_set]);
+  assign off_live = (|(set_valid & ~set_alf_on)) || (chroma_busy && !set_alf_on[!next_set]);
+
+  always_ff @(posedge clk) begin
+    if (!rst) begin
+      if (lane_enable) lane_open++;
+      if (lane_enable && !filter_enable) filter_closed++;
+      if (off_live && !on_live) off_in_lanes++;
+      if (off_live && !on_live && !filter_enable) off_closed++;
+      if (on_live) on_in_lanes++;
+      if (on_live && !filter_enable) violations++;
+    end
+  end
+
+  final begin
+    $display("PROBE lane gate open %0d cycles, filter gate closed with the lane gate open %0d cycles", lane_open, filter_closed);
+    $display("PROBE ALF-off segments alone in the back end %0d cycles, filter gate closed in %0d of them", off_in_lanes, off_closed);
+    $display("PROBE ALF-on segment in the back end %0d cycles, filter gate closed in %0d of them", on_in_lanes, violations);
+    if (violations != 0) $error("the filter gate closed with an ALF-on segment in the back end");
+  end
+endmodule
+
+bind ilf_back gate_probe u_gate_probe (
+  .clk           (clk),
+  .rst           (rst),
+  .alf_gate      (alf_gate),
+  .lane_enable   (lane_enable),
+  .filter_enable (filter_enable),
+  .set_valid     (set_valid),
+  .set_alf_on    (set_alf_on),
+  .chroma_busy   (chroma_busy),
+  .next_set      (next_set)
+);
diff --git a/tb/sorapiss_ilf_tb.sv b/tb/sorapiss_ilf_tb.sv
index 9f9bf44..864a207 100644
--- a/tb/sorapiss_ilf_tb.sv
+++ b/tb/sorapiss_ilf_tb.sv
@@ -63,6 +63,8 @@ module sorapiss_ilf_tb;
   string       test_name = "smoke";
   string       case_name = "";
   string       case_dir = "";
+  string       alf_gate_mode = "";                           // +alf_gate: set, or switch in twopics
+  logic [31:0] ctrl_gate = 32'h0;                            // CTRL.ALF_GATE in every CTRL write
   int unsigned seed = 1;
   int unsigned burst_size = 3;
   int unsigned max_cycles = 150000;
@@ -914,6 +916,7 @@ module sorapiss_ilf_tb;
         for (int k = 0; k < LINKS; k++) newly_enabled[k] = data[k] && !link_enabled[k];
         enable_links(data[7:0]);
       end
+      if (addr == CTRL) data = data | ctrl_gate;
       reg_write(addr, data);
       if (addr == LINK_EN) begin
         for (int k = 0; k < LINKS; k++) begin
@@ -1068,7 +1071,7 @@ module sorapiss_ilf_tb;
     int unsigned quiet_start;
     int unsigned hold_start;
     wait (aw_count > 0);
-    reg_write(CTRL, 32'h0);
+    reg_write(CTRL, ctrl_gate);
     hold_start = cycle;
     wait (cycle - last_w_cycle > 300 || cycle - hold_start > 6000);
     if (cycle - last_w_cycle <= 300) fail("writes go on 6000 cycles after CTRL.RUN was cleared");
@@ -1079,7 +1082,52 @@ module sorapiss_ilf_tb;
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
+    reg_write(CTRL, 32'h1);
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
     reg_write(CTRL, 32'h1);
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
   endtask
 
   // BACK-PRESSURE
@@ -1363,7 +1411,7 @@ module sorapiss_ilf_tb;
     end
     open_burst = 0;
     play_regs();
-    reg_write(CTRL, 32'h0);
+    reg_write(CTRL, ctrl_gate);
     arm_links(0);
 
     // SEGMENT 5 COMPLETE BEFORE SEGMENT 4
@@ -1376,7 +1424,7 @@ module sorapiss_ilf_tb;
     // OLDER SEGMENT FIRST
     order_addr = '0;
     order_watch = 1'b1;
-    reg_write(CTRL, 32'h1);
+    reg_write(CTRL, ctrl_gate | 32'h1);
     start = cycle;
     wait (!order_watch || cycle - start > 5000);
     stride = shadow[STRIDE][19:5] * 32;
@@ -1727,7 +1775,7 @@ module sorapiss_ilf_tb;
   function automatic logic [31:0] register_mask(input logic [15:0] addr);
     case (addr)
       SCRATCH: return 32'hFFFF_FFFF;
-      CTRL: return 32'h1;
+      CTRL: return 32'h101;
       CREDIT_INIT: return 32'hF;
       PIC_SIZE: return 32'h007F_007F;
       TILES: return 32'h77;
@@ -2074,6 +2122,8 @@ module sorapiss_ilf_tb;
     void'($value$plusargs("burst=%d", burst_size));
     void'($value$plusargs("max_cycles=%d", max_cycles));
     void'($value$plusargs("error_limit=%d", error_limit));
+    void'($value$plusargs("alf_gate=%s", alf_gate_mode));
+    if (alf_gate_mode != "") ctrl_gate = 32'h100;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.7407;
     if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) reg_period_ns = 4.0;
@@ -2091,6 +2141,10 @@ module sorapiss_ilf_tb;
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
+    if (!(alf_gate_mode inside {"", "set", "switch"}) || (alf_gate_mode == "switch" && test_name != "twopics")) begin
+      fail($sformatf("+alf_gate=%s does not apply to test %s", alf_gate_mode, test_name));
+      finish_run();
+    end
     ready = 1'b1;
   end
 
@@ -2103,6 +2157,7 @@ module sorapiss_ilf_tb;
       w_ready_percent = 90;
       b_delay_max = 12;
       if (test_name == "smoke") run_headers_together();
+      else if (alf_gate_mode == "switch") run_alf_switch();
       else run_case(10);
       end_checks(32'h0);
       finish_run();
