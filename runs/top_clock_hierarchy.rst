The top's clock through the hierarchy
=====================================

The changes recorded here were made and routed on a branch (commits a373c70
to 8a6e411, kept in the history by a merge that leaves out their flow and
tool changes) and are not in the flow:
the routed run left 211 router violations and stopped at the final stage's
wiring check, so the flow keeps the trunk of top_clock_trunk.rst until this
layout routes clean. Their figures are those of that branch's runs.

The routed top of commit 6c55f6a (the grid taken back, top_route_closure.rst)
reached its core_clk registers 394.1 to 854.2 ps after the pin at
SS through the hierarchy, with 375.1 ps between mean arrivals, against the
specification's 645 ps and 120 ps. cfg_clk reached 696.1 to 808.5 ps against
765 ps. This record gives the causes, the changes to the trunk and its taps,
the trials at the clock tree stage and the routed result. Every figure is a
late arrival at SS with 5% OCV unless it says otherwise, and rests on the
SRAMs' typical-only Liberty, so all are estimates.

Causes
------

The trunk's wires were never wide. Its rule asked for twice the least width
on M6 and M7 (0.064 um), which their width tables (0.032, 0.16, 0.288, 0.416
and 0.544 um) do not hold, so the router drew every trunk wire at the least
width and said so::

  [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are
  written as taper, without the rule's spacing, since the cuts under them have
  to be as wide as the metal, or the layer's table of widths lacks theirs.

A 206 um trunk segment came out at 2,792 ohm and 43.8 fF in the extracted
parasitics (13.5 ohm/um), about 61 ps of wire alone, and a stage of the trunk
took 87 to 100 ps. A small routed test (three buffers, one 129 um net on M6)
kept a 0.16 um rule without taper and gave 559 ohm where the least width gave
1,781 ohm.

The leaves also carried the top's taps, up to seven on the leaf of port 4
with wires to taps 50 to 100 um away. Its slew reached 64 ps, and the pins of
ports 3 to 5 came 27 to 61 ps after that of port 0 (428.5 ps). Behind a leaf
a gated register waited a further 263 ps (tap 69, builder tree 30 and 39,
clock gate 48, gate tree 43 and 34), so the taps' target of the mean pin
arrival plus the partition's 219 ps (686.5 ps at global route) already lay
above 645 ps, and the gated taps went past it. The clock gates stood where
the placer had left them, in groups that share an enable, up to 206 um from
their registers.

Changes
-------

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - trunk rule on M6 and M7
     - width x2, spacing x2 (drawn at the least width)
     - width 0.16 um, spacing x2
   * - trunk height above the partitions
     - 4.32 um
     - 64.8 um, where global routing keeps more of it on M6
   * - root multiplexer cell
     - AO22x2 RVT
     - AO22x2 SLVT (40.6 to 25.5 ps)
   * - loads of a leaf
     - partition pin and up to seven taps
     - partition pin only (and the cfg divider on the east leaf)
   * - tap source
     - nearest leaf in x
     - a trunk buffer within 320 um, gates from the first buffer below the
       root buffer and registers from the second, fed through a buffer
       beside the source where it lies over 60 um away
   * - tap grid
     - 400 x 400 um
     - 120 x 120 um
   * - clock gates
     - where placed
     - at the middle of their registers
   * - balance
     - delay cells ahead of each tap
     - delay cells ahead of each tap, then ahead of each clock gate
   * - trunk figures used for the balance
     - global routes
     - the trunk as priced on its own rule and layers, the trees below the
       taps on global routes

The balance reads the trunk on its own estimate because global routing put
pieces of the wide wires on M2 and M4 where M6 was full (up to 130 um of M4
in one segment at 4.32 um) and then read the partition pins at 545 to
711 ps. The baseline's router had moved such pieces back to M6: its segment
from ``core_trunk_0_repeater1``, with 81 um of M4 in its guides, was routed
with 207.9 um on M6 and 2.8 um on M7.

Trials at the clock tree stage
------------------------------

Each trial ran ``flow/cts.tcl`` on the placed top of commit 6c55f6a (the
stage's own command line, 4 threads on CPUs 6 to 9), about two minutes each.
Figures are the stage's own estimates after placement: partition pins as the
trunk is priced, and the top's registers from its report.

.. list-table::
   :header-rows: 1

   * - trial
     - partition pins, ps
     - top's registers, ps
     - delay cells
     - setup, ps
   * - 0.16 um rule, taps beside their source (the deepest buffer within
       320 um), gates at their registers
     - 305.0 - 307.8
     - 280.3 - 611.0
     - 1,436
     - -139.8 (671 ends), clock gates' enables
   * - taps at their registers, fed from beside the source
     - 306.8 - 310.3
     - 287.5 - 562.3
     - 815
     - -108.0 (545 ends)
   * - gates from the first buffer, registers from the second
     - 315.8 - 320.0
     - 296.2 - 568.5
     - 1,999
     - -58.6 (281 ends)
   * - trunk at 64.8 um, feeds on the trunk's rule (commit 9b289a1)
     - 326.9 - 334.7
     - 311.9 - 544.3
     - 2,918
     - -76.3 (399 ends)

In the first trial a free tap 200 um from its source drove its builder tree
through a single 178 ps stage, so its registers came at 648 ps while the clock
gates that their logic enables took the clock at 282 ps. The feed buffers
and the earlier sources for gates cured most of that.

Hold sessions
-------------

The run of commit 9b289a1 with the top's hold sessions (``fast:func
slow:shift fast:shift`` after the tree and after global routing) was stopped
in global routing. The sessions inserted 27,668, 2,309 and 8,375 hold
buffers after the tree and 12,965, 220 and 23,927 after global routing,
75,464 in all, and global routing then left the die too crowded and routed
every net anew, with setup at -182.8 ps on 4,501 endpoints at its estimate.
Most of the FF buffers sat on the crossbar inputs: the ingress registers,
behind feeds of 130 to 220 um of ordinary clock wire, kept their SS delay at
FF while the delay cells elsewhere sped up, so at FF they came long after
the mean arrival that the input budget counts from. In the first run with
the sessions (commit a373c70, trunk at 4.32 um, stopped likewise) an ingress
register took the clock at 447.4 ps at FF after the tree, against a mean of
315.2 ps. The top's hold sessions stay off
(``ewc_top_HOLD_SESSIONS = none``).

Routed result
-------------

The routed run was ``make ewc_top-gds`` at commit 8a6e411 (the trunk of
commit 9b289a1, no hold sessions) from the placed top of commit 6c55f6a,
with ``LAYOUT_CPUS=6-9 LAYOUT_THREADS=4``, and took 50 minutes. Global routing
left 3 tracks of overflow. Detailed routing left 165 violations after its
own rounds, and the routed repair's rounds kept them between 158 and 190;
the stage ended with 211 in its report (62 Rect Only, 50 Lef58EolKeepOut,
23 Short, 21 Corner Spacing, 19 Lef58SpacingEndOfLine, 15 RightWayOnGridOnly,
11 Cut Spacing, 7 Metal Spacing, 3 Width Table), against none on the grid of
commit 6c55f6a. The final stage then stopped at its wiring check::

  Loop net515 M2 (910.701, 111.735)
  Error: finish.tcl, 89 the wiring has 1 faults

so the run has no final views, GDS or route gate. Only 811 um of the trunk
rule's wire was written as taper, and DRT-9973 no longer appears.

The figures below come from the detailed-routed database
(``11_droute.odb``), extracted in a layout tool session of its own
(``extract_parasitics -for_timing``, then ``write_verilog`` and
``write_spef``), with ``scripts/clock_report.tcl`` (``SCOPE=hierarchy``) and
``scripts/flat_timing.tcl`` run in the layout tool instead of sta, with
``TOP_NETLIST`` and ``TOP_SPEF`` set to that netlist and file. The
baseline's clock report is the make target's own recipe in sta on the final
views of commit 6c55f6a.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - commit 6c55f6a, SS
     - this run, SS
     - commit 6c55f6a, FF
     - this run, FF
   * - core_clk, every register, ps
     - 645
     - 394.1 - 854.2
     - 306.7 - 649.8
     - 297.3 - 601.5
     - 212.8 - 398.4
   * - core_clk skew through the hierarchy, ps
     - 120
     - 375.1
     - 278.4
     - 245.4
     - 144.9
   * - core_clk in the partitions, ps
     -
     - 551.2 - 732.9
     - 480.7 - 594.7
     - 388.6 - 520.5
     - 319.8 - 397.6
   * - skew within a partition, ps
     - 60
     - 18.8
     - 18.7
     - 17.9
     - 17.9
   * - cfg_clk, ps
     - 765
     - 696.1 - 808.5
     - 605.7 - 707.6
     - 450.9 - 523.7
     - 365.6 - 427.5
   * - partition pins, late, ps
     -
     - 428.5 - 489.6
     - 335.0 - 352.5
     -
     -

Mean arrivals by group of the top's registers at SS, in ps (min, mean and
max of the registers' mean arrivals, and the latest late arrival):

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - commit 6c55f6a
     - this run
     - this run, FF
   * - ``g_link[].u_link_tx``
     - 12,504
     - 581.7 / 700.5 / 795.7, 853.4
     - 438.8 / 487.9 / 606.8, 649.8
     - 273.5 / 299.5 / 372.5
   * - ``g_group[].u_queue``
     - 4,544
     - 629.7 / 692.7 / 751.3, 806.4
     - 440.6 / 474.7 / 515.6, 553.2
     - 263.5 / 285.0 / 338.4
   * - ``g_group[].u_free_list``
     - 2,108
     - 607.3 / 656.0 / 755.6, 810.7
     - 478.0 / 497.1 / 568.1, 609.1
     - 288.0 / 297.8 / 351.7
   * - ``g_group[].u_ingress``
     - 2,122
     - 608.9 / 639.3 / 675.4, 721.3
     - 491.1 / 534.2 / 568.3, 609.6
     - 318.6 / 336.1 / 352.9
   * - ``g_band[].u_ctrl_pipe``
     - 1,572
     - 587.3 / 635.1 / 674.1, 719.7
     - 454.5 / 532.4 / 570.5, 612.2
     - 288.0 / 333.7 / 356.6
   * - ``u_regs.g_settings[]``
     - 520
     - 630.6 / 632.5 / 635.9, 678.8
     - 510.4 / 512.0 / 513.3, 549.2
     - 333.8 / 335.7 / 337.2
   * - ``u_cfg_clk_div`` (divider and phase)
     - 2
     - 420.6 / 526.4 / 632.1, 674.4
     - 328.5 / 420.3 / 512.1, 547.9
     - 227.6 / 281.6 / 335.7
   * - partitions (all eight)
     - 116,984
     - 594.7 - 683.9 (means)
     - 520.5 - 553.5 (means)
     - 343.8 - 371.5 (means)

The trunk now reaches the partition pins about 100 ps sooner and within
18 ps of each other. Every partition register and every top group but the
link registers' tail now lies under 645 ps. The skew through the hierarchy
is set at both ends by single items: the cfg divider (328.5 ps mean at SS),
which hangs on a leaf so that cfg_clk meets 765 ps, and the latest gated link
registers (606.8 ps mean), whose gates sit in the taps fed from
``core_trunk``. Without the divider the top spans 438.8 to 606.8 ps, 168 ps.

Timing of the routed top (the flow's own report after detailed routing,
func at SS) and flat through the eight partition copies:

.. list-table::
   :header-rows: 1

   * - check
     - commit 6c55f6a
     - this run
   * - flow report, setup / hold at SS, ps
     - -8.5 (75 ends) / +3.6 (final stage)
     - -85.7 (401 ends) / -19.6 (7 ends)
   * - flat, func at SS, setup / hold
     - -25.8 / -200.0 (pending list, commit 19ad8e0)
     - -110.4 (1,377 ends) / -19.6 (7 ends)
   * - flat, func at FF, hold
     - -140.0 (pending list, commit 19ad8e0)
     - -63.3 (1,523 ends), cfg_clk -8.8 (7 ends)
   * - flat, shift at SS, hold
     - -1,800 (pending list, commit 19ad8e0)
     - -19.6 (7 ends)
   * - flat, shift at FF, hold
     - -979.4 (pending list, commit 19ad8e0)
     - -63.3 (2,010 ends)


What the partition needs
------------------------

The partitions' registers now come 580.0 to 594.7 ps after the die's pin at
SS, 50 to 65 ps inside the limit, although the latest partition register now
comes 245 ps after its pin (229.5 ps before), which was not looked into. The top therefore needs no shorter inner latency from the
partition. A shorter one would take the partitions' registers further from
the top's later groups and widen the skew, unless ``partition_clock_latency``
follows it, which moves the top's target with it.


Not run or not met
------------------

- The routed run has 211 router violations and stopped at the final
  stage's wiring check (a loop on ``net515``, M2), so no final views, GDS,
  route gate, ``make clock-report`` or ``make flat-timing`` in sta exist for
  it. The figures above come from the layout tool on the detailed-routed
  database. The violations lie mostly on M2 and M4; where they sit against
  the 2,918 delay cells and the wide trunk was not read.
- core_clk skew through the hierarchy misses 120 ps at SS (278.4 ps) and at
  FF (144.9 ps), and the latest link register misses 645 ps by 4.8 ps. The
  cfg divider's early clock, which cfg_clk needs, sets the low end, and
  gated link registers behind the taps fed from ``core_trunk`` set the high
  end. Three attempts at the taps (sources, feeds, per-gate balance) were
  made in this round, and the divider's conflict between the two limits
  stands.
- Setup at SS is worse than before (-85.7 ps on 401 ends in the flow's
  report, -110.4 ps flat), and the worst flat paths were not diagnosed.
- Hold at FF misses by 63.3 ps on 1,523 endpoints in func and 2,010 in
  shift. The top's hold sessions took 75,000 buffers and were turned off
  again; the FF imbalance between wire-heavy and delay-cell-heavy branches
  is the cause to remove first.
- scan_clk to each multiplexer was not balanced in this round beyond the
  trunk's copy, now on the same wide rule; its hold in shift mode is given
  above. The scan ports were not timed against the registers they reach.
- The sign-off command was not run on this layout.

