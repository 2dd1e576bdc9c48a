The top's grid over the cell buffer
===================================

The sign-off command's ir check on the routed top of commit f63d2ca finished
its VDD analysis at 2.37% (16.6 mV at 0.7 V) against the top's 2% share,
worst at the cell buffer SRAMs of both groups (``g_group[0]`` bank 9 at
701.0, 207.0 um). The run was stopped before the VSS analysis and before it
wrote a verdict, so this figure comes from the analysis log in its output
folder, not from a report of the command.

Cause
-----

The check feeds each net at its supply pins, which are the full-length M7
straps, so the drop lies below M7. Its current file shows the largest
currents, 4.1 to 4.6 mA, in the M6 to M7 vias above the SRAMs, then in the
M6 straps and the M5 to M6 vias. Each SRAM is 8.36 um wide and 33.6 um tall
and drew its whole current through about three M6 straps at the core grid's
10.8 um pitch, two M5 straps at 4.32 um, and M7 straps every 10.8 um.

The check's power report gives each two-port SRAM 7.6 mW from its Liberty
at the workload, and the check adds the specification's 2.0 mW to that (the
configuration's ``macro_mw`` is added to each instance), so each SRAM draws
9.8 mW in the check, where the specification states 2.0 mW for a two-port
macro. The trial grid below is sized for the 9.8 mW that the check takes.

Trial
-----

* M7 straps at 5.4 um instead of 10.8 um over the whole top; M7 carried
  3.7% of its tracks in signal wires in the flow's global route.
* M6 straps of the memories' own grid at 5.4 um over each SRAM, joined to
  M7.
* The memories' M5 straps at 2.16 um instead of 4.32 um.

Estimate
--------

``make ir-estimate`` (``flow/ir_estimate.tcl``) runs the router's static IR
analysis at the typical corner on the top's database, with each SRAM at
9.8 mW, each partition at 36.0 mW (its own sign-off power, from the same
power report) and the other cells at their default activity, fed at points
5.4 um apart along every M7 supply pin. On the power grid stage, where only
the SRAMs and partitions are placed:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - flow of commit f63d2ca
     - 3.67%
     - 3.60%
   * - M7 at 5.4 um and memory M6 at 5.4 um
     - 2.17%
     - 1.12%
   * - and memory M5 at 2.16 um
     - 1.26%
     - 0.72%

On the grid of commit f63d2ca the estimate read 3.67% where the check read
2.37%, so the estimate is taken as a comparison between grids and not as
the check's figure. On the placed top of the denser grid (the estimate run on
that trial's placement stage) it read 1.26% on VDD and 0.72% on VSS, worst at the
SRAMs of group 0, with 612 mW in all. In the placed database 4,439 cells
(the first is the cfg divider's lockup latch) are not yet joined to the
supply nets, and the estimate leaves their current out; the SRAMs and the
partitions, which draw most of it, are counted.

Routing
-------

With trial 6 of runs/top_clock_balance.rst the denser grid routed with no
router violation. Alone, with the flow's clock tree (``make ewc_top-gds`` at
8 threads from the power grid stage), the detailed route stage still had
107 violations after 21 rounds of routing and repair, and global routing
asked for up to 152% of the tracks near (747.8, 183.5) um, just below group
0's SRAMs, whose pins the memory M5 straps at 2.16 um and the added M6
straps crowd. The run was stopped and the grid is not in the flow, which
keeps the grid of commit f63d2ca.

Not run
-------

The first row of the table (M7 and memory M6 at 5.4 um, memory M5 at
4.32 um, 2.17% on VDD in the estimate) was then routed the same way. It
finished with one router violation (a rectangle on the trunk's wide M7 wire
from ``core_trunk_root``), 5,996 hold buffers at the tree stage, and setup
at -88.8 ps on 203 endpoints in the flow's report (worst from the read
arbiter's ``read_select`` into a link's ``beat_data``), against -5.3 ps on 3
in the flow, so it is not in the flow either. Why the read mux paths lost
83 ps with this grid was not found in this round.

The sign-off command's ir check has not run on either grid of this record.
