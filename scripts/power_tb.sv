// ============================================================================
// power_tb.sv : activity capture around the block testbench
// ============================================================================
module power_tb;

  localparam int QUIET_CYCLES = 1000;

  girasol_rtu_tb bench ();
  power_probe    probe ();

  // ---------------------------------------------------------------------------
  // Idle run
  // ---------------------------------------------------------------------------
  // With +idle_run the bench's ray loads are held off for the whole run, so no
  // packet enters the block, and the register port falls quiet once the root
  // pointer is written and read back. The bench never finishes such a run, so
  // this module ends it after the dump.
  initial begin
    if ($test$plusargs("idle_run"))
      force bench.load_enable = 1'b0;
  end

  int quiet = 0;

  always @(posedge bench.clk)
    quiet <= (bench.rst_n && bench.reg_rst_n && !bench.reg_req && !bench.reg_ack) ? quiet + 1 : 0;

  // ---------------------------------------------------------------------------
  // Dump window
  // ---------------------------------------------------------------------------
  // A workload capture takes its window in ns. An idle capture opens once the
  // register port has been quiet for QUIET_CYCLES and lasts dump_ns. The run
  // goes on for a few cycles after the window, so the tile records cover it.
  string dump_file;
  real   dump_start_ns;
  real   dump_end_ns;
  real   dump_ns;
  logic  dumping = 1'b0;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if ($test$plusargs("idle_run")) begin
        if (!$value$plusargs("dump_ns=%f", dump_ns))
          $fatal(1, "power_tb: an idle run needs dump_ns");
        wait (quiet == QUIET_CYCLES);
        dump_start_ns = $realtime;
        dump_end_ns   = dump_start_ns + dump_ns;
      end else if (!$value$plusargs("dump_start_ns=%f", dump_start_ns) ||
                   !$value$plusargs("dump_end_ns=%f", dump_end_ns)) begin
        $fatal(1, "power_tb: dump_file needs dump_start_ns and dump_end_ns");
      end
      #(dump_start_ns - $realtime);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      dumping = 1'b1;
      #(dump_end_ns - dump_start_ns);
      dumping = 1'b0;
      $dumpflush;
      $display("WINDOW cycles %0d nodes %0d transfers %0d busy %0d reg_cycles %0d", cycles, nodes, transfers, busy,
               reg_cycles);
      $display("DUMPED %0.3f %0.3f", dump_start_ns, $realtime);
      repeat (16) @(posedge bench.clk);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic in the window
  // ---------------------------------------------------------------------------
  int cycles     = 0;
  int nodes      = 0;
  int transfers  = 0;
  int busy       = 0;
  int reg_cycles = 0;

  always @(posedge bench.clk) begin
    if (dumping) begin
      cycles++;
      if (bench.node_valid && bench.node_ready)
        nodes++;
      if ((bench.node_valid && bench.node_ready) || (bench.nreq_valid && bench.nreq_ready) ||
          (bench.leaf_valid && bench.leaf_ready) || (bench.ray_valid && bench.ray_ready) ||
          (bench.res_valid && bench.res_ready) || bench.upd_valid || bench.reg_req || bench.reg_ack)
        transfers++;
      if (bench.slot_state != '0)
        busy++;
    end
  end

  always @(posedge bench.reg_clk)
    if (dumping)
      reg_cycles++;

endmodule
