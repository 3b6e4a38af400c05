// SAO offset choice for one sample from its eight deblocked neighbours, in the segment frame.
module ilf_sao_sample (
  input  logic [9:0]  center,
  input  logic [9:0]  left,
  input  logic [9:0]  right,
  input  logic [9:0]  up,
  input  logic [9:0]  down,
  input  logic [9:0]  up_left,
  input  logic [9:0]  up_right,
  input  logic [9:0]  down_left,
  input  logic [9:0]  down_right,
  input  logic        up_valid,     // row before exists in the picture
  input  logic        down_valid,   // row after exists in the picture
  input  logic [1:0]  sao_type,     // 1 band, 2 or 3 edge, 0 off
  input  logic [4:0]  band_position,
  input  logic [1:0]  edge_class,   // already in the segment frame
  output logic [2:0]  offset_index  // 0 for none, else SaoOffsetVal index 1 to 4
);

  logic [9:0]        first_neighbor;
  logic [9:0]        second_neighbor;
  logic              along_needed;
  logic [1:0]        sign_first;
  logic [1:0]        sign_second;
  logic [2:0]        edge_raw;
  logic [4:0]        band_delta;

  // EDGE NEIGHBOURS
  always_comb begin
    case (edge_class)
      2'd0: begin
        first_neighbor  = left;
        second_neighbor = right;
      end
      2'd1: begin
        first_neighbor  = up;
        second_neighbor = down;
      end
      2'd2: begin
        first_neighbor  = up_left;
        second_neighbor = down_right;
      end
      default: begin
        first_neighbor  = up_right;
        second_neighbor = down_left;
      end
    endcase
  end

  assign along_needed = (edge_class != 2'd0);

  // EDGE INDEX
  always_comb begin
    if (center > first_neighbor) begin
      sign_first = 2'd2;
    end else if (center == first_neighbor) begin
      sign_first = 2'd1;
    end else begin
      sign_first = 2'd0;
    end
    if (center > second_neighbor) begin
      sign_second = 2'd2;
    end else if (center == second_neighbor) begin
      sign_second = 2'd1;
    end else begin
      sign_second = 2'd0;
    end
  end

  assign edge_raw   = {1'b0, sign_first} + {1'b0, sign_second};
  assign band_delta = center[9:5] - band_position;

  // OFFSET SELECT
  always_comb begin
    offset_index = 3'd0;
    if (sao_type == 2'd1) begin
      if (band_delta < 5'd4) begin
        offset_index = band_delta[2:0] + 3'd1;
      end
    end else if (sao_type[1]) begin
      if (!along_needed || (up_valid && down_valid)) begin
        case (edge_raw)
          3'd0:    offset_index = 3'd1;
          3'd1:    offset_index = 3'd2;
          3'd3:    offset_index = 3'd3;
          3'd4:    offset_index = 3'd4;
          default: offset_index = 3'd0;
        endcase
      end
    end
  end

endmodule
