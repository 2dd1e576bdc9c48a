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

Starting ports and lent places
------------------------------

Two cases still left a port idle with TLPs queued. Beside six ports of a
group stalled with 16 flits outstanding, a seventh port sent only idle
flits, because a stalled port keeps its place and rule 4 admitted no start
while six places were held. Beside five ports with 2,048-byte TLPs, a sixth
port with TLPs of 256 to 512 bytes sent idle flits and ran at 8.35 to 8.92
tx cycles a flit. A port with 2,048-byte TLPs never has its next one queued
when one ends, because the crossbar needs all 16 credits back, so it gave
up its place at each end and came back unsettled, and rule 4 then admitted
no sixth start. The sixth port, unsettled itself, gave up its place at the
end of each of its own TLPs, and each of its starts waited for a cycle in
which no streaming port asked.

The arbiter of commit 314b091 counts starting ports, those in their first
four cells since they took a place, where rule 4 counted unsettled ones,
and admits a sixth start unless two of the five are starting (Group
admission, rules 3 to 5). Every port keeps its place between back-to-back
TLPs of a group, and the next TLP's first cell goes in the streaming order
(rule 6). A start that has asked for eight cycles passes the streaming
ports beyond their fourth cell, once in eight cycles (rule 7). A seventh
place is lent to a whole TLP of at most four cells while six settled ports
hold places and one of them has had a full link for 63 cycles (rule 8), for
which the queue counts the whole TLPs of each port and those of more than
four cells.

The bench's checkers, brought into line with these rules, then gave a
six-port phase of 1,052-byte TLPs (a last cell of 28 bytes) beside a
2,048-byte sixth, 1.06 of the group's reads: on the RTL of commit 314b091
it placed 33 to 65 NOPs inside TLPs on seeds 1 to 4, in the second to
fourth cells of TLPs taken in kept places, with every grant inside its
bound. After a short last cell the lanes finished the TLP ahead of the next
one's first cell, which then started from one cell without a starting
port's due grants. The RTL of commit a60e647 keeps a place only after a
full last cell, so such a TLP is admitted as a start, and it keeps a
starting port due for a cell when six places have been held since its
cell before, which a place given up in between had ended. A form that also
counted the queue's whole TLPs from the registered grant, to take those
counters off the grant path where the layout of commit 314b091 missed setup
by 36.5 ps, moved the placement so that the router left 1,652 markers after
14 rounds (and 95,691 after three at a target density of 0.55), and it was
taken back (commit 03b810d).

Two intermediate forms were run and left out. Serving the kept TLP's first
cell in the streaming order without rule 7 sent one and two idle flits in
the sustained run's test traffic on seeds 2 and 3: a trace of group 1 showed
port 5's start asking for 52 cycles while five streaming ports, each
filling its link, took every cycle. Taking the admission from the cycle
before the grant, to shorten the grant path, placed NOPs inside 144-byte
TLPs of the cellgap run on seeds 2 to 4.

Runs through ``make bench-checks`` at seeds 1 to 4 (figures by seed), on
the RTL of commit 683a7e5 with the testbench of commit 1a4301a, which adds
the seventh-port phase as the request stated it, a resume sweep beside it,
and the sixth run, and on the RTL of commit a60e647 with the testbench of
commit b903852, whose checkers follow the revised rules:

.. list-table::
   :header-rows: 1

   * - figure
     - commit 683a7e5
     - commit a60e647
   * - seventh phase, port 5's four TLPs in 4 us
     - 0 delivered, 496 or 497 idle flits
     - 4 delivered at 8.000 tx cycles a flit, no idle flit
   * - sixth run, port 6 in tx cycles a flit (idle flits)
     - 8.681 (10), 8.547 (12), 8.453 (5), 8.351 (2)
     - 8.003, 8.000, 8.000, 8.000 (none)
   * - sixports sustained phase, port 6 in tx cycles a flit (idle flits)
     - 8.531 (1), 8.681 (1), 8.853 (2), 8.921 (1)
     - 8.011, 8.000, 8.012, 8.000 (none)
   * - short-last-cell phase, NOPs inside TLPs
     - not in this testbench
     - 0, 0, 0, 0 (33 to 65 on the RTL of commit 314b091)
   * - sustained run, test traffic, worst port (idle flits)
     - 8.000, 8.002, 8.002, 8.001 (none), testbench of commit 1b39450
     - 8.000, 8.000, 8.001, 8.000 (none)
   * - sustained run, concentrated traffic, port 5 (idle flits)
     - 8.015, 8.012, 8.020, 8.029 (none), testbench of commit 1b39450
     - 8.010, 8.025, 8.010, 8.017 (none)
   * - admission run, concentrated phase, port 5 in tx cycles a flit
     - 8.188 on seed 1
     - 8.130, 8.142, 8.133, 8.182
   * - due phase at a reset, due grants (passing an older port)
     - 8 (6), 9 (7), 9 (8), 8 (6), testbench of commit 1b39450
     - 14 (13), 10 (8), 10 (8), 14 (13), worst gap 5 cycles

