// AXI4 write fabric model: random ready, late responses, and the protocol and drain checks.
`timescale 1ns/1ps

module ilf_axi_bfm (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         judge,             // the stitcher's outputs are defined from here on
  input  int unsigned  cycle,
  input  logic [63:0]  seed,
  input  int unsigned  aw_ready_percent,
  input  int unsigned  w_ready_percent,
  input  logic         w_stall,
  input  int unsigned  b_delay_max,
  input  logic         b_hold,            // no response is presented while set
  input  int unsigned  slverr_first,      // responses numbered from 1 in this range get SLVERR
  input  int unsigned  slverr_last,
  input  logic         summarize,         // print the count of each kind of error

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [3:0]   awid,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  output logic         write_valid,       // one completed write, a cycle after its later handshake
  output logic [39:0]  write_addr,
  output logic [255:0] write_data,
  output logic [31:0]  write_strb,
  output int unsigned  write_w_cycle,
  output int unsigned  aw_count,
  output int unsigned  w_count,
  output int unsigned  b_count,
  output int unsigned  outstanding,
  output logic         drain_busy,
  output int unsigned  errors
);

  localparam int unsigned OUTSTANDING_LIMIT = 16;
  localparam int unsigned START_WINDOW = 4;   // edges after rst_core_n falls at which a write may still start
  localparam int unsigned BREADY_WINDOW = 2;  // edges after the last response before bready must fall

  logic [63:0] random_state = 64'h1;
  logic        seeded = 1'b0;

  logic [39:0]  aw_queue [$];
  logic [255:0] w_data_queue [$];
  logic [31:0]  w_strb_queue [$];
  int unsigned  w_cycle_queue [$];
  int unsigned  b_ready_cycle [$];
  logic [1:0]   b_resp_queue [$];
  int unsigned  responses_made;

  logic         aw_held;                  // presented and not taken at the last edge
  logic         w_held;
  logic [39:0]  aw_addr_held;
  logic [23:0]  aw_fields_held;
  logic [255:0] w_data_held;
  logic [31:0]  w_strb_held;
  logic         w_last_held;

  int unsigned  core_edges;               // edges after rst_core_n fell, 1 for the first
  int unsigned  fabric_edges;             // edges after rst_fabric_n fell, 1 for the first
  realtime      core_fall_time = 0.0;
  realtime      fabric_fall_time = 0.0;
  realtime      last_edge_time = 0.0;
  int unsigned  idle_edges;               // edges in reset after the drain
  int unsigned  out_edges;                // edges with the core domain out of reset and no drain

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    write_valid = 1'b0;
    write_addr = '0;
    write_data = '0;
    write_strb = '0;
    write_w_cycle = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    outstanding = 0;
    drain_busy = 1'b0;
    errors = 0;
    responses_made = 0;
    aw_held = 1'b0;
    w_held = 1'b0;
    core_edges = 0;
    fabric_edges = 0;
    idle_edges = 0;
    out_edges = 0;
  end

  function automatic logic [31:0] next_random();
    logic [63:0] state;
    state = random_state;
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state = state;
    return state[63:32] ^ state[31:0];
  endfunction

  // Each kind of error is printed a few times and counted, so that one fault does not hide another.
  int unsigned kind_count [string];

  task automatic report(input string kind, input string message);
    errors++;
    if (!kind_count.exists(kind)) kind_count[kind] = 0;
    kind_count[kind]++;
    if (kind_count[kind] <= 3) $display("ERROR %0t axi: %s", $time, message);
  endtask

  always @(posedge summarize) begin
    foreach (kind_count[kind]) $display("INFO axi errors of kind '%s': %0d", kind, kind_count[kind]);
  end

  function automatic int unsigned larger(input int unsigned a, input int unsigned b);
    return (a > b) ? a : b;
  endfunction

  // EDGES AFTER A RESET FALL
  // An edge in the same time step as the fall is not after it. Which of the edge and the fall the
  // simulator runs first is a race, so the first edge that sees the pin low is judged by the fall time.
  always @(negedge rst_core_n) core_fall_time = $realtime;
  always @(negedge rst_fabric_n) fabric_fall_time = $realtime;

  function automatic int unsigned edges_after(input logic pin_n, input int unsigned count, input realtime fall_time);
    if (pin_n !== 1'b0) return 0;
    if (count > 0) return (count < 100000) ? count + 1 : count;
    return (fall_time >= last_edge_time && fall_time < $realtime) ? 1 : 0;
  endfunction

  // SAMPLING EDGE
  always @(posedge clk) begin
    logic aw_take;
    logic w_take;
    logic aw_starts;
    logic w_starts;
    logic start_closed;

    if (!seeded) begin
      random_state = seed | 64'h1;
      seeded = 1'b1;
    end
    write_valid <= 1'b0;
    core_edges = edges_after(rst_core_n, core_edges, core_fall_time);
    fabric_edges = edges_after(rst_fabric_n, fabric_edges, fabric_fall_time);
    last_edge_time = $realtime;

    if (!rst_fabric_n) begin
      // FABRIC RESET
      // The fabric is reset with rst_fabric_n, so it forgets every write as the stitcher does. The
      // outputs are low from the second edge after the fall, so the third edge is the first to see it.
      if (fabric_edges >= 3 && (awvalid !== 1'b0 || wvalid !== 1'b0 || bready !== 1'b0)) begin
        report("fabric reset", $sformatf("awvalid %b wvalid %b bready %b while rst_fabric_n is asserted", awvalid, wvalid, bready));
      end
      aw_queue.delete();
      w_data_queue.delete();
      w_strb_queue.delete();
      w_cycle_queue.delete();
      b_ready_cycle.delete();
      b_resp_queue.delete();
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      outstanding = 0;
      drain_busy = 1'b0;
      aw_held = 1'b0;
      w_held = 1'b0;
      idle_edges = 0;
      out_edges = 0;
    end else if (judge) begin
      if (core_edges == 1) begin
        drain_busy = 1'b1;
      end
      start_closed = !rst_core_n ? core_edges > START_WINDOW : 1'b1;
      aw_take = awvalid === 1'b1 && awready;
      w_take = wvalid === 1'b1 && wready;

      // KNOWN CONTROLS
      if ($isunknown({awvalid, wvalid, bready})) begin
        report("unknown control", $sformatf("unknown control output awvalid %b wvalid %b bready %b", awvalid, wvalid, bready));
      end

      // HELD VALID AND STABLE PAYLOAD
      if (aw_held && (awvalid !== 1'b1 || awaddr !== aw_addr_held ||
                      {awid, awlen, awsize, awburst, awcache, awprot} !== aw_fields_held)) begin
        report("AW stability", "AW withdrawn or changed before it was accepted");
      end
      if (w_held && (wvalid !== 1'b1 || wstrb !== w_strb_held || wlast !== w_last_held)) begin
        report("W stability", "W withdrawn or its strobes changed before it was accepted");
      end
      if (w_held && wvalid === 1'b1) begin
        for (int i = 0; i < 32; i++) begin
          if (w_strb_held[i] && wdata[8*i +: 8] !== w_data_held[8*i +: 8]) begin
            report("W data stability", $sformatf("W data byte %0d changed before the beat was accepted", i));
            break;
          end
        end
      end

      // A write starts with the first of its AW and W to be presented. A W beat first presented late in
      // the drain is legal when its AW started the write inside the window, and it keeps its own strobes.
      aw_starts = awvalid === 1'b1 && !aw_held && aw_count >= w_count + w_held;
      w_starts = wvalid === 1'b1 && !w_held && w_count >= aw_count + aw_held;

      // DRAIN RULES
      if (drain_busy) begin
        if (start_closed && (aw_starts || w_starts)) begin
          report("start in drain", $sformatf("write to %h started %0d edges after rst_core_n fell", awaddr, core_edges));
        end
        if (bready !== 1'b1) begin
          report("bready in drain", "bready low during the drain");
        end
      end else if (!rst_core_n) begin
        idle_edges++;
        if (idle_edges > BREADY_WINDOW && (awvalid !== 1'b0 || wvalid !== 1'b0 || bready !== 1'b0)) begin
          report("outputs after drain", $sformatf("awvalid %b wvalid %b bready %b after the drain with the core domain in reset",
                           awvalid, wvalid, bready));
        end
      end else begin
        out_edges++;
        if (out_edges > 4 && bready !== 1'b1) begin
          report("bready out of reset", "bready low with the core domain out of reset");
        end
      end
      if (rst_core_n == 1'b0 || drain_busy) out_edges = 0;
      if (rst_core_n == 1'b1 || drain_busy) idle_edges = 0;

      // ADDRESS CHANNEL
      if (aw_take) begin
        if ($isunknown(awaddr) || awaddr[4:0] != 5'd0) report("awaddr", $sformatf("awaddr %h not 32-byte aligned", awaddr));
        if (awid !== 4'd0) report("awid", $sformatf("awid %h", awid));
        if (awlen !== 8'd0) report("awlen", $sformatf("awlen %h, single-beat writes only", awlen));
        if (awsize !== 3'd5) report("awsize", $sformatf("awsize %h", awsize));
        if (awburst !== 2'd1) report("awburst", $sformatf("awburst %h", awburst));
        if (awcache !== 4'b0011) report("awcache", $sformatf("awcache %h", awcache));
        if (awprot !== 3'd0) report("awprot", $sformatf("awprot %h", awprot));
        aw_count++;
        aw_queue.push_back(awaddr);
      end

      // DATA CHANNEL
      if (w_take) begin
        if (wlast !== 1'b1) report("wlast", "wlast low on a single-beat write");
        if ($isunknown(wstrb)) begin
          report("unknown wstrb", "unknown wstrb");
        end else begin
          if (wstrb[31:16] != 16'd0 && wstrb[15:0] != 16'd0) report("strobe halves", $sformatf("wstrb %h covers both halves", wstrb));
          for (int i = 0; i < 16; i++) begin
            if (wstrb[2*i] != wstrb[2*i+1]) begin
              report("strobe pairs", $sformatf("wstrb %h splits a sample", wstrb));
              break;
            end
          end
          if (wstrb == 32'd0) report("empty beat", $sformatf("W beat without strobes%s", drain_busy ? " in the drain" : ""));
          for (int i = 0; i < 32; i++) begin
            if (wstrb[i] && $isunknown(wdata[8*i +: 8])) begin
              report("unknown data", $sformatf("unknown data in strobed byte %0d", i));
              break;
            end
          end
        end
        w_count++;
        w_data_queue.push_back(wdata);
        w_strb_queue.push_back(wstrb);
        w_cycle_queue.push_back(cycle);
      end

      // PAIRING
      // The n-th W beat belongs to the n-th AW, and at most one pair completes at an edge.
      if (aw_queue.size() > 0 && w_data_queue.size() > 0) begin
        write_valid <= 1'b1;
        write_addr <= aw_queue.pop_front();
        write_data <= w_data_queue.pop_front();
        write_strb <= w_strb_queue.pop_front();
        write_w_cycle <= w_cycle_queue.pop_front();
        responses_made++;
        b_ready_cycle.push_back(cycle + 1 + (b_delay_max == 0 ? 0 : next_random() % (b_delay_max + 1)));
        b_resp_queue.push_back((responses_made >= slverr_first && responses_made <= slverr_last) ? 2'b10 : 2'b00);
      end

      // RESPONSE CHANNEL
      if (bvalid && bready === 1'b1) begin
        b_count++;
        void'(b_ready_cycle.pop_front());
        void'(b_resp_queue.pop_front());
      end

      outstanding = larger(aw_count, w_count) - b_count;
      if (outstanding > OUTSTANDING_LIMIT) begin
        report("outstanding", $sformatf("%0d writes outstanding", outstanding));
      end
      if (drain_busy && start_closed && outstanding == 0 && awvalid !== 1'b1 && wvalid !== 1'b1) begin
        drain_busy = 1'b0;
      end

      aw_held = awvalid === 1'b1 && !aw_take;
      aw_addr_held = awaddr;
      aw_fields_held = {awid, awlen, awsize, awburst, awcache, awprot};
      w_held = wvalid === 1'b1 && !w_take;
      w_data_held = wdata;
      w_strb_held = wstrb;
      w_last_held = wlast;
    end
  end

  // READY AND RESPONSE DRIVE
  always @(negedge clk) begin
    if (!rst_fabric_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
    end else begin
      awready <= next_random() % 100 < aw_ready_percent;
      wready <= !w_stall && next_random() % 100 < w_ready_percent;
      if (!b_hold && b_ready_cycle.size() > 0 && b_ready_cycle[0] <= cycle) begin
        bvalid <= 1'b1;
        bresp <= b_resp_queue[0];
      end else begin
        bvalid <= 1'b0;
        bresp <= 2'b00;
      end
      bid <= 4'd0;
    end
  end

endmodule
