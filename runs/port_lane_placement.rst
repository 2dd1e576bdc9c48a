The slot gates' registers placed together
=========================================

The lanes miss their window through the partition's view at SS by about
21 ps on the setup side and 18 ps on the hold side. The lane registers take
the clock late because the lane branch gets delay cells until it lies within
the skew limit of the latest tx registers, and those are the transmit
buffer's slot registers behind their gates. This round placed each slot
gate's registers together beside their gate and built the tx tree in the
flow, so that the latest registers came earlier and the lanes with them. The
lanes gained about 4 ps a side through the view, far short of the window, and
the partition lost its crossing bound on ``stat_req``, so the change is kept
in the history (commit dfaddf4) and the flow is that of commit 110cdcd again
(commit be1b77f).

Cause
-----

A walk of the tx tree on the routed partition of commit 110cdcd at SS gave
the same picture as runs/port_tx_tree.rst. Every slot register is five cells
below the multiplexer (root, branch, gate, a BUFx24 behind the gate, a
BUFx12f leaf) and arrives at 218 to 227 ps. Each slot's 32 registers lie in
four groups, under leaves at x of about 49, 61, 122 and 134 um, as the placer
follows the bytes of the window that they feed. The gates stand together near
(90, 37) um. The walk also found that only slots 0 to 7 take
ICGx4, because the settings' loop stops at 8, so slots 8 to 15 keep ICGx1.

Change
------

``flow/global_place.tcl`` puts each gate that the settings list
(``u_dw_buffer.g_slot*.u_gate.u_icg`` and ``u_stat.u_data_gate.u_icg``), with
the registers on its output, into an inclusive region of its own, 4.70 by
5.13 um at half density. The regions of one pattern form an array of four
columns at 1.5 times their size, centred where a first global placement put
those registers, and moved north past the memories and their halo. The
placement then runs again.

``flow/cts.tcl`` builds the tx tree itself, as in the trial of
runs/port_tx_tree.rst: an SLVT BUFx24 root beside the multiplexer, BUFx24
branches of at most ten loads within 50 um, and BUFx12f leaves of at most 24
registers within 15 um. A listed gate drives its registers itself, so it
takes the place of a leaf, and all 17 tx gates take ICGx8DC, since ICGx4 took
about 70 ps with its 32 loads and 35 um of wire.

Trials
------

Each trial ran the stages up to the clock tree (``make
build/ewc_port/9_cts.odb``, CPUs 8 to 10, three threads). The figures are
the stage's own report of mean arrivals at SS on the placement estimate.

.. list-table::
   :header-rows: 1

   * - trial
     - other tx registers
     - lane registers
     - lane delay cells
   * - flow of commit 110cdcd
     - 189.8 to 205.8 ps
     - 176.5 to 184.2 ps
     - 2
   * - slot regions, the builder's tree
     - 187.9 to 201.2 ps
     - 162.0 to 169.8 ps
     - 2
   * - slot regions, the slot gates as leaves of the builder's tree
     - 197.2 to 205.9 ps
     - 162.0 to 169.8 ps
     - 2
   * - slot regions at twice their size apart, own tree, ICGx4
     - 119.6 to 186.3 ps (66.9 ps spread)
     - 138.3 to 145.9 ps
     - 1
   * - as above, regions 1.5 times apart, ICGx8DC (dfaddf4)
     - 121.3 to 171.5 ps
     - 139.0 to 146.4 ps
     - 1
   * - array of eight columns
     - 120.3 to 175.8 ps
     - 137.2 to 145.2 ps
     - 1
   * - branches a quarter of the way from the root
     - 117.7 to 171.2 ps
     - 139.0 to 146.4 ps
     - 1
   * - LVT tree cells
     - 136.3 to 184.1 ps
     - 138.5 to 146.0 ps
     - 1

With the builder, the regions alone gained little. The builder takes the
clock up to the middle of the partition before it fans out, and it puts a
buffer behind every gate or a leaf ahead of it, so the slot registers stayed
six or seven cells deep. In the flow's own tree, a gate in the array gets the
clock at about 130 ps and gives it to its registers at about 190 ps (late
arrivals). The latest registers are then the counters behind
``u_stat.u_data_gate`` and the leaves in the north of the partition, about
95 um from the multiplexer, which two branch levels reach no sooner. Without
its delay cell the lane branch lies 60 ps before them, more than the 50 ps
that it is allowed, so it keeps one cell.

Results
-------

