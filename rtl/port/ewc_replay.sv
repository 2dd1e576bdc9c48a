module ewc_replay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [9:0]   replay_timer,

  input  logic         msg_valid,
  input  logic         msg_nak,
  input  logic [9:0]   msg_seq,

  output logic         replay_due,
  output logic         open_ok,
  output logic [9:0]   next_seq,
  input  logic         replay_start,
  input  logic         first_dw,
  input  logic         flit_end,
  input  logic         flit_end_payload,
  input  logic         flit_end_replay,

  input  logic         place_write,
  input  logic         place_read,
  input  logic [2:0]   place_beat,
  input  logic [255:0] place_data,

  input  logic         p_replay,
  input  logic [255:0] p_data,
  output logic [255:0] select_data,

  output logic         count_replay,
  output logic         count_nak,
  output logic         count_drop
);

  // link state
  logic [9:0] ack_seq;
  logic [4:0] outstanding;
  logic [3:0] tail;
  logic [4:0] replay_left;
  logic [3:0] replay_slot;
  logic       pending;
  logic [9:0] timer;

  // distance from the last acknowledged number, modulo 1023, taken a cycle ahead; messages come
  // several cycles apart, so no other message moves the acknowledged number in between
  logic [10:0] diff_raw;
  logic        msg_q_valid;
  logic        msg_q_nak;
  logic [9:0]  msg_q_seq;
  logic [9:0]  msg_q_diff;

  assign diff_raw = {1'b0, msg_seq} - {1'b0, ack_seq};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_q_valid <= 1'b0;
      msg_q_nak <= 1'b0;
      msg_q_seq <= '0;
      msg_q_diff <= '0;
    end else begin
      msg_q_valid <= msg_valid;
      msg_q_nak <= msg_nak;
      msg_q_seq <= msg_seq;
      msg_q_diff <= diff_raw[10] ? diff_raw[9:0] + 10'd1023 : diff_raw[9:0];
    end
  end

  // messages wait one cycle when a replay starts, so that a slot is never chosen from stale counts
  logic       held_valid;
  logic       held_nak;
  logic [9:0] held_seq;
  logic [9:0] held_diff;
  logic       take_valid;
  logic       take_nak;
  logic [9:0] take_seq;
  logic [9:0] diff;
  logic       apply;

  assign take_valid = held_valid || msg_q_valid;
  assign take_nak = held_valid ? held_nak : msg_q_nak;
  assign take_seq = held_valid ? held_seq : msg_q_seq;
  assign diff = held_valid ? held_diff : msg_q_diff;
  assign apply = take_valid && !replay_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_nak <= 1'b0;
      held_seq <= '0;
      held_diff <= '0;
    end else begin
      held_valid <= take_valid && replay_start;
      held_nak <= take_nak;
      held_seq <= take_seq;
      held_diff <= diff;
    end
  end

  // range check
  logic        accept;
  logic [4:0]  freed;
  logic [4:0]  outstanding_next;
  logic [4:0]  replay_left_base;
  logic [4:0]  replay_left_next;

  assign accept = apply && take_seq != '0 && diff <= 10'(outstanding);
  assign freed = accept ? 5'(diff) : 5'd0;
  assign outstanding_next = outstanding - freed + 5'(first_dw);
  assign replay_left_base = (outstanding - freed) < replay_left ? outstanding - freed : replay_left;

  // the choice for the next flit slot is registered from the next state, so that it is
  // ready at the boundary and the SRAM address comes from registers
  logic [4:0]  plan_count;
  logic [3:0]  plan_slot;
  logic [3:0]  tail_next;
  logic        pending_next;
  logic [4:0]  plan_count_next;
  logic        timer_tick;
  logic        timer_hit;
  logic [9:0]  timer_step;

  assign timer_step = timer + 10'd1;
  assign timer_hit = replay_timer != '0 && timer_step >= replay_timer;
  assign timer_tick = flit_end && !flit_end_replay && replay_left == '0 && outstanding != '0;

  assign replay_left_next = replay_start ? plan_count - 5'd1 : replay_left_base;
  assign tail_next = tail + 4'(flit_end_payload);

  always_comb begin
    pending_next = pending;
    if (replay_start) begin
      pending_next = 1'b0;
    end else if (accept && take_nak) begin
      pending_next = 1'b1;
    end else if (timer_tick && timer_hit) begin
      pending_next = 1'b1;
    end
    if (outstanding_next == '0) begin
      pending_next = 1'b0;
    end
  end

  assign plan_count_next = pending_next ? outstanding_next : replay_left_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_seq <= 10'd1023;
      next_seq <= 10'd1;
      outstanding <= '0;
      tail <= '0;
      replay_left <= '0;
      replay_slot <= '0;
      pending <= 1'b0;
      timer <= '0;
      replay_due <= 1'b0;
      open_ok <= 1'b1;
      plan_count <= '0;
      plan_slot <= '0;
    end else begin
      if (accept) begin
        ack_seq <= take_seq;
      end
      if (first_dw) begin
        next_seq <= next_seq == 10'd1023 ? 10'd1 : next_seq + 10'd1;
      end
      tail <= tail_next;
      outstanding <= outstanding_next;
      replay_left <= replay_left_next;
      pending <= pending_next;
      if (replay_start) begin
        replay_slot <= plan_slot;
      end

      if (replay_start || freed != '0) begin
        timer <= '0;
      end else if (timer_tick && !timer_hit) begin
        timer <= timer_step;
      end

      replay_due <= plan_count_next != '0;
      open_ok <= outstanding_next < 5'd16;
      plan_count <= plan_count_next;
      plan_slot <= tail_next - 4'(plan_count_next);
    end
  end

  // replay buffer, one single-port SRAM a lane
  logic [3:0]   read_slot;
  logic [6:0]   address;
  logic [255:0] read_data;

  always_comb begin
    read_slot = replay_slot;
    if (replay_start) begin
      read_slot = plan_slot;
    end
  end

  assign address = place_write ? {tail, place_beat} : {read_slot, place_beat};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ewc_sram_1p u_sram (
      .clk(clk),
      .ce(place_write || place_read),
      .we(place_write),
      .addr(address),
      .wdata(place_data[64*lane +: 64]),
      .rdata(read_data[64*lane +: 64])
    );
  end

  assign select_data = p_replay ? read_data : p_data;

  assign count_replay = replay_start && pending;
  assign count_nak = accept && take_nak;
  assign count_drop = apply && !accept;

endmodule
