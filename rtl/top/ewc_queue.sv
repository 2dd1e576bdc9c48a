module ewc_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            cell_valid,
  input  logic [2:0]      cell_port,
  input  logic [6:0]      cell_address,
  input  logic [8:0]      cell_desc,
  input  logic [7:0]      grant,
  input  logic [7:0]      last_grant,
  input  logic [6:0]      last_address,
  output logic [7:0]      occupied,
  output logic [7:0][6:0] head_address,
  output logic [7:0][8:0] head_desc,
  output logic [7:0]      short_head
);

  logic [7:0][4:0] count;
  logic [7:0][6:0] tail;
  logic [6:0]      next_cell [128];
  logic [8:0]      next_desc [128];
  logic            link_write;
  logic [6:0]      link_index;
  logic [6:0]      follow_address;
  logic [8:0]      follow_desc;
  logic [2:0]      run;

  // append behind the tail
  // the descriptor of a cell is kept with its predecessor, so that one
  // table read gives both the new head and its descriptor
  assign link_write = cell_valid & occupied[cell_port];
  assign link_index = tail[cell_port];

  for (genvar i = 0; i < 128; i++) begin : g_entry
    logic       entry_clock;
    logic [6:0] successor;
    logic [8:0] desc;

    ewc_clk_gate u_gate (
      .clk(clk),
      .en(link_write && link_index == 7'(i)),
      .scan_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      successor <= cell_address;
      desc <= cell_desc;
    end

    assign next_cell[i] = successor;
    assign next_desc[i] = desc;
  end

  // successor of the cell granted last cycle
  assign follow_address = next_cell[last_address];
  assign follow_desc = next_desc[last_address];

  // cells of the TLP that the stream is writing, counted up to five
  // one stream writes the group, so its TLPs arrive one after another
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= '0;
    end else if (cell_valid) begin
      if (cell_desc[8]) begin
        run <= 3'd1;
      end else if (run != 3'd5) begin
        run <= run + 3'd1;
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic       arrival;
    logic [4:0] complete;
    logic [4:0] complete_long;
    logic [2:0] taken;
    logic       ended;
    logic       ended_long;
    logic       added;
    logic       added_long;

    assign arrival = cell_valid && cell_port == 3'(p);
    assign occupied[p] = |count[p];

    // whole TLPs in the queue, and those of more than four cells. Every TLP
    // ahead of the head's is gone, so the head's is whole while any is
    assign added = arrival & cell_desc[7];
    assign added_long = added & !cell_desc[8] & run >= 3'd4;
    assign ended = grant[p] & head_desc[p][7];
    assign ended_long = ended & taken >= 3'd4;
    assign short_head[p] = complete != '0 && complete_long == '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        complete <= '0;
        complete_long <= '0;
        taken <= '0;
      end else begin
        complete <= complete + 5'(added) - 5'(ended);
        complete_long <= complete_long + 5'(added_long) - 5'(ended_long);
        if (ended) begin
          taken <= '0;
        end else if (grant[p] && taken != 3'd5) begin
          taken <= taken + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[p] <= '0;
      end else if (arrival && !grant[p]) begin
        count[p] <= count[p] + 5'd1;
      end else if (grant[p] && !arrival) begin
        count[p] <= count[p] - 5'd1;
      end
    end

    // a port granted last cycle is never granted in this one, so its head
    // is refreshed here before it is used again
    always_ff @(posedge clk) begin
      if (arrival && !occupied[p]) begin
        head_address[p] <= cell_address;
        head_desc[p] <= cell_desc;
      end else if (last_grant[p] && occupied[p]) begin
        head_address[p] <= follow_address;
        head_desc[p] <= follow_desc;
      end
    end

    always_ff @(posedge clk) begin
      if (arrival) begin
        tail[p] <= cell_address;
      end
    end
  end

endmodule
