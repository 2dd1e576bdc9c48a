module ewc_port_reset (
  input  logic core_clk,
  input  logic tx_clk,
  input  logic core_rst_n,
  input  logic tx_rst_n,
  output logic core_side_rst_n,
  output logic core_link_rst_n,
  output logic tx_side_rst_n
);

  logic core_in_core;
  logic tx_in_core;
  logic core_in_tx;
  logic tx_in_tx;

  ewc_rst_sync u_core_core (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .rst_n(core_in_core)
  );

  ewc_rst_sync u_tx_core (
    .clk(core_clk),
    .rst_in_n(tx_rst_n),
    .rst_n(tx_in_core)
  );

  ewc_rst_sync u_core_tx (
    .clk(tx_clk),
    .rst_in_n(core_rst_n),
    .rst_n(core_in_tx)
  );

  ewc_rst_sync u_tx_tx (
    .clk(tx_clk),
    .rst_in_n(tx_rst_n),
    .rst_n(tx_in_tx)
  );

  // a core reset also holds the transmit side, and a transmit reset clears the
  // core side of the crossing FIFO and the ACK/NAK path
  assign core_link_rst_n = core_in_core;
  assign core_side_rst_n = core_in_core && tx_in_core;
  assign tx_side_rst_n = core_in_tx && tx_in_tx;

endmodule
