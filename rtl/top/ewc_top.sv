module ewc_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          cfg_rst_n,
  input  logic          tx_clk0,
  input  logic          tx_rst_n0,
  input  logic          tx_clk1,
  input  logic          tx_rst_n1,
  input  logic          tx_clk2,
  input  logic          tx_rst_n2,
  input  logic          tx_clk3,
  input  logic          tx_rst_n3,
  input  logic          tx_clk4,
  input  logic          tx_rst_n4,
  input  logic          tx_clk5,
  input  logic          tx_rst_n5,
  input  logic          tx_clk6,
  input  logic          tx_rst_n6,
  input  logic          tx_clk7,
  input  logic          tx_rst_n7,
  input  logic          xbar0_valid,
  input  logic [1023:0] xbar0_data,
  input  logic          xbar0_sop,
  input  logic          xbar0_eop,
  input  logic [6:0]    xbar0_bytes,
  input  logic [2:0]    xbar0_port,
  output logic [7:0]    xbar0_credit,
  output logic          xbar0_ready,
  input  logic          xbar1_valid,
  input  logic [1023:0] xbar1_data,
  input  logic          xbar1_sop,
  input  logic          xbar1_eop,
  input  logic [6:0]    xbar1_bytes,
  input  logic [2:0]    xbar1_port,
  output logic [7:0]    xbar1_credit,
  output logic          xbar1_ready,
  input  logic          acknak0_valid,
  input  logic          acknak0_nak,
  input  logic [9:0]    acknak0_seq,
  input  logic          acknak1_valid,
  input  logic          acknak1_nak,
  input  logic [9:0]    acknak1_seq,
  input  logic          acknak2_valid,
  input  logic          acknak2_nak,
  input  logic [9:0]    acknak2_seq,
  input  logic          acknak3_valid,
  input  logic          acknak3_nak,
  input  logic [9:0]    acknak3_seq,
  input  logic          acknak4_valid,
  input  logic          acknak4_nak,
  input  logic [9:0]    acknak4_seq,
  input  logic          acknak5_valid,
  input  logic          acknak5_nak,
  input  logic [9:0]    acknak5_seq,
  input  logic          acknak6_valid,
  input  logic          acknak6_nak,
  input  logic [9:0]    acknak6_seq,
  input  logic          acknak7_valid,
  input  logic          acknak7_nak,
  input  logic [9:0]    acknak7_seq,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          cfg_phase,
  output logic [63:0]   phy0_lane0_data,
  output logic          phy0_lane0_fwd_clk,
  output logic [63:0]   phy0_lane1_data,
  output logic          phy0_lane1_fwd_clk,
  output logic [63:0]   phy0_lane2_data,
  output logic          phy0_lane2_fwd_clk,
  output logic [63:0]   phy0_lane3_data,
  output logic          phy0_lane3_fwd_clk,
  output logic [63:0]   phy1_lane0_data,
  output logic          phy1_lane0_fwd_clk,
  output logic [63:0]   phy1_lane1_data,
  output logic          phy1_lane1_fwd_clk,
  output logic [63:0]   phy1_lane2_data,
  output logic          phy1_lane2_fwd_clk,
  output logic [63:0]   phy1_lane3_data,
  output logic          phy1_lane3_fwd_clk,
  output logic [63:0]   phy2_lane0_data,
  output logic          phy2_lane0_fwd_clk,
  output logic [63:0]   phy2_lane1_data,
  output logic          phy2_lane1_fwd_clk,
  output logic [63:0]   phy2_lane2_data,
  output logic          phy2_lane2_fwd_clk,
  output logic [63:0]   phy2_lane3_data,
  output logic          phy2_lane3_fwd_clk,
  output logic [63:0]   phy3_lane0_data,
  output logic          phy3_lane0_fwd_clk,
  output logic [63:0]   phy3_lane1_data,
  output logic          phy3_lane1_fwd_clk,
  output logic [63:0]   phy3_lane2_data,
  output logic          phy3_lane2_fwd_clk,
  output logic [63:0]   phy3_lane3_data,
  output logic          phy3_lane3_fwd_clk,
  output logic [63:0]   phy4_lane0_data,
  output logic          phy4_lane0_fwd_clk,
  output logic [63:0]   phy4_lane1_data,
  output logic          phy4_lane1_fwd_clk,
  output logic [63:0]   phy4_lane2_data,
  output logic          phy4_lane2_fwd_clk,
  output logic [63:0]   phy4_lane3_data,
  output logic          phy4_lane3_fwd_clk,
  output logic [63:0]   phy5_lane0_data,
  output logic          phy5_lane0_fwd_clk,
  output logic [63:0]   phy5_lane1_data,
  output logic          phy5_lane1_fwd_clk,
  output logic [63:0]   phy5_lane2_data,
  output logic          phy5_lane2_fwd_clk,
  output logic [63:0]   phy5_lane3_data,
  output logic          phy5_lane3_fwd_clk,
  output logic [63:0]   phy6_lane0_data,
  output logic          phy6_lane0_fwd_clk,
  output logic [63:0]   phy6_lane1_data,
  output logic          phy6_lane1_fwd_clk,
  output logic [63:0]   phy6_lane2_data,
  output logic          phy6_lane2_fwd_clk,
  output logic [63:0]   phy6_lane3_data,
  output logic          phy6_lane3_fwd_clk,
  output logic [63:0]   phy7_lane0_data,
  output logic          phy7_lane0_fwd_clk,
  output logic [63:0]   phy7_lane1_data,
  output logic          phy7_lane1_fwd_clk,
  output logic [63:0]   phy7_lane2_data,
  output logic          phy7_lane2_fwd_clk,
  output logic [63:0]   phy7_lane3_data,
  output logic          phy7_lane3_fwd_clk,
  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [79:0]   scan_in,
  output logic [79:0]   scan_out
);

  // band registers between the east edge and each partition, by distance
  localparam logic [7:0][2:0] BAND_STAGES = {3'd1, 3'd1, 3'd2, 3'd2, 3'd3, 3'd3, 3'd4, 3'd4};

  logic                   core_clock;
  logic                   core_reset_n;
  logic [1:0][3:0]        group_reset_n;
  logic [7:0]             link_reset_n;
  logic                   east_reset_n;
  logic                   divider_reset_n;
  logic                   cfg_clock_divided;
  logic                   cfg_clock;
  logic                   cfg_run;
  logic [1:0]             xbar_valid;
  logic [1:0][1023:0]     xbar_data;
  logic [1:0]             xbar_sop;
  logic [1:0]             xbar_eop;
  logic [1:0][6:0]        xbar_bytes;
  logic [1:0][2:0]        xbar_port;
  logic [1:0]             xbar_ready;
  logic [1:0][7:0]        has_cell;
  logic [1:0][7:0]        placed;
  logic [1:0]             full;
  logic [1:0][7:0]        grant_last;
  logic [1:0][7:0]        start_last;
  logic [1:0][7:0]        read_select;
  logic [1:0]             read_sop;
  logic [1:0]             read_eop;
  logic [1:0][6:0]        read_bytes;
  logic [1:0][1023:0]     read_data;
  logic [7:0]             link_room;
  logic [7:0]             link_valid;
  logic [7:0][511:0]      link_data;
  logic [7:0]             link_sop;
  logic [7:0]             link_eop;
  logic [7:0][5:0]        link_bytes;
  logic [7:0]             link_ready;
  logic [7:0]             acknak_valid;
  logic [7:0]             acknak_nak;
  logic [7:0][9:0]        acknak_seq;
  logic [7:0]             port_acknak_valid;
  logic [7:0]             port_acknak_nak;
  logic [7:0][9:0]        port_acknak_seq;
  logic [7:0]             cfg_req;
  logic [7:0][9:0]        cfg_replay_timer;
  logic [7:0][11:0]       cfg_skp_interval;
  logic [7:0]             cfg_scramble;
  logic [7:0]             stat_req;
  logic [7:0][1:0]        stat_sel;
  logic [7:0]             cfg_ack;
  logic [7:0]             stat_ack;
  logic [7:0][31:0]       stat_data;
  logic [7:0]             tx_reset;
  logic [7:0]             port_cfg_req;
  logic [7:0][9:0]        port_cfg_replay_timer;
  logic [7:0][11:0]       port_cfg_skp_interval;
  logic [7:0]             port_cfg_scramble;
  logic [7:0]             port_stat_req;
  logic [7:0][1:0]        port_stat_sel;
  logic [7:0]             port_cfg_ack;
  logic [7:0]             port_stat_ack;
  logic [7:0][31:0]       port_stat_data;
  logic [7:0]             port_stat_tx_reset;

  // clocks and resets
  ewc_clk_mux u_core_clk_mux (
    .clk_func(core_clk),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  ewc_rst_sync u_core_rst_sync (
    .clk(core_clock),
    .rst_in_n(core_rst_n),
    .rst_n(core_reset_n)
  );

  // one reset register a unit, so that each unit's reset fan-out starts
  // beside it; every unit leaves reset in the same cycle
  always_ff @(posedge core_clock) begin
    group_reset_n <= {8{core_reset_n}};
    link_reset_n <= {8{core_reset_n}};
    east_reset_n <= core_reset_n;
    divider_reset_n <= core_reset_n;
  end

  ewc_clk_div u_cfg_clk_div (
    .clk(core_clock),
    .rst_n(divider_reset_n),
    .phase(cfg_phase),
    .clk_div(cfg_clock_divided)
  );

  ewc_clk_mux u_cfg_clk_mux (
    .clk_func(cfg_clock_divided),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(cfg_clock)
  );

  ewc_cfg_reset u_cfg_reset (
    .clk(core_clock),
    .cfg_rst_n(cfg_rst_n),
    .divider_rst_n(divider_reset_n),
    .cfg_phase(cfg_phase),
    .cfg_run(cfg_run)
  );

  // crossbar streams
  assign xbar_valid[0] = xbar0_valid;
  assign xbar_data[0] = xbar0_data;
  assign xbar_sop[0] = xbar0_sop;
  assign xbar_eop[0] = xbar0_eop;
  assign xbar_bytes[0] = xbar0_bytes;
  assign xbar_port[0] = xbar0_port;
  assign xbar0_ready = xbar_ready[0];
  assign xbar_valid[1] = xbar1_valid;
  assign xbar_data[1] = xbar1_data;
  assign xbar_sop[1] = xbar1_sop;
  assign xbar_eop[1] = xbar1_eop;
  assign xbar_bytes[1] = xbar1_bytes;
  assign xbar_port[1] = xbar1_port;
  assign xbar1_ready = xbar_ready[1];

  for (genvar i = 0; i < 2; i++) begin : g_group
    logic          take;
    logic          filled;
    logic [6:0]    free_address;
    logic          cell_valid;
    logic          write_enable;
    logic [6:0]    write_address;
    logic [1023:0] write_data;
    logic [6:0]    cell_address;
    logic [2:0]    cell_port;
    logic [8:0]    cell_desc;
    logic [7:0]    occupied;
    logic [7:0][6:0] head_address;
    logic [7:0][8:0] head_desc;
    logic [7:0]    short_head;
    logic [7:0]    grant;
    logic          grant_valid;
    logic [6:0]    grant_address;

    ewc_ingress u_ingress (
      .clk(core_clock),
      .rst_n(group_reset_n[i][0]),
      .core_rst_n(core_rst_n),
      .xbar_valid(xbar_valid[i]),
      .xbar_data(xbar_data[i]),
      .xbar_sop(xbar_sop[i]),
      .xbar_eop(xbar_eop[i]),
      .xbar_bytes(xbar_bytes[i]),
      .xbar_port(xbar_port[i]),
      .xbar_ready(xbar_ready[i]),
      .filled(filled),
      .free_address(free_address),
      .take(take),
      .cell_valid(cell_valid),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .cell_address(cell_address),
      .cell_port(cell_port),
      .cell_desc(cell_desc)
    );

    ewc_free_list u_free_list (
      .clk(core_clock),
      .rst_n(group_reset_n[i][1]),
      .scan_en(scan_en),
      .take(take),
      .free_address(free_address),
      .release_valid(grant_valid),
      .release_address(grant_address),
      .filled(filled)
    );

    ewc_cell_buffer u_cell_buffer (
      .clk(core_clock),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .read_enable(grant_valid),
      .read_address(grant_address),
      .read_data(read_data[i])
    );

    ewc_queue u_queue (
      .clk(core_clock),
      .rst_n(group_reset_n[i][2]),
      .scan_en(scan_en),
      .cell_valid(cell_valid),
      .cell_port(cell_port),
      .cell_address(cell_address),
      .cell_desc(cell_desc),
      .grant(grant),
      .last_grant(grant_last[i]),
      .last_address(grant_address),
      .occupied(occupied),
      .head_address(head_address),
      .head_desc(head_desc),
      .short_head(short_head)
    );

    ewc_read_arb #(
      .GROUP(i[0])
    ) u_read_arb (
      .clk(core_clock),
      .rst_n(group_reset_n[i][3]),
      .occupied(occupied),
      .cell_valid(cell_valid),
      .cell_port(cell_port),
      .head_address(head_address),
      .head_desc(head_desc),
      .short_head(short_head),
      .link_ready(link_room),
      .has_cell(has_cell[i]),
      .placed(placed[i]),
      .full(full[i]),
      .other_has_cell(has_cell[1-i]),
      .other_placed(placed[1-i]),
      .other_full(full[1-i]),
      .other_grant_last(grant_last[1-i]),
      .other_start_last(start_last[1-i]),
      .grant(grant),
      .grant_last(grant_last[i]),
      .start_last(start_last[i]),
      .grant_valid(grant_valid),
      .grant_address(grant_address),
      .read_select(read_select[i]),
      .read_sop(read_sop[i]),
      .read_eop(read_eop[i]),
      .read_bytes(read_bytes[i])
    );
  end

  // a cell's credit returns with the grant register
  assign xbar0_credit = grant_last[0];
  assign xbar1_credit = grant_last[1];

  // links
  for (genvar p = 0; p < 8; p++) begin : g_link
    ewc_link_tx u_link_tx (
      .clk(core_clock),
      .rst_n(link_reset_n[p]),
      .scan_en(scan_en),
      .select0(read_select[0][p]),
      .sop0(read_sop[0]),
      .eop0(read_eop[0]),
      .bytes0(read_bytes[0]),
      .data0(read_data[0]),
      .select1(read_select[1][p]),
      .sop1(read_sop[1]),
      .eop1(read_eop[1]),
      .bytes1(read_bytes[1]),
      .data1(read_data[1]),
      .ready(link_room[p]),
      .link_valid(link_valid[p]),
      .link_data(link_data[p]),
      .link_sop(link_sop[p]),
      .link_eop(link_eop[p]),
      .link_bytes(link_bytes[p]),
      .link_ready(link_ready[p])
    );
  end

  // acknowledgements
  assign acknak_valid[0] = acknak0_valid;
  assign acknak_nak[0] = acknak0_nak;
  assign acknak_seq[0] = acknak0_seq;
  assign acknak_valid[1] = acknak1_valid;
  assign acknak_nak[1] = acknak1_nak;
  assign acknak_seq[1] = acknak1_seq;
  assign acknak_valid[2] = acknak2_valid;
  assign acknak_nak[2] = acknak2_nak;
  assign acknak_seq[2] = acknak2_seq;
  assign acknak_valid[3] = acknak3_valid;
  assign acknak_nak[3] = acknak3_nak;
  assign acknak_seq[3] = acknak3_seq;
  assign acknak_valid[4] = acknak4_valid;
  assign acknak_nak[4] = acknak4_nak;
  assign acknak_seq[4] = acknak4_seq;
  assign acknak_valid[5] = acknak5_valid;
  assign acknak_nak[5] = acknak5_nak;
  assign acknak_seq[5] = acknak5_seq;
  assign acknak_valid[6] = acknak6_valid;
  assign acknak_nak[6] = acknak6_nak;
  assign acknak_seq[6] = acknak6_seq;
  assign acknak_valid[7] = acknak7_valid;
  assign acknak_nak[7] = acknak7_nak;
  assign acknak_seq[7] = acknak7_seq;

  ewc_acknak_pipe #(
    .STAGES(BAND_STAGES)
  ) u_acknak_pipe (
    .clk(core_clock),
    .rst_n(east_reset_n),
    .acknak_valid(acknak_valid),
    .acknak_nak(acknak_nak),
    .acknak_seq(acknak_seq),
    .port_valid(port_acknak_valid),
    .port_nak(port_acknak_nak),
    .port_seq(port_acknak_seq)
  );

  // settings and counters
  // the slave's handshake registers are not clocked while a core reset stops
  // cfg_clk, so its ready and valid outputs are held low until cfg_run rises
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic axi_arready;
  logic axi_rvalid;

  assign s_axi_awready = axi_awready & cfg_run;
  assign s_axi_wready = axi_wready & cfg_run;
  assign s_axi_bvalid = axi_bvalid & cfg_run;
  assign s_axi_arready = axi_arready & cfg_run;
  assign s_axi_rvalid = axi_rvalid & cfg_run;

  ewc_regs u_regs (
    .cfg_clk(cfg_clock),
    .core_clk(core_clock),
    .core_rst_n(east_reset_n),
    .cfg_run(cfg_run),
    .cfg_phase(cfg_phase),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .cfg_req(cfg_req),
    .cfg_replay_timer(cfg_replay_timer),
    .cfg_skp_interval(cfg_skp_interval),
    .cfg_scramble(cfg_scramble),
    .stat_req(stat_req),
    .stat_sel(stat_sel),
    .cfg_ack(cfg_ack),
    .stat_ack(stat_ack),
    .stat_data(stat_data),
    .tx_reset(tx_reset)
  );

  for (genvar p = 0; p < 8; p++) begin : g_band
    ewc_ctrl_pipe #(
      .DEPTH(int'(BAND_STAGES[p]))
    ) u_ctrl_pipe (
      .clk(core_clock),
      .rst_n(east_reset_n),
      .scan_en(scan_en),
      .cfg_req(cfg_req[p]),
      .cfg_replay_timer(cfg_replay_timer[p]),
      .cfg_skp_interval(cfg_skp_interval[p]),
      .cfg_scramble(cfg_scramble[p]),
      .stat_req(stat_req[p]),
      .stat_sel(stat_sel[p]),
      .cfg_ack(cfg_ack[p]),
      .stat_ack(stat_ack[p]),
      .stat_data(stat_data[p]),
      .tx_reset(tx_reset[p]),
      .port_cfg_req(port_cfg_req[p]),
      .port_cfg_replay_timer(port_cfg_replay_timer[p]),
      .port_cfg_skp_interval(port_cfg_skp_interval[p]),
      .port_cfg_scramble(port_cfg_scramble[p]),
      .port_stat_req(port_stat_req[p]),
      .port_stat_sel(port_stat_sel[p]),
      .port_cfg_ack(port_cfg_ack[p]),
      .port_stat_ack(port_stat_ack[p]),
      .port_stat_data(port_stat_data[p]),
      .port_stat_tx_reset(port_stat_tx_reset[p])
    );
  end

  // own scan chains are stitched in the layout
  assign scan_out[15:0] = '0;

  // partitions
  ewc_port u_port0 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk0),
    .tx_rst_n(tx_rst_n0),
    .scan_clk(scan_clk),
    .link_valid(link_valid[0]),
    .link_data(link_data[0]),
    .link_sop(link_sop[0]),
    .link_eop(link_eop[0]),
    .link_bytes(link_bytes[0]),
    .link_ready(link_ready[0]),
    .acknak_valid(port_acknak_valid[0]),
    .acknak_nak(port_acknak_nak[0]),
    .acknak_seq(port_acknak_seq[0]),
    .cfg_req(port_cfg_req[0]),
    .cfg_replay_timer(port_cfg_replay_timer[0]),
    .cfg_skp_interval(port_cfg_skp_interval[0]),
    .cfg_scramble(port_cfg_scramble[0]),
    .cfg_ack(port_cfg_ack[0]),
    .stat_req(port_stat_req[0]),
    .stat_sel(port_stat_sel[0]),
    .stat_ack(port_stat_ack[0]),
    .stat_data(port_stat_data[0]),
    .stat_tx_reset(port_stat_tx_reset[0]),
    .lane0_data(phy0_lane0_data),
    .lane0_fwd_clk(phy0_lane0_fwd_clk),
    .lane1_data(phy0_lane1_data),
    .lane1_fwd_clk(phy0_lane1_fwd_clk),
    .lane2_data(phy0_lane2_data),
    .lane2_fwd_clk(phy0_lane2_fwd_clk),
    .lane3_data(phy0_lane3_data),
    .lane3_fwd_clk(phy0_lane3_fwd_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  ewc_port u_port1 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk1),
    .tx_rst_n(tx_rst_n1),
    .scan_clk(scan_clk),
    .link_valid(link_valid[1]),
    .link_data(link_data[1]),
    .link_sop(link_sop[1]),
    .link_eop(link_eop[1]),
    .link_bytes(link_bytes[1]),
    .link_ready(link_ready[1]),
    .acknak_valid(port_acknak_valid[1]),
    .acknak_nak(port_acknak_nak[1]),
    .acknak_seq(port_acknak_seq[1]),
    .cfg_req(port_cfg_req[1]),
    .cfg_replay_timer(port_cfg_replay_timer[1]),
    .cfg_skp_interval(port_cfg_skp_interval[1]),
    .cfg_scramble(port_cfg_scramble[1]),
    .cfg_ack(port_cfg_ack[1]),
    .stat_req(port_stat_req[1]),
    .stat_sel(port_stat_sel[1]),
    .stat_ack(port_stat_ack[1]),
    .stat_data(port_stat_data[1]),
    .stat_tx_reset(port_stat_tx_reset[1]),
    .lane0_data(phy1_lane0_data),
    .lane0_fwd_clk(phy1_lane0_fwd_clk),
    .lane1_data(phy1_lane1_data),
    .lane1_fwd_clk(phy1_lane1_fwd_clk),
    .lane2_data(phy1_lane2_data),
    .lane2_fwd_clk(phy1_lane2_fwd_clk),
    .lane3_data(phy1_lane3_data),
    .lane3_fwd_clk(phy1_lane3_fwd_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  ewc_port u_port2 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk2),
    .tx_rst_n(tx_rst_n2),
    .scan_clk(scan_clk),
    .link_valid(link_valid[2]),
    .link_data(link_data[2]),
    .link_sop(link_sop[2]),
    .link_eop(link_eop[2]),
    .link_bytes(link_bytes[2]),
    .link_ready(link_ready[2]),
    .acknak_valid(port_acknak_valid[2]),
    .acknak_nak(port_acknak_nak[2]),
    .acknak_seq(port_acknak_seq[2]),
    .cfg_req(port_cfg_req[2]),
    .cfg_replay_timer(port_cfg_replay_timer[2]),
    .cfg_skp_interval(port_cfg_skp_interval[2]),
    .cfg_scramble(port_cfg_scramble[2]),
    .cfg_ack(port_cfg_ack[2]),
    .stat_req(port_stat_req[2]),
    .stat_sel(port_stat_sel[2]),
    .stat_ack(port_stat_ack[2]),
    .stat_data(port_stat_data[2]),
    .stat_tx_reset(port_stat_tx_reset[2]),
    .lane0_data(phy2_lane0_data),
    .lane0_fwd_clk(phy2_lane0_fwd_clk),
    .lane1_data(phy2_lane1_data),
    .lane1_fwd_clk(phy2_lane1_fwd_clk),
    .lane2_data(phy2_lane2_data),
    .lane2_fwd_clk(phy2_lane2_fwd_clk),
    .lane3_data(phy2_lane3_data),
    .lane3_fwd_clk(phy2_lane3_fwd_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[39:32]),
    .scan_out(scan_out[39:32])
  );

  ewc_port u_port3 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk3),
    .tx_rst_n(tx_rst_n3),
    .scan_clk(scan_clk),
    .link_valid(link_valid[3]),
    .link_data(link_data[3]),
    .link_sop(link_sop[3]),
    .link_eop(link_eop[3]),
    .link_bytes(link_bytes[3]),
    .link_ready(link_ready[3]),
    .acknak_valid(port_acknak_valid[3]),
    .acknak_nak(port_acknak_nak[3]),
    .acknak_seq(port_acknak_seq[3]),
    .cfg_req(port_cfg_req[3]),
    .cfg_replay_timer(port_cfg_replay_timer[3]),
    .cfg_skp_interval(port_cfg_skp_interval[3]),
    .cfg_scramble(port_cfg_scramble[3]),
    .cfg_ack(port_cfg_ack[3]),
    .stat_req(port_stat_req[3]),
    .stat_sel(port_stat_sel[3]),
    .stat_ack(port_stat_ack[3]),
    .stat_data(port_stat_data[3]),
    .stat_tx_reset(port_stat_tx_reset[3]),
    .lane0_data(phy3_lane0_data),
    .lane0_fwd_clk(phy3_lane0_fwd_clk),
    .lane1_data(phy3_lane1_data),
    .lane1_fwd_clk(phy3_lane1_fwd_clk),
    .lane2_data(phy3_lane2_data),
    .lane2_fwd_clk(phy3_lane2_fwd_clk),
    .lane3_data(phy3_lane3_data),
    .lane3_fwd_clk(phy3_lane3_fwd_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[47:40]),
    .scan_out(scan_out[47:40])
  );

  ewc_port u_port4 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk4),
    .tx_rst_n(tx_rst_n4),
    .scan_clk(scan_clk),
    .link_valid(link_valid[4]),
    .link_data(link_data[4]),
    .link_sop(link_sop[4]),
    .link_eop(link_eop[4]),
    .link_bytes(link_bytes[4]),
    .link_ready(link_ready[4]),
    .acknak_valid(port_acknak_valid[4]),
    .acknak_nak(port_acknak_nak[4]),
    .acknak_seq(port_acknak_seq[4]),
    .cfg_req(port_cfg_req[4]),
    .cfg_replay_timer(port_cfg_replay_timer[4]),
    .cfg_skp_interval(port_cfg_skp_interval[4]),
    .cfg_scramble(port_cfg_scramble[4]),
    .cfg_ack(port_cfg_ack[4]),
    .stat_req(port_stat_req[4]),
    .stat_sel(port_stat_sel[4]),
    .stat_ack(port_stat_ack[4]),
    .stat_data(port_stat_data[4]),
    .stat_tx_reset(port_stat_tx_reset[4]),
    .lane0_data(phy4_lane0_data),
    .lane0_fwd_clk(phy4_lane0_fwd_clk),
    .lane1_data(phy4_lane1_data),
    .lane1_fwd_clk(phy4_lane1_fwd_clk),
    .lane2_data(phy4_lane2_data),
    .lane2_fwd_clk(phy4_lane2_fwd_clk),
    .lane3_data(phy4_lane3_data),
    .lane3_fwd_clk(phy4_lane3_fwd_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[55:48]),
    .scan_out(scan_out[55:48])
  );

  ewc_port u_port5 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk5),
    .tx_rst_n(tx_rst_n5),
    .scan_clk(scan_clk),
    .link_valid(link_valid[5]),
    .link_data(link_data[5]),
    .link_sop(link_sop[5]),
    .link_eop(link_eop[5]),
    .link_bytes(link_bytes[5]),
    .link_ready(link_ready[5]),
    .acknak_valid(port_acknak_valid[5]),
    .acknak_nak(port_acknak_nak[5]),
    .acknak_seq(port_acknak_seq[5]),
    .cfg_req(port_cfg_req[5]),
    .cfg_replay_timer(port_cfg_replay_timer[5]),
    .cfg_skp_interval(port_cfg_skp_interval[5]),
    .cfg_scramble(port_cfg_scramble[5]),
    .cfg_ack(port_cfg_ack[5]),
    .stat_req(port_stat_req[5]),
    .stat_sel(port_stat_sel[5]),
    .stat_ack(port_stat_ack[5]),
    .stat_data(port_stat_data[5]),
    .stat_tx_reset(port_stat_tx_reset[5]),
    .lane0_data(phy5_lane0_data),
    .lane0_fwd_clk(phy5_lane0_fwd_clk),
    .lane1_data(phy5_lane1_data),
    .lane1_fwd_clk(phy5_lane1_fwd_clk),
    .lane2_data(phy5_lane2_data),
    .lane2_fwd_clk(phy5_lane2_fwd_clk),
    .lane3_data(phy5_lane3_data),
    .lane3_fwd_clk(phy5_lane3_fwd_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[63:56]),
    .scan_out(scan_out[63:56])
  );

  ewc_port u_port6 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk6),
    .tx_rst_n(tx_rst_n6),
    .scan_clk(scan_clk),
    .link_valid(link_valid[6]),
    .link_data(link_data[6]),
    .link_sop(link_sop[6]),
    .link_eop(link_eop[6]),
    .link_bytes(link_bytes[6]),
    .link_ready(link_ready[6]),
    .acknak_valid(port_acknak_valid[6]),
    .acknak_nak(port_acknak_nak[6]),
    .acknak_seq(port_acknak_seq[6]),
    .cfg_req(port_cfg_req[6]),
    .cfg_replay_timer(port_cfg_replay_timer[6]),
    .cfg_skp_interval(port_cfg_skp_interval[6]),
    .cfg_scramble(port_cfg_scramble[6]),
    .cfg_ack(port_cfg_ack[6]),
    .stat_req(port_stat_req[6]),
    .stat_sel(port_stat_sel[6]),
    .stat_ack(port_stat_ack[6]),
    .stat_data(port_stat_data[6]),
    .stat_tx_reset(port_stat_tx_reset[6]),
    .lane0_data(phy6_lane0_data),
    .lane0_fwd_clk(phy6_lane0_fwd_clk),
    .lane1_data(phy6_lane1_data),
    .lane1_fwd_clk(phy6_lane1_fwd_clk),
    .lane2_data(phy6_lane2_data),
    .lane2_fwd_clk(phy6_lane2_fwd_clk),
    .lane3_data(phy6_lane3_data),
    .lane3_fwd_clk(phy6_lane3_fwd_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[71:64]),
    .scan_out(scan_out[71:64])
  );

  ewc_port u_port7 (
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk7),
    .tx_rst_n(tx_rst_n7),
    .scan_clk(scan_clk),
    .link_valid(link_valid[7]),
    .link_data(link_data[7]),
    .link_sop(link_sop[7]),
    .link_eop(link_eop[7]),
    .link_bytes(link_bytes[7]),
    .link_ready(link_ready[7]),
    .acknak_valid(port_acknak_valid[7]),
    .acknak_nak(port_acknak_nak[7]),
    .acknak_seq(port_acknak_seq[7]),
    .cfg_req(port_cfg_req[7]),
    .cfg_replay_timer(port_cfg_replay_timer[7]),
    .cfg_skp_interval(port_cfg_skp_interval[7]),
    .cfg_scramble(port_cfg_scramble[7]),
    .cfg_ack(port_cfg_ack[7]),
    .stat_req(port_stat_req[7]),
    .stat_sel(port_stat_sel[7]),
    .stat_ack(port_stat_ack[7]),
    .stat_data(port_stat_data[7]),
    .stat_tx_reset(port_stat_tx_reset[7]),
    .lane0_data(phy7_lane0_data),
    .lane0_fwd_clk(phy7_lane0_fwd_clk),
    .lane1_data(phy7_lane1_data),
    .lane1_fwd_clk(phy7_lane1_fwd_clk),
    .lane2_data(phy7_lane2_data),
    .lane2_fwd_clk(phy7_lane2_fwd_clk),
    .lane3_data(phy7_lane3_data),
    .lane3_fwd_clk(phy7_lane3_fwd_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[79:72]),
    .scan_out(scan_out[79:72])
  );

endmodule
