# Jesi-EWC

Jesi-EWC is the x16-to-x4 egress width converter tile of a 64 GT/s PCIe switch,
built in ASAP7 with a 1.41 GHz core clock. It takes TLPs from two x16 crossbar
streams into two groups of 128 cells of 128 bytes, and cuts them through into
PCIe 6 flits (236 TLP bytes, DLP, CRC-64 and three-way interleaved FEC) on
eight x4 ports with forwarded-clock lanes. The top level, `ewc_top`, holds the
cell buffer in 32 two-port SRAMs and eight copies of the hardened partition
`ewc_port`, each with a 16-flit replay buffer in four single-port SRAMs.

![ewc_top placed](runs/ewc_top_placed.png)

**The design is not signed off.** The partition `ewc_port` passes: a whole
`signoff run` on the layout that `make routed` builds gave SIGNOFF PASS, 29
checks passed, with its figures recorded in runs/signoff.csv
(runs/port_signoff.rst). The top `ewc_top` is routed to GDS with no router
violation, and its first whole sign-off run finished (2.5 hours, 20 checks
passed) but fails: setup and hold miss because its clock tree reaches the
registers 532 to 837 ps after the pin against the specification's 645 ps, the
lanes miss their window as the top sees them through the partition's view,
the lane pins have no top buffer, IR drop is 2.95% against the top's 2%
share, and four timing checks ended on the command's time-out
(runs/top_signoff.rst). An LVS fault of that run, n-wells cut off from their
taps by the removal of fillers, is fixed in the flow; LVS of the rebuilt top
passes in a run of its own (`--only lvs,placement`). Every open item stands in signoff/pending with its figure. The RTL
is frozen at commit 5092a2b, with one later change from the four-state reset
simulation (doc/plan.rst, RTL freeze). Make reruns a step when the content of
its inputs changes, not their dates (tools/README.rst, Rebuilds).

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| transmit cycles per flit at full load | 8.0 | 8.000 | bench `workload`, commit 5092a2b |
| cut-through latency without contention | 15.9 ns | 13.799 ns | bench `latency`, commit 5092a2b |
| one port, 20-byte TLPs | 28.2 GB/s (one TLP a core cycle) | 14.4 GB/s, open (review row R4) | bench `bound`, commit 5092a2b |
| partition sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `signoff run signoff/ewc_port.toml`, layout of commit 8e9be65's flow, same DEF as main's |
| partition setup and hold, routed, sign-off | 709 ps and 1,000 ps periods, hold 0 | met, +1.5 ps worst setup and hold (lane window at SS); the route gate reads lane 3 at -1.6 ps | same; `make route-gate-ewc_port` |
| partition lane window against the forwarded clock | ±50 ps | -40.4 to +18.5 ps at SS, -17.0 to +11.1 ps at FF | `make reports` in a clean clone of commit f64a5bc |
| spread of a port's forwarded clocks | 80 ps | 63.2 ps at SS, 40.3 ps at FF | same |
| partition utilization | 64% | 60.1% placed, 63.1% routed | `make ewc_port-gds`, commit 62f1115 |
| partition clock skew | 60 ps | 19.6 ps core_clk, 28.2 ps tx_clk | flow report, clean clone of commit f64a5bc |
| tx_clk insertion from the partition pin | 380 ps | 231 to 259 ps | same |
| top core_clk setup at SS, placed | within 5% (-35 ps) | met | `make placed`, commit 5092a2b |
| top core_clk setup at SS, routed (flow) | 709 ps period | -30.1 ps (457 endpoints); sign-off -49.9 ps (369 endpoints) | `make routed`, flow of commit 19ad8e0, and its whole sign-off run |
| top hold, routed, sign-off | 0 | -198.1 ps at SS, -139.8 ps at FF, -550.9 ps in shift mode | same |
| top IR drop, sign-off | 2% (the top's share of 3%) | 2.95% VDD, 2.93% VSS | same |
| core_clk insertion at the top's registers | 645 ps | 532 to 837 ps at the tree stage, open | same, clock tree builder's summary |
| router violations | 0 | 0 at both levels | same, and `make ewc_port-gds` |
| channels between partitions | 10 um | 9.50 um | `make layout-check` |
| partition cells | 36,000 planned | 42,122 synthesized | synthesis, BEAT_W 512 |
| top cells | 38,000 planned | 57,905 synthesized | synthesis, commit f64a5bc |
| SLVT share | 25% | 0.2% routed partition | `make clock-report`, routed partition of commit ea3ec6a |
| outline at freeze | | partition 222.9 x 84.2 um, die 1,919.8 x 207.4 um | doc/plan.rst, RTL freeze |

Every timing figure rests on the SRAMs' typical-only Liberty and is an
estimate. runs/README.rst has the table of runs and the records behind these
figures.

## What is closed and what is open

Closed: the specification, interface and review table; Murphi models of the
cell ownership pipeline and the replay protocol; the RTL of both levels; the
self-checking testbench (nine runs, all passing); the four-state reset
simulation; the scan shift simulation; equivalence of the routed netlists with
the RTL; both levels placed on the designed floorplan, with placed timing met
and early sign-off passing; both levels routed to GDS with no router
violation; the partition's whole sign-off (SIGNOFF PASS).

Open (signoff/pending gives each with its figure): the top's clock tree
depth, and with it the top's setup and hold and the insertion and
hierarchy-skew targets; the lane window as the top sees it through the
partition's timing view, and the forwarded clock's output cell, which
matches its data only at the specified pin load and so keeps the top from
buffering the lane pins (runs/fwd_clock_trial.rst); the top's IR drop; a
whole sign-off run of the top after the filler fix and with more patience; the one-port short-TLP
bound (review row R4); the SKP latency case (review row F5). The
review table in doc/design_review.rst lists each open case.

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
| `make early` | constraints and taps of both placed levels |
| `make route-gate-ewc_port`, `make route-gate-ewc_top` | layout, constraints and slack of a routed level |
| `make layout-check` | floorplan and scan targets of the placed levels |
| `make reset-xcheck` | four-state reset simulation of the RTL |
| `make scan-shift` | a pattern through every scan chain of the routed levels |
| `make eqcheck` | equivalence of the routed netlists with the RTL |
| `make reports`, `make clock-report`, `make flat-timing` | lane skew, clock insertion and skew, flat timing of the hierarchy |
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
`set_driving_cell`, which would otherwise be counted into every arc. The
views leave out the following, which only the project's own checks see:

- paths inside the partitions, because the top's Liberty is built on the
  partition's Liberty and sees each partition only at its pins;
- flat timing of the hierarchy, so the common clock path of a partition
  and the top earns no credit and the lane window through the views is
  wider than flat (`make flat-timing` times it flat);
- exceptions given with `-through` or `-to`, which the model cannot hold,
  so its arcs may be tighter than the constraints;
- shift mode, because the views are written in the functional mode and
  have no arc from `scan_clk`.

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
