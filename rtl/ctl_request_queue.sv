// ============================================================================
// ctl_request_queue.sv : node requests in issue order to the west port
// ============================================================================
module ctl_request_queue (
  input  logic        clk,
  input  logic        rst,

  // request register of the scheduler, first in a shared cycle
  input  logic        decision_valid,
  input  logic [2:0]  decision_slot,
  input  logic [31:0] decision_pointer,

  // root request of a loaded packet
  input  logic        root_valid,
  input  logic [2:0]  root_slot,
  input  logic [31:0] root_pointer,
  output logic        root_taken,

  // west port
  output logic        nreq_valid,
  output logic [31:0] nreq_addr,
  output logic [2:0]  nreq_slot,
  input  logic        nreq_ready,

  // transfer at the port, one cycle later
  output logic        sent_valid,
  output logic [2:0]  sent_slot
);

  // A slot's next request is formed only after the response to its last
  // one is accepted, and that response follows the last one's transfer, so
  // eight entries never fill.
  logic [7:0][34:0] storage;
  logic [2:0]       write_index;
  logic [2:0]       read_index;
  logic [3:0]       occupancy;
  logic             empty;
  logic             incoming;
  logic [34:0]      entry;
  logic             head_valid;
  logic             head_ready;
  logic [34:0]      head;
  logic             bypass;
  logic             write;
  logic             take;
  logic             taken;

  assign incoming   = decision_valid | root_valid;
  assign root_taken = root_valid & ~decision_valid;
  assign entry      = decision_valid ? {decision_slot, decision_pointer} : {root_slot, root_pointer};
  assign empty      = (occupancy == 4'd0);

  // An empty queue passes the incoming request straight to the port stage.
  assign head_valid = ~empty | incoming;
  assign head       = empty ? entry : storage[read_index];
  assign bypass     = head_ready & empty & incoming;
  assign write      = incoming & ~bypass;
  assign take       = head_ready & ~empty;

  // free entry written on every request
  always_ff @(posedge clk) begin
    if (incoming) begin
      storage[write_index] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 3'd0;
      read_index  <= 3'd0;
      occupancy   <= 4'd0;
    end else begin
      if (write) begin
        write_index <= write_index + 3'd1;
      end
      if (take) begin
        read_index <= read_index + 3'd1;
      end
      if (write & ~take) begin
        occupancy <= occupancy + 4'd1;
      end else if (~write & take) begin
        occupancy <= occupancy - 4'd1;
      end
    end
  end

  // west port stage
  ctl_output_stage #(
    .WIDTH (35)
  ) u_port (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (head_valid),
    .in_data   (head),
    .in_ready  (head_ready),
    .out_valid (nreq_valid),
    .out_data  ({nreq_slot, nreq_addr}),
    .out_ready (nreq_ready),
    .out_taken (taken)
  );

  // transfer register
  // A response can reach the west input register no earlier than the second
  // cycle after its request's transfer, so the packet table sees the
  // transfer one cycle late, which keeps nreq_ready off its flags.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= taken;
    end
  end

  always_ff @(posedge clk) begin
    sent_slot <= nreq_slot;
  end

endmodule
