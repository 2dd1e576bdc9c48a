module ewc_flit_crc (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         p_beat_valid,
  input  logic         p_skp,
  input  logic [2:0]   p_beat,
  input  logic         p_scramble,
  input  logic [255:0] select_data,

  output logic         s_beat_valid,
  output logic         s_skp,
  output logic [2:0]   s_beat,
  output logic         s_scramble,
  output logic [255:0] s_data
);

  localparam logic [63:0] POLY = 64'h42F0E1EBA9EA3693;

  // bytes in order, each most significant bit first
  function automatic logic [63:0] crc_serial(input logic [63:0] state, input logic [255:0] data, input int bytes);
    logic [63:0] crc;
    logic        feedback;
    crc = state;
    for (int i = 0; i < bytes; i++) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = crc[63] ^ data[8*i+b];
        crc = {crc[62:0], 1'b0} ^ (feedback ? POLY : 64'h0);
      end
    end
    return crc;
  endfunction

  // row q holds the inputs, {data, state}, that bit q of the result takes
  function automatic logic [63:0][319:0] crc_matrix(input int bytes);
    logic [63:0][319:0] rows;
    logic [63:0]        column;
    for (int q = 0; q < 64; q++) begin
      rows[q] = '0;
    end
    for (int p = 0; p < 64 + 8 * bytes; p++) begin
      if (p < 64) begin
        column = crc_serial(64'h1 << p, 256'h0, bytes);
      end else begin
        column = crc_serial(64'h0, 256'h1 << (p - 64), bytes);
      end
      for (int q = 0; q < 64; q++) begin
        rows[q][p] = column[q];
      end
    end
    return rows;
  endfunction

  localparam logic [63:0][319:0] STEP = crc_matrix(32);
  localparam logic [63:0][319:0] LAST = crc_matrix(18);

  logic [63:0]  crc_acc;
  logic [319:0] step_in;
  logic [319:0] last_in;
  logic [63:0]  crc_step;
  logic [63:0]  crc_last;

  assign step_in = {select_data, crc_acc};
  assign last_in = {112'h0, select_data[143:0], crc_acc};

  for (genvar q = 0; q < 64; q++) begin : g_bit
    assign crc_step[q] = ^(step_in & STEP[q]);
    assign crc_last[q] = ^(last_in & LAST[q]);
  end

  // cleared by the last beat, so a flit starts from zero without a select in the network
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_acc <= '0;
    end else if (p_beat_valid) begin
      crc_acc <= p_beat == 3'd7 ? 64'h0 : crc_step;
    end
  end

  // select register, with the CRC in bytes 242 to 249
  logic [255:0] with_crc;

  always_comb begin
    with_crc = select_data;
    if (p_beat == 3'd7) begin
      for (int k = 0; k < 8; k++) begin
        with_crc[8*(18+k) +: 8] = crc_last[8*(7-k) +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_beat_valid <= 1'b0;
      s_skp <= 1'b0;
      s_beat <= '0;
      s_scramble <= 1'b0;
    end else begin
      s_beat_valid <= p_beat_valid;
      s_skp <= p_skp;
      s_beat <= p_beat;
      s_scramble <= p_scramble;
    end
  end

  always_ff @(posedge clk) begin
    s_data <= with_crc;
  end

endmodule
