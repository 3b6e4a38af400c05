// Wrapper for the 256 by 64 single-port SRAM macro and its clock gate.
module ilf_sram_256x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // The gate passes an edge only in cycles with ce set, and the macro's own enable is tied high.
  ilf_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (1'b1)
  );

endmodule
