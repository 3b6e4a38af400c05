// Eight link receivers with their FIFOs and credits, and the crossbar into the band banks.
module ilf_ingress (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [7:0]            link_rst,        // copies of rst, one a link
  input  logic                  link_stop,       // core reset ahead of rst, for the link pins
  input  logic                  test_en,

  // LINK PINS
  input  logic [7:0]            link_valid,
  input  logic [7:0][127:0]     link_data,
  output logic [7:0]            link_credit,

  // CONTROL
  input  logic [7:0]            link_en,
  input  logic [3:0]            credit_init,     // 1 to 8
  input  logic [6:0]            pic_width,
  input  logic [6:0]            pic_height,
  input  logic [2:0]            tile_cols_m1,
  input  logic [2:0]            tile_rows_m1,
  input  logic [6:0][5:0]       col_bd,
  input  logic [6:0][5:0]       row_bd,
  output logic [7:0][3:0]       free_credit,     // credits each core holds, as seen here
  output logic [7:0]            overflow,        // pulse: word dropped on a full FIFO
  output logic                  header_error,    // pulse: bad packet start or foreign header

  // HEADERS TO THE SCHEDULER
  output logic [7:0]            hdr_req,
  output logic [7:0][27:0]      hdr_info,
  input  logic [7:0]            hdr_grant,
  input  logic [7:0][3:0]       hdr_slot,        // granted slot, one copy per link
  output logic [19:0]           side_done,       // pulse, bit 2 * slot + side

  // BANK WRITES
  output logic [9:0]            luma_wr_valid,
  output logic [9:0][7:0]       luma_wr_addr,
  output logic [9:0][119:0]     luma_wr_data,
  input  logic [9:0]            luma_wr_accept,
  input  logic [9:0]            luma_rd_busy,
  output logic [9:0]            chroma_wr_valid,
  output logic [9:0][7:0]       chroma_wr_addr,
  output logic [9:0][59:0]      chroma_wr_data,
  input  logic [9:0]            chroma_wr_accept,
  input  logic [9:0]            chroma_rd_busy,
  output logic                  sao_wr_valid,
  output logic [4:0]            sao_wr_addr,
  output logic [92:0]           sao_wr_data,
  input  logic                  sao_wr_accept,
  input  logic                  sao_rd_busy,
  output logic                  alf_wr_valid,
  output logic [4:0]            alf_wr_addr,
  output logic [28:0]           alf_wr_data,
  input  logic                  alf_wr_accept,
  input  logic                  alf_rd_busy
);

  localparam int LINKS = 8;
  localparam int DESTS = 22;       // luma 0 to 9, chroma 10 to 19, SAO 20, ALF 21

  localparam logic [1:0] POS_HEADER = 2'd0;
  localparam logic [1:0] POS_SAO    = 2'd1;
  localparam logic [1:0] POS_ALF    = 2'd2;
  localparam logic [1:0] POS_DATA   = 2'd3;

  // PORT REGISTERS
  logic [LINKS-1:0]         port_valid;
  logic [LINKS-1:0][127:0]  port_data;
  logic [LINKS-1:0]         link_on;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (link_rst[k] | link_stop) begin
        port_valid[k] <= 1'b0;
      end else begin
        port_valid[k] <= link_valid[k] & link_on[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    port_data <= link_data;
  end

  // TILE OF EACH LINK
  // The geometry only changes while the stitcher is idle, so these are kept in flops and
  // settle over three cycles. The boundary lists are taken into local flops first,
  // because the register block is far from the links. The bounds of each tile take
  // bit 6 when the tile has no boundary on that side; that start never equals a CTU
  // index and that end lies past every one.
  logic [LINKS-1:0][2:0] link_col;
  logic [LINKS-1:0][2:0] link_row;
  logic [LINKS-1:0]      link_used;
  logic [LINKS-1:0][6:0] col_start;
  logic [LINKS-1:0][6:0] col_end;
  logic [LINKS-1:0][6:0] row_start;
  logic [LINKS-1:0][6:0] row_end;
  logic [LINKS-1:0][6:0] col_limit;             // lower of the tile end and the width
  logic [LINKS-1:0][6:0] row_limit;             // lower of the tile end and the height
  logic [6:0]            width;
  logic [6:0]            height;
  logic [7:0][5:0]       col_line;
  logic [7:0][5:0]       row_line;

  always_ff @(posedge clk) begin
    width    <= pic_width;
    height   <= pic_height;
    col_line <= {6'd0, col_bd};
    row_line <= {6'd0, row_bd};
    for (int k = 0; k < LINKS; k++) begin
      link_col[k]  <= 3'(k % (32'(tile_cols_m1) + 1));
      link_row[k]  <= 3'(k / (32'(tile_cols_m1) + 1));
      link_used[k] <= link_row[k] <= tile_rows_m1;
      if (link_col[k] == 3'd0) begin
        col_start[k] <= 7'h40;
      end else begin
        col_start[k] <= {1'b0, col_line[link_col[k] - 3'd1]};
      end
      if (link_col[k] == tile_cols_m1) begin
        col_end[k] <= 7'h40;
        col_limit[k] <= width;
      end else begin
        col_end[k] <= {1'b0, col_line[link_col[k]]};
        col_limit[k] <= {1'b0, col_line[link_col[k]]};
      end
      if (link_row[k] == 3'd0) begin
        row_start[k] <= 7'h40;
      end else begin
        row_start[k] <= {1'b0, row_line[link_row[k] - 3'd1]};
      end
      if (link_row[k] == tile_rows_m1) begin
        row_end[k] <= 7'h40;
        row_limit[k] <= height;
      end else begin
        row_end[k] <= {1'b0, row_line[link_row[k]]};
        row_limit[k] <= {1'b0, row_line[link_row[k]]};
      end
    end
  end

  // HEADER CHECK
  // The word in the head register is checked as if it were a header, and the result is
  // registered, so a header asks for its lookup a cycle after it reaches the head. The
  // segment must exist in the configured picture and the side must lie in the tile of
  // the link. The boundary lists rise strictly, so a CTU lies in the tile exactly when
  // it is within the tile's bounds, and a side's boundary is the tile's start or end edge.
  logic [LINKS-1:0]        header_ok;
  logic [LINKS-1:0]        head_ok;
  logic [LINKS-1:0]        head_checked;
  logic [LINKS-1:0][123:0] head_word;

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      logic       side_bit;
      logic       orient_bit;
      logic [2:0] boundary;
      logic [6:0] ctu_x;
      logic [6:0] ctu_y;
      logic       vertical_ok;
      logic       horizontal_ok;
      logic       kind_header;

      side_bit   = head_word[k][11];
      orient_bit = head_word[k][12];
      boundary   = head_word[k][15:13];
      ctu_x      = {1'b0, head_word[k][21:16]};
      ctu_y      = {1'b0, head_word[k][27:22]};

      vertical_ok = (boundary + 3'(side_bit) == link_col[k]) &
                    (side_bit ? ctu_x == col_start[k] : ctu_x == col_end[k]) &
                    (row_start[k][6] | (ctu_y >= row_start[k])) & (ctu_y < row_limit[k]);
      horizontal_ok = (boundary + 3'(side_bit) == link_row[k]) &
                      (side_bit ? ctu_y == row_start[k] : ctu_y == row_end[k]) &
                      (col_start[k][6] | (ctu_x >= col_start[k])) & (ctu_x < col_limit[k]);
      kind_header = (head_word[k][123:120] == 4'h1);

      header_ok[k] = link_used[k] & kind_header & (orient_bit ? horizontal_ok : vertical_ok);
    end
  end

  // FIFO STORAGE
  // A word is kept as its kind and payload. Bits 123:120 must be zero, so a word that
  // has any of them set is stored with kind 15, which matches no packet position and no
  // header. The head register holds the oldest word and feeds the crossbar, and seven
  // entries behind it hold the rest, so a link holds 8 words. A word goes straight into
  // an empty head, which keeps the latency of the old FIFO.
  localparam int ENTRIES = 7;

  logic [LINKS-1:0][ENTRIES-1:0][123:0] fifo_word;
  logic [LINKS-1:0][2:0]        write_ptr;
  logic [LINKS-1:0][ENTRIES-1:0] read_ptr;      // one-hot
  logic [LINKS-1:0][3:0]        fill;            // words held, head included
  logic [LINKS-1:0][2:0]        queued;          // words in the entries
  logic [LINKS-1:0]             fifo_full;
  logic [LINKS-1:0]             fifo_push;
  logic [LINKS-1:0]             fifo_pop;
  logic [LINKS-1:0][123:0]      stored_word;
  logic [LINKS-1:0]             head_valid;
  logic [LINKS-1:0]             head_load;
  logic [LINKS-1:0]             head_fill;

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      fill[k] = {1'b0, queued[k]} + {3'd0, head_valid[k]};
      fifo_full[k] = (queued[k] == 3'(ENTRIES)) & head_valid[k];
      fifo_push[k] = port_valid[k] & ~fifo_full[k];

      // The cores drive anything on an idle link. The word is held at zero without valid to
      // keep that off the FIFO, because an enable on the port register misses the link timing.
      stored_word[k] = '0;
      if (port_valid[k]) begin
        stored_word[k][119:0] = port_data[k][119:0];
        if (|port_data[k][123:120]) begin
          stored_word[k][123:120] = 4'hF;
        end else begin
          stored_word[k][123:120] = port_data[k][127:124];
        end
      end

      head_fill[k] = (queued[k] != 3'd0) | fifo_push[k];
      head_load[k] = (~head_valid[k] | fifo_pop[k]) & head_fill[k];
    end
  end

  // Each entry has its own clock gate. A push always writes the entry at the write
  // pointer, which is free or is read into the head in the same cycle, so the enable
  // does not wait for the crossbar.
  for (genvar k = 0; k < LINKS; k++) begin : g_link
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      logic         entry_clk;
      logic [123:0] entry_word;

      ilf_clock_gate u_entry_gate (
        .clk     (clk),
        .en      (fifo_push[k] & (write_ptr[k] == 3'(i))),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_word <= stored_word[k];
      end

      assign fifo_word[k][i] = entry_word;
    end

    logic         head_clk;
    logic [123:0] head_next;
    logic [123:0] head_q;

    // The pop comes late from the crossbar and the gate's clock pin sits early on the tree, so the
    // gate opens whenever a word waits and the pop selects at the flops.
    ilf_clock_gate u_head_gate (
      .clk     (clk),
      .en      (head_fill[k]),
      .test_en (test_en),
      .gclk    (head_clk)
    );

    logic [123:0] entry_head;

    always_comb begin
      entry_head = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_head = entry_head | ({124{read_ptr[k][i]}} & fifo_word[k][i]);
      end
    end

    assign head_next = (queued[k] == 3'd0) ? stored_word[k] : entry_head;

    always_ff @(posedge head_clk) begin
      if (head_load[k]) begin
        head_q <= head_next;
      end
    end

    assign head_word[k] = head_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_checked <= '0;
    end else begin
      head_checked <= ~head_load;
    end
  end

  always_ff @(posedge clk) begin
    head_ok <= header_ok;
  end

  function automatic logic [2:0] wrap_next(input logic [2:0] pointer);
    return (pointer == 3'(ENTRIES - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // The pop arrives late from the crossbar, so the FIFO state is worked out for both
  // outcomes and the pop only selects one at the flops.
  logic [LINKS-1:0][1:0][2:0]         write_after;
  logic [LINKS-1:0][1:0][ENTRIES-1:0] read_after;
  logic [LINKS-1:0][1:0][2:0]         queued_after;
  logic [LINKS-1:0][1:0]              valid_after;

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      for (int p = 0; p < 2; p++) begin
        logic load;
        logic take;
        logic store;

        load  = (~head_valid[k] | (p == 1)) & ((queued[k] != 3'd0) | fifo_push[k]);
        take  = load & (queued[k] != 3'd0);
        store = fifo_push[k] & ~(load & (queued[k] == 3'd0));

        write_after[k][p] = store ? wrap_next(write_ptr[k]) : write_ptr[k];
        read_after[k][p] = take ? {read_ptr[k][ENTRIES-2:0], read_ptr[k][ENTRIES-1]} : read_ptr[k];
        if (store & ~take) begin
          queued_after[k][p] = queued[k] + 3'd1;
        end else if (~store & take) begin
          queued_after[k][p] = queued[k] - 3'd1;
        end else begin
          queued_after[k][p] = queued[k];
        end
        valid_after[k][p] = load | (head_valid[k] & (p == 0));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      read_ptr   <= {LINKS{7'd1}};
      queued     <= '0;
      head_valid <= '0;
    end else begin
      for (int k = 0; k < LINKS; k++) begin
        write_ptr[k]  <= write_after[k][fifo_pop[k]];
        read_ptr[k]   <= read_after[k][fifo_pop[k]];
        queued[k]     <= queued_after[k][fifo_pop[k]];
        head_valid[k] <= valid_after[k][fifo_pop[k]];
      end
    end
  end

  // CREDITS
  // The core may hold at most the granted count less the words still in the FIFO,
  // so a credit leaves whenever that sum is below the count. The same rule makes the
  // initial grant when the link is enabled, one pulse a cycle. The pins have their own
  // copy of the credit flops, so those can be placed beside them.
  logic [LINKS-1:0][3:0] credit_limit;
  logic [LINKS-1:0][3:0] held;
  logic [LINKS-1:0]      credit_next;
  logic [LINKS-1:0][4:0] committed;
  logic [LINKS-1:0]      credit_sent;

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      committed[k] = {1'b0, held[k]} + {1'b0, fill[k]} + {4'd0, credit_sent[k]};
      credit_next[k] = link_on[k] & (committed[k] < {1'b0, credit_limit[k]});
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (link_rst[k]) begin
        link_on[k]      <= 1'b0;
        credit_limit[k] <= '0;
        link_credit[k]  <= 1'b0;
        credit_sent[k]  <= 1'b0;
        held[k]         <= '0;
      end else begin
        link_on[k]     <= link_en[k] & ~link_stop;
        link_credit[k] <= credit_next[k] & ~link_stop;
        credit_sent[k] <= credit_next[k] & ~link_stop;
        if (link_en[k] & ~link_on[k]) begin
          credit_limit[k] <= credit_init;
        end
        if (credit_sent[k] & ~port_valid[k]) begin
          held[k] <= held[k] + 4'd1;
        end else if (~credit_sent[k] & port_valid[k] & (held[k] != 4'd0)) begin
          held[k] <= held[k] - 4'd1;
        end
      end
    end
  end

  assign free_credit = held;

  // ERRORS
  always_ff @(posedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (link_rst[k]) begin
        overflow[k] <= 1'b0;
      end else begin
        overflow[k] <= port_valid[k] & fifo_full[k];
      end
    end
  end

  // PACKET POSITION
  // Each link walks through its side packet: header, SAO word, ALF word, then per
  // chroma row two luma words, Cb and Cr. The destination of the word at the FIFO
  // head follows from the position and the slot alone.
  logic [LINKS-1:0][1:0]   position;
  logic [LINKS-1:0][1:0]   quarter;
  logic [LINKS-1:0][5:0]   row;
  logic [LINKS-1:0]        side;
  logic [LINKS-1:0][3:0]   slot;
  logic [LINKS-1:0][9:0]   slot_bank;           // luma bank of side 0
  logic [LINKS-1:0][9:0]   luma_bank;           // luma and chroma bank of this side
  logic [LINKS-1:0][3:0]   luma_slot;           // its index
  logic [LINKS-1:0]        fifo_ready;
  logic [LINKS-1:0]        at_header;
  logic [LINKS-1:0]        last_word;
  logic [LINKS-1:0][3:0]   expected_kind;
  logic [LINKS-1:0]        kind_ok;
  logic [LINKS-1:0][DESTS-1:0] dest;
  logic [LINKS-1:0][7:0]   dest_addr;
  logic [LINKS-1:0]        data_pop;
  logic [LINKS-1:0]        header_drop;
  logic [LINKS-1:0]        header_pop;

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      fifo_ready[k] = head_valid[k];
      at_header[k] = position[k] == POS_HEADER;
      last_word[k] = (position[k] == POS_DATA) & (row[k] == 6'd63) & (quarter[k] == 2'd3);

      case (position[k])
        POS_SAO:    expected_kind[k] = 4'd2;
        POS_ALF:    expected_kind[k] = 4'd3;
        default:    expected_kind[k] = quarter[k][1] ? 4'd5 + {3'd0, quarter[k][0]} : 4'd4;
      endcase
      kind_ok[k] = head_word[k][123:120] == expected_kind[k];

      dest[k] = '0;
      if (fifo_ready[k]) begin
        case (position[k])
          POS_SAO: dest[k][20] = 1'b1;
          POS_ALF: dest[k][21] = 1'b1;
          POS_DATA: begin
            if (quarter[k][1]) begin
              dest[k][19:10] = luma_bank[k];
            end else begin
              dest[k][9:0] = luma_bank[k];
            end
          end
          default: dest[k] = '0;
        endcase
      end

      case (position[k])
        POS_DATA: begin
          if (quarter[k][1]) begin
            dest_addr[k] = {side[k], quarter[k][0], row[k]};
          end else begin
            dest_addr[k] = {side[k], row[k], quarter[k][0]};
          end
        end
        default: dest_addr[k] = {3'd0, slot[k], side[k]};
      endcase

      hdr_req[k] = fifo_ready[k] & at_header[k] & head_checked[k] & head_ok[k];
      hdr_info[k] = head_word[k][27:0];
      header_drop[k] = fifo_ready[k] & at_header[k] & head_checked[k] & ~head_ok[k];
    end
  end

  assign header_pop = hdr_grant;
  assign fifo_pop   = data_pop | header_drop | header_pop;

  // Side 0 of slot s is in luma and chroma bank s and side 1 in bank s + 1. Each link decodes its own copy
  // of the granted slot, so that the selects are made beside the link and not at the scheduler.
  logic [LINKS-1:0][9:0] grant_bank0;
  logic [LINKS-1:0][9:0] grant_bank1;

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      for (int b = 0; b < 10; b++) begin
        grant_bank0[k][b] = hdr_slot[k] == 4'(b);
        grant_bank1[k][b] = hdr_slot[k] == 4'((b + 9) % 10);
      end
    end
  end

  // SHARED SLOTS
  // The pop compares the slots of every pair of links. The comparisons are made on the
  // slot registers' next values and kept in flops, pair j < k at bit k * (k - 1) / 2 + j.
  localparam int PAIRS = LINKS * (LINKS - 1) / 2;

  logic [LINKS-1:0][3:0] slot_next;
  logic [LINKS-1:0][3:0] luma_slot_next;
  logic [PAIRS-1:0]      same_luma_slot;

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      slot_next[k] = slot[k];
      luma_slot_next[k] = luma_slot[k];
      if (header_pop[k]) begin
        slot_next[k] = hdr_slot[k];
        if (head_word[k][11]) begin
          luma_slot_next[k] = (hdr_slot[k] == 4'd9) ? 4'd0 : hdr_slot[k] + 4'd1;
        end else begin
          luma_slot_next[k] = hdr_slot[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      same_luma_slot <= '1;
    end else begin
      for (int k = 1; k < LINKS; k++) begin
        for (int j = 0; j < k; j++) begin
          same_luma_slot[k * (k - 1) / 2 + j] <= luma_slot_next[j] == luma_slot_next[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position  <= '0;
      quarter   <= '0;
      row       <= '0;
      side      <= '0;
      slot      <= '0;
      slot_bank <= '0;
      luma_bank <= '0;
      luma_slot <= '0;
    end else begin
      for (int k = 0; k < LINKS; k++) begin
        if (header_pop[k]) begin
          position[k] <= POS_SAO;
          side[k] <= head_word[k][11];
          slot[k] <= slot_next[k];
          slot_bank[k] <= grant_bank0[k];
          luma_slot[k] <= luma_slot_next[k];
          if (head_word[k][11]) begin
            luma_bank[k] <= grant_bank1[k];
          end else begin
            luma_bank[k] <= grant_bank0[k];
          end
        end else if (data_pop[k]) begin
          if (position[k] != POS_DATA) begin
            position[k] <= position[k] + 2'd1;
          end else begin
            quarter[k] <= quarter[k] + 2'd1;
            if (quarter[k] == 2'd3) begin
              row[k] <= row[k] + 6'd1;
            end
            if (last_word[k]) begin
              position[k] <= POS_HEADER;
            end
          end
        end
      end
    end
  end

  // Words inside a packet are placed by position even when their kind disagrees. Each
  // link flags its own error first, so the pulse comes a cycle later.
  logic [LINKS-1:0] link_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_error <= '0;
      header_error <= 1'b0;
    end else begin
      link_error <= header_drop | (data_pop & ~kind_ok);
      header_error <= |link_error;
    end
  end

  // CROSSBAR
  // Each destination takes the lowest requesting link. Its register may be refilled
  // when it is empty, or when no stream read waits at the bank, since the held word
  // is then written in this cycle. The data and address follow the lowest request
  // alone, because the destination gate holds the register while it is not open. They
  // go through a tree of two-way selects, so the requests arrive late in it.
  function automatic logic [127:0] lowest_word(input logic [LINKS-1:0] want,
                                               input logic [LINKS-1:0][127:0] word);
    logic [3:0][127:0] pair;
    logic [1:0][127:0] quad;

    for (int i = 0; i < 4; i++) begin
      pair[i] = want[2 * i] ? word[2 * i] : word[2 * i + 1];
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = (want[4 * i] | want[4 * i + 1]) ? pair[2 * i] : pair[2 * i + 1];
    end
    return (|want[3:0]) ? quad[0] : quad[1];
  endfunction

  logic [DESTS-1:0]             xbar_valid;
  logic [DESTS-1:0]             xbar_accept;
  logic [DESTS-1:0]             xbar_busy;
  logic [DESTS-1:0]             xbar_open;
  logic [DESTS-1:0][LINKS-1:0]  request;
  logic [LINKS-1:0][127:0]      offer;          // address and data of each link
  logic [DESTS-1:0][127:0]      taken;
  logic [DESTS-1:0]             xbar_load;
  logic [DESTS-1:0][7:0]        xbar_addr_next;
  logic [DESTS-1:0][119:0]      xbar_data_next;
  logic [DESTS-1:0][7:0]        xbar_addr;
  logic [9:0][119:0]            luma_data;
  logic [9:0][59:0]             chroma_data;
  logic [92:0]                  sao_data;
  logic [28:0]                  alf_data;

  assign xbar_accept = {alf_wr_accept, sao_wr_accept, chroma_wr_accept, luma_wr_accept};
  assign xbar_busy   = {alf_rd_busy, sao_rd_busy, chroma_rd_busy, luma_rd_busy};

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      offer[k] = {dest_addr[k], head_word[k][119:0]};
    end
    for (int d = 0; d < DESTS; d++) begin
      xbar_open[d] = ~xbar_valid[d] | ~xbar_busy[d];
      for (int k = 0; k < LINKS; k++) begin
        request[d][k] = dest[k][d];
      end
      xbar_load[d] = (|request[d]) & xbar_open[d];
      taken[d] = lowest_word(request[d], offer);
      xbar_addr_next[d] = taken[d][127:120];
      xbar_data_next[d] = taken[d][119:0];
    end
  end

  // POP
  // A link wants one destination at most, so it pops when that one is open and no lower
  // link wants it too. The links compare their slots for this instead of waiting for the
  // grants, which keeps the FIFO pointers off the arbiters.
  logic [LINKS-1:0] want_sao;
  logic [LINKS-1:0] want_alf;
  logic [LINKS-1:0] want_luma;
  logic [LINKS-1:0] want_chroma;
  logic [LINKS-1:0] dest_open;
  logic [LINKS-1:0] blocked;

  always_comb begin
    for (int k = 0; k < LINKS; k++) begin
      want_sao[k]    = fifo_ready[k] & (position[k] == POS_SAO);
      want_alf[k]    = fifo_ready[k] & (position[k] == POS_ALF);
      want_luma[k]   = fifo_ready[k] & (position[k] == POS_DATA) & ~quarter[k][1];
      want_chroma[k] = fifo_ready[k] & (position[k] == POS_DATA) & quarter[k][1];
      dest_open[k] = (want_sao[k] & xbar_open[20]) | (want_alf[k] & xbar_open[21]) |
                     (want_luma[k] & |(luma_bank[k] & xbar_open[9:0])) |
                     (want_chroma[k] & |(luma_bank[k] & xbar_open[19:10]));
      blocked[k] = 1'b0;
      for (int j = 0; j < k; j++) begin
        blocked[k] = blocked[k] | (want_sao[j] & want_sao[k]) | (want_alf[j] & want_alf[k]) |
                     (want_luma[j] & want_luma[k] & same_luma_slot[k * (k - 1) / 2 + j]) |
                     (want_chroma[j] & want_chroma[k] & same_luma_slot[k * (k - 1) / 2 + j]);
      end
      data_pop[k] = dest_open[k] & ~blocked[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_valid <= '0;
    end else begin
      xbar_valid <= xbar_load | (xbar_valid & ~xbar_accept);
    end
  end

  // Each destination register has its own clock gate, opened by a grant.
  logic [DESTS-1:0] xbar_clk;

  for (genvar d = 0; d < DESTS; d++) begin : g_dest
    logic [7:0] dest_addr_q;

    ilf_clock_gate u_dest_gate (
      .clk     (clk),
      .en      (xbar_load[d]),
      .test_en (test_en),
      .gclk    (xbar_clk[d])
    );

    always_ff @(posedge xbar_clk[d]) begin
      dest_addr_q <= xbar_addr_next[d];
    end

    assign xbar_addr[d] = dest_addr_q;
  end

  for (genvar b = 0; b < 10; b++) begin : g_bank
    logic [119:0] luma_q;
    logic [59:0]  chroma_q;

    always_ff @(posedge xbar_clk[b]) begin
      luma_q <= xbar_data_next[b];
    end

    always_ff @(posedge xbar_clk[10 + b]) begin
      chroma_q <= xbar_data_next[10 + b][59:0];
    end

    assign luma_data[b] = luma_q;
    assign chroma_data[b] = chroma_q;
  end

  always_ff @(posedge xbar_clk[20]) begin
    sao_data <= xbar_data_next[20][92:0];
  end

  always_ff @(posedge xbar_clk[21]) begin
    alf_data <= xbar_data_next[21][28:0];
  end

  always_comb begin
    for (int b = 0; b < 10; b++) begin
      luma_wr_valid[b] = xbar_valid[b];
      luma_wr_addr[b] = xbar_addr[b];
      chroma_wr_valid[b] = xbar_valid[10 + b];
      chroma_wr_addr[b] = xbar_addr[10 + b];
    end
    sao_wr_valid = xbar_valid[20];
    sao_wr_addr = xbar_addr[20][4:0];
    alf_wr_valid = xbar_valid[21];
    alf_wr_addr = xbar_addr[21][4:0];
  end

  assign luma_wr_data   = luma_data;
  assign chroma_wr_data = chroma_data;
  assign sao_wr_data    = sao_data;
  assign alf_wr_data    = alf_data;

  // SIDE COMPLETION
  // A side is complete when its last word pops. The pulse is registered once, because
  // the scheduler lies far from the links.
  always_ff @(posedge clk) begin
    if (rst) begin
      side_done <= '0;
    end else begin
      side_done <= '0;
      for (int k = 0; k < LINKS; k++) begin
        for (int s = 0; s < 10; s++) begin
          if (data_pop[k] & last_word[k] & slot_bank[k][s]) begin
            side_done[2 * s + 32'(side[k])] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
