Protocol models
===============

Two parts of Jesi-EWC decide where a cell or a flit is and who may free it:
the cell ownership pipeline of ``ewc_top`` and the replay protocol of each
port's transmit side. Both are model-checked in Murphi with Rumur
(``model/murphi/``). Each model is small enough to search every reachable
state. Its rules are written per cell, per port or per number, as in the
design, but it is checked only at the size given below.

``make model`` runs ``model/murphi/run.sh``, which needs the Debian package
``rumur`` and a C compiler. The script builds each verifier with
``-O2 -mcx16`` and two threads, runs it with a limit of five minutes, and
fails if a model finds an error, reaches no state of one of its covers,
runs past the limit or cannot be built. It prints the states and rules
fired of each run. It also runs each model with known faults switched on, one at a time, and
fails unless the named check catches each. It is not part of CI.

Cell ownership pipeline
-----------------------

``cell_pipeline.m`` models both groups one core cycle at a time. One rule is
one cycle, and every register takes its next value from the state before
the cycle. The inputs of each cycle are chosen freely: for each stream an
idle cycle, the next cell of its TLP or the first cell of a new TLP, and for
each port whether its link takes a cell.

The model holds these registers and tables:

.. list-table::
   :header-rows: 1

   * - unit
     - state in the model
   * - crossbar stream
     - credits per port, the TLP in progress, the next cell's tag
   * - ingress
     - input register (first and last flags, port, tag)
   * - free list
     - FIFO of free cells and the cell popped ahead
   * - cell buffer
     - data of each cell (port and tag)
   * - queues
     - next-cell table, descriptor table, head, tail and length per port
   * - read arbiter
     - read register, age order of the ports in each group, count of
       places per group, per port the streaming group, the kept place, the
       cycle after a last grant, the settled flag and the group whose turn
       it is
   * - link and port
     - the cells on the link, the TLP that the port is receiving

A cell is written at the address popped ahead and its descriptor is
enqueued in the cycle after the word enters the input register. The arbiter
grants in the same cycle. It sees the cell being enqueued, so a cell whose
queue is empty is granted in its write cycle, as the cut-through latency
requires. The granted cell is read, freed and its credit returned in the
next cycle, and its data goes onto the port's link. A freed cell enters the
free list at the end of that cycle and can be popped ahead one cycle later.
No other stall or bypass is modelled.

Each group keeps the rules of the specification's Group admission at the
model's size. A port holds a place in a group while it streams from it or
keeps its place there, and the group counts its places in a register, as
the RTL does. A port asks for a grant while its link has room, and a
streaming port asks only while its next cell is queued or being enqueued.
The arbiter grants the due cell of the port that is not settled when three
places are held, else the next cell of the oldest streaming port that asks,
else the first cell of the oldest port that asks, whether that port starts
a TLP or keeps its place. A granted port goes to the back of the group's
age order. A port with a place whose link is full goes to the back too, and
it becomes settled. A port may start a TLP from a group while fewer than
two places are held in it, or while two are held and both ports are
settled.

In the cycle after the grant of a TLP's last cell, a port that held a place
keeps it if the port is settled and has a cell in the group, and its turn
is there or its other group cannot take the TLP. Its next TLP then takes
no new place, the port stays settled, and a one-cell TLP leaves the place
kept. Otherwise the place is given up in that cycle, and the count drops
at the end of it.

Size
~~~~

The model has three ports and a limit of two places a group, which
is the specification's five of eight scaled to three ports and the smallest
limit at which ports with places compete. The sixth place of the
specification is the third here. Stream 0 sends two-cell TLPs to all three
ports, so that three ports can stream from group 0, and stream 1 sends
single-cell TLPs to port 2 only. Each flow has credits for one TLP, as the
specification gives 16 credits for TLPs of up to 16 cells, so group 0 has 6
cells and group 1 has 1. A link holds one cell. The gap between two cells of
a TLP is unbounded in the model, which includes every gap of up to three
cycles.

With credits for one TLP no place is ever kept. The credit of a TLP's last
cell returns in the cycle after its grant, which is the cycle that decides
the place, so the port's next TLP cannot yet be queued. Port 2's flow on
stream 0 (``BACK_TO_BACK``) therefore has three credits, and stream 0 may
also send port 2 one-cell TLPs (``SHORT_PORT``), so that port 2 can keep
its place into a TLP of either length. Group 0 then has 7 cells. Ports 0
and 1 keep the credits of one TLP and take the places beside port 2.

