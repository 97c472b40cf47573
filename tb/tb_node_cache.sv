// ============================================================================
// tb_node_cache.sv : node cache model with latency and injection
// ============================================================================
module tb_node_cache #(
  parameter int SLOTS      = 8,
  parameter int NODE_DEPTH = 65536,
  parameter int QUEUE      = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  longint              cycle,
  input  string               case_dir,
  input  logic                case_ready,
  input  int                  latency_min,
  input  int                  latency_max,
  input  logic                out_of_order,
  input  int                  request_ready_percent,
  input  int                  request_stall_cycles,
  input  int                  response_gap_percent,
  input  int                  inject_percent,
  input  int                  inject_target,
  input  logic                inject_in_reset,
  input  int                  stray_target,
  input  logic [2:0]          stray_slot,
  input  logic [511:0]        stray_data,
  input  logic [2*SLOTS-1:0]  slot_state,
  input  logic [5*SLOTS-1:0]  slot_beats,

  input  logic                nreq_valid,
  output logic                nreq_ready,
  input  logic [31:0]         nreq_addr,
  input  logic [2:0]          nreq_slot,
  output logic                node_valid,
  input  logic                node_ready,
  output logic [511:0]        node_data,
  output logic [2:0]          node_slot,

  output int                  injected,
  output int                  inject_kinds [0:3],
  output int                  error_count
);

  localparam logic [1:0] FREE       = 2'd0;
  localparam logic [1:0] LOADING    = 2'd1;
  localparam logic [1:0] TRAVERSING = 2'd2;

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  logic [511:0] nodes [0:NODE_DEPTH-1];
  logic [31:0]  meta  [0:3];
  int           node_count;

  initial begin
    wait (case_ready);
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/nodes.hex"}, nodes);
    node_count = int'(meta[3]);
    if (node_count > NODE_DEPTH) begin
      $display("ERROR node cache: case holds %0d nodes, bench limit %0d", node_count, NODE_DEPTH);
      error_count = error_count + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pending responses
  // ---------------------------------------------------------------------------
  logic          entry_valid [0:QUEUE-1];
  logic [31:0]   entry_addr  [0:QUEUE-1];
  logic [2:0]    entry_slot  [0:QUEUE-1];
  longint        entry_due   [0:QUEUE-1];
  logic          outstanding [0:SLOTS-1];
  longint        last_accept [0:SLOTS-1];
  logic          presenting;
  logic          presenting_injection;
  int            reset_cycles;
  int            commanded;
  int            strays;
  int            stall_left;

  initial begin
    error_count  = 0;
    injected     = 0;
    commanded    = 0;
    strays       = 0;
    for (int k = 0; k < 4; k++)
      inject_kinds[k] = 0;
    reset_cycles = 0;
    stall_left   = 0;
    presenting   = 1'b0;
    node_valid   = 1'b0;
    nreq_ready   = 1'b0;
    for (int e = 0; e < QUEUE; e++)
      entry_valid[e] = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      outstanding[s] = 1'b0;
      last_accept[s] = -100;
    end
  end

  function automatic logic chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  task automatic fail(string text);
    $display("ERROR cycle %0d node cache: %s", cycle, text);
    error_count = error_count + 1;
  endtask

  // Pick a slot that has no outstanding request and cannot get one before the response lands
  function automatic int injection_slot(logic free_only);
    int candidates [$];
    for (int s = 0; s < SLOTS; s++) begin
      logic [1:0] st;
      st = slot_state[2*s +: 2];
      if (st == FREE || (st == LOADING && slot_beats[5*s +: 5] <= 5'd8))
        candidates.push_back(s);
      else if (!free_only && st == TRAVERSING && !outstanding[s] && last_accept[s] >= cycle - 1)
        candidates.push_back(s);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // A pointer with bits 30:16 set names the node of its low bits, so that a
  // case can send high pointer bits through the stack.
  function automatic int node_line(logic [31:0] pointer);
    if (pointer[30:16] == 15'h7FFF)
      return int'(pointer[15:0]);
    return int'(pointer);
  endfunction

  // reserved fields carry random bits, which the block must ignore
  function automatic logic [511:0] node_word(logic [31:0] pointer);
    logic [511:0] word;
    word          = nodes[node_line(pointer) % NODE_DEPTH];
    word[127:120] = 8'($urandom);
    word[511:480] = 32'($urandom);
    return word;
  endfunction

  function automatic int due_entry();
    int      pick;
    int      count;
    longint  best;
    pick  = -1;
    count = 0;
    best  = 0;
    for (int e = 0; e < QUEUE; e++)
      if (entry_valid[e] && entry_due[e] <= cycle + 1) begin
        count++;
        if (out_of_order) begin
          if ($urandom_range(count - 1) == 0)
            pick = e;
        end else if (pick < 0 || entry_due[e] < best) begin
          pick = e;
          best = entry_due[e];
        end
      end
    return pick;
  endfunction

  // ---------------------------------------------------------------------------
  // Request and response ports
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles == 0) begin
        for (int e = 0; e < QUEUE; e++)
          entry_valid[e] = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
          outstanding[s] = 1'b0;
          last_accept[s] = -100;
        end
        presenting = 1'b0;
        injected   = 0;
        node_valid <= 1'b0;
      end
      reset_cycles <= reset_cycles + 1;
      nreq_ready   <= chance(50);

      // A response for no request stands from late in reset into the first cycle after it
      if (inject_in_reset && reset_cycles == 6) begin
        presenting           = 1'b1;
        presenting_injection = 1'b1;
        node_valid <= 1'b1;
        node_slot  <= 3'($urandom_range(SLOTS - 1));
        node_data  <= node_word(meta[1]);
      end
    end else begin
      reset_cycles <= 0;

      // requests
      if (nreq_valid && nreq_ready) begin
        int free_entry;
        if (outstanding[nreq_slot])
          fail($sformatf("second request for slot %0d before its response", nreq_slot));
        if (node_line(nreq_addr) >= node_count || nreq_addr[31])
          fail($sformatf("request of node %0d, beyond the %0d nodes of the case", nreq_addr, node_count));
        free_entry = -1;
        for (int e = 0; e < QUEUE; e++)
          if (!entry_valid[e] && free_entry < 0)
            free_entry = e;
        if (free_entry < 0)
          fail("more requests outstanding than the model holds");
        else begin
          entry_valid[free_entry] = 1'b1;
          entry_addr[free_entry]  = nreq_addr;
          entry_slot[free_entry]  = nreq_slot;
          entry_due[free_entry]   = cycle + longint'($urandom_range(latency_max, latency_min));
        end
        outstanding[nreq_slot] = 1'b1;
      end
      // ready low for a whole stall now and then, so that requests queue up
      if (stall_left > 0)
        stall_left = stall_left - 1;
      else if (request_stall_cycles > 0 && chance(1))
        stall_left = request_stall_cycles;
      nreq_ready <= stall_left == 0 && chance(request_ready_percent);

      // responses
      if (node_valid && node_ready) begin
        presenting = 1'b0;
        if (presenting_injection)
          injected = injected + 1;
        else begin
          outstanding[node_slot] = 1'b0;
          last_accept[node_slot] = cycle;
        end
      end
      if (!presenting) begin
        int pick;
        int slot;
        node_valid <= 1'b0;
        slot = -1;

        // a stray response aimed at one slot, whatever its state
        if (strays < stray_target) begin
          strays = strays + 1;
          inject_kinds[slot_state[2*stray_slot +: 2]] = inject_kinds[slot_state[2*stray_slot +: 2]] + 1;
          presenting           = 1'b1;
          presenting_injection = 1'b1;
          node_valid <= 1'b1;
          node_slot  <= stray_slot;
          node_data  <= stray_data;
        end else begin
          if (commanded < inject_target)
            slot = injection_slot(1'b1);
          else if (inject_percent > 0 && chance(inject_percent))
            slot = injection_slot(1'b0);
          if (slot >= 0) begin
            if (commanded < inject_target)
              commanded = commanded + 1;
            inject_kinds[slot_state[2*slot +: 2]] = inject_kinds[slot_state[2*slot +: 2]] + 1;
            presenting           = 1'b1;
            presenting_injection = 1'b1;
            node_valid <= 1'b1;
            node_slot  <= 3'(slot);
            node_data  <= node_word(meta[1]);
          end else if (!chance(response_gap_percent)) begin
            pick = due_entry();
            if (pick >= 0) begin
              entry_valid[pick]    = 1'b0;
              presenting           = 1'b1;
              presenting_injection = 1'b0;
              node_valid <= 1'b1;
              node_slot  <= entry_slot[pick];
              node_data  <= node_word(entry_addr[pick]);
            end
          end
        end
      end
    end
  end

endmodule
