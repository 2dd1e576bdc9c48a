module ewc_port_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        boundary,

  input  logic        cfg_req,
  input  logic [9:0]  cfg_replay_timer,
  input  logic [11:0] cfg_skp_interval,
  input  logic        cfg_scramble,
  output logic        cfg_ack,

  output logic        loaded,
  output logic [9:0]  replay_timer,
  output logic [11:0] skp_interval,
  output logic        scramble
);

  logic req_sync;
  logic armed;
  logic take;

  ewc_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(cfg_req),
    .q(req_sync)
  );

  // the settings are held while the request is high, so they are sampled as they stand.
  // After a reset only a request raised afterwards is taken, because one that was
  // open across the reset carries settings older than the current ones.
  assign take = req_sync && armed && !cfg_ack && boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      loaded <= 1'b0;
      replay_timer <= '0;
      skp_interval <= '0;
      scramble <= 1'b0;
    end else begin
      if (take) begin
        cfg_ack <= 1'b1;
        loaded <= 1'b1;
        replay_timer <= cfg_replay_timer;
        skp_interval <= cfg_skp_interval;
        scramble <= cfg_scramble;
      end else if (!req_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

endmodule
