Project checks
==============

Jesi-EWC is built as a top level, ``ewc_top``, that holds eight copies of one
hardened partition, ``ewc_port``. The sign-off command judges each level on
its own. The scripts below cover what the flow must hold after detailed
routing and what only the whole hierarchy shows. Each one fails when a file,
a report section or a figure that it needs is missing, and each has a make
target that shows it failing on a bad input from ``tests/cases/``. The
targets are in ``scripts/checks.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - tool
     - input
   * - ``route-gate-ewc_port``, ``route-gate-ewc_top``
     - ``scripts/route_gate.tcl``
     - openroad
     - the level's ``final.def``, ``final.spef`` and ``11_repair_drc.rpt``
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - sta
     - both levels' ``final.v`` and ``final.spef``
   * - ``clock-report``
     - ``scripts/clock_report.tcl``
     - openroad, sta
     - as above
   * - ``layout-check``
     - ``scripts/check_layout.tcl``
     - openroad
     - the level's ``8_placed.def``, the partition's ``final.def``
   * - ``reports``
     - ``scripts/lane_skew.tcl``
     - sta
     - as flat timing
   * - ``shift-inputs``
     - ``scripts/shift_inputs.tcl``
     - openroad
     - the top's ``final.def``, the partition's slow Liberty

The route gate, flat timing and the clock report read ``signoff/pending``,
where a known miss is listed with a key and its reason. The route gate and
flat timing accept negative slack only within a class of
``scripts/known_misses.txt``. Each line of that table gives the pending key
that the class rests on, the check, level, mode and corner, setup or hold,
patterns of the capturing clock (as the report names it), the startpoint
and the endpoint, and the worst slack and number of endpoints that the
class may reach. A route gate class rests on ``LEVEL:slack`` or
``LEVEL:*``, or on ``route_slack_LEVEL`` for misses that only the gate's
reading finds and the sign-off's own slack check does not. A flat
timing class rests only on ``flat_timing``, never on a level's key. Each
failing path goes to the first class that it matches. A session fails on
a failing endpoint that no class takes, on a class beyond its worst slack
or endpoint count, on a class that takes no failing endpoint, on a class
whose key is missing from ``signoff/pending``, and on a line of the table
that does not parse. The clock report accepts a miss under
``clock_insertion``, ``clock_skew``, ``slvt_share`` or
``partition_utilization``, and shows it as pending. Reports are written to
``build/LEVEL/reports/``.

The final stage writes ``final.spef`` beside ``final.def``. The kit has one
set of extraction rules, so the same file serves the slow and fast corners.

Route gate
----------

The gate runs on a level's final DEF, in one openroad session for each mode
(``func``, ``shift``) and corner (SS, FF). The first session also checks the
layout, which is the same in every mode and corner. It reads the SPEF before
the constraints, because the partition's port bounds take the mean clock
arrival when the constraints are read. The top is gated in the functional
mode only: it meets each partition through the partition's timing view,
which is written in the functional mode and has no arc from ``scan_clk``, so
in shift mode every partition output would stand without a path. The shift
mode of the top is left to each partition's gate and to the scan shift
simulation.

.. list-table::
   :header-rows: 1

   * - check
     - fails on
   * - macros
     - a macro or partition unplaced, turned by 90 degrees, off the
       manufacturing grid, outside the core, inside a placement blockage or
       overlapping another, and any fault that ``check_placement`` finds
   * - supplies
     - a supply pin of any instance without a net, or on a net of the other
       kind
   * - routing
     - a net of two or more pins without any wire
   * - router DRC
     - a marker in ``11_repair_drc.rpt``, the router's report of the last stage that routes, or a line of it that does not parse
   * - constraints
     - any message while the SDC is read, in particular an object that is
       not found
   * - endpoints
     - an endpoint that the timer lists as unconstrained and that no timed
       path reaches
   * - slack
     - negative setup or hold slack outside the classes of
       ``scripts/known_misses.txt`` or beyond their figures

