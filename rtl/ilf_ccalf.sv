// Cross-component correction: seven power-of-two taps on SAO luma differences, rounded and clipped.
module ilf_ccalf (
  input  logic               clk,
  input  logic               rst,
  input  logic               enable,         // a sample enters this cycle
  input  logic signed [10:0] difference [7], // luma tap minus the co-sited luma sample
  input  logic [27:0]        codes,          // 4-bit code per tap: bit 3 sign, bits 2:0 exponent
  output logic signed [9:0]  delta           // three cycles after enable
);

  // TERMS
  // A negative term is held as the complement of its magnitude, and the count of negative terms
  // joins the partial sums, to keep the carry chain of the negation off the shift stage.
  logic signed [17:0] term [7];
  logic [2:0]         negative_count;
  logic               stage1;
  logic               stage2;

  function automatic logic signed [17:0] scale(input logic signed [10:0] value, input logic [3:0] code);
    logic signed [17:0] magnitude;
    if (code[2:0] == 3'd0) begin
      return 18'sd0;
    end
    magnitude = 18'(value) <<< (code[2:0] - 3'd1);
    return code[3] ? ~magnitude : magnitude;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= enable;
      stage2 <= stage1;
    end
  end

  logic [2:0] negatives;

  always_comb begin
    negatives = 3'd0;
    for (int k = 0; k < 7; k++) begin
      negatives = negatives + {2'd0, codes[4*k + 3] && (codes[4*k +: 3] != 3'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int k = 0; k < 7; k++) begin
        term[k] <= scale(difference[k], codes[4*k +: 4]);
      end
      negative_count <= negatives;
    end
  end

  // PARTIAL SUMS
  // Three partial sums of at most three terms keep this stage short; the rounding offset rides
  // with the negative count.
  logic signed [20:0] partial [3];

  always_ff @(posedge clk) begin
    if (stage1) begin
      partial[0] <= 21'(term[0]) + 21'(term[1]) + 21'(term[2]);
      partial[1] <= 21'(term[3]) + 21'(term[4]);
      partial[2] <= 21'(term[5]) + 21'(term[6]) + 21'({1'b0, negative_count}) + 21'sd64;
    end
  end

  // ROUND AND CLIP
  logic signed [20:0] rounded;

  assign rounded = (partial[0] + partial[1] + partial[2]) >>> 7;

  always_ff @(posedge clk) begin
    if (stage2) begin
      if (rounded < -21'sd512) begin
        delta <= -10'sd512;
      end else if (rounded > 21'sd511) begin
        delta <= 10'sd511;
      end else begin
        delta <= rounded[9:0];
      end
    end
  end

endmodule
