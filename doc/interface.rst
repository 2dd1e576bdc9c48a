Jesi-EWC interface
==================

Jesi-EWC is the egress width converter of a 64 GT/s PCIe switch. It takes TLPs
from two x16 crossbar streams, holds them in two groups of 128 cells of 128
bytes, and sends them through eight x4 ports as PCIe 6 flits on forwarded-clock
lanes. This manual gives everything that can be seen at the pins and registers
of the top level (``ewc_top``) and of its hardened partition (``ewc_port``). It
is written to verify from. The derivations behind the sizes and margins are in
the Jesi-EWC specification.

Conventions
-----------

``I`` is a stream (0 or 1), ``P`` a port (0 to 7) and ``L`` a lane (0 to 3).
Byte ``k`` of a bus is bits ``8k+7`` down to ``8k``. A count that is given
"minus one" codes 1 to N bytes as 0 to N-1. Every port is a scalar or a packed
vector. All resets are active low.

Response times are counted from the registers of the RTL at the nominal clock
periods. In the layout each clock-domain crossing on the path can add up to
709 ps and each reset pin up to 2,127 ps, which the fall of ``xbarI_ready``
already includes.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 709 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - settings reset
   * - ``tx_clkP``
     - in
     - 1
     -
     - transmit clock of port P, 1.0 ns
   * - ``tx_rst_nP``
     - in
     - 1
     - async
     - transmit reset of port P
   * - ``xbarI_valid``
     - in
     - 1
     - core_clk
     - a cell is on ``xbarI_data``
   * - ``xbarI_data``
     - in
     - 1024
     - core_clk
     - cell bytes, byte 0 first on the link
   * - ``xbarI_sop``
     - in
     - 1
     - core_clk
     - first cell of a TLP
   * - ``xbarI_eop``
     - in
     - 1
     - core_clk
     - last cell of a TLP
   * - ``xbarI_bytes``
     - in
     - 7
     - core_clk
     - valid bytes of the last cell minus one, read with ``xbarI_eop``
   * - ``xbarI_port``
     - in
     - 3
     - core_clk
     - destination port, the same in every cell of a TLP
   * - ``xbarI_credit``
     - out
     - 8
     - core_clk
     - bit P pulses for one cycle for each cell of port P freed
   * - ``xbarI_ready``
     - out
     - 1
     - core_clk
     - the stream may send
   * - ``acknakP_valid``
     - in
     - 1
     - core_clk
     - an ACK or NAK for port P
   * - ``acknakP_nak``
     - in
     - 1
     - core_clk
     - 1 for NAK, 0 for ACK
   * - ``acknakP_seq``
     - in
     - 10
     - core_clk
     - sequence number
   * - ``s_axi_*``
     - 
     - 
     - cfg_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data (below)
   * - ``cfg_phase``
     - out
     - 1
     - core_clk
     - high in the core cycle that ends on a rising edge of cfg_clk
   * - ``phyP_laneL_data``
     - out
     - 64
     - tx_clkP
     - lane data, changes on the falling edge of ``phyP_laneL_fwd_clk``
   * - ``phyP_laneL_fwd_clk``
     - out
     - 1
     -
     - forwarded clock, tx_clkP inverted
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 10 ns
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - selects scan_clk for every clock
   * - ``scan_in``
     - in
     - 80
     - scan_clk
     - chains 0 to 15 in ewc_top, chain 16 + 8P + c is chain c of port P
   * - ``scan_out``
     - out
     - 80
     - scan_clk
     - as ``scan_in``

The AXI4-Lite ports are ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. There are no protection
signals.

Clocks
------

cfg_clk is core_clk divided by two on the block, from a divider register at
the root of the core tree. It is synchronous to core_clk and its rising edge
follows a rising edge of core_clk. An AXI4-Lite master on core_clk samples and
changes the ``s_axi_*`` signals only at the end of a core cycle in which
``cfg_phase`` is high. The divider stops while the core domain is in reset, so
the AXI4-Lite port is frozen then.

The tx clocks are asynchronous to core_clk and to each other. In shift mode
(``test_mode`` high) every register is clocked by ``scan_clk``. In functional
mode ``scan_out`` has no defined value and ``scan_in`` is not read.

Crossbar ingress
----------------

Each valid word is one cell of one TLP. A TLP of ``n`` bytes has
``ceil(n / 128)`` cells. Every cell but the last holds 128 bytes. The last has
``xbarI_eop`` high and ``xbarI_bytes`` equal to its valid bytes minus one.
A one-cell TLP has ``sop`` and ``eop`` in the same word. Bytes beyond
``xbarI_bytes`` in the last cell are ignored.

