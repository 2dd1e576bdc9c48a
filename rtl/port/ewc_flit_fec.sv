module ewc_flit_fec (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_beat_valid,
  input  logic [2:0]   s_beat,
  input  logic [255:0] s_data,
  output logic [255:0] f_data
);

  function automatic logic [7:0] times2(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  // three remainders of two bytes, kept in the order in which the next beat's bytes reach them,
  // so that every beat uses the same network
  function automatic logic [47:0] fec_serial(input logic [47:0] state, input logic [255:0] data, input int bytes, input int turn);
    logic [7:0] high [3];
    logic [7:0] low [3];
    logic [7:0] feedback;
    logic [47:0] result;
    for (int i = 0; i < 3; i++) begin
      high[i] = state[16*i+8 +: 8];
      low[i] = state[16*i +: 8];
    end
    for (int o = 0; o < bytes; o++) begin
      feedback = data[8*o +: 8] ^ high[o % 3];
      high[o % 3] = low[o % 3] ^ times2(feedback) ^ feedback;
      low[o % 3] = times2(feedback);
    end
    for (int i = 0; i < 3; i++) begin
      result[16*i+8 +: 8] = high[(i + turn) % 3];
      result[16*i +: 8] = low[(i + turn) % 3];
    end
    return result;
  endfunction

  // parity bytes 250 to 255 after the last 26 bytes of beat 7, whose first byte is in interleave 2
  function automatic logic [47:0] fec_finish(input logic [47:0] state, input logic [255:0] data);
    logic [47:0] relative;
    logic [47:0] parity;
    relative = fec_serial(state, data, 26, 0);
    for (int k = 0; k < 3; k++) begin
      parity[16*k +: 8] = relative[16*((k + 1) % 3)+8 +: 8];
      parity[16*k+8 +: 8] = relative[16*((k + 1) % 3) +: 8];
    end
    return parity;
  endfunction

  function automatic logic [47:0][303:0] fec_matrix(input int last);
    logic [47:0][303:0] rows;
    logic [47:0]        column;
    for (int q = 0; q < 48; q++) begin
      rows[q] = '0;
    end
    for (int p = 0; p < 304; p++) begin
      if (p < 48) begin
        column = last != 0 ? fec_finish(48'h1 << p, 256'h0) : fec_serial(48'h1 << p, 256'h0, 32, 2);
      end else begin
        column = last != 0 ? fec_finish(48'h0, 256'h1 << (p - 48)) : fec_serial(48'h0, 256'h1 << (p - 48), 32, 2);
      end
      for (int q = 0; q < 48; q++) begin
        rows[q][p] = column[q];
      end
    end
    return rows;
  endfunction

  localparam logic [47:0][303:0] STEP = fec_matrix(0);
  localparam logic [47:0][303:0] LAST = fec_matrix(1);

  logic [47:0]  fec_acc;
  logic [303:0] step_in;
  logic [303:0] last_in;
  logic [47:0]  fec_step;
  logic [47:0]  parity;

  assign step_in = {s_data, fec_acc};
  assign last_in = {48'h0, s_data[207:0], fec_acc};

  for (genvar q = 0; q < 48; q++) begin : g_bit
    assign fec_step[q] = ^(step_in & STEP[q]);
    assign parity[q] = ^(last_in & LAST[q]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_acc <= '0;
    end else if (s_beat_valid) begin
      fec_acc <= s_beat == 3'd7 ? 48'h0 : fec_step;
    end
  end

  assign f_data = s_beat == 3'd7 ? {parity, s_data[207:0]} : s_data;

endmodule
