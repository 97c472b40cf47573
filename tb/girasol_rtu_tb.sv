// ============================================================================
// girasol_rtu_tb.sv : self-checking top-level testbench
// ============================================================================
module girasol_rtu_tb;

  localparam int SLOTS = 8;

  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_ROOT       = 16'h0004;
  localparam logic [15:0] ADDR_STATUS     = 16'h0008;
  localparam logic [15:0] ADDR_STICKY     = 16'h000C;
  localparam logic [15:0] ADDR_UPD_DROPS  = 16'h0010;
  localparam logic [15:0] ADDR_NODE_DROPS = 16'h0014;
  localparam logic [15:0] ADDR_PACKETS    = 16'h0018;
  localparam logic [15:0] ADDR_NODES      = 16'h001C;
  localparam logic [31:0] ID_VALUE        = 32'h5254_5531;

  // cycles that rst_n must be low before the block counts as in reset
  localparam int RESET_SETTLE = 6;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real    period_ns;
  logic   clk     = 1'b0;
  logic   reg_clk = 1'b0;
  longint cycle   = 0;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // reg_clk runs at 4.0 ns unless told, with a phase unrelated to clk
  real reg_period_ns;

  initial begin
    if (!$value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_period_ns = 4.0;
    #(1.373);
    forever begin
      #(reg_period_ns / 2.0) reg_clk = 1'b1;
      #(reg_period_ns / 2.0) reg_clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Block under test
  // ---------------------------------------------------------------------------
  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in   = '0;
  logic [16:0]  scan_out;
  logic         nreq_valid;
  logic         nreq_ready;
  logic [31:0]  nreq_addr;
  logic [2:0]   nreq_slot;
  logic         node_valid;
  logic         node_ready;
  logic [511:0] node_data;
  logic [2:0]   node_slot;
  logic         leaf_valid;
  logic         leaf_ready;
  logic [63:0]  leaf_data;
  logic         upd_valid;
  logic [38:0]  upd_data;
  logic         ray_valid;
  logic         ray_ready;
  logic [255:0] ray_data;
  logic [2:0]   ray_slot;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic [2:0]   res_beat;
  logic [2:0]   res_slot;
  logic         res_overflow;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // register pins taken from the test instead of the requester
  logic         pins_forced  = 1'b0;
  logic         forced_req   = 1'b0;
  logic         forced_we    = 1'b0;
  logic [15:0]  forced_addr  = '0;
  logic [31:0]  forced_wdata = '0;

  girasol_rtu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .nreq_valid   (nreq_valid),
    .nreq_ready   (nreq_ready),
    .nreq_addr    (nreq_addr),
    .nreq_slot    (nreq_slot),
    .node_valid   (node_valid),
    .node_ready   (node_ready),
    .node_data    (node_data),
    .node_slot    (node_slot),
    .leaf_valid   (leaf_valid),
    .leaf_ready   (leaf_ready),
    .leaf_data    (leaf_data),
    .upd_valid    (upd_valid),
    .upd_data     (upd_data),
    .ray_valid    (ray_valid),
    .ray_ready    (ray_ready),
    .ray_data     (ray_data),
    .ray_slot     (ray_slot),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_beat     (res_beat),
    .res_slot     (res_slot),
    .res_overflow (res_overflow),
    .reg_req      (pins_forced ? forced_req   : reg_req),
    .reg_we       (pins_forced ? forced_we    : reg_we),
    .reg_addr     (pins_forced ? forced_addr  : reg_addr),
    .reg_wdata    (pins_forced ? forced_wdata : reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  string  run_name;
  string  test_name;
  string  tests [$];
  string  case_name;
  string  case_dir;
  string  run_case;
  logic   case_ready = 1'b0;
  logic   restart    = 1'b0;
  int     seed;
  int     packet_limit;
  logic   lane_packets;
  longint cycle_limit         = 400000;
  logic   order_check;
  int     cache_latency_min;
  int     cache_latency_max;
  logic   cache_out_of_order;
  int     nreq_ready_percent;
  int     nreq_stall_cycles;
  int     node_gap_percent;
  int     node_inject_percent;
  int     node_inject_target  = 0;
  logic   node_inject_reset;
  int     stray_target        = 0;
  logic [2:0]   stray_slot    = '0;
  logic [511:0] stray_data    = '0;
  logic   send_updates;
  int     leaf_ready_percent;
  int     tri_latency_min;
  int     tri_latency_max;
  int     stale_percent;
  int     stale_target        = 0;
  int     zero_percent;
  logic [SLOTS-1:0] held_slots;
  int     word_percent;
  logic   script_valid;
  logic [38:0] script_word;
  int     scripted_drops;
  int     res_ready_percent;
  int     ray_gap_percent;
  int     busy_load_percent;
  int     pause_percent;
  logic   load_enable;
  logic   hold_load;
  logic   beat_in_reset;
  logic [SLOTS-1:0] slot_mask;
  logic   drain_check;
  logic [31:0] root;
  logic [31:0] meta [0:3];

  // knobs as every test of a run starts
  task automatic defaults();
    case_name           = "exact";
    packet_limit        = 0;
    lane_packets        = 1'b0;
    order_check         = 1'b1;
    cache_latency_min   = 1;
    cache_latency_max   = 8;
    cache_out_of_order  = 1'b0;
    nreq_ready_percent  = 100;
    nreq_stall_cycles   = 0;
    node_gap_percent    = 0;
    node_inject_percent = 0;
    node_inject_reset   = 1'b0;
    send_updates        = 1'b0;
    leaf_ready_percent  = 100;
    tri_latency_min     = 1;
    tri_latency_max     = 4;
    stale_percent       = 0;
    zero_percent        = 0;
    held_slots          = '0;
    word_percent        = 100;
    script_valid        = 1'b0;
    script_word         = '0;
    scripted_drops      = 0;
    res_ready_percent   = 100;
    ray_gap_percent     = 0;
    busy_load_percent   = 0;
    pause_percent       = 0;
    load_enable         = 1'b0;
    hold_load           = 1'b0;
    beat_in_reset       = 1'b0;
    slot_mask           = '1;
    drain_check         = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Bench models
  // ---------------------------------------------------------------------------
  logic [2*SLOTS-1:0]  slot_state;
  logic [16*SLOTS-1:0] slot_packet;
  logic [5*SLOTS-1:0]  slot_beats;
  logic [16*SLOTS-1:0] zeroed_rays;
  int                  packet_count;
  int                  case_packets;
  int                  packets_done;
  int                  packets_done_since_reset;
  int                  overflows_since_reset;
  logic                all_done;
  int                  busy_loads;
  int                  nodes_injected;
  int                  inject_kinds [0:3];
  int                  leaves_accepted;
  int                  updates_sent;
  int                  stale_sent;
  int                  stale_kinds [0:3];
  int                  nodes_accepted;
  int                  nodes_since_reset;
  int                  latency_max;
  int                  latency_checked;
  int                  lane_compares;
  int                  shader_errors;
  int                  cache_errors;
  int                  triangle_errors;
  int                  checker_errors;
  int                  requester_errors;
  int                  monitor_errors [0:4];
  int                  own_errors = 0;

  logic        command_valid = 1'b0;
  logic        command_write = 1'b0;
  logic [15:0] command_addr  = '0;
  logic [31:0] command_wdata = '0;
  int          hold_cycles   = 0;
  logic        command_done;
  logic        command_aborted;
  logic [31:0] command_rdata;

  tb_shader_core shader (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .cycle                    (cycle),
    .case_dir                 (case_dir),
    .case_ready               (case_ready),
    .packet_limit             (packet_limit),
    .lane_packets             (lane_packets),
    .load_enable              (load_enable),
    .slot_mask                (slot_mask),
    .restart                  (restart),
    .hold_load                (hold_load),
    .beat_in_reset            (beat_in_reset),
    .ray_gap_percent          (ray_gap_percent),
    .busy_load_percent        (busy_load_percent),
    .pause_percent            (pause_percent),
    .result_ready_percent     (res_ready_percent),
    .zeroed_rays              (zeroed_rays),
    .ray_valid                (ray_valid),
    .ray_ready                (ray_ready),
    .ray_data                 (ray_data),
    .ray_slot                 (ray_slot),
    .res_valid                (res_valid),
    .res_ready                (res_ready),
    .res_data                 (res_data),
    .res_beat                 (res_beat),
    .res_slot                 (res_slot),
    .res_overflow             (res_overflow),
    .slot_state               (slot_state),
    .slot_packet              (slot_packet),
    .slot_beats               (slot_beats),
    .packet_count             (packet_count),
    .case_packets             (case_packets),
    .packets_done             (packets_done),
    .packets_done_since_reset (packets_done_since_reset),
    .overflows_since_reset    (overflows_since_reset),
    .all_done                 (all_done),
    .busy_loads               (busy_loads),
    .error_count              (shader_errors)
  );

  tb_node_cache cache (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cycle                 (cycle),
    .case_dir              (case_dir),
    .case_ready            (case_ready),
    .latency_min           (cache_latency_min),
    .latency_max           (cache_latency_max),
    .out_of_order          (cache_out_of_order),
    .request_ready_percent (nreq_ready_percent),
    .request_stall_cycles  (nreq_stall_cycles),
    .response_gap_percent  (node_gap_percent),
    .inject_percent        (node_inject_percent),
    .inject_target         (node_inject_target),
    .inject_in_reset       (node_inject_reset),
    .stray_target          (stray_target),
    .stray_slot            (stray_slot),
    .stray_data            (stray_data),
    .slot_state            (slot_state),
    .slot_beats            (slot_beats),
    .nreq_valid            (nreq_valid),
    .nreq_ready            (nreq_ready),
    .nreq_addr             (nreq_addr),
    .nreq_slot             (nreq_slot),
    .node_valid            (node_valid),
    .node_ready            (node_ready),
    .node_data             (node_data),
    .node_slot             (node_slot),
    .injected              (nodes_injected),
    .inject_kinds          (inject_kinds),
    .error_count           (cache_errors)
  );

  tb_triangle_unit triangle (
    .clk                (clk),
    .rst_n              (rst_n),
    .cycle              (cycle),
    .case_dir           (case_dir),
    .case_ready         (case_ready),
    .send_updates       (send_updates),
    .leaf_ready_percent (leaf_ready_percent),
    .latency_min        (tri_latency_min),
    .latency_max        (tri_latency_max),
    .stale_percent      (stale_percent),
    .stale_target       (stale_target),
    .zero_percent       (zero_percent),
    .held_slots         (held_slots),
    .word_percent       (word_percent),
    .script_valid       (script_valid),
    .script_word        (script_word),
    .slot_state         (slot_state),
    .slot_packet        (slot_packet),
    .slot_beats         (slot_beats),
    .leaf_valid         (leaf_valid),
    .leaf_ready         (leaf_ready),
    .leaf_data          (leaf_data),
    .upd_valid          (upd_valid),
    .upd_data           (upd_data),
    .zeroed_rays        (zeroed_rays),
    .leaves_accepted    (leaves_accepted),
    .updates_sent       (updates_sent),
    .stale_sent         (stale_sent),
    .stale_kinds        (stale_kinds),
    .error_count        (triangle_errors)
  );

  tb_traversal_checker traversal (
    .clk               (clk),
    .rst_n             (rst_n),
    .cycle             (cycle),
    .case_dir          (case_dir),
    .case_ready        (case_ready),
    .order_check       (order_check),
    .case_packets      (case_packets),
    .root              (root),
    .slot_state        (slot_state),
    .slot_packet       (slot_packet),
    .nreq_valid        (nreq_valid),
    .nreq_ready        (nreq_ready),
    .nreq_addr         (nreq_addr),
    .nreq_slot         (nreq_slot),
    .node_valid        (node_valid),
    .node_ready        (node_ready),
    .node_slot         (node_slot),
    .leaf_valid        (leaf_valid),
    .leaf_ready        (leaf_ready),
    .leaf_data         (leaf_data),
    .res_valid         (res_valid),
    .res_slot          (res_slot),
    .nodes_accepted    (nodes_accepted),
    .nodes_since_reset (nodes_since_reset),
    .latency_max       (latency_max),
    .latency_checked   (latency_checked),
    .lane_compares     (lane_compares),
    .error_count       (checker_errors)
  );

  tb_reg_requester requester (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .cycle           (cycle),
    .command_valid   (command_valid),
    .command_write   (command_write),
    .command_addr    (command_addr),
    .command_wdata   (command_wdata),
    .hold_cycles     (hold_cycles),
    .command_done    (command_done),
    .command_aborted (command_aborted),
    .command_rdata   (command_rdata),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .error_count     (requester_errors)
  );

  // ---------------------------------------------------------------------------
  // Port handshake rules
  // ---------------------------------------------------------------------------
  logic checks_armed = 1'b0;

  tb_handshake_monitor #(.NAME("nreq"), .WIDTH(35), .IDLE_HOLD(1)) nreq_monitor (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .check_enable (checks_armed),
    .valid (nreq_valid), .ready (nreq_ready), .data ({nreq_slot, nreq_addr}),
    .error_count (monitor_errors[0])
  );

  tb_handshake_monitor #(.NAME("node"), .WIDTH(515)) node_monitor (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .check_enable (checks_armed),
    .valid (node_valid), .ready (node_ready), .data ({node_slot, node_data}),
    .error_count (monitor_errors[1])
  );

  tb_handshake_monitor #(.NAME("leaf"), .WIDTH(64), .IDLE_HOLD(1)) leaf_monitor (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .check_enable (checks_armed),
    .valid (leaf_valid), .ready (leaf_ready), .data (leaf_data),
    .error_count (monitor_errors[2])
  );

  tb_handshake_monitor #(.NAME("ray"), .WIDTH(259)) ray_monitor (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .check_enable (checks_armed),
    .valid (ray_valid), .ready (ray_ready), .data ({ray_slot, ray_data}),
    .error_count (monitor_errors[3])
  );

  tb_handshake_monitor #(.NAME("res"), .WIDTH(71), .IDLE_HOLD(1)) res_monitor (
    .clk (clk), .rst_n (rst_n), .cycle (cycle), .check_enable (checks_armed),
    .valid (res_valid), .ready (res_ready), .data ({res_overflow, res_slot, res_beat, res_data}),
    .error_count (monitor_errors[4])
  );

  // ---------------------------------------------------------------------------
  // Reset, node cadence and unknown checks
  // ---------------------------------------------------------------------------
  int     reset_low = 0;
  int     since_node = 100;
  logic   reg_ack_seen = 1'b0;
  longint last_progress = 0;

  logic run_over = 1'b0;

  task automatic fail(string text);
    if (!run_over)
      $display("ERROR cycle %0d: %s", cycle, text);
    own_errors = own_errors + 1;
  endtask

  always @(posedge clk) begin
    reset_low <= rst_n ? 0 : reset_low + 1;

    // nothing is accepted or offered while the block is in reset
    if (!rst_n && !test_mode && reset_low >= RESET_SETTLE) begin
      if (nreq_valid || leaf_valid || res_valid)
        fail($sformatf("output valid in reset (nreq %b leaf %b res %b)", nreq_valid, leaf_valid, res_valid));
      if (node_ready || ray_ready)
        fail($sformatf("input ready in reset (node %b ray %b)", node_ready, ray_ready));
      if (checks_armed && reg_ack && !reg_ack_seen)
        fail("a register access was acknowledged while the clk domain was in reset");
    end
    reg_ack_seen <= reg_ack;

    // one node every four cycles
    if (node_valid && node_ready && rst_n) begin
      if (since_node < 3)
        fail($sformatf("node accepted %0d cycles after the previous one", since_node + 1));
      since_node <= 0;
    end else if (since_node < 100)
      since_node <= since_node + 1;

    if (checks_armed && rst_n) begin
      if ($isunknown({nreq_valid, node_ready, leaf_valid, ray_ready, res_valid, scan_out}))
        fail("unknown value on a control output");
    end

    if ((nreq_valid && nreq_ready) || (node_valid && node_ready) || (leaf_valid && leaf_ready) ||
        (ray_valid && ray_ready) || (res_valid && res_ready) || upd_valid || !rst_n || reg_req != reg_ack_seen)
      last_progress <= cycle;
  end

  always @(posedge reg_clk) begin
    if (checks_armed && reg_rst_n) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      else if (reg_ack && !reg_we && $isunknown(reg_rdata))
        fail("reg_rdata unknown while reg_ack is high after a read");
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  function automatic int error_total();
    int total;
    total = own_errors + shader_errors + cache_errors + triangle_errors + checker_errors + requester_errors;
    for (int m = 0; m < 5; m++)
      total = total + monitor_errors[m];
    return total;
  endfunction

  task automatic finish_run();
    $display("summary: %0d of %0d packets, %0d nodes, %0d leaves, %0d t_max updates, %0d latency checks (max %0d)",
             packets_done, packet_count, nodes_accepted, leaves_accepted, updates_sent, latency_checked, latency_max);
    if (lane_packets)
      $display("summary: %0d lane packets matched their lane 1 traversal", lane_compares);
    $display("summary: %0d stale update words (free %0d, loading %0d, draining %0d)", stale_sent, stale_kinds[0],
             stale_kinds[1], stale_kinds[3]);
    $display("summary: %0d node responses without request (free %0d, loading %0d, traversing %0d)", nodes_injected,
             inject_kinds[0], inject_kinds[1], inject_kinds[2]);
    if (busy_load_percent > 0)
      $display("summary: %0d packets loaded after their beat 0 waited for a busy slot", busy_loads);
    // The watchdog and the time-out fail and finish in one time step, so the
    // verdict adds up the counts then and there.
    run_over = 1'b1;
    if (error_total() == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("ERROR: %0d check(s) failed in run %s", error_total(), run_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (error_total() > 0) begin
      repeat (2) @(posedge clk);
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s exceeded %0d cycles", run_name, cycle_limit));
      finish_run();
    end
    if (checks_armed && cycle - last_progress > 20000) begin
      fail($sformatf("time-out: no transfer on any port for 20000 cycles (%0d of %0d packets done)", packets_done,
                     packet_count));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic aborted);
    command_write = write;
    command_addr  = addr;
    command_wdata = wdata;
    command_valid = 1'b1;
    wait (command_done);
    rdata         = command_rdata;
    aborted       = command_aborted;
    command_valid = 1'b0;
    wait (!command_done);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        aborted;
    reg_access(1'b1, addr, wdata, rdata, aborted);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    logic aborted;
    reg_access(1'b0, addr, 32'h0, rdata, aborted);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata !== expected)
      fail($sformatf("register %04h read %08h, expected %08h (%s)", addr, rdata, expected, what));
  endtask

  // ---------------------------------------------------------------------------
  // Run steps
  // ---------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check_file(string name);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0)
      fail($sformatf("case file %s/%s is missing", case_dir, name));
    else
      $fclose(fd);
  endtask

  task automatic start_resets();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(24);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(8);
    checks_armed = 1'b1;
  endtask

  // injections stop before the counters are read
  task automatic wait_all_done();
    wait (all_done);
    node_inject_percent = 0;
    stale_percent       = 0;
    wait_cycles(40);
  endtask

  // Registers agree with what the bench saw since the last clk reset
  task automatic check_counters();
    logic [31:0] sticky;
    int          node_drops;
    int          upd_drops;
    node_drops = nodes_injected > 65535 ? 65535 : nodes_injected;
    upd_drops  = stale_sent + scripted_drops > 65535 ? 65535 : stale_sent + scripted_drops;
    sticky     = {29'h0, nodes_injected > 0, upd_drops > 0, overflows_since_reset > 0};
    reg_expect(ADDR_STATUS, 32'h0, "no slot busy at the end");
    reg_expect(ADDR_STICKY, sticky, "sticky flags");
    reg_expect(ADDR_UPD_DROPS, 32'(upd_drops), "dropped updates");
    reg_expect(ADDR_NODE_DROPS, 32'(node_drops), "dropped node responses");
    reg_expect(ADDR_PACKETS, 32'(packets_done_since_reset), "packets completed");
    reg_expect(ADDR_NODES, 32'(nodes_since_reset), "node responses accepted, drops left out");
  endtask

  // ---------------------------------------------------------------------------
  // Test inputs in functional operation
  // ---------------------------------------------------------------------------
  // The functional SDC bounds paths from scan_en, test_mode and scan_in to the
  // 5.0 ns shift period, which holds only while they stay static here. Only
  // the reset_bypass test raises test_mode, with the block idle.
  logic bypass_test = 1'b0;

  always @(posedge clk) begin
    assert (scan_en == 1'b0 && (test_mode == 1'b0 || bypass_test))
      else $error("scan_en or test_mode changed in functional operation");
  end

  // ---------------------------------------------------------------------------
  // Sustained throughput window
  // ---------------------------------------------------------------------------
  longint window_start_cycle = -1;
  longint window_end_cycle   = -1;
  int     window_start_nodes;
  int     window_end_nodes;
  real    window_start_ns;
  real    window_end_ns;

  // The window runs from one node acceptance to another, so a run with no lost
  // slot reads exactly 16 whatever the phase of the packet ends.
  always @(posedge clk) begin
    if (node_valid && node_ready && window_end_cycle < 0) begin
      if (window_start_cycle < 0 && packets_done >= SLOTS) begin
        window_start_cycle <= cycle;
        window_start_nodes <= 0;
        window_end_nodes   <= 0;
        window_start_ns    <= $realtime;
      end else if (window_start_cycle >= 0) begin
        window_end_nodes <= window_end_nodes + 1;
        if (packet_count > 0 && packets_done >= packet_count - SLOTS) begin
          window_end_cycle <= cycle;
          window_end_ns    <= $realtime;
        end
      end
    end
  end

  task automatic report_throughput();
    longint window;
    real    tests_per_cycle;
    window = window_end_cycle - window_start_cycle;
    if (window_start_cycle < 0 || window_end_cycle < 0 || window < 2000) begin
      fail($sformatf("steady-state window of %0d cycles is under 2000 (%0d packets)", window, packet_count));
      return;
    end
    tests_per_cycle = 64.0 * real'(window_end_nodes - window_start_nodes) / real'(window);
    $display("window cycles %0d to %0d, %0d nodes, %0d nodes checked for latency", window_start_cycle,
             window_end_cycle, window_end_nodes - window_start_nodes, latency_checked);
    $display("FIGURE tests_per_cycle %0.4f", tests_per_cycle);
    $display("FIGURE latency_max %0d", latency_max);
    $display("FIGURE window_start_ns %0.3f", window_start_ns);
    $display("FIGURE window_end_ns %0.3f", window_end_ns);
  endtask

  // idle stretch with clocks running, no packets and a quiet register port
  task automatic run_idle();
    real idle_start_ns;
    wait_cycles(100);
    idle_start_ns = $realtime;
    wait_cycles(2000);
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  // ---------------------------------------------------------------------------
  // Drain order
  // ---------------------------------------------------------------------------
  // With drain_check set, every packet of the case ends on the completion of
  // its last leaf, so the completions on the update port give the end order.
  // Each drain must be of the packet that ended first, no packet waits past
  // two drains of one other slot, and an idle result port takes the next
  // ended packet within DRAIN_START cycles.
  localparam int DRAIN_START = 64;
  logic [31:0] leaf_index [0:8191];
  int          drain_queue [$];
  longint      ended_at      [0:SLOTS-1];
  longint      began_at      [0:SLOTS-1];
  int          drain_before  [0:SLOTS-1];
  int          waited_behind [0:SLOTS-1];
  int          open_leaves   [0:SLOTS-1];
  int          leaves_seen   [0:SLOTS-1];
  int          passed_by     [0:SLOTS-1][0:SLOTS-1];
  logic        drain_active = 1'b0;
  int          last_drain   = -1;
  longint      idle_since   = 0;
  logic        stall_seen   = 1'b0;

  initial
    for (int s = 0; s < SLOTS; s++) begin
      ended_at[s]    = -1;
      began_at[s]    = -1;
      open_leaves[s] = 0;
      leaves_seen[s] = 0;
    end

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_queue.delete();
      drain_active = 1'b0;
      last_drain   = -1;
      idle_since   = cycle;
      for (int s = 0; s < SLOTS; s++) begin
        open_leaves[s] = 0;
        leaves_seen[s] = 0;
      end
    end else if (drain_check) begin
      for (int s = 0; s < SLOTS; s++)
        if (slot_state[2*s +: 2] == 2'd1) begin
          open_leaves[s] = 0;
          leaves_seen[s] = 0;
        end

      // ends
      if (leaf_valid && leaf_ready) begin
        open_leaves[leaf_data[50:48]]++;
        leaves_seen[leaf_data[50:48]]++;
      end
      if (upd_valid && upd_data[31:0] == 32'hFFFF_FFFF && open_leaves[upd_data[38:36]] > 0) begin
        int s;
        int p;
        s = int'(upd_data[38:36]);
        p = int'(slot_packet[16*s +: 16]);
        open_leaves[s]--;
        if (open_leaves[s] == 0 && leaves_seen[s] == int'(leaf_index[2*p+1])) begin
          drain_queue.push_back(s);
          ended_at[s] = cycle;
          for (int d = 0; d < SLOTS; d++)
            passed_by[s][d] = 0;
        end
      end

      // drain starts
      if (res_valid && !drain_active) begin
        int d;
        d = int'(res_slot);
        drain_active    = 1'b1;
        began_at[d]     = cycle;
        drain_before[d] = last_drain;
        last_drain      = d;
        if (drain_queue.size() == 0)
          fail($sformatf("drain of slot %0d began, and no packet has ended", d));
        else begin
          if (drain_queue[0] != d)
            fail($sformatf("drain of slot %0d began, but slot %0d ended first (cycle %0d)", d, drain_queue[0],
                           ended_at[drain_queue[0]]));
          foreach (drain_queue[k])
            if (drain_queue[k] == d) begin
              drain_queue.delete(k);
              break;
            end
          waited_behind[d] = drain_queue.size();
          foreach (drain_queue[k]) begin
            int w;
            w = drain_queue[k];
            passed_by[w][d]++;
            assert (passed_by[w][d] <= 1)
            else fail($sformatf("slot %0d ended in cycle %0d and still waits at the second drain of slot %0d", w,
                                ended_at[w], d));
          end
        end
      end
      if (res_valid && res_ready && res_beat == 3'd7) begin
        drain_active = 1'b0;
        idle_since   = cycle;
      end

      // an idle port with a packet waiting
      if (!drain_active && drain_queue.size() > 0 && !stall_seen) begin
        longint since;
        since = ended_at[drain_queue[0]] > idle_since ? ended_at[drain_queue[0]] : idle_since;
        if (cycle - since > DRAIN_START) begin
          stall_seen = 1'b1;
          fail($sformatf("slot %0d ended in cycle %0d, and the idle result port began no drain in %0d cycles",
                         drain_queue[0], ended_at[drain_queue[0]], DRAIN_START));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Same-cycle ends
  // ---------------------------------------------------------------------------
  // One packet ends on its only node, with ROOT at the case's empty node, and
  // one in another slot on a completion sent a swept number of cycles after
  // that node. The offset at which the node's packet starts to drain first
  // rests on latencies that no port gives. A tie goes to the lower slot,
  // though, so with the node's packet in the higher slot that offset is one
  // larger.
  localparam int          TIE_LOW     = 2;
  localparam int          TIE_HIGH    = 6;
  localparam int          TIE_FIRST   = 12;
  localparam int          TIE_OFFSETS = 6;
  localparam logic [31:0] EMPTY_ROOT  = 32'd1;
  longint node_taken_at [0:SLOTS-1];
  longint completion_at [0:SLOTS-1];
  logic   tie_armed = 1'b0;
  int     tie_first = -1;

  always @(posedge clk) begin
    if (node_valid && node_ready)
      node_taken_at[node_slot] = cycle;
    if (upd_valid && upd_data[31:0] == 32'hFFFF_FFFF)
      completion_at[upd_data[38:36]] = cycle;
    if (tie_armed && res_valid && tie_first < 0)
      tie_first = int'(res_slot);
  end

  task automatic set_root(input logic [31:0] pointer);
    reg_write(ADDR_ROOT, pointer);
    root = pointer;
  endtask

  // a node end against a completion end, each slot order swept over the offsets
  task automatic run_drain_ties();
    logic node_first [0:1][0:TIE_OFFSETS-1];
    int   flip [0:1];
    if (int'(meta[3]) <= int'(EMPTY_ROOT)) begin
      fail($sformatf("bench: case %s holds no empty node %0d", run_case, EMPTY_ROOT));
      return;
    end
    load_enable = 1'b1;
    slot_mask   = '0;

    for (int side = 0; side < 2; side++)
      for (int k = 0; k < TIE_OFFSETS; k++) begin
        int node_end_slot;
        int completion_slot;
        int offset;
        int done;
        int leaves;
        node_end_slot   = side == 0 ? TIE_LOW : TIE_HIGH;
        completion_slot = side == 0 ? TIE_HIGH : TIE_LOW;
        offset          = TIE_FIRST + k;
        done            = packets_done;
        leaves          = leaves_accepted;

        // completion packet, its leaf held
        set_root(meta[1]);
        slot_mask  = 8'(1) << completion_slot;
        held_slots = 8'(1) << completion_slot;
        wait (leaves_accepted == leaves + 1);
        slot_mask = '0;

        // node packet, with the completion timed from its node
        set_root(EMPTY_ROOT);
        slot_mask = 8'(1) << node_end_slot;
        @(posedge clk);
        while (!(node_valid && node_ready && int'(node_slot) == node_end_slot))
          @(posedge clk);
        slot_mask = '0;
        tie_first = -1;
        tie_armed = 1'b1;

        // a scripted word is on the port two edges after it is set
        wait_cycles(offset - 2);
        @(negedge clk);
        script_valid = 1'b1;
        script_word  = {3'(completion_slot), 4'd0, 32'hFFFF_FFFF};
        @(negedge clk);
        script_valid = 1'b0;
        held_slots   = '0;

        wait (packets_done == done + 2);
        tie_armed = 1'b0;
        if (completion_at[completion_slot] - node_taken_at[node_end_slot] != longint'(offset))
          fail($sformatf("bench: completion of slot %0d came %0d cycles after the node of slot %0d, not %0d",
                         completion_slot, completion_at[completion_slot] - node_taken_at[node_end_slot],
                         node_end_slot, offset));
        node_first[side][k] = tie_first == node_end_slot;
      end

    // one change of order on each side, one offset later with the node end in the higher slot
    for (int side = 0; side < 2; side++) begin
      flip[side] = -1;
      for (int k = 0; k < TIE_OFFSETS; k++)
        if (node_first[side][k] && flip[side] < 0)
          flip[side] = k;
      if (flip[side] <= 0)
        fail($sformatf("bench: offsets %0d to %0d show no change of drain order with the node end in slot %0d",
                       TIE_FIRST, TIE_FIRST + TIE_OFFSETS - 1, side == 0 ? TIE_LOW : TIE_HIGH));
      else
        for (int k = flip[side]; k < TIE_OFFSETS; k++)
          if (!node_first[side][k])
            fail($sformatf("slot %0d drained before slot %0d at offset %0d, and after it at offset %0d",
                           side == 0 ? TIE_HIGH : TIE_LOW, side == 0 ? TIE_LOW : TIE_HIGH, TIE_FIRST + k,
                           TIE_FIRST + flip[side]));
    end
    if (flip[0] > 0 && flip[1] > 0) begin
      $display("drain ties: the node end drains first from offset %0d in slot %0d and from offset %0d in slot %0d",
               TIE_FIRST + flip[0], TIE_LOW, TIE_FIRST + flip[1], TIE_HIGH);
      if (flip[1] != flip[0] + 1)
        fail($sformatf("same-cycle ends: the node end in slot %0d drains first from offset %0d, in slot %0d from %0d",
                       TIE_LOW, TIE_FIRST + flip[0], TIE_HIGH, TIE_FIRST + flip[1]));
    end

    set_root(meta[1]);
    slot_mask = '1;
    wait_all_done();
  endtask

  // ---------------------------------------------------------------------------
  // Full leaf queue
  // ---------------------------------------------------------------------------
  // With ROOT at the case's full-queue tree, a packet sends four leaves from
  // each node after its root. While the leaf port takes every leaf, the queue
  // never lacks room at one node every four cycles, so a waiting response is
  // taken four cycles after the previous one. While leaf_ready is held low,
  // the queue fills and node_ready must stay low until it has room again,
  // and every leaf still leaves in the model's order.
  localparam int FULL_SETTLE = 64;
  logic        full_check = 1'b0;
  logic        full_open  = 1'b0;
  logic [31:0] full_root [0:0];
  logic [55:0] full_leaf [0:1023];
  logic [31:0] full_leaf_idx [0:127];
  int          full_leaf_pos [0:SLOTS-1];
  logic        full_ended [0:SLOTS-1];
  int          leaf_ready_run;
  int          leaf_stall_run;
  int          open_cycles;
  int          full_cycles;
  int          full_packets;

  always @(posedge clk) begin
    leaf_ready_run <= leaf_ready ? leaf_ready_run + 1 : 0;
    leaf_stall_run <= leaf_ready ? 0 : leaf_stall_run + 1;
    if (!rst_n || !full_check) begin
      for (int s = 0; s < SLOTS; s++) begin
        full_leaf_pos[s] = 0;
        full_ended[s]    = 1'b0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++)
        if (slot_state[2*s +: 2] == 2'd1) begin
          full_leaf_pos[s] = 0;
          full_ended[s]    = 1'b0;
        end

      // leaves in the model's order
      if (leaf_valid && leaf_ready) begin
        int          s;
        int          p;
        logic [55:0] expected;
        s        = int'(leaf_data[50:48]);
        p        = int'(slot_packet[16*s +: 16]);
        expected = full_leaf[int'(full_leaf_idx[2*p]) + full_leaf_pos[s]];
        if (full_leaf_pos[s] >= int'(full_leaf_idx[2*p+1]))
          fail($sformatf("full queue: packet %0d leaf %0d (pointer %08h), beyond its %0d leaves", p, full_leaf_pos[s],
                         leaf_data[31:0], full_leaf_idx[2*p+1]));
        else if (leaf_data[56:0] !== {expected[53:48], 3'(s), expected[47:0]})
          fail($sformatf("full queue: packet %0d leaf %0d pointer %08h mask %04h count %0d, expected pointer %08h mask %04h count %0d",
                         p, full_leaf_pos[s], leaf_data[31:0], leaf_data[47:32], leaf_data[56:51], expected[31:0],
                         expected[47:32], expected[55:48]));
        full_leaf_pos[s]++;
      end
      if (res_valid && !full_ended[res_slot] && slot_state[2*res_slot +: 2] == 2'd2) begin
        int p;
        p = int'(slot_packet[16*res_slot +: 16]);
        full_ended[res_slot] = 1'b1;
        full_packets++;
        if (full_leaf_pos[res_slot] != int'(full_leaf_idx[2*p+1]))
          fail($sformatf("full queue: packet %0d ended after %0d leaves, expected %0d", p, full_leaf_pos[res_slot],
                         full_leaf_idx[2*p+1]));
      end

      // node_ready against the leaf port
      if (node_valid && since_node >= 3) begin
        if (full_open && leaf_ready_run >= FULL_SETTLE) begin
          open_cycles++;
          if (!node_ready)
            fail($sformatf("full queue: slot %0d response refused %0d cycles after the last node, with leaf_ready high for %0d cycles",
                           node_slot, since_node + 1, leaf_ready_run));
        end
        if (!full_open && leaf_stall_run >= FULL_SETTLE && !node_ready)
          full_cycles++;
      end
    end
  end

  // leaf port open for half the packets, then held low with short openings
  task automatic run_leaf_full();
    open_cycles  = 0;
    full_cycles  = 0;
    full_packets = 0;
    set_root(full_root[0]);
    reg_expect(ADDR_ROOT, root, "root pointer");
    full_open   = 1'b1;
    full_check  = 1'b1;
    load_enable = 1'b1;
    wait (packets_done >= packet_count / 2);

    full_open = 1'b0;
    while (!all_done) begin
      leaf_ready_percent = 0;
      for (int k = 0; k < 160 && !all_done; k++)
        @(posedge clk);
      leaf_ready_percent = 100;
      for (int k = int'($urandom_range(12, 1)); k > 0 && !all_done; k--)
        @(posedge clk);
    end
    leaf_ready_percent = 100;
    wait_all_done();
    full_check = 1'b0;
    $display("full queue: %0d packets, %0d cycles with the leaf port open and a response waiting, %0d refused with it held low",
             full_packets, open_cycles, full_cycles);
    if (full_packets != packet_count)
      fail($sformatf("full queue: %0d of %0d packets checked", full_packets, packet_count));
    if (open_cycles < 100)
      fail($sformatf("bench: only %0d cycles of waiting responses with the leaf port open", open_cycles));
    if (full_cycles == 0)
      fail("bench: the leaf queue never filled while leaf_ready was low");
  endtask

  // ---------------------------------------------------------------------------
  // Directed port events
  // ---------------------------------------------------------------------------
  // A script.hex line holds the packet, the offset from its completion
  // (signed), the slot, the dropped flag, the ray and the value. An
  // exp_regs.hex line holds STICKY, UPD_DROPS, NODE_DROPS, PACKETS and NODES.
  logic [59:0]  script [0:15];
  logic [159:0] expected_registers [0:7];
  logic [515:0] stray [0:0];

  task automatic expect_registers(int index, string what);
    logic [159:0] line;
    line = expected_registers[index];
    reg_expect(ADDR_STICKY,     line[159:128], {"STICKY ", what});
    reg_expect(ADDR_UPD_DROPS,  line[127:96],  {"UPD_DROPS ", what});
    reg_expect(ADDR_NODE_DROPS, line[95:64],   {"NODE_DROPS ", what});
    reg_expect(ADDR_PACKETS,    line[63:32],   {"PACKETS ", what});
    reg_expect(ADDR_NODES,      line[31:0],    {"NODES ", what});
  endtask

  // slot 0 ends and drains, slot 7 ends two cycles later, slots 0 to 3 go on
  task automatic run_drain_order();
    longint released;
    longint first_end;
    reg_write(ADDR_ROOT, root);
    reg_expect(ADDR_ROOT, root, "root pointer");
    slot_mask   = 8'h8F;
    held_slots  = 8'h8F;
    load_enable = 1'b1;
    wait (leaves_accepted >= 5);
    slot_mask = 8'h0F;
    wait_cycles(8);
    if (drain_queue.size() != 0 || res_valid)
      fail("bench: a packet ended before the first completion");

    @(negedge clk);
    script_valid = 1'b1;
    script_word  = {3'd0, 4'd0, 32'hFFFF_FFFF};
    released     = cycle;
    @(negedge clk);
    script_valid = 1'b0;
    @(negedge clk);
    script_valid = 1'b1;
    script_word  = {3'd7, 4'd0, 32'hFFFF_FFFF};
    @(negedge clk);
    script_valid = 1'b0;
    held_slots   = '0;
    @(negedge clk);
    first_end = ended_at[0];
    if (ended_at[0] <= released || ended_at[7] - ended_at[0] != 2)
      fail("bench: slot 7 did not end two cycles after slot 0");

    wait (began_at[7] > released);
    $display("drain order: slot 0 ended in cycle %0d, slot 7 in cycle %0d, and slot 7's drain began in cycle %0d",
             first_end, ended_at[7], began_at[7]);
    $display("drain order: slot 7 drained after slot %0d, with %0d packets waiting behind it", drain_before[7],
             waited_behind[7]);
    if (drain_before[7] != 0)
      fail($sformatf("slot 7's drain followed the drain of slot %0d, not the drain of slot 0 that it waited for",
                     drain_before[7]));
    if (waited_behind[7] == 0)
      fail("bench: no other packet ended while slot 7 waited");
    wait_all_done();
  endtask

  // scripted words around each packet's only completion, one packet at a time
  task automatic run_late_update();
    reg_write(ADDR_ROOT, root);
    reg_expect(ADDR_ROOT, root, "root pointer");
    load_enable = 1'b1;
    for (int p = 0; p < case_packets; p++) begin
      int         first;
      int         last;
      logic [2:0] slot;
      first = 1000;
      last  = -1000;
      slot  = '0;
      for (int i = 0; i < 16; i++)
        if (int'(script[i][59:52]) == p) begin
          int offset;
          offset = int'($signed(script[i][51:44]));
          first  = offset < first ? offset : first;
          last   = offset > last ? offset : last;
          slot   = script[i][42:40];
        end
      if (last < first) begin
        fail($sformatf("the case holds no scripted words for packet %0d", p));
        return;
      end
      slot_mask  = 8'(1) << slot;
      held_slots = 8'(1) << slot;
      wait (leaves_accepted >= p + 1);
      slot_mask = '0;
      wait_cycles(8);

      @(negedge clk);
      for (int offset = first; offset <= last; offset++) begin
        script_valid = 1'b0;
        for (int i = 0; i < 16; i++)
          if (int'(script[i][59:52]) == p && int'($signed(script[i][51:44])) == offset) begin
            script_valid   = 1'b1;
            script_word    = {script[i][42:40], script[i][35:32], script[i][31:0]};
            scripted_drops = scripted_drops + int'(script[i][39:36]);
          end
        @(negedge clk);
      end
      script_valid = 1'b0;

      wait (packets_done >= p + 1);
      wait_cycles(8);
      expect_registers(p, $sformatf("after packet %0d", p));
    end
    wait_all_done();
  endtask

  // a node response for the slot while its root request waits at the port
  task automatic run_early_node();
    longint       waiting_since;
    longint       stray_taken;
    longint       ready_from;
    logic [159:0] stray_line;
    stray_slot = stray[0][514:512];
    stray_data = stray[0][511:0];
    reg_write(ADDR_ROOT, root);
    reg_expect(ADDR_ROOT, root, "root pointer");
    slot_mask   = 8'(1) << stray_slot;
    load_enable = 1'b1;
    @(posedge clk);
    while (!(nreq_valid && nreq_slot == stray_slot))
      @(posedge clk);
    waiting_since = cycle;

    wait_cycles(2);
    @(negedge clk);
    stray_target = stray_target + 1;
    wait (nodes_injected == 1);
    stray_taken = cycle;
    if (!nreq_valid || nreq_ready)
      fail("bench: the root request no longer waits at the port when the stray response is taken");

    // NODES is read before the request can go, the drop registers while it goes
    stray_line = expected_registers[0];
    reg_expect(ADDR_NODES, stray_line[31:0], "NODES after the stray response");
    if (cycle >= waiting_since + 100)
      fail("bench: the NODES read outlasted the 100 cycles with nreq_ready low");
    fork
      begin
        reg_expect(ADDR_NODE_DROPS, stray_line[95:64], "NODE_DROPS after the stray response");
        reg_expect(ADDR_STICKY, stray_line[159:128], "STICKY after the stray response");
      end
      begin
        wait (cycle >= waiting_since + 100);
        @(negedge clk);
        nreq_ready_percent = 100;
        ready_from         = cycle + 1;
      end
    join
    $display("early node: slot %0d's root request waits from cycle %0d, stray response taken by cycle %0d",
             stray_slot, waiting_since, stray_taken);
    $display("early node: nreq_ready high from cycle %0d", ready_from);
    wait_all_done();
    expect_registers(1, "at the end");
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  // +test=NAME, or NAME,NAME,... for tests of one case in turn
  task automatic read_tests();
    int start;
    if (!$value$plusargs("test=%s", run_name))
      run_name = "exact";
    start = 0;
    for (int i = 0; i <= run_name.len(); i++)
      if (i == run_name.len() || run_name[i] == ",") begin
        tests.push_back(run_name.substr(start, i - 1));
        start = i + 1;
      end
    // without +seed the simulator's own seed stands
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    else
      seed = 0;
  endtask

  task automatic configure();
    case (test_name)
      "exact": begin
        case_name          = "exact";
        cache_latency_max  = 24;
        cache_out_of_order = 1'b1;
        tri_latency_min    = 2;
        tri_latency_max    = 40;
      end
      "workload": begin
        case_name = "workload";
      end
      "backpressure": begin
        case_name          = "workload";
        nreq_ready_percent = 60;
        nreq_stall_cycles  = 32;
        node_gap_percent   = 30;
        cache_latency_max  = 40;
        cache_out_of_order = 1'b1;
        leaf_ready_percent = 50;
        tri_latency_max    = 60;
        res_ready_percent  = 40;
        ray_gap_percent    = 20;
        busy_load_percent  = 20;
      end
      "arith": begin
        case_name          = "arith";
        lane_packets       = 1'b1;
        cache_latency_max  = 12;
        cache_out_of_order = 1'b1;
        leaf_ready_percent = 80;
        tri_latency_max    = 20;
        res_ready_percent  = 80;
      end
      "overflow": begin
        case_name          = "overflow";
        cache_latency_max  = 16;
        cache_out_of_order = 1'b1;
        leaf_ready_percent = 70;
        tri_latency_max    = 30;
      end
      "updates": begin
        case_name          = "updates";
        order_check        = 1'b0;
        send_updates       = 1'b1;
        cache_latency_max  = 16;
        cache_out_of_order = 1'b1;
        leaf_ready_percent = 70;
        tri_latency_min    = 3;
        tri_latency_max    = 400;
        stale_percent      = 5;
        zero_percent       = 4;
        pause_percent      = 50;
        res_ready_percent  = 60;
      end
      "reset_clk": begin
        case_name          = "exact";
        cache_latency_max  = 16;
        cache_out_of_order = 1'b1;
        tri_latency_max    = 30;
        node_inject_reset  = 1'b1;
        beat_in_reset      = 1'b1;
      end
      "reset_bypass": begin
        case_name = "exact";
      end
      "reset_reg": begin
        case_name          = "exact";
        cache_latency_max  = 12;
        tri_latency_max    = 20;
      end
      "regmap": begin
        case_name = "overflow";
      end
      "node_drop": begin
        case_name           = "exact";
        cache_latency_max   = 12;
        node_inject_percent = 40;
      end
      "drain_order": begin
        case_name         = "drain_order";
        cache_latency_max = 2;
        res_ready_percent = 30;
        word_percent      = 20;
        drain_check       = 1'b1;
      end
      "late_update": begin
        case_name = "late_update";
      end
      "reset_access": begin
        case_name = "exact";
      end
      "reset_request": begin
        case_name = "exact";
      end
      "early_node": begin
        case_name          = "early_node";
        cache_latency_max  = 1;
        nreq_ready_percent = 0;
      end
      // Its node packets start from the empty node, not from the case's root,
      // so the case's request and leaf lists do not hold for them.
      "drain_ties": begin
        case_name         = "drain_order";
        order_check       = 1'b0;
        cache_latency_max = 1;
      end
      // Its packets start from the full-queue tree, not from the case's root,
      // so the case's request and leaf lists do not hold for them.
      "leaf_full": begin
        case_name         = "workload";
        order_check       = 1'b0;
        cache_latency_max = 1;
      end
      default: begin
        case_name = "exact";
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("packets=%d", packet_limit));
    if (run_case == "")
      run_case = case_name;
    else if (case_name != run_case)
      fail($sformatf("test %s takes case %s, and the tests of one run share the case %s", test_name, case_name,
                     run_case));
    case_dir = {"tests/cases/", run_case};
    $display("run %s: case %s, seed %0d, clk period %0.3f ns", test_name, case_name, seed, period_ns);
    check_file("meta.hex");
    check_file("nodes.hex");
    check_file("rays.hex");
    check_file("exp_tmax.hex");
    check_file("exp_ovf.hex");
    if (order_check) begin
      check_file("exp_req.hex");
      check_file("exp_req_idx.hex");
      check_file("exp_leaf.hex");
      check_file("exp_leaf_idx.hex");
    end
    if (send_updates)
      check_file("tri.hex");
    case (test_name)
      "late_update": begin
        check_file("script.hex");
        check_file("exp_regs.hex");
      end
      "early_node": begin
        check_file("stray.hex");
        check_file("exp_regs.hex");
      end
      "leaf_full": begin
        check_file("full_root.hex");
        check_file("full_leaf.hex");
        check_file("full_leaf_idx.hex");
      end
      default: ;
    endcase
    if (own_errors == 0) begin
      $readmemh({case_dir, "/meta.hex"}, meta);
      root = meta[1];
      if (drain_check)
        $readmemh({case_dir, "/exp_leaf_idx.hex"}, leaf_index);
      if (test_name == "late_update" || test_name == "early_node") begin
        for (int i = 0; i < 8; i++)
          expected_registers[i] = '1;
        $readmemh({case_dir, "/exp_regs.hex"}, expected_registers);
      end
      if (test_name == "late_update") begin
        for (int i = 0; i < 16; i++)
          script[i] = '1;
        $readmemh({case_dir, "/script.hex"}, script);
      end
      if (test_name == "early_node")
        $readmemh({case_dir, "/stray.hex"}, stray);
      if (test_name == "leaf_full") begin
        $readmemh({case_dir, "/full_root.hex"}, full_root);
        $readmemh({case_dir, "/full_leaf_idx.hex"}, full_leaf_idx);
        $readmemh({case_dir, "/full_leaf.hex"}, full_leaf);
      end
    end
  endtask

  task automatic run_traffic();
    reg_write(ADDR_ROOT, root);
    reg_expect(ADDR_ROOT, root, "root pointer");
    load_enable = 1'b1;
    wait_all_done();
  endtask

  // rst_n alone in mid-traffic, with a register read waiting across the first reset
  task automatic run_reset_clk();
    logic [31:0] rdata;
    reg_write(ADDR_ROOT, root);
    load_enable = 1'b1;

    wait (packets_done >= packet_count / 4);
    @(negedge clk);
    hold_load = 1'b1;
    rst_n     = 1'b0;
    repeat (8) @(negedge clk);
    fork
      begin
        reg_read(ADDR_ID, rdata);
        if (rdata !== ID_VALUE)
          fail($sformatf("ID read across a clk reset gave %08h", rdata));
      end
      begin
        repeat (40) @(negedge clk);
        if (!reg_req || reg_ack)
          fail("bench: the ID read is not waiting at the end of the clk reset");
        rst_n = 1'b1;
        if (!node_valid || !ray_valid)
          fail("bench: no node response or ray beat stands in the first cycle after reset");
      end
    join
    reg_write(ADDR_ROOT, root);
    hold_load = 1'b0;

    // second reset, with a register access in the first reg_clk cycle after it
    wait (packets_done >= packet_count / 2);
    @(negedge clk);
    hold_load = 1'b1;
    rst_n     = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    if (!node_valid || !ray_valid)
      fail("bench: no node response or ray beat stands in the first cycle after reset");
    fork
      reg_write(ADDR_ROOT, root);
      begin
        @(posedge reg_clk);
        @(negedge reg_clk);
        if (!reg_req)
          fail("bench: no register request in the first reg_clk cycle after reset");
      end
    join
    hold_load = 1'b0;
    reg_expect(ADDR_ROOT, root, "root pointer rewritten after reset");
    wait_all_done();
    if (packets_done_since_reset == 0)
      fail("no packet completed after the last reset");
  endtask

  // reg_rst_n alone in mid-traffic, with reads running throughout
  task automatic run_reset_reg();
    logic stop;
    int   reads_after;
    int   aborted_reads;
    logic reset_done;
    stop          = 1'b0;
    aborted_reads = 0;
    reset_done  = 1'b0;
    reads_after = 0;
    reg_write(ADDR_ROOT, root);
    load_enable = 1'b1;
    fork
      while (!stop) begin
        logic [31:0] rdata;
        logic        aborted;
        logic [15:0] addr;
        addr = $urandom_range(1) ? ADDR_ID : ADDR_ROOT;
        reg_access(1'b0, addr, 32'h0, rdata, aborted);
        if (aborted)
          aborted_reads++;
        else begin
          if (rdata !== (addr == ADDR_ID ? ID_VALUE : root))
            fail($sformatf("register %04h read %08h during traffic", addr, rdata));
          if (reset_done)
            reads_after++;
        end
      end
      begin
        wait (packets_done >= packet_count / 3);
        wait (reg_req);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (6) @(negedge reg_clk);
        reg_rst_n  = 1'b1;
        reset_done = 1'b1;
        @(posedge reg_clk);
        @(negedge reg_clk);
        if (!reg_req)
          fail("bench: no register request in the first reg_clk cycle after reset");
        wait (all_done);
        wait_cycles(40);
        stop = 1'b1;
      end
    join
    if (reads_after == 0)
      fail("no register read completed after the reg_clk reset");
    if (aborted_reads == 0)
      fail("bench: the reg_clk reset met no read in flight");
  endtask

  // both reset pins low in test mode, which must leave the clk domain running
  task automatic run_reset_bypass();
    logic [31:0] pattern;
    pattern = 32'h1357_9BDF;
    reg_write(ADDR_ROOT, pattern);
    reg_expect(ADDR_ROOT, pattern, "ROOT before the reset in test mode");

    @(negedge clk);
    bypass_test = 1'b1;
    test_mode   = 1'b1;
    wait_cycles(4);
    @(negedge clk);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(8);
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(4);
    bypass_test = 1'b0;

    reg_expect(ADDR_ROOT, pattern, "ROOT after rst_n low in test mode");
  endtask

  // register map, counters and clk resets under a read
  task automatic run_regmap();
    logic [31:0] rdata;
    logic [31:0] status;
    logic [31:0] nodes;
    int          slot;
    int          after_ack;

    // reset values
    reg_expect(ADDR_ID,         ID_VALUE, "ID reset value");
    reg_expect(ADDR_ROOT,       32'h0, "ROOT reset value");
    reg_expect(ADDR_STATUS,     32'h0, "STATUS reset value");
    reg_expect(ADDR_STICKY,     32'h0, "STICKY reset value");
    reg_expect(ADDR_UPD_DROPS,  32'h0, "UPD_DROPS reset value");
    reg_expect(ADDR_NODE_DROPS, 32'h0, "NODE_DROPS reset value");
    reg_expect(ADDR_PACKETS,    32'h0, "PACKETS reset value");
    reg_expect(ADDR_NODES,      32'h0, "NODES reset value");
    reg_expect(16'h0020,        32'h0, "unmapped");
    reg_expect(16'h0104,        32'h0, "unmapped");
    reg_expect(16'hFFFC,        32'h0, "unmapped");

    // read-only and unmapped writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_write(16'h0020, 32'hFFFF_FFFF);
    reg_write(16'h8004, 32'h1234_5678);
    reg_expect(16'h0020, 32'h0, "unmapped after a write");
    reg_expect(ADDR_ROOT, 32'h0, "ROOT after writes elsewhere");

    // ROOT read and write
    reg_write(ADDR_ROOT, 32'hA5A5_5A5A);
    reg_expect(ADDR_ROOT, 32'hA5A5_5A5A, "ROOT pattern");
    reg_write(ADDR_ROOT, 32'h5A5A_A5A5);
    reg_expect(ADDR_ROOT, 32'h5A5A_A5A5, "ROOT pattern");
    reg_write(ADDR_ROOT, root);
    reg_expect(ADDR_ROOT, root, "ROOT pattern");

    // STATUS while one slot is held in its load
    hold_load   = 1'b1;
    load_enable = 1'b1;
    wait (ray_valid && ray_ready);
    wait_cycles(4);
    reg_read(ADDR_STATUS, status);
    slot = -1;
    for (int s = 0; s < SLOTS; s++)
      if (slot_state[2*s +: 2] != 2'd0)
        slot = s;
    if (slot < 0 || status !== (32'h1 << slot))
      fail($sformatf("STATUS read %08h while slot %0d was loading", status, slot));
    hold_load = 1'b0;
    wait_all_done();
    check_counters();

    // STICKY clears by writing ones
    reg_write(ADDR_STICKY, 32'h0);
    reg_expect(ADDR_STICKY, {31'h0, overflows_since_reset > 0}, "STICKY after writing zeros");
    reg_write(ADDR_STICKY, 32'h1);
    reg_expect(ADDR_STICKY, 32'h0, "STICKY after clearing bit 0");

    // dropped node responses and updates
    node_inject_target = 3;
    stale_target       = 5;
    wait (nodes_injected == 3 && stale_sent == 5);
    wait_cycles(20);
    reg_expect(ADDR_NODE_DROPS, 32'd3, "NODE_DROPS after three drops");
    reg_expect(ADDR_UPD_DROPS,  32'd5, "UPD_DROPS after five drops");
    reg_expect(ADDR_STICKY,     32'h6, "STICKY after drops");
    reg_write(ADDR_STICKY, 32'h2);
    reg_expect(ADDR_STICKY,     32'h4, "STICKY after clearing bit 1");
    reg_write(ADDR_STICKY, 32'hFFFF_FFFF);
    reg_expect(ADDR_STICKY,     32'h0, "STICKY after clearing all");

    // counters clear on any write, each on its own
    reg_read(ADDR_NODES, nodes);
    if (nodes == 32'h0)
      fail("NODES reads zero after traffic");
    reg_write(ADDR_NODE_DROPS, 32'h1234_5678);
    reg_expect(ADDR_NODE_DROPS, 32'h0, "NODE_DROPS after a write");
    reg_expect(ADDR_UPD_DROPS,  32'd5, "UPD_DROPS after clearing NODE_DROPS");
    reg_write(ADDR_UPD_DROPS, 32'h0000_0007);
    reg_expect(ADDR_UPD_DROPS,  32'h0, "UPD_DROPS after a write");
    reg_expect(ADDR_PACKETS,    32'(packets_done_since_reset), "PACKETS after clearing the drop counters");
    reg_write(ADDR_PACKETS, 32'hFFFF_FFFF);
    reg_expect(ADDR_PACKETS,    32'h0, "PACKETS after a write");
    reg_expect(ADDR_NODES,      nodes, "NODES after clearing PACKETS");
    reg_write(ADDR_NODES, 32'h8000_0000);
    reg_expect(ADDR_NODES,      32'h0, "NODES after a write");

    // saturation of the dropped-update counter
    stale_target = 5 + 65540;
    wait (stale_sent == 5 + 65540);
    wait_cycles(20);
    reg_expect(ADDR_UPD_DROPS, 32'h0000_FFFF, "UPD_DROPS saturated");
    reg_write(ADDR_UPD_DROPS, 32'h0);
    reg_expect(ADDR_UPD_DROPS, 32'h0, "UPD_DROPS cleared after saturation");

    // a clk reset returns ROOT and the counters to zero
    reg_write(ADDR_ROOT, 32'h0000_1234);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(8);
    reg_expect(ADDR_ROOT,   32'h0, "ROOT after a clk reset");
    reg_expect(ADDR_STICKY, 32'h0, "STICKY after a clk reset");

    // clk reset at every offset through a held read
    hold_cycles = 3;
    after_ack   = 0;
    for (int offset = 0; offset < 48; offset++) begin
      logic [31:0] written;
      logic        acked;
      logic [15:0] addr;
      written = 32'h00C0_FF00 | 32'(offset);
      addr    = offset[0] ? ADDR_ID : ADDR_ROOT;
      reg_write(ADDR_ROOT, written);
      acked = 1'b0;
      fork
        reg_read(addr, rdata);
        begin
          wait (reg_req);
          repeat (offset) @(posedge clk);
          @(negedge clk);
          acked = reg_ack;
          if (reg_ack)
            after_ack++;
          rst_n = 1'b0;
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      if (addr == ADDR_ID && rdata !== ID_VALUE)
        fail($sformatf("ID read gave %08h with a clk reset %0d cycles into the access", rdata, offset));
      if (addr == ADDR_ROOT && rdata !== written && (acked || rdata !== 32'h0))
        fail($sformatf("ROOT read gave %08h (written %08h) with a clk reset %0d cycles into the access%s", rdata,
                       written, offset, acked ? ", after reg_ack rose" : ""));
      wait_cycles(8);
    end
    hold_cycles = 0;
    $display("reset sweep: %0d of 48 clk resets began while reg_ack was high", after_ack);
    if (after_ack < 8)
      fail("bench: too few clk resets fell between reg_ack rising and reg_req falling");
    reg_expect(ADDR_ID, ID_VALUE, "ID after the reset sweep");
  endtask

  // rst_n at each cycle of a ROOT write and of a counter read, from reg_req
  // to well after reg_ack. An access whose reg_ack is still low at the fall
  // waits for the end of the reset, one already acknowledged keeps its data.
  real ack_rise_ns = -1.0;

  always @(posedge reg_ack)
    ack_rise_ns = $realtime;

  task automatic run_reset_access();
    int waited [0:1];
    int kept [0:1];
    int undecided;
    waited[0] = 0;
    waited[1] = 0;
    kept[0]   = 0;
    kept[1]   = 0;
    undecided = 0;
    hold_cycles = 3;
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 48; offset++) begin
        logic [31:0] written;
        logic [31:0] rdata;
        real         fall_ns;
        real         lead_ns;
        logic        decided;
        logic        acked;
        written = 32'h00A5_0000 | 32'(offset);
        reg_write(ADDR_ROOT, 32'h0000_0A00 | 32'(offset));
        if (kind == 1) begin
          stale_target = stale_target + 7;
          wait (stale_sent == 7);
          wait_cycles(8);
        end

        fall_ns     = 0.0;
        ack_rise_ns = -1.0;
        fork
          begin
            if (kind == 0)
              reg_write(ADDR_ROOT, written);
            else
              reg_read(ADDR_UPD_DROPS, rdata);
            lead_ns = ack_rise_ns;
          end
          begin
            wait (reg_req);
            repeat (offset) @(posedge clk);
            @(negedge clk);
            fall_ns = $realtime;
            rst_n   = 1'b0;
            repeat (6) @(negedge clk);
            rst_n = 1'b1;
          end
        join
        wait_cycles(8);

        // a reg_ack rise in the same instant as the fall may go either way
        lead_ns = lead_ns - fall_ns;
        decided = lead_ns < -0.01 || lead_ns > 0.01;
        acked   = lead_ns < 0.0;
        if (!decided)
          undecided++;
        else if (acked)
          kept[kind]++;
        else
          waited[kind]++;

        if (kind == 0) begin
          reg_read(ADDR_ROOT, rdata);
          if (decided && acked && rdata !== 32'h0)
            fail($sformatf("ROOT read %08h after a clk reset %0d cycles into a write already acknowledged", rdata,
                           offset));
          if (decided && !acked && rdata !== written)
            fail($sformatf("ROOT read %08h, written %08h, after a clk reset %0d cycles into a write not yet acknowledged",
                           rdata, written, offset));
          if (!decided && rdata !== 32'h0 && rdata !== written)
            fail($sformatf("ROOT read %08h after a clk reset as the write of %08h was acknowledged", rdata, written));
        end else begin
          if (decided && acked && rdata !== 32'd7)
            fail($sformatf("UPD_DROPS read %08h, not the 7 from before a clk reset %0d cycles into the read", rdata,
                           offset));
          if (decided && !acked && rdata !== 32'h0)
            fail($sformatf("UPD_DROPS read %08h, not the 0 from after a clk reset %0d cycles into the read", rdata,
                           offset));
          if (!decided && rdata !== 32'd7 && rdata !== 32'h0)
            fail($sformatf("UPD_DROPS read %08h with a clk reset as reg_ack rose", rdata));
          reg_expect(ADDR_UPD_DROPS, 32'h0, "UPD_DROPS after the clk reset");
        end
      end
    end
    hold_cycles = 0;
    $display("reset access sweep: write %0d waited, %0d kept; read %0d waited, %0d kept; %0d undecided", waited[0],
             kept[0], waited[1], kept[1], undecided);
    if (waited[0] < 8 || kept[0] < 8 || waited[1] < 8 || kept[1] < 8)
      fail("bench: the clk resets of the access sweep missed one side of reg_ack");
    reg_expect(ADDR_ID, ID_VALUE, "ID after the access sweep");
  endtask

  // reg_rst_n at each point of the first reg_clk cycles of an ID read, while
  // the requester's pins change to a ROOT write as it resets with it
  task automatic run_reset_request();
    logic [31:0] held [0:7];
    logic [31:0] rdata;
    reg_write(ADDR_ROOT, 32'h0000_0A0A);
    stale_target = stale_target + 3;
    wait (stale_sent == 3);
    wait_cycles(8);
    for (int index = 0; index < 8; index++)
      reg_read(16'(4 * index), held[index]);

    for (int step = 0; step < 30; step++) begin
      @(posedge reg_clk);
      #(0.2);
      pins_forced  = 1'b1;
      forced_req   = 1'b1;
      forced_we    = 1'b0;
      forced_addr  = ADDR_ID;
      forced_wdata = 32'h0;
      #(0.1 + 0.4 * real'(step));
      reg_rst_n    = 1'b0;
      forced_req   = 1'b0;
      forced_we    = 1'b1;
      forced_addr  = ADDR_ROOT;
      forced_wdata = 32'h0BAD_000E;
      repeat (3 + step % 3) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      repeat (4) @(posedge reg_clk);
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b after a reg_clk reset %0.1f ns into an access", reg_ack, 0.3 + 0.4 * real'(step)));
      pins_forced = 1'b0;
      reg_read(ADDR_ROOT, rdata);
      if (rdata !== held[1])
        fail($sformatf("ROOT read %08h, held %08h, after a reg_clk reset %0.1f ns into an ID read", rdata, held[1],
                       0.3 + 0.4 * real'(step)));
    end

    for (int index = 0; index < 8; index++) begin
      reg_read(16'(4 * index), rdata);
      if (rdata !== held[index])
        fail($sformatf("register %04h read %08h after the reg_clk resets, %08h before", 4 * index, rdata,
                       held[index]));
    end
  endtask

  initial begin
    read_tests();
    run_case = "";
    foreach (tests[index]) begin
      if (own_errors == 0) begin
        defaults();
        test_name = tests[index];
        configure();
        case_ready = own_errors == 0;

        // a later test starts from a reset of both domains, with the case's packets waiting again
        restart = index > 0;
        start_resets();
        restart = 1'b0;
      end
      if (own_errors == 0) begin
        case (test_name)
          "reset_clk":    run_reset_clk();
          "reset_reg":    run_reset_reg();
          "reset_bypass": run_reset_bypass();
          "reset_access": run_reset_access();
          "reset_request": run_reset_request();
          "regmap":       run_regmap();
          "drain_order":  run_drain_order();
          "late_update":  run_late_update();
          "early_node":   run_early_node();
          "drain_ties":   run_drain_ties();
          "leaf_full":    run_leaf_full();
          default:        run_traffic();
        endcase
        check_counters();
        if (busy_load_percent > 0 && busy_loads == 0)
          fail("bench: no beat 0 waited for a busy slot");
        if (test_name == "workload") begin
          report_throughput();
          run_idle();
        end
      end
    end
    wait_cycles(4);
    finish_run();
  end

endmodule
