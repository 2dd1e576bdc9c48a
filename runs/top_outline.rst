Top on the closure outline
==========================

The top was placed on the closure outline, with the partitions 4.32 um
above the south edge, a strip of rows under them for the top's own lane
buffers, and a grid with more straps over the cell buffer SRAMs. The
partition is the placed stand-in of 181.44 x 103.68 um (its LEF of branch
wt-port commit 0625857) with the timing views of the routed partition of
the old outline, which have the same pins. Every figure here rests on that
stand-in and on the SRAMs' typical-only Liberty, and is an estimate.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - commit
   * - placement, first stand-in, old grid
     - ``make build/ewc_top/8_placed.odb LAYOUT_CPUS=4-7 LAYOUT_THREADS=4``
     - b796a41
   * - static IR at placement, old grid
     - ``scripts/static_ir.tcl`` on that ``8_placed.def``, with and without
       ``SOURCES=edges EDGE_UM=2``
     - b796a41
   * - placement, placed stand-in, new grid
     - ``make build/ewc_top/8_placed.odb LAYOUT_CPUS=4-7 LAYOUT_THREADS=4``
     - e4eb9e5
   * - static IR, layout check, picture, lane skew
     - ``scripts/static_ir.tcl``, ``make ewc_top-check layout-outline-fails``,
       ``make build/ewc_top/8_placed.png``, ``scripts/lane_skew.tcl`` on the
       placed netlist (``TOP_SPEF=none``) at SS
     - e4eb9e5

Outline and strip
-----------------

The floorplan read the partition's size from its abstract and gave the
planned die::

  outline 1588.032 x 228.960 um
  keep-out 769.016 0 819.016 40
  pass die 1588.032 x 228.960 um, 6.94:1, within 6.5 to 7.5
  pass channels of 9.50, 9.50, 9.50, 9.50, 9.50, 9.50 um, within 10.0 um
  pass keep-out gaps 10.424 um west and 10.424 um east

The partitions stand at x = 4.32, 195.264, 386.208, 577.152, 829.44,
1,020.384, 1,211.328 and 1,402.272 um, all at y = 4.32 um. Placement added
2,101 output buffers, 2,080 of them on the lanes, and a buffer on each
``tx_clk`` pin. In the first placement every lane buffer was fixed in one of
the three lowest strip rows (694, 693 and 693 buffers), at most 0.237 um
from straight above its die pin (0.015 um on average), and each ``tx_clk``
buffer stood at the centre of its partition's south edge.

That first placement kept all 12 strip rows. The grid then warned that the
row which abuts the partitions puts its VSS rail half on the partition's own
M1 and M2 obstruction::

  [WARNING PDN-9522] The rail VSS (1.0800, 4.3110) - (768.9980, 4.3290) on M1 lies on an obstruction of macro u_port0.

A supply wire in a partition's obstruction is a short at sign-off, so that
row is now cut and the strip holds 11 rows. The second placement had no such
warning.

Placed timing met every clock in both placements (worst setup +0.5 ps at
SS with the placed stand-in, no failing endpoint). Global placement ended
at an overflow of 0.094. The layout check passed all 9 of its rules on the
placed top, and ``make layout-outline-fails`` saw each new rule fail on its
bad outline::

  FAIL die 1919.808 x 207.360 um, 9.26:1, outside 6.5 to 7.5
  FAIL keep-out gap east of u_port3 and u_port4 is 1.000 um, less than the halo of 2.16 um
  FAIL utilization 57.2% routed, not within 2.0 points of 64%

The routed partition of the old outline reads 63.0% in the same check. The picture (``runs/top_outline_placed.png``) shows the SRAM groups
at the north centre and the band's logic around them. Congestion was not
read, since global route was not run.

Static IR
---------

The supply pins were first cut to their last 2 um at the north and south
edges, as edge pins would be. That read 10.19% of drop on VDD at the middle
of the band, five times the top's 2% share, which the derivation in the
specification (Power) explains: the M7 straps alone have 0.74 ohm/um. The
grid is therefore fed over the whole length of its M7 straps, which now
run out to both edges.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
     - worst at
   * - old grid, edge pins only
     - 10.19%
     - not run
     - middle of the band
   * - old grid, full M7 pins
     - 1.44% (SRAMs 0.68%)
     - 1.44% (SRAMs 0.68%)
     - centre of each partition
   * - new grid, full M7 pins
     - 3.53% (SRAMs 0.13%, partition nodes 1.43%)
     - 3.73%
     - a grid node that no instance pin shows

The analysis puts each partition's 36.2 mW in at one node at its centre, so
its worst node is an artefact of the abstract. At the SRAMs the new grid cut
the drop from 4.78 mV to 0.94 mV. The net's worst node, which the sign-off
reports, rose from 1.44% to 3.53%, but no instance pin in the voltage file
is below 1.43%, so the worst node is a grid node without a load. The grid
run warned of M5 to M6 crossings over the SRAM groups where no via fits::

  [WARNING PDN-0110] No via inserted between M5 and M6 at (790.3680, 175.1200) - (790.3920, 175.4080) on VDD

The same 3.53% came out with the first stand-in, so the change of grid, not
the stand-in, moved it. The M7 straps taken out to the die edges and the
M6 straps over the SRAMs were changed together, and were not tried apart.
The grid is therefore not settled. The top's cells were taken at the timer's default activity,
15.5 mW, about a quarter of the sign-off workload's, so the placed figures
are low against the sign-off's 2.95% on the old outline.

Lane skew at the die pins
-------------------------

``scripts/lane_skew.tcl`` ran at SS on a placed netlist of this flow with
every lane buffered, before the run with the placed stand-in (the first
stand-in's pins, same partition netlist), with the routed partition's own
SPEF in every copy and no wires in the top::

  port   lane    bits    min_ps    max_ps    window  result
  0      0         64      19.6      69.7   +/-50.0    FAIL
  0      3         64      20.4      72.6   +/-50.0    FAIL
  0      forwarded clock spread 77.1 ps, limit 80.0 ps, pass

Every port reads the same, 8 of 40 items passing. The data follows its
forwarded clock's falling edge by 16 to 73 ps, against ±50 ps. This is the
shift that runs/fwd_clock_trial.rst foresaw: the partition's forwarded clock
cell is matched to its data only at the 10 fF pin load, and the lane
buffer's input of about 1 fF speeds the clock by some 50 to 70 ps more than
the data. The top's buffers add the same delay to both, so the fix lies in
the partition's output cells, which are being reshaped. The spread of 77.1
ps takes no credit for the shared tree and is an upper bound. FF was not
run.

Not run or open
---------------

- Global route and the later stages: not run on this outline. A run was started and stopped, because it had
been given the old partition's abstract, which the make rule of the
partition's views had rewritten from the routed partition of the old
outline; every figure above comes from a run with the stand-in's abstract
restored and kept out of make (``-o``).
- The sign-off's ir check on a routed top of this outline, which is the
  figure that counts.
- The lane report at FF, and both corners on a routed top.
- The partition's own supply pins and views at this outline: the stand-in's
  views are those of the old outline.
