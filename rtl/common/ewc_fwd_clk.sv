module ewc_fwd_clk (
  input  logic clk,
  output logic fwd_clk
);

  logic inverted;
  logic delayed;

  // fixed cells kept by dont_touch: the two delay cells stand in for the lane register's
  // clock-to-output, so that the forwarded clock leaves with its data
  INVx2_ASAP7_75t_R u_inv (
    .A(clk),
    .Y(inverted)
  );

  HB1xp67_ASAP7_75t_R u_delay0 (
    .A(inverted),
    .Y(delayed)
  );

  HB1xp67_ASAP7_75t_R u_delay1 (
    .A(delayed),
    .Y(fwd_clk)
  );

endmodule
