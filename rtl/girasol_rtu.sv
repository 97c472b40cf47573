// ============================================================================
// girasol_rtu.sv : packet ray-box test array, control top
// ============================================================================
module girasol_rtu #(
  parameter int PACKETS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // west, node cache
  output logic         nreq_valid,
  input  logic         nreq_ready,
  output logic [31:0]  nreq_addr,
  output logic [2:0]   nreq_slot,
  input  logic         node_valid,
  output logic         node_ready,
  input  logic [511:0] node_data,
  input  logic [2:0]   node_slot,

  // east, triangle unit
  output logic         leaf_valid,
  input  logic         leaf_ready,
  output logic [63:0]  leaf_data,
  input  logic         upd_valid,
  input  logic [38:0]  upd_data,

  // south, shader core
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [255:0] ray_data,
  input  logic [2:0]   ray_slot,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic [2:0]   res_beat,
  output logic [2:0]   res_slot,
  output logic         res_overflow,

  // south, register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  localparam int LEAF_INDEX = 5;
  localparam int LEAF_DEPTH = 1 << LEAF_INDEX;

  // ==========================================================================
  // Resets and scan
  // ==========================================================================
  logic rst;
  logic reg_rst;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // chains are stitched after synthesis
  assign scan_out = 17'd0;

  // ==========================================================================
  // Nets
  // ==========================================================================
  logic [PACKETS-1:0]       slot_free;
  logic [PACKETS-1:0]       slot_traversing;
  logic [PACKETS-1:0]       slot_draining;
  logic [PACKETS-1:0]       slot_finished;
  logic [PACKETS-1:0]       slot_pending;
  logic                     sent_valid;
  logic [2:0]               sent_slot;
  logic [PACKETS-1:0]       slot_leaves_open;
  logic [PACKETS-1:0]       slot_overflow;
  logic [PACKETS-1:0][15:0] slot_mask;
  logic [PACKETS-1:0][5:0]  slot_depth;
  logic [PACKETS-1:0][47:0] slot_top;

  logic                     accept_valid;
  logic [2:0]               accept_slot;
  logic                     node_drop;
  logic                     record_valid;
  logic                     read_valid;
  logic [2:0]               read_slot;
  logic                     centre_valid;
  logic [3:0]               centre_lead;
  logic [95:0]              centre_origin;
  logic [23:0]              centre_exp;
  logic [191:0]             centre_planes;
  logic [15:0]              record_mask;
  logic [3:0]               record_lead;
  logic [127:0]             record_pointers;
  logic [31:0]              record_info;
  logic [6:0]               leaf_reserved;

  logic                     decide;
  logic [2:0]               decide_slot;
  logic                     push_valid;
  logic [1:0]               push_count;
  logic [2:0][1:0]          push_order;
  logic                     pop_valid;
  logic [5:0]               stack_depth;
  logic [47:0]              stack_top;
  logic                     leaf_list_valid;
  logic [2:0]               leaf_list_count;
  logic [3:0][1:0]          leaf_order;
  logic [3:0][53:0]         child_entries;
  logic                     request_valid;
  logic [2:0]               request_slot;
  logic [31:0]              request_pointer;
  logic                     decision_valid;
  logic [2:0]               decision_slot;
  logic                     decision_issue;
  logic [15:0]              decision_mask;
  logic [2:0]               decision_leaves;
  logic                     decide_last;

  logic                     depth_write_valid;
  logic [2:0]               depth_write_slot;
  logic [5:0]               depth_write_value;
  logic                     top_write_valid;
  logic [2:0]               top_write_slot;
  logic [47:0]              top_write_value;
  logic                     overflow_valid;
  logic [2:0]               overflow_slot;

  logic                     load_start_valid;
  logic                     load_done_valid;
  logic [2:0]               load_slot;
  logic                     root_valid;
  logic [2:0]               root_slot;
  logic [31:0]              root_pointer;
  logic                     root_taken;
  logic                     load_valid;
  logic [3:0]               load_beat;
  logic [255:0]             load_ray;
  logic [31:0]              root;

  logic                     complete_valid;
  logic [2:0]               complete_slot;
  logic                     update_drop;
  logic                     update_valid;
  logic [3:0]               update_ray;
  logic [2:0]               update_slot;
  logic [31:0]              update_tmax;

  logic                     done_valid;
  logic [2:0]               done_slot;
  logic                     drain_valid;
  logic [2:0]               drain_beat;
  logic [2:0]               drain_slot;

  logic                     request;
  logic                     request_write;
  logic [15:0]              request_address;
  logic [31:0]              request_data;
  logic                     acknowledge;
  logic                     interrupted;
  logic [31:0]              acknowledge_data;

  logic [3:0][3:0]          gather_hits;
  logic [3:0][20:0]         gather_lead_key;
  logic [3:0]               result_valid;
  logic [3:0][63:0]         result_data;
  logic [3:0][1:0]          quadrant_lead;

  logic [15:0]              tile_clk;
  logic [15:0]              tile_rst;
  logic [15:0]              tile_event;
  logic [15:0]              tile_rd_valid;
  logic [15:0][2:0]         tile_rd_slot;
  logic [15:0]              tile_node_valid;
  logic [15:0][95:0]        tile_node_origin;
  logic [15:0][23:0]        tile_node_exp;
  logic [15:0][191:0]       tile_node_planes;
  logic [15:0]              tile_ld_valid;
  logic [15:0][2:0]         tile_ld_slot;
  logic [15:0][255:0]       tile_ld_ray;
  logic [15:0]              tile_up_valid;
  logic [15:0][2:0]         tile_up_slot;
  logic [15:0][31:0]        tile_up_tmax;
  logic [15:0]              tile_dr_valid;
  logic [15:0][2:0]         tile_dr_slot;
  logic [15:0]              tile_hit;
  logic [15:0][19:0]        tile_hit_dist;
  logic [15:0]              tile_dr_out_valid;
  logic [15:0][31:0]        tile_dr_tmax;

  // ==========================================================================
  // West: node input and request queue
  // ==========================================================================
  ctl_node_input #(
    .PACKETS    (PACKETS),
    .LEAF_DEPTH (LEAF_DEPTH)
  ) u_node_input (
    .clk             (clk),
    .rst             (rst),
    .node_valid      (node_valid),
    .node_data       (node_data),
    .node_slot       (node_slot),
    .node_ready      (node_ready),
    .slot_pending    (slot_pending),
    .slot_mask       (slot_mask),
    .accept_valid    (accept_valid),
    .accept_slot     (accept_slot),
    .record_valid    (record_valid),
    .drop_valid      (node_drop),
    .leaf_reserved   (leaf_reserved),
    .decision_valid  (decide),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .centre_valid    (centre_valid),
    .centre_lead     (centre_lead),
    .centre_origin   (centre_origin),
    .centre_exp      (centre_exp),
    .centre_planes   (centre_planes),
    .record_mask     (record_mask),
    .record_lead     (record_lead),
    .record_pointers (record_pointers),
    .record_info     (record_info)
  );

  ctl_request_queue u_request_queue (
    .clk              (clk),
    .rst              (rst),
    .decision_valid   (request_valid),
    .decision_slot    (request_slot),
    .decision_pointer (request_pointer),
    .root_valid       (root_valid),
    .root_slot        (root_slot),
    .root_pointer     (root_pointer),
    .root_taken       (root_taken),
    .nreq_valid       (nreq_valid),
    .nreq_addr        (nreq_addr),
    .nreq_slot        (nreq_slot),
    .nreq_ready       (nreq_ready),
    .sent_valid       (sent_valid),
    .sent_slot        (sent_slot)
  );

  // ==========================================================================
  // Centre: packet table, scheduler and stack
  // ==========================================================================
  ctl_packet_table #(
    .PACKETS (PACKETS)
  ) u_packet_table (
    .clk               (clk),
    .rst               (rst),
    .load_start_valid  (load_start_valid),
    .load_done_valid   (load_done_valid),
    .load_slot         (load_slot),
    .root_issue_valid  (root_taken),
    .root_slot         (root_slot),
    .sent_valid        (sent_valid),
    .sent_slot         (sent_slot),
    .accept_valid      (accept_valid),
    .accept_slot       (accept_slot),
    .decide_slot       (decide_slot),
    .decide_last       (decide_last),
    .leaf_list_valid   (leaf_list_valid),
    .decision_valid    (decision_valid),
    .decision_slot     (decision_slot),
    .decision_issue    (decision_issue),
    .decision_mask     (decision_mask),
    .decision_leaves   (decision_leaves),
    .complete_valid    (complete_valid),
    .complete_slot     (complete_slot),
    .depth_write_valid (depth_write_valid),
    .depth_write_slot  (depth_write_slot),
    .depth_write_value (depth_write_value),
    .top_write_valid   (top_write_valid),
    .top_write_slot    (top_write_slot),
    .top_write_value   (top_write_value),
    .overflow_valid    (overflow_valid),
    .overflow_slot     (overflow_slot),
    .drain_done_valid  (done_valid),
    .drain_done_slot   (done_slot),
    .slot_free         (slot_free),
    .slot_traversing   (slot_traversing),
    .slot_draining     (slot_draining),
    .slot_finished     (slot_finished),
    .slot_pending      (slot_pending),
    .slot_leaves_open  (slot_leaves_open),
    .slot_overflow     (slot_overflow),
    .slot_mask         (slot_mask),
    .slot_depth        (slot_depth),
    .slot_top          (slot_top)
  );

  ctl_scheduler #(
    .PACKETS (PACKETS)
  ) u_scheduler (
    .clk              (clk),
    .rst              (rst),
    .record_valid     (record_valid),
    .record_accept    (accept_valid),
    .record_slot      (accept_slot),
    .record_mask      (record_mask),
    .record_lead      (record_lead),
    .record_pointers  (record_pointers),
    .record_info      (record_info),
    .centre_valid     (centre_valid),
    .gather_hits      (gather_hits),
    .gather_lead_key  (gather_lead_key),
    .slot_depth       (slot_depth),
    .slot_top         (slot_top),
    .decide           (decide),
    .decide_slot      (decide_slot),
    .push_valid       (push_valid),
    .push_count       (push_count),
    .push_order       (push_order),
    .pop_valid        (pop_valid),
    .stack_depth      (stack_depth),
    .stack_top        (stack_top),
    .leaf_valid       (leaf_list_valid),
    .leaf_count       (leaf_list_count),
    .leaf_order       (leaf_order),
    .child_entries    (child_entries),
    .request_valid    (request_valid),
    .request_slot     (request_slot),
    .request_pointer  (request_pointer),
    .decision_valid   (decision_valid),
    .decision_slot    (decision_slot),
    .decision_issue   (decision_issue),
    .decision_mask    (decision_mask),
    .decision_leaves  (decision_leaves),
    .decide_last      (decide_last)
  );

  ctl_stack u_stack (
    .clk               (clk),
    .rst               (rst),
    .push_valid        (push_valid),
    .push_count        (push_count),
    .push_order        (push_order),
    .child_entries     (child_entries),
    .pop_valid         (pop_valid),
    .slot              (decide_slot),
    .depth             (stack_depth),
    .top               (stack_top),
    .depth_write_valid (depth_write_valid),
    .depth_write_slot  (depth_write_slot),
    .depth_write_value (depth_write_value),
    .top_write_valid   (top_write_valid),
    .top_write_slot    (top_write_slot),
    .top_write_value   (top_write_value),
    .overflow_valid    (overflow_valid),
    .overflow_slot     (overflow_slot)
  );

  // ==========================================================================
  // East: leaf queue and update router
  // ==========================================================================
  ctl_leaf_queue #(
    .LEAF_INDEX (LEAF_INDEX)
  ) u_leaf_queue (
    .clk           (clk),
    .rst           (rst),
    .list_valid    (leaf_list_valid),
    .list_count    (leaf_list_count),
    .list_slot     (decide_slot),
    .list_order    (leaf_order),
    .child_entries (child_entries),
    .reserved      (leaf_reserved),
    .leaf_valid    (leaf_valid),
    .leaf_data     (leaf_data),
    .leaf_ready    (leaf_ready)
  );

  ctl_update_router #(
    .PACKETS (PACKETS)
  ) u_update_router (
    .clk              (clk),
    .rst              (rst),
    .upd_valid        (upd_valid),
    .upd_data         (upd_data),
    .slot_traversing  (slot_traversing),
    .slot_finished    (slot_finished),
    .slot_leaves_open (slot_leaves_open),
    .complete_valid   (complete_valid),
    .complete_slot    (complete_slot),
    .drop_valid       (update_drop),
    .update_valid     (update_valid),
    .update_ray       (update_ray),
    .update_slot      (update_slot),
    .update_tmax      (update_tmax)
  );

  // ==========================================================================
  // South: ray loader, result drain and registers
  // ==========================================================================
  ctl_ray_loader #(
    .PACKETS (PACKETS)
  ) u_ray_loader (
    .clk              (clk),
    .rst              (rst),
    .ray_valid        (ray_valid),
    .ray_data         (ray_data),
    .ray_slot         (ray_slot),
    .ray_ready        (ray_ready),
    .slot_free        (slot_free),
    .load_start_valid (load_start_valid),
    .load_done_valid  (load_done_valid),
    .load_slot        (load_slot),
    .root             (root),
    .root_valid       (root_valid),
    .root_slot        (root_slot),
    .root_pointer     (root_pointer),
    .root_taken       (root_taken),
    .load_valid       (load_valid),
    .load_beat        (load_beat),
    .load_ray         (load_ray)
  );

  ctl_result_drain #(
    .PACKETS (PACKETS)
  ) u_result_drain (
    .clk           (clk),
    .rst           (rst),
    .slot_draining (slot_draining),
    .slot_finished (slot_finished),
    .slot_overflow (slot_overflow),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .drain_valid   (drain_valid),
    .drain_beat    (drain_beat),
    .drain_slot    (drain_slot),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_beat      (res_beat),
    .res_slot      (res_slot),
    .res_overflow  (res_overflow),
    .res_ready     (res_ready)
  );

  ctl_reg_port u_reg_port (
    .reg_clk          (reg_clk),
    .reg_rst          (reg_rst),
    .clk_rst_n        (rst_n | test_mode),
    .clk_rst          (rst),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .interrupted      (interrupted),
    .acknowledge_data (acknowledge_data)
  );

  ctl_registers #(
    .PACKETS (PACKETS)
  ) u_registers (
    .clk               (clk),
    .rst               (rst),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .interrupted       (interrupted),
    .acknowledge_data  (acknowledge_data),
    .overflow_event    (overflow_valid),
    .update_drop_event (update_drop),
    .node_drop_event   (node_drop),
    .packet_event      (done_valid),
    .node_event        (accept_valid),
    .slot_busy         (~slot_free),
    .root              (root)
  );

  // ==========================================================================
  // Quadrant broadcast and gather
  // ==========================================================================
  for (genvar q = 0; q < 4; q++) begin : quadrants

    ctl_broadcast #(
      .QUADRANT (q)
    ) u_broadcast (
      .clk              (clk),
      .rst              (rst),
      .node_valid       (centre_valid),
      .node_lead        (centre_lead),
      .node_origin      (centre_origin),
      .node_exp         (centre_exp),
      .node_planes      (centre_planes),
      .read_valid       (read_valid),
      .read_slot        (read_slot),
      .load_valid       (load_valid),
      .load_beat        (load_beat),
      .load_slot        (load_slot),
      .load_ray         (load_ray),
      .update_valid     (update_valid),
      .update_ray       (update_ray),
      .update_slot      (update_slot),
      .update_tmax      (update_tmax),
      .drain_valid      (drain_valid),
      .drain_beat       (drain_beat),
      .drain_slot       (drain_slot),
      .tile_rd_valid    (tile_rd_valid[4*q]),
      .tile_rd_slot     (tile_rd_slot[4*q]),
      .tile_node_valid  (tile_node_valid[4*q]),
      .tile_node_origin (tile_node_origin[4*q]),
      .tile_node_exp    (tile_node_exp[4*q]),
      .tile_node_planes (tile_node_planes[4*q]),
      .tile_ld_valid    (tile_ld_valid[4*q +: 4]),
      .tile_ld_slot     (tile_ld_slot[4*q]),
      .tile_ld_ray      (tile_ld_ray[4*q]),
      .tile_up_valid    (tile_up_valid[4*q +: 4]),
      .tile_up_slot     (tile_up_slot[4*q]),
      .tile_up_tmax     (tile_up_tmax[4*q]),
      .tile_dr_valid    (tile_dr_valid[4*q +: 4]),
      .tile_dr_slot     (tile_dr_slot[4*q]),
      .lead             (quadrant_lead[q])
    );

    // one register set drives the shared pins of its four tiles
    for (genvar j = 1; j < 4; j++) begin : fanout
      assign tile_rd_valid[4*q + j]    = tile_rd_valid[4*q];
      assign tile_rd_slot[4*q + j]     = tile_rd_slot[4*q];
      assign tile_node_valid[4*q + j]  = tile_node_valid[4*q];
      assign tile_node_origin[4*q + j] = tile_node_origin[4*q];
      assign tile_node_exp[4*q + j]    = tile_node_exp[4*q];
      assign tile_node_planes[4*q + j] = tile_node_planes[4*q];
      assign tile_ld_slot[4*q + j]     = tile_ld_slot[4*q];
      assign tile_ld_ray[4*q + j]      = tile_ld_ray[4*q];
      assign tile_up_slot[4*q + j]     = tile_up_slot[4*q];
      assign tile_up_tmax[4*q + j]     = tile_up_tmax[4*q];
      assign tile_dr_slot[4*q + j]     = tile_dr_slot[4*q];
    end

    ctl_gather u_gather (
      .clk               (clk),
      .rst               (rst),
      .lead              (quadrant_lead[q]),
      .tile_hit          (tile_hit[4*q +: 4]),
      .tile_hit_dist     (tile_hit_dist[4*q +: 4]),
      .tile_dr_out_valid (tile_dr_out_valid[4*q +: 4]),
      .tile_dr_tmax      (tile_dr_tmax[4*q +: 4]),
      .hits              (gather_hits[q]),
      .lead_key          (gather_lead_key[q]),
      .result_valid      (result_valid[q]),
      .result_data       (result_data[q])
    );

  end

  // ==========================================================================
  // Tile clocks
  // ==========================================================================
  for (genvar i = 0; i < 16; i++) begin : events
    assign tile_event[i] = (load_valid & (load_beat == 4'(i))) | (update_valid & (update_ray == 4'(i))) | (drain_valid & (drain_beat == 3'(i / 2)));
  end

  ctl_tile_clocks u_tile_clocks (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .node_event (read_valid),
    .tile_event (tile_event),
    .tile_clk   (tile_clk),
    .tile_rst   (tile_rst)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================
  for (genvar i = 0; i < 16; i++) begin : tiles
    rtu_tile u_tile (
      .clk          (tile_clk[i]),
      .rst          (tile_rst[i]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[i]),
      .scan_out     (),
      .rd_valid     (tile_rd_valid[i]),
      .rd_slot      (tile_rd_slot[i]),
      .node_valid   (tile_node_valid[i]),
      .node_origin  (tile_node_origin[i]),
      .node_exp     (tile_node_exp[i]),
      .node_planes  (tile_node_planes[i]),
      .ld_valid     (tile_ld_valid[i]),
      .ld_slot      (tile_ld_slot[i]),
      .ld_ray       (tile_ld_ray[i]),
      .up_valid     (tile_up_valid[i]),
      .up_slot      (tile_up_slot[i]),
      .up_tmax      (tile_up_tmax[i]),
      .dr_valid     (tile_dr_valid[i]),
      .dr_slot      (tile_dr_slot[i]),
      .hit_valid    (),
      .hit          (tile_hit[i]),
      .hit_dist     (tile_hit_dist[i]),
      .dr_out_valid (tile_dr_out_valid[i]),
      .dr_tmax      (tile_dr_tmax[i])
    );
  end

endmodule