Before is the build of commit 110cdcd. After is ``make ewc_port-gds
ewc_port-final-views`` with the settings of commit dfaddf4 (two comments were
reworded before the commit). The partition's checks are ``make
route-gate-ewc_port``, ``make ewc_port-routed-check``,
``scripts/clock_report.tcl`` on the routed partition at SS and FF, and
``signoff run signoff/ewc_port.toml -j 2 --only slack,electrical,clocks``.
The top is the routed top of commit 110cdcd, timed by ``scripts/route_gate.tcl``
(constraints and timing, functional mode) with each corner's new view, one
session a corner, and by ``scripts/lane_skew.tcl`` flat through the new
partition netlist at SS and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - before (110cdcd)
     - after (dfaddf4)
   * - tx_clk, clock report at SS (skew of means)
     - 160.2 to 226.8 ps (34.4)
     - 112.5 to 193.8 ps (52.0)
   * - tx_clk, clock report at FF
     - 93.4 to 137.8 ps (26.9)
     - 73.2 to 140.8 ps (48.3)
   * - core_clk, clock report at SS
     - 190.5 to 248.5 ps (20.2)
     - 197.6 to 259.5 ps (21.6)
   * - core_clk, clock report at FF
     - 111.2 to 147.7 ps (15.8)
     - 115.0 to 152.3 ps (15.6)
   * - lane delay cells
     - 2
     - 1
   * - lanes through the view at SS, setup
     - -21.8 to -20.2 ps
     - -17.2 to -16.7 ps
   * - lanes through the view at SS, hold
     - -18.2 to -15.7 ps
     - -15.5 to -12.3 ps
   * - lanes through the view at FF, setup
     - -1.4 to +0.1 ps
     - +0.8 to +1.5 ps
   * - lanes through the view at FF, hold
     - +6.8 to +9.9 ps
     - +7.3 to +11.2 ps
   * - lane window flat at the die pins, SS and FF
     - -32.6 to +15.6 ps, -19.9 to +7.0 ps
     - -34.7 to +14.6 ps, -22.5 to +6.4 ps
   * - forwarded clock spread flat, SS and FF
     - 54.0 and 31.8 ps
     - 49.0 and 28.2 ps
   * - partition route gate
     - passed all four sessions, core_clk to tx_clk +17.9 ps at SS (commit 30320c1, runs/port_lane_view.rst)
     - fails in func at SS: core_clk to tx_clk -16.2 ps (``stat_req``) and -1.4 ps (``cfg_req``); the other three sessions pass, no router violation
   * - sign-off slack, electrical, clocks
     - setup +2.2 ps, hold +3.0 ps, whole run SIGNOFF PASS (commit 7b98613)
     - slack fails, setup -14.9 ps on ``stat_req``, hold +3.0 ps; electrical and clocks pass
   * - utilization, routed
     - 62.6%
     - 62.6%

The lane registers came about 38 ps earlier and the lanes gained 4.6 ps on
the setup side and 2.7 ps on the hold side through the view, about a tenth
of a picosecond a side for each picosecond of the lane clock. At that rate
even lane registers at 60 ps after the pin would leave the two sides about 7
and 10 ps short (estimate), so an earlier tx tree alone cannot close the
window through the view, and the estimate of runs/port_tx_tree.rst was too
hopeful.

What broke
----------

``stat_req`` and ``cfg_req`` are core_clk pins bounded to their tx
synchronizers' first stages. In shift mode those stages take scan_clk from
its pin on the north edge through the multiplexer on the south edge and the
tx tree, about 70 ps after the core registers' mean at SS, and hold repair
put eight buffers on ``stat_req`` and seven on ``cfg_req``, which took the
functional bound at SS below zero::

  stat_req_input_buffer/Y   20.5   730.1 v
  _68536_/Y (AND2x2)        21.7   751.8 v
  hold13939 ... hold14200  195.9   947.7 v   (eight buffers)
  max_delay 934.9, library setup -3.4        slack -16.2

A further trial hung both first stages on a branch instead of a leaf. On
the placement estimate they then had a clock slew of about 114 ps at the
branch's far end, over the sign-off's clock slew limit, and shift-mode hold
repair still put buffers on both pins. It was routed, but no check was run on
it. With the tx tree taken out of the builder's hands, the core_clk tree came
up to 11 ps later at SS, while with the slot regions alone it stayed within
1 ps at the clock tree stage. At the top, the crossings into the partitions'
tx registers kept their bounds, with 57.8 ps of margin left against 179.7 ps
before.

Not run
-------

The testbench, the equivalence check, the scan shift simulation, the whole
sign-off run and a rebuild of the top were not run on this layout. The
partition route gate was not rerun on the build of commit 110cdcd, so its
before figures are those of commit 30320c1, whose partition flow differs
only in two net names. The ICGx1 gates of slots 8 to 15 in the flow of
commit 110cdcd were left as they are. On its routed partition their
registers arrive with the others (219 to 222 ps at SS for slot 12, against
223 to 226 ps for slot 0 behind an ICGx4), since the builder balances the
branches, and the change was not run alone.
