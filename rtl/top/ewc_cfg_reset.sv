module ewc_cfg_reset (
  input  logic clk,
  input  logic cfg_rst_n,
  input  logic cfg_phase,
  output logic cfg_run
);

  logic       reset_n;
  logic [2:0] edges;

  ewc_rst_sync u_sync (
    .clk(clk),
    .rst_in_n(cfg_rst_n),
    .rst_n(reset_n)
  );

  // count four cfg_clk edges after the synchronized release, because the
  // divider may have been stopped by a core reset for the whole pulse
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      edges <= '0;
    end else if (cfg_phase && edges != 3'd4) begin
      edges <= edges + 3'd1;
    end
  end

  // cfg_run rises only on core edges that are cfg_clk edges, so that it has
  // a whole cfg_clk period to the cfg registers and the AXI4-Lite outputs; it
  // falls at any edge of a cfg reset, also while a core reset stops cfg_phase
  always_ff @(posedge clk) begin
    if (cfg_phase || !reset_n) begin
      cfg_run <= reset_n && edges == 3'd4;
    end
  end

endmodule
