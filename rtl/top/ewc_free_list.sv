module ewc_free_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       take,
  output logic [6:0] free_address,
  input  logic       release_valid,
  input  logic [6:0] release_address,
  output logic       filled
);

  logic [6:0] entry [128];
  logic [127:0] read_select;
  logic [6:0] head_next;
  logic [6:0] write_pointer;
  logic [6:0] stored;
  logic       head_valid;
  logic       push;
  logic [6:0] push_address;
  logic       stored_any;
  logic [6:0] refill_count;
  logic       pop;
  logic       stored_push_idle;
  logic       stored_push_taken;
  logic [6:0] stored_idle;
  logic [6:0] stored_taken;
  logic [6:0] pointer_idle;
  logic [6:0] pointer_taken;
  logic       select_clock;
  logic [6:0] address_idle;
  logic [6:0] address_taken;

  // refill with every cell index after reset
  assign push = release_valid | !filled;
  assign push_address = filled ? release_address : refill_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_count <= '0;
      filled <= 1'b0;
    end else if (!filled) begin
      refill_count <= refill_count + 7'd1;
      if (refill_count == 7'd127) begin
        filled <= 1'b1;
      end
    end
  end

  // the head of the list waits in a register, so that the late crossbar
  // valid only selects between ready values
  assign stored_any = stored != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= push | (head_valid & !take) | (take & stored_any);
    end
  end

  // one-hot read pointer, so the entry read needs no decoder
  always_comb begin
    head_next = '0;
    for (int i = 0; i < 128; i++) begin
      head_next = head_next | (entry[i] & {7{read_select[i]}});
    end
  end

  assign pop = take & stored_any;

  // the head's next value for both values of the late take, which then
  // only selects
  always_comb begin
    address_idle = free_address;
    if (push && !head_valid) begin
      address_idle = push_address;
    end
    address_taken = free_address;
    if (stored_any) begin
      address_taken = head_next;
    end else if (push) begin
      address_taken = push_address;
    end
  end

  always_ff @(posedge clk) begin
    free_address <= take ? address_taken : address_idle;
  end

  // the count and the write pointer are worked out for both values of the
  // late take ahead of it, which then only selects
  assign stored_push_idle = push & head_valid;
  assign stored_push_taken = push & head_valid & stored_any;
  assign stored_idle = stored + 7'(stored_push_idle);
  assign stored_taken = stored + 7'(stored_push_taken) - 7'(stored_any);
  assign pointer_idle = write_pointer + 7'(stored_push_idle);
  assign pointer_taken = write_pointer + 7'(stored_push_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      stored <= '0;
    end else if (take) begin
      write_pointer <= pointer_taken;
      stored <= stored_taken;
    end else begin
      write_pointer <= pointer_idle;
      stored <= stored_idle;
    end
  end

  // the one-hot read pointer turns on a gated clock, so that the late pop
  // meets one clock gate and not 128 register inputs
  ewc_clk_gate u_select_gate (
    .clk(clk),
    .en(pop | !rst_n),
    .scan_en(scan_en),
    .gclk(select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (!rst_n) begin
      read_select <= 128'd1;
    end else begin
      read_select <= {read_select[126:0], read_select[127]};
    end
  end

  // a push that goes to the head still writes the entry, but leaves the
  // write pointer where it is
  for (genvar i = 0; i < 128; i++) begin : g_entry
    logic       entry_clock;
    logic [6:0] value;

    ewc_clk_gate u_gate (
      .clk(clk),
      .en(push && write_pointer == 7'(i)),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_address;
    end

    assign entry[i] = value;
  end

endmodule
