module ewc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ewc_tb_pkg::*;

  // clocks and resets
  real core_period = 0.709;
  real core_high;
  logic core_clk = 0;
  logic tx_clk [8];
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  logic tx_rst_n [8] = '{8{1'b0}};

  // crossbar streams
  logic xbar_valid [2] = '{2{1'b0}};
  logic [1023:0] xbar_data [2];
  logic xbar_sop [2] = '{2{1'b0}};
  logic xbar_eop [2] = '{2{1'b0}};
  logic [6:0] xbar_bytes [2];
  logic [2:0] xbar_port [2];
  logic [7:0] xbar_credit [2];
  logic xbar_ready [2];

  // ACK/NAK
  logic acknak_valid [8] = '{8{1'b0}};
  logic acknak_nak [8] = '{8{1'b0}};
  logic [9:0] acknak_seq [8] = '{8{10'd0}};

  // AXI4-Lite
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic cfg_phase;

  // lanes and test
  logic [63:0] lane_data [8][4];
  logic lane_fwd_clk [8][4];
  logic scan_en = 0;
  logic test_mode = 0;
  logic [79:0] scan_in = '0;
  logic [79:0] scan_out;

  ewc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .tx_clk0(tx_clk[0]),
    .tx_clk1(tx_clk[1]),
    .tx_clk2(tx_clk[2]),
    .tx_clk3(tx_clk[3]),
    .tx_clk4(tx_clk[4]),
    .tx_clk5(tx_clk[5]),
    .tx_clk6(tx_clk[6]),
    .tx_clk7(tx_clk[7]),
    .tx_rst_n0(tx_rst_n[0]),
    .tx_rst_n1(tx_rst_n[1]),
    .tx_rst_n2(tx_rst_n[2]),
    .tx_rst_n3(tx_rst_n[3]),
    .tx_rst_n4(tx_rst_n[4]),
    .tx_rst_n5(tx_rst_n[5]),
    .tx_rst_n6(tx_rst_n[6]),
    .tx_rst_n7(tx_rst_n[7]),
    .xbar0_valid(xbar_valid[0]),
    .xbar0_data(xbar_data[0]),
    .xbar0_sop(xbar_sop[0]),
    .xbar0_eop(xbar_eop[0]),
    .xbar0_bytes(xbar_bytes[0]),
    .xbar0_port(xbar_port[0]),
    .xbar0_credit(xbar_credit[0]),
    .xbar0_ready(xbar_ready[0]),
    .xbar1_valid(xbar_valid[1]),
    .xbar1_data(xbar_data[1]),
    .xbar1_sop(xbar_sop[1]),
    .xbar1_eop(xbar_eop[1]),
    .xbar1_bytes(xbar_bytes[1]),
    .xbar1_port(xbar_port[1]),
    .xbar1_credit(xbar_credit[1]),
    .xbar1_ready(xbar_ready[1]),
    .acknak0_valid(acknak_valid[0]),
    .acknak0_nak(acknak_nak[0]),
    .acknak0_seq(acknak_seq[0]),
    .acknak1_valid(acknak_valid[1]),
    .acknak1_nak(acknak_nak[1]),
    .acknak1_seq(acknak_seq[1]),
    .acknak2_valid(acknak_valid[2]),
    .acknak2_nak(acknak_nak[2]),
    .acknak2_seq(acknak_seq[2]),
    .acknak3_valid(acknak_valid[3]),
    .acknak3_nak(acknak_nak[3]),
    .acknak3_seq(acknak_seq[3]),
    .acknak4_valid(acknak_valid[4]),
    .acknak4_nak(acknak_nak[4]),
    .acknak4_seq(acknak_seq[4]),
    .acknak5_valid(acknak_valid[5]),
    .acknak5_nak(acknak_nak[5]),
    .acknak5_seq(acknak_seq[5]),
    .acknak6_valid(acknak_valid[6]),
    .acknak6_nak(acknak_nak[6]),
    .acknak6_seq(acknak_seq[6]),
    .acknak7_valid(acknak_valid[7]),
    .acknak7_nak(acknak_nak[7]),
    .acknak7_seq(acknak_seq[7]),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .cfg_phase(cfg_phase),
    .phy0_lane0_data(lane_data[0][0]),
    .phy0_lane0_fwd_clk(lane_fwd_clk[0][0]),
    .phy0_lane1_data(lane_data[0][1]),
    .phy0_lane1_fwd_clk(lane_fwd_clk[0][1]),
    .phy0_lane2_data(lane_data[0][2]),
    .phy0_lane2_fwd_clk(lane_fwd_clk[0][2]),
    .phy0_lane3_data(lane_data[0][3]),
    .phy0_lane3_fwd_clk(lane_fwd_clk[0][3]),
    .phy1_lane0_data(lane_data[1][0]),
    .phy1_lane0_fwd_clk(lane_fwd_clk[1][0]),
    .phy1_lane1_data(lane_data[1][1]),
    .phy1_lane1_fwd_clk(lane_fwd_clk[1][1]),
    .phy1_lane2_data(lane_data[1][2]),
    .phy1_lane2_fwd_clk(lane_fwd_clk[1][2]),
    .phy1_lane3_data(lane_data[1][3]),
    .phy1_lane3_fwd_clk(lane_fwd_clk[1][3]),
    .phy2_lane0_data(lane_data[2][0]),
    .phy2_lane0_fwd_clk(lane_fwd_clk[2][0]),
    .phy2_lane1_data(lane_data[2][1]),
    .phy2_lane1_fwd_clk(lane_fwd_clk[2][1]),
    .phy2_lane2_data(lane_data[2][2]),
    .phy2_lane2_fwd_clk(lane_fwd_clk[2][2]),
    .phy2_lane3_data(lane_data[2][3]),
    .phy2_lane3_fwd_clk(lane_fwd_clk[2][3]),
    .phy3_lane0_data(lane_data[3][0]),
    .phy3_lane0_fwd_clk(lane_fwd_clk[3][0]),
    .phy3_lane1_data(lane_data[3][1]),
    .phy3_lane1_fwd_clk(lane_fwd_clk[3][1]),
    .phy3_lane2_data(lane_data[3][2]),
    .phy3_lane2_fwd_clk(lane_fwd_clk[3][2]),
    .phy3_lane3_data(lane_data[3][3]),
    .phy3_lane3_fwd_clk(lane_fwd_clk[3][3]),
    .phy4_lane0_data(lane_data[4][0]),
    .phy4_lane0_fwd_clk(lane_fwd_clk[4][0]),
    .phy4_lane1_data(lane_data[4][1]),
    .phy4_lane1_fwd_clk(lane_fwd_clk[4][1]),
    .phy4_lane2_data(lane_data[4][2]),
    .phy4_lane2_fwd_clk(lane_fwd_clk[4][2]),
    .phy4_lane3_data(lane_data[4][3]),
    .phy4_lane3_fwd_clk(lane_fwd_clk[4][3]),
    .phy5_lane0_data(lane_data[5][0]),
    .phy5_lane0_fwd_clk(lane_fwd_clk[5][0]),
    .phy5_lane1_data(lane_data[5][1]),
    .phy5_lane1_fwd_clk(lane_fwd_clk[5][1]),
    .phy5_lane2_data(lane_data[5][2]),
    .phy5_lane2_fwd_clk(lane_fwd_clk[5][2]),
    .phy5_lane3_data(lane_data[5][3]),
    .phy5_lane3_fwd_clk(lane_fwd_clk[5][3]),
    .phy6_lane0_data(lane_data[6][0]),
    .phy6_lane0_fwd_clk(lane_fwd_clk[6][0]),
    .phy6_lane1_data(lane_data[6][1]),
    .phy6_lane1_fwd_clk(lane_fwd_clk[6][1]),
    .phy6_lane2_data(lane_data[6][2]),
    .phy6_lane2_fwd_clk(lane_fwd_clk[6][2]),
    .phy6_lane3_data(lane_data[6][3]),
    .phy6_lane3_fwd_clk(lane_fwd_clk[6][3]),
    .phy7_lane0_data(lane_data[7][0]),
    .phy7_lane0_fwd_clk(lane_fwd_clk[7][0]),
    .phy7_lane1_data(lane_data[7][1]),
    .phy7_lane1_fwd_clk(lane_fwd_clk[7][1]),
    .phy7_lane2_data(lane_data[7][2]),
    .phy7_lane2_fwd_clk(lane_fwd_clk[7][2]),
    .phy7_lane3_data(lane_data[7][3]),
    .phy7_lane3_fwd_clk(lane_fwd_clk[7][3]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name;
  string inject;
  ewc_scoreboard board;
  ewc_settings settings [8];
  ewc_xbar_gen gen [2];
  ewc_partner partner [8];
  longint core_edges;
  longint tx_edges [8];
  bit axi_busy;
  realtime run_limit = 30000.0;

  // core clock from the period that the run gives
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    #0.2;
    forever begin
      core_clk = 1;
      #(core_high);
      core_clk = 0;
      #(core_period - core_high);
    end
  end

  // tx clocks at 1.0 ns with their own phases
  for (genvar p = 0; p < 8; p++) begin : tx_clock
    logic clock = 0;
    initial begin
      #(0.137 + 0.093 * p);
      forever begin
        clock = 1;
        #0.5;
        clock = 0;
        #0.5;
      end
    end
    assign tx_clk[p] = clock;

    always @(posedge tx_clk[p])
      tx_edges[p]++;
  end

  // traffic feeders
  typedef enum int {FEED_NONE, FEED_WORKLOAD, FEED_LONG, FEED_SHORT20, FEED_SHORT144, FEED_SIZES, FEED_RANDOM,
                    FEED_HALF, FEED_ONE_CELL, FEED_UP_TO_HALF, FEED_TWO_TO_FOUR, FEED_NINE_CELLS,
                    FEED_FIVE_CELLS} feed_e;
  feed_e feed_mode [2][8];
  int feed_gap [2][8];
  int feed_depth = 2;
  int nine_cell_bytes = 1064;
  int size_index [2][8];
  int size_list [$] = '{1, 2, 3, 4, 5, 7, 8, 63, 64, 65, 100, 127, 128, 129, 191, 192, 193, 255, 256, 257,
                        511, 512, 1023, 1024, 1025, 2047, 2048};

  function automatic int pick_size(int s, int p);
    case (feed_mode[s][p])
      FEED_WORKLOAD: return 256 << $urandom_range(0, 3);
      FEED_LONG: return 2048;
      FEED_SHORT20: return 20;
      FEED_SHORT144: return 144;
      FEED_HALF: return 1024;
      FEED_ONE_CELL: return $urandom_range(1, 128);
      FEED_UP_TO_HALF: return 256 << $urandom_range(0, 2);
      FEED_TWO_TO_FOUR: return 128 * $urandom_range(2, 4);
      FEED_NINE_CELLS: return nine_cell_bytes;
      FEED_FIVE_CELLS: return 600;
      FEED_SIZES: begin
        int size;
        size = size_list[size_index[s][p] % size_list.size()];
        size_index[s][p]++;
        return size;
      end
      default: return $urandom_range(1, 2048);
    endcase
  endfunction

  function automatic ewc_tlp new_tlp(int s, int p, int size, int gap);
    ewc_tlp tlp;
    board.serial[p][s]++;
    tlp = new(s, p, board.serial[p][s], size, gap);
    return tlp;
  endfunction

  function automatic void feed();
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++)
        if (feed_mode[s][p] != FEED_NONE)
          while (gen[s].pending[p].size() < feed_depth)
            gen[s].push(new_tlp(s, p, pick_size(s, p), feed_gap[s][p]));
  endfunction

  function automatic void feed_set(int s, int p, feed_e mode, int gap);
    feed_mode[s][p] = mode;
    feed_gap[s][p] = gap;
  endfunction

  function automatic void feed_stop();
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++)
        feed_mode[s][p] = FEED_NONE;
  endfunction

  // crossbar pin checks
  int holding [2][8];
  bit monitor_live [2];
  bit in_tlp [2];
  int tlp_port [2];
  int tlp_cells [2];
  int tlp_gap [2];
  int holding_at_sop [2];
  int reset_tail;
  bit ready_seen [2];

  function automatic void xbar_monitor(int s);
    if (!monitor_live[s]) begin
      if (xbar_ready[s] === 1'b1) begin
        monitor_live[s] = 1;
        for (int p = 0; p < 8; p++)
          holding[s][p] = 16;
        in_tlp[s] = 0;
      end
    end else if (xbar_ready[s] !== 1'b1) begin
      assert (core_rst_n !== 1'b1 || reset_tail > 0)
      else fail($sformatf("stream %0d: ready fell with no core reset", s));
      monitor_live[s] = 0;
    end
    if (core_rst_n !== 1'b1 && reset_tail > 3)
      assert (xbar_ready[s] !== 1'b1)
      else fail($sformatf("stream %0d: ready still high %0d cycles into a core reset", s, reset_tail));

    if (xbar_valid[s] === 1'b1)
      assert (xbar_ready[s] === 1'b1)
      else fail($sformatf("stream %0d: rule 4, valid while ready is low", s));

    // a core reset ends the TLP in flight, and its cells are lost
    if (core_rst_n !== 1'b1)
      in_tlp[s] = 0;
    if (!monitor_live[s] || core_rst_n !== 1'b1)
      return;

    if (xbar_valid[s] === 1'b1) begin
      int p;
      p = int'(xbar_port[s]);
      if (xbar_sop[s]) begin
        assert (!in_tlp[s])
        else fail($sformatf("stream %0d: rule 2, TLP starts inside another", s));
        assert (xbar_data[s][7:0] != 8'h00)
        else fail($sformatf("stream %0d: rule 1, first byte of a TLP is zero", s));
        in_tlp[s] = 1;
        tlp_port[s] = p;
        tlp_cells[s] = 0;
        holding_at_sop[s] = holding[s][p];
        if (gen[s].sent.size() > 0) begin
          ewc_tlp tlp;
          tlp = gen[s].sent.pop_front();
          tlp.t_in = $realtime;
          tlp.stamped = 1;
        end
      end else begin
        assert (in_tlp[s])
        else fail($sformatf("stream %0d: rule 2, cell outside a TLP", s));
        assert (p == tlp_port[s])
        else fail($sformatf("stream %0d: rule 2, port changes inside a TLP", s));
      end
      tlp_gap[s] = 0;
      tlp_cells[s]++;
      assert (tlp_cells[s] <= 16)
      else fail($sformatf("stream %0d: rule 1, TLP of more than 16 cells", s));
      holding[s][p]--;
      assert (holding[s][p] >= 0)
      else fail($sformatf("stream %0d: rule 3, cell for port %0d without a credit", s, p));
      if (xbar_eop[s]) begin
        assert (holding_at_sop[s] >= tlp_cells[s])
        else fail($sformatf("stream %0d: rule 3, TLP of %0d cells for port %0d started with %0d credits", s,
                            tlp_cells[s], p, holding_at_sop[s]));
        in_tlp[s] = 0;
      end
    end else if (in_tlp[s]) begin
      tlp_gap[s]++;
      assert (tlp_gap[s] != 4)
      else fail($sformatf("stream %0d: rule 2, four idle cycles inside a TLP", s));
    end

    for (int p = 0; p < 8; p++)
      if (xbar_credit[s][p] === 1'b1) begin
        holding[s][p]++;
        assert (holding[s][p] <= 16)
        else fail($sformatf("stream %0d: credit for port %0d with no cell outstanding", s, p));
      end
  endfunction

  // grant order of each group from the credit pulses, which follow the grants by one cycle. A port is starting
  // from a grant of a TLP's first cell while it streams from neither group until its fourth cell; the pins do not
  // show a place kept between TLPs, so the next TLP of a kept place counts as a start here. A starting port's
  // second to fourth cells with six streaming are due grants when they come 5 cycles or more after the cell
  // before, or 4 beside a second starting port, and passes when a streaming port granted before the due port's
  // last grant had a cell waiting and was not granted. The pins do not show whether that port's link had room,
  // which the bound checkers read.
  typedef struct {
    longint sample;
    bit eop;
  } cell_seen_t;

  cell_seen_t cells_seen [2][8][$];
  int streaming_group [8] = '{8{-1}};
  longint granted_at [8];
  int tlp_grants [8];
  bit tlp_started [8];
  int most_streaming [2];
  longint six_cycles [2];
  int sixth_starts [2];
  int seventh_starts [2];
  int due_grants [2];
  int due_passes [2];

  function automatic void grant_order_clear();
    for (int s = 0; s < 2; s++) begin
      most_streaming[s] = 0;
      six_cycles[s] = 0;
      sixth_starts[s] = 0;
      seventh_starts[s] = 0;
      due_grants[s] = 0;
      due_passes[s] = 0;
    end
  endfunction

  function automatic int streaming_in(int s);
    int count;
    count = 0;
    for (int p = 0; p < 8; p++)
      if (streaming_group[p] == s)
        count++;
    return count;
  endfunction

  function automatic bit starting_port(int s, int p);
    return streaming_group[p] == s && tlp_started[p] && tlp_grants[p] < 4;
  endfunction

  function automatic void grant_order(int s);
    int count;
    if (xbar_ready[s] !== 1'b1 || core_rst_n !== 1'b1) begin
      for (int p = 0; p < 8; p++) begin
        cells_seen[s][p].delete();
        if (streaming_group[p] == s)
          streaming_group[p] = -1;
      end
      return;
    end
    if (xbar_valid[s] === 1'b1)
      cells_seen[s][int'(xbar_port[s])].push_back('{sample: core_cycle, eop: xbar_eop[s] === 1'b1});

    for (int p = 0; p < 8; p++) begin
      cell_seen_t seen;
      if (xbar_credit[s][p] !== 1'b1 || cells_seen[s][p].size() == 0)
        continue;
      seen = cells_seen[s][p].pop_front();
      count = streaming_in(s);
      if (streaming_group[p] != s) begin
        tlp_grants[p] = 1;
        tlp_started[p] = !seen.eop && streaming_group[p] < 0;
        if (tlp_started[p] && count == 5)
          sixth_starts[s]++;
        if (tlp_started[p] && count >= 6)
          seventh_starts[s]++;
      end else begin
        longint gap;
        bit second;
        gap = core_cycle - granted_at[p];
        second = 0;
        for (int q = 0; q < 8; q++)
          if (q != p && starting_port(s, q))
            second = 1;
        if (starting_port(s, p) && count >= 6 && (gap >= 5 || (gap == 4 && second))) begin
          bit passed;
          passed = 0;
          for (int q = 0; q < 8; q++)
            if (q != p && streaming_group[q] == s && xbar_credit[s][q] !== 1'b1 && cells_seen[s][q].size() > 0
                && cells_seen[s][q][0].sample + 5 < core_cycle && granted_at[q] < granted_at[p])
              passed = 1;
          due_grants[s]++;
          if (passed)
            due_passes[s]++;
        end
        tlp_grants[p]++;
      end
      streaming_group[p] = seen.eop ? -1 : s;
      granted_at[p] = core_cycle;
    end

    count = streaming_in(s);
    if (count > most_streaming[s])
      most_streaming[s] = count;
    if (count == 6)
      six_cycles[s]++;
  endfunction

  function automatic bit credits_home();
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++)
        if (holding[s][p] != 16)
          return 0;
    return 1;
  endfunction

  // core clock: sample at the rising edge, drive at the falling edge
  logic next_valid [2];
  logic next_sop [2];
  logic next_eop [2];
  logic [1023:0] next_data [2];
  logic [6:0] next_bytes [2];
  logic [2:0] next_port [2];
  bit next_message_valid [8];
  ewc_message next_message [8];
  realtime ack_sampled [8];
  realtime nak_sampled [8];

  always @(posedge core_clk) begin
    core_cycle++;
    core_edges++;

    // messages as the east-edge register samples them
    for (int p = 0; p < 8; p++)
      if (acknak_valid[p] === 1'b1) begin
        if (acknak_nak[p] === 1'b1)
          nak_sampled[p] = $realtime;
        else
          ack_sampled[p] = $realtime;
      end

    if (core_rst_n !== 1'b1)
      reset_tail++;
    else
      reset_tail = 0;

    if (board != null) begin
      feed();
      for (int s = 0; s < 2; s++) begin
        xbar_monitor(s);
        grant_order(s);
        if (xbar_ready[s] === 1'b1 && !ready_seen[s])
          gen[s].ready_rise();
        ready_seen[s] = (xbar_ready[s] === 1'b1);
        if (ready_seen[s])
          gen[s].credit(xbar_credit[s]);
        if (core_rst_n !== 1'b1)
          gen[s].sent.delete();
        gen[s].step(ready_seen[s], core_rst_n === 1'b1);
        next_valid[s] = gen[s].valid;
        next_sop[s] = gen[s].sop;
        next_eop[s] = gen[s].eop;
        next_data[s] = gen[s].data;
        next_bytes[s] = gen[s].bytes;
        next_port[s] = gen[s].port;
      end
      for (int p = 0; p < 8; p++) begin
        ewc_message message;
        next_message_valid[p] = partner[p].next_message(message);
        next_message[p] = message;
      end
    end
  end

  always @(negedge core_clk) begin
    if (board != null) begin
      for (int s = 0; s < 2; s++) begin
        xbar_valid[s] <= next_valid[s];
        xbar_sop[s] <= next_sop[s];
        xbar_eop[s] <= next_eop[s];
        xbar_data[s] <= next_data[s];
        xbar_bytes[s] <= next_bytes[s];
        xbar_port[s] <= next_port[s];
      end
      for (int p = 0; p < 8; p++) begin
        acknak_valid[p] <= next_message_valid[p];
        acknak_nak[p] <= next_message_valid[p] ? next_message[p].nak : 1'($urandom);
        acknak_seq[p] <= next_message_valid[p] ? 10'(next_message[p].seq) : 10'($urandom);
        if (next_message_valid[p])
          partner[p].message_sent(next_message[p]);
      end
    end
  end

  // lanes, link state and forwarded clocks of each port
  int flip_at_cycle = -1;

  for (genvar p = 0; p < 8; p++) begin : port_check
    bit down = 1;
    int cycles;

    always @(core_rst_n or tx_rst_n[p]) begin
      if (partner[p] != null) begin
        if (core_rst_n !== 1'b1 || tx_rst_n[p] !== 1'b1) begin
          if (!down)
            partner[p].link_down();
          down = 1;
        end else if (down) begin
          partner[p].link_release();
          board.in_reset[p] = 0;
          down = 0;
        end
      end
    end

    always @(negedge tx_clk[p]) begin
      logic [63:0] word [4];
      cycles++;
      for (int l = 0; l < 4; l++)
        word[l] = lane_data[p][l];
      if (inject == "flip_lane" && p == 3 && partner[p] != null && partner[p].link_up() && flip_at_cycle < 0)
        flip_at_cycle = cycles + 200;
      if (p == 3 && cycles == flip_at_cycle)
        word[2][17] = !word[2][17];
      if (partner[p] != null)
        partner[p].take(word[0], word[1], word[2], word[3], $realtime - 0.5);
    end

    // forwarded clocks checked at core edges, so that they add no time steps of their own
    realtime tx_changed;
    always @(tx_clk[p])
      tx_changed = $realtime;

    always @(posedge core_clk) begin
      if ($realtime > 5.0 && $realtime != tx_changed && test_mode === 1'b0)
        for (int l = 0; l < 4; l++)
          assert (lane_fwd_clk[p][l] === !tx_clk[p])
          else fail($sformatf("port %0d lane %0d: forwarded clock is not tx_clk inverted", p, l));
    end
  end

  // AXI4-Lite handshakes around a cfg reset
  // The slave is held for 4 cfg_clk edges after its 3-register synchronizer releases it, so no ready or valid
  // may show before the fifth. Counting starts an edge early, because the pin can change at a core edge.
  int cfg_rise_edges = -1;
  int cfg_clk_edges;
  int cfg_ready_edges = -1;
  int cfg_ready_clk_edges;

  always @(posedge core_clk) begin
    bit handshake;
    handshake = s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1
                || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1;
    if (cfg_rst_n !== 1'b1) begin
      cfg_rise_edges = 0;
      cfg_clk_edges = 0;
    end else if (cfg_rise_edges >= 0) begin
      cfg_rise_edges++;
      if (handshake) begin
        if (cfg_clk_edges < 5)
          fail($sformatf("AXI: handshake output high %0d core cycles after a cfg reset, %0d cfg_clk edges %s",
                         cfg_rise_edges, cfg_clk_edges, "after its synchronizer"));
        cfg_ready_edges = cfg_rise_edges;
        cfg_ready_clk_edges = cfg_clk_edges;
        cfg_rise_edges = -1;
      end else if (cfg_rise_edges >= 3 && cfg_phase === 1'b1) begin
        cfg_clk_edges++;
      end
    end
  end

  // core reset pin edges
  realtime core_reset_fell = -1.0;
  realtime core_reset_rose = -1.0;

  always @(negedge core_rst_n)
    core_reset_fell = $realtime;

  always @(posedge core_rst_n)
    core_reset_rose = $realtime;

  // AXI4-Lite outputs change only at core edges that are cfg_clk edges, the ends of core cycles with cfg_phase high,
  // from the end of the first core reset on, since the power-up state is not defined before it
  logic [40:0] axi_outputs_before;
  bit axi_phase_before;
  int axi_odd_changes;

  always @(posedge core_clk) begin
    logic [40:0] outputs;
    outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata,
               s_axi_rresp};
    if (core_reset_rose >= 0.0 && !$isunknown(outputs) && !$isunknown(axi_outputs_before)
        && outputs != axi_outputs_before && !axi_phase_before) begin
      axi_odd_changes++;
      fail($sformatf("AXI: outputs changed from %011x to %011x at a core edge that is not a cfg_clk edge",
                     axi_outputs_before, outputs));
    end
    axi_outputs_before = outputs;
    axi_phase_before = cfg_phase === 1'b1;
  end

  // xbarI_ready low within eight core cycles of core_rst_n falling
  // a reset pin that falls at a core edge may be seen here before its fall time is, so the fall must follow the
  // last rise
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0 && core_reset_fell > core_reset_rose
        && $realtime > core_reset_fell + 8.0 * core_period + 0.001)
      for (int s = 0; s < 2; s++)
        assert (xbar_ready[s] === 1'b0)
        else fail($sformatf("stream %0d: ready still high %0.3f ns after core_rst_n fell", s,
                            $realtime - core_reset_fell));
  end

  realtime axi_started;

  // AXI4-Lite master on core_clk, moving only at the edges where cfg_clk rises
  task automatic axi_phase_edge();
    int waited;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited == 4000)
        fail("AXI: cfg_phase never high in 4000 core cycles");
    end while (cfg_phase !== 1'b1);
  endtask

  task automatic axi_access(input bit do_write, input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [3:0] strobe, input bit do_read, input logic [11:0] read_address,
                            output logic [31:0] read_data, output bit completed);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int edges;

    while (axi_busy)
      @(posedge core_clk);
    axi_busy = 1;
    axi_phase_edge();
    @(negedge core_clk);
    axi_started = $realtime;
    s_axi_awvalid = do_write;
    s_axi_awaddr = write_address;
    s_axi_wvalid = do_write;
    s_axi_wdata = write_data;
    s_axi_wstrb = strobe;
    s_axi_bready = do_write;
    s_axi_arvalid = do_read;
    s_axi_araddr = read_address;
    s_axi_rready = do_read;
    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    read_data = '0;
    completed = 1;
    edges = 0;

    while (!(aw_done && w_done && b_done && ar_done && r_done)) begin
      axi_phase_edge();
      edges++;

      // a cfg reset idles the slave, so the master drops what it had started
      if (cfg_rst_n !== 1'b1) begin
        @(negedge core_clk);
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
        s_axi_bready = 0;
        s_axi_rready = 0;
        completed = 0;
        break;
      end
      if (s_axi_bvalid === 1'b1 && !(aw_done && w_done))
        fail("AXI: BVALID before the write was taken");
      if (s_axi_rvalid === 1'b1 && !ar_done)
        fail("AXI: RVALID before the read was taken");
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        aw_done = 1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        w_done = 1;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        ar_done = 1;
      if (s_axi_bready && s_axi_bvalid === 1'b1 && aw_done && w_done) begin
        b_done = 1;
        assert (s_axi_bresp === 2'b00)
        else fail($sformatf("AXI: BRESP %b for a write to %03x", s_axi_bresp, write_address));
      end
      if (s_axi_rready && s_axi_rvalid === 1'b1 && ar_done) begin
        r_done = 1;
        read_data = s_axi_rdata;
        assert (s_axi_rresp === 2'b00)
        else fail($sformatf("AXI: RRESP %b for a read of %03x", s_axi_rresp, read_address));
      end
      @(negedge core_clk);
      if (aw_done)
        s_axi_awvalid = 0;
      if (w_done)
        s_axi_wvalid = 0;
      if (b_done)
        s_axi_bready = 0;
      if (ar_done)
        s_axi_arvalid = 0;
      if (r_done)
        s_axi_rready = 0;
      if (edges == 300) begin
        fail($sformatf("AXI: access hung (write %03x %0d, read %03x %0d)", write_address, do_write,
                       read_address, do_read));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
        s_axi_bready = 0;
        s_axi_rready = 0;
        completed = 0;
        break;
      end
    end
    axi_busy = 0;
  endtask

  task automatic reg_write(input int address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    bit completed;
    axi_access(1, 12'(address), data, strobe, 0, 12'h0, unused, completed);
    if (!completed && cfg_rst_n === 1'b1)
      fail($sformatf("register %03x: write did not complete", address));
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    bit completed;
    axi_access(0, 12'h0, 32'h0, 4'h0, 1, 12'(address), data, completed);
  endtask

  task automatic reg_expect(input int address, input logic [31:0] want, input string what);
    logic [31:0] data;
    bit completed;
    axi_access(0, 12'h0, 32'h0, 4'h0, 1, 12'(address), data, completed);
    assert (completed)
    else fail($sformatf("register %03x (%s): read cut off by a cfg reset", address, what));
    assert (data === want)
    else fail($sformatf("register %03x (%s) reads %08x, expected %08x", address, what, data, want));
  endtask

  function automatic int port_reg(int p, int offset);
    return 'h100 + 'h20 * p + offset;
  endfunction

  // write a port's settings and open a window in which either value may be in use
  task automatic set_port(input int p, input int timer, input int interval, input bit scramble);
    settings[p].settled_at = 1.0e12;
    reg_write(port_reg(p, 'h0), 32'(timer));
    settings[p].replay_timer = timer & 'h3FF;
    reg_write(port_reg(p, 'h4), 32'(interval));
    settings[p].skp_interval = interval & 'hFFF;
    reg_write(port_reg(p, 'h8), 32'(scramble));
    settings[p].scramble = scramble;
    settings[p].settled_at = $realtime + 300.0;
  endtask

  function automatic void settings_default(int p);
    settings[p].replay_timer = 64;
    settings[p].skp_interval = 256;
    settings[p].scramble = 1;
  endfunction

  // resets, held for the minimum that the specification gives
  task automatic pulse_resets(input bit core, input bit cfg, input logic [7:0] tx);
    longint core_start;
    longint tx_start [8];
    bit done;
    logic [7:0] tx_needed;

    core_start = core_edges;
    for (int p = 0; p < 8; p++)
      tx_start[p] = tx_edges[p];
    if (core)
      core_rst_n = 0;
    if (cfg) begin
      cfg_rst_n = 0;
      for (int p = 0; p < 8; p++) begin
        settings[p].resent = settings[p].settled() && !core && !tx[p];
        settings[p].before_timer = settings[p].replay_timer;
        settings[p].before_scramble = settings[p].scramble;
        settings_default(p);
        settings[p].settled_at = 1.0e12;
      end
    end
    for (int p = 0; p < 8; p++)
      if (tx[p])
        tx_rst_n[p] = 0;
    tx_needed = core ? 8'hFF : tx;
    note($sformatf("reset: core %0d cfg %0d tx %02x", core, cfg, tx));

    done = 0;
    while (!done) begin
      @(posedge core_clk or posedge tx_clk[0] or posedge tx_clk[1] or posedge tx_clk[2] or posedge tx_clk[3]
        or posedge tx_clk[4] or posedge tx_clk[5] or posedge tx_clk[6] or posedge tx_clk[7]);
      done = (core_edges - core_start >= 32);
      for (int p = 0; p < 8; p++)
        if (tx_needed[p] && tx_edges[p] - tx_start[p] < 32)
          done = 0;
    end

    if (core)
      core_rst_n = 1;
    if (cfg)
      cfg_rst_n = 1;
    for (int p = 0; p < 8; p++)
      if (tx[p])
        tx_rst_n[p] = 1;
    // a port whose transmit side was reset too loads the defaults before it sends
    if (cfg)
      for (int p = 0; p < 8; p++) begin
        settings[p].settled_at = (core || tx[p]) ? $realtime : $realtime + 400.0;
        settings[p].resent_at = settings[p].settled_at;
      end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!(xbar_ready[0] === 1'b1 && xbar_ready[1] === 1'b1)) begin
      @(posedge core_clk);
      waited++;
      if (waited == 3000) begin
        fail("xbar_ready not high 3000 cycles after reset");
        finish_run();
      end
    end
  endtask

  task automatic wait_links(input logic [7:0] mask);
    realtime start;
    bit up;
    start = $realtime;
    do begin
      @(posedge core_clk);
      up = 1;
      for (int p = 0; p < 8; p++)
        if (mask[p] && !partner[p].link_up())
          up = 0;
      if ($realtime - start > 1500.0) begin
        fail($sformatf("links %02x not up 1500 ns after reset", mask));
        finish_run();
      end
    end while (!up);
  endtask

  task automatic start_up();
    pulse_resets(1, 1, 8'hFF);
    wait_ready();
    wait_links(8'hFF);
  endtask

  // stop feeding, let every TLP out and every credit home
  task automatic drain(input realtime limit);
    realtime start;
    feed_stop();
    start = $realtime;
    while (gen[0].queued() > 0 || gen[0].current != null || gen[1].queued() > 0 || gen[1].current != null) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail("crossbar queues did not empty");
        break;
      end
    end
    while (board.leftovers(0) > 0) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        void'(board.leftovers(1));
        break;
      end
    end
    start = $realtime;
    while (!credits_home()) begin
      @(posedge core_clk);
      if ($realtime - start > 300.0) begin
        for (int s = 0; s < 2; s++)
          for (int p = 0; p < 8; p++)
            if (holding[s][p] != 16)
              fail($sformatf("stream %0d port %0d holds %0d credits at idle", s, p, holding[s][p]));
        break;
      end
    end
  endtask

  function automatic real window_figure(int p);
    if (partner[p].window_dws == 0)
      return 1.0e6;
    return real'(partner[p].window_cycles) * 236.0 / (4.0 * real'(partner[p].window_dws));
  endfunction

  task automatic measure_window(input realtime length, output real worst, output int worst_port);
    measure_ports(length, 8'hFF, worst, worst_port);
  endtask

  task automatic measure_ports(input realtime length, input logic [7:0] ports, output real worst,
                               output int worst_port);
    for (int p = 0; p < 8; p++)
      if (ports[p])
        partner[p].window_start();
    #(length);
    worst = 0.0;
    worst_port = 0;
    for (int p = 0; p < 8; p++) begin
      if (!ports[p])
        continue;
      partner[p].measuring = 0;
      $display("port %0d: %0d flit slots, %0d TLP DWs, %0.3f tx cycles a flit", p, partner[p].window_flits,
               partner[p].window_dws, window_figure(p));
      if (window_figure(p) > worst) begin
        worst = window_figure(p);
        worst_port = p;
      end
    end
  endtask

  task automatic finish_run();
    for (int p = 0; p < 8; p++)
      $display("port %0d: %0d TLPs delivered, %0d dropped in resets, %0d new flits, %0d replays, %0d NAKs, %0d SKPs",
               p, board.delivered[p], board.dropped[p], partner[p].new_flits, partner[p].replay_starts,
               partner[p].naks_sent, partner[p].skps);
    $display("run %s: %0d errors at %0.1f ns, %0d core cycles", test_name, errors, $realtime, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // runs

  task automatic run_workload();
    real worst;
    int worst_port;
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++)
        feed_set(s, p, FEED_WORKLOAD, 0);
    #400.0;
    measure_window(1000.0, worst, worst_port);
    $display("FIGURE tx_cycles_per_flit %0.3f", worst);
    drain(3000.0);
  endtask

  // one TLP for each of a port's next SKP ordered sets, arriving 0.2 ns later against the set each time, so
  // that its first DW falls due in every tx cycle around the boundary that the set takes
  task automatic skp_trials(input int p, input int s, input int interval);
    for (int k = 0; k < 30; k++) begin
      int seen;
      realtime target;
      seen = partner[p].skps;
      while (partner[p].skps == seen)
        @(posedge core_clk);
      target = partner[p].skp_launch + 2.0 + 8.0 * interval - 16.5 + 0.2 * k;

      // pushed at a falling edge, the TLP is sampled on the second rising edge after it
      do
        @(negedge core_clk);
      while ($realtime + 2.0 * core_period - core_high < target);
      gen[s].push(new_tlp(s, p, 128, 0));
    end
  endtask

  // A one-cell TLP is written into the crossing FIFO 11 core cycles after its ingress sample, and with no wait its
  // first DW leaves 6 tx cycles after a write that falls on a tx edge. The trial places that write on a tx edge so
  // that the first DW is due in the given word of a set. Interval 1 sends a set every 10 tx cycles, whose phase
  // against core_clk moves 74 ps a set, so every port meets the exact phase within 709 sets.
  // the time is read into a real first, because one simulator takes $realtime in a longint cast as whole ns
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // A follower is sampled 12 core cycles after the first TLP, so that its first DW waits at the next boundary too.
  task automatic skp_directed(input int word, input bit follow, output ewc_tlp tlp, output ewc_tlp follower,
                              output longint arrival);
    longint now;
    longint period;
    longint high;
    int port;
    int stream;

    @(posedge core_clk);
    now = now_ps();
    period = longint'(core_period * 1000.0);
    high = longint'(core_high * 1000.0);
    arrival = -1;
    port = 0;
    for (int p = 0; p < 8; p++) begin
      longint launch;
      launch = longint'(partner[p].skp_launch * 1000.0);
      for (int j = 1; j <= 720; j++) begin
        longint sample;
        sample = launch + 10000 * j + 1000 * (word - 6) - 11 * period;
        if (sample >= now + 3 * period && (sample - now) % period == 0) begin
          if (arrival < 0 || sample < arrival) begin
            arrival = sample;
            port = p;
          end
          break;
        end
      end
    end
    if (arrival < 0) begin
      fail($sformatf("directed SKP trial, word %0d: no port reaches the phase", word));
      tlp = null;
      return;
    end

    // pushed at a falling edge, the TLP is sampled on the second rising edge after it
    stream = port % 2;
    tlp = new_tlp(stream, port, 128, 0);
    do
      @(negedge core_clk);
    while (now_ps() + 2 * period - high < arrival);
    gen[stream].push(tlp);
    follower = null;
    if (follow) begin
      follower = new_tlp(stream, port, 128, 0);
      repeat (12)
        @(negedge core_clk);
      gen[stream].push(follower);
    end
    drain(2000.0);
  endtask

  task automatic run_latency();
    int sizes [4] = '{64, 128, 256, 512};
    real worst;
    real worst_plain;
    real worst_directed;
    int samples;
    for (int p = 0; p < 8; p++)
      partner[p].record_latency = 1;
    // each port every 60 core cycles, with no two TLPs in flight on one group, for at least 12 rounds
    // and on until every port has seen every arrival phase of a flit
    for (int round = 0; round < 40; round++) begin
      bit covered;
      covered = 1;
      for (int p = 0; p < 8; p++)
        if (partner[p].phase_bins != 8'hFF)
          covered = 0;
      if (round >= 12 && covered)
        break;
      for (int k = 0; k < 4; k++) begin
        gen[0].push(new_tlp(0, 2 * k, sizes[(round + k) % 4], 0));
        repeat (7) @(posedge core_clk);
        gen[1].push(new_tlp(1, 2 * k + 1, sizes[(round + k + 1) % 4], 0));
        repeat (8) @(posedge core_clk);
      end
    end
    drain(2000.0);
    worst_plain = 0.0;
    for (int p = 0; p < 8; p++)
      if (partner[p].worst_latency > worst_plain)
        worst_plain = partner[p].worst_latency;

    // an SKP ordered set due at the boundary ahead of the first DW, two ports at a time, one on each group
    for (int p = 0; p < 8; p++)
      set_port(p, 64, 4, 1);
    #400.0;
    for (int pair = 0; pair < 4; pair++)
      fork
        skp_trials(2 * pair, 0, 4);
        skp_trials(2 * pair + 1, 1, 4);
      join
    drain(2000.0);

    // the exact phases of the set's first and second word
    for (int p = 0; p < 8; p++)
      set_port(p, 64, 1, 1);
    #400.0;
    worst_directed = 0.0;
    for (int trial = 0; trial < 3; trial++) begin
      ewc_tlp tlp;
      ewc_tlp follower;
      longint arrival;
      string order;
      int word;
      word = trial % 2;
      skp_directed(word, trial == 2, tlp, follower, arrival);
      if (tlp == null)
        continue;
      assert (tlp.stamped && longint'(tlp.t_in * 1000.0) == arrival)
      else fail($sformatf("directed SKP trial, word %0d: %s sampled at %0.3f ns, planned %0.3f ns", word, tlp.name(),
                          tlp.t_in, real'(arrival) / 1000.0));
      assert (tlp.latency >= 0.0)
      else fail($sformatf("directed SKP trial, word %0d: no latency for %s", word, tlp.name()));
      order = tlp.after_set ? "the set went first" : "the set did not go first";
      $display("directed SKP trial, first DW due in word %0d of the set: port %0d, %0.3f ns, %s", word, tlp.port,
               tlp.latency, order);
      if (tlp.latency > worst_directed)
        worst_directed = tlp.latency;
      if (follower != null) begin
        assert (follower.latency >= 0.0)
        else fail($sformatf("directed SKP trial, follower: no latency for %s", follower.name()));
        order = follower.after_set ? "the set went first" : "the set did not go first";
        $display("directed SKP trial, follower at the next boundary: port %0d, %0.3f ns, %s", follower.port,
                 follower.latency, order);
      end
    end

    worst = 0.0;
    samples = 0;
    for (int p = 0; p < 8; p++) begin
      $display("port %0d: %0d samples, worst %0.3f ns, arrival phases covered %b", p, partner[p].latency_samples,
               partner[p].worst_latency, partner[p].phase_bins);
      $display("port %0d: %0d TLPs started right after an SKP ordered set, worst %0.3f ns", p,
               partner[p].skp_samples, partner[p].worst_skp_latency);
      samples += partner[p].latency_samples;
      if (partner[p].worst_latency > worst)
        worst = partner[p].worst_latency;
      assert (partner[p].phase_bins == 8'hFF)
      else fail($sformatf("port %0d: arrival phases %b do not cover a flit", p, partner[p].phase_bins));
      assert (partner[p].skp_samples >= 5)
      else fail($sformatf("port %0d: %0d TLPs started right after an SKP ordered set, expected at least 5", p,
                          partner[p].skp_samples));
    end
    assert (samples >= 96)
    else fail($sformatf("%0d latency samples, expected at least 96", samples));
    $display("worst without an SKP ordered set %0.3f ns, with one %0.3f ns", worst_plain, worst);
    assert (worst <= 15.9)
    else fail($sformatf("cut-through latency %0.3f ns, beyond the specification's 15.9 ns", worst));
    $display("FIGURE cut_through_skp_directed_ns %0.3f", worst_directed);
    $display("FIGURE cut_through_ns %0.3f", worst);
  endtask

  task automatic run_contention();
    real worst;
    int worst_port;
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++)
        feed_set(s, p, FEED_LONG, 0);
    #400.0;
    measure_window(800.0, worst, worst_port);
    $display("FIGURE contention_tx_cycles_per_flit %0.3f", worst);
    assert (worst <= 8.1)
    else fail($sformatf("port %0d below line rate with long TLPs on all ports: %0.3f tx cycles a flit",
                        worst_port, worst));
    drain(3000.0);
    full_buffer();
  endtask

  // every port stalled with its ACKs withheld until the crossbar holds no credit, so that both free lists are
  // empty, then the cells released one at a time as the ports start again
  task automatic full_buffer();
    realtime start;
    bit full;
    for (int p = 0; p < 8; p++)
      partner[p].ack_enable = 0;
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++)
        feed_set(s, p, FEED_SHORT20, 0);
    start = $realtime;
    do begin
      @(posedge core_clk);
      full = 1;
      for (int s = 0; s < 2; s++)
        for (int p = 0; p < 8; p++)
          if (holding[s][p] != 0)
            full = 0;
      if ($realtime - start > 3000.0) begin
        fail("cell buffer not full 3000 ns after the ACKs stopped");
        break;
      end
    end while (!full);
    note($sformatf("cell buffer full after %0.1f ns", $realtime - start));
    repeat (40) @(posedge core_clk);
    for (int p = 0; p < 8; p++) begin
      partner[p].ack_enable = 1;
      partner[p].schedule(0, partner[p].highest);
    end
    #300.0;
    drain(3000.0);
  endtask

  function automatic longint bytes_delivered();
    longint total;
    total = 0;
    for (int p = 0; p < 8; p++)
      total += board.delivered_bytes[p];
    return total;
  endfunction

  task automatic bound_phase(input string name, input real limit);
    longint start_bytes;
    realtime start;
    real gbps;
    #200.0;
    start_bytes = bytes_delivered();
    start = $realtime;
    #300.0;
    gbps = real'(bytes_delivered() - start_bytes) / ($realtime - start);
    $display("bound %s: %0.1f GB/s delivered, limit %0.1f GB/s", name, gbps, limit);
    $display("FIGURE bound_gbps_%s %0.1f", name, gbps);
    feed_stop();
  endtask

  task automatic run_bound();
    for (int p = 0; p < 8; p++)
      feed_set(0, p, FEED_SHORT20, 0);
    bound_phase("one_group_20", 20.0 / core_period);
    for (int p = 0; p < 8; p++)
      feed_set(0, p, FEED_SHORT144, 0);
    bound_phase("one_group_144", 72.0 / core_period);
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++)
        feed_set(s, p, FEED_SHORT144, 0);
    bound_phase("both_groups_144", 144.0 / core_period);
    feed_depth = 8;
    feed_set(0, 0, FEED_SHORT20, 0);
    feed_set(1, 0, FEED_SHORT20, 0);
    bound_phase("one_port_20", (20.0 / core_period < 29.5) ? 20.0 / core_period : 29.5);
    feed_depth = 2;
    drain(3000.0);
  endtask

  task automatic run_replay();
    logic [31:0] value;
    int stale_probes;
    int before_reset;

    // channel errors on port 0, lost NAKs on port 1, errors on both sides of the wrap on port 3
    partner[0].corrupt_permille = 15;
    partner[3].corrupt_at = '{1019, 1022, 1023, 1, 3};
    partner[1].nak_loss_pct = 100;
    set_port(1, 40, 300, 1);
    set_port(5, 64, 5, 1);
    set_port(6, 0, 300, 1);

    // an SKP interval above 256 on the other ports, so that every bit of the flit count is used
    for (int p = 0; p < 8; p++)
      if (p != 1 && p != 5 && p != 6) begin
        reg_write(port_reg(p, 'h4), 32'd300);
        settings[p].skp_interval = 300;
        settings[p].settled_at = $realtime + 300.0;
      end
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++)
        feed_set(s, p, FEED_LONG, 0);
    partner[7].ack_loss_pct = 40;
    feed_depth = 1;

    fork
      // an error now and then on ports 1, 5 and 7, and on port 2 away from its reset
      begin
        repeat (8) begin
          #500.0;
          partner[1].corrupt_next = 1;
          partner[5].corrupt_next = 1;
          partner[7].corrupt_next = 1;
          if ($realtime < 1400.0 || $realtime > 2600.0)
            partner[2].corrupt_next = 1;
        end
      end
      // NAK of the newest flit on port 4 at swept delays
      begin
        for (int k = 0; k < 16; k++) begin
          #(150.0 + 7.0 * k);
          partner[4].ack_delay = k % 12;
          partner[4].corrupt_next = 1;
        end
        partner[4].ack_delay = 12;
      end
      // NAK(AckD) on port 6 with the timer off
      begin
        repeat (8) begin
          #350.0;
          partner[6].ack_enable = 0;
          #60.0;
          partner[6].probe_nak_ackd();
          #30.0;
          partner[6].ack_enable = 1;
        end
      end
      // tx reset of port 2 in mid-traffic, then ACKs from before it
      begin
        #1500.0;
        before_reset = partner[2].highest;
        @(negedge core_clk);
        pulse_resets(0, 0, 8'h04);
        stale_probes = 0;
        for (int k = 0; k < 6; k++) begin
          partner[2].probe(0, seq_prev(before_reset) - k, k * 7);
          stale_probes++;
        end
        wait_links(8'h04);

        // ACKs paused so that no good message merges with the stale ones
        repeat (30) @(posedge core_clk);
        partner[2].ack_enable = 0;
        repeat (30) @(posedge core_clk);
        partner[2].probe(0, seq_prev(before_reset), 0);
        partner[2].probe(1, before_reset, 40);
        stale_probes += 2;
        repeat (80) @(posedge core_clk);
        partner[2].ack_enable = 1;
        repeat (120) @(posedge core_clk);
        reg_read(port_reg(2, 'h1C), value);
        assert (value >= 2 && value <= stale_probes)
        else fail($sformatf("port 2: DROPS %0d after %0d stale messages, at least 2 after link up", value,
                            stale_probes));
      end
    join

    // port 5 also counts to an SKP interval above 256
    reg_write(port_reg(5, 'h4), 32'd300);
    settings[5].skp_interval = 300;
    settings[5].settled_at = $realtime + 300.0;

    // every port through a sequence wrap, and port 0 on to the far messages
    fork
      begin
        realtime start;
        start = $realtime;
        while (partner[3].wraps == 0 || partner[3].corrupt_at.size() > 0) begin
          #20.0;
          if (partner[3].highest > 960 && partner[3].highest < SEQ_MOD)
            for (int p = 1; p < 8; p++)
              if (p != 3) begin
                feed_set(0, p, FEED_NONE, 0);
                feed_set(1, p, FEED_NONE, 0);
              end
          if ($realtime - start > 12000.0) begin
            fail("no sequence wrap on port 3");
            break;
          end
        end
      end
      far_messages();
    join
    for (int p = 0; p < 8; p++)
      partner[p].corrupt_permille = 0;
    partner[1].nak_loss_pct = 0;
    partner[7].ack_loss_pct = 0;
    drain(4000.0);

    // counters where they are exact
    repeat (100) @(posedge core_clk);
    reg_expect(port_reg(6, 'h18), 32'(partner[6].naks_sent), "port 6 NAKS");
    reg_expect(port_reg(6, 'h14), 32'(partner[6].replay_starts), "port 6 REPLAYS");
    for (int p = 0; p < 8; p++)
      reg_expect(port_reg(p, 'h10), 32'(partner[p].new_flits), $sformatf("port %0d FLITS", p));

    // a set due at almost every boundary, with replays starting and short TLPs waiting on drained ports, so
    // that a due set meets a replay and a waiting TLP at one boundary
    for (int p = 0; p < 8; p++) begin
      set_port(p, 64, 1, 1);
      partner[p].corrupt_permille = 150;
    end
    #400.0;
    repeat (2000) begin
      for (int s = 0; s < 2; s++)
        gen[s].push(new_tlp(s, $urandom_range(0, 7), 20, 0));
      repeat (2) @(posedge core_clk);
    end
    for (int p = 0; p < 8; p++)
      partner[p].corrupt_permille = 0;
    drain(4000.0);
  endtask

  // ACK and NAK 64 or more ahead of AckD with the wrap between them, where the distance is the sum of the
  // difference and 1023. The range check must drop both, so that they free and replay nothing.
  task automatic far_messages();
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int acked;
    int newest;
    int replays;
    realtime start;

    start = $realtime;
    while (!(partner[0].link_up() && partner[0].ack_sent >= 962 && partner[0].ack_sent <= 1000
             && !partner[0].discarding && !partner[0].nak_pending && !partner[0].in_replay)) begin
      @(posedge core_clk);
      if ($realtime - start > 12000.0) begin
        fail("port 0: no quiet point with the last ACK between 962 and 1000");
        return;
      end
    end
    partner[0].corrupt_permille = 0;
    partner[0].ack_enable = 0;
    repeat (30) @(posedge core_clk);
    reg_read(port_reg(0, 'h1C), drops_before);

    acked = partner[0].ack_sent;
    newest = partner[0].highest;
    replays = partner[0].replay_starts;
    partner[0].probe(0, seq_add(acked, 64), 0);
    partner[0].probe(1, seq_add(newest, 64), 40);
    repeat (80) @(posedge core_clk);
    reg_read(port_reg(0, 'h1C), drops_after);
    note($sformatf("port 0: ACK %0d and NAK %0d with AckD %0d, newest %0d, DROPS %0d to %0d", seq_add(acked, 64),
                   seq_add(newest, 64), acked, newest, drops_before, drops_after));

    assert (drops_after == drops_before + 2)
    else fail($sformatf("port 0: DROPS went from %0d to %0d after ACK %0d and NAK %0d with AckD %0d", drops_before,
                        drops_after, seq_add(acked, 64), seq_add(newest, 64), acked));
    assert (partner[0].replay_starts == replays)
    else fail($sformatf("port 0: replay after a NAK %0d flits ahead of AckD %0d", seq_dist(acked, seq_add(newest, 64)),
                        acked));
    partner[0].ack_enable = 1;
    partner[0].schedule(0, partner[0].highest);
    feed_set(0, 0, FEED_NONE, 0);
    feed_set(1, 0, FEED_NONE, 0);
  endtask

  // ACK(AckD) and then NAK(AckD) into a running replay on every port, with SKP_INTERVAL 2 and in three trials of
  // four a TLP that waits for the end of the replay, so that a new flit and a put-off set can come between the NAK
  // and its restart. One trial in eight sends the NAK alone, held to the bound for a message with none crossing
  // ahead, and one in four sends another ACK(AckD) just ahead of the pair, so that the pair's ACK can leave as
  // late as the NAK enters the wait register.
  real restart_bound = 29.1;
  real restart_lone_bound = 23.0;
  int restart_running;
  int restart_count [4];
  real restart_worst [4];
  string restart_case [4];
  string restart_order [4] = '{"ACK, NAK, a new flit and an SKP ordered set",
                               "ACK, NAK and an SKP ordered set after a replayed or idle flit",
                               "ACK, NAK and no SKP ordered set", "NAK alone"};
  int restart_gaps [8] = '{2, 1, 2, 3, 2, 0, 2, 2};
  int restart_gap_count [4];
  real restart_gap_worst [4];
  int restart_trial_count = 500;

  task automatic restart_wait_delivered(input int p, input int s);
    realtime start;
    start = $realtime;
    while (gen[s].pending[p].size() > 0 || board.pending(p) > 0) begin
      @(posedge core_clk);
      if ($realtime - start > 2000.0) begin
        fail($sformatf("port %0d: TLPs of the restart sweep not delivered in 2000 ns", p));
        return;
      end
    end
  endtask

  function automatic string slot_name(ewc_slot slot);
    case (slot.kind)
      SLOT_NEW: return $sformatf("new flit %0d at %0.3f", slot.seq, slot.launch);
      SLOT_REPLAY: return $sformatf("replayed flit %0d at %0.3f", slot.seq, slot.launch);
      SLOT_IDLE: return $sformatf("idle flit at %0.3f", slot.launch);
      default: return $sformatf("SKP ordered set at %0.3f", slot.launch);
    endcase
  endfunction

  function automatic void restart_record(int p, int ackd, int gap, int ahead);
    int last;
    int order;
    real bound;
    real latency;
    string events;
    string messages;

    last = partner[p].trail.size() - 1;
    while (last > 0 && partner[p].trail[last].launch != partner[p].replay_launch)
      last--;
    order = 2;
    if (gap == 0)
      order = 3;
    else if (last >= 1 && partner[p].trail[last - 1].kind == SLOT_SKP)
      order = (last >= 2 && partner[p].trail[last - 2].kind == SLOT_NEW) ? 0 : 1;
    bound = (gap == 0) ? restart_lone_bound : restart_bound;
    latency = partner[p].replay_launch - nak_sampled[p];
    restart_count[order]++;
    restart_gap_count[gap]++;
    if (latency > restart_gap_worst[gap])
      restart_gap_worst[gap] = latency;
    if (latency > bound)
      fail($sformatf("port %0d: restart %0.3f ns after NAK(%0d) sampled at %0.3f ns, beyond %0.1f ns", p, latency,
                     ackd, nak_sampled[p], bound));
    if (latency <= restart_worst[order])
      return;

    events = "";
    for (int i = 0; i <= last; i++)
      events = {events, (i == 0) ? "" : ", ", slot_name(partner[p].trail[i])};
    messages = $sformatf("NAK(%0d)", ackd);
    if (gap > 0)
      messages = $sformatf("ACK(%0d) sampled at %0.3f ns, NAK(%0d) %0d core cycles later", ackd, ack_sampled[p], ackd,
                           gap);
    if (ahead > 0)
      messages = $sformatf("ACK(%0d), %0d core cycles later %s", ackd, ahead, messages);
    restart_worst[order] = latency;
    restart_case[order] = $sformatf("port %0d, %s at %0.3f ns, restart %0.3f ns (%0.1f core cycles) later, slots: %s",
                                    p, messages, nak_sampled[p], latency, latency / core_period, events);
  endfunction

  task automatic restart_trials(input int p, input int trials);
    int s;
    s = p % 2;
    for (int trial = 0; trial < trials; trial++) begin
      int ackd;
      int gap;
      int ahead;
      int offset;
      int follow;
      bit missed;

      // flits outstanding, then NAK(AckD) to replay them
      ackd = partner[p].ack_sent;
      gen[s].push(new_tlp(s, p, $urandom_range(20, 900), 0));
      restart_wait_delivered(p, s);
      @(negedge core_clk);
      partner[p].send_at(1, ackd, core_cycle + 1);
      gap = restart_gaps[trial % 8];
      ahead = (gap > 0 && trial % 4 == 3) ? $urandom_range(1, 8) : 0;
      offset = (7 * trial + p) % 48;
      follow = (trial % 4 == 2) ? -1 : $urandom_range(0, 60);

      missed = 0;
      fork
        if (follow >= 0) begin
          repeat (follow) @(negedge core_clk);
          gen[s].push(new_tlp(s, p, $urandom_range(20, 200), 0));
        end
        begin
          int seen;
          longint first;
          realtime start;
          seen = partner[p].replay_starts;
          start = $realtime;
          while (partner[p].replay_starts == seen && !missed) begin
            @(posedge core_clk);
            missed = $realtime - start > 300.0;
          end

          // the messages at a swept offset after the replay's first flit
          repeat (offset + 1) @(negedge core_clk);
          seen = partner[p].replay_starts;
          partner[p].trail.delete();
          partner[p].tracing = 1;
          first = core_cycle + 1;
          if (ahead > 0)
            partner[p].send_at(0, ackd, first);
          if (gap > 0)
            partner[p].send_at(0, ackd, first + ahead);
          partner[p].send_at(1, ackd, first + ahead + gap);
          start = $realtime;
          while (partner[p].replay_starts == seen && !missed) begin
            @(posedge core_clk);
            missed = $realtime - start > 300.0;
          end
          partner[p].tracing = 0;
        end
      join
      if (missed) begin
        fail($sformatf("port %0d: no replay 300 ns after NAK(%0d) in restart trial %0d", p, ackd, trial));
        return;
      end
      restart_record(p, ackd, gap, ahead);

      // everything acknowledged before the next trial
      restart_wait_delivered(p, s);
      @(negedge core_clk);
      partner[p].send_at(0, partner[p].highest, core_cycle + 1);
      repeat (40) @(posedge core_clk);
    end
  endtask

  task automatic restart_sweep(input int trials);
    real worst;
    int total;
    for (int p = 0; p < 8; p++) begin
      set_port(p, 0, 2, 1);
      partner[p].ack_enable = 0;
    end
    #400.0;
    // the simulator of the sign-off bench cannot build a wait fork in a task, so the ports count themselves out
    restart_running = 8;
    for (int p = 0; p < 8; p++)
      fork
        automatic int port = p;
        begin
          restart_trials(port, trials);
          restart_running--;
        end
      join_none
    wait (restart_running == 0);

    worst = 0.0;
    total = 0;
    for (int k = 0; k < 4; k++) begin
      $display("restart sweep, %s: %0d restarts, worst %0.3f ns", restart_order[k], restart_count[k],
               restart_worst[k]);
      if (restart_count[k] > 0)
        $display("  %s", restart_case[k]);
      total += restart_count[k];
      if (k < 3 && restart_worst[k] > worst)
        worst = restart_worst[k];
    end
    for (int gap = 1; gap < 4; gap++)
      $display("restart sweep, NAK %0d core cycles after the ACK: %0d restarts, worst %0.3f ns", gap,
               restart_gap_count[gap], restart_gap_worst[gap]);
    $display("restart sweep: %0d restarts, worst behind an ACK %0.3f ns (%0.1f core cycles), bound %0.1f ns", total,
             worst, worst / core_period, restart_bound);
    $display("FIGURE acknak_restart_ns %0.3f", worst);
    $display("FIGURE acknak_restart_alone_ns %0.3f", restart_worst[3]);
    assert (restart_count[0] > 0)
    else fail("restart sweep: no restart behind a new flit and an SKP ordered set");
    for (int p = 0; p < 8; p++)
      partner[p].ack_enable = 1;
  endtask

  task automatic run_sizes();
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++) begin
        feed_set(s, p, FEED_SIZES, -1);
        size_index[s][p] = 3 * p + 11 * s;
      end
    #800.0;
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++)
        feed_set(s, p, FEED_RANDOM, -1);
    #300.0;
    drain(3000.0);
  endtask

  task automatic run_gap();
    // port 0 from group 0 with three idle cycles between cells, ports 1, 2, 4 and 6 streaming beside it
    feed_set(0, 0, FEED_LONG, 3);
    feed_set(0, 1, FEED_LONG, 0);
    feed_set(0, 2, FEED_LONG, 0);
    feed_set(0, 4, FEED_LONG, 0);
    feed_set(0, 6, FEED_LONG, 0);
    feed_set(1, 3, FEED_LONG, 0);
    feed_set(1, 5, FEED_HALF, 3);
    feed_set(1, 7, FEED_LONG, 0);
    #1100.0;
    drain(3000.0);

    // on every port a one-cell TLP, then one with three idle cycles after its first cell. The first TLP's
    // last beat shares a crossing FIFO entry with the start of the second, and the load is kept light so
    // that the gap reaches the aligner.
    for (int round = 0; round < 6; round++)
      for (int k = 0; k < 4; k++) begin
        for (int s = 0; s < 2; s++) begin
          gen[s].push(new_tlp(s, 2 * k + s, $urandom_range(97, 124), 0));
          gen[s].push(new_tlp(s, 2 * k + s, $urandom_range(257, 384), 3));
        end
        repeat (12) @(posedge core_clk);
      end
    drain(2000.0);

    queue_head_bypass();
  endtask

  // the read arbiter's grant bound, against start grants of one-cell TLPs and against two-cell TLPs
  task automatic run_cellgap();
    feed_depth = 16;
    for (int p = 0; p < 8; p++)
      feed_set(0, p, (p == 3) ? FEED_LONG : FEED_ONE_CELL, 0);
    #1500.0;
    $display("cellgap one-cell starts: %0d errors", errors);
    drain(3000.0);

    feed_depth = 8;
    gen[0].random_order = 1;
    for (int p = 0; p < 8; p++)
      feed_set(0, p, FEED_SHORT144, 0);
    #1500.0;
    drain(3000.0);
    gen[0].random_order = 0;
    feed_depth = 2;
    $display("cellgap two-cell TLPs: %0d errors", errors);
  endtask

  task automatic idle_check_all(input bit on);
    for (int p = 0; p < 8; p++)
      partner[p].idle_check = on;
  endtask

  localparam int LENT_TLPS = 2;
  localparam realtime LENT_WAIT_NS = 150.0;

  // Six ports of group g stop with their links full, and each of the other two gets whole 512-byte TLPs, which
  // only a lent place can take, and then a 1,024-byte TLP with three idle cycles between its cells, which must
  // wait. The slow cells keep the longer TLP incomplete in the queue for about 30 cycles.
  task automatic admission_lent(input int g, input int first, input int second);
    int sizes [3] = '{2048, 1400, 2048};
    logic [7:0] held;
    string phase;
    bit stalled;
    phase = $sformatf("admission, lent place in group %0d", g);
    held = ~((8'd1 << first) | (8'd1 << second));
    for (int p = 0; p < 8; p++)
      partner[p].ack_enable = !held[p];
    for (int k = 0; k < 3; k++)
      for (int p = 0; p < 8; p++)
        if (held[p])
          gen[g].push(new_tlp(g, p, sizes[k], 0));
    ports_stalled(held, 3000.0, stalled);
    #100.0;
    for (int p = 0; p < 8; p++)
      if (held[p])
        assert (streaming_group[p] == g)
        else fail($sformatf("%s: port %0d stalled with no place in group %0d", phase, p, g));

    for (int i = 0; i < 2; i++) begin
      int q;
      int delivered;
      int idle_before;
      int credits;
      realtime start;
      q = (i == 0) ? first : second;

      delivered = board.delivered[q];
      idle_before = partner[q].idle_waiting;
      partner[q].idle_check = 1;
      for (int k = 0; k < LENT_TLPS; k++)
        gen[g].push(new_tlp(g, q, 512, 0));
      start = $realtime;
      while (board.delivered[q] - delivered < LENT_TLPS && $realtime - start < 1000.0)
        @(posedge core_clk);
      partner[q].idle_check = 0;
      $display("%s: port %0d delivered %0d of %0d short TLPs in %0.1f ns, %0d idle flits with one waiting", phase, q,
               board.delivered[q] - delivered, LENT_TLPS, $realtime - start, partner[q].idle_waiting - idle_before);
      assert (board.delivered[q] - delivered == LENT_TLPS)
      else fail($sformatf("%s: port %0d delivered %0d of %0d whole 512-byte TLPs beside six stalled ports", phase,
                          q, board.delivered[q] - delivered, LENT_TLPS));

      credits = 0;
      gen[g].push(new_tlp(g, q, 1024, 3));
      start = $realtime;
      while ($realtime - start < LENT_WAIT_NS) begin
        @(posedge core_clk);
        if (xbar_credit[g][q] === 1'b1)
          credits++;
      end
      $display("%s: port %0d granted %0d cells of a 1,024-byte TLP in %0.0f ns beside six stalled ports", phase, q,
               credits, LENT_WAIT_NS);
      assert (credits == 0)
      else fail($sformatf("%s: port %0d granted %0d cells of a TLP of eight cells beside six stalled ports", phase,
                          q, credits));
    end

    for (int p = 0; p < 8; p++)
      if (held[p]) begin
        partner[p].ack_enable = 1;
        partner[p].schedule(0, partner[p].highest);
      end
    drain(3000.0);
  endtask

  localparam int BESIDE_TRIALS = 48;
  localparam int BESIDE_STEP = 37;

  // Five ports stream 1,024-byte TLPs from group g at full rate, with the next one queued, so they keep their
  // places and ask whenever their links refill. Port q gets one 512-byte TLP at a time, 37 to 44 cycles apart, so
  // that its starts fall at every point of the refills, and it must send no idle flit while one waits.
  task automatic admission_beside(input int g, input logic [7:0] streams, input int q);
    string phase;
    int delivered;
    int idle_before;
    phase = $sformatf("admission, starts beside streaming ports in group %0d", g);
    for (int p = 0; p < 8; p++)
      if (streams[p])
        feed_set(g, p, FEED_HALF, 0);
    #400.0;
    delivered = board.delivered[q];
    idle_before = partner[q].idle_waiting;
    partner[q].idle_check = 1;
    for (int trial = 0; trial < BESIDE_TRIALS; trial++) begin
      gen[g].push(new_tlp(g, q, 512, 0));
      repeat (BESIDE_STEP + trial % 8)
        @(posedge core_clk);
    end
    #100.0;
    partner[q].idle_check = 0;
    $display("%s: port %0d delivered %0d of %0d TLPs, %0d idle flits with one waiting", phase, q,
             board.delivered[q] - delivered, BESIDE_TRIALS, partner[q].idle_waiting - idle_before);
    assert (board.delivered[q] - delivered == BESIDE_TRIALS)
    else fail($sformatf("%s: port %0d delivered %0d of %0d TLPs", phase, q, board.delivered[q] - delivered,
                        BESIDE_TRIALS));
    drain(3000.0);
  endtask

  // group admission: a port with a TLP queued sends no idle flit while others stall or hold the group's places
  task automatic run_admission();
    int sizes [3] = '{2048, 1400, 2048};
    int delivered;
    int idle_before;
    realtime start;
    real worst;
    int worst_port;

    // ports 0 to 4 stall with 16 flits outstanding part way through their third TLP, and port 6 then gets four
    // 512-byte TLPs from stream 0 alone
    for (int p = 0; p < 5; p++) begin
      set_port(p, 0, 256, 1);
      partner[p].ack_enable = 0;
    end
    for (int k = 0; k < 3; k++)
      for (int p = 0; p < 5; p++)
        gen[0].push(new_tlp(0, p, sizes[k], 0));
    start = $realtime;
    for (int p = 0; p < 5; p++)
      while (seq_dist(partner[p].ack_sent, partner[p].highest) < MAX_OUTSTANDING) begin
        @(posedge core_clk);
        if ($realtime - start > 3000.0) begin
          fail($sformatf("port %0d: not stalled with 16 flits outstanding after 3000 ns", p));
          break;
        end
      end
    #100.0;
    delivered = board.delivered[6];
    partner[6].idle_check = 1;
    for (int k = 0; k < 4; k++)
      gen[0].push(new_tlp(0, 6, 512, 0));
    start = $realtime;
    while (board.delivered[6] - delivered < 4 && $realtime - start < 1500.0)
      @(posedge core_clk);
    $display("admission, stalled group: port 6 delivered %0d of 4 TLPs in %0.1f ns, %0d idle flits with one waiting",
             board.delivered[6] - delivered, $realtime - start, partner[6].idle_waiting);
    assert (board.delivered[6] - delivered == 4)
    else fail($sformatf("port 6: %0d of four 512-byte TLPs delivered in 1500 ns while ports 0 to 4 stall",
                        board.delivered[6] - delivered));
    partner[6].idle_check = 0;
    for (int p = 0; p < 5; p++) begin
      partner[p].ack_enable = 1;
      partner[p].schedule(0, partner[p].highest);
      set_port(p, 64, 256, 1);
    end
    drain(3000.0);

    // the test traffic, with ACKs 20 to 40 ns after each flit
    for (int p = 0; p < 8; p++) begin
      partner[p].ack_delay = 28;
      partner[p].ack_spread = 28;
    end
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++)
        feed_set(s, p, FEED_WORKLOAD, 0);
    #400.0;
    idle_before = errors;
    idle_check_all(1);
    measure_window(2500.0, worst, worst_port);
    idle_check_all(0);
    $display("admission, test traffic: worst port %0d at %0.3f tx cycles a flit", worst_port, worst);
    drain(3000.0);

    // five ports with 1,024-byte TLPs from group 0, a sixth with 256 to 1,024 bytes from group 0 alone, two
    // from group 1
    for (int p = 0; p < 5; p++)
      feed_set(0, p, FEED_HALF, 0);
    feed_set(0, 5, FEED_UP_TO_HALF, 0);
    feed_set(1, 6, FEED_WORKLOAD, 0);
    feed_set(1, 7, FEED_WORKLOAD, 0);
    #400.0;
    idle_check_all(1);
    measure_window(2500.0, worst, worst_port);
    idle_check_all(0);
    $display("admission, concentrated: worst port %0d at %0.3f tx cycles a flit", worst_port, worst);
    drain(3000.0);

    // lent places in both groups, with the replay timer off while ACKs are held
    for (int p = 0; p < 8; p++)
      set_port(p, 0, 256, 1);
    admission_lent(0, 0, 1);
    admission_lent(0, 2, 3);
    admission_lent(1, 4, 5);
    admission_lent(1, 6, 7);
    for (int p = 0; p < 8; p++)
      set_port(p, 64, 256, 1);
    admission_beside(0, 8'h1F, 6);
    admission_beside(1, 8'hF8, 1);
    for (int p = 0; p < 8; p++)
      $display("port %0d: %0d idle flits while a TLP waited", p, partner[p].idle_waiting);
  endtask

  localparam realtime SUSTAINED_NS = 24000.0;

  // the throughput rule over a window, 24 us by default: no idle flit while a TLP waits, and every port within 8.1
  // tx cycles a flit, the bound that the contention and six-port runs use
  task automatic sustained_window(input string name, input realtime warm_up = 400.0,
                                  input realtime length = SUSTAINED_NS);
    int idle_before [8];
    int idle_total;
    real worst;
    int worst_port;
    #(warm_up);
    for (int p = 0; p < 8; p++)
      idle_before[p] = partner[p].idle_waiting;
    idle_check_all(1);
    measure_window(length, worst, worst_port);
    idle_check_all(0);
    idle_total = 0;
    for (int p = 0; p < 8; p++) begin
      $display("sustained, %s: port %0d, %0d idle flits while a TLP waited", name, p,
               partner[p].idle_waiting - idle_before[p]);
      idle_total += partner[p].idle_waiting - idle_before[p];
    end
    $display("sustained, %s: %0.0f ns, worst port %0d at %0.3f tx cycles a flit, %0d idle flits while a TLP waited",
             name, length, worst_port, worst, idle_total);
    $display("FIGURE sustained_%s_tx_cycles_per_flit %0.3f", name, worst);
    $display("FIGURE sustained_%s_idle_flits %0d", name, idle_total);
    assert (idle_total == 0 && worst <= 8.1)
    else fail($sformatf("sustained, %s: %0d idle flits while a TLP waited, port %0d at %0.3f tx cycles a flit", name,
                        idle_total, worst_port, worst));
    drain(3000.0);
  endtask

  // the test traffic, then five ports with 1,024-byte TLPs and a sixth with 256 to 1,024 bytes from group 0
  // and two ports from group 1, both with ACKs 20 to 40 ns after each flit
  task automatic run_sustained();
    for (int p = 0; p < 8; p++) begin
      partner[p].ack_delay = 28;
      partner[p].ack_spread = 28;
    end
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++)
        feed_set(s, p, FEED_WORKLOAD, 0);
    sustained_window("test");

    for (int p = 0; p < 5; p++)
      feed_set(0, p, FEED_HALF, 0);
    feed_set(0, 5, FEED_UP_TO_HALF, 0);
    feed_set(1, 6, FEED_WORKLOAD, 0);
    feed_set(1, 7, FEED_WORKLOAD, 0);
    sustained_window("concentrated");
  endtask

  // Stream 0 sends 2,048-byte TLPs to ports 0 to 4 and TLPs of 256, 384 or 512 bytes to port 6, and stream 1
  // sends 2,048-byte TLPs to ports 5 and 7, with ACKs 20 to 40 ns after each flit and a 12 us window after 1.5 us
  task automatic run_sixth();
    for (int p = 0; p < 8; p++) begin
      partner[p].ack_delay = 28;
      partner[p].ack_spread = 28;
    end
    for (int p = 0; p < 5; p++)
      feed_set(0, p, FEED_LONG, 0);
    feed_set(0, 6, FEED_TWO_TO_FOUR, 0);
    feed_set(1, 5, FEED_LONG, 0);
    feed_set(1, 7, FEED_LONG, 0);
    sustained_window("sixth", 1500.0, 12000.0);
    $display("sixth: port 6 at %0.3f tx cycles a flit", window_figure(6));
    $display("FIGURE sixth_port_tx_cycles_per_flit %0.3f", window_figure(6));
  endtask

  // six streaming ports in one group: the sixth port's due grants, short TLPs beside five settled ports, five
  // stalled ports resuming beside a sixth, a settled port that ends its TLP beside a starting sixth, a seventh
  // port beside six stalled ones and beside the six as they resume, and six ports beyond the group's reads
  task automatic run_sixports();
    for (int p = 0; p < 8; p++) begin
      partner[p].ack_delay = 12;
      partner[p].ack_spread = 0;
    end

    six_port_directed();
    six_port_sustained();
    six_port_resume();
    six_port_due();
    six_port_end();
    six_port_seventh();
    six_port_short_cells();
    for (int p = 0; p < 8; p++)
      $display("port %0d: %0d idle flits while a TLP waited", p, partner[p].idle_waiting);
  endtask

  localparam int DUE_OFFSETS = 40;
  localparam int DUE_RESET_LEAD = 8;
  localparam int END_TRIALS = 21;
  localparam realtime SEVENTH_WATCH_NS = 4000.0;
  localparam int SEVENTH_LEAD = 64;
  localparam int SEVENTH_TRAIL = 96;
  localparam int SEVENTH_STEP = 8;
  localparam int SEVENTH_WATCH_CYCLES = 500;
  localparam realtime SEVENTH_LONG_NS = 1000.0;

  function automatic void six_port_report(string phase);
    $display("%s: group 0 had at most %0d streaming ports, six in %0d cycles, %0d starts beside five streaming, %s",
             phase, most_streaming[0], six_cycles[0], sixth_starts[0], $sformatf("%0d beside six", seventh_starts[0]));
    $display("%s: %0d due grants of a starting port's second to fourth cells, %0d of them ahead of an older %s", phase,
             due_grants[0], due_passes[0], "streaming port with a cell waiting");
  endfunction

  // ports 0 to 4 streaming from group 0, each with three cells or more waiting
  function automatic bit five_streaming();
    for (int p = 0; p < 5; p++)
      if (streaming_group[p] != 0 || cells_seen[0][p].size() < 3)
        return 0;
    return 1;
  endfunction

  // Ports 0 to 4 take TLPs of nine cells from group 0 with ACKs 12 core cycles after each flit, each with its next
  // TLP queued. The last cell holds 40 bytes, so the five need 0.88 of the group's reads and ask in most cycles, and
  // each gives up its place at the end of a TLP and starts the next one anew. Port 6 gets a 2,048-byte TLP whenever
  // the credits show all five streaming and the stream is free, and starts as the sixth, so that its second to
  // fourth cells meet older ports that ask. Settled ports at full rate with full cells ask for one cell at a time,
  // which seldom holds back a sixth port's cells.
  task automatic six_port_directed();
    real worst;
    int worst_port;
    int trials;
    int errors_before;
    errors_before = errors;
    nine_cell_bytes = 1064;
    for (int p = 0; p < 5; p++)
      feed_set(0, p, FEED_NINE_CELLS, 0);
    #400.0;
    grant_order_clear();
    arb_figures_clear();
    idle_check_all(1);
    trials = 0;
    fork
      measure_ports(2000.0, 8'h1F, worst, worst_port);
      sixth_trials(1800.0, trials);
    join
    idle_check_all(0);
    six_port_report("six ports, directed");
    $display("six ports, directed: %0d due grants in the arbiter, %0d passing an older port that asked",
             arb_due_grants[0], arb_due_passes[0]);
    $display("six ports, directed: %0d TLPs for port 6, ports 0 to 4 worst port %0d at %0.3f tx cycles a flit",
             trials, worst_port, worst);
    $display("FIGURE six_port_tx_cycles_per_flit %0.3f", worst);
    assert (most_streaming[0] == 6 && arb_check_bound && arb_due_passes[0] > 0)
    else fail($sformatf("six ports, directed: at most %0d streaming, %0d due grants ahead of an older port",
                        most_streaming[0], arb_due_passes[0]));
    assert (worst <= 8.1)
    else fail($sformatf("six ports, directed: port %0d at %0.3f tx cycles a flit", worst_port, worst));
    drain(3000.0);
    $display("six ports, directed: %0d errors", errors - errors_before);
  endtask

  // port 6's 2,048-byte TLPs beside ports 0 to 4, one at a time and 120 cycles apart
  task automatic sixth_trials(input realtime length, output int trials);
    realtime start;
    trials = 0;
    start = $realtime;
    while ($realtime - start < length) begin
      @(posedge core_clk);
      if (five_streaming() && streaming_group[6] < 0 && gen[0].pending[6].size() == 0 && gen[0].current == null) begin
        gen[0].push(new_tlp(0, 6, 2048, 0));
        trials++;
        repeat (120) @(posedge core_clk);
      end
    end
  endtask

  // Ports 0 to 4 as in the directed phase with 28 bytes in the last cell of each TLP, and port 6 on 2,048-byte
  // TLPs one after another from group 0. The six would need 1.06 of the group's reads. Ports 0 to 4 give up their
  // places after each short last cell, so every one of their TLPs is a start that waits for admission beside the
  // others, and no NOP may fall inside a TLP.
  task automatic six_port_short_cells();
    int errors_before;
    int nops_before;
    errors_before = errors;
    nops_before = nops_inside;
    nine_cell_bytes = 1052;
    for (int p = 0; p < 5; p++)
      feed_set(0, p, FEED_NINE_CELLS, 0);
    #400.0;
    grant_order_clear();
    arb_figures_clear();
    feed_set(0, 6, FEED_LONG, 0);
    #1800.0;
    six_port_report("six ports, short last cells");
    $display("six ports, short last cells: %0d due grants in the arbiter, %0d NOPs inside a TLP", arb_due_grants[0],
             nops_inside - nops_before);
    $display("FIGURE six_port_short_cells_nops %0d", nops_inside - nops_before);
    drain(3000.0);
    $display("six ports, short last cells: %0d errors", errors - errors_before);
  endtask

  // Ports 0 to 4 stall with 16 flits outstanding part way through a TLP, port 6 starts a 2,048-byte TLP beside
  // them, and once it has started their ACKs arrive in one cycle, so that all five resume at once.
  task automatic six_port_resume();
    int sizes [3] = '{2048, 1400, 2048};
    int errors_before;
    realtime start;
    errors_before = errors;
    for (int p = 0; p < 5; p++) begin
      set_port(p, 0, 256, 1);
      partner[p].ack_enable = 0;
    end
    for (int k = 0; k < 3; k++)
      for (int p = 0; p < 5; p++)
        gen[0].push(new_tlp(0, p, sizes[k], 0));
    start = $realtime;
    for (int p = 0; p < 5; p++)
      while (seq_dist(partner[p].ack_sent, partner[p].highest) < MAX_OUTSTANDING) begin
        @(posedge core_clk);
        if ($realtime - start > 3000.0) begin
          fail($sformatf("port %0d: not stalled with 16 flits outstanding after 3000 ns", p));
          break;
        end
      end
    #100.0;
    grant_order_clear();
    gen[0].push(new_tlp(0, 6, 2048, 3));
    start = $realtime;
    while (streaming_group[6] != 0 && $realtime - start < 500.0)
      @(posedge core_clk);
    for (int p = 0; p < 5; p++) begin
      partner[p].ack_enable = 1;
      partner[p].schedule(0, partner[p].highest);
    end
    #600.0;
    six_port_report("six ports, resume");

    // The same release again, with port 6's 512-byte TLP sent 30 to 100 core cycles after the ACKs, around the
    // time the five links open again. Each ACK frees 16 flits, after which the port stalls again.
    grant_order_clear();
    for (int p = 0; p < 5; p++) begin
      partner[p].ack_enable = 0;
      feed_set(0, p, FEED_LONG, 0);
    end
    for (int trial = 0; trial < 8; trial++) begin
      start = $realtime;
      for (int p = 0; p < 5; p++)
        while (seq_dist(partner[p].ack_sent, partner[p].highest) < MAX_OUTSTANDING) begin
          @(posedge core_clk);
          if ($realtime - start > 1500.0) begin
            fail($sformatf("port %0d: not stalled again with 16 flits outstanding after 1500 ns", p));
            break;
          end
        end
      #50.0;
      for (int p = 0; p < 5; p++)
        partner[p].schedule(0, partner[p].highest);
      repeat (30 + 10 * trial)
        @(posedge core_clk);
      gen[0].push(new_tlp(0, 6, 512, 3));
    end
    #300.0;
    six_port_report("six ports, release");
    for (int p = 0; p < 5; p++) begin
      partner[p].ack_enable = 1;
      partner[p].schedule(0, partner[p].highest);
      set_port(p, 64, 256, 1);
    end
    drain(3000.0);
    $display("six ports, resume and release: %0d errors", errors - errors_before);
  endtask

  // ports held with 16 flits outstanding
  task automatic ports_stalled(input logic [7:0] ports, input realtime limit, output bit stalled);
    realtime start;
    start = $realtime;
    stalled = 1;
    for (int p = 0; p < 8; p++)
      while (ports[p] && seq_dist(partner[p].ack_sent, partner[p].highest) < MAX_OUTSTANDING) begin
        @(posedge core_clk);
        if ($realtime - start > limit) begin
          fail($sformatf("port %0d: not stalled with 16 flits outstanding after %0.0f ns", p, limit));
          stalled = 0;
          return;
        end
      end
  endtask

  // Rule 5 needs older ports that ask while the sixth port waits for its second to fourth cells, and settled
  // ports at full rate ask one at a time. Ports 0 to 4 stall with 16 flits outstanding, so their links fill
  // and all five are settled. One ACK each then frees them in the same cycle and their links open over a few
  // cycles, and port 6's 512-byte TLP with three idle cycles between cells is sent a swept number of cycles after
  // the first new flit on their lanes.
  task automatic six_port_due();
    int errors_before;
    int due_before;
    int passes_before;
    int starts_before;
    int hits;
    int first_hit;
    int last_hit;
    bit stalled;
    int flits [5];
    errors_before = errors;
    arb_figures_clear();
    grant_order_clear();
    hits = 0;
    first_hit = -1;
    last_hit = -1;
    for (int p = 0; p < 5; p++) begin
      set_port(p, 0, 256, 1);
      partner[p].ack_enable = 0;
      feed_set(0, p, FEED_LONG, 0);
    end
    for (int offset = 0; offset < DUE_OFFSETS; offset++) begin
      bit moved;
      ports_stalled(8'h1F, 1500.0, stalled);
      if (!stalled)
        break;
      #50.0;
      due_before = arb_due_grants[0];
      passes_before = arb_due_passes[0];
      starts_before = sixth_starts[0];
      for (int p = 0; p < 5; p++) begin
        flits[p] = partner[p].new_flits;
        partner[p].schedule(0, partner[p].highest);
      end
      do begin
        @(posedge core_clk);
        moved = 0;
        for (int p = 0; p < 5; p++)
          if (partner[p].new_flits != flits[p])
            moved = 1;
      end while (!moved);
      repeat (offset)
        @(posedge core_clk);
      gen[0].push(new_tlp(0, 6, 512, 3));
      repeat (60)
        @(posedge core_clk);
      $display("six ports, due after ACKs: TLP %0d cycles after the first new flit, %0d starts beside five, %s", offset,
               sixth_starts[0] - starts_before, $sformatf("%0d due grants, %0d passing", arb_due_grants[0] - due_before,
               arb_due_passes[0] - passes_before));
      if (arb_due_passes[0] > passes_before) begin
        hits++;
        if (first_hit < 0)
          first_hit = offset;
        last_hit = offset;
      end
    end
    #300.0;
    six_port_report("six ports, due after ACKs");
    $display("six ports, due after ACKs: %0d due grants in the arbiter, %0d passing an older port that asked",
             arb_due_grants[0], arb_due_passes[0]);
    $display("six ports, due after ACKs: %0d of %0d offsets passed a port, from %0d to %0d cycles after the first %s",
             hits, DUE_OFFSETS, first_hit, last_hit, "new flit");

    // A tx reset of ports 0 to 4 empties their crossing FIFOs and their aligners drop what the links hold, so
    // all five links open within a few cycles of each other and stay open for the length of the reset. The reset leads
    // port 6's TLP by a swept number of cycles, so that the links open after its first cell and before its
    // fourth.
    arb_figures_clear();
    grant_order_clear();
    hits = 0;
    first_hit = -1;
    last_hit = -1;
    for (int lead = DUE_RESET_LEAD; lead > -DUE_RESET_LEAD; lead--) begin
      ports_stalled(8'h1F, 1500.0, stalled);
      if (!stalled)
        break;
      #50.0;
      due_before = arb_due_grants[0];
      passes_before = arb_due_passes[0];
      starts_before = sixth_starts[0];
      fork
        begin
          repeat (DUE_RESET_LEAD)
            @(posedge core_clk);
          gen[0].push(new_tlp(0, 6, 512, 3));
        end
        begin
          repeat (DUE_RESET_LEAD - lead)
            @(posedge core_clk);
          pulse_resets(0, 0, 8'h1F);
        end
      join
      repeat (30)
        @(posedge core_clk);
      $display("six ports, due at a reset: reset %0d cycles ahead of the TLP, %0d starts beside five, %s", lead,
               sixth_starts[0] - starts_before, $sformatf("%0d due grants, %0d passing", arb_due_grants[0] - due_before,
               arb_due_passes[0] - passes_before));
      if (arb_due_passes[0] > passes_before) begin
        hits++;
        if (first_hit < 0)
          first_hit = lead;
        last_hit = lead;
      end
    end
    #300.0;
    six_port_report("six ports, due at a reset");
    $display("six ports, due at a reset: %0d due grants in the arbiter, %0d passing an older port that asked, %s",
             arb_due_grants[0], arb_due_passes[0], $sformatf("worst gap %0d cycles", arb_due_worst_gap[0]));
    $display("six ports, due at a reset: %0d of %0d leads passed a port, from %0d to %0d cycles", hits,
             2 * DUE_RESET_LEAD, last_hit, first_hit);
    assert (arb_check_bound)
    else fail("six ports, due: the read arbiter checker is not bound, so due grants cannot be counted");
    assert (arb_due_passes[0] > 0 && arb_due_late[0] == 0 && arb_due_worst_gap[0] <= 5)
    else fail($sformatf("six ports, due at a reset: %0d due grants passed an older port, %0d due ports passed over, %s",
                        arb_due_passes[0], arb_due_late[0], $sformatf("worst gap %0d cycles", arb_due_worst_gap[0])));
    for (int p = 0; p < 5; p++) begin
      partner[p].ack_enable = 1;
      partner[p].schedule(0, partner[p].highest);
      set_port(p, 64, 256, 1);
    end
    drain(3000.0);
    $display("six ports, due: %0d errors", errors - errors_before);
  endtask

  // Ports 1 to 4 stall in group 0 with 16 flits outstanding, so they stay settled and take no cells, while port 0
  // runs at full rate on 1,024-byte TLPs from group 0, each with its next one queued. Port 6 gets a 2,048-byte
  // TLP with three idle cycles between its cells when port 0 has been granted one to seven cells of its TLP, a
  // count that steps with each trial, and starts as the sixth. When port 0 ends its TLP beside it, port 0 keeps
  // its place, so its next TLP must not wait for admission while port 6 is starting.
  task automatic six_port_end();
    int errors_before;
    int idle_before;
    int trials;
    bit stalled;
    errors_before = errors;
    arb_figures_clear();
    grant_order_clear();
    feed_set(0, 0, FEED_HALF, 0);
    for (int p = 1; p < 5; p++)
      feed_set(0, p, FEED_LONG, 0);
    for (int p = 1; p < 5; p++) begin
      set_port(p, 0, 256, 1);
      partner[p].ack_enable = 0;
    end
    ports_stalled(8'h1E, 3000.0, stalled);
    #100.0;
    idle_before = partner[0].idle_waiting;
    partner[0].idle_check = 1;
    trials = 0;
    while (trials < END_TRIALS) begin
      realtime start;
      start = $realtime;
      while (!(five_streaming() && streaming_group[6] < 0 && gen[0].pending[6].size() == 0
               && tlp_grants[0] == 1 + trials % 7)) begin
        @(posedge core_clk);
        if ($realtime - start > 1000.0) begin
          fail("six ports, end: ports 0 to 4 not all streaming from group 0 for 1000 ns");
          break;
        end
      end
      gen[0].push(new_tlp(0, 6, 2048, 3));
      trials++;
      repeat (100)
        @(posedge core_clk);
    end
    partner[0].idle_check = 0;
    six_port_report("six ports, end");
    $display("six ports, end: %0d TLPs for port 6, port 0 held back %0d cycles at most beside two starting ports, %s",
             trials, arb_wait_starting[0][0], $sformatf("%0d idle flits while a TLP waited",
             partner[0].idle_waiting - idle_before));
    $display("FIGURE six_port_end_wait_cycles %0d", arb_wait_starting[0][0]);
    assert (arb_check_bound)
    else fail("six ports, end: the read arbiter checker is not bound, so the waits cannot be counted");
    assert (partner[0].idle_waiting == idle_before)
    else fail($sformatf("six ports, end: port 0 sent %0d idle flits while a TLP waited, longest wait %0d cycles",
                        partner[0].idle_waiting - idle_before, arb_wait_starting[0][0]));
    for (int p = 1; p < 5; p++) begin
      partner[p].ack_enable = 1;
      partner[p].schedule(0, partner[p].highest);
      set_port(p, 64, 256, 1);
    end
    drain(3000.0);
    $display("six ports, end: %0d errors", errors - errors_before);
  endtask

  // Ports 0 to 4 and 6 take TLPs of 2,048, 1,400 and 2,048 bytes from stream 0 with no ACK and the replay timer
  // off, so that each stops with 16 flits outstanding and its link full at about the start of its third TLP, and
  // six stream from group 0, all settled. Port 5 then gets four 512-byte TLPs from stream 0 and is watched for
  // 4 us, and then a 640-byte TLP, which takes five cells and must wait until the six links open. The same
  // stall is then set up again for each step of the resume sweep.
  task automatic six_port_seventh();
    int errors_before;
    int idle_before;
    int delivered;
    realtime start;
    real span;
    errors_before = errors;
    arb_figures_clear();
    grant_order_clear();
    for (int p = 0; p < 7; p++)
      if (p != 5)
        set_port(p, 0, 256, 1);
    seventh_stall(1);

    delivered = board.delivered[5];
    idle_before = partner[5].idle_waiting;
    partner[5].idle_check = 1;
    partner[5].span_start();
    for (int k = 0; k < 4; k++)
      gen[0].push(new_tlp(0, 5, 512, 0));
    start = $realtime;
    while (board.delivered[5] - delivered < 4 && $realtime - start < SEVENTH_WATCH_NS)
      @(posedge core_clk);
    partner[5].idle_check = 0;
    partner[5].span_armed = 0;
    span = partner[5].span_figure();
    $display("six ports, seventh: %0d streaming from group 0, port 5 delivered %0d of 4 TLPs in %0.1f ns, %s",
             streaming_in(0), board.delivered[5] - delivered, $realtime - start,
             $sformatf("%0d idle flits while one waited", partner[5].idle_waiting - idle_before));
    $display("six ports, seventh: port 5 at %0.3f tx cycles a flit over %0d TLP DWs, held back %0d cycles at most %s",
             span, partner[5].span_dws, arb_wait_full[0][5], $sformatf("beside six places, %0d places lent",
             arb_lent_starts[0]));
    $display("FIGURE six_port_seventh_wait_cycles %0d", arb_wait_full[0][5]);
    $display("FIGURE six_port_seventh_tx_cycles_per_flit %0.3f", span);
    assert (board.delivered[5] - delivered == 4 && partner[5].idle_waiting == idle_before && span <= 8.1)
    else fail($sformatf("six ports, seventh: port 5 delivered %0d of 4 TLPs in %0.0f ns with %0d idle flits %s",
                        board.delivered[5] - delivered, SEVENTH_WATCH_NS, partner[5].idle_waiting - idle_before,
                        $sformatf("while six ports stall in its group, %0.3f tx cycles a flit", span)));
    assert (arb_check_bound && arb_lent_starts[0] == 4)
    else fail($sformatf("six ports, seventh: %0d places lent for port 5's four TLPs", arb_lent_starts[0]));

    delivered = board.delivered[5];
    gen[0].push(new_tlp(0, 5, 640, 0));
    #(SEVENTH_LONG_NS);
    $display("six ports, seventh: port 5's 640-byte TLP %s after %0.0f ns beside the six stalled ports, %0d %s",
             (board.delivered[5] == delivered) ? "waits" : "delivered", SEVENTH_LONG_NS, streaming_in(0),
             "streaming from group 0");
    assert (board.delivered[5] == delivered && streaming_in(0) == 6)
    else fail($sformatf("six ports, seventh: a TLP of five cells for port 5 delivered beside six stalled ports, %s",
                        $sformatf("%0d streaming from group 0", streaming_in(0))));
    seventh_open();
    assert (board.delivered[5] == delivered + 1)
    else fail("six ports, seventh: port 5's 640-byte TLP not delivered once the six links opened");
    for (int p = 0; p < 7; p++)
      if (p != 5)
        partner[p].ack_delay = 0;
    seventh_resume();

    for (int p = 0; p < 7; p++)
      if (p != 5) begin
        partner[p].ack_delay = 12;
        set_port(p, 64, 256, 1);
      end
    drain(3000.0);
    $display("six ports, seventh: %0d errors", errors - errors_before);
  endtask

  // ports 0 to 4 and 6 stopped with their links full, each holding a place in group 0
  task automatic seventh_stall(input bit report);
    int sizes [3] = '{2048, 1400, 2048};
    bit stalled;
    for (int p = 0; p < 7; p++)
      if (p != 5)
        partner[p].ack_enable = 0;
    for (int k = 0; k < 3; k++)
      for (int p = 0; p < 7; p++)
        if (p != 5)
          gen[0].push(new_tlp(0, p, sizes[k], 0));
    ports_stalled(8'h5F, 3000.0, stalled);
    #100.0;
    for (int p = 0; p < 7; p++) begin
      if (p == 5)
        continue;
      if (report)
        $display("six ports, seventh: port %0d stopped in %s at DW %0d", p,
                 (partner[p].current == null) ? "no TLP" : partner[p].current.name(), partner[p].current_dw);
      assert (streaming_group[p] == 0)
      else fail($sformatf("six ports, seventh: port %0d stalled with no place in group 0", p));
    end
  endtask

  // every link open until all TLPs are out and every credit is home
  task automatic seventh_open();
    realtime start;
    for (int p = 0; p < 7; p++)
      if (p != 5) begin
        partner[p].ack_enable = 1;
        partner[p].schedule(0, partner[p].highest);
      end
    start = $realtime;
    while (gen[0].queued() > 0 || gen[0].current != null || board.leftovers(0) > 0 || !credits_home()) begin
      @(posedge core_clk);
      if ($realtime - start > 3000.0) begin
        fail("six ports, seventh: TLPs left 3000 ns after the six links opened");
        void'(board.leftovers(1));
        break;
      end
    end
  endtask

  // The six stalled ports resume with one ACK each, all at the pins in one cycle, while port 5 takes four
  // 512-byte TLPs with three idle cycles between cells. A resumed port asks again only once its partition has
  // room, 20 to 40 cycles after the ACK, so the ACKs are swept from ahead of port 5's first cell to well after
  // it, and the six ports' first grants fall before, among and after port 5's cells.
  task automatic seventh_resume();
    for (int offset = -SEVENTH_LEAD; offset <= SEVENTH_TRAIL; offset += SEVENTH_STEP) begin
      int errors_before;
      int delivered;
      longint sample_cycle;
      longint ack_cycle;
      longint first_grant;
      longint last_cell;
      int cells_after;
      seventh_stall(0);
      grant_order_clear();
      errors_before = errors;
      delivered = board.delivered[5];
      sample_cycle = -1;
      ack_cycle = -1;
      first_grant = -1;
      last_cell = -1;
      cells_after = 0;
      fork
        begin
          if (offset < 0) begin
            seventh_release();
            repeat (-offset)
              @(posedge core_clk);
            seventh_push();
          end else begin
            seventh_push();
            repeat (SEVENTH_WATCH_CYCLES / 2)
              if (sample_cycle < 0)
                @(posedge core_clk);
            repeat (offset)
              @(posedge core_clk);
            seventh_release();
          end
        end
        begin
          repeat (SEVENTH_WATCH_CYCLES) begin
            @(posedge core_clk);
            if (sample_cycle < 0 && xbar_valid[0] === 1'b1 && xbar_sop[0] === 1'b1 && xbar_port[0] == 3'd5)
              sample_cycle = core_cycle;
            if (ack_cycle < 0 && acknak_valid[0] === 1'b1)
              ack_cycle = core_cycle;
            if (ack_cycle >= 0 && first_grant < 0 && (xbar_credit[0] & 8'h5F) != 8'h00)
              first_grant = core_cycle;
            if (xbar_credit[0][5] === 1'b1) begin
              last_cell = core_cycle;
              if (first_grant >= 0)
                cells_after++;
            end
          end
        end
      join
      $display("six ports, seventh, resume: ACKs %0d cycles after port 5's first cell, first resumed grant %0d %s",
               ack_cycle - sample_cycle, first_grant - ack_cycle, $sformatf("cycles after them, %0d of port 5's %s",
               cells_after, $sformatf("16 cells granted after it, its last %0d cycles after its first, %s",
               last_cell - sample_cycle, $sformatf("at most %0d streaming, port 5 delivered %0d of 4, %0d errors",
               most_streaming[0], board.delivered[5] - delivered, errors - errors_before))));
      assert (board.delivered[5] - delivered == 4)
      else fail($sformatf("six ports, seventh, resume: port 5 delivered %0d of 4 TLPs with ACKs %0d cycles %s",
                          board.delivered[5] - delivered, ack_cycle - sample_cycle, "after its first cell"));
      seventh_open();
    end
  endtask

  task automatic seventh_push();
    for (int k = 0; k < 4; k++)
      gen[0].push(new_tlp(0, 5, 512, 3));
  endtask

  task automatic seventh_release();
    for (int p = 0; p < 7; p++)
      if (p != 5)
        partner[p].schedule(0, partner[p].highest);
  endtask

  // the same five ports at full rate, and port 6 with TLPs of two to four cells one after another in group 0
  task automatic six_port_sustained();
    real worst;
    real sixth;
    int worst_port;
    int sixth_port_index;
    int errors_before;
    int idle_before;
    int idle_total;
    errors_before = errors;
    for (int p = 0; p < 5; p++)
      feed_set(0, p, FEED_LONG, 0);
    feed_set(0, 6, FEED_TWO_TO_FOUR, 0);
    #400.0;
    grant_order_clear();
    idle_before = 0;
    for (int p = 0; p < 8; p++)
      idle_before += partner[p].idle_waiting;
    idle_check_all(1);
    fork
      measure_ports(2500.0, 8'h1F, worst, worst_port);
      measure_ports(2500.0, 8'h40, sixth, sixth_port_index);
    join
    idle_check_all(0);
    idle_total = -idle_before;
    for (int p = 0; p < 8; p++)
      idle_total += partner[p].idle_waiting;
    six_port_report("six ports, sustained");
    $display("six ports, sustained: ports 0 to 4 worst port %0d at %0.3f tx cycles a flit, port 6 at %0.3f, %s",
             worst_port, worst, sixth, $sformatf("%0d idle flits while a TLP waited", idle_total));
    $display("FIGURE six_port_sustained_tx_cycles_per_flit %0.3f", worst);
    $display("FIGURE six_port_sustained_sixth_tx_cycles_per_flit %0.3f", sixth);
    assert (worst <= 8.1)
    else fail($sformatf("six ports, sustained: port %0d at %0.3f tx cycles a flit", worst_port, worst));
    assert (sixth <= 8.1 && idle_total == 0)
    else fail($sformatf("six ports, sustained: port 6 at %0.3f tx cycles a flit, %0d idle flits while a TLP waited",
                        sixth, idle_total));
    drain(3000.0);
    $display("six ports, sustained: %0d errors", errors - errors_before);
  endtask

  // a place lent beside starting ports, and a seventh port that both groups start in one cycle
  task automatic run_lending();
    for (int p = 0; p < 8; p++) begin
      partner[p].ack_delay = 12;
      partner[p].ack_spread = 0;
    end
    lend_starting();
    lend_two_groups();
    for (int p = 0; p < 8; p++)
      $display("port %0d: %0d idle flits while a TLP waited", p, partner[p].idle_waiting);
  endtask

  localparam int LEND_TRIALS = 13;
  localparam int LEND_LEAD = 48;
  localparam int LEND_STEP = 4;
  localparam int LEND_STREAM_LEAD = 16;
  localparam int LEND_WATCH_CYCLES = 300;
  localparam int LEND_CELL_GAP = 5;
  localparam int BOTH_TRIALS = 6;

  // ports held with their links full, with ACKs and the replay timer off
  task automatic lend_hold(input logic [7:0] ports);
    for (int p = 0; p < 8; p++)
      if (ports[p]) begin
        set_port(p, 0, 256, 1);
        partner[p].ack_enable = 0;
      end
  endtask

  // every link open and every TLP out
  task automatic lend_open(input string phase);
    realtime start;
    feed_stop();
    for (int p = 0; p < 8; p++) begin
      partner[p].ack_enable = 1;
      partner[p].schedule(0, partner[p].highest);
      set_port(p, 64, 256, 1);
    end
    start = $realtime;
    while (gen[0].queued() > 0 || gen[0].current != null || gen[1].queued() > 0 || gen[1].current != null
           || board.leftovers(0) > 0) begin
      @(posedge core_clk);
      if ($realtime - start > 1500.0) begin
        fail($sformatf("%s: TLPs left 1500 ns after the links opened", phase));
        void'(board.leftovers(1));
        break;
      end
    end
  endtask

  task automatic lend_release(input logic [7:0] ports);
    for (int p = 0; p < 8; p++)
      if (ports[p])
        partner[p].schedule(0, partner[p].highest);
  endtask

  // Ports 0 to 3 take 1,024-byte TLPs and stop inside them, so they hold places in group 0 and are parked. Two
  // such TLPs fit in a port's 16 credits, so the next one is queued when a TLP ends and the place is kept.
  // Ports 4 and 6 take TLPs of five cells with a short last cell, so every TLP of theirs is a start. Each ACK lets
  // a port run 16 flits further before it stops again. Where port 4 or 6 stops within its first four cells, its
  // full link settles it while it is still starting. Port 5 then gets a whole 512-byte TLP, which only a lent
  // place can take. Ports 4 and 6 are released from 48 cycles before that TLP to the same cycle, so that their
  // due cells meet port 5's, and ports 1 to 3 are released 16 cycles before it, so that they ask in the streaming
  // order while port 5's cells are granted. Port 0 stays parked and keeps the lend open.
  task automatic lend_starting();
    int errors_before;
    int lent_trials;
    int beside_trials;
    int reached_trials;
    int late_trials;
    bit stalled;
    errors_before = errors;
    arb_figures_clear();
    grant_order_clear();
    lend_hold(8'h5F);
    for (int p = 0; p < 4; p++)
      feed_set(0, p, FEED_HALF, 0);
    ports_stalled(8'h0F, 3000.0, stalled);
    for (int p = 0; p < 4; p++)
      assert (streaming_group[p] == 0)
      else fail($sformatf("lending, starting ports: port %0d stalled with no place in group 0", p));
    feed_set(0, 4, FEED_FIVE_CELLS, 0);
    feed_set(0, 6, FEED_FIVE_CELLS, 0);

    lent_trials = 0;
    beside_trials = 0;
    reached_trials = 0;
    late_trials = 0;
    for (int trial = 0; trial < LEND_TRIALS; trial++) begin
      int offset;
      int starting;
      int lent_before;
      int beside_before;
      int reached_before;
      int delivered;
      int worst;
      longint grants [$];
      realtime start;
      offset = LEND_STEP * trial - LEND_LEAD;
      ports_stalled(8'h5E, 1500.0, stalled);
      #100.0;
      starting = 0;
      for (int p = 4; p <= 6; p += 2)
        if (starting_port(0, p))
          starting++;
      lent_before = arb_lent_starts[0];
      beside_before = arb_lent_beside_starting[0];
      reached_before = arb_lend_beside_starting_cycles[0];
      delivered = board.delivered[5];
      grants.delete();
      fork
        begin
          for (int cycle = -LEND_LEAD; cycle <= 0; cycle++) begin
            if (cycle == offset)
              lend_release(8'h50);
            if (cycle == -LEND_STREAM_LEAD)
              lend_release(8'h0E);
            if (cycle == 0)
              gen[0].push(new_tlp(0, 5, 512, 0));
            else
              @(posedge core_clk);
          end
        end
        begin
          repeat (LEND_WATCH_CYCLES) begin
            @(posedge core_clk);
            if (xbar_credit[0][5] === 1'b1)
              grants.push_back(core_cycle);
          end
        end
      join
      start = $realtime;
      while (board.delivered[5] == delivered && $realtime - start < 1000.0)
        @(posedge core_clk);

      worst = 0;
      for (int i = 1; i < grants.size(); i++)
        if (grants[i] - grants[i - 1] > worst)
          worst = int'(grants[i] - grants[i - 1]);
      if (arb_lent_starts[0] > lent_before)
        lent_trials++;
      if (arb_lent_beside_starting[0] > beside_before)
        beside_trials++;
      if (arb_lend_beside_starting_cycles[0] > reached_before)
        reached_trials++;
      if (worst > LEND_CELL_GAP)
        late_trials++;
      $display("lending, starting ports: ACKs to ports 4 and 6 %0d cycles after port 5's TLP, %0d of them starting %s", offset,
               starting, $sformatf("when stopped, %0s, %0d cells granted, worst gap %0d cycles, delivered %0d of 1",
               (arb_lent_beside_starting[0] > beside_before) ? "lent beside a starting port" :
               (arb_lent_starts[0] > lent_before) ? "lent" : "not lent", grants.size(), worst,
               board.delivered[5] - delivered));
      assert (grants.size() == 4 && worst <= LEND_CELL_GAP)
      else fail($sformatf("lending, starting ports: port 5's cells granted %0d of 4, %0d cycles apart at most %s",
                          grants.size(), worst, $sformatf("with ACKs %0d cycles after its TLP (bound %0d)", offset,
                          LEND_CELL_GAP)));
      assert (board.delivered[5] - delivered == 1)
      else fail($sformatf("lending, starting ports: port 5's TLP not delivered with ACKs %0d cycles after it", offset));
    end

    $display("lending, starting ports: %0d trials, %0d lent, %0d lent beside a starting port, %0d with a cell %s",
             LEND_TRIALS, lent_trials, beside_trials, late_trials, $sformatf("of port 5 more than %0d cycles late",
             LEND_CELL_GAP));
    $display("lending, starting ports: %0d trials with %s", reached_trials,
             "a whole short TLP waiting beside six settled places, one parked and a port starting");
    $display("lending, starting ports: %0d due grants, %0d due ports passed over, worst due gap %0d cycles",
             arb_due_grants[0], arb_due_late[0], arb_due_worst_gap[0]);
    $display("FIGURE lend_beside_starting_trials %0d", beside_trials);
    $display("FIGURE lend_case_reached_trials %0d", reached_trials);
    assert (arb_check_bound && reached_trials > 0)
    else fail({"lending, starting ports: no whole short TLP waited beside six settled places with one parked and a ",
               "port starting, so the case was not reached"});
    lend_open("lending, starting ports");
    $display("lending, starting ports: %0d errors", errors - errors_before);
  endtask

  // Port 5 takes a TLP from group 1 beside the six stalled ports of group 0, which passes its turn to group 0.
  // While it streams, a 512-byte TLP for it is queued in each group. The group 1 TLP ends in a short cell, so
  // its place is given up, group 0 can only lend, and group 1 takes group 0 for full. The first TLP takes 300 to
  // 1,700 bytes, so its end falls before and after the group 0 TLP is whole.
  task automatic lend_two_groups();
    int sizes [3] = '{2048, 1400, 2048};
    int errors_before;
    int reached;
    int trials;
    bit stalled;
    errors_before = errors;
    arb_figures_clear();
    grant_order_clear();
    lend_hold(8'h5F);
    for (int k = 0; k < 3; k++)
      for (int p = 0; p < 7; p++)
        if (p != 5)
          gen[0].push(new_tlp(0, p, sizes[k], 0));
    ports_stalled(8'h5F, 3000.0, stalled);
    #100.0;
    for (int p = 0; p < 7; p++)
      if (p != 5)
        assert (streaming_group[p] == 0)
        else fail($sformatf("lending, two groups: port %0d stalled with no place in group 0", p));

    reached = 0;
    trials = 0;
    for (int trial = 0; trial < BOTH_TRIALS; trial++) begin
      int size;
      int delivered;
      int both;
      int lent_before;
      realtime start;
      trials++;
      size = 300 + 280 * trial;
      delivered = board.delivered[5];
      lent_before = arb_lent_starts[0];
      both = 0;
      gen[1].push(new_tlp(1, 5, size, 0));
      start = $realtime;
      while (streaming_group[5] != 1 && $realtime - start < 500.0)
        @(posedge core_clk);
      gen[0].push(new_tlp(0, 5, 512, 0));
      gen[1].push(new_tlp(1, 5, 512, 0));

      start = $realtime;
      while (board.delivered[5] - delivered < 3 && $realtime - start < 1000.0) begin
        @(posedge core_clk);
        if (xbar_credit[0][5] === 1'b1 && xbar_credit[1][5] === 1'b1)
          both++;
      end
      if (both > 0)
        reached++;
      $display("lending, two groups: first TLP of %0d bytes, port 5 granted by both groups in %0d cycles, %s", size,
               both, $sformatf("%0d places lent, delivered %0d of 3", arb_lent_starts[0] - lent_before,
               board.delivered[5] - delivered));
      assert (both == 0)
      else fail($sformatf("lending, two groups: port 5 granted by both groups in %0d cycles after a TLP of %0d bytes",
                          both, size));
      assert (board.delivered[5] - delivered == 3)
      else fail($sformatf("lending, two groups: port 5 delivered %0d of 3 TLPs after a TLP of %0d bytes",
                          board.delivered[5] - delivered, size));

      // a lost cell leaves port 5's partition out of step with the scoreboard, so later trials would show nothing new
      if (both > 0)
        break;
    end

    $display("lending, two groups: %0d trials, %0d with port 5 granted by both groups in one cycle", trials,
             reached);
    $display("FIGURE lend_two_groups_trials %0d", reached);
    assert (arb_check_bound)
    else fail("lending, two groups: the read arbiter checker is not bound");
    lend_open("lending, two groups");
    drain(1500.0);
    $display("lending, two groups: %0d errors", errors - errors_before);
  endtask

  // one port alone with 20-byte TLPs from both streams, over a steady window of 8 us
  task automatic run_oneport();
    real cycles;
    real gbps;
    real per_cycle;
    int delivered;
    feed_depth = 8;
    feed_set(0, 0, FEED_SHORT20, 0);
    feed_set(1, 0, FEED_SHORT20, 0);
    #300.0;
    delivered = board.delivered[0];
    partner[0].window_start();
    #8000.0;
    partner[0].measuring = 0;
    cycles = window_figure(0);
    gbps = 236.0 / cycles;
    per_cycle = real'(board.delivered[0] - delivered) * core_period / 8000.0;
    $display("one port, 20-byte TLPs: %0d flit slots, %0d TLP DWs, %0.2f tx cycles a flit, %0.2f GB/s, %0.3f TLPs a core cycle",
             partner[0].window_flits, partner[0].window_dws, cycles, gbps, per_cycle);
    $display("FIGURE one_port_20_tx_cycles_per_flit %0.2f", cycles);
    $display("FIGURE one_port_20_gbps %0.2f", gbps);
    assert (gbps >= 14.0)
    else fail($sformatf("one port with 20-byte TLPs at %0.2f GB/s, below one TLP every two core cycles", gbps));
    feed_depth = 2;
    drain(3000.0);
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] unused;
    bit completed;
    logic [31:0] defaults [8] = '{32'd64, 32'd256, 32'd1, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};

    // reset values of every register
    reg_expect('h000, 32'h45574301, "ID");
    for (int p = 0; p < 8; p++)
      for (int r = 0; r < 8; r++)
        reg_expect(port_reg(p, 4 * r), defaults[r], $sformatf("port %0d register %0d", p, r));
    reg_expect('h004, 32'h0, "unmapped");
    reg_expect('h0FC, 32'h0, "unmapped");
    reg_expect('h200, 32'h0, "unmapped");
    reg_expect('hFFC, 32'h0, "unmapped");

    // read-only and unmapped writes change nothing
    reg_write('h000, 32'hFFFFFFFF);
    reg_expect('h000, 32'h45574301, "ID after a write");
    reg_write(port_reg(3, 'h10), 32'h12345678);
    reg_expect(port_reg(3, 'h10), 32'h0, "FLITS after a write");
    reg_write('h200, 32'hFFFFFFFF);
    reg_expect('h200, 32'h0, "unmapped after a write");

    // widths, strobes, and the read first when both come together
    for (int p = 0; p < 8; p++) begin
      set_port(p, 'hFFFFFFFF, 'hFFFFFFFF, 1);
      reg_expect(port_reg(p, 'h0), 32'h3FF, "REPLAY_TIMER width");
      reg_expect(port_reg(p, 'h4), 32'hFFF, "SKP_INTERVAL width");
      reg_write(port_reg(p, 'h8), 32'hFFFFFFFE);
      reg_expect(port_reg(p, 'h8), 32'h0, "LANE_CTRL width");
      settings[p].scramble = 0;
      settings[p].settled_at = $realtime + 300.0;
    end
    reg_write(port_reg(2, 'h4), 32'h00000A55, 4'b0010);
    reg_expect(port_reg(2, 'h4), 32'h00000AFF, "SKP_INTERVAL byte 1 strobe");
    reg_write(port_reg(2, 'h4), 32'h00000033, 4'b0001);
    reg_expect(port_reg(2, 'h4), 32'h00000A33, "SKP_INTERVAL byte 0 strobe");
    settings[2].skp_interval = 'hA33;
    settings[2].settled_at = $realtime + 300.0;
    axi_access(1, 12'(port_reg(1, 'h0)), 32'd99, 4'hF, 1, 12'(port_reg(1, 'h0)), value, completed);
    assert (value === 32'h3FF)
    else fail($sformatf("read beside a write returned %08x, expected the old value 3ff", value));
    reg_expect(port_reg(1, 'h0), 32'd99, "REPLAY_TIMER after the write beside a read");
    settings[1].replay_timer = 99;

    // settings in mid-traffic
    for (int p = 0; p < 8; p++)
      set_port(p, 64, 256, 1);
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++)
        feed_set(s, p, FEED_WORKLOAD, 0);
    #100.0;
    set_port(0, 64, 3, 1);
    set_port(1, 64, 17, 0);
    set_port(2, 200, 256, 0);
    #150.0;
    set_port(1, 64, 17, 1);
    set_port(3, 20, 4, 0);
    set_port(0, 64, 0, 1);
    #250.0;

    // counters with one NAK and two dropped messages on port 4
    partner[4].corrupt_next = 1;
    #150.0;
    partner[4].ack_enable = 0;
    #60.0;
    partner[4].probe(0, 0, 0);
    partner[4].probe(1, seq_next(seq_next(partner[4].highest)) + 20, 30);
    #80.0;
    partner[4].ack_enable = 1;

    // reads of a port in reset, and one that waits when the reset comes
    fork
      pulse_resets(0, 0, 8'h20);
      // STATUS goes through synchronizers, so it is read well inside the reset
      begin
        repeat (16) @(posedge core_clk);
        reg_expect(port_reg(5, 'h0C), 32'h1, "STATUS in reset");
        reg_expect(port_reg(5, 'h10), 32'h0, "FLITS in reset");
        reg_expect(port_reg(5, 'h1C), 32'h0, "DROPS in reset");
      end
    join
    reg_read(port_reg(5, 'h10), value);
    assert (value <= 32'(partner[5].new_flits + 2))
    else fail($sformatf("port 5: FLITS %0d read right after reset", value));
    fork
      begin
        reg_read(port_reg(6, 'h10), value);
        assert (value == 0 || value <= 32'(partner[6].new_flits + 2))
        else fail($sformatf("port 6: FLITS %0d read across a reset", value));
      end
      begin
        repeat (3) @(posedge core_clk);
        pulse_resets(0, 0, 8'h40);
      end
    join
    wait_links(8'hFF);

    // two dropped messages on the other ports, and a third on the odd ones
    for (int p = 0; p < 8; p++)
      partner[p].ack_enable = (p == 4);
    #30.0;
    for (int p = 0; p < 8; p++)
      if (p != 4) begin
        partner[p].probe(0, 0, 0);
        partner[p].probe(1, seq_add(partner[p].highest, 22), 16);
        if (p % 2 == 1)
          partner[p].probe(0, seq_add(partner[p].highest, 40), 32);
      end
    #40.0;
    for (int p = 0; p < 8; p++)
      partner[p].ack_enable = 1;
    drain(3000.0);

    repeat (100) @(posedge core_clk);
    for (int p = 0; p < 8; p++) begin
      reg_expect(port_reg(p, 'h18), 32'(partner[p].naks_sent), $sformatf("port %0d NAKS", p));
      reg_expect(port_reg(p, 'h14), 32'(partner[p].replay_starts), $sformatf("port %0d REPLAYS", p));
      reg_expect(port_reg(p, 'h1C), (p == 4) ? 32'd2 : 32'(2 + p % 2), $sformatf("port %0d DROPS", p));
    end
    for (int p = 0; p < 8; p++) begin
      reg_expect(port_reg(p, 'h10), 32'(partner[p].new_flits), $sformatf("port %0d FLITS", p));
      reg_expect(port_reg(p, 'h0C), 32'h0, "STATUS out of reset");
    end

    // a cfg reset whose synchronized copy falls at each core edge around a write's handshake, in mid-traffic
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++)
        feed_set(s, p, FEED_WORKLOAD, 0);
    #200.0;
    for (int k = 0; k < 12; k++) begin
      for (int p = 0; p < 8; p++)
        settings[p].settled_at = 1.0e12;
      fork
        reg_write(port_reg(k % 8, 'h4), 32'd300);
        begin
          repeat (k / 2) @(posedge core_clk);
          if (k % 2 == 1)
            @(negedge core_clk);
          pulse_resets(0, 1, 8'h00);
        end
      join
      #60.0;
    end
    #300.0;
    drain(3000.0);
    for (int p = 0; p < 8; p++)
      reg_expect(port_reg(p, 'h4), 32'd256, "SKP_INTERVAL after a write cut by a cfg reset");
    $display("axi: %0d output changes at core edges that are not cfg_clk edges", axi_odd_changes);
  endtask

  // A counter read with a transmit reset that falls 2 to 15.65 ns after the read starts, around the snapshot that
  // the transmit side takes about 8 ns after the start. The read must return the snapshot or zero.
  task automatic stat_snapshot_sweep();
    logic [31:0] value;
    int zeros;
    int snapshots;

    for (int k = 0; k < 40; k++) begin
      int p;
      int first_seen;
      int last_seen;
      p = k % 8;
      wait_links(8'(1 << p));
      #20.0;
      first_seen = partner[p].new_flits;
      fork
        reg_read(port_reg(p, 'h10), value);
        begin
          realtime start;
          start = $realtime;
          wait (axi_started > start);
          #(2.0 + 0.35 * k);
          last_seen = partner[p].new_flits;
          pulse_resets(0, 0, 8'(1 << p));
        end
      join
      note($sformatf("port %0d: tx reset %0.2f ns after the read starts, FLITS read %0d, %0d to %0d seen", p,
                     2.0 + 0.35 * k, value, first_seen, last_seen));
      if (value == 0)
        zeros++;
      else if (value + 2 >= first_seen && value <= last_seen + 3)
        snapshots++;
      else
        fail($sformatf("port %0d: FLITS read %0d with a tx reset %0.2f ns after the read started, %0d to %0d flits seen",
                       p, value, 2.0 + 0.35 * k, first_seen, last_seen));
    end
    wait_links(8'hFF);
    $display("counter reads around a tx reset: %0d snapshots, %0d reset values", snapshots, zeros);
  endtask

  // a read that waits from the first cycle after a cfg reset, alone and with the core reset
  task automatic cfg_release_wait();
    for (int core = 0; core < 2; core++) begin
      @(negedge core_clk);
      cfg_ready_edges = -1;
      pulse_resets(core, 1, 8'h00);
      fork
        reg_expect('h000, 32'h45574301, "ID read waiting on a cfg reset");
        if (core)
          wait_ready();
      join
      if (cfg_ready_edges < 0)
        fail("AXI: no handshake seen after a cfg reset");
      $display("cfg reset%s: first handshake %0d core cycles after the pin, %0d cfg_clk edges after the synchronizer",
               core ? " with the core reset" : "", cfg_ready_edges, cfg_ready_clk_edges);
    end
    wait_links(8'hFF);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    int active;
    int replays;
    realtime start;

    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 8; p++)
        feed_set(s, p, FEED_RANDOM, -1);

    // access right after the first reset: an ID read
    reg_expect('h000, 32'h45574301, "ID after reset");
    set_port(5, 64, 7, 1);
    #300.0;

    // tx reset alone, then a TLP, a message and a read in the first cycle after it
    @(negedge core_clk);
    pulse_resets(0, 0, 8'h04);
    fork
      begin
        ewc_tlp tlp;
        tlp = new_tlp(1, 2, 64, 0);
        gen[1].pending[2].push_front(tlp);
      end
      partner[2].probe(0, 5, 0);
      reg_read(port_reg(2, 'h10), value);
    join
    wait_links(8'h04);
    #150.0;

    // port 0 with its timer, SKP and scrambling off and its ACKs withheld, so that only the timer that the cfg
    // reset sends again can start a replay, and the scrambling that comes with it must already be on
    set_port(0, 0, 0, 0);
    #300.0;
    partner[0].ack_enable = 0;
    start = $realtime;
    while (partner[0].timer_slots < 80) begin
      @(posedge core_clk);
      if ($realtime - start > 3000.0) begin
        fail("port 0: fewer than 80 flit slots with flits outstanding while its ACKs were withheld");
        break;
      end
    end
    replays = partner[0].replay_starts;

    // cfg reset alone, then a write in its first cycle
    @(negedge core_clk);
    pulse_resets(0, 1, 8'h00);
    reg_write(port_reg(1, 'h0), 32'd100);
    settings[1].replay_timer = 100;
    reg_expect(port_reg(1, 'h0), 32'd100, "REPLAY_TIMER written right after a cfg reset");
    reg_expect(port_reg(5, 'h4), 32'd256, "SKP_INTERVAL after a cfg reset");
    start = $realtime;
    while (partner[0].replay_starts == replays) begin
      @(posedge core_clk);
      if ($realtime - start > 600.0) begin
        fail("port 0: no replay after the cfg reset turned its timer on with flits outstanding");
        break;
      end
    end
    partner[0].ack_enable = 1;
    #150.0;

    // core reset alone, which keeps the settings written before it
    set_port(5, 64, 9, 1);
    #300.0;
    @(negedge core_clk);
    pulse_resets(1, 0, 8'h00);
    fork
      reg_expect(port_reg(5, 'h4), 32'd9, "SKP_INTERVAL after a core reset");
      wait_ready();
    join
    wait_links(8'hFF);
    #150.0;

    // tx reset at each core cycle after odd and even numbers of settings writes, and in the last round both
    // counts at the shortest offsets. Only the last write changes scrambling, so that neither the value from
    // before the writes nor an earlier write can pass for it.
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 8; p++) begin
        int writes;
        bit scramble;
        writes = (round < 2) ? 1 + ((p + round) % 2) : 1 + p / 4;
        scramble = settings[p].scramble;
        for (int w = 0; w < writes; w++)
          set_port(p, 64, 3 + w + 2 * p + round, (w == writes - 1) ? !scramble : scramble);
        active++;
        fork
          automatic int port = p;
          automatic int offset = (round < 2) ? 8 * round + p : p % 4;
          begin
            repeat (offset) @(posedge core_clk);
            pulse_resets(0, 0, 8'(1 << port));
            settings[port].settled_at = $realtime;
            active--;
          end
        join_none
      end
      while (active > 0)
        @(posedge core_clk);
      wait_links(8'hFF);
      #150.0;
    end

    // tx reset at each core cycle of a counter read
    for (int k = 0; k < 4; k++) begin
      fork
        reg_read(port_reg(k, 'h10), value);
        begin
          repeat (2 + 3 * k) @(posedge core_clk);
          pulse_resets(0, 0, 8'(1 << k));
        end
      join
    end
    wait_links(8'hFF);
    stat_snapshot_sweep();
    for (int p = 0; p < 8; p++)
      set_port(p, 64, 256, 1);

    // cfg reset at each core cycle of a settings write
    for (int k = 0; k < 4; k++) begin
      settings[k].settled_at = 1.0e12;
      fork
        reg_write(port_reg(k, 'h4), 32'd11);
        begin
          repeat (1 + 2 * k) @(posedge core_clk);
          pulse_resets(0, 1, 8'h00);
        end
      join
      #40.0;
    end
    #250.0;
    for (int p = 0; p < 8; p++)
      reg_expect(port_reg(p, 'h4), 32'd256, "SKP_INTERVAL after a write cut by a cfg reset");
    #100.0;

    // core reset at each core cycle after a TLP starts
    for (int k = 0; k < 3; k++) begin
      @(posedge core_clk iff (xbar_sop[0] === 1'b1 && xbar_valid[0] === 1'b1));
      repeat (k) @(negedge core_clk);
      pulse_resets(1, 0, 8'h00);
      wait_ready();
      wait_links(8'hFF);
      #50.0;
    end

    // every reset at once from a random traffic state
    #($urandom_range(50, 200) * 1.0);
    pulse_resets(1, 1, 8'hFF);
    fork
      reg_expect('h000, 32'h45574301, "ID after every reset");
      wait_ready();
    join
    wait_links(8'hFF);
    #250.0;
    drain(3000.0);
    for (int p = 0; p < 8; p++)
      reg_expect(port_reg(p, 'h4), 32'd256, "SKP_INTERVAL after every reset");

    cfg_release_wait();

    // test mode with every reset held, where the forwarded clocks follow scan_clk inverted. scan_clk stays
    // low, because a run that toggles it would give that clock a period.
    core_rst_n = 0;
    cfg_rst_n = 0;
    for (int p = 0; p < 8; p++)
      tx_rst_n[p] = 0;
    #60.0;
    test_mode = 1;
    #5.0;
    for (int p = 0; p < 8; p++)
      for (int l = 0; l < 4; l++)
        assert (lane_fwd_clk[p][l] === !scan_clk)
        else fail($sformatf("port %0d lane %0d: forwarded clock is not scan_clk inverted in test mode", p, l));
    #5.0;
    test_mode = 0;
    start_up();
    #100.0;
  endtask

  // cell ownership model, second counterexample
  // Port 0 is held full in the middle of a TLP by withholding its ACKs, and each release ACKs four flits, so that
  // it sends four flits and stalls again. A one-cell TLP for port 2 goes first, so that its credit pulse marks
  // where port 2 stands against port 0's release. The release reaches the arbiter 20 or so cycles apart from one time to the
  // next, so port 2's two-cell TLP is swept across that spread until both cases have been met.
  task automatic queue_head_bypass();
    int held = 0;
    int other = 2;
    int held_granted;
    int credit_lag;
    int model_traces;
    int late_grants;
    int tries [2];
    int attempts;
    longint last_credit;

    partner[held].ack_enable = 0;
    feed_set(0, held, FEED_LONG, 0);

    while (model_traces == 0 || late_grants == 0) begin
      int gap;
      longint first_new;
      longint held_grant;
      longint start_cycle;
      longint first_cell;
      longint cell_credit;
      int flits_before;
      bit mid_tlp;

      if (attempts == 300) begin
        fail($sformatf("release never met port 2's first cell (%0d model traces, %0d late grants)",
                       model_traces, late_grants));
        break;
      end
      attempts++;
      gap = (model_traces > 0) ? 1 : (late_grants > 0) ? 0 : attempts % 2;

      // wait for the stall, with port 2 idle
      last_credit = core_cycle;
      while (core_cycle - last_credit < 30 || holding[0][other] != 16 || holding[0][held] == 16) begin
        @(posedge core_clk);
        if (xbar_credit[0][held] === 1'b1) begin
          held_granted++;
          last_credit = core_cycle;
        end
        if (core_cycle - last_credit > 3000) begin
          fail("port 0 never stalled");
          return;
        end
      end

      // one-cell TLP for port 2, whose credit gives the lag without contention
      first_cell = -1;
      gen[0].push(new_tlp(0, other, $urandom_range(1, 128), 0));
      for (int c = 0; c < 60; c++) begin
        @(posedge core_clk);
        if (xbar_valid[0] === 1'b1 && xbar_sop[0] === 1'b1 && xbar_port[0] === 3'(other))
          first_cell = core_cycle;
        if (xbar_credit[0][held] === 1'b1) begin
          held_granted++;
          fail("port 0 granted while held");
        end
        if (xbar_credit[0][other] === 1'b1 && first_cell >= 0) begin
          if (credit_lag == 0)
            credit_lag = int'(core_cycle - first_cell);
          else if (credit_lag != core_cycle - first_cell)
            fail($sformatf("port 2: credit %0d cycles after its cell, %0d before", core_cycle - first_cell,
                           credit_lag));
          break;
        end
        if (c == 59)
          fail("port 2: one-cell TLP not granted");
      end

      // release four flits, and send port 2's TLP a swept delay after the first new flit on port 0
      flits_before = partner[held].new_flits;
      partner[held].schedule(0, seq_add(partner[held].ack_sent, 4));
      start_cycle = core_cycle;
      while (partner[held].new_flits == flits_before) begin
        @(posedge core_clk);
        if (xbar_credit[0][held] === 1'b1)
          held_granted++;
        if (core_cycle - start_cycle > 400) begin
          fail("port 0 sent no flit after an ACK");
          return;
        end
      end
      repeat (tries[gap] % 21) @(posedge core_clk);
      tries[gap]++;
      gen[0].push(new_tlp(0, other, $urandom_range(129, 256), gap));

      first_cell = -1;
      held_grant = -1;
      cell_credit = -1;
      for (int c = 0; c < 40; c++) begin
        @(posedge core_clk);
        if (xbar_valid[0] === 1'b1 && xbar_sop[0] === 1'b1 && xbar_port[0] === 3'(other))
          first_cell = core_cycle;
        if (xbar_credit[0][held] === 1'b1) begin
          if (held_grant < 0) begin
            held_grant = core_cycle;
            mid_tlp = (held_granted % 16) != 0;
          end
          held_granted++;
        end
        if (xbar_credit[0][other] === 1'b1 && cell_credit < 0)
          cell_credit = core_cycle;
      end
      if (first_cell < 0 || cell_credit < 0 || held_grant < 0)
        continue;
      note($sformatf("gap %0d: port 0 granted %0d and port 2 %0d cycles after port 2's first cell, mid-TLP %0d", gap,
                     held_grant - first_cell, cell_credit - first_cell, mid_tlp));

      // port 0 took port 2's first grant in the middle of its TLP, so port 2's first cell was granted a cycle
      // late, with its second cell already queued (no gap) or being enqueued (a gap of one)
      if (held_grant == first_cell + credit_lag && cell_credit == first_cell + credit_lag + 1 && mid_tlp) begin
        if (gap == 0)
          model_traces++;
        else
          late_grants++;
      end
    end
    $display("queue_head_bypass: %0d releases, %0d model traces, %0d grants of a lone cell as the next is enqueued",
             attempts, model_traces, late_grants);

    partner[held].ack_enable = 1;
    partner[held].schedule(0, partner[held].highest);
    drain(3000.0);
  endtask

  // watchdog
  initial begin
    #1.0;
    #(run_limit);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
    finish_run();
  end

  initial begin : main
    int limit;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    if ($value$plusargs("errors=%d", limit))
      error_limit = limit;
    quiet = !$test$plusargs("verbose");
    void'($value$plusargs("restart_trials=%d", restart_trial_count));

    board = new();
    for (int s = 0; s < 2; s++) begin
      gen[s] = new(s, board);
      gen[s].inject = inject;
    end
    for (int p = 0; p < 8; p++) begin
      settings[p] = new();
      partner[p] = new(p, settings[p], board);
    end
    case (test_name)
      "latency": run_limit = 20000.0;
      "replay": run_limit = 20000.0;
      "resets": run_limit = 25000.0;
      "gap": run_limit = 35000.0;
      "admission": run_limit = 30000.0;
      "sixports": run_limit = 60000.0;
      "sixth": run_limit = 20000.0;
      "sustained": run_limit = 60000.0;
      "oneport": run_limit = 15000.0;
      "restart": run_limit = 150000.0;
      "lending": run_limit = 20000.0;
      default: run_limit = 12000.0;
    endcase

    start_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "contention": run_contention();
      "bound": run_bound();
      "replay": run_replay();
      "resets": run_resets();
      "axi": run_axi();
      "sizes": run_sizes();
      "gap": run_gap();
      "cellgap": run_cellgap();
      "admission": run_admission();
      "sixports": run_sixports();
      "sixth": run_sixth();
      "sustained": run_sustained();
      "oneport": run_oneport();
      "lending": run_lending();
      "restart": restart_sweep(restart_trial_count);
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
