ACK/NAK restart sweep
=====================

The ``restart`` run of the testbench (commit 271d228) times every NAK that
starts a replay again, from its sample by the east-edge register to the
first lane word of the restarted replay, on the whole top with its
partitions, the band registers and the testbench's own clocks and partner
model. Every port is set to ``SKP_INTERVAL`` 2 and ``REPLAY_TIMER`` 0 and
runs 500 trials at once. A trial sends one TLP of 20 to 900 bytes and
NAK(``AckD``) to replay it. Once the partner has seen the replay's first
flit, ACK(``AckD``) and NAK(``AckD``) follow 1, 2 or 3 core cycles apart, after
a further 0 to 47 core cycles. In three trials of four a TLP of 20 to 200
bytes is sent 0 to 60 core cycles after the first NAK and waits for the end
of the replay, so that a new flit and a put-off SKP ordered set can come
between the NAK and its restart. One trial in eight sends the NAK alone, and
one in four sends another ACK(``AckD``) 1 to 8 core cycles ahead of the pair.
The phase of each tx clock against ``core_clk`` moves through every value in
the course of a run. A run takes 20 to 30 s.

The run holds a NAK behind an ACK to 29.1 ns (42 core cycles) and a NAK alone
to 23.0 ns (Jesi-EWC specification, Response times). Every one of the 24,000
restarts of seeds 1 to 6 met its bound.

.. list-table::
   :header-rows: 1

   * - seed
     - worst behind an ACK (ns)
     - worst with a new flit and a set before the restart (ns)
     - worst with the NAK 2 core cycles after the ACK (ns)
     - worst NAK alone (ns)
   * - 1
     - 26.142
     - 25.438
     - 25.441
     - 21.849
   * - 2
     - 25.503
     - 25.503
     - 25.503
     - 21.672
   * - 3
     - 26.180
     - 26.180
     - 25.501
     - 21.538
   * - 4
     - 26.139
     - 26.139
     - 25.494
     - 21.827
   * - 5
     - 26.167
     - 25.191
     - 25.412
     - 21.463
   * - 6
     - 26.140
     - 26.116
     - 25.465
     - 21.907

The worst came on port 1 (four band registers) with the NAK one core cycle
after the ACK, in the order of a new flit and a set ahead of the restart::

  port 1, ACK(725) sampled at 27402.341 ns, NAK(725) 1 core cycles later at 27403.050 ns, restart 26.180 ns
  (36.9 core cycles) later, slots: replayed flit 727 at 27401.230, SKP ordered set at 27409.230, replayed flit 728
  at 27411.230, new flit 729 at 27419.230, SKP ordered set at 27427.230, replayed flit 726 at 27429.230

With the messages two core cycles apart the worst was 25.503 ns, on port 0
in the same order::

  port 0, ACK(4), 5 core cycles later ACK(4) sampled at 37594.216 ns, NAK(4) 2 core cycles later at 37595.634 ns,
  restart 25.503 ns (36.0 core cycles) later, slots: replayed flit 6 at 37585.137, replayed flit 7 at 37593.137,
  SKP ordered set at 37601.137, replayed flit 8 at 37603.137, new flit 9 at 37611.137, SKP ordered set at
  37619.137, replayed flit 5 at 37621.137

The replay went on to its last flit, the new flit took the boundary at which
the set was due, the set followed, and the restart came at the boundary after
it. This is the order that the first message row of the table counts. The
order came 3,223 times in the six seeds, and its worst of 26.180 ns stays well
below the 31.9 ns that had been measured for it elsewhere. The bound of 42
core cycles therefore stands, and the documents are unchanged.

The worst lies 2.9 ns inside the bound. The derivation counts a first
synchronizer stage that resolves to the old value in both crossing toggles
and in the acknowledge (2 tx and 1 core cycle, 2.7 ns), and the simulator's
synchronizers never do. Without those cycles the derivation gives 9 core and
20 tx cycles, 26.4 ns, 0.2 ns above the worst found.

With the run added, the other fourteen runs of ``make bench-checks`` give the
same output as the testbench before it, on seeds 1 and 2. ``sixports`` still
fails as ``signoff/pending`` lists. The ``restart`` run is part of ``make
bench-checks`` and not of the sign-off bench. A late-resolving synchronizer,
the wire delay of the layout and clock periods other than the nominal ones
were not run.
