The top's core clock tree
=========================

The routed top of commit f64a5bc reached its registers 639 to 962 ps after
the ``core_clk`` pin (the tree builder's own summary at the clock tree stage),
against the specification's 645 ps. Tracing the tree showed why. The
registers were balanced at 905 to 975 ps, all of them, because the builder
balances every register against the partitions' registers: it reads each
partition's inner clock latency (about 240 ps) from the partition's view, and
port 0's clock pin, at the far west end, was reached at 722 ps. The path to
that pin ran west from the pin's multiplexer in 16 buffers, each 65 to 70 um
from the last and 35 to 40 ps long::

  clkbuf_0_u_core_clk_mux_clk_out   BUFx24    (958.7, 205.5)   104.3 ps
  clkbuf_2_0_0_...                  BUFx12f   (975.7,  99.9)   157.8 ps
  clkbuf_8_0_0_...                  BUFx12f   (534.3,  98.0)   394.4 ps
  clkbuf_16_0__f_...                BUFx8     ( 71.2,  88.8)   689.5 ps
  u_port0/core_clk                                             722.3 ps

The branch for the east half left the trunk at x = 668 um and turned back
east, so even a register at the centre went out to 534 um and back. The
leaves aimed at a 37.5 ps edge at the registers, which the builder's notes
give as the libraries' pace.

Trials
------

Each trial ran the clock tree stage alone on the same placed database
(commit 2f29928), with the flow's own clock wire setting. Figures are the
builder's summary for ``core_clk``.

.. list-table::
   :header-rows: 1

   * - tree options, clock layers
     - latency, ps
     - levels
     - buffers
   * - ``-max_skew 40``, M4-M7 (the flow until now)
     - 638.6 - 962.0
     - 28
     - 2,911
   * - and ``-max_slew 60``
     - 548.7 - 874.6
     - 20
     - 2,651
   * - and sink clusters of 40 within 60 um
     - 522.1 - 863.8
     - 19
     - 2,604
   * - ``-max_slew 60``, clock on M5-M7
     - 524.0 - 843.8
     - 20
     - 2,671
   * - ``-max_slew 60``, clock on M6-M7
     - 504.3 - 818.2
     - 18
     - 2,713
   * - and sink clusters of 64 within 80 um
     - 501.4 - 837.2
     - 19
     - 2,547
   * - and non-default rules on every level
     - 504.3 - 818.2
     - 18
     - 2,713

A slower edge at the leaves saves eight levels. The upper layers move the
trunk's buffers 150 um apart and bring port 0's pin to 560 ps, but a whole
run of the flow with the clock on M6 and M7 left 13,117 shorts on M7 after
the second pass of detailed routing, where the top's signals cross the
partitions, and was stopped. The flow now keeps M4-M7 and takes
``-max_slew 60``; 60 ps at SS stays under the sign-off's clock slew limit of
60 ps at typical.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - core_clk latency at the tree stage, ps
     - routed setup at SS, ps
     - routed hold at SS, ps
     - DRC
   * - commit f64a5bc
     - 638.6 - 962.0
     - -35.1 (1,737 endpoints)
     - -208.3 (85 endpoints)
     - 0
   * - this change (``make routed``, build of commit 2b9ccb8 with the flow
       changes of the next commit)
     - 532.1 - 837.2
     - -30.1 (457 endpoints)
     - -200.1 (2 endpoints)
     - 0

The latency still misses 645 ps, and the partitions' own trees stand on top
of the far pins, so a shorter trunk to the outer partitions is the next step:
a trunk of strong buffers on the upper layers for the partition pins alone,
with the registers' tree balanced to it. That was not tried in this round.
