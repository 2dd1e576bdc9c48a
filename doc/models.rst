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
       places per group, the cycles since the group's last pass of an
       overdue start, and per port the streaming group, the kept place,
       the cycle after a last grant, the settled, starting and lent flags,
       the cycles of full link, the cycles since the last grant of a
       starting port, the cycles a start has been passed over and the group
       whose turn it is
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

Group admission
~~~~~~~~~~~~~~~

Each group keeps the rules of the specification's Group admission at the
model's size. A port holds a place in a group while it streams from it or
keeps its place there, and the group counts its places in a register, as
the RTL does. A port is starting from the grant that gives it a place until
the grant of its TLP's last cell. A port asks for a grant only while its
link has room. A port with a place asks for its next cell, or for the first
cell of its next TLP when it keeps the place, while that cell is queued or
being enqueued.

The arbiter grants a due cell first, then an overdue start, then the cell
of the oldest port with a place that asks, and then the first cell of the
oldest port that asks to start. A granted port goes to the back of the
group's age order. A port with a place whose link is full goes to the back
too, and it becomes settled.

A port may start a TLP from a group while fewer than two places are held
in it, or while two are held and at most one of their ports is starting.
With three places or more, the next cell of a starting port is due in every
cycle in which it asks, and of two due ports the one last granted four or
more cycles before goes first. A start that has been passed over for one
cycle is overdue, and it goes ahead of the ports that are not starting when
no starting port asks, at most once in three cycles in each group.

A port is parked while its link has been full for two cycles. While three
places are held, all by settled ports of which at least one is parked, and
none of them is lent, a fourth place is lent to a port whose TLP is whole in
the queue. The lent place is given up at the end of its TLP.

Each group decides its starts on its own, as the RTL does. A port asks to
start in a group that admits it or lends to it when its turn is there, or
when its other group cannot take its TLP. The other group counts as able to
take the TLP only when it admits a start, not when it lends.

In the cycle after the grant of a TLP's last cell, a port that held a place
keeps it if the place is not lent, the port has a cell in the group, and
its turn is there or its other group cannot take the TLP. Its next TLP then
needs no admission and is not starting, and a one-cell TLP leaves the place
kept. Otherwise the place is given up in that cycle, and the count drops at
the end of it.

Size
~~~~

The model has three ports and a limit of two places a group, which is the
specification's five of eight scaled to three ports and the smallest limit
at which ports with places compete. Its other sizes follow from that limit,
from TLPs of at most two cells and from a link of one cell, which lets a
port take a cell at most every third cycle.

.. list-table::
   :header-rows: 1

   * - quantity
     - specification
     - model
   * - places below which a start is admitted (rule 4)
     - 5
     - 2, or 1 in the runs of lent places
   * - places held under rule 4
     - 6
     - 3, or 2
   * - lent place (rule 8)
     - seventh
     - fourth, or third
   * - starting ports admitted beside the limit
     - 1
     - 1
   * - starting window
     - up to the fourth cell
     - the whole TLP
   * - due cells (rule 5)
     - second to fourth, five cycles after the cell before
     - second, in every cycle in which it asks
   * - first of two due ports
     - the one in its fifth cycle
     - the one last granted four or more cycles before
   * - overdue start (rule 7)
     - asked for 8 cycles
     - passed over for 1 cycle (``WAIT``)
   * - passes of a group (rule 7)
     - once in 8 cycles
     - once in 3 cycles (``PASS``)
   * - parked port (rule 8)
     - link full for 63 cycles
     - link full for 2 cycles (``PARK``)
   * - lent TLP (rule 8)
     - at most four cells, whole in the queue
     - whole in the queue
   * - credits of a flow
     - 16 cells
     - one TLP, one more cell for a back-to-back flow
   * - link
     - 17 beats
     - one cell

A TLP of the model has one cell after the first, so a port is starting for
the whole of a TLP that took a place, and rule 5 serves its second cell, as
it served the port that was not settled before the mended admission. A port with a place that is not
starting is therefore always one that kept its place. Three places need such
a port beside the two that admit a start, so at the limit of two they occur
only with a flow that can queue its next TLP by its last grant. Every TLP of
the model is short enough for a lent place, so the length limit of rule 8
is not modelled.

Rule 5 is scaled, as before, from five cycles after the cell before to the
bound with one other place. The earliest request comes three cycles after
the grant, when the link has room again, so the window of the fourth and
fifth cycles beside a second starting port cannot be scaled down. Two due
ports are served by their last grants instead, and the bound beside a
second starting port is one cycle longer (Checks).

