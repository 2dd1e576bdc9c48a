Lanes through the partition's view
==================================

The top times each lane through the partition's timing view, one corner a
session. Data and forwarded clock are compared on the clock's falling edge
within ±50 ps at the die pins, with 30 ps of setup and 8 ps of hold
uncertainty, 5% derates and no common-path credit inside the view. With the
top's lane buffers and its shared tx_clk input buffer (4.74 ps of credit),
the spread that the partition's two arcs may add, summed over the setup and
the hold side, is about 51 ps at SS.

Paths
-----

On the routed top of commit 6c55f6a with that commit's partition, the timer
read every lane of every port as failing at SS. The worst paths, partition
arcs only::

  setup  tx_clk -> lane2_data[28]  330.77 v (late)   tx_clk -> lane2_fwd_clk  286.90 v (early)  -28.59
  hold   tx_clk -> lane2_data[62]  273.89 ^ (early)  tx_clk -> lane2_fwd_clk  344.24 v (late)   -36.06

The two arcs add 43.9 ps on the setup side and 70.4 ps on the hold side,
114.2 ps against about 51.

Cause
-----

The view is written from nominal delays, since the writer's copy of the
constraints has no derates, and the top derates it once (330.77 ps is
1.05 times the late table's 315.0 ps). Each arc carries an early and a late
table, which differ by 26 to 27 ps, because the Liberty pins have capacitance
ranges and the early and late paths take the low and the high end on every
net from the tx_clk pin to the lane pin. With arcs of about 300 ps, the
derates cost about 61 ps and the early and late tables about 53.

The arcs were long because the lane registers sat at the late end of a
seven-level tx tree. The tree started at the clock multiplexer, which the
placer put 40 um inside the partition, with a root buffer ahead of it, and
the lane leaves were balanced to the latest registers. In the forwarded clock
cell, the second hold buffer drives the output inverter, and its delay moved
by 6 ps between the inverter's low and high input capacitance.

Fix
---

* The multiplexer stands at the tx_clk pin on the south edge, and the root
  buffer that the tree builder put between the two is taken out.
* The four lane leaves hang on a branch of their own from the multiplexer's
  output (a BUFx24 at the pin), which the tree builder does not touch. The
  branch gets BUFx4 delay cells only until the lane registers lie within
  50 ps of the latest tx register (two cells), so the whole tree stays within
  the 60 ps skew limit.
* The transmit buffer's eight slot gates take ICGx4, which brought the
  latest registers 10 to 18 ps earlier in a trial of the tree step.
* The forwarded clock cell's delay stages become HB4xp67 (SLVT) and BUFx3
  (LVT). The buffer drives the output inverter, and the SLVT delay stage keeps
  the clock's fall near the middle of the room at SS and at FF.
* The scan pins are held at the frozen outline's tracks, since a new
  placement had moved 15 of them by up to 2 um.

Results
-------

Before is the routed partition of commit 6c55f6a. After is
``make ewc_port-gds ewc_port-final-views`` at commit 30320c1, with
``make route-gate-ewc_port``, ``make ewc_port-routed-check``,
``scripts/clock_report.tcl`` at SS and FF, and ``signoff run
signoff/ewc_port.toml --only slack,electrical``. The top is the routed top
built from commit 6c55f6a, on the same outline and pins, timed by
``scripts/route_gate.tcl`` (constraints and timing, functional mode) with each
corner's view, and ``scripts/lane_skew.tcl`` flat
through the partition netlist, both at SS and FF, without rebuilding the top.

.. list-table::
   :header-rows: 1

   * - figure
     - before (6c55f6a)
     - after (30320c1)
   * - lanes through the view at SS, setup
     - -28.6 to -21.7 ps
     - -21.8 to -20.2 ps
   * - lanes through the view at SS, hold
     - -36.1 to -28.0 ps
     - -18.2 to -15.7 ps
   * - lanes through the view at FF, setup
     - -11.8 to -9.3 ps
     - -1.4 to +0.1 ps
   * - lanes through the view at FF, hold
     - +8.0 to +11.1 ps
     - +6.8 to +9.9 ps
   * - partition arcs' share of the window at SS
     - 114.2 ps
     - 90.2 ps
   * - lane window flat at the die pins, SS
     - -40.7 to +11.8 ps
     - -32.6 to +15.6 ps
   * - lane window flat at the die pins, FF
     - -13.9 to +12.1 ps
     - -19.9 to +6.9 ps
   * - forwarded clock spread flat, SS and FF
     - 90.9 (fail) and 43.0 ps
     - 53.9 and 31.7 ps
   * - tx_clk at the registers, SS, flow report
     - 199.8 to 255.0 ps, mean 222.0
     - 173.8 to 208.3 ps, mean 197.4
   * - tx_clk, clock report at SS and FF (skew of means)
     - not run
     - 159.7 to 226.8 ps (35.0), 93.1 to 137.8 ps (27.3)
   * - core_clk at the registers, SS, flow report
     - 210.9 to 229.6 ps, mean 219.0
     - 209.5 to 229.7 ps, mean 217.1
   * - route gate at SS, lane setup and hold slack
     - +9.1 to +10.2 and +5.6 to +6.7 ps
     - +2.1 to +4.8 and +17.8 to +19.6 ps
   * - route gate at SS, core_clk to tx_clk bound
     - +69.9 ps
     - +17.9 ps
   * - sign-off slack and electrical
     - not run
     - pass, setup +2.2 ps, hold +3.0 ps (paths through the SRAMs are estimates)
   * - utilization, routed
     - not run
     - 62.6%

The route gate passed all four sessions, with no router DRC violations.

The lanes still miss through the view at SS by about 20 ps on each side,
and setup at FF by 1.4 ps. The partition's arcs now add 35.3 ps on the setup
side and 54.9 ps on the hold side. They are about 255 ps long, because the
latest tx registers (the transmit buffer, about 206 ps) hold the lane
registers at about 180 ps through the skew limit. The derates then cost about
51 ps and the early and late tables about 42, against 51 ps for both. A
further 6 ps on the setup side comes from the top's data buffer, whose input
slew is 14 ps against 6 ps on the forwarded clock, because the weak scan
register drives the data's output inverter. A trial with a single BUFx2 delay
cell in the lane branch put the lanes 20 ps earlier, gained about 1 ps at the
top, and left 0.9 ps of the skew limit, so it was not kept.

Not done
--------

The core_clk latency was not moved toward 180 ps. Hold repair put nine
buffers on ``cfg_req``, as in the first route of this outline with the
multiplexer at its pin, and
the flow's final report reads -41.4 ps on that input's bound, where the route
gate and the sign-off slack check pass it. The testbench, the equivalence
check, the scan shift simulation and a whole sign-off run were not run on this
layout, and the top's shift mode and layout checks were not run.
