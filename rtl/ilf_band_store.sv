// Pre-SAO band memories, parameter stores, strip carry and the row stream to the back end.
module ilf_band_store (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  // INGRESS WRITES
  input  logic [9:0]            luma_wr_valid,
  input  logic [9:0][7:0]       luma_wr_addr,
  input  logic [9:0][119:0]     luma_wr_data,
  output logic [9:0]            luma_wr_accept,
  output logic [9:0]            luma_rd_busy,
  input  logic [9:0]            chroma_wr_valid,
  input  logic [9:0][7:0]       chroma_wr_addr,
  input  logic [9:0][59:0]      chroma_wr_data,
  output logic [9:0]            chroma_wr_accept,
  output logic [9:0]            chroma_rd_busy,
  input  logic                  sao_wr_valid,
  input  logic [4:0]            sao_wr_addr,
  input  logic [92:0]           sao_wr_data,
  output logic                  sao_wr_accept,
  output logic                  sao_rd_busy,
  input  logic                  alf_wr_valid,
  input  logic [4:0]            alf_wr_addr,
  input  logic [28:0]           alf_wr_data,
  output logic                  alf_wr_accept,
  output logic                  alf_rd_busy,

  // ISSUE FROM THE SCHEDULER
  input  logic                  issue_valid,
  output logic                  issue_ready,
  input  logic [3:0]            issue_slot,
  input  logic [2:0]            issue_strip,
  input  logic                  issue_orient,
  input  logic                  issue_tag,
  input  logic [9:0]            issue_seq,
  input  logic [5:0]            issue_ctu_x,
  input  logic [5:0]            issue_ctu_y,
  input  logic                  issue_first,
  input  logic                  issue_last,
  input  logic [1:0]            pic_alf_on,
  output logic                  release_slot,    // pulse: the last band read of the streamed slot
  output logic                  stream_busy,

  // SEGMENT DESCRIPTOR
  output logic                  seg_valid,
  input  logic                  seg_ready,
  output logic                  seg_orient,
  output logic                  seg_tag,
  output logic [9:0]            seg_seq,
  output logic [5:0]            seg_ctu_x,
  output logic [5:0]            seg_ctu_y,
  output logic                  seg_first,
  output logic                  seg_last,
  output logic [371:0]          seg_sao,
  output logic [115:0]          seg_alf,
  output logic                  seg_alf_on,

  // ROW STREAM
  output logic                  row_valid,
  input  logic                  row_ready,
  output logic                  row_luma_valid,
  output logic [8:0]            row_luma_along,
  output logic [239:0]          row_luma,
  output logic                  row_chroma_valid,
  output logic [7:0]            row_chroma_along,
  output logic [119:0]          row_cb,
  output logic [119:0]          row_cr,
  output logic                  row_last
);

  // STREAM STATES
  typedef enum logic [2:0] {
    IDLE,
    CARRY,
    ROWS,
    DRAIN,
    SAVE
  } stream_state_t;

  // Tag that travels with each read through the macro and the two read-mux stages.
  typedef struct packed {
    logic       luma;            // a luma row completes here
    logic       luma_carry;      // it comes from the carry banks
    logic [8:0] luma_along;
    logic       copy_luma;
    logic       chroma_part;     // one component of an own chroma row, both sides
    logic       component;       // 0 Cb, 1 Cr
    logic       chroma_done;     // a chroma row completes here
    logic       chroma_carry;
    logic [7:0] chroma_along;
    logic       copy_chroma;
    logic       own_param;
    logic       param_side;
    logic       carry_param;
    logic       desc;
    logic       last;
  } stream_tag_t;

  function automatic logic [119:0] reverse12(input logic [119:0] word);
    for (int i = 0; i < 12; i++) begin
      reverse12[10 * i +: 10] = word[10 * (11 - i) +: 10];
    end
  endfunction

  function automatic logic [59:0] reverse6(input logic [59:0] word);
    for (int i = 0; i < 6; i++) begin
      reverse6[10 * i +: 10] = word[10 * (5 - i) +: 10];
    end
  endfunction

  logic          advance;        // read stage, macros and both read-mux stages
  logic          beat_free;      // beat register takes a beat or a bubble
  logic          m2_leave;       // second stage hands on its step
  stream_state_t state;

  // CURRENT SEGMENT
  logic [9:0] bank_side0;         // luma and chroma bank of side 0
  logic [9:0] bank_side1;         // luma and chroma bank of side 1
  logic [3:0] cur_slot;
  logic [2:0] cur_strip;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_side0 <= '0;
      bank_side1 <= '0;
      cur_slot   <= '0;
      cur_strip  <= '0;
      seg_orient <= 1'b0;
      seg_tag    <= 1'b0;
      seg_seq    <= '0;
      seg_ctu_x  <= '0;
      seg_ctu_y  <= '0;
      seg_first  <= 1'b0;
      seg_last   <= 1'b0;
      seg_alf_on <= 1'b0;
    end else if (issue_valid & issue_ready) begin
      for (int b = 0; b < 10; b++) begin
        bank_side0[b] <= issue_slot == 4'(b);
        bank_side1[b] <= issue_slot == 4'((b + 9) % 10);
      end
      cur_slot   <= issue_slot;
      cur_strip  <= issue_strip;
      seg_orient <= issue_orient;
      seg_tag    <= issue_tag;
      seg_seq    <= issue_seq;
      seg_ctu_x  <= issue_ctu_x;
      seg_ctu_y  <= issue_ctu_y;
      seg_first  <= issue_first;
      seg_last   <= issue_last;
      seg_alf_on <= pic_alf_on[issue_tag];
    end
  end

  assign issue_ready = state == IDLE;
  assign stream_busy = state != IDLE;

  // READ SEQUENCER
  // The first step is taken on the issue edge. The two own parameter words are read
  // in the first two steps, beside the first carry or own rows, since they sit in other
  // macros. Carry rows go first, one beat each, chroma row c ahead of luma row 2c + 1.
  // Own rows then take two steps per chroma row: luma row 2r with Cb, then luma row
  // 2r + 1 with Cr, each component read on both sides from the side pair of banks.
  logic [3:0]  carry_luma;        // luma carry row, along + 8
  logic [2:0]  carry_chroma;      // chroma carry row, along + 6
  logic [5:0]  own_row;
  logic        own_step;          // 0 Cb and luma row 2r, 1 Cr and luma row 2r + 1
  logic        start;
  logic        second_param;
  logic        carry_step;
  logic        rows_step;
  logic        carry_take_chroma;
  logic        carry_end;
  logic        save_write;
  logic        last_beat_taken;

  logic        p_luma_read;
  logic [6:0]  p_along;
  logic        p_chroma_read;
  logic [6:0]  p_chroma_addr;
  logic        p_carry_read;
  logic [3:0]  p_carry_word;
  logic        p_param_read;
  logic        p_release;
  stream_tag_t p_tag;

  logic        n_luma_read;
  logic [6:0]  n_along;
  logic        n_chroma_read;
  logic [6:0]  n_chroma_addr;
  logic        n_carry_read;
  logic [3:0]  n_carry_word;
  logic        n_param_read;
  logic        n_release;
  stream_tag_t n_tag;

  logic [6:0]  luma_copy_from;
  logic [5:0]  chroma_copy_from;

  assign start = (state == IDLE) & issue_valid;
  assign carry_step = state == CARRY;
  assign rows_step = (state == ROWS) | (start & issue_first);

  always_comb begin
    if (seg_orient) begin
      luma_copy_from = 7'd120;
      chroma_copy_from = 6'd58;
    end else begin
      luma_copy_from = 7'd123;
      chroma_copy_from = 6'd61;
    end
    carry_take_chroma = (carry_chroma != 3'd6) & ((carry_luma == 4'd8) | ({1'b0, carry_chroma, 1'b0} <= {1'b0, carry_luma} + 5'd3));
    carry_end = carry_take_chroma ? (carry_chroma == 3'd5) & (carry_luma == 4'd8) : (carry_luma == 4'd7) & (carry_chroma == 3'd6);
    last_beat_taken = row_valid & row_ready & row_last;

    n_luma_read = 1'b0;
    n_along = '0;
    n_chroma_read = 1'b0;
    n_chroma_addr = '0;
    n_carry_read = 1'b0;
    n_carry_word = '0;
    n_param_read = 1'b0;
    n_release = 1'b0;
    n_tag = '0;

    // The descriptor is complete when the first step leaves the second read-mux stage:
    // both own words have been taken at the macro output stage by then.
    if (start | second_param) begin
      n_param_read = 1'b1;
      n_tag.own_param = 1'b1;
      n_tag.param_side = second_param;
      n_tag.desc = start;
    end

    if (start & ~issue_first) begin
      n_carry_read = 1'b1;
      n_carry_word = 4'd14;
      n_tag.carry_param = 1'b1;
    end

    if (carry_step) begin
      n_carry_read = 1'b1;
      if (carry_take_chroma) begin
        n_carry_word = {1'b0, carry_chroma} + 4'd8;
        n_tag.chroma_done = 1'b1;
        n_tag.chroma_carry = 1'b1;
        n_tag.chroma_along = {5'd0, carry_chroma} - 8'd6;
      end else begin
        n_carry_word = carry_luma;
        n_tag.luma = 1'b1;
        n_tag.luma_carry = 1'b1;
        n_tag.luma_along = {5'd0, carry_luma} - 9'd8;
      end
    end

    if (rows_step) begin
      n_chroma_read = 1'b1;
      n_chroma_addr = {own_step, own_row};
      n_tag.chroma_part = 1'b1;
      n_tag.component = own_step;
      n_tag.chroma_along = {2'd0, own_row};
      if (own_step) begin
        n_tag.chroma_done = 1'b1;
        n_tag.copy_chroma = own_row >= chroma_copy_from;
      end
      n_luma_read = 1'b1;
      n_along = {own_row, own_step};
      n_tag.luma = 1'b1;
      n_tag.luma_along = {2'd0, own_row, own_step};
      n_tag.copy_luma = {own_row, own_step} >= luma_copy_from;
      if ((own_row == 6'd63) & own_step) begin
        n_tag.last = 1'b1;
        n_release = 1'b1;
      end
    end
  end

  // The pipeline is empty in IDLE, so the first step always advances.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      second_param <= 1'b0;
      carry_luma <= '0;
      carry_chroma <= '0;
      own_row <= '0;
      own_step <= 1'b0;
    end else begin
      if (advance) begin
        second_param <= start;
      end
      case (state)
        IDLE: begin
          own_row <= '0;
          if (issue_orient) begin
            carry_luma <= 4'd0;
            carry_chroma <= 3'd0;
          end else begin
            carry_luma <= 4'd3;
            carry_chroma <= 3'd3;
          end
          if (start) begin
            if (issue_first) begin
              state <= ROWS;
              own_step <= 1'b1;
            end else begin
              state <= CARRY;
              own_step <= 1'b0;
            end
          end else begin
            own_step <= 1'b0;
          end
        end
        CARRY: begin
          if (advance) begin
            if (carry_take_chroma) begin
              carry_chroma <= carry_chroma + 3'd1;
            end else begin
              carry_luma <= carry_luma + 4'd1;
            end
            if (carry_end) begin
              state <= ROWS;
            end
          end
        end
        ROWS: begin
          if (advance) begin
            own_step <= ~own_step;
            if (own_step) begin
              own_row <= own_row + 6'd1;
              if (own_row == 6'd63) begin
                state <= DRAIN;
              end
            end
          end
        end
        DRAIN: begin
          if (last_beat_taken) begin
            state <= SAVE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign save_write = state == SAVE;

  // A side is complete once its last word has left the link FIFO, and that word may still wait in
  // the ingress for its bank. It is written before the slot issues, because banks are read only
  // while a segment streams, and a stream ends in DRAIN and SAVE without reads.
  logic [3:0] issue_slot_side1;

  assign issue_slot_side1 = (issue_slot == 4'd9) ? 4'd0 : issue_slot + 4'd1;

  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (!(start & ~advance));
      assert (!(start & luma_wr_valid[issue_slot] & ~luma_wr_addr[issue_slot][7]));
      assert (!(start & luma_wr_valid[issue_slot_side1] & luma_wr_addr[issue_slot_side1][7]));
      assert (!(start & chroma_wr_valid[issue_slot] & ~chroma_wr_addr[issue_slot][7]));
      assert (!(start & chroma_wr_valid[issue_slot_side1] & chroma_wr_addr[issue_slot_side1][7]));
    end
  end

  // READ STAGE
  // Requests wait here until the pipeline advances, which is when the macros read them.
  always_ff @(posedge clk) begin
    if (rst) begin
      p_luma_read <= 1'b0;
      p_chroma_read <= 1'b0;
      p_carry_read <= 1'b0;
      p_param_read <= 1'b0;
      p_release <= 1'b0;
      p_tag <= '0;
    end else if (advance) begin
      p_luma_read <= n_luma_read;
      p_chroma_read <= n_chroma_read;
      p_carry_read <= n_carry_read;
      p_param_read <= n_param_read;
      p_release <= n_release;
      p_tag <= n_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p_along <= n_along;
      p_chroma_addr <= n_chroma_addr;
      p_carry_word <= n_carry_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_slot <= 1'b0;
    end else begin
      release_slot <= advance & p_release;
    end
  end

  // LUMA BANKS
  logic [9:0]            luma_read_now;
  logic [9:0][127:0]     luma_rdata;
  logic [9:0]            luma_ce;
  logic [9:0][7:0]       luma_addr;

  always_comb begin
    for (int b = 0; b < 10; b++) begin
      luma_rd_busy[b] = p_luma_read & (bank_side0[b] | bank_side1[b]);
      luma_read_now[b] = advance & luma_rd_busy[b];
      luma_wr_accept[b] = ~luma_read_now[b];
      luma_ce[b] = luma_read_now[b] | luma_wr_valid[b];
      if (luma_read_now[b]) begin
        luma_addr[b] = {bank_side1[b], p_along};
      end else begin
        luma_addr[b] = luma_wr_addr[b];
      end
    end
  end

  for (genvar b = 0; b < 10; b++) begin : g_luma
    ilf_sram_256x128 u_luma (
      .clk     (clk),
      .test_en (test_en),
      .ce      (luma_ce[b]),
      .we      (~luma_read_now[b]),
      .addr    (luma_addr[b]),
      .wdata   ({8'd0, luma_wr_data[b]}),
      .rdata   (luma_rdata[b])
    );
  end

  // CHROMA BANKS
  logic [9:0]            chroma_read_now;
  logic [9:0][63:0]      chroma_rdata;
  logic [9:0]            chroma_ce;
  logic [9:0][7:0]       chroma_addr;

  always_comb begin
    for (int b = 0; b < 10; b++) begin
      chroma_rd_busy[b] = p_chroma_read & (bank_side0[b] | bank_side1[b]);
      chroma_read_now[b] = advance & chroma_rd_busy[b];
      chroma_wr_accept[b] = ~chroma_read_now[b];
      chroma_ce[b] = chroma_read_now[b] | chroma_wr_valid[b];
      if (chroma_read_now[b]) begin
        chroma_addr[b] = {bank_side1[b], p_chroma_addr};
      end else begin
        chroma_addr[b] = chroma_wr_addr[b];
      end
    end
  end

  for (genvar b = 0; b < 10; b++) begin : g_chroma
    ilf_sram_256x64 u_chroma (
      .clk     (clk),
      .test_en (test_en),
      .ce      (chroma_ce[b]),
      .we      (~chroma_read_now[b]),
      .addr    (chroma_addr[b]),
      .wdata   ({4'd0, chroma_wr_data[b]}),
      .rdata   (chroma_rdata[b])
    );
  end

  // PARAMETER STORES
  logic         param_read_now;
  logic [127:0] sao_rdata;
  logic [127:0] alf_rdata;
  logic [7:0]   param_read_addr;

  assign sao_rd_busy     = p_param_read;
  assign alf_rd_busy     = p_param_read;
  assign param_read_now  = advance & p_param_read;
  assign sao_wr_accept   = ~param_read_now;
  assign alf_wr_accept   = ~param_read_now;
  assign param_read_addr = {3'd0, cur_slot, p_tag.param_side};

  ilf_sram_256x128 u_sao_store (
    .clk     (clk),
    .test_en (test_en),
    .ce      (param_read_now | sao_wr_valid),
    .we      (~param_read_now),
    .addr    (param_read_now ? param_read_addr : {3'd0, sao_wr_addr}),
    .wdata   ({35'd0, sao_wr_data}),
    .rdata   (sao_rdata)
  );

  ilf_sram_256x128 u_alf_store (
    .clk     (clk),
    .test_en (test_en),
    .ce      (param_read_now | alf_wr_valid),
    .we      (~param_read_now),
    .addr    (param_read_now ? param_read_addr : {3'd0, alf_wr_addr}),
    .wdata   ({99'd0, alf_wr_data}),
    .rdata   (alf_rdata)
  );

  // CARRY BANKS
  // Side s of every strip sits in carry bank s, strip k from word 16k: luma rows at
  // along + 8, chroma rows (Cb and Cr of the side in one word) at along + 14, and the
  // side's SAO and ALF words at 14. Both sides of a carry row are then read in one cycle.
  logic                copy_luma_pending;
  logic                copy_chroma_pending;
  logic                copy_write;
  logic [3:0]          copy_word;
  logic [1:0][127:0]   copy_data;
  logic                carry_read_now;
  logic [1:0][127:0]   carry_rdata;
  logic [7:0]          carry_addr;
  logic [1:0][92:0]    own_sao;
  logic [1:0][28:0]    own_alf;

  assign carry_read_now = advance & p_carry_read;
  assign copy_write     = copy_luma_pending | copy_chroma_pending;

  always_comb begin
    if (save_write) begin
      copy_word = 4'd14;
    end else if (copy_luma_pending) begin
      copy_word = {1'b0, row_luma_along[2:0]};
    end else begin
      copy_word = {1'b0, row_chroma_along[2:0]} + 4'd6;
    end
    if (carry_read_now) begin
      carry_addr = {1'b0, cur_strip, p_carry_word};
    end else begin
      carry_addr = {1'b0, cur_strip, copy_word};
    end
    for (int s = 0; s < 2; s++) begin
      if (save_write) begin
        copy_data[s] = {6'd0, own_alf[s], own_sao[s]};
      end else if (copy_luma_pending) begin
        copy_data[s] = {8'd0, row_luma[120 * s +: 120]};
      end else begin
        copy_data[s] = {8'd0, row_cr[60 * s +: 60], row_cb[60 * s +: 60]};
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_carry
    ilf_sram_256x128 u_carry (
      .clk     (clk),
      .test_en (test_en),
      .ce      (carry_read_now | copy_write | save_write),
      .we      (~carry_read_now),
      .addr    (carry_addr),
      .wdata   (copy_data[s]),
      .rdata   (carry_rdata[s])
    );
  end

  // MACRO OUTPUT STAGE
  // Each macro keeps its read data until its next read, so a stalled stream loses nothing.
  stream_tag_t s_tag;
  logic [9:0]  sel_side0;
  logic [9:0]  sel_side1;
  logic [9:0]  sel_chroma0;
  logic [9:0]  sel_chroma1;
  logic        sel_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_tag <= '0;
      sel_side0 <= '0;
      sel_side1 <= '0;
      sel_chroma0 <= '0;
      sel_chroma1 <= '0;
      sel_carry <= 1'b0;
    end else if (advance) begin
      s_tag <= p_tag;
      sel_side0 <= {10{p_luma_read}} & bank_side0;
      sel_side1 <= {10{p_luma_read}} & bank_side1;
      sel_chroma0 <= {10{p_chroma_read}} & bank_side0;
      sel_chroma1 <= {10{p_chroma_read}} & bank_side1;
      sel_carry <= p_carry_read;
    end
  end

  logic [1:0] own_param_clk;

  for (genvar side = 0; side < 2; side++) begin : g_own_param
    ilf_clock_gate u_own_param_gate (
      .clk     (clk),
      .en      (advance & s_tag.own_param & (s_tag.param_side == 1'(side))),
      .test_en (test_en),
      .gclk    (own_param_clk[side])
    );

    logic [92:0] sao_word;
    logic [28:0] alf_word;

    always_ff @(posedge own_param_clk[side]) begin
      sao_word <= sao_rdata[92:0];
      alf_word <= alf_rdata[28:0];
    end

    assign own_sao[side] = sao_word;
    assign own_alf[side] = alf_word;
  end

  // READ MUX, FIRST STAGE
  // The AND-OR chains are cut into three groups of banks with a register each, placed
  // in the channels of the wall, so no path crosses all banks in one cycle.
  stream_tag_t            m1_tag;
  logic [2:0][121:0]      m1_side0;
  logic [2:0][121:0]      m1_side1;
  logic [2:0][119:0]      m1_chroma;
  logic [2:0][121:0]      group_side0;
  logic [2:0][121:0]      group_side1;
  logic [2:0][119:0]      group_chroma;     // side 0 reversed in 59:0, side 1 in 119:60

  always_comb begin
    group_side0 = '0;
    group_side1 = '0;
    group_chroma = '0;
    for (int b = 0; b < 10; b++) begin
      group_side0[b / 4][119:0] = group_side0[b / 4][119:0] | ({120{sel_side0[b]}} & reverse12(luma_rdata[b][119:0]));
      group_side1[b / 4][119:0] = group_side1[b / 4][119:0] | ({120{sel_side1[b]}} & luma_rdata[b][119:0]);
      group_chroma[b / 4][59:0] = group_chroma[b / 4][59:0] | ({60{sel_chroma0[b]}} & reverse6(chroma_rdata[b][59:0]));
      group_chroma[b / 4][119:60] = group_chroma[b / 4][119:60] | ({60{sel_chroma1[b]}} & chroma_rdata[b][59:0]);
    end
    group_side0[2] = group_side0[2] | ({122{sel_carry}} & carry_rdata[0][121:0]);
    group_side1[2] = group_side1[2] | ({122{sel_carry}} & carry_rdata[1][121:0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_tag <= '0;
    end else if (advance) begin
      m1_tag <= s_tag;
    end
  end

  // A group register must hold zero while its banks are not selected, because the second
  // stage ORs the groups. Its gate opens for a selected step and for the first step after
  // one, which loads the zero. The second stage is gated the same way on the group flags.
  // The flags are set in reset, to load zeros while reset is held.
  logic [2:0] group_used;         // a bank of the group is selected in this step
  logic [2:0] group_loaded;       // the group register may hold a word
  logic       m2_loaded;          // the second stage may hold a word

  always_comb begin
    group_used = '0;
    for (int b = 0; b < 10; b++) begin
      group_used[b / 4] = group_used[b / 4] | sel_side0[b] | sel_side1[b] | sel_chroma0[b] | sel_chroma1[b];
    end
    group_used[2] = group_used[2] | sel_carry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_loaded <= '1;
      m2_loaded <= 1'b1;
    end else if (advance) begin
      group_loaded <= group_used;
      m2_loaded <= |group_loaded;
    end
  end

  // Each group register has its own clock gate, placed with it in its channel.
  logic [2:0] group_clk;

  for (genvar g = 0; g < 3; g++) begin : g_group
    ilf_clock_gate u_group_gate (
      .clk     (clk),
      .en      (advance & (group_used[g] | group_loaded[g])),
      .test_en (test_en),
      .gclk    (group_clk[g])
    );

    logic [119:0] side0_word;
    logic [119:0] side1_word;
    logic [119:0] chroma_word;

    always_ff @(posedge group_clk[g]) begin
      side0_word <= group_side0[g][119:0];
      side1_word <= group_side1[g][119:0];
      chroma_word <= group_chroma[g];
    end

    assign m1_side0[g][119:0] = side0_word;
    assign m1_side1[g][119:0] = side1_word;
    assign m1_chroma[g] = chroma_word;

    // Only the carry banks fill the top two bits, which hold the ALF word's end.
    if (g == 2) begin : g_carry
      logic [1:0] side0_top;
      logic [1:0] side1_top;

      always_ff @(posedge group_clk[g]) begin
        side0_top <= group_side0[g][121:120];
        side1_top <= group_side1[g][121:120];
      end

      assign m1_side0[g][121:120] = side0_top;
      assign m1_side1[g][121:120] = side1_top;
    end else begin : g_banks
      assign m1_side0[g][121:120] = 2'd0;
      assign m1_side1[g][121:120] = 2'd0;
    end
  end

  // READ MUX, SECOND STAGE
  stream_tag_t   m2_tag;
  logic [121:0]  m2_side0;
  logic [121:0]  m2_side1;
  logic [119:0]  m2_chroma;
  logic          m2_beat;
  logic          m2_beat_next;

  always_comb begin
    if (advance) begin
      m2_beat_next = m1_tag.luma | m1_tag.chroma_done;
    end else if (beat_free) begin
      m2_beat_next = 1'b0;
    end else begin
      m2_beat_next = m2_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_tag <= '0;
      m2_beat <= 1'b0;
    end else begin
      m2_beat <= m2_beat_next;
      if (advance) begin
        m2_tag <= m1_tag;
      end else if (beat_free) begin
        m2_tag <= '0;
      end
    end
  end

  logic m2_clk;

  ilf_clock_gate u_m2_gate (
    .clk     (clk),
    .en      (advance & (m2_loaded | (|group_loaded))),
    .test_en (test_en),
    .gclk    (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_side0 <= {m1_side0[2][121:120], m1_side0[0][119:0] | m1_side0[1][119:0] | m1_side0[2][119:0]};
    m2_side1 <= {m1_side1[2][121:120], m1_side1[0][119:0] | m1_side1[1][119:0] | m1_side1[2][119:0]};
    m2_chroma <= m1_chroma[0] | m1_chroma[1] | m1_chroma[2];
  end

  // DESCRIPTOR
  logic [1:0][92:0] carry_sao;
  logic [1:0][28:0] carry_alf;
  logic             seg_sent;

  logic carry_param_clk;

  ilf_clock_gate u_carry_param_gate (
    .clk     (clk),
    .en      (advance & m2_tag.carry_param),
    .test_en (test_en),
    .gclk    (carry_param_clk)
  );

  always_ff @(posedge carry_param_clk) begin
    carry_sao[0] <= m2_side0[92:0];
    carry_alf[0] <= m2_side0[121:93];
    carry_sao[1] <= m2_side1[92:0];
    carry_alf[1] <= m2_side1[121:93];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= 1'b0;
      seg_sent <= 1'b0;
    end else begin
      if (m2_leave & m2_tag.desc) begin
        seg_valid <= 1'b1;
      end else if (seg_ready) begin
        seg_valid <= 1'b0;
      end
      if (seg_valid & seg_ready) begin
        seg_sent <= 1'b1;
      end else if (save_write) begin
        seg_sent <= 1'b0;
      end
    end
  end

  assign seg_sao = {carry_sao[1], carry_sao[0], own_sao[1], own_sao[0]};
  assign seg_alf = {carry_alf[1], carry_alf[0], own_alf[1], own_alf[0]};

  // BEAT QUEUE
  // The beat register offers the head beat, and a skid entry behind it takes the next
  // beat while the head waits, so SAO can take a beat in every cycle. A beat that holds
  // carry rows of the next segment is copied into the carry banks, luma first, before
  // it is offered, so the beat cannot move during the copy. The stages ahead stop when
  // the second stage will hold a beat and both entries will be full, so row ready
  // reaches the queue and the second stage's tag but never the macro pins. The hold is
  // its own flop, away from the queue, to drive the wide fanout.
  typedef struct packed {
    logic         luma_valid;
    logic [8:0]   luma_along;
    logic [239:0] luma;
    logic         chroma_valid;
    logic [7:0]   chroma_along;
    logic [119:0] cb;
    logic [119:0] cr;
    logic         last;
    logic         copy_luma;
    logic         copy_chroma;
  } beat_t;

  beat_t        incoming;
  beat_t        skid;
  beat_t        head_next;
  logic         beat_valid;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         beat_pop;
  logic         beat_push;
  logic         head_load;
  logic         skid_load;
  logic         front_hold;
  logic [119:0] cb_words;

  // The Cb words of an own chroma row wait here for the step that reads its Cr words.
  logic cb_clk;

  ilf_clock_gate u_cb_gate (
    .clk     (clk),
    .en      (m2_leave & m2_tag.chroma_part & ~m2_tag.component),
    .test_en (test_en),
    .gclk    (cb_clk)
  );

  always_ff @(posedge cb_clk) begin
    cb_words <= m2_chroma;
  end

  assign incoming.luma_valid   = m2_tag.luma;
  assign incoming.luma_along   = m2_tag.luma_along;
  assign incoming.luma         = {m2_side1[119:0], m2_side0[119:0]};
  assign incoming.chroma_valid = m2_tag.chroma_done;
  assign incoming.chroma_along = m2_tag.chroma_along;
  assign incoming.cb           = m2_tag.chroma_carry ? {m2_side1[59:0], m2_side0[59:0]} : cb_words;
  assign incoming.cr           = m2_tag.chroma_carry ? {m2_side1[119:60], m2_side0[119:60]} : m2_chroma;
  assign incoming.last         = m2_tag.last;
  assign incoming.copy_luma    = m2_tag.luma & m2_tag.copy_luma;
  assign incoming.copy_chroma  = m2_tag.chroma_done & m2_tag.copy_chroma;

  assign row_valid       = beat_valid & seg_sent & ~copy_write;
  assign beat_pop        = row_valid & row_ready;
  assign beat_free       = ~skid_valid | beat_pop;
  assign beat_push       = m2_beat & beat_free;
  assign head_load       = (beat_pop | ~beat_valid) & (skid_valid | beat_push);
  assign skid_load       = beat_push & (skid_valid ? beat_pop : beat_valid & ~beat_pop);
  assign skid_valid_next = beat_pop ? skid_valid & beat_push : skid_valid | (beat_valid & beat_push);
  assign head_next       = skid_valid ? skid : incoming;
  assign advance         = ~front_hold;
  assign m2_leave        = advance | beat_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_hold <= 1'b0;
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      front_hold <= m2_beat_next & skid_valid_next;
      beat_valid <= (beat_valid & ~beat_pop) | skid_valid | beat_push;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_luma_valid <= 1'b0;
      row_chroma_valid <= 1'b0;
      row_last <= 1'b0;
      copy_luma_pending <= 1'b0;
      copy_chroma_pending <= 1'b0;
    end else if (head_load) begin
      row_luma_valid <= head_next.luma_valid;
      row_chroma_valid <= head_next.chroma_valid;
      row_last <= head_next.last;
      copy_luma_pending <= head_next.copy_luma;
      copy_chroma_pending <= head_next.copy_chroma;
    end else if (copy_luma_pending) begin
      copy_luma_pending <= 1'b0;
    end else begin
      copy_chroma_pending <= 1'b0;
    end
  end

  // Each entry's rows load through its own clock gate.
  logic head_clk;
  logic skid_clk;

  ilf_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (test_en),
    .gclk    (head_clk)
  );

  ilf_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    row_luma <= head_next.luma;
    row_luma_along <= head_next.luma_along;
    row_cb <= head_next.cb;
    row_cr <= head_next.cr;
    row_chroma_along <= head_next.chroma_along;
  end

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  // The carry banks serve one client a cycle: reads before the own rows, copies with
  // the last rows, the parameter words once the stream has drained.
  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (!(carry_read_now & (copy_write | save_write)));
      assert (!(copy_write & save_write));
    end
  end

endmodule
