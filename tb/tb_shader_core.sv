// ============================================================================
// tb_shader_core.sv : shader core model, ray load and result check
// ============================================================================
module tb_shader_core #(
  parameter int SLOTS        = 8,
  parameter int PACKET_DEPTH = 4096
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  longint                 cycle,
  input  string                  case_dir,
  input  logic                   case_ready,
  input  int                     packet_limit,
  input  logic                   lane_packets,
  input  logic                   load_enable,
  input  logic [SLOTS-1:0]       slot_mask,
  input  logic                   restart,
  input  logic                   hold_load,
  input  logic                   beat_in_reset,
  input  int                     ray_gap_percent,
  input  int                     busy_load_percent,
  input  int                     pause_percent,
  input  int                     result_ready_percent,
  input  logic [16*SLOTS-1:0]    zeroed_rays,

  output logic                   ray_valid,
  input  logic                   ray_ready,
  output logic [255:0]           ray_data,
  output logic [2:0]             ray_slot,
  input  logic                   res_valid,
  output logic                   res_ready,
  input  logic [63:0]            res_data,
  input  logic [2:0]             res_beat,
  input  logic [2:0]             res_slot,
  input  logic                   res_overflow,

  output logic [2*SLOTS-1:0]     slot_state,
  output logic [16*SLOTS-1:0]    slot_packet,
  output logic [5*SLOTS-1:0]     slot_beats,
  output int                     packet_count,
  output int                     case_packets,
  output int                     packets_done,
  output int                     packets_done_since_reset,
  output int                     overflows_since_reset,
  output logic                   all_done,
  output int                     busy_loads,
  output int                     error_count
);

  localparam logic [1:0] FREE       = 2'd0;
  localparam logic [1:0] LOADING    = 2'd1;
  localparam logic [1:0] TRAVERSING = 2'd2;
  localparam logic [1:0] DRAINING   = 2'd3;

  // ---------------------------------------------------------------------------
  // Case data
  // ---------------------------------------------------------------------------
  logic [255:0] rays     [0:16*PACKET_DEPTH-1];
  logic [31:0]  exp_tmax [0:16*PACKET_DEPTH-1];
  logic [3:0]   exp_ovf  [0:PACKET_DEPTH-1];
  logic [31:0]  meta     [0:3];

  initial begin
    wait (case_ready);
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/rays.hex"}, rays);
    $readmemh({case_dir, "/exp_tmax.hex"}, exp_tmax);
    $readmemh({case_dir, "/exp_ovf.hex"}, exp_ovf);
    case_packets = int'(meta[0]);
    if (packet_limit > 0 && packet_limit < case_packets)
      case_packets = packet_limit;
    packet_count = lane_packets ? case_packets * 257 : case_packets;
    if (packet_count > PACKET_DEPTH) begin
      $display("ERROR shader core: case holds %0d packets, bench limit %0d", packet_count, PACKET_DEPTH);
      error_count = error_count + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot and packet bookkeeping
  // ---------------------------------------------------------------------------
  // packet status 0 waiting, 1 in a slot, 2 done
  logic [1:0]  packet_status [0:PACKET_DEPTH-1];
  logic [1:0]  state         [0:SLOTS-1];
  int          packet_of     [0:SLOTS-1];
  int          next_beat_out [0:SLOTS-1];
  int          beats_in      [0:SLOTS-1];

  logic        loading;
  logic        claim_pending;
  logic        waited_slot_free;
  int          load_slot;
  int          load_packet;
  int          load_beat;
  int          pause_left;
  int          reset_cycles;
  int          drain_slot;
  logic        trace;

  initial begin
    error_count              = 0;
    busy_loads               = 0;
    packet_count             = 0;
    case_packets             = 0;
    packets_done             = 0;
    packets_done_since_reset = 0;
    overflows_since_reset    = 0;
    reset_cycles             = 0;
    drain_slot               = -1;
    trace                    = $test$plusargs("trace");
    loading                  = 1'b0;
    claim_pending            = 1'b0;
    ray_valid                = 1'b0;
    res_ready                = 1'b0;
    for (int p = 0; p < PACKET_DEPTH; p++)
      packet_status[p] = 2'd0;
    for (int s = 0; s < SLOTS; s++) begin
      state[s]         = FREE;
      packet_of[s]     = 0;
      next_beat_out[s] = 0;
      beats_in[s]      = 0;
    end
  end


  function automatic logic chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic int first_waiting_packet();
    for (int p = 0; p < packet_count; p++)
      if (packet_status[p] == 2'd0)
        return p;
    return -1;
  endfunction

  function automatic int random_free_slot();
    int count;
    int pick;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (state[s] == FREE && slot_mask[s])
        count++;
    if (count == 0)
      return -1;
    pick = int'($urandom_range(count - 1));
    for (int s = 0; s < SLOTS; s++)
      if (state[s] == FREE && slot_mask[s]) begin
        if (pick == 0)
          return s;
        pick--;
      end
    return -1;
  endfunction

  // After the case's own packets, each ray of the case fills lanes k to 15 of one packet for every k, and
  // lanes below k miss every box (t_min NaN), so that every tile meets every ray and leads from lane k.
  function automatic logic [255:0] beat_word(int packet, int beat);
    logic [255:0] word;
    int           lane_start;
    if (packet < case_packets)
      return rays[16*packet + beat];
    word       = rays[(packet - case_packets) / 16];
    lane_start = (packet - case_packets) % 16;
    if (beat < lane_start)
      word[223:192] = 32'h7FC0_0000;
    return word;
  endfunction

  function automatic logic [31:0] expected_tmax(int packet, int ray);
    if (packet < case_packets)
      return exp_tmax[16*packet + ray];
    return rays[(packet - case_packets) / 16][255:224];
  endfunction

  function automatic logic expected_overflow(int packet);
    if (packet < case_packets)
      return exp_ovf[packet][0];
    return 1'b0;
  endfunction

  task automatic fail(string text);
    $display("ERROR cycle %0d shader core: %s", cycle, text);
    error_count = error_count + 1;
  endtask

  function automatic int random_busy_slot();
    int count;
    int pick;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (state[s] == TRAVERSING || state[s] == DRAINING)
        count++;
    if (count == 0)
      return -1;
    pick = int'($urandom_range(count - 1));
    for (int s = 0; s < SLOTS; s++)
      if (state[s] == TRAVERSING || state[s] == DRAINING) begin
        if (pick == 0)
          return s;
        pick--;
      end
    return -1;
  endfunction

  task automatic claim_slot();
    state[load_slot]     = LOADING;
    packet_of[load_slot] = load_packet;
    beats_in[load_slot]  = 0;
    claim_pending        = 1'b0;
  endtask

  // slot and packet are chosen when beat 0 is first presented
  // With every slot taken, a beat 0 may be aimed at a busy slot. It claims
  // the slot only when the block takes the beat, so the slot's own packet
  // keeps its bookkeeping through its drain.
  task automatic start_load();
    int packet;
    int slot;
    int busy;
    packet = first_waiting_packet();
    slot   = random_free_slot();
    busy   = -1;
    if (packet >= 0 && slot < 0 && busy_load_percent > 0 && chance(busy_load_percent))
      busy = random_busy_slot();
    if (busy >= 0)
      slot = busy;
    if (packet >= 0 && slot >= 0) begin
      loading               = 1'b1;
      load_slot             = slot;
      load_packet           = packet;
      load_beat             = 0;
      packet_status[packet] = 2'd1;
      if (busy >= 0)
        claim_pending = 1'b1;
      else
        claim_slot();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ray load
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      res_ready    <= 1'b0;
      ray_valid    <= 1'b0;
      if (reset_cycles == 0) begin
        for (int p = 0; p < PACKET_DEPTH; p++)
          if (packet_status[p] == 2'd1)
            packet_status[p] = 2'd0;
        for (int s = 0; s < SLOTS; s++) begin
          state[s]         = FREE;
          packet_of[s]     = 0;
          next_beat_out[s] = 0;
          beats_in[s]      = 0;
        end
        loading                  = 1'b0;
        claim_pending            = 1'b0;
        drain_slot               = -1;
        pause_left               = 0;
        packets_done_since_reset = 0;
        overflows_since_reset    = 0;
      end

      // the next test of a run takes the case from its first packet again
      if (restart) begin
        for (int p = 0; p < PACKET_DEPTH; p++)
          packet_status[p] = 2'd0;
        packets_done <= 0;
      end

      // Present beat 0 late in reset, so that it stands in the first cycle after reset
      if (beat_in_reset && load_enable && reset_cycles >= 6) begin
        if (!loading)
          start_load();
        if (loading) begin
          ray_valid <= 1'b1;
          ray_slot  <= 3'(load_slot);
          ray_data  <= beat_word(load_packet, 0);
        end
      end
    end else begin
      reset_cycles <= 0;

      // slot of a waiting beat 0 as it stood before this edge
      waited_slot_free = loading && state[load_slot] == FREE;

      // result beats, one packet at a time
      if (res_valid && drain_slot >= 0 && int'(res_slot) != drain_slot)
        fail($sformatf("result beat of slot %0d while slot %0d is draining", res_slot, drain_slot));
      if (res_valid && res_ready) begin
        int s;
        int p;
        s = int'(res_slot);
        p = packet_of[s];
        if (state[s] != TRAVERSING && state[s] != DRAINING)
          fail($sformatf("result beat %0d for slot %0d, which holds no traversing packet", res_beat, s));
        else if (int'(res_beat) != next_beat_out[s])
          fail($sformatf("slot %0d result beat %0d, expected beat %0d", s, res_beat, next_beat_out[s]));
        else begin
          for (int half = 0; half < 2; half++) begin
            int          ray;
            logic [31:0] expected;
            ray      = 2*int'(res_beat) + half;
            expected = zeroed_rays[16*s + ray] ? 32'h8000_0000 : expected_tmax(p, ray);
            if (res_data[32*half +: 32] !== expected)
              fail($sformatf("packet %0d ray %0d t_max %08h, expected %08h", p, ray, res_data[32*half +: 32], expected));
          end
          if (res_overflow !== expected_overflow(p))
            fail($sformatf("packet %0d overflow flag %0b, expected %0b", p, res_overflow, expected_overflow(p)));
          state[s]         = DRAINING;
          drain_slot       = s;
          next_beat_out[s] = next_beat_out[s] + 1;
          if (res_beat == 3'd7) begin
            drain_slot       = -1;
            state[s]         = FREE;
            next_beat_out[s] = 0;
            packet_status[p] = 2'd2;
            packets_done             <= packets_done + 1;
            packets_done_since_reset <= packets_done_since_reset + 1;
            if (expected_overflow(p))
              overflows_since_reset <= overflows_since_reset + 1;
          end
        end
      end
      if (res_valid) begin
        if (state[res_slot] == TRAVERSING)
          state[res_slot] = DRAINING;
      end
      res_ready <= chance(result_ready_percent);

      // ray beats
      if (ray_valid && ray_ready) begin
        if (load_beat == 0 && claim_pending) begin
          if (!waited_slot_free)
            fail($sformatf("beat 0 for slot %0d taken while the slot was still busy", load_slot));
          claim_slot();
          busy_loads <= busy_loads + 1;
        end
        if (trace && load_beat == 0)
          $display("cycle %0d: packet %0d loads into slot %0d", cycle, load_packet, load_slot);
        beats_in[load_slot] = load_beat + 1;
        if (load_beat == 15) begin
          state[load_slot] = TRAVERSING;
          loading          = 1'b0;
        end else begin
          load_beat = load_beat + 1;
          if (load_beat == 6 && chance(pause_percent))
            pause_left = 24;
        end
      end
      if (!(ray_valid && !ray_ready)) begin
        ray_valid <= 1'b0;
        if (pause_left > 0)
          pause_left = pause_left - 1;
        else if (load_enable) begin
          if (!loading)
            start_load();
          // ray_slot is read on beat 0 only, so later beats carry a random slot
          if (loading && !(hold_load && load_beat > 0) && !chance(ray_gap_percent)) begin
            ray_valid <= 1'b1;
            ray_slot  <= load_beat == 0 ? 3'(load_slot) : 3'($urandom_range(SLOTS - 1));
            ray_data  <= beat_word(load_packet, load_beat);
          end
        end
      end
    end

    // other models see the slot table as it stood at the clock edge
    for (int s = 0; s < SLOTS; s++) begin
      slot_state[2*s +: 2]    <= state[s];
      slot_packet[16*s +: 16] <= 16'(packet_of[s]);
      slot_beats[5*s +: 5]    <= 5'(beats_in[s]);
    end
  end

  assign all_done = packet_count > 0 && packets_done == packet_count;

endmodule
