// Back end of the stitcher: SAO, SAO-output banks, classifier, luma and chroma lanes, coefficient store.
module ilf_back #(
  parameter int LUMA_LANES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // SEGMENT DESCRIPTORS
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic         seg_orient,
  input  logic         seg_tag,
  input  logic [9:0]   seg_seq,
  input  logic [5:0]   seg_ctu_x,
  input  logic [5:0]   seg_ctu_y,
  input  logic         seg_first,
  input  logic         seg_last,
  input  logic [371:0] seg_sao,
  input  logic [115:0] seg_alf,
  input  logic         seg_alf_on,

  // ROWS
  input  logic         row_valid,
  output logic         row_ready,
  input  logic         row_luma_valid,
  input  logic [8:0]   row_luma_along,
  input  logic [239:0] row_luma,
  input  logic         row_chroma_valid,
  input  logic [7:0]   row_chroma_along,
  input  logic [119:0] row_cb,
  input  logic [119:0] row_cr,
  input  logic         row_last,
  input  logic         stream_active,   // the front end streams an issued segment
  input  logic         egress_idle,     // the egress writer holds no block and no write

  // STATUS
  output logic         seg_done,
  output logic         seg_done_tag,
  output logic         back_busy,

  // COEFFICIENT WRITES
  input  logic         coef_wr_valid,
  input  logic         coef_wr_copy,
  input  logic [7:0]   coef_wr_addr,
  input  logic [127:0] coef_wr_data,

  // FILTERED BLOCKS
  output logic         blk_valid,
  input  logic         blk_ready,
  output logic         blk_chroma,
  output logic         blk_orient,
  output logic         blk_tag,
  output logic [12:0]  blk_x,
  output logic [12:0]  blk_y,
  output logic [239:0] blk_data,
  output logic [11:0]  blk_mask,
  output logic         blk_last,
  output logic         blk_single
);

  // ROOT CLOCK GATES
  // Each enable is a flop on the free-running clock, set one cycle ahead; reset opens every gate.
  // The pass gate clocks all that an ALF-off sample passes through, and the lanes' gate only the
  // filter arithmetic, whose registers no bypassed sample reads.
  logic sao_clk;
  logic pass_clk;
  logic lane_clk;
  logic sao_enable;
  logic pass_enable;
  logic lane_enable;
  logic sao_busy;
  logic lane_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      sao_enable  <= 1'b1;
      pass_enable <= 1'b1;
      lane_enable <= 1'b1;
    end else begin
      sao_enable  <= seg_valid || row_valid || sao_busy;
      pass_enable <= seg_valid || row_valid || sao_busy || lane_busy;
      lane_enable <= seg_valid || row_valid || sao_busy || lane_busy;
    end
  end

  ilf_clock_gate u_sao_gate (
    .clk     (clk),
    .en      (sao_enable),
    .test_en (test_en),
    .gclk    (sao_clk)
  );

  ilf_clock_gate u_pass_gate (
    .clk     (clk),
    .en      (pass_enable),
    .test_en (test_en),
    .gclk    (pass_clk)
  );

  ilf_clock_gate u_lane_gate (
    .clk     (clk),
    .en      (lane_enable),
    .test_en (test_en),
    .gclk    (lane_clk)
  );

  // SEGMENT SETS
  logic         seg_accept;
  logic         next_set;
  logic         release_set;
  logic [2:0]   next_id;
  logic [1:0]   set_valid;
  logic [1:0]   set_loaded;
  logic [1:0]   set_orient;
  logic [1:0]   set_first;
  logic [1:0]   set_last;
  logic [1:0]   set_tag;
  logic [1:0]   set_alf_on;
  logic [11:0]  set_ctu_x;
  logic [11:0]  set_ctu_y;
  logic [231:0] set_alf;
  logic [5:0]   set_seg_id;
  logic         luma_segment_filled;
  logic         sao_idle;
  logic         chroma_idle;

  assign seg_ready  = sao_enable && sao_idle && chroma_idle && !set_valid[next_set];
  assign seg_accept = seg_valid && seg_ready;

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      next_set    <= 1'b0;
      release_set <= 1'b0;
      next_id     <= 3'd0;
      set_valid   <= 2'b00;
      set_loaded  <= 2'b00;
    end else begin
      set_loaded <= 2'b00;
      if (seg_accept) begin
        next_set             <= !next_set;
        next_id              <= next_id + 3'd1;
        set_valid[next_set]  <= 1'b1;
        set_loaded[next_set] <= 1'b1;
      end
      if (luma_segment_filled) begin
        set_valid[release_set] <= 1'b0;
        release_set            <= !release_set;
      end
    end
  end

  always_ff @(posedge pass_clk) begin
    if (seg_accept) begin
      set_orient[next_set]          <= seg_orient;
      set_first[next_set]           <= seg_first;
      set_last[next_set]            <= seg_last;
      set_tag[next_set]             <= seg_tag;
      set_alf_on[next_set]          <= seg_alf_on;
      // Constant slices, because the simulator misreads a part-select write at a variable
      // position once the design is flattened.
      for (int set = 0; set < 2; set++) begin
        if (next_set == 1'(set)) begin
          set_ctu_x[6*set +: 6]   <= seg_ctu_x;
          set_ctu_y[6*set +: 6]   <= seg_ctu_y;
          set_alf[116*set +: 116] <= seg_alf;
          set_seg_id[3*set +: 3]  <= next_id;
        end
      end
    end
  end

  // SAO
  logic         sao_out_valid;
  logic         sao_out_ready;
  logic         sao_out_luma_valid;
  logic [8:0]   sao_out_luma_along;
  logic [219:0] sao_out_luma;
  logic         sao_out_luma_side;
  logic         sao_out_chroma_valid;
  logic [99:0]  sao_out_cb;
  logic [99:0]  sao_out_cr;
  logic         sao_out_chroma_side;
  logic         sao_out_last;
  logic         sao_active;

  ilf_sao u_sao (
    .clk              (sao_clk),
    .rst              (rst),
    .gate_open        (sao_enable),
    .seg_start        (seg_accept),
    .seg_orient       (seg_orient),
    .seg_first        (seg_first),
    .seg_last         (seg_last),
    .seg_sao          (seg_sao),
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
    .out_valid        (sao_out_valid),
    .out_ready        (sao_out_ready),
    .out_luma_valid   (sao_out_luma_valid),
    .out_luma_along   (sao_out_luma_along),
    .out_luma         (sao_out_luma),
    .out_luma_side    (sao_out_luma_side),
    .out_chroma_valid (sao_out_chroma_valid),
    .out_cb           (sao_out_cb),
    .out_cr           (sao_out_cr),
    .out_chroma_side  (sao_out_chroma_side),
    .out_last         (sao_out_last),
    .busy             (sao_active)
  );

  // A stream counts from issue, so that both gates are open when the descriptor is offered.
  assign sao_busy = sao_active || stream_active;
  assign sao_idle = !sao_active;

  // SAO-OUTPUT BANKS
  logic         bank_ready;
  logic         chroma_in_ready;
  logic         sao_out_accept;
  logic [3:0]   rd_valid;
  logic [3:0]   rd_set;
  logic [31:0]  rd_addr;
  logic [399:0] rd_data;
  logic [35:0]  written_along;
  logic [3:0]   write_waiting;
  logic [1:0]   set_complete;
  logic         sao_set;

  assign sao_out_ready  = (!sao_out_luma_valid || bank_ready) && chroma_in_ready;
  assign sao_out_accept = sao_out_valid && sao_out_ready;

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      sao_set <= 1'b0;
    end else if (seg_accept) begin
      sao_set <= next_set;
    end
  end

  ilf_back_banks u_banks (
    .clk           (pass_clk),
    .clk_mem       (clk),
    .rst           (rst),
    .test_en       (test_en),
    .seg_start     (seg_accept),
    .wr_set        (next_set),
    .wr_valid      (sao_out_accept && sao_out_luma_valid),
    .wr_ready      (bank_ready),
    .wr_along      (sao_out_luma_along),
    .wr_row        (sao_out_luma),
    .wr_last       (sao_out_last),
    .written_along (written_along),
    .write_waiting (write_waiting),
    .set_complete  (set_complete),
    .rd_valid      (rd_valid),
    .rd_set        (rd_set),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data)
  );

  // COEFFICIENT STORE
  logic         luma_read;
  logic         luma_copy;
  logic [7:0]   luma_address;
  logic         luma_fixed;
  logic [3:0]   fixed_set;
  logic [4:0]   fixed_class;
  logic [1:0]   luma_transpose;
  logic [95:0]  luma_coeff;
  logic [23:0]  luma_clip;
  logic         chroma_read;
  logic         chroma_copy;
  logic [7:0]   chroma_address;
  logic [2:0]   chroma_frame;
  logic [59:0]  chroma_word;

  ilf_coef_store u_coef_store (
    .clk            (pass_clk),
    .clk_mem        (clk),
    .rst            (rst),
    .test_en        (test_en),
    .coef_wr_valid  (coef_wr_valid),
    .coef_wr_copy   (coef_wr_copy),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data),
    .luma_read      (luma_read),
    .luma_copy      (luma_copy),
    .luma_address   (luma_address),
    .luma_fixed     (luma_fixed),
    .fixed_set      (fixed_set),
    .fixed_class    (fixed_class),
    .luma_transpose (luma_transpose),
    .luma_coeff     (luma_coeff),
    .luma_clip      (luma_clip),
    .chroma_read    (chroma_read && !luma_read),
    .chroma_copy    (chroma_copy),
    .chroma_address (chroma_address),
    .chroma_frame   (chroma_frame),
    .chroma_word    (chroma_word)
  );

  // LUMA PATH
  logic [3:0]   slot_next;
  logic [3:0]   slot_after;
  logic [4:0]   slot_free;
  logic [1:0]   alloc_count;
  logic [65:0]  alloc_info;
  logic         fill_valid;
  logic [3:0]   fill_slot;
  logic [159:0] fill_data;
  logic         luma_busy;

  ilf_back_luma #(
    .LUMA_LANES (LUMA_LANES)
  ) u_luma (
    .clk            (pass_clk),
    .filter_clk     (lane_clk),
    .rst            (rst),
    .set_valid      (set_valid),
    .set_loaded     (set_loaded),
    .set_orient     (set_orient),
    .set_first      (set_first),
    .set_last       (set_last),
    .set_tag        (set_tag),
    .set_alf_on     (set_alf_on),
    .set_ctu_x      (set_ctu_x),
    .set_ctu_y      (set_ctu_y),
    .set_alf        (set_alf),
    .set_seg_id     (set_seg_id),
    .rd_valid       (rd_valid),
    .rd_set         (rd_set),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .written_along  (written_along),
    .write_waiting  (write_waiting),
    .write_offer    (sao_out_valid && sao_out_luma_valid && chroma_in_ready),
    .set_complete   (set_complete),
    .sao_set        (sao_set),
    .luma_read      (luma_read),
    .luma_copy      (luma_copy),
    .luma_address   (luma_address),
    .luma_fixed     (luma_fixed),
    .fixed_set      (fixed_set),
    .fixed_class    (fixed_class),
    .luma_transpose (luma_transpose),
    .luma_coeff     (luma_coeff),
    .luma_clip      (luma_clip),
    .slot_next      (slot_next),
    .slot_after     (slot_after),
    .slot_free      (slot_free),
    .alloc_count    (alloc_count),
    .alloc_info     (alloc_info),
    .fill_valid     (fill_valid),
    .fill_slot      (fill_slot),
    .fill_data      (fill_data),
    .busy           (luma_busy)
  );

  // CHROMA PATH
  logic [2:0]   group_free;
  logic         group_reserve;
  logic         group_push;
  logic [285:0] group_entry;
  logic         chroma_busy;

  ilf_back_chroma u_chroma (
    .clk             (pass_clk),
    .filter_clk      (lane_clk),
    .rst             (rst),
    .seg_start       (seg_accept),
    .seg_orient      (seg_orient),
    .seg_first       (seg_first),
    .seg_last        (seg_last),
    .seg_tag         (seg_tag),
    .seg_ctu_x       (seg_ctu_x),
    .seg_ctu_y       (seg_ctu_y),
    .seg_alf         (seg_alf),
    .seg_alf_on      (seg_alf_on),
    .seg_id          (next_id),
    .idle            (chroma_idle),
    .in_luma_valid   (sao_out_valid && sao_out_luma_valid && sao_out_luma_side),
    .in_luma         (sao_out_luma[179:40]),
    .in_chroma_valid (sao_out_valid && sao_out_chroma_valid && sao_out_chroma_side),
    .in_chroma       ({sao_out_cr, sao_out_cb}),
    .in_accept       (sao_out_accept),
    .in_ready        (chroma_in_ready),
    .chroma_read     (chroma_read),
    .chroma_copy     (chroma_copy),
    .chroma_address  (chroma_address),
    .chroma_frame    (chroma_frame),
    .luma_read_busy  (luma_read),
    .chroma_word     (chroma_word),
    .group_free      (group_free),
    .group_reserve   (group_reserve),
    .group_push      (group_push),
    .group_entry     (group_entry),
    .busy            (chroma_busy)
  );

  // OUTPUT
  logic out_busy;

  ilf_back_out u_out (
    .clk                 (pass_clk),
    .rst                 (rst),
    .slot_next           (slot_next),
    .slot_after          (slot_after),
    .slot_free           (slot_free),
    .alloc_count         (alloc_count),
    .alloc_info          (alloc_info),
    .fill_valid          (fill_valid),
    .fill_slot           (fill_slot),
    .fill_data           (fill_data),
    .luma_segment_filled (luma_segment_filled),
    .group_free          (group_free),
    .group_reserve       (group_reserve),
    .group_push          (group_push),
    .group_entry         (group_entry),
    .egress_idle         (egress_idle),
    .blk_valid           (blk_valid),
    .blk_ready           (blk_ready),
    .blk_chroma          (blk_chroma),
    .blk_orient          (blk_orient),
    .blk_tag             (blk_tag),
    .blk_x               (blk_x),
    .blk_y               (blk_y),
    .blk_data            (blk_data),
    .blk_mask            (blk_mask),
    .blk_last            (blk_last),
    .blk_single          (blk_single),
    .seg_done            (seg_done),
    .seg_done_tag        (seg_done_tag),
    .busy                (out_busy)
  );

  assign lane_busy = (|set_valid) || luma_busy || chroma_busy || out_busy || (|set_loaded);
  assign back_busy = sao_active || (|set_valid) || chroma_busy || out_busy;

endmodule
