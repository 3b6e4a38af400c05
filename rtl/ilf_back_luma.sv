// Luma path behind SAO: block columns, classifier, in-order block starts and the luma lanes.
module ilf_back_luma #(
  parameter int LUMA_LANES = 4
) (
  input  logic         clk,
  input  logic         filter_clk,      // filter arithmetic of the lanes only
  input  logic         rst,

  // SETS
  input  logic [1:0]   set_valid,
  input  logic [1:0]   set_loaded,      // pulse: a new segment took the set
  input  logic [1:0]   set_orient,
  input  logic [1:0]   set_first,
  input  logic [1:0]   set_last,
  input  logic [1:0]   set_tag,
  input  logic [1:0]   set_alf_on,
  input  logic [11:0]  set_ctu_x,
  input  logic [11:0]  set_ctu_y,
  input  logic [231:0] set_alf,
  input  logic [5:0]   set_seg_id,

  // BANKS
  output logic [3:0]   rd_valid,
  output logic [3:0]   rd_set,
  output logic [31:0]  rd_addr,
  input  logic [399:0] rd_data,
  input  logic [35:0]  written_along,
  input  logic [3:0]   write_waiting,
  input  logic         write_offer,      // SAO offers a luma row to the set sao_set
  input  logic [1:0]   set_complete,
  input  logic         sao_set,

  // COEFFICIENT READ
  output logic         luma_read,
  output logic         luma_copy,
  output logic [7:0]   luma_address,
  output logic         luma_fixed,
  output logic [3:0]   fixed_set,
  output logic [4:0]   fixed_class,
  output logic [1:0]   luma_transpose,
  input  logic [95:0]  luma_coeff,
  input  logic [23:0]  luma_clip,

  // OUTPUT SLOTS
  input  logic [3:0]   slot_next,
  input  logic [3:0]   slot_after,
  input  logic [4:0]   slot_free,
  output logic [1:0]   alloc_count,
  output logic [65:0]  alloc_info,      // two entries of 33 bits
  output logic         fill_valid,
  output logic [3:0]   fill_slot,
  output logic [159:0] fill_data,

  output logic         busy
);

  localparam int LANES = LUMA_LANES;

  // SET FIELDS
  logic signed [8:0] set_row_start [2];
  logic signed [8:0] set_row_end [2];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      set_row_start[q] = set_first[q] ? 9'sd0 : -9'sd4;
      set_row_end[q]   = set_last[q] ? 9'sd127 : 9'sd123;
    end
  end

  // BLOCK COLUMNS
  logic [3:0]   take;
  logic [699:0] column_window [4];
  logic [3:0]   column_aligned;
  logic [3:0]   column_row_end;
  logic [255:0] column_sums;
  logic [3:0]   column_sums_valid;
  logic [3:0]   column_sums_taken;
  logic [3:0]   column_reduced;
  logic [3:0]   column_orient;
  logic [3:0]   class_push;
  logic [3:0]   class_ready;
  logic [6:0]   class_head [4];
  logic [3:0]   column_busy;
  logic         class_valid;
  logic [1:0]   class_column;
  logic [4:0]   class_index;
  logic [1:0]   class_transpose;

  for (genvar j = 0; j < 4; j++) begin : g_column
    assign class_push[j] = class_valid && (class_column == 2'(j));

    ilf_back_column #(
      .COLUMN (j)
    ) u_column (
      .clk           (clk),
      .rst           (rst),
      .set_valid     (set_valid),
      .set_loaded    (set_loaded),
      .set_orient    (set_orient),
      .set_first     (set_first),
      .set_last      (set_last),
      .written_along (written_along[9*j +: 9]),
      .write_waiting (write_waiting[j]),
      .write_offer   (write_offer),
      .set_complete  (set_complete),
      .sao_set       (sao_set),
      .rd_valid      (rd_valid[j]),
      .rd_set        (rd_set[j]),
      .rd_addr       (rd_addr[8*j +: 8]),
      .rd_data       (rd_data[100*j +: 100]),
      .window        (column_window[j]),
      .aligned       (column_aligned[j]),
      .lane_row_end  (column_row_end[j]),
      .sums_valid    (column_sums_valid[j]),
      .sums_taken    (column_sums_taken[j]),
      .sums          (column_sums[64*j +: 64]),
      .sums_reduced  (column_reduced[j]),
      .sums_orient   (column_orient[j]),
      .class_push    (class_push[j]),
      .class_in      ({class_index, class_transpose}),
      .class_ready   (class_ready[j]),
      .class_head    (class_head[j]),
      .class_pop     (take[j]),
      .busy          (column_busy[j])
    );
  end

  // CLASSIFIER
  ilf_classifier u_classifier (
    .clk             (clk),
    .rst             (rst),
    .sums_valid      (column_sums_valid),
    .sums_taken      (column_sums_taken),
    .sums            (column_sums),
    .sums_reduced    (column_reduced),
    .column_orient   (column_orient),
    .class_valid     (class_valid),
    .class_column    (class_column),
    .class_index     (class_index),
    .class_transpose (class_transpose)
  );

  // BLOCK ORDER
  logic              order_active;
  logic              order_set;
  logic signed [8:0] order_row;
  logic [1:0]        order_column;
  logic [1:0]        ordered;
  logic              param_set;     // copies of order_set and the entry, for the parameter selects
  logic [1:0]        param_entry;
  logic [LANES-1:0]  lane_free;
  logic [3:0]        pair_slot [4];

  logic              decide;
  logic [1:0]        decide_lane;
  logic              pair_left;
  logic              pair_right;
  logic [1:0]        slots_needed;
  logic              block_last;
  logic [1:0]        entry;
  logic [28:0]       entry_alf;
  logic              entry_side;
  logic              entry_carry;
  logic              set_fixed;
  logic [4:0]        filter_set;

  logic signed [8:0] order_row_step;

  assign order_row_step = order_row + 9'sd4;
  assign decide_lane    = 2'(int'(order_column) % LANES);
  assign block_last  = (order_row == set_row_end[order_set] - 9'sd3) && (order_column == 2'd3);
  assign pair_left   = set_orient[order_set] && (order_row[2:0] == 3'd0) && (order_row + 9'sd4 <= set_row_end[order_set] - 9'sd3);
  assign pair_right  = set_orient[order_set] && (order_row[2:0] == 3'd4) && (order_row - 9'sd4 >= set_row_start[order_set]);

  always_comb begin
    if (pair_left) begin
      slots_needed = 2'd2;
    end else if (pair_right) begin
      slots_needed = 2'd0;
    end else begin
      slots_needed = 2'd1;
    end
  end

  assign decide = order_active && class_ready[order_column] && lane_free[decide_lane] &&
                  (slot_free >= {3'd0, slots_needed});

  always_comb begin
    take = 4'd0;
    if (decide) begin
      take[order_column] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_active <= 1'b0;
      order_set    <= 1'b0;
      order_row    <= 9'sd0;
      order_column <= 2'd0;
      ordered      <= 2'b00;
      param_set    <= 1'b0;
      param_entry  <= 2'd0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (set_loaded[set]) begin
          ordered[set] <= 1'b0;
        end
      end
      if (!order_active) begin
        if (set_valid[order_set] && !ordered[order_set]) begin
          order_active <= 1'b1;
          order_row    <= set_row_start[order_set];
          order_column <= 2'd0;
          param_entry  <= {set_row_start[order_set][8], 1'b0};
        end
      end else if (decide) begin
        order_column   <= order_column + 2'd1;
        param_entry[0] <= order_column[1] ^ order_column[0];
        if (order_column == 2'd3) begin
          order_row      <= order_row_step;
          param_entry[1] <= order_row_step[8];
        end
        if (block_last) begin
          order_active       <= 1'b0;
          ordered[order_set] <= 1'b1;
          order_set          <= !order_set;
          param_set          <= !order_set;
        end
      end
    end
  end

  // BLOCK PARAMETERS
  // The selects use local copies of the order position, because the order registers fan out to the
  // far block columns.
  assign entry_side  = param_entry[0];
  assign entry_carry = param_entry[1];
  assign entry       = {entry_carry, entry_side};
  assign entry_alf   = set_alf[116*param_set + 29*entry +: 29];
  assign filter_set  = entry_alf[5:1];
  assign set_fixed   = (filter_set < 5'd16);

  // APS WORD BASES
  // The first word of each entry's APS (25 words an APS) is kept per set, to keep the set and entry
  // selects away from the address adder.
  logic [7:0] aps_base [2][4];

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (set_loaded[set]) begin
        for (int e = 0; e < 4; e++) begin
          aps_base[set][e] <= 8'd25 * {5'd0, set_alf[116*set + 29*e + 1 +: 3]};
        end
      end
    end
  end

  // COEFFICIENT READ
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_read <= 1'b0;
    end else begin
      luma_read <= decide;
    end
  end

  // Block parameters are taken every cycle to keep the decision off their inputs; only the values
  // of a decided block are used, in the cycle after the decision. The address is the first word of
  // the entry's APS, and the coefficient store adds the class.
  always_ff @(posedge clk) begin
    luma_copy      <= set_tag[param_set];
    luma_address   <= aps_base[param_set][entry];
    luma_fixed     <= set_fixed;
    fixed_set      <= filter_set[3:0];
    fixed_class    <= class_head[order_column][6:2];
    luma_transpose <= class_head[order_column][1:0];
  end

  // OUTPUT SLOT ALLOCATION
  logic signed [12:0] block_x;
  logic signed [12:0] block_y;
  logic signed [12:0] across_offset;
  logic signed [12:0] along_offset;
  logic [12:0]        ctu_x_base;
  logic [12:0]        ctu_y_base;
  logic [3:0]         block_slot;
  logic               partner_last;
  logic               pair_first;

  assign ctu_x_base    = {set_ctu_x[6*order_set +: 6], 7'd0};
  assign ctu_y_base    = {set_ctu_y[6*order_set +: 6], 7'd0};
  assign across_offset = 13'(-8) + 13'({order_column, 2'b00});
  assign along_offset  = 13'(order_row);
  assign block_x       = set_orient[order_set] ? $signed(ctu_x_base) + along_offset : $signed(ctu_x_base) + across_offset;
  assign block_y       = set_orient[order_set] ? $signed(ctu_y_base) + across_offset : $signed(ctu_y_base) + along_offset;
  assign partner_last  = (order_row + 9'sd4 == set_row_end[order_set] - 9'sd3) && (order_column == 2'd3);
  // Blocks at x = 8m and 8m + 4 leave together: block columns 0 and 1, 2 and 3, or along pairs.
  assign pair_first    = set_orient[order_set] ? pair_left : !order_column[0];
  assign block_slot    = pair_right ? pair_slot[order_column] : slot_next;

  always_comb begin
    alloc_count = decide ? slots_needed : 2'd0;
    // ENTRY: x, y, pair first, segment last, segment id, orient, tag
    alloc_info[32:0]  = {block_x, block_y, pair_first, block_last, set_seg_id[3*order_set +: 3],
                         set_orient[order_set], set_tag[order_set]};
    alloc_info[65:33] = {block_x + 13'sd4, block_y, 1'b0, partner_last, set_seg_id[3*order_set +: 3],
                         set_orient[order_set], set_tag[order_set]};
  end

  always_ff @(posedge clk) begin
    if (decide && pair_left) begin
      pair_slot[order_column] <= slot_after;
    end
  end

  // LANE STARTS
  logic [LANES-1:0] lane_start;
  logic [LANES-1:0] lane_load;
  logic [LANES-1:0] lane_finishing;
  logic [LANES-1:0] lane_last_next;
  logic [LANES-1:0] lane_last_blocked;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_row_end;
  logic [1:0]       lane_column [LANES];
  logic [1:0]       start_column;
  logic [8:0]       start_row;
  logic             start_orient;
  logic             start_vb_top;
  logic             start_vb_bottom;
  logic             start_bypass;
  logic [3:0]       start_slot;
  logic [3:0]       lane_slot [LANES];
  logic [159:0]     lane_data [LANES];
  logic [LANES-1:0] start_lane;
  logic [LANES-1:0] load_lane;

  // The coefficient word of a block arrives three cycles after its start is decided.
  logic [LANES-1:0] read_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_lane <= '0;
      read_lane  <= '0;
      load_lane  <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        start_lane[lane] <= decide && (decide_lane == 2'(lane));
      end
      read_lane <= start_lane;
      load_lane <= read_lane;
    end
  end

  assign lane_start = start_lane;
  assign lane_load  = load_lane;

  always_ff @(posedge clk) begin
    start_column    <= order_column;
    // Rows 124 to 127 of a last segment lie below its virtual boundary, as rows -4 to -1 do at the
    // top of a segment, and a lane decodes its boundary rows from the first row alone.
    start_row       <= (order_row == 9'sd124) ? -9'sd4 : order_row;
    start_orient    <= set_orient[param_set];
    start_vb_top    <= !set_orient[param_set] && (!set_first[param_set] || set_last[param_set]);
    start_vb_bottom <= !set_orient[param_set];
    start_bypass    <= !(set_alf_on[param_set] && entry_alf[0]);
    start_slot      <= block_slot;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [699:0] window_source;
    logic         aligned_source;

    always_comb begin
      window_source  = column_window[lane];
      aligned_source = column_aligned[lane];
      for (int column = lane; column < 4; column += LANES) begin
        if (lane_column[lane] == 2'(column)) begin
          window_source  = column_window[column];
          aligned_source = column_aligned[column];
        end
      end
    end

    ilf_luma_lane u_lane (
      .clk           (clk),
      .filter_clk    (filter_clk),
      .rst           (rst),
      .start         (lane_start[lane]),
      .column        (start_column),
      .first_row     (start_row),
      .orient        (start_orient),
      .vb_top        (start_vb_top),
      .vb_bottom     (start_vb_bottom),
      .bypass        (start_bypass),
      .slot          (start_slot),
      .can_start     (lane_free[lane]),
      .window_in     (window_source),
      .aligned       (aligned_source),
      .gather_column (lane_column[lane]),
      .last_next     (lane_last_next[lane]),
      .last_blocked  (lane_last_blocked[lane]),
      .row_end       (lane_row_end[lane]),
      .coeff_load    (lane_load[lane]),
      .coeff_in      (luma_coeff),
      .clip_in       (luma_clip),
      .finishing     (lane_finishing[lane]),
      .done_slot     (lane_slot[lane]),
      .done_data     (lane_data[lane]),
      .busy          (lane_busy[lane])
    );
  end

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_row_end[column] = lane_row_end[column % LANES] && (lane_column[column % LANES] == 2'(column));
    end
  end

  // LAST SAMPLE ORDER
  // A lane holds its last sample while a lane of lower index waits for its own, so blocks finish one
  // at a time and the output queue takes one fill a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_last_blocked <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_last_blocked[lane] <= 1'b0;
        for (int other = 0; other < lane; other++) begin
          if (lane_last_next[other]) begin
            lane_last_blocked[lane] <= 1'b1;
          end
        end
      end
    end
  end

  // FILLED SLOTS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((lane_finishing & (lane_finishing - 1'b1)) == '0);
    end
  end

  // Valid, slot and lane of a fill are registered from the cycle before, so that the slot enables of
  // the output queue start at flops.
  logic [LANES-1:0] fill_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= |lane_finishing;
    end
  end

  always_ff @(posedge clk) begin
    fill_lane <= lane_finishing;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_finishing[lane]) begin
        fill_slot <= lane_slot[lane];
      end
    end
  end

  always_comb begin
    fill_data = lane_data[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (fill_lane[lane]) begin
        fill_data = lane_data[lane];
      end
    end
  end

  assign busy = (|column_busy) || order_active || class_valid || (|lane_busy) || (|lane_start) || (|read_lane) || (|lane_load) || luma_read;

endmodule
