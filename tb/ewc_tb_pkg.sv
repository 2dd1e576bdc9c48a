package ewc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [63:0] SKP_FIRST = 64'h9999999999999999;
  localparam logic [63:0] SKP_SECOND = 64'hE199999999999999;
  localparam logic [63:0] CRC_POLY = 64'h42F0E1EBA9EA3693;
  localparam int SEQ_MOD = 1023;
  localparam int MAX_OUTSTANDING = 16;

  // run state shared by every checker
  int errors;
  int error_limit = 40;
  longint core_cycle;
  bit quiet;
  int nops_inside;

  // read arbiter figures, written by the checker that the bench checks bind into each arbiter
  bit arb_check_bound;
  int arb_due_grants [2];
  int arb_due_passes [2];
  int arb_due_late [2];
  int arb_due_worst_gap [2];
  int arb_wait_starting [2][8];
  int arb_wait_full [2][8];
  int arb_lent_starts [2];
  int arb_lent_beside_starting [2];
  int arb_lend_beside_starting_cycles [2];
  int arb_double_grants [8];
  longint arb_seven_cycles [2];

  function automatic void arb_figures_clear();
    for (int g = 0; g < 2; g++) begin
      arb_due_grants[g] = 0;
      arb_due_passes[g] = 0;
      arb_due_late[g] = 0;
      arb_due_worst_gap[g] = 0;
      arb_lent_starts[g] = 0;
      arb_lent_beside_starting[g] = 0;
      arb_lend_beside_starting_cycles[g] = 0;
      arb_seven_cycles[g] = 0;
      for (int p = 0; p < 8; p++) begin
        arb_wait_starting[g][p] = 0;
        arb_wait_full[g][p] = 0;
        arb_double_grants[p] = 0;
      end
    end
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    if (!quiet)
      $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // sequence numbers 1 to 1023, with 1023 standing for 0 in differences
  function automatic int seq_next(int s);
    return (s >= SEQ_MOD) ? 1 : s + 1;
  endfunction

  function automatic int seq_prev(int s);
    return (s <= 1) ? SEQ_MOD : s - 1;
  endfunction

  function automatic int seq_add(int s, int count);
    for (int i = 0; i < count; i++)
      s = seq_next(s);
    return s;
  endfunction

  function automatic int seq_dist(int from, int to);
    return ((to % SEQ_MOD) - (from % SEQ_MOD) + SEQ_MOD) % SEQ_MOD;
  endfunction

  function automatic logic [22:0] scramble_seed(int lane);
    case (lane)
      0: return 23'h1DBFBC;
      1: return 23'h0607BB;
      2: return 23'h1EC760;
      default: return 23'h18C0DB;
    endcase
  endfunction

  function automatic logic [63:0] scramble_key(inout logic [22:0] state);
    logic [63:0] key;
    logic feedback;
    for (int i = 0; i < 64; i++) begin
      key[i] = state[22];
      feedback = state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1];
      state = {state[21:0], feedback};
    end
    return key;
  endfunction

  // flits are 2048-bit vectors with byte k in bits 8k+7:8k, so a lane word is a plain slice
  function automatic logic [63:0] crc64(logic [2047:0] flit, int length);
    logic [63:0] crc;
    logic [7:0] value;
    logic feedback;
    crc = '0;
    for (int i = 0; i < length; i++) begin
      value = flit[8*i +: 8];
      for (int k = 7; k >= 0; k--) begin
        feedback = crc[63] ^ value[k];
        crc = {crc[62:0], 1'b0};
        if (feedback)
          crc = crc ^ CRC_POLY;
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // encoder: remainder of M(x) x^2 by x^2 + 3x + 2, returned as {x coefficient, constant}
  function automatic logic [15:0] fec_parity(logic [2047:0] flit, int interleave);
    logic [7:0] high;
    logic [7:0] low;
    logic [7:0] feedback;
    high = '0;
    low = '0;
    for (int j = interleave; j < 250; j += 3) begin
      feedback = flit[8*j +: 8] ^ high;
      high = low ^ gf_mul(feedback, 8'h03);
      low = gf_mul(feedback, 8'h02);
    end
    return {high, low};
  endfunction

  // decoder side: the codeword must vanish at 1 and at a
  function automatic bit fec_syndromes_zero(logic [2047:0] flit, int interleave);
    logic [7:0] at_one;
    logic [7:0] at_alpha;
    logic [7:0] coefficient;
    at_one = '0;
    at_alpha = '0;
    for (int j = interleave; j < 250; j += 3) begin
      coefficient = flit[8*j +: 8];
      at_one = at_one ^ coefficient;
      at_alpha = gf_mul(at_alpha, 8'h02) ^ coefficient;
    end
    for (int k = 0; k < 2; k++) begin
      coefficient = flit[8*(250 + 2*interleave + k) +: 8];
      at_one = at_one ^ coefficient;
      at_alpha = gf_mul(at_alpha, 8'h02) ^ coefficient;
    end
    return (at_one == 8'h00) && (at_alpha == 8'h00);
  endfunction

  function automatic logic [2047:0] flit_seal(logic [2047:0] flit);
    logic [63:0] crc;
    logic [15:0] parity;
    crc = crc64(flit, 242);
    for (int i = 0; i < 8; i++)
      flit[8*(242 + i) +: 8] = crc[63 - 8*i -: 8];
    for (int k = 0; k < 3; k++) begin
      parity = fec_parity(flit, k);
      flit[8*(250 + 2*k) +: 8] = parity[15:8];
      flit[8*(251 + 2*k) +: 8] = parity[7:0];
    end
    return flit;
  endfunction

  function automatic bit flit_crc_ok(logic [2047:0] flit);
    logic [63:0] crc;
    crc = crc64(flit, 242);
    for (int i = 0; i < 8; i++)
      if (flit[8*(242 + i) +: 8] != crc[63 - 8*i -: 8])
        return 0;
    return 1;
  endfunction

  function automatic bit flit_fec_ok(logic [2047:0] flit);
    for (int k = 0; k < 3; k++)
      if (!fec_syndromes_zero(flit, k))
        return 0;
    return 1;
  endfunction

  class ewc_tlp;
    int stream;
    int port;
    int serial;
    int size;
    int gap;
    bit droppable;
    bit stamped;
    bit started;
    realtime t_in;
    real latency = -1.0;
    bit after_set;
    byte unsigned data[];

    function new(int stream, int port, int serial, int size, int gap);
      this.stream = stream;
      this.port = port;
      this.serial = serial;
      this.size = size;
      this.gap = gap;
      data = new[size];
      for (int i = 0; i < size; i++)
        data[i] = 8'($urandom);

      // the first byte carries the stream in its low bit and is never zero
      data[0] = {data[0][7:1], stream[0]};
      if (data[0] == 8'h00)
        data[0] = 8'h02;

      // no DW of TLP bytes is all zero, so that a NOP inside a TLP shows as such
      for (int dw = 0; dw * 4 < size; dw++) begin
        bit zero;
        zero = 1;
        for (int b = 4 * dw; b < 4 * dw + 4 && b < size; b++)
          if (data[b] != 0)
            zero = 0;
        if (zero)
          data[4 * dw] = 8'h5A;
      end
    endfunction

    function int cells();
      return (size + 127) / 128;
    endfunction

    function string name();
      return $sformatf("TLP s%0d p%0d #%0d (%0d bytes)", stream, port, serial, size);
    endfunction

    function logic [31:0] dw(int index);
      logic [31:0] value;
      for (int b = 0; b < 4; b++)
        value[8*b +: 8] = (4 * index + b < size) ? data[4 * index + b] : 8'h00;
      return value;
    endfunction
  endclass

  // expected TLPs per port and stream, in ingress order
  class ewc_scoreboard;
    ewc_tlp expect_queue[8][2][$];
    int delivered[8];
    longint delivered_bytes[8];
    int dropped[8];
    bit in_reset[8];
    int added[8];
    int serial[8][2];

    function void add(ewc_tlp tlp);
      tlp.droppable = in_reset[tlp.port];
      expect_queue[tlp.port][tlp.stream].push_back(tlp);
      added[tlp.port]++;
    endfunction

    function void port_down(int port);
      in_reset[port] = 1;
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < expect_queue[port][s].size(); i++)
          expect_queue[port][s][i].droppable = 1;
    endfunction

    function void all_down();
      for (int p = 0; p < 8; p++)
        port_down(p);
    endfunction

    function int pending(int port);
      int count;
      count = 0;
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < expect_queue[port][s].size(); i++)
          if (!expect_queue[port][s][i].droppable)
            count++;
      return count;
    endfunction

    // a TLP starts on the lanes: find it at the head of its stream's queue
    function ewc_tlp match(int port, int stream, logic [31:0] first_dw);
      while (expect_queue[port][stream].size() > 0) begin
        ewc_tlp head;
        head = expect_queue[port][stream][0];
        if (head.dw(0) == first_dw)
          return head;
        if (!head.droppable) begin
          fail($sformatf("port %0d: %s expected next from stream %0d, first DW %08x seen instead of %08x",
                         port, head.name(), stream, first_dw, head.dw(0)));
          return null;
        end
        void'(expect_queue[port][stream].pop_front());
        dropped[port]++;
      end
      fail($sformatf("port %0d: TLP with first DW %08x from stream %0d, none expected", port, first_dw, stream));
      return null;
    endfunction

    function void complete(ewc_tlp tlp);
      if (expect_queue[tlp.port][tlp.stream].size() > 0 && expect_queue[tlp.port][tlp.stream][0] == tlp)
        void'(expect_queue[tlp.port][tlp.stream].pop_front());
      delivered[tlp.port]++;
      delivered_bytes[tlp.port] += tlp.size;
    endfunction

    // a TLP whose first cell was accepted on xbarI and has not started on the lanes
    function ewc_tlp oldest_waiting(int port);
      ewc_tlp oldest;
      oldest = null;
      for (int s = 0; s < 2; s++)
        foreach (expect_queue[port][s][i])
          if (expect_queue[port][s][i].stamped && !expect_queue[port][s][i].started
              && !expect_queue[port][s][i].droppable)
            if (oldest == null || expect_queue[port][s][i].t_in < oldest.t_in)
              oldest = expect_queue[port][s][i];
      return oldest;
    endfunction

    // after a drain every TLP that had to arrive has arrived
    function int leftovers(bit report);
      int count;
      count = 0;
      for (int p = 0; p < 8; p++)
        for (int s = 0; s < 2; s++)
          for (int i = 0; i < expect_queue[p][s].size(); i++)
            if (!expect_queue[p][s][i].droppable) begin
              count++;
              if (report && count <= 8)
                fail($sformatf("port %0d: %s never arrived", p, expect_queue[p][s][i].name()));
            end
      return count;
    endfunction
  endclass

  // settings as the bench last wrote them, with a window in which the port may still use the old ones
  class ewc_settings;
    int replay_timer = 64;
    int skp_interval = 256;
    bit scramble = 1;
    realtime settled_at;

    // the settings in use before a cfg reset, kept by the port until the resent ones arrive, all three at once
    bit resent;
    realtime resent_at;
    int before_timer;
    bit before_scramble;

    function bit before_known();
      return resent && settled_at == resent_at;
    endfunction

    function bit settled();
      return $realtime >= settled_at;
    endfunction
  endclass

  class ewc_xbar_gen;
    int stream;
    ewc_scoreboard board;
    ewc_tlp pending[8][$];
    ewc_tlp sent[$];
    int credits[8];
    ewc_tlp current;
    int cell_index;
    int gap_left;
    int round_robin;
    bit random_order;

    // deliberate rule breaks, to see the pin checks fire
    string inject;

    bit valid;
    bit sop;
    bit eop;
    logic [1023:0] data;
    logic [6:0] bytes;
    logic [2:0] port;

    function new(int stream, ewc_scoreboard board);
      this.stream = stream;
      this.board = board;
      inject = "";
    endfunction

    function void ready_rise();
      for (int p = 0; p < 8; p++)
        credits[p] = 16;
      current = null;
    endfunction

    function void credit(logic [7:0] pulses);
      for (int p = 0; p < 8; p++)
        if (pulses[p])
          credits[p]++;
    endfunction

    function int queued();
      int count;
      count = 0;
      for (int p = 0; p < 8; p++)
        count += pending[p].size();
      return count;
    endfunction

    function void push(ewc_tlp tlp);
      pending[tlp.port].push_back(tlp);
    endfunction

    function void step(bit ready, bit allowed);
      valid = 0;
      sop = 0;
      eop = 0;
      bytes = 7'($urandom);
      if (!allowed) begin
        current = null;
        return;
      end
      if (!ready && inject != "valid_without_ready")
        return;

      if (current == null) begin
        int chosen;
        chosen = -1;
        if (random_order)
          round_robin = $urandom_range(0, 7);
        for (int k = 0; k < 8; k++) begin
          int p;
          p = (round_robin + k) % 8;
          if (pending[p].size() > 0)
            if (credits[p] >= pending[p][0].cells() || inject == "overspend") begin
              chosen = p;
              break;
            end
        end
        if (chosen < 0)
          return;
        current = pending[chosen].pop_front();
        round_robin = (chosen + 1) % 8;
        cell_index = 0;
        gap_left = 0;
        board.add(current);
        sent.push_back(current);
      end else if (gap_left > 0) begin
        gap_left--;
        return;
      end

      valid = 1;
      sop = (cell_index == 0);
      eop = (cell_index == current.cells() - 1);
      port = 3'(current.port);
      for (int b = 0; b < 128; b++) begin
        int index;
        index = 128 * cell_index + b;
        data[8*b +: 8] = (index < current.size) ? current.data[index] : 8'($urandom);
      end
      if (sop && inject == "zero_first_byte")
        data[7:0] = 8'h00;
      if (eop)
        bytes = 7'(current.size - 1 - 128 * cell_index);
      credits[current.port]--;
      cell_index++;
      if (eop) begin
        current = null;
      end else begin
        gap_left = (current.gap < 0) ? int'($urandom_range(0, 3)) : current.gap;
        if (inject == "gap_of_four")
          gap_left = 4;
      end
    endfunction
  endclass

  typedef struct {
    longint due;
    bit nak;
    int seq;
    bit lost;
    bit probe;
  } ewc_message;

  typedef enum int {FLIT_NONE, FLIT_NEW, FLIT_DUP, FLIT_IDLE} flit_kind_e;
  typedef enum int {LINK_DOWN, LINK_WAIT_SKP, LINK_SKP_SECOND, LINK_RUN} link_state_e;
  typedef enum int {SLOT_NEW, SLOT_REPLAY, SLOT_IDLE, SLOT_SKP} slot_kind_e;

  typedef struct {
    realtime launch;
    slot_kind_e kind;
    int seq;
  } ewc_slot;

  // receiver on the four lanes of one port, and the ACK/NAK source back into the block
  class ewc_partner;
    int port;
    ewc_settings settings;
    ewc_scoreboard board;

    link_state_e state;
    int down_cycles;
    int wait_cycles;
    logic [22:0] scrambler[4];
    logic [2047:0] raw;
    logic [2047:0] key;
    int beat;
    realtime beat_time[8];
    int flits_since_skp;

    // a due set may follow one flit that starts a TLP on a drained port
    bit set_put_off;
    bit put_off_here;
    bit drained;
    bit drained_at_boundary;
    bit flit_known;
    logic [2047:0] plain;

    int expected;
    int highest;
    bit discarding;
    logic [2047:0] copy_flit[64];
    int copy_seq[64];

    flit_kind_e previous_kind;
    int previous_seq;
    bit in_replay;
    bit nak_pending;
    bit nak_needs_replay;
    int nak_slots;
    int timer_slots;
    bit before_in_use;

    ewc_tlp current;
    int current_dw;

    ewc_message messages[$];
    int ack_sent;
    int ack_queued;
    realtime ack_time[$];
    int ack_value[$];

    // policy
    bit ack_enable = 1;
    int ack_delay = 12;
    int ack_spread;
    int ack_loss_pct;
    int corrupt_permille;
    int corrupt_next;
    int corrupt_at[$];
    int nak_loss_pct;
    int lose_next_nak;

    // counts since the last link-up
    int new_flits;
    int replay_starts;
    int naks_sent;
    int skps;
    int wraps;

    // idle flits while a TLP waits, and the cut-through bound that a TLP is given to reach the lanes
    bit idle_check;
    real idle_bound = 15.9;
    int idle_waiting;

    // workload window
    bit measuring;
    longint window_cycles;
    longint window_dws;
    int window_flits;

    // TLP field slots from the first TLP DW seen after arming to the last one so far
    bit span_armed;
    int span_slots;
    int span_used;
    int span_dws;

    // latency
    bit record_latency;
    real worst_latency;
    int latency_samples;
    bit [7:0] phase_bins;
    realtime skp_launch;
    bit after_skp;
    bit flit_after_skp;
    real worst_skp_latency;
    int skp_samples;

    // first lane word of the last replay start, and the slots sent while tracing
    realtime replay_launch;
    bit tracing;
    ewc_slot trail[$];

    function new(int port, ewc_settings settings, ewc_scoreboard board);
      this.port = port;
      this.settings = settings;
      this.board = board;
      state = LINK_DOWN;
      for (int i = 0; i < 64; i++)
        copy_seq[i] = -1;
    endfunction

    function void link_down();
      if (state != LINK_DOWN)
        note($sformatf("port %0d: link down", port));
      state = LINK_DOWN;
      down_cycles = 0;
      messages.delete();
      current = null;
      board.port_down(port);
    endfunction

    function void link_release();
      state = LINK_WAIT_SKP;
      wait_cycles = 0;
    endfunction

    function void reset_link_state();
      for (int lane = 0; lane < 4; lane++)
        scrambler[lane] = scramble_seed(lane);
      beat = 0;
      flits_since_skp = 0;
      set_put_off = 0;
      put_off_here = 0;
      drained = 1;
      expected = 1;
      highest = SEQ_MOD;
      ack_sent = SEQ_MOD;
      ack_queued = SEQ_MOD;
      ack_time.delete();
      ack_value.delete();
      discarding = 0;
      previous_kind = FLIT_NONE;
      in_replay = 0;
      nak_pending = 0;
      timer_slots = 0;
      for (int i = 0; i < 64; i++)
        copy_seq[i] = -1;
      new_flits = 0;
      replay_starts = 0;
      naks_sent = 0;
      skps = 0;
      current = null;
    endfunction

    function bit link_up();
      return state == LINK_RUN;
    endfunction

    // the last ACK number that the block must have taken by time t
    function int ack_settled(realtime t);
      int value;
      value = SEQ_MOD;
      foreach (ack_time[i])
        if (ack_time[i] <= t)
          value = ack_value[i];
      return value;
    endfunction

    function void take(logic [63:0] lane0, logic [63:0] lane1, logic [63:0] lane2, logic [63:0] lane3,
                       realtime launch);
      logic [255:0] word;
      word = {lane3, lane2, lane1, lane0};
      case (state)
        LINK_DOWN: begin
          down_cycles++;
          if (down_cycles > 10 && word != '0)
            fail($sformatf("port %0d: lanes not zero in reset (%064x)", port, word));
        end
        LINK_WAIT_SKP: begin
          wait_cycles++;
          if (word == {4{SKP_FIRST}}) begin
            reset_link_state();
            skp_launch = launch;
            state = LINK_SKP_SECOND;
            note($sformatf("port %0d: link up", port));
          end else if (word != '0) begin
            fail($sformatf("port %0d: lanes not zero before the first SKP (%064x)", port, word));
          end else if (wait_cycles == 600) begin
            fail($sformatf("port %0d: no SKP ordered set 600 cycles after reset", port));
          end
        end
        LINK_SKP_SECOND: begin
          if (word != {4{SKP_SECOND}})
            fail($sformatf("port %0d: second SKP word wrong (%064x)", port, word));
          state = LINK_RUN;
          beat = 0;
          after_skp = 1;
        end
        LINK_RUN: begin
          if (beat == 0 && word == {4{SKP_FIRST}}) begin
            trace(SLOT_SKP, 0, launch);
            skp_check(1);
            skps++;
            skp_launch = launch;
            flits_since_skp = 0;
            state = LINK_SKP_SECOND;
          end else begin
            if (beat == 0) begin
              skp_check(0);
              flit_after_skp = after_skp;
              after_skp = 0;
            end
            beat_time[beat] = launch;
            raw[256*beat +: 256] = word;
            for (int lane = 0; lane < 4; lane++)
              key[256*beat + 64*lane +: 64] = scramble_key(scrambler[lane]);
            beat++;
            if (beat == 8) begin
              beat = 0;
              flits_since_skp++;
              flit_done();
              put_off_check();
            end
          end
        end
      endcase
    endfunction

    function void skp_check(bit is_skp);
      bit due;
      bit owed;
      owed = set_put_off;
      set_put_off = 0;
      put_off_here = 0;
      if (!settings.settled())
        return;
      due = (settings.skp_interval != 0) && (flits_since_skp >= settings.skp_interval);
      if (is_skp && !due)
        fail($sformatf("port %0d: SKP after %0d flits, interval %0d", port, flits_since_skp, settings.skp_interval));
      if (!is_skp && due) begin
        if (owed) begin
          fail($sformatf("port %0d: no SKP after %0d flits, interval %0d, and it was put off at the boundary before",
                         port, flits_since_skp, settings.skp_interval));
        end else begin
          put_off_here = 1;
          drained_at_boundary = drained;
        end
      end
    endfunction

    // the flit that took a due set's boundary must be a new payload flit with TLP bytes in DW 0, after a flit
    // whose DW 58 was a NOP
    function void put_off_check();
      if (flit_known && put_off_here) begin
        if (previous_kind != FLIT_NEW)
          fail($sformatf("port %0d: no SKP after %0d flits, interval %0d, and the flit sent instead is not a new %s",
                         port, flits_since_skp - 1, settings.skp_interval, "payload flit"));
        else if (plain[0 +: 32] == '0)
          fail($sformatf("port %0d: no SKP after %0d flits, interval %0d, and the flit sent instead has a NOP in DW 0",
                         port, flits_since_skp - 1, settings.skp_interval));
        else if (!drained_at_boundary)
          fail($sformatf("port %0d: no SKP after %0d flits, interval %0d, and DW 58 of the last flit was not a NOP",
                         port, flits_since_skp - 1, settings.skp_interval));
        set_put_off = 1;
      end
      put_off_here = 0;
      if (flit_known && previous_kind != FLIT_DUP)
        drained = plain[32*58 +: 32] == '0;
    endfunction

    function void flit_done();
      logic [2047:0] flit;
      logic [2047:0] other;
      bit good;
      bit injected;

      flit_known = 0;
      flit = settings.scramble ? (raw ^ key) : raw;
      good = flit_crc_ok(flit) && flit_fec_ok(flit);
      before_in_use = 0;
      if (!settings.settled() && !good) begin
        other = settings.scramble ? raw : (raw ^ key);
        if (flit_crc_ok(other) && flit_fec_ok(other)) begin
          flit = other;
          good = 1;
          before_in_use = settings.before_known() && settings.before_scramble != settings.scramble;
        end
      end
      if (!good) begin
        string mode;
        string hint;
        mode = settings.scramble ? "on" : "off";
        other = settings.scramble ? raw : (raw ^ key);
        hint = "";
        if (flit_crc_ok(other) && flit_fec_ok(other))
          hint = ", good with the other scrambling setting";
        fail($sformatf("port %0d: flit with bad %s, scrambling %s (raw beat 0 %064x)%s", port,
                       flit_crc_ok(flit) ? "FEC" : "CRC", mode, raw[255:0], hint));
        receive_bad();
        return;
      end

      if (flit[8*239 +: 24] != '0)
        fail($sformatf("port %0d: DLP bytes 239 to 241 not zero", port));

      plain = flit;
      if (flit[8*236 +: 8] == 8'h00) begin
        flit_known = 1;
        receive_idle(flit);
        return;
      end
      if (flit[8*236 +: 8] != 8'h01) begin
        fail($sformatf("port %0d: flit type %02x", port, flit[8*236 +: 8]));
        return;
      end
      flit_known = 1;

      // a deliberate channel error on a flit that would be taken
      injected = 0;
      if (flit_seq(flit) == expected && !discarding) begin
        if (corrupt_next > 0 || (corrupt_permille > 0 && $urandom_range(1, 1000) <= corrupt_permille))
          injected = 1;
        if (corrupt_at.size() > 0 && corrupt_at[0] == expected) begin
          void'(corrupt_at.pop_front());
          injected = 1;
        end
      end
      if (injected) begin
        logic [2047:0] damaged;
        int position;
        position = $urandom_range(0, 2047);
        damaged = flit;
        damaged[position] = !damaged[position];
        if (flit_crc_ok(damaged) && flit_fec_ok(damaged))
          fail($sformatf("port %0d: bit %0d flipped, CRC and FEC both still pass", port, position));
        if (corrupt_next > 0)
          corrupt_next--;
      end
      receive_payload(flit, injected);
    endfunction

    function int flit_seq(logic [2047:0] flit);
      return {flit[8*237 +: 2], flit[8*238 +: 8]};
    endfunction

    function void count_slot(bit outstanding);
      if (outstanding && !in_replay)
        timer_slots++;
      if (nak_pending)
        nak_slots++;
      if (settings.settled() && settings.replay_timer != 0 && timer_slots == settings.replay_timer + 9)
        fail($sformatf("port %0d: %0d flit slots with flits outstanding and no ACK, no replay (timer %0d)",
                       port, timer_slots, settings.replay_timer));
      if (nak_pending && nak_slots == 10) begin
        if (nak_needs_replay)
          fail($sformatf("port %0d: no replay 10 flit slots after a NAK", port));
        nak_pending = 0;
      end
    endfunction

    function void receive_bad();
      count_slot(highest != ack_sent);
      if (!discarding)
        send_nak();
      discarding = 1;
    endfunction

    function void receive_idle(logic [2047:0] flit);
      int settled;
      if (flit[8*237 +: 16] != '0)
        fail($sformatf("port %0d: idle flit with sequence bytes %04x", port, flit[8*237 +: 16]));
      if (flit[0 +: 8*236] != '0)
        fail($sformatf("port %0d: idle flit with TLP bytes", port));
      trace(SLOT_IDLE, 0, beat_time[0]);
      if (in_replay && previous_seq != highest && ack_sent != highest)
        fail($sformatf("port %0d: idle flit in a replay after flit %0d, newest %0d", port, previous_seq, highest));
      settled = ack_settled(beat_time[0] - 60.0);
      if (current != null && !discarding && seq_dist(settled, highest) < MAX_OUTSTANDING && settings.settled())
        fail($sformatf("port %0d: idle flit inside %s with %0d flits outstanding", port, current.name(),
                       seq_dist(settled, highest)));
      if (idle_check && current == null && !discarding && !in_replay && seq_dist(settled, highest) < MAX_OUTSTANDING
          && settings.settled()) begin
        ewc_tlp waiting;
        waiting = board.oldest_waiting(port);
        if (waiting != null && waiting.t_in + idle_bound <= beat_time[0]) begin
          idle_waiting++;
          fail($sformatf("port %0d: idle flit at %0.3f ns while %s, accepted at %0.3f ns, waits", port, beat_time[0],
                         waiting.name(), waiting.t_in));
        end
      end
      in_replay = 0;
      previous_kind = FLIT_IDLE;
      count_slot(highest != ack_sent);
      if (span_armed && span_slots > 0)
        span_slots += 59;
      if (measuring) begin
        window_cycles += 8;
        window_flits++;
      end
    endfunction

    function void receive_payload(logic [2047:0] flit, bit injected);
      int s;
      int slot;
      s = flit_seq(flit);
      slot = s % 64;
      if (s == 0) begin
        fail($sformatf("port %0d: payload flit numbered 0", port));
        return;
      end

      if (s == seq_next(highest)) begin
        // a new flit
        trace(SLOT_NEW, s, beat_time[0]);
        if (in_replay && previous_seq != highest && ack_sent != highest)
          fail($sformatf("port %0d: new flit %0d while a replay stopped at %0d of %0d", port, s,
                         previous_seq, highest));
        if (seq_dist(ack_sent, s) > MAX_OUTSTANDING)
          fail($sformatf("port %0d: flit %0d sent with %0d outstanding (last ACK sent %0d)", port, s,
                         seq_dist(ack_sent, s), ack_sent));
        new_flits++;
        if (s == 1 && highest == SEQ_MOD && new_flits > 1)
          wraps++;
        highest = s;
        copy_flit[slot] = flit;
        copy_seq[slot] = s;
        in_replay = 0;
        previous_kind = FLIT_NEW;
        if (measuring) begin
          window_cycles += 8;
          window_flits++;
          for (int dw = 0; dw < 59; dw++)
            if (flit[32*dw +: 32] != '0)
              window_dws++;
        end
      end else if (seq_dist(s, highest) < 2 * MAX_OUTSTANDING) begin
        // a replayed flit
        // -2 marks a flit that was lost after a reported error, so its content is unknown
        trace(SLOT_REPLAY, s, beat_time[0]);
        if (copy_seq[slot] == s) begin
          if (copy_flit[slot] != flit)
            fail($sformatf("port %0d: replayed flit %0d differs from the original", port, s));
        end else if (copy_seq[slot] == -2) begin
          copy_flit[slot] = flit;
          copy_seq[slot] = s;
        end else begin
          fail($sformatf("port %0d: replay of flit %0d, which was never seen", port, s));
        end
        if (previous_kind != FLIT_DUP || seq_dist(previous_seq, s) == 0 || seq_dist(previous_seq, s) > 2 * MAX_OUTSTANDING)
          replay_start(s);
        else if (seq_dist(previous_seq, s) > 1 && seq_dist(seq_prev(s), ack_sent) > 2 * MAX_OUTSTANDING)
          fail($sformatf("port %0d: replay skipped from %0d to %0d, last ACK sent %0d", port, previous_seq, s, ack_sent));
        in_replay = 1;
        previous_kind = FLIT_DUP;
        if (span_armed && span_slots > 0)
          span_slots += 59;
        if (measuring) begin
          window_cycles += 8;
          window_flits++;
        end
      end else if (discarding && seq_dist(highest, s) <= MAX_OUTSTANDING) begin
        // flits after a bad one that was already reported, whose numbers were never read
        for (int m = seq_next(highest); m != s; m = seq_next(m))
          copy_seq[m % 64] = -2;
        new_flits += seq_dist(highest, s);
        highest = s;
        copy_flit[slot] = flit;
        copy_seq[slot] = s;
        in_replay = 0;
        previous_kind = FLIT_NEW;
      end else begin
        fail($sformatf("port %0d: flit %0d out of sequence, newest was %0d", port, s, highest));
        previous_kind = FLIT_NEW;
        return;
      end
      previous_seq = s;
      count_slot(highest != ack_sent);

      if (injected) begin
        if (!discarding)
          send_nak();
        discarding = 1;
        return;
      end
      // a receiver answers a duplicate with the ACK of its last good flit
      if (s != expected) begin
        if (ack_enable && !discarding && ack_queued != seq_prev(expected))
          schedule(0, seq_prev(expected));
        return;
      end

      if (discarding)
        note($sformatf("port %0d: flit %0d received again after an error", port, s));
      discarding = 0;
      expected = seq_next(s);
      parse(flit);
      if (ack_enable)
        schedule(0, s);
    endfunction

    function void replay_start(int s);
      int settled;
      replay_starts++;
      settled = ack_settled(beat_time[0] - 60.0);
      if (seq_dist(settled, seq_prev(s)) > seq_dist(settled, ack_sent))
        fail($sformatf("port %0d: replay starts at %0d, outside the outstanding flits (ACKs %0d to %0d sent)", port,
                       s, settled, ack_sent));
      if (!nak_pending && settings.settled())
        if (settings.replay_timer == 0 || timer_slots + 6 < settings.replay_timer)
          fail($sformatf("port %0d: replay from %0d with no NAK, %0d slots since the last ACK (timer %0d)",
                         port, s, timer_slots, settings.replay_timer));
      // a flit scrambled as before the cfg reset shows that the timer from before it was still in use too
      if (!nak_pending && before_in_use)
        if (settings.before_timer == 0 || timer_slots + 6 < settings.before_timer)
          fail($sformatf("port %0d: replay from %0d with no NAK, %0d slots since the last ACK, in a flit %s (timer %0d)",
                         port, s, timer_slots, "scrambled as before the cfg reset", settings.before_timer));
      note($sformatf("port %0d: replay from flit %0d (newest %0d)", port, s, highest));
      replay_launch = beat_time[0];
      nak_pending = 0;
      timer_slots = 0;
    endfunction

    function void parse(logic [2047:0] flit);
      for (int dw = 0; dw < 59; dw++) begin
        logic [31:0] value;
        value = flit[32*dw +: 32];
        if (current == null) begin
          if (value != '0) begin
            current = board.match(port, value[0], value);
            current_dw = 0;
            if (current != null)
              current.started = 1;
            if (current != null && record_latency && current.stamped) begin
              real latency;
              real phase;
              latency = beat_time[(4 * dw) / 32] - current.t_in;
              current.latency = latency;
              current.after_set = flit_after_skp && dw < 8;
              latency_samples++;
              if (latency > worst_latency)
                worst_latency = latency;
              // first DW in the beat right after an SKP ordered set
              if (flit_after_skp && dw < 8) begin
                skp_samples++;
                if (latency > worst_skp_latency)
                  worst_skp_latency = latency;
              end
              phase = current.t_in - beat_time[0];
              phase = phase - 8.0 * $floor(phase / 8.0);
              phase_bins[int'($floor(phase)) % 8] = 1'b1;
            end
          end
        end
        if (span_armed && (span_slots > 0 || value != '0)) begin
          span_slots++;
          if (value != '0) begin
            span_dws++;
            span_used = span_slots;
          end
        end
        if (current != null) begin
          logic [31:0] want;
          want = current.dw(current_dw);
          if (value == '0) begin
            nops_inside++;
            fail($sformatf("port %0d: NOP at DW %0d of %s", port, current_dw, current.name()));
          end else if (value != want)
            fail($sformatf("port %0d: DW %0d of %s is %08x, expected %08x", port, current_dw, current.name(),
                           value, want));
          current_dw++;
          if (4 * current_dw >= current.size) begin
            board.complete(current);
            current = null;
          end
        end
      end
    endfunction

    function void schedule(bit nak, int seq);
      ewc_message message;
      message.due = core_cycle + ack_delay + ((nak || ack_spread == 0) ? 0 : $urandom_range(0, ack_spread));
      message.nak = nak;
      message.seq = seq;
      message.probe = 0;
      message.lost = nak ? (lose_next_nak > 0 || $urandom_range(1, 100) <= nak_loss_pct)
                         : ($urandom_range(1, 100) <= ack_loss_pct);
      if (!nak)
        ack_queued = seq;
      if (nak && lose_next_nak > 0)
        lose_next_nak--;
      messages.push_back(message);
    endfunction

    function void send_nak();
      schedule(1, seq_prev(expected));
    endfunction

    // a message that the block must drop or that tests a rule, kept out of the bookkeeping
    function void probe(bit nak, int seq, int delay);
      ewc_message message;
      message.due = core_cycle + delay;
      message.nak = nak;
      message.seq = seq;
      message.probe = 1;
      message.lost = 0;
      messages.push_back(message);
    endfunction

    // one message a core cycle, and consecutive due ACKs go as the newest
    function bit next_message(output ewc_message message);
      while (messages.size() > 0 && messages[0].due <= core_cycle) begin
        message = messages.pop_front();
        if (message.lost) begin
          note($sformatf("port %0d: %s %0d lost", port, message.nak ? "NAK" : "ACK", message.seq));
          continue;
        end
        while (!message.nak && !message.probe && messages.size() > 0 && messages[0].due <= core_cycle
               && !messages[0].nak && !messages[0].probe && !messages[0].lost)
          message = messages.pop_front();
        return 1;
      end
      return 0;
    endfunction

    // called when the block samples the message
    function void message_sent(ewc_message message);
      if (message.probe || !(state == LINK_RUN || state == LINK_SKP_SECOND))
        return;
      if (seq_dist(ack_sent, message.seq) > 0 && seq_dist(ack_sent, message.seq) <= seq_dist(ack_sent, highest)) begin
        ack_sent = message.seq;
        timer_slots = 0;
        ack_time.push_back($realtime);
        ack_value.push_back(message.seq);
        if (ack_time.size() > 64) begin
          void'(ack_time.pop_front());
          void'(ack_value.pop_front());
        end
      end
      if (message.nak) begin
        naks_sent++;
        nak_pending = 1;
        nak_needs_replay = (message.seq != highest);
        nak_slots = 0;
        note($sformatf("port %0d: NAK %0d sent (newest %0d)", port, message.seq, highest));
      end else if (message.seq == highest) begin
        nak_needs_replay = 0;
      end
    endfunction

    // driven in core cycle due and sampled at its end, and counted like the partner's own messages
    function void send_at(bit nak, int seq, longint due);
      ewc_message message;
      message.due = due;
      message.nak = nak;
      message.seq = seq;
      message.probe = 0;
      message.lost = 0;
      messages.push_back(message);
    endfunction

    function void trace(slot_kind_e kind, int seq, realtime launch);
      ewc_slot slot;
      if (!tracing)
        return;
      slot.launch = launch;
      slot.kind = kind;
      slot.seq = seq;
      trail.push_back(slot);
    endfunction

    // NAK of the last acknowledged flit, which frees nothing and replays all that is outstanding
    function void probe_nak_ackd();
      ewc_message message;
      message.due = core_cycle;
      message.nak = 1;
      message.seq = ack_sent;
      message.probe = 0;
      message.lost = 0;
      messages.push_back(message);
    endfunction

    function void window_start();
      measuring = 1;
      window_cycles = 0;
      window_dws = 0;
      window_flits = 0;
    endfunction

    function void span_start();
      span_armed = 1;
      span_slots = 0;
      span_used = 0;
      span_dws = 0;
    endfunction

    // 59 DW slots of TLP field go out in 8 tx cycles, so a span with no NOP or idle flit reads 8.0
    function real span_figure();
      if (span_dws == 0)
        return 1.0e6;
      return 8.0 * real'(span_used) / real'(span_dws);
    endfunction
  endclass

endpackage
