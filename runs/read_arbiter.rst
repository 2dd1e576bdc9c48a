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

Model of rule 6
---------------

Rule 6 of Group admission (commit f2d9d2a) lets a settled port keep its
place from one TLP to the next in the same group. The cell ownership model
of commit 200aafd decides the place in the cycle after the last grant, as
the RTL does, carries the settled flag into the next TLP, keeps the count
of places in a register and gives up the place of a port that is not
settled. With credits for one TLP a port's next TLP is never queued by that
cycle, so port 2's flow on stream 0 was given three credits and one-cell
TLPs as well. Each path of the keep and the give-up is a cover, and a run
that reaches no state of one fails.

``make model`` on commit 200aafd, two threads on CPUs 13 and 14:

.. code-block:: text

   pass  cell_pipeline                        376512 states     2817066 rules   139 s
   pass  cell_pipeline_back_to_back            82274 states      535235 rules   103 s
   pass  cell_pipeline_both_streams           578872 states     4381755 rules   270 s
   pass  cell_pipeline_four_ports             153740 states     1404305 rules   131 s
   pass  cell_pipeline_keep_unsettled           2141 states        3731 rules     0 s  caught: invariant "kept places are settled" failed
   pass  cell_pipeline_drop_kept_count          6193 states       14397 rules     2 s  caught: invariant "one port not settled beyond the limit" failed
   all model checks passed

.. list-table::
   :header-rows: 1

   * - run
     - model of commit f2d9d2a
     - model of commit 200aafd
   * - stream 1, without the drain check
     - 344,268 states, 112 s
     - 376,512 states, 139 s
   * - drain check without stream 1
     - 11,972 states, 8 s
     - 82,274 states, 103 s, with port 2 back to back
   * - stream 1 with port 2 back to back, without the cell gap and drain
       checks
     - not run
     - 578,872 states, 270 s
   * - four ports
     - 141,388 states, 126 s
     - 153,740 states, 131 s
   * - an unsettled port keeps its place
     - not run
     - caught by the check on kept places
   * - the count drops kept places, count check off
     - not run
     - caught by the settled invariant in the seventh cycle

No check failed on rule 6 as the RTL has it. A group holds at most three
places, of three at most one port is not settled, the count equals the
ports that hold places, and the cell gap and drain checks hold, all at the
model's size.

The turn term of ``stay`` in ``ewc_read_arb`` never decides anything. The
first cell of every TLP, a kept port's included, sets ``start_last`` and
moves the port's turn to the other group, and the port cannot start
anywhere else before the cycle that decides its place. A scratch copy of the
model that asserts this at each decision passed the back-to-back
configuration without the drain check (82,274 states) and the both-streams
configuration (578,872 states). A place is therefore kept only when the
other group cannot take the TLP, and a port whose two groups both hold a
TLP still alternates between them. The RTL behaves as rule 6 states, but
the term is redundant logic and the rule's wording suggests a case that
never occurs.

Two variants were tried on scratch copies and did not fail, so they are not
fault runs. Both were searched in the back-to-back configuration without
the drain check. With the first cell of a kept port's TLP ranked with the
next cells instead of the starts, it passed at 82,349 states, because a
kept port is one of the places that the cell gap bound already counts.
With an unsettled port keeping its place and the check on kept places off,
it passed at 88,181 states. The harm of that fault is a port held out for as long as the
unsettled port's TLPs follow one another, a wait that the model does not
bound.

Not checked:

- stream 1 and port 2's three credits together under the cell gap check. A
  search passed 410,000 states in under three minutes with about 90,000
  queued and was stopped.
- a kept place among four ports. With one-cell TLPs to port 2 the run went
  nine minutes on one thread without finishing and was stopped.
- the request registers, the late ``link_ready`` and TLPs longer than two
  cells, as before (Protocol models, What the model leaves out)
- the testbench. No simulation was run for this change.

``cell_pipeline_both_streams`` takes 270 s of the 300 s limit, so it can
fail on time on a slower or busier machine.

What stays open
---------------

The testbench's six-port phases (runs record "Testbench checks for the
grant, admission, crossing and reset defects", Six streaming ports) reach
six streaming ports but have not made a due grant fire, so rule 5 and the
six-port half of the cell gap derivation have no run behind them. The
sustained case of a sixth port with short TLPs beside five settled ports at
full rate, which the specification does not derive, placed no NOP in any
run but sent one idle flit on the sixth port in two runs of four.
