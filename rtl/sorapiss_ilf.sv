// Cross-tile SAO and ALF stitcher for eight decoder cores.
module sorapiss_ilf (
  // CLOCKS AND RESETS
  input  logic          clk_core,
  input  logic          clk_reg,
  input  logic          rst_core_n,
  input  logic          rst_reg_n,
  input  logic          rst_fabric_n,

  // INGRESS LINKS
  input  logic          ing0_valid,
  input  logic [127:0]  ing0_data,
  output logic          ing0_credit,
  input  logic          ing1_valid,
  input  logic [127:0]  ing1_data,
  output logic          ing1_credit,
  input  logic          ing2_valid,
  input  logic [127:0]  ing2_data,
  output logic          ing2_credit,
  input  logic          ing3_valid,
  input  logic [127:0]  ing3_data,
  output logic          ing3_credit,
  input  logic          ing4_valid,
  input  logic [127:0]  ing4_data,
  output logic          ing4_credit,
  input  logic          ing5_valid,
  input  logic [127:0]  ing5_data,
  output logic          ing5_credit,
  input  logic          ing6_valid,
  input  logic [127:0]  ing6_data,
  output logic          ing6_credit,
  input  logic          ing7_valid,
  input  logic [127:0]  ing7_data,
  output logic          ing7_credit,

  // AXI4 WRITE MASTER
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [39:0]   axi_awaddr,
  output logic [3:0]    axi_awid,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic [3:0]    axi_awcache,
  output logic [2:0]    axi_awprot,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [3:0]    axi_bid,
  input  logic [1:0]    axi_bresp,

  // REGISTER PORT
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // SCAN
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out
);

  localparam int LUMA_LANES = 2;

  // RESET DISTRIBUTION
  // rst_core_n alone leaves the AXI slice running until it has drained, and the rest of
  // the core domain is held in reset until then. The handshake end that stays alive sees
  // the other domain's reset through a synchronizer that also synchronizes its assertion.
  logic reg_rst;
  logic core_pin_rst;
  logic fabric_rst;
  logic core_rst_n_sync;
  logic drain_req;
  logic drained;
  logic core_hold;
  logic core_rst;
  logic core_rst_flag;
  logic core_in_reset;
  logic reg_rst_n_sync;
  logic reg_in_reset;

  ilf_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (scan_mode),
    .rst_out   (reg_rst)
  );

  ilf_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (scan_mode),
    .rst_out   (core_pin_rst)
  );

  ilf_reset_sync u_fabric_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_fabric_n),
    .test_mode (scan_mode),
    .rst_out   (fabric_rst)
  );

  ilf_sync u_drain_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (rst_core_n),
    .q   (core_rst_n_sync)
  );

  assign drain_req = ~core_rst_n_sync;

  always_ff @(posedge clk_core) begin
    if (fabric_rst) begin
      core_hold <= 1'b0;
    end else begin
      core_hold <= drain_req | (core_hold & ~drained);
    end
  end

  // The hold ends in the cycle in which drained is seen, one cycle ahead of the flop, to
  // make up for the registered copies of the reset below.
  assign core_rst = core_pin_rst | fabric_rst | (core_hold & ~drained);

  always_ff @(posedge clk_core) begin
    core_rst_flag <= core_rst;
  end

  ilf_sync u_core_to_reg (
    .clk (clk_reg),
    .rst (1'b0),
    .d   (core_rst_flag),
    .q   (core_in_reset)
  );

  ilf_sync u_reg_to_core (
    .clk (clk_core),
    .rst (1'b0),
    .d   (rst_reg_n),
    .q   (reg_rst_n_sync)
  );

  assign reg_in_reset = ~reg_rst_n_sync;

  // The core end of the handshake waits until the register end has seen a core reset.
  logic reset_echo;

  ilf_sync u_reset_echo (
    .clk (clk_core),
    .rst (1'b0),
    .d   (core_in_reset),
    .q   (reset_echo)
  );

  // UNIT RESETS
  // Each unit takes its own registered copy of the core reset, placed with the unit, so
  // no single flop drives every synchronous reset of the domain. All copies have the
  // same depth and release on the same edge. The egress also gets the drain request
  // through one more register, which keeps both edges synchronized. The link credits
  // and port registers take core_rst itself, because they must stop at the first edge.
  // The link receivers take one more copy a link for the flops at their pins, which
  // lie along two edges of the block.
  logic regs_reset;
  logic ingress_reset;
  logic [7:0] link_reset;
  logic scheduler_reset;
  logic band_reset;
  logic back_reset;
  logic egress_reset;
  logic drain_request;

  always_ff @(posedge clk_core) begin
    regs_reset      <= core_rst;
    ingress_reset   <= core_rst;
    link_reset      <= {8{core_rst}};
    scheduler_reset <= core_rst;
    band_reset      <= core_rst;
    back_reset      <= core_rst;
    egress_reset    <= core_rst;
    drain_request   <= drain_req;
  end

  // REGISTERS
  logic          req_toggle;
  logic          hold_we;
  logic [15:2]   hold_addr;
  logic [31:0]   hold_wdata;
  logic          ack_toggle;
  logic [31:0]   ack_rdata;
  logic          run;
  logic [7:0]    link_en;
  logic [3:0]    credit_init;
  logic [6:0]    pic_width;
  logic [6:0]    pic_height;
  logic [2:0]    tile_cols_m1;
  logic [2:0]    tile_rows_m1;
  logic [6:0][5:0] col_bd;
  logic [6:0][5:0] row_bd;
  logic [19:0]   stride;
  logic [39:0]   y_base0;
  logic [39:0]   y_base1;
  logic [39:0]   c_base0;
  logic [39:0]   c_base1;
  logic [1:0]    pic_alf_on;
  logic [1:0]    coef_loaded;
  logic          coef_wr_valid;
  logic          coef_wr_copy;
  logic [7:0]    coef_wr_addr;
  logic [127:0]  coef_wr_data;
  logic          status_busy;
  logic [3:0]    status_slots;
  logic          oldest_tag;
  logic          pic_end;
  logic          pic_end_tag;
  logic [7:0]    link_overflow;
  logic          header_error;
  logic          axi_err;

  ilf_reg_block u_reg_block (
    .clk           (clk_reg),
    .rst           (reg_rst),
    .core_in_reset (core_in_reset),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .req_toggle    (req_toggle),
    .hold_we       (hold_we),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata)
  );

  ilf_core_regs u_core_regs (
    .clk           (clk_core),
    .rst           (regs_reset),
    .reg_in_reset  (reg_in_reset),
    .reset_echo    (reset_echo),
    .req_toggle    (req_toggle),
    .hold_we       (hold_we),
    .hold_addr     (hold_addr),
    .hold_wdata    (hold_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .run           (run),
    .link_en       (link_en),
    .credit_init   (credit_init),
    .pic_width     (pic_width),
    .pic_height    (pic_height),
    .tile_cols_m1  (tile_cols_m1),
    .tile_rows_m1  (tile_rows_m1),
    .col_bd        (col_bd),
    .row_bd        (row_bd),
    .stride        (stride),
    .y_base0       (y_base0),
    .y_base1       (y_base1),
    .c_base0       (c_base0),
    .c_base1       (c_base1),
    .pic_alf_on    (pic_alf_on),
    .coef_loaded   (coef_loaded),
    .coef_wr_valid (coef_wr_valid),
    .coef_wr_copy  (coef_wr_copy),
    .coef_wr_addr  (coef_wr_addr),
    .coef_wr_data  (coef_wr_data),
    .status_busy   (status_busy),
    .status_slots  (status_slots),
    .oldest_tag    (oldest_tag),
    .pic_end       (pic_end),
    .pic_end_tag   (pic_end_tag),
    .link_overflow (link_overflow),
    .header_error  (header_error),
    .axi_err       (axi_err)
  );

  // INGRESS
  logic [7:0]            link_valid;
  logic [7:0][127:0]     link_data;
  logic [7:0]            link_credit;
  logic [7:0][3:0]       free_credit;
  logic [7:0]            hdr_req;
  logic [7:0][27:0]      hdr_info;
  logic [7:0]            hdr_grant;
  logic [7:0][3:0]       hdr_slot;
  logic [19:0]           side_done;
  logic [9:0]            luma_wr_valid;
  logic [9:0][7:0]       luma_wr_addr;
  logic [9:0][119:0]     luma_wr_data;
  logic [9:0]            luma_wr_accept;
  logic [9:0]            luma_rd_busy;
  logic [9:0]            chroma_wr_valid;
  logic [9:0][7:0]       chroma_wr_addr;
  logic [9:0][59:0]      chroma_wr_data;
  logic [9:0]            chroma_wr_accept;
  logic [9:0]            chroma_rd_busy;
  logic                  sao_wr_valid;
  logic [4:0]            sao_wr_addr;
  logic [92:0]           sao_wr_data;
  logic                  sao_wr_accept;
  logic                  sao_rd_busy;
  logic                  alf_wr_valid;
  logic [4:0]            alf_wr_addr;
  logic [28:0]           alf_wr_data;
  logic                  alf_wr_accept;
  logic                  alf_rd_busy;

  assign link_valid = {ing7_valid, ing6_valid, ing5_valid, ing4_valid, ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign link_data  = {ing7_data, ing6_data, ing5_data, ing4_data, ing3_data, ing2_data, ing1_data, ing0_data};

  assign ing0_credit = link_credit[0];
  assign ing1_credit = link_credit[1];
  assign ing2_credit = link_credit[2];
  assign ing3_credit = link_credit[3];
  assign ing4_credit = link_credit[4];
  assign ing5_credit = link_credit[5];
  assign ing6_credit = link_credit[6];
  assign ing7_credit = link_credit[7];

  ilf_ingress u_ingress (
    .clk              (clk_core),
    .rst              (ingress_reset),
    .link_rst         (link_reset),
    .link_stop        (core_rst),
    .test_en          (scan_en),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .link_credit      (link_credit),
    .link_en          (link_en),
    .credit_init      (credit_init),
    .pic_width        (pic_width),
    .pic_height       (pic_height),
    .tile_cols_m1     (tile_cols_m1),
    .tile_rows_m1     (tile_rows_m1),
    .col_bd           (col_bd),
    .row_bd           (row_bd),
    .free_credit      (free_credit),
    .overflow         (link_overflow),
    .header_error     (header_error),
    .hdr_req          (hdr_req),
    .hdr_info         (hdr_info),
    .hdr_grant        (hdr_grant),
    .hdr_slot         (hdr_slot),
    .side_done        (side_done),
    .luma_wr_valid    (luma_wr_valid),
    .luma_wr_addr     (luma_wr_addr),
    .luma_wr_data     (luma_wr_data),
    .luma_wr_accept   (luma_wr_accept),
    .luma_rd_busy     (luma_rd_busy),
    .chroma_wr_valid  (chroma_wr_valid),
    .chroma_wr_addr   (chroma_wr_addr),
    .chroma_wr_data   (chroma_wr_data),
    .chroma_wr_accept (chroma_wr_accept),
    .chroma_rd_busy   (chroma_rd_busy),
    .sao_wr_valid     (sao_wr_valid),
    .sao_wr_addr      (sao_wr_addr),
    .sao_wr_data      (sao_wr_data),
    .sao_wr_accept    (sao_wr_accept),
    .sao_rd_busy      (sao_rd_busy),
    .alf_wr_valid     (alf_wr_valid),
    .alf_wr_addr      (alf_wr_addr),
    .alf_wr_data      (alf_wr_data),
    .alf_wr_accept    (alf_wr_accept),
    .alf_rd_busy      (alf_rd_busy)
  );

  // SCHEDULER
  logic          issue_valid;
  logic          issue_ready;
  logic [3:0]    issue_slot;
  logic [2:0]    issue_strip;
  logic          issue_orient;
  logic          issue_tag;
  logic [9:0]    issue_seq;
  logic [5:0]    issue_ctu_x;
  logic [5:0]    issue_ctu_y;
  logic          issue_first;
  logic          issue_last;
  logic          release_slot;
  logic          stream_busy;
  logic          seg_done;
  logic          seg_done_tag;
  logic          back_busy;
  logic          egress_busy;

  ilf_scheduler u_scheduler (
    .clk          (clk_core),
    .rst          (scheduler_reset),
    .hdr_req      (hdr_req),
    .hdr_info     (hdr_info),
    .hdr_grant    (hdr_grant),
    .hdr_slot     (hdr_slot),
    .side_done    (side_done),
    .free_credit  (free_credit),
    .run          (run),
    .coef_loaded  (coef_loaded),
    .pic_width    (pic_width),
    .pic_height   (pic_height),
    .tile_cols_m1 (tile_cols_m1),
    .tile_rows_m1 (tile_rows_m1),
    .issue_valid  (issue_valid),
    .issue_ready  (issue_ready),
    .issue_slot   (issue_slot),
    .issue_strip  (issue_strip),
    .issue_orient (issue_orient),
    .issue_tag    (issue_tag),
    .issue_seq    (issue_seq),
    .issue_ctu_x  (issue_ctu_x),
    .issue_ctu_y  (issue_ctu_y),
    .issue_first  (issue_first),
    .issue_last   (issue_last),
    .release_slot (release_slot),
    .stream_busy  (stream_busy),
    .seg_done     (seg_done),
    .seg_done_tag (seg_done_tag),
    .back_busy    (back_busy),
    .egress_busy  (egress_busy),
    .status_busy  (status_busy),
    .status_slots (status_slots),
    .oldest_tag   (oldest_tag),
    .pic_end      (pic_end),
    .pic_end_tag  (pic_end_tag)
  );

  // BAND STORE
  logic          seg_valid;
  logic          seg_ready;
  logic          seg_orient;
  logic          seg_tag;
  logic [9:0]    seg_seq;
  logic [5:0]    seg_ctu_x;
  logic [5:0]    seg_ctu_y;
  logic          seg_first;
  logic          seg_last;
  logic [371:0]  seg_sao;
  logic [115:0]  seg_alf;
  logic          seg_alf_on;
  logic          row_valid;
  logic          row_ready;
  logic          row_luma_valid;
  logic [8:0]    row_luma_along;
  logic [239:0]  row_luma;
  logic          row_chroma_valid;
  logic [7:0]    row_chroma_along;
  logic [119:0]  row_cb;
  logic [119:0]  row_cr;
  logic          row_last;

  ilf_band_store u_band_store (
    .clk              (clk_core),
    .rst              (band_reset),
    .test_en          (scan_en),
    .luma_wr_valid    (luma_wr_valid),
    .luma_wr_addr     (luma_wr_addr),
    .luma_wr_data     (luma_wr_data),
    .luma_wr_accept   (luma_wr_accept),
    .luma_rd_busy     (luma_rd_busy),
    .chroma_wr_valid  (chroma_wr_valid),
    .chroma_wr_addr   (chroma_wr_addr),
    .chroma_wr_data   (chroma_wr_data),
    .chroma_wr_accept (chroma_wr_accept),
    .chroma_rd_busy   (chroma_rd_busy),
    .sao_wr_valid     (sao_wr_valid),
    .sao_wr_addr      (sao_wr_addr),
    .sao_wr_data      (sao_wr_data),
    .sao_wr_accept    (sao_wr_accept),
    .sao_rd_busy      (sao_rd_busy),
    .alf_wr_valid     (alf_wr_valid),
    .alf_wr_addr      (alf_wr_addr),
    .alf_wr_data      (alf_wr_data),
    .alf_wr_accept    (alf_wr_accept),
    .alf_rd_busy      (alf_rd_busy),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_slot       (issue_slot),
    .issue_strip      (issue_strip),
    .issue_orient     (issue_orient),
    .issue_tag        (issue_tag),
    .issue_seq        (issue_seq),
    .issue_ctu_x      (issue_ctu_x),
    .issue_ctu_y      (issue_ctu_y),
    .issue_first      (issue_first),
    .issue_last       (issue_last),
    .pic_alf_on       (pic_alf_on),
    .release_slot     (release_slot),
    .stream_busy      (stream_busy),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_orient       (seg_orient),
    .seg_tag          (seg_tag),
    .seg_seq          (seg_seq),
    .seg_ctu_x        (seg_ctu_x),
    .seg_ctu_y        (seg_ctu_y),
    .seg_first        (seg_first),
    .seg_last         (seg_last),
    .seg_sao          (seg_sao),
    .seg_alf          (seg_alf),
    .seg_alf_on       (seg_alf_on),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_luma_valid   (row_luma_valid),
    .row_luma_along   (row_luma_along),
    .row_luma         (row_luma),
    .row_chroma_valid (row_chroma_valid),
    .row_chroma_along (row_chroma_along),
    .row_cb           (row_cb),
    .row_cr           (row_cr),
    .row_last         (row_last)
  );

  // BACK END
  logic          blk_valid;
  logic          blk_ready;
  logic          blk_chroma;
  logic          blk_orient;
  logic          blk_tag;
  logic [12:0]   blk_x;
  logic [12:0]   blk_y;
  logic [239:0]  blk_data;
  logic [11:0]   blk_mask;
  logic          blk_last;
  logic          blk_single;
  logic          egress_idle;

  ilf_back #(
    .LUMA_LANES (LUMA_LANES)
  ) u_back (
    .clk              (clk_core),
    .rst              (back_reset),
    .test_en          (scan_en),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_orient       (seg_orient),
    .seg_tag          (seg_tag),
    .seg_seq          (seg_seq),
    .seg_ctu_x        (seg_ctu_x),
    .seg_ctu_y        (seg_ctu_y),
    .seg_first        (seg_first),
    .seg_last         (seg_last),
    .seg_sao          (seg_sao),
    .seg_alf          (seg_alf),
    .seg_alf_on       (seg_alf_on),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_luma_valid   (row_luma_valid),
    .row_luma_along   (row_luma_along),
    .row_luma         (row_luma),
    .row_chroma_valid (row_chroma_valid),
    .row_chroma_along (row_chroma_along),
    .row_cb           (row_cb),
    .row_cr           (row_cr),
    .row_last         (row_last),
    .stream_active    (stream_busy),
    .egress_idle      (egress_idle),
    .seg_done         (seg_done),
    .seg_done_tag     (seg_done_tag),
    .back_busy        (back_busy),
    .coef_wr_valid    (coef_wr_valid),
    .coef_wr_copy     (coef_wr_copy),
    .coef_wr_addr     (coef_wr_addr),
    .coef_wr_data     (coef_wr_data),
    .blk_valid        (blk_valid),
    .blk_ready        (blk_ready),
    .blk_chroma       (blk_chroma),
    .blk_orient       (blk_orient),
    .blk_tag          (blk_tag),
    .blk_x            (blk_x),
    .blk_y            (blk_y),
    .blk_data         (blk_data),
    .blk_mask         (blk_mask),
    .blk_last         (blk_last),
    .blk_single       (blk_single)
  );

  // EGRESS
  ilf_egress u_egress (
    .clk         (clk_core),
    .rst         (egress_reset),
    .fabric_rst  (fabric_rst),
    .drain_req   (drain_request),
    .test_en     (scan_en),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_chroma  (blk_chroma),
    .blk_orient  (blk_orient),
    .blk_tag     (blk_tag),
    .blk_x       (blk_x),
    .blk_y       (blk_y),
    .blk_data    (blk_data),
    .blk_mask    (blk_mask),
    .blk_last    (blk_last),
    .blk_single  (blk_single),
    .wake        (stream_busy | back_busy),
    .y_base0     (y_base0),
    .y_base1     (y_base1),
    .c_base0     (c_base0),
    .c_base1     (c_base1),
    .stride      (stride),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awid    (axi_awid),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .drained     (drained),
    .busy        (egress_busy),
    .idle        (egress_idle),
    .axi_err     (axi_err)
  );

  // SCAN
  // The chains are stitched after placement, so the outputs are tied low until then.
  assign scan_out = '0;

endmodule
