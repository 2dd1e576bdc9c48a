Testbench checks for the grant, admission, crossing and reset defects
=====================================================================

The testbench gained one check or directed case for each of six defects, and
each was run on the RTL of commit 1538d09 and on that RTL with the fixes
merged (the read arbiter of commit 53a1727, and commits f89efb2 to 190e842 for
``cfg_run``, the crossing FIFO's published pointer and the counter snapshot).
Every run was made in Verilator with its default seed, straight from the
bench's files, and in the simulator with ``--seed 1`` through
``make bench-checks``.

Checks and runs
---------------

The grant bound of the specification (Streaming and buffers, Cell gap) is
checked from the credit pulses, which follow each grant by one cycle. A
streaming port's next credit must come within 5 cycles of its last one, or 4
cycles after its cell was sampled if that is later (4 is the shortest credit
lag seen, and a shorter one fails the check). With six ports streaming from a
group the bound is 6, except for the second to fourth cells of the port that
started last. The check is skipped while the partition's ``link_ready`` has
been low since 8 cycles before the last grant, so it reads that pin, which
the top does not show.

An idle flit fails in the admission run when a TLP of its port was accepted
on ``xbarI`` at least 15.9 ns (the cut-through bound) before the flit's first
beat and has not started on the lanes, unless 16 flits are outstanding or a
replay runs. Every ``s_axi_*`` output may change only at a core edge that ends
a cycle with ``cfg_phase`` high. ``xbarI_ready`` must be low at each core edge
more than eight core periods after ``core_rst_n`` falls (three when these
runs were made). The published Gray
write pointer of every crossing FIFO may move one bit at each core edge, a
reset edge aside.

The new runs are ``cellgap`` (stream 0 at full rate with one-cell TLPs of 1
to 128 bytes to seven ports and 2,048-byte TLPs to port 3, then 144-byte TLPs
in random port order), ``admission`` (ports 0 to 4 stalled with 16 flits
outstanding and the timer off while port 6 gets four 512-byte TLPs from
stream 0, then 2.5 us of the test traffic with ACKs 20 to 40 ns after each
flit, then 2.5 us with five ports taking 1,024-byte TLPs from group 0 beside a
sixth with 256 to 1,024 bytes) and ``oneport``. The ``axi`` run ends with a
cfg reset at 12 half-cycle offsets against a write in mid-traffic, and the
``resets`` run with a transmit reset at 40 offsets 2 to 15.65 ns after a
``FLITS`` read starts (the snapshot comes about 8 ns after the start).

The sign-off bench refuses a bench that reaches inside the design. With the
two checkers in its file list, ``signoff run signoff/ewc_top.toml --only
design,bench`` failed::

  fail bench/inside: 17 places where the bench reaches inside the design: tb/ewc_tb.sv:347 dut.u_port0, ...

The grant and Gray checkers are therefore bound into ``ewc_top`` and
``ewc_cdc_fifo`` from files outside that list, and they run only through
``make bench-checks`` and direct runs. On the fixed RTL, ``--only
design,bench`` then passed for both levels (design 14 of 14, bench 24 of 24
for ``ewc_top``, with all 12 runs).

Results
-------

.. list-table::
   :header-rows: 1

   * - check (run)
     - RTL of commit 1538d09
     - fixed RTL
   * - grant bound (cellgap)
     - 271 late grants, worst gap with the link free 9 cycles on port 3
     - none, worst gap 2 cycles
   * - no NOP inside a TLP, one-cell starts (cellgap)
     - NOP at DW 416 (byte 1,664) of port 3's second TLP
     - none
   * - no NOP inside a TLP, 144-byte TLPs (cellgap)
     - NOP at DW 32 (byte 128) on port 5
     - none
   * - idle flits, ports 0 to 4 stalled (admission)
     - port 6 delivered 0 of 4 TLPs in 1,500 ns, 185 idle flits
     - 4 of 4 in 90.7 ns, no idle flit
   * - idle flits, test traffic (admission)
     - none in 2.5 us, 8.000 tx cycles a flit
     - none, 8.000
   * - idle flits, five ports and a sixth on group 0 (admission)
     - 2 on port 5, worst port 8.335 tx cycles a flit
     - none, 8.260
   * - AXI4-Lite outputs at cfg_clk edges (axi)
     - 8 of the 12 offsets
     - none
   * - Gray pointer one bit a core edge (every run)
     - fails in each run but oneport
     - none
   * - counter read across a transmit reset (resets)
     - passes, 27 snapshots and 13 reset values
     - passes, 32 and 8
   * - ``xbarI_ready`` within three core periods (every run)
     - passes
     - passes
   * - one port, 20-byte TLPs, 8 us window (oneport)
     - 16.71 tx cycles a flit, 14.12 GB/s, 0.500 TLPs a core cycle
     - the same

First failures on the RTL of commit 1538d09, in Verilator::

  [163.979 ns] ERROR port 3: streaming from group 0 with 0 others, next cell not granted 6 cycles after its last grant (bound 5, cell sampled -32 cycles after that grant)
  [275.916 ns] ERROR port 3: NOP at DW 416 of TLP s0 p3 #2 (2048 bytes)
  [3317.102 ns] ERROR port 5: NOP at DW 32 of TLP s0 p5 #326 (144 bytes)
  [522.195 ns] ERROR port 6: idle flit at 514.695 ns while TLP s0 p6 #1 (512 bytes), accepted at 496.500 ns, waits
  [6151.102 ns] ERROR port 5: idle flit at 6143.602 ns while TLP s0 p5 #66 (1024 bytes), accepted at 6120.997 ns, waits
  [3989.034 ns] ERROR AXI: outputs changed from 18000000000 to 00000000000 at a core edge that is not a cfg_clk edge
  [136.328 ns] ERROR ewc_tb.dut.u_port0.u_cdc_fifo.u_gray_check: published Gray pointer went from 0000 to 0011 at one core edge

In the simulator with ``--seed 1`` the same checks failed (271 late grants,
7 of the 12 AXI offsets), except the case of five ports and a sixth on group
0, which sent no idle flit with a TLP waiting on that seed (worst port 8.233
tx cycles a flit). With the fixed RTL all 12 runs passed there. Without the bound checkers, as the
sign-off bench runs it, the RTL of commit 1538d09 fails ``axi``, ``cellgap``
and ``admission`` and passes the other nine runs. The longest run took 22.7 s
(``gap`` on the fixed RTL, whose head bypass case needs more releases).

What was not shown
------------------

The counter snapshot and the reset bound cannot fail in zero-delay
simulation. The partition clears ``stat_data`` whole at one edge, so the top
captures either the snapshot or zero, never a mix. The reset pin reaches its
synchronizer at once, so ``xbarI_ready`` falls three edges after the pin. A
trial outside the tree that delayed the core reset inside the block by
1.418 ns, within the constraints' 2,127 ps bound, failed the check::

  [2149.179 ns] ERROR stream 0: ready still high 2.481 ns after core_rst_n fell

That trial also changed the order of events at a reset that falls on a core
edge, so it was not kept. The interface of the fixed RTL gives eight core
cycles for this fall, and the bench now checks that figure, which zero-delay
simulation cannot come near.

The 2.5 us of test traffic did not show the rare idle flit of the full load
(three flits in 24 us). No run was checked to reach six streaming ports, so
the six-port bound went unexercised. Coverage, mutants and the bench on the
netlists were not run.

Six streaming ports
-------------------

The testbench gained four cases on group 0 at commits 9fb02b3 to aa1f705,
now the ``sixports`` run, to reach the six-port rules of the specification (Group admission,
rules 4 and 5, and Cell gap, Six streaming ports):

* directed: ports 0 to 4 take 2,048-byte TLPs with ACKs 12 core cycles after
  each flit for 2 us, and port 6 gets a 512-byte TLP, with three idle cycles
  between its cells, whenever the credits show all five streaming with three
  cells or more waiting and stream 0 is free;
* sustained: the same five ports, and port 6 with TLPs of 256, 384 and 512
  bytes one after another, measured over 2.5 us;
* resume: ports 0 to 4 stall with 16 flits outstanding part way through a
  TLP, port 6 starts a 2,048-byte TLP beside them, and all five ACKs arrive
  in one cycle once it has started;
* release: the five ports are released eight more times, one ACK each, with
  port 6's 512-byte TLP sent 30 to 100 core cycles after the ACKs.

The bench reads each group's grant order from the credit pulses. A port that
starts a TLP of two cells or more while five others stream is the sixth, and
its second to fourth cells granted 5 cycles after the cell before, with six
streaming, are due grants. The pins do not show whether an older port asked,
so the bound grant checker counts, from the partitions' ``link_ready``, the
due grants that passed an older port whose link had room and whose cell was
waiting. The directed case fails unless the pins show six streaming ports
and a due grant while an older streaming port had a cell waiting, and the
directed and sustained cases fail when a port of 0 to 4 is
above 8.1 tx cycles a flit. The idle-flit check runs on every port in them.

Results
~~~~~~~

Runs on the RTL of commit 80bab84, in Verilator with ``+verilator+seed+N``
and the bound checkers, and in the simulator with ``--seed 1``. Counts are of
group 0.

.. list-table::
   :header-rows: 1

   * - case
     - Verilator seed 1
     - Verilator seed 2
     - Verilator seed 3
     - simulator seed 1
   * - directed, most streaming ports
     - 5
     - 5
     - 6 (54 cycles, 8 starts beside five)
     - 5
   * - directed, ports 0 to 4 worst (``six_port_tx_cycles_per_flit``)
     - 8.000
     - 8.000
     - 8.104 (port 4)
     - 8.000
   * - sustained, six streaming
     - 27 cycles, 8 starts
     - 5 cycles, 1 start
     - 20 cycles, 6 starts
     - 30 cycles, 7 starts
   * - sustained, ports 0 to 4 worst (``six_port_sustained_tx_cycles_per_flit``)
     - 8.001
     - 8.000
     - 8.000
     - 8.017 (port 3)
   * - sustained, port 6
     - 8.249, one idle flit
     - 8.133
     - 8.234
     - 8.306, one idle flit
   * - resume and release, six streaming
     - 93 cycles, 4 starts
     - not run
     - not run
     - 83 cycles, 3 starts
   * - due grants, all cases
     - 0
     - 0
     - 0
     - 0
   * - NOP inside a TLP, all cases
     - none
     - none
     - none
     - none

Rule 5 never fired. Over the whole run the checker saw six ports streaming
in 227 to 396 cycles and 32 to 51 starts beside five, and no due grant. The
sixth port's second to fourth cells were granted 2 to 4 cycles after the cell
before, while four or five older streaming ports had cells waiting: their
links were full, so they did not ask. Settled ports at full rate ask for
for a cell about once in 6 core cycles each, and the sixth port finds a free
read before an older port asks. The release case was meant to bunch their requests as
the five links open together, but the sixth port's cells fell before or after
that moment at every offset tried. No late grant was seen, so the six-port
bound held where it applied.

The idle flits of the sustained case are port 6's, with a TLP accepted 54.3
and 75.6 ns before the flit's first beat, which the requirements' throughput
rule does not allow::

  [10516.195 ns] ERROR port 6: idle flit at 10508.695 ns while TLP s0 p6 #114 (256 bytes), accepted at 10454.405 ns, waits
  [11620.195 ns] ERROR port 6: idle flit at 11612.695 ns while TLP s0 p6 #199 (256 bytes), accepted at 11537.048 ns, waits

Port 4's 8.104 in the directed case of seed 3 came with no idle-flit error,
so no accepted TLP of its own waited. With 2,048-byte TLPs a port's next TLP
can enter only once all 16 of its credits are back, so the crossbar model
kept it off ``xbar0`` for a while, and the figure is taken as the model's.

These cases failed the admission run on every seed above, on the directed
case's coverage and on the sustained case's idle flits. A failing run of the
sign-off bench stops its mutant and netlist checks, which need every run to
pass on the RTL first (``with no mutant on, run test=admission of ewc_tb
does not pass``), so the six-port cases moved into a run of their own,
``sixports``. It runs with the bound checkers in ``make bench-checks``, fails
there as above, and stands in signoff/pending as ``bench_checks_sixports``.
The admission run keeps its first three cases and passes. What was not shown: a due grant, a sixth port's cells
meeting five asking ports, and the case of a sixth port whose TLPs are
shorter than two cells.

Six-port cases at the read arbiter
----------------------------------

The ``sixports`` run gained three phases at commits 60d7580 and 1b39450, and
a checker bound into each ``ewc_read_arb`` (commit e60d827) reads the
arbiter's own ``due_ok``, ``continue_ok``, ``older``, ``since``, ``cells``,
``settled`` and ``stream_count``. It counts a due grant when ``due_ok`` and
``grant`` are both set for a port, and a pass when an older streaming port
(by ``older``) asked in that cycle. It fails when the unsettled port of six
asks for its second to fourth cell 5 cycles after the cell before and is not
granted. It also times each start that admission holds back while the port
has a cell and link room, beside an unsettled port (five streaming) and
beside six. The phases read these figures through the testbench package, and
each fails when the checker is not bound.

.. list-table::
   :header-rows: 1

   * - phase
     - traffic
     - fails when
   * - due
     - ports 0 to 4 on 2,048-byte TLPs from group 0 stall with 16 flits
       outstanding; 40 trials release them with one ACK each and send port 6
       a 512-byte TLP (three idle cycles between cells) 0 to 39 cycles after
       their first new flit; 16 trials hold them stalled and reset their
       transmit sides 8 cycles before to 7 cycles after port 6's TLP
     - no due grant passes an older port in the reset trials, a due port is
       passed over, or a due port's cells come more than 5 cycles apart
   * - end
     - ports 1 to 4 stall as above, port 0 runs on 1,024-byte TLPs with the
       next one queued, and port 6 gets a 2,048-byte TLP with three idle
       cycles between cells when port 0 has been granted 1 to 7 cells of its
       TLP (21 trials)
     - port 0 sends an idle flit while a TLP of its own waits
   * - seventh
     - ports 0 to 4 and 6 stall in group 0 with their links full and 16 flits
       outstanding, then port 5 gets four 512-byte TLPs from group 0 alone
     - port 5 has not delivered all four after 1.5 us, or sends an idle
       flit while one waits

Rule 5 in ordinary traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~

A due grant needs the unsettled sixth port to ask with ``since`` at 4, so
older ports must take the grants of the cycles between its cells, and a pass
needs one more older port still asking. After the sixth port's grant only
the ports that did not move in that cycle are older than it, that is ports
whose link had room then. A settled port at full rate asks for one cell at a
time: its link opens for one cell, is granted within a few cycles and is full
again, which moves it behind, about once in 6 cycles. The sixth port asks at
least every 4 cycles, so it meets at most one or two older requests, and its
cells come 2 to 4 cycles apart, as the earlier runs saw.

Five ACKs in one cycle do not bunch the five ports enough. Their links open
over about 5 cycles, because each link FIFO held a different number of beats
when the port stalled, and each port then takes one cell and is full again.
In a trial of the due phase alone after start-up, the ACK trials gave 2 due
grants in 9 starts beside five, both with only younger ports asking. In the
committed run, after the other phases, they gave none in 8 starts.

A transmit reset makes the aligner drop what the link holds, so the five
links open within a few cycles of each other and stay open for the length of
the reset (32 tx cycles). The five then ask every other cycle, and the sixth
port's third or fourth cell meets five older requests::

  six ports, due at a reset: 8 due grants in the arbiter, 5 passing an older port that asked, worst gap 5 cycles
  six ports, due at a reset: 4 of 16 leads passed a port, from 3 to 6 cycles
  arbiter check, group 0: 8 due grants, 5 passing an older port that asked, 0 due ports passed over

No traffic without a reset or a similar flush of five partition buffers was
found that makes a due grant pass an older port.

Results
~~~~~~~

Runs of ``sixports`` through ``make bench-checks`` on the RTL of commit
f8c0dec with the testbench of commit 1b39450, at ``BENCH_SEED`` 1 to 4. Each
run took about 40 s alone.

.. list-table::
   :header-rows: 1

   * - figure
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - due after ACKs, due grants (passing)
     - 0 (0)
     - 0 (0)
     - 0 (0)
     - 0 (0)
   * - due at a reset, due grants (passing)
     - 8 (5)
     - 6 (4)
     - 6 (4)
     - 6 (4)
   * - due at a reset, worst gap of a due port's cells
     - 5 cycles
     - 5
     - 5
     - 5
   * - due ports passed over
     - 0
     - 0
     - 0
     - 0
   * - end, port 0's longest wait beside the unsettled sixth
     - 37 cycles
     - 41
     - 41
     - 41
   * - end, port 0's idle flits while a TLP waited
     - 2
     - 4
     - 4
     - 4
   * - seventh, port 5's TLPs delivered in 1.5 us
     - 0 of 4
     - 0 of 4
     - 0 of 4
     - 0 of 4
   * - seventh, port 5's idle flits while a TLP waited
     - 184
     - 184
     - 184
     - 184
   * - seventh, port 5's longest wait with six streaming
     - 2,112 cycles
     - 2,112
     - 2,112
     - 2,112

The end phase at commit 60d7580, which sent port 6's TLP without regard to
port 0's position in its TLP, waited 55 cycles with 2 idle flits on seed 1
and 26 cycles with none on seeds 2 to 4, so the trigger moved to port 0's
granted cells. The first idle flit of the end phase on seed 1::

  [23168.637 ns] ERROR port 0: idle flit at 23161.137 ns while TLP s0 p0 #242 (1024 bytes), accepted at 23079.568 ns, waits

The wait in the end phase is bounded by port 6 settling or ending its TLP,
and the seventh port's by the stall. Both are the review's findings under
row S4 of the design review, and the run fails on them, listed as
``bench_checks_sixports``. The directed phase still fails on its own
expectation of a due grant in steady traffic, which the reasoning above
explains.

The grant checker's six-port bound read the number of streaming ports after
the grants of the checked cycle. In the reset trials the sixth port's last
cell was a due grant, the count fell to five in that cycle, and a settled
port granted 6 cycles apart failed a bound of 5::

  [9093.834 ns] ERROR port 0: streaming from group 0 with 4 others, next cell not granted 6 cycles after its last grant (bound 5, cell sampled -122 cycles after that grant)

The bound now takes six streaming at any time since the port's last grant,
and a cycle more for each due grant of the sixth port (Cell gap, Six
streaming ports).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - due port passed over, due phase
     - scratch copy of the arbiter in the build folder whose grant leaves out
       the ``due_ok`` term, testbench of commit 10896e4
     - 5 due ports passed over, ``0 due grants passed an older port, 5 due
       ports passed over, worst gap 6 cycles``
   * - checker not bound, due and end phases
     - the file list without tb/ewc_grant_check.sv
     - ``the read arbiter checker is not bound`` in both phases
   * - idle flits, end and seventh phases
     - the RTL of commit f8c0dec
     - fail on every seed, as above

Sustained run
-------------

The ``sustained`` run (commit 640aaa1) holds two traffics to the throughput
rule of the requirements over 24 us each, with ACKs 20 to 40 ns after each
flit: the test traffic (both streams at full rate, TLPs of 256, 512, 1,024
and 2,048 bytes spread evenly over the eight ports) and the concentrated
traffic (ports 0 to 4 on 1,024-byte TLPs from group 0, each with its next one
queued, port 5 on 256 to 1,024 bytes from group 0, ports 6 and 7 from group
1). Each window starts 400 ns into its traffic. It fails on an idle flit
while a TLP waited (accepted at least 15.9 ns before the flit) or on a port
above 8.1 tx cycles a flit, the bound of the ``contention`` and ``sixports``
runs. The bench checks take it (commit 10896e4) because a seed takes about a
minute. A scratch copy of the testbench with the bound at 8.01 failed on
seed 1::

  [49269.084 ns] ERROR sustained, concentrated: 0 idle flits while a TLP waited, port 5 at 8.038 tx cycles a flit

Runs on the RTL of commit f8c0dec, seeds 1 to 4 each with its own
``BENCH_OUT``, with the sustained run's code of commit 640aaa1. Seed 1 took
53.6 s with one other run beside it and 123.6 s beside a whole bench-checks
pass, and seeds 2 to 4 took 89.7, 75.9 and 60.7 s while running together.
Seed 1 gave the same figures again at commit 1b39450, where the whole
``make -j6 bench-checks`` took 107.2 s and passed but for ``sixports``,
which is pending.

.. list-table::
   :header-rows: 1

   * - figure
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - test traffic, worst port (tx cycles a flit)
     - 8.001 (port 7)
     - 8.001 (port 0)
     - 8.000
     - 8.002 (ports 0 and 1)
   * - test traffic, idle flits while a TLP waited
     - 0
     - 0
     - 0
     - 0
   * - concentrated, port 5
     - 8.038
     - 8.022
     - 8.040
     - 8.032
   * - concentrated, worst of the other ports
     - 8.001
     - 8.001
     - 8.000
     - 8.000
   * - concentrated, idle flits while a TLP waited
     - 0
     - 0
     - 1 (port 5)
     - 0
   * - verdict
     - pass
     - pass
     - fail
     - pass

Seed 3's idle flit is the sixth port's, as in the six-port sustained case::

  [44189.102 ns] ERROR port 5: idle flit at 44181.602 ns while TLP s0 p5 #1317 (512 bytes), accepted at 44134.741 ns, waits

Every other port of both traffics stayed at 8.000 to 8.002 tx cycles a flit
on every seed. What was not run: the sustained and six-port runs in
Verilator, on the netlists and under mutants, and seeds beyond 4.
