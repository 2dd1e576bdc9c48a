The top's grid over the cell buffer
===================================

The top's grid has M1 and M2 rails, M5 straps at 10.8 um that take the rails
up, M6 straps at 10.8 um and M7 straps at 10.8 um, which are the supply pins
and run over the partitions to their M6 pins. Each memory of the cell buffer
has a macro grid of M5 straps at 4.32 um over its M4 supply pins, joined to
the core grid's M6. The sign-off command's ir check feeds each net over the
whole length of its M7 pins, so its drop lies below M7.

In the whole sign-off run of the routed top of commit 7b98613 (the flow of
commit f63d2ca) the ir check gave::

  OPEN  ir           0 of 2 items passed, 16635 s
        fail drop/VDD: 2.3741 % (at most 2), 16.6 mV at g_group[0].u_cell_buffer.g_bank[9].u_sram.u_macro (700.996, 207.024)
        fail drop/VSS: 2.9269 % (at most 2), 20.5 mV at core_trunk_1_0_0_registers_m1_0 (848.718, 187.92)

against the top's 2% share of the specification's 3%. The check gives each
two-port memory the power that its Liberty gives at the workload (7.6 mW in
the power report of the build of commit f63d2ca) and adds the
specification's 2.0 mW for a two-port macro to it, through
``macro_mw.fakeregfile_128x64`` in the limits file, so each memory draws
about 9.8 mW in the check where the specification states 2.0 mW. The grids
below are sized for what the check takes.

Cause
-----

The drop at the memories lies in the M5 to M6 vias and in the M6 straps. A
memory is 8.36 um wide and 33.6 um tall, so it lies under at most one M7
strap of each net, and its current runs along the three M6 straps that cross
it to the two memory M5 straps of each net, through M5 to M6 vias of four
cuts each.

The drop at the clock tap is not the tap's own. Rows stop at the memory
halo of 2.16 um, and the memory grid had the same halo, so the top rail of
the last row under each group (y 187.92 um) lay on the halo's edge. The core
grid's M5 straps end at 187.67 um there, and that rail reached M5 only
where a strap fell into a pin channel between two memories, 14 to 27 um
apart (24 vias from x 563 to 1027 um, against 63 on the rail below). The
tap lay between two of them (839.8 and 867.2 um), and every cell between
drew its current along the rail. The first row above each group meets the
halo's edge in the same way. With the memory grid's halo at 1.89 um, a row
less than the rows' halo, the rail gets its vias, and the tap's VSS drop in
the estimate fell from 18.6 mV to 5.2 mV on the same placement.

The next drops after that lie at the trunk's BUFx24 buffers on the row of
the trunk (y 112.05 um) and at the first buffers under the taps (y 144.7
um), about 12 mV in the estimate. The rails reach M5 through stacked vias
of one to three cuts a layer, because the rails are 0.018 um wide, so a
cell of high current draws through the two nearest stacks.

Estimate
--------

``make ir-estimate`` (``flow/ir_estimate.tcl``) runs the layout tool's
static analysis at the typical corner with each memory at 9.8 mW, each
partition at 36.0 mW and the other cells at their default activity, fed at
points 5.4 um apart along every M7 pin. On the grid of commit f63d2ca it
reads 3.67% on VDD where the check read 2.37%, and 18.6 mV at the tap where
the check read 20.5 mV, so it is taken as a comparison between grids.

The power stage has no clock taps or trunk buffers yet. So each grid was
also built over the routed database of the flow of commit 110cdcd, in a
session of its own that removed that grid and ran pdngen with the new
definitions, and given the same analysis. The worst drop at a memory and at
any other cell, per net:

