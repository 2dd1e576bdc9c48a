Closing the partition after its first sign-off run
=================================================

The first whole sign-off run (port_signoff.rst) failed on slack and
electrical, and the routed partition stood at 69.7% against the
specification's 64%. Each cause below was found on the flow's own database
of ``make ewc_port-gds``, and each fix is its own commit.

Causes
------

Setup across the clocks. Every port's input delay counts from the mean clock
arrival at the registers, through a reference register whose latency is part
of the launch. ``-ignore_clock_latency`` takes the latency off the capturing
register only, so after the tree each crossing from a port lost about 250 ps
of the 249 ps that the budgets give the partition. ``cfg_req`` and ``stat_req``
missed their synchronizers by 128 and 135 ps, the held words by up to 180 ps
and the functional scan inputs by up to 58 ps::

  stat_sel[0] -> u_stat.stat_data[15]$_DFF_P_/D            -179.0
  stat_req -> u_stat.u_req_sync.meta$_DFF_P_/D             -135.6
  cfg_req -> u_cfg.u_req_sync.meta$_DFF_P_/D               -128.4
  scan_in[5] -> u_link_rx.g_entry[4].entry[203]$_DFF_P_/SI  -57.6
  link_valid -> u_link_rx.u_in_gate.u_icg/ENA               -39.9

The last path is different. The link input's clock gate sits two levels down
the tree (78 ps against a register mean of 235 ps at SS) and its enable comes
straight from ``link_valid``, with a 68 ps setup time on the RVT gate.

Port buffers. Nothing in the flow buffered inputs. Only the ports whose nets
happened to get a hold buffer passed.

Hold buffers. Counted per repair, the three hold sessions and the repairs in
the clock tree and global route stages added 8,822 hold buffers. 6,819 of them
sat on scan hops (QN to SI) and 1,997 on functional D pins. Two causes made
most of them:

* The scan stitch ordered each band by position alone, so nearly every hop
  ran between the FIFO rows' clock gates, whose subtrees share only the root
  of the tree. Such a hop has about 5 ps of hold slack at FF with 5% OCV.
* Each repair padded the ends that already met hold, up to 0.6% of the area a
  time (about 900 buffers each in the sessions that found nothing to repair).

The slow shift session was not the cause: it repaired 25 real misses at the
clock tree stage and only padded later.

Fixes
-----

* The SDC raises the bounds that start at a port by the mean clock arrival
  (``mean_clock_arrival``), so each pin keeps the share that its input delay
  leaves. The held words get their own bound of 1,940 ps plus that arrival,
  derived cycle by cycle in Partition port budgets, Held words. The RTL was
  read for it: ``ewc_port_cfg`` and ``ewc_port_stat`` sample the words only
  under the synchronized request, so no RTL change was needed.
* In shift mode the requests have no hold check into the first synchronizer
  stage, which is on no chain. The shift hold session had put five hold
  buffers on each request, which broke the functional bound by 20 ps.
* Every input but ``core_clk`` and ``tx_clk`` gets a ``BUFx4`` of its own at
  its pin after the scan stitch (573 buffers), and the pin's net is kept from
  repair.
* The link input's clock gate is swapped to its SLVT twin.
* Scan hops stay behind one clock gate within a band, and the partition's
  hold repair aims at 4 ps with no padding above it.
* ``placement_growth`` is 1.12, which sets the outline from the scan netlist
  with 12% for the tree and repairs.

Results
-------

