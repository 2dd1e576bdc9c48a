Jesi-EWC specification
======================

Jesi-EWC is the egress width converter of a 64 GT/s PCIe switch, which
carries four of them. Each takes TLP bytes from two x16 crossbar streams,
stores them in two groups of 128 cells of 128 bytes, and cuts them through
into PCIe 6 flits on eight x4 ports, each of which drives one PHY quad over
forwarded-clock lanes. The block absorbs the 4:1 rate difference between a
stream and a port, and it runs the link layer of every port: sequence
numbers, CRC, FEC, replay and SKP ordered sets.

The block is built in ASAP7 with a 709 ps core clock. The top level,
``ewc_top``, holds the cell buffer and eight copies of one hardened
partition, ``ewc_port``. What is seen at the pins and registers of both
levels is given in the Jesi-EWC interface. This specification gives the
structure behind it, its floorplan and clocking, and derives the main sizes
and margins. Figures that rest on the typical-only SRAM models, or on cell
counts that the first synthesis will correct, are estimates and are marked
as such.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - cells (estimate)
     - macros
     - routing layers
   * - ``ewc_top``
     - 1
     - 57,000, 23,650 of them registers
     - 32 two-port ``fakeregfile_128x64``, two groups of 16
     - M1 to M7
   * - ``ewc_port``
     - 8, ``u_port0`` to ``u_port7``
     - 42,000 each, 16,455 of them registers
     - 4 single-port ``fakeram7_128x64``
     - M1 to M6

