module ewc_grant_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] valid,
  input logic [1:0] sop,
  input logic [1:0] eop,
  input logic [2:0] port [2],
  input logic [6:0] bytes [2],
  input logic [1:0] ready,
  input logic [7:0] credit [2],
  input logic [7:0] link_ready,
  input logic [7:0] holding [2]
);

  import ewc_tb_pkg::*;

  // the credit of a lone cell comes CELL_LAG cycles after its sample, so a cell sampled in cycle t is granted in
  // the cycle after it arrives when its credit comes in cycle t + CELL_LAG; credits follow grants by one cycle
  localparam int CELL_LAG = 4;
  localparam int GRANT_GAP = 5;
  localparam int STARTING_CELLS = 4;
  localparam int LENT_CELLS = 4;

  typedef struct {
    longint sample;
    bit sop;
    bit eop;
    bit full;
  } cell_record_t;

  cell_record_t cell_log [2][8][$];
  longint cycle;
  int stream_group [8] = '{8{-1}};
  logic [7:0] held [2];
  int tlp_cells [8];
  bit started [8];
  bit short_start [8];
  bit settled [8];
  bit short_end [8];
  longint last_grant [8];
  bit late_seen [8];
  longint room_lost [8];
  int most_places [8];
  int grant_places [8];
  int dues_seen [8];
  int dues_passing [8];
  int passes_seen [8];
  int lone_passes_seen [8];
  int late_grants;
  int kept_after_short;
  int least_lag = 1000;
  int least_whole_slack = 1000;
  int sixth_starts;
  int lent_starts;
  int rule7_passes;
  longint six_cycles;
  longint seven_cycles;
  int due_grants;
  int due_passes;
  int worst_gap [8];

  function automatic void clear(int s);
    for (int p = 0; p < 8; p++) begin
      cell_log[s][p].delete();
      if (stream_group[p] == s)
        stream_group[p] = -1;
    end
    held[s] = '0;
  endfunction

  function automatic int starting_in(int s, int skip);
    int count;
    count = 0;
    for (int q = 0; q < 8; q++)
      if (q != skip && stream_group[q] == s && started[q] && tlp_cells[q] < STARTING_CELLS)
        count++;
    return count;
  endfunction

  // place group of a port: the group it streams from, or the one whose arbiter held a place for it between TLPs
  // in the cycle of the grants that this cycle's credits show
  function automatic int place_group(int p);
    if (stream_group[p] >= 0)
      return stream_group[p];
    for (int s = 0; s < 2; s++)
      if (held[s][p] === 1'b1)
        return s;
    return -1;
  endfunction

  // cells of a TLP whose first cell has just been granted, counted in the queue when its last cell was there in
  // time for the same grant, or 0 when the TLP is not whole
  function automatic int whole_cells(int s, int p, output int slack);
    slack = 0;
    for (int i = 0; i < cell_log[s][p].size(); i++)
      if (cell_log[s][p][i].eop) begin
        slack = int'(cycle - cell_log[s][p][i].sample - CELL_LAG);
        return (slack >= 0) ? i + 2 : 0;
      end
    return 0;
  endfunction

  // a start that goes ahead of a port that is not starting and whose next cell was waiting with link room
  function automatic void start_passes(int s, int p, bit lone);
    bit any;
    any = 0;
    for (int q = 0; q < 8; q++) begin
      if (q == p || place_group(q) != s || cell_log[s][q].size() == 0)
        continue;
      if (stream_group[q] == s && started[q] && tlp_cells[q] < STARTING_CELLS)
        continue;
      if (cell_log[s][q][0].sample + CELL_LAG <= cycle && last_grant[q] + 2 <= cycle && room_lost[q] + 3 <= cycle) begin
        passes_seen[q]++;
        if (lone)
          lone_passes_seen[q]++;
        any = 1;
      end
    end
    if (any)
      rule7_passes++;
  endfunction

  // A due grant of a starting port's second to fourth cell, 5 cycles after the cell before or 4 beside a second
  // starting port, with six places held at some time from that cell's grant to this one. For the figure it passes an
  // older port that asked when a port of the group, granted and with its link free since at least 3 cycles before
  // the due port's last grant, had a cell waiting. For the bounds it counts against each port of the group that may
  // have asked ahead of it: a cell in time, no grant in the cycle before, and a last grant before the due port's or
  // the due port's link full since.
  function automatic void due_grant(int s, int p, int places);
    int gap;
    bit passed;
    gap = int'(cycle - last_grant[p]);
    if (!started[p] || tlp_cells[p] >= STARTING_CELLS)
      return;
    if (grant_places[p] < 6 && most_places[p] < 6 && places < 6)
      return;
    if (gap < 4 || gap > 5 || (gap == 4 && starting_in(s, p) == 0))
      return;
    due_grants++;
    passed = 0;
    for (int q = 0; q < 8; q++) begin
      if (q == p || place_group(q) != s)
        continue;
      dues_seen[q]++;
      if (credit[s][q] !== 1'b1 && cell_log[s][q].size() > 0 && cell_log[s][q][0].sample + CELL_LAG < cycle
          && last_grant[q] + 3 <= last_grant[p] && room_lost[q] + 3 <= last_grant[p])
        passed = 1;
      if (cell_log[s][q].size() > 0 && cell_log[s][q][0].sample + CELL_LAG <= cycle && last_grant[q] + 2 <= cycle
          && (last_grant[q] < last_grant[p] || room_lost[p] + 3 >= last_grant[q]))
        dues_passing[q]++;
    end
    if (passed)
      due_passes++;
  endfunction

  function automatic void granted(int s, int p);
    cell_record_t record;
    int places;
    if (cell_log[s][p].size() == 0)
      return;
    record = cell_log[s][p].pop_front();
    places = $countones(held[s]);
    if (cycle - record.sample < least_lag)
      least_lag = int'(cycle - record.sample);
    if (cycle - record.sample < CELL_LAG)
      fail($sformatf("stream %0d port %0d: credit %0d cycles after its cell was sampled, below the %0d assumed", s, p,
                     cycle - record.sample, CELL_LAG));
    if (stream_group[p] == s && room_lost[p] + 8 < last_grant[p] && cycle - last_grant[p] > worst_gap[p])
      worst_gap[p] = int'(cycle - last_grant[p]);

    // a place is kept only after a full last cell, so the next TLP after a short one is a start
    if (record.sop && held[s][p] === 1'b1 && short_end[p]) begin
      kept_after_short++;
      fail($sformatf("group %0d port %0d: next TLP taken in a place kept after a short last cell", s, p));
    end

    if (record.sop && (held[s][p] !== 1'b1 || short_end[p])) begin
      int cells;
      int slack;
      start_passes(s, p, record.eop);
      cells = record.eop ? 1 : whole_cells(s, p, slack);
      started[p] = !record.eop;
      short_start[p] = started[p] && cells > 0 && cells <= LENT_CELLS;
      settled[p] = 0;
      if (places == 5 && started[p])
        sixth_starts++;
      if (places >= 6) begin
        if (started[p])
          lent_starts++;
        if (started[p] && slack < least_whole_slack)
          least_whole_slack = slack;
        if (places > 6 || (!record.eop && !short_start[p]))
          fail($sformatf("group %0d port %0d: start beside %0d places with a TLP %s", s, p, places,
                         (cells == 0) ? "not whole in the queue" : $sformatf("of %0d cells", cells)));
      end
      tlp_cells[p] = 0;
    end else if (record.sop) begin
      started[p] = 0;
      short_start[p] = 0;
      tlp_cells[p] = 0;
    end else begin
      due_grant(s, p, places);
    end

    tlp_cells[p]++;
    stream_group[p] = record.eop ? -1 : s;
    short_end[p] = record.eop && !record.full;
    last_grant[p] = cycle;
    late_seen[p] = 0;
    most_places[p] = 0;
    grant_places[p] = places;
    dues_seen[p] = 0;
    dues_passing[p] = 0;
    passes_seen[p] = 0;
    lone_passes_seen[p] = 0;
  endfunction

  // Bound on the grant of a port's next cell from its last grant, while its link has had room since 8 cycles
  // before that grant, or the cycle after the cell arrives if that is later. A starting port's second to fourth
  // cells take 5. Another port takes 5 with at most five places since its last grant, or 6 where a start passed it
  // meanwhile. With six places a port that has not settled takes 6 and one more for each due grant that passes it,
  // and a settled one 6 and one more for each due grant. With the lent seventh place it takes 7 and one more for
  // each due grant.
  function automatic int grant_bound(int p, int s, output string kind);
    int lone;
    lone = (lone_passes_seen[p] > 0) ? 1 : 0;
    if (stream_group[p] == s && started[p] && tlp_cells[p] < STARTING_CELLS) begin
      kind = "starting";
      return GRANT_GAP;
    end
    if (most_places[p] <= 5) begin
      kind = "not starting";
      return GRANT_GAP + ((passes_seen[p] > 0) ? 1 : 0);
    end
    if (most_places[p] == 6 && !settled[p]) begin
      kind = $sformatf("not starting, not settled, %0d due grants passed it", dues_passing[p]);
      return GRANT_GAP + 1 + dues_passing[p] + lone;
    end
    kind = $sformatf("not starting, %0d due grants", dues_seen[p]);
    return GRANT_GAP + most_places[p] - 5 + dues_seen[p] + lone;
  endfunction

  always @(posedge clk) begin
    int streams [2];
    int places [2];
    cycle++;
    for (int s = 0; s < 2; s++) begin
      if (rst_n !== 1'b1 || ready[s] !== 1'b1)
        clear(s);
      else if (valid[s] === 1'b1)
        cell_log[s][port[s]].push_back('{sample: cycle, sop: sop[s], eop: eop[s], full: bytes[s] == 7'h7f});
    end

    // overdue cells, checked ahead of this cycle's credits so that a credit one cycle late is caught
    for (int p = 0; p < 8; p++) begin
      int s;
      int gap;
      longint due;
      string kind;
      s = place_group(p);
      if (s < 0 || late_seen[p] || cell_log[s][p].size() == 0)
        continue;
      gap = grant_bound(p, s, kind);
      due = last_grant[p] + gap;
      if (cell_log[s][p][0].sample + CELL_LAG > due)
        due = cell_log[s][p][0].sample + CELL_LAG;
      if (cycle > due && room_lost[p] + 8 < last_grant[p]) begin
        late_seen[p] = 1;
        late_grants++;
        fail($sformatf("port %0d: %s group %0d with %0d places, next cell not granted %0d cycles %s", p,
                       (stream_group[p] == s) ? "streaming from" : "holding a place in", s, most_places[p],
                       cycle - last_grant[p], $sformatf("after its last grant (bound %0d, %s, %s)", gap, kind,
                       $sformatf("cell sampled %0d cycles after that grant", cell_log[s][p][0].sample
                       - last_grant[p]))));
      end
    end

    for (int s = 0; s < 2; s++)
      if (rst_n === 1'b1 && ready[s] === 1'b1)
        for (int p = 0; p < 8; p++)
          if (credit[s][p] === 1'b1)
            granted(s, p);

    // places and streaming ports
    streams = '{0, 0};
    for (int p = 0; p < 8; p++)
      if (stream_group[p] >= 0)
        streams[stream_group[p]]++;
    for (int s = 0; s < 2; s++) begin
      bit lent_seen;
      places[s] = (rst_n === 1'b1 && ready[s] === 1'b1) ? $countones(holding[s]) : 0;
      lent_seen = 0;
      for (int p = 0; p < 8; p++)
        if (short_start[p] && (stream_group[p] == s || holding[s][p] === 1'b1))
          lent_seen = 1;
      if (streams[s] > 7 || places[s] > 7)
        fail($sformatf("group %0d: %0d ports streaming, %0d places", s, streams[s], places[s]));
      else if ((streams[s] == 7 || places[s] == 7) && !lent_seen)
        fail($sformatf("group %0d: %0d ports streaming, %0d places, none with a whole TLP of at most %0d cells", s,
                       streams[s], places[s], LENT_CELLS));
      if (places[s] == 6)
        six_cycles++;
      if (places[s] == 7)
        seven_cycles++;
      held[s] = (rst_n === 1'b1 && ready[s] === 1'b1) ? holding[s] : '0;
    end

    for (int p = 0; p < 8; p++) begin
      int s;
      if (link_ready[p] !== 1'b1)
        room_lost[p] = cycle;
      s = place_group(p);
      if (s < 0)
        continue;
      if (link_ready[p] !== 1'b1)
        settled[p] = 1;
      if (places[s] > most_places[p])
        most_places[p] = places[s];
    end
  end

  final begin
    $display("grant check: %0d late grants, shortest credit after a cell's sample %0d cycles, %0d TLPs %s", late_grants,
             least_lag, kept_after_short, "in a place kept after a short last cell");
    $display("grant check: six places in a group in %0d cycles, seven in %0d, %0d starts beside five places, %s",
             six_cycles, seven_cycles, sixth_starts, $sformatf("%0d beside six", lent_starts));
    if (lent_starts > 0)
      $display("grant check: the last cell of a lent TLP was queued at least %0d cycles before its first grant",
               least_whole_slack + 1);
    $display("grant check: %0d starts passed a port that asked, %0d due grants of a starting port's %s",
             rule7_passes, due_grants, $sformatf("second to fourth cells, %0d ahead of an older port that asked",
             due_passes));
    for (int p = 0; p < 8; p++)
      $display("grant check: port %0d, worst gap between grants of one TLP with its link free %0d cycles", p,
               worst_gap[p]);
  end

endmodule

// the partitions' link_ready pins, which the top's pins do not show, and the places that each arbiter holds,
// which tell a start from the next TLP of a kept place
bind ewc_top ewc_grant_check u_grant_check (
  .clk(core_clk),
  .rst_n(core_rst_n),
  .valid({xbar1_valid, xbar0_valid}),
  .sop({xbar1_sop, xbar0_sop}),
  .eop({xbar1_eop, xbar0_eop}),
  .port('{xbar0_port, xbar1_port}),
  .bytes('{xbar0_bytes, xbar1_bytes}),
  .ready({xbar1_ready, xbar0_ready}),
  .credit('{xbar0_credit, xbar1_credit}),
  .link_ready({u_port7.link_ready, u_port6.link_ready, u_port5.link_ready, u_port4.link_ready, u_port3.link_ready,
               u_port2.link_ready, u_port1.link_ready, u_port0.link_ready}),
  .holding('{g_group[0].u_read_arb.holding, g_group[1].u_read_arb.holding})
);

// The read arbiter's own view of admission (rules 4 and 8), the order of its grants (rules 1, 2, 5 and 7), the
// place given up after a short last cell (rule 6), the lent place and the starts that admission holds back. A port
// is starting from the grant that gives it a place until its fourth cell or the end of its TLP, settled once its
// link was seen full since then, and parked after 63 cycles of a full link.
module ewc_arb_check (
  input logic            clk,
  input logic            rst_n,
  input logic            group,
  input logic [7:0]      grant,
  input logic [7:0][8:0] head_desc,
  input logic [7:0]      placed,
  input logic [7:0]      holding,
  input logic [7:0]      continue_ok,
  input logic [7:0]      start_request,
  input logic [7:0]      ready,
  input logic [7:0]      has_cell,
  input logic [7:0]      short_head,
  input logic [7:0]      other_placed,
  input logic [7:0][7:0] older,
  input logic [3:0]      stream_count,
  input logic [7:0]      admit_port,
  input logic [7:0]      grant_last,
  input logic [7:0]      other_grant_last,
  input logic            admit,
  input logic            lend,
  input logic            two_starting,
  input logic [7:0]      starting_flags,
  input logic [7:0]      lent_flags,
  input logic [7:0]      parked_flags,
  input logic [7:0]      settled_flags
);

  import ewc_tb_pkg::*;

  int g;
  longint cycle;
  bit starting [8];
  bit settled [8];
  bit lent [8];
  bit lent_ended [8];
  bit six_seen [8];
  bit short_end [8];
  int last_bytes [8];
  int cells [8];
  int full_count [8];
  int asked [8];
  bit asked_early [8];
  longint last_grant [8];
  longint lent_end [8];
  longint last_pass;
  int starting_run [8];
  int full_run [8];
  int due_total;
  int pass_total;
  int late_total;
  int order_faults;
  int admission_faults;
  int lent_faults;
  int lent_beside_faults;
  int double_faults;
  int keep_faults;
  int rule7_total;
  int lent_total;
  longint seven_total;
  int starting_worst [8];
  int full_worst [8];
  bit count_reported;
  bit admission_reported;

  initial begin
    arb_check_bound = 1;
    g = 0;
    last_pass = -100;
  end

  always @(posedge clk) begin
    int places;
    int starting_count;
    bit all_settled;
    bit any_parked;
    bit any_lent;
    bit placed_asks;
    bit starting_asks;
    g = int'(group);
    cycle++;
    if (rst_n !== 1'b1) begin
      for (int p = 0; p < 8; p++) begin
        starting[p] = 0;
        settled[p] = 0;
        lent[p] = 0;
        lent_ended[p] = 0;
        six_seen[p] = 0;
        short_end[p] = 0;
        cells[p] = 0;
        full_count[p] = 0;
        asked[p] = 0;
        asked_early[p] = 0;
        starting_run[p] = 0;
        full_run[p] = 0;
        last_grant[p] = cycle;
      end
      last_pass = -100;
    end else begin
      places = $countones(holding);
      starting_count = 0;
      all_settled = 1;
      any_parked = 0;
      any_lent = 0;
      placed_asks = 0;
      starting_asks = 0;
      for (int p = 0; p < 8; p++) begin
        // the lent place is given up in the cycle after its last grant
        if (lent[p] && lent_ended[p] && cycle >= lent_end[p] + 2) begin
          if (holding[p]) begin
            lent_faults++;
            fail($sformatf("group %0d port %0d: lent place held %0d cycles after its TLP's last grant", g, p,
                           cycle - lent_end[p]));
          end
          lent[p] = 0;
          lent_ended[p] = 0;
        end
        if (holding[p] && starting[p])
          starting_count++;
        if (holding[p] && !settled[p])
          all_settled = 0;
        if (holding[p] && full_count[p] >= 63)
          any_parked = 1;
        if (lent[p])
          any_lent = 1;
        if (continue_ok[p])
          placed_asks = 1;
        if (continue_ok[p] && starting[p])
          starting_asks = 1;
      end

      // the case of rule 8 beside a starting port: a whole TLP of at most four cells waits at an open port's
      // head beside six settled places, none lent and one parked, while a port is starting
      if (places == 6 && !any_lent && all_settled && any_parked && starting_count > 0)
        for (int p = 0; p < 8; p++)
          if (has_cell[p] && short_head[p] && !placed[p] && !other_placed[p]) begin
            arb_lend_beside_starting_cycles[g]++;
            break;
          end

      // one port granted by both groups, seen once from group 0
      if (g == 0)
        for (int p = 0; p < 8; p++)
          if (grant_last[p] && other_grant_last[p]) begin
            double_faults++;
            arb_double_grants[p]++;
            fail($sformatf("port %0d: granted by both groups in one cycle", p));
          end

      // The arbiter registers admit, lend and two_starting ahead of the cycle that uses them. Each must equal its
      // rule on the arbiter's own flags in that cycle.
      begin
        bit two;
        bit admit_rule;
        bit lend_rule;
        two = 0;
        for (int i = 0; i < 8; i++)
          for (int j = i + 1; j < 8; j++)
            two |= starting_flags[i] & starting_flags[j];
        admit_rule = stream_count < 5 || (stream_count == 5 && !two);
        lend_rule = stream_count == 6 && lent_flags == 0 && (holding & parked_flags) != 0
                    && (settled_flags | ~holding) == 8'hff && starting_flags == 0;
        if ((two_starting !== two || admit !== admit_rule || lend !== lend_rule) && !admission_reported) begin
          admission_reported = 1;
          fail($sformatf("group %0d: admission registers admit %0b, lend %0b, two starting %0b where the flags give %s",
                         g, admit, lend, two_starting, $sformatf("%0b, %0b and %0b", admit_rule, lend_rule, two)));
        end
      end

      // count of places
      if (places != int'(stream_count) && !count_reported) begin
        count_reported = 1;
        fail($sformatf("group %0d: %0d ports hold places, the arbiter counts %0d", g, places, stream_count));
      end
      if (places > 7)
        fail($sformatf("group %0d: %0d places", g, places));
      if (places == 7) begin
        seven_total++;
        arb_seven_cycles[g]++;
      end

      for (int p = 0; p < 8; p++) begin
        int gap;
        bit six;
        bit older_asked;
        bit admitted;
        gap = int'(cycle - last_grant[p]);
        six = six_seen[p] || places >= 6;
        older_asked = 0;
        for (int q = 0; q < 8; q++)
          if (q != p && continue_ok[q] && older[q][p])
            older_asked = 1;
        if (start_request[p])
          asked[p]++;
        else
          asked[p] = 0;

        // rule 5: six places held since its last cell, so a starting port that asks is granted by its fifth cycle
        if (starting[p] && holding[p] && six && continue_ok[p] && gap == 5 && !grant[p]) begin
          late_total++;
          arb_due_late[g]++;
          fail($sformatf("group %0d port %0d: starting with six places since its last cell and %0d now, %s", g, p,
                         places, "asks 5 cycles after that cell and is not granted"));
        end
        if (starting[p] && continue_ok[p] && gap <= 5)
          asked_early[p] = 1;

        if (grant[p] && !placed[p]) begin
          // rules 4 and 8
          admitted = places < 5 || (places == 5 && starting_count <= 1);
          if (!admitted && !(places == 6 && !any_lent && all_settled && any_parked)) begin
            admission_faults++;
            fail($sformatf("group %0d port %0d: start admitted beside %0d places, %0d starting, %s", g, p, places,
                           starting_count, $sformatf("%0s settled, %0s parked, %0s lent", all_settled ? "all" :
                           "not all", any_parked ? "one" : "none", any_lent ? "one" : "none")));
          end else if (!admitted && !head_desc[p][7]) begin
            lent[p] = 1;
            lent_ended[p] = 0;
            lent_total++;
            arb_lent_starts[g]++;

            // A port settles once its link has been full, which may happen within its first four cells. The
            // bound on seven places holds only while the lent port is the one starting port, so a lend beside
            // another is a fault.
            if (starting_count > 0) begin
              lent_beside_faults++;
              arb_lent_beside_starting[g]++;
              fail($sformatf("group %0d port %0d: place lent beside %0d starting ports", g, p, starting_count));
            end
          end

          // rules 1 and 7
          if (placed_asks) begin
            if (starting_asks || asked[p] < 8 || cycle - last_pass < 8) begin
              order_faults++;
              fail($sformatf("group %0d port %0d: start granted ahead of a placed port that asked, %s", g, p,
                             $sformatf("a starting one %0s, after %0d cycles of asking, %0d cycles after the last pass",
                             starting_asks ? "among them" : "not among them", asked[p], cycle - last_pass)));
            end
            last_pass = cycle;
            rule7_total++;
          end
          starting[p] = !head_desc[p][7];
          cells[p] = 1;
          settled[p] = 0;
          asked_early[p] = 0;
        end else if (grant[p]) begin
          bit due;
          int cell_number;

          // rule 5 lets cells 2 to 4 pass from the fifth cycle (the fourth beside a second starting port) while six
          // places are held, or up to the sixth cycle when six were held since the cell before
          due = starting[p] && (gap >= 5 || (gap == 4 && starting_count >= 2)) && (places >= 6 || (six && gap <= 6));
          cell_number = head_desc[p][8] ? 1 : cells[p] + 1;

          // rules 2 and 5
          if (starting[p] && six && asked_early[p] && gap > arb_due_worst_gap[g])
            arb_due_worst_gap[g] = gap;
          if (due) begin
            due_total++;
            arb_due_grants[g]++;
            if (older_asked) begin
              pass_total++;
              arb_due_passes[g]++;
            end
          end else if (older_asked) begin
            order_faults++;
            fail($sformatf("group %0d port %0d: cell %0d granted ahead of an older port that asked, %0d cycles %s", g,
                           p, cell_number, gap, $sformatf("after the cell before, %0s, %0d places, %0s since that cell",
                           starting[p] ? "starting" : "not starting", places, six ? "six" : "fewer than six")));
          end

          // rule 8: the lent place serves one whole TLP of at most four cells
          if (head_desc[p][8]) begin
            if (lent[p]) begin
              lent_faults++;
              fail($sformatf("group %0d port %0d: lent place kept for a second TLP", g, p));
            end
            starting[p] = 0;
            cells[p] = 1;
          end else begin
            cells[p]++;
            if (lent[p] && cells[p] > 4) begin
              lent_faults++;
              fail($sformatf("group %0d port %0d: cell %0d of a TLP in a lent place", g, p, cells[p]));
            end
            if (cells[p] >= 4)
              starting[p] = 0;
          end
          asked_early[p] = 0;
        end
        if (grant[p] && head_desc[p][7]) begin
          starting[p] = 0;
          if (lent[p]) begin
            lent_ended[p] = 1;
            lent_end[p] = cycle;
          end
        end

        // rule 6: the place is given up in the cycle after a short last cell, and the next TLP starts anew
        if (short_end[p] && ((gap == 2 && holding[p]) || (grant[p] && placed[p]))) begin
          keep_faults++;
          fail($sformatf("group %0d port %0d: place kept %0d cycles after a TLP whose last cell held %0d bytes", g,
                         p, gap, last_bytes[p]));
        end
        if (grant[p]) begin
          short_end[p] = head_desc[p][7] && head_desc[p][6:0] != 7'h7f;
          last_bytes[p] = int'(head_desc[p][6:0]) + 1;
          six_seen[p] = places >= 6;
          last_grant[p] = cycle;
        end else begin
          six_seen[p] = six;
        end

        // settled and parked
        if (holding[p] && !ready[p] && !(grant[p] && !placed[p]))
          settled[p] = 1;
        if (ready[p])
          full_count[p] = 0;
        else if (full_count[p] < 63)
          full_count[p]++;

        // starts held back by admission, beside two starting ports or beside six places or more
        if (has_cell[p] && ready[p] && !placed[p] && !other_placed[p] && !admit_port[p]) begin
          if (places == 5)
            starting_run[p]++;
          else
            full_run[p]++;
        end else begin
          starting_run[p] = 0;
          full_run[p] = 0;
        end
        if (starting_run[p] > arb_wait_starting[g][p])
          arb_wait_starting[g][p] = starting_run[p];
        if (full_run[p] > arb_wait_full[g][p])
          arb_wait_full[g][p] = full_run[p];
        if (starting_run[p] > starting_worst[p])
          starting_worst[p] = starting_run[p];
        if (full_run[p] > full_worst[p])
          full_worst[p] = full_run[p];
      end
    end
  end

  final begin
    $display("arbiter check, group %0d: %0d due grants, %0d passing an older port that asked, %0d due ports %s", g,
             due_total, pass_total, late_total, "passed over");
    $display("arbiter check, group %0d: %0d starts passed placed ports, %0d lent places, %0d cycles with seven, %s", g,
             rule7_total, lent_total, seven_total, $sformatf("%0d order, %0d admission, %0d lent, %0d kept place %s",
             order_faults, admission_faults, lent_faults, keep_faults, "faults"));
    $display("arbiter check, group %0d: %0d places lent beside a starting port, %0d ports granted by both groups",
             g, lent_beside_faults, double_faults);
    for (int p = 0; p < 8; p++)
      if (starting_worst[p] > 0 || full_worst[p] > 0)
        $display("arbiter check, group %0d port %0d: longest start held back %0d cycles beside two starting %s",
                 g, p, starting_worst[p], $sformatf("ports, %0d cycles beside six places", full_worst[p]));
  end

endmodule

bind ewc_read_arb ewc_arb_check u_arb_check (
  .clk(clk),
  .rst_n(rst_n),
  .group(GROUP),
  .grant(grant),
  .head_desc(head_desc),
  .placed(placed),
  .holding(holding),
  .continue_ok(continue_ok),
  .start_request(start_request),
  .ready(ready),
  .has_cell(has_cell),
  .short_head(short_head),
  .other_placed(other_placed),
  .older(older),
  .stream_count(stream_count),
  .admit_port(admit_port),
  .grant_last(grant_last),
  .other_grant_last(other_grant_last),
  .admit(admit),
  .lend(lend),
  .two_starting(two_starting),
  .starting_flags(starting),
  .lent_flags(lent),
  .parked_flags(parked),
  .settled_flags(settled)
);
