// CCALF luma taps for both chroma lanes: gather around the co-sited sample and take differences.
module ilf_ccalf_taps (
  input  logic               clk,
  input  logic               rst,

  input  logic               gather,
  input  logic [559:0]       luma_rows,       // rows 2c-1 to 2c+2, 14 samples each (across -7 to 6)
  input  logic [2:0]         position,        // chroma across plus 3, 0 to 5
  input  logic [1:0]         cross_mode,      // row offsets: 0 normal, 1 reduced, 2 none
  input  logic               orient,

  output logic signed [10:0] difference [7]   // two cycles after gather
);

  logic [9:0] luma [4][14];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int col = 0; col < 14; col++) begin
        luma[row][col] = luma_rows[140*row + 10*col +: 10];
      end
    end
  end

  // GATHER
  // Picture taps (dx, dy) in CCALF order; dy 0, m1 (up), p1 and p2 (down) follow the virtual boundary.
  logic [9:0] luma_square [4][4];
  logic [9:0] luma_center;
  logic [9:0] luma_tap [7];
  int         up_offset;
  int         down_offset;
  int         far_offset;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int col = 0; col < 4; col++) begin
        luma_square[row][col] = luma[row][col];
        for (int shift = 1; shift < 6; shift++) begin
          if (position == 3'(shift)) begin
            luma_square[row][col] = luma[row][col + 2*shift];
          end
        end
      end
    end
    case (cross_mode)
      2'd1: begin
        up_offset   = 1;
        down_offset = 1;
        far_offset  = 1;
      end
      2'd2: begin
        up_offset   = 0;
        down_offset = 0;
        far_offset  = 0;
      end
      default: begin
        up_offset   = 1;
        down_offset = 1;
        far_offset  = 2;
      end
    endcase
    luma_center = luma_square[1][1];
    if (orient) begin
      luma_tap[0] = luma_square[1][1 - up_offset];
      luma_tap[1] = luma_square[0][1];
      luma_tap[2] = luma_square[2][1];
      luma_tap[3] = luma_square[0][1 + down_offset];
      luma_tap[4] = luma_square[1][1 + down_offset];
      luma_tap[5] = luma_square[2][1 + down_offset];
      luma_tap[6] = luma_square[1][1 + far_offset];
    end else begin
      luma_tap[0] = luma_square[1 - up_offset][1];
      luma_tap[1] = luma_square[1][0];
      luma_tap[2] = luma_square[1][2];
      luma_tap[3] = luma_square[1 + down_offset][0];
      luma_tap[4] = luma_square[1 + down_offset][1];
      luma_tap[5] = luma_square[1 + down_offset][2];
      luma_tap[6] = luma_square[1 + far_offset][1];
    end
  end

  // STAGE 1: TAPS
  logic [9:0] s1_luma [7];
  logic [9:0] s1_center;
  logic       s1_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= gather;
    end
  end

  // Taken every cycle, to keep the gather decision off the tap muxes; only gathered values are used.
  always_ff @(posedge clk) begin
    s1_luma   <= luma_tap;
    s1_center <= luma_center;
  end

  // STAGE 2: DIFFERENCES
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      for (int tap = 0; tap < 7; tap++) begin
        difference[tap] <= $signed({1'b0, s1_luma[tap]}) - $signed({1'b0, s1_center});
      end
    end
  end

endmodule
