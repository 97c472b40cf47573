// ============================================================================
// ctl_reg_port.sv : register port, reg_clk half
// ============================================================================
module ctl_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        clk_rst_n,
  input  logic        clk_rst,

  // south register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // towards the clk half
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        interrupted,
  input  logic [31:0] acknowledge_data
);

  logic req_in;
  logic ack_sync;
  logic interrupted_sync;
  logic clk_reset_now;
  logic ack_rise;
  logic ack_next;

  sync_2ff u_sync_ack (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (ack_sync)
  );

  sync_2ff u_sync_interrupted (
    .clk (reg_clk),
    .d   (interrupted),
    .q   (interrupted_sync)
  );

  // port registers
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  // The fields are taken with the edge that first samples reg_req and then
  // held, because a requester in reset can change them before reg_rst acts.
  always_ff @(posedge reg_clk) begin
    if (~req_in & ~request) begin
      request_write   <= reg_we;
      request_address <= reg_addr;
      request_data    <= reg_wdata;
    end
  end

  // clk reset during an access
  // reg_ack samples the rst_n pin, the clk reset and the clk half's flag
  // without a synchronizer. Between them they cover every legal rst_n pulse,
  // so reg_ack rises only if no clk reset has met the access. An access met
  // by one waits for the synchronized flag, is dropped and is requested again.
  assign clk_reset_now = ~clk_rst_n | clk_rst | interrupted;

  // A new request waits until the clk half has dropped its acknowledge and
  // its flag, which can still be high for a few cycles after a reset.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
    end else if (request) begin
      request <= req_in & ~(interrupted_sync & ~reg_ack);
    end else begin
      request <= req_in & ~ack_sync & ~interrupted_sync;
    end
  end

  // acknowledge and read data
  assign ack_rise = request & ack_sync & ~reg_ack & ~interrupted_sync;
  assign ack_next = (ack_rise & ~clk_reset_now) | (reg_ack & ack_sync);

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ack_rise) begin
      reg_rdata <= acknowledge_data;
    end
  end

endmodule
