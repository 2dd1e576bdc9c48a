Sign-off runs of the routed top
===============================

The routed top of the flow of commit 14486a5 (0 router violations, core_clk
-119.8 ps and hold -217.0 ps at SS in the flow's report) was given to
``signoff run signoff/ewc_top.toml`` in full twice. Neither run finished:
the machine's kernel stopped the sign-off command's own process when it held
26.5 GB (first run, beside the partition's whole run, after 45 minutes) and
47.7 GB (second run, alone but for two mutant runs, after 21 minutes). The
machine has 47 GB.

The checks were then run in groups, each with ``--only`` and an output
folder of its own, on the same database.

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, size, structure, design, rtl, equiv, coverage, bench, gatesim
     - pass (second whole run; structure after the AXI4-Lite bits were
       listed under ``[[allow]]``)
   * - mutants
     - pass, 26 of 30 (``--only mutants`` on commit f64a5bc)
   * - crossings
     - fail at first on 576 crossings into the partitions' pins, which the
       configuration then named; the scan ports were left (72 crossings),
       and have been named since, not yet rerun
   * - placement, grid, power
     - pass
   * - ir, routing, macros
     - not finished: the command's process reached 35 GB in the IR check
       and the group was stopped to keep the machine for CI
   * - drc, lvs
     - not run
   * - corners, parasitics, sdc, constrained, exceptions, placement
     - pass
   * - slack
     - open, as listed: setup -115.6 ps at SS on 1,438 endpoints (worst a
       crossbar input), hold -221.5 ps on 485, and the lane outputs
       -106.9 ps on 2,048 of 2,184 through the partitions' views
   * - electrical
     - fail: 16 scan enable pins of link registers at 372 ps of slew
       (limit 320 ps), and 1,724 lane and forwarded-clock outputs driven
       straight by the partitions' pins with no buffer of the top's own
   * - clocks
     - not finished when this record was written

The early check (``signoff run --early``) on the placed top covers sdc,
constrained and exceptions in every mode and corner in CI.

Until the command fits the top in memory, the top has no whole sign-off
run. signoff/pending lists what is open.

First whole run
---------------

Two changes let the whole run fit. The final DEF had 6.97 million
components, 6.8 million of them fillers in the top's empty rows, which the
sign-off command read in Python; with fillers only near cells it had
1.02 million, and the command's own process then peaked at 12.7 GB. The run
``signoff run signoff/ewc_top.toml -j 4`` on the routed top of commit
19ad8e0's flow, beside the partition's whole run, took 2.5 hours::

  PASS  equiv, rtl, coverage, crossings, grid, bench, gatesim, placement,
        parasitics, corners, macros, power, mutants, routing, goals
  PASS  drc          3 of 3 items passed
        note: the deck ran on 811 of the die's 4053 windows; --seed draws others
  OPEN  slack        24 of 36 items passed
        fail setup/func/SS: -0.049851 ns ... 369 of 55970 endpoints miss
        fail output_setup/func/SS: -0.037699 ns, u_port7/lane3_data[0] to phy7_lane3_data[0]
        fail hold/func/SS: -0.19806 ns, u_cfg_clk_div.divider$_DFF_P_/QN to
             u_regs.g_settings[7].u_port_ctrl.cfg_req$_DFF_P_/SI; 666 of 55462 endpoints miss
        fail hold/func/FF: -0.13979 ns ... 3537 of 55462 endpoints miss
        fail hold/shift/SS: -0.55085 ns, s_axi_awaddr[2] to u_regs.address[0]$_DFFE_PP_/D
  OPEN  electrical   12 of 13 items passed
        fail port_buffers: 2080 ports meet logic with no buffer or pad between
  ERROR sdc, exceptions, constrained, clocks
        error run: openroad had not finished after 60 minutes (patience = 3 ...)
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.9506 % (at most 2), 20.7 mV at g_group[1].u_cell_buffer.g_bank[4].u_sram.u_macro
  FAIL  lvs          6 of 7 items passed
        fail wells: 6319 n-wells reach no tap (fill every row)
  OPEN  levels, record
  SIGNOFF FAIL ewc_top (not signed off): 20 passed; failed: ir, lvs, clocks, sdc,
        constrained, exceptions; open: slack, electrical, levels, record

The scan enable's slew, which failed electrical before, passes: global route
now repairs its tree. The crossings, which failed on the partitions' pins and
the scan ports, pass with the names in the configuration.

What followed:

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - action
   * - lvs wells
     - fillers taken out between cells and their taps
     - the flow keeps the fillers from each row's cells to the nearer tap
       (2.09 million); ``--only lvs,placement`` on the rebuilt top then
       passed LVS (7 of 7 items, only the pending row left to remove) and
       placement (4 of 4)
   * - sdc, exceptions, constrained, clocks
     - the timing audit outran the top's default time-out
     - ``patience = 6``; the same checks passed in runs of their own on the
       layout of commit 14486a5
   * - ir
     - 2.95% at a cell buffer SRAM against the top's 2% share
     - listed; the grid over the SRAM groups is the next change
   * - slack, electrical
     - the clock tree's depth and the lane cells (top_clock_tree.rst,
       fwd_clock_trial.rst)
     - listed
   * - levels
     - the partition's passing run was on a GDS written before the top's
       copy was rebuilt
     - both levels judged again by one ``make signoff``

Runs on the closure outline
---------------------------

``make signoff`` in a clean clone of commit 34516ef built both levels and
ran the partition's whole run, which stopped in the checks that read its
netlist (runs/port_signoff.rst). The top's whole run that followed was
stopped by the kernel 27 minutes in, when it held 12.5 GB beside the trial
layouts of runs/top_clock_balance.rst, after lock, size, structure, design,
equiv, rtl, coverage and bench had passed. Of the project's own checks that
make run then ran, the lane report, the scan shift simulation (80 chains),
the reset simulation and the layout check passed, flat timing and the clock
report failed on the misses that signoff/pending lists, and the equivalence check was
stopped unfinished.

A second whole run of the top, alone, on the build of commit 59229b6 (the
link slice gates copied) passed lock, size, structure, design, rtl, equiv,
coverage, bench and gatesim, and failed crossings on two entries of the
configuration that matched no crossing since the band's pipeline took the
requests (commit 36e3b1e); it was stopped when the gate copies were taken
out of the flow. On the build of commit f63d2ca,
``signoff run signoff/ewc_top.toml -j 2 --only
slack,electrical,ir,clocks,sdc,constrained,exceptions,crossings`` gave::

  PASS  crossings    9 of 9 items passed
  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row ewc_top:electrical: remove the row
  OPEN  slack        22 of 36 items passed
        fail setup/func/SS: -0.099066 ns, xbar0_valid to g_group[0].u_ingress.word_valid$_DFF_P_/D; 2067 of 56271 endpoints miss
        fail output_setup/func/SS: -0.021808 ns, u_port2/lane3_data[16] to phy2_lane3_data[16]; 2048 of 2184 endpoints miss
        fail hold/func/SS: -0.015733 ns, g_group[0].u_read_arb.read_bytes[4]$_DFF_P_/QN to g_link[6].u_link_tx.hold_bytes[4]$_DFF_P_/D; 4 of 55763 endpoints miss
        fail hold/func/FF: -0.057527 ns, (same path); 1978 of 55763 endpoints miss
        fail hold/shift/TT: -0.065575 ns, u_regs.replay_timer[53]$_DFFE_PP_/QN to u_regs.g_settings[5].u_port_ctrl.cfg_settings[16]$_DFFE_PP_/D; 1275 of 55763 endpoints miss

The ir check was still running its first rail after 40 minutes, and the
sdc, constrained, exceptions and clocks checks, which come after it, had
not run when this record was written, so those four keep their pending
rows from the last whole run.

The electrical check passes now that the lane and tx_clk pins have the
strip's buffers, so its pending row was removed. The crossbar inputs miss
because their budget counts from the mean clock arrival of the top's
registers, which spread from 323.6 to 786.5 ps (runs/top_clock_balance.rst);
hold at SS is down from -198.1 ps on 666 endpoints (commit 19ad8e0) to
-15.7 ps on 4.

Whole run of commit 7b98613
---------------------------

On the build of commit 7b98613, whose flow is that of commit f63d2ca,
``signoff run signoff/ewc_top.toml -j 4`` and the partition's whole run
were started side by side from the project's root. The partition's gave
SIGNOFF PASS with 29 checks in 35 minutes. The top's ran beside trial
layouts and ``--only slack`` runs of other builds, held about 16 GB in the
command's own process, and spent 100 minutes in each mode's timing audit,
which the sdc, constrained, exceptions and clocks checks share. Its verdicts
up to four hours and twenty minutes into the run were::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 65 s
  PASS  structure    7 of 7 items passed, 75 s
  PASS  design       14 of 14 items passed, 119 s
  N/A   antenna      the kit has no antenna rules
  PASS  rtl          6 of 6 items passed, 556 s
  PASS  coverage     3 of 3 items passed, 571 s
  PASS  bench        21 of 21 items passed, 678 s
  PASS  equiv        6 of 6 items passed, 679 s
  PASS  gatesim      18 of 18 items passed, 786 s
  PASS  placement    4 of 4 items passed, 826 s
  PASS  mutants      2 of 2 items passed, 1776 s
  PASS  crossings    9 of 9 items passed, 2835 s
  PASS  electrical   13 of 13 items passed, 3849 s
  PASS  parasitics   3 of 3 items passed, 3852 s
  OPEN  slack        22 of 36 items passed, 3855 s
  PASS  corners      11 of 11 items passed, 3855 s
  PASS  grid         7 of 7 items passed, 4174 s
  PASS  lvs          7 of 7 items passed, 10840 s
  PASS  drc          3 of 3 items passed, 10846 s
  PASS  macros       11 of 11 items passed, 10859 s
  PASS  power        11 of 11 items passed, 11162 s
  FAIL  exceptions   3 of 4 items passed, 15374 s
  OPEN  clocks       10 of 13 items passed, 15374 s
  FAIL  constrained  19 of 20 items passed, 15386 s
  FAIL  sdc          29 of 30 items passed, 15387 s

The sdc, constrained and exceptions checks failed only on their pending
rows, which named no remaining miss, and the rows were removed. Under
clocks, the port registers of core_clk lie up to 114.5 ps from their mean
arrival at SS (88.2 ps at TT, 73.5 ps at FF) against 35.45 ps, worst the
ingress registers (``g_group[0].u_ingress.word_data[188]`` at 596.6 ps
against a mean of 711.1 ps). The slack items are those of the run on the
same layout above. The ir check then gave::

  OPEN  ir           0 of 2 items passed, 16635 s
        fail drop/VDD: 2.3741 % (at most 2), 16.6 mV at g_group[0].u_cell_buffer.g_bank[9].u_sram.u_macro (700.996, 207.024)
        fail drop/VSS: 2.9269 % (at most 2), 20.5 mV at core_trunk_1_0_0_registers_m1_0 (848.718, 187.92)
        note: static, with ideal supplies: VDD over its 147 pin shapes on M7; VSS over its 147 pin shapes on M7

The run ended after 5 hours with::

  PASS  routing      6 of 6 items passed, 18006 s
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  FAIL  levels       1 of 2 items passed, 0 s
        fail pending/*: nothing fails under the pending row ewc_top:levels: remove the row
  PASS  goals        3 of 3 items passed, 0 s
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF FAIL ewc_top (not signed off): 22 passed; failed: sdc, constrained, exceptions, levels; open: ir, slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

The levels row was removed with the others that named no miss, so the
checks that fail on this build are slack, clocks and ir, with record open
until the top's figures can be recorded. An early run of the placed top
(``signoff run --early``, as in CI) passed sdc, constrained and exceptions
without those rows.

A second whole run of the top, on the build of trial 8
(runs/top_clock_balance.rst), was started beside this one and was stopped
by the kernel for want of memory after about 20 minutes, when its process
held 13.9 GB; it gave no verdict beyond gatesim.