Beside two ports with places a start is passed over at most twice in a row,
because each link takes a cell only every third cycle. Rule 7 therefore acts
at this size only with a start that is overdue after one cycle passed over.
A group lets it pass once in three cycles, so that a port is passed at most
once while it waits for one grant, which eight cycles ensure at full size. A
port is parked after two cycles of full link, one more than the cycle that
settles it.

Rule 8 is checked at a limit of one place, where two places stand for the
specification's six and the third port takes the lent place. Ports 1 and 2
both have a back-to-back flow, so that both places can be held by ports
that are not starting, which the lend needs. At a limit of two it would
need three kept places and so three back-to-back flows, which the model
does not have, and there only the fault of a lend beside starting ports is
run. Rule 4 admits a start beside one place in every case, so its condition
on starting ports is checked only at the limit of two.

A port with cells in both groups needs stream 1, and with the two
back-to-back flows that the lend needs beside it, the search passed
1,550,000 states in 600 s with six threads without an end.
``cell_pipeline_two_groups`` therefore lends beside starting ports
(``LEND_ALONE`` 0), which the two-group condition of rule 8 does not
depend on, and checks that no port is granted by both groups and that every
cell keeps one owner.

Stream 0 sends two-cell TLPs to ports 0 to 2, and stream 1 sends single-cell
TLPs to port 2 or to no port. Each flow has credits for one TLP, as the
specification gives 16 credits for TLPs of up to 16 cells. With credits for
one TLP no place is ever kept, because the credit of a TLP's last cell
returns in the cycle after its grant, which is the cycle that decides the
place. A back-to-back flow therefore has one credit more, and stream 0 may
also send port 2 one-cell TLPs (``SHORT_PORT``), so that port 2 can keep its
place into a TLP of either length. A link holds one cell. The gap between
two cells of a TLP is unbounded in the model, which includes every gap of up
to three cycles.

Stream 1 sends to one port only, so group 1 never chooses between two
ports. The model keeps no age order and no count of overdue starts there,
and only port 2 keeps a turn, because the turn decides nothing for a port
that one group never holds a cell for. These leave the reachable behaviour
unchanged. Three settings leave out state in runs that need less.
``SETTLED`` 0 keeps every port unsettled, which only lending and the covers
read. ``OVERDUE`` 0 leaves rule 7 out. ``DUE_FIRST`` 0 serves due cells in
the age order alone. Scratch runs of ``cell_pipeline_back_to_back`` and
``cell_pipeline_lend`` without the due order passed, because at this
size the two orders differ only for a port whose link has been full since
its last grant, which the cell gap check leaves out. The count of cycles
since a starting port's last grant is kept only where three places can be
held.

``run.sh`` runs the model in these configurations:

.. list-table::
   :header-rows: 1

   * - run
     - ports, limit
     - stream 1
     - back-to-back flows
     - left out
     - what it adds
   * - ``cell_pipeline``
     - 3, 2
     - port 2
     - none
     - drain, settled flags
     - rules 1 to 4 and 6 with both streams, up to two places
   * - ``cell_pipeline_back_to_back``
     - 3, 2
     - none
     - port 2, TLPs of one or two cells
     - none
     - kept places, three places with two starting ports, due cells,
       overdue starts, with the cell gap and drain checks
   * - ``cell_pipeline_both_streams``
     - 3, 2
     - port 2
     - port 2, TLPs of two cells
     - drain, cell gap, settled flags, overdue starts, due order
     - three places with both streams, and a place given up because the
       other group can take the next TLP
   * - ``cell_pipeline_four_ports``
     - 4, 2
     - none
     - none
     - drain
     - port 3 with single-cell TLPs, so that starts that never take a place
       compete with the next cells of the streaming ports
   * - ``cell_pipeline_lend``
     - 3, 1
     - none
     - ports 1 and 2, TLPs of two cells
     - drain
     - lent places as the RTL lends them, beside two kept places
   * - ``cell_pipeline_two_groups``
     - 3, 1
     - port 2
     - none
     - drain, cell gap, lent port alone, overdue starts, due order, and the
       lend's condition on starting ports (``LEND_ALONE`` 0)
     - a port with a cell in both groups beside a place that one of them
       can lend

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
   * - no port is granted by both groups in one cycle
     - assertion
   * - credits held plus cells in flight equal the flow's credits
     - invariant
   * - no write finds the free list empty, and no cell is sent without a
       credit
     - assertion
   * - a group holds at most LIMIT + 1 places, one more while a place is
       lent, and at most one lent place
     - invariant
   * - with LIMIT + 1 places or more, at most two ports that do not hold a
       lent place are starting
     - invariant
   * - with a lent place beyond LIMIT + 1, the lent port is the only
       starting port, as the specification's seven places assume
     - invariant
   * - a lent place is given up with its TLP
     - invariant
   * - a port holds at most one place
     - invariant
   * - the count of places equals the ports that hold them
     - invariant
   * - each path of rules 5 to 8 is reached: a place kept, kept by a port
       not settled, kept beyond the limit and kept into TLPs of one and two
       cells, a place given up by a settled port, by a port not settled and
       for the other group, a due grant beside a kept place and beside a
       second starting port, an overdue start that passes a port, and a
       place lent and given up
     - cover, required in every run whose traffic allows the path
   * - each group's age order holds every port once
     - invariant
   * - a port with a place is granted within the cell gap bound below
     - assertion
   * - from every reachable state the pipeline can drain, which excludes
       deadlock and livelock
     - liveness

