// Core-domain registers, the core end of the register handshake and coefficient word writes.
module ilf_core_regs (
  input  logic          clk,
  input  logic          rst,
  input  logic          reg_in_reset,    // register domain reset, synchronized into clk_core
  input  logic          reset_echo,      // core reset as seen in clk_reg, synchronized back

  // HANDSHAKE
  input  logic          req_toggle,
  input  logic          hold_we,
  input  logic [15:2]   hold_addr,
  input  logic [31:0]   hold_wdata,
  output logic          ack_toggle,
  output logic [31:0]   ack_rdata,

  // CONFIGURATION
  output logic          run,
  output logic [7:0]    link_en,
  output logic [3:0]    credit_init,     // 1 to 8
  output logic [6:0]    pic_width,
  output logic [6:0]    pic_height,
  output logic [2:0]    tile_cols_m1,
  output logic [2:0]    tile_rows_m1,
  output logic [6:0][5:0] col_bd,
  output logic [6:0][5:0] row_bd,
  output logic [19:0]   stride,
  output logic [39:0]   y_base0,
  output logic [39:0]   y_base1,
  output logic [39:0]   c_base0,
  output logic [39:0]   c_base1,
  output logic [1:0]    pic_alf_on,
  output logic [1:0]    coef_loaded,

  // COEFFICIENT WRITES
  output logic          coef_wr_valid,
  output logic          coef_wr_copy,
  output logic [7:0]    coef_wr_addr,
  output logic [127:0]  coef_wr_data,

  // STATUS AND EVENTS
  input  logic          status_busy,
  input  logic [3:0]    status_slots,
  input  logic          oldest_tag,
  input  logic          pic_end,         // pulse: the oldest picture has ended
  input  logic          pic_end_tag,
  input  logic [7:0]    link_overflow,
  input  logic          header_error,
  input  logic          axi_err
);

  // WORD ADDRESSES WITHIN 0x0100 TO 0x01FF
  localparam logic [5:0] A_CTRL        = 6'h00;
  localparam logic [5:0] A_LINK_EN     = 6'h01;
  localparam logic [5:0] A_CREDIT_INIT = 6'h02;
  localparam logic [5:0] A_PIC_SIZE    = 6'h03;
  localparam logic [5:0] A_TILES       = 6'h04;
  localparam logic [5:0] A_COL_BD      = 6'h08;
  localparam logic [5:0] A_ROW_BD      = 6'h10;
  localparam logic [5:0] A_STRIDE      = 6'h18;
  localparam logic [5:0] A_Y_BASE0     = 6'h1C;
  localparam logic [5:0] A_C_BASE0     = 6'h1E;
  localparam logic [5:0] A_Y_BASE1     = 6'h20;
  localparam logic [5:0] A_C_BASE1     = 6'h22;
  localparam logic [5:0] A_PIC_CTRL    = 6'h24;
  localparam logic [5:0] A_COEF_STATE  = 6'h28;
  localparam logic [5:0] A_COEF_ADDR   = 6'h2C;
  localparam logic [5:0] A_COEF_DATA   = 6'h2D;
  localparam logic [5:0] A_STATUS      = 6'h34;
  localparam logic [5:0] A_ERR         = 6'h35;
  localparam logic [5:0] A_PIC_DONE    = 6'h38;

  // The core end stays cleared after its own reset until the register end has seen that
  // reset and come out of it again. A short reset could otherwise end before the register
  // end clears its request toggle, and the old toggle would replay the last access.
  logic clear;
  logic reset_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_wait <= 1'b1;
    end else if (reset_echo) begin
      reset_wait <= 1'b0;
    end
  end

  assign clear = rst | reg_in_reset | reset_wait | reset_echo;

  // REQUEST CAPTURE
  // The address and data were held by the register end before the toggle moved, so
  // they are taken here on the synchronized edge of the toggle. The address is decoded
  // on the way in, which leaves one gate between the capture and every register.
  logic        req_sync;
  logic        req_seen;
  logic        req_edge;
  logic        access;
  logic        access_we;
  logic [63:0] access_word;      // one-hot, zero outside 0x0100 to 0x01FF
  logic [31:0] access_wdata;

  ilf_sync u_req_sync (
    .clk (clk),
    .rst (clear),
    .d   (req_toggle),
    .q   (req_sync)
  );

  assign req_edge = req_sync ^ req_seen;

  always_ff @(posedge clk) begin
    if (clear) begin
      req_seen <= 1'b0;
      access <= 1'b0;
    end else begin
      req_seen <= req_sync;
      access <= req_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (req_edge) begin
      access_we    <= hold_we;
      access_word  <= (hold_addr[15:8] == 8'h01) ? 64'd1 << hold_addr[7:2] : 64'd0;
      access_wdata <= hold_wdata;
    end
  end

  // DECODE
  logic [63:0] write_word;

  assign write_word = {64{access & access_we}} & access_word;

  // CONFIGURATION REGISTERS
  logic [3:0]       credit_field;
  logic [8:0]       coef_addr;
  logic [3:0][31:0] coef_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      run          <= 1'b0;
      link_en      <= '0;
      credit_field <= 4'd8;
      pic_width    <= '0;
      pic_height   <= '0;
      tile_cols_m1 <= '0;
      tile_rows_m1 <= '0;
      col_bd       <= '0;
      row_bd       <= '0;
      stride       <= '0;
      y_base0      <= '0;
      y_base1      <= '0;
      c_base0      <= '0;
      c_base1      <= '0;
      pic_alf_on   <= '0;
      coef_addr    <= '0;
      coef_data    <= '0;
    end else begin
      if (write_word[A_CTRL]) begin
        run <= access_wdata[0];
      end
      if (write_word[A_LINK_EN]) begin
        link_en <= link_en | access_wdata[7:0];
      end
      if (write_word[A_CREDIT_INIT]) begin
        credit_field <= access_wdata[3:0];
      end
      if (write_word[A_PIC_SIZE]) begin
        pic_width  <= access_wdata[6:0];
        pic_height <= access_wdata[22:16];
      end
      if (write_word[A_TILES]) begin
        tile_cols_m1 <= access_wdata[2:0];
        tile_rows_m1 <= access_wdata[6:4];
      end
      for (int i = 0; i < 7; i++) begin
        if (write_word[A_COL_BD + 6'(i)]) begin
          col_bd[i] <= access_wdata[5:0];
        end
        if (write_word[A_ROW_BD + 6'(i)]) begin
          row_bd[i] <= access_wdata[5:0];
        end
      end
      if (write_word[A_STRIDE]) begin
        stride[19:5] <= access_wdata[19:5];
      end
      if (write_word[A_Y_BASE0]) begin
        y_base0[31:5] <= access_wdata[31:5];
      end
      if (write_word[A_Y_BASE0 + 6'd1]) begin
        y_base0[39:32] <= access_wdata[7:0];
      end
      if (write_word[A_C_BASE0]) begin
        c_base0[31:5] <= access_wdata[31:5];
      end
      if (write_word[A_C_BASE0 + 6'd1]) begin
        c_base0[39:32] <= access_wdata[7:0];
      end
      if (write_word[A_Y_BASE1]) begin
        y_base1[31:5] <= access_wdata[31:5];
      end
      if (write_word[A_Y_BASE1 + 6'd1]) begin
        y_base1[39:32] <= access_wdata[7:0];
      end
      if (write_word[A_C_BASE1]) begin
        c_base1[31:5] <= access_wdata[31:5];
      end
      if (write_word[A_C_BASE1 + 6'd1]) begin
        c_base1[39:32] <= access_wdata[7:0];
      end
      for (int t = 0; t < 2; t++) begin
        if (write_word[A_PIC_CTRL + 6'(t)]) begin
          pic_alf_on[t] <= access_wdata[0];
        end
      end
      if (write_word[A_COEF_ADDR]) begin
        coef_addr <= access_wdata[8:0];
      end
      for (int i = 0; i < 4; i++) begin
        if (write_word[A_COEF_DATA + 6'(i)]) begin
          coef_data[i] <= access_wdata;
        end
      end
    end
  end

  // Values 0 and 9 to 15 grant the full FIFO.
  always_comb begin
    if ((credit_field == 4'd0) | (credit_field > 4'd8)) begin
      credit_init = 4'd8;
    end else begin
      credit_init = credit_field;
    end
  end

  // COEFFICIENT COPIES
  // A write of the last data word sends the assembled word to the store unless its
  // copy is in use. Marking a copy loaded wins over the end of its picture.
  logic coef_refused;
  logic send_word;

  assign send_word = write_word[A_COEF_DATA + 6'd3];

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_wr_valid <= 1'b0;
      coef_refused <= 1'b0;
      coef_loaded <= '0;
    end else begin
      coef_wr_valid <= send_word & ~coef_loaded[coef_addr[8]];
      coef_refused <= send_word & coef_loaded[coef_addr[8]];
      for (int t = 0; t < 2; t++) begin
        if (write_word[A_COEF_STATE] & access_wdata[t]) begin
          coef_loaded[t] <= 1'b1;
        end else if (pic_end & (pic_end_tag == 1'(t))) begin
          coef_loaded[t] <= 1'b0;
        end
      end
    end
  end

  assign coef_wr_copy = coef_addr[8];
  assign coef_wr_addr = coef_addr[7:0];
  assign coef_wr_data = coef_data;

  // ERRORS AND PICTURE COUNT
  // A hardware set in the same cycle as a clearing write leaves the bit set.
  logic [10:0] err;
  logic [10:0] err_set;
  logic [10:0] err_clear;
  logic [15:0] pic_done;

  assign err_set   = {header_error, axi_err, coef_refused, link_overflow};
  assign err_clear = write_word[A_ERR] ? access_wdata[10:0] : 11'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      err <= '0;
      pic_done <= '0;
    end else begin
      err <= (err & ~err_clear) | err_set;
      if (pic_end) begin
        pic_done <= pic_done + 16'd1;
      end
    end
  end

  // READ DATA
  logic [31:0] rdata;

  always_comb begin
    rdata = '0;
    rdata = rdata | ({32{access_word[A_CTRL]}} & {31'd0, run});
    rdata = rdata | ({32{access_word[A_LINK_EN]}} & {24'd0, link_en});
    rdata = rdata | ({32{access_word[A_CREDIT_INIT]}} & {28'd0, credit_field});
    rdata = rdata | ({32{access_word[A_PIC_SIZE]}} & {9'd0, pic_height, 9'd0, pic_width});
    rdata = rdata | ({32{access_word[A_TILES]}} & {25'd0, tile_rows_m1, 1'b0, tile_cols_m1});
    rdata = rdata | ({32{access_word[A_STRIDE]}} & {12'd0, stride[19:5], 5'd0});
    rdata = rdata | ({32{access_word[A_Y_BASE0]}} & {y_base0[31:5], 5'd0});
    rdata = rdata | ({32{access_word[A_Y_BASE0 + 6'd1]}} & {24'd0, y_base0[39:32]});
    rdata = rdata | ({32{access_word[A_C_BASE0]}} & {c_base0[31:5], 5'd0});
    rdata = rdata | ({32{access_word[A_C_BASE0 + 6'd1]}} & {24'd0, c_base0[39:32]});
    rdata = rdata | ({32{access_word[A_Y_BASE1]}} & {y_base1[31:5], 5'd0});
    rdata = rdata | ({32{access_word[A_Y_BASE1 + 6'd1]}} & {24'd0, y_base1[39:32]});
    rdata = rdata | ({32{access_word[A_C_BASE1]}} & {c_base1[31:5], 5'd0});
    rdata = rdata | ({32{access_word[A_C_BASE1 + 6'd1]}} & {24'd0, c_base1[39:32]});
    rdata = rdata | ({32{access_word[A_PIC_CTRL]}} & {31'd0, pic_alf_on[0]});
    rdata = rdata | ({32{access_word[A_PIC_CTRL + 6'd1]}} & {31'd0, pic_alf_on[1]});
    rdata = rdata | ({32{access_word[A_COEF_STATE]}} & {30'd0, coef_loaded});
    rdata = rdata | ({32{access_word[A_COEF_ADDR]}} & {23'd0, coef_addr});
    for (int i = 0; i < 4; i++) begin
      rdata = rdata | ({32{access_word[A_COEF_DATA + 6'(i)]}} & coef_data[i]);
    end
    rdata = rdata | ({32{access_word[A_STATUS]}} & {26'd0, oldest_tag, status_slots, status_busy});
    rdata = rdata | ({32{access_word[A_ERR]}} & {21'd0, err});
    rdata = rdata | ({32{access_word[A_PIC_DONE]}} & {16'd0, pic_done});
    for (int i = 0; i < 7; i++) begin
      rdata = rdata | ({32{access_word[A_COL_BD + 6'(i)]}} & {26'd0, col_bd[i]});
      rdata = rdata | ({32{access_word[A_ROW_BD + 6'(i)]}} & {26'd0, row_bd[i]});
    end
  end

  // ACKNOWLEDGE
  // A core reset clears the toggle only once the register end has seen the reset, so
  // that end holds its acknowledge synchronizer cleared while the toggle moves.
  always_ff @(posedge clk) begin
    if (reset_echo | reg_in_reset) begin
      ack_toggle <= 1'b0;
    end else if (access) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // The read data settle here with the toggle and stay until the next access.

  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= rdata;
    end
  end

endmodule
