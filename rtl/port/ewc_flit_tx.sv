module ewc_flit_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [11:0]  skp_interval,
  input  logic         scramble,
  output logic         boundary,

  input  logic [4:0]   avail,
  input  logic [255:0] window,
  output logic [3:0]   consume,

  input  logic         replay_due,
  input  logic         open_ok,
  input  logic [9:0]   next_seq,
  output logic         replay_start,
  output logic         first_dw,
  output logic         flit_end,
  output logic         flit_end_payload,
  output logic         flit_end_replay,

  output logic         place_write,
  output logic         place_read,
  output logic [2:0]   place_beat,
  output logic [255:0] place_data,

  output logic         p_beat_valid,
  output logic         p_replay,
  output logic         p_skp,
  output logic [2:0]   p_beat,
  output logic         p_scramble,
  output logic [255:0] p_data
);

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_OPEN = 2'd1;
  localparam logic [1:0] KIND_REPLAY = 2'd2;

  // slot sequence
  logic        skp_first;
  logic        skp_second;
  logic [11:0] skp_count;
  logic        skp_due;
  logic [11:0] skp_count_next;
  logic        skp_first_next;
  logic [1:0]  kind_reg;
  logic [2:0]  beat_reg;
  logic        take_skp;
  logic        in_flit;
  logic [1:0]  kind;
  logic [2:0]  beat;
  logic        last_beat;
  logic        drained;
  logic        skp_waited;
  logic        skp_defer;

  // a due ordered set follows the flit that starts a TLP on a drained stream,
  // once, so that a TLP reaching an idle port never waits behind it
  assign skp_defer = skp_due && !skp_first && !skp_waited && !replay_due && open_ok && avail != '0 && drained;
  assign take_skp = enable && boundary && skp_due && !skp_defer;
  assign in_flit = enable && !skp_second && !take_skp;
  assign beat = boundary ? 3'd0 : beat_reg;
  assign last_beat = beat == 3'd7;

  always_comb begin
    kind = kind_reg;
    if (boundary) begin
      if (replay_due) begin
        kind = KIND_REPLAY;
      end else if (open_ok) begin
        kind = KIND_OPEN;
      end else begin
        kind = KIND_IDLE;
      end
    end
  end

  assign replay_start = in_flit && boundary && kind == KIND_REPLAY;
  assign flit_end = in_flit && last_beat;
  assign flit_end_replay = flit_end && kind == KIND_REPLAY;

  // every flit counts towards the next ordered set, and the due flag is registered from the next count
  always_comb begin
    skp_count_next = skp_count;
    skp_first_next = skp_first;
    if (take_skp) begin
      skp_count_next = '0;
      skp_first_next = 1'b0;
    end else if (in_flit && last_beat && skp_count != 12'hfff) begin
      skp_count_next = skp_count + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      boundary <= 1'b1;
      skp_first <= 1'b1;
      skp_due <= 1'b1;
      skp_second <= 1'b0;
      skp_waited <= 1'b0;
      skp_count <= '0;
      kind_reg <= KIND_IDLE;
      beat_reg <= '0;
    end else begin
      skp_second <= take_skp;
      if (boundary && !skp_second) begin
        skp_waited <= skp_defer;
      end
      skp_first <= skp_first_next;
      skp_count <= skp_count_next;
      skp_due <= skp_first_next || (skp_interval != '0 && skp_count_next >= skp_interval);
      if (take_skp) begin
        boundary <= 1'b0;
      end else if (skp_second) begin
        boundary <= 1'b1;
      end else begin
        boundary <= last_beat;
        beat_reg <= beat + 3'd1;
        kind_reg <= kind;
      end
    end
  end

  // placement of the stream into an open flit
  logic       placed;
  logic [9:0] flit_seq;
  logic [3:0] slots;
  logic       open_beat;
  logic       payload;
  logic [9:0] seq;
  logic [255:0] tlp_part;

  assign open_beat = in_flit && kind == KIND_OPEN;
  assign slots = last_beat ? 4'd3 : 4'd8;
  assign consume = !open_beat ? 4'd0 : (avail < 5'(slots) ? 4'(avail) : slots);
  assign first_dw = open_beat && !(placed && !boundary) && consume != '0;
  assign payload = (placed && !boundary) || consume != '0;
  assign seq = first_dw ? next_seq : flit_seq;
  assign flit_end_payload = flit_end && open_beat && payload;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    assign tlp_part[32*s +: 32] = (4'(s) < consume) ? window[32*s +: 32] : 32'h0;
  end

  always_comb begin
    place_data = tlp_part;
    if (last_beat) begin
      place_data[255:96] = '0;
      place_data[103:96] = {7'b0, payload};
      place_data[105:104] = payload ? seq[9:8] : 2'b00;
      place_data[119:112] = payload ? seq[7:0] : 8'h00;
    end
    if (!open_beat) begin
      place_data = '0;
    end
  end

  // stream ran dry in the last new flit (a NOP in its DW 58)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b1;
    end else if (in_flit && last_beat && kind != KIND_REPLAY) begin
      drained <= !(open_beat && consume == slots);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placed <= 1'b0;
      flit_seq <= '0;
    end else begin
      if (open_beat) begin
        placed <= payload;
      end
      if (first_dw) begin
        flit_seq <= next_seq;
      end
    end
  end

  assign place_write = open_beat;
  assign place_read = in_flit && kind == KIND_REPLAY;
  assign place_beat = beat;

  // placement register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_beat_valid <= 1'b0;
      p_replay <= 1'b0;
      p_skp <= 1'b0;
      p_beat <= '0;
      p_scramble <= 1'b0;
    end else begin
      p_beat_valid <= in_flit;
      p_replay <= place_read;
      p_skp <= take_skp || skp_second;
      p_beat <= skp_second ? 3'd1 : beat;
      if (boundary) begin
        p_scramble <= scramble;
      end
    end
  end

  always_ff @(posedge clk) begin
    p_data <= place_data;
  end

endmodule