``run.sh`` runs the model in four configurations, because stream 1 and the
flow of port 2 together come near the limit of five minutes even without
the cell gap check. Stream 1's single cell multiplies the states about
thirty times.

.. list-table::
   :header-rows: 1

   * - run
     - stream 1
     - port 2's flow on stream 0
     - checks left out
     - what it adds
   * - ``cell_pipeline``
     - yes
     - credits for one TLP
     - drain
     - rules 1 to 5 with both streams, and the places given up under rule 6
   * - ``cell_pipeline_back_to_back``
     - no
     - three credits, TLPs of one or two cells
     - none
     - kept places, with the cell gap and drain checks
   * - ``cell_pipeline_both_streams``
     - yes
     - three credits, TLPs of two cells
     - drain, cell gap
     - a settled port that gives up its place because its other group can
       take its next TLP
   * - ``cell_pipeline_four_ports``
     - no
     - credits for one TLP
     - drain
     - port 3, to which stream 0 sends single-cell TLPs, so that starts
       that never take a place compete with the next cells of the
       streaming ports in group 0

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - every cell of a group is in exactly one of the free list (FIFO or
       popped ahead), a queue and the read register, and a cell is written
       only while it is free
     - invariant, assertion
   * - every queue is a well-formed list from head to tail of its own port's
       cells
     - invariant
   * - the data read is the data written for that cell
     - assertion
   * - each port receives every cell of each stream once and in order, and
       TLPs do not interleave on a port
     - assertion
   * - credits held plus cells in flight equal the flow's credits
     - invariant
   * - no write finds the free list empty, and no cell is sent without a
       credit
     - assertion
   * - at most three places are held in a group, and of three at most one
       port is not settled
     - invariant
   * - a port holds at most one place, and only a settled port keeps one
     - invariant
   * - the count of places equals the ports that hold them
     - invariant
   * - each path of rule 6 is reached: a place kept, kept beside two
       others, and kept into TLPs of one and two cells, a due grant beside
       a kept place, and a place given up by a port not settled, by a
       settled port and by a settled port for its other group
     - cover, required in every run whose traffic allows the path
   * - each group's age order holds every port once
     - invariant
   * - a streaming port is granted within the cell gap bound below
     - assertion
   * - from every reachable state the pipeline can drain, which excludes
       deadlock and livelock
     - liveness

Tags are counted from the next cell that the port expects, so that a flow
whose cells have all arrived always has the same state.

The cell gap bound is the specification's ``max(r, t + 5)`` at the model's
size. Let a streaming port be granted in cycle ``t`` and ask from cycle
``r``, with its link not full in between. Its link holds the cell until the
port takes it, so ``r`` is at least ``t + 3``, one cycle later than in the
RTL. The other two ports of a group with three streaming are granted in
``t + 1`` and ``t + 2``, but an older port whose TLP the stream is still
writing can ask first in ``r`` and pass it once more. The model therefore
checks that a streaming port is granted by ``max(r, t + 4)``, and the port
that is not settled beside two other places by ``max(r, t + 3)``. A cycle
in which a due cell passes a port is not counted against it, and a port
whose link has been full since its last grant is not checked until it is
granted again. The first cell of a kept port's TLP is a start, so the gap is
counted from its grant, as for any start.

Decisions
~~~~~~~~~

Writing the model required these choices, which the RTL must follow:

1. When a grant takes the only cell of a queue in the cycle that a new cell
   of the same port is enqueued, the new cell becomes the head directly. The
   next-cell entry that the same cycle writes is not read.
2. After a port starts a TLP from a group, its turn passes to the other
   group. A port whose turn group holds no TLP, or admits no start, starts
   from the other group if that one holds a TLP and admits a start. The
   first cell of a kept port's TLP moves the turn as a start does, so in
   the cycle that decides a place the turn is always on the other group,
   and the place is kept only when that group cannot take the TLP.
3. A port streams from the grant of a TLP's first cell to the grant of its
   last, and a single-cell TLP never makes it stream. A port that streams
   holds a place, and it holds it on through the cycle after its last
   grant. A kept place is held until the cycle after the last grant of the
   next TLP, and a one-cell TLP takes no new place.
4. Link room is taken at the grant, so cells granted and not yet on the
   link count against it. A link is full in a cycle in which it holds a
   cell that its port does not take. The cycles in which a granted cell is
   being read or waits on the link to be taken count as no room but not as
   full. A link of one cell also keeps a port from being granted in two
   cycles in a row.