Tags are counted from the next cell that the port expects, so that a flow
whose cells have all arrived always has the same state.

The cell gap bound is the specification's ``max(r, t + 5)`` at the model's
size. Let a port with a place be granted in cycle ``t`` and ask from cycle
``r``, with its link not full in between. Its link holds the cell until the
port takes it, so ``r`` is at least ``t + 3``, one cycle later than in the
RTL. The other two ports of a group with three places are granted in
``t + 1`` and ``t + 2``, but an older port whose TLP the stream is still
writing can ask first in ``r`` and pass it once more. The model therefore
checks that a port is granted by ``max(r, t + 4)``. A starting port that is
the only one beside LIMIT other places is due in every cycle in which it
asks, and it is checked against ``max(r, t + 3)``. Beside a second starting
port the bound is ``max(r, t + 4)``, because at this size two due ports can
first ask in one cycle, one three cycles after its grant and one whose cell
has just arrived.

A cycle in which a due cell passes a port that is not starting is not
counted against it, and neither is the first cycle in which an overdue
start passes it, so a second pass before its next grant counts. A starting
port is charged every cycle in which it is passed. The first cell of a kept
port's next TLP is counted from the last grant of the TLP before, because it
is served in the streaming order (rule 6). A port whose link has been full
since its last grant is not checked until it is granted again.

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
   bound with one other place, so a starting port beside LIMIT other places
   is granted ahead of the age order in every cycle in which it asks. Its
   TLP has one cell after the first, so the limit of three due cells is
   never reached in the model.
6. The place is decided from the cells and the admission of the cycle
   after the last grant. The port's link has no room in that cycle, so the
   first cell of its next TLP is granted one cycle later at the earliest,
   as in the RTL, where the request is registered. A port that gives its
   place up still counts for admission, for lending and for the settled
   check in that cycle, and it may already ask for a start in either group.
   A place can therefore be lent in the cycle in which another is given up.
7. The free list has no bypass from push to pop. A freed cell can be
   written three cycles after its grant, which is also the earliest cycle
   in which a word sent on the returned credit reaches the writer. With as
   many cells as credits the model shows that the writer never waits. It
   was not run with a longer free path.
8. A start's wait counts every cycle in which it asks and is not granted.
   An overdue start passes only when no starting port asks, and a pass in a
   cycle in which no port with a place asks still restarts the group's
   count of cycles between passes, as in the RTL.
9. A port counts cycles of full link only while it holds a place. The RTL
   counts them for every port, but a port takes a place only in a cycle in
   which its link has room, so the count is zero then in both.

Results
~~~~~~~

The figures are those of ``make model`` on commit 69feeb9, with two threads
pinned to two cores of a machine that a layout and sign-off runs kept busy
on its other cores. The cells of a trace may change their names between
steps, because the renaming of symmetry reduction is not tracked.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``cell_pipeline``
     - 348,753
     - 2,728,010
     - 133 s
     - no error
   * - ``cell_pipeline_back_to_back``
     - 131,170
     - 885,781
     - 116 s
     - no error
   * - ``cell_pipeline_both_streams``
     - 401,100
     - 3,228,652
     - 165 s
     - no error
   * - ``cell_pipeline_four_ports``
     - 175,146
     - 1,564,892
     - 113 s
     - no error
   * - ``cell_pipeline_lend``
     - 93,221
     - 584,768
     - 32 s
     - no error
   * - ``cell_pipeline_two_groups``
     - 497,340
     - 3,909,060
     - 186 s
     - no error
   * - head loaded from the next-cell table (decision 1 undone)
     - 240
     - 447
     - under 1 s
     - ownership invariant fails
   * - a granted port keeps its place in the age order
     - 159,185
     - 750,463
     - 36 s
     - cell gap check fails
   * - starts in the age order with next cells (rule 1 undone)
     - 14,140
     - 54,289
     - 3 s
     - cell gap check fails
   * - a start beside two places whose ports are both starting
     - 1,757
     - 3,911
     - under 1 s
     - starting invariant fails
   * - the count drops a kept place, count check off
     - 93,364
     - 501,400
     - 25 s
     - cell gap check fails
   * - an overdue start passes a starting port
     - 101,788
     - 566,176
     - 29 s
     - cell gap check fails
   * - a lent place is kept
     - 40,456
     - 192,620
     - 10 s
     - check on lent places fails
   * - a second place is lent, with the lend beside starting ports allowed
     - 17,276
     - 53,507
     - 3 s
     - places invariant fails
   * - a place lent beside starting ports (``cell_pipeline_lend_beside_starting``)
     - 89,143
     - 462,571
     - 26 s
     - cell gap check fails
   * - the same at a limit of two with four ports (``cell_pipeline_lend_four_beside_starting``)
     - 102,998
     - 453,189
     - 35 s
     - check of the lent port alone fails
   * - a place lent to a port with a cell in its other group (``cell_pipeline_lend_either_group``)
     - 9,391
     - 35,970
     - 1 s
     - check of a port granted by both groups fails