The cell counts are those of the first synthesis at the SS corner (the
plan's estimates were 38,000 and 36,000). The block holds about 394,000 cells
and 64 macros. The partition's size is
set by ``BEAT_W``, the width of its TLP assembler (link FIFO read, aligner
and crossing FIFO). It defaults to 512 bits, a flit's worth of TLP bytes
every 4 core cycles, and may be set as low as 256 bits, a flit every 8 core
cycles. The links stay 512 bits at every setting. ``BEAT_W`` is chosen after
the first synthesis of both levels as the value whose partition count lies
nearest 36,000. If the count is far off at either end of the range, the
planned size is corrected instead, and no logic is added or cut to reach it.
The first synthesis gave 42,122 cells at 512 bits and 38,496 at 256, because
the link FIFO and the transmit side do not depend on ``BEAT_W``. At 256 bits
the aligner takes two cycles a link beat, and the testbench found NOPs inside
92- and 144-byte TLPs, so ``BEAT_W`` is 512 and the planned size is corrected
to 42,000 cells a partition.

Both macros come from the ASAP7 platform without GDS, so they are black boxes
in LVS. Their Liberty is typical only, so sign-off derates them by 10% and
every timing or power figure that rests on them is an estimate. Each sits
behind a wrapper with a behavioural model of the project's own, because the
platform's models are empty or have the wrong ports.

.. list-table::
   :header-rows: 1

   * - wrapper
     - contains
     - used in
   * - ``ewc_sram_2p``
     - ``fakeregfile_128x64``, write mask tied high, registered read 218 ps
       after ``rclk``
     - cell buffer
   * - ``ewc_sram_1p``
     - ``fakeram7_128x64``
     - replay buffer
   * - ``ewc_sync``
     - two-register synchronizer, first stage off the scan chains
     - every level signal that crosses a clock
   * - ``ewc_rst_sync``
     - three-register reset synchronizer with a synchronous output
     - every reset in every domain that it clears
   * - ``ewc_clk_gate``
     - ASAP7 ICG cell, test enable on ``scan_en``
     - wide registers loaded with an enable
   * - ``ewc_clk_mux``
     - fixed inverter and AO22 cells that select ``scan_clk`` in test mode
     - clock roots
   * - ``ewc_fwd_clk``
     - inverting forwarding cell with a delay matched to a lane register
     - forwarded clocks

Units of ``ewc_top``:

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - clock
     - function
   * - ``ewc_ingress``
     - 2
     - core
     - input register, cell write, descriptor enqueue, credit return
   * - ``ewc_cell_buffer``
     - 2
     - core
     - 16 ``ewc_sram_2p`` side by side, 128 cells of 1,024 bits, one write
       and one read a cycle
   * - ``ewc_free_list``
     - 2
     - core
     - free cell indices of one group, one pop and one push a cycle
   * - ``ewc_queue``
     - 2
     - core
     - a linked list of cell descriptors for each port, next-cell and
       descriptor tables in registers
   * - ``ewc_read_arb``
     - 2
     - core
     - grants one port's head cell a cycle
   * - ``ewc_link_tx``
     - 8
     - core
     - beat register, hold register for a cell's second beat, link pipeline
       register
   * - ``ewc_acknak_pipe``
     - 1
     - core
     - ACK/NAK input registers on the east edge and the band registers to
       each partition
   * - ``ewc_regs``
     - 1
     - cfg
     - AXI4-Lite slave, settings, counter read-out, settings and snapshot
       handshakes

Units of ``ewc_port``:

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``ewc_link_rx``
     - core
     - input register, 16-beat link FIFO, ``link_ready`` register
   * - ``ewc_aligner``
     - core
     - packs each TLP DW by DW into a contiguous stream with start and end
       marks, ``BEAT_W`` bits a cycle
   * - ``ewc_cdc_fifo``
     - core to tx
     - that stream, ``BEAT_W`` bits an entry, Gray pointers, read 256 bits a
       tx cycle
   * - ``ewc_flit_tx``
     - tx
     - places TLP bytes into flits 32 bytes at a time, NOP padding, DLP,
       CRC and FEC
   * - ``ewc_replay``
     - tx
     - 16-flit replay buffer, one ``ewc_sram_1p`` a lane, ACK and NAK,
       replay timer, replay reads
   * - ``ewc_lane_tx``
     - tx
     - SKP insertion, striping, four scramblers, output registers, forwarded
       clocks
   * - ``ewc_port_stat``
     - tx and core
     - counters in the transmit domain, read through a snapshot handshake

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
     - insertion delay
     - clocks
   * - ``core_clk``
     - pin, north edge
     - 709 ps
     - 21 ps
     - at most 645 ps
     - ingress, cell buffer, queues, arbiters, links, and in each partition
       the link receiver, aligner and crossing FIFO write side
   * - ``cfg_clk``
     - divider register at the root of the core tree
     - 1,418 ps
     - 43 ps
     - at most 765 ps
     - AXI4-Lite slave and register file
   * - ``tx_clk0`` to ``tx_clk7``
     - pins, south edge, one under each port
     - 1,000 ps
     - 30 ps
     - at most 380 ps from the partition pin
     - the partition's transmit side
   * - ``phyP_laneL_fwd_clk``
     - generated from ``tx_clkP`` by ``ewc_fwd_clk``
     - 1,000 ps
     - 30 ps
     -
     - the PHY's capture, four a port
   * - ``scan_clk``
     - pin, west edge, and a pin on each partition's north edge
     - 10 ns
     - 300 ps
     -
     - every register, in shift mode only

Setup uncertainty is 3% of each period, and hold uncertainty is 8 ps for
every clock. Skew is held to 60 ps within a partition and 120 ps across the
hierarchy.

The derivations in this specification take the nominal periods. Those that
compare the two clocks hold while the ratio of the ``core_clk`` period to
the ``tx_clkP`` period stays at most 2% above 0.709, that is 0.723. The
tightest is the sixth streaming port of a group (Cell gap), which takes a
cell in 6 core cycles, 4.25 ns, while the lanes send one in 4.34 ns. At a
ratio of 0.723 five core cycles take 3.62 ns of the 4 tx cycles in the cell
gap, and the refill takes 559 of the 700 bytes (Crossing FIFO), or 698 for a
settled port beside two starting ports with six places (Cell gap). A down
spread of ``tx_clkP`` only lowers the ratio, and a down spread of
``core_clk`` of up to 0.5%, as PCIe spread-spectrum clocking gives, stays
within it. The latency and throughput figures are counted in cycles of
each clock at the nominal periods. The constraints time every path at the
nominal periods, so a clock that runs faster than nominal is not covered by
them, and the response times in cycles (Response times) hold at the nominal
periods only.

The insertion limit of ``core_clk`` is shared between the top's trunk and
each partition's own tree. The farthest partition ``core_clk`` pin lies
about 820 um from the die's ``core_clk`` pin at the north centre, and the
best trunk of the earlier outline ran about 0.54 ps/um, so the trunk to each
partition pin is budgeted at 440 ps at SS and the partition's inner latency
at 180 ps, which leaves 25 ps. The partition places its core-clock registers
round its ``core_clk`` pin to keep that figure. The trunk is built of placed
buffers on wide upper-layer wires over the band, the near partitions' pins
are delayed to the far ones', and the top's own registers are balanced to
the partitions' registers. In shift mode ``scan_clk`` reaches every clock
multiplexer (the core root, the ``cfg_clk`` one and each partition's
``tx_clk`` one) through one balanced distribution, so the two trees of a
partition see it within the hold margin of each other.

``cfg_clk`` is declared as a clock generated from ``core_clk`` and divided by
two, and paths between the two are timed as synchronous. The divider stops
only while the core domain is in reset. The tx clocks are asynchronous to
``core_clk`` and to each other. Every crossing is bounded by a maximum delay
of one core period (709 ps) without clock latency, and its hold check is
removed. The bound keeps the bits of a Gray pointer, and the data that a
handshake holds, settled before the receiving synchronizer can use them. No
clock groups are declared.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
   * - crossing FIFO entries
     - core to tx
     - published Gray write pointer through ``ewc_sync``, one step a core
       cycle at most
   * - crossing FIFO space
     - tx to core
     - Gray read pointer through ``ewc_sync``
   * - ACK and NAK
     - core to tx
     - held message with a toggle, merged while one waits
   * - settings
     - core to tx and back
     - four-phase ``cfg_req`` and ``cfg_ack``
   * - counter snapshot
     - core to tx and back
     - four-phase ``stat_req`` and ``stat_ack``, ``stat_data`` held from
       the snapshot to the next one, also through a transmit reset
   * - transmit reset state
     - tx to core
     - ``stat_tx_reset`` through ``ewc_sync``
   * - resets
     - pin to every domain
     - ``ewc_rst_sync``

The crossing FIFO publishes its write pointer from a register that moves
at most one entry a core cycle towards the write pointer. While the first
entry of a TLP is held until the TLP's first cell is in (Crossing FIFO), the
published pointer stops at that entry. After the release it publishes the
held entry at once and the rest of the first cell, at most two more entries
at ``BEAT_W`` 512, one a core cycle. The held entry is thus seen at the same
edge as before, so the cut-through latency does not change. Two steps one
core period apart reach the read side at most two tx cycles apart, and the
read side needs two tx cycles to send a 64-byte entry, so it never waits for
the next entry of the first cell. Entries written back to back after a
release are published at most two core cycles after their write, which only
happens while the crossing FIFO runs ahead of the read side, and which the
refill margin of 4.7 ns covers. At ``BEAT_W`` 256 an entry lasts one tx
cycle, so the read side could overtake the steps inside the first cell, and
that width also misses the latency limit (Cut-through latency).

The modes are ``func`` (``test_mode`` 0, ``scan_en`` 0) and ``shift``
(``test_mode`` 1, ``scan_en`` 1). In shift mode every register runs on
``scan_clk`` through an ``ewc_clk_mux``. The top has one at the root of
``core_clk`` and one after the ``cfg_clk`` divider, so a partition's
``core_clk`` pin already carries ``scan_clk`` in shift mode. Each partition
has one beside its ``tx_clk`` pin, fed from a ``scan_clk`` pin,
because the die's ``tx_clkP`` pin lies directly under the partition's pin
and the top has no room between them.

Other timing exceptions
~~~~~~~~~~~~~~~~~~~~~~~

``cfg_run`` in ``ewc_cfg_reset`` holds the AXI4-Lite handshake outputs and
the slave's state low until the cfg domain has left reset. It is a
``core_clk`` register that loads only in two kinds of core cycle. In the
first, ``cfg_phase`` is high, and the cycle ends on a rising edge of
``cfg_clk``, because the divider register takes ``cfg_phase`` one core cycle
later and drives ``cfg_clk``. In the second, the divider's reset register
(``divider_reset_n``) is low, so the divider loads ``cfg_phase`` low at the
end of the cycle, and the core edge after that is no ``cfg_clk`` edge.
Wherever ``cfg_run`` changes, the next ``cfg_clk`` edge is therefore at least
a whole ``cfg_clk`` period (1,418 ps) away, and an AXI4-Lite master, which
samples only at those edges, gets 1,418 - 640 = 778 ps. Its paths into the
``cfg_clk`` domain, the AXI4-Lite outputs included, have a setup multicycle
of 2 core periods counted at the launch, and a hold multicycle of 1 that
keeps the hold check at the common edge. This follows from the register's
enable alone and stands as the proof.

A cfg reset alone takes ``cfg_run`` low at the first ``cfg_clk`` edge after
the synchronized reset falls, one or two core cycles after it. A cfg reset
that comes while a core reset stops the divider takes it low at the next
core edge, so the master's first sample after ``cfg_clk`` starts again finds
the outputs low and never a handshake from before the core reset.

In shift mode the partition drops the hold check into the first stage of
each synchronizer. That register is on no scan chain, and its only load is
the second stage, a scan register that takes its scan input while
``scan_en`` is high, so nothing that the first stage captures in shift is
ever observed. The check had asked for hold buffers on the ``cfg_req`` and
``stat_req`` paths that the functional mode's crossing bound then missed.
Those two ports reach nothing but first stages, so in shift mode they carry
no input delay and are bounded as asynchronous inputs to 2.5 ns, the scan
ports' budget, with no hold check.

In shift mode the crossbar inputs carry no input delay and are bounded as
asynchronous inputs to 2.5 ns, the scan ports' budget, with no hold check.
Each input feeds only the input registers of its ingress writer
(``ewc_ingress`` loads the word at the pins, and ``xbarI_valid`` passes only
the gate with ``xbarI_ready`` and the register's reset), and these are scan
registers (Scan and clock gating). The equivalence check proves the routed
netlist equal to the RTL. With ``scan_en`` held high every one of them loads
its scan input, so no crossbar input decides any register's next state in
shift mode, and a hold check there would guard nothing. The timer would
still make one against a clocked input, because the scan register's D hold
arc carries no condition on SE. On the routed top of commit f2d9d2a the
shift-mode paths from the crossbar inputs end on 2,074 endpoints, one for
each input bit, all of them D pins of SDFHx1 registers (``make
shift-inputs``).

In the functional mode ``scan_en`` and ``test_mode`` are held low, so no scan
input decides a register's next state and no scan output is sampled. The
scan ports keep their functional port delays, and their paths are bounded to
2.5 ns, the budget that the shift mode gives them, in place of the core
period. ``core_rst_n`` runs from the north edge to every partition, up to
1.1 mm, and reaches only the first register of each reset synchronizer. The
reset pins are bounded to three core periods (2,127 ps) without clock
latency and have no hold check, which keeps the spread of their arrivals
far below the 32-cycle minimum reset. Each ingress writer takes
``core_rst_n`` through a synchronizer of its own for ``xbarI_ready``. The
pin reaches its first stage within those three core periods, the next edge
may find it inside the setup window and the one after surely takes it, two
more stages follow, and the crossbar samples ``xbarI_ready`` at the edge
after that, so the interface promises its fall within 3 + 2 + 2 + 1 = 8 core
cycles.

Forwarded clocks
~~~~~~~~~~~~~~~~

Each lane's 64 data bits are launched by rising-edge ``tx_clk`` scan
registers placed in a cluster above that lane's pins. Its forwarded clock is
``tx_clk`` inverted by ``ewc_fwd_clk``, fed from the same leaf of the tree.
A data bit leaves its SLVT lane register (``SDFHx1``) through an ``INVx4``
output cell. The wrapper holds two delay stages that stand in for the
register's clock-to-output, and ends in the same ``INVx4`` into the same
load, so clock and data leave through one cell type. The layout makes the
delay stages an SLVT ``HB4xp67`` and an LVT ``BUFx3``. The buffer drives the
output inverter, whose input capacitance range moves a hold buffer's delay
by about 6 ps, and the SLVT stage keeps the clock's fall near the middle of
the window at SS and FF. Its cells are kept with ``dont_touch``.

The lane leaves take a branch of their own from the ``tx_clk`` multiplexer,
which stands at the ``tx_clk`` pin, and the rest of the tree is built below
the same point. The branch carries delay cells only until the lane registers
lie within 50 ps of the latest ``tx_clk`` register, so the lanes come at the
early end of the tree and their clock-to-output arcs stay short. An inverter alone switches in 9 to 14 ps at SS against
the register's 54 to 91 ps, so it would lead the data by more than the 50 ps
window. The top buffers each data bit and each forwarded clock with the same
cell, load and wire length in the strip under the partition. Data then changes on the falling edge of the forwarded clock,
and the PHY captures on its rising edge half a period later.

The constraints compare each data pin with the falling edge (a multicycle of
0 for setup and -1 for hold) in a window of ±50 ps at the pins, at SS and
FF. Data is then stable from 50 ps after the falling edge to 50 ps before the
next one, so the PHY sees 500 - 50 = 450 ps of setup and of hold around its
capture edge against the 130 ps that it needs. That leaves 320 ps on each
side for the package and the board. The four forwarded clocks of a port lie
within 80 ps of each other.

The multicycle paths are true by construction, which stands as their proof.
A lane register and its forwarded-clock cell take the same edge of ``tx_clk``
from one leaf, and the cell inverts it, so the word launched by a rising edge
changes at the falling edge of the forwarded clock made from that same edge.
A setup multicycle of 0 and a hold multicycle of -1 check both setup and
hold against that edge, and so measure the word's offset from the edge that
launched it, which is the window itself. The PHY's capture on the rising edge half a period later lies
outside the block and is not timed here.

Data flow
---------

Top level
~~~~~~~~~

Each crossbar word is one cell of one TLP, and a stream sends a TLP's cells
in order with at most three idle cycles between two of them. The ingress
writer of stream I takes the word into its input register, writes it into
group I at an address that the free list popped in advance, and appends the
cell's descriptor (first and last flags, valid bytes, port) to that port's
queue in group I. Stream I writes only group I, so a group takes at most one
new cell a cycle.

A port has one queue in each group and takes whole TLPs from the two in
turn when both hold one. Even ports begin on group 0 and odd ports on group
1. A port that is part way through a TLP is streaming from that group. Each
cycle the read arbiter of a group grants one port whose link has room,
a streaming port ahead of one that starts a TLP (Group admission), reads
the cell, frees it at once and returns its credit. The port's
link register sends the cell as one 512-bit beat, or two when it holds more
than 64 bytes. One pipeline register in the band carries every link, so all
ports see the same latency.

Credits are counted per stream and per port, 16 cells each. Eight ports of
16 credits make 128 cells, exactly a group, so a stream that holds a credit
always finds a free cell, and a stalled port ties up only its own share.

ACK/NAK messages and the settings and counter handshakes enter on the east
edge and run along the band to every partition, registered at least every
400 um.

Partition
~~~~~~~~~

The link receiver registers each beat at the pin and writes it into the link
FIFO. The aligner reads at most one beat, and so at most one TLP, a core
cycle. It packs the TLP's bytes DW by DW into a contiguous stream with start
and end marks and writes it into the crossing FIFO, ``BEAT_W`` bits an
entry. Several short TLPs share one entry.

The transmit side sends flits back to back, 8 tx cycles each, and decides
their content 32 bytes at a time as they go out. A TLP may start once its
first cell, or the whole TLP if it is shorter, is visible on the read side
of the crossing FIFO. It then takes the first free DW of the next beat to be
composed, which may be any of the 59 DWs of the current flit's TLP field
(DWs 56 to 58 in beat 7). The DLP, CRC and FEC occupy the flit's last 20
bytes, so the flit's type and sequence number are settled only in beat 7,
and a flit that began with NOPs becomes a payload flit when a TLP starts in
it. The CRC and FEC accumulate beside the data path over the first seven
beats and finish in the eighth.

At each flit boundary the transmit side chooses, in this order, a due SKP
ordered set, a flit of a replay, and the next flit (Jesi-EWC interface,
Replay). A due set may follow one flit that starts a TLP on a drained port
(Cut-through latency). The sequence numbers and the replay state both live in the transmit
domain. The replay buffer keeps one lane's 64 bits of every beat in each
SRAM, after striping and before scrambling, so a flit takes 8 rows and 16
flits fill the 128 rows. It is written while a flit goes out and read only
during a replay. The write is taken one stage ahead of the replay select, so
a replay can start at the boundary right after a new flit with one port on
the SRAM. Striping, scrambling and SKP insertion follow, and each lane's
output registers launch the word at the pins.

Settings reach the partition through shadow registers and the settings
handshake, and the transmit side takes them at a flit boundary. Counters are
kept in the transmit domain and read through the snapshot handshake.

Throughput
----------

Line rate
~~~~~~~~~

Four lanes of 64 bits at 1 GHz carry 32 bytes a tx cycle, 32 GB/s. A
256-byte flit therefore takes 8 tx cycles, and its 236-byte TLP field gives
a port 236 / 8 = 29.5 GB/s of TLP bytes at full rate. An SKP ordered set
takes 2 tx cycles every ``SKP_INTERVAL`` flits, 2 / (8 × 256) = 0.1% of the
time at the default interval. SKP cycles are left out of the throughput
figure, so full rate is 8.0 tx cycles per flit. The figure
``tx_cycles_per_flit`` is, for the worst port over a steady window, the tx
cycles not spent on SKP ordered sets times 236, divided by the TLP bytes
(whole DWs) sent in new payload flits.

Group admission
~~~~~~~~~~~~~~~

A group reads one cell a core cycle, 1 / 0.709 ns = 1.41 G cells/s, or
180.5 GB/s of full cells. A port at full rate sends 29.5 GB/s of TLP bytes,
29.5 × 0.709 / 128 = 0.163 full cells a cycle, so five streaming ports take
0.82 of a group's reads and six take 0.98. A port that streams from a
group holds one of its places, and the arbiter of each group keeps these
rules.

1. A streaming port's next cell goes ahead of every start, and so does the
   first cell of the next TLP of a port that keeps its place (rule 6). A
   port that starts a TLP, a one-cell TLP included, therefore delays a TLP
   already under way only under rule 7.
2. Among streaming ports the one granted least recently goes first. A
   granted port moves behind every port that does not move in the same
   cycle, and so does a streaming port whose link is full. A port passed
   over because its next cell has not arrived keeps its place in that
   order. Starts are served in the same order.
3. A port with a place is settled once the arbiter has seen its link full
   since it took the place (it sees ``link_ready`` two cycles late, so the
   full link may still hold the end of the port's previous TLP). Each
   time the link of a settled port has room again, the partition holds at
   least 700 bytes (Crossing FIFO, the refill). A port is starting from the
   grant that gives it a place until its fourth cell is granted or its TLP
   ends.
4. A port may start a TLP from a group while fewer than five ports hold
   places in it, or while five hold places and at most one of them is
   starting. At most six ports therefore hold places under this rule, and
   of six at most two are starting.
5. A starting port's second, third and fourth cells go ahead of the order
   of rule 2 from the fifth cycle after the grant of the cell before (from
   the fourth beside a second starting port, a port in its fifth cycle
   first), while six places or more are held, or up to the sixth cycle when
   six were held at some time since that grant. With six places a starting
   port therefore takes them no later than five cycles after the cell
   before.
6. A port keeps its place from one TLP to the next when it takes both from
   the same group. In the cycle after the grant of a TLP's last cell, it
   keeps the place if that cell was full, it has a cell in the group and
   its other group cannot take a TLP for it. The TLP's first cell has passed the port's turn to the
   other group, so the turn never keeps the place. Its next TLP needs no
   admission and the port is not starting. Otherwise the place is given up
   in that cycle, which happens to at most one port of a group a cycle.
7. A start that has asked for eight cycles goes ahead of the streaming
   ports that are not starting, when none of those asks, at most once in
   eight cycles in each group.
8. A port is parked while its link has been full for 63 cycles. While six
   ports hold places, all of them settled, none of them starting and at
   least one parked, a seventh place is lent to a port whose TLP has at
   most four cells, all of them in its queue, and which has no cell in its
   other group. One place is lent at a time, and it is given up at the end
   of its TLP.

A one-cell TLP takes no place, but a port that keeps its place keeps it
through one. A port whose turn falls on a group that admits no start takes
a TLP from its other group if that one holds a TLP and admits it.

Rule 4 lets a sixth port share the group's spare reads with five ports at
full rate, and it lets a port start while the five streaming ports of its
group are stalled (a replay, 16 flits outstanding), because a stalled
port's link is full and it takes no reads. It admits no sixth port beside
two starting ports, because a port that has just started needs a cell in
every five cycles (Cell gap), and rule 5 can keep that bound for two ports
but not for three. A port in its first four cells is the one whose
partition buffer may be empty, so starting rather than settled is what
rule 4 counts, and a five-port group whose ports end and start long TLPs
one after another still admits a sixth.

Rule 6 keeps back-to-back TLPs of one port in one group out of the
admission, so a port with short TLPs queued streams them as one long TLP,
and it does not wait for a cycle in which no streaming port asks. After a
full last cell the next TLP's first cell comes within the bound of a next
cell, so the lanes meet the two TLPs as one stream of full cells. After a
short one the lanes may finish the TLP ahead of the next first cell, and
that TLP then starts from one cell, as a starting port does. Rule 7
bounds the wait of a start beside streaming ports that fill their links,
which ask in every cycle until they are full. Rule 8 lets a port run beside
six stalled ports of its group. Its TLP is short, so when the stalled ports
open again the group carries a seventh port for at most the three cells
that rule 5 serves, and a parked port has taken no reads for 63 cycles.
The place is lent only to a TLP that is whole in the queue, because the
arbiter cannot know the length of one still arriving. A port settles once
its link has been full, which can happen within its first four cells, so
settled ports alone do not rule out a starting one, and the lend waits
until none is starting. The other group sees this one as full while it
only lends, so it could start the same port in the same cycle. A port with
a cell in its other group is therefore not lent a place, and it takes its
TLP there or waits for an admitted start. A longer TLP of a seventh port
waits until a place is given up.

Read rate by TLP size
~~~~~~~~~~~~~~~~~~~~~

A cell holds bytes of one TLP only, so a TLP of ``n`` bytes takes
``ceil(n / 128)`` cells, and the group's read rate in TLP bytes is 1.41 G/s
times the bytes per cell. Eight ports at full rate take 8 × 29.5 = 236 GB/s
of TLP field (whole DWs). A single port is also limited by its aligner to one
TLP a core cycle, 1.41 G TLPs/s, which binds only for TLPs of 20 bytes or
fewer.

.. list-table::
   :header-rows: 1

   * - TLP bytes
     - cells
     - bytes per cell read
     - both groups (GB/s)
     - share of 8 ports at full rate
     - one group (GB/s)
     - one port alone, aligner bound
   * - 20
     - 1
     - 20
     - 56.4
     - 24%
     - 28.2
     - 28.2 GB/s, 96%
   * - 64
     - 1
     - 64
     - 180.5
     - 76%
     - 90.3
     - full rate
   * - 128
     - 1
     - 128
     - 361.1
     - full rate
     - 180.5
     - full rate
   * - 129
     - 2
     - 64.5
     - 181.9
     - 79%
     - 91.0
     - full rate
   * - 144
     - 2
     - 72
     - 203.1
     - 86%
     - 101.6
     - full rate
   * - 256
     - 2
     - 128
     - 361.1
     - full rate
     - 180.5
     - full rate
   * - 512
     - 4
     - 128
     - 361.1
     - full rate
     - 180.5
     - full rate
   * - 1,024
     - 8
     - 128
     - 361.1
     - full rate
     - 180.5
     - full rate
   * - 2,048
     - 16
     - 128
     - 361.1
     - full rate
     - 180.5
     - full rate

The share for 129 bytes counts the 132 bytes of whole DWs that such a TLP
takes in the flit. Spread evenly over both groups, one-cell TLPs reach full
rate from 84 bytes and two-cell TLPs from 168 bytes, since 236 / (2 × 1.41)
= 84 bytes a read are needed. Every TLP of three cells or more reaches it.
Below those sizes idle flits go out while queues hold data. No fix exists
within the required cell buffer of one 1,024-bit read per group and cycle
and 128-byte cells.

Test traffic
~~~~~~~~~~~~

The throughput target is measured at full load. Both streams run at full
rate under credits, TLPs are spread evenly over all eight ports, and their
sizes are a mix of 256, 512, 1,024 and 2,048 bytes, all whole cells. The
groups then need 236 / 361.1 = 65% of their reads and the target of 8.0 tx
cycles per flit is reachable. A 2,048-byte TLP uses all 16 credits of its
port on its stream, so the next TLP of that stream for that port can start
only after the last cell has been read. It must arrive while the port sends
the TLP from its other group, 2,048 / 29.5 = 69 ns or 98 core cycles, and
the crossbar model must keep to that.

The bound run measures the read-rate bound. It feeds every port from one
group with 20-byte and then 144-byte TLPs, and one port alone with 20-byte
TLPs, and prints its figures beside these expected values:

.. list-table::
   :header-rows: 1

   * - traffic
     - bound (GB/s)
     - tx cycles per flit
   * - 20 bytes, eight ports, one group
     - 28.2
     - 66.9
   * - 144 bytes, eight ports, one group
     - 101.6
     - 18.6
   * - 20 bytes, eight ports, both groups
     - 56.4
     - 33.5
   * - 144 bytes, eight ports, both groups
     - 203.1
     - 9.3
   * - 20 bytes, one port alone
     - 28.2
     - 8.4

Cut-through latency
-------------------

Latency runs from the ``core_clk`` edge that samples a TLP's first cell on
``xbarI_*`` to the ``tx_clk`` edge that launches the lane word holding its
first byte. The specification allows 14 core and 6 tx cycles, 14 × 0.709 +
6 × 1.0 = 15.9 ns, without contention. The worst case is a TLP that arrives
at an idle port at the worst phase of both clocks.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - cycles
     - elapsed (ns)
   * - ingress input register
     - core
     - 1
     - 0.71
   * - cell write
     - core
     - 1
     - 1.42
   * - enqueue and read grant
     - core
     - 1
     - 2.13
   * - SRAM read, read mux into the port's beat register
     - core
     - 2
     - 3.55
   * - link pipeline register in the band, partition input register
     - core
     - 2
     - 4.96
   * - link FIFO, aligner
     - core
     - 2
     - 6.38
   * - second beat of the first cell, crossing FIFO write
     - core
     - 2
     - 7.80
   * - write pointer seen on the read side, with up to one cycle of phase
     - tx
     - 3
     - 10.80
   * - wait for a DW slot
     - tx
     - 0 or 1
     - 11.80
   * - placement and replay select, striping, scrambler into the output
       register
     - tx
     - 3
     - 14.80

The worst case is 11 core and 7 tx cycles, 7.80 + 7.00 = 14.8 ns, 1.1 ns
inside the limit. The crossbar word is written into the cell buffer straight
from a plain input register, and the descriptor reaches the queue in the
next cycle, so that neither the pins nor the free list meet a clock gate,
whose clock comes early in the tree. A TLP never waits for a flit boundary, because it may
start at any DW of the current TLP field. The wait of one tx cycle occurs
when its first cell becomes visible in the cycle in which the next beat is
already being composed. At ``BEAT_W`` 256 a cell fills four crossing FIFO
entries instead of two, and the worst case becomes 13 core and 7 tx cycles,
16.2 ns, beyond the limit, which is one more reason for 512.

An SKP ordered set that falls due at the boundary where a TLP's first DW
is waiting on a drained port follows that flit instead (Jesi-EWC interface,
SKP ordered sets), so the TLP takes DW 0 at once. Sending the set first was
derived to give 11 core and 9 tx cycles, 16.8 ns, by adding the set's two
cycles to the wait for a DW slot. The RTL places a first DW in the cycle in
which it becomes visible, so the two do not add, and with the set always
first the latency run measured 15.799 ns (11 core and 8 tx cycles) at the
exact worst phase, 0.1 ns inside the limit. Putting the set off keeps that
margin for the synchronizers' clock-to-output and the clock trees, which
the zero-delay simulation leaves out.

A set is put off only once. If the next TLP's first DW waits at the
following boundary, the set goes first, and that TLP measured 15.291 ns.

The limit holds with a set due, because the PHY's clock compensation needs
the sets and a TLP cannot choose to miss them. The latency run measures both
cases. It first sweeps the arrival phase over a whole flit with no SKP
ordered set due. It then sets ``SKP_INTERVAL`` to 4 and sends one TLP of one
cell against each of 30 SKP ordered sets a port, each arriving 0.2 ns later
against its set, from 16.5 ns before the set's first word leaves, so that the
first DW falls due in every tx cycle around that boundary. At least 5 TLPs of
each port must start in the beat right after a set. Two directed trials then
reach the exact worst phase, which the 0.2 ns steps only come near. With
``SKP_INTERVAL`` at 1 a one-cell TLP arrives so that its crossing FIFO write,
11 core cycles after the sample, falls on a tx edge, and so that without a
set its first DW would leave in the set's first word, or in its second word
in the other trial. The trial takes the first port that reaches that phase,
prints each figure, and prints the worse as ``cut_through_skp_directed_ns``.
A third trial repeats the first-word phase with a second TLP sampled 12 core
cycles after the first, so that its first DW waits at the next boundary,
where a set that was put off must go first.
The run prints the worst figure of all cases as ``cut_through_ns`` and fails
above 15.9 ns.

Streaming and buffers
---------------------

Cell gap
~~~~~~~~

Once a TLP has started, the transmit side must never place a NOP inside it,
so every cell must be visible on the read side of the crossing FIFO before
the bytes ahead of it have gone out. The transmit side sends at most 32
bytes a tx cycle, so a 128-byte cell lasts at least 4 tx cycles.

Grants of one TLP. Let a streaming port be granted in cycle ``t``, let its
link have room from then on, and let its next cell be in the queue from
cycle ``r``, the first cycle in which its request reaches the arbiter. The
requests are registered, so ``r`` is at least ``t + 2``, and the port is not
granted in cycle ``t + 1`` in any case. Only a port older than it in the
order of rule 2 can take a grant from it, and every port that is granted
becomes younger than it. A port older than it that does not ask has either a
full link, and then it has become younger, or no cell, and only the port
whose TLP the stream is writing can lack one. From cycle ``max(r, t + 2)``
on, each cycle therefore grants either the port or an older one, and each
older port at most once. With two or more older ports one of them also
takes cycle ``t + 1``, because at most one of them lacks a cell, so with at
most five streaming ports at most three are left at ``t + 2`` and the port
is granted by cycle ``max(r, t + 5)``. With one older port the bound is
``max(r, t + 3)``. A port whose own link was full after cycle ``t`` has
moved back in the order, and its next grant is bounded by the refill
instead (Crossing FIFO). Rule 7 lets a start pass a port that is not
starting at most once in eight cycles, which moves that one grant to
``max(r, t + 6)``, and it never passes a starting port. The first cell of
the next TLP in a kept place (rule 6) is served in the streaming order
within the bound of the cell before it. The TLP before ended in a full
cell, so the two reach the lanes as one TLP would, and the bounds below
hold for the pair.

Cell ``k + 1`` of a TLP reaches its group at most 4 core cycles after cell
``k``, because the stream leaves at most three idle cycles between them. Its
request then reaches the arbiter one cycle later, at most 4 cycles after the
grant of cell ``k``, so two grants of one TLP are at most 5 core cycles,
3.55 ns, apart, or 6 where rule 7 passes a port beyond its fourth cell.
Starts take no other cycle from a streaming port (rule 1), so this holds
whatever the other ports start.

The pipeline from grant to crossing FIFO write has a fixed length, so two
writes are at most 3.55 ns apart. The read side sees each write at the first
tx edge after it plus a fixed synchronizer delay, so two writes 3.55 ns
apart are seen at most ``ceil(3.55)`` = 4 tx cycles apart. The remaining
0.45 ns covers the synchronizer's sampling uncertainty. Because a TLP starts
only when its first cell is visible, cell ``k + 1`` is visible at most
``4k`` tx cycles after the start, and the transmit side cannot need it
earlier. The last 20 bytes of every flit and any SKP ordered set only add
time. When the port's link is full the arbiter skips it, but the link and
crossing FIFOs then hold more than the refill needs (below), so the gap does
not reach the lanes.

Six streaming ports. With six, the same argument gives a grant by cycle
``max(r, t + 6)`` to a port that no due grant of rule 5 passes. A starting
port takes its second, third and fourth cells within 5 cycles, and every
later one within 6 and one more for each due grant of a second starting
port that passes it. Two starting ports never share a due cycle. Each is
granted in a cycle of its own, its window runs from the fourth cycle after
its last grant to the fifth, or opens in the cycle after its cell arrives
when that comes later, and two cells never arrive in one cycle, so the port
in its fifth cycle always finds it free. Counted over the flit layout from the
worst starting DW, cell ``k + 1`` is then needed no earlier than 4, 8, 12,
17, 21, 25 and 29 tx cycles after the start for ``k`` = 1 to 7. It is
written no later than 3.5, 7.1, 10.6, 14.9, 19.1, 23.4 and 27.7 ns after the
first cell, and seen within that time plus the 0.45 ns of sampling
uncertainty, rounded up to a tx cycle: 4, 8, 12, 16, 20, 24 and 29 tx
cycles. The first three cells have the margin of five streaming ports.
Beyond them the margin is least at ``k`` = 7, 0.9 ns before rounding, and
it grows beyond, because 6 cycles (4.25 ns) are less than the 4.34 ns in
which the lanes send 128 bytes of TLP field. A settled port waits
behind at most five older ports and three due grants of each starting
port, so with two starting ports its turn comes within 11 cycles of its
request instead of the 5 that the refill counts: (12 + 11 + 3) × 0.709 + 3
= 21.4 ns, in which the read side sends 686 bytes of the 700 that the
partition holds when the link has room again.

Seven places. A seventh place is lent only beside six settled ports that
are not starting, of which one is parked (rule 8), so the lent port is the
only starting port.
Its TLP has at most four cells, all queued, and rule 5 serves its second
to fourth within 5 cycles each. A parked port whose link opens during that
TLP waits behind at most six older ports and the three due grants: (12 + 9
+ 3) × 0.709 + 3 = 20.0 ns, 640 bytes of the 700. Once the lent TLP has
ended the group is back to six places.

These bounds cover a port's TLPs in a place and the settled ports. Two
cases are not derived. A port that is neither settled nor starting, with
six places, has 0.9 ns of margin beyond its fourth cell, and one due grant
of a second starting port that passes it can move that cell's sight on the
read side by a whole tx cycle. Its grant is bounded by 6 cycles and one for
each such due grant. When ports start short TLPs one after another beside five
at full rate, each start costs the others a little margin, which the 2% of
reads that six ports leave spare gives back. The testbench asserts in every
run that no NOP falls inside a TLP, and its admission, sixports, sixth and
sustained runs hold six ports of a group at full rate.

Link FIFO
~~~~~~~~~

``link_ready`` leaves the partition from a register loaded each cycle from
a count of every beat held in the partition, including one on the pins in
that cycle. Once ``link_ready`` is high one more beat can arrive, and after
it is low at the pin the top may send 12 more (Jesi-EWC interface, Partition
ports). ``link_ready`` may therefore be loaded high only while 1 + 12 = 13
places are free. The link FIFO's 16 entries and the head register that feeds
the aligner give 17 places, so ``link_ready`` stays high while up to 4
beats, two whole cells, are held. Those 4 beats keep the aligner busy while
the next grant is under way (the refill below), so 17 = 12 + 1 + 4 places,
and the FIFO holds at least 16 beats.

The first version of the plan set a floor of 10 beats (Jesi-EWC design
review, R3) from a loop counted at the top's link register, 5 cycles from
grant to usable data and 3 from room to grant, 8 beats in all, plus one
cell. That count left out the band's pipeline registers on the link and on
``link_ready`` and the registers at both ends of ``link_ready``, which the
12-beat pledge at the partition pin takes in.

Crossing FIFO
~~~~~~~~~~~~~

Each entry holds ``BEAT_W`` bits and the read side takes 256 bits, 32 bytes,
a tx cycle. Three needs set the depth.

1. Start rule. A TLP starts when its first cell is visible. A cell packed
   behind the tail of another TLP can span 3 entries of 64 bytes at
   ``BEAT_W`` 512, or 5 entries of 32 bytes at 256.
2. Pointer loop. An entry freed by the read side is seen by the write side
   within 3 core cycles and, once written again, by the read side within 3
   tx cycles. With one cycle each for the pointer registers the loop is
   about 1 + 2.1 + 0.7 + 3 = 6.8 ns, in which the read side takes about 224
   bytes, 4 entries at 512.
3. Refill. When ``link_ready`` rises, the top's next beat reaches the pin
   within the 12-cycle loop plus up to 5 cycles for the port's turn (four
   older ports and a start under Group admission, rule 7), and passes the
   input register, link FIFO, aligner and FIFO write in 3 more. The read
   side sees it up to 3 tx cycles later, 20 × 0.709 + 3 = 17.2 ns after the
   rise, and can send at most 17.2 × 32 = 550 bytes in that time.
   The link FIFO then holds 4 beats (256 bytes), and the crossing FIFO was
   full as the write side saw it, less at most 3 core cycles of reading
   (68 bytes).

The refill sets the depth. Eight entries at 512 bits (16 at 256), 512 bytes,
hold 256 + 512 - 68 = 700 bytes against 550, a margin of 150 bytes, 4.7 ns.
Four entries would leave 444 bytes, short of the 550. The testbench asserts
in every run that no NOP falls inside a TLP.

Link layer
----------

Sequence numbers and replay slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Payload flits carry numbers 1 to 1023 in the 10-bit field, and 0 marks an
idle flit. After 1023 comes 1, so numbers repeat every 1023 flits, and
differences are taken modulo 1023 (Jesi-EWC interface, Sequence numbers, ACK
and NAK). At most 16 flits are outstanding, so an accepted number lies in a
window of 17 values (``AckD`` to the newest) out of 1023, and a message
delayed by more than that is dropped and counted.

The replay buffer addresses its 16 slots with its own 4-bit pointers, not
with the sequence number. A write pointer advances with each payload flit
stored, and a free pointer advances with each flit freed, so the oldest
outstanding flit is always at the free pointer. Two reasons rule out the
sequence number as an address. It sits in bytes 237 and 238, in beat 7,
after rows 0 to 6 have been written. And 1023 = 3 × 11 × 31 is not a
multiple of 16. With flits 1008 to 1023 outstanding in slots 0 to 15, an
ACK(1008) frees slot 0, but the next flit, number 1, would go to slot 1 and
overwrite flit 1009, which is still outstanding.

Rows of a flit that turns out to be idle are written into the slot at the
write pointer, which does not advance. With 16 flits outstanding that slot
holds the oldest unacknowledged flit, so the buffer is not written at all
then. After a transmit reset ``AckD`` is 1023 and nothing is outstanding, so
a stale message still in the ACK/NAK path is dropped and counted in
``DROPS``, unless it carries 1023, which frees nothing.

Replay timer
~~~~~~~~~~~~

With 16 flits outstanding the port sends no new payload flit. At one flit
per 8 ns the 17th flit is due 16 × 8 = 128 ns after the first, so full rate
needs every flit freed within 128 ns of its first beat. The block's part
of that loop is the output pipeline (3 tx cycles) and the ACK path from the
east-edge pins into the transmit domain (about 6 core cycles and 3 tx
cycles of crossing). That leaves the far end about 128 - 3 - 4.3 - 3 = 117
ns from the flit's first beat at the lane pins to its ACK at the
``acknakP`` pins (estimate).

The timer counts flit slots of 8 tx cycles, not SKP cycles, while a flit is
outstanding and no replay runs. It restarts whenever an accepted message
frees a flit. The default of 64 slots, 512 ns, is four times the 128 ns loop,
so a link that keeps to that loop never times out, and a lost ACK or NAK is
recovered within 64 slots followed by a replay of at most 16 flits (128 ns).
The 10-bit register allows up to 1023 slots, 8.2 µs, and 0 turns the timer
off, which the tests of NAK(``AckD``) use.

Resets
------

Every reset pin is asynchronous and is synchronized by ``ewc_rst_sync``
(three registers) in every domain that it clears. All registers take a
synchronous reset, because ASAP7 scan registers have none, so a reset acts
on a domain 3 to 4 cycles after the pin falls and is released the same way.
In the top the synchronized core reset passes one more register for each
unit (each ingress writer, free list, queue and read arbiter, each link, the
east-edge registers and the divider), so that each unit's reset fan-out
starts beside it, and every unit of the top acts on the reset 4 to 5 cycles
after the pin. The registers beside each partition that synchronize its
acknowledges take their reset through the settings pipeline of their port,
so they leave reset as the first request after the reset reaches them.
No interface accepts a transfer while the logic behind it is in reset. The
effect of each reset at the pins is given in the Jesi-EWC interface,
Resets. The table gives where each is synchronized and what it must clear
inside the block.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized on
     - inside the block
     - minimum
   * - ``core_rst_n``
     - ``core_clk`` in the top and in each partition, each partition's
       ``tx_clk``
     - empties every core unit and crossing FIFO, stops the ``cfg_clk``
       divider, holds every transmit side in reset, then refills both free
       lists
     - 32 ns (32 tx cycles, 46 core cycles)
   * - ``tx_rst_nP``
     - port P's ``tx_clk`` and ``core_clk`` in the partition, ``core_clk``
       in ``ewc_regs``
     - empties the transmit side and both sides of the crossing FIFO, drops
       the rest of the current TLP, completes a waiting counter read with
       reset values, clears the handshakes
     - 32 ns (32 tx cycles, 46 core cycles)
   * - ``cfg_rst_n``
     - ``core_clk``, held for 4 more ``cfg_clk`` edges
     - returns settings to their defaults and the slave to idle, then sends
       the settings to every port again
     - 32 core cycles (16 ``cfg_clk`` cycles)

A reset must last 32 cycles of each clock that it clears. The tx clocks are
the slower, so the core and transmit resets each need 32 ns. The longest
chain that a reset must clear is a handshake. In a transmit reset the reset
reaches the transmit side within 5 tx cycles, ``stat_tx_reset`` reaches the
top within 4 core cycles, the top drops ``cfg_req`` and ``stat_req``, and
the request's fall reaches the transmit side within 3 tx cycles, about
5 + 2.8 + 3 = 10.8 ns or 11 tx cycles. The crossing FIFO's pointer
synchronizers carry the cleared pointers in 3 cycles of their clock, and
each side's copy of the other's pointer is itself reset. Messages in the
ACK/NAK path (about 6 core cycles) arrive while the port is in reset and are
ignored. 32 cycles cover the longest chain about three times, also from a
random start state, in which the synchronizer stages hold random values for
their first 3 cycles.

After a core reset each free list pushes its 128 cell indices at one a
cycle, so ``xbarI_ready`` rises at the 133rd core edge after ``core_rst_n``
rises (the three synchronizer stages, the unit's reset register, 128 pushes
and the ready register), or at the 134th if the synchronizer's first stage
misses an edge, at most 134 core cycles (95 ns). The refill follows the
reset and is not part of its
minimum length. The divider may be stopped by a core reset for the whole
of a cfg reset pulse, so the cfg domain's reset is formed on ``core_clk``
and held for 4 more ``cfg_clk`` edges after the synchronized pin rises. With
both resets together the slave therefore leaves reset about 8 core cycles
after the core domain, and an access in that time waits for its ready
signal. After a transmit reset the port sends zeros
until it has loaded its settings, then an SKP ordered set.

Response times
--------------

The bounds that the Jesi-EWC interface gives for settings, counters,
messages and resets are counted from the registers on each path at the
nominal periods and rounded up to whole core cycles. An ``ewc_sync`` takes
at most 3 cycles of its clock from a change at its input: one to the first
edge, one more when its first stage resolves to the old value, and one for
its second stage. An ``ewc_rst_sync`` takes 4 in the same way, and the
registers that it resets act one edge later. ``D`` is the number of band
registers of the port, 4 for the worst ports (Band). Wire delay is left
out. The layout can add the bound of each crossing (Clocks and modes) and
reset pin (Other timing exceptions) on the path, as the Jesi-EWC interface,
Conventions, states.

.. list-table::
   :header-rows: 1

   * - bound
     - registers on the path
     - core cycles
     - tx cycles
     - result
   * - lanes at zero after ``tx_rst_nP`` or ``core_rst_n`` falls
     - reset synchronizer, lane register
     -
     - 4 + 1
     - 5 tx cycles, 8 core cycles
   * - ``STATUS`` bit 0 after ``tx_rst_nP`` or ``core_rst_n`` changes
     - reset synchronizer and ``stat_tx_reset`` on ``tx_clk``, then
       ``ewc_sync``, ``D`` band registers and the status register, which
       loads only on the core edges that are not ``cfg_clk`` edges
     - 3 + D + 2 = 9
     - 4 + 1 = 5
     - 11.4 ns, 17
   * - settings write, from its handshake to the first lane word that uses
       it
     - pending, load and request registers, ``D`` band registers,
       ``ewc_sync``, up to 8 tx cycles to the take at a flit boundary, up
       to 7 to the next boundary, placement, select and lane registers
     - 3 + D = 7
     - 3 + 8 + 7 + 3 = 21
     - 26.0 ns, 37
   * - the same, behind the port's previous settings handshake
     - the previous request and its acknowledge both rise and fall through
       the band and the synchronizers before the next load (9 + 4D core
       and 15 tx cycles), then the request as above (1 + D and 21)
     - 10 + 5D = 30
     - 36
     - 57.3 ns, 81
   * - counter read, from the address handshake to ``s_axi_rvalid``
     - request register, ``D`` band registers, ``ewc_sync`` and snapshot
       register on ``tx_clk``, ``ewc_sync`` and capture register, ``D``
       band registers back, done register (non-``cfg_clk`` edges), read
       data register
     - 8 + 2D = 16
     - 3 + 1 = 4
     - 15.3 ns, 22
   * - the same, behind the port's previous counter read, or cut by a
       transmit reset
     - the previous request's fall must return as its acknowledge's fall
       (up to 12 core cycles more), and a reset that stops the snapshot
       completes the read through the path of ``STATUS`` bit 0 (6 + 2D
       core and 6 tx cycles from the request)
     - 13 + 6 + 2D = 27
     - 6
     - 25.1 ns, 36
   * - ACK or NAK, from the pins to its effect at the lanes
     - east and ``D`` band registers, the partition's input, wait and
       launch registers, ``ewc_sync``, message and range check registers,
       the link state, up to 7 tx cycles to the next flit boundary and 2
       for a due SKP ordered set, placement, select and lane registers
     - D + 3 = 7
     - 3 + 2 + 1 + 7 + 2 + 3 = 18
     - 23.0 ns, 33
   * - the same, behind a message still crossing
     - the previous message, launched at the latest as this one enters the
       wait register, crosses and its acknowledge returns before the launch
     - 7 + 3 = 10
     - 18 + 4 = 22
     - 29.1 ns, 42
   * - first SKP ordered set after the last reset that held the port rises
     - reset synchronizer and ``stat_tx_reset``, ``ewc_sync`` and ``D``
       band registers to the settings handshake, load and request
       registers, ``D`` band registers, ``ewc_sync``, the take, placement,
       select and lane registers
     - 3 + D + 2 + D = 13
     - 5 + 3 + 1 + 3 = 12
     - 21.2 ns, 30
   * - the same, with ``cfg_rst_n`` released last
     - reset synchronizer, four ``cfg_clk`` edges and ``cfg_run`` (14),
       load and request registers, ``D`` band registers, then as above
     - 16 + D = 20
     - 3 + 1 + 3 = 7
     - 21.2 ns, 30

The message rows take the worst order on the transmit side. The message
reaches the link state in the cycle after a flit boundary has been chosen,
and the flit that starts there runs its other 7 cycles. A due SKP ordered
set takes the next boundary, whether it fell due there or that flit put it
off. No boundary sends two sets, so the replay or the new payload flit
starts at the boundary after the set. A message that meets the start of a
replayed flit waits one cycle, which falls inside the rest of that flit.
Behind a message still crossing, the previous one is launched at the latest
at the edge at which this one enters the wait register. Its toggle needs up
to 3 tx cycles through ``ewc_sync`` and one more for the acknowledge
register, and the acknowledge needs up to 3 core cycles through its own
``ewc_sync``, so this message is launched at most 3 core and 4 tx cycles
later than in the row above.

The window in which a message may still count after a transmit reset
follows from the same registers. A message sampled by the east-edge register
at edge ``A`` reaches the partition's input register at ``A + D + 1``. The
partition's core side leaves reset at the third core edge after
``tx_rst_nP`` rises, at the earliest, and takes its first message at the
fourth, so messages sampled at the last ``D - 2`` edges before the rise get
through: two for ports 0 and 1, one for ports 2 and 3, none for the others.
A crossbar cell sampled at edge ``X`` reaches the aligner's head register at
``X + 8`` at the earliest, and the aligner stops dropping at most four edges
after the rise, so every TLP whose first cell is sampled after the rise is
delivered with 5 core cycles to spare.

Scan and clock gating
---------------------

Every register is a scan register except the first stage of each
synchronizer (the register named ``meta`` in ``ewc_sync`` and
``ewc_rst_sync``). Each partition has 8 chains and the top 16, 80 in all, so
the partition's 12,000 registers give chains of about 1,500 and one load
takes 1,500 × 10 ns = 15 µs at ``scan_clk``. A partition's chains are split
between its ``core_clk`` and ``tx_clk`` trees, and no chain crosses from one
tree to another, except at the top, where the ``cfg_clk`` divider hangs on a
trunk leaf ahead of the other registers. Its chain continues through a
lockup latch (``DLLx1``) after the divider, so the next register captures
half a ``scan_clk`` period later. In shift mode ``scan_clk`` runs down a copy
of the core trunk to every partition's ``scan_clk`` pin, so a partition's
core and transmit trees take it at about the same time. Registers are
replaced by scan registers after the floorplan and stitched in placement
order after the first global placement. ``scan_en`` and ``test_mode`` each
get a buffer tree, and ``scan_in`` and ``scan_out`` have 2.5 ns each way in
shift mode.

``ewc_clk_gate`` gates the wide registers that load with an enable: the
ingress input registers, the per-port beat and hold registers, and the
entries of the link and crossing FIFOs. In shift mode ``scan_en`` holds
every gate open.

Floorplan
---------

Outline
~~~~~~~

A partition holds about 12,000 scan registers of 1.35 × 0.27 um, 4,374 um²,
and 24,000 other cells, mostly XOR and AO cells of 0.09 to 0.13 um², about
2,880 um² at 0.12 um² each. Its four macros take 4 × 16.72 × 21.6 = 1,445
um². At the required 64% utilization, which counts cells and macros over
the core, that is (4,374 + 2,880 + 1,445) / 0.64 = 13,590 um², so a
partition is 162 by 84 um (13,608 um²) by this estimate. The first
synthesis holds 16,455 registers, because the 16-beat link FIFO (8,320 bits)
and the crossing FIFO (about 4,300 bits) alone hold more than 12,000. The
placement flow therefore sizes the partition from its netlist, with the scan
registers' area and 3.5% for taps and repair, at 64%: 209.1 by 84.2 um
(17,610 um²), placed at 64.0%.

The clock tree and the hold repair of the routed partition add about 5% of
cells, so the routed partition reached 69.7% at that size. The flow now sizes
it with 12% for taps, the tree and repair, which gives 222.9 by 84.2 um
(18,778 um²): 60.1% placed and 63.1% routed.

The eight partitions sit in a row on the south edge in port order from west
to east, with channels of 9.504 um between neighbours, within the required
maximum of 10 um. Ports 3 and 4 stand on either side of the 50 by 40 um
keep-out at the centre of the south edge, 10.368 um from it, and their halos
stay outside it. These two gaps belong to the keep-out and are not channels
between partitions. The keep-out is a hard blockage for cells and routing on
every layer.

The partition was first kept 84.2 um high and widened to 222.9 um, which
gave a die of 1,919.8 by 207.4 um (398,091 um², 9.3:1). The requirements ask
for about 7:1, and the outline goal at RTL freeze is 370,000 um² for the top
and 19,000 um² for the partition. The partition therefore keeps its area and
changes its shape. At 181.44 by 103.68 um (18,812 um², 420 placement sites
wide and 384 rows high) the die is

* wide: 2 × (4.32 + 4 × 181.44 + 3 × 9.504 + 10.368 + 25), rounded up to the
  0.432 um grid, which is 1,588.032 um;
* high: 4.32 + 103.68 + 120.96 = 228.96 um, where 4.32 um holds the core
  margin and a strip of 12 rows under each partition for the top's own lane
  and ``tx_clk`` buffers, and 120.96 um is the band;

so the die is 363,596 um² at 6.94:1. The shorter row also shortens the core
clock trunk to the outer partitions and the band's runs from the east edge.

The closure outline keeps the partition's area and turns its shape, so that
the die comes to about 7:1. The partition is 181.44 by 103.68 um (420
sites of 0.432 um by 384 rows of 0.27 um, 18,812 um²). Its lower edge
stands at y = 4.32 um, above a strip of rows for the top's lane buffers, and
the band above it is 120.96 um high, so the die is 4.32 + 103.68 + 120.96 =
228.96 um high. Half the width is 4.32 + 4 × 181.44 + 3 × 9.504 + 10.368 +
25 = 793.96 um, rounded up to 794.016 um on the 0.432 um grid, so the die is
1,588.032 by 228.96 um (363,596 um², 6.94:1). The floorplan takes the
partition's size from its abstract, so these figures follow a new partition
size without a change to the scripts. The layout check holds the die
between 6.5:1 and 7.5:1, the channels at 10 um at most, and the routed
partition at 64% within 2 points. The gaps between ports 3 and 4 and the
keep-out (10.42 um as placed) are the keep-out's gaps, not channels, and
each must keep the partition's 2.16 um halo clear of the keep-out.

Lane buffer strip
~~~~~~~~~~~~~~~~~

Every port that switches needs a buffer of the level's own, so the top
drives each lane bit, each forwarded clock and each ``tx_clk`` pin through a
``BUFx4_ASAP7_75t_L`` in the strip under its partition. The strip runs from
the core's edge at y = 1.08 um to the partition, 12 rows, of which the row
that abuts the partition is cut, because its rail would lie on the
partition's own M1 and M2. Each lane buffer stands straight above its die
pin, which itself stands under the partition's pin, so its input and output
wires are straight vertical runs of the same total length (3.2 um). The
pins stand 0.192 um apart and a buffer is 0.378 um wide, so neighbouring
bits take the lowest three rows in turn, and the split between input and
output wire differs by at most 0.54 um between two bits of a lane (about
0.1 fF). A lane's data bits and its forwarded clock thus see the same cell,
load and wire, and the top adds the same delay to both. The lane buffers
are fixed after legalization and kept from repair. The ``tx_clk`` buffer
stands in the lowest row under the partition's ``tx_clk`` pin at the
centre of its south edge.

The partition's forwarded clock cell is matched to its data only at the
specification's 10 fF pin load, and the buffer's input is lighter
(Forwarded clocks), so the lane window through the strip rests on the
partition's reshaped output cells.

Band
~~~~

The band holds the top's cells. The two SRAM groups sit at its north edge on
either side of the centre line, group 0 west and group 1 east, under their
crossbar pins. The link registers of the eight ports sit below the groups.
Each link runs west or east in the lower part of the band, with one pipeline
register at the middle of the longest run, and drops into its partition's
north edge. Each port's pipeline registers are held in a region of the
band's lower part, 32 um high, three quarters of the way from the centre
line to the partition's centre. The placer packs them against the region's
edges, so the edges lie midway between two pairs of M5 straps, where the
registers' pins do not have to be reached across the straps' via stacks.

Settings, counters and ACK/NAK enter on the east edge and run along the band
to the north edge of every partition. The east-edge registers sit within
80 um of the east edge, and the band registers stand at even steps from them
towards each partition, with a last step of half the others, because the
partition keeps 460 ps of the core period for itself (Partition port
budgets). A run of ``D`` um with ``N`` band registers therefore has steps of
``D / (N + 0.5)``, which must not exceed 400 um, so ``N`` is the smallest
whole number not below ``D / 400 - 0.5``.

``D`` is counted from the east edge of the die to the west edge of the
partition, which bounds a register anywhere in the east region and a pin
anywhere on the partition's north edge, plus the band's height of 120.96 um
for the drop from the east-edge registers to the partition's edge. On the
die of 1,588.032 um the partitions are 181.44 um wide, port 0 starts at
x = 4.32 um, neighbours are 9.504 um apart, and ports 3 and 4 stand
10.368 um from the 50 um keep-out at the centre, so port P starts at
4.32 + 190.944 P um for P up to 3 and at 829.44 + 190.944 (P - 4) um from
port 4 on.

.. list-table::
   :header-rows: 1

   * - port
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - west edge of the partition (um)
     - 4.3
     - 195.3
     - 386.2
     - 577.2
     - 829.4
     - 1,020.4
     - 1,211.3
     - 1,402.3
   * - run ``D`` (um)
     - 1,705
     - 1,514
     - 1,323
     - 1,132
     - 880
     - 689
     - 498
     - 307
   * - band registers ``N``
     - 4
     - 4
     - 3
     - 3
     - 2
     - 2
     - 1
     - 1
   * - step (um)
     - 379
     - 336
     - 378
     - 323
     - 352
     - 275
     - 332
     - 204

Without the drop, ports 1, 5 and 7 would need one register fewer (3, 1 and
0), and the step of port 1 would be 398 um, too close to the limit to
count on. The most registers on any port stay 4, so the longest ACK/NAK
path and the longest settings and counter round trip are those of the
old die. Ports 5 and 7 take one core cycle more each way.

The scan ports on the west edge and the core reset pin on the north edge are
the only other long runs, and the functional mode bounds them as stated in
Other timing exceptions.

The partitions route on M1 to M6, so the top can cross them only on M7,
which is vertical, and every east-west wire of the top runs in the band. The
worst vertical cut lies just west of the link registers. It carries the
links of ports 0 to 3 (4 × 522 wires), their settings, counters and ACK/NAK
(4 × 74) and the scan chains of ports 4 to 7 (4 × 16), about 2,450 wires.
M4 and M6 give 120 / 0.048 + 120 / 0.064 = 4,375 horizontal tracks over the
band's 120 um, so the cut uses 56% of them and M2 is left to the cells. The
top's 38,000 cells and 9,000 um² of macros fill only about a tenth of the
band, whose height the wires set.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - pins
     - count
   * - ``ewc_top``
     - north
     - ``xbarI_*`` above group I (1,046 a stream), ``core_clk``,
       ``core_rst_n``
     - 2,094
   * - ``ewc_top``
     - east
     - ``acknakP_*`` (12 a port), ``s_axi_*`` (106), ``cfg_phase``,
       ``cfg_rst_n``
     - 204
   * - ``ewc_top``
     - south
     - ``phyP_laneL_*`` under port P (260 a port), ``tx_clkP`` and
       ``tx_rst_nP`` at the port's centre
     - 2,096
   * - ``ewc_top``
     - west
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 163
   * - ``ewc_port``
     - north
     - ``link_*`` (522), ``acknak_*``, ``cfg_*``, ``stat_*`` (74), clocks,
       ``core_rst_n``, scan (21)
     - 617
   * - ``ewc_port``
     - south
     - ``laneL_data``, ``laneL_fwd_clk`` (65 a lane), ``tx_clk``,
       ``tx_rst_n``
     - 262

A stream's 1,046 pins spread over the 214 um of its group, one every 0.20
um or about four M5 tracks. A partition's lane pins give each lane about 40
um of the south edge, with the lane's output registers and forwarded clock
cell within a few microns of them.

Macro rows
~~~~~~~~~~

Both macros have every signal pin on M4 along one long side (west in R0), so
macros side by side must face each other in pairs. A group is eight pairs,
each of one macro in MY and one in R0 with a 10 um pin channel between them.
The channel carries about 290 signal wires of two macros (write data,
address and enables from the north, read data to the south) on M3, M5 and
M7. A group is then 16 × 8.36 + 8 × 10 = 214 um wide and 33.6 um high.

In each partition the four replay SRAMs stand in one row, each above its
lane's output cluster and turned so that its pin side faces that lane's
logic. They take 4 × 16.72 = 67 um of the partition's 162 um width.

Inside the partition
~~~~~~~~~~~~~~~~~~~~

The partition is 181.44 by 103.68 um, 420 sites wide and 384 rows high, and
its placed utilization is 59.9%, so the clock tree and repair bring it to
about 64% when routed. ``core_clk`` enters at the middle of the north edge,
where the top's trunk arrives, with ``scan_clk`` beside it, and ``tx_clk``
at the middle of the south edge. The link receiver and aligner fill the
north part under the link pins, the crossing FIFO lies below them, and the
transmit side fills the south half, as the pins and the data flow place
them. The four replay memories stand in a row 13 um above the south edge,
one over each lane's pins, with their pin sides toward the middle.

Each lane's output registers, their output inverters and its
``ewc_fwd_clk`` are held in a region of 16 rows (4.3 um) over the lane's own
pins, and hang on one clock buffer of their own. The lane register is the
SLVT scan register and both the data and the forwarded clock leave through
the same ``INVx4`` cell into the same load, so any buffer and wire that the
top adds at the pins moves both alike. The SRAM read mux in the top and the
CRC in the partition need LVT cells, and SLVT is kept for the few paths that
need it, within 25% of cells. The top's hold buffers after routing are SLVT
(about 13% of the top's cells), because an SLVT buffer's delay at FF is a
larger part of its delay at SS than an RVT buffer's, which leaves the
crossbar inputs more room between setup at SS and hold at FF.

Power
-----

Each level's grid stays within its routing layers, and the IR-drop limit
of 3% per rail is shared between them, because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - rails
     - straps
     - supply pins
     - macro power
     - IR-drop share
   * - ``ewc_port``
     - M1 and M2 along the rows
     - M5 vertical, M6 horizontal
     - the M6 straps
     - 4 × 1.2 = 4.8 mW
     - 1%, 6.3 mV at 0.63 V, from its pins
   * - ``ewc_top``
     - M1 and M2 in the band
     - M6 and M7 across the band, M7 over the partitions onto their M6
       straps, a macro grid over the SRAM groups
     - M7, north and south edges
     - 32 × 2.0 = 64 mW
     - 2%, 12.6 mV at 0.63 V, from its pins to the partitions' pins

No strap enters the keep-out. The M7 straps stop at its edges, and ports 3
and 4 are fed from the straps above them.

The top's supply pins are its M7 straps, which run every 10.8 um from
1.07 um above the south edge to 1.07 um below the north edge, over the partitions and between and across
the lane pin groups, so every partition is fed from both ends and from
above. Pins on the edges alone cannot hold the top's share on M1 to M7. An
M7 strap of 0.544 um has 0.401 / 0.544 = 0.74 ohm/um, and the die carries
about 0.51 A of VDD (359 mW at 0.7 V at placement) over 1,588 um of width.
Fed from both edges, a uniform load drops I x H x R / (8 W) across the
229 um height, where R is the sheet resistance of the straps spread over
their pitch (0.401 x 10.8 / 0.544 = 8.0 ohm), which gives 0.51 x 229 x 8.0 /
(8 x 1,588) = 74 mV, or 10.5%. The static IR run at placement with the pins
cut to their last 2 um at each edge read 10.19%, in line with this. The
grid is therefore fed over the whole length of its M7 straps, which is how
the chip above the tile meets them, and the sign-off's ir check feeds it
the same way.

With that feed, the drop lies in the vias and the lower straps. A cell
buffer SRAM draws 2.0 mW, 2.9 mA, through its M4 pins, the M5 straps of its
macro grid, the M6 straps and the M6 to M7 vias. The macro grid therefore
carries M5 straps of 0.216 um in place of the core grid's 0.12 um, at
4.32 um. A denser macro grid (M6 straps of its own at 5.4 um and its own M6
to M7 vias) and M7 straps taken out to the die edges were tried and taken
back: the straps at the edges shorted the crossbar pins on M7 and the added
M6 straps crowded the routing over the SRAM rows (runs/top_route_closure.rst). A partition draws 36.2 mW
(its own sign-off), 52 mA, through the M7 to M6 vias over its 17 M6 pins.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD drop
     - worst at
   * - ``signoff run --only ir``, routed top of commit 19ad8e0's flow, old outline
     - as before
     - 2.95% (VSS 2.93%)
     - cell buffer SRAM, group 1 bank 4
   * - ``scripts/static_ir.tcl`` on the placed top, commit b796a41, new outline
     - as before
     - 1.44%
     - partition centres, SRAMs 0.68%
   * - the same, pins cut to the edges
     - as before
     - 10.19%
     - middle of the band
   * - ``scripts/static_ir.tcl`` on the placed top, commit e4eb9e5
     - SRAM grid doubled, M7 to both edges
     - 3.53%
     - a grid node without a load, SRAMs 0.13%
   * - ``scripts/static_ir.tcl`` on the placed top, commit 6c55f6a
     - as before, on the partition's own views
     - 1.00%
     - cell buffer SRAMs
   * - ``signoff run --only slack,electrical,ir``, routed top of commit d67fd2e
     - as before
     - 2.99%
     - cell buffer SRAM, group 0 bank 13
   * - ``scripts/static_ir.tcl`` on the placed top, commit 19caa5a
     - M5 straps over the SRAMs 0.216 um
     - 0.71%
     - cell buffer SRAMs

The placed figures take the partitions at their own sign-off's 36.2 mW and
the SRAMs at 2.0 mW, but the top's cells at the timer's default activity
(15 mW against about 59 mW in the sign-off's workload), and the stand-in
partition view. They are estimates, and the sign-off's ir check on the
routed top is the figure that counts. At the sign-off's workload the
tile drew 705 mW in that check on the routed top of commit d67fd2e, against
358 mW in the placed estimate of commit 6c55f6a.

RTL freeze
----------

The RTL is frozen at commit 5092a2b. The placed top then met every clock at
SS. From then on a change to ``rtl/`` needs a reason from a report, a review
row or a failing test, and the coverage check runs in CI. These changes have followed:

- The four-state reset simulation found the AXI4-Lite handshake outputs
  unknown with the core and cfg resets held together, because ``cfg_run``
  loaded only while ``cfg_phase`` was high, which a core reset stops.
  ``cfg_run`` then also loaded while the cfg reset was held, which let the
  handshake outputs fall between ``cfg_clk`` edges (Jesi-EWC design review,
  F10). It now loads only while ``cfg_phase`` is high or the divider's
  reset is held (Other timing exceptions).
- An SKP ordered set due at the boundary ahead of a TLP's first DW was
  derived to delay the TLP to 16.8 ns against the specification's 15.9 ns
  (Jesi-EWC design review, F5). The latency run's directed trial at the
  exact worst phase then measured 15.799 ns, 0.1 ns inside the limit. Such a
  set now follows the flit that starts the TLP, once, on a drained port, so
  the run's worst is 15.291 ns and sets stay at most ``SKP_INTERVAL`` + 1
  flits apart.
- The die shrank to 1,588 um, which moves every partition. The band
  registers were recounted from the new positions (Band), and ports 5 and 7
  gained one each.
- Testbench runs found a NOP inside a TLP when a streaming port waited
  behind ports that started TLPs, and ports left idle with TLPs queued
  beside stalled ports, beside an unsettled sixth port and beside five
  ports with long TLPs (Jesi-EWC design review, F8, F9 and S4). The read
  arbiter now serves streaming ports ahead of starts, admits a sixth
  streaming port unless two of the five are starting, keeps every port's
  place between back-to-back TLPs of one group, and lends a seventh place
  to a short whole TLP beside a parked port (Group admission, Cell gap).
- The cell ownership model found the lend made beside ports still
  starting, and to a port that its other group could start in the same
  cycle (Jesi-EWC design review, F15 and F16). A place is now lent only
  while no port is starting and only to a port with no cell in its other
  group.
- The routed top then missed setup at SS from the settled flags through
  the lend into the grant. The admission's three terms (rule 4's admit,
  rule 8's lend and the two starting ports) are now registers loaded with
  their values for the next cycle's places, so every grant is made in the
  same cycle as before and the rules are unchanged.
- The crossing FIFO published its write pointer several Gray steps at a
  time after a held first entry was released, and a counter snapshot could
  change while the top captured it in a transmit reset (Jesi-EWC design
  review, F11 and F12). The published pointer now moves one step a core
  cycle, and the snapshot is held through a transmit reset.

At freeze the outline follows from 64% utilization of the routed
partitions, and the die from the row of partitions, the keep-out and the
band:

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um²)
   * - partition ``ewc_port``
     - 222.912
     - 84.240
     - 18,778
   * - die ``ewc_top``
     - 1,919.808
     - 207.360
     - 398,091

The die width is 2 × (4.32 + 4 × 222.912 + 3 × 9.504 + 10.368 + 25), rounded
up to the 0.432 um grid on each side of the centre line, and the height is
2.16 + 84.24 + 120.96 um.

See also
--------

- Jesi-EWC interface
- Partition port budgets
- Protocol models
- Jesi-EWC design review