The timer passes no rising edge through a clock gate whose test enable is
held at 1, so in shift mode it would leave every register behind a gate
untimed (27,557 endpoints of the partition). The gate and the flat sessions
therefore hold the clock gates' test enables at 0 after reading the SDC,
which gives the clock the arcs that it has in functional mode.

The timer's list of unconstrained endpoints also names the forwarded clock
ports and the first stage of each reset synchronizer. The first are clock
sources. The second are bounded by ``set_max_delay`` from the reset pins, a
path with no launching clock, so the gate looks for a timed path before it
counts one. A wire that is present but open is not found here, and the
supply check is logical only. The grid's continuity is judged by sign-off.
The DRC report is written by the router before the timing repair that
follows it, and the repair's own routing is not in it.

Run it with ``make route-gate-ewc_port``. ``CHECKS`` (``layout``,
``constraints``, ``timing``), ``CORNER``, ``SIGNOFF_MODE``, ``DEF``,
``SPEF``, ``SDC`` and ``DRC_REPORT`` select one session by hand.
``make route-gate-fails`` gives it a router short and an SDC that has
clocks alone and a constraint on a lane that does not exist. It then times
the partition with 300 ps more setup uncertainty on core_clk against
classes that are too tight, rest on a missing row or find no miss
(``tests/cases/known_misses_port_tight.txt``), and reads a table with a
line cut short. ``KNOWN_MISSES`` and ``PENDING`` name other files, and
``REPORT_DIR`` another folder for the report.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the top's routed netlist and the
partition's, links ``ewc_top``, and annotates the top with its own SPEF and
each copy with the partition's (``read_spef -path u_portP``). The top's SDC
is then read with the clock tree built, and after it
``constraints/ewc_top_flat.sdc``, which gives the partitions' held words
the bound that the partition gives them, since flat the top's bound of one
core period on every path into a tx clock would apply. One corner and one mode are timed in
each session. The report gives the worst and total setup and hold slack of
every clock, with paths between two clocks counted apart, and each class of
known misses with its figures. Negative slack fails outside those classes
or beyond their figures.

The top's SDC bounds the reset nets at the partitions' reset pins. Flat, those
pins are no endpoints, so the timer warns and the reset paths are timed
through to the partitions' first synchronizer stage instead. A session of the
whole hierarchy takes 8 to 12 minutes and about 9 GB on two threads.

Run it with ``make flat-timing``. ``TOP=ewc_port`` times the partition
alone, and ``TOP_NETLIST`` with ``TOP_SPEF=none`` times a placed top without
wires, which is marked so in the report and its file name.
``make flat-timing-fails`` shows that the partition's own pending row does
not excuse flat timing, that classes too tight or without a miss fail, and
that a flat class under a level's key is refused.

Shift-mode inputs
-----------------

``scripts/shift_inputs.tcl`` reads the routed top in shift mode and lists
the endpoints of the setup paths from the crossbar inputs. It fails unless
there is at least one and each is the D pin of a scan register (``SDFH*``),
which is what the top's shift-mode hold exception on those inputs rests on
(Jesi-EWC specification, Other timing exceptions). ``make shift-inputs``
runs it, and ``make shift-inputs-fails`` shows it failing on a list of
inputs that holds a reset port, which reaches synchronizer first stages and
partition pins.

Clock trees
-----------

``scripts/clock_report.tcl`` gives the earliest and latest arrival of the
active clock edge at the registers of each clock, and the skew between their
mean arrivals, so that the derates on the shared part of a tree cancel.
Macros, clock gates and partitions in their timing view are no sinks.

.. list-table::
   :header-rows: 1

   * - scope
     - clock
     - insertion from
     - limit
     - skew limit
   * - partition
     - tx_clk
     - the partition's pin
     - 380 ps
     - 60 ps
   * - partition
     - core_clk
     - the partition's pin
     - none
     - 60 ps
   * - top, its own registers
     - core_clk, cfg_clk
     - the top's pin
     - 645 ps, 765 ps
     - 120 ps
   * - hierarchy
     - core_clk, cfg_clk
     - the top's pin, every register of both levels
     - 645 ps, 765 ps
     - 120 ps
   * - hierarchy, each copy
     - core_clk
     - the top's pin
     - none
     - 60 ps
   * - hierarchy, each copy
     - tx_clkP
     - the pin that drives the copy's ``tx_clk``
     - 380 ps
     - 60 ps

