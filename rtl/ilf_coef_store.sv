// Coefficient store: two copies of the APS filter words, the fixed filter table and the transpose.
module ilf_coef_store (
  input  logic         clk,
  input  logic         clk_mem,
  input  logic         rst,
  input  logic         test_en,

  // WRITES
  input  logic         coef_wr_valid,
  input  logic         coef_wr_copy,
  input  logic [7:0]   coef_wr_addr,
  input  logic [127:0] coef_wr_data,

  // LUMA FILTER READ, from the requester's flops
  input  logic         luma_read,
  input  logic         luma_copy,
  input  logic [7:0]   luma_address,     // first word of the APS, the class is added here
  input  logic         luma_fixed,
  input  logic [3:0]   fixed_set,
  input  logic [4:0]   fixed_class,
  input  logic [1:0]   luma_transpose,
  output logic [95:0]  luma_coeff,
  output logic [23:0]  luma_clip,

  // CHROMA AND CCALF WORD READ, only in cycles without a luma read
  input  logic         chroma_read,
  input  logic         chroma_copy,
  input  logic [7:0]   chroma_address,
  input  logic [2:0]   chroma_frame,    // cross word, then half and transpose or cross filter
  output logic [59:0]  chroma_word      // three cycles after the read
);

  // WRITE REGISTER
  // Writes come without a handshake, so they are taken on the free-running clock.
  logic         write_valid;
  logic         write_copy;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  always_ff @(posedge clk_mem) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= coef_wr_valid;
    end
  end

  always_ff @(posedge clk_mem) begin
    if (coef_wr_valid) begin
      write_copy    <= coef_wr_copy;
      write_address <= coef_wr_addr;
      write_data    <= coef_wr_data;
    end
  end

  // READ REQUEST
  // The request is registered once more beside the macros, because its address, copy and the luma
  // priority select arrive from the lanes on the far side of the block. The word therefore comes
  // back one cycle later than the read input. The class of a luma read is added to its APS base
  // after these flops, and each copy has its own address flops, because the two macros are placed
  // apart.
  logic         request_valid;
  logic         request_luma;
  logic         request_copy;
  logic         request_fixed;
  logic [3:0]   request_set;
  logic [4:0]   request_class;
  logic [1:0]   request_transpose;
  logic [2:0]   request_frame;
  logic [127:0] copy_word [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_luma  <= 1'b0;
    end else begin
      request_valid <= luma_read || chroma_read;
      request_luma  <= luma_read;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_read || chroma_read) begin
      request_copy <= luma_read ? luma_copy : chroma_copy;
    end
    if (luma_read) begin
      request_fixed     <= luma_fixed;
      request_set       <= fixed_set;
      request_class     <= fixed_class;
      request_transpose <= luma_transpose;
    end
    if (chroma_read) begin
      request_frame <= chroma_frame;
    end
  end

  // MACROS
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic       write;
    logic       read;
    logic       copy_luma;
    logic [7:0] copy_address;
    logic [4:0] copy_class;
    logic [7:0] read_address;

    always_ff @(posedge clk) begin
      copy_luma <= luma_read;
      if (luma_read || chroma_read) begin
        copy_address <= luma_read ? luma_address : chroma_address;
      end
      if (luma_read) begin
        copy_class <= fixed_class;
      end
    end

    assign read_address = copy_luma ? copy_address + {3'd0, copy_class} : copy_address;
    assign write        = write_valid && (write_copy == copy);
    assign read         = request_valid && (request_copy == copy);

    ilf_sram_256x128 u_copy (
      .clk     (clk_mem),
      .test_en (test_en),
      .ce      (write || read),
      .we      (write),
      .addr    (write ? write_address : read_address),
      .wdata   (write_data),
      .rdata   (copy_word[copy])
    );
  end

  // FIXED FILTER TABLE
  logic [95:0] fixed_value;
  logic [95:0] fixed_word;

  ilf_alf_fixed u_fixed (
    .set_idx   (request_set),
    .class_idx (request_class),
    .coeff     (fixed_value)
  );

  always_ff @(posedge clk) begin
    if (request_luma) begin
      fixed_word <= fixed_value;
    end
  end

  // READ SELECT AND TRANSPOSE
  logic       selected_copy;
  logic       selected_fixed;
  logic [1:0] selected_transpose;
  logic [2:0] selected_frame;

  always_ff @(posedge clk) begin
    if (request_valid) begin
      selected_copy <= request_copy;
    end
    if (request_luma) begin
      selected_fixed     <= request_fixed;
      selected_transpose <= request_transpose;
    end
    if (request_valid && !request_luma) begin
      selected_frame <= request_frame;
    end
  end

  logic [127:0] read_word;
  logic [95:0]  source_coeff;
  logic [23:0]  source_clip;

  assign read_word    = selected_copy ? copy_word[1] : copy_word[0];

  // CHROMA WORD REGISTER
  // The chroma lanes sit far from the macros, so their word is registered here first. The half and
  // transpose of a filter word, or the cross filter of a CCALF word, are selected before this
  // register, so that the wide capture registers in the chroma path see only the word.
  // A horizontal segment's frame is transposed: coefficients 0 and 4, 2 and 5 trade taps.
  logic        chroma_returned;
  logic [59:0] chroma_half;

  function automatic logic [59:0] transposed(input logic [59:0] half);
    logic [59:0] result;
    result        = half;
    result[7:0]   = half[39:32];
    result[39:32] = half[7:0];
    result[23:16] = half[47:40];
    result[47:40] = half[23:16];
    result[49:48] = half[57:56];
    result[57:56] = half[49:48];
    result[53:52] = half[59:58];
    result[59:58] = half[53:52];
    return result;
  endfunction

  assign chroma_half = selected_frame[1] ? read_word[123:64] : read_word[59:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_returned <= 1'b0;
    end else begin
      chroma_returned <= request_valid && !request_luma;
    end
  end

  always_ff @(posedge clk) begin
    if (chroma_returned) begin
      if (selected_frame[2]) begin
        chroma_word <= 60'(read_word[28*selected_frame[1:0] +: 28]);
      end else if (selected_frame[0]) begin
        chroma_word <= transposed(chroma_half);
      end else begin
        chroma_word <= chroma_half;
      end
    end
  end
  assign source_coeff = selected_fixed ? fixed_word : read_word[95:0];
  assign source_clip  = selected_fixed ? 24'd0 : read_word[119:96];

  localparam int ORDER [4][12] = '{
    '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11},
    '{9, 4, 10, 8, 1, 5, 11, 7, 3, 0, 2, 6},
    '{0, 3, 2, 1, 8, 7, 6, 5, 4, 9, 10, 11},
    '{9, 8, 10, 4, 3, 7, 11, 5, 1, 0, 2, 6}
  };

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      luma_coeff[8*k +: 8] = source_coeff[8*ORDER[0][k] +: 8];
      luma_clip[2*k +: 2]  = source_clip[2*ORDER[0][k] +: 2];
      case (selected_transpose)
        2'd1: begin
          luma_coeff[8*k +: 8] = source_coeff[8*ORDER[1][k] +: 8];
          luma_clip[2*k +: 2]  = source_clip[2*ORDER[1][k] +: 2];
        end
        2'd2: begin
          luma_coeff[8*k +: 8] = source_coeff[8*ORDER[2][k] +: 8];
          luma_clip[2*k +: 2]  = source_clip[2*ORDER[2][k] +: 2];
        end
        2'd3: begin
          luma_coeff[8*k +: 8] = source_coeff[8*ORDER[3][k] +: 8];
          luma_clip[2*k +: 2]  = source_clip[2*ORDER[3][k] +: 2];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
