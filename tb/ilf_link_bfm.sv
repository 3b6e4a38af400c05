// Core model of one export link: spends credits, sends its words in order with its own pacing.
`timescale 1ns/1ps

module ilf_link_bfm (
  input  logic         clk,
  input  logic         port_rst_n,        // export port reset
  input  logic [63:0]  seed,
  input  logic         credit,
  output logic         valid,
  output logic [127:0] data,
  output int unsigned  index,             // next word to send
  input  logic [127:0] word,              // the word at index
  input  int unsigned  count,
  input  logic         hold,
  input  logic         force_send,        // present junk without credits (a disabled link ignores it)
  input  logic         overdraw,          // present the next word once more, without a credit
  input  int unsigned  gap_percent,
  input  int unsigned  credit_limit,
  output int unsigned  credits,
  output logic         junk,              // the word on the port was sent without a credit
  output int unsigned  errors
);

  logic [63:0] random_state = 64'h1;
  logic        seeded = 1'b0;
  logic        overdrawn = 1'b0;

  initial begin
    valid = 1'b0;
    junk = 1'b0;
    data = '0;
    index = 0;
    credits = 0;
    errors = 0;
  end

  function automatic logic [31:0] next_random();
    logic [63:0] state;
    state = random_state;
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state = state;
    return state[63:32] ^ state[31:0];
  endfunction

  // CREDIT COUNT AND WORD POINTER
  always @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      credits <= 0;
      index <= 0;
      if (!seeded) begin
        random_state <= seed | 64'h1;
        seeded <= 1'b1;
      end
    end else begin
      if (credits + credit - (valid && !junk) > credit_limit) begin
        errors <= errors + 1;
        if (errors < 4) begin
          $display("ERROR %0t link credits: %0d held after this edge, granted count %0d (%m)",
                   $time, credits + credit - (valid && !junk), credit_limit);
        end
      end
      credits <= credits + credit - (valid && !junk);
      if (valid && !junk) index <= index + 1;
    end
  end

  // WORD DRIVE
  // Inputs change on the falling edge so that no gated clock inside the stitcher can race them. A word
  // sent beyond the credits counts as junk, because the stitcher drops it.
  always @(negedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      valid <= 1'b0;
      data <= '0;
      junk <= 1'b0;
      overdrawn <= 1'b0;
    end else if (overdraw && !overdrawn && index < count) begin
      valid <= 1'b1;
      data <= word;
      junk <= 1'b1;
      overdrawn <= 1'b1;
    end else if (force_send) begin
      valid <= 1'b1;
      data <= {next_random(), next_random(), next_random(), next_random()};
      junk <= 1'b1;
    end else if (credits > 0 && index < count && !hold && next_random() % 100 >= gap_percent) begin
      valid <= 1'b1;
      data <= word;
      junk <= 1'b0;
    end else begin
      valid <= 1'b0;
      data <= {next_random(), next_random(), next_random(), next_random()};
      junk <= 1'b0;
    end
    if (port_rst_n && !overdraw) overdrawn <= 1'b0;
  end

endmodule
