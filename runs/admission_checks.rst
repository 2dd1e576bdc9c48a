Checks of the mended admission
==============================

The read arbiter of commit a60e647 keeps a port's place between
back-to-back TLPs of a group only when the last cell of the TLP is full
(Group admission, rule 6). A starting port's second to fourth cells go
ahead of the age order from the fifth cycle after the cell before, or the
fourth beside a second starting port, while six places are held, or up to
the sixth cycle when six were held at some time since that grant (rule 5).
The testbench's grant checker and the checker bound into each arbiter
follow those rules as the specification of commit 1b361f1 gives them, and
the bounds of Cell gap.

Grant checker
-------------

The grant checker reads the credit pins, the byte count of each cell at the
crossbar pins, the partitions' ``link_ready`` and the places that each
arbiter holds. A port is starting from the grant that gives it a place until
its fourth cell. The next TLP in a kept place is not a start, but after a
short last cell it is one, and the checker fails if the arbiter still held
the place for it. The checker also fails on eight ports streaming or eight
places in a group, on seven unless one of them holds a TLP of at most four
cells that was whole in the queue at its first grant, and on any start
beside six places whose TLP is longer or not whole.

The next cell of a port whose link has had room since 8 cycles before its
last grant must come within the bound below of that grant, or in the cycle
after the cell arrives if that is later.

.. list-table::
   :header-rows: 1

   * - port
     - places since its last grant
     - bound (core cycles)
   * - starting, second to fourth cell
     - any
     - 5
   * - not starting
     - at most five
     - 5, or 6 where a start passed it (rule 7)
   * - not starting, not settled
     - six
     - 6 and one for each due grant that passes it
   * - not starting, settled
     - six
     - 6 and one for each due grant
   * - not starting
     - seven (a lent place)
     - 7 and one for each due grant

A one-cell TLP that passes the port under rule 7 adds one more to the bounds
with six places or seven.

For these bounds the checker takes a due grant as a starting port's
second, third or fourth cell granted 5 cycles after the cell before, or 4
beside a second starting port, with six places held at some time from the
grant of the cell before to this one. It counts against a port of the group whose next cell was in time for that
cycle and which was not granted in the cycle before, when that port was
granted before the due port or the due port's link has been full since.
Against the arbiter's own requests and age order in the ``sixports`` and
``sustained`` runs of seed 1, this count was never lower than the passes
that the arbiter made, and higher for 2 grants of a port not settled.

Arbiter checker
---------------

The checker bound into each ``ewc_read_arb`` keeps its own starting,
settled, parked and lent flags from the grants, the queue heads and
``link_ready`` as the arbiter sees it, and fails when:

- the count of places differs from the ports that hold them, or exceeds
  seven
- a start is admitted beside five places with two starting, or beside six
  places unless all six are settled, one is parked and no place is lent
- a lent TLP takes a fifth cell, or its place outlives the cycle after its
  last grant
- a place is still held two cycles after the grant of a short last cell, or
  the port's next TLP is granted in that place
- a starting port that has seen six places since its last cell asks 5
  cycles after that cell and is not granted
- a placed port is granted ahead of an older one that asked, other than by
  a due grant
- a start is granted while a placed port asks, unless it has asked for
  eight cycles, no starting port asks and the last such pass was eight or
  more cycles before

A due grant is one that rule 5 allows ahead of the age order. It is the
grant of a starting port's second, third or fourth cell, with the places
counted in the arbiter in the cycle of the grant and the gap counted from
the grant of the cell before.

.. list-table::
   :header-rows: 1

   * - places in the grant cycle
     - six or more held since the cell before
     - due grant allowed (cycles after the cell before)
   * - six or more
     - yes
     - 5 or more, 4 or more beside a second starting port
   * - five or fewer
     - yes
     - 5 or 6, also 4 beside a second starting port
   * - five or fewer
     - no
     - none

The cycle of the grant of the cell before counts as held since. A fifth or
later cell is never due. Every other grant ahead of an older port that
asked is an order fault. The worst gap that the due phase reports is taken
over every second to fourth cell of a starting port that asked by its fifth
cycle with six places since.

The checker counts due grants, the passes among them, lent places, cycles
with seven places and the starts that admission holds back beside two
starting ports or beside six places.

Six-port run
------------

The directed phase gives ports 0 to 4 TLPs of 1,064 bytes, nine cells with
40 bytes in the last, so the five need 0.88 of the group's reads and ask in
most cycles, and port 6 a 2,048-byte TLP at most every 120 cycles. Each TLP
of ports 0 to 4 now starts anew after the short cell before it. The seventh
phase also sends port 5 a 640-byte TLP beside the six stalled ports, which
must wait until their links open. The last phase runs ports 0 to 4 on
1,052-byte TLPs (28 bytes in the last cell) and port 6 on 2,048-byte TLPs
one after another, which would need 1.06 of the group's reads.

Results
-------

``make bench-checks`` on the RTL of commit a60e647, seeds 1 to 4, five
simulations at a time. All sixteen runs pass on every seed, with no error
from either checker. No run had a late grant, a NOP inside a TLP or a kept
place after a short last cell, and the ``sixth`` and ``sustained`` runs
sent no idle flit while a TLP waited. Seven runs give due grants, and the
table gives their count in both arbiters with those that passed an older
port that asked in parentheses. The other nine (latency, contention, bound,
resets, sizes, gap, cellgap, oneport and restart) give none.

