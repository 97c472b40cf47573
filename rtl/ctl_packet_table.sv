// ============================================================================
// ctl_packet_table.sv : per-slot packet state and stack top
// ============================================================================
module ctl_packet_table #(
  parameter int PACKETS = 8
) (
  input  logic                     clk,
  input  logic                     rst,

  // ray loader
  input  logic                     load_start_valid,
  input  logic                     load_done_valid,
  input  logic [2:0]               load_slot,
  input  logic                     root_issue_valid,
  input  logic [2:0]               root_slot,

  // node input
  input  logic                     accept_valid,
  input  logic [2:0]               accept_slot,

  // scheduler decision, cycle 16
  input  logic [2:0]               decide_slot,
  input  logic                     decide_last,
  input  logic                     leaf_list_valid,

  // scheduler request register, cycle 17
  input  logic                     decision_valid,
  input  logic [2:0]               decision_slot,
  input  logic                     decision_issue,
  input  logic [15:0]              decision_mask,
  input  logic [2:0]               decision_leaves,

  // request queue, transfer at the west port one cycle later
  input  logic                     sent_valid,
  input  logic [2:0]               sent_slot,

  // update router
  input  logic                     complete_valid,
  input  logic [2:0]               complete_slot,

  // stack controller
  input  logic                     depth_write_valid,
  input  logic [2:0]               depth_write_slot,
  input  logic [5:0]               depth_write_value,
  input  logic                     top_write_valid,
  input  logic [2:0]               top_write_slot,
  input  logic [47:0]              top_write_value,
  input  logic                     overflow_valid,
  input  logic [2:0]               overflow_slot,

  // result drain
  input  logic                     drain_done_valid,
  input  logic [2:0]               drain_done_slot,

  // state outputs
  output logic [PACKETS-1:0]       slot_free,
  output logic [PACKETS-1:0]       slot_traversing,
  output logic [PACKETS-1:0]       slot_draining,
  output logic [PACKETS-1:0]       slot_finished,
  output logic [PACKETS-1:0]       slot_pending,
  output logic [PACKETS-1:0]       slot_leaves_open,
  output logic [PACKETS-1:0]       slot_overflow,
  output logic [PACKETS-1:0][15:0] slot_mask,
  output logic [PACKETS-1:0][5:0]  slot_depth,
  output logic [PACKETS-1:0][47:0] slot_top
);

  localparam logic [1:0] FREE       = 2'd0;
  localparam logic [1:0] LOADING    = 2'd1;
  localparam logic [1:0] TRAVERSING = 2'd2;
  localparam logic [1:0] DRAINING   = 2'd3;

  logic [PACKETS-1:0][1:0]  state;
  logic [PACKETS-1:0]       exhausted;
  logic [PACKETS-1:0]       counting;
  logic [PACKETS-1:0][11:0] leaves;

  for (genvar s = 0; s < PACKETS; s++) begin : slots

    logic load_start;
    logic load_done;
    logic root_issue;
    logic sent;
    logic accept;
    logic decision;
    logic last;
    logic listed;
    logic complete;
    logic depth_write;
    logic top_write;
    logic overflow_set;
    logic drain_done;
    logic finished;
    logic [11:0] leaves_added;

    assign load_start   = load_start_valid & (load_slot == s);
    assign load_done    = load_done_valid & (load_slot == s);
    assign root_issue   = root_issue_valid & (root_slot == s);
    assign sent         = sent_valid & (sent_slot == s);
    assign accept       = accept_valid & (accept_slot == s);
    assign decision     = decision_valid & (decision_slot == s);
    assign last         = decide_last & (decide_slot == s);
    assign listed       = leaf_list_valid & (decide_slot == s);
    assign complete     = complete_valid & (complete_slot == s);
    assign depth_write  = depth_write_valid & (depth_write_slot == s);
    assign top_write    = top_write_valid & (top_write_slot == s);
    assign overflow_set = overflow_valid & (overflow_slot == s);
    assign drain_done   = drain_done_valid & (drain_done_slot == s);

    // no further node and every leaf completed
    // The end is known in the decision cycle, but the node's leaves are
    // counted one cycle later, so the counting flag holds the end off for
    // that cycle.
    assign finished = (state[s] == TRAVERSING) & exhausted[s] & ~counting[s] & (leaves[s] == 12'd0);

    assign leaves_added = decision ? {9'd0, decision_leaves} : 12'd0;

    // slot state
    always_ff @(posedge clk) begin
      if (rst) begin
        state[s] <= FREE;
      end else if (load_start) begin
        state[s] <= LOADING;
      end else if (load_done) begin
        state[s] <= TRAVERSING;
      end else if (finished) begin
        state[s] <= DRAINING;
      end else if (drain_done) begin
        state[s] <= FREE;
      end
    end

    // request and traversal flags
    // A request is outstanding from its transfer at the west port until its
    // response is accepted, so a response while it still waits is dropped.
    always_ff @(posedge clk) begin
      if (rst | load_start) begin
        slot_pending[s] <= 1'b0;
        exhausted[s]    <= 1'b0;
        slot_overflow[s] <= 1'b0;
      end else begin
        if (sent) begin
          slot_pending[s] <= 1'b1;
        end else if (accept) begin
          slot_pending[s] <= 1'b0;
        end
        if (last) begin
          exhausted[s] <= 1'b1;
        end
        if (overflow_set) begin
          slot_overflow[s] <= 1'b1;
        end
      end
    end

    // outstanding leaves
    always_ff @(posedge clk) begin
      if (rst) begin
        counting[s] <= 1'b0;
      end else begin
        counting[s] <= listed;
      end
    end

    always_ff @(posedge clk) begin
      if (rst | load_start) begin
        leaves[s] <= 12'd0;
      end else if (complete) begin
        leaves[s] <= leaves[s] + leaves_added - 12'd1;
      end else begin
        leaves[s] <= leaves[s] + leaves_added;
      end
    end

    // stack count
    always_ff @(posedge clk) begin
      if (rst | load_start) begin
        slot_depth[s] <= 6'd0;
      end else if (depth_write) begin
        slot_depth[s] <= depth_write_value;
      end
    end

    // request mask and stack top
    always_ff @(posedge clk) begin
      if (root_issue) begin
        slot_mask[s] <= 16'hFFFF;
      end else if (decision & decision_issue) begin
        slot_mask[s] <= decision_mask;
      end
      if (top_write) begin
        slot_top[s] <= top_write_value;
      end
    end

    assign slot_free[s]        = (state[s] == FREE);
    assign slot_traversing[s]  = (state[s] == TRAVERSING);
    assign slot_draining[s]    = (state[s] == DRAINING);
    assign slot_finished[s]    = finished;
    assign slot_leaves_open[s] = (leaves[s] != 12'd0);

  end

endmodule