Every run passes and every fault run is caught by its check, so ``make
model`` passes. The replay model's runs pass as before. The slowest runs,
``cell_pipeline_two_groups`` and ``cell_pipeline_both_streams``, take about
60% of the 300 s that ``run.sh`` allows.

The model of commit 2edc64a, before the mended admission, gave 376,512
states in 139 s for ``cell_pipeline``, 82,274 in 103 s for
``cell_pipeline_back_to_back``, 578,872 in 270 s for
``cell_pipeline_both_streams`` and 153,740 in 131 s for
``cell_pipeline_four_ports``, on a quieter machine and with cell renaming
tracked. The runs with both streams now leave out the settled flags, and
``cell_pipeline_both_streams`` also the overdue starts and the due order,
with which its search took more than 700,000 states and 320 s.

A run that fails stops at its first error, and because two threads share the
search, the states explored and the trace found vary from run to run.

Lending faults
~~~~~~~~~~~~~~

Rule 8 lends only beside ports that are not starting and only to a port
with no cell in its other group. The three fault runs of the lend show why
each condition is needed.

Lend beside starting ports. A port is settled once its link has been full
since it took its place, which can happen within its first four cells, so
settled ports can still be starting. The bound that Cell gap derives for
seven places assumes that the lent port is the only starting one. With the
condition taken out, ``cell_pipeline_lend_four_beside_starting`` fails that
check. In one trace port 0 starts a two-cell TLP in cycle 2 and its link
stays full, so it is settled and then parked. Port 2 streams a TLP and keeps
its place for the next one. Port 1 starts beside them in cycle 9 and its
link fills as well. In cycle 12 all three are settled and port 0 is parked,
and port 3's whole TLP takes the lent fourth place beside ports 0 and 1,
both still starting.

At the limit of one place, ``cell_pipeline_lend_beside_starting`` shows the
effect in 17 cycles. Ports 1 and 2 hold the two places, both settled and
both starting, and port 1 is parked, so port 0's TLP takes the lent third
place in cycle 13. Port 1's link opens, and its second cell, last granted
twelve cycles before, is due in cycle 16. Port 2's second cell arrives in
cycle 17 and is due with its last grant seven cycles back. Both go ahead of
port 0, whose second cell has been queued since cycle 13, so port 0 is
granted in cycle 18 at the earliest, five cycles after its first cell. The
model's bound is three cycles for a lone starting port and four beside a
second one. At full size the due cells of two settled starting ports can
fall into the lent port's window in the same way, which is the case of
three starting ports that rule 5 cannot serve.

Lend to a port with a cell in its other group. Each arbiter decides a start
on its own. The group whose turn it is asks when it admits the start or
lends to the port (``admit_port`` in ``ewc_read_arb``), but the other group
sees it as unable to take the TLP whenever it does not admit
(``other_full``). When the turn group only lends, both groups ask for the
port. With the condition taken out, ``cell_pipeline_lend_either_group``
fails in its eighth cycle. Ports 0 and 1 start two-cell TLPs in group 0 in
cycles 2 and 4, and their links stay full, so both are settled and port 0
is parked. Stream 0 writes a two-cell TLP for port 2 into group 0, whose
turn it is, and stream 1 a one-cell TLP into group 1. In cycle 8 group 0
lends port 2 a place and group 1, which holds no place, admits it, and both
grant port 2. In the RTL ``ewc_link_tx`` would then take group 0's cell and
drop group 1's, whose cell has already been freed and its credit returned.
The testbench's lending run repeats both cases at full size.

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

