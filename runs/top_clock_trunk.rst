The top's core clock trunk
==========================

The stock tree builder built the top's core clock alone until now. Its trunk
to port 0 ran 16 buffers about 65 um apart, and it balanced every top
register to the partitions' inner latency behind the far partition pins, so
the top's registers saw 532 to 837 ps against the specification's 645 ps
(top_clock_tree.rst). The top now builds a trunk of its own
(``flow/clock_trunk.tcl``, sourced by the clock tree stage where the level's
settings name ``trunk_buffer``). Every figure below is at SS with 5% OCV,
late arrival, on the outline of 1,588.032 x 228.96 um with the partition
stand-in of 181.44 x 103.68 um. The stand-in still has its core_clk pin at
x = 44.4 um from its west edge, and the old partition's timing views (inner
core_clk latency 194 to 272 ps) stand in for the reshaped partition, so the
partition figures are estimates.

Trunk
-----

The trunk is a one-dimensional H-tree along the foot of the band, 4.32 um
above the partitions' north edges. Each node stands midway between its
outermost leaves, so the eight partition pins lie at the same wire length
from the root (813 um, of which 115 um is the drop from the multiplexer).
Its buffers are placed by the script from the positions of the pins, fixed,
and joined by wires of twice the width and spacing on M6 and M7, which stay
over the band. A BUFx24 stands at the output of the root multiplexer,
because the multiplexer's AO22x2 alone took 85 ps to drive the drop. The
top's own sinks go to the leaf nearest them in x, behind one tap buffer for
clock gates and one for the other sinks on each side of the leaf. The tree
builder then builds trees only below the taps, behind each clock gate and on
cfg_clk.

Trunk-only trial
----------------

The stage was run alone with ``TRUNK_TRIAL=1 make build/ewc_top/9_cts.odb``
on the placed top of commit 24e34ea, which stops after the trunk and prints
the arrival at every partition pin from the placement estimate.

.. list-table::
   :header-rows: 1

   * - trunk cells, repeater spacing
     - buffers
     - partition pins, ps
     - spread, ps
   * - BUFx24 LVT, 120 um, multiplexer drives the drop
     - 26
     - 510.4 - 514.5
     - 4.1
   * - BUFx24 LVT, 120 um, buffer at the multiplexer
     - 27
     - 479.9 - 484.0
     - 4.1
   * - BUFx24 LVT, 180 um
     - 24
     - 444.8 - 448.4
     - 3.6
   * - BUFx24 LVT, 240 um
     - 18
     - 424.8 - 427.3
     - 2.5
   * - BUFx24 SLVT, 240 um (kept)
     - 18
     - 372.9 - 375.1
     - 2.2

A spacing of 300 um gave the same tree as 240 um, because no edge is
longer than 412 um. The 18 SLVT cells save 52 ps, and they count for
nothing against the 25% SLVT limit. The placement estimate read about 50 ps
less than global routing on the same trunk. On the global routes of the
clock tree stage the pins are reached at 425.5 to 452.9 ps, about
0.50 ps/um.

The split is therefore about 455 ps of trunk to every partition pin and at
most 190 ps inside the partition, which the partition's planned 180 ps
meets. The old partition views' 231 to 272 ps would put the partitions'
registers at 660 to 720 ps.

Taps and balance
----------------

The top's registers are balanced to the partitions' registers. At the tree
stage the flow routes globally, reads the partition pins' mean arrival, adds
``partition_clock_latency`` (235 ps, the old view's, to become 180 ps with
the reshaped partition), and puts BUFx2 delay cells ahead of every tap whose
registers come earlier. A first attempt moved late taps up the trunk, which
loaded the trunk's nodes unevenly and spread the partition pins from
27 ps to 61 ps, so late taps are now left as they are.

The divider of cfg_clk hangs straight on a leaf of the trunk, so that
cfg_clk does not carry a tap's tree on top of its own. Its scan bit leaves
through a lockup latch (DLLx1, open while its clock is low), since the
register after it in the chain is clocked later.

Shift mode
----------

scan_clk runs from its pin on the west edge to the core multiplexer, and
from there down a copy of the core trunk, 2.16 um above it, to every
partition's scan_clk pin. The cfg multiplexer takes it from the nearest leaf
of that copy. Placement repair had buffered scan_clk as a signal, since it
is no clock in the functional mode, and those buffers are removed. In shift
mode a partition's transmit multiplexer therefore gets scan_clk at nearly
the time its core_clk pin does, and the partition's own trees decide the
rest.

Result
------