5. The due rule is scaled from five cycles after the cell before to the
   bound with two streaming ports. The port that is not settled is then
   granted ahead of the age order in every cycle in which it asks. Its TLP
   has one cell after the first, so the limit of three due cells is never
   reached in the model.
6. The place is decided from the cells and the admission of the cycle
   after the last grant. The port's link has no room in that cycle, so the
   first cell of its next TLP is granted one cycle later at the earliest,
   as in the RTL, where the request is registered. A port that gives its
   place up still counts for admission and the settled check in that
   cycle, and it may already ask for a start in either group.
7. The free list has no bypass from push to pop. A freed cell can be
   written three cycles after its grant, which is also the earliest cycle
   in which a word sent on the returned credit reaches the writer. With as
   many cells as credits the model shows that the writer never waits. It
   was not run with a longer free path.

Results
~~~~~~~

The figures are those of ``make model`` on the model of commit 200aafd,
with two threads pinned to two cores.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``cell_pipeline``
     - 376,512
     - 2,817,066
     - 139 s
     - no error
   * - ``cell_pipeline_back_to_back``
     - 82,274
     - 535,235
     - 103 s
     - no error
   * - ``cell_pipeline_both_streams``
     - 578,872
     - 4,381,755
     - 270 s
     - no error
   * - ``cell_pipeline_four_ports``
     - 153,740
     - 1,404,305
     - 131 s
     - no error
   * - head loaded from the next-cell table (decision 1 undone)
     - 732
     - 1,195
     - under 1 s
     - ownership invariant fails
   * - a granted port keeps its place in the age order
     - 71,607
     - 321,069
     - 32 s
     - cell gap check fails
   * - starts in the age order with next cells (first rule of Group
       admission undone)
     - 16,620
     - 67,933
     - 7 s
     - cell gap check fails
   * - a start beside two places whose ports are not both settled
     - 282
     - 382
     - under 1 s
     - settled invariant fails
   * - a port that is not settled keeps its place
     - 2,141
     - 3,731
     - under 1 s
     - check on kept places fails
   * - the count drops a kept place, count check off
     - 6,193
     - 14,397
     - 2 s
     - settled invariant fails

Before rule 6, the model of commit f2d9d2a gave on the same machine 344,268 states in
112 s for ``cell_pipeline``, 11,972 in 8 s for the drain check without
stream 1 (now part of ``cell_pipeline_back_to_back``, whose traffic
contains it) and 141,388 in 126 s for four ports. The states added in the
first and last runs are the cycles after a last grant, which now decide a
place. ``cell_pipeline_both_streams`` takes 270 s of the 300 s that
``run.sh`` allows, so on a slower or busier machine it can fail on time. A
second run on commit aa43273, whose model differs only in comments, found
the same states in every run without a fault and took 275 s for that one.

A run with a fault stops at its first error, and because two threads share
the search, the states explored and the trace found vary from run to run.

Counterexamples
~~~~~~~~~~~~~~~

One counterexample of the run with the head loaded from the next-cell
table is six cycles long. Port 0 starts a two-cell TLP from group 0, and its
second cell waits in the queue while port 0's link holds the first. The link
has room again in the cycle that writes the first cell of a two-cell TLP
for port 1, so the arbiter grants port 0's next cell ahead of port 1's
start, and port 1's cell stays alone in its queue. In the next cycle that
cell is granted while port 1's second cell is written. The head is then
taken from a next-cell entry that is not yet written, and the second cell
is lost.

The testbench repeats it in ``queue_head_bypass``, the last phase of the gap
run. Port 0 is sent 2,048-byte TLPs on stream 0 while its ACKs are withheld,
so its transmit side stops at 16 outstanding flits and its link stays full in
the middle of a TLP. Each release ACKs four flits, after which the port sends
four flits and stops again. Before each release a one-cell TLP for port 2 is
granted, whose credit gives the grant's lag without contention. A two-cell
TLP for port 2 follows, sent 0 to 20 core cycles after the first new flit
on port 0's lanes, a delay that steps by one cycle from one release to the
next, because the release reaches the arbiter at times spread over about 20
cycles. The credit pulses show the order of the grants. The
phase repeats until port 0 has taken port 2's first grant in the middle of
its TLP, so that port 2's first cell is granted a cycle late, once with the
two cells back to back and once with one idle cycle between them, and fails
after 300 releases without both. In the RTL a grant comes at the earliest in
the cycle after its cell is enqueued, so the first case is the model's trace
and the second is the one in which a lone head cell is granted as the next
cell is enqueued. The scoreboard checks the data and order of every TLP of
both ports. The phase usually ends after about 60 releases, 5 us of
simulated time.

