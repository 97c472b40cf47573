// ============================================================================
// rtu_tile_tb.sv : self-checking testbench of the traversal tile
// ============================================================================
module rtu_tile_tb;

  localparam int MAX_EVENTS  = 12288;
  localparam int MAX_NODES   = 3072;
  localparam int MAX_RAYS    = 4096;
  localparam int MAX_UPDATES = 4096;
  localparam int MAX_RESULTS = 12288;
  localparam int MAX_DRAINS  = 4096;

  // expectation codes from the case generator
  localparam logic [1:0] EXPECT_LOW   = 2'd0;
  localparam logic [1:0] EXPECT_CHECK = 2'd1;
  localparam logic [1:0] EXPECT_SKIP  = 2'd2;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------
  real    period_ns;
  logic   clk   = 1'b0;
  longint cycle = 0;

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

  // ---------------------------------------------------------------------------
  // Tile under test
  // ---------------------------------------------------------------------------
  logic         rst         = 1'b1;
  logic         scan_en     = 1'b0;
  logic         scan_in     = 1'b0;
  logic         scan_out;
  logic         rd_valid    = 1'b0;
  logic [2:0]   rd_slot     = '0;
  logic         node_valid  = 1'b0;
  logic [95:0]  node_origin = '0;
  logic [23:0]  node_exp    = '0;
  logic [191:0] node_planes = '0;
  logic         ld_valid    = 1'b0;
  logic [2:0]   ld_slot     = '0;
  logic [255:0] ld_ray      = '0;
  logic         up_valid    = 1'b0;
  logic [2:0]   up_slot     = '0;
  logic [31:0]  up_tmax     = '0;
  logic         dr_valid    = 1'b0;
  logic [2:0]   dr_slot     = '0;
  logic         hit_valid;
  logic         hit;
  logic [19:0]  hit_dist;
  logic         dr_out_valid;
  logic [31:0]  dr_tmax;

  rtu_tile dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rd_valid     (rd_valid),
    .rd_slot      (rd_slot),
    .node_valid   (node_valid),
    .node_origin  (node_origin),
    .node_exp     (node_exp),
    .node_planes  (node_planes),
    .ld_valid     (ld_valid),
    .ld_slot      (ld_slot),
    .ld_ray       (ld_ray),
    .up_valid     (up_valid),
    .up_slot      (up_slot),
    .up_tmax      (up_tmax),
    .dr_valid     (dr_valid),
    .dr_slot      (dr_slot),
    .hit_valid    (hit_valid),
    .hit          (hit),
    .hit_dist     (hit_dist),
    .dr_out_valid (dr_out_valid),
    .dr_tmax      (dr_tmax)
  );

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------
  logic [23:0]  events  [MAX_EVENTS];
  logic [311:0] nodes   [MAX_NODES];
  logic [255:0] rays    [MAX_RAYS];
  logic [31:0]  updates [MAX_UPDATES];
  logic [23:0]  results [MAX_RESULTS];
  logic [31:0]  drains  [MAX_DRAINS];
  logic [31:0]  meta    [6];

  string test_name;
  string case_dir;
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: cycle %0d: %s", cycle, message);
  endtask

  task automatic check_file(input string stem);
    int handle;
    handle = $fopen({case_dir, "/", stem}, "r");
    if (handle == 0)
      fail($sformatf("case file %s/%s is missing", case_dir, stem));
    else
      $fclose(handle);
  endtask

  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "corners";
    case_dir = {"tests/cases/tile/", test_name};
    $display("run %s: clk period %0.3f ns", test_name, period_ns);
    check_file("meta.hex");
    check_file("events.hex");
    check_file("nodes.hex");
    check_file("rays.hex");
    check_file("updates.hex");
    check_file("results.hex");
    check_file("drains.hex");
    if (errors == 0) begin
      meta = '{default: '0};
      $readmemh({case_dir, "/meta.hex"}, meta);
      if (meta[0] == 0 || meta[0] > MAX_EVENTS || meta[1] > MAX_NODES || meta[2] > MAX_RAYS ||
          meta[3] > MAX_UPDATES || meta[4] > MAX_RESULTS || meta[5] > MAX_DRAINS)
        fail($sformatf("case sizes out of range: %0d events, %0d nodes, %0d rays, %0d updates, %0d results, %0d drains",
                       meta[0], meta[1], meta[2], meta[3], meta[4], meta[5]));
    end
    if (errors == 0) begin
      $readmemh({case_dir, "/events.hex"}, events);
      $readmemh({case_dir, "/nodes.hex"}, nodes);
      $readmemh({case_dir, "/rays.hex"}, rays);
      $readmemh({case_dir, "/updates.hex"}, updates);
      $readmemh({case_dir, "/results.hex"}, results);
      $readmemh({case_dir, "/drains.hex"}, drains);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus and checks, one event word per cycle
  // ---------------------------------------------------------------------------
  int node_index    = 0;
  int ray_index     = 0;
  int update_index  = 0;
  int result_index  = 0;
  int drain_index   = 0;
  int children      = 0;
  int distances     = 0;
  int drain_checks  = 0;
  int timing_checks = 0;

  function automatic logic [31:0] noise32();
    return $urandom();
  endfunction

  task automatic drive(input logic [23:0] word);
    logic [311:0] node_word;

    // unused payload carries noise, never a stale value
    rst         = word[0];
    rd_valid    = word[1];
    rd_slot     = word[1] ? word[4:2] : 3'(noise32());
    node_valid  = word[5];
    ld_valid    = word[6];
    ld_slot     = word[6] ? word[9:7] : 3'(noise32());
    up_valid    = word[10];
    up_slot     = word[10] ? word[13:11] : 3'(noise32());
    up_tmax     = noise32();
    dr_valid    = word[14];
    dr_slot     = word[14] ? word[17:15] : 3'(noise32());

    if (word[10]) begin
      up_tmax = updates[update_index];
      update_index++;
    end

    for (int k = 0; k < 8; k++)
      ld_ray[32*k +: 32] = noise32();
    if (word[6]) begin
      ld_ray = rays[ray_index];
      ray_index++;
    end

    for (int k = 0; k < 3; k++)
      node_origin[32*k +: 32] = noise32();
    node_exp = 24'(noise32());
    for (int k = 0; k < 6; k++)
      node_planes[32*k +: 32] = noise32();
    if (word[5]) begin
      node_word   = nodes[node_index];
      node_origin = node_word[95:0];
      node_exp    = node_word[119:96];
      node_planes = node_word[311:120];
      node_index++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Valid timing from the pins alone
  // ---------------------------------------------------------------------------
  // A request at the pins in cycle issued leaves in cycle leaving unless rst
  // is high in some cycle from issued-1 on. The interface does not fix how
  // soon rst clears an output, so a reset in the last two cycles leaves that
  // cycle's valid unchecked.
  localparam int FATE_NONE    = 0;
  localparam int FATE_DUE     = 1;
  localparam int FATE_UNKNOWN = 2;

  logic reset_row [MAX_EVENTS];
  logic node_row  [MAX_EVENTS];
  logic drain_row [MAX_EVENTS];

  function automatic int fate(input int issued, input int leaving, input logic requested);
    if (issued < 0 || !requested)
      return FATE_NONE;
    for (int r = (issued > 0 ? issued - 1 : 0); r <= leaving; r++)
      if (reset_row[r])
        return r <= leaving - 2 ? FATE_NONE : FATE_UNKNOWN;
    return FATE_DUE;
  endfunction

  task automatic check_timing(input int row, input logic [23:0] word);
    logic [1:0] hit_code;
    logic [1:0] drain_code;
    logic       hit_due;
    logic       hit_unknown;
    logic       drain_due;
    logic       drain_unknown;
    int         outcome;

    hit_code       = word[19:18];
    drain_code     = word[21:20];
    reset_row[row] = word[0];
    node_row[row]  = word[5];
    drain_row[row] = word[14];

    // child c of a node at the pins in cycle T leaves in T+8+c
    hit_due     = 1'b0;
    hit_unknown = row < 2;
    for (int c = 0; c < 4; c++) begin
      outcome = fate(row - 8 - c, row, row - 8 - c >= 0 ? node_row[row - 8 - c] : 1'b0);
      hit_due     |= outcome == FATE_DUE;
      hit_unknown |= outcome == FATE_UNKNOWN;
    end

    // dr_slot in cycle D gives dr_tmax in D+2
    outcome       = fate(row - 2, row, row >= 2 ? drain_row[row - 2] : 1'b0);
    drain_due     = outcome == FATE_DUE;
    drain_unknown = row < 2 || outcome == FATE_UNKNOWN;

    if (hit_due || !hit_unknown) begin
      timing_checks++;
      if (hit_valid !== hit_due)
        fail($sformatf("hit_valid %b, the pipeline gives %b", hit_valid, hit_due));
      if ((hit_code == EXPECT_CHECK) !== hit_due || (hit_code == EXPECT_SKIP))
        fail($sformatf("case file expects hit code %0d where the pipeline gives %b", hit_code, hit_due));
    end
    if (drain_due || !drain_unknown) begin
      timing_checks++;
      if (dr_out_valid !== drain_due)
        fail($sformatf("dr_out_valid %b, the drain read gives %b", dr_out_valid, drain_due));
      if ((drain_code == EXPECT_CHECK) !== drain_due || (drain_code == EXPECT_SKIP))
        fail($sformatf("case file expects drain code %0d where the drain read gives %b", drain_code, drain_due));
    end
  endtask

  task automatic check(input logic [23:0] word);
    logic [1:0]  hit_code;
    logic [1:0]  drain_code;
    logic [23:0] expected;

    hit_code   = word[19:18];
    drain_code = word[21:20];

    // scan_out is not judged: the scan chain is inserted after synthesis, so
    // scan_out is 0 in the RTL and the last chain flop's output in a netlist.

    if (hit_code == EXPECT_LOW) begin
      if (hit_valid !== 1'b0)
        fail($sformatf("hit_valid %b where no child is due", hit_valid));
    end else if (hit_code == EXPECT_CHECK) begin
      expected = results[result_index];
      result_index++;
      children++;
      if (hit_valid !== 1'b1)
        fail($sformatf("hit_valid %b where result %0d is due", hit_valid, result_index - 1));
      else if (hit !== expected[20])
        fail($sformatf("result %0d: hit %b, expected %b", result_index - 1, hit, expected[20]));
      else if (expected[20]) begin
        distances++;
        if (hit_dist !== expected[19:0])
          fail($sformatf("result %0d: hit_dist %05h, expected %05h", result_index - 1, hit_dist, expected[19:0]));
      end
    end

    if (drain_code == EXPECT_LOW) begin
      if (dr_out_valid !== 1'b0)
        fail($sformatf("dr_out_valid %b where no drain is due", dr_out_valid));
    end else if (drain_code == EXPECT_CHECK) begin
      drain_checks++;
      if (dr_out_valid !== 1'b1)
        fail($sformatf("dr_out_valid %b where drain %0d is due", dr_out_valid, drain_index));
      else if (dr_tmax !== drains[drain_index])
        fail($sformatf("drain %0d: dr_tmax %08h, expected %08h", drain_index, dr_tmax, drains[drain_index]));
      drain_index++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  task automatic finish_run();
    $display("summary: %0d cycles, %0d nodes, %0d rays, %0d children (%0d distances), %0d drains, %0d timing checks",
             cycle, node_index, ray_index, children, distances, drain_checks, timing_checks);
    if (errors == 0 && (node_index != meta[1] || ray_index != meta[2] || update_index != meta[3] ||
                        result_index != meta[4] || drain_index != meta[5]))
      fail("case files and event stream disagree");
    if (errors == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("ERROR: %0d check(s) failed in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // outputs of a cycle are checked and its inputs driven at the falling edge
  initial begin
    load_case();
    if (errors == 0) begin
      for (int t = 0; t < int'(meta[0]); t++) begin
        @(negedge clk);
        check(events[t]);
        check_timing(t, events[t]);
        drive(events[t]);
        if (errors > 0)
          break;
      end
    end
    finish_run();
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // watchdog
  initial begin
    #(period_ns * real'(MAX_EVENTS + 1000));
    fail("watchdog: run did not finish");
    finish_run();
  end

endmodule
