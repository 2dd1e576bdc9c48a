module ewc_acknak_cdc (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       acknak_valid,
  input  logic       acknak_nak,
  input  logic [9:0] acknak_seq,

  input  logic       tx_clk,
  input  logic       tx_rst_n,
  output logic       msg_valid,
  output logic       msg_nak,
  output logic [9:0] msg_seq
);

  // input register
  logic       in_valid;
  logic       in_nak;
  logic [9:0] in_seq;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      in_nak <= 1'b0;
      in_seq <= '0;
    end else begin
      in_valid <= acknak_valid;
      in_nak <= acknak_nak;
      in_seq <= acknak_seq;
    end
  end

  // a message that waits while the previous one crosses takes in the next ones
  logic       wait_valid;
  logic       wait_nak;
  logic [9:0] wait_seq;
  logic       cross_toggle;
  logic       cross_nak;
  logic [9:0] cross_seq;
  logic       done_toggle;
  logic       done_sync;
  logic       busy;
  logic       launch;

  assign busy = cross_toggle != done_sync;
  assign launch = wait_valid && !busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wait_valid <= 1'b0;
      wait_nak <= 1'b0;
      wait_seq <= '0;
      cross_toggle <= 1'b0;
      cross_nak <= 1'b0;
      cross_seq <= '0;
    end else begin
      if (in_valid) begin
        wait_valid <= 1'b1;
        wait_seq <= in_seq;
        wait_nak <= in_nak || (wait_valid && !launch && wait_nak);
      end else if (launch) begin
        wait_valid <= 1'b0;
      end
      if (launch) begin
        cross_toggle <= !cross_toggle;
        cross_nak <= wait_nak;
        cross_seq <= wait_seq;
      end
    end
  end

  ewc_sync u_done_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(done_toggle),
    .q(done_sync)
  );

  // transmit side
  logic cross_sync;

  ewc_sync u_cross_sync (
    .clk(tx_clk),
    .rst_n(tx_rst_n),
    .d(cross_toggle),
    .q(cross_sync)
  );

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      done_toggle <= 1'b0;
      msg_valid <= 1'b0;
      msg_nak <= 1'b0;
      msg_seq <= '0;
    end else begin
      done_toggle <= cross_sync;
      msg_valid <= cross_sync != done_toggle;
      if (cross_sync != done_toggle) begin
        msg_nak <= cross_nak;
        msg_seq <= cross_seq;
      end
    end
  end

endmodule