The crossbar keeps these rules on each stream, and the testbench checks them:

1. A TLP has 1 to 2,048 bytes (1 to 16 cells). Its first byte is never 0x00,
   so that it differs from a NOP.
2. A TLP's cells come in order, with no other TLP's cells between them and at
   most three idle cycles between two of them.
3. Credits are counted per stream and per port. The crossbar holds 16 for each
   port when ``xbarI_ready`` rises, spends one per cell, and gets one back for
   each pulse of ``xbarI_credit[P]``. It starts a TLP for port P only when it
   holds credits for all of that TLP's cells.
4. ``xbarI_valid`` is high only while ``xbarI_ready`` is high.

``xbarI_ready`` is low while the core domain is in reset and while it refills
its free lists afterwards, and falls within eight core cycles of
``core_rst_n`` falling. A word that arrives while it is low is dropped. Once
high it stays high until the next core reset, and the crossbar then starts
again from 16 credits a port. It rises at most 134 core cycles after
``core_rst_n`` rises.

A cell is freed, and its credit returned, in the cycle after the read arbiter
grants it. Credit pulses of one stream for different ports may come in one
cycle. A port takes whole TLPs from its two queues (one in each group). It
starts its next TLP from the group whose turn it is (group 0 first for even
ports and group 1 for odd ports, then the group that it did not start its last
TLP from) when that queue holds a TLP and the group admits a start (Jesi-EWC
specification, Group admission), and otherwise from the other queue. The order
of delivery between TLPs of the two streams on a port therefore depends on
arrival times and on the other ports and is not fixed, but the TLPs of one
stream reach a port in the order that they entered.

Port lanes
----------

Each port sends a continuous sequence of 8-cycle flits and 2-cycle SKP ordered
sets on its four lanes, one 64-bit word a lane a tx cycle. While the port's
transmit side is in reset, or has not yet loaded its settings after a reset,
every lane sends zero, from at most 5 tx cycles (8 core cycles) after
``tx_rst_nP`` or ``core_rst_n`` falls. The first thing sent after that is an
SKP ordered set, whose first word leaves at most 30 core cycles after the last
of the resets that held the port rises (``tx_rst_nP``, ``core_rst_n``, or
``cfg_rst_n`` held with them).

Flit layout
~~~~~~~~~~~

A flit is 256 bytes, sent as 8 beats of 32 bytes. Beat ``b`` holds flit bytes
``32b`` to ``32b+31``, and lane L carries bytes ``32b+8L`` to ``32b+8L+7``,
the lowest in bits 7 to 0.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 235
     - TLP field, 59 DWs of TLP bytes or NOPs
   * - 236
     - flit type: 0x00 idle, 0x01 payload
   * - 237
     - sequence number bits 9 and 8 (in bits 1 and 0)
   * - 238
     - sequence number bits 7 to 0
   * - 239 to 241
     - zero
   * - 242 to 249
     - CRC, most significant byte first
   * - 250 to 255
     - FEC parity, two bytes for each of three interleaves

The flit takes its size and the bounds of its four fields from the flit of
flit mode in the PCI Express Base Specification, Revision 6.0 (Physical Layer
Logical Block). Its contents are the block's own and are not claimed to
conform to that specification: the DLP bytes, the sequence numbering, the
CRC, the FEC, the SKP ordered set and the scrambling. The scrambler uses the
23-bit polynomial and the lane seeds of PCI Express, applied to the register
as written below, and its bit order has not been compared with the
standard's. The PHY quad and the link partner must use exactly the format
that Port lanes gives.

TLPs are packed DW by DW. A TLP starts on a DW boundary and fills whole DWs,
and the bytes after its last byte in its last DW are zero. A DW that holds no
TLP byte is a NOP (four zero bytes). A TLP may start in any DW of a flit's TLP
field and may continue into the TLP fields of the following numbered flits.
Once a TLP has started, every DW of the TLP field holds its bytes until it
ends: the transmit side never places a NOP inside a TLP. A flit whose TLP field
holds only NOPs is an idle flit, with type 0x00 and sequence number 0. Every
other flit is a payload flit, with type 0x01 and its own sequence number.

The CRC is CRC-64 with the polynomial 0x42F0E1EBA9EA3693, a start value of
zero, no reflection and no final inversion, over bytes 0 to 241 taken in
order, each byte most significant bit first.

