// Chroma ALF lane of one component: 5x5 diamond with CCALF, one sample a cycle.
module ilf_chroma_lane (
  input  logic         clk,
  input  logic         filter_clk,     // filter arithmetic only
  input  logic         rst,

  // GATHER
  input  logic         gather,
  input  logic [499:0] chroma_rows,    // rows c-2 to c+2, 10 samples each (across -5 to 4)
  input  logic [2:0]   position,       // across plus 3, 0 to 5
  input  logic [1:0]   reach,          // chroma virtual boundary reach, 2 when free
  input  logic         orient,
  input  logic [1:0]   entry,          // CTU of the sample: side plus twice carry
  input  logic [10:0]  tag_in,

  // PER-CTU FILTERS
  input  logic [239:0] filters,        // per entry: 6 coefficients and 6 clip indexes, 60 bits
  input  logic [111:0] cross_filters,  // per entry: 7 CCALF codes, 28 bits
  input  logic signed [10:0] cross_difference [7],   // CCALF luma differences, two cycles after gather
  input  logic [3:0]   filter_on,
  input  logic [3:0]   cross_on,

  output logic         out_valid,
  output logic [9:0]   out_value,
  output logic [10:0]  out_tag
);

  // TAP TABLES
  localparam int TAP_ACROSS [6] = '{0, 1, 0, -1, 2, 1};
  localparam int TAP_ALONG  [6] = '{2, 1, 1, 1, 0, 0};

  logic [9:0] chroma [5][10];

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int col = 0; col < 10; col++) begin
        chroma[row][col] = chroma_rows[100*row + 10*col +: 10];
      end
    end
  end

  function automatic int clamp_offset(input int offset, input int limit);
    if (offset > limit) begin
      return limit;
    end else if (offset < -limit) begin
      return -limit;
    end
    return offset;
  endfunction

  // CHROMA GATHER
  logic [9:0] chroma_square [5][5];
  logic [9:0] chroma_tap [13];

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int col = 0; col < 5; col++) begin
        chroma_square[row][col] = chroma[row][col];
        for (int shift = 1; shift < 6; shift++) begin
          if (position == 3'(shift)) begin
            chroma_square[row][col] = chroma[row][col + shift];
          end
        end
      end
    end
    chroma_tap[0] = chroma_square[2][2];
    for (int k = 0; k < 6; k++) begin
      for (int sign = 0; sign < 2; sign++) begin
        chroma_tap[1 + 2*k + sign] = chroma_square[2][2];
        for (int limit = 0; limit < 3; limit++) begin
          if (reach == 2'(limit)) begin
            if (orient) begin
              chroma_tap[1 + 2*k + sign] = chroma_square[2 + ((sign != 0) ? -TAP_ALONG[k] : TAP_ALONG[k])]
                                                       [2 + clamp_offset((sign != 0) ? -TAP_ACROSS[k] : TAP_ACROSS[k], limit)];
            end else begin
              chroma_tap[1 + 2*k + sign] = chroma_square[2 + clamp_offset((sign != 0) ? -TAP_ALONG[k] : TAP_ALONG[k], limit)]
                                                       [2 + ((sign != 0) ? -TAP_ACROSS[k] : TAP_ACROSS[k])];
            end
          end
        end
      end
    end
  end

  // STAGE 1: TAPS
  // The outer taps, clip indexes, differences, CCALF, products and sums run on the filter clock. The
  // centre sample and the flags stay on the pass-through clock, for bypassed samples.
  logic [9:0]  s1_center;
  logic [9:0]  s1_chroma [12];
  logic        s1_valid;
  logic        s1_wide_shift;
  logic [1:0]  s1_entry;
  logic [10:0] s1_tag;
  logic [11:0] s1_clip;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= gather;
    end
  end

  // Taken every cycle, to keep the gather decision off the tap muxes; only gathered values are used.
  always_ff @(posedge clk) begin
    s1_center     <= chroma_tap[0];
    s1_wide_shift <= (reach == 2'd0);
    s1_entry      <= entry;
    s1_tag        <= tag_in;
  end

  always_ff @(posedge filter_clk) begin
    s1_chroma <= chroma_tap[1:12];
    s1_clip   <= filters[60*entry + 48 +: 12];
  end

  // STAGE 2: DIFFERENCES
  logic signed [10:0] s2_diff [12];
  logic [9:0]         s2_center;
  logic               s2_valid;
  logic               s2_wide_shift;
  logic [1:0]         s2_entry;
  logic [10:0]        s2_tag;
  logic [27:0]        s2_codes;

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
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (s1_valid) begin
      for (int tap = 0; tap < 12; tap++) begin
        s2_diff[tap] <= clip_difference($signed({1'b0, s1_chroma[tap]}) - $signed({1'b0, s1_center}), s1_clip[2*(tap/2) +: 2]);
      end
      s2_codes <= cross_filters[28*s1_entry +: 28];
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_center     <= s1_center;
      s2_wide_shift <= s1_wide_shift;
      s2_entry      <= s1_entry;
      s2_tag        <= s1_tag;
    end
  end

  // CCALF
  logic signed [9:0] cross_delta;

  ilf_ccalf u_ccalf (
    .clk        (filter_clk),
    .rst        (rst),
    .enable     (s2_valid),
    .difference (cross_difference),
    .codes      (s2_codes),
    .delta      (cross_delta)
  );

  // STAGE 3: PAIR SUMS
  logic signed [11:0] s3_pair [6];
  logic [9:0]         s3_center;
  logic               s3_valid;
  logic               s3_wide_shift;
  logic [1:0]         s3_entry;
  logic [10:0]        s3_tag;
  logic [47:0]        s3_coefficient;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (s2_valid) begin
      for (int k = 0; k < 6; k++) begin
        s3_pair[k] <= 12'(s2_diff[2*k]) + 12'(s2_diff[2*k + 1]);
      end
      s3_coefficient <= filters[60*s2_entry +: 48];
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_center     <= s2_center;
      s3_wide_shift <= s2_wide_shift;
      s3_entry      <= s2_entry;
      s3_tag        <= s2_tag;
    end
  end

  // STAGE 4: PRODUCTS
  logic signed [19:0] s4_product [6];
  logic [9:0]         s4_center;
  logic               s4_valid;
  logic               s4_wide_shift;
  logic [1:0]         s4_entry;
  logic [10:0]        s4_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (s3_valid) begin
      for (int k = 0; k < 6; k++) begin
        s4_product[k] <= 20'(s3_pair[k]) * 20'($signed(s3_coefficient[8*k +: 8]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_center     <= s3_center;
      s4_wide_shift <= s3_wide_shift;
      s4_entry      <= s3_entry;
      s4_tag        <= s3_tag;
    end
  end

  // STAGE 5: PARTIAL SUMS
  logic signed [21:0] s5_partial [2];
  logic [9:0]         s5_center;
  logic               s5_valid;
  logic               s5_wide_shift;
  logic [1:0]         s5_entry;
  logic [10:0]        s5_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (s4_valid) begin
      for (int group = 0; group < 2; group++) begin
        s5_partial[group] <= 22'(s4_product[3*group]) + 22'(s4_product[3*group + 1]) + 22'(s4_product[3*group + 2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_center     <= s4_center;
      s5_wide_shift <= s4_wide_shift;
      s5_entry      <= s4_entry;
      s5_tag        <= s4_tag;
    end
  end

  // STAGE 6: SUM, ROUND AND SHIFT
  // The rounding offset joins the sum, so that only the shift follows the adder. The CCALF delta is
  // taken here, three cycles after its enable.
  logic signed [22:0] total;
  logic signed [22:0] rounded;
  logic signed [15:0] s6_offset;
  logic [9:0]         s6_center;
  logic               s6_valid;
  logic               s6_filter;
  logic [1:0]         s6_entry;
  logic [10:0]        s6_tag;
  logic signed [9:0]  s6_delta;

  assign total   = 23'(s5_partial[0]) + 23'(s5_partial[1]) + (s5_wide_shift ? 23'sd512 : 23'sd64);
  assign rounded = s5_wide_shift ? (total >>> 10) : (total >>> 7);

  always_ff @(posedge clk) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (s5_valid) begin
      s6_offset <= rounded[15:0];
      s6_delta  <= cross_delta;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_filter <= filter_on[s5_entry];
      s6_center <= s5_center;
      s6_entry  <= s5_entry;
      s6_tag    <= s5_tag;
    end
  end

  // STAGE 7: FILTERED SAMPLE
  // A sample without the filter, and every sample of an ALF-off segment, takes its centre sample,
  // because the offset of a stopped filter clock is stale. CCALF is skipped the same way below.
  logic signed [16:0] filtered;
  logic [9:0]         s7_value;
  logic               s7_valid;
  logic               s7_cross;
  logic signed [9:0]  s7_delta;
  logic [10:0]        s7_tag;

  assign filtered = 17'(s6_offset) + $signed({7'd0, s6_center});

  always_ff @(posedge clk) begin
    if (rst) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      if (!s6_filter) begin
        s7_value <= s6_center;
      end else if (filtered < 0) begin
        s7_value <= 10'd0;
      end else if (filtered > 17'sd1023) begin
        s7_value <= 10'd1023;
      end else begin
        s7_value <= filtered[9:0];
      end
      s7_cross <= cross_on[s6_entry];
      s7_tag   <= s6_tag;
    end
  end

  always_ff @(posedge filter_clk) begin
    if (s6_valid) begin
      s7_delta <= s6_delta;
    end
  end

  // STAGE 8: CCALF ADD
  logic signed [11:0] corrected;

  assign corrected = $signed({2'b00, s7_value}) + 12'(s7_delta);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s7_valid) begin
      if (!s7_cross) begin
        out_value <= s7_value;
      end else if (corrected < 0) begin
        out_value <= 10'd0;
      end else if (corrected > 12'sd1023) begin
        out_value <= 10'd1023;
      end else begin
        out_value <= corrected[9:0];
      end
      out_tag <= s7_tag;
    end
  end

endmodule
