// Output queues of filtered luma blocks and chroma groups, and the blk_* stream to the egress writer.
module ilf_back_out #(
  // Below 8 luma slots the four left blocks of a horizontal block group can hold every slot while
  // their partners wait to start; 12 keeps the lanes running while blocks wait for the egress.
  parameter int LUMA_DEPTH   = 12,
  parameter int CHROMA_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst,

  // LUMA SLOTS
  output logic [3:0]   slot_next,
  output logic [3:0]   slot_after,
  output logic [4:0]   slot_free,
  input  logic [1:0]   alloc_count,
  input  logic [65:0]  alloc_info,
  input  logic         fill_valid,
  input  logic [3:0]   fill_slot,
  input  logic [159:0] fill_data,
  output logic         luma_segment_filled,   // the last block of a segment was filled

  // CHROMA GROUPS
  output logic [2:0]   group_free,
  input  logic         group_reserve,
  input  logic         group_push,
  input  logic [285:0] group_entry,
  input  logic         egress_idle,

  // BLOCKS OUT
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
  output logic         blk_single,            // a left chroma group that has no partner
  output logic         seg_done,
  output logic         seg_done_tag,

  output logic         busy
);

  // ENTRY FIELDS: x, y, pair first, segment last, segment id, orient, tag
  localparam int INFO = 33;

  function automatic logic [3:0] wrap(input logic [3:0] index, input int depth);
    return (int'(index) == depth - 1) ? 4'd0 : index + 4'd1;
  endfunction

  // LUMA QUEUE
  logic [INFO-1:0] luma_info [LUMA_DEPTH];
  logic [159:0]    luma_data [LUMA_DEPTH];
  logic [LUMA_DEPTH-1:0] luma_filled;
  logic [3:0]      luma_write;
  logic [3:0]      luma_read;
  logic            luma_pop;
  logic [3:0]      luma_second;

  assign slot_next   = luma_write;
  assign slot_after  = wrap(luma_write, LUMA_DEPTH);
  assign luma_second = wrap(luma_read, LUMA_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_write     <= 4'd0;
      luma_read      <= 4'd0;
      slot_free      <= 5'(LUMA_DEPTH);
      luma_filled    <= '0;
    end else begin
      if (alloc_count == 2'd1) begin
        luma_write <= wrap(luma_write, LUMA_DEPTH);
      end else if (alloc_count == 2'd2) begin
        luma_write <= wrap(wrap(luma_write, LUMA_DEPTH), LUMA_DEPTH);
      end
      if (luma_pop) begin
        luma_read <= wrap(luma_read, LUMA_DEPTH);
      end
      slot_free      <= slot_free - {3'd0, alloc_count} + {4'd0, luma_pop};
      for (int slot = 0; slot < LUMA_DEPTH; slot++) begin
        if (luma_pop && luma_read == 4'(slot)) begin
          luma_filled[slot] <= 1'b0;
        end
        if (fill_valid && fill_slot == 4'(slot)) begin
          luma_filled[slot] <= 1'b1;
        end
      end
    end
  end

  // Entry fields are written a cycle after their allocation, from registers, to keep the allocation
  // decision away from the slot enables. A slot is filled many cycles after it is allocated.
  logic [1:0]        info_count;
  logic [3:0]        info_slot;
  logic [3:0]        info_slot_after;
  logic [2*INFO-1:0] info_fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      info_count <= 2'd0;
    end else begin
      info_count <= alloc_count;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_count != 2'd0) begin
      info_slot       <= luma_write;
      info_slot_after <= slot_after;
      info_fields     <= alloc_info;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LUMA_DEPTH; slot++) begin
      if (info_count != 2'd0 && info_slot == 4'(slot)) begin
        luma_info[slot] <= info_fields[INFO-1:0];
      end
      if (info_count == 2'd2 && info_slot_after == 4'(slot)) begin
        luma_info[slot] <= info_fields[2*INFO-1:INFO];
      end
      if (fill_valid && fill_slot == 4'(slot)) begin
        luma_data[slot] <= fill_data;
      end
    end
  end

  logic fill_last;

  always_comb begin
    fill_last = 1'b0;
    for (int slot = 0; slot < LUMA_DEPTH; slot++) begin
      if (fill_slot == 4'(slot)) begin
        fill_last = luma_info[slot][5];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_segment_filled <= 1'b0;
    end else begin
      luma_segment_filled <= fill_valid && fill_last;
    end
  end

  // CHROMA QUEUE
  logic [285:0] group_queue [CHROMA_DEPTH];
  logic [1:0]   group_write;
  logic [1:0]   group_read;
  logic [2:0]   group_count;
  logic [2:0]   group_reserved;
  logic         group_pop;
  logic         group_store;
  logic         group_bypass;
  logic [2:0]   group_count_next;
  logic         group_held;           // the queue holds a group, a copy of group_count != 0

  assign group_free       = 3'(CHROMA_DEPTH) - group_count - group_reserved;
  assign group_count_next = group_count + {2'd0, group_store} - {2'd0, group_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      group_write    <= 2'd0;
      group_read     <= 2'd0;
      group_count    <= 3'd0;
      group_held     <= 1'b0;
      group_reserved <= 3'd0;
    end else begin
      if (group_store) begin
        group_write <= 2'(wrap(4'(group_write), CHROMA_DEPTH));
      end
      if (group_pop) begin
        group_read <= 2'(wrap(4'(group_read), CHROMA_DEPTH));
      end
      group_count    <= group_count_next;
      group_held     <= group_count_next != 3'd0;
      group_reserved <= group_reserved + {2'd0, group_reserve} - {2'd0, group_push};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CHROMA_DEPTH; entry++) begin
      if (group_store && group_write == 2'(entry)) begin
        group_queue[entry] <= group_entry;
      end
    end
  end

  // PICK
  logic [INFO-1:0] luma_head;
  logic [285:0]    group_head;
  logic            group_alone;
  logic            pair_ready;
  logic            luma_ready;
  logic            group_ready;
  logic            take;
  logic            lock_luma;
  logic            lock_group;
  logic            pick_luma;
  logic            pick_group;

  logic [285:0]    queue_head;
  logic [159:0]    luma_head_data;
  logic            head_filled;
  logic            second_filled;

  always_comb begin
    luma_head      = luma_info[0];
    luma_head_data = luma_data[0];
    head_filled    = luma_filled[0];
    second_filled  = luma_filled[0];
    queue_head     = group_queue[0];
    for (int slot = 1; slot < LUMA_DEPTH; slot++) begin
      if (luma_read == 4'(slot)) begin
        luma_head      = luma_info[slot];
        luma_head_data = luma_data[slot];
        head_filled    = luma_filled[slot];
      end
    end
    for (int slot = 1; slot < LUMA_DEPTH; slot++) begin
      if (luma_second == 4'(slot)) begin
        second_filled = luma_filled[slot];
      end
    end
    for (int entry = 1; entry < CHROMA_DEPTH; entry++) begin
      if (group_read == 2'(entry)) begin
        queue_head = group_queue[entry];
      end
    end
  end

  // A pair leaves only when both halves are present, so nothing can come between them.
  // The first group of a segment leaves alone when its partner is not there yet and nothing
  // waits for the port, so that the first write of a segment after idle does not wait for
  // the rows of the second group. A group pushed into an empty queue may go straight to
  // the block register. The choice between queue and entry is a flop, to keep the count
  // off the pick.
  assign group_head    = group_held ? queue_head : group_entry;
  assign pair_ready    = group_held && queue_head[6] && (group_count >= 3'd2);
  assign group_alone   = !group_head[6] || (!pair_ready && group_head[285] && egress_idle && !blk_valid);
  assign luma_ready    = head_filled && (!luma_head[6] || second_filled);
  assign group_ready   = (group_held || group_push) && (group_alone || pair_ready);
  assign take        = !blk_valid || blk_ready;

  always_comb begin
    pick_luma  = 1'b0;
    pick_group = 1'b0;
    if (take) begin
      if (lock_luma) begin
        pick_luma = 1'b1;
      end else if (lock_group) begin
        pick_group = 1'b1;
      end else if (luma_ready) begin
        pick_luma = 1'b1;
      end else if (group_ready) begin
        pick_group = 1'b1;
      end
    end
  end

  assign luma_pop     = pick_luma;
  assign group_bypass = pick_group && !group_held;
  assign group_pop    = pick_group && group_held;
  assign group_store  = group_push && !group_bypass;

  // LAST OF A SEGMENT
  logic [2:0] luma_finished;
  logic [2:0] chroma_finished;
  logic [2:0] luma_gap;
  logic [2:0] chroma_gap;
  logic       luma_last;
  logic       group_last;

  assign luma_gap   = chroma_finished - luma_head[4:2];
  assign chroma_gap = luma_finished - group_head[4:2];
  assign luma_last  = luma_head[5] && (luma_gap != 3'd0) && (luma_gap <= 3'd4);
  assign group_last = group_head[5] && (chroma_gap != 3'd0) && (chroma_gap <= 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      lock_luma       <= 1'b0;
      lock_group      <= 1'b0;
      luma_finished   <= 3'd0;
      chroma_finished <= 3'd0;
      blk_valid       <= 1'b0;
    end else begin
      if (pick_luma) begin
        lock_luma <= !lock_luma && luma_head[6];
        if (luma_head[5]) begin
          luma_finished <= luma_finished + 3'd1;
        end
      end
      if (pick_group) begin
        lock_group <= !lock_group && !group_alone;
        if (group_head[5]) begin
          chroma_finished <= chroma_finished + 3'd1;
        end
      end
      if (pick_luma || pick_group) begin
        blk_valid <= 1'b1;
      end else if (blk_ready) begin
        blk_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_luma) begin
      blk_chroma <= 1'b0;
      blk_x      <= luma_head[32:20];
      blk_y      <= luma_head[19:7];
      blk_orient <= luma_head[1];
      blk_tag    <= luma_head[0];
      blk_data   <= {80'd0, luma_head_data};
      blk_mask   <= 12'hFFF;
      blk_last   <= luma_last;
      blk_single <= 1'b0;
    end else if (pick_group) begin
      blk_chroma <= 1'b1;
      blk_x      <= group_head[32:20];
      blk_y      <= group_head[19:7];
      blk_orient <= group_head[1];
      blk_tag    <= group_head[0];
      blk_data   <= group_head[284:45];
      blk_mask   <= group_head[44:33];
      blk_last   <= group_last;
      blk_single <= group_head[1] && group_alone && !group_head[21];
    end
  end

  assign seg_done     = blk_valid && blk_ready && blk_last;
  assign seg_done_tag = blk_tag;

  assign busy = (slot_free != 5'(LUMA_DEPTH)) || (group_count != 3'd0) || (group_reserved != 3'd0) || blk_valid;

endmodule
