// One SAO-output block column: the lanes' sliding row window and the classifier's row stream.
module ilf_back_column #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst,

  // SETS
  input  logic [1:0]   set_valid,
  input  logic [1:0]   set_loaded,
  input  logic [1:0]   set_orient,
  input  logic [1:0]   set_first,
  input  logic [1:0]   set_last,

  // BANK
  input  logic [8:0]   written_along,
  input  logic         write_waiting,
  input  logic         write_offer,
  input  logic [1:0]   set_complete,
  input  logic         sao_set,
  output logic         rd_valid,
  output logic         rd_set,
  output logic [7:0]   rd_addr,
  input  logic [99:0]  rd_data,

  // LANE
  output logic [699:0] window,         // rows along -3 to +3 around the centre, oldest first
  output logic         aligned,        // the window is centred on the next row to filter
  input  logic         lane_row_end,   // the lane's block on this column is at the last sample of a row

  // CLASSIFIER
  output logic         sums_valid,
  input  logic         sums_taken,
  output logic [63:0]  sums,
  output logic         sums_reduced,
  output logic         sums_orient,
  input  logic         class_push,
  input  logic [6:0]   class_in,
  output logic         class_ready,
  output logic [6:0]   class_head,
  input  logic         class_pop,

  output logic         busy
);

  // SET FLAGS
  // Each column keeps its own copy of the set flags, a cycle behind; no stream starts before then.
  logic [1:0] orient_copy;
  logic [1:0] first_copy;
  logic [1:0] last_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      orient_copy <= 2'b00;
      first_copy  <= 2'b00;
      last_copy   <= 2'b00;
    end else begin
      orient_copy <= set_orient;
      first_copy  <= set_first;
      last_copy   <= set_last;
    end
  end

  // SEGMENT GEOMETRY
  // Rows beyond a virtual boundary are never read, so a stream there ends at the output range.
  logic signed [8:0] row_start [2];
  logic signed [8:0] row_end [2];
  logic signed [8:0] stream_start [2];
  logic signed [8:0] stream_end [2];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      row_start[q]    = first_copy[q] ? 9'sd0 : -9'sd4;
      row_end[q]      = last_copy[q] ? 9'sd127 : 9'sd123;
      stream_start[q] = (!orient_copy[q] && !first_copy[q]) ? row_start[q] : row_start[q] - 9'sd3;
      stream_end[q]   = (!orient_copy[q] && !last_copy[q]) ? row_end[q] : row_end[q] + 9'sd3;
    end
  end

  function automatic logic [7:0] row_address(input logic signed [8:0] along, input logic first, input logic last);
    logic signed [8:0] clamped;
    clamped = along;
    if (first && along < 0) begin
      clamped = 9'sd0;
    end
    if (last && along > 9'sd127) begin
      clamped = 9'sd127;
    end
    return clamped[7:0] + 8'd8;
  endfunction

  function automatic logic row_written(input logic signed [8:0] along, input logic q, input logic first,
                                       input logic last, input logic [1:0] complete, input logic current,
                                       input logic signed [8:0] written);
    logic signed [8:0] clamped;
    clamped = along;
    if (first && along < 0) begin
      clamped = 9'sd0;
    end
    if (last && along > 9'sd127) begin
      clamped = 9'sd127;
    end
    return complete[q] || ((current == q) && (written >= clamped));
  endfunction

  // LANE STREAM
  logic              lane_active;
  logic              lane_set;
  logic signed [8:0] lane_next;
  logic [1:0]        lane_streamed;
  logic              lane_issue;
  logic [1:0]        lane_in_flight;
  logic [1:0]        fetch_count;

  // CLASSIFIER STREAM
  logic              class_active;
  logic              class_set;
  logic signed [8:0] class_next;
  logic [1:0]        class_streamed;
  logic              class_issue;
  logic              class_flush;
  logic              flush_pending;
  logic [1:0]        class_owed;      // classes summed or queued and not yet taken by a block start
  logic              block_done;
  logic              rows_pending;
  logic              block_set;
  logic signed [8:0] block_row;
  logic              block_active;
  logic [1:0]        block_streamed;

  logic              request_lane;
  logic              request_class;
  logic              data_class;
  logic              request_flush;
  logic              request_set;
  logic [8:0]        request_along;
  logic              data_lane;
  logic              data_flush;
  logic              data_set;
  logic [8:0]        data_along;

  // Reads give way to a queued SAO row for a cycle, so that SAO and the row stream never wait
  // behind a run of reads for rows that are already written. Reads of the set that SAO writes
  // also hold while SAO offers a row, because a read issued in the push cycle would meet the
  // write in the next one. SAO then writes a row a cycle at the head of a segment.
  assign lane_issue = lane_active && !write_waiting && !(write_offer && lane_set == sao_set) &&
                      (fetch_count + lane_in_flight < 2'd2) &&
                      row_written(lane_next, lane_set, first_copy[lane_set], last_copy[lane_set], set_complete, sao_set, $signed(written_along));
  // The flush waits until every row before it has been summed, so that no other block can finish beside it.
  assign class_flush = flush_pending && !lane_issue && !request_class && !data_class && !rows_pending &&
                       !sums_valid && (class_owed < 2'd2);
  assign class_issue = class_active && !write_waiting && !(write_offer && class_set == sao_set) && !flush_pending && !lane_issue && !sums_valid && (class_owed < 2'd2) &&
                       row_written(class_next, class_set, first_copy[class_set], last_copy[class_set], set_complete, sao_set, $signed(written_along));

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_active    <= 1'b0;
      lane_set       <= 1'b0;
      lane_next      <= 9'sd0;
      lane_streamed  <= 2'b00;
      class_active   <= 1'b0;
      class_set      <= 1'b0;
      class_next     <= 9'sd0;
      class_streamed <= 2'b00;
      flush_pending  <= 1'b0;
    end else begin
      lane_streamed  <= lane_streamed & ~set_loaded;
      class_streamed <= class_streamed & ~set_loaded;
      if (!lane_active) begin
        if (set_valid[lane_set] && !lane_streamed[lane_set] && !set_loaded[lane_set]) begin
          lane_active <= 1'b1;
          lane_next   <= stream_start[lane_set];
        end
      end else if (lane_issue) begin
        lane_next <= lane_next + 9'sd1;
        if (lane_next == stream_end[lane_set]) begin
          lane_active             <= 1'b0;
          lane_streamed[lane_set] <= 1'b1;
          lane_set                <= !lane_set;
        end
      end
      if (class_flush) begin
        flush_pending <= 1'b0;
      end
      if (!class_active) begin
        if (set_valid[class_set] && !class_streamed[class_set] && !set_loaded[class_set] && !flush_pending) begin
          class_active <= 1'b1;
          class_next   <= stream_start[class_set];
        end
      end else if (class_issue) begin
        class_next    <= class_next + 9'sd1;
        // Row 123 of a vertical set is followed by the flush step, which in a last segment leaves
        // before row 124 is read.
        flush_pending <= !orient_copy[class_set] && (class_next == 9'sd123);
        if (class_next == stream_end[class_set]) begin
          class_active              <= 1'b0;
          class_streamed[class_set] <= 1'b1;
          class_set                 <= !class_set;
        end
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid      <= 1'b0;
      request_lane  <= 1'b0;
      request_class <= 1'b0;
      request_flush <= 1'b0;
      data_lane     <= 1'b0;
      data_class    <= 1'b0;
      data_flush    <= 1'b0;
    end else begin
      rd_valid      <= lane_issue || class_issue;
      request_lane  <= lane_issue;
      request_class <= class_issue || class_flush;
      request_flush <= class_flush;
      data_lane     <= request_lane;
      data_class    <= request_class;
      data_flush    <= request_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_issue) begin
      rd_set        <= lane_set;
      rd_addr       <= row_address(lane_next, first_copy[lane_set], last_copy[lane_set]);
      request_set   <= lane_set;
      request_along <= lane_next;
    end else if (class_issue || class_flush) begin
      rd_set        <= class_set;
      rd_addr       <= row_address(class_next, first_copy[class_set], last_copy[class_set]);
      request_set   <= (class_flush && !class_active) ? !class_set : class_set;
      request_along <= class_next;
    end
    data_set   <= request_set;
    data_along <= request_along;
  end

  // ROW FETCH QUEUE
  logic [99:0] fetch_data [2];
  logic [9:0]  fetch_tag [2];      // set, then along
  logic        shift;
  logic        shift_dummy;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_in_flight <= 2'd0;
      fetch_count    <= 2'd0;
    end else begin
      lane_in_flight <= lane_in_flight + {1'b0, lane_issue} - {1'b0, data_lane};
      fetch_count    <= fetch_count + {1'b0, data_lane} - {1'b0, shift && !shift_dummy};
    end
  end

  always_ff @(posedge clk) begin
    if (shift && !shift_dummy) begin
      fetch_data[0] <= fetch_data[1];
      fetch_tag[0]  <= fetch_tag[1];
    end
    if (data_lane) begin
      if (fetch_count == 2'd0 || (fetch_count == 2'd1 && shift && !shift_dummy)) begin
        fetch_data[0] <= rd_data;
        fetch_tag[0]  <= {data_set, data_along};
      end else begin
        fetch_data[1] <= rd_data;
        fetch_tag[1]  <= {data_set, data_along};
      end
    end
  end

  // WINDOW
  // Tags follow the rows at the centre and above it: real, set, along.
  logic [99:0] window_row [7];
  logic [10:0] window_tag [4];

  // TARGET ROW
  logic              target_active;
  logic              target_set;
  logic signed [8:0] target_row;
  logic [1:0]        target_done;
  logic              row_done;

  assign aligned  = target_active && window_tag[0] == {1'b1, target_set, target_row};
  assign row_done = aligned && lane_row_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      target_active <= 1'b0;
      target_set    <= 1'b0;
      target_row    <= 9'sd0;
      target_done   <= 2'b00;
    end else begin
      target_done <= target_done & ~set_loaded;
      if (row_done) begin
        if (target_row == row_end[target_set]) begin
          target_done[target_set] <= 1'b1;
          target_set              <= !target_set;
          target_active           <= set_valid[!target_set] && !target_done[!target_set] && !set_loaded[!target_set];
          target_row              <= row_start[!target_set];
        end else begin
          target_row <= target_row + 9'sd1;
        end
      end else if (!target_active) begin
        if (set_valid[target_set] && !target_done[target_set] && !set_loaded[target_set]) begin
          target_active <= 1'b1;
          target_row    <= row_start[target_set];
        end
      end
    end
  end

  // A row moves in at the end of the last gather of a row, or while the window is not centred on its
  // target. Past the end of the stream, with no segment to follow, empty rows stand in for rows that no
  // filter reads; a spare shift is harmless, since the window is only used once its centre matches.
  assign shift       = (row_done || (target_active && !aligned)) && ((fetch_count != 2'd0) || shift_dummy);
  assign shift_dummy = (fetch_count == 2'd0) && (lane_in_flight == 2'd0) && !lane_active && !data_lane;

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int row = 0; row < 6; row++) begin
        window_row[row] <= window_row[row + 1];
      end
      window_row[6] <= shift_dummy ? 100'd0 : fetch_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        window_tag[k] <= 11'd0;
      end
    end else if (shift) begin
      for (int k = 0; k < 3; k++) begin
        window_tag[k] <= window_tag[k + 1];
      end
      window_tag[3] <= shift_dummy ? 11'd0 : {1'b1, fetch_tag[0]};
    end
  end

  for (genvar row = 0; row < 7; row++) begin : g_window
    assign window[100*row +: 100] = window_row[row];
  end

  // CLASSIFIER
  // The block being summed keeps its end row and virtual-boundary cut in registers, set as it begins.
  // The cut has a copy for each gradient direction, to keep its fanout off the block sums.
  logic              block_last;
  logic [8:0]        block_end_row;
  logic [3:0]        block_cut;
  logic              block_begin;
  logic              begin_set;
  logic signed [8:0] begin_row;

  always_comb begin
    block_begin = 1'b0;
    begin_set   = block_set;
    begin_row   = block_row + 9'sd4;
    if (!block_active) begin
      block_begin = set_valid[block_set] && !block_streamed[block_set] && !set_loaded[block_set];
      begin_row   = row_start[block_set];
    end else if (block_done && !block_last) begin
      block_begin = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_active   <= 1'b0;
      block_set      <= 1'b0;
      block_row      <= 9'sd0;
      block_streamed <= 2'b00;
    end else begin
      block_streamed <= block_streamed & ~set_loaded;
      if (block_begin) begin
        block_active <= 1'b1;
        block_row    <= begin_row;
      end else if (block_done && block_last) begin
        block_active              <= 1'b0;
        block_streamed[block_set] <= 1'b1;
        block_set                 <= !block_set;
      end
    end
  end

  // The next block's figures come from the current row with constant compares, away from the adders.
  always_ff @(posedge clk) begin
    if (block_begin) begin
      if (!block_active) begin
        block_cut     <= {4{!orient_copy[begin_set] && !first_copy[begin_set]}};
        block_end_row <= 9'(row_start[begin_set] + 9'sd5);
        block_last    <= 1'b0;
      end else begin
        // The blocks on either side of a virtual boundary are cut. The one above ends at row 123,
        // whose gradient the flush step gives.
        block_cut     <= {4{!orient_copy[block_set] && ((block_row == 9'sd116) || (block_row == 9'sd120))}};
        block_end_row <= (!orient_copy[block_set] && (block_row == 9'sd116)) ? 9'd123 : 9'(block_row + 9'sd9);
        block_last    <= last_copy[block_set] ? (block_row == 9'sd120) : (block_row == 9'sd116);
      end
    end
  end

  ilf_classifier_column #(
    .COLUMN (COLUMN)
  ) u_gradients (
    .clk           (clk),
    .rst           (rst),
    .row_in        (data_class),
    .row_flush     (data_flush),
    .row_set       (data_set),
    .row_along     (data_along),
    .row_data      (rd_data),
    .set_orient    (orient_copy),
    .block_set     (block_set),
    .block_end_row (block_end_row),
    .cut           (block_cut),
    .block_done    (block_done),
    .sums_valid    (sums_valid),
    .sums_taken    (sums_taken),
    .sum_across    (sums[15:0]),
    .sum_along     (sums[31:16]),
    .sum_diagonal0 (sums[47:32]),
    .sum_diagonal1 (sums[63:48]),
    .sums_reduced  (sums_reduced),
    .sums_orient   (sums_orient),
    .rows_pending  (rows_pending)
  );

  // CLASS QUEUE
  // Reads stop with two classes owed, but rows already on their way can finish one more block.
  logic [6:0] class_queue [3];
  logic [1:0] class_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      class_count <= 2'd0;
      class_owed  <= 2'd0;
    end else begin
      class_count <= class_count + {1'b0, class_push} - {1'b0, class_pop};
      class_owed  <= class_owed + {1'b0, block_done} - {1'b0, class_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (class_pop && entry < 2) begin
        class_queue[entry] <= class_queue[entry + 1];
      end
      if (class_push && 2'(entry) == class_count - {1'b0, class_pop}) begin
        class_queue[entry] <= class_in;
      end
    end
  end

  assign class_ready = (class_count != 2'd0);
  assign class_head  = class_queue[0];

  assign busy = lane_active || class_active || flush_pending || rd_valid || request_lane || request_class ||
                data_lane || data_class || (fetch_count != 2'd0) || target_active || block_active ||
                sums_valid || (class_owed != 2'd0);

endmodule
