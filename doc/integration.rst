Jesi-EWC integration notes
==========================

Jesi-EWC is one egress tile of a 64 GT/s PCIe switch that places four of
them. The tile is delivered as the hardened top level ``ewc_top``, which
contains the shared cell buffer and eight placed copies of the hardened
partition ``ewc_port`` (``u_port0`` to ``u_port7``, west to east). The
switch sees only the top's pins. The views named here are built by
``make handoff`` (README, Hand-off views). The behaviour at every pin and
register is given in the Jesi-EWC interface, and the sizes and margins are
derived in the Jesi-EWC specification.

The design is not signed off. Both levels are routed to GDS on the closure
outline. The partition passes its whole sign-off run, and the top misses
sign-off on the items listed under Open items. Every timing figure
rests on the typical-only SRAM models and is an estimate.

Outline and pins
----------------

The die is 1,588.032 x 228.96 um (6.94:1). The eight partitions of
181.44 x 103.68 um stand in a row 4.32 um above the south edge, with
channels of 9.50 um between them. A strip of three rows under each
partition holds the top's lane and tx_clk buffers, and the band of
120.96 um above the partitions holds the cell buffer, the queues and the
links. The pin positions must be read from the LEF of the build that is
handed over.

The PLL keep-out of 50 x 40 um sits at the centre of the south edge between
``u_port3`` and ``u_port4``. No cell, wire or via of the tile enters it, on
any layer.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - north
     - ``xbarI_*`` above cell buffer group I (1,046 a stream), ``core_clk``,
       ``core_rst_n``
     - 2,094
   * - east
     - ``acknakP_*`` (12 a port), ``s_axi_*`` (106), ``cfg_phase``,
       ``cfg_rst_n``
     - 204
   * - south
     - ``phyP_laneL_data[63:0]`` and ``phyP_laneL_fwd_clk`` under port P
       (260 a port), ``tx_clkP`` and ``tx_rst_nP`` at the centre of port P
     - 2,096
   * - west
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in[79:0]``,
       ``scan_out[79:0]``
     - 163

In the routed top the north pins are on M7, the south pins on M5 and the
east pins on M4. The top routes on M1 to M7 and the partitions on M1 to M6,
so the switch may route over the tile only on M8 and above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - insertion limit
   * - ``core_clk``
     - switch core PLL, north pin
     - 709 ps
     - 645 ps to every register, skew 120 ps through the hierarchy
   * - ``cfg_clk``
     - ``core_clk`` divided by two in the tile
     - 1,418 ps
     - 765 ps
   * - ``tx_clkP``
     - PHY quad P, south pin under port P
     - 1,000 ps
     - 380 ps from the partition pin
   * - ``phyP_laneL_fwd_clk``
     - ``tx_clkP`` inverted in the partition, an output
     - 1,000 ps
     -
   * - ``scan_clk``
     - tester, west pin
     - 10 ns
     -

