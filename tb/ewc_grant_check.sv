module ewc_grant_check (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] valid,
  input logic [1:0] sop,
  input logic [1:0] eop,
  input logic [2:0] port [2],
  input logic [1:0] ready,
  input logic [7:0] credit [2],
  input logic [7:0] link_ready
);

  import ewc_tb_pkg::*;

  // the credit of a lone cell comes CELL_LAG cycles after its sample, so a cell sampled in cycle t is granted in
  // the cycle after it arrives when its credit comes in cycle t + CELL_LAG; credits follow grants by one cycle
  localparam int CELL_LAG = 4;
  localparam int GRANT_GAP = 5;

  typedef struct {
    longint sample;
    bit eop;
  } cell_record_t;

  cell_record_t cell_log [2][8][$];
  longint cycle;
  int stream_group [8] = '{8{-1}};
  int grant_cells [8];
  int last_start [2] = '{-1, -1};
  longint last_grant [8];
  bit late_seen [8];
  longint room_lost [8];
  int late_grants;
  int sixth [2] = '{-1, -1};
  int sixth_starts;
  longint six_cycles;
  int due_grants;
  int due_passes;
  int least_lag = 1000;
  int worst_gap [8];
  bit six_seen [8];
  int dues_seen [8];

  function automatic void clear(int s);
    for (int p = 0; p < 8; p++) begin
      cell_log[s][p].delete();
      if (stream_group[p] == s)
        stream_group[p] = -1;
    end
  endfunction

  function automatic int streaming_in(int s);
    int count;
    count = 0;
    for (int p = 0; p < 8; p++)
      if (stream_group[p] == s)
        count++;
    return count;
  endfunction

  // A due grant of the sixth port passes an older port that asked: one streaming from the group, granted and with
  // its link free since at least 3 cycles before the sixth port's last grant, with a cell sampled early enough.
  function automatic void due_grant(int s, int p);
    bit passed;
    if (p != sixth[s] || grant_cells[p] > 3 || streaming_in(s) != 6 || cycle - last_grant[p] != GRANT_GAP)
      return;
    due_grants++;
    for (int q = 0; q < 8; q++)
      if (q != p && stream_group[q] == s)
        dues_seen[q]++;
    passed = 0;
    for (int q = 0; q < 8; q++)
      if (q != p && stream_group[q] == s && credit[s][q] !== 1'b1 && cell_log[s][q].size() > 0
          && cell_log[s][q][0].sample + CELL_LAG < cycle && last_grant[q] + 3 <= last_grant[p]
          && room_lost[q] + 3 <= last_grant[p])
        passed = 1;
    if (passed)
      due_passes++;
  endfunction

  function automatic void granted(int s, int p);
    cell_record_t record;
    if (cell_log[s][p].size() == 0)
      return;
    record = cell_log[s][p].pop_front();
    if (stream_group[p] == s)
      due_grant(s, p);
    else if (sixth[s] == p)
      sixth[s] = -1;
    if (stream_group[p] != s && !record.eop && streaming_in(s) == 5) begin
      sixth[s] = p;
      sixth_starts++;
    end
    if (record.eop && sixth[s] == p)
      sixth[s] = -1;
    if (cycle - record.sample < least_lag)
      least_lag = int'(cycle - record.sample);
    if (cycle - record.sample < CELL_LAG)
      fail($sformatf("stream %0d port %0d: credit %0d cycles after its cell was sampled, below the %0d assumed", s, p,
                     cycle - record.sample, CELL_LAG));
    if (stream_group[p] == s && room_lost[p] + 8 < last_grant[p] && cycle - last_grant[p] > worst_gap[p])
      worst_gap[p] = int'(cycle - last_grant[p]);
    if (stream_group[p] != s && !record.eop) begin
      grant_cells[p] = 0;
      last_start[s] = p;
    end
    grant_cells[p]++;
    stream_group[p] = record.eop ? -1 : s;
    last_grant[p] = cycle;
    late_seen[p] = 0;
    six_seen[p] = 0;
    dues_seen[p] = 0;
  endfunction

  // A streaming port whose link has had room since its last grant must be granted its next cell within GRANT_GAP
  // cycles of that grant, or in the cycle after the cell arrives if that is later. With six ports streaming from a
  // group at any time since that grant the bound is a cycle longer, and a cycle more for each due grant of the
  // sixth port, except for the second to fourth cells of the port that started last. The six are counted before
  // this cycle's grants, because the sixth port's last cell can end its TLP in the cycle that is checked.
  always @(posedge clk) begin
    int streams [2];
    cycle++;
    for (int s = 0; s < 2; s++) begin
      if (rst_n !== 1'b1 || ready[s] !== 1'b1) begin
        clear(s);
        continue;
      end
      if (valid[s] === 1'b1)
        cell_log[s][port[s]].push_back('{sample: cycle, eop: eop[s]});
      for (int p = 0; p < 8; p++)
        if (credit[s][p] === 1'b1)
          granted(s, p);
    end

    streams = '{0, 0};
    for (int p = 0; p < 8; p++)
      if (stream_group[p] >= 0)
        streams[stream_group[p]]++;
    for (int s = 0; s < 2; s++) begin
      if (streams[s] > 6)
        fail($sformatf("group %0d: %0d ports streaming", s, streams[s]));
      if (streams[s] == 6)
        six_cycles++;
    end

    for (int p = 0; p < 8; p++) begin
      int s;
      int gap;
      longint due;
      if (link_ready[p] !== 1'b1)
        room_lost[p] = cycle;
      s = stream_group[p];
      if (s >= 0 && streams[s] == 6)
        six_seen[p] = 1;
      if (s < 0 || late_seen[p] || cell_log[s][p].size() == 0)
        continue;
      gap = GRANT_GAP;
      if (six_seen[p] && !(p == last_start[s] && grant_cells[p] < 4))
        gap = GRANT_GAP + 1 + dues_seen[p];
      due = last_grant[p] + gap;
      if (cell_log[s][p][0].sample + CELL_LAG > due)
        due = cell_log[s][p][0].sample + CELL_LAG;
      if (cycle > due && room_lost[p] + 8 < last_grant[p]) begin
        late_seen[p] = 1;
        late_grants++;
        fail($sformatf("port %0d: streaming from group %0d with %0d others, next cell not granted %0d cycles %s", p, s,
                       streams[s] - 1, cycle - last_grant[p], $sformatf("after its last grant (bound %0d, %s)", gap,
                       $sformatf("cell sampled %0d cycles after that grant", cell_log[s][p][0].sample
                       - last_grant[p]))));
      end
    end
  end

  final begin
    $display("grant check: %0d late grants, shortest credit after a cell's sample %0d cycles", late_grants, least_lag);
    $display("grant check: six ports streaming from a group in %0d cycles, %0d starts beside five streaming", six_cycles,
             sixth_starts);
    $display("grant check: %0d due grants of a sixth port's second to fourth cells, %0d ahead of an older port that asked",
             due_grants, due_passes);
    for (int p = 0; p < 8; p++)
      $display("grant check: port %0d, worst gap between grants of one TLP with its link free %0d cycles", p,
               worst_gap[p]);
  end

endmodule

// the partitions' link_ready pins, which the top's pins do not show
bind ewc_top ewc_grant_check u_grant_check (
  .clk(core_clk),
  .rst_n(core_rst_n),
  .valid({xbar1_valid, xbar0_valid}),
  .sop({xbar1_sop, xbar0_sop}),
  .eop({xbar1_eop, xbar0_eop}),
  .port('{xbar0_port, xbar1_port}),
  .ready({xbar1_ready, xbar0_ready}),
  .credit('{xbar0_credit, xbar1_credit}),
  .link_ready({u_port7.link_ready, u_port6.link_ready, u_port5.link_ready, u_port4.link_ready, u_port3.link_ready,
               u_port2.link_ready, u_port1.link_ready, u_port0.link_ready})
);

// The read arbiter's own view of rule 5 and of the starts that admission holds back. A due grant passes a port
// when an older streaming port asked in the same cycle. A port waits for admission while it has a cell and link
// room, streams from neither group and its group admits no start.
module ewc_arb_check (
  input logic            clk,
  input logic            rst_n,
  input logic            group,
  input logic [7:0]      grant,
  input logic [7:0]      due_ok,
  input logic [7:0]      continue_ok,
  input logic [7:0]      settled,
  input logic [7:0]      streaming,
  input logic [7:0]      other_streaming,
  input logic [7:0]      ready,
  input logic [7:0]      has_cell,
  input logic [7:0][7:0] older,
  input logic [7:0][2:0] since,
  input logic [7:0][1:0] cells,
  input logic [3:0]      stream_count,
  input logic            admit
);

  import ewc_tb_pkg::*;

  int g;
  bit asked [8];
  int unsettled_run [8];
  int full_run [8];
  int due_total;
  int pass_total;
  int late_total;
  int unsettled_worst [8];
  int full_worst [8];

  initial begin
    arb_check_bound = 1;
    g = 0;
  end

  always @(posedge clk) begin
    g = int'(group);
    if (rst_n !== 1'b1) begin
      for (int p = 0; p < 8; p++) begin
        asked[p] = 0;
        unsettled_run[p] = 0;
        full_run[p] = 0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        bit due_port;
        due_port = streaming[p] && !settled[p] && stream_count == 4'd6 && cells[p] != 2'd3;

        // due grants and the older ports they pass
        if (grant[p] && due_ok[p]) begin
          due_total++;
          arb_due_grants[g]++;
          for (int q = 0; q < 8; q++)
            if (q != p && continue_ok[q] && older[q][p]) begin
              pass_total++;
              arb_due_passes[g]++;
              break;
            end
        end

        if (due_port && continue_ok[p] && since[p] >= 3'd4 && !grant[p]) begin
          late_total++;
          arb_due_late[g]++;
          fail($sformatf("group %0d port %0d: not settled with six streaming, %0d cycles since its last cell, %s", g,
                         p, since[p] + 1, "asks and is not granted"));
        end
        if (continue_ok[p] && since[p] <= 3'd4)
          asked[p] = 1;
        if (grant[p]) begin
          if (due_port && asked[p] && int'(since[p]) + 1 > arb_due_worst_gap[g])
            arb_due_worst_gap[g] = int'(since[p]) + 1;
          asked[p] = 0;
        end

        // starts held back by admission
        if (has_cell[p] && ready[p] && !streaming[p] && !other_streaming[p] && !admit) begin
          if (stream_count == 4'd5)
            unsettled_run[p]++;
          else
            full_run[p]++;
        end else begin
          unsettled_run[p] = 0;
          full_run[p] = 0;
        end
        if (unsettled_run[p] > arb_wait_unsettled[g][p])
          arb_wait_unsettled[g][p] = unsettled_run[p];
        if (full_run[p] > arb_wait_full[g][p])
          arb_wait_full[g][p] = full_run[p];
        if (unsettled_run[p] > unsettled_worst[p])
          unsettled_worst[p] = unsettled_run[p];
        if (full_run[p] > full_worst[p])
          full_worst[p] = full_run[p];
      end
    end
  end

  final begin
    $display("arbiter check, group %0d: %0d due grants, %0d passing an older port that asked, %0d due ports %s", g,
             due_total, pass_total, late_total, "passed over");
    for (int p = 0; p < 8; p++)
      if (unsettled_worst[p] > 0 || full_worst[p] > 0)
        $display("arbiter check, group %0d port %0d: longest start held back %0d cycles beside an unsettled %s",
                 g, p, unsettled_worst[p], $sformatf("port, %0d cycles with six streaming", full_worst[p]));
  end

endmodule

bind ewc_read_arb ewc_arb_check u_arb_check (
  .clk(clk),
  .rst_n(rst_n),
  .group(GROUP),
  .grant(grant),
  .due_ok(due_ok),
  .continue_ok(continue_ok),
  .settled(settled),
  .streaming(streaming),
  .other_streaming(other_streaming),
  .ready(ready),
  .has_cell(has_cell),
  .older(older),
  .since(since),
  .cells(cells),
  .stream_count(stream_count),
  .admit(admit)
);
