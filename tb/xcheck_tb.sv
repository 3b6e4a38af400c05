// Power-up check that no handshake output of the stitcher is unknown once its resets have been applied.
`timescale 1ns/1fs

module xcheck_tb;

  // CLOCKS
  localparam real CORE_PERIOD = 0.7407;                    // ns
  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE = 1.3;                         // clk_reg is asynchronous to clk_core

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  int core_edges = 0;
  int reg_edges = 0;

  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge clk_reg) reg_edges <= reg_edges + 1;

  // RESET LENGTHS
  // Minimum lengths in cycles of clk_core and of clk_reg. Every reset is held two cycles
  // of each clock longer.
  localparam int CORE_MIN_CORE = 64;
  localparam int CORE_MIN_REG = 6;
  localparam int REG_MIN_CORE = 8;
  localparam int REG_MIN_REG = 6;
  localparam int FABRIC_MIN_CORE = 8;
  localparam int FABRIC_MIN_REG = 6;
  localparam int MARGIN = 2;

  localparam int CHECK_CYCLES = 400;                       // clk_core cycles after the last release

  // DEVICE
  logic          rst_core_n;
  logic          rst_reg_n;
  logic          rst_fabric_n;
  logic          ing0_valid = 1'b0;
  logic          ing1_valid = 1'b0;
  logic          ing2_valid = 1'b0;
  logic          ing3_valid = 1'b0;
  logic          ing4_valid = 1'b0;
  logic          ing5_valid = 1'b0;
  logic          ing6_valid = 1'b0;
  logic          ing7_valid = 1'b0;
  logic [127:0]  ing0_data = '0;
  logic [127:0]  ing1_data = '0;
  logic [127:0]  ing2_data = '0;
  logic [127:0]  ing3_data = '0;
  logic [127:0]  ing4_data = '0;
  logic [127:0]  ing5_data = '0;
  logic [127:0]  ing6_data = '0;
  logic [127:0]  ing7_data = '0;
  logic          ing0_credit;
  logic          ing1_credit;
  logic          ing2_credit;
  logic          ing3_credit;
  logic          ing4_credit;
  logic          ing5_credit;
  logic          ing6_credit;
  logic          ing7_credit;
  logic          axi_awvalid;
  logic          axi_awready = 1'b1;
  logic [39:0]   axi_awaddr;
  logic [3:0]    axi_awid;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic [3:0]    axi_awcache;
  logic [2:0]    axi_awprot;
  logic          axi_wvalid;
  logic          axi_wready = 1'b1;
  logic [255:0]  axi_wdata;
  logic [31:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid = 1'b0;
  logic          axi_bready;
  logic [3:0]    axi_bid = '0;
  logic [1:0]    axi_bresp = '0;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [39:0]   scan_in = '0;
  logic [39:0]   scan_out;

  sorapiss_ilf dut (.*);

  // RESETS
  // +skip_reset=core, reg or fabric holds that reset high from time 0. Only a missing
  // rst_fabric_n leaves an output unknown, because rst_fabric_n also resets the core domain
  // and the register end flushes itself while reg_req is low.
  string skip_reset = "";

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    if (skip_reset != "" && skip_reset != "core" && skip_reset != "reg" && skip_reset != "fabric")
      $fatal(1, "xcheck: unknown reset '%s' in +skip_reset", skip_reset);

    rst_core_n = skip_reset == "core";
    rst_reg_n = skip_reset == "reg";
    rst_fabric_n = skip_reset == "fabric";

    fork
      begin
        wait (core_edges >= CORE_MIN_CORE + MARGIN && reg_edges >= CORE_MIN_REG + MARGIN);
        @(negedge clk_core) rst_core_n = 1'b1;
      end
      begin
        wait (core_edges >= REG_MIN_CORE + MARGIN && reg_edges >= REG_MIN_REG + MARGIN);
        @(negedge clk_reg) rst_reg_n = 1'b1;
      end
      begin
        wait (core_edges >= FABRIC_MIN_CORE + MARGIN && reg_edges >= FABRIC_MIN_REG + MARGIN);
        @(negedge clk_core) rst_fabric_n = 1'b1;
      end
    join
  end

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 14;

  const string names [OUTPUTS] = '{
    "ing0_credit", "ing1_credit", "ing2_credit", "ing3_credit",
    "ing4_credit", "ing5_credit", "ing6_credit", "ing7_credit",
    "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "reg_ack", "reg_rdata"
  };

  // reg_rdata only counts while reg_ack is high, so it is seen as known otherwise.
  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    logic [OUTPUTS-1:0] unknown;
    unknown[0] = $isunknown(ing0_credit);
    unknown[1] = $isunknown(ing1_credit);
    unknown[2] = $isunknown(ing2_credit);
    unknown[3] = $isunknown(ing3_credit);
    unknown[4] = $isunknown(ing4_credit);
    unknown[5] = $isunknown(ing5_credit);
    unknown[6] = $isunknown(ing6_credit);
    unknown[7] = $isunknown(ing7_credit);
    unknown[8] = $isunknown(axi_awvalid);
    unknown[9] = $isunknown(axi_wvalid);
    unknown[10] = $isunknown(axi_wlast);
    unknown[11] = $isunknown(axi_bready);
    unknown[12] = $isunknown(reg_ack);
    unknown[13] = reg_ack !== 1'b0 && $isunknown(reg_rdata);
    return unknown;
  endfunction

  // CHECKS
  // Outputs are sampled at every falling clk_core edge. Cycle n is the one after the nth
  // rising edge from time 0. Checking starts once every reset has been held for its
  // minimum length, before the releases, and runs to CHECK_CYCLES after the last one.
  int check_from = -1;
  int released_at = -1;
  int errors = 0;
  int known_from [OUTPUTS];
  int first_unknown [OUTPUTS];

  initial begin
    foreach (known_from[i]) begin
      known_from[i] = 0;
      first_unknown[i] = -1;
    end
  end

  always @(negedge clk_core) begin
    logic [OUTPUTS-1:0] unknown;
    unknown = unknown_outputs();

    foreach (names[i]) if (unknown[i]) known_from[i] = core_edges + 1;

    if (check_from < 0 && core_edges >= CORE_MIN_CORE && core_edges >= REG_MIN_CORE && core_edges >= FABRIC_MIN_CORE
        && reg_edges >= CORE_MIN_REG && reg_edges >= REG_MIN_REG && reg_edges >= FABRIC_MIN_REG)
      check_from = core_edges;
    if (released_at < 0 && rst_core_n === 1'b1 && rst_reg_n === 1'b1 && rst_fabric_n === 1'b1)
      released_at = core_edges;

    if (check_from >= 0) begin
      foreach (names[i]) begin
        if (unknown[i]) begin
          errors++;
          if (first_unknown[i] < 0) begin
            first_unknown[i] = core_edges;
            $error("xcheck: %s is unknown in clk_core cycle %0d (%s)", names[i], core_edges,
                   released_at < 0 ? "in reset" : "after reset");
          end
        end
      end
    end
  end

  // RESULT
  initial begin
    wait (released_at >= 0);
    repeat (CHECK_CYCLES) @(negedge clk_core);
    #(CORE_PERIOD / 4.0);

    $display("xcheck: resets released by clk_core cycle %0d, checked from cycle %0d to %0d", released_at,
             check_from, core_edges);
    foreach (names[i]) begin
      if (first_unknown[i] >= 0)
        $display("xcheck:   %s first unknown in cycle %0d", names[i], first_unknown[i]);
      else
        $display("xcheck:   %s known from cycle %0d", names[i], known_from[i]);
    end

    if (errors > 0)
      $fatal(1, "xcheck FAIL: %0d unknown samples of the control outputs", errors);
    $display("xcheck PASS: no control output unknown in %0d clk_core cycles", core_edges - check_from + 1);
    $finish;
  end

  // The releases wait on both clocks, so a stopped clock ends the run here.
  initial begin
    #(2000.0);
    $fatal(1, "xcheck FAIL: timeout");
  end

endmodule
