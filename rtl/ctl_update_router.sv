// ============================================================================
// ctl_update_router.sv : east update port, completions and t_max writes
// ============================================================================
module ctl_update_router #(
  parameter int PACKETS = 8
) (
  input  logic               clk,
  input  logic               rst,

  // east port
  input  logic               upd_valid,
  input  logic [38:0]        upd_data,

  // packet table
  input  logic [PACKETS-1:0] slot_traversing,
  input  logic [PACKETS-1:0] slot_finished,
  input  logic [PACKETS-1:0] slot_leaves_open,
  output logic               complete_valid,
  output logic [2:0]         complete_slot,
  output logic               drop_valid,

  // centre update register
  output logic               update_valid,
  output logic [3:0]         update_ray,
  output logic [2:0]         update_slot,
  output logic [31:0]        update_tmax
);

  logic        east_valid;
  logic [38:0] east_data;
  logic [2:0]  slot;
  logic        completion;
  logic        live;
  logic        write;

  // east input register
  always_ff @(posedge clk) begin
    if (rst) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_data <= upd_data;
  end

  // slot check
  // A slot counts as draining from the cycle in which it ends, one cycle
  // before its state reads so.
  assign slot       = east_data[38:36];
  assign completion = (east_data[31:0] == 32'hFFFF_FFFF);
  assign live       = slot_traversing[slot] & ~slot_finished[slot];

  assign complete_valid = east_valid & completion & live & slot_leaves_open[slot];
  assign complete_slot  = slot;
  assign write          = east_valid & ~completion & live;
  assign drop_valid     = east_valid & ~complete_valid & ~write;

  // centre update register
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= write;
    end
  end

  always_ff @(posedge clk) begin
    update_ray  <= east_data[35:32];
    update_slot <= slot;
    update_tmax <= east_data[31:0];
  end

endmodule
