// Self-checking top-level testbench of the loop-filter stitcher.
`timescale 1ns/1ps

module sorapiss_ilf_tb;

  // SIZES
  localparam int unsigned LINKS = 8;
  localparam int unsigned PACKET_WORDS = 259;
  localparam int unsigned LINK_WORDS = 32768;              // per link
  localparam int unsigned MAX_PACKETS = LINK_WORDS / PACKET_WORDS + 1;
  localparam int unsigned EXPECT_LINES = 262144;
  localparam int unsigned REG_LINES = 8192;
  localparam int unsigned MAX_SEGMENTS = 2048;
  localparam int unsigned MAX_BURSTS = 256;
  localparam int unsigned REG_TIMEOUT = 1000;              // clk_reg cycles
  localparam int unsigned PROGRESS_LIMIT = 10000;          // clk_core cycles without any transfer

  // REGISTER MAP
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] RST_STATUS = 16'h0004;
  localparam logic [15:0] SCRATCH = 16'h0008;
  localparam logic [15:0] CTRL = 16'h0100;
  localparam logic [15:0] LINK_EN = 16'h0104;
  localparam logic [15:0] CREDIT_INIT = 16'h0108;
  localparam logic [15:0] PIC_SIZE = 16'h010C;
  localparam logic [15:0] TILES = 16'h0110;
  localparam logic [15:0] STRIDE = 16'h0160;
  localparam logic [15:0] Y_BASE0 = 16'h0170;
  localparam logic [15:0] C_BASE0 = 16'h0178;
  localparam logic [15:0] PIC_CTRL0 = 16'h0190;
  localparam logic [15:0] COEF_STATE = 16'h01A0;
  localparam logic [15:0] COEF_ADDR = 16'h01B0;
  localparam logic [15:0] COEF_DATA0 = 16'h01B4;
  localparam logic [15:0] COEF_DATA1 = 16'h01B8;
  localparam logic [15:0] COEF_DATA2 = 16'h01BC;
  localparam logic [15:0] COEF_DATA3 = 16'h01C0;
  localparam logic [15:0] STATUS = 16'h01D0;
  localparam logic [15:0] ERR = 16'h01D4;
  localparam logic [15:0] PIC_DONE = 16'h01E0;
  localparam logic [31:0] ID_VALUE = 32'h1F5A0001;
  localparam logic [31:0] ERR_COEF_REFUSED = 32'h100;
  localparam logic [31:0] ERR_AXI = 32'h200;

  // CLOCKS
  real  core_period_ns = 0.7407;
  real  reg_period_ns = 4.0;
  real  reg_phase_ns = 0.0;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  // RESETS
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic rst_fabric_n = 1'b1;
  real  core_min_ns;
  real  reg_min_ns;
  real  fabric_min_ns;
  logic judge_core = 1'b0;                                   // outputs are checked from here on
  logic judge_reg = 1'b0;
  logic port_hold [LINKS];                                   // export port kept in reset after the core domain
  logic port_rst_n [LINKS];

  // RUN CONTROL
  string       test_name = "smoke";
  string       case_name = "";
  string       case_dir = "";
  int unsigned seed = 1;
  int unsigned burst_size = 3;
  int unsigned max_cycles = 150000;
  int unsigned error_limit = 40;                             // the run stops after this many errors
  int unsigned cycle = 0;
  int unsigned run_start_cycle = 0;
  int unsigned errors = 0;
  string       first_error = "";
  logic        finishing = 1'b0;
  logic        ready = 1'b0;                                 // case loaded and power-up reset done
  logic [63:0] random_state = 64'h1;

  // CASE DATA
  logic [31:0]  case_counts [0:8];
  logic [127:0] link_words [0:LINKS*LINK_WORDS-1];
  logic [55:0]  expect_lines [0:EXPECT_LINES-1];
  logic [47:0]  reg_lines [0:REG_LINES-1];
  int unsigned  reg_count = 0;
  int unsigned  expect_pairs = 0;
  bit   [31:0]  expect_map [bit [38:0]];                     // value in 15:0, writes seen in 31:16
  int unsigned  pictures = 0;
  int unsigned  segments = 0;
  int unsigned  max_writes = 2;                              // per sample, a corner is written twice

  // SEGMENT TABLE
  int unsigned  packet_segment [LINKS][MAX_PACKETS];
  int unsigned  packet_burst [LINKS][MAX_PACKETS];
  int unsigned  burst_end_index [LINKS][MAX_BURSTS];
  int unsigned  seg_key [MAX_SEGMENTS];
  int unsigned  seg_burst [MAX_SEGMENTS];
  int           seg_predecessor [MAX_SEGMENTS];
  int unsigned  seg_sides [MAX_SEGMENTS];
  int unsigned  seg_done_cycle [MAX_SEGMENTS];
  int unsigned  seg_side_cycle [MAX_SEGMENTS][2];
  int unsigned  bursts = 1;
  int           seg_by_key [int unsigned];
  int           seg_by_place [int unsigned];
  int unsigned  seg_place [MAX_SEGMENTS];

  // LINKS
  logic         link_valid [LINKS];
  logic [127:0] link_data [LINKS];
  logic         link_credit [LINKS];
  int unsigned  link_index [LINKS];
  int unsigned  link_count [LINKS];
  int unsigned  link_credits [LINKS];
  int unsigned  link_limit [LINKS];
  int unsigned  link_gap [LINKS];
  int unsigned  link_errors [LINKS];
  int unsigned  link_start [LINKS];
  logic         link_armed [LINKS];
  logic         link_stalled [LINKS];
  logic         link_force [LINKS];
  logic         link_overdraw [LINKS];
  logic         link_junk [LINKS];
  logic         link_enabled [LINKS];
  int unsigned  link_idle [LINKS];
  int unsigned  open_burst = 32'hFFFF_FFFF;

  // AXI
  logic         axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_wlast, axi_bvalid, axi_bready;
  logic [39:0]  axi_awaddr;
  logic [3:0]   axi_awid, axi_awcache, axi_bid;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize, axi_awprot;
  logic [1:0]   axi_awburst, axi_bresp;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  int unsigned  aw_ready_percent = 100;
  int unsigned  w_ready_percent = 100;
  logic         w_stall = 1'b0;
  int unsigned  b_delay_max = 4;
  logic         b_hold = 1'b0;
  int unsigned  slverr_first = 0;
  int unsigned  slverr_last = 0;
  logic         write_valid;
  logic [39:0]  write_addr;
  logic [255:0] write_data;
  logic [31:0]  write_strb;
  int unsigned  write_w_cycle;
  int unsigned  aw_count, w_count, b_count, outstanding, fabric_errors;
  logic         drain_busy;
  int unsigned  written_pairs = 0;
  logic         writes_judged = 1'b1;
  int unsigned  last_w_cycle = 0;
  int unsigned  slverr_cycles [$];

  // REGISTER PORT
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_busy = 1'b0;
  int unsigned  reg_raise_cycle = 0;
  int unsigned  reg_ack_cycle = 0;
  real          reg_ack_time = 0.0;
  logic [31:0]  shadow [bit [15:0]];                         // core-domain values written by the case
  logic [31:0]  credit_init_value = 32'd8;
  int unsigned  credit_override = 0;
  logic         replay_coefficients = 1'b1;   // the copies keep their words across a core reset
  logic         reg_tag = 1'b0;               // tag whose bases, PIC_CTRL and copy the case writes

  // FIGURES
  int unsigned  burst_now = 0;
  int unsigned  gap_start_cycle = 0;
  int unsigned  burst_first_w [MAX_BURSTS];
  int unsigned  burst_last_w [MAX_BURSTS];
  int unsigned  burst_luma [MAX_BURSTS];
  int unsigned  luma_beat_burst [$];                        // every W beat with luma: burst, cycle, luma samples so far
  int unsigned  luma_beat_cycle [$];
  int unsigned  luma_beat_total [$];
  logic         burst_seen [MAX_BURSTS];
  logic [39:0]  luma_low [2];
  logic [39:0]  luma_high [2];
  int unsigned  last_progress = 0;

  logic         scan_mode = 1'b0;
  logic [39:0]  scan_out;

  // DUT
  sorapiss_ilf dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .rst_fabric_n  (rst_fabric_n),
    .ing0_valid    (link_valid[0]),
    .ing0_data     (link_data[0]),
    .ing0_credit   (link_credit[0]),
    .ing1_valid    (link_valid[1]),
    .ing1_data     (link_data[1]),
    .ing1_credit   (link_credit[1]),
    .ing2_valid    (link_valid[2]),
    .ing2_data     (link_data[2]),
    .ing2_credit   (link_credit[2]),
    .ing3_valid    (link_valid[3]),
    .ing3_data     (link_data[3]),
    .ing3_credit   (link_credit[3]),
    .ing4_valid    (link_valid[4]),
    .ing4_data     (link_data[4]),
    .ing4_credit   (link_credit[4]),
    .ing5_valid    (link_valid[5]),
    .ing5_data     (link_data[5]),
    .ing5_credit   (link_credit[5]),
    .ing6_valid    (link_valid[6]),
    .ing6_data     (link_data[6]),
    .ing6_credit   (link_credit[6]),
    .ing7_valid    (link_valid[7]),
    .ing7_data     (link_data[7]),
    .ing7_credit   (link_credit[7]),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awid      (axi_awid),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  // CORE MODELS
  for (genvar k = 0; k < LINKS; k++) begin : core
    logic hold;

    assign port_rst_n[k] = rst_core_n && rst_fabric_n && !port_hold[k];

    always_comb begin
      hold = !link_armed[k] || link_stalled[k] || cycle < link_start[k];
      if (link_index[k] % PACKET_WORDS == 0 && link_index[k] / PACKET_WORDS < MAX_PACKETS &&
          link_index[k] < link_count[k] && packet_burst[k][link_index[k] / PACKET_WORDS] > open_burst) begin
        hold = 1'b1;
      end
    end

    ilf_link_bfm bfm (
      .clk          (clk_core),
      .port_rst_n   (port_rst_n[k]),
      .seed         ({32'(seed), 32'(k + 1)} * 64'h9E3779B97F4A7C15),
      .credit       (link_credit[k]),
      .valid        (link_valid[k]),
      .data         (link_data[k]),
      .index        (link_index[k]),
      .word         (link_words[k * LINK_WORDS + (link_index[k] % LINK_WORDS)]),
      .count        (link_count[k]),
      .hold         (hold),
      .force_send   (link_force[k]),
      .overdraw     (link_overdraw[k]),
      .gap_percent  (link_gap[k]),
      .credit_limit (link_limit[k]),
      .credits      (link_credits[k]),
      .junk         (link_junk[k]),
      .errors       (link_errors[k])
    );
  end

  // AXI FABRIC
  ilf_axi_bfm fabric (
    .clk              (clk_core),
    .rst_core_n       (rst_core_n),
    .rst_fabric_n     (rst_fabric_n),
    .judge            (judge_core),
    .cycle            (cycle),
    .seed             ({32'(seed), 32'hA5A5_0001} * 64'hD6E8FEB86659FD93),
    .aw_ready_percent (aw_ready_percent),
    .w_ready_percent  (w_ready_percent),
    .w_stall          (w_stall),
    .b_delay_max      (b_delay_max),
    .b_hold           (b_hold),
    .slverr_first     (slverr_first),
    .slverr_last      (slverr_last),
    .summarize        (finishing),
    .awvalid          (axi_awvalid),
    .awready          (axi_awready),
    .awaddr           (axi_awaddr),
    .awid             (axi_awid),
    .awlen            (axi_awlen),
    .awsize           (axi_awsize),
    .awburst          (axi_awburst),
    .awcache          (axi_awcache),
    .awprot           (axi_awprot),
    .wvalid           (axi_wvalid),
    .wready           (axi_wready),
    .wdata            (axi_wdata),
    .wstrb            (axi_wstrb),
    .wlast            (axi_wlast),
    .bvalid           (axi_bvalid),
    .bready           (axi_bready),
    .bid              (axi_bid),
    .bresp            (axi_bresp),
    .write_valid      (write_valid),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_strb       (write_strb),
    .write_w_cycle    (write_w_cycle),
    .aw_count         (aw_count),
    .w_count          (w_count),
    .b_count          (b_count),
    .outstanding      (outstanding),
    .drain_busy       (drain_busy),
    .errors           (fabric_errors)
  );

  // ERRORS AND END OF RUN
  function automatic int unsigned total_errors();
    int unsigned total;
    total = errors + fabric_errors;
    for (int k = 0; k < LINKS; k++) total += link_errors[k];
    return total;
  endfunction

  task automatic finish_run();
    int unsigned total;
    finishing = 1'b1;
    #0.001;
    total = total_errors();
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      if (first_error == "") first_error = "the link or AXI models reported errors (see ERROR lines)";
      $display("BENCH FAIL %0d errors, first: %s", total, first_error);
      $error("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (first_error == "") first_error = message;
    $display("ERROR %0t: %s", $time, message);
  endtask

  function automatic logic [31:0] next_random();
    logic [63:0] state;
    state = random_state;
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state = state;
    return state[63:32] ^ state[31:0];
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return (limit == 0) ? 0 : next_random() % limit;
  endfunction

  // CLOCK GENERATION
  // The high time is rounded to the picosecond first, so that the two halves add up to the period.
  initial begin : core_clock
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.7407;
    high_ns = $rtoi(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk_core = 1'b1;
      #(core_period_ns - high_ns) clk_core = 1'b0;
    end
  end

  initial begin : reg_clock
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) reg_period_ns = 4.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    reg_phase_ns = ((seed * 2654435761) % 4000) / 1000.0 * reg_period_ns / 4.0;
    #(reg_phase_ns + 0.013);
    forever begin
      #(reg_period_ns / 2.0) clk_reg = 1'b1;
      #(reg_period_ns / 2.0) clk_reg = 1'b0;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // REGISTER REQUESTER
  // One process owns the port, and tests hand it their accesses. Requests are presented on the falling
  // edge of clk_reg, or at once for an access that must be held from the first cycle after a reset.
  // The requester shares rst_reg_n, so it drops its request when that reset is asserted.
  int unsigned port_requests = 0;
  int unsigned port_served = 0;
  logic        port_we;
  logic        port_at_once;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;
  logic [31:0] port_rdata;
  logic        port_acked;

  // Two test processes may share the port, so each holds it from request to answer.
  logic        port_taken = 1'b0;

  task automatic reg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic at_once, output logic [31:0] rdata, output logic acked);
    int unsigned ticket;
    while (port_taken) @(negedge port_taken);
    port_taken = 1'b1;
    port_we = we;
    port_addr = addr;
    port_wdata = wdata;
    port_at_once = at_once;
    port_requests++;
    ticket = port_requests;
    wait (port_served == ticket);
    rdata = port_rdata;
    acked = port_acked;
    port_taken = 1'b0;
  endtask

  initial begin : requester
    int unsigned waited;
    forever begin
      wait (port_requests != port_served);
      reg_busy = 1'b1;
      port_acked = 1'b0;
      port_rdata = '0;
      if (!port_at_once) @(negedge clk_reg);
      while (!rst_reg_n) @(negedge clk_reg);
      reg_req = 1'b1;
      reg_we = port_we;
      reg_addr = port_addr;
      reg_wdata = port_wdata;
      reg_raise_cycle = cycle;
      waited = 0;
      forever begin
        @(posedge clk_reg or negedge rst_reg_n);
        if (!rst_reg_n) break;
        if (reg_ack === 1'b1) begin
          port_acked = 1'b1;
          port_rdata = reg_rdata;
          reg_ack_cycle = cycle;
          reg_ack_time = $realtime;
          last_progress = cycle;
          break;
        end
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for %s of %h after %0d clk_reg cycles", port_we ? "write" : "read", port_addr, waited));
          finish_run();
        end
      end
      if (!port_acked) reg_req = 1'b0;
      reg_busy = 1'b0;
      port_served = port_requests;
    end
  end

  always @(negedge clk_reg) begin
    if (!reg_busy) reg_req <= 1'b0;
  end

  always @(negedge rst_reg_n) reg_req = 1'b0;

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic acked;
    reg_access(1'b1, addr, data, 1'b0, rdata, acked);
    if (!acked) fail($sformatf("write of %h to %h dropped", data, addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic acked;
    reg_access(1'b0, addr, '0, 1'b0, data, acked);
    if (!acked) fail($sformatf("read of %h dropped", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
    end
  endtask

  // REGISTER PORT MONITOR
  int unsigned reg_low_edges = 0;
  int unsigned reg_high_edges = 0;
  int unsigned core_in_edges = 0;                            // clk_reg edges since the core domain entered reset
  int unsigned core_out_edges = 0;
  logic        mon_pending = 1'b0;
  int unsigned mon_wait = 0;
  logic [15:0] mon_addr = '0;
  logic        mon_disturbed = 1'b0;
  logic        mon_prev_ack = 1'b0;

  always @(posedge clk_reg) begin
    logic core_reset_pins;
    core_reset_pins = !rst_core_n || !rst_fabric_n || drain_busy;
    if (core_reset_pins) begin
      core_in_edges++;
      core_out_edges = 0;
    end else begin
      core_out_edges++;
      core_in_edges = 0;
    end
    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      reg_high_edges++;
    end

    if (judge_reg && !finishing) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (reg_ack !== 1'b1 && reg_rdata !== 32'd0) fail($sformatf("reg_rdata %h without reg_ack", reg_rdata));
      if (reg_ack === 1'b1) begin
        if (!rst_reg_n ? reg_low_edges >= 2 : reg_high_edges <= 2 && reg_low_edges > 0) begin
          fail("reg_ack while rst_reg_n is asserted or in its synchronizer");
        end else if (mon_prev_ack) begin
          fail("reg_ack high for two cycles");
        end else if (!mon_pending) begin
          fail("reg_ack without a request");
        end else begin
          if (mon_addr < 16'h0100 && mon_wait > 2) begin
            fail($sformatf("reg_ack for clk_reg address %h %0d cycles after the accepting edge", mon_addr, mon_wait));
          end
          if (mon_addr >= 16'h0100 && mon_wait > 8 && !mon_disturbed) begin
            fail($sformatf("reg_ack for core address %h %0d cycles after the accepting edge", mon_addr, mon_wait));
          end
          if (mon_addr >= 16'h0100 && core_in_edges > 4) begin
            fail($sformatf("reg_ack for core address %h with the core domain in reset", mon_addr));
          end
        end
        mon_pending = 1'b0;
      end else if (mon_pending) begin
        mon_wait++;
      end
      if (mon_pending && (core_reset_pins || core_out_edges < 12)) mon_disturbed = 1'b1;
      if (!rst_reg_n || (reg_req !== 1'b1 && mon_pending)) mon_pending = 1'b0;
      if (reg_req === 1'b1 && reg_ack !== 1'b1 && !mon_pending && rst_reg_n && reg_high_edges > 2) begin
        mon_pending = 1'b1;
        mon_wait = 0;
        mon_addr = {reg_addr[15:2], 2'b00};
        mon_disturbed = core_reset_pins || core_out_edges < 12;
      end
      mon_prev_ack = reg_ack === 1'b1;
    end
    if (rst_reg_n && reg_high_edges > 2) reg_low_edges = 0;
  end

  // LINK AND RESET MONITOR
  // Edges are counted from the first one strictly after the fall of either core-domain reset pin. An edge
  // in the same time step as the fall may run before or after it, so the fall time decides.
  int unsigned core_reset_edges = 0;                         // 1 at the first edge after the fall
  wire         core_pins_n = rst_core_n && rst_fabric_n;
  realtime     core_pins_fall = 0.0;
  realtime     core_last_edge = 0.0;

  always @(negedge core_pins_n) core_pins_fall = $realtime;

  always @(posedge clk_core) begin
    if (core_pins_n !== 1'b1) begin
      if (core_reset_edges > 0) begin
        if (core_reset_edges < 1000000) core_reset_edges++;
      end else if (core_pins_fall >= core_last_edge && core_pins_fall < $realtime) begin
        core_reset_edges = 1;
      end
      if (core_reset_edges == 1) begin
        for (int k = 0; k < LINKS; k++) link_enabled[k] = 1'b0;
      end
    end else begin
      core_reset_edges = 0;
    end
    core_last_edge = $realtime;
    for (int k = 0; k < LINKS; k++) begin
      if (judge_core && !finishing) begin
        if ($isunknown(link_credit[k])) begin
          fail($sformatf("ing%0d_credit unknown", k));
        end else if (link_credit[k]) begin
          if (core_reset_edges >= 2) fail($sformatf("ing%0d_credit high with the core domain in reset", k));
          else if (!link_enabled[k] && core_reset_edges == 0) fail($sformatf("ing%0d_credit high on a disabled link", k));
        end
      end

      // PACKET BOOKKEEPING
      if (link_valid[k] && port_rst_n[k] && !link_junk[k]) begin
        last_progress = cycle;
        link_idle[k] = 0;
        if (link_index[k] % PACKET_WORDS == PACKET_WORDS - 1) begin
          int unsigned packet;
          int unsigned segment;
          logic side;
          packet = link_index[k] / PACKET_WORDS;
          segment = packet_segment[k][packet];
          side = link_words[k * LINK_WORDS + packet * PACKET_WORDS][11];
          seg_side_cycle[segment][side] = cycle;
          if (seg_side_cycle[segment][!side] != 0) seg_done_cycle[segment] = cycle;
        end
      end else if (link_idle[k] < 1000000) begin
        link_idle[k]++;
      end
    end
  end

  // SAMPLE NAMES
  // A frame-buffer byte is named by its plane, picture position and tag, under the bases and geometry
  // written last.
  function automatic string sample_name(input logic [39:0] byte_addr);
    int unsigned stride;
    int unsigned chroma_rows;
    int unsigned tags;
    int unsigned tag;
    logic [39:0] offset;
    string       name;
    stride = shadow.exists(STRIDE) ? shadow[STRIDE][19:5] * 32 : 0;
    chroma_rows = shadow.exists(PIC_SIZE) ? shadow[PIC_SIZE][22:16] * 64 : 0;
    name = "";
    tags = 0;
    for (int t = 0; t < 2 && stride != 0; t++) begin
      logic [31:0] low;
      logic [31:0] high;
      logic [39:0] chroma_low;
      low = shadow.exists(C_BASE0 + 16 * t) ? shadow[C_BASE0 + 16 * t] : 0;
      high = shadow.exists(C_BASE0 + 16 * t + 4) ? shadow[C_BASE0 + 16 * t + 4] : 0;
      chroma_low = {high[7:0], low[31:5], 5'd0};
      if (byte_addr >= luma_low[t] && byte_addr < luma_high[t]) begin
        offset = byte_addr - luma_low[t];
        name = $sformatf("luma (%0d, %0d)", (offset % stride) / 2, offset / stride);
      end else if (byte_addr >= chroma_low && byte_addr < chroma_low + 40'(chroma_rows) * stride) begin
        offset = byte_addr - chroma_low;
        name = $sformatf("%s (%0d, %0d)", offset[1] ? "Cr" : "Cb", (offset % stride) / 4, offset / stride);
      end else begin
        continue;
      end
      tag = t;
      tags++;
    end
    // A case sent as tag 1 keeps the bases of tag 0, so both tags hold the byte and neither is named.
    if (tags == 1) return $sformatf("%s of tag %0d at %h", name, tag, byte_addr);
    if (tags == 2) return $sformatf("%s at %h", name, byte_addr);
    return $sformatf("byte %h", byte_addr);
  endfunction

  // SCOREBOARD
  always @(posedge clk_core) begin
    if (write_valid && !finishing && writes_judged) begin
      int unsigned luma_before;
      luma_before = burst_luma[burst_now];
      last_progress = cycle;
      last_w_cycle = write_w_cycle;
      if (write_strb != 32'd0) begin
        if (!burst_seen[burst_now]) begin
          burst_seen[burst_now] = 1'b1;
          burst_first_w[burst_now] = write_w_cycle;
        end
        burst_last_w[burst_now] = write_w_cycle;
      end
      for (int i = 0; i < 16; i++) begin
        if (write_strb[2*i]) begin
          logic [39:0] byte_addr;
          bit [38:0] pair;
          logic [15:0] value;
          bit [31:0] entry;
          byte_addr = write_addr + 40'(2 * i);
          pair = byte_addr[39:1];
          value = write_data[16*i +: 16];
          if (!expect_map.exists(pair)) begin
            fail($sformatf("write of %0d to %s, which the case does not expect", value, sample_name(byte_addr)));
          end else begin
            entry = expect_map[pair];
            if (entry[15:0] !== value) begin
              fail($sformatf("%s written %0d, expected %0d", sample_name(byte_addr), value, entry[15:0]));
            end
            if (entry[31:16] == 0) written_pairs++;
            entry[31:16] = entry[31:16] + 1;
            if (entry[31:16] > max_writes) fail($sformatf("%s written %0d times", sample_name(byte_addr), entry[31:16]));
            expect_map[pair] = entry;
          end
          for (int t = 0; t < 2; t++) begin
            if (byte_addr >= luma_low[t] && byte_addr < luma_high[t]) burst_luma[burst_now]++;
          end
        end
      end
      if (burst_luma[burst_now] != luma_before) begin
        luma_beat_burst.push_back(burst_now);
        luma_beat_cycle.push_back(write_w_cycle);
        luma_beat_total.push_back(burst_luma[burst_now]);
      end
    end
    if (axi_bvalid && axi_bready === 1'b1 && axi_bresp != 2'b00) begin
      slverr_cycles.push_back(cycle);
    end
  end

  // WATCHDOG
  always @(posedge clk_core) begin
    if (!finishing && total_errors() > error_limit) begin
      if (first_error == "") first_error = "the link or AXI models reported errors (see ERROR lines)";
      first_error = {first_error, ", stopped after too many errors"};
      finish_run();
    end
    if (!finishing && judge_core) begin
      if (cycle - run_start_cycle > max_cycles) begin
        fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
        finish_run();
      end
      if (cycle - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d cycles", PROGRESS_LIMIT));
        finish_run();
      end
    end
  end

  // CASE LOADING
  function automatic logic file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string candidates [$];
    string path;
    int unsigned links_used;
    int unsigned key;
    int unsigned rank;

    if (case_name != "") candidates.push_back(case_name);
    candidates.push_back(test_name);
    if (test_name == "backpressure" || test_name == "skew") candidates.push_back("corners");
    candidates.push_back("smoke");
    foreach (candidates[i]) begin
      if (case_dir == "" && file_exists({"tests/cases/", candidates[i], "/counts.hex"})) begin
        case_dir = {"tests/cases/", candidates[i]};
      end
    end
    if (case_dir == "") begin
      fail($sformatf("no case folder under tests/cases for %s", test_name));
      finish_run();
    end
    $display("INFO case %s", case_dir);

    $readmemh({case_dir, "/counts.hex"}, case_counts);
    for (int k = 0; k < LINKS; k++) begin
      link_count[k] = case_counts[k];
      if (case_counts[k] > LINK_WORDS || case_counts[k] % PACKET_WORDS != 0) begin
        fail($sformatf("case link %0d holds %0d words, not whole packets within %0d", k, case_counts[k], LINK_WORDS));
        finish_run();
      end
      if (case_counts[k] > 0) begin
        path = $sformatf("%s/link%0d.hex", case_dir, k);
        $readmemh(path, link_words, k * LINK_WORDS, k * LINK_WORDS + case_counts[k] - 1);
      end
    end
    expect_pairs = case_counts[8];
    if (expect_pairs > EXPECT_LINES) begin
      fail($sformatf("case expects %0d samples, more than %0d", expect_pairs, EXPECT_LINES));
      finish_run();
    end
    if (expect_pairs > 0) $readmemh({case_dir, "/expect.hex"}, expect_lines, 0, expect_pairs - 1);
    for (int i = 0; i < REG_LINES; i++) reg_lines[i] = '1;
    $readmemh({case_dir, "/regs.hex"}, reg_lines);
    reg_count = 0;
    while (reg_count < REG_LINES && reg_lines[reg_count] !== '1 && !$isunknown(reg_lines[reg_count])) reg_count++;

    // EXPECTED SAMPLES
    for (int i = 0; i < expect_pairs; i++) begin
      bit [38:0] pair;
      pair = expect_lines[i][55:17];
      if (expect_lines[i][16]) fail($sformatf("case expects an odd byte address %h", expect_lines[i][55:16]));
      if (expect_map.exists(pair) && expect_map[pair][15:0] != expect_lines[i][15:0]) begin
        fail($sformatf("case expects two values at %h", expect_lines[i][55:16]));
      end
      expect_map[pair] = {16'd0, expect_lines[i][15:0]};
    end
    expect_pairs = expect_map.num();

    // SEGMENTS FROM THE HEADERS
    links_used = 0;
    segments = 0;
    pictures = 0;
    for (int k = 0; k < LINKS; k++) begin
      int unsigned picture;
      logic last_tag;
      picture = 0;
      last_tag = 1'b0;
      if (link_count[k] > 0) links_used++;
      for (int p = 0; p < link_count[k] / PACKET_WORDS; p++) begin
        logic [127:0] header;
        int unsigned id;
        header = link_words[k * LINK_WORDS + p * PACKET_WORDS];
        if (header[127:120] != 8'h10) begin
          fail($sformatf("case link %0d packet %0d starts with %h, not a header", k, p, header));
          finish_run();
        end
        if (p > 0 && header[10] != last_tag) picture++;
        last_tag = header[10];
        if (picture + 1 > pictures) pictures = picture + 1;
        key = picture * 1024 + header[9:0];
        if (!seg_by_key.exists(key)) begin
          if (segments >= MAX_SEGMENTS) begin
            fail("case holds too many segments");
            finish_run();
          end
          seg_by_key[key] = segments;
          seg_key[segments] = key;
          seg_sides[segments] = 0;
          seg_place[segments] = picture * 2**20 + header[12] * 2**19 + header[15:13] * 2**16 +
                                header[21:16] * 2**8 + header[27:22];
          seg_by_place[seg_place[segments]] = segments;
          segments++;
        end
        id = seg_by_key[key];
        if (seg_sides[id] & (1 << header[11])) fail($sformatf("case sends side %0d of segment %0d twice", header[11], key));
        seg_sides[id] |= 1 << header[11];
        packet_segment[k][p] = id;
      end
    end
    for (int s = 0; s < segments; s++) begin
      int unsigned earlier;
      if (seg_sides[s] != 3) fail($sformatf("case segment %0d lacks a side", seg_key[s]));
      earlier = seg_place[s][19] ? seg_place[s] - 2**8 : seg_place[s] - 1;
      seg_predecessor[s] = seg_by_place.exists(earlier) ? seg_by_place[earlier] : -1;
      seg_done_cycle[s] = 0;
      seg_side_cycle[s][0] = 0;
      seg_side_cycle[s][1] = 0;
    end

    // BURSTS IN EXPORT ORDER
    rank = 0;
    foreach (seg_by_key[k]) begin
      seg_burst[seg_by_key[k]] = rank / burst_size;
      rank++;
    end
    bursts = (segments + burst_size - 1) / burst_size;
    if (bursts > MAX_BURSTS) bursts = MAX_BURSTS;
    for (int k = 0; k < LINKS; k++) begin
      for (int b = 0; b < MAX_BURSTS; b++) burst_end_index[k][b] = 0;
      for (int p = 0; p < link_count[k] / PACKET_WORDS; p++) begin
        packet_burst[k][p] = seg_burst[packet_segment[k][p]];
        if (packet_burst[k][p] < MAX_BURSTS) burst_end_index[k][packet_burst[k][p]] = (p + 1) * PACKET_WORDS;
      end
      for (int b = 1; b < MAX_BURSTS; b++) begin
        if (burst_end_index[k][b] < burst_end_index[k][b - 1]) burst_end_index[k][b] = burst_end_index[k][b - 1];
      end
    end
    max_writes = 2;
    $display("INFO %0d links, %0d segments, %0d pictures, %0d samples, %0d register writes",
             links_used, segments, pictures, expect_pairs, reg_count);
  endtask

  // RESETS
  task automatic pulse_resets(input logic core_domain, input logic reg_domain, input logic fabric_domain,
                              input real core_ns, input real reg_ns, input real fabric_ns);
    fork
      if (core_domain) begin
        rst_core_n = 1'b0;
        #(core_ns) rst_core_n = 1'b1;
      end
      if (reg_domain) begin
        rst_reg_n = 1'b0;
        #(reg_ns) rst_reg_n = 1'b1;
      end
      if (fabric_domain) begin
        rst_fabric_n = 1'b0;
        #(fabric_ns) rst_fabric_n = 1'b1;
      end
    join
  endtask

  task automatic core_reset_values();
    shadow.delete();
    credit_init_value = 32'd8;
  endtask

  // Each export port leaves reset a random number of cycles after the core domain, as a slow core does.
  int unsigned port_delay [LINKS];
  int unsigned port_release_edges = 0;
  logic        port_seen_reset = 1'b0;

  task automatic release_ports_late(input int unsigned most);
    port_seen_reset = 1'b0;
    for (int k = 0; k < LINKS; k++) begin
      port_hold[k] = 1'b1;
      port_delay[k] = random_below(most + 1);
    end
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n || !rst_fabric_n) begin
      port_release_edges = 0;
      port_seen_reset = 1'b1;
    end else if (port_seen_reset) begin
      port_release_edges++;
      for (int k = 0; k < LINKS; k++) begin
        if (port_hold[k] && port_release_edges > port_delay[k]) port_hold[k] = 1'b0;
      end
    end
  end

  // The frame buffer keeps what earlier passes wrote, so a pass that sends the picture again starts
  // the count afresh and must write every sample itself.
  task automatic restart_scoreboard();
    foreach (expect_map[pair]) expect_map[pair][31:16] = 16'd0;
    written_pairs = 0;
  endtask

  task automatic power_up(input logic at_minimum);
    real scale;
    scale = at_minimum ? 1.0 : 2.0;
    #(0.5);
    pulse_resets(1'b1, 1'b1, 1'b1, core_min_ns * scale, reg_min_ns * scale, fabric_min_ns * scale);
    core_reset_values();
    judge_core = 1'b1;
    judge_reg = 1'b1;
    run_start_cycle = cycle;
    last_progress = cycle;
    repeat (4) @(posedge clk_reg);
    repeat (4) @(posedge clk_core);
  endtask

  // CASE REGISTERS
  function automatic int unsigned granted(input logic [31:0] value);
    return (value[3:0] == 0 || value[3:0] > 8) ? 8 : value[3:0];
  endfunction

  task automatic enable_links(input logic [7:0] mask);
    for (int k = 0; k < LINKS; k++) begin
      if (mask[k]) wait (port_rst_n[k]);
    end
    for (int k = 0; k < LINKS; k++) begin
      if (mask[k] && !link_enabled[k]) begin
        link_limit[k] = granted(credit_init_value);
        link_enabled[k] = 1'b1;
      end
    end
  endtask

  task automatic play_regs();
    logic newly_enabled [LINKS];
    for (int i = 0; i < reg_count; i++) begin
      logic [15:0] addr;
      logic [31:0] data;
      addr = reg_lines[i][47:32];
      data = reg_lines[i][31:0];
      if (addr == CREDIT_INIT && credit_override != 0) continue;
      if (!replay_coefficients && addr >= COEF_ADDR && addr <= COEF_DATA3) continue;
      if (reg_tag) begin
        if (addr >= Y_BASE0 && addr < PIC_CTRL0) addr = addr + 16'h0010;
        if (addr == PIC_CTRL0) addr = PIC_CTRL0 + 16'h0004;
        if (addr == COEF_ADDR) data[8] = 1'b1;
        if (addr == COEF_STATE) data = {data[30:0], 1'b0};
      end
      if (addr == LINK_EN) begin
        if (credit_override != 0) begin
          reg_write(CREDIT_INIT, credit_override);
          credit_init_value = credit_override;
        end
        for (int k = 0; k < LINKS; k++) newly_enabled[k] = data[k] && !link_enabled[k];
        enable_links(data[7:0]);
      end
      reg_write(addr, data);
      if (addr == LINK_EN) begin
        for (int k = 0; k < LINKS; k++) begin
          if (newly_enabled[k] && link_credits[k] == 0 && link_index[k] == 0) begin
            fail($sformatf("no credit on link %0d by the reg_ack of its LINK_EN write", k));
          end
        end
      end
      if (addr == CREDIT_INIT) credit_init_value = data;
      if (addr >= 16'h0108 && addr <= 16'h0194) shadow[addr] = data;
    end
    for (int t = 0; t < 2; t++) begin
      logic [39:0] base;
      logic [31:0] low;
      logic [31:0] high;
      low = shadow.exists(Y_BASE0 + 16 * t) ? shadow[Y_BASE0 + 16 * t] : 0;
      high = shadow.exists(Y_BASE0 + 16 * t + 4) ? shadow[Y_BASE0 + 16 * t + 4] : 0;
      base = {high[7:0], low[31:5], 5'd0};
      luma_low[t] = base;
      luma_high[t] = base + 40'(shadow.exists(PIC_SIZE) ? shadow[PIC_SIZE][22:16] : 0) * 128 *
                     40'(shadow.exists(STRIDE) ? shadow[STRIDE][19:5] : 0) * 32;
    end
  endtask

  task automatic arm_links(input int unsigned gap_percent);
    for (int k = 0; k < LINKS; k++) begin
      link_gap[k] = gap_percent;
      link_armed[k] = link_count[k] > 0;
    end
  endtask

  task automatic wait_case_done();
    logic [31:0] data;
    int unsigned start;
    forever begin
      logic links_done;
      links_done = 1'b1;
      for (int k = 0; k < LINKS; k++) begin
        if (link_index[k] != link_count[k]) links_done = 1'b0;
      end
      if (links_done) break;
      repeat (32) @(posedge clk_core);
    end
    start = cycle;
    forever begin
      reg_read(PIC_DONE, data);
      if (data[15:0] == pictures) break;
      if (data[15:0] > pictures) begin
        fail($sformatf("PIC_DONE reads %0d, the case holds %0d pictures", data[15:0], pictures));
        break;
      end
      if (cycle - start > 20000) begin
        fail($sformatf("PIC_DONE stays at %0d of %0d pictures for 20000 cycles after the last link word (%0d of %0d samples written)",
                       data[15:0], pictures, written_pairs, expect_pairs));
        break;
      end
      repeat (32) @(posedge clk_core);
    end
    start = cycle;
    while (!(written_pairs == expect_pairs && outstanding == 0 && axi_awvalid !== 1'b1 && axi_wvalid !== 1'b1) &&
           cycle - start < 5000) begin
      repeat (16) @(posedge clk_core);
    end
    forever begin
      reg_read(STATUS, data);
      if (data[0] == 1'b0 || cycle - start > 5000) break;
      repeat (16) @(posedge clk_core);
    end
  endtask

  task automatic end_checks(input logic [31:0] err_expected);
    logic [31:0] data;
    logic [7:0] enabled;
    repeat (30) @(posedge clk_core);
    enabled = '0;
    for (int k = 0; k < LINKS; k++) begin
      enabled[k] = link_enabled[k];
      if (link_index[k] != link_count[k]) begin
        fail($sformatf("link %0d sent %0d of its %0d words", k, link_index[k], link_count[k]));
      end
      if (link_enabled[k] && link_credits[k] != link_limit[k]) begin
        fail($sformatf("link %0d holds %0d credits at the end, granted %0d", k, link_credits[k], link_limit[k]));
      end
    end
    if (written_pairs != expect_pairs) begin
      int unsigned shown;
      shown = 0;
      fail($sformatf("%0d of %0d expected samples were written", written_pairs, expect_pairs));
      foreach (expect_map[pair]) begin
        if (expect_map[pair][31:16] == 0 && shown < 8) begin
          $display("  not written: %s (expected %0d)", sample_name({pair, 1'b0}), expect_map[pair][15:0]);
          shown++;
        end
      end
    end
    if (outstanding != 0 || aw_count != w_count || w_count != b_count) begin
      fail($sformatf("AXI counts at the end: %0d AW, %0d W, %0d B", aw_count, w_count, b_count));
    end
    reg_expect(ERR, 32'h7FF, err_expected, "ERR at the end");
    reg_read(STATUS, data);
    if (data[4:0] != 5'd0) fail($sformatf("STATUS reads %h at the end, busy or slots in use", data));
    reg_expect(COEF_STATE, 32'h3, 32'h0, "copies free at the end");
    reg_expect(PIC_DONE, 32'hFFFF, pictures, "PIC_DONE at the end");
    reg_expect(RST_STATUS, 32'h1, 32'h0, "RST_STATUS at the end");
    reg_expect(LINK_EN, 32'hFF, {24'd0, enabled}, "LINK_EN at the end");
  endtask

  // PLAIN RUN
  task automatic run_case(input int unsigned gap_percent);
    play_regs();
    arm_links(gap_percent);
    wait_case_done();
  endtask

  // HEADERS OF BOTH SIDES IN ONE CYCLE
  // Both cores hold their first header until they have credits, then send it at the same edge. The
  // segment must take one slot.
  task automatic run_headers_together();
    int unsigned header_cycle [2];
    logic [31:0] data;
    for (int k = 0; k < LINKS; k++) link_start[k] = 32'hFFFF_FFFF;
    play_regs();
    arm_links(0);
    wait (link_credits[0] > 0 && link_credits[1] > 0);
    @(posedge clk_core);
    link_start[0] = cycle + 2;
    link_start[1] = cycle + 2;
    header_cycle = '{0, 0};
    while (header_cycle[0] == 0 || header_cycle[1] == 0) begin
      @(posedge clk_core);
      for (int k = 0; k < 2; k++) begin
        if (header_cycle[k] == 0 && link_valid[k] === 1'b1 && !link_junk[k]) header_cycle[k] = cycle;
      end
    end
    if (header_cycle[0] != header_cycle[1]) begin
      fail($sformatf("the first headers reached the pins in cycles %0d and %0d, not together", header_cycle[0], header_cycle[1]));
    end
    link_gap[0] = 10;
    link_gap[1] = 10;

    // The header has left its FIFO once more than G words have gone, so its slot is taken by then.
    wait (link_index[0] >= 20 && link_index[1] >= 20);
    reg_read(STATUS, data);
    if (data[4:1] != 4'd1) fail($sformatf("STATUS shows %0d slots in use for one segment whose headers met", data[4:1]));
    $display("INFO both headers in cycle %0d, STATUS %h", header_cycle[0], data);
    wait_case_done();
  endtask

  // GEOMETRY CHANGED BETWEEN PICTURES
  // The smoke picture (2 x 1 CTUs, strip 0 alone, tag 0) is followed without a reset by the geometry
  // case (4 x 2 CTUs, strips 0 to 2) as tag 1, by the smoke case as tags 0 and 1, and by the geometry
  // case again as tag 0. Each picture starts once the one before has ended, so its geometry registers
  // are written with the stitcher idle. Every geometry picture follows a picture of the other tag that
  // left strips 1 and 2 unused.
  localparam int unsigned SEGMENT_LIMIT = 3000;             // clk_core cycles a segment, from arming to the end

  task automatic geometry_pass();
    string order [4] = '{"geometry", "smoke", "smoke", "geometry"};
    foreach (order[i]) begin
      append_picture(order[i]);
      wait_picture_end();
      end_checks(32'h0);
    end
    $display("INFO %0d pictures on two geometries ended at cycle %0d", pictures, cycle);
  endtask

  // The case's single picture is sent as the next picture of the run, with the tag that follows and
  // behind the words that the links have already sent.
  task automatic append_picture(input string name);
    int unsigned sent [LINKS];
    int unsigned earlier;
    logic        tag;
    earlier = pictures;
    tag = earlier % 2;
    for (int k = 0; k < LINKS; k++) begin
      sent[k] = link_index[k];
      link_armed[k] = 1'b0;
      link_start[k] = 0;
    end
    expect_map.delete();
    seg_by_key.delete();
    seg_by_place.delete();
    written_pairs = 0;
    case_dir = {"tests/cases/", name};
    load_case();
    for (int k = 0; k < LINKS; k++) begin
      int count;
      count = link_count[k];
      if (sent[k] + count > LINK_WORDS) begin
        fail($sformatf("link %0d cannot hold %0d more words behind the %0d it has sent", k, count, sent[k]));
        finish_run();
      end
      for (int i = count - 1; i >= 0; i--) begin
        link_words[k * LINK_WORDS + sent[k] + i] = link_words[k * LINK_WORDS + i];
        if (i % PACKET_WORDS == 0) link_words[k * LINK_WORDS + sent[k] + i][10] = tag;
      end
      for (int p = count / PACKET_WORDS - 1; p >= 0; p--) begin
        packet_segment[k][sent[k] / PACKET_WORDS + p] = packet_segment[k][p];
        packet_burst[k][sent[k] / PACKET_WORDS + p] = packet_burst[k][p];
      end
      link_count[k] = sent[k] + count;
    end
    pictures = earlier + 1;
    reg_tag = tag;
    play_regs();
    reg_tag = 1'b0;
    arm_links(10);
    $display("INFO picture %0d: case %s as tag %0d, %0d segments, links armed at cycle %0d", earlier, name, tag,
             segments, cycle);
  endtask

  // A picture must have sent every link word, be counted in PIC_DONE, have written every sample and
  // leave STATUS idle within SEGMENT_LIMIT cycles a segment of its links being armed. A picture that
  // hangs stops the run.
  task automatic wait_picture_end();
    logic [31:0] done;
    logic [31:0] status;
    int unsigned start;
    int unsigned limit;
    start = cycle;
    limit = SEGMENT_LIMIT * segments;
    forever begin
      int unsigned words_left;
      words_left = 0;
      for (int k = 0; k < LINKS; k++) words_left += link_count[k] - link_index[k];
      reg_read(PIC_DONE, done);
      reg_read(STATUS, status);
      if (words_left == 0 && done[15:0] == pictures && status[0] == 1'b0 && written_pairs == expect_pairs) break;
      if (cycle - start > limit) begin
        int unsigned shown;
        fail($sformatf("picture %0d (%s, tag %0d) not ended %0d cycles after its links were armed: PIC_DONE %0d, STATUS %h, %0d link words unsent, %0d of %0d samples written",
                       pictures - 1, case_dir, (pictures - 1) % 2, limit, done[15:0], status, words_left,
                       written_pairs, expect_pairs));
        shown = 0;
        foreach (expect_map[pair]) begin
          if (expect_map[pair][31:16] == 0 && shown < 4) begin
            $display("  not written: %s", sample_name({pair, 1'b0}));
            shown++;
          end
        end
        finish_run();
      end
      repeat (64) @(posedge clk_core);
    end
    $display("INFO picture %0d ended within %0d cycles of its links being armed", pictures - 1, cycle - start);
  endtask

  // CTRL.RUN CLEARED MID-PICTURE
  // Issued segments complete and nothing new issues, so the W channel must fall silent while RUN is 0.
  task automatic run_pause();
    int unsigned quiet_start;
    int unsigned hold_start;
    wait (aw_count > 0);
    reg_write(CTRL, 32'h0);
    hold_start = cycle;
    wait (cycle - last_w_cycle > 300 || cycle - hold_start > 6000);
    if (cycle - last_w_cycle <= 300) fail("writes go on 6000 cycles after CTRL.RUN was cleared");
    quiet_start = cycle;
    repeat (1500) @(posedge clk_core);
    if (last_w_cycle > quiet_start && written_pairs != expect_pairs) begin
      fail("a segment issued while CTRL.RUN was 0");
    end
    $display("INFO RUN cleared for %0d cycles, %0d of %0d samples written meanwhile", cycle - hold_start,
             written_pairs, expect_pairs);
    reg_write(CTRL, 32'h1);
  endtask

  // BACK-PRESSURE
  task automatic run_backpressure();
    int unsigned writes;
    aw_ready_percent = 45;
    w_ready_percent = 35;
    b_delay_max = 64;
    writes = expect_pairs / 8;
    slverr_first = 10 + random_below(writes > 40 ? writes - 30 : 10);
    slverr_last = slverr_first;
    play_regs();
    arm_links(10);
    fork
      begin
        while (written_pairs != expect_pairs) begin
          repeat (300 + random_below(500)) @(posedge clk_core);
          w_stall = 1'b1;
          repeat (40 + random_below(120)) @(posedge clk_core);
          w_stall = 1'b0;
        end
      end
      move_bases();
      wait_case_done();
    join
    $display("INFO %0d AW presented after PIC_DONE counted the picture", aw_count - aw_at_move);
    end_checks(ERR_AXI);
    reg_write(ERR, ERR_AXI);
    reg_expect(ERR, 32'h7FF, 32'h0, "ERR after clearing AXI");
    backpressure_pass();
  endtask

  // RATE UNDER BACK-PRESSURE
  // The picture is sent again with AW and W ready drawn each cycle, no stalls and no error responses.
  int unsigned pass_aw_ready = 70;
  int unsigned pass_w_ready = 50;

  task automatic backpressure_pass();
    start_measured_pass();
    void'($value$plusargs("pass_aw_ready=%d", pass_aw_ready));
    void'($value$plusargs("pass_w_ready=%d", pass_w_ready));
    aw_ready_percent = pass_aw_ready;
    w_ready_percent = pass_w_ready;
    b_delay_max = 16;
    slverr_first = 32'hFFFF_FFFF;
    slverr_last = 0;
    play_regs();
    arm_links(0);
    wait_case_done();
    end_checks(32'h0);
    $display("INFO AW ready %0d%%, W ready %0d%%", pass_aw_ready, pass_w_ready);
    report_pass("backpressure_cycles_per_block");
  endtask

  // PASS WITH W HELD BACK
  // The picture is sent again with W ready low, so that SAO stalls behind full chroma windows and the
  // luma lanes catch up with it. A classifier flush at the end of a vertical segment then waits on the
  // row sum stage alone, which the white-box flush check needs to see.
  int unsigned slow_w_ready = 15;

  task automatic slow_w_pass();
    start_measured_pass();
    void'($value$plusargs("slow_w_ready=%d", slow_w_ready));
    aw_ready_percent = 70;
    w_ready_percent = slow_w_ready;
    b_delay_max = 16;
    slverr_first = 32'hFFFF_FFFF;
    slverr_last = 0;
    play_regs();
    arm_links(0);
    wait_case_done();
    end_checks(32'h0);
    $display("INFO pass with W ready %0d%% written", slow_w_ready);
  endtask

  // BASES REWRITTEN AFTER THE PICTURE ENDS
  // Once PIC_DONE counts the picture, software may write the bases of its tag. AW is held off for the
  // last writes, so that some are still pending then and must keep their old addresses. AW opens briefly
  // every third poll, because the lanes may stall behind a full egress.
  int unsigned aw_at_move = 0;

  task automatic move_bases();
    logic [31:0] data;
    int unsigned start;
    int unsigned held;
    int unsigned pending;
    start = cycle;
    held = 0;
    do begin
      if (expect_pairs - written_pairs > 400) begin
        aw_ready_percent = 45;
        held = 0;
      end else if (held == 3) begin
        aw_ready_percent = 45;
        repeat (24) @(posedge clk_core);
        held = 0;
      end else begin
        aw_ready_percent = 0;
        held++;
      end
      reg_read(PIC_DONE, data);
    end while (data[15:0] == 16'd0 && cycle - start < 40000);
    pending = expect_pairs - written_pairs;
    aw_at_move = aw_count;
    if (data[15:0] != 16'd0) begin
      reg_write(Y_BASE0, shadow[Y_BASE0] ^ 32'h0100_0000);
      reg_write(C_BASE0, shadow[C_BASE0] ^ 32'h0100_0000);
      reg_write(16'h0190, 32'h0);
      $display("INFO tag 0 bases moved at cycle %0d with %0d of %0d samples still to be written", cycle, pending,
               expect_pairs);
    end
    aw_ready_percent = 45;
  endtask

  // SKEWED CORES
  task automatic run_skew();
    int unsigned active [$];
    int unsigned ahead;
    int unsigned stalled;
    int unsigned most_slots;
    logic [31:0] data;
    for (int k = 0; k < LINKS; k++) if (link_count[k] > 0) active.push_back(k);
    ahead = active[random_below(active.size())];
    stalled = ahead;
    while (stalled == ahead && active.size() > 1) stalled = active[random_below(active.size())];
    $display("INFO core %0d runs ahead, core %0d stalls", ahead, stalled);
    credit_override = 1;
    play_regs();
    for (int k = 0; k < LINKS; k++) begin
      link_start[k] = (k == ahead) ? 0 : cycle + 2000 + random_below(300);
    end
    arm_links(15);
    link_gap[ahead] = 0;
    most_slots = 0;
    fork
      begin
        wait (link_index[stalled] >= 40);
        link_stalled[stalled] = 1'b1;
        forever begin
          logic blocked;
          repeat (200) @(posedge clk_core);
          reg_read(STATUS, data);
          if (data[4:1] > most_slots) most_slots = data[4:1];
          if (data[4:1] > 10) fail($sformatf("STATUS shows %0d slots in use", data[4:1]));
          blocked = 1'b1;
          foreach (active[i]) begin
            automatic int unsigned k = active[i];
            if (k != stalled && link_index[k] != link_count[k] && (link_idle[k] < 400 || cycle < link_start[k] + 400)) begin
              blocked = 1'b0;
            end
          end
          if (blocked || cycle - link_start[ahead] > 60000) break;
        end
        $display("INFO core %0d released after %0d cycles, at most %0d slots in use", stalled, cycle, most_slots);
        link_stalled[stalled] = 1'b0;
      end
      wait_case_done();
    join
    end_checks(32'h0);
    fill_slots();
    held_row_pass();
    strips_pass();
    issue_order_pass();
    second_window_pass();
  endtask

  // SLOT TABLE FILLED
  // The picture is sent again after a core-domain reset. Cores whose first segment lies past the
  // reserve start alone and stop once seven slots are taken. The held cores then bring the three oldest
  // segments, which must take the reserved slots, so every slot and chroma bank holds a segment.
  task automatic fill_slots();
    logic [31:0] data;
    logic        late [LINKS];
    int unsigned start;
    int unsigned most_slots;
    pulse_resets(1'b1, 1'b0, 1'b0, core_min_ns, 0.0, 0.0);
    core_reset_values();
    wait (!drain_busy);
    repeat (20) @(posedge clk_core);
    restart_scoreboard();
    credit_override = 8;
    for (int k = 0; k < LINKS; k++) begin
      late[k] = link_count[k] > 0 && link_words[k * LINK_WORDS][9:0] < 3;
      link_start[k] = late[k] ? 32'hFFFF_FFFF : 0;
    end
    play_regs();
    arm_links(0);

    // EARLY CORES RUN INTO THE RESERVE
    start = cycle;
    forever begin
      logic blocked;
      repeat (100) @(posedge clk_core);
      blocked = 1'b1;
      for (int k = 0; k < LINKS; k++) begin
        if (link_count[k] > 0 && !late[k] && link_index[k] != link_count[k] && link_idle[k] < 300) blocked = 1'b0;
      end
      if (blocked || cycle - start > 20000) break;
    end
    $display("INFO early cores stopped at cycle %0d", cycle);
    reg_read(STATUS, data);
    if (data[4:1] != 4'd7) fail($sformatf("STATUS shows %0d slots in use with the oldest segments held back, expected 7", data[4:1]));

    // OLDEST SEGMENTS TAKE THE RESERVED SLOTS
    for (int k = 0; k < LINKS; k++) begin
      if (late[k]) link_start[k] = cycle;
    end
    most_slots = 0;
    start = cycle;
    while (most_slots < 10 && cycle - start < 3000) begin
      reg_read(STATUS, data);
      if (data[4:1] > most_slots) most_slots = data[4:1];
    end
    if (most_slots != 10) fail($sformatf("at most %0d slots in use after the oldest segments arrived, expected 10", most_slots));
    $display("INFO slot table filled at cycle %0d", cycle);
    wait_case_done();
    end_checks(32'h0);
  endtask

  // LOWER TILE ROW HELD BACK
  // The skew case is sent again with full credits. The links of the lower tile row (cores 4 to 7) start
  // late, so that the upper row runs ahead and its sides of the horizontal segments take slots first.
  int unsigned row_hold = 1500;

  task automatic held_row_pass();
    int unsigned release_cycle;
    start_measured_pass();
    void'($value$plusargs("row_hold=%d", row_hold));
    for (int k = 0; k < LINKS; k++) begin
      link_start[k] = (k >= LINKS / 2) ? 32'hFFFF_FFFF : 0;
    end
    play_regs();
    arm_links(0);
    release_cycle = cycle + row_hold;
    for (int k = LINKS / 2; k < LINKS; k++) link_start[k] = release_cycle;
    wait_case_done();
    end_checks(32'h0);
    $display("INFO lower tile row held for %0d cycles, until cycle %0d", row_hold, release_cycle);
    report_pass("held_row_cycles_per_block");
    burst_now = 0;
  endtask

  // SEVEN STRIPS
  // The strips case is loaded in place of the first, with 21 segments on all seven strips. Core 0 is
  // held until the others stop, so segment 0 stays open and P stays at 0. A header of seq 16 or more
  // must then wait at the head of its FIFO, and its link can send no more than its credits.
  // Core 7 starts alone, so its header of seq 20 is looked up with eight slots free and only the
  // window keeps it out.
  localparam int unsigned WINDOW = 16;

  // A link that has sent its last packet is judged on that packet.
  task automatic check_window(input int unsigned from_link, input int unsigned lowest);
    for (int k = from_link; k < LINKS; k++) begin
      int unsigned packet;
      int unsigned seq;
      if (link_index[k] == 0) continue;
      packet = (link_index[k] - 1) / PACKET_WORDS;
      seq = link_words[k * LINK_WORDS + packet * PACKET_WORDS][9:0];
      if (seq >= lowest + WINDOW && link_index[k] > packet * PACKET_WORDS + link_limit[k]) begin
        fail($sformatf("link %0d sent %0d words of seq %0d with segment %0d open", k,
                       link_index[k] - packet * PACKET_WORDS, seq, lowest));
      end
    end
  endtask

  task automatic wait_links_stopped(input int unsigned from_link, input int unsigned limit);
    int unsigned start;
    start = cycle;
    forever begin
      logic blocked;
      repeat (100) @(posedge clk_core);
      blocked = 1'b1;
      for (int k = from_link; k < LINKS; k++) begin
        if (link_index[k] != link_count[k] && link_idle[k] < 400) blocked = 1'b0;
      end
      if (blocked || cycle - start > limit) break;
    end
  endtask

  task automatic strips_pass();
    logic [31:0] data;
    pulse_resets(1'b1, 1'b0, 1'b0, core_min_ns, 0.0, 0.0);
    core_reset_values();
    wait (!drain_busy);
    repeat (20) @(posedge clk_core);
    for (int k = 0; k < LINKS; k++) link_armed[k] = 1'b0;
    expect_map.delete();
    seg_by_key.delete();
    seg_by_place.delete();
    written_pairs = 0;
    case_dir = "tests/cases/strips";
    load_case();
    credit_override = 0;
    for (int k = 0; k < LINKS; k++) link_start[k] = (k == LINKS - 1) ? 0 : 32'hFFFF_FFFF;
    play_regs();
    arm_links(0);

    // LAST CORE ALONE
    wait_links_stopped(LINKS - 1, 10000);
    check_window(LINKS - 1, 0);
    reg_read(STATUS, data);
    if (data[4:1] != 4'd2) fail($sformatf("STATUS shows %0d slots in use with core 7 alone, expected 2", data[4:1]));
    $display("INFO core 7 stopped alone at word %0d, cycle %0d", link_index[LINKS - 1], cycle);

    // OTHER CORES RUN UNTIL THEY STOP
    for (int k = 1; k < LINKS - 1; k++) link_start[k] = cycle;
    wait_links_stopped(1, 40000);
    check_window(1, 0);
    $display("INFO cores 1 to 7 stopped at cycle %0d, core 0 released", cycle);
    link_start[0] = cycle;
    wait_case_done();
    end_checks(32'h0);
  endtask

  // ISSUE ORDER
  // The strips case is sent again with CTRL.RUN cleared. Segment 4 takes slot 0 and segment 5 slot 1,
  // segment 5 completes first, then segment 4, whose header is the last one compared. Both are then
  // ready when RUN is set, and segment 4, the older, must write first. Each core stops at a packet
  // boundary, so no header waits to be compared again meanwhile.
  logic        order_watch = 1'b0;
  logic [39:0] order_addr;

  always @(posedge clk_core) begin
    if (order_watch && write_valid && write_strb != 32'd0 && write_addr >= luma_low[0] && write_addr < luma_high[0]) begin
      order_addr = write_addr;
      order_watch = 1'b0;
    end
  end

  task automatic send_packets(input int unsigned link, input int unsigned packets);
    int unsigned start;
    for (int p = 0; p < packets; p++) packet_burst[link][p] = 0;
    start = cycle;
    wait (link_index[link] >= packets * PACKET_WORDS || cycle - start > 5000);
    repeat (300) @(posedge clk_core);
  endtask

  task automatic issue_order_pass();
    logic [31:0] data;
    int unsigned stride;
    int unsigned start;
    int unsigned column;
    pulse_resets(1'b1, 1'b0, 1'b0, core_min_ns, 0.0, 0.0);
    core_reset_values();
    wait (!drain_busy);
    repeat (20) @(posedge clk_core);
    restart_scoreboard();
    for (int k = 0; k < LINKS; k++) begin
      link_start[k] = 0;
      for (int p = 0; p < MAX_PACKETS; p++) packet_burst[k][p] = 1;
    end
    open_burst = 0;
    play_regs();
    reg_write(CTRL, 32'h0);
    arm_links(0);

    // SEGMENT 5 COMPLETE BEFORE SEGMENT 4
    send_packets(5, 2);
    send_packets(6, 1);
    send_packets(4, 2);
    reg_read(STATUS, data);
    if (data[4:1] != 4'd3) fail($sformatf("STATUS shows %0d slots in use with segments 3, 4 and 5 sent, expected 3", data[4:1]));

    // OLDER SEGMENT FIRST
    order_addr = '0;
    order_watch = 1'b1;
    reg_write(CTRL, 32'h1);
    start = cycle;
    wait (!order_watch || cycle - start > 5000);
    stride = shadow[STRIDE][19:5] * 32;
    column = ((order_addr - luma_low[0]) % stride) / 2;
    if (order_watch) begin
      fail("no luma write within 5000 cycles of setting CTRL.RUN with two segments ready");
    end else if ((column + 64) / 128 != 5) begin
      fail($sformatf("first luma write at column %0d after setting CTRL.RUN, not of segment 4, the older of two ready", column));
    end
    order_watch = 1'b0;
    $display("INFO first luma write at column %0d, cycle %0d", column, cycle);
    open_burst = 1;
    wait_case_done();
    end_checks(32'h0);
  endtask

  // WINDOW OF THE SECOND PICTURE
  // The strips case follows the issue order pass as a picture of tag 1, without a reset, so each
  // link's words are repeated after its first copy with the tag set. Cores 0 and 1 go first, which
  // releases segments 0, 7 and 14 and holds segment 1 open, so P of tag 1 stays at 1. Core 7 then
  // starts alone and its header of seq 20 must wait, since it lies at P + 19.
  task automatic second_window_pass();
    logic [31:0] data;
    int unsigned start;
    restart_scoreboard();
    for (int k = 0; k < LINKS; k++) begin
      int unsigned count;
      count = link_count[k];
      link_start[k] = (k < 2) ? cycle : 32'hFFFF_FFFF;
      for (int i = 0; i < count; i++) begin
        link_words[k * LINK_WORDS + count + i] = link_words[k * LINK_WORDS + i];
        if (i % PACKET_WORDS == 0) link_words[k * LINK_WORDS + count + i][10] = 1'b1;
      end
      for (int p = 0; p < count / PACKET_WORDS; p++) begin
        packet_segment[k][count / PACKET_WORDS + p] = packet_segment[k][p];
        packet_burst[k][count / PACKET_WORDS + p] = 0;
      end
    end
    pictures = 2;
    reg_tag = 1'b1;
    play_regs();
    reg_tag = 1'b0;
    for (int k = 0; k < LINKS; k++) link_count[k] = 2 * link_count[k];

    // CORES 0 AND 1
    wait_links_stopped(0, 20000);
    start = cycle;
    forever begin
      reg_read(STATUS, data);
      if (data[4:1] == 4'd3 || cycle - start > 20000) break;
      repeat (100) @(posedge clk_core);
    end
    if (data[4:1] != 4'd3) fail($sformatf("STATUS shows %0d slots in use with cores 0 and 1 sent, expected 3", data[4:1]));
    $display("INFO segments 0, 7 and 14 of tag 1 released by cycle %0d", cycle);

    // LAST CORE ALONE
    link_start[LINKS - 1] = cycle;
    wait_links_stopped(LINKS - 1, 10000);
    check_window(LINKS - 1, 1);
    reg_read(STATUS, data);
    if (data[4:1] != 4'd5) fail($sformatf("STATUS shows %0d slots in use with core 7 of tag 1 stopped, expected 5", data[4:1]));
    $display("INFO core 7 stopped at word %0d of tag 1 with segment 1 open, cycle %0d", link_index[LINKS - 1], cycle);

    // OTHER CORES
    for (int k = 2; k < LINKS - 1; k++) link_start[k] = cycle;
    wait_case_done();
    end_checks(32'h0);
  endtask

  // RATES
  // The sustained rate of a burst runs from the last luma W beat of its first segment to its last luma
  // beat, over the luma blocks of the later segments. Both ends then hold the same drain, and the fill
  // of the first segment is left out, which segment_latency covers. The span rate runs from the first
  // to the last W beat of the burst over all its luma blocks.
  function automatic int first_done_segment(input int unsigned burst);
    int first;
    first = -1;
    for (int s = 0; s < segments; s++) begin
      if (seg_burst[s] == burst && seg_done_cycle[s] != 0 &&
          (first < 0 || seg_done_cycle[s] < seg_done_cycle[first])) begin
        first = s;
      end
    end
    return first;
  endfunction

  // A segment holds 4 block columns by 32 block rows, one row fewer as the first of its strip and one
  // more as the last.
  function automatic int unsigned segment_blocks(input int unsigned segment);
    logic last;
    last = 1'b1;
    for (int s = 0; s < segments; s++) begin
      if (seg_predecessor[s] == int'(segment)) last = 1'b0;
    end
    return 4 * (32 - int'(seg_predecessor[segment] < 0) + int'(last));
  endfunction

  function automatic real sustained_rate(input int unsigned first, input int unsigned last);
    int unsigned span;
    int unsigned blocks;
    span = 0;
    blocks = 0;
    for (int b = first; b <= last; b++) begin
      int          segment;
      int unsigned join_samples;
      int unsigned join_cycle;
      int unsigned end_cycle;
      segment = first_done_segment(b);
      if (segment < 0) continue;
      join_samples = 16 * segment_blocks(segment);
      join_cycle = 0;
      end_cycle = 0;
      foreach (luma_beat_burst[i]) begin
        if (luma_beat_burst[i] == b) begin
          if (join_cycle == 0 && luma_beat_total[i] >= join_samples) join_cycle = luma_beat_cycle[i];
          end_cycle = luma_beat_cycle[i];
        end
      end
      if (join_cycle == 0 || burst_luma[b] <= join_samples) continue;
      span += end_cycle - join_cycle;
      blocks += (burst_luma[b] - join_samples) / 16;
    end
    return (blocks == 0) ? 0.0 : real'(span) / real'(blocks);
  endfunction

  function automatic real span_rate(input int unsigned first, input int unsigned last);
    int unsigned span;
    int unsigned blocks;
    span = 0;
    blocks = 0;
    for (int b = first; b <= last; b++) begin
      if (!burst_seen[b] || burst_luma[b] < 16) continue;
      span += burst_last_w[b] - burst_first_w[b] + 1;
      blocks += burst_luma[b] / 16;
    end
    return (blocks == 0) ? 0.0 : real'(span) / real'(blocks);
  endfunction

  // MEASURED PASS
  // The case is sent again after a core-domain reset. Its writes count as one burst of their own, the
  // last one, so that the rate of the pass is kept apart from the earlier passes.
  localparam int unsigned PASS_BURST = MAX_BURSTS - 1;

  task automatic start_measured_pass();
    pulse_resets(1'b1, 1'b0, 1'b0, core_min_ns, 0.0, 0.0);
    core_reset_values();
    wait (!drain_busy);
    repeat (20) @(posedge clk_core);
    restart_scoreboard();
    credit_override = 8;
    for (int s = 0; s < segments; s++) begin
      seg_burst[s] = PASS_BURST;
      seg_done_cycle[s] = 0;
      seg_side_cycle[s][0] = 0;
      seg_side_cycle[s][1] = 0;
    end
    burst_now = PASS_BURST;
  endtask

  task automatic report_pass(input string name);
    $display("FIGURE %s %0.3f", name, sustained_rate(PASS_BURST, PASS_BURST));
    $display("INFO %s over the whole span %0.3f, W from cycle %0d to %0d, %0d luma blocks", name,
             span_rate(PASS_BURST, PASS_BURST), burst_first_w[PASS_BURST], burst_last_w[PASS_BURST],
             burst_luma[PASS_BURST] / 16);
  endtask

  // LATENCY BY KIND AND BANK
  // Each kind of segment is measured once in each slot. The segments before it in export order are
  // sent in full and written first, so its predecessor has streamed and the stitcher is idle.
  // Younger segments from the cores that do not touch it then send one side each, so they stay
  // incomplete and hold the lowest slots, the last two from the reserved window. The measured
  // segment then arrives alone and is written with nothing else ready, so its first W beat gives
  // the latency of that kind in that slot's banks.
  localparam int unsigned BANK_SLOTS = 10;
  localparam int unsigned LATENCY_LIMIT = 57;
  localparam int unsigned KINDS = 6;
  localparam string       KIND_CASE [KINDS] = '{"workload", "workload", "workload", "workload", "workload", "strips"};
  localparam int unsigned KIND_SEQ [KINDS] = '{0, 3, 4, 5, 13, 7};
  localparam string       KIND_NAME [KINDS] = '{
    "vertical, first of its strip",
    "horizontal, first of its strip",
    "horizontal, middle, with carry",
    "vertical, last of its strip, with carry from across a tile corner",
    "horizontal, last of its strip, with carry",
    "vertical, middle, with carry"};

  logic        bank_watch = 1'b0;
  int unsigned bank_first_w;
  int unsigned packets_open [LINKS];

  always @(posedge clk_core) begin
    if (bank_watch && write_valid && write_strb != 32'd0) begin
      bank_first_w = write_w_cycle;
      bank_watch = 1'b0;
    end
  end

  function automatic int unsigned packet_seq(input int unsigned k, input int unsigned p);
    return link_words[k * LINK_WORDS + p * PACKET_WORDS][9:0];
  endfunction

  // Opens the next packet of the lowest link whose next packet belongs to segment seq.
  task automatic open_packet(input int unsigned seq);
    for (int k = 0; k < LINKS; k++) begin
      int unsigned p;
      p = packets_open[k];
      if (p < link_count[k] / PACKET_WORDS && packet_seq(k, p) == seq) begin
        packet_burst[k][p] = 0;
        packets_open[k]++;
        return;
      end
    end
    fail($sformatf("no core can send segment %0d next", seq));
  endtask

  task automatic wait_packets_sent();
    int unsigned start;
    start = cycle;
    forever begin
      logic sent;
      sent = 1'b1;
      for (int k = 0; k < LINKS; k++) begin
        if (link_index[k] != packets_open[k] * PACKET_WORDS) sent = 1'b0;
      end
      if (sent || cycle - start > 10000) break;
      repeat (16) @(posedge clk_core);
    end
    repeat (100) @(posedge clk_core);
  endtask

  // Waits until no slot is in use, nothing is in the back end and every write has its response.
  task automatic wait_stitcher_idle();
    logic [31:0] data;
    int unsigned start;
    start = cycle;
    forever begin
      reg_read(STATUS, data);
      if (data[0] == 1'b0 && outstanding == 0) break;
      if (cycle - start > 40000) begin
        fail("the stitcher stays busy for 40000 cycles after the segments before the measured one");
        break;
      end
      repeat (64) @(posedge clk_core);
    end
  endtask

  // PASS PLAN
  // Segments from lowest up to the measured one are not sent, and every segment below lowest is
  // sent in full first, its predecessor among them. Holders are one packet each, from links whose
  // next packet belongs to another segment, no two of one segment. While more than three slots are
  // free a header needs a seq below lowest + 16, and after that below lowest + 3, so holders above
  // that window go first and the last three slots take segments inside it. The measured segment
  // must then be next on both of its links, so the packets ahead of it there are held first. The
  // lowest value that works is taken, which sends the fewest segments first.
  logic        coefficients_kept;
  int unsigned plan_lowest;
  int unsigned plan_link [BANK_SLOTS];
  int unsigned plan_seq [BANK_SLOTS];

  function automatic logic plan_pass(input int unsigned seq, input int unsigned slot, input int predecessor);
    int first;
    first = predecessor + 1;
    if (slot >= BANK_SLOTS - 3 && first < int'(seq) - 2) first = int'(seq) - 2;
    for (int lowest = first; lowest <= int'(seq); lowest++) begin
      int unsigned next [LINKS];
      logic        held [int unsigned];
      logic        feasible;
      feasible = 1'b1;
      for (int k = 0; k < LINKS; k++) begin
        next[k] = 0;
        while (next[k] < link_count[k] / PACKET_WORDS && packet_seq(k, next[k]) < lowest) next[k]++;
        for (int p = next[k]; p < link_count[k] / PACKET_WORDS; p++) begin
          if (packet_seq(k, p) < lowest) feasible = 1'b0;
        end
      end
      for (int i = 0; i < slot && feasible; i++) begin
        int found;
        found = -1;
        for (int pass = 0; pass < 3 && found < 0; pass++) begin
          for (int k = 0; k < LINKS && found < 0; k++) begin
            int unsigned other;
            logic        windowed;
            logic        ahead;
            if (next[k] >= link_count[k] / PACKET_WORDS) continue;
            other = packet_seq(k, next[k]);
            windowed = other < lowest + 3;
            ahead = 1'b0;
            for (int p = next[k] + 1; p < link_count[k] / PACKET_WORDS; p++) begin
              if (packet_seq(k, p) == seq) ahead = 1'b1;
            end
            if (other == seq || held.exists(other) || other >= lowest + 16) continue;
            if (!windowed && i >= BANK_SLOTS - 3) continue;
            // Packets ahead of the measured segment on its own links go first.
            if (pass == 0 && !ahead) continue;
            if (pass == 1 && windowed) continue;
            if (pass == 2 && !windowed) continue;
            found = k;
          end
        end
        if (found < 0) begin
          feasible = 1'b0;
        end else begin
          plan_seq[i] = packet_seq(found, next[found]);
          plan_link[i] = found;
          held[plan_seq[i]] = 1'b1;
          next[found]++;
        end
      end
      for (int k = 0; k < LINKS && feasible; k++) begin
        for (int p = next[k]; p < link_count[k] / PACKET_WORDS; p++) begin
          if (packet_seq(k, p) == seq && p != next[k]) feasible = 1'b0;
        end
      end
      if (feasible) begin
        plan_lowest = lowest;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic kind_pass(input int unsigned seq, input int unsigned slot, output int unsigned latency,
                           output logic placed);
    logic [31:0] data;
    int unsigned start;
    int          target;
    target = seg_by_key[seq];
    latency = 0;
    placed = plan_pass(seq, slot, seg_predecessor[target] < 0 ? -1 : int'(seg_key[seg_predecessor[target]] % 1024));
    if (!placed) return;
    pulse_resets(1'b1, 1'b0, 1'b0, core_min_ns, 0.0, 0.0);
    core_reset_values();
    wait (!drain_busy);
    repeat (20) @(posedge clk_core);
    restart_scoreboard();
    for (int k = 0; k < LINKS; k++) begin
      link_start[k] = 0;
      packets_open[k] = 0;
      for (int p = 0; p < MAX_PACKETS; p++) packet_burst[k][p] = 1;
    end
    for (int i = 0; i < segments; i++) begin
      seg_done_cycle[i] = 0;
      seg_side_cycle[i][0] = 0;
      seg_side_cycle[i][1] = 0;
    end
    open_burst = 0;
    replay_coefficients = !coefficients_kept;
    play_regs();
    replay_coefficients = 1'b1;
    coefficients_kept = 1'b1;
    arm_links(0);

    // EARLIER SEGMENTS
    if (plan_lowest > 0) begin
      for (int k = 0; k < LINKS; k++) begin
        while (packets_open[k] < link_count[k] / PACKET_WORDS && packet_seq(k, packets_open[k]) < plan_lowest) begin
          packet_burst[k][packets_open[k]] = 0;
          packets_open[k]++;
        end
      end
      wait_packets_sent();
      wait_stitcher_idle();
    end

    // HOLDERS TAKE THE LOWER SLOTS
    for (int i = 0; i < slot; i++) begin
      packet_burst[plan_link[i]][packets_open[plan_link[i]]] = 0;
      packets_open[plan_link[i]]++;
      if (i == BANK_SLOTS - 4 || i == slot - 1) wait_packets_sent();
    end
    reg_read(STATUS, data);
    if (data[4:1] != 4'(slot)) fail($sformatf("STATUS shows %0d slots in use before segment %0d in slot %0d", data[4:1], seq, slot));
    if (slot > 0) begin
      string held;
      held = "";
      for (int i = 0; i < slot; i++) held = {held, $sformatf(" %0d", plan_seq[i])};
      $display("INFO segments below %0d sent first, slots 0 to %0d held by one side of segments%s", plan_lowest, slot - 1, held);
    end

    // THE SEGMENT ALONE
    bank_watch = 1'b1;
    open_packet(seq);
    open_packet(seq);
    start = cycle;
    wait (!bank_watch || cycle - start > 10000);
    if (bank_watch || seg_done_cycle[target] == 0) begin
      fail($sformatf("segment %0d in slot %0d was not written", seq, slot));
    end else begin
      latency = bank_first_w - seg_done_cycle[target];
    end
    bank_watch = 1'b0;
  endtask

  task automatic bank_latency();
    int unsigned latency;
    int unsigned limit;
    int unsigned worst;
    logic        limited;
    logic        placed;
    worst = 0;
    limited = $value$plusargs("latency_limit=%d", limit);
    for (int kind = 0; kind < KINDS; kind++) begin
      int unsigned lowest;
      int unsigned highest;
      int unsigned measured;
      int unsigned kind_start;
      measured = 0;
      kind_start = cycle;
      if (kind == 0 || KIND_CASE[kind] != KIND_CASE[kind - 1]) begin
        pulse_resets(1'b1, 1'b0, 1'b0, core_min_ns, 0.0, 0.0);
        core_reset_values();
        wait (!drain_busy);
        repeat (20) @(posedge clk_core);
        for (int k = 0; k < LINKS; k++) link_armed[k] = 1'b0;
        expect_map.delete();
        seg_by_key.delete();
        seg_by_place.delete();
        written_pairs = 0;
        case_dir = {"tests/cases/", KIND_CASE[kind]};
        load_case();
        coefficients_kept = 1'b0;
        aw_ready_percent = 100;
        w_ready_percent = 100;
        b_delay_max = 2;
      end
      lowest = 32'hFFFF_FFFF;
      highest = 0;
      for (int slot = 0; slot < BANK_SLOTS; slot++) begin
        kind_pass(KIND_SEQ[kind], slot, latency, placed);
        if (!placed) begin
          $display("INFO segment %0d of %s cannot be put into slot %0d: too few younger segments on free links", KIND_SEQ[kind], KIND_CASE[kind], slot);
          continue;
        end
        measured++;
        $display("INFO segment %0d of %s (%s) in slot %0d, luma and chroma banks %0d and %0d: first W %0d cycles after its last band word",
                 KIND_SEQ[kind], KIND_CASE[kind], KIND_NAME[kind], slot, slot, (slot + 1) % BANK_SLOTS, latency);
        if (latency < lowest) lowest = latency;
        if (latency > highest) highest = latency;
      end
      $display("INFO segment latency of %s: %0d to %0d cycles over %0d slots, measured in %0d cycles", KIND_NAME[kind], lowest,
               highest, measured, cycle - kind_start);
      if (measured == 0) fail($sformatf("segment latency of %s measured in no slot", KIND_NAME[kind]));
      if (highest - lowest > 1) fail($sformatf("segment latency of %s varies from %0d to %0d cycles across the banks", KIND_NAME[kind], lowest, highest));
      if (limited && highest > limit) fail($sformatf("segment latency of %s is %0d cycles in some bank, above %0d", KIND_NAME[kind], highest, limit));
      if (highest > worst) worst = highest;
    end
    if (!limited && worst > LATENCY_LIMIT) $display("INFO segment latency up to %0d cycles, above the limit of %0d", worst, LATENCY_LIMIT);
    $display("FIGURE segment_latency %0d", worst);

    // PICTURE COMPLETED
    for (int k = 0; k < LINKS; k++) begin
      for (int p = 0; p < MAX_PACKETS; p++) packet_burst[k][p] = 0;
    end
    wait_case_done();
    end_checks(32'h0);
  endtask

  // WORKLOAD
  task automatic run_workload();
    int unsigned luma_total;
    int unsigned worst_latency;
    int unsigned worst_any;
    logic        latency_seen;
    logic [31:0] data;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_delay_max = 2;
    open_burst = 0;
    play_regs();
    arm_links(0);
    $display("FIGURE active_start_ns %0d", $rtoi($realtime));
    for (int b = 0; b < bursts; b++) begin
      burst_now = b;
      open_burst = b;
      forever begin
        logic delivered;
        delivered = 1'b1;
        for (int k = 0; k < LINKS; k++) begin
          if (link_index[k] < burst_end_index[k][b]) delivered = 1'b0;
        end
        if (delivered) break;
        repeat (16) @(posedge clk_core);
      end
      forever begin
        wait (burst_seen[b] && cycle - last_w_cycle > 200 && outstanding == 0);
        reg_read(STATUS, data);
        if (data[4:0] == 5'd0) break;
        repeat (64) @(posedge clk_core);
      end
      gap_start_cycle = cycle;
      if (b + 1 < bursts) repeat (400) @(posedge clk_core);
    end
    $display("FIGURE active_end_ns %0d", $rtoi($realtime));
    wait_case_done();
    end_checks(32'h0);

    // THROUGHPUT AND LATENCY
    luma_total = 0;
    worst_latency = 0;
    worst_any = 0;
    latency_seen = 1'b0;
    for (int b = 0; b < bursts; b++) begin
      int first_segment;
      first_segment = -1;
      if (!burst_seen[b]) continue;
      luma_total += burst_luma[b];
      for (int s = 0; s < segments; s++) begin
        if (seg_burst[s] == b && (first_segment < 0 || seg_done_cycle[s] < seg_done_cycle[first_segment])) begin
          first_segment = s;
        end
      end
      if (first_segment >= 0) begin
        int unsigned latency;
        logic idle_start;
        string note;
        latency = burst_first_w[b] - seg_done_cycle[first_segment];
        idle_start = seg_predecessor[first_segment] < 0 || seg_burst[seg_predecessor[first_segment]] != b;
        note = idle_start ? "" : " (its predecessor was in the burst)";
        $display("INFO burst %0d: W from cycle %0d to %0d, %0d luma blocks at %0.3f cycles a block after segment %0d, which was done first at %0d, first W %0d cycles later%s",
                 b, burst_first_w[b], burst_last_w[b], burst_luma[b] / 16, sustained_rate(b, b), seg_key[first_segment],
                 seg_done_cycle[first_segment], latency, note);
        if (latency > worst_any) worst_any = latency;
        if (idle_start) begin
          latency_seen = 1'b1;
          if (latency > worst_latency) worst_latency = latency;
        end
      end
    end
    if (luma_total >= 16) begin
      $display("FIGURE cycles_per_block %0.3f", sustained_rate(0, bursts - 1));
      $display("INFO cycles_per_block over the whole span %0.3f", span_rate(0, bursts - 1));
    end else begin
      fail("the workload wrote no luma block");
    end
    $display("FIGURE workload_latency %0d", latency_seen ? worst_latency : worst_any);
  endtask

  // CORE-DOMAIN RESET MID-TRAFFIC
  task automatic run_rst_core();
    logic [31:0] data;
    logic [31:0] value;
    logic        acked;
    real         fall_time;
    int unsigned threshold;
    int unsigned since;
    logic        aw_seen;
    aw_ready_percent = 85;
    w_ready_percent = 75;
    b_delay_max = 16;

    // RESET DURING INGEST WITH A CORE WRITE IN FLIGHT
    play_regs();
    arm_links(10);
    threshold = 60 + random_below(150);
    wait (link_index[0] >= threshold);
    value = next_random();
    fork
      reg_access(1'b1, COEF_DATA1, value, 1'b0, data, acked);
      begin
        repeat (random_below(4)) @(posedge clk_reg);
        #(random_below(4000) / 1000.0);
        fall_time = $realtime;
        release_ports_late(300);
        pulse_resets(1'b1, 1'b0, 1'b0, core_min_ns, 0.0, 0.0);
        core_reset_values();
      end
    join
    if (!acked) fail("core write in flight across rst_core_n got no reg_ack");
    reg_read(COEF_DATA1, data);
    if (data !== value && data !== 32'd0) fail($sformatf("COEF_DATA1 reads %h after a write of %h across rst_core_n", data, value));
    reg_expect(LINK_EN, 32'hFF, 32'h0, "LINK_EN after rst_core_n");
    $display("INFO rst_core_n during ingest done, replaying");
    restart_scoreboard();
    play_regs();
    for (int pass = 0; pass < 2; pass++) begin
      int unsigned stall_after;

      // RESET MID-BURST UNDER W BACK-PRESSURE
      threshold = aw_count + 8 + random_below(24);
      wait (aw_count > threshold);
      w_stall = 1'b1;
      since = cycle;
      wait (aw_count > w_count + 1 || (axi_awvalid === 1'b1 && axi_awready !== 1'b1) || cycle > since + 300);
      // The reset falls in the cycle after an AW is first presented.
      aw_seen = axi_awvalid === 1'b1;
      forever begin
        @(posedge clk_core);
        if ((axi_awvalid === 1'b1 && !aw_seen) || cycle > since + 600) break;
        aw_seen = axi_awvalid === 1'b1;
      end
      #(random_below(700) / 1000.0 * core_period_ns);
      stall_after = (pass == 0) ? 10 + random_below(20) : 120 + random_below(60);
      release_ports_late(300);
      fork
        begin
          repeat (stall_after) @(posedge clk_core);
          w_stall = 1'b0;
        end
        begin
          real released;
          rst_core_n = 1'b0;
          fall_time = $realtime;
          repeat (2) @(posedge clk_reg);
          value = next_random();
          reg_write(SCRATCH, value);
          reg_read(RST_STATUS, data);
          if ($realtime - fall_time < core_min_ns && data[0] !== 1'b1) fail("RST_STATUS bit 0 low during rst_core_n");
          reg_expect(SCRATCH, 32'hFFFF_FFFF, value, "SCRATCH during rst_core_n");
          if ($realtime - fall_time < core_min_ns) #(core_min_ns - ($realtime - fall_time));
          rst_core_n = 1'b1;
          core_reset_values();
          released = $realtime;
          reg_access(1'b0, CREDIT_INIT, '0, 1'b1, data, acked);
          if (!acked || data !== 32'd8) fail($sformatf("CREDIT_INIT reads %h in the first access after rst_core_n", data));
          $display("INFO rst_core_n %0d: %0.1f ns long, first access acknowledged %0.1f ns after the release",
                   pass, released - fall_time, reg_ack_time - released);
        end
      join
      wait (!drain_busy);
      reg_expect(LINK_EN, 32'hFF, 32'h0, "LINK_EN after rst_core_n");
      $display("INFO rst_core_n mid-burst %0d done, replaying", pass);
      restart_scoreboard();
      play_regs();
    end
    wait_case_done();
    end_checks(32'h0);
  endtask

  // REGISTER-DOMAIN RESET WITH AN ACCESS IN FLIGHT
  task automatic run_rst_reg();
    logic [31:0] data;
    play_regs();
    arm_links(20);
    for (int i = 0; i < 18; i++) begin
      logic        write;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] probe;
      logic [31:0] scratch;
      logic [31:0] flight_rdata;
      logic        flight_acked;
      logic        acked;
      write = i < 9;
      old_value = next_random();
      new_value = next_random();
      probe = next_random();
      scratch = next_random() | 32'h1;
      reg_write(COEF_DATA0, old_value);
      reg_write(COEF_DATA1, probe);
      reg_write(SCRATCH, scratch);
      fork
        reg_access(write, COEF_DATA0, new_value, 1'b0, flight_rdata, flight_acked);
        begin
          @(negedge clk_reg);
          repeat (i % 9) @(posedge clk_reg);
          #(random_below($rtoi(reg_period_ns * 1000.0)) / 1000.0);
          pulse_resets(1'b0, 1'b1, 1'b0, 0.0, reg_min_ns + random_below(2000) / 1000.0, 0.0);
        end
      join
      if (i % 2 == 1) begin
        reg_access(1'b0, COEF_DATA1, '0, 1'b1, data, acked);
      end else begin
        repeat (6) @(posedge clk_reg);
        reg_access(1'b0, COEF_DATA1, '0, 1'b0, data, acked);
      end
      if (!acked || data !== probe) fail($sformatf("COEF_DATA1 reads %h after rst_reg_n, expected %h", data, probe));
      reg_read(COEF_DATA0, data);
      if (!write && data !== old_value) fail($sformatf("COEF_DATA0 reads %h after a read across rst_reg_n, expected %h", data, old_value));
      if (write && data !== old_value && data !== new_value) begin
        fail($sformatf("COEF_DATA0 reads %h after a write of %h across rst_reg_n, old value %h", data, new_value, old_value));
      end
      if (!write && flight_acked && flight_rdata !== old_value) begin
        fail($sformatf("read of COEF_DATA0 returned %h, expected %h", flight_rdata, old_value));
      end
      if (write) begin
        reg_write(COEF_DATA0, new_value);
        reg_expect(COEF_DATA0, 32'hFFFF_FFFF, new_value, "repeated write after rst_reg_n");
      end
      reg_expect(SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after rst_reg_n");
      foreach (shadow[addr]) begin
        if (addr != LINK_EN && addr != CREDIT_INIT && !(addr >= COEF_ADDR && addr <= COEF_DATA3)) begin
          reg_expect(addr, 32'hFFFF_FFFF, shadow[addr] & register_mask(addr), "core register after rst_reg_n");
        end
      end
      if (i == 8) $display("INFO rst_reg_n with writes in flight done at cycle %0d", cycle);
    end

    // RESET BYPASSED IN SCAN MODE
    // scan_mode holds every synchronizer output low, so rst_reg_n alone must leave SCRATCH as it was.
    begin
      logic [31:0] scratch;
      scratch = next_random() | 32'h1;
      reg_write(SCRATCH, scratch);
      @(negedge clk_reg);
      scan_mode = 1'b1;
      pulse_resets(1'b0, 1'b1, 1'b0, 0.0, reg_min_ns, 0.0);
      repeat (4) @(posedge clk_reg);
      reg_expect(SCRATCH, 32'hFFFF_FFFF, scratch, "SCRATCH after rst_reg_n in scan mode");
      @(negedge clk_reg);
      scan_mode = 1'b0;
      repeat (4) @(posedge clk_reg);
      reg_expect(SCRATCH, 32'hFFFF_FFFF, scratch, "SCRATCH after scan mode");
    end
    wait_case_done();
    end_checks(32'h0);
  endtask

  // MINIMUM RESET LENGTHS
  task automatic run_rst_min();
    logic [31:0] current;
    logic [31:0] data;
    logic        acked;
    int unsigned threshold;
    current = 32'd8;
    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after power-up");
    reg_expect(CREDIT_INIT, 32'hFFFF_FFFF, 32'd8, "CREDIT_INIT after power-up");
    reg_expect(RST_STATUS, 32'h1, 32'h0, "RST_STATUS after power-up");
    for (int combo = 1; combo < 8; combo++) begin
      for (int offset = 0; offset < 8; offset++) begin
        logic        write;
        logic        core_hit;
        logic [31:0] value;
        logic [31:0] scratch;
        logic [31:0] rdata;
        logic        acked;
        write = offset % 2 == 0;
        core_hit = combo[0] || combo[2];
        value = 1 + random_below(7);
        if (value == current) value = (value % 7) + 1;
        scratch = next_random() | 32'h1;
        reg_write(SCRATCH, scratch);
        fork
          begin
            reg_access(write, CREDIT_INIT, value, 1'b0, rdata, acked);
            while (!acked) begin
              wait (rst_reg_n);
              reg_access(write, CREDIT_INIT, value, 1'b1, rdata, acked);
            end
          end
          begin
            @(negedge clk_reg);
            repeat (offset) @(posedge clk_reg);
            #(random_below($rtoi(reg_period_ns * 1000.0)) / 1000.0);
            pulse_resets(combo[0], combo[1], combo[2], core_min_ns, reg_min_ns, fabric_min_ns);
          end
        join
        if (core_hit) core_reset_values();
        if (!write && rdata !== current && !(core_hit && rdata === 32'd8)) begin
          fail($sformatf("read of CREDIT_INIT returned %h (resets %0d, offset %0d), held %h", rdata, combo, offset, current));
        end
        reg_read(CREDIT_INIT, data);
        if (write && data !== value && !(core_hit && data === 32'd8)) begin
          fail($sformatf("CREDIT_INIT reads %h after writing %h (resets %0d, offset %0d)", data, value, combo, offset));
        end
        if (!write && data !== (core_hit ? 32'd8 : current)) begin
          fail($sformatf("CREDIT_INIT reads %h (resets %0d, offset %0d)", data, combo, offset));
        end
        current = data;
        reg_expect(SCRATCH, 32'hFFFF_FFFF, combo[1] ? 32'h0 : scratch, "SCRATCH after the resets");
        reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the resets");
        if (core_hit) reg_expect(LINK_EN, 32'hFF, 32'h0, "LINK_EN after the resets");
      end
    end
    $display("INFO reset sweep done at cycle %0d", cycle);

    // FABRIC RESET MID-BURST
    reg_write(CREDIT_INIT, 32'd8);
    credit_init_value = 32'd8;
    play_regs();
    arm_links(5);
    threshold = 10 + random_below(30);
    wait (aw_count > threshold);
    #(random_below(700) / 1000.0 * core_period_ns);
    release_ports_late(50);
    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, fabric_min_ns);
    core_reset_values();
    reg_access(1'b0, CREDIT_INIT, '0, 1'b1, data, acked);
    if (!acked || data !== 32'd8) fail($sformatf("CREDIT_INIT reads %h in the first access after rst_fabric_n", data));
    reg_expect(LINK_EN, 32'hFF, 32'h0, "LINK_EN after rst_fabric_n");
    restart_scoreboard();
    play_regs();
    wait_case_done();
    end_checks(32'h0);
  endtask

  // REGISTER MAP
  function automatic logic [31:0] register_mask(input logic [15:0] addr);
    case (addr)
      SCRATCH: return 32'hFFFF_FFFF;
      CTRL: return 32'h1;
      CREDIT_INIT: return 32'hF;
      PIC_SIZE: return 32'h007F_007F;
      TILES: return 32'h77;
      STRIDE: return 32'hF_FFE0;
      16'h0170, 16'h0178, 16'h0180, 16'h0188: return 32'hFFFF_FFE0;
      16'h0174, 16'h017C, 16'h0184, 16'h018C: return 32'hFF;
      16'h0190, 16'h0194: return 32'h1;
      COEF_ADDR: return 32'h1FF;
      16'h01B4, 16'h01B8, 16'h01BC, 16'h01C0: return 32'hFFFF_FFFF;
      default: begin
        if (addr >= 16'h0120 && addr <= 16'h0158 && addr != 16'h013C) return 32'h3F;
        return 32'h0;
      end
    endcase
  endfunction

  task automatic run_regs();
    logic [15:0] rw_list [$];
    logic [15:0] unlisted [$];
    logic [31:0] data;
    logic [31:0] patterns [3];

    // RESET VALUES
    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(RST_STATUS, 32'hFFFF_FFFF, 32'h0, "RST_STATUS");
    reg_expect(CREDIT_INIT, 32'hFFFF_FFFF, 32'd8, "CREDIT_INIT reset value");
    for (int a = 16'h0008; a <= 16'h01E0; a += 4) begin
      if (a >= 16'h000C && a < 16'h0100) continue;
      if (a == CREDIT_INIT) continue;
      reg_expect(a, 32'hFFFF_FFFF, 32'h0, "reset value");
    end

    // READ AND WRITE
    rw_list = {SCRATCH, CTRL, CREDIT_INIT, PIC_SIZE, TILES, STRIDE, 16'h0170, 16'h0174, 16'h0178, 16'h017C,
               16'h0180, 16'h0184, 16'h0188, 16'h018C, 16'h0190, 16'h0194, COEF_ADDR, 16'h01B4, 16'h01B8,
               16'h01BC, 16'h01C0};
    for (int i = 0; i < 7; i++) begin
      rw_list.push_back(16'h0120 + 4 * i);
      rw_list.push_back(16'h0140 + 4 * i);
    end
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = next_random();
    patterns[2] = 32'h0;
    for (int p = 0; p < 3; p++) begin
      foreach (rw_list[i]) reg_write(rw_list[i], patterns[p] ^ {rw_list[i], rw_list[i]} & {32{p == 1}});
      foreach (rw_list[i]) begin
        reg_expect(rw_list[i], 32'hFFFF_FFFF, (patterns[p] ^ {rw_list[i], rw_list[i]} & {32{p == 1}}) &
                   register_mask(rw_list[i]), "read back");
      end
    end

    // ADDRESS DECODE
    reg_write(16'h000B, 32'h1234_5678);
    reg_expect(SCRATCH, 32'hFFFF_FFFF, 32'h1234_5678, "SCRATCH through address bits 1:0");
    unlisted = {16'h000C, 16'h0010, 16'h00FC, 16'h0114, 16'h013C, 16'h015C, 16'h0164, 16'h01A4, 16'h01C4,
                16'h01D8, 16'h01E4, 16'h0200, 16'h1000, 16'hFFFC};
    foreach (unlisted[i]) reg_write(unlisted[i], 32'hFFFF_FFFF);
    foreach (unlisted[i]) reg_expect(unlisted[i], 32'hFFFF_FFFF, 32'h0, "unlisted address");
    foreach (rw_list[i]) begin
      if (rw_list[i] != SCRATCH) reg_expect(rw_list[i], 32'hFFFF_FFFF, 32'h0, "after unlisted writes");
    end
    reg_write(ID, 32'h0);
    reg_write(RST_STATUS, 32'h1);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(PIC_DONE, 32'hFFFF);
    reg_write(ERR, 32'hFFFF_FFFF);
    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(RST_STATUS, 32'hFFFF_FFFF, 32'h0, "RST_STATUS after a write");
    reg_expect(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    reg_expect(PIC_DONE, 32'hFFFF_FFFF, 32'h0, "PIC_DONE after a write");
    reg_expect(ERR, 32'hFFFF_FFFF, 32'h0, "ERR after a write");
    reg_write(CREDIT_INIT, 32'd8);

    // CREDIT GRANTS
    // Links 0 and 1 carry the picture. The others stay disabled, as integration requires.
    credit_check(3, 2'b01, 3, 0, "CREDIT_INIT 3");
    credit_check(0, 2'b11, 3, 8, "CREDIT_INIT 0 grants 8");
    reg_write(CREDIT_INIT, 32'd12);
    reg_expect(CREDIT_INIT, 32'hFFFF_FFFF, 32'd12, "CREDIT_INIT 12 reads back");
    repeat (20) @(posedge clk_core);
    if (link_credits[0] != 3 || link_credits[1] != 8) fail("a CREDIT_INIT write changed an enabled link");
    pulse_resets(1'b1, 1'b0, 1'b0, core_min_ns, 0.0, 0.0);
    core_reset_values();
    repeat (20) @(posedge clk_core);
    reg_expect(LINK_EN, 32'hFF, 32'h0, "LINK_EN after rst_core_n");
    reg_expect(CREDIT_INIT, 32'hFFFF_FFFF, 32'd8, "CREDIT_INIT after rst_core_n");
    credit_check(12, 2'b01, 8, 0, "CREDIT_INIT 12 grants 8");
    credit_check(1, 2'b10, 8, 1, "CREDIT_INIT 1");
    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, fabric_min_ns);
    core_reset_values();
    repeat (20) @(posedge clk_core);

    // DISABLED LINKS IGNORE WORDS
    for (int k = 0; k < LINKS; k++) link_force[k] = link_count[k] > 0;
    repeat (30) @(posedge clk_core);
    for (int k = 0; k < LINKS; k++) link_force[k] = 1'b0;

    // ERR.AXI SET AGAINST W1C
    // Responses 40 on come back with SLVERR while ERR is cleared over and over. A read must show the bit
    // when an error surely came after the clear, and must not when none can have.
    slverr_first = 40;
    slverr_last = 32'hFFFF_FFFF;
    play_regs();
    refuse_loaded_words();
    arm_links(0);
    wait (b_count > 45);
    for (int i = 0; i < 12; i++) begin
      int unsigned clear_raise;
      int unsigned clear_ack;
      int unsigned read_raise;
      logic must_set;
      logic may_set;
      if (i == 8) slverr_last = 0;
      repeat (random_below(40)) @(posedge clk_core);
      reg_write(ERR, ERR_AXI);
      clear_raise = reg_raise_cycle;
      clear_ack = reg_ack_cycle;
      repeat (random_below(60)) @(posedge clk_core);
      reg_read(ERR, data);
      read_raise = reg_raise_cycle;
      must_set = 1'b0;
      may_set = 1'b0;
      foreach (slverr_cycles[j]) begin
        if (slverr_cycles[j] > clear_ack && slverr_cycles[j] + 6 < read_raise) must_set = 1'b1;
        if (slverr_cycles[j] + 6 >= clear_raise && slverr_cycles[j] <= reg_ack_cycle) may_set = 1'b1;
      end
      if (must_set && data[9] !== 1'b1) fail("ERR.AXI clear while an error response came after the clear");
      if (!must_set && !may_set && data[9] !== 1'b0) fail("ERR.AXI set with no error response since the clear");
    end
    wait_case_done();
    slverr_last = 0;
    reg_write(ERR, ERR_AXI);
    end_checks(32'h0);
    busy_pass();

    // COEFFICIENT WRITE REFUSED
    reg_write(COEF_STATE, 32'h2);
    reg_expect(COEF_STATE, 32'h3, 32'h2, "COEF_STATE marks copy 1");
    reg_write(COEF_ADDR, 32'h105);
    reg_write(COEF_DATA3, 32'hDEAD_BEEF);
    reg_expect(ERR, 32'h7FF, ERR_COEF_REFUSED, "ERR after a refused coefficient write");
    reg_write(COEF_ADDR, 32'h005);
    reg_write(COEF_DATA3, 32'hDEAD_BEEF);
    reg_expect(ERR, 32'h7FF, ERR_COEF_REFUSED, "ERR keeps the refusal");
    reg_write(ERR, 32'h0);
    reg_expect(ERR, 32'h7FF, ERR_COEF_REFUSED, "ERR after writing 0");
    reg_write(ERR, ERR_COEF_REFUSED);
    reg_expect(ERR, 32'h7FF, 32'h0, "ERR after W1C");
    reg_write(COEF_STATE, 32'h0);
    reg_expect(COEF_STATE, 32'h3, 32'h2, "COEF_STATE after writing 0");

    // HEADER ERRORS
    // A side packet that does not start with a header, then a header of a segment that the picture
    // does not have. Each leaves the stitcher unspecified, so the core domain is reset after it.
    header_error(0, {4'h4, 124'h0}, "a luma word where a header must be");
    header_error(1, {4'h1, 4'h0, 92'h0, 6'd0, 6'd1, 3'd5, 1'b0, 1'b1, 1'b0, 10'd0}, "a header on boundary 5 of a two-tile picture");

    link_overflow();
  endtask

  // BUSY UNTIL THE LAST RESPONSE
  // The picture is sent again after a core reset with the fabric always ready, and the responses are
  // held back from the last eight samples on. Once the picture has ended and its last W beat has gone,
  // STATUS must read busy while writes await their B, and idle after the last B.
  task automatic busy_pass();
    logic [31:0] data;
    int unsigned awaiting;
    int unsigned start;
    pulse_resets(1'b1, 1'b0, 1'b0, core_min_ns, 0.0, 0.0);
    core_reset_values();
    wait (!drain_busy);
    repeat (20) @(posedge clk_core);
    restart_scoreboard();
    aw_ready_percent = 100;
    w_ready_percent = 100;
    play_regs();
    arm_links(0);
    start = cycle;
    wait (expect_pairs - written_pairs <= 8 || cycle - start > 20000);
    b_hold = 1'b1;
    wait (written_pairs == expect_pairs || cycle - start > 20000);
    repeat (200) @(posedge clk_core);
    awaiting = outstanding;
    reg_read(STATUS, data);
    if (awaiting == 0) begin
      fail("no write awaits its B with the responses held back, so STATUS busy is not judged");
    end else if (data[0] !== 1'b1) begin
      fail($sformatf("STATUS busy 0 with %0d writes awaiting B, 200 cycles after the last W beat (STATUS %h)", awaiting, data));
    end
    reg_expect(PIC_DONE, 32'hFFFF, pictures, "PIC_DONE with the last responses held back");
    $display("INFO STATUS %h with %0d writes awaiting B at cycle %0d", data, awaiting, cycle);
    b_hold = 1'b0;
    wait (outstanding == 0);
    repeat (20) @(posedge clk_core);
    reg_read(STATUS, data);
    if (data[0] !== 1'b0) fail($sformatf("STATUS busy 1 after the last B (STATUS %h)", data));
    wait_case_done();
    end_checks(32'h0);
  endtask

  // Copy 0 is loaded, so every word of it that the case uses is written again with other data and
  // refused. The picture must still match the model.
  task automatic refuse_loaded_words();
    int unsigned refused;
    refused = 0;
    reg_write(COEF_DATA0, next_random());
    reg_write(COEF_DATA1, next_random());
    reg_write(COEF_DATA2, next_random());
    for (int i = 0; i < reg_count; i++) begin
      if (reg_lines[i][47:32] == COEF_ADDR && reg_lines[i][8] == 1'b0) begin
        reg_write(COEF_ADDR, reg_lines[i][31:0]);
        reg_write(COEF_DATA3, next_random());
        refused++;
      end
    end
    reg_expect(ERR, 32'h7FF, ERR_COEF_REFUSED, "ERR after writes to a loaded copy");
    reg_write(ERR, ERR_COEF_REFUSED);
    $display("INFO %0d words of loaded copy 0 written again and refused", refused);
  endtask

  // LINK OVERFLOW
  // Link 0 sends side 0 of the eight segments of a 2 x 8 CTU picture, and link 1 stays silent. Seven
  // segments take slots. The eighth header finds three slots free and waits, so the FIFO fills and the
  // credits stop. One word more than the credits must then be dropped and flagged.
  task automatic link_overflow();
    localparam int unsigned PACKETS = 8;
    int unsigned expected_index;
    int unsigned start;
    logic [31:0] data;
    for (int k = 0; k < LINKS; k++) begin
      link_count[k] = 0;
      link_armed[k] = 1'b0;
    end
    for (int p = 0; p < PACKETS; p++) begin
      int unsigned base;
      base = p * PACKET_WORDS;
      link_words[base] = {4'h1, 4'h0, 92'h0, 6'(p), 6'd1, 3'd0, 1'b0, 1'b0, 1'b0, 10'(p)};
      link_words[base + 1] = {4'h2, 124'h0};
      link_words[base + 2] = {4'h3, 124'h0};
      for (int r = 0; r < 64; r++) begin
        link_words[base + 3 + 4 * r] = {4'h4, 124'h0};
        link_words[base + 4 + 4 * r] = {4'h4, 124'h0};
        link_words[base + 5 + 4 * r] = {4'h5, 124'h0};
        link_words[base + 6 + 4 * r] = {4'h6, 124'h0};
      end
    end
    link_count[0] = PACKETS * PACKET_WORDS;
    reg_write(PIC_SIZE, 32'h0008_0002);
    reg_write(TILES, 32'h1);
    reg_write(16'h0120, 32'd1);
    enable_links(8'h01);
    reg_write(LINK_EN, 32'h1);
    link_gap[0] = 0;
    link_armed[0] = 1'b1;

    start = cycle;
    do @(posedge clk_core);
    while (!(link_credits[0] == 0 && link_idle[0] > 300) && link_index[0] != link_count[0] && cycle - start < 30000);
    expected_index = (PACKETS - 1) * PACKET_WORDS + granted(credit_init_value);
    if (link_index[0] != expected_index) begin
      fail($sformatf("link 0 sent %0d words before its credits stopped, expected %0d with the eighth header waiting for a slot",
                     link_index[0], expected_index));
    end
    reg_expect(ERR, 32'h7FF, 32'h0, "ERR before the overflow");

    // ONE WORD BEYOND THE CREDITS
    link_overdraw[0] = 1'b1;
    start = cycle;
    do @(posedge clk_core);
    while (!(link_valid[0] === 1'b1 && link_junk[0]) && cycle - start < 10);
    link_overdraw[0] = 1'b0;
    writes_judged = 1'b0;
    link_limit[0] = 32'hFFFF;
    repeat (20) @(posedge clk_core);
    reg_expect(ERR, 32'h7FF, 32'h1, "ERR after a word beyond the credits of link 0");
    $display("INFO link 0 overflowed after %0d words at cycle %0d", link_index[0], cycle);

    // Other links are still granted their credits.
    enable_links(8'h02);
    reg_write(LINK_EN, 32'h2);
    repeat (30) @(posedge clk_core);
    if (link_credits[1] != granted(credit_init_value)) begin
      fail($sformatf("link 1 holds %0d credits after an overflow on link 0, granted %0d", link_credits[1],
                     granted(credit_init_value)));
    end

    // A core-domain reset clears the overflow.
    link_armed[0] = 1'b0;
    pulse_resets(1'b1, 1'b0, 1'b0, core_min_ns, 0.0, 0.0);
    core_reset_values();
    wait (!drain_busy);
    repeat (20) @(posedge clk_core);
    writes_judged = 1'b1;
    reg_expect(ERR, 32'h7FF, 32'h0, "ERR after rst_core_n");
    reg_expect(LINK_EN, 32'hFF, 32'h0, "LINK_EN after rst_core_n");
    enable_links(8'h01);
    reg_write(LINK_EN, 32'h1);
    repeat (30) @(posedge clk_core);
    if (link_credits[0] != 8) fail($sformatf("link 0 holds %0d credits after rst_core_n cleared the overflow, granted 8", link_credits[0]));
  endtask

  // Sends one bad first word on a link of the configured picture and expects ERR.HEADER. The core
  // domain is reset before and after, and writes in between are not judged because they are unspecified.
  task automatic header_error(input int unsigned link, input logic [127:0] word, input string what);
    logic [31:0]  data;
    logic [127:0] saved_word;
    int unsigned  saved_count [LINKS];
    int unsigned  start;
    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, fabric_min_ns);
    core_reset_values();
    repeat (10) @(posedge clk_core);
    saved_word = link_words[link * LINK_WORDS];
    for (int k = 0; k < LINKS; k++) begin
      saved_count[k] = link_count[k];
      link_count[k] = 0;
    end
    link_words[link * LINK_WORDS] = word;
    link_count[link] = 1;
    writes_judged = 1'b0;
    play_regs();
    start = cycle;
    forever begin
      repeat (40) @(posedge clk_core);
      reg_read(ERR, data);
      if (data[10] || cycle - start > 2000) break;
    end
    if (data[10] !== 1'b1) begin
      fail($sformatf("ERR.HEADER not set after %s (ERR reads %h, %0s)", what, data,
                     link_index[link] == 1 ? "the word was taken" : "the word was not sent"));
    end
    if (data[9:0] !== 10'd0) fail($sformatf("ERR reads %h after %s, only HEADER expected", data, what));
    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, fabric_min_ns);
    core_reset_values();
    repeat (10) @(posedge clk_core);
    writes_judged = 1'b1;
    link_words[link * LINK_WORDS] = saved_word;
    for (int k = 0; k < LINKS; k++) link_count[k] = saved_count[k];
    reg_expect(ERR, 32'h7FF, 32'h0, "ERR after rst_fabric_n");
  endtask

  // Writes CREDIT_INIT, sets LINK_EN and checks the credits that each link then holds.
  task automatic credit_check(input logic [31:0] init, input logic [1:0] mask, input int unsigned expect0,
                              input int unsigned expect1, input string what);
    logic [31:0] data;
    reg_write(CREDIT_INIT, init);
    credit_init_value = init;
    enable_links({6'd0, mask});
    reg_write(LINK_EN, {30'd0, mask});
    if (mask[0] && link_credits[0] == 0 && expect0 != 0) fail($sformatf("%s: no credit on link 0 by the reg_ack of LINK_EN", what));
    repeat (30) @(posedge clk_core);
    if (link_credits[0] != expect0 || link_credits[1] != expect1) begin
      fail($sformatf("%s: links hold %0d and %0d credits, expected %0d and %0d", what, link_credits[0],
                     link_credits[1], expect0, expect1));
    end
    reg_expect(LINK_EN, 32'hFF, {30'd0, link_enabled[1], link_enabled[0]}, what);
  endtask

  // MAIN
  initial begin : main
    for (int k = 0; k < LINKS; k++) begin
      port_hold[k] = 1'b0;
      link_count[k] = 0;
      link_gap[k] = 0;
      link_limit[k] = 8;
      link_start[k] = 0;
      link_armed[k] = 1'b0;
      link_stalled[k] = 1'b0;
      link_force[k] = 1'b0;
      link_overdraw[k] = 1'b0;
      link_enabled[k] = 1'b0;
      link_idle[k] = 0;
    end
    for (int b = 0; b < MAX_BURSTS; b++) begin
      burst_seen[b] = 1'b0;
      burst_first_w[b] = 0;
      burst_last_w[b] = 0;
      burst_luma[b] = 0;
    end
    luma_low[0] = '0;
    luma_low[1] = '0;
    luma_high[0] = '0;
    luma_high[1] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("burst=%d", burst_size));
    // The latency passes of the horiz run send the workload and strips cases many times, and the
    // skew run sends the strips case three times.
    if (test_name == "horiz") max_cycles = 600000;
    if (test_name == "skew") max_cycles = 200000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.7407;
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns)) reg_period_ns = 4.0;
    if (burst_size == 0) burst_size = 1;
    random_state = {32'(seed), 32'h5EED_0001} * 64'h2545F4914F6CDD1D;
    core_min_ns = (64.0 * core_period_ns > 6.0 * reg_period_ns) ? 64.0 * core_period_ns : 6.0 * reg_period_ns;
    reg_min_ns = (6.0 * reg_period_ns > 8.0 * core_period_ns) ? 6.0 * reg_period_ns : 8.0 * core_period_ns;
    fabric_min_ns = (8.0 * core_period_ns > 6.0 * reg_period_ns) ? 8.0 * core_period_ns : 6.0 * reg_period_ns;
    $display("INFO test %s seed %0d, clk_core %0.4f ns, clk_reg %0.4f ns", test_name, seed, core_period_ns, reg_period_ns);

    load_case();
    power_up(test_name == "rst_min");
    if (!(test_name inside {"smoke", "horiz", "aps", "twopics", "corners", "backpressure", "skew", "workload",
                            "rst_core", "rst_reg", "rst_min", "regs"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    ready = 1'b1;
  end

  // TESTS
  // Each test is its own process, which keeps the simulator's code for each one small.
  initial begin
    wait (ready);
    if (test_name inside {"smoke", "horiz", "aps", "twopics"}) begin
      aw_ready_percent = 90;
      w_ready_percent = 90;
      b_delay_max = 12;
      if (test_name == "smoke") run_headers_together();
      else run_case(10);
      end_checks(32'h0);
      if (test_name == "horiz") bank_latency();
      if (test_name == "aps") slow_w_pass();
      if (test_name == "smoke") geometry_pass();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "corners") begin
      aw_ready_percent = 80;
      w_ready_percent = 80;
      b_delay_max = 20;
      play_regs();
      arm_links(10);
      run_pause();
      wait_case_done();
      end_checks(32'h0);
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "skew") begin
      run_skew();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

`ifdef POWER_WINDOW
  // POWER WINDOWS
  // The run stops at the end of the window, so the VCD holds that window alone. The idle window
  // starts 50 cycles into the gap after burst 0, and the busy one 500 cycles after the first write
  // of burst 1, when every lane is in use.
  initial begin
    string       window;
    string       vcd_file;
    int unsigned length;
    int unsigned first;
    wait (ready);
    if (test_name == "workload" && $value$plusargs("power_window=%s", window)) begin
      if (!$value$plusargs("power_cycles=%d", length)) length = 300;
      if (!$value$plusargs("power_vcd=%s", vcd_file)) vcd_file = {window, ".vcd"};
      if (window == "idle") begin
        wait (gap_start_cycle != 0);
        repeat (50) @(posedge clk_core);
      end else if (window == "burst") begin
        wait (burst_seen[1]);
        repeat (500) @(posedge clk_core);
      end else begin
        $fatal(1, "unknown power window %s", window);
      end
      first = cycle;
      $dumpfile(vcd_file);
      $dumpvars(0, dut);
      repeat (length) @(posedge clk_core);
      $dumpflush;
      $display("POWER window %s cycles %0d to %0d, burst %0d", window, first, cycle, burst_now);
      $finish;
    end
  end
`endif

  initial begin
    wait (ready);
    if (test_name == "rst_core") begin
      run_rst_core();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "rst_reg") begin
      run_rst_reg();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "rst_min") begin
      run_rst_min();
      finish_run();
    end
  end

  initial begin
    wait (ready);
    if (test_name == "regs") begin
      run_regs();
      finish_run();
    end
  end

endmodule