The FEC has three interleaves. Interleave ``k`` is the bytes ``j`` of 0 to 249
with ``j mod 3 = k``, in increasing order ``m0, m1, ..., m(n-1)``. Its two
parity bytes are the remainder of ``M(x) x^2`` divided by
``g(x) = (x + 1)(x + a)``, where ``M(x) = m0 x^(n-1) + ... + m(n-1)``, over
GF(2^8) with the primitive polynomial ``x^8 + x^4 + x^3 + x^2 + 1`` and
``a = 0x02``. Byte ``250 + 2k`` is the coefficient of ``x`` and byte
``251 + 2k`` the constant.

Scrambling
~~~~~~~~~~

Each lane has a 23-bit scrambler state S, loaded at the end of a transmit
reset with 0x1DBFBC, 0x0607BB, 0x1EC760 and 0x18C0DB for lanes 0 to 3. For
each bit of a flit beat, from bit 0 to bit 63, the key bit is ``S[22]``, the
feedback is ``S[22] ^ S[20] ^ S[15] ^ S[7] ^ S[4] ^ S[1]``, and S becomes
``{S[21:0], feedback}``. The lane sends the flit bit XOR the key bit when
scrambling is on, and the flit bit alone when it is off. The state advances
on every flit beat, idle or payload, new or replayed, whether scrambling is on
or off, and holds during an SKP ordered set.

SKP ordered sets
~~~~~~~~~~~~~~~~

An SKP ordered set is two tx cycles, the same on all four lanes and never
scrambled: 0x9999999999999999, then 0xE199999999999999. One is sent at the
first flit boundary after the transmit side leaves reset. After that a set
is due at the first boundary at which at least ``SKP_INTERVAL`` flits have
been sent since the last one (every flit counts), and is sent there. An
``SKP_INTERVAL`` of zero stops all but the first.

A due set instead follows the flit that starts at its boundary when all of
these hold:

1. the set is not the first after a reset, and it was not already put off at
   the boundary before;
2. no replay starts at that boundary;
3. the flit that starts there is a new payload flit whose DW 0 holds TLP
   bytes;
4. DW 58 of the last flit sent other than a replayed one was a NOP.

Conditions 3 and 4 together mean that DW 0 holds the first DW of a TLP that
reached a drained port, or the next DW of a TLP that waited in idle flits
while 16 flits were outstanding. A due set therefore waits at most one flit
(8 tx cycles), it is then sent at the next boundary whatever that flit holds,
and two sets are never more than ``SKP_INTERVAL`` + 1 flits apart. A set that
was put off is not sent if the settings that take effect at the next boundary
make it no longer due (a larger ``SKP_INTERVAL``, or zero). The count
towards the next set starts at the set that was sent, as for any other.

Sequence numbers, ACK and NAK
-----------------------------

Payload flits are numbered 1 to 1023, and 1 follows 1023. After a transmit
reset the next number is 1 and the last acknowledged number (``AckD``) is 1023.
Differences below are taken modulo 1023, with the number 0 never in use. The
outstanding flits are those numbered after ``AckD`` up to the newest sent,
``OUT = (next - 1 - AckD) mod 1023``, at most 16. A flit takes its number, and
is outstanding, from the beat in which its first TLP DW is placed.

An ACK or NAK with number ``n`` is accepted if ``n`` is not zero and
``(n - AckD) mod 1023 <= OUT``. Otherwise it is dropped and counted in
``DROPS``. An accepted ACK(n) frees every flit up to n and sets ``AckD`` to n.
An accepted NAK(n) does the same, is counted in ``NAKS``, and asks for a replay
of every flit still outstanding. NAK(AckD) is therefore accepted, frees nothing
and replays all that is outstanding. A NAK that leaves nothing outstanding is
counted in ``NAKS`` and starts no replay.

Messages are accepted at most one a core cycle. A message that reaches the
partition while the previous one is still waiting to cross into the transmit
clock is merged with it: the merged message has the number of the message that
arrived last, is a NAK if either was, and is checked as one message, so a bad
number that arrives last drops both and counts once in ``DROPS``. A message
takes effect on the lanes (the first word of a replay, or a new payload flit
that it allows) at most 42 core cycles after it is sampled at the pins.

Messages are ignored while the port's transmit side is in reset, and a transmit
reset also drops the message waiting to cross. A message sampled at the pins at
the last two ``core_clk`` edges before ``tx_rst_nP`` rises (ports 0 and 1), or
at the last one (ports 2 and 3), may still reach the port after the reset,
where it is checked as any other and so is dropped and counted in ``DROPS``
unless its number is 1023. For ports 4 to 7 no message sampled before the rise
gets through. The link partner restarts its numbering with the reset, so that
every message that reaches the pins after ``tx_rst_nP`` rises names a flit sent
after the reset.

