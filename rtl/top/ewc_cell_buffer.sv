module ewc_cell_buffer (
  input  logic          clk,
  input  logic          write_enable,
  input  logic [6:0]    write_address,
  input  logic [1023:0] write_data,
  input  logic          read_enable,
  input  logic [6:0]    read_address,
  output logic [1023:0] read_data
);

  for (genvar i = 0; i < 16; i++) begin : g_bank
    ewc_sram_2p u_sram (
      .clk(clk),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data[64*i +: 64]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[64*i +: 64])
    );
  end

endmodule
