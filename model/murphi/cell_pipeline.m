const
  PORTS : 3;
  -- five places of a group for eight ports, scaled to two for three
  LIMIT : 2;
  LONG : 2;
  CELLS : 7;
  LINK : 1;
  TAGS : 2;
  DRAINS : 8;
  NONE : 2;
  -- stream 1 sends one-cell TLPs to this port (PORTS for none)
  STREAM_1 : 2;
  -- this port's flow on stream 0 has one credit more than a TLP takes, so
  -- that its next TLP can be queued by the last grant (PORTS for none)
  BACK_TO_BACK : 2;
  SECOND_BACK_TO_BACK : PORTS;
  -- stream 0 may also send one-cell TLPs to this port (PORTS for none)
  SHORT_PORT : 2;
  -- cells of port 3's TLPs on stream 0
  FOURTH_CELLS : 1;
  -- cycles from a grant to the next of the same TLP
  GAP : 4;
  -- a start passed over for WAIT cycles is overdue, and a group lets an
  -- overdue start pass once in PASS cycles, eight and eight in the RTL
  WAIT : 1;
  PASS : 3;
  -- 0 leaves overdue starts out
  OVERDUE : 1;
  -- cycles of full link that park a port, 63 in the RTL
  PARK : 2;

  -- rules of the lend, 1 as in the RTL, 0 as a fault
  -- a place is lent only beside ports that are not starting
  LEND_ALONE : 1;
  -- a place is lent only to a port with no cell in the other group
  LEND_ONE_GROUP : 1;

  -- 0 leaves the settled flags false, which only lending and the covers read
  SETTLED : 1;
  -- 0 serves due cells in the age order alone
  DUE_FIRST : 1;

  -- checks, each run alone to keep a run within five minutes
  CHECK_GAP : 1;
  CHECK_DRAIN : 1;
  CHECK_COUNT : 1;
  CHECK_LENT_ALONE : 1;

  -- faults, 0 here
  -- head update of a first reading of the specification
  NAIVE_HEAD : 0;
  -- a granted port keeps its place in the age order
  KEEP_PLACE : 0;
  -- starts in the age order with next cells
  START_IN_ORDER : 0;
  -- a start beside LIMIT places of which two are starting
  ADMIT_STARTING : 0;
  -- the count of places follows the streaming ports and drops kept places
  DROP_KEPT_COUNT : 0;
  -- an overdue start passes starting ports too
  PASS_STARTING : 0;
  -- a lent place is kept for the port's next TLP
  KEEP_LENT : 0;
  -- a place is lent while another one is
  LEND_TWICE : 0;

type
  group_t : 0..1;
  port_t : 0..PORTS-1;
  cell_t : scalarset(CELLS);
  position_t : 0..CELLS-1;
  fill_t : 0..CELLS;
  credit_t : 0..LONG+1;
  tag_t : 0..TAGS-1;
  action_t : 0..PORTS+2;
  drain_t : 0..DRAINS-1;
  owner_t : 0..NONE;
  link_position_t : 0..LINK-1;
  link_fill_t : 0..LINK;

  word : record
    sop : boolean;
    eop : boolean;
    port : port_t;
    tag : tag_t;
  end;

  descriptor : record
    sop : boolean;
    eop : boolean;
    tag : tag_t;
  end;

  cell_data : record
    port : port_t;
    tag : tag_t;
  end;

  read : record
    valid : boolean;
    cell : cell_t;
    port : port_t;
    d : descriptor;
  end;

  beat : record
    group : group_t;
    sop : boolean;
    eop : boolean;
    tag : tag_t;
  end;

var
  -- crossbar streams
  credit : array [group_t] of array [port_t] of credit_t;
  xbar_port : array [group_t] of port_t;
  xbar_left : array [group_t] of 0..LONG-1;
  xbar_tag : array [group_t] of array [port_t] of tag_t;

  -- ingress input register
  ingress_valid : array [group_t] of boolean;
  ingress : array [group_t] of word;

  -- free lists, popped one cell ahead
  free_fill : array [group_t] of fill_t;
  free_list : array [group_t] of array [position_t] of cell_t;
  ahead_valid : array [group_t] of boolean;
  ahead : array [group_t] of cell_t;

  buffer : array [group_t] of array [cell_t] of cell_data;

  -- queues: next-cell and descriptor tables, head and tail per port
  next_cell : array [group_t] of array [cell_t] of cell_t;
  descriptors : array [group_t] of array [cell_t] of descriptor;
  queue_head : array [group_t] of array [port_t] of cell_t;
  queue_tail : array [group_t] of array [port_t] of cell_t;
  queue_fill : array [group_t] of array [port_t] of fill_t;

  -- read arbiters, place 0 the oldest
  reading : array [group_t] of read;
  streaming : array [port_t] of owner_t;
  kept : array [port_t] of owner_t;
  ended : array [port_t] of boolean;
  settled : array [port_t] of boolean;
  starting : array [port_t] of boolean;
  lent : array [port_t] of boolean;
  full_cycles : array [port_t] of 0..PARK;
  count : array [group_t] of 0..PORTS;
  turn : array [port_t] of group_t;
  place : array [group_t] of array [port_t] of port_t;

  -- cycles since the last grant of a starting port, up to GAP
  since : array [port_t] of 1..GAP;

  -- overdue starts
  waited : array [group_t] of array [port_t] of 0..WAIT;
  pass_gap : array [group_t] of 0..PASS-1;

  -- cycles since the last grant of a port with a place, less those lost to
  -- due grants and to one pass of an overdue start, and 0 once the link has
  -- been full
  quiet : array [port_t] of 0..GAP;
  passed : array [port_t] of boolean;

  -- links and ports
  link_fill : array [port_t] of link_fill_t;
  link : array [port_t] of array [link_position_t] of beat;
  rx_tlp : array [port_t] of owner_t;

