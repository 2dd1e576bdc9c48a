Checks of the mended admission
==============================

The read arbiter of commit 314b091 counts starting ports in place of
settled ones, keeps the place of every port between back-to-back TLPs of a
group, lets a start that has asked for eight cycles pass the streaming
ports, and lends a seventh place to a short whole TLP beside a parked port
(Group admission, rules 3 to 8). The testbench's two bound checkers and the
six-port run were brought into line with those rules and with the bounds of
Cell gap.

Grant checker
-------------

The grant checker reads the credit pins, the partitions' ``link_ready`` and
the places that each arbiter holds, which tell a start from the next TLP of
a kept place. A port is starting from the grant that gives it a place until
its fourth cell. The checker fails on eight ports streaming or eight places
in a group, on seven unless one of them holds a TLP of at most four cells
that was whole in the queue at its first grant, and on any start beside six
places whose TLP is longer or not whole. The next cell of a port whose link
has had room since 8 cycles before its last grant must come within the bound
below of that grant, or in the cycle after the cell arrives if that is later.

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
   * - not starting, past the fourth cell of its first TLP, not settled
     - six
     - 6
   * - not starting
     - six
     - 6 and one for each due grant
   * - not starting
     - seven (a lent place)
     - 7 and one for each due grant

The seven-place bound follows from six older ports and the three due grants
of the lent TLP. Due grants are the starting ports' second to fourth cells
granted 5 cycles or more after the cell before, or 4 beside a second
starting port. The check now runs ahead of the cycle's credits. It ran
after them before, so a credit one cycle past its bound was never seen.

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
- a starting port with six places or more asks 5 cycles after its last cell
  and is not granted
- a placed port is granted ahead of an older one that asked, other than by
  a due grant
- a start is granted while a placed port asks, unless it has asked for
  eight cycles, no starting port asks and the last such pass was eight or
  more cycles before

It counts due grants, the passes among them, lent places, cycles with seven
places and the starts that admission holds back beside two starting ports
or beside six places.

Six-port run
------------

The directed phase failed on its own expectation of a due grant ahead of an
older port. A due grant passes a port only when about five ports ask at
once, and settled ports at full rate with full cells ask for one cell at a
time. Its traffic now gives ports 0 to 4 TLPs of 1,064 bytes, nine cells
with 40 bytes in the last, so the five need 0.88 of the group's reads and
ask in most cycles, and port 6 a 2,048-byte TLP at most every 120 cycles,
each of them a start. The expectation is read from the arbiter checker, which
sees whether the older port asked. The pin count that it used before also
counts the next TLP of a kept place as a start.

The seventh phase also sends port 5 a 640-byte TLP beside the six stalled
ports, which must wait until their links open. A new last phase, short last
cells, runs ports 0 to 4 on 1,052-byte TLPs (28 bytes in the last cell) and
port 6 on 2,048-byte TLPs one after another. The six then need 1.06 of the
group's reads.

Results
-------

``make -f tools/poppy_bench.mk bench-checks`` on the RTL of commit 2edc64a,
seeds 1 to 4, three simulations at a time. Every run other than
``sixports`` passed on every seed with no late grant and no NOP inside a
TLP.

.. list-table::
   :header-rows: 1

   * - figure
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - directed, due grants in the arbiter (passing an older port)
     - 15 (7)
     - 15 (7)
     - 15 (7)
     - 15 (7)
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
   * - due phase at a reset, due grants (passing), worst gap
     - 13 (12), 5
     - 10 (8), 5
     - 10 (8), 5
     - 13 (12), 5
   * - short last cells, NOPs inside a TLP
     - 33
     - 65
     - 54
     - 33
   * - late grants (grant checker)
     - 3
     - 1
     - 0
     - 3
   * - ``sixth`` run, port 6
     - 8.003
     - 8.000
     - 8.000
     - 8.000
   * - ``sustained`` run, test and concentrated traffic
     - 8.000, 8.039
     - 8.000, 8.025
     - 8.001, 8.010
     - 8.000, 8.017

No idle flit went out while a TLP waited in the ``sixth`` and ``sustained``
runs. The arbiter checker found no admission, order or lent fault in any
run.

The NOPs of the short-cells phase fall in the second to fourth cells of a
TLP in a kept place, every grant within the bounds above. With six ports at
1.06 of the reads each port is granted about once in 6 cycles, a 28-byte
cell lasts one tx cycle on the lanes, and the next TLP starts behind it with
little ahead::

  [41391.009 ns] ERROR port 4: NOP at DW 96 of TLP s0 p4 #361 (1052 bytes)

This is the second case that Cell gap leaves underived, and it breaks the
rule that no NOP falls inside a TLP. It is not fixed here.

The late grants are the checker's reading of two sentences of Cell gap that
the arbiter does not keep:

- A starting port's second to fourth cells come within 5 cycles. When a
  place is given up between two of them, the arbiter no longer has six
  places in the due cycle, serves the port in order behind five older ports
  and grants it in 6 (17,796.8 and 42,708.2 ns on seed 1).
- With six places "every later one within 6". A due grant of a second
  starting port passes a port past its fourth cell that has not settled, and
  its cell comes in 7 (17,793.3 ns on seed 1). The section's last paragraph
  names the same case as underived.

Checks seen to fail
-------------------

One-line changes to copies of the RTL in the build folder, ``sixports`` on
seed 1 with every error printed. The first change shows through the
640-byte TLP of the seventh phase. The last one ran with a copy of the
testbench that sends ports 5 and 7 four 512-byte TLPs each beside the six
stalled ports.

.. list-table::
   :header-rows: 1

   * - change
     - what failed
   * - the queue counts a TLP as long from six cells, so a five-cell TLP is
       lent a place
     - the grant checker (a start beside 6 places with a TLP of 5 cells,
       and 7 places with none short), the arbiter checker (cell 5 of a TLP
       in a lent place) and the seventh phase (the 640-byte TLP delivered
       beside the stalled ports)
   * - ``due_ok`` tied low (no due grant)
     - the arbiter checker (88 starting ports passed over), the grant
       checker (86 late grants, bound 5, starting), and the due and directed
       phases
   * - a group admits a start beside five places whatever is starting
     - the arbiter checker (a start admitted beside 5 places, 2 starting)
   * - a start passes streaming ports with no gap of eight cycles
     - the arbiter checker (4 starts granted 1 to 5 cycles after the last
       pass)
   * - a place is lent whenever a port is parked
     - the grant checker (8 ports streaming, 8 places) and the arbiter
       checker (8 places, a start admitted beside 7 places)

Not checked
-----------

Whether a lent TLP was whole is checked at the pins only, with one cycle of
margin seen in every run. The checkers read the place count from the
arbiter, which the arbiter checker holds to its own flags, and a rule 6
keep decision itself is checked only in the cell ownership model.
