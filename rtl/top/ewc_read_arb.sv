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
  input  logic [7:0]      short_head,
  input  logic [7:0]      link_ready,
  output logic [7:0]      has_cell,
  output logic [7:0]      placed,
  output logic            full,
  input  logic [7:0]      other_has_cell,
  input  logic [7:0]      other_placed,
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

  logic [7:0]      ready;
  logic [7:0]      turn;
  logic [7:0]      streaming;
  logic [7:0]      settled;
  logic [7:0]      starting;
  logic [7:0]      lent;
  logic [7:0]      parked;
  logic [7:0][5:0] full_cycles;
  logic [7:0]      kept;
  logic [7:0]      ended;
  logic [7:0]      ended_full;
  logic [7:0]      stay;
  logic [7:0]      holding;
  logic [7:0]      release_place;
  logic [7:0][7:0] older;
  logic [7:0][2:0] since;
  logic [7:0][1:0] cells;
  logic [7:0]      continue_request;
  logic [7:0]      start_request;
  logic [7:0]      keep_request;
  logic [3:0]      stream_count;
  logic            two_starting;
  logic            six_streaming;
  logic            admit;
  logic            lend;
  logic [3:0]      count_kept;
  logic [7:0]      granted_starting;
  logic [7:0]      kept_holding;
  logic [7:0]      granted_holding;
  logic [7:0]      kept_lent;
  logic [7:0]      granted_lent;
  logic [7:0]      kept_settled;
  logic [7:0]      granted_settled;
  logic [7:0]      next_parked;
  logic [7:0]      takes_place;
  logic            admit_kept;
  logic            lend_kept;
  logic [7:0]      admit_granted;
  logic [7:0]      lend_granted;
  logic [7:0]      two_granted;
  logic            admit_next;
  logic            lend_next;
  logic            two_next;
  logic [7:0]      admit_port;
  logic [7:0]      turn_now;
  logic [7:0]      start_here;
  logic [7:0]      open_port;
  logic [7:0]      blocked;
  logic [7:0]      continue_ok;
  logic [7:0]      due_ok;
  logic [7:0]      due_now;
  logic [7:0]      six_since;
  logic [7:0]      start_ok;
  logic [7:0]      overdue;
  logic [7:0][2:0] waited;
  logic [2:0]      pass_gap;
  logic            pass_start;
  logic [7:0]      moved;
  logic [6:0]      address_pick;
  logic [8:0]      desc_pick;
  logic [8:0]      grant_desc;

  // the requester that no other requester is older than
  function automatic logic [7:0] oldest(input logic [7:0] request, input logic [7:0][7:0] age);
    for (int i = 0; i < 8; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (j != i) begin
          beaten = beaten | (request[j] & age[j][i]);
        end
      end
      oldest[i] = request[i] & !beaten;
    end
  endfunction

  // two ports in their first four cells
  function automatic logic two_of(input logic [7:0] flags);
    two_of = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        two_of = two_of | (flags[i] & flags[j]);
      end
    end
  endfunction

  // places
  // the count of ports with a place is kept beside the flags, so that the
  // admission does not wait for a sum of them
  assign holding = streaming | kept;
  assign six_streaming = stream_count >= 4'd6;
  assign full = !admit;

  // admit is fewer than five places, or five with at most one port starting.
  // A seventh place is lent, one at a time, to a whole TLP of at most four
  // cells while six ports hold places, every one of them settled, one has had
  // a full link for 63 cycles and none is starting. It goes only to a port
  // with no TLP in the other group, which sees this group as full and could
  // start the port in the same cycle
  assign admit_port = {8{admit}} | ({8{lend}} & short_head & ~other_has_cell);

  // a port keeps its place between two TLPs that it takes from this group
  // one after the other, so its next TLP needs no admission. The cycle after
  // its last grant decides whether the next TLP is here. After a short last
  // cell the lanes may run dry ahead of the next TLP, which then starts anew
  assign placed = streaming | (kept & (~ended | stay));
  assign release_place = ended & ~stay;

  // next admission
  // admit, lend and two_starting are registers that take the values that
  // their rules give for the next cycle's places, so that no grant waits for
  // the rules. Each port's flags are formed as they will be after a grant to
  // it and after none, the value is formed for a grant to each port and for
  // no grant, and this cycle's grant picks one
  assign count_kept = stream_count - 4'(|release_place);

  for (genvar p = 0; p < 8; p++) begin : g_next
    assign granted_starting[p] = head_desc[p][8] ? !placed[p] & !head_desc[p][7]
                                                 : starting[p] & !head_desc[p][7] & cells[p] != 2'd2;
    assign kept_holding[p] = streaming[p] | (kept[p] & !release_place[p]);
    assign granted_holding[p] = placed[p] | !head_desc[p][7];
    assign kept_lent[p] = lent[p] & !release_place[p];
    assign granted_lent[p] = placed[p] ? kept_lent[p] : !admit & !head_desc[p][7];
    assign kept_settled[p] = settled[p] | (holding[p] & !ready[p]);
    assign granted_settled[p] = placed[p] & kept_settled[p];
    assign next_parked[p] = !ready[p] & (parked[p] | full_cycles[p] == 6'd62);
    assign takes_place[p] = !placed[p] & !head_desc[p][7];
  end

  assign admit_kept = count_kept < 4'd5 || (count_kept == 4'd5 && !two_starting);
  assign lend_kept = count_kept == 4'd6 && !(|kept_lent) && |(kept_holding & next_parked)
                     && &(kept_settled | ~kept_holding) && !(|starting);

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      logic [7:0] others;
      logic [3:0] count;
      logic       any_starting;
      logic       any_lent;
      logic       any_parked;
      logic       all_settled;
      others = ~(8'd1 << h);
      count = count_kept + 4'(takes_place[h]);
      two_granted[h] = two_of(starting & others) | (granted_starting[h] & |(starting & others));
      any_starting = |(starting & others) | granted_starting[h];
      any_lent = |(kept_lent & others) | granted_lent[h];
      any_parked = |(kept_holding & next_parked & others) | (granted_holding[h] & next_parked[h]);
      all_settled = &(kept_settled | ~kept_holding | ~others) & (granted_settled[h] | !granted_holding[h]);
      admit_granted[h] = count < 4'd5 || (count == 4'd5 && !two_granted[h]);
      lend_granted[h] = count == 4'd6 && !any_lent && any_parked && all_settled && !any_starting;
    end
  end

  assign admit_next = (|grant) ? |(grant & admit_granted) : admit_kept;
  assign lend_next = (|grant) ? |(grant & lend_granted) : lend_kept;
  assign two_next = (|grant) ? |(grant & two_granted) : two_starting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit <= 1'b1;
      lend <= 1'b0;
      two_starting <= 1'b0;
    end else begin
      admit <= admit_next;
      lend <= lend_next;
      two_starting <= two_next;
    end
  end

  // requests, one cycle ahead of the grant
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
    assign here_ok = has_cell[p] & admit_port[p];
    assign there_ok = other_has_cell[p] & !other_full;
    assign open_port[p] = !placed[p] & !other_placed[p];
    assign start_here[p] = open_port[p] & here_ok & (prefer_here | !there_ok);
    assign stay[p] = !lent[p] & ended_full[p] & has_cell[p] & (prefer_here | !there_ok);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
      continue_request <= '0;
      start_request <= '0;
      keep_request <= '0;
    end else begin
      ready <= link_ready;
      continue_request <= streaming & has_cell & ready;
      start_request <= start_here & ready;
      keep_request <= placed & ~streaming & has_cell & ready;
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
  // A streaming port's next cell, and the first cell of a kept port's next
  // TLP, go ahead of every start, least recently granted first. With six
  // places or more a starting port takes its second, third and fourth cells no
  // later than five cycles after the cell before. Beside a second one it
  // may take them a cycle early, and the one whose fifth cycle has come goes
  // first, so that both keep the bound.
  assign blocked = grant_last | other_grant_last;
  assign continue_ok = (continue_request | keep_request) & ~blocked;
  assign start_ok = start_request & admit_port & ~blocked;

  for (genvar p = 0; p < 8; p++) begin : g_due
    assign due_ok[p] = continue_ok[p] & starting[p] & (six_streaming | (six_since[p] & since[p] <= 3'd5))
                       & (since[p] >= 3'd4 | (two_starting & since[p] >= 3'd3));
    assign due_now[p] = due_ok[p] & since[p] >= 3'd4;
    assign overdue[p] = start_ok[p] & &waited[p];
  end

  // a start that has asked for eight cycles passes the streaming ports that
  // are past their fourth cell, once in eight cycles, so that ports filling
  // their links cannot hold it out
  assign pass_start = (&pass_gap) && (|overdue) && !(|(continue_ok & starting));

  assign grant = (|due_ok) ? oldest((|due_now) ? due_now : due_ok, older) :
                 pass_start ? oldest(overdue, older) :
                 (|continue_ok) ? oldest(continue_ok, older) :
                 oldest(start_ok, older);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited <= '0;
      pass_gap <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (!start_request[p] || grant[p]) begin
          waited[p] <= '0;
        end else if (!(&waited[p])) begin
          waited[p] <= waited[p] + 3'd1;
        end
      end
      if (pass_start && !(|due_ok)) begin
        pass_gap <= '0;
      end else if (!(&pass_gap)) begin
        pass_gap <= pass_gap + 3'd1;
      end
    end
  end

  always_comb begin
    address_pick = '0;
    desc_pick = '0;
    for (int p = 0; p < 8; p++) begin
      address_pick = address_pick | (head_address[p] & {7{grant[p]}});
      desc_pick = desc_pick | (head_desc[p] & {9{grant[p]}});
    end
  end

  // age order
  // a granted port, and a placed port whose link is full, become the
  // youngest, so a port passed over for a cell not yet arrived keeps its turn
  assign moved = grant | (holding & ~ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          older[i][j] <= i < j;
        end
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          if (moved[i] && !moved[j]) begin
            older[i][j] <= 1'b0;
          end else if (moved[j] && !moved[i]) begin
            older[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // arbiter state
  // a place is taken by a start that is not its TLP's last cell and given
  // up at most once a cycle, in the cycle after a last grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_count <= '0;
    end else if (|(grant & ~placed) && !desc_pick[7]) begin
      if (!(|release_place)) begin
        stream_count <= stream_count + 4'd1;
      end
    end else if (|release_place) begin
      stream_count <= stream_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= '0;
      kept <= '0;
      ended <= '0;
      ended_full <= '0;
      settled <= '0;
      starting <= '0;
      lent <= '0;
      since <= '0;
      six_since <= '0;
      cells <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (grant[p]) begin
          streaming[p] <= !head_desc[p][7];
        end

        // in its first four cells after taking a place
        if (grant[p] && head_desc[p][8]) begin
          starting[p] <= !placed[p] & !head_desc[p][7];
        end else if (grant[p]) begin
          starting[p] <= starting[p] & !head_desc[p][7] & cells[p] != 2'd2;
        end
        if (grant[p] && !placed[p]) begin
          lent[p] <= !admit & !head_desc[p][7];
        end else if (release_place[p]) begin
          lent[p] <= 1'b0;
        end
        if (grant[p]) begin
          kept[p] <= placed[p] & head_desc[p][7];
          ended[p] <= placed[p] & head_desc[p][7];
          ended_full[p] <= &head_desc[p][6:0];
        end else begin
          kept[p] <= kept[p] & !release_place[p];
          ended[p] <= 1'b0;
        end
        if (grant[p] && !placed[p]) begin
          settled[p] <= 1'b0;
        end else if (holding[p] && !ready[p]) begin
          settled[p] <= 1'b1;
        end
        // six places at some time since the last grant, so that a place
        // given up in between does not end the due grant
        if (grant[p]) begin
          six_since[p] <= six_streaming;
        end else begin
          six_since[p] <= six_since[p] | six_streaming;
        end
        if (grant[p]) begin
          since[p] <= '0;
        end else if (since[p] != 3'd7) begin
          since[p] <= since[p] + 3'd1;
        end
        // cells granted of this TLP after its first, up to three
        if (grant[p] && head_desc[p][8]) begin
          cells[p] <= '0;
        end else if (grant[p] && cells[p] != 2'd3) begin
          cells[p] <= cells[p] + 2'd1;
        end
      end
    end
  end

  // a full link for 63 cycles, longer than the link of a streaming port
  // stays full after the top's last beats reach it. The flag is set in the
  // same cycle as the count reaches 63, from a register, so that the lend
  // does not wait for the count's decode
  for (genvar p = 0; p < 8; p++) begin : g_parked
    always_ff @(posedge clk) begin
      if (!rst_n || ready[p]) begin
        full_cycles[p] <= '0;
        parked[p] <= 1'b0;
      end else if (!parked[p]) begin
        full_cycles[p] <= full_cycles[p] + 6'd1;
        parked[p] <= full_cycles[p] == 6'd62;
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
