Read arbiter
============

The read arbiter of each group served starts and the next cells of
streaming ports in one round robin, and it admitted a start only while
fewer than five ports streamed. Two faults followed. A streaming port could
wait behind up to seven starts, since a one-cell TLP never made its port
streaming, and its TLP then carried NOPs (review row F8). A port stalled by
its link partner kept its place, so five stalled ports shut a sixth out of
the group for as long as their links were down (row S4).

Fix
---

The arbiter of commit d82be52 serves a streaming port's next cell ahead of
every start, and it orders streaming ports by their last grant in an age
matrix, so a port passed over for a cell not yet arrived keeps its place and
a port with a full link moves to the back. A port is settled once its link
has been full since its TLP began. A group admits a start while fewer than
five ports stream, or while five stream and all five are settled, and with
six streaming the one port that is not settled takes its second to fourth
cells within five cycles. The count of streaming ports is a register kept
by the grants. The specification derives the cell gap again for five and
six ports (Streaming and buffers, Cell gap).

.. list-table::
   :header-rows: 1

   * - figure
     - commit 1538d09
     - commit d82be52
   * - synthesis estimate of the top, worst core_clk path
     - met with 0 ps to spare
     - met with 1 ps to spare, outside the arbiter
   * - workload, latency, bound runs
     - 8.000 tx cycles a flit, 15.291 ns, 28.2 / 100.8 / 203.0 GB/s
     - unchanged
   * - one-cell starts beside a 2,048-byte TLP (cellgap run)
     - NOP at byte 1,664, 271 late grants
     - no NOP, worst gap 2 cycles
   * - five ports stalled, a sixth fed from their group (admission run)
     - 0 of 4 TLPs in 1.5 us
     - 4 of 4 in 90.7 ns

A first version summed the eight streaming flags into the admission, which
left the estimate's latest path in the arbiter at 0 ps to spare. The sum
became the register above.

Review
------

The revision was reviewed by working cases through the RTL in simulation
(48 runs of a scratch copy of the testbench). No run placed a NOP inside a
TLP. The review found:

- A settled port that ends its TLP while an unsettled sixth port streams
  cannot start its next one until the sixth port's TLP ends, because the
  group then holds five ports of which one is not settled. In a directed
  case its next TLP waited 51 cycles and it sent an idle flit. The wait is
  bounded by one TLP of the sixth port. It is listed under row S4.
- With six ports stalled in one group a seventh is not admitted, and it
  waits for as long as their links are down. A seventh place would let
  seven ports resume together on 1.14 reads a cycle, so none is given. It
  is listed under row S4.
- The six-port figures of the specification mixed write and sight times,
  the five-port bound held only while the port's own link had room, and
  the text did not say how simultaneous moves and starts are ordered. The
  specification was corrected.
- The due grant of rule 5 fired in none of the reviewer's runs.

Model
-----

The cell ownership model (Protocol models) took the new rules at two places
and a third for the settled ports, with a check of the cell gap. It passed
at 344,268 states, and its fault runs caught a granted port that keeps its
place, a start ordered with the next cells, and a start beside two ports not
both settled. Its first cell gap check failed on a case that the
specification's argument had left out: the one older port that may lack
its cell. The bound holds at full size, and the text now counts that port.

Kept places
-----------

A settled port that ended a TLP gave up its place and had to be admitted
again for its next TLP. Beside an unsettled sixth port the group then held
five places of which one was not settled, so rule 4 kept the port out until
the sixth port's TLP ended, and it sent idle flits with its next TLP queued.
The arbiter of commit f2d9d2a keeps a settled port's place from one TLP to
the next when both come from the same group (Group admission, rule 6). The
decision falls in the cycle after the last grant, the port stays settled,
and the first cell of the next TLP ranks with the starts. The unsettled port
gives up its place at each TLP end: a first version that let it keep the
place held a released settled port out for as long as the sixth port's TLPs
followed one another, and ports 3 and 4 sent idle flits in the sixports run.

Runs of ``sixports`` and ``sustained`` through ``make bench-checks`` at
``BENCH_SEED`` 1 to 4, the testbench of commit 1b39450, on the RTL of commit
f8c0dec and on that of commit f2d9d2a (figures by seed, 1 to 4):

.. list-table::
   :header-rows: 1

   * - figure
     - commit f8c0dec
     - commit f2d9d2a
   * - end phase, port 0's longest wait beside the unsettled sixth, cycles
     - 37, 41, 41, 41
     - 0, 0, 0, 0
   * - end phase, port 0's idle flits while a TLP waited
     - 2, 4, 4, 4
     - 0, 0, 0, 0
   * - sustained run, concentrated traffic, idle flits while a TLP waited
     - 0, 0, 1, 0
     - 0, 0, 0, 0
   * - sustained run, concentrated traffic, port 5 in tx cycles a flit
     - 8.038, 8.022, 8.040, 8.032
     - 8.015, 8.012, 8.020, 8.029
   * - sustained run, test traffic, worst port in tx cycles a flit
     - 8.001, 8.001, 8.001, 8.002
     - 8.000, 8.002, 8.002, 8.001
   * - due phase at a reset, due grants (passing an older port)
     - 8 (5), 6 (4), 6 (4), 6 (4)
     - 8 (6), 9 (7), 9 (8), 8 (6)
   * - sixports sustained phase, port 6 in tx cycles a flit
     - 8.245, 8.165, 8.226, 8.162
     - 8.531, 8.681, 8.853, 8.921
   * - sixports sustained phase, idle flits while a TLP waited
     - 1, 0, 0, 1
     - 1, 1, 2, 1
   * - directed phase, idle flits while a TLP waited
     - 0, 0, 0, 0
     - 1, 1, 1, 1
   * - seventh phase, port 5's TLPs delivered in 1.5 us
     - 0 of 4 on every seed
     - 0 of 4 on every seed

The kept places cure the case that the review found and the customer's
concentrated traffic over 24 us. They cost the sixth port of the sixports
sustained phase, which runs six ports of one group at 0.98 of its reads with
short TLPs on the sixth: that port must be admitted again after each TLP
while the five settled ports no longer leave their places, so it waits for
a spare read more often. The directed phase's one idle flit (port 6 at
2,132.7 ns on every seed) comes from the same wait. A trace of the group's
arbiter around it showed port 4 giving up its place with no next TLP queued,
coming back unsettled 20 cycles later, and port 6 then waiting 6 cycles for
admission and 13 more for a cycle in which no streaming port asked. Every
other bench run passed on seed 1 at commit f2d9d2a, and the grant checker
found no late grant in any run. Two trial forms that let the unsettled port
keep its place while no start waits gave the sixth port 8.002 to 8.239 but
sent a settled port to 8.108 and 8.192 on one seed each, and are not in the
RTL.

What stays open
---------------

Rule 5's due grant fires only where five partition buffers are flushed
together (a transmit reset of five ports); in traffic settled ports at full
rate ask for one cell at a time and never hold five requests for it to pass
(runs record "Testbench checks for the grant, admission, crossing and reset
defects", Six-port cases at the read arbiter). With six ports stalled in a
group a seventh is not admitted and sends idle flits for as long as their
links are down. The sixth port of a group at 0.98 of its reads sends an
occasional idle flit and runs at 8.5 to 8.9 tx cycles a flit with short
TLPs, as the table shows. All three stand in signoff/pending under
``bench_checks_sixports``.
