module ewc_regs (
  input  logic             cfg_clk,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             cfg_run,
  input  logic             cfg_phase,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic [7:0]       cfg_req,
  output logic [7:0][9:0]  cfg_replay_timer,
  output logic [7:0][11:0] cfg_skp_interval,
  output logic [7:0]       cfg_scramble,
  output logic [7:0]       stat_req,
  output logic [7:0][1:0]  stat_sel,
  input  logic [7:0]       cfg_ack,
  input  logic [7:0]       stat_ack,
  input  logic [7:0][31:0] stat_data,
  input  logic [7:0]       tx_reset
);

  typedef enum logic [2:0] {
    IDLE,
    READ_TAKE,
    READ_WAIT,
    READ_DONE,
    WRITE_TAKE,
    WRITE_DONE
  } state_t;

  state_t           state;
  logic [9:0]       address;
  logic [11:0]      write_data;
  logic [1:0]       write_strobe;
  logic [7:0][9:0]  replay_timer;
  logic [7:0][11:0] skp_interval;
  logic [7:0]       scramble;
  logic [7:0]       toggle;
  logic [7:0]       stat_request;
  logic [1:0]       stat_select;
  logic [7:0]       stat_done;
  logic [7:0][31:0] stat_result;
  logic [7:0]       status;
  logic [2:0]       port;
  logic             port_space;
  logic             counter_space;
  logic [31:0]      read_value;
  logic [31:0]      stat_value;
  logic             stat_ready;

  // word address; the two byte bits are not decoded
  assign port = address[5:3];
  assign port_space = address[9:6] == 4'd1;
  assign counter_space = port_space & address[2];

  always_comb begin
    read_value = '0;
    if (address == '0) begin
      read_value = 32'h4557_4301;
    end else if (port_space) begin
      case (address[2:0])
        3'd0: read_value = {22'd0, replay_timer[port]};
        3'd1: read_value = {20'd0, skp_interval[port]};
        3'd2: read_value = {31'd0, scramble[port]};
        3'd3: read_value = {31'd0, status[port]};
        default: read_value = '0;
      endcase
    end
  end

  assign stat_value = stat_result[port];
  assign stat_ready = stat_done[port];

  // AXI4-Lite slave, one transaction at a time, a read ahead of a write
  always_ff @(posedge cfg_clk) begin
    if (!cfg_run) begin
      state <= IDLE;
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bvalid <= 1'b0;
      stat_request <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= READ_TAKE;
          end else if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= WRITE_TAKE;
          end
        end
        READ_TAKE: begin
          s_axi_arready <= 1'b0;
          if (counter_space) begin
            stat_request[port] <= 1'b1;
            state <= READ_WAIT;
          end else begin
            s_axi_rvalid <= 1'b1;
            state <= READ_DONE;
          end
        end
        READ_WAIT: begin
          if (stat_ready) begin
            stat_request <= '0;
            s_axi_rvalid <= 1'b1;
            state <= READ_DONE;
          end
        end
        READ_DONE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
        WRITE_TAKE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_bvalid <= 1'b1;
          state <= WRITE_DONE;
        end
        WRITE_DONE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == IDLE && s_axi_arvalid) begin
      address <= s_axi_araddr[11:2];
    end else if (state == IDLE && s_axi_awvalid && s_axi_wvalid) begin
      address <= s_axi_awaddr[11:2];
      write_data <= s_axi_wdata[11:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == READ_TAKE && !counter_space) begin
      s_axi_rdata <= read_value;
    end else if (state == READ_WAIT && stat_ready) begin
      s_axi_rdata <= stat_value;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (state == READ_TAKE) begin
      stat_select <= address[1:0];
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // settings, written whole bytes at a time
  for (genvar p = 0; p < 8; p++) begin : g_settings
    logic selected;

    assign selected = state == WRITE_TAKE && port_space && port == 3'(p);

    always_ff @(posedge cfg_clk) begin
      if (!cfg_run) begin
        replay_timer[p] <= 10'd64;
        skp_interval[p] <= 12'd256;
        scramble[p] <= 1'b1;
        toggle[p] <= 1'b0;
      end else if (selected) begin
        case (address[2:0])
          3'd0: begin
            if (write_strobe[0]) begin
              replay_timer[p][7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              replay_timer[p][9:8] <= write_data[9:8];
            end
            toggle[p] <= !toggle[p];
          end
          3'd1: begin
            if (write_strobe[0]) begin
              skp_interval[p][7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              skp_interval[p][11:8] <= write_data[11:8];
            end
            toggle[p] <= !toggle[p];
          end
          3'd2: begin
            if (write_strobe[0]) begin
              scramble[p] <= write_data[0];
            end
            toggle[p] <= !toggle[p];
          end
          default: begin
          end
        endcase
      end
    end

    // core-side handshakes with the partition
    ewc_port_ctrl u_port_ctrl (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .cfg_run(cfg_run),
      .cfg_phase(cfg_phase),
      .settings({replay_timer[p], skp_interval[p], scramble[p]}),
      .settings_toggle(toggle[p]),
      .stat_request(stat_request[p]),
      .stat_select(stat_select),
      .stat_done(stat_done[p]),
      .stat_result(stat_result[p]),
      .status(status[p]),
      .cfg_req(cfg_req[p]),
      .cfg_settings({cfg_replay_timer[p], cfg_skp_interval[p], cfg_scramble[p]}),
      .stat_req(stat_req[p]),
      .stat_sel(stat_sel[p]),
      .cfg_ack(cfg_ack[p]),
      .stat_ack(stat_ack[p]),
      .stat_data(stat_data[p]),
      .tx_reset(tx_reset[p])
    );
  end

endmodule
