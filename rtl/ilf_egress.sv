// Egress writer that packs filtered blocks into half beats and writes them over AXI4.
module ilf_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         fabric_rst,
  input  logic         drain_req,
  input  logic         test_en,

  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic         blk_chroma,
  input  logic         blk_orient,
  input  logic         blk_tag,
  input  logic [12:0]  blk_x,
  input  logic [12:0]  blk_y,
  input  logic [239:0] blk_data,
  input  logic [11:0]  blk_mask,
  input  logic         blk_last,
  input  logic         blk_single,
  input  logic         wake,           // a segment is streamed or in the back end

  // Bases and stride are multiples of 32 and their low bits are not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  y_base0,
  input  logic [39:0]  y_base1,
  input  logic [39:0]  c_base0,
  input  logic [39:0]  c_base1,
  input  logic [19:0]  stride,
  // verilator lint_on UNUSEDSIGNAL

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [3:0]   axi_awid,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  output logic         drained,
  output logic         busy,           // a block, job or write in flight
  output logic         idle,           // no block, job or write in flight, a cycle late
  output logic         axi_err
);

  // RESETS
  // fabric_rst clears everything. rst and drain_req clear only the packer, and a half
  // beat that has entered the slices is always written and its B collected. AW and W
  // of one write enter their slices together, which means no W beat is ever left
  // without data. drain_req also holds blk_ready low. drained is high whenever no
  // write is outstanding, also after drain_req falls, because the core reset is held
  // until drained. rst is asserted asynchronously and reaches the push into the
  // slices only through the job_active flop, which keeps the slices and the count
  // in agreement.
  logic front_clear;

  assign front_clear = rst | fabric_rst | drain_req;

  // ROOT CLOCK GATE
  logic gclk;
  logic gate_en;
  logic gate_en_next;

  ilf_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // BLOCK FIFO
  typedef struct packed {
    logic         chroma;
    logic         orient;
    logic         tag;
    logic         last;
    logic [12:0]  x;
    logic [12:0]  y;
    logic [35:0]  base;          // plane base of the block's picture, in 16-byte units
    logic [11:0]  mask;
    logic [239:0] data;
  } block_t;

  // Each block takes its plane base as it enters, since software may write the bases of a tag
  // again once its picture has left the lanes, while the last blocks still wait here.
  logic [35:0] base;

  always_comb begin
    case ({blk_chroma, blk_tag})
      2'b00:   base = y_base0[39:4];
      2'b01:   base = y_base1[39:4];
      2'b10:   base = c_base0[39:4];
      default: base = c_base1[39:4];
    endcase
  end

  block_t     incoming;
  block_t     entry0;
  block_t     entry1;
  block_t     entry2;
  logic       valid0;
  logic       valid1;
  logic       valid2;
  logic       push;
  logic       pop_one;
  logic       pop_two;
  logic [1:0] count;
  logic [1:0] kept;
  logic [1:0] count_next;

  assign incoming.chroma = blk_chroma;
  assign incoming.orient = blk_orient;
  assign incoming.tag    = blk_tag;
  assign incoming.last   = blk_last | blk_single;
  assign incoming.x      = blk_x;
  assign incoming.y      = blk_y;
  assign incoming.base   = base;
  assign incoming.mask   = blk_mask;
  assign incoming.data   = blk_data;

  // Three entries let blk_ready come from a flop and still take a block every
  // cycle while a pair waits for the job.
  assign push       = blk_valid & blk_ready;
  assign count      = {1'b0, valid0} + {1'b0, valid1} + {1'b0, valid2};
  assign kept       = count - {pop_two, pop_one};
  assign count_next = kept + {1'b0, push};

  always_ff @(posedge gclk) begin
    if (front_clear) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid0 <= count_next != 2'd0;
      valid1 <= count_next[1];
      valid2 <= count_next == 2'd3;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop_one & valid1) begin
      entry0 <= entry1;
    end else if (pop_two & valid2) begin
      entry0 <= entry2;
    end else if (push & (kept == 2'd0)) begin
      entry0 <= incoming;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop_one & valid2) begin
      entry1 <= entry2;
    end else if (push & (kept == 2'd1)) begin
      entry1 <= incoming;
    end
  end

  always_ff @(posedge gclk) begin
    if (push & (kept == 2'd2)) begin
      entry2 <= incoming;
    end
  end

  // PAIRING
  // A left block (luma x mod 8 = 0, horizontal chroma x mod 4 = 0) waits for the
  // next block, which is its partner or proves that it has none. A left block with
  // blk_last or blk_single goes out without waiting.
  logic head_vertical_chroma;
  logic head_horizontal_chroma;
  logic head_left;
  logic head_right;
  logic same_half;
  logic partner;
  logic decided;

  assign head_vertical_chroma   = entry0.chroma & ~entry0.orient;
  assign head_horizontal_chroma = entry0.chroma & entry0.orient;
  assign head_left  = entry0.chroma ? head_horizontal_chroma & ~entry0.x[1] : ~entry0.x[2];
  assign head_right = entry0.chroma ? head_horizontal_chroma & entry0.x[1] : entry0.x[2];

  assign same_half = entry0.chroma ? (entry1.x[12:2] == entry0.x[12:2]) & entry1.x[1]
                                   : (entry1.x[12:3] == entry0.x[12:3]) & entry1.x[2];

  assign partner = valid1
                 & head_left
                 & (entry1.chroma == entry0.chroma)
                 & (entry1.tag == entry0.tag)
                 & (entry1.y == entry0.y)
                 & same_half;

  assign decided = valid0 & (~head_left | entry0.last | valid1);

  // ADDRESS STAGES
  // The first row address of the head block is built in two stages while it waits.
  // y * STRIDE is split into two short products to fit the cycle.
  logic [35:0] column_offset;
  logic [35:0] base_column;
  logic [21:0] product_low;
  logic [20:0] product_high;
  logic [35:0] first_address;
  logic        stage1_ok;
  logic        stage2_ok;
  logic        head_moves;

  assign head_moves = pop_one | pop_two;

  assign column_offset = entry0.chroma ? {25'd0, entry0.x[12:2]} : {26'd0, entry0.x[12:3]};

  always_ff @(posedge gclk) begin
    base_column  <= entry0.base + column_offset;
    product_low  <= entry0.y[6:0] * stride[19:5];
    product_high <= entry0.y[12:7] * stride[19:5];
  end

  always_ff @(posedge gclk) begin
    first_address <= base_column + {13'd0, product_low, 1'b0} + {7'd0, product_high, 8'd0};
  end

  always_ff @(posedge gclk) begin
    if (front_clear) begin
      stage1_ok <= 1'b0;
      stage2_ok <= 1'b0;
    end else begin
      stage1_ok <= valid0 & ~head_moves;
      stage2_ok <= stage1_ok & ~head_moves;
    end
  end

  // JOB
  // The job emits one half beat a cycle: four rows of a luma pair, six rows of a
  // horizontal chroma pair, or two halves of each of the two rows of a vertical
  // chroma group. The data shift down by one half beat's units after each emit.
  logic         job_active;
  logic         job_vertical;
  logic         job_second;
  logic [2:0]   job_remaining;
  logic [35:0]  job_address;
  logic [239:0] left_data;
  logic [11:0]  left_mask;
  logic [239:0] right_data;
  logic [11:0]  right_mask;
  logic         job_last;
  logic         job_free;
  logic         load_job;
  logic         emit;
  logic         aw_room;
  logic         w_room;
  logic         outstanding_full;

  assign job_last = job_remaining == 3'd0;
  assign emit     = job_active & aw_room & w_room & ~outstanding_full;
  assign job_free = ~job_active | (emit & job_last);
  assign load_job = decided & stage2_ok & job_free & ~front_clear;
  assign pop_two  = load_job & partner;
  assign pop_one  = load_job & ~partner;

  always_ff @(posedge gclk) begin
    if (front_clear) begin
      job_active <= 1'b0;
    end else if (load_job) begin
      job_active <= 1'b1;
    end else if (emit & job_last) begin
      job_active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (load_job) begin
      job_vertical  <= head_vertical_chroma;
      job_second    <= 1'b0;
      job_remaining <= head_horizontal_chroma ? 3'd5 : 3'd3;
      job_address   <= first_address;
      left_data     <= entry0.data;
      left_mask     <= head_right ? 12'd0 : entry0.mask;
      right_data    <= pop_two ? entry1.data : entry0.data;
      right_mask    <= pop_two ? entry1.mask : head_right ? entry0.mask : 12'd0;
    end else if (emit) begin
      job_second    <= ~job_second;
      job_remaining <= job_remaining - 3'd1;
      left_data     <= job_vertical ? left_data >> 60 : left_data >> 40;
      left_mask     <= job_vertical ? left_mask >> 3 : left_mask >> 2;
      right_data    <= right_data >> 40;
      right_mask    <= right_mask >> 2;
      if (~job_vertical | job_second) begin
        job_address <= job_address + {20'd0, stride[19:4]};
      end
    end
  end

  // HALF BEAT
  // Each 4-byte slot carries one 20-bit unit: two luma samples or one CbCr pair.
  // A vertical chroma row starts at x mod 4 = 1, so its first half uses slots 1 to 3
  // and its second half slots 0 to 2.
  logic [19:0]  slot [4];
  logic [3:0]   slot_strobe;
  logic [35:0]  beat_address;
  logic [15:0]  half_strobe;
  logic [31:0]  beat_strobe;
  logic         first_vertical_half;

  assign first_vertical_half = job_vertical & ~job_second;

  assign slot[0] = left_data[19:0];
  assign slot[1] = first_vertical_half ? left_data[19:0] : left_data[39:20];
  assign slot[2] = job_vertical ? (job_second ? left_data[59:40] : left_data[39:20]) : right_data[19:0];
  assign slot[3] = job_vertical ? left_data[59:40] : right_data[39:20];

  assign slot_strobe[0] = ~first_vertical_half & left_mask[0];
  assign slot_strobe[1] = first_vertical_half ? left_mask[0] : left_mask[1];
  assign slot_strobe[2] = job_vertical ? (job_second ? left_mask[2] : left_mask[1]) : right_mask[0];
  assign slot_strobe[3] = job_vertical ? ~job_second & left_mask[2] : right_mask[1];

  assign beat_address = job_address + {35'd0, job_vertical & job_second};
  assign half_strobe  = {{4{slot_strobe[3]}}, {4{slot_strobe[2]}}, {4{slot_strobe[1]}}, {4{slot_strobe[0]}}};
  assign beat_strobe  = beat_address[0] ? {half_strobe, 16'd0} : {16'd0, half_strobe};

  // AXI SLICES
  logic [34:0]  aw_address;
  logic [111:0] w_word;
  logic [79:0]  w_units;

  ilf_axi_slice #(
    .WIDTH (35)
  ) u_aw_slice (
    .clk       (gclk),
    .clear     (fabric_rst),
    .in_valid  (emit),
    .in_data   (beat_address[35:1]),
    .in_room   (aw_room),
    .out_valid (axi_awvalid),
    .out_data  (aw_address),
    .out_ready (axi_awready)
  );

  ilf_axi_slice #(
    .WIDTH (112)
  ) u_w_slice (
    .clk       (gclk),
    .clear     (fabric_rst),
    .in_valid  (emit),
    .in_data   ({beat_strobe, slot[3], slot[2], slot[1], slot[0]}),
    .in_room   (w_room),
    .out_valid (axi_wvalid),
    .out_data  (w_word),
    .out_ready (axi_wready)
  );

  // Both halves of the bus carry the same 16 bytes, and the strobes pick one.
  assign w_units = w_word[79:0];
  assign axi_wstrb = w_word[111:80];

  for (genvar i = 0; i < 8; i++) begin : g_wdata
    assign axi_wdata[16*i +: 16]       = {6'd0, w_units[10*i +: 10]};
    assign axi_wdata[128 + 16*i +: 16] = {6'd0, w_units[10*i +: 10]};
  end

  assign axi_awaddr  = {aw_address, 5'd0};
  assign axi_awid    = 4'd0;
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot  = 3'd0;
  assign axi_wlast   = 1'b1;

  // OUTSTANDING WRITES AND RESPONSES
  // A write counts from its push into the slices until its B is taken, so at most
  // 16 are ever in flight at the port.
  logic [4:0] outstanding;
  logic [4:0] outstanding_next;
  logic       outstanding_zero;
  logic       b_taken;
  logic       b_error;
  logic       error_pulse;

  assign outstanding_next = outstanding + {4'd0, emit} - {4'd0, b_taken};

  always_ff @(posedge gclk) begin
    if (fabric_rst) begin
      outstanding      <= 5'd0;
      outstanding_zero <= 1'b1;
      outstanding_full <= 1'b0;
    end else begin
      outstanding      <= outstanding_next;
      outstanding_zero <= outstanding_next == 5'd0;
      outstanding_full <= outstanding_next == 5'd16;
    end
  end

  always_ff @(posedge gclk) begin
    if (fabric_rst) begin
      b_taken     <= 1'b0;
      error_pulse <= 1'b0;
    end else begin
      b_taken     <= axi_bvalid & axi_bready;
      error_pulse <= b_taken & b_error;
    end
  end

  always_ff @(posedge gclk) begin
    b_error <= axi_bresp != 2'b00;
  end

  assign axi_err = error_pulse;

  // GATE ENABLE AND HANDSHAKE FLOPS
  // These flops run on the free clock. The enable is computed one cycle ahead, and
  // blk_ready is raised only for cycles whose closing edge is enabled.
  logic ready_flop;
  logic bready_flop;
  logic drained_flop;
  logic idle_flop;

  // bready falls once a reset has nothing left to collect, so the B channel accepts
  // nothing while the logic behind it is in reset. A write can still enter the slice
  // in the first cycles of a core reset, so bready waits four cycles first. After
  // fabric_rst no write can enter until front_clear falls, so the age starts full.
  logic [2:0] clear_age;

  always_ff @(posedge clk) begin
    if (fabric_rst) begin
      clear_age <= 3'd4;
    end else if (!front_clear) begin
      clear_age <= 3'd0;
    end else if (!clear_age[2]) begin
      clear_age <= clear_age + 3'd1;
    end
  end

  // b_taken and error_pulse need no term here because the count stays above zero
  // until both have settled.
  assign busy = valid0 | job_active | ~outstanding_zero;
  // wake opens the gate before the first block of a segment, which then needs no cycle to open it.
  assign gate_en_next = blk_valid | busy | fabric_rst | wake;

  always_ff @(posedge clk) begin
    gate_en      <= gate_en_next;
    ready_flop   <= gate_en_next & ~front_clear & (count_next != 2'd3);
    bready_flop  <= ~fabric_rst & ~(front_clear & clear_age[2] & outstanding_zero);
    drained_flop <= fabric_rst | outstanding_zero;
    idle_flop    <= ~busy;
  end

  assign blk_ready  = ready_flop;
  assign axi_bready = bready_flop;
  assign drained    = drained_flop;
  assign idle       = idle_flop;

endmodule
