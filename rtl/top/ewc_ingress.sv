module ewc_ingress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          xbar_valid,
  input  logic [1023:0] xbar_data,
  input  logic          xbar_sop,
  input  logic          xbar_eop,
  input  logic [6:0]    xbar_bytes,
  input  logic [2:0]    xbar_port,
  output logic          xbar_ready,
  input  logic          filled,
  input  logic [6:0]    free_address,
  output logic          take,
  output logic          cell_valid,
  output logic [1023:0] cell_data,
  output logic [6:0]    cell_address,
  output logic [2:0]    cell_port,
  output logic [8:0]    cell_desc
);

  logic ready;
  logic ready_reset_n;
  logic cell_clock;

  // ready falls with a synchronizer of its own, one edge before a register
  // behind the shared reset tree could, so that it drops within three cycles
  ewc_rst_sync u_ready_rst_sync (
    .clk(clk),
    .rst_in_n(core_rst_n),
    .rst_n(ready_reset_n)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= filled;
    end
  end

  assign xbar_ready = ready & ready_reset_n;
  assign take = xbar_valid & xbar_ready;

  // input register
  ewc_clk_gate u_cell_gate (
    .clk(clk),
    .en(take),
    .scan_en(scan_en),
    .gclk(cell_clock)
  );

  always_ff @(posedge cell_clock) begin
    cell_data <= xbar_data;
    cell_address <= free_address;
    cell_port <= xbar_port;
    cell_desc <= {xbar_sop, xbar_eop, xbar_bytes};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= take;
    end
  end

endmodule
