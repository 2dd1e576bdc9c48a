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
