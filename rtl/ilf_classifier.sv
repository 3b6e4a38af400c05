// ALF block classifier: picks a column's finished gradient sums and derives class and transpose.
module ilf_classifier (
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   sums_valid,
  output logic [3:0]   sums_taken,
  input  logic [255:0] sums,          // per column: across, along, diagonal 0, diagonal 1
  input  logic [3:0]   sums_reduced,
  input  logic [3:0]   column_orient,

  output logic         class_valid,
  output logic [1:0]   class_column,
  output logic [4:0]   class_index,
  output logic [1:0]   class_transpose
);

  // PICK
  logic [1:0] pick;
  logic       pick_valid;

  always_comb begin
    pick       = 2'd0;
    pick_valid = 1'b0;
    for (int column = 3; column >= 0; column--) begin
      if (sums_valid[column]) begin
        pick       = 2'(column);
        pick_valid = 1'b1;
      end
    end
  end

  always_comb begin
    sums_taken = 4'd0;
    if (pick_valid) begin
      sums_taken[pick] = 1'b1;
    end
  end

  // STAGE 1: PICTURE DIRECTIONS
  logic        s1_valid;
  logic [1:0]  s1_column;
  logic [15:0] s1_horizontal;
  logic [15:0] s1_vertical;
  logic [15:0] s1_diagonal0;
  logic [15:0] s1_diagonal1;
  logic        s1_reduced;
  logic        s1_orient;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      s1_column <= pick;
      // Gradients are summed in the segment frame; a horizontal segment's frame is transposed.
      if (column_orient[pick]) begin
        s1_horizontal <= sums[64*pick + 16 +: 16];
        s1_vertical   <= sums[64*pick +: 16];
      end else begin
        s1_horizontal <= sums[64*pick +: 16];
        s1_vertical   <= sums[64*pick + 16 +: 16];
      end
      s1_diagonal0 <= sums[64*pick + 32 +: 16];
      s1_diagonal1 <= sums[64*pick + 48 +: 16];
      s1_reduced   <= sums_reduced[pick];
      s1_orient    <= column_orient[pick];
    end
  end

  // STAGE 2: ORDER AND ACTIVITY
  logic        s2_valid;
  logic [1:0]  s2_column;
  logic        s2_orient;
  logic [15:0] s2_hv_high;
  logic [15:0] s2_hv_low;
  logic [15:0] s2_d_high;
  logic [15:0] s2_d_low;
  logic [1:0]  s2_dir_hv;
  logic [1:0]  s2_dir_d;
  logic [3:0]  s2_activity;

  logic [16:0] activity_sum;
  logic [18:0] activity_scaled;
  logic [10:0] activity_raw;

  assign activity_sum    = {1'b0, s1_horizontal} + {1'b0, s1_vertical};
  assign activity_scaled = {2'b00, activity_sum} + {1'b0, activity_sum, 1'b0};
  assign activity_raw    = s1_reduced ? 11'(activity_scaled >> 9) : 11'(activity_sum >> 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_column <= s1_column;
      s2_orient <= s1_orient;
      if (s1_vertical > s1_horizontal) begin
        s2_hv_high <= s1_vertical;
        s2_hv_low  <= s1_horizontal;
        s2_dir_hv  <= 2'd1;
      end else begin
        s2_hv_high <= s1_horizontal;
        s2_hv_low  <= s1_vertical;
        s2_dir_hv  <= 2'd3;
      end
      if (s1_diagonal0 > s1_diagonal1) begin
        s2_d_high <= s1_diagonal0;
        s2_d_low  <= s1_diagonal1;
        s2_dir_d  <= 2'd0;
      end else begin
        s2_d_high <= s1_diagonal1;
        s2_d_low  <= s1_diagonal0;
        s2_dir_d  <= 2'd2;
      end
      s2_activity <= (activity_raw > 11'd15) ? 4'd15 : activity_raw[3:0];
    end
  end

  // STAGE 3: CROSS PRODUCTS
  // Each 16 by 16 product is formed as two 16 by 8 halves here and joined in the next stage.
  logic        s3_valid;
  logic [1:0]  s3_column;
  logic        s3_orient;
  logic [23:0] s3_diagonal_low;
  logic [23:0] s3_diagonal_high;
  logic [23:0] s3_hv_low_product;
  logic [23:0] s3_hv_high_product;
  logic [15:0] s3_hv_high;
  logic [15:0] s3_hv_low;
  logic [15:0] s3_d_high;
  logic [15:0] s3_d_low;
  logic [1:0]  s3_dir_hv;
  logic [1:0]  s3_dir_d;
  logic [3:0]  s3_activity;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_column          <= s2_column;
      s3_orient          <= s2_orient;
      s3_diagonal_low    <= s2_d_high * s2_hv_low[7:0];
      s3_diagonal_high   <= s2_d_high * s2_hv_low[15:8];
      s3_hv_low_product  <= s2_hv_high * s2_d_low[7:0];
      s3_hv_high_product <= s2_hv_high * s2_d_low[15:8];
      s3_hv_high         <= s2_hv_high;
      s3_hv_low          <= s2_hv_low;
      s3_d_high          <= s2_d_high;
      s3_d_low           <= s2_d_low;
      s3_dir_hv          <= s2_dir_hv;
      s3_dir_d           <= s2_dir_d;
      s3_activity        <= s2_activity;
    end
  end

  // STAGE 4: PRODUCT COMPARE
  logic        s4_valid;
  logic [1:0]  s4_column;
  logic        s4_orient;
  logic        s4_diagonal_main;
  logic [15:0] s4_hv_high;
  logic [15:0] s4_hv_low;
  logic [15:0] s4_d_high;
  logic [15:0] s4_d_low;
  logic [1:0]  s4_dir_hv;
  logic [1:0]  s4_dir_d;
  logic [3:0]  s4_activity;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_column        <= s3_column;
      s4_orient        <= s3_orient;
      s4_diagonal_main <= ({s3_diagonal_high, 8'd0} + {8'd0, s3_diagonal_low}) > ({s3_hv_high_product, 8'd0} + {8'd0, s3_hv_low_product});
      s4_hv_high       <= s3_hv_high;
      s4_hv_low        <= s3_hv_low;
      s4_d_high        <= s3_d_high;
      s4_d_low         <= s3_d_low;
      s4_dir_hv        <= s3_dir_hv;
      s4_dir_d         <= s3_dir_d;
      s4_activity      <= s3_activity;
    end
  end

  // STAGE 5: CLASS
  logic        diagonal_main;
  logic [15:0] main_high;
  logic [15:0] main_low;
  logic [1:0]  main_direction;
  logic [1:0]  second_direction;
  logic [1:0]  strength;
  logic [2:0]  activity_class;
  logic [4:0]  class_value;
  logic [1:0]  transpose_value;

  assign diagonal_main    = s4_diagonal_main;
  assign main_high        = diagonal_main ? s4_d_high : s4_hv_high;
  assign main_low         = diagonal_main ? s4_d_low : s4_hv_low;
  assign main_direction   = diagonal_main ? s4_dir_d : s4_dir_hv;
  assign second_direction = diagonal_main ? s4_dir_hv : s4_dir_d;

  always_comb begin
    strength = 2'd0;
    if ({1'b0, main_high} > {main_low, 1'b0}) begin
      strength = 2'd1;
    end
    if ({3'b000, main_high, 1'b0} > ({4'b0000, main_low} + {1'b0, main_low, 3'b000})) begin
      strength = 2'd2;
    end
  end

  always_comb begin
    case (s4_activity)
      4'd0:                            activity_class = 3'd0;
      4'd1:                            activity_class = 3'd1;
      4'd2, 4'd3, 4'd4, 4'd5, 4'd6:    activity_class = 3'd2;
      4'd15:                           activity_class = 3'd4;
      default:                         activity_class = 3'd3;
    endcase
  end

  always_comb begin
    class_value = {2'b00, activity_class};
    if (strength != 2'd0) begin
      class_value = {2'b00, activity_class} + 5'd5 * ({3'b000, main_direction[0], 1'b0} + {3'b000, strength});
    end
  end

  always_comb begin
    case ({main_direction, second_direction[1]})
      3'd1:        transpose_value = 2'd1;
      3'd3, 3'd4:  transpose_value = 2'd2;
      3'd5:        transpose_value = 2'd3;
      3'd6:        transpose_value = 2'd1;
      3'd7:        transpose_value = 2'd3;
      default:     transpose_value = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      class_column    <= s4_column;
      class_index     <= class_value;
      // Coefficients are laid over the segment frame, so a horizontal segment adds a transpose.
      class_transpose <= {transpose_value[1], transpose_value[0] ^ s4_orient};
    end
  end

endmodule