Replay
~~~~~~

At each flit boundary the transmit side chooses, in this order: a due SKP
ordered set, a flit of a replay, a new payload flit, an idle flit. A replay
sends the outstanding flits from the oldest to the newest, one a flit slot,
each exactly as first sent (before scrambling). It starts at the first flit
boundary after the NAK or timer that asked for it, and is counted in
``REPLAYS``. An ACK during a replay frees flits, and the replay continues
with its next flit that is still outstanding. A NAK during a replay starts it
again from the oldest outstanding flit at the next boundary, which counts in
``REPLAYS`` as a new replay.

The replay timer counts flit slots (8 tx cycles, SKP ordered sets not
counted) while a flit is outstanding and no replay is running. It is cleared
when an accepted message frees a flit and when a replay starts. When it
reaches or passes ``REPLAY_TIMER`` it starts a replay of every outstanding
flit. A ``REPLAY_TIMER`` of zero turns the timer off, which is safe only on a
return path that never loses an ACK or NAK.

New payload flits are sent only when fewer than 16 flits are outstanding and no
replay is running. A port whose TLP bytes wait while 16 flits are outstanding
sends idle flits. A TLP that has started continues in the next payload flit.

AXI4-Lite registers
-------------------

The slave takes a write when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
high and answers with ``s_axi_bresp`` of OKAY. It takes one transaction at a
time. Address bits 1:0 are ignored. An idle slave raises ``s_axi_arready``, or
``s_axi_awready`` and ``s_axi_wready``, at the first ``cfg_clk`` edge that sees
the request and raises ``s_axi_rvalid`` or ``s_axi_bvalid`` at the next, so
every access but a counter read is answered 2 ``cfg_clk`` cycles (4 core
cycles) after its request is raised. When a write and a read are presented to
an idle slave in one cycle, the read is taken first and returns the value from
before the write. Each byte with its ``s_axi_wstrb`` bit high is written.
Writes to read-only or unmapped addresses change nothing, reads of unmapped
addresses return zero, and every response is OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x45574301
     - block identifier
   * - 0x100 + 0x20P
     - ``REPLAY_TIMER``
     - RW
     - 64
     - 9:0, replay timer in flit slots, 0 off
   * - 0x104 + 0x20P
     - ``SKP_INTERVAL``
     - RW
     - 256
     - 11:0, flits between SKP ordered sets, 0 off
   * - 0x108 + 0x20P
     - ``LANE_CTRL``
     - RW
     - 1
     - 0: scrambling on
   * - 0x10C + 0x20P
     - ``STATUS``
     - RO
     - 
     - 0: transmit side in reset
   * - 0x110 + 0x20P
     - ``FLITS``
     - RO
     - 0
     - 31:0, new payload flits sent
   * - 0x114 + 0x20P
     - ``REPLAYS``
     - RO
     - 0
     - 15:0, replays started
   * - 0x118 + 0x20P
     - ``NAKS``
     - RO
     - 0
     - 15:0, NAKs accepted
   * - 0x11C + 0x20P
     - ``DROPS``
     - RO
     - 0
     - 15:0, ACKs and NAKs dropped

Unused bits read as zero. Counters wrap. A counter read takes a snapshot in the
port's transmit domain, so ``s_axi_rvalid`` rises at most 36 core cycles after
the read's address handshake. A read of a port whose transmit side is in
reset completes at once with the counter's reset value. A read of a port that
enters reset while the read waits completes at once with the reset value, or
with the snapshot if the transmit side had taken it before the reset.
``STATUS`` bit 0 follows the port's transmit reset, from ``tx_rst_nP`` or
``core_rst_n``, within 17 core cycles of the pin changing, and reads 0 from
the release on, also while the port still waits for its settings.

A settings write reaches the port's transmit side through a handshake, is taken
at the first flit boundary after it arrives and is used from the next one,
never in the middle of a flit. Every flit whose first word leaves the lanes 81
or more core cycles after the write's handshake uses it. All three settings of
a port travel together. After every reset of a port's transmit side, and after
a cfg reset, the current settings are sent again whatever was sent before. A
port sends nothing but zeros on its lanes until it has loaded its settings
after a transmit reset.

Resets
------