-- each flow holds credits for exactly one TLP, so group g has the sum of
-- tlp_cells(g, p) cells, and a length of zero means the stream never sends to p
function tlp_cells(g : group_t; p : port_t) : credit_t;
begin
  if g = 0 then
    if p < 3 then
      return LONG;
    end;
    return FOURTH_CELLS;
  end;
  if p = STREAM_1 then
    return 1;
  end;
  return 0;
end;

function flow_credits(g : group_t; p : port_t) : credit_t;
begin
  if g = 0 & (p = BACK_TO_BACK | p = SECOND_BACK_TO_BACK) then
    return tlp_cells(g, p) + 1;
  end;
  return tlp_cells(g, p);
end;

function group_cells(g : group_t) : 0..CELLS;
var
  n : 0..CELLS;
begin
  n := 0;
  for p : port_t do
    n := n + flow_credits(g, p);
  end;
  return n;
end;

function other(g : group_t) : group_t;
begin
  return 1 - g;
end;

function bit(value : drain_t; p : port_t) : boolean;
var
  v : drain_t;
begin
  v := value;
  for i : port_t do
    if i < p then
      v := v / 2;
    end;
  end;
  return v % 2 = 1;
end;

function action_ok(g : group_t; a : action_t) : boolean;
var
  p : port_t;
  length : credit_t;
begin
  if a = 0 then
    return true;
  elsif a = 1 then
    return xbar_left[g] > 0 & credit[g][xbar_port[g]] > 0;
  end;
  if a = PORTS + 2 then
    return g = 0 & SHORT_PORT != PORTS & xbar_left[g] = 0 & credit[g][SHORT_PORT] > 0;
  end;
  p := a - 2;
  length := tlp_cells(g, p);
  if xbar_left[g] > 0 then
    return false;
  elsif length = 0 then
    return false;
  end;
  return credit[g][p] >= length;
end;

function drain_ok(d : drain_t) : boolean;
begin
  for p : port_t do
    if bit(d, p) & link_fill[p] = 0 then
      return false;
    end;
  end;
  return true;
end;

function single_owners(g : group_t) : boolean;
var
  count : array [cell_t] of 0..CELLS+2;
  owned : 0..CELLS * (CELLS + 2);
  x : cell_t;
begin
  for c : cell_t do
    count[c] := 0;
  end;
  for i : position_t do
    if i < free_fill[g] then
      count[free_list[g][i]] := count[free_list[g][i]] + 1;
    end;
  end;
  if ahead_valid[g] then
    count[ahead[g]] := count[ahead[g]] + 1;
  end;
  for p : port_t do
    if queue_fill[g][p] > 0 then
      if isundefined(queue_head[g][p]) then
        return false;
      end;
      x := queue_head[g][p];
      for i : position_t do
        if i < queue_fill[g][p] then
          count[x] := count[x] + 1;
          if i + 1 < queue_fill[g][p] then
            if isundefined(next_cell[g][x]) then
              return false;
            end;
            x := next_cell[g][x];
          end;
        end;
      end;
    end;
  end;
  if reading[g].valid then
    count[reading[g].cell] := count[reading[g].cell] + 1;
  end;
  owned := 0;
  for c : cell_t do
    if count[c] > 1 then
      return false;
    end;
    owned := owned + count[c];
  end;
  return owned = group_cells(g);
end;

function queue_well_formed(g : group_t; p : port_t) : boolean;
var
  x : cell_t;
