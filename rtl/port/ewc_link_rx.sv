module ewc_link_rx #(
  parameter int DEPTH = 16,
  parameter int READY_LIMIT = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         link_valid,
  input  logic [511:0] link_data,
  input  logic         link_sop,
  input  logic         link_eop,
  input  logic [5:0]   link_bytes,
  output logic         link_ready,

  output logic         head_valid,
  output logic [511:0] head_data,
  output logic         head_sop,
  output logic         head_eop,
  output logic [5:0]   head_bytes,
  input  logic         head_take,
  output logic         next_valid
);

  localparam int AW = $clog2(DEPTH);
  localparam int BW = 512 + 8;

  // input register
  logic          in_valid;
  logic [BW-1:0] in_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= link_valid;
    end
  end

  logic in_gclk;

  ewc_clk_gate u_in_gate (
    .clk(clk),
    .en(link_valid),
    .scan_en(scan_en),
    .gclk(in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_beat <= {link_bytes, link_eop, link_sop, link_data};
  end

  // storage
  logic [BW-1:0] store [DEPTH];
  logic [AW-1:0] wr_ptr;
  logic [AW-1:0] rd_ptr;
  logic [AW:0]   count;
  logic          head_free;
  logic          load_head;
  logic          from_store;
  logic          store_write;
  logic          store_read;
  logic [AW:0]   count_next;
  logic          head_valid_next;
  logic [AW+1:0] occupancy;

  assign head_free = !head_valid || head_take;
  assign from_store = count != '0;
  assign load_head = head_free && (from_store || in_valid);
  assign store_read = head_free && from_store;
  assign store_write = in_valid && (from_store || !head_free);
  assign count_next = count + (AW+1)'(store_write) - (AW+1)'(store_read);
  assign head_valid_next = load_head || (head_valid && !head_take);
  assign next_valid = from_store || in_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_gclk;

    ewc_clk_gate u_gate (
      .clk(clk),
      .en(store_write && wr_ptr == AW'(i)),
      .scan_en(scan_en),
      .gclk(entry_gclk)
    );

    logic [BW-1:0] entry;

    always_ff @(posedge entry_gclk) begin
      entry <= in_beat;
    end

    assign store[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store_write) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (store_read) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      count <= count_next;
      head_valid <= head_valid_next;
    end
  end

  // head register, bypassed from the input register when the store is empty
  logic [BW-1:0] head_beat;
  logic          head_gclk;

  ewc_clk_gate u_head_gate (
    .clk(clk),
    .en(load_head),
    .scan_en(scan_en),
    .gclk(head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_beat <= from_store ? store[rd_ptr] : in_beat;
  end

  assign head_data = head_beat[511:0];
  assign head_sop = head_beat[512];
  assign head_eop = head_beat[513];
  assign head_bytes = head_beat[519:514];

  // ready from a register, counting every beat held here
  // with at most READY_LIMIT + 1 held when ready falls and 12 more in flight, the store and
  // the head register hold them all and the input register always drains
  assign occupancy = (AW+2)'(count_next) + (AW+2)'(head_valid_next) + (AW+2)'(link_valid && rst_n);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= occupancy <= (AW+2)'(READY_LIMIT);
    end
  end

endmodule