The tx clocks are asynchronous to ``core_clk`` and to each other. Every
crossing inside the tile is synchronized and bounded by a maximum delay, so
the switch needs no clock group for the tile. The periods that each clock may
take, and the spread spectrum allowed, are given in the Jesi-EWC
specification, Clocks and modes. ``cfg_clk`` is not a pin. An
AXI4-Lite master on ``core_clk`` must sample and change ``s_axi_*`` only at
the end of a core cycle in which ``cfg_phase`` is high.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``tx_clk0`` to ``tx_clk7``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` for every register

Both pins are static within a mode, and the SDC of each mode holds them by
case analysis. In shift mode ``core_clk`` is not used and the constraints
hold ``tx_clkP`` low. Each clock multiplexer (``ewc_clk_mux``) is a plain
AND-OR cell and is not glitch free, so ``test_mode`` must change only while
``core_clk``, every ``tx_clkP`` and ``scan_clk`` are stopped low. A capture
cycle (``test_mode`` 1, ``scan_en`` 0) is not constrained.

Resets
------

Every reset is active low and asynchronous at its pin, and is synchronized
in the tile in each domain that it clears. The resets have no order with
respect to each other.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``core_rst_n``
     - cell buffers, queues, links, the partitions' core sides, the
       ``cfg_clk`` divider, and holds every port's transmit side in reset
     - 32 ns (32 cycles of every ``tx_clkP``, 46 of ``core_clk``)
   * - ``tx_rst_nP``
     - port P's transmit side and crossing FIFO
     - 32 ns (32 ``tx_clkP`` cycles, 46 of ``core_clk``)
   * - ``cfg_rst_n``
     - settings to their defaults, the AXI4-Lite slave to idle
     - 32 ``core_clk`` cycles

``xbarI_ready`` rises at most 134 core cycles (95 ns) after ``core_rst_n``
rises, once the free lists are refilled. The crossbar then starts again
from 16 credits a port. Note that ``core_clk`` and every ``tx_clkP`` must run
during a core or transmit reset, because the synchronizers and handshakes
are cleared by their clocks.

Port budgets
------------

Every delay counts from the mean clock arrival at the tile's registers, not
from the clock pin, so the switch adds the tile's insertion delay on its
side. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every
output with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``xbarI_valid``, ``xbarI_data``, ``xbarI_sop``, ``xbarI_eop``,
       ``xbarI_bytes``, ``xbarI_port``
     - ``core_clk``
     - 0 to 390
     -
   * - ``xbarI_credit``, ``xbarI_ready``, ``cfg_phase``
     - ``core_clk``
     -
     - 0 to 355
   * - ``acknakP_valid``, ``acknakP_nak``, ``acknakP_seq``
     - ``core_clk``
     - 0 to 285
     -
   * - ``s_axi_*``
     - ``cfg_clk``
     - 0 to 640
     - 0 to 640
   * - ``phyP_laneL_data``
     - ``phyP_laneL_fwd_clk``, falling edge
     -
     - -50 to 50 (the lane window)
   * - ``scan_in``, ``scan_out``, shift mode, and every other data pin in
       shift mode
     - ``scan_clk``
     - 0 to 2,500
     - 0 to 2,500
   * - ``scan_in``, ``scan_out``, functional mode
     - ``core_clk``
     - 0 to 355, at most 2,500 to the first register
     - 0 to 355, at most 2,500 from the last register
   * - ``core_rst_n``, ``cfg_rst_n``, ``tx_rst_nP``
     - asynchronous
     - at most 2,127 to the first synchronizer stage, no hold check
     -

Lanes
-----

Each lane's 64 data bits are launched by rising-edge ``tx_clkP`` registers
beside the lane's pins, and its forwarded clock is ``tx_clkP`` inverted by a
cell whose delay matches the registers' clock-to-output. Data therefore
changes on the falling edge of ``phyP_laneL_fwd_clk`` and must lie within
±50 ps of that edge at the pins, at SS and FF. The PHY should capture each
lane on the rising edge of its own forwarded clock, half a period after the
data changed. Data is stable from 50 ps after one falling edge to 50 ps
before the next, which gives the PHY 450 ps of setup and of hold against the
130 ps that it needs and leaves 320 ps on each side for the package and
board. The four forwarded clocks of a port lie within 80 ps of each other.

Each lane pin and each forwarded-clock pin has a buffer of the top in the
strip under its partition, of one cell type with matched wire, and each
``tx_clkP`` pin a buffer of its own. The window above holds flat through the
partition's netlist at both corners (``make reports``). The pins are timed
for the specified 10 fF load, and the switch must keep each lane's data and
forwarded-clock loads equal.

Scan chains
-----------

The tile has 80 chains on ``scan_in[79:0]`` and ``scan_out[79:0]``, all on
the west edge. Chains 0 to 15 are the top's own, and chain 16 + 8P + c is
chain c of port P. No chain crosses from one clock tree to another. The
first stage of each synchronizer is not on a chain. The lengths below were
read from the stitch report of the layout that the flow of commit af088e4
builds (``build/LEVEL/scan_chains.txt``), and will change with the new
outline.

.. list-table::
   :header-rows: 1

   * - chains
     - clock tree
     - registers
   * - 0 to 13
     - ``core_clk``
     - 1,586 each
   * - 14
     - ``core_clk``
     - 1,584
   * - 15
     - ``cfg_clk``
     - 266
   * - 16 + 8P + 0 to 16 + 8P + 6
     - port P ``core_clk``
     - 2,088 each
   * - 16 + 8P + 7
     - port P ``tx_clk``
     - 1,823

One load of the longest chain takes 2,088 x 10 ns = 20.9 us at
``scan_clk``. ``make scan-shift`` shifts a pattern through every chain of
both routed levels in the simulator.

Power
-----

The tile has one supply, ``VDD`` and ``VSS``, at 0.63 V at SS. The static
IR-drop limit of 3% per rail is shared between the levels, because their
drops add: 1% for the partition from its own pins and 2% for the top from
its pins to the partitions' pins. The tile therefore takes the whole 3%
(18.9 mV at 0.63 V) from its supply pins down, and the switch's grid above
it must be budgeted on top of that.

.. list-table::
   :header-rows: 1

   * - level
     - rails and straps
     - supply pins
     - macro power
   * - ``ewc_port``
     - M1 and M2 rails, M5 vertical and M6 horizontal straps
     - the M6 straps
     - 4 x 1.2 mW
   * - ``ewc_top``
     - M1 and M2 rails in the band, M6 and M7 straps, M7 over the
       partitions onto their M6 straps, a macro grid over the SRAM groups
     - M7, north and south edges
     - 32 x 2.0 mW

The plan puts the top's supply pins on the north edge and on the south edge
between the lane pin groups. In the routed database that the views are
written from, the top's ``VDD`` and ``VSS`` pins are its M7 straps, which
run from the south edge to the north edge at a 10.8 um pitch. The pin shapes
must be read from the top's LEF. The whole sign-off run of the partition
(layout of commit 8e9be65's flow) measured 0.38% of static drop on ``VDD``
at the typical corner, where the command takes it.
The whole sign-off run of the routed top of commit 7b98613 measured
2.374% of static drop on ``VDD``, worst at a cell buffer SRAM, and 2.927%
on ``VSS``, worst near the clock taps east of the centre, both over the
top's 2% share. The check
counts each two-port SRAM at 9.8 mW, its Liberty's power at the workload
plus the specification's 2.0 mW. A denser grid over the SRAMs (M7 at 5.4 um,
the SRAMs' own M6 at 5.4 um and M5 at 2.16 um) took the flow's own static
estimate from 3.67% to 1.26% on ``VDD``, but it did not yet route cleanly and
is not in the flow.

SRAM models
-----------

.. list-table::
   :header-rows: 1

   * - macro
     - where
     - count
     - wrapper
   * - ``fakeregfile_128x64``, two ports
     - cell buffer, two groups of 16 in the top
     - 32
     - ``ewc_sram_2p``
   * - ``fakeram7_128x64``, one port
     - replay buffer, one a lane in each partition
     - 32 (4 a partition)
     - ``ewc_sram_1p``

Both macros come from the ASAP7 platform. Their Liberty is typical only,
and the constraints derate them by 10% early and late, so every timing
figure and every Liberty view of the tile is an estimate. They have no
layout, so the GDS holds them as empty cells and LVS treats them as black
boxes. The simulator uses behavioural models of the project's own
(``models/``), because the platform's are empty or have other ports.

Views
-----

The Liberty views model the tile as one cell built on the partition's own
Liberty. They do not contain the paths inside the partitions, and they do
not give flat timing, so a common clock path of the top and a partition
earns no credit through them. The lane window is therefore narrower through
the views than flat. They are written in the functional mode only, and
exceptions given with ``-through`` or ``-to`` are not carried into the
model. The README lists each view with its make target.

Open items
----------

The items below stand in the pending list of the sign-off configuration or
as open rows of the Jesi-EWC design review. Each may change the views or a
figure on this page. The figures come from the routed build of commit
369a450 unless the row names another.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - core clock through the hierarchy
     - ``core_clk`` reaches the top's registers 318.6 to 717.3 ps after the
       pin at SS, against 645 ps. On the build of commit 03b810d the late
       ones were the gated link registers behind the taps round the SRAM
       groups. The spread through the hierarchy is 329.2 ps at SS against
       120 ps, and ``cfg_clk`` reaches 729.6 ps against 765 ps (review row
       C1). These
       figures rest on the flow's own extraction. The sign-off extraction
       reads the wide clock trunk at least-width resistance and places the
       registers about 90 ps later, so an integrator who extracts the same
       way should expect the later figures.
   * - top setup and hold
     - The sign-off command's slack check misses setup by 35.7 ps at SS on
       671 endpoints, the read arbiters' and queues' paths from the grant
       and the crossbar inputs into their ingress registers, and hold by
       9.7 ps at TT and 27.3 ps at FF on the crossbar inputs (review rows F7
       and C4). The paths from the grant take 616 to 664 ps, and their
       clock leaves lie about 90 to 100 ps apart. The input delay
       counts from the late arrival of the register nearest the mean clock
       arrival, and the ingress register captures on its early arrival,
       about 14% of the insertion apart, which leaves no window between
       setup at SS and hold at FF. If the switch held its crossbar outputs
       for about 60 ps past the mean clock arrival, the tile's hold buffers
       on these paths could come out, which would clear their setup misses
       as well (estimate, not run).
   * - flat timing
     - The hierarchy timed as one netlist on the router's extraction misses
       setup by 27.1 ps at SS in the read arbiters, 20.1 ps in the queues
       and 3.6 ps on the crossbar inputs, hold by 0.6 ps at SS and 37.6 ps
       at FF on the crossbar inputs, and shift-mode hold by 35.0 ps at SS
       and 54.9 ps at FF between the partitions' clocks (review row M5).
   * - lane window at the top
     - Flat at the pins every lane meets ±50 ps and every port's forwarded
       clocks meet 80 ps at SS and FF (build of commit 369a450). Through the
       partition's view the lanes miss by 22.5 ps in setup and 19.2 ps in
       hold at SS, because the view gives no credit for the shared tx clock
       path (review rows R5 and C2). A switch that times the tile through
       these views will see the same miss.
   * - top IR drop
     - The whole sign-off run of the routed top of commit 7b98613 gave a
       static drop of 2.374% on VDD, worst at a cell buffer SRAM, and
       2.927% on VSS, worst near the clock taps east of the centre, against
       the top's 2% share. The check counts each two-port SRAM at about
       9.8 mW (its Liberty's power at the workload and the specification's
       2.0 mW added), where the specification states 2.0 mW. Trial grids
       cured the SRAMs and the tap but moved the peak into the gap between
       the SRAM groups, and are not in the flow (review rows R12 and C3).
   * - whole sign-off run of the top
     - The last whole run that ended, on the build of commit 7b98613 (the
       flow of commit f63d2ca), took 5 hours and passed the top's
       constraint, crossing, electrical, power, routing, DRC, LVS and levels
       checks, with its slack, clock and IR checks open. On the build of
       commit 369a450 the whole run passed its function, mutant, crossing,
       electrical, power, grid, placement, DRC and LVS checks and gave the
       slack above, but its IR, routing, clock, constraint and levels checks
       had not reported when this release was made. The top has no recorded
       figures.
   * - short TLPs
     - One port alone with 20-byte TLPs reaches 14.1 GB/s over a steady
       window, one TLP every two core cycles, against the bound of one TLP
       a core cycle (review row R4).
   * - stalled ports in a group
     - Beside six stalled ports of a group a seventh port takes TLPs of up
       to four cells at full rate. A longer TLP of that port waits until
       one of the six gives up its place, without bound while their links
       are down (review row S4).
   * - cell gap cases not derived
     - Two cases of the cell gap rest on the testbench's assertion that no
       NOP falls inside a TLP rather than on a derivation: a port neither
       settled nor starting passed by a second starting port's due grant
       with six places held, and short TLPs started one after another
       beside five ports at full rate (review row F14).
