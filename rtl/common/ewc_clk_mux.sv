module ewc_clk_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic func_sel;

  // fixed cells, so that case analysis and generated clocks have stable pins
  INVx2_ASAP7_75t_R u_sel_inv (
    .A(test_mode),
    .Y(func_sel)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_func),
    .A2(func_sel),
    .B1(clk_scan),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
