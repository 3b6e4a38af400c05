// Chroma path behind SAO: row windows, coefficient load, the Cb and Cr lanes and group assembly.
module ilf_back_chroma (
  input  logic         clk,
  input  logic         filter_clk,      // filter arithmetic and its coefficients only
  input  logic         rst,

  // SEGMENT
  input  logic         seg_start,
  input  logic         seg_orient,
  input  logic         seg_first,
  input  logic         seg_last,
  input  logic         seg_tag,
  input  logic [5:0]   seg_ctu_x,
  input  logic [5:0]   seg_ctu_y,
  input  logic [115:0] seg_alf,
  input  logic         seg_alf_on,
  input  logic [2:0]   seg_id,
  output logic         idle,

  // SAO ROWS
  input  logic         in_luma_valid,
  input  logic [139:0] in_luma,         // across -7 to 6
  input  logic         in_chroma_valid,
  input  logic [199:0] in_chroma,       // Cb then Cr, across -5 to 4
  input  logic         in_accept,
  output logic         in_ready,

  // COEFFICIENT WORDS
  output logic         chroma_read,
  output logic         chroma_copy,
  output logic [7:0]   chroma_address,
  output logic [2:0]   chroma_frame,    // cross word, then half and transpose or cross filter
  input  logic         luma_read_busy,
  input  logic [59:0]  chroma_word,     // three cycles after its read, framed by the store

  // OUTPUT GROUPS
  input  logic [2:0]   group_free,
  output logic         group_reserve,
  output logic         group_push,
  output logic [285:0] group_entry,     // first group flag, data, mask, then the 33-bit entry fields

  output logic         busy
);

  localparam int LUMA_ROWS   = 10;
  localparam int CHROMA_ROWS = 7;

  // SEGMENT CONSTANTS
  logic              active;
  logic              loading;
  logic              orient;
  logic              first_seg;
  logic              tag;
  logic [5:0]        ctu_x;
  logic [5:0]        ctu_y;
  logic [115:0]      alf;
  logic              alf_on;
  logic [2:0]        id;

  logic signed [7:0] row_start;
  logic signed [7:0] row_end;
  logic signed [7:0] group_end;
  logic signed [8:0] luma_need_low;
  logic signed [8:0] luma_need_high;
  logic signed [8:0] luma_avail_low;
  logic signed [8:0] luma_avail_high;
  logic signed [7:0] chroma_need_high;
  logic signed [7:0] chroma_avail_low;
  logic signed [7:0] chroma_avail_high;

  // The row limits and the window pushes have their own copies of the segment flags, and the CCALF
  // taps their own orientation, to keep the wide fanout of the originals off these paths. The lanes'
  // orientation follows the window copy a cycle later, because the segment start is late and nothing
  // reads it in the cycle after a start.
  logic              window_orient;
  logic              window_first;
  logic              window_last;
  logic              cross_orient;

  always_comb begin
    row_start         = window_first ? 8'sd0 : (window_orient ? -8'sd3 : -8'sd2);
    row_end           = window_last ? 8'sd63 : (window_orient ? 8'sd60 : 8'sd61);
    group_end         = {row_end[7:1], 1'b0};
    luma_need_low     = 9'(row_start) * 9'sd2 - 9'sd1;
    luma_need_high    = 9'(row_end) * 9'sd2 + 9'sd2;
    luma_avail_low    = window_first ? 9'sd0 : luma_need_low;
    luma_avail_high   = window_last ? 9'sd127 : 9'sd126;
    chroma_need_high  = row_end + 8'sd2;
    // The first deblocked chroma row of a middle vertical segment is -3, so row -4 is padding.
    chroma_avail_low  = window_first ? 8'sd0 : (window_orient ? -8'sd5 : -8'sd3);
    chroma_avail_high = window_last ? 8'sd63 : 8'sd62;
  end

  always_ff @(posedge clk) begin
    orient <= window_orient;
    if (seg_start) begin
      window_orient <= seg_orient;
      window_first  <= seg_first;
      window_last   <= seg_last;
      cross_orient  <= seg_orient;
      first_seg     <= seg_first;
      tag           <= seg_tag;
      ctu_x         <= seg_ctu_x;
      ctu_y         <= seg_ctu_y;
      alf           <= seg_alf;
      alf_on        <= seg_alf_on;
      id            <= seg_id;
    end
  end

  // COEFFICIENT LOAD
  // The words load in order of use: the entries of the rows before along 0 first in a segment with
  // carry rows, the own entries first in the first segment of a strip. A row starts once the half
  // that holds its entries is captured. Word index bit 3 selects the cross filter word, bits 2:1 the
  // entry and bit 0 the component; the load count walks filters then cross words of each half.
  logic [3:0]   load_index;       // load count
  logic         load_captured;
  logic [3:0]   read_index;
  logic [3:0]   read_count;
  logic         read_valid;
  logic [3:0]   wait_index;
  logic [3:0]   wait_count;
  logic         wait_valid;
  logic         capture_valid;
  logic [3:0]   next_index;
  logic         half_loaded;
  logic [239:0] filters [2];
  logic [111:0] cross_filters [2];
  logic [3:0]   filter_on [2];
  logic [3:0]   cross_on [2];

  function automatic logic [7:0] word_address(input logic [3:0] index, input logic [115:0] fields);
    logic [28:0] entry_fields;
    logic        component;
    entry_fields = fields[29*index[2:1] +: 29];
    component    = index[0];
    if (!index[3]) begin
      return 8'd200 + {3'd0, entry_fields[22:20], 2'b00} + {6'd0, component ? entry_fields[13:12] : entry_fields[9:8]};
    end
    return 8'd232 + {4'd0, component ? entry_fields[28:26] : entry_fields[25:23], 1'b0} + {7'd0, component};
  endfunction

  // The store frames each word before its register near the macros: the half and the transpose of a
  // filter word, or the cross filter of a CCALF word.
  function automatic logic [2:0] word_frame(input logic [3:0] index, input logic [115:0] fields, input logic transpose);
    logic [6:0] base;
    logic       half;
    logic [2:0] cross_index;
    base        = 7'(29*index[2:1]);
    half        = index[0] ? fields[base + 7'd11] : fields[base + 7'd7];
    cross_index = index[0] ? fields[base + 7'd17 +: 3] : fields[base + 7'd14 +: 3];
    if (!index[3]) begin
      return {1'b0, half, transpose};
    end
    return {1'b1, 2'(cross_index - 3'd1)};
  endfunction

  function automatic logic [3:0] load_word(input logic [3:0] count, input logic carry_first);
    return {count[2], count[3] ^ carry_first, count[1:0]};
  endfunction

  assign load_captured = chroma_read && !luma_read_busy;
  assign next_index    = load_word(load_index + 4'd1, !first_seg);

  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_read   <= 1'b0;
      read_valid    <= 1'b0;
      wait_valid    <= 1'b0;
      capture_valid <= 1'b0;
      load_index    <= 4'd0;
    end else begin
      read_valid    <= load_captured;
      wait_valid    <= read_valid;
      capture_valid <= wait_valid;
      if (seg_start) begin
        load_index  <= 4'd0;
        chroma_read <= 1'b1;
      end else if (load_captured) begin
        load_index <= load_index + 4'd1;
        if (load_index == 4'd15) begin
          chroma_read <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seg_start) begin
      chroma_copy    <= seg_tag;
      chroma_address <= word_address(load_word(4'd0, !seg_first), seg_alf);
      chroma_frame   <= word_frame(load_word(4'd0, !seg_first), seg_alf, seg_orient);
    end else if (load_captured) begin
      chroma_address <= word_address(next_index, alf);
      chroma_frame   <= word_frame(next_index, alf, window_orient);
    end
    if (load_captured) begin
      read_index <= load_word(load_index, !first_seg);
      read_count <= load_index;
    end
    if (read_valid) begin
      wait_index <= read_index;
      wait_count <= read_count;
    end
  end

  // CAPTURE DECODE
  // Write enables of a word are decoded a cycle before the word arrives, so that the wide capture
  // registers see only the word and a registered enable.
  logic [28:0] wait_fields;
  logic        wait_component;
  logic [2:0]  wait_cross;
  logic [3:0]  filter_write [2];
  logic [3:0]  cross_write [2];
  logic        capture_filter_on;
  logic        capture_cross_on;
  logic        capture_last;
  logic        capture_half;

  assign wait_fields    = alf[29*wait_index[2:1] +: 29];
  assign wait_component = wait_index[0];
  assign wait_cross     = wait_component ? wait_fields[19:17] : wait_fields[16:14];

  always_ff @(posedge clk) begin
    for (int component = 0; component < 2; component++) begin
      for (int e = 0; e < 4; e++) begin
        if (rst) begin
          filter_write[component][e] <= 1'b0;
          cross_write[component][e]  <= 1'b0;
        end else begin
          filter_write[component][e] <= wait_valid && !wait_index[3] && (wait_index[2:0] == 3'(2*e + component));
          cross_write[component][e]  <= wait_valid && wait_index[3] && (wait_index[2:0] == 3'(2*e + component));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wait_valid) begin
      capture_filter_on <= alf_on && (wait_component ? wait_fields[10] : wait_fields[6]);
      capture_cross_on  <= alf_on && (wait_cross != 3'd0);
      capture_last      <= (wait_count == 4'd15);
      capture_half      <= (wait_count == 4'd7);
    end
  end

  // CAPTURE
  // The words go to the filter clock and the on flags stay with the pass-through, so an ALF-off
  // segment clears the flags even while the words are not taken.
  always_ff @(posedge filter_clk) begin
    for (int component = 0; component < 2; component++) begin
      for (int e = 0; e < 4; e++) begin
        if (filter_write[component][e]) begin
          filters[component][60*e +: 60] <= chroma_word;
        end
        if (cross_write[component][e]) begin
          cross_filters[component][28*e +: 28] <= chroma_word[27:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int component = 0; component < 2; component++) begin
      for (int e = 0; e < 4; e++) begin
        if (filter_write[component][e]) begin
          filter_on[component][e] <= capture_filter_on;
        end
        if (cross_write[component][e]) begin
          cross_on[component][e] <= capture_cross_on;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loading     <= 1'b0;
      half_loaded <= 1'b0;
    end else if (seg_start) begin
      loading     <= 1'b1;
      half_loaded <= 1'b0;
    end else if (capture_valid) begin
      if (capture_last) begin
        loading <= 1'b0;
      end
      if (capture_half) begin
        half_loaded <= 1'b1;
      end
    end
  end

  // ROW WINDOWS
  logic [139:0]      luma_window [LUMA_ROWS];
  logic [3:0]        luma_count;
  logic [199:0]      chroma_window [CHROMA_ROWS];
  logic [3:0]        chroma_count;
  logic signed [8:0] luma_next;
  logic signed [7:0] chroma_next;
  logic [139:0]      luma_newest;
  logic [199:0]      chroma_newest;
  logic              row_done;

  logic [3:0]   luma_base;
  logic [3:0]   chroma_base;
  logic         luma_push;
  logic         chroma_push;
  logic [139:0] luma_data;
  logic [199:0] chroma_data;
  logic         luma_wanted;
  logic         chroma_wanted;
  logic         luma_real;
  logic         chroma_real;
  logic signed [8:0] luma_next_new;
  logic signed [7:0] chroma_next_new;
  logic [3:0]        luma_count_new;
  logic [3:0]        chroma_count_new;

  assign luma_base   = luma_count - (row_done ? 4'd2 : 4'd0);
  assign chroma_base = chroma_count - (row_done ? 4'd1 : 4'd0);

  assign luma_wanted   = active && (luma_next <= luma_need_high) && (luma_base < 4'(LUMA_ROWS));
  assign chroma_wanted = active && (chroma_next <= chroma_need_high) && (chroma_base < 4'(CHROMA_ROWS));
  assign luma_real     = (luma_next >= luma_avail_low) && (luma_next <= luma_avail_high);
  assign chroma_real   = (chroma_next >= chroma_avail_low) && (chroma_next <= chroma_avail_high);

  // Readiness is registered from the next window state, to keep the path into SAO short; room that a
  // window shift frees in the same cycle is left out.
  logic luma_open;
  logic chroma_open;

  assign in_ready = (!in_luma_valid || luma_open) && (!in_chroma_valid || chroma_open);

  // Padding pushes: rows before the picture's first row repeat the first row, rows after its last repeat
  // the last, and rows a middle segment never reads are zero.
  always_comb begin
    luma_push = 1'b0;
    luma_data = in_luma;
    if (luma_wanted) begin
      if (luma_real) begin
        luma_push = in_accept && in_luma_valid;
      end else if (luma_next > luma_avail_high) begin
        luma_push = 1'b1;
        luma_data = luma_newest;
      end else if (window_first) begin
        luma_push = in_luma_valid;
      end else begin
        luma_push = 1'b1;
        luma_data = 140'd0;
      end
    end
    chroma_push = 1'b0;
    chroma_data = in_chroma;
    if (chroma_wanted) begin
      if (chroma_real) begin
        chroma_push = in_accept && in_chroma_valid;
      end else if (chroma_next > chroma_avail_high) begin
        chroma_push = 1'b1;
        chroma_data = chroma_newest;
      end else if (window_first) begin
        chroma_push = in_chroma_valid;
      end else begin
        chroma_push = 1'b1;
        chroma_data = 200'd0;
      end
    end
  end

  assign luma_next_new    = luma_next + (luma_push ? 9'sd1 : 9'sd0);
  assign chroma_next_new  = chroma_next + (chroma_push ? 8'sd1 : 8'sd0);
  assign luma_count_new   = luma_base + {3'd0, luma_push};
  assign chroma_count_new = chroma_base + {3'd0, chroma_push};

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_count   <= 4'd0;
      chroma_count <= 4'd0;
      luma_next    <= 9'sd0;
      chroma_next  <= 8'sd0;
      luma_open    <= 1'b0;
      chroma_open  <= 1'b0;
    end else if (seg_start) begin
      luma_count   <= 4'd0;
      chroma_count <= 4'd0;
      luma_next    <= 9'(seg_first ? 8'sd0 : (seg_orient ? -8'sd3 : -8'sd2)) * 9'sd2 - 9'sd1;
      chroma_next  <= (seg_first ? 8'sd0 : (seg_orient ? -8'sd3 : -8'sd2)) - 8'sd2;
      luma_open    <= 1'b0;
      chroma_open  <= 1'b0;
    end else begin
      luma_count   <= luma_count_new;
      chroma_count <= chroma_count_new;
      luma_next    <= luma_next_new;
      chroma_next  <= chroma_next_new;
      luma_open    <= active && (luma_next_new >= luma_avail_low) && (luma_next_new <= luma_avail_high) &&
                      (luma_next_new <= luma_need_high) && (luma_count_new < 4'(LUMA_ROWS));
      chroma_open  <= active && (chroma_next_new >= chroma_avail_low) && (chroma_next_new <= chroma_avail_high) &&
                      (chroma_next_new <= chroma_need_high) && (chroma_count_new < 4'(CHROMA_ROWS));
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < LUMA_ROWS; row++) begin
      if (row_done && row + 2 < LUMA_ROWS) begin
        luma_window[row] <= luma_window[row + 2];
      end
      if (luma_push && luma_base == 4'(row)) begin
        luma_window[row] <= luma_data;
      end
    end
    for (int row = 0; row < CHROMA_ROWS; row++) begin
      if (row_done && row + 1 < CHROMA_ROWS) begin
        chroma_window[row] <= chroma_window[row + 1];
      end
      if (chroma_push && chroma_base == 4'(row)) begin
        chroma_window[row] <= chroma_data;
      end
    end
    if (luma_push) begin
      luma_newest <= luma_data;
    end
    if (chroma_push) begin
      chroma_newest <= chroma_data;
    end
  end

  // ROW PROCESSING
  logic signed [7:0] row;
  logic              row_busy;
  logic [2:0]        position;
  logic [2:0]        gather_position;
  logic              start_row;
  logic              gather;
  logic              group_opens;        // the next row opens an output group
  logic              rows_done;

  // Rows before along 0 use the carry entries, which the first half holds unless the segment is
  // the first of its strip.
  assign start_row = active && (!loading || (half_loaded && (row[7] != first_seg))) && !row_busy && !rows_done && (luma_count >= 4'd4) && (chroma_count >= 4'd5) &&
                     (!group_opens || group_free != 3'd0);
  assign gather          = start_row || row_busy;
  assign gather_position = row_busy ? position : 3'd0;
  assign row_done        = row_busy && position == 3'd5;

  // The reservation reaches the output queue a cycle after the row starts; the next row start, and
  // with it the next look at group_free, is at least six cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_reserve <= 1'b0;
    end else begin
      group_reserve <= start_row && group_opens;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_busy    <= 1'b0;
      position    <= 3'd0;
      rows_done   <= 1'b0;
      row         <= 8'sd0;
      group_opens <= 1'b1;
    end else if (seg_start) begin
      row         <= seg_first ? 8'sd0 : (seg_orient ? -8'sd3 : -8'sd2);
      rows_done   <= 1'b0;
      group_opens <= 1'b1;
    end else if (start_row) begin
      row_busy <= 1'b1;
      position <= 3'd1;
    end else if (row_busy) begin
      position <= position + 3'd1;
      if (position == 3'd5) begin
        // The first row of a segment and every even row open a group.
        row_busy    <= 1'b0;
        row         <= row + 8'sd1;
        group_opens <= row[0];
        if (row == row_end) begin
          rows_done <= 1'b1;
        end
      end
    end
  end

  // SAMPLE CONTROLS
  logic signed [3:0] across;
  logic [1:0]        reach;
  logic [1:0]        cross_mode;
  logic [1:0]        entry;

  assign across = $signed({1'b0, gather_position}) - 4'sd3;
  assign entry  = {row[7], !across[3]};

  // Rows 62 and 63 of a CTU lie below its virtual boundary, at the top of a segment as rows -2 and
  // -1 and at the bottom of a last one as 62 and 63. The boundary decode reads both as -2 and -1.
  // boundary_row is kept as a net of its own, so that an ECO of a layout can take it as a cut point.
  (* keep *) logic signed [7:0] boundary_row;

  assign boundary_row = (row[5:1] == 5'b11111) ? {2'b11, row[5:0]} : row;

  always_comb begin
    reach = 2'd2;
    if (orient) begin
      if (across == -4'sd3 || across == -4'sd2) reach = 2'd0;
      if (across == -4'sd1) reach = 2'd1;
    end else begin
      if (boundary_row == -8'sd2) reach = 2'd0;
      if (boundary_row == -8'sd1) reach = 2'd1;
      if (boundary_row == 8'sd61) reach = 2'd0;
      if (boundary_row == 8'sd60) reach = 2'd1;
    end
  end

  always_comb begin
    cross_mode = 2'd0;
    if (cross_orient) begin
      if (across == -4'sd3) cross_mode = 2'd1;
      if (across == -4'sd2) cross_mode = 2'd2;
    end else begin
      if (boundary_row == -8'sd2) cross_mode = 2'd2;
      if (boundary_row == 8'sd61) cross_mode = 2'd1;
    end
  end

  // LANES
  logic [559:0] luma_rows;
  logic [499:0] cb_rows;
  logic [499:0] cr_rows;
  logic [1:0]   lane_valid;
  logic [9:0]   lane_value [2];
  logic [10:0]  lane_tag [2];

  for (genvar k = 0; k < 5; k++) begin : g_rows
    assign cb_rows[100*k +: 100] = chroma_window[k][99:0];
    assign cr_rows[100*k +: 100] = chroma_window[k][199:100];
    if (k < 4) begin : g_luma
      assign luma_rows[140*k +: 140] = luma_window[k];
    end
  end

  logic signed [10:0] cross_difference [7];

  ilf_ccalf_taps u_cross_taps (
    .clk        (filter_clk),
    .rst        (rst),
    .gather     (gather),
    .luma_rows  (luma_rows),
    .position   (gather_position),
    .cross_mode (cross_mode),
    .orient     (cross_orient),
    .difference (cross_difference)
  );

  for (genvar component = 0; component < 2; component++) begin : g_lane
    ilf_chroma_lane u_lane (
      .clk           (clk),
      .filter_clk    (filter_clk),
      .rst           (rst),
      .gather        (gather),
      .chroma_rows   (component ? cr_rows : cb_rows),
      .position      (gather_position),
      .reach         (reach),
      .orient        (orient),
      .entry         (entry),
      .tag_in        ({row, gather_position}),
      .filters       (filters[component]),
      .cross_filters (cross_filters[component]),
      .cross_difference (cross_difference),
      .filter_on     (filter_on[component]),
      .cross_on      (cross_on[component]),
      .out_valid     (lane_valid[component]),
      .out_value     (lane_value[component]),
      .out_tag       (lane_tag[component])
    );
  end

  // GROUP ASSEMBLY
  logic [239:0]      group_data;
  logic              group_complete;
  logic signed [7:0] out_row;
  logic [2:0]        out_position;
  logic [3:0]        pair_index;
  logic signed [7:0] done_row;
  logic signed [7:0] out_group_row;
  logic              row0_inside;
  logic              row1_inside;
  logic              group_pair;
  logic              group_first;
  logic              group_last;
  logic signed [7:0] final_row;          // copy of row_end near the output queue

  // The entry flags of a group are decoded with its last sample, to keep the segment constants off
  // the paths into the output queue.
  assign out_group_row = {out_row[7:1], 1'b0};

  assign out_row      = $signed(lane_tag[0][10:3]);
  assign out_position = lane_tag[0][2:0];
  assign pair_index   = orient ? {out_position, out_row[0]} : (out_row[0] ? 4'd6 + {1'b0, out_position} : {1'b0, out_position});

  always_ff @(posedge clk) begin
    // Constant slices, as in ilf_back.
    for (int pair = 0; pair < 12; pair++) begin
      if (lane_valid[0] && pair_index == 4'(pair)) begin
        group_data[20*pair +: 20] <= {lane_value[1], lane_value[0]};
      end
    end
    if (lane_valid[0] && out_position == 3'd5) begin
      done_row    <= out_row;
      row0_inside <= out_group_row >= row_start;
      row1_inside <= out_group_row + 8'sd1 <= row_end;
      group_pair  <= orient && (out_group_row[1:0] == 2'd0) && (out_group_row + 8'sd2 <= group_end);
      group_first <= out_group_row == {row_start[7:1], 1'b0};
      group_last  <= (out_group_row == group_end);
    end
  end

  // The copy settles two cycles after a segment start, long before the first sample leaves the lanes.
  always_ff @(posedge clk) begin
    final_row <= row_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_complete <= 1'b0;
    end else begin
      group_complete <= lane_valid[0] && (out_position == 3'd5) && (out_row[0] || out_row == final_row);
    end
  end

  // GROUP ENTRY
  logic signed [7:0]  group_row;
  logic [11:0]        group_mask;
  logic [12:0]        group_x;
  logic [12:0]        group_y;

  assign group_row   = {done_row[7:1], 1'b0};

  always_comb begin
    for (int pair = 0; pair < 12; pair++) begin
      if (orient) begin
        group_mask[pair] = (pair % 2 == 0) ? row0_inside : row1_inside;
      end else begin
        group_mask[pair] = (pair < 6) ? row0_inside : row1_inside;
      end
    end
    if (orient) begin
      group_x = {1'b0, ctu_x, 6'd0} + 13'(group_row);
      group_y = {1'b0, ctu_y, 6'd0} - 13'd3;
    end else begin
      group_x = {1'b0, ctu_x, 6'd0} - 13'd3;
      group_y = {1'b0, ctu_y, 6'd0} + 13'(group_row);
    end
  end

  assign group_push  = group_complete;
  assign group_entry = {group_first, group_data, group_mask, group_x, group_y, group_pair, group_last, id, orient, tag};

  // SEGMENT END
  // A copy of the active flag drives the idle and busy ports, so that it can be placed near the
  // clock gate enable and away from the wide fanout of the original.
  logic active_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      active_port <= 1'b0;
    end else if (seg_start) begin
      active      <= 1'b1;
      active_port <= 1'b1;
    end else if (group_complete && group_last) begin
      active      <= 1'b0;
      active_port <= 1'b0;
    end
  end

  // Coefficient loads and group pushes all fall inside an active segment, so the copy alone is busy.
  assign idle = !active_port;
  assign busy = active_port;

endmodule
