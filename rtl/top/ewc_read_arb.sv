module ewc_read_arb #(
  parameter bit GROUP = 1'b0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      occupied,
  input  logic            cell_valid,
  input  logic [2:0]      cell_port,
  input  logic [7:0][6:0] head_address,
  input  logic [7:0][8:0] head_desc,
  input  logic [7:0]      link_ready,
  output logic [7:0]      has_cell,
  output logic [7:0]      streaming,
  output logic            full,
  input  logic [7:0]      other_has_cell,
  input  logic [7:0]      other_streaming,
  input  logic            other_full,
  input  logic [7:0]      other_grant_last,
  input  logic [7:0]      other_start_last,
  output logic [7:0]      grant,
  output logic [7:0]      grant_last,
  output logic [7:0]      start_last,
  output logic            grant_valid,
  output logic [6:0]      grant_address,
  output logic [7:0]      read_select,
  output logic            read_sop,
  output logic            read_eop,
  output logic [6:0]      read_bytes
);

  logic [7:0] ready;
  logic [7:0] owed;
  logic [7:0] turn;
  logic [7:0] after_last;
  logic [7:0] continue_request;
  logic [7:0] start_request;
  logic [7:0] owed_request;
  logic       four_streaming;
  logic [3:0] stream_count;
  logic [7:0] turn_now;
  logic [7:0] start_here;
  logic [7:0] open_port;
  logic       start_blocked;
  logic [7:0] eligible;
  logic [7:0] first_class;
  logic [6:0] address_pick;
  logic [8:0] desc_pick;
  logic [8:0] grant_desc;
  logic [7:0] above_grant;

  function automatic logic [7:0] lowest(input logic [7:0] request);
    logic [7:0] seen;
    seen[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      seen[i] = seen[i-1] | request[i-1];
    end
    lowest = request & ~seen;
  endfunction

  function automatic logic [7:0] above(input logic [7:0] chosen);
    above[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      above[i] = above[i-1] | chosen[i-1];
    end
  endfunction

  function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [7:0] after);
    logic [7:0] upper;
    upper = request & after;
    round_robin = (|upper) ? lowest(upper) : lowest(request);
  endfunction

  // requests, one cycle ahead of the grant
  always_comb begin
    stream_count = '0;
    for (int p = 0; p < 8; p++) begin
      stream_count = stream_count + 4'(streaming[p]);
    end
  end

  assign full = stream_count >= 4'd5;
  assign four_streaming = stream_count == 4'd4;

  for (genvar p = 0; p < 8; p++) begin : g_request
    logic group0_start;
    logic group1_start;
    logic prefer_here;
    logic here_ok;
    logic there_ok;

    assign has_cell[p] = occupied[p] | (cell_valid && cell_port == 3'(p));

    // turn is 1 when the next TLP should come from group 1. Both arbiters
    // hold the same copy, so that a port never starts in both groups.
    assign group0_start = GROUP ? other_start_last[p] : start_last[p];
    assign group1_start = GROUP ? start_last[p] : other_start_last[p];
    assign turn_now[p] = group0_start | (turn[p] & !group1_start);

    assign prefer_here = turn_now[p] == GROUP;
    assign here_ok = has_cell[p] & !full;
    assign there_ok = other_has_cell[p] & !other_full;
    assign open_port[p] = !streaming[p] & !other_streaming[p];
    assign start_here[p] = open_port[p] & here_ok & (prefer_here | !there_ok);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
      continue_request <= '0;
      start_request <= '0;
      owed_request <= '0;
    end else begin
      ready <= link_ready;
      continue_request <= streaming & has_cell & ready;
      start_request <= start_here & ready;
      owed_request <= streaming & has_cell & ready & owed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 8'b1010_1010;
    end else begin
      turn <= turn_now;
    end
  end

  // grant
  // the requests miss last cycle's grants, so a start that made the fifth
  // stream blocks further starts here for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_blocked <= 1'b0;
    end else begin
      start_blocked <= four_streaming & (|(grant & ~streaming));
    end
  end

  // a port granted by either group last cycle waits a cycle, so its link
  // hold register is free and its queue head has been refreshed
  assign eligible = (continue_request | (start_request & {8{!start_blocked}})) & ~(grant_last | other_grant_last);
  assign first_class = owed_request & ~(grant_last | other_grant_last);
  assign grant = (|first_class) ? round_robin(first_class, after_last) : round_robin(eligible, after_last);

  always_comb begin
    address_pick = '0;
    desc_pick = '0;
    for (int p = 0; p < 8; p++) begin
      address_pick = address_pick | (head_address[p] & {7{grant[p]}});
      desc_pick = desc_pick | (head_desc[p] & {9{grant[p]}});
    end
  end

  // ports above the one granted start the next round
  assign above_grant = above(grant);

  // arbiter state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= '0;
      owed <= '0;
      after_last <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (grant[p]) begin
          streaming[p] <= !head_desc[p][7];
        end
      end
      owed <= streaming & ~grant & (owed | ~has_cell);
      if (|grant) begin
        after_last <= above_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_last <= '0;
      start_last <= '0;
      grant_valid <= 1'b0;
      read_select <= '0;
    end else begin
      grant_last <= grant;
      start_last <= grant & ~streaming;
      grant_valid <= |grant;
      read_select <= grant_last;
    end
  end

  always_ff @(posedge clk) begin
    grant_address <= address_pick;
    grant_desc <= desc_pick;
    read_sop <= grant_desc[8];
    read_eop <= grant_desc[7];
    read_bytes <= grant_desc[6:0];
  end

endmodule
