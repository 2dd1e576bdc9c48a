module ewc_acknak_pipe #(
  parameter logic [7:0][2:0] STAGES = '0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      acknak_valid,
  input  logic [7:0]      acknak_nak,
  input  logic [7:0][9:0] acknak_seq,
  output logic [7:0]      port_valid,
  output logic [7:0]      port_nak,
  output logic [7:0][9:0] port_seq
);

  logic [7:0]      valid;
  logic [7:0]      nak;
  logic [7:0][9:0] seq;

  // east-edge input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= acknak_valid;
    end
  end

  always_ff @(posedge clk) begin
    nak <= acknak_nak;
    seq <= acknak_seq;
  end

  // band registers towards each partition
  for (genvar p = 0; p < 8; p++) begin : g_port
    ewc_pipe #(
      .WIDTH(12),
      .DEPTH(int'(STAGES[p]))
    ) u_pipe (
      .clk(clk),
      .d({valid[p], nak[p], seq[p]}),
      .q({port_valid[p], port_nak[p], port_seq[p]})
    );
  end

endmodule
