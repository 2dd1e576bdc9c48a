Routing the top on the closure outline
======================================

The top was routed for the first time on the outline of 1,588.032 x
228.96 um with the reshaped partition's own routed views, by
``make ewc_top-gds LAYOUT_CPUS=0-7 LAYOUT_THREADS=8`` in a build folder
that began empty, at commit 1b4a942. The router did not close: its first
detailed route left 863 violations, and the repair rounds after it ended at
322. Every figure here comes from the router's report
(``build/ewc_top/11_droute_drc.rpt``) and the flow's final timing report.

Causes
------

The markers fell in three places.

.. list-table::
   :header-rows: 1

   * - place
     - markers
     - kind
     - cause
   * - north edge, over the crossbar pins (y = 228.96 um)
     - 134
     - M7 shorts and end-of-line spacing between ``xbar0_data`` pins and
       VSS or VDD
     - the M7 straps had been taken out to the die edges, where they run
       into the crossbar pins on M7
   * - top of the SRAM rows (y 200 to 228 um)
     - about 60
     - spacing on M2, M4 and M6 near the memories
     - the memory grid's added M6 straps and widened M5 straps
   * - x = 864.5 to 866.7 um, y 111 to 149 um, above port 4
     - 487
     - M2 and M4 shorts and end-of-line spacing, most against VSS
     - see below

The first two came with the grid change made before the outline was fixed
(top_outline.rst), which had also raised the placed top's static IR figure
from 1.44% to 3.53%. The grid was taken back to the one that had routed
clean on the old outline (commit 6c55f6a). The next run (same command,
commit 6c55f6a) left 45 markers after its first detailed route and 13 after
the repair rounds, all in the third place, and its global route read::

  [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 138% near (864.1, 109.4) um.

The third place is the west edge of the region that holds port 4's link
pipeline registers (x 864.624 to 912.624 um). The placer packs those
registers against the region's edges, towards the pins they serve, and that
edge lay 0.76 um west of a pair of M5 straps (VDD at 865.38 um, VSS at
865.572 um), whose via stacks down to the rails take the M2 and M4 tracks at
every row. The 117 registers in the region's first 4 um then had to reach
their pins across those via stacks. The other seven regions' edges lay
between strap pairs. The 13 last markers were all signal-to-signal shorts
on M2 and M4 between x 865.29 and 865.72 um, between the two straps.

Fix
---

- The link regions' edges are now set midway between two pairs of M5
  straps, which the placement script finds by query on the placed grid in
  the region's rows (``flow/global_place.tcl``, commit a8bb53e). Each
  region keeps its target and is 43.2 or 54.0 um wide.
- After the repair rounds the flow mends any markers left and writes the
  router's report again from the final wires (commit fd8aacc). Before, the
  report kept the first detailed route's markers, which the repair rounds
  had since changed. On the 13 markers of the second run that step mended
  none, which is why the placement fix followed.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - markers after first route
     - markers at the end
     - core_clk setup, flow report at SS
   * - commit 1b4a942, grid with straps to the edges
     - 863
     - 322
     - -14.1 ps, 127 endpoints
   * - commit 6c55f6a, grid taken back
     - 45
     - 13
     - -8.5 ps, 75 endpoints
   * - commit a8bb53e, regions between straps
     - 1
     - 0
     - -18.5 ps, 357 endpoints

The lane outputs through the partition's view kept their misses in all
three runs (setup -21.9 to -29.0 ps, hold -28.2 to -36.3 ps at SS), because
they follow the partition's arcs (port_lane_view.rst). The grid that now
stands is the old outline's; static IR on the placed top of commit 6c55f6a
(``scripts/static_ir.tcl``, the top's cells at the timer's default
activity, 358 mW in all) reads 1.00% on VDD and on VSS. The sign-off's ir
check, which uses the workload's activity, is the figure that counts.
