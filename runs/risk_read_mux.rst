SRAM rows and the read mux
==========================

Each cell buffer group reads one 1,024-bit row of 16 two-port SRAMs a core
cycle, and the read mux steers it into the beat register of whichever of
the eight ports was granted. The path starts at the SRAM's read clock and
must close in one 709 ps period at SS.

Measurement
-----------

The routed top of the layout that the flow of commit af088e4 builds was
timed at SS and at FF in one session of the router a corner, parasitics extracted
in the session and the constraints read in the functional mode. The worst
path from any SRAM's ``rdata_out`` to each port's beat register
(``g_link[P].u_link_tx.beat_data``) was reported.

.. list-table::
   :header-rows: 1

   * - port
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - 0
     - +25.4
     - +104.5
     - +92.2
     - +162.7
   * - 1
     - +32.7
     - +107.6
     - +121.4
     - +164.3
   * - 2
     - +50.8
     - +107.7
     - +118.5
     - +160.1
   * - 3
     - +71.5
     - +82.3
     - +177.5
     - +128.6
   * - 4
     - +41.8
     - +74.4
     - +164.1
     - +132.8
   * - 5
     - +55.7
     - +117.3
     - +156.0
     - +161.4
   * - 6
     - +46.2
     - +102.8
     - +158.5
     - +151.4
   * - 7
     - +49.3
     - +100.0
     - +157.5
     - +148.6

The worst path, at SS, reads group 1 for port 0, the farthest port::

  662.3 ^ g_group[1].u_cell_buffer.g_bank[5].u_sram.u_macro/rclk (fakeregfile_128x64)
  902.1 v g_group[1].u_cell_buffer.g_bank[5].u_sram.u_macro/rdata_out[35] (fakeregfile_128x64)
 1047.3 ^ rebuffer30878/Y (INVx3_ASAP7_75t_L)
 1118.4 v rebuffer30879/Y (INVx5_ASAP7_75t_L)
 1275.1 v _088391_/Y (AO332x2_ASAP7_75t_L)
 1296.1 v g_link[0].u_link_tx.beat_data[355]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
 1358.3 ^ g_link[0].u_link_tx.beat_data[355]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   25.4   slack (MET)

The SRAM's clock-to-output is 239.8 ps with the 10% derate of its typical
view, the two inverters that carry the bit west take 216 ps, and the mux
takes one AO332 level. The beat register's clock comes through its slice's
clock gate and arrives 34 ps after the SRAM's clock, which the path uses.

Result
------

The rows and the read mux close at 709 ps at SS with +25.4 ps at the worst
port, and hold holds at both corners. The margin rests on the SRAM's
typical-only view with a 10% derate, so it is an estimate. A real
compiled memory slower than that view by more than about 25 ps would miss.

The whole sign-off run of the routed top of commit 19ad8e0's flow lists no
path from an SRAM in its setup report at SS, whose worst misses lie in the
band pipeline and the lanes. Not measured: the paths on the reshaped
outline, which is not yet routed.