Start beside two starting places. Ports 0 and 1 start two-cell TLPs in
cycles 4 and 6, and in cycle 8 port 2 is admitted beside them although both
are still starting. The group then holds three starting ports.

Count that drops kept places. With the count check off, the run fails in
the fifteenth cycle. Port 2 keeps its place in cycle 9 with the count
dropped to one, and port 1 starts in cycle 12 beside port 0, which is
starting, and port 2, which is not. Port 0's last grant in cycle 14 drops
the count again, to two while three places are held. In cycle 15 port 1's
second cell is no longer due, so the older port 2 goes first and port 1
waits beyond the bound of a lone starting port. With the correct count of
three, port 1's cell would have been due.

Overdue start that passes a starting port. Port 2 keeps its place for a
one-cell TLP, and port 1 starts beside it in cycle 10. Port 0's start is
passed over by port 2's cell in cycle 13 and is overdue in cycle 14, the
cycle in which port 1's second cell arrives four cycles after its first. The
fault lets port 0 pass port 1, which is starting, so port 1 waits beyond its
bound.

Lent place that is kept. Ports 0 and 1 hold both places, settled, with
port 0 parked, and port 2 takes the lent place in cycle 8. Its next TLP is
queued by its last grant in cycle 11, and it keeps the lent place in cycle
12. Only the check on lent places catches this. A group of three ports
cannot show the harm, a seventh port that stays beyond one short TLP.

Second lent place. Port 1 gives its place up in cycle 9, the cycle in which
port 2 takes a lent place beside it (decision 6). Port 1 then asks again,
and in cycle 12 the group holds two places, both settled, with port 0
parked, so without the check on a lent place port 1 is lent a second one.

The model of commit 2edc64a had two fault runs that the mended admission has
made rules: a start beside two places whose ports were not both settled,
and an unsettled port that kept its place. The first is replaced by a start
beside two starting places, and the second by a lent place that is kept.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

A first version, with two-cell TLPs from both streams to all three ports
and links of two cells, explored 13 million states in 15 minutes without
finishing. A version with links of two cells, where a link is full only
when its port falls behind, explored more than 400,000 states in two
minutes and did not finish in five. The model therefore leaves out:

- streaming from group 1 and its limit, because stream 1 sends single
  cells, and in the drain check stream 1 and the turn between groups
- stream 1 together with port 2's back-to-back flow under the cell gap
  check, and in that run also overdue starts and the due order
- a kept place in the four-port run. With one-cell TLPs to port 2 added it
  ran for nine minutes on one thread without finishing and was stopped.
- a lent place at the limit of two with rule 8 as the RTL has it. The
  search with four ports, port 2 back to back and port 3 with TLPs of two
  cells searched all 729,732 states in 257 s on four threads and failed only
  the cover of a lent place, because a lend there needs three kept places,
  so it is not run.
- a port with cells in both groups beside places that are not starting,
  which needs two back-to-back flows beside stream 1 (above).
- ports that hold a place and are past their starting window without
  having kept it, which need TLPs of more than two cells. Lending beside
  ports that are not starting is therefore reached only with two
  back-to-back flows at the limit of one.
- the length limit of rule 8 and the queue's count of long TLPs, because
  every TLP of the model is short enough
- a place lent beside ports none of which is parked. At the limit of one,
  three ports take at most one cell in three cycles each, so a lent place
  never asks for more reads than the group has. At the limit of two, where
  four ports could, a lend needs three kept places, as above. A fault run
  of it passed every check, so there is none.
- the spacing of passes under rule 7. With three ports in a group a port is
  passed at most once while it waits for a grant whatever the spacing, and
  a fault run that passed in every cycle found no error.
- the order of two due ports by their last grants, which at this size
  agrees with the age order for every port that the cell gap check covers.
  Scratch runs without it passed.
- the credit rule (a TLP starts only with credits for all its cells) for
  ports 0, 1 and 3, because their flows have credits for one TLP. The
  testbench assertion on the crossbar rules covers it.
- two cells of one flow lost together. A back-to-back flow has up to three
  cells in flight, and a tag of two values catches one lost or reordered
  cell, not two in a row.
- TLPs longer than two cells, so the limit of three due cells is not
  reached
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

The figures are those of the same ``make model`` run as the cell ownership
model's, on commit 69feeb9.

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
     - 14,900
     - under 1 s
     - slot overwritten while outstanding
   * - NAK(AckD) dropped, timer off
     - 1,464
     - under 1 s
     - liveness fails
   * - messages about earlier flits after a transmit reset
     - 559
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