.. list-table::
   :header-rows: 1

   * - run
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - ``workload``
     - 2 (1)
     - 4 (3)
     - 4 (2)
     - 3 (2)
   * - ``replay``
     - 9 (5)
     - 24 (15)
     - 16 (11)
     - 25 (17)
   * - ``axi``
     - 6 (4)
     - 3 (2)
     - 5 (3)
     - 5 (3)
   * - ``admission``
     - 6 (4)
     - 10 (9)
     - 2 (2)
     - 4 (4)
   * - ``sixports``
     - 61 (23)
     - 51 (14)
     - 54 (16)
     - 63 (24)
   * - ``sustained``
     - 42 (23)
     - 50 (32)
     - 43 (28)
     - 33 (23)
   * - ``sixth``
     - 41 (28)
     - 22 (18)
     - 24 (22)
     - 27 (21)

Of these 639 due grants, 329 came in the fourth or fifth cycle after the
cell before and 112 of them passed an older port. The other 310 came 6 to
97 cycles after it, 306 with six places in the grant cycle and 4 in the
sixth cycle with six held only earlier. 247 of those passed an older port.
The split was taken from a copy of the testbench in the build folder that
printed every due grant.

The previous arbiter checker allowed a due grant only in the fifth cycle,
or the fourth beside a second starting port, and it failed 27 of these 28
runs on exactly those 247 grants. Each was a cell that first asked late
behind a full link and was granted as due while six places were held,
which rule 5 now allows.

.. list-table::
   :header-rows: 1

   * - figure
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - directed, due grants in the arbiter (passing an older port)
     - 18 (4)
     - 18 (4)
     - 18 (4)
     - 18 (4)
   * - directed, ports 0 to 4 worst (tx cycles a flit)
     - 8.045
     - 8.045
     - 8.045
     - 8.045
   * - six-port sustained phase, port 6
     - 8.011
     - 8.000
     - 8.012
     - 8.000
   * - seventh phase, port 5 (four TLPs, four places lent)
     - 8.000
     - 8.000
     - 8.000
     - 8.000
   * - seventh phase, 640-byte TLP beside six stalled ports
     - waits
     - waits
     - waits
     - waits
   * - due phase after ACKs, due grants (passing)
     - 4 (0)
     - 2 (0)
     - 5 (1)
     - 4 (0)
   * - due phase at a reset, due grants (passing), worst gap
     - 14 (13), 5
     - 10 (8), 5
     - 10 (8), 5
     - 14 (13), 5
   * - short last cells, NOPs inside a TLP
     - 0
     - 0
     - 0
     - 0
   * - short last cells, cycles with six places
     - 2
     - 6
     - 2
     - 2
   * - ``sixth`` run, port 6
     - 8.003
     - 8.000
     - 8.000
     - 8.000
   * - ``sustained`` run, test and concentrated traffic
     - 8.000, 8.010
     - 8.000, 8.025
     - 8.001, 8.010
     - 8.000, 8.017
   * - ``workload`` and ``contention`` runs
     - 8.000, 8.000
     - 8.000, 8.000
     - 8.000, 8.000
     - 8.000, 8.000

Because ports 0 to 4 give up their places after every short last cell, the
short-cells phase holds six places for a few cycles only, and it no longer
loads a group beyond its reads. On the RTL of commit 314b091 the same phase
placed 33 to 65 NOPs inside TLPs kept after a short last cell.

The testbench with both checkers builds in Verilator
(``verilator --lint-only --timing``) with no error.

Checks seen to fail
-------------------

One-line changes to copies of ``ewc_read_arb`` in the build folder,
``sixports`` on seed 1 with every error printed. The first five move the due
window of the arbiter and the last two test the other rule 5 and rule 6
checks.

.. list-table::
   :header-rows: 1

   * - change
     - what failed
   * - ``six_streaming`` from five places, so due grants come with five
       places and none since
     - the arbiter checker (76 order faults with four or five places, 73 of
       them with none since the cell before, at 4 to 119 cycles)
   * - ``starting`` kept through the fourth cell, so the fifth cell is due
     - the arbiter checker (8 order faults on a fifth cell, at 4 to 172
       cycles, and one on a second cell in the fourth cycle beside a port
       that the arbiter still counts as starting) and the due phase (worst
       gap 166)
   * - ``due_ok`` without the sixth-cycle limit when six were held only
       earlier
     - the arbiter checker (4 order faults at 7 to 23 cycles with four or
       five places)
   * - ``due_ok`` up to the seventh cycle when six were held only earlier
     - the arbiter checker (one order fault, a fourth cell in the seventh
       cycle with five places)
   * - ``due_ok`` from the fourth cycle without a second starting port
     - the arbiter checker (41 order faults in the fourth cycle) and the
       grant checker (6 late grants)
   * - ``due_ok`` without ``six_since``, so a place given up after the cell
       before ends the due grant
     - the arbiter checker (a starting port with six places since not
       granted in its fifth cycle), the grant checker (one late grant,
       bound 5, starting) and the due phase (worst gap 6)
   * - ``stay`` without ``ended_full``, so the place is kept after a short
       last cell
     - the arbiter checker (1,099 places kept after a last cell of 28 or 40
       bytes), the grant checker (609 TLPs in such a place, 346 starts
       beside six places, 757 late grants of starting ports) and 33 NOPs
       inside TLPs

Not checked
-----------

Whether a lent TLP was whole is checked at the pins only, with one cycle of
margin seen in every run. A starting port that asks inside its due window
but after its fifth cycle and is passed over is not reported, because the
check of a missed due grant looks at the fifth cycle alone. For the same
reason the order between two due ports is checked only for a port in its
fifth cycle. A due grant later than the fifth cycle does not widen the
grant checker's bounds, so they are a cycle tighter there than rule 5
allows. No run came late against them. The checkers read the place count from the
arbiter, which the arbiter checker holds to its own flags. Of the rule 6
keep decision the checkers hold only the full last cell, and a place given
up where the rule keeps it is checked only in the cell ownership model.