begin
  if queue_fill[g][p] = 0 then
    return isundefined(queue_head[g][p]) & isundefined(queue_tail[g][p]);
  end;
  if isundefined(queue_head[g][p]) then
    return false;
  end;
  x := queue_head[g][p];
  for i : position_t do
    if i < queue_fill[g][p] then
      if isundefined(descriptors[g][x].tag) | isundefined(buffer[g][x].port) then
        return false;
      end;
      if buffer[g][x].port != p then
        return false;
      end;
      if i + 1 < queue_fill[g][p] then
        if isundefined(next_cell[g][x]) then
          return false;
        end;
        x := next_cell[g][x];
      end;
    end;
  end;
  return x = queue_tail[g][p];
end;

-- the queue holds the last cell of its head TLP, so the whole TLP is there.
-- Every TLP of the model has at most two cells, so each whole one is short
function whole_tlp(g : group_t; p : port_t) : boolean;
var
  x : cell_t;
begin
  if queue_fill[g][p] = 0 then
    return false;
  end;
  x := queue_head[g][p];
  for i : position_t do
    if i < queue_fill[g][p] then
      if descriptors[g][x].eop then
        return true;
      end;
      if i + 1 < queue_fill[g][p] then
        x := next_cell[g][x];
      end;
    end;
  end;
  return false;
end;

function cells_of_flow(g : group_t; p : port_t) : 0..CELLS+2;
var
  n : 0..CELLS+2;
begin
  n := queue_fill[g][p];
  if ingress_valid[g] then
    if ingress[g].port = p then
      n := n + 1;
    end;
  end;
  if reading[g].valid then
    if reading[g].port = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function down(t : tag_t) : tag_t;
begin
  return (t + TAGS - 1) % TAGS;
end;

procedure step_tags(g : group_t; p : port_t);
begin
  xbar_tag[g][p] := down(xbar_tag[g][p]);
  if ingress_valid[g] then
    if ingress[g].port = p then
      ingress[g].tag := down(ingress[g].tag);
    end;
  end;
  for c : cell_t do
    if !isundefined(buffer[g][c].port) then
      if buffer[g][c].port = p then
        buffer[g][c].tag := down(buffer[g][c].tag);
        if !isundefined(descriptors[g][c].tag) then
          descriptors[g][c].tag := down(descriptors[g][c].tag);
        end;
      end;
    end;
  end;
  if reading[g].valid then
    if reading[g].port = p then
      reading[g].d.tag := down(reading[g].d.tag);
    end;
  end;
  for i : link_position_t do
    if i < link_fill[p] then
      if link[p][i].group = g then
        link[p][i].tag := down(link[p][i].tag);
      end;
    end;
  end;
end;

function holds(g : group_t; p : port_t) : boolean;
begin
  return streaming[p] = g | kept[p] = g;
end;

function places(g : group_t) : 0..PORTS;
var
  n : 0..PORTS;
begin
  n := 0;
  for p : port_t do
    if holds(g, p) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a port is starting only while it streams, so only in its own group
function starters(g : group_t) : 0..PORTS;
var
  n : 0..PORTS;
begin
  n := 0;
  for p : port_t do
    if streaming[p] = g & starting[p] then
      n := n + 1;
    end;
  end;
  return n;
end;

function lent_places(g : group_t) : 0..PORTS;
var
  n : 0..PORTS;
begin
  n := 0;
  for p : port_t do
    if holds(g, p) & lent[p] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- admission reads the count register, as the RTL does, and the starting
-- flags of the ports with a place
function admits(g : group_t) : boolean;
begin
  if count[g] < LIMIT then
    return true;
  elsif count[g] > LIMIT then
    return false;
  end;
  return starters(g) <= 1 | ADMIT_STARTING = 1;
end;

function lends(g : group_t) : boolean;
var
  parked : boolean;
begin
  if count[g] != LIMIT + 1 then
    return false;
  end;
  parked := false;
  for p : port_t do
    if holds(g, p) then
      if !settled[p] then
        return false;
      end;
      if lent[p] & LEND_TWICE = 0 then
        return false;
      end;
      if starting[p] & LEND_ALONE = 1 then
        return false;
      end;
      if full_cycles[p] = PARK then
        parked := true;
      end;
    end;
  end;
  return parked;
end;

-- with no flow that can queue a TLP by the last grant of the one before, no
-- place is ever kept
function keeps_possible() : boolean;
begin
  return BACK_TO_BACK != PORTS | SHORT_PORT != PORTS;
end;

-- a place beyond the limit needs a port with a place that is not starting,
-- which only a kept place gives when the limit is two or more
function beyond_possible() : boolean;
begin
  return LIMIT < 2 | BACK_TO_BACK != PORTS;
end;

-- due cells need no count of cycles where no group goes beyond the limit
function timed() : boolean;
begin
  return beyond_possible() & DUE_FIRST = 1;
end;

