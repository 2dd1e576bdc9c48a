module ewc_dw_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         chunk_valid,
  input  logic [255:0] chunk_data,
  input  logic [3:0]   chunk_count,
  output logic         chunk_take,

  output logic [4:0]   avail,
  output logic [255:0] window,
  input  logic [3:0]   consume
);

  logic [3:0]  wr_index;
  logic [3:0]  rd_index;
  logic [4:0]  count;
  logic [4:0]  kept;

  assign avail = count;
  assign kept = count - 5'(consume);
  assign chunk_take = chunk_valid && (kept + 5'(chunk_count) <= 5'd16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_index <= '0;
      rd_index <= '0;
      count <= '0;
    end else begin
      if (chunk_take) begin
        wr_index <= wr_index + chunk_count;
      end
      rd_index <= rd_index + consume;
      count <= kept + (chunk_take ? 5'(chunk_count) : 5'd0);
    end
  end

  // chunk rotated onto the slots from the write index
  logic [511:0] write_stage [5];
  logic [511:0] chunk_rotated;
  logic [15:0]  slot_write;
  logic [511:0] slots_flat;

  assign write_stage[0] = {256'b0, chunk_data};

  for (genvar k = 0; k < 4; k++) begin : g_write_rotate
    localparam int SHIFT = 32 << k;

    assign write_stage[k+1] = wr_index[k] ? {write_stage[k][511-SHIFT:0], write_stage[k][511:512-SHIFT]} : write_stage[k];
  end

  assign chunk_rotated = write_stage[4];

  for (genvar j = 0; j < 16; j++) begin : g_slot
    logic [3:0] offset;
    logic       slot_gclk;

    assign offset = 4'(j) - wr_index;
    assign slot_write[j] = chunk_take && offset < chunk_count;

    ewc_clk_gate u_gate (
      .clk(clk),
      .en(slot_write[j]),
      .scan_en(scan_en),
      .gclk(slot_gclk)
    );

    logic [31:0] slot;

    always_ff @(posedge slot_gclk) begin
      slot <= chunk_rotated[32*j +: 32];
    end

    assign slots_flat[32*j +: 32] = slot;
  end

  // eight DWs from the read index
  logic [511:0] read_stage [5];

  assign read_stage[0] = slots_flat;

  for (genvar k = 0; k < 4; k++) begin : g_read_rotate
    localparam int SHIFT = 32 << k;

    assign read_stage[k+1] = rd_index[k] ? {read_stage[k][SHIFT-1:0], read_stage[k][511:SHIFT]} : read_stage[k];
  end

  assign window = read_stage[4][255:0];

endmodule
