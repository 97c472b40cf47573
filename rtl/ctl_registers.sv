// ============================================================================
// ctl_registers.sv : control and status registers, clk half
// ============================================================================
module ctl_registers #(
  parameter int PACKETS = 8
) (
  input  logic               clk,
  input  logic               rst,

  // from the reg_clk half
  input  logic               request,
  input  logic               request_write,
  input  logic [15:0]        request_address,
  input  logic [31:0]        request_data,
  output logic               acknowledge,
  output logic               interrupted,
  output logic [31:0]        acknowledge_data,

  // events
  input  logic               overflow_event,
  input  logic               update_drop_event,
  input  logic               node_drop_event,
  input  logic               packet_event,
  input  logic               node_event,
  input  logic [PACKETS-1:0] slot_busy,

  output logic [31:0]        root
);

  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_ROOT       = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h0008;
  localparam logic [15:0] ADDRESS_STICKY     = 16'h000C;
  localparam logic [15:0] ADDRESS_UPD_DROPS  = 16'h0010;
  localparam logic [15:0] ADDRESS_NODE_DROPS = 16'h0014;
  localparam logic [15:0] ADDRESS_PACKETS    = 16'h0018;
  localparam logic [15:0] ADDRESS_NODES      = 16'h001C;
  localparam logic [31:0] IDENTITY           = 32'h5254_5531;

  logic        request_sync;
  logic        request_seen;
  logic        start;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] read_value;
  logic        write_root;
  logic        write_sticky;
  logic        write_update_drops;
  logic        write_node_drops;
  logic        write_packets;
  logic        write_nodes;
  logic [2:0]  sticky;
  logic [15:0] update_drops;
  logic [15:0] node_drops;
  logic [31:0] packets;
  logic [31:0] nodes;

  // ==========================================================================
  // Handshake
  // ==========================================================================
  sync_2ff u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The request must be seen twice before the held address is captured, and
  // an access waits while clk is in reset.
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  // A request met by a clk reset is flagged and not performed until the port
  // has dropped it, so an access cut by a reset is performed once, after it.
  always_ff @(posedge clk) begin
    if (~request_sync) begin
      interrupted <= 1'b0;
    end else if (rst) begin
      interrupted <= 1'b1;
    end
  end

  assign start = request_sync & request_seen & ~acknowledge & ~access_valid & ~interrupted & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  // Acknowledge and read data ignore the clk reset and clear only while the
  // synchronized request is low, so a reset cannot cut a finished access.
  always_ff @(posedge clk) begin
    if (~request_sync) begin
      acknowledge      <= 1'b0;
      acknowledge_data <= 32'd0;
    end else if (access_valid & ~rst) begin
      acknowledge      <= 1'b1;
      acknowledge_data <= access_write ? 32'd0 : read_value;
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================
  always_comb begin
    case (access_address)
      ADDRESS_ID:         read_value = IDENTITY;
      ADDRESS_ROOT:       read_value = root;
      ADDRESS_STATUS:     read_value = {{(32 - PACKETS){1'b0}}, slot_busy};
      ADDRESS_STICKY:     read_value = {29'd0, sticky};
      ADDRESS_UPD_DROPS:  read_value = {16'd0, update_drops};
      ADDRESS_NODE_DROPS: read_value = {16'd0, node_drops};
      ADDRESS_PACKETS:    read_value = packets;
      ADDRESS_NODES:      read_value = nodes;
      default:            read_value = 32'd0;
    endcase
  end

  assign write_root         = access_valid & access_write & (access_address == ADDRESS_ROOT);
  assign write_sticky       = access_valid & access_write & (access_address == ADDRESS_STICKY);
  assign write_update_drops = access_valid & access_write & (access_address == ADDRESS_UPD_DROPS);
  assign write_node_drops   = access_valid & access_write & (access_address == ADDRESS_NODE_DROPS);
  assign write_packets      = access_valid & access_write & (access_address == ADDRESS_PACKETS);
  assign write_nodes        = access_valid & access_write & (access_address == ADDRESS_NODES);

  always_ff @(posedge clk) begin
    if (rst) begin
      root <= 32'd0;
    end else if (write_root) begin
      root <= access_data;
    end
  end

  // STICKY, an event in the cycle of a clearing write stays set
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= 3'd0;
    end else begin
      sticky <= (sticky & ~(write_sticky ? access_data[2:0] : 3'd0)) | {node_drop_event, update_drop_event, overflow_event};
    end
  end

  // counters, a write clears
  always_ff @(posedge clk) begin
    if (rst | write_update_drops) begin
      update_drops <= 16'd0;
    end else if (update_drop_event & (update_drops != 16'hFFFF)) begin
      update_drops <= update_drops + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | write_node_drops) begin
      node_drops <= 16'd0;
    end else if (node_drop_event & (node_drops != 16'hFFFF)) begin
      node_drops <= node_drops + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | write_packets) begin
      packets <= 32'd0;
    end else if (packet_event) begin
      packets <= packets + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | write_nodes) begin
      nodes <= 32'd0;
    end else if (node_event) begin
      nodes <= nodes + 32'd1;
    end
  end

endmodule
