# Jesi-EWC

Jesi-EWC is the x16-to-x4 egress width converter tile of a 64 GT/s PCIe switch,
built in ASAP7 with a 1.41 GHz core clock. It takes TLPs from two x16 crossbar
streams into two groups of 128 cells of 128 bytes, and cuts them through into
PCIe 6 flits (236 TLP bytes, DLP, CRC-64 and three-way interleaved FEC) on
eight x4 ports with forwarded-clock lanes. The top level, `ewc_top`, holds the
cell buffer in 32 two-port SRAMs and eight copies of the hardened partition
`ewc_port`, each with a 16-flit replay buffer in four single-port SRAMs.

![ewc_top routed](runs/ewc_top_routed.png)

**The design is not signed off.** The partition `ewc_port` passes its
whole sign-off run (SIGNOFF PASS) on the layout of commit 59cf202, run again
on the RTL and testbench of this release (runs/grant_path_layout.rst). The
top `ewc_top` was laid out at commit 369a450. Its read arbiters keep the
mended admission of Group admission (starting ports counted in rule 4,
every port keeping its place after a full last cell, an overdue start
passing once in eight cycles, and a seventh place lent to a short whole TLP
beside a parked port while no port is starting; runs/read_arbiter.rst), with
the admission's terms held in registers loaded for the next cycle, and the
clock balance after routing delays only the port registers. Both levels
are routed to GDS with no router violation. The top fails sign-off: its
core clock reaches its own registers later than the specification's 645 ps
and spreads far over the 120 ps allowed through the hierarchy, which closes
the crossbar inputs' window (runs/top_input_window.rst) and leaves the
paths from the read arbiters' grant 27.2 ps short of setup at SS across
leaves about 100 ps apart, and the lanes miss their window by about 20 ps a
side through the partition's timing view, although they meet it flat at
both corners. Every open item stands in signoff/pending with its figure and
cause, and the route gate and flat timing pass a miss only within the
classes and figures of scripts/known_misses.txt. Release 1.0 has not been
made, since the release run needs every check to pass. The RTL is frozen at
commit 5092a2b, with the later changes that doc/plan.rst (RTL freeze)
lists. Make reruns a step when the content of its inputs changes, not their
dates (tools/README.rst, Rebuilds).

## Targets and results

Figures come from `make routed` at commit 369a450 (the partition's layout
is that of commit 59cf202) and from the sign-off command and the project's
checks on that build, unless the row names another commit; rows that name
an earlier commit were not run again on it. Every timing figure rests on
the SRAMs' typical-only Liberty and is an estimate.

