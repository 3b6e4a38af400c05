// Register slice with a skid entry for one AXI channel.
module ilf_axi_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_room,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;

  // The sender pushes only while in_room is high, and a push never meets a full skid entry.
  assign in_room  = ~skid_valid;
  assign out_free = ~out_valid | out_ready;

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    if (out_free & skid_valid) begin
      out_data <= skid_data;
    end else if (out_free & in_valid) begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~out_free & in_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
