module reset_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_PERIOD = 709;
  localparam int TX_PERIOD = 1000;
  localparam int CORE_RESET_LENGTH = 32 * TX_PERIOD;
  localparam int TX_RESET_LENGTH = 32 * TX_PERIOD;
  localparam int CFG_RESET_LENGTH = 32 * CORE_PERIOD;
  localparam int WATCH_CYCLES = 600;

  logic                 core_clk = 1'b0;
  logic [7:0]           tx_clk = '0;
  logic [7:0]           tx_running = '1;
  logic                 core_rst_n = 1'b1;
  logic                 cfg_rst_n = 1'b1;
  logic [7:0]           tx_rst_n = '1;
  logic [1:0][7:0]      credit;
  logic [1:0]           ready;
  logic                 awready;
  logic                 wready;
  logic                 bvalid;
  logic [1:0]           bresp;
  logic                 arready;
  logic                 rvalid;
  logic [31:0]          rdata;
  logic [1:0]           rresp;
  logic                 cfg_phase;
  logic [7:0][3:0][63:0] lane_data;
  logic [7:0][3:0]      fwd_clk;
  logic [79:0]          scan_out;

  string                scenario;
  int                   unknowns = 0;
  int                   nonzero = 0;
  bit                   watching = 1'b0;
  bit                   watch_core = 1'b0;
  bit                   watch_cfg = 1'b0;
  logic [7:0]           watch_ports = '0;
  logic [7:0]           started = '0;
  int                   silent = 0;

  // clocks
  always begin
    #(CORE_PERIOD / 2) core_clk = 1'b1;
    #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b0;
  end

  for (genvar p = 0; p < 8; p++) begin : g_tx_clock
    initial begin
      #($urandom_range(TX_PERIOD - 1, 1));
      forever begin
        #(TX_PERIOD / 2);
        if (tx_running[p]) begin
          tx_clk[p] = !tx_clk[p];
        end
      end
    end
  end

  ewc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .tx_clk0(tx_clk[0]),
    .tx_rst_n0(tx_rst_n[0]),
    .tx_clk1(tx_clk[1]),
    .tx_rst_n1(tx_rst_n[1]),
    .tx_clk2(tx_clk[2]),
    .tx_rst_n2(tx_rst_n[2]),
    .tx_clk3(tx_clk[3]),
    .tx_rst_n3(tx_rst_n[3]),
    .tx_clk4(tx_clk[4]),
    .tx_rst_n4(tx_rst_n[4]),
    .tx_clk5(tx_clk[5]),
    .tx_rst_n5(tx_rst_n[5]),
    .tx_clk6(tx_clk[6]),
    .tx_rst_n6(tx_rst_n[6]),
    .tx_clk7(tx_clk[7]),
    .tx_rst_n7(tx_rst_n[7]),
    .xbar0_valid(1'b0),
    .xbar0_data(1024'd0),
    .xbar0_sop(1'b0),
    .xbar0_eop(1'b0),
    .xbar0_bytes(7'd0),
    .xbar0_port(3'd0),
    .xbar0_credit(credit[0]),
    .xbar0_ready(ready[0]),
    .xbar1_valid(1'b0),
    .xbar1_data(1024'd0),
    .xbar1_sop(1'b0),
    .xbar1_eop(1'b0),
    .xbar1_bytes(7'd0),
    .xbar1_port(3'd0),
    .xbar1_credit(credit[1]),
    .xbar1_ready(ready[1]),
    .acknak0_valid(1'b0),
    .acknak0_nak(1'b0),
    .acknak0_seq(10'd0),
    .acknak1_valid(1'b0),
    .acknak1_nak(1'b0),
    .acknak1_seq(10'd0),
    .acknak2_valid(1'b0),
    .acknak2_nak(1'b0),
    .acknak2_seq(10'd0),
    .acknak3_valid(1'b0),
    .acknak3_nak(1'b0),
    .acknak3_seq(10'd0),
    .acknak4_valid(1'b0),
    .acknak4_nak(1'b0),
    .acknak4_seq(10'd0),
    .acknak5_valid(1'b0),
    .acknak5_nak(1'b0),
    .acknak5_seq(10'd0),
    .acknak6_valid(1'b0),
    .acknak6_nak(1'b0),
    .acknak6_seq(10'd0),
    .acknak7_valid(1'b0),
    .acknak7_nak(1'b0),
    .acknak7_seq(10'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(awready),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(arready),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .cfg_phase(cfg_phase),
    .phy0_lane0_data(lane_data[0][0]),
    .phy0_lane0_fwd_clk(fwd_clk[0][0]),
    .phy0_lane1_data(lane_data[0][1]),
    .phy0_lane1_fwd_clk(fwd_clk[0][1]),
    .phy0_lane2_data(lane_data[0][2]),
    .phy0_lane2_fwd_clk(fwd_clk[0][2]),
    .phy0_lane3_data(lane_data[0][3]),
    .phy0_lane3_fwd_clk(fwd_clk[0][3]),
    .phy1_lane0_data(lane_data[1][0]),
    .phy1_lane0_fwd_clk(fwd_clk[1][0]),
    .phy1_lane1_data(lane_data[1][1]),
    .phy1_lane1_fwd_clk(fwd_clk[1][1]),
    .phy1_lane2_data(lane_data[1][2]),
    .phy1_lane2_fwd_clk(fwd_clk[1][2]),
    .phy1_lane3_data(lane_data[1][3]),
    .phy1_lane3_fwd_clk(fwd_clk[1][3]),
    .phy2_lane0_data(lane_data[2][0]),
    .phy2_lane0_fwd_clk(fwd_clk[2][0]),
    .phy2_lane1_data(lane_data[2][1]),
    .phy2_lane1_fwd_clk(fwd_clk[2][1]),
    .phy2_lane2_data(lane_data[2][2]),
    .phy2_lane2_fwd_clk(fwd_clk[2][2]),
    .phy2_lane3_data(lane_data[2][3]),
    .phy2_lane3_fwd_clk(fwd_clk[2][3]),
    .phy3_lane0_data(lane_data[3][0]),
    .phy3_lane0_fwd_clk(fwd_clk[3][0]),
    .phy3_lane1_data(lane_data[3][1]),
    .phy3_lane1_fwd_clk(fwd_clk[3][1]),
    .phy3_lane2_data(lane_data[3][2]),
    .phy3_lane2_fwd_clk(fwd_clk[3][2]),
    .phy3_lane3_data(lane_data[3][3]),
    .phy3_lane3_fwd_clk(fwd_clk[3][3]),
    .phy4_lane0_data(lane_data[4][0]),
    .phy4_lane0_fwd_clk(fwd_clk[4][0]),
    .phy4_lane1_data(lane_data[4][1]),
    .phy4_lane1_fwd_clk(fwd_clk[4][1]),
    .phy4_lane2_data(lane_data[4][2]),
    .phy4_lane2_fwd_clk(fwd_clk[4][2]),
    .phy4_lane3_data(lane_data[4][3]),
    .phy4_lane3_fwd_clk(fwd_clk[4][3]),
    .phy5_lane0_data(lane_data[5][0]),
    .phy5_lane0_fwd_clk(fwd_clk[5][0]),
    .phy5_lane1_data(lane_data[5][1]),
    .phy5_lane1_fwd_clk(fwd_clk[5][1]),
    .phy5_lane2_data(lane_data[5][2]),
    .phy5_lane2_fwd_clk(fwd_clk[5][2]),
    .phy5_lane3_data(lane_data[5][3]),
    .phy5_lane3_fwd_clk(fwd_clk[5][3]),
    .phy6_lane0_data(lane_data[6][0]),
    .phy6_lane0_fwd_clk(fwd_clk[6][0]),
    .phy6_lane1_data(lane_data[6][1]),
    .phy6_lane1_fwd_clk(fwd_clk[6][1]),
    .phy6_lane2_data(lane_data[6][2]),
    .phy6_lane2_fwd_clk(fwd_clk[6][2]),
    .phy6_lane3_data(lane_data[6][3]),
    .phy6_lane3_fwd_clk(fwd_clk[6][3]),
    .phy7_lane0_data(lane_data[7][0]),
    .phy7_lane0_fwd_clk(fwd_clk[7][0]),
    .phy7_lane1_data(lane_data[7][1]),
    .phy7_lane1_fwd_clk(fwd_clk[7][1]),
    .phy7_lane2_data(lane_data[7][2]),
    .phy7_lane2_fwd_clk(fwd_clk[7][2]),
    .phy7_lane3_data(lane_data[7][3]),
    .phy7_lane3_fwd_clk(fwd_clk[7][3]),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(80'd0),
    .scan_out(scan_out)
  );

  // output checks
  function automatic void expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 40) begin
        $display("unknown %s = %h at %0t ps", name, value, $time);
      end
    end
  endfunction

  function automatic void check_outputs();
    if (watch_core) begin
      for (int i = 0; i < 2; i++) begin
        expect_known($sformatf("xbar%0d_ready", i), ready[i]);
        expect_known($sformatf("xbar%0d_credit", i), credit[i]);
      end
      expect_known("cfg_phase", cfg_phase);
    end
    // an AXI4-Lite master samples only at the end of a cycle with cfg_phase high
    if (watch_cfg && cfg_phase !== 1'b0) begin
      expect_known("s_axi_awready", awready);
      expect_known("s_axi_wready", wready);
      expect_known("s_axi_bvalid", bvalid);
      expect_known("s_axi_bresp", bresp);
      expect_known("s_axi_arready", arready);
      expect_known("s_axi_rvalid", rvalid);
      expect_known("s_axi_rresp", rresp);
    end
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 4; l++) begin
        expect_known($sformatf("phy%0d_lane%0d_fwd_clk", p, l), fwd_clk[p][l]);
        if (watch_ports[p]) begin
          expect_known($sformatf("phy%0d_lane%0d_data", p, l), lane_data[p][l]);
        end
      end
    end
  endfunction

  // lanes of a port whose transmit side is still held must send zero
  function automatic void expect_quiet(logic [7:0] ports);
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 4; l++) begin
        if (ports[p] && lane_data[p][l] !== 64'd0) begin
          nonzero++;
          $display("phy%0d_lane%0d_data = %h in reset at %0t ps", p, l, lane_data[p][l], $time);
        end
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (watching) begin
      check_outputs();
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_lane_watch
    always @(negedge tx_clk[p]) begin
      if (watching && watch_ports[p]) begin
        if (!$isunknown(lane_data[p][0]) && lane_data[p][0] != 64'd0) begin
          started[p] = 1'b1;
        end
        for (int l = 0; l < 4; l++) begin
          expect_known($sformatf("phy%0d_lane%0d_data", p, l), lane_data[p][l]);
        end
      end
    end
  end

  // reset pulses, asynchronous to every clock
  task automatic pulse_resets(bit core, bit cfg, logic [7:0] tx);
    int core_left = core ? CORE_RESET_LENGTH : 0;
    int cfg_left = cfg ? CFG_RESET_LENGTH : 0;
    int tx_left = tx != 0 ? TX_RESET_LENGTH : 0;
    int longest = core_left > tx_left ? core_left : tx_left;

    if (cfg_left > longest) begin
      longest = cfg_left;
    end
    #($urandom_range(TX_PERIOD * 3, TX_PERIOD));
    core_rst_n = !core;
    cfg_rst_n = !cfg;
    tx_rst_n = ~tx;
    fork
      if (core) begin
        #(core_left) core_rst_n = 1'b1;
      end
      if (cfg) begin
        #(cfg_left) cfg_rst_n = 1'b1;
      end
      if (tx != 0) begin
        #(tx_left) tx_rst_n = '1;
      end
      #(longest - 1) begin
        expect_quiet(core ? tx_running : tx);
      end
    join
  endtask

  task automatic watch(bit core, bit cfg, logic [7:0] ports);
    watch_core = core;
    watch_cfg = cfg;
    watch_ports = ports;
    started = '0;
    watching = 1'b1;
    check_outputs();
    repeat (WATCH_CYCLES) begin
      @(posedge core_clk);
    end
    watching = 1'b0;
  endtask

  // an unknown handshake can also hold a port at zero for good, so every
  // port must send its first SKP ordered set after the last reset
  task automatic expect_started();
    for (int p = 0; p < 8; p++) begin
      if (!started[p]) begin
        silent++;
        $display("phy%0d sent only zeros for %0d core cycles after the resets", p, WATCH_CYCLES);
      end
    end
  endtask

  // scenarios
  initial begin
    int port;

    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "all";
    end
    case (scenario)
      "all": begin
        pulse_resets(1'b1, 1'b1, 8'hff);
        watch(1'b1, 1'b1, 8'hff);
      end
      "core_cfg": begin
        pulse_resets(1'b1, 1'b1, 8'h00);
        watch(1'b1, 1'b1, 8'hff);
      end
      "core_then_cfg": begin
        pulse_resets(1'b1, 1'b0, 8'h00);
        watch(1'b1, 1'b0, 8'h00);
        $display("before the cfg reset: awready %b, lanes %h", awready, lane_data);
        pulse_resets(1'b0, 1'b1, 8'h00);
        watch(1'b1, 1'b1, 8'hff);
      end
      "tx0", "tx1", "tx2", "tx3", "tx4", "tx5", "tx6", "tx7": begin
        // the port's clock stands still through the core reset, so its
        // transmit side is left at X for its own reset to clear
        port = scenario.substr(2, 2).atoi();
        tx_running[port] = 1'b0;
        pulse_resets(1'b1, 1'b1, 8'h00);
        watch(1'b1, 1'b0, ~(8'h01 << port));
        tx_running[port] = 1'b1;
        repeat (20) begin
          @(posedge tx_clk[port]);
        end
        $display("phy%0d lanes before their reset: %h", port, lane_data[port]);
        pulse_resets(1'b0, 1'b0, 8'h01 << port);
        watch(1'b1, 1'b1, 8'hff);
      end
      default: begin
        $fatal(1, "unknown scenario %s", scenario);
      end
    endcase
    expect_started();

    if (unknowns != 0 || nonzero != 0 || silent != 0) begin
      $error("reset_xcheck %s: %0d unknown samples, %0d nonzero lane words in reset, %0d silent ports",
             scenario, unknowns, nonzero, silent);
    end else begin
      $display("reset_xcheck %s: every control output known", scenario);
    end
    $finish;
  end

endmodule
