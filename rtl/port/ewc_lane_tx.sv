module ewc_lane_tx (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_beat_valid,
  input  logic         s_skp,
  input  logic         s_skp_second,
  input  logic         s_scramble,
  input  logic [255:0] f_data,

  output logic [63:0]  lane0_data,
  output logic [63:0]  lane1_data,
  output logic [63:0]  lane2_data,
  output logic [63:0]  lane3_data,
  output logic         lane0_fwd_clk,
  output logic         lane1_fwd_clk,
  output logic         lane2_fwd_clk,
  output logic         lane3_fwd_clk
);

  ewc_lane #(.SEED(23'h1DBFBC)) u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .s_beat_valid(s_beat_valid),
    .s_skp(s_skp),
    .s_skp_second(s_skp_second),
    .s_scramble(s_scramble),
    .s_data(f_data[63:0]),
    .lane_data(lane0_data),
    .lane_fwd_clk(lane0_fwd_clk)
  );

  ewc_lane #(.SEED(23'h0607BB)) u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .s_beat_valid(s_beat_valid),
    .s_skp(s_skp),
    .s_skp_second(s_skp_second),
    .s_scramble(s_scramble),
    .s_data(f_data[127:64]),
    .lane_data(lane1_data),
    .lane_fwd_clk(lane1_fwd_clk)
  );

  ewc_lane #(.SEED(23'h1EC760)) u_lane2 (
    .clk(clk),
    .rst_n(rst_n),
    .s_beat_valid(s_beat_valid),
    .s_skp(s_skp),
    .s_skp_second(s_skp_second),
    .s_scramble(s_scramble),
    .s_data(f_data[191:128]),
    .lane_data(lane2_data),
    .lane_fwd_clk(lane2_fwd_clk)
  );

  ewc_lane #(.SEED(23'h18C0DB)) u_lane3 (
    .clk(clk),
    .rst_n(rst_n),
    .s_beat_valid(s_beat_valid),
    .s_skp(s_skp),
    .s_skp_second(s_skp_second),
    .s_scramble(s_scramble),
    .s_data(f_data[255:192]),
    .lane_data(lane3_data),
    .lane_fwd_clk(lane3_fwd_clk)
  );

endmodule
