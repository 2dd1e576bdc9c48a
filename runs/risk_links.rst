Links around the keep-out
=========================

The two SRAM groups sit at the centre of the band, so the 512-bit link of
each port runs up to half the die's width to its partition, and the links
of ports 3 and 4 pass round the PLL keep-out. Every port has the same
registers on the way: the SRAM read into the beat register, one link
pipeline register in the band, and the partition's input register, two core
cycles from the beat register to the partition. The settings, counters and
ACK/NAK of each port pass band registers instead, more of them the farther
the port lies from the east edge.

Measurement
-----------

The routed top of the layout that the flow of commit af088e4 builds
(``build/ewc_top/12_final.odb``, 1,919.8 x 207.4 um) was timed in one
session of the router a corner, with parasitics extracted in the session and the
project's constraints read in the functional mode. For each port the worst
path into the link pipeline registers (``g_link[P].u_link_tx.link_data``)
and into the partition's link pins (``u_portP/link_*``) was reported with
``find_timing_paths``. The band registers were counted in the final netlist
(``g_band[P].u_ctrl_pipe.u_forward.g_stage``).

.. list-table::
   :header-rows: 1

   * - port
     - band registers
     - to link register, SS setup (ps)
     - to partition, SS setup (ps)
     - to partition, FF hold (ps)
   * - 0
     - 4
     - -6.4
     - +63.2
     - +73.5
   * - 1
     - 4
     - +68.1
     - +83.4
     - +49.0
   * - 2
     - 3
     - +155.5
     - +82.0
     - +39.2
   * - 3
     - 3
     - +335.7
     - +116.8
     - +54.9
   * - 4
     - 2
     - +219.9
     - +106.9
     - +55.8
   * - 5
     - 1
     - +95.2
     - +110.7
     - +61.4
   * - 6
     - 1
     - +72.6
     - +86.6
     - +51.3
   * - 7
     - 0
     - +20.8
     - +61.3
     - +94.4

The worst link path at SS runs from the beat register of port 0 to its
pipeline register, the long first part of the run, which the flow puts
three quarters of the way out::

  RISK slow port 0 to_linkreg_setup -6.4 g_link[0].u_link_tx.beat_data[65]$_DFF_P_/QN -> g_link[0].u_link_tx.link_data[65]$_DFF_P_/D

The whole sign-off run of the routed top of commit 19ad8e0's flow gave
-49.9 ps at SS on the band pipeline of port 0's settings path
(``g_band[0].u_ctrl_pipe.u_forward.g_stage[3]`` to ``g_stage[4]``), which
stands in the pending list.

Result
------

The links keep the fixed latency at every port, because the number of
registers does not depend on the run. Port 0 misses by 6.4 ps on one link
bit and by 49.9 ps on its settings pipeline, both at the far west end on
the old 1,920 um outline. The reshaped die of 1,588 um shortens the run to
port 0 by about 166 um, and whether that closes both misses is to be
measured once the new outline is routed. Hold into
the partitions holds at FF with at least 39.2 ps.

Not measured: the cut-through latency port by port (the testbench reports
one worst figure, 13.799 ns at commit 5092a2b, against 15.9 ns), and any
timing on the new outline, which is not yet routed. The figures rest on the
typical-only SRAM view and are estimates.
