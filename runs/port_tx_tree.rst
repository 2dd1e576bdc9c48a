The partition's tx clock tree
=============================

The lanes miss their window through the partition's view at SS by about
21 ps on the setup side and 18 ps on the hold side, on every lane of every
port. The lane registers take the clock about 170 to 180 ps after the tx_clk
pin, because the lane branch gets BUFx4 delay cells until the lanes lie
within 50 ps of the latest tx register, and the latest tx registers come
about 225 ps after the pin. This record follows the tree to find why it is
that deep, and records a trial of a tree of the flow's own for tx_clk. The
trial did not make the latest registers earlier, so it is not in the flow.

The tree as built
-----------------

On the routed partition of commit 34516ef at SS (``scripts/clock_report.tcl``
and a walk of the tx tree on the final SPEF), the multiplexer's output comes
at 42 ps and every register is five buffer stages below it:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - output at SS
   * - first buffer, 22 um above the multiplexer
     - BUFx16f, seven loads over 24 x 46 um
     - 81.6 ps
   * - second level
     - BUFx16f and BUFx12f, up to nine loads over 55 x 66 um
     - 113 to 125 ps
   * - behind a gate: the gate, a buffer, the leaves
     - ICGx1 or ICGx4, BUFx24 over 82 to 90 um, BUFx12f
     - 148 to 160, 186 to 192, 218 to 225 ps
   * - without a gate: two buffer levels
     - BUFx8 and BUFx8 leaves
     - 169 to 181, 209 to 223 ps

The transmit buffer has sixteen slot gates, not eight, and each gates 32
registers that the placer puts in four groups about 46, 61, 120 and 132 um
from the west edge, while the gates stand together near (88, 36) um. The
gated branch therefore needs a buffer of its own after the gate to reach its
registers, and the tree builder balances every branch against the gated ones,
so the branches without a gate get a padding level of BUFx8 cells (the
builder's ``-balance_levels`` cannot be turned off). The slot registers and
the padded branches set the latest arrivals.

Why a shorter lane branch gains little
--------------------------------------

The view has no derates and carries an early and a late table on each arc.
Without derates (the views' own constraints, routed SPEF at SS), the arcs of
lane 0 read:

.. list-table::
   :header-rows: 1

   * - arc
     - early
     - late
   * - tx_clk to the lane leaf's output
     - 166.3 ps
     - 176.6 ps
   * - tx_clk to ``lane0_data[0]``
     - 253.0 ps
     - 271.8 ps
   * - tx_clk to ``lane0_fwd_clk``
     - 258.9 ps
     - 275.5 ps

The early and late tables differ where a net carries many pins with
capacitance ranges: the lane leaf's net (33.2 against 40.4 fF, 3.9 ps), the
multiplexer's output (5.5 against 6.3 fF, 2.8 ps) and the output cells of
each arc. The two BUFx4 delay cells drive single pins and differ by only 1.6
and 1.2 ps, so taking one out removes about 1 ps of the 5% derate from each
side and almost nothing of the tables, which is the 1 ps that the earlier
trial gained. Summed over both sides the arcs cost 0.05 times the four arc
delays (53 ps) plus twice the clock's table difference (20.6 ps) plus the
output cells' (14.8 ps), 88 ps against the 51 ps that the window leaves.
Taking both delay cells out, if the tree allowed it, would gain about 9 ps a
side (estimate). With the clock's table difference taken in proportion to its delay, the
window is met only if the lane registers take the clock about 60 ps after the
pin (estimate), which is the multiplexer and one buffer.

Trial
-----

``flow/cts.tcl`` built the tx tree itself before the tree builder ran, and
named its nets to the builder's ``-skip_nets``, as it does for the lane
branch. Registers were grouped by halving along the longer side until a
group had at most 24 sinks within 15 um, each group got a BUFx12f leaf at its
centre, and leaves, gates and memory buffers were grouped under BUFx24
branches (at most 10 loads within 50 um) that stood half way from the root to
their loads. A BUFx24 root stood beside the multiplexer. Every trial ran the
clock tree stage alone on the placement of the same build
(``flow/detail_place.tcl`` and ``flow/cts.tcl`` in the layout tool on CPUs 4 to 7, four
threads), and the figures are the stage's own report at SS on placement
estimates, not routed:

.. list-table::
   :header-rows: 1

   * - tree
     - tx registers at SS
     - lane delay cells
     - core_clk at SS
   * - the builder's, as in the flow
     - 176.8 to 208.0 ps
     - 2
     - 216.9 to 234.7 ps
   * - own tree, LVT, all 17 tx gates ICGx4, two leaves behind each gate
     - 136.8 to 233.5 ps
     - 3
     - 217.3 to 233.0 ps
   * - own tree, SLVT tree cells and gates, each gate driving its registers
     - 121.7 to 208.1 ps
     - 2
     - 223.2 to 240.0 ps
   * - own tree, SLVT, two leaves behind each gate, the gates on the root's net
     - 133.7 to 217.5 ps
     - 3
     - stopped (ODB-0372, a memory buffer on the root's fixed net)

A first root at the centre of its 37 loads put its output at 124.7 ps with a
slew of 103 ps, so the root moved beside the multiplexer. The registers
without a gate then came 40 to 80 ps earlier than in the flow (132 to 173 ps
at the leaves in the SLVT trial), but the gated registers did not. The root
drives 16 branches across 39 x 49 um, and its output slew of 44 to 49 ps
costs each branch 50 to 70 ps. A gate that drives two leaf buffers 75 um
apart costs about 115 ps after its branch, and one that drives its 32
registers directly costs about 60 ps but leaves a clock slew of about 117 ps
at those registers at SS, over the sign-off's clock slew limit. In every trial the latest register stayed at 208 ps or later, so the
lane branch still needed two or three delay cells and the arcs did not
shorten.

The shallow tree needs the slot registers of each gate placed together
beside their gate, or one gate a group (a placement region for each slot's
registers, or a gate copy per group, which the equivalence check would have
to prove). Neither was tried.

Not run
-------

The SLVT trial with the gates driving their registers stands in commit
e82964c, whose clock tree stage gave the same figures again, and was taken out
in the next commit, so the flow is that of commit 198ac3a. No trial was
routed, so the
partition's route gate, its clock report, the sign-off run on the partition,
the top's timing through new views, the flat lane report and a rebuild of the
top were not run on any trial. The before figures of the routed partition
(commit 34516ef) are:

.. list-table::
   :header-rows: 1

   * - figure
     - routed partition, commit 34516ef
   * - tx_clk, clock report at SS and FF (skew of means)
     - 159.7 to 226.8 ps (35.0), 93.1 to 137.8 ps (27.3)
   * - core_clk, clock report at SS and FF
     - 190.5 to 248.5 ps (20.2), 111.2 to 147.7 ps (15.8)
   * - lanes through the view at SS, setup and hold
     - -21.9 to -20.2 ps, -18.2 to -15.7 ps
   * - lanes through the view at FF, setup and hold
     - -1.4 to +0.1 ps, +6.8 to +9.9 ps
   * - lane window flat at the die pins, SS and FF
     - -32.7 to +15.6 ps, -19.9 to +6.9 ps
   * - forwarded clock spread flat, SS and FF
     - 53.9 and 31.7 ps

The lanes through the view come from ``scripts/route_gate.tcl`` on the routed
top of the same build with the partition's final views, functional mode, one
session a corner, and the flat figures from ``scripts/lane_skew.tcl`` on the
top's and the partition's final netlists and SPEF.