-- an overdue start passes a port with a place that is not starting, so a
-- kept one, and only where two ports can hold places beside a start
function passes_possible() : boolean;
begin
  return LIMIT >= 2 & keeps_possible();
end;

-- stream 1 sends to one port only, so group 1 never chooses between ports.
-- It keeps no age order and no count for overdue starts, and only that port
-- keeps a turn, since the turn decides nothing for a port that one group
-- never holds a cell for
function ordered(g : group_t) : boolean;
begin
  return g = 0;
end;

function overdue_counted(g : group_t) : boolean;
begin
  return g = 0 & OVERDUE = 1;
end;

function turns(p : port_t) : boolean;
begin
  return p = STREAM_1;
end;

-- a lent place needs LIMIT + 2 ports with TLPs of two cells
function lends_possible() : boolean;
var
  long_ports : 0..PORTS;
begin
  long_ports := 3;
  if PORTS = 4 & FOURTH_CELLS > 1 then
    long_ports := 4;
  end;
  return beyond_possible() & long_ports >= LIMIT + 2;
end;

function kept_in(g : group_t) : boolean;
begin
  for p : port_t do
    if kept[p] = g & !ended[p] then
      return true;
    end;
  end;
  return false;
end;

function oldest(g : group_t; request : array [port_t] of boolean) : 0..PORTS;
begin
  for k : port_t do
    for p : port_t do
      if request[p] & place[g][p] = k then
        return p;
      end;
    end;
  end;
  return PORTS;
end;

startstate "free lists refilled"
var
  i : fill_t;
begin
  for g : group_t do
    count[g] := 0;
    pass_gap[g] := 0;
    for p : port_t do
      credit[g][p] := flow_credits(g, p);
      xbar_tag[g][p] := 0;
      queue_fill[g][p] := 0;
      undefine queue_head[g][p];
      undefine queue_tail[g][p];
      waited[g][p] := 0;
    end;
    undefine xbar_port[g];
    xbar_left[g] := 0;
    ingress_valid[g] := false;
    undefine ingress[g];
    undefine free_list[g];
    undefine ahead[g];
    ahead_valid[g] := false;
    i := 0;
    for c : cell_t do
      if !ahead_valid[g] & group_cells(g) > 0 then
        ahead[g] := c;
        ahead_valid[g] := true;
      elsif i + 1 < group_cells(g) then
        free_list[g][i] := c;
        i := i + 1;
      end;
    end;
    free_fill[g] := i;
    undefine buffer[g];
    undefine next_cell[g];
    undefine descriptors[g];
    undefine reading[g];
    reading[g].valid := false;
    for p : port_t do
      place[g][p] := p;
    end;
  end;
  for p : port_t do
    streaming[p] := NONE;
    kept[p] := NONE;
    ended[p] := false;
    settled[p] := false;
    starting[p] := false;
    lent[p] := false;
    full_cycles[p] := 0;
    undefine since[p];
    undefine quiet[p];
    undefine passed[p];
    turn[p] := p % 2;
    link_fill[p] := 0;
    undefine link[p];
    rx_tlp[p] := NONE;
  end;
end;

-- one rule is one core cycle of both groups, and every register takes its
-- next value from the state before the cycle
ruleset a0 : action_t; a1 : action_t; drains : drain_t do
rule "core cycle"
  action_ok(1, a1) & action_ok(0, a0) & drain_ok(drains)
==>
var
  room : array [port_t] of 0..LINK;
  full : array [port_t] of boolean;
  stay : array [port_t] of boolean;
  give_up : array [port_t] of boolean;
  placed : array [group_t] of array [port_t] of boolean;
  opened : array [group_t] of 0..1;
  closed : array [group_t] of 0..1;
  has_cell : array [group_t] of array [port_t] of boolean;
  admitted : array [group_t] of boolean;
  lending : array [group_t] of boolean;
  start_here : array [group_t] of array [port_t] of boolean;
  freed_valid : array [group_t] of boolean;
  freed : array [group_t] of read;
  granted_valid : array [group_t] of boolean;
  granted : array [group_t] of port_t;
  new_reading : array [group_t] of read;
  continue_request : array [port_t] of boolean;
  start_request : array [port_t] of boolean;
  due : array [port_t] of boolean;
  due_first : array [port_t] of boolean;
  overdue : array [port_t] of boolean;
  just_granted : array [port_t] of boolean;
  to_back : array [port_t] of boolean;
  any_due : boolean;
  any_due_first : boolean;
  any_overdue : boolean;
  starting_asks : boolean;
  passing : boolean;
  passed_over : boolean;
  due_grant : boolean;
  due_passed : array [port_t] of boolean;
  pass_passed : array [port_t] of boolean;
  drained : array [group_t] of array [port_t] of boolean;
  pick : 0..PORTS;
  bound : 0..GAP;
  rank : 0..PORTS;
  new_place : array [port_t] of port_t;
  w : cell_t;
  in_desc : descriptor;
  in_port : port_t;
  enqueue : boolean;
  p : port_t;
  x : cell_t;
  a : action_t;
  left : credit_t;
  b : beat;
