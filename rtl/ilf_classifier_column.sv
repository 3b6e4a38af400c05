// Gradient sums of one block column, a row at a time as the column's classifier stream arrives.
module ilf_classifier_column #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic         rst,

  // STREAM
  input  logic         row_in,         // a row arrives, or a flush step when row_flush is set
  input  logic         row_flush,
  input  logic         row_set,
  input  logic [8:0]   row_along,
  input  logic [99:0]  row_data,

  // SETS
  input  logic [1:0]   set_orient,

  // PENDING BLOCK
  input  logic         block_set,
  input  logic [8:0]   block_end_row,  // last centre row of the block being summed
  input  logic [3:0]   cut,            // per direction: the block starts or ends at a virtual boundary
  output logic         block_done,     // pulse: sums of the pending block are ready

  output logic         sums_valid,
  input  logic         sums_taken,
  output logic [15:0]  sum_across,
  output logic [15:0]  sum_along,
  output logic [15:0]  sum_diagonal0,
  output logic [15:0]  sum_diagonal1,
  output logic         sums_reduced,   // window cut by a virtual boundary
  output logic         sums_orient,
  output logic         rows_pending    // a row is still on its way to the pair sums
);

  // HISTORY
  logic [99:0] row_up;
  logic [99:0] row_center;
  logic [99:0] row_down;
  logic [8:0]  center_along;
  logic        center_set;
  logic [8:0]  down_along;
  logic        down_set;
  logic        row_arrived;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_arrived <= 1'b0;
    end else begin
      row_arrived <= row_in;
    end
  end

  // Rows beyond a virtual boundary are replaced as they move in: the row above the first row below it
  // repeats that row, and the flush step after row 123 repeats row 123. The first row below it is
  // along -4 at the top of a segment and 124 in a last one, and the pad decode reads both as -4.
  // boundary_along is kept as a net of its own, so that an ECO of a layout can take it as a cut point.
  (* keep *) logic [8:0] boundary_along;
  logic                  pad_next;

  assign boundary_along = (down_along[6:0] == 7'd124) ? 9'h1FC : down_along;
  assign pad_next       = !set_orient[down_set] && (boundary_along == 9'h1FC);

  always_ff @(posedge clk) begin
    if (row_in) begin
      row_up     <= pad_next ? row_down : row_center;
      row_center <= row_down;
      if (!row_flush) begin
        row_down <= row_data;
      end
    end
  end

  // The centre row's controls are decoded as it moves in, to keep them off the gradient path.
  logic orient;
  logic parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      center_along <= 9'd0;
      center_set   <= 1'b0;
      down_along   <= 9'd0;
      down_set     <= 1'b0;
      orient       <= 1'b0;
      parity       <= 1'b0;
    end else if (row_in) begin
      center_along <= down_along;
      center_set   <= down_set;
      down_along   <= row_flush ? 9'd0 : row_along;
      down_set     <= row_set;
      orient       <= set_orient[down_set];
      parity       <= down_along[0];
    end
  end

  // GRADIENTS OF THE CENTRE ROW
  // A laplacian leaves this stage signed, and its magnitude is taken in the row sum, to keep the sign
  // select off the adder.
  logic signed [12:0] gradient [4][4];   // direction, centre

  function automatic logic signed [12:0] laplacian(input logic [9:0] middle, input logic [9:0] first, input logic [9:0] second);
    return $signed({2'b00, middle, 1'b0}) - $signed({3'b000, first}) - $signed({3'b000, second});
  endfunction

  always_comb begin
    logic [9:0] up [10];
    logic [9:0] down [10];
    logic [9:0] middle [10];
    for (int i = 0; i < 10; i++) begin
      middle[i] = row_center[10*i +: 10];
      up[i]     = row_up[10*i +: 10];
      down[i]   = row_down[10*i +: 10];
    end
    for (int k = 0; k < 4; k++) begin
      int index;
      int left_index;
      int right_index;
      logic included;
      index       = 1 + 2*k + int'(parity);
      left_index  = index - 1;
      right_index = index + 1;
      included    = 1'b1;
      // Horizontal segments: the virtual boundary lies between across -5 and -4.
      if (orient && COLUMN == 0) begin
        included = (k != 3);
        if (index == 6) right_index = index;
      end
      if (orient && COLUMN == 1) begin
        included = (k != 0);
        if (index == 3) left_index = index;
      end
      gradient[0][k] = included ? laplacian(middle[index], middle[left_index], middle[right_index]) : 13'sd0;
      gradient[1][k] = included ? laplacian(middle[index], up[index], down[index]) : 13'sd0;
      gradient[2][k] = included ? laplacian(middle[index], up[left_index], down[right_index]) : 13'sd0;
      gradient[3][k] = included ? laplacian(middle[index], up[right_index], down[left_index]) : 13'sd0;
    end
  end

  // The laplacians are registered before they are summed, to keep the stage short. Both stages load
  // every cycle, to keep the valid flags off the adders.
  logic               grad_valid;
  logic [8:0]         grad_center_along;
  logic               grad_center_set;
  logic signed [12:0] grad_value [4][4];
  logic               grad_negative [4][4];   // copy of the sign for the count
  logic               row_valid;
  logic [8:0]         row_center_along;
  logic               row_center_set;
  logic [13:0]        row_partial [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      grad_valid <= 1'b0;
      row_valid  <= 1'b0;
    end else begin
      grad_valid <= row_arrived;
      row_valid  <= grad_valid;
    end
  end

  // MAGNITUDE SUMS
  // The magnitude of a negative laplacian is its complement plus one, and the ones are added as a count.
  logic [11:0] magnitude [4][4];
  logic [2:0]  negative_count [4];

  always_comb begin
    for (int direction = 0; direction < 4; direction++) begin
      negative_count[direction] = 3'd0;
      for (int k = 0; k < 4; k++) begin
        magnitude[direction][k]   = grad_value[direction][k][11:0] ^ {12{grad_value[direction][k][12]}};
        negative_count[direction] = negative_count[direction] + {2'b00, grad_negative[direction][k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    grad_value <= gradient;
    for (int direction = 0; direction < 4; direction++) begin
      for (int k = 0; k < 4; k++) begin
        grad_negative[direction][k] <= gradient[direction][k][12];
      end
    end
    for (int direction = 0; direction < 4; direction++) begin
      row_partial[direction] <= 14'(magnitude[direction][0]) + 14'(magnitude[direction][1]) +
                                14'(magnitude[direction][2]) + 14'(magnitude[direction][3]) +
                                14'(negative_count[direction]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grad_center_along <= 9'd0;
      grad_center_set   <= 1'b0;
      row_center_along  <= 9'd0;
      row_center_set    <= 1'b0;
    end else begin
      if (row_arrived) begin
        grad_center_along <= center_along;
        grad_center_set   <= center_set;
      end
      if (grad_valid) begin
        row_center_along <= grad_center_along;
        row_center_set   <= grad_center_set;
      end
    end
  end

  assign rows_pending = row_arrived || grad_valid || row_valid;

  // ROW PAIRS
  logic [14:0] pair_first [4];
  logic [14:0] pair_sum [3][4];
  logic [14:0] new_pair [4];
  logic        block_orient;

  always_comb begin
    for (int direction = 0; direction < 4; direction++) begin
      new_pair[direction] = pair_first[direction] + 15'(row_partial[direction]);
    end
  end

  assign block_orient  = set_orient[block_set];
  assign block_done    = row_valid && (row_center_set == block_set) && (row_center_along == block_end_row);

  always_ff @(posedge clk) begin
    if (row_valid) begin
      if (!row_center_along[0]) begin
        for (int direction = 0; direction < 4; direction++) begin
          pair_first[direction] <= 15'(row_partial[direction]);
        end
      end else begin
        pair_sum[0] <= pair_sum[1];
        pair_sum[1] <= pair_sum[2];
        pair_sum[2] <= new_pair;
      end
    end
  end

  // BLOCK SUMS
  logic [15:0] block_sum [4];

  // A virtual-boundary cut drops the oldest pair: at the top the window starts at the second pair, and
  // at the bottom row 123 ends the newest pair.
  // The newest pair enters as its two registered terms, and the five terms meet in three carry-save
  // steps before one carry adder, to keep the cut and the row sum off a chain of adders.
  logic [14:0] oldest_pair [4];
  logic [15:0] save_sum [3][4];
  logic [15:0] save_carry [3][4];

  function automatic logic [31:0] carry_save(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  always_comb begin
    for (int direction = 0; direction < 4; direction++) begin
      oldest_pair[direction] = cut[direction] ? 15'd0 : pair_sum[0][direction];
      {save_carry[0][direction], save_sum[0][direction]} = carry_save(16'(oldest_pair[direction]), 16'(pair_sum[1][direction]),
                                                                      16'(pair_sum[2][direction]));
      {save_carry[1][direction], save_sum[1][direction]} = carry_save(save_sum[0][direction], save_carry[0][direction],
                                                                      16'(pair_first[direction]));
      {save_carry[2][direction], save_sum[2][direction]} = carry_save(save_sum[1][direction], save_carry[1][direction],
                                                                      16'(row_partial[direction]));
      block_sum[direction]   = save_sum[2][direction] + save_carry[2][direction];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_valid <= 1'b0;
    end else if (block_done) begin
      sums_valid <= 1'b1;
    end else if (sums_taken) begin
      sums_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      sum_across    <= block_sum[0];
      sum_along     <= block_sum[1];
      sum_diagonal0 <= block_sum[2];
      sum_diagonal1 <= block_sum[3];
      sums_reduced  <= cut[0] || (block_orient && COLUMN < 2);
      sums_orient   <= block_orient;
    end
  end

endmodule
