module ewc_fwd_clk (
  input  logic clk,
  output logic fwd_clk
);

  logic delayed_once;
  logic delayed_twice;

  // fixed cells kept by dont_touch: the two hold buffers stand in for the lane
  // register's clock-to-output, and the inverter is the lane's own output cell,
  // so that clock and data leave through the same cell into the same load
  HB1xp67_ASAP7_75t_R u_delay0 (
    .A(clk),
    .Y(delayed_once)
  );

  HB1xp67_ASAP7_75t_R u_delay1 (
    .A(delayed_once),
    .Y(delayed_twice)
  );

  INVx4_ASAP7_75t_L u_out (
    .A(delayed_twice),
    .Y(fwd_clk)
  );

endmodule
