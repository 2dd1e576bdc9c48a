Checks of the mended admission
==============================

The read arbiter of commit a60e647 keeps a port's place between
back-to-back TLPs of a group only when the last cell of the TLP is full, and
keeps a starting port due for its second to fourth cells when six places
have been held since the grant of its cell before (Group admission, rules 5
and 6). The testbench's grant checker and the checker bound into each
arbiter follow those rules and the bounds of Cell gap as the specification
of commit a5372e8 gives them.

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

A due grant is a starting port's second, third or fourth cell granted 5
cycles after the cell before, or 4 beside a second starting port, with six
places held at some time from the grant of the cell before to this one. It
counts against a port of the group whose next cell was in time for that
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

Due grants are those of the grant checker, counted from the arbiter's own
places. A starting port's cell that first asks 6 cycles or more after the
cell before is held to the order of rule 2. The worst gap that the due
phase reports is taken over every second to fourth cell of a starting port
that asked by its fifth cycle with six places since, because a due grant
alone never has a gap above 5.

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

``make bench-checks`` on the RTL of commit a60e647, seeds 1 to 4, four
simulations at a time. Nine runs pass on every seed: latency, contention,
bound, resets, sizes, gap, cellgap, oneport and restart. The other seven
fail on every seed, except ``sixports`` on seed 2, and on the arbiter
checker's order check alone. The table gives the count of faults. The
sign-off bench does not take the checkers, so its own runs of the first
four are not affected.

.. list-table::
   :header-rows: 1

   * - run
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - ``workload``
     - 1
     - 3
     - 2
     - 2
   * - ``replay``
     - 5
     - 14
     - 11
     - 17
   * - ``axi``
     - 4
     - 2
     - 3
     - 3
   * - ``admission``
     - 3
     - 8
     - 2
     - 4
   * - ``sixports``
     - 2
     - 0
     - 2
     - 4
   * - ``sustained``
     - 22
     - 31
     - 26
     - 23
   * - ``sixth``
     - 21
     - 7
     - 15
     - 10

Every one of these 247 faults is a starting port's second to fourth cell
whose request reached the arbiter 6 to 70 cycles after the cell before, and
which was granted as due ahead of an older port that asked. In each of the
60 faults of seed 2 the port's link had been full since the cell before.
Rule 5 serves such a cell in the order of rule 2. In the arbiter ``due_ok``
holds for any ``since`` of 4 or more while six places are held, and up to a
``since`` of 5 (6 cycles) when six were held only earlier::

  [8481.967 ns] ERROR group 1 port 1: granted ahead of an older port that asked, 6 cycles after its last cell, starting, 5 places, six since that cell
  [5317.700 ns] ERROR group 0 port 3: granted ahead of an older port that asked, 16 cycles after its last cell, starting, 6 places, six since that cell

The first line is from the ``sustained`` run and the second from
``sixports``, both on seed 1. The RTL is left as it is. In a copy of the
RTL whose ``due_ok`` takes six places now or since with a ``since`` of 4 at
most, every run passed on seeds 1 to 4. Note that the Cell gap sentence on
the due window ("or is the one cycle after its cell arrives") can be read
as a due grant for a late cell, which is what the arbiter does.

No run had a late grant, a NOP inside a TLP, or a kept place after a short
last cell. The ``sixth`` and ``sustained`` runs sent no idle flit while a
TLP waited, and the arbiter checker found no admission, lent or rule 5
fault.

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
     - 4 (0)
     - 4 (0)
   * - due phase at a reset, due grants (passing), worst gap
     - 14 (13), 5
     - 9 (8), 5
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
short-cells phase now holds six places for a few cycles only, and it no
longer loads a group beyond its reads.

On the RTL of commit 314b091 the same phase placed 33 to 65 NOPs inside TLPs
kept after a short last cell, and the grant checker found 0 to 3 late
grants where a place was given up between two due cells or a due grant
passed a port past its fourth cell. The arbiter of commit a60e647 and the
bounds of commit a5372e8 answer both.

Checks seen to fail
-------------------

One-line changes to copies of ``ewc_read_arb`` in the build folder,
``sixports`` on seed 1 with every error printed.

.. list-table::
   :header-rows: 1

   * - change
     - what failed
   * - ``six_streaming`` from five places, so due grants come with five
       places and none since
     - the arbiter checker (73 grants ahead of an older port with fewer
       than six places since the cell before)
   * - ``due_ok`` without ``six_since``, so a place given up after the cell
       before ends the due grant
     - the arbiter checker (a starting port with six places since and 4
       now not granted in its fifth cycle), the grant checker (one late
       grant, bound 5, starting) and the due phase (worst gap 6)
   * - ``due_ok`` from the fourth cycle without a second starting port
     - the arbiter checker (43 grants ahead of an older port) and the grant
       checker (6 late grants, one of them bound 6 for a port not settled
       that no due grant passed)
   * - ``stay`` without ``ended_full``, so the place is kept after a short
       last cell
     - the arbiter checker (1,099 places kept after a last cell of 28 or 40
       bytes), the grant checker (609 TLPs in such a place, 346 starts
       beside six places, 757 late grants of starting ports) and 33 NOPs
       inside TLPs

The RTL as it stands fails the window of rule 5 (Results).

Not checked
-----------

Whether a lent TLP was whole is checked at the pins only, with one cycle of
margin seen in every run. The checkers read the place count from the
arbiter, which the arbiter checker holds to its own flags. Of the rule 6
keep decision the checkers hold only the full last cell, and a place given
up where the rule keeps it is checked only in the cell ownership model.
