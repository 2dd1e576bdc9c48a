Runs
====

Each row is one run of the flow or of the sign-off command. Slack is setup at
the SS corner with 5% OCV and the specification's uncertainty, in ps, with
ideal clocks before the clock tree. Hold was not yet timed in any run. A record
of each run that decided something is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS core_clk
     - WNS tx_clk
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - synthesis, BEAT_W 512
     - ewc_port
     - synthesis
     - -8.1
     - -69.8
     -
     - not run
     -
     -
     - 42,122 cells, 9,263 um2
   * - synthesis, BEAT_W 256
     - ewc_port
     - synthesis
     - -16.9
     - -36.9
     -
     - not run
     -
     -
     - 38,496 cells, 8,844 um2
   * - synthesis
     - ewc_top
     - synthesis
     - -208.5
     -
     -
     - not run
     -
     -
     - 56,907 cells, 18,660 um2
   * - placement, commit 13bfb3a
     - ewc_port
     - detailed placement
     - 0.0
     - -14.5
     - -59.4
     - not run
     - 0
     - not run
     - 209.1 x 84.2 um, 64.0%
   * - ``make ewc_port-gds``, commit 89e97b4
     - ewc_port
     - GDS
     - -41.3
     - -12.3
     - -41.3 (core_clk), -8,739 (core to tx crossings)
     - +25.3 at SS
     - 0
     - 0
     - 64.1%, 10,865 um2 of cells
   * - ``make ewc_port-gds``, commit 62f1115
     - ewc_port
     - GDS
     - +11.1
     - +54.0
     - 0
     - +25.8 at SS, +1.6 at FF (sign-off, commit 4c9bbc6)
     - 0
     - 0
     - 222.9 x 84.2 um, 60.1% placed, 63.1% routed
   * - placement, commit 13bfb3a
     - ewc_top
     - detailed placement
     - -2,632.9
     - -2,967.1
     - -1,136,561 (core_clk)
     - not run
     - 0
     - not run
     - 1,814.4 x 207.4 um, 46.2%
   * - placement, commit e06c9d6 (band regions, reset per unit, repair)
     - ewc_top
     - detailed placement
     - -66.2
     - met
     - -5,948 (core_clk)
     - not run
     - 0
     - not run
     - 1,814.4 x 207.4 um
   * - ``make ewc_top-gds``, first route, commit 44e2289 with hold sessions
     - ewc_top
     - global route, stopped
     - -997.9
     - met
     - -842,075 (core_clk)
     - 45,600 hold buffers
     - 66,801 after repair
     - not run
     - 1,919.8 x 207.4 um
   * - placement on the closure outline, commit e4eb9e5 (stand-in partition)
     - ewc_top
     - detailed placement
     - +0.5
     - met
     - 0
     - not run
     - not run
     - not run
     - 1,588.0 x 229.0 um, 6.94:1
   * - ``make ewc_top-gds``, flow of commit 14486a5 (no neighbour cures, one hold repair)
     - ewc_top
     - GDS
     - -119.8
     - met
     - -49,765 (core_clk)
     - -217.0 at SS (101 endpoints)
     - 323 after repair, 0 at detailed route
     - 0
     - 1,919.8 x 207.4 um
   * - ``make ci`` steps in a clean clone of commit f64a5bc
     - ewc_top
     - GDS
     - -35.1
     - met
     - -19,718 (core_clk)
     - -208.3 at SS (85 endpoints)
     - 0 at detailed route
     - 0
     - 1,919.8 x 207.4 um
   * - same
     - ewc_port
     - GDS
     - +6.3
     - +9.8
     - -21.4 (core to tx, flow report), +19.7 in the route gate
     - +24.5 at SS
     - 0
     - 0
     - 222.9 x 84.2 um
   * - ``make routed``, flow of commit 19ad8e0 (tree with ``-max_slew 60``, fillers trimmed)
     - ewc_top
     - GDS
     - -30.1
     - met
     - -5,262 (core_clk)
     - -200.1 at SS (2 endpoints)
     - 1 after repair, 0 at detailed route
     - 0
     - 1,919.8 x 207.4 um
   * - same, with a hold session at FF after each stage (trial, not kept)
     - ewc_top
     - GDS
     - -263.5
     - met
     - -244,784 (core_clk)
     - -200.0 at SS (1 endpoint), 20,307 hold buffers
     - 1 after repair, 0 at detailed route
     - 0
     - 1,919.8 x 207.4 um
   * - ``make build/ewc_top/10_groute.odb``, commit e628b0a (clock trunk, partition stand-in)
     - ewc_top
     - global route
     - -29.0
     - met
     - -1,919 (core_clk)
     - -36.5 at SS (131 endpoints)
     - 5
     - not run
     - 1,588.0 x 229.0 um
   * - ``make ewc_top-gds``, commit 8a6e411 (wide trunk, taps from early trunk buffers), stopped at the final stage's wiring check; not in the flow
     - ewc_top
     - detailed route
     - -85.7
     - -28.7 (lane outputs, as on commit 6c55f6a)
     - -11,425 (core_clk)
     - -19.6 at SS (7 endpoints)
     - 3
     - 211
     - 1,588.0 x 229.0 um

   * - ``make ewc_port-gds``, commit 0625857 (outline 181.44 x 103.68 um, tx clock multiplexer at its pin)
     - ewc_port
     - GDS
     - +12.6
     - +40.0
     - -97.4 (core to tx, route gate, 2 ends)
     - +27.0 at SS
     - not read
     - 0
     - 181.44 x 103.68 um, 59.9% placed
   * - ``make ewc_port-gds``, commit 949008f (multiplexer left to the placer)
     - ewc_port
     - GDS
     - +13.1
     - +66.1
     - 0 (route gate, four sessions)
     - +27.3 at SS
     - 3 at global route, 0 at detailed route
     - 0
     - 181.44 x 103.68 um
   * - ``make ewc_port-gds``, commit 30320c1 (tx tree from the pin, lane branch)
     - ewc_port
     - GDS
     - +11.4 (route gate)
     - +33.0 (route gate)
     - 0 (route gate, four sessions)
     - +17.8 at SS (route gate)
     - 1 at global route, 0 at detailed route
     - 0
     - 181.44 x 103.68 um
   * - ``flow/cts.tcl`` alone on the placement, commit e82964c (tx tree of the flow's own, SLVT, gates driving their registers); not in the flow
     - ewc_port
     - clock tree
     - -1.3
     - +26.7
     - -1.3
     - +5.9 at SS (stage report)
     - not run
     - not run
     - 181.44 x 103.68 um
   * - ``make ewc_top-gds`` from the clock tree stage, trials 1 to 5 of top_clock_balance.rst on commit 34516ef's placement (trial 2 is the flow of commit f63d2ca)
     - ewc_top
     - GDS
     - -11.3, -5.3, -8.2, -12.1, -21.4
     - met
     - -13.5 (trial 2)
     - +4.2 to +4.4 at SS (flow report)
     - not read
     - 0 in each
     - 1,588.0 x 229.0 um
   * - ``make routed``, commit f63d2ca
     - ewc_top
     - GDS
     - -5.3 (3 endpoints)
     - met
     - -13.5 (core_clk)
     - +4.4 at SS (flow report), 7,683 hold buffers at the tree stage
     - not read
     - 0
     - 1,588.0 x 229.0 um
   * - ``make ewc_top-gds`` from the power grid stage, trial 6 of top_clock_balance.rst with the grid of top_ir_grid.rst (branch commit d3133a6); not in the flow
     - ewc_top
     - GDS
     - -110.4 (835 endpoints)
     - met
     - -19,699.6 (core_clk)
     - +2.6 at SS (flow report), 3,474 hold buffers at the tree stage
     - not read
     - 0
     - 1,588.0 x 229.0 um
   * - ``make ewc_top-gds`` from the power grid stage, the grid of top_ir_grid.rst alone; stopped, not in the flow
     - ewc_top
     - detailed route
     - not read
     - not read
     - not read
     - not read
     - up to 152% near (747.8, 183.5) um
     - 107 after 21 rounds
     - 1,588.0 x 229.0 um
   * - ``make ewc_top-gds`` from the power grid stage, M7 and memory M6 at 5.4 um (top_ir_grid.rst); not in the flow
     - ewc_top
     - GDS
     - -88.8 (203 endpoints)
     - met
     - -5,361.6 (core_clk)
     - +4.2 at SS (flow report), 5,996 hold buffers at the tree stage
     - not read
     - 1
     - 1,588.0 x 229.0 um
   * - ``make routed`` at 8 threads, trial 7 of top_clock_balance.rst (branch commit 814b350, trunk at the least width); not in the flow
     - ewc_top
     - GDS
     - -91.1 (88 endpoints); sign-off -83.9 (300, lanes left out)
     - met
     - -2,577.3 (core_clk)
     - +4.1 at SS (flow report); sign-off -42.8 at FF (3,338)
     - not read
     - 0
     - 1,588.0 x 229.0 um
   * - ``make routed`` at 8 threads, trial 8 of top_clock_balance.rst (branch commit e62d79d, leaf buffers of the clock gates' own); not in the flow
     - ewc_top
     - GDS
     - -9.8 (8 endpoints); sign-off -100.2 (2,074, lanes left out)
     - met
     - -30.4 (core_clk)
     - -0.9 at SS (flow report), 9,757 hold buffers; sign-off -41.2 at FF (1,097)
     - not read
     - 0
     - 1,588.0 x 229.0 um
   * - ``make routed`` at 8 threads, trial 9 of top_clock_balance.rst (hold sessions in shift mode after detailed routing); not in the flow
     - ewc_top
     - GDS
     - -449.0 (1,775 endpoints)
     - met
     - -150,491.7 (core_clk)
     - +4.0 in shift mode (router's extraction), about 8,800 more hold buffers
     - not read
     - 0
     - 1,588.0 x 229.0 um
   * - whole ``signoff run``, ewc_port, build of commit 7b98613 (flow of commit f63d2ca)
     - ewc_port
     - sign-off
     - met
     - met
     - 0
     - met
     - not read
     - passed
     - SIGNOFF PASS, 29 checks
   * - whole ``signoff run``, ewc_top, same build, 5 hours: SIGNOFF FAIL on slack, clocks and ir, and on pending rows that named no miss (top_signoff.rst)
     - ewc_top
     - sign-off
     - -99.1 (2,067 endpoints)
     - met
     - -67,090.5 (core_clk, lanes left out)
     - -15.7 at SS, -57.5 at FF (1,978), shift -66.7 at FF
     - not read
     - passed
     - 1,588.0 x 229.0 um
   * - ``make routed`` at 8 threads, commit 62a4e8a (clock balance of the port registers' leaves and hold repair on the sign-off's reading of the routed wires), then ``signoff run --only slack`` (top_clock_eco.rst)
     - ewc_top
     - sign-off slack
     - -79.9 (835 endpoints)
     - met
     - -24,640 (core_clk)
     - -25.3 at SS, -52.1 at FF (1,982), shift -93.9 at SS
     - not read
     - 0
     - 1,588.0 x 229.0 um
   * - ``make routed`` at 8 threads, commit 9e0c5ae (the cfg multiplexer's scan clock from the scan trunk behind delay cells), then ``signoff run --only slack`` (top_clock_eco.rst)
     - ewc_top
     - sign-off slack
     - -58.5 (1,182 endpoints)
     - met
     - -26,810 (core_clk)
     - -23.1 at SS, -58.2 at FF (1,861), shift -87.7 at FF, all crossbar inputs
     - not read
     - 0
     - 1,588.0 x 229.0 um
   * - ``make routed`` at 8 threads, commit a193b37 (hold repair after routing in every corner of both modes, SLVT hold buffers), then ``signoff run --only slack`` (top_input_window.rst)
     - ewc_top
     - sign-off slack
     - -54.1 (1,398 endpoints)
     - met
     - -43,900 (core_clk)
     - met at SS, -20.1 at TT, -40.4 at FF (634), shift -70.2 at FF
     - not read
     - 0
     - 1,588.0 x 229.0 um
   * - ``make routed`` at 8 threads, commit 68c99ad (the clock balance after routing at SS and FF), then ``signoff run --only slack`` (top_input_window.rst)
     - ewc_top
     - sign-off slack
     - -61.3 (1,199 endpoints)
     - met
     - -35,890 (core_clk)
     - -7.3 at SS, -33.4 at FF (1,054), shift -59.1 at FF
     - not read
     - 0
     - 1,588.0 x 229.0 um
   * - ``make routed`` at 8 threads, commit 53a1727 with the crossing, snapshot and cfg_run fixes (branch), then whole ``signoff run`` of ewc_port (layout_issue_fixes.rst); partition only
     - ewc_port
     - GDS
     - -69.8 on ``stat_req`` into its synchronizer (sign-off)
     - met
     - not read
     - -1.6 at FF (sign-off)
     - not read
     - 0
     - 181.44 x 103.68 um
   * - ``make routed`` at 8 threads, commit a4c338c (read arbiter, crossing, snapshot and cfg_run fixes; shift-mode hold cut into synchronizer first stages), then whole ``signoff run`` (layout_issue_fixes.rst)
     - ewc_port
     - GDS
     - +4.7 (sign-off)
     - met
     - not read
     - -1.2 at FF (17 endpoints, sign-off)
     - not read
     - 0
     - 181.44 x 103.68 um
   * - same build, then ``signoff run --only slack``, ``make route-gate-ewc_top`` and ``make flat-timing`` (layout_issue_fixes.rst)
     - ewc_top
     - GDS
     - -71.3 (1,325 endpoints, sign-off)
     - met
     - not read
     - -10.2 at TT, -24.9 at FF (675), shift -53.3 at FF
     - not read
     - 0
     - 1,588.0 x 229.0 um
   * - ``make routed`` at 8 threads, partition of commit 59cf202 (shift-mode requests asynchronous, repair stage after routing), then whole ``signoff run --record`` (kept_places_layout.rst)
     - ewc_port
     - GDS
     - +4.7 (sign-off)
     - met
     - not read
     - +4.1 at FF (sign-off), SIGNOFF PASS
     - not read
     - 0
     - 181.44 x 103.68 um
   * - same run, top of commit f2d9d2a (kept places, shift-mode hold dropped from the crossbar inputs), then ``signoff run --only slack``, ``make route-gate-ewc_top`` and ``make flat-timing`` (kept_places_layout.rst)
     - ewc_top
     - GDS
     - -33.1 (408 endpoints, sign-off)
     - met
     - not read
     - -22.3 at SS, -40.9 at TT, -51.3 at FF (1,861), shift -7.0 at FF (14)
     - not read
     - 0
     - 1,588.0 x 229.0 um
   * - ``make ewc_port-gds ewc_port-final-views``, branch commit dfaddf4 (slot gates' registers in regions of their own, tx tree of the flow's own), then ``make route-gate-ewc_port`` and ``signoff run --only slack,electrical,clocks`` (port_lane_placement.rst); not in the flow
     - ewc_port
     - GDS
     - +7.3 (route gate)
     - +18.0 (route gate); core_clk to tx_clk -16.2 on ``stat_req``
     - -17.6 (route gate)
     - +3.0 at FF (route gate and sign-off)
     - not read
     - 0
     - 181.44 x 103.68 um
   * - ``make ewc_top-gds`` at 4 threads from the power grid stage, trial 1 of top_ir_grid.rst (commit dac5839, M5 straps at 5.4 um); stopped, not in the flow
     - ewc_top
     - detailed route
     - -474.4 at global route (5,329 endpoints)
     - not read
     - -348,007.5 (core_clk, global route)
     - not read
     - 213 tracks, up to 123% near (723.9, 190.4) um
     - 14,784 after 6 rounds
     - 1,588.0 x 229.0 um
   * - ``make ewc_top-gds`` at 4 threads from the power grid stage, trial 2 of top_ir_grid.rst (commit 7f4583b, halo, M7 and M6 straps); not in the flow
     - ewc_top
     - GDS
     - -180.7 (2,246 endpoints)
     - met
     - -219,676.9 (core_clk)
     - +7.8 at SS (flow report)
     - 1 track, up to 124% near (709.1, 197.2) um
     - 4
     - 1,588.0 x 229.0 um
   * - ``make ewc_top-gds`` at 4 threads from the power grid stage, trial 3 of top_ir_grid.rst (commit da09028, halo and M7 straps), then ``signoff run --only ir,routing``; not in the flow
     - ewc_top
     - GDS
     - -102.5 (1,771 endpoints)
     - met
     - -44,943.3 (core_clk)
     - -19.2 at SS (54, flow report)
     - 3 tracks, up to 122% near (858.4, 123.1) um
     - 22 after the repair stage (flow); sign-off ir 2.786% VDD, 2.650% VSS
     - 1,588.0 x 229.0 um
   * - ``make routed`` at eight threads, top of commit 314b091 (starting ports, kept places for every port, lent places), then ``make route-gate-ewc_top`` (admission_layout.rst); superseded
     - ewc_top
     - GDS
     - -43.9 on the crossbar inputs (587 endpoints) and -36.5 on the top's registers (90), route gate
     - met
     - -10,550.2 (core_clk, route gate)
     - -13.1 at FF (137, route gate)
     - up to 133% near (698.8, 180.1) um
     - 0
     - 1,588.0 x 229.0 um
   * - ``make routed`` at eight threads, top of commit a60e647 (kept places only after a full last cell); stopped in detailed routing (admission_layout.rst)
     - ewc_top
     - detailed route
     - -158.3 at global route (3,088 endpoints)
     - not read
     - -121,367.7 (core_clk, global route)
     - not read
     - up to 147% near (914.3, 106.0) um
     - 1,652 after 14 rounds
     - 1,588.0 x 229.0 um
   * - ``make routed`` at eight threads, top of commit 5559292 (target density 0.55); stopped in detailed routing (admission_layout.rst)
     - ewc_top
     - detailed route
     - -289.0 at global route (6,771 endpoints)
     - not read
     - -638,008.5 (core_clk, global route)
     - not read
     - 9,763 after the repair, up to 147% near (853.9, 175.6) um
     - 95,691 after 3 rounds
     - 1,588.0 x 229.0 um
   * - ``make routed`` at eight threads, top of commit 03b810d, then ``signoff run --only slack``, ``make route-gate-ewc_top``, ``make flat-timing`` and the early check (admission_layout.rst)
     - ewc_top
     - GDS
     - -69.3 (1,516 endpoints, sign-off)
     - met
     - -20,768.4 (core_clk, route gate)
     - -4.6 at TT (10), -15.8 at FF (623), sign-off
     - clean
     - 0
     - 1,588.0 x 229.0 um
   * - whole ``signoff run signoff/ewc_port.toml --record`` on the partition of commit 59cf202, main from commit 5b0710d to 03b810d (admission_layout.rst)
     - ewc_port
     - GDS
     - +4.7 (sign-off)
     - met
     - not read
     - +4.1 at FF (sign-off), SIGNOFF PASS
     - not read
     - 0
     - 181.44 x 103.68 um
   * - ``make routed`` at eight threads, top of commit a65c561 (lend only beside ports that are not starting and only to a port with no cell in its other group, parked flag from a register), then the whole ``signoff run --record`` (not ended), ``make route-gate-ewc_top``, ``make flat-timing`` and ``make clock-report`` (lending_layout.rst)
     - ewc_top
     - GDS
     - -55.9 (1,536 endpoints, sign-off)
     - met
     - -24,089.1 (core_clk, route gate)
     - met at TT, -16.3 at FF (618), sign-off
     - clean, up to 120% near (723.9, 193.8) um
     - 0
     - 1,588.0 x 229.0 um
   * - whole ``signoff run signoff/ewc_port.toml --record`` on the partition of commit 59cf202 with the RTL and testbench of commit 92e215b (lending_layout.rst)
     - ewc_port
     - GDS
     - +4.7 (sign-off)
     - met
     - not read
     - +4.1 at FF (sign-off), SIGNOFF PASS
     - not read
     - 0
     - 181.44 x 103.68 um
   * - ``make routed`` at eight threads, top of commit fd3aaf2 (admission terms registered for the next cycle), then ``make route-gate-ewc_top`` and ``make flat-timing`` (grant_path_layout.rst)
     - ewc_top
     - GDS, superseded
     - -45.3 (111 endpoints of the top's registers, route gate)
     - met
     - not read
     - -8.5 at FF (124), route gate
     - not read
     - 0
     - 1,588.0 x 229.0 um
   * - the same taken up again from the clock balance after routing at commit 369a450 (a leaf's other registers on a copy of the leaf), then the whole ``signoff run --record`` (not ended), ``make route-gate-ewc_top``, ``make flat-timing`` and ``make clock-report`` (grant_path_layout.rst)
     - ewc_top
     - GDS
     - -35.7 (671 endpoints, sign-off)
     - met
     - not read
     - -9.7 at TT (94), -27.3 at FF (1,420), sign-off
     - not read
     - 0
     - 1,588.0 x 229.0 um
   * - whole ``signoff run signoff/ewc_port.toml --record`` on the partition of commit 59cf202 with the RTL and testbench of commit fd3aaf2 (grant_path_layout.rst)
     - ewc_port
     - GDS
     - +4.7 (sign-off)
     - met
     - not read
     - +4.1 at FF (sign-off), SIGNOFF PASS
     - not read
     - 0
     - 181.44 x 103.68 um

The CI steps (``.ci/run``) in a clean clone of commit 6c973d7 with an empty
home folder passed all 18 steps in 72 minutes, both levels built from
synthesis to GDS on eight cores. With the steps run side by side, CI on
commit 34516ef passed in 22 minutes.

Synthesis slack is the plain path report with no wires and no repair; the
synthesis tool's own estimate met every clock within 2 ps. The overflow
figures come from one global route after placement, outside the flow.
Placement figures come from a clean clone of the named commit
(``make placed``, 2 minutes).

The first routed partition's crossing paths missed because core_clk ports
that feed tx_clk registers carried their 460 ps input delay and about 240 ps
of clock latency at the reference register into the 709 ps bound, and
``link_valid`` drives the enable of a clock gate over 521 registers directly.
port_closure.rst records how both were closed.

Records: top_clock_tree.rst (the top's clock tree options and the trunk to
the far partitions), top_clock_trunk.rst (the top's own clock trunk, its
trial and the shift-mode distribution), top_clock_hierarchy.rst (a branch's trial, not in the flow: the trunk on
wires the router keeps wide, taps from early trunk buffers and the clock
through the hierarchy), fwd_clock_trial.rst (the forwarded clock's output cell
and the lane buffers at the top), beat_width.rst (choice of BEAT_W), top_placement.rst (why the top
misses core_clk at placement), top_timing.rst (how placed timing closed, and
the top's clock tree, hold and first routes), arbiter_trial.rst (follow-on
grants for review row R4, not merged), mutants.rst (the mutant runs and the survivors' findings), latency_skp.rst
(the latency case with an SKP ordered set due), bench_defects.rst (the
testbench's checks of the cell grants, group admission, AXI4-Lite edges,
crossing pointer, counter snapshot and reset bound, before and after their
fixes, the six-port cases at the read arbiter and the sustained run), read_arbiter.rst (the read arbiter that serves streaming
ports ahead of starts and admits a sixth port, its review and model, the
model of rule 6 and that of the mended admission), admission_checks.rst
(the bench's checks of the mended admission and of the due window of rule
5), admission_layout.rst (the top laid out with the mended admission),
lending_layout.rst (the lend of rule 8 mended, the top laid out again and
both levels' whole sign-off runs), grant_path_layout.rst (the admission
terms registered, the clock balance kept to the port registers, the top
laid out again and both levels' whole sign-off runs), and
layout_issue_fixes.rst (both levels laid out again with those fixes, and
their sign-off), kept_places_layout.rst (both levels laid out with the kept
places, the partition's repair after routing and the top's shift-mode
inputs, and the partition's passing sign-off),
port_signoff.rst and port_closure.rst (the partition's first sign-off run and
its closure), port_outline.rst (the partition on the frozen outline, its lane
stage and its views), port_lane_view.rst (the lanes through the partition's
view at the top, and the tx tree from the pin), port_tx_tree.rst (why the tx
tree is five stages deep, why a shorter lane branch gains little through the
view, and a trial of a tree of the flow's own, not merged),
port_lane_placement.rst (the slot gates' registers placed beside their gates
under a tx tree of the flow's own, and what the lanes gain through the view
from an earlier clock, not merged), and for the three known risks risk_links.rst (the links round
the keep-out), risk_read_mux.rst (the SRAM rows and the read mux) and
risk_lane_outputs.rst (the lane window against the tx_clk insertion cap),
top_route_closure.rst (the top's routing on the closure outline) and
top_clock_balance.rst (the wide trunk, the tap balance and the trials of
gate copies, earlier gate taps, a faster cfg divider and a balance to the
latest tap), top_clock_eco.rst (the extraction, clock balance and hold repair
after routing, and the crossbar inputs' window), top_input_window.rst (the
crossbar inputs' window derived from the clock's spread, and the repair in
every corner of both modes) and top_ir_grid.rst (the top's grid over the cell buffer and the
static IR estimate).