Figures at the clock tree stage are from the flow's own report of the top's
registers, those at global route from the same report after
``make build/ewc_top/10_groute.odb`` at commit e628b0a.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk at the top's registers, ps
     - cfg_clk, ps
     - setup at SS, ps
     - hold at SS, ps
   * - stock tree, outline of commit 19ad8e0 (top_clock_tree.rst)
     - 532.1 - 837.2
     -
     - -30.1 routed
     - -200.1 routed
   * - trunk, tree stage, commit e628b0a
     - 376.5 - 719.3 (mean 632.3)
     - 725.9 - 740.2
     - -17.7 (5 endpoints)
     - +4.3
   * - trunk, global route, commit e628b0a
     - 421.6 - 767.0 (mean 667.9)
     - 792.2 - 801.8
     - -29.0 (212 endpoints)
     - -36.5 (131 endpoints)

Through the hierarchy
---------------------

The hierarchy report ran on the global-routed top of commit e628b0a, with
its estimated parasitics and the old partition's routed netlist and
parasitics in every copy::

  SCOPE=hierarchy CORNER=slow SIGNOFF_MODE=func \
    TOP_NETLIST=build/ewc_top/10_groute.v TOP_SPEF=build/ewc_top/10_groute.spef \
    sta -no_splash -exit scripts/clock_report.tcl

and likewise at FF and in shift mode. The nets between the tap delay cells
and their taps, a few microns each, were not annotated in this file, because
they carried the cells' own names (fixed since, in commit 5a7b55a).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - core_clk, every register
     - 645 ps
     - 395.4 - 819.6
     - 288.3 - 559.3
   * - core_clk skew through the hierarchy
     - 120 ps
     - 345.6
     - 218.0
   * - core_clk in the partitions (old partition)
     -
     - 556.6 - 705.2
     - 380.7 - 481.2
   * - core_clk skew within a partition
     - 60 ps
     - 19.6
     - 15.2
   * - cfg_clk
     - 765 ps
     - 740.6 - 853.6
     - 460.5 - 530.6
   * - tx_clk from the partition pin
     - 380 ps
     - 214.9 - 284.9
     - 127.5 - 168.4
   * - scan_clk skew within a partition, shift mode
     - 60 ps
     - 28.3 - 87.6 (ports 0 to 3 over)
     - 20.1 - 52.2
   * - scan_clk skew through the hierarchy, shift mode
     - 120 ps
     - 345.6
     - 218.0

In shift mode a partition's core and transmit registers now take scan_clk
within 20 to 52 ps of each other at FF and 28 to 88 ps at SS, where the two
trees were 0.8 to 1.0 ns apart before. At SS the four western ports miss
the 60 ps by up to 28 ps, because the copy of the trunk reaches their
scan_clk pins later than the trunk reaches their core_clk pins. Port 4's registers come about 20 ps after the other
ports', because its leaf carries the largest taps.


Open
----

- core_clk misses 645 ps through the hierarchy at SS (819.6 ps) and its
  skew misses 120 ps at both corners. The four clock gate taps in the cell
  buffer regions (beside ports 3 and 4) reach their registers at 707 to
  767 ps at the tree stage, about 90 ps after the target, because the
  builder's tree to 170 to 370 gates and the gates' own trees stack there.
  These taps need a faster start, for example a second level of taps or
  gates placed nearer their registers. They set the spread.
- The partitions' registers reach 705 ps at SS with the old partition's
  240 ps inner latency. With the planned 180 ps they would reach about
  645 ps, so the split leaves no margin until the trunk's leaves are
  balanced (27 ps at global route).
- cfg_clk reaches its registers at up to 854 ps at SS, against 765 ps. The
  divider needs a trunk point one node earlier.
- The scan ports are still timed against the mean arrival of every scan_clk
  register, not against the registers that they reach.
- Flat timing in shift mode at SS (``CORNER=slow SIGNOFF_MODE=shift
  sta -no_splash -exit scripts/flat_timing.tcl`` with the same netlist and
  parasitics) meets setup and misses hold by -93.9 ps on 2,456 endpoints,
  against -1.8 ns before. The worst path runs from a cfg_clk register
  (``u_regs.toggle[5]``, clock at 757 ps) into a core register behind a
  late gate tap (clock at 980 ps), so it closes with the late taps. Flat
  timing in the functional mode and at FF, the cfg divider's scan hop at FF
  and hold repair on this tree were not run in this round.
- Detailed routing, extraction and the sign-off command were not run on the
  trunk, whose wires were checked on global routes only.