begin
  -- link room, counting cells granted and not yet on the link
  for q : port_t do
    room[q] := LINK - link_fill[q];
    for g : group_t do
      if reading[g].valid then
        if reading[g].port = q then
          room[q] := room[q] - 1;
        end;
      end;
    end;
    full[q] := link_fill[q] = LINK & !bit(drains, q);
    just_granted[q] := false;
    due_passed[q] := false;
    pass_passed[q] := false;
    for g : group_t do
      drained[g][q] := false;
    end;
  end;

  -- read stage: check the data, then free at once
  for g : group_t do
    freed_valid[g] := reading[g].valid;
    undefine freed[g];
    if reading[g].valid then
      freed[g] := reading[g];
      alias c : reading[g].cell do
        assert !isundefined(buffer[g][c].port) "read of a cell that holds no data";
        assert buffer[g][c].port = reading[g].port & buffer[g][c].tag = reading[g].d.tag
          "data read differs from the data written";
      end;
    end;
  end;

  -- ports take beats off their links
  for q : port_t do
    if bit(drains, q) then
      b := link[q][0];
      assert b.tag = 0 "cell lost, repeated or out of order on its stream";
      drained[b.group][q] := true;
      if rx_tlp[q] = NONE then
        assert b.sop "TLP starts without its first cell";
      else
        assert !b.sop & b.group = rx_tlp[q] "two TLPs interleaved on one port";
      end;
      if b.eop then
        rx_tlp[q] := NONE;
      else
        rx_tlp[q] := b.group;
      end;
      for i : link_position_t do
        if i + 1 < LINK then
          link[q][i] := link[q][i + 1];
        end;
      end;
      undefine link[q][LINK - 1];
      link_fill[q] := link_fill[q] - 1;
    end;
  end;

  -- cells queued or being enqueued, and admission
  for g : group_t do
    for q : port_t do
      has_cell[g][q] := queue_fill[g][q] > 0;
      if ingress_valid[g] then
        if ingress[g].port = q then
          has_cell[g][q] := true;
        end;
      end;
    end;
    admitted[g] := admits(g);
    lending[g] := lends(g);
  end;

  -- a port whose last cell was granted in the cycle before keeps its place
  -- or gives it up
  for q : port_t do
    stay[q] := false;
    give_up[q] := false;
    if ended[q] then
      alias g : kept[q] do
        stay[q] := (!lent[q] | KEEP_LENT = 1) & has_cell[g][q]
          & (turn[q] = g | !(has_cell[other(g)][q] & admitted[other(g)]));
        give_up[q] := !stay[q];

        -- a cover of a path that the run's traffic cannot take is met
        -- at once, and every other one fails the run unless reached
        cover "place kept" !keeps_possible() | stay[q];
        cover "place kept by a port not settled"
          !keeps_possible() | SETTLED = 0 | stay[q] & !settled[q];
        cover "place kept beyond the limit"
          !keeps_possible() | !beyond_possible() | stay[q] & places(g) = LIMIT + 1;
        cover "settled port gives up its place" SETTLED = 0 | give_up[q] & settled[q];
        cover "port not settled gives up its place" SETTLED = 0 | give_up[q] & !settled[q];
        cover "place given up for the other group"
          STREAM_1 = PORTS | STREAM_1 != BACK_TO_BACK | give_up[q] & has_cell[g][q] & !lent[q];
        cover "lent place given up" !lends_possible() | give_up[q] & lent[q];
      end;
    end;
    for g : group_t do
      placed[g][q] := streaming[q] = g | (kept[q] = g & !give_up[q]);
    end;
  end;

  -- starts, each group on its own as in the RTL. The other group counts as
  -- able to take the TLP only when it admits a start, not when it lends, so
  -- a group lends only to a port with no cell in the other group
  for g : group_t do
    for q : port_t do
      start_here[g][q] := !placed[0][q] & !placed[1][q] & has_cell[g][q]
        & (admitted[g] | lending[g] & whole_tlp(g, q)
             & (LEND_ONE_GROUP = 0 | !has_cell[other(g)][q]))
        & (turn[q] = g | !(has_cell[other(g)][q] & admitted[other(g)]));
    end;
  end;

  for g : group_t do
    -- cell write at the address popped ahead, descriptor ready to enqueue
    enqueue := ingress_valid[g];
    undefine w;
    undefine in_desc;
    undefine in_port;
    if ingress_valid[g] then
      assert ahead_valid[g] "write stalled for a free cell";
      w := ahead[g];
      assert isundefined(buffer[g][w].port) "write into a cell that is in use";
      buffer[g][w].port := ingress[g].port;
      buffer[g][w].tag := ingress[g].tag;
      in_desc.sop := ingress[g].sop;
      in_desc.eop := ingress[g].eop;
      in_desc.tag := ingress[g].tag;
      in_port := ingress[g].port;
      ahead_valid[g] := false;
      undefine ahead[g];
    end;

    -- requests
    any_due := false;
    any_due_first := false;
    any_overdue := false;
    starting_asks := false;
    passed_over := false;
    for q : port_t do
      continue_request[q] := placed[g][q] & has_cell[g][q] & room[q] > 0;
      start_request[q] := start_here[g][q] & room[q] > 0;
      due[q] := continue_request[q] & starting[q] & count[g] >= LIMIT + 1;
      due_first[q] := false;
      if due[q] & timed() then
        due_first[q] := since[q] >= GAP;
      end;
      overdue[q] := start_request[q] & waited[g][q] = WAIT;
      any_due := any_due | due[q];
      any_due_first := any_due_first | due_first[q];
      any_overdue := any_overdue | overdue[q];
      starting_asks := starting_asks | (continue_request[q] & starting[q]);
    end;
    passing := pass_gap[g] = PASS - 1 & any_overdue
      & (!starting_asks | PASS_STARTING = 1);

    -- due cells, the one whose last grant is older first, then an overdue
    -- start, then next cells, then starts, each oldest first
    if any_due_first then
      pick := oldest(g, due_first);
    elsif any_due then
      pick := oldest(g, due);
    elsif passing then
      pick := oldest(g, overdue);
      for q : port_t do
        passed_over := passed_over | continue_request[q];
      end;
    elsif START_IN_ORDER = 1 then
      for q : port_t do
        start_request[q] := start_request[q] | continue_request[q];
      end;
      pick := oldest(g, start_request);
    else
      pick := oldest(g, continue_request);
      if pick = PORTS then
        pick := oldest(g, start_request);
      end;
    end;

    cover "overdue start passes a port" !passes_possible() | OVERDUE = 0 | passed_over;

    -- overdue starts
    if overdue_counted(g) then
      for q : port_t do
        if !start_here[g][q] | room[q] = 0 | pick = q then
          waited[g][q] := 0;
        elsif waited[g][q] < WAIT then
          waited[g][q] := waited[g][q] + 1;
        end;
      end;
      if passing & !any_due then
        pass_gap[g] := 0;
      elsif pass_gap[g] < PASS - 1 then
        pass_gap[g] := pass_gap[g] + 1;
      end;
    end;

    -- cell gap
    due_grant := false;
    if pick != PORTS then
      due_grant := due[pick];
      cover "due grant beside a kept place"
        !keeps_possible() | !beyond_possible() | due_grant & kept_in(g);
      cover "due grant beside a second starting port"
        !beyond_possible() | due_grant & starters(g) = 2;
    end;
    for q : port_t do
      if continue_request[q] & pick != q & CHECK_GAP = 1 then
        if !isundefined(quiet[q]) then
          if due_grant & !starting[q] then
            due_passed[q] := true;
          elsif passed_over & !starting[q] & !passed[q] then
            pass_passed[q] := true;
          else
            bound := GAP;
            if starting[q] & places(g) >= LIMIT + 1 & starters(g) = 1 then
              bound := GAP - 1;
            end;
            assert quiet[q] = 0 | quiet[q] < bound "cell gap beyond its bound";
          end;
        end;
      end;
    end;

    -- age order, granted and full ports to the back
    for q : port_t do
      to_back[q] := (pick = q & KEEP_PLACE = 0) | (holds(g, q) & full[q]);
      just_granted[q] := just_granted[q] | (pick = q);
    end;
    rank := 0;
    for k : port_t do
      for q : port_t do
        if place[g][q] = k & !to_back[q] then
          new_place[q] := rank;
          rank := rank + 1;
        end;
      end;
    end;
    for k : port_t do
      for q : port_t do
        if place[g][q] = k & to_back[q] then
          new_place[q] := rank;
          rank := rank + 1;
        end;
      end;
    end;
    if ordered(g) then
      place[g] := new_place;
    end;

    -- grant, dequeue and enqueue
    granted_valid[g] := pick != PORTS;
    undefine granted[g];
    undefine new_reading[g];
    new_reading[g].valid := false;
    if pick != PORTS then
      granted[g] := pick;
      new_reading[g].valid := true;
      new_reading[g].port := pick;
      if queue_fill[g][pick] > 0 then
        x := queue_head[g][pick];
        new_reading[g].cell := x;
        new_reading[g].d := descriptors[g][x];
        undefine descriptors[g][x];
        if queue_fill[g][pick] = 1 then
          undefine queue_head[g][pick];
          undefine queue_tail[g][pick];
        else
          queue_head[g][pick] := next_cell[g][x];
        end;
        undefine next_cell[g][x];
        queue_fill[g][pick] := queue_fill[g][pick] - 1;
        if NAIVE_HEAD = 1 & enqueue & in_port = pick & queue_fill[g][pick] = 0 then
          -- head loaded from the next-cell entry that this same cycle writes
          descriptors[g][w] := in_desc;
          queue_tail[g][pick] := w;
          queue_fill[g][pick] := 1;
          enqueue := false;
        end;
      else
        -- empty queue: the cell being written is granted in its write cycle
        assert enqueue & in_port = pick "grant with no cell";
        new_reading[g].cell := w;
        new_reading[g].d := in_desc;
        enqueue := false;
      end;
    end;
    if pick != PORTS then
      alias d : new_reading[g].d do
        cover "kept port starts a TLP of two cells"
          BACK_TO_BACK = PORTS | placed[g][pick] & streaming[pick] != g & !d.eop;
        cover "kept place held through a one-cell TLP"
          SHORT_PORT = PORTS | placed[g][pick] & streaming[pick] != g & d.eop;
        cover "place lent"
          !lends_possible() | !placed[g][pick] & !admitted[g] & !d.eop;
      end;
    end;
    if enqueue then
      descriptors[g][w] := in_desc;
      if queue_fill[g][in_port] = 0 then
        queue_head[g][in_port] := w;
      else
        next_cell[g][queue_tail[g][in_port]] := w;
      end;
      queue_tail[g][in_port] := w;
      queue_fill[g][in_port] := queue_fill[g][in_port] + 1;
    end;

    -- refill the cell popped ahead
    if !ahead_valid[g] & free_fill[g] > 0 then
      ahead[g] := free_list[g][0];
      ahead_valid[g] := true;
      for i : position_t do
        if i + 1 < free_fill[g] then
          free_list[g][i] := free_list[g][i + 1];
        end;
      end;
      free_fill[g] := free_fill[g] - 1;
      undefine free_list[g][free_fill[g]];
    end;
  end;

  -- both groups can choose a port's first cell in one cycle, and its link
  -- takes one cell a cycle
  if granted_valid[0] & granted_valid[1] then
    assert granted[0] != granted[1] "port granted by both groups in one cycle";
  end;

  -- freed cells go to the free list, their data to the link, a credit back
  for g : group_t do
    if freed_valid[g] then
      alias r : freed[g] do
        free_list[g][free_fill[g]] := r.cell;
        free_fill[g] := free_fill[g] + 1;
        undefine buffer[g][r.cell];
        credit[g][r.port] := credit[g][r.port] + 1;
        link[r.port][link_fill[r.port]].group := g;
        link[r.port][link_fill[r.port]].sop := r.d.sop;
        link[r.port][link_fill[r.port]].eop := r.d.eop;
        link[r.port][link_fill[r.port]].tag := r.d.tag;
        link_fill[r.port] := link_fill[r.port] + 1;
      end;
    end;
    reading[g] := new_reading[g];
  end;

  -- arbiter state per port
  for q : port_t do
    if (streaming[q] != NONE | kept[q] != NONE) & full[q] then
      if SETTLED = 1 then
        settled[q] := true;
      end;
      if full_cycles[q] < PARK & lends_possible() then
        full_cycles[q] := full_cycles[q] + 1;
      end;
    else
      full_cycles[q] := 0;
    end;
    if starting[q] & timed() then
      if just_granted[q] then
        since[q] := 1;
      elsif since[q] < GAP then
        since[q] := since[q] + 1;
      end;
    end;
    if !isundefined(quiet[q]) then
      if full[q] then
        quiet[q] := 0;
      elsif just_granted[q] then
        quiet[q] := 1;
      elsif quiet[q] != 0 & quiet[q] < GAP & !due_passed[q] & !pass_passed[q] then
        quiet[q] := quiet[q] + 1;
      end;
      if just_granted[q] then
        passed[q] := false;
      elsif pass_passed[q] then
        passed[q] := true;
      end;
    end;
  end;

  -- places given up, at most one a group a cycle
  for g : group_t do
    opened[g] := 0;
    closed[g] := 0;
  end;
  for q : port_t do
    if give_up[q] then
      if DROP_KEPT_COUNT = 0 then
        closed[kept[q]] := 1;
      end;
      kept[q] := NONE;
      settled[q] := false;
      lent[q] := false;
      full_cycles[q] := 0;
      undefine quiet[q];
      undefine passed[q];
    end;
    ended[q] := false;
  end;

  -- a start that is not its TLP's last cell takes a place, and a port that
  -- held one keeps it through its TLP. A port is starting from the grant
  -- that takes a place until its TLP's last cell, which in the model is
  -- also its second
  for g : group_t do
    if granted_valid[g] then
      p := granted[g];
      if reading[g].d.sop then
        if turns(p) then
          turn[p] := other(g);
        end;
        if !placed[g][p] then
          settled[p] := false;
          lent[p] := !admitted[g] & !reading[g].d.eop;
        end;
        starting[p] := !placed[g][p] & !reading[g].d.eop;
        if starting[p] & timed() then
          since[p] := 1;
        end;
        if CHECK_GAP = 1 & !placed[g][p] & !reading[g].d.eop then
          quiet[p] := 1;
          passed[p] := false;
        end;
      end;
      if reading[g].d.eop then
        starting[p] := false;
        undefine since[p];
        if placed[g][p] then
          kept[p] := g;
          ended[p] := true;
          if DROP_KEPT_COUNT = 1 & streaming[p] = g then
            closed[g] := 1;
          end;
        end;
        streaming[p] := NONE;
      else
        if !placed[g][p] | (DROP_KEPT_COUNT = 1 & streaming[p] != g) then
          opened[g] := 1;
        end;
        streaming[p] := g;
        kept[p] := NONE;
      end;
    end;
    count[g] := count[g] + opened[g] - closed[g];
  end;

  -- crossbar words into the input registers
  for g : group_t do
    if g = 0 then
      a := a0;
    else
      a := a1;
    end;
    if a = 0 then
      ingress_valid[g] := false;
      undefine ingress[g];
    else
      if a = PORTS + 2 then
        xbar_port[g] := SHORT_PORT;
        left := 1;
        ingress[g].sop := true;
      elsif a >= 2 then
        xbar_port[g] := a - 2;
        left := tlp_cells(g, a - 2);
        ingress[g].sop := true;
      else
        left := xbar_left[g];
        ingress[g].sop := false;
      end;
      p := xbar_port[g];
      assert credit[g][p] > 0 "cell sent without a credit";
      ingress_valid[g] := true;
      ingress[g].eop := left = 1;
      ingress[g].port := p;
      ingress[g].tag := xbar_tag[g][p];
      xbar_tag[g][p] := (xbar_tag[g][p] + 1) % TAGS;
      credit[g][p] := credit[g][p] - 1;
      xbar_left[g] := left - 1;
      if xbar_left[g] = 0 then
        undefine xbar_port[g];
      end;
    end;
  end;

  -- tags count from the port's next cell, so a drained flow steps all of its tags down
  for g : group_t do
    for q : port_t do
      if drained[g][q] then
        step_tags(g, q);
      end;
    end;
  end;