The workload run keeps 8.000 tx cycles a flit, the latency run 15.291 ns
of cut-through latency (14.799 ns at the directed SKP phase), and the
oneport run 16.71 tx cycles a flit, on every seed. Every run of the bench
checks passes on every seed, with no NOP inside a TLP, no late grant and no
idle flit while a TLP waited (runs/admission_checks.rst).
The RTL of commit 03b810d, laid out in runs/admission_layout.rst, gives the same figures in the
sixports, sixth, sustained and admission runs on every seed.

Model of the mended admission
-----------------------------

The cell ownership model (Protocol models) was brought to the admission of
commit 314b091: rule 4 counting starting ports, due cells for starting
ports, a kept place for every port with its first cell served in the
streaming order, overdue starts and lent places. A TLP of the model has two
cells, so a port is starting for its whole TLP and only a kept place gives
a port that is not starting. Rule 8 is checked at a limit of one place a
group, where three ports suffice, and at the limit of two with four ports
up to its first failure.

``make model`` on commit 9468717, two threads on CPUs 11 and 12 of a loaded
machine:

.. code-block:: text

   pass  cell_pipeline                        348753 states     2728010 rules   160 s
   pass  cell_pipeline_back_to_back           131170 states      885781 rules   143 s
   pass  cell_pipeline_both_streams           401100 states     3228652 rules   212 s
   pass  cell_pipeline_four_ports             175146 states     1564892 rules   130 s
   FAIL  cell_pipeline_lend                    95558 states      508928 rules    31 s  cell gap beyond its bound
   pass  cell_pipeline_lend_alone              93221 states      584768 rules    38 s
   FAIL  cell_pipeline_lend_four_ports        155881 states      747819 rules    63 s  invariant "a lent place beyond the limit beside no other starting port" failed
   FAIL  cell_pipeline_two_groups               8683 states       32731 rules     3 s  port granted by both groups in one cycle
   pass  cell_pipeline_two_groups_one_start     497592 states     3910080 rules   215 s
   3 model check(s) failed

Every fault run was caught, and the replay model passed as before. The
three failures come from rule 8 as the RTL has it:

- A place is lent beside settled ports that are still in their first four
  cells, since a port is settled as soon as its link has been full. The
  lent port's second cell then waited behind the due cells of two such
  ports and came five cycles after its first, where the model bounds a lone
  starting port to three. The bound for seven places in Cell gap assumes
  the lent port is the only starting one. With lending only beside ports
  that are not starting the run passed.
- A port whose turn group only lends to it also asks to start in its other
  group, because ``other_full`` counts admission alone. Both groups granted
  the port in one cycle. In the RTL ``ewc_link_tx`` then drops the second
  group's cell after it has been freed and its credit returned. With the
  lend counted the run passed.

The RTL was not changed. Two fault runs of the earlier model, a start beside
ports not all settled and an unsettled port that keeps its place, describe
what are now rules, and were replaced. A group that passes overdue starts
in every cycle and a place lent beside ports none of which is parked were
tried as faults and passed, since a group of three ports cannot show their
harm. The slowest runs take about 70% of the limit on this machine.

Not checked:

- lent places at the limit of two beyond the first failure, and lending
  beside ports that are not starting there, which needs two kept places
- the due order of rule 5 beside a second starting port, which at the
  model's size agrees with the age order for every port that the cell gap
  check covers
- the testbench. No simulation was run for this change, and neither
  finding has a test yet.

What stays open
---------------

A seventh port's TLP of more than four cells beside six stalled ports of
its group waits until one of them gives up its place, without bound while
their links are down (review row S4). The derivation in Cell gap leaves out
two cases that the testbench's NOP assertion alone covers (review row F14).