.. list-table::
   :header-rows: 1

   * - grid
     - memory VDD
     - memory VSS
     - other cells VDD
     - other cells VSS
   * - flow of commit 110cdcd
     - 3.67%
     - 3.60%
     - 1.74%
     - 2.65% (the tap)
   * - memory grid halo 1.89 um
     - 3.67%
     - 3.60%
     - 1.74%
     - 1.68%
   * - and M7 straps halfway between the others over each group
     - 2.65%
     - 2.62%
     - 1.70%
     - 1.68%
   * - and, in place of those, M6 straps halfway between the others across
       the memory rows
     - 2.43%
     - 1.36%
     - 1.74%
     - 1.68%
   * - halo, M7 and M6 straps
     - 1.81%
     - 0.92%
     - 1.70%
     - 1.68%
   * - and M5 straps at 5.4 um
     - 1.81%
     - 0.92%
     - 0.79%
     - 0.75%
   * - halo, M7 and M6 straps, M5 straps 0.216 um wide
     - 1.81%
     - 0.92%
     - 1.41%
     - 1.34%

The extra M7 straps run the full height of the die over the x span of each
group's memories (21 sets a group), and the extra M6 straps the full width
of the die over the memory rows (4 sets). Both are core straps, so the M7
ones are supply pins too.

Trials
------