| target | specification | result | run |
|---|---|---|---|
| transmit cycles per flit at full load | 8.0 | 8.000 | bench `workload`, seeds 1 to 4, commit fd3aaf2 |
| transmit cycles per flit, 24 us of the test traffic and of concentrated traffic (six ports from one group) | 8.0, no idle flit with data queued | 8.000 to 8.001 and 8.010 to 8.025, no idle flit, seeds 1 to 4 | bench `sustained`, commit fd3aaf2 (runs/grant_path_layout.rst) |
| transmit cycles per flit, a sixth port with TLPs of 256 to 512 bytes beside five with 2,048-byte TLPs, 12 us | 8.0, no idle flit with data queued | 8.000 to 8.003, no idle flit, seeds 1 to 4 | bench `sixth`, commit fd3aaf2 |
| a seventh port beside six stalled ports of its group, four 512-byte TLPs | 8.0, no idle flit with data queued | 8.000, no idle flit, seeds 1 to 4; a TLP of more than four cells waits for a place, open (review row S4) | bench `sixports`, commit fd3aaf2 |
| ACK or NAK to the lanes behind a crossing message | 42 core cycles (29.1 ns) | 26.180 ns at worst over 24,000 restarts | bench `restart`, seeds 1 to 6 (runs/acknak_restart.rst) |
| cut-through latency without contention | 15.9 ns | 15.291 ns (14.799 ns at the directed SKP phase) | bench `latency`, seeds 1 to 4, commit fd3aaf2 |
| one port, 20-byte TLPs | 28.2 GB/s (one TLP a core cycle) | 14.1 GB/s over a steady window of 8 us (16.71 tx cycles a flit), open (review row R4) | bench `oneport`, seeds 1 to 4, commit fd3aaf2 |
| partition sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks, 56 min, figures recorded unchanged | `signoff run signoff/ewc_port.toml --record` on the partition of commit 59cf202 with the RTL and testbench of commit fd3aaf2 (runs/grant_path_layout.rst) |
| partition setup and hold, routed, sign-off | 709 ps and 1,000 ps periods, hold 0 | +4.7 ps setup at SS, +4.1 ps hold at FF | same |
| partition utilization | 64% | 62.3% routed | `make layout-check`, commit 59cf202 |
| partition clock skew | 60 ps | 16.5 ps core_clk, 44.6 ps tx_clk at SS | `make clock-report`, same |
| tx_clk insertion from the partition pin | 380 ps | 171.7 to 250.1 ps at SS | same |
| lane window against the forwarded clock, flat at the die pins | ±50 ps | -32.1 to +13.7 ps at SS, -18.5 to +6.0 ps at FF, every lane of every port | `make reports`, commit 369a450 |
| spread of a port's forwarded clocks, flat | 80 ps | 54.4 ps at SS, 31.3 ps at FF | same |
| lane window through the partition's view | ±50 ps | -22.5 ps setup and -19.2 ps hold at SS, -10.0 ps setup and -1.7 ps hold at TT, -2.1 ps setup at FF; open | whole `signoff run`, commit 369a450 |
| top core_clk setup and hold, routed (flow's extraction) | 709 ps period, hold 0 | setup at SS -32.7 ps on the crossbar inputs (421 endpoints), -27.2 ps in the read arbiters (64) and -20.1 ps in the queues (19), every other register of the top met (-14.6 ps on 7 of them before the admission mend, commit f2d9d2a); hold met at SS and -17.0 ps at FF (164) on the crossbar inputs; open | `make route-gate-ewc_top`, commit 369a450 |
| top sign-off slack | 0 | setup -35.7 ps at SS (671 endpoints, the read arbiters' and queues' paths from the grant and the crossbar inputs), hold -9.7 ps at TT (94) and -27.3 ps at FF (1,420) on the crossbar inputs, shift mode met; open (-55.9 ps setup at commit a65c561, -33.1 ps before the admission mend at commit f2d9d2a) | whole `signoff run`, commit 369a450 |
| port registers of core_clk from the mean arrival | 35.45 ps (5% of the period) | 114.5 ps at SS in sign-off (commit 7b98613); 23.7 ps at SS, 22.3 ps at TT and 30.9 ps at FF in the project's reading of the sign-off extraction (commit 68c99ad); the sign-off clocks check has not reported since, open | whole `signoff run`, commit 7b98613; runs/top_input_window.rst |
| top sign-off, whole run | SIGNOFF PASS | not ended when this release was made: lock, size, structure, design, equiv, rtl, bench, coverage, gatesim, placement, mutants, crossings, power, lvs, grid, electrical, parasitics, corners and drc pass and slack is open; ir, routing, macros, clocks, sdc, constrained, exceptions, levels, goals and record had not reported after 2.6 hours. The last whole run that ended, that of commit 7b98613, took 5 hours (SIGNOFF FAIL on slack, clocks and ir) | whole `signoff run signoff/ewc_top.toml --record`, commit 369a450 (runs/grant_path_layout.rst) |
| top IR drop | 2% (the top's share of 3%) | 2.374% on VDD at a cell buffer SRAM and 2.927% on VSS near the clock taps east of the centre, the check counting each two-port SRAM at about 9.8 mW; a trial grid (memory grid's halo a row shorter, more M7 over the groups) read 1.458% at the SRAMs and 1.13% at the tap but 2.786% on VDD and 2.650% on VSS in the gap between the groups, and it lost setup and left router violations, so it is not in the flow; open | whole `signoff run signoff/ewc_top.toml`, commit 7b98613; `signoff run --only ir` on branch commit da09028 (runs/top_ir_grid.rst) |
| core_clk insertion through the hierarchy | 645 ps | 318.6 to 717.3 ps at SS, 213.3 to 474.2 ps at FF (the router's extraction); open | `make clock-report`, commit 369a450 |
| core_clk skew through the hierarchy | 120 ps | 329.2 ps at SS, 216.2 ps at FF; open | same |
| cfg_clk insertion | 765 ps | 631.4 to 729.6 ps at SS | same |
| flat timing of the hierarchy | 0 | func setup at SS -27.1 ps in the read arbiters, -20.1 ps in the queues and -3.6 ps on the crossbar inputs, hold -0.6 ps at SS and -37.6 ps at FF on the crossbar inputs; shift hold -35.0 ps at SS and -54.9 ps at FF between the partitions' clocks, and -6.9 ps at FF into port 7's request synchronizers, on the router's extraction; open | `make flat-timing`, commit 369a450 |
| router violations | 0 | 0 at both levels | `make routed`, commit 369a450 |
| outline | about 7:1, die at most 370,000 um², partition at most 19,000 um² | die 1,588.032 x 228.96 um (6.94:1, 363,596 um²), partition 181.44 x 103.68 um (18,812 um²) | `make layout-check` |
| channels between partitions | 10 um | 9.50 um, and keep-out gaps of 10.424 um | same |
| partition cells | 36,000 planned | 41,670 synthesized | synthesis, commit 59cf202 |
| top cells | 38,000 planned | 62,291 synthesized | synthesis, commit fd3aaf2 |
| SLVT share | 25% | 0.9% partition, 11.7% top (the hold buffers after routing) | `make clock-report`, commit 369a450 |

runs/README.rst has the table of runs and the records behind these figures.

## What is closed and what is open

Closed: the specification, interface and review table; the Murphi model of
the replay protocol and of the cell ownership pipeline (`make model`); the RTL
of both levels; the self-checking testbench; the four-state reset simulation; the scan shift
simulation of all 80 chains; equivalence of the routed netlists with the
RTL; the closure outline of 6.94:1 with the layout check; both levels routed
to GDS with no router violation; the partition's whole sign-off run
(SIGNOFF PASS, run again on the RTL and testbench of commit fd3aaf2); the
top's function, mutant, crossing, electrical, power, grid, DRC and LVS
checks in the whole sign-off run of the build of commit 369a450; the lane
window and forwarded-clock spread flat at the die pins at SS and FF; the
hand-off views (`make handoff` lists all 22 views of both levels, the
top's 11 written from the build of commit 369a450 and the partition's from
its layout of commit 59cf202) and the integration notes.

Open (signoff/pending gives each with its figure and cause): the top's
clock insertion and skew through the hierarchy, and with them the top's
setup and hold in sign-off and in flat timing, where the read arbiters'
and queues' paths from the grant miss by up to 27.2 ps in the route gate
against the 14.6 ps of the build before the admission mend
(runs/top_clock_balance.rst, runs/top_input_window.rst,
runs/grant_path_layout.rst); the lane window through the partition's view
(runs/port_lane_view.rst, runs/port_tx_tree.rst,
runs/port_lane_placement.rst); the top's port register skew in the clocks
check; the top's IR drop; the top's whole sign-off run, which has not
ended on this build, and its recorded figures; the one-port short-TLP
bound (review row R4); a seventh port's TLP of more than four cells beside
six stalled ports of its group (review row S4); two cases of the cell gap
that rest on the testbench's NOP assertion alone (review row F14); and the
mutant survivors that runs/mutants.rst lists. The review table in
doc/design_review.rst lists each open case.

## Use

The project needs the tools of the team's machine: `signoff` (the sign-off
command, which is the project's sign-off), the synthesis, layout, simulation
and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, rumur, and
the ASAP7 platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every change |
| `make placed` | synthesis and layout of both levels through detailed placement |
| `make routed` | both levels through routing, final database and GDS |
| `make function` | lock, design, testbench and coverage checks of both levels |
| `make mutants` | the mutant check of both levels |
| `make bench-checks` | every testbench run with the grant, arbiter and Gray pointer checkers bound in, the six-port, 24 us sustained, ACK/NAK restart and lending runs included |
| `make early` | constraints and taps of both placed levels |
| `make route-gate-ewc_port`, `make route-gate-ewc_top` | layout, constraints and slack of a routed level |
| `make layout-check` | floorplan and scan targets of the placed levels |
| `make reset-xcheck` | four-state reset simulation of the RTL |
| `make scan-shift` | a pattern through every scan chain of the routed levels |
| `make eqcheck` | equivalence of the routed netlists with the RTL |
| `make reports`, `make clock-report`, `make flat-timing` | lane skew, clock insertion and skew, flat timing of the hierarchy |
| `make shift-inputs` | the shift-mode endpoints of the crossbar inputs, which the top's shift-mode hold exception rests on |
| `make model` | the Murphi protocol models (not in CI) |
| `make handoff` | the hand-off views of both levels, each listed with its size |
| `make signoff` | every level rebuilt to GDS, the whole sign-off run of each, and the project's checks |

Build results go to `build/`, which may be a link to a cache folder.

## Hand-off views

`make handoff` writes the views for chip integration from the routed
databases that `make signoff` judges (`build/LEVEL/12_final.odb` and the
DEF, netlist and GDS that the final stage wrote from it), then lists every
view with its size. It fails if a view is missing or empty, and a session
that fails leaves none of its files. The views are built files and are
never committed. Because the top is not signed off, its views come from the
best routed database and carry its open misses (signoff/pending).

| view | file under `build/handoff/LEVEL/` | make target | written from |
|---|---|---|---|
| layout | `LEVEL.gds` | `make build/handoff/LEVEL/LEVEL.gds` | the final GDS (`make LEVEL-gds`), with the partitions merged into the top's |
| abstract | `LEVEL.lef` | `make build/handoff/LEVEL/LEVEL.lef` | the partition's own view (`make ewc_port-final-views`), the top's at SS |
| Liberty | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | `make build/handoff/LEVEL/LEVEL_CORNER.lib` | one session a corner, functional mode |
| netlist | `LEVEL.v` | `make build/handoff/LEVEL/LEVEL.v` | the final netlist, without fillers and taps |
| parasitics | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | `make build/handoff/LEVEL/LEVEL_CORNER.spef` | one extraction a corner |
| constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | `make build/handoff/LEVEL/LEVEL_MODE.sdc` | `constraints/LEVEL.sdc` read in that mode at SS on the routed wires |

`make handoff-ewc_port` and `make handoff-ewc_top` build one level's set.
The corners are SS (0.63 V, 100 C), typical (0.70 V, 25 C) and FF (0.77 V,
0 C). Times are in ps and loads in fF, as in the cell libraries, and the
SPEF is in ns and pF. The kit has one set of extraction rules, so the
three SPEF files of a level hold the same parasitics and differ only where
a resistor is split at another node.

The Liberty views serve a switch that places four of these tiles. Each is
written in a session of one corner, from a copy of the constraints without
`set_driving_cell` and `set_timing_derate`, which would otherwise be
counted into every arc. The views leave out the following:

- the timing derates of the constraints (5% on cells and nets, 10% on the
  SRAMs), which the integrator applies to the views as to its own cells;
- paths inside the partitions, because the top's Liberty is built on the
  partition's Liberty and sees each partition only at its pins;
- flat timing of the hierarchy, so the common clock path of a partition
  and the top earns no credit and the lane window through the views is
  wider than flat (`make flat-timing` times it flat);
- exceptions given with `-through` or `-to`, which the model cannot hold,
  so its arcs may be tighter than the constraints;
- shift mode, because the views are written in the functional mode and
  have no arc from `scan_clk`.

Apart from the derates, these are seen only by the project's own checks.

The SRAMs have no layout, so the GDS holds them as empty cells, and their
Liberty is typical only, so every timing view is an estimate.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, registers, flit format, resets
- doc/budgets.rst: partition port budgets
- doc/models.rst: protocol models
- doc/checks.rst: the project's own checks
- doc/design_review.rst: review table
- doc/integration.rst: integration notes for the switch that places the tile
- runs/: the table of runs and a record of each run that decided something
