const
  SLOTS : 2;
  -- numbers run 1 to MODULUS as 1 to 1023 do in the port, and like 1023
  -- against 16 slots, MODULUS is not a multiple of SLOTS
  MODULUS : 5;
  PAYLOADS : 7;
  TIMER : 2;
  LOSSY_ACKNAK : 1;
  RESETS : 1;
  CHANNEL : 2;

  -- faults of earlier versions of the specification, all 0 here
  SLOT_BY_SEQ : 0;
  NAK_ACKD_DROPPED : 0;
  STALE_AFTER_RESET : 0;

type
  seq_t : 1..MODULUS;
  slot_t : 0..SLOTS-1;
  id_t : 0..PAYLOADS;
  payload_t : 0..PAYLOADS-1;
  timer_t : 0..TIMER;
  fifo_t : 0..CHANNEL-1;
  fill_t : 0..CHANNEL;

  slot_entry : record
    valid : boolean;
    seq : seq_t;
    id : payload_t;
  end;

  flit : record
    bad : boolean;
    seq : seq_t;
    id : payload_t;
  end;

  message : record
    nak : boolean;
    seq : seq_t;
  end;

var
  -- transmit side
  tx_reset : boolean;
  next : seq_t;
  ackd : seq_t;
  next_id : id_t;
  write_slot : slot_t;
  free_slot : slot_t;
  buffer : array [slot_t] of slot_entry;
  replaying : boolean;
  replay_req : boolean;
  replay_seq : seq_t;
  replay_slot : slot_t;
  timer : timer_t;
  resets : 0..RESETS;

  -- message waiting to cross into the transmit clock
  waiting_valid : boolean;
  waiting : message;

  -- lanes and the return path, both in order
  lanes : array [fifo_t] of flit;
  lane_fill : fill_t;
  returns : array [fifo_t] of message;
  return_fill : fill_t;

  -- link partner
  rx_seq : seq_t;
  rx_id : id_t;
  rx_ack_due : boolean;
  rx_nak_due : boolean;

  -- payload id first sent with each number
  sent_id : array [seq_t] of payload_t;

function seq_add(a : seq_t; k : 0..MODULUS) : seq_t;
begin
  return (a - 1 + k) % MODULUS + 1;
end;

function seq_diff(a : seq_t; b : seq_t) : 0..MODULUS-1;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function outstanding() : 0..MODULUS-1;
begin
  return (next + 2 * MODULUS - 1 - ackd) % MODULUS;
end;

function slot_of(seq : seq_t; pointer : slot_t) : slot_t;
begin
  if SLOT_BY_SEQ = 1 then
    return seq % SLOTS;
  end;
  return pointer;
end;

function slot_add(s : slot_t; k : 0..MODULUS) : slot_t;
begin
  return (s + k) % SLOTS;
end;

procedure flit_slot_passed();
begin
  if TIMER > 0 & outstanding() > 0 & !replaying & timer < TIMER then
    timer := timer + 1;
    if timer = TIMER then
      replay_req := true;
    end;
  end;
end;

procedure send_flit(seq : seq_t; id : payload_t);
begin
  lanes[lane_fill].bad := false;
  lanes[lane_fill].seq := seq;
  lanes[lane_fill].id := id;
  lane_fill := lane_fill + 1;
end;

procedure stop_replay();
begin
  replaying := false;
  replay_req := false;
  undefine replay_seq;
  undefine replay_slot;
end;

procedure cross(m : message);
var
  freed : 0..MODULUS-1;
  position : 0..MODULUS-1;
  s : slot_t;
  seq : seq_t;
  accepted : boolean;
begin
  freed := seq_diff(m.seq, ackd);
  accepted := freed <= outstanding();
  if NAK_ACKD_DROPPED = 1 & m.nak & freed = 0 then
    accepted := false;
  end;
  if !accepted then
    return;
  end;

  -- release
  if replaying then
    position := seq_diff(replay_seq, ackd) - 1;
  end;
  for i : 1..SLOTS do
    if i <= freed then
      seq := seq_add(ackd, i);
      s := slot_of(seq, free_slot);
      assert buffer[s].valid & buffer[s].seq = seq "released slot does not hold the flit";
      assert buffer[s].id < rx_id "flit released before the partner took it";
      undefine buffer[s];
      buffer[s].valid := false;
      undefine sent_id[seq];
      free_slot := slot_add(free_slot, 1);
    end;
  end;
  ackd := m.seq;
  if freed > 0 then
    timer := 0;
  end;

  -- replay state
  if outstanding() = 0 then
    stop_replay();
  elsif replaying & position < freed then
    replay_seq := seq_add(ackd, 1);
    replay_slot := free_slot;
  end;
  if m.nak & outstanding() > 0 then
    replay_req := true;
  end;
end;

startstate "reset"
begin
  tx_reset := false;
  next := 1;
  ackd := MODULUS;
  next_id := 0;
  write_slot := 0;
  free_slot := 0;
  for s : slot_t do
    undefine buffer[s];
    buffer[s].valid := false;
  end;
  replaying := false;
  replay_req := false;
  undefine replay_seq;
  undefine replay_slot;
  timer := 0;
  resets := 0;
  waiting_valid := false;
  undefine waiting;
  undefine lanes;
  lane_fill := 0;
  undefine returns;
  return_fill := 0;
  rx_seq := 1;
  rx_id := 0;
  rx_ack_due := false;
  rx_nak_due := false;
  undefine sent_id;
end;

-- transmit side, one rule a flit slot

rule "new payload flit"
  !tx_reset & !replaying & !replay_req & outstanding() < SLOTS
  & next_id < PAYLOADS & lane_fill < CHANNEL
==>
var
  s : slot_t;