end;
end;

invariant "every cell has exactly one owner"
  forall g : group_t do
    single_owners(g)
  end;

invariant "queues well formed"
  forall g : group_t do
    forall p : port_t do
      queue_well_formed(g, p)
    end
  end;

invariant "credits conserved"
  forall g : group_t do
    forall p : port_t do
      credit[g][p] + cells_of_flow(g, p) = flow_credits(g, p)
    end
  end;

invariant "places within the limit"
  forall g : group_t do
    places(g) <= LIMIT + 1 + lent_places(g) & lent_places(g) <= 1
  end;

invariant "two starting ports beside the limit"
  forall g : group_t do
    places(g) >= LIMIT + 1 -> starters(g) <= 2 + lent_places(g)
  end;

invariant "a lent place beyond the limit beside no other starting port"
  CHECK_LENT_ALONE = 0 |
  forall g : group_t do
    places(g) > LIMIT + 1 -> starters(g) <= 1
  end;

invariant "a lent place ends with its TLP"
  forall p : port_t do
    lent[p] -> (streaming[p] != NONE | ended[p])
  end;

invariant "a port holds one place"
  forall p : port_t do
    !(streaming[p] != NONE & kept[p] != NONE) & (ended[p] -> kept[p] != NONE)
  end;

invariant "count of places matches the ports that hold them"
  CHECK_COUNT = 0 |
  forall g : group_t do
    count[g] = places(g)
  end;

invariant "age order holds every port once"
  forall g : group_t do
    forall p : port_t do
      forall q : port_t do
        place[g][p] = place[g][q] -> p = q
      end
    end
  end;

liveness "pipeline can drain"
  CHECK_DRAIN = 0 |
  forall g : group_t do
    !ingress_valid[g] & !reading[g].valid & xbar_left[g] = 0
    & forall p : port_t do queue_fill[g][p] = 0 end
  end
  & forall p : port_t do link_fill[p] = 0 end;