The partition and the top are reported in openroad from the level's DEF and
SPEF, with the SLVT share of each level and the utilization of the
partition. The hierarchy (``SCOPE=hierarchy``) is reported in sta on the
same netlists and SPEF files as flat timing. ``LIMITS`` names a file that
tightens a limit for a trial. A looser one is refused. ``make clock-report``
runs every scope at both corners in functional mode. ``make
clock-report-fails`` holds the partition's tx_clk to 200 ps, and ``make
clock-hierarchy-fails`` the hierarchy's skew to 20 ps.

Outline and channels
--------------------

``scripts/check_layout.tcl`` reads the placed level's DEF and holds it to the
floorplan and scan targets. Its outline rules are these.

.. list-table::
   :header-rows: 1

   * - rule
     - level
     - fails on
   * - aspect
     - top
     - a die outside 6.5:1 to 7.5:1
   * - channels
     - top
     - a gap between neighbouring partitions wider than 10 um, an overlap,
       or a keep-out that does not lie between exactly one pair
   * - keep-out gaps
     - top
     - a gap between port 3 or port 4 and the keep-out narrower than the
       partition's 2.16 um halo
   * - utilization, placed
     - partition
     - more than 1 point above 64%
   * - utilization, routed
     - partition
     - more than 2 points from 64%, either way (``STAGE=routed`` on
       ``final.def``)

The gaps beside the keep-out are the keep-out's own and are not channels,
so the 10 um limit does not apply to them. ``make layout-check`` runs the
check on both placed levels and on the routed partition
(``ewc_port-routed-check``). ``make layout-channels-fails`` runs it on the
placed top with channels limited to 8 um. ``make layout-outline-fails`` runs
it three times on a bad outline from ``tests/cases/``, which the check
sources after reading the DEF (``OUTLINE_CASE``): the trial outline of RTL
freeze (9.26:1), port 4 moved to 1 um from the keep-out, and the routed
partition widened by a tenth (57.2%).

Lane skew
---------

``scripts/lane_skew.tcl`` is the per-lane report of the acceptance. It
reads the hierarchy as flat timing does (the top's netlist and each copy's
partition netlist with their SPEF files) and times every lane of every port
at the top's pins, through the top's lane buffers. For each lane it gives the
earliest and latest data bit against the forwarded clock's falling edge,
with the timer's common-path credit, and fails a bit outside ±50 ps. For each
port it gives the spread of the four forwarded clocks' falling edges at the
pins and fails one over 80 ps. The flat netlist gives no common point of
the four clock paths inside the partition, so the spread takes no credit for
the shared tree and is an upper bound. ``make reports`` runs it at SS and
FF, and ``make reports-fail`` shows it refusing a window of 10 ps.
``TOP_NETLIST`` with ``TOP_SPEF=none`` reports a placed top, marked
``_unrouted`` in the file name.

Static IR at placement
----------------------

``scripts/static_ir.tcl`` runs the static drop of VDD and VSS on a placed
DEF of the top, fed at its supply pins, with the SRAMs at 2.0 mW each, the
partitions at their own sign-off's power (``PARTITION_MW``, 36.2 mW) and the
top's cells at the timer's default activity. Layer resistances are taken
from the platform's extraction figures per micron of minimum width, since
the technology LEF has none. ``SOURCES=edges`` with ``EDGE_UM`` cuts each
supply pin to its ends at the north and south edges. It fails when either
net cannot be analysed. It is an estimate for choosing the grid, not a
check, and the sign-off's ir check judges the routed top.

    LEVEL=ewc_top BUILD_DIR=build/ewc_top CORNER=typical SDC=constraints/ewc_top.sdc \
      BLOCK_LEF=build/ewc_port/final/ewc_port.lef BLOCK_LIB=build/ewc_port/final/ewc_port_slow.lib \
      DEF=build/ewc_top/8_placed.def openroad -exit scripts/static_ir.tcl
