Source-synchronous lane outputs
===============================

Each partition launches 260 source-synchronous outputs from its south edge:
four lanes of 64 data bits and a forwarded clock. The lane window of ±50 ps
wants the lane registers on one short leaf beside their pins, and the cap of
380 ps on tx_clk insertion from the partition pin wants a shallow tree, at
SS and at FF. The top then sees the lanes only through the partition's
timing view.

Measurement
-----------

The routed partition and the routed top of the layout that the flow of
commit af088e4 builds were measured with the project's own scripts and one
session of the router a corner on the top:

- ``make reports`` (the lane skew report, ``scripts/lane_skew.tcl``) on the
  partition at SS and FF;
- ``scripts/clock_report.tcl`` on the partition alone, with the final
  SPEF, at SS and FF, for the tx_clk insertion and skew;
- the top's lane outputs (``phyP_laneL_data``) through the partition's
  Liberty view of the same corner, with the project's constraints in the
  functional mode.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - lane window in the partition, worst lane (ps)
     - -50 to +50
     - -40.4 to +18.5 (lane 2 early, lane 3 late)
     - -17.0 to +11.1
   * - spread of a port's forwarded clocks (ps)
     - 80
     - 63.2
     - 40.3
   * - tx_clk insertion from the partition pin (ps)
     - 380
     - 213.2 to 282.9
     - 126.6 to 167.4
   * - tx_clk skew in the partition (ps)
     - 60
     - 28.3
     - 18.0
   * - top lane outputs through the view, setup slack (ps)
     - 0
     - -32.9
     - -10.9
   * - top lane outputs through the view, hold slack (ps)
     - 0
     - -31.8
     - +7.1

The lane report at SS::

  lane    bits    min_ps    max_ps    window  result
  0         64     -36.5      17.4   +/-50.0    pass
  1         64     -37.1      17.6   +/-50.0    pass
  2         64     -40.4      15.9   +/-50.0    pass
  3         64     -35.8      18.5   +/-50.0    pass
  forwarded clock spread 63.2 ps, limit 80.0 ps, pass

The worst lanes at the top are the same in every port, within 0.2 ps::

  RISK slow port 0 lanes_setup -32.9 u_port0/lane0_data[57] -> phy0_lane0_data[57]
  RISK slow port 0 lanes_hold -31.8 u_port0/lane0_data[28] -> phy0_lane0_data[28]

Result
------

Inside the partition both limits hold at both corners. The tree reaches
the lane registers 97 ps under the insertion cap at SS, and the window
keeps 9.6 ps on its early side and 31.5 ps on its late side. The two
limits do not yet pull against each other in the partition, because the
window is centred by the forwarded-clock cell and not by the tree depth.

At the top the lanes miss in setup and hold at SS, and in setup at FF. The
view has no common-path credit, so the 5% derates act on the whole
clock-to-output arcs of the lane registers and of the forwarded-clock cell
instead of on the part below their common leaf. The whole sign-off run of the routed top of commit 19ad8e0's flow
gave -37.7 ps in setup and -41.0 ps in hold at SS on the same outputs, and
the pending list keeps them with review rows R5 and C2.

Not measured: the lane window at the die pins through the top's own wires
(the top adds no buffer on the lanes yet), the window in flat timing of the
whole hierarchy at FF, and any figure on the reshaped partition, which is
not yet routed. The tx_clk figures rest on the partition's tree alone and
the timing on the typical-only replay SRAM view, so they are estimates.
