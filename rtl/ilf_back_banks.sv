// SAO-output banks: two sets of four block-column macros with their write queues.
module ilf_back_banks (
  input  logic         clk,
  input  logic         clk_mem,
  input  logic         rst,
  input  logic         test_en,

  // SAO ROWS
  input  logic         seg_start,      // SAO starts a segment in wr_set
  input  logic         wr_set,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [8:0]   wr_along,
  input  logic [219:0] wr_row,
  input  logic         wr_last,

  // PROGRESS
  output logic [35:0]  written_along,  // per bank of the SAO set, 9 bits each
  output logic [1:0]   set_complete,
  output logic [3:0]   write_waiting,  // a queued row waits for its macro

  // READS
  input  logic [3:0]   rd_valid,
  input  logic [3:0]   rd_set,
  input  logic [31:0]  rd_addr,
  output logic [399:0] rd_data
);

  logic [8:0]  queue_along [4];
  logic [99:0] queue_data  [4];
  logic [3:0]  queue_last;
  logic [3:0]  queue_full;
  logic [3:0]  queue_pop;
  logic [3:0]  last_written;
  logic [3:0]  read_set_seen;
  logic        sao_set;

  // A full queue counts as free only when its macro sees no read at all this cycle, which leaves the
  // set compare of the read conflict out of the ready path into SAO and the row stream.
  assign wr_ready = &(~queue_full | ~rd_valid);
  // WRITE PRIORITY
  // A row that has lost its macro to a read once asks the column to hold its next read.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_waiting <= 4'd0;
    end else begin
      write_waiting <= queue_full & ~queue_pop;
    end
  end

  // WRITE QUEUES
  for (genvar j = 0; j < 4; j++) begin : g_queue
    logic push;
    logic conflict;

    assign push     = wr_valid && wr_ready;
    // A read of the same macro in this cycle wins; the queue writes in a later cycle.
    assign conflict = rd_valid[j] && (rd_set[j] == sao_set);
    assign queue_pop[j] = queue_full[j] && !conflict;

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_full[j] <= 1'b0;
      end else if (push) begin
        queue_full[j] <= 1'b1;
      end else if (queue_pop[j]) begin
        queue_full[j] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        queue_along[j] <= wr_along;
        queue_data[j]  <= wr_row[40*j +: 100];
        queue_last[j]  <= wr_last;
      end
    end

    // PROGRESS
    always_ff @(posedge clk) begin
      if (rst) begin
        written_along[9*j +: 9] <= 9'h100;
        last_written[j]         <= 1'b0;
      end else if (seg_start) begin
        written_along[9*j +: 9] <= 9'h100;
        last_written[j]         <= 1'b0;
      end else if (queue_pop[j]) begin
        written_along[9*j +: 9] <= queue_along[j];
        if (queue_last[j]) begin
          last_written[j] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sao_set      <= 1'b0;
      set_complete <= 2'b00;
    end else begin
      if (seg_start) begin
        sao_set               <= wr_set;
        set_complete[wr_set]  <= 1'b0;
      end else if (last_written == 4'b1111) begin
        set_complete[sao_set] <= 1'b1;
      end
    end
  end

  // MACROS
  logic [99:0] bank_word [2][4];

  for (genvar q = 0; q < 2; q++) begin : g_set
    for (genvar j = 0; j < 4; j++) begin : g_bank
      logic        read;
      logic        write;
      logic [7:0]  address;
      logic [7:0]  write_address;
      logic [127:0] read_word;

      assign read          = rd_valid[j] && (rd_set[j] == q);
      assign write         = queue_pop[j] && (sao_set == q);
      assign write_address = queue_along[j][7:0] + 8'd8;
      assign address       = read ? rd_addr[8*j +: 8] : write_address;

      ilf_sram_256x128 u_bank (
        .clk     (clk_mem),
        .test_en (test_en),
        .ce      (read || write),
        .we      (!read),
        .addr    (address),
        .wdata   ({28'd0, queue_data[j]}),
        .rdata   (read_word)
      );

      assign bank_word[q][j] = read_word[99:0];
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    read_set_seen <= rd_set;
  end

  for (genvar j = 0; j < 4; j++) begin : g_read
    assign rd_data[100*j +: 100] = read_set_seen[j] ? bank_word[1][j] : bank_word[0][j];
  end

endmodule
