module ewc_clk_div (
  input  logic clk,
  input  logic rst_n,
  output logic phase,
  output logic clk_div
);

  logic divider;

  // phase leads the divider by one core cycle, so it is high in the cycle
  // that ends on a rising edge of the divided clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  always_ff @(posedge clk) begin
    divider <= phase;
  end

  // the generated clock is declared on this buffer's output
  BUFx4_ASAP7_75t_R u_buffer (
    .A(divider),
    .Y(clk_div)
  );

endmodule
