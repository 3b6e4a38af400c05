// Reset synchronizer with asynchronous assertion and two-flop release.
module ilf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic reset_stage1;
  logic reset_stage2;

  // These two flops keep their asynchronous set, so they stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= 1'b1;
    end else begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= reset_stage1;
    end
  end

  // Scan bypass
  assign rst_out = reset_stage2 & ~test_mode;

endmodule
