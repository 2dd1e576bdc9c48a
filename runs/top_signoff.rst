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
