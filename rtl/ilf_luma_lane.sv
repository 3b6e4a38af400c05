// Luma ALF lane: one 7x7 diamond sample a cycle from the sliding row window of its block column.
module ilf_luma_lane (
  input  logic         clk,
  input  logic         filter_clk,   // filter arithmetic only
  input  logic         rst,

  // BLOCK START
  input  logic         start,
  input  logic [1:0]   column,
  input  logic [8:0]   first_row,    // along position of the block's first row, -4 for row 124
  input  logic         orient,
  input  logic         vb_top,
  input  logic         vb_bottom,
  input  logic         bypass,
  input  logic [3:0]   slot,
  output logic         can_start,

  // WINDOW OF THE BLOCK'S COLUMN
  input  logic [699:0] window_in,    // rows along -3 to +3 around the centre, oldest first
  input  logic         aligned,
  output logic [1:0]   gather_column,
  output logic         last_next,    // the block waits for its last sample in the next cycle
  input  logic         last_blocked, // a lane of higher priority waits for its last sample
  output logic         row_end,      // the block is at the last sample of a row

  // COEFFICIENTS
  input  logic         coeff_load,
  input  logic [95:0]  coeff_in,
  input  logic [23:0]  clip_in,

  // FILTERED BLOCK
  output logic         finishing,    // done_data is whole in the next cycle
  output logic [3:0]   done_slot,
  output logic [159:0] done_data,

  output logic         busy
);

  // TAP TABLE
  // Frame offsets (across, along) of the positive tap of each coefficient; the negative tap mirrors it.
  localparam int TAP_ACROSS [12] = '{0, 1, 0, -1, 2, 1, 0, -1, -2, 3, 2, 1};
  localparam int TAP_ALONG  [12] = '{3, 2, 2, 2, 1, 1, 1, 1, 1, 0, 0, 0};

  // BLOCKS
  // A started block waits as the next one until its coefficients have arrived and the previous block
  // has gathered its last sample.
  logic        next_valid;
  logic        next_ready;
  logic [1:0]  next_column;
  logic [8:0]  next_first_row;
  logic        next_orient;
  logic        next_vb_top;
  logic        next_vb_bottom;
  logic        next_bypass;
  logic [3:0]  next_slot;

  logic        block_valid;
  logic        block_started;
  logic [1:0]  block_column;
  logic [8:0]  block_first_row;
  logic        block_orient;
  logic        block_vb_top;
  logic        block_vb_bottom;
  logic        block_bypass;
  logic [3:0]  block_slot;
  logic [3:0]  sample;
  logic        gather;
  logic        block_end;
  logic        promote;

  logic [1:0]  row_in_block;
  logic [1:0]  column_in_block;
  logic        last_held;

  assign row_in_block    = sample[3:2];
  assign column_in_block = sample[1:0];
  assign last_held       = last_blocked && (sample == 4'd15);
  assign gather          = block_valid && aligned && !last_held;
  assign block_end       = gather && (sample == 4'd15);
  assign promote         = next_valid && next_ready && (!block_valid || block_end);
  assign row_end         = block_valid && (column_in_block == 2'd3) && !last_held;
  assign gather_column   = block_column;
  assign last_next       = !promote && !block_end && block_valid && (gather ? (sample == 4'd14) : (sample == 4'd15));
  // The coefficient word of a new block may only land once the current block has fetched its own.
  assign can_start       = !next_valid && !start && (!block_valid || sample >= 4'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid    <= 1'b0;
      next_ready    <= 1'b0;
      block_valid   <= 1'b0;
      block_started <= 1'b0;
      sample        <= 4'd0;
    end else begin
      if (start) begin
        next_valid <= 1'b1;
        next_ready <= 1'b0;
      end
      if (coeff_load) begin
        next_ready <= 1'b1;
      end
      if (promote) begin
        next_valid <= 1'b0;
      end
      if (gather) begin
        sample        <= sample + 4'd1;
        block_started <= 1'b1;
      end
      if (block_end) begin
        block_valid <= 1'b0;
      end
      if (promote) begin
        block_valid   <= 1'b1;
        block_started <= 1'b0;
        sample        <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      next_column    <= column;
      next_first_row <= first_row;
      next_orient    <= orient;
      next_vb_top    <= vb_top;
      next_vb_bottom <= vb_bottom;
      next_bypass    <= bypass;
      next_slot      <= slot;
    end
    if (promote) begin
      block_column    <= next_column;
      block_first_row <= next_first_row;
      block_orient    <= next_orient;
      block_vb_top    <= next_vb_top;
      block_vb_bottom <= next_vb_bottom;
      block_bypass    <= next_bypass;
      block_slot      <= next_slot;
    end
  end

  logic [9:0] window [7][10];

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      for (int col = 0; col < 10; col++) begin
        window[row][col] = window_in[100*row + 10*col +: 10];
      end
    end
  end

  // VIRTUAL BOUNDARY REACH
  logic [8:0] along;
  logic [3:0] across;   // across position plus 8, 0 to 15
  logic [1:0] reach;

  assign along  = block_first_row + {7'd0, row_in_block};
  assign across = {block_column, column_in_block};

  always_comb begin
    reach = 2'd3;
    if (block_orient) begin
      case (across)
        4'd1, 4'd6:  reach = 2'd2;
        4'd2, 4'd5:  reach = 2'd1;
        4'd3, 4'd4:  reach = 2'd0;
        default:     reach = 2'd3;
      endcase
    end else begin
      if (block_vb_top) begin
        if (along == 9'h1FC) reach = 2'd0;
        if (along == 9'h1FD) reach = 2'd1;
        if (along == 9'h1FE) reach = 2'd2;
      end
      if (block_vb_bottom) begin
        if (along == 9'd123) reach = 2'd0;
        if (along == 9'd122) reach = 2'd1;
        if (along == 9'd121) reach = 2'd2;
      end
    end
  end

  // GATHER
  logic [9:0] square [7][7];
  logic [9:0] tap_value [25];

  function automatic int clamp_offset(input int offset, input int limit);
    if (offset > limit) begin
      return limit;
    end else if (offset < -limit) begin
      return -limit;
    end
    return offset;
  endfunction

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      for (int col = 0; col < 7; col++) begin
        square[row][col] = window[row][col + int'(column_in_block)];
      end
    end
  end

  always_comb begin
    tap_value[0] = square[3][3];
    for (int k = 0; k < 12; k++) begin
      for (int sign = 0; sign < 2; sign++) begin
        tap_value[1 + 2*k + sign] = square[3][3];
        for (int limit = 0; limit < 4; limit++) begin
          if (reach == 2'(limit)) begin
            if (block_orient) begin
              tap_value[1 + 2*k + sign] = square[3 + ((sign != 0) ? -TAP_ALONG[k] : TAP_ALONG[k])]
                                               [3 + clamp_offset((sign != 0) ? -TAP_ACROSS[k] : TAP_ACROSS[k], limit)];
            end else begin
              tap_value[1 + 2*k + sign] = square[3 + clamp_offset((sign != 0) ? -TAP_ALONG[k] : TAP_ALONG[k], limit)]
                                               [3 + ((sign != 0) ? -TAP_ACROSS[k] : TAP_ACROSS[k])];
            end
          end
        end
      end
    end
  end

  // PIPELINE STAGE 1
  // The outer taps and all that is computed from them run on the filter clock. The centre sample and
  // the flags, which a bypassed block uses alone, stay on the pass-through clock.
  logic [9:0] s1_center;
  logic [9:0] s1_tap [24];
  logic       s1_valid;
  logic       s1_wide_shift;
  logic       s1_bypass;
  logic [3:0] s1_index;
  logic       s1_last;
  logic       s1_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= gather;
    end
  end

  // The stage registers load every cycle to keep the valid flags off the datapath; a stage's values
  // are only used behind its valid flag.
  always_ff @(posedge clk) begin
    s1_first      <= !block_started;
    s1_center     <= tap_value[0];
    s1_wide_shift <= (reach == 2'd0);
    s1_bypass     <= block_bypass;
    // Picture raster order: horizontal segments swap along and across.
    s1_index      <= block_orient ? {column_in_block, row_in_block} : sample;
    s1_last       <= (sample == 4'd15);
  end

  always_ff @(posedge filter_clk) begin
    s1_tap <= tap_value[1:24];
  end

  // COEFFICIENT REGISTERS
  // Clip indexes are taken when a block's first sample is gathered, coefficients a cycle later
  // when that sample reaches the multipliers. A coefficient is held for the multipliers as four
  // radix-4 digits of -2 to 2, each as negative, double and single selects.
  logic [95:0] coeff_fetched;
  logic [23:0] clip_fetched;
  logic [23:0] clip_active;
  logic [2:0]  coeff_digit [12][4];

  // Digit j from the coefficient bits 2j+1, 2j and 2j-1
  function automatic logic [2:0] digit_select(input logic [2:0] bits);
    logic [2:0] select;
    select[2] = bits[2] && !(bits[1] && bits[0]);
    select[1] = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    select[0] = bits[1] ^ bits[0];
    return select;
  endfunction

  always_ff @(posedge filter_clk) begin
    if (coeff_load) begin
      coeff_fetched <= coeff_in;
      clip_fetched  <= clip_in;
    end
    if (gather && !block_started) begin
      clip_active <= clip_fetched;
    end
    if (s1_valid && s1_first) begin
      for (int k = 0; k < 12; k++) begin
        coeff_digit[k][0] <= digit_select({coeff_fetched[8*k +: 2], 1'b0});
        for (int j = 1; j < 4; j++) begin
          coeff_digit[k][j] <= digit_select(coeff_fetched[8*k + 2*j - 1 +: 3]);
        end
      end
    end
  end

  // PIPELINE STAGE 2: CLIPPED DIFFERENCES AND PAIR SUMS
  logic signed [11:0] s3_pair [12];
  logic [9:0]         s3_center;
  logic               s3_valid;
  logic               s3_wide_shift;
  logic               s3_bypass;
  logic [3:0]         s3_index;
  logic               s3_last;

  // Each bound is a constant compare, selected after the compare; a difference never exceeds 1023.
  function automatic logic signed [10:0] clip_difference(input logic signed [10:0] value, input logic [1:0] index);
    logic signed [10:0] result;
    result = value;
    case (index)
      2'd1: begin
        if (value > 11'sd128) result = 11'sd128;
        if (value < -11'sd128) result = -11'sd128;
      end
      2'd2: begin
        if (value > 11'sd32) result = 11'sd32;
        if (value < -11'sd32) result = -11'sd32;
      end
      2'd3: begin
        if (value > 11'sd8) result = 11'sd8;
        if (value < -11'sd8) result = -11'sd8;
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s1_valid;
    end
  end

  always_ff @(posedge filter_clk) begin
    for (int k = 0; k < 12; k++) begin
      s3_pair[k] <= 12'(clip_difference($signed({1'b0, s1_tap[2*k]}) - $signed({1'b0, s1_center}), clip_active[2*k +: 2])) +
                    12'(clip_difference($signed({1'b0, s1_tap[2*k + 1]}) - $signed({1'b0, s1_center}), clip_active[2*k +: 2]));
    end
  end

  always_ff @(posedge clk) begin
    s3_center     <= s1_center;
    s3_wide_shift <= s1_wide_shift;
    s3_bypass     <= s1_bypass;
    s3_index      <= s1_index;
    s3_last       <= s1_last;
  end

  // PIPELINE STAGE 4: PRODUCTS
  // Each product is registered as two halves, by the low and the high coefficient digit pair, and
  // the halves meet in the adder tree of the next stage. Each half adds only two digit rows.
  logic signed [15:0] s4_low [12];
  logic signed [15:0] s4_high [12];
  logic [9:0]         s4_center;
  logic               s4_valid;
  logic               s4_wide_shift;
  logic               s4_bypass;
  logic [3:0]         s4_index;
  logic               s4_last;

  // A negative row is the complement, and its +1 is added with the half.
  function automatic logic [15:0] digit_row(input logic [11:0] pair, input logic [2:0] select);
    logic [15:0] magnitude;
    magnitude = 16'd0;
    if (select[0]) begin
      magnitude = {{4{pair[11]}}, pair};
    end
    if (select[1]) begin
      magnitude = {{3{pair[11]}}, pair, 1'b0};
    end
    return select[2] ? ~magnitude : magnitude;
  endfunction

  function automatic logic [15:0] digit_half(input logic [11:0] pair, input logic [2:0] low_select, input logic [2:0] high_select);
    return digit_row(pair, low_select) + {digit_row(pair, high_select)[13:0], 2'b00} +
           {13'd0, high_select[2], 1'b0, low_select[2]};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge filter_clk) begin
    for (int k = 0; k < 12; k++) begin
      s4_low[k]  <= digit_half(s3_pair[k], coeff_digit[k][0], coeff_digit[k][1]);
      s4_high[k] <= digit_half(s3_pair[k], coeff_digit[k][2], coeff_digit[k][3]);
    end
  end

  always_ff @(posedge clk) begin
    s4_center     <= s3_center;
    s4_wide_shift <= s3_wide_shift;
    s4_bypass     <= s3_bypass;
    s4_index      <= s3_index;
    s4_last       <= s3_last;
  end

  // PIPELINE STAGE 5: SUMS OF THREE HALVES
  // With the halves ordered high 0, low 0, high 1, low 1 and so on, every sum takes one whole product
  // and one half of another, so it never exceeds 20 bits.
  logic signed [19:0] half_value [24];
  logic signed [19:0] s5_partial [8];
  logic [9:0]         s5_center;
  logic               s5_valid;
  logic               s5_wide_shift;
  logic               s5_bypass;
  logic [3:0]         s5_index;
  logic               s5_last;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      half_value[2*k]     = 20'(s4_high[k]) <<< 4;
      half_value[2*k + 1] = 20'(s4_low[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge filter_clk) begin
    for (int group = 0; group < 8; group++) begin
      s5_partial[group] <= half_value[3*group] + half_value[3*group + 1] + half_value[3*group + 2];
    end
  end

  always_ff @(posedge clk) begin
    s5_center     <= s4_center;
    s5_wide_shift <= s4_wide_shift;
    s5_bypass     <= s4_bypass;
    s5_index      <= s4_index;
    s5_last       <= s4_last;
  end

  // PIPELINE STAGE 6: ROUND AND SHIFT
  // The rounding offset joins the sum, so that only the shift follows the adder.
  logic signed [23:0] total;
  logic signed [23:0] rounded;
  logic signed [16:0] s6_offset;
  logic [9:0]         s6_center;
  logic               s6_valid;
  logic               s6_bypass;
  logic [3:0]         s6_index;
  logic               s6_last;

  assign total   = 24'(s5_partial[0]) + 24'(s5_partial[1]) + 24'(s5_partial[2]) + 24'(s5_partial[3]) +
                   24'(s5_partial[4]) + 24'(s5_partial[5]) + 24'(s5_partial[6]) + 24'(s5_partial[7]) +
                   (s5_wide_shift ? 24'sd512 : 24'sd64);
  assign rounded = s5_wide_shift ? (total >>> 10) : (total >>> 7);

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge filter_clk) begin
    s6_offset <= rounded[16:0];
  end

  always_ff @(posedge clk) begin
    s6_bypass <= s5_bypass;
    s6_center <= s5_center;
    s6_index  <= s5_index;
    s6_last   <= s5_last;
  end

  // PIPELINE STAGE 7: ADD AND CLIP
  // A bypassed sample takes its centre sample; the offset of a stopped filter clock is stale.
  logic signed [17:0] result;
  logic [9:0]         result_clipped;

  assign result = 18'(s6_offset) + $signed({8'd0, s6_center});

  always_comb begin
    if (result < 0) begin
      result_clipped = 10'd0;
    end else if (result > 18'sd1023) begin
      result_clipped = 10'd1023;
    end else begin
      result_clipped = result[9:0];
    end
  end

  logic done;

  assign finishing = s6_valid && s6_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= finishing;
    end
  end

  // Constant slices, as in ilf_back.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (s6_valid && s6_index == 4'(index)) begin
        done_data[10*index +: 10] <= s6_bypass ? s6_center : result_clipped;
      end
    end
  end

  // The slot is kept apart from the block state, which the next block may already have replaced.
  always_ff @(posedge clk) begin
    if (block_end) begin
      done_slot <= block_slot;
    end
  end

  assign busy = next_valid || block_valid || s1_valid || s3_valid || s4_valid || s5_valid || s6_valid || done;

endmodule
