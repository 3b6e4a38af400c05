// Segment scheduler: slot table, reservation, completion, oldest-first issue and picture tracking.
module ilf_scheduler (
  input  logic              clk,
  input  logic              rst,

  // HEADERS FROM THE INGRESS
  input  logic [7:0]        hdr_req,
  input  logic [7:0][27:0]  hdr_info,
  output logic [7:0]        hdr_grant,
  output logic [7:0][3:0]   hdr_slot,          // granted slot, one copy per link
  input  logic [19:0]       side_done,
  input  logic [7:0][3:0]   free_credit,

  // CONFIGURATION
  input  logic              run,
  input  logic [1:0]        coef_loaded,
  input  logic [6:0]        pic_width,
  input  logic [6:0]        pic_height,
  input  logic [2:0]        tile_cols_m1,
  input  logic [2:0]        tile_rows_m1,

  // ISSUE TO THE BAND STORE
  output logic              issue_valid,
  input  logic              issue_ready,
  output logic [3:0]        issue_slot,
  output logic [2:0]        issue_strip,
  output logic              issue_orient,
  output logic              issue_tag,
  output logic [9:0]        issue_seq,
  output logic [5:0]        issue_ctu_x,
  output logic [5:0]        issue_ctu_y,
  output logic              issue_first,
  output logic              issue_last,
  input  logic              release_slot,
  input  logic              stream_busy,

  // BACK END
  input  logic              seg_done,
  input  logic              seg_done_tag,
  input  logic              back_busy,
  input  logic              egress_busy,

  // STATUS
  output logic              status_busy,
  output logic [3:0]        status_slots,
  output logic              oldest_tag,
  output logic              pic_end,
  output logic              pic_end_tag
);

  localparam int SLOTS   = 10;
  localparam int STRIPS  = 7;
  localparam int RESERVE = 3;       // slots held for the oldest segments
  localparam int WINDOW  = 16;      // headers at or beyond P + WINDOW of their picture wait
  localparam int WINDOW_BITS = 4;

  // SLOT TABLE
  logic [SLOTS-1:0]        valid;
  logic [SLOTS-1:0]        issued;
  logic [SLOTS-1:0]        tag;
  logic [SLOTS-1:0][9:0]   seq;
  logic [SLOTS-1:0]        orient;
  logic [SLOTS-1:0][2:0]   strip;
  logic [SLOTS-1:0][5:0]   along;
  logic [SLOTS-1:0]        first;
  logic [SLOTS-1:0]        last;
  logic [SLOTS-1:0][5:0]   ctu_x;
  logic [SLOTS-1:0][5:0]   ctu_y;
  logic [SLOTS-1:0][1:0]   done;
  // Links that sent a side of each slot. The arbitration revision reads them with the
  // links' free credits, so they are kept although nothing reads them yet.
  (* keep *) logic [SLOTS-1:0][7:0] contributors;

  // Slot i is older than slot j when older[i][j] is set, for i < j; the rest is its complement.
  logic [SLOTS-1:0][SLOTS-1:0] older;

  function automatic logic is_older(input logic [SLOTS-1:0][SLOTS-1:0] matrix, input int i, input int j);
    if (i < j) begin
      return matrix[i][j];
    end else begin
      return ~matrix[j][i];
    end
  endfunction

  // PICTURES
  // P[t] is the lowest seq of picture t that is not yet released; window[t] marks the
  // released segments from P[t] up, so P[t] can step over them once P[t] itself goes.
  logic [1:0][9:0]        lowest;
  logic [1:0][10:0]       reserve_bound;    // P + RESERVE
  logic [1:0][10:0]       window_bound;     // P + WINDOW
  logic [1:0][WINDOW-1:0] window;
  logic [1:0][9:0]        left_lanes;
  logic [9:0]             picture_segments;   // less one
  logic [9:0]             vertical_segments;
  logic [9:0]             horizontal_segments;

  always_ff @(posedge clk) begin
    vertical_segments <= 10'(tile_cols_m1 * pic_height);
    horizontal_segments <= 10'(tile_rows_m1 * pic_width);
    picture_segments <= vertical_segments + horizontal_segments - 10'd1;
  end

  // HEADER PIPELINE
  // One header at a time: pick a link, fetch its word, compare it with the table, then
  // grant or refuse. A refused header stays at the head of its FIFO and is asked again
  // later.
  logic [2:0]       hdr_stage;          // 0 pick, 1 fetch, 2 compare, 3 decide, 4 grant
  logic [2:0]       hdr_link;
  logic [27:0]      hdr_word;
  logic [7:0]       hdr_waiting;
  logic [7:0]       hdr_after;          // links after the last one served
  logic [7:0]       hdr_later;
  logic [7:0]       hdr_next;
  logic [7:0]       hdr_choice;         // one-hot
  logic [2:0]       hdr_pick;
  logic [27:0]      hdr_pick_word;
  logic [27:0]      hdr_pick_q;
  logic             hdr_any;

  wire              h_tag    = hdr_word[10];
  wire [9:0]        h_seq    = hdr_word[9:0];
  wire              h_orient = hdr_word[12];
  wire [2:0]        h_bd     = hdr_word[15:13];
  wire [5:0]        h_ctu_x  = hdr_word[21:16];
  wire [5:0]        h_ctu_y  = hdr_word[27:22];

  // Round robin from the link after the last one served.
  // A header stays at the head of its FIFO until it is granted, so the pick is made a
  // cycle early from the requests less the one being popped, and kept in a register.
  // The order changes at the decide stage, two cycles before the next pick, so the
  // early pick already sees it.
  always_comb begin
    logic later_seen;
    logic waiting_seen;

    hdr_waiting = hdr_req & ~hdr_grant;
    hdr_later = hdr_waiting & hdr_after;
    later_seen = 1'b0;
    waiting_seen = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (hdr_later != '0) begin
        hdr_next[k] = hdr_later[k] & ~later_seen;
      end else begin
        hdr_next[k] = hdr_waiting[k] & ~waiting_seen;
      end
      later_seen = later_seen | hdr_later[k];
      waiting_seen = waiting_seen | hdr_waiting[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_choice <= '0;
    end else begin
      hdr_choice <= hdr_next;
    end
  end

  always_comb begin
    hdr_any = |hdr_choice;
    hdr_pick = '0;
    hdr_pick_word = '0;
    for (int k = 0; k < 8; k++) begin
      hdr_pick = hdr_pick | ({3{hdr_choice[k]}} & 3'(k));
      hdr_pick_word = hdr_pick_word | ({28{hdr_choice[k]}} & hdr_info[k]);
    end
  end

  // Compare stage results
  logic [SLOTS-1:0] c_match;
  logic [SLOTS-1:0] c_newer;            // the header's segment is younger than the slot's
  logic             c_in_window;
  logic             c_reserved;
  logic [3:0]       c_free_count;
  logic [SLOTS-1:0] c_free_first;
  logic [2:0]       c_strip;
  logic [5:0]       c_along;
  logic             c_last;

  logic [3:0]       free_count;
  logic [SLOTS-1:0] free_first;
  logic [SLOTS-1:0] match_now;
  logic [SLOTS-1:0] newer_now;

  always_comb begin
    free_count = '0;
    free_first = '0;
    for (int s = 0; s < SLOTS; s++) begin
      free_count = free_count + {3'd0, ~valid[s]};
      if (~valid[s] & (free_first == '0)) begin
        free_first[s] = 1'b1;
      end
      match_now[s] = valid[s] & (tag[s] == h_tag) & (seq[s] == h_seq);
      if ((tag[s] == h_tag)) begin
        newer_now[s] = h_seq > seq[s];
      end else begin
        newer_now[s] = h_tag == oldest_tag ? 1'b0 : 1'b1;
      end
    end
  end

  // Decide stage
  logic             d_hit;
  logic             d_allocate;
  logic [SLOTS-1:0] d_slot;
  logic [3:0]       d_slot_index;

  always_comb begin
    d_hit = |c_match;
    d_allocate = ~d_hit & c_in_window & (c_free_first != '0) & ((c_free_count > 4'(RESERVE)) | c_reserved);
    d_slot = d_hit ? c_match : c_free_first;
    d_slot_index = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (d_slot[s]) begin
        d_slot_index = 4'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_stage <= '0;
      hdr_link <= '0;
      hdr_after <= '0;
      hdr_grant <= '0;
      hdr_slot <= '0;
    end else begin
      hdr_grant <= '0;
      case (hdr_stage)
        3'd0: begin
          if (hdr_any) begin
            hdr_stage <= 3'd1;
            hdr_link <= hdr_pick;
          end
        end
        3'd1: begin
          hdr_stage <= 3'd2;
        end
        3'd2: begin
          hdr_stage <= 3'd3;
        end
        3'd3: begin
          hdr_stage <= 3'd4;
          for (int k = 0; k < 8; k++) begin
            hdr_after[k] <= 3'(k) > hdr_link;
          end
          if (d_hit | d_allocate) begin
            hdr_grant[hdr_link] <= 1'b1;
            for (int k = 0; k < 8; k++) begin
              if (hdr_link == 3'(k)) begin
                hdr_slot[k] <= d_slot_index;
              end
            end
          end
        end
        default: begin
          hdr_stage <= 3'd0;
        end
      endcase
    end
  end

  // The links sit at two edges and the scheduler in the middle, so the picked word
  // crosses in a register of its own before the fetch stage takes it. The header waits
  // at its FIFO head until it is granted, so that word is still the picked one.
  always_ff @(posedge clk) begin
    hdr_pick_q <= hdr_pick_word;
  end

  always_ff @(posedge clk) begin
    if (hdr_stage == 3'd1) begin
      hdr_word <= hdr_pick_q;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_stage == 3'd2) begin
      c_match <= match_now;
      c_newer <= newer_now;
      c_in_window <= h_tag ? {1'b0, h_seq} < window_bound[1] : {1'b0, h_seq} < window_bound[0];
      c_reserved <= (h_tag == oldest_tag) & ({1'b0, h_seq} < reserve_bound[oldest_tag]);
      c_free_count <= free_count;
      c_free_first <= free_first;
      if (h_orient) begin
        c_strip <= tile_cols_m1 + h_bd;
        c_along <= h_ctu_x;
        c_last <= {1'b0, h_ctu_x} == pic_width - 7'd1;
      end else begin
        c_strip <= h_bd;
        c_along <= h_ctu_y;
        c_last <= {1'b0, h_ctu_y} == pic_height - 7'd1;
      end
    end
  end

  // ISSUE
  // The request vector holds every ready slot; the pick takes the oldest of them.
  logic [SLOTS-1:0]      request;
  logic [SLOTS-1:0]      pick;
  logic [STRIPS-1:0]     progress_tag;
  logic [STRIPS-1:0][5:0] progress_along;
  logic [SLOTS-1:0]      stream_slot;      // one-hot
  logic                  stream_tag;
  logic [9:0]            stream_seq;
  logic [2:0]            stream_strip;
  logic                  stream_last;
  logic                  issue_take;

  assign issue_take = issue_valid & issue_ready;

  // A slot's predecessor on its strip has streamed when the strip's progress names it.
  logic [SLOTS-1:0] strip_turn;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      strip_turn[s] = 1'b0;
      for (int k = 0; k < STRIPS; k++) begin
        if ((strip[s] == 3'(k)) & (progress_tag[k] == tag[s]) & (progress_along[k] == along[s])) begin
          strip_turn[s] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        request[s] <= valid[s] & ~issued[s] & (&(done[s] | side_done[2 * s +: 2])) & run & coef_loaded[tag[s]] & strip_turn[s];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pick[i] = request[i] & ~issued[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j != i) begin
          pick[i] = pick[i] & (~request[j] | issued[j] | is_older(older, i, j));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_slot <= '0;
      issue_strip <= '0;
      issue_orient <= 1'b0;
      issue_tag <= 1'b0;
      issue_seq <= '0;
      issue_ctu_x <= '0;
      issue_ctu_y <= '0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= (|pick) & ~issue_take;
      for (int s = 0; s < SLOTS; s++) begin
        if (pick[s]) begin
          issue_slot <= 4'(s);
          issue_strip <= strip[s];
          issue_orient <= orient[s];
          issue_tag <= tag[s];
          issue_seq <= seq[s];
          issue_ctu_x <= ctu_x[s];
          issue_ctu_y <= ctu_y[s];
          issue_first <= first[s];
          issue_last <= last[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      stream_tag <= issue_tag;
      stream_seq <= issue_seq;
      stream_strip <= issue_strip;
      stream_last <= issue_last;
    end
  end

  // SLOT UPDATES
  logic [SLOTS-1:0] allocate_now;
  logic [SLOTS-1:0] arrive_now;
  logic [SLOTS-1:0] release_now;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      allocate_now[s] = (hdr_stage == 3'd3) & d_allocate & d_slot[s];
      arrive_now[s] = (hdr_stage == 3'd3) & (d_hit | d_allocate) & d_slot[s];
      release_now[s] = release_slot & stream_slot[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      issued <= '0;
      done <= '0;
      contributors <= '0;
      stream_slot <= '0;
    end else begin
      if (issue_take) begin
        for (int s = 0; s < SLOTS; s++) begin
          stream_slot[s] <= issue_slot == 4'(s);
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (release_now[s]) begin
          valid[s] <= 1'b0;
          issued[s] <= 1'b0;
          done[s] <= '0;
          contributors[s] <= '0;
        end else begin
          if (allocate_now[s]) begin
            valid[s] <= 1'b1;
          end
          if (issue_take & (issue_slot == 4'(s))) begin
            issued[s] <= 1'b1;
          end
          if (arrive_now[s]) begin
            contributors[s][hdr_link] <= 1'b1;
          end
          done[s] <= done[s] | side_done[2 * s +: 2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (allocate_now[s]) begin
        tag[s] <= h_tag;
        seq[s] <= h_seq;
        orient[s] <= h_orient;
        strip[s] <= c_strip;
        along[s] <= c_along;
        first[s] <= c_along == 6'd0;
        last[s] <= c_last;
        ctu_x[s] <= h_ctu_x;
        ctu_y[s] <= h_ctu_y;
      end
    end
  end

  // A new segment is younger than the slots of its picture with a lower seq and than
  // every slot of the older picture.
  always_ff @(posedge clk) begin
    if (rst) begin
      older <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = i + 1; j < SLOTS; j++) begin
          if (allocate_now[i]) begin
            older[i][j] <= ~c_newer[j];
          end else if (allocate_now[j]) begin
            older[i][j] <= c_newer[i];
          end
        end
      end
    end
  end

  // STRIP PROGRESS
  // A strip belongs to one picture until its last segment has streamed. A strip that the
  // tiles leave unused moves on at each picture end instead, so that it stays at the next
  // picture's tag when software changes the tiles between pictures.
  logic [STRIPS-1:0] strip_release;
  logic [STRIPS-1:0] strip_unused;

  always_comb begin
    for (int k = 0; k < STRIPS; k++) begin
      strip_release[k] = release_slot & (stream_strip == 3'(k));
      strip_unused[k] = 4'(k) >= {1'b0, tile_cols_m1} + {1'b0, tile_rows_m1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      progress_tag <= '0;
      progress_along <= '0;
    end else begin
      for (int k = 0; k < STRIPS; k++) begin
        if (strip_release[k]) begin
          if (stream_last) begin
            progress_tag[k] <= ~progress_tag[k];
            progress_along[k] <= '0;
          end else begin
            progress_along[k] <= progress_along[k] + 6'd1;
          end
        end else if (pic_end & strip_unused[k]) begin
          progress_tag[k] <= ~progress_tag[k];
        end
      end
    end
  end

  // RELEASED SEGMENTS
  // The release is marked a cycle late, against the P of that cycle.
  logic                   marked;
  logic                   marked_tag;
  logic [9:0]             marked_seq;
  logic [9:0]             marked_offset;
  logic [1:0][WINDOW-1:0] window_marked;

  always_ff @(posedge clk) begin
    if (rst) begin
      marked <= 1'b0;
    end else begin
      marked <= release_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (release_slot) begin
      marked_tag <= stream_tag;
      marked_seq <= stream_seq;
    end
  end

  assign marked_offset = marked_seq - lowest[marked_tag];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      window_marked[t] = window[t];
      if (marked & (marked_tag == 1'(t))) begin
        window_marked[t][marked_offset[WINDOW_BITS-1:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lowest <= '0;
      reserve_bound <= {2{11'(RESERVE)}};
      window_bound <= {2{11'(WINDOW)}};
      window <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (pic_end & (pic_end_tag == 1'(t))) begin
          lowest[t] <= '0;
          reserve_bound[t] <= 11'(RESERVE);
          window_bound[t] <= 11'(WINDOW);
          window[t] <= '0;
        end else if (window_marked[t][0]) begin
          lowest[t] <= lowest[t] + 10'd1;
          reserve_bound[t] <= reserve_bound[t] + 11'd1;
          window_bound[t] <= window_bound[t] + 11'd1;
          window[t] <= window_marked[t] >> 1;
        end else begin
          window[t] <= window_marked[t];
        end
      end
    end
  end

  // PICTURE END
  // A picture ends when the lanes have finished all its segments; its copy is then freed
  // and the other picture becomes the oldest.
  always_ff @(posedge clk) begin
    if (rst) begin
      left_lanes <= '0;
      oldest_tag <= 1'b0;
      pic_end <= 1'b0;
      pic_end_tag <= 1'b0;
    end else begin
      pic_end <= 1'b0;
      if (seg_done) begin
        if (left_lanes[seg_done_tag] == picture_segments) begin
          left_lanes[seg_done_tag] <= '0;
          pic_end <= 1'b1;
          pic_end_tag <= seg_done_tag;
          oldest_tag <= ~seg_done_tag;
        end else begin
          left_lanes[seg_done_tag] <= left_lanes[seg_done_tag] + 10'd1;
        end
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      status_busy <= 1'b0;
      status_slots <= '0;
    end else begin
      status_busy <= (|valid) | stream_busy | back_busy | egress_busy;
      status_slots <= 4'(SLOTS) - free_count;
    end
  end

endmodule
