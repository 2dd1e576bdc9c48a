First whole sign-off run of the partition
=========================================

``signoff run signoff/ewc_port.toml -j 4`` on the database of
``make ewc_port-gds`` at commit e36807c (flow of commit 7929e40) took 35
minutes. It passed 26 checks and failed three::

  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 38 of the die's 189 windows; --seed draws others
  PASS  routing      6 of 6 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim, coverage, mutants, equiv, rtl, crossings
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 42 ports meet logic with no buffer or pad between: acknak_nak, acknak_seq[0], ...
  FAIL  slack        31 of 36 items passed
        fail setup/func/SS: -0.17788 ns, stat_sel[0] to u_stat.stat_data[15]$_DFF_P_/D; 68 of 33231 endpoints miss
        fail output_setup/func/SS: -0.0002 ns, u_lane_tx.u_lane1.lane_data[5]$_DFF_P_/QN to lane1_data[5]
        fail hold/func/FF: -0.00039 ns, u_link_rx.g_entry[7].entry[317]$_DFF_P_/QN to u_link_rx.g_entry[8].entry[317]$_DFF_P_/SI
  ERROR record       runs/signoff.csv has no row for ewc_port

Figures: 17,577 um2 of die, 10,303 um2 of cells, 380 mm of wire, 36.5 mW on
the workload run.

The setup misses are the settings and counter-select inputs, which the top
holds stable while their request crosses, but which the partition's
constraints still bound to one core period from a 460 ps input delay. The
fix is a bound for held words that follows from the request synchronizer,
written with its proof, or registering the select in the tx domain after the
request. The port buffers are missing on inputs that the pin stage does not
buffer. Both are listed in signoff/pending. The lane output and the hold
path miss by less than a picosecond and are left to an ECO.

A second whole run on the same database with ``--record`` wrote
runs/signoff.csv, with the same result for every other check::

  SIGNOFF FAIL ewc_port (not signed off): 26 passed; failed: slack, electrical

Whole run that passes
---------------------

The partition of commit 8e9be65 was rebuilt with ``make ewc_port-gds
ewc_port-final-views`` in a clean clone, and ``signoff run
signoff/ewc_port.toml -j 4 --record`` on it passed every check but two, each
on a pending row that no longer covered anything (``ewc_port:slack`` and
``ewc_port:record``). Its figures went into runs/signoff.csv. The route
gate's own reading of lane 3 (-1.6 ps at SS, where the sign-off passes the
same layout) moved to a row of the gate's own, ``route_slack_ewc_port``, and
the two rows were removed. The partition that main's flow builds has the same
final DEF, byte for byte, and a second whole run on it, without
``--record``, gave::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 42 of the die's 207 windows; --seed draws others
        note: 24440 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  clocks       16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       23 of 23 items passed
  SIGNOFF PASS ewc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of that run: setup slack +1.5 ps and hold slack +1.5 ps (the lane
window at SS), 18,778 um2 of die, 9,895 um2 of cells, 425 mm of wire,
36.2 mW on the workload, 41,336 synthesized cells. The DRC ran on 42 of the
die's 207 windows, as the command draws them. The mutant check passed with
five survivors, which runs/mutants.rst lists.

Whole run on the closure outline
--------------------------------

On the closure outline the first whole run (``make signoff`` in a clean
clone of commit 34516ef) stopped in every check that reads the netlist
(rtl, structure, crossings, equiv, power, ir, gatesim and parasitics): the
lane branch's delay cells and their output nets shared the names
``lane_clk_delay0`` and ``lane_clk_delay1``, which the netlist reader
refuses. Commit 198ac3a gave the nets an ``_out`` suffix, and the final
stage now stops on any cell that bears a net's name (seen to stop on that
partition's two). ``signoff run signoff/ewc_port.toml -j 4 --record`` on the
partition of commit 198ac3a, built with ``make ewc_port-gds
ewc_port-final-views``, then gave::

  PASS  crossings    9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  gatesim      18 of 18 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ewc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 35 minutes. Its figures, now in runs/signoff.csv (commit 801008f):
setup slack +2.2 ps and hold slack +3.0 ps, 18,812 um2 of die, 9,876 um2 of
cells, 406 mm of wire, 36.0 mW on the workload, 41,768 synthesized cells,
cut-through latency 15.291 ns (14.799 ns at the directed SKP phase). The
mutant check passed with the survivors 5, 9, 25 and 93 (runs/mutants.rst).
