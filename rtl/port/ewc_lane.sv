module ewc_lane #(
  parameter logic [22:0] SEED = 23'h1DBFBC
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_beat_valid,
  input  logic        s_skp,
  input  logic        s_skp_second,
  input  logic        s_scramble,
  input  logic [63:0] s_data,

  output logic [63:0] lane_data,
  output logic        lane_fwd_clk
);

  localparam logic [63:0] SKP_FIRST = 64'h9999999999999999;
  localparam logic [63:0] SKP_SECOND = 64'hE199999999999999;

  // key bits 0 to 63 and the state 64 steps on, as a network on the current state
  function automatic logic [86:0] scramble_serial(input logic [22:0] state);
    logic [22:0] lfsr;
    logic [63:0] key;
    logic        feedback;
    lfsr = state;
    for (int i = 0; i < 64; i++) begin
      key[i] = lfsr[22];
      feedback = lfsr[22] ^ lfsr[20] ^ lfsr[15] ^ lfsr[7] ^ lfsr[4] ^ lfsr[1];
      lfsr = {lfsr[21:0], feedback};
    end
    return {lfsr, key};
  endfunction

  function automatic logic [86:0][22:0] scramble_matrix();
    logic [86:0][22:0] rows;
    logic [86:0]       column;
    for (int q = 0; q < 87; q++) begin
      rows[q] = '0;
    end
    for (int p = 0; p < 23; p++) begin
      column = scramble_serial(23'h1 << p);
      for (int q = 0; q < 87; q++) begin
        rows[q][p] = column[q];
      end
    end
    return rows;
  endfunction

  localparam logic [86:0][22:0] ADVANCE = scramble_matrix();

  logic [22:0] state;
  logic [86:0] advanced;
  logic [63:0] key;

  for (genvar q = 0; q < 87; q++) begin : g_bit
    assign advanced[q] = ^(state & ADVANCE[q]);
  end

  assign key = advanced[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEED;
    end else if (s_beat_valid) begin
      state <= advanced[86:64];
    end
  end

  // output register, placed beside the lane's pins
  logic [63:0] word;

  always_comb begin
    word = '0;
    if (s_skp) begin
      word = s_skp_second ? SKP_SECOND : SKP_FIRST;
    end else if (s_beat_valid) begin
      word = s_scramble ? s_data ^ key : s_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_data <= '0;
    end else begin
      lane_data <= word;
    end
  end

  ewc_fwd_clk u_fwd_clk (
    .clk(clk),
    .fwd_clk(lane_fwd_clk)
  );

endmodule
