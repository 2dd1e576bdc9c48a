# Jesi-EWC

Jesi-EWC is the x16-to-x4 egress width converter tile of a 64 GT/s PCIe switch,
built in ASAP7 with a 1.41 GHz core clock. It takes TLPs from two x16 crossbar
streams into two groups of 128 cells of 128 bytes, and cuts them through into
PCIe 6 flits (236 TLP bytes, DLP, CRC-64 and three-way interleaved FEC) on
eight x4 ports with forwarded-clock lanes. The top level, `ewc_top`, holds the
cell buffer in 32 two-port SRAMs and eight copies of the hardened partition
`ewc_port`, each with a 16-flit replay buffer in four single-port SRAMs.

![ewc_top placed](runs/ewc_top_placed.png)

The design is **not signed off**. It has reached placement at both levels; clock
tree, routing, GDS and the whole sign-off run are still to come.

## Targets and results

| target | specification | result | from |
|---|---|---|---|
| transmit cycles per flit at full load | 8.0 | 8.000 | testbench run `workload` |
| cut-through latency without contention | 15.9 ns | 13.087 ns | testbench run `latency` |
| core_clk setup at SS, placed | 709 ps period | see runs/ | runs/README.rst |
| tx_clk setup at SS, placed | 1,000 ps period | see runs/ | runs/README.rst |
| partition cells | about 36,000 (plan) | 42,122 synthesized | synthesis, BEAT_W 512 |
| top cells | about 38,000 (plan) | 56,907 synthesized | synthesis |
| partition utilization | 64% | see runs/ | runs/README.rst |
| lane window, fwd clock spread | ±50 ps, 80 ps | not measured yet | |
| insertion delay, skew | 645/765/380 ps, 60/120 ps | not measured yet | |
| SLVT share | 25% | 7.8% (partition), 0.8% (top) at synthesis | synthesis |
| static IR drop | 1% partition, 2% top | not measured yet | |

Each figure names the run that made it. Every timing figure rests
on the SRAMs' typical-only Liberty and is an estimate.

## Use

The project needs the tools of the team's machine: `signoff` (the sign-off
command, which is the project's sign-off), the synthesis, layout, simulation
and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout and Verilator, and the ASAP7 platform under `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every change |
| `make placed` | synthesis and layout of both levels through detailed placement |
| `make function` | lock, design and testbench checks of both levels |
| `make early` | constraints and taps of both placed levels |
| `make layout-check` | floorplan and scan targets of the placed levels |
| `make reset-xcheck` | four-state reset simulation of the RTL |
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
