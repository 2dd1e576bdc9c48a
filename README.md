# Jesi-EWC

Jesi-EWC is the x16-to-x4 egress width converter tile of a 64 GT/s PCIe switch,
built in ASAP7 with a 1.41 GHz core clock. It takes TLPs from two x16 crossbar
streams into two groups of 128 cells of 128 bytes, and cuts them through into
PCIe 6 flits (236 TLP bytes, DLP, CRC-64 and three-way interleaved FEC) on
eight x4 ports with forwarded-clock lanes. The top level, `ewc_top`, holds the
cell buffer in 32 two-port SRAMs and eight copies of the hardened partition
`ewc_port`, each with a 16-flit replay buffer in four single-port SRAMs.

![ewc_top placed](runs/ewc_top_placed.png)

**The design is not signed off.** The partition is routed to GDS, and its first
whole sign-off run passed 26 checks (DRC, LVS, IR drop, gate simulation,
coverage and mutants among them) and failed slack (-178 ps on 68 crossing
endpoints) and electrical (42 inputs without a port buffer); its figures are recorded in runs/signoff.csv. The top
is placed but misses core_clk by 2.6 ns, and has no clock tree or routing
yet.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| transmit cycles per flit at full load | 8.0 | 8.000 | bench `workload`, commit 4c75e41 |
| cut-through latency without contention | 15.9 ns | 13.087 ns | bench `latency`, commit 4c75e41 |
| one port, 20-byte TLPs | 28.2 GB/s (one TLP a core cycle) | 14.4 GB/s, open | bench `bound`, commit 4c75e41 |
| partition core_clk setup at SS, routed | 709 ps period | -41.3 ps (1 endpoint) | `make ewc_port-gds`, commit 89e97b4 |
| partition tx_clk setup at SS, routed | 1,000 ps period | -12.3 ps (7 endpoints) | same |
| partition crossing paths, routed | 709 ps max delay | -180.4 ps (58 endpoints) | same |
| partition hold at SS, routed | 0 | +25.3 ps | same |
| partition router violations | 0 | 0 | same |
| partition clock skew | 60 ps | 17.4 ps core_clk, 20.7 ps tx_clk | same |
| tx_clk insertion from the partition pin | 380 ps | 230 to 251 ps | same |
| lane window against the forwarded clock | ±50 ps | -39.0 to +20.2 ps at SS, -15.9 to +12.6 ps at FF (lane 1 setup -0.2 ps once the 30 ps uncertainty is added) | `make reports`, routed partition of commit 89e97b4 |
| spread of a port's forwarded clocks | 80 ps | 47.4 ps at SS, 28.5 ps at FF | same |
| partition utilization | 64% | 64.1% placed, 69.7% routed (open) | same |
| top core_clk setup at SS, placed | 709 ps period | -2,633 ps | `make placed`, commit 13bfb3a |
| channels between partitions | 10 um | 9.5 um set, not yet measured | flow setting from commit 4a0a9ab |
| partition cells | 36,000 planned | 42,122 synthesized | synthesis, BEAT_W 512 |
| top cells | 38,000 planned | 56,907 synthesized | synthesis |
| SLVT share | 25% | 0.2% routed partition; 0.8% top, synthesized | `make reports`; synthesis |
| insertion 645/765 ps, skew through the hierarchy 120 ps, IR drop | | not measured | |

Every timing figure rests on the SRAMs' typical-only Liberty and is an estimate.
runs/README.rst has the table of runs and the records behind these figures.

## What is closed and what is open

runs/port_signoff.rst has the partition's sign-off excerpt.

Closed: the specification, interface and review table; Murphi models of the
cell ownership pipeline and the replay protocol; the RTL of both levels; the
self-checking testbench (nine runs, all passing); the four-state reset
simulation; the scan shift simulation of the placed chains; equivalence of the
placed netlists with the RTL; both levels placed on the designed floorplan,
with early sign-off passing; the partition routed with no router violation.

Open: the top's timing at placement (band pipeline stages, reset fan-out,
scan chain order), the top's clock tree and routing; the partition's crossing
and port paths after routing; the one-port short-TLP bound (review row R4);
the partition's routed utilization; flat timing across the hierarchy and the
top's insertion and skew reports; a whole sign-off run at both levels. The review
table in doc/design_review.rst lists each open case.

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
| `make ewc_port-gds` | the partition through routing, final database and GDS |
| `make function` | lock, design and testbench checks of both levels |
| `make mutants` | the mutant check of both levels |
| `make early` | constraints and taps of both placed levels |
| `make layout-check` | floorplan and scan targets of the placed levels |
| `make reset-xcheck` | four-state reset simulation of the RTL |
| `make scan-shift` | a pattern through every scan chain of the placed levels |
| `make eqcheck` | equivalence of the latest layout netlists with the RTL |
| `make model` | the Murphi protocol models (not in CI) |
| `make signoff` | every level through the whole sign-off run |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, registers, flit format, resets
- doc/budgets.rst: partition port budgets
- doc/models.rst: protocol models
- doc/design_review.rst: review table
- runs/: the table of runs and a record of each run that decided something
