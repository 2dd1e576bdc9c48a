Partition on the frozen outline
===============================

The partition is frozen at 181.44 by 103.68 um, so that eight of them, the
channels and the keep-out give a die of about 7:1. The core clock pin stands
at the middle of the north edge, with the scan clock pin beside it, and the
tx clock pin at the middle of the south edge. The four replay memories stand
in a row, each above its lane's pins and turned with its pin side toward the
middle. Each lane's 64 output registers, their output inverters and the
forwarded clock cells are held in a region of 16 rows over the lane's own
pins, 1.5 um wider than the pins on each side. The rest follows the data flow
from the pins: in the placed partition of commit 949008f the link FIFO
registers centre at y = 81.6 um, the aligner at 60.5, the crossing FIFO at
45.7, the transmit buffer at 35.4, the flit and CRC registers at 20 to 26 and
the lane registers at 3.6.

Fixed bands of registers by unit were tried first. The placer closes every
region to all other cells, so the bands, which covered the core, left no row
for the 28,000 cells of logic (GPL-0303), and they were dropped.

Lane stage
----------

The forwarded clock cell now ends in the lane's own output inverter
(``INVx4`` LVT), after two RVT hold buffers, and the lane registers are the
SLVT scan register. A test of the cells alone (10 fF, 30 ps input slew) gave
80 to 84 ps from the clock to the data pin at SS and 43 to 45 ps at FF, and
91 to 100 ps and 47 to 51 ps to the forwarded clock's fall, so the data sits
a little before the clock edge at both corners, in the middle of the room
that the uncertainties leave (-42 to +20 ps). Clock and data then leave
through the same cell into the same load, so a top buffer at the pins moves
both alike.

Partition views
---------------

The views are written from a copy of the constraints without the driving
cell and now also without the derates. The lane0_data[5] arc shows why no
double count arose before: on the routed partition of commit 2e052a7 at SS
the timer gave 328.5 to 386.6 ps with the derates and 345.8 to 368.2 ps
without them, and the view written in either session held the same tables,
345.8 and 368.5 ps at 10 fF. The model is written from nominal delays and the
top applies its own 5% once. The copy drops the derates so that this holds
whatever the writer does.

Results
-------

Before is the partition of commit 2e052a7 (the last signed-off layout on the
old outline). After is ``make ewc_port-gds ewc_port-final-views`` at commit
949008f, with ``make route-gate-ewc_port`` and ``make reports`` on it.

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit 2e052a7)
     - after (commit 949008f)
   * - outline
     - 222.9 x 84.2 um
     - 181.44 x 103.68 um
   * - core_clk latency at SS, flow report
     - 231.3 to 250.9 ps, mean 239.4
     - 209.2 to 227.2 ps, mean 216.7
   * - tx_clk latency at SS, flow report
     - 230.6 to 258.9 ps, mean 244.0
     - 213.3 to 238.9 ps, mean 222.8
   * - setup WNS at SS, flow (core_clk, tx_clk, core to tx)
     - +6.3, +9.8, -21.4 ps
     - +13.1, +66.1, +2.8 ps
   * - hold WNS at SS, flow (core_clk, tx_clk)
     - +24.5, +29.5 ps
     - +27.3, +27.7 ps
   * - route gate, four sessions
     - lane 3 at -1.6 ps (pending row)
     - no negative slack
   * - lane window at SS, flat
     - -40.4 to +18.5 ps
     - -36.3 to +10.2 ps
   * - lane window at FF, flat
     - -17.0 to +11.1 ps
     - -12.2 to +10.9 ps
   * - forwarded clock spread, SS and FF
     - 63.2 and 40.3 ps
     - 61.6 and 30.2 ps
   * - lane window through the view at SS, estimate
     - not computed
     - -70.8 to +45.2 ps
   * - lane window through the view at FF, estimate
     - not computed
     - -31.9 to +30.4 ps
   * - utilization, placed
     - 60.1%
     - 59.9%

The window through the view is worked out from the slow and fast views of
commit 949008f at 20 ps of clock slew and 10 fF: late data arc times 1.05
less early forwarded clock arc times 0.95, and the reverse for the hold side,
as the top times them without common-path credit. It stays outside the room
of -42 to +20 ps at SS, because each arc is about 300 ps long (the tx tree is
220 ps of it) and the view's own early and late tables differ by about 25 ps.

The first route of the outline (commit 0625857) placed the tx clock
multiplexer at the tx_clk pin. The tree then reached 258 to 272 ps, and the
scan clock, which comes from the north edge, reached the request
synchronizers so late in shift mode that hold repair put nine buffers on
``cfg_req`` and ``stat_req``. The functional bound missed by 97 ps::

  cfg_req -> u_cfg.u_req_sync.meta$_DFF_P_/D    -149.2 (flow), -97.4 (route gate)

The multiplexer is left to the placer again, which puts it between the two
clock pins.

Not done
--------

The core clock latency came down to 217 ps against about 180. The tx tree
was not split to give the lane leaves a shorter branch, so the lane window
through the view is still outside ±50 ps at SS. The whole sign-off run was
not made on this layout, and the routed utilization was not read with
``make clock-report``. ``signoff run signoff/ewc_port.toml -j 4 --only
slack,electrical`` on it passed both checks, with +9.1 ps of setup slack and
+3.2 ps of hold slack.
