module ewc_aligner #(
  parameter int BEAT_W = 512,
  parameter int DEPTH = 8,
  localparam int NW = BEAT_W / 32,
  localparam int CW = $clog2(NW + 1),
  localparam int FW = $clog2(DEPTH + 1)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              drop,

  input  logic              head_valid,
  input  logic [511:0]      head_data,
  input  logic              head_sop,
  input  logic              head_eop,
  input  logic [5:0]        head_bytes,
  output logic              head_take,
  input  logic              next_valid,

  input  logic [FW-1:0]     fifo_free,
  output logic              out_valid,
  output logic [BEAT_W-1:0] out_data,
  output logic [CW-1:0]     out_count,
  output logic              out_mark,
  output logic              out_release
);

  localparam int FIRST_CELL = 32;

  // piece of the head beat
  logic [4:0]    beat_dws;
  logic          last_piece;
  logic [CW-1:0] piece_dws;
  logic          piece_sop;
  logic          piece_eop;
  logic [511:0]  masked_data;
  logic [BEAT_W-1:0] piece_data;
  logic          room;
  logic          piece;
  logic [CW-1:0] acc_count;

  assign beat_dws = head_eop ? 5'(head_bytes[5:2]) + 5'd1 : 5'd16;
  assign masked_data[7:0] = head_data[7:0];

  for (genvar k = 1; k < 64; k++) begin : g_mask
    assign masked_data[8*k +: 8] = (!head_eop || 6'(k) <= head_bytes) ? head_data[8*k +: 8] : 8'h00;
  end

  if (NW == 16) begin : g_wide
    assign last_piece = 1'b1;
    assign piece_dws = CW'(beat_dws);
    assign piece_sop = head_sop;
    assign piece_eop = head_eop;
    assign piece_data = masked_data;
  end else begin : g_narrow
    logic piece_index;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        piece_index <= 1'b0;
      end else if (piece) begin
        piece_index <= !last_piece;
      end
    end

    assign last_piece = piece_index || beat_dws <= 5'd8;
    assign piece_dws = piece_index ? CW'(beat_dws - 5'd8) : (beat_dws > 5'd8 ? CW'(8) : CW'(beat_dws));
    assign piece_sop = head_sop && !piece_index;
    assign piece_eop = head_eop && last_piece;
    assign piece_data = piece_index ? masked_data[511:256] : masked_data[255:0];
  end

  logic          flush;

  assign room = fifo_free > FW'(out_valid);

  // carried DWs of an ended TLP go out alone ahead of a TLP that starts with more
  // than one piece, because that TLP's first entry is held until its first cell is
  // in, and the ended TLP's tail must not wait with it
  assign flush = head_valid && room && piece_sop && !piece_eop && acc_count != '0;
  assign piece = head_valid && room && !flush;
  assign head_take = piece && last_piece;

  // merge with the carried DWs
  logic [BEAT_W-1:0]   acc_data;
  logic [2*BEAT_W-1:0] shifted;
  logic [2*BEAT_W-1:0] merged;
  logic [CW:0]         total;
  logic                full;
  logic                emit;
  logic [CW-1:0]       acc_next;
  logic [CW-1:0]       emit_count;

  assign shifted = {{BEAT_W{1'b0}}, piece_data} << (32 * acc_count);

  for (genvar j = 0; j < 2 * NW; j++) begin : g_merge
    if (j < NW) begin : g_low
      assign merged[32*j +: 32] = (CW'(j) < acc_count) ? acc_data[32*j +: 32] : shifted[32*j +: 32];
    end else begin : g_high
      assign merged[32*j +: 32] = shifted[32*j +: 32];
    end
  end

  // TLP state after this cycle
  logic [5:0] tlp_dws;
  logic       tlp_ended;
  logic       pending;
  logic       dropping;
  logic [5:0] tlp_dws_next;
  logic       tlp_ended_next;
  logic       ready_next;
  logic [6:0] tlp_sum;
  logic       use_piece;
  logic       mark;
  logic       release_now;

  assign use_piece = piece && !drop && !(dropping && !piece_sop);
  assign total = (CW+1)'(acc_count) + (CW+1)'(piece_dws);
  assign full = total >= (CW+1)'(NW);

  always_comb begin
    emit = 1'b0;
    acc_next = acc_count;
    emit_count = acc_count;
    if (use_piece) begin
      if (full) begin
        emit = 1'b1;
        emit_count = CW'(NW);
        acc_next = CW'(total - (CW+1)'(NW));
      end else if (acc_count == '0 && next_valid && piece_eop) begin
        acc_next = CW'(total);
      end else if (piece_eop || acc_count != '0) begin
        emit = 1'b1;
        emit_count = CW'(total);
        acc_next = '0;
      end else begin
        acc_next = CW'(total);
      end
    end else if (acc_count != '0 && tlp_ended && room) begin
      emit = 1'b1;
      emit_count = acc_count;
      acc_next = '0;
    end
  end

  assign tlp_sum = 7'(tlp_dws) + 7'(piece_dws);

  always_comb begin
    tlp_dws_next = tlp_dws;
    tlp_ended_next = tlp_ended;
    if (use_piece) begin
      if (piece_sop) begin
        tlp_dws_next = 6'(piece_dws);
      end else if (tlp_sum > 7'd63) begin
        tlp_dws_next = 6'd63;
      end else begin
        tlp_dws_next = 6'(tlp_sum);
      end
      tlp_ended_next = piece_eop;
    end
  end

  assign ready_next = (tlp_ended_next && acc_next == '0) || ({1'b0, tlp_dws_next} >= 7'(acc_next) + 7'(FIRST_CELL));
  assign release_now = pending && ((use_piece && piece_sop) || ready_next);
  assign mark = use_piece && piece_sop && emit && !ready_next;

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      acc_count <= '0;
      tlp_dws <= '0;
      tlp_ended <= 1'b1;
      pending <= 1'b0;
      dropping <= 1'b1;
    end else begin
      acc_count <= acc_next;
      tlp_dws <= tlp_dws_next;
      tlp_ended <= tlp_ended_next;
      if (mark) begin
        pending <= 1'b1;
      end else if (release_now) begin
        pending <= 1'b0;
      end
      if (piece && piece_sop) begin
        dropping <= 1'b0;
      end
    end
  end

  logic acc_gclk;

  ewc_clk_gate u_acc_gate (
    .clk(clk),
    .en(use_piece),
    .scan_en(scan_en),
    .gclk(acc_gclk)
  );

  always_ff @(posedge acc_gclk) begin
    acc_data <= full ? merged[2*BEAT_W-1:BEAT_W] : merged[BEAT_W-1:0];
  end

  // output register
  logic out_gclk;

  ewc_clk_gate u_out_gate (
    .clk(clk),
    .en(emit),
    .scan_en(scan_en),
    .gclk(out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_data <= merged[BEAT_W-1:0];
    out_count <= emit_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drop) begin
      out_valid <= 1'b0;
      out_mark <= 1'b0;
      out_release <= 1'b0;
    end else begin
      out_valid <= emit;
      out_mark <= mark;
      out_release <= release_now;
    end
  end

endmodule