Flow figures are the last report of ``make ewc_port-gds`` (SS, functional
mode, extracted). The after column's flow figures are from commit 62f1115.
Its sign-off and lane figures come from commit 4c9bbc6, one commit earlier,
which differs only in the scan outputs' buffers: ``signoff run --only
slack,electrical,clocks,routing`` and ``make reports`` on that database.
Before, the flow figures are from the same build at commit ea3ec6a and the
sign-off figures from port_signoff.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - before (commit ea3ec6a)
     - after (commit 4c9bbc6)
   * - setup WNS core_clk, flow
     - -41.3 ps
     - +11.1 ps
   * - setup WNS tx_clk, flow
     - -12.3 ps
     - +54.0 ps
   * - setup WNS core to tx, flow
     - -180.4 ps (TNS -8,739, 58 ends)
     - +41.0 ps
   * - setup WNS tx to core, flow
     - -57.1 ps (TNS -291.6, 7 ends)
     - +86.1 ps
   * - hold WNS at SS, flow (core_clk, tx_clk, lanes)
     - +25.3, +31.5, +2.8 ps
     - +25.8, +38.7, +4.2 ps
   * - lane window at SS (the usable part is -42 to +20 ps)
     - -39.0 to +20.2 ps
     - -40.1 to +18.4 ps
   * - lane window at FF
     - -15.9 to +12.6 ps
     - -16.9 to +11.4 ps
   * - hold buffers (on scan hops)
     - 8,822 (6,819)
     - 3,376 (807)
   * - buffers at the pins
     - none of the flow's own
     - 573 inputs, 8 scan outputs
   * - width
     - 208.656 um
     - 222.912 um
   * - utilization placed, routed
     - 64.1%, 69.7%
     - 60.1%, 63.1% (``make reports``: 63.1% of 18,119 um2)
   * - SLVT share
     - 0.2%
     - 0.1%
   * - sign-off setup WNS, SS functional
     - -178 ps (68 ends)
     - +6.9 ps (``u_link_rx.in_beat[93]``)
   * - sign-off hold WNS, FF (functional and shift)
     - -0.4 ps
     - +1.6 ps (a scan hop)
   * - sign-off lane outputs at SS, setup and hold
     - -0.2 ps (``lane1_data[5]``)
     - +1.6 ps (``lane3_data[6]``), +2.0 ps (``lane2_data[35]``)
   * - sign-off electrical
     - 42 inputs without a buffer
     - 6 scan outputs without a buffer at commit 4c9bbc6, buffered since

Hold buffers per repair, before and after (commit 62f1115):

.. list-table::
   :header-rows: 1

   * - stage
     - repair
     - before
     - after
   * - clock tree
     - slow, functional (with setup)
     - 1,081
     - 1,039
   * - clock tree
     - fast, functional
     - 2,515
     - 1,200
   * - clock tree
     - slow, shift
     - 51
     - 47
   * - clock tree
     - fast, shift
     - 1,268
     - 32
   * - global route
     - slow, functional (with setup)
     - 889
     - 0
   * - global route
     - fast, functional
     - 1,156
     - 710
   * - global route
     - slow, shift
     - 956
     - 0
   * - global route
     - fast, shift
     - 906
     - 332
   * - detailed route
     - all
     - 0
     - 16

Not run
-------

The whole sign-off run was not made on the closed database, so gatesim,
equivalence, crossings, DRC, LVS and IR drop were not checked after these
changes, and the record check was not run. At commit 4c9bbc6 routing passed
(6 of 6 items) and slack passed every item but the pending row, which is now
removed. Its clocks check had not finished when this record was written. The
run of ``--only slack,electrical`` on commit 62f1115, which adds the scan
outputs' buffers, had not finished either, so the port buffer row stays in
signoff/pending. ``make reports`` was not run on commit 62f1115, whose
utilization is the placer's figure. The top was not rebuilt on the wider
partition.

Whole run and constraint fix
----------------------------

A whole sign-off run on the database of commit 44e2289 (the closure above,
flow at 4 threads) took 46 minutes on three cores. Slack (36 of 36 items),
electrical, routing, DRC, LVS, IR drop, gate simulation, equivalence,
coverage and power passed. Four checks failed::

  FAIL  crossings    8 of 9 items passed
        fail qualified/cfg_replay_timer: u_cfg.replay_timer[0] takes cfg_replay_timer with no select, enable ...
  FAIL  exceptions   2 of 3 items passed
        fail paths: 2 of 14 exceptions match no path in any mode: set_max_delay at constraints/ewc_port.sdc:148 ...
  FAIL  constrained  18 of 19 items passed
        fail port_hold: 2 ports are timed against a clock for setup, with hold cut ...: cfg_req, stat_req
  FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught

The two bounds that matched nothing named the request and scan ports with
``-through``, which never matches a path's own start. The requests' bound
now starts at the ports, the scan ports take the shift-mode bound of 2.5 ns
in the functional mode (as at the top), and the requests keep their
shift-mode hold check. On a rebuild of commit 8a28d97 the checks that the
constraints touch pass::

  PASS  crossings    9 of 9 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed

The mutant bar is a matter of the testbench, recorded in mutants.rst.
