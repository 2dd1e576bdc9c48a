module ewc_ctrl_pipe #(
  parameter int DEPTH = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic [9:0]  cfg_replay_timer,
  input  logic [11:0] cfg_skp_interval,
  input  logic        cfg_scramble,
  input  logic        stat_req,
  input  logic [1:0]  stat_sel,
  output logic        cfg_ack,
  output logic        stat_ack,
  output logic [31:0] stat_data,
  output logic        tx_reset,
  output logic        port_cfg_req,
  output logic [9:0]  port_cfg_replay_timer,
  output logic [11:0] port_cfg_skp_interval,
  output logic        port_cfg_scramble,
  output logic        port_stat_req,
  output logic [1:0]  port_stat_sel,
  input  logic        port_cfg_ack,
  input  logic        port_stat_ack,
  input  logic [31:0] port_stat_data,
  input  logic        port_stat_tx_reset
);

  logic        local_rst_n;
  logic        cfg_ack_sync;
  logic        stat_ack_sync;
  logic        tx_reset_sync;
  logic        capture_clock;
  logic [31:0] stat_capture;
  logic        stat_ack_late;

  // towards the partition; the reset travels with the requests, so that the
  // registers beside the partition leave reset as the first request reaches it
  ewc_pipe #(
    .WIDTH(28),
    .DEPTH(DEPTH)
  ) u_forward (
    .clk(clk),
    .d({rst_n, cfg_req, cfg_replay_timer, cfg_skp_interval, cfg_scramble, stat_req, stat_sel}),
    .q({local_rst_n, port_cfg_req, port_cfg_replay_timer, port_cfg_skp_interval, port_cfg_scramble, port_stat_req,
        port_stat_sel})
  );

  // crossings from the transmit clock, beside the partition
  ewc_sync u_cfg_ack_sync (
    .clk(clk),
    .rst_n(local_rst_n),
    .d(port_cfg_ack),
    .q(cfg_ack_sync)
  );

  ewc_sync u_stat_ack_sync (
    .clk(clk),
    .rst_n(local_rst_n),
    .d(port_stat_ack),
    .q(stat_ack_sync)
  );

  // no reset here, so that the status is right in the first cycle after a
  // core reset (the partition holds its transmit side in reset meanwhile)
  ewc_sync u_tx_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(port_stat_tx_reset),
    .q(tx_reset_sync)
  );

  // counter value, held by the partition while stat_ack is high
  ewc_clk_gate u_capture_gate (
    .clk(clk),
    .en(stat_ack_sync),
    .scan_en(scan_en),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    stat_capture <= port_stat_data;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      stat_ack_late <= 1'b0;
    end else begin
      stat_ack_late <= stat_ack_sync;
    end
  end

  // back to the register block
  ewc_pipe #(
    .WIDTH(35),
    .DEPTH(DEPTH)
  ) u_return (
    .clk(clk),
    .d({cfg_ack_sync, stat_ack_late, stat_capture, tx_reset_sync}),
    .q({cfg_ack, stat_ack, stat_data, tx_reset})
  );

endmodule
