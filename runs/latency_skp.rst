Latency with an SKP ordered set due
===================================

The latency run gained a case in which an SKP ordered set falls due at the
flit boundary ahead of a TLP's first DW (review row F5). With the set sent
first, the TLP waited the set's 2 tx cycles. At ``BEAT_W`` 512 the run found
15.791 ns at the worst phase, 11 core and 8 tx cycles, which is inside the
specification's 15.9 ns by 0.1 ns. The review's 16.8 ns had counted one more
tx cycle of wait for a DW slot, which the RTL never showed (the worst case
without a set was 11 core and 6 tx cycles, 13.799 ns). At 256 the case gave
17.217 ns and the run failed.

The SKP schedule was then changed so that a due set follows, once, the flit
that starts a TLP on a drained port (Jesi-EWC interface, SKP ordered sets).
The testbench checks that rule: a set may be missing at its boundary only
behind a new payload flit with TLP bytes in DW 0 that follows a non-replayed
flit ending in a NOP, and never twice in a row. A copy of the RTL that puts
sets off without the drained condition fails the latency, workload and
contention runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``BEAT_W``
     - worst without a set (ns)
     - worst with a set due (ns)
     - latency run
   * - commit 2ba13c8 (set sent first)
     - 512
     - 13.799
     - 15.791
     - passed
   * - same
     - 256
     - not printed
     - 17.217
     - failed
   * - commit f457cd4 (set put off)
     - 512
     - 13.799
     - 14.769
     - passed
   * - same
     - 256
     - 15.217
     - 16.196
     - failed

At commit f457cd4, ``signoff run signoff/ewc_top.toml -j 2 --only bench``
passed all 21 items in 132 s::

  figures: bench_tx_cycles_per_flit=8 bench_cut_through_ns=14.769 bench_contention_tx_cycles_per_flit=8 bench_bound_gbps_one_group_20=28.2 bench_bound_gbps_one_group_144=100.8 bench_bound_gbps_both_groups_144=203.5 bench_bound_gbps_one_port_20=14.4

The 256 rows come from the nine bench runs in Verilator (seed 1) on a copy of
the RTL with ``BEAT_W`` set to 256 in ``ewc_port``, since the bench check
cannot override a parameter. At that width every run but the latency run
passed, with ``tx_cycles_per_flit`` 8.000 and a one-port 20-byte bound of
14.4 GB/s, and the latency run failed::

  ERROR cut-through latency 16.196 ns, beyond the specification's 15.9 ns

The 0.2 ns steps of the sweep leave the worst phase up to about 0.03 ns
above the figure found. The partition's own bench check and the bench on the
netlists were not run on these commits.

The checker that landed is a second implementation of the same rule, with
two directed trials at the exact worst phase (Jesi-EWC specification,
Cut-through latency). With it, ``signoff run signoff/ewc_port.toml -j 1
--only lock,design,bench,coverage`` on commit 5c8d1ee passed, with
``cut_through_skp_directed_ns`` 14.799 and ``cut_through_ns`` 15.291 (the TLP
at the boundary after one that put a set off, where the set goes first).
The same directed trial on the RTL before the change gave 15.799 ns.