Three grids were routed with ``make ewc_top-gds`` at 4 threads from the
power grid stage, each from a commit of its own on this branch. The global
route figures are the last round's overflow and the tightest area of the
final congestion report. Setup and hold are core_clk at SS in the flow's
own reports (``build/ewc_top/*.timing.txt``), against the build of commit
110cdcd.

.. list-table::
   :header-rows: 1

   * - grid
     - estimate, VDD / VSS
     - global route
     - router violations
     - setup after detailed routing
     - setup and hold, final
   * - flow of commit 110cdcd
     - 3.67% / 3.60%
     - 4 tracks; 121% at (717.1, 150.5) um, 5.0% of the die over 100%
     - 0
     - -9.5 ps (5 endpoints)
     - -65.2 ps (1,530), hold +3.5 ps
   * - trial 1, commit dac5839: halo, M7 and M6 straps, M5 at 5.4 um
     - 1.81% / 0.92% (power stage)
     - 213 tracks; 123% at (723.9, 190.4) um, 6.0% over 100%; setup
       -474.4 ps at global route against -135.7 ps
     - 65,441 in the first round against 38,621, 14,784 after six;
       stopped
     - not reached
     - not reached
   * - trial 2, commit 7f4583b: halo, M7 and M6 straps
     - 1.81% / 0.92% (power stage and final)
     - 1 track; 124% at (709.1, 197.2) um, 5.9% over 100%
     - 0 after detailed routing, 4 after the repair stage (shorts on M6,
       M2 and M4 near (677, 114) um)
     - -88.7 ps (127)
     - -180.7 ps (2,246), hold +7.8 ps
   * - trial 3, commit da09028: halo and M7 straps
     - 2.65% / 2.62% (placement and final)
     - 3 tracks; 122% at (858.4, 123.1) um, 5.9% over 100%
     - 9 after detailed routing, 22 after the repair stage
     - -194.7 ps (918)
     - -102.5 ps (1,771), hold -19.2 ps (54)

Trial 1 was stopped. Its M5 straps at 5.4 um double the rails' via stacks
over the band, and their M3 and M4 pads take tracks beside the pins of the
cells and the memories. Trials 2 and 3 routed globally much as the flow
does, but each left router violations and lost setup:

* trial 2 after detailed routing: worst from ``g_link[0].u_link_tx.beat_data[399]``
  to ``link_data[399]``, launched through the gate tap of leaf
  ``core_trunk_0_1_1``, whose stage took 131.9 ps; its final worst is the
  crossbar input ``xbar0_data[553]`` into group 0's ingress register;
* trial 3 after detailed routing: worst from the crossbar input
  ``xbar0_data[660]`` through seven hold buffers (six on the flow's worst,
  ``xbar1_data[520]``), into a register behind the register tap of
  ``core_trunk_0_1_1``, whose stage took 114.9 ps (81.1 ps in the flow's
  final report);
* trial 3 final: worst from ``g_group[0].u_read_arb.grant_address[5]`` to
  ``g_group[0].u_queue.head_desc[3]``, 736 ps of logic and wire on one
  leaf.

In trial 2 the register tap of that leaf drove three buffers over 121.8 um
of wire, where the flow's drives one over 3.1 um. Each grid moved the
placement and the clock tree below the taps, and the crossbar inputs, whose
window between setup and hold is already open (runs/top_clock_eco.rst), and
group 0's read paths took the difference. Both routed trials have the extra
M7 straps over the groups, as had the earlier trial that lost setup on the
read mux, and there the straps take about 22% of the M7 tracks against
11%. Whether they
or the change of placement cost the setup was not separated.

Sign-off check
--------------

``signoff run signoff/ewc_top.toml -j 4 --only ir,routing --out
build/check/ir`` on the routed top of trial 3 (commit da09028) gave::

  OPEN  ir           0 of 2 items passed, 2416 s
        fail drop/VDD: 2.7863 % (at most 2), 19.5 mV at eco_clock_76_out (797.742, 225.45)
        fail drop/VSS: 2.6497 % (at most 2), 18.5 mV at eco_clock_0_out (790.452, 225.72)
        note: static, with ideal supplies: VDD over its 189 pin shapes on M7; VSS over its 189 pin shapes on M7

The routing check of the same run had not ended when this record was
written, so the router violations of trial 3 are the flow's own count
after its repair stage (22).

The memories drew 7.87 mW each on average from their Liberty (8.01 mW at
most) in the check's power report, so 9.9 mW with the 2.0 mW added. From
the check's voltage files:

.. list-table::
   :header-rows: 1

   * - place
     - commit 7b98613, whole run
     - trial 3, commit da09028
   * - worst memory, VDD
     - 2.374% (16.6 mV)
     - 1.458% (10.2 mV), group 1 bank 7
   * - worst memory, VSS
     - not read
     - 1.418% (9.9 mV), group 0 bank 11
   * - tap ``core_trunk_1_0_0_registers_m1_0``, VSS
     - 2.927% (20.5 mV)
     - 1.13% (7.9 mV)
   * - worst other cell outside the gap between the groups, VDD / VSS
     - not read
     - 1.856% / 1.672%, at the trunk buffer ``core_trunk_0_1_1`` (668, 114.7 um)
   * - worst cell in the gap between the groups, VDD / VSS
     - not read
     - 2.786% / 2.650%, at (797.7, 225.5) and (790.5, 225.7) um

The memories and the tap now lie well within the 2% share, but two new
peaks appeared. The gap between the two groups (x 787.7 to 800.5 um) holds
the crossbar input buffers, their hold buffers and the clock balance's
delay cells near the core clock pin, and there the rows from 219.5 to
225.5 um reach M5 only through the one core strap at 790.0 um, since the
next strap pair (800.8 um) lies over group 1's halo. Cells at the gap's
east end drew their current 8 um along the rails. The estimate read 9.2 mV
there with its default activity, against 19.5 mV in the check at the
workload. The second peak, at the trunk buffers, is the one that the M5
straps at 5.4 um removed in the estimate.

What is in the flow
-------------------

No trial grid is in the flow, because each broke routing or lost setup,
and the flow keeps the grid of commit f63d2ca (commit e4e3c81). The memory
grid's halo, which alone ends the VSS peak at the tap, was not routed
without the extra straps. A grid that meets the share needs, besides the
halo and the straps over the memories, M5 straps in the gap between the
groups and more stacked vias at the trunk buffers, and the setup loss of
trials 2 and 3 must first be told apart from the grid.

Not run
-------

The halo change alone and the M6 straps without the M7 ones were not
routed. The sign-off ir check ran on trial 3 only, its routing check had
not ended, and no other sign-off check ran on the trials. The estimate's figures for cells other than the
memories rest on their default activity, not on the workload.