A first check of ``max(r, t + 3)``, the derivation of Cell gap carried over
without the port whose TLP the stream is writing, failed in the ninth cycle.
Port 0 starts a two-cell TLP from group 0 in cycle 5 and port 2 one in
cycle 6, after port 2's link had held a cell of group 1. Port 2's second
cell has been queued since cycle 4. Stream 0 sends port 0's second cell two
idle cycles after its first, so it is enqueued in cycle 9, the cycle in
which port 2's link has room again. Both ports ask, port 0 is older and is
granted, so port 2 waits at least until cycle 10, four cycles after its
last grant. The specification's bound for five ports is not exceeded by this
case. A port that lacks its cell in ``t + 1`` is the only one that can, so
with two or more older ports another one takes ``t + 1``, and with one the
bound is ``t + 3``.

Count that drops kept places. With the count check off, the run fails in
the seventh cycle. Port 2 starts a two-cell TLP from group 0 in cycle 2,
and its link is full in cycle 4, so it is settled. Stream 0 then sends it a
one-cell TLP, and port 0 starts a two-cell TLP in cycle 5. Port 2's last
cell is granted in cycle 6, and the count drops to one while port 2 keeps
its place for the queued one-cell TLP. In cycle 7 port 1 starts, admitted
at a count of one, so the group holds three places and ports 0 and 1 are
both not settled. With the correct count of two, port 1 would have waited
until port 0 was settled. With the count check on, the same fault fails
that check within a few hundred states.

Unsettled port that keeps its place. Port 2 starts a two-cell TLP whose
cells its link takes at once, so it is never settled. The first cell of its
next TLP is written in the cycle of its last grant, and in the next cycle
port 2 keeps its place. Only the check on kept places catches this. With
that check off, the same run passes every other check, because the model
does not bound how long another port waits for admission.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

A first version, with two-cell TLPs from both streams to all three ports
and links of two cells, explored 13 million states in 15 minutes without
finishing. A version with links of two cells, where a link is full only
when its port falls behind, explored more than 400,000 states in two
minutes and did not finish in five. The model therefore leaves out:

- streaming from group 1 and its limit, because stream 1 sends single
  cells, and in the drain check stream 1 and the turn between groups
- stream 1 together with port 2's flow of three credits under the cell gap
  check. That search passed 410,000 states in under three minutes with
  about 90,000 still queued and was stopped.
- a kept place in the four-port run. With one-cell TLPs to port 2 added it
  ran for nine minutes on one thread without finishing and was stopped.
- the credit rule (a TLP starts only with credits for all its cells) for
  ports 0, 1 and 3, because their flows have credits for one TLP. The
  testbench assertion on the crossbar rules covers it.
- two cells of one flow lost together. Port 2's flow has up to three cells
  in flight, and a tag of two values catches one lost or reordered cell,
  not two in a row.
- TLPs longer than two cells, so the limit of three due cells is not
  reached, and the count of cycles since the last grant that the RTL keeps
  for the due rule is not modelled
- the request registers, so the arbiter sees the cells and link room of the
  same cycle, and the cycle after a grant in which the RTL blocks the port
  is covered only by the link's room
- the two cycles by which the arbiter sees ``link_ready`` late, so a port
  becomes settled only from a full link that holds a cell of its own TLP
- bytes, the one or two link beats per cell, the link pipeline register
  and the ``link_ready`` round trip (a link is one cell of room, taken at
  the grant)
- the SRAM read latency, which is folded into the read cycle
- the core reset and the refill of the free lists

Replay protocol
---------------

``replay.m`` models one port's transmit side and its link partner one flit
slot at a time. The transmit side sends new payload flits, idle flit slots
and replayed flits, keeps each numbered flit in a slot of the replay buffer
given by its own write pointer, and frees slots from a separate release
pointer. The partner checks each flit's number and sends ACK and NAK. The
lanes and the return path are in-order channels of two entries. A flit on
the lanes can fail its CRC, and an ACK or NAK can be lost. A message that
reaches the partition waits to cross into the transmit clock, and a second
one is merged with it. One transmit reset can occur at any time.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - model
     - port
   * - replay slots
     - 2
     - 16
   * - sequence numbers
     - 1 to 5
     - 1 to 1023
   * - payload flits
     - 7
     - unbounded
   * - ``REPLAY_TIMER``
     - 2 flit slots, or 0
     - register
   * - transmit resets
     - 1
     - unbounded

