// Register port, clk_reg registers and the register end of the handshake into clk_core.
module ilf_reg_block (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_in_reset,   // core domain reset, synchronized into clk_reg

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // HANDSHAKE
  output logic         req_toggle,
  output logic         hold_we,
  output logic [15:2]  hold_addr,
  output logic [31:0]  hold_wdata,
  input  logic         ack_toggle,
  input  logic [31:0]  ack_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h1F5A_0001;

  // PORT REGISTERS
  logic        req_pin;
  logic        ack_pin;                 // reg_ack as seen on the same edge as req_pin
  logic        we_pin;
  logic [15:2] addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_pin <= 1'b0;
      ack_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
      ack_pin <= reg_ack;
    end
  end

  always_ff @(posedge clk) begin
    we_pin    <= reg_we;
    addr_pin  <= reg_addr[15:2];
    wdata_pin <= reg_wdata;
  end

  // ACCESS START
  // A request sampled together with a high reg_ack is the one just acknowledged, so
  // busy holds until that sample has been seen. An acknowledge that meets the core reset
  // flag is dropped and the access runs again after the reset.
  logic busy;
  logic waiting;
  logic local_access;
  logic start;
  logic start_local;
  logic start_core;
  logic ack_sync;
  logic ack_last;
  logic ack_edge;
  logic core_done;
  logic core_drop;

  assign local_access = addr_pin[15:8] == 8'd0;
  assign start        = req_pin & ~ack_pin & ~busy;
  assign start_local  = start & local_access;
  assign start_core   = start & ~local_access & ~core_in_reset & ~rst;
  assign ack_edge     = ack_sync ^ ack_last;
  assign core_done    = waiting & ack_edge & ~core_in_reset;
  assign core_drop    = waiting & core_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (start_local | start_core) begin
        busy <= 1'b1;
      end else if (ack_pin | core_drop) begin
        busy <= 1'b0;
      end
      if (start_core) begin
        waiting <= 1'b1;
      end else if (core_done | core_drop) begin
        waiting <= 1'b0;
      end
    end
  end

  // CLK_REG REGISTERS
  logic [31:0] scratch;
  logic [31:0] local_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
    end else if (start_local & we_pin & (addr_pin[7:2] == 6'd2)) begin
      scratch <= wdata_pin;
    end
  end

  always_comb begin
    case (addr_pin[7:2])
      6'd0:    local_rdata = ID_VALUE;
      6'd1:    local_rdata = {31'd0, core_in_reset};
      6'd2:    local_rdata = scratch;
      default: local_rdata = '0;
    endcase
  end

  // HANDSHAKE TO CLK_CORE
  // The toggle is cleared one edge after the reset, so the core end has already seen
  // the reset through its own synchronizer when the toggle moves.
  logic rst_seen;

  always_ff @(posedge clk) begin
    rst_seen <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_seen | core_in_reset) begin
      req_toggle <= 1'b0;
    end else if (start_core) begin
      req_toggle <= ~req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (start_core) begin
      hold_we    <= we_pin;
      hold_addr  <= addr_pin;
      hold_wdata <= wdata_pin;
    end
  end

  ilf_sync u_ack_sync (
    .clk (clk),
    .rst (rst | core_in_reset),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (rst | core_in_reset) begin
      ack_last <= 1'b0;
    end else begin
      ack_last <= ack_sync;
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= start_local | core_done;
      if (start_local & ~we_pin) begin
        reg_rdata <= local_rdata;
      end else if (core_done & ~hold_we) begin
        reg_rdata <= ack_rdata;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

endmodule
