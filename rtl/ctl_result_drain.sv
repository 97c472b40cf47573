// ============================================================================
// ctl_result_drain.sv : packet drain reads and south result port
// ============================================================================
module ctl_result_drain #(
  parameter int PACKETS = 8
) (
  input  logic               clk,
  input  logic               rst,

  // packet table
  input  logic [PACKETS-1:0] slot_draining,
  input  logic [PACKETS-1:0] slot_finished,
  input  logic [PACKETS-1:0] slot_overflow,
  output logic               done_valid,
  output logic [2:0]         done_slot,

  // drain read register, towards the quadrants
  output logic               drain_valid,
  output logic [2:0]         drain_beat,
  output logic [2:0]         drain_slot,

  // quadrant results
  input  logic [3:0]         result_valid,
  input  logic [3:0][63:0]   result_data,

  // south port
  output logic               res_valid,
  output logic [63:0]        res_data,
  output logic [2:0]         res_beat,
  output logic [2:0]         res_slot,
  output logic               res_overflow,
  input  logic               res_ready
);

  logic               busy;
  logic               issuing;
  logic [2:0]         slot;
  logic [2:0]         pick;
  logic [PACKETS-1:0] waiting;
  logic               pick_valid;
  logic [PACKETS-1:0][PACKETS-1:0] earlier;
  logic [PACKETS-1:0][PACKETS-1:0] ahead;
  logic [PACKETS-1:0][PACKETS-1:0] ended;
  logic [PACKETS-1:0]              ended_row;
  logic [PACKETS-1:0]              ahead_row;
  logic [7:0][63:0]   buffer;
  logic [3:0]         written;
  logic [3:0]         read;
  logic               arrived;
  logic               empty;
  logic [63:0]        arrived_data;
  logic               overflow;
  logic               head_valid;
  logic               head_ready;
  logic [63:0]        head_data;
  logic               take;
  logic               final_beat;
  logic               taken;
  logic               last;

  // oldest ended slot
  // Packets drain in the order in which they end, and packets that end in
  // the same cycle in ascending slot order. earlier[j][i] is written when
  // slot j ends: slot i ended earlier if it is draining then, or ends in the
  // same cycle from a lower slot. A slot is taken in the cycle it ends,
  // before its state reads draining, so that cycle's order is formed from
  // the states directly.
  assign waiting = slot_draining | slot_finished;

  // Each row passes through a whole-row temporary, because Icarus takes
  // only one variable index into a packed array.
  function automatic logic row_bit(logic [PACKETS-1:0] row, int index);
    return row[index];
  endfunction

  always_comb begin
    for (int j = 0; j < PACKETS; j++) begin
      for (int i = 0; i < PACKETS; i++) begin
        ended_row[i] = slot_draining[i] | (slot_finished[i] & (i < j));
      end
      ended[j] = ended_row;
      for (int i = 0; i < PACKETS; i++) begin
        if (slot_finished[j]) begin
          ahead_row[i] = ended_row[i];
        end else begin
          ahead_row[i] = slot_draining[i] & row_bit(earlier[j], i);
        end
      end
      ahead[j] = ahead_row;
    end
  end

  // A slot that ends again has ended after every slot still waiting, so
  // its column is cleared in their rows.
  always_ff @(posedge clk) begin
    for (int j = 0; j < PACKETS; j++) begin
      if (slot_finished[j]) begin
        earlier[j] <= ended[j];
      end else begin
        earlier[j] <= earlier[j] & ~slot_finished;
      end
    end
  end

  always_comb begin
    pick       = 3'd0;
    pick_valid = 1'b0;
    for (int s = 0; s < PACKETS; s++) begin
      if (waiting[s] & (ahead[s] == '0)) begin
        pick       = 3'(s);
        pick_valid = 1'b1;
      end
    end
  end

  // drain reads, beats 0 to 7 in consecutive cycles
  // The buffer holds a whole packet, and the next packet starts only after
  // beat 7 has left, so the reads need no flow control.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      issuing     <= 1'b0;
      drain_valid <= 1'b0;
      drain_beat  <= 3'd0;
    end else if (~busy & pick_valid) begin
      busy        <= 1'b1;
      issuing     <= 1'b1;
      drain_valid <= 1'b1;
      drain_beat  <= 3'd0;
    end else if (issuing) begin
      issuing     <= (drain_beat != 3'd7);
      drain_valid <= (drain_beat != 3'd7);
      drain_beat  <= drain_beat + 3'd1;
    end else if (done_valid) begin
      busy        <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (~busy & pick_valid) begin
      slot     <= pick;
      overflow <= slot_overflow[pick];
    end
  end

  assign drain_slot = slot;

  // result buffer
  assign arrived = result_valid != 4'd0;

  always_comb begin
    arrived_data = 64'd0;
    for (int q = 0; q < 4; q++) begin
      if (result_valid[q]) begin
        arrived_data = arrived_data | result_data[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      buffer[written[2:0]] <= arrived_data;
    end
  end

  // An empty buffer passes the arriving beat straight to the port stage.
  assign empty      = (read == written);
  assign head_valid = ~empty | arrived;
  assign head_data  = empty ? arrived_data : buffer[read[2:0]];
  assign take       = head_valid & head_ready;

  always_ff @(posedge clk) begin
    if (rst | done_valid) begin
      written <= 4'd0;
      read    <= 4'd0;
    end else begin
      if (arrived) begin
        written <= written + 4'd1;
      end
      if (take) begin
        read <= read + 4'd1;
      end
    end
  end

  // south port stage
  ctl_output_stage #(
    .WIDTH       (72),
    .RESET_WIDTH (2)
  ) u_port (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (head_valid),
    .in_data   ({read[2:0] == 3'd7, overflow, slot, read[2:0], head_data}),
    .in_ready  (head_ready),
    .out_valid (res_valid),
    .out_data  ({final_beat, res_overflow, res_slot, res_beat, res_data}),
    .out_ready (res_ready),
    .out_taken (taken)
  );

  // beat 7 accepted
  // The stage carries its own beat 7 flag, so the port flops drive only the
  // pins.
  assign last = taken & final_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= last;
    end
  end

  assign done_slot = slot;

endmodule
