module ewc_port #(
  parameter int BEAT_W = 512
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_clk,
  input  logic         tx_rst_n,

  input  logic         link_valid,
  output logic         link_ready,
  input  logic [511:0] link_data,
  input  logic         link_sop,
  input  logic         link_eop,
  input  logic [5:0]   link_bytes,

  input  logic         acknak_valid,
  input  logic         acknak_nak,
  input  logic [9:0]   acknak_seq,

  input  logic         cfg_req,
  input  logic [9:0]   cfg_replay_timer,
  input  logic [11:0]  cfg_skp_interval,
  input  logic         cfg_scramble,
  output logic         cfg_ack,

  input  logic         stat_req,
  input  logic [1:0]   stat_sel,
  output logic         stat_ack,
  output logic [31:0]  stat_data,
  output logic         stat_tx_reset,

  output logic [63:0]  lane0_data,
  output logic [63:0]  lane1_data,
  output logic [63:0]  lane2_data,
  output logic [63:0]  lane3_data,
  output logic         lane0_fwd_clk,
  output logic         lane1_fwd_clk,
  output logic         lane2_fwd_clk,
  output logic         lane3_fwd_clk,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int NW = BEAT_W / 32;
  localparam int CW = $clog2(NW + 1);
  localparam int DEPTH = BEAT_W > 256 ? 8 : 16;
  localparam int FW = $clog2(DEPTH + 1);

  // the aligner and crossing FIFO work in whole halves of a link beat
  if (BEAT_W != 256 && BEAT_W != 512) begin : g_beat_check
    $error("ewc_port: BEAT_W must be 256 or 512");
  end

  // chains are stitched in the layout
  logic scan_unused;

  assign scan_out = '0;
  assign scan_unused = ^scan_in;

  // transmit clock, scan_clk in shift mode
  logic tx_clock;

  ewc_clk_mux u_tx_clk_mux (
    .clk_func(tx_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(tx_clock)
  );

  // resets
  logic core_side_rst_n;
  logic core_link_rst_n;
  logic tx_side_rst_n;

  ewc_port_reset u_reset (
    .core_clk(core_clk),
    .tx_clk(tx_clock),
    .core_rst_n(core_rst_n),
    .tx_rst_n(tx_rst_n),
    .core_side_rst_n(core_side_rst_n),
    .core_link_rst_n(core_link_rst_n),
    .tx_side_rst_n(tx_side_rst_n)
  );

  // link receiver
  logic         head_valid;
  logic [511:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic [5:0]   head_bytes;
  logic         head_take;
  logic         next_valid;

  ewc_link_rx u_link_rx (
    .clk(core_clk),
    .rst_n(core_link_rst_n),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_data(link_data),
    .link_sop(link_sop),
    .link_eop(link_eop),
    .link_bytes(link_bytes),
    .link_ready(link_ready),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_sop(head_sop),
    .head_eop(head_eop),
    .head_bytes(head_bytes),
    .head_take(head_take),
    .next_valid(next_valid)
  );

  // aligner
  logic [FW-1:0]     fifo_free;
  logic              entry_valid;
  logic [BEAT_W-1:0] entry_data;
  logic [CW-1:0]     entry_count;
  logic              entry_mark;
  logic              entry_release;

  ewc_aligner #(.BEAT_W(BEAT_W), .DEPTH(DEPTH)) u_aligner (
    .clk(core_clk),
    .rst_n(core_link_rst_n),
    .scan_en(scan_en),
    .drop(!core_side_rst_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_sop(head_sop),
    .head_eop(head_eop),
    .head_bytes(head_bytes),
    .head_take(head_take),
    .next_valid(next_valid),
    .fifo_free(fifo_free),
    .out_valid(entry_valid),
    .out_data(entry_data),
    .out_count(entry_count),
    .out_mark(entry_mark),
    .out_release(entry_release)
  );

  // crossing FIFO
  logic         chunk_valid;
  logic [255:0] chunk_data;
  logic [3:0]   chunk_count;
  logic         chunk_take;

  ewc_cdc_fifo #(.BEAT_W(BEAT_W), .DEPTH(DEPTH)) u_cdc_fifo (
    .wr_clk(core_clk),
    .wr_rst_n(core_side_rst_n),
    .scan_en(scan_en),
    .wr_valid(entry_valid),
    .wr_data(entry_data),
    .wr_count(entry_count),
    .wr_mark(entry_mark),
    .wr_release(entry_release),
    .wr_free(fifo_free),
    .rd_clk(tx_clock),
    .rd_rst_n(tx_side_rst_n),
    .rd_valid(chunk_valid),
    .rd_data(chunk_data),
    .rd_count(chunk_count),
    .rd_take(chunk_take)
  );

  // DW buffer ahead of placement
  logic [4:0]   avail;
  logic [255:0] window;
  logic [3:0]   consume;

  ewc_dw_buffer u_dw_buffer (
    .clk(tx_clock),
    .rst_n(tx_side_rst_n),
    .scan_en(scan_en),
    .chunk_valid(chunk_valid),
    .chunk_data(chunk_data),
    .chunk_count(chunk_count),
    .chunk_take(chunk_take),
    .avail(avail),
    .window(window),
    .consume(consume)
  );

  // settings
  logic        boundary;
  logic        loaded;
  logic [9:0]  replay_timer;
  logic [11:0] skp_interval;
  logic        scramble;

  ewc_port_cfg u_cfg (
    .clk(tx_clock),
    .rst_n(tx_side_rst_n),
    .boundary(boundary),
    .cfg_req(cfg_req),
    .cfg_replay_timer(cfg_replay_timer),
    .cfg_skp_interval(cfg_skp_interval),
    .cfg_scramble(cfg_scramble),
    .cfg_ack(cfg_ack),
    .loaded(loaded),
    .replay_timer(replay_timer),
    .skp_interval(skp_interval),
    .scramble(scramble)
  );

  // flit placement
  logic         replay_due;
  logic         open_ok;
  logic [9:0]   next_seq;
  logic         replay_start;
  logic         first_dw;
  logic         flit_end;
  logic         flit_end_payload;
  logic         flit_end_replay;
  logic         place_write;
  logic         place_read;
  logic [2:0]   place_beat;
  logic [255:0] place_data;
  logic         p_beat_valid;
  logic         p_replay;
  logic         p_skp;
  logic [2:0]   p_beat;
  logic         p_scramble;
  logic [255:0] p_data;

  ewc_flit_tx u_flit_tx (
    .clk(tx_clock),
    .rst_n(tx_side_rst_n),
    .enable(loaded),
    .skp_interval(skp_interval),
    .scramble(scramble),
    .boundary(boundary),
    .avail(avail),
    .window(window),
    .consume(consume),
    .replay_due(replay_due),
    .open_ok(open_ok),
    .next_seq(next_seq),
    .replay_start(replay_start),
    .first_dw(first_dw),
    .flit_end(flit_end),
    .flit_end_payload(flit_end_payload),
    .flit_end_replay(flit_end_replay),
    .place_write(place_write),
    .place_read(place_read),
    .place_beat(place_beat),
    .place_data(place_data),
    .p_beat_valid(p_beat_valid),
    .p_replay(p_replay),
    .p_skp(p_skp),
    .p_beat(p_beat),
    .p_scramble(p_scramble),
    .p_data(p_data)
  );

  // ACK and NAK
  logic       msg_valid;
  logic       msg_nak;
  logic [9:0] msg_seq;

  ewc_acknak_cdc u_acknak (
    .core_clk(core_clk),
    .core_rst_n(core_side_rst_n),
    .acknak_valid(acknak_valid),
    .acknak_nak(acknak_nak),
    .acknak_seq(acknak_seq),
    .tx_clk(tx_clock),
    .tx_rst_n(tx_side_rst_n),
    .msg_valid(msg_valid),
    .msg_nak(msg_nak),
    .msg_seq(msg_seq)
  );

  // replay buffer and select
  logic [255:0] select_data;
  logic         count_replay;
  logic         count_nak;
  logic         count_drop;

  ewc_replay u_replay (
    .clk(tx_clock),
    .rst_n(tx_side_rst_n),
    .replay_timer(replay_timer),
    .msg_valid(msg_valid),
    .msg_nak(msg_nak),
    .msg_seq(msg_seq),
    .replay_due(replay_due),
    .open_ok(open_ok),
    .next_seq(next_seq),
    .replay_start(replay_start),
    .first_dw(first_dw),
    .flit_end(flit_end),
    .flit_end_payload(flit_end_payload),
    .flit_end_replay(flit_end_replay),
    .place_write(place_write),
    .place_read(place_read),
    .place_beat(place_beat),
    .place_data(place_data),
    .p_replay(p_replay),
    .p_data(p_data),
    .select_data(select_data),
    .count_replay(count_replay),
    .count_nak(count_nak),
    .count_drop(count_drop)
  );

  // CRC and FEC
  logic         s_beat_valid;
  logic         s_skp;
  logic [2:0]   s_beat;
  logic         s_scramble;
  logic [255:0] s_data;
  logic [255:0] f_data;

  ewc_flit_crc u_flit_crc (
    .clk(tx_clock),
    .rst_n(tx_side_rst_n),
    .p_beat_valid(p_beat_valid),
    .p_skp(p_skp),
    .p_beat(p_beat),
    .p_scramble(p_scramble),
    .select_data(select_data),
    .s_beat_valid(s_beat_valid),
    .s_skp(s_skp),
    .s_beat(s_beat),
    .s_scramble(s_scramble),
    .s_data(s_data)
  );

  ewc_flit_fec u_flit_fec (
    .clk(tx_clock),
    .rst_n(tx_side_rst_n),
    .s_beat_valid(s_beat_valid),
    .s_beat(s_beat),
    .s_data(s_data),
    .f_data(f_data)
  );

  // lanes
  ewc_lane_tx u_lane_tx (
    .clk(tx_clock),
    .rst_n(tx_side_rst_n),
    .s_beat_valid(s_beat_valid),
    .s_skp(s_skp),
    .s_skp_second(s_beat[0]),
    .s_scramble(s_scramble),
    .f_data(f_data),
    .lane0_data(lane0_data),
    .lane1_data(lane1_data),
    .lane2_data(lane2_data),
    .lane3_data(lane3_data),
    .lane0_fwd_clk(lane0_fwd_clk),
    .lane1_fwd_clk(lane1_fwd_clk),
    .lane2_fwd_clk(lane2_fwd_clk),
    .lane3_fwd_clk(lane3_fwd_clk)
  );

  // counters
  ewc_port_stat u_stat (
    .clk(tx_clock),
    .rst_n(tx_side_rst_n),
    .scan_en(scan_en),
    .count_flit(first_dw),
    .count_replay(count_replay),
    .count_nak(count_nak),
    .count_drop(count_drop),
    .stat_req(stat_req),
    .stat_sel(stat_sel),
    .stat_ack(stat_ack),
    .stat_data(stat_data),
    .stat_tx_reset(stat_tx_reset)
  );

endmodule