begin
  flit_slot_passed();
  s := slot_of(next, write_slot);
  assert !buffer[s].valid "slot overwritten while outstanding";
  buffer[s].valid := true;
  buffer[s].seq := next;
  buffer[s].id := next_id;
  sent_id[next] := next_id;
  send_flit(next, next_id);
  next := seq_add(next, 1);
  next_id := next_id + 1;
  write_slot := slot_add(write_slot, 1);
end;

rule "idle flit"
  !tx_reset & !replaying & !replay_req & TIMER > 0 & outstanding() > 0
  & timer < TIMER
==>
begin
  flit_slot_passed();
end;

rule "replay flit"
  !tx_reset & (replaying | replay_req) & lane_fill < CHANNEL
==>
var
  s : slot_t;
begin
  if replay_req then
    replay_req := false;
    replaying := true;
    replay_seq := seq_add(ackd, 1);
    replay_slot := free_slot;
    timer := 0;
  end;
  s := slot_of(replay_seq, replay_slot);
  assert buffer[s].valid & buffer[s].seq = replay_seq "replay slot does not hold the flit";
  assert buffer[s].id = sent_id[replay_seq] "replayed flit differs from the first";
  send_flit(buffer[s].seq, buffer[s].id);
  replay_seq := seq_add(replay_seq, 1);
  replay_slot := slot_add(replay_slot, 1);
  if replay_seq = next then
    stop_replay();
  end;
end;

rule "message crosses"
  !tx_reset & waiting_valid
==>
begin
  cross(waiting);
  waiting_valid := false;
  undefine waiting;
end;

-- return path into the partition

rule "message arrives"
  return_fill > 0
==>
var
  m : message;
begin
  m := returns[0];
  for i : fifo_t do
    if i < CHANNEL - 1 then
      returns[i] := returns[i + 1];
    end;
  end;
  undefine returns[CHANNEL - 1];
  return_fill := return_fill - 1;

  if tx_reset then
    -- ignored in reset
  elsif waiting_valid then
    waiting.nak := waiting.nak | m.nak;
    waiting.seq := m.seq;
  else
    waiting_valid := true;
    waiting := m;
  end;
end;

rule "message lost"
  LOSSY_ACKNAK = 1 & return_fill > 0
==>
begin
  for i : fifo_t do
    if i < CHANNEL - 1 then
      returns[i] := returns[i + 1];
    end;
  end;
  undefine returns[CHANNEL - 1];
  return_fill := return_fill - 1;
end;

-- lanes and link partner

rule "flit fails its CRC"
  lane_fill > 0 & !lanes[0].bad
==>
begin
  lanes[0].bad := true;
  undefine lanes[0].seq;
  undefine lanes[0].id;
end;

rule "partner takes a flit"
  lane_fill > 0
==>
var
  f : flit;
  ahead : 0..MODULUS-1;
begin
  f := lanes[0];
  for i : fifo_t do
    if i < CHANNEL - 1 then
      lanes[i] := lanes[i + 1];
    end;
  end;
  undefine lanes[CHANNEL - 1];
  lane_fill := lane_fill - 1;

  if f.bad then
    rx_nak_due := true;
  else
    ahead := seq_diff(f.seq, rx_seq);
    if ahead = 0 then
      assert f.id = rx_id "payload lost, repeated or out of order";
      rx_id := rx_id + 1;
      rx_seq := seq_add(rx_seq, 1);
      rx_ack_due := true;
    elsif ahead >= MODULUS - SLOTS then
      rx_ack_due := true;
    else
      assert ahead < SLOTS "flit number outside both windows";
      rx_nak_due := true;
    end;
  end;
end;

rule "partner sends ACK or NAK"
  (rx_ack_due | rx_nak_due) & return_fill < CHANNEL
==>
begin
  returns[return_fill].nak := rx_nak_due;
  returns[return_fill].seq := seq_add(rx_seq, MODULUS - 1);
  return_fill := return_fill + 1;
  rx_ack_due := false;
  rx_nak_due := false;
end;

-- transmit reset

rule "tx reset asserted"
  !tx_reset & resets < RESETS
==>
begin
  tx_reset := true;
  resets := resets + 1;
  next := 1;
  ackd := MODULUS;
  write_slot := 0;
  free_slot := 0;
  for s : slot_t do
    undefine buffer[s];
    buffer[s].valid := false;
  end;
  stop_replay();
  timer := 0;
  undefine sent_id;
  if STALE_AFTER_RESET = 0 then
    waiting_valid := false;
    undefine waiting;
  end;

  -- the partner restarts with the link, and flits on the lanes are lost
  undefine lanes;
  lane_fill := 0;
  rx_seq := 1;
  rx_id := next_id;
  rx_ack_due := false;
  rx_nak_due := false;
end;

rule "tx reset released"
  tx_reset & (STALE_AFTER_RESET = 1 | return_fill = 0)
==>
begin
  tx_reset := false;
end;

invariant "outstanding within the slot count"
  outstanding() <= SLOTS;

invariant "partner never behind the acknowledged number"
  seq_diff(seq_add(rx_seq, MODULUS - 1), ackd) <= outstanding();

invariant "outstanding flits held in order"
  forall i : 0..SLOTS-1 do
    i < outstanding() ->
      (buffer[slot_of(seq_add(ackd, i + 1), slot_add(free_slot, i))].valid
       & buffer[slot_of(seq_add(ackd, i + 1), slot_add(free_slot, i))].seq = seq_add(ackd, i + 1))
  end;

invariant "replay only with flits outstanding"
  (replaying | replay_req) -> outstanding() > 0;

liveness "every payload delivered"
  !tx_reset & next_id = PAYLOADS & rx_id = PAYLOADS & outstanding() = 0;