Five is not a multiple of two, as 1023 is not a multiple of 16, and 5 is at
least twice the slot count plus one, so the partner can tell a repeated flit
from an early one as it can at full size. Seven payload flits take the
numbers through a wrap.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - the partner gets every payload exactly once and in order (payloads
       outstanding at a transmit reset are lost, as the specification
       allows)
     - assertion
   * - a replayed flit carries the number and payload first sent with that
       number
     - assertion
   * - no slot is written while its flit is outstanding, and a released
       slot holds the flit being released
     - assertion
   * - no flit is released before the partner has taken it
     - assertion, invariant
   * - outstanding flits never exceed the slot count and are held in order
     - invariant
   * - from every reachable state every payload can still be delivered and
       acknowledged, which excludes deadlock and livelock under a fair
       channel
     - liveness

Decisions
~~~~~~~~~

1. An ACK during a replay frees flits, and the replay goes on with the next
   flit that it has not yet sent. If the ACK freed that flit, the replay
   goes on from the oldest flit still outstanding.
2. A merged message takes the number of the later message. On an in-order
   return path that is also the later number in sequence.
3. A replay asked for when nothing is outstanding (NAK(AckD) with no flit
   outstanding, or every flit freed before the next boundary) is not
   started.
4. The replay timer counts every new and idle flit slot while a flit is
   outstanding and no replay runs, and holds at ``REPLAY_TIMER`` until the
   replay starts.
5. The partner answers every flit that fails its CRC or arrives early with
   a NAK of its last good number. With the timer off, a replayed flit that
   fails again needs this second NAK.
6. The partner restarts at number 1 with the port's transmit reset, and
   flits on the lanes at that moment are lost.
7. The message waiting to cross is dropped by a transmit reset, and the
   reset ends only after every message about earlier flits has arrived.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
     - result
   * - timer on, lossy lanes and return path
     - 909,052
     - 10 s
     - no error
   * - timer off, lossy lanes, lossless return path
     - 458,306
     - 4 s
     - no error
   * - slot given by the sequence number
     - under 15,000
     - under 1 s
     - slot overwritten while outstanding
   * - NAK(AckD) dropped, timer off
     - under 2,000
     - under 1 s
     - liveness fails
   * - messages about earlier flits after a transmit reset
     - under 600
     - under 1 s
     - flit released before the partner took it

With the timer off and a lossy return path the liveness check also fails,
as expected: a lost NAK stops the port. That run is not part of
``run.sh``.

Counterexamples
~~~~~~~~~~~~~~~

Slot given by the sequence number. Flits 3 and 4 are acknowledged, flit 5
goes into slot 1 (5 mod 2), and the next flit, number 1 after the wrap,
also goes into slot 1 while flit 5 is outstanding. The testbench test
``replay_across_wrap`` NAKs flits on both sides of the wrap from 1023 to 1
and checks each replayed flit against the one first sent.

NAK(AckD) dropped. The only outstanding flit fails its CRC. The partner
sends a NAK of its last good number, which equals AckD. If that NAK is
dropped as out of range and the timer is off, nothing is ever replayed. The
testbench test ``nak_ackd_timer_off`` sets ``REPLAY_TIMER`` to 0, corrupts
the only outstanding flit, answers NAK(AckD) and expects the replay and a
count in ``REPLAYS``.

Messages after a transmit reset. Flit 1 is taken by the partner, whose
ACK(1) waits to cross when the transmit reset comes. After the reset the
port sends a new flit 1. The old ACK(1) then crosses, lies in the
unacknowledged range and frees the new flit 1, which the partner never got.
The testbench test ``tx_reset_stale_acknak`` holds an ACK in the pipeline
across ``tx_rst_nP``, sends a new flit after the reset, and checks that the
new flit is still replayed after a NAK and that the old ACK frees nothing.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model works in whole flit slots. It leaves out the beats within a flit,
so the replay write one stage ahead of the replay select is left to the
testbench. It also leaves out SKP ordered sets, the flit contents, CRC and
FEC, the counters, the settings handshake and a core reset. Idle flits are
modelled only as slots that the timer counts. The lanes block the
transmitter when both of their entries are full, where a real port keeps
sending.
