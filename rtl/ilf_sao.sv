// SAO of the luma and chroma band rows of one segment, a row beat a cycle.
module ilf_sao (
  input  logic         clk,
  input  logic         rst,
  input  logic         gate_open,

  // SEGMENT
  input  logic         seg_start,
  input  logic         seg_orient,
  input  logic         seg_first,
  input  logic         seg_last,
  input  logic [371:0] seg_sao,

  // ROWS IN
  input  logic         row_valid,
  output logic         row_ready,
  input  logic         row_luma_valid,
  input  logic [8:0]   row_luma_along,
  input  logic [239:0] row_luma,
  input  logic         row_chroma_valid,
  input  logic [7:0]   row_chroma_along,
  input  logic [119:0] row_cb,
  input  logic [119:0] row_cr,
  input  logic         row_last,

  // ROWS OUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_luma_valid,
  output logic [8:0]   out_luma_along,
  output logic [219:0] out_luma,
  output logic         out_luma_side,     // row also feeds the chroma engine
  output logic         out_chroma_valid,
  output logic [99:0]  out_cb,
  output logic [99:0]  out_cr,
  output logic         out_chroma_side,   // row feeds the chroma engine
  output logic         out_last,

  output logic         busy
);

  // A beat is taken in one step: the 22 luma samples across -11 to 10 and 10 samples each of Cb and
  // Cr, from the centre row, the row above and the offered row. The offered row then joins the
  // history. The step stage and the output register each hold a row and move on when the next
  // one is free, so the unit takes a beat a cycle while its output drains.

  // SEGMENT STATE
  logic         active;
  logic         orient;
  logic         first_seg;
  logic         last_seg;
  logic [371:0] sao_params;
  logic         ending;
  logic         flushing;

  always_ff @(posedge clk) begin
    if (seg_start) begin
      orient     <= seg_orient;
      first_seg  <= seg_first;
      last_seg   <= seg_last;
      sao_params <= seg_sao;
    end
  end

  // HISTORY
  logic [239:0] luma_up;
  logic [239:0] luma_center;
  logic [1:0]   luma_held;       // bit 0 centre row held, bit 1 row above held
  logic [8:0]   luma_center_along;
  logic [119:0] cb_up;
  logic [119:0] cb_center;
  logic [119:0] cr_up;
  logic [119:0] cr_center;
  logic [1:0]   chroma_held;
  logic [7:0]   chroma_center_along;

  // STEPS
  logic         step;            // a beat, or the flush, is taken this cycle
  logic         beat_luma;
  logic         beat_chroma;
  logic         stage_valid;
  logic         stage_moves;
  logic         stage_luma;
  logic         stage_chroma;
  logic         stage_last;

  assign beat_luma   = flushing ? luma_held[0] : (row_luma_valid && luma_held[0]);
  assign beat_chroma = flushing ? chroma_held[0] : (row_chroma_valid && chroma_held[0]);
  assign stage_moves = !out_valid || out_ready;
  assign step        = gate_open && active && (flushing || (row_valid && !ending)) && (!stage_valid || stage_moves);
  assign row_ready   = step && !flushing;
  assign busy        = active || out_valid || stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      ending      <= 1'b0;
      flushing    <= 1'b0;
      luma_held   <= 2'b00;
      chroma_held <= 2'b00;
    end else begin
      if (seg_start) begin
        active      <= 1'b1;
        ending      <= 1'b0;
        luma_held   <= 2'b00;
        chroma_held <= 2'b00;
      end
      if (step) begin
        if (flushing) begin
          flushing <= 1'b0;
          active   <= 1'b0;
        end else begin
          if (row_luma_valid) begin
            luma_held <= {luma_held[0], 1'b1};
          end
          if (row_chroma_valid) begin
            chroma_held <= {chroma_held[0], 1'b1};
          end
          if (row_last) begin
            ending   <= 1'b1;
            flushing <= last_seg;
            active   <= last_seg;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && !flushing) begin
      if (row_luma_valid) begin
        luma_up           <= luma_center;
        luma_center       <= row_luma;
        luma_center_along <= row_luma_along;
      end
      if (row_chroma_valid) begin
        cb_up               <= cb_center;
        cb_center           <= row_cb;
        cr_up               <= cr_center;
        cr_center           <= row_cr;
        chroma_center_along <= row_chroma_along;
      end
    end
  end

  // PARAMETERS OF THE NEXT STEP
  // The fields that a step uses are registered one cycle ahead, from the centre rows that the step
  // will see, to keep them off the sample path. They are taken from the segment registers alone, to
  // keep the late segment start off them. The fields loaded in the start cycle are stale, but the
  // step after a start opens a segment with no rows held, which never reaches the stage register.
  typedef struct packed {
    logic [1:0]  sao_type;
    logic [4:0]  band_position;
    logic [1:0]  edge_class;
    logic [23:0] offsets;
  } step_params_t;

  step_params_t luma_step [2];
  step_params_t cb_step [2];
  step_params_t cr_step [2];
  logic         next_luma_carry;
  logic         next_chroma_carry;

  function automatic step_params_t component_fields(input logic [92:0] fields, input int component, input logic swap);
    step_params_t result;
    result.sao_type      = fields[31*component +: 2];
    result.band_position = fields[31*component + 2 +: 5];
    // Chroma edge classes are signalled once, with Cb.
    result.edge_class    = (component == 0) ? fields[3:2] : fields[34:33];
    result.offsets       = fields[31*component + 7 +: 24];
    // Classes 0 and 1 swap in the transposed frame of a horizontal segment.
    if (swap && !result.edge_class[1]) begin
      result.edge_class[0] = !result.edge_class[0];
    end
    return result;
  endfunction

  assign next_luma_carry   = (step && !flushing && row_luma_valid) ? row_luma_along[8] : luma_center_along[8];
  assign next_chroma_carry = (step && !flushing && row_chroma_valid) ? row_chroma_along[7] : chroma_center_along[7];

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      luma_step[side] <= component_fields(sao_params[93*{next_luma_carry, side[0]} +: 93], 0, orient);
      cb_step[side]   <= component_fields(sao_params[93*{next_chroma_carry, side[0]} +: 93], 1, orient);
      cr_step[side]   <= component_fields(sao_params[93*{next_chroma_carry, side[0]} +: 93], 2, orient);
    end
  end

  // LUMA: 22 SAMPLES
  logic [219:0] luma_index_center;
  logic [65:0]  luma_index;

  for (genvar i = 0; i < 22; i++) begin : g_luma
    localparam int SIDE = (i < 11) ? 0 : 1;
    ilf_sao_sample u_sample (
      .center        (luma_center[10*(i + 1) +: 10]),
      .left          (luma_center[10*i +: 10]),
      .right         (luma_center[10*(i + 2) +: 10]),
      .up            (luma_up[10*(i + 1) +: 10]),
      .down          (row_luma[10*(i + 1) +: 10]),
      .up_left       (luma_up[10*i +: 10]),
      .up_right      (luma_up[10*(i + 2) +: 10]),
      .down_left     (row_luma[10*i +: 10]),
      .down_right    (row_luma[10*(i + 2) +: 10]),
      .up_valid      (luma_held[1]),
      .down_valid    (!flushing),
      .sao_type      (luma_step[SIDE].sao_type),
      .band_position (luma_step[SIDE].band_position),
      .edge_class    (luma_step[SIDE].edge_class),
      .offset_index  (luma_index[3*i +: 3])
    );
    assign luma_index_center[10*i +: 10] = luma_center[10*(i + 1) +: 10];
  end

  // CHROMA: 10 SAMPLES OF CB AND 10 OF CR
  logic [99:0] cb_index_center;
  logic [99:0] cr_index_center;
  logic [29:0] cb_index;
  logic [29:0] cr_index;

  for (genvar i = 0; i < 10; i++) begin : g_chroma
    localparam int SIDE = (i < 5) ? 0 : 1;
    ilf_sao_sample u_cb (
      .center        (cb_center[10*(i + 1) +: 10]),
      .left          (cb_center[10*i +: 10]),
      .right         (cb_center[10*(i + 2) +: 10]),
      .up            (cb_up[10*(i + 1) +: 10]),
      .down          (row_cb[10*(i + 1) +: 10]),
      .up_left       (cb_up[10*i +: 10]),
      .up_right      (cb_up[10*(i + 2) +: 10]),
      .down_left     (row_cb[10*i +: 10]),
      .down_right    (row_cb[10*(i + 2) +: 10]),
      .up_valid      (chroma_held[1]),
      .down_valid    (!flushing),
      .sao_type      (cb_step[SIDE].sao_type),
      .band_position (cb_step[SIDE].band_position),
      .edge_class    (cb_step[SIDE].edge_class),
      .offset_index  (cb_index[3*i +: 3])
    );
    ilf_sao_sample u_cr (
      .center        (cr_center[10*(i + 1) +: 10]),
      .left          (cr_center[10*i +: 10]),
      .right         (cr_center[10*(i + 2) +: 10]),
      .up            (cr_up[10*(i + 1) +: 10]),
      .down          (row_cr[10*(i + 1) +: 10]),
      .up_left       (cr_up[10*i +: 10]),
      .up_right      (cr_up[10*(i + 2) +: 10]),
      .down_left     (row_cr[10*i +: 10]),
      .down_right    (row_cr[10*(i + 2) +: 10]),
      .up_valid      (chroma_held[1]),
      .down_valid    (!flushing),
      .sao_type      (cr_step[SIDE].sao_type),
      .band_position (cr_step[SIDE].band_position),
      .edge_class    (cr_step[SIDE].edge_class),
      .offset_index  (cr_index[3*i +: 3])
    );
    assign cb_index_center[10*i +: 10] = cb_center[10*(i + 1) +: 10];
    assign cr_index_center[10*i +: 10] = cr_center[10*(i + 1) +: 10];
  end

  // STAGE REGISTER: CHOSEN OFFSETS
  logic [219:0] stage_luma_center;
  logic [131:0] stage_luma_offset;
  logic [99:0]  stage_cb_center;
  logic [59:0]  stage_cb_offset;
  logic [99:0]  stage_cr_center;
  logic [59:0]  stage_cr_offset;
  logic [8:0]   stage_luma_along;
  logic [7:0]   stage_chroma_along;
  logic [131:0] luma_offset;
  logic [59:0]  cb_offset;
  logic [59:0]  cr_offset;

  function automatic logic [5:0] pick_offset(input logic [2:0] index, input logic [23:0] offsets);
    case (index)
      3'd1:    return offsets[5:0];
      3'd2:    return offsets[11:6];
      3'd3:    return offsets[17:12];
      3'd4:    return offsets[23:18];
      default: return 6'd0;
    endcase
  endfunction

  always_comb begin
    for (int i = 0; i < 22; i++) begin
      luma_offset[6*i +: 6] = pick_offset(luma_index[3*i +: 3], luma_step[i / 11].offsets);
    end
    for (int i = 0; i < 10; i++) begin
      cb_offset[6*i +: 6] = pick_offset(cb_index[3*i +: 3], cb_step[i / 5].offsets);
      cr_offset[6*i +: 6] = pick_offset(cr_index[3*i +: 3], cr_step[i / 5].offsets);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (step) begin
      stage_valid <= beat_luma || beat_chroma;
    end else if (stage_moves) begin
      stage_valid <= 1'b0;
    end
  end

  // Loaded on every step to keep the output handshake off the offset paths; read only under stage_valid.
  always_ff @(posedge clk) begin
    if (step) begin
      stage_luma          <= beat_luma;
      stage_chroma        <= beat_chroma;
      stage_last          <= flushing || (row_last && !last_seg);
      stage_luma_center   <= luma_index_center;
      stage_luma_offset   <= luma_offset;
      stage_cb_center     <= cb_index_center;
      stage_cb_offset     <= cb_offset;
      stage_cr_center     <= cr_index_center;
      stage_cr_offset     <= cr_offset;
      stage_luma_along    <= luma_center_along;
      stage_chroma_along  <= chroma_center_along;
    end
  end

  // STAGE 2: OFFSET ADD
  logic [219:0] luma_result;
  logic [99:0]  cb_result;
  logic [99:0]  cr_result;

  function automatic logic [9:0] add_offset(input logic [9:0] sample, input logic [5:0] offset);
    logic signed [11:0] sum;
    sum = $signed({2'b00, sample}) + 12'($signed(offset));
    if (sum < 0) begin
      return 10'd0;
    end else if (sum > 12'sd1023) begin
      return 10'd1023;
    end
    return sum[9:0];
  endfunction

  always_comb begin
    for (int i = 0; i < 22; i++) begin
      luma_result[10*i +: 10] = add_offset(stage_luma_center[10*i +: 10], stage_luma_offset[6*i +: 6]);
    end
    for (int i = 0; i < 10; i++) begin
      cb_result[10*i +: 10] = add_offset(stage_cb_center[10*i +: 10], stage_cb_offset[6*i +: 6]);
      cr_result[10*i +: 10] = add_offset(stage_cr_center[10*i +: 10], stage_cr_offset[6*i +: 6]);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (stage_valid && stage_moves) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // CHROMA ENGINE RANGES
  logic signed [8:0] luma_need_low;
  logic signed [8:0] luma_need_high;
  logic signed [7:0] chroma_need_low;
  logic signed [7:0] chroma_need_high;

  always_comb begin
    if (orient) begin
      luma_need_low    = first_seg ? -9'sd1 : -9'sd7;
      luma_need_high   = last_seg ? 9'sd128 : 9'sd122;
      chroma_need_low  = first_seg ? -8'sd2 : -8'sd5;
      chroma_need_high = last_seg ? 8'sd65 : 8'sd62;
    end else begin
      luma_need_low    = first_seg ? -9'sd1 : -9'sd5;
      luma_need_high   = last_seg ? 9'sd128 : 9'sd124;
      chroma_need_low  = first_seg ? -8'sd2 : -8'sd4;
      chroma_need_high = last_seg ? 8'sd65 : 8'sd63;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && stage_moves) begin
      out_luma          <= luma_result;
      out_cb            <= cb_result;
      out_cr            <= cr_result;
      out_luma_valid    <= stage_luma;
      out_luma_along    <= stage_luma_along;
      out_luma_side     <= ($signed(stage_luma_along) >= luma_need_low) && ($signed(stage_luma_along) <= luma_need_high);
      out_chroma_valid  <= stage_chroma;
      out_chroma_side   <= ($signed(stage_chroma_along) >= chroma_need_low) && ($signed(stage_chroma_along) <= chroma_need_high);
      out_last          <= stage_last;
    end
  end

endmodule
