module ewc_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic meta;
  logic hold;

  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    hold <= meta;
    rst_n <= hold;
  end

endmodule
