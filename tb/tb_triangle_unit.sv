// ============================================================================
// tb_triangle_unit.sv : triangle unit model, leaves in and updates out
// ============================================================================
module tb_triangle_unit #(
  parameter int SLOTS        = 8,
  parameter int PACKET_DEPTH = 1024,
  parameter int TRI_DEPTH    = 131072,
  parameter int POOL         = 256
) (
  input  logic                clk,
  input  logic                rst_n,
  input  longint              cycle,
  input  string               case_dir,
  input  logic                case_ready,
  input  logic                send_updates,
  input  int                  leaf_ready_percent,
  input  int                  latency_min,
  input  int                  latency_max,
  input  int                  stale_percent,
  input  int                  stale_target,
  input  int                  zero_percent,
  input  logic [SLOTS-1:0]    held_slots,
  input  int                  word_percent,
  input  logic                script_valid,
  input  logic [38:0]         script_word,
  input  logic [2*SLOTS-1:0]  slot_state,
  input  logic [16*SLOTS-1:0] slot_packet,
  input  logic [5*SLOTS-1:0]  slot_beats,

  input  logic                leaf_valid,
  output logic                leaf_ready,
  input  logic [63:0]         leaf_data,
  output logic                upd_valid,
  output logic [38:0]         upd_data,

  output logic [16*SLOTS-1:0] zeroed_rays,
  output int                  leaves_accepted,
  output int                  updates_sent,
  output int                  stale_sent,
  output int                  stale_kinds [0:3],
  output int                  error_count
);

  localparam logic [1:0]  FREE       = 2'd0;
  localparam logic [1:0]  LOADING    = 2'd1;
  localparam logic [1:0]  DRAINING   = 2'd3;
  localparam logic [31:0] COMPLETION = 32'hFFFF_FFFF;
  localparam logic [31:0] MINUS_ZERO = 32'h8000_0000;

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  logic [255:0] rays [0:16*PACKET_DEPTH-1];
  logic [511:0] hits [0:TRI_DEPTH-1];
  logic [31:0]  meta [0:3];
  int           leaf_count;

  initial begin
    wait (case_ready);
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/rays.hex"}, rays);
    leaf_count = int'(meta[2]);
    if (send_updates) begin
      $readmemh({case_dir, "/tri.hex"}, hits);
      if (int'(meta[0]) * leaf_count > TRI_DEPTH) begin
        $display("ERROR triangle unit: case holds %0d hit lines, bench limit %0d", int'(meta[0]) * leaf_count, TRI_DEPTH);
        error_count = error_count + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Leaf pool and last value sent per slot and ray
  // ---------------------------------------------------------------------------
  logic         entry_valid  [0:POOL-1];
  logic [2:0]   entry_slot   [0:POOL-1];
  int           entry_packet [0:POOL-1];
  logic [31:0]  entry_ptr    [0:POOL-1];
  logic [15:0]  entry_mask   [0:POOL-1];
  longint       entry_due    [0:POOL-1];
  logic [31:0]  last_sent    [0:SLOTS-1][0:15];
  logic [15:0]  zeroed       [0:SLOTS-1];
  int           sending;
  int           next_ray;
  int           reset_cycles;
  int           commanded;

  initial begin
    error_count     = 0;
    leaves_accepted = 0;
    updates_sent    = 0;
    stale_sent      = 0;
    commanded       = 0;
    for (int k = 0; k < 4; k++)
      stale_kinds[k] = 0;
    reset_cycles    = 0;
    sending         = -1;
    upd_valid       = 1'b0;
    leaf_ready      = 1'b0;
    for (int e = 0; e < POOL; e++)
      entry_valid[e] = 1'b0;
    for (int s = 0; s < SLOTS; s++)
      zeroed[s] = 16'h0;
  end

  function automatic logic chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  task automatic fail(string text);
    $display("ERROR cycle %0d triangle unit: %s", cycle, text);
    error_count = error_count + 1;
  endtask

  // FP32 order as reals, where NaN is never smaller and -0 equals +0
  function automatic logic [31:0] order_key(logic [31:0] value);
    if (value[30:0] == 31'h0)
      return 32'h8000_0000;
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  function automatic logic is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'h0;
  endfunction

  function automatic logic smaller(logic [31:0] a, logic [31:0] b);
    if (is_nan(a) || is_nan(b))
      return 1'b0;
    return order_key(a) < order_key(b);
  endfunction

  function automatic logic [31:0] hit_distance(int entry, int ray);
    int line;
    line = entry_packet[entry] * leaf_count + int'(entry_ptr[entry]);
    return hits[line % TRI_DEPTH][32*ray +: 32];
  endfunction

  // Next ray of the leaf that improves on the last value sent, or 16
  function automatic int improving_ray(int entry, int from);
    for (int i = from; i < 16; i++)
      if (entry_mask[entry][i]) begin
        logic [31:0] distance;
        distance = hit_distance(entry, i);
        if (distance != COMPLETION && smaller(distance, last_sent[entry_slot[entry]][i]))
          return i;
      end
    return 16;
  endfunction

  function automatic int due_entry();
    int count;
    int pick;
    count = 0;
    pick  = -1;
    for (int e = 0; e < POOL; e++)
      if (entry_valid[e] && entry_due[e] <= cycle + 1 && !held_slots[entry_slot[e]]) begin
        count++;
        if ($urandom_range(count - 1) == 0)
          pick = e;
      end
    return pick;
  endfunction

  // A slot that is free, draining, or early in its load drops every update
  function automatic int stale_slot();
    int candidates [$];
    for (int s = 0; s < SLOTS; s++) begin
      logic [1:0] st;
      st = slot_state[2*s +: 2];
      if (st == FREE || st == DRAINING || (st == LOADING && slot_beats[5*s +: 5] <= 5'd8))
        candidates.push_back(s);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  // ---------------------------------------------------------------------------
  // Leaf and update ports
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_cycles == 0) begin
        for (int e = 0; e < POOL; e++)
          entry_valid[e] = 1'b0;
        sending    = -1;
        stale_sent = 0;
      end
      reset_cycles <= reset_cycles + 1;
      upd_valid    <= 1'b0;
      leaf_ready   <= 1'b0;
    end else begin
      reset_cycles <= 0;

      // loaded t_max is the first value to beat
      for (int s = 0; s < SLOTS; s++)
        if (send_updates && slot_state[2*s +: 2] == LOADING) begin
          zeroed[s] = 16'h0;
          for (int i = 0; i < 16; i++)
            last_sent[s][i] = rays[16*int'(slot_packet[16*s +: 16]) + i][255:224];
        end

      // leaves
      if (leaf_valid && leaf_ready) begin
        int free_entry;
        free_entry = -1;
        for (int e = 0; e < POOL; e++)
          if (!entry_valid[e] && free_entry < 0)
            free_entry = e;
        if (leaf_data[47:32] == 16'h0)
          fail($sformatf("leaf %0d of slot %0d with an empty mask", leaf_data[31:0], leaf_data[50:48]));
        if (send_updates && int'(leaf_data[31:0]) >= leaf_count)
          fail($sformatf("leaf pointer %0d beyond the %0d leaves of the case", leaf_data[31:0], leaf_count));
        if (free_entry < 0)
          fail("more leaves outstanding than the model holds");
        else begin
          entry_valid[free_entry]  = 1'b1;
          entry_slot[free_entry]   = leaf_data[50:48];
          entry_packet[free_entry] = int'(slot_packet[16*leaf_data[50:48] +: 16]);
          entry_ptr[free_entry]    = leaf_data[31:0];
          entry_mask[free_entry]   = leaf_data[47:32];
          entry_due[free_entry]    = cycle + longint'($urandom_range(latency_max, latency_min));
        end
        leaves_accepted <= leaves_accepted + 1;
      end
      // a full pool holds leaf_ready low
      begin
        int occupied;
        occupied = 0;
        for (int e = 0; e < POOL; e++)
          if (entry_valid[e])
            occupied++;
        leaf_ready <= occupied < POOL - 1 && chance(leaf_ready_percent);
      end

      // one word a cycle, a leaf's improving updates and then its completion
      // A scripted word goes out in its own cycle ahead of every other word.
      // Its completion for a held slot retires that slot's oldest held leaf.
      upd_valid <= 1'b0;
      if (script_valid) begin
        logic [2:0] slot;
        int         held;
        slot = script_word[38:36];
        held = -1;
        if (script_word[31:0] == COMPLETION && held_slots[slot]) begin
          for (int e = 0; e < POOL; e++)
            if (entry_valid[e] && entry_slot[e] == slot && e != sending &&
                (held < 0 || entry_due[e] < entry_due[held]))
              held = e;
          if (held < 0)
            fail($sformatf("scripted completion for slot %0d, which has no held leaf", slot));
          else
            entry_valid[held] = 1'b0;
        end
        upd_valid <= 1'b1;
        upd_data  <= script_word;
      end else if (sending < 0 && commanded < stale_target) begin
        int slot;
        slot = stale_slot();
        if (slot >= 0) begin
          commanded  = commanded + 1;
          stale_sent = stale_sent + 1;
          stale_kinds[slot_state[2*slot +: 2]] = stale_kinds[slot_state[2*slot +: 2]] + 1;
          upd_valid <= 1'b1;
          upd_data  <= {3'(slot), 4'($urandom_range(15)), chance(50) ? COMPLETION : 32'h0000_0001};
        end
      end else if (sending < 0 && stale_percent > 0 && chance(stale_percent)) begin
        int slot;
        slot = stale_slot();
        if (slot >= 0) begin
          stale_sent = stale_sent + 1;
          stale_kinds[slot_state[2*slot +: 2]] = stale_kinds[slot_state[2*slot +: 2]] + 1;
          upd_valid <= 1'b1;
          upd_data  <= {3'(slot), 4'($urandom_range(15)), chance(50) ? COMPLETION : 32'h0000_0001};
        end
      end else begin
        if (sending < 0 && (word_percent >= 100 || chance(word_percent))) begin
          sending  = due_entry();
          next_ray = 0;
        end
        if (sending >= 0) begin
          int ray;
          ray = send_updates ? improving_ray(sending, next_ray) : 16;
          upd_valid <= 1'b1;
          if (ray < 16) begin
            logic [31:0] value;
            value = hit_distance(sending, ray);
            // -0 is a t_max write like any other value, and it ends the ray's hits at 0x80000000
            if (smaller(MINUS_ZERO, last_sent[entry_slot[sending]][ray]) && chance(zero_percent)) begin
              value = MINUS_ZERO;
              zeroed[entry_slot[sending]][ray] = 1'b1;
            end
            last_sent[entry_slot[sending]][ray] = value;
            upd_data     <= {entry_slot[sending], 4'(ray), value};
            updates_sent <= updates_sent + 1;
            next_ray = ray + 1;
          end else begin
            // a completion carries a random ray, which the block ignores
            upd_data <= {entry_slot[sending], 4'($urandom_range(15)), COMPLETION};
            entry_valid[sending] = 1'b0;
            sending = -1;
          end
        end
      end
    end

    for (int s = 0; s < SLOTS; s++)
      zeroed_rays[16*s +: 16] <= zeroed[s];
  end

endmodule
