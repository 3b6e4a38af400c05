`timescale 1ns/1ps

// LUMA LANE
// The block record is compared with the copy taken at the promote while the block is in the lane,
// and the block controls must be at their reset values in the cycle after each reset cycle.
module ilf_lane_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        promote,
  input  logic [18:0] next_block,      // column, first row, orient, vb_top, vb_bottom, bypass, slot
  input  logic [18:0] block,
  input  logic        next_valid,
  input  logic        next_ready,
  input  logic        block_valid,
  input  logic        block_started,
  input  logic [3:0]  sample
);

  logic [18:0] promoted;
  logic        was_reset = 1'b0;

  always_ff @(posedge clk) begin
    was_reset <= rst;
    if (promote) begin
      promoted <= next_block;
    end

    if (was_reset && (next_valid || next_ready || block_valid || block_started || sample != 4'd0)) begin
      $fatal(1, "block controls not at their reset values: next_valid %b next_ready %b block_valid %b block_started %b sample %0d",
             next_valid, next_ready, block_valid, block_started, sample);
    end

    if (!rst && block_valid && block != promoted) begin
      $fatal(1, "block record differs from its promote: column %0d row %0d orient %b vb_top %b vb_bottom %b bypass %b slot %0d, promoted column %0d row %0d orient %b vb_top %b vb_bottom %b bypass %b slot %0d",
             block[18:17], block[16:8], block[7], block[6], block[5], block[4], block[3:0],
             promoted[18:17], promoted[16:8], promoted[7], promoted[6], promoted[5], promoted[4], promoted[3:0]);
    end
  end

endmodule

// CCALF STAGES
// The stage enables of a CCALF unit must be at their reset values in the cycle after each reset
// cycle, counted on the unit's own clock.
module ilf_ccalf_check (
  input  logic clk,
  input  logic rst,
  input  logic stage1,
  input  logic stage2
);

  logic was_reset = 1'b0;

  always_ff @(posedge clk) begin
    was_reset <= rst;
    if (was_reset && (stage1 || stage2)) begin
      $fatal(1, "CCALF stages not at their reset values: stage1 %b stage2 %b", stage1, stage2);
    end
  end

endmodule

// CLASSIFIER FLUSH
// The flush step of a set may only leave once every row read before it has been summed and the last
// block's sums have been taken, so that no block of the set finishes beside it.
module ilf_flush_check (
  input  logic       clk,
  input  logic       rst,
  input  logic       flush_pending,
  input  logic       class_flush,
  input  logic       lane_issue,
  input  logic [1:0] class_owed,
  input  logic       request_class,
  input  logic       data_class,
  input  logic       row_arrived,
  input  logic       grad_valid,
  input  logic       row_valid,
  input  logic       sums_valid
);

  logic row_sum_hold;

  assign row_sum_hold = !rst && flush_pending && !lane_issue && !request_class && !data_class && !row_arrived && !grad_valid &&
                        row_valid && !sums_valid && class_owed < 2'd2;

  always_ff @(posedge clk) begin
    if (!rst && class_flush && (request_class || data_class || row_arrived || grad_valid || row_valid || sums_valid)) begin
      $fatal(1, "flush left with rows in flight: read %b%b gradients %b%b row sum %b sums waiting %b",
             request_class, data_class, row_arrived, grad_valid, row_valid, sums_valid);
    end

    // Each cycle in which the row sum stage alone holds the flush is reported, to show that the runs
    // reach the case that the rule is for.
    if (row_sum_hold) begin
      $display("INFO %0t: %m: flush held by the row sum stage alone", $time);
    end
  end

endmodule

// BINDS
bind ilf_luma_lane ilf_lane_check u_lane_check (
  .clk           (clk),
  .rst           (rst),
  .promote       (promote),
  .next_block    ({next_column, next_first_row, next_orient, next_vb_top, next_vb_bottom, next_bypass, next_slot}),
  .block         ({block_column, block_first_row, block_orient, block_vb_top, block_vb_bottom, block_bypass, block_slot}),
  .next_valid    (next_valid),
  .next_ready    (next_ready),
  .block_valid   (block_valid),
  .block_started (block_started),
  .sample        (sample)
);

bind ilf_ccalf ilf_ccalf_check u_ccalf_check (
  .clk    (clk),
  .rst    (rst),
  .stage1 (stage1),
  .stage2 (stage2)
);

bind ilf_back_column ilf_flush_check u_flush_check (
  .clk           (clk),
  .rst           (rst),
  .flush_pending (flush_pending),
  .class_flush   (class_flush),
  .lane_issue    (lane_issue),
  .class_owed    (class_owed),
  .request_class (request_class),
  .data_class    (data_class),
  .row_arrived   (u_gradients.row_arrived),
  .grad_valid    (u_gradients.grad_valid),
  .row_valid     (u_gradients.row_valid),
  .sums_valid    (sums_valid)
);