Each reset is asynchronous at its pin and is synchronized in every domain that
it clears. None has an order with respect to another.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``core_rst_n``
     - cell buffers, free lists, queues, arbiters, links, the partitions' core
       side and crossing FIFOs, the clock divider; holds every port's
       transmit side in reset
     - 32 core_clk cycles and 32 cycles of every tx_clkP
   * - ``tx_rst_nP``
     - port P's transmit side and crossing FIFO, from both sides
     - 32 tx_clkP cycles and 32 core_clk cycles
   * - ``cfg_rst_n``
     - settings to their defaults, the AXI4-Lite slave to idle
     - 32 core_clk cycles

During a core reset the cells in flight are lost. During a transmit reset of
port P alone, the partition drops the rest of any TLP that it had begun, takes
and drops every further cell of that TLP and of later TLPs for port P (so that
their credits return), and ignores ACK and NAK for the port. After the reset
every TLP whose first cell is sampled at the crossbar pins after ``tx_rst_nP``
rises is delivered, and a TLP that the port had not begun before is either
delivered or dropped whole. An AXI4-Lite read of the
port's counters completes at once with their reset values.

No interface accepts a transfer while the logic behind it is in reset.

Partition ports
---------------

``ewc_port`` has these ports. Every input but the clocks, resets, scan inputs
and ``acknak_*`` comes from a core_clk register in the top.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``, ``tx_clk``, ``scan_clk``
     - in
     - 1
     -
     - clocks; core_clk already carries scan_clk in shift mode
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, synchronized in the partition on both clocks
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - transmit reset
   * - ``link_valid``
     - in
     - 1
     - core_clk
     - a beat is on the link
   * - ``link_data``
     - in
     - 512
     - core_clk
     - beat bytes
   * - ``link_sop``, ``link_eop``
     - in
     - 1
     - core_clk
     - first and last beat of a TLP
   * - ``link_bytes``
     - in
     - 6
     - core_clk
     - valid bytes of the last beat minus one, read with ``link_eop``
   * - ``link_ready``
     - out
     - 1
     - core_clk
     - room in the link FIFO (below)
   * - ``acknak_valid``, ``acknak_nak``, ``acknak_seq[9:0]``
     - in
     -
     - core_clk
     - as at the top
   * - ``cfg_req``
     - in
     - 1
     - core_clk
     - settings request, four-phase with ``cfg_ack``
   * - ``cfg_replay_timer[9:0]``, ``cfg_skp_interval[11:0]``, ``cfg_scramble``
     - in
     -
     - core_clk
     - settings, held while ``cfg_req`` or ``cfg_ack`` is high
   * - ``cfg_ack``
     - out
     - 1
     - tx_clk
     - settings taken
   * - ``stat_req``
     - in
     - 1
     - core_clk
     - counter snapshot request, four-phase with ``stat_ack``
   * - ``stat_sel``
     - in
     - 2
     - core_clk
     - counter: 0 ``FLITS``, 1 ``REPLAYS``, 2 ``NAKS``, 3 ``DROPS``
   * - ``stat_ack``
     - out
     - 1
     - tx_clk
     - snapshot ready on ``stat_data``
   * - ``stat_data``
     - out
     - 32
     - tx_clk
     - loaded as ``stat_ack`` rises, then held until the next snapshot,
       also through a transmit reset
   * - ``stat_tx_reset``
     - out
     - 1
     - tx_clk
     - the transmit side is in reset
   * - ``laneL_data``
     - out
     - 64
     - tx_clk
     - lane data
   * - ``laneL_fwd_clk``
     - out
     - 1
     -
     - forwarded clock
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 
     - 8
     - scan_clk
     - the partition's eight chains

A cell crosses the link as one beat, or two when it holds more than 64 bytes.
Every beat but a TLP's last holds 64 bytes. ``link_sop`` marks the first beat
of a TLP and ``link_eop`` its last, which has ``link_bytes`` valid bytes minus
one. The partition drives ``link_ready`` from a register. The top sends at most
12 beats to a port from the cycle in which that port's ``link_ready`` is low at
the partition pin until it is high again, and none while the partition's core
side is in reset, where ``link_ready`` is low.

The settings handshake is four-phase. The top raises ``cfg_req`` with the
settings stable. The transmit side takes them at its next flit boundary and
raises ``cfg_ack``. The top then lowers ``cfg_req``, and the transmit side
lowers ``cfg_ack``. The counter handshake works the same way on ``stat_req``,
``stat_sel``, ``stat_ack`` and ``stat_data``, but the transmit side answers
without waiting for a flit boundary. In reset, ``cfg_ack`` and ``stat_ack``
are low and ``stat_tx_reset`` is high. ``stat_data`` keeps its last snapshot
in reset, because the top may still be taking it for a few core cycles after
``stat_ack`` falls.
